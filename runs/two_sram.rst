Two-SRAM derivative
===================

Release 5.0 is the release 4.0 build with its four 1024 x 32 SRAMs replaced
by two ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros, for a chip whose memory
set and memory test take 1024 x 64 instances. The ports, the register map and
every latency in cycles are those of 1.3 and 4.0. Only the contents of the
macros and the cycles on which they are accessed change
(:doc:`../doc/specification`, section Two-SRAM derivative). The sources are
the 4.0 copy with the two patches of ``eco/two_sram``, and ``make
two_sram_layout`` lays them out in ``build/two_sram/layout`` on
``flow/settings_two_sram.tcl``, which takes the tree, register cells and spare
rules of 4.0 and sets its own outline, macros, pins and cluster count.
``signoff/piave_sync_two_sram.toml`` signs it off against the locked limits,
with the derivative's 0.30 ns setup floor as a goal and a die of at most
1,790,000 um\ :sup:`2`.

Every 5.0 figure below comes from the development run. That is the layout
built in the working tree from the sources of commit 3ac58c2 and later (final
DEF MD5 ``baa24c87``, logs in ``build/two_sram``) and its sign-off with
``signoff run signoff/piave_sync_two_sram.toml -j 5``, whose output stands in
``build/signoff/piave_sync_two_sram``. The release 5.0 run on a clean clone
of commit 51bfd6b rebuilt the same final DEF (MD5 ``baa24c87``) and ended
SIGNOFF PASS in ``make signoff`` and with ``--release``
(:doc:`release`, section Release 5.0 run), so these figures are also those
of the release.

Memories
--------

The output delay's I and Q macros already shared address and cycle, so
``01_delay_word_merge.patch`` puts both words in one 64-bit word with no
change of schedule. The segment mark, which 1.3 stored in both words, is
stored once. The two segment-sync integrals of a position cannot simply
share a macro on the 1.3 schedule, because each phase would read and write
it. That gives four accesses a position, each at the 64-bit macro's energy,
and about 0.4 mW more in the SRAMs.
``02_segment_pair_word.patch`` therefore reads the word once, at the phase-0
sample of its position, and writes it once, with both integrals, on the
cycle on which 1.3 wrote the phase-1 integral. The read and the write of one
word form a pair. The peak tracker keeps the old phase-0 write cycle as an
internal strobe, so it sees every integral on the same cycle as in 1.3.

Three assertions check the pair schedule in every bench run:

- No phase-0 sample falls inside an open pair, from its read to its write,
  the write cycle included. Otherwise the phase-0 operands would change
  before the write.
- Every word read as a prior outside the first pass has been written since
  the last core reset.
- Both halves of a write carry the same position and first-pass flag.

A core reset inside a pair loses its write, where 1.3 would already have
written the phase-0 half. The reset also sets the first pass, which takes
every prior as zero until each position has been written again, so no stale
word is used. Scan shift can load any value into the phase, the position and
the first-pass flags, so a core reset must follow scan before functional use,
as in 1.3. The specification lists every event that reaches a pair.

Outline
-------

The first synthesis of the changed RTL is the derivative's RTL freeze. It
gave 26,897 cells (26,303 logic cells without buffers and ties) and 3,436
registers, on ``sg13g2_dfrbpq_1`` as in 4.0, with 391,222 um\ :sup:`2` of
cells beside 527,892 um\ :sup:`2` of macros. The floorplan counts
391,288 um\ :sup:`2` of cells. At 53% a 4:3 core then needs

.. code-block:: text

   (391,288 + 527,892) um2 / 0.53 = 1,734,302 um2
   width = sqrt(1,734,302 x 4 / 3) = 1,520.7 um = 150.86 steps of 10.08 um

The core takes 151 steps, 1522.08 x 1141.56 um at (10.08, 7.56), and the die
one step more all round, 1542.24 x 1156.68 um (1,783,879 um\ :sup:`2`). The
starting utilization is 52.90%, and 151 steps stay the nearest count for
386,918 to 399,116 um\ :sup:`2` of cells.

Floorplan
---------

The macro is 784.48 x 336.46 um with its 350 signal pins on Metal2 along its
lower edge: data bit 0 at 10.6 um, the address and clock near 388 um and bit
63 at 774 um. Both macros stand in one column against the east core edge,
with their pin edges facing a channel between them, as the four stood in
1.0. ``u_seg_ram.u_macro`` is placed unflipped (R0) at (747.360, 812.660),
flush with the north core edge, and ``u_delay_ram.u_macro`` mirrored (MX) at
(747.360, 7.560), flush with the south edge. Flush with the east edge the
origin would lie 1536.67 sites from the core origin, so both macros stand
0.32 um further west, at 1536 sites.

