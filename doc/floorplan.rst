Piave-SYNC floorplan
====================

Piave-SYNC is placed flat as one level, ``piave_sync``, on IHP SG13G2. The
samples enter on the west edge and pass through the derotator and the
interpolators in the west half. The four SRAMs stand in two columns in the
east half, with their pin edges facing a central channel that holds segment
sync, the comb, the segment delay and one of the two field-sync phases. The
stream leaves on the east edge, between the two east SRAMs.

Figures marked as the add3f6a run come from the layout of that run, built with
``FIELD_PHASES`` = 2. They are taken from its synthesis and stage logs, its
final DEF, its LEF abstract and the project's scripts on its layout (the
floorplan, clock arrival, stage balance, latency and register load checks).
That build holds no sign-off result. Figures that only sign-off gives
therefore name the whole sign-off run that gave them, which is either the
b659780 run or the earlier 9d0997f run. The outline was sized on the
synthesized netlist of the 9d0997f run. All coordinates are in micrometres
from the lower-left corner of the die, as in the DEF, and the core starts at
(10.08, 7.56).

The drawing shows the outline with the units of the add3f6a run. Each unit is
drawn where the placer put the centroid of its registers in the final layout.

.. code-block:: text

                   north: reg_*, sts_*
   1171.80 +----------------------------+-------------+---+-------------+
           | field_sync phase 0,        | u_seg_ram0  |   |u_delay_ram_i|
           | cfg_port                   | R0, pins v  |   | R0, pins v  |
    835.34 |                            +-------------+---+-------------+
    in_* ->| input_stage, core_regs,    | seg_sync, ntsc_comb,          |-> eq_*
           | derotator, NCOs, loops     | field_sync phase 1, seg_delay |
    344.02 | farrow_q                   +-------------+---+-------------+
           | farrow_i                   | u_seg_ram1  |   |u_delay_ram_q|
           |                            | MX, pins ^  |   | MX, pins ^  |
      7.56 +----------------------------+-------------+---+-------------+
         10.08                   clk  699.12    1115.76 1145.76   1562.40
             south: clocks, resets, test_mode, scan_en, scan_in, scan_out

Cell area
---------

The synthesized netlist of the add3f6a run has 25,664 standard cells and the
four SRAMs. Its 3,425 registers are all plain flip-flops with reset
(``sg13g2_dfrbp_1``, 52.6 um\ :sup:`2`), and 41 ``sg13g2_slgcp_1`` cells gate
the clocks. The floorplan stage adds up the cell sizes from the LEF and finds
395,884 um\ :sup:`2` of standard cells. Synthesis reports 395,799
um\ :sup:`2` from the Liberty areas. The table also gives the netlist of the
9d0997f run, on which the outline was sized.

.. list-table:: Synthesized netlist
   :header-rows: 1

   * - Part
     - Count, 9d0997f run
     - Area, 9d0997f run (um\ :sup:`2`)
     - Count, add3f6a run
     - Area, add3f6a run (um\ :sup:`2`)
   * - standard cells
     - 25,528
     - 394,828
     - 25,664
     - 395,884
   * - flip-flops among them
     - 3,422
     - 180,057
     - 3,425
     - 180,215
   * - SRAMs
     - 4 x 416.64 x 336.46 um
     - 560,731
     - 4 x 416.64 x 336.46 um
     - 560,731
   * - total
     -
     - 955,559
     -
     - 956,615

The registers split by unit as follows.

.. list-table:: Registers of the synthesized netlist, add3f6a run
   :header-rows: 1

   * - Units
     - Registers
   * - field-sync correlators, two phases
     - 1,458
   * - input stage, carrier path, timing NCO and loop, two Farrow datapaths
     - 726
   * - register port and register bank
     - 223
   * - segment sync
     - 286
   * - comb and segment delay
     - 726, of which 612 in the comb
   * - reset synchronizers
     - 6

In the add3f6a run the scan swap after pin placement turns all 3,425
flip-flops into ``sg13g2_sdfrbp_1`` (68.9 um\ :sup:`2`), which adds
55,929 um\ :sup:`2`. The tie cells, the clock tree and repair add the rest.
The final layout holds 28,771 standard cells with 485,054 um\ :sup:`2`,
22.5% more than the synthesized netlist. Release 1.1 adds 280 cells and
removes 137 on the same outline, placed in free rows with every 1.0 cell in
place, which gives 28,914 cells with 486,911 um\ :sup:`2`
(:doc:`../runs/eco_field_timeout`). Release 1.2 adds 792 spare and tie cells
in the same way (section Spare cells), which gives 29,706 cells with
497,318 um\ :sup:`2`.

Outline
-------

Starting utilization is the cell area of the synthesized netlist plus the
macro area, over the core area. The core is a 4:3 rectangle, so on the
netlist of the 9d0997f run

   core area = (0.39483 + 0.56073) mm\ :sup:`2` / 0.53 = 1.8029 mm\ :sup:`2`

   height = sqrt(3/4 x 1.8029 mm\ :sup:`2`) = 1,162.8 um, width = 1,550.5 um

The core grows in steps of 21 sites by 2 rows (10.08 um by 7.56 um), which
are 4:3 as well, and takes the whole number of steps nearest that size. The
width above is 153.8 steps, so the core takes 154. The die adds one step all
round, 10.08 um on each side and 7.56 um above and below. That keeps the die
at 4:3 and leaves room for the port buffers.

.. list-table:: Outline and utilization
   :header-rows: 1

   * - Figure
     - 9d0997f run
     - add3f6a run
   * - core
     - 1,552.32 x 1,164.24 um (308 rows), 1.807 mm\ :sup:`2`
     - the same
   * - die
     - 1,572.48 x 1,179.36 um, 1.855 mm\ :sup:`2`
     - the same
   * - starting utilization
     - 0.9556 / 1.8073 = 52.87%
     - 0.9566 / 1.8073 = 52.93%
   * - after global placement, by the placer's count
     - 57.1%
     - 57.2%
   * - after clock tree and repair, by the placer's count
     - 58.2%
     - 58.1%
   * - final layout, cells and macros over the core
     - 57.9% (sign-off count)
     - 57.9% (1,045,785 um\ :sup:`2`)

One step more or less changes the utilization by about 0.7%, so the rule
lands within 0.35% of 53%. The outline was frozen with the RTL at commit
5c10ae8, whose netlist and layout are those of the 9d0997f run.

From then on the die and core are set figures in ``flow/settings.tcl``
(``die_area`` and ``core_area``, origin and far corner in um), and the
floorplan stage no longer sizes them. It prints the starting utilization that
the current netlist gives on the frozen core and stops when that lies more
than 1 point from 53% (``utilization_tolerance``), since the outline would
then no longer fit the netlist and the freeze would need to be reopened. The
netlist of the add3f6a run, which holds the changes of the second review,
gives 52.93%.

Macros
------

The SRAMs keep their native orientation or are mirrored, never rotated, so
their Metal4 supply pins stay vertical. Each macro has its 190 signal pins on
Metal2 along one long edge, the lower one in its native orientation. The north
pair sits at R0 with the pin edge down, and the south pair is mirrored (MX)
with the pin edge up. The east column is flush with the east core edge, the
west column stands 30 um west of the east column, and both rows are flush with
the north and south core edges. Each instance below is a wrapper, and the
macro inside it is ``u_macro``.

.. list-table:: SRAM placement, add3f6a run
   :header-rows: 1

   * - Instance
     - Lower-left corner
     - Orientation
     - Pin edge at
   * - ``u_seg_ram0``
     - (699.12, 835.34)
     - R0
     - y = 835.34
   * - ``u_delay_ram_i``
     - (1,145.76, 835.34)
     - R0
     - y = 835.34
   * - ``u_seg_ram1``
     - (699.12, 7.56)
     - MX
     - y = 344.02
   * - ``u_delay_ram_q``
     - (1,145.76, 7.56)
     - MX
     - y = 344.02

Every macro has a 30 um halo, and the rows inside it are cut. Past the halo
on the pin edge, a band 20 um deep and as wide as the macro is fenced for the
read-data registers and the tie cells alone. In the add3f6a run each band
holds 24 or 25 read registers and 119 or 120 tie cells. The pin edge is the
one place where routing is dense, because all 190 signal pins leave it on
Metal2. The kit's slow Liberty gives the read data 7.14 to 7.55 ns after the
clock.

In the 9d0997f run the worst setup path of the block at sign-off was such a
read, from ``u_seg_ram1`` into ``u_seg_sync.g_phase[1].read_word[21]``, with
1.141 ns of slack at the slow corner. In the b659780 run sign-off found
1.295 ns of setup slack at the slow corner. The flow's own timing of the
extracted final layout of the add3f6a run gives 1.168 ns at the slow corner,
on a path into ``u_timing_loop.correction[25]``, and none of its five worst
setup paths starts at an SRAM.

The central channel between the north and south macros runs from y = 344.02
to 835.34, which is 491.32 um. Of that, 391.32 um (y = 394.02 to 785.34) lies
outside the halos and fenced bands. The 30 um gap between the two columns lies
inside the halos, so no cell is placed there.

.. list-table:: Core areas, add3f6a run
   :header-rows: 1

   * - Area
     - um\ :sup:`2`
   * - core
     - 1,807,273
   * - macros
     - 560,731
   * - halos and column gap
     - 93,972
   * - fenced bands for read registers and ties
     - 33,331
   * - free for the other cells
     - 1,119,239
   * - west half (x = 10.08 to 669.12)
     - 767,281
   * - central channel (x = 669.12 to 1,562.40), less the fenced bands
     - 351,958

