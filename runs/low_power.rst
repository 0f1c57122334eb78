Low-power build
===============

Release 4.0 is the release 1.3 function at 106 MHz (9.434 ns, 0.283 ns setup
uncertainty, 5% OCV) with its power on the workload cut from 11.229 mW to at
most 10.1 mW, on the 1.3 outline, pins and supply straps. The 1.3 copy of the
sources takes the five patches of ``eco/low_power`` (``make
low_power_source``, under ``build/low_power``), synthesis maps every register
to ``sg13g2_dfrbpq_1``, the 1.0 stages lay it out on the settings of
``flow/settings_low_power.tcl``, and ``signoff/piave_sync_low_power.toml``
signs it off against ``signoff/piave_sync_low_power.limits.toml``. Every
power figure below is sign-off's ``power_mw``: the locked workload run on the
final netlist with extracted parasitics at the typical corner, by
``signoff run ... --only power``, and every table comes from that run's
``power/instances.tsv`` through ``scripts/power_table.py``.

Where the power goes in release 1.3
-----------------------------------

The first table is sign-off's power run on the released 1.3 layout (final DEF
``85c3c6bd``), before any change. It gives 11.229 mW, the figure of the 1.3
release run.

.. list-table:: Release 1.3 by group
   :header-rows: 1

   * - Group
     - Instances
     - Power (mW)
     - Share
     - Internal (mW)
     - Switching (mW)
   * - registers
     - 3,434
     - 5.364
     - 47.8%
     - 4.934
     - 0.427
   * - logic
     - 23,990
     - 2.502
     - 22.3%
     - 0.924
     - 1.575
   * - clock tree buffers
     - 695
     - 2.127
     - 18.9%
     - 1.173
     - 0.954
   * - SRAMs
     - 4
     - 1.008
     - 9.0%
     - 1.003
     - 0.003
   * - clock gates
     - 41
     - 0.166
     - 1.5%
     - 0.141
     - 0.025
   * - hold buffers
     - 246
     - 0.057
     - 0.5%
     - 0.041
     - 0.016
   * - spare cells
     - 792
     - 0.005
     - 0.0%
     - 0.005
     - 0.000

Synthesis flattens the units, so logic cells keep no unit name and count at
the top level. Registers, gates and SRAMs keep their names.

.. table:: Release 1.3 by unit, registers and gates, in mW

   ======================  =========  =====  =====
   Unit                    Registers  Gates  Total
   ======================  =========  =====  =====
   u_field_sync                1.456  0.022  1.478
   u_farrow_q                  0.697  0.024  0.721
   u_farrow_i                  0.680  0.024  0.704
   u_ntsc_comb                 0.654  0.010  0.663
   u_seg_sync                  0.302  0.017  0.318
   u_pilot_loop                0.261  0.008  0.269
   u_input_stage               0.208  0.015  0.223
   u_seg_delay                 0.207  0.012  0.219
   u_derotator                 0.191  0.008  0.199
   u_core_regs                 0.173  0.002  0.174
   u_timing_nco                0.160  0.008  0.167
   u_timing_loop               0.138  0.002  0.139
   u_carrier_nco               0.123  0.008  0.130
   u_cfg_port                  0.054  0.000  0.054
   u_sine_table                0.041  0.008  0.049
   reset synchronizers         0.021  0.000  0.021
   ======================  =========  =====  =====

The gate table gives each clock gate's registers, the share of core cycles
on which its gated clock runs in the workload (its enable duty), the power of
its registers, of the gate and of the tree buffers that serve it alone. The
ungated row is every register clocked straight from the ``clk`` tree.

