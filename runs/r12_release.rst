r12: release 1.0, SIGNOFF PASS
==============================

A fresh clone of commit a49b484 in the project's folder, running ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``
from an empty ``build/``, then ``make handoff NUM_CORES=8``. Against r11 it adds two steps: the scan chains are
re-stitched in clock-leaf order after the tree, and the ECO stage extracts the routed database at SS and FF before
the GDS is written. It started at 16:41, reached the GDS at 17:48, and signoff ended at 18:11 with
``SIGNOFF PASS tdmr_sova: 28 passed``; ``record`` wrote ``runs/signoff.csv`` and the lock compared equal. Every own
check passed and each ``-fails`` twin failed its broken input. This run is release 1.0.

.. image:: r12_routed.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
     - r12
   * - setup at SS, signoff (``det_clk``)
     - +11.6 ps
     - +14.7 ps
     - +17.0 ps, ``u_acs.e4_metric[3]`` to ``u_acs.e4_runner[73]``
   * - hold at FF, signoff
     - +13.8 ps
     - +4.9 ps
     - +6.5 ps, ``u_regs.rdata_hold[10]`` to ``u_regs.data_low[7]``
   * - ``fab_clk``, ``pclk`` setup at SS
     -
     - +492 ps, +5.16 ns
     - +507 ps, +5.15 ns
   * - ``det_clk`` port skew (limit 58.8 ps)
     - 45.3 ps
     - 42.0 ps
     - 43.3 ps
   * - clock slew at TT (limit 60 ps)
     - 66.7 ps
     - 45.7 ps
     - 41.5 ps
   * - hold buffers, tree stage and global route
     - 6,430 and 250
     - 2,938 and 445
     - 1,814 and 915
   * - placed cells (no taps or fill)
     - 69,205
     - 65,917
     - 65,259
   * - SLVT share
     - 0.45%
     - 0.71%
     - 0.54% (350 cells)
   * - wire, vias
     - 503 mm, 746,316
     -
     - 497 mm, 725,158
   * - router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - static IR drop, VDD and VSS
     - 0.78%, 0.87%
     - 0.78%, 0.87%
     - 0.78%, 0.87% (6.08 mV)
   * - power at TT, workload (SRAMs estimated)
     - 52.9 mW
     - 52.8 mW
     - 52.9 mW
   * - RC correlation, 1,000 paths
     - 0.72% mean, 3.10% worst
     - 1.01%, 3.31%
     - 0.81%, 3.10%

ECO stage
---------

The stage found nothing to repair and copied the routed database in 2.2 minutes::

    eco: setup at SS 17.0 ps (0 endpoints below 0), hold at FF 6.5 ps (0 endpoints below 0)
    eco: no change, the routed database is copied

Its figures equal signoff's to 0.1 ps. The repair path of the stage has not run inside a full flow: it was tried
only on a copy of r10's routed database with raised targets.

Scan re-stitch
--------------

Hops between clock leaf nets fell from 3,154 to 866 of 5,919, and the SI wire from 11.9 to 11.7 mm; 56 buffers on
the old chain ends were left without loads and removed. The tree stage then inserted 1,814 hold buffers against r11's
2,938. Global routing added 915 against r11's 445, so the run ends with 2,729 hold buffers in all, 654 fewer than r11.
The chains passed ``check-floorplan-routed`` (6 synchronizers whole), ``scan-shift`` (18 chains, each pattern out
after exactly its length) and signoff's ``crossings``.

Stage margins
-------------

::

    stage          slack   margin   less margin   sign-off
    placed         -20.1       45        -65.1       17.0  PASS
    cts             22.7       25         -2.3       17.0  PASS
    global_routed   23.8       25         -1.2       17.0  PASS
    routed          17.0        0         17.0       17.0  PASS
    eco             17.0        0         17.0       17.0  PASS

From global routing to extraction, the 1,000 worst paths lost -2.10 ps of slack on average: data paths 3.19 ps
faster, launch clocks 10.26 ps earlier and capture clocks 11.35 ps earlier.

Clock trees
-----------

``make clock-report`` on the final database, OpenRCX at both corners, arrivals in ps:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Mean insertion, SS / FF
     - Skew, SS / FF
     - Worst port register offset, SS / FF
   * - ``det_clk`` registers
     - 5,231
     - 335.9 / 199.3
     - 95.6 / 64.8
     - +43.3 / +23.0 (122 port registers)
   * - ``det_clk`` SRAM clock pins
     - 8
     - 259.3 / 150.6
     - 48.0 / 31.3
     -
   * - ``fab_clk``
     - 580
     - 319.0 / 210.6
     - 57.8 / 48.9
     - -40.2 / -32.1 (580)
   * - ``pclk``
     - 126
     - 142.6 / 83.6
     - 13.7 / 8.8
     - -8.6 / -5.0 (120)

