Release 1.4
===========

Release 1.4 is release 1.3 with one new register bit, ``CONTROL[3]``
freq_hold, which holds the frequency registers of both phase loops
(interface, Frequency hold). It is made as a metal-only change: spare
cells of 1.3's top are joined by new wires, and no cell is added, removed,
moved or resized. The partitions are 1.3's.

What changed
------------

1.3's RTL, scripts and constraints are unchanged, so make rebuilds 1.3's
base first. On top of it:

* ``eco/freq_hold.patch`` is the RTL change. make applies it to a copy of
  the RTL (``build/eco/rtl``) and synthesizes that copy with the flow's own
  synthesis script, for ``equiv``.
* ``eco/freq_hold.tcl`` is the ECO stage. It reads 1.3's final top, finds
  the nets and pins of the change by query, joins 17 spare cells and
  reroutes only the nets that it touched (runs/eco_freq_hold.rst).
* ``signoff/iqse_eco.toml`` signs off the changed top with the locked
  limits and a ``[frozen]`` table whose start is 1.3's committed final top
  DEF (``eco/base``). ``check-base`` holds the rebuilt partition's and top's
  final DEF to 1.3's checksums.
* The model follows freq_hold, and the locked cases regenerate from it
  byte for byte. The new case pair (``tests/cases/gen_freq_hold.py``) and
  its bench (``tb/iqse_freq_hold_tb.sv``) test the new bit, because the
  locked top bench checks that ``CONTROL[31:3]`` reads 0.
* The own checks and ``make handoff`` read the changed top.

The change
----------

The ECO stage joins 17 spare cells of three top clusters (00, 06 and 07),
each within 14.3 um of the pins that it joins: 2 ``SDFH``, 2 NAND2, 1
OAI21, 8 OR2 and 4 NOR2. It destroys and reroutes the wires of 41 nets (15
new gate outputs, the two flops' outputs, 16 nets that gained or lost pins
and 8 tie nets that lost loads), and detailed routing ends with no
violation. The change list, the cells and the timing of every touched
path before and after are in runs/eco_freq_hold.rst. The release run's
final DEF and netlist of the changed top are byte for byte those of the
run which that record describes.

In brief, the freq_hold register is a spare ``SDFHx4`` on the ``clk``
leaf beside the ``CONTROL`` registers, loaded from the write decode and
write data bit 3. The loops see ki as 0 through four OR2 and four NOR2
(one more OR2 for the one loop pin with little slack), on the nets by
which ki enters them, and LOOP_GAIN still reads the register's own ki.
The read-back is a spare flop that samples freq_hold with a read of
``CONTROL`` at edge n+2 and is ORed into ``answer_3[3]``, so the answer
stays in cycle n+8 and none of the top's worst setup path is touched.

Release run
-----------

The release run is a ``make signoff`` from a fresh clone of d3a28d0 with
an empty ``build/`` under /var/cache, followed by ``make handoff`` in the
same clone. Release 1.3's release run ran beside it at 8 threads, from its
own clone of the same commit.

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
   * - partition, synthesis to GDS
     - 23:13:18 to 23:38:06
   * - partition views and sign-off, SIGNOFF PASS on 27 checks
     - to 23:53:22
   * - release 1.3's top, synthesis to final database
     - to 00:27:15, ``check-base`` passed for both levels
   * - ECO stage and its GDS
     - to 00:47:39
   * - changed top's sign-off, SIGNOFF PASS on 30 checks, ``frozen`` and ``record`` included
     - to 01:07:33
   * - freq_hold's bench in bench and gatesim (second run)
     - to 01:08:15
   * - own checks on the changed top: flat timing, scan shift, four-state, Vt (23 files), floorplan
     - to 01:13:23, every one passed
   * - ``make handoff``
     - 01:13:23 to 01:44:30, status 0

