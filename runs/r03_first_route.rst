r03: first run to GDS
=====================

The RTL of c90b2cc (4 predictor sets) with the back-end hooks of 43bc91a: scan stitching after global placement,
the clock tree from ``flow/clock_tree.tcl``, post-tree repair at the slow and fast corners, global and detailed
routing on M2 to M7, fill and GDS, with 8 threads. ``signoff`` then ran on the routed database
(``-D stage=routed --only timing,placement,macros,grid,routing,antenna``) and, in full, on the final one.

Fill stopped at first with ``DPL-0050 No fillers found for SLVTN``, because repair had left SLVT cells. The filler list
was extended (7124779), and the steps after detailed routing (fill, final report, GDS) were run by hand with the
commands of the ``route`` and ``final`` targets, to keep the 64 minutes of routing. So this GDS did not come from one
``make`` invocation; the next run does.

.. image:: r03_routed.png

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 4 min 25 s
   * - floorplan, grid
     - 4 min 7 s
   * - global placement, stitching, repair, detailed placement
     - 14 min 10 s
   * - clock tree and repair
     - 6 min 2 s
   * - global routing with repair
     - 11 min 54 s
   * - detailed routing
     - 52 min 26 s
   * - fill, GDS, reports
     - 5 min 51 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 (placement)
     - r03
   * - placed cells
     - 64,489
     - 72,241 (6,197 of them hold buffers)
   * - SLVT share
     - 0%
     - 0.43% (312 cells)
   * - global route overflow
     -
     - 0; M2 35.4%, M3 29.2%, M4 24.5%, M6 23.0% used
   * - router markers after detailed routing
     -
     - 0 (16,092 after the first pass)
   * - scan chains
     - not stitched
     - 18, one domain each, at most 350 flops, 6 synchronizers whole
   * - det_clk setup, signoff, SS, extracted
     - +65.4 ps (flow, ideal clocks)
     - +6.2 ps
   * - hold, signoff, FF
     -
     - +9.4 ps

Worst paths (signoff ``timing/func/SS/setup.rpt``)::

  Path Group: det_clk     | 0.0062 | Startpoint: u_bmu.e3_sos$_DFF_P_   | Endpoint: u_acs.e4_runner[34]$_DFF_P_
  Path Group: path delay  | 0.0077 | Startpoint: det_rst_n (input port) | Endpoint: llr_valid (output port)
  Path Group: fab_clk     | 0.4869 | Startpoint: fbus_in_valid          | Endpoint: u_fabric_bus.u_gate_first.u_icg
  Path Group: pclk        | 5.0939 | Startpoint: apb_paddr[5]           | Endpoint: u_apb.pready$_SDFFE_PN0P_

The worst detector path starts at the sector-start flag ``e3_sos``, which selects the restart value of all 104
metric bits inside the ACS loop; its fan-out, not the compare, sets it. The reset-to-``llr_valid`` port path is the
``set_max_delay`` bound of the port gate, against the 590 ps output budget.

Sign-off on the routed database
-------------------------------

::

  PASS  placement    4 of 4 items passed
  FAIL  grid         6 of 7 items passed
          fail pins: 220642 supply pins are on no net of their kind (global_connect ties cells that were added late)
  PASS  macros       7 of 7 items passed
  FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 14 pins over; worst _068364_/C 0.3898 ns (at most 0.32)
  PASS  parasitics   3 of 3 items passed
  PASS  slack        36 of 36 items passed
  PASS  corners      11 of 11 items passed

Whole sign-off on the final database (``build/signoff/full``, 29 minutes)
--------------------------------------------------------------------------

Passed: lock, design, bench, coverage, mutants, gatesim (24 runs on both netlists), size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack (36 items), sdc,
constrained, exceptions, goals. Not applicable: antenna (the kit has no rules), frozen, rebuilt, levels, faults.
Failed::

  FAIL  clocks       port_skew/func/SS/det_clk: 0.078467 ns (at most 0.0588), u_input.count_sector$_SDFF_PN0_/CLK
                     at 0.4307, mean 0.3522; 15 of 122 port registers over
                     port_skew/func/TT/det_clk: 0.061284 ns (at most 0.0588); 5 of 122 port registers over
                     slew/func/TT: 108.79 ps (at most 60), u_fab_reset_sync.first_stage$_DFF_P_/CLK; 21 of 5874 pins over
  FAIL  electrical   slew/func/SS: 14 pins over; worst _068364_/C 0.3898 ns (at most 0.32)
  ERROR record       runs/signoff.csv has no row for tdmr_sova: run once with --record, and commit it

A second whole run with ``--record`` gave the same verdicts and wrote ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - power, func, TT, workload
     - 53.2 mW (SRAMs 39.3 mW by the typical-only view, an estimate)
   * - static IR drop
     - 0.91% (6.4 mV), against 3%
   * - DRC, LVS
     - no marker beyond the stock classes (34,804 stock markers), LVS clean
   * - clock latency, skew (det_clk, SS)
     - 352 ps mean, 127 ps skew
   * - wire length
     - 507,655 um, M3 the most used
   * - utilization
     - 48.7% (46.19% at the floorplan)

The grid failure of the routed database does not appear on the final one, whose final step connects the supplies of
every cell.

Diagnosis and next fixes:

* ``grid`` (routed database only): supplies of the cells added by repair are connected in the final stage.
* ``clocks``: the port registers of det_clk need their leaves balanced to the tree's mean after the tree is built, and
  the short ungated branches (reset synchronizers) need leaf buffers; both belong in ``flow/clock_tree_repair.tcl``.
* ``electrical``: all 14 pins hang on one net that a BUFx5 drives into 68 loads. Extracted slews ran about 22% above
  the global-route estimate, so ``SLEW_MARGIN = 30`` is now set for repair after global routing (not yet run); an
  ECO round with ``repair_design`` on the routed database is the fallback.
* Timing closes at every corner in both modes with extracted parasitics, with little margin on the ``e3_sos``
  restart select; duplicating that flag in the BMU's E3 register would give margin if a later change costs delay.

Not run in this record: the scan shift simulation, the flow correlation and the stage-margin table.
