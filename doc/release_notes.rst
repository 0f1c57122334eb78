Release notes
=============

Piave-SYNC is released as commits of this repository. A clone of it shows no
tags, so each release is named by its commit.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - What it is
     - Sign-off
   * - 5.1
     - c9a2038
     - release 5.0 with ATSC A/53's field-sync sequences, the timing loop's
       reset gains 0x0082 and held read data that the configuration reset
       leaves alone, on the 5.0 outline, pins and supply straps
     - SIGNOFF PASS for ``signoff/piave_sync_corrections.toml`` and the
       eight configurations of 1.0 to 5.0, and with ``--release``; one item
       of its spare plan open in ``tb/pending``
   * - 5.0
     - 51bfd6b
     - the release 4.0 build with two 1024 x 64 SRAMs in place of the four
       1024 x 32, on an outline of its own, at 106 MHz in at most 10.1 mW
     - SIGNOFF PASS for ``signoff/piave_sync_two_sram.toml`` and the seven
       configurations of 1.0 to 4.0, and with ``--release``; one item of its
       spare plan open in ``tb/pending``
   * - 4.0
     - 7c90c8b
     - the release 1.3 function at 106 MHz in at most 10.1 mW on the
       workload, on the 1.3 outline, pins and supply straps, as a drop-in for
       1.3
     - SIGNOFF PASS for ``signoff/piave_sync_low_power.toml`` and the six
       configurations of 1.0 to 3.0, and with ``--release``; one item of its
       spare plan open in ``tb/pending``
   * - 3.0
     - 0b55cdd
     - the release 1.3 function closed at 120 MHz on the 1.3 outline, pins
       and supply straps, as a drop-in for 1.3
     - SIGNOFF PASS for ``signoff/piave_sync_fast.toml`` and the five
       configurations of 1.0 to 2.0, and with ``--release``; one item of its
       spare plan open in ``tb/pending``
   * - 2.0
     - bb39693
     - the release 1.3 function laid out again on a compact 4:3 outline at
       65% starting utilization, with spare cells designed in
     - SIGNOFF PASS for ``signoff/piave_sync_compact.toml`` and the four 1.x
       configurations, and with ``--release``; one item of its spare plan
       open in ``tb/pending``
   * - 1.3
     - 15e27a2
     - release 1.2 with the ``lock_timed_out`` status bit, made from its
       spare cells in metal and vias alone
     - SIGNOFF PASS for ``signoff/piave_sync.toml``,
       ``signoff/piave_sync_field_timeout.toml``,
       ``signoff/piave_sync_spare_cells.toml`` and
       ``signoff/piave_sync_timeout_status.toml``, and with ``--release``
   * - 1.2
     - 392c619
     - release 1.1 with 24 clusters of spare cells added to its layout, for
       metal-only fixes
     - SIGNOFF PASS for ``signoff/piave_sync.toml``,
       ``signoff/piave_sync_field_timeout.toml`` and
       ``signoff/piave_sync_spare_cells.toml``, and with ``--release``
   * - 1.1
     - dc21c3a
     - release 1.0 with the ``FIELD_TIMEOUT`` register, added to the 1.0
       layout as a functional ECO
     - SIGNOFF PASS for ``signoff/piave_sync.toml`` and
       ``signoff/piave_sync_field_timeout.toml``, and with ``--release``
   * - 1.0
     - 1dec824
     - the complete block on the outline frozen at the RTL freeze
     - SIGNOFF PASS for ``signoff/piave_sync.toml``, and with ``--release``

Release 5.1
-----------

Release 5.1 of Piave-SYNC is commit c9a2038. It is release 5.0 with three
faults at its ports mended, and nothing else changed. It keeps the 5.0
outline, every pin position and the supply straps, and its LEF abstract is
equal to that of 5.0, so it takes the place of 5.0 (:doc:`integration`,
section Taking release 5.1). The patches of ``eco/corrections`` apply after
those of 5.0, and the release is laid out again by the 5.0 stages with the
5.0 settings and the 5.0 pin list. ``signoff/piave_sync_corrections.toml``
signs it off with the limits and feed points of 5.0.

.. list-table:: Faults mended in release 5.1
   :header-rows: 1

   * - Fault in 1.0 to 5.0
     - Mend
     - Test
   * - The field-sync correlator matched PN511 and PN63 sequences that
       started 13 and 12 symbols before those of ATSC A/53 Part 2, section
       5.3.2. On an A/53 signal the detector fired 13 symbols early, the
       parity check read the wrong 63 symbols, and ``eq_field_odd`` and
       ``STATUS`` bit 3 were 0 on every field.
     - A/53's sequences in the RTL, the model, the bench's source and
       :doc:`specification` (Field sync)
     - the locked testbench, whose source sends A/53's sequences: 12 of 12
       runs pass on 5.1, and 10 of 12 fail on the 5.0 RTL. The field
       parity run (:doc:`../runs/field_parity`), added after the release,
       holds every element of PN63 at the parity threshold and passes on
       5.1.
   * - At the reset value 0x0063 of ``TIMING_GAIN`` the timing loop did not
       settle. From a quarter-symbol offset the phase-0 samples swung with a
       growing amplitude and slipped a symbol.
     - reset value 0x0082, at which, from a start 0.25 or 0.45 symbol off
       the centres, the segment means stay within 0.07 symbol from segment
       120 and within 0.05 symbol from segment 180, and the loop follows a
       symbol rate up to 25 ppm off the step with a transient of up to 0.49
       symbol, in 512 runs with their own data and stream starts on a
       signal at 48 LSB per unit level (:doc:`specification`, Timing loop)
     - ``test=timing_quarter`` and ``test=timing_rate``
       (:doc:`../runs/corrections_timing`): both pass on 5.1 and fail on
       their phase check on the 5.0 RTL
   * - A read that the port finished on the first or second ``cfg_clk`` edge
       of a configuration reset was acknowledged with ``reg_rdata`` = 0,
       because the core cleared its held read data with the handshake.
     - the held read data loads on a read strobe alone
     - ``test=cfg_reset_read``: 44 reads under a configuration reset with
       two seeds pass on 5.1, and 44 of its 200 acknowledges carry wrong
       data on the 5.0 RTL

The figures below come from the development run, the layout that
``make corrections_signoff`` built in ``build/corrections/layout`` from the
working tree at commit 9a03699 with the pin list of a6119a3, and its
sign-off run with ``--record``, which ended SIGNOFF PASS with 29 checks and
wrote the release's row of ``runs/signoff.csv`` (:doc:`../runs/corrections`).
The release run rebuilt all nine configurations on a clean clone of commit
c9a2038 with an empty ``HOME`` (:doc:`../runs/release`, section Release 5.1
run). ``make signoff`` ended SIGNOFF PASS for each, with every own script
passing and the 5.1 abstract equal to 5.0's, and ``signoff run --release``
on the same build ended SIGNOFF PASS for each. The final DEFs of 1.0 to 5.0
are those of their releases, and the 5.1 DEF equals that of the development
run, so the figures below hold for the release run.

