Compact derivative
==================

Release 2.0 lays the release 1.3 function out again on a 4:3 outline sized
for 65% starting utilization, for a chip that has less room for the front
end. The RTL, bench and synthesized netlist are those of 1.3, so ports,
registers and behaviour are bit for bit the same. The 1.0 stages build the
layout on the settings of ``flow/settings_compact.tcl`` (``make
compact_layout``, under ``build/compact``), spare cells are placed with the
design before the clock tree, and ``signoff/piave_sync_compact.toml`` signs
it off against the locked limits of ``signoff/piave_sync_compact.limits.toml``.
The figures below come from the layout of commit 07e6970, built in the
working tree and again, with the same final DEF (MD5 ``25289b29``), on a
clean clone of that commit, where it was signed off.

Netlist and outline
-------------------

The netlist is the 1.3 copy's, synthesized with the release settings and
``FIELD_PHASES`` = 2: 25,794 cells with 397,153 um\ :sup:`2` of standard
cells beside the four SRAMs (560,731 um\ :sup:`2`). At 65% the core would be
1,473,668 um\ :sup:`2`, 139.06 steps of 21 sites wide on the 4:3 rule, so the
core takes 139 steps (1401.12 x 1050.84 um) and the die one step more all
round (1421.28 x 1065.96 um, 1,515,028 um\ :sup:`2`, 18.3% less than 1.0).
The starting utilization is 65.06%. The floorplan check prints the window of
netlist areas for which 139 steps is the nearest count, 389,426 to
403,196 um\ :sup:`2`.

``make compact_units`` gives each unit's area. Registers and the few named
cells carry their unit in their names, and every numbered cell takes the unit
of the nearest named cell that it feeds.

.. list-table:: Largest units at synthesis (um\ :sup:`2`)
   :header-rows: 1

   * - Unit
     - Cells
     - Area
     - Share
   * - ``u_field_sync.g_phase[0]``, ``[1]``
     - 3,282 and 3,270
     - 63,963 and 63,919
     - 16.1% each
   * - ``u_farrow_q``, ``u_farrow_i``
     - 4,414 and 4,398
     - 50,702 and 50,464
     - 12.8%, 12.7%
   * - ``u_ntsc_comb``
     - 800
     - 34,132
     - 8.6%
   * - ``u_seg_sync``
     - 1,213
     - 24,079
     - 6.1%
   * - ``u_derotator``, ``u_timing_loop``
     - 1,983 and 1,560
     - 20,035 and 18,926
     - 5.0%, 4.8%
   * - the other 15 units and the port logic
     -
     - 71,019
     - 17.8%

Region assignment
-----------------

The free area for standard cells is 533,406 um\ :sup:`2` in the west region
and 248,327 um\ :sup:`2` in the channel between the SRAM read bands. In 1.0
the placer was free, and put about half of the registers in the channel. The
derivative fences each unit into one region for global placement, and the
fences go before legalization. The first assignment put segment sync, the
comb, the segment delay, one field-sync phase, the SRAM wrappers and the
output ports in the channel. The floorplan check read the channel 8.6 points
above the west region, and the channel also carries the routes to the 760
SRAM signal pins. Segment sync and the segment SRAMs' ties went west, beside
the segment SRAMs' column, and the field-sync decision logic went into the
channel with its phase.

.. list-table:: Densities after global placement (floorplan check)
   :header-rows: 1

   * - Assignment
     - Channel share of the fenced cells
     - Channel
     - West region
     - Average
   * - first
     - 34.9%
     - 63.0% (fails, 5-point tolerance)
     - 54.4%
     - 57.2%
   * - set
     - 29.3%
     - 52.9%
     - 59.2%
     - 57.2%

Global routing
--------------

Global routing reached one track of overflow on one gcell edge with either
assignment, and detailed routing then ended with no violation. The last edge
is a Metal2 edge at (93.6, 993.6) um in the north-west corner, where the sine
table's logic packs to 82% over 80 x 80 um, and every net over it belongs to
the sine table. Padding the sine table's cells by a site each side took
global placement past the room of its fence and moved a spare 50 um from its
cluster, so it was dropped.

.. list-table:: Global routing
   :header-rows: 1

   * - Run
     - Overflow of the first routes
     - Last overflow
     - Tightest area
   * - first assignment, no spares
     - 318 tracks on 249 edges
     - 1 track on 1 edge
     - 110%
   * - set assignment, no spares
     - 293 tracks on 238 edges
     - 1 track on 1 edge
     - 107%
   * - set assignment, spares, west pins on the input stage
     - 365 tracks on 270 edges
     - 1 track on 1 edge
     - 107%

The layer use after global routing of the final run was 34.0% on Metal2,
26.5% on Metal3, 19.7% on Metal4, 8.6% on Metal5 and 2.9% on TopMetal1.

