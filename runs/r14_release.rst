r14: release 1.1, buffers at far clock gates, SIGNOFF PASS
==========================================================

A fresh clone of commit 37814a1 in the project's folder, running ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``
from an empty ``build/``, then ``make handoff NUM_CORES=8``, ``make hold-buffers NUM_CORES=8`` and ``make analyses
NUM_CORES=8``. Against r12 it adds one step to the tree stage, tried in r13: a ``BUFx12`` beside each clock gate more
than 20 um from its driver. It also writes the hand-off SDC once for each mode and corner, and runs the floorplan
check on the final database. It started at 19:50, reached the GDS at 20:51, and signoff ended at 21:16 with
``SIGNOFF PASS tdmr_sova: 28 passed``; ``record`` wrote ``runs/signoff.csv`` and the lock compared equal. Every own
check passed and each ``-fails`` twin failed its broken input. The hand-off passed its 14 read-back checks at 21:47.
This run is release 1.1.

A clean run of 744e5f9 (the hand-off and floorplan-check changes alone) had been started at 19:00 to confirm the
release. It was stopped at the tree stage, once r13 had shown the clock-gate buffers worth a run, and reported
nothing.

.. image:: r14_routed.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (release 1.0)
     - r14
   * - setup at SS, signoff (``det_clk``)
     - +17.0 ps, ``u_acs.e4_metric[3]`` to ``u_acs.e4_runner[73]``
     - +17.2 ps, ``u_bmu.g_lane[0].restart_q`` to ``u_acs.e4_runner[22]``
   * - hold at FF, signoff
     - +6.5 ps
     - +5.3 ps
   * - ``fab_clk``, ``pclk`` setup at SS
     - +507 ps, +5.15 ns
     - +503 ps, +5.15 ns
   * - ``det_clk`` port skew (limit 58.8 ps)
     - 43.3 ps
     - 41.1 ps
   * - ``fab_clk`` port skew (limit 93.8 ps)
     - 32.2 ps
     - 33.0 ps
   * - clock slew at TT (limit 60 ps)
     - 41.5 ps
     - 46.2 ps
   * - hold buffers, tree stage and global route
     - 1,814 and 915
     - 1,661 and 300
   * - placed cells (no taps or fill)
     - 65,259
     - 64,526
   * - SLVT share
     - 0.54% (350 cells)
     - 0.55% (353 cells)
   * - wire, vias
     - 497 mm, 725,158
     - 493 mm, 717,583
   * - router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - static IR drop, VDD and VSS
     - 0.78%, 0.87%
     - 0.78%, 0.87% (6.07 mV)
   * - power at TT, workload (SRAMs estimated)
     - 52.9 mW
     - 52.8 mW
   * - RC correlation, 1,000 paths
     - 0.81% mean, 3.10% worst
     - 0.80%, 2.85%

Setup at SS stays where it was, hold at FF drops by 1.2 ps, and 733 cells leave the placed count. The worst setup
path now starts at a BMU start-flag copy, since the ACS step branch got a gate buffer and moved later against the
BMU.

Clock trees
-----------

``make clock-report`` on the final database, OpenRCX at both corners, arrivals in ps:

.. list-table::
   :header-rows: 1

   * - Branch or interface
     - r12, SS / FF
     - r14, SS / FF
   * - ``fab_clk`` first stage, mean
     - 335.0 / 225.4
     - 345.4 / 227.4
   * - ``fab_clk`` second stage, mean
     - 303.5 / 196.1
     - 345.1 / 226.2
   * - ``det_clk`` registers, mean and skew
     - 335.9 / 199.3, 95.6 / 64.8
     - 345.2 / 204.6, 84.0 / 60.0
   * - BMU to ACS, launch less capture (50 worst paths)
     - +47.6 / +30.1
     - +32.8 / +17.1
   * - ACS to REX
     - -26.0 / -17.3
     - -26.6 / -16.9
   * - REX to output
     - +4.6 / +4.4
     - +17.5 / +5.8
   * - SRAM to zone registers
     - -54.3 / -32.0
     - -60.1 / -36.5

The two bus branches now arrive within 0.3 ps of each other at SS. The BMU to ACS interface moved 14.8 ps towards
the plan's 20 ps target, where it still misses by 12.8 ps; ACS to REX stays 6.6 ps outside it. Both interfaces meet
setup with 17.2 and 17.8 ps to spare.

Hold buffers
------------

``make hold-buffers`` on the tree-stage and final databases (FF, OpenRCX for the final one):

