Integration notes
=================

Haslemere-IQSE is one of four copies in the DSP. Each copy takes 8 of the 32
symbols per polarization and adapts on them alone, so the copies share no
signal. This page lists what the chip around a copy must provide and what it
may assume.

Neighbours
----------

Carrier recovery drives ``rx_`` on the north edge and the FEC decoder takes
``fec_`` on the south edge, both in symbol order from west to east. Slot 0 and
slot 9 are guard symbols: the copy to the west must deliver its last symbol
as this copy's slot 0, and the copy to the east its first symbol as slot 9.
The block adds no register between ``rx_`` and ``fec_``, so its latency of 8
cycles is entirely inside the partitions. Carrier recovery must leave no
more residual phase and frequency than the phase loop acquires
(specification, Loop equations).

Timing at the boundary
----------------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget
   * - ``rx_*``, ``rst_n``
     - 460 ps of input delay after ``clk``, driven by a BUFx2 or stronger
   * - ``fec_*``
     - 520 ps of output delay, 5 fF of load
   * - ``scan_*``
     - 18% of the period after ``clk`` in both modes (206 ps at 875 MHz, 1.8 ns in scan shift at 10 ns), ``scan_en`` static in functional operation

In scan shift (``scan_en`` high, ``clk`` at 10 ns) the ``rx_*`` and
``rst_n`` inputs keep 460 ps and the ``fec_*`` outputs 520 ps. Every budget
is measured from the mean clock arrival at the block's own registers, so the
chip's tree must bring ``clk`` to the block's pin earlier by the block's
insertion delay (below).

``clk`` enters at the north centre. ``clk_adapt`` is made inside the block
and never leaves it. There is no asynchronous input.

Clock pin
---------

