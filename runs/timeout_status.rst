Field-timeout status bit
========================

Release 1.3 adds ``lock_timed_out``, bit 6 of ``STATUS``, set when the
``FIELD_TIMEOUT`` rule ends field lock and cleared by a write of 1 to bit 4
of ``CONTROL`` (:doc:`../doc/interface`). It is made on the routed 1.2 layout
from its spare cells, in metal and vias alone. The function is specified in
:doc:`../doc/specification`, section Field sync, and the sources change only
as patches in ``eco/timeout_status``, which make applies on top of the 1.1
patches to a copy in ``build/eco/timeout_status/src``. ``make meco`` builds
the layout, its GDS, measurements, views, inventory and mask list under
``build/eco/timeout_status``, and ``signoff/piave_sync_timeout_status.toml``
signs it off against the patched RTL and bench and the patched RTL's
synthesized netlist. The figures below come from the runs on commit 27213dd,
whose layout later commits left unchanged, and the release 1.3 run reproduced
them (:doc:`release`).

The patch as designed
---------------------

The gate-level patch is written by hand in
``eco/timeout_status/connections.tsv``, one row for each pin that it moves.
Every design net was found by query on the 1.2 netlist, which ``make
meco_nets`` (``scripts/meco_nets.py``) repeats and checks against the patch,
19 of 19 checks passing, with a case that reads the flag at 0x21. The field-lock
register's next state is ``seg_lock & (parity_check | field_lock &
~(wrap & timeout_reached))``, so the timeout ends the lock exactly when
``field_lock`` is set, ``seg_lock`` is set and the next state is clear. The
net ``eco_ft_n274`` carries that next state. The ``CONTROL`` decode
(``_04530_``) and the write strobe (``_04424_``) are the two inputs that the
overrun clear already takes. The ``STATUS`` select was found by simulating
every net that depends on the held address alone over all 256 addresses:
``eco_ft_n39`` is the only one true at 0x20 alone. Read-data bit 6 is the
OAI21 ``eco_ft_27364``, whose inputs ``eco_ft_n142`` and ``eco_ft_n143`` are
the two halves of the old bit-6 read mux, both 0 at 0x20 whatever the
registers hold, so a 2:1 mux in the second input gives the flag at 0x20 and
the old value elsewhere.

.. list-table:: Spares used, from ``make meco_plan`` before the run
   :header-rows: 1
   :widths: 20 10 34 28 8

   * - Spare
     - Function
     - Inputs
     - Output
     - Longest new span (um)
   * - ``spare_c06_nor2_0``
     - NOR2
     - A ``_24460_`` (``seg_lock`` inverted), B ``eco_ft_n274``
       (``field_lock`` next state)
     - ``lock_timeout_falling`` to ``spare_c06_nand2_1``/B
     - 183.6
   * - ``spare_c06_nand2_1``
     - NAND2
     - A ``net2879`` (``field_lock``), B ``lock_timeout_falling``
     - ``lock_timeout_n``, the set term inverted
     - 149.4
   * - ``spare_c06_nand2_0``
     - NAND2
     - A ``_04530_`` (address 0x10), B ``_04424_`` (write strobe)
     - ``control_write_n``
     - 250.8
   * - ``spare_c06_o21ai_0``
     - OAI21
     - A1 ``control_write_n``, A2 ``_04802_`` (write data bit 4
       inverted), B1 ``u_core_regs.lock_timed_out``
     - ``lock_timed_out_kept_n``, the hold term inverted
     - 189.9
   * - ``spare_c06_nand2_2``
     - NAND2
     - A ``lock_timeout_n``, B ``lock_timed_out_kept_n``
     - ``lock_timed_out_next`` to the flop's D
     - 179.7
   * - ``spare_c17_sdfrbp_0``
     - scan flop
     - D ``lock_timed_out_next``, CLK ``clknet_leaf_42_clk``, RESET_B
       ``net2487``, SCE ``net984``, SCD ``net2879``
     - ``u_core_regs.lock_timed_out`` to the OAI21, the mux and the scan
       input of ``u_field_sync.g_phase[0].detected``
     - 290.0 (clock)
   * - ``spare_c06_mux2_0``
     - 2:1 mux
     - A0 ``eco_ft_n143``, A1 ``u_core_regs.lock_timed_out``, S
       ``eco_ft_n39`` (address 0x20)
     - ``status_read_6`` to ``eco_ft_27364``/A2
     - 226.7

The span is the Manhattan distance from a net's driver to each pin that the
patch moves onto it. The longest, 290.0 um from the leaf buffer of
``clknet_leaf_42_clk`` to the flop's clock pin, lies within the 350 um bound
of :doc:`../doc/floorplan`, so no spare buffer is needed. The set wins over
the clear because the flop's next state is the NAND of the inverted set and
hold terms.