The order of the two macros follows the data flow. The segment sync's
outputs (lock, peak, confidence and status) go to the register bank and the
``sts_*`` pins on the north edge, and its timing error feeds the timing loop
in the west logic. The output delay feeds the equalizer stream, whose pins on
the east edge lie in the channel and can be reached from either macro. Both
orders were placed with the same netlist and settings through detailed
placement. ``make two_sram_order_trial`` lays out the other order from a copy
of the settings with the two macro rows swapped, in
``build/two_sram/order_trial``, and prints both wire lengths, which it gave
again exactly.

.. list-table:: Macro order, development run and its swapped copy
   :header-rows: 1

   * - Upper macro
     - Wire length after legalization, global placement
     - After detailed placement
     - Worst setup slack, placed
   * - ``u_seg_ram`` (kept)
     - 813,049 um
     - 798,743 um
     - 1.148 ns
   * - ``u_delay_ram``
     - 842,188 um (+3.6%)
     - 823,789 um (+3.1%)
     - 1.148 ns

The channel between the pin edges runs from y = 344.02 to 812.66 um, 468.64
um high and 784.48 um wide. The 1024 x 32 macro carries about 190 signal pins
over 396 um, and the 1024 x 64 one 350 over 784 um, about the same density
along the edge, so the 30 um halo and the 20 um read band of 1.0 are kept.
That leaves 368.64 um between the read bands (y = 394.02 to 762.66 um) for
the datapath that shares the channel. The band at ``u_seg_ram`` holds 48
read registers and 224 tie cells, and the band at ``u_delay_ram`` 49 read
registers and 223 tie cells.

Each edge keeps the pins of 1.3 in their order and spacing
(``flow/pins_release_1_3.tsv``), centred at the same fraction of its edge as
in 1.3. The new die is 0.9808 times the 1.3 die in both directions.

.. list-table:: Pin groups
   :header-rows: 1

   * - Edge
     - Pins
     - Centre in 5.0 (um)
     - Centre in 1.3 (um)
   * - north
     - 46
     - 566.88
     - 577.92
   * - east
     - 29
     - 580.02
     - 591.36
   * - south
     - 24
     - 548.16
     - 558.72
   * - west
     - 21
     - 716.52
     - 730.38

After global placement the south group moves as one so that ``clk`` stands
below the clock sinks, the rule of 1.0. The floorplan check reads ``clk pin at
642.72 um, below the sink centroid at 642.95 um``, and it judges the order
edge by edge.

The power grid is that of 1.0, TopMetal1 straps every 37.8 um and Metal5
straps over the SRAMs. ``scripts/power_sources.py`` placed the feed points on
the final DEF: 40 straps per net, in 4 rows 302.4 um apart, 160 points per
net, in ``signoff/power_sources_two_sram.toml``.

The spare stage places 26 clusters, 19 in the west region and 7 in the
channel, with 624 spares and 328 tie nets. The channel holds 27% of the
cells against 36% in 4.0, so its share of 24 clusters was six instead of
nine (see below). The stage reports:

.. code-block:: text

   region west: 2285 registers, 19746 logic cells, 329121 um2, share 72.9% (19.0 clusters), 19 clusters
   region channel: 1151 registers, 5345 logic cells, 122116 um2, share 27.1% (7.0 clusters), 7 clusters
   distance: register to spare flops at most 254.1 um, logic cell to a cluster at most 313.0 um (at 1530.7 757.9 um), bound 350.0 um

.. figure:: layout_two_sram.png
   :width: 90%

   Final layout of the development run. The segment-sync macro stands in
   the north-east corner and the delay macro in the south-east corner, with
   the channel between their pin edges.

Routing
-------

Global routing ended with no overflow before detailed routing started. The
first routes overflowed by 136 tracks on 121 gcell edges, the first round of
repair left 30 tracks on 30 edges, and the first extra round 3 tracks on 3
edges. The second extra round cleared them, and the final congestion table
totals 0 on every layer. The tightest area, at (144.0, 878.4) to
(172.8, 907.2) um, is at 87% of what detailed routing can fill, and the
global routes take 1,391,110 um of wire. Detailed routing went from 318
violations after its first pass to 38, 21, 4, 2 and 0. The antenna stage and
fill found no violation, and the router's checker finds none on the final
layout. The design area is 1,013,551 um\ :sup:`2`, 58% of the core.

Timing
------

