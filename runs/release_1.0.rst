Release 1.0
===========

Release 1.0 is commit 530266f. A ``make signoff`` from a fresh clone of
530266f with an empty ``build/`` under ``/var/cache``, followed by
``make handoff`` in the same clone, gave SIGNOFF PASS at both levels, every
own check passed, and every hand-off view was built and loaded. The run
started at 23:20:28 and the sign-off ended at 01:33:35 UTC (2 h 13 min);
``make handoff`` ended at 01:44:30. Both levels' final netlists are
identical to those of the clean runs at e083ed5 and e1eca8b.

Two runs came before it.

1. **Clean run at e1eca8b.** ``make signoff`` from a fresh clone of commit
   e1eca8b with an empty ``build/``, then ``make handoff`` in the same
   clone. It started at 19:41:04 and the sign-off ended at 22:03:33 UTC
   (2 h 22 min), while other runs shared the machine. The partition's
   sign-off gave SIGNOFF PASS. The top's gave SIGNOFF FAIL on one check,
   ``record``: the bench's new skew_range run prints four figures that
   ``runs/signoff.csv`` did not yet hold (``fail listed: 4 figures are not
   in runs/signoff.csv``). Its other 28 checks passed, and every own check
   passed.
2. **Sign-off rerun at 530266f.** Commit 530266f adds those four figures to
   ``runs/signoff.csv`` (``signoff run --only bench --record``). The commits
   from e1eca8b to it change only that file, ``signoff/pending`` (the
   flat_timing row removed, the placed_cells text), the README, the
   specification, the integration notes and run records; no RTL, bench,
   case, constraint, flow script or sign-off configuration. In a fresh
   clone of 530266f holding a copy of the first run's ``build/`` (hand-off
   views left out), ``make -n signoff`` listed no flow stage, only the two
   sign-off runs and the own checks, because every stage's content stamp
   matched. ``make signoff`` then ran those (41 min, 22:04:33 to 22:45:38
   UTC), and ``make handoff`` built the hand-off views.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - check
     - clean run at 530266f (release)
     - clean run at e1eca8b
     - sign-off rerun at 530266f
   * - ``signoff run signoff/iqse_partition.toml``
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed
   * - ``signoff run signoff/iqse.toml``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF FAIL, 28 passed, ``record`` failed (4 figures not listed)
     - SIGNOFF PASS, 29 passed (``record`` 23 of 23)
   * - ``make check-flat``
     - PASS
     - PASS
     - PASS
   * - ``make check-scan``
     - PASS
     - PASS
     - PASS
   * - ``make check-four-state``
     - PASS
     - PASS
     - PASS
   * - ``make check-vt``
     - PASS, 23 files
     - PASS, 23 files
     - PASS, 23 files
   * - ``make check-floorplan``
     - PASS at both levels
     - PASS at both levels
     - PASS at both levels
   * - ``make signoff``
     - ``signoff: every level and check passed``, status 0
     - ``signoff: failed: signoff-top``
     - ``signoff: every level and check passed``, status 0
   * - ``make handoff``
     - status 0, check-handoff 18 passed, 0 failed; manifest of commit 530266f
     - status 0, check-handoff 18 passed, 0 failed
     - status 0, check-handoff 18 passed, 0 failed; manifest of commit 530266f

The tool's last lines in the release run::

    SIGNOFF PASS iqse_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS iqse: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: every level and check passed

Not applicable in all three: lock (no locked copy beside a clone), frozen,
antenna, rebuilt, faults, and, at the partition, levels and goals.
``make handoff`` took 11 min after each clean run and 12 min after the
rerun.

Figures
-------

All three runs give the figures of the clean run at e083ed5
(runs/clean_signoff_e083ed5.rst), since the netlists are the same:

* partition: setup +34.7 ps at SS, hold +10.1 ps at FF, static drop 0.22%
  (VDD) and 0.29% (VSS), 28.8 mW, 54,204 cells at synthesis, 56,298 after
  routing;
* top: setup +17.9 ps at SS, hold +8.7 ps at FF, static drop 1.70% (VDD)
  and 2.26% (VSS), 128.4 mW, 13,430 cells at synthesis, 17,935 after
  routing, die 67,529 um2;
* flat timing: setup +17.9 ps at SS, hold +31.9 ps at SS and +5.1 ps at FF,
  levels -9.1 to +14.6 ps at FF;
* bench: 16 symbols per cycle, loop latency 16, skew readout 137 and -93
  milli for 150 and -100, 2 and 0 for 0, -186 and +183 for -200 and +200.

Hand-off
--------

The release run's ``make handoff`` wrote every view of both levels with its
manifest (commit 530266f) and loaded each of them (excerpt)::

    PASS all       manifest     Haslemere-IQSE hand-off views, commit 530266f
    PASS partition lef          127.008 x 106.380 um, 317 signal pins on M5, VSS on M5 (23 shapes), VDD on M5 (23 shapes), obstructed M1 M2 M3 M4 M5
    PASS partition sdc func     func mode, clocks clk, clk_adapt, SS with SPEF: setup 34.9 ps, hold 26.9 ps
    PASS top       gds          576.288 x 117.180 um, 143 cells, empty fakeram_256x64 fakeregfile_128x64
    PASS top       lef          576.288 x 117.180 um, 639 signal pins on M5, VSS on M9 (44 shapes), VDD on M9 (42 shapes), obstructed M1 M2 M3 M4 M5 M6 M7 M8 M9
    PASS top       sdc func     func mode, clocks clk, clk_adapt, SS with SPEF: setup 17.9 ps, hold 37.6 ps
    PASS top       hierarchy    4 copies of iqse_partition linked from its own netlist
    PASS top       pins         lef 641, SS.lib 641, FF.lib 641, TT.lib 641, netlist 641
    check-handoff: 18 passed, 0 failed

Its comparison of the top's model with flat timing is the first table of
runs/model_vs_flat.rst, line for line, as was that of the clean run at
e1eca8b.
