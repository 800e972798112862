Integration notes
=================

``tdmr_sova`` is a flat hard block on ASAP7 with one supply pair, three asynchronous clocks and registered ports.
``make handoff`` writes its views for the chip level into ``build/handoff/`` and reads them back, and ``interface.rst``
gives its ports and registers.

Block view
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 249.48 x 124.74 um, fixed at RTL freeze; the LEF macro is a ``CLASS BLOCK`` of that size (run r14), to be
       placed R0
   * - supplies
     - ``VDD`` and ``VSS``, pins on M9 straps at a 21.6 um pitch over the whole core
   * - signal layers
     - M2 to M7; M8 and M9 carry power only
   * - macros inside
     - eight ``fakeram_256x64`` along the south edge
   * - obstructions
     - M1 to M8 over the whole outline; M9 holds only the supply pins

Pins and edges
~~~~~~~~~~~~~~

Every signal pin is 0.024 um wide on a routing track and reaches 0.3 um in from its edge. Counts are from the LEF
check of run r14.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - west
     - M4
     - 291
     - ``fbus_in_*`` in ascending bit order from south to north, ``fab_clk``, ``fab_rst_n``
   * - east
     - M4
     - 289
     - ``fbus_out_*``, bit ``i`` at the same height as ``fbus_in_data[i]``
   * - south
     - M5
     - 154
     - ``apb_*``, ``pclk``, ``presetn`` at the west end; ``smp_*``, ``det_clk``, ``det_rst_n`` in the centre;
       ``scan_*`` at the east end
   * - north
     - M5
     - 16
     - ``llr_*`` in the centre

Clocks and resets
-----------------

* ``det_clk`` 850 MHz, ``fab_clk`` 533 MHz and ``pclk`` 100 MHz are asynchronous to one another. The block has its
  own clock trees, and the chip level balances only to the port.
* Each reset is asynchronous at its port and is synchronized inside. Hold each one low for at least three cycles of
  its own clock, and ``det_rst_n`` also for three ``pclk`` cycles.
* Each domain can be reset alone. The SRAM contents survive every reset, so firmware needs to write the zone tables
  only after power-up.

The port budgets count from the mean clock arrival at the block's registers, which lies behind the block's tree. A
chip register that talks to the block should therefore be clocked that much after the block's clock port.

.. list-table:: Mean clock arrival after the clock port in ps, release run r14 (final database, OpenRCX)
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``det_clk``
     - 313.4
     - 193.0
   * - ``fab_clk``
     - 326.3
     - 219.3
   * - ``pclk``
     - 123.6
     - 75.0

Port budgets
------------

External delays apply in both directions and assume a ``BUFx4_ASAP7_75t_L`` driver on every input and the loads
below.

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

The table gives the worst slack of each port group in the ``func`` mode on r14's final database with OpenRCX
parasitics, in ps. "Block" is the block's own timing with its SDC less the input driver, and "model" the same ports
timed through the Liberty model in a wrapper (see `Read-back checks`_). The scan ports are those of the ``func``
mode, and the resets have only their one-period bound.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS, block / model
     - Hold at SS, block / model
     - Hold at FF, block / model
   * - ``smp_*``
     - 183.8 / 235.8
     - 23.9 / 69.2
     - 7.4 / 34.8
   * - ``llr_*``
     - 157.7 / 210.6
     - 74.8 / 95.6
     - 37.3 / 41.9
   * - ``fbus_*``
     - 513.8 / 547.1
     - 38.5 / 84.9
     - 7.5 / 36.7
   * - ``apb_*``
     - 5,164.2 / 5,199.9
     - 27.4 / 50.2
     - 6.8 / 19.8
   * - ``scan_*``
     - 286.2 / 257.1
     - 10.7 / 56.6
     - 10.8 / 28.1
   * - resets
     - 681.8 / 822.1
     -
     -

Port by port, the model reads better than the block at every input, by 15 to 53 ps at SS, and worse for setup at
every output, by 16 to 50 ps. At the outputs its hold slack is up to 180 ps better (``apb_prdata``, whose shortest
path through the read multiplexer is far shorter than its longest). The reasons are under `Views`_.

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

``scan_en`` high shifts every chain; the clock gates are open then. Functional mode holds ``scan_en`` low.
``scan_in[i]`` and ``scan_out[i]`` are the ends of chain ``i``, and each chain stays in one clock domain. The flops are
``SDFH`` cells, whose only output is inverted, so a chain of odd length returns its stream inverted. The lengths
below are those of r14's final netlist, which ``scripts/scan_shift.py`` shifted through every chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 14
     - ``det_clk``
     - 348 in chains 3, 7, 11 and 14, 349 in the others
   * - 15, 16
     - ``fab_clk``
     - 291, 289
   * - 17
     - ``pclk``
     - 126