.. table:: Release 1.3 by clock gate

   ======================================  =========  =====  ============  =======  =============  =======
   Gate                                    Registers   Duty  Registers mW  Gate mW  Tree below mW  uW each
   ======================================  =========  =====  ============  =======  =============  =======
   ungated clk                                   147  1.000         0.757    0.000          0.502     5.15
   u_field_sync.g_phase[0].u_shift_gate          511  0.101         0.536    0.003          0.089     1.05
   u_field_sync.g_phase[1].u_shift_gate          511  0.101         0.405    0.003          0.088     0.79
   u_pilot_loop.u_loop_gate                       64  0.500         0.261    0.008          0.072     4.08
   u_ntsc_comb.g_phase[0].u_history_gate         288  0.101         0.287    0.003          0.048     1.00
   u_ntsc_comb.g_phase[1].u_history_gate         288  0.101         0.283    0.003          0.048     0.98
   u_farrow_q.u_stage2_gate                       80  0.203         0.232    0.004          0.038     2.90
   u_farrow_i.u_stage2_gate                       80  0.203         0.225    0.004          0.042     2.81
   u_farrow_q.u_window_gate                       36  0.500         0.230    0.008          0.033     6.38
   u_farrow_i.u_window_gate                       36  0.500         0.205    0.008          0.031     5.70
   u_timing_nco.u_nco_gate                        45  0.500         0.160    0.008          0.052     3.55
   u_derotator.u_derot_gate                       24  0.500         0.175    0.008          0.025     7.28
   u_field_sync.g_phase[0].u_group_gate          160  0.101         0.149    0.003          0.035     0.93
   u_carrier_nco.u_phase_gate                     32  0.500         0.123    0.008          0.041     3.84
   u_field_sync.g_phase[1].u_group_gate          160  0.101         0.136    0.003          0.030     0.85
   u_input_stage.u_sample_gate                    20  0.500         0.098    0.008          0.019     4.90
   u_input_stage.u_count_gate                     32  0.500         0.077    0.008          0.033     2.41
   u_farrow_q.u_stage4_gate                       31  0.203         0.086    0.004          0.011     2.76
   cfg_clk, ungated                               52  0.236         0.056    0.000          0.042     1.08
   u_farrow_i.u_stage4_gate                       31  0.203         0.082    0.004          0.011     2.66
   u_farrow_i.u_stage3_gate                       30  0.203         0.081    0.004          0.012     2.71
   u_farrow_q.u_stage3_gate                       30  0.203         0.081    0.004          0.011     2.71
   u_ntsc_comb.u_output_gate                      35  0.203         0.075    0.004          0.016     2.16
   u_seg_sync.g_phase[1].u_sample_gate            61  0.101         0.068    0.003          0.016     1.12
   u_seg_sync.g_phase[0].u_sample_gate            61  0.101         0.066    0.003          0.014     1.08
   u_sine_table.u_table_gate                      24  0.500         0.041    0.008          0.025     1.72
   u_seg_delay.u_output_gate                      24  0.186         0.051    0.004          0.010     2.12
   u_seg_delay.u_read_gate                        49  0.101         0.048    0.003          0.012     0.98
   u_farrow_i.u_stage5_gate                       12  0.203         0.041    0.004          0.003     3.46
   u_farrow_q.u_stage5_gate                       12  0.203         0.040    0.004          0.004     3.32
   u_field_sync.g_phase[0].u_quarter_gate         32  0.101         0.031    0.003          0.007     0.97
   u_field_sync.g_phase[1].u_quarter_gate         32  0.101         0.029    0.003          0.006     0.90
   u_seg_delay.u_symbol_gate                      24  0.101         0.028    0.003          0.006     1.16
   u_seg_sync.u_peak_gate                         49  0.101         0.020    0.003          0.012     0.41
   u_seg_sync.g_phase[0].u_read_gate              24  0.101         0.026    0.003          0.006     1.08
   u_seg_sync.u_error_gate                        50  0.101         0.021    0.003          0.010     0.41
   u_seg_sync.g_phase[1].u_read_gate              24  0.101         0.025    0.003          0.006     1.04
   u_field_sync.g_phase[1].u_total_gate           10  0.101         0.009    0.003          0.004     0.90
   u_field_sync.g_phase[0].u_total_gate           10  0.101         0.010    0.003          0.002     0.99
   u_core_regs.u_bank_gate                       121  0.000         0.008    0.002          0.000     0.07
   u_seg_delay.u_request_gate                      3  0.101         0.001    0.003          0.000     0.47
   u_timing_loop.u_loop_gate                      64  0.000         0.000    0.002          0.000     0.01
   u_cfg_port.u_held_gate                         25  0.000         0.000    0.000          0.000     0.00
   ======================================  =========  =====  ============  =======  =============  =======