.. list-table:: Targets of the specification, release 5.1
   :header-rows: 1

   * - Target
     - Limit
     - Release 5.1
     - Release 5.0
     - Source
   * - outline
     - 4:3, die area at most 1,790,000 um\ :sup:`2`
     - 1542.24 x 1156.68 um, 1,783,879 um\ :sup:`2`, abstract equal to 5.0's
     - the same
     - sign-off goals, ``make corrections_abstract_compare``
   * - power, typical corner, workload
     - 10.1 mW
     - 9.501 mW, of which the SRAMs 1.010 mW
     - 9.514 mW, 1.010 mW
     - sign-off ``power`` and goals, ``make corrections_power_table``
   * - core clock, slow corner, 5% OCV
     - 9.434 ns with 0.283 ns uncertainty, setup slack at least 0.30 ns
     - setup slack 1.279 ns, hold slack 0.073 ns (fast corner)
     - 1.258 ns, 0.073 ns
     - sign-off ``slack`` and goals
   * - static IR drop per rail
     - 3%
     - 0.022%, at the feed points of 5.0
     - 0.029%
     - sign-off ``ir``
   * - core clock insertion delay
     - 2.7 ns
     - 1.620 ns (slow), 1.027 (typical), 0.678 (fast)
     - 1.651, 1.046, 0.694
     - ``scripts/clock_arrivals.tcl``
   * - mean clock arrival
     - 1.25 to 1.55, 0.80 to 1.00, 0.53 to 0.67 ns
     - 1.471, 0.932, 0.617 ns
     - 1.497, 0.948, 0.628
     - ``scripts/clock_arrivals.tcl``
   * - core clock skew
     - 0.6 ns
     - 0.276 ns (slow), 0.177, 0.117
     - 0.245, 0.156, 0.106
     - ``scripts/clock_arrivals.tcl``
   * - port registers from the mean arrival
     - 0.25 ns
     - 0.052 ns (slow), 0.038, 0.026
     - 0.036, 0.018, 0.012
     - ``scripts/clock_arrivals.tcl``
   * - carrier loop round trip, input port to interpolator output
     - 8 and 14 cycles
     - 4 and 6
     - 4 and 6
     - ``scripts/latency.tcl``
   * - stage balance, S1 to S5
     - 1.5 ns
     - 0.116 ns
     - 0.112 ns
     - ``scripts/stage_balance.tcl``
   * - loads on each ``mu`` and strobe register
     - 24
     - 13
     - 18
     - ``scripts/clone_loads.tcl``
   * - standard cells
     - at most 52,000
     - 26,906 synthesized, 31,104 placed
     - 26,897, 31,133
     - synthesis, sign-off size and placement
   * - DRC, LVS, antennas, routing
     - clean
     - 0 markers, LVS matched, 0 antenna, 0 router violations
     - clean
     - sign-off
   * - equivalence, RTL to layout
     - complete proof
     - synthesized and placed netlists proved against the 5.1 RTL, final
       netlist against the synthesized one; the direct RTL check leaves 368
       of 10,929 points to random cycles
     - 352 of 10,929
     - ``make corrections_equiv_synth``, ``make corrections_equiv``,
       sign-off ``equiv`` and ``rtl``
   * - scan shift through every chain, no unknown control output after reset
     - all 9, none
     - 27 of 27 patterns, 13 of 13
     - 27 of 27, 13 of 13
     - ``scripts/scan_shift.sh``, ``scripts/four_state.sh``
   * - reset-domain crossings outside the listed ones
     - none
     - none
     - none
     - ``scripts/reset_crossings.tcl``
   * - mutants caught
     - 85% of 30, 70% of 20 in control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - sign-off ``mutants``
   * - lines and branches covered
     - 90%
     - 99.1%, 98.5%
     - 99.1%, 98.5%
     - sign-off ``coverage``
   * - spare tie nets on Metal1 and Metal2
     - every tie net
     - 304 of 311 (open, ``tb/pending``)
     - 325 of 328
     - ``scripts/spare_inventory.tcl``
   * - hand-off views
     - all modes and corners
     - view checks pass, 30 of 30 against the flat layout
     - the same
     - ``make corrections_views``

Open items of release 5.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- 7 of the 311 spare tie nets carry a Metal3 jog of about 1 um at a pin of a
  spare cell, as in 2.0 to 5.0 (``tb/pending``).
- The items of 5.0 on the proof against 4.0 and on the surviving mutants
  (5, 29 and 91) hold for 5.1 unchanged.
- When ``rst_n`` falls just before the edge at which the core performs a
  read, the read can be acknowledged with the word that the previous read
  left. :doc:`interface` (Resets) allows this, and no test covers it, since
  zero-delay simulation cannot show it.
- The timing loop's figures were measured at 53 Msps on the RTL with a clean
  signal at 48 LSB per unit level (level 7 at 336 LSB). The loop gain scales
  with the signal level, and no other level was run, nor the 60 Msps rate of
  3.0 with the new gains. The runs behind the bounds start 0, 0.25 or 0.45
  symbol off the centres at 0 or 25 ppm; other start offsets were not run,
  and the slips from 30 ppm on rest on one run per offset.

Release 5.0
-----------

The field-sync sequences, the ``TIMING_GAIN`` reset value and the read data
under a configuration reset of this release are mended only in release 5.1.

Release 5.0 of Piave-SYNC is commit 51bfd6b. It is a derivative for a chip
whose memory set and memory test take 1024 x 64 instances. It is the
release 4.0 build with the segment-sync integrals of both sample phases in one
``RM_IHPSG13_1P_1024x64_c2_bm_bist`` (``u_seg_ram``) and the output delay's
I and Q words in the other (``u_delay_ram``), at 106 MHz
(:doc:`../runs/two_sram`). Only the macros' contents and access cycles
change. The patches (``eco/two_sram``) are built to leave every port, the
register map, its reset values, the modes and the latencies in cycles as in
1.3 and 4.0, which the locked testbench, the carry run of 4.0, a run that
resets the core inside every segment-sync access pair and three assertions
on the pair schedule show. The changed RTL is not proved equal to the 4.0
RTL at the ports, because the segment-sync macro holds other words on other
cycles by design, while the merged output delay is proved equal to the 4.0
unit. The block takes an outline of its own, sized by the 1.0 rule, so it is
not a drop-in for 1.3 (:doc:`integration`, section Taking release 5.0).

The output delay's two words shared address and cycle, so they merge into
one 64-bit word with the segment mark stored once. The segment-sync word is
read once, at the phase-0 sample of its position, and written once, with
both integrals, on the cycle on which 1.3 wrote the phase-1 integral, so the
wider macro sees one read and one write a position and the SRAMs draw
1.010 mW against 1.008 mW in 4.0. The first synthesis of the changed RTL
(391,222 um\ :sup:`2` of cells) fixed the core at 151 steps of 10.08 by
7.56 um at 53% starting utilization, and the die at 1542.24 x 1156.68 um.
Both macros stand in one column on the east side with their pin edges facing
a channel, the segment-sync macro above, on the site grid. The pins keep the
1.0 edges and the 1.3 order at positions of their own. The tree, register
cell and spare rules are those of 4.0, with 26 spare clusters.
``signoff/piave_sync_two_sram.toml`` signs it off with the locked limits of
``signoff/piave_sync_two_sram.limits.toml``, its own feed points and a goal
of its own for 0.30 ns of setup slack.

The release run rebuilt all eight configurations on a clean clone of commit
51bfd6b with an empty ``HOME`` (:doc:`../runs/release`). ``make signoff``
ended SIGNOFF PASS for each, with every own script passing and the 3.0 and
4.0 abstracts equal to 1.3's, and ``signoff run --release`` on the same
build ended SIGNOFF PASS for each. The final DEFs of 1.0 to 4.0 are those of
their releases, and the derivative's final DEF equals that of its
development run (:doc:`../runs/two_sram`), so the figures below, measured in
the development run, hold for the release run: the sign-off row that the
release run wrote with ``--record`` equals the committed one.