Pins and clock
--------------

The pins keep their edges and layers. The west pins are moved after global
placement so that their middle lies level with the input stage's registers
(873.60 um against 873.72 um), and ``clk`` stands at x = 517.68 um, the end
of the west half, 85.4 um from the clock-sink centroid in the channel. The
tree's placed estimate put the fast mean at 0.523 ns, under its band, so the
tree stage added one trunk buffer ahead of the root.

.. list-table:: Clock after extraction, against release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - insertion delay, slow, typical, fast (ns)
     - 1.574, 1.014, 0.680
     - 1.567, 1.007, 0.675
   * - skew (ns)
     - 0.320, 0.204, 0.133
     - 0.253, 0.170, 0.116
   * - mean arrival (ns)
     - 1.414, 0.908, 0.609
     - 1.434, 0.919, 0.614
   * - port registers from the mean (ns)
     - 0.066, 0.045, 0.029
     - 0.046, 0.036, 0.026

Spare cells
-----------

The spare stage (``flow/spare_design.tcl``) runs on the placed design. It
derives 23 clusters of the 1.2 mix (552 spares) from the placed cells and the
two regions, places each cluster within 50 um of its centre and ties the
inputs with 302 ties. Every register lies within 230.8 um of spare flops and
every logic cell within 317.0 um of a cluster, against the 350 um bound.
Each cluster's clock gate has its clock pin on ``clk`` before the tree, so
the tree gives it an ungated leaf, and it is gated off by its tied enable.
The tie nets are held to Metal2, and Metal2 is blocked over every open spare
output pin while routing.

.. code-block:: text

   access: 552 of 552 spares reachable, 0 of 2047 spare pins shut in
   ties: 302 tie nets, layers found: Metal1 (302 nets), Metal2 (302 nets), Metal3 (5 nets)
   131 passed, 0 failed, 1 open

Five tie nets keep a jog of about 1 um on Metal3, where a pin of a
multi-input spare has its access point off the Metal2 track. Four routes were
tried, and none brought all tie nets onto Metal1 and Metal2. The item stands
open in ``tb/pending``.

.. list-table:: Tie nets off Metal2
   :header-rows: 1

   * - Route
     - Tie nets with Metal3
   * - layer range on the tie nets
     - 6 of 307
   * - layer range, tie nets routed first
     - 6 of 307
   * - tie nets routed again under Metal3 obstructions at their jogs
     - 4, with 8 router violations left
   * - at most one pin of a cell on each tie
     - 210 of 634, with 2 router violations left
   * - layer range, final layout
     - 5 of 302

Sign-off against release 1.3
----------------------------

``signoff/piave_sync_compact.toml`` ended SIGNOFF PASS on the layout of
07e6970, built on a clean clone of that commit, with 29 checks passed (frozen,
rebuilt, levels, faults and record have nothing to judge). Its own scripts
passed as well: the floorplan check (54 of 54) and its four cases, the clock
arrivals (13 of 13), latency, stage balance and clone loads, the views and
their checks, scan shift through every chain (27 of 27), four-state (13 of
13), reset crossings, the proof of the synthesized netlist and the spare
inventory with its cases, with the tie-net item open. The 1.3 figures are
those of its release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - die area (um\ :sup:`2`)
     - 1,854,520
     - 1,515,027.6
   * - setup slack, slow corner (ns)
     - 1.295
     - 1.152
   * - hold slack, fast corner (ns)
     - 0.075
     - 0.075
   * - placed cell area (um\ :sup:`2`), core utilization
     - 497,318, 58.5%
     - 498,646, 72.0%
   * - wire length (um)
     - 1,070,910
     - 981,112
   * - power, workload (mW)
     - 11.229
     - 11.238
   * - static drop, worst rail
     - 0.029%
     - 0.0345% (0.414 mV on ``VDD``)
   * - RTL compare points left to random cycles
     - 345 of 10,986
     - 350 of 10,986
   * - mutants caught, control mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

What failed on the way
----------------------

The clock pin first rounded to the site grid 0.24 um past the end of the
west half, and the floorplan check failed it on the south edge. The pin
placement now keeps each rounded pin inside its span. The first form of the
macro-grid check also asked for whole rows, which the north SRAMs, flush with
the north core edge, cannot give, so it now tests the site grid across. In
the first spare run the inventory asked each spare clock gate's leaf driver
to lie within the 150 um reach, which 7 of 23 clusters missed, although the
tree had already wired each gate. The inventory now asks for the gate itself
within reach of its cluster on an ungated leaf. The first open-item row was
keyed under the configuration's name, which the sign-off command refuses for
a check that it does not own, so the row is now keyed under the inventory's
own name.
