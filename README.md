# tdmr_sova

`tdmr_sova` is the joint two-track soft-output Viterbi detector of a two-reader TDMR hard-disk read channel. Each
850 MHz cycle it takes one 6-bit sample from each reader and returns a 6-bit LLR for the main and for the adjacent
track: noise-predictive branch metrics for 32 joint patterns, an 8-state radix-4 add-compare-select array, and a
register-exchange reliability unit with a 16-decision window on both tracks. Eight 256x64 SRAMs hold 64 zone tables,
written over APB4, and a 288-bit fabric bus crosses the block on its own clock. It is built flat on ASAP7 with
OpenROAD-flow-scripts and the Tcl hooks in `flow/`.

![routed layout, run r33](runs/r33_routed.png)

**Status: signed off.** Run r33, a clean clone of d3a7016 with an empty `build/`, ran `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record` without the checkout moving. It built every stage from the RTL, `signoff` passed every check
it could make, every own check passed, each failing test failed its broken input, and `make` ended without an error.
That first run found no lock folder beside the clone, so `lock` was not applicable there. A second `make signoff` in
the same checkout, with the lock folder beside it and every stage up to date, ended `SIGNOFF PASS tdmr_sova: 28
passed`, lock included, with the same figures. `signoff/pending` is empty, and every target of the specification is
met in r33.

Two stalls around sectors shorter than 17 samples were mended for r33. A sample taken right behind a drain hold waited
in the skid register, so the first pair of a sector after a one-sample sector behind a long one could take 40 cycles
against the bound of 24. From e8dd2de `smp_ready` is low for every edge at which E0 will still hold its sample, every
taken sample enters E0 at once, and the skid register is gone. The spare zone set was locked from the take of a
switching start until its weights were copied, so a start in another zone after a one-sample sector waited 7 edges for
its set. From 6381b38 the copies run on three edges from the take whether or not E0 holds the start, the next load
starts one edge after the take, and 3d95c36 removed a leftover flag that held such a start one edge in E0. The
interface states both pauses ("Sample stream", "Zone sets"). The new tests `drain_short` and `zone_short` fail on the
RTL before (40 cycles, 23 idle edges) and pass on 3d95c36 (24 cycles, at most 5 idle edges besides a drain pause).

- r32, a clean build of 6381b38, passed every layout and timing check of sign-off, but its bench was the old one,
  and the new bench then found the leftover flag.
- r33 is the sign-off above. The runs are recorded in `runs/r33_short_sectors.rst`.

r33 reads +28.8 ps of setup at SS, and hold of +22.4 ps at SS and +6.9 ps at FF, extracted, which keeps the 6 ps of
hold that the block leaves for the chip by 0.9 ps. What was not run or stays weak is listed under "Open points" below.

**RTL freeze.** The RTL was frozen at commit edf66ba with `PREDICTOR_SETS = 4`. The outline at 46% starting
utilization on that netlist is 249.48 x 124.74 um (die_area_um2 31,120.14, core 245.16 x 120.42 um). The first freeze
(c90b2cc, 252.72 x 126.36 um) was reopened for two faults found by a second reading of the plan (see
`doc/design_review.rst`). A later RTL change needs a reason from a report, a review or a failing test. There have been
three. At 0354cab each BMU lane got its own copy of the start flag, for the setup failure of runs r05 and r07. At
196f73a and 24a6c23 the spare zone set and its loader mended the latency miss, and `SCAN_CHAINS` went from 18 to 22.
At e8dd2de, 6381b38 and 3d95c36 the two short-sector stalls above were mended. That netlist starts at 47.56% on the
frozen outline (64,052 cells, 7,082 scan flops), inside the 44% to 48% band that the utilization checks hold later
netlists to.

## Targets and results