.. list-table:: Targets of the specification, release 5.0
   :header-rows: 1

   * - Target
     - Limit
     - Release 5.0
     - Release 4.0
     - Source
   * - outline
     - 4:3, die area at most 1,790,000 um\ :sup:`2`
     - 1542.24 x 1156.68 um, 1,783,879 um\ :sup:`2`; a new LEF abstract
       with 120 signal pins
     - 1,854,520 um\ :sup:`2`
     - sign-off goals, ``make two_sram_views``
   * - power, typical corner, workload
     - 10.1 mW
     - 9.514 mW, of which the SRAMs 1.010 mW
     - 9.462 mW, 1.008 mW
     - sign-off ``power`` and goals, ``make two_sram_power_table``
   * - core clock, slow corner, 5% OCV
     - 9.434 ns with 0.283 ns uncertainty, setup slack at least 0.30 ns
     - setup slack 1.258 ns, hold slack 0.073 ns (fast corner)
     - 1.096 ns, 0.085 ns
     - sign-off ``slack`` and goals
   * - static IR drop per rail
     - 3%
     - 0.029%, at the derivative's own feed points
     - 0.022%
     - sign-off ``ir``
   * - core clock insertion delay
     - 2.7 ns
     - 1.651 ns (slow), 1.046 (typical), 0.694 (fast)
     - 1.591, 1.016, 0.675
     - ``scripts/clock_arrivals.tcl``
   * - mean clock arrival
     - 1.25 to 1.55, 0.80 to 1.00, 0.53 to 0.67 ns
     - 1.497, 0.948, 0.628 ns
     - 1.448, 0.922, 0.608
     - ``scripts/clock_arrivals.tcl``
   * - core clock skew
     - 0.6 ns
     - 0.245 ns (slow), 0.156, 0.106
     - 0.281, 0.180, 0.124
     - ``scripts/clock_arrivals.tcl``
   * - port registers from the mean arrival
     - 0.25 ns
     - 0.036 ns (slow), 0.018, 0.012
     - 0.060, 0.039, 0.028
     - ``scripts/clock_arrivals.tcl``
   * - port budgets
     - 3.8, 4.7, 5.0 and 18 ns
     - met
     - met
     - sign-off ``constrained`` and ``slack``
   * - carrier loop round trip, input port to interpolator output
     - 8 and 14 cycles
     - 4 and 6
     - 4 and 6
     - ``scripts/latency.tcl``
   * - throughput
     - one sample every two cycles
     - 2 cycles a sample
     - 2
     - sign-off ``bench``
   * - stage balance, S1 to S5
     - 1.5 ns
     - 0.112 ns
     - 0.232 ns
     - ``scripts/stage_balance.tcl``
   * - loads on each ``mu`` and strobe register
     - 24
     - 18 (no copy needed)
     - 12
     - ``scripts/clone_loads.tcl``
   * - standard cells
     - at most 52,000
     - 26,897 synthesized, 31,133 placed
     - 26,948, 30,957
     - synthesis, sign-off size and placement
   * - layers
     - Metal1 to TopMetal1
     - nothing on TopMetal2
     - the same
     - floorplan check, sign-off ``routing``
   * - DRC, LVS, antennas, routing
     - clean
     - 0 markers, LVS matched, 0 antenna, 0 router violations
     - clean
     - sign-off
   * - equivalence, RTL to layout
     - complete proof
     - synthesized and placed netlists proved against the changed RTL, final
       netlist against the synthesized one; the direct RTL check leaves 352
       of 10,929 points to random cycles. The output delay is proved against
       the 4.0 unit; the changed RTL against 4.0 is not proved (open).
     - 360 of 10,989
     - ``make two_sram_equiv_synth``, ``make two_sram_equiv``, ``make
       two_sram_delay_proof``, sign-off ``equiv`` and ``rtl``
   * - scan shift through every chain, no unknown control output after reset
     - all 9, none
     - 27 of 27 patterns, 13 of 13
     - 27 of 27, 13 of 13
     - ``scripts/scan_shift.sh``, ``scripts/four_state.sh``
   * - reset-domain crossings outside the listed ones
     - none
     - none (5 of 5), with the merged memories listed
     - none
     - ``scripts/reset_crossings.tcl``
   * - mutants caught
     - 85% of 30, 70% of 20 in control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - sign-off ``mutants``
   * - lines and branches covered
     - 90%
     - 99.1%, 98.5%
     - 99.1%, 98.5%
     - sign-off ``coverage``
   * - spare tie nets on Metal1 and Metal2
     - every tie net
     - 325 of 328 (open, ``tb/pending``)
     - 293 of 297
     - ``scripts/spare_inventory.tcl``
   * - hand-off views
     - all modes and corners
     - view checks pass, 30 of 30 against the flat layout
     - the same
     - ``make two_sram_views``

Open items of release 5.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- 3 of the 328 spare tie nets carry a Metal3 jog of about 1 um at a pin of a
  spare cell, as in 2.0 to 4.0 (``tb/pending``).
- The changed RTL is not proved equal to the 4.0 RTL at the ports. A
  register-by-register proof fails by design at the segment-sync
  integrator, whose macro holds other words on other cycles, and no tool on
  this machine proves a relation between memory contents. The locked bench,
  the carry run, the ``pair_reset`` run and the three assertions carry the
  function.
- The sign-off mutant check left the survivors 5 and 91 of 1.3 and 29 of
  1.0. Its only mutant in new code, the segment-sync macro's read enable,
  was caught. Of 23 hand mutants of the new code, two are equivalent,
  because the two write positions are equal.

Release 4.0
-----------

The field-sync sequences, the ``TIMING_GAIN`` reset value and the read data
under a configuration reset of this release are mended only in release 5.1.

Release 4.0 of Piave-SYNC is commit 7c90c8b. It is a low-power build for a
chip whose power budget for this block is 10.1 mW on the workload: the
release 1.3 function at 106 MHz (:doc:`../runs/low_power`). Its patches
are built to leave every port and register as in 1.3 on every cycle, which
the locked testbench, the timing step's assertion and the carry run show,
but the changed RTL is not proved equal to the 1.3 RTL, because the
equivalence check ended without an answer. The die, core, SRAM places, power
grid and every pin are those of 1.3, and its LEF abstract equals the 1.3
abstract, so it drops into the place of 1.3. The clocks, port budgets,
latencies, caps and bands are those of 1.0, and :doc:`interface` holds
unchanged (:doc:`integration`, section Taking release 4.0).

Three changes make the saving. Five RTL patches on the 1.3 copy
(``eco/low_power``) move 92 registers that were clocked on every cycle
behind clock gates that open only when their value can change, and give
the sample counter's upper 24 bits a gate on the carry out of its low byte.
Every new gate takes ``scan_en`` as its test enable, and no register holds
another value than in 1.3 on any cycle. Synthesis maps every register to ``sg13g2_dfrbpq_1``, and the layout swaps it for
``sg13g2_sdfrbpq_1``, whose missing complement output no longer switches
with the data. The clock tree is built of ``sg13g2_buf_2`` to ``_8``, with
``sg13g2_buf_4`` at every cluster of register pins. Downsizing after routing
is scripted but left off, because it spent 0.27 ns of slack for no
measurable saving. The spare set of 24 clusters is designed in before the
tree as in 2.0 and 3.0. ``signoff/piave_sync_low_power.toml`` signs it off
with the locked limits of ``signoff/piave_sync_low_power.limits.toml``,
which add the power goal, and a goal of its own for 0.30 ns of setup slack.

The release run rebuilt all seven configurations on a clean clone of commit
7c90c8b with an empty ``HOME`` (:doc:`../runs/release`). ``make signoff``
ended SIGNOFF PASS for each, with every own script passing and both
abstracts equal to 1.3's, and ``signoff run --release`` on the same build
ended SIGNOFF PASS for each. The build's final DEF equals that of its
development run (:doc:`../runs/low_power`): 9.462 mW on the workload, setup
slack 1.096 ns at the slow corner and hold slack 0.085 ns at the fast
corner, and 0.022% of static drop. One item of the spare plan is open: 4 of
the 297 tie nets carry a Metal3 jog (``tb/pending``), so 4.0 is not signed
off in full until it is closed.

The figures below were measured in the release run on a clean clone of
commit 7c90c8b by ``make signoff SIGNOFF_OPTIONS="-j 5 --record"``, which
builds all seven layouts and their views and runs the project's own scripts
and the seven sign-off runs. The 1.3 figures are those of its own release
run, which this run reproduced on the unchanged 1.3 layout.

