r01: first placement, 8 predictor sets
=======================================

The full RTL at ``PREDICTOR_SETS = 8`` was taken through synthesis, floorplan, grid, scan replacement and global
placement at 850 MHz with ``make ci-flow`` (8 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - flat synthesis
     - 70,275 cells, 6,298 flops, 124 clock gates, 8 SRAMs
   * - cell area after scan replacement
     - 8,934 um2
   * - die, core
     - 258.12 x 129.06 um, 253.80 x 124.74 um
   * - utilization at the floorplan
     - 45.97%
   * - placed cells
     - 68,350, no SLVT
   * - det_clk worst slack after placement and repair
     - +47.6 ps

An earlier run of the same evening had -1.74 ps after global placement on ``u_regs`` read multiplexing into
``rdata_hold``; that logic was restructured in ``sova_regs`` before this run. The five worst paths now run from
``u_acs.e4_metric`` through the runner-up difference, shift and clip into ``u_rex`` reliability registers (about 19
stages, 1,060 ps).

The run decided the sizing. Both legal counts lie above the specification's 50,000, and 4 sets, which drops about
5,500 cells of filter bank, is nearer. ``PREDICTOR_SETS`` was set to 4 for r02.

Not run: clock tree, routing, sign-off. Hold was not judged with ideal clocks.
