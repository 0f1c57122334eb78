# Piave-SYNC

Piave-SYNC is the 8-VSB synchronization front end of an ATSC demodulator. It
removes the carrier offset from the down-converter's 10-bit I/Q samples,
resamples them to two samples per symbol with a cubic Farrow interpolator,
finds segment and field sync, and passes a marked 12-bit stream, one segment
late, to the equalizer. It is hardened flat as `piave_sync` on IHP SG13G2 at
106 MHz, with four 1024 x 32 SRAMs, and as a fast grade at 120 MHz.

![Routed layout of release 3.0, the fast grade](runs/layout.png)

This is release 3.0 ([doc/release_notes.rst](doc/release_notes.rst)). It is
a fast grade for a chip whose down-converter and equalizer run at 120 MHz:
the release 1.3 function, bit for bit the same at every port and register,
closed at 8.333 ns on the 1.3 outline, pins and supply straps, so it drops
into the place of 1.3. It takes one sample every two cycles, 60 Msps, and
software must write `TIMING_NOMINAL` and `CARRIER_NOMINAL` after every core
reset ([doc/integration.rst](doc/integration.rst), section Taking release
3.0). The 1.3 sources are synthesized again for 8.333 ns, the four SRAM
clocks are taken from the tree about 0.25 ns ahead of their read registers,
and a spare-cell set is designed in before the tree
([runs/fast.rst](runs/fast.rst), [doc/floorplan.rst](doc/floorplan.rst),
section Fast grade). Release 3.0 is commit 0b55cdd. On a clean clone of
that commit, `make signoff` ended `SIGNOFF PASS` for the grade and again for
releases 1.0 to 2.0 on their unchanged layouts, with the project's own
scripts passing, and `signoff run --release` on the same build ended
`SIGNOFF PASS` for all six ([runs/release.rst](runs/release.rst)). One item of its spare
plan is open: 6 of its 299 tie nets carry a jog on Metal3, where the plan
holds them to Metal1 and Metal2 (`tb/pending`), as 5 of 302 do in 2.0. By
the release's own terms 3.0 is therefore not signed off in full until that
item is closed. Releases 1.0 to 2.0 keep building as released.

## Releases

Each release stays buildable from this checkout.

| Release | Commit | What it is | Sources | Make target | Build folder | Sign-off configuration | State |
|---|---|---|---|---|---|---|---|
| 1.0 | 1dec824 | the block as first hardened | `rtl/`, `model/`, `tb/` | `make layout views` | `build/layout`, `build/views` | `signoff/piave_sync.toml` | `SIGNOFF PASS` |
| 1.1 | dc21c3a | the `FIELD_TIMEOUT` register, a functional ECO on the 1.0 layout | the patches in `eco/field_timeout`, which make applies to a copy in `build/eco/field_timeout/src` | `make eco` | `build/eco/field_timeout` | `signoff/piave_sync_field_timeout.toml` | `SIGNOFF PASS` |
| 1.2 | 392c619 | spare cells added to the 1.1 layout | those of 1.1 | `make spares` | `build/spare_cells` | `signoff/piave_sync_spare_cells.toml` | `SIGNOFF PASS` |
| 1.3 | 15e27a2 | bit 6 of `STATUS`, `lock_timed_out`, made from the 1.2 spares in metal alone | the patches in `eco/timeout_status`, applied on top of the 1.1 patches | `make meco` | `build/eco/timeout_status` | `signoff/piave_sync_timeout_status.toml` | `SIGNOFF PASS` |
| 2.0 | bb39693 | compact derivative, the 1.3 function on a smaller outline | the 1.3 copy's sources and synthesized netlist, with the settings of `flow/settings_compact.tcl` | `make compact` (layout, views and spare inventory) | `build/compact` | `signoff/piave_sync_compact.toml` | `SIGNOFF PASS`, one spare-plan item open |
| 3.0 | 0b55cdd | fast grade, the 1.3 function at 120 MHz as a drop-in for 1.3 | the 1.3 copy's sources, synthesized against `constraints/fast`, with the settings of `flow/settings_fast.tcl` and the 60 Msps bench runs of `eco/fast_grade` | `make fast` (layout, views and spare inventory) | `build/fast` | `signoff/piave_sync_fast.toml` | `SIGNOFF PASS`, one spare-plan item open |