.. list-table:: Targets of the specification against the release run, release 4.0
   :header-rows: 1

   * - Target
     - Limit
     - Release 4.0
     - Release 1.3
     - Source
   * - power, typical corner, workload
     - 10.1 mW
     - 9.462 mW
     - 11.229 mW
     - sign-off ``power`` and goals
   * - outline
     - 4:3, die area 1,854,000 to 1,855,000 um\ :sup:`2`
     - 1572.48 x 1179.36 um, 1,854,520 um\ :sup:`2`; the LEF abstract equals
       1.3's in outline, 122 pins and 82 supply straps
     - the same
     - sign-off goals, ``make low_power_abstract_compare``
   * - core clock, slow corner, 5% OCV
     - 9.434 ns with 0.283 ns uncertainty, setup slack at least 0.30 ns
     - setup slack 1.096 ns, hold slack 0.085 ns (fast corner)
     - 1.295 ns, 0.075 ns
     - sign-off ``slack`` and goals
   * - static IR drop per rail
     - 3%
     - 0.022%, at the 1.3 feed points
     - 0.029%
     - sign-off ``ir``
   * - core clock insertion delay
     - 2.7 ns
     - 1.591 ns (slow), 1.016 (typical), 0.675 (fast)
     - 1.574, 1.014, 0.680
     - ``scripts/clock_arrivals.tcl``
   * - mean clock arrival
     - 1.25 to 1.55, 0.80 to 1.00, 0.53 to 0.67 ns
     - 1.448, 0.922, 0.608 ns
     - 1.414, 0.908, 0.609
     - ``scripts/clock_arrivals.tcl``
   * - core clock skew
     - 0.6 ns
     - 0.281 ns (slow), 0.180, 0.124
     - 0.320, 0.204, 0.133
     - ``scripts/clock_arrivals.tcl``
   * - port registers from the mean arrival
     - 0.25 ns
     - 0.060 ns (slow), 0.039, 0.028
     - 0.066, 0.045, 0.029
     - ``scripts/clock_arrivals.tcl``
   * - carrier loop round trip, input port to interpolator output
     - 8 and 14 cycles
     - 4 and 6
     - 4 and 6
     - ``scripts/latency.tcl``
   * - stage balance, S1 to S5
     - 1.5 ns
     - 0.232 ns
     - 0.341 ns
     - ``scripts/stage_balance.tcl``
   * - loads on each ``mu`` and strobe register
     - 24
     - 12 (no copy needed)
     - 15
     - ``scripts/clone_loads.tcl``
   * - standard cells
     - at most 52,000
     - 26,948 synthesized, 30,957 placed, 873 of them spares and ties
     - 25,790, 29,706, 792
     - synthesis, sign-off size and placement
   * - standard-cell area of the netlist
     - 379,051 to 415,196 um\ :sup:`2`, the core at 52% to 54%
     - 391,875 um\ :sup:`2`, 52.71% starting utilization
     - 397,153 um\ :sup:`2`, 52.93%
     - ``make low_power_synth_area``, floorplan stage
   * - DRC, LVS, antennas, routing
     - clean
     - 0 markers, LVS matched, 0 antenna, 0 router violations
     - clean
     - sign-off
   * - equivalence, RTL to layout
     - complete proof
     - synthesized and placed netlists proved against the changed RTL, final
       netlist against the synthesized one; the direct RTL check leaves 360
       of 10,989 points to random cycles. The changed RTL against 1.3 is
       not proved (open).
     - 345 of 10,986
     - ``make low_power_equiv_synth``, ``make low_power_equiv``, sign-off
       ``equiv`` and ``rtl``
   * - scan shift through every chain, no unknown control output after reset
     - all 9, none
     - 27 of 27 patterns, 13 of 13
     - 27 of 27, 13 of 13
     - ``scripts/scan_shift.sh``, ``scripts/four_state.sh``
   * - reset-domain crossings outside the listed ones
     - none
     - none (5 of 5), with the read gate's enable listed
     - none
     - ``scripts/reset_crossings.tcl``
   * - mutants caught
     - 85% of 30, 70% of 20 in control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - sign-off ``mutants``
   * - lines and branches covered
     - 90%
     - 99.1%, 98.5%
     - 99.1%, 99.0%
     - sign-off ``coverage``
   * - spare tie nets on Metal1 and Metal2
     - every tie net
     - 293 of 297 (open, ``tb/pending``)
     - not planned
     - ``scripts/spare_inventory.tcl``
   * - hand-off views
     - all modes and corners
     - view checks pass, views within 3 ps of the flat layout at every port
     - within 3 ps
     - ``make low_power_views``

Open items of release 4.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- 4 of the 297 spare tie nets carry a Metal3 jog of about 1 um at a pin of a
  spare cell, as in 2.0 and 3.0 (``tb/pending``).
- No tool on this machine proved the changed RTL equal to the 1.3 RTL at the
  ports. The equivalence checker returned no answer against the 1.3 RTL,
  with and without the timing step's patch, because the new gates let paired
  registers differ from an unreachable start state that no port shows. The
  synthesized netlist is proved equal to the changed RTL, and the locked
  bench, the timing step's assertion and the carry run carry the function
  against 1.3.
- The sign-off mutant check left the survivors of 1.3 (5 and 91). None of
  its 50 mutants fell in a new gate's enable. By hand, 27 mutants of the new
  enables were run against the locked bench; those that only open a gate
  more often behave as 1.3 at every port, and the two of the carry gate that
  the bench let through are caught by the carry run
  (``eco/low_power_bench``).
- Global routing ends with no overflow. The 2 tracks on two edges given here
  before were the router's progress line after its first extra round, which
  the second round cleared (:doc:`../runs/low_power`).
- The open items of 1.3 hold for 4.0, but for those of the 1.2 spare set.

Release 3.0
-----------

The field-sync sequences, the ``TIMING_GAIN`` reset value and the read data
under a configuration reset of this release are mended only in release 5.1.

Release 3.0 of Piave-SYNC is commit 0b55cdd. It is a fast grade for a chip
whose down-converter
and equalizer run at 120 MHz: the release 1.3 function, the same at every
port and register, closed at 8.333 ns with 0.25 ns of setup uncertainty and
5% OCV at the slow corner (:doc:`../runs/fast`). It takes one sample every
two cycles, 60 Msps. The die, core, SRAM places, power grid and every pin are
those of 1.3, and its LEF abstract equals the 1.3 abstract, so it drops into
the place of 1.3. The port budgets stay as absolute times, the clock arrival
bands, insertion delay and skew caps, latencies in cycles and stage balance
are those of 1.0, and :doc:`interface` holds unchanged. The register reset
values are those of 1.3, so your software must write ``TIMING_NOMINAL`` and
``CARRIER_NOMINAL`` for 60 Msps after every core reset
(:doc:`integration`, section Taking release 3.0).

The 1.3 sources are synthesized again against ``constraints/fast``, within
the 415,196 um\ :sup:`2` of cells that the fixed core admits at 54%, and the
stages of 1.0 lay them out on the settings of ``flow/settings_fast.tcl``
(``make fast``). The pins come from the 1.3 layout and never move. The four
SRAM clocks are taken from the tree before any clock gate, 0.23 to 0.29 ns
ahead of their read registers at the slow corner, through buffers of their
own chosen by the slack of the read paths. A spare-cell set of 24 clusters
is designed in before the tree as in 2.0. Bench runs at the 60 Msps ratio,
with the register writes and a core reset in mid-traffic, run on the RTL and
on the final netlist beside the locked runs. ``signoff/piave_sync_fast.toml``
signs it off with the locked limits of
``signoff/piave_sync_fast.limits.toml``.

The release run rebuilt all six configurations on a clean clone of commit
0b55cdd with an empty ``HOME`` (:doc:`../runs/release`). ``make signoff``
ended SIGNOFF PASS for each, with every own script passing, and ``signoff
run --release`` on the same build ended SIGNOFF PASS for each. The grade's
final DEF equals that of its development run (:doc:`../runs/fast`), with
setup slack of 0.281 ns at the slow corner and hold slack of 0.072 ns at the
fast corner, 12.737 mW at 120 MHz and 0.027% of static drop. One item of the
spare plan is open: 6 of the 299 tie nets carry a Metal3 jog
(``tb/pending``), so 3.0 is not signed off in full until it is closed.

The figures below were measured in the release run on a clean clone of
commit 0b55cdd by ``make signoff SIGNOFF_OPTIONS="-j 5 --record"``, which
builds all six layouts and their views and runs the project's own scripts
and the six sign-off runs (:doc:`../runs/runs`). The grade's final DEF is
that of its development run of commit b529f43 (:doc:`../runs/fast`). The 1.3
figures are those of its own release run, which this run reproduced on the
unchanged 1.3 layout.