.. list-table::
   :header-rows: 1

   * - Interface (50 worst setup paths)
     - Launch less capture, SS / FF
     - Slack at SS
   * - BMU to ACS
     - +47.6 / +30.1
     - 19.7
   * - ACS to REX
     - -26.0 / -17.3
     - 18.2
   * - REX to output
     - +4.6 / +4.4
     - 210.3
   * - SRAM to zone registers
     - -54.3 / -32.0
     - 705.0

The BMU to ACS and ACS to REX interfaces still lie outside the plan's 20 ps target, in opposite directions, so the
ACS step branch, early by about 40 ps, lends setup time to its output paths and borrows it from its inputs. Both
interfaces meet setup with 18 to 20 ps to spare.

Hand-off
--------

``make handoff NUM_CORES=8`` ran on the final database from 18:33 to 18:40 and passed all 14 read-back checks;
``make handoff-fails`` failed a LEF without ``llr_valid`` and an FF model written with both corners loaded, as it
must. From the check log::

    PASS lef: every port of tdmr_sova.v has a pin on an edge (289 east M4, 16 north M5, 154 south M5, 291 west M4), supplies on M9, M1 to M8 obstructed
    PASS sdc_func_ss: ... worst setup 17.03 ps, hold 13.56 ps
    PASS sdc_func_ff: ... worst setup 320.12 ps, hold 5.25 ps
    PASS sdc_shift_ff: ... worst setup 5422.56 ps, hold 9.53 ps, 10167 endpoints behind clock gates untimed by OpenSTA
    PASS budgets_ss: the 741 ports that the block times meet their budgets in the block and through tdmr_sova_ss.lib, at most 182.1 ps apart
    PASS clock_to_output: each of 357 outputs takes at most 62% of its SS clock-to-output at FF
    PASS gds_pins: all 752 ports and supplies labelled in tdmr_sova, on layers 40/2, 50/2, 90/2

The hand-off's own read-back of the ``func`` SDC at FF gives 5.25 ps of hold where signoff gives 6.46 ps. Traced
after the release: the hand-off SDCs were resolved at SS only, so each input budget counted from the register nearest
the SS mean arrival, while signoff picks the register nearest the FF mean at FF. The worst hold path is the same in
both (``scan_in[14]`` into ``u_bmu.g_lane[7]``), with its reference register arriving at 183.3 ps in the hand-off SDC
and at 185.7 ps in signoff's. The hand-off now writes one SDC per mode and corner; on r12's final database its FF
``func`` file reads 6.46 ps, as signoff does.

Hold buffers and cell mix
-------------------------

``make hold-buffers`` on the tree-stage and final databases (FF, OpenRCX for the final one). Every hold buffer is a
``BUFx2``.

.. list-table::
   :header-rows: 1

   * - Class
     - r10, tree stage
     - r12, tree stage
     - r12, final
   * - scan hops (all kinds)
     - 4,412
     - 242
     - 265
   * - fabric bus inputs (``fbus_in_data``, ``fbus_in_valid``)
     - 1,445
     - 1,156
     - 2,020
   * - other inputs (APB, sample, ``scan_in``)
     - 310
     - 232
     - 244
   * - SRAM ``wd_in`` pins
     - 137
     - 100
     - 100
   * - functional paths
     - 126
     - 84
     - 100
   * - all
     - 6,430
     - 1,814
     - 2,729

The scan hops, which took 69% of the buffers in r10, now take under 10%. Three quarters of what is left sits on the
288 fabric bus inputs, seven a bit, and global routing added 864 of them. Their minimum input delay is 0 (the limits'
``input_ns`` of 0.0 for ``fbus_*``), counted from a reference register clocked ahead of the capture flops, so the
buffers are a cost of that budget and not of the tree. Later traced in r13: the 864 added at global routing came from the two bus
branches, equal on the tree's estimate and 27 ps apart once routed. With a buffer at each far clock gate, r14 added
232 there.

``make analyses`` on the final database: 65,259 cells, of which 51,101 logic (78.3%), 5,937 flops, 116 clock gates,
1,297 clock-tree cells, 2,729 hold buffers and 4,079 repair buffers; 350 SLVT (0.54%), no RVT. Power at TT from the
workload's activity, with each SRAM at 2.5 mW in place of its Liberty figure (an estimate), is 33.5 mW:
``det_clk`` 31.5 mW, ``fab_clk`` 2.0 mW, ``pclk`` 0.02 mW; by unit, the SRAM table 20.0 mW, BMU 3.07, REX 3.07, clock
tree 2.59, fabric bus 1.77, ACS 1.63 and filter bank 0.96 mW. The hold buffers draw 0.45 mW. Signoff's own figure,
52.9 mW, counts each SRAM's Liberty power and the 2.5 mW of the limits together.

Stage times
-----------

Synthesis 3 min 15 s, floorplan 2 min 47 s, placement 9 min 6 s, clock tree 3 min 45 s, global routing 14 min 21 s,
detailed routing 27 min 24 s, ECO 2 min 12 s, fill, GDS and reports 3 min 55 s, signoff 23 min.

Not checked here
----------------

* ``check-floorplan-routed`` reads the routed database, not the ECO result; the ECO copied it unchanged in this run.
* The ECO stage's repair and re-route path (see above).
