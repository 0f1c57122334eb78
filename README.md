# Piave-SYNC

Piave-SYNC is the 8-VSB synchronization front end of an ATSC demodulator. It
removes the carrier offset from the down-converter's 10-bit I/Q samples,
resamples them to two samples per symbol with a cubic Farrow interpolator,
finds segment and field sync, and passes a marked 12-bit stream, one segment
late, to the equalizer. It is hardened flat as `piave_sync` on IHP SG13G2 at
106 MHz, with four 1024 x 32 SRAMs.

![Routed layout](runs/layout.png)

This is release 1.3, the current release, at commit 15e27a2
([doc/release_notes.rst](doc/release_notes.rst)). It adds `lock_timed_out`,
bit 6 of `STATUS`, which tells software that the `FIELD_TIMEOUT` rule ended
field lock and is cleared by writing 1 to bit 4 of `CONTROL`. The bit is made
from spare cells of the routed 1.2 layout in metal and vias alone: every cell
and base layer of 1.2 stays in place, and only Metal1 to Metal5 and Via1 to
Via4 change ([runs/timeout_status.rst](runs/timeout_status.rst)). Release 1.2
added the 24 clusters of spare cells to the routed 1.1 layout
([runs/spare_cells.rst](runs/spare_cells.rst)), and release 1.1 added the
`FIELD_TIMEOUT` register (0x15), which sets the field-lock timeout that 1.0
fixed at 314 position wraps, to the 1.0 layout as a functional ECO
([runs/eco_field_timeout.rst](runs/eco_field_timeout.rst)). The design is
signed off: on a clean clone of that commit, `make signoff` ended
`SIGNOFF PASS` for release 1.0 on its unchanged layout
(`signoff/piave_sync.toml`), for the ECO of 1.1
(`signoff/piave_sync_field_timeout.toml`), for the spare cells of 1.2
(`signoff/piave_sync_spare_cells.toml`) and for the metal-only change of 1.3
(`signoff/piave_sync_timeout_status.toml`), with the project's own scripts
below passing, and `signoff run --release` on the same build ended
`SIGNOFF PASS` with nothing open for all four
([runs/release.rst](runs/release.rst)).

Each release stays buildable from this checkout. Release 1.0 (commit
1dec824): `rtl/`, `model/` and `tb/` are its sources, `make layout views`
builds its layout and views under `build/layout` and `build/views`, and
`signoff/piave_sync.toml` signs them off. Release 1.1 (commit dc21c3a): its
sources are the patches in `eco/field_timeout`, which make applies to a copy
in `build/eco/field_timeout/src`, and `make eco` builds its layout and views
under `build/eco/field_timeout`. Release 1.2 (commit 392c619): `make spares`
adds the spare cells to the 1.1 layout under `build/spare_cells`, and
`signoff/piave_sync_spare_cells.toml` signs it off. Release 1.3: its sources
are the patches in `eco/timeout_status`, which make applies on top of the 1.1
patches to a copy in `build/eco/timeout_status/src`, its gate-level patch is
`eco/timeout_status/connections.tsv`, and `make meco` builds its layout,
views, inventory and mask list under `build/eco/timeout_status`.

## Targets

Measured on the release 1.3 layout in the release run on a clean clone of
commit 15e27a2 by `make signoff SIGNOFF_OPTIONS="-j 10 --record"`, which
builds all four layouts and their views, runs the project's own scripts and
the four sign-off runs (records in [runs/](runs/runs.rst)). The figures of
releases 1.0 to 1.2, which the same run reproduced on their layouts, are in
[doc/release_notes.rst](doc/release_notes.rst).