Every figure below is from run r33, a clean checkout of d3a7016 with the RTL of 3d95c36: its `make signoff`, its
own checks, `make handoff` and `make hold-buffers`. The `Where` column names the run, commit and check.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Detector clock | 850 MHz at SS 0.63 V 100 C, 5% OCV | +28.8 ps setup at SS, +6.9 ps hold (at FF; +22.4 ps at SS), extracted | r33 (d3a7016), signoff |
| Throughput | at least 2 LLR bits a cycle over back-to-back sectors | 2000 bits per 1000 cycles | r33 (d3a7016), bench `workload` |
| Latency | at most 24 detector cycles | 24 for every pair of every bench run that measures it, `drain_short` and `zone_short` included | r33 (d3a7016), bench, signoff goal `bench_max_latency_cycles` |
| Size | about 50,000 placed cells | 71,085 placed (4,898 hold buffers, 855 spare cells); 64,052 synthesized | r33 (d3a7016), signoff, `make hold-buffers` |
| Outline | 2:1 at 46% starting utilization, frozen at RTL freeze | 249.48 x 124.74 um (31,120.14 um2); the present netlist starts at 47.56% on it | r33 (d3a7016), `scripts/check_utilization.tcl`, signoff goal `die_area_um2` |
| SLVT share | at most 32% of cells | 0.94% (670 cells) | r33 (d3a7016), `scripts/check_vt.tcl` |
| Fabric and APB clocks | 533 MHz, 100 MHz | met at SS in both modes | r33 (d3a7016), signoff |
| Scan | chains of at most 350 flops, one domain each | 22 chains of 126 to 336 flops, 7,082 flops, each flushed in simulation; the 114 spare flops on no chain | r33 (d3a7016), `scripts/check_floorplan.tcl`, `scripts/scan_shift.py` |
| Layers | signals M1 to M7, M8/M9 power | routed on M2 to M7 | r33 (d3a7016), `scripts/check_floorplan.tcl` |
| Slew, capacitance | Liberty limits | met | r33 (d3a7016), signoff `electrical` |
| Static IR drop | at most 3% per rail | 0.96% worst rail (estimate; signoff counts each SRAM at 4.92 mW) | r33 (d3a7016), signoff |
| Clock trees | port registers within 5% of the period of the mean; clock slew at most 60 ps | 44.8 ps `det_clk` port skew at SS, 25.1 ps clock slew at TT | r33 (d3a7016), signoff `clocks` |
| DRC, LVS | kit deck, no class beyond a stock block's | clean, 0 router markers | r33 (d3a7016), signoff |
| Power | | 52.9 mW at signoff, with the placeholder Liberty power of the SRAMs | r33 (d3a7016), signoff |
| Layer RC correlation | global route within 5% of extracted on average and 10% a path, 1,000 worst paths | 0.90% mean, 3.44% worst | r33 (d3a7016), `scripts/rc_correlation.tcl` |
| Stage margins | no stage, less its margin, above the sign-off slack | met at every stage, setup and hold | r33 (d3a7016), `scripts/stage_margins.tcl` |
| Hold kept for the chip (own target) | 6 ps at every corner on the final database | +6.9 ps | r33 (d3a7016), `scripts/stage_margins.tcl` |
| Spare cells (own target) | a complete group within 20 um of every logic cell; fixed, tied, on no chain | 57 groups, farthest logic cell 16.34 um, 99th percentile 15.82 um, none over 20 um | r33 (d3a7016), `scripts/check_spares.tcl` |
| Repeatable base layers (own target) | two rebuilds of a commit give the same final layout | shown for the flow of release 1.4 (r21 to r26); not run for 3d95c36 | r21 to r26 (release 1.4 flow); `runs/r23_release.rst` |

