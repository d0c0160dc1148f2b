Unit sizes of the frozen RTL
============================

With GRAD_ENGINES at 1 the partition synthesizes to 54,204 cells and the top
to 13,434, so the block holds 4 x 54,204 + 13,434 = 230,250 cells before
placement. The statement of work (Function) estimates about 27,000 per
partition, 9,000 in the top and 117,000 in all. This record breaks both
levels down by unit and sets each unit beside the arithmetic that it has to
do. It then explains where the cells above that arithmetic come from. No RTL
or flow file was changed for it. The sections up to "Flow settings on the
flat partition" describe the mapping of release 1.0, and "Release 1.1
mapping" gives the mapping that replaced it, beside the 1.0 figures.

How the figures were made
-------------------------

``scripts/unit_sizes.tcl`` repeats the flow's synthesis step for step, with
the same settings, Liberty files, ABC script and period, dont-use list, clock
gating and flop mapping, but without ``-flatten``. ``stat`` then reports
every module. The outputs go to ``build/units/LEVEL``, apart from the
flow's own synthesis (``make unit-sizes``)::

    LEVEL=partition yosys -c scripts/unit_sizes.tcl
    LEVEL=top yosys -c scripts/unit_sizes.tcl

The figures are from commit 8380c26. The partition RTL there is the one
frozen in the specification (Floorplan). The top there had four more clock
gates in the clock divider (4 cells), a change that was tried in route-top-7
and then taken out of the design until its clock tree closes. Each level takes under half a
minute on one core.

Cells are standard cells. The SRAMs are macros and are counted in neither
cells nor area: two 128x64 window regfiles per partition (275.2 um2 each)
and two 256x64 log SRAMs in the top (688.0 um2 each). The flops are plain
DFFHQNx1 at this stage. The scan swap later replaces each one with an
SDFHx1, which keeps the count and adds 0.073 um2 per flop.

``stat`` lists one copy of each module::

    === design hierarchy ===
        67586  8177.32 iqse_partition
         7262  803.227   iqse_filter
         2689  295.026   iqse_rotator
         4283  468.339   iqse_grad_engine
         3115  343.971   iqse_grad_accumulator

The tables below multiply by the number of copies.

Estimate
~~~~~~~~

