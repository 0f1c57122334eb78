# Piave-SYNC

Piave-SYNC is the 8-VSB synchronization front end of an ATSC demodulator. It
removes the carrier offset from the down-converter's 10-bit I/Q samples,
resamples them to two samples per symbol with a cubic Farrow interpolator,
finds segment and field sync, and passes a marked 12-bit stream, one segment
late, to the equalizer. It is hardened flat as `piave_sync`
on IHP SG13G2 at 106 MHz, with four 1024 x 32 SRAMs, as a fast grade at
120 MHz, as a low-power build and as a derivative with two 1024 x 64 SRAMs.

![Routed layout of release 5.0, the two-SRAM derivative](runs/layout_two_sram.png)

This is release 5.0, the two-SRAM derivative for a chip whose memory set and
memory test take 1024 x 64 instances. It is the release 4.0 build with the
segment-sync integrals of both sample phases in one
`RM_IHPSG13_1P_1024x64_c2_bm_bist` and the output delay's I and Q words in
the other, on an outline of its own (1542.24 x 1156.68 um), so it is not a
drop-in for 1.3. Only the macros' contents and access cycles change. The
patches are built to leave every port, register, reset value and latency in
cycles as in 1.3 and 4.0, which the locked bench, a run that resets the core
inside every segment-sync access pair, the carry run of 4.0 and three
schedule assertions show; the changed RTL is not proved equal to 4.0 at the
ports. It draws 9.514 mW on the workload (see the
[integration notes](doc/integration.rst), section Taking release 5.0, and
the [run record](runs/two_sram.rst)). The
[release notes](doc/release_notes.rst) describe every release.

## Releases

Each release stays buildable from this checkout, and
[Building and testing](doc/building.rst) gives each release's sources, build
folder and sign-off configuration. The states of all eight are those of
the release 5.0 run on a clean clone of 51bfd6b
([release runs](runs/release.rst)).

| Release | Commit | What it is | Make target | State |
|---|---|---|---|---|
| 1.0 | 1dec824 | the block as first hardened | `make layout views` | `SIGNOFF PASS` |
| 1.1 | dc21c3a | the `FIELD_TIMEOUT` register, a functional ECO on the 1.0 layout | `make eco` | `SIGNOFF PASS` |
| 1.2 | 392c619 | spare cells added to the 1.1 layout | `make spares` | `SIGNOFF PASS` |
| 1.3 | 15e27a2 | bit 6 of `STATUS`, `lock_timed_out`, made from the 1.2 spares in metal alone | `make meco` | `SIGNOFF PASS` |
| 2.0 | bb39693 | compact derivative, the 1.3 function on a smaller outline | `make compact` | `SIGNOFF PASS`, one spare-plan item open |
| 3.0 | 0b55cdd | fast grade, the 1.3 function at 120 MHz as a drop-in for 1.3 | `make fast` | `SIGNOFF PASS`, one spare-plan item open |
| 4.0 | 7c90c8b | low-power build, the 1.3 function at 106 MHz in at most 10.1 mW as a drop-in for 1.3 | `make low_power` | `SIGNOFF PASS`, one spare-plan item open |
| 5.0 | 51bfd6b | two-SRAM derivative, the 4.0 build with two 1024 x 64 SRAMs on its own outline | `make two_sram` | `SIGNOFF PASS`, one spare-plan item open |

## Targets

The 5.0 figures were measured in the derivative's development run
([run record](runs/two_sram.rst)) and hold for the release run on a clean
clone of 51bfd6b, which rebuilt the same final layout and sign-off row; the
4.0 figures come from its release run. The
release notes give the full table with the source of each figure.

| Target | Limit | Release 5.0 | Release 4.0 |
|---|---|---|---|
| die area | 5.0: at most 1,790,000 um2 | 1,783,879 um2 | 1,854,520 um2 |
| power, typical corner, workload | 10.1 mW | 9.514 mW | 9.462 mW |
| SRAM power, workload | reported | 1.010 mW | 1.008 mW |
| core clock, slow corner, 5% OCV | 9.434 ns, setup slack at least 0.30 ns | setup slack 1.258 ns | 1.096 ns |
| hold, fast corner | no negative slack | 0.073 ns | 0.085 ns |
| core clock insertion delay, slow | 2.7 ns | 1.651 ns | 1.591 ns |
| core clock skew, slow | 0.6 ns | 0.245 ns | 0.281 ns |
| mean clock arrival, slow | 1.25 to 1.55 ns | 1.497 ns | 1.448 ns |
| port registers from the mean arrival, slow | 0.25 ns | 0.036 ns | 0.060 ns |
| carrier loop, input port to interpolator output | 8 and 14 cycles | 4 and 6 | 4 and 6 |
| stage balance, S1 to S5 | 1.5 ns | 0.112 ns | 0.232 ns |
| loads on each `mu` and strobe register | 24 | 18 | 12 |
| static IR drop per rail | 3% | 0.029% | 0.022% |
| standard cells after layout | at most 52,000 | 31,133 | 30,957 |
| DRC, LVS, antennas, routing | clean | clean | clean |
| scan shift, four-state run | every chain, no unknown | 27 of 27, 13 of 13 | 27 of 27, 13 of 13 |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| lines and branches covered | 90% | 99.1%, 98.5% | 99.1%, 98.5% |
| spare tie nets on Metal1 and Metal2 | every tie net | 325 of 328 (open) | 293 of 297 (open) |

## Sign-off state

The release 5.0 run on a clean clone of 51bfd6b with an empty `HOME` ended
`SIGNOFF PASS` for all eight configurations, in `make signoff` with every
own script passing and in `signoff run --release`
([release runs](runs/release.rst)). One item of the spare plan is open in
each of 2.0 to 5.0, so those releases are not signed off in full until it is
closed. These items stay open:

- 5.0: 3 of 328 spare tie nets carry a Metal3 jog (`tb/pending`), and the
  changed RTL is not proved equal to the 4.0 RTL at the ports, because the
  segment-sync macro holds other words on other cycles by design. The
  merged output delay is proved equal to the 4.0 unit, and the netlists are
  proved equal to the changed RTL.
- 4.0: 4 of 297 spare tie nets carry a Metal3 jog (`tb/pending`), and no tool
  on this machine proved the changed RTL equal to the 1.3 RTL at the ports.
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
5.0 to GDS with their hand-off views. CI runs `.ci/run`, which installs what
is missing and calls the test command

    make ci

It runs 40 steps in six lanes side by side, from the sign-off command's
quick checks to each layout through global placement and scan stitching,
and ends with a `N passed, N failed` line (489 s on a clean
clone of 12afe77). `make signoff` runs outside CI. It rebuilds every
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
