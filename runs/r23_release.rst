r23: release 1.4, base layers that every rebuild repeats, SIGNOFF PASS
======================================================================

Release 1.4 changes the flow only. The RTL, the outline, the pins, the power grid, the clock plan and the spare cells
are those of r20. Against r20:

* the tree-stage database is renumbered by name (``flow/canonical_order.tcl``), so that global and detailed routing
  repeat from it,
* global route repairs setup to 40 ps (``route_setup``) and slew to 40% under the limit, and its second hold pass
  times the late clock wires 10% slower,
* the ECO stage and the stage-margin check time each corner in a session of their own, and hold at SS as well as FF.

Four builds from empty ``build/`` folders, each in its own clean clone, with ``NUM_CORES=8`` on this machine:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Started
     - Result
   * - r21
     - ea1ec0a
     - ``make signoff SIGNOFF_FLAGS=--record``, then ``make handoff``, ``make hold-buffers``, ``make analyses``,
       ``make spare-trial`` and ``make spare-trial-signoff``
     - 14:29
     - ``SIGNOFF PASS tdmr_sova: 28 passed``; the own checks were stopped (below)
   * - r22
     - ea1ec0a
     - ``make signoff``, stopped during the own checks once ``signoff`` had ended
     - 14:32
     - the same figures as r21; ``SIGNOFF FAIL`` on ``record`` only, as a run without ``--record`` must against
       the committed r20 figures
   * - r23
     - b5d4dbc
     - ``make signoff SIGNOFF_FLAGS=--record``, with ``make handoff``, ``make spare-trial`` and ``make
       spare-trial-signoff`` beside it once the final stage had ended
     - 16:21
     - ``SIGNOFF PASS tdmr_sova: 28 passed``, every own check passing and every twin failing; ``make`` ended without an
       error at 19:00. The hand-off passed its 19 read-back checks
   * - r24
     - b5d4dbc
     - ``make final``, then ``make fingerprint``
     - 16:25
     - the same final DEF, GDS, netlist and fingerprint as r21, r22 and r23

ea1ec0a's ``stage-margins`` compares the routed and ECO stages' hold at FF with sign-off's worst hold of every corner.
In r21 that lay at SS on a scan input (+7.942 ps; +9.162 ps at FF), and both stages read +9.162 ps, sign-off's figure
at FF to 1 fs, so the check would fail them by 1.2 ps. It now compares hold at FF with sign-off's hold at FF and keeps
the worst of every corner for the chip's 6 ps, and the ECO reads hold at SS too (b5d4dbc). That check on r21's build
passed. r23 is the release run of b5d4dbc.

r21's own checks did not finish. While they ran, a ``make hold-buffers NUM_CORES=4`` in r21's checkout started with
another thread count, which the stage stamps count, so ``make`` began to rebuild from synthesis and emptied the flow's
results, logs and reports folders. It was stopped in global placement with every own check of r21. The saved
databases from the tree stage to the final one, and the sign-off and hand-off folders, were kept. The stage times and
ECO figures of r21 below were read before that. ``make hold-buffers`` and ``make analyses`` were then run on r21 with
every stage marked up to date.

.. image:: r23_routed.png

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r20 (release 1.3)
     - r23
   * - setup at SS, signoff (``det_clk``)
     - +5.510 ps, ``u_acs.e4_metric[100]`` to ``u_rex.best_tail_rel[10]``
     - +29.600 ps, ``u_input.e0_valid`` to ``u_filter_bank.g_set[3].g_reader[0].g_tap[0].product_q[11]``
   * - hold, signoff (worst corner; at FF)
     - +7.777 ps (FF)
     - +7.942 ps at SS, ``scan_in[8]`` to ``u_regs.cut_count[14]``; +9.162 ps at FF
   * - ``det_clk`` port skew (limit 58.8 ps)
     - 49.7 ps
     - 52.5 ps
   * - clock slew at TT (limit 60 ps)
     - 27.4 ps
     - 28.6 ps
   * - hold buffers: tree stage, global route, ECO
     - 1,798, 545, 14 (and 3 slew buffers)
     - 1,798, 1,359 (864 and 495), 0
   * - hold buffers on the 288 ``fbus_in_data`` inputs (``make hold-buffers``)
     - 1,152
     - 1,888
   * - repair buffers at global route (``repair_design``)
     - 273 in 145 nets
     - 831 in 465 nets
   * - placed cells (no taps or fill), of which spares
     - 65,694, 855
     - 67,078, 855
   * - cell area, placed utilization
     - 8,508.4 um2, 48.27%
     - 8,687.4 um2, 48.88%
   * - SLVT share
     - 0.59% (386 cells)
     - 0.88% (591 cells)
   * - wire, vias
     - 495,844 um, 715,411
     - 501,841 um, 735,795
   * - router markers, DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - IR drop, worst rail
     - 0.87% (6.09 mV)
     - 0.87% (6.07 mV)
   * - power, signoff
     - 52.8 mW
     - 53.1 mW
   * - layer RC correlation, mean and worst
     - 0.86%, 3.67%
     - 0.99%, 3.55%
   * - ECO stage
     - 17 cells added, 34 nets re-routed
     - idle, the routed database copied

