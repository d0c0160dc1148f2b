Release 1.1
===========

Release 1.1 is commit 959685e. It is release 1.0's function built smaller:
synthesis maps to a delay target, the outline is sized again from that
synthesis, and ``clk_adapt`` comes from one gate per partition. A ``make
signoff`` from a fresh clone of 959685e with an empty ``build/`` under
``/var/cache``, followed by ``make handoff`` in the same clone, gave SIGNOFF
PASS at both levels, every own check passed, and every hand-off view was
built and loaded. The run started at 07:02:06 and the sign-off ended at
08:17:30 UTC (1 h 15 min), with nothing else running on the machine;
``make handoff`` ended at 08:24:00. Both levels' final netlists, and the
top's routed database, are identical to those of the record run below.

Three runs came before the clean run, each in a scratch build of its own
under ``/var/cache`` at the flow's pinned threads (8, and 6 in the stages
after the tree).

1. **Partition run.** ``make signoff-partition`` on the new synthesis (4:44
   to 5:18 UTC). Every check passed but ``record``, which failed on the
   smaller figures: 39,092 cells at synthesis against 54,204 recorded,
   die 11,191 um2 against 13,511, 25.06 mW against 28.77.
2. **Top development runs.** The top's stages run one by one on that
   partition, stopped and restarted from the tree stage as each fault
   below was found and fixed. The last of them reached sign-off: SIGNOFF
   FAIL on ``record`` and ``levels`` only (the partition's report was not
   in that build), setup +4.1 ps at SS, and flat timing passed.
3. **Record run.** Every top stage from the floorplan with the flow of
   959685e, on the same partition, then ``signoff run --record`` on both
   levels and every own check. This run wrote ``runs/signoff.csv``.

Faults found and fixed
----------------------

The tree stage sizes the cells after each partition's split (see the
specification, Skew between the levels). With one buffer on the ``clk`` side
against the gate and one buffer on the ``clk_adapt`` side, the best of the
search still had the ``clk_adapt`` pin 4.1 ps late at FF, because the gate
alone is faster than any buffer. The stage stopped, as it must when the
pins miss their aim by more than 5 ps. A second buffer on the ``clk`` side
fixed it::

    balance: u_part0 clk pin through BUFx4_ASAP7_75t_L, clk_adapt pin through ICGx2_ASAP7_75t_L and BUFx6f_ASAP7_75t_L, +8.3 ps from clk at SS, +4.1 ps at FF (aim -10.1 and -5.6)
    Error: cts_top.tcl, 184 balance: u_part0 clock pins 4.135018732845225 ps apart at FF, over 5.0 ps from the aim
    balance: u_part0 clk pin through BUFx4_ASAP7_75t_L and BUFx4_ASAP7_75t_L, clk_adapt pin through ICGx3_ASAP7_75t_L and BUFx5_ASAP7_75t_L, -8.8 ps from clk at SS, -5.7 ps at FF (aim -10.1 and -5.6)

In a first trial the balance put 14 delay stages ahead of the divider's
gate to bring the top's ``clk_adapt`` registers to the partitions. The
hold repair after the tree then met 1,919 endpoints, the worst at -281.8 ps
(``u_tap_adapt.captured_update[2]/SI``). Its report showed the cause: at SS
the launch clock's path up to the gate carried the fast corner's delays
(13.4 ps a BUFx4 stage, against 31.6 ps on the capture side), because with
both corners in one session OpenSTA takes a generated clock's early source
latency from FF and its late one from SS. Measured on release 1.0's top,
the mixed session put a ``clk_adapt`` register 18.1 ps early at SS and
21.6 ps late at FF against sessions of one corner. The delay now goes after
the divider's gate, where it is part of the generated clock's own tree, and
the flow's reports correct the remaining mix by half the slow-to-fast
difference up to the gate. The partitions' gates stand at the end of
branches of 350 ps, where the mix would be about 150 ps of false hold
misses on every path to and from their ``clk_adapt`` pins, so in the flow's
two-corner sessions they pass ``clk`` as itself (constraints, clk_adapt).
The tree stage then met 681 hold endpoints and added 1,717 hold buffers,
where release 1.0's had met 701 and added 1,047.

The balance first aimed every group at the latest group. A partition's
``clk_adapt`` registers trail its ``clk`` registers by its own trees'
difference (16.8 ps at FF), so the partitions' ``clk`` means came out at
-13 to -18 ps at FF and their ``clk_adapt`` means at +4 to +9 ps. The target
is now the latest midpoint of a partition's pair at each corner, and the
global route stage gave -10.4 to +9.0 ps.

After detailed routing and extraction the top's setup was +3.3 ps at SS,
on the register read select (``u_registers.address[0]`` to
``u_registers.data_2[3]``), the path on which the ABC branch had missed by
2 ps. The global route stage had repaired it to its 10 ps margin, and the
extracted wires took 6.7 ps more. That stage now repairs the top's setup to
25 ps, and the record run's sign-off read +19.7 ps on the same path.

.. list-table::
   :header-rows: 1

   * - figure
     - development run
     - record run
   * - top setup at SS, global route stage
     - +10.0 ps
     - +25.3 ps
   * - top setup at SS, sign-off
     - +4.1 ps
     - +19.7 ps
   * - top hold at FF, sign-off
     - +9.9 ps
     - +9.4 ps
   * - levels at FF, flat
     - -10.8 to +10.0 ps
     - -10.8 to +11.0 ps

