Release 1.3
===========

Release 1.3 is release 1.2's design with spare cells in the base layers of
both levels, so that a later fix can be made in metal alone. It is commit
d3a28d0, built and signed off with ``make signoff RELEASE=1.3`` and handed
off with ``make handoff RELEASE=1.3`` (Release run, below). At that commit
a plain ``make signoff`` builds release 1.4, whose base is this release.

What changed
------------

The RTL, the constraints, the outline and the flow up to the scan swap are
those of release 1.2. What changed:

* ``flow/spares.tcl``, sourced by the scan swap stage after the floorplan's
  area sum, puts clusters of one mix per level on a grid over the
  partition's core and the top's centre column, ties their inputs low,
  fixes them in place and marks every cell but the flops dont_touch
  (specification, Spare cells).
* The scan stitch connects each cluster's flops to the ungated clock of the
  16 registers nearest to it and then stitches them like any other flop.
* ``scripts/check_floorplan.tcl`` leaves the spares out of the start
  utilization and holds every cluster complete, fixed, tied and open, its
  flops on a live clock and ``scan_en``, the spares at 1.5% to 3% of the
  standard-cell area, and every cell within reach of a cluster. It was seen
  to fail on release 1.2's partition (no spares) and on a copy of the
  placed partition with one spare removed and one input untied.
* ``scripts/check_handoff.tcl`` counts whole clusters in both levels'
  hand-off netlists.
* ``scripts/eco_trial.tcl`` runs the trial of the first planned change on a
  routed top (below).

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - cells
     - area
     - share of the standard-cell area, placed
   * - partition
     - 20 (5 by 4)
     - 820
     - 106.7 um2
     - 1.96% of 5450.9 um2
   * - top
     - 13 (3 by 3 over the centre column, 4 in the bands beside it)
     - 390
     - 44.6 um2
     - 2.47% of 1801.9 um2

Every partition cell lies within 16.0 um of a cluster, and every cell of
the top's centre column and of its register block, loops, tap adaptation
and logger within 18.7 um. The top's other band cells are up to 220.4 um
away. The figures are the floorplan check's, on the detailed placement.

The first spare-cell run (scratch build, not committed as a release) put
four more clusters along each of the top's bands at a pitch of about
120 um. The partition passed its sign-off, and so did the top's ``equiv``,
``rtl``, ``structure`` and ``gatesim`` with the spares in place, but the
top failed two checks on the band clusters' flops, which are clock sinks
100 to 240 um from the nearest register:

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 2 pins over; worst clkbuf_leaf_32_clk_adapt/A 0.4634 ns (at most 0.32)
    FAIL  clocks       9 of 16 items passed
            fail port_skew/func/SS/clk_adapt: 0.20392 ns (at most 0.11428), spare_08_SDFHx1_1/CLK at 0.6882, mean 0.4842
            fail slew/func/TT: 114.54 ps (at most 60), spare_13_SDFHx1_1/CLK; 2 of 1661 pins over

The band clusters were dropped, and two more scratch runs put the top's
clusters over the centre column alone, 3 by 5 and then 3 by 4. In each the
placer moved a few registers of the column out into the bands beside it,
and the floorplan check failed on them:

::

    check_floorplan: FAIL u_registers.answer_7\[34\]$_DFF_P_ is 31.2 um from the nearest spare cluster, over 25.0 um
    check_floorplan: spares: farthest logic cell 31.2 um from a cluster (u_registers.answer_7\[34\]$_DFF_P_)

In the 3 by 5 run they were eight tap adaptation capture registers north of
the column, towards the partitions' ``adapt_`` pins (25.2 to 30.7 um), and
in the 3 by 4 run the upper bits of the answer delay line south-east of it,
towards the ``fec_`` pins that carry the answer (25.2 to 31.2 um). So the
release has one cluster in each of the four band corners beside the column,
where those registers go, and a coarser grid of 3 by 3 over the column
itself (36 um along it), which keeps the share under 3%. The corner
clusters' flops are on the clock of the registers beside them (``clk_adapt``
north, ``clk`` south), no more than a few um from them.

Trial of the first change
-------------------------