The size estimate of about 50,000 placed cells is the specification's. Synthesis gives 64,052 cells with
`PREDICTOR_SETS = 4`, the sizing value nearest the estimate (see the specification's sizing section), and the tree,
repair and hold buffers and the spares bring the placed count to 71,085.

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its record.

## Closed

Every target of the specification in the table above is met in r33, and `signoff` passes every check, from a clean
checkout. Both flow figures are met: the layer RC correlation and the stage margins. The spare cells meet the 20 um
rule, and the clock plan, scan chains, hand-off views with their read-back checks and the records of every deciding
run are in place.

## Open points

None of these misses a target of the specification in r33. They were not run, are estimates, or miss a target of the plan:

- The lock of limits sits outside the repository, and `signoff` compares it only where it finds it beside the
  checkout. r33's first `make signoff` did not find it, and its second, with every stage up to date, did.
- r33's final layout is not shown to repeat: no second build of 3d95c36 was run.
- Hold at FF is +6.9 ps on `fbus_in_data[73]`, 0.9 ps above the 6 ps kept for the chip.
- 4,898 hold buffers. 2,094 sit on the copy from the spare zone set to the set in use, a register-to-register path
  between the spare's word gates and the lanes' gates, whose subtrees arrive apart. 1,585 sit on the 288 fabric bus
  data inputs, whose minimum input delay of 0, counted from a register near the clock's mean, needs about 45 ps of
  data delay at FF. Balancing the two gated subtrees of the copy was not tried.
- The bench's weaknesses are listed in `doc/verification.rst`, among them `STATUS` during a load, the edge at which a
  write lands (inferred from `smp_ready`), the drain pause and the wait behind a held switching start checked only
  for some lengths, and unknowns that a four-state simulation would leave in the spare after the loader reads
  unwritten SRAM words. One control mutant survives (`done` inverted in the read-data capture enable of
  `sova_apb`), which no legal input can show.
- The netlist of 3d95c36 has 1,172 more synthesized cells than r30's although it has 26 flops fewer; the cause was
  not looked into.
- The database files of two rebuilds were not byte-identical in release 1.4: pin access stores the access points of a
  few masters in the order its threads finish. DEF, GDS, netlist and fingerprint repeated.
- The SRAM has typical timing and no power data, so paths through it, its 2.5 mW per macro, the power and the IR drop
  are estimates. signoff's IR drop sees each SRAM at 4.92 mW; the drop at 2.5 mW per SRAM was not computed.
- `make analyses` and the spare trial were not run on r33. The power table by domain in `doc/integration.rst` is
  r21's, and the clock arrivals and port-slack tables there are r23's. The trial metal-only change
  (`eco/spare_trial.tcl`, `make spare-trial`) ran last on r23's final database at commit b5d4dbc; it stays outside the
  build and CI.
- The trial change passes `frozen` only with the clone and the 24 registers that read its loads under `except`, since
  `frozen`'s `logic` item takes a cloned register as a change. `equiv` and `rtl` prove the changed netlist equal.
- The kit's extraction rules have one corner, so the same parasitics serve SS and FF, and the hand-off has one SPEF.
- Through the hand-off views, ports in the `shift` mode read up to 107.4 ps worse than the block's own shift timing at
  SS (r33), because OpenSTA clocks no register behind a clock gate with `scan_en` held, and the views keep those
  paths. The views match the block at the SDC's loads and input slew only (`doc/integration.rst`).
- The pipeline interfaces BMU to ACS and ACS to REX lie outside the plan's 20 ps balance target (BMU launches 21.4 ps
  after ACS captures, and ACS 25.0 ps before REX captures, at SS in r33), with setup met.
- The layer RC table in use was fitted on r03's routed database; r33 correlates with it to 0.90% on average.
- The FF corner is not the leakage corner of the kit's libraries (0.77 V, 0 C).
- The DRC deck runs on 65 of the die's 325 windows in every sign-off run; the other windows are not checked by it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (ports, registers, resets), design review table |
| `rtl/` | SystemVerilog, one module per file, top `tdmr_sova` |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | generated test cases, and the broken inputs of each own check's failing test |
| `tb/` | self-checking testbench and simulation models of the ICG cell and the SRAM |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | platform set-up, ORFS configuration and hooks, the spare-cell plan (`spares.csv`, generated by `scripts/spare_plan.tcl`) and its placement, scan stitching, clock tree, hold repair after global route, ECO stage, stage margins |
| `eco/` | the trial metal-only change with spare cells on a copy of the final database |
| `scripts/` | own checks (utilization, floorplan and scan, SLVT share, scan shift, RC correlation, stage margins, spare cells), the base-layer fingerprint, clock and hold-buffer reports, analyses, hand-off views, layer fit, layout picture |
| `signoff/` | sign-off configuration, the spare trial's own configuration and the locked limits |
| `runs/` | run table and records |

