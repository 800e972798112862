r17: first build with spare cells
=================================

The first build with the spare-cell plan (57 groups of 15 cells, ``flow/spares.csv``), on the frozen RTL and outline.
It is a development build: synthesis was taken from r15, whose inputs are unchanged, and the floorplan, placement,
tree, route and ECO stages were run by ``make`` at 8 threads in a folder of their own. The floorplan and placement
stages each stopped once and were run again after the fixes below. Global routing and everything after it ran with
global route's hold repair at 15 ps (e1fd1d1, 611e8aa) but without the second hold pass and without the ECO's slew
repair, which this run led to. It is diagnosis, not a release.

.. image:: r17_spares.png

The picture shows the spares (highlighted) on the final database: the lattice of six levels above the SRAM row, and
the two groups in each free strip of the row.

Floorplan and placement
-----------------------

* ``flow/spares.tcl`` first set ``dont_touch`` on each spare as it was created, and connecting the tie nets then
  stopped the tapcell step::

      [ERROR ODB-0369] Attempt to connect iterm of dont_touch instance spare_g00_tielo

  ``global_connect`` also skips ``dont_touch`` cells (ODB-0383), so they would have stayed unpowered.
  ``flow/pdn.tcl`` now sets ``dont_touch`` on the spares and their tie nets after ``global_connect``.
* The constraint check after global placement (``flow/global_place.tcl``) stopped on 114 unclocked register pins,
  the tied clock pins of the spare flops. The check now allows exactly those pins and still stops on any other.

Global route and detailed route
-------------------------------

Global route repaired hold to 15 ps with 535 buffers, against 300 at 10 ps in r15. The legalization that follows
moved cells by up to 13.8 um, and on the legalized global routes two SRAM inputs fell back, worst
``u_table.u_bank[0].u_sram.u_macro/wd_in[23]`` at +5.24 ps at FF. Timed again in a session of one corner and in one
of two corners, the figure was the same. A second hold pass on the legalized database
(``flow/global_route_repair.tcl``), tried on a copy of r17's tree-stage database, added 10 buffers and brought every
endpoint to +15.006 ps, with setup at +22.9 ps.

Detailed routing then took more hold than in r15. Per endpoint at FF, from global route to the extracted routed
database:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Global route (ps)
     - Routed (ps)
   * - ``u_fabric_bus.fbus_out_data[0]$_DFF_P_/SI``
     - +15.7
     - -2.7
   * - ``u_table.u_bank[0].u_sram.u_macro/wd_in[43]``
     - +9.3
     - -3.5
   * - ``u_table.u_bank[0].u_sram.u_macro/wd_in[23]``
     - +5.2
     - -4.8
   * - ``u_table.u_bank[0].u_sram.u_macro/wd_in[44]``
     - +15.6
     - +5.4

On ``wd_in[23]`` the launching flop's clock arrived 6.2 ps earlier once routed and the SRAM's clock 2.0 ps later.
The inputs of banks 0 and 1 open into the channel that also holds two spare groups (``g43``, ``g44``), the SRAM clock
buffers and three tree buffers. Whether the groups there cost the clock wires their tracks was not checked. In r15 no
endpoint lost more than 7.3 ps.

The ECO stage read +8.0 ps of setup at SS and -4.8 ps of hold at FF (5 endpoints below 0), added 28 hold buffers,
re-routed 56 nets and ended at +8.3 ps of hold, after one route that stopped with DRT-1231 and one that ended clean.

Sign-off
--------

``make -o final signoff`` on this database (6 threads) gave ``SIGNOFF FAIL tdmr_sova: 28 passed; failed:
electrical``::

    fail slew/func/SS: 1 pins over; worst _062044_/A 0.3355 ns (at most 0.32)

``_062044_`` (INVx1) sits in the east end and is driven by ``place11370`` (BUFx3) in the centre gap, 116 um away. r15
had the same net within the limit. The ECO stage now counts slew violations on the extracted database and repairs
them 10% under the limit with ``repair_design`` (4a64df4). Run on a copy of r17's routed database with 6 threads on a
loaded machine, it found this one violation and added 4 buffers on 6 nets, beside 28 hold buffers. Its second route
ended with 0 markers, and the extracted result read 0 slew violations, +8.0 ps of setup and +8.3 ps of hold, after
38.7 minutes. Sign-off was not run on that copy.

Every other check passed, among them ``structure``, ``equiv``, ``rtl``, ``crossings``, ``clocks`` and
``constrained``, none of which reported the spares. ``scripts/check_spares.tcl`` passed every item on the placed, tree,
global-route and final databases: all 855 cells where the plan puts them, locked and ``dont_touch``, 1,767 inputs on
their tie nets, no output read, no spare flop on a chain, and the farthest logic cell 16.23 um from a complete group
(99th percentile 15.82 um, none over 20 um).

.. list-table:: r17 against r15
   :header-rows: 1

   * - Figure
     - r15
     - r17
   * - Placed cells
     - 64,530
     - 65,695
   * - Setup at SS (ps)
     - +19.6
     - +8.0
   * - Hold at FF (ps)
     - +8.2
     - +8.3
   * - ``det_clk`` port skew (ps)
     - 41.0
     - 48.5
   * - Utilization
     - 47.88%
     - 48.27%
   * - Vias
     - 718,053
     - 714,959
   * - Wire (um)
     - 492,843
     - 495,869

Not run on r17: ``make handoff``, ``make analyses`` and the own checks of ``make signoff``. The own checks' sub-make
read the Makefile of 4a64df4, whose route stage has a new input (``flow/global_route_repair.tcl``), and began to
build that stage again, so it was stopped. The spare check, the floorplan check, the scan shift, the clock report, the
hold-buffer classes, the power split and the hand-off's read-back were run on r17's databases one by one instead,
with the changes for the spares, and passed.
