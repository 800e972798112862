Runs
====

One row per run of the flow that decided something. Slack is det_clk setup at SS with 5% OCV and 35 ps uncertainty,
with ideal clocks before the tree, from the flow's own reports. Cells are placed cells without taps, fill or decap.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Die (um)
   * - `r01 <r01_place_8_sets.rst>`_
     - 8 sets, working tree before c90b2cc
     - placement
     - 0 (worst +47.6)
     - 0
     - not judged
     - not routed
     - not routed
     - 68,350
     - 258.12 x 129.06
   * - `r02 <r02_place_4_sets.rst>`_
     - c90b2cc, 4 sets
     - placement
     - 0 (worst +65.4)
     - 0
     - not judged
     - not routed
     - not routed
     - 64,489
     - 252.72 x 126.36
   * - `r03 <r03_first_route.rst>`_
     - c90b2cc, 4 sets; flow of 43bc91a
     - GDS
     - +6.2 (signoff, SS, extracted)
     - 0
     - +9.4 (FF)
     - 0
     - 0 router markers
     - 72,241
     - 252.72 x 126.36
   * - `r04 <r04_frozen_rtl.rst>`_
     - edf66ba; flow of r03 with ``SLEW_MARGIN = 30``
     - GDS
     - -1.5 (signoff, SS, extracted)
     - -2.2
     - passes (FF)
     - 0
     - 0 router markers
     - 69,308
     - 249.48 x 124.74
   * - `r05 <r05_clean_make_signoff.rst>`_
     - edf66ba; clean checkout of 928b82c, fitted layer table
     - GDS, whole signoff, own checks
     - -25.3 (signoff, SS, extracted)
     - -580
     - +8.1 (FF)
     - 0
     - 0 router markers
     - 69,138
     - 249.48 x 124.74
   * - `r06 <r06_balanced_tree.rst>`_
     - edf66ba; r05's placement, clock tree of 10a4ddf
     - GDS, signoff in part
     - -18.2 (signoff, SS, extracted)
     - -306
     - -1.6 (FF)
     - 0
     - 0 router markers
     - 69,911
     - 249.48 x 124.74
   * - `r07 <r07_setup_margin.rst>`_
     - edf66ba; as r06 with a 10 ps setup repair margin
     - GDS, signoff in part
     - -18.8 (signoff, SS, extracted)
     - -295
     - -3.4 (FF)
     - 0
     - 0 router markers
     - not counted
     - 249.48 x 124.74
   * - `r08 <r08_start_flag_copies.rst>`_
     - 0354cab; clean checkout, stage margins as repair targets
     - global routing (machine shut down)
     - +25.4 (flow, after the tree)
     - 0
     - +19.4 (flow, after the tree)
     - 0
     - not routed
     - not counted
     - 249.48 x 124.74
   * - `r10 <r10_clean_make_signoff.rst>`_
     - 0354cab; clean checkout of 7626d15
     - GDS, whole signoff, own checks
     - +11.6 (signoff, SS, extracted)
     - 0
     - +13.8 (FF)
     - 0
     - 0 router markers
     - 69,205
     - 249.48 x 124.74
   * - `r11 <r11_hold_margin_leaf_rule.rst>`_
     - 0354cab; clean checkout of 4741a57
     - GDS, whole signoff (OPEN: record), own checks
     - +14.7 (signoff, SS, extracted)
     - 0
     - +4.9 (FF)
     - 0
     - 0 router markers
     - 65,917
     - 249.48 x 124.74
   * - `r12 <r12_release.rst>`_
     - 0354cab; clean checkout of a49b484, release 1.0
     - GDS, SIGNOFF PASS with record, own checks, hand-off
     - +17.0 (signoff, SS, extracted)
     - 0
     - +6.5 (FF)
     - 0
     - 0 router markers
     - 65,259
     - 249.48 x 124.74
   * - `r13 <r13_clock_gate_buffers.rst>`_
     - 0354cab; stage calls on r12's placement, buffers at far clock gates (variant A)
     - global route
     - +25.1 (flow, SS, global routes)
     - 0
     - +10.0 (FF, global routes)
     - 0
     - not routed
     - 64,526
     - 249.48 x 124.74
   * - `r14 <r14_release.rst>`_
     - 0354cab; clean checkout of 37814a1, release 1.1
     - GDS, SIGNOFF PASS with record, own checks, hand-off
     - +17.2 (signoff, SS, extracted)
     - 0
     - +5.3 (FF)
     - 0
     - 0 router markers
     - 64,526
     - 249.48 x 124.74
   * - `r15 <r15_release.rst>`_
     - 0354cab; clean checkout of 1116a7d, release 1.2
     - GDS, SIGNOFF PASS with record, own checks, hand-off
     - +19.6 (signoff, SS, extracted)
     - 0
     - +8.2 (FF, after 4 ECO hold buffers)
     - 0
     - 0 router markers
     - 64,530
     - 249.48 x 124.74
   * - `r16 <r16_rebuilds.rst>`_
     - 0354cab; rebuilds of 0689002 and 1116a7d in other folders, stage calls on r14's and r15's databases
     - GDS, SIGNOFF PASS (rbx, the twin of r15)
     - +11.9 (signoff, SS, extracted)
     - 0
     - +8.1 (FF, after 3 ECO hold buffers)
     - 0
     - 0 router markers
     - 64,529
     - 249.48 x 124.74
   * - `r17 <r17_spares_first_build.rst>`_
     - 0354cab; first build with the spares (e1fd1d1 to 611e8aa), synthesis from r15
     - GDS, SIGNOFF FAIL (electrical: one slew over the limit)
     - +8.0 (signoff, SS, extracted)
     - 0
     - +8.3 (FF, after 28 ECO hold buffers)
     - 0
     - 0 router markers
     - 65,695
     - 249.48 x 124.74
   * - `r18 <r20_release.rst#rebuild>`_
     - 0354cab; clean checkout of a547afe, moved to 4a64df4 and f87e6be while it built; the twin of r20
     - GDS, ``make final`` only
     - +3.2 (ECO stage, SS, extracted)
     - 0
     - +8.4 (FF, ECO stage, after 13 hold and 5 slew buffers)
     - 0
     - 0 router markers
     - 65,695
     - 249.48 x 124.74
   * - `r20 <r20_release.rst>`_
     - 0354cab; clean checkout of 4a64df4, moved to aaf188c, release 1.3
     - GDS, SIGNOFF PASS with record, own checks, hand-off, spare trial
     - +5.5 (signoff, SS, extracted)
     - 0
     - +7.8 (FF, after 14 ECO hold and 3 slew buffers)
     - 0
     - 0 router markers
     - 65,694
     - 249.48 x 124.74
   * - `r19 <r23_release.rst#figures>`_
     - 0354cab; the tree and global-route stages of 469e777 and b18f52b on r20's placement, in another folder
     - global route (stopped in detailed routing)
     - +27.8 (global route, SS)
     - 0
     - +15.2 (FF, global route)
     - 0
     - not routed
     - not counted
     - 249.48 x 124.74
   * - `r21 <r23_release.rst>`_
     - 0354cab; clean checkout of ea1ec0a, renumbered tree stage, setup repaired to 40 ps at global route
     - GDS, SIGNOFF PASS with record (own checks stopped), hand-off, spare trial
     - +29.6 (signoff, SS, extracted)
     - 0
     - +7.9 (SS; +9.2 at FF), ECO idle
     - 0
     - 0 router markers
     - 67,078
     - 249.48 x 124.74
   * - `r22 <r23_release.rst#rebuilds>`_
     - 0354cab; clean checkout of ea1ec0a, started 3 minutes after r21; the twin of r21
     - GDS, signoff (record not written)
     - +29.6 (signoff, SS, extracted)
     - 0
     - +7.9 (SS; +9.2 at FF), ECO idle
     - 0
     - 0 router markers
     - 67,078
     - 249.48 x 124.74
   * - `r23 <r23_release.rst>`_
     - 0354cab; clean checkout of b5d4dbc, release 1.4
     - GDS, SIGNOFF PASS with record, own checks, hand-off, spare trial
     - +29.6 (signoff, SS, extracted)
     - 0
     - +7.9 (SS; +9.2 at FF), ECO idle
     - 0
     - 0 router markers
     - 67,078
     - 249.48 x 124.74
   * - `r24 <r23_release.rst#rebuilds>`_
     - 0354cab; clean checkout of b5d4dbc, started 4 minutes after r23; the twin of r23
     - GDS, ``make final`` and ``make fingerprint``, not signed off
     - +29.6 (ECO stage, SS, extracted)
     - 0
     - +7.9 (SS and FF, ECO stage), ECO idle
     - 0
     - 0 router markers
     - 67,078
     - 249.48 x 124.74
   * - `r25 <r25_latency.rst>`_
     - 0354cab; clean checkout of ada90ec for the flow, moved to 58dfaa4 (bench, pending list, notes) for sign-off
     - GDS, ``make signoff``, ``SIGNOFF OPEN`` on the latency goal (29 cycles at a loading start)
     - +29.6 (signoff, SS, extracted)
     - 0
     - +7.9 (signoff, SS; +9.2 at FF), ECO idle
     - 0
     - 0 router markers
     - 67,078
     - 249.48 x 124.74
   * - `r26 <r25_latency.rst#r26-the-same-from-a-clean-checkout>`_
     - 0354cab; clean checkout of 20372b7, no move
     - GDS, ``make signoff``, ``SIGNOFF OPEN`` on the latency goal (29 cycles at a loading start)
     - +29.6 (signoff, SS, extracted)
     - 0
     - +7.9 (signoff, SS; +9.2 at FF), ECO idle
     - 0
     - 0 router markers
     - 67,078
     - 249.48 x 124.74
   * - `r27 <r30_zone_loading.rst#r27-scan-stitching-stopped-at-placement>`_
     - 196f73a (spare zone set), 18 scan ports
     - global placement, stopped in scan stitching (6,402 ``det_clk`` flops in 15 chains of 350)
     - not judged
     - not judged
     - not judged
     - not routed
     - not routed
     - not placed
     - 249.48 x 124.74
   * - `r28 <r30_zone_loading.rst#r28-port-skew-after-restitching>`_
     - 24a6c23, 22 scan chains; clean checkout
     - GDS, sign-off without the bench checks, ``clocks`` failed on ``det_clk`` port skew (62.7 ps)
     - +20.7 (routed, SS)
     - 0
     - +10.1 (routed), ECO idle
     - 0
     - 0 router markers
     - not kept
     - 249.48 x 124.74
   * - `r29 <r30_zone_loading.rst#r29-clock-slew-of-a-moved-leaf-buffer>`_
     - 24a6c23; flow of 13a53f1, empty ``build/``
     - GDS, sign-off with the old bench, ``clocks`` failed on clock slew at TT (60.3 ps)
     - +35.4 (signoff, SS, extracted)
     - 0
     - +10.6 (signoff), ECO added 3 buffers
     - 0
     - 0 router markers
     - 69,759
     - 249.48 x 124.74
   * - `r30 <r30_zone_loading.rst#r30-sign-off>`_
     - 24a6c23; r29's placement, tree stage onward at c104e50, sign-off at 87a2ff9
     - GDS, ``make signoff``, ``SIGNOFF PASS`` (28 passed)
     - +23.2 (signoff, SS, extracted)
     - 0
     - +6.3 (signoff, FF; +8.2 at SS), ECO idle
     - 0
     - 0 router markers
     - 69,993
     - 249.48 x 124.74
   * - `r31 <r30_zone_loading.rst#r31-a-second-build>`_
     - 24a6c23; clean checkout of cb0dc7b
     - detailed routing, stopped; synthesis, placement and tree stage equal to r30's
     - +27.9 (global route, as r30)
     - 0
     - +14.8 (global route, as r30)
     - 0
     - not finished
     - not finished
     - 249.48 x 124.74
   * - `r32 <r33_short_sectors.rst#r32-trial-build-of-6381b38>`_
     - 6381b38; clean checkout
     - GDS, sign-off with the old bench: every layout and timing check passed, bench checks failed; not signed off
     - +27.0 (signoff, SS, extracted)
     - 0
     - +8.1 (signoff, SS and FF), ECO idle
     - 0
     - 0 router markers
     - 70,136
     - 249.48 x 124.74
   * - `r33 <r33_short_sectors.rst#r33-sign-off-from-a-clean-checkout>`_
     - 3d95c36; clean checkout of d3a7016
     - GDS, ``make signoff``, ``SIGNOFF PASS`` (28 passed, lock compared in a second ``make signoff``)
     - +28.8 (signoff, SS, extracted)
     - 0
     - +6.9 (signoff, FF; +22.4 at SS), ECO repaired one slew
     - 0
     - 0 router markers
     - 71,085
     - 249.48 x 124.74