.. list-table:: Targets of the specification against the release run, release 3.0
   :header-rows: 1

   * - Target
     - Limit
     - Release 3.0
     - Release 1.3
     - Source
   * - outline
     - 4:3, die area 1,854,000 to 1,855,000 um\ :sup:`2`
     - 1572.48 x 1179.36 um, 1,854,520 um\ :sup:`2`. The LEF abstract equals
       1.3's in outline, 122 pins and 82 supply straps.
     - 1572.48 x 1179.36 um, 1,854,520 um\ :sup:`2`
     - sign-off goals, ``make fast_abstract_compare``
   * - core clock, slow corner (1.08 V, 125 C), 5% OCV
     - 8.333 ns with 0.25 ns uncertainty (3.0), 9.434 ns with 0.283 ns (1.3)
     - setup slack 0.281 ns, hold slack 0.072 ns (fast corner)
     - 1.295 ns, 0.075 ns
     - sign-off ``slack``
   * - every mode and corner
     - no negative slack
     - met in ``func`` and ``shift`` at slow, typical and fast
     - met
     - sign-off ``slack``
   * - static IR drop per rail
     - 3%
     - 0.027%, at the 1.3 feed points
     - 0.029%
     - sign-off ``ir``
   * - core clock insertion delay
     - 2.7 ns
     - 1.494 ns (slow), 0.955 (typical), 0.637 (fast)
     - 1.574, 1.014, 0.680
     - ``scripts/clock_arrivals.tcl``
   * - mean core clock arrival, common band
     - slow 1.25 to 1.55 ns, typical 0.80 to 1.00, fast 0.53 to 0.67
     - 1.314 ns, 0.843, 0.563, no trunk buffer
     - 1.414, 0.908, 0.609
     - ``scripts/clock_arrivals.tcl``
   * - core clock skew, registers and SRAM clock pins
     - 0.6 ns
     - 0.354 ns (slow), 0.223, 0.150
     - 0.320, 0.204, 0.133
     - ``scripts/clock_arrivals.tcl``
   * - SRAM clock ahead of its read registers, slow corner
     - 0.12 to 0.30 ns (about 0.2 ns planned)
     - 0.230 to 0.286 ns (0.152 to 0.187 typical, 0.102 to 0.130 fast)
     - not planned
     - ``scripts/clock_arrivals.tcl``
   * - port registers from the mean arrival
     - 0.25 ns
     - 0.052 ns (slow), 0.031, 0.023
     - 0.066, 0.045, 0.029
     - ``scripts/clock_arrivals.tcl``
   * - carrier loop round trip
     - 8 cycles
     - 4
     - 4
     - ``scripts/latency.tcl``
   * - input port to interpolator output
     - 14 cycles
     - 6
     - 6
     - ``scripts/latency.tcl``
   * - stage balance, S1 to S5
     - 1.5 ns
     - 0.649 ns
     - 0.341 ns
     - ``scripts/stage_balance.tcl``
   * - loads on each ``mu`` and strobe register
     - 24
     - 16 (no copy needed)
     - 15
     - ``scripts/clone_loads.tcl``
   * - standard cells
     - at most 52,000
     - 26,262 synthesized, 30,384 placed, 875 of them spares and ties
     - 25,790, 29,706, 792
     - synthesis, sign-off size and placement
   * - standard-cell area of the netlist
     - 415,196 um\ :sup:`2`, the core at 54%
     - 401,657 um\ :sup:`2`, 53.26% starting utilization
     - 397,153 um\ :sup:`2`, 52.93%
     - ``make fast_synth_area``, floorplan stage
   * - power, typical corner, workload
     - reported
     - 12.737 mW at 120 MHz
     - 11.229 mW at 106 MHz
     - sign-off ``power``
   * - DRC, LVS, antennas, routing
     - clean
     - 0 markers, LVS matched, 0 antenna, 0 router violations
     - clean
     - sign-off
   * - equivalence, RTL to layout
     - complete proof
     - synthesized netlist proved against the 1.3 RTL, final netlist against
       it. The direct RTL check leaves 340 of 10,986 points to random cycles.
     - 345 of 10,986
     - ``make fast_equiv_synth``, sign-off ``equiv`` and ``rtl``
   * - scan shift through every chain
     - all 9
     - 27 of 27 patterns pass
     - 27 of 27
     - ``scripts/scan_shift.sh``
   * - no unknown control output after reset
     - none
     - 13 of 13
     - 13 of 13
     - ``scripts/four_state.sh``
   * - reset-domain crossings outside the listed ones
     - none
     - none (5 of 5 checks pass)
     - none
     - ``scripts/reset_crossings.tcl``
   * - cycles per accepted input sample
     - 2.0
     - 2.000
     - 2.000
     - bench workload
   * - bench at 60 Msps, bit-exact against the model
     - every run
     - 5 of 5 on the RTL and on the final netlist
     - not run
     - ``make fast_bench_rate``, ``make fast_bench_rate_netlist``
   * - mutants caught
     - 85% of 30, 70% of 20 in control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - sign-off ``mutants``
   * - lines and branches covered
     - 90%
     - 99.1%, 99.0%
     - 99.1%, 99.0%
     - sign-off ``coverage``
   * - spare pins with router access
     - every pin
     - every spare of the 24 clusters reachable
     - 553 of 576 spares reachable (1.2 set)
     - ``scripts/spare_inventory.tcl``
   * - spare clock source in reach
     - every cluster
     - 24 of 24, each spare clock gate on an ungated ``clk`` leaf
     - 6 ungated leaves with room (:doc:`design_review`, R43)
     - ``scripts/spare_inventory.tcl``
   * - spare tie nets on Metal1 and Metal2
     - every tie net
     - 293 of 299 (open, ``tb/pending``)
     - not planned, 1.3 ordered nine masks
     - ``scripts/spare_inventory.tcl``
   * - hand-off views
     - all modes and corners
     - view checks pass, views within 3 ps of the flat layout at every port
     - within 3 ps
     - ``make fast_views``

Open items of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The open items of 1.3 hold for 3.0, but for those of the 1.2 spare set,
which 3.0 does not use. These are added.

- 6 of the 299 spare tie nets carry a Metal3 jog of about 1 um, one of them
  also on Metal4, at a pin of a multi-input spare or between tie nets.
  Choosing each spare's site or flip from its pins' access points was tried
  and gave 9 (:doc:`../runs/fast`, :doc:`design_review`, F13). The item
  stands in ``tb/pending``.
- The SRAM reads still set the grade, at 0.281 ns. The planned advance gains
  0.046 ns over the tree builder's own SRAM clocks, because derating on the
  SRAM's branch takes back part of it (:doc:`design_review`, F8).
- Global routing ends with no overflow, and so does 1.0. The one track given
  here before was the router's progress line after an extra round, on an
  edge just below the pins of ``u_delay_ram_i`` rather than at spare cluster
  ``spare_c07``, and a later round cleared it (:doc:`../runs/fast`).
- ``clk`` stays where 1.3 put it, 25 um from the grade's sink centroid,
  since the pins are the chip's (:doc:`design_review`, F10).
- The sign-off RTL check leaves 340 of 10,986 compare points of 3.0 to
  random cycles. The proof through the synthesized netlist is complete.

Release 2.0
-----------

The field-sync sequences, the ``TIMING_GAIN`` reset value and the read data
under a configuration reset of this release are mended only in release 5.1.

Release 2.0 of Piave-SYNC is commit bb39693. It is a compact derivative for a
chip with less room for the front end: the release 1.3 function, the same at
every port and register, laid out again from the 1.3 RTL and its synthesized
netlist on a 4:3 outline sized for 65% starting utilization
(:doc:`../runs/compact`). The die is 1421.28 x 1065.96 um
(1,515,028 um\ :sup:`2`), 18.3% less than 1.3, under the locked goal of
1,520,000 um\ :sup:`2`. Ports, registers, modes, port budgets, clock arrival
bands, pin edges and routing layers are those of 1.3, and :doc:`interface`
holds unchanged. The outline, pin positions, supply straps, clock tree, scan
order and every view are new, so you take it as a new macro
(:doc:`integration`, section Taking release 2.0).

The stages of 1.0 build it on the settings of ``flow/settings_compact.tcl``
(``make compact``). The outline is the nearest whole step to 65% of the
netlist's cells and the SRAMs, and the floorplan check prints the window of
netlist areas for which it holds. The SRAM columns stand 30.24 um apart, so
that every macro origin lies on the site grid. The units are fenced into the
west region and the channel for global placement from their synthesis areas,
the west pins follow the input stage, and a spare-cell set of 23 clusters is
placed before the clock tree, with each spare clock gate on an ungated
``clk`` leaf, the tie nets held to Metal2 and Metal2 kept free over the open
spare outputs while routing. ``signoff/piave_sync_compact.toml`` signs it off
with the locked limits of ``signoff/piave_sync_compact.limits.toml``.

The release run rebuilt all five configurations on a clean clone of commit
bb39693 with an empty ``HOME`` (:doc:`../runs/release`). ``make signoff``
ended SIGNOFF PASS for each, with every own script passing, and ``signoff run
--release`` on the same build ended SIGNOFF PASS for each.

