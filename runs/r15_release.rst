r15: release 1.2, hold kept for the chip by the ECO, SIGNOFF PASS
==================================================================

A fresh clone of commit 1116a7d in the project's folder, running ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``
from an empty ``build/``, then ``make handoff NUM_CORES=8``, ``make hold-buffers NUM_CORES=8`` and ``make analyses
NUM_CORES=8``. The RTL, the outline and the flow up to detailed routing are those of r14. Against r14 the ECO stage
repairs hold at FF up to 8 ps and the stage-margin check fails below the 6 ps that the block keeps for the chip, the
stage margins compare in femtoseconds and carry hold, the GDS is written without dates, the hand-off has early and
late Liberty views moved to the block's own port timing in both modes, and ``make analyses`` writes the block's power
for the chip.

The run started at 02:29 and ``make signoff`` ended at 04:34 with ``SIGNOFF PASS tdmr_sova: 28 passed``; ``record``
wrote ``runs/signoff.csv`` and the lock compared equal. ``make signoff`` exited 0: every own check passed and each
``-fails`` twin failed its broken input. ``make handoff`` passed its 18 read-back checks and its three broken copies
failed at 04:45, and ``make analyses`` ended at 04:48. This run is release 1.2.

.. image:: r15_routed.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (release 1.1)
     - r15
   * - setup at SS, signoff (``det_clk``)
     - +17.207 ps, ``u_bmu.g_lane[0].restart_q`` to ``u_acs.e4_runner[22]``
     - +19.573 ps, endpoint ``u_rex.best_tail_rel[5]``
   * - hold at FF, signoff
     - +5.297 ps
     - +8.176 ps, ``u_bmu.e3_cut`` to ``u_acs.e4_cut``
   * - ``det_clk`` port skew (limit 58.8 ps)
     - 41.1 ps
     - 41.0 ps
   * - clock slew at TT (limit 60 ps)
     - 46.2 ps
     - 47.7 ps
   * - hold buffers: tree stage, global route, ECO
     - 1,661, 300, none
     - 1,661, 300, 4
   * - placed cells (no taps or fill)
     - 64,526
     - 64,530
   * - SLVT share
     - 0.55% (353 cells)
     - 0.55% (353 cells)
   * - wire, vias
     - 493 mm, 717,583
     - 493 mm, 718,053
   * - router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - IR drop, worst rail
     - 0.87% (6.07 mV)
     - 0.87% (6.07 mV)
   * - power, signoff / at 2.5 mW per SRAM
     - 52.8 / 33.4 mW
     - 52.8 / 33.4 mW
   * - layer RC correlation, mean and worst
     - 0.80%, 2.85%
     - 0.91%, 2.79%

Synthesis, floorplan, placement, the tree stage and global routing give the same layout as r14's up to the order of
the pins on one net (see ``r16_rebuilds.rst``), so every stage figure up to global routing is r14's to the
femtosecond. The worst setup endpoint and slack after detailed routing differ, as they do between any two rebuilds.

ECO stage
---------

From ``eco.rpt``::

    ECO of /work/r15/build/tdmr_sova/routed.odb, setup margin 0 ps, hold kept 6 ps (repaired to 8 ps)
                                     before        after
    Setup at SS (ps)                   19.6         19.6
    Hold at FF (ps)                     4.3          8.2
    Cells added                                        4
    Nets re-routed                                     8
    Router DRC violations                              0
    ECO rounds                                         1
    Run time (min)                                  12.9

    round  route    router markers   time (min)
    1      1        0                8.4

Detailed routing took 5.7 ps of FF hold from global routing (+10.0 to +4.3 ps), slightly more than the 5.5 ps of
r10. The ECO added four ``BUFx2`` hold buffers, re-routed the 8 nets that they split, and routed them in one pass
without a marker. Sign-off then read +8.176 ps at FF, equal to the ECO's own extracted figure. This is the first run
in which the ECO's repair and re-route path ran inside a full flow.

Trial before the run
--------------------

