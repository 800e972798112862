Verification
============

The detector is verified against a bit-exact Python model (``model/``) that follows the specification. The model
writes each test case as a command stream (table writes, register writes, samples, idle gaps) with the LLR pairs
and status counters it expects. The self-checking testbench ``tb/tdmr_sova_tb.sv`` was written from
``interface.rst`` and ``specification.rst`` and replays those cases through the ports, with its own random gaps and
stalls, resets and background APB and fabric-bus traffic.

The source drives ``smp_zone`` with the zone of the next sector. It names that zone once the sector's ``smp_sos``
sample is at most ``+zone_lead=N`` samples and idle cycles away (6 by default, the least with which a gap-free stream
never waits), and never before the current sector's ``smp_sos`` sample is taken. A sector shorter than the lead
therefore has the next zone named at the edge that offers its own ``smp_sos`` sample, which the interface allows. The
zone field of the case's ``smp_sos`` command says which zone the sector must take, and the bench checks that it was
given at the edge before the one that took the sample. A test can also set a sector's lead, or have another zone named
one edge before the sector's own (``cut_late``).

Runs
----

``design.json`` lists twelve runs, the most that sign-off accepts, so a run may play several tests one after the other
(``+test=short,framing,drops``). Every domain is reset between two tests of a run. The five zone-loading tests share
one run with ``zone_short`` and ``cut_late``, and ``zone_gapless``, ``gapless`` and ``drain_short`` share another. All
twelve runs pass on the RTL of 3d95c36 in the bench run on 0a9daf1 (``signoff run signoff/tdmr_sova.toml -j 6 --only
lock,design,bench,coverage,mutants``, as ``make bench`` with six cores). Together they took 3.9 s of simulation there
(signoff's ``rtl_simulation_s``). The checks took 102 s (bench), 104 s (coverage) and 211 s (mutants), 3.5 minutes
in all. The bench of 44520c6 differs only in one message, and its twelve runs pass as well (bench run on 44520c6,
``--only lock,design,bench``).

All twelve runs also pass with ``PREDICTOR_SETS`` at 8 and at 16 in the bench run on 0a9daf1 (``signoff run --only
lock,design,bench -j 6``, 17 of 17 bench items each, with ``bench_latency_cycles=24`` and ``bench_start_idle_edges=5``).
These were run outside the repository, on copies whose top-level default of ``PREDICTOR_SETS`` was changed, with cases
written by ``model/gen_cases.py --predictor-sets`` and the bench's ``ID`` value to match, since sign-off allows no
parameter override.

.. list-table::
   :header-rows: 1

   * - Test
     - Run
     - Case
     - What it adds
   * - ``workload``
     - ``workload``
     - 5 sectors of 1,024 samples in one zone, a zone change, a rewrite of the loaded zone, a scale change
     - Source and sink never stall. The starts after reset, at the zone change and after the rewrite switch to a
       spare loaded ahead of them, no start waits for ``smp_ready`` and no pair takes more than 24 cycles, all of
       which the run checks. It prints ``FIGURE llr_bits_per_kcycle`` and ``FIGURE latency_cycles``, the largest
       latency of any pair from the edge that took its sample to the edge that took the pair.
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
     - ``random +zone_lead=3``
     - three zones, random sector lengths and flags, ``CONTROL.RELOAD``, three noisy sectors
     - competing paths that stay apart deep into the exchange rows. With zones named 3 edges ahead, starts pause
       before their ``smp_sos`` sample and a cut waits in E0 for its set.
   * - ``det_reset``
     - ``det_reset,reset_live``
     - short
     - ``det_rst_n`` just before an edge with both streams moving and a ``STATUS`` read on the crossing, the
       ``apb_pslverr`` answers in detector reset, and a first sample with ``smp_sos`` offered at the release and
       taken at the ninth edge
   * - ``reset_live``
     - ``det_reset,reset_live``
     - stress
     - ``det_rst_n`` inside a 100-sample sector whose source goes on without ``smp_sos``. The 76 samples left are
       dropped and counted with ``smp_ready`` high from the eighth edge after the release on, and the next sector
       (70 samples, another zone) gives exactly its pairs.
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
     - table write and read-back, every ``apb_pslverr`` case, and loads against a waiting APB access. Before each
       of the last sectors the source names another zone during ``CONTROL.RELOAD`` and names the sector's zone
       again 2, 4, 6 and more edges into a table or ``STATUS`` read.
   * - ``reset_edges``
     - ``reset_edges``
     - workload
     - each reset asserted and released at five or four points of its clock cycle, from 10 ps before an edge to
       10 ps after one, in traffic. APB reads end at the first, second and third ``pclk`` edge after ``presetn``,
       ``presetn`` meets a ``STATUS`` read on the crossing, and LLR pairs are taken in the three edges after
       ``det_rst_n``. Each ``det_rst_n`` meets a ``STATUS`` read one ``pclk`` cycle later in the crossing than the
       one before, and the case restarts after it.
   * - ``zone_gapless``
     - ``zone_gapless,gapless,...``
     - stress
     - the source offers a sample at every edge across zone switches and five drain holds, and the sink is always
       ready. Each hold keeps ``smp_ready`` low until E0 is free.
   * - ``gapless``
     - ``zone_gapless,gapless,...``
     - lengths
     - every sector length from 1 to 17 between two others, with no gap on either stream. Five cuts into another
       zone right behind short sectors wait in E0, and a start behind a one-sample cut pauses until the set that
       the cut replaced is loaded again.
   * - ``drain_short``
     - ``zone_gapless,gapless,...``
     - drain_short
     - sectors of 1 to 16 samples, each between two sectors of 40 in one zone, and short sectors behind ones of 8
       and 13, with no gap on either stream. A sector of ``N`` samples behind one of ``A`` must hold its last sample
       in E0 for ``min(A, 17) - N`` edges and pause the next start as long, and every pair must be taken at most 24
       cycles after the edge that took its sample. It prints ``FIGURE latency_cycles``.
   * - ``load_reset``
     - ``load_reset,load_zone,...``
     - zones
     - the first start after ``det_rst_n`` with ``smp_zone`` steady: ``smp_ready`` rises at the eighth edge after
       the release, the sample is taken at the ninth and the first sector's pairs take 24 cycles. A second reset
       names another zone until the fourth edge, and the start follows the two loads.
   * - ``load_zone``
     - ``load_reset,load_zone,...``
     - zones
     - back-to-back sectors that switch zone while the sector before is still in the pipeline, one-sample
       sectors followed by another zone (the next start pauses until the spare is free and loaded), cuts into
       another zone. Every pair takes at most 24 cycles.
   * - ``load_rewrite``
     - ``load_reset,load_zone,...``
     - rewrite
     - the zone in use rewritten between its sectors, and writes to a zone that the spare already holds for the
       next start. ``STATUS`` is read after each group of writes, and the starts after them switch with no pause.
   * - ``load_reload``
     - ``load_reset,load_zone,...``
     - reload
     - ``CONTROL.RELOAD`` between sectors of one zone, before another zone and together with ``CLEAR``, each start
       after it switching with no pause and 24-cycle pairs
   * - ``zone_late``
     - ``load_reset,load_zone,...``
     - late
     - zones named 5, 4, 3, 2 and 1 edges ahead pause the start by 1 to 5 edges, and sectors of 1, 2 and 3 samples
       have the next zone named at the edge that offers their own ``smp_sos`` sample. Every start in another zone
       pauses, and no pair takes more than 24 cycles from the edge that took its sample.
   * - ``zone_short``
     - ``load_reset,load_zone,...``
     - zone_short
     - six sectors of each length from 1 to 8 samples, rising, alternating between zones 1 and 2, each zone named at
       the edge that takes the ``smp_sos`` sample before it, then sectors of 5, 1, 8, 40, 1 and 8 samples, so that
       two switching one-sample sectors are held in E0 for a drain, 4 and 16 edges. Every start switches sets and
       must wait exactly the larger of ``6 - N`` edges after a sector of ``N`` samples and that sector's hold, never
       more than the larger of 5 and the hold, with every pair within 24 cycles. It prints ``FIGURE
       start_idle_edges`` (drain holds left out) and ``FIGURE latency_cycles``.
   * - ``cut_late``
     - ``load_reset,load_zone,...``
     - zones
     - the two cuts into another zone have their zone named only at the edge before them, after a zone that
       neither set holds. Each is taken while the loader reads that zone, and must wait in E0 for its own load.

On every run the bench compares each LLR pair with the model, reads ``SECTORS`` and ``ERRORS`` at the end, predicts
``smp_ready`` on every detector edge, checks the 32-sample in-flight limit, the 24-cycle latency of every pair with
no gap or stall, that ``llr_valid`` holds its pair until taken, that every fabric beat leaves two ``fab_clk`` cycles
later, and that no control output is unknown after reset. It also checks, independently of the model:

* ``llr_sos`` and ``llr_eos`` of every pair, and the pair count of every sector, from the samples that it took;
* the edge counts of each reset as the interface gives them: ``smp_ready`` and ``llr_valid`` low from the fourth
  ``det_clk`` edge after ``det_rst_n``, ``llr_valid`` low at the third edge after the release, ``smp_ready`` high
  from the eighth when ``smp_zone`` is steady, ``apb_pready`` low from the fourth ``pclk`` edge after ``presetn``,
  and ``fbus_out_valid`` high exactly for beats taken while ``fab_rst_n`` was high;
* that ``smp_ready``, ``llr_valid``, ``apb_pready`` and ``fbus_out_valid`` change only at a rising edge of their own
  clock.

The ``smp_ready`` prediction keeps the two zone sets, their zones and currency, the loader and E0. Every kept sample
enters E0 at the edge that takes it, and ``smp_ready`` is expected high for an edge only if E0 loads at it, so it is low
for every edge at which E0 still holds a sample for drain spacing or a cut that waits for its set. A sample taken while
E0 holds one fails the bench. A table write or ``CONTROL.RELOAD`` makes the sets of its zone, or all sets, not current,
and a load under way when it arrives ends not current. The bench does not know at which ``det_clk`` edge a write reaches
the detector, so it follows every edge of the APB access as a possible one and drops each that ``smp_ready``
contradicts. At least one must be left when the write is answered. The loader reads the zone of the previous edge, four
beats from the next one, and between sectors ``smp_ready`` is set only when the zone given at that edge is current after
it. These runs show three of the loader's rules at work:

* A spare that a start switches to at edge ``T`` is read again from edge ``T+1``, also while E0 holds that start. In
  ``zone_short`` the one-sample sector of zone 2 is taken at edge 73083 with zone 1 already named. Zone 1 is read at
  edges 73084 to 73087, and the one-sample sector of zone 1 is taken at edge 73089, after 5 idle edges. In
  ``load_reset`` the one-sample sector of zone 22 taken at edge 8548 is held in E0 until edge 8565 for the drain
  ahead of it. Zone 20, named with it, is read at edges 8549 to 8552, and the start of zone 20 offered at edge 8549
  is taken at edge 8565, as soon as E0 is free.
* A load that follows another reads its first beat two edges after the other's last. In ``load_reset`` the zone
  named until the fourth edge after the release is read at edges 4 to 7, the zone named from edge 5 is read at edges
  9 to 12, and ``smp_ready`` rises at edge 13.
* A cut that waits in E0 has its own load begin once the loader is free. In ``cut_late`` zone 21, which neither set
  holds, is named at edge 87520 and the cut's zone 22 at edge 87521. The cut is taken at edge 87522 while zone 21 is
  read (edges 87521 to 87524), zone 22 is read from edge 87526, and the cut leaves E0 at edge 87532. In ``gapless``
  the one-sample cut of edge 20230 in zone 45 finds its zone loading from edge 20229 and leaves E0 at edge 20235.
  The start of zone 44 offered behind it at edge 20231 pauses while the set that the cut replaced is read again from
  edge 20235, and is taken at edge 20240.

These checks were seen to fail on the RTL of c90b2cc, before the reset synchronizers were moved in front of the port
registers at edf66ba, for example ``fbus_out_valid changed 1.866 ns after a fab_clk edge`` and ``ID read ending at
edge 1 after presetn: pready 0``. ``reset_live`` fails on a copy of ``sova_input`` that counts dropped samples in flight
(``smp_ready is 0, expected 1``), and ``zone_gapless`` on one that bypassed the skid register that the RTL had until
e8dd2de (``pair 101 is sos 1 eos 0 adj 31 main 31, expected sos 1 eos 0 adj 31 main -31``).

The bench run on 0a9daf1 fails on three earlier RTL versions, each copied in for the run and shown again with
``+verilator+error+limit`` raised so that a test goes on after its first line:

* 72dae26, the last with a skid register, which takes a sample while E0 is held and locks the spare until its start
  has left E1: 8 of the 12 runs fail.
* e8dd2de, without the skid register, whose spare stays locked while a switching start is held in E0: 2 runs fail,
  first in ``gapless`` and ``load_reset``, where ``smp_ready`` stays low longer than predicted behind a held sector.
* 6381b38, without the lock, where a start taken at the edge at which a held switching start leaves E0 still waits
  one edge in E0: the same 2 runs fail.

.. list-table::
   :header-rows: 1

   * - RTL
     - Test
     - Lines
   * - 72dae26
     - ``drain_short``
     - first ``smp_ready is 1, expected 0 (24 samples in flight, sector closed, zone 5 current, last sample in E0
       from edge 4741 to 4758, drain until edge 4765)`` and ``a sample was taken at edge 4742 while E0 holds its
       sample until edge 4758``, then ``sector 2 (40 samples) has a pair of 40 cycles from the edge that took its
       sample, more than 24`` and the same for the sectors of 40 behind the others, down to 25 cycles behind the
       sector of 16 (``FIGURE latency_cycles 40``)
   * - 72dae26
     - ``zone_short``
     - first ``smp_ready is 0, expected 1 (1 samples in flight, sector closed, zone 2 current, last sample in E0 from
       edge 8969 to 8970, drain until edge 8977)``, then ``sector 1 after a 1-sample sector held 0 edges waited 7
       edges, not 5``, 2 edges too many after the sectors of 2 to 6 samples and 1 after those of 7, and ``sector 53
       after a 1-sample sector held 16 edges waited 23 edges, not 16`` (``FIGURE start_idle_edges 23``)
   * - e8dd2de
     - ``zone_short``
     - first ``smp_ready is 0, expected 1 (7 samples in flight, sector closed, zone 1 current, last sample in E0 from
       edge 9283 to 9288, drain until edge 9295)``, then ``sector 50 after a 1-sample sector held 4 edges waited 9
       edges, not 5`` and ``sector 53 after a 1-sample sector held 16 edges waited 21 edges, not 16`` (``FIGURE
       start_idle_edges 21``). ``drain_short`` passes.
   * - 6381b38
     - ``zone_short``
     - ``smp_ready is 0, expected 1 (8 samples in flight, sector open, zone 2 current, last sample in E0 from edge
       9354 to 9355, drain until edge 9361)``, the start behind the sector held 16 edges, whose first pair then takes
       16 cycles instead of 15

``zone_short`` played on the ``workload`` case fails on 44520c6 as it must, with ``case workload: 0 starts behind a
switching one-sample sector held under 5 edges, 0 held longer`` among its lines.

On the bench of af93ae8 each zone test fails on the RTL of b014566, which loads a set after the ``smp_sos`` sample is
taken and reads ``smp_zone`` with that sample. Besides the changed reset edge (``smp_ready is 1 at det_clk edge 4 after
det_rst_n was released, expected 0``), each fails on its own subject:

.. list-table::
   :header-rows: 1

   * - Test
     - Lines on b014566
   * - ``load_reset``
     - ``the first sample after det_rst_n was taken at edge 5 after the release, not 9`` and ``the first sector
       after det_rst_n: switched 1, pairs of up to 29 cycles``
   * - ``load_zone``
     - ``sector 1 (zone 21, 40 samples) has a pair of 29 cycles across zone changes, more than 24``, ``sector 7 in
       zone 20, named with the one-sample sector before it, did not wait``, and four pairs of one-sample sectors
       detected in the next sector's zone (``pair 187 is sos 1 eos 1 adj -18 main 19, expected sos 1 eos 1 adj 17
       main 31``)
   * - ``load_rewrite``
     - ``sector 2 after a write or RELOAD: switched 1, paused 0, latency 29``, and the same for sector 5, whose zone
       the spare held when it was written
   * - ``load_reload``
     - ``sector 2 after a write or RELOAD: switched 1, paused 0, latency 29``, and the same for sectors 4 and 5
   * - ``zone_late``
     - ``sector 5 with its zone named 1 edges ahead waited 0 edges, not 5`` (and sectors 1 to 4), ``sector 8 after a
       1-sample sector did not wait for its zone``, and two one-sample sectors detected in the zone named at their
       own ``smp_sos`` edge (``pair 183 is sos 1 eos 1 adj 27 main 15, expected sos 1 eos 1 adj 31 main 31``)