.. list-table:: Targets of the specification against the release run, release 2.0
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - core clock at the slow corner (1.08 V, 125 C), 5% OCV
     - 9.434 ns
     - setup slack 1.152 ns, hold slack 0.075 ns at the fast corner, in
       both modes at all three corners
   * - core clock insertion delay and skew, every corner
     - 2.7 ns and 0.6 ns
     - 1.567 ns and 0.253 ns at the slow corner
   * - mean clock arrival in the common band, port registers
     - bands per corner, 0.25 ns
     - 1.434, 0.919 and 0.614 ns, port registers within 0.046 ns
   * - static IR drop per rail
     - 3%
     - 0.0345%, at the restated feed points
   * - die area
     - at most 1,520,000 um\ :sup:`2`
     - 1,515,028 um\ :sup:`2`
   * - standard cells
     - at most 52,000
     - 25,790 synthesized, 29,748 after layout, 854 of them spares and ties
   * - DRC, LVS, antennas, routing
     - clean
     - clean, with no waiver
   * - coverage and mutants
     - 90% of lines and branches, 26 of 30 and 14 of 20 mutants
     - 99.1% and 99.0%, 29 of 30 and 19 of 20

Power at the typical corner on the workload run is 11.238 mW against
11.229 mW for 1.3, and the wiring is 981 mm long against 1,071 mm.

Open items of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The open items of 1.3 hold for 2.0, but for those of the 1.2 spare set,
which 2.0 does not use. These are added.

- 5 of the 302 spare tie nets carry a jog of about 1 um on Metal3, where the
  spare plan holds them to Metal1 and Metal2. Each is at a pin of a
  multi-input spare whose access point is off the Metal2 track, so a change
  that frees such an input would then touch Via2 and Metal3 as well. Four
  routes were tried (:doc:`../runs/compact`), and the item stands in
  ``tb/pending`` (:doc:`design_review`, C10).
- Global routing leaves one track of overflow on one Metal2 edge among the
  sine table's nets in the north-west corner, which detailed routing clears.
  Padding the sine table was tried and dropped.
- The net from ``clk``, held to the west half, runs 604 um unbuffered to the
  first trunk buffer beside the root, 372 um of it over ``u_seg_ram1``
  (:doc:`design_review`, C7). The tree meets every limit.
- The floorplan check and CI read the region densities on the placed design
  before the spare set and the clock tree. With the spares the channel lies
  at 56.1% and the west region at 62.2% against 60.2%, and later stages are
  not measured per region.
- The sign-off RTL check leaves 350 of 10,986 compare points of 2.0 to
  random cycles. The proof through the synthesized netlist is complete
  (:doc:`../runs/compact`).
- The IR figure assumes the chip's TopMetal2 straps at the pitch that
  :doc:`integration` states. On 2.0 three rows fit on the straps, and the top
  295 um of each strap is fed from below.

Release 1.3
-----------

The field-sync sequences, the ``TIMING_GAIN`` reset value and the read data
under a configuration reset of this release are mended only in release 5.1.

Release 1.3 of Piave-SYNC is commit 15e27a2. It adds ``lock_timed_out``,
bit 6 of ``STATUS``, which is set in the cycle in which the ``FIELD_TIMEOUT``
rule ends field lock and stays set until software writes 1 to bit 4 of
``CONTROL``. A loss of segment lock or a reset does not set it, a timeout
wins over a clear in the same cycle, ``rst_n`` clears it and ``cfg_rst_n``
leaves it (:doc:`interface`, :doc:`specification`). No port is added, and the
``sts_*`` outputs are unchanged. Release 1.2 and earlier read bit 6 as 0.

The bit is made on the routed 1.2 layout in metal and vias alone
(:doc:`../runs/timeout_status`). The sources change as patches in
``eco/timeout_status``, applied on top of the 1.1 patches to a copy, and the
model, the RTL and the twelve runs of the patched bench carry the new cases.
The gate-level patch, ``eco/timeout_status/connections.tsv``, wires five
gates and the mux of spare cluster ``spare_c06`` and a scan flop of
``spare_c17`` to design nets that ``make meco_nets`` finds in the 1.2
netlist. The flop takes the register leaf ``clknet_leaf_42_clk`` (4 sinks,
now 5), the core reset of ``field_lock`` and its scan enable, and joins scan
chain 4 after ``field_lock`` (418 flops, now 419). ``make meco`` routes only
the patch's 24 nets with every other wire of 1.2 held, and stops if a cell is
added, removed, resized or moved or any other wire differs. The metal and
via masks Metal1 to Metal5 and Via1 to Via4 change, and every base layer,
TopVia1, TopMetal1, TopVia2 and TopMetal2 stay as in 1.2.
``signoff/piave_sync_timeout_status.toml`` signs it off with the same locked
limits, the patched RTL and bench, the patched RTL's synthesized netlist, a
``[frozen]`` table whose start is the 1.2 layout with ``base_layers`` and the
four frozen layers kept, and goals of no cell changed and at most 24 nets
rerouted.

Release 1.3 also shows which spare pins can be reached under the routed
wiring (:doc:`design_review`, R36): 553 of the 576 spares of 1.2, and every
pin of the seven that 1.3 uses.

The release run rebuilt all four releases on a clean clone of commit
15e27a2 with an empty ``HOME`` (:doc:`../runs/release`). ``make signoff
SIGNOFF_OPTIONS="-j 10 --record"`` built the 1.0 layout, the ECO, the spare
cells and the metal-only change with their views, ran the project's own
scripts on all four and the four sign-off runs, and each ended SIGNOFF PASS,
with 29 checks passed for 1.0 and 30 for each of the others. On the same
build, ``signoff run --release`` ended SIGNOFF PASS with nothing open for
each configuration, with 30, 31, 31 and 31 checks passed, the record check
among them. The final DEFs of 1.0 to 1.2 were those of their own release
runs, byte for byte.

.. list-table:: Targets of the specification against the release run, release 1.3
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - core clock at the slow corner (1.08 V, 125 C), 5% OCV
     - 9.434 ns
     - setup slack 1.295 ns, hold slack 0.075 ns at the fast corner, in
       both modes at all three corners
   * - core clock insertion delay and skew, every corner
     - 2.7 ns and 0.6 ns
     - 1.574 ns and 0.320 ns at the slow corner
   * - mean clock arrival in the common band, port registers
     - bands per corner, 0.25 ns
     - 1.414, 0.908 and 0.609 ns, port registers within 0.066 ns
   * - static IR drop per rail
     - 3%
     - 0.029%, at the assumed feed points
   * - outline
     - die area 1,854,000 to 1,855,000 um\ :sup:`2`
     - 1,854,520 um\ :sup:`2`, unchanged
   * - standard cells
     - at most 52,000
     - 25,790 synthesized, 29,706 after layout, 785 of them unused spares
       and ties
   * - DRC, LVS, antennas, routing
     - clean
     - clean, with no waiver
   * - coverage and mutants
     - 90% of lines and branches, 26 of 30 and 14 of 20 mutants
     - 99.1% and 99.0% by the twelve runs, 29 of 30 and 19 of 20
   * - frozen: ports, pins, pin order, outline, placement, base layers,
       netlist, logic, clock tree, and TopVia1 to TopMetal2
     - unchanged but for the listed cells
     - 0 changes beyond the 10 listed cells
   * - size of the change (goals from the patch)
     - 0 cells added, removed, resized or moved, at most 24 nets rerouted
     - 0, 0, 0, 0 and 24 nets rerouted

Power at the typical corner on the workload run is 11.229 mW against 11.220
mW for 1.2, and the static IR drop 0.029%.

Open items of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

The open and unchecked items of the earlier releases below hold for 1.3 too,
with these changes and additions.

- A timeout in the same cycle as a loss of segment lock cannot be driven,
  since segment lock changes only a few cycles after a wrap, so only the
  proofs cover that row of the rule. Of 15 hand-made mutants of the flag,
  the two that drop the segment-lock or field-sync term of the set condition
  survive for the same kind of reason (:doc:`../runs/mutants`).
- 23 output pins of the 1.2 spares have no access point under the routed
  wiring. Over the reachable spares, a mux lies up to 390.0 um from a logic
  cell, beyond the 350 um bound.
