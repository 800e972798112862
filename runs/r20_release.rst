r20: release 1.3, spare cells in the base layers, SIGNOFF PASS
===============================================================

A fresh clone of commit 4a64df4 in its own folder, running ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``
from an empty ``build/``, then ``make handoff NUM_CORES=8``, ``make hold-buffers NUM_CORES=8`` and ``make analyses
NUM_CORES=8``. The RTL, the outline, the pins, the power grid and the clock plan are those of r15. Against r15 the
floorplan stage places 57 groups of spare cells from ``flow/spares.csv``, global route repairs hold to 15 ps and times
it again after its legalization, and the ECO stage acts only below the 6 ps of hold kept for the chip, or on a slew
over the limit, which it now repairs too.

The checkout was moved forward four times, and no move changed a stage input:

* to f87e6be at 09:15 and 29a4d1f at 09:45, while detailed routing ran. The first fixed the plan generator
  (``scripts/spare_plan.tcl``), whose check stopped in CI on the ``dont_touch`` spares, and the second added the
  hand-off's fourth broken copy to the Makefile.
* to 41be84c after the first ``make signoff``. That run started at 08:27, its final stage ended at 10:15, and
  ``signoff`` ended at 10:41 with ``SIGNOFF PASS tdmr_sova: 28 passed``. Every own check passed and every twin failed
  but ``stage-margins``, which read ``FAIL stage_margins: eco hold less margin 8.160 ps above sign-off 7.777 ps``, so
  ``make`` exited 2. The ECO stage times the input ports by the flow SDC and sign-off by its own port budgets, which
  read 0.38 ps lower on ``smp_data1[1]`` to ``u_input.e0_data[7]``. The ECO stage's hold margin is now that gap rounded
  up to 1 ps, as the other hold margins are.
* to aaf188c while the second ``make signoff`` ran ``signoff``, before its own checks. It quotes the new margin's
  reason, whose brackets Tcl took as a command: the first ``make handoff`` stopped on it.

