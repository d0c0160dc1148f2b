Closure of the top
==================

These runs took ``iqse`` from its placement to a routed, extracted and
signed-off database on the routed partition's views. Setup and hold are at
SS and FF in ps after extraction unless a stage is named.

Clock nets named like their buffers
-----------------------------------

The previous record (top_routing.rst) blamed global routing for detours that
detailed routing did not take. That diagnosis was wrong. The tree stage had
given each partition branch net and each delay net the name of the buffer
that drives it (``clkbranch_u_part0_clk_1`` was both). A SPEF reader then
takes the net's nodes for pins of the buffer:

::

    Warning 1652: build/flow/top/6_final.spef line 998003, pin clkbranch_u_part0_clk_adapt_1:10 not found.
    (6,769 such lines in the first flat timing run)

OpenSTA in sta drops those nets' parasitics with the warning, and OpenROAD
drops them silently, so the branches read about 80 ps fast once extracted.
Yosys also refused the netlist for signoff's power and IR checks (``Cannot
add cell `\clkbranch_u_part0_clk_0' because a signal with the same name was
already created``). With the nets renamed, the same routed database read the
partitions 64 to 103 ps late at SS instead of 17 to 79 ps early, which is
what global routing had estimated. The tree stage and the balance now name
every new net ``<buffer>_net``, and the global-route rebalance stays.

.. list-table:: u_part0's clock pin on one routed database, SS
   :header-rows: 1

   * - parasitics
     - pin latency ps
   * - extracted, nets named like their buffers
     - 229.8
   * - extracted, nets renamed
     - 384.5
   * - global route estimate
     - 414.1

Flat timing
-----------

The flat timing script (scripts/flat_timing.tcl) was first run on the
routed top of route-top-1, whose partitions were clocked early, and failed
as it should:

::

    flat func FF hold WNS -49.8 ps TNS -1571.1 ps
    flat func FF registers clk u_part0          mean  227.3 ps,  -72.6 ps from the top's clk registers (over 20 ps)
    flat func FF: FAIL

In shift mode OpenSTA passes no rising edge through a clock gate whose SE is
held at 1, so ``clk_adapt`` started at the divider's output with no source
latency and read 50 ps early. The script leaves ``scan_en`` free in shift,
which times the shift and functional paths together at 10 ns.

Runs
----

route-top-2 took the tree to detailed routing with the rebalance and timing
repair at global route removed, on the wrong diagnosis above. The extracted
database had 665 hold misses to -161 ps, and a scripted ECO on it (balance,
repair, incremental detailed route) moved 18,000 cells in legalisation,
cleared 2,583 routed nets and stopped at 320,000 routing violations. It was
abandoned and is not part of the flow.

route-top-3 restored the rebalance at global route and took the top to GDS.
Its full sign-off run gave SIGNOFF FAIL on three checks:

::

    FAIL  slack        31 of 36 items passed
            fail setup/func/SS: -0.11209 ns (at least 0), scan_en to u_part2/scan_en; 7 of 5711 endpoints miss
            fail hold/func/FF: -0.016356 ns (at least 0), u_part2/adapt_grad_update to u_tap_adapt.captured_update[2]$_SDFF_PP0_/D; 53 of 5711 endpoints miss
    FAIL  ir           0 of 2 items passed
            fail drop/VSS: 4.0611 % (at most 2.5), 28.4 mV at u_part0 (63.276, 58.59)
            fail drop/VDD: 6.0551 % (at most 2.5), 42.4 mV at u_part0 (63.468, 58.59)

Every setup miss was ``scan_en`` at a clock gate. The gates stood at the
root, so they took their clock about 570 ps before the registers' mean
arrival, from which the port budget counts. The balance now puts each gated
tree's delay ahead of its gate, and the delay that the divider's branches
share ahead of the divider. The hold misses came from the rebalance at
global route, which followed the repair there. The stage now repairs again
on the balanced tree.

Power grid
----------

The IR check of route-top-3 fed each rail at one point per bump on a 1.6 um
M9 strap. Two changes were judged on a copy of that database with its grid
rebuilt, by ``signoff run --only power,ir``:

.. list-table::
   :header-rows: 1

   * - grid and feed
     - VDD drop
     - VSS drop
   * - one 1.6 um M9 strap per column, one point per bump
     - 6.06%
     - 4.06%
   * - the same straps, each bump a 16 um pad (8 points along the strap)
     - 4.23%
     - 3.13%
   * - four 2 um M9 fingers per column, each bump a 16 um pad over them
     - 3.44%
     - 2.03%

M9 allows 2 um at most (M9.W.5), so a column is a group of fingers. The worst
node in each case is a partition's supply node near its centre. The top's
own cells see at most 1.07% on VDD and 0.86% on VSS with the fingers. The
vias from M5 to M8 near that node carry up to 0.47 mA per cut, which points
at the partition's current entering the top's grid near its centre rather
than over its whole area. This was not checked further.

route-top-4 and route-top-5
---------------------------

route-top-4 took both changes to GDS. Setup, hold and clocks passed in
signoff's timing checks (``--only`` the timing group), but the port registers'
skew did not:

::

    fail port_skew/func/SS/clk: 0.091128 ns (at most 0.05714), u_loop_y.captured[34]$_SDFF_PP0_/CLK at 0.6665, mean 0.5753; 34 of 996 port registers over

The placer had put the registers that capture the partitions' phase errors in
the north band over ``u_part1``, and the tree reached them over a long leaf
net. Flat timing passed setup and hold in both modes, with ``u_part0``'s
``clk_adapt`` registers 46.6 ps after the top's at FF.

route-top-5 moves the 80 capture registers into the centre column after
global placement, weights the balance's error at SS by one half (the 20 ps
between the levels protects hold at FF, where the flat check now judges it)
and carries the new grid. Global routing needed all 30 extra iterations and
ended with no overflow.

.. list-table:: route-top-5, extracted
   :header-rows: 1

   * - stage
     - cells
     - setup SS
     - hold SS
     - hold FF
   * - tree
     - 16,716
     - +7.9
     - +15.4
     - +14.9
   * - global route
     - 17,924
     - +1.2
     - +15.2
     - +14.3
   * - detailed route (flow)
     - 17,924
     - +9.9
     - -4.2
     - +8.8
   * - sign-off
     -
     - +18.8
     - +37.2
     - +8.8

Its full sign-off run (runs/iqse_signoff_route-top-5.txt) passed 28 checks,
DRC, LVS, IR drop (VDD 1.70%, VSS 2.26%) and the port skew among them, and
failed only on slew:

::

    fail slew/func/SS: 5 pins over; worst _15585_/B 0.5 ns (at most 0.32), _15511_/C 0.5 ns (at most 0.32)

Those pins are the sum logic that the placer left beside ``u_part1``, now 66
um from the capture registers that drive it. The ECO stage (flow/eco_top.tcl)
repairs slew and the few hold paths on the extracted routes. Its first run
stopped in detailed routing on a pin that a new hold buffer had left without
access (DRT-1231), so it now routes again every net of the cells beside the
changed ones.

Flat timing on route-top-5 (``make check-flat``) met setup in both modes and
corners and the 20 ps between the levels at FF (-9.0 to +6.4 ps), and failed
hold at FF by 4.8 ps inside ``u_part3`` and ``u_part0``:

::

    flat func FF hold WNS -4.8 ps TNS -100.7 ps
    u_part3/u_adapt.u_taps.ordered_x[58]$_SDFFE_PP1P_ to u_part3/taps_x[58]$_SDFFE_PP1P_ -4.8

These paths go from ``clk_adapt`` to ``clk`` and hold by +10.1 ps in the
partition alone. A likely cause, not confirmed, is the 5% derate on the
top's separate ``clk`` and ``clk_adapt`` branches, each about 400 ps of
delay chains after the root, beyond the partition's 20 ps allowance.
Sharing more of the two branches, or more hold margin on these paths in the
partition, is the next step.

route-top-6
-----------

route-top-6 is route-top-5 with the ECO stage. The stage inserted 2 buffers
for slew and 6 for hold, and routed 369 nets again (the changed cells' and
their neighbours'), in five detailed-route iterations to 0 violations. In
the flow's own reports setup is +9.7 ps at SS and hold +5.3 ps at SS and +8.7
ps at FF. Flat timing is unchanged from route-top-5
(runs/flat_timing_route-top-6.txt): hold -4.8 ps at FF inside two
partitions, and the levels within -9.1 to +6.4 ps at FF. Its full sign-off
run (runs/iqse_signoff.txt) gave SIGNOFF PASS: setup +18.7 ps at SS, hold
+8.7 ps at FF, IR drop 1.70% on VDD and 2.26% on VSS, 0 DRC markers, with
all 29 checks passed. The design is still not signed off, because the flat
timing check fails.

Flat hold at FF: the cause
--------------------------

The worst flat hold path of route-top-6 at FF runs inside ``u_part3`` from
``u_adapt.u_taps.ordered_x[58]`` (``clk_adapt``) to ``taps_x[58]``
(``clk``), with the whole clock network from the top's root in one report
(``report_checks -path_delay min -format full_clock_expanded`` in the flat
session, FF, func):

::

    launch  clk in 2.4, clkroot_buffer 17.0, divider gate 44.2, clkroot_adapt_buffer 58.4,
            clkbranch_u_part3_clk_adapt_3 225.6 (partition pin), register 323.9
    capture clk in 3.1, clkroot_buffer 19.7, 8 delay buffers 141.9,
            clkbranch_u_part3_clk_3 265.7 (partition pin), register 379.1
            clock uncertainty 8.0, clock reconvergence pessimism -2.7, library hold time 6.1
    slack -4.8 ps

The two clocks share only the port and the root buffer (2.7 ps of
reconvergence credit). From there each runs its own chain to the partition,
about 210 ps of ``clk_adapt`` and 246 ps of ``clk``. Without the derates
the two pins are 15.5 ps apart (237.5 and 253.0 ps), within the partition's
20 ps allowance. The 5% derate, early on the launch and late on the capture,
adds 0.05 x (237.5 + 253.0) = 24.5 ps, which the allowance does not cover.
The inside of the partition is as its own sign-off timed it.

Insertion delay and skew of route-top-6
---------------------------------------

The flat timing script now reports the insertion delay of every register by
clock and the spread within each group. On route-top-6 (func mode):

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - insertion, all registers
     - skew
     - partitions against the top's clk registers
   * - SS
     - clk
     - 544.8 to 616.8 ps
     - 72.0 ps
     - -42.4 to -12.5 ps
   * - SS
     - clk_adapt
     - 542.9 to 706.5 ps
     - 163.5 ps
     - -38.2 to +4.7 ps
   * - FF
     - clk
     - 336.8 to 362.5 ps
     - 25.8 ps
     - -9.1 to +1.5 ps
   * - FF
     - clk_adapt
     - 336.1 to 445.3 ps
     - 109.2 ps
     - -4.5 to +6.4 ps

The late end of ``clk_adapt`` (445 ps at FF, 706 ps at SS) is one gated
tree of the top's own registers. About 120 ps of each partition's ``clk``
branch is delay buffers that only balance it against the top's tree.

route-top-7
-----------

route-top-7 tried the fix of the cause above. Each partition got its own
``clk_adapt`` gate in the top, beside its clock pins at the end of its
``clk`` branch, with the top's own gate and all four on the one toggle
enable. Both clocks of a partition then share the branch, and their
difference is the gate's delay, a few microns of wire and the derate on
them. The change was reviewed from the requirements and the changed
specification (design review rows G1 to G4). The bench passed on the
changed RTL (lock, design and bench checks).

At the tree stage each partition's two clocks came within 8 to 10 ps of
each other at FF and 3 to 9 ps at SS. The first global route then detoured
one branch segment, ``clkbranch_u_part0_0_net``, which should be about 75 um
long: its guides add up to 687 um, and it cost 344 ps at SS where the other
first segments cost 26 to 33 ps. The rebalance took that as the latest
group and put 13 to 17 delay stages ahead of every other tree and branch.
Once the changed nets were routed again the detour was gone, so the tree was
left about 300 ps out of balance, and the repair that follows started from
-381 ps of setup and -495 ps of hold. The run was stopped there.

::

    balance: u_part0_clk              SS  775.9 ps FF  546.5 ps
    balance: u_part1_clk              SS  507.5 ps FF  308.1 ps
    balance: target u_part0_clk, SS 775.9 ps FF 546.5 ps
    balance: 15 delay stages ahead of clkbranch_u_part1_0

The design keeps its single gate until the change closes, so the committed
RTL is the one that route-top-6 and the clean ``make signoff`` run built.
The next attempt needs the branches routed before they are measured (or
routed with priority on the clock layers), and a rebalance that does not
follow a group that moves by hundreds of picoseconds between two routes.

route-top-8
-----------

route-top-8 fixes the flat hold miss by ECO on the routed database of
route-top-6, which the clean ``make signoff`` run had rebuilt exactly. The
partition is signed off with its ``clk`` and ``clk_adapt`` pins at one time
and 20 ps allowed between them, while the tree aligned the partitions'
register means with the top's. That left ``clk_adapt`` ahead of ``clk`` at
the pins of three partitions, the wrong way for the paths from ``clk_adapt``
to ``clk`` once the derate on the two branches is added. The ECO stage
(flow/eco_top.tcl) now measures both pins of each partition on the extracted
routes and delays the earlier one by whole buffer stages, SS counting half:

::

    eco: u_part0 clk_adapt pin -22.2 ps from clk at SS, -18.2 ps at FF, 1 stages
    eco: u_part1 clk_adapt pin -19.3 ps from clk at SS, -11.7 ps at FF, 1 stages
    eco: u_part2 clk_adapt pin -0.8 ps from clk at SS, +2.4 ps at FF, 0 stages
    eco: u_part3 clk_adapt pin -41.2 ps from clk at SS, -18.8 ps at FF, 1 stages
    eco: 11 cells changed, 399 nets routed again

The first try inserted the buffers before the incremental global route had
started, so their nets got no guides and detailed routing stopped with
"nets left unrouted". The incremental route now starts ahead of them.

.. list-table::
   :header-rows: 1

   * - flat timing
     - route-top-6
     - route-top-8
   * - setup WNS, SS
     - +18.7 ps
     - +17.9 ps
   * - hold WNS, SS
     - +11.1 ps
     - +31.9 ps
   * - hold WNS, FF
     - -4.8 ps (TNS -104.3 ps)
     - +5.1 ps
   * - worst hold path, FF
     - ``u_part3`` ``ordered_x[58]`` to ``taps_x[58]``
     - ``rx_y[110]`` to ``u_part3`` ``slots[38]``
   * - clk_adapt to clk inside a partition, FF
     - -4.8 ps
     - no path among the ten worst of its group
   * - partitions against the top's clk registers, FF
     - -9.1 to +6.4 ps
     - -9.1 to +14.6 ps (``clk_adapt`` of ``u_part1``)

``make check-flat`` passes on route-top-8 (runs/flat_timing_route-top-8.txt).
Its full sign-off run (runs/iqse_signoff.txt) gave SIGNOFF PASS on all 30
checks: setup +17.9 ps at SS, hold +8.7 ps at FF, IR drop 1.70% on VDD and
2.26% on VSS, 0 DRC markers in the judged rules, 128.45 mW. The scan shift,
four-state, Vt and floorplan checks pass on it too (``make check-scan
check-four-state check-vt check-floorplan``). These runs were made on the
working build, not in a clean ``make signoff``.
The one-gate-per-partition structure of route-top-7 remains the better
fix of the cause, because it removes the derate between the two branches
instead of balancing it, and stays open.
