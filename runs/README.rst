Runs
====

One row per run that reached a stage, newest last. Slack is at SS for setup
and at FF for hold, in ps, with 35 ps setup and 8 ps hold uncertainty and 5%
derates (10% on the SRAMs). Clocks are ideal before the tree. Area is the
standard-cell area without the SRAMs. Figures that rest on the SRAMs' typical
views are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - cells
     - area um2
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
   * - placement-1
     - iqse_partition
     - global placement, GRAD_ENGINES 1
     - 53,508
     - 6,506
     - -1039.8
     - -1,035,034
     - -14.8
     - not routed
     - not routed
   * - placement-2
     - iqse_partition
     - detailed placement after repair
     - 54,459
     - 6,607
     - +0.6
     - 0
     - -16.9
     - 0 (scratch global route)
     - not routed
   * - placement-2
     - iqse
     - detailed placement
     - 14,713
     - 1,987
     - +19.5
     - 0
     - -8.9
     - 0 (scratch global route)
     - not routed
   * - placement-3
     - iqse
     - detailed placement, reset copies kept
     - 14,810
     - 1,997
     - +9.3
     - 0
     - -10.2
     - not run
     - not routed
   * - route-1
     - iqse_partition
     - detailed route (tie short in the netlist, see routing.rst)
     - 56,298
     - 6,769
     - +34.9
     - 0
     - +10.3
     - 0
     - 0
   * - route-2
     - iqse_partition
     - detailed route and GDS, scan_out tie renamed
     - 56,298
     - 6,769
     - +34.9
     - 0
     - +10.3
     - 0
     - 0
   * - route-top-1
     - iqse
     - detailed route and GDS, extracted
     - 17,241
     - 1,997 at placement
     - -71.0
     - -307.7
     - -25.2
     - 0
     - 0
   * - route-top-2
     - iqse
     - detailed route, no timing repair at global route; ECO abandoned
     - 16,815
     - 2,166
     - -21.5
     - -160.1
     - -137.6
     - 0
     - 0
   * - route-top-3
     - iqse
     - GDS and full sign-off (SIGNOFF FAIL)
     - 18,295
     - 2,273
     - -131.9
     - -423.7
     - -16.4
     - 0
     - 0 router, 552 deck (M6.W.2, V7.M7.EN.1)
   * - route-top-4
     - iqse
     - GDS, gated trees delayed ahead of their gates, hold repair after the rebalance
     - 18,759
     - 2,308
     - +19.5
     - 0
     - +3.7 (+0.1 at SS)
     - 0
     - 0 router, deck not run
   * - route-top-5
     - iqse
     - GDS and full sign-off (SIGNOFF FAIL on slew only), new grid, capture registers in the centre
     - 17,924
     - 2,220 (sign-off)
     - +18.8 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0 router, 0 deck
   * - route-top-6
     - iqse
     - route-top-5 and the ECO stage (2 slew and 6 hold buffers), GDS and full sign-off (SIGNOFF PASS)
     - 17,932
     - 2,220 (sign-off)
     - +18.7 (sign-off)
     - 0
     - +8.7 (sign-off)
     - 0
     - 0 router
   * - route-top-7
     - iqse
     - one clk_adapt gate per partition; stopped in global route after a branch detour (top_closure.rst)
     - 17,773 (tree stage)
     - not reached
     - +0.1 (tree stage)
     - 0
     - not reached
     - not reached
     - not routed
   * - route-top-8
     - iqse
     - route-top-6 rebuilt by the clean run, and the ECO stage aligning each partition's clock pins (3 buffers); flat timing passes
     - 17,935
     - 2,220.5 (sign-off)
     - +17.9 (sign-off and flat)
     - 0
     - +8.7 (sign-off), +5.1 (flat)
     - 0
     - 0 router
   * - abc-period
     - iqse_partition
     - branch: ABC map with the clock period, no Kogge-Stone map; GDS and sign-off (all but record)
     - 43,002
     - 5,495 (sign-off)
     - +22.0 (sign-off)
     - 0
     - +5.9 (sign-off)
     - 0
     - 0 router
   * - abc-period
     - iqse
     - branch: on that partition, ECO routed again after DRT-1231; sign-off failed slack, ir, levels, record
     - 15,447
     - 1,990 (sign-off)
     - -2.0 (sign-off)
     - -2.0
     - +4.8 (sign-off)
     - 0
     - 79 router, sign-off drc passed
   * - release-1.0
     - both
     - clean run at 530266f (netlists of route-top-8): SIGNOFF PASS at both levels and every own check; before it, a clean run at e1eca8b (top record failed) and a sign-off rerun at 530266f on its build
     - 56,298 and 17,935
     - 6,723 and 2,220 (sign-off)
     - +34.7 and +17.9 (sign-off)
     - 0
     - +10.1 and +8.7 (sign-off), +5.1 (flat)
     - 0
     - 0 router
   * - eco-drt1231
     - iqse
     - the ABC branch's routed top and its ECO, with release 1.1's DRT-1231 recovery: one net routed again, completed
     - 15,447 and 26 ECO cells
     - not signed off
     - not signed off
     - not signed off
     - not signed off
     - 0
     - 79 router, deck not run
   * - release-1.1-partition
     - iqse_partition
     - synthesis at the delay target, outline sized again; GDS and sign-off (all but record)
     - 41,406
     - 5,514 (sign-off)
     - +32.1 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 0
     - 0 router
   * - release-1.1-top-dev
     - iqse
     - one clk_adapt gate per partition and pins set apart at the tree stage; GDS and sign-off (levels and record failed in that build); flat timing passes
     - 14,752
     - 1,934 (sign-off)
     - +4.1 (sign-off and flat)
     - 0
     - +9.9 (sign-off), +7.3 (flat)
     - 0
     - 0 router
   * - release-1.1-record
     - both
     - flow of 959685e on the release-1.1 partition, top from its floorplan with setup repaired to 25 ps at global route; SIGNOFF PASS at both levels with --record, every own check passes
     - 41,406 and 14,753
     - 5,514 and 1,934 (sign-off)
     - +32.1 and +19.7 (sign-off and flat)
     - 0
     - +9.4 and +9.4 (sign-off), +6.1 (flat)
     - 0
     - 0 router
   * - release-1.1
     - both
     - clean run at 959685e (netlists of release-1.1-record): SIGNOFF PASS at both levels and every own check, make handoff 18 passed
     - 41,406 and 14,753
     - 5,514 and 1,934 (sign-off)
     - +32.1 and +19.7 (sign-off and flat)
     - 0
     - +9.4 and +9.4 (sign-off), +6.1 (flat)
     - 0
     - 0 router
   * - release-1.2-record
     - both
     - release 1.1's build with 4f040ef's partition views, then the top from its floorplan; global route stopped on a 154 um clock branch, run again from global route at 557a625; top SIGNOFF PASS with --record, flat timing passes
     - 41,406 and 15,168
     - 5,514 and 1,964 (sign-off)
     - +32.1 and +12.0 (sign-off and flat)
     - 0
     - +9.4 and +9.4 (sign-off), +9.3 (flat)
     - 0
     - 0 router
   * - release-1.2
     - both
     - clean run at 52cf966 (netlists of release-1.2-record): SIGNOFF PASS at both levels and every own check, make handoff compared both levels' models with flat timing, no bit optimistic
     - 41,406 and 15,168
     - 5,514 and 1,964 (sign-off)
     - +32.1 and +12.0 (sign-off and flat)
     - 0
     - +9.4 and +9.4 (sign-off), +9.3 (flat)
     - 0
     - 0 router
   * - spares-1
     - both
     - first spare-cell run: partition 5 by 4 clusters, top 3 by 5 over the column and four more along each band; partition SIGNOFF PASS with --record; top failed electrical and clocks on the band clusters' flops
     - 42,447 (partition)
     - 5,638 (partition, sign-off)
     - +30.1 (partition, sign-off)
     - 0
     - +5.1 (partition, sign-off)
     - 0
     - 0 router
   * - spares-2
     - iqse
     - top with 3 by 5 clusters over the column alone; flat timing passed; floorplan check failed on eight tap adaptation registers 25.2 to 30.7 um from a cluster
     - not counted
     - not counted
     - +14.9 (flat)
     - 0
     - +5.1 (flat)
     - 0
     - 0 router
   * - spares-3
     - iqse
     - 3 by 4 over the column and one cluster north of it on each side; floorplan check at detailed placement failed on the answer delay line's upper bits, 25.2 to 31.2 um from a cluster; stopped after routing
     - not counted
     - not counted
     - not judged
     - not judged
     - not judged
     - 0
     - not judged
   * - release-1.3-record
     - both
     - partition of spares-1; top with 3 by 3 over the column and one cluster in each band corner beside it; SIGNOFF PASS at both levels, top with --record; every own check passes
     - 4 x 42,447 and 15,445, of which 4 x 820 and 390 spare cells
     - 5,638 and 2,001 (sign-off)
     - +30.1 and +22.6 (sign-off and flat)
     - 0
     - +5.1 and +5.7 (sign-off), +5.1 (flat)
     - 0
     - 0 router
   * - release-1.3
     - both
     - clean run at ed3965c (netlists of release-1.3-record): SIGNOFF PASS at both levels and every own check; make handoff failed 8 model checks by up to 1.1 ps, and passed with the hand-off margin in the same build
     - 4 x 42,447 and 15,445
     - 5,638 and 2,001 (sign-off)
     - +30.1 and +22.6 (sign-off and flat)
     - 0
     - +5.1 and +5.7 (sign-off), +5.1 (flat)
     - 0
     - 0 router
   * - release-1.4-record
     - iqse
     - freq_hold by 17 spare cells on release 1.3's top (scratch build with the clean run's base); SIGNOFF PASS on 29 checks with --record, frozen 0 cells added, removed, moved or resized; own checks pass
     - 15,445 (no cell added)
     - 2,001 (sign-off)
     - +12.1 (sign-off and flat)
     - 0
     - +5.8 (sign-off), +5.1 (flat)
     - 0
     - 0 router
   * - release-1.3-d3a28d0
     - both
     - release run of 1.3 at d3a28d0 with RELEASE=1.3 (netlists of release-1.3-record): SIGNOFF PASS at both levels and every own check; make handoff 18 passed, no model bit optimistic
     - 4 x 42,447 and 15,445
     - 5,638 and 2,001 (sign-off)
     - +30.1 and +22.6 (sign-off and flat)
     - 0
     - +5.1 and +5.7 (sign-off), +5.1 (flat)
     - 0
     - 0 router
   * - release-1.4
     - both
     - release run of 1.4 at d3a28d0 (base and ECO of release-1.4-record): SIGNOFF PASS at both levels, top on 30 checks with frozen; every own check passes; make handoff 18 passed, no model bit optimistic
     - 4 x 42,447 and 15,445
     - 5,638 and 2,001 (sign-off)
     - +30.1 and +12.1 (sign-off and flat)
     - 0
     - +5.1 and +5.8 (sign-off), +5.1 (flat)
     - 0
     - 0 router
   * - outline-dev-1
     - iqse_partition
     - fixed outline of RTL freeze, from scratch: sign-off failed electrical (one pin at 321.2 ps against 320 ps at SS) and record (outline moved)
     - 42,321
     - 5,634 (sign-off)
     - +30.4 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 0
     - 0 router
   * - outline-dev-2
     - iqse_partition
     - outline-dev-1 again from global route with a 20% slew margin: SIGNOFF PASS on 27 checks, figures recorded
     - 42,362
     - 5,639 (sign-off)
     - +29.7 (sign-off)
     - 0
     - +8.8 (sign-off)
     - 0
     - 0 router
   * - outline-dev-2
     - iqse
     - top on outline-dev-2's partition: SIGNOFF PASS on 28 checks, figures recorded; own checks passed but the floorplan check (three tap adaptation registers 26.8 to 42.8 um from a spare cluster)
     - 16,443
     - 2,085 (sign-off)
     - +16.7 (sign-off), +36.4 (flat)
     - 0
     - +7.9 (sign-off), +8.8 (flat)
     - 0
     - 0 router
   * - release-1.5
     - both
     - release run from an empty build at 6ec3a70: SIGNOFF PASS on the partition (28 checks) and every own check; the top passed 28 checks and failed record against the development run's rows; recorded again and signed off again at 8b8d444 in the same build: SIGNOFF PASS on 28 and 29 checks; make handoff 18 passed, no model bit optimistic
     - 4 x 42,362 and 16,673
     - 5,639 and 2,107 (sign-off)
     - +29.7 and +28.2 (sign-off), +28.2 (flat)
     - 0
     - +8.8 and +9.4 (sign-off), +8.8 (flat)
     - 0
     - 0 router
   * - log-interval
     - both
     - make signoff from an empty build at 702a2ff, release 1.5's RTL and flow with the log status bench's log_interval case: SIGNOFF PASS on 28 and 29 checks, record passed against release 1.5's rows, the case passed in bench and in gatesim on both top netlists, every own check passed
     - 4 x 42,362 and 16,673
     - 5,639 and 2,107 (sign-off)
     - +29.7 and +28.2 (sign-off), +28.2 (flat)
     - 0
     - +8.8 and +9.4 (sign-off), +8.8 (flat)
     - 0
     - 0 router

The records of the runs that decided something are in this folder:
placement.rst, routing.rst, top_routing.rst, top_closure.rst, clean_signoff.rst, unit_sizes.rst,
clean_signoff_e083ed5.rst, abc_period.rst, model_vs_flat.rst, mutant_survivors.rst,
release_1.0.rst, eco_drt1231.rst, release_1.1.rst, release_1.2.rst, release_1.3.rst, eco_freq_hold.rst, release_1.4.rst, release_1.5.rst and log_interval.rst. Cell counts of the top are after detailed routing, without taps and fill.
