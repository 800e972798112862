r05: make signoff from a clean checkout
=======================================

A fresh clone of commit 928b82c (the RTL of edf66ba, the flow of r04 with the layer table fitted to OpenRCX, the
project's own checks) in which ``make signoff NUM_CORES=8`` ran from an empty ``build/``: platform set-up, synthesis,
floorplan, placement, clock tree, routing, fill and GDS, then ``signoff run`` with 8 cores and the own checks. The
clock tree is still the one of r03 and r04. The run started at 06:23 and shared the machine with r04's sign-off and,
from 07:40, with r06 and r07, so its stage times are longer than r04's.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 5 min 48 s
   * - floorplan, grid
     - about 4 min
   * - global placement, stitching, repair, detailed placement
     - about 18 min
   * - clock tree and repair
     - 6 min 54 s
   * - global routing with repair
     - 17 min 0 s
   * - detailed routing
     - 59 min 11 s
   * - fill, GDS, reports
     - 6 min 38 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - synthesized cells
     - 61,905
     - 61,897 (signoff's count)
   * - placed cells (no taps or fill)
     - 69,308 (7,015 hold buffers)
     - 69,146 (6,992 hold buffers)
   * - SLVT share
     - 0.66%
     - 0.52% (357 cells)
   * - global route overflow
     - 0
     - 0; M2 35.0%, M3 29.2%, M4 25.0%, M6 22.7% used
   * - router markers after detailed routing
     - 0
     - 0
   * - worst setup slack after global-route repair, flow's own view
     - +0.02 ps (kit table)
     - +0.05 ps (fitted table)
   * - setup at SS, signoff
     - -1.5 ps, 2 endpoints
     - -25.3 ps, 59 endpoints, -580 ps in all
   * - det_clk port skew at SS, signoff
     - 106.7 ps
     - 90.2 ps (limit 58.8)
   * - worst clock-pin slew at TT, signoff
     - 111.7 ps, 22 pins
     - 143.7 ps, 22 pins (limit 60)
   * - data slew, signoff ``electrical``
     - passes
     - passes

Diagnosis
---------

The setup miss is again the restart fanout of ``u_bmu.e3_sos`` into the ACS::

    fail setup/func/SS: -0.025303 ns (at least 0), u_bmu.e3_sos$_DFF_P_/QN to u_acs.e4_runner[18]$_DFF_P_/D;
      59 of 12550 endpoints miss, by 0.5804 ns in all

With the same netlist, r04 reached -1.5 ps. Repair after global routing started from -72.7 ps in r04 (kit layer
table) and from -53.8 ps in r05 (fitted table), and both stopped at zero in their own view. The fitted table is not
the cause by itself: on the 1,000 worst paths the data-path delay after global routing agrees with extraction within
1.09% on average and 4.32% at worst. The stage table below shows the loss between global and detailed routing
(-0.7 ps, then -25.3 ps). The worst path's launch flop sits behind the BMU's E3 clock gate and 80 ps of delay
buffers, later than its capture flops, so a change of clock arrival after detailed routing lands on it in full; this
has not been traced yet. From 3d4b71c setup repair keeps a 10 ps margin (r07).

The clock failures are those of the old tree, as in r04.

Own checks
----------

The own checks ran after ``signoff``, on the same final database.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-floorplan-routed``
     - passes: outline 2.0000, 45.97% at the floorplan, bus stages whole (289 and 290 flops), signals on M2 to M7,
       18 chains of at most 350 flops, 6 synchronizers whole
   * - ``check-vt-final``
     - passes: 357 of 69,138 cells SLVT (0.52%)
   * - ``scan-shift``
     - passes: 18 of 18 chains (126 to 348 flops) shift their pattern out after exactly their length, 181 s
   * - ``scan-shift-fails``
     - fails the broken netlist on both chains, as it must
   * - ``rc-correlation``
     - passes: 1,000 paths, mean error 1.09%, worst 4.32%
   * - ``rc-correlation-fails``
     - fails the table scaled by 1.5 (12.40% mean, 35.90% worst), as it must
   * - ``stage-margins``
     - fails: placement -37.3 ps less 45 (passes), clock tree -5.1 ps and global route -0.7 ps with no margin, against
       -25.3 ps signed off
   * - ``stage-margins-fails``
     - did not see its check fail on the placement row: with no margins, placement (-37.3 ps) lay below sign-off in
       r05, so the failing input leaned on the run's data. It now gives every stage a margin of -100 ps and requires
       every row to fail, which it does on r05's databases.
   * - ``xcheck``, ``xcheck-fails``
     - passes (201 checks, no unknown control output); fails the RTL whose output valid bit has no reset, as it must

The stage margins of ``flow/stage_margins.tcl`` came from r03, where the clock-tree and global-route views read below
sign-off. In r05 both read about 20 ps above it, so the check fails. The margins stay as they are until the cause is
traced; the miss stands in ``signoff/pending``.