Outside the macros and halos, the standard cells of the add3f6a run cover
34.3% of the area at synthesis and 42.1% in the final layout.

Pins
----

Pins on the west and east edges are on Metal3, and pins on the north and south
edges on Metal2. Every signal pin lies outside the span of a macro, so its
port buffer and register can sit next to it. The block has 120 signal pins.
The flow gives each edge a region, and the pin placer puts the pins in it two
tracks or more apart. The placed positions are the pin centres in the
abstract.

.. list-table:: Pin placement, add3f6a run
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Region given
     - Pins placed
   * - west
     - ``in_valid``, ``in_i``, ``in_q``
     - 21
     - y = 439.68 to 739.68
     - y = 721.56 to 739.20
   * - east
     - ``eq_*``
     - 29
     - y = 394.02 to 785.34
     - y = 398.16 to 409.92 (``eq_q``), 746.76 (``eq_mid``), 764.40 to
       784.56 (the others)
   * - north
     - ``reg_*``, ``sts_*``
     - 46
     - x = 30.08 to 649.12
     - x = 506.88 to 648.96
   * - south
     - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 24
     - 9.6 um apart, x = 30.08 to 669.12
     - x = 448.32 to 669.12

The west region is 300 um long and centred on the middle of the edge. The
placer drew the pins to its upper end, next to the input stage. The east
region is the channel between the fenced bands, and the ``eq_q`` pins sit at
its lower end while ``eq_i`` and the marks sit near its upper end. The north
region stops 20 um short of the halo of ``u_seg_ram0``. The south pins keep
their order, from ``scan_in[0]`` in the west to ``clk`` in the east, and
their position is set by the clock tree below.

Clock tree
----------

The ``clk`` tree drives 3,348 flip-flops and the four SRAM clock pins, and the
design has 41 clock gates. The tree root is placed at the centroid of the
sinks. The south pins are first centred under the west half, and after global
placement they are moved east until ``clk`` lies below the measured centroid.
In the add3f6a run the centroid lay at x = 733.41, beyond the west half, so
``clk`` stopped at x = 669.12, the east end of the west half and 64.3 um short
of the centroid. The root buffer (``sg13g2_buf_16``) stands at
(723.84, 653.94). The trunk runs about 650 um north and 55 um east from the
pin over standard cells, where it can be buffered anywhere.

The kit's Liberty limits every net to a fanout of 8, the clock included. The
tree builder is bounded at 0.3 ns of skew, half the limit, because without a
bound it clocks the SRAMs early to give their read paths slack. The run
record :doc:`../runs/clock_tree_skew` gives the figures.

.. list-table:: Clock trees as built, add3f6a run, clock tree stage
   :header-rows: 1

   * - Figure
     - ``clk``
     - ``cfg_clk``
   * - sinks
     - 3,352
     - 77
   * - clock buffers
     - 672, of which 511 at the leaves
     - 23
   * - buffer levels from the root
     - 7 to 8
     - 6
   * - largest fanout
     - 8
     - 8

``scripts/clock_arrivals.tcl`` measures the ``clk`` tree on the final layout
with extracted parasitics. The insertion delay is the latest arrival at any
register or SRAM clock pin. The skew is the spread of the arrivals, each taken
as the midpoint of its early and late value. The port registers are the 55
registers on the ``in_*``, ``eq_*`` and ``sts_*`` paths, and the window is
their largest distance from the mean arrival.

.. list-table:: clk arrivals on the final layout, add3f6a run
   :header-rows: 1

   * - Corner
     - Insertion delay (limit 2.7 ns)
     - Skew (limit 0.6 ns)
     - Port registers from the mean (limit 0.25 ns)
     - Mean arrival
   * - slow (1.08 V, 125 C)
     - 1.559 ns
     - 0.310 ns
     - 0.069 ns
     - 1.407 ns
   * - typical (1.20 V, 25 C)
     - 1.005 ns
     - 0.198 ns
     - 0.047 ns
     - 0.904 ns
   * - fast (1.32 V, -40 C)
     - 0.673 ns
     - 0.128 ns
     - 0.030 ns
     - 0.606 ns

The port registers are held within 0.25 ns of the mean arrival because
sign-off allows 500 ps for a design with macros, and the 0.6 ns skew alone
would let a port register sit 0.53 ns from the mean. In the b659780 run the
clock check of sign-off, over registers only, found the ``clk`` port
registers within 0.059 ns of a mean of 1.456 ns at the slow corner.

The mean arrival must also lie in the band that the down-converter and the
equalizer share (slow 1.25 to 1.55 ns, typical 0.80 to 1.00 ns, fast 0.53 to
0.67 ns), as :doc:`integration` states under Common clock arrival target. The
clock tree stage adds ``sg13g2_buf_4`` trunk buffers ahead of the root while
a corner's estimate lies below its band, and stops when one lies above. In
the add3f6a run it added none.

``cfg_clk`` has no insertion-delay limit. Its pin is also on the south edge,
and its tree runs north to ``cfg_port``, whose registers lie around
(506, 967) in the add3f6a run.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers. The time
left inside the block takes off the setup uncertainty and the 0.25 ns by which
a port register may differ from the mean.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay
     - Left inside
   * - ``in_*``
     - 3.8 ns
     - 9.434 - 3.8 - 0.283 - 0.25 = 5.10 ns
   * - ``eq_*``
     - 4.7 ns
     - 9.434 - 4.7 - 0.283 - 0.25 = 4.20 ns
   * - ``sts_*``
     - 5.0 ns
     - 9.434 - 5.0 - 0.283 - 0.25 = 3.90 ns
   * - ``reg_*``
     - 18 ns on ``cfg_clk``
     - 40 - 18 - 1.2 - 0.25 = 20.55 ns

The stream and status outputs also hold their old value until 0.30 ns after
the mean arrival (a minimum output delay of -0.30 ns), the width of the
widest arrival band, so that a neighbour whose tree arrives up to that much
later still meets hold.

In the b659780 run all port paths met their budgets in both modes at all
three corners. In the 9d0997f run the worst output at the slow corner was
``sts_overrun``, with 2.733 ns of setup slack.

Power grid
----------

Metal1 and Metal5 both run horizontally, so Metal5 straps over the standard
cells would join none of the followpins. The grid therefore joins the Metal1
followpins directly to vertical TopMetal1 straps through via stacks. Metal5 is
used only over the SRAMs, where it crosses their vertical Metal4 supply pins.

.. list-table:: Power grid as built, add3f6a run
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch per net
     - Where
   * - Metal1 followpins
     - horizontal
     - 0.44 um
     - 7.56 um (one rail per row edge)
     - every row
   * - TopMetal1 straps
     - vertical
     - 2.2 um
     - 37.8 um, with VDD 18.9 um east of VSS
     - 41 of each net over the whole core height, the first VSS strap
       centred at x = 23.68 and the first VDD strap at x = 42.58, also the
       block's supply pins
   * - Metal5 straps
     - horizontal
     - 2.0 um
     - 30 um, with VSS 15 um below VDD
     - 11 of each net over each SRAM

The TopMetal1 pitch is half the 75.6 um of the first plan.

The SRAM pins ``VDD!`` and ``VDDARRAY!`` join ``VDD``, and ``VSS!`` joins
``VSS``. The SRAM's LEF abstract gives each macro 36 ``VDD!``, 32
``VDDARRAY!`` and 36 ``VSS!`` pins, 2.81 um wide. ``VDDARRAY!`` stops
45.465 um short of the pin edge, so the Metal5 straps in that band meet only
``VDD!`` and ``VSS!``, and the straps above it meet all three. Each TopMetal1
strap that passes over a macro joins the Metal5 straps there.

Sign-off measures the static drop at the typical corner (1.2 V), where 3% is
36 mV, with the power of the testbench's workload run. It takes the chip's
supply as ideal at the feed points stated in :doc:`integration`, four rows on
each of the 41 straps, 164 points per net.

.. list-table:: Power and static drop, add3f6a run, sign-off power and ir
   :header-rows: 1

   * - Figure
     - Value
   * - total power
     - 11.21 mW
   * - clock network
     - 2.28 mW
   * - sequential cells
     - 5.36 mW
   * - combinational cells
     - 2.56 mW
   * - SRAMs
     - 1.01 mW
   * - leakage, part of the total
     - 0.008 mW
   * - worst drop, over ``VDD`` and ``VSS``
     - 0.34 mV (0.029%)

The activity comes from a simulation without cell delays, so glitch power is
left out. The drop is far inside the 3% per rail.

Routing layers
--------------

Signals route on Metal2 to TopMetal1. The SRAMs block Metal1 to Metal4, so
signals cross them only on Metal5 and TopMetal1, and the floorplan keeps every
SRAM connection in the central channel to avoid such crossings. TopMetal2
belongs to the chip, and the block draws nothing on it.

.. list-table:: Routed signal wire, add3f6a run, final layout
   :header-rows: 1

   * - Layer
     - Length (um)
   * - Metal2
     - 291,669
   * - Metal3
     - 396,731
   * - Metal4
     - 192,528
   * - Metal5
     - 149,806
   * - TopMetal1
     - 3,966
   * - TopMetal2
     - 0
   * - total, with 212,865 vias
     - 1,034,700

