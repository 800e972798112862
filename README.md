# tdmr_sova

`tdmr_sova` is the joint two-track soft-output Viterbi detector of a two-reader TDMR hard-disk read channel. Each
850 MHz cycle it takes one 6-bit sample from each reader and returns a 6-bit LLR for the main and for the adjacent
track: noise-predictive branch metrics for 32 joint patterns, an 8-state radix-4 add-compare-select array, and a
register-exchange reliability unit with a 16-decision window on both tracks. Eight 256x64 SRAMs hold 64 zone tables,
written over APB4, and a 288-bit fabric bus crosses the block on its own clock. It is built flat on ASAP7 with
OpenROAD-flow-scripts and the Tcl hooks in `flow/`.

![routed layout, run r23](runs/r23_routed.png)

**Status: not signed off.** The latency target is missed at every sector start that loads a zone set, whose first
two pairs take 29 detector cycles against at most 24 (see the first open point). It is the one row of
`signoff/pending`, and every other target is met.

Run r26 rebuilt the design from the RTL to GDS in a clean checkout of 20372b7 with an empty `build/`, with `make
signoff SIGNOFF_FLAGS=--record NUM_CORES=8`, and the checkout did not move while it ran. Its bench measures the
latency of every pair. It ended `SIGNOFF OPEN tdmr_sova: 27 passed`, with `goals` failing on
`bench_max_latency_cycles` (29) alone, every own check passing, each failing test failing its broken input, and `make`
ending without an error. Its layout, netlist and GDS are r23's byte for byte, and so are its other sign-off figures.
r25, an earlier build whose checkout moved from ada90ec to 58dfaa4 between the flow and sign-off, gave the same.
Release 1.4 (run r23, commit b5d4dbc) passed sign-off with a bench that left the pairs behind the block's own
`smp_ready` stall out of the latency figure. Setup at SS is +29.6 ps and hold +7.9 ps at SS and +9.2 ps at FF,
extracted, which keeps the 6 ps of hold that the block leaves for the chip.

Release 1.4 changes the flow only; the RTL, outline, pins, power grid, clock plan and spare cells are those of release
1.3 (run r20, commit aaf188c). Against it:

- Two rebuilds of the same commit give the same final layout. The tree stage created its buffers and nets in an
  order that changed from run to run, and the routers follow database order. The flow now renumbers the tree-stage
  database by name (`flow/canonical_order.tcl`), and global and detailed routing repeat from it. r21 and r22, two
  rebuilds of ea1ec0a, gave the same final DEF, GDS and netlist and the same sign-off figures. r23, the release run of b5d4dbc, and r24, a second clean build of that commit started
  four minutes after it, gave the same files again, and all four builds have the same base-layer fingerprint.
- Setup at SS rose from +5.5 to +29.6 ps. Global route now repairs setup to 40 ps, since detailed routing took up to
  21 ps from paths across the ACS to REX interface, where bus wires couple more than the layer table allows.
- The ECO stage is idle. The two faults that it repaired in r20 are now repaired before routing: slew is repaired 40%
  under the limit at global route, and the second hold pass times late clock wires 10% slower.
- The ECO stage and the stage-margin check time each corner in a session of its own, as sign-off does, and read
  sign-off's figures to 1 fs.

What was not run or stays weak is listed under "Open points" below.

**RTL freeze.** The RTL is frozen as of commit edf66ba, with `PREDICTOR_SETS = 4` and 18 scan chains. The outline at
46% starting utilization on the frozen netlist is 249.48 x 124.74 um (die_area_um2 31,120.14, core 245.16 x 120.42
um). The first freeze (c90b2cc, 252.72 x 126.36 um) was reopened for two faults found by a second reading of the plan
(see `doc/design_review.rst`). A later RTL change needs a reason from a report, a review or a failing test. There
has been one, at commit 0354cab: each BMU lane has its own copy of the start flag, for the setup failure of runs r05
and r07 on the single flag's fanout. Its netlist starts at 45.93% on the frozen outline (61,842 cells, runs r10 to
r23).

## Targets and results