.. list-table::
   :header-rows: 1

   * - Class
     - r12, tree stage
     - r12, final
     - r14, tree stage
     - r14, final
   * - scan hops (all kinds)
     - 242
     - 265
     - 248
     - 275
   * - fabric bus inputs (``fbus_in_data``, ``fbus_in_valid``)
     - 1,156
     - 2,020
     - 1,156
     - 1,388
   * - other inputs (APB, sample, ``scan_in``)
     - 232
     - 244
     - 212
     - 220
   * - SRAM ``wd_in`` pins
     - 100
     - 100
     - 3
     - 3
   * - functional paths and outputs
     - 84
     - 100
     - 42
     - 75
   * - all
     - 1,814
     - 2,729
     - 1,661
     - 1,961

Global routing added 232 buffers on the bus inputs instead of 864. The 1,156 of the tree stage remain, about four a
bit: the bus inputs have a minimum input delay of 0, counted from a register near the clock's mean, and at FF the
5% OCV on about 225 ps of insertion, the 8 ps uncertainty, the flop's hold time and the 10 ps hold margin add up to
about 45 ps. The SRAM ``wd_in`` buffers fell from 100 to 3, since the ``u_regs`` operation gate, 48 um from its driver,
got a gate buffer and now launches the write data later.

``make analyses`` on the final database: 64,526 cells, of which 51,101 logic (79.2%), 5,937 flops, 116 clock gates,
1,314 clock-tree cells, 1,961 hold buffers and 4,097 repair buffers; 353 SLVT (0.55%), no RVT. Power at TT from the
workload's activity, with each SRAM at 2.5 mW in place of its Liberty figure (an estimate), is 33.4 mW:
``det_clk`` 31.6 mW, ``fab_clk`` 1.9 mW, ``pclk`` 0.02 mW; by unit, the SRAM table 20.0 mW, BMU 3.07, REX 3.07, clock
tree 2.65, fabric bus 1.62, ACS 1.63 and filter bank 0.96 mW. The hold buffers draw 0.31 mW (0.45 mW in r12).

Stage margins and correlation
-----------------------------

::

    stage            slack_ps   margin  less_margin    signoff  result    hold_FF signoff_hold
    placed              -20.1       45        -65.1       17.2  PASS         -7.8          5.3
    cts                  34.4       25          9.4       17.2  PASS        -30.7          5.3
    global_routed        25.1       25          0.1       17.2  PASS         10.0          5.3
    routed               17.2        0         17.2       17.2  PASS          5.3          5.3
    eco                  17.2        0         17.2       17.2  PASS          5.3          5.3

The tree stage reads 11.7 ps more slack than in r12 and stays under its margin. From global routing to extraction
the 1,000 worst paths gained 1.94 ps of slack on average: data paths 3.33 ps faster, launch clocks 12.97 ps earlier
and capture clocks 14.35 ps earlier. The worst path lost 16.8 ps there, mostly in data delay (+24.7 ps).

The ECO stage found nothing to repair (setup +17.2 ps at SS, hold +5.3 ps at FF) and copied the routed database
in 2.1 minutes.

Hand-off
--------

``make handoff NUM_CORES=8`` from 21:39 to 21:49. From the check log::

    PASS sdc_func_ss: tdmr_sova_func_ss.sdc reads cleanly on tdmr_sova.v and tdmr_sova.spef at SS, worst setup 17.21 ps, hold 11.33 ps
    PASS sdc_func_ff: tdmr_sova_func_ff.sdc reads cleanly on tdmr_sova.v and tdmr_sova.spef at FF, worst setup 326.40 ps, hold 5.30 ps
    PASS budgets_ss: the 741 ports that the block times meet their budgets in the block and through tdmr_sova_ss.lib, at most 180.4 ps apart (see budgets_ss.txt)
    PASS clock_to_output: each of 357 outputs takes at most 63% of its SS clock-to-output at FF
    PASS handoff: 14 checks

With one SDC per corner, the hand-off's own read-back equals signoff's setup and hold to 0.01 ps.

Stage times
-----------

Synthesis 2 min 47 s, floorplan 2 min 48 s, placement 8 min 20 s, clock tree 3 min 32 s, global routing 11 min 23 s,
detailed routing 25 min 57 s, ECO 2 min 6 s, fill, GDS and reports 3 min 47 s, signoff 25 min.

Checksums
---------

sha256 of the final files in ``build/tdmr_sova/``. The GDS of this run still carries the run's dates in its library
and cell records; from release 1.2 on the final stage zeroes them.

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``final.odb``
     - ``7fc9fad562d275d589cc2e57e279df8a9ac76e52341ea96ffdf7633b34801594``
   * - ``final.gds``
     - ``6d143d6f371e0f7fe1671d32f5dc55accf4a2c5c213f3199225d1b9b2858690b``
   * - ``final.v``
     - ``1032f64443d01ef084373199bd73ce60cf3975222d6b1a8ae29508d2cbf0dc95``

Not checked here
----------------

* The ECO stage's repair and re-route path ran only on a copy of r10's routed database, as before.
* Hold at FF of +5.3 ps leaves little for a chip-level flat timing run, which can read a block's internal hold a few
  picoseconds worse than the block alone.
