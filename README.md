# Piave-SYNC

Piave-SYNC is the 8-VSB synchronization front end of an ATSC demodulator. It
removes the carrier offset from the down-converter's 10-bit I/Q samples,
resamples them to two samples per symbol with a cubic Farrow interpolator,
finds segment and field sync, and passes a marked 12-bit stream, one segment
late, to the equalizer. It is hardened flat as `piave_sync`
on IHP SG13G2 at 106 MHz, with four 1024 x 32 SRAMs, as a fast grade at
120 MHz, as a low-power build and as a derivative with two 1024 x 64 SRAMs.

![Routed layout of release 5.1, the two-SRAM derivative with the corrections](runs/layout_corrections.png)

This is release 5.1, release 5.0 with three faults at its ports mended. The
field-sync correlator matches ATSC A/53's PN511 and PN63, `TIMING_GAIN`
resets to 0x0082, at which the timing loop settles, and a read that a
configuration reset meets returns the value read. Each mend has a test that
fails on the 5.0 RTL and passes on 5.1. The release keeps the 5.0 outline
(1542.24 x 1156.68 um), pins and supply straps, and its LEF abstract equals
5.0's, so it takes the place of 5.0. Release 5.0 is the release 4.0 build,
for a chip whose memory set takes 1024 x 64 instances, with the
segment-sync integrals of both sample phases in one
`RM_IHPSG13_1P_1024x64_c2_bm_bist` and the output delay's I and Q words in
the other. Release 5.1 draws 9.501 mW on the workload (see the
[integration notes](doc/integration.rst), section Taking release 5.1, and
the [run record](runs/corrections.rst)). Releases 1.0 to 5.0 keep the three
faults, and the [release notes](doc/release_notes.rst) describe every
release.

## Releases

Each release stays buildable from this checkout, and
[Building and testing](doc/building.rst) gives each release's sources, build
folder and sign-off configuration. The states of all nine are those of
the release 5.1 run on a clean clone of c9a2038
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
| 5.1 | c9a2038 | release 5.0 with the field-sync sequences, the timing loop's reset gains and read data under a configuration reset mended | `make corrections` | `SIGNOFF PASS`, one spare-plan item open |

## Targets

The 5.1 figures were measured in the release's development run
([run record](runs/corrections.rst)) and hold for the release run on a clean
clone of c9a2038, which rebuilt the same final layout and sign-off row; the
5.0 figures come from its release run. The release notes give the full table with the source of each figure.

| Target | Limit | Release 5.1 | Release 5.0 |
|---|---|---|---|
| die area | 5.0: at most 1,790,000 um2 | 1,783,879 um2, abstract equal to 5.0's | 1,783,879 um2 |
| power, typical corner, workload | 10.1 mW | 9.501 mW | 9.514 mW |
| SRAM power, workload | reported | 1.010 mW | 1.010 mW |
| core clock, slow corner, 5% OCV | 9.434 ns, setup slack at least 0.30 ns | setup slack 1.279 ns | 1.258 ns |
| hold, fast corner | no negative slack | 0.073 ns | 0.073 ns |
| core clock insertion delay, slow | 2.7 ns | 1.620 ns | 1.651 ns |
| core clock skew, slow | 0.6 ns | 0.276 ns | 0.245 ns |
| mean clock arrival, slow | 1.25 to 1.55 ns | 1.471 ns | 1.497 ns |
| port registers from the mean arrival, slow | 0.25 ns | 0.052 ns | 0.036 ns |
| carrier loop, input port to interpolator output | 8 and 14 cycles | 4 and 6 | 4 and 6 |
| stage balance, S1 to S5 | 1.5 ns | 0.116 ns | 0.112 ns |
| loads on each `mu` and strobe register | 24 | 13 | 18 |
| static IR drop per rail | 3% | 0.022% | 0.029% |
| standard cells after layout | at most 52,000 | 31,104 | 31,133 |
| DRC, LVS, antennas, routing | clean | clean | clean |
| scan shift, four-state run | every chain, no unknown | 27 of 27, 13 of 13 | 27 of 27, 13 of 13 |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| lines and branches covered | 90% | 99.1%, 98.5% | 99.1%, 98.5% |
| field sync on ATSC A/53's sequences, timing loop at its reset gains, read data under `cfg_rst_n` | the interface and specification | tests pass | each test fails |
| spare tie nets on Metal1 and Metal2 | every tie net | 304 of 311 (open) | 325 of 328 (open) |

## Sign-off state

The release 5.1 run on a clean clone of c9a2038 with an empty `HOME` ended
`SIGNOFF PASS` for all nine configurations, in `make signoff` with every
own script passing and in `signoff run --release`
([release runs](runs/release.rst)). One item of the spare plan is open in
each of 2.0 to 5.1, so those releases are not signed off in full until it is
closed. These items stay open:

- 5.1: 7 of 311 spare tie nets carry a Metal3 jog (`tb/pending`). A read
  that the core performs as `rst_n` falls can be acknowledged with the word
  that the previous read left, which the interface allows and no test
  covers. The timing loop's figures come from RTL runs at 53 Msps with 48
  LSB per unit level and hold at that level only; its bounds rest on 512
  runs with their own data and stream starts, and the slips from 30 ppm on
  rest on one run per offset. The items of 5.0 on the proof against 4.0 hold for
  5.1.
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
5.1 to GDS with their hand-off views. CI runs `.ci/run`, which installs what
is missing and calls the test command

    make ci

It runs 56 steps in seven lanes side by side, from the sign-off command's
quick checks, coverage and mutants to each layout through global placement
and scan stitching, and ends with a `N passed, N failed` line (819 s on a
clean clone of 41c9d27). `make signoff` runs outside CI. It rebuilds every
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