.. table:: Registers on the ungated ``clk`` in release 1.3, largest groups

   ==============================  =========  =====
   Register group                  Registers     mW
   ==============================  =========  =====
   u_timing_loop.step                     32  0.137
   u_core_regs.core_rdata                 16  0.073
   u_core_regs.capture                    16  0.073
   u_field_sync.wraps_since_field          9  0.038
   u_seg_sync.position                    10  0.033
   u_seg_delay.mid_delay                   4  0.025
   u_field_sync.symbols_seen               7  0.024
   53 other registers                     53  0.354
   ==============================  =========  =====

.. table:: Clock tree of release 1.3 (the 1.0 tree, 82,071 um of ``clk`` wire)

   ====================  =======  ========  ===========  ============
   Part                  Buffers  Power mW  Internal mW  Switching mW
   ====================  =======  ========  ===========  ============
   clk, ungated part         107     1.155        0.647         0.508
   clk, below the gates      574     0.930        0.502         0.428
   cfg_clk tree               14     0.042        0.024         0.018
   sg13g2_buf_16              62     0.690        0.426         0.263
   sg13g2_buf_8              193     0.701        0.379         0.322
   sg13g2_buf_4              365     0.537        0.267         0.270
   sg13g2_buf_2               75     0.200        0.100         0.099
   ====================  =======  ========  ===========  ============

A buffer's switching power is that of the wire and pins it drives, so the
switching column is the tree's wire and load. The twenty largest instances are
the four SRAMs (250 to 254 uW each) and sixteen tree buffers, eleven of them
``sg13g2_buf_16`` (20 to 54 uW each). The largest register,
``u_derotator.valid``, draws 16.5 uW.

Four readings of the table set the plan:

- Registers draw almost half. A register behind a gate open on 10% of cycles
  draws about 1 uW, one on the ungated clock about 5 uW. The 147 ungated
  registers and their share of the tree draw 1.26 mW. Of them, 60 load
  through a hold condition (the read data, the field-sync tracker and wrap
  count, the segment position) and the 32 of the timing step load a value
  that changes only when the loop filter or a register write moves it.
- The internal power of a register also grows with every toggle of its data:
  the kit's ``sg13g2_sdfrbp_1`` switches its ``Q_N`` output with ``Q``, and
  synthesis leaves ``Q_N`` unused on 1,002 registers and drives logic from it
  on the others.
- The tree draws 2.13 mW, a third of it in 62 ``sg13g2_buf_16`` cells.
- The SRAMs draw power on access. Their typical Liberty view charges a clock
  edge 48 to 62 pJ with ``A_MEN`` high and at most 0.53 pJ with it low, so
  they stay as they are.

Builds and their spread
-----------------------

The build repeats exactly. The 1.3 sources synthesized with the build's
register cell and laid out twice on the final settings (``make
low_power_baseline``, into ``build/low_power/baseline`` and ``baseline2``)
gave the same final DEF, ``fc009ed0``, and 10.217 mW both times. The first
settings routed once with four and once with eight threads also gave the same
DEF, ``109ee0d8``, and 11.383 mW. The spread between two builds of one
netlist on one set of settings is therefore 0.000 mW. A change of the netlist
moves the placement and the tree, though, so the saving of each register
change is read from the instances that it touches (``scripts/power_compare.py``):
its registers with their share of the tree buffers above them in both
builds, and the new gate with its share of the tree above it.

