Building and testing
====================

Every release of Piave-SYNC is built with make from this checkout and the
installed tools. You point ``PDK_ROOT`` at the folder that holds
``ihp-sg13g2`` and ``FLOW_HOME`` at the flow folder that holds
``platforms/ihp-sg13g2``, and make stops at once without them. On the build
machine they are ``/opt/pdk`` and ``/opt/orfs/flow``, which ``.ci/run``
takes when they are unset. You can put ``build/`` where you like, and it is
never committed.

Building
--------

``make`` builds releases 1.0 to 5.1 in the order of the table below, each to
GDS with its measurements and hand-off views (GDS, netlist, LEF abstract, SDC
for each mode, and SPEF and Liberty for each corner), and then checks the
views. Along the way it synthesizes the netlist and the ECO's patched copy,
and it builds the spare inventory of 1.2, the net query, inventory and mask
list of 1.3, and the spare inventories of 2.0 to 5.1.

.. list-table:: Sources, targets and folders of each release
   :header-rows: 1

   * - Release
     - Sources
     - Make target
     - Build folder
     - Sign-off configuration
   * - 1.0
     - ``rtl/``, ``model/``, ``tb/``
     - ``make layout views``
     - ``build/layout``, with the views in ``build/views``
     - ``signoff/piave_sync.toml``
   * - 1.1
     - the patches in ``eco/field_timeout``, which make applies to a copy in
       ``build/eco/field_timeout/src``
     - ``make eco``
     - ``build/eco/field_timeout``
     - ``signoff/piave_sync_field_timeout.toml``
   * - 1.2
     - those of 1.1
     - ``make spares``
     - ``build/spare_cells``
     - ``signoff/piave_sync_spare_cells.toml``
   * - 1.3
     - the patches in ``eco/timeout_status``, applied on top of the 1.1
       patches
     - ``make meco``
     - ``build/eco/timeout_status``
     - ``signoff/piave_sync_timeout_status.toml``
   * - 2.0
     - the 1.3 copy's sources and synthesized netlist, with the settings of
       ``flow/settings_compact.tcl``
     - ``make compact`` (layout, views and spare inventory)
     - ``build/compact``
     - ``signoff/piave_sync_compact.toml``
   * - 3.0
     - the 1.3 copy's sources, synthesized against ``constraints/fast``,
       with the settings of ``flow/settings_fast.tcl`` and the 60 Msps bench
       runs of ``eco/fast_grade``
     - ``make fast`` (layout, views and spare inventory)
     - ``build/fast``
     - ``signoff/piave_sync_fast.toml``
   * - 4.0
     - the 1.3 copy with the patches of ``eco/low_power``, synthesized with
       registers that lack ``Q_N``, with the settings of
       ``flow/settings_low_power.tcl`` and the carry bench run of
       ``eco/low_power_bench``
     - ``make low_power`` (layout, views and spare inventory)
     - ``build/low_power``
     - ``signoff/piave_sync_low_power.toml``
   * - 5.0
     - the 4.0 copy with the patches of ``eco/two_sram``, synthesized with
       the registers of 4.0, with the settings of
       ``flow/settings_two_sram.tcl`` and the pair run of
       ``eco/two_sram_bench``
     - ``make two_sram`` (layout, views and spare inventory)
     - ``build/two_sram``
     - ``signoff/piave_sync_two_sram.toml``
   * - 5.1
     - the 5.0 copy with the patches of ``eco/corrections``, with the
       settings of ``flow/settings_corrections.tcl`` (those of 5.0) and the
       bench runs of ``eco/corrections_timing_bench`` and
       ``eco/corrections_read_bench``
     - ``make corrections`` (layout, views and spare inventory)
     - ``build/corrections``
     - ``signoff/piave_sync_corrections.toml``