The states are those of the release 3.0 run.

## Targets

Measured in the release run on a clean clone of commit 0b55cdd by `make
signoff SIGNOFF_OPTIONS="-j 5 --record"`, which builds all six layouts and
their views, runs the project's own scripts and the six sign-off runs
(records in [runs/](runs/runs.rst)). The grade's final DEF is that of its
development run of commit b529f43 ([runs/fast.rst](runs/fast.rst)). The 1.3
figures are those of its own release run, which this run reproduced on the
unchanged 1.3 layout. The figures of 2.0 stand in
[doc/release_notes.rst](doc/release_notes.rst).

| Target | Limit | Release 3.0 | Release 1.3 | Source |
|---|---|---|---|---|
| outline | 4:3, die area 1,854,000 to 1,855,000 um2 | 1572.48 x 1179.36 um, 1,854,520 um2; the LEF abstract equals 1.3's in outline, 122 pins and 82 supply straps | 1572.48 x 1179.36 um, 1,854,520 um2 | sign-off goals, `make fast_abstract_compare` |
| core clock, slow corner (1.08 V, 125 C), 5% OCV | 8.333 ns with 0.25 ns uncertainty (3.0); 9.434 ns with 0.283 ns (1.3) | setup slack 0.281 ns, hold slack 0.072 ns (fast corner) | 1.295 ns, 0.075 ns | sign-off slack |
| every mode and corner | no negative slack | met in `func` and `shift` at slow, typical and fast | met | sign-off slack |
| static IR drop per rail | 3% | 0.027%, at the 1.3 feed points | 0.029% | sign-off ir |
| core clock insertion delay | 2.7 ns | 1.494 ns (slow), 0.955 (typical), 0.637 (fast) | 1.574, 1.014, 0.680 | `scripts/clock_arrivals.tcl` |
| mean core clock arrival, common band | slow 1.25 to 1.55 ns, typical 0.80 to 1.00, fast 0.53 to 0.67 | 1.314 ns, 0.843, 0.563, no trunk buffer | 1.414, 0.908, 0.609 | `scripts/clock_arrivals.tcl` |
| core clock skew, registers and SRAM clock pins | 0.6 ns | 0.354 ns (slow), 0.223, 0.150 | 0.320, 0.204, 0.133 | `scripts/clock_arrivals.tcl` |
| SRAM clock ahead of its read registers, slow corner | 0.12 to 0.30 ns (about 0.2 ns planned) | 0.230 to 0.286 ns; 0.152 to 0.187 typical, 0.102 to 0.130 fast | not planned | `scripts/clock_arrivals.tcl` |
| port registers from the mean arrival | 0.25 ns | 0.052 ns (slow), 0.031, 0.023 | 0.066, 0.045, 0.029 | `scripts/clock_arrivals.tcl` |
| carrier loop round trip | 8 cycles | 4 | 4 | `scripts/latency.tcl` |
| input port to interpolator output | 14 cycles | 6 | 6 | `scripts/latency.tcl` |
| stage balance, S1 to S5 | 1.5 ns | 0.649 ns | 0.341 ns | `scripts/stage_balance.tcl` |
| loads on each `mu` and strobe register | 24 | 16 (no copy needed) | 15 | `scripts/clone_loads.tcl` |
| standard cells | at most 52,000 | 26,262 synthesized, 30,384 placed, 875 of them spares and ties | 25,790, 29,706, 792 | synthesis, sign-off size and placement |
| standard-cell area of the netlist | 415,196 um2, the core at 54% | 401,657 um2, 53.26% starting utilization | 397,153 um2, 52.93% | `make fast_synth_area`, floorplan stage |
| power, typical corner, workload | reported | 12.737 mW at 120 MHz | 11.229 mW at 106 MHz | sign-off power |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS matched, 0 antenna, 0 router violations | clean | sign-off |
| equivalence, RTL to layout | complete proof | synthesized netlist proved against the 1.3 RTL, final netlist against it; the direct RTL check leaves 340 of 10,986 points to random cycles | 345 of 10,986 | `make fast_equiv_synth`, sign-off equiv and rtl |
| scan shift through every chain | all 9 | 27 of 27 patterns pass | 27 of 27 | `scripts/scan_shift.sh` |
| no unknown control output after reset | none | 13 of 13 | 13 of 13 | `scripts/four_state.sh` |
| reset-domain crossings outside the listed ones | none | none (5 of 5 checks pass) | none | `scripts/reset_crossings.tcl` |
| cycles per accepted input sample | 2.0 | 2.000 | 2.000 | bench workload |
| bench at 60 Msps, bit-exact against the model | every run | 5 of 5 on the RTL and on the final netlist | not run | `make fast_bench_rate`, `make fast_bench_rate_netlist` |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off mutants |
| lines and branches covered | 90% | 99.1%, 99.0% | 99.1%, 99.0% | sign-off coverage |
| spare pins with router access | every pin | every spare of the 24 clusters reachable | 553 of 576 spares reachable (1.2 set) | `scripts/spare_inventory.tcl` |
| spare clock source in reach | every cluster | 24 of 24, each spare clock gate on an ungated `clk` leaf | 6 ungated leaves with room (R43) | `scripts/spare_inventory.tcl` |
| spare tie nets on Metal1 and Metal2 | every tie net | 293 of 299 (open, `tb/pending`) | not planned; 1.3 ordered nine masks | `scripts/spare_inventory.tcl` |
| hand-off views | all modes and corners | view checks pass; views within 3 ps of the flat layout at every port | within 3 ps | `make fast_views` |

