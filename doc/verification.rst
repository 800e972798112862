Verification
============

The detector is verified against a bit-exact Python model (``model/``) that follows the specification. The model
writes each test case as a command stream (table writes, register writes, samples, idle gaps) with the LLR pairs
and status counters it expects. The self-checking testbench ``tb/tdmr_sova_tb.sv`` was written from
``interface.rst`` and ``specification.rst`` and replays those cases through the ports, with its own random gaps and
stalls, resets and background APB and fabric-bus traffic.

Runs
----

``design.json`` lists twelve runs, the most that sign-off accepts, so a run may play several tests one after the other
(``+test=short,framing,drops``). Every domain is reset between two tests of a run. All twelve runs pass on the RTL of
commit 0354cab under ``make bench NUM_CORES=4``, which is ``signoff run --only lock,design,bench,coverage,mutants``,
and in the release runs r12, r14 and r15 (``make signoff`` on a49b484, 37814a1 and 1116a7d, whose RTL and bench are
those of 0354cab). Together they took 2.8 s of simulation in r12, 2.7 s in r14 and 3.2 s in r15 (signoff's
``rtl_simulation_s``).

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - Case
     - What it adds
   * - ``workload``
     - ``workload``
     - 5 sectors of 1,024 samples in one zone, a zone change, a rewrite of the loaded zone, a scale change
     - source and sink never stall, and zone sets load at the first start after reset, at the zone change and after
       the rewrite, which the run checks; prints ``FIGURE llr_bits_per_kcycle`` and ``FIGURE latency_cycles``, the
       largest latency of any pair, from the edge that took its sample to the edge that took the pair
   * - ``stalls``
     - ``stalls +seed=1``, ``stalls +seed=2 +case=random``
     - stress, random
     - random source gaps and sink stalls, a 72-cycle sink stall across a sector end and another inside a sector that
       fills the 32-sample in-flight limit
   * - ``short``
     - ``short,framing,drops``
     - sectors of 1, 2, 16, 17 and 18 samples, back-to-back runs of 1- and 2-sample sectors
     - drain spacing and exact ``smp_ready`` stalls
   * - ``framing``
     - ``short,framing,drops``
     - cuts, samples outside a sector, a cut into another zone
     - counters cleared mid-case
   * - ``drops``
     - ``short,framing,drops``
     - runs of 1 to 100 samples without ``smp_sos`` outside a sector, with random data, zones and ``smp_eos``, between
       sectors of two zones, and a cut
     - 437 dropped samples, which never count as in flight, and a drop run with an idle gap inside it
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

These checks were seen to fail on the RTL of c90b2cc, before the reset synchronizers were moved in front of the port
registers at edf66ba, for example ``fbus_out_valid changed 1.866 ns after a fab_clk edge`` and ``ID read ending at
edge 1 after presetn: pready 0``. ``reset_live`` fails on a copy of ``sova_input`` that counts dropped samples in flight
(``smp_ready is 0, expected 1``), and ``zone_gapless`` on one that bypasses the skid register (``pair 101 is sos 1
eos 0 adj 31 main 31, expected sos 1 eos 0 adj 31 main -31``).

Figures
-------

