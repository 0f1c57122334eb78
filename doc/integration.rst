Piave-SYNC integration notes
============================

Piave-SYNC sits between the IF down-converter and the adaptive equalizer of
the ATSC demodulator. It is one hardened level, ``piave_sync``, on IHP SG13G2,
1,572.48 um by 1,179.36 um, with four SRAMs inside. You place it as a macro
and join its supplies from TopMetal2. The block uses Metal1 to TopMetal1 and
draws nothing on TopMetal2. Its ports, registers and reset behaviour are
specified in :doc:`interface`, and its physical plan is in :doc:`floorplan`.

The measured figures below come from the build and sign-off run on a clean
clone of commit 9d0997f, called the 9d0997f run. The block was signed off on
a clean clone of commit 5c10ae8, whose layout is the same and whose whole
sign-off run ended SIGNOFF PASS with the same figures. Its recorded figures
are in ``runs/signoff.csv``.

Views
-----

The project's Makefile is to build every view from its own checkout.
`Delivered views`_ lists the files.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the whole block with the SRAM layouts merged in
   * - DEF
     - the final placement and routing, with the supply straps and pins
   * - netlist
     - final Verilog netlist with the scan chains stitched, kit cells and four
       ``RM_IHPSG13_1P_1024x32_c2_bm_bist`` instances
   * - SPEF
     - parasitics extracted from the final layout
   * - SDC
     - the block's constraints for the functional and the scan-shift mode
       (``constraints/func.sdc`` and ``constraints/shift.sdc``)
   * - LEF abstract
     - outline, signal pins on Metal2 and Metal3 at the edges, ``VDD`` and
       ``VSS`` pins on TopMetal1, obstructions on Metal1 to TopMetal1
   * - Liberty
     - one file per corner: slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast (1.32 V, -40 C)

The SPEF is a single file, extracted with the flow platform's rules, which
are nominal only. Sign-off takes the maximum and minimum RC as that
capacitance times 1.12 and 0.88, and a chip-level run that reads this SPEF
should do the same.

The SDC files take the mean clock arrival at the registers from a procedure of
the sign-off command. At the chip level you can use the mean arrivals under
`Clocks and port budgets`_ instead.

Each Liberty view must be written in a session that has only its own corner
loaded. With several corners loaded, a fast view can take the slow
clock-to-output and hide hold failures at the chip level. Note that the kit's
fast SRAM view is characterized at -55 C, while the fast standard-cell corner
is at -40 C.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The
SRAM array supply is joined to ``VDD`` inside. The supply pins are the
block's vertical TopMetal1 straps, 2.2 um wide, one of each net every 37.8 um
with ``VDD`` 18.9 um east of ``VSS``. Forty-one straps of each net run over
the full core height. The first ``VSS`` strap is centred at x = 23.68 um and
the first ``VDD`` strap at x = 42.58 um, from the lower-left corner of the
die. The LEF abstract will carry the exact positions, and until it is built
they are in the DEF.

Your TopMetal2 straps run horizontally across the block. You join them to the
block with a TopVia2 array at every crossing of a TopMetal2 strap with a
TopMetal1 pin of the same net. These crossings are the block's feed points.
The block assumes that your ``VDD`` and ``VSS`` straps each cross it at a
pitch of 302.4 um or less, so at least four rows of feed points per net over
its height.

The IR check of sign-off takes the supply as ideal at assumed feed points.
``scripts/power_sources.py`` reads the straps from the final DEF and writes
them into ``signoff/power_sources.toml``, four rows per net at the 302.4 um
pitch, the first half a pitch above the lower end of the straps. That gives
164 feed points per net.

.. list-table:: Assumed feed points, 9d0997f run
   :header-rows: 1

   * - Net
     - Straps
     - Rows at y (um)
   * - ``VDD``
     - 41
     - 158.54, 460.94, 763.34, 1,065.74
   * - ``VSS``
     - 41
     - 158.13, 460.53, 762.93, 1,065.33

Static IR drop adds up across the levels. The block must hold its own drop,
from the feed points to any cell, within 3% of the supply on each rail.
Sign-off measured it at the typical corner, with the 11.22 mW of the
testbench's workload run.

.. list-table:: Static drop, 9d0997f run, sign-off ir
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 1.2 V
     - At
   * - ``VDD``
     - 0.396 mV
     - 0.033%
     - ``rebuffer1042`` (11.55, 510.13)
   * - ``VSS``
     - 0.309 mV
     - 0.026%
     - ``clkbuf_leaf_0_clk`` (740.40, 680.01)

