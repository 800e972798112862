r03: first run to GDS
=====================

The RTL of c90b2cc (4 predictor sets) with the back-end hooks of 43bc91a: scan stitching after global placement,
the clock tree from ``flow/clock_tree.tcl``, post-tree repair at the slow and fast corners, global and detailed
routing on M2 to M7, fill and GDS. ``make`` with 8 threads. ``signoff`` then ran on the routed database
(``-D stage=routed --only timing,placement,macros,grid,routing,antenna``) and, in full, on the final one.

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

Diagnosis and next fixes:

* ``grid``: the routed database misses ``global_connect`` after the cells that repair and fill added; the final stage
  must run it before the database is written.
* ``electrical``: 14 pins over the 320 ps slew limit at SS; a ``repair_design`` round in an ECO stage on the routed
  database, then incremental routing.
* Timing closes at every corner in both modes with extracted parasitics, with little margin on the ``e3_sos``
  restart select; duplicating that flag in the BMU's E3 register would give margin if a later change costs delay.

Not run in this record: the scan shift simulation, the flow correlation and the stage-margin table.