Changes and their savings
-------------------------

Each step below was measured on a complete layout and its own power run.
The steps ran in the order of the table, each on top of the ones before.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Change
     - Expected, from the first table
     - Measured
     - Layouts
   * - first settings: 1.3 pins, spares designed in as in 3.0
     - none
     - 11.383 mW (+0.154 mW against the released 1.3 layout, a new tree and
       placement)
     - 1.3 netlist, ``109ee0d8``
   * - clock tree without ``sg13g2_buf_16``, ``sg13g2_buf_4`` at the leaves
     - about 0.3 to 0.4 mW of the 0.69 mW in ``sg13g2_buf_16``
     - tree 2.134 to 1.731 mW, total 11.383 to 10.939 mW (-0.444 mW)
     - 1.3 netlist
   * - five register patches
     - 0.40 mW in the registers alone (below), more with their tree share
     - total 10.939 to 10.515 mW (-0.424 mW) on the 1.3 register cell,
       10.217 to 9.462 mW (-0.755 mW) on the final one
     - 1.3 and changed netlists
   * - registers without ``Q_N`` (``sg13g2_dfrbpq_1``, scan twin
       ``sg13g2_sdfrbpq_1``)
     - 0.49 mW: 1.94 x 10\ :sup:`10` register toggles a second in the
       workload times about 0.025 pJ of ``Q_N`` internal energy a toggle at
       a light load, typical Liberty
     - registers 4.945 to 3.794 mW, total 10.491 to 9.465 mW (-1.026 mW)
     - changed netlist, with downsizing on
   * - downsizing after routing
     - under 0.1 mW: cells above the smallest size drew 0.11 mW of logic in
       1.3, and the 49 ``sg13g2_sdfrbp_2`` registers 0.29 mW
     - 11.383 to 11.310 mW on the 1.3 netlist, 10.515 to 10.491 mW on the
       changed one, 9.462 to 9.465 mW on the final one; not kept
     - all three netlists

The register cell saved more than the estimate. The estimate took the
``Q_N`` stage alone at its lightest load. Where synthesis drove logic from
``Q_N``, the register also charged that load to its internal power, and
inverters now drive it at less energy. Logic rose by 0.035 mW and the tree
by 0.09 mW, against 1.15 mW less in the registers.

Register patches
----------------

Each patch moves registers that load through a hold condition behind a gate
whose enable is that condition, so no register holds another value than in
1.3 on any cycle. ``eco/low_power/changes.tsv`` lists each patch's registers
and new gates for ``scripts/power_compare.py``, which compared the 1.3
sources against the changed ones, both synthesized with the final register
cell and laid out on the final settings.

.. list-table:: Saving of each patch, final settings
   :header-rows: 1

   * - Patch
     - Registers
     - Expected (uW)
     - Before (uW)
     - After (uW)
     - New gates (uW)
     - Saving (uW)
   * - ``01_read_register_gate``: read data and capture on a read gate
     - 32
     - 140
     - 245.9
     - 0.3
     - 5.3
     - 240.3
   * - ``02_field_sync_holds``: tracker and wrap count on two gates
     - 18
     - 55
     - 139.0
     - 1.1
     - 20.6
     - 117.3
   * - ``03_seg_position_clock``: position on the phase-1 sample gate
     - 10
     - 23
     - 77.1
     - 8.4
     - 0
     - 68.7
   * - ``04_timing_step_gate``: step on a gate opened after a filter load or
       nominal write, and its ``step_load`` flop
     - 33
     - 125
     - 263.2
     - 15.8
     - 11.0
     - 236.4
   * - ``05_sample_count_carry``: sample counter's upper 24 bits on the carry
     - 32
     - 54
     - 101.3
     - 31.7
     - 11.1
     - 58.5

