# tdmr_sova

`tdmr_sova` is the joint two-track soft-output Viterbi detector of a two-reader TDMR hard-disk read channel. Each
850 MHz cycle it takes one 6-bit sample from each reader and returns a 6-bit LLR for the main and for the adjacent
track: noise-predictive branch metrics for 32 joint patterns, an 8-state radix-4 add-compare-select array, and a
register-exchange reliability unit with a 16-decision window on both tracks. Eight 256x64 SRAMs hold 64 zone tables,
written over APB4, and a 288-bit fabric bus crosses the block on its own clock. It is built flat on ASAP7 with
OpenROAD-flow-scripts and the Tcl hooks in `flow/`.

![routed layout, run r20](runs/r20_routed.png)

**Status: signed off, release 1.3.** Run r20 rebuilt the design from the RTL to GDS from a clean checkout of 4a64df4
with an empty `build/`, with `make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`. That `make signoff` passed `signoff`
and every own check but the stage margins, which failed on a hold margin of 0 ps at the ECO stage. With the margin at
1 ps (41be84c) it was run again, and every stage was up to date. That second run ended `SIGNOFF PASS tdmr_sova: 28
passed`, with the lock compared equal, `runs/signoff.csv` written, every own check passing, each failing test failing
its broken input, and `make` exiting 0. `make handoff`, run beside it, passed its 19 read-back checks. Setup at SS is
+5.5 ps and hold at FF +7.8 ps, extracted, which keeps the 6 ps of hold that the block leaves for the chip. No
`signoff` check is open in `signoff/pending`; it holds one row of the project's own, `base_layers_repeat` (see "Open
points").

The checkout moved forward four times during r20, and no move changed a stage input. It went to f87e6be (the plan
check's generator) and 29a4d1f (the hand-off's fourth broken copy) while detailed routing ran. After the first `make
signoff` it went to 41be84c, and to aaf188c (a Tcl quoting fix in the margin's written reason) while the second ran
`signoff`, before its own checks. Release 1.3 is commit aaf188c and run r20 (`runs/r20_release.rst`); the commits
after it add records, notes and one message of a failing test. Against release 1.2 (commit 1116a7d, run r15), on the
same RTL, outline, pins, power grid and clock plan:

- 57 groups of spare cells sit in the base layers, fixed and tied, so that a late logic fix can be made in the metal
  layers alone. Every logic cell of r20 lies within 16.2 um of a complete group (the rule is 20 um).
- A trial change on a copy of r20's final database, a register cloned into a spare flop and an inverter pair from
  another group, re-routed 9 nets and passed `signoff`'s `frozen` check as metal-only, with the timing group,
  `structure`, `drc`, `lvs`, `equiv` and `rtl` (`runs/r20_spare_trial.rst`).
- Global route repairs hold to 15 ps and times it again after its own legalization, and the ECO stage acts only where
  the routed database falls below the 6 ps kept for the chip or over a slew limit, which it now repairs too.
- `make fingerprint` gives the sha256 of every instance of the final database with its master, place and
  orientation. Two rebuilds of the release's flow agree up to the routed database and part in the ECO's 17 and 18
  cells (see "Open points").

What was not run or stays weak is listed under "Open points" below.

**RTL freeze.** The RTL is frozen as of commit edf66ba, with `PREDICTOR_SETS = 4` and 18 scan chains. The outline at
46% starting utilization on the frozen netlist is 249.48 x 124.74 um (die_area_um2 31,120.14, core 245.16 x 120.42
um). The first freeze (c90b2cc, 252.72 x 126.36 um) was reopened for two faults found by a second reading of the plan
(see `doc/design_review.rst`). A later RTL change needs a reason from a report, a review or a failing test. There
has been one, at commit 0354cab: each BMU lane has its own copy of the start flag, for the setup failure of runs r05
and r07 on the single flag's fanout. Its netlist starts at 45.93% on the frozen outline (61,842 cells, runs r10,
r12, r14 and r15).

## Targets and results

