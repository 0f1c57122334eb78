Whole sign-off
==============

The current design was rebuilt on a clean clone of commit add3f6a, with an
empty ``HOME``, by ``make signoff SIGNOFF_OPTIONS="-j 10 --record"``. That
builds the layout to GDS, runs the reset-domain crossing check, the
equivalence check of the synthesized netlist against the RTL, the
field-lock timeout run, the hand-off views and their checks, the scan shift
and four-state simulations, and then the whole sign-off run on the locked
limits, which now hold the frozen outline as a goal and a ceiling of 52,000
cells. It took 36 minutes and ended:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  slack        39 of 39 items passed, 153 s
   PASS  clocks       16 of 16 items passed, 297 s
   PASS  gatesim      24 of 24 items passed, 587 s
   PASS  lvs          10 of 10 items passed, 818 s
   PASS  mutants      2 of 2 items passed, 832 s
   PASS  rtl          7 of 7 items passed, 877 s
           note: not a full proof: 345 of 10956 compare points rest on 20000 random cycles (u_derotator.derot_i[0], ...)
   PASS  drc          3 of 3 items passed, 1872 s
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS piave_sync: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every other check passed too. The lock check was not applicable in the
clone, which has no locked copy of the limits beside it. Run at the same
commit where that copy is at hand, ``signoff run signoff/piave_sync.toml
--only lock`` passed 2 of 2 items, so the limits in ``signoff/`` equal the
locked ones. The project's own steps in the same run gave:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - reset-domain crossings
     - 5 of 5 checks pass, no crossing outside the allowed list
   * - equivalence of the synthesized netlist against the RTL
     - equivalent, exit 0, every compare point proved
   * - field-lock timeout run
     - pass, lock falls at the 314th position wrap after the last field sync
   * - hand-off views
     - 11, 12 and 12 checks pass, the moved-pin case is rejected, the
       functional views agree with the flat layout within 3 ps at every
       port (30 of 30), and the wrong-corner case is rejected
   * - scan shift, nine chains
     - 27 of 27 patterns pass
   * - four-state run
     - 13 of 13 checks pass
   * - measurements of the final layout
     - clock arrivals 13 of 13, stage balance 5 of 5, latency 2 of 2, clone
       loads 3 of 3

The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - add3f6a run
     - b659780 run
   * - setup slack, slow corner, ``func``
     - 1.295 ns
     - 1.295 ns
   * - hold slack, fast corner
     - 0.074 ns
     - 0.074 ns
   * - die area (goal 1,854,000 to 1,855,000 um\ :sup:`2`)
     - 1,854,520 um\ :sup:`2`
     - 1,854,520 um\ :sup:`2`
   * - static IR drop
     - 0.029% (0.34 mV)
     - 0.029% (0.34 mV)
   * - power at the workload
     - 11.2 mW
     - 11.2 mW
   * - lines and branches covered
     - 98.9%, 98.8%
     - 98.9%, 98.8%
   * - mutants caught
     - 28 of 30, 19 of 20 in control logic
     - 28 of 30, 19 of 20 in control logic
   * - cells synthesized, cells placed (ceiling 52,000)
     - 25,664, 28,771
     - 25,664, 28,771
   * - RTL compare points left to random cycles
     - 345 of 10,956
     - 606 of 10,956

The layout is the same as in the b659780 run, since neither the netlist nor
the flow's result changed: the floorplan now takes the frozen die and core
as set figures, which equal what it computed before.

Equivalence from RTL to layout
------------------------------

The sign-off ``rtl`` check compares the final netlist with the RTL register
by register. It proves most points in a first pass and tries the rest again
with a deeper search. That deeper pass needs about five minutes on this
netlist, and in the b659780 run it was cut off at the default two minutes,
which left 606 points to random cycles. With ``patience = 4`` in
``signoff/piave_sync.toml`` it finishes, and 345 points remain. They are
the multipliers of the derotator and the Farrow interpolators, which
synthesis builds from radix-4 digits, and the population counts of the
field-sync correlator and the segment-sync correlation sum, which it builds
as compressor trees where the RTL nests adders. A SAT search cannot match
those forms against the RTL's within the check's limits, and no synthesis
setting changes them. The 64 random runs of 20,000 cycles found no
difference.

The proof is complete along a second route. ``make equiv_synth`` proves the
synthesized netlist equal to the RTL at its 49 outputs, 632 SRAM inputs and
register words (804 compare points, none left open), with ``scan_en`` held at
0. Sign-off ``equiv`` then proves the final netlist equal to the synthesized
one register by register (3,425 of 3,425 registers and 632 of 632 SRAM
inputs). Neither proof looks at glitches on clocks and resets, which the
crossing checks cover.

Paths
-----

