Piave-SYNC integration notes
============================

Piave-SYNC sits between the IF down-converter and the adaptive equalizer of
the ATSC demodulator. It is one hardened level, ``piave_sync``, on IHP SG13G2,
with four SRAMs inside. You place it as a macro, feed its supplies from
TopMetal2 and route over it on TopMetal2 alone. Its ports, registers and reset
behaviour are specified in :doc:`interface`, and its physical plan is in
:doc:`floorplan`.

Figures marked as the add3f6a run come from the whole sign-off run on a clean
clone of commit add3f6a (:doc:`../runs/signoff`): its final layout, the
hand-off views built from it, the checks of those views and the sign-off
command's own reports. That layout is release 1.0.

Taking release 1.1
------------------

Release 1.1 adds the ``FIELD_TIMEOUT`` register to the release 1.0 layout as
an ECO (:doc:`../runs/eco_field_timeout`). No port, pin, blockage or start
cell moved, and the clock tree kept its cells and places. ``make eco`` builds
the 1.1 views under ``build/eco/field_timeout/views``, with the same names as
the 1.0 views under ``build/views``, and ``make eco_views_compare`` compares
each pair.

.. list-table:: Views of release 1.1 against release 1.0, 1.1 release run
   :header-rows: 1

   * - View
     - Against 1.0
     - What you do
   * - ``piave_sync.lef``
     - the same, byte for byte
     - nothing: the outline, pins, antenna figures, supply pins and
       blockages are those of 1.0
   * - ``piave_sync_func.sdc``, ``piave_sync_shift.sdc``
     - the same, byte for byte
     - nothing
   * - ``piave_sync.gds``
     - differs
     - take it again, for the chip's GDS, DRC and LVS
   * - ``piave_sync.v``
     - differs (280 cells added, 137 removed)
     - take it again, for the chip's netlist, LVS and simulation
   * - ``piave_sync_slow.spef``, ``_typ``, ``_fast``
     - differ
     - take them again, with the netlist, for flat timing
   * - ``piave_sync_func_*.lib``, ``piave_sync_shift_*.lib``
     - differ
     - take them again for the chip's timing

At the worst port of each interface, the 1.1 timing views moved by at most
0.078 ns from 1.0's: the hold slack of ``sts_field_lock`` at the slow corner
fell from 2.419 to 2.341 ns, and no setup slack fell by more than 0.048 ns
(``reg_wdata[13]``, with 20.6 ns left). The 1.1 views agree with the flat 1.1
layout within 3 ps at every corner and interface. The pin, supply, routing,
clock and reset sections below hold for releases 1.0 to 1.3. The figures that name the add3f6a run are those of 1.0;
the ones that the change moved are given for 1.1 in
:doc:`../runs/eco_field_timeout` and :doc:`release_notes`.

Taking release 1.2
------------------

Release 1.2 adds 24 clusters of spare cells to the release 1.1 layout
(:doc:`../runs/spare_cells`). The spares have no function, and the block's
function, ports and registers are those of release 1.1. No port, pin,
blockage or start cell moved, no wire of 1.1 changed, the clock tree and the
scan chains are unchanged, and the only new nets are the spares' tie nets.
``make spares`` builds the 1.2 views under ``build/spare_cells/views``, and
``make spare_views_compare`` compares each with the 1.1 view of the same
name.

.. list-table:: Views of release 1.2 against release 1.1
   :header-rows: 1

   * - View
     - Against 1.1
     - What you do
   * - ``piave_sync.lef``
     - the same pins, shapes, antenna figures and blockages, with the
       ``VDD`` and ``VSS`` pins listed first instead of last
     - nothing, unless your flow compares the file byte for byte
   * - ``piave_sync_func.sdc``, ``piave_sync_shift.sdc``
     - the same, byte for byte
     - nothing
   * - ``piave_sync.gds``
     - differs
     - take it again, for the chip's GDS, DRC and LVS
   * - ``piave_sync.v``
     - differs (792 cells and 216 tie nets added)
     - take it again, for the chip's netlist and LVS
   * - ``piave_sync_slow.spef``, ``_typ``, ``_fast``
     - differ
     - take them again, with the netlist, for flat timing
   * - ``piave_sync_func_*.lib``, ``piave_sync_shift_*.lib``
     - differ by at most 0.011 ns at the worst port of each interface
       (setup of ``in_valid`` at the slow corner, 5.537 to 5.526 ns)
     - take them again, so that the views match the netlist

Taking release 1.3
------------------

Release 1.3 adds ``lock_timed_out``, bit 6 of ``STATUS``, which tells you
that the ``FIELD_TIMEOUT`` rule rather than a loss of segment lock ended field
lock (:doc:`interface`). You clear it by writing 1 to bit 4 of ``CONTROL``.
Release 1.2 and earlier read bit 6 as 0 and ignore a write to bit 4. No port
is added, and the ``sts_*`` outputs are unchanged.

The bit is made from spare cells of release 1.2 by a metal-only change
(:doc:`../runs/timeout_status`): five gates and a mux of cluster
``spare_c06`` and a scan flop of ``spare_c17`` are wired into the 1.2 layout.
No cell is added, removed, resized or moved, fill included, and no wire
outside the change's 24 nets differs from 1.2. The new flop is
``spare_c17_sdfrbp_0``, the RTL's ``u_core_regs.lock_timed_out``. It takes
the clock leaf ``clknet_leaf_42_clk``, which now has 5 sinks, and sits in
scan chain 4 after ``u_field_sync.field_lock``, which now holds 419 flops.

Order these masks again: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4,
Via4 and Metal5. The base layers, TopVia1, TopMetal1, TopVia2 and TopMetal2
are those of 1.2. ``make meco_masks`` compares the two GDS files layer by
layer and checks the list against the frozen layers of the sign-off
configuration.

This list is a known cost of the change. Seven spares and about 4,007 um of
new wire order nine masks (Metal1 to Metal5 and Via1 to Via4), because the
1.2 tie nets and the patch were routed on every layer up to Metal5, and no
plan had set the layers of a metal-only change. Release 1.3 is not changed
for it.

``make meco`` builds the 1.3 views under ``build/eco/timeout_status/views``,
and ``make meco_views_compare`` compares each with the 1.2 view of the same
name.

.. list-table:: Views of release 1.3 against release 1.2
   :header-rows: 1

   * - View
     - Against 1.2
     - What you do
   * - ``piave_sync.lef``
     - the same, byte for byte
     - nothing
   * - ``piave_sync_func.sdc``, ``piave_sync_shift.sdc``
     - the same, byte for byte
     - nothing
   * - ``piave_sync.gds``
     - differs on the nine metal and via layers above
     - take it again, for the chip's GDS, DRC and LVS
   * - ``piave_sync.v``
     - differs (7 spares and 2 design cells rewired, 7 nets added, no cell
       added or removed)
     - take it again, for the chip's netlist, LVS and simulation
   * - ``piave_sync_slow.spef``, ``_typ``, ``_fast``
     - differ
     - take them again, with the netlist, for flat timing
   * - ``piave_sync_func_*.lib``, ``piave_sync_shift_*.lib``
     - differ by at most 0.001 ns at the worst port of each interface
       (setup of ``sts_seg_lock`` at the slow corner, 0.889 to 0.888 ns)
     - take them again, so that the views match the netlist

Your software must clear ``lock_timed_out`` after it reads it set, and a test
program that checks ``STATUS`` against a fixed value must allow for bit 6.
Everything else at the ports and registers is as in 1.2.

Spare cells for a metal-only change
-----------------------------------

A later fix of the block's function can use the spare cells and change only
the metal and via layers, so that the chip keeps its base masks. The set is
derived in :doc:`floorplan`. Each cluster holds two scan flops with
asynchronous reset, a clock gate, AOI21, OAI21, AOI22, NAND2, NOR2, XNOR2,
XOR2, 2:1 mux, inverter and buffer cells of the smallest size, and its own
tie cells. Every register and logic cell lies within 350 um of a cluster's
centre. After release 1.3, cluster ``spare_c06`` holds no NAND2 and no mux,
and every type still lies within 350 um of every cell that it can serve
(``make meco_inventory``).

You find the spares in the database by name or by their mark. Every spare,
tie cell and tie net begins with ``spare_`` and its cluster (for example
``spare_c07_nand2_1`` and its tie net ``spare_c07_low_3``), and every one is
marked dont_touch. ``build/spare_cells/layout/spare_cells.tsv`` lists each
cell with its cluster, region and place, and ``make spare_inventory`` prints
each cluster's centre.

A metal-only change must keep these:

- the base layers: the active, poly, implant and contact layers, which means
  that every cell, fill cell and tie cell keeps its master, place and
  orientation, and no cell is added, removed or resized
- TopMetal2, which belongs to the chip
- the clock tree's cells and the scan chains, unless the fix itself needs a
  new clock sink or a chain change, which it then states
- the dont_touch mark of every spare that the fix does not use

A change may rewire Metal1 to TopMetal1 and Via1 to TopVia1. For each spare
that it uses, it disconnects the inputs from their tie net (the tie cell keeps
its other pins), connects the inputs and the output to the fix's nets and
clears the spare's dont_touch mark. A spare flop takes its clock from a leaf
net of the tree with fewer than 8 register sinks, and its reset and scan
enable from buffers of their distributions that drive fewer than 8 pins. Most
leaves with room lie behind a clock gate, which would gate the spare flop
too: only 6 ungated ``clk`` leaves have room, the farthest 568.6 um from a
cluster's centre, so a spare flop far from them needs a longer clock wire or
the cluster's spare clock gate. A net one level up the tree, which drives
clock gates or tree buffers, clocks about 0.2 ns early at the fast corner and
must not be used. A spare flop stays off the scan chains unless the change
splices it in.