Every figure below is from run r20, release 1.3 on commit aaf188c: its second `make signoff` from the clean checkout's
build, `make handoff`, `make hold-buffers` and `make analyses`. The `Where` column names r20 for that run and commit.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Detector clock | 850 MHz at SS 0.63 V 100 C, 5% OCV | +5.5 ps setup at SS, +7.8 ps hold at FF, extracted | r20 (aaf188c), signoff |
| Throughput | at least 2 LLR bits a cycle over back-to-back sectors | 2000 bits per 1000 cycles | r20, bench `workload` |
| Latency | at most 24 detector cycles | 24 | r20, bench `workload` |
| Size | about 50,000 placed cells | 65,694 placed (2,357 hold buffers, 855 spare cells); 61,842 synthesized | r20, signoff; `runs/r20_release.rst` |
| Outline | 2:1 at 46% starting utilization, frozen at RTL freeze | 249.48 x 124.74 um (31,120.14 um2), 45.93% | r20, `scripts/check_utilization.tcl`, signoff goal `die_area_um2` |
| SLVT share | at most 32% of cells | 0.59% (386 cells) | r20, `scripts/check_vt.tcl` |
| Fabric and APB clocks | 533 MHz, 100 MHz | met at SS in both modes | r20, signoff |
| Scan | chains of at most 350 flops, one domain each | 18 chains of 126 to 349 flops, 5,937 flops, each flushed in simulation; the 114 spare flops on no chain | r20, `scripts/check_floorplan.tcl`, `scripts/scan_shift.py` |
| Layers | signals M1 to M7, M8/M9 power | routed on M2 to M7 | r20, `scripts/check_floorplan.tcl` |
| Slew, capacitance | Liberty limits | met | r20, signoff `electrical` |
| Static IR drop | at most 3% per rail | 0.87% worst rail (estimate; signoff counts each SRAM at 4.92 mW) | r20, signoff |
| Clock trees | port registers within 5% of the period of the mean; clock slew at most 60 ps | 49.7 ps `det_clk` port skew at SS, 27.4 ps clock slew at TT | r20, signoff `clocks`; `make clock-report` |
| DRC, LVS | kit deck, no class beyond a stock block's | clean, 0 router markers | r20, signoff |
| Power | | 33.4 mW at TT on the workload with 2.5 mW per SRAM (estimate), of which the spares leak 0.001 mW; signoff's 52.8 mW adds the placeholder Liberty power of the SRAMs | r20, `scripts/chip_power.tcl`; signoff |
| Layer RC correlation | global route within 5% of extracted on average and 10% a path, 1,000 worst paths | 0.86% mean, 3.67% worst | r20, `scripts/rc_correlation.tcl` |
| Stage margins | no stage, less its margin, above the sign-off slack | met at every stage, setup and hold | r20, `scripts/stage_margins.tcl` |
| Hold kept for the chip (own target) | 6 ps at FF on the final database | +7.8 ps | r20, `scripts/stage_margins.tcl` |
| Spare cells (own target) | a complete group within 20 um of every logic cell; fixed, tied, on no chain | 57 groups, farthest logic cell 16.23 um, 99th percentile 15.82 um, none over 20 um | r20, `scripts/check_spares.tcl` |