Before this run the new ECO stage was tried by hand on a copy of r14's routed database, with 4 threads, and the
copy was taken through the final stage and ``signoff``. These are diagnosis figures, not signed-off ones. From its
``eco.rpt``::

    ECO of .../eco14/tdmr_sova/routed.odb, setup margin 0 ps, hold kept 6 ps (repaired to 8 ps)
    Hold at FF (ps)                     5.3          8.1
    Cells added                                        3
    Nets re-routed                                     6
    Router DRC violations                              0
    Run time (min)                                  21.2

``signoff`` on that copy ended ``SIGNOFF PASS tdmr_sova: 29 passed`` with +17.209 ps of setup and +7.711 ps of hold,
worst from ``smp_valid`` to ``u_input.count_cut``, 0.4 ps below the ECO's own figure. The trial showed that the
repair and re-route path routes cleanly and signs off, so the hold margin went into this run. The trigger was then
moved from 6 to 8 ps (commit 7b8aef4), so that a routed database just above 6 ps is still lifted to the aim.

Stage margins
-------------

From ``make stage-margins``::

    stage            setup_ps margin less_margin    signoff  result    hold_FF margin less_margin    signoff  result
    placed            -20.117     45     -65.117     19.573  PASS       -7.760      0      -7.760      8.176  PASS
    cts                34.359     25       9.359     19.573  PASS      -30.707      0     -30.707      8.176  PASS
    global_routed      25.082     25       0.082     19.573  PASS       10.011      6       4.011      8.176  PASS
    routed             19.573      0      19.573     19.573  PASS        4.341      0       4.341      8.176  PASS
    eco                19.573      0      19.573     19.573  PASS        8.176      0       8.176      8.176  PASS
    final          hold at sign-off 8.176 ps, kept for the chip 6 ps  PASS

The routed and ECO stages equal sign-off to the femtosecond, for setup and hold. Before the comparison moved to
integers, a stage exactly at sign-off could fail on the last binary digit; the equal case of
``make stage-margins-fails`` now passes, and the table of negative margins still fails.

Hand-off
--------

The four SDC files read back on the netlist and SPEF give +19.57 ps of setup at SS and +8.18 ps of hold at FF in the
``func`` mode, as sign-off did. In the ``shift`` mode the read-back gives +7.73 ps of hold at FF, where sign-off
reads +8.18 ps (r14: +6.21 against +5.30). That difference was not investigated. Through the late and early Liberty
views no port reads better than in the block: in the ``func`` mode the views are at most 11.9 ps worse at SS and
6.3 ps at FF; in the ``shift`` mode hold at ``apb_*``, ``smp_*`` and ``llr_*`` is up to 111.4 ps worse, because the
block's own shift timing does not clock registers behind clock gates (``doc/integration.rst``).

Checksums
---------

sha256 of the final files in ``build/tdmr_sova/``. The GDS's date records are zeroed. The database holds its objects
in an order that differs between runs even where the layout is the same, so its checksum identifies this run's file
only.

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - ``final.odb``
     - ``47204ec31157c0793c3cee474ede642010d1678efd26f4be2c660d6564a99535``
   * - ``final.gds``
     - ``285441c69389623dda8d8bd8957a117b265626644fc908d0c79ac2b903d42c29``
   * - ``final.v``
     - ``1b16dd10245d3744f6582a2a9364b4f05132154c757bc67a7e1043d0d321231c``

Stage times
-----------

Synthesis 2 min 55 s, clock tree 4 min 20 s, global routing 12 min 23 s, detailed routing 28 min 11 s, ECO 12 min
54 s, signoff 28 min, with a second 8-thread run of the same commit beside it on the 15 cores (``r16_rebuilds.rst``).

Not checked here
----------------

* The difference in the ``shift`` mode between the hand-off SDC read-back and sign-off at FF (0.45 ps).
* A second rebuild of the same commit signs off with a different detailed route, +11.9 ps of setup instead of +19.6
  (``r16_rebuilds.rst``).
