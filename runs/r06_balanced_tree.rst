r06: the balanced clock tree on r05's placement
===============================================

The clock tree of 10a4ddf (leaf buffers on bare stubs, port-register branches pulled to the mean arrival) on the
placed database of r05, taken through the ORFS stages from the clock tree to GDS by a script of stage calls with 8
threads (not ``make``: the placement is r05's, and the stamps of a clean checkout would have rebuilt it), then
``signoff run -j 6``. The sign-off was stopped after ``clocks`` to give its cores to r07, so ``drc``, ``gatesim``,
``mutants`` and ``record`` did not run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - placed cells
     - 69,138 (6,992 hold buffers)
     - 69,911 (7,658 hold buffers)
   * - clock tree, global route, detailed route
     - 6.9, 17.0, 59.2 min
     - 10.3, 29.7, 68.8 min (three runs shared the machine)
   * - setup at SS, signoff
     - -25.3 ps, 59 endpoints
     - -18.2 ps, 40 endpoints (``u_regs.word_half[1]`` to ``u_regs.rdata_hold[26]``)
   * - hold at FF, signoff
     - +8.1 ps
     - -1.6 ps, 3 endpoints (``u_regs.data_low[29]`` to an SRAM's ``wd_in``)
   * - det_clk port skew at SS
     - 90.2 ps, 15 of 122 over
     - 77.0 ps, 14 of 122 over (limit 58.8)
   * - worst clock-pin slew at TT
     - 143.7 ps, 22 pins over
     - met (limit 60)

Diagnosis
---------

The leaf buffers cleared every clock-pin slew. The port skew moved much less than the clock-tree stage predicted
(its own estimate after balancing was under 35 ps)::

    fail port_skew/func/SS/det_clk: 0.077012 ns (at most 0.0588), u_input.e0_valid$_SDFF_PN0_/CLK at 0.4037,
      mean 0.3267; 14 of 122 port registers over

The step hung the ungated ``det_clk`` register branch (16 port registers) from ``delaynet_29_det_clk``, 79 ps
earlier by the placement estimate, but left its buffer where the builder had placed it. The new wire from the
earlier net is long, and extracted it gives back most of the gain. The next tree must place the moved buffer next to
its new driver, or insert a driver next to it.

The new tree also named a buffer and a net alike (``clock_delay12730``), because ``insert_buffer`` numbers both from
one counter. Yosys then refused the final netlist, so ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power`` and
``ir`` stopped with an error, and 9 clock nets lost their parasitics. The stems differ from 2c01090 on.
