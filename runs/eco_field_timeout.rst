Field-lock timeout ECO
======================

Release 1.1 adds the ``FIELD_TIMEOUT`` register (0x15) to the routed 1.0
layout as a functional ECO. The RTL, model and bench changes are the patches
in ``eco/field_timeout``, which make applies to a copy in
``build/eco/field_timeout/src``. ``make eco`` synthesizes that copy with the
1.0 synthesis script and runs ``flow/functional_eco.tcl`` on the final 1.0
database (``build/layout/final.odb``), then the final views, the GDS, the
measurements and the hand-off views of the changed layout. The figures below
come from the layout of commit a423d34, which later commits left unchanged,
and its sign-off run with ``signoff/piave_sync_field_timeout.toml``, called
the a423d34 run.

How the change is made
----------------------

The stage reads the resynthesized netlist and the list of changed registers
in ``eco/field_timeout/registers.txt``: the wrap count
``u_field_sync.wraps_since_field``, which now saturates at 511, field lock,
the low nine bits of the read data, and the nine new ``FIELD_TIMEOUT`` bits.
It walks the fan-in cone of each register back to registers and ports in the
new netlist, and copies every gate of it under the prefix ``eco_ft_``, unless
a start cell of the same cell type, in any size, already computes the gate
from the same signals. Each changed register then takes its data input from
its new cone. Register names are kept, so the new flops are named as in the
netlist. The gates that nothing reads any more are swept.

The new cells are placed at the mean of what they connect to and legalized
with every start cell locked. Each new flop goes on the nearest bank-clock
leaf of its siblings that has room under the kit's fanout limit of 8, is
placed beside that leaf's driver, and takes the reset and scan-enable nets of
its nearest sibling. The nine flops are spliced into scan chain 3 after
``u_core_regs.lock_threshold[0]``, the chain flop nearest their centre. That
chain holds the other configuration registers of the same gated bank clock,
so the chain stays in one clock domain with no lockup latch, and it grows
from 419 to 428 flops. New loads that would break the fanout limit move to
another net of the signal's buffer tree, and nets that lead to an output port
get a buffer for the new loads. Every touched net loses its wires and is
routed again by the incremental global and detailed route, followed by
antenna repair, fill and supply connection.

Change
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - a423d34 run
   * - cells added
     - at most 321
     - 280: 260 copied gates, 9 flops, 11 buffers
   * - cells removed
     - at most 251
     - 137
   * - cells resized
     - 0
     - 0
   * - start cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 2,080
     - 769

The goals follow from the size of the change, before any layout. The new
netlist's cones of the changed registers hold 283 gates and the change adds
9 registers. A tenth more allows for buffers, which gives 321 cells added.
The old cones of the same registers hold 251 cells in the 1.0 layout, and no
more can be removed. The change resizes and moves nothing. The new netlist
has 3.64 signal pins a cell (93,940 pin connections on 25,794 cells), and each
pin of a cell that is added or removed can put one net in for rerouting:
3.64 times 572 cells gives 2,080 nets.

The stage's own lines:

.. code-block:: text

   cones: 283 gates to copy
   old cones: 251 cells in the start layout
   cones: 260 gates copied, 23 found in the start layout
   swept: 137 cells, 137 of them logic
   scan: 9 flops into chain 3 after u_core_regs.lock_threshold\[0\]$_DFFE_PP0P_ (position 190)
   loads: 5 new loads kept off 4 nets that lead to output ports
   loads: 18 new loads moved within their buffer trees
   placed: 280 new cells, moved at most 32.9 um by legalization
   nets: 550 to route
   antenna violations: 0
   router violations: 0

The frozen check and the goals of the a423d34 run, whose other 29 checks
passed too (its ``record`` check failed only because ``runs/signoff.csv`` had
no row for the new configuration yet, which the release run's ``--record``
wrote):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 125 s
           note: placement: frozen.except allows 137 changes
           note: clock_tree: frozen.except allows 9 changes
   frozen items: ports, pins, pin_order, outline, placement and clock_tree
     0 changes each; listed: 0 frozen.except names that match no change
   frozen figures: cells_added 280, cells_removed 137, cells_resized 0,
     cells_moved 0, nets_rerouted 769
   PASS  goals        8 of 8 items passed, 0 s

Sign-off counts 769 nets rerouted, and the stage removed the wires of 550.
The other 219 are nets whose wires the router changed on its own while it
routed the touched ones.

