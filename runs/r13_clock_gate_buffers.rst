r13: buffers at far clock gates, tree and global route on r12's placement
==========================================================================

Stage calls, not a make run. Both variants start from r12's placed database (``3_place.odb``) and run the flow's
tree stage and global routing with 3 threads, so everything before the tree is r12's. The question was where the
2,020 hold buffers on the fabric bus inputs of r12 come from.

Cause
-----

In r12 the two ``fab_clk`` branches arrive together on the tree's estimate and 27 ps apart once routed. From
``scripts/clock_report.tcl`` on r12's databases, arrivals at SS in ps::

    database                               first stage   second stage
    cts.odb, placement estimate, M5 clock        260.3          261.6
    global_routed.odb, global routes             336.6          309.5
    final.odb, OpenRCX                           335.0          303.5

Each gate sits at its end of the bus, 93 um from the trunk buffer that drives it. After global routing the stub to
the first-stage gate took 32.2 ps with a 112 ps edge at the gate's clock pin, and the stub to the second-stage gate
15.0 ps with a 61 ps edge. The flow's input budgets count from a register near the clock's mean, which the flow's
SDC resolved to a second-stage register (``fbus_out_data[177]``). Every bus input then had to cover the 27 ps gap,
the hold uncertainty and the clock OCV at FF, and the global-route repair added 915 hold buffers to the 1,814 of
the tree stage.

Thirteen clock gates in all lie more than 20 um from their drivers: the two ``fab_clk`` gates and eleven
``det_clk`` gates at 21.7 to 48.1 um, among them the ACS step gate (27.0 um). The leaf-buffer rule of r11 covers
register pins only.

Variants
--------

* A: every clock gate more than 20 um from its driver gets a ``BUFx12`` beside it (13 gates).
* B: the same for the two ``fab_clk`` gates only.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - A, all gates
     - B, ``fab_clk`` only
   * - hold buffers, tree stage
     - 1,814
     - 1,661
     - 1,813
   * - hold buffers added at global route
     - 915
     - 300
     - 122
   * - setup at SS after global-route repair (``det_clk``)
     - +23.8 ps
     - +25.1 ps
     - +21.2 ps
   * - hold at FF after global-route repair
     - +8.8 ps
     - +10.0 ps
     - +9.8 ps
   * - ``fab_clk`` branches at SS, global routes (first, second)
     - 336.6, 309.5 ps
     - 363.4, 363.4 ps
     - 349.4, 349.5 ps
   * - BMU to ACS, late launch at SS, 50 worst paths
     - +59.2 ps
     - +39.9 ps
     - +59.6 ps
   * - ACS to REX, late launch at SS
     - -29.2 ps
     - -27.6 ps
     - -29.6 ps
   * - REX to output, late launch at SS
     - +5.9 ps
     - +20.4 ps
     - +5.9 ps
   * - worst ``det_clk`` port register at SS
     - +46.8 ps
     - +43.6 ps
     - +46.4 ps
   * - total wire after global routing
     - 605,449 um
     - 603,505 um
     - 596,377 um

Both variants balance the bus branches and remove about 800 hold buffers. Variant A also takes 153 buffers off
the tree stage, moves the BMU to ACS interface 19 ps nearer the plan's 20 ps target and reads 1.3 ps more setup
slack at global route, so it went into the flow (commit 19e9597) and into the full run r14. The REX to output
interface moves out to +20.4 ps there, with 247 ps of setup slack.

Not checked here: detailed routing, extraction and sign-off of either variant. Slack after global routing is the
flow's own estimate with the layer table; r12 lost 6.8 ps from there to sign-off.
