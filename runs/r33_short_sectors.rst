r32 and r33: short sectors without the skid register, and a spare zone set without a lock
=========================================================================================

Two stalls were left around sectors shorter than 17 samples. A sector end that must wait in E0 for drain spacing
was known only once it was there, so the sample taken at the next edge waited in the skid register for the whole
hold. Behind a 40-sample sector and a one-sample sector, the first pair of the next sector came 40 cycles after its
sample, against the bound of 24. And the loader kept the spare from the take of a switching start until the start's
weights were copied, so a start in another zone right after a one-sample sector waited 7 edges for its set.

e8dd2de sets ``smp_ready`` from the hold that E0 will have after the edge, so it is low for every held edge, every
taken sample enters E0 at once, and the skid register goes. 6381b38 copies the taps, levels and weights of a
switching start on three edges from its taps copy, whether or not E0 holds it, and drops the lock, so the next load
starts one edge after the take and writes its first beat with the weights copy. 3d95c36 removes ``switch_pending``,
which still marked a start taken at the edge at which a held switching start left E0 as waiting for its set; the bench
found that start one edge late in E0, with a first pair of 25 cycles. The new tests ``drain_short`` and
``zone_short`` fail on 72dae26 (``FIGURE latency_cycles 40``, ``FIGURE start_idle_edges 23``) and pass on 3d95c36.

r32: trial build of 6381b38
---------------------------

r32 is a clean clone of 6381b38 with an empty ``build/``, built with ``make final NUM_CORES=8`` to see the layout
of the new netlist while the bench was brought to the new rules. Its netlist has 63,348 cells and 7,082 scan flops
(26 flops fewer than r30, one clock gate fewer) and starts at 47.22% on the frozen outline. Placement read
-34.4 ps with ideal clocks on an ACS to REX path (r30: -3.5 ps). The tree stage's repair took it to +22.2 ps, global
routing had no overflow (21.78% of M2 to M7 in use, M2 the fullest at 36.83%) and +40.0 ps of setup, and the ECO
found +27.0 ps of setup and +8.1 ps of hold after routing and changed nothing.

Sign-off in that checkout, whose bench still held the old ``smp_ready`` model, failed ``bench``, ``coverage``,
``mutants``, ``gatesim`` and ``record`` (wire 505,403 um against the recorded 492,892 um), and passed every layout
and timing check: setup +27.0 ps at SS, hold +8.1 ps at SS and FF, ``det_clk`` port skew 40.5 ps, clock slew
24.7 ps at TT, IR drop 1.67%, DRC and LVS clean. r32 was not signed off and is not the present design::

    PASS  clocks       22 of 22 items passed, 492 s
    FAIL  bench        9 of 17 items passed, 542 s
      fail run/test=stalls,seed=1: BENCH FAIL case stress: smp_ready is 0, expected 1 (28 samples in flight, sector
        closed, zone 30 current, last sample in E0 from edge 8803 to 8820, drain until edge 8827)
    FAIL  record       16 of 17 items passed, 0 s
    SIGNOFF FAIL tdmr_sova (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, record

The new bench, run on 6381b38's RTL, then failed ``zone_short`` with ``smp_ready is 0, expected 1 (8 samples in
flight, sector open, zone 2 current, last sample in E0 from edge 9354 to 9355)`` and ``load_reset`` with a first pair
of 25 cycles, which 3d95c36 fixed.

r33: sign-off from a clean checkout
-----------------------------------