The estimate column counts what a unit's arithmetic needs in this library
when built plainly, without regard to timing. We count an a x b multiplier
as ab AND gates and ab full adders, a w-bit adder as w full adders and a full
adder as three cells (two XOR and a majority gate, because ABC leaves the
kit's full-adder cell unused). Every register bit, select bit and saturation
bit is one cell. A rotator, for example, has four 6x9 multipliers (4 x 216
cells), two 16-bit adders (96), two saturations (14) and 74 register bits,
about 1,050 cells. The estimate is a floor, not a target.

Partition
---------

Cells and area are for all copies, from the hierarchical run. The flat column
is the flow's own netlist (``make synth-partition``), traced by cone. Every
gate is counted against the unit whose registers it feeds, and split evenly
where it feeds several. That trace was a one-off analysis and is not kept in the repository, so the flat column cannot be rebuilt by make.

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - cells
     - area um2
     - flat cells
     - arithmetic of one copy
     - estimate
   * - input registers (slots, sine and cosine)
     - 2
     - 342
     - 51.1
     - 172
     - 66 register bits
     - 130
   * - rotator
     - 8
     - 21,512
     - 2,360.2
     - 15,855
     - 4 multipliers 6x9, 2 adders 16 bit, 2 saturations to 7 bits, 74 register bits
     - 8,380
   * - filter
     - 4
     - 29,048
     - 3,212.9
     - 24,339
     - 8 multipliers 10x7, 4 adders 18 bit, 2 adders 19 bit, 2 saturations to 8 bits, 224 register bits
     - 11,240
   * - slicer
     - 4
     - 568
     - 71.1
     - 321
     - 4 comparisons 8 bit, 2 subtractors 9 bit, 2 saturations to 6 bits, 16 register bits
     - 460
   * - phase detector
     - 2
     - 1,120
     - 116.9
     - 1,100
     - 4 times-three adders 8 bit, 4 negations 8 bit, 3 adders 9 and 10 bit, 10 register bits
     - 590
   * - word assembly
     - 2
     - 714
     - 123.3
     - 787
     - 174 register bits, 112 of them a four-stage delay
     - 350
   * - output stage
     - 2
     - 288
     - 52.5
     - 354
     - 72 register bits
     - 140
   * - flags
     - 1
     - 56
     - 10.1
     - 52
     - 22 register bits
     - 25
   * - window writer
     - 1
     - 61
     - 8.0
     - 51
     - 6-bit counter, 2 comparisons, 11 register bits
     - 45
   * - window walker
     - 1
     - 92
     - 12.5
     - 62
     - 5-bit counter, 3 comparisons, 21 register bits
     - 50
   * - gradient engine with its X/Y select
     - 1
     - 4,496
     - 495.7
     - 4,660
     - 8 multipliers 6x7, 4 squares of 6 bits, 2 adders 12 bit, 90 select bits, 130 register bits
     - 2,210
   * - gradient accumulator
     - 2
     - 6,230
     - 687.9
     - 3,458
     - 10 accumulators 19 bit, 190 register bits
     - 2,160
   * - gradient sender
     - 1
     - 1,296
     - 199.2
     - 1,308
     - 380-bit shift register with parallel load, 4-bit step counter, 387 register bits
     - 790
   * - tap shadow
     - 1
     - 1,747
     - 224.4
     - 1,668
     - 3-bit counter, 8-way decode, 346 register bits with reset values and load enables
     - 1,010
   * - partition level (reset register, ties, buffers)
     - 1
     - 14
     - 1.2
     - 17
     -
     -
   * - window regfiles 128x64
     - 2
     - macro
     - 550.4 (macro)
     - macro
     - not counted in cells
     -
   * - total
     -
     - 67,584
     - 7,626.9
     - 54,204
     -
     - 27,600

The flat netlist's area is 6,212.8 um2 without the regfiles.

Top
---

The flat column groups units whose boundaries move in the flat netlist. The
step shifters of the tap adaptation feed only the integrators, and the table
outputs are registered in the phase loop.

.. list-table::
   :header-rows: 1

   * - unit
     - copies
     - cells
     - area um2
     - flat cells
     - arithmetic of one copy
     - estimate
   * - phase loop
     - 2
     - 3,112
     - 365.3
     - 3,165 with the tables
     - 4-input adder 12 bit, 2 shifters 24 bit, 3 adders 24 bit, 142 register bits
     - 1,600
   * - sine and cosine table
     - 2
     - 686
     - 68.3
     - in the phase loop
     - two 64x8 quarter-wave tables, 2 negations 9 bit, quadrant select
     - 500
   * - tap adaptation
     - 1
     - 3,288
     - 386.3
     - 7,541 with the integrators
     - 2 four-input adders 21 bit, adder 22 bit, 3 shifters 21 bit, 20-bit 8-way select, 16-bit counter, 313 register bits
     - 1,320
   * - tap integrator
     - 16
     - 6,116
     - 668.1
     - in the tap adaptation
     - subtractor 22 bit, saturation to 20 bits, 20 register bits
     - 2,380
   * - registers
     - 1
     - 1,682
     - 220.4
     - 1,515
     - address decode, 32-bit read select of 12 sources, 10-bit tap select of 16, 406 register bits (240 in the answer delay)
     - 960
   * - logger
     - 1
     - 818
     - 130.2
     - 855
     - 15-bit and 7-bit counters, two 64-bit write selects, 268 register bits
     - 540
   * - answer mux
     - 1
     - 464
     - 45.6
     - 141
     - 80 select bits
     - 80
   * - window
     - 1
     - 77
     - 10.4
     - 66
     - 6-bit counter, 2-bit and 4-bit down counters, 16 register bits
     - 45
   * - flags
     - 1
     - 39
     - 7.3
     - 37
     - 16 register bits
     - 16
   * - reset with its five copies
     - 1
     - 22
     - 3.3
     - 13
     - 8 register bits
     - 10
   * - clock divider with its five gates
     - 1
     - 10
     - 2.0
     - 11
     - 1 register bit, 5 clock gates
     - 8
   * - top level (ties, buffers, partition inputs)
     - 1
     - 5
     - 0.3
     - 90
     -
     -
   * - log SRAMs 256x64
     - 2
     - macro
     - 1,375.9 (macro)
     - macro
     - not counted in cells
     -
   * - total
     -
     - 16,319
     - 1,907.6
     - 13,434
     -
     - 7,500

The flat netlist's area is 1,599.3 um2 without the log SRAMs.

Hierarchical and flat figures
-----------------------------

The hierarchical totals are 13,380 cells above the flat netlist in the
partition and 2,885 in the top. Three things cause this.

The main one is ABC. The flow passes the period with ``-D``, but the ABC
script calls ``map`` without ``{D}``, so the period never reaches the mapper.
Runs with ``-D`` at 2285.6 and 3144 ps give the same cell counts as 1142.8. ABC
maps each network for its own minimum delay and recovers area only where
that network leaves slack, so a unit's size depends on the netlist around it.
In the flat partition ABC reports a slowest path of 3,144 ps (before
buffering), while the filter alone reports 1,150 ps::

    flat:   ABC: ... Gates =  49062 ... Area = 5067.73 ... Delay = 3144.20 ps
    filter: ABC: ... Gates =   6827 ... Area =  716.75 ... Delay = 1150.14 ps

The same effect shows in the flat run with GRAD_ENGINES at 2. The partition
grows by 10,601 cells, but only about 3,300 of them are the second engine.
The filters and rotators, whose RTL does not change, take 6,800 more. With
the period written into the ``map`` line, the hierarchical and flat totals
agree within 1.2% (42,928 and 43,458 cells). The filters and rotators then
stay within about 1% between GRAD_ENGINES 1 and 2.

The hierarchical run also keeps logic that is constant in the flat one. The
accumulators' half-engine inputs are zero at GRAD_ENGINES 1 but are live
ports when the module is mapped alone. With the period in map on both sides
this is about 1,100 cells.

Lastly, ``insbuf`` puts a buffer on every bit that passes straight through a
module. In the answer mux this is 255 buffers, which the flat netlist does
not have.

Where the cells go
------------------

Rotators, filters and the gradient engine hold 82% of the partition's cells
in both runs. The table gives one copy of each large unit under other
mappings, in a hierarchical run. "Period in map" writes ``map -D 1142.8``
into the ABC script. "No Kogge-Stone" drops the Kogge-Stone adder map and
keeps Booth. "Area map" uses plain generic multipliers and adders and
``map -a``, and is a reference only. It leaves high-fanout nets unbuffered
(the tap shadow misses setup by 927 ps).

.. list-table::
   :header-rows: 1

   * - unit (one copy)
     - flow
     - period in map
     - no Kogge-Stone
     - area map
     - estimate
   * - rotator
     - 2,689
     - 1,568
     - 2,416
     - 1,273
     - 1,050
   * - filter
     - 7,262
     - 4,215
     - 5,938
     - 3,491
     - 2,810
   * - gradient engine
     - 4,283
     - 3,174
     - 3,864
     - 2,537
     - 2,120
   * - gradient accumulator
     - 3,115
     - 2,227
     - 2,318
     - 1,910
     - 1,080
   * - tap adaptation
     - 3,288
     - 1,985
     - 2,712
     - 1,787
     - 1,320
   * - tap integrator
     - 387
     - 259
     - 281
     - 204
     - 150
   * - phase loop
     - 1,556
     - 1,207
     - 1,298
     - 1,069
     - 800
   * - partition total
     - 67,584
     - 42,928
     - 57,941
     - 35,808
     - 27,600
   * - top total
     - 16,319
     - 11,878
     - 13,660
     - 10,369
     - 7,500

Both flow settings keep the function. Before placement, with SS Liberty, the
flow's uncertainty and derate and no wires, the rotator has 472 ps of setup
slack as mapped by the flow and 475 ps with the period in map. The filter has
447 ps and 471 ps.

Rotator
~~~~~~~

Most of the excess over the estimate is the mapping and the Kogge-Stone
adders. Both are flow settings. Two further causes come from the
specification and cannot be removed within the function. The sum is exact
before the shift (Rotator), so no partial product can be dropped. The
product register is one of the stages that the phase loop's 16-cycle latency
counts. The rotators also repeat work across the block. The w and e slots of
a partition are the b and a slots of its neighbours, which rotate them with
the same sine and cosine. So 12 of the block's 32 rotators compute a value
that another partition computes too. Removing them would keep the function,
but it needs rotated symbols passed between partitions, which changes the
partition interface and adds timing paths between neighbours.

Filter
~~~~~~

As in the rotator, the mapping and the adder map cause most of the excess.
The taps change only at window starts, but they are register values and not
constants, so no multiplier can become a shift. The specification forms the
sum at full width before the shift (Widely-linear filter), so the 17-bit
products and the 19-bit sum stay. The product and pair registers are 208 of
the 224 bits and are stages of the loop latency. None of these three can be
changed within the function.

Gradient engine
~~~~~~~~~~~~~~~

The four error energies are built from general 6x6 multipliers. A squarer
needs about half the partial products, and it would keep the function. The
engine runs on ``clk_adapt`` at twice the period, but ABC maps it like the
875 MHz logic. Before placement it has 1,566 ps of slack. A target per clock
would keep the function. We have tried neither.

Gradient accumulators
~~~~~~~~~~~~~~~~~~~~~

The hierarchical figure is inflated by the zero half-engine inputs (see
above). The flat netlist has 1,729 cells per copy. With one engine, X and Y
arrive on alternate reads, so the two accumulators never add in the same
cycle. One bank of adders could serve both and keep the function. This has
not been tried.

Tap integrators and tap adaptation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the sixteen integrators has its own 22-bit subtractor and saturation.
At most two step in any ``clk_adapt`` cycle, because the two taps of a pair
share a slot. Two subtract-and-saturate units with 8-way selects could serve
all sixteen with the same slots and results, so this would keep the function.
The integrators reset and restart to a value and step on an enable. The clock
gating pass takes only registers without a synchronous reset, so each bit
gets two selects instead. The tap adaptation's sums and shifters are all on
``clk_adapt`` and are mostly mapping overhead.

Register-only units
~~~~~~~~~~~~~~~~~~~

The kit's flops (DFFHQNx1, and SDFHx1 after the scan swap) have only an
inverted output, and DFFHQx4 is on the dont-use list. A register that feeds
another register or a port therefore needs an inverter. The word assembly
takes 357 cells for 174 bits and the output stage 144 for 72. The 240-bit
answer delay line in the registers is built the same way. Storing every
other stage inverted would halve these inverters and keep the function, but
no pass does it.

Tap shadow
~~~~~~~~~~

320 of its 346 register bits have a reset value and a load enable. As in the
integrators, they get a reset gate and an enable select per bit instead of a
clock gate. Each enable also drives 20 or 160 bits through 125 buffers.
Clock gating them would keep the function.

Flow settings on the flat partition
-----------------------------------

The same two settings, applied to the flow's flat synthesis of the partition,
give the figures below. Slack is for setup at SS before placement, with the
flow's uncertainty and derate, inputs at 60 ps and no wires.

.. list-table::
   :header-rows: 1

   * - mapping
     - cells
     - area um2
     - worst slack ps
   * - flow
     - 54,204
     - 6,212.8
     - +364
   * - no Kogge-Stone
     - 45,959
     - 5,463.9
     - +368
   * - period in map
     - 43,458
     - 5,215.2
     - +306
   * - both
     - 40,853
     - 4,993.0
     - +349

None of these was placed or routed. The repair and hold buffering that
placement adds are not in them.

Release 1.1 mapping
-------------------

Release 1.1 writes the ABC script from the flow's settings
(``flow/synth_logic.tcl``), so that the map line carries a delay target,
drops the Kogge-Stone adder map and chooses Booth encoding by unit. The
target is the logic between two registers: the period less the 35 ps setup
uncertainty and the scan flop's 96 ps at SS (66 ps clock to QN, 30 ps
setup), divided by 1.05 for the derate, 963.6 ps. The log shows it::

    synth: ABC maps to a delay target of 963.6 ps (build/flow/partition/1_synth.abc)
    ABC: + map -D 963.6 -B 0.9
    ABC: Cannot meet the target required times (963.60). Continue anyway.
    ABC: WireLoad = "none"  Gates =  34139 ...  Delay =  3132.80 ps
    ABC: WireLoad = "none"  Gates =  35550 ...  Delay =   667.33 ps

