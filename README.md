# tdmr_sova

`tdmr_sova` is the joint two-track soft-output Viterbi detector of a two-reader TDMR hard-disk read channel. Each
850 MHz cycle it takes one 6-bit sample from each reader and returns a 6-bit LLR for the main and for the adjacent
track: noise-predictive branch metrics for 32 joint patterns, an 8-state radix-4 add-compare-select array, and a
register-exchange reliability unit with a 16-decision window on both tracks. Eight 256x64 SRAMs hold 64 zone tables,
written over APB4, and a 288-bit fabric bus crosses the block on its own clock. It is built flat on ASAP7 with
OpenROAD-flow-scripts and the Tcl hooks in `flow/`.

![routed layout, run r03](runs/r03_routed.png)

**Status: not signed off.** The first run to GDS (r03) passes every `signoff` check but two: port skew and
clock-pin slew on the trees (`clocks`), and 14 data slews (`electrical`). Its figures are recorded in
`runs/signoff.csv`. Timing closes at every corner in both modes with extracted parasitics, DRC and LVS are clean, and
static IR drop is 0.91%. The open items stand in `signoff/pending` with their figures.

**RTL freeze.** The RTL is frozen as of commit c90b2cc, with `PREDICTOR_SETS = 4` and 18 scan chains. The outline at
46% starting utilization on the frozen netlist is 252.72 x 126.36 um (die_area_um2 31,933.70, core 248.40 x 122.04
um). A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| Target | Specification | Measured | Where |
|---|---|---|---|
| Detector clock | 850 MHz at SS 0.63 V 100 C, 5% OCV | +6.2 ps setup at SS, +9.4 ps hold at FF, extracted | r03, signoff |
| Throughput | at least 2 LLR bits a cycle over back-to-back sectors | 2000 bits per 1000 cycles | bench `workload` |
| Latency | at most 24 detector cycles | 24 | bench `workload` |
| Size | about 50,000 placed cells | 72,241 placed at `PREDICTOR_SETS = 4` (64,489 before the tree and hold repair) | r03 |
| Outline | 2:1 at 46% starting utilization | 252.72 x 126.36 um, 46.19% | r02, r03 |
| SLVT share | at most 32% of cells | 0.43% | r03, `scripts/check_vt.tcl` |
| Fabric and APB clocks | 533 MHz, 100 MHz | +487 ps and +5.09 ns at SS | r03, signoff |
| Scan | chains of at most 350 flops, one domain each | 18 chains, 5,874 flops, synchronizers whole | r03, `scripts/check_floorplan.tcl` |
| Layers | signals M1 to M7, M8/M9 power | routed on M2 to M7 | r03 |
| Slew, capacitance | Liberty limits | 14 pins over 320 ps at SS | r03, signoff `electrical` |
| Static IR drop | at most 3% per rail | 0.91% (estimate: typical-only SRAM view at 2.5 mW) | r03, signoff |
| Clock trees | port registers within 5% of the period of the mean; clock slew at most 60 ps | 78.5 ps port skew at SS; 108.8 ps clock slew on 21 pins | r03, signoff `clocks` |
| DRC, LVS | kit deck, no class beyond a stock block's | clean | r03, signoff |
| Power | | 53.2 mW at TT on the workload (SRAMs estimated) | r03, signoff |
| Layer RC correlation, stage margins | 5% mean and 10% per path; margin table | not run | |

Runs are listed in [runs/runs.rst](runs/runs.rst), each with its record.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (ports, registers, resets), design review table |
| `rtl/` | SystemVerilog, one module per file, top `tdmr_sova` |
| `model/` | bit-exact Python reference model and the case generator |
| `tests/cases/` | generated test cases, and a generator of a broken floorplan for the floorplan check |
| `tb/` | self-checking testbench and simulation models of the ICG cell and the SRAM |
| `constraints/` | SDC for the modes `func` and `shift`, and the flow's SDC |
| `flow/` | platform set-up, ORFS configuration and hooks |
| `scripts/` | floorplan and scan check, layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |

## Tools

The machine must have OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator, Python 3, GNU make, and `signoff`, the sign-off command. Only `SIGNOFF PASS` from `signoff`
counts as signed off. The flow derives its platform into `build/` at build time; nothing of the kit is copied here.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, checks that the committed cases equal the generator's output, runs `signoff` on the lock,
the design description, the testbench and its mutants, takes the flow through global placement with the floorplan
and scan check (and that check's failing test), and runs `signoff --early` on the placed database.

Other targets: `make vectors` (rewrite `tests/cases/`), `make synth floorplan place` (each stage reruns only when the
content of its inputs changes; databases go to `build/tdmr_sova/`), `make bench`, `make early`. `NUM_CORES` (default
8) sets the threads of every flow step.
