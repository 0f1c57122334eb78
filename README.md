# Piave-SYNC

Piave-SYNC is the 8-VSB synchronization front end of an ATSC demodulator. It
removes the carrier offset from the down-converter's 10-bit I/Q samples,
resamples them to two samples per symbol with a cubic Farrow interpolator,
finds segment and field sync, and passes a marked 12-bit stream, one segment
late, to the equalizer. It is hardened flat as `piave_sync` on IHP SG13G2 at
106 MHz, with four 1024 x 32 SRAMs, as a fast grade at 120 MHz and as a
low-power build.

![Routed layout of release 4.0, the low-power build](runs/layout.png)

This is release 4.0, commit 7c90c8b, the low-power build for a chip
whose budget for this block is 10.1 mW on the workload. It is the release 1.3
function at 106 MHz, the same at every port and register on every cycle, on
the 1.3 outline, pins and supply straps, so it drops into the place of 1.3.
It draws 9.462 mW on the workload against 11.229 mW for 1.3, because
registers that rarely change sit behind clock gates of their own, every
register is a scan flop without a complement output, and the clock tree uses
smaller buffers (see the [integration notes](doc/integration.rst), section
Taking release 4.0, and the [run record](runs/low_power.rst)). The
[release notes](doc/release_notes.rst) describe every release.

## Releases

Each release stays buildable from this checkout. The states are those of the
release 4.0 run, and [Building and testing](doc/building.rst) gives each
release's sources, build folder and sign-off configuration.

| Release | Commit | What it is | Make target | State |
|---|---|---|---|---|
| 1.0 | 1dec824 | the block as first hardened | `make layout views` | `SIGNOFF PASS` |
| 1.1 | dc21c3a | the `FIELD_TIMEOUT` register, a functional ECO on the 1.0 layout | `make eco` | `SIGNOFF PASS` |
| 1.2 | 392c619 | spare cells added to the 1.1 layout | `make spares` | `SIGNOFF PASS` |
| 1.3 | 15e27a2 | bit 6 of `STATUS`, `lock_timed_out`, made from the 1.2 spares in metal alone | `make meco` | `SIGNOFF PASS` |
| 2.0 | bb39693 | compact derivative, the 1.3 function on a smaller outline | `make compact` | `SIGNOFF PASS`, one spare-plan item open |
| 3.0 | 0b55cdd | fast grade, the 1.3 function at 120 MHz as a drop-in for 1.3 | `make fast` | `SIGNOFF PASS`, one spare-plan item open |
| 4.0 | 7c90c8b | low-power build, the 1.3 function at 106 MHz in at most 10.1 mW as a drop-in for 1.3 | `make low_power` | `SIGNOFF PASS`, one spare-plan item open |

## Targets

The figures come from the release run of `make signoff` on a clean clone of
commit 7c90c8b, which built the DEF of the build's run
([run record](runs/low_power.rst)). The 1.3 figures are those of its own
release run, which this run reproduced. The release notes give the full table with the source of
each figure, and the targets of the other releases.

| Target | Limit | Release 4.0 | Release 1.3 |
|---|---|---|---|
| power, typical corner, workload | 10.1 mW (4.0) | 9.462 mW | 11.229 mW |
| core clock, slow corner, 5% OCV | 9.434 ns, setup slack at least 0.30 ns (4.0) | setup slack 1.096 ns | 1.295 ns |
| hold, fast corner | no negative slack | 0.085 ns | 0.075 ns |
| core clock insertion delay, slow | 2.7 ns | 1.591 ns | 1.574 ns |
| core clock skew, slow | 0.6 ns | 0.281 ns | 0.320 ns |
| mean clock arrival, slow | 1.25 to 1.55 ns | 1.448 ns | 1.414 ns |
| port registers from the mean arrival, slow | 0.25 ns | 0.060 ns | 0.066 ns |
| carrier loop, input port to interpolator output | 8 and 14 cycles | 4 and 6 | 4 and 6 |
| stage balance, S1 to S5 | 1.5 ns | 0.232 ns | 0.341 ns |
| loads on each `mu` and strobe register | 24 | 12 | 15 |
| static IR drop per rail | 3% | 0.022% | 0.029% |
| die area | 1,854,000 to 1,855,000 um2 | 1,854,520 um2 | 1,854,520 um2 |
| standard cells after layout | at most 52,000 | 30,957 | 29,706 |
| DRC, LVS, antennas, routing | clean | clean | clean |
| scan shift, four-state run | every chain, no unknown | 27 of 27, 13 of 13 | 27 of 27, 13 of 13 |
| mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| lines and branches covered | 90% | 99.1%, 98.5% | 99.1%, 99.0% |
| spare tie nets on Metal1 and Metal2 | every tie net | 293 of 297 (open) | not planned |

## Sign-off state

On a clean clone of commit 7c90c8b, `make signoff` ended `SIGNOFF PASS` for
the low-power build and for releases 1.0 to 3.0 on their unchanged layouts,
with the project's own scripts passing, and `signoff run --release` on the
same build ended `SIGNOFF PASS` for all seven. One item of the spare
plan is open in each of 2.0, 3.0 and 4.0, so those releases are not signed
off in full until it is closed. These items stay open:

- 4.0: 4 of 297 spare tie nets carry a Metal3 jog (`tb/pending`), and no tool
  on this machine proved the changed RTL equal to the 1.3 RTL at the ports.
  The locked bench, the timing step's assertion and the carry run carry the
  function, and the netlist is proved equal to the changed RTL.
- 3.0: 6 of 299 spare tie nets carry a Metal3 jog (`tb/pending`), and the
  SRAM reads still set the grade at 0.281 ns.
- 2.0: 5 of 302 spare tie nets carry a Metal3 jog (`tb/pending`).
- Every release: compare points that the direct RTL check leaves to random
  cycles, surviving mutants, cases that the ports cannot drive, and the
  chip's feed points and neighbours' clock trees, which this block cannot
  check.

The [release notes](doc/release_notes.rst) list each item, with its cause,
under its release.

## Building and testing

Point `PDK_ROOT` at the folder that holds `ihp-sg13g2` and `FLOW_HOME` at the
flow folder that holds `platforms/ihp-sg13g2`. `make` builds releases 1.0 to
4.0 to GDS with their hand-off views. CI runs `.ci/run`, which installs what
is missing and calls the test command

    make ci

It runs 32 steps in five lanes side by side, from the sign-off command's
quick checks to each layout through global placement and scan stitching,
and ends with a `N passed, N failed` line (666 s on a clean clone of
8372636). `make signoff` runs outside CI. It rebuilds every
release from the checkout to GDS and runs the sign-off command and the
project's own scripts on each. Building and testing lists every step.

## Tools

You need the sign-off command `signoff`, whose verdict is the project's
sign-off, and the synthesis tool, router, simulators and equivalence checker
listed with their versions in [tools/](tools/README.rst). You also need
OpenROAD for the layout picture, KLayout for the GDS merge and the mask
comparison, the IHP SG13G2 PDK in `$PDK_ROOT/ihp-sg13g2`, the OpenROAD flow
platform in `$FLOW_HOME/platforms/ihp-sg13g2`, and GNU make, patch, Tcl 8.6,
Python 3 and bc.

## Documents

The specification, interface, floorplan, integration notes, design review,
release notes and build guide are in [doc/](doc/index.rst). The runs that
decided something are recorded in [runs/](runs/runs.rst).
