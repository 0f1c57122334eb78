Field parity at its threshold
=============================

The field-sync correlator decides the parity of a field by counting how many
of the 63 newest decisions of its tracked phase match PN63, and calls the
field odd at a count of 32 or more (:doc:`../doc/specification`, Field
sync). PN63 is a constant that a function in ``rtl/field_sync.sv`` builds
from its recurrence. With that recurrence changed from XOR to OR::

    symbols[n + 6] = symbols[n + 1] | symbols[n];

the correlator's PN63 has 60 ones instead of 32 and is wrong in 28 of its
63 elements, and every CI step of commit 96c3925 still passed. The locked
testbench sends every middle PN63 as generated or inverted with no wrong
element, so the count is 63 on an odd field and 0 on an even one. Any PN63
that is wrong in at most 31 elements then still gives a count on the right
side of 32, and the OR-built one gives 35 and 28. The locked testbench
cannot be changed, so the test that was missing is a run of its own.

The run
-------

``eco/field_parity_bench/tb.patch`` adds the run ``test=field_parity`` to a
copy of the locked testbench. After lock it stops the field syncs for three
segments, so that the marks of the unchanged ones pass, and then sends 126
field syncs with a window of the middle PN63 inverted. In the first 63 the
window is 31 elements long and starts at element 0, 1, ... 62 in turn, and
in the second 63 it is 32 elements long. The count against PN63 is then 32
or 31, one on each side of the threshold. The run compares ``eq_field_odd``
with the model in every cycle as the locked runs do, and it also judges
every field mark by the count of its own field, taken from the source's own
PN63 and the parity sent. It fails on a missing or extra mark and on each
mark whose parity differs from that of its count.

A correlator PN63 that is wrong in a set of elements decides a field sync of
the first round wrongly when more of the set lies outside the window than
inside it. Every element lies outside the window in 32 of the round's 63
field syncs and inside it in 31, so over the round the sum of outside minus
inside is the size of the set, which is positive, and at least one field
sync is decided wrongly, whatever the set. The second round is the same with
inside and outside exchanged.

The first version sent a field sync in every segment. From source segment
56 on, the segment peak moved between position 3 and positions inside the
field sync (54, 107, 149 and 321 among them), and segment lock fell at
segment 79, after 67 segments that each carried a field sync. The same
sequences at the same positions in every segment build up the integrals
there much as the segment sync pattern builds up its own. Segment lock fell
again each of the three times that it returned, and the run counted 66 marks
for 126 field syncs and failed on its mark count. The run now sends a field
sync in every second segment, which kept segment lock through all 126.

Results
-------

The runs below were made at commit 41c9d27. ``make bench_field_parity`` and
``make corrections_bench_field_parity`` run the unchanged sources, and
``make field_parity_case`` and ``make corrections_field_parity_case``
(``tests/cases/field_sync_pn63_or.sh``) change the one line above in a copy
and run with the mismatch limit raised, so that the run reaches its own
check. The locked testbench on the changed copies was run once with
``make bench`` and the copy's design file.

.. list-table::
   :header-rows: 1

   * - Sources
     - Run
     - Field marks
     - Result
   * - 1.0
     - ``test=field_parity``
     - 126 for 126 field syncs, all with the parity of their count
     - pass
   * - 5.1
     - ``test=field_parity``
     - 126 for 126, all with the parity of their count
     - pass
   * - 1.0, PN63 built with OR
     - ``test=field_parity``
     - 68 with the parity of their count, 58 without; 950,568 cycles in
       which ``eq_field_odd`` differs from the model
     - fails, as the case requires
   * - 5.1, PN63 built with OR
     - ``test=field_parity``
     - 64 and 62; 1,016,130 cycles
     - fails, as the case requires
   * - 1.0, PN63 built with OR
     - the locked testbench's 12 runs
     -
     - 12 of 12 pass
   * - 5.1, PN63 built with OR
     - the locked testbench's 12 runs
     -
     - 12 of 12 pass

CI runs all four targets, the 1.0 pair in the lane of the 1.x releases and
the 5.1 pair in the 5.1 lane, and ``make signoff`` runs them with the checks
of 1.0 and 5.1. Releases 1.1 to 5.0 build PN63 with the function of 1.0
unchanged, and 5.1 changes only its first elements, so the two copies cover
the function of every release. The run is not part of the locked testbench,
so the sign-off command's bench, gate simulation, coverage and mutant checks
do not include it, and it runs on the RTL alone, with one seed. It holds the
PN63 constant and the threshold, while the counting logic behind them is
exercised only at the counts of 31 and 32 that it produces.
