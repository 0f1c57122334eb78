# Piave-SYNC

Piave-SYNC is the 8-VSB synchronization front end of an ATSC demodulator. It
removes the carrier offset from the down-converter's 10-bit I/Q samples,
resamples them to two samples per symbol with a cubic Farrow interpolator,
finds segment and field sync, and passes a marked 12-bit stream, one segment
late, to the equalizer. It is hardened flat as `piave_sync` on IHP SG13G2 at
106 MHz, with four 1024 x 32 SRAMs.

![Routed layout of release 2.0](runs/layout.png)

This is release 2.0, the current release, at commit bb39693
([doc/release_notes.rst](doc/release_notes.rst)). It is a compact derivative
for a chip with less room for the front end: the release 1.3 function, bit
for bit the same at every port and register, laid out again from the 1.3
RTL on a 4:3 outline sized for 65% starting utilization. The die falls from
1,854,520 to 1,515,028 um2 (18.3% less). The SRAMs keep their columns and
orientations, the units are assigned to the west region and the channel from
their areas, and a spare-cell set is designed in before the clock tree
([runs/compact.rst](runs/compact.rst), [doc/floorplan.rst](doc/floorplan.rst),
section Compact derivative). On a clean clone of that commit, `make signoff`
ended `SIGNOFF PASS` for the derivative and again for releases 1.0 to 1.3 on
their unchanged layouts, with the project's own scripts passing, and
`signoff run --release` on the same build ended `SIGNOFF PASS` for all five
([runs/release.rst](runs/release.rst)). One item of the derivative's spare
plan is open: 5 of its 302 tie nets carry a jog of about 1 um on Metal3,
where the plan holds them to Metal1 and Metal2 (`tb/pending`). By the
release's own terms 2.0 is therefore not signed off in full until that item
is closed.

## Releases

Each release stays buildable from this checkout.

| Release | Commit | What it is | Sources | Make target | Build folder | Sign-off configuration | State |
|---|---|---|---|---|---|---|---|
| 1.0 | 1dec824 | the block as first hardened | `rtl/`, `model/`, `tb/` | `make layout views` | `build/layout`, `build/views` | `signoff/piave_sync.toml` | `SIGNOFF PASS` |
| 1.1 | dc21c3a | the `FIELD_TIMEOUT` register, a functional ECO on the 1.0 layout | the patches in `eco/field_timeout`, which make applies to a copy in `build/eco/field_timeout/src` | `make eco` | `build/eco/field_timeout` | `signoff/piave_sync_field_timeout.toml` | `SIGNOFF PASS` |
| 1.2 | 392c619 | spare cells added to the 1.1 layout | those of 1.1 | `make spares` | `build/spare_cells` | `signoff/piave_sync_spare_cells.toml` | `SIGNOFF PASS` |
| 1.3 | 15e27a2 | bit 6 of `STATUS`, `lock_timed_out`, made from the 1.2 spares in metal alone | the patches in `eco/timeout_status`, applied on top of the 1.1 patches | `make meco` | `build/eco/timeout_status` | `signoff/piave_sync_timeout_status.toml` | `SIGNOFF PASS` |
| 2.0 | bb39693 | compact derivative, the 1.3 function on a smaller outline | the 1.3 copy's sources and synthesized netlist, with the settings of `flow/settings_compact.tcl` | `make compact` (layout, views and spare inventory) | `build/compact` | `signoff/piave_sync_compact.toml` | `SIGNOFF PASS`, one spare-plan item open |
| 3.0 | (not released) | fast grade, the 1.3 function at 120 MHz as a drop-in for 1.3 | the 1.3 sources, synthesized for 120 MHz | `make fast` | `build/fast` | `signoff/piave_sync_fast.toml` | in progress |

The states of 1.0 to 2.0 are those of the release 2.0 run.

## Targets

Measured in the release run on a clean clone of commit bb39693 by `make
signoff SIGNOFF_OPTIONS="-j 7 --record"`, which builds all five layouts and
their views, runs the project's own scripts and the five sign-off runs
(records in [runs/](runs/runs.rst)). The 1.3 figures are those of its own
release run, which this run reproduced on the unchanged 1.3 layout.