The expected figures took the registers' own power alone, and the measured
ones add their share of the full-rate tree, which is why every patch saved
more than it was expected to. Together they saved 721 uW of the 755 uW between
the two builds, and every new gate saves several times its own cost with its
share of the tree, so all are kept. ``u_seg_delay.mid_delay`` was left
ungated: it is a shift register without a hold condition, and a gate open on
half the cycles would cost more than its four registers save.

No value-changing finer gate was found. The pilot loop, the carrier phase and
the derotator load and read on every sample, the Farrow window is a shift
register whose skipped load would lose a sample, and the NTSC comb's history
must shift while the comb is off (576 registers, about 0.5 mW in the
workload), because switching it on uses the last 12 symbols at once
(:doc:`../doc/specification`, section NTSC comb).

Clock tree
----------

The tree builder takes ``sg13g2_buf_8`` at the root, ``sg13g2_buf_2`` to
``sg13g2_buf_8`` in the tree and ``sg13g2_buf_4`` at every cluster of
register pins (``clock_sink_buffer``). With ``sg13g2_buf_16`` allowed, it
used 62 of them at the root and at the leaves of the large gates.

.. list-table:: Tree before and after
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 4.0
   * - buffers on ``clk``
     - 681
     - 776
   * - ``sg13g2_buf_16``, ``_8``, ``_4``, ``_2``
     - 62, 193, 365, 75
     - 0, 147, 591, 51
   * - ``clk`` wire at the tree stage
     - 82,071 um
     - 85,421 um
   * - power of the ungated part
     - 1.155 mW
     - 1.010 mW
   * - power below the gates
     - 0.930 mW
     - 0.821 mW
   * - tree power in all
     - 2.127 mW
     - 1.858 mW
   * - insertion delay, skew, mean arrival, slow
     - 1.574, 0.320, 1.414 ns
     - 1.591, 0.281, 1.448 ns

The tree has more buffers than in 1.3, but smaller ones. Its ungated part
still draws 1.0 mW in 129 buffers for 57 registers, 46 gates, the 24 spare
gates and the four SRAMs, because the builder balances the shallow ungated
sinks against the deep gated branches with chains of delay buffers at the
full rate.

Downsizing
----------

``flow/downsize.tcl`` downsizes on the routed, extracted layout in two passes
of the router's power recovery to 0.35 ns of setup slack at the slow corner,
0.05 ns above the build's floor at sign-off. The first pass holds every cell
in the cones of the S1 to S5 registers. The second takes only those cells,
with a margin raised until the slowest stage stays within the balance limit
less 0.1 ns of the fastest. The stage reports each stage's worst arrival
after each pass and stops if the balance passes that bound, and the case
``downsize_balance`` shows it stop. On the first full layout of the changed
netlist (DEF ``8221911a``) it ran as follows.

.. list-table:: Downsizing passes, first full layout, flow's own timing, slow corner
   :header-rows: 1

   * - Point
     - Cells downsized
     - Worst slack
     - Stage arrivals S1 to S5 (ns)
     - Balance
   * - before
     - 0
     - 0.708 ns
     - 9.220, 9.452, 9.278, 9.393, 9.232
     - 0.232 ns
   * - after pass 1 (outside the pipeline)
     - 174
     - 0.440 ns
     - unchanged
     - 0.232 ns
   * - after pass 2 (pipeline, margin 0.35 ns, headroom 1.168 ns)
     - 36
     - 0.440 ns
     - 9.220, 9.487, 9.278, 9.477, 9.274
     - 0.267 ns
   * - routed again
     - 210
     - 0.439 ns
     - 9.220, 9.491, 9.279, 9.477, 9.273
     - 0.270 ns