In the add3f6a run the router reported no violation, and the antenna check of
the final layout found none. In the b659780 run sign-off found no open, short
or antenna violation, and its DRC and LVS decks found no error.

Spare cells
-----------

From release 1.2 the layout carries a set of spare cells, so that a small
functional fix after this spin can be made in metal alone. The set is added
to the routed 1.1 layout by its own stages (``flow/spare_cells.tcl``,
``flow/spare_route.tcl`` and ``flow/spare_splice.tcl``) and is defined in
``flow/spare_set.tcl``. Each of 24 clusters holds the same 24 spares and the
9 tie cells that hold their inputs. The figures below come from
``make spare_plan``, which counts the cell functions of the 1.1 synthesized
netlist and reads the kit's Liberty, and from the spare stages' logs and
``make spare_inventory`` in the release 1.2 run.

Cell mix
~~~~~~~~

The mix follows the 1.1 synthesized netlist, whose 25,794 cells are counted
by function, with every size of a function folded together. A NAND2 or NOR2
with one inverted input is served by the plain gate and a spare inverter.
Every spare has the smallest size. A status flag with its
register, its set and clear logic and a read-mux bit takes a flop, a NAND2,
an AOI21, an inverter and a 2:1 mux (or an AOI22 and an inverter), so a
cluster holds two such fixes.

.. list-table:: Cell mix of one cluster
   :header-rows: 1

   * - Function
     - Spare cell
     - Count
     - Share of the 1.1 netlist
   * - flip-flop with asynchronous reset and scan
     - ``sg13g2_sdfrbp_1``
     - 2
     - 13.3% (3,434 registers)
   * - clock gate with test enable
     - ``sg13g2_slgcp_1``
     - 1
     - 0.2% (41)
   * - AOI21
     - ``sg13g2_a21oi_1``
     - 3
     - 12.3%
   * - OAI21
     - ``sg13g2_o21ai_1``
     - 3
     - 11.1%
   * - NAND2, NAND2 with one inverted input
     - ``sg13g2_nand2_1``
     - 3
     - 9.3% and 3.9%
   * - NOR2, NOR2 with one inverted input
     - ``sg13g2_nor2_1``
     - 3
     - 9.8% and 2.8%
   * - XNOR2
     - ``sg13g2_xnor2_1``
     - 2
     - 9.9%
   * - XOR2
     - ``sg13g2_xor2_1``
     - 1
     - 3.7%
   * - AOI22, the read multiplexer's cell
     - ``sg13g2_a22oi_1``
     - 2
     - 8.9%
   * - 2:1 mux
     - ``sg13g2_mux2_1``
     - 1
     - 7 cells
   * - inverter
     - ``sg13g2_inv_1``
     - 2
     - 6.1%
   * - buffer
     - ``sg13g2_buf_1``
     - 1
     - 1.3%
   * - spares in all
     -
     - 24
     -

Synthesis uses the 2:1 mux only 7 times, but a fix of a read-mux bit or a
bypass is simplest with one. The flops' clock, data, scan data and scan
enable, and the clock gate's clock, enable and test enable, are held low,
which leaves each of them inactive. The flops' active-low reset is held high.
That gives 61 pins held low and 2 held high per cluster, which take 8
``sg13g2_tielo`` and 1 ``sg13g2_tiehi`` at the kit's fanout limit of 8. A
cluster therefore has 33 cells with 433.6 um\ :sup:`2`.

Number and places
~~~~~~~~~~~~~~~~~

Two percent of the 28,914 placed cells of release 1.1 is 578 spares, or 24
clusters of 24, since tie cells cannot serve a fix. The set has 576 spares
(1.99%) and 216 ties, 792 cells with 10,406 um\ :sup:`2`. The standard cells
stand in two regions. The west region runs from the core's west edge to the
SRAM halo (x = 10.08 to 669.12). The channel lies between the south and north
SRAM rows (y = 344.02 to 835.34), east of the same line. Both regions hold
about the same cell area per um\ :sup:`2`, so the clusters are shared out by
the cell area of their registers and logic. A register has 7.2 times the area
of an average logic cell (69.0 against 9.56 um\ :sup:`2`), so registers weigh
in as the larger cells that a fix needs. Logic cells here are every cell but
registers, fill, ties, antenna diodes, clock gates and the clock tree's
buffers.

.. list-table:: Clusters by region, 1.1 layout
   :header-rows: 1

   * - Region
     - Registers
     - Logic cells
     - Their area (um\ :sup:`2`)
     - Share
     - Clusters
   * - west
     - 1,785
     - 19,130
     - 304,407
     - 65.0% (15.6 clusters)
     - 16
   * - channel
     - 1,649
     - 5,106
     - 164,208
     - 35.0% (8.4 clusters)
     - 8

Within each region the cluster centres are placed by k-means over the
registers and logic cells, each weighted by its area, so the centres settle
where the cell area is densest rather than on a grid. The channel holds 48%
of the registers and gets 16 of the 48 spare flops, one for every 103
registers against one for every 56 in the west. A fix there that needs more
than two flops takes the rest from a second cluster within the distance
bound.

Distance bound
~~~~~~~~~~~~~~

A spare that serves a fix drives a wire from its cluster to the fix's loads,
so the bound follows from the longest wire that the weakest spare drives at
the slow corner within the kit's limits. The slow Liberty limits every output
to 0.3 pF and every transition to 2.507 ns. The wire takes the platform's
signal wire resistance of 2.07 ohm/um and its capacitance with the 12% that
sign-off adds at the slow corner, 0.194 fF/um. The spare's input may carry
any slew that the limit allows, so the tables are read at 2.507 ns, and two
loads of 5.3 fF, the largest input pin of the set, stand at the far end.

.. list-table:: Longest wire of each spare at the slow corner, two loads
   :header-rows: 1

   * - Spare
     - Wire (um)
     - Bound by
   * - ``sg13g2_o21ai_1``
     - 715
     - transition
   * - ``sg13g2_a22oi_1``
     - 830
     - transition
   * - ``sg13g2_a21oi_1``, ``sg13g2_xnor2_1``
     - 835
     - transition
   * - ``sg13g2_nor2_1``
     - 845
     - transition
   * - ``sg13g2_xor2_1``
     - 875
     - transition
   * - ``sg13g2_nand2_1``
     - 1,130
     - transition
   * - ``sg13g2_buf_1``, ``sg13g2_inv_1``, ``sg13g2_mux2_1``,
       ``sg13g2_sdfrbp_1``, ``sg13g2_slgcp_1``
     - 1,490
     - capacitance

The OAI21 reaches 715 um. The 250 nets longer than 20 um that the 1.1 change
routed into this layout ran up to 1.51 times the half perimeter of their pins,
so a spare's wire is taken as 1.5 times the distance it spans. A spare stands
within its cluster's window, at most 50 um each way from the centre, so up to
100 um from it. The bound is therefore 715 / 1.5 - 100 = 377 um, rounded
down to 350 um: every register lies within 350 um (Manhattan distance) of the
centre of a cluster that holds spare flops, and every logic cell within
350 um of some cluster's centre. Every cluster holds flops, so both are
taken to the nearest cluster. The bound assumes that the fix's two loads lie
together at the cell that the bound is measured to. Loads further apart take
a spare buffer.

The clock has a tighter limit. Sign-off holds the slew at every register's
clock pin to 150 ps at the typical corner, and the spare clock gate drives the
clock pins of two spare flops over 195 um of clock wire within it. Each
cluster's clock gate therefore lies within 150 um of its cluster's flops, and
each cluster's centre within 150 um of a leaf of the clock tree that has fewer
than 8 sinks, from which a spare flop or the spare clock gate takes its clock.
Of the 273 leaves with room, 259 lie behind a clock gate, which gates every
sink on them, and only 6 belong to the ungated ``clk`` tree. A spare flop that
must run on every cycle takes one of those 6, or the cluster's clock gate fed
from one, and the farthest cluster centre lies 568.6 um from them
(``spare_c07``), beyond the clock reach. A net that drives clock gates or tree
buffers sits one level up the tree and clocks about 0.2 ns early at the fast
corner, so it is not counted as a leaf.

.. list-table:: Distances in the release 1.2 layout
   :header-rows: 1

   * - Distance
     - Largest (um)
     - Bound (um)
   * - register to the nearest cluster, 3,434 registers
     - 239.0
     - 350
   * - logic cell to the nearest cluster, 24,236 cells
     - 320.7
     - 350
   * - spare or tie cell to its cluster's centre
     - 47.4
     - 100
   * - clock gate to a spare flop of its cluster
     - 51.2
     - 150
   * - cluster centre to a clock leaf with room, 273 such leaves
     - 144.4
     - 150
   * - cluster centre to an ungated ``clk`` leaf with room, 6 such leaves
     - 568.6
     - 150, not met

``make spare_inventory`` measures every distance in the table on the final
DEF and fails above a bound. The layout keeps the bound without
``spare_c17`` or ``spare_c19``, but not without ``spare_c18`` at the east end
of the channel's north half, which a case in ``tests/cases`` shows.

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The fill is taken out of a 100 by 100 um window around each centre, and the
cluster's cells are legalized into that window with every cell of the 1.1
layout locked. The router moves the wires of neighbouring nets when it routes
new ones, and no mark on a net stops it, so the tie nets are routed in a
session of their own. It reads the placed DEF, turns every routed net of the
1.1 layout into special wiring, which the router only avoids, and routes the
216 tie nets alone. Where the held wiring covers a spare's pin, the router
finds no access point, and that cell moves to the free spot of its window
nearest the centre. The tie nets' wiring and the spares' places are then
joined to the start's DEF, the windows are filled again, and the stage stops
if any wire of the 1.1 layout differs from the start.

