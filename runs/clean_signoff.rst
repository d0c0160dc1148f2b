Clean make signoff at 54a8843
=============================

``make signoff`` was run once from a fresh clone of commit 54a8843 with an
empty ``build/`` under ``/var/cache``, in the background, with the flow's
fixed thread counts (8 for the partition's stages, 6 for the top's clocked
stages). It started at 14:11:33 and ended at 16:31:48 UTC, 2 h 20 min in
all. It gave SIGNOFF PASS at both levels, and every own check passed except
flat timing, which failed hold at FF by 4.8 ps. The make target therefore
ended with ``signoff: failed: check-flat``.

The top's netlist from this run is identical to that of route-top-6, so the
flow rebuilds its last routed database exactly from the committed files.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - time
   * - kit copy and partition synthesis
     - 14:12:09
     - 0:36
   * - partition floorplan to detailed placement
     - 14:16:12
     - 4:03
   * - partition clock tree and global route
     - 14:20:51
     - 4:39
   * - partition detailed route
     - 14:42:30
     - 21:39
   * - partition finish, GDS and views at SS, FF and TT
     - 14:46:44
     - 4:14
   * - partition sign-off
     - 14:55:18
     - 8:34
   * - top synthesis to detailed placement
     - 14:59:01
     - 3:43
   * - top clock tree and global route
     - 15:13:18
     - 14:17
   * - top detailed route
     - 15:34:36
     - 21:18
   * - top ECO (hold and slew) with its detailed route
     - 15:56:08
     - 21:32
   * - top finish and GDS
     - 15:58:05
     - 1:57
   * - top sign-off
     - about 16:23
     - about 25 min
   * - flat timing, scan, four-state, Vt and floorplan checks
     - 16:31:48
     - about 9 min

Verdicts
--------

::

    SIGNOFF PASS iqse_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS iqse: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    check-flat: FAIL
    scan_trace: PASS / scan_shift: PASS (partition and top)
    four_state: PASS
    check_vt: no SLVT in 20 netlists and databases
    check_floorplan: passed (both levels)
    signoff: failed: check-flat

In the clone the lock check was not applicable, because no locked copy of
the limits was found to compare with. The limits in ``signoff/`` were read
as usual.

Figures against the README
--------------------------

Every figure that the sign-off command wrote equals the README's, from
route-2 and route-top-6:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup slack at SS
     - +34.7 ps
     - +18.7 ps
   * - hold slack at FF
     - +10.1 ps
     - +8.7 ps
   * - power
     - 28.8 mW
     - 128.4 mW
   * - cells at synthesis
     - 54,204
     - 13,430
   * - die area
     - 13,511 um2
     - 67,529 um2
   * - bench
     - 4 symbols per cycle
     - 16 symbols per cycle, loop latency 16, skew readout 137 and -93 milli

Flat timing is the figure of route-top-6 too:

::

    flat func SS setup WNS 18.7 ps TNS 0.0 ps
    flat func SS hold WNS 11.1 ps TNS 0.0 ps
    flat func FF hold WNS -4.8 ps TNS -104.3 ps
    u_part3/u_adapt.u_taps.ordered_x[58]$_SDFFE_PP1P_ to u_part3/taps_x[58]$_SDFFE_PP1P_ -4.8 ps
    u_part0/u_adapt.u_taps.ordered_x[58]$_SDFFE_PP1P_ to u_part0/taps_x[58]$_SDFFE_PP1P_ -4.4 ps

The cause of the flat miss is in the run record of the top's closure
(section "Flat hold at FF: the cause").

Not checked by this run
-----------------------

The Vt check's file list skipped the stages numbered 10 and 11 (detailed
route and ECO), because its pattern took one digit. The final databases,
which hold every ECO cell, were checked. The pattern now takes both. The
layout pictures were not made by this run, and those in this folder are of
route-top-6, whose layout this run rebuilt.
