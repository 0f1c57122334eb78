Release runs
============

Release 5.1 run
---------------

Release 5.1 was rebuilt on a clean clone of commit c9a2038 beside the locked
limits, with an empty ``HOME``. The clone ran ``make signoff
SIGNOFF_OPTIONS="-j 5 --record"``, which now builds release 5.1 beside the
two derivatives, the grade, the low-power build and 5.0, and at the end
compares the 5.1 abstract with the 5.0 abstract as well as those of 3.0 and
4.0 with 1.3's. It ended with all nine verdicts SIGNOFF PASS, every own
script passing and the three abstracts equal, in 112 minutes (20:31 to
22:24 by the machine's clock). The final DEFs of 1.0 to 5.0 have the MD5
sums of their releases (``d09770fa``, ``12bed9a4``, ``e952a330``,
``85c3c6bd``, ``25289b29``, ``261627dd``, ``5e75cf67`` and ``baa24c87``), and
the recorded figures in ``runs/signoff.csv`` were written again unchanged.

The part of 5.1, from its synthesis to the last of its tests, ran from 20:33
to 21:22. Its final DEF has the MD5 ``1db213bc``, that of the development run
of :doc:`corrections`, so every figure of that record holds for this run:
26,906 cells at synthesis, 9.501 mW on the workload, setup slack 1.279 ns
and hold slack 0.073 ns. Every step of the 5.0 sign-off passed on it, and so
did the tests of the three mends: the locked testbench failed 10 of its 12
runs on the 5.0 RTL, both timing loop runs passed on 5.1 and failed on their
phase check on the 5.0 RTL, the 46 figure runs matched the model, and the
read run passed on 5.1 with two seeds while its read-data check fired 44
times on the 5.0 RTL. The spare inventory passed with the release's one open
item:

.. code-block:: text

   OPEN every tie net only on Metal1 and Metal2 (7 off: spare_c06_low_3 on Metal3, spare_c11_low_0 on Metal3, spare_c17_low_1 on Metal3, spare_c22_low_0 on Metal3, spare_c23_low_3 on Metal3, spare_c24_low_8 on Metal3 and 1 more)
   146 passed, 0 failed, 1 open

On the same build, ``signoff run signoff/NAME.toml --release -j 4 --out
build/signoff_release_NAME`` judged the release bars of each configuration
as its verdict came in, at most four side by side, from 21:11 to 22:39.
All nine ended SIGNOFF PASS with nothing open: 30 checks passed for 1.0,
2.0, 3.0, 4.0, 5.0 and 5.1, 31 for 1.1, 1.2 and 1.3, the record check among
them.

.. list-table:: Verdicts of the release 5.1 run
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - ``--release``
     - Final DEF (MD5)
   * - ``piave_sync`` (1.0)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - ``d09770fa``, as released
   * - ``piave_sync_field_timeout`` (1.1)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - ``12bed9a4``, as released
   * - ``piave_sync_spare_cells`` (1.2)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - ``e952a330``, as released
   * - ``piave_sync_timeout_status`` (1.3)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - ``85c3c6bd``, as released
   * - ``piave_sync_compact`` (2.0)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - ``25289b29``, as released
   * - ``piave_sync_fast`` (3.0)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - ``261627dd``, as released
   * - ``piave_sync_low_power`` (4.0)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - ``5e75cf67``, as released
   * - ``piave_sync_two_sram`` (5.0)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - ``baa24c87``, as released
   * - ``piave_sync_corrections`` (5.1)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - ``1db213bc``, that of the development run

CI (``.ci/run``, 52 steps in seven lanes) passed on a clean clone of commit
54a768a, which documents the release and changes no build file, in 1,104 s,
run niced beside the 1.2 and 1.3 parts of this run. Commit 7f94d50, after
this run, changes only how the read run's target on the 5.0 RTL finds its
log, and no design, layout or check output. CI passed on a clean clone of it
in 722 s on an otherwise idle machine.

Release 5.0 run
---------------

Release 5.0 was rebuilt on a clean clone of commit 51bfd6b beside the locked
limits, with an empty ``HOME``. The clone ran ``make signoff
SIGNOFF_OPTIONS="-j 5 --record"``, which builds the 1.0 layout, the ECO of
1.1, the spare cells of 1.2 and the metal-only change of 1.3 one after the
other, and the compact derivative of 2.0, the fast grade of 3.0, the
low-power build of 4.0 and the two-SRAM derivative of 5.0 beside them, each
to GDS with its views, runs the project's own scripts on each, signs each off
with its configuration, and at the end compares the abstracts of 3.0 and 4.0
with the 1.3 abstract. It ended with all eight verdicts SIGNOFF PASS, every
own script passing and both abstracts equal, in 148 minutes (10:41 to
13:09 by the machine's clock). The final DEFs of 1.0 to 4.0 have the MD5
sums of their releases (``d09770fa``, ``12bed9a4``, ``e952a330``,
``85c3c6bd``, ``25289b29``, ``261627dd`` and ``5e75cf67``), and the recorded
figures in ``runs/signoff.csv`` were written again unchanged.

The derivative's part, from its synthesis to its verdict, ended after 51
minutes (10:42 to 11:33). Its final DEF has the MD5 ``baa24c87``, that of the
development run of :doc:`two_sram`, and every figure of that record holds for
this run: 26,897 cells at synthesis, a die of 1,783,879 um\ :sup:`2`,
9.514 mW on the workload, setup slack 1.258 ns and hold slack 0.073 ns.
Its own scripts passed: the floorplan check (43 of 43, with the outline, the
window of 151 steps and the macro origins) and the derivative's three cases,
the clock arrival script on the placed tree and on the final layout (13 of
13 each), latency, stage balance and clone loads, the reset crossings (5 of
5), the proof of the synthesized netlist, the proof of the merged output
delay against the 4.0 unit with its two cases, the long bench runs, the
carry run, the ``pair_reset`` run with its three first-pass cases, three
schedule cases and seven macro-word cases, the view checks (11, 12 and 12
items) and the Liberty views against flat timing (30 of 30), the scan shift
(27 of 27), the four-state run (13 of 13), the spare inventory with its
three cases, and the power tables of its power run. The spare inventory
passed with the derivative's one open item, the tie nets of ``tb/pending``:

.. code-block:: text

   OPEN every tie net only on Metal1 and Metal2 (3 off: spare_c03_low_1 on Metal3, spare_c12_low_2 on Metal3, spare_c14_low_3 on Metal3)
   146 passed, 0 failed, 1 open

On the same build, ``signoff run signoff/NAME.toml --release -j 4 --out
build/signoff_release_NAME`` judged the release bars of each configuration
as its verdict came in, at most five side by side, from 11:24 to 13:33.
All eight ended SIGNOFF PASS with nothing open: 30 checks passed for 1.0,
2.0, 3.0, 4.0 and 5.0, 31 for 1.1, 1.2 and 1.3, the record check among
them.

.. list-table:: Verdicts of the release 5.0 run
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - ``--release``
     - Final DEF (MD5)
   * - ``piave_sync`` (1.0)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - ``d09770fa``, as released
   * - ``piave_sync_field_timeout`` (1.1)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - ``12bed9a4``, as released
   * - ``piave_sync_spare_cells`` (1.2)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - ``e952a330``, as released
   * - ``piave_sync_timeout_status`` (1.3)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - ``85c3c6bd``, as released
   * - ``piave_sync_compact`` (2.0)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - ``25289b29``, as released
   * - ``piave_sync_fast`` (3.0)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - ``261627dd``, as released
   * - ``piave_sync_low_power`` (4.0)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - ``5e75cf67``, as released
   * - ``piave_sync_two_sram`` (5.0)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - ``baa24c87``, that of the development run

CI (``.ci/run``, 40 steps in six lanes) passed on a clean clone of commit
51bfd6b in 673 s, and on a clean clone of 9c3b619, two commits later, which
adds the macro-order trial target and changes no design file, in 749 s,
run beside the 1.3 sign-off of this run, and on a clean clone of 12afe77,
which records this run, in 489 s on an otherwise idle machine.

Release 4.0 run
---------------

Release 4.0 was rebuilt on a clean clone of commit 7c90c8b beside the locked
limits, with an empty ``HOME``. The clone ran ``make signoff
SIGNOFF_OPTIONS="-j 5 --record"``, which builds the 1.0 layout, the ECO of
1.1, the spare cells of 1.2 and the metal-only change of 1.3 one after the
other, and the compact derivative of 2.0, the fast grade of 3.0 and the
low-power build of 4.0 beside them, each to GDS with its views, runs the
project's own scripts on each, signs each off with its configuration, and at
the end compares the abstracts of 3.0 and 4.0 with the 1.3 abstract. It
ended with all seven verdicts SIGNOFF PASS, every own script passing and
both abstracts equal, in 129 minutes (04:43 to 06:53 by the machine's
clock). The final DEFs of 1.0 to 3.0 have the MD5 sums of their releases
(``d09770fa``, ``12bed9a4``, ``e952a330``, ``85c3c6bd``, ``25289b29`` and
``261627dd``), and the recorded figures in ``runs/signoff.csv`` were written
again unchanged.

The low-power build's part, from its synthesis to its verdict, ended after
38 minutes. Its final DEF has the MD5 ``5e75cf67``, that of the
build's run of :doc:`low_power`, and every figure of that record holds for
this run: 9.462 mW on the workload, setup slack 1.096 ns and hold slack
0.085 ns. Its own scripts passed: the area check, the floorplan check (46 of
46) and the build's four cases, the clock arrival script (13 of 13), latency,
stage balance and clone loads, the reset crossings (5 of 5), the proof of the
synthesized netlist, the long bench runs, the gate's case, the carry run and
its case, the view checks and the Liberty views against flat timing, the
scan shift (27 of 27), the four-state run (13 of 13), the spare inventory
with its cases, and the power tables of its power run. The spare inventory
passed with the build's one open item, the tie nets of ``tb/pending``:

.. code-block:: text

   OPEN every tie net only on Metal1 and Metal2 (4 off: spare_c03_low_1 on Metal3, spare_c05_low_0 on Metal3, spare_c10_low_1 on Metal3, spare_c20_low_4 on Metal3)
   136 passed, 0 failed, 1 open

The comparisons of the abstracts at the end read the 1.3 abstract that the
1.x chain had just built. For the low-power build:

.. code-block:: text

   PASS outline: CLASS BLOCK, FOREIGN piave_sync 0 0 N, ORIGIN 0 0, SIZE 1572.48 BY 1179.36
   PASS pin set: the same 122 pin names
   PASS per-pin shapes: 120 signal pins with 120 shapes have the same DIRECTION, USE, layers and shapes
   PASS supply straps: VDD, VSS have the same 82 straps

On the same build, ``signoff run signoff/NAME.toml --release -j 4 --out
build/signoff_release_NAME`` judged the release bars of each configuration
as its verdict came in, at most three side by side, from 05:15 to 07:16. All
seven ended SIGNOFF PASS with nothing open: 30 checks passed for 1.0, 2.0,
3.0 and 4.0, 31 for 1.1, 1.2 and 1.3, the record check among them.

.. list-table:: Verdicts of the release 4.0 run
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - ``--release``
     - Final DEF (MD5)
   * - ``piave_sync`` (1.0)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - ``d09770fa``, as released
   * - ``piave_sync_field_timeout`` (1.1)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - ``12bed9a4``, as released
   * - ``piave_sync_spare_cells`` (1.2)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - ``e952a330``, as released
   * - ``piave_sync_timeout_status`` (1.3)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - ``85c3c6bd``, as released
   * - ``piave_sync_compact`` (2.0)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - ``25289b29``, as released
   * - ``piave_sync_fast`` (3.0)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - ``261627dd``, as released
   * - ``piave_sync_low_power`` (4.0)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - ``5e75cf67``, that of the build's run

CI (``.ci/run``, 32 steps in five lanes) passed on a clean clone of commit
7c90c8b in 3,916 s, run at low priority beside the release run, and on a
clean clone of 8372636, which records this run, in 666 s beside the last
``--release`` run.

Release 3.0 run
---------------

Release 3.0 was rebuilt on a clean clone of commit 0b55cdd beside the locked
limits, with an empty ``HOME``. The clone ran ``make signoff
SIGNOFF_OPTIONS="-j 5 --record"``, which builds the 1.0 layout, the ECO of
1.1, the spare cells of 1.2 and the metal-only change of 1.3 one after the
other, and the compact derivative of 2.0 and the fast grade of 3.0 beside
them, each to GDS with its views, runs the project's own scripts on each,
signs each off with its configuration, and at the end compares the grade's
LEF abstract with the 1.3 abstract. It ended with all six verdicts SIGNOFF
PASS, every own script passing and the abstracts equal, in 110 minutes
(23:34 to 01:24 by the machine's clock). The final DEFs of 1.0 to 2.0 have
the MD5 sums of their releases (``d09770fa``, ``12bed9a4``, ``e952a330``,
``85c3c6bd`` and ``25289b29``).

The grade's part, from its synthesis to its verdict, ended after
31 minutes, and the derivative's after 28. Its final DEF has the MD5 ``261627dd``, that of the grade's run
of :doc:`fast`, and every figure of that record holds for this run. Its own
scripts passed: the area check and its case, the floorplan check (46 of 46)
and the grade's three cases, the clock arrival script (17 of 17) with the
SRAM advances, latency, stage balance and clone loads, the reset crossings
(5 of 5), the proof of the synthesized netlist, the view checks and the
Liberty views against flat timing, the scan shift (27 of 27), the four-state
run (13 of 13), the spare inventory with its cases, and the five 60 Msps
runs on the RTL and on the final netlist with their case. The spare inventory
passed with the grade's one open item, the tie nets of ``tb/pending``:

.. code-block:: text

   OPEN every tie net only on Metal1 and Metal2 (7 off: spare_c01_low_3 on Metal3, spare_c01_low_3 on Metal4, ...)
   136 passed, 0 failed, 1 open

The comparison of the abstracts at the end read the 1.3 abstract that the
1.x chain had just built:

.. code-block:: text

   PASS outline: CLASS BLOCK, FOREIGN piave_sync 0 0 N, ORIGIN 0 0, SIZE 1572.48 BY 1179.36
   PASS pin set: the same 122 pin names
   PASS per-pin shapes: 120 signal pins with 120 shapes have the same DIRECTION, USE, layers and shapes
   PASS supply straps: VDD, VSS have the same 82 straps
   4 passed, 0 failed

On the same build, ``signoff run signoff/NAME.toml --release -j 4 --out
build/signoff_release_NAME`` judged the release bars of each configuration
as its verdict came in, at most three side by side. All six ended SIGNOFF PASS
with nothing open: 30 checks passed for 1.0, 2.0 and 3.0, 31 for 1.1, 1.2
and 1.3, the record check among them.

.. list-table:: Verdicts of the release 3.0 run
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - ``--release``
     - Final DEF (MD5)
   * - ``piave_sync`` (1.0)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - ``d09770fa``, as released
   * - ``piave_sync_field_timeout`` (1.1)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - ``12bed9a4``, as released
   * - ``piave_sync_spare_cells`` (1.2)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - ``e952a330``, as released
   * - ``piave_sync_timeout_status`` (1.3)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - ``85c3c6bd``, as released
   * - ``piave_sync_compact`` (2.0)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - ``25289b29``, as released
   * - ``piave_sync_fast`` (3.0)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - ``261627dd``, as in :doc:`fast`

``--record`` wrote the grade's 14 figures to ``runs/signoff.csv`` with the
values of the grade's run (setup slack 0.281 ns, hold slack 0.072 ns, power
12.737 mW) and left the rows of 1.0 to 2.0 unchanged.

Two earlier release runs were stopped. The first, on commit 1ed51f9, laid
the grade out against the 1.0 constraints: the top make exports
``SDC_FUNC``, which won over the grade's folder default in the make calls
below it, so the placed design read 1.173 ns of slack at 9.434 ns and the
tree stage stopped on an SRAM advance of 0.302 ns. CI had passed on the same
commit with the grade's placement timed the same way. The grade's make calls
now name both constraint files (bfec498). The second run, on bfec498, built
the grade's DEF of the development run but compared its abstract before the
1.x chain had built the 1.3 views, and the derivative's and the grade's
parts could both write the 1.3 copy of the sources at once. The comparison
now runs at the end of ``make signoff``, and the copy is made before both
parts start (c60058e, 0b55cdd).

Release 2.0 run
---------------

Release 2.0 was rebuilt on a clean clone of commit bb39693 beside the locked
limits, with an empty ``HOME``. The clone ran ``make signoff
SIGNOFF_OPTIONS="-j 7 --record"``, which builds the 1.0 layout, the ECO of
1.1, the spare cells of 1.2 and the metal-only change of 1.3 one after the
other, and the compact derivative of 2.0 beside them, each to GDS with its
views, runs the project's own scripts on each, and signs each off with its
configuration (``signoff/piave_sync_compact.toml`` for 2.0). It ended with
all five verdicts SIGNOFF PASS and every own script passing, in 93 minutes
(18:53 to 20:26 by the machine's clock). The derivative's part, from its
synthesis to its verdict, ended after 25 minutes. The derivative's spare inventory
passed with its one open item, the tie nets of ``tb/pending``:

.. code-block:: text

   OPEN every tie net only on Metal1 and Metal2 (5 off: spare_c09_low_2 on Metal3, ...)
   131 passed, 0 failed, 1 open

On the same build, ``signoff run signoff/NAME.toml --release -j N --out
build/signoff_release_NAME`` judged the release bars of each configuration,
the derivative's as soon as its verdict was in and the others as their
builds finished, at most three side by side. All five ended SIGNOFF PASS
with nothing open: 30 checks passed for 2.0 and 1.0, 31 for 1.1, 1.2 and
1.3, the record check among them.

.. list-table:: Verdicts of the release 2.0 run
   :header-rows: 1

   * - Configuration
     - ``make signoff``
     - ``--release``
     - Final DEF (MD5)
   * - ``piave_sync`` (1.0)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - ``d09770fa``, as released
   * - ``piave_sync_field_timeout`` (1.1)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - ``12bed9a4``, as released
   * - ``piave_sync_spare_cells`` (1.2)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - ``e952a330``, as released
   * - ``piave_sync_timeout_status`` (1.3)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
     - ``85c3c6bd``, as released
   * - ``piave_sync_compact`` (2.0)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - ``25289b29``, as in the working tree and in :doc:`compact`

``--record`` wrote the derivative's 14 figures to ``runs/signoff.csv`` and
left the rows of 1.0 to 1.3 unchanged: setup slack 1.152 ns, hold slack
0.075 ns, power 11.238 mW, die area 1,515,028 um\ :sup:`2`. The figures of
:doc:`compact` hold for this run.

Release 1.3 run
---------------

Release 1.3 was rebuilt on a clean clone of commit 15e27a2 beside the locked
limits, with an empty ``HOME``. The clone ran ``make signoff
SIGNOFF_OPTIONS="-j 10 --record"``, which builds the 1.0 layout, the ECO of
1.1, the spare cells of 1.2 and the metal-only change of 1.3, each to GDS
with its views, runs the project's own scripts on each, and sign-off with
``signoff/piave_sync.toml``, ``signoff/piave_sync_field_timeout.toml``,
``signoff/piave_sync_spare_cells.toml`` and
``signoff/piave_sync_timeout_status.toml``. It ended with all four verdicts
SIGNOFF PASS and every own script passing, in 86 minutes (5,138 s). On the
same build, ``signoff run signoff/NAME.toml --release -j 4 --out
build/signoff_release_NAME`` then judged the release bars of the four
configurations side by side. All four ended SIGNOFF PASS with nothing open,
with 30, 31, 31 and 31 checks passed, the record check among them, in 21 to
25 minutes each. Each configuration's DRC noted that the kit's extra rules
were not run, since the release has over 10,000 cells.

The final DEFs of all four layouts had the same MD5 sums as those built in
the working tree (``d09770fa`` for 1.0, ``12bed9a4`` for 1.1, ``e952a330``
for 1.2 and ``85c3c6bd`` for 1.3), so the figures of
:doc:`timeout_status` hold for this run. ``--record`` wrote the 1.3
configuration's 14 figures to ``runs/signoff.csv`` and left the other rows
unchanged. A clean clone of the same commit ran ``.ci/run`` with an empty
``HOME`` alongside the release run and passed 12 of 12 steps in 788 s.

The metal-only change's stages and checks in ``make signoff``, where ``make
meco_equiv_synth`` also proved the patched copy's synthesized netlist
equivalent to its RTL:

.. code-block:: text

   meco: design nets of the patch in build/spare_cells/layout/final.v
   19 passed, 0 failed
   PASS the net query fails when the flag is read at 0x21
   distance: longest new span 290.0 um over 24 patch nets (bound 350 um)
   held: 31702 nets as 454470 special shapes, 17 patch nets unrouted
   router violations: 0
   cells: 0 of 86721 start cells added, removed, resized or moved
   nets: 17 patch nets changed, 0 other start nets changed, of 31755
   scan: spare_c17_sdfrbp_0 follows u_field_sync.field_lock$_DFFE_PP0P_ in chain 4
   measurements: 4 passed, 0 failed
   access: 546 of 569 spares reachable, 23 of 2136 spare pins shut in
   PASS every connected pin of the 7 used spares has an access point under the held wiring (0 shut in)
   113 passed, 0 failed
   masks to order again: Metal1, Metal2, Via1, Via2, Metal3, Via3, Metal4, Via4, Metal5
   PASS the mask list agrees with the frozen layers
   PASS the mask check fails with Metal4 frozen
   test=timeout_off             PASS    8.2 s
   test=field_timeout           PASS    3.4 s
   slow setup: slack 2.685 ns, u_core_regs.field_timeout[2]$_DFFE_PP0P_/Q to spare_c17_sdfrbp_0/D
   fast hold: slack 0.150 ns, u_field_sync.g_phase[0].decisions[87]$_DFF_PP0_/Q to u_core_regs.core_rdata[6]$_SDFFE_PP0P_/SCD
   scan: 27 passed, 0 failed
   xprop: 13 passed, 0 failed
   SIGNOFF PASS piave_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS piave_sync_field_timeout: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS piave_sync_spare_cells: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS piave_sync_timeout_status: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff exit 0 after 5138 s

The 1.3 configuration's run in ``make signoff``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 107 s
   PASS  bench        16 of 16 items passed, 121 s
   PASS  frozen       14 of 14 items passed, 190 s
   PASS  coverage     3 of 3 items passed, 195 s
   PASS  power        4 of 4 items passed, 358 s
   PASS  lvs          10 of 10 items passed, 426 s
   PASS  rtl          7 of 7 items passed, 520 s
           note: not a full proof: 345 of 10986 compare points rest on 20000 random cycles
   PASS  gatesim      24 of 24 items passed, 549 s
   PASS  ir           2 of 2 items passed, 574 s
   PASS  mutants      2 of 2 items passed, 671 s
   PASS  drc          3 of 3 items passed, 1059 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS piave_sync_timeout_status: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.2 run
---------------

Release 1.2 was rebuilt on a clean clone of commit 392c619 beside the locked
limits, with an empty ``HOME``. The clone ran ``make signoff
SIGNOFF_OPTIONS="-j 10 --record"``, which builds the 1.0 layout, the ECO of
1.1 and the spare cells of 1.2, each to GDS with its views, runs the
project's own scripts on each, and sign-off with ``signoff/piave_sync.toml``,
``signoff/piave_sync_field_timeout.toml`` and
``signoff/piave_sync_spare_cells.toml``. It ended with all three verdicts
SIGNOFF PASS and every own script passing, in 58 minutes. On the same build,
``signoff run signoff/NAME.toml --release -j 5 --out
build/signoff_release_NAME`` then judged the release bars of the three
configurations side by side. All three ended SIGNOFF PASS with nothing open, with 30, 31
and 31 checks passed, the record check among them. Each configuration's
DRC noted that the kit's extra rules were not run, since the release has over
10,000 cells.

The final DEFs of all three layouts had the same MD5 sums as those built in
the working tree (``d09770fa`` for 1.0, ``12bed9a4`` for 1.1 and
``e952a330`` for 1.2), so the figures of :doc:`spare_cells` hold for this
run. ``--record`` wrote the spare configuration's 14 figures to
``runs/signoff.csv`` and left the other rows unchanged.

The spare cells' stages and checks in ``make signoff``:

.. code-block:: text

   layout: spare_cells
   spares: 792 cells added, 216 tie nets to route
   layout: spare_route
   moved: 221 moves of 134 spares in 16 rounds
   layout: spare_splice
   nets: 0 of 31539 start nets changed, 0 lost, 216 added
   measurements: 4 passed, 0 failed
   spares: inventory of build/spare_cells/layout/final.def
   99 passed, 0 failed
   cases: 2 passed, 0 failed
   scan: 27 passed, 0 failed
   xprop: 13 passed, 0 failed
   SIGNOFF PASS piave_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS piave_sync_field_timeout: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS piave_sync_spare_cells: 30 passed; not applicable: rebuilt, levels, faults, record
   spares: 792 cells leak 0.106 uW of 8.008 uW in all (1.32%)

The spare configuration's run in ``make signoff``:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 87 s
   PASS  gatesim      24 of 24 items passed, 475 s
   PASS  ir           2 of 2 items passed, 550 s
   PASS  mutants      2 of 2 items passed, 592 s
   PASS  drc          3 of 3 items passed, 950 s
   PASS  lvs          10 of 10 items passed, 448 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS piave_sync_spare_cells: 30 passed; not applicable: rebuilt, levels, faults, record

Release 1.1 run
---------------

Release 1.1 was rebuilt on a clean clone of commit dc21c3a beside the locked
limits, with an empty ``HOME``. The clone ran ``make signoff
SIGNOFF_OPTIONS="-j 10 --record"``, which builds the 1.0 layout to GDS and
its views, runs the project's own scripts and sign-off with
``signoff/piave_sync.toml``, then builds the patched copy, the ECO on the 1.0
layout and its views, runs the same scripts and the ECO's own on the changed
layout, and sign-off with ``signoff/piave_sync_field_timeout.toml``. It ended
with both verdicts SIGNOFF PASS and every own script passing, in 45 minutes.
On the same build, ``signoff run signoff/NAME.toml --release -j 7 --out
build/signoff_release_NAME`` then judged the release bars of both
configurations side by side, and both ended SIGNOFF PASS with nothing open.

The final DEFs of 1.0 and of the ECO had the same MD5 sums as those built in
the working tree for the a423d34 run, so the figures of
:doc:`eco_field_timeout` hold for this run. ``--record`` wrote the ECO configuration's 14 figures to
``runs/signoff.csv`` and left the 1.0 rows unchanged.

Sign-off runs of make signoff
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 on its unchanged layout:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 22 s
   PASS  bench        16 of 16 items passed, 52 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  equiv        6 of 6 items passed, 61 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  crossings    11 of 11 items passed, 67 s
   PASS  antenna      1 of 1 items passed, 75 s
   PASS  coverage     3 of 3 items passed, 102 s
   PASS  parasitics   3 of 3 items passed, 126 s
   PASS  electrical   19 of 19 items passed, 127 s
   PASS  corners      12 of 12 items passed, 127 s
   PASS  slack        39 of 39 items passed, 127 s
   PASS  clocks       16 of 16 items passed, 190 s
   PASS  constrained  19 of 19 items passed, 190 s
   PASS  exceptions   3 of 3 items passed, 193 s
   PASS  sdc          23 of 23 items passed, 194 s
   PASS  macros       7 of 7 items passed, 221 s
   PASS  power        4 of 4 items passed, 229 s
   PASS  routing      6 of 6 items passed, 255 s
   PASS  gatesim      24 of 24 items passed, 342 s
   PASS  ir           2 of 2 items passed, 373 s
   PASS  lvs          10 of 10 items passed, 396 s
   PASS  rtl          7 of 7 items passed, 448 s
   PASS  mutants      2 of 2 items passed, 463 s
   PASS  drc          3 of 3 items passed, 928 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS piave_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release 1.1, the ECO on the 1.0 layout:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 23 s
   PASS  placement    3 of 3 items passed, 48 s
   PASS  bench        16 of 16 items passed, 96 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  equiv        6 of 6 items passed, 99 s
   PASS  antenna      1 of 1 items passed, 108 s
   PASS  crossings    11 of 11 items passed, 112 s
   PASS  frozen       7 of 7 items passed, 117 s
   PASS  parasitics   3 of 3 items passed, 131 s
   PASS  electrical   19 of 19 items passed, 132 s
   PASS  corners      12 of 12 items passed, 132 s
   PASS  slack        39 of 39 items passed, 134 s
   PASS  macros       7 of 7 items passed, 150 s
   PASS  constrained  19 of 19 items passed, 195 s
   PASS  clocks       16 of 16 items passed, 195 s
   PASS  sdc          23 of 23 items passed, 196 s
   PASS  exceptions   3 of 3 items passed, 197 s
   PASS  coverage     3 of 3 items passed, 212 s
   PASS  routing      6 of 6 items passed, 217 s
   PASS  power        4 of 4 items passed, 278 s
   PASS  gatesim      24 of 24 items passed, 386 s
   PASS  lvs          10 of 10 items passed, 394 s
   PASS  ir           2 of 2 items passed, 426 s
   PASS  rtl          7 of 7 items passed, 514 s
   PASS  mutants      2 of 2 items passed, 630 s
   PASS  drc          3 of 3 items passed, 997 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS piave_sync_field_timeout: 30 passed; not applicable: rebuilt, levels, faults, record

Release bars
~~~~~~~~~~~~

``signoff run signoff/piave_sync.toml --release``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 27 s
   PASS  crossings    11 of 11 items passed, 78 s
   PASS  antenna      1 of 1 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  placement    3 of 3 items passed, 85 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  macros       7 of 7 items passed, 169 s
   PASS  bench        16 of 16 items passed, 172 s
   PASS  parasitics   3 of 3 items passed, 183 s
   PASS  electrical   19 of 19 items passed, 183 s
   PASS  corners      12 of 12 items passed, 183 s
   PASS  slack        39 of 39 items passed, 184 s
   PASS  routing      6 of 6 items passed, 310 s
   PASS  power        4 of 4 items passed, 329 s
   PASS  exceptions   3 of 3 items passed, 353 s
   PASS  clocks       16 of 16 items passed, 354 s
   PASS  constrained  19 of 19 items passed, 354 s
   PASS  sdc          23 of 23 items passed, 354 s
   PASS  rtl          7 of 7 items passed, 391 s
   PASS  drc          3 of 3 items passed, 511 s
   PASS  gatesim      24 of 24 items passed, 527 s
   PASS  lvs          10 of 10 items passed, 531 s
   PASS  ir           2 of 2 items passed, 578 s
   PASS  mutants      2 of 2 items passed, 655 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS piave_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/piave_sync_field_timeout.toml --release``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  placement    3 of 3 items passed, 68 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  crossings    11 of 11 items passed, 145 s
   PASS  macros       7 of 7 items passed, 145 s
   PASS  parasitics   3 of 3 items passed, 151 s
   PASS  electrical   19 of 19 items passed, 153 s
   PASS  corners      12 of 12 items passed, 153 s
   PASS  slack        39 of 39 items passed, 154 s
   PASS  frozen       7 of 7 items passed, 157 s
   PASS  antenna      1 of 1 items passed, 214 s
   PASS  routing      6 of 6 items passed, 287 s
   PASS  power        4 of 4 items passed, 319 s
   PASS  exceptions   3 of 3 items passed, 374 s
   PASS  clocks       16 of 16 items passed, 374 s
   PASS  constrained  19 of 19 items passed, 375 s
   PASS  sdc          23 of 23 items passed, 375 s
   PASS  coverage     3 of 3 items passed, 376 s
   PASS  bench        16 of 16 items passed, 448 s
   PASS  drc          3 of 3 items passed, 490 s
   PASS  lvs          10 of 10 items passed, 493 s
   PASS  gatesim      24 of 24 items passed, 550 s
   PASS  ir           2 of 2 items passed, 594 s
   PASS  rtl          7 of 7 items passed, 652 s
   PASS  mutants      2 of 2 items passed, 690 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS piave_sync_field_timeout: 31 passed; not applicable: rebuilt, levels, faults

The ``record`` check compared every figure with ``runs/signoff.csv`` as
``--record`` had just written it, and the file was committed with this
record. At a release the command runs the kit's DRC deck without its extra
rules for a design of over 10,000 cells, as its note says. The ``make
signoff`` runs above gave no such note, and passed. Coverage and mutants at a
release count the design's own bench alone: 98.9% of lines, 98.8% of
branches, 29 of 30 and 19 of 20 mutants for 1.1.

Project's own scripts, release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scripts of 1.0 passed on the 1.0 layout as in the release 1.0 run below.
On the changed layout:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - reset-domain crossings of the resynthesized copy
     - 5 of 5, and the bad case rejected
   * - proof of the synthesized copy against the patched RTL
     - equivalent
   * - the register's bench runs in the team's simulator
     - 4 of 4 (``timeout``, ``timeout_off``, ``field_timeout``, and
       ``field_timeout`` with ``+timeout=20``)
   * - frozen exceptions against the change's record
     - match
   * - cases of the change (``eco_unmatched_register``,
       ``eco_stale_except``)
     - 2 of 2 rejected as they must be
   * - paths into the changed registers, before and after
     - setup 5.416 and 4.030 ns (slow), hold 0.175 and 0.181 ns (fast)
   * - clock arrivals
     - 13 of 13, insertion delay 1.571 ns and skew 0.318 ns (slow)
   * - stage balance, latency, clone loads
     - 5 of 5, 2 of 2, 3 of 3
   * - views check, port timing of the views against the flat layout
     - 11, 12 and 12 of each, 30 of 30 within 3 ps, both cases rejected
   * - views against 1.0
     - LEF and both SDCs the same, GDS, netlist, SPEF and Liberty differ
   * - scan shift of the changed netlist
     - 27 of 27, chain 3 with 428 flops
   * - four-state run of the changed netlist
     - 13 of 13

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

The first release run, on a clean clone of commit 47e909e, failed the scan
shift of the changed netlist on chain 3 (zeros, ones and alternating, the
first zero out after 8 shifts). The views' port-timing step starts make again
without its ``-o`` option, and in that call the ECO's folder had two rules
for its final database, whose prerequisites make merges. It rebuilt the 1.0
flow from the floorplan inside the ECO's folder, and the 1.0 scan stitching
overwrote the change's chain table with the 1.0 chains. The final database
itself came from the change's rule and was not affected. Commit dc21c3a leaves
the 1.0 rule out of the make calls for the ECO's folder, and a clean clone of
it ran ``make all`` and the scan shift with chain 3 at 428 flops and no 1.0
stage run in that folder. The run was then stopped and started again on
dc21c3a, as recorded above.

Release 1.0 run
---------------

Release 1.0 was rebuilt on a clean clone of commit 1dec824 with an empty
``HOME``. The clone first ran ``make signoff
SIGNOFF_OPTIONS="-j 10 --record"``, which builds the layout to GDS and the
hand-off views, runs the project's own scripts and then the whole sign-off
run, in 32 minutes. On the same build,
``signoff run signoff/piave_sync.toml --release -j 10 --out
build/signoff_release`` then judged the release bars, in 14
minutes. The figures that ``--record`` wrote equal those in
``runs/signoff.csv``, so that file did not change.

Sign-off run
~~~~~~~~~~~~

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 35 s
   PASS  placement    3 of 3 items passed, 74 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  crossings    11 of 11 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  antenna      1 of 1 items passed, 126 s
   PASS  macros       7 of 7 items passed, 150 s
   PASS  parasitics   3 of 3 items passed, 152 s
   PASS  bench        16 of 16 items passed, 156 s
   PASS  electrical   19 of 19 items passed, 157 s
   PASS  slack        39 of 39 items passed, 160 s
   PASS  corners      12 of 12 items passed, 160 s
   PASS  coverage     3 of 3 items passed, 174 s
   PASS  clocks       16 of 16 items passed, 309 s
   PASS  constrained  19 of 19 items passed, 309 s
   PASS  exceptions   3 of 3 items passed, 314 s
   PASS  sdc          23 of 23 items passed, 314 s
   PASS  routing      6 of 6 items passed, 445 s
   PASS  power        4 of 4 items passed, 489 s
   PASS  gatesim      24 of 24 items passed, 559 s
   PASS  lvs          10 of 10 items passed, 604 s
   PASS  ir           2 of 2 items passed, 616 s
   PASS  mutants      2 of 2 items passed, 747 s
   PASS  rtl          7 of 7 items passed, 775 s
   PASS  drc          3 of 3 items passed, 1647 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS piave_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release run
~~~~~~~~~~~

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  antenna      1 of 1 items passed, 65 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 92 s
   PASS  placement    3 of 3 items passed, 100 s
   PASS  crossings    11 of 11 items passed, 101 s
   PASS  bench        16 of 16 items passed, 106 s
   PASS  macros       7 of 7 items passed, 149 s
   PASS  parasitics   3 of 3 items passed, 153 s
   PASS  electrical   19 of 19 items passed, 154 s
   PASS  slack        39 of 39 items passed, 155 s
   PASS  corners      12 of 12 items passed, 156 s
   PASS  coverage     3 of 3 items passed, 186 s
   PASS  clocks       16 of 16 items passed, 320 s
   PASS  constrained  19 of 19 items passed, 320 s
   PASS  exceptions   3 of 3 items passed, 321 s
   PASS  sdc          23 of 23 items passed, 321 s
   PASS  routing      6 of 6 items passed, 378 s
   PASS  power        4 of 4 items passed, 452 s
   PASS  gatesim      24 of 24 items passed, 538 s
   PASS  drc          3 of 3 items passed, 640 s
   PASS  lvs          10 of 10 items passed, 664 s
   PASS  ir           2 of 2 items passed, 682 s
   PASS  mutants      2 of 2 items passed, 727 s
   PASS  rtl          7 of 7 items passed, 811 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS piave_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

Project's own scripts
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - reset-domain crossings, with the bad case
     - 5 of 5 checks pass, and the case is rejected
   * - equivalence of the synthesized netlist against the RTL
     - equivalent, exit 0
   * - field-lock timeout run
     - pass, lock falls at the 314th position wrap
   * - views check, layout and each mode
     - 11 of 11, 12 of 12 and 12 of 12, and the moved-pin case is rejected
   * - views against the flat layout at the ports
     - 30 of 30 within 10 ps (at most 3 ps apart), and the wrong-corner case
       is rejected
   * - floorplan check
     - 46 of 46
   * - clock arrivals, stage balance, latency, clone loads
     - 13 of 13, 5 of 5, 2 of 2 and 3 of 3
   * - scan shift through the nine chains
     - 27 of 27 patterns
   * - four-state run
     - 13 of 13 checks

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ``func``, slow corner
     - 1.295 ns
   * - hold slack, fast corner
     - 0.074 ns
   * - insertion delay, skew and mean arrival, slow corner
     - 1.559 ns, 0.310 ns, 1.407 ns
   * - stage balance, S1 to S5
     - 0.346 ns
   * - static IR drop
     - 0.029% (0.34 mV)
   * - power at the workload
     - 11.2 mW
   * - die area
     - 1,854,520 um\ :sup:`2`
   * - cells synthesized and placed
     - 25,664 and 28,771
   * - lines and branches covered
     - 98.9% and 98.8%
   * - mutants caught
     - 28 of 30, 19 of 20 in control logic
   * - RTL compare points left to random cycles
     - 345 of 10,956

These are the figures of the add3f6a run as well. Commits after add3f6a
changed documents, a make guard for the kit's path and no design or flow
file, and the layout, the timing reports and the views came out the same.
Nothing of the release run was left open, and no row stands in
``signoff/pending``. The items that the checks leave unchecked are listed in
:doc:`../doc/release_notes`.

Handover read
~~~~~~~~~~~~~

README and :doc:`../doc/integration` were followed as a new user would, from
a clean clone of commit 2539319 with an empty ``HOME``: ``make ci``, then
``make``, which built the layout and the views and passed the views check in
139 s after CI's layout stages. One step did not work as written. README
named ``PDK_ROOT`` and ``FLOW_HOME`` only as the places of the kit and the
platform, and without them make went ahead with empty kit paths (seen with
``make -n synth``), so the first stage would have stopped on a missing file.
Commit 1dec824 makes make stop at once with the variable's name and an
example, and README says to set both. The release run itself followed the
same steps on commit 1dec824.