The views of every release after 1.0 stand in ``views`` under its build
folder. ``make bench``, ``make eco_bench`` and ``make meco_bench`` run the
testbench on 1.0, 1.1 and 1.3, ``make fast_bench_rate`` the 60 Msps runs of
3.0, ``make low_power_bench_carry`` the carry run of 4.0,
``make two_sram_bench`` and ``make corrections_bench`` the locked testbench
on the 5.0 and 5.1 RTL, and ``make unit`` the unit benches, all in the simulator named in
:doc:`../tools/README`. The field parity run below holds the correlator's
PN63 of 1.0 and 5.1 at the parity threshold.

Release 5.0 has its own RTL, netlist and layout, and the targets below build
and check each of them. Each target makes what it needs before it, so
``make two_sram_layout`` also makes the 5.0 copy of the sources and its
netlist.

.. list-table:: Targets of release 5.0
   :header-rows: 1

   * - Target
     - What it makes or runs
   * - ``two_sram_source``
     - the copy of the sources in ``build/two_sram/src``, with the patches of
       1.1, 1.3 and 4.0 and then those of ``eco/two_sram`` applied in order
   * - ``two_sram_synth``
     - synthesis of the copy into ``build/two_sram/synth``
   * - ``two_sram_bench``, ``two_sram_bench_long``
     - the locked testbench's twelve runs, and the long runs of the
       field-lock timeout, on the 5.0 RTL
   * - ``two_sram_bench_carry``
     - the carry run of 4.0 on the 5.0 sources
   * - ``two_sram_bench_pair``
     - the pair run (``test=pair_reset``) with two seeds, on a copy of the
       bench with ``eco/two_sram_bench/tb.patch``, which resets the core in
       every cycle of a segment-sync access pair
   * - ``two_sram_bench_pair_case``
     - the pair run on a copy whose segment sync skips its first pass, which
       must fail
   * - ``two_sram_pair_cases``
     - the pair run's three cases: the skipped first pass, a broken schedule
       for each of the three assertions, and macro words or accesses that no
       port shows
   * - ``two_sram_delay_proof``
     - the proof of the merged output delay against the 4.0 unit with its two
       words packed into one
   * - ``two_sram_delay_proof_case``
     - the same proof on two bad inputs, which it must find different
   * - ``two_sram_equiv_synth``, ``two_sram_equiv``
     - the proof of the synthesized netlist, and of the netlist after scan
       stitching, against the 5.0 RTL
   * - ``two_sram_reset_crossings``
     - the reset-domain crossing check, with the list of
       ``scripts/reset_crossings_allowed_two_sram.tcl``
   * - ``two_sram_placed``, ``two_sram_ci_layout``, ``two_sram_layout``
     - the layout to detailed placement, to scan stitching with the floorplan
       check, or to the final GDS with its measurements
   * - ``two_sram_check_cases``
     - the floorplan check's cases (``floorplan_two_sram`` and
       ``floorplan_pin_order``) and the router script's case
   * - ``two_sram_order_trial``
     - the layout through detailed placement with the two macros in the
       other order, in ``build/two_sram/order_trial``, and the wire length of
       both orders
   * - ``two_sram_early``
     - the early sign-off on the placed DEF
   * - ``two_sram_views``
     - the hand-off views in ``build/two_sram/views`` and their checks
   * - ``two_sram_scan_shift``, ``two_sram_four_state``
     - the scan shift and four-state runs of the final netlist, with the
       1024 x 64 model
   * - ``two_sram_inventory``, ``two_sram_inventory_cases``
     - the spare inventory of the final DEF and its cases
   * - ``two_sram_power_sources``
     - the feed points in ``signoff/power_sources_two_sram.toml``, from the
       straps of the final DEF
   * - ``two_sram_power``
     - the sign-off command's power check alone on the final layout, and the
       power tables from it
   * - ``two_sram_power_table``
     - the power tables by group, unit, gate and tree from the output of a
       whole sign-off run, in ``build/two_sram/layout/power_*.tsv``
   * - ``two_sram_signoff``
     - everything above that sign-off needs, then the sign-off command and
       the power tables

