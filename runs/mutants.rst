Mutants
=======

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic, and needs 85% and 70% of them caught by the bench.

The first run that included mutants (``make ci`` checks on commit 9d0997f,
``signoff run ... --only mutants``) caught 25 of 30 over all modules, one
short of the bar, and 19 of 20 in control logic. The survivors were:

.. code-block:: text

   survivor 4 (all): rtl/timing_loop.sv:96: u_timing_loop.step_wide[22] inverted in 'step_wide < 34'sh0_2000_0000'
   survivor 7 (all): rtl/field_sync.sv:88: bit 3 of '{1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]}' stuck at 1
   survivor 9 (all): rtl/pilot_loop.sv:49: 'correction_sum > 33'sd2147483647' stuck at 0
   survivor 26 (all): rtl/field_sync.sv:166: u_field_sync.g_phase[1].group_count[106] stuck at 1
   survivor 29 (all): rtl/farrow_interp.sv:74: u_farrow_i.w2 is never reset
   survivor 90 (control): rtl/seg_sync.sv:257: the value after 'if (write_position[1] == early_position) begin' stuck at 0

Three of them showed that no run drove the phase-1 field-sync count or the
carrier correction to a limit. The bench gained the run ``+test=limits``,
written from the specification. It moves the output instants half a symbol
late so that the symbols fall on phase 1, sends a PN511 with ten symbols
inverted so that the phase-1 count is exactly 501, and checks that a field
sync is found at a threshold of 501 and not at 502. It then sets
``TIMING_NOMINAL`` below 2.0 and above 8.0 for one segment each, and steps
``CARRIER_NOMINAL`` until ``CARRIER_CORR`` reads both saturation values. The
core-reset run now compares a whole segment of output after its last reset.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
   * - before ``+test=limits``
     - 25 of 30 (83%)
     - 19 of 20 (95%)
   * - after
     - 28 of 30 (93%)
     - 19 of 20 (95%)

Synchronized configuration reset
--------------------------------

The RTL of commit e865b86 synchronizes ``cfg_rst_n`` into both clocks and
sends the mid-symbol sample four cycles after the symbol sample. The bench
was brought up to both changes and gained the run ``+test=cfg_reset_write``,
which also runs the former ``+test=cfg_reset`` sequence, so that the list
stays within the twelve runs that the bench check allows. The run
``signoff run signoff/piave_sync.toml --only design,bench,coverage,mutants``
on that RTL with the new bench gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - mutants, all modules
     - 28 of 30 (93%)
   * - mutants, control logic
     - 19 of 20 (95%), one more replaced as equivalent
   * - lines, branches
     - 98.9%, 98.8%

The survivors are the three below. The RTL change moved the draw, so the
segment-sync survivor is now number 91 rather than 90.

Survivors that no input can reach
---------------------------------

These stay as listed weaknesses of the bench, with the reasoning that
replaced a test. The design was not changed for any of them.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no input shows it
   * - 4, step clamp bit 22
     - The bound 0x2000_0000 has its low 29 bits zero, so the comparison
       depends only on bits 33 to 29; inverting bit 22 never changes it. Its
       proof timed out, so the check counts it as a survivor.
   * - 29, ``w2`` not reset
     - After a reset the timing NCO restarts at a distance of 2.0, so the
       first accepted sample fires no strobe and shifts the stale ``w2`` into
       ``w3``; the first strobe comes with the second sample, by which time
       ``w3`` holds zero. The stale value never enters a coefficient.
   * - 91 (90 before), first-pass flag of the earlier timing-error capture
     - The peak moves only at the phase-0 write of position 0, before any
       phase-1 write of that pass, so both captures of one timing error are
       written in the same pass and the earlier capture's flag is already
       clear whenever the later one's is. The specification's condition on
       the earlier sample is redundant.

Release 1.1
-----------

The ECO's configuration draws its mutants from the patched copy of the RTL.
In the a423d34 run, which the release run repeated, the twelve 1.0 runs
caught 29 of 30 over all modules and 19 of 20 in control logic, one more
replaced as equivalent, and covered 98.9% of lines and 98.8% of branches.
With the register's runs as a second bench, coverage was 99.1% and 99.0%.
One of the 50 mutants fell in the new logic (number 3, ``timeout_reached``
inverted), and the ``workload`` run caught it. The survivors are number 5,
the step clamp bit 22 of the timing loop, which is 1.0's number 4 moved by the
new lines, and number 91, the same first-pass flag as in 1.0, for the reasons
above. 1.0's number 29 is not in this draw.

Release 1.2
-----------

Release 1.2 adds spare cells to the 1.1 layout, and its configuration names
the same patched RTL and bench, so it draws the same mutants. The bench now
holds the register's run ``timeout`` among its twelve, in place of the 1.0
runs ``overrun`` and ``comb_switch``, which one run ``overrun_comb`` performs
in sequence. In the 5d9c9fd run the twelve runs caught 29 of 30 and 19 of 20,
with the same survivors 5 and 91, and covered 99.1% of lines and 99.0% of
branches. Both parts of ``overrun_comb`` were seen to catch a mutant of their
own: number 19 fails the ``overrun`` part and number 1 the ``comb_switch``
part, after the reset between them.

Release 1.3
-----------

Release 1.3 patches the RTL and the bench again (``eco/timeout_status``), so
its configuration draws mutants from the new copy. In the sign-off run of
that configuration at commit 31a8dd1's sources the twelve runs caught 29 of
30 and 19 of 20, with the same survivors 5 and 91, and covered 99.1% of lines
(881 of 889) and 99.04% of branches (517 of 522). No drawn mutant fell in the
new flag's logic.

The flag's logic was therefore also mutated by hand, in scratch copies of the
patched RTL outside the repository, one change at a time: each term of the
set condition removed or inverted, the clear's address, data bit and strobe
changed, the priority of set and clear swapped, the reset value flipped and
the read bit moved. The twelve runs caught 13 of the 15. The two survivors
remove a term that no input can make matter. Segment lock changes only at the
peak evaluation, at least six cycles after a wrap, while field lock falls one
cycle after it, so no wrap finds field lock held with segment lock clear. The
field-sync check comes the cycle after a sample, and samples are at least
four cycles apart, so it never falls on a wrap. The proofs (``equiv`` and
``rtl``) hold the layout to the RTL with both terms. Two wrong designs were
run on purpose: with the clear winning over the set, and with the flag set by
a loss of segment lock, the run ``timeout`` failed on each
(``lock_timed_out 0 after a clear 0 cycles from the timeout wrap, expected
1`` and ``lock_timed_out 1 after field lock fell with segment lock, expected
0``).

Other weaknesses
----------------

The unit register-port bench (``tests/unit/register_port_tb.sv``) reads with
zero write data, so a broken ``core_regs`` that pulsed the overrun clear on
reads as well was not caught by it. The top-level bench compares the overrun
flag in every cycle and is the covering test for that case.

Clearing ``field_lock`` after 314 segments with no field sync is not
simulated by the twelve runs, because it takes 2.6 million cycles. The run
``field_timeout`` of ``make bench-long`` covers it on 1.0, and
``make eco_bench_long`` runs it and ``timeout_off`` (0 past 520 wraps) on the
patched copy, since neither fits the sign-off bench's 40 s budget.