- Only 6 leaves of the ungated ``clk`` tree have room for a spare flop, the
  farthest 568.6 um from a cluster's centre, so the 1.2 plan's clock reach of
  150 um holds only for leaves behind clock gates (:doc:`design_review`,
  R43).
- The sign-off RTL check leaves 345 of 10,986 compare points of 1.3 to
  random cycles. The equivalence check of the synthesized copy against the
  patched RTL and sign-off ``equiv`` complete the proof.
- The register's longest cases run only in ``make eco_bench_long`` and
  ``make meco_bench_long``, as in 1.2.

Release 1.2
-----------

The field-sync sequences, the ``TIMING_GAIN`` reset value and the read data
under a configuration reset of this release are mended only in release 5.1.

Release 1.2 of Piave-SYNC is commit 392c619. It adds a set of spare cells to
the routed 1.1 layout, so that a small fix after this spin can be made in
metal alone, and keeps the function, ports and registers of 1.1. The set is
derived in :doc:`floorplan`, section Spare cells: 24 clusters of 24 spares of
the smallest size (two scan flops with asynchronous reset, a clock gate,
AOI21, OAI21, AOI22, NAND2, NOR2, XNOR2, XOR2, 2:1 mux, inverter and buffer)
with their own tie cells, 792 cells in all, placed where the registers and
logic are densest. Every register and logic cell lies within 350 um of a
cluster. :doc:`integration` says which views to take again and how a later
metal-only change uses the set.

``make spares`` places the clusters in the final 1.1 database with every
start cell locked, routes their tie nets in a session of their own with every
1.1 wire held, joins them to the 1.1 layout and writes the final views, the
GDS, the measurements, the hand-off views and the inventory of the set
(:doc:`../runs/spare_cells`). No wire of the 1.1 layout changed.
``signoff/piave_sync_spare_cells.toml`` signs it off with the same locked
limits, the RTL, bench and synthesized netlist of 1.1, a ``[frozen]`` table
whose start is the 1.1 layout, and goals on the size of the set.

Release 1.2 also brings the ``FIELD_TIMEOUT`` register's runs into the
twelve runs of the patched bench (:doc:`design_review`, R24), so sign-off
simulates the register on the 1.1 and 1.2 netlists and counts its runs at
``--release``. The 1.0 bench is unchanged.

The release run rebuilt all three releases on a clean clone of commit
392c619 with an empty ``HOME`` (:doc:`../runs/release`). ``make signoff
SIGNOFF_OPTIONS="-j 10 --record"`` built the 1.0 layout, the ECO and the
spare cells with their views, ran the project's own scripts on all three and
the three sign-off runs, and each ended SIGNOFF PASS, with 29 checks passed
for 1.0 and 30 for each of the others. On the same build,
``signoff run --release`` ended SIGNOFF PASS with nothing open for each
configuration, with 30, 31 and 31 checks passed, the record check among
them.

.. list-table:: Targets of the specification against the release run, release 1.2
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - core clock at the slow corner (1.08 V, 125 C), 5% OCV
     - 9.434 ns
     - setup slack 1.295 ns, hold slack 0.075 ns at the fast corner, in
       both modes at all three corners
   * - core clock insertion delay and skew, every corner
     - 2.7 ns and 0.6 ns
     - 1.571 ns and 0.318 ns at the slow corner
   * - mean clock arrival in the common band, port registers
     - bands per corner, 0.25 ns
     - 1.412, 0.907 and 0.608 ns, port registers within 0.066 ns
   * - carrier loop round trip, input port to interpolator output
     - 8 and 14 cycles
     - 4 and 6 cycles
   * - stage balance, S1 to S5
     - 1.5 ns
     - 0.341 ns
   * - static IR drop per rail
     - 3%
     - 0.029%, at the assumed feed points
   * - outline
     - die area 1,854,000 to 1,855,000 um\ :sup:`2`
     - 1,854,520 um\ :sup:`2`, unchanged
   * - standard cells
     - at most 52,000
     - 25,794 synthesized, 29,706 after layout, 792 of them spares and ties
   * - DRC, LVS, antennas, routing
     - clean
     - clean, with no waiver
   * - coverage and mutants
     - 90% of lines and branches, 26 of 30 and 14 of 20 mutants
     - 99.1% and 99.0% by the twelve runs, 29 of 30 and 19 of 20
   * - frozen: ports, pins, pin order, outline, placement, netlist, logic,
       clock tree
     - unchanged but for the listed spare and tie cells
     - 0 changes beyond the 792 spare and tie cells
   * - size of the set (goals from its design)
     - 792 cells added, 0 removed, resized or moved, at most 216 nets
       rerouted
     - 792 added, 0 removed, resized or moved, 216 nets rerouted (the tie
       nets)
   * - distance bound of the set
     - 350 um from every register and logic cell to a cluster, 150 um for
       the clock
     - 239.0 um and 320.7 um, clock at most 144.4 um

Power at the typical corner on the workload run is 11.220 mW against 11.217
mW for 1.1. Leakage is 8.0 uW, of which the 792 spare and tie cells leak
0.106 uW (1.3%).

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

The open and unchecked items of 1.1 and 1.0 below hold for 1.2 too, with
these changes and additions.

- The register's runs now count at ``--release``. The cases of several
  hundred wraps (0 past 520 wraps and then 511, and the reset value of 314)
  run only in ``make eco_bench_long``, in the team's simulator, since the
  sign-off bench allows 40 s for all twelve runs.
- The spares' output pins are not routed, so nothing shows that each has an
  access point under the held wiring. A later change may have to move a 1.1
  wire to reach one, which a metal-only change may do.
- The distance bound assumes that a fix's loads lie together. Loads apart
  take a spare buffer.
- The channel holds 48% of the registers but a third of the spare flops
  (:doc:`design_review`, R33).

Release 1.1
-----------

The field-sync sequences, the ``TIMING_GAIN`` reset value and the read data
under a configuration reset of this release are mended only in release 5.1.

Release 1.1 of Piave-SYNC is commit dc21c3a. It makes the field-lock
timeout, which 1.0 fixed at 314 position wraps, the register
``FIELD_TIMEOUT`` at address 0x15 (reset 314, 0 for no timeout), and brings
the change to the routed 1.0 layout as an ECO. :doc:`interface` and
:doc:`specification` describe 1.1 and say where it differs from 1.0. At the
reset value the block behaves as 1.0 does.

The change is made from committed files alone. ``rtl/``, ``model/`` and
``tb/`` stay as released in 1.0, and ``eco/field_timeout`` holds the patches
that make applies to a copy. ``make eco`` synthesizes the copy, adds the
changed cones to the final 1.0 database with every start cell in place, and
routes, fills and writes the views of the changed layout
(:doc:`../runs/eco_field_timeout`). ``signoff/piave_sync_field_timeout.toml``
signs it off with the same locked limits, a ``[frozen]`` table whose start is
the 1.0 layout, and goals on the size of the change.

The release run rebuilt both releases on a clean clone of commit dc21c3a with
an empty ``HOME`` (:doc:`../runs/release`). ``make signoff
SIGNOFF_OPTIONS="-j 10 --record"`` built the 1.0 layout and the ECO with
their views, ran the project's own scripts on both and both sign-off runs,
and each ended SIGNOFF PASS, with 29 checks passed for 1.0 and 30 for the
ECO. On the same build, ``signoff run --release`` ended SIGNOFF PASS with
nothing open for each configuration, with 30 and 31 checks passed, the record
check among them.

