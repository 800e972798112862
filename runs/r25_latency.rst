r25: the latency of every pair, SIGNOFF OPEN on the latency goal
================================================================

The bench's latency figure left out pairs with a gap or stall between sample and pair, and it counted the block's own
``smp_ready`` stall at a sector start that loads a zone set as such a stall. So the goal ``bench_max_latency_cycles``
read 24 in every release run while the first two pairs of each loading start took 29 cycles. From 58dfaa4 the
``workload`` run prints the largest latency of any pair, and the run fails unless it holds a loading start after
reset, at a zone change and after a rewrite of the loaded zone, with no source gap inside a sector and no sink stall.

What ran
--------

Before r25, ``signoff run --only lock,design,bench`` and ``--only bench,goals`` on the working tree with the new bench
(the RTL of release 1.4) gave ``bench_latency_cycles=29``, and ``goals`` failed on ``bench_max_latency_cycles: 29
(at most 24)``. These were checks of the bench, not sign-off figures.

r25 is a clean clone of ada90ec (the RTL and flow of release 1.4) with an empty ``build/`` on a new machine (Debian
13.6, OpenROAD 26Q2, Yosys 0.69, Verilator 5.046, signoff 1.6d). ``make final NUM_CORES=8`` ran from 01:16 to 02:10.
The checkout then moved to 58dfaa4, whose changes since ada90ec are the bench, ``signoff/pending`` and the interface
and integration notes, and ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` ran from 02:35 to 03:20. Every stage
read as up to date, since the stamps hash the stage inputs, and none was rebuilt. ``make handoff``, ``make
spare-trial`` and ``make analyses`` were not run: the layout is r23's.

The new machine built r23's layout again:

.. list-table::
   :header-rows: 1

   * - File
     - r25
   * - ``cts.odb`` (renumbered)
     - ``e09c7922...``, as r21 to r24
   * - ``final.gds``
     - ``30ab6c18...b343``, as r23
   * - ``6_final.def``
     - ``92775bca...``, as r23
   * - ``final.v``
     - ``09a2f70e...8ea8f``, as r23
   * - base-layer fingerprint, 165,445 instances
     - ``b09462aa...a962``, as r23
   * - ``final.odb``
     - ``3c3dfa7b...``, which differs from r23's in the stored pin access points, as every rebuild's does

Sign-off
--------

Every check but ``goals`` passed, and every sign-off figure but the latency equals r23's (``runs/signoff.csv``)::

    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_max_latency_cycles: 29 (at most 24) [open: 29 cycles against at most 24 (bench run workload). ...]
    figures: bench_llr_bits_per_kcycle=2000 bench_latency_cycles=29 synth_cells=61842 die_area_um2=31120
      core_area_um2=29522 cell_area_um2=8687.4 wire_length_um=5.0184e+05 power_mw=53.092 period_ns=1.176
      setup_slack_ns=0.0296 hold_slack_ns=0.007942 timed_endpoints=25878 exceptions=12 excepted_endpoints=468
      max_delays_ns=13.052
    SIGNOFF OPEN tdmr_sova (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

Every own check passed and every failing twin failed, and ``make`` ended without an error. The stage margins, spare
cells (largest distance 16.20 um), scan shift (18 chains, 92 s), RC correlation (0.99% mean, 3.55% worst) and
fingerprint read as in r23.

.. list-table::
   :header-rows: 1

   * - Figure
     - r23 (bench of b5d4dbc)
     - r25 (bench of 58dfaa4)
   * - ``bench_latency_cycles``
     - 24, over the 9,120 pairs with no gap or stall
     - 29, over all 9,216 pairs
   * - pairs taking 24 cycles
     - 9,120 counted
     - 9,210
   * - pairs taking 29 cycles
     - not counted
     - 6: pairs 0 and 1 (first start after reset), 5,120 and 5,121 (zone change), 7,168 and 7,169 (rewrite)
   * - sign-off verdict
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF OPEN``, 27 passed, ``goals`` open

Cause
-----

The bench's trace of the first sector start (``+trace_first``), on the RTL, with the sample count after each edge::

    cycle 8493: sample 1 kept 10 zone 9 ...          smp_sos sample taken, no set loaded
    cycle 8494: sample 2 kept 00 zone 9 ...          sample 1 taken into the skid register
    cycle 8495 to 8499: sample 2 - ...               smp_ready low for 5 edges
    cycle 8500: sample 3 kept 00 zone 9 ...
    cycle 8522: ... | pair 1 taken sos 1 ...         pair 0, 29 edges after its sample
    cycle 8524: ... | pair 3 taken ...               pair 2, 24 edges after its sample

The load is decided once the ``smp_sos`` sample is in E0, and the sample waits there while the loader reads the four
beats of the set and writes them into the zone registers. The path from E0 to the pair is 24 cycles, so the wait adds
5 cycles to the first two pairs.

The wait cannot be removed within this plan. The first sample's E2 register holds ``sq(r, j)`` of all 32 patterns, so
it needs the levels of all 32 words of the set. A word is 64 bits in one of eight SRAMs, so a read edge gives at most
8 words, and only reads at the edge that takes the sample (the address straight from ``smp_zone``) and at the next one
(bypassing the zone registers) can reach that E2: 16 of 32 words. Subtracting the levels in E3 instead gives 24. The
ACS at E4 is the one-cycle recursion, and a stage after it or an added one breaks the bound, since E0 to pair is
exactly 24 cycles. All 64 sets in registers would take 73,728 flops at ``PREDICTOR_SETS = 4``, about 21,500 um2, which
with the present 8,687 um2 of cells exceeds the frozen core of 29,522 um2. The set can be ready in time only if its
zone is known at least 5 cycles before the sector's first sample is taken.

``signoff/pending`` lists the goal with this cause, and the README's targets table gives 29 cycles as missed.

r26: the same from a clean checkout
-----------------------------------

r25's checkout moved between the flow and sign-off, so r26 repeated it without a move: a clean clone of 20372b7 (the
bench of ae0d3bd, whose workload also fails on an idle edge inside a sector, and the pending row naming r25) with an
empty ``build/``, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` from 03:52 to 05:42, ``make`` exit status 0::

    OPEN  goals        3 of 4 items passed, 0 s
            fail bench_max_latency_cycles: 29 (at most 24) [open: ...]
    SIGNOFF OPEN tdmr_sova (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

Its ``cts.odb`` (``e09c7922...``), ``final.gds`` (``30ab6c18...``), ``6_final.def`` (``92775bca...``), ``final.v``
(``09a2f70e...``) and fingerprint (``b09462aa...``, 165,445 instances) equal r23's and r25's, and ``runs/signoff.csv``
as it wrote it equals r25's. Every own check passed (stage margins, scan shift of 18 chains, RC correlation 0.99% mean
and 3.55% worst, SLVT 0.88%, spares largest 16.20 um, fingerprint) and every failing twin failed.