The flop is a full member of the design. Its clock leaf,
``clknet_leaf_42_clk``, had 4 register sinks and now has 5. It is a leaf of
the ungated ``clk`` tree, whose sinks arrive within 0.015 ns of the flop's
scan neighbours. Its reset, ``net2487``, is the core-reset buffer that
resets ``field_lock`` and drove 6 pins, now 7. Its scan enable, ``net984``,
is the scan-enable buffer of ``field_lock`` and drove 7 pins, now 8, the
fanout limit. It is stitched into scan chain 4 between
``u_field_sync.field_lock`` and ``u_field_sync.g_phase[0].detected``, so
chain 4 grows from 418 to 419 flops. The patch's 24 nets are the 17 nets of
1.2 that gain or lose a pin, six of them tie nets that lose the used spares'
inputs, and 7 new nets. That number is the goal on ``nets_rerouted``.

How the change is made
----------------------

``flow/metal_eco.tcl`` reads the 1.2 final DEF, moves the pins, checks every
net's driver, fanout and span, turns the 31,702 other routed nets into
special wiring, which the router only avoids, and routes the 24 patch nets on
Metal1 to Metal5. Antennas are cured by metal bridges alone, so that no diode
or repeater adds a base cell. ``flow/metal_eco_splice.tcl`` takes the patch
nets from that session into the 1.2 DEF, reads the result, keeps the
dont_touch mark on every spare and tie net that the patch leaves, checks
placement, supplies, antennas and the router's rules, compares every cell
and every other net with 1.2, and writes the scan chains. No fill cell is
touched. The final stage then extracts and times the layout as in every
release.

.. code-block:: text

   patch: 28 pin moves
   patch: 7 new nets (lock_timeout_falling, lock_timeout_n, control_write_n, u_core_regs.lock_timed_out, lock_timed_out_kept_n, lock_timed_out_next, status_read_6)
   patch: 7 spares used (spare_c06_nor2_0, spare_c06_nand2_1, spare_c06_nand2_0, spare_c06_o21ai_0, spare_c06_nand2_2, spare_c17_sdfrbp_0, spare_c06_mux2_0)
   distance: longest new span 290.0 um over 24 patch nets (bound 350 um)
   held: 31702 nets as 454470 special shapes, 17 patch nets unrouted
   router violations: 0
   layers: patch wiring on Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
   splice: 17 patch nets replaced and 7 added in build/eco/timeout_status/layout/25_patch_spliced.def
   marked: 995 spare cells and tie nets dont_touch, 13 used by the patch left free
   antenna violations: 0
   router violations: 0
   cells: 0 of 86721 start cells added, removed, resized or moved
   nets: 17 patch nets changed, 0 other start nets changed, of 31755
   scan: spare_c17_sdfrbp_0 follows u_field_sync.field_lock$_DFFE_PP0P_ in chain 4

The new wiring is 4,007 um with 264 vias. The router's antenna check found
one violation on the global routes and cured it with one jumper to a higher
layer, so no diode was needed.

Frozen layout and goals
-----------------------

The ``[frozen]`` table starts at the 1.2 final DEF and keeps ``ports``,
``pins``, ``pin_order``, ``outline``, ``placement``, ``base_layers``,
``netlist``, ``logic`` and ``clock_tree``. Its ``layers`` are TopVia1,
TopMetal1, TopVia2 and TopMetal2: the patch nets lay on Metal1 to Metal5 in
1.2 and are routed there again, so those layers change, and the layers above
Metal5 hold the power grid's straps and 1.2 signal wiring that no patch net
touches. TopMetal2 carries nothing in this block. The ``except`` list names
the seven spares, the OAI21 whose input moves to the mux, the chain-4 flop
whose scan input moves, and ``u_core_regs.core_rdata[6]``, whose next state
gains the flag. Without the last, the first frozen run failed on ``logic``:

.. code-block:: text

   fail logic: 1 changes: u_core_regs.core_rdata[6] (its logic differs from spare_c06_mux2_0.X on)

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Result
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 24
     - 24

Equivalence
-----------

