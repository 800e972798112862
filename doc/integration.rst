Integration notes
=================

``tdmr_sova`` is a flat hard block on ASAP7 with one supply pair, three asynchronous clocks and registered ports.
``make handoff`` writes its views for the chip level into ``build/handoff/`` and reads them back, and ``interface.rst``
gives its ports and registers. Each figure names its run. The present layout is r33's, with the spare zone set, 22
scan chains and no skid register. The clock arrivals, port slacks, power and IR tables were not taken again on it and
stay r23's or r21's.

Block view
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 249.48 x 124.74 um, fixed at RTL freeze; the LEF macro is a ``CLASS BLOCK`` of that size (run r33), to be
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
check of run r33.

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
     - 162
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

.. list-table:: Mean clock arrival after the clock port in ps, ``func`` mode, run r23 (final database, OpenRCX)
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``det_clk``
     - 297.6
     - 185.2
   * - ``fab_clk``
     - 329.0
     - 225.1
   * - ``pclk``
     - 123.9
     - 75.5

The hand-off gives these in ``clock_arrivals_func_ss.txt`` and ``_func_ff.txt``. The shift mode has its own files
(``clock_arrivals_shift_ss.txt`` and ``_shift_ff.txt``), whose means cover only the registers outside the clock gates
(see `Read-back checks`_).

Hold margin
~~~~~~~~~~~