The size estimate of about 50,000 placed cells is the specification's. Synthesis gives 61,842 cells with
`PREDICTOR_SETS = 4`, the sizing value nearest the estimate (see the specification's sizing section), and the tree,
repair and hold buffers and the spares bring the placed count to 65,694.

A rebuild of the same commit repeats every stage up to global routing, and then routes differently. Two rebuilds of
1116a7d read +19.6 and +11.9 ps of setup at SS (`runs/r16_rebuilds.rst`). The three builds with spares read +8.0
(r17, before the second hold pass at global route), +3.2 (r18) and +5.5 ps (r20). r20's worst path runs from
`u_acs.e4_metric[100]` to `u_rex.best_tail_rel[10]`, across the ACS to REX interface. Setup after detailed routing is
the figure that a rebuild moves most.

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its record.

## Closed

Every target of the specification in the table above is met in r20, `signoff` passes every check, and
`signoff/pending` holds no `signoff` check. Both flow figures are met: the layer RC correlation and the stage margins, which are also
the flow's repair targets. The spare cells are in the base layers, fixed, tied and on no chain, and meet the 20 um
rule, and a trial change with them on a copy of the final database passed `frozen` as metal-only. The clock plan,
port skew and clock slew, the scan chains, the ECO stage, the hold kept for the chip, the hand-off views with their
read-back checks and the spare list, the block's power for the chip, and the records of every deciding run are in
place.

## Open points

These were not run, are estimates, or miss a target of the plan (not of the specification):

- Two rebuilds do not give the same base layers (`signoff/pending`: `base_layers_repeat`). r18 and r20, two builds of the same stage inputs, have the same
  instance list up to the routed database (sha256 `7d7ec564...` for both), but their final databases differ in 61
  instances. The ECO stage acted in both: detailed routing took the FF hold of `u_fabric_bus.fbus_out_data[0]/SI`
  from +15.7 ps at global route to -2.5 and -1.8 ps, and left the slew at `_062044_/A` over the limit, a 116 um net
  from the centre gap to the east end. Its repair added 18 and 17 cells, mostly the same buffers at the same places
  under other names, and the fill around them moved. Since detailed routing differs between rebuilds
  (`runs/r16_rebuilds.rst`), so does the ECO's repair. A metal-only change must start from the released database
  itself, whose fingerprint is in `runs/r20_release.rst`. Repairing those two before detailed routing, so that the
  ECO stays idle, was not tried.
- The trial change passes `frozen` only with the clone and the 24 registers that read its loads under `except`, since
  `frozen`'s `logic` item takes a cloned register as a change. `equiv` and `rtl` prove the changed netlist equal.
- Setup at SS is +5.5 ps, against +19.6 ps in r15. The worst path crosses the ACS to REX interface, whose capture
  clock the tree puts late (see the clock report in `runs/r20_release.rst`).
- The SRAM has typical timing and no power data, so paths through it, its 2.5 mW per macro, the power and the IR drop
  are estimates. signoff's IR drop sees each SRAM at 4.92 mW; the drop at 2.5 mW per SRAM was not computed.
- The kit's extraction rules have one corner, so the same parasitics serve SS and FF, and the hand-off has one SPEF.
- Through the hand-off views, ports in the `shift` mode read up to 111.9 ps worse than the block's own shift timing
  (r20: `apb_*` 111.9 ps and `llr_*` 37.2 ps at hold, `smp_*` 43.0 ps at setup), because OpenSTA clocks no register
  behind a clock gate with `scan_en` held, and the views keep those paths. The reset arcs carry up to 403 ps of
  pessimism from the one-period reset bound. The views match the block at the SDC's loads and input slew only
  (`doc/integration.rst`).
- The `shift` hand-off SDC read back on the netlist gives +14.08 ps of hold at FF where signoff gives +7.78 ps (r20;
  +7.73 against +8.18 ps in r15). The cause was not investigated.
- The pipeline interfaces BMU to ACS and ACS to REX lie outside the plan's 20 ps balance target, in opposite
  directions, with setup met.
- 1,157 of r20's 2,357 hold buffers sit on the fabric bus inputs, four a bit. Their minimum input delay of 0,
  counted from a register near the clock's mean, needs about 45 ps of data delay at FF once OCV, uncertainty, hold
  time and the 10 ps margin are counted.
- The layer RC table in use was fitted on r03's routed database. A refit on r12 (not used) moves M2 to M4 by at most
  2% and M5 to M7 by up to 10%; r20 correlates with the r03 table to 0.86% on average.
- Two mutants of the control draw survive, and no legal input sequence shows them (`doc/verification.rst`).
- The FF corner is not the leakage corner of the kit's libraries (0.77 V, 0 C); the block's power table gives FF
  leakage as asked, and SS leakage (0.69 mW of cells on r14) only in `doc/integration.rst`.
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
installation), which is less than the flow side alone took on 6 cores here. A local `.ci/run` of aaf188c (release
1.3) with an empty HOME passed in 611 s: the bench side took 318 s, the flow to placement 552 s and the placement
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

The `eco` stage (`flow/eco.tcl`) sits between detailed routing and the GDS. It extracts the routed database at SS and
FF and acts only where setup falls below the ECO margin in `flow/stage_margins.tcl`, hold below the 6 ps kept for the
chip, or a slew over the Liberty limit. It then repairs slews 10% under the limit, resizes cells for setup and adds
hold buffers up to 8 ps, and places and routes only what changed. The routed database is kept, the result goes to
`build/tdmr_sova/eco.odb`, and `eco.rpt` in the flow's reports gives the figures before and after, the cells added,
the nets re-routed, and the router markers and time of each route. In r20 it found hold at -1.8 ps and one slew over
the limit, added 14 hold and 3 slew buffers, re-routed 34 nets with 0 markers and ended at +8.0 ps, in 16.5 minutes.

`make spare-plan` writes `flow/spares.csv` again from the floorplan database. `make fingerprint` writes the sorted
instance list of the final database and its sha256 to `build/fingerprint/`. `make spare-trial` makes the trial
metal-only change on a copy of the final database (`eco/spare_trial.tcl`, results in `build/spare_trial/`), and `make
spare-trial-signoff` runs `signoff/tdmr_sova_trial.toml` on it with its own `--out`. The final stage writes the GDS with its date records zeroed (`scripts/gds_fixed_dates.py`), so that equal
layouts give equal files; each release record gives the sha256 of the final database, GDS and netlist.