Paths through the changed logic
-------------------------------

``make eco_paths`` reports the worst paths into the changed registers,
extracted, at the slow corner for setup and at the fast corner for hold.

.. list-table::
   :header-rows: 1

   * - Check
     - 1.0 layout
     - 1.1 layout
   * - setup, slow
     - 3.703 ns, ``u_core_reset_sync.stage2_q`` to ``u_core_regs.core_rdata[3]``
     - 2.750 ns, ``u_core_reset_sync.stage2_q`` to ``u_core_regs.core_rdata[4]``
   * - hold, fast
     - 0.175 ns, ``u_field_sync.wraps_since_field[8]`` to itself
     - 0.181 ns, ``u_core_regs.core_rdata[7]`` to itself

The setup row was corrected during release 1.3. The report first took the
path of the first path group that the timer returned rather than the worst,
and gave 5.416 ns and 4.030 ns, both from ``u_cfg_port.held_addr[4]``. It now
takes the worst path pin by pin, and the figures above come from ``make
eco_paths`` on the same 1.0 and 1.1 layouts. The worst path starts at the core
reset synchronizer, which gates every register access, and keeps 2.75 ns.

The read path from the held address lost 1.4 ns. An address-decode gate of the start layout
(``sg13g2_nor4_1``), which the change reuses, now also drives the copied read
mux and takes 1.18 ns, and the copied mux adds ten gates. The path is a
crossing from the held register-port address, timed against the 9.4 ns
maximum delay, and keeps 4.0 ns.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 layout
     - 1.1 layout
   * - setup slack, slow (flow's extracted timing)
     - 1.168 ns
     - 1.161 ns
   * - hold slack, fast (flow's extracted timing)
     - 0.051 ns
     - 0.052 ns
   * - router, antenna and electrical violations
     - 0, 0, 0
     - 0, 0, 0
   * - design area
     - 1,045,785 um2
     - 1,047,641 um2
   * - clock insertion delay and skew, slow
     - 1.559 ns, 0.310 ns
     - 1.571 ns, 0.318 ns
   * - port registers from the mean arrival, slow
     - 0.069 ns
     - 0.065 ns
   * - scan chain 3
     - 419 flops
     - 428 flops

What failed on the way
----------------------

The first change left seven nets over the kit's fanout limit of 8
(``held_addr[1]``, four gain registers and two buffers of the reset and scan
enable trees), and the final stage refused the layout. New loads now move to
the nearest net of the signal's buffer tree that has room, and where every
net of the tree is full, a new buffer takes the new load and one old load of
the nearest net, so that net keeps its count.

Sign-off's structure check then found a combinational loop through a copied
buffer of ``timing_kp[0]``: its own input had been moved onto its output net,
which belongs to the same buffer tree. Nets below the load's own cell are no
longer candidates.

The frozen check failed on its own exception list, because the pattern
``eco_ft_*`` for the added cells matched no change. The check flags removed
start cells and new clock sinks, not added cells, so the list now holds only
those, written by ``scripts/eco_except.tcl`` from the stage's record.

The views' port timing showed ``eq_field_odd`` 0.4 ns slower than in 1.0. A
copied read-mux gate sat about 300 um along the port register's output net.
Nets that lead to an output port through buffers and delay cells now get one
new buffer beside their driver for the new loads, which brought the port
back within 18 ps of 1.0.

The copy of the core reset mux, which 1.0 had upsized to ``mux2_2``, gave
``test_mode`` a second load and changed its antenna data in the LEF. A start
cell of any size of the same cell now serves, and the LEF is the same as
1.0's.

The new flops had first been placed by their data alone, which raised the
insertion delay at the slow corner from 1.559 to 1.623 ns and the skew from
0.310 to 0.367 ns. They are now placed beside their clock leaf, at 1.571 ns
and 0.318 ns.

Checks of the stage itself: ``tests/cases/eco_unmatched_register.sh`` shows
the stage stopping on a listed register that the design lacks, and
``tests/cases/eco_stale_except.sh`` shows ``make eco`` rejecting an
exception list that lacks one removed cell.

Not checked
-----------

The stage copies whole cones and reuses a start cell only where the same cell
type reads the same signals, so most of the 260 copied gates repeat logic
that the old cones also hold. A smaller patch would need a logic comparison
of the old and new cones, which no tool here computes.