Access under the routed wiring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare can serve a metal-only fix only if the router can enter each of its
pins with every other wire in place. ``make spare_inventory`` holds the routed
wiring as the tie-net route does, routes a net over every open spare pin and
takes each pin that the router names as shut in. The router's own access
search judges each cell alone, blind to the wiring, so it cannot tell. On the
1.2 layout 553 of the 576 spares are reachable. The 23 pins without access
are all outputs, and ``final_spare_access.tsv`` beside the DEF lists every
spare pin. Every cluster keeps a reachable spare flop, but ``spare_c02`` and
``spare_c08`` have no reachable clock gate, and a few clusters have no
reachable AOI22, mux or buffer. Counted over reachable spares alone, every
type but the mux keeps the 350 um bound. A reachable mux lies up to 390.0 um
from a logic cell, so a fix there takes an AOI22 and an inverter instead.

After release 1.3
~~~~~~~~~~~~~~~~~

Release 1.3 uses five gates and the mux of ``spare_c06`` and one flop of
``spare_c17`` (:doc:`../runs/timeout_status`). ``make meco_inventory`` lists
them, checks the rest of the set as before and judges the bound for each spare
type against the clusters that still hold one. ``spare_c06`` keeps 18 spares
and no NAND2 or mux, and ``spare_c17`` keeps one flop. Every type still lies
within 350 um of every cell that it can serve, the NAND2 and the mux within
320.7 um.

Spares in the layout
~~~~~~~~~~~~~~~~~~~~

Each spare is named ``spare_cNN_FUNCTION_K`` (for example
``spare_c07_nand2_1``), each tie ``spare_cNN_tielow_K`` or
``spare_cNN_tiehigh_K``, and each tie net ``spare_cNN_low_K`` or
``spare_cNN_high_K``. Every spare and tie cell and every tie net is marked
dont_touch in the database. The spares' outputs are left open, no spare flop
is on a clock tree or a scan chain, and nothing else of the design connects
to a spare. From release 1.3 the seven spares that its patch uses are wired
into the design and no longer marked, and ``spare_c17_sdfrbp_0`` is a sink of
``clknet_leaf_42_clk`` and a member of scan chain 4. The flow's endpoint check allows unclocked registers only where
they are marked dont_touch, and the functional change's sweep of dead gates
keeps dont_touch cells.

Figures that rest on the SRAM views
-----------------------------------

The kit ships the SRAM as a LEF abstract, Liberty views at the three corners
and a behavioural model. Its layout is merged into the GDS but is not checked
here, so the following figures rest on those views:

- the macro size, the pin edge, the Metal4 supply pins that the Metal5 straps
  meet and the blockage of Metal1 to Metal4 come from the abstract
- DRC and LVS take the SRAM as a black box, and the drop inside it is not
  analysed, because the IR check sees the macro only up to its supply pins
- the read-data arrival, and with it the slack of every SRAM read path, comes
  from the Liberty views, as do the hold checks at the SRAM pins and the SRAM
  clock pin load in the clock figures
- the SRAM power, 1.01 mW in the add3f6a run, comes from the typical Liberty
  view

Checks in CI
------------

A script in CI (``scripts/check_floorplan.tcl``) holds the placed design and
the flow's settings to this plan. It checks the starting utilization against
53% within 1 point, the die and core against the frozen figures, the 4:3
outline, the pin side of each port, the orientation and position
of each macro, the halos and fenced bands, the position of ``clk``, the scan
chains, the routing layers and the layer of the supply pins. On the placed
design of the add3f6a run it passed 46 of 46 checks.

Compact derivative
------------------

Release 2.0 is the release 1.3 function laid out again on a smaller outline,
for a chip that has less room for the front end. Its RTL and synthesized
netlist are those of 1.3 (the 1.0 sources with the 1.1 and 1.3 patches,
synthesized with the 1.0 settings and ``FIELD_PHASES`` = 2). Its ports,
registers, clocks, modes, budgets, pin edges, routing layers and latencies
are those of 1.3 as well. Only the outline, the placement, the clock tree,
the grid and the wiring change. ``make compact_layout`` runs the stages of
1.0 on the same netlist, and ``flow/settings.tcl`` then reads
``flow/settings_compact.tcl`` last, which sets the derivative's own figures.

The derivative's run is the layout built from commit 07e6970, which stands
under ``build/compact/layout``. Figures marked with it come from its stage
logs, its floorplan check, the clock arrival script and the final DEF.
Figures of the trial run come from an earlier layout of the same netlist with
segment sync assigned to the channel, which was taken to global routing. The
derivative's run holds the designed-in spare set, which a stage of its own
places after detailed placement (23 clusters with 552 spares and 302 tie
cells), and the trial run holds none. The trial run also kept the west pins in
the middle of the west edge.

The topology of 1.0 stays, because it follows the data flow. The samples
enter on the west edge and are derotated and interpolated in the west region,
and the stream passes east through the central channel, between the SRAM pin
edges, to the equalizer pins. The drawing places each unit where the centroid
of its registers lies in the final layout of the derivative's run.

.. code-block:: text

                    north: reg_*, sts_*
   1058.40 +-------------------------+-------------+---+-------------+
           | cfg_port, core_regs,    | u_seg_ram0  |   |u_delay_ram_i|
    in_* ->| NCOs, loops, sine table,| R0, pins v  |   | R0, pins v  |
    721.94 | input_stage, derotator  +-------------+---+-------------+
           | farrow_i, seg_sync      | field_sync phase 1 and its    |-> eq_*
           |                         | decision, ntsc_comb, seg_delay|
    344.02 | farrow_q                +-------------+---+-------------+
           | field_sync phase 0      | u_seg_ram1  |   |u_delay_ram_q|
           |                         | MX, pins ^  |   | MX, pins ^  |
      7.56 +-------------------------+-------------+---+-------------+
         10.08               clk  547.68      964.32 994.56     1411.20
             south: clocks, resets, test_mode, scan_en, scan_in, scan_out

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is sized as for 1.0, at 65% starting utilization instead of 53%.
The floorplan stage of the derivative's run counts 397,239 um\ :sup:`2` of
standard cells in the 1.3 netlist (synthesis reports 397,153 um\ :sup:`2`),
so

   core area = (0.39724 + 0.56073) mm\ :sup:`2` / 0.65 = 1.4738 mm\ :sup:`2`

   height = sqrt(3/4 x 1.4738 mm\ :sup:`2`) = 1,051.4 um, width = 1,401.8 um

The width is 139.07 steps of 21 sites (10.08 um), and the core takes the
nearest whole number of steps, 139, with 278 rows. The die adds one step all
round.

.. list-table:: Outline of release 2.0 against release 1.0
   :header-rows: 1

   * - Figure
     - Releases 1.0 to 1.3
     - Release 2.0, derivative's run
   * - standard cells at the floorplan
     - 395,884 um\ :sup:`2` (add3f6a run)
     - 397,239 um\ :sup:`2`
   * - target utilization
     - 53%
     - 65%
   * - core
     - 1,552.32 x 1,164.24 um (154 steps), 1,807,273 um\ :sup:`2`
     - 1,401.12 x 1,050.84 um (139 steps), 1,472,353 um\ :sup:`2`
   * - die
     - 1,572.48 x 1,179.36 um, 1,854,520 um\ :sup:`2`
     - 1,421.28 x 1,065.96 um, 1,515,028 um\ :sup:`2` (18.3% less)
   * - starting utilization
     - 52.93%
     - 0.95797 / 1.47235 = 65.06%

One step more or less moves the utilization by about 0.9 points, so the rule
lands within 0.46 points of 65%. The limits hold the die area at most
1,520,000 um\ :sup:`2`. The 139-step die meets that, and the next step up
(1,431.36 x 1,073.52 um, 1,536,594 um\ :sup:`2`) does not.

The core is nearest to the 65% size for 138.5 to 139.5 steps, which is a
netlist of 389,426 to 403,196 um\ :sup:`2` of standard cells. The 139-step
core keeps the starting utilization within 64% to 66% for 381,575 to
411,022 um\ :sup:`2`. The die and core are set figures in
``flow/settings_compact.tcl``, and ``outline_rule`` is ``nearest_step``
there. The floorplan stage stops if the netlist wants another step count or
lies outside 64% to 66%, and the floorplan check prints the window and the
netlist's area:

.. code-block:: text

   PASS core of 139 steps is the nearest to 65% (139.07 wanted); it is nearest for 389426 to 403196 um2 of cells, the netlist has 397239