The chip's tree ends at the one ``clk`` pin. Inside the block the top's tree
and each partition's own tree add the insertion delay, measured from the
pin to the registers by the flat timing check on the final netlists and
parasitics of both levels (release 1.5 run, ``make check-flat``):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` registers
     - ``clk_adapt`` registers
   * - SS
     - 527.3 to 606.2 ps
     - 514.0 to 618.7 ps
   * - FF
     - 323.1 to 356.4 ps
     - 317.7 to 370.4 ps

The top's timing models carry ``min_clock_tree_path`` and
``max_clock_tree_path`` as OpenSTA's write_timing_model wrote them, and
these do not cover the insertion above. At SS they give 343.3 and 427.6 ps
on the rising edge, at FF 216.5 and 249.2 ps (release 1.5 run). The
partitions' trees and the top's own are inside the setup, hold and
clock-to-output arcs, and the model comparison in ``make handoff`` times
those with the attributes in place and passed. A chip-level clock latency
or skew report that adds a block's clock tree paths must take the table
above instead. Why write_timing_model gives these values was not traced.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It is registered twice at
the north centre and once more in each partition. It must be held low for at
least 6 cycles with ``clk`` running; ``rx_valid`` may keep toggling. The
first accepted input cycle after reset, c0, is the third cycle after the
first one with ``rst_n`` high, and a packet in c0 is answered in c0+8.
``fec_valid`` is low from the fourth cycle after ``rst_n`` falls until the
output of c0. The taps start at identity and the log's write pointer at 0.
The interface page (Reset at the ports) gives the cycle-by-cycle rules.

Scan
----

``scan_en`` high shifts every chain and opens every clock gate, so
``clk_adapt`` equals ``clk``; ``scan_en`` must be held low in functional
operation. There are 36 chains: ``scan_in[8p+7:8p]`` and
``scan_out[8p+7:8p]`` are the 8 chains of ``u_part<p>`` (5 on ``clk`` of
490 or 491 flops and 3 on ``clk_adapt`` of 374, spare flops included), and bits 32 to 35 are
the top's 4 chains (2 of 507 flops on ``clk``, 2 of 323 and 324 on
``clk_adapt``, spare flops included). Every flop is a scan flop with only QN, so a chain with an
odd number of flops passes its pattern inverted. The flow writes each
chain's clock, length and ends to ``scan_chains.rpt`` beside each level's
database, and
``make check-scan`` shifts a pattern through every chain of the routed
netlists. No pattern set (ATPG) has been made.

Configuration
-------------

Firmware talks to the block only through packets in overhead cycles
(symbols 3 and 4 of both polarizations) and reads the answers 8 cycles later
in the same positions of the output overhead cycle. The FEC decoder must
ignore symbols 3 and 4 of every output overhead cycle. The register map and
the skew readout are in the interface page.

Power
-----

The block's grid ends on M9 straps. The static drop was budgeted as 0.5% of
the supply inside each partition and 2.5% in the top. The top's share
assumes that the chip's grid lands on the block's M9 straps at points on a
40 um grid for each rail, with VDD and VSS offset from each other by 20 um,
which gives two rows of feed points per rail across the strip. The top's
drop is judged with exactly those points as sources: on every M9 strap, 20 um
above and below the strip's middle line, with the VDD straps 40 um apart and
each VSS strap 20 um from its VDD neighbours. With those points the top's
sign-off reads 1.49% on VDD and 1.99% on VSS, and each partition 0.22% and
0.27% (release 1.5 run, on the die of 576.288 x 117.180 um, whose 14 VDD
and 15 VSS strap columns take 672 and 704 points). Because M9 is thin, the
drop grows with the distance from a
strap point to the nearest feed point: a sparser bump plan, or bumps that
land off the straps, needs the drop analysis to be repeated with the chip's
own points as sources (``[power] sources`` of the top's sign-off
configuration, written by ``scripts/feed_points.tcl``), and may leave less
than the 0.5% that the specification's 3% budget keeps in hand.

At the workload run's activity and the typical corner the top's sign-off
reports 114.14 mW for the whole block and the partition's 25.27 mW for each
copy (release 1.5 run). The SRAMs count as
1.2 mW per 128x64 and 1.5 mW per 256x64, the specification's estimates.

SRAM views
----------

The eight ``fakeregfile_128x64`` (two in each partition) and the two
``fakeram_256x64`` (the log, in the top) come from the kit as LEF abstracts,
typical Liberty and behavioural models. They have no layout, so their cells
are empty in the GDS, and no slow or fast Liberty, so every corner uses the
typical view with a 10% derate on their cell delays. Timing through them
and the block's timing models are therefore estimates until real SRAMs with
corner views replace them; the replacements must keep the pins, the sides
and the read latency of one cycle.

Clocks between the levels
-------------------------

The partitions are hardened with their own clock trees. The top's tree must
bring each partition's registers (the clock pin latency plus the
partition's own insertion delay) within 20 ps of the top's registers at FF,
for each of the two clocks. Each partition's ``clk_adapt`` comes from its
own gate in the top, at the end of its ``clk`` branch, so both pins share
the branch and the tree stage sets them a few ps apart by sizing the cells
after the split (specification, Skew between the levels). The partition's
constraints add 20 ps to the setup and hold uncertainty between ``clk`` and
``clk_adapt``. The budget protects hold, so it is judged at the fast corner
by the flat timing check (``make check-flat``), which also reads both clock
pins of every partition. The branches to the partitions are mostly wire and
the top's tree mostly cells, so the slow corner's offsets differ and are
reported only.

Hand-off views
--------------

``make handoff`` writes the views of both levels from the final databases
into ``build/handoff/``, with a manifest of each file, the script that wrote
it and the commit. The views are GDS (the top with the partition's layout
merged, the SRAMs as empty cells), LEF abstracts, timing models at SS, FF
and TT, netlists with supply ports, SPEF and one SDC per mode with its
budgets as plain numbers. The timing models are estimates, because the SRAMs
have typical views only. The manifest's notes list what the views lack, for
example the supply pins, which the timing models carry as plain pins, and
the top's abstract, which obstructs M8 and M9 over the whole core.

Timing models
-------------

Each level has one Liberty model a corner (``iqse.SS.lib``, ``iqse.FF.lib``
and ``iqse.TT.lib``, and the same for ``iqse_partition``). It serves setup
and hold, in both modes, read with a plain ``read_liberty``. The chip's
analysis applies its usual 5% early and late derates on cell delays to the
model's cell too, as the block's own sign-off does.

The models are written from flat timing of the level's final netlists and
parasitics (``scripts/characterise.tcl`` and ``scripts/timing_model.py``),
with the pins, capacitances and clock tree arcs that ``write_timing_model``
gives. Each data port is timed at every point of a grid of clock pin
transitions (1 to 100 ps), data pin transitions (1 to 320 ps) and output
loads (1 to 100 fF), in both modes, and each arc takes the worse mode.
In the hand-off views every check and late arc then carries 2 ps more and
every early arc 2 ps less, because interpolating between the grid's points
left release 1.3's partition model up to 1.1 ps optimistic on the hold of
two outputs (``adapt_grad_data[23]`` and ``[31]``) at the loads that the
top gives them. The partition's final views, which the top's own flow and
sign-off read, carry no margin, and flat timing covers the top there.

.. list-table::
   :header-rows: 1

   * - arc
     - from flat timing
     - derates
   * - setup and hold of a data input, against each clock pin
     - the latest and the earliest arrival at the pin that meets the check
     - held in the constraint, since analyses do not derate checks
   * - clock to output, late
     - the longest path, with its own output transition
     - divided by 1.05, which the analysis applies again
   * - clock to output, early
     - the shortest path, with its own output transition
     - divided by 0.95, which the analysis applies again

An output that has a long and a short path, such as the bits of symbols 3
and 4 of ``fec_x_soft`` behind the answer multiplexer, gets both, so a late
analysis takes the long one and an early analysis the short one. The two
arcs are labelled ``sdf_cond`` late and early, because OpenSTA keeps only one
of two arcs between the same pins otherwise. Every input's capacitance,
the clock pins' too, is given as a range from none to the pin's total
capacitance, because the block's own wiring shields part of it from the
driver. An early analysis therefore sees the driver fast and a late one
slow, which is pessimistic by the driver's delay into that capacitance.

``make handoff`` compares every model with flat timing at every port bit,
setup and hold, in both modes, at SS, FF and TT, against each clock pin and
under three conditions: the SDC's BUFx2 on every input, clocks included,
with 5 fF loads; 150 ps transitions, 60 ps at the clocks and 20 fF loads;
and, for the partition, the slowest transition and largest load that the
top gives each pin (``build/handoff/model_vs_flat.rpt``; run record "Timing
models against flat timing"). It fails where a model promises more than
1.0 ps more slack than flat timing. With the 2 ps margin on every arc no
bit is optimistic (every one at least 1.0 ps pessimistic), and the largest
pessimism is 42.9 ps at SS, on the partition's ``adapt_tap_data``,
``scan_en`` and ``scan_in`` inputs against ``clk_adapt`` behind the SDC's
BUFx2 (release 1.5 run). The chip needs no margin for the models within their
tables (transitions up to 320 ps, clock transitions up to 100 ps, loads up
to 100 fF) with 5% derates. Beyond them the analysis extrapolates, which
was not compared.

Spare cells and metal-only changes
----------------------------------

From release 1.3 both levels carry clusters of spare cells (specification,
Spare cells), so that a fix found after the base layers are made can be
made in metal. The partition has 20 clusters of 41 cells (5.34 um2 each)
and the top 15 clusters of 30 cells (3.43 um2 each). Instance names are
``spare_NN_CELL_K``, for example ``spare_07_NAND2x1_3`` is the third
``NAND2x1`` of cluster 7. Every logic input is tied low to a tie cell of its
cluster (``spare_NN_TIELOx1_K``, net ``spare_NN_TIELOx1_K_net``) and every
logic output is open. Spare flops have D tied and are on a chain and on a
live clock. The clusters lie at these places (lower-left corner in the
level's own coordinates, in um), with the clock of their flops.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - places
     - flops on ``clk_adapt``
   * - partition
     - ``spare_00`` to ``spare_19``, 5 by 4
     - x at 11.3 to 13.9, 36.3, 61.2, 86.2 and 111.2, y at 12.2 to 13.5, 39.4, 65.6, and 91.5 to 93.2
     - clusters 05, 06, 07 and 13, beside the window SRAMs and the engines
   * - top
     - ``spare_00`` to ``spare_08`` over the centre column, 3 by 3, and ``spare_09`` to ``spare_14`` in the bands beside it
     - column: x at 267.3, 286.6 and 304.2, y at 19.7 and 96.4, and the middle row at x 281.6 to 290.4, y 58.0 to 58.9, between the log SRAMs; north band (09 to 12): x at 219.1 and 245.1 (west) and 326.4 and 352.4 (east), y at 113.4; south band (13 and 14): x at 245.1 and 326.4, y at 2.7
     - clusters 01, 03, 08 and 09 to 12, beside the tap adaptation

The rest of the top's bands carries no cluster (specification, Spare
cells).

A metal-only change is asked for with the RTL change and the release it
applies to. We then write the change as a patch to a copy of that release's
RTL and as a change list for the ECO stage, which starts from the release's
committed final top DEF (the layers that were made), picks each spare flop
by its clock and then by distance, and every other spare by distance to the
pins that it joins, connects them, and reroutes only the nets it touched.
No cell is added, removed, moved or resized, so the base layers stay as
they are. The change is signed off with the same limits, with ``frozen``
comparing the result with that DEF (base layers, clock tree, ports, pins,
pin order and outline), ``equiv`` against the changed RTL synthesized and
``rtl`` against the changed RTL. The chip team then receives new metal
layers in the GDS, the netlist, SPEF, timing models and SDC of the changed
block, and its partitions are unchanged.

Open items
----------

* The placed cell count is 186,121, of which 3,730 are spare cells,
  against the statement's estimate of about 117,000 (``signoff/pending``;
  specification, Planned size). What separates the two is the arithmetic
  that the specification fixes, unit by unit, and releases 1.1 to 1.5 keep
  the function of 1.0 but for freq_hold and the log status pointer.
* The top's models' clock tree paths do not bound the insertion (Clock
  pin).
* The SRAMs are the kit's stand-ins with typical views only, so the timing
  through them and the timing models are estimates.
* The timing models were compared with flat timing at the conditions above
  only (run record "Timing models against flat timing", Not checked).
* No ATPG pattern set has been made; the chains are only flushed in
  simulation.
* Four mutants of the sign-off's draw survive the benches, one of the top
  and three of the partition (run record "Surviving mutants"): two window
  SRAM address bits and two reset values. By reasoning from the RTL none of
  them can change an output at the ports, but no tool proved it.