Not every spare pin can be reached under the routed wiring. ``make
spare_inventory`` holds the 1.2 wiring, routes the nets of the spare pins and
lists every pin that the router cannot enter in
``build/spare_cells/layout/final_spare_access.tsv``: 23 output pins, so 553 of
the 576 spares can be used without moving a wire of 1.2. Pick a reachable
spare.

Release 1.3 is the worked example. ``eco/timeout_status/connections.tsv``
lists every pin that the patch moves, ``flow/metal_eco.tcl`` checks each new
span against the bound and routes only the changed nets, from the DEF with
every other net held as special wiring, and ``flow/metal_eco_splice.tcl``
joins them to the 1.2 DEF and stops if a cell or any other wire differs. Its
sign-off configuration keeps ``base_layers`` and ``placement`` in
``[frozen]`` with the 1.2 final DEF as the start, so that sign-off proves that
no base layer changed.

Taking release 2.0
------------------

Release 2.0 is the release 1.3 function on a smaller block, for a chip that
has less room for the front end (:doc:`floorplan`, section Compact
derivative). Its ports, registers, reset behaviour, modes, port budgets, clock
arrival bands, pin edges and routing layers are those of 1.3, and
:doc:`interface` holds for it unchanged. You take it as a new macro, because
the outline, the pin positions, the supply straps, the clock tree and every
view differ from 1.3. The sections after this one give the figures of
releases 1.0 to 1.3, and where 2.0 differs, this section gives its own.
Figures marked as the derivative's run come from the final DEF and stage
logs of the layout built from commit 07e6970.

Outline and pins of 2.0
~~~~~~~~~~~~~~~~~~~~~~~

The LEF abstract of 2.0 is a block of 1,421.28 um by 1,065.96 um, the die of
the layout, 1,515,028 um\ :sup:`2` and 18.3% less than 1.0. Its origin is
the lower-left corner, and its core runs from (10.08, 7.56) to
(1,411.20, 1,058.40). Place it unrotated or mirrored, as 1.0. Every pin
keeps its edge, layer and shape, a rectangle 0.20 um wide that reaches
0.72 um into the block, and only its position changes.

.. list-table:: Pins of release 2.0, derivative's run
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Centres (um)
   * - west
     - ``in_valid``, ``in_i``, ``in_q``
     - 21
     - Metal3
     - x = 0.36, y = 789.18 to 958.02
   * - east
     - ``eq_q``, ``eq_mid``
     - 13
     - Metal3
     - x = 1,420.92, y = 395.64 to 405.72
   * - east
     - ``eq_i``, ``eq_valid``, ``eq_seg_mark``, ``eq_field_mark``,
       ``eq_field_odd``
     - 16
     - Metal3
     - x = 1,420.92, y = 656.88 to 670.32
   * - north
     - ``reg_*``, ``sts_overrun``
     - 44
     - Metal2
     - y = 1,065.60, x = 264.00 to 360.96
   * - north
     - ``sts_field_lock``, ``sts_seg_lock``
     - 2
     - Metal2
     - y = 1,065.60, x = 419.52 and 443.52
   * - south
     - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 24
     - Metal2
     - y = 0.36, x = 297.12 (``scan_in[0]``) to 517.44 (``clk``), in the
       order of 1.0

The west pins are centred on the input stage's registers after global
placement, so in 2.0 they stand in the upper part of the edge, level with the
north SRAM row, and not in its middle as in 1.0. Their middle lies at
y = 873.60 in the derivative's run, and a later layout can move them. The
PINS section of ``build/compact/layout/final.def`` and the 2.0 abstract give
every pin.

Supplies of 2.0
~~~~~~~~~~~~~~~

The grid keeps the structure and pitch of 1.0, on a narrower core.

.. list-table:: Supply pins of release 2.0, derivative's run
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Pitch
     - Centres at x (um)
     - Extent in y (um)
   * - ``VDD``
     - 37
     - 2.2 um
     - 37.8 um
     - 42.58 to 1,403.38
     - 7.34 to 1,058.62
   * - ``VSS``
     - 37
     - 2.2 um
     - 37.8 um
     - 23.68 to 1,384.48
     - 6.93 to 1,059.03 for the 14 straps up to x = 515.08, 7.34 to
       1,058.62 for the other 23

The feed points follow the rule of 1.0. ``scripts/power_sources.py`` reads
the straps from the final DEF and puts a row of feed points every 302.4 um,
the first half a pitch above the straps' lower end, for as long as a row
lies on the straps. The straps are 1,051.28 um long (``VDD``), so three rows
fit, and a fourth, at y = 1,065.74, would lie above their upper end. The
points stand in ``signoff/power_sources_compact.toml``, 111 for each net.

.. list-table:: Assumed feed points of release 2.0, straps of the derivative's run
   :header-rows: 1

   * - Net
     - Points
     - Rows at y (um)
   * - ``VDD``
     - 37 straps, 3 rows
     - 158.54, 460.94, 763.34
   * - ``VSS``
     - 37 straps, 3 rows
     - 158.13, 460.53, 762.93

The top row lies 295.3 um below the straps' upper end, so the upper part of
each strap, over the north SRAMs, is fed from below alone. If your straps of
one net are further apart than 302.4 um, or miss any of the 37 straps, the
check must be run again with your crossings. The block's limit stays 3% per
rail at its supply pins.

