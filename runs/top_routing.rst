Clock tree and routing of the top
=================================

The top was taken from detailed placement through its clock tree, global
and detailed routing, fill and a GDS merged with the routed partition's, on
the partition's final views. It routes clean but does not close: the
partitions' registers end up early against the top's.

Clock tree
----------

Left to the stock tree, the top's registers spread from 225 to 1,292 ps at
SS, because the tree builder treated the four partition pins, the clock
gates and the log SRAMs as one macro tree. Every gate, SRAM and partition
clock pin is therefore taken off before the tree is built. Each gated net
gets its own tree, the divider gate sits at the root beside the clock port,
each partition pin gets a chain of four buffers along the north band, and
early groups get delay buffers sized on measurement at both corners. At the
tree stage the partitions' registers (pin latency plus the view's insertion)
were within 20 ps of the top's registers at both corners, and the gated
``clk_adapt`` branch within 12 ps of ``clk``.

What went wrong
---------------

The tree was balanced on estimated parasitics with M4 and M5 resistance,
and the long partition branches then routed on M6 and M7. Global routing
detoured near the north edge, and a rebalance on the global-route
parasitics delayed the top's own registers by about 60 ps to match those
detours. The detailed routes did not take the detours:

::

    u_part0/clk pin, SS: 301.9 ps at the tree, 383.8 ps at global route,
    230.4 ps extracted after detailed route

The partitions' registers therefore arrive 20 to 115 ps before the top's at
SS. Hold fails on partition-to-top paths at FF, and setup fails mostly on
``scan_en`` paths, whose 400 ps budget after the registers' mean arrival
leaves too little once the divider's clock leads the registers by about
500 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS / TNS SS ps
     - hold WNS / TNS FF ps
     - partitions' registers against the top's, SS
   * - detailed placement
     - 14,810
     - +9.3 / 0
     - -10.2 / -642.1
     - ideal clocks
   * - clock tree
     - 16,806
     - +6.7 / 0
     - +14.8 / 0
     - -14.3 to +9.4 ps
   * - global route
     - 17,241
     - -67.5 / -773.8
     - +0.7 / 0
     - -7.1 to +14.5 ps
   * - detailed route, extracted
     - 17,241
     - -71.0 / -307.7
     - -25.2 / -313.3
     - -115.4 to -19.5 ps

Global routing ended with no overflow after 19 extra iterations (3,648
before them, at the north band where the centre's nets meet the
partitions). Detailed routing ended with 0 violations after four
iterations, in 20 minutes. The grid's M5 to M8 via stacks were rebuilt at a
78 nm cut pitch, since the floorplan's 66 nm breaks the deck's V6 spacing.

Next: drop the rebalance at global route, estimate the top's clock wires on
the layers its branches use, and rebalance once on extracted parasitics as
an ECO before another detailed route. The ``scan_en`` budget at the top and
the divider gate's gating check need a constraint decision. Sign-off, flat
timing and the IR drop with the feed points were not run on the top.