The mapper works on the unbuffered network, where a flop that drives 1,317
gates makes every target unreachable, so it says so and continues. After
``buffer``, ``upsize`` and ``dnsize`` the longest path is 667 ps, within the
target, and the script's last ``stime -p`` prints that path. The flat
netlist is therefore mapped with little delay pressure, and placement's
repair closes the paths that the wires make long (partition setup +32.1 ps
at SS after routing, release 1.1 partition run).

Booth encoding was judged on the flat partition at the target, one unit at
a time, against plain arrays everywhere (flow synthesis, cells without the
regfiles):

.. list-table::
   :header-rows: 1

   * - Booth in
     - cells
     - area um2
   * - no unit (release 1.1)
     - 39,094
     - 5,532.7
   * - rotators
     - 39,702
     - 5,553.0
   * - filters
     - 41,624
     - 5,682.5
   * - gradient engine
     - 39,972
     - 5,575.9

Booth adds cells in every unit, so no unit takes it, and the settings say
so. With the target in the map line the Kogge-Stone map had made the
partition 2,600 cells larger and 43 ps slower before placement (the last
table of the previous section), so it is dropped at both levels.

``make unit-sizes`` with the 1.1 settings gives the hierarchical figures
below, beside those of 1.0 and of the area map (which is a reference only).
One copy of each unit:

