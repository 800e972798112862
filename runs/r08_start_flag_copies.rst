r08: the per-lane start flags, stopped at global routing
========================================================

A clean clone of commit 0354cab (the start flag copied per BMU lane, the frozen outline of ``flow/die_area.mk``, the
stage margins as repair targets) running ``make signoff NUM_CORES=8``. The machine was shut down while global routing
repaired timing, so the run has no routed database, no sign-off and no database left to read. The figures below are
from its logs, read while it ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r08
   * - synthesized cells
     - 61,897
     - 61,850
   * - setup at SS after the tree's repair (flow's view)
     - -5.1 ps, margin 0
     - +25.36 ps, repair aimed at the 25 ps margin
   * - hold at FF after the tree's repair (flow's view)
     - not recorded
     - +19.36 ps (margin 20)
   * - hold buffers inserted at the tree stage
     - not recorded (6,992 in all)
     - 6,430, for 3,822 endpoints short of the margin
   * - global route overflow
     - 0
     - 0, 617,421 um of wire

Setup repair after the tree reached its 25 ps margin. Whether the per-lane flags cleared the restart paths at sign-off
was not seen, since the run never got there. The hold repair at the tree stage is now the largest single cost in cells.
Most of its worst endpoints were scan ``SI`` pins, with the E0 skid register next; the cause of the buffer count is
taken up in the next runs.

The tree-stage log showed the port-register branch (``clkbuf_0_det_clk_regs``) moved up by 24 ps for its 15 port
registers, with five zone word gates and the fabric branch also moved. A stage call on r08's placement with the SRAM
clock buffer fed from the register net that arrives 85 ps before the mean (036c96d) chose the same nets as before,
so that change made no difference on this placement.

Not run: detailed routing, sign-off and every own check after placement.