The excerpts below are from the sign-off timing reports of the add3f6a run
(``timing/MODE/CORNER/setup.rpt``, ``hold.rpt`` and ``sta.tsv`` in the
run's folder). The five worst setup paths of ``func`` at the slow corner all
read ``u_seg_ram1``, so the table gives the worst path into each group of
registers instead, and the rows stop where the SRAM reads and the pipeline
stages end.

.. list-table:: Setup, ``func``, slow corner, worst path into each register group
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ns)
     - Stage or interface
   * - ``u_seg_ram1.u_macro`` (read data)
     - ``u_seg_sync.g_phase[1].read_word[15]``
     - 1.295
     - segment-sync SRAM read
   * - ``u_delay_ram_q.u_macro`` (read data)
     - ``u_seg_delay.old_word_q[4]``
     - 1.351
     - segment delay SRAM read
   * - ``u_delay_ram_i.u_macro`` (read data)
     - ``u_seg_delay.old_word_i[4]``
     - 1.354
     - segment delay SRAM read
   * - ``u_core_regs.timing_ki[1]``
     - ``u_timing_loop.correction[25]``
     - 1.462
     - timing loop filter
   * - ``u_farrow_q.w1[1]``
     - ``u_farrow_q.c1[10]``
     - 1.610
     - S2, Farrow coefficients
   * - ``u_farrow_q.mu2[2]``
     - ``u_farrow_q.v3[17]``
     - 1.622
     - S3, first multiply-add
   * - ``u_timing_loop.step[1]``
     - ``u_timing_nco.distance[31]``
     - 1.769
     - S1, timing NCO
   * - ``u_farrow_q.mu3[2]``
     - ``u_farrow_q.v4[18]``
     - 1.787
     - S4, second multiply-add
   * - ``u_farrow_q.mu4[2]``
     - ``u_farrow_q.y[0]``
     - 1.828
     - S5, last multiply-add

.. list-table:: Hold, ``func``, fast corner, five worst paths
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack (ns)
     - Stage or interface
   * - ``u_timing_loop.step[31]``
     - ``u_timing_nco.distance[27]``
     - 0.074
     - timing loop into the NCO
   * - ``scan_in[4]``
     - ``u_farrow_i.y[2]`` (scan input)
     - 0.075
     - scan input port
   * - ``u_timing_loop.step[23]``
     - ``u_timing_nco.distance[17]``
     - 0.081
     - timing loop into the NCO
   * - ``u_timing_loop.step[16]``
     - ``u_timing_nco.distance[14]``
     - 0.084
     - timing loop into the NCO
   * - ``u_field_sync.wraps_since_field[8]``
     - ``u_field_sync.g_phase[1].group_count[1]``
     - 0.086
     - field-sync correlator

.. list-table:: Worst paths of ``shift`` and ``cfg_clk``
   :header-rows: 1

   * - Mode, corner and check
     - Startpoint
     - Endpoint
     - Slack (ns)
   * - ``shift``, slow, setup (clk)
     - ``u_seg_ram1.u_macro``
     - ``u_seg_sync.g_phase[1].read_word[15]``
     - 30.944
   * - ``shift``, slow, setup (reset bound)
     - ``rst_n``
     - ``u_core_regs.capture[15]``
     - 3.021
   * - ``shift``, fast, hold
     - ``u_timing_loop.step[31]``
     - ``u_timing_nco.distance[27]``
     - 0.074
   * - ``cfg_clk`` (``func``), slow, setup
     - ``reg_wdata[13]``
     - ``u_cfg_port.port_wdata[13]``
     - 19.771
   * - ``cfg_clk`` (``func``), fast, hold
     - ``reg_addr[7]``
     - ``u_cfg_port.port_addr[7]``
     - 0.103
   * - ``cfg_clk`` to ``clk`` (``func``), slow, 9.4 ns bound
     - ``u_cfg_port.held_addr[4]``
     - ``u_core_regs.carrier_nominal[30]``
     - 4.521

.. list-table:: Stage balance, ``scripts/stage_balance.tcl`` on the final layout
   :header-rows: 1

   * - Stage
     - Worst path
     - Arrival (ns)
     - Below the slowest (ns)
   * - S1
     - ``u_timing_loop.step[1]`` to ``u_timing_nco.distance[31]``
     - 8.845
     - 0.139
   * - S2
     - ``u_farrow_q.w1[1]`` to ``u_farrow_q.c1[10]``
     - 8.984
     - 0.000
   * - S3
     - ``u_farrow_q.mu2[2]`` to ``u_farrow_q.v3[17]``
     - 8.967
     - 0.017
   * - S4
     - ``u_farrow_q.mu3[2]`` to ``u_farrow_q.v4[18]``
     - 8.831
     - 0.153
   * - S5
     - ``u_farrow_q.mu4[2]`` to ``u_farrow_q.y[0]``
     - 8.638
     - 0.346

The stage script times the layout with the flow's own extraction and counts
arrival from the clock edge, so its slacks run about 0.4 ns below sign-off's
for the same paths.

