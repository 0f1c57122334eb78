Piave-SYNC design review
========================

Piave-SYNC, the 8-VSB synchronization front end with four SRAMs at 106 MHz,
was reviewed against its requirements before design work began. Concrete
cases were worked through the plan step by step and its budgets were
recomputed, and only faults shown with a failing case were kept. Every
accepted finding was fixed in the plan, and :doc:`specification` and
:doc:`floorplan` carry the fixes. If you change the architecture, the change
is reviewed the same way and its findings are added to this table.

The results below come from one run on a clean clone of commit 9d0997f,
called the 9d0997f run. It built the design with ``make all``, ran the
project's scripts on the final layout and the scan shift and four-state
simulations on the final netlist, and ran the whole sign-off command. The
same steps on commit 5c10ae8, which adds the bench's ``limits`` run and the
SRAM assertion, gave the same layout and figures and ended SIGNOFF PASS;
where its result differs, the table says so.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 16 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result in the 9d0997f run
   * - R1
     - The SRAMs are never cleared. From random or all-ones contents the
       segment integrals start anywhere in +-2^23, while a real peak is near
       2^16, so peak, lock and timing error differ from the model for about
       70 segments. The delay RAMs send 832 symbols of stale samples with
       false marks, and a four-state run keeps the integrals unknown forever.
       After a core reset in mid-traffic the old peak outlasts the new one
       for about 11 segments.
     - serious
     - Each RAM pair has a first-pass flag, set by core reset and cleared at
       the first wrap of the position counter. While it is set, read data
       count as zero, lock and timing error are not updated, and
       ``eq_valid`` and the marks stay low. The model does the same.
     - sign-off ``gatesim`` from random and all-ones starts, bench runs
       ``core_reset`` and ``relock``, four-state netlist simulation
     - Closed. All bench runs pass on both netlists from all starts, and no
       control output is unknown after reset.
   * - R2
     - A core reset falls during a register access. The acknowledge reaches
       ``reg_ack`` while ``rst_n`` is low, with the read data already
       cleared, and the core then performs the access a second time. A
       replayed high-half write joins a staging register that the reset has
       cleared, so the result is neither the reset value nor the written one.
     - serious
     - The core side of the handshake is reset by ``cfg_rst_n`` through its
       own ``reset_sync`` in ``clk``, not by ``rst_n``. The core performs no
       access while its reset is asserted, performs each access exactly once
       and acknowledges it only after performing it.
     - bench runs ``reset_access`` (each reset at every phase of a read and
       of a split 32-bit write, and an access in the first cycle after each
       reset ends) and ``core_reset``, ``tests/unit/register_port_tb.sv``
     - Both bench runs pass. The unit testbench was not run.
   * - R3
     - A configuration reset clears the held address and data while the core
       may still sample them, which gives a write to address 0 or a write
       with partly cleared fields.
     - minor
     - The held address, data and write flag have no reset and load only
       when a transfer starts. Only the request level is reset.
     - bench run ``cfg_reset`` (``cfg_rst_n`` asserted mid-access while the
       stream runs), ``tests/unit/register_port_tb.sv``
     - The bench run passes. The unit testbench was not run.
   * - R4
     - A timing NCO that overflows in binary gives ``mu`` in units of one
       output interval instead of one input sample. At the nominal step the
       output instants fall at 2.78, 4.97 and 7.75 input samples instead of
       2.46, 4.92 and 7.39. The error of up to 0.41 input samples repeats,
       and no loop removes it.
     - serious in the plan as first written
     - The NCO holds the distance to the next output instant in input
       samples. It drops by one per accepted sample, fires the strobe when
       it falls below one with ``mu`` taken from its fraction, and then adds
       the step.
     - ``tests/model/timing_nco_tb.sv`` against exact resampling instants at
       a fixed step, bench run ``workload`` (bit-exact against the model)
     - ``workload`` passes bit-exact in both seeds. The NCO testbench was
       not run.
   * - R5
     - A single strobe-gated clock group for S2 to S5 advances the Farrow
       pipeline one stage per strobe, so a sample takes 15 to 21 cycles from
       the input port, over the limit of 14. An enable that fires once per
       symbol puts the write of a read-modify-write into the slot of the next
       read on a single-port macro.
     - minor
     - Enables travel with the data. Each stage has its own gate on its own
       copy of the valid or strobe bit, each read-modify-write has a
       three-cycle enable chain, and the SRAM clocks are not gated
       (``A_MEN`` saves their power).
     - latency count (input port to interpolator output), a bench assertion
       in every run that no SRAM sees two accesses in one cycle
     - The latency count finds 6 register stages. From commit 2f35115 the
       assertion stands in ``rtl/sram_1024x32.sv`` and holds in every bench
       run; the case bench ``tests/cases/sram_port_conflict_tb.sv``, run by
       ``make unit``, shows it firing on a read and a write in one cycle.
   * - R6
     - Metal5 straps over the standard cells run parallel to the horizontal
       Metal1 followpins and connect to none of them.
     - minor
     - The followpins join vertical TopMetal1 straps directly. Metal5 straps
       are placed only over the SRAMs, across their vertical Metal4 supply
       pins.
     - sign-off ``grid`` and ``ir``
     - Both pass, with a worst drop of 0.033%.
   * - R7
     - The first floorplan sketch put ``clk`` under ``u_delay_ram_q``. The
       trunk then runs 340 to 540 um over the macro, where no buffer can be
       placed, against the 2.7 ns insertion-delay limit.
     - minor
     - Clock, reset and test pins are on the south edge of the west half,
       below the centroid of the clock sinks.
     - floorplan check in CI (pin sides), clock insertion-delay and skew
       script
     - Both pass. ``clk`` sits at x = 669.12 um, and the insertion delay is
       1.464 ns at the slow corner.
   * - R8
     - With 0.6 ns of skew allowed, a register on the east-edge ports can
       arrive 0.53 ns from the mean, outside the 500 ps window that sign-off
       gives a design with macros.
     - minor
     - The registers on ``in_*``, ``eq_*`` and ``sts_*`` arrive within
       0.25 ns of the mean at every corner.
     - sign-off ``clocks``, clock insertion-delay and skew script
     - Both pass. The port registers lie within 0.051 ns of the mean by
       sign-off and within 0.062 ns by the script.
   * - R9
     - The cell limit of 66,000 lets synthesis reach 99,000 cells, three
       times the estimate, before the size check fails.
     - not accepted
     - The 33,000 cells are an estimate, not a bound, and synthesis settings
       alone can move a count by half. The limit only stops runaway growth.
       ``FIELD_PHASES`` is set at the first synthesis to come nearest
       33,000, and the outline, fixed at RTL freeze, bounds the area.
     - cell count of the first synthesis, recorded in ``runs/``
     - 25,532 cells with the SRAMs and ``FIELD_PHASES`` = 2, recorded in
       ``runs/synthesis.rst``.
   * - R10
     - The locked limits hold no goal for insertion delay, skew or the fixed
       latencies, so a 3.0 ns clock tree could pass sign-off.
     - accepted in the plan, not as a limit
     - The sign-off clock figures count registers only, not SRAM clock pins,
       and the bench cannot count loop cycles inside the design. The
       project's own scripts measure these over every sink, and
       ``make signoff`` fails when one of them fails.
     - clock insertion-delay and skew script, latency count, stage balance,
       all in ``make signoff``
     - All three scripts pass.

Second review
-------------

A second review of the plan, by the same method, gave three more cases. All
three held for the design as it then stood (commit 64c8d51), and each led to
a change. The results are those of the whole run on commit b659780, called
the b659780 run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 16 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result in the b659780 run
   * - R11
     - ``cfg_rst_n`` falls 100 ps before the ``clk`` edge at which the core
       performs a write of the carrier nominal frequency. Its
       ``reset_sync`` clears the request synchronizer at once, so the write
       enable of the register bank's clock gate falls inside its setup
       window while the bank is not in reset. Some bits can take the new
       value, or the gate can give a short pulse, and the core runs on a
       frequency that nobody wrote. Recovery and removal checks cover only
       the release, and zero-delay simulation passes. The same clear reached
       the held address, data and write flag through the enable of their
       clock gate.
     - serious
     - ``cfg_rst_n`` has no asynchronous path any more. A ``sync_2ff`` in
       each clock samples it, and the port and the core side of the
       handshake are cleared synchronously, so assertion and release both
       act at clock edges. The core performs no access while its
       synchronized copy is low. ``rst_n`` keeps its asynchronous assertion.
     - reset-domain crossing check ``scripts/reset_crossings.tcl`` on the
       synthesized netlist (in CI and ``make signoff``), bench run
       ``cfg_reset_write``, sign-off ``crossings``
     - Closed. The crossing check passes, with no crossing of
       ``cfg_rst_n`` left (on the netlist of commit 64c8d51 it failed with
       44). ``cfg_reset_write`` passes in both simulators, with 224 writes
       cut at different phases and none read back mixed. Sign-off
       ``crossings`` passes, 11 of 11.
   * - R12
     - Port budgets count from the block's own mean clock arrival, and the
       insertion delay is bounded only from above. A tree arriving at
       0.9 ns here and 1.6 ns in the equalizer at the fast corner meets the
       2.7 ns limit in both, but ``eq_*`` changes about 1.2 ns after the
       common clock and is taken a cycle early. Block sign-off passes with
       a minimum output delay of 0.
     - serious
     - The mean ``clk`` arrival of this block, the down-converter and the
       equalizer lies in one band at each corner (slow 1.25 to 1.55 ns,
       typical 0.80 to 1.00 ns, fast 0.53 to 0.67 ns). The stream and
       status outputs get a minimum output delay of -0.30 ns, the widest
       band. The clock tree stage adds trunk buffers while a corner lies
       below its band, and :doc:`integration` states the rule for the
       neighbours.
     - band check in ``scripts/clock_arrivals.tcl`` (with its bad case
       ``tests/cases/clock_arrivals_late_trunk.sh``), sign-off ``slack``
       (output hold)
     - Closed for this block. The mean arrival is 1.407, 0.904 and
       0.606 ns at the slow, typical and fast corners, inside its bands, and
       sign-off ``slack`` passes with the -0.30 ns output hold (39 of 39).
       The layout of commit 64c8d51 missed that hold by 0.209 ns at the fast
       corner. The neighbours' trees are outside this project.
   * - R13
     - The delay SRAMs give both samples of a symbol in one word, and
       ``eq_valid`` has no back-pressure. Sent in consecutive cycles, the
       mid-symbol sample is lost by an equalizer that shares its multipliers
       over four cycles, as the interpolator's rate of one result every four
       or six cycles suggests. The bench compared values and marks in order,
       so it passed with either spacing.
     - minor
     - The mid-symbol sample leaves exactly four cycles after the symbol
       sample, so any two ``eq_valid`` pulses are at least four cycles
       apart. :doc:`interface` states the spacing.
     - spacing check in every bench run, model comparison in every cycle
     - Closed. Every bench run with output passes the spacing check
       (9,215 symbol and mid-symbol pairs in ``workload``), and ``make
       unit`` sees the check fire on a segment delay that sends the two
       samples one cycle apart.