The ECO stage's detailed route did not stop with DRT-1231 in any of these
runs. Its recovery was shown on the real case of the ABC branch instead
(run record "ECO detailed route stopped by DRT-1231").

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - check
     - clean run at 959685e (release)
     - record run
   * - ``signoff run signoff/iqse_partition.toml``
     - SIGNOFF PASS, 27 passed (``record`` 21 of 21)
     - SIGNOFF PASS, 26 passed, ``record`` writing
   * - ``signoff run signoff/iqse.toml``
     - SIGNOFF PASS, 29 passed (``record`` 23 of 23)
     - SIGNOFF PASS, 28 passed, ``record`` writing
   * - ``make check-flat``
     - PASS
     - PASS
   * - ``make check-scan``
     - PASS
     - PASS
   * - ``make check-four-state``
     - PASS
     - PASS
   * - ``make check-vt``
     - PASS, 23 files
     - PASS, 23 files
   * - ``make check-floorplan``
     - PASS at both levels
     - PASS at both levels
   * - ``make signoff``
     - ``signoff: every level and check passed``, status 0
     - stages and checks run one by one
   * - ``make handoff``
     - status 0, check-handoff 18 passed, 0 failed; manifest of commit 959685e
     - not run

The tool's last lines in the release run::

    SIGNOFF PASS iqse_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS iqse: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: every level and check passed

Not applicable: lock (no locked copy beside a clone; in the working tree
``signoff lock`` passed on all 46 locked files, benches and cases
included), frozen, antenna, rebuilt, faults, and, at the partition, levels
and goals. The sign-off excerpts were runs/iqse_partition_signoff.txt and
runs/iqse_signoff.txt as of commit db68a6d (release 1.2 replaced both), and
the flat timing reports are in runs/flat_timing_release-1.1.txt.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - partition
     - top
   * - synthesis to detailed placement
     - 07:02:06 to 07:05:13
     - 07:29:39 to 07:31:20
   * - clock tree
     - 0.9 min
     - 0.9 min
   * - global route
     - 3.1 min
     - 2.3 min
   * - detailed route
     - 13.1 min
     - 14.7 min
   * - ECO
     -
     - 10.3 min, 4 cells changed, 322 nets routed again, no DRT-1231
   * - final views and GDS
     - 1.0 min
     - 1.0 min
   * - sign-off
     - 6.3 min (to 07:29:39)
     - 13.7 min (to 08:14:07)
   * - own checks
     -
     - 08:14:07 to 08:17:30

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.0
   * - cells at synthesis, partition and top
     - 39,092 and 11,338
     - 54,204 and 13,430
   * - cells after routing (taps and fill not counted)
     - 4 x 41,406 + 14,753 = 180,377
     - 4 x 56,298 + 17,935 = 243,127
   * - partition and die
     - 115.776 x 96.660 um; 531.360 x 107.460 um, 57,100 um2
     - 127.008 x 106.380 um; 576.288 x 117.180 um, 67,529 um2
   * - power, typical, workload
     - 25.06 mW a partition, 112.75 mW the block
     - 28.77 mW and 128.44 mW
   * - static drop, partition and top
     - 0.22% and 0.28%; 1.57% and 2.14%
     - 0.22% and 0.29%; 1.70% and 2.26%
   * - partition setup at SS, hold at FF
     - +32.1 ps, +9.4 ps
     - +34.7 ps, +10.1 ps
   * - top setup at SS, hold at FF
     - +19.7 ps, +9.4 ps
     - +17.9 ps, +8.7 ps
   * - flat setup at SS; hold at SS and FF
     - +19.7 ps; +12.7 and +6.1 ps
     - +17.9 ps; +31.9 and +5.1 ps
   * - levels at FF; partitions' clock pins apart at FF and SS
     - -10.8 to +11.0 ps; 5.4 to 5.5 and 8.3 to 8.6 ps
     - -9.1 to +14.6 ps; 7.1 to 14.0 ps at FF

Worst paths of the sign-off:

* partition setup at SS, +32.1 ps: ``u_polarization_x.sincos[10]`` to
  ``u_polarization_x.u_rotator_w.product_is[13]``;
* partition hold at FF, +9.4 ps: ``out_y_dec[7]`` to the Y window SRAM's
  ``wdata_in[59]``;
* top setup at SS, +19.7 ps: ``u_registers.address[0]`` to
  ``u_registers.data_2[15]``, the register read select;
* top hold at FF, +9.4 ps: ``u_logger.update_count[8]`` to
  ``u_logger.tap_first[23]/SI``, a scan shift path;
* top output setup at SS, +109.6 ps: ``fec_overhead`` to ``fec_x_soft[48]``.

Layout
------

.. image:: iqse_routed.png

.. image:: iqse_partition_routed.png

The top (above) is the strip of four partitions with the centre column and
its two log SRAMs, and the partition (below) has its two regfiles on the
west edge. Both pictures are from the clean run's final databases
(``flow/image.tcl`` and ``flow/image.py``).

Not checked
-----------

The DRT-1231 recovery did not occur in the release run and was shown on the
ABC branch's database only. The per-unit figures of the planned size come
from a synthesis that keeps the hierarchy and do not add up to the flat
netlist. Release 1.0 was not rebuilt in this session; its figures are those
of its own clean run.