Release 5.1 is built by the same steps on its own copy. Each 5.0 target
above has a 5.1 twin named with ``corrections_`` in place of ``two_sram_``
(for example ``corrections_layout``), which runs the 5.0 target with the
folders of ``build/corrections``, the configuration
``signoff/piave_sync_corrections.toml`` and the settings
``flow/settings_corrections.tcl``. The release adds these targets.

.. list-table:: Targets of release 5.1 beyond those of 5.0
   :header-rows: 1

   * - Target
     - What it makes or runs
   * - ``corrections_source``
     - the copy of the sources in ``build/corrections/src``, with the 5.0
       patches and then those of ``eco/corrections`` applied in order
   * - ``corrections_before_source``, ``corrections_bench_before``
     - a copy with the patches of ``eco/corrections`` except the RTL patch,
       and the locked testbench on it, which must fail
   * - ``corrections_bench_timing``
     - ``test=timing_quarter`` and ``test=timing_rate`` on a copy of the bench
       with ``eco/corrections_timing_bench/tb.patch``, which check the
       phase-0 samples against the symbol centres after the pull-in
   * - ``corrections_bench_timing_before``
     - the same two runs on the 5.0 RTL, which must fail on their phase check
   * - ``corrections_timing_figures``
     - the runs behind the timing loop's gain table and slips in
       :doc:`specification` (gains, start offsets and symbol-rate offsets),
       with their table
   * - ``corrections_timing_spread``
     - 512 runs of the timing loop at its reset gains, each with its own data
       and start symbol, behind the specification's bounds on the pull-in
       and the 25 ppm transient, in four parts side by side (about 6
       minutes), with their table
   * - ``corrections_bench_read``
     - ``test=cfg_reset_read`` with two seeds on a copy of the bench with
       ``eco/corrections_read_bench/tb.patch``, which checks the read data of
       reads that a configuration reset meets
   * - ``corrections_bench_read_before``
     - the same run on the 5.0 RTL, which must fail on its read-data check
   * - ``corrections_signoff``
     - the 5.0 sign-off steps on the release's build, then the targets above
       and those of the field parity run on 5.1

The field parity run, ``test=field_parity``, sends 126 field syncs whose
middle PN63 has a window of 31 or 32 elements inverted, so that the parity
count is 32 or 31, and checks the parity of each field mark against its
count (:doc:`../runs/field_parity`). It is added to a copy of the locked
testbench by ``eco/field_parity_bench/tb.patch`` and runs on the 1.0 and the
5.1 sources.

.. list-table:: Targets of the field parity run
   :header-rows: 1

   * - Target
     - What it makes or runs
   * - ``field_parity_source``, ``corrections_field_parity_source``
     - the copies in ``build/field_parity/src`` (the 1.0 sources) and
       ``build/corrections/field_parity/src`` (the 5.1 sources), with
       ``eco/field_parity_bench/tb.patch`` applied last
   * - ``bench_field_parity``, ``corrections_bench_field_parity``
     - the run on each copy, with a 30 ms watchdog
   * - ``field_parity_case``, ``corrections_field_parity_case``
     - the run on a copy whose PN63 is built with OR in place of XOR
       (``tests/cases/field_sync_pn63_or.sh``), which must fail on the run's
       own parity check

Testing in CI
-------------

CI runs ``.ci/run``, which installs the Debian packages that the scripts
call where they are missing and then calls the test command::

    make ci