The b659780 run also repeated every check of the first review, and
``make ci`` on a clean clone of the same commit ran the unit benches, which
the 9d0997f run left out. All of them passed (the register port testbench
with 528 checks and the timing NCO testbench with 12). The verdict and
figures of the run are in :doc:`../runs/signoff`.
The reset-domain crossing check lists six kinds of ``rst_n`` crossing as
allowed, each with its reason: into the acknowledge and held read data of
the handshake, into two status synchronizers and into the four SRAMs. The
reasons for the handshake rest on the interface's rule for an access met by
``rst_n``. The ``reset_access`` bench run now drops ``rst_n`` across core
accesses of every kind (R17 below), in zero-delay simulation.

Implementation review
---------------------

A reading of the implementation after the b659780 run gave seven more
findings, on the flow, the checks and the records rather than on the plan.
No flow was run for them. Each got the test, run or record below. The
results are those of the whole run on a clean clone of commit add3f6a,
called the add3f6a run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 16 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result in the add3f6a run
   * - R14
     - The floorplan stage sized the core from each netlist's cell area at
       53%, so any netlist change moved the die, although the outline was
       fixed at the RTL freeze.
     - serious
     - The die and core are set figures in the flow's settings. The
       floorplan stage prints the starting utilization on them and stops
       beyond 1 point from 53%. The floorplan check holds the die and core
       to the figures. The locked limits now hold the die area as a goal.
     - ``scripts/check_floorplan.tcl`` in CI, with its new case
       ``tests/cases/floorplan_moved_outline.sh``, sign-off ``goals``
     - Closed. 52.93% starting utilization, die and core as frozen, 46 of
       46 checks. The case with the die one step larger fails on the die.
   * - R15
     - The sign-off ``rtl`` check left 606 of 10,956 compare points, among
       them the segment-sync SRAM data inputs, to 20,000 random cycles, and
       neither README nor this table said so.
     - minor
     - The check's deeper pass needs about five minutes on this netlist and
       was cut off at two, so ``patience = 4`` lets it finish. What is left
       are multipliers, which synthesis builds from radix-4 digits, and
       population counts, which it builds as compressor trees. No synthesis
       setting changes those forms. The proof from RTL to layout is
       completed by the equivalence check of the synthesized netlist
       against the RTL (``make equiv_synth``, in ``make signoff``) and
       sign-off ``equiv`` of the final netlist against it.
     - sign-off ``rtl`` and ``equiv``, ``make equiv_synth``
     - Limit listed. ``rtl`` leaves 345 of 10,956 points to random cycles,
       with no difference found. ``make equiv_synth`` proves all 804
       compare points (outputs, SRAM pins and register words), and
       ``equiv`` proves 3,425 of 3,425 registers and 632 of 632 SRAM
       inputs.
   * - R16
     - ``make bench``, ``make unit`` and CI ran the benches in an open
       simulator, although the team's simulator runs them and passes.
     - minor
     - Every bench and unit run now uses the team's simulator. No step was
       seen to fail in it, so make calls no other. The sign-off command
       runs the same bench in its own simulator.
     - ``make bench``, ``make unit``, ``make ci``
     - Closed. 12 of 12 bench runs and 4 of 4 unit runs pass.
   * - R17
     - A core access met by ``rst_n`` was argued, not shown. No run dropped
       ``rst_n`` in the cycles around an access.
     - serious
     - The ``reset_access`` run drops ``rst_n`` at 15 points, from four
       cycles before to three after the edge at which the core performs
       each of nine kinds of access (low and high halves, writes and reads,
       configuration and status registers), with samples flowing, and holds
       each outcome to the rule in :doc:`interface`, section Resets. It
       then raises eight accesses in the first cycle after the release. The
       design follows the rule, so nothing changed.
     - bench run ``reset_access``
     - Closed in zero-delay simulation. Of each kind's 15 cases, the 5 after
       the edge were performed and cleared by the reset, and the 10 before
       it waited for the release. Broken copies of the register bank were
       seen to fail. An access performed inside the last period before the
       reset, which the rule allows, never occurs without delays.
   * - R18
     - The 314-segment field-lock timeout was not simulated.
     - minor
     - The ``field_timeout`` run, outside the sign-off bench, stops the
       field syncs once lock is reached and checks that lock falls at the
       314th position wrap after the last field sync, with every ``STATUS``
       read agreeing with ``sts_field_lock``. ``make signoff`` calls it
       through ``make bench-long``.
     - bench run ``field_timeout``
     - Closed. Lock fell at cycle 2,663,285, at the 314th wrap, and 67,590
       ``STATUS`` reads agreed with the outputs. Copies with a timeout of
       313 and 315 segments were seen to fail.
   * - R19
     - The sign-off record showed the verdict and figures but no path, so a
       reader could not see what limits the clock.
     - minor
     - :doc:`../runs/signoff` quotes the worst setup and hold paths, the
       worst paths of ``shift`` and ``cfg_clk`` and the stage balance, and
       names what limits the period.
     - :doc:`../runs/signoff`
     - Closed.
   * - R20
     - The hand-off SDC held ``func`` alone, so the top level could not time
       scan shift.
     - minor
     - ``make views`` writes the SDC of each mode, and shift timing views
       for every corner. The views check reads each mode's SDC onto that
       mode's views. It also compares the abstract's pin shapes with the
       layout's, and the functional views' port timing with the flat
       layout's.
     - ``make views`` and its cases ``tests/cases/views_moved_pin.sh`` and
       ``tests/cases/views_port_timing_wrong_corner.sh``
     - Closed. 11, 12 and 12 view checks pass, the views agree with the
       flat layout within 3 ps at every port, and both cases fail as
       intended.

Release 1.1 review
------------------

Release 1.1 makes the field-lock timeout a register and reaches the 1.0
layout as an ECO. The change was worked through the plan, the bench and the
layout in the same way, and gave seven findings. Each got the fix and the
test or run below. The results are those of the whole run on a clean clone
of the 1.1 release commit, called the 1.1 release run (:doc:`../runs/release`).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 16 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result in the 1.1 release run
   * - R21
     - The 1.0 wrap count saturates at 314. With ``FIELD_TIMEOUT`` at 0 for
       400 wraps and then set to 350, the count stands at 314 and never
       reaches 350, so field lock never falls, although the write is at or
       below the number of wraps since the last field sync.
     - serious
     - The count saturates at 511, the register's largest value, and the
       compare is formed in 10 bits, so 511 against a timeout of 511 still
       ends the lock at the next wrap.
     - bench run ``timeout_off`` (0 held past 520 wraps, then 511)
     - Closed. Lock holds past 520 wraps and falls at the next wrap after
       511 is written.
   * - R22
     - A write of ``FIELD_TIMEOUT`` performed in the cycle of a position wrap
       or of a field sync had no stated outcome, so the model and the RTL
       could differ without either being wrong.
     - minor
     - :doc:`interface`, section Requests that meet, gives both outcomes:
       the wrap is judged with the old value, and a field sync restarts the
       count and sets lock with the new value governing from the next cycle.
     - bench run ``timeout``, which aims writes at the cycle before, of and
       after a wrap and a field sync
     - Closed. Every aimed write gives the stated outcome, with the model
       compared in every cycle.
   * - R23
     - The 1.0 ``registers`` run reads 0x15 as an unlisted address and
       expects 0, so it fails unchanged on 1.1.
     - minor
     - The bench patch expects 0x013A there. It is the one 1.0 run that the
       change alters, and it is the interface that changed.
     - bench run ``registers``
     - Closed. Passes on 1.1, and fails on the 1.0 RTL.
   * - R24
     - Sign-off allows twelve bench runs and release 1.0 uses twelve, so a
       new run would push out a 1.0 run. Release 1.1 therefore ran the
       register's four runs as a second bench, which counts for coverage and
       mutants but not at ``--release``, and gate simulation of the 1.1
       netlists ran only the twelve 1.0 runs, so sign-off never simulated the
       new function on a netlist.
     - minor
     - From release 1.2 the patched bench joins the 1.0 runs ``overrun`` and
       ``comb_switch`` into ``overrun_comb``, which resets both domains and
       restarts the source between them, and its twelfth run, ``timeout``,
       drives the register's cases. The cases of several hundred wraps (0
       past 520 wraps, the reset value of 314) would take the twelve runs
       past their 40 s budget and stay in ``make eco_bench_long``. The 1.0
       bench is unchanged.
     - sign-off ``bench``, ``gatesim``, ``coverage`` and ``mutants`` of the
       1.1 and 1.2 configurations, ``make eco_bench_long``
     - Closed in release 1.2. See :doc:`../runs/spare_cells`.
   * - R25
     - The nine new flops hang on the bank clock, whose leaves carry six to
       eight sinks against the kit's fanout limit of eight, so a flop put on
       its nearest sibling's leaf can overload that leaf.
     - serious
     - The change puts each new flop on the nearest leaf of its siblings'
       clock that still has room, and lists the new sinks for the frozen
       clock-tree check.
     - sign-off ``electrical`` and ``frozen``, ``scripts/clock_arrivals.tcl``
     - Closed. No fanout, slew or capacitance violation, and insertion
       delay and skew within their limits.
   * - R26
     - A copied gate that reads a register output already at eight loads
       (``held_addr[1]``, the gain registers, the scan-enable tree) breaks
       the fanout limit. The first change left seven such nets.
     - serious
     - New loads move to the nearest net of the signal's buffer tree with
       room, and where every net of the tree is full, a new buffer takes the
       load together with one old load of the nearest net.
     - sign-off ``electrical``
     - Closed. 0 violations.
   * - R27
     - A copied read-mux gate sat about 300 um along the output net of
       ``eq_field_odd``, which slowed that port by 0.4 ns in the views' port
       timing, and a copy of the core reset mux gave ``test_mode`` a second
       load, which changed its antenna data in the LEF.
     - minor
     - Nets that lead to an output port get one new buffer beside their
       driver for the new loads, and a start cell of any size of the same
       cell is used in place of a copied gate on the same signals.
     - ``make views`` port timing, comparison of the 1.0 and 1.1 views
     - Closed. The LEF and both SDCs are the same as 1.0's, and the worst
       port of every interface moved by at most 0.078 ns from 1.0
       (:doc:`integration`, section Taking release 1.1).

