Clock tree and routing of the partition
=======================================

The partition was taken from detailed placement through the clock tree,
hold repair, global and detailed routing, fill and GDS on 6 threads. Its
registers' clocks come from the north-centre pins, and the window SRAMs'
clock pins hang on the register tree.

The first routed database was clean, but the project's scan shift
simulation failed on chain 0 of its netlist (37 of 64 reads unknown). The RTL
ties ``scan_out`` low, and the single tie cell also holds the SRAMs' unused
read address bit and word bits low. When the stitcher moved ``scan_out[0]``
onto the chain, the tie net kept the port's name, so ``write_verilog`` wrote
the tie and the chain's last flop onto the same port:

::

    TIELOx1_ASAP7_75t_L _104049_ (.L(scan_out[0]));
    assign scan_out[0] = \scan_out[0]3292 ;

The stitcher now renames the kept tie net, and the partition was rebuilt
from the stitch. All eight chains then flushed with no error.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS SS ps
     - hold WNS FF ps
     - notes
   * - detailed placement
     - 54,459
     - +0.6
     - -16.9
     - ideal clocks
   * - clock tree and repair
     - 55,358
     - +10.0
     - +5.1
     - clk 232.6 ps, clk_adapt 263.2 ps mean insertion at SS
   * - global route
     - 55,392
     - +10.1
     - +15.0
     - no overflow, M2 at 42% usage
   * - detailed route
     - 56,298
     - +34.9
     - +10.3
     - 0 violations, 17 minutes
   * - final, extracted
     - 56,298
     - +34.9
     - +10.3
     - clk 193.1 ps, clk_adapt 218.5 ps mean insertion at SS, worst clock pin slew 37.9 ps

The flow's own extraction puts ``clk_adapt`` about 25 ps after ``clk``
inside the partition. The top's tree must allow for that difference when it
balances the two branches. The top has not been taken past placement, so
the inter-level skew budget and flat timing were not checked.
