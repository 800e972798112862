r27 to r30: zone sets loaded ahead of the sector start
======================================================

The first two pairs of every sector start that loaded a zone set took 29 cycles against the bound of 24 (r25, r26),
because the ``smp_sos`` sample waited five cycles in E0 while its set was read. From 196f73a ``smp_zone`` names the
next sector's zone at every edge, a loader fills a spare set ahead of the start, and between sectors ``smp_ready``
waits for that set, so the wait comes before the sample is taken. The change adds 1,171 flops. With them the 15
``det_clk`` chains of at most 350 flops no longer held the 6,402 ``det_clk`` flops, and 24a6c23 gave ``det_clk``
19 chains and the block 22 scan ports. Four runs took the change to sign-off on the frozen outline.

r27: scan stitching stopped at placement
----------------------------------------

r27 built 196f73a, whose RTL still had 18 scan ports. The flow stopped in global placement, where
``flow/scan_stitch.tcl`` could not fit 6,402 flops into 15 chains of at most 350. 24a6c23 raised ``SCAN_CHAINS``
to 22 and lists 19 ``det_clk`` chains in ``constraints/scan_chains.tcl``.

r28: port skew after restitching
--------------------------------

r28 is a clean clone of 24a6c23 built to GDS with ``make final NUM_CORES=8``. Sign-off without the bench checks (the
bench in that checkout did not know the new rules) failed ``clocks`` alone::

    fail port_skew/func/SS/det_clk: 0.062700 ns (at most 0.0588), u_regs.u_req_sync.first_stage$_DFF_P_/CLK at 0.4199,
      mean 0.3571; 1 of 128 port registers over

In functional timing ``scan_en`` is free, so the first flop of each chain is a port register through its ``SI`` pin.
The tree stage pulled the port registers to the mean before it restitched the chains in leaf order, and the
restitching put the request synchronizer at the head of a chain. From 13a53f1 the chains are restitched first.

r28 timed setup at +20.7 ps and hold at +10.1 ps after routing, with the ECO idle, and had 2,796 hold buffers from
the tree stage. Its build folder was lost with the machine, so its other figures are not kept.

r29: clock slew of a moved leaf buffer
--------------------------------------

r29 ran on a new machine with an empty ``build/`` in the working checkout, not a clean clone. ``make place
NUM_CORES=8`` ran at f1ae9d7 and ``make final NUM_CORES=8`` at 13a53f1, with edits to the two utilization checks not
yet committed. Those files are not stage inputs, and every stage input was committed. CI's placement checks, run on r29's placed database,
failed ``utilization`` (47.11% at the floorplan against 46.0% +/- 0.5), which e6d3d3e replaced by the 44% to 48%
band that ``check_utilization`` already applied to the frozen outline. The port registers now sat within 38.5 ps of
the mean, but ``clocks`` failed again::

    fail slew/func/TT: 60.331 ps (at most 60), u_input.next_zone[3]$_DFF_P_/CLK; 2 of 7108 pins over

The tree stage had hung ``clock_leaf_buffer12495`` from an earlier net and put it next to its new driver at (96.0,
54.0) um, while its 12 registers lie around (124, 36) um::

    clock_tree: clock_leaf_buffer12495 moves up to clknet_2_1_0_det_clk_regs, 30 ps earlier (5 port registers at +21 to +22 ps)

From c104e50 a moved buffer that drives registers goes halfway between its new driver and them. r29's ECO added 3
hold buffers (routed hold +4.3 ps, below the 6 ps kept for the chip), and sign-off read +35.4 ps of setup and
+10.6 ps of hold. The bench in its checkout was the old one, so ``bench``, ``coverage``, ``mutants``, ``gatesim``,
``power``, ``ir`` and ``goals`` failed or could not run there.

r30: sign-off
-------------