Power
-----

The block draws 33.4 mW at TT on the testbench's ``workload`` run, with each SRAM at the specification's 2.5 mW. The
table gives the figure by clock domain, as measured on r14's final database. Dynamic power and leakage at TT come from
the instance table of ``signoff``'s workload run (extracted parasitics, 100% of pins annotated). Leakage at FF is read
from the kit's FF libraries in a session of its own. ``make power-split`` writes the table to
``build/analyses/chip_power.txt``.

.. list-table:: Power in mW, release run r14
   :header-rows: 1

   * - Domain
     - Dynamic, TT
     - Leakage, TT
     - Leakage, FF
     - Total, TT
   * - ``det_clk``
     - 11.50
     - 0.0718
     - 0.0364
     - 11.57
   * - ``fab_clk``
     - 1.85
     - 0.0046
     - 0.0025
     - 1.86
   * - ``pclk``
     - 0.017
     - 0.0010
     - 0.0005
     - 0.018
   * - Cells
     - 13.36
     - 0.0774
     - 0.0393
     - 13.44
   * - SRAMs, 8 x 2.5 mW (estimate)
     - not split
     - not split
     - not split
     - 20.0
   * - Block
     -
     -
     -
     - 33.4

Each domain holds its registers, clock gates and clock tree, and the logic that they reach. Some points on the
figures:

* The SRAM share is 60% of the block and is an estimate, because the macro has no power data. We take the
  specification's 2.5 mW per SRAM as its whole power, and assume that it draws no more at FF.
* The kit's FF libraries are characterized at 0.77 V and 0 C, against 0.70 V and 25 C at TT, so the cells leak about
  half as much at FF. FF is therefore not the leakage corner. On r14's database the cells leak 0.69 mW with the SS
  libraries (0.63 V, 100 C), a figure that the table does not carry.
* The workload table carries no state probabilities, so at FF the timer's defaults apply. At TT those defaults give
  0.072 mW of cell leakage on r14's database, against the workload's 0.077 mW.

``signoff`` reports 52.8 mW for the same run. It counts the cells as the table does, but each SRAM at 4.92 mW:
the 2.5 mW of ``macro_mw.fakeram_256x64`` in the limits, which it adds to every instance, and 2.42 mW from the SRAM's
Liberty view. That view is a placeholder. Its clock pin has an internal energy of 1.345 pJ for each edge, as the timer
reads the file's units, which at two edges every 1.176 ns gives 2.29 mW, and it states 0.129 mW of leakage. The two figures reconcile to within 0.001 mW:

.. list-table:: Power in mW on r14's workload run
   :header-rows: 1

   * - Part
     - ``signoff``
     - Table above
   * - cells, internal
     - 7.32
     - 7.32
   * - cells, switching
     - 6.04
     - 6.04
   * - cells, leakage
     - 0.077
     - 0.077
   * - SRAMs, Liberty view
     - 19.33
     - not counted
   * - SRAMs, 8 x 2.5 mW
     - 20.00
     - 20.00
   * - Total
     - 52.77
     - 33.44

In ``report.json`` the internal (25.62 mW), switching (6.05 mW) and leakage (1.11 mW) figures include the SRAMs'
Liberty share, and the 20.0 mW of the limits appears only in ``power_mw`` and ``macro_power_mw`` (39.33 mW).

``signoff`` computes its static IR drop at its own power, so the drop also sees each SRAM at 4.92 mW, nearly twice
the specification's assumption. It read 0.78% on ``VDD``, worst at an SRAM, and 0.87% on ``VSS`` in r14, with ideal
supplies on the 12 M9 pin shapes of each rail. Both are estimates on the pessimistic side, and the drop at 2.5 mW per
SRAM has not been computed.

The block is flat, so the specification's static IR-drop limit of 3% per rail is its whole share, and no part of it
is passed to levels inside. A chip that places the block adds its own drop up to those pins, which must come out of
the same 3%: at r14's figures that leaves the chip 2.1% on ``VSS``. The chip's grid should join each M9 pin along its
length, from bumps or from the layer above.

Views
-----