The flow's own timing on the global routes gave 1.099 ns of setup slack at
the slow corner and 0.059 ns of hold slack at the fast corner. The table
gives sign-off's worst path into each group at the slow corner in ``func``,
from ``timing/func/slow_1p08V_125C/sta.tsv`` of the sign-off output, through
``scripts/group_slack.py``. The 4.0 figures are those of
:doc:`low_power` (``build/lp/slack_lp``), by the same script.

.. list-table:: Setup, ``func``, slow corner, worst path into each group (ns)
   :header-rows: 1

   * - Group
     - 4.0
     - 5.0
     - 5.0 startpoint
     - 5.0 endpoint
   * - segment-sync SRAM read
     - 1.308 (``u_seg_ram0``), 1.294 (``u_seg_ram1``)
     - 1.286
     - ``u_seg_ram.u_macro`` (``A_DOUT[41]``)
     - ``u_seg_sync.g_phase[1].read_word[9]``
   * - delay SRAM read
     - 1.314 (``u_delay_ram_q``), 1.339 (``u_delay_ram_i``)
     - 1.258
     - ``u_delay_ram.u_macro`` (``A_DOUT[52]``)
     - ``u_seg_delay.old_word_q[20]``
   * - timing loop filter
     - 1.096
     - 1.443
     - ``u_seg_sync.te[15]``
     - ``u_timing_loop.correction[21]``
   * - S1, NCOs and derotator
     - 1.380
     - 1.602
     - ``u_input_stage.sample_i[1]``
     - ``u_derotator.derot_q[10]``
   * - S2, Farrow coefficients
     - 1.205
     - 1.480
     - ``u_farrow_i.w1[1]``
     - ``u_farrow_i.c1[14]``
   * - S3, first multiply-add
     - 1.346
     - 1.595
     - ``u_farrow_q.mu2[3]``
     - ``u_farrow_q.v3[17]``
   * - S4, second multiply-add
     - 1.307
     - 1.551
     - ``u_farrow_i.mu3[2]``
     - ``u_farrow_i.v4[18]``
   * - S5, last multiply-add
     - 1.339
     - 1.609
     - ``u_farrow_q.mu4[2]``
     - ``u_farrow_q.y[7]``
   * - clock gate enables
     - 4.002
     - 4.053
     - ``in_valid``
     - ``u_sine_table.u_table_gate`` (enable)

The worst path of the block is now a read of the 64-bit delay macro, whose Q
half (bits 32 to 55) leaves the pin edge about 425 to 684 um along it. The delay
read keeps 0.056 ns less than the worse of its two 4.0 macros, and the
segment read 0.008 ns less. Every other group gained, the datapath stages by
0.22 to 0.28 ns and the timing loop filter by 0.35 ns. The cause of that gain
was not analysed.

Power
-----

``make two_sram_power_table`` gives the groups of sign-off's power run, the
locked workload on the final netlist with extracted parasitics at the
typical corner. The 4.0 column is the build's run of :doc:`low_power`.

.. list-table:: Power by group, mW
   :header-rows: 1

   * - Group
     - Release 4.0
     - Release 5.0
     - Change
   * - registers
     - 3.797
     - 3.785
     - -0.012
   * - logic
     - 2.558
     - 2.577
     - +0.019
   * - clock tree buffers
     - 1.858
     - 1.888
     - +0.030
   * - SRAMs
     - 1.008
     - 1.010
     - +0.002
   * - clock gates
     - 0.163
     - 0.158
     - -0.005
   * - hold buffers
     - 0.040
     - 0.054
     - +0.014
   * - spare cells
     - 0.038
     - 0.042
     - +0.004
   * - total
     - 9.462
     - 9.514
     - +0.052

The SRAMs draw 1.010 mW (509 and 500 uW), inside the 1.00 to 1.03 mW that
the plan review estimated for one read and one write of a word at the wider
macro's data-pin energy (:doc:`../doc/design_review`, M1). The two read gates of the segment sync are now one, so the
block has 45 clock gates against 46. The 246 hold buffers and the 952 spare
instances, ties included, draw a little more than in 4.0. The total stays
0.586 mW under the 10.1 mW limit.

Clock tree and own scripts
--------------------------

The tree is built as in 4.0, with ``clkbuf_0_clk`` (``sg13g2_buf_8``) at the
root and 786 buffers on ``clk``. Both SRAM clock pins are sinks of ``clk``
with the SRAM clock treatment of 1.0, without the fast grade's advance.