| Target | Limit | Release 2.0 | Release 1.3 | Source |
|---|---|---|---|---|
| outline | 4:3, die area at most 1,520,000 um2 (2.0); 1,854,000 to 1,855,000 um2 (1.x) | 1421.28 x 1065.96 um, 1,515,028 um2, 65.06% starting utilization | 1572.48 x 1179.36 um, 1,854,520 um2 | sign-off goals, floorplan check |
| core clock, slow corner (1.08 V, 125 C), 5% OCV | 9.434 ns | setup slack 1.152 ns, hold slack 0.075 ns (fast corner) | 1.295 ns, 0.075 ns | sign-off slack |
| every mode and corner | no negative slack | met in `func` and `shift` at slow, typical and fast | met | sign-off slack |
| static IR drop per rail | 3% | 0.0345%, at the restated feed points | 0.029% | sign-off ir |
| core clock insertion delay | 2.7 ns | 1.567 ns (slow), 1.007 (typical), 0.675 (fast) | 1.574, 1.014, 0.680 | `scripts/clock_arrivals.tcl` |
| mean core clock arrival, common band | slow 1.25 to 1.55 ns, typical 0.80 to 1.00, fast 0.53 to 0.67 | 1.434 ns, 0.919, 0.614, with one trunk buffer | 1.414, 0.908, 0.609 | `scripts/clock_arrivals.tcl` |
| core clock skew, registers and SRAM clock pins | 0.6 ns | 0.253 ns (slow), 0.170, 0.116 | 0.320, 0.204, 0.133 | `scripts/clock_arrivals.tcl` |
| port registers from the mean arrival | 0.25 ns | 0.046 ns (slow), 0.036, 0.026 | 0.066, 0.045, 0.029 | `scripts/clock_arrivals.tcl` |
| carrier loop round trip | 8 cycles | 4 | 4 | `scripts/latency.tcl` |
| input port to interpolator output | 14 cycles | 6 | 6 | `scripts/latency.tcl` |
| stage balance, S1 to S5 | 1.5 ns | 0.230 ns | 0.341 ns | `scripts/stage_balance.tcl` |
| loads on each `mu` and strobe register | 24 | 15 (no copy needed) | 15 | `scripts/clone_loads.tcl` |
| region densities after global placement | within 5 points of the average | channel 52.9%, west region 59.2%, average 57.2% | not assigned | floorplan check |
| macro origins on the site grid from the core origin | every SRAM | 1,120 and 2,051 sites | west column half a site off (1.0 outline) | floorplan check |
| standard cells | at most 52,000 | 25,790 synthesized, 29,748 placed, 854 of them spares and ties | 25,790, 29,706, 792 | synthesis, sign-off size and placement |
| power, typical corner, workload | reported | 11.238 mW | 11.229 mW | sign-off power |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS matched, 0 antenna, 0 router violations | clean | sign-off |
| equivalence, RTL to layout | complete proof | synthesized netlist proved against the 1.3 RTL, final netlist against it; the direct RTL check leaves 350 of 10,986 points to random cycles | 345 of 10,986 | `make meco_equiv_synth`, sign-off equiv and rtl |
| scan shift through every chain | all 9 | 27 of 27 patterns pass | 27 of 27 | `scripts/scan_shift.sh` |
| no unknown control output after reset | none | 13 of 13 | 13 of 13 | `scripts/four_state.sh` |
| reset-domain crossings outside the listed ones | none | none (5 of 5 checks pass) | none | `scripts/reset_crossings.tcl` |
| cycles per accepted input sample | 2.0 | 2.000 | 2.000 | bench workload |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off mutants |
| lines and branches covered | 90% | 99.1%, 99.0% | 99.1%, 99.0% | sign-off coverage |
| spare pins with router access | every pin | 2,047 of 2,047 | 553 of 576 spares reachable (1.2 set) | `scripts/spare_inventory.tcl` |
| spare clock source in reach | every cluster | 23 of 23, each spare clock gate on an ungated `clk` leaf | 6 ungated leaves with room (R43) | `scripts/spare_inventory.tcl` |
| spare tie nets on Metal1 and Metal2 | every tie net | 297 of 302 (open, `tb/pending`) | not planned; 1.3 ordered nine masks | `scripts/spare_inventory.tcl` |
| hand-off views | all modes and corners | view checks pass; views within 2 ps of the flat layout at every port | within 3 ps | `make compact_views` |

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
17 steps in 845 s on a clean clone of 88eee28. `make signoff` runs outside
CI. It rebuilds releases 1.0 to 2.0 from the checkout to GDS and runs the
checks in its column, with the derivative's part beside the 1.x releases.

| Release | `make ci` | `make signoff` |
|---|---|---|
| 1.0 | the sign-off command's lock, design, bench, coverage and mutant checks, the unit benches, synthesis, the reset-domain crossing check, the layout through global placement and scan stitching, the equivalence check of that netlist against the RTL, the early sign-off on the placed DEF, the floorplan check with its two bad cases | the reset-domain crossing check, the proof of the synthesized netlist, the long bench runs, the views, the scan shift and four-state runs, the whole sign-off |
| 1.1 | lock, design, bench, coverage and mutants for the ECO's configuration on the patched copy | the ECO, its crossing check, proof and long bench runs, its own cases, the paths into the changed registers before and after, the comparison of its views with 1.0's, its scan shift and four-state runs, its sign-off |
| 1.2 | lock, design and bench of the spare cells' configuration | the inventory's cases, the comparison of the views with 1.1's, the scan shift and four-state runs, the sign-off, the spares' leakage in sign-off's power report; the ECO's proof, bench and crossing checks stand for 1.2 |
| 1.3 | lock, design, bench, coverage and mutants for the metal-only change's configuration on its own copy | its crossing check, proof and long bench runs, the paths into the touched registers before and after, the comparison of its views with 1.2's, its scan shift and four-state runs, its sign-off |
| 2.0 | lock, design and bench, the layout through scan stitching with the floorplan check and its four bad cases, the early sign-off, the proof of its placed netlist | the floorplan check and cases, the crossing check, the proof, the views, the scan shift and four-state runs, the spare inventory and cases, the sign-off |

The layout ECO, the spare cells, the metal-only change and the derivative's
routed layout stay outside CI. `SIGNOFF_OPTIONS` passes options such as
`-j 7 --record` to the sign-off command, and the derivative's output is kept
in `build/compact_signoff.log` and shown at the end.

`make` builds releases 1.0 to 2.0 in the order of the table, each to GDS
with its measurements and hand-off views (GDS, netlist, LEF abstract, SDC
for each mode, and SPEF and Liberty for each corner), and then checks the
views. The views stand in `build/views` for 1.0 and in `views` under the
build folder of each later release. Along the way it synthesizes the netlist
and the ECO's patched copy, and it builds the spare inventory of 1.2, the
net query, inventory and mask list of 1.3, and the spare inventory of 2.0.
`make bench`, `make eco_bench` and `make meco_bench` run the testbench on
1.0, 1.1 and 1.3, and `make unit` the unit benches, all in the simulator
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
