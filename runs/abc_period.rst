ABC mapping with the clock period (abc-period)
==============================================

What was run
------------

The unit sizes record found that the ABC map step of the synthesis is never
given the clock period, and that with it the partition synthesizes to about
43,500 cells. This run takes that finding through placement, routing and
sign-off, on a branch of commit e083ed5 (``abc-period``, not merged), in a
build of its own with the flow's pinned 8 threads (branch commit 1e4cbcf,
whose ECO change is described under Top). Its synthesis changes two
settings and nothing else:

* ``flow/abc.script``: ``map -D 1142.8 -B 0.9`` in place of ``map -B 0.9``.
* ``flow/settings.tcl``: ``synth_args`` without the Kogge-Stone adder map
  (``-booth`` alone), the "both" column of the unit sizes record.

Writing ``{D}`` into the script does not serve. Yosys replaces ``{D}`` only
in its built-in scripts, so a script file passes the text to ABC unchanged,
which maps for delay and gives 70,637 cells (synthesis alone, flow settings
otherwise). The period must be written into the map line.

Synthesis of the partition, each with the flow's settings otherwise
(``yosys -c flow/synth.tcl``, cells and area without the SRAMs):

.. list-table::
   :header-rows: 1

   * - mapping
     - cells
     - area um2
   * - flow (``map -B 0.9``, Kogge-Stone)
     - 54,206
     - 6,763.1
   * - ``map {D} -B 0.9``, Kogge-Stone
     - 70,637
     - 8,621.2
   * - ``map -D 1142.8 -B 0.9``, Kogge-Stone
     - 43,460
     - 5,770.6
   * - flow map, no Kogge-Stone
     - 45,961
     - 6,014.3
   * - ``map -D 1142.8 -B 0.9``, no Kogge-Stone (this run)
     - 40,853
     - 4,993.0

Partition
---------

``make signoff-partition`` on the branch. The floorplan sizes the partition
from its synthesis at the 53% start utilization, so the partition shrinks
with the cell area.

.. list-table::
   :header-rows: 1

   * - figure
     - flow (clean run at e083ed5)
     - abc-period
   * - cells after detailed placement
     - 54,459
     - 41,062
   * - cells after routing (taps and fill not counted)
     - 56,298
     - 43,002
   * - cell area (sign-off)
     - 6,723.4 um2
     - 5,495.3 um2
   * - core and die area
     - 13,012 and 13,511 um2
     - 10,737 and 11,191 um2
   * - wire length
     - 190,930 um
     - 151,480 um
   * - power (typical, workload)
     - 28.77 mW
     - 25.67 mW
   * - setup slack at SS
     - +34.7 ps
     - +22.0 ps
   * - hold slack at FF
     - +10.1 ps
     - +5.9 ps

signoff passed every check of the partition but ``record``, which compares
the figures with those recorded in runs/signoff.csv for the flow's mapping
and failed on synth_cells, cell, core and die area, wire length and power,
all of them smaller.

Top
---

``make signoff-top`` on the branch, on the routed partition above. The top's
own synthesis also takes the period: 11,331 cells in place of 13,430.

.. list-table::
   :header-rows: 1

   * - figure
     - flow (clean run at e083ed5)
     - abc-period
   * - top cells after routing (taps and fill not counted)
     - 17,935
     - 15,447
   * - placed cells of the block
     - 4 x 56,298 + 17,935 = 243,127
     - 4 x 43,002 + 15,447 = 187,455
   * - die
     - 576.288 x 117.180 um, 67,529 um2
     - 57,100 um2
   * - power (typical, workload)
     - 128.4 mW
     - 115.5 mW
   * - setup slack at SS
     - +17.9 ps
     - -2.0 ps, one endpoint (``u_registers.address[0]`` to ``u_registers.data_2[15]``)
   * - hold slack at FF
     - +8.7 ps
     - +4.8 ps

The ECO stage aligned the partitions' clock pins with 2 stages on three
partitions and 1 on the fourth (1, 1, 0 and 1 in the flow's run). Its
detailed route then stopped with DRT-1231 on a scan input
(``u_tap_adapt.integrators[129]/SI``) whose net the ECO had not touched. The
branch's ECO script catches that error, removes every signal net's wires,
keeps the guides and routes again; the second route completed in 16 min,
with 79 router violations left (spacing and shorts on M1 to M3), which the
sign-off's DRC check then passed. That recovery is on the branch only.

signoff failed four checks: ``slack`` (the -2.0 ps above), ``ir``, whose
feed points in ``signoff/iqse.toml`` were written for the frozen outline and
no longer lie on the smaller die's M9 fingers, ``levels``, because the
partition's own report failed ``record``, and ``record``, on the smaller
figures.

Flat timing (``make check-flat`` on the branch) failed. Setup was -2.0 ps at
SS on the same path, and hold +2.3 ps at FF, but the partitions' registers
left the 20 ps between the levels at FF: ``clk_adapt`` of the partitions
arrived 27.5 to 51.6 ps after the top's ``clk`` registers, and ``clk`` of
``u_part0`` 20.2 ps after. The ECO stage's two BUFx4 stages ahead of the
``clk_adapt`` pins overshoot on the smaller partition, whose own trees are
shallower than the frozen one's. The ECO's alignment and the top's tree
would both have to be redone for this partition.

Why it is not in the release
----------------------------

Mapping with the period is the cause-level fix that the unit sizes record
called for, and it keeps the function: every bench run passed at both
levels, and the equivalence, gate simulation and mutation checks passed. It
removes 55,672 placed cells (23%), 10% of the power and 15% of the die. It
does not reach the estimate of about 117,000 cells, which counted the
arithmetic alone.

It was not taken into release 1.0 for three reasons.

* The floorplan sizes each partition from its synthesized area at the 53%
  start utilization, so the partition shrinks by about 17% and the die by 15%. The
  statement fixes the outline at RTL freeze, and keeping the frozen
  outline instead would start each partition at about 46% utilization,
  below the 53% target. Either way a target that the statement fixes would
  move, which needs the outline reopened.
* The top then needs its feed points written for the new die, a closure
  pass for the 2 ps setup miss, and a clock alignment that keeps the
  partitions within 20 ps of the top at FF (flat timing above).
* The ECO stage needs the DRT-1231 recovery of the branch.

The block therefore keeps the flow's mapping, and placed_cells stays in
``signoff/pending`` with this run as its best figure.

Release 1.1
-----------

Release 1.1 took this work up with the outline sized again from the new
synthesis, feed points for the new die, one ``clk_adapt`` gate per partition
in place of the ECO's clock alignment, setup repaired to 25 ps at the top's
global route and the ECO's DRT-1231 recovery (run record "Release 1.1").
