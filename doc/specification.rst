tdmr_sova specification
=======================

``tdmr_sova`` is the joint two-track soft-output Viterbi detector of a two-reader TDMR read channel. Each detector
cycle it takes one 6-bit sample from each reader and returns one 6-bit LLR for the main track and one for the adjacent
track. The drive SoC runs two detectors on alternate sectors, so each one must sustain one bit per track per cycle at
850 MHz. Eight 256x64 SRAMs hold the active head's 64 zone tables, and a 288-bit fabric bus crosses the block on its
own clock. The block is built flat on ASAP7 with OpenROAD-flow-scripts.

This document gives the arithmetic bit-exactly, the pipeline, the clocking and the floorplan. Ports and registers are
in ``interface.rst``. The reference model (``model/``) implements the arithmetic and sector framing of this document.

Detection algorithm
-------------------

We detect with noise-predictive branch metrics in the additive form of *Signal Detection for Pattern Dependent Noise
Channel*, section 2 (the variance enters as an additive, pattern-dependent bias), with two-tap pattern-dependent
predictors as in *Pattern-Dependent Noise Prediction in Signal-Dependent Noise*, section II. Soft outputs come from a
register-exchange SOVA with the Hagenauer update, as discussed in section VI of the same paper.

Trellis
~~~~~~~

Main-track bits are ``m[k]`` and adjacent-track bits ``a[k]``. The state before step ``k`` is
``s = {m[k-1], m[k-2], a[k-1]}`` (``s[2]`` is ``m[k-1]``), so there are 8 states. Step ``k`` takes the input pair
``(m[k], a[k])`` and moves to ``{m[k], m[k-1], a[k]}``. Each state has four incoming branches, and the 32 branches are
the 32 joint patterns

    ``j = {m[k], m[k-1], m[k-2], a[k], a[k-1]}``  (``j[4]`` is ``m[k]``, ``j[0]`` is ``a[k-1]``).

For a next state ``n = {m0, m1, a0}`` the four predecessors are ``{m1, q[1], q[0]}`` for ``q = 0..3``, where the
predecessor index ``q = {m[k-2], a[k-1]}``. The branch from predecessor ``q`` into ``n`` has pattern
``{m0, m1, q[1], a0, q[0]}``.

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - sample ``y``
     - 6-bit two's complement, 1 LSB
     - -32..31
   * - predictor tap ``t1``, ``t2``
     - 8-bit two's complement, value ``t/64``
     - -2.0..1.984
   * - filter output ``f``
     - 9-bit two's complement, quarter LSB
     - -256..255
   * - level
     - 8-bit two's complement, quarter LSB
     - -128..127
   * - residual ``e``
     - 10-bit two's complement, quarter LSB
     - -383..383
   * - squared residual ``sq``
     - 9-bit unsigned, LSB squared
     - 0..511
   * - weight
     - 8-bit unsigned
     - 0..255
   * - branch metric ``BM``
     - 10-bit unsigned
     - 0..1023
   * - state metric
     - 13-bit, modulo 8192
     -
   * - reliability
     - 5-bit unsigned
     - 0..31
   * - LLR
     - 6-bit two's complement
     - -31..31

Zone set
~~~~~~~~

A zone set holds one 64-bit word for each pattern ``j``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - ``level(0, j)``
   * - 15:8
     - ``level(1, j)``
   * - 23:16
     - ``weight(0, j)``
   * - 31:24
     - ``weight(1, j)``
   * - 39:32
     - ``t1`` of reader 0
   * - 47:40
     - ``t2`` of reader 0
   * - 55:48
     - ``t1`` of reader 1
   * - 63:56
     - ``t2`` of reader 1

Each reader has ``P`` predictor sets (parameter ``PREDICTOR_SETS``, 4, 8 or 16; 4 as built, see `Sizing`_). Set ``p`` takes its taps
from the word of pattern ``p * 32 / P``; the tap fields of the other words are stored but unused. Pattern ``j`` uses
set ``p(j) = j >> (5 - log2 P)``, which for ``P = 8`` is the three main-track bits ``j[4:2]``.

Filter bank
~~~~~~~~~~~

For reader ``r`` and set ``p``, with ``h1`` and ``h2`` the reader's previous two samples of the sector:

    ``f(r, p) = sat9((64 * y - t1 * h1 - t2 * h2) >>> 4)``

``>>>`` is an arithmetic shift (rounds towards minus infinity) and ``sat9`` clips to -256..255. The history ``h1``,
``h2`` is zero for the first sample after ``det_rst_n`` and after a sample with ``smp_eos``; ``h2`` is zero for the
second. Otherwise it is the previous one or two samples that entered the detector, across a framing error as well
(see `Sector framing`_). The products use the taps that are loaded when the sample enters stage E0.

Branch metrics
~~~~~~~~~~~~~~

    ``e(r, j) = f(r, p(j)) - level(r, j)``

    ``sq(r, j) = min((e * e) >> 4, 511)``

    ``BM(j) = min(sq(0, j) + sq(1, j) + weight(0, j) + weight(1, j), 1023)``

A residual of 91 quarter LSB or more gives 511, so the squarer needs only 7 bits of ``|e|``.

Add-compare-select
~~~~~~~~~~~~~~~~~~

State metrics ``M`` are 13-bit and wrap modulo 8192; a smaller metric is better. For next state ``n`` the candidates
are ``c(q) = M(pred(n, q)) + BM(branch(n, q))`` modulo 8192. Candidate ``a`` beats candidate ``b`` when the 13-bit
difference ``c(a) - c(b)``, read as two's complement, is negative, or when it is zero and ``a < b``. The survivor is
the candidate that beats the other three, and the runner-up is the best of the other three. The new metric is the
survivor's candidate.

At the first step of a sector the predecessor metrics are replaced by the restart values: 0 for state 0 and 512 for
the others. State ``s`` takes this choice from its own copy of the sector-start flag (see `Start flag`_).

The modulo compare is exact because any state reaches any other in two steps. The metrics of all states then lie
within ``2 * 1023`` of each other, candidates within ``3 * 1023 = 3069``, which is below ``2^12``. Restart values
spread by 512, which is below that bound too.

The best state after a step is the state with the best metric by the same rule (the lower index wins a tie).

Reliability update
~~~~~~~~~~~~~~~~~~

For every state ``n`` the step gives

    ``delta(n) = min((c(runner) - c(survivor)) mod 8192 >> scale, 31)``

where ``scale`` (0..7) is the sector's LLR scaling setting.

Each state holds a row of 16 main-track entries and 17 adjacent-track entries, each a decision bit and a 5-bit
reliability. After step ``k`` the row of state ``n`` holds ``m[k-2]`` .. ``m[k-17]`` as ``main[0]`` .. ``main[15]``
and ``a[k-1]`` .. ``a[k-17]`` as ``adj[0]`` .. ``adj[16]``. The newer bits ``m[k]``, ``m[k-1]`` and ``a[k]`` are the
state's own bits. With ``S`` the survivor predecessor and ``R`` the runner-up predecessor of ``n``, and ``qS``,
``qR`` their predecessor indices:

* ``main[0].bit = qS[1]``, and ``main[0].rel`` is ``delta(n)`` where ``qS[1] != qR[1]``, else 31.
* ``adj[0].bit = qS[0]``, and ``adj[0].rel`` is ``delta(n)`` where ``qS[0] != qR[0]``, else 31.
* For ``i >= 1``, ``main[i]`` is ``S.main[i-1]``, with its reliability lowered to ``min(rel, delta(n))`` where
  ``S.main[i-1].bit != R.main[i-1].bit``. ``adj[i]`` follows ``S.adj[i-1]`` by the same rule.

