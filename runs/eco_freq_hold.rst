Metal-only change: freq_hold
============================

Release 1.4's ``freq_hold`` (``CONTROL[3]``) was made by ``eco/freq_hold.tcl``
on release 1.3's final top in a scratch build whose partition and top are
byte for byte those of release 1.3's clean run (same final DEF checksums,
``eco/base``). The top's sign-off of the result, ``signoff run
signoff/iqse_eco.toml --record``, gave SIGNOFF PASS on 29 checks and wrote
the ``iqse_eco`` rows of runs/signoff.csv. Release 1.4's release run
(runs/release_1.4.rst) made the same final DEF and netlist byte for byte.

Change list
-----------

The stage finds every net and pin by query (packet registers from the pins
that feed them, decodes by evaluating candidates on their own support, ki's
entry by following its outputs until a pin reaches only frequency
registers). Flops are chosen by clock first, every spare by distance to the
pins that it joins. The two flops keep the inverse of their RTL register,
because ``SDFH`` has only QN.

.. list-table::
   :header-rows: 1

   * - entry
     - spare
     - um
     - joins
   * - freq_hold register
     - ``spare_07_SDFHx4_1``
     - 9.2
     - CLK on ``clknet_leaf_15_clk``, D from hold_d
   * - hold_load
     - ``spare_06_NAND2x1_3``
     - 4.9
     - ``CONTROL`` write decode ``_05239_``, write data bit 3 inverted ``_01127_``
   * - hold_next
     - ``spare_06_OAI21x1_1``
     - 6.1
     - ``_05239_``, freq_hold, hold_load
   * - hold_d
     - ``spare_07_OR2x2_1``
     - 14.3
     - reset ``net2829``, hold_next
   * - hold_read_address
     - ``spare_06_NAND2x1_2``
     - 9.3
     - freq_hold, address 0x001 ``_05001_``
   * - hold_read_d
     - ``spare_07_OR2x2_2``
     - 7.1
     - is_read inverted ``_05918_``, hold_read_address
   * - hold_read_2 register
     - ``spare_00_SDFHx1_1``
     - 10.4
     - CLK on ``clknet_leaf_37_clk``, D from hold_read_d
   * - answer_3 bit 3
     - ``spare_00_OR2x2_4``
     - 9.7
     - ``_02502_`` and hold_read_2, takes ``u_registers.answer_3[3]`` D
   * - gated ki, four OR2 and four NOR2
     - ``spare_06`` and ``spare_07``
     - 8.5 to 11.1
     - ki's QN nets and freq_hold, take 41 loop pins and buffer inputs; ``_19286_/A1`` moves to ``_07438_``
   * - gated ki[0], tight pin
     - ``spare_06_OR2x2_2``
     - 13.7
     - takes ``fanout3126/A`` alone

That is 17 spare cells: 2 SDFH, 2 NAND2, 1 OAI21, 8 OR2 and 4 NOR2. The
script destroyed and rerouted the wires of 41 nets: 15 new gate outputs,
the two flops' outputs, 16 existing nets that gained or lost pins and 8
tie nets that lost loads. Detailed routing ended with no violation after
18 min 6 s, with no DRT-1231 and no antenna violation. The whole stage took
21 min 12 s at 4 threads.

``frozen``
----------

::

    PASS  frozen       14 of 14 items passed, 58 s

``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
are 0 and ``nets_rerouted`` is 77. The base layers, placement, clock tree,
ports, pins, pin order and outline match release 1.3's committed final top
DEF, and so do V0 and V7 to Pad. ``frozen`` counts 77 rerouted nets
against the 41 whose wires the script destroyed, so the router also moved
wires of 36 others on the changeable layers M1 to M7. In the first trial of
the stage these were small shifts of access points, clock nets among them. Holding them
(special nets in a DEF session) was not tried.

Timing of the touched paths
---------------------------

Flow report on the extracted parasitics, in ps, before and after.

.. list-table::
   :header-rows: 1

   * - join
     - setup SS, hold FF, before
     - setup SS, hold FF, after
   * - ``CONTROL`` write decode
     - 579.0, 103.2
     - 537.6, 108.7
   * - answer_3[3] D
     - 592.1, 24.5
     - 569.2, 21.9
   * - inverted ki[0] at ``fanout3126/A`` (tightest)
     - 55.2, 95.8
     - 12.1, 108.7
   * - inverted ki[1] at ``_13523_/B``
     - 100.4, 74.6
     - 58.1, 85.5
   * - inverted ki[2] at ``_13551_/C``
     - 122.1, 67.2
     - 68.0, 80.6
   * - inverted ki[3] at ``_13551_/B``
     - 136.8, 61.0
     - 89.0, 74.5
   * - freq_hold QN (new)
     - none
     - 29.4, 31.3
   * - whole top
     - 22.6, 5.7
     - 12.1, 5.8

The tightest pin lost 43 ps, more than the trial's estimate (31.6 ps), so
the top's setup slack at SS is now set by the change (+12.1 ps, within
0.1 ps of release 1.2's +12.0 ps). Sign-off gave the same: setup +12.1 ps
at SS, hold +5.8 ps at FF, 113.41 mW, drop 1.58% on VDD and 2.15% on VSS.
``equiv`` proved the final netlist against the patched RTL's synthesis
(11,382 cells), ``rtl`` against the patched RTL, and ``gatesim`` ran the
locked bench on both. The new bench (``tb/iqse_freq_hold_tb.sv``) passed
in a second run of the same configuration with ``eco/design_freq_hold.json``
(``--only bench,gatesim``: 5 and 4 items passed), since an extra bench
counts for coverage and mutants only.

The clean ``make signoff`` and ``make handoff`` of release 1.4 are in
its release record.