## RTL freeze

The RTL was frozen at commit 5c10ae8 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). The outline is fixed at a die of
1572.48 x 1179.36 um (1.855 mm2) and a core of 1552.32 x 1164.24 um
(1.807 mm2), 4:3, sized for 52.87% starting utilization of the synthesized
netlist's cells and the four SRAMs. A later RTL change needs a reason from a
report, a review or a failing test. Commit e865b86 changed the RTL once since,
for findings R11 and R13 of the design review (synchronized configuration
reset, four-cycle spacing of the output samples), and left the outline as
frozen (52.93% starting utilization). The die and core are now set figures
in the flow's settings, and the locked limits hold the die area as a goal.

## Running the tests

Point `PDK_ROOT` at the folder that holds `ihp-sg13g2` and `FLOW_HOME` at
the flow folder that holds `platforms/ihp-sg13g2` (on the build machine
`/opt/pdk` and `/opt/orfs/flow`, which `.ci/run` takes when they are unset);
make stops at once without them. CI runs `.ci/run`, which installs what is
missing and calls the test command

    make ci

It runs the steps below in order and ends with a `N passed, N failed` line:
24 steps in 1,088 s on a clean clone of c592cc3, which records the release
run (1,392 s on the release commit 0b55cdd beside the release run, at lower
priority). `make
signoff` runs
outside CI. It rebuilds releases 1.0 to 3.0 from the checkout to GDS and runs
the checks in its column, with the derivative's and the grade's parts beside
the 1.x releases.