Release 1.2 review
------------------

Release 1.2 adds a set of spare cells to the 1.1 layout. The plan of the set
(:doc:`floorplan`, section Spare cells) was reviewed alone, against the
requirements and the kit's Liberty and LEF, before the set's final layout,
and gave eight findings. The first layout of the set, with 18 clusters and a
400 um bound, came before the review and is the one that the findings name.
The results are those of the release 1.2 run (:doc:`../runs/release`).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 16 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result in the 1.2 release run
   * - R28
     - The bound of 400 um was half the weakest spare's reach of 805 um,
       measured to the cluster's centre. A spare may stand 100 um from the
       centre, and with its two loads 400 um to either side of the centre the
       shortest tree is 850 um, above the reach before any detour.
     - serious
     - The bound takes the route factor of 1.5 that the 1.1 change's own
       wires show, subtracts the spare's offset of 100 um, and assumes the
       fix's two loads together at the cell it is measured to. Loads apart
       take a spare buffer. The bound is now 350 um.
     - ``make spare_plan``, ``make spare_inventory`` (bound and cluster
       spread)
     - Closed. Registers within 239.0 um and logic cells within 320.7 um of
       a cluster, every cell within 47.4 um of its cluster's centre.
   * - R29
     - The reach was read at an input slew of 0.64 ns, but a spare fed over
       a wire at the bound can see the 2.507 ns limit, where the OAI21
       reaches 715 um, not 805 um.
     - serious
     - The tables are read at the limit.
     - ``make spare_plan``
     - Closed. The bound of 350 um rests on the 715 um reach.
   * - R30
     - The clock gate's reach was taken from data limits. Sign-off holds
       clock pins to 150 ps of slew at the typical corner, where the spare
       clock gate reaches two flops over 195 um, and at 400 um their slew is
       0.28 to 0.32 ns.
     - serious
     - A clock reach of 150 um: each cluster's clock gate lies within it of
       the cluster's flops, and each centre within it of a leaf of the clock
       tree with room for another sink.
     - ``make spare_inventory``
     - Closed. At most 51.2 um from a gate to its flops and 144.4 um from a
       centre to a leaf with room.
   * - R31
     - The first layout routed the tie nets with the router's incremental
       route on the 1.1 database, which moved the wires of neighbouring
       nets. Sign-off counted 297 nets rerouted for 162 tie nets, so 135
       nets of the signed-off 1.1 wiring changed.
     - serious
     - The tie nets are routed in a session of their own with every 1.1 net
       held as special wiring. A spare whose pin the held wiring covers moves
       within its window, and the stage stops if any 1.1 wire differs from
       the start. The goal on ``nets_rerouted`` is the number of tie nets.
     - stage ``22_spare_cells``, sign-off ``frozen`` and ``goals``
     - Closed. No wire of the 31,539 nets of the 1.1 layout changed.
   * - R32
     - The 2% share of about 600 cells was met only with the tie cells,
       which cannot serve a fix: 18 clusters held 432 spares, 1.49% of the
       placed cells.
     - serious
     - 24 clusters of 24 spares, 576 spares (1.99%), 792 cells with ties.
     - ``make spare_inventory`` (counts)
     - Closed.
   * - R33
     - The channel holds nearly half of the registers but gets a third of
       the spare flops, one for every 103 registers against one for every 56
       in the west.
     - minor
     - None to the mix. Every cluster holds the same cells, so a fix script
       can count on each, and a fix that needs more than two flops takes
       them from a second cluster within the bound. :doc:`floorplan` states
       the share.
     - ``make spare_inventory`` (register distance)
     - Open by design. Every register lies within 239.0 um of a cluster with
       spare flops.
   * - R34
     - The west region ended at x = 669.12 and the channel began at 699.12,
       so the cells between them belonged to neither region, and the plan's
       tables counted cells with two definitions.
     - minor
     - Both regions meet at the SRAM halo line, x = 669.12, and every table
       counts registers and logic cells the same way.
     - spare stage log
     - Closed. No register or logic cell lies outside both regions.
   * - R35
     - The plan's example fix named an AO22, which the kit lacks.
     - minor
     - The fix takes an AOI22 and an inverter, or a 2:1 mux.
     - :doc:`floorplan`
     - Closed.

Release 1.3 review
------------------

Release 1.3 makes the ``lock_timed_out`` status bit from spare cells of
release 1.2, in metal alone. The review of release 1.2 as handed over gave
one finding (R36). The change's own hazards were listed before its layout
(R37 to R42 and R45), and the work on it found two weaknesses of earlier
releases (R43 and R44). The results are those of the release 1.3 run
(:doc:`../runs/release`).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 16 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result in the 1.3 release run
   * - R36
     - Nothing showed that a spare's pins can be reached under the routed
       1.2 wiring. The output pins are not routed, and only the tie nets'
       access was found.
     - serious
     - The inventory holds every routed net as special wiring, routes the
       nets of all spare pins and lists every pin that the router names as
       shut in. The router's own access search ignores wiring, so it cannot
       serve. The 1.3 patch uses only spares whose pins all have access.
     - ``make spare_inventory``, ``make meco_inventory``, case
       ``spare_inventory_shut_in``
     - Closed. 553 of 576 spares are reachable on 1.2, and 23 output pins
       have none. Over reachable spares, a mux lies up to 390.0 um from a
       logic cell, beyond the bound (:doc:`floorplan`). Every pin of the
       seven spares that 1.3 uses has access, and the patch routed with 0
       violations.
   * - R37
     - A timeout and a clear of the flag can meet in one cycle. If the clear
       won, the event would be lost.
     - serious
     - The set term dominates in the RTL and in the gates (a NAND of the set
       and hold terms), and the interface states it.
     - bench run ``timeout`` (case with the write timed to the wrap),
       sign-off ``equiv`` and ``rtl``
     - Closed. The case hits the cycle and passes, and both proofs pass.
   * - R38
     - In shift mode the new flop must hold its state and shift, but its
       reset comes from the core reset's distribution, which a glitch or a
       wrong source would clear during shift.
     - serious
     - Its reset is ``net2487``, the buffer that resets ``field_lock`` beside
       it, which ``test_mode`` feeds from ``rst_n`` past the synchronizer, so
       the tester holds it as for every other core flop.
     - ``make meco_scan_shift``, ``make meco_four_state``, sign-off
       ``crossings``
     - Closed. Chain 4 shifts 419 flops with all three patterns, and the
       flag is known after reset.
   * - R39
     - The new paths are short: the flop sits 36 um from ``field_lock``,
       whose output feeds its scan input, and its output feeds the scan
       input of ``u_field_sync.g_phase[0].detected``. A hold miss in shift
       mode cannot be fixed by a buffer, since no cell may be added.
     - serious
     - The flop takes a register leaf of the ungated ``clk`` tree whose
       arrival lies within 0.015 ns of its chain neighbours', not a net one
       level up, which arrives 0.2 ns early. The buffer and inverters of
       ``spare_c17``, whose pins all have access, stay free for a hold fix.
     - ``make meco_paths``, sign-off ``slack``
     - Closed. Hold slack at the fast corner is 0.255 ns into the flop's
       scan input, 0.179 ns into the next flop's and 0.379 ns into its
       data input.
   * - R40
     - The flop adds a sink and about 290 um of wire to a clock leaf, which
       delays that leaf's four registers and can break the skew or the
       slew limit.
     - minor
     - ``clknet_leaf_42_clk`` had 4 sinks and now has 5, under the fanout
       limit of 8. The leaf's sinks arrive 0.011 ns later at the slow corner.
     - ``scripts/clock_arrivals.tcl``, sign-off ``clocks`` and
       ``electrical``
     - Closed. Skew 0.320 ns at the slow corner (1.2: 0.318 ns).
   * - R41
     - A spare pin that the held 1.2 wiring shuts in stops the router, and a
       metal-only change cannot move the spare.
     - serious
     - The patch is checked against the inventory's access list, and the
       stage stops on any router violation, so another spare must be named.
     - ``make meco_inventory``, stage ``24_patch_route``
     - Closed. No pin of the patch was shut in.
   * - R42
     - The new wires can break the antenna rules, and a diode is a new base
       cell.
     - serious
     - The router cures antennas with metal bridges only, and the stage
       stops on any antenna violation.
     - stage ``24_patch_route``, sign-off ``antenna``
     - Closed. Global routing found one violation, which a jumper to a
       higher layer cured. 0 violations after detailed routing.
   * - R43
     - The 1.2 inventory counted a leaf with room wherever a register was
       among its sinks, and 259 of the 273 such leaves lie behind a clock
       gate, which would gate a spare flop too. Only 6 ungated ``clk``
       leaves have room, the farthest 568.6 um from a cluster's centre, so
       the 150 um clock reach of the plan holds only for gated leaves.
     - serious
     - The inventory splits the leaves by source and gives the reach to the
       ungated ones. :doc:`integration` tells a later change to pick an
       ungated leaf or the cluster's clock gate.
     - ``make spare_inventory``
     - Open. The reach to an ungated leaf stays as measured.
   * - R44
     - The report of the worst paths into an ECO's registers took the first
       path group's path rather than the worst. The 1.1 record gave 5.416 ns
       and 4.030 ns of setup slack where the worst paths keep 3.703 ns and
       2.750 ns.
     - minor
     - The report takes the worst path pin by pin, and the 1.1 record is
       corrected.
     - ``make eco_paths``, ``make meco_paths``
     - Closed.
   * - R45
     - The patch takes the ``STATUS`` read select from a net of the 1.2
       netlist. A net that is also true at another address would put the
       flag into bit 6 of that register.
     - serious
     - Every net of the 1.2 netlist that depends on the held address alone
       was simulated over the 256 addresses. ``eco_ft_n39`` is the only one
       true at 0x20 alone, and the patch takes it.
     - sign-off ``equiv`` and ``rtl``, bench runs ``registers`` and
       ``timeout``
     - Closed.


