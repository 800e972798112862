tdmr_sova interface
===================

The block has three clock domains and five interfaces: the sample stream and LLR stream on ``det_clk``, the APB4
slave on ``pclk``, the fabric bus on ``fab_clk``, and scan. A transfer on a stream happens at a rising edge of
``det_clk`` where both valid and ready are high.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``det_clk``
     - in
     - 1
     -
     - detector clock, 850 MHz
   * - ``det_rst_n``
     - in
     - 1
     - async
     - detector reset, active low
   * - ``smp_valid``
     - in
     - 1
     - ``det_clk``
     - a sample pair is presented
   * - ``smp_ready``
     - out
     - 1
     - ``det_clk``
     - the block takes the pair at this edge
   * - ``smp_data0``, ``smp_data1``
     - in
     - 6 each
     - ``det_clk``
     - sample of reader 0 and reader 1, two's complement
   * - ``smp_sos``
     - in
     - 1
     - ``det_clk``
     - first sample of a sector
   * - ``smp_eos``
     - in
     - 1
     - ``det_clk``
     - last sample of a sector
   * - ``smp_zone``
     - in
     - 6
     - ``det_clk``
     - zone of the next sector, read at every edge
   * - ``llr_valid``
     - out
     - 1
     - ``det_clk``
     - an LLR pair is presented
   * - ``llr_ready``
     - in
     - 1
     - ``det_clk``
     - the sink takes the pair at this edge
   * - ``llr_main``, ``llr_adj``
     - out
     - 6 each
     - ``det_clk``
     - LLR of the main and adjacent track bit, two's complement, positive for a 0 bit
   * - ``llr_sos``, ``llr_eos``
     - out
     - 1 each
     - ``det_clk``
     - first and last pair of a sector
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB4 control
   * - ``apb_paddr``
     - in
     - 15
     - ``pclk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - write strobes
   * - ``apb_pprot``
     - in
     - 3
     - ``pclk``
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - APB4 response
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 533 MHz
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fabric reset, active low
   * - ``fbus_in_valid``
     - in
     - 1
     - ``fab_clk``
     - a bus beat is presented
   * - ``fbus_in_data``
     - in
     - 288
     - ``fab_clk``
     - bus beat
   * - ``fbus_out_valid``
     - out
     - 1
     - ``fab_clk``
     - the beat leaves, two cycles after it entered
   * - ``fbus_out_data``
     - out
     - 288
     - ``fab_clk``
     - bus beat
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS`` each
     - per chain
     - chain ends; ``scan_out`` is 0 until the chains are stitched

Sample stream
-------------

A pair is taken at an edge where ``smp_valid`` and ``smp_ready`` are high. The source may change ``smp_valid`` and
the data at any time. The block looks only at taken pairs, except for ``smp_zone``, which it reads at every edge.
``smp_ready`` comes straight from a register. It is low while the block is in reset, while 32 taken samples of open
sectors have not yet left as LLR pairs, while no sector is open and the next zone's set is not ready (see below), and
at every edge at which the detector's input stage E0 still holds the sample taken before (see below). Every taken
sample therefore enters E0 at the edge that takes it. Dropped samples never enter E0 and never hold ``smp_ready``
low.

Samples form sectors:

* A taken sample with ``smp_sos`` opens a sector in the zone that ``smp_zone`` gave at the edge before. If a sector
  was open, that one ends first, as if its last sample had carried ``smp_eos``, and ``ERRORS.CUTS`` counts one.
* A taken sample with ``smp_eos`` closes the sector. ``smp_sos`` and ``smp_eos`` together make a sector of one sample.
* A taken sample without ``smp_sos`` while no sector is open is dropped and counted in ``ERRORS.DROPS``. It gives no
  LLR pair.
* A sector of ``N`` samples gives exactly ``N`` LLR pairs, in the order of its samples.
* A sector that is never closed keeps its last 17 pairs until a later ``smp_sos`` or ``det_rst_n``.

A sector end whose drain would overlap the previous sector's drain waits in E0 until its first pair can follow that
drain's last pair in the next cycle, and ``smp_ready`` is low while it waits. If the previous sector had ``M``
samples and its last one left E0 at edge ``e``, the end of the next sector leaves E0 no earlier than edge
``e + min(M, 17)``, and the next sample is taken from that edge on. A sector of ``N`` samples that directly follows
therefore holds ``smp_ready`` low for ``min(M, 17) - N`` edges after its last sample is taken, where that is more
than zero. Gaps in the stream shorten the pause, and a sector of 17 samples or more causes none. A cutting sample
waits one edge longer than a sector end.

Zone sets
~~~~~~~~~