| Target | Limit | Measured, release 1.3 | Source |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV | 9.434 ns | setup slack 1.295 ns, hold slack 0.075 ns (fast corner) | sign-off slack |
| every mode and corner | no negative slack | met in `func` and `shift` at slow, typical and fast | sign-off slack |
| static IR drop per rail | 3% | 0.029%, at the assumed feed points | sign-off ir |
| core clock insertion delay | 2.7 ns | 1.574 ns (slow), 1.014 (typical), 0.680 (fast) | `scripts/clock_arrivals.tcl` |
| mean core clock arrival, common band | slow 1.25 to 1.55 ns, typical 0.80 to 1.00, fast 0.53 to 0.67 | 1.414 ns, 0.908, 0.609 | `scripts/clock_arrivals.tcl` |
| core clock skew, registers and SRAM clock pins | 0.6 ns | 0.320 ns (slow), 0.204, 0.133 | `scripts/clock_arrivals.tcl` |
| port registers from the mean arrival | 0.25 ns | 0.066 ns (slow), 0.045, 0.029 | `scripts/clock_arrivals.tcl` |
| carrier loop round trip | 8 cycles | 4 | `scripts/latency.tcl` |
| input port to interpolator output | 14 cycles | 6 | `scripts/latency.tcl` |
| stage balance, S1 to S5 | 1.5 ns | 0.341 ns between the fastest and slowest stage | `scripts/stage_balance.tcl` |
| loads on each `mu` and strobe register | 24 | 15 (no copy needed) | `scripts/clone_loads.tcl` |
| outline, frozen at RTL freeze | die area 1,854,000 to 1,855,000 um2, 4:3 | 1572.48 x 1179.36 um die (1,854,520 um2), unchanged by every change | sign-off goals and frozen |
| 1.3 keeps ports, pins, pin order, outline, placement, base layers, netlist, logic and clock tree of 1.2 | no change but the listed cells | 0 changes beyond the 10 listed cells | sign-off frozen |
| 1.3 keeps the frozen metal layers | TopVia1, TopMetal1, TopVia2, TopMetal2 | unchanged; Metal1 to Metal5 and Via1 to Via4 differ, as the mask list shows | sign-off frozen, `make meco_masks` |
| 1.3 size, from the patch's design | 0 cells added, removed, resized or moved, at most 24 nets rerouted | 0, 0, 0, 0, 24 nets rerouted | sign-off frozen and goals |
| 1.3 patch spans | 350 um, the spare set's bound | 290.0 um at most | `make meco_plan` |
| 1.2 spare set size, from its design | 792 cells added, 0 removed, resized or moved, at most 216 nets rerouted | 792 added, 0 removed, resized or moved, 216 nets rerouted | sign-off frozen and goals, 1.2 configuration |
| spare distance bound after 1.3 | 350 um from every register and logic cell to a cluster holding the type | 239.0 um for flops and clock gates, 320.7 um for every gate type | `scripts/spare_inventory.tcl` |
| spare pins reachable under the routed wiring | reported | 553 of 576 spares on 1.2; every pin of the 7 that 1.3 uses | `scripts/spare_inventory.tcl` |
| release 1.1 ECO size, derived from the change's cones | at most 321 cells added, 251 removed, 0 resized or moved, 2,080 nets rerouted | 280 added, 137 removed, 0 resized, 0 moved, 769 nets rerouted | sign-off frozen and goals, 1.1 configuration |
| cycles per accepted input sample | 2.0 | 2.000 | bench workload |
| standard cells | at most 52,000 (twice the first synthesis) | 25,790 synthesized, 29,706 placed, 792 of them spares and ties | synthesis, sign-off size and placement |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS matched, 0 antenna, 0 router violations | sign-off |
| equivalence, RTL to layout | complete proof | synthesized netlist proved against the patched RTL, final netlist with the unused spares against it, `spare_c17_sdfrbp_0` matched to `u_core_regs.lock_timed_out`; the direct RTL check leaves 345 of 10,986 points to random cycles | `make meco_equiv_synth`, sign-off equiv and rtl |
| scan shift through every chain | all 9 | 27 of 27 patterns pass, chain 4 with the new flop (419 flops) | `scripts/scan_shift.sh` |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | sign-off mutants |
| lines and branches covered | 90% | 99.1%, 99.0% by the twelve runs | sign-off coverage |
| no unknown control output after reset | none | 13 of 13 checks pass | `scripts/four_state.sh` |
| reset-domain crossings outside the listed ones | none | none (5 of 5 checks pass) | `scripts/reset_crossings.tcl` |
| field-lock timeout | `FIELD_TIMEOUT` wraps, 314 at reset | lock falls at the 20th wrap at 20, at the 314th at the reset value, and holds past 520 wraps at 0 | bench run `timeout`, long runs `field_timeout`, `timeout_off` |
| timeout status bit | set when the timeout ends the lock, set wins over a clear, kept by `cfg_rst_n` | every case passes, the same-cycle set and clear hit 2 times | bench run `timeout` |
| hand-off views | all modes and corners | view checks pass; views within 3 ps of the flat layout at every port; within 0.001 ns of 1.2 | `make meco_views` |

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