The block keeps 6 ps of hold slack at FF inside itself on its final database, on top of the SDC's 8 ps hold
uncertainty, for the chip's flat timing. On this kit, hold inside a block of this size has read 4 to 6 ps worse in a
chip's flat timing than in the block alone, and we take the upper end. Detailed routing took 2.2 to 5.7 ps of the worst
FF hold slack from global route in r10 to r15, and 7.3 ps from a single endpoint in r15 (see the table in the "Hold
margin" section of the specification). Global route therefore repairs hold to 15 ps, and times and repairs it again
after legalization. The ECO stage acts only where the routed hold is below 6 ps or a slew is over its limit,
and then repairs hold to 8 ps. ``make stage-margins`` fails below 6 ps.

In r23 the second pass at global route, which times late clock wires 10% slower, left every endpoint at +15.2 ps or
more. Detailed routing left the worst hold at FF at +9.2 ps and no slew over its limit, so the ECO made no change.
``signoff`` read +9.16 ps at FF, worst from ``scan_in[12]`` to ``u_bmu.g_lane[7].g_pattern[0].g_reader[1].square_q[3]``.
In r33 the ECO found +6.9 ps at FF and one slew over its limit, which it repaired without adding hold buffers.
``signoff`` read +6.91 ps at FF, worst from ``fbus_in_data[73]`` to ``u_fabric_bus.first_data[73]``, and +22.44 ps at
SS. A chip flat run that reads the block's internal hold within 6 ps of the block's own figure sees no miss.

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

Each reset port reaches only its synchronizer, and the handshake outputs change only on their own clock.

The table gives the worst slack of each port group in the ``func`` mode on r23's final database with OpenRCX
parasitics, in ps. "Block" is the block's own timing with its SDC, less the driving cell on the clock ports, and
"views" the same ports timed through the Liberty views in a wrapper (see `Read-back checks`_). The scan ports are
those of the ``func`` mode, and the resets have only their one-period bound.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup at SS, block / views
     - Hold at SS, block / views
     - Hold at FF, block / views
   * - ``smp_*``
     - 209.3 / 209.3
     - 38.5 / 38.4
     - 14.2 / 14.2
   * - ``llr_*``
     - 135.4 / 135.3
     - 92.0 / 91.9
     - 39.8 / 39.7
   * - ``fbus_*``
     - 495.9 / 495.9
     - 79.8 / 79.7
     - 25.0 / 24.9
   * - ``apb_*``
     - 5,141.6 / 5,141.6
     - 47.1 / 47.1
     - 17.7 / 17.6
   * - ``scan_*``
     - 286.4 / 286.4
     - 11.6 / 11.6
     - 10.7 / 10.6
   * - resets
     - 673.8 / 673.8
     -
     -

The views are moved to the block port by port (see `Views`_), so no port reads better through them than in the
block. The next table gives how much worse they read: the block's slack less the slack through the views, in ps, at
the port of each group where the difference is largest. It was measured on r23's final database in both modes
(``checks/budgets_func_ss.txt`` and the other three).

.. list-table::
   :header-rows: 1

   * - Ports
     - func, SS setup
     - func, SS hold
     - func, FF setup
     - func, FF hold
     - shift, SS setup
     - shift, SS hold
     - shift, FF setup
     - shift, FF hold
   * - ``smp_*``
     - 1.8
     - 1.8
     - 0.8
     - 0.7
     - 66.5
     - 1.9
     - 15.2
     - 9.6
   * - ``llr_*``
     - 1.9
     - 1.9
     - 0.8
     - 0.6
     - 36.0
     - 3.1
     - 13.8
     - 11.4
   * - ``fbus_*``
     - 5.2
     - 1.3
     - 2.9
     - 0.4
     - 5.2
     - 1.3
     - 3.0
     - 0.4
   * - ``apb_*``
     - 2.8
     - 2.6
     - 1.4
     - 1.4
     - 2.7
     - 111.1
     - 1.4
     - 63.5
   * - ``scan_*``
     - 5.3
     - 1.4
     - 2.9
     - 0.4
     - 5.2
     - 1.8
     - 2.9
     - 0.7
   * - resets
     - 0.1
     -
     - 0.1
     -
     - 5.2
     -
     - 2.9
     -

In the ``func`` mode no group is more than 5.3 ps worse through the views. Every figure above 0.1 ps there comes
from the shift mode: each port is moved by the larger of its two differences, and the two modes count their budgets
from different registers and see different paths.

Three groups exceed 20 ps, all in the ``shift`` mode: ``apb_*`` at hold (111.1 ps at SS, 63.5 ps at FF), ``smp_*``
at setup (66.5 ps at SS) and ``llr_*`` at setup (36.0 ps at SS). With ``scan_en`` held at 1, OpenSTA
clocks no register behind a clock gate, so the block's own shift timing sees only the paths to the ungated registers.
The views keep the ``func`` paths to all of them, which are clocked in silicon while the gates are open. For example,
``apb_paddr[5]`` has 179.3 ps of hold slack at SS in the block's shift timing and 77.6 ps in its ``func`` timing, and
71.0 ps through the views in shift mode (r23).

Sample source
-------------

* Drive ``smp_zone`` with the zone of the next sector, at least 6 ``det_clk`` edges before its ``smp_sos`` sample is
  offered, and keep it until the edge before the one that takes that sample. A zone named later costs a pause of
  ``smp_ready`` before the sample, not latency, except for a cut, which waits in E0 for its set.
* A sector of fewer than 17 samples can be followed by a pause of ``smp_ready`` for drain spacing (see the interface,
  "Sample stream"). It comes before the next sample is taken and adds no latency.
* After ``det_rst_n``, ``smp_ready`` rises once the set of ``smp_zone`` is loaded, at the eighth edge after release.

Firmware
--------

1. After power-up, write the zone sets that the drive will use: for each word, the low half at
   ``0x4000 + 8 * w`` and then the high half at ``0x4004 + 8 * w``, with ``w = 32 * zone + pattern``.
2. Set ``LLR_SCALE`` (default 2) before the sectors that should use it; a change takes effect at the next sector
   start.
3. Rewriting a zone is safe at any time. A sector whose ``smp_sos`` sample is offered after the write has been
   answered uses the new contents, and a sector already running keeps the old ones. The detector loads the zone again
   before its next sector start, which waits for that load if it comes within 6 ``det_clk`` edges.
4. Read ``SECTORS`` and ``ERRORS`` for framing statistics; ``CONTROL.CLEAR`` clears both.

Scan
----

``scan_en`` high shifts every chain; the clock gates are open then. Functional mode holds ``scan_en`` low.
``scan_in[i]`` and ``scan_out[i]`` are the ends of chain ``i``, and each chain stays in one clock domain. The flops are
``SDFH`` cells, whose only output is inverted, so a chain of odd length returns its stream inverted. The lengths
below are those of r33's final netlist, which ``scripts/scan_shift.py`` shifted through every chain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 18
     - ``det_clk``
     - 336 in chains 0, 1, 3, 5, 6, 8, 10, 12, 13, 15 and 17, 335 in the others
   * - 19, 20
     - ``fab_clk``
     - 291, 289
   * - 21
     - ``pclk``
     - 126

Spare cells
-----------

The block carries 57 groups of spare cells in its base layers, so that a late logic fix can be made in the metal
layers alone. Each group holds two ``SDFHx1`` flops, an ``ICGx1`` clock gate, ``INVx1``, ``INVx3``, ``BUFx2``,
``BUFx4``, ``NAND2xp5``, ``NOR2xp33``, ``AOI21xp5``, ``OAI21xp5``, ``XNOR2xp5``, ``AO22x1`` and a ``TIELOx1`` and
``TIEHIx1`` that hold every input, all LVT. The spares are named ``spare_gNN_<cell>`` and their tie nets
``spare_gNN_tielo_net`` and ``spare_gNN_tiehi_net``. No output is connected, and the flops are on no scan chain.
``make handoff`` lists every spare of the final database with its cell, origin, orientation and group
(``spares.csv``), and ``technology/spare_cells.txt`` gives the plan's cells with the do-not-use patterns that apply
to them.

* In the chip's timing the spare flops and clock gates have tied clock pins, so ``check_setup`` reports their 114 flop
  clock pins as unclocked. Those pins, and the open spare outputs, are expected.
* The spares are ``LOCKED`` and ``dont_touch``, so that a chip-level repair step neither moves nor uses them.
* Six of the spare cells (``SDFH*``, ``ICG*`` and the ``*xp*`` gates) are on the flow's do-not-use list, so a repair
  tool never picks them. A change that uses them is written by hand or by script, as ``eco/spare_trial.tcl`` does.
* A metal-only change must start from the released final database. ``make fingerprint`` gives the sha256 of its
  instance list (every cell, fill and taps included, with master, place and orientation), and the same list from the
  changed database must match it.

Power
-----

The block draws 33.8 mW at TT on the testbench's ``workload`` run, with each SRAM at the specification's 2.5 mW. The
table gives the figure by clock domain, as measured on r21's final database, whose layout, netlist and GDS are r23's
(``make analyses`` was not run on r23). Dynamic power and leakage at TT come from
the instance table of ``signoff``'s workload run (extracted parasitics, 100% of pins annotated). Leakage at FF is read
from the kit's FF libraries in a session of its own. ``make power-split`` writes the table to
``build/analyses/chip_power.txt``.

.. list-table:: Power in mW, run r21
   :header-rows: 1

   * - Domain
     - Dynamic, TT
     - Leakage, TT
     - Leakage, FF
     - Total, TT
   * - ``det_clk``
     - 11.58
     - 0.0775
     - 0.0392
     - 11.66
   * - ``fab_clk``
     - 2.08
     - 0.0057
     - 0.0031
     - 2.08
   * - ``pclk``
     - 0.018
     - 0.0012
     - 0.0006
     - 0.019
   * - spare cells
     - 0
     - 0.0010
     - 0.0005
     - 0.001
   * - Cells
     - 13.67
     - 0.0854
     - 0.0433
     - 13.76
   * - SRAMs, 8 x 2.5 mW (estimate)
     - not split
     - not split
     - not split
     - 20.0
   * - Block
     -
     -
     -
     - 33.8

Each domain holds its registers, clock gates and clock tree, and the logic that they reach. The spare cells belong
to no domain and draw only leakage. Some points on the figures:

* The SRAM share is 59% of the block and is an estimate, because the macro has no power data. We take the
  specification's 2.5 mW per SRAM as its whole power, and assume that it draws no more at FF.
* The kit's FF libraries are characterized at 0.77 V and 0 C, against 0.70 V and 25 C at TT, so the cells leak about
  half as much at FF. FF is therefore not the leakage corner. On r15's database the cells leak 0.69 mW with the SS
  libraries (0.63 V, 100 C), a figure that the table does not carry.
* The workload table carries no state probabilities, so at FF the timer's defaults apply. At TT those defaults give
  0.072 mW of cell leakage on r15's database, against the workload's 0.077 mW.

``signoff`` reports 53.09 mW for the same run. It counts the cells as the table does, but each SRAM at 4.92 mW: the 2.5
mW of ``macro_mw.fakeram_256x64`` in the limits, which it adds to every instance, and 2.42 mW from the SRAM's Liberty
view. That view is a placeholder. Its clock pin has an internal energy of 1.345 pJ for each edge, as the timer reads the
file's units, which at two edges every 1.176 ns gives 2.29 mW, and it states 0.129 mW of leakage. The two figures
reconcile to within 0.001 mW:

.. list-table:: Power in mW on r21's workload run
   :header-rows: 1

   * - Part
     - ``signoff``
     - Table above
   * - cells, internal
     - 7.51
     - 7.51
   * - cells, switching
     - 6.16
     - 6.16
   * - cells, leakage
     - 0.085
     - 0.085
   * - SRAMs, Liberty view
     - 19.33
     - not counted
   * - SRAMs, 8 x 2.5 mW
     - 20.00
     - 20.00
   * - Total
     - 53.09
     - 33.76

In ``report.json`` the internal (25.81 mW), switching (6.17 mW) and leakage (1.12 mW) figures include the SRAMs'
Liberty share, and the 20.0 mW of the limits appears only in ``power_mw`` and ``macro_power_mw`` (39.33 mW).

``signoff`` computes its static IR drop at its own power, so the drop also sees each SRAM at 4.92 mW, nearly twice
the specification's assumption. It read 0.78% on ``VDD``, worst at the SRAM ``u_table.u_bank[6]``, and 0.87% on ``VSS``
in r23 (r20: 0.84% and 0.87%), with ideal supplies on the 12 M9 pin shapes of each rail. Both are estimates on the
pessimistic side, and the drop at 2.5 mW per SRAM has not been computed.

The block is flat, so the specification's static IR-drop limit of 3% per rail is its whole share, and no part of it
is passed to levels inside. A chip that places the block adds its own drop up to those pins, which must come out of
the same 3%: at r23's figures that leaves the chip 2.1% on ``VSS``. The chip's grid should join each M9 pin along its
length, from bumps or from the layer above.

Views
-----

``make handoff`` reads ``build/tdmr_sova/final.odb`` and writes the views below into ``build/handoff/``. Every timing
session loads exactly one corner. On r21's final database, with ``NUM_CORES=8`` on a shared machine, the views
took 7.5 minutes, the read-back checks 2.8 and the four broken copies below 2.4, so 12.6 minutes in all without the
technology lists (r20: 10.3 minutes, r14: 14.4 minutes with ``NUM_CORES=3``). The two ``func`` timing sessions took
75 and 87 s. In r23, beside its sign-off run and a spare trial, ``make handoff`` took 18.5 minutes in all, and the two
``func`` timing sessions 131 and 114 s. The times are taken from the time stamps of the run's log and of the files that each step wrote.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tdmr_sova.gds``
     - the final GDS, a copy of the flow's ``6_final.gds``; top cell ``tdmr_sova``, with a text label on every pin
   * - ``tdmr_sova.lef``
     - abstract from ``write_abstract_lef -bloat_occupied_layers``, with the M9 obstruction taken out so that the
       chip's grid can reach the supply pins
   * - ``tdmr_sova_ss_late.lib``, ``_ss_early.lib``, ``_ff_late.lib``, ``_ff_early.lib``
     - timing views at SS and at FF, late for setup and early for hold, moved to the block's own timing as described
       below; supplies as ``pg_pin``, area that of the outline. Both modes are covered by the same files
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
   * - ``clock_arrivals_func_ss.txt`` and the other three
     - the mean clock arrivals above, and those of the shift mode
   * - ``timed_ports_func_ss.tsv`` and the other three
     - worst slack at each port in the block's own timing in each mode and corner, max and min
   * - ``spares.csv``
     - every spare cell of the final database with its cell, origin, orientation and group (see `Spare cells`_)
   * - ``calibration/``
     - the plain ``write_timing_model`` output of each corner, and ``shifts_ss.tsv`` and ``shifts_ff.tsv`` with the
       move of each port and side and the differences that it comes from
   * - ``technology/``
     - the technology set-up, below
   * - ``checks/``
     - the read-back checks, ``summary.txt`` with one PASS or FAIL line each

``write_timing_model`` leaves out the SDC's derates (5% on cells and nets, 10% on the SRAM) and writes one late
clock-to-output table per output, which would also serve hold. In r14's first hand-off, through such models, the
block read better than it is at every port group: setup at SS by up to 52 ps, hold at FF by up to 29 ps, and hold
at ``apb_prdata`` by up to 180 ps. ``scripts/handoff_views.tcl`` therefore moves the model to the block, one port at
a time:

#. It writes the model of each corner in a session with the ``func`` SDC but without ``set_driving_cell``. In the
   same kind of session, one per mode and corner, it takes the block's own port timing with the SDC's driving cell
   on every input but the clocks.
#. The model is timed in the wrapper of the read-back check, in both modes, and compared with the block port by port.
#. All arcs of a port are moved by its larger difference over the two modes, rounded up to 0.1 ps: setup and hold
   constraints and the late clock-to-output later, the early clock-to-output earlier. The early view is the late
   table moved by the hold difference. Each table keeps its dependence on load, and the slews are left as written.

A chip timing run reads the views as follows:

* Read both views of a corner, the late one for setup and the early one for hold. In OpenSTA this is
  ``read_liberty -corner SS -max tdmr_sova_ss_late.lib`` and ``read_liberty -corner SS -min
  tdmr_sova_ss_early.lib``, and the same at FF. The input constraints are the same in both files, and only the
  clock-to-output tables differ. A tool that reads a single library per corner will check hold at the chip inputs
  that the block drives against the late table, which is up to 200 ps later than the block's early paths.
* Time the block with propagated clocks. With an ideal clock, OpenSTA takes the views' clock-tree path off every arc
  from a clock pin.
* Give the block's clock pins no driving cell, because the views contain the tree from the pin.
* Do not derate the block instance. The views already contain the block's own derates, so the check sets
  ``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on the instance. A chip cell derate on it would only
  add pessimism, about 5% of each clock-to-output. A cell check derate must not be applied to it, because an early
  one would shrink its hold constraints.
* Use the same views in shift mode, with the chip's shift SDC. The scan ports are timed by the arcs of the ``func``
  mode, which are those of the open clock gates.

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
   * - ``spare_cells.txt``
     - the cells of the spare groups with their counts, and the do-not-use pattern that applies to each
   * - ``flow_settings.txt``
     - the flow's variables from which the lists are made

Read-back checks
~~~~~~~~~~~~~~~~

``scripts/handoff_check.tcl`` reads the views back in fresh sessions, as integration would, and ``make handoff``
fails on any FAIL line or on a missing view, list or report. ``make handoff``, and ``make handoff-fails`` on its
own, also break four copies of the views, each of which its check must fail:

* one without the ``llr_valid`` pin in the LEF (``tests/cases/break_handoff.tcl``), for the LEF check
* one whose late FF view is written with both corners loaded (``tests/cases/handoff_two_corners.tcl``), for the
  clock-to-output check
* one whose SS views are both the plain ``write_timing_model`` output from ``calibration/``
  (``tests/cases/handoff_plain_model.tcl``), for the budget check. On r33's final database it fails with 1,168 port
  slacks that read better than in the block in the ``func`` mode, up to 364 ps at ``fab_rst_n`` and 174 ps at
  ``apb_prdata``.
* one whose ``spares.csv`` has one spare moved by a site and another left out (``tests/cases/break_handoff.tcl``),
  for the spare check

.. list-table::
   :header-rows: 1

   * - Check
     - What it reads
     - Passes when
   * - ``files``
     - ``build/handoff/``
     - every view and list is present and not empty
   * - ``liberty_pins_ss_late`` and the other three
     - each view and ``tdmr_sova.v`` in ``sta``
     - the view's pins are the netlist's ports, with the same directions
   * - ``spef``
     - ``tdmr_sova.spef`` on ``tdmr_sova.v`` at SS
     - every driver with a load is annotated (unread inputs, the tree's dummy loads and the open spare outputs have no
       wire)
   * - ``lef``
     - the kit's LEFs, ``tdmr_sova.v`` and ``tdmr_sova.lef`` in ``openroad``
     - every port has a pin of its direction on an edge, on M2 to M7; ``VDD`` and ``VSS`` only on M9; M1 to M8
       obstructed over the outline and M9 not; the size is the die's
   * - ``sdc_func_ss`` and the other three
     - each mode's SDC of each corner on ``tdmr_sova.v`` and ``tdmr_sova.spef`` in ``sta``
     - no warning on the SDC and nothing from ``check_setup``, except the 114 tied clock pins of the spare flops and,
       in shift mode, the endpoints behind clock gates, which OpenSTA leaves untimed with ``scan_en`` held at 1
       (12,455 in r33). On r33's final database the ``func`` files gave 28.84 ps of setup slack at SS, and 22.44 ps
       of hold at SS and 6.91 ps at FF, as ``signoff`` did. The ``shift`` file gave 15.46 ps of hold at FF, where
       ``signoff`` reads 6.91 ps in shift mode (r30: 12.01 against 6.30, r23: 14.84 against 9.16, r20: 14.08
       against 7.78, r15: 7.73 against 8.18, r14: 6.21 against 5.30). The cause of that difference has not been investigated
   * - ``budgets_func_ss`` and the other three
     - both views of a corner in a wrapper of the block's own ports in ``sta``, with the mode's SDC from
       ``constraints/``
     - every port slack that the block times is timed through the views, is not negative there, and is not better
       there than in the block by more than 0.5 ps. ``checks/budgets_func_ss.txt`` and the other three give the worst
       slack of each port group in both, and the least and the largest pessimism
   * - ``clock_to_output``
     - the ``func`` wrappers
     - every output's late clock-to-output at FF is at most 90% of that at SS. On r33's final database the views gave
       at most 65% (r30 and r23: 64%), and a late FF view written with both corners loaded 100% (``apb_pready``
       246.18 against 245.76 ps)
   * - ``gds_top``, ``gds_pins``
     - ``tdmr_sova.gds`` in KLayout
     - the only top cell is ``tdmr_sova``, and every port and supply has a label in it
   * - ``spares``
     - ``spares.csv`` and the final database in ``openroad``
     - ``spares.csv`` names exactly the ``spare_*`` instances of the database, each with its cell, origin,
       orientation and group

The wrapper times the block as the chip will. Its clock ports have no driving cell, the other inputs have the SDC's,
and the block instance is not derated. Each input delay is moved later, and each output delay earlier, by the mean
clock arrival of its clock in that mode and corner, since the views' arcs count from the clock pin. In shift mode
the mean covers only the registers that OpenSTA clocks there, those outside the clock gates. At SS it is 317.5 ps
for ``det_clk``, 328.8 ps for ``fab_clk`` and 117.2 ps for ``pclk`` (r23).

Not checked
~~~~~~~~~~~

* The views match the block at the SDC's loads (4 fF, 10 fF on ``fbus_out_*``) and with its ``BUFx4_ASAP7_75t_L``
  input driver. At other loads the clock-to-output tables keep the load dependence that ``write_timing_model`` gave
  them, but they are not compared with the block there. The input constraints are scalars, so a slower input
  transition than that of the driver is not covered.
* The early view's output transitions are those of the late paths.
* In shift mode the block's own timing covers 69 ports at each corner, against 741 in the ``func`` mode, since OpenSTA
  clocks no register behind a clock gate. The other ports are timed through the views with their ``func`` arcs, and
  no block figure in shift mode is compared with them.
* ``scan_en`` is held constant in both modes, so neither the block nor the views time it. Its budget applies only in
  the flow's own constraints.
* The views have no power tables. The LEF has no antenna data, since the kit's LEFs have none either.
* The GDS and the physical netlist are not checked again at hand-off: DRC and LVS of the same files are ``signoff``'s.