Figures
-------

The bench, coverage and mutant figures below come from the bench run on 0a9daf1 (``signoff run
signoff/tdmr_sova.toml -j 6 --only lock,design,bench,coverage,mutants``), whose RTL is that of 3d95c36. ``make
vectors-check``, ``make model-test``, ``make xcheck`` and ``make xcheck-fails`` were run on the same commit. The release
runs r12, r14 and r15 measured the RTL before the spare zone set, and r25 and r26 (``make signoff`` on 20372b7)
measured its 29-cycle latency at loading starts. r30 (``make signoff`` on 87a2ff9, the RTL and bench before e8dd2de)
gave 17 of 17 bench items, 100% of lines, 99.5% of branches and every mutant caught, with ``bench_latency_cycles=24``,
and ``gatesim`` passed its 24 runs on the synthesized and final netlists. r33 (``make signoff`` on a clean checkout of
d3a7016, the RTL of 3d95c36 and this bench) gave the same bench, coverage and mutant figures as the bench run on
0a9daf1 (17 of 17 items, 455 of 455 lines, 210 of 211 branches, 30 of 30 and 19 of 20 mutants,
``bench_max_latency_cycles=24``, ``bench_start_idle_edges=5``), and ``gatesim`` passed its 24 runs on the
synthesized and final netlists of 3d95c36.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - ``bench_llr_bits_per_kcycle``
     - 2000 (goal at least 2000)
     - bench run on 0a9daf1, run ``workload``
   * - ``bench_latency_cycles``
     - 24 (goal at most 24): the largest of the 9,216 pairs, including the three starts that switch sets. 9,147
       pairs have no gap or stall and take exactly 24.
     - bench run on 0a9daf1, run ``workload``
   * - ``bench_max_latency_cycles``
     - 24 (goal at most 24), over ``workload`` (24), ``drain_short`` (24) and ``zone_short`` (24). In
       ``drain_short`` the start behind a sector of ``N`` samples pauses ``17 - N`` edges and its pairs still take
       24 cycles.
     - bench run on 0a9daf1, three runs
   * - ``bench_start_idle_edges``
     - 5, after the one-sample sectors. The starts behind sectors of 2 to 5 samples wait 4 to 1 edges, and none
       waits from 6 samples on. Behind the one-sample sectors held 4 and 16 edges for a drain the starts wait 5 and
       16 edges, of which the 16 are the drain pause and not counted.
     - bench run on 0a9daf1, run ``load_reset,...``, test ``zone_short``
   * - line coverage
     - 100.0%, 455 of 455 lines (bar 90%), every line of ``sova_loader`` and ``sova_zone_regs`` among them
     - bench run on 0a9daf1, check ``coverage``
   * - branch coverage
     - 99.5%, 210 of 211 branches (bar 90%), every branch of ``sova_loader`` and ``sova_zone_regs`` among them
     - bench run on 0a9daf1, check ``coverage``
   * - mutants caught, whole draw
     - 30 of 30 (bar 85%)
     - bench run on 0a9daf1, check ``mutants``
   * - mutants caught, control draw
     - 19 of 20 (bar 70%). Number 109 survives, and no legal input can show it (see below).
     - bench run on 0a9daf1, check ``mutants``
   * - four-state checks after reset
     - 201, no unknown control output, and the broken copy failed
     - ``make xcheck``, ``make xcheck-fails``
   * - hard-decision error rate of the model on the workload
     - 2.06e-3 main (19 of 9,216 bits), 1.74e-3 adjacent (16 of 9,216)
     - ``make model-test``

