# tdmr_sova

`tdmr_sova` is the joint two-track soft-output Viterbi detector of a two-reader TDMR hard-disk read channel. Each
850 MHz cycle it takes one 6-bit sample from each reader and returns a 6-bit LLR for the main and for the adjacent
track: noise-predictive branch metrics for 32 joint patterns, an 8-state radix-4 add-compare-select array, and a
register-exchange reliability unit with a 16-decision window on both tracks. Eight 256x64 SRAMs hold 64 zone tables,
written over APB4, and a 288-bit fabric bus crosses the block on its own clock. It is built flat on ASAP7 with
OpenROAD-flow-scripts and the Tcl hooks in `flow/`.

![routed layout, run r14](runs/r14_routed.png)

**Status: signed off, release 1.1.** One `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
37814a1 (run r14) rebuilt the design from the RTL to GDS, ran the whole of `signoff` in both modes and every own check,
and ended `SIGNOFF PASS tdmr_sova: 28 passed`, with the lock compared equal and `runs/signoff.csv` written. Every own
check passed and each failing test failed its broken input, and `make handoff` passed its 14 read-back checks. Setup
at SS is +17.2 ps and hold at FF +5.3 ps, extracted. Nothing is open in `signoff/pending`. Release 1.1 is that commit
and that run. Against release 1.0 (commit a49b484, run r12, +17.0 and +6.5 ps) the tree stage puts a buffer beside
each clock gate far from its driver, which balanced the two fabric bus branches and took 733 cells off the placed
count (r13, r14), the hand-off writes one SDC per mode and corner, and the floorplan check reads the final database.
The commits after 37814a1 add records and notes only. What was not run or stays weak is listed under "Open points"
below.

**RTL freeze.** The RTL is frozen as of commit edf66ba, with `PREDICTOR_SETS = 4` and 18 scan chains. The outline at
46% starting utilization on the frozen netlist is 249.48 x 124.74 um (die_area_um2 31,120.14, core 245.16 x 120.42
um). The first freeze (c90b2cc, 252.72 x 126.36 um) was reopened for two faults found by a second reading of the plan
(see `doc/design_review.rst`). A later RTL change needs a reason from a report, a review or a failing test. There
has been one, at commit 0354cab: each BMU lane has its own copy of the start flag, for the setup failure of runs r05
and r07 on the single flag's fanout. Its netlist starts at 45.93% on the frozen outline (61,842 cells, runs r10, r12 and r14).

## Targets and results

Every figure below is from run r14, a clean-checkout `make signoff` of commit 37814a1 (release 1.1), and its
`make handoff`, `make hold-buffers` and `make analyses`.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Detector clock | 850 MHz at SS 0.63 V 100 C, 5% OCV | +17.2 ps setup at SS, +5.3 ps hold at FF, extracted | r14 (37814a1), signoff |
| Throughput | at least 2 LLR bits a cycle over back-to-back sectors | 2000 bits per 1000 cycles | r14, bench `workload` |
| Latency | at most 24 detector cycles | 24 | r14, bench `workload` |
| Size | about 50,000 placed cells | 64,526 placed (1,961 hold buffers); 61,842 synthesized | r14, signoff; `runs/r14_release.rst` |
| Outline | 2:1 at 46% starting utilization, frozen at RTL freeze | 249.48 x 124.74 um (31,120.14 um2), 45.93% | r14, `scripts/check_utilization.tcl`, signoff goal `die_area_um2` |
| SLVT share | at most 32% of cells | 0.55% | r14, `scripts/check_vt.tcl` |
| Fabric and APB clocks | 533 MHz, 100 MHz | +503 ps and +5.15 ns setup at SS | r14, signoff |
| Scan | chains of at most 350 flops, one domain each | 18 chains of 126 to 349 flops, 5,937 flops, each flushed in simulation | r14, `scripts/check_floorplan.tcl`, `scripts/scan_shift.py` |
| Layers | signals M1 to M7, M8/M9 power | routed on M2 to M7 | r14, `scripts/check_floorplan.tcl` |
| Slew, capacitance | Liberty limits | met | r14, signoff `electrical` |
| Static IR drop | at most 3% per rail | 0.78% VDD, 0.87% VSS (estimate: signoff counts each SRAM at 4.92 mW) | r14, signoff |
| Clock trees | port registers within 5% of the period of the mean; clock slew at most 60 ps | 41.1 ps `det_clk` port skew at SS, 46.2 ps clock slew at TT | r14, signoff `clocks`; `make clock-report` |
| DRC, LVS | kit deck, no class beyond a stock block's | clean, 0 router markers | r14, signoff |
| Power | | 33.4 mW at TT on the workload with 2.5 mW per SRAM (estimate); signoff's 52.8 mW adds the placeholder Liberty power of the SRAMs | r14, `scripts/chip_power.tcl`; signoff |
| Layer RC correlation | global route within 5% of extracted on average and 10% a path, 1,000 worst paths | 0.80% mean, 2.85% worst | r14, `scripts/rc_correlation.tcl` |
| Stage margins | no stage, less its margin, above the sign-off slack | met at every stage: tree +9.4 ps, global route +0.1 ps, detailed route and ECO 17.2 ps, against 17.2 ps signed off | r14, `scripts/stage_margins.tcl` |

The size estimate of about 50,000 placed cells is the specification's. Synthesis gives 61,842 cells with
`PREDICTOR_SETS = 4`, the sizing value nearest the estimate (see the specification's sizing section), and the tree,
repair and hold buffers bring the placed count to 64,526.

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its record.

## Closed

Every target of the specification in the table above is met in r14, `signoff` passes every check, and
`signoff/pending` is empty. Both flow figures are met: the layer RC correlation and the stage margins, which are also
the flow's repair targets. The clock plan, port skew and clock slew, the scan chains in clock-leaf order, the ECO
stage, the hand-off views with their read-back checks, and the records of every deciding run are in place.

## Open points

These were not run, are estimates, or miss a target of the plan (not of the specification):

- The ECO stage found nothing to repair in r12 or r14 and copied the routed database. Its repair and re-route path
  ran only on a copy of r10's routed database with raised targets (141 hold buffers, three routes, 79 minutes with 2 threads),
  never inside a full flow.
- The SRAM has typical timing and no power data, so paths through it, its 2.5 mW per macro, the power and the IR drop
  are estimates.
- The kit's extraction rules have one corner, so the same parasitics serve SS and FF, and the hand-off has one SPEF.
- The Liberty models of the hand-off read better than the block: `write_timing_model` leaves out the derates and gives
  one clock-to-output table per output, which also serves hold. On r14 the models were 15 to 53 ps optimistic at the
  inputs at SS, and up to 180 ps for hold at `apb_prdata`. They cover the `func` mode only
  (`doc/integration.rst`).
- The pipeline interfaces BMU to ACS (+32.8 ps late launch at SS, +47.6 ps in r12) and ACS to REX (-26.6 ps) lie
  outside the plan's 20 ps balance target, in opposite directions, with 17.2 and 17.8 ps of setup slack (r14).
- Hold at FF is +5.3 ps in r14 (+6.5 ps in r12). A chip-level flat timing run can read a block's internal hold a few
  picoseconds worse than the block alone.
- 1,388 of r14's 1,961 hold buffers sit on the fabric bus inputs, about five a bit. Their minimum input delay of 0,
  counted from a register near the clock's mean, needs about 45 ps of data delay at FF once OCV, uncertainty, hold
  time and the 10 ps margin are counted.
- The layer RC table in use was fitted on r03's routed database. A refit on r12 (not used) moves M2 to M4 by at most
  2% and M5 to M7 by up to 10%; r14 correlates with the r03 table to 0.80% on average.
- Two mutants of the control draw survive, and no legal input sequence shows them (`doc/verification.rst`).
- Detailed placement can differ by a cell's orientation between clones in different folders, so a rebuild in another
  folder may not be bit-identical to r14; the record check allows 2%.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (ports, registers, resets), design review table |
| `rtl/` | SystemVerilog, one module per file, top `tdmr_sova` |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | generated test cases, and the broken inputs of each own check's failing test |
| `tb/` | self-checking testbench and simulation models of the ICG cell and the SRAM |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | platform set-up, ORFS configuration and hooks, scan stitching, clock tree, ECO stage, stage margins |
| `scripts/` | own checks (utilization, floorplan and scan, SLVT share, scan shift, RC correlation, stage margins), clock and hold-buffer reports, analyses, hand-off views, layer fit, layout picture |
| `signoff/` | sign-off configuration and the locked limits |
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
- the flow side takes the design through detailed placement, then runs the utilization, floorplan, scan and SLVT
  checks, each with its failing test, and `signoff --early` on the placed database, all side by side.

The flow side gets the first `CI_FLOW_CORES` (default 6) of the cores that `make` may use, and the bench side the
rest, which is 9 on the 15-core CI machine. More threads hardly help the flow: global placement took 240 to 281 s
with 2, 4, 6 or 8 threads, and gave the same database. `signoff` builds the bench three times (plain, with coverage,
for mutants) on up to 4 cores each, and starts all three at once only from 9 cores on. Each build spends about 4
minutes on one file, the testbench's long initial process. CI runs the flow with `SKIP_REPORT_METRICS=1`, which
leaves out the timing report at the end of each flow step (5.5 minutes in all). Every step's database is the same
with and without it, at 2 to 8 threads, as the flow's sha1 of each database shows. Detailed placement can still
differ between clones in different folders, whatever the settings: in one of three folders, one of 60,894 cells came
out MX instead of R180.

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
installation), which is less than the flow side alone took on 6 cores here.

`make signoff` rebuilds every stage from the RTL to GDS, runs `signoff run signoff/tdmr_sova.toml` on the final
database and then the project's own checks, each of which `signoff` does not make: the floorplan, layer and chain check
on the final database (`check-floorplan-final`), the SLVT share (`check-vt-final`), the scan shift simulation of the
final netlist (`scan-shift`), the global-route against extracted delay correlation (`rc-correlation`), the stage
margins against the sign-off slack (`stage-margins`), the four-state check (`xcheck`) and the report of the clock
trees by branch at SS and FF (`clock-report`, which fails only where a section cannot be computed). Each has a
`-fails` twin that must see it fail on a broken input. The block is flat, so the flat timing of `signoff` is the sign-off timing
itself.

Other targets: `make vectors` (rewrite `tests/cases/`), `make synth floorplan place cts route eco final` (each stage
reruns only when the content of its inputs changes; databases go to `build/tdmr_sova/`), `make bench`, `make early`,
`make layer-rc` (fit the layer table again from the routed database), `make handoff` (GDS, LEF, Liberty at SS and
FF, netlists, SPEF, SDC by mode and the technology lists in `build/handoff/`, read back as integration would; see
`doc/integration.rst`; `make handoff-fails` sees its checks fail on a broken LEF and a two-corner model), `make
hold-buffers` (the hold buffers of the tree stage and of the final database by class), `make analyses` (Vt and
function mix, power by clock domain and unit from the workload, and the block's power table for the chip level;
`make power-split-fails` sees the table's script fail on a broken and a missing workload table), and `make signoff
SIGNOFF_FLAGS=--record`, which writes `runs/signoff.csv`. `NUM_CORES` (default 8) sets the threads of every flow step,
and `CI_FLOW_CORES` the split
of `make ci`. The thread count is part of every stage's command, since results repeat only at a fixed count, so a
target called with another `NUM_CORES` rebuilds from synthesis.

The `eco` stage (`flow/eco.tcl`) sits between detailed routing and the GDS. It extracts the routed database at SS and
FF and, where setup falls below the ECO margin in `flow/stage_margins.tcl` or hold below zero, resizes cells for setup
and adds hold buffers, then places and routes only what changed. The routed database is kept, the result goes to
`build/tdmr_sova/eco.odb`, and the figures before and after go to `eco.rpt` in the flow's reports.
