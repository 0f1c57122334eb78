Spare cells
===========

Release 1.2 adds a set of spare cells to the routed 1.1 layout, so that a
small fix after this spin can be made in metal alone. The set is derived in
:doc:`../doc/floorplan`, section Spare cells. ``make spares`` runs three
stages on the final 1.1 database (``build/eco/field_timeout/layout/final.odb``)
into ``build/spare_cells/layout``, then the final views, the GDS, the
measurements, the hand-off views and the inventory.
``signoff/piave_sync_spare_cells.toml`` signs the result off with the 1.1
RTL, bench and synthesized netlist. The figures below come from the layout of
commit 5d9c9fd, which later commits left unchanged, and its sign-off run,
called the 5d9c9fd run. The release 1.2 run reproduced them
(:doc:`release`).

How the set is made
-------------------

``flow/spare_cells.tcl`` places 24 cluster centres by area-weighted k-means,
16 in the west region and 8 in the channel, takes the fill out of a 100 by
100 um window around each, creates each cluster's 24 spares and 9 ties at its
centre and legalizes them with every 1.1 cell locked. It ties the inputs,
nearest pins first, at most 8 to a tie, and writes the placed DEF.

``flow/spare_route.tcl`` reads that DEF in a session of its own, turns the
31,503 routed nets of the 1.1 layout into special wiring, which the router
only avoids, and routes the 216 tie nets alone. Where the held wiring covers
a spare's pin, the router finds no access point and stops. The cell then
moves to the free spot of its window nearest the centre, never to a spot
that shut in its master before, and the route starts again.

``flow/spare_splice.tcl`` takes the spares' places and the tie nets' wiring
from that session into the placed DEF, reads the result, marks the set
dont_touch, fills the windows again, connects the supplies and checks
placement, supplies, antennas and the router's rules. It then compares every
net of the 1.1 final DEF with the new one and stops if any differs.

.. code-block:: text

   region west: 1785 registers of 123241 um2, 19130 logic cells of 181166 um2, 16 clusters
   region channel: 1649 registers of 113701 um2, 5106 logic cells of 50507 um2, 8 clusters
   region none: 0 cells
   fill: 10872 cells taken out of 24 windows
   spares: 792 cells added, 216 tie nets to route
   held: 31503 nets as 448333 special shapes, 216 tie nets to route
   moved: 221 moves of 134 spares in 16 rounds
   router violations: 0
   splice: 1008 spare cells and tie nets taken from build/spare_cells/layout/21_spare_route.def
   antenna violations: 0
   router violations: 0
   nets: 0 of 31539 start nets changed, 0 lost, 216 added

Goals
-----

The goals were set from the designed set before the run. 24 clusters of 24
spares and 9 ties give 792 cells added. Nothing of the 1.1 layout is
removed, resized or moved. With every 1.1 wire held, the router routes only
the 216 new tie nets, so no more nets than that may be rerouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - 5d9c9fd run
   * - cells added
     - 792
     - 792
   * - cells removed
     - 0
     - 0
   * - cells resized
     - 0
     - 0
   * - start cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 216
     - 216

The frozen check and the goals of the 5d9c9fd run, whose other checks passed
too, but for ``record``, which had no row for the new configuration until the
release run's ``--record`` wrote it:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 225 s
           note: netlist: frozen.except allows 792 changes
           note: logic: frozen.except allows 48 changes
           note: clock_tree: frozen.except allows 72 changes
   frozen figures: cells_added 792, cells_removed 0, cells_resized 0,
     cells_moved 0, nets_rerouted 216
   PASS  goals        9 of 9 items passed, 0 s

The logic and clock-tree items count the 48 spare flops, and the clock tree
the 24 spare clock gates too, as cells whose clock the exception list
allows.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 layout
     - 1.2 layout
   * - setup slack, slow (flow's extracted timing)
     - 1.161 ns
     - 1.159 ns
   * - hold slack, fast (flow's extracted timing)
     - 0.052 ns
     - 0.053 ns
   * - router, antenna and electrical violations
     - 0, 0, 0
     - 0, 0, 0
   * - placed cells
     - 28,914
     - 29,706
   * - clock insertion delay and skew, slow
     - 1.571 ns, 0.318 ns
     - 1.571 ns, 0.318 ns
   * - scan chains
     - 9, 27 of 27 shift patterns
     - the same 9, 27 of 27
   * - worst port of each interface in the timing views
     -
     - within 0.011 ns of 1.1
   * - setup and hold slack, sign-off, 1.1 configuration at d47d3e8 and the
       5d9c9fd run
     - 1.295 ns, 0.075 ns
     - 1.295 ns, 0.075 ns
   * - power at the typical corner, workload run
     - 11.217 mW
     - 11.220 mW
   * - leakage
     - 7.9 uW
     - 8.0 uW, of which 0.106 uW in the 792 spare and tie cells
   * - static IR drop
     - 0.0287%
     - 0.0288%
   * - cell area, utilisation
     - 486,911 um2, 57.97%
     - 497,318 um2, 58.54%
   * - routed wire
     - 1,059,665 um, 214,899 vias
     - 1,069,518 um, 217,920 vias
   * - coverage of lines and branches, twelve runs
     - 99.09%, 99.03%
     - the same
   * - mutants caught
     - 29 of 30, 19 of 20
     - the same

What failed on the way
----------------------

The first layout of the set had 18 clusters of 24 spares and 9 ties and a
bound of 400 um, and routed the tie nets with the router's incremental route
on the 1.1 database. It passed every check of its sign-off run but the record
check, which had no row for the new configuration yet, but sign-off counted
297 nets rerouted for 162 tie nets: the router had moved the wires of 135
nets of the 1.1 layout around the new ones. The review of the plan
(:doc:`../doc/design_review`, R28 to R35) also found the bound too loose, the
reach read at too small an input slew, no clock reach for the spare clock
gate, and the 2% share met only with the tie cells. The set was derived
again with 24 clusters and bounds of 350 um for data and 150 um for the
clock, and the tie nets were routed with the 1.1 wiring held.

In the held route, the router stopped on spares whose pins the held wiring
covered. The first attempt to move them let the legalizer pick a new place,
and it put a spare flop of ``spare_c09`` 274 um from its clock gate, in the
channel, since no gap near its window was wide enough. The cells now move
only to free spots inside their own window, found by the stage itself. One
round left a Via1 spacing violation between a tie net and the held wiring,
which the next round moved its pin away from. The DEF writer refused some of
the held shapes, whose widths it cannot express, so the held wiring is
dropped before the route session writes its DEF, which only gives the tie
nets and the spares' places.

The inventory's case that takes out one cluster needs a cluster that the
bound cannot spare. Without ``spare_c17`` or ``spare_c19`` of the final
layout the bound holds, and without ``spare_c18``, at the east end of the
channel's north half, it breaks (400.0 um to a register and 440.5 um to a
logic cell), so the case takes that one out.

The 1.2 database is read from the joined DEF, whose supply pins come first,
so the abstract lists ``VDD`` and ``VSS`` first, where the 1.1 abstract lists
them last. Sorted line by line, the two abstracts are the same.

Not checked
-----------

The spares' output pins are not routed, so nothing shows that each has an
access point under the held wiring. A later change may have to move a 1.1
wire to reach one, which a metal-only change may do. The bound assumes that
a fix's loads lie together. The spares' leakage is taken from sign-off's
power report at the typical corner, which has no activity on them.