Every figure below is from run r23, release 1.4 on commit b5d4dbc: its `make signoff` from the clean checkout's build
and `make handoff`. The latency is r26's, from the clean checkout of 20372b7 with the present bench and the same RTL. The
`Where` column names the run and commit. r21, r22, r25 and r26 gave r23's sign-off figures.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Detector clock | 850 MHz at SS 0.63 V 100 C, 5% OCV | +29.6 ps setup at SS, +7.9 ps hold (at SS; +9.2 ps at FF), extracted | r23 (b5d4dbc), signoff |
| Throughput | at least 2 LLR bits a cycle over back-to-back sectors | 2000 bits per 1000 cycles | r23 (b5d4dbc), bench `workload` |
| Latency | at most 24 detector cycles | **missed**: 29 for the first two pairs of a sector start that loads a zone set, 24 for every other pair | r26 (20372b7), bench `workload`; `signoff/pending` |
| Size | about 50,000 placed cells | 67,078 placed (3,157 hold buffers, 855 spare cells); 61,842 synthesized | r23 (b5d4dbc), signoff; `runs/r23_release.rst` |
| Outline | 2:1 at 46% starting utilization, frozen at RTL freeze | 249.48 x 124.74 um (31,120.14 um2), 45.93% | r23 (b5d4dbc), `scripts/check_utilization.tcl`, signoff goal `die_area_um2` |
| SLVT share | at most 32% of cells | 0.88% (591 cells) | r23 (b5d4dbc), `scripts/check_vt.tcl` |
| Fabric and APB clocks | 533 MHz, 100 MHz | met at SS in both modes | r23 (b5d4dbc), signoff |
| Scan | chains of at most 350 flops, one domain each | 18 chains of 126 to 349 flops, 5,937 flops, each flushed in simulation; the 114 spare flops on no chain | r23 (b5d4dbc), `scripts/check_floorplan.tcl`, `scripts/scan_shift.py` |
| Layers | signals M1 to M7, M8/M9 power | routed on M2 to M7 | r23 (b5d4dbc), `scripts/check_floorplan.tcl` |
| Slew, capacitance | Liberty limits | met | r23 (b5d4dbc), signoff `electrical` |
| Static IR drop | at most 3% per rail | 0.87% worst rail (estimate; signoff counts each SRAM at 4.92 mW) | r23 (b5d4dbc), signoff |
| Clock trees | port registers within 5% of the period of the mean; clock slew at most 60 ps | 52.5 ps `det_clk` port skew at SS, 28.6 ps clock slew at TT | r23 (b5d4dbc), signoff `clocks` |
| DRC, LVS | kit deck, no class beyond a stock block's | clean, 0 router markers | r23 (b5d4dbc), signoff |
| Power | | 53.1 mW at signoff, with the placeholder Liberty power of the SRAMs | r23 (b5d4dbc), signoff; `doc/integration.rst` |
| Layer RC correlation | global route within 5% of extracted on average and 10% a path, 1,000 worst paths | 0.99% mean, 3.55% worst | r23 (b5d4dbc), `scripts/rc_correlation.tcl` |
| Stage margins | no stage, less its margin, above the sign-off slack | met at every stage, setup and hold | r23 (b5d4dbc), `scripts/stage_margins.tcl` |
| Hold kept for the chip (own target) | 6 ps at every corner on the final database | +7.9 ps | r23 (b5d4dbc), `scripts/stage_margins.tcl` |
| Spare cells (own target) | a complete group within 20 um of every logic cell; fixed, tied, on no chain | 57 groups, farthest logic cell 16.20 um, 99th percentile 15.82 um, none over 20 um | r23 (b5d4dbc), `scripts/check_spares.tcl` |
| Repeatable base layers (own target) | two rebuilds of a commit give the same final layout | same GDS, DEF, netlist and fingerprint | r21, r22 (ea1ec0a), r23, r24 (b5d4dbc), r25 (ada90ec), r26 (20372b7), both on another machine; `runs/r23_release.rst`, `runs/r25_latency.rst` |