The figures below come from the release run r15 (``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` on 1116a7d,
whose RTL, bench and model are those of 0354cab), except the model's error rate, which ``make model-test`` gives on
the same model. The release runs r12 (a49b484) and r14 (37814a1), on the same RTL, bench and model, gave the same
bench, coverage, mutant and four-state figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - ``bench_llr_bits_per_kcycle``
     - 2000 (goal at least 2000)
     - ``make signoff``, run ``workload``
   * - ``bench_latency_cycles``
     - 29 (goal at most 24, missed): the first two pairs of each of the three sector starts that load a zone set.
       The other 9,210 pairs take 24.
     - r26 (``make signoff`` on a clean checkout of 20372b7; r25 gave the same), run ``workload``
   * - line coverage
     - 100.0%, 423 of 423 lines (bar 90%)
     - ``make signoff``, check ``coverage``
   * - branch coverage
     - 99.5%, 190 of 191 branches (bar 90%)
     - ``make signoff``, check ``coverage``
   * - mutants caught, whole draw
     - 30 of 30 (bar 85%)
     - ``make signoff``, check ``mutants``
   * - mutants caught, control draw
     - 18 of 20, one more proved equivalent and replaced (bar 70%)
     - ``make signoff``, check ``mutants``
   * - four-state checks after reset
     - 201, no unknown control output
     - ``make xcheck``
   * - hard-decision error rate of the model on the workload
     - 2.06e-3 main (19 of 9,216 bits), 1.74e-3 adjacent (16 of 9,216)
     - ``make model-test``

The one branch that no run reaches is the ``else`` of ``else if (!ack)`` in the ``START`` state of ``sova_apb``
(line 128), where a new access would find the acknowledge of the one before still high.

Known weaknesses
----------------

Two mutants of the control draw survive (numbers 107 and 110 in ``mutants.csv``), and no legal input sequence can
show them:

* ``sova_apb.sv``, the read-data capture enable inverted (``done`` in ``done & ~op_write``). The detector side loads
  the read data at the edge that raises the acknowledge and holds it until a new request, so the data is the same
  whether it is captured one ``pclk`` edge before ``done`` or at it. Only a ``det_rst_n`` pulse shorter than one
  ``pclk`` cycle, or ``scan_en`` toggled mid-access, could change it, and the interface rules out both.
* ``sova_apb.sv``, ``state == IDLE`` stuck at 1 in ``start``. Outside ``IDLE`` the extra starts only load the
  crossing's address and data registers, or the staging register, again from the access in progress. APB4 holds
  ``apb_paddr``, ``apb_pwrite`` and ``apb_pwdata`` stable until the access completes, so they load the same values.

The removed synchronous reset of the ``count_cut`` pulse (number 108), a survivor before the reset synchronizers were
moved in front of the port registers, is proved to change no output.

No mutant of the draw falls in the start flag copies of the BMU lanes (commit 0354cab). We tried them by hand on a
copy of the RTL with all twelve runs. The copy of any one lane stuck at 0 fails at least 8 of the 12 runs, and stuck
at 1, inverted, or taken from E2 instead of E3, it fails all 12. A copy loaded at every clock edge instead of behind
its lane's clock gates passes every run, because it holds the same flag at every valid step. Such a change only costs
power.

Four-state behaviour after reset is checked separately by ``make xcheck`` (Icarus, from X at power-up), which
``make xcheck-fails`` shows failing on a copy of the RTL whose output valid bit has no reset
(``tests/cases/xcheck_unreset_valid.patch``). Both passed on 0354cab and in r12, r14 and r15. ``make vectors-check``
confirms that the nine committed cases in ``tests/cases/`` are exactly what ``model/gen_cases.py`` writes, and
replays each through the model.
It passed on 0354cab once the hand-written inputs of the failing tests in the same folder (``*.tcl``, ``*.patch`` and
``*.mk``) were all left out of the comparison.

Netlists
--------

The ``gatesim`` check of ``signoff`` plays every one of the twelve runs on the synthesized netlist and on the final
netlist, from three random starts and from all ones, with the Liberty cells at zero delay. It is part of the whole
sign-off (``make signoff``), not of ``make bench``. The bench has had its twelve runs since commit 0c9fcfc, so
``reset_live``, ``reset_edges``, ``zone_gapless`` and ``gapless`` are among them.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Netlist checks
   * - r03
     - c90b2cc
     - ``gatesim`` passed on both netlists with the bench of that time, which had none of the four runs above. The
       final netlist was proved equal to the synthesized one and to the RTL (``equiv``).
   * - r05
     - edf66ba
     - ``gatesim`` passed with the present bench, and ``equiv``, ``structure`` and ``crossings`` passed.
       ``make scan-shift`` shifted a pattern through all 18 chains (126 to 348 flops) of the final netlist, each out
       after exactly its length (181 s). ``make scan-shift-fails`` failed a copy with one APB flop's scan enable tied
       low and one fabric bus flop's scan input tied high, as it must.
   * - r07
     - edf66ba
     - ``gatesim`` and ``equiv`` passed. The sign-off was stopped before ``clocks``, ``drc``, ``mutants`` and
       ``record`` reported.
   * - r10
     - 0354cab
     - ``gatesim``, ``equiv``, ``structure`` and ``crossings`` passed. ``make scan-shift`` shifted all 18 chains (126 to
       349 flops), and ``make scan-shift-fails`` failed its broken copy.
   * - r11
     - 0354cab
     - as r10, with the 10 ps hold margin and its smaller hold-buffer count (98 s for the scan shift).
   * - r12
     - 0354cab
     - ``gatesim``, ``equiv``, ``rtl``, ``structure`` and ``crossings`` passed. On the chains re-stitched in clock-leaf
       order, ``make scan-shift`` shifted all 18 (126 to 349 flops, 75 s) and ``make scan-shift-fails`` failed its
       broken copy. The chain check ran as ``check-floorplan-routed`` (now ``check-floorplan-final``) and found 18
       chains in one domain each with 6 synchronizers whole. The ECO copied the routed database unchanged, so that
       check saw the final chains.
   * - r14
     - 0354cab
     - as r12, with the clock-gate buffers. ``gatesim``, ``equiv``, ``rtl``, ``structure`` and ``crossings`` passed,
       ``make scan-shift`` shifted all 18 chains (86 s) and its failing test failed, and ``check-floorplan-final`` read
       the final database.
   * - r15
     - 0354cab
     - as r14. The ECO added 4 hold buffers to the routed database. ``gatesim``, ``equiv``, ``rtl``, ``structure`` and
       ``crossings`` passed, ``make scan-shift`` shifted all 18 chains (126 to 349 flops, 68 s) and its failing test
       failed, and ``check-floorplan-final`` found the 18 chains of the final database in one domain each with 6
       synchronizers whole.
   * - r20
     - 0354cab
     - as r15, with the 57 spare groups. ``gatesim``, ``equiv``, ``rtl``, ``structure`` and ``crossings`` passed and
       reported no spare. ``make scan-shift`` shifted all 18 chains (126 to 349 flops, 81 s) with the 114 spare flops
       off the chains, and its failing test failed.
   * - r23
     - 0354cab
     - as r20, from the renumbered flow. ``gatesim``, ``equiv``, ``rtl``, ``structure`` and ``crossings`` passed.
       ``make scan-shift`` shifted all 18 chains (126 to 349 flops, 91 s) with the 114 spare flops off the
       chains, and its failing test failed.

The scan shift simulation is ``scripts/scan_shift.py`` with ``tb/scan_shift_tb.sv``. It traces every chain through
the final netlist and shifts a walking one, a walking zero and a random stream into all chains at once in Icarus, with
``scan_en`` high, the resets released and every clock at 10 ns. Each chain must give its stream back at ``scan_out``
after exactly as many cycles as it has flops, with the polarity of its inverting stages, and every scan flop but the
spares must lie on a chain.

The chains are re-stitched in clock-leaf order after the clock tree (``flow/scan_restitch.tcl``), so the scan shift
simulation and the chain check of ``make check-floorplan-final`` are what show that the final chains still hold
every flop once, in one domain, with each synchronizer pair adjacent.

Own checks
----------

``make signoff`` runs ``signoff`` and then the project's own checks, whatever the verdict, and fails when any of them
fails. Each check has a twin that must fail on a broken input from ``tests/cases/``. In the release run r23 ``make
signoff`` ended ``SIGNOFF PASS tdmr_sova: 28 passed``, with ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable
(``record`` writes the figures to ``runs/signoff.csv`` under ``--record`` and compares nothing). Every own check passed, every twin failed as it must, and
``make`` ended without an error, 158.5 minutes after it started. ``make
handoff`` ran beside it on the same database. ``make hold-buffers`` and ``make analyses`` ran on r21, whose final
layout, netlist and GDS are r23's.

.. list-table::
   :header-rows: 1

   * - Check
     - r23 result
     - Broken input of the twin
     - Twin in r23
   * - ``check-utilization``
     - 45.93% on the frozen outline (44% to 48%)
     - half the core (``die_area_half.mk``)
     - 93.53%, failed
   * - ``check-floorplan-final``
     - every rule passed on the final database, the 114 spare flops counted apart
     - ``check-floorplan-fails`` (``break_floorplan.tcl``) runs in CI on the placed database
     - not run
   * - ``check-vt-final``
     - 591 of 67,078 cells SLVT, 0.88% (cap 32%)
     - ``check-vt-fails`` (``break_vt.tcl``) runs in CI on the placed database
     - not run
   * - ``scan-shift``
     - 18 of 18 chains, 91 s
     - one APB flop's scan enable tied low, one bus flop's scan input tied high (``break_scan_shift.tcl``)
     - 5,649 of 5,937 flops on a chain, failed
   * - ``rc-correlation``
     - 1,000 paths, mean 0.99%, worst 3.55%
     - layer table at 1.5 times the fit (``layer_rc_scaled.tcl``)
     - mean 12.06%, worst 23.83%, failed
   * - ``stage-margins``
     - every stage less its margins at or below sign-off's +29.600 ps setup and +9.162 ps hold at FF, and
       sign-off's +7.942 ps hold at SS keeps the 6 ps for the chip
     - margins of -100 ps (``stage_margins_negative.tcl``), and stages exactly at their margins
       (``stage_margins_equal.tcl``)
     - failed at every stage, and passed the equal stages
   * - ``xcheck``
     - 201 checks, no unknown control output
     - output valid bit without reset (``xcheck_unreset_valid.patch``)
     - 201 of 201 checks saw an unknown, failed
   * - ``clock-report``
     - every branch, port register and interface at SS and FF, the tied spare flops and clock gates listed apart
     - tree-stage database with one SRAM clock pin and the ACS step gate's clock cut (``break_clock_tree.tcl``)
     - failed on both cuts
   * - ``check-spares``
     - 57 complete groups at their planned places, locked and ``dont_touch``, 1,767 inputs on their ties, none of 741
       outputs read, no spare flop among the 5,937 chained flops, 66,223 logic cells with the farthest 16.20 um from a
       complete group (99th percentile 15.82 um, none over 20 um)
     - group g05 moved 2 um, ``spare_g10_nand2/A`` on a logic net, group g20 removed (``break_spares.tcl``)
     - failed on all three, and on 1,523 cells over 20 um
   * - ``spare-plan-check``
     - ``flow/spares.csv`` equal to the generator's plan from the floorplan database
     - the plan with one spare moved by a site
     - failed
   * - ``fingerprint``
     - 165,445 instances, sha256 ``b09462aa...``, the same in r21, r22 and r24
     - the instance list with one filler moved by a site
     - 1 instance differs, failed
   * - ``power-split`` (``make analyses``)
     - block table for the chip level with each SRAM at 2.5 mW (an estimate), spares as a class of their own
     - workload table with one SRAM's leakage unreadable, and no table (``break_power_table.tcl``)
     - failed on both

CI runs ``check-spares-placed`` and its twin on the placed database, with ``spare-plan-check`` and its twin.

``make stage-margins`` compares every stage from placement to the ECO, less its setup margin at SS and its hold
margin at FF, with sign-off's setup and hold, all as integers of femtoseconds, and fails when sign-off hold is below
the 6 ps kept for the chip. The second case of its twin puts every stage exactly its margin above sign-off, within a
femtosecond as the sessions and sign-off report them, with sign-off hold exactly 6 ps, and the check must pass. The
earlier comparison of a rounded stage slack in ps with sign-off's slack converted from ns failed that case (17.196
against 17.195999999999998).

``make hold-buffers`` classed the 1,798 hold buffers of the tree stage and the 3,157 of the final database in r21
(r20: 2,357), 1,888 of them on the fabric bus data inputs. Its twin ``hold-buffers-fails`` was not run in r21.
