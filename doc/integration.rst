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
cycles is entirely inside the partitions.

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
``rst_n`` inputs keep 460 ps and the ``fec_*`` outputs 520 ps, and the
``scan_*`` ports have 1.75 ns. Every budget is measured from the mean clock
arrival at the block's own registers, so the chip's tree must bring ``clk``
to the block's pin earlier by the block's insertion delay (below).

``clk`` enters at the north centre. ``clk_adapt`` is made inside the block
and never leaves it. There is no asynchronous input.

Clock pin
---------

The chip's tree ends at the one ``clk`` pin. Inside the block the top's tree
and each partition's own tree add the insertion delay, measured from the
pin to the registers by the flat timing check on the final netlists and
parasitics of both levels (release 1.1 run, ``make check-flat``):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` registers
     - ``clk_adapt`` registers
   * - SS
     - 481.0 to 536.6 ps
     - 485.7 to 554.3 ps
   * - FF
     - 293.6 to 319.5 ps
     - 282.7 to 329.1 ps

The top's timing models carry the clock tree path of the top's registers
alone (``min_clock_tree_path`` and ``max_clock_tree_path`` from 334.5 to
613.8 ps at SS and from 205.9 to 330.8 ps at FF over both edges, release 1.1
run): the partitions' own trees are
inside their setup, hold and clock-to-output arcs.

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
about 475 flops and 3 on ``clk_adapt`` of about 367), and bits 32 to 35 are
the top's 4 chains (2 of 498 flops on ``clk``, 2 of about 317 on
``clk_adapt``). Every flop is a scan flop with only QN, so a chain with an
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
sign-off reads 1.57% on VDD and 2.14% on VSS, and each partition 0.22% and
0.28% (release 1.1 run, on its die of 531.360 x 107.460 um, whose 13 VDD
and 14 VSS strap columns take 624 and 640 points). Because M9 is thin, the drop grows with the distance from a
strap point to the nearest feed point: a sparser bump plan, or bumps that
land off the straps, needs the drop analysis to be repeated with the chip's
own points as sources (``[power] sources`` of the top's sign-off
configuration, written by ``scripts/feed_points.tcl``), and may leave less
than the 0.5% that the specification's 3% budget keeps in hand.

At the workload run's activity and the typical corner the top's sign-off
reports 112.75 mW for the whole block and the partition's 25.06 mW for each
copy (release 1.1 run; 128.45 mW and 28.8 mW in release 1.0). The SRAMs count as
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

Timing models against flat timing
---------------------------------

``make handoff`` also compares the top's timing models with flat timing at
every port, with zero external delay against ``clk`` at the pin
(``build/handoff/model_vs_flat.rpt``; run record "Timing model of the top
against flat timing"). The models are optimistic: for single bits they
promise up to 82 ps more setup slack and 331 ps more hold slack than flat
timing at SS, and 54 and 169 ps at FF (release 1.1 run). There are three causes.
``write_timing_model`` leaves the 5% derate out of the arcs. A model has one
clock-to-output arc a pin, taken from the longest path, so the outputs of
symbols 3 and 4, whose answer multiplexer adds a short path from the
partition beside the long one from the top's select register, are timed
for hold with the long path. The partition's model gives its inputs scalar
setup and hold constraints, so the slow transitions of the top's longest
input wires are not seen. A 5% late derate on the model's cell delays
covers the outputs' setup and nothing else. Use the models for planning,
and sign off the chip's boundary with flat timing or with those margins.

Open items
----------

* The placed cell count is 180,377 against the statement's estimate of
  about 117,000 (``signoff/pending``; specification, Planned size). What
  separates the two is the arithmetic that the specification fixes, unit by
  unit, and release 1.1 keeps the function of 1.0.
* The SRAMs are the kit's stand-ins with typical views only, so the timing
  through them and the timing models are estimates.
* The timing models are optimistic against flat timing (above).
* No ATPG pattern set has been made; the chains are only flushed in
  simulation.
* Four mutants of the sign-off's draw survive the benches, one of the top
  and three of the partition (run record "Surviving mutants"): two window
  SRAM address bits and two reset values. By reasoning from the RTL none of
  them can change an output at the ports, but no tool proved it.