Stage figures, from the flow's logs and ``make stage-margins``:

.. list-table::
   :header-rows: 1

   * - Stage (setup at SS, hold at FF)
     - r20
     - r23
   * - tree stage, after its repair
     - +25.8, +8.8 ps
     - +25.8, +8.8 ps
   * - global route, after both hold passes
     - +22.9, +15.0 ps
     - +27.8, +15.2 ps
   * - routed (before the ECO)
     - +5.5, -1.8 ps
     - +29.6, +9.2 ps
   * - sign-off
     - +5.510, +7.777 ps
     - +29.600, +9.162 ps at FF

r19, the tree and global-route stages of this flow on a copy of r20's placement in another folder, read the same
+27.8 ps and +15.2 ps at global route, with no overflow, before the release runs started; it was stopped in detailed
routing. Detailed routing took 1.8 ps of setup and 6.0 ps of hold from the global-route figures, against 17.4 and 16.8 ps in
r20. Stage times in r21 with 8 threads, beside r22: synthesis 2.5 minutes, floorplan 1.3, global placement 5.0, clock
tree 4.1, global route with both hold passes 22.1, detailed route 26.0, ECO 3.8.

The two faults that the ECO repaired in r20 are gone before routing: sign-off found no slew violation and no hold
below +7.9 ps. Timed by hand on r21's final database (r23's layout) with sign-off's SPEF, as a diagnosis,
``u_fabric_bus.fbus_out_data[0]/SI`` read +16.6 ps of hold at FF (r20: -1.8 ps once routed), and the slew at
``_062044_/A``, still on the unbuffered 115 um ``net11369``, read 206 ps at SS against the 320 ps limit (r20: 332 ps),
with 29.3 fF of wire against 34.5 fF.

From r23's reports::

    SIGNOFF PASS tdmr_sova: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    5_1_grt.log, final congestion
    Total          3946651        849195           21.52%             0 /  0 /  0
    worst slack min 15.201
    worst slack max 27.799

    eco.rpt
    Setup at SS (ps)                   29.6         29.6
    Hold at SS and FF (ps)              7.9          7.9
    Slew violations                       0            0
    Cells added                                        0
    ECO rounds                                         0

    stage_margins.tsv (setup ps, margin, less margin, sign-off; hold ps at FF, margin, less margin, sign-off at FF)
    placed          9.681  45  -35.319  29.600   -7.823  0   -7.823  9.162
    cts             0.415  25  -24.585  29.600  -23.838  0  -23.838  9.162
    global_routed  27.799  25    2.799  29.600   15.201  9    6.201  9.162
    routed         29.600   0   29.600  29.600    9.162  0    9.162  9.162
    eco            29.600   0   29.600  29.600    9.162  0    9.162  9.162