Regions of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs keep the orientations, halos and fenced pin-edge bands of 1.0. The
east column is flush with the east core edge, and both rows are flush with
the north and south core edges. The gap between the columns is 30.24 um, 63
sites of 0.48 um, so that every macro origin lies on the site grid counted
from the core origin. The 30 um gap of 1.0 is 62.5 sites and puts the 1.0
west column half a site off that grid, so the Metal2 pins of its two columns
stand in different phases to the vertical tracks. The floorplan check prints
the origin of each macro in sites (1,120.00 for the west column and 2,051.00
for the east column in the derivative's run) and fails on a fraction.

.. list-table:: Regions of release 2.0, derivative's run
   :header-rows: 1

   * - Region
     - Extent (um)
     - How it is found
     - Free area (um\ :sup:`2`)
   * - core
     - x = 10.08 to 1,411.20, y = 7.56 to 1,058.40
     - outline above
     - 1,472,353
   * - east SRAM column
     - x = 994.56 to 1,411.20
     - 1,411.20 - 416.64
     -
   * - west SRAM column
     - x = 547.68 to 964.32
     - 994.56 - 30.24 - 416.64
     -
   * - north SRAMs, R0, pin edge down
     - y = 721.94 to 1,058.40
     - 1,058.40 - 336.46
     -
   * - south SRAMs, MX, pin edge up
     - y = 7.56 to 344.02
     - 7.56 + 336.46
     -
   * - west region
     - x = 10.08 to 517.68, the full core height
     - from the core's west edge to the west column's halo, 547.68 - 30
     - 507.60 x 1,050.84 = 533,406 (68.2%)
   * - channel
     - x = 517.68 to 1,411.20, y = 394.02 to 671.94
     - between the pin edges (377.92 um), less the 30 um halo and the 20 um
       band on each side
     - 893.52 x 277.92 = 248,327 (31.8%)

The free area for the standard cells outside the bands is 781,733
um\ :sup:`2`, 30% less than the 1,119,239 um\ :sup:`2` of 1.0. The bands hold
24 or 25 read registers and 119 or 120 tie cells each, as in 1.0.

Units by region
~~~~~~~~~~~~~~~

In 1.0 the placer was free, and it put segment sync, the comb, the segment
delay and one field-sync phase into the channel, about half of the
registers. The derivative's channel has less than a third of the free area,
so that split would crowd it. The units are therefore assigned to the two
regions in ``unit_regions`` of ``flow/settings_compact.tcl``, and each unit
is fenced into its region for global placement.

A unit is a module instance under the top, with the two field-sync phases
counted apart, since each is about as large as a whole unit elsewhere.
Registers, clock gates, SRAM wrappers and a few named cells carry their unit
in their names. Synthesis names the other cells by number, so
``flow/regions.tcl`` gives each of them the unit of the nearest named cell
that it feeds. It walks back from the inputs of every named cell at once, one
level of logic at a time, and the first walk to reach a cell takes it. Cells
that feed only output ports take the unit ``ports``. A cell that feeds
nothing named takes the unit of the named cell that drives it, and anything
left takes ``other``. ``make compact_units`` prints each unit's cells and
area for the synthesized netlist.

.. list-table:: Units of the 1.3 netlist, by synthesis area
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um\ :sup:`2`)
     - Share
     - Region
   * - ``u_field_sync.g_phase[0]``
     - 3,282
     - 63,963
     - 16.1%
     - west
   * - ``u_field_sync.g_phase[1]``
     - 3,270
     - 63,919
     - 16.1%
     - channel
   * - ``u_farrow_q``
     - 4,414
     - 50,702
     - 12.8%
     - west
   * - ``u_farrow_i``
     - 4,398
     - 50,464
     - 12.7%
     - west
   * - ``u_ntsc_comb``
     - 800
     - 34,132
     - 8.6%
     - channel
   * - ``u_seg_sync``
     - 1,213
     - 24,079
     - 6.1%
     - west
   * - ``u_derotator``
     - 1,983
     - 20,035
     - 5.0%
     - west
   * - ``u_timing_loop``
     - 1,560
     - 18,926
     - 4.8%
     - west
   * - ``u_core_regs``
     - 788
     - 14,065
     - 3.5%
     - west
   * - ``u_sine_table``
     - 1,177
     - 11,278
     - 2.8%
     - west
   * - ``u_pilot_loop``
     - 792
     - 9,959
     - 2.5%
     - west
   * - ``u_seg_delay``
     - 225
     - 7,091
     - 1.8%
     - channel
   * - ``u_field_sync``, the decision logic
     - 446
     - 5,371
     - 1.4%
     - channel
   * - ``u_cfg_port``
     - 164
     - 4,750
     - 1.2%
     - west
   * - ``u_timing_nco``
     - 277
     - 4,661
     - 1.2%
     - west
   * - ``u_carrier_nco``
     - 309
     - 4,623
     - 1.2%
     - west
   * - ``u_input_stage``
     - 120
     - 3,554
     - 0.9%
     - west
   * - ``u_seg_ram1``, ``u_seg_ram0``, wrapper cells
     - 556
     - 5,260
     - 1.3%
     - west
   * - three reset synchronizers
     - 6
     - 315
     - 0.1%
     - west
   * - ``ports`` and ``u_delay_ram_i``, wrapper cells
     - 13
     - 90
     - 0.0%
     - channel
   * - total
     - 25,794
     - 397,239
     -
     -

``u_delay_ram_q`` has no cell of its own beside its macro, and no cell is
left to ``other``. At synthesis the west region takes 286,635 um\ :sup:`2`
(72.2%) and the channel 110,604 um\ :sup:`2` (27.8%). The channel's units
are rich in registers (1,466 of the 3,435 flip-flops), so the scan swap
raises its share. Global placement fences 131,230 of 447,536 um\ :sup:`2` of
cells into the channel (29.3%).

The trial run put segment sync and the wrapper cells of all four SRAMs in the
channel, and kept the field-sync decision logic in the west region. That is
33.9% of the cells at synthesis and 34.9% of those fenced at global
placement, more than the channel's share of the free area. The set assignment moves segment sync to the west region, which holds
the interpolators that feed it and ends at the halo of its SRAMs' column. It
moves the decision logic to the channel, beside the field-sync phase that
feeds it and the segment delay that takes its marks. The floorplan check
measures the cell density of each region after global placement and fails when
a region lies more than 5 points (``region_density_tolerance``) from the
average. The trial figures below come from the same check, run on the trial
run's placed design.