.. list-table:: Targets of the specification against the release run, release 1.1
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - core clock at the slow corner (1.08 V, 125 C), 5% OCV
     - 9.434 ns
     - setup slack 1.295 ns, hold slack 0.075 ns at the fast corner, in
       both modes at all three corners
   * - core clock insertion delay and skew, every corner
     - 2.7 ns and 0.6 ns
     - 1.571 ns and 0.318 ns at the slow corner
   * - mean clock arrival in the common band, port registers
     - bands per corner, 0.25 ns
     - 1.411, 0.907 and 0.608 ns, port registers within 0.065 ns
   * - carrier loop round trip, input port to interpolator output
     - 8 and 14 cycles
     - 4 and 6 cycles
   * - stage balance, S1 to S5
     - 1.5 ns
     - 0.344 ns
   * - static IR drop per rail
     - 3%
     - 0.029%, at the assumed feed points
   * - outline
     - die area 1,854,000 to 1,855,000 um\ :sup:`2`
     - 1,854,520 um\ :sup:`2`, unchanged
   * - standard cells
     - at most 52,000
     - 25,794 synthesized, 28,914 after layout
   * - DRC, LVS, antennas, routing
     - clean
     - clean, with no waiver
   * - coverage and mutants
     - 90% of lines and branches, 26 of 30 and 14 of 20 mutants
     - 98.9% and 98.8% by the twelve 1.0 runs, 29 of 30 and 19 of 20
   * - frozen: ports, pins, pin order, outline, placement, clock tree
     - unchanged but for the listed cells
     - 0 changes beyond 137 removed cells and 9 new clock sinks
   * - size of the change (goals derived from its cones)
     - at most 321 cells added, 251 removed, 0 resized or moved, 2,080 nets
       rerouted
     - 280 added, 137 removed, 0 resized or moved, 769 nets rerouted

Views of release 1.1
~~~~~~~~~~~~~~~~~~~~

``make eco`` builds the views of 1.1 under ``build/eco/field_timeout/views``
with the names of the 1.0 views. The LEF abstract and both SDCs are the same
as 1.0's, byte for byte. The GDS, the netlist, the three SPEF files and the
six Liberty views differ, and :doc:`integration`, section Taking release
1.1, says which to take again. In the release run the views check passed on
every 1.1 view, both of its bad cases were rejected, and the functional
timing views agreed with the flat 1.1 layout within 3 ps at the worst port of
every interface.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The open and unchecked items of 1.0 below hold for 1.1 too, with these
changes and additions.

- The surviving mutants are numbers 5 and 91 of the 1.1 draw, the same
  timing-loop clamp bit and segment-sync flag as 1.0's 4 and 91
  (:doc:`../runs/mutants`).
- The sign-off RTL check leaves 340 of 10,983 compare points to random
  cycles. The equivalence check of the synthesized copy against the patched
  RTL and sign-off ``equiv`` complete the proof.
- Sign-off allows a bench twelve runs, which the 1.0 runs fill. The
  register's four runs are a second bench, which counts for coverage and
  mutants but not at ``--release``, and ``make signoff`` runs them in the
  team's simulator.
- The interface gives the outcome of a field sync and a position wrap in one
  cycle, but the ports cannot drive that case, since a field sync acts a cycle
  after a sample and samples are at least four cycles apart.
- The change copies whole cones and reuses a start cell only where the same
  cell reads the same signals, so most of the 260 copied gates repeat logic
  that the old cones also hold.

Release 1.0
-----------

The field-sync sequences, the ``TIMING_GAIN`` reset value and the read data
under a configuration reset of this release are mended only in release 5.1.

Release 1.0 of Piave-SYNC is commit 1dec824. It is the
complete block, hardened flat as ``piave_sync`` on IHP SG13G2 at 106 MHz with
four 1024 x 32 SRAMs, on the outline frozen at the RTL freeze. Later commits
that change only documents or run records keep the release's design, flow and
views.

The release run rebuilt the design on a clean clone of commit 1dec824 with an
empty ``HOME`` (:doc:`../runs/release`). ``make signoff
SIGNOFF_OPTIONS="-j 10 --record"`` built the layout and the views, ran the
project's own scripts and the whole sign-off run, and ended SIGNOFF PASS with
29 checks passed and every own script passing. On the same build,
``signoff run signoff/piave_sync.toml --release`` ended SIGNOFF PASS with 30
checks passed, the record check among them, and nothing open.

The RTL was frozen at commit 5c10ae8 (:doc:`../runs/rtl_freeze`). The
outline is fixed at a die of 1572.48 x 1179.36 um (1.855 mm\ :sup:`2`) and a
core of 1552.32 x 1164.24 um (1.807 mm\ :sup:`2`), 4:3, sized for 52.87%
starting utilization of the synthesized netlist's cells and the four SRAMs.
A later RTL change needs a reason from a report, a review or a failing test.
Commit e865b86 changed the RTL once since, for findings R11 and R13 of
:doc:`design_review` (synchronized configuration reset, four-cycle spacing of
the output samples), and left the outline as frozen (52.93% starting
utilization). The die and core are now set figures in the flow's settings,
and the locked limits hold the die area as a goal.

Targets
~~~~~~~

.. list-table:: Targets of the specification against the release run
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - core clock at the slow corner (1.08 V, 125 C), 5% OCV
     - 9.434 ns
     - setup slack 1.295 ns, hold slack 0.074 ns at the fast corner, in
       both modes at all three corners
   * - configuration clock, asynchronous
     - 40 ns
     - setup slack 19.771 ns, hold slack 0.103 ns
   * - core clock insertion delay and skew, every corner
     - 2.7 ns and 0.6 ns
     - 1.559 ns and 0.310 ns at the slow corner
   * - port budgets (sample input, equalizer output, status, register port)
     - 3.8, 4.7, 5.0 and 18 ns
     - met at every corner (sign-off ``slack``)
   * - carrier loop round trip, input port to interpolator output
     - 8 and 14 cycles
     - 4 and 6 cycles
   * - stage balance, S1 to S5
     - 1.5 ns
     - 0.346 ns
   * - loads on a fractional-delay or strobe register
     - 24
     - 15, so no copy was needed
   * - static IR drop per rail
     - 3%
     - 0.029%, at the assumed feed points
   * - outline, 4:3, frozen at the RTL freeze
     - 53% starting utilization, die area 1,854,000 to 1,855,000 um\ :sup:`2`
     - 52.93%, 1,572.48 x 1,179.36 um (1,854,520 um\ :sup:`2`)
   * - standard cells
     - at most 52,000
     - 25,664 synthesized, 28,771 after layout
   * - throughput
     - one sample every two cycles
     - 2.000 cycles per sample in the workload run
   * - DRC, LVS, antennas, routing
     - clean
     - clean, with no waiver
   * - coverage and mutants
     - 90% of lines and branches, 26 of 30 and 14 of 20 mutants
     - 98.9% and 98.8%, 28 of 30 and 19 of 20

Views
~~~~~

``make`` on a clean checkout of commit 1dec824 builds every view under
``build/views``, and ``make views`` builds them alone from a built layout.
:doc:`integration`, section Delivered views, describes each file and how it
was made.

- ``piave_sync.gds``, the merged layout with the SRAMs
- ``piave_sync.lef``, the abstract
- ``piave_sync.v``, the final netlist with the scan chains
- ``piave_sync_func.sdc`` and ``piave_sync_shift.sdc``, the constraints of
  each mode
- ``piave_sync_slow.spef``, ``_typ`` and ``_fast``, the parasitics of each
  corner
- ``piave_sync_func_slow.lib``, ``_typ`` and ``_fast``, and the same three for
  ``shift``, the timing views of each mode and corner

In the release run the views check passed on every view and both of its bad
cases were rejected, and the functional timing views agreed with the flat
layout within 3 ps at the worst port of every interface.

Open and unchecked items
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - mutants 4, 29 and 91 survive
     - no input can show them (:doc:`../runs/mutants`)
   * - the sign-off RTL check leaves 345 of 10,956 compare points to 20,000
       random cycles
     - synthesis builds the multipliers from radix-4 digits and the
       population counts as compressor trees, which the check cannot match
       within its limits. The equivalence check of the synthesized netlist
       against the RTL and sign-off ``equiv`` of the final netlist against it
       together prove every point (:doc:`../runs/signoff`).
   * - feed points of the supply
     - assumed at a 302.4 um pitch of the chip's TopMetal2 straps; the chip
       must confirm them (:doc:`integration`, section Supplies)
   * - the neighbours' clock trees
     - the down-converter and the equalizer must reach the same mean arrival
       bands, which this block cannot check
   * - a core access performed inside the last period before ``rst_n``
       falls
     - allowed by the interface, and never seen in simulation, which has no
       cell delays. The ``reset_access`` run shows the rule in zero-delay
       simulation.
   * - the clock arrival band before routing
     - judged on a placement estimate less an excess taken from one layout
       (0.12 to 0.17 ns), which moved by up to 0.06 ns between layouts. The
       routed check decides.
   * - density and metal fill, chip-level DRC, LVS and antennas
     - the chip's job (:doc:`integration`, section What was not checked)