So ``m[k]`` is first compared at step ``k + 2`` and has 16 decisions when it leaves at step ``k + 17``, and ``a[k]``
is first compared at step ``k + 1`` and has 17 decisions when it leaves with ``m[k]``. Entries that stem from before
the sector's first step are never emitted, and each entry's reliability depends only on its own history, so rows are
not cleared at a sector start.

LLR formation
~~~~~~~~~~~~~

A bit ``b`` with reliability ``rel`` gives ``LLR = rel`` for ``b = 0`` and ``-rel`` for ``b = 1``.

Sector framing
~~~~~~~~~~~~~~

Steps of a sector are numbered ``k = 0 .. N-1``. At step ``k >= 17`` the pair ``(m[k-17], a[k-17])`` is taken from
``main[15]`` and ``adj[16]`` of the best state after that step. At the sector's last step the remaining
``L = min(N, 17)`` pairs ``k = N-L .. N-1`` are taken from the best state ``b`` of that step: ``main[N-3-k]`` and
``adj[N-2-k]`` where those exist, ``m[N-2] = b[1]``, ``m[N-1] = b[2]`` and ``a[N-1] = b[0]``. So a sector of ``N``
samples gives exactly ``N`` LLR pairs, in order. ``llr_sos`` marks the pair of ``k = 0`` and ``llr_eos`` that of
``k = N-1``.

The three bits taken from ``b`` itself have met no comparison in the window. Bit ``i`` of ``b`` gets the reliability

    ``tail(i) = min((M(o_i) - M(b)) mod 8192 >> scale, 31)``

where ``M`` are the state metrics after the last step and ``o_i`` is the best state, by the same rule, among the four
states whose bit ``i`` differs from that of ``b``. A near tie between final states therefore gives a small LLR, as a
comparison in the window would have.

A sector is opened by a sample with ``smp_sos`` and closed by one with ``smp_eos``; one sample may carry both. A
sample with ``smp_sos`` while a sector is open ends the open sector as if its last sample had carried ``smp_eos``
(a cut), and counts a flag error. A sample without ``smp_sos`` while no sector is open is accepted, dropped and
counted. After ``det_rst_n`` no sector is open. A sector that is never closed keeps its last 17 pairs inside until the
next ``smp_sos`` cuts it or a reset clears it.

The zone number of a sector is the value of ``smp_zone`` at the edge before the one that accepts its ``smp_sos``
sample, and its scaling setting is ``LLR_SCALE`` when that sample is accepted at the port.

Pipeline
--------