``smp_zone`` names the zone of the next sector. The source gives a sector's zone at the edge before the one that
takes its ``smp_sos`` sample, and can give the following sector's zone from the edge that takes that sample. A source that changes
``smp_zone`` only after the ``smp_sos`` sample has been taken needs one idle edge before a ``smp_sos`` sample that
directly follows it in another zone.

The block holds two zone sets, the set in use and a spare. A set is current when it was loaded after the last table
write to its zone and the last ``CONTROL.RELOAD``. When the zone that ``smp_zone`` gave at the previous edge is
current in neither set, the loader reads it into the spare. A cut that waits in E0 for its set (see "Where requests
meet") is served before ``smp_zone``. If ``smp_zone`` first gives the zone at edge ``t`` and the loader is free, it
reads the four beats at edges ``t+1`` to ``t+4`` and the spare is current from edge ``t+5``. A load that has begun
always ends first, and the next load reads its first beat two edges after the last beat of the one before. A spare
that a start switches to at edge ``T`` is read again from edge ``T+1`` on, also while E0 holds that start. A cut
that waits for its set releases the spare one edge after it has copied it.

While no sector is open, ``smp_ready`` is set at an edge only if the zone that ``smp_zone`` gives at that edge is
current in one of the two sets after it. A source that names the next zone at least 6 edges before it offers the
``smp_sos`` sample therefore never waits, and after a later change the sample is taken from edge ``t+6`` on. A zone
named at the edge that takes the previous ``smp_sos`` sample is current 5 edges later, so a start in another zone
directly after a sector of ``N`` samples waits ``6 - N`` edges, at most 5, and none from 6 samples on. A drain
pause that is longer takes the place of that wait. A sector start keeps the set in use when it is current for the
sector's zone and otherwise switches to the spare. No start holds the stream.

LLR stream
----------

``llr_valid`` and the pair stay until a transfer. ``llr_valid`` comes straight from a register.
The latency from the edge that takes a sample to the edge that takes its pair is 24 cycles when neither stream has a
gap or stall between them, and grows by the length of each gap or stall. The waits for a zone set and for drain
spacing come before a sample is taken, so they add none. The bound holds for every sample of a sector that is opened
while no sector is open and closed by ``smp_eos``. A cutting sample, and the tail of the sector that it cuts, can be
later (see "Where requests meet"). Back-to-back sectors of one zone give one pair per cycle with no gap between
sectors.

``llr_main`` is ``+rel`` for a 0 bit and ``-rel`` for a 1 bit, with ``rel`` from 0 to 31. The last two main-track
bits and the last adjacent-track bit of a sector take ``rel`` from the metric margin between the best final state and
the best final state with that bit flipped.

APB4 slave
----------

Byte addresses on ``apb_paddr``, 32-bit registers. An access to a detector register or to the table crosses to
``det_clk`` and takes about six ``pclk`` cycles. Other accesses complete without wait states, except an access that
starts in the first three cycles after ``presetn`` is released, which waits until the reset synchronizer has released
the slave (at most three wait states). ``apb_pprot`` is ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Bits
     - Reset
   * - 0x0000
     - ``ID``
     - RO
     - pclk
     - [31:16] 0x5356, [15:8] 0x01, [7:0] ``PREDICTOR_SETS``
     - 0x5356_0104
   * - 0x0004
     - ``CONTROL``
     - WO
     - det
     - [0] ``CLEAR``: write 1 to clear ``SECTORS`` and ``ERRORS``; [1] ``RELOAD``: write 1 to make both zone sets
       not current. Reads 0.
     - 0
   * - 0x0008
     - ``STATUS``
     - RO
     - det
     - [0] loader busy, [1] reload pending: the set in use is not current (never set while no set is in use),
       [2] a set is in use, [3] sector open, [13:8] zone of the set in use
     - 0
   * - 0x000C
     - ``SECTORS``
     - RO
     - det
     - [15:0] sector starts taken, wraps
     - 0
   * - 0x0010
     - ``ERRORS``
     - RO
     - det
     - [15:0] ``CUTS``, [31:16] ``DROPS``, each saturating at 0xFFFF
     - 0
   * - 0x0014
     - ``LLR_SCALE``
     - RW
     - det
     - [2:0] right shift of the metric difference before the 5-bit clip
     - 2
   * - 0x4000 - 0x7FFF
     - ``TABLE``
     - RW
     - det
     - word ``w = paddr[13:3] = 32 * zone + pattern``; ``paddr[2]`` selects bits [31:0] (0) or [63:32] (1)
     - not reset

Bits not listed read 0, and writes ignore them.

``STATUS`` bit 3 changes at the edge that takes a ``smp_sos`` or ``smp_eos`` sample. Bits 2 and [13:8] change, and
bit 1 clears, at the edge that takes a ``smp_sos`` sample that switches sets. Bit 1 sets at the edge after a table
write to the zone in use reaches the SRAM, or after ``CONTROL.RELOAD`` is applied. Bit 0 rises at the edge of a load's
first read and falls four edges later. A read returns the value of one ``det_clk`` edge during the access.

Responses:

* ``apb_pslverr`` is returned, with no effect, for an unmapped address, a write to a read-only register, a write
  with ``apb_pstrb`` other than 0xF, and any access to a ``det`` register or to the table (but a write of the low
  half) while the detector domain is in reset as seen from ``pclk``. ``apb_prdata`` is 0 with an error.
* A write of a low table half (``paddr[2] = 0``) goes into a staging register on ``pclk`` and completes at once. A
  write of a high half writes ``{pwdata, staging}`` into word ``w``. Firmware writes the low half first.
* A table read returns the requested half of word ``w`` from the SRAM.
* The first read or write of a table word after ``det_rst_n`` works as any other; the SRAM contents survive every
  reset.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Loader and APB table access
     - The loader has the SRAMs for its four reads; the APB access waits with ``apb_pready`` low and then completes.
   * - APB write to the zone in use, mid-sector
     - The running sector keeps the set in use, which is no longer current. The loader reads the zone again into the
       spare while ``smp_zone`` names it, and the next start in that zone switches to the spare.
   * - APB write to a zone while the loader reads it
     - The load reads the old word, the write follows and makes the spare not current, and the loader reads it
       again.
   * - Table write to the next sector's zone, or ``CONTROL.RELOAD``, near the sector start
     - One that the detector applies before the edge that takes the ``smp_sos`` sample is in the sector's set, and
       so is every one answered before that sample is offered. One applied at that edge or later is not, and it
       leaves the set in use not current, so the next start in that zone switches to a new load.
   * - ``LLR_SCALE`` write mid-sector
     - Used from the next sector whose ``smp_sos`` is taken after the write completed.
   * - ``CONTROL.CLEAR`` in the cycle of a counted event
     - The clear wins and the event is not counted.
   * - ``smp_sos`` inside an open sector
     - Cut: the open sector ends with all its pairs, ``llr_eos`` on its last, and the new sector starts. If its
       zone is current in neither set, the cutting sample waits in E0 until the spare has been loaded, and its
       pairs and the cut sector's tail come later by that wait. ``smp_ready`` is low while it waits, and a start
       after it waits for its own set before it is taken.
   * - Sample outside a sector
     - Dropped and counted.
   * - APB access while ``det_rst_n`` is asserted
     - As in "Resets". A write that was waiting on the crossing when the reset arrived and is answered with
       ``apb_pslverr`` may or may not have taken effect.

Resets
------

Each reset input must be held low for at least three cycles of its own clock; ``det_rst_n`` also for three ``pclk``
cycles.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``det_rst_n``
     - ``smp_ready`` and ``llr_valid`` fall at the third ``det_clk`` edge after assertion, and transfers up to that
       edge complete normally. One edge later the detector is cleared: samples and pairs in flight are lost, no
       sector is open, no set is loaded, ``LLR_SCALE`` is 2 and the counters are 0. ``smp_ready`` rises again once the
       set of ``smp_zone`` is loaded, at the eighth edge after release when ``smp_zone`` is steady. An APB answer at or before the third ``pclk`` edge after assertion is not
       affected by the reset. Detector and table accesses answered from the fourth edge until at most three edges
       after release get ``apb_pslverr``. SRAM contents and the fabric bus are untouched.
   * - ``presetn``
     - ``apb_pready`` falls at the third ``pclk`` edge after assertion. One edge later the APB slave and the staging
       register are cleared and an access in flight is dropped without a response. The detector keeps running; a
       write that had reached the crossing may or may not take effect.
   * - ``fab_rst_n``
     - ``fbus_out_valid`` falls at the second ``fab_clk`` edge after assertion and stays low until the second edge
       after release, so beats in the stages and beats presented during the reset are dropped. The stage registers
       themselves are not reset, so the beat presented at the first edge after release leaves normally.

After any reset ends, the first transfer on each port works normally: the first sample taken after ``det_rst_n``
starts a sector if it carries ``smp_sos``, and the first APB access after ``presetn`` completes normally.

Fabric bus
----------

A beat with ``fbus_in_valid`` high at a ``fab_clk`` edge leaves on ``fbus_out_*`` two cycles later. The bus has no
ready. ``fbus_out_data`` holds the last beat presented, a dropped one included, while ``fbus_out_valid`` is low.

Scan
----

``scan_en`` high shifts every chain by one bit per edge of its clock; clock gates are open while it is high.
Chains are numbered by domain: the ``det_clk`` chains first, then ``fab_clk``, then ``pclk``. The chain count
``SCAN_CHAINS`` and each chain's length are listed in ``doc/integration.rst``.
