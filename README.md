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

![iqse routed, release 1.3, spare cells in magenta](runs/release_1.3_top.png)

**Release 1.4** is commit d3a28d0, built by `make signoff` and `make
handoff`, and it is signed off. It adds `CONTROL[3]` freq_hold, which
holds both phase loops' frequency registers (interface, Frequency hold),
to release 1.3 as a metal-only change: a patch in `eco/` to a copy of
1.3's RTL, and a stage that joins 17 spare cells on 1.3's routed top and
reroutes only the nets that it touched (runs/eco_freq_hold.rst). A `make
signoff` from a fresh clone of d3a28d0 with an empty `build/` rebuilt
release 1.3's base, checked that both levels' final DEF equal 1.3's,
applied the change and gave SIGNOFF PASS at both levels, with `frozen`
against 1.3's committed final top DEF (no cell added, removed, moved or
resized), and passed every own check on the changed top in 2 h 0 min.
`make handoff` then built, loaded and compared every view of the changed
block (runs/release_1.4.rst). The locked top bench keeps release 1.3's
register map, in which `CONTROL[31:3]` reads 0, so the new function has
its own bench and cases (`tb/iqse_freq_hold_tb.sv`,
`tests/cases/gen_freq_hold.py`), and the model follows 1.4.

**Release 1.3** is the same commit, built by `make signoff RELEASE=1.3`
and `make handoff RELEASE=1.3`, and it is signed off. It adds spare cells
to the base layers of both levels, so that a later fix can be made in
metal alone: 20 clusters of 41 cells in each partition and 13 clusters of
30 cells in the top, tied, fixed and on the scan chains, 1.9% and 2.2% of
the routed cell area (specification, Spare cells; integration notes, Spare
cells and metal-only changes). Its clean run gave SIGNOFF PASS at both
levels and passed every own check in 1 h 37 min, and `make handoff` built,
loaded and compared every view (runs/release_1.3.rst). An earlier clean
run at ed3965c had failed the model comparison by 1.1 ps, so the hand-off
models now carry a 2 ps margin (integration notes, Timing models).

**Release 1.2** is commit 52cf966, and it is signed off by its own clean
run (runs/release_1.2.rst). It gave both levels timing models that never
promise more slack than flat timing, written from flat timing of each
level's final netlists and parasitics and compared with it at every port
bit by `make handoff` (runs/model_vs_flat.rst). Its function, RTL and
partition layout are those of release 1.1.

Commits after d3a28d0 change only documents and run records. Releases
1.2 (52cf966), 1.1 (959685e) and 1.0 (530266f) stay buildable from their
own commits, each with `git checkout` and `make signoff` (runs/release_1.2.rst,
runs/release_1.1.rst, runs/release_1.0.rst).