| Release | `make ci` | `make signoff` |
|---|---|---|
| 1.0 | the sign-off command's lock, design, bench, coverage and mutant checks, the unit benches, synthesis, the reset-domain crossing check, the layout through global placement and scan stitching, the equivalence check of that netlist against the RTL, the early sign-off on the placed DEF, the floorplan check with its two bad cases | the reset-domain crossing check, the proof of the synthesized netlist, the long bench runs, the views, the scan shift and four-state runs, the whole sign-off |
| 1.1 | lock, design, bench, coverage and mutants for the ECO's configuration on the patched copy | the ECO, its crossing check, proof and long bench runs, its own cases, the paths into the changed registers before and after, the comparison of its views with 1.0's, its scan shift and four-state runs, its sign-off |
| 1.2 | lock, design and bench of the spare cells' configuration | the inventory's cases, the comparison of the views with 1.1's, the scan shift and four-state runs, the sign-off, the spares' leakage in sign-off's power report; the ECO's proof, bench and crossing checks stand for 1.2 |
| 1.3 | lock, design, bench, coverage and mutants for the metal-only change's configuration on its own copy | its crossing check, proof and long bench runs, the paths into the touched registers before and after, the comparison of its views with 1.2's, its scan shift and four-state runs, its sign-off |
| 2.0 | lock, design and bench, the layout through scan stitching with the floorplan check and its four bad cases, the early sign-off, the proof of its placed netlist | the floorplan check and cases, the crossing check, the proof, the views, the scan shift and four-state runs, the spare inventory and cases, the sign-off |
| 3.0 | lock, design and bench of the grade's configuration, the five 60 Msps bench runs on the RTL, synthesis for 8.333 ns with the area check and its case, the layout through scan stitching with the floorplan check, the early sign-off, the proof of its placed netlist | the area check, the floorplan check and the grade's three cases, the crossing check and proof of its netlist, the views, the abstract against 1.3 with its case, the scan shift and four-state runs, the spare inventory and cases, the 60 Msps runs on the RTL and on the final netlist with their case, the sign-off |

The layout ECO, the spare cells, the metal-only change and the routed
layouts of the derivative and the grade stay outside CI. `SIGNOFF_OPTIONS`
passes options such as `-j 5 --record` to the sign-off command, and the
output of the derivative and the grade is kept in `build/compact_signoff.log`
and `build/fast_signoff.log` and shown at the end.

`make` builds releases 1.0 to 3.0 in the order of the table, each to GDS
with its measurements and hand-off views (GDS, netlist, LEF abstract, SDC
for each mode, and SPEF and Liberty for each corner), and then checks the
views. The views stand in `build/views` for 1.0 and in `views` under the
build folder of each later release. Along the way it synthesizes the netlist
and the ECO's patched copy, and it builds the spare inventory of 1.2, the
net query, inventory and mask list of 1.3, and the spare inventories of 2.0
and 3.0. `make bench`, `make eco_bench` and `make meco_bench` run the
testbench on 1.0, 1.1 and 1.3, `make fast_bench_rate` the 60 Msps runs of
3.0, and `make unit` the unit benches, all in the simulator
named in [tools/README.rst](tools/README.rst). Put `build/` where you like;
it is never committed.

## Tools

You need:

- the sign-off command `signoff`, whose verdict is the project's sign-off
- the synthesis tool, the router, the simulators and the equivalence checker
  listed in [tools/README.rst](tools/README.rst), with the tool that runs
  each step and its version
- OpenROAD, for the layout picture, and KLayout, for the GDS merge and the
  mask comparison
- the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow
  platform in `$FLOW_HOME/platforms/ihp-sg13g2`
- GNU make, patch, Tcl 8.6, Python 3 and bc

## Documents

The specification, the interface, the floorplan, the integration notes, the
design review and the release notes are in [doc/](doc/index.rst). The runs that decided
something are recorded in [runs/](runs/runs.rst).

## Open items

