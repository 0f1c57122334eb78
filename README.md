# Piave-SYNC

Piave-SYNC is the 8-VSB synchronization front end of an ATSC demodulator. It
removes the carrier offset from the down-converter's 10-bit I/Q samples,
resamples them to two samples per symbol with a cubic Farrow interpolator,
finds segment and field sync, and passes a marked 12-bit stream, one segment
late, to the equalizer. It is hardened flat as `piave_sync` on IHP SG13G2 at
106 MHz, with four 1024 x 32 SRAMs.

![Routed layout](runs/layout.png)

This is release 1.0, commit 1dec824
([doc/release_notes.rst](doc/release_notes.rst)). The design is signed off:
on a clean clone of that commit, `make signoff` ended `SIGNOFF PASS` on the
locked limits with the project's own scripts below passing, and
`signoff run signoff/piave_sync.toml --release` on the same build ended
`SIGNOFF PASS` with nothing open ([runs/release.rst](runs/release.rst)).

## Targets

Measured in the release run on a clean clone of commit 1dec824 by `make
signoff SIGNOFF_OPTIONS="-j 10 --record"`, which builds the layout and the
views, runs the project's own scripts and the whole sign-off run (records in
[runs/](runs/runs.rst)). The run on commit add3f6a gave the same figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core clock, slow corner (1.08 V, 125 C), 5% OCV | 9.434 ns | setup slack 1.295 ns, hold slack 0.074 ns (fast corner) | sign-off slack |
| every mode and corner | no negative slack | met in `func` and `shift` at slow, typical and fast | sign-off slack |
| static IR drop per rail | 3% | 0.029%, at the assumed feed points | sign-off ir |
| core clock insertion delay | 2.7 ns | 1.559 ns (slow), 1.005 (typical), 0.673 (fast) | `scripts/clock_arrivals.tcl` |
| mean core clock arrival, common band | slow 1.25 to 1.55 ns, typical 0.80 to 1.00, fast 0.53 to 0.67 | 1.407 ns, 0.904, 0.606 | `scripts/clock_arrivals.tcl` |
| core clock skew, registers and SRAM clock pins | 0.6 ns | 0.310 ns (slow), 0.198, 0.128 | `scripts/clock_arrivals.tcl` |
| port registers from the mean arrival | 0.25 ns | 0.069 ns (slow), 0.047, 0.030 | `scripts/clock_arrivals.tcl` |
| carrier loop round trip | 8 cycles | 4 | `scripts/latency.tcl` |
| input port to interpolator output | 14 cycles | 6 | `scripts/latency.tcl` |
| stage balance, S1 to S5 | 1.5 ns | 0.346 ns between the fastest and slowest stage | `scripts/stage_balance.tcl` |
| loads on each `mu` and strobe register | 24 | 15 (no copy needed) | `scripts/clone_loads.tcl` |
| starting utilization | 53% | 52.93% on the frozen core | floorplan stage, `scripts/check_floorplan.tcl` |
| outline, frozen at RTL freeze | die area 1,854,000 to 1,855,000 um2, 4:3 | 1572.48 x 1179.36 um die (1,854,520 um2), 1552.32 x 1164.24 um core | sign-off goals, `scripts/check_floorplan.tcl` |
| cycles per accepted input sample | 2.0 | 2.000 | bench workload |
| standard cells | at most 52,000 (twice the first synthesis) | 25,664 synthesized, 28,771 placed | synthesis, sign-off size and placement |
| DRC, LVS, antennas, routing | clean | 0 markers, LVS matched, 0 antenna, 0 router violations | sign-off |
| equivalence, RTL to layout | complete proof | synthesized netlist proved against the RTL, final netlist against it; the direct RTL check leaves 345 of 10,956 points to random cycles | `make equiv_synth`, sign-off equiv and rtl |
| scan shift through every chain | all 9 | 27 of 27 patterns pass | `scripts/scan_shift.sh` |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | sign-off mutants |
| lines and branches covered | 90% | 98.9%, 98.8% | sign-off coverage |
| no unknown control output after reset | none | 13 of 13 checks pass | `scripts/four_state.sh` |
| reset-domain crossings outside the listed ones | none | none (5 of 5 checks pass) | `scripts/reset_crossings.tcl` |
| field-lock timeout | 314 segments | lock falls at the 314th position wrap | bench run `field_timeout` |
| hand-off views | all modes and corners | 11, 12 and 12 view checks pass; views within 3 ps of the flat layout at every port | `make views` |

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
checks, the unit benches, synthesis, the reset-domain crossing check, the
layout through global placement and scan stitching, the equivalence check of
that netlist against the RTL, the early sign-off on the placed DEF, and the
floorplan check with its two bad cases, and ends with a `N passed, N failed`
line. `make` rebuilds the synthesized netlist, the layout to GDS and the
hand-off views in `build/views` (GDS, netlist, LEF abstract, SDC for each
mode, and SPEF and Liberty for each corner), and checks the views.
`make signoff` adds the reset-domain crossing check, the proof of the
synthesized netlist, the field-lock timeout run, the scan shift and
four-state runs and the whole sign-off. `make bench` runs the testbench and
`make unit` the unit benches, both in the simulator named in
[tools/README.rst](tools/README.rst). Put `build/` where you like; it is never
committed.

## Tools

You need:

- the sign-off command `signoff`, whose verdict is the project's sign-off
- the synthesis tool, the router, the simulators and the equivalence checker
  listed in [tools/README.rst](tools/README.rst), with the tool that runs
  each step and its version
- OpenROAD, for the layout picture, and KLayout, for the GDS merge
- the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2` and the OpenROAD flow
  platform in `$FLOW_HOME/platforms/ihp-sg13g2`
- GNU make, Tcl 8.6, Python 3 and bc

## Documents

The specification, the interface, the floorplan, the integration notes, the
design review and the release notes are in [doc/](doc/index.rst). The runs that decided
something are recorded in [runs/](runs/runs.rst).

## Open items

| Item | State |
|---|---|
| mutants 4, 29 and 91 | survive, and no input can show them; the reasons are in [runs/mutants.rst](runs/mutants.rst) |
| direct RTL proof | the sign-off `rtl` check leaves 345 of 10,956 compare points (radix-4 multipliers and compressor-tree population counts) to 20,000 random cycles; the proof through the synthesized netlist is complete ([runs/signoff.rst](runs/signoff.rst)) |
| feed points | the IR figure assumes the chip's TopMetal2 straps cross every 302.4 um, as the integration notes state |
| neighbours' clock trees | the down-converter and the equalizer must be built to the same mean-arrival bands; the integration notes give the rule, and this project cannot check it |
| core reset met by an access | the `reset_access` run shows the rule in zero-delay simulation; an access performed inside the last period before `rst_n` falls, which the rule allows, does not occur there |
| arrival estimate before routing | the clock tree stage judges the band on the placement estimate less an excess taken from one layout (0.12 to 0.17 ns), which moved by up to 0.06 ns between layouts; the routed check decides |