The SRAM reads limit the period now. The three worst register groups take
the read data of an SRAM, and the slowest of them, ``u_seg_ram1``, spends
7.67 ns of the 9.434 ns period in the macro's clock-to-output (with the 5%
derate), which no placement shortens. Its clock pin is reached at 1.264 ns,
0.10 ns before the register that takes the data. The first change for margin would be to clock the four SRAMs from
an earlier point of the tree, 0.4 to 0.5 ns ahead of the registers, since
their address and data inputs have about 5 ns to spare. That gains the same
on the reads, and the Farrow stages S2 and S3, 0.3 ns behind, would then set
the period. Those would come next, by cloning ``w1`` and ``mu2`` so that each
copy drives fewer partial-product rows.

Run on commit b659780
---------------------

The design was rebuilt on a clean clone of commit b659780, with an
empty ``HOME``, by ``make signoff SIGNOFF_OPTIONS="-j 11 --record"``. That
builds the layout to GDS, runs the reset-domain crossing check, the scan
shift and four-state simulations, and then the whole sign-off run. It took
33 minutes and ended:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 165 s
   PASS  clocks       16 of 16 items passed, 261 s
   PASS  gatesim      24 of 24 items passed, 440 s
   PASS  rtl          7 of 7 items passed, 555 s
           note: not a full proof: 606 of 10956 compare points rest on 20000 random cycles (u_seg_ram1.u_macro/A_DIN[4], ...)
   PASS  ir           2 of 2 items passed, 595 s
   PASS  mutants      2 of 2 items passed, 639 s
   PASS  lvs          10 of 10 items passed, 664 s
   PASS  drc          3 of 3 items passed, 1834 s
           note: density was not checked
   SIGNOFF PASS piave_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed too. The reset-domain crossing check passed 5 of 5,
the scan shift run 27 of 27 patterns over the nine chains, and the four-state
run 13 of 13 checks. The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - b659780 run
     - 5c10ae8 run
   * - setup slack, slow corner, ``func``
     - 1.295 ns
     - 1.141 ns
   * - hold slack, fast corner
     - 0.074 ns
     - 0.045 ns
   * - clock latency and skew (sign-off's count, registers only)
     - 1.456 ns, 0.119 ns
     - 1.363 ns, 0.109 ns
   * - port registers from the mean arrival
     - 0.059 ns
     - 0.051 ns
   * - static IR drop
     - 0.029% (0.34 mV)
     - 0.033% (0.40 mV)
   * - power at the workload
     - 11.2 mW
     - 11.2 mW
   * - lines and branches covered
     - 98.9%, 98.8%
     - 98.9%, 98.8%
   * - mutants caught
     - 28 of 30, 19 of 20 in control logic
     - 28 of 30, 19 of 20 in control logic
   * - cells synthesized, cells placed
     - 25,664, 28,771
     - 25,532, 28,718

The b659780 run holds the synchronized configuration reset, the held-back
mid-symbol sample and the common clock arrival band, whose -0.30 ns output
hold it meets. What it did not check is the same as for the 5c10ae8 run
below.

Run on commit 5c10ae8
---------------------

The design was rebuilt on a clean clone of commit 5c10ae8 with ``make all``,
then checked with ``scripts/scan_shift.sh``, ``scripts/four_state.sh`` and
the whole sign-off run ``signoff run signoff/piave_sync.toml -j 11
--record``. The run took 27.5 minutes and ended:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 141 s
   PASS  clocks       16 of 16 items passed, 226 s
   PASS  gatesim      24 of 24 items passed, 402 s
   PASS  rtl          7 of 7 items passed, 419 s
           note: not a full proof: 618 of 10947 compare points rest on 20000 random cycles (u_seg_ram1.u_macro/A_DIN[5], ...)
   PASS  ir           2 of 2 items passed, 544 s
   PASS  lvs          10 of 10 items passed, 563 s
   PASS  mutants      2 of 2 items passed, 564 s
   PASS  drc          3 of 3 items passed, 1647 s
           note: density was not checked
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS piave_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check (lock, design, size, structure, placement, grid, bench,
equiv, crossings, antenna, macros, parasitics, electrical, corners, coverage,
constrained, exceptions, sdc, routing, power, goals) passed too. The scan
shift run passed 27 of 27 patterns over the nine chains, and the four-state
run 13 of 13 checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, ``func``
     - 1.141 ns
   * - hold slack, fast corner
     - 0.045 ns
   * - clock latency and skew (sign-off's count, registers only)
     - 1.363 ns, 0.109 ns
   * - port registers from the mean arrival
     - 0.051 ns
   * - static IR drop
     - 0.033% (0.40 mV)
   * - power at the workload
     - 11.2 mW
   * - lines and branches covered
     - 98.9%, 98.8%
   * - mutants caught
     - 28 of 30 (93%), 19 of 20 in control logic (95%)
   * - cells placed, utilization at the end
     - 28,718, 57.9%

What was not checked: the inside of the SRAMs, which the decks treat as the
kit's black boxes; metal density, which the run leaves out for a block; and
the ``equiv`` and ``rtl`` checks of ``scan_en`` = 1, which the scan shift run
covers for the chains alone. The IR and power figures rest on the SRAM's
Liberty views for its own current.
