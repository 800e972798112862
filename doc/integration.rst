Integration notes
=================

``tdmr_sova`` is a flat hard block on ASAP7 with one supply pair, three asynchronous clocks and registered ports. This
note gives what the chip level needs beyond ``interface.rst``.

Block view
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 249.48 x 124.74 um (run r04), fixed at RTL freeze
   * - supplies
     - ``VDD`` and ``VSS``, straps on M9 at a 21.6 um pitch; M8 and M9 carry power only
   * - signal layers
     - M2 to M7
   * - macros inside
     - eight ``fakeram_256x64`` along the south edge
   * - pins
     - ``fbus_in_*`` west and ``fbus_out_*`` east, in ascending bit order from south to north, bit ``i`` at the same
       height on both edges; ``smp_*``, ``det_clk``, ``det_rst_n`` south centre; ``apb_*``, ``pclk``, ``presetn``
       south-west; ``scan_*`` south-east; ``llr_*`` north centre; ``fab_clk``, ``fab_rst_n`` west

Clocks and resets
-----------------

* ``det_clk`` 850 MHz, ``fab_clk`` 533 MHz and ``pclk`` 100 MHz are asynchronous to one another. The block has its
  own clock trees; the chip level balances only to the port.
* Each reset is asynchronous at its port and is synchronized inside. Hold each one low for at least three cycles of
  its own clock, and ``det_rst_n`` also for three ``pclk`` cycles.
* Each domain can be reset alone. The SRAM contents survive every reset, so firmware needs to write the zone tables
  only after power-up.

Port budgets
------------

External delays count from the mean clock arrival at the block's port registers, in both directions, with a
``BUFx4_ASAP7_75t_L`` driver and the loads below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay
     - Load
   * - ``smp_*``
     - ``det_clk``
     - 530 ps
     - 4 fF
   * - ``llr_*``
     - ``det_clk``
     - 590 ps
     - 4 fF
   * - ``fbus_*``
     - ``fab_clk``
     - 1,030 ps
     - 10 fF
   * - ``apb_*``
     - ``pclk``
     - 4.0 ns
     - 4 fF
   * - ``scan_*``
     - the chain's clock
     - 40% of its period in shift
     - 4 fF

``smp_ready``, ``llr_valid``, ``apb_pready`` and ``fbus_out_valid`` are ANDed with their raw reset input, so each
has a path from its reset port, bounded to one period of its clock.

Firmware
--------

1. After power-up, write the zone sets that the drive will use: for each word, the low half at
   ``0x4000 + 8 * w`` and then the high half at ``0x4004 + 8 * w``, with ``w = 32 * zone + pattern``.
2. Set ``LLR_SCALE`` (default 2) before the sectors that should use it; a change takes effect at the next sector
   start.
3. Rewriting a zone between its sectors is safe: the detector reloads it at its next sector start. A rewrite while
   one of its sectors is being read is not supported.
4. Read ``SECTORS`` and ``ERRORS`` for framing statistics; ``CONTROL.CLEAR`` clears both.

Scan
----

``scan_en`` high shifts every chain; the clock gates are open then. There are 18 chains, in port order: 15 on
``det_clk``, 2 on ``fab_clk`` and 1 on ``pclk``, each of at most 350 flops. The flops are ``SDFH`` cells, whose only
output is inverted, so each chain inverts at every stage. Functional mode holds ``scan_en`` low.

Power
-----

The SRAM view has no power data. The static IR-drop limit of 3% per rail assumes 2.5 mW per SRAM, so drop figures
for this block are estimates. When the block sits in a larger hierarchy, the chip's own drop adds to the block's, and
the 3% must be shared between the levels.