The second ``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` found every stage up to date, so the design is that of
the first. It ended ``SIGNOFF PASS tdmr_sova: 28 passed`` at 11:26, with ``record`` writing ``runs/signoff.csv`` and
the lock compared equal, and every own check passed and every twin failed, so ``make`` exited 0 at 11:44 (43 minutes
in all). ``make handoff``, run beside it on the same final database, passed its 19 read-back checks, the spare list
among them, and its four broken copies failed (10.2 minutes). ``make hold-buffers`` and ``make analyses`` ran on the same database. Release 1.3 is commit aaf188c
and this run.

.. image:: r20_routed.png

.. image:: r20_spares.png

The second picture shows the 57 spare groups (highlighted) over the final placement.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (release 1.2)
     - r20
   * - setup at SS, signoff (``det_clk``)
     - +19.573 ps, endpoint ``u_rex.best_tail_rel[5]``
     - +5.510 ps, ``u_acs.e4_metric[100]`` to ``u_rex.best_tail_rel[10]``
   * - hold at FF, signoff
     - +8.176 ps
     - +7.777 ps, ``smp_data1[1]`` to ``u_input.e0_data[7]``
   * - ``det_clk`` port skew (limit 58.8 ps)
     - 41.0 ps
     - 49.7 ps
   * - clock slew at TT (limit 60 ps)
     - 47.7 ps
     - 27.4 ps
   * - hold buffers: tree stage, global route, ECO
     - 1,661, 300, 4
     - 1,798, 545, 14 (and 3 slew buffers)
   * - placed cells (no taps or fill), of which spares
     - 64,530
     - 65,694, 855
   * - cell area, placed utilization
     - 8,390.7 um2, 47.88%
     - 8,508.4 um2, 48.27%
   * - SLVT share
     - 0.55% (353 cells)
     - 0.59% (386 cells)
   * - wire, vias
     - 492,843 um, 718,053
     - 495,844 um, 715,411
   * - router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - IR drop, worst rail
     - 0.87% (6.07 mV)
     - 0.87% (6.09 mV)
   * - power, signoff / at 2.5 mW per SRAM
     - 52.8 / 33.4 mW
     - 52.8 / 33.4 mW (spares 0.001 mW)
   * - cell leakage at TT (workload) and FF
     - 0.0774, 0.0393 mW
     - 0.0796, 0.0405 mW
   * - layer RC correlation, mean and worst
     - 0.91%, 2.79%
     - 0.86%, 3.67%
   * - spare coverage: farthest logic cell, 99th percentile, over 20 um
     - no spares
     - 16.23 um (``wire14321``), 15.82 um, 0 of 64,839

Stage times with 8 threads on a shared machine: synthesis 6.3 minutes, floorplan 1.7, global placement 4.9, clock
tree 9.3, global route with both hold passes 20.1, detailed route 38.7, ECO 16.5.

Global route and the ECO stage
------------------------------

Global route repaired hold to 15 ps with 535 buffers. After its legalization two SRAM inputs read +5.240 ps again,
worst ``u_table.u_bank[0].u_sram.u_macro/wd_in[23]``, and ``flow/global_route_repair.tcl`` added 10 buffers and
brought every endpoint to +15.006 ps, with setup at +22.864 ps. These figures equal r17's stage trial and r18's to the
femtosecond.

From ``eco.rpt``::

    ECO of /work/r20/build/tdmr_sova/routed.odb, setup margin 0 ps, hold kept 6 ps (repaired to 8 ps)
                                     before        after
    Setup at SS (ps)                    5.5          5.5
    Hold at FF (ps)                    -1.8          8.0
    Hold endpoints below 0                1            0
    Slew violations                       1            0
    Cells added                                       17
    Nets re-routed                                    34
    Router DRC violations                              0
    round  route    router markers   time (min)
    1      1        stopped          3.8
    1      2        0                8.9

The hold miss was ``u_fabric_bus.fbus_out_data[0]/SI``, +15.7 ps at global route in r17 and -1.8 ps here once
routed, and the slew the 116 um net into ``_062044_/A`` that r17 had failed sign-off on. The first route stopped with
DRT-1231 on a pin that the ECO had not touched, and the second ended clean.

.. _rebuild:

Rebuild and base-layer fingerprint
----------------------------------

r18 is a second build of the same stage inputs: a clean clone of a547afe in its own folder, ``make final
NUM_CORES=8``, moved to 4a64df4 and f87e6be while it built. ``make`` ran every stage in it from the same files as
r20's.

.. list-table::
   :header-rows: 1

   * - Database
     - r18
     - r20
   * - routed (before the ECO), instances and sha256
     - 164,551, ``7d7ec564...23375f``
     - 164,551, ``7d7ec564...23375f``
   * - ECO: hold before, slew violations, cells added
     - -2.5 ps, 1, 18
     - -1.8 ps, 1, 17
   * - final, instances and sha256
     - 164,568, ``05c4db91...319255``
     - 164,570, ``1f03ee9e...bea9db9``

The base layers are the same in both up to the routed database, fill included. The final databases differ in 61
instances, all of them the ECO's buffers and the fill around them: r20 has 14 hold and 3 slew buffers and r18 13 and
5, mostly at the same places under other names (``hold14959`` of r20 stands where ``hold14957`` stands in r18), and
21 and 18 fill cells differ. Both ECO stages repaired the same two faults, but they started from different detailed
routes (``r16_rebuilds.rst``), so their repairs differ too. The release's base layers are therefore those of r20's own
final database:

.. code-block:: text

    base_fingerprint: 164570 instances, sha256 1f03ee9eed46d87c3ac898db6b1fff5fd53ba7efc0f42b8403a920ac8bea9db9

Checksums of r20's final files (the GDS with zeroed dates)::

    29e849180761b6e316074fba4dd4737cf2ac781696aa90bb320d364450f78d28  final.odb
    36a6dd4b7eab67d6b296f57d72056fc95fec6a43a2403c96210ef2e9d4fbd094  final.gds
    52522f0db3cbf251077412ab8d955661a7421904e6b0b53c33a06d46f593fc34  final.v

Spare trial
-----------

A metal-only change on a copy of r20's final database passed ``frozen`` with the timing group, ``structure``,
``drc``, ``lvs``, ``equiv`` and ``rtl``. It is a diagnosis and is recorded in ``r20_spare_trial.rst``.

Not run or not checked
----------------------

* r18 was not signed off.
* The DRC deck ran on 65 of the die's 325 windows.
* Repairing ``fbus_out_data[0]/SI`` and the long net into ``_062044_`` before detailed routing, so that the ECO stays
  idle and two rebuilds give the same base layers, was not tried.
