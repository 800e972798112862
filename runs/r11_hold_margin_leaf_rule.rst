r11: 10 ps hold margin and the leaf-distance rule
================================================

A fresh clone of commit 4741a57 in the project's folder, so that signoff also compared the lock, running
``make signoff NUM_CORES=8`` from an empty ``build/``. Against r10 it changes two settings of the tree stage, both
from r10's measurements: hold repair aims at 10 ps instead of 20, and every clock net with a register more than
20 um from its driver gets leaf buffers. It started at 15:00, reached the GDS at 15:57 and finished the own checks
at 16:40.

Verdict: ``SIGNOFF OPEN``, 28 checks passed and only ``record`` open, since ``runs/signoff.csv`` still held r03's
figures under a pending row. Every own check passed, each ``-fails`` twin failed its broken input.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - setup at SS, signoff
     - +11.6 ps
     - +14.7 ps
   * - hold at FF, signoff
     - +13.8 ps
     - +4.9 ps
   * - ``det_clk`` port skew (limit 58.8 ps)
     - 45.3 ps
     - 42.0 ps
   * - clock slew at TT (limit 60 ps)
     - 66.7 ps, 11 pins over
     - 45.7 ps
   * - leaf buffers at the tree stage
     - 9
     - 41
   * - hold buffers at the tree stage, after global routing
     - 6,430, 250
     - 2,938, 445
   * - placed cells (no taps or fill)
     - 69,205
     - 65,917
   * - SLVT share
     - 0.45%
     - 0.71% (465 cells)
   * - power at TT, workload (SRAMs estimated)
     - 52.9 mW
     - 52.8 mW
   * - static IR drop
     - 0.87%
     - 0.87%
   * - RC correlation, 1,000 paths
     - 0.72% mean, 3.10% worst
     - 1.01% mean, 3.31% worst

The hold margin halved the hold buffers and took 3,288 cells off the placed count. Sign-off hold came down from
+13.8 to +4.9 ps, close to the 4 ps foreseen from r10's tree-stage to extracted comparison. The worst hold
endpoints are scan ``SI`` pins at FF. The clock slew now passes, with the worst pin at 45.7 ps.

Stage margins (``scripts/stage_margins.tcl``)::

    stage          slack   margin   less margin   sign-off
    placed         -20.1       45        -65.1       14.7  PASS
    cts             24.1       25         -0.9       14.7  PASS
    global_routed   24.6       25         -0.4       14.7  PASS
    routed          14.7        0         14.7       14.7  PASS

Stage times: synthesis 3 min 24 s, floorplan 2 min 56 s, placement 8 min 51 s, clock tree 3 min 53 s, global
routing 11 min 13 s, detailed routing 22 min 53 s, fill, GDS and reports 3 min 15 s, signoff 22 min.

A later ``make handoff NUM_CORES=4`` in the same folder began to rebuild from synthesis, since the thread count is
part of every stage's command, and was stopped after the synthesis results folder had been emptied. The saved
databases and signoff's reports were not touched; the ORFS logs of r11 were lost, and the figures above come from the
run's console log.