It runs the sign-off command's lock, design, bench, coverage and mutant
checks for release 1.0, for the ECO's configuration on the patched copy and
for the metal-only change's configuration on its own copy, the lock, design
and bench checks of the spare cells' configuration, the unit
benches, synthesis, the reset-domain crossing check, the layout
through global placement and scan stitching, the equivalence check of that
netlist against the RTL, the early sign-off on the placed DEF, and the
floorplan check with its two bad cases, and ends with a `N passed, N failed`
line. The layout ECO, the spare cells and the metal-only change stay
outside CI.

`make` rebuilds the synthesized netlist, the 1.0 layout to GDS and its
hand-off views in `build/views` (GDS, netlist, LEF abstract, SDC for each
mode, and SPEF and Liberty for each corner), then the ECO: the patched copy,
its synthesis, the change on the 1.0 layout, its GDS, measurements and views
in `build/eco/field_timeout/views`, then the spare cells on the ECO's layout
with their GDS, measurements, views and inventory in `build/spare_cells`,
then the metal-only change on the spares' layout with its net query, GDS,
measurements, views, inventory and mask list in `build/eco/timeout_status`,
and checks the views. `make signoff` adds,
for each level, the reset-domain crossing check, the proof of the synthesized
netlist, the long bench runs, the scan shift and four-state runs and the
whole sign-off, for the ECO its own cases, the paths into the changed
registers before and after and the comparison of its views with 1.0's, and
for the spare cells the inventory's cases, the comparison of their views with
1.1's and the spares' leakage in sign-off's power report, and for the
metal-only change its crossing check, proof, long bench runs, the paths into
the touched registers before and after, the comparison of its views with
1.2's, its scan shift and four-state runs and its sign-off.
`make bench`, `make eco_bench` and `make meco_bench` run the testbench on
1.0, 1.1 and 1.3, and
`make unit` the unit benches, all in the simulator named in
[tools/README.rst](tools/README.rst). Put `build/` where you like; it is never
committed.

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
| surviving mutants | release 1.0: mutants 4, 29 and 91; releases 1.1 to 1.3: mutants 5 and 91, the same timing-loop clamp bit and segment-sync flag as 1.0's 4 and 91. No input can show them. Of 15 mutants of the 1.3 flag made by hand, the two that drop the segment-lock or field-sync term of its set condition survive, since no wrap can meet either event; the reasons are in [runs/mutants.rst](runs/mutants.rst) |
| direct RTL proof | the sign-off `rtl` check leaves 345 of 10,986 compare points of 1.3 (340 of 10,983 of 1.1, 345 of 10,956 of 1.0), radix-4 multipliers and compressor-tree population counts, to 20,000 random cycles; the proof through the synthesized netlist is complete ([runs/signoff.rst](runs/signoff.rst)) |
| the register's longest cases | the twelve runs of the patched bench hold the register's run `timeout`; 0 past 520 wraps and the reset value of 314 wraps would take them past sign-off's 40 s budget and run only in `make eco_bench_long` and `make meco_bench_long`, in the team's simulator |
| timeout and loss of segment lock in one cycle | the interface gives the outcome (the flag is not set), but segment lock changes only a few cycles after a wrap, so the bench cannot drive it and only the proofs cover it |
| spare pins under the routed wiring | 23 output pins of the 1.2 spares have no access point, so 553 of 576 spares can be used without moving a wire; over reachable spares a mux lies up to 390.0 um from a logic cell, beyond the bound |
| clock leaves for spare flops | only 6 leaves of the ungated `clk` tree have room, the farthest 568.6 um from a cluster's centre; the 150 um clock reach of the 1.2 plan holds only for leaves behind clock gates ([doc/design_review.rst](doc/design_review.rst), R43) |
| spare distance bound | assumes that a fix's loads lie together; the channel holds 48% of the registers and a third of the spare flops |
| same-cycle field sync and wrap | the interface gives the outcome, but a field sync acts a cycle after a sample and samples are at least four cycles apart, so the case cannot be driven at the ports |
| feed points | the IR figure assumes the chip's TopMetal2 straps cross every 302.4 um, as the integration notes state |
| neighbours' clock trees | the down-converter and the equalizer must be built to the same mean-arrival bands; the integration notes give the rule, and this project cannot check it |
| core reset met by an access | the `reset_access` run shows the rule in zero-delay simulation; an access performed inside the last period before `rst_n` falls, which the rule allows, does not occur there |
| arrival estimate before routing | the clock tree stage judges the band on the placement estimate less an excess taken from one layout (0.12 to 0.17 ns), which moved by up to 0.06 ns between layouts; the routed check decides |