r30 is r29's build folder. ``make final NUM_CORES=8`` at c104e50 rebuilt the tree stage and everything after it from
r29's placement. The checkout then moved to 87a2ff9 (the bench with the zone tests, the documents and an empty
``signoff/pending``), and ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` found every stage up to date::

    PASS  clocks       22 of 22 items passed, 547 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_llr_bits_per_kcycle=2000 bench_latency_cycles=24 synth_cells=62880 die_area_um2=31120
      core_area_um2=29522 cell_area_um2=9179.1 wire_length_um=4.9289e+05 power_mw=52.733 period_ns=1.176
      setup_slack_ns=0.023223 hold_slack_ns=0.006301 timed_endpoints=30606 exceptions=12 excepted_endpoints=468
      max_delays_ns=13.052
    SIGNOFF PASS tdmr_sova: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed and every twin failed, and ``make`` ended without an error. Since the checkout moved between
the stages and the sign-off, these are not the figures of a clean checkout; r31 below is the start of that check.
Global routing had no overflow
(21.33% of M2 to M7 in use, M2 the fullest at 36.04%). The ECO found +23.2 ps of setup and +6.3 ps of hold after
routing and copied the database. The worst paths at sign-off::

    setup/func/SS 0.023223 ns, u_filter_bank.g_set[2].g_reader[0].filter_q[1]$_DFF_P_/QN
      to u_bmu.g_lane[2].g_pattern[2].g_reader[0].square_q[6]$_SDFF_PP1_/D
    hold/func/FF 0.006301 ns, u_rex.adj_rel[1][260]$_DFF_P_/QN to u_regs.data[27]$_DFF_P_/SI
    hold/func/SS 0.008163 ns, scan_in[11] to u_zone_regs.g_pattern[19].word_q[12]$_DFF_P_/SI
    port_skew/func/SS/det_clk 0.041924 ns (at most 0.0588), u_input.flight_q[5]$_SDFF_PN0_/CLK
    slew/func/TT 37.584 ps (at most 60), u_input.next_zone[3]$_DFF_P_/CLK

The files of r30: ``final.gds`` sha256 ``e87406f58b995797...``, ``final.v`` ``ec21715d99fcf7ba...``, ``6_final.def``
``6ec09229ebcf9759...``, base-layer fingerprint ``eede4353ec10d286...`` over 168,456 instances.

r31: a second build
-------------------

r31 is a clean clone of cb0dc7b with an empty ``build/``, ``make final NUM_CORES=8`` from 19:47. Its ``synth.v``,
``placed.odb`` and renumbered ``cts.odb`` equal r30's byte for byte (``cts.odb`` ``387d69748c13...``). Global routing
gave r30's figures (573,533 vias, 1,135 and 579 hold buffers, setup +27.879 ps, hold +14.825 ps), while its database
differs in the stored pin access points, as in every rebuild since release 1.4. The run was stopped in detailed
routing after 54 minutes, so the final files were not compared.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r26 (RTL of 0354cab)
     - r30 (RTL of 24a6c23)
   * - ``bench_latency_cycles`` (pairs 0/1, 5,120/5,121, 7,168/7,169 of ``workload``)
     - 29
     - 24
   * - synthesized cells, scan flops, scan chains
     - 61,842, 5,937, 18
     - 62,880, 7,108, 22
   * - starting utilization on the frozen outline
     - 45.93%
     - 47.11%
   * - placed cells (hold buffers)
     - 67,078 (3,157)
     - 69,993 (4,670)
   * - cell area (um2)
     - 8,687.4
     - 9,179.1
   * - setup at SS, hold at SS and FF (ps)
     - +29.6, +7.9, +9.2
     - +23.2, +8.2, +6.3
   * - ``det_clk`` port skew at SS, clock slew at TT (ps)
     - 52.5, 28.6
     - 41.9, 37.6
   * - wire (um), vias
     - 501,840, 735,795
     - 492,892, 731,902
   * - power at TT on ``workload`` (mW), IR drop
     - 53.1, 0.87%
     - 52.7, 1.29%
   * - SLVT cells
     - 0.88%
     - 1.85%

``make hold-buffers`` on r30 counts 1,811 hold buffers on 1,012 paths from ``u_zone_regs`` to ``u_zone_regs``: the
copy of the spare into the set in use runs from register to register between the spare's word gates and the lanes'
gates, whose subtrees differ in arrival. 1,738 sit on the fabric bus inputs (r23: 1,888), 2,956 of all came from the
tree stage. The hold kept for the chip is met by 0.3 ps (+6.301 ps at FF on a shift hop into ``u_regs.data[27]``).

Not run
-------

``make handoff``, ``make analyses`` and the spare trial were not run on r30, so the hand-off views, the power table
by domain and the trial in ``doc/integration.rst`` and the runs records are r23's and r21's. The ECO scripts of the
trial (``eco/spare_trial.tcl``) ran last on r23's final database at b5d4dbc.