.. list-table::
   :header-rows: 1

   * - unit (one copy)
     - 1.0 flow
     - 1.1 flow
     - area map
     - estimate
   * - rotator
     - 2,689
     - 1,992
     - 1,273
     - 1,050
   * - filter
     - 7,262
     - 7,123
     - 3,491
     - 2,810
   * - gradient engine
     - 4,283
     - 3,856
     - 2,537
     - 2,120
   * - gradient accumulator
     - 3,115
     - 1,959
     - 1,910
     - 1,080
   * - tap adaptation
     - 3,288
     - 1,925
     - 1,787
     - 1,320
   * - tap integrator
     - 387
     - 232
     - 204
     - 150
   * - phase loop
     - 1,556
     - 1,191
     - 1,069
     - 800
   * - partition total
     - 67,584
     - 58,295
     - 35,808
     - 27,600
   * - top total
     - 16,319
     - 11,414
     - 10,369
     - 7,500

Mapped alone, a filter can reach the target once it is buffered, and the
mapper then maps it for delay: 7,123 cells, against 4,215 at the full
period in the earlier column "period in map". In the flat netlist the same
filter is mapped for area, as above. The flat totals are therefore the
figures that the block is built from:

.. list-table::
   :header-rows: 1

   * - level
     - 1.0 flat
     - 1.1 flat
   * - partition, cells at synthesis
     - 54,204
     - 39,094
   * - top, cells at synthesis
     - 13,434
     - 11,344
   * - block before placement
     - 230,250
     - 167,720

What still separates the block from the estimate of about 117,000 is the
same list of causes by unit as in the sections above, less the mapping:
the rotators' and filters' exact full-width sums and their pipeline
registers, the twelve duplicated rotators, the gradient engine's general
multipliers for its squares, the accumulators' two adder banks, the sixteen
integrators' own subtractors, and the inverters behind every register that
feeds a register. Each is an RTL change that keeps the function, and none
was made in 1.1, whose function is that of 1.0.

Not checked
-----------

Placement, routing and sign-off timing of the 1.0 flow's alternatives were
run only for the 1.1 mapping. A delay target per clock has not been tried. The
squarers, the shared accumulator adders, the shared integrator arithmetic and
the inverted register stages are RTL changes and have not been made. The
estimate is a hand count from the RTL. The flat cone trace and the slack
checks were run outside the flow and are not part of the repository.