Compact derivative review
-------------------------

Release 2.0 lays the release 1.3 function out again on a 4:3 outline at 65%
starting utilization (:doc:`floorplan`, section Compact derivative). Its plan
was reviewed against the requirements and the block's plan alone, which gave
four findings (C1 to C4). The derivative's own hazards were listed from its
layouts (C5 to C10). The results are those of the derivative's run, the
layout built from commit 07e6970, whose logs stand under
``build/compact/layout`` and which holds the spare set, and its sign-off run
on a clean clone of that commit.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 16 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result in the derivative's run
   * - C1
     - The outline rule did not say how the step count is rounded. Rounded
       up, 398,000 um\ :sup:`2` of cells give 140 steps and a die of
       1,536,594 um\ :sup:`2`, over the limit of 1,520,000 um\ :sup:`2`.
       The die area was also mistyped as 1,515,008 um\ :sup:`2`.
     - minor
     - The core takes the nearest whole step, as in 1.0
       (``outline_rule`` = ``nearest_step``). The floorplan stage stops,
       and the floorplan check fails, when the netlist wants another step
       count, and the check prints the window of cell areas for which
       139 steps is nearest.
     - floorplan check, core window and nearest-step line, with the case
       ``netlist_window`` of ``tests/cases/floorplan_compact.sh``, and the
       sign-off goal on the die area
     - Closed (``check_floorplan.log``). 139.07 steps wanted for
       397,239 um\ :sup:`2`, 139 set, window 389,426 to 403,196
       um\ :sup:`2`, 65.06%. The case, with 411,029 um\ :sup:`2`, fails
       on the nearest-step and utilization lines.
   * - C2
     - The regions are out of balance. At the 1.0 split the channel, with
       248,327 of 781,733 um\ :sup:`2` of free area, would hold about
       220,000 um\ :sup:`2` of cells (about 90%) while the west region
       stays near 50%. With every unit kept west, the west region would
       reach 68% to 75%.
     - serious
     - Units are assigned to the regions from their synthesis areas
       (``unit_regions``) and fenced for global placement. The floorplan
       check measures each region's density after global placement and
       fails beyond 5 points from the average.
     - floorplan check, region density lines, with the case
       ``region_density``, and the overflow and congestion of global
       routing
     - Closed (``check_floorplan.log``). 29.3% of the cells fenced into the
       channel. Channel 52.9%, west region 59.2%, average 57.2%. The trial
       run, with 34.9% fenced into the channel, failed at 63.0% there. The
       case, with the channel emptied, fails on both lines.
   * - C3
     - The west SRAM column stood half a site off the placement grid
       (547.92 um is 1,120.5 sites from the core origin, since a 30 um gap
       is 62.5 sites). The Metal2 pins of the two columns then stand in
       different phases to the vertical tracks, at the pin edges that carry
       760 signal pins.
     - minor
     - The gap is 30.24 um (63 sites), the west column runs from 547.68 to
       964.32 um, and the check requires every macro origin on the site
       grid (``macro_site_grid``).
     - floorplan check, macro site-grid lines, with the case
       ``sram_off_grid``, and router violations at the pin edges
     - Closed (``check_floorplan.log``, ``12_detail_route.log``). Origins
       at 1,120.00 and 2,051.00 sites. The case, with ``u_seg_ram0`` half a
       site west, fails on its line. No router violation is left.
   * - C4
     - The same grid carries about 1.43 times the current per unit area,
       and the feed points were set for the 1.0 die.
     - minor (1.0 measured 0.029%, so about 0.04% is expected against 3%)
     - The feed points are restated for the new outline, 3 rows on the 37
       straps of each net, and the drop is measured again. Sharing the 3%
       with the chip was not accepted, because the block is one level and
       its limit is the specification's 3% per rail at its supply pins.
     - sign-off ``ir`` of ``signoff/piave_sync_compact.toml``
     - Closed (sign-off ``grid`` 7 of 7 and ``ir`` 2 of 2). 0.414 mV
       (0.0345%) on ``VDD`` and 0.405 mV (0.034%) on ``VSS`` at 111 points
       per net, against 0.029% on 1.3.
   * - C5
     - The spare set is placed with the design after detailed placement and
       before the clock tree, into regions that already lie at 52.9% and
       59.2%. The floorplan check reads the placed design before the set,
       so its density lines never see the spares.
     - minor
     - The set is shared out between the regions by the area of their
       registers and logic cells, and a design cell may move by at most
       10 um when the set is legalized (``flow/spare_set.tcl``).
     - spare stage log (``8_spare_cells.log``), spare inventory of the
       final DEF (``make compact_inventory``) and its cases, the density
       lines run on the design with the set
     - Open. 23 clusters (16 west, 7 in the channel), 552 spares and 302
       ties, no design cell moved, and the inventory passes with one open
       item (C10). Every spare pin has access (0 of 2,047 shut in), and
       every cluster's clock gate has its clock pin on an ungated ``clk``
       leaf within 150 um of the cluster centre. With the set the channel
       lies at 56.1% and the west region at 62.2% against 60.2%, but the
       check in CI still reads the design before it.
   * - C6
     - The unit fences are released before legalization, so legalization,
       repair and the clock tree may move cells or add buffers across a
       region line, unchecked.
     - minor
     - None to the release, since buffers, clones and tree cells belong to
       no unit. The check counts cells by their centres after legalization
       and the scan chains.
     - floorplan check, region density lines
     - Closed for placement (``6_global_place.log``,
       ``check_floorplan.log``). Legalization moved cells 2.6 um on
       average and 65.6 um at most, and the regions' cell areas moved by
       under 0.3% from the fenced figures. Densities after the clock tree
       are not measured.
   * - C7
     - ``clk`` stays below the sink centroid only as far as the west
       region allows. The centroid lies at x = 603.04 and ``clk`` at
       517.44, and the first trunk buffer stands beside the root, so the
       net from the pin to that buffer runs 604 um unbuffered, 372 um of it
       over ``u_seg_ram1`` on Metal5 and TopMetal1, and takes an antenna
       diode.
     - minor
     - None in this layout. The insertion delay keeps more than 1.1 ns of
       its limit, and the mean arrival lies in its band.
     - clock arrival script, sign-off ``clocks`` and ``antenna``
     - Open (``clock_arrivals.log``, ``13_antennas.log``, net ``clk`` of
       the final DEF). Insertion delay 1.567 ns and skew 0.253 ns at the
       slow corner, no antenna violation left.
   * - C8
     - The shorter trunk puts the mean ``clk`` arrival under its band. The
       first estimate of the derivative's run judged 1.227 ns slow,
       0.780 ns typical and 0.523 ns fast, under all three bands.
     - serious
     - The clock tree stage adds trunk buffers ahead of the root while a
       corner lies under its band, as for R12.
     - band check of the clock arrival script, sign-off ``slack`` (output
       hold)
     - Closed (``10_clock_tree.log``, ``clock_arrivals.log``). One trunk
       buffer. Mean arrival 1.434, 0.919 and 0.614 ns, the fast corner
       0.056 ns under its upper bound.
   * - C9
     - Cell density outside the macros rises while the SRAMs still block
       Metal1 to Metal4, and 760 signal pins leave the pin edges on Metal2
       into a channel 277.92 um high.
     - serious
     - The unit split (C2) keeps the channel under the average, the column
       gap is on the site grid (C3), and the pin-edge bands of 1.0 stay.
     - overflow and congestion of global routing, router violations
     - Closed (``11_global_route.log``, ``12_detail_route.log``). Overflow
       of 365 tracks on the first routes. At the end one Metal2 gcell edge
       lies one track over its derated capacity, with free tracks still on
       it. The tightest area (107%) lies in the west region at
       (86.4, 979.2) um, not at a pin edge. No router violation is left.
   * - C10
     - The tie nets are held to Metal2, so that a metal-only change cuts
       no wire above it when it frees a spare input. 5 of 302 tie nets
       carry a Metal3 jog of about 1 um at a pin of a spare with several
       inputs whose access point is off the Metal2 track, so freeing that
       input cuts Via2 and Metal3 as well.
     - minor
     - None found. Four routes were tried: a layer range on the tie nets,
       the same range with the tie nets routed first, rerouting them under
       Metal3 obstructions, and one pin of a cell per tie. The first three
       each left 4 to 6 such nets. The last left 210 of 634 tie nets off
       Metal2 and was dropped. The item stands open in ``tb/pending``.
     - tie-layer line of the spare inventory, with the case
       ``tests/cases/spare_design_tie_layer.sh``
     - Open (``spare_inventory.log``). ``spare_c09_low_2``,
       ``spare_c09_low_6``, ``spare_c14_low_2``, ``spare_c16_low_2`` and
       ``spare_c19_low_0`` reach Metal3. The case moves a wire of
       ``spare_c01_low_0`` to Metal3, and the inventory must fail on it.