The first change that firmware has asked for is ``freq_hold``
(``CONTROL[3]``, holding both loops' frequency registers). Before the
spare mix was fixed, ``scripts/eco_trial.tcl`` ran on release 1.2's routed
top, and it ran again on the candidate 1.3 top of the record run, taking
real spares. It finds every net and pin by query, plans the change, takes
the nearest free spare of each kind, simulates the edited netlist on
random states and times the join points at SS and FF.

The netlist has no single frequency enable. The ``ki != 0`` enable is folded
into each frequency register's own logic, and the one net that decodes
``ki == 0`` is not a usable join (forcing it left the frequency moving in 58
of 64 random states). The hold is therefore made by letting the loops see
ki as 0, on the pins by which ki enters them (49 on release 1.2's top, 56
on the candidate), on 9 nets of both polarities that the two loops share. LOOP_GAIN's read-back stays on the
ungated ki. The ``CONTROL`` write decode (``_05239_``), write-data bit 3,
``is_read`` (inverted) and the address decode of 0x001 exist as nets. No
net decodes a read of ``CONTROL``, so the read-back is a new register that
samples freq_hold with that read at edge n+2 and is ORed into
``answer_3[3]``, which keeps the answer in cycle n+8 and stays off the
top's worst path (17 nets on release 1.2's top, none touched). On release
1.2's top the change took 16 cells:

.. list-table::
   :header-rows: 1

   * - place
     - cells
   * - beside the ``CONTROL`` registers
     - 1 SDFH, 2 NAND2, 1 OAI21, 2 OR2
   * - ki's entry into the loops
     - 4 OR2, 4 NOR2
   * - answer line
     - 1 SDFH, 1 OR2
   * - all
     - 16: 2 SDFH, 2 NAND2, 1 OAI21, 7 OR2, 4 NOR2

On release 1.2 the new register drives ten gates, one at the head of the
ki[0] path with 52.8 ps of setup slack at SS, and scratch trials of the
register's strength gave these worst new-path slacks on placement
parasitics:

.. list-table::
   :header-rows: 1

   * - freq_hold register
     - worst new path, setup at SS
   * - ``SDFHx1`` RVT
     - -58.8 ps
   * - ``SDFHx1`` RVT and ``BUFx4f``
     - -22.8 ps
   * - ``SDFHx2`` LVT and ``BUFx4f``
     - +22.1 ps
   * - ``SDFHx4`` LVT
     - +39.3 ps

So every top cluster has one ``SDFHx4`` beside an ``SDFHx1``, four OR2 and
four NOR2.

On the candidate 1.3 top of the record run the trial first took one gated
copy of ki for each net by which ki enters the loops, as on release 1.2.
The copy of the inverted ki[0] stands in for the ``BUFx3`` that drives
that net's 14 loop pins, and an ``OR2x2`` with that load is slower than
the buffer, so the one pin with little slack (``fanout3126/A``, 55.2 ps at
SS) came out at -6.0 ps in the estimate. The trial now gives a pin with
less than 100 ps of setup slack a copy of its own, which is one more OR2.
Every cell of the change then found a spare within 14.3 um of its pins
(the freq_hold register ``spare_07_SDFHx4_1`` at 9.3 um), all in clusters
00, 06 and 07:

.. list-table::
   :header-rows: 1

   * - place
     - cells
   * - beside the ``CONTROL`` registers
     - 1 SDFH, 2 NAND2, 1 OAI21, 2 OR2
   * - ki's entry into the loops
     - 5 OR2, 4 NOR2
   * - answer line
     - 1 SDFH, 1 OR2
   * - all
     - 17: 2 SDFH, 2 NAND2, 1 OAI21, 8 OR2, 4 NOR2

The slack at the join points, in ps, was:

.. list-table::
   :header-rows: 1

   * - join
     - setup SS, hold FF, now
     - setup SS, hold FF, with the change (estimate)
   * - ``CONTROL`` write decode
     - 579.0, 103.2
     - 541.6, 108.5
   * - ``answer_3[3]`` D
     - 592.1, 24.5
     - 562.3, 26.8
   * - inverted ki[0] at ``fanout3126/A`` (tightest)
     - 55.2, 95.8
     - 23.6, 104.3
   * - inverted ki[1] at ``_13523_/B``
     - 100.4, 74.6
     - 46.8, 89.9
   * - inverted ki[2] at ``_13551_/C``
     - 122.1, 67.2
     - 73.8, 78.7
   * - inverted ki[3] at ``_13551_/B``
     - 136.8, 61.0
     - 93.4, 73.9