Clock, scan and timing of 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` tree of 2.0 is built again and meets the same limits and bands.
In the derivative's run its mean arrival on the final layout is 1.434 ns
slow, 0.919 ns typical and 0.614 ns fast, inside the bands of section Common
clock arrival target, and :doc:`floorplan` gives its insertion delay and
skew. The port budgets and the minimum output delay of -0.30 ns are those of
1.3.

The nine scan chains are stitched again from the placement. In the
derivative's run chains 0 and 4 hold 419 flip-flops, chains 1, 2, 3, 5, 6 and
7 hold 420 and chain 8 holds 77 on ``cfg_clk``, so you must generate the
scan patterns again from the 2.0 netlist.

Views of 2.0
~~~~~~~~~~~~

``make compact_views`` builds the 2.0 views under ``build/compact/views``
from the derivative's final layout, with the names of the 1.0 views, and runs
the same view checks on them. No target compares them with the 1.3 views,
since the layout is new.

.. list-table:: Views of release 2.0 against release 1.3
   :header-rows: 1

   * - View
     - Against 1.3
     - What you do
   * - ``piave_sync.lef``
     - new outline, pin positions and supply straps
     - place the block again and route to its new pins and straps
   * - ``piave_sync_func.sdc``, ``piave_sync_shift.sdc``
     - written from the same constraints, with the same clocks and budgets
     - take them with the other views
   * - ``piave_sync.gds``
     - new layout
     - take it again, for the chip's GDS, DRC and LVS
   * - ``piave_sync.v``
     - the same ports and registers, with a new clock tree, new buffers and
       new scan order
     - take it again, for the chip's netlist, LVS, simulation and scan
       patterns
   * - ``piave_sync_slow.spef``, ``_typ``, ``_fast``
     - new parasitics
     - take them again, with the netlist, for flat timing
   * - ``piave_sync_func_*.lib``, ``piave_sync_shift_*.lib``
     - new timing at the ports, to the same budgets
     - take them again for the chip's timing

Metal-only changes on 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The spare set of 2.0 is placed with the design before the clock tree, and its
tie nets are held to Metal1 and Metal2. A later patch that frees a spare
input and routes its new nets on Metal2 and Metal3 would then order Via1,
Metal2, Via2 and Metal3, against the nine masks of 1.3. That is the plan for
such a patch. No patch has been made on 2.0, so no mask list has been
measured. In the derivative's run 5 of the 302 tie nets carry a Metal3 jog
of about 1 um at a pin of a spare with several inputs, which the same four
masks cover. The spare inventory of the final DEF reports them as an open
item, and it finds every one of the 2,047 spare pins reachable and a clock
for every cluster's spare clock gate on an ungated ``clk`` leaf.

Taking release 3.0
------------------

Release 3.0 is the release 1.3 function closed at 120 MHz, for a chip whose
down-converter and equalizer run at that clock (:doc:`floorplan`, section
Fast grade). Its ports, registers, reset values, reset behaviour, modes,
latencies in cycles and port budgets in nanoseconds are those of 1.3, and
:doc:`interface` holds for it unchanged. It takes one sample every two
cycles, 60 Msps. It is a drop-in for 1.3: the LEF abstract is the 1.3
abstract, so you replace the block's views and keep its place, its routing
and its feed points. Figures marked as the grade's run come from the final
DEF, stage logs and sign-off run of the layout that ``make fast_layout``
builds from the release commit.

What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make fast_abstract_compare`` compares the 3.0 abstract with the 1.3
abstract and fails on any difference in the outline, a pin's name,
direction, use, layer or shape, or a supply strap. It passes on the grade's
run: the same 1,572.48 um by 1,179.36 um outline, the same 122 pins and the
same 82 TopMetal1 straps. Obstructions and antenna figures are not compared,
since they follow the new wiring.

.. list-table:: Views of release 3.0 against release 1.3
   :header-rows: 1

   * - View
     - Against 1.3
     - What you do
   * - ``piave_sync.lef``
     - the same outline, pins and supply straps
     - keep the block's place and routing, take the file for its obstructions
   * - ``piave_sync_func.sdc``
     - ``clk`` at 8.333 ns with 0.25 ns of setup uncertainty, 8.3 ns bounds on
       crossings and resets, the same port budgets
     - time the block's ports at 120 MHz with it
   * - ``piave_sync_shift.sdc``
     - the same clocks as 1.3, 8.3 ns bounds
     - take it with the other views
   * - ``piave_sync.gds``, ``piave_sync.v``
     - new layout and netlist, with a new clock tree, new scan order and a
       new spare set
     - take them again, for the chip's GDS, DRC, LVS, simulation and scan
       patterns
   * - ``piave_sync_slow.spef``, ``_typ``, ``_fast``
     - new parasitics
     - take them again, with the netlist, for flat timing
   * - ``piave_sync_func_*.lib``, ``piave_sync_shift_*.lib``
     - timing at the ports at 120 MHz, one session for each corner
     - take them again for the chip's timing

The nine scan chains are stitched again from the placement, so you must
generate the scan patterns again from the 3.0 netlist. The spare set is
designed in as in 2.0, and the 1.2 spares and the 1.3 patch are not in the
3.0 layout. The ``lock_timed_out`` bit of 1.3 is part of the 3.0 netlist, made
from ordinary cells by synthesis.

Register writes at 60 Msps
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register map and the reset values are those of 1.3, so a core reset
(``rst_n``) returns ``TIMING_NOMINAL`` to 0x2765A284, the timing step at
53 Msps, and ``CARRIER_NOMINAL`` to 0. At 60 Msps the timing NCO must step by
60 MHz / (2 x 4.5 MHz x 684/286) = 2.78752 input samples per output sample.
You must write both registers after every core reset, the first one after
power-up included, before you wait for lock.

.. list-table::
   :header-rows: 1

   * - Register
     - Value at 60 Msps
     - How to write it
   * - ``TIMING_NOMINAL``
     - 0x2C99B326 (2.78752 in Q4.28)
     - low half 0xB326 at 0x1A, then high half 0x2C99 at 0x1B
   * - ``CARRIER_NOMINAL``
     - round(f / 60 MHz x 2\ :sup:`32`) for a nominal carrier offset f
     - low half at 0x18, then high half at 0x19

Write one pair at a time, because both pairs share the staging register. A
``CARRIER_NOMINAL`` value that you used at 53 Msps must be scaled by 53/60,
and with no offset it stays 0. A configuration reset alone leaves both
registers as they are. Without the timing write the segment sync does not
lock, because the 53 Msps step is 12% short of the 60 Msps one: after a core
reset in mid-traffic the bench saw no lock within 16 segments. A step 50 ppm
off still gave segment lock in the bench, and one 167 ppm off did not, but
segment lock does not mean that the symbol timing holds. At 53 Msps with the
5.1 reset gains, at the signal level given in :doc:`specification` (Timing
loop), the symbol phase follows a symbol rate up to 25 ppm off the step and
slips continuously at 50 ppm, by about 0.04 symbol per segment, while
segment lock stays up. The gains of 5.0 slip in the same way
(:doc:`../runs/corrections_timing`). A weaker signal follows a smaller rate
offset. Write the exact value.

``make fast_bench_rate`` runs the bench at the 60 Msps ratio on the RTL, with
these writes after reset, a core reset in mid-traffic and the recovery after
it, bit-exact against the model. ``make fast_bench_rate_netlist`` runs the
same five runs on the grade's final netlist.

Power and supplies of 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The grid, the straps and the feed points are those of 1.3
(``signoff/power_sources.toml``). Power rises with the clock, from
11.229 mW for 1.3 to 12.737 mW at 120 MHz on the same workload at the
typical corner, and the static drop stays far inside 3%: 0.324 mV (0.027%)
at the 1.3 feed points, against 0.029% for 1.3.

Taking release 4.0
------------------

Release 4.0 is the release 1.3 function at 106 MHz with less power, for a
chip whose budget for this block is 10.1 mW on the workload. Its ports,
registers, reset values, reset behaviour, modes, latencies in cycles and port
budgets are those of 1.3, and :doc:`interface` holds for it unchanged. It is
a drop-in for 1.3: the LEF abstract is the 1.3 abstract, so you replace the
block's views and keep its place, its routing and its feed points. Figures
marked as the build's run come from the final DEF, stage logs and sign-off
run of the layout that ``make low_power_layout`` builds from the release
commit (:doc:`../runs/low_power`).

What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make low_power_abstract_compare`` compares the 4.0 abstract with the 1.3
abstract in the same way as for 3.0, and passes on the build's run.

.. list-table:: Views of release 4.0 against release 1.3
   :header-rows: 1

   * - View
     - Against 1.3
     - What you do
   * - ``piave_sync.lef``
     - the same outline, pins and supply straps
     - keep the block's place and routing, take the file for its obstructions
   * - ``piave_sync_func.sdc``, ``piave_sync_shift.sdc``
     - the 1.3 constraints, ``clk`` at 9.434 ns
     - take them with the other views
   * - ``piave_sync.gds``, ``piave_sync.v``
     - new layout and netlist, with a new clock tree, scan order and spare set
     - take them again, for the chip's GDS, DRC, LVS, simulation and scan
       patterns
   * - ``piave_sync_slow.spef``, ``_typ``, ``_fast``
     - new parasitics
     - take them again, with the netlist, for flat timing
   * - ``piave_sync_func_*.lib``, ``piave_sync_shift_*.lib``
     - timing at the ports at 106 MHz, one session for each corner
     - take them again for the chip's timing

No register was added to the map or changed. The patches are built so that
every port behaves as in 1.3 on every cycle, which the locked testbench, the
timing step's assertion and the carry run show; the changed RTL is not
proved equal to the 1.3 RTL, because the equivalence check ended without an
answer. Inside, 92 registers that were clocked on every cycle now
sit behind clock gates that open only when their value can change, the
sample counter's upper 24 bits load on the carry out of its low byte, and
every register is a scan flop without a complement output
(``sg13g2_sdfrbpq_1``). The nine scan chains are
stitched again from the placement, so you must generate the scan patterns
again from the 4.0 netlist. The spare set is designed in as in 2.0 and 3.0.
Its spare flops keep the ``Q_N`` output.

Power of 4.0
~~~~~~~~~~~~

Sign-off measures power on the locked workload run, a sustained 53 Msps
stream from reset through segment lock, field lock and two field marks, on
the final netlist with extracted parasitics at the typical corner (1.20 V,
25 C) and at 106 MHz. Its activity comes from a simulation without cell
delays, so glitch power is left out of the 1.3 and 4.0 figures alike.

.. list-table:: Power on the workload, build's run
   :header-rows: 1

   * - Group
     - Release 1.3 (mW)
     - Release 4.0 (mW)
   * - registers
     - 5.364
     - 3.797
   * - logic
     - 2.502
     - 2.558
   * - clock tree buffers and clock gates
     - 2.293
     - 2.021
   * - SRAMs
     - 1.008
     - 1.008
   * - hold buffers and spare cells
     - 0.062
     - 0.078
   * - total
     - 11.229
     - 9.462

The power depends on the workload. With the comb off, as in the workload,
the NTSC comb's history still shifts on every symbol (:doc:`specification`,
section NTSC comb), and a stream with more register writes or reads opens
the new read and step gates more often. The grid, the straps and the feed
points are those of 1.3 (``signoff/power_sources.toml``), and the static drop
is 0.26 mV (0.022%) at those feed points, against 0.029% for 1.3.

Taking release 5.0
------------------

Release 5.0 is the release 4.0 build with its four 1024 x 32 SRAMs replaced
by two ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros, for a chip whose memory
set takes 1024 x 64 instances. Its ports, registers, reset values, reset
behaviour, modes, latencies in cycles and port budgets are those of 1.3 and
4.0, and :doc:`interface` holds for it unchanged. Only the contents of the
macros and the cycles on which they are accessed change
(:doc:`specification`, section Two-SRAM derivative). The block takes an
outline of its own, so it is not a drop-in for 1.3 or 4.0, and you take it as
a new macro with new pin positions, supply straps and views. The sections
after this one give the figures of 1.0, and where 5.0 differs, this section
gives its own. Figures marked as the development run come from the final
DEF, stage logs, views and sign-off run of the layout that
``make two_sram_layout`` built during development, whose sign-off with
``--record`` ended SIGNOFF PASS. The release 5.0 run on a clean clone of
commit 51bfd6b rebuilt the same final DEF and ended SIGNOFF PASS
(:doc:`../runs/release`, section Release 5.0 run), so these figures are
those of the release.

The patches are built so that every port behaves as in 4.0 on every cycle.
The locked testbench, the carry run of 4.0, a run that resets the core in
every cycle of a segment-sync access pair and three assertions on the pair
schedule show it. The changed RTL is not proved equal to the 4.0 RTL,
because the segment-sync macro holds other words and is accessed on other
cycles by design. The output delay, whose I and Q words only share one macro
word, is proved equal to the 4.0 unit.

Outline and pins of 5.0
~~~~~~~~~~~~~~~~~~~~~~~

The LEF abstract of 5.0 is a block of 1,542.24 um by 1,156.68 um, the die of
the layout, 1,783,879 um\ :sup:`2` and 3.8% less than 1.3. Its origin is the
lower-left corner, and its core runs from (10.08, 7.56) to
(1,532.16, 1,149.12). Place it unrotated or mirrored, as 1.0. It has the
120 signal pins of 1.3 (62 inputs and 58 outputs) and the supply pins
``VDD`` and ``VSS``. Every signal pin keeps its edge, layer and shape, a
rectangle 0.20 um wide that reaches 0.72 um into the block, and carries
antenna figures as in 1.0.

The pins of each edge keep the order and spacing of 1.3, and each edge's
group is centred at the same fraction of its edge as in 1.3. The new die is
0.9808 times the 1.3 die in both directions, since both are 4:3. After
global placement the south pins move as one until ``clk`` lies below the
centroid of the clock sinks, the rule of 1.0, which took them 15.84 um west.
:doc:`floorplan`, section Two-SRAM derivative, gives the middle of each
edge's group against 1.3.

.. list-table:: Pins of release 5.0, development run
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Centres (um)
   * - west
     - ``in_valid``, ``in_i``, ``in_q``
     - 21
     - Metal3
     - x = 0.36, y = 707.70 (``in_i[9]``) to 725.34 (``in_i[0]``)
   * - east
     - ``eq_*``
     - 29
     - Metal3
     - x = 1,541.88, y = 386.82 (``eq_q[11]``) to 773.22 (``eq_field_odd``)
   * - north
     - ``reg_*``, ``sts_*``
     - 46
     - Metal2
     - y = 1,156.32, x = 495.84 (``reg_wdata[0]``) to 637.92
       (``sts_field_lock``)
   * - south
     - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 24
     - Metal2
     - y = 0.36, x = 421.92 (``scan_in[0]``) to 642.72 (``clk``)

On the east edge the ``eq_q`` pins lie at y = 386.82 to 398.58, ``eq_mid``
at 735.42 and the other stream pins at 753.06 to 773.22, all between the two
macros. The PINS section of ``build/two_sram/layout/final.def`` and the 5.0
abstract give every pin.

The abstract blocks Metal1 to TopMetal1 over the whole block, as for 1.0, and
your router can use only TopMetal2 above it. Below TopMetal2 lie the 80
TopMetal1 supply straps of the section below.

Memories of 5.0
~~~~~~~~~~~~~~~

Both macros stand on the east side of the block, ``u_seg_ram.u_macro`` above
``u_delay_ram.u_macro`` (:doc:`floorplan`, section Two-SRAM derivative). Each
is wrapped in ``sram_1024x64``, which ties ``A_DLY`` high and the bit mask
``A_BM`` to all ones, and holds ``A_MEN`` high only in a cycle with a read or
a write. Both use addresses 0 to 831, one word for each symbol position, and
never address 832 to 1023. The bits that the table does not name are written
as zero.

.. list-table:: Memory instances of release 5.0
   :header-rows: 1

   * - Instance
     - Contents of the word at position ``j``
     - Accesses for each position
   * - ``u_seg_ram.u_macro``
     - phase-0 segment-sync integral in bits 23:0, phase-1 integral in bits
       55:32
     - one read at the phase-0 sample, one write of both integrals on the
       cycle on which 1.3 wrote the phase-1 integral
   * - ``u_delay_ram.u_macro``
     - I samples of the output delay in bits 23:0, the segment mark in bit
       24, Q samples in bits 55:32
     - one read and one write per symbol, on the cycles of 1.3

The BIST ports (``A_BIST_CLK``, ``A_BIST_EN``, ``A_BIST_MEN``,
``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN`` and
``A_BIST_BM``) are tied low inside the block, as for the 1024 x 32 macros of
1.0, and no memory test from outside reaches them. The macros are not on the
scan chains. The registers around them are, so a chip-level memory test can
reach the macros only through scan capture cycles, which the block's
constraints do not time, or through a change of the block that brings the
BIST ports out. No such change has been made.

Supplies of 5.0
~~~~~~~~~~~~~~~

The grid keeps the structure and pitch of 1.0 on the new core, and the
TopMetal1 straps are the supply pins.

.. list-table:: Supply pins of release 5.0, development run
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Pitch
     - Centres at x (um)
     - Extent in y (um)
   * - ``VDD``
     - 40
     - 2.2 um
     - 37.8 um
     - 42.58 to 1,516.78
     - 7.34 to 1,149.34
   * - ``VSS``
     - 40
     - 2.2 um
     - 37.8 um
     - 23.68 to 1,497.88
     - 6.93 to 1,149.75 for the 19 straps up to x = 704.08, 7.34 to
       1,149.34 for the other 21

The feed points follow the rule of 1.0. ``scripts/power_sources.py`` reads
the straps from the final DEF and puts a row of feed points every 302.4 um,
the first half a pitch above the straps' lower end, for as long as a row
lies on the straps. The ``VDD`` straps are 1,142.0 um long, so four rows fit,
and the top row lies 83.6 um below their upper end. The points stand in
``signoff/power_sources_two_sram.toml``, 160 for each net.

.. list-table:: Assumed feed points of release 5.0, straps of the development run
   :header-rows: 1

   * - Net
     - Points
     - Rows at y (um)
   * - ``VDD``
     - 40 straps, 4 rows
     - 158.54, 460.94, 763.34, 1,065.74
   * - ``VSS``
     - 40 straps, 4 rows
     - 158.13, 460.53, 762.93, 1,065.33

If your straps of one net are further apart than 302.4 um, or miss any of
the 40 straps, the check must be run again with your crossings. At these
feed points sign-off of the development run measured a worst static drop of
0.351 mV (0.029%) on ``VDD`` and 0.288 mV (0.024%) on ``VSS``, far inside the
block's 3% per rail.

Power of 5.0
~~~~~~~~~~~~

Sign-off measures power as for 4.0, on the locked workload run at the
typical corner and 106 MHz, and ``make two_sram_power_table`` splits its
report by group. The chip's budget for this block is 10.1 mW on the workload.

.. list-table:: Power on the workload, 4.0 build's run against the development run of 5.0
   :header-rows: 1

   * - Group
     - Release 4.0 (mW)
     - Release 5.0 (mW)
   * - registers
     - 3.797
     - 3.785
   * - logic
     - 2.558
     - 2.577
   * - clock tree buffers and clock gates
     - 2.021
     - 2.046
   * - SRAMs
     - 1.008
     - 1.010
   * - hold buffers and spare cells
     - 0.078
     - 0.096
   * - total
     - 9.462
     - 9.514

The two 1024 x 64 macros draw about what the four 1024 x 32 macros drew. Each
macro sees one read and one write per position where the two 1.3 macros that
it replaces saw two of each, while each access and each data-input toggle of
the wider macro costs about twice the energy. The SRAM figure rests on the
kit's typical Liberty view of the macro and is an estimate.

Clock, scan and timing of 5.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk`` tree of 5.0 is built again, as for 4.0, and has 3,361 sinks, two
of them SRAM clock pins. Both SRAM clock pins are ordinary sinks of the tree,
as in 1.0, without the fast grade's advance.

.. list-table:: ``clk`` arrivals on the final layout, development run
   :header-rows: 1

   * - Corner
     - Insertion delay
     - Skew
     - Mean arrival (band)
     - Port registers from the mean
   * - slow (1.08 V, 125 C)
     - 1.651 ns
     - 0.245 ns
     - 1.497 ns (1.25 to 1.55 ns)
     - 0.036 ns
   * - typical (1.20 V, 25 C)
     - 1.046 ns
     - 0.156 ns
     - 0.948 ns (0.80 to 1.00 ns)
     - 0.018 ns
   * - fast (1.32 V, -40 C)
     - 0.694 ns
     - 0.106 ns
     - 0.628 ns (0.53 to 0.67 ns)
     - 0.012 ns

The mean arrival lies 0.053 ns under the upper bound of its band at the slow
corner and 0.042 ns under it at the fast corner, closer than in 1.0. The port
budgets and the minimum output delay of -0.30 ns are those of 1.3. In
sign-off of the development run the worst setup slack at the slow corner was
1.258 ns, on a read of ``u_delay_ram.u_macro`` into ``u_seg_delay``, and the
worst hold slack 0.073 ns.

The hold slack at the inputs under the hand-off SDC changes with the new
layout (views check of the development run). The block needs the following
minimum input delay, counted from the edge at its pin, as explained in section
Timing views against the flat layout.

.. list-table:: Minimum input delay needed at the pin, development run
   :header-rows: 1

   * - Corner
     - ``in_*`` from ``clk``
     - ``reg_*`` from ``cfg_clk``
   * - slow
     - 1.099 ns
     - 0.683 ns
   * - typical
     - 0.691 ns
     - 0.420 ns
   * - fast
     - 0.455 ns
     - 0.280 ns

The nine scan chains are stitched again from the placement. In the
development run chain 0 holds 419 flip-flops, chains 1 to 7 hold 420 each and
chain 8 holds 77 on ``cfg_clk``, 3,436 in all, so you must generate the scan
patterns again from the 5.0 netlist. The scan shift simulation of the final
netlist passed all 27 patterns. Both resets must be held low together after
scan shift before functional use, as for every release (section Scan and test
mode).

Views of 5.0
~~~~~~~~~~~~

``make two_sram_views`` builds the 5.0 views under ``build/two_sram/views``
from the final layout, with the names of the 1.0 views, and runs the same
view checks on them. In the development run the check passed 11 of 11 items
on the layout views, 12 of 12 in each mode and 30 of 30 in the port timing
comparison, and both of its cases were rejected. No target compares the
views with those of 1.3 or 4.0, since the outline is new.

.. list-table:: Views of release 5.0 against release 4.0
   :header-rows: 1

   * - View
     - Against 4.0
     - What you do
   * - ``piave_sync.lef``
     - new outline of 1,542.24 by 1,156.68 um, new pin positions and 40
       supply straps of each net
     - place the block again and route to its new pins and straps
   * - ``piave_sync_func.sdc``, ``piave_sync_shift.sdc``
     - written from the same constraints, with the same clocks and budgets
     - take them with the other views
   * - ``piave_sync.gds``
     - new layout with the two 1024 x 64 macros
     - take it again, for the chip's GDS, DRC and LVS
   * - ``piave_sync.v``
     - the same ports and registers, with two macro instances instead of
       four, a new clock tree, new scan order and a new spare set
     - take it again, for the chip's netlist, LVS, simulation and scan
       patterns, with the kit's 1024 x 64 model
   * - ``piave_sync_slow.spef``, ``_typ``, ``_fast``
     - new parasitics
     - take them again, with the netlist, for flat timing
   * - ``piave_sync_func_*.lib``, ``piave_sync_shift_*.lib``
     - new timing at the ports, to the same budgets, written with the kit's
       1024 x 64 Liberty views
     - take them again for the chip's timing

The spare set is designed in as in 4.0, with 26 clusters (:doc:`floorplan`,
section Two-SRAM derivative). In the development run 3 of its 328 tie nets
carry a Metal3 jog, which stands open as in 2.0 to 4.0.

Taking release 5.1
------------------

Release 5.1 is release 5.0 with three faults at the ports mended, and you
take it in place of 5.0. Its outline, pin positions, supply straps, macros,
clocks, modes, latencies in cycles and port budgets are those of 5.0, and
its LEF abstract is equal to the 5.0 abstract. The sections on 5.0 hold for
it, with the figures below. :doc:`interface` and :doc:`specification`
describe 5.1.

.. list-table:: What changes at the ports from 5.0 to 5.1
   :header-rows: 1

   * - Change
     - 5.0
     - 5.1
     - What you do
   * - field-sync sequences
     - PN511 and PN63 started 13 and 12 symbols before those of ATSC A/53,
       so ``eq_field_odd`` and ``STATUS`` bit 3 were 0 on every field of an
       A/53 signal
     - A/53's sequences. Field sync is found with the last PN511 symbol,
       and ``eq_field_odd`` is 1 on the fields whose middle PN63 is sent as
       generated.
     - nothing, unless your software worked around the old parity
   * - ``TIMING_GAIN`` reset value
     - 0x0063, at which the timing loop does not settle
     - 0x0082
     - leave the reset value, or write 0x0082 where you wrote 0x0063
   * - read data under ``cfg_rst_n``
     - a read finished on the first two ``cfg_clk`` edges of the reset
       returned 0
     - the value read
     - nothing

You must take every view again except the abstract: the netlist, GDS,
parasitics and Liberty views come from a new layout with a new clock tree,
scan order and spare set. In the development run the nine scan chains hold
419, seven times 420 and 77 flip-flops, as in 5.0, so generate the scan
patterns again from the 5.1 netlist. The workload draws 9.501 mW, the setup
slack at the slow corner is 1.279 ns and the hold slack at the fast corner
0.073 ns. The clock reaches its sinks 1.620 ns after ``clk`` at the slow
corner, with 0.276 ns of skew and a mean arrival of 1.471 ns, in the bands of
1.0. In that run 7 of the 311 spare tie nets carry a Metal3 jog, which
stands open as in 2.0 to 5.0. The figures come from the development run
(:doc:`../runs/corrections`). The release 5.1 run on a clean clone of commit
c9a2038 rebuilt the same final DEF and ended SIGNOFF PASS
(:doc:`../runs/release`, section Release 5.1 run), so these figures are
those of the release.

Outline and pins
----------------

The LEF abstract is a block of 1,572.48 um by 1,179.36 um, the die of the
layout, with its origin at the lower-left corner. All coordinates below are in
micrometres from that corner, as in the layout's DEF and in :doc:`floorplan`.
The pin sides follow the data flow. The samples enter on the west, the stream
leaves on the east, the register port and the status outputs are on the
north, and the clocks, resets and test pins are on the south. Place the block
unrotated or mirrored. A rotation by 90 degrees would turn its vertical
TopMetal1 supply pins parallel to the horizontal TopMetal2 straps that feed
them.

Each signal pin is a rectangle 0.20 um wide that reaches 0.72 um into the
block from its edge, on Metal3 on the west and east edges and on Metal2 on the
north and south edges. Reach each pin from outside the edge on its layer,
because the abstract blocks that layer over the block. The tables give the
centre of each rectangle as the abstract of the add3f6a run draws it, from
south to north on the west and east edges and from west to east on the north
and south edges.

.. table:: Pins on the west edge, add3f6a run

   ============  ===  ======  ======  ======
   Pin           Dir  Layer   x (um)  y (um)
   ============  ===  ======  ======  ======
   ``in_i[9]``   in   Metal3  0.36    721.56
   ``in_q[8]``   in   Metal3  0.36    722.40
   ``in_q[9]``   in   Metal3  0.36    723.24
   ``in_i[8]``   in   Metal3  0.36    724.08
   ``in_q[7]``   in   Metal3  0.36    724.92
   ``in_valid``  in   Metal3  0.36    726.60
   ``in_q[6]``   in   Metal3  0.36    727.44
   ``in_q[5]``   in   Metal3  0.36    728.28
   ``in_i[6]``   in   Metal3  0.36    729.12
   ``in_q[4]``   in   Metal3  0.36    729.96
   ``in_q[3]``   in   Metal3  0.36    730.80
   ``in_q[2]``   in   Metal3  0.36    731.64
   ``in_i[7]``   in   Metal3  0.36    732.48
   ``in_i[4]``   in   Metal3  0.36    733.32
   ``in_q[1]``   in   Metal3  0.36    734.16
   ``in_q[0]``   in   Metal3  0.36    735.00
   ``in_i[5]``   in   Metal3  0.36    735.84
   ``in_i[2]``   in   Metal3  0.36    736.68
   ``in_i[3]``   in   Metal3  0.36    737.52
   ``in_i[1]``   in   Metal3  0.36    738.36
   ``in_i[0]``   in   Metal3  0.36    739.20
   ============  ===  ======  ======  ======

.. table:: Pins on the east edge, add3f6a run

   =================  ===  ======  =======  ======
   Pin                Dir  Layer   x (um)   y (um)
   =================  ===  ======  =======  ======
   ``eq_q[11]``       out  Metal3  1572.12  398.16
   ``eq_q[10]``       out  Metal3  1572.12  399.00
   ``eq_q[6]``        out  Metal3  1572.12  399.84
   ``eq_q[1]``        out  Metal3  1572.12  400.68
   ``eq_q[0]``        out  Metal3  1572.12  401.52
   ``eq_q[4]``        out  Metal3  1572.12  402.36
   ``eq_q[5]``        out  Metal3  1572.12  403.20
   ``eq_q[8]``        out  Metal3  1572.12  404.04
   ``eq_q[9]``        out  Metal3  1572.12  404.88
   ``eq_q[7]``        out  Metal3  1572.12  405.72
   ``eq_q[3]``        out  Metal3  1572.12  406.56
   ``eq_q[2]``        out  Metal3  1572.12  409.92
   ``eq_mid``         out  Metal3  1572.12  746.76
   ``eq_field_mark``  out  Metal3  1572.12  764.40
   ``eq_valid``       out  Metal3  1572.12  765.24
   ``eq_seg_mark``    out  Metal3  1572.12  766.08
   ``eq_i[10]``       out  Metal3  1572.12  771.12
   ``eq_i[7]``        out  Metal3  1572.12  771.96
   ``eq_i[11]``       out  Metal3  1572.12  772.80
   ``eq_i[4]``        out  Metal3  1572.12  773.64
   ``eq_i[1]``        out  Metal3  1572.12  774.48
   ``eq_i[6]``        out  Metal3  1572.12  775.32
   ``eq_i[5]``        out  Metal3  1572.12  776.16
   ``eq_i[0]``        out  Metal3  1572.12  777.00
   ``eq_i[2]``        out  Metal3  1572.12  777.84
   ``eq_i[9]``        out  Metal3  1572.12  778.68
   ``eq_i[3]``        out  Metal3  1572.12  779.52
   ``eq_i[8]``        out  Metal3  1572.12  780.36
   ``eq_field_odd``   out  Metal3  1572.12  784.56
   =================  ===  ======  =======  ======

.. table:: Pins on the north edge, add3f6a run

   ==================  ===  ======  ======  =======
   Pin                 Dir  Layer   x (um)  y (um)
   ==================  ===  ======  ======  =======
   ``reg_wdata[0]``    in   Metal2  506.88  1179.00
   ``reg_wdata[1]``    in   Metal2  507.84  1179.00
   ``reg_wdata[13]``   in   Metal2  508.80  1179.00
   ``reg_wdata[14]``   in   Metal2  516.48  1179.00
   ``reg_wdata[6]``    in   Metal2  517.44  1179.00
   ``reg_wdata[15]``   in   Metal2  518.40  1179.00
   ``reg_wdata[12]``   in   Metal2  519.36  1179.00
   ``reg_wdata[11]``   in   Metal2  520.32  1179.00
   ``reg_wdata[10]``   in   Metal2  521.28  1179.00
   ``reg_wdata[9]``    in   Metal2  522.24  1179.00
   ``reg_wdata[8]``    in   Metal2  528.00  1179.00
   ``reg_wdata[5]``    in   Metal2  538.56  1179.00
   ``reg_rdata[13]``   out  Metal2  549.12  1179.00
   ``reg_rdata[15]``   out  Metal2  550.08  1179.00
   ``reg_rdata[11]``   out  Metal2  553.92  1179.00
   ``reg_rdata[9]``    out  Metal2  559.68  1179.00
   ``reg_rdata[10]``   out  Metal2  560.64  1179.00
   ``reg_write``       in   Metal2  561.60  1179.00
   ``reg_rdata[8]``    out  Metal2  562.56  1179.00
   ``reg_rdata[14]``   out  Metal2  563.52  1179.00
   ``reg_rdata[12]``   out  Metal2  564.48  1179.00
   ``reg_addr[0]``     in   Metal2  565.44  1179.00
   ``reg_rdata[4]``    out  Metal2  572.16  1179.00
   ``reg_req``         in   Metal2  573.12  1179.00
   ``reg_addr[2]``     in   Metal2  574.08  1179.00
   ``reg_rdata[7]``    out  Metal2  575.04  1179.00
   ``reg_addr[7]``     in   Metal2  576.00  1179.00
   ``reg_addr[3]``     in   Metal2  576.96  1179.00
   ``reg_rdata[6]``    out  Metal2  577.92  1179.00
   ``reg_addr[1]``     in   Metal2  578.88  1179.00
   ``reg_rdata[5]``    out  Metal2  579.84  1179.00
   ``reg_wdata[7]``    in   Metal2  580.80  1179.00
   ``reg_rdata[2]``    out  Metal2  581.76  1179.00
   ``reg_addr[6]``     in   Metal2  583.68  1179.00
   ``reg_wdata[2]``    in   Metal2  584.64  1179.00
   ``reg_addr[4]``     in   Metal2  585.60  1179.00
   ``reg_addr[5]``     in   Metal2  586.56  1179.00
   ``reg_wdata[3]``    in   Metal2  587.52  1179.00
   ``reg_wdata[4]``    in   Metal2  588.48  1179.00
   ``reg_rdata[1]``    out  Metal2  589.44  1179.00
   ``reg_rdata[3]``    out  Metal2  590.40  1179.00
   ``reg_rdata[0]``    out  Metal2  591.36  1179.00
   ``reg_ack``         out  Metal2  601.92  1179.00
   ``sts_overrun``     out  Metal2  605.76  1179.00
   ``sts_seg_lock``    out  Metal2  648.00  1179.00
   ``sts_field_lock``  out  Metal2  648.96  1179.00
   ==================  ===  ======  ======  =======

.. table:: Pins on the south edge, add3f6a run

   ===============  ===  ======  ======  ======
   Pin              Dir  Layer   x (um)  y (um)
   ===============  ===  ======  ======  ======
   ``scan_in[0]``   in   Metal2  448.32  0.36
   ``scan_out[0]``  out  Metal2  457.92  0.36
   ``scan_in[1]``   in   Metal2  467.52  0.36
   ``scan_out[1]``  out  Metal2  477.12  0.36
   ``scan_in[2]``   in   Metal2  486.72  0.36
   ``scan_out[2]``  out  Metal2  496.32  0.36
   ``scan_in[3]``   in   Metal2  505.92  0.36
   ``scan_out[3]``  out  Metal2  515.52  0.36
   ``scan_in[4]``   in   Metal2  525.12  0.36
   ``scan_out[4]``  out  Metal2  534.72  0.36
   ``scan_in[5]``   in   Metal2  544.32  0.36
   ``scan_out[5]``  out  Metal2  553.92  0.36
   ``scan_in[6]``   in   Metal2  563.52  0.36
   ``scan_out[6]``  out  Metal2  573.12  0.36
   ``scan_in[7]``   in   Metal2  582.72  0.36
   ``scan_out[7]``  out  Metal2  592.32  0.36
   ``scan_in[8]``   in   Metal2  601.92  0.36
   ``scan_out[8]``  out  Metal2  611.52  0.36
   ``test_mode``    in   Metal2  621.12  0.36
   ``scan_en``      in   Metal2  630.72  0.36
   ``rst_n``        in   Metal2  640.32  0.36
   ``cfg_rst_n``    in   Metal2  649.92  0.36
   ``cfg_clk``      in   Metal2  659.52  0.36
   ``clk``          in   Metal2  669.12  0.36
   ===============  ===  ======  ======  ======

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The SRAM
array supply is joined to ``VDD`` inside. The supply pins are the block's
vertical TopMetal1 straps, which run over the full core height. Each ``VDD``
strap lies 18.9 um east of a ``VSS`` strap.

.. list-table:: Supply pins of the LEF abstract, add3f6a run
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Pitch
     - Centres at x (um)
     - Extent in y (um)
   * - ``VDD``
     - 41
     - 2.2 um
     - 37.8 um
     - 42.58 to 1,554.58
     - 7.34 to 1,172.02
   * - ``VSS``
     - 41
     - 2.2 um
     - 37.8 um
     - 23.68 to 1,535.68
     - 6.93 to 1,172.43 for the 18 straps up to x = 666.28, 7.34 to 1,172.02
       for the other 23

Your TopMetal2 straps run horizontally across the block. Join them to the
block with a TopVia2 array at each crossing of a TopMetal2 strap with a
TopMetal1 pin of the same net. These crossings are the block's feed points.

The IR check of sign-off takes the supply as ideal at assumed feed points. It
assumes that your ``VDD`` and ``VSS`` straps each cross the block at a pitch
of 302.4 um, which gives four rows of feed points per net over its height.
``scripts/power_sources.py`` reads the straps from the final layout, puts the
first row half a pitch above their lower end, and writes the points into the
sign-off configuration, 164 for each net.

.. list-table:: Assumed feed points, straps of the add3f6a run
   :header-rows: 1

   * - Net
     - Points
     - Rows at y (um)
   * - ``VDD``
     - 41 straps, 4 rows
     - 158.54, 460.94, 763.34, 1,065.74
   * - ``VSS``
     - 41 straps, 4 rows
     - 158.13, 460.53, 762.93, 1,065.33

The rows stand for a pitch, not for real positions, since a ``VDD`` and a
``VSS`` strap cannot share a row. You must confirm these feed points against
your grid. If your straps of one net are further apart than 302.4 um, or miss
any of the 41 straps, the check must be run again with your crossings.

Static drop adds up across the levels. The block must hold its drop, from the
feed points to any cell, within 3% of the supply on each rail, and your drop
up to the feed points must fit in what the chip's limit leaves after the
block's figure. Sign-off measures the drop at the typical corner with the
power of the testbench's workload run. In the add3f6a run
(:doc:`../runs/signoff`) the worst drop was 0.34 mV, 0.029% of 1.2 V. The
SRAMs enter that figure through their abstract and their typical Liberty view
alone, so their share is an estimate, and the drop inside them is not
analysed.

Routing over the block
----------------------

The abstract blocks Metal1 to TopMetal1 over the whole block, and your router
can use only TopMetal2 above it. TopMetal2 is free over the full area of
1,572.48 um by 1,179.36 um, and the block draws nothing on it. Below it lie the
82 TopMetal1 supply straps, on which you land the TopVia2 arrays of your
supply straps. A signal that crosses the block on TopMetal2 cannot drop a via
into it.

The block contains no metal fill. The fill stage of its layout inserts plain
filler cells into the empty row sites (57,818 in the add3f6a run) and adds no
metal and no decoupling cells. Metal fill and the density rules are left to
the chip. Fill the block's area on the merged GDS around its drawn shapes.
The block's DRC in sign-off left density out, and fill inside the block adds
capacitance that the delivered SPEF does not hold.

The layout of the add3f6a run has no antenna violation. The abstract carries
antenna figures for all 120 signal pins: the gate area and the cumulative area
ratios behind each of the 62 inputs, the diffusion area behind each of the 58
outputs, and the metal and cut areas inside the block on each layer. Your
antenna check can take the block's side of each net from them.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Inside the block
   * - ``clk``
     - 106 MHz (9.434 ns), 25 MHz in scan shift
     - insertion delay at most 2.7 ns and skew at most 0.6 ns at all
       corners, from the ``clk`` pin to the registers and SRAM clock pins
   * - ``cfg_clk``
     - 25 MHz (40 ns), asynchronous to ``clk``
     - no insertion-delay limit

``scripts/clock_arrivals.tcl`` measures the ``clk`` tree of the final layout
with extracted parasitics, over its 3,352 sinks (3,348 registers and the four
SRAM clock pins). The mean arrival is the average of each sink's midpoint
between its early and late arrival. The port registers are the 55 registers
on the ``in_*``, ``eq_*`` and ``sts_*`` paths.

.. list-table:: ``clk`` arrivals on the final layout, add3f6a run
   :header-rows: 1

   * - Corner
     - Insertion delay
     - Skew
     - Mean arrival
     - Port registers from the mean
   * - slow (1.08 V, 125 C)
     - 1.559 ns
     - 0.310 ns
     - 1.407 ns
     - 0.069 ns
   * - typical (1.20 V, 25 C)
     - 1.005 ns
     - 0.198 ns
     - 0.904 ns
     - 0.047 ns
   * - fast (1.32 V, -40 C)
     - 0.673 ns
     - 0.128 ns
     - 0.606 ns
     - 0.030 ns

The port registers are held within 0.25 ns of the mean arrival at each
corner. In the block's sign-off each port budget counts from the mean clock
arrival at the block's registers on the routed tree. Setup uncertainty is 3%
of the period (0.283 ns on ``clk`` and 1.2 ns on ``cfg_clk``), and hold
uncertainty is 50 ps. Each input is driven by an ``sg13g2_buf_4`` and each
output carries 20 fF.

.. list-table:: Port budgets, functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum delay
     - Minimum delay
     - What the neighbour sees
   * - ``in_valid``, ``in_i``, ``in_q``
     - ``clk``
     - input 3.8 ns
     - input 0
     - new data may reach the pin from 0 to 3.8 ns after the mean arrival of
       the launching edge
   * - ``eq_*``
     - ``clk``
     - output 4.7 ns
     - output -0.30 ns
     - data change no earlier than 0.30 ns after the mean arrival and are
       valid by 4.45 ns after it
   * - ``sts_*``
     - ``clk``
     - output 5.0 ns
     - output -0.30 ns
     - data change no earlier than 0.30 ns after the mean arrival and are
       valid by 4.15 ns after it
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - input 18 ns
     - input 0
     - new data may reach the pin from 0 to 18 ns after the ``cfg_clk`` mean
       arrival
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - output 18 ns
     - output 0
     - data are valid by 20.8 ns after the ``cfg_clk`` mean arrival
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - input 3.8 ns, output 4.7 ns
     - 0
     - timed in both modes
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``cfg_clk``
     - input 3.8 ns, output 4.7 ns
     - 0
     - timed in both modes
   * - ``rst_n``, ``cfg_rst_n``
     - none
     - 9.4 ns from the pin to each register
     - no hold check
     - ``cfg_rst_n`` also takes an input delay of 3.8 ns on each clock

The scan shift constraints keep these budgets at 25 MHz on both clocks, with
a setup uncertainty of 1.2 ns, and give all outputs a minimum delay of 0.

The hand-off SDC files hold the same budgets, but they are written from the
constraints as these read before the clock tree exists. With no tree to take
a mean from, each budget there counts from the clock edge at the ``clk`` or
``cfg_clk`` pin, and the block's insertion delay enters through the Liberty
view, or through the SPEF with propagated clocks. Applied to the block alone,
the hand-off SDC is therefore stricter than the block's sign-off for output
setup and input hold, and looser for input setup and output hold, by about
the mean arrival. At the chip level, time the interfaces between the real
blocks with all clock trees propagated.

``in_*`` carry no synchronizer, so they must be driven from ``clk``.
``in_valid`` may be high at most every second cycle. A sample that follows an
accepted one in the next cycle is dropped and sets ``sts_overrun``. The
register port may be driven from any logic on ``cfg_clk`` that keeps the
four-phase handshake of :doc:`interface`, section Register port. The register
map is in the same document, section Registers.

Common clock arrival target
---------------------------

The insertion-delay limit alone does not make the three blocks agree on their
clock. Two trees of 0.9 ns and 1.6 ns at the fast corner both meet it, and a
stream output that changes 0.3 ns after the earlier clock is then taken by the
later one a cycle early. Each block on the sample path is therefore built
with its mean ``clk`` arrival inside one band at each corner.

.. list-table:: Mean ``clk`` arrival bands
   :header-rows: 1

   * - Corner
     - Lower bound
     - Upper bound
     - Width
   * - slow
     - 1.25 ns
     - 1.55 ns
     - 0.30 ns
   * - typical
     - 0.80 ns
     - 1.00 ns
     - 0.20 ns
   * - fast
     - 0.53 ns
     - 0.67 ns
     - 0.14 ns

The down-converter and the equalizer must be built to the same bands. Any two
of the blocks then differ by no more than the band width, and the widest band
sets the rules at the ports:

- Hold. The stream and status outputs (``eq_*``, ``sts_*``) change no earlier
  than 0.30 ns after the block's mean arrival. The constraints give them a
  minimum output delay of -0.30 ns. The inputs keep a minimum input delay of
  0, because the down-converter holds its outputs by the same rule.
- Setup. The band width is taken from the slack between the two blocks'
  budgets, out of the 9.434 ns period. The stream is valid 4.45 ns after this
  block's mean arrival (output budget 4.7 ns), so the equalizer's input
  budget for ``eq_*`` must be at least 4.75 ns, wires aside. The sample input
  expects data 3.8 ns after this block's mean arrival (input budget 3.8 ns),
  so the down-converter's outputs must be valid 3.5 ns after its mean arrival.

The bands assume that the chip's clock reaches the ``clk`` pins of the three
blocks at the same time. Any skew between those pins comes on top.

The layout measures the mean twice. The clock tree stage estimates it from the
placement and adds buffers in the trunk, just ahead of the root buffer, until
all corners reach their lower bound, and it stops if a corner lies above its
upper bound. The placement estimate reads 0.1 to 0.17 ns above the extracted
routed tree. The stage therefore judges the estimate less an excess of 0.17 ns
slow, 0.14 ns typical and 0.12 ns fast. ``scripts/clock_arrivals.tcl`` then
judges the extracted final layout.

.. list-table:: Mean ``clk`` arrival, add3f6a run
   :header-rows: 1

   * - Corner
     - Placement estimate
     - Judged before routing
     - Final layout, extracted
     - Band
   * - slow
     - 1.574 ns
     - 1.404 ns
     - 1.407 ns
     - 1.25 to 1.55 ns
   * - typical
     - 1.040 ns
     - 0.900 ns
     - 0.904 ns
     - 0.80 to 1.00 ns
   * - fast
     - 0.729 ns
     - 0.609 ns
     - 0.606 ns
     - 0.53 to 0.67 ns

The clock tree stage of the add3f6a run added no trunk buffer.

Timing views against the flat layout
------------------------------------

The views check times the block's ports at each corner under the hand-off
functional SDC without its driving cells. It does so once on the flat layout,
with the corner's SPEF and the kit's cell and SRAM Liberty views, and once on
the block's functional Liberty view placed in a wrapper. For each interface it
takes the worst port for setup and for hold, and it requires the two results
to agree within 10 ps. In the add3f6a run all 30 figures agreed within 3 ps.

.. table:: Timing views against the flat layout, slack in ns, add3f6a run

   =======  =================  =====  ==================  ======  =======  ==========
   Corner   Ports              Check  Worst port            Flat  Liberty  Difference
   =======  =================  =====  ==================  ======  =======  ==========
   slow     ``in_*``           setup  ``in_valid``         5.534    5.534       0.000
   slow     ``in_*``           hold   ``in_i[3]``         -0.956   -0.956       0.000
   slow     ``eq_*``           setup  ``eq_q[1]``          1.115    1.112      -0.003
   slow     ``eq_*``           hold   ``eq_mid``           2.358    2.358       0.000
   slow     ``sts_*``          setup  ``sts_seg_lock``     0.874    0.872      -0.002
   slow     ``sts_*``          hold   ``sts_field_lock``   2.419    2.418      -0.001
   slow     ``reg_*`` inputs   setup  ``reg_wdata[13]``   20.661   20.661       0.000
   slow     ``reg_*`` inputs   hold   ``reg_addr[7]``     -0.480   -0.480       0.000
   slow     ``reg_*`` outputs  setup  ``reg_rdata[1]``    19.087   19.087       0.000
   slow     ``reg_*`` outputs  hold   ``reg_rdata[2]``     1.320    1.320       0.000
   typical  ``in_*``           setup  ``in_valid``         5.497    5.497       0.000
   typical  ``in_*``           hold   ``in_i[3]``         -0.627   -0.627       0.000
   typical  ``eq_*``           setup  ``eq_q[1]``          2.366    2.363      -0.003
   typical  ``eq_*``           hold   ``eq_mid``           1.344    1.344       0.000
   typical  ``sts_*``          setup  ``sts_seg_lock``     2.134    2.133      -0.001
   typical  ``sts_*``          hold   ``sts_field_lock``   1.336    1.336       0.000
   typical  ``reg_*`` inputs   setup  ``reg_wdata[13]``   20.741   20.741       0.000
   typical  ``reg_*`` inputs   hold   ``reg_addr[7]``     -0.318   -0.319      -0.001
   typical  ``reg_*`` outputs  setup  ``reg_rdata[1]``    19.745   19.745       0.000
   typical  ``reg_*`` outputs  hold   ``reg_rdata[2]``     0.790    0.789      -0.001
   fast     ``in_*``           setup  ``in_valid``         5.466    5.466       0.000
   fast     ``in_*``           hold   ``in_i[3]``         -0.429   -0.429       0.000
   fast     ``eq_*``           setup  ``eq_q[1]``          3.070    3.068      -0.002
   fast     ``eq_*``           hold   ``eq_mid``           0.780    0.780       0.000
   fast     ``sts_*``          setup  ``sts_seg_lock``     2.855    2.854      -0.001
   fast     ``sts_*``          hold   ``sts_field_lock``   0.751    0.751       0.000
   fast     ``reg_*`` inputs   setup  ``reg_wdata[13]``   20.785   20.785       0.000
   fast     ``reg_*`` inputs   hold   ``reg_addr[7]``     -0.234   -0.234       0.000
   fast     ``reg_*`` outputs  setup  ``reg_rdata[1]``    20.118   20.117      -0.001
   fast     ``reg_*`` outputs  hold   ``reg_rdata[2]``     0.501    0.501       0.000
   =======  =================  =====  ==================  ======  =======  ==========

The negative hold slack at the ``in_*`` and ``reg_*`` inputs comes from the
hand-off SDC, not from the block. Its minimum input delay of 0 counts from the
clock edge at the block's pin, while the registers behind these inputs are
clocked well after that edge. At the slow corner the register that takes
``in_i[3]`` is clocked 1.377 ns after the edge at ``clk``, and the one that
takes ``reg_addr[7]`` 0.881 ns after the edge at ``cfg_clk`` (timing report of
the add3f6a layout). A neighbour also launches its data through a clock tree,
and they change correspondingly later. The block needs the following minimum
input delay, counted from the edge at its pin, which is the hold slack of the
table above negated.

.. list-table:: Minimum input delay needed at the pin, add3f6a run
   :header-rows: 1

   * - Corner
     - ``in_*`` from ``clk``
     - ``reg_*`` from ``cfg_clk``
   * - slow
     - 0.956 ns
     - 0.480 ns
   * - typical
     - 0.627 ns
     - 0.319 ns
   * - fast
     - 0.429 ns
     - 0.234 ns

A down-converter built to the same arrival band holds its outputs 0.30 ns past
its mean arrival, which is no earlier than 1.55, 1.10 and 0.83 ns after the
edge at its ``clk`` pin. It meets these figures with at least 0.40 ns to
spare when both ``clk`` pins see the same edge. The logic that drives the
register port has no band, and its data must not change earlier than the
``reg_*`` figures after the ``cfg_clk`` edge at this block's pin.

The functional views give a clock-to-output, from the ``clk`` pin over the 40
outputs on ``clk``, of 2.166 to 3.072 ns at slow, 1.331 to 1.920 ns at typical
and 0.872 to 1.272 ns at fast (views check, add3f6a run).

All figures above rest on the kit's SRAM Liberty views, through the SRAM clock
pins that load the ``clk`` tree. The SRAM has views at all three corners (slow
1.08 V and 125 C, typical 1.20 V and 25 C, fast 1.32 V and -55 C), and each
corner uses the view of that corner. None of these figures rests on a
typical-only model. Note that the fast SRAM view is characterized at -55 C,
while the fast cell corner is at -40 C.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low. ``rst_n`` resets the core,
configuration included, and ``cfg_rst_n`` resets the register port and the
core side of its handshake while the core keeps running. What each does at
the ports, and the rules for holding and releasing them, are in
:doc:`interface`, section Resets.

``rst_n`` is asserted asynchronously and released inside through two
flip-flops of ``clk``. ``cfg_rst_n`` acts only through two-flip-flop
synchronizers, one in ``cfg_clk`` and one in ``clk``, so both clocks must run
while it is low. Hold each pin low for at least four cycles of its clock,
which is 38 ns for ``rst_n`` on ``clk`` and 160 ns for ``cfg_rst_n`` on
``cfg_clk``. Drive ``rst_n`` without glitches, because any low pulse resets
the core at once. While ``test_mode`` is 1 its synchronizer is bypassed, and
the pin acts on the registers directly.

At power-up, hold both resets low, start both clocks, and release the resets
once each clock has run for at least four cycles. The two can be released in
either order. Because some registers are cleared only by ``rst_n`` and others
only by ``cfg_rst_n``, the block is in a known state only after both have
acted with the clocks running. After power-up either reset can be asserted
alone at any time, in mid-traffic as well.

After ``rst_n`` the stream stays off until one segment has passed through the
segment delay, which takes at least 77 us (832 symbols at 10.762 Msymbol/s).
Segment and field marks follow once segment lock is reached.

Scan and test mode
------------------

Every flip-flop is on one of nine scan chains. No chain crosses a clock
domain, and no chain ends on the first stage of a synchronizer. Chain ``n``
runs from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table:: Scan chains of the final netlist, add3f6a run
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0, 2, 4 and 6
     - ``clk``
     - 418 flip-flops each
   * - 1, 3, 5 and 7
     - ``clk``
     - 419 flip-flops each
   * - 8
     - ``cfg_clk``
     - 77 flip-flops

Release 1.1 adds its nine ``FIELD_TIMEOUT`` flip-flops to chain 3, after
``u_core_regs.lock_threshold[0]``, among the other registers of the same
gated clock, so chain 3 holds 428 flip-flops in 1.1. The scan shift
simulation of the 1.1 netlist passed all 27 patterns in the 1.1 release run.

For scan shift, set ``scan_en`` and ``test_mode`` to 1, hold ``rst_n`` and
``cfg_rst_n`` high and run both clocks at 25 MHz. ``scan_en`` is also the test
enable of every clock gate, so all registers shift. For functional operation,
hold ``scan_en`` and ``test_mode`` at 0. Scan shift and functional operation
are the only modes that the block is timed in. The shift SDC and the three
shift Liberty views time the chains at 25 MHz with ``scan_en`` and
``test_mode`` held at 1, under the scan budgets above.

Scan shift loads every flip-flop with shifted data, the segment sync's phase,
position and first-pass flags included, so both resets must follow it before
functional operation. Set ``scan_en`` and ``test_mode`` to 0, then hold
``rst_n`` and ``cfg_rst_n`` low together for at least four cycles of their
clocks, because the register handshake keeps shifted state through ``rst_n``
alone. This holds for every release. In 5.0 and 5.1 scan shift can also write
macro words with arbitrary data, which the first pass after the core reset
never uses (:doc:`specification`, section Two-SRAM derivative).

In the add3f6a run (:doc:`../runs/signoff`) the scan shift simulation of the
final netlist shifted zeros, ones and an alternating pattern through each
chain at 25 MHz, and all 27 patterns passed.

The RTL ties ``scan_out`` low, and the chains exist only in the netlist. A
chip-level simulation on the RTL therefore sees 0 on ``scan_out``. The SRAMs'
BIST ports are tied off inside, and no memory test from outside reaches them.

Delivered views
---------------

``make views`` builds the hand-off views under ``build/views`` from the final
layout and checks them.

.. list-table::
   :header-rows: 1

   * - File
     - Contents and how it is made
   * - ``piave_sync.gds``
     - the merged GDS of the final layout, with the SRAM layouts, copied
   * - ``piave_sync.v``
     - the final netlist with the scan chains stitched, copied
   * - ``piave_sync.lef``
     - the abstract written from the final layout, 1,572.48 by 1,179.36 um,
       with 120 signal pins carrying antenna figures, and ``VDD`` and ``VSS``
       on TopMetal1 (41 straps each, 37.8 um apart). Metal1 to TopMetal1 are
       blocked over the whole block.
   * - ``piave_sync_slow.spef``, ``_typ``, ``_fast``
     - parasitics of the final layout. The typical file is extracted with
       the platform's rules, which are nominal only. The slow and fast files
       scale all capacitances by 1.12 and 0.88 and keep the resistance as
       extracted, as sign-off does.
   * - ``piave_sync_func.sdc``, ``piave_sync_shift.sdc``
     - the constraints of the functional and the scan shift mode, each written
       in a separate session, with the budgets counted from the clock edge at
       the pin
   * - ``piave_sync_func_slow.lib``, ``_typ``, ``_fast``
     - functional timing views, each written with only that corner's cell and
       SRAM Liberty loaded, from the final layout with that corner's SPEF
       and the functional constraints without driving cells
   * - ``piave_sync_shift_slow.lib``, ``_typ``, ``_fast``
     - scan shift timing views, written in the same way from the shift
       constraints, with ``scan_en`` and ``test_mode`` held at 1

The check compares the views with the final layout. The GDS must be the
merged GDS byte for byte, the netlist and the abstract must have the layout's
120 ports with their directions, and each abstract pin must have the layer and
shape that the layout's DEF gives it. The supply pins must lie on TopMetal1,
and the three SPEF files must hold the same nets, with the most capacitance
at slow. Each Liberty view must read with all ports, the fast views' clock
to output and minimum periods must lie below the slow views', and each mode's
SDC must read onto its views with both clocks and bound all ports of that
mode's interfaces. Two cases show that the check can fail.
``tests/cases/views_moved_pin.sh`` moves ``in_i[0]`` one Metal3 track in a
copy of the abstract, which the check must reject on that pin alone.
``tests/cases/views_port_timing_wrong_corner.sh`` times the fast corner on the
slow view, which the port timing comparison must reject. In the add3f6a run
the check passed 11 of 11 items on the layout views and 12 of 12 in each mode,
the port timing comparison 30 of 30, and both cases were rejected as they
must be.

Each Liberty view leaves out the ``set_max_delay`` bounds between ``clk`` and
``cfg_clk``. The register port's crossing inside the block is timed only by
the block's sign-off.

What was not checked
--------------------

The block's sign-off cannot see the chip around it. The following were not
checked:

- the neighbours' clock trees, their mean arrival against the bands, and the
  skew of the chip's clock between the ``clk`` pins of the three blocks
- the feed points, which are assumed, and your drop up to them
- dynamic drop and electromigration on the supply straps, since only the
  static drop was analysed
- metal fill and density, at the block and at the chip
- antennas of the nets that the chip adds to the block's pins, and the
  diodes these may need
- LVS and DRC of the chip with the block in place
- the inside of the SRAMs, which DRC, LVS and the IR check see only as the
  kit's black boxes
- the shift Liberty views against the flat layout, since only the functional
  views are compared
- the capture cycle of a scan test, with ``test_mode`` at 1 and ``scan_en`` at
  0, which is not a timed mode
- a chip-level simulation of the netlist