Your drop up to the feed points comes on top, and it must fit in what the
chip's limit leaves after the block's figure. These figures hold only for the
feed points above. If your straps cross the block at a wider pitch, the check
must be run again with your crossings. The drop inside the SRAMs is not
analysed, because the check sees them only through their abstract.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Inside the block
   * - ``clk``
     - 106 MHz (9.434 ns), 25 MHz in scan shift
     - insertion delay at most 2.7 ns and skew at most 0.6 ns at every
       corner, from the ``clk`` pin to every register and SRAM clock pin
   * - ``cfg_clk``
     - 25 MHz (40 ns), asynchronous to ``clk``
     - no insertion-delay limit

The down-converter and the equalizer are built to the same insertion delay as
this block, and to the same band of mean clock arrival, which
`Common clock arrival target`_ states. The sample interfaces then close
without retiming. The Liberty views will carry the block's clock latency.
Until they are built, take the mean arrivals below.

.. list-table:: Clock arrivals on the final layout, 9d0997f run
   :header-rows: 1

   * - Corner
     - ``clk`` insertion delay
     - ``clk`` skew
     - ``clk`` mean arrival
     - ``clk`` port registers from the mean
     - ``cfg_clk`` mean arrival
   * - slow
     - 1.464 ns
     - 0.295 ns
     - 1.363 ns
     - 0.051 ns
     - 0.820 ns
   * - typical
     - 0.945 ns
     - 0.190 ns
     - 0.868 ns
     - 0.038 ns
     - 0.516 ns
   * - fast
     - 0.633 ns
     - 0.124 ns
     - 0.584 ns
     - 0.027 ns
     - 0.346 ns

The insertion delay and skew come from ``scripts/clock_arrivals.tcl``, over
all registers and SRAM clock pins. The mean arrivals and the port-register
offsets come from the clock check of sign-off, over registers only, and are
the ones that the port budgets count from.

The registers on ``in_*``, ``eq_*`` and ``sts_*`` are held within 0.25 ns of
the block's mean ``clk`` arrival at every corner. Every port budget below
counts from that mean arrival. Setup uncertainty is 3% of the period (0.283 ns
on ``clk`` and 1.2 ns on ``cfg_clk``), and hold uncertainty is 50 ps. Each
port is timed with an ``sg13g2_buf_4`` driving it and a 20 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - What the neighbour sees
   * - ``in_valid``, ``in_i``, ``in_q``
     - ``clk``
     - input 3.8 ns
     - new data may reach the pin from 0 to 3.8 ns after the mean arrival of
       the launching edge
   * - ``eq_*``
     - ``clk``
     - output 4.7 ns
     - data change no earlier than 0.30 ns after the mean arrival and are
       valid by 4.45 ns after it
   * - ``sts_*``
     - ``clk``
     - output 5.0 ns
     - data change no earlier than 0.30 ns after the mean arrival and are
       valid by 4.15 ns after it
   * - ``reg_*`` inputs
     - ``cfg_clk``
     - input 18 ns
     - new data may reach the pin from 0 to 18 ns after the ``cfg_clk`` mean
       arrival
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - output 18 ns
     - valid by 20.8 ns after the ``cfg_clk`` mean arrival
   * - ``scan_in``, ``scan_out``
     - their chain's clock, 25 MHz
     - input 3.8 ns, output 4.7 ns
     - timed in scan shift only

In the 9d0997f run all ports met their budgets in both modes at all three
corners. The worst output at the slow corner is ``sts_overrun``, with
2.733 ns of setup slack.

``in_*`` carry no synchronizer, so they must be driven from ``clk``.
``in_valid`` may be high at most every second cycle. A sample that follows an
accepted one in the next cycle is dropped and sets ``sts_overrun``. The
register port may be driven from any logic on ``cfg_clk`` that keeps the
four-phase handshake.

Common clock arrival target
---------------------------

The insertion-delay limit alone does not make the three blocks agree on
their clock. Two trees of 0.9 ns and 1.6 ns at the fast corner both meet it,
and a stream output that changes 0.3 ns after the earlier clock is then taken
by the later one a cycle early. Every block on the sample path is therefore
built with its mean ``clk`` arrival inside one band at each corner.

The mean arrival is the average, over every ``clk`` register and SRAM clock
pin, of the midpoint between the early and the late arrival of the rising
edge. The port budgets count from the same point.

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
  0, because the down-converter holds its own outputs by the same rule.
- Setup. The band width is taken from the slack between the two blocks'
  budgets, out of the 9.434 ns period. The stream is valid 4.45 ns after this
  block's mean arrival (output budget 4.7 ns), so the equalizer's input
  budget for ``eq_*`` must be at least 4.75 ns, wires aside. The sample input
  expects data 3.8 ns after this block's mean arrival (input budget 3.8 ns),
  so the down-converter's outputs must be valid 3.5 ns after its own mean.