``make handoff`` reads ``build/tdmr_sova/final.odb`` and writes the views below into ``build/handoff/``. Every timing
session loads exactly one corner. On r14's final database, with ``NUM_CORES=8``, ``make handoff`` took 9.5 minutes,
of which the four SDC sessions took 2.3 and the two broken copies below 1.8.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tdmr_sova.gds``
     - the final GDS, a copy of the flow's ``6_final.gds``; top cell ``tdmr_sova``, with a text label on every pin
   * - ``tdmr_sova.lef``
     - abstract from ``write_abstract_lef -bloat_occupied_layers``, with the M9 obstruction taken out so that the
       chip's grid can reach the supply pins
   * - ``tdmr_sova_ss.lib``, ``tdmr_sova_ff.lib``
     - timing models of the ``func`` mode at SS and at FF, each from ``write_timing_model`` in a session of its own,
       with the SPEF read and without ``set_driving_cell``; supplies as ``pg_pin``, area that of the outline
   * - ``tdmr_sova.v``
     - final netlist without taps, fill and decap, for simulation and timing
   * - ``tdmr_sova_physical.v``
     - final netlist with every cell and the ``VDD`` and ``VSS`` connections, for LVS and power
   * - ``tdmr_sova.spef``
     - OpenRCX extraction with the kit's rules (``rcx_patterns.rules``); they have one corner, so the same SPEF
       serves SS and FF
   * - ``tdmr_sova_func_ss.sdc``, ``_func_ff.sdc``, ``_shift_ss.sdc``, ``_shift_ff.sdc``
     - ``constraints/func.sdc`` and ``shift.sdc`` as read on the final database at one corner and written back by
       ``write_sdc``. Each port delay counts from the register nearest its clock's mean arrival at that corner
       (``-reference_pin``), and SS and FF name different registers, so each corner has its own file. The reasons
       of the exceptions are in ``constraints/``
   * - ``clock_arrivals_ss.txt``, ``clock_arrivals_ff.txt``
     - the mean clock arrivals above
   * - ``timed_ports_ss.tsv``, ``timed_ports_ff.tsv``
     - worst slack at each port in the block's own timing, max and min
   * - ``technology/``
     - the technology set-up, below
   * - ``checks/``
     - the read-back checks, ``summary.txt`` with one PASS or FAIL line each

A chip timing run reads the views as follows:

* Read one model per corner (``read_liberty -corner``), and time the block with propagated clocks. With an ideal
  clock, OpenSTA takes the model's clock-tree path off every arc from a clock pin: with r14's SS model and a 4 fF
  load, ``apb_pready`` then leaves after 113.9 ps instead of 246.0 ps.
* Give the block's clock pins no driving cell: the models contain the tree from the port.
* ``write_timing_model`` ignores timing derates, so the models are nominal. The chip's 5% cell derate then applies to
  the clock-to-output arcs, as it should, but not to the setup and hold arcs of the inputs, which lack the block's
  own 5%.
* Each output has one clock-to-output table, the late one, which serves hold as well. Hold at the chip inputs that
  the block drives is therefore optimistic by the spread between the block's early and late paths.

The last two items are measured by the budget check below: ``checks/budgets_ss.txt`` and ``budgets_ff.txt`` give the
worst slack of each port group through the model and in the block.

Technology set-up
~~~~~~~~~~~~~~~~~

``flow/setup_platform.tcl`` derives the platform from the installed kit at build time, and only restricts it. The
hand-off writes what the flow read from it as lists (``technology/``), so that a later block can reuse them. Nothing
of the kit is copied into the repository.

