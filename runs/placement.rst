Placement of both levels
========================

These runs took the full-size design through detailed placement at both
levels with the real constraints at the slow corner, scan flops and clock
gates in, and ideal clocks. They decided the scan-enable buffering, the
split of the scan budget between the levels, the long-net repair at the top
and the reset copies.

Scan enable
-----------

The first global placement of the partition missed setup by more than a
period. Every one of the worst paths started at ``scan_en``:

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: _100673_ (rising edge-triggered flip-flop clocked by clk)
       ...  load_slew619/Y (BUFx6f_ASAP7_75t_R)
       ...  load_slew616/Y (BUFx12_ASAP7_75t_R)
       (40 buffers in series)
       2302.4 v _100673_/SE (SDFHx1_ASAP7_75t_L)

The timing-driven placer had grown a chain of 40 buffers on the scan enable,
one after another, instead of a tree. Repair now removes every buffer that
placement added, buffers the ports, sets a fanout limit of 16 in the flow and
buffers again. The partition's worst slack went from -1039.8 ps to +10.7 ps
after repair and +0.6 ps after detailed placement.

At the top, ``scan_en`` to ``u_part3`` then failed by 141 ps with half the
period given to each level. The top now takes 35% of the period for its
wiring and the partition 52.5%, which leaves about 200 ps for the top's
buffers across the strip.

Long nets at the top
--------------------

The tap broadcast nets run about 450 um from the centre column to the outer
partitions (about 85 fF) and were left unbuffered. ``repair_design`` now
runs with a 100 um wire-length limit and a 10% slew margin.

Reset copies
------------

Flat synthesis merged the five stage-2 reset registers of the top into one,
which would have driven every partition's ``rst_n`` from the north centre.
Each copy is now a kept module of its own, and the top's netlist holds five.
The top then placed at +9.3 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - cells synthesized
     - cells placed
     - outline um
     - start utilization
     - setup WNS ps
     - hold WNS ps (FF)
   * - iqse_partition
     - 54,206
     - 54,459
     - 127.0 x 106.4
     - 53.4%
     - +0.6
     - -16.9
   * - iqse
     - 13,360
     - 14,810
     - 576.3 x 117.2
     - centre column 55.3 um
     - +9.3
     - -10.2

Global routing in a scratch run gave no overflow at either level. The hold
misses are at the SRAM inputs and the scan inputs and are left to the clock
tree stage. The clock trees, routing and sign-off were not run.