.. list-table:: Unit assignment, trial run against the derivative's run
   :header-rows: 1

   * - Figure
     - Trial run
     - Derivative's run
   * - channel's share of the cells at synthesis
     - 33.9%
     - 27.8%
   * - channel's share of the cells fenced at global placement
     - 34.9%
     - 29.3%
   * - channel density after global placement (131,482 um\ :sup:`2` of
       cells in the derivative's run)
     - 63.0%, fails
     - 52.9%
   * - west region density after global placement (315,553 um\ :sup:`2`)
     - 54.4%
     - 59.2%
   * - average over both regions (447,036 um\ :sup:`2` in 781,733)
     - 57.2%
     - 57.2%
   * - ``clk`` sink centroid after global placement
     - x = 648.12 um
     - x = 603.04 um
   * - trunk buffers added by the clock tree stage
     - 2
     - 1
   * - global routing, overflow of the first routes (the derivative's run
       with its spare set)
     - 318 tracks on 249 gcell edges
     - 365 tracks on 270 gcell edges
   * - global routing, overflow left
     - 1 track (Metal4)
     - 1 track (Metal2)
   * - tightest global routing area
     - 110%, at (43.2, 662.4) um
     - 107%, at (86.4, 979.2) um

Units move whole, so the split cannot meet the free-area shares exactly. The
derivative's run lies within 4.3 points of the average in the channel and 2.0
points in the west region. The fences serve global placement alone. They are
released before legalization, because the later stages add buffers, clones
and tree cells that belong to no unit. Nothing then holds a unit in its
region, and the check counts each cell by its centre on the placed design
after the scan chains are stitched, before the spare set is placed. Run on
the derivative's placed design with the set (``8_spare_cells.def``), the
same check gives 56.1% in the channel and 62.2% in the west region, against
an average of 60.2%. In both runs global routing leaves one gcell edge one
track over its derated capacity, with free tracks still on it, and its
tightest area lies in the west region, not at the SRAM pin edges.

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

Every port keeps its edge and layer, Metal3 on the west and east edges and
Metal2 on the north and south edges. The regions follow the new outline.

.. list-table:: Pin placement, derivative's run
   :header-rows: 1

   * - Edge
     - Pins
     - Region given
     - Pins placed
   * - west
     - 21
     - centred on the registers of ``u_input_stage``, at least 20 um inside
       the core
     - y = 789.18 to 958.02
   * - east
     - 29
     - y = 394.02 to 671.94, the channel between the fenced bands
       (277.92 um)
     - y = 395.64 to 405.72 (``eq_q`` and ``eq_mid``), 656.88 to 670.32 (the
       others)
   * - north
     - 46
     - x = 30.08 to 497.68, from 20 um inside the core's west edge to 20 um
       short of the west column's halo
     - x = 264.00 to 443.52
   * - south
     - 24
     - 9.6 um apart, x = 30.08 to 517.68
     - x = 297.12 (``scan_in[0]``) to 517.44 (``clk``)

The west pins take a region centred on the input stage's registers, which
the placer puts where their loads pull them. The pins are first placed in
the middle of the edge (y = 382.98 to 682.98). After global placement they
are moved up or down as one, in the same order and spacing, until their
middle lies level with the centroid of the registers of ``u_input_stage``
(``west_pin_units`` in ``flow/settings_compact.tcl``). In the derivative's
run the global placement log gives

.. code-block:: text

   west pins centred at 873.60 um, registers of u_input_stage at 873.72 um

The floorplan check measures both again after the scan chains are stitched
(873.60 and 873.88 um) and fails when they lie more than 20 um apart, unless
the pins already stand 20 um inside a core edge. The case ``west_pins_off``,
with the pins moved 300 um down the edge, fails on that line.

The south pins are first centred under the west region (x = 263.88), and
after global placement they are moved east until ``clk`` lies below the
measured centroid of the clock sinks. The centroid lay at x = 603.04, beyond
the west region, so ``clk`` stopped at its east end, 517.68 rounded down to
the 0.48 um grid, 85.6 um short of the centroid.

Clock tree of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree has 3,362 ``clk`` sinks, four of them SRAM clock pins, and the 23
spare clock gates hang on it as well. Its root buffer (``sg13g2_buf_16``)
stands at (605.28, 498.96). The shorter trunk made the tree early. The clock
tree stage judged the mean arrival at 1.227 ns slow, 0.780 ns typical and
0.523 ns fast, below all three bands, added one ``sg13g2_buf_4`` ahead of the
root and judged it again at 1.357, 0.860 and 0.576 ns.

That buffer stands beside the root, at (617.28, 498.96), so nothing buffers
the net from the ``clk`` pin to it. In the final DEF the router takes that
net east on Metal5, with two short steps north on Metal4, to x = 618.28, then
north on Metal5 and TopMetal1 over ``u_seg_ram1`` to its top edge and on
Metal4 to the buffer. The net is 604 um long, and 372 um of it lie over ``u_seg_ram1``, where no buffer
can stand. The antenna stage adds one diode to it. In 1.0 the pin stood
below the halo line and the trunk ran over standard cells. The derivative
meets its limits with this net, as the table shows, but the net's length
follows from the distance between the pin and the centroid, and the
floorplan check asks only that ``clk`` lie as far east as the west region
allows.

.. list-table:: clk arrivals on the final layout, derivative's run
   :header-rows: 1

   * - Corner
     - Insertion delay (limit 2.7 ns)
     - Skew (limit 0.6 ns)
     - Port registers from the mean (limit 0.25 ns)
     - Mean arrival (band)
   * - slow (1.08 V, 125 C)
     - 1.567 ns
     - 0.253 ns
     - 0.046 ns
     - 1.434 ns (1.25 to 1.55 ns)
   * - typical (1.20 V, 25 C)
     - 1.007 ns
     - 0.170 ns
     - 0.036 ns
     - 0.919 ns (0.80 to 1.00 ns)
   * - fast (1.32 V, -40 C)
     - 0.675 ns
     - 0.116 ns
     - 0.026 ns
     - 0.614 ns (0.53 to 0.67 ns)

The mean arrival lies 0.056 ns under the upper bound at the fast corner and
0.116 ns under it at the slow corner.

Power grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the structure of 1.0: Metal1 followpins joined to vertical
TopMetal1 straps of 2.2 um at 37.8 um per net through via stacks, and Metal5
straps only over the SRAMs, across their Metal4 supply pins. The first VSS
strap is centred at x = 23.68 and the first VDD strap at x = 42.58, as in
1.0, and the core width of 1,401.12 um holds 37 straps of each net, against
41 in 1.0. The straps are the block's supply pins, and
:doc:`integration` restates the feed points for them.

The same cells in 70% of the free area draw about 1.43 times the current per
unit area. Release 1.0 measured 0.029% static drop, so about 0.04% is
expected against the 3% per rail. Sign-off of the derivative's layout
measured 0.414 mV (0.0345%) on ``VDD`` and 0.405 mV (0.034%) on ``VSS`` at
the restated feed points, both in the north-west quarter of the west region.

Routing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Signals route on Metal2 to TopMetal1, as in 1.0. In the derivative's run
global routing left one Metal2 gcell edge one track over its derated
capacity, with free tracks still on it, and Metal2 at 34.0% of its derated
resources. Detailed routing and the antenna stage ended with no violation.
The final layout holds 1,059,377 um\ :sup:`2` of cells and macros, 72% of
the core by the placer's count. The flow's own timing of its extracted
parasitics and the scripts that read the final netlist give these results.

.. list-table:: Results of the final layout, derivative's run
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - setup slack, slow corner
     - 0 ns
     - 1.107 ns
   * - hold slack, fast corner
     - 0 ns
     - 0.053 ns
   * - carrier loop round trip
     - 8 cycles
     - 4 register stages
   * - input port to interpolator output
     - 14 cycles
     - 6 register stages
   * - stage balance, derotator to interpolator
     - 1.5 ns below the slowest stage
     - slowest 9.117 ns (S2), the others within 0.230 ns
   * - loads of a fractional-delay or strobe register
     - 24
     - 15 at most, no copies among the 92

On the placed design of the derivative's run the floorplan check passed 54 of
54 checks. ``tests/cases/floorplan_compact.sh`` runs it on four edited copies
(``sram_off_grid``, ``region_density``, ``west_pins_off`` and
``netlist_window``), and each must fail on the line that its case names.

Fast grade
----------

Release 3.0 is the release 1.3 function closed at 120 MHz, for a chip whose
down-converter and equalizer run at that clock. It drops into the place of
release 1.3 unchanged: the die, the core, the SRAM places and orientations,
the power grid and every pin's layer and shape are those of 1.3, so the chip
keeps its own floorplan and routing. Its RTL is that of 1.3 (the 1.0 sources
with the 1.1 and 1.3 patches), synthesized again against the constraints in
``constraints/fast`` with ``FIELD_PHASES`` = 2. ``make fast_layout`` runs the
stages of 1.0 on that netlist, and ``flow/settings.tcl`` then reads
``flow/settings_fast.tcl`` last, which sets the grade's own figures.

The grade's run is the layout that ``make fast_layout`` builds from the
release commit in ``build/fast/layout``. Figures marked with it come from
its stage logs, its floorplan check, the clock arrival script and the final
DEF.

Clocks and budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core clock has a period of 8.333 ns (120 MHz). The setup uncertainty
stays at 3% of the period, 0.250 ns, and the hold uncertainty at 50 ps. Scan
shift and ``cfg_clk`` stay at 40 ns with 1.2 ns of setup uncertainty. A
crossing between ``clk`` and ``cfg_clk``, and each reset input, is bounded
to one core period, 8.3 ns. The block still takes one sample every two
cycles, now 60 Msps.

The budgets outside the block stay as absolute times, so the time left
inside shrinks with the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay
     - Left inside at 8.333 ns
   * - ``in_*``
     - 3.8 ns
     - 8.333 - 3.8 - 0.250 - 0.25 = 4.03 ns
   * - ``eq_*``
     - 4.7 ns
     - 8.333 - 4.7 - 0.250 - 0.25 = 3.13 ns
   * - ``sts_*``
     - 5.0 ns
     - 8.333 - 5.0 - 0.250 - 0.25 = 2.83 ns
   * - ``reg_*``
     - 18 ns on ``cfg_clk``
     - 40 - 18 - 1.2 - 0.25 = 20.55 ns

The constraints of the grade stand in ``constraints/fast/func.sdc`` and
``constraints/fast/shift.sdc``. They differ from those of 1.0 only in the
period, the setup uncertainty and the 8.3 ns bounds, and the 1.0 files stay
as they are, so every earlier release builds the same database.

Netlist and outline of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fixed core of 1,807,273 um\ :sup:`2` at 54%, the upper end of the 53%
starting utilization within one point, admits

   1,807,273 x 0.54 - 560,731 = 415,196 um\ :sup:`2`

of standard cells beside the four SRAMs. ``make fast_synth_area`` holds the
synthesized netlist to that area, and the floorplan stage stops outside 52%
to 54%. Timing is repaired on the placed design, where the repair does not
count in the starting utilization. The synthesized netlist of the grade has
26,262 cells and 401,657 um\ :sup:`2` of standard cells, against 25,794
cells and 397,153 um\ :sup:`2` for 1.3 at 9.434 ns, and starts at 53.26%
(52.93% for 1.3).

The pin stage reads every pin from ``flow/pins_release_1_3.tsv``, which
``scripts/pin_list.py`` wrote from the final DEF of release 1.3
(``make fast_pin_list`` writes it again), and no stage moves a pin after it.
The floorplan check compares each pin with the list, and
``make fast_abstract_compare`` compares the grade's LEF abstract with the
1.3 abstract. Because ``clk`` stays where 1.3 put it, it stands 25 um from
the grade's own sink centroid, which the check reports but does not judge.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

The SRAM reads set the grade. The kit's slow Liberty gives the read data
7.14 to 7.55 ns after the clock edge, and a read goes straight into a
register, with the scan flop's setup time of about 0.33 ns after it. On the
placed design with ideal clocks the four reads had 0.111 ns of slack, and
every other group at least 0.448 ns. A read stage is not allowed, so the
margin comes from the clock tree.

The tree is built without the four SRAM clock pins
(``sram_clock_advance`` in the settings). Each SRAM then gets a clock buffer
of its own, or two in a row, just outside the halo of its pin edge, fed from
a tree net before any clock gate, since the SRAM must see every edge. The
clock tree stage tries the 12 tree nets within 600 um whose drivers switch
nearest the wanted time, through one or two buffers of three sizes, and
keeps the one that gives the read paths the most slack at the slow corner
while the SRAM's clock lies 0.12 to 0.30 ns ahead of the mean arrival of its
read registers. The slack decides, not the advance alone, because the SRAM's
branch parts from the registers' high in the tree, and the 5% derating on
both branches takes back part of the advance. In the grade's run the
advances are these.

.. list-table:: SRAM clock advance on the final layout, grade's run
   :header-rows: 1

   * - SRAM
     - Fed from
     - Slow
     - Typical
     - Fast
   * - ``u_seg_ram0``
     - one ``sg13g2_buf_8``
     - 0.230 ns
     - 0.152 ns
     - 0.102 ns
   * - ``u_seg_ram1``
     - one ``sg13g2_buf_8``
     - 0.262 ns
     - 0.182 ns
     - 0.130 ns
   * - ``u_delay_ram_i``
     - one ``sg13g2_buf_8``
     - 0.286 ns
     - 0.187 ns
     - 0.124 ns
   * - ``u_delay_ram_q``
     - two ``sg13g2_buf_4``
     - 0.259 ns
     - 0.172 ns
     - 0.115 ns

This is the only planned skew of the grade. The SRAMs' address, data and
enable inputs lose as much and keep about 5 ns, and hold into the SRAMs
gains. The skew over all sinks, SRAMs included, comes to 0.354 ns at the
slow corner against the 0.6 ns limit, and the mean arrival of 1.314 ns lies
in the 1.0 band. No trunk buffer was needed. The clock arrival script
measures each advance at every corner and judges it at the slow corner, and
the case ``tests/cases/clock_arrivals_sram_late.sh`` moves ``u_seg_ram1``
onto the leaf of its read registers and must fail on its advance.

Spares of the grade
~~~~~~~~~~~~~~~~~~~

The spare set is designed in before the tree as in 2.0, from this netlist
and its placement: 24 clusters (16 in the west region, 8 in the channel),
with 576 spares and 299 ties. The tree builder moved one spare clock gate
75 um on the first layout, past the cluster radius, so the set is held in
place while the tree is built (``spare_hold_for_tree``) and marked
``dont_touch`` after it. Six of the 299 tie nets carry a Metal3 jog, which
stands open in ``tb/pending`` as in 2.0 (:doc:`../runs/fast`).

Low-power build
---------------

Release 4.0 is the release 1.3 function at 106 MHz with less power, and it
drops into the place of release 1.3 in the same way as the fast grade: the
die, the core, the SRAM places and orientations, the power grid and every
pin's layer and shape are those of 1.3. Its RTL is the 1.3 copy with the
patches of ``eco/low_power``, synthesized against the 1.0 constraints with
every register mapped to ``sg13g2_dfrbpq_1``. ``make low_power_layout`` runs
the stages of 1.0 on that netlist, and ``flow/settings.tcl`` then reads
``flow/settings_low_power.tcl`` last. The clocks, budgets, caps and bands are
those of 1.0, and the build adds a floor of 0.30 ns of setup slack at the
slow corner, kept for a later change on the spares. The build's run is the
layout that ``make low_power_layout`` builds from the release commit
(:doc:`../runs/low_power`).

The netlist holds 26,948 cells in 391,875 um\ :sup:`2`, which starts the
fixed core at 52.71%, inside the window of 52% to 54%. The registers without
``Q_N`` are smaller than ``sg13g2_dfrbp_1``, and the inverters that take over
the complement outputs make up most of the difference.

Scan flops
~~~~~~~~~~

The scan swap replaces each ``sg13g2_dfrbpq_1`` with ``sg13g2_sdfrbpq_1``,
its scan twin without ``Q_N``, and stops if a register uses a pin that the
twin lacks (``tests/cases/scan_swap_missing_pin.sh``). The nine chains are
stitched from the placement as in 1.0.

Clock tree of the build
~~~~~~~~~~~~~~~~~~~~~~~

The tree is built from ``sg13g2_buf_2``, ``_4`` and ``_8``, with
``sg13g2_buf_8`` at the root and ``sg13g2_buf_4`` at every cluster of
register pins. Without ``sg13g2_buf_16`` the tree is slower, and a tree of
``sg13g2_buf_4`` alone, or with it at the root, put the slow mean arrival
above its 1.55 ns band. The build's tree has 776 buffers on ``clk`` and
draws 1.86 mW against 2.13 mW in 1.3, and it keeps the insertion delay,
skew, mean-arrival and port-register figures of 1.0 (:doc:`../runs/low_power`).

Spares of the build
~~~~~~~~~~~~~~~~~~~

The spare set is designed in before the tree as in 2.0 and 3.0. The share of
the placed cells gave 23 clusters on the first layout of the 1.3 netlist,
which left a register 355 um from the nearest spare flops, so the build keeps
24 clusters (``spare_cluster_floor``). Where the gaps near a cluster centre
are too narrow for its spare flops, the design cells inside the 50 um window
may shift by up to the 10 um displacement limit to let them in
(``spare_make_room``). The spare flops keep ``sg13g2_sdfrbp_1`` with its
``Q_N`` output. Four of the 297 tie nets carry a Metal3 jog, which stands
open in ``tb/pending`` as in 2.0 and 3.0.

Two-SRAM derivative
-------------------

Release 5.0 is the release 4.0 build with its four 1024 x 32 SRAMs replaced
by two ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros of 784.48 by 336.46 um.
The segment-sync integrals of both sample phases share one macro
(``u_seg_ram``), and the output delay's I and Q words share the other
(``u_delay_ram``). Its RTL is the 4.0 copy with the patches of
``eco/two_sram``, synthesized against the 1.0 constraints with every register
mapped to ``sg13g2_dfrbpq_1``. ``make two_sram_layout`` runs the stages of
1.0 on that netlist, and ``flow/settings.tcl`` then reads
``flow/settings_two_sram.tcl`` last. That file takes the tree, register
cells and spare design of 4.0 from ``flow/settings_low_power.tcl`` and sets
the outline, the macros, the pins and the spare floor of the derivative. The
clocks, budgets, caps and bands are those of 1.0, with the 0.30 ns setup
floor of 4.0.

The development run is the layout that ``make two_sram_layout`` built during
development under ``build/two_sram/layout``. Figures marked with it come from
its synthesis and stage logs, its floorplan check, the project's scripts on
its layout and its final DEF. The drawing places each unit where the
centroid of its registers lies in that final layout.

.. code-block:: text

                    north: reg_*, sts_*
   1149.12 +--------------------------+------------------------------+
           | cfg_port, core_regs,     | u_seg_ram                    |
           | input_stage, NCOs, loops,| R0, pins v                   |
    812.66 | sine table               +------------------------------+
    in_* ->| derotator, farrow_i,     | farrow_q, seg_sync,          |-> eq_*
           | field_sync decision,     | ntsc_comb, seg_delay         |
    344.02 | field_sync phase 1       +------------------------------+
           | field_sync phase 0       | u_delay_ram                  |
           |                          | MX, pins ^                   |
      7.56 +--------------------------+------------------------------+
         10.08              clk  747.36                        1531.84
             south: clocks, resets, test_mode, scan_en, scan_in, scan_out

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is sized by the rule of 1.0, at 53% starting utilization on a
4:3 core in whole steps of 21 sites by 2 rows (10.08 by 7.56 um), with one
step more all round for the die. The first synthesis of the changed RTL,
which is the derivative's RTL freeze, has 26,897 cells and 3,436 registers.
Synthesis reports 391,222 um\ :sup:`2` of standard cells from the Liberty
areas, and the floorplan stage adds up 391,288 um\ :sup:`2` from the LEF, so

   core area = (0.39129 + 0.52789) mm\ :sup:`2` / 0.53 = 1.7343 mm\ :sup:`2`

   height = sqrt(3/4 x 1.7343 mm\ :sup:`2`) = 1,140.5 um, width = 1,520.7 um

The width is 150.86 steps, so the core takes 151 steps, with 302 rows.

.. list-table:: Outline of release 5.0 against release 4.0
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 5.0, development run
   * - standard cells at synthesis
     - 26,948 cells, 391,875 um\ :sup:`2`
     - 26,897 cells, 391,222 um\ :sup:`2`
   * - SRAMs
     - 4 x 416.64 x 336.46 um, 560,731 um\ :sup:`2`
     - 2 x 784.48 x 336.46 um, 527,892 um\ :sup:`2`
   * - core
     - 1,552.32 x 1,164.24 um (154 steps), 1,807,273 um\ :sup:`2`
     - 1,522.08 x 1,141.56 um (151 steps), 1,737,546 um\ :sup:`2`
   * - die
     - 1,572.48 x 1,179.36 um, 1,854,520 um\ :sup:`2`
     - 1,542.24 x 1,156.68 um, 1,783,879 um\ :sup:`2` (3.8% less)
   * - starting utilization
     - 52.71%
     - 0.91918 / 1.73755 = 52.90%

The limits hold the die at most 1,790,000 um\ :sup:`2`. The 151-step die meets
that, and the next step up (1,552.32 x 1,164.24 um, 1,807,273 um\ :sup:`2`)
does not. The 151-step core is nearest to the 53% size for a netlist of
386,918 to 399,116 um\ :sup:`2` of standard cells. The die and core are set
figures in ``flow/settings_two_sram.tcl`` with ``outline_rule`` set to
``nearest_step``, so the floorplan stage stops if the netlist wants another
step count, and the floorplan check prints the window:

.. code-block:: text

   PASS core of 151 steps is the nearest to 53% (150.86 wanted); it is nearest for 386918 to 399116 um2 of cells, the netlist has 391288

Macros of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The macros form one column on the east side, as the east column of 1.0
stood. The samples enter on the west and are derotated and interpolated in
the west region, and the stream leaves on the east edge. Every macro
connection then lies in the channel between the two pin edges, which also
carries the stream to the ``eq_*`` pins, and none has to cross a macro.

The segment-sync macro is the upper one. The segment sync's outputs (lock,
peak, confidence and status) go to the register bank and to the ``sts_*``
pins on the north edge, and its timing error feeds the timing loop in the
west region. The output delay feeds the equalizer stream, whose pins stand
on the east edge in the channel and can be reached from either macro. Both
orders were run to detailed placement on the same netlist, the other order
with a copy of the settings that swaps the two macros and nothing else
(``make two_sram_order_trial``), and the wire length agrees with the data
flow.

