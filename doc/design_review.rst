Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it, and later by a second reading of the plan against the requirements. The
change of the adaptation clock to one gate per partition was reviewed in the
same way, from the requirements and the changed specification only, twice:
rows G1 to G4 before it was first tried in route-top-7, and rows G5 to G7
when release 1.1 took it up. The plan for spare cells and a metal-only ECO
(releases 1.3 and 1.4) was reviewed by reading the RTL, the flow, the
sign-off configuration, the locked bench and the sign-off command's
documentation, which gave rows E1 to E5. Each row below is a fault that was shown with
a concrete case, with the fix that the specification now carries and the
test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The window word held only the two own symbols, so the hII[1] product
       of symbol 2p needs x[2p-1], which belongs to the partition to the west
       and is never stored. Storing all four slots needs 74 to 82 bits.
     - The gradient is estimated on the stored pair. Outer taps take the
       pair's cross products, centre and cross taps one symbol in turn. The
       word is 28 + 24 + 8 + 2 = 62 bits.
     - The bench's runs compare every output with the model bit for bit, so
       the gradient sums reach the taps exactly (workload, skew).
   * - R2
     - high
     - After reset the engines walk a half that was never written. Random
       words reach the taps in silicon, and X reaches them in a four-state
       netlist simulation while the RTL passes.
     - A filled bit per half, cleared by reset and restart and set at the
       half's last write. An unfilled half sends sums marked as no update,
       and the top holds its integrators.
     - The identity run (taps read every window after reset), sign-off's
       gate-level runs of the partition from random and all-ones starts, the
       partition bench's reset runs, and the four-state Icarus check of both
       synthesized netlists.
   * - R3
     - medium
     - ``rst_n`` reached the top logic through one register and the
       partitions through two. A packet in the first cycle after release was
       taken by the top while the partitions marked that cycle as neither
       data nor overhead. A one-cycle reset could miss the adaptation flops.
     - Three reset registers to every level's logic. The divider gate is
       open while any reset copy is asserted. The minimum reset is 6 cycles.
     - The reset_first_even and reset_first_odd runs (a packet in the first
       accepted cycle at the minimum length, both divider phases).
   * - R4
     - medium
     - With the log SRAMs on ``clk_adapt``, read k of a burst is ready at
       edge 4 + 2k but due at edge 8 + k, so the sixth read misses its
       answer cycle.
     - Log SRAMs on ``clk``. Packet reads have priority, and the logger
       holds a pending entry in a one-entry buffer.
     - The log_burst run (eight back-to-back log reads with logging
       running).
   * - R5
     - medium
     - A restart set the integrators to identity, but the partitions then
       committed taps from before the restart, and the sums of fills made
       with the old taps landed on identity.
     - The restart flag travels with ``adapt_window``. Every partition
       commits identity at the restart window, the top discards fills
       before it, and the loop ignores errors of cycles up to the restart.
     - The restart run (restart from diverged taps, alone and with
       ``rst_n``).
   * - R6
     - medium
     - With no skew, gradient noise gave ``hIQ = -4`` and ``hQI = +4``, a
       rotation that the phase loop followed, so the taps wandered.
     - Both cross taps take the symmetric part of their gradients, so
       ``hIQ = hQI`` always and rotation belongs to the phase loop.
     - The cross run (every tap read shows hIQ equal to hQI).
   * - R7
     - medium
     - A 2.0% share of the 3% drop for the top failed for a realistic bump
       plan at about 2.2 W/mm2 in a partition.
     - 0.5% in the partition and 2.5% in the top, with feed points on a
       40 um grid per rail, VDD and VSS offset by 20 um.
     - Sign-off's ir check at both levels with those points as sources.
       The partition reads 0.29% fed at its own M5 pins; the top's run with
       the feed points has not been made.
   * - R8
     - medium
     - No skew budget between levels. The top's gate delays ``clk_adapt``
       and the stock tree clocked partition flops 85 ps after the top's, so
       top-to-partition paths fail hold flat.
     - Partition registers within 20 ps of the top's, the gated branch
       within 20 ps of ``clk``, and 20 ps more hold uncertainty between
       ``clk`` and ``clk_adapt`` in the partition.
     - The flat timing script at both corners in both modes (``make
       check-flat``). It failed hold by 4.8 ps at FF in the clean run at
       54a8843, because the derate on the two separate branches exceeded
       the 20 ps, and passes on route-top-8 (+5.1 ps) with each partition's
       two clock pins aligned.
   * - R9
     - low
     - Hold buffers at the SRAM inputs and in scan shift were missing from
       the cell count, about 8% over 117,000 before the tree.
     - The regfile wrapper ties the write mask high, the floorplan leaves
       room at each SRAM's pin edge, and cells are counted at placement too.
     - Cell counts per level at synthesis and first placement in the run
       table.
   * - C1
     - medium
     - A partition path from a ``clk`` register to a ``clk_adapt`` register
       (a filled bit to the walk) repaired to 5 ps of setup slack with both
       clocks aligned fails by 15 ps when the top delivers ``clk_adapt``
       20 ps early. The partition added the 20 ps to hold only, and the top
       never sees the partition's internal paths.
     - The partition's constraints add the 20 ps to the setup uncertainty
       between ``clk`` and ``clk_adapt`` in both directions as well, and the
       flat timing script runs setup and hold at the slow and fast corners.
     - The partition's sign-off timing, which passes with the 55 ps setup
       uncertainty between the clocks, and the flat timing script at both
       corners (setup +17.9 ps at SS on route-top-8).
   * - C2
     - medium
     - The first fill after a restart began at the restart window S, whose
       first word was rotated with the phase from before the restart, so two
       restarts with identical later input could give different taps.
     - The word of the restart window's first cycle is written as invalid.
       Every later word of that fill was rotated with the cleared phase and
       filtered with identity taps.
     - The restart run, which compares the taps after two restarts with the
       model.
   * - G1
     - medium
     - The enable of a far partition's gate, launched from a toggle register
       at the root, must be held about 285 ps at FF, because the gate's clock
       arrives about 250 ps after the root. A short route passes the new
       toggle value into the same edge, and the partition's ``clk_adapt``
       then rises one ``clk`` cycle off the top's.
     - The toggle register is a register of the top's balanced tree, so its
       clock arrives with the top's registers, about 100 ps after the
       partition gates' clock at FF. The enable is an ordinary timed path of
       ``clk`` to each gate's clock-gating check, and the hold repair covers
       what remains. The specification states the enable's timing under
       Clocks.
     - The sign-off setup and hold at SS and FF, which time the enable at
       every gate (release 1.1 run).
   * - G2
     - low
     - The floorplan had no place for the four partition gates, whose only
       room beside the partitions' clock pins is the north band.
     - The north band holds the partition gates and the clock branches, at
       the x of each partition's clock pins.
     - The floorplan check of the placed top, and the layout picture.
   * - G3
     - low
     - The clocking section cited a run record by file name.
     - The section gives the figures in its own text.
     - None needed.
   * - G4
     - low
     - With the gate only on ``clk_adapt``, a partition's ``clk_adapt``
       lags its ``clk`` by the gate's delay. The change gains only if that
       offset and the derate on it stay within the 20 ps allowance.
     - The tree is balanced with one delay count for both clocks of a
       partition, ahead of their shared branch. After the split the clk
       pin has two cells and the clk_adapt pin the gate and one cell, and
       the tree stage sizes the four together (G6).
     - The flat timing script's register offsets by clock and partition at
       SS and FF (release 1.1 run).
   * - G5
     - medium
     - One delay count moves both of a partition's clocks together, so the
       difference between its own clk_adapt and clk trees goes straight
       into the offset between the levels. With a clk_adapt tree 30 ps
       faster and the partition's clk mean at +14.6 ps, its clk_adapt
       registers lead the top's by 30.4 ps at FF, and the outputs'
       20 ps hold budget falls 10 ps short.
     - The partition's clk_adapt tree is 16.8 ps deeper than its clk tree
       at FF. The top sets the clk_adapt pin earlier by a third of that and
       aims each partition's pair at the midpoint of the latest pair, so
       that the rest is split either side of the top's registers. The flat
       timing script checks the 20 ps for each clock's mean on its own.
     - The flat timing script's offsets by clock and partition at FF
       (release 1.1 run).
   * - G6
     - medium
     - Nothing limits or checks the difference between a partition's two
       clock pins. The partition is signed off with both at one time, its
       timing model has no path between them, and flat timing read only
       register means, so a 19 ps difference at FF with 1.2 ps of derate
       on the cells after the split passes every check yet uses more than
       the 20 ps allowance.
     - The tree stage sizes the cells after the split to within 5 ps of
       the aim at FF and stops otherwise. The flat timing script reads both
       pins of every partition and fails above 18 ps at FF and 16 ps at
       SS. Setup between the two clocks at SS is judged by flat setup at
       SS in both modes, which times every such path with the real pins,
       so no setup uncertainty was added to the partition.
     - The tree stage's log and the flat timing script's pin figures
       (release 1.1 run). The pin check was seen to fail on release 1.0's
       netlists with its limit set below their 7 to 14 ps.
   * - G7
     - low
     - The clock tree section still said that the ECO stage adds a BUFx4
       ahead of the earlier pin of three partitions, against "no stage is
       added after routing", and gave release 1.0's figures as the plan's.
     - The ECO stage adds no clock stage, and the section gives the figures
       of the release 1.1 run, with those of 1.0 named as such.
     - None needed.
   * - E1
     - medium
     - Joining the read-back of ``CONTROL[3]`` into the read select ahead
       of ``u_registers.data_2`` puts a gate and a detour on the top's
       worst setup path (+12.0 ps at SS in release 1.2), and a metal-only
       change cannot resize anything to win it back.
     - The join points are timed on the candidate release 1.3 top first,
       and the change is written to the registers that the ECO builds, with
       the read-back taken by a spare flop beside the answer delay line and
       the answer still in cycle n+8.
     - The trial in the release 1.3 record. The ECO's record run on 1.3's
       base: touched paths met at SS and FF (tightest +12.1 ps at SS, the
       read-back's join +569.2 ps), ``equiv`` passed (run record
       "Metal-only change: freq_hold"), and release 1.4's release run at
       d3a28d0 gave the same final DEF and passed sign-off timing and
       ``equiv``.
   * - E2
     - high
     - A spare flop with its clock or its scan input tied stops the scan
       stitch ("has no clock", "already on a chain"), a scan flop on no
       chain fails the chain check, and a spare flop picked by distance
       alone can be on ``clk_adapt``.
     - Spare flops are ``SDFH`` cells on the ungated clock of the registers
       around them and are stitched like any other flop, with only D tied.
       The ECO picks a spare flop by its clock first, and ``clock_tree``
       stays frozen.
     - The floorplan check (spare flops on a live clock and on a chain) and
       the scan shift check at release 1.3 (release run at d3a28d0).
       ``frozen`` with ``clock_tree`` and the scan shift check on the
       ECO's top in release 1.4's release run at d3a28d0 (both passed).
   * - E3
     - high
     - At release 1.4 the make rules rebuild the "base" from the new RTL,
       and ``frozen`` compares the ECO only with the base of its own run,
       so a base that differs from the layers already made still passes,
       while own checks read fixed paths of the base.
     - Release 1.3 commits its final top DEF and ``frozen.start`` names it.
       Own checks and ``files.*`` read the ECO's outputs.
     - ``frozen`` at release 1.4 against the committed DEF, unpacked from
       ``eco/base`` by make with its checksum, and a check that the rebuilt
       partition and top DEF equal release 1.3's: both passed in release
       1.4's release run at d3a28d0.
   * - E4
     - medium
     - The flattened, ABC-mapped top may have no single net for the
       frequency enable or the ``CONTROL`` write decode, so ``freq_hold``
       could need tens of cells, found only after the base is fixed.
     - A trial ECO on the candidate release 1.3 database sets the mix and
       the density near the register block and the loops.
     - The trial figures in the release 1.3 record, and release 1.4's change
       list of 17 spare cells (run record "Metal-only change: freq_hold").
   * - E5
     - medium
     - Spares in the synthesized netlist raise the floorplan's area sum,
       so the partition snaps to a wider core and the fixed-outline check
       stops the run, and buffer removal would strip spare buffers.
     - Clusters go in after the area sum and before global placement and
       the scan stitch, fixed and marked dont_touch.
     - The floorplan stage's fixed-outline check and the floorplan
       check's spare items in release 1.3's release run at d3a28d0 (die
       57,100 um2).