Fast grade review
-----------------

Release 3.0 closes the release 1.3 function at 120 MHz on the 1.3 outline,
pins and straps (:doc:`floorplan`, section Fast grade). Its plan was
reviewed against the requirements, the block's plan and the grade's plan
alone, which gave six findings (F1 to F6), each fixed in the plan before
any layout. The grade's own hazards were listed from its layouts and release runs
(F7 to F14), and a reading of the release as handed over gave three more
(F15 to F17). The results are those of the grade's run, the layout that
``make fast_layout`` builds in ``build/fast/layout``, and its sign-off run
(:doc:`../runs/fast`).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 16 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result in the grade's run
   * - F1
     - The read margin was taken from 1.0's 1.295 ns on ``u_seg_ram1``, but
       that SRAM clock pin arrived 0.10 ns before its read register. With a
       balanced tree the read keeps about 0.13 ns at 8.333 ns, the macro's
       clock-to-output rises by 0.16 ns across its clock-slew axis, and a
       read stage is not allowed.
     - serious
     - The four SRAM clock pins are taken from an earlier point of the tree,
       about 0.2 ns ahead of their read registers at the slow corner, from
       the first tree on (``sram_clock_advance``).
     - clock arrival script, advance and skew at every corner, with the
       case ``clock_arrivals_sram_late``; sign-off slack; worst read paths
       in :doc:`../runs/fast`
     - Closed. Advances of 0.230 to 0.286 ns at the slow corner, skew
       0.354 ns. Worst read 0.281 ns at sign-off, against 0.111 ns
       on the placed design with ideal clocks. The case fails on the
       advance of ``u_seg_ram1``.
   * - F2
     - The fixed core at 53% within one point admits about 415,000
       um\ :sup:`2` of cells beside the SRAMs, 4% over the 1.3 netlist. A
       resynthesis that adds more would stop the floorplan or drop the 53%.
     - serious
     - Synthesis works to the area that the core admits at 54%,
       415,196 um\ :sup:`2`, checked after the first synthesis, and timing
       is repaired on the placed design.
     - ``make fast_synth_area`` with its case, floorplan stage and check
     - Closed. 401,657 um\ :sup:`2` of standard cells, 53.26% starting
       utilization. The case, with a limit of 1,000 um\ :sup:`2`, fails.
   * - F3
     - At 60 Msps every core reset returns ``TIMING_NOMINAL`` to its 53 Msps
       step, and the locked bench runs only at 53 Msps, so the rate the
       grade is sold for was never compared with the model.
     - serious
     - The 1.3 registers and reset values stay. The integration notes tell
       software to write both nominal values after every core reset. Bench
       runs at the 60 Msps ratio, with the writes and a core reset in
       mid-traffic, run beside the locked runs against the same model.
       ``CARRIER_NOMINAL`` resets to 0, so only a non-zero carrier offset
       needs the scaling.
     - ``make fast_bench_rate`` on the RTL (CI) and
       ``make fast_bench_rate_netlist`` on the final netlist (release run),
       with the case ``rate60_no_nominal_write``
     - Closed. 5 of 5 runs pass on the RTL and on the final netlist, 0
       mismatches. Without the writes the case sees no lock within 16
       segments after the reset.
   * - F4
     - The port table's inside times left out the 0.25 ns band of the port
       registers: 4.03, 3.13 and 2.83 ns, not 4.28, 3.38 and 3.08 ns.
     - minor
     - Table corrected (:doc:`floorplan`, section Fast grade).
     - sign-off port budgets
     - Closed. Worst output ``sts_field_lock``, 1.239 ns of setup
       slack.
   * - F5
     - The 125 MHz estimate used the skewed 1.295 ns. With a balanced tree
       the read would be about 0.2 ns short.
     - minor
     - Corrected, and 125 MHz stays unplanned.
     - none needed
     - Closed.
   * - F6
     - The SRAM clock-to-output was quoted as 7.25 to 7.5 ns in one plan and
       7.14 to 7.55 ns in another.
     - minor
     - The kit's slow Liberty is quoted, 7.14 ns (fall) to 7.55 ns (rise).
     - none needed
     - Closed.
   * - F7
     - With the SRAMs' clock taken from the leaf above their read registers,
       the first tree hung two SRAMs behind the read registers' clock gate,
       so the SRAMs would miss every edge that the gate holds, and that net
       then drove 9 loads.
     - serious
     - Only nets before any clock gate are taken, and a net with the
       fanout limit of loads is passed over.
     - fanout check of the tree stage; sign-off ``clocks``; the bench on
       the final netlist
     - Closed. Each SRAM is fed from an ungated net, largest tree fanout 8.
   * - F8
     - Chosen by its advance alone, the SRAMs' clock gained the reads little.
       The third layout, with 0.14 to 0.23 ns of advance, kept 0.189 ns of
       setup slack in its whole sign-off run, against 0.235 ns in a run of
       sign-off ``--only slack`` on the no-advance layout, where the tree
       builder hung the SRAM clocks itself. The SRAM's branch parts from the
       registers' high in the tree, and the 5% derating on both branches
       takes part of the advance back.
     - serious
     - The tree stage keeps the tree net and buffers that give the read paths
       the most slack at the slow corner, with the advance in its band.
     - the no-advance layout and both choices in :doc:`../runs/fast`;
       sign-off slack
     - Closed. Worst read 0.281 ns in the grade's sign-off run, against
       0.189 ns in the third layout's sign-off run and 0.235 ns in the
       no-advance layout's slack run.
   * - F9
     - The tree builder moved a spare clock gate 75 um towards its leaf on the
       first layout, past the 100 um cluster radius.
     - minor
     - The spare set is held in place while the tree is built
       (``spare_hold_for_tree``).
     - spare inventory, cluster radius lines
     - Closed. Every cluster within its radius.
   * - F10
     - ``clk`` stays where 1.3 put it, 25 um from the grade's own sink
       centroid, and no pin moves after global placement.
     - minor
     - None, since the pins are the chip's. The tree's root stands at the
       centroid, and the insertion delay keeps more than 1.2 ns of its
       limit.
     - floorplan check, pin list line, with the case
       ``floorplan_moved_pin``; ``make fast_abstract_compare`` with its case
     - Closed. 120 pins on the list's layers and shapes, abstracts equal.
   * - F11
     - The 1.3 design file clocks the bench at 9.434 ns, so sign-off could
       not give the workload's power at 8.333 ns.
     - minor
     - The grade's configuration runs the workload at 8.333 ns
       (``power.workload``).
     - sign-off ``power`` and ``ir``
     - Closed. 12.737 mW, 0.324 mV (0.027%) of static drop.
   * - F12
     - The router returned 0 after a Tcl error in a script, so a stage that
       stopped part way passed its make rule, and the next stage failed on a
       missing database. Every release's flow had this hole.
     - serious
     - The router runs its scripts with ``-exit``, which returns 1.
     - case ``router_script_error``
     - Closed. The case passes, and fails with the flag taken off.
   * - F13
     - 6 of 299 tie nets carry a Metal3 jog, as 5 of 302 did in 2.0 (C10).
     - minor
     - None found. Choosing each multi-input spare's site or flip from its
       pins' access points was tried: the router's access points put every
       tied pin on a Metal2 track in every site and flip, and judging the
       tracks clear of the rails' via stacks moved or flipped 61 spares and
       left 9 jogged nets, against 5 without it on the same placement. The item stands open in ``tb/pending``.
     - tie-layer line of the spare inventory, with the case
       ``spare_design_tie_layer``
     - Open (``spare_inventory.log``). 6 of 299 tie nets reach Metal3,
       ``spare_c01_low_3`` Metal4 as well.
   * - F14
     - Under ``make signoff`` and ``make ci`` the top make exports the 1.0
       ``SDC_FUNC``, which won over the grade's folder default in the make
       calls below it, so the grade's layout was timed at 9.434 ns. CI passed
       that way, and the first release run stopped at the tree stage.
     - serious
     - The grade's make calls name both constraint files outright.
     - the SRAM advance band of the tree stage, which stopped that run; the
       constraints that the floorplan log names
     - Closed (:doc:`../runs/release`, section Release 3.0 run). The release
       run built the DEF of the grade's run, timed at 8.333 ns.
   * - F15
     - A reading of release 3.0 as handed over found that
       ``flow/settings_fast.tcl`` opened with a summary, and its clock tree
       comment still took the SRAM clocks from the level above their read
       registers' leaf, while the stage gives each SRAM buffers of its own
       chosen by read slack.
     - minor
     - The comments follow the stage, and the file opens with its title.
     - reading of the settings against ``flow/clock_tree.tcl``
     - Closed. Comments only; the grade's DEF stays ``261627dd``.
   * - F16
     - Row F8 gave the flow's own slack (0.175 and 0.221 ns) beside
       sign-off's 0.189 and 0.235 ns, and the no-advance row of
       :doc:`../runs/runs` gave 0.221 ns.
     - minor
     - Both give sign-off's figures and name the run that made them.
     - reading of F8, :doc:`../runs/fast` and :doc:`../runs/runs`
     - Closed.
   * - F17
     - The README had grown to about 19,000 characters, where a short one
       is asked for.
     - minor
     - The README keeps the design, the picture, the releases, the newest
       targets, building and testing and the pointer to ``tools/``; the CI
       and sign-off tables moved to :doc:`building` and the per-release
       detail to :doc:`release_notes`.
     - reading of the README
     - Closed. About 7,000 characters.


Low-power build review
----------------------

