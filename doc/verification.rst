Verification
============

The detector is verified against a bit-exact Python model (``model/``) that follows the specification. The model
writes each test case as a command stream (table writes, register writes, samples, idle gaps) with the LLR pairs
and status counters it expects. The self-checking testbench ``tb/tdmr_sova_tb.sv`` was written from
``interface.rst`` and ``specification.rst`` and replays those cases through the ports, with its own random gaps and
stalls, resets and background APB and fabric-bus traffic.

Runs
----

``design.json`` lists twelve runs, the most that sign-off accepts, so a run may play several tests one after the
other (``+test=short,framing``). Every domain is reset between two tests of a run. All runs pass under
``signoff run --only lock,design,bench``; together they take about 5 s of simulation.

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - Case
     - What it adds
   * - ``workload``
     - ``workload``
     - 5 sectors of 1,024 samples in one zone, a zone change, a rewrite of the loaded zone, a scale change
     - source and sink never stall; prints ``FIGURE llr_bits_per_kcycle`` and ``FIGURE latency_cycles``
   * - ``stalls``
     - ``stalls +seed=1``, ``stalls +seed=2 +case=random``
     - stress, random
     - random source gaps and sink stalls, a 72-cycle sink stall across a sector end
   * - ``short``
     - ``short,framing``
     - sectors of 1, 2, 16, 17 and 18 samples, back-to-back runs of 1- and 2-sample sectors
     - drain spacing and exact ``smp_ready`` stalls
   * - ``framing``
     - ``short,framing``
     - cuts, samples outside a sector, a cut into another zone
     - counters cleared mid-case
   * - ``fullscale``
     - ``fullscale,scaling``
     - weights of 255, extreme levels and samples
     - branch-metric and square saturation, 65 metric wraps, ties everywhere
   * - ``scaling``
     - ``fullscale,scaling``
     - one data set at ``LLR_SCALE`` 0, 2, 5 and 7
     -
   * - ``random``
     - ``random``
     - three zones, random sector lengths and flags, ``CONTROL.RELOAD``, three noisy sectors
     - competing paths that stay apart deep into the exchange rows
   * - ``det_reset``
     - ``det_reset,reset_live``
     - short
     - ``det_rst_n`` just before an edge with both streams moving and a ``STATUS`` read on the crossing, the
       ``apb_pslverr`` answers in detector reset, and a first sample with ``smp_sos`` offered at the release
   * - ``reset_live``
     - ``det_reset,reset_live``
     - stress
     - ``det_rst_n`` inside a 100-sample sector whose source goes on without ``smp_sos``. The 76 samples left are
       dropped and counted with ``smp_ready`` high throughout, and the next sector (70 samples, another zone)
       gives exactly its pairs.
   * - ``apb_reset``
     - ``apb_reset,fab_reset``
     - fullscale
     - ``presetn`` during a table read on the crossing and just before a zero-wait read completes, accesses that
       start in the first to the fourth cycle after the release
   * - ``fab_reset``
     - ``apb_reset,fab_reset``
     - stress
     - beats in flight and beats presented during ``fab_rst_n``, the first beat after the release
   * - ``tables``
     - ``tables``
     - scaling
     - table write and read-back, loader against a waiting APB access, every ``apb_pslverr`` case
   * - ``reset_edges``
     - ``reset_edges``
     - workload
     - each reset asserted and released at five or four points of its clock cycle, from 10 ps before an edge to
       10 ps after one, in traffic. APB reads end at the first, second and third ``pclk`` edge after ``presetn``,
       ``presetn`` meets a ``STATUS`` read on the crossing, and LLR pairs are taken in the three edges after
       ``det_rst_n``. Each ``det_rst_n`` meets a ``STATUS`` read one ``pclk`` cycle later in the crossing than the
       one before, and the case restarts after it.
   * - ``zone_gapless``
     - ``zone_gapless``
     - stress
     - the source offers a sample at every edge across two zone loads and five drain holds, and the sink is always
       ready. Each hold parks one sample in the skid register.
   * - ``gapless``
     - ``gapless +case=lengths``
     - lengths
     - every sector length from 1 to 17 between two others, with no gap on either stream

On every run the bench compares each LLR pair with the model, reads ``SECTORS`` and ``ERRORS`` at the end, predicts
``smp_ready`` on every detector edge, checks the 32-sample in-flight limit, the 24-cycle latency of every pair with
no gap or stall, the 5-cycle zone load, that ``llr_valid`` holds its pair until taken, that every fabric beat leaves
two ``fab_clk`` cycles later, and that no control output is unknown after reset. It also checks, independently of
the model:

* ``llr_sos`` and ``llr_eos`` of every pair, and the pair count of every sector, from the samples that it took;
* the edge counts of each reset as the interface gives them: ``smp_ready`` and ``llr_valid`` low from the fourth
  ``det_clk`` edge after ``det_rst_n``, low at the third edge after the release and ``smp_ready`` high at the
  fourth, ``apb_pready`` low from the fourth ``pclk`` edge after ``presetn``, and ``fbus_out_valid`` high exactly for
  beats taken while ``fab_rst_n`` was high;
* that ``smp_ready``, ``llr_valid``, ``apb_pready`` and ``fbus_out_valid`` change only at a rising edge of their own
  clock.

These checks were seen to fail on the RTL before the reset synchronizers were moved in front of the port registers
(commit 35558f2), for example ``fbus_out_valid changed 1.866 ns after a fab_clk edge`` and ``ID read ending at edge 1
after presetn: pready 0``. ``reset_live`` fails on a copy of ``sova_input`` that counts dropped samples in flight
(``smp_ready is 0, expected 1``), and ``zone_gapless`` on one that bypasses the skid register (``pair 101 is sos 1
eos 0 adj 31 main 31, expected sos 1 eos 0 adj 31 main -31``).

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
     - 100.0%, 99.5% (bar 90%)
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
* ``sova_apb.sv``, ``state == IDLE`` stuck at 1 in ``start``. Outside ``IDLE`` the extra starts only load the
  crossing's address and data registers, or the staging register, again from the access in progress. APB4 holds
  ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` stable until the access completes, so they load the same values.

The removed synchronous reset of the ``count_cut`` pulse, a survivor before the reset synchronizers were moved in
front of the port registers, is now proved to change no output.

Four-state behaviour after reset is checked separately by ``make xcheck`` (Icarus, from X at power-up), which
``make xcheck-fails`` shows failing on a copy of the RTL whose output valid bit has no reset.

On the first routed layout (run r03) the bench also passed on the synthesized and the final netlist from three
random starts and from all ones (``gatesim``, 24 runs), the final netlist was proved equal to the synthesized one
and to the RTL, and the crossing structure was accepted with the stitched chains. Not yet written: the scan shift
simulation that flushes a pattern through every chain of the final netlist. That netlist predates the reset change,
and the runs ``reset_live``, ``reset_edges``, ``zone_gapless`` and ``gapless`` have not yet run on any netlist.