::

    SIGNOFF PASS iqse_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    check-base: build/flow/partition/6_final.def is release 1.3's
    check-base: build/flow/top/6_final.def is release 1.3's
    PASS  frozen       14 of 14 items passed, 81 s
    SIGNOFF PASS iqse_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    PASS  bench        5 of 5 items passed, 24 s
    PASS  gatesim      4 of 4 items passed, 39 s
    SIGNOFF PARTIAL iqse_eco (not signed off): 2 passed; not run: lock, design, coverage, ...
    signoff: every level and check passed
    # 26688 checks of port bits compared, 0 failing
    model_vs_flat: PASS
    check-handoff: 18 passed, 0 failed

The second run is PARTIAL by design: it runs only bench and gatesim with
freq_hold's bench (``eco/design_freq_hold.json``), because signoff counts
an extra bench for coverage and mutants only. ``frozen`` compared the
changed top with release 1.3's committed final top DEF and found
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
all 0, and 77 nets rerouted. ``equiv`` proved the changed top's 322
outputs, 1,649 register next states and 834 macro inputs equal to the
patched RTL's synthesis (11,382 cells), and ``rtl`` compared the changed
top with the patched RTL itself, register by register (6 of 6 items). The partition, the rebuilt base top and the
changed top have the final DEF of the record runs byte for byte, so
runs/signoff.csv's ``iqse_eco`` rows, which ``record`` compared, stand for
the release.

Figures against release 1.3
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.3
   * - top setup at SS, hold at FF (sign-off)
     - +12.1 ps, +5.8 ps
     - +22.6 ps, +5.7 ps
   * - flat timing: setup at SS, hold at SS and FF
     - +12.1 ps; +23.1 ps and +5.1 ps
     - +22.6 ps; +23.9 ps and +5.1 ps
   * - partition registers against the top's at FF
     - -8.7 to +16.6 ps; clock pins 5.1 to 5.3 ps apart
     - -8.7 to +16.7 ps; 5.1 to 5.3 ps
   * - power, drop on VDD and VSS
     - 113.41 mW, 1.58% and 2.15%
     - the same
   * - top cells at synthesis, placed
     - 11,382; 15,445 (17 spares now in use)
     - 11,338; 15,445
   * - top coverage, lines and branches (all benches)
     - 100% and 99.5% (99.3% by the locked bench alone)
     - 100% and 99.5%
   * - top mutants, all and control
     - 96.7% and 100% (93.3% and 100% by the locked bench alone)
     - 96.7% and 100%
   * - model comparison
     - none optimistic (all at least 0.8 ps pessimistic), at most 40.3 ps pessimistic at SS
     - none optimistic, at most 40.3 ps pessimistic at SS

The top's setup slack at SS is now set by the change, on the ki[0] pin
that got a gated copy of its own (runs/eco_freq_hold.rst), and is within
0.1 ps of release 1.2's +12.0 ps. The partition's figures are release
1.3's, since it is the same layout.

Not checked
-----------

* The router also moved the wires of 36 nets that the stage did not touch
  (77 rerouted against 41 destroyed), on M1 to M7 and clock nets among
  them. ``frozen`` allows it, since those layers are the changeable ones,
  and timing and sign-off include it. Holding those wires was not tried.
* The new bench and cases test freq_hold at the top's ports. The locked
  top bench reads ``CONTROL[31:3]`` as 0, so in its runs freq_hold is never
  set.
* The top's timing models carry ``min_clock_tree_path`` above
  ``max_clock_tree_path`` on the rising edge at SS (446.2 against 364.1 ps)
  and on both edges at FF (263.3 and 272.6 against 215.9 and 224.0 ps), as
  write_timing_model wrote them; release 1.3's differ by at most 0.4 ps.
  The model comparison timed setup and hold at every port with them in
  place and passed. They were read only after the release run, and their
  cause was not traced (integration notes, Clock pin).
* As in every release, the SRAMs have typical views only, so timing
  through them and the timing models are estimates.

``make handoff`` wrote the top's views from the changed top, and its
manifest names the ECO's database as the source of the top's GDS and SPEF.
The hand-off check loaded all 18 views and counted 13 whole clusters of 390
cells in the top's netlist, since a used spare keeps its cluster's cell
names. The whole run took 2 h 0 min to sign-off and 31 min more for the
hand-off.
