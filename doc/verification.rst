Verification
============

The detector is verified against a bit-exact Python model (``model/``) that follows the specification. The model
writes each test case as a command stream (table writes, register writes, samples, idle gaps) with the LLR pairs
and status counters it expects. The self-checking testbench ``tb/tdmr_sova_tb.sv`` was written from
``interface.rst`` and ``specification.rst`` and replays those cases through the ports, with its own random gaps and
stalls, resets and background APB and fabric-bus traffic.

Runs
----

``design.json`` lists twelve runs. All of them pass under ``signoff run --only lock,design,bench``; together they take
about 3.5 s of simulation.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it adds
   * - ``workload``
     - 5 sectors of 1,024 samples in one zone, a zone change, a rewrite of the loaded zone, a scale change
     - source and sink never stall; prints ``FIGURE llr_bits_per_kcycle`` and ``FIGURE latency_cycles``
   * - ``stalls +seed=1``
     - stress
     - random source gaps and sink stalls, a 72-cycle sink stall across a sector end
   * - ``short``
     - sectors of 1, 2, 16, 17 and 18 samples, back-to-back runs of 1- and 2-sample sectors
     - drain spacing and exact ``smp_ready`` stalls
   * - ``framing``
     - cuts, samples outside a sector, a cut into another zone
     - counters cleared mid-case
   * - ``fullscale``
     - weights of 255, extreme levels and samples
     - branch-metric and square saturation, 65 metric wraps, ties everywhere
   * - ``scaling``
     - one data set at ``LLR_SCALE`` 0, 2, 5 and 7
     -
   * - ``random``
     - three zones, random sector lengths and flags, ``CONTROL.RELOAD``, three noisy sectors
     - competing paths that stay apart deep into the exchange rows
   * - ``det_reset``, ``apb_reset``, ``fab_reset``
     - short, fullscale, stress
     - each reset alone in mid-traffic, asserted just before an edge; an access in the first cycle after release
   * - ``tables``
     - scaling
     - table write and read-back, loader against a waiting APB access, every ``apb_pslverr`` case
   * - ``stalls +seed=2 +case=random``
     - random
     - the random case under stalls

On every run the bench compares each LLR pair with the model, reads ``SECTORS`` and ``ERRORS`` at the end, predicts
``smp_ready`` on every detector edge, checks the 32-sample in-flight limit, the 24-cycle latency of every pair with
no gap or stall, the 5-cycle zone load, that ``llr_valid`` holds its pair until taken, that every fabric beat leaves
two ``fab_clk`` cycles later, and that no control output is unknown after reset.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - ``bench_llr_bits_per_kcycle``
     - 2000 (goal at least 2000)
     - ``signoff run --only bench``
   * - ``bench_latency_cycles``
     - 24 (goal at most 24)
     - ``signoff run --only bench``
   * - line and branch coverage
     - 99.0%, 98.9% (bar 90%)
     - ``signoff run --only coverage``
   * - mutants caught
     - 30 of 30 overall, 18 of 20 in control logic (bars 85% and 70%)
     - ``signoff run --only mutants``
   * - hard-decision error rate of the model on the workload
     - 2.1e-3 main, 1.7e-3 adjacent
     - ``model/test_model.py``

Known weaknesses
----------------

Two mutants of the control draw survive, and no legal input sequence can show them:

* ``sova_apb.sv``, the read-data capture enable inverted (``done`` in ``done & ~op_write``). The detector side loads
  the read data at the edge that raises the acknowledge and holds it until a new request, so the data is the same
  whether it is captured one ``pclk`` edge before ``done`` or at it. Only a ``det_rst_n`` pulse shorter than one
  ``pclk`` cycle, or ``scan_en`` toggled mid-access, could change it, and the interface rules out both.
* ``sova_input.sv``, the synchronous reset of the ``count_cut`` pulse removed. The pulse can differ only at the first
  edge of the synchronized reset, and it is cleared again at the next edge, while the counter it feeds is still held
  in reset, because ``det_rst_n`` lasts at least three cycles.

Four-state behaviour after reset is checked separately by ``make xcheck`` (Icarus, from X at power-up), which
``make xcheck-fails`` shows failing on a copy of the RTL whose output valid bit has no reset.

On the first routed layout (run r03) the bench also passed on the synthesized and the final netlist from three
random starts and from all ones (``gatesim``, 24 runs), the final netlist was proved equal to the synthesized one and
to the RTL, and the crossing structure was accepted with the stitched chains. Not yet written: the scan shift
simulation that flushes a pattern through every chain of the final netlist.
