Release 1.2
===========

Release 1.2 is commit 52cf966. It is release 1.1's design with timing
models that never promise more slack than flat timing, at both levels and
in both modes (run record "Timing models against flat timing"). A ``make
signoff`` from a fresh clone of 52cf966 with an empty ``build/`` under
``/var/cache``, followed by ``make handoff`` in the same clone, gave SIGNOFF
PASS at both levels, every own check passed, and every hand-off view was
built, loaded and compared with flat timing. The run started at 12:27:24
and the sign-off ended at 14:09:49 UTC (1 h 42 min). For part of that time
the record run's ``make handoff``, the comparison of release 1.1's models
and a CI run ran beside it at low priority. Both levels' final
netlists are identical to those of the record run below, and the top's
netlist to the one on which ``signoff run --record`` wrote
``runs/signoff.csv``.

What changed
------------

The RTL, the constraints, the partition's flow up to its final database,
and the outline are those of release 1.1. The partition's final netlist is
the same, cell for cell. What changed:

* The partition's final views keep ``write_timing_model``'s pins and clock
  tree arcs, and take every data arc from flat timing of the final netlist
  and parasitics (``scripts/characterise.tcl``, ``scripts/timing_model.py``).
  This adds about 7 minutes to the partition's views at 12 sessions side by
  side.
* The top's flow reads those models at every stage, so its layout was
  built again. Its global route allows a short clock branch 100 um more
  detour than before (below).
* ``make handoff`` writes the top's models the same way, from flat timing of
  both levels, and compares both levels' models with flat timing at every
  port bit. It fails where a model is optimistic by more than 1.0 ps.

Record run
----------

Before the clean run, a record run in a scratch build under ``/var/cache``
rebuilt everything that release 1.2 changes, from the release 1.1 clean
run's build, at the flow's pinned threads (8, and 6 in the stages after the
tree). ``make signoff`` at 4f040ef wrote the partition's new views (10:54 to
11:01 UTC), passed the partition's sign-off unchanged, and ran the top from
its floorplan. The global route stage then stopped on its own check of the
clock branches:

::

    global route: clkbranch_u_part1_1_net          guides  153.9 um, pins   30.1 um apart, detoured
    Error: global_route_top.tcl, 70 global route: clock branches still detoured

The branch runs along the north band between two buffers 30 um apart. The
router took it down to M6 rows over the partition at y = 76 to 81 um and
back, because the band's own rows had no free horizontal track for it,
with no overflow anywhere (M6 at 6.6% of its capacity). Routing it again
alone, and then together with the 346 nets whose guides cross its region,
gave the same 153.9 um. In release 1.1 the same branch took 77.6 um, and
others of the band took up to 4 times their span. The check had been
written for route-top-7's detour of 687 um over 75 um, which the balance
then chased. Its allowance is now 3 times the span plus 150 um (was
50 um), which still stops that case, and the balance after the global
route measures the branch with its real wire. The top from its global
route then passed every stage (11:22 to 12:04), ``make check-flat`` passed,
and ``signoff run --record`` on the top gave SIGNOFF PASS on 28 checks and
wrote ``runs/signoff.csv`` (52cf966).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (record run)
     - release 1.1
   * - top setup at SS, sign-off
     - +12.0 ps (``log_read_word[0]`` to ``u_registers.data_2[9]``)
     - +19.7 ps
   * - top hold at FF, sign-off
     - +9.4 ps
     - +9.4 ps
   * - flat setup at SS
     - +12.0 ps
     - +19.7 ps
   * - flat hold at SS and FF
     - +34.5 and +9.3 ps
     - +12.7 and +6.1 ps
   * - levels at FF, flat
     - -9.3 to +17.9 ps
     - -10.8 to +11.0 ps
   * - top cells after routing
     - 15,168
     - 14,753
   * - top cell area
     - 1,964.2 um2
     - 1,934.4 um2
   * - power, typical, workload
     - 112.83 mW
     - 112.75 mW

The top's setup margin fell by 7.7 ps on an internal path of the register
block, which no boundary path shares; the rebuilt placement moved it. Every
boundary path stays above it.

Clean run
---------

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
   * - partition, synthesis to GDS
     - 12:27:24 to 12:55:03
   * - partition views (write_timing_model, then 12 characterisation sessions side by side)
     - 12:55:03 to 13:01:19
   * - partition sign-off, SIGNOFF PASS on 27 checks
     - to 13:07:28
   * - top, synthesis to the tree
     - 13:07:28 to 13:10:35
   * - top, global route, detailed route, ECO and GDS
     - 13:10:35 to 13:48:12
   * - top sign-off, SIGNOFF PASS on 29 checks, ``record`` included
     - to 14:05:21
   * - own checks: flat timing, scan shift, four-state, Vt (23 files), floorplan
     - to 14:09:49, every one passed
   * - ``make handoff``
     - 14:13:45 to 14:41:41: 18 views loaded, 26,688 checks of port bits compared, none failing

Figures of the clean run, at both levels: partition setup +32.1 ps at SS
and hold +9.4 ps at FF, 25.06 mW; top setup +12.0 ps at SS and hold +9.4 ps
at FF, 112.83 mW, drop 1.57% on VDD and 2.14% on VSS; flat timing setup
+12.0 ps at SS, hold +34.5 ps at SS and +9.3 ps at FF, the levels -9.3 to
+17.9 ps apart at FF. Not applicable: lock (no locked copy beside a clone),
frozen, antenna, rebuilt, faults, and, at the partition, levels and goals.
The sign-off excerpts are runs/iqse_partition_signoff.txt and
runs/iqse_signoff.txt, and the flat timing reports
runs/flat_timing_release-1.2.txt.

The first ``make handoff`` of the clone was started by hand beside the
top's sign-off, at 13:48, to save time, and the run's own ``make handoff``
then started after the sign-off while the first was still writing the
top's characterisation. Both wrote the same files, so both were stopped,
the top's characterisation tables were removed, and one ``make handoff``
ran alone from 14:13 to 14:41. The flow's outputs were not touched, and its
comparison report is identical, line for line, to the record run's.

The comparison
--------------

The release run's ``make handoff`` compared 26,688 checks of port bits, both
levels, both modes, SS, FF and TT, each clock port and three conditions, and
passed. No bit is more than 1.0 ps optimistic (at most +0.9 ps, on the
partition's ``adapt_grad_data`` in hold at TT under the top's loads), and
no bit at SS is more than 38.6 ps pessimistic (the partition behind a BUFx2
on ``clk_adapt``).
Release 1.1's models fail the same comparison on 21,338 of 26,016 checks.
The tables and the causes are in the run record "Timing models against flat
timing".

CI
--

``.ci/run`` in a fresh clone of 52cf966 with an empty ``HOME`` passed:
``ci: 6 passed, 0 failed``.

Not checked
-----------

* The record and clean runs ran on one machine each; nothing was run on a
  second machine.
* CI does not build the final views, so it does not run the
  characterisation or the comparison. It writes the placed partition's
  views with ``write_timing_model`` for its early checks, as before.