Hold repair added no buffer (190 before and after, 0.040 mW). The run spent
0.27 ns of slack and saved nothing that the power run could see: 9.465 mW
with the stage against 9.462 mW for the same layout without it. Nearly all
logic is already of the smallest size, so ``flow/settings_low_power.tcl``
leaves the stage off and the slack stays for a later change on the spares.

Tried and not kept
------------------

Each of these ran as a complete layout of the 1.3 netlist or the changed
netlist from the placement of the run before it, with its own power run.

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
     - Why not kept
   * - ``sg13g2_buf_2`` at every leaf
     - 11.150 mW against 10.939 mW, 1,116 buffers
     - the small leaf drives fewer pins, so the tree grew
   * - ``sg13g2_buf_4`` alone in the tree
     - stopped at the tree stage, slow mean arrival 1.737 ns
     - above the 1.55 ns band
   * - ``sg13g2_buf_4`` at the root
     - stopped at the tree stage, slow mean arrival 1.602 ns
     - above the band
   * - skew bound 0.45 ns instead of 0.3 ns
     - 11.022 mW against 10.939 mW
     - the builder spent the skew on more buffers
   * - each clock gate moved to the centre of its registers before the tree
     - 11.090 mW against 10.939 mW, 810 buffers
     - the ungated tree had further to reach
   * - sink clusters up to 150 um and 300 um across
     - 10.680 and 10.493 mW against 10.515 mW
     - no gain beyond the spread of a different tree
   * - non-default rule on every tree level
     - 10.523 mW against 10.515 mW
     - no gain
   * - synthesis with a price on switching power
     - 10.570 mW against 10.491 mW, 26,596 cells
     - more cells, and the price could not gate registers under the register
       policy that the proofs need
   * - downsizing after routing
     - see above
     - no saving

What failed on the way
----------------------

- The first layout of the 1.3 netlist stopped in the spare stage. The spare
  share gave 23 clusters for 28,028 placed cells, which left a register
  355 um from the nearest spare flops, past the 350 um bound. The build now
  keeps the 24 clusters of 2.0 and 3.0 (``spare_cluster_floor``).
- The first layout of the changed netlist stopped in the spare stage too.
  The spare flops of cluster ``spare_c07`` found no gap within 50 um of their
  centre among the field-sync registers and landed 71 um away. The stage now
  moves them back and lets the design cells near that centre shift, within
  the 10 um displacement limit, narrowing the area it may change until no
  cell moves further (``spare_make_room``). A first attempt with the
  legalizer's own displacement bound still moved a cell 12 um, since that
  bound is not held, and was replaced.
- A views build started on the first full layout while its sign-off run was
  reading it rebuilt the layout after a settings change. It was stopped at
  the tree stage, before the final DEF and GDS were written, and the
  sign-off run read the files it started with.

Final layout against release 1.3
--------------------------------

The build's run is the layout that ``make low_power_layout`` built from
commit 5f359fa (final DEF ``5e75cf67``), with ``make low_power_signoff
SIGNOFF_OPTIONS="-j 5 --record"``. Its sign-off ended SIGNOFF PASS with 29
checks passed, and the power goal and the 0.30 ns floor among its five goals.

.. list-table:: Power by group against release 1.3, mW
   :header-rows: 1

   * - Group
     - Release 1.3
     - Release 4.0
     - Change
   * - registers
     - 5.364
     - 3.797
     - -1.567
   * - logic
     - 2.502
     - 2.558
     - +0.056
   * - clock tree buffers
     - 2.127
     - 1.858
     - -0.269
   * - clock gates
     - 0.166
     - 0.163
     - -0.003
   * - SRAMs
     - 1.008
     - 1.008
     - 0
   * - hold buffers
     - 0.057
     - 0.040
     - -0.017
   * - spare cells
     - 0.005
     - 0.038
     - +0.033
   * - total
     - 11.229
     - 9.462
     - -1.767 (-15.7%)

The spare cells draw more because their 24 clock gates now sit on the ungated
tree, as in 2.0 and 3.0, where the 1.2 set had its gate clocks tied.

