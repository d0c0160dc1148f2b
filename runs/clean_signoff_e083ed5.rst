Clean make signoff at e083ed5
=============================

``make signoff`` was run once from a fresh clone of commit e083ed5 with an
empty ``build/`` under ``/var/cache``, in the background, with the flow's
fixed thread counts. It started at 18:07:55 and ended at 20:28:15 UTC,
2 h 20 min in all, while other runs shared the machine. It gave SIGNOFF PASS
at both levels, and every own check passed. The make target ended with
``signoff: every level and check passed`` and status 0.

This is the first clean run with the top's ECO stage, which aligns each
partition's two clock pins. Both levels' final netlists are identical to
those of route-top-8 (partition route-2 and the ECO on the clean run at
54a8843), so the flow rebuilds its routed databases exactly from the
committed files. The route-top-8 pictures that showed this run's layout
were replaced by those of release 1.1 (run record "Release 1.1").

Stage times
-----------

Times are those of each stage's last output.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - time
   * - kit copy and partition synthesis
     - 18:08:37
     - 0:42
   * - partition floorplan to detailed placement
     - 18:13:56
     - 5:19
   * - partition clock tree and global route
     - 18:19:43
     - 5:47
   * - partition detailed route
     - 18:42:48
     - 23:05
   * - partition finish, GDS and views at SS, FF and TT
     - 18:46:47
     - 3:59
   * - partition sign-off
     - 18:54:52
     - 8:05
   * - top synthesis to detailed placement
     - 18:57:55
     - 3:03
   * - top clock tree and global route
     - 19:11:29
     - 13:34
   * - top detailed route
     - 19:32:06
     - 20:37
   * - top ECO (clock pin alignment, incremental route)
     - 19:51:00
     - 18:54
   * - top finish and GDS
     - 19:52:57
     - 1:57
   * - top sign-off
     - 20:19:58
     - 27:01
   * - flat timing, both modes at SS and FF
     - 20:22:21
     - 2:23
   * - scan shift, four-state, Vt and floorplan checks
     - 20:28:15
     - 5:54

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run signoff/iqse_partition.toml``
     - SIGNOFF PASS, 27 passed; not applicable: lock, frozen, antenna,
       rebuilt, levels, goals, faults
   * - ``signoff run signoff/iqse.toml``
     - SIGNOFF PASS, 29 passed; not applicable: lock, frozen, antenna,
       rebuilt, faults
   * - ``make check-flat``
     - PASS in both modes at SS and FF
   * - ``make check-scan``
     - PASS: 8 chains of the partition and 4 of the top, no wrong read
   * - ``make check-four-state``
     - PASS at both levels
   * - ``make check-vt``
     - PASS, 23 files, no SLVT cell
   * - ``make check-floorplan``
     - PASS at both levels

The lock check is not applicable in a clone, because the clone has no
locked copy beside it to compare; CI's run and the working tree's sign-off
compare it (PASS, 2 of 2, in runs/iqse_signoff.txt).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack at SS
     - +34.7 ps
     - +17.9 ps
   * - hold slack at FF
     - +10.1 ps
     - +8.7 ps
   * - static IR drop
     - VDD 0.22%, VSS 0.29%
     - VDD 1.70%, VSS 2.26%
   * - power (typical, workload)
     - 28.8 mW
     - 128.4 mW
   * - cells at synthesis
     - 54,204
     - 13,430
   * - cell area
     - 6,723.4 um2
     - 2,220.5 um2
   * - die area
     - 13,511 um2
     - 67,529 um2
   * - bench
     - 4 symbols per cycle
     - 16 symbols per cycle, loop latency 16, skew readout 137 and -93 milli

Flat timing (excerpt of ``build/checks/flat/*.rpt``)::

    flat func SS setup WNS 17.9 ps TNS 0.0 ps
    flat func SS hold WNS 31.9 ps TNS 0.0 ps
    flat func FF setup WNS 293.0 ps TNS 0.0 ps
    flat func FF hold WNS 5.1 ps TNS 0.0 ps
    flat shift SS setup WNS 7295.9 ps TNS 0.0 ps
    flat shift SS hold WNS 31.6 ps TNS 0.0 ps
    flat shift FF setup WNS 7684.1 ps TNS 0.0 ps
    flat shift FF hold WNS 5.0 ps TNS 0.0 ps
    flat func FF registers clk u_part2          mean  344.6 ps,   -9.1 ps from the top's clk registers (within 20 ps)
    flat func FF registers clk_adapt u_part1    mean  368.3 ps,  +14.6 ps from the top's clk registers (within 20 ps)
    flat func SS insertion clk        544.9 to  616.8 ps, skew  71.9 ps over 10494 registers
    flat func FF insertion clk        336.8 to  362.7 ps, skew  25.9 ps over 10494 registers

Worst paths of flat timing:

* setup at SS, +17.9 ps: ``u_loop_y.captured[10]`` to
  ``u_loop_y.error_sum[10]`` in the top's phase loop;
* hold at FF, +5.1 ps: input ``rx_y[110]`` to
  ``u_part3/u_polarization_y.slots[38]``.

Not checked by this run
-----------------------

The hand-off views were not built in this run (``make handoff`` came with a
later commit). The lock check did not compare anything (above). The bench
of this commit has no skew_range run; the later release run has it.