## Tools

The machine must have OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, Python 3, tclsh, GNU make, `taskset` (util-linux), and `signoff`, the sign-off
command. Only
`SIGNOFF PASS` from `signoff` counts as signed off. The flow derives its platform into `build/` at build time; nothing
of the kit is copied here.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs two sides at once, each pinned by `taskset` to cores of its own:

- the bench side runs the model's tests, checks that the committed cases equal the generator's output, runs the
  four-state check and its failing test, and runs `signoff` on the lock, the design description, the testbench, its
  coverage and its mutants;
- the flow side takes the design through detailed placement, then runs the utilization, floorplan, scan, SLVT and
  spare-cell checks and the check that `flow/spares.csv` is the generator's plan, each with its failing test, and
  `signoff --early` on the placed database, all side by side.

The flow side gets the first `CI_FLOW_CORES` (default 6) of the cores that `make` may use, and the bench side the
rest, which is 9 on the 15-core CI machine. More threads hardly help the flow: global placement took 240 to 281 s
with 2, 4, 6 or 8 threads, and gave the same database. `signoff` builds the bench three times (plain, with coverage,
for mutants) on up to 4 cores each, and starts all three at once only from 9 cores on. Each build spends about 4
minutes on one file, the testbench's long initial process. CI runs the flow with `SKIP_REPORT_METRICS=1`, which
leaves out the timing report at the end of each flow step (5.5 minutes in all). Every step's database is the same
with and without it, at 2 to 8 threads, as the flow's sha1 of each database shows. In r14, r15 and three rebuilds every database up
to placement was the same byte for byte in five folders, one of them with only 4 cores visible.

CI time in seconds, measured on the shared machine (an 8-thread flow run beside it) and limited to 6 of its cores:

| Target | 7626d15, one target after the other, 4 threads | 1c3fb84, `.ci/run`, flow on 2 cores and bench on 4 | 1c3fb84, each side alone on 6 cores |
|---|---|---|---|
| model-test, vectors-check, xcheck, xcheck-fails | 31 | 23 | 24 |
| bench | 977 (`-j 4`) | 889 (`-j 4`) | 352 (`-j 9`) |
| synthesis | 213 | 193 | 174 |
| floorplan | 217 | 113 | 106 |
| placement | 647 | 398 | 407 |
| placement checks and `early` | 138 (54 and 84) | 165 (side by side, `early` at `-j 2`) | 81 (side by side) |
| `make ci` | 2,223 (37.1 min, the sum) | 913 (15.2 min) | flow side 767, bench side 376 |

The same change on three earlier bases took 902 to 935 s in `.ci/run` with the same split. On the CI machine, with the
flow on 6 cores and the bench on 9, CI passed commit 562f653 in 665 s (11.1 minutes, `.ci/run` with its
installation), which is less than the flow side alone took on 6 cores here. A local `.ci/run` of b74c6f7, which
carries r33's records, passed with an empty HOME in 552 s (bench side 182 s), and one of 87a2ff9, the commit that r30
signed off, in 599 s. One of fc5b68f, whose CI
inputs release 1.4 keeps, passed with an empty HOME in 767 s while two flow runs shared the machine, and one of
ae0d3bd, with the bench that measures every pair's latency, in 644 s on an otherwise idle machine. One of aaf188c (release
1.3) passed in 611 s: the bench side took 318 s, the flow to placement 552 s and the placement
checks, the spare checks and `early` 59 s. An earlier one, of 4a93177, stopped in `spare-plan-check`, whose generator
could not remove the `dont_touch` spares (fixed in f87e6be).