The command first makes the copies of the sources and the 1.3 netlist that
several releases read, and then runs seven lanes side by side: two for the 1.x
releases, one with the sign-off command's quick checks and one with the layout
and its checks, and one each for 2.0, 3.0, 4.0, 5.0 and 5.1. Within a lane the
steps run once each, in order, and a step whose input step failed is counted
as failed without running, so one fault does not start a layout twice. Each
lane's output is kept in ``build/ci`` and shown at the end, and the command
ends with a ``N passed, N failed`` line over all lanes. On a clean clone of
8372636, which records the release 4.0 run, the 32 steps of its five lanes
passed in 666 s, beside one sign-off run of 1.3. With four lanes, on a clean
clone of 5f359fa beside the build's sign-off run, they took 893 s. The 5.0
lane adds eight steps, 40 in all. On a clean clone of a36c940, before its
floorplan cases joined the lane, the 39 steps of six lanes passed in 662 s,
beside a sign-off run of 5.0 for its last minutes. On a clean clone of
12afe77, which records the release 5.0 run, the 40 steps passed in 489 s on
an otherwise idle machine. The 5.1 lane adds twelve steps, 52 in all, and
the 4.0 and 5.0 lanes now run coverage and mutants too. On a clean clone of
54a768a the 52 steps of seven lanes passed in 1,104 s, run niced beside the
1.2 and 1.3 parts of the release 5.1 run. The longest lane was that of the
1.x releases (1,097 s), whose four sign-off steps run one after the other,
and the 4.0, 5.0 and 5.1 lanes took 759, 768 and 785 s. On a clean clone of
7f94d50, on an otherwise idle machine, the 52 steps passed in 722 s, with
714 s in the lane of the 1.x releases. The field parity run and its case add
two steps to the lane of the 1.x sign-off checks and two to the 5.1 lane,
56 in all. On a clean clone of 41c9d27, on an otherwise idle machine, the 56
steps passed in 819 s, with 812 s in the lane of the 1.x releases.

