# Haslemere-IQSE

Haslemere-IQSE is a receiver-side transmitter IQ-skew estimator and corrector
for a 200G DP-16QAM coherent DSP. Each of the four copies in the chip takes 8
of the 32 symbols per polarization and cycle, turns them back by a
decision-directed residual phase, filters them with a widely-linear 2x2
filter whose taps adapt to the far-end I/Q skew, slices them and passes soft
symbols and decisions to the FEC decoder with no stall. Firmware reads the
taps through configuration packets in overhead cycles and computes the skew.
The block runs at 875 MHz on ASAP7 with LVT and RVT cells only, as four
hardened partitions (`iqse_partition`, `u_part0` to `u_part3`) and a top
(`iqse`) with 10 SRAMs.

![iqse routed, release 1.5, spare cells in magenta](runs/release_1.5_top.png)

**Release 1.5** is commit 8b8d444, built by `make signoff` and `make
handoff` from a fresh clone, and it is signed off (runs/release_1.5.rst).
The release run's first sign-off of the top failed only `record`, against
figures recorded before the last floorplan change. Once they were recorded
from the run itself, `make signoff` in the same build gave SIGNOFF PASS at
both levels and passed every own check.
It lays out both levels again on the outline fixed at RTL freeze, with
every pin where that outline puts it, and its top RTL has two changes
against release 1.4's function. The `LOG_STATUS` entry pointer now moves
at the edge that writes the entry's last word into the log SRAMs, so
firmware that sees an entry counted can read its words at once
(specification, Logger). `CONTROL[3]` freq_hold, which release 1.4 made
by a metal-only change, is now in the RTL and laid out with the rest. The
partition's RTL is that frozen at 3659ed8. Both changes have benches of
their own beside the locked benches (`tb/iqse_log_status_tb.sv`,
`tb/iqse_freq_hold_tb.sv`).

Earlier releases stay buildable from their own commits with `git
checkout` and `make signoff`: 1.4 and 1.3 at d3a28d0 (1.3 with
`RELEASE=1.3`), 1.2 at 52cf966, 1.1 at 959685e and 1.0 at 530266f (run
records in `runs/`). Release 1.4's metal-only change (`eco/`,
`signoff/iqse_eco.toml` and the trial script `scripts/eco_trial.tcl`)
stays in the tree for reference, outside the build and CI. It runs at
d3a28d0.

**Outline** (fixed at RTL freeze; specification, Floorplan): the die is
576.288 x 117.180 um (4.92:1), 67,529 um2, and each partition 127.008 x
106.380 um, with 5.2 um channels. The floorplan stage takes the partition's
die as given and derives the top's, and stops if it comes out different.
The floorplan check and the `die_area_um2` goals of both levels hold it.
The outline was derived from the first synthesis at the 53% start
utilization. The partition's synthesis has shrunk since (ABC maps to a
delay target from release 1.1 on), so a partition starts at 44.0%, and no
cell is added to reach 53%.

## Targets

Figures are from release 1.5's release run, after routing and extraction
(runs/release_1.5.rst), beside release 1.4's from its own release run
(runs/release_1.4.rst). Those that rest on the SRAMs' typical-only views
are estimates.