Release 4.0 cuts the release 1.3 function's power on the workload to at most
10.1 mW at 106 MHz, on the 1.3 outline, pins and straps. Its plan was
reviewed against the requirements, the block's plan and the low-power plan
alone, which gave four findings (P1 to P4), each fixed in the plan before any
change. The build's own hazards were listed from its layouts (L1 to L8), and
a reading of the release as handed over gave two more (L9 and L10). The
results are those of the build's run, the layout that ``make
low_power_layout`` builds in ``build/low_power/layout``, and its sign-off run
(:doc:`../runs/low_power`).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 16 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result in the build's run
   * - P1
     - Downsizing every path to a common 0.30 ns floor breaks the stage
       balance when the slowest stage slows by 1.2 ns and a fast stage, with
       few cells to shrink, by 0.4 ns.
     - serious
     - The downsizing stage takes the pipeline's cones in a pass of their
       own, with a margin that keeps the slowest stage within the balance
       limit less 0.1 ns of the fastest, reports every stage after each pass
       and stops past that bound.
     - ``flow/downsize.tcl`` with the case ``downsize_balance``; stage
       balance script on every layout
     - Closed. On the first full layout the passes left 0.232, 0.232 and
       0.267 ns between the stages, and the case stops the stage. The stage
       saved nothing there, so the build leaves it off; the stage balance
       script gives 0.232 ns on the final layout.
   * - P2
     - A finer gate leaves a register with an older value on skipped
       cycles, so a register-by-register proof against 1.3 fails at it, and
       a mutant that holds its qualifier high behaves as 1.3 at every port.
     - serious
     - No value-changing gate was kept: every patch moves registers behind a
       gate whose enable is their own load condition, so no register differs
       from 1.3 on any cycle. The timing step's gate, whose enable is a
       registered qualifier, carries an assertion that the step would not
       have changed on a skipped cycle. The proof of the changed RTL against
       1.3 at the ports and the mutant check of the first patch were run.
     - the assertion in every bench run, with the case
       ``low_power_gate_skipped_load``; the proof of the netlist against the
       changed RTL; sign-off mutants
     - Open in part. No value-changing gate was kept. The netlist is proved
       equal to the changed RTL, but the proof of the changed RTL against
       1.3 ended without an answer and stays open. The mutant check caught
       29 of 30 and 19 of 20, as in 1.3, with no mutant in a new enable; of
       27 hand mutants of the enables, those holding a gate open behave as
       1.3, and two of the carry gate that the locked bench missed are caught
       by the carry run of ``eco/low_power_bench``.
   * - P3
     - Merging the I and Q copies of ``mu`` gives about 28 loads, over the
       24-load cap.
     - minor
     - No register was merged.
     - clone-load script
     - Closed. At most 12 loads on a ``mu`` or strobe register, and no copy was
       made.
   * - P4
     - One gate's saving of about 19 uW is below a 1% change of the clock
       network between builds, so the total cannot show it.
     - minor
     - Each change's saving is read from the instances it touches, and the
       spread between two builds of one netlist is measured.
     - ``scripts/power_compare.py`` on ``eco/low_power/changes.tsv``;
       ``make low_power_baseline`` twice
     - Closed. Two builds gave the same DEF and 10.217 mW, a spread of 0,
       and the five patches saved 59 to 240 uW each.
   * - L1
     - The register cell without ``Q_N`` has no pin for the 2,432 registers
       whose ``Q_N`` output the 1.3 netlist uses, and a scan swap that
       connects pins by name would leave those nets open.
     - serious
     - Synthesis maps the build's registers to that cell, and the scan swap
       stops on any pin that the scan twin lacks.
     - the case ``scan_swap_missing_pin``, which swaps the 1.3 netlist
     - Closed. The case stops on ``u_carrier_nco.phase[10]``.
   * - L2
     - The spare share gave 23 clusters on the 1.3 netlist, which left a
       register 355 um from the nearest spare flops, past the 350 um bound.
     - minor
     - The build keeps the 24 clusters of 2.0 and 3.0.
     - distance line of the spare stage; spare inventory
     - Closed. 24 clusters, every register within 225.0 um of spare flops and
       every logic cell within 272.3 um of a cluster.
   * - L3
     - On the changed netlist the spare flops of one cluster found no gap
       within 50 um of their centre among the field-sync registers.
     - minor
     - The stage lets the design cells near a crowded centre shift, within
       the 10 um displacement limit, to take them in.
     - spread and displacement lines of the spare stage
     - Closed. On the layout of the 1.3 sources one cluster was crowded and
       the stage made room, moving design cells by at most 7.68 um. On the
       build's layout no centre was crowded, and every spare lies within
       42.8 um of its centre.
   * - L4
     - The read data register has a synchronous clear from the handshake
       reset. Behind a gate without the clear in its enable it would keep
       its value through that reset.
     - serious
     - The read gate's enable includes the clear.
     - bench runs ``cfg_reset`` and ``reset_access`` on the changed RTL and
       the final netlist
     - Closed. All 16 bench items of sign-off pass on the changed RTL and 24
       gate-level items on the final netlist, and a hand mutant without the
       clear in the enable fails ``cfg_reset_write``.
   * - L5
     - Every new gate's enable is timed to the gate, earlier in the tree than
       its registers, and a gate without ``scan_en`` as its test enable
       leaves its registers out of scan shift.
     - serious
     - Every new gate is a ``clock_gate`` with ``scan_en`` on its test
       enable.
     - sign-off slack at every corner, which times each gate's enable pin;
       scan shift through the nine chains
     - Closed. The five new gates' enables keep at least 5.66 ns of setup and
       0.328 ns of hold slack over the three corners, and scan shift passes 27
       of 27 patterns through the nine chains.
   * - L6
     - The timing step's gate opens on a registered copy of the filter load
       or a nominal write. Without it open from reset the step could miss
       the first load.
     - serious
     - The qualifier resets to 1, and the assertion checks every skipped
       cycle.
     - the assertion in every bench run; the case
       ``low_power_gate_skipped_load``
     - Closed. The case fails 11 of the 12 bench runs on the assertion.
   * - L7
     - Without ``sg13g2_buf_16`` the tree is slower, and the slow mean
       arrival rose to 1.546 ns in the first such tree, 4 ps below the band.
       Tree trials with ``sg13g2_buf_4`` alone or at the root passed it.
     - serious
     - The build keeps ``sg13g2_buf_8`` at the root and in the tree, and the
       clock stage stops on a mean outside the band.
     - clock arrival script at every corner
     - Closed. Slow mean arrival 1.448 ns on the final layout, typical
       0.922 ns, fast 0.608 ns, all inside their bands.
   * - L8
     - The registers without ``Q_N`` and the moved registers change the
       netlist's area, which the floorplan must keep at 53% within one point.
     - minor
     - None needed.
     - synthesis area check and floorplan check
     - Closed. 391,875 um\ :sup:`2` of cells, 52.71% starting utilization.
   * - L9
     - The README and the release notes called 4.0 the same as 1.3 at every
       port and register on every cycle, while the proof of the changed RTL
       against 1.3 at the ports ended without an answer and stays open.
     - minor
     - The release notes and the integration notes say that the patches are
       built to that end, what shows it and that the proof is open.
     - reading of :doc:`release_notes` and :doc:`integration`
     - Closed in the release notes and the integration notes (commit
       50d8c9d). Open in the README, whose opening still uses the old
       wording.
   * - L10
     - The run table, the release notes and the records gave 4.0 as leaving
       2 tracks of overflow on two edges at the end of global routing, and
       3.0 one track at spare cluster ``spare_c07``, with 1.0 the same. Each
       figure was the router's progress line after an extra round, which a
       later round cleared. The final congestion tables total 0 and no
       congestion report was written, where the compact build does end with
       one track and its report.
     - minor
     - The records give the final table's figure and the cause of the early
       overflow. TopMetal1 strap columns lose about 5 of the 15 Metal2 and
       Metal4 tracks of a gcell to the via stacks down to the Metal1 rails,
       and held 17 of the 19 vertical edges still over before the extra
       rounds in 4.0 and 23 of 28 in 3.0. Dense logic (73 to 86% over
       28.8 um), spare tie cells on gcell boundaries (``spare_c07`` in 3.0)
       and the control pins of ``u_delay_ram_i`` add the rest.
     - final congestion table of each layout's global routing; a re-run of
       the 4.0 and 3.0 global routing with a report after every round, which
       repeated the logs line for line
     - Closed. Every 3.0 and 4.0 layout of :doc:`../runs/runs` ends global
       routing with no overflow (:doc:`../runs/low_power`,
       :doc:`../runs/fast`).


Two-SRAM derivative review
--------------------------