.. list-table:: Clock arrival script, extracted, slow, typical and fast (ns)
   :header-rows: 1

   * - Figure
     - Release 4.0
     - Release 5.0
   * - insertion delay
     - 1.591, 1.016, 0.675
     - 1.651, 1.046, 0.694
   * - skew
     - 0.281, 0.180, 0.124
     - 0.245, 0.156, 0.106
   * - mean arrival
     - 1.448, 0.922, 0.608
     - 1.497, 0.948, 0.628
   * - port registers from the mean
     - within 0.060 at slow
     - within 0.036, 0.018, 0.012

Every own script passed on the development run's layout:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - floorplan check
     - 43 of 43
   * - clock arrival script
     - 13 of 13, every SRAM clock pin a sink of ``clk`` (2 of 2)
   * - latency count
     - 4 stages in the carrier loop (limit 8), 6 from the input to the
       interpolator output (limit 14)
   * - stage balance
     - S1 9.133, S2 9.189, S3 9.076, S4 9.164, S5 9.142 ns, within 0.112 ns
       (limit 1.5 ns)
   * - clone loads
     - at most 18 (limit 24), no copy made
   * - reset crossings
     - 5 of 5, on ``scripts/reset_crossings_allowed_two_sram.tcl``
   * - views
     - 11, 12 and 12, and 30 of 30 against the flat layout, with an
       abstract of 1542.24 by 1156.68 um and 120 signal pins
   * - scan shift
     - 27 of 27 patterns through the nine chains
   * - four-state run
     - 13 of 13
   * - spare inventory
     - 146 passed, the tie-layer item open (below)

Sign-off
--------

The first sign-off run passed 29 checks and ended SIGNOFF FAIL on the record
check alone, because ``runs/signoff.csv`` held no row for
``piave_sync_two_sram``. A second run on the same layout with ``--record``
wrote the row and ended SIGNOFF PASS with the same figures:

.. code-block:: text

   SIGNOFF PASS piave_sync_two_sram: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first run's report:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 273 s
   PASS  lvs          10 of 10 items passed, 477 s
   PASS  bench        16 of 16 items passed, 799 s
   PASS  ir           2 of 2 items passed, 1052 s
   PASS  gatesim      24 of 24 items passed, 1278 s
   PASS  drc          3 of 3 items passed, 1340 s
   PASS  mutants      2 of 2 items passed, 1462 s
   PASS  goals        4 of 4 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for piave_sync_two_sram: run once with --record, and commit it
   figures: ... power_mw=9.5144 period_ns=9.434 setup_slack_ns=1.2584 hold_slack_ns=0.073042 ...
   SIGNOFF FAIL piave_sync_two_sram (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Setup slack at the slow corner is 1.258 ns against the 0.30 ns floor, and
hold slack is 0.243 ns at the slow corner and 0.073 ns at the fast corner,
on a scan input of the field-sync registers. The least hold slack into a
macro pin at the fast corner is 0.155 ns (``A_DIN[24]`` of ``u_delay_ram``).
The goals hold a die of 1,783,879 um\ :sup:`2` (at most 1,790,000) and
9.514 mW (at most 10.1). The static drop is 0.351 mV (0.029%) on ``VDD`` and
0.288 mV (0.024%) on ``VSS`` at the 160 feed points of each net. Coverage is
99.1% of lines (905 of 913) and 98.5% of branches (516 of 524). LVS takes the
macros as the kit's black boxes, and the kit's DRC deck finds no error.

Proofs
------

- The synthesized netlist is proved equal to the changed RTL (``make
  two_sram_equiv_synth``), and so is the placed netlist (``make
  two_sram_equiv``, in CI). Sign-off's ``equiv`` and ``rtl`` checks pass,
  with 352 of 10,929 compare points of the direct RTL check on random cycles.
- The merged output delay is proved equal to the 4.0 unit with its two
  macros taken as one 64-bit word (``make two_sram_delay_proof``, reference
  ``tests/proof/seg_delay_merged_ref.sv``). The proof ends equivalent in
  about 2 s on 118 compare points. The registers are matched freely, not one
  to one, because the reference's registers sit under a wrapper. ``make
  two_sram_delay_proof_case`` runs two wrong copies, the Q word read one bit
  high and the I and Q words swapped in the wrapper, and both are found
  different. A wrapper that keeps the 4.0 mark copy in bit 24 of the Q word
  differs in exactly one point, ``ram_wdata[56]``.
- The changed RTL is not proved against the 4.0 RTL at the ports. The
  segment-sync macro's contents and access cycles differ by design, so a
  register-by-register proof fails at the segment-sync integrator, and no
  tool on this machine proves a relation between memory contents. The locked
  bench, the carry run, the ``pair_reset`` run and the three assertions carry
  the function. 4.0 against 1.3 stays unproved, as in :doc:`low_power`.

Bench and cases
---------------

The locked bench passes unchanged on the changed RTL (12 of 12, and 16 of 16
in sign-off's ``bench``) and on the synthesized and final netlists
(sign-off's ``gatesim``, 24 of 24). The long runs ``timeout_off`` and
``field_timeout`` pass (``make two_sram_bench_long``), and so does the carry
run of 4.0, ``test=sample_carry`` with two seeds, on the derivative's sources
(``make two_sram_bench_carry``).

``eco/two_sram_bench/tb.patch`` adds the run ``test=pair_reset`` to a copy of
the bench (``make two_sram_bench_pair``). It asserts the core reset 42 times
a run, at every cycle from the read to the write of pairs whose phase-1
sample comes 4 and 6 cycles after the read, in the first pass, after it
without lock and with lock, and checks the outputs against the model after
each. Every run of the copy also compares each macro access and each word
written with the model's. Both seeds pass.

.. list-table:: Cases of the derivative
   :header-rows: 1

   * - Case
     - Bad input
     - Result
   * - ``two_sram_first_pass_skipped``
     - the first-pass flag resets low, or the prior is never taken as zero
     - The first copy fires the prior assertion 832 times. The second is
       caught by the model and the macro check, with the macro contents
       starting at zero (``BENCH_START=zero``).
   * - ``two_sram_pair_schedule``
     - three copies, each breaking one rule of the schedule
     - each fires its own assertion
   * - ``two_sram_macro_words``
     - 7 copies with macro words or accesses that no port shows
     - each caught by the macro check
   * - ``floorplan_two_sram``
     - a macro 0.32 um off the site grid, or a netlist of
       405,078 um\ :sup:`2`, outside the 151-step window
     - the floorplan check rejects both
   * - ``floorplan_pin_order``
     - west pins out of the 1.3 order
     - rejected
   * - ``router_script_error``
     - a Tcl error in a router script
     - the router returns 1

Mutants
-------

Sign-off's mutant check on the changed RTL caught 28 of 30 mutants (93%) and
19 of 20 in control logic (95%), with one more judged equivalent, in the
sign-off run and in an earlier run of ``--only mutants`` alike. Mutant 13, the
segment-sync macro's read enable stuck at 0, was the only one in new code,
and the locked bench caught it. The survivors have a history (:doc:`mutants`):

- 5, bit 22 of ``step_wide`` inverted in the clamp compare of
  ``rtl/timing_loop.sv``, the number 5 of 1.1 to 1.3, which no input reaches.
- 29, ``u_farrow_i.w2`` never reset, listed as unreachable since 1.0.
- 91, the first-pass flag of the earlier timing-error capture stuck at 0,
  the number 91 of 1.3, whose condition is redundant.

The new code was also mutated by hand, 23 times. The locked bench and the
first version of the ``pair_reset`` run, which compared only the ports, let
9 through. The macro check and the tie-off check now catch 7 of them (the
copies of ``two_sram_macro_words``). The other two read ``write_position[0]``
in place of ``write_position[1]``, in the address and in ``late_write``, and
are equivalent, because the two positions are equal, which the third
assertion checks.

What failed on the way
----------------------

- The first version of the segment-pair patch dropped the position counter,
  which the 4.0 patch clocks on the phase-1 sample gate. Synthesis warned
  that ``position`` had no driver, and the locked bench failed all twelve
  runs on mismatches at the equalizer outputs. The counter was put back
  before the first layout.
- The first layout stopped in the clone stage, because the stage rules read
  ``spare_design`` from the settings file alone and the derivative's file
  took it from the low-power settings that it sources. The file now sets
  ``spare_design`` and ``downsize`` itself.
- The first layout stopped in the spare stage. With the 24 clusters of 4.0
  the channel got six, and a logic cell at (1530.7, 757.9) um, the channel's
  east end, lay 369.1 um from the nearest cluster against the 350 um bound.
  ``spare_cluster_floor`` is now 26, which gives the channel seven and
  leaves every logic cell within 313.0 um of a cluster.
- The first version of the ``pair_reset`` run missed the 9 hand mutants above,
  because a wrong macro word shows at no port. The macro check was added to
  the run.

Open items
----------

- 3 of the 328 tie nets carry a Metal3 jog of about 1 um at a pin of a spare
  cell (``spare_c03_low_1``, ``spare_c12_low_2``, ``spare_c14_low_3``), as in
  2.0 to 4.0, whose fixes were not tried again. The item stands in
  ``tb/pending`` under ``two_sram_spare_inventory:tie_layers``.
- The changed RTL against 4.0, and 4.0 against 1.3, are not proved at the
  ports (see Proofs).