.. code-block:: text

   PASS  power        4 of 4 items passed
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS piave_sync_low_power: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=9.4621 period_ns=9.434 setup_slack_ns=1.0965 hold_slack_ns=0.084725

Setup slack at the slow corner fell from 1.295 ns in 1.3 to 1.096 ns, far
above the 0.30 ns floor, and hold slack at the fast corner is 0.085 ns. The
worst path into each group comes from a sign-off run of ``--only slack`` on
each final DEF (``--out build/lp/slack_13`` on the 1.3 layout, which gave
its 1.2952 ns, and ``--out build/lp/slack_lp`` on the build's, which gave
1.0965 ns), as the endpoint with the least setup slack in
``timing/func/slow_1p08V_125C/sta.tsv``.

.. list-table:: Setup, ``func``, slow corner, worst path into each group
   :header-rows: 1

   * - Group
     - 1.3 (ns)
     - 4.0 (ns)
     - 4.0 startpoint
     - 4.0 endpoint
   * - ``u_seg_ram0`` read
     - 1.344
     - 1.308
     - ``u_seg_ram0.u_macro`` (``A_DOUT[23]``)
     - ``u_seg_sync.g_phase[0].read_word[23]``
   * - ``u_seg_ram1`` read
     - 1.295
     - 1.294
     - ``u_seg_ram1.u_macro`` (``A_DOUT[23]``)
     - ``u_seg_sync.g_phase[1].read_word[23]``
   * - ``u_delay_ram_q`` read
     - 1.351
     - 1.314
     - ``u_delay_ram_q.u_macro`` (``A_DOUT[9]``)
     - ``u_seg_delay.old_word_q[9]``
   * - ``u_delay_ram_i`` read
     - 1.354
     - 1.339
     - ``u_delay_ram_i.u_macro`` (``A_DOUT[11]``)
     - ``u_seg_delay.old_word_i[11]``
   * - timing loop filter
     - 1.452
     - 1.096
     - ``u_core_regs.timing_kp[0]``
     - ``u_timing_loop.correction[27]``
   * - S1, NCOs and derotator
     - 1.768
     - 1.380
     - ``u_sine_table.cos_out[0]``
     - ``u_derotator.derot_q[1]``
   * - S2, Farrow coefficients
     - 1.612
     - 1.205
     - ``u_farrow_q.w1[1]``
     - ``u_farrow_q.c1[15]``
   * - S3, first multiply-add
     - 1.623
     - 1.346
     - ``u_farrow_i.mu2[2]``
     - ``u_farrow_i.v3[17]``
   * - S4, second multiply-add
     - 1.787
     - 1.307
     - ``u_farrow_i.mu3[2]``
     - ``u_farrow_i.v4[18]``
   * - S5, last multiply-add
     - 1.826
     - 1.339
     - ``u_farrow_i.mu4[3]``
     - ``u_farrow_i.y[2]``
   * - clock gate enables
     - 3.618
     - 4.002
     - ``in_valid``
     - ``u_sine_table.u_table_gate`` (enable)

The datapath lost 0.3 to 0.5 ns because the tree's smaller buffers and the
registers without ``Q_N`` are slower, and the timing loop filter, whose
cone starts at the gain registers, now sets the worst path. The five new
gates' enables keep at least 5.664 ns of setup slack at slow, and their hold
slack is 0.924, 0.538 and 0.328 ns at slow, typical and fast, on the path from
``u_timing_loop.step_load`` to ``u_step_gate``. Over all gate enables the
least hold slack is 0.231 ns at fast.

