r16: rebuilds of the same commit, and where they part
======================================================

A clean clone of 0689002 (the design of r14), built in another folder on another machine with ``make signoff
NUM_CORES=8``, signed off but did not give r14's layout: hold at FF +5.02 ps (r14 +5.30), ``det_clk`` port skew
42.2 ps (41.1), RC correlation 0.93% mean and 2.76% worst (0.80%, 2.85%), 716,454 vias (717,583), and a different
worst setup endpoint after detailed routing (``u_rex.best_tail_rel[5]``) at the same +17.2 ps. We looked for the
first step that differs on this machine, with the thread count fixed at 8 throughout.

Runs
----

* rb1: a clean clone of 0689002 in another folder, ``make final NUM_CORES=8``, stopped during detailed routing once
  the comparison below was made.
* rb2: the same in a third folder, to placement only, under ``taskset`` with 4 cores visible.
* Four calls of the tree stage on a copy of r14's placed database: two with address-space randomization off
  (``setarch -R``), two with one thread.
* rbx: a clean clone of 1116a7d, release 1.2's commit, in another folder, the same commands as r15 and beside it.
* Two detailed routes from one copy of r15's globally routed database, with 3 threads each.

Each database was compared byte for byte and as DEF written from it (placement, connectivity and wires); global
routes were compared as the guides that ``write_guides`` gives.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Files
     - Layout (DEF and guides)
   * - synthesis, floorplan, placement
     - byte-identical in r14, rb1, rb2, r15 and rbx
     - identical
   * - clock tree
     - different in every run, also with one thread and with randomization off
     - identical in rb1, the four stage calls, r15 and rbx; r14 differs in the order of the pins on one net
   * - global route
     - different in every run
     - identical in r15 and rbx, guides included; r14 differs in that net only
   * - detailed route
     - identical in the two routes from one file
     - r15 and rbx differ (1.9 million DEF lines)

In the tree-stage databases about 21,500 bytes differ between runs, 4-byte fields of the database's object tables,
while every instance, placement and connection is the same. In r14, ``net12342`` (``u_acs.e4_metric[21]/SI``, split
by the tree stage's timing repair into ``rebuffer12341`` to ``rebuffer12343``) lists two of its loads in the other
order::

    < - net12342 ( u_acs.e4_metric\[21\]$_DFF_P_ SI ) ( _069856_ A ) ( rebuffer12341 A ) ( rebuffer12342 A ) ...
    > - net12342 ( u_acs.e4_metric\[21\]$_DFF_P_ SI ) ( _069856_ A ) ( rebuffer12342 A ) ( rebuffer12341 A ) ...

The detailed router gives the same result from the same file at a fixed thread count. From two files whose layout
and guides are the same but whose object tables are ordered differently it gives different routes. The cause is
therefore an order that the flow does not fix: the tree stage stores its objects in an order that changes from run to
run, and the detailed router follows that order. It is neither the folder, nor the thread count, nor the machine's
visible cores, nor address-space randomization. We did not find which step of the tree stage sets the order, and the
flow does not remove it.

What a rebuild moves
--------------------

r15 and rbx are two rebuilds of one commit on this machine, started together:

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - rbx
     - Difference
   * - setup at SS, signoff
     - +19.573 ps
     - +11.893 ps
     - 7.7 ps
   * - hold at FF, signoff
     - +8.176 ps
     - +8.084 ps
     - 0.1 ps
   * - hold at FF after detailed routing, before the ECO
     - +4.3 ps
     - +4.7 ps
     - 0.4 ps
   * - ECO hold buffers
     - 4
     - 3
     - 1
   * - ``det_clk`` port skew
     - 41.0 ps
     - 41.6 ps
     - 0.6 ps
   * - clock slew at TT
     - 47.7 ps
     - 46.0 ps
     - 1.7 ps
   * - placed cells
     - 64,530
     - 64,529
     - 1
   * - vias
     - 718,053
     - 717,846
     - 207
   * - wire length
     - 492,843 um
     - 492,909 um
     - 66 um
   * - IR drop, worst rail
     - 0.866%
     - 0.869%
     - 0.003 points

Both signed off. Against r14, the rebuild on the other machine moved hold by 0.3 ps, port skew by 1.1 ps, the RC
correlation by 0.13 points and the vias by 1,129, with setup unchanged at +17.2 ps. Setup after detailed routing is
the figure that moves most, by up to 7.7 ps; everything before detailed routing repeats.

Not checked here
----------------

* rb1 was stopped during detailed routing, so its final figures were not measured.
* Writing the globally routed database as DEF and guides and reading them back into a new database was tried in part.
  From r15's and rbx's global routes it gave two byte-identical databases, so a detailed route from such a database
  would repeat. One detailed route from r15's copy, with 6 threads, ran past the flow's usual iterations and ended
  with 4 violations after 45 minutes, where the flow's own route of the same global routes ended with none. What the
  round trip drops (the new database is 65.9 MB, the flow's ``5_1_grt.odb`` 67.8 MB) was not found, so the flow does
  not use it.