.. list-table:: Order of the macros, placed designs of the development run
   :header-rows: 1

   * - Figure
     - ``u_seg_ram`` north, kept
     - ``u_delay_ram`` north
   * - HPWL after global placement, legalized
     - 813,049 um
     - 842,188 um (+3.6%)
   * - HPWL after detailed placement
     - 798,743 um
     - 823,789 um (+3.1%)
   * - worst setup slack after detailed placement, slow corner
     - 1.148 ns
     - 1.148 ns

The macros keep their native orientation or are mirrored, never rotated, so
their Metal4 supply pins stay vertical. The 1024 x 64 macro has its 350
signal pins on Metal2 along its lower edge in its native orientation. The
upper macro therefore sits at R0 with its pin edge down, flush with the
north core edge, and the lower one is mirrored (MX) with its pin edge up,
flush with the south core edge.

Against the east core edge the macro would start 1,536.67 sites of 0.48 um
from the core origin. It stands 0.32 um further west, at 1,536 sites, so
that its Metal2 pins keep the phase of the vertical tracks, as in 2.0. The
floorplan check prints the origin of each macro in sites and fails on a
fraction.

.. list-table:: SRAM placement, development run
   :header-rows: 1

   * - Instance
     - Lower-left corner
     - Orientation
     - Pin edge at
   * - ``u_seg_ram.u_macro``
     - (747.36, 812.66)
     - R0
     - y = 812.66
   * - ``u_delay_ram.u_macro``
     - (747.36, 7.56)
     - MX
     - y = 344.02