Every own script passed on the build's layout: the floorplan check 46 of 46,
the clock arrival script 13 of 13 (insertion delay 1.591, 1.016 and
0.675 ns, skew 0.281, 0.180 and 0.124 ns, mean 1.448, 0.922 and 0.608 ns,
port registers within 0.060 ns at slow), the latency count (4 and 6 cycles),
the stage balance (0.232 ns), the clone loads (at most 12), the reset
crossings (5 of 5), the views (11, 12 and 12, and 30 of 30 against the flat
layout), scan shift 27 of 27, the four-state run 13 of 13, and the spare
inventory 136 passed with the tie-layer item open. The static drop is
0.26 mV (0.022%) at the 1.3 feed points.

Global routing of the build's run ended with no overflow. The first routes
overflowed by 187 tracks on 158 gcell edges, and the router's line after its
first extra round read 2 tracks on two edges. The second extra round cleared
both and printed nothing, and the final congestion table totals 0 on every
layer. The run table first gave those 2 tracks as what global routing left.
The 2 tracks of the first full layout and the 1 track of the first settings
and of the tree without ``sg13g2_buf_16`` were the same kind of line, and
each of those layouts also ended global routing with no overflow.

Most of the early overflow lies in the columns of the TopMetal1 straps, whose
via stacks from the Metal1 rails block about 5 of the 15 Metal2 and Metal4
tracks of a gcell. Before the extra rounds 17 of the 19 vertical edges still
over lay in such columns, although only 103 of the 218 gcell columns hold a
strap. The two edges left after the first extra round are both in strap
columns. The edge at (93.6, 784.8) um lies in spare cluster ``spare_c05``,
which the spare stage put among the sine table's logic, packed to 84% over
28.8 um with the spares. The edge at (230.4, 914.4) um lies under the dense
carrier NCO and sine-table logic (73% over 28.8 um). Before the extra
rounds two edges of the gcell row just below the pins of ``u_delay_ram_i``
were also one track over.

Proofs, bench and mutants
-------------------------

- The synthesized netlist is proved equal to the changed RTL (``make
  low_power_equiv_synth``), and the placed netlist too (``make
  low_power_equiv``). Sign-off's ``equiv`` and ``rtl`` checks pass, with 360
  of 10,989 compare points of the direct RTL check on random cycles, as in
  1.3.
- The changed RTL against the 1.3 RTL was not proved. The equivalence checker
  ran the 1.3 copy as reference against the changed copy's netlist, once as
  set up and once with the reset named, and both ended without an answer; so
  did the four patches without the timing step's, also with the clock gates
  read as enables. The new gates let paired registers differ from a start
  state that no reset reaches and no port shows, and the check starts from
  any state. A sequential proof of the timing loop alone ran 10 minutes
  without converging and was stopped. The item stays open.
- The locked bench passes unchanged on the changed RTL (sign-off ``bench``,
  16 of 16) and on the final netlist (``gatesim``, 24 of 24), and the long
  runs of the 1.1 register pass (2 of 2).
- The timing step's assertion is checked in every bench run. The case
  ``low_power_gate_skipped_load`` closes the step's gate after reset, and 11
  of the 12 bench runs then fail, each on the assertion.
- Sign-off's mutant check caught 29 of 30 mutants and 19 of 20 in control,
  the figures of 1.3, on the first gating patch alone, on all five patches
  and in the build's run. The survivors are those of 1.3 (5 and 91,
  :doc:`mutants`). None of the 50 mutants fell in a new gate's enable, so the
  draw does not show whether the check's proof would decide a gate held
  open. Of 27 hand mutants of the new enables, those that hold a gate open
  behave as 1.3 at every port and cannot be caught by any bench. The locked
  bench caught every other one but two of the carry gate, which step the
  upper count a sample early and show only when ``SAMPLES`` is read with its
  low byte near 0xFF. ``eco/low_power_bench/tb.patch`` adds the run
  ``test=sample_carry`` to a copy of the bench (``make
  low_power_bench_carry``), which reads ``SAMPLES`` around four carries. It
  passes on the changed RTL with two seeds and catches both mutants, and the
  case ``sample_carry_early`` shows it fail on one.