The one branch that no run reaches is the ``else`` of ``else if (!ack)`` in the ``START`` state of ``sova_apb``
(line 128), where a new access would find the acknowledge of the one before still high.

Known weaknesses
----------------

The zone checks leave these open:

* ``STATUS`` bits 0 and 1 during a load are not checked at the edge. The bench reads ``STATUS`` only once the loader
  has settled (after firmware writes in ``load_rewrite`` and ``load_reload``, in the ``tables`` hooks and at the end of
  each case), and the reads that meet a load in ``tables`` check only the reserved bits and the zone in use.
* The edge at which a table write or ``CONTROL.RELOAD`` reaches the detector is inferred from ``smp_ready``, not
  checked. A write that lands while the zone it hits is not named, and no start follows soon, leaves every edge of
  the access possible, and the bench cannot tell a write that landed late from one that landed early.
* A pair is held to 24 cycles from the edge that took its sample, pauses of ``smp_ready`` included, only in
  ``workload``, ``drain_short``, ``zone_short``, the five zone-loading tests and the closed sectors of ``cut_late``.
  Elsewhere it is held to 24 cycles only when neither stream had a gap or stall between its sample and itself.
* ``zone_short`` bounds the wait of a start behind a switching one-sample sector held for a drain only for holds of
  4 and 16 edges. Other held switching starts (in ``load_reset``, ``gapless`` and ``random``) rest on the
  ``smp_ready`` prediction alone.