The ECO stage's measurement with one session a corner was first run on a copy of r20's routed database, in a folder
of its own with 4 threads. It read r20's -1.8 ps of hold and one slew, added 17 cells and re-routed 34 nets as r20's
8-thread ECO had, ended at +7.8 ps (sign-off's +7.777 ps), and its result had r20's fingerprint, 164,570 instances.
On r21's routed database it read +7.9 ps of hold at SS and FF and copied the database. This is a diagnosis; the ECO
has not acted in release 1.4.

Rebuilds
--------

.. list-table::
   :header-rows: 1

   * - File
     - r21
     - r22
     - r23
     - r24
   * - ``cts.odb``
     - ``e09c7922...d3ac``
     - the same
     - the same
     - the same
   * - ``final.gds`` (dates zeroed)
     - ``30ab6c18...b343``
     - the same
     - the same
     - the same
   * - ``6_final.def``
     - ``92775bca...2d82``
     - the same
     - the same
     - the same
   * - ``final.v``
     - ``09a2f70e...8ea8f``
     - the same
     - the same
     - the same
   * - base-layer fingerprint, 165,445 instances
     - ``b09462aa...a962``
     - the same
     - the same
     - the same
   * - ``routed.odb``, ``final.odb``
     - differ from one build to the next in the stored pin access points of one master (below)
     -
     -
     -

Checksums of r23's final files (the GDS with zeroed dates) and its base-layer fingerprint::

    00981497fed2dcd64e88c3c03787e2c7ab640a6fc87013d9a949a43fb0bedd22  final.odb
    30ab6c18a66ab93d555427d8697cd6ed3dc7f03b7c4b1a479b7a56ebbc63b343  final.gds
    09a2f70e9f49bddba8491bdb390564e639eacd74f59f564d3eac818d9a58ea8f  final.v
    base_fingerprint: 165445 instances, sha256 b09462aa213a6d4b2797dbcc86a5e9b09efab1778bb09bb4e7082b86e40da962

The build folder of r23 is kept for the next release's metal-only change.

r21 and r22 gave the same sign-off figures: setup +29.600 ps, hold +7.942 ps, port skew 52.50 ps, 735,795 vias and
501,840.6 um of wire, and the same figures in every other field of ``report.json`` that measures the layout.

The first file that differs is the globally routed database, at byte 209,974. Every instance, net, pin and guide is
the same and in the same order. The difference is the pin access points that global route's ``pin_access`` stores
with the libraries: the 82 points of ``BUFx12f_ASAP7_75t_L/Y`` are the same points in another order, and one of its
lists holds 40 entries in r21 and 34 in r22. ``pin_access`` works on several threads and stores each master's points
as its threads finish. Detailed routing computes pin access again itself, on its own threads, and routed both databases
to the same DEF. In r21's and r23's final databases every instance, net, pin, guide and wire is the same and in the
same order, and the access points of five masters (``BUFx12f_ASAP7_75t_L``, ``BUFx24_ASAP7_75t_SL``,
``BUFx3_ASAP7_75t_SL``, ``MAJx2_ASAP7_75t_SL``, ``OAI21x1_ASAP7_75t_SL`` and their pins) are the same sets in other
orders. The final layout, netlist and GDS repeat, and the fingerprint and the GDS are the release's record of its base
layers; the database files are not.

Why two rebuilds parted
-----------------------

r18 and r20 were built from the same stage inputs. Their tree-stage databases held the same instances, places and
connections, but 23 objects had other numbers: the buffers ``rebuffer12281`` to ``rebuffer12286`` and ``hold12294`` to
``hold12308`` that the tree stage's timing repair added, and their nets, were created in another order. For example::

    r18  I 7122 rebuffer12285 BUFx2_ASAP7_75t_L      N 13176 net12284 ... rebuffer12285/Y
    r20  I 7122 rebuffer12284 BUFx2_ASAP7_75t_L      N 13176 net12283 ... rebuffer12284/Y

The names and connections agree, so DEF and guides written from the two databases agree too, which is what
``runs/r16_rebuilds.rst`` compared. The detailed router visits objects in database order, so the same content routes
differently.

``flow/canonical_order.tcl`` now writes the tree-stage database as DEF, sorts components, nets and each net's pins by
name, and reads it back into the same technology and libraries, restoring what DEF does not carry (placement status
``LOCKED``, ``dont_touch``, block properties, global connection rules, routing layers).

.. list-table::
   :header-rows: 1

   * - Database
     - As built
     - Renumbered
   * - tree stage, r18 and r20
     - 442 bytes differ
     - byte-identical
   * - tree stage, two more builds of this flow in other folders
     - not compared
     - byte-identical to r18's and r20's
   * - global-route stage, two builds from that file
     - not compared
     - same instances, nets, pins and guides in the same order; the stored pin access points of one master in
       another order (below)

We first renumbered the globally routed database as well and made its global routes again. Without the SDC in that
session the router found no clock net (``GRT-0019 Found 0 clock nets``) and routed the tree as signals, and r20's
netlist routed from it read -18.7 ps of setup at SS and -8.0 ps of hold at FF. With the SDC the clock guides lay on
the flow's layers to within 5% a layer, but the tree was routed afresh after the repairs, and hold read -8.8 ps at FF
on the ``u_input.e0_data`` port paths (setup -0.3 ps). Their capture trunk ``delaynet_12_det_clk`` went to M4 and M5
instead of M5 and M6, and its wire delay rose to 57 ps. Since the global-route stage repeats from the renumbered tree
stage, the flow renumbers only there.

Setup, r15 against r20
----------------------

Sign-off setup at SS fell from +19.6 ps (r15) to +5.5 ps (r20). Timed on each run's final database with its sign-off
SS SPEF, the worst paths read exactly sign-off's figures.

.. list-table::
   :header-rows: 1

   * - Worst path at SS
     - r15
     - r20
   * - register pair
     - ``u_acs.e4_metric[36]`` to ``u_rex.best_tail_rel[5]``
     - ``u_acs.e4_metric[100]`` to ``u_rex.best_tail_rel[10]``
   * - launch and capture clock (ps)
     - 341.1, 320.5
     - 343.8, 313.2
   * - data path, cells and wires (ps)
     - 1052.5, 23.4
     - 1061.1, 26.9
   * - setup time and CRPR (ps)
     - 34.4, 9.6
     - 26.0, 9.2
   * - path length (um)
     - 99.0
     - 111.0
   * - r20's pair timed in this run (ps)
     - +67.4
     - +5.5
   * - global route to detailed route on the worst pair (ps)
     - +32.3 to +19.6
     - +26.8 to +5.5

The 14.1 ps divide as follows:

* Clock tree, 10.0 ps. REX captures 7.3 ps earlier (the ``u_rex.u_gate_rows`` mean arrival moved by 7.8 ps in the
  clock report) and ACS launches 2.7 ps later, since its gated leaf drives 11.7 fF against 8.1 fF. Every ACS to REX
  endpoint among r20's worst 25 shows it. The rise of port skew to 49.7 ps is ``u_input.e0_data``, whose gate was
  75.9 um from its driver and got a buffer from ``flow/clock_tree_repair.tcl``, and the fall of clock slew is one r15
  leaf of ``u_zone_regs``. Neither lies on these paths.
* Data path, 12.1 ps, less 8.0 ps of setup time and CRPR. ``u_acs.e4_metric[100]`` was placed 20 um further east in
  r20, already in global placement, and its path grew from 80 to 111 um.
* Spares, not separated. Group g30 lies 2 um below r15's site of that register and does not cover it. The register
  moved in global placement, which the fixed spares change everywhere, so their share can be neither assigned nor
  ruled out.
* The extra hold buffers, none. Of r20's 392 extra buffers, 137 came from the tree stage, 235 from the first repair
  at global route (to 15 ps instead of 10), 10 from its second pass and 10 from the ECO. None lies on, or loads a net
  of, r20's worst 25 paths. The legalization after the second pass lowered the global-route reading from +25.1 to
  +22.9 ps, on paths that did not end worst.
* Detailed routing took 21.3 ps from r20's worst pair and 12.7 ps from r15's. Global route repaired both to about
  25 ps, so sign-off lands near 25 ps less the routing loss of whichever path ends worst.

On a copy of r20's globally routed database, repair to 40 ps reached +40.05 ps with 174 resized cells and 19 buffers.
The flow now repairs setup to 40 ps at global route. No RTL change is needed. Latency on the REX gated tree, about
8 ps, would address the tree's share where it arises; the ACS to REX hold at FF has +20.6 ps for it, but the
gate-buffer step's BUFx12 adds about 24 ps, and a smaller step was not tried.

What the ECO repaired in r20
----------------------------

``u_fabric_bus.fbus_out_data[0]/SI`` read +15.7 ps of hold at FF at global route and -1.8 ps once routed. The data
path from ``u_fabric_bus.second_valid`` through three hold buffers kept its cells, places and wires (1 to 4 um, under
0.5 fF). The launch and capture clocks part at the ``fab_clk`` port:

.. list-table::
   :header-rows: 1

   * - Hold at FF (ps)
     - Global route
     - Routed
     - Change
   * - launch clock at ``second_valid/CLK``
     - 233.73
     - 241.21
     - +7.48
   * - data path
     - 60.63
     - 59.61
     - -1.02
   * - capture clock at ``fbus_out_data[0]/CLK``
     - 264.94
     - 289.07
     - +24.13
   * - slack
     - +15.72
     - -1.78
     - -17.50

Most of the capture loss is one trunk, ``clknet_1_1_0_fab_clk``, 130 um on M4 and M5. Its M4 run lies beside the
fabric bus wires and extracted 30.9 fF against 24.8 fF estimated, 85% of it coupling, so its wire delay at FF rose
from 29.3 to 45.1 ps. The second hold pass at global route now repairs with the late clock wire delays 10% above the
SDC's OCV, which asks 11.4 ps more of this endpoint.

The slew at ``_062044_/A`` is on ``net11369``, driven by ``place11370`` in the centre gap, 115.8 um to the east end.
Placement's repair made it, and no later step moved or lengthened it. At global route its slew read 210 ps at SS
against the 224 ps that ``repair_design`` aimed at (30% under 320 ps), and extracted it read 332 ps, 1.58 times the
estimate, with 34.5 fF of wire against 25.4 fF (77% coupling). ``SLEW_MARGIN`` is now 40%, which catches it. At global
route 1,665 pins lay between 192 and 224 ps.

The ECO's hold and sign-off's
-----------------------------

r20's stage-margin check failed by 0.38 ps: the ECO row read +8.160 ps and sign-off +7.777 ps. The two figures were
different endpoints. The ECO row's worst was ``u_table.u_bank[0].u_sram.u_macro/wd_in[46]``, which sign-off also read
at +8.160 ps, and sign-off's worst was ``smp_data1[1]`` to ``u_input.e0_data[7]``. Every line of that path agreed
between the models except the clock arrival of the register that the port budget counts from
(``at_mean_arrival``, the register nearest the mean arrival of every corner in the session):

.. list-table::
   :header-rows: 1

   * - Model
     - Reference register
     - Hold (ps)
   * - sign-off, FF alone
     - ``u_rex.adj_rel[1][58]``
     - +7.7766
   * - ``flow/eco.tcl``, SS and FF in one session
     - ``u_rex.main_bit[0][39]``, 0.235 ps later
     - +8.0117
   * - stage-margin check, the route stage's saved SDC
     - ``u_rex.main_rel[0][27]``, 0.907 ps later
     - +8.6833
   * - ``flow/eco.tcl`` model, FF alone
     - ``u_rex.adj_rel[1][58]``
     - +7.7766

Parasitics (the SPEF bodies are identical), input slew, driving cell, uncertainty and OCV agree. ``flow/eco.tcl`` now
reads setup and hold in one session a corner, and the stage-margin check sources the flow SDC on each corner's
extraction for the routed and ECO rows. On r20's databases the check then read +7.777 ps for the ECO row, sign-off's
figure, and the ECO's hold margin is 0 ps again.

Spare trial
-----------

``make spare-trial`` and ``make spare-trial-signoff`` ran on a copy of r23's final database, beside its sign-off
run, and before that on a copy of r21's, with the same result. The script cloned ``u_rex.adj_bit[0][27]`` into ``spare_g15_ff0`` with the same 8 loads as in r20, and put
``spare_g20_inv1`` and ``spare_g20_inv3`` into ``u_rex.g_row[6].next_adj_rel[11]`` ahead of
``u_rex.adj_rel[1][181]`` (r20: the pair of group g28 on another net). The script ranks the single-load nets into a register by their
detour through a free pair, then by length and name, and takes the first with 100 ps of setup and 10 ps of hold, so
its choice follows the routed timing, which differs from r20's. It re-routed 9 nets with one route and 0 markers in 13.9 minutes, 23.9 minutes in
all (r21: 12.7 and 21.2), and setup and hold stayed at +29.6 and +9.1 ps in the script's two-corner session. ``signoff`` with
``signoff/tdmr_sova_trial.toml`` ended ``SIGNOFF PARTIAL tdmr_sova_trial: 14 passed``, with ``frozen`` (base layers,
pins, pin order, outline, logic with its 25 listed exceptions, V7 to M9; cells added, removed, resized and moved 0,
nets re-routed 9), the timing group, ``structure``, ``drc``, ``lvs``, ``equiv`` and ``rtl`` passing. The 24 registers
that read the moved loads are those that the configuration lists. On r23 the script made the same choice and ``signoff`` gave the same verdict, with ``drc``
among the 14 checks passing. This is a diagnosis: the release's own database stays as signed off.

Not run or not checked
----------------------

* r22 was stopped during the own checks, and r24 was not signed off.
* The DRC deck ran on 65 of the die's 325 windows.
* The tree's share of r20's setup loss (REX captured 7.3 ps earlier, ACS launched 2.7 ps later) was not repaired where
  it arises; the setup repair at global route covers it.
* The share of the spares in r20's setup loss was not separated.
* Pin access on several threads still stores its points in a varying order. With more than one master affected, or
  a router that reads the stored points, the routes could part again.