| Item | State |
|---|---|
| 3.0 spare tie nets | 6 of 299 tie nets carry a Metal3 jog of about 1 um, one also on Metal4, at a pin of a multi-input spare or between tie nets; choosing each spare's site or flip from its pins' access points was tried and gave 9 ([runs/fast.rst](runs/fast.rst), review row F13); listed in `tb/pending` |
| 3.0 SRAM read margin | the reads still set the grade at 0.281 ns; the planned advance gains 0.046 ns over the tree builder's own SRAM clocks, because derating on the SRAM's branch takes back part of it (review row F8) |
| 3.0 global routing | global routing leaves one track of overflow on one gcell edge at spare cluster `spare_c07` (90% local use), which detailed routing clears; 1.0 ends global routing the same way |
| 3.0 `clk` pin | `clk` stays where 1.3 put it, 25 um from the grade's sink centroid, since the pins are the chip's (review row F10) |
| 2.0 spare tie nets | 5 of 302 tie nets carry a Metal3 jog of about 1 um at a pin of a multi-input spare whose access point is off the Metal2 track, so freeing such an input would touch Metal3 and Via2 too; four routes were tried ([runs/compact.rst](runs/compact.rst), review row C10); listed in `tb/pending` |
| 2.0 global routing | global routing leaves one track of overflow on one Metal2 edge among the sine table's nets in the north-west corner, which detailed routing clears; padding the sine table was tried and dropped |
| 2.0 `clk` pin net | the net from `clk`, held to the west half, runs 604 um unbuffered to the first trunk buffer beside the root, 372 um of it over `u_seg_ram1` (review row C7); the tree meets every limit |
| 2.0 densities after the tree | the floorplan check and CI read the placed design before the spare set and the tree; with the spares the channel lies at 56.1% and the west region at 62.2% against 60.2%, and later stages are not measured per region |
| surviving mutants | release 1.0: mutants 4, 29 and 91; releases 1.1 to 1.3: mutants 5 and 91, the same timing-loop clamp bit and segment-sync flag as 1.0's 4 and 91. No input can show them. Of 15 mutants of the 1.3 flag made by hand, the two that drop the segment-lock or field-sync term of its set condition survive, since no wrap can meet either event; the reasons are in [runs/mutants.rst](runs/mutants.rst) |
| direct RTL proof | the sign-off `rtl` check leaves 350 of 10,986 compare points of 2.0 on random cycles (345 of 10,986 of 1.3, 340 of 10,983 of 1.1, 345 of 10,956 of 1.0), radix-4 multipliers and compressor-tree population counts, to 20,000 random cycles; the proof through the synthesized netlist is complete ([runs/signoff.rst](runs/signoff.rst)) |
| the register's longest cases | the twelve runs of the patched bench hold the register's run `timeout`; 0 past 520 wraps and the reset value of 314 wraps would take them past sign-off's 40 s budget and run only in `make eco_bench_long` and `make meco_bench_long`, in the team's simulator |
| timeout and loss of segment lock in one cycle | the interface gives the outcome (the flag is not set), but segment lock changes only a few cycles after a wrap, so the bench cannot drive it and only the proofs cover it |
| spare pins under the routed wiring | 23 output pins of the 1.2 spares have no access point, so 553 of 576 spares can be used without moving a wire; over reachable spares a mux lies up to 390.0 um from a logic cell, beyond the bound |
| clock leaves for spare flops | only 6 leaves of the ungated `clk` tree have room, the farthest 568.6 um from a cluster's centre; the 150 um clock reach of the 1.2 plan holds only for leaves behind clock gates ([doc/design_review.rst](doc/design_review.rst), R43) |
| spare distance bound | assumes that a fix's loads lie together; the channel holds 48% of the registers and a third of the spare flops |
| same-cycle field sync and wrap | the interface gives the outcome, but a field sync acts a cycle after a sample and samples are at least four cycles apart, so the case cannot be driven at the ports |
| feed points | the IR figure assumes the chip's TopMetal2 straps cross every 302.4 um, as the integration notes state; on 2.0 three rows fit on the straps, and the top 295 um of each strap is fed from below |
| neighbours' clock trees | the down-converter and the equalizer must be built to the same mean-arrival bands; the integration notes give the rule, and this project cannot check it |
| core reset met by an access | the `reset_access` run shows the rule in zero-delay simulation; an access performed inside the last period before `rst_n` falls, which the rule allows, does not occur there |
| arrival estimate before routing | the clock tree stage judges the band on the placement estimate less an excess taken from one layout (0.12 to 0.17 ns), which moved by up to 0.06 ns between layouts; the routed check decides |
