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

Worst paths against release 1.0
-------------------------------

Setup slack at the slow corner fell from 1.295 ns in 1.0 to 1.152 ns in 2.0.
The release run's own timing reports were not kept, so the paths below come
from a sign-off timing run on the release's DEF, made after the release. The
final DEF in ``build/compact/layout`` has the MD5 sum
``25289b29b6ee60b7f9b3f7534c4e028d``, the same as the release run's
(:doc:`release`, section Release 2.0 run), and the run was

.. code-block:: text

   signoff run signoff/piave_sync_compact.toml --only slack --out build/h_compact_paths -j 4
   PASS  slack        39 of 39 items passed, 74 s
   figures: period_ns=9.434 setup_slack_ns=1.1517 hold_slack_ns=0.074693

which gives the release's 1.152 ns setup and 0.075 ns hold slack. The same
command on the 1.0 DEF (``d09770fa``, ``signoff/piave_sync.toml``, ``--out
build/h_compact_paths/release_1_0``) gave 1.2954 ns and every 1.0 slack in
:doc:`signoff`, section Paths, to the picosecond. The 1.0 figures of the
``u_seg_ram0`` row and of the ports, which that section does not give, come
from this second run.

The groups are those of :doc:`signoff`: the read registers of each SRAM,
the timing loop's registers, the stages S1 to S5 as
``scripts/stage_balance.tcl`` and ``flow/report_timing.tcl`` define them, and
the ports. The worst path into a group is the endpoint with the least setup
slack in ``timing/func/slow_1p08V_125C/sta.tsv`` of the run, with its
startpoint.

.. list-table:: Setup, ``func``, slow corner, worst path into each group
   :header-rows: 1

   * - Group
     - 1.0 (ns)
     - 2.0 (ns)
     - 2.0 startpoint
     - 2.0 endpoint
   * - ``u_seg_ram0`` read
     - 1.339
     - 1.152
     - ``u_seg_ram0.u_macro`` (``A_DOUT[21]``)
     - ``u_seg_sync.g_phase[0].read_word[21]``
   * - ``u_seg_ram1`` read
     - 1.295
     - 1.158
     - ``u_seg_ram1.u_macro`` (``A_DOUT[20]``)
     - ``u_seg_sync.g_phase[1].read_word[20]``
   * - ``u_delay_ram_q`` read
     - 1.351
     - 1.274
     - ``u_delay_ram_q.u_macro`` (``A_DOUT[5]``)
     - ``u_seg_delay.old_word_q[5]``
   * - ``u_delay_ram_i`` read
     - 1.354
     - 1.277
     - ``u_delay_ram_i.u_macro`` (``A_DOUT[0]``)
     - ``u_seg_delay.old_word_i[0]``
   * - timing loop filter
     - 1.462
     - 1.473
     - ``u_core_regs.timing_ki[0]``
     - ``u_timing_loop.correction[27]``
   * - S1, NCOs and derotator
     - 1.769
     - 1.576
     - ``u_pilot_loop.correction[0]``
     - ``u_carrier_nco.phase[31]``
   * - S2, Farrow coefficients
     - 1.610
     - 1.529
     - ``u_farrow_i.w2[0]``
     - ``u_farrow_i.c3[16]``
   * - S3, first multiply-add
     - 1.622
     - 1.647
     - ``u_farrow_q.mu2[3]``
     - ``u_farrow_q.v3[17]``
   * - S4, second multiply-add
     - 1.787
     - 1.656
     - ``u_farrow_q.mu3[4]``
     - ``u_farrow_q.v4[18]``
   * - S5, last multiply-add
     - 1.828
     - 1.618
     - ``u_farrow_q.mu4[2]``
     - ``u_farrow_q.y[3]``
   * - sample inputs
     - 4.162
     - 4.053
     - ``in_valid``
     - ``u_input_stage.u_sample_gate`` (enable)
   * - equalizer outputs
     - 2.481
     - 2.407
     - ``u_seg_delay.eq_field_odd``
     - ``eq_field_odd``
   * - status outputs
     - 2.252
     - 2.389
     - ``u_input_stage.overrun``
     - ``sts_overrun``
   * - register port inputs (``cfg_clk``)
     - 19.771
     - 20.008
     - ``reg_wdata[3]``
     - ``u_cfg_port.port_wdata[3]``
   * - register port outputs (``cfg_clk``)
     - 19.968
     - 20.131
     - ``u_cfg_port.reg_rdata[2]``
     - ``reg_rdata[2]``

The worst path of each release, from ``setup.rpt`` of the two runs (1.0
first):