Release 5.0 is the release 4.0 build with its four 1024 x 32 SRAMs replaced
by two 1024 x 64 macros, one holding both segment-sync integrals of a
position and one the I and Q words of the output delay
(:doc:`specification`, section Two-SRAM derivative). Its plan, Piave-SYNC
two-SRAM derivative, was reviewed against the requirements, the released
RTL, the SRAM views of the PDK and the plan alone, which gave four findings
(M1 to M4), each fixed in the plan before any change. The derivative's own
hazards were listed from its RTL, bench and layouts (M5 to M15). The results
are those of the development run, the layout that ``make two_sram_layout``
built in ``build/two_sram/layout`` from the working tree at commit 3ac58c2,
and its sign-off run with ``--record``, which ended SIGNOFF PASS
(:doc:`../runs/two_sram`). The release 5.0 run on a clean clone of commit
51bfd6b rebuilt the same final DEF, and every case of these rows that
``make signoff`` holds passed again (:doc:`../runs/release`, section Release
5.0 run); the proof of the placed netlist, ``two_sram_equiv``, runs in CI.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 16 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result in the development run
   * - M1
     - The SRAM power target of at most 1.008 mW counted access energy
       alone. Each data-input bit of the 1024 x 64 macro costs 0.235 and
       0.099 pJ on a rising and a falling toggle against 0.118 and 0.050 pJ
       for the 1024 x 32, and the merged words toggle as many bits as in
       1.3. On the workload the clock pins save about 62 uW while the data
       pins add 63 to 76 uW, about 1.00 to 1.03 mW in all.
     - serious
     - The SRAM power is reported against 4.0 with that estimate and is not
       a target of its own. The block's 10.1 mW stays the target. The pair
       schedule stays, because the 1.3 schedule on a shared macro would add
       about 0.4 mW.
     - sign-off ``power``; SRAM row of the power table in
       :doc:`../runs/two_sram`
     - Closed. 1.010 mW in the SRAMs against 1.008 mW in 4.0, and 9.514 mW
       in all.
   * - M2
     - Against the east core edge the 784.48 um macro starts 1,536.67 sites
       from the core origin, so its 350 Metal2 pins stand off the tracks,
       as in C3.
     - minor
     - Every macro origin lies on the site grid, 0.32 um further in
       (``macro_site_grid``).
     - floorplan check of macro origins, with the case
       ``floorplan_two_sram``
     - Closed. Both origins at 1,536 sites. The case fails on a macro
       flush with the edge.
   * - M3
     - The 1.0 limits hold a die goal of 1,854,000 to 1,855,000
       um\ :sup:`2`, which the new die would fail if the derivative's goal
       were added to it rather than put in its place.
     - minor
     - The derivative's limits replace that goal by at most 1,790,000
       um\ :sup:`2`.
     - sign-off goals
     - Closed. A die of 1,783,879 um\ :sup:`2`.
   * - M4
     - The plan said that the SRAM reads set the worst path in 4.0, where
       the timing loop filter does (1.096 ns against 1.294 to 1.339 ns), and
       allowed up to 0.4 ns of wire on a read net, against the read pins'
       0.064 pF capacitance limit.
     - minor
     - Corrected. The read registers stay in a band at their own pins, and
       the longer wires are those behind the band and to the middle of the
       edge.
     - sign-off slack and electrical; worst read paths in
       :doc:`../runs/two_sram`
     - Closed. Reads keep 1.286 ns (segment sync) and 1.258 ns (output
       delay), the worst path of the block, and the electrical check passes
       19 of 19.
   * - M5
     - A core reset inside a pair loses the pair's write, so the word keeps
       its old contents where 1.3 would already have written the phase-0
       integral.
     - serious
     - The core reset also sets the first pass, which takes every prior as
       zero until each position has been written again. The specification
       lists every event that reaches a pair.
     - the run ``pair_reset`` on a copy of the bench
       (``eco/two_sram_bench``), with the case
       ``two_sram_first_pass_skipped``; the prior assertion in every run
     - Closed. 42 resets a run at every cycle inside pairs, with and
       without lock, pass with two seeds. With the flag reset low the
       assertion fires 832 times, and a prior not taken as zero is caught
       with the macro contents starting at zero.
   * - M6
     - Scan shift loads any value into the phase, the position and the
       first-pass flags, so functional use straight after scan can start
       with a broken pair and the first pass clear.
     - minor
     - A core reset must follow scan before functional use, as in 1.3. The
       specification states it.
     - specification, section Two-SRAM derivative
     - Closed in the specification.
   * - M7
     - A phase-0 sample inside an open pair would change the phase-0
       operands before the write, and the word would take another phase-0
       integral than the peak tracker saw.
     - serious
     - None needed in the RTL. The timing step is clamped, so the phase-1
       sample comes at least four cycles after the phase-0 sample and the
       next phase-0 sample at least four cycles after that, two cycles after
       the pair's write. An assertion checks it.
     - the first assertion in every bench run, with the case
       ``two_sram_pair_schedule``
     - Closed. The assertion never fires in the locked bench, the long
       runs, the carry run or ``pair_reset``, and fires on the case's copy.
   * - M8
     - The write takes its address from the phase-1 position. If the two
       positions differed, the phase-0 integral would land in another
       position's word.
     - serious
     - An assertion checks that both halves of every write carry the same
       position and first-pass flag.
     - the third assertion in every bench run, with the case
       ``two_sram_pair_schedule``
     - Closed. The assertion holds in every run and fires on the case's
       copy. The two hand mutants that use the phase-0 position are
       equivalent because of it.
   * - M9
     - Macro words and accesses that no port shows: non-zero unused bits,
       the mark stored twice, an extra read or write. The locked bench let 9
       of 23 hand mutants of the new code through.
     - serious
     - Every run of the ``pair_reset`` copy compares each macro access and
       each word written with the model.
     - macro check of the ``pair_reset`` run, with the case
       ``two_sram_macro_words`` (7 copies)
     - Closed. The run passes, and each of the 7 copies is caught. The
       other two of the 9 are those of M8.
   * - M10
     - The wrapper ties the BIST port off, the bit mask to all ones and
       ``A_DLY`` high. A mask short of all ones or ``A_DLY`` low would change
       what the macro stores or its read timing in silicon, and no port shows
       either in simulation.
     - minor
     - The wrapper ``sram_1024x64`` ties them as in 1.0, and the macro check
       of the run checks the tie-offs and the unused bits.
     - tie-off lines of the macro check, three copies of
       ``two_sram_macro_words``; sign-off ``macros``
     - Closed. The copies with a masked top byte, ``A_DLY`` low and
       non-zero unused bits are caught, and ``macros`` passes 7 of 7.
   * - M11
     - The channel holds 27% of the cells against 36% in 4.0. With 24
       clusters it got six instead of nine, and a logic cell at its east end
       lay 369.1 um from the nearest cluster against the 350 um bound.
     - minor
     - The derivative takes 26 clusters (``spare_cluster_floor``), seven in
       the channel.
     - distance line of the spare stage; spare inventory
     - Closed. Every register within 254.1 um of spare flops and every logic
       cell within 313.0 um of a cluster. The inventory passes 146 items,
       with 3 of 328 tie nets on Metal3 open in ``tb/pending``.
   * - M12
     - The new die needs new pin positions. A pin that left the order of the
       released list would change the chip's wiring to the block.
     - minor
     - Each edge keeps the 1.3 order and spacing, centred at the same
       fraction of its edge (``pin_order``). The floorplan check judges the
       order edge by edge.
     - floorplan check, with the case ``floorplan_pin_order``
     - Closed. 120 pins in the list's order. The case fails on west pins
       out of that order.
   * - M13
     - The outline is fixed from the first synthesis. A later netlist
       outside 386,918 to 399,116 um\ :sup:`2` of cells would want another
       step count.
     - minor
     - The floorplan stage stops, and the check fails, when the netlist
       wants another count.
     - floorplan check, core window line, with the case
       ``floorplan_two_sram``
     - Closed. 391,288 um\ :sup:`2` at the floorplan, 52.90% starting
       utilization. The case fails on 405,078 um\ :sup:`2`.
   * - M14
     - The changed RTL cannot be proved against 4.0 register by register,
       because the segment-sync macro's contents and access cycles differ by
       design, and no tool on the machine proves a relation between memory
       contents.
     - serious
     - The netlists are proved against the changed RTL, and the merged
       output delay against the 4.0 unit with its two macros taken as one
       word. The locked bench, the carry run of 4.0, ``pair_reset`` and the
       three assertions carry the function against 4.0.
     - ``make two_sram_equiv_synth``, ``two_sram_equiv`` (CI),
       ``two_sram_delay_proof`` with its case; the bench runs above
     - Open in part. Both netlists and the output delay are proved, and the
       two wrong copies of the delay are found different. The changed RTL
       against 4.0 at the ports stays open, as does 4.0 against 1.3.
   * - M15
     - The 350 pins of each 1024 x 64 macro enter the channel on Metal2, and
       the gcell row below the pins of ``u_delay_ram_i`` was among the last
       edges over in the global routing of 3.0 and 4.0.
     - minor
     - The 1.0 halo and read band stay, and global routing is judged by its
       final congestion table before detailed routing starts.
     - final congestion table of global routing; router violations
     - Closed. The first routes overflowed by 136 tracks on 121 edges and
       the final table totals 0. Detailed routing ends with no violation.

The review found the pair schedule sound cycle by cycle, found that neither
another unit nor the bench reads either memory, and confirmed the outline
arithmetic, the macro areas, the pin positions and the clock-to-output
figures. It did not check hold at the fast corner on the wider macro's data
inputs, nor the routing of the regions. Sign-off times the first at every
corner, and the least hold slack at a macro input at the fast corner is
0.155 ns (``A_DIN[24]`` of ``u_delay_ram``). M15 covers the second.

Release 5.1 review
------------------