* The pause ``min(A, 17) - N`` of ``drain_short`` is checked where the sector ahead left E0 at the edge after its
  last sample, with ``A`` of 40, 8 and 13. Other lengths and holds rest on the ``smp_ready`` prediction alone.
* After reset, and whenever the source names a zone before its table words are written (the first sector of every
  case, and the zones named in the ``tables`` sweep), the loader reads SRAM words that were never written. Verilator
  fills them with values, so RTL and gate-level runs here see no unknown. A four-state simulation would load unknown
  levels, weights and taps into the spare until the writes make it reload. No start uses such a set, but the
  spare's flops would hold unknowns after reset.
* Only a cut can wait in E0. Cuts that wait are seen in ``random +zone_lead=3`` (one), ``gapless`` (five) and
  ``cut_late`` (two), with the random gaps of ``random`` and the gap-free source of the others. No run holds such a
  cut while a write to its zone is on the crossing.

In the bench run on 0a9daf1 one mutant survives, number 109 of the control draw: ``done`` inverted in the read-data
capture enable of ``sova_apb`` (``done & ~op_write``). It is the first of the two that no legal input can show
(below). The draw moved onto it because the spare lock of ``sova_loader``, whose mutant was number 91 until 6381b38,
is gone. The other 19 of the control draw are caught, among them the stuck ``~wait_copy`` in the E0 hold of
``sova_input`` (by ``gapless``). That lock mutant had survived on 40865a3, before ``cut_late``, whose cuts are taken
while the loader still reads a decoy zone, and the test stays for those cuts.