`make signoff` rebuilds every stage from the RTL to GDS, runs `signoff run signoff/tdmr_sova.toml` on the final
database and then the project's own checks, each of which `signoff` does not make: the floorplan, layer and chain check
on the final database (`check-floorplan-final`), the SLVT share (`check-vt-final`), the scan shift simulation of the
final netlist (`scan-shift`), the global-route against extracted delay correlation (`rc-correlation`), the stage
margins and the hold kept for the chip against the sign-off slacks (`stage-margins`), the four-state check (`xcheck`), the report of the clock
trees by branch at SS and FF (`clock-report`, which fails only where a section cannot be computed), the spare cells of
the final database against their plan (`check-spares`), the plan against its generator (`spare-plan-check`) and the
base-layer fingerprint (`fingerprint`). Each has a
`-fails` twin that must see it fail on a broken input. The block is flat, so the flat timing of `signoff` is the sign-off timing
itself.

Other targets: `make vectors` (rewrite `tests/cases/`), `make synth floorplan place cts route eco final` (each stage
reruns only when the content of its inputs changes; databases go to `build/tdmr_sova/`), `make bench`, `make early`,
`make layer-rc` (fit the layer table again from the routed database), `make handoff` (GDS, LEF, early and late
Liberty at SS and FF, netlists, SPEF, SDC by mode and corner and the technology lists in `build/handoff/`, read back as
integration would; see `doc/integration.rst`; `make handoff-fails` sees its checks fail on a broken LEF, a two-corner
model, a plain `write_timing_model` model and a spare list with one spare moved and one left out; the hand-off also
lists the spares in `build/handoff/spares.csv`), `make
hold-buffers` (the hold buffers of the tree stage and of the final database by class), `make analyses` (Vt and
function mix, power by clock domain and unit from the workload, and the block's power table for the chip level;
`make power-split-fails` sees the table's script fail on a broken and a missing workload table), and `make signoff
SIGNOFF_FLAGS=--record`, which writes `runs/signoff.csv`. `NUM_CORES` (default 8) sets the threads of every flow step,
and `CI_FLOW_CORES` the split
of `make ci`. The thread count is part of every stage's command, since results repeat only at a fixed count, so a
target called with another `NUM_CORES` rebuilds from synthesis.

The `eco` stage (`flow/eco.tcl`) sits between detailed routing and the GDS. It extracts the routed database and
reads setup at SS and hold at SS and FF, each corner in a session of its own as at sign-off, and acts only where setup
falls below the ECO margin in `flow/stage_margins.tcl`, hold below the 6 ps kept for the chip, or a slew over the
Liberty limit. It then repairs slews 10% under the limit, resizes cells for setup and adds hold buffers up to 8 ps,
and places and routes only what changed. Otherwise the routed database is copied. `eco.rpt` in the flow's reports
gives the figures before and after, the cells added, the nets re-routed, and the router markers and time of each
route. In r33 it found +28.8 ps of setup, +6.9 ps of hold and one slew over the limit, which it repaired by changing 4
nets. In r30 it found nothing to repair and copied the database, and in r29 it added 3 hold buffers where routing had
left +4.3 ps.

The tree stage renumbers its database by name (`flow/canonical_order.tcl`, with `flow/canonical_def.py`), so that the
stages after it repeat from one rebuild to the next (specification, "Repeatable builds").

`make spare-plan` writes `flow/spares.csv` again from the floorplan database. `make fingerprint` writes the sorted
instance list of the final database and its sha256 to `build/fingerprint/`. `make spare-trial` makes the trial
metal-only change on a copy of the final database (`eco/spare_trial.tcl`, results in `build/spare_trial/`), and `make
spare-trial-signoff` runs `signoff/tdmr_sova_trial.toml` on it with its own `--out`. The final stage writes the GDS with its date records zeroed (`scripts/gds_fixed_dates.py`), so that equal
layouts give equal files; each release record gives the sha256 of the final database, GDS and netlist.