Stage ``E0`` is the edge at which a sample enters the detector. In a gap-free stream each stage is one edge later.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Registered result
   * - E0
     - ``sova_input``, ``sova_filter_bank``
     - sample pair, flags, scale; the tap products ``t1 * h1`` and ``t2 * h2`` of every set and reader (they need only
       earlier samples)
   * - E1
     - ``sova_filter_bank``
     - ``f(r, p)``
   * - E2
     - ``sova_bmu``
     - ``sq(r, j)``, sector flags, and a copy of the start flag in each of the eight lanes
   * - E3
     - ``sova_bmu``
     - ``BM(j)``, sector flags (``e3_sos``), and the lanes' copies of the start flag (``e3_restart``)
   * - E4
     - ``sova_acs``
     - state metrics, survivor and runner-up index and runner-up candidate of every state
   * - E5
     - ``sova_rex``
     - reliability rows, best state, sector step count
   * - E6
     - ``sova_output``
     - LLR pair of step ``k - 17`` in the output register (``E23`` of that bit's own sample)

Bit ``m[k]`` leaves the window at step ``k + 17``, whose E5 is the E22 of sample ``k``, so its LLR pair is in the
output register after E23 of sample ``k`` and is taken by the sink at the next edge. The latency from the accepting
edge at ``smp_*`` to the accepting edge at ``llr_*`` is therefore 24 cycles, exactly the specification's bound, for a
sample stream and sink without gaps. A gap or stall of ``g`` cycles adds ``g``. No stage can be added.

The sector's last step copies the tail of the best row into a drain buffer at E6, and the buffer gives one pair per
cycle from E7 on. For a sector of 17 samples or more, the next sector's first pair leaves at its own step 17, which is
one cycle after the drain ends, so back-to-back sectors of one zone run with no gap. A cut copies the tail at the E5
of the cutting sample, before its step overwrites the rows. Two drains must not overlap: when a sector shorter than 17
samples follows, ``sova_input`` holds its sector-ending sample in E0 until the earlier drain will have finished, and
no sample is taken while it is held. A cutting sample that also carries ``smp_eos`` ends two sectors one edge apart;
its one pair waits in the drain stage and follows the cut sector's tail.

Start flag
~~~~~~~~~~

The sector flags pass E2 and E3 in the BMU behind its two flag clock gates, and ``e3_sos`` moves on to ``e4_sos``,
which restarts the step count of the REX. The ACS does not take its restart choice from ``e3_sos``. Each of the eight
BMU lanes keeps its own copy of the start flag (``e2_restart`` and ``restart_q`` in ``g_lane[s]``), clocked by the
lane's square and metric clock gates, and ``e3_restart[s]`` selects the restart metric of state ``s``, 13 select bits
each. The lane gates have the same enables as the flag gates (``e1_valid`` for E2, ``e2_valid`` for E3), so every
copy equals ``e3_sos`` at each valid step, which is the only time the ACS reads it. Like ``e3_sos``, the copies have
no reset.

The copies came after the RTL freeze (commit 0354cab). With one register, ``e3_sos`` drove all 104 select bits
through five buffer levels, and its launch clock behind the E3 flag gate came 80 ps after the capture clock of the
ACS. The setup line of sign-off was::

    r05: fail setup/func/SS: -0.025303 ns (at least 0), u_bmu.e3_sos$_DFF_P_/QN to u_acs.e4_runner[18]$_DFF_P_/D;
      59 of 12550 endpoints miss, by 0.5804 ns in all
    r07: fail setup/func/SS: -0.018797 ns (at least 0), u_bmu.e3_sos$_DFF_P_/QN to u_acs.e4_runner[5]$_DFF_P_/D;
      39 of 12550 endpoints miss, by 0.2952 ns in all

The copies add 16 flops and change neither the arithmetic nor the latency. Sign-off has timed them since r10. In the
release run r12 setup at SS passed with +17.0 ps, and the worst endpoint whose worst path starts at a copy
(``u_bmu.g_lane[0].restart_q`` to ``u_acs.e4_runner[16]``) read +20.0 ps. In the release run r14 the block's worst
setup path started at a copy (``u_bmu.g_lane[0].restart_q`` to ``u_acs.e4_runner[22]``, +17.2 ps). In the release run
r15 the worst path runs from ``u_acs.e4_metric[36]`` to ``u_rex.best_tail_rel[5]`` (+19.6 ps), and the worst endpoint
whose worst path starts at a copy (``u_bmu.g_lane[0].restart_q`` to ``u_acs.e4_runner[59]``) reads +23.5 ps.

Flow control
~~~~~~~~~~~~

* ``smp_ready`` is a register output, set for an edge only if E0 loads at that edge. A hold of E0 (drain spacing,
  or a cut that waits for its zone set) is worked out one edge ahead: for a sample that stays in E0 from the drain
  count and the loader's hold, and for a sample that enters from its flags, its zone and the drain count after the
  edge. ``smp_ready`` is low for every edge at which E0 will still hold its sample, so each taken sample enters E0 at
  the edge that takes it, and no sample of a sector waits behind a hold. Without a hold the stream runs at one
  sample per cycle.
* E1 to E3 carry a valid bit and may hold bubbles. The ACS and REX step, and their clock gates open, only on a valid
  step.
* Between sectors ``smp_ready`` also waits for the next zone's set (see "Zone loading"), so that a sector's first
  sample is never taken before its set is in place.
* ``smp_ready`` is high when fewer than 32 samples are in flight, counting taken samples that are not dropped, less
  pairs taken at ``llr_*``. The output FIFO has 32 entries behind the output register, so it never overflows and the drain
  never waits. The loop from acceptance to the pop is 24 cycles plus one for the registered ready, so 32 sustains the
  full rate.
* Each reset input passes a two-flop synchronizer, so the domain's reset asserts and releases on its own clock edge.
  Its output clears the registers behind ``smp_ready``, ``llr_valid`` and ``apb_pready``, and a third flop resets the
  rest of the domain one edge later. The handshake outputs therefore change only on their clock, and no transfer is
  taken at the edge that resets the logic behind them. ``fbus_out_valid`` is gated by the synchronizer's output.
* Only samples taken into an open sector, the ``smp_sos`` sample included, count as in flight. A dropped sample never
  changes the count, however many arrive in a row.

Zone loading
~~~~~~~~~~~~

The zone set registers are kept twice: the set in use, which the filters and the BMU read, and a spare, which the
loader fills. A set is current when it was loaded after the last table write to its zone and the last
``CONTROL.RELOAD``. ``smp_zone`` names the next sector's zone at every edge, and when that zone is current in
neither set the loader reads it into the spare. In the four edges from the start of a load it reads beat
``b = 0..3`` (word ``4 * zone + b`` of all eight SRAMs together, which is patterns ``8b .. 8b+7``), and each beat is
written into the spare one edge after its read. The spare is therefore current five edges after ``smp_zone`` first
named the zone. A load that follows another reads its first beat two edges after the other's last. Between sectors
``smp_ready`` stays low while the next zone is current in neither set.

A start keeps the set in use when it is current for its zone. Otherwise it switches: the spare is copied into the set
in use in three parts, each no earlier than the edge after which the previous sector no longer needs the old part.
The taps are copied as the ``smp_sos`` sample enters E0, since the products of its second sample are formed at the
next entry (its own products still use the old taps, which matters only after a cut). The levels are copied one edge
later and the weights one edge after that, since the sample ahead of it uses them at its E2 and E3, which are no
later. The copies run on these edges whether or not E0 holds the start. No sample waits, so a start that switches
keeps the 24-cycle latency.

Each copy reads the spare as it stands before its edge, so the spare needs no lock. The next load may begin in the
cycle after the take: its first beat is read one edge after the take and written with the weights copy. A zone that
``smp_zone`` names at the edge that takes a switching start is therefore current five edges later, and the next start
can be taken at the sixth edge.

A cutting ``smp_sos`` sample is taken while a sector is open, so ``smp_ready`` cannot wait for its set. If its zone
is current in neither set, it waits in E0 until the loader has filled the spare, and it copies the taps one edge
before it leaves, the levels and weights on the next two edges. The loader serves such a cut before ``smp_zone``.
``smp_ready`` is low while the cut waits, so a start after it waits for its own set before it is taken, like any
other start.

SRAM map
~~~~~~~~

Pattern ``j`` of zone ``z`` lives in SRAM ``j[2:0]`` at address ``4 * z + j[4:3]``. The 64 zones fill all 256 words of
each SRAM.

Units
-----

One module per file in ``rtl/``. All detector units run on ``det_clk``.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``tdmr_sova``
     - top: ports, reset synchronizers, units
   * - ``sova_input``
     - sector framing, drop and cut, in-flight count and ``smp_ready``, E0 sample register, filter history, E0 holds
       for loading and drains, status counters
   * - ``sova_filter_bank``
     - E0 tap products and E1 filter outputs, ``2 * P`` filters
   * - ``sova_bmu``
     - E2 residuals and squares, E3 branch metrics, 32 patterns in eight lanes, E2 and E3 sector flags, one start
       flag copy for each lane
   * - ``sova_acs``
     - E4 add-compare-select, 8 states
   * - ``sova_rex``
     - E5 reliability rows, best state, step count
   * - ``sova_output``
     - drain buffer, output register, 32-entry FIFO, ``llr_*``
   * - ``sova_zone_regs``
     - levels, weights and taps of the spare zone set and of the set in use
   * - ``sova_loader``
     - spare loading, set switching at a sector start, four read beats
   * - ``sova_table``
     - eight ``sova_sram``, loader and register-port arbitration
   * - ``sova_regs``
     - ``det_clk`` side of the APB crossing, detector CSRs, table access
   * - ``sova_apb``
     - APB4 slave on ``pclk``, ID register, table staging register, request side of the crossing
   * - ``sova_fabric_bus``
     - the two 288-bit bus stages on ``fab_clk``
   * - ``sova_sram``
     - wrapper of ``fakeram_256x64``
   * - ``sova_clock_gate``
     - wrapper of the ASAP7 ICG cell, test enable on ``scan_en``
   * - ``sova_sync``
     - two-flop synchronizer
   * - ``sova_reset_sync``
     - reset synchronizer, two flops for the port registers and a third for the domain

Sizing
------

``PREDICTOR_SETS`` scales only the filter bank and the tap registers. The specification's 50,000 is a count of placed
cells (taps, fill and decap not counted), so we counted the first synthesis and the placed design at 8 sets, and
chose the legal value whose expected placed count lies nearest. Counts per unit come from a hierarchical synthesis
of the same RTL (it keeps module boundaries, so its total is higher than the flat one).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, hierarchical synthesis, 8 sets
   * - ``sova_rex``
     - 24,153
   * - ``sova_bmu``
     - 23,114
   * - ``sova_filter_bank``
     - 11,626
   * - ``sova_acs``
     - 11,607
   * - ``sova_zone_regs``
     - 2,566
   * - ``sova_output``
     - 2,251
   * - ``sova_fabric_bus``
     - 1,157
   * - ``sova_table``
     - 916
   * - ``sova_regs``, ``sova_input``, ``sova_apb``, ``sova_loader``
     - 1,502
   * - total
     - 79,070

.. list-table::
   :header-rows: 1

   * - Count
     - 8 sets
     - 4 sets
   * - flat synthesis
     - 70,275
     - 66,271
   * - after global placement and repair
     - 68,350
     - 64,489

At 8 sets the unit-level synthesis of the filter bank gave 11,308 cells against 5,831 at 4 sets, and the other units
do not change, so 4 sets was expected to place about 5,500 cells fewer; the flat count fell by 4,000 and the placed
count by 3,861 (runs r01 and r02). Both values lie above 50,000, 4 is the nearer, and it is the value built. The register exchange and the ACS came out larger than the plan's estimate: the ACS
compares through a carry-save form to keep one carry chain in its loop, and the exchange selects over four
predecessors for each of its 1,584 entry bits.

RTL freeze
----------

The RTL was first frozen at commit c90b2cc with ``PREDICTOR_SETS = 4``, which gave an outline of 252.72 x 126.36 um.
A later review of the plan found two faults in the frozen RTL (the reliability of a sector's last three bits, and
reset inputs that reached the port handshakes unsynchronized; see ``design_review.rst``), and both were fixed at commit
edf66ba. The RTL is frozen again as of that commit. Its netlist gives an outline of 249.48 x 124.74 um at 46% starting
utilization (die area 31,120.14 um2, core 245.16 x 120.42 um). After freeze an RTL change needs a reason from a report,
a review or a failing test.

The outline stays fixed. ``DIE_AREA`` and ``CORE_AREA`` are committed in ``flow/die_area.mk``, and
``scripts/check_utilization.tcl`` (``make check-utilization``) reports the starting utilization of the present netlist
on it and fails outside 44% to 48%, as does the floorplan check. The RTL has changed three times since the freeze. At
commit 0354cab each BMU lane got its own copy of the start flag (see `Start flag`_) for the setup failure of runs r05
and r07, and that netlist starts at 45.93% on the frozen outline (61,842 cells, 5,937 scan flops, runs r10 and r12).
At commits 196f73a and 24a6c23 the spare zone set and its loader (see `Zone loading`_) mended the latency of sector
starts that load a zone set, which the bench measured at 29 cycles, and the scan chains went from 18 to 22 for the
extra flops. That netlist started at 47.11% (62,880 cells, 7,108 scan flops, runs r28 to r30). At commits e8dd2de,
6381b38 and 3d95c36 ``smp_ready`` was made to fall for every edge at which E0 will hold its sample, and the zone-set
copies no longer lock the spare. Before, a sample taken behind a drain hold could take 40 cycles to its pair, and a
start in another zone after a one-sample sector waited 7 edges for its set (see ``design_review.rst``). The skid
register went with the first change. The netlist of 3d95c36 starts at 47.56% (64,052 cells, 7,082 scan flops, run
r33). The sizing counts above come from runs r01 and r02 and were not taken again for later RTL.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Logic
   * - ``det_clk``
     - 1.176 ns (850 MHz)
     - 35 / 8 ps
     - detector, loader, tables, SRAMs, detector CSRs
   * - ``fab_clk``
     - 1.876 ns (533 MHz)
     - 55 / 8 ps
     - fabric bus stages
   * - ``pclk``
     - 10 ns (100 MHz)
     - 300 / 8 ps
     - APB slave

The clocks are mutually asynchronous. The only crossing is between ``pclk`` and ``det_clk``: a four-phase
request/acknowledge handshake whose address, data and read data are held stable while they are sampled. Each reset
input is active low and asynchronous at the port. It is synchronized into its domain by two flops, and the logic
behind it uses synchronous reset, because no ASAP7 scan flop has an asynchronous clear. Datapath registers that are
qualified by a valid bit have no reset.

Every multi-bit register group with an enable sits behind a ``sova_clock_gate``.

Modes: ``func``, and ``shift`` with ``scan_en`` high and every clock at 10 ns. Scan chains hold at most 350 flops and
stay within one clock domain.

Clock trees
~~~~~~~~~~~

Each clock has one tree, built from its port. The builder (``clock_tree_synthesis`` with the ``CTS_ARGS`` of
``flow/backend.mk``) takes the clock gates as sinks of the root's tree, apart from the ungated registers, and builds a
subtree below each gate. ``flow/clock_tree.tcl`` and ``flow/clock_tree_repair.tcl`` then feed the SRAMs and add leaf
and delay buffers. No gate sits behind another gate.

.. list-table::
   :header-rows: 1

   * - Clock
     - Root
     - Clock gates
     - Sinks (r33)
   * - ``det_clk``
     - port on the south edge (M5) at x = 118.0 um, in the gap between the second and third SRAM pair with the
       sample pins
     - 128
     - 6,376 flops, 8 SRAM clock pins
   * - ``fab_clk``
     - port on the west edge (M4) at y = 44.1 um, above the bus pins
     - 2
     - 580 flops
   * - ``pclk``
     - port on the south edge (M5) at x = 2.8 um, with the APB pins
     - 3
     - 126 flops

The gates are counted in the synthesized netlist, one ``ICGx1`` for each ``sova_clock_gate``. Their places are those
of the tree-stage database of r33.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Gated groups
     - Placed within (x, y in um)
   * - ``u_output``
     - 38
     - 32 FIFO entries, FIFO pointers, output register, drain buffer (186 flops), deferred pair, drain state, drain
       pointer
     - 61.4 to 212.6, 95.2 to 120.8
   * - ``u_zone_regs``
     - 49
     - one spare pattern word each (32), and in each of the 8 lanes the levels and the weights in use, and the taps
       in use
     - 70.9 to 207.8, 50.1 to 88.7
   * - ``u_bmu``
     - 18
     - E2 and E3 valid bits, and in each of the 8 lanes the squares (E2) and the metrics (E3)
     - 109.2 to 192.7, 64.7 to 100.6
   * - ``u_filter_bank``
     - 9
     - flags, and for each of the 4 predictor sets the tap products and the filter outputs
     - 78.8 to 112.0, 52.5 to 74.7
   * - ``u_regs``
     - 6
     - operation, read data, scale, and the sector, cut and drop counters
     - 54.9 to 126.0, 6.3 to 31.5
   * - ``u_input``
     - 3
     - scale, E0 register, filter history
     - 85.0 to 122.9, 33.3 to 57.6
   * - ``u_rex``
     - 2
     - reliability rows (1,602 flops), step count
     - 67.1 to 116.5, 94.6 to 111.1
   * - ``u_acs``
     - 1
     - the E4 step (246 flops)
     - 153.3, 106.2
   * - ``u_loader``
     - 2
     - zone of the spare set, zone of the set in use
     - 125.2 to 127.5, 32.0 to 37.9
   * - ``u_fabric_bus`` (``fab_clk``)
     - 2
     - first and second bus stage, 288 flops each
     - 4.1 and 245.1, 22.8
   * - ``u_apb`` (``pclk``)
     - 3
     - staging, operation, read data
     - 24.0 to 24.7, 5.3 to 24.7

The trees are built as follows.

* Every tree buffer is a ``BUFx12``, the root buffer included. In r08's tree stage the builder placed 837 of them, 38
  of which it inserted as delay buffers.
* Clock wires are estimated on M5 during the tree stage (``set_wire_rc -clock -layer M5``), and clock nets are routed on
  M4 to M7, as ``flow/setup_platform.tcl`` limits them.
* The trunks get no non-default rule (``-apply_ndr none``), because with one, ``repair_timing`` after the tree can stop
  on ODB-0445. Trunk slews are met by buffering alone.
* The eight SRAM clock pins are taken off ``det_clk`` before the builder runs, since it would put them on the gates'
  tree, clocked well ahead of the flops that they talk to. Afterwards each SRAM gets a ``BUFx12`` of its own, 5 um into
  the channel that its pins face, fed from the nearest net of the ungated register tree that brings the SRAM pin 60 ps
  ahead of the mean register arrival at SS (placement estimates, 25 ps counted for the buffer and its stub). An SRAM's
  inputs need 50 ps of hold at every corner, while its read data and input setup have hundreds of picoseconds to
  spare. In r08 and r12 those nets lay 15.6 to 87.2 um from the pins.
* Register pins whose estimated edge is slower than 45 ps, or that lie more than 20 um from the driver of their net,
  get a ``BUFx12`` leaf buffer at the centre of each group of at most 16 pins within 20 um (9 in r08, on the slew
  rule alone). Global routing left 497 of r10's 655 register leaf nets on M2 and M3, below the clock layer range,
  and one of them, 27.6 um long, read 66.7 ps at TT extracted against 32.6 ps estimated at SS.
* A clock gate more than 20 um from the driver of its clock pin gets a ``BUFx12`` beside it, for the same reason. In
  r12, which did not have this step, the two ``fab_clk`` gates at the ends of the bus lay 93 um from their drivers.
  Their branches were within 1.3 ps on the tree's estimate, but 27.1 ps apart at SS after global routing, and the
  flow's hold repair at global routing added 915 buffers, most of them on the bus inputs. On r12's placement (r13)
  the step buffers 13 gates, and the branches then come out equal after global routing, with 300 hold buffers added
  there.
* Port registers are pulled towards the clock's mean arrival. A branch whose port registers all arrive more than 20 ps
  late is hung from an earlier net of its own path, and port registers more than 20 ps early go behind a ``BUFx4``
  delay buffer (7 branches moved and 2 delay buffers in r08).
* The scan chains, stitched by location at global placement, are then re-stitched in clock-leaf order
  (``flow/scan_restitch.tcl``), ahead of timing repair. Each chain keeps its flops, its ports and its synchronizer
  pairs. Flops on one leaf net become neighbours, and the leaf groups are ordered along a short path from the chain's
  ``scan_in`` to its ``scan_out``, preferring neighbours under one parent net. In the release run r12, hops between
  leaf nets fell from 3,154 to 866 of 5,919 and the scan wire from 11.9 to 11.7 mm, and the tree stage inserted 1,814
  hold buffers against r11's 2,938. In r14 and r15, with the clock-gate buffers, the hops fell from 3,155 to 866 and
  the tree stage inserted 1,661. The final database of r15 holds 1,965 hold buffers (``make hold-buffers``), the tree
  stage's 1,661 and 304 added at global routing and in the ECO (r14: 1,961). Of these, 1,609 sit on port paths
  (1,384 on ``fbus_in_data``), 277 on scan hops across gated branches or leaf nets, 76 on functional paths
  and 3 on SRAM inputs.

Targets
^^^^^^^

The first two rows are the specification's limits, which ``signoff`` checks on the final database. The others are
targets of this plan only, and no flow step or check holds the design to them.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Reason
   * - clock-pin slew at TT
     - at most 60 ps
     - the specification's limit for ASAP7
   * - port registers, every corner
     - within 5% of the period of the clock's mean arrival: 58.8 ps (``det_clk``), 93.8 ps (``fab_clk``), 500 ps
       (``pclk``)
     - port budgets count from the mean
   * - port registers at the tree stage
     - within 20 ps of the mean
     - the tree step's balance window, which leaves 38.8 ps of the ``det_clk`` limit for the change from placement
       estimates to extracted wires
   * - mean arrival of a gated branch
     - within 20 ps of the clock's mean, for a branch that holds port registers or meets another at a pipeline
       interface
     - as above, and so that interfaces start balanced
   * - gated branches that talk to each other
     - mean launch less mean capture arrival on the 50 worst setup paths within 20 ps either way, at SS and at FF,
       for BMU to ACS, ACS to REX, REX to output and SRAM to zone registers
     - a late launch takes setup time from the path, an early one hold margin
   * - SRAM clock pins
     - 60 ps ahead of the mean register arrival at SS, at the tree stage
     - the SRAM inputs need 50 ps of hold at every corner, and the read and setup paths have time to spare

Measured at the tree stage
^^^^^^^^^^^^^^^^^^^^^^^^^^

``scripts/clock_report.tcl`` (``make clock-report`` on the final database) gives the insertion delay and skew of
every branch, the offset of every port register from its clock's mean, and the clock arrivals at the pipeline
interfaces, at SS and at FF. The figures below are from r08's tree-stage database, with placement estimates and clock
wires on M5. Arrivals are in ps, midway between early and late, and the mean leaves the SRAM pins out as the port
budgets do. On the extracted final database of the release run r15 (``runs/r15_release.rst``) the ``det_clk``
registers read 345.0 ps of mean insertion at SS with 84.0 ps of skew, the worst port register lies 41.0 ps after the
mean, and the two ``fab_clk`` branches arrive at 344.8 and 343.3 ps (r14: 345.2, 84.0 and 41.1 ps, branches within
0.3 ps). Sign-off read 47.7 ps of clock-pin slew at TT (r14: 46.2 ps). The four interfaces of the second table, in
its order, read +26.3, -26.7, +18.0 and -58.5 ps at SS and +13.4, -16.1, +6.5 and -35.8 ps at FF (r14 at SS: +32.8,
-26.6, +17.5 and -60.1 ps).

.. list-table::
   :header-rows: 1

   * - Clock or pins
     - Pins
     - Mean insertion, SS / FF
     - Skew, SS / FF
     - Worst port register offset, SS / FF
   * - ``det_clk``
     - 5,231
     - 334.3 / 197.1
     - 102.7 / 54.5
     - +43.1 / +21.1 (121 port registers)
   * - ``det_clk`` SRAM clock pins
     - 8
     - 260.5 / 152.0
     - 37.8 / 21.5
     -
   * - ``fab_clk``
     - 580
     - 261.0 / 163.4
     - 13.8 / 10.6
     - +11.9 / +9.4 (580)
   * - ``pclk``
     - 126
     - 146.7 / 85.2
     - 14.4 / 8.5
     - -9.7 / -5.4 (120)

.. list-table::
   :header-rows: 1

   * - Interface (50 worst setup paths)
     - Launch branches
     - Capture branches
     - Launch less capture, SS / FF
   * - BMU to ACS
     - BMU lane metric gates
     - ACS step gate
     - +54.6 / +38.7
   * - ACS to REX
     - ACS step gate
     - REX rows gate
     - -26.9 / -21.4
   * - REX to output
     - REX rows gate
     - drain buffer and FIFO entry gates
     - +3.3 / +1.2
   * - SRAM to zone registers
     - SRAM clock pins
     - pattern word gates
     - -58.7 / -33.9

Every port register of r08's tree stage lies within its clock's limit, but several of the targets above are missed
there.

* The worst ``det_clk`` port register, a tap product of predictor set 0, is 43.1 ps late at SS. Its whole gated
  branch arrives 42 ps after the mean. The balance step can at most hang part of a gated branch from the gate's
  output, so it cannot make a branch earlier than its gate.
* The ACS step branch is the earliest of ``det_clk`` (293.9 ps at SS, 40 ps before the mean), while the BMU's lane
  metric branches lie between 307.8 and 378.9 ps. BMU to ACS paths therefore launch 54.6 ps after their capture.
  The worst setup path of r05 and r07 had the same form, with 80 ps extracted.
* ACS to REX paths launch 26.9 ps before their capture, just outside the 20 ps target, which moves that much margin
  from hold to setup.
* The SRAM clock pins arrive 74 ps before the register mean at SS, 14 ps more than the 60 ps lead, so SRAM to zone
  register paths launch 58.7 ps early, which costs hold margin at FF.

Budgets
-------

Port delays count from the mean clock arrival at the registers. Every port is registered next to its pin except the
APB read data, which passes one read multiplexer, and ``fbus_out_valid``, which passes the AND with the reset
synchronizer's output.

.. list-table::
   :header-rows: 1

   * - Interface
     - External delay
     - Left inside (period less delay and setup uncertainty)
   * - ``smp_*`` in, ``smp_ready`` out
     - 530 ps
     - 611 ps
   * - ``llr_*``
     - 590 ps
     - 551 ps
   * - ``fbus_*``
     - 1,030 ps
     - 791 ps
   * - ``apb_*``
     - 4.0 ns
     - 5.7 ns
   * - ``scan_*`` in shift
     - 4.0 ns (40%)
     - 5.965 ns (``det_clk``), 5.945 ns (``fab_clk``), 5.7 ns (``pclk``)

Floorplan
---------

The die is twice as wide as high and sized for 46% starting utilization, counting standard cells after scan
replacement and the eight macros over the core area. The eight SRAMs (16.72 x 42 um each) sit in one row on the south
edge, in four facing pairs (MY beside R0) whose pin edges open into a 10 um channel with cell rows for hold buffers.
The gap between the second and third pair takes the sample input stage. Above the row the detector flows north:
filter bank and zone registers, BMU lanes, then the ACS and REX in the upper centre and the output stage at the north
centre. The fabric bus enters on the west edge and leaves on the east edge within the height of the SRAM row; its
stage-to-stage wires run over the SRAMs on M6, and the loader and table buses stay in the cell band above the row.
APB logic sits in the south-west corner. Signals use M2 to M7, and M8 and M9 carry power only.

Spare cells
-----------

Groups of spare cells are fixed in the base layers, so that a late logic fix can be made in the metal layers alone.
Every logic cell of the block must have a complete group within 20 um, measured Manhattan from the cell's centre to
the centre of the group's nearest cell. The port stages, the bus stages at both ends and the hold buffers in the SRAM
channels count as logic cells too.

We place 57 groups, so the plan (``flow/spares.csv``) is generated by ``scripts/spare_plan.tcl`` from the floorplan
database and committed:

* Above the SRAM row the groups sit on a staggered lattice of six levels 15.04 um apart, from the top of the SRAM
  halo to the top of the core. Along each level they are 40.02 um apart, and every other level is shifted by half
  that, so the lattice holds 39 groups in rows of 7 and 6. The outermost levels and columns lie on the core's edges.
* Below the top of the SRAM row each free strip gets a column of two groups, 22 um apart, at 13 and 35 um. The four
  channels and the centre gap get one column each, and the two ends, 26.7 um wide, get two. That gives 18 groups.
* The generator writes the plan only if every free point of the core, on a 1 um grid, lies within 18 um of a spare
  cell. The farthest such point lies 15.85 um from one, so 4 um is left for the grid and for cells placed off it.

The lattice puts groups over the whole data flow. The bottom level runs along the top of the SRAM row, beside the
filter bank, the zone registers and the BMU lanes. The middle levels cross the ACS and the REX, and the top level
runs beside the output stage on the north edge. The two columns at each end serve the fabric bus stages, the west end
also the APB logic and its table path, and the centre gap the sample input stage. The channels serve the SRAM pin
buffers.

Each group is two rows high and about 3.8 um wide, and holds 15 cells of the kit's LVT library, the threshold of
the ordinary logic:

=============================== ===== ===================================================================
Cells                           Count Use in a late fix
=============================== ===== ===================================================================
``SDFHx1``                      2     a new or cloned register, of the block's own scan flop type
``ICGx1``                       1     a new clock gate, the block's own gate cell
``INVx1``, ``INVx3``            2     polarity and inverter pairs, at two drives
``BUFx2``, ``BUFx4``            2     a buffered or split net, at two drives
``NAND2xp5``, ``NOR2xp33``      2     a new qualifier or enable
``AOI21xp5``, ``OAI21xp5``      2     a gated term in a single stage
``XNOR2xp5``                    1     a compare bit or a polarity select
``AO22x1``                      1     a 2:1 select, with the group's inverter (the kit has no mux cell)
``TIELOx1``, ``TIEHIx1``        2     the group's ties, and constants for the fix
=============================== ===== ===================================================================

The inputs of the flops, the clock gate, the inverters and the buffers are tied to the group's ``TIELOx1``, and the
inputs of the other gates to its ``TIEHIx1``. The flops' clock, scan enable and scan input are tied with the rest, so
no spare is on a scan chain, and no spare output is connected. ``flow/spares.tcl`` places the plan after the taps and
the bus stages, before the power grid, so global placement works around the groups. The spares are ``LOCKED`` and,
once the grid has connected their supplies, ``dont_touch`` with their tie nets. Legalization, repair, the clock tree,
hold repair and the routed ECO stage therefore neither move, resize, remove nor use them. ``scripts/check_spares.tcl``
checks the final database against the plan.

The spares cost little, as release 1.3 (run r20) shows against release 1.2 (run r15). Both runs use the same RTL,
outline and clock plan. r20 also repairs hold to 15 ps at global route, times it again after the repair's
legalization, and lets the ECO act only below the hold kept for the chip, so its hold buffers and timing carry those
changes too.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r20
     - Of which the spares
   * - placed cells
     - 64,530
     - 65,694
     - 855
   * - cell area (um2)
     - 8,390.7
     - 8,508.4
     - 108.0
   * - placed utilization
     - 47.88%
     - 48.27%
     - 0.37 points
   * - hold buffers: tree stage, global route, ECO
     - 1,661, 300, 4
     - 1,798, 545, 14
     - none
   * - setup at SS, hold at FF
     - +19.6 ps, +8.2 ps
     - +5.5 ps, +7.8 ps
     - 
   * - wire, vias
     - 492,843 um, 718,053
     - 495,844 um, 715,411
     - 
   * - cell leakage at TT, on the workload
     - 0.0774 mW
     - 0.0796 mW
     - 0.0010 mW
   * - cell leakage at FF
     - 0.0393 mW
     - 0.0405 mW
     - 0.0005 mW
   * - block power at TT, SRAMs at 2.5 mW each (estimate)
     - 33.44 mW
     - 33.42 mW
     - 0.001 mW

Flow settings
-------------

Layer RC
~~~~~~~~

The flow estimates wires after global routing with one resistance and capacitance per micron for each routing layer,
fitted to OpenRCX extraction of a routed database of this block by ``scripts/fit_layer_rc.tcl`` (``make layer-rc``).
For every routed signal and clock net, the extracted capacitance is taken as the sum of its global-route layer lengths
times each layer's capacitance per micron, and its extracted resistance, less its vias at the kit's via resistance,
as the same sum with each layer's resistance per micron. Both are solved by least squares over all nets. The flow
uses the table fitted on r03's routed database. The same fit on the release run r12's routed database, which was not
written to the flow, moves M2 to M4 by at most 2%, and M5 to M7, which carry less than a fifth of the wire, by up to 10% in
capacitance and 6% in resistance. We kept the r03 table, because r12's paths correlate with it to within 1%
on average (below).

.. list-table::
   :header-rows: 1

   * - Layer
     - R, in use (ohm/um)
     - C, in use (fF/um)
     - R, r12 refit (ohm/um)
     - C, r12 refit (fF/um)
     - r12 global-route length (um)
   * - M2
     - 39.2
     - 0.159
     - 38.7
     - 0.162
     - 210,217
   * - M3
     - 41.0
     - 0.151
     - 40.5
     - 0.151
     - 150,782
   * - M4
     - 19.9
     - 0.202
     - 20.2
     - 0.205
     - 100,070
   * - M5
     - 18.5
     - 0.171
     - 18.5
     - 0.163
     - 33,961
   * - M6
     - 11.8
     - 0.192
     - 11.1
     - 0.177
     - 58,522
   * - M7
     - 10.3
     - 0.214
     - 10.5
     - 0.192
     - 5,877

Placement-stage estimates keep the platform's single wire RC, and clock wires are estimated on M5 during the tree
stage. ``scripts/rc_correlation.tcl`` (``make rc-correlation``) times the 1,000 worst setup paths at SS once with the
globally routed database and this table, and once with the final database and OpenRCX, and compares their data-path
delays. The limits are 5% on average and 10% on any path. In the release run r15 the 1,000 paths read a mean error
of 0.91%, a bias of +0.66% and a worst error of 2.79% (r14: 0.80%, +0.35% and 2.85%, r12: 0.81%, +0.33% and
3.10%). From global routing to extraction the paths gained 5.22 ps of slack on average in r15, with the data paths
6.26 ps faster, the launch clocks 13.50 ps earlier and the capture clocks 14.54 ps earlier (r14: 1.94, 3.33, 12.97
and 14.35 ps).

Stage margins
~~~~~~~~~~~~~

Each stage from placement to the ECO step has a setup margin at SS and a hold margin at FF in
``flow/stage_margins.tcl``. A stage's worst slack, less its margin, may not be above the extracted sign-off slack, and
``scripts/stage_margins.tcl`` (``make stage-margins``) checks both on every run. Setup is compared with sign-off's worst
setup and hold with sign-off's worst hold at FF, the corner at which the stages time it. Sign-off's worst hold of every
corner must keep the 6 ps for the chip. In r21 it lay at SS on a scan input (+7.9 ps, against +9.2 ps at FF). The clock-tree and global-route
repairs aim at their stage's setup margin, so a stage that meets its margin leaves no setup miss at sign-off. Each
setup margin is the largest gap from the stage to sign-off in the runs named, rounded up to 5 ps, and each hold margin
the same rounded up to 1 ps. Every figure is compared as an integer number of femtoseconds, the resolution of the
sign-off report, because a slack in ps and one converted from ns can differ in the last binary digit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin
     - Hold margin
     - Runs
     - Reason
   * - placement
     - 45 ps
     - 0 ps
     - r03, r14
     - ideal clocks and Steiner estimates; only slew and capacitance are repaired here, so no repair aims at it.
       Hold is not repaired before the tree and reads below sign-off.
   * - clock tree
     - 25 ps
     - 0 ps
     - r04, r05, r14
     - the propagated tree on placement estimates read 2.4 and 20.2 ps above sign-off. The scan hops that this stage
       leaves are repaired at global route, so its hold reads below sign-off.
   * - global route
     - 25 ps
     - 9 ps
     - r04, r05, r10 to r15
     - global-route parasitics read 1.5 and 24.6 ps above sign-off for setup. Setup is repaired here to 40 ps
       (below). Hold is repaired here to 15 ps and sign-off must keep 6 ps, so the stage may read 9 ps above it.
   * - detailed route
     - 0 ps
     - 0 ps
     - r03, r14
     - timed with sign-off's OpenRCX rules
   * - ECO
     - 0 ps
     - 0 ps
     - r03, r10, r14, r20
     - timed with sign-off's OpenRCX rules in one session a corner, as at sign-off; its setup repair aims at this
       margin.

In the release run r23 the tree stage read +0.4 ps of setup, global routing +27.8 ps, detailed routing and the ECO
stage +29.6 ps, and sign-off +29.600 ps. Hold at FF read +15.2 ps after global routing and +9.162 ps after detailed
routing and the ECO, as sign-off did at FF; sign-off's worst hold, +7.942 ps at SS, keeps the 6 ps for the chip. In
the release run r20 the tree stage read +0.4 ps of setup, global routing +22.9 ps, detailed routing and the ECO
stage +5.5 ps, and sign-off +5.510 ps. Hold at FF read +15.0 ps after global routing, -1.8 ps after detailed routing
and +8.2 ps after the ECO, and sign-off read +7.777 ps, which keeps the 6 ps for the chip. In r15 the tree stage read
+34.4 ps of setup, global routing +25.1 ps, detailed routing and the ECO stage +19.6 ps, and sign-off +19.573 ps, so
every stage less its margin lay at or below the sign-off slack (r14:
+34.4, +25.1, +17.2 and +17.207 ps, r12: +22.7, +23.8, +17.0 and +17.0 ps). Hold at FF read +10.0 ps after global
routing, +4.3 ps after detailed routing and +8.2 ps after the ECO, and sign-off read +8.176 ps, which keeps the 6 ps
for the chip (r14: +10.0, +5.3, +5.3 and +5.297 ps).

The ECO stage reads hold at SS as well as FF, and acts on the worse. The stage check times the routed and ECO
databases with the flow SDC, sourced on the corner's own extraction. The
SDC saved by the route stage names the reference register of the port budgets as that stage chose it, and on r20's
final database it counted ``smp_data1[1]`` from a register 0.91 ps later at FF than sign-off's.

Setup at global route
~~~~~~~~~~~~~~~~~~~~~

Global route repairs setup to 40 ps (``route_setup`` in ``flow/stage_margins.tcl``), above its stage margin, because
detailed routing takes more from the paths across the ACS to REX interface than from the rest. It took 21.3 ps from
r20's worst path (``u_acs.e4_metric[100]`` to ``u_rex.best_tail_rel[10]``, +26.8 ps at global route and +5.5 ps
routed) and 12.7 ps from r15's (+32.3 against +19.6 ps), where the interface's dense bus wires couple more than the
layer RC table allows for. On a copy of r20's globally routed database, repair to 40 ps reached +40.05 ps with 174
resized cells and 19 buffers. In r23 the repair reached +32.3 ps, with 50 endpoints left below 40 ps (the worst a clock
gate's enable, ``u_acs.u_gate_step``), the hold passes after it left +27.8 ps, and detailed routing took none of it:
sign-off read +29.600 ps.

The same coupling took slews over the limit. Extracted, the 116 um net ``net11369`` into ``_062044_/A`` (r20) read
332 ps of slew at SS against 210 ps estimated at global route, 1.58 times as much, while the flow's ``repair_design``
aimed 30% under the 320 ps limit. It now aims 40% under it (``SLEW_MARGIN`` in ``flow/backend.mk``).

Hold margin
~~~~~~~~~~~

Hold repair after the tree aims 10 ps above the SDC's 8 ps hold uncertainty at FF, and repair at global route aims
15 ps above it (``route_hold`` in ``flow/stage_margins.tcl``). In r10 the scan hops kept their tree-stage hold slack
to within -1.0 ps at the 10th percentile once extracted, and the bus inputs lost 6.7 ps at worst. With 20 ps at the
tree stage, 2,376 of 5,919 scan hops needed a buffer at zero skew, since the SDFH clock-to-QN at FF (35.6 ps on
average) and the SI wire (0.2 ps) less the SI hold time (4.8 ps) and the uncertainty leave 23.0 ps on average.

The final database keeps 6 ps of hold at FF for the chip (``chip_hold``), on top of the uncertainty. On this kit,
hold inside a block of this size has read 4 to 6 ps worse in a chip's flat timing than in the block alone, and we take
the upper end. Up to r15 global route repaired to 10 ps, and detailed routing took up to 5.7 ps of the worst slack
that it left, and up to 7.3 ps from a single endpoint (``u_input.count_cut`` in r15):

.. list-table:: Worst hold slack at FF in ps
   :header-rows: 1

   * - Run
     - Global route
     - Sign-off
     - Loss
   * - r10
     - 19.3
     - 13.8
     - 5.5
   * - r11
     - 9.9
     - 4.9
     - 5.0
   * - r12
     - 8.7
     - 6.5
     - 2.2
   * - r14
     - 10.0
     - 5.3
     - 4.7
   * - r15
     - 10.0
     - 8.2 (4.3 before the ECO)
     - 5.7

The ECO stage repaired r15's routed +4.3 ps to +8.2 ps. Its buffers and the fill around them are placed after
detailed routing, whose result differs between rebuilds (``runs/r16_rebuilds.rst``), so they also made the base
layers differ. With the spare cells the base layers must stay as placed, so global route now repairs to 15 ps, which
covers the 7.3 ps of r15 with the 6 ps for the chip, and the ECO acts only where the routed hold has fallen below
6 ps. Global route's own repair times its new buffers on estimates, and the legalization after it moved cells by up to
13.8 um in r17, which left two SRAM inputs at +5.2 ps. ``flow/global_route_repair.tcl`` therefore times hold again on
the legalized global routes and repairs it once more.

In r20 the second pass added 10 buffers and left every endpoint at +15.0 ps. Detailed routing still took one endpoint
below 6 ps: ``u_fabric_bus.fbus_out_data[0]/SI`` fell from +15.7 ps to -1.8 ps (in r18 to -2.5 ps, and in r17 from
+15.7 ps to -2.7 ps), and the ECO repaired it. Its launch and capture clocks part at the ``fab_clk`` port. The capture
clock arrived 24.1 ps later once routed and the launch clock 7.5 ps later, while the data path and its three hold
buffers stayed as they were. Most of the capture loss lies on one trunk, ``clknet_1_1_0_fab_clk``, 130 um on M4 and
M5, whose M4 run beside the fabric bus extracted 30.9 fF against 24.8 fF estimated (85% of it coupling), so its
wire delay at FF rose from 29.3 to 45.1 ps. The second pass therefore repairs with the late clock wire delays 10%
above the SDC's OCV. On r20's global routes that asks 11.4 ps more of this endpoint, which would have left it at
+8.9 ps once routed. In r23 the second pass added 495 buffers, the fabric bus data inputs held 1,888 hold
buffers in all (r20: 1,152), and sign-off found no hold below +7.9 ps. Timed by hand on r21's final database, the same
layout, with sign-off's parasitics, that endpoint read +16.6 ps at FF. Where clocks share their path, the derate cancels
in the reconvergence credit, so it adds buffers only where the two clocks part early.

ECO
~~~

The ``eco`` stage (``flow/eco.tcl``) works on the filled, detailed-routed database and keeps it unchanged. OpenRCX
extracts it in a session of its own, with the final report's rules. Setup and hold are read in one session a corner,
with the SPEF read before and after the flow SDC, as sign-off does. The stage acts only if setup at SS is below the ECO
margin, hold at SS or FF below the 6 ps kept for the chip, or a slew above the Liberty limit. A database that keeps all three is copied, so
its base layers stay as placed before routing. Otherwise slews are repaired 10% under the limit by ``repair_design``,
setup by sizing and threshold swaps alone, and hold by buffers to 8 ps: the 6 ps kept for the chip and 2 ps for the new
buffers' nets, which are estimates until they are routed. Unchanged cells stay locked while new and resized cells are
legalized, only changed nets are routed again, and the fill is put back. A route that stops with DRT-1231 or ends with
violations runs again once the wires of the nets it names are destroyed, three routes at most. Up to two more rounds run
while the extracted result misses the setup margin, the 6 ps of hold or a slew limit. If nothing needs repair, the
routed database is copied. Either way ``eco.rpt`` in the flow's reports holds the figures before and after, the cells
added, the nets re-routed and the router markers and time of each route, and the result is what the final stage streams
out.

* In the release run r23 the stage read +29.6 ps of setup at SS, +7.9 ps of hold at SS and FF and no slew over the
  limit, and copied the routed database (3.8 minutes in r21 with 8 threads).
* In the release run r20 the stage read +5.5 ps of setup at SS, -1.8 ps of hold at FF on
  ``u_fabric_bus.fbus_out_data[0]/SI`` and one slew over the limit, at ``_062044_/A`` on a 116 um net. It added 3 slew
  and 14 hold buffers and re-routed 34 nets. Its first route stopped with DRT-1231 on an untouched pin and its second
  ended with 0 markers, in 16.5 minutes in all with 8 threads. Hold at FF rose to +8.0 ps with setup unchanged, and
  sign-off read +5.510 and +7.777 ps. In r18, a second build of the same inputs, it read -2.5 ps and one slew and
  added 18 cells.
* In the release run r15 the stage read +19.6 ps of setup at SS and +4.3 ps of hold at FF. It added 4 hold buffers
  and re-routed 8 nets, and its one route ended with 0 markers after 8.4 minutes, in 12.9 minutes in all with 8
  threads. Hold at FF rose to +8.2 ps with setup unchanged, and sign-off read +19.573 and +8.176 ps.
* On a copy of r14's routed database with 4 threads, the stage added 3 hold buffers and re-routed 6 nets. The one
  route ended with 0 markers after 14.0 minutes, and hold at FF rose from +5.3 to +8.1 ps with setup unchanged at
  +17.2 ps, in 21.2 minutes in all. Sign-off on that final database passed (29 passed) with +17.209 ps of setup and
  +7.711 ps of hold, worst from ``smp_valid`` to ``u_input.count_cut``, 0.4 ps below the ECO's own figure. The ECO's
  session loads both corners, and in r12 such a session resolved the reference register of the input budgets
  differently from sign-off's session of one corner. That this explains the 0.4 ps on this input path was not
  checked.
* In the release run r14 the stage read +17.2 ps of setup at SS and +5.3 ps of hold at FF, where sign-off read
  +17.207 and +5.297 ps, and it copied the routed database (2.1 minutes with 8 threads). In r12 it read +17.0 and
  +6.5 ps, as sign-off did, and also copied the database.
* On r10's routed database the stage read +11.6 ps of setup at SS and +13.8 ps of hold at FF, where sign-off read
  +11.636 and +13.758 ps, and it copied the database (2.6 minutes with 4 threads).
* A test copy of the script with a 15 ps setup target and a 20 ps hold target, on the same database with 2 threads,
  swapped 2 cells to SLVT and added 141 hold buffers, which changed 288 nets. Its first route stopped with DRT-1231
  on the SI pin of an untouched scan flop, and its second ended with 21 violations, mostly M2 shorts between new
  nets and old wires. Extracted, it read +16.6 ps of setup and +18.4 ps of hold, after 79 minutes.
* Destroying the wires of the 29 nets in those 21 violations and routing once more, in a session of its own, ended
  with no violation after 28 minutes with 2 threads. The timing of that database was not measured again.

Repeatable builds
~~~~~~~~~~~~~~~~~

A rebuild of the same stage inputs must give the same base layers, so that a metal-only change can start from a
release that was rebuilt rather than kept. The tree stage and the repairs after it create their buffers and nets in an
order that changes from run to run, even with one thread and with address-space randomization off
(``runs/r16_rebuilds.rst``). The instances, places and connections are the same, but the database numbers them
differently, and the detailed router visits objects in that order. r18's and r20's tree-stage databases held the same
content and numbered 23 objects differently (``rebuffer12281`` to ``rebuffer12286``, ``hold12294`` to ``hold12308`` and
their nets).

``flow/canonical_order.tcl`` therefore renumbers the tree-stage database by name. It writes the block as DEF, sorts
the components and nets by name and each net's pins (``flow/canonical_def.py``), and reads the result into the same
technology and libraries. What DEF does not carry is put back from the database before it: the ``LOCKED`` and
``FIRM`` placement status, the ``dont_touch`` flags of the spares, the block properties, the global connection rules
and the routing layers. The step stops on a non-default rule, a region, a group or a module instance, which it would
lose.

Sorted this way, r18's and r20's tree-stage databases became byte-identical, and two more tree stages of the same
inputs, run in other folders, gave the same file again. From that file the global-route stage, with its repairs and
its second hold pass, wrote the same database twice, in the same object order (its DEF in database order and its
guides byte-identical). The detailed router gives the same routes from the same file at a fixed thread count, and the
ECO and final stages follow from the routed database. The ECO can still create objects in a varying order where it
acts, so it must stay idle for a rebuild to repeat the final layout.

Four clean builds, r21 and r22 of ea1ec0a and r23 and r24 of b5d4dbc, gave the same final DEF, GDS and netlist and
the same base-layer fingerprint, and r21 and r22 the same sign-off figures (``runs/r23_release.rst``). Their database
files still differ: pin access works on several threads and stores the access points of a few masters in the order
its threads finish, always the same points. The GDS and the fingerprint are therefore the record of a release's base
layers.

We also tried renumbering the globally routed database and making its global routes again, which needs no
repeatable global-route stage. The router then routes the clock tree afresh on the repaired netlist, and the clock
arrivals that hold had been repaired against move. r20's netlist routed that way read -0.3 ps of setup at SS and
-8.8 ps of hold at FF (r20: +5.5 and -1.8 ps), and without the SDC in that session, which leaves the router no clock
net, -18.7 and -8.0 ps. The flow does not renumber after the tree stage.