Release 5.1 is release 5.0 with three faults at its ports mended
(:doc:`release_notes`, section Release 5.1). The rows below give each fault,
and each check that was found weaker than it claimed, with the test or run
that now holds it. The results are those of the release's development run,
``make corrections_signoff`` on the working tree, unless a row names
another run. The release 5.1 run on a clean clone of commit c9a2038 rebuilt
the same final DEF, and the tests of rows K1 to K3 and K6 passed again in
it (:doc:`../runs/release`, section Release 5.1 run). Rows K9 and K10 name
runs that were added after the release.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 26 16 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result in the development run
   * - K1
     - On an ATSC A/53 signal the field-sync detector fired 13 symbols
       before the end of PN511 and checked parity on symbols 565 to 627 of
       the segment, so ``eq_field_odd`` and ``STATUS`` bit 3 were 0 on every
       field. The specification had taken the generators' preloads as the
       first symbols, which starts A/53's sequences 13 and 12 symbols early.
     - serious
     - A/53's sequences in the RTL, the model, the bench's source and
       :doc:`specification` (Field sync).
     - the locked testbench; ``make corrections_bench_before``
     - Closed. 12 of 12 runs pass on 5.1, and 10 of 12 fail on the 5.0 RTL.
   * - K2
     - At the reset value 0x0063 of ``TIMING_GAIN`` the timing loop did not
       settle. From a quarter-symbol start the phase-0 samples swung with a
       growing amplitude and slipped a symbol, and at 7 ppm the swing grew
       past 0.3 symbol.
     - serious
     - Reset value 0x0082. :doc:`specification` (Timing loop) gives the gains
       that settle, the pull-in and the rate range, and the integration
       notes no longer take segment lock at 50 ppm for timing lock.
     - ``test=timing_quarter`` and ``test=timing_rate``
       (``make corrections_bench_timing``, ``corrections_bench_timing_before``);
       ``make corrections_timing_figures``
     - Closed. Both runs pass on 5.1 and fail on their phase check on the
       5.0 RTL (:doc:`../runs/corrections_timing`).
   * - K3
     - A read whose acknowledge was in the port's synchronizer when
       ``cfg_rst_n`` fell finished on the first or second ``cfg_clk`` edge
       of the reset with ``reg_rdata`` = 0, because the core cleared its
       held read data with the handshake.
     - serious
     - The held read data loads on a read strobe alone, and
       :doc:`specification` (Register bank) says so.
     - ``test=cfg_reset_read`` with two seeds
       (``make corrections_bench_read``, ``corrections_bench_read_before``)
     - Closed. 44 reads and 200 acknowledges checked in each run on 5.1
       with no error. On the 5.0 RTL 32 of 44 reads return 0x0000.
   * - K4
     - When ``rst_n`` falls inside the setup window of the edge at which the
       core performs a read, the acknowledge and the read gate (in 1.0 the
       held data's load enable) can settle differently, so the read is
       acknowledged with the word that the previous read left. The waivers
       of these crossings claimed an outcome that the interface did not
       allow.
     - minor
     - :doc:`interface` (Resets, ``rst_n`` low) states the outcome, and the
       waivers in ``scripts/reset_crossings_allowed.tcl`` and
       ``scripts/reset_crossings_allowed_low_power.tcl`` give that reason.
       The RTL is unchanged.
     - the reset crossing check, which lists the waivers with their reasons
       and does not judge them
     - Open as a weakness. Zero-delay simulation cannot show the case, and
       no test covers it.
   * - K5
     - CI ran no coverage and no mutants on the RTL of 4.0 and 5.0. Only
       the 1.x lanes, whose sources are the 1.3 copy, ran them.
     - minor
     - The 4.0, 5.0 and 5.1 lanes run lock, design, bench, coverage and
       mutants, as the 1.x lanes do.
     - ``make ci``
     - Closed. The 52 steps of ``make ci`` passed in 722 s on a clean clone
       of 7f94d50, within CI's 20-minute aim.
   * - K6
     - The quarter-symbol run on 5.1 meets its 0.05 symbol bound at segment
       120 by 0.001 symbol, so a small change in the loop can fail it.
     - minor
     - None. The bound is tighter than the one that :doc:`specification`
       (Timing loop) gives over all data and stream starts, 0.07 symbol
       from segment 120 and 0.05 symbol from segment 180, and it holds for
       the run's one stream. Of 64 streams from a quarter-symbol start with
       other data and start symbols, 2 miss it (K9).
     - ``test=timing_quarter``
     - Listed as a weakness of the test.
   * - K7
     - A ``cfg_rst_n`` pulse shorter than about three ``cfg_clk`` cycles can
       drop the core's acknowledge while ``core_req`` stays high, so the
       core reads again while the port may be sampling the held data.
     - minor
     - None. The interface requires each reset to be held for at least four
       cycles of its clock, and no check of that length exists.
     - none
     - Listed as a weakness.
   * - K8
     - :doc:`specification` (Timing loop) and :doc:`integration` (Register
       writes at 60 Msps) gave the pull-in, the rate range and the gain
       table of the timing loop without the signal level at which they were
       measured. ``te`` is proportional to the level and nothing normalises
       it, so at a lower level the loop pulls in more slowly and follows a
       smaller rate offset than the figures state.
     - minor
     - Both documents, the release notes and the run record name the level
       of the runs, 48 LSB per unit level (level 7 at 336 LSB), and say
       that a weaker signal pulls in more slowly and follows a smaller rate
       offset. The RTL and the runs are unchanged.
     - none (a correction of the documents)
     - Closed in the documents. No figure is given for a lower level.
   * - K9
     - :doc:`specification` (Timing loop) gave the pull-in from 0.45 symbol
       and the 25 ppm transient as bounds for every stream, but they were
       the results of one run each: one data seed, a stream begun at a
       segment boundary. With other data and start symbols, runs from 0.25
       and 0.45 symbol pass 0.05 symbol after segment 120, and the 25 ppm
       transient passes 0.43 symbol.
     - minor
     - The figure run takes the symbol of a segment at which the stream
       begins, and ``make corrections_timing_spread`` makes 512 runs with
       their own data and start symbols. The specification and the release
       notes give bounds above the worst run: 0.07 symbol from segment 120,
       0.05 symbol from segment 180 at the nominal rate and from segment 240
       at 25 ppm, a transient of up to 0.49 symbol, and the settling on a
       neighbouring symbol and the drop of segment lock seen from 0.45
       symbol. The run record gives the worst run of each figure and how
       many runs it rests on. The RTL and the judged runs are unchanged.
     - ``make corrections_timing_spread`` at e099b60: 512 runs, worst 0.064
       symbol from segment 120, last pull-in 176 at the nominal rate and
       239 at 25 ppm, transient 0.480 symbol
     - Closed in the documents. The slips from 30 ppm on and the gain table
       still rest on one run per offset and per gain.
   * - K10
     - The locked testbench sends every middle PN63 with no wrong element,
       so the parity count is 63 or 0, and a correlator whose PN63 is wrong
       in up to 31 of its 63 elements decides every field right. PN63 built
       with OR in place of XOR in ``rtl/field_sync.sv`` is wrong in 28
       elements and passed every CI step.
     - minor
     - The locked testbench stays as it is. ``test=field_parity``
       (``eco/field_parity_bench/tb.patch``) sends 126 field syncs whose
       middle PN63 has a window of 31 or 32 elements inverted, so that the
       count is 32 or 31, and judges each mark by its count. Its windows
       make any set of wrong elements cross the threshold in at least one
       field sync of each round. The RTL is unchanged.
     - ``make bench_field_parity``, ``corrections_bench_field_parity``,
       ``field_parity_case`` and ``corrections_field_parity_case``, in CI
       and in ``make signoff``
     - Closed at 41c9d27. The run passes on 1.0 and 5.1 with 126 of 126
       marks right, and fails with PN63 built with OR, 58 and 62 marks wrong,
       where the locked testbench passes 12 of 12
       (:doc:`../runs/field_parity`).

Runs and checks
---------------

The table gives the state of each run, check and script named above after
the 9d0997f run. The sign-off verdict of that run is SIGNOFF FAIL. Of its
checks, 27 passed, the mutant check stayed open, and the record check failed
because ``runs/signoff.csv`` had no recorded row for the block yet. The run
on commit 5c10ae8 passed both, and its verdict is SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Run, check or script
     - Findings covered
     - Result in the 9d0997f run
   * - bench runs ``workload``, ``core_reset``, ``cfg_reset``,
       ``reset_access``, ``relock``
     - R1 to R5
     - pass in both simulators, with ``workload`` and ``relock`` also run
       with a second seed (11 of 11 runs in the sign-off bench, which
       measured 2.0 cycles per sample)
   * - bench runs ``overrun``, ``comb_switch``, ``collisions``,
       ``registers``
     - none
     - pass in both simulators
   * - sign-off ``gatesim`` (random and all-ones starts)
     - R1
     - pass, 22 of 22 items, all 11 bench runs on the synthesized and the
       final netlist from three random starts and from all ones
   * - sign-off ``coverage``
     - none
     - pass, 97.96% of lines and 97.87% of branches (at least 90%)
   * - sign-off ``mutants``
     - none
     - open, 25 of 30 mutants caught over all modules (83.3%, 85% needed)
       and 19 of 20 in control logic (pass); on commit 5c10ae8, with the
       ``limits`` run, 28 of 30 and 19 of 20, a pass (:doc:`../runs/mutants`)
   * - sign-off ``timing`` (``slack``, ``corners``, ``parasitics``,
       ``electrical``, ``sdc``, ``constrained``, ``exceptions``)
     - none
     - pass in both modes at all three corners, with 1.141 ns of setup slack
       at the slow corner and 0.045 ns of hold slack at the fast corner
   * - sign-off ``clocks``
     - R8
     - pass, 16 of 16 items, port registers within 0.051 ns of the mean
       (limit 0.5 ns)
   * - sign-off ``grid`` and ``ir``
     - R6
     - pass, 0.396 mV (0.033%) on ``VDD`` and 0.309 mV (0.026%) on ``VSS``
       at the assumed feed points
   * - ``tests/unit/register_port_tb.sv``
     - R2, R3
     - not run
   * - ``tests/model/timing_nco_tb.sv``
     - R4
     - not run
   * - four-state netlist simulation
     - R1
     - pass, 13 of 13 checks on the final netlist, with all nine control
       outputs known after reset
   * - scan shift simulation
     - none
     - pass, 27 of 27 patterns through the nine chains of the final netlist
   * - clock insertion-delay and skew script
     - R7, R8, R10
     - pass, 10 of 10 checks, 1.464 ns insertion delay, 0.295 ns skew and
       0.062 ns port-register offset at the slow corner
   * - latency count
     - R5, R10
     - pass, 4 register stages in the carrier loop (limit 8) and 6 from the
       input port to the interpolator output (limit 14)
   * - stage balance
     - R10
     - pass, stages S1 to S5 all within 0.272 ns of the slowest (limit
       1.5 ns)
   * - clone loads
     - none
     - pass, at most 19 loads on a fractional-delay or strobe register
       (limit 24), so no copy was made
   * - floorplan check in CI
     - R7
     - pass, 44 of 44 checks on the placed design and the flow's settings
   * - cell count of the first synthesis
     - R9
     - 25,532 cells with the SRAMs, 3,422 of them registers
