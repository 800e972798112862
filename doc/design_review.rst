Design review
=============

The plan was reviewed against the requirements by working concrete cases through it: metric ranges, window and latency
counts, sector framing, per-sector overhead, resets at port edges, scan, and the floorplan's track budget. Each row
gives the failing case, its fix as now specified or the reason for none, and the test or run that covers it. Tests are
runs of ``tb/tdmr_sova_tb.sv`` (``+test=NAME``); runs are records in ``runs/``. The last five rows come from a second
reading of the plan after the first RTL freeze. Three of those cases were already handled by the built design and now
have a directed test; two were faults and were fixed.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12-bit modulo metrics: two weights of 255 and saturated squares give BM = 1,020 and a candidate spread of
       3,060, which reads as -1,036 in 12 bits, so the wrong survivor is kept.
     - serious
     - BM saturated to 0..1023 after the sum, 13-bit modulo metrics (3 x 1023 < 4096), restart values 0 and 512.
     - ``fullscale``; model known-answer test of the wrap
   * - With the first stage table, ``m[k]`` had 14 decisions when it left, and 16 decisions took 25 cycles.
     - serious
     - Tap products registered at E0, window counted in decisions (main 16, adjacent 17), latency 24.
     - ``workload`` (``FIGURE latency_cycles``, goal at most 24); model test of the decision count
   * - Drain and reload cost about 27 cycles a sector, so a detector on alternate sectors falls behind; a figure
       taken inside one sector hides it.
     - serious
     - Drain buffer at sector end with an immediate restart; a zone set is loaded into a spare set ahead of the start.
     - ``workload`` (``FIGURE llr_bits_per_kcycle`` over five back-to-back sectors, goal at least 2000)
   * - A registered ``smp_ready`` from registered flags fell a cycle late, so a new sector's first sample entered
       with the old zone set; dropping ready at the pins instead deadlocked. A reset mid-sector or a missing
       ``smp_eos`` had no recovery.
     - serious
     - Between sectors ``smp_ready`` is set from the loader's state and ``smp_zone``, so the ``smp_sos`` sample is
       taken only once its set is ready; a ``smp_sos`` inside an open sector cuts it and counts; a sample outside a
       sector is dropped and counted.
     - ``framing``, ``short``, ``det_reset``, ``workload``
   * - A fixed 16-cycle drain gave 16 pairs for a one-sample sector and N+1 for longer ones; a credit that counted
       only stage valid bits overflowed the FIFO in a long stall across ``smp_eos``.
     - serious
     - Exactly N pairs per sector, output suppressed until the window is full, drain of min(N, 17) pairs, credit of
       32 counted as samples taken less pairs popped.
     - ``short`` (1, 2, 16, 17, 18 samples), ``stalls`` (60-cycle sink stall across a sector end)
   * - A registered ``smp_ready`` or ``apb_pready`` is still high at the edge where the synchronous reset acts, so
       that transfer is taken and lost.
     - serious
     - The synchronizer's port output clears the registers behind ``smp_ready``, ``llr_valid`` and ``apb_pready``
       one edge before the logic behind them, and gates ``fbus_out_valid`` (commit edf66ba).
     - ``det_reset``, ``apb_reset``, ``fab_reset``
   * - Chains stitched by location join flops under different clock gates; with ``scan_en`` held in the flow's SDC
       those shift paths are never timed.
     - serious
     - The flow's SDC leaves ``scan_en`` free; the sign-off modes set it by case analysis.
     - ``signoff run`` in mode ``shift`` at FF; chain flush simulation
   * - Two sectors shorter than 17 samples in a row: the second sector's drain is copied while the first is still
       emitting, so two pairs are due in one cycle.
     - serious
     - ``sova_input`` holds a sector-ending sample in E0 until the earlier drain will have ended.
     - ``short``, ``random``
   * - A 5-bit clip of the raw metric difference holds almost every reliability at 31.
     - minor
     - ``LLR_SCALE`` shifts the difference before the clip.
     - ``scaling``
   * - ``llr_sos`` and ``llr_eos`` came from unreset FIFO storage and were unknown after reset.
     - minor
     - The output register's valid and flag bits are reset.
     - four-state simulation after reset
   * - The fabric bus has no ready and cannot refuse a beat in reset.
     - minor
     - ``fab_rst_n`` blocks the stage output while the domain is in reset; beats in reset are dropped, and the beat
       at the first edge after release passes.
     - ``fab_reset``
   * - A chain that ends on a synchronizer's first stage fails the crossing structure.
     - minor
     - The stitcher keeps each synchronizer's stages adjacent and ends no chain on a first stage.
     - ``signoff run`` crossings after layout
   * - A zone rewrite straddling a ``smp_sos``, a bit-wise synchronized counter or a scaling change mid-sector can be
       read half old and half new.
     - minor
     - Rules in ``interface.rst``; scaling taken when the ``smp_sos`` sample is taken; status read through the
       handshake.
     - ``tables``, ``scaling``
   * - Latency grows with gaps and stalls.
     - minor
     - The bound is stated for a gap-free stream; a gap or stall of g cycles adds g.
     - ``stalls``
   * - A sector start that loads a zone set after its ``smp_sos`` sample is taken holds that sample 5 cycles in E0,
       so the sector's first two pairs take 29 cycles, against the bound of 24. The first sample's E2 needs the
       levels of all 32 words, and the eight SRAMs read from the edge that takes it give 16 words by then.
     - serious
     - ``smp_zone`` names the next sector's zone at every edge. The loader fills a spare set as soon as that zone is
       current in neither set, and between sectors ``smp_ready`` waits for it, so the wait comes before the sample
       is taken.
     - ``workload`` (``FIGURE latency_cycles``, goal at most 24), ``load_reset``, ``load_zone``, ``load_rewrite``, ``load_reload``
   * - Hold, port and clock buffers add several thousand cells after synthesis.
     - minor
     - The 50,000 is a placed count; ``PREDICTOR_SETS`` is chosen on the expected placed count.
     - sizing table in ``specification.rst``
   * - Bus, loader and table wires over the SRAM row would use about 89% of the M6 tracks there.
     - minor
     - Loader and table buses run in the cell band above the row.
     - placement record in ``runs/``
   * - A cut that also changes zone: the cutting sample's tap products were formed with the previous set.
     - minor
     - Specified as such (the products use the set loaded when the sample enters E0); the history is not zero only
       after a cut, so normal sectors are unaffected.
     - ``framing``
   * - A detector reset in mid-sector, with the source still sending the rest of the sector: every leftover sample
       is dropped, and if dropped samples counted as in flight, ``smp_ready`` would stay low after 32 of them and
       the next ``smp_sos`` would never be taken.
     - serious
     - Only samples taken into an open sector count as in flight (so built from the first RTL); the rule is now
       stated in the flow-control section.
     - ``reset_live``; cases ``drops`` (runs of 33 to 100 dropped samples) and ``lengths``
   * - A sector shorter than the window right after another: its tail would overwrite the earlier tail while that
       one still drains, losing pairs and their in-flight credits.
     - serious
     - The sector-ending sample waits in E0 until the earlier drain will have finished (drain spacing, so built
       from the first RTL).
     - ``gapless +case=lengths`` (every length 1 to 17 between two others, no gap), ``short``
   * - The best final state's own bits (``m[N-1]``, ``m[N-2]``, ``a[N-1]``) are never compared inside the window,
       and left every sector with reliability 31 even when another final state was nearly as good.
     - serious
     - Each takes the scaled, clipped metric margin to the best state with that bit flipped, computed at the
       sector's last step (RTL changed after the first freeze, commit edf66ba).
     - model known-answer test of the tail; every case's expected values
   * - Raw asynchronous resets gated ``smp_ready``, ``llr_valid``, ``apb_pready`` and ``fbus_out_valid`` at the
       ports, so a reset edge inside the partner's setup window could corrupt a live source or master.
     - serious
     - Resets assert and release through their synchronizers. The port handshake registers clear one edge before
       the logic behind them, and the raw gates are gone (commit edf66ba).
     - ``reset_edges`` (every handshake output changes only at its own clock edge, edge counts of each reset)
   * - An E0 hold (drain spacing, or a cut that waits for its zone set) was known only after the held sample entered,
       so the sample taken at the next edge waited in a skid register. Behind a drain hold after a short sector that
       sample's pair came up to 40 cycles after it, against the bound of 24.
     - serious
     - ``smp_ready`` is set from the hold that E0 will have after the edge, worked out from the entering sample and
       the drain count, so it is low for every held edge and each taken sample enters E0 at once. The skid register
       is gone (commit e8dd2de).
     - ``drain_short`` (sectors of 1 to 16 samples between two of 40, every pair within 24), ``zone_gapless``
   * - A start that switches to the spare set while the previous sector's last samples are still in E0 to E2: one
       copy of the whole set at the start would give those samples the new levels and weights, and one copy after
       them would give the new sector's second sample the old taps.
     - serious
     - The spare is copied in three parts, each no earlier than the edge at which the sample ahead last uses it:
       taps as the ``smp_sos`` sample enters E0, levels one edge later and weights one edge after that, whether or
       not E0 holds the start. A second switching start behind it waits.
     - every case's expected values across zone changes, ``load_zone``
   * - With the spare locked until a switching start had left E1, a start in another zone right after a one-sample
       sector waited 7 edges for its set, 2 more than a load without a spare set.
     - minor
     - The spare has no lock. The next load begins one edge after the take of the switching start and writes its
       first beat with the weights copy, so a zone named at that take is current 5 edges later (commits 6381b38 and
       3d95c36).
     - ``zone_short`` (sectors of 1 to 8 samples in alternating zones, at most 5 idle edges before each start)
   * - The source changes ``smp_zone`` at the edge where it offers the ``smp_sos`` sample, or a table write lands
       between the load of the spare and the start.
     - serious
     - The sector takes the zone given at the edge before the one that takes its sample, which is the value the
       registered ``smp_ready`` was set from. A set is current only if no table write to its zone and no
       ``CONTROL.RELOAD`` came after its load began, and ``smp_ready`` waits for a current set.
     - ``zone_late``, ``load_rewrite``