**Outline** (fixed for release 1.1 and kept since; specification, Floorplan): each partition
is 115.776 x 96.660 um at 52.9% starting utilization, and the die is 531.360 x
107.460 um (4.94:1), 57,100 um2, with 5.2 um channels. The floorplan stage
derives it from the synthesis and stops if it comes out different. The locked
`die_area_um2` goal (at most 67,530, release 1.0's outline) still holds.

## Targets

Figures are from the runs named, after routing and extraction. Those that
rest on the SRAMs' typical-only views are estimates. Releases 1.4 and 1.3
are from their release runs at d3a28d0 (runs/release_1.4.rst,
runs/release_1.3.rst), and 1.2 from its own clean run
(runs/release_1.2.rst). Release 1.4 changes only the top's metal, so its
partition, outline, placement, power grid and spare-cell rows are release
1.3's layout, measured again in 1.4's run where the row names a check.

| target | required | release 1.4 | release 1.3 | release 1.2 | run |
|---|---|---|---|---|---|
| clock | 875 MHz at SS, 0.63 V, 100 C, 35/8 ps uncertainty, 5% OCV | partition: setup +30.1 ps (SS), hold +5.1 ps (FF); top: setup +12.1 ps (SS), hold +5.8 ps (FF) | partition +30.1 and +5.1 ps; top +22.6 and +5.7 ps | partition +32.1 and +9.4 ps; top +12.0 and +9.4 ps | sign-off of both levels |
| flat timing, both levels | met in both modes at SS and FF | setup +12.1 ps (SS); hold +23.1 ps (SS), +5.1 ps (FF) | +22.6 ps; +23.9 and +5.1 ps | +12.0 ps; +34.5 and +9.3 ps | `make check-flat` |
| skew between the levels | partition registers within 20 ps of the top's at FF | -8.7 to +16.6 ps on both clocks; each partition's clock pins 5.1 to 5.3 ps apart | -8.7 to +16.7 ps; 5.1 to 5.3 ps | -9.3 to +17.9 ps; 5.2 to 5.4 ps | `make check-flat` |
| timing models | never optimistic against flat timing (at most +1.0 ps on any bit), at most 50 ps pessimistic at SS | none optimistic (every bit at least 0.8 ps pessimistic), at most 40.3 ps pessimistic at SS | the same | at most +0.9 ps optimistic, at most 38.6 ps pessimistic | `make handoff` |
| metal-only change | `frozen` against release 1.3's committed final top DEF, no cell added, removed, moved or resized | 0 added, removed, moved and resized; 17 spare cells joined, 77 nets rerouted; `equiv` and `rtl` against the patched RTL | not applicable | not applicable | `signoff`, frozen, equiv, rtl |
| spare cells | 1.5% to 3% of each level's cell area, every logic cell within 25 um of a cluster | as 1.3, 17 of the top's 390 cells in use | partition 20 clusters, 1.96% placed and 1.89% routed, farthest cell 16.0 um; top 13 clusters, 2.47% and 2.22%, farthest 18.7 um | none | floorplan check, sign-off |
| placed cells | about 117,000 | **missed**: 185,233, as 1.3 | **missed**: 4 x 42,447 + 15,445 = 185,233 after routing, of which 3,670 spare cells and 181,563 function cells (taps and fill not counted) | 180,792 | run records; runs/unit_sizes.rst |
| outline | strip about 5:1 | 531.360 x 107.460 um (4.94:1), 57,100 um2 (goal: at most 67,530) | the same | the same | `signoff`, goals |
| partition utilization | 53% at start | as 1.3 | 52.9% at start without the spare cells | 52.9% at start, 57.0% routed | floorplan, partition sign-off |
| channels between partitions | at most 10 um | 5.2 um | 5.2 um | 5.2 um | floorplan |
| power (estimate) | none stated | 113.4 mW the block, 25.2 mW a partition, typical corner, workload | the same | 112.8 and 25.1 mW | `signoff`, power |
| static IR drop | 0.5% partition, 2.5% top | partition 0.33% VDD and 0.38% VSS; top 1.58% VDD and 2.15% VSS | the same | partition 0.22% and 0.28%; top 1.57% and 2.14% | sign-off at both levels |
| SRAMs | 10 | 8 x fakeregfile_128x64, 2 x fakeram_256x64 | the same | the same | placement |
| SLVT instances | 0 | 0 in every netlist and database (23 files, the ECO's included) | 0 (23 files) | 0 (23 files) | `make check-vt` |
| symbols per cycle | 16 | 16 | 16 | 16 | `signoff`, bench, workload |
| phase loop latency | at most 16 cycles | 16 | 16 | 16 | `signoff`, bench, loop_latency |
| skew readout | within 0.03 symbol, for skews up to 0.2 | +0.137 and -0.093 for +0.150 and -0.100; +0.002 and 0.000 for 0; -0.186 and +0.183 for -0.200 and +0.200 | the same | the same | `signoff`, bench, skew and skew_range |
| frequency hold | `CONTROL[3]` as the interface states it | freq_hold bench passed on the RTL and, in gatesim, on the changed top's netlists | not in this release | not in this release | `signoff`, second run with freq_hold's bench |
| scan | full scan, 8 chains a partition, 4 in the top | every chain flushed in simulation, spare flops included | the same | the same | `make check-scan` |
| mutants | 85% and 70% by each level's own bench | partition 93.3% and 95.0%; top 93.3% and 100% by the locked bench, 96.7% and 100% with freq_hold's bench | partition 93.3% and 95.0%; top 96.7% and 100% | the same as 1.3 | `signoff`, mutants |
| coverage | 90% of lines and branches | top 100% and 99.3% by the locked bench, 99.5% with freq_hold's bench; partition 100% and 98.4% | top 100% and 99.5%; partition 100% and 98.4% | the same as 1.3 | `signoff`, coverage, in CI |
| sign-off | SIGNOFF PASS at both levels and every own check, from a clean `make signoff` | SIGNOFF PASS (27 and 30 checks, `frozen` included) and every own check, from an empty `build/` at d3a28d0 in 2 h 0 min | SIGNOFF PASS (27 and 29 checks) and every own check at d3a28d0 with `RELEASE=1.3`, in 1 h 37 min | the same at 52cf966 in 1 h 42 min | runs/release_1.4.rst, runs/release_1.3.rst, runs/release_1.2.rst |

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

New in 1.4: `CONTROL[3]` freq_hold by a metal-only change of release
1.3's top, signed off with `frozen` against 1.3's committed final top DEF,
`equiv` and `rtl` against the patched RTL, and a bench of its own. New in
1.3: spare cells in both levels' base layers, their place and mix held by
the floorplan check, and a 2 ps margin in the hand-off models. Closed
since release 1.2, as in 1.1: timing at both levels and across them at
SS and FF, port budgets, slew and capacitance, the power grid and static
drop, DRC, LVS as `signoff` runs it on ASAP7 (wires traced to the cells'
pins, no device extraction), scan flush, four-state, Vt and the floorplan
targets, the bench with bit-exact comparison against the reference model,
the skew readout at zero and at both ends of the range, and the hand-off
views (`make handoff`). New in 1.2: timing models of both levels written
from flat timing, and their comparison with flat timing at every port bit
in both modes at SS, FF and TT, which fails where a model is optimistic.
New in 1.1: the outline sized from a synthesis mapped to a delay target,
one `clk_adapt` gate per partition with the two clock pins set apart by
construction at the tree stage and checked in flat timing, and an ECO stage
that recovers from DRT-1231 by itself (runs/eco_drt1231.rst).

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
  write_timing_model writes them, that do not bound the block's insertion
  delay (minimum above maximum at SS rise and at FF); the model comparison
  passed with them in place (integration notes, Clock pin);
- in release 1.4's change the router also moved the wires of 36 nets that
  the ECO stage did not touch, on the changeable layers M1 to M7
  (runs/eco_freq_hold.rst);
- the ECO stage (`eco/freq_hold.tcl`) repeats about 17 netlist query
  procedures of the trial script (`scripts/eco_trial.tcl`), and the
  freq_hold bench repeats parts of the locked top bench, which may not
  change;
- release 1.3's final top DEF is committed gzipped in `eco/base`, with
  its generator named, as the start of `frozen`;
- the lock check has nothing to compare in a clone away from the locked
  copy, so it was not applicable in the release runs; in the working tree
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
| `tests/cases/` | bench cases, generated by `tests/cases/gen_cases.py` and `gen_partition_cases.py` |
| `tb/` | self-checking testbenches of the top and of the partition |
| `constraints/` | SDC by level and mode (ps, fF) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make files |
| `scripts/` | own checks: Vt, floorplan targets, scan shift, four-state simulation, flat timing, feed points; the timing models' characterisation and their comparison with flat timing |
| `signoff/` | sign-off configurations, the specification's locked limits and the open items |
| `runs/` | run table, run records and layout pictures |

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
bench binds there, and the top's bench runs on it as an extra bench), the
partition flow through global placement with its constraint, macro and
supply checks, `signoff run --early` on both levels (the top's with views
written from the globally placed partition), the floorplan and scan targets,
and the Vt check.

    make signoff

rebuilds every level from the checkout to GDS (the partition, its views,
then the top), applies release 1.4's change to the top, runs `signoff run`
on the partition and on the changed top (signoff/iqse_eco.toml, with a
second run of its new bench) and the project's own checks on the changed
top, and fails if any of them fails. `make signoff RELEASE=1.3` signs off
release 1.3's top instead (signoff/iqse.toml), and `make handoff
RELEASE=1.3` hands it off. The own checks are:

| check | target | what it does |
|---|---|---|
| flat timing | `make check-flat` | sta on both levels' final netlists and parasitics, both modes, SS and FF, setup, hold and the 20 ps between the levels at FF |
| scan shift | `make check-scan` | shifts a pattern through every chain of the routed netlists in Icarus |
| four-state | `make check-four-state` | no control output unknown after reset, in Icarus |
| Vt | `make check-vt` | no SLVT cell in any netlist or database |
| floorplan | `make check-floorplan` | utilization at start, keep-outs, pin sides and order, macro orientation, chains, layers |

A full `make signoff` from a clean clone took 2 h 0 min at d3a28d0,
release 1.4, and 1 h 37 min with `RELEASE=1.3`, the two side by side at 8
threads each (runs/release_1.4.rst, runs/release_1.3.rst), 1 h 42 min at
52cf966, release 1.2 (runs/release_1.2.rst), with other runs at low priority beside it for
part of the time, 1 h 15 min at 959685e, release 1.1, on a machine that ran
nothing else, and 2 h 13 to 2 h 22 min for release 1.0's larger design
(runs/release_1.0.rst, runs/clean_signoff_e083ed5.rst).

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