| target | required | release 1.5 | release 1.4 | run |
|---|---|---|---|---|
| clock | 875 MHz at SS, 0.63 V, 100 C, 35/8 ps uncertainty, 5% OCV | partition: setup +29.7 ps (SS), hold +8.8 ps (FF); top: setup +28.2 ps (SS), hold +9.4 ps (FF) | partition +30.1 and +5.1 ps; top +12.1 and +5.8 ps | sign-off of both levels |
| flat timing, both levels | met in both modes at SS and FF | setup +28.2 ps (SS); hold +23.4 ps (SS), +8.8 ps (FF) | setup +12.1 ps (SS); hold +23.1 ps (SS), +5.1 ps (FF) | `make check-flat` |
| skew between the levels | partition registers within 20 ps of the top's at FF | -14.0 to +8.0 ps on both clocks; each partition's clock pins 3.0 to 3.3 ps apart | -8.7 to +16.6 ps; clock pins 5.1 to 5.3 ps apart | `make check-flat` |
| timing models | never optimistic against flat timing (at most +1.0 ps on any bit), at most 50 ps pessimistic at SS | none optimistic (every bit at least 1.0 ps pessimistic), at most 42.9 ps pessimistic at SS; 0 of 26,688 checks failing | none optimistic, at most 40.3 ps pessimistic at SS | `make handoff` |
| outline | a strip about 5:1, fixed at RTL freeze: die 576.288 x 117.180 um (67,529 um2), partitions 127.008 x 106.380 um | 576.288 x 117.180 um (4.92:1) and 127.008 x 106.380 um, `die_area_um2` goals met at both levels (67,529.4 and 13,511.1 um2) | **missed**: 531.360 x 107.460 um, partitions 115.776 x 96.660 um | `signoff`, goals; floorplan check |
| partition utilization | 53% at start | 44.0% at start, 48.0% routed: the fixed outline holds a netlist that has shrunk since RTL freeze, and no cell is added | 52.9% on its own smaller outline | floorplan check, partition sign-off |
| channels between partitions | at most 10 um | 5.2 um | 5.2 um | floorplan |
| spare cells | 1.5% to 3% of each level's cell area, every logic cell within 25 um of a cluster | partition 20 clusters, 1.96% placed and 1.89% routed, farthest cell 16.7 um; top 15 clusters, 2.80% and 2.44%, farthest 20.2 um | partition 20 clusters; top 13 clusters, 17 of its 390 cells in use | floorplan check |
| placed cells | about 117,000 | **missed**: 4 x 42,362 + 16,673 = 186,121 after routing, of which 3,730 spare cells and 182,391 function cells (taps and fill not counted) | **missed**: 185,233 | run records; runs/unit_sizes.rst |
| power (estimate) | none stated | 114.1 mW the block, 25.27 mW a partition, typical corner, workload | 113.4 and 25.2 mW | `signoff`, power |
| static IR drop | 0.5% partition, 2.5% top | partition 0.22% VDD and 0.27% VSS; top 1.49% VDD and 1.99% VSS | partition 0.33% and 0.38%; top 1.58% and 2.15% | sign-off at both levels |
| SRAMs | 10 | 8 x fakeregfile_128x64, 2 x fakeram_256x64 | the same | placement |
| SLVT instances | 0 | 0 in every netlist and database (23 files) | 0 (23 files) | `make check-vt` |
| symbols per cycle | 16 | 16 | 16 | `signoff`, bench, workload |
| phase loop latency | at most 16 cycles | 16 | 16 | `signoff`, bench, loop_latency |
| skew readout | within 0.03 symbol for skews up to 0.2, at a noise of 1.0 per component in input LSBs (SNR about 25 dB); the estimate reads lower at more noise | +0.137 and -0.093 for +0.150 and -0.100; +0.002 and 0.000 for 0; -0.186 and +0.183 for -0.200 and +0.200 | the same | `signoff`, bench, skew and skew_range |
| frequency hold | `CONTROL[3]` as the interface states it | freq_hold bench passed on the RTL and, in gatesim, on both top netlists | the same, as a metal-only change | `signoff`, freq_hold bench |
| log status | `LOG_STATUS` counts an entry at the edge that writes its last word (specification, Logger) | log status bench passed on the RTL and, in gatesim, on both top netlists; it fails on release 1.4's logger | counted it at the edge that took it into the buffer | `signoff`, log status bench |
| log interval | an entry at every 2^interval-th applied update after logging is turned on, the first included (specification, Logger) | the log status bench's log_interval case passed on the RTL and, in gatesim, on both top netlists (`make signoff` from an empty build at 702a2ff, SIGNOFF PASS at both levels); it fails with the count's increment condition inverted, which every earlier case passed (runs/log_interval.rst) | not tested with logging turned on at more than one phase | `signoff`, log status bench |
| scan | full scan, 8 chains a partition, 4 in the top | every chain flushed in simulation, spare flops included | the same | `make check-scan` |
| mutants | 85% and 70% by each level's own bench | partition 93.3% and 95.0%; top 93.3% and 100% by the locked bench, 96.7% and 100% with the own benches | the same | `signoff`, mutants |
| coverage | 90% of lines and branches | top 100% and 99.3% by the locked bench, 99.5% with the own benches; partition 100% and 98.4% | the same | `signoff`, coverage, in CI |
| sign-off | SIGNOFF PASS at both levels and every own check, from a clean `make signoff` | SIGNOFF PASS (28 and 29 checks) and every own check in a build from an empty `build/` at 6ec3a70, signed off again in that build at 8b8d444, whose changes reach no flow stage (the top's recorded figures, documents) | SIGNOFF PASS (27 and 30 checks) and every own check at d3a28d0 in 2 h 0 min | runs/release_1.5.rst |

The placed cell count is about one and a half times the estimate. The unit
sizes record (runs/unit_sizes.rst) breaks both levels down by unit beside
what each unit's arithmetic needs. Release 1.1 removed the largest cause,
a synthesis script whose ABC map step was given no delay target, together
with the Kogge-Stone adder map. What remains is the arithmetic that the
specification fixes: exact full-width sums, the loop's pipeline registers,
rotators that repeat a neighbour's work, general multipliers for squares,
and separate adders for each accumulator and integrator. Each is an RTL
change, and releases 1.1 and 1.2, whose function is that of 1.0, make none
of them. The top's rebuild on the new partition models in 1.2 came out 415
cells larger (15,168 against 14,753).

## Closed and open

New in 1.5: the outline fixed at RTL freeze, held by the floorplan stage,
the floorplan check and both levels' `die_area_um2` goals; `LOG_STATUS`
moving at the edge that writes the entry's last word, with a bench of its
own that fails on the earlier logger; freq_hold in the RTL. New in 1.4:
`CONTROL[3]` freq_hold. New in 1.3: spare cells in both levels' base
layers, their place and mix held by the floorplan check, and a 2 ps margin
in the hand-off models. Closed since release 1.2, as in 1.1: timing at
both levels and across them at SS and FF, port budgets, slew and
capacitance, the power grid and static drop, DRC, LVS as `signoff` runs it
on ASAP7 (wires traced to the cells' pins, no device extraction), scan
flush, four-state, Vt and the floorplan targets, the bench with bit-exact
comparison against the reference model, the skew readout at zero and at
both ends of the range, and the hand-off views (`make handoff`). New in
1.2: timing models of both levels written from flat timing, and their
comparison with flat timing at every port bit in both modes at SS, FF and
TT, which fails where a model is optimistic. New in 1.1: one `clk_adapt`
gate per partition with the two clock pins set apart by construction at
the tree stage and checked in flat timing, and an ECO stage that recovers
from DRT-1231 by itself (runs/eco_drt1231.rst).

Open:

- placed cells, as above;
- the SRAMs are the kit's stand-ins with typical views only, so timing
  through them and the timing models are estimates;
- the timing models were compared with flat timing under three sets of
  transitions and loads; beyond their tables' range (320 ps, 100 fF, clock
  transitions of 100 ps) and with derates other than 5% they were not
  (runs/model_vs_flat.rst, Not checked);
- four mutants survive the benches; by reasoning from the RTL none of them
  can change an output, but no tool proved it (runs/mutant_survivors.rst);
- no ATPG pattern set has been made;
- the top's timing models carry clock tree paths, as OpenSTA's
  write_timing_model writes them, that do not cover the block's insertion
  delay (343.3 to 427.6 ps on the rising edge at SS, against 527.3 to
  606.2 ps at the clk registers); in release 1.4 the minimum even exceeded the
  maximum. The model comparison passed with them in place, and a chip-level
  latency report must take the insertion table of the integration notes
  (Clock pin); why write_timing_model gives these values was not traced;
- release 1.4's ECO files stay in the tree unused (`eco/`,
  `signoff/iqse_eco.toml`, `scripts/eco_trial.tcl`, release 1.3's final top
  DEF gzipped in `eco/base`, and runs/signoff.csv's `iqse_eco` rows); the
  ECO stage repeats about 17 netlist query procedures of the trial script;
- the freq_hold and log status benches repeat parts of the locked top
  bench, which may not change;
- the lock check has nothing to compare in a clone away from the locked
  copy, so it was not applicable in the release run; in the working tree
  the lock check passed (46 locked files, benches and cases included);
- the flow's stages hold both corners in one session, where OpenSTA mixes a
  generated clock's source latency across corners, so in those sessions
  the partitions' `clk_adapt` gates pass `clk` and their ports are timed at
  one `clk` period (constraints, `iqse.func.sdc`); sign-off, flat timing
  and the hand-off views read the real generated clocks.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface (ports, registers, packets), integration notes, design review |
| `rtl/` | Verilog: `partition/`, `top/`, `common/` (SRAM and clock-gate wrappers), `models/` (simulation models of both SRAMs and the clock gate) |
| `model/` | bit-accurate reference model and the skewed-transmitter stimulus |
| `tests/cases/` | bench cases, generated by `tests/cases/gen_cases.py`, `gen_partition_cases.py`, `gen_freq_hold.py` and `gen_log_status.py` |
| `tb/` | self-checking testbenches of the top and of the partition, and the top's own freq_hold and log status benches |
| `designs/` | design files of the partition and of the top's own benches, for `signoff` |
| `constraints/` | SDC by level and mode (ps, fF) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make files |
| `scripts/` | own checks: Vt, floorplan targets, scan shift, four-state simulation, flat timing, feed points; the timing models' characterisation and their comparison with flat timing |
| `signoff/` | sign-off configurations, the specification's locked limits and the open items |
| `runs/` | run table, run records and layout pictures |
| `eco/` | release 1.4's metal-only change, kept for reference and run at d3a28d0 |

## Building and testing

The project needs the installed tools of this machine: Yosys with
`read_slang`, OpenROAD and OpenSTA (`sta`), KLayout, Verilator, Icarus
Verilog, Python 3 with NumPy and pytest, the ASAP7 platform under
`$FLOW_HOME`, and the sign-off command `signoff`, which is the project's
sign-off and is not part of this repository. Only SIGNOFF PASS counts as
signed off.

The test command is

    make ci

It runs the model's self-tests, `signoff run --only
lock,design,bench,coverage,mutants` on both levels (the partition's own
bench binds there, and the top's bench runs on it as an extra bench, as do
the top's freq_hold and log status benches), `--only design,bench` once
more for each of those two benches (`designs/iqse_freq_hold.json`,
`designs/iqse_log_status.json`), the partition flow through global
placement with its constraint, macro and supply checks, `signoff run
--early` on both levels (the top's with views written from the globally
placed partition), the floorplan and scan targets, and the Vt check.

    make signoff

rebuilds every level from the checkout to GDS (the partition, its views,
then the top), runs `signoff run` on the partition and on the top, runs
bench and gatesim once more for each of the top's own benches (signoff
counts an extra bench for coverage and mutants only), runs the project's
own checks, and fails if any of them fails. The own checks are:

| check | target | what it does |
|---|---|---|
| flat timing | `make check-flat` | sta on both levels' final netlists and parasitics, both modes, SS and FF, setup, hold and the 20 ps between the levels at FF |
| scan shift | `make check-scan` | shifts a pattern through every chain of the routed netlists in Icarus |
| four-state | `make check-four-state` | no control output unknown after reset, in Icarus |
| Vt | `make check-vt` | no SLVT cell in any netlist or database |
| floorplan | `make check-floorplan` | utilization at start, keep-outs, pin sides and order, macro orientation, chains, layers |

A full `make signoff` from a clean clone took 1 h 53 min for release 1.5
at 8 threads (runs/release_1.5.rst), 2 h 0 min for release 1.4 and
1 h 37 min for release 1.3 (runs/release_1.4.rst, runs/release_1.3.rst),
and 2 h 13 to 2 h 22 min for release 1.0's larger design
(runs/release_1.0.rst).

    make handoff

writes the hand-off views of both levels from the final databases into
`build/handoff/`: GDS, LEF abstracts, timing models at SS, FF and TT
(estimates, because the SRAMs have typical views only), netlists with supply
ports, SPEF and stand-alone SDC by mode, with a manifest of each file, its
writer and the commit. The top's timing models are written from flat timing
of both levels, as the partition's are in its final views. It then loads
every view as an integrator would (`make check-handoff`), and compares both
levels' timing models with flat timing at every port bit, in both modes, at
SS, FF and TT (`build/handoff/model_vs_flat.rpt`, runs/model_vs_flat.rst).
It fails where a model promises more than 1.0 ps more slack than flat
timing. The manifest's notes list what the views lack, for example supply
pins as plain pins in the timing models.

    make unit-sizes

synthesizes both levels with the flow's settings but keeps the hierarchy,
and reports cells and area by unit (runs/unit_sizes.rst).

`build/` holds every output and is not committed. A stage reruns when the
output of the stage before it is newer than its own, or when the contents of
its RTL, scripts or constraints change. The sources' dates are not used,
because every checkout renews them. Each stage is compared instead against
its stamp in `build/stamps/`, a SHA-256 of its sources' names and contents,
which is rewritten only when that hash changes. The recipes in the make
files, the installed tools and the platform under `$FLOW_HOME` are not
hashed, so after a change to one of them the outputs concerned must be
removed by hand.

Outputs restored without their stamps rerun once. If they are known to
match the checkout, they can be kept by writing the stamps with `make -n`
and then setting the stamps' dates back with `touch -d @0 build/stamps/*.sha`.