Sign-off's ``equiv`` proves the final netlist, with its 569 unused spares,
equal to the patched RTL's synthesized netlist, and ``rtl`` compares it with
the patched RTL. The flop ``spare_c17_sdfrbp_0`` is the RTL's register
``u_core_regs.lock_timed_out``. Its output net carries that name, and both
checks match renamed registers by their function, so no mapping file is
needed. The first ``equiv`` run on the 1.3 layout passed 6 of 6 items in
15 s.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 layout
     - 1.3 layout
   * - setup slack, slow (flow's extracted timing)
     - 1.159 ns
     - 1.159 ns
   * - hold slack, fast (flow's extracted timing)
     - 0.053 ns
     - 0.053 ns
   * - worst setup into the touched registers, slow, func
     - 2.766 ns (``core_rdata[6]``)
     - 2.685 ns (the new flop, from ``field_timeout[2]``)
   * - setup into ``field_lock``, slow, func
     - 3.692 ns
     - 3.261 ns
   * - worst hold into the touched registers, fast, func
     - 0.151 ns
     - 0.151 ns
   * - hold into the scan inputs, fast, shift
     - 0.149 ns (``core_rdata[6]``)
     - 0.150 ns; the new flop 0.255 ns, the next flop 0.179 ns
   * - clock insertion delay and skew, slow
     - 1.571 ns, 0.318 ns
     - 1.574 ns, 0.320 ns
   * - arrival of ``clknet_leaf_42_clk``'s registers, slow, late
     - 1.435 ns
     - 1.446 ns
   * - scan chain 4
     - 418 flops
     - 419 flops, 27 of 27 shift patterns on all chains
   * - placed cells
     - 29,706
     - 29,706
   * - worst port of each interface in the timing views
     -
     - within 0.001 ns of 1.2

Sign-off figures of the 1.2 and 1.3 layouts, from the release 1.3 run:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 layout
     - 1.3 layout
   * - setup and hold slack, sign-off
     - 1.295 ns, 0.075 ns
     - 1.295 ns, 0.075 ns
   * - power at the typical corner, workload run
     - 11.220 mW
     - 11.229 mW
   * - leakage
     - 8.008 uW
     - 8.008 uW
   * - static IR drop
     - 0.0288%
     - 0.0288%
   * - routed wire
     - 1,069,518 um, 217,920 vias
     - 1,070,907 um, 217,944 vias

The frozen check and the goals in that run:

.. code-block:: text

   PASS  frozen       14 of 14 items passed, 190 s
           note: netlist: frozen.except allows 9 changes
           note: logic: frozen.except allows 3 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  goals        8 of 8 items passed, 0 s

with the figures ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized``
0, ``cells_moved`` 0 and ``nets_rerouted`` 24.

Mask list
---------

``make meco_masks`` compares the 1.2 and 1.3 GDS layer by layer: the placed
library cells and each cell's drawing, then the top cell's wiring with its
vias. Nine layers differ, and ``scripts/mask_check.py`` checks that they are
exactly the metal and via layers that the configuration does not freeze.

.. code-block:: text

   masks: 86721 placed library cells compared
   masks: 107 library cells compared
   masks: 9 of 22 layers differ; wrote build/eco/timeout_status/layout/mask_layers.tsv
   masks to order again: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5
   masks kept: 13 layers, frozen ones TopMetal1, TopMetal2, TopVia1, TopVia2
   PASS the mask list agrees with the frozen layers

A case adds Metal4 to the frozen layers and shows the check failing.

What failed on the way
----------------------

The route and the splice passed at the first run. The first plan measured
each net's longest span from its driver to every load, old ones included, and
stopped on ``net2879`` and ``_24460_``, whose 1.2 loads already lay 414 um
and 362 um away. The bound is for the wires that the patch adds, so the span
now counts only the moved pins.

The clock net with room nearest to ``spare_c06``, ``clknet_leaf_16_clk``
(71 um), was ruled out before the run. Its sinks are clock gates and a tree
buffer, one level up the tree, and it arrives 0.20 ns (fast) to 0.45 ns
(slow) before the register leaves, which would have cost the scan path into
the next flop that much hold. The flop was taken from ``spare_c17`` instead,
on the register leaf ``clknet_leaf_42_clk``. The 1.2 inventory had counted such
gated and upper-level nets among the leaves with room
(:doc:`../doc/design_review`, R43).

The first mask comparison counted the routed vias, which the GDS holds as
placed via cells, among the placed cells, and listed no via layer as
changed. It also left out TopMetal2 and TopVia2, which hold no shape. Vias
now count as wiring, library cells alone as placements, and every metal and
via layer of the kit is listed. The path report of the changed registers
took the first path group's path rather than the worst, which also affected
the 1.1 record (R44).

Not checked
-----------

A timeout in the same cycle as a loss of segment lock cannot occur, since
segment lock changes only a few cycles after a wrap, so the bench cannot
reach that row of the rule, and only the proofs cover it. The spare pins that
the patch leaves open (the flop's ``Q_N``) are not routed.