.. list-table:: Steps of ``make ci``
   :header-rows: 1

   * - Step
     - Release and lane
     - Runs after
     - What it runs
   * - ``signoff-ci``
     - 1.0
     -
     - the sign-off command's lock, design, bench, coverage and mutant
       checks
   * - ``eco-signoff-ci``
     - 1.1
     -
     - the same five checks for the ECO's configuration on the patched copy
   * - ``spare-signoff-ci``
     - 1.2
     -
     - lock, design and bench of the spare cells' configuration
   * - ``meco-signoff-ci``
     - 1.3
     -
     - lock, design, bench, coverage and mutants for the metal-only change's
       configuration on its own copy
   * - ``bench_field_parity``, ``field_parity_case``
     - 1.0, in the lane of the 1.x sign-off checks
     -
     - the field parity run on the 1.0 sources, and its case, which must
       fail
   * - ``compact-signoff-ci``
     - 2.0
     -
     - lock, design and bench of the derivative's configuration
   * - ``unit``
     - all
     -
     - the unit benches
   * - ``synth``
     - 1.0
     -
     - synthesis
   * - ``reset_crossings``
     - 1.0
     - ``synth``
     - the reset-domain crossing check and its bad case
   * - ``layout_scan_chains``
     - 1.0
     - ``synth``
     - the layout through global placement and scan stitching
   * - ``equiv``
     - 1.0
     - ``layout_scan_chains``
     - the equivalence check of that netlist against the RTL
   * - ``early``
     - 1.0
     - ``layout_scan_chains``
     - the early sign-off on the placed DEF
   * - ``layout_check``
     - 1.0
     - ``layout_scan_chains``
     - the floorplan check
   * - ``layout_check_test``
     - 1.0
     - ``layout_scan_chains``
     - the floorplan check's two bad cases (a flipped SRAM and a moved
       outline)
   * - ``compact_ci_layout``
     - 2.0
     -
     - the layout through scan stitching, with the floorplan check
   * - ``compact_check_cases``
     - 2.0
     - ``compact_ci_layout``
     - the floorplan check's four bad cases
   * - ``compact_early``
     - 2.0
     - ``compact_ci_layout``
     - the early sign-off
   * - ``compact_equiv``
     - 2.0
     - ``compact_ci_layout``
     - the proof of the placed netlist
   * - ``fast-signoff-ci``
     - 3.0
     -
     - lock, design and bench of the grade's configuration
   * - ``fast_bench_rate``
     - 3.0
     -
     - the five 60 Msps bench runs on the RTL
   * - ``fast_synth``
     - 3.0
     -
     - synthesis for 8.333 ns
   * - ``fast_synth_area``
     - 3.0
     - ``fast_synth``
     - the area check and its case
   * - ``fast_ci_layout``
     - 3.0
     - ``fast_synth``
     - the layout through scan stitching, with the floorplan check
   * - ``fast_early``
     - 3.0
     - ``fast_ci_layout``
     - the early sign-off
   * - ``fast_equiv``
     - 3.0
     - ``fast_ci_layout``
     - the proof of the placed netlist
   * - ``low_power-signoff-ci``
     - 4.0
     -
     - lock, design, bench, coverage and mutants of the build's
       configuration
   * - ``low_power_gate_case``
     - 4.0
     -
     - the bench on a copy whose timing step gate skips a load, which must
       fail on its assertion
   * - ``low_power_bench_carry``
     - 4.0
     -
     - the carry run on the RTL
   * - ``low_power_synth``
     - 4.0
     -
     - synthesis with registers that lack ``Q_N``
   * - ``low_power_synth_area``
     - 4.0
     - ``low_power_synth``
     - the area check
   * - ``low_power_ci_layout``
     - 4.0
     - ``low_power_synth``
     - the layout through scan stitching, with the floorplan check
   * - ``low_power_early``
     - 4.0
     - ``low_power_ci_layout``
     - the early sign-off
   * - ``low_power_equiv``
     - 4.0
     - ``low_power_ci_layout``
     - the proof of the placed netlist
   * - ``two_sram-signoff-ci``
     - 5.0
     -
     - lock, design, bench, coverage and mutants of the 5.0 configuration
   * - ``two_sram_bench_pair``
     - 5.0
     -
     - the pair run with two seeds on the RTL
   * - ``two_sram_delay_proof``
     - 5.0
     -
     - the proof of the merged output delay against the 4.0 unit
   * - ``two_sram_synth``
     - 5.0
     -
     - synthesis of the 5.0 RTL
   * - ``two_sram_ci_layout``
     - 5.0
     - ``two_sram_synth``
     - the layout through scan stitching, with the floorplan check
   * - ``two_sram_check_cases``
     - 5.0
     - ``two_sram_ci_layout``
     - the floorplan check's cases and the router script's case
   * - ``two_sram_early``
     - 5.0
     - ``two_sram_ci_layout``
     - the early sign-off
   * - ``two_sram_equiv``
     - 5.0
     - ``two_sram_ci_layout``
     - the proof of the placed netlist
   * - ``corrections-signoff-ci``
     - 5.1
     -
     - lock, design, bench, coverage and mutants of the 5.1 configuration
   * - ``corrections_bench_before``
     - 5.1
     -
     - the locked testbench on the 5.0 RTL, which must fail
   * - ``corrections_bench_timing``, ``corrections_bench_timing_before``
     - 5.1
     -
     - the timing loop runs on the 5.1 RTL, and on the 5.0 RTL where they
       must fail
   * - ``corrections_bench_read``, ``corrections_bench_read_before``
     - 5.1
     -
     - the read run under a configuration reset on the 5.1 RTL, and on the
       5.0 RTL where it must fail
   * - ``corrections_bench_pair``
     - 5.1
     -
     - the pair run with two seeds on the 5.1 RTL
   * - ``corrections_bench_field_parity``, ``corrections_field_parity_case``
     - 5.1
     -
     - the field parity run on the 5.1 sources, and its case, which must
       fail
   * - ``corrections_synth``
     - 5.1
     -
     - synthesis of the 5.1 RTL
   * - ``corrections_ci_layout``
     - 5.1
     - ``corrections_synth``
     - the layout through scan stitching, with the floorplan check
   * - ``corrections_check_cases``
     - 5.1
     - ``corrections_ci_layout``
     - the floorplan check's cases and the router script's case
   * - ``corrections_early``
     - 5.1
     - ``corrections_ci_layout``
     - the early sign-off
   * - ``corrections_equiv``
     - 5.1
     - ``corrections_ci_layout``
     - the proof of the placed netlist