Up to 72dae26 the skid register's switch flag was number 109 of the control draw (``skid_q.switch_set`` stuck at 1),
which survived on fa7c426's bench until the ``zones`` case held a start behind a drain hold while the next zone was
loaded. That register is gone, and the same start now pauses before it is taken.

In the release run r15 on 0354cab two mutants of the control draw survived (numbers 107 and 110 in its
``mutants.csv``), and no legal input sequence can show them:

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
(``tests/cases/xcheck_unreset_valid.patch``). Both passed on 0354cab, in r12, r14 and r15, and on 0a9daf1 (RTL of
3d95c36). ``make vectors-check`` confirms that the fifteen committed cases in ``tests/cases/`` are exactly what
``model/gen_cases.py`` writes, and replays each through the model. It passed on 0354cab once the hand-written inputs
of the failing tests in the same folder (``*.tcl``, ``*.patch`` and ``*.mk``) were all left out of the comparison,
and passes on 0a9daf1 with ``drain_short`` and the longer ``zone_short``.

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
   * - r30
     - 24a6c23
     - as r23, with the spare zone set and 22 chains restitched before the port registers are balanced.
       ``gatesim``, ``equiv``, ``rtl``, ``structure`` and ``crossings`` passed. ``make scan-shift`` shifted all 22
       chains (126 to 337 flops, 64 s) with the 114 spare flops off the chains, and its failing test failed, and
       ``check-floorplan-final`` found the 22 chains in one domain each with 6 synchronizers whole.
   * - r33
     - 3d95c36
     - as r30, without the skid register. ``gatesim`` (24 of 24), ``equiv``, ``rtl``, ``structure`` and
       ``crossings`` passed. ``make scan-shift`` shifted all 22 chains (126 to 336 flops, 58 s) with the 114 spare
       flops off the chains, its failing test failed, and ``check-floorplan-final`` found the 22 chains in one domain
       each with 6 synchronizers whole.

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
fails. Each check has a twin that must fail on a broken input from ``tests/cases/``. In r33, a clean checkout of
d3a7016, ``make signoff`` built every stage and ended without an error. Its second run in the same checkout, with
every stage up to date and the lock of limits in reach, ended ``SIGNOFF PASS tdmr_sova: 28 passed``, with ``frozen``,
``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable (``record`` writes the figures to
``runs/signoff.csv`` under ``--record`` and compares nothing). In both runs every own check passed and every twin
failed as it must. ``make handoff`` and ``make hold-buffers`` ran after them on the same database.
``make analyses`` last ran on r21, whose layout is release 1.4's, so the ``power-split`` row is r21's.