The size estimate of about 50,000 placed cells is the specification's. Synthesis gives 61,842 cells with
`PREDICTOR_SETS = 4`, the sizing value nearest the estimate (see the specification's sizing section), and the tree,
repair and hold buffers and the spares bring the placed count to 67,078.

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its record.

## Closed

Every target of the specification in the table above but the latency is met in r23, r25 and r26, and `signoff` passes every
check but that goal. Both flow figures are met: the layer RC correlation and the stage margins. Rebuilds give the same
base layers and the same GDS, also on another machine (r25, r26), so a metal-only change can start from a rebuilt release.
The cause of r20's setup loss is found and repaired before routing, and the ECO stage has nothing to repair. The spare
cells meet the 20 um rule, and the clock plan, scan chains, hand-off views with their read-back checks, the block's
power for the chip and the records of every deciding run are in place.

## Open points

The first point misses a target of the specification. The others were not run, are estimates, or miss a target of
the plan:

- Latency at a sector start that loads a zone set (the first after `det_rst_n`, a zone change, the first after a table
  write to the loaded zone or `CONTROL.RELOAD`) is 29 cycles for the sector's first two pairs. The `smp_sos` sample
  waits 5 cycles in E0 while the set is read, and E0 to pair is already 24 cycles. That sample's E2 needs the levels of
  all 32 words of the set, and the eight SRAMs, read from the edge that takes it, give 16 words by then, so the wait
  can only go if the zone is known before the sector's first sample is taken.
- The database files of two rebuilds are not byte-identical. Pin access works on several threads and stores the
  access points of a few masters in the order its threads finish (one master after global route, five in the final
  database), always the same sets. Detailed routing gives the same routes from them, so the DEF, GDS, netlist and
  fingerprint repeat while `routed.odb` and `final.odb` differ in those points. Should the router come to follow that
  order, the routes could part again.
- The ECO stage, where it acts, was not shown to repeat. On a copy of r20's routed database it gave the same 17 cells
  at a different thread count, but in release 1.4 it has not acted.
- The clock tree's share of r20's setup loss (REX capturing 7.3 ps earlier, ACS launching 2.7 ps later) is not repaired
  where it arises; the repair to 40 ps at global route covers it. The share of the spares was not separated.
- Hold at sign-off is worst at SS (+7.9 ps, a scan input), not at FF. The flow's hold repair before routing works on
  both corners, and the ECO now reads both.
- 3,157 hold buffers, 800 more than r20: 864 at global route's first repair and 495 in its second pass with the clock
  derate. 1,888 of them sit on the 288 fabric bus data inputs (r20: 1,152), 6.6 a bit on average. Their minimum input delay of 0,
  counted from a register near the clock's mean, needs about 45 ps of data delay at FF once OCV, uncertainty, hold time
  and the 10 ps margin are counted, and the derate of the late clock wires asks more of them.
- The trial change passes `frozen` only with the clone and the 24 registers that read its loads under `except`, since
  `frozen`'s `logic` item takes a cloned register as a change. `equiv` and `rtl` prove the changed netlist equal.
- The SRAM has typical timing and no power data, so paths through it, its 2.5 mW per macro, the power and the IR drop
  are estimates. signoff's IR drop sees each SRAM at 4.92 mW; the drop at 2.5 mW per SRAM was not computed.
- The kit's extraction rules have one corner, so the same parasitics serve SS and FF, and the hand-off has one SPEF.
- Through the hand-off views, ports in the `shift` mode read up to 111.1 ps worse than the block's own shift timing,
  because OpenSTA clocks no register behind a clock gate with `scan_en` held, and the views keep those paths. The
  views match the block at the SDC's loads and input slew only (`doc/integration.rst`).
- The pipeline interfaces BMU to ACS and ACS to REX lie outside the plan's 20 ps balance target, with setup met.
- The layer RC table in use was fitted on r03's routed database; r23 correlates with it to 0.99% on average.
- Two mutants of the control draw survive, and no legal input sequence shows them (`doc/verification.rst`).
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
installation), which is less than the flow side alone took on 6 cores here. A local `.ci/run` of fc5b68f, whose CI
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
route. In r23 it found +29.6 ps of setup, +7.9 ps of hold and no slew over the limit, and copied the database.

The tree stage renumbers its database by name (`flow/canonical_order.tcl`, with `flow/canonical_def.py`), so that the
stages after it repeat from one rebuild to the next (specification, "Repeatable builds").

`make spare-plan` writes `flow/spares.csv` again from the floorplan database. `make fingerprint` writes the sorted
instance list of the final database and its sha256 to `build/fingerprint/`. `make spare-trial` makes the trial
metal-only change on a copy of the final database (`eco/spare_trial.tcl`, results in `build/spare_trial/`), and `make
spare-trial-signoff` runs `signoff/tdmr_sova_trial.toml` on it with its own `--out`. The final stage writes the GDS with its date records zeroed (`scripts/gds_fixed_dates.py`), so that equal
layouts give equal files; each release record gives the sha256 of the final database, GDS and netlist.