The layout ECO, the spare cells, the metal-only change and the routed
layouts of the two derivatives, the grade, the low-power build and 5.1 stay
outside CI. So do the cases of the pair run and the timing loop's figure
and spread runs, which run in sign-off.

Sign-off
--------

``make signoff`` runs outside CI. It rebuilds releases 1.0 to 5.1 from the
checkout to GDS and runs the checks below for each, which signs off nine
configurations. It builds the 1.0 layout and the 1.3, 4.0, 5.0 and 5.1 copies
of the sources first, and then starts the two derivatives, the grade, the
low-power build and 5.1, which share no layout with the 1.x releases, beside
1.0 to 1.3. Their output is kept in ``build/compact_signoff.log``,
``build/fast_signoff.log``, ``build/low_power_signoff.log``,
``build/two_sram_signoff.log`` and ``build/corrections_signoff.log`` and shown
at the end. Every check runs even
after one fails, and the target fails at the end. ``SIGNOFF_OPTIONS`` passes
options such as ``-j 5 --record`` to the sign-off command.

.. list-table:: Checks of ``make signoff``
   :header-rows: 1

   * - Release
     - Checks
   * - 1.0
     - the reset-domain crossing check, the proof of the synthesized netlist,
       the long bench runs, the field parity run and its case, the views,
       the scan shift and four-state runs, the whole sign-off
   * - 1.1
     - the ECO, its crossing check, proof and long bench runs, its own cases,
       the paths into the changed registers before and after, the comparison
       of its views with 1.0's, its scan shift and four-state runs, its
       sign-off
   * - 1.2
     - the inventory's cases, the comparison of the views with 1.1's, the
       scan shift and four-state runs, the sign-off, the spares' leakage in
       sign-off's power report. The ECO's proof, bench and crossing checks
       stand for 1.2.
   * - 1.3
     - its crossing check, proof and long bench runs, the paths into the
       touched registers before and after, the comparison of its views with
       1.2's, its scan shift and four-state runs, its sign-off
   * - 2.0
     - the floorplan check and cases, the crossing check, the proof, the
       views, the scan shift and four-state runs, the spare inventory and
       cases, the sign-off
   * - 3.0
     - the area check, the floorplan check and the grade's three cases, the
       crossing check and proof of its netlist, the views, the spare
       inventory and cases, the scan shift and four-state runs, the 60 Msps
       runs on the RTL and on the final netlist with their case, the
       sign-off, and at the end the abstract against 1.3 with its case
   * - 4.0
     - the area check, the floorplan check and the build's four cases, the
       crossing check and proof of its netlist, the long bench runs, the
       gate's case, the carry run with its case, the views, the scan shift
       and four-state runs, the spare inventory and cases, the sign-off, the
       power tables of its power run, and at the end the abstract against
       1.3
   * - 5.0
     - the layout, the floorplan check and its cases, the router script's
       case, the crossing check, the proof of its synthesized netlist, the
       proof of the merged output delay with its two cases, the long bench
       runs, the carry run, the pair run with its case and the pair run's
       cases, the views, the scan shift and four-state runs, the spare
       inventory and cases, the sign-off, and the power tables of its power
       run
   * - 5.1
     - every check of 5.0 on its own build, then the locked testbench on the
       5.0 RTL, the timing loop runs and the read run on 5.1 and on the 5.0
       RTL, the timing loop's figure and spread runs, and the field parity
       run and its case
