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

With the same netlist, r04 reached -1.5 ps. Repair after global routing started from -72.7 ps in r04 and from
-53.8 ps in r05, and both stopped at zero in their own view, so the fitted layer table reads these paths about
20 ps faster than the kit's table, and about 25 ps faster than extraction. The fit (``scripts/fit_layer_rc.tcl``) is a
least-squares fit of every net's extracted R and C to its global-route layer lengths. It is dominated by the many
short nets and lowered the capacitance of M2 by 14%, while the critical paths run long M2 and M3 wires. The stage-margin
check reports the same gap (below).

The clock failures are those of the old tree, as in r04.

Own checks
----------

The own checks ran after ``signoff``, on the same final database.