.. code-block:: text

                       0.0656    0.0071    1.2637 ^ u_seg_ram1.u_macro/A_CLK (RM_IHPSG13_1P_1024x32_c2_bm_bist)
        1   11.6029    0.0820    7.6699    8.9335 ^ u_seg_ram1.u_macro/A_DOUT[15] (RM_IHPSG13_1P_1024x32_c2_bm_bist)
                       0.0615    0.0004    8.9339 ^ u_seg_sync.g_phase[1].read_word[15]$_DFF_PP0_/D (sg13g2_sdfrbp_1)
                       0.0496    0.0029   10.7976 ^ u_seg_sync.g_phase[1].read_word[15]$_DFF_PP0_/CLK (sg13g2_sdfrbp_1)
                                           1.2954   slack (MET)

                       0.0800    0.0045    1.3263 ^ u_seg_ram0.u_macro/A_CLK (RM_IHPSG13_1P_1024x32_c2_bm_bist)
        1   21.7386    0.0906    7.6998    9.0261 ^ u_seg_ram0.u_macro/A_DOUT[21] (RM_IHPSG13_1P_1024x32_c2_bm_bist)
        1   21.1892    0.0423    0.0624    9.0885 v rebuffer6362/Y (sg13g2_inv_4)
        1   30.3916    0.0366    0.0491    9.1377 ^ rebuffer6363/Y (sg13g2_inv_8)
                       0.0371    0.0033    9.1410 ^ u_seg_sync.g_phase[0].read_word[21]$_DFF_PP0_/D (sg13g2_sdfrbp_1)
                       0.0445    0.0012   10.8195 ^ u_seg_sync.g_phase[0].read_word[21]$_DFF_PP0_/CLK (sg13g2_sdfrbp_1)
                                           1.1517   slack (MET)

The segment-sync SRAM reads still set the period, and they lose the most.
In 1.0 the placer was free, and each read register stood within about 17 um
of its SRAM output pin along the band. In 2.0 segment sync is fenced into the
west region, and the read registers slide along their bands toward the rest
of the unit. Those of ``u_seg_ram0`` lie on average 52 um and at most 294 um
from their pins, and those of ``u_seg_ram1`` 80 um and 282 um. The worst one,
``read_word[21]`` of phase 0, stands at x = 573.6 um, about 268 um west of
``A_DOUT[21]`` (x = 841.2 um), and timing repair put an inverter pair under
the pin to drive the wire. Against the 1.0 path, the inverters and wire add
0.115 ns, the read takes 0.030 ns more into its heavier load, and the SRAM
clock pin is reached 0.063 ns later (1.326 against 1.264 ns). The capture
clock, 0.022 ns later, a larger common-path credit (0.034 ns) and a shorter
setup time (0.007 ns) give back 0.063 ns, so the slack falls by 0.144 ns
(1.2954 to 1.1517 ns).

The segment delay is fenced into the channel, and its read registers gather
between x = 1,107 and 1,279 um while the output pins span 1,005 to 1,400 um
(48 to 49 um from the pin on average, 109 um at most). Each of the two delay
reads loses 0.077 ns. About 0.05 ns of it comes from the SRAM clock pins,
which are reached later (1.319 against 1.266 ns) while the read registers
move by 0.01 ns, and about 0.03 ns from the read itself, which drives 21 to
24 fF against 12 to 13 fF.

The datapath stages keep 1.5 ns or more. S1, S4 and S5 lose 0.13 to
0.21 ns, S2 loses 0.08 ns, and S3 and the timing loop gain 0.01 to 0.03 ns.
S1's worst path moved from the timing NCO (1.769 ns in 1.0, 1.636 ns in
2.0) to the carrier NCO (1.870 ns in 1.0). The clocks of these registers
arrive within 0.06 ns of their 1.0 times, and the end registers of a path
lie about as far apart as in 1.0 (S5 230 um against 227 um, S1 255 um
against 277 um). The loss lies in the logic between them. The same function is
placed at a higher density in the west region, and its gates drive more load
along the path (418 fF against 361 fF into the carrier NCO, 408 fF against
347 fF in S5). By sign-off's slacks S1 to S5 now lie within 0.127 ns of each other,
against 0.218 ns in 1.0.

At the ports, the status outputs gain 0.137 ns. ``sts_seg_lock`` (2.461 ns)
now leaves from ``u_seg_sync`` in the west region, 299 um from its north pin
against 522 um in 1.0, since segment sync lies under the north pins and the
die is 113 um lower. The other port groups move by at most 0.24 ns on
budgets of 3.8 to 18 ns.

To break the paths into clock and data delays, the router read
``build/compact/layout/final.odb`` and ``build/layout/final.odb`` with the
slow-corner SPEF of each run above and ``constraints/func.sdc``, and timed
the worst path of each group. Its slacks lie within 0.002 ns of sign-off's,
except the three 2.0 SRAM reads that it timed, which it puts 0.005 to
0.008 ns lower (1.144 ns for the worst). It reads the flow's database, not
the DEF, which probably accounts for that. The breakdowns above for the delay
reads and the datapath stages come from that session, and the register
positions from the two final DEFs. The cause of the loss on the
reads is read from the placement and was not tried with a changed layout.
Nothing in the layout was changed, and hold and the ``shift`` mode were not
compared.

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
