r07: the balanced tree with a 10 ps setup margin
================================================

As r06 (the placement of r05, the clock tree of 10a4ddf, ORFS stage calls with 8 threads), with the setup repair
margin of 3d4b71c. The final database had the nine nets that shared a name with a buffer renamed (``_net`` appended)
by a one-off script before ``signoff run -j 8 --record``, since the stem fix (2c01090) came after the run's clock
tree. The sign-off was stopped after 42 minutes, when the session ended, so ``clocks``, ``drc``, ``mutants`` and
``record`` did not report and ``runs/signoff.csv`` was not written.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
     - r07
   * - setup at SS, signoff
     - -25.3 ps, 59 endpoints, -580 ps in all
     - -18.2 ps, 40 endpoints
     - -18.8 ps, 39 endpoints, -295 ps in all
   * - hold at FF, signoff
     - +8.1 ps
     - -1.6 ps, 3 endpoints
     - -3.4 ps, 2 endpoints (``u_regs.data[8]`` to an SRAM's ``wd_in[40]``)
   * - checks that passed
     - all but slack, clocks, record
     - see r06
     - lock, placement, size, design, grid, structure, lvs, crossings, equiv, macros, bench, parasitics, corners,
       coverage, power, routing, rtl, gatesim, ir

The worst setup path is again ``u_bmu.e3_sos`` into ``u_acs.e4_runner``::

    fail setup/func/SS: -0.018797 ns (at least 0), u_bmu.e3_sos$_DFF_P_/QN to u_acs.e4_runner[5]$_DFF_P_/D;
      39 of 12550 endpoints miss, by 0.2952 ns in all

A 10 ps repair margin bought about 6 ps against r05. The restart select drives all eight states' metric inputs
through a five-level buffer tree from one flop, and its launch clock comes 80 ps after the capture clock, so the
next step is in the RTL: one copy of the ``e3_sos`` register for each pair of states in the BMU, which splits the
fanout before the tree (reason: this report line). The hold misses sit on the SRAM write-data pins, whose clocks the
new tree shifted; the SRAM clock buffers must follow the moved register branch.