.. list-table::
   :header-rows: 1

   * - Check
     - r33 result
     - Broken input of the twin
     - Twin in r33
   * - ``check-utilization``
     - 47.56% on the frozen outline (44% to 48%)
     - half the core (``die_area_half.mk``)
     - 96.86%, failed
   * - ``check-floorplan-final``
     - every rule passed on the final database, the 114 spare flops counted apart
     - ``check-floorplan-fails`` (``break_floorplan.tcl``) runs in CI on the placed database
     - not run
   * - ``check-vt-final``
     - 670 of 71,085 cells SLVT, 0.94% (cap 32%)
     - ``check-vt-fails`` (``break_vt.tcl``) runs in CI on the placed database
     - not run
   * - ``scan-shift``
     - 22 of 22 chains (126 to 336 flops), 58 s
     - one APB flop's scan enable tied low, one bus flop's scan input tied high (``break_scan_shift.tcl``)
     - 7,081 of 7,082 flops on a chain, failed
   * - ``rc-correlation``
     - 1,000 paths, mean 0.90%, worst 3.44%
     - layer table at 1.5 times the fit (``layer_rc_scaled.tcl``)
     - mean 11.95%, worst 17.90%, failed
   * - ``stage-margins``
     - every stage less its margins at or below sign-off's +28.838 ps setup and +6.907 ps hold at FF, which keeps
       the 6 ps for the chip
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
       outputs read, no spare flop among the 7,082 chained flops, 70,230 logic cells with the farthest 16.34 um from a
       complete group (99th percentile 15.82 um, none over 20 um)
     - group g05 moved 2 um, ``spare_g10_nand2/A`` on a logic net, group g20 removed (``break_spares.tcl``)
     - failed on all three, and on 1,488 cells over 20 um
   * - ``spare-plan-check``
     - ``flow/spares.csv`` equal to the generator's plan from the floorplan database
     - the plan with one spare moved by a site
     - failed
   * - ``fingerprint``
     - 169,895 instances, sha256 ``8a2ce910...``, one build only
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