The project measures the mean twice. The clock tree stage estimates it from
the placement and adds buffers in the trunk, just ahead of the root buffer,
until every corner reaches its lower bound. It stops if a corner lies above
its upper bound. The placement estimate reads 0.1 to 0.17 ns above the
extracted routed tree, so the stage and the check on the placed tree judge
the estimate less an excess of 0.17 ns slow, 0.14 ns typical and 0.12 ns
fast, taken from the layout below. ``scripts/clock_arrivals.tcl`` judges the
placed tree before routing and the extracted final layout after it.

.. list-table:: Mean ``clk`` arrival, layout of commit eb80e1f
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

The clock tree stage of that layout added no trunk buffer.

Resets
------

``rst_n`` and ``cfg_rst_n`` are active low. ``rst_n`` is asserted
asynchronously and released inside through two flip-flops of ``clk``.
``cfg_rst_n`` acts only through two-flip-flop synchronizers, one in
``cfg_clk`` and one in ``clk``, so both its assertion and its release take
two cycles of each clock, and both clocks must run while it is low. Hold each
pin low for at least four cycles of its own clock, which is 38 ns for
``rst_n`` and 160 ns for ``cfg_rst_n``. The two need no order, and either can
be asserted alone at any time, in mid-traffic as well. What each does is in
:doc:`interface`.

Drive ``rst_n`` without glitches, because any low pulse resets the core at
once. While ``test_mode`` is 1 its synchronizer is bypassed, so the pin acts
on the registers directly.

After ``rst_n`` the stream stays off until one segment has passed through the
segment delay, which takes at least 77 us (832 symbols at 10.762 Msymbol/s).
Segment and field marks follow once segment lock is reached.

Scan and test mode
------------------

Every flip-flop is on one of nine scan chains. No chain crosses a clock
domain, and no chain ends on the first stage of a synchronizer.

.. list-table:: Scan chains of the final netlist, 9d0997f run
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - ``scan_in[6:0]`` to ``scan_out[6:0]``
     - ``clk``
     - 418 flip-flops each
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``clk``
     - 419 flip-flops
   * - ``scan_in[8]`` to ``scan_out[8]``
     - ``cfg_clk``
     - 77 flip-flops

For scan shift, set ``scan_en`` and ``test_mode`` to 1 and run both clocks at
25 MHz. ``scan_en`` is also the test enable of every clock gate, so all
registers shift. Scan shift and functional operation are the only modes that
the block is timed in. For functional operation, hold ``scan_en`` and
``test_mode`` at 0.

In the 9d0997f run the scan shift simulation of the final netlist shifted
zeros, ones and an alternating pattern through each chain at 25 MHz, and all
27 patterns passed.

The RTL ties ``scan_out`` low, and the chains exist only in the netlist. A
chip-level simulation on the RTL therefore sees 0 on ``scan_out``. The SRAMs'
BIST ports are tied off inside, so no memory test from outside reaches them.

Antennas
--------

The layout of the 9d0997f run has no antenna violation. The LEF
abstract may carry no antenna figures for the block's pins, and then your
antenna check cannot see the gate area behind them. Place an antenna diode
(``sg13g2_antennanp``) next to each input pin of the block and next to each
gate that an output of the block drives.

Delivered views
---------------

``make views`` builds every hand-off view under ``build/views`` from the
final layout, and checks each one: the LEF reads back with the block's size,
its 120 signal pins and its supply pins, each Liberty view reads with every
port, the fast view's clock-to-output and minimum periods lie below the slow
view's, and each mode's SDC reads onto that mode's timing views and bounds
every port of the mode's interfaces.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``piave_sync.gds``
     - the merged GDS of the final layout
   * - ``piave_sync.v``
     - the final netlist
   * - ``piave_sync.lef``
     - the abstract, 1,572.48 by 1,179.36 um, with 120 signal pins carrying
       antenna figures, and ``VDD`` and ``VSS`` on TopMetal1 (41 straps each,
       37.8 um apart); Metal1 to TopMetal1 are blocked over the whole block
   * - ``piave_sync_slow.spef``, ``_typ``, ``_fast``
     - parasitics extracted with the platform's nominal rules; the slow and
       fast files scale every capacitance by 1.12 and 0.88, as sign-off does
   * - ``piave_sync_func.sdc``, ``piave_sync_shift.sdc``
     - the constraints of the functional and the scan shift mode, each
       written in a session of its own
   * - ``piave_sync_func_slow.lib``, ``_typ``, ``_fast``
     - functional timing views, each written with only its own corner loaded,
       from the functional SDC without driving cells
   * - ``piave_sync_shift_slow.lib``, ``_typ``, ``_fast``
     - scan shift timing views, written in the same way from the shift SDC,
       with ``scan_en`` and ``test_mode`` held at 1

The Liberty views leave out the ``set_max_delay`` bounds between ``clk`` and
``cfg_clk``, so time the register port's crossing inside the block from its
own sign-off.
