r02: placement at 4 predictor sets
==================================

Commit c90b2cc with ``PREDICTOR_SETS = 4``, ``make ci-flow`` (8 threads), then ``signoff run --early`` on the placed
database.

.. image:: r02_placed.png

.. list-table::
   :header-rows: 1

   * - Figure
     - r01 (8 sets)
     - r02 (4 sets)
   * - flat synthesis, cells
     - 70,275
     - 66,271
   * - flops
     - 6,298
     - 5,874
   * - die
     - 258.12 x 129.06 um
     - 252.72 x 126.36 um
   * - utilization at the floorplan
     - 45.97%
     - 46.19%
   * - placed cells
     - 68,350
     - 64,489
   * - det_clk worst slack, global placement
     - +47.6 ps
     - +70.1 ps
   * - det_clk worst slack, after detailed placement
     -
     - +65.4 ps

Worst path after detailed placement (flow report ``3_detailed_place.rpt``)::

  Startpoint: u_acs.e4_metric[79]$_DFF_P_
  Endpoint: u_rex.adj_rel[1][199]$_DFF_P_
      ...  507.29 v _080736_/Y (XNOR2x2_ASAP7_75t_L)     runner-up minus survivor, sign
      ...  796.23 v _080824_/Y (AND2x2_ASAP7_75t_L)      shift and clip of delta
      ...  857.91 v place8557/Y (BUFx5_ASAP7_75t_L)       delta to 13 loads
      ... 1044.50 ^ u_rex.adj_rel[1][199]$_DFF_P_/D       min(rel, delta) into the row
                                 65.36   slack (MET)

The ACS recursion itself is not among the worst paths. The delta path fans out to every entry of its state's row,
which is why placement buffers it. The floorplan check passed every item (outline 2.0000, 46.19% against 46% +/- 0.5,
four MY/R0 pairs, 750 pins on their edges, bus bits ascending, every flop a scan flop); its failing test caught all
four planted faults. Chains were not stitched, so the check reported them as not yet checkable.

The filter bank shrank less than the unit-level estimate (4,000 cells rather than 5,500), since flat synthesis had
already shared part of it. The placed count still lies 29% above the 50,000 estimate; the register exchange and the
ACS are the units above their planned size (see the specification's sizing section).

Not run: clock tree, routing, sign-off. Hold was not judged with ideal clocks.