r33 is a clean clone of d3a7016 (the RTL of 3d95c36 and the bench that tests it) in
``/var/cache/tdmr_sova/r33/src`` with an empty ``build/``. ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran
from 23:55 to 01:44 and built every stage, ran ``signoff`` and then every own check, and ``make`` ended without an
error. The checkout did not move. ``signoff`` found no lock folder beside that clone, so ``lock`` was not applicable
and the verdict read ``SIGNOFF PASS tdmr_sova: 27 passed``. With the lock folder linked beside the clone, and
nothing else changed, a second ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` found every stage up to date and
gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        17 of 17 items passed, 561 s
    PASS  mutants      2 of 2 items passed, 816 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_llr_bits_per_kcycle=2000 bench_latency_cycles=24 bench_start_idle_edges=5 synth_cells=64052
      die_area_um2=31120 core_area_um2=29522 cell_area_um2=9285.4 wire_length_um=5.0859e+05 power_mw=52.886
      period_ns=1.176 setup_slack_ns=0.028838 hold_slack_ns=0.006907 timed_endpoints=30500 exceptions=12
      excepted_endpoints=468 max_delays_ns=13.052
    SIGNOFF PASS tdmr_sova: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed and every twin failed in both runs. ``runs/signoff.csv`` is the second run's.

Placement read -28.4 ps with ideal clocks (ACS to REX). Global routing had no overflow (21.90% of M2 to M7 in use,
M2 the fullest at 35.19%), +40.1 ps of setup and +15.1 ps of hold. The ECO read +28.8 ps of setup and +6.9 ps of hold
after routing and one slew over the Liberty limit, which it repaired by changing 4 nets. The worst paths at sign-off::

    setup/func/SS 0.028838 ns, u_acs.e4_metric[13]$_DFF_P_/QN to u_rex.adj_rel[0][122]$_DFF_P_/D
    hold/func/FF 0.006907 ns, fbus_in_data[73] to u_fabric_bus.first_data[73]$_DFF_P_/D
    hold/func/SS 0.022439 ns, scan_in[9] to u_regs.cut_count[15]$_SDFF_PP0_/SI
    port_skew/func/SS/det_clk 0.044822 ns (at most 0.0588), u_regs.u_req_sync.q$_DFF_P_/CLK
    slew/func/TT 25.064 ps (at most 60), u_output.llr_valid$_SDFFE_PP0P_/CLK

The files of r33: ``final.gds`` sha256 ``fe9570980e8ed8e6...``, ``final.v`` ``7f8c0bddbd449073...``, ``6_final.def``
``00ad2af915e398fc...``, base-layer fingerprint ``8a2ce910550b0e7c...`` over 169,895 instances.

After the sign-off, ``make handoff`` passed its 19 read-back checks and saw its four broken copies fail, and ``make
hold-buffers`` counted 4,898 hold buffers on 1,813 endpoints at FF: 2,094 on the copy from the spare zone set to the
set in use and 1,585 on the fabric bus inputs.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r30 (RTL of 24a6c23)
     - r33 (RTL of 3d95c36)
   * - largest latency in ``drain_short``, largest start wait in ``zone_short`` (bench on 72dae26's RTL, and r33)
     - 40 cycles, 23 edges
     - 24 cycles, 5 edges
   * - synthesized cells, scan flops, ``det_clk`` clock gates
     - 62,880, 7,108, 129
     - 64,052, 7,082, 128
   * - starting utilization on the frozen outline
     - 47.11%
     - 47.56%
   * - placed cells (hold buffers)
     - 69,993 (4,670)
     - 71,085 (4,898)
   * - cell area (um2)
     - 9,179.1
     - 9,285.4
   * - setup at SS, hold at SS and FF (ps)
     - +23.2, +8.2, +6.3
     - +28.8, +22.4, +6.9
   * - ``det_clk`` port skew at SS, clock slew at TT (ps)
     - 41.9, 37.6
     - 44.8, 25.1
   * - wire (um), vias
     - 492,892, 731,902
     - 508,587, 754,517
   * - power at TT on ``workload`` (mW), IR drop
     - 52.7, 1.29%
     - 52.9, 0.96%
   * - SLVT cells
     - 1.85%
     - 0.94%

The netlist has 1,172 more synthesized cells than r30's although it has 26 flops fewer. The cause was not looked
into.

Not run
-------

``make analyses`` and the spare trial were not run on r33, so the power table by domain and the port-slack tables in
``doc/integration.rst`` stay r21's and r23's. A second build of 3d95c36 was not run, so r33's final layout is not
shown to repeat. The trial metal-only change (``eco/spare_trial.tcl``) ran last on r23's final database at b5d4dbc.
