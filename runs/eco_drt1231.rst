ECO detailed route stopped by DRT-1231
======================================

The top's ECO stage (``flow/eco_top.tcl``) routes again every net on a
changed cell and on the cells beside it. Its detailed route can still stop
with DRT-1231, a pin without an access point, on a net that it did not
touch. The stage now recovers by itself: it captures the router's output,
reads the pins named in the error, destroys the wires of their nets and runs
the router again, up to three times. Any other error, or a DRT-1231 that
names no pin, still stops the stage.

What was run
------------

The real case is the one of the ABC mapping branch (run record "ABC mapping
with the clock period"), whose ECO stopped on DRT-1231. Its routed top
(``10_detail_route.odb`` and its SPEF, with its partition's views) was taken
unchanged, and the branch's own ECO script was run on it with only its
recovery block replaced by the block of ``flow/eco_top.tcl``, in a scratch
folder and at the flow's 6 threads (one-off, not kept). The branch's ECO
adds the clock alignment stages that release 1.1 no longer has, which is
what makes the case occur, so the changes around the router are those of
the original failure.

The router's own lines::

    eco: 26 cells changed, 820 nets routed again
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_tap_adapt.integrators\[129\]$_SDFFE_PP0P_/SI does not have access point
    eco: DRT-1231 on u_tap_adapt.integrators\[129\]$_SDFFE_PP0P_/SI, net _00379_ routed again
    [INFO DRT-0194] Start detail routing.
    ...
    [INFO DRT-0199]   Number of violations = 79.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 01:18:10, elapsed time = 00:14:55, ...

The first route stopped in its second optimization pass on the same scan
input as on the branch. With that one net's wires destroyed, the second
route ran to the end in 14 min 55 s, the antenna check found no net or pin
violation, every net was routed and the stage saved its database. The
router left 79 violations, as many as the branch's own recovery left after
it had destroyed the wires of every signal net (that took 16 min).

Not checked
-----------

Sign-off's DRC was not run on this database; on the branch, the same count
of router violations passed it. The case has not occurred in the release
1.1 flow, whose ECO adds no clock stages.
