r20 trial: a metal-only change with spare cells
===============================================

A diagnosis on a copy of release 1.3's final database (r20), not a release figure. ``make spare-trial`` (commit
20525bf, ``NUM_CORES=6``) copied ``build/tdmr_sova/final.odb`` to ``build/spare_trial/start.odb`` and ran
``eco/spare_trial.tcl`` on the copy. It wrote a final database, netlist and GDS into ``build/spare_trial/``, and the
GDS came from the flow's own GDS step on a flow variant of its own. ``make spare-trial-signoff`` then ran
``signoff/tdmr_sova_trial.toml``, the trial's own configuration with the project's limits and a ``[frozen]`` table
whose start is the copy, with ``--only frozen,timing,structure,drc,lvs,equiv,rtl`` and its own ``--out``.

Change
------

The change keeps the function and uses spares of two groups. The script picks both edits by fixed rules, and it took
the same ones on r17's final database.

* ``u_rex.adj_bit[0][27]`` (SDFHx1) is cloned into ``spare_g15_ff0``. The clone takes the original's D net and clock
  leaf net (``clknet_leaf_104_u_rex.gclk_rows``), keeps its scan enable and scan input on the group's tie, and drives
  the 8 of the original's 9 functional loads that lie nearer to it.
* ``spare_g28_inv1`` and ``spare_g28_inv3`` are spliced as an inverter pair into ``u_rex.g_row[6].next_main_rel[69]``,
  ahead of ``u_rex.main_rel[1][229]/D``.

The used pins left their tie nets, and only the 9 touched nets were routed again (global route in incremental mode,
their wires destroyed, one detailed route). No cell was added, removed, resized or moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - spare cells used
     - 3 (``spare_g15_ff0``, ``spare_g28_inv1``, ``spare_g28_inv3``)
   * - nets re-routed
     - 9
   * - router markers, antenna violations
     - 0, 0
   * - detailed route, script, ``make spare-trial``
     - 11.2, 17.4 and 17.8 minutes
   * - setup at SS, start and result
     - +5.5 ps, +5.5 ps (script); +5.51 ps (signoff on the result)
   * - hold at FF, start and result
     - +8.0 ps, +8.0 ps (script); +7.777 ps (signoff on the result)
   * - ``u_rex.main_rel[1][229]/D``, setup and hold
     - 176.7 to 149.9 ps, 67.0 to 75.5 ps
   * - the 8 moved loads, setup and hold
     - setup +20.7 to +21.8 ps each, hold -3.3 to -9.1 ps each, worst hold +67.1 ps

Sign-off
--------

``SIGNOFF PARTIAL tdmr_sova_trial: 14 passed``, in 11.4 minutes with 6 threads. Every check that ran passed:
``structure``, ``frozen``, ``equiv``, ``rtl``, ``lvs``, ``drc`` and the timing group (``slack``, ``corners``,
``parasitics``, ``electrical``, ``clocks``, ``constrained``, ``exceptions``, ``sdc``), with setup +5.51 ps and hold
+7.777 ps, as on the start. ``frozen`` read::

    base_layers pass 0 changes
    pins pass 0 changes
    pin_order pass 0 changes
    outline pass 0 changes
    logic pass 0 changes
    layer/V7 pass 0 changes   (and M8, V8, M9)
    note: logic: frozen.except allows 25 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 9

* ``frozen``'s ``logic`` item takes the register clone as a change. It names the clone and each of the 24 registers
  whose next-state logic reads a moved load (for example ``u_rex.adj_bit[0][11]``, "its logic differs from
  ``_069210_.Y``"). On r17's trial, with no ``except`` list, it failed with those 25 changes, and it did so again with
  the clone's scan pins wired like the original's. The trial configuration therefore lists the 25 names under
  ``except``, which the help allows, as ``eco/spare_trial.tcl`` writes them to ``frozen_logic.txt``. ``equiv`` and
  ``rtl`` prove the changed netlist equal. The inverter pair needs no entry.
* ``layers`` names the layers that must stay unchanged. With M1 to M7 listed there, r17's trial failed ``layer/M1`` to
  ``layer/M5`` on exactly the re-routed nets, so the configuration holds V7, M8, V8 and M9, and the signal layers M1
  to M7 with their cuts may change.
* The DRC deck ran on 65 of the die's 325 windows, as in every sign-off run. Whether those windows hold the changed
  wires was not checked. ``drc``'s comparison of the GDS with the database covers every wire.
* ``routing``, ``antenna`` and the other groups were not in the run. The router's own check found no marker.
* The clone is on no scan chain, so in shift mode its 8 loads see the captured value and not the shifted one. The
  trial does not test shift mode.