The estimate adds the change in slack on placement parasitics to the
extracted slack. With freq_hold at 0 the edited netlist matched the old one
on all 50 touched register inputs in 64 random states, with freq_hold at 1
no frequency register changed, and the new register, sample and join were
right in all 34 cases of a packet. The change touches none of the 12 nets
of the top's worst setup path (``log_read_word[2]`` to
``u_registers.data_2[13]``, 22.6 ps at SS). The trial wrote no database,
so its cells were not routed or extracted, and slew, capacitance and the
TT corner were not checked. The change leaves one OR2 and one NOR2 free in
clusters 06 and 07, so the mix and the density hold for it, with little to
spare at the ki entry.

Record run
----------

The record run is a scratch build of the release's flow files. Its
partition is that of the first spare-cell run (same sources and settings
for the partition, SIGNOFF PASS on 27 checks, setup +30.1 ps at SS, hold
+5.1 ps at FF, 25.19 mW), and the top ran from synthesis to GDS on it. Its
top sign-off with ``--record`` wrote runs/signoff.csv, and the own checks
ran on its final netlists.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - top sign-off with ``--record``
     - SIGNOFF PASS on 28 checks: setup +22.6 ps at SS, hold +5.7 ps at FF, 113.41 mW, drop 1.58% on VDD and 2.15% on VSS, DRC and LVS clean
   * - flat timing, both modes, SS and FF
     - PASS: setup +22.6 ps at SS, hold +23.9 ps at SS and +5.1 ps at FF; partition registers -8.7 to +16.7 ps from the top's at FF; each partition's clock pins 5.1 to 5.3 ps apart at FF
   * - scan shift, four-state, Vt (23 files), floorplan at both levels
     - PASS

The first top sign-off of this build failed only ``levels``, since the
partition's own sign-off had run in another folder, and without it the
top's power left out the partitions (12.65 mW). The partition's sign-off
folder was copied in and the top's ``--record`` run made again.


Clean run at ed3965c
--------------------

The clean run is a ``make signoff`` from a fresh clone of ed3965c with an
empty ``build/`` under /var/cache, followed by ``make handoff`` in the same
clone. It started at 20:17:03 UTC.

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
   * - partition, synthesis to GDS
     - 20:17:03 to 20:44:33
   * - partition views (write_timing_model, then 12 characterisation sessions side by side)
     - to 20:52:49
   * - partition sign-off, SIGNOFF PASS on 27 checks
     - to 20:59:18
   * - top, synthesis to the tree
     - to 21:02:34
   * - top, global route, detailed route, ECO and GDS
     - to 21:40:21
   * - top sign-off, SIGNOFF PASS on 29 checks, ``record`` included
     - to 21:57:23
   * - own checks: flat timing, scan shift, four-state, Vt (23 files), floorplan
     - to 22:01:31, every one passed
   * - ``make handoff``
     - 22:01:31 to 22:29:28: every view built; the model comparison failed, so check-handoff did not run

Both levels' final DEF and netlists are byte for byte those of the record
run, so its figures stand: partition setup +30.1 ps at SS and hold +5.1 ps
at FF, 25.19 mW, drop 0.33% on VDD and 0.38% on VSS; top setup +22.6 ps at
SS and hold +5.7 ps at FF, 113.41 mW, drop 1.58% on VDD and 2.15% on VSS;
flat timing setup +22.6 ps at SS, hold +23.9 ps at SS and +5.1 ps at FF,
the levels -8.7 to +16.7 ps apart at FF. Not applicable: lock (no locked
copy beside a clone), frozen, antenna, rebuilt, and, at the partition,
levels and goals. The structure check needed no entry for the spare
cells' tied inputs and open outputs.

``make handoff`` failed on the partition's timing model:

::

    # 26688 checks of port bits compared, 8 failing
    # miss: partition func SS clk_adapt top adapt_grad_data[23] hold: model 324.7 ps, flat 323.7 ps, optimistic by 1.0 ps
    # miss: partition func TT clk_adapt top adapt_grad_data[23] hold: model 232.7 ps, flat 231.6 ps, optimistic by 1.1 ps
    model_vs_flat: FAIL

The eight misses are the hold of ``adapt_grad_data[23]`` at SS, FF and TT
and of ``adapt_grad_data[31]`` at TT, in both modes, against ``clk_adapt``
under the top's own load on those pins (26.5 and 29.5 fF at FF). The model
is exact at its grid's points, and these loads fall between them, where
interpolating the early clock-to-output arc comes out up to 1.05 ps slower
than flat timing. The same comparison on release 1.2 stayed within 0.9 ps.
The partition's placement changed with the spare cells, which is the
likely reason that these two outputs moved; it was not traced further.

The fix gives the hand-off models a margin of 2 ps on every arc
(``scripts/timing_model.py --margin-ps``, used by flow/handoff.mk): checks
and late arcs grow and early arcs shrink. The final views that the flow
and sign-off read keep no margin, so no flow stage changes. With no margin
the script writes the partition's final views byte for byte as before
(checked on the clean run's FF view).

``make handoff`` with the margin ran in the clean run's build, with
flow/handoff.mk and scripts/timing_model.py of 37c7681 copied into its
clone and the flow's targets marked current with ``make -t``, since with
no margin their outputs are the same (22:31 to 23:00 UTC):

::

    # 26688 checks of port bits compared, 0 failing
    model_vs_flat: PASS
    check-handoff: 18 passed, 0 failed

No bit is optimistic (every model at least 0.8 ps pessimistic), and the
largest pessimism at SS is 40.3 ps, on the partition's ``adapt_tap_data``
inputs behind the SDC's BUFx2 (release 1.2: at most 0.9 ps optimistic and
38.6 ps pessimistic). The hand-off check loaded all 18 views and counted 13
whole clusters of 390 cells in the top's netlist and 20 of 820 in the
partition's. This is not a clean run. The release run below is.

Release run
-----------

The release run is a ``make signoff RELEASE=1.3`` from a fresh clone of
d3a28d0 with an empty ``build/`` under /var/cache, followed by ``make
handoff RELEASE=1.3`` in the same clone. Release 1.4's clean run ran beside
it at 8 threads, from its own clone of the same commit.

.. list-table::
   :header-rows: 1

   * - stage
     - time (UTC)
   * - partition, synthesis to GDS
     - 23:13:18 to 23:37:55
   * - partition views
     - to 23:46:41
   * - partition sign-off, SIGNOFF PASS on 27 checks
     - to 23:53:13
   * - top, synthesis to GDS
     - to 00:27:07
   * - top sign-off, SIGNOFF PASS on 29 checks, ``record`` included
     - to 00:45:20
   * - own checks: flat timing, scan shift, four-state, Vt (23 files), floorplan
     - to 00:50:16, every one passed
   * - ``make handoff RELEASE=1.3``
     - 00:50:16 to 01:23:59, status 0

::

    SIGNOFF PASS iqse_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS iqse: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    signoff: every level and check passed
    # 26688 checks of port bits compared, 0 failing
    model_vs_flat: PASS
    check-handoff: 18 passed, 0 failed

Both levels' synthesized and final netlists and final DEF are byte for
byte those of the clean run at ed3965c, and so are the six hand-off timing
models and the model comparison's table of the run with the margin above.
So the figures of the record run stand for the release, and the model
comparison's are those given above: no bit optimistic, at most 40.3 ps
pessimistic at SS. The hand-off check counted 13 whole clusters of 390
cells in the top's netlist and 20 of 820 in the partition's. The whole
run took 1 h 37 min to sign-off and 34 min more for the hand-off.

Layout
------

The routed top and partition of the clean run, from ``make
build/flow/top/6_final.png build/flow/partition/6_final.png`` in its build
(flow/image.tcl and flow/image.py), with the spare clusters in magenta:

.. image:: release_1.3_top.png

.. image:: release_1.3_partition.png