Halo, bands and channel
~~~~~~~~~~~~~~~~~~~~~~~

The pin edge is where the routing is dense, because every signal pin of a
macro leaves it on Metal2. The 1024 x 32 macro has 190 signal pins over 410 um
of its edge and the 1024 x 64 macro 350 over 778 um, about 0.46 and 0.45 pins
per um, so each um of the edge carries the same wiring as in 1.0. The
derivative therefore keeps the 30 um halo, in which the rows are cut, and the
band 20 um deep and as wide as the macro beyond the halo on the pin edge,
fenced for the read registers and the tie cells alone. In the development run
the band of ``u_seg_ram`` holds 48 read registers and 224 ties, and that of
``u_delay_ram`` 49 read registers and 223 ties.

The channel between the pin edges runs from y = 344.02 to 812.66, which is
468.64 um, and is 784.48 um wide. Of that, 368.64 um (y = 394.02 to 762.66)
lies outside the halos and bands, against 391.32 um in 1.0. The west region
runs from the core's west edge to the macros' halo (x = 10.08 to 717.36) over
the full core height, and the channel region from that line to the east core
edge (x = 717.36 to 1,532.16) between the bands.

.. list-table:: Core areas, development run
   :header-rows: 1

   * - Area
     - um\ :sup:`2`
   * - core
     - 1,737,546
   * - macros
     - 527,892
   * - halos, with the strips beside the bands and at the east core edge
     - 70,504
   * - fenced bands for read registers and ties
     - 31,379
   * - west region, 707.28 x 1,141.56 um
     - 807,403 (72.9% of the free area)
   * - channel, 814.80 x 368.64 um
     - 300,368 (27.1%)

No unit is fenced into a region, as in 1.0, and the placer is free. The two
regions serve the spare set alone. Outside the macros and halos, the standard
cells of the development run cover 34.3% of the area at synthesis, as in 1.0,
and 42.6% in the final layout (485,659 um\ :sup:`2`).

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The pin stage reads ``flow/pins_release_1_3.tsv`` (``pin_order``). Each edge
keeps the order and spacing of 1.3, and each edge's group is centred at the
same fraction of its edge as in 1.3. The die is 0.9808 times the 1.3 die in
both directions, so each middle moves to 0.9808 times its 1.3 position,
rounded to the track pitch (0.42 um on Metal3, 0.48 um on Metal2). After
global placement the south pins move as one until ``clk`` lies below the
centroid of the clock sinks, the rule of 1.0. In the development run the
centroid lay at x = 642.95, and ``clk`` stands on the nearest Metal2 track at
x = 642.72.

.. list-table:: Pin placement, development run
   :header-rows: 1

   * - Edge
     - Pins
     - Middle in 1.3
     - Middle in 5.0
     - Pins placed
   * - west
     - 21
     - y = 730.38
     - y = 716.52
     - y = 707.70 to 725.34
   * - east
     - 29
     - y = 591.36
     - y = 580.02
     - y = 386.82 to 773.22
   * - north
     - 46
     - x = 577.92
     - x = 566.88
     - x = 495.84 to 637.92
   * - south
     - 24
     - x = 558.72
     - x = 532.32, after the move from 548.16
     - x = 421.92 to 642.72

Every signal pin lies outside the span of a macro. The east pins lie
between the two macros, and the north and south pins west of the halo line
at x = 717.36. The floorplan check compares the order of each edge with the
list, and ``tests/cases/floorplan_pin_order.sh`` must fail on a copy with two
pins swapped.

Release 5.1 takes the place of 5.0, so its pin stage reads every pin from
``flow/pins_release_5_0.tsv`` (``pin_list``), which ``scripts/pin_list.py``
wrote from the 5.0 final DEF, and the south pins stay where 5.0 put them.
In its development run the centroid of the clock sinks lay 3.00 um from
``clk``. Outline, macros, grid and spare rules are those of 5.0.

Power grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is that of 1.0, built by the same stage: Metal1 followpins joined
to vertical TopMetal1 straps of 2.2 um at 37.8 um per net through via stacks,
with the first VSS strap at x = 23.68 and the first VDD strap at x = 42.58.
The core width of 1,522.08 um holds 40 straps of each net, against 41 in 1.0.
Metal5 straps of 2.0 um at 30 um per net run across each macro and its Metal4
supply pins, 11 of each net over each macro. The TopMetal1 straps are the
block's supply pins, and :doc:`integration` derives the feed points for
them.

Spares of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The spare set is designed in before the tree as in 4.0, shared out between
the west region and the channel by the cell area of their registers and
logic cells. Two percent of the 29,047 placed cells gives 24 clusters. On the
first layout of the derivative with 24, the channel got 6 clusters, and a
logic cell at (1,530.7, 757.9), the channel's east end, lay 369.1 um from the
nearest one, past the 350 um bound, so the spare stage stopped. The channel
is 815 um long and 369 um tall, and six centres along it left its east end
out of reach. ``spare_cluster_floor`` is therefore 26, which gives the
channel 7.

.. list-table:: Clusters by region, development run
   :header-rows: 1

   * - Region
     - Registers
     - Logic cells
     - Their area (um\ :sup:`2`)
     - Share
     - Clusters
   * - west
     - 2,285
     - 19,746
     - 329,121
     - 72.9% (19.0 clusters)
     - 19
   * - channel
     - 1,151
     - 5,345
     - 122,116
     - 27.1% (7.0 clusters)
     - 7

The set has 624 spares (2.15% of the placed cells) and 328 tie cells. Every
register lies within 254.1 um of spare flops, and every logic cell within
313.0 um of a cluster, the farthest being the same cell at the channel's east
end. The tie nets are held to Metal2, and 3 of the 328 carry a Metal3 jog,
which stands open in ``tb/pending`` as in 2.0 to 4.0. The spare inventory of
the final DEF passed 146 items with that one open.

Results of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing ended without overflow. Its first routes overflowed by 136
tracks on 121 gcell edges, the rounds after them brought this to 30 tracks and
then 3, and the final congestion table reads 0. Detailed routing ended with no
violation, and the antenna stage left none. The final layout holds 1,013,551
um\ :sup:`2` of cells and macros, 58% of the core by the placer's count.

.. list-table:: Results of the final layout, development run
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - setup slack, slow corner, after global routing
     - 0.30 ns
     - 1.099 ns
   * - hold slack, fast corner, after global routing
     - 0 ns
     - 0.059 ns
   * - carrier loop round trip
     - 8 cycles
     - 4 register stages
   * - input port to interpolator output
     - 14 cycles
     - 6 register stages
   * - stage balance, derotator to interpolator
     - 1.5 ns below the slowest stage
     - slowest 9.189 ns (S2), the others within 0.112 ns
   * - loads of a fractional-delay or strobe register
     - 24
     - 18 at most

On the placed design of the development run the floorplan check passed 43 of
43 checks. ``tests/cases/floorplan_two_sram.sh`` runs it on two edited
copies, one with ``u_seg_ram`` flush with the east core edge and so off the
site grid, and one with a netlist outside the 151-step window, and each must
fail on the line that its case names. :doc:`integration` gives the clock
arrivals, the power and the sign-off figures of the derivative.
