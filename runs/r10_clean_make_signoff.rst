r10: make signoff on the per-lane start flags
=============================================

A fresh clone of commit 7626d15 (the RTL of 0354cab, the frozen outline, stage margins as repair targets, the clock
report) in which ``make signoff NUM_CORES=8`` ran from an empty ``build/`` on a machine of its own. It started at
12:50 and reached the GDS at 13:58; ``signoff run -j 8`` took until 14:25 and the own checks until 14:44. The clone
lay outside the project's folder, so signoff compared no lock (N/A).

.. image:: r10_routed.png

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 3 min 9 s
   * - floorplan, grid
     - 3 min 25 s
   * - global placement, stitching, repair, detailed placement
     - 9 min 50 s
   * - clock tree and repair
     - 5 min 56 s
   * - global routing with repair
     - 14 min 4 s
   * - detailed routing
     - 27 min 2 s
   * - fill, GDS, reports
     - 4 min 0 s
   * - signoff
     - 27 min

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r10
   * - setup at SS, signoff
     - -25.3 ps, 59 endpoints
     - +11.6 ps
   * - hold at FF, signoff
     - +8.1 ps
     - +13.8 ps
   * - ``det_clk`` port skew, signoff (limit 58.8 ps)
     - 90.2 ps
     - 45.3 ps
   * - clock slew at TT, signoff (limit 60 ps)
     - 143.7 ps on 22 pins
     - 66.7 ps on 11 pins
   * - placed cells (no taps or fill)
     - 69,138 (6,992 hold buffers)
     - 69,205 (6,680 hold buffers)
   * - SLVT share
     - 0.52%
     - 0.45% (309 cells)
   * - router markers, DRC
     - 0, clean
     - 0, clean
   * - static IR drop
     - 0.87%
     - 0.87% (6.08 mV)
   * - power at TT, workload
     - 52.8 mW
     - 52.9 mW (SRAMs estimated)
   * - setup after the tree, after global route (flow's view)
     - -5.1 ps, -0.7 ps
     - +25.4 ps, +25.0 ps (margins 25 and 25)

The per-lane start flags cleared the setup failure: the worst path is now between the ACS and the exchange, with
the BMU to ACS interface second::

    bmu_acs  SS 50 paths  launch 349.9  capture 293.4  late +56.5  slack 16.6
    acs_rex  SS 50 paths  launch 294.0  capture 318.3  late -24.2  slack 11.6

The port skew passes since the port branch moves up next to its new driver. The verdict was FAIL on two counts: the
clock slew at TT, and the pending rows for setup, hold and port skew, under which nothing failed any more.

Clock slew
----------

The eleven pins over 60 ps are the whole of one leaf net of the APB operand gate,
``clknet_3_6__leaf_u_regs.op_gclk``. Its driver stands 27.6 um from its farthest register, and global routing put the
net on M2 and M3 only (67 um of wire, 50 vias), although the clock layer range starts at M4. The tree stage had
estimated 32.6 ps at SS on M5 for those pins and left the net without a leaf buffer. Across the design, extracted slew
at TT is 0.74 of the tree stage's estimate at the median, and 2.0 on this net alone; 497 of 655 register leaf nets
were routed on M2 and M3 alone. The fix (4741a57) gives a leaf buffer to every clock net with a register more than
20 um from its driver as well as to nets slower than 45 ps.

Hold buffers
------------

``scripts/hold_buffers.tcl`` classified the 6,430 buffers of the tree stage:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Endpoints
   * - scan hop on one leaf net
     - 943
     - 943
   * - scan hop between leaves of one gated branch
     - 752
     - 725
   * - scan hop across gated branches
     - 2,717
     - 1,507
   * - ``fbus_in_data`` inputs
     - 1,440
     - 288
   * - other inputs
     - 315
     - 84
   * - SRAM ``wd_in`` pins
     - 137
     - 61
   * - functional paths
     - 126
     - about 70

A scan hop gives 23.0 ps of hold headroom at zero skew on average at FF (clock-to-QN 35.6 ps less 4.8 ps of hold
time and 8 ps of uncertainty), so 2,376 of 5,919 hops missed the 20 ps repair margin with no skew at all. Against
r10's extraction the hops moved by +0.2 ps on average (-1.0 ps at the 10th percentile), the bus inputs by -6.7 ps at
worst. Repair of copies of the tree-stage database gave 6,422 buffers at 20 ps, 2,920 at 10 ps, 2,237 at 5 ps and
1,611 at 0 ps. The margin is now 10 ps (4741a57). The bus inputs need three to five buffers a bit at any margin,
because their minimum input delay of 0 counts from a reference register 22 ps ahead of the capture flops.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-utilization``
     - passes: 45.93% on the frozen outline
   * - ``check-floorplan-routed``
     - failed: the reset synchronizers' first stages were read as shifting into the wrong flop, because the check
       followed the D path through two buffers only and hold repair had put more on it. The check now follows 16
       (4741a57); on r10's routed database it passes with 6 synchronizers whole.
   * - ``check-vt-final``
     - passes: 309 of 69,205 cells SLVT, 0.45%
   * - ``scan-shift``
     - passes: 18 chains, each pattern out after exactly its length
   * - ``rc-correlation``
     - passes: 1,000 paths, mean error 0.72%, worst 3.10%; slack lost from global route to extraction -0.23 ps on
       average (data -2.06, launch clock -12.38, capture clock +14.21)
   * - ``stage-margins``
     - passes against the sign-off slack of 11.6 ps
   * - ``xcheck``
     - passes
   * - ``clock-report``
     - passes; every ``-fails`` twin failed its broken input