.. list-table::
   :header-rows: 1

   * - List
     - Contents and reason
   * - ``synthesis_cells.txt``
     - LVT cells of the SS libraries less the do-not-use patterns. LVT is the primary flavour, so flops, clock
       buffers, fill and taps are LVT, and SLVT stays out of mapping to leave the SLVT share to repair.
   * - ``repair_cells.txt``
     - LVT and SLVT cells that repair may use at SS and FF, less the do-not-use patterns
   * - ``dont_use.txt``
     - each ``DONT_USE_CELLS`` pattern with the cells that it removes: the kit's weak ``x1p`` and ``xp`` sizes; ``SDF*``
       and ``ICG*``, which enter only by ``flow/scan_replace.tcl`` and the clock gate wrapper; ``DFFHQx4`` and
       ``DFFLQx4``, which have no scan twin; ``DFFASRHQNx1``, since no scan flop has an asynchronous reset
   * - ``clock_tree_cells.txt``
     - ``BUFx4``, ``BUFx8`` and ``BUFx12`` for the trees (``BUFx12`` at the root, at the leaves and beside far
       clock gates), ``ICGx1`` as the clock gate, and ``BUFx2`` as the hold buffer
   * - ``physical_cells.txt``
     - tap, fill and decap in both implants (the filler placer needs SLVT fillers beside repaired cells), tie cells
   * - ``vt.txt``
     - cells of each flavour for synthesis and repair, and the SLVT cap of 32% of the placed cells
   * - ``layers.txt``
     - each metal with its direction, pitch and use: signals on M2 to M7, clocks on M4 to M7, M8 and M9 power only
   * - ``layer_rc.txt``
     - per-layer R and C of the kit and of the flow: ``flow/layer_rc.tcl`` replaces M2 to M7 with the values fitted
       to OpenRCX extraction of this block (``make layer-rc``), whose path delays ``make rc-correlation`` compares,
       and the final report gives M8 and M9 the extraction rules' resistance
   * - ``stage_margins.txt``
     - the setup margin of each stage from ``flow/stage_margins.tcl``, with its reason
   * - ``flow_settings.txt``
     - the flow's variables from which the lists are made

Read-back checks
~~~~~~~~~~~~~~~~

``scripts/handoff_check.tcl`` reads the views back in fresh sessions, as integration would, and ``make handoff``
fails on any FAIL line or on a missing view, list or report. ``make handoff``, and ``make handoff-fails`` on its
own, also break two copies of the views (``tests/cases/break_handoff.tcl``): one without the ``llr_valid`` pin in
the LEF, which the LEF check must fail, and one whose FF model is written with both corners loaded
(``tests/cases/handoff_two_corners.tcl``), which the clock-to-output check must fail.

.. list-table::
   :header-rows: 1

   * - Check
     - What it reads
     - Passes when
   * - ``files``
     - ``build/handoff/``
     - every view and list is present and not empty
   * - ``liberty_pins_ss``, ``_ff``
     - each model and ``tdmr_sova.v`` in ``sta``
     - the model's pins are the netlist's ports, with the same directions
   * - ``spef``
     - ``tdmr_sova.spef`` on ``tdmr_sova.v`` at SS
     - every driver with a load is annotated (unread inputs and the tree's dummy loads have no wire)
   * - ``lef``
     - the kit's LEFs, ``tdmr_sova.v`` and ``tdmr_sova.lef`` in ``openroad``
     - every port has a pin of its direction on an edge, on M2 to M7; ``VDD`` and ``VSS`` only on M9; M1 to M8
       obstructed over the outline and M9 not; the size is the die's
   * - ``sdc_func_ss`` and the other three
     - each mode's SDC of each corner on ``tdmr_sova.v`` and ``tdmr_sova.spef`` in ``sta``
     - no warning on the SDC and nothing from ``check_setup``, except in shift mode the endpoints behind clock gates,
       which OpenSTA leaves untimed with ``scan_en`` held at 1 (10,167 in r14). On r14's final database the
       ``func`` files gave 17.21 ps of setup slack at SS and 5.30 ps of hold at FF, as ``signoff`` did
   * - ``budgets_ss``, ``_ff``
     - each model in a wrapper of the block's own ports in ``sta``, with ``constraints/func.sdc``
     - every port that the block times is timed through the model, and its slack is not negative there nor in the
       block
   * - ``clock_to_output``
     - both wrappers
     - every output's clock-to-output at FF is at most 90% of that at SS. In r14 the models gave at most 63%, and an
       FF model written with both corners loaded 99% (``llr_valid`` 459.7 against 465.9 ps)
   * - ``gds_top``, ``gds_pins``
     - ``tdmr_sova.gds`` in KLayout
     - the only top cell is ``tdmr_sova``, and every port and supply has a label in it

In the wrapper each input delay is moved later, and each output delay earlier, by the mean clock arrival of its clock
at that corner, since the model's arcs count from the clock pin.

Not checked
~~~~~~~~~~~

* The models cover the ``func`` mode only. Shift timing at the chip needs the block's netlist, SPEF and
  ``tdmr_sova_shift_ss.sdc`` or ``tdmr_sova_shift_ff.sdc``.
* The models have no power tables. The LEF has no antenna data, since the kit's LEFs have none either.
* The GDS and the physical netlist are not checked again at hand-off: DRC and LVS of the same files are ``signoff``'s.
* The models hold one clock-to-output table per output and no OCV derates (see `Views`_), so hold at the chip inputs
  that the block drives must be judged with the margin that the budget files show, or flat.
