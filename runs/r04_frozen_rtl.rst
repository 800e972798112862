r04: the RTL of edf66ba through the old clock tree
==================================================

The RTL of edf66ba (tail reliability from the final metric margin, resets asserted through the synchronizers) with
the back-end hooks of r03 and ``SLEW_MARGIN = 30`` for repair after global routing, run by ``make final`` in the
working tree with 8 threads and signed off in full (``signoff run -j 4``). The layer table was still the kit's.

The first start of this run took the die of the first freeze (252.72 x 126.36 um) as a fixed outline, which gave
44.76% at the floorplan: the new netlist came out 4,366 cells and 431 um2 smaller than that of c90b2cc, although the
RTL grew (a coarse Yosys count rose from 7,882 to 7,981 cells), so the mapping of ABC moved. The run was stopped
after the floorplan, and the outline was derived again from the new netlist at 46%.

.. image:: r04_routed.png

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis
     - 4 min 46 s
   * - floorplan, grid
     - about 4 min
   * - global placement, stitching, repair, detailed placement
     - about 14 min
   * - clock tree and repair
     - 6 min 31 s
   * - global routing with repair
     - 22 min 49 s
   * - detailed routing
     - 50 min 6 s
   * - fill, GDS, reports
     - 5 min 22 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - synthesized cells
     - 66,271
     - 61,905
   * - outline, starting utilization
     - 252.72 x 126.36 um, 46.19%
     - 249.48 x 124.74 um, 45.96%
   * - placed cells (no taps or fill)
     - 72,241 (6,197 hold buffers)
     - 69,308 (7,015 hold buffers)
   * - SLVT share
     - 0.43%
     - 0.66% (455 cells)
   * - global route overflow
     - 0
     - 0; M2 36.6%, M3 30.4%, M4 26.1%, M6 19.3% used
   * - router markers after detailed routing
     - 0
     - 0
   * - setup at SS, signoff
     - +6.2 ps
     - -1.5 ps, 2 of 12,550 endpoints
   * - hold at FF, signoff
     - +9.4 ps
     - passes
   * - det_clk port skew at SS, signoff
     - 78.5 ps
     - 106.7 ps (limit 58.8)
   * - worst clock-pin slew at TT, signoff
     - 108.8 ps, 21 pins
     - 111.7 ps, 22 pins (limit 60)
   * - data slew, signoff ``electrical``
     - 389.8 ps, 14 pins over 320
     - passes

Diagnosis
---------

Data slew is closed by the 30% margin of repair after global routing. The one setup miss is the path that was
worst in r03 as well::

    fail setup/func/SS: -0.00151 ns (at least 0), u_bmu.e3_sos$_DFF_P_/QN to u_acs.e4_runner[21]$_DFF_P_/D;
      2 of 12550 endpoints miss, by 0.002197 ns in all

``e3_sos`` selects the restart metrics of all eight states, and its buffer tree (five buffers, up to 67 loads) takes
310 ps before the ACS compare. Its launch flop sits behind the BMU's E3 clock gate and the tree's delay buffers,
80 ps later than the capturing ACS flops. The flow's own view after the tree read +0.9 ps on it, so repair stopped
at zero. From 3d4b71c the repair after the tree and after global routing keeps a 10 ps setup margin (run r07).

The clock failures are those of r03, with the old tree: the 15 ungated ``det_clk`` port registers arrive 80 to
107 ps after the mean, and the reset synchronizers' first stages and a few handshake flops hang on bare stubs. The
tree of 10a4ddf adds leaf buffers and balances the port registers (runs r06 and r07).

Not checked in this run: the project's own checks on the routed database, which came in later commits and run in
r05.
