Release 1.0 run
===============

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
------------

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
-----------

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
---------------------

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
-------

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
-------------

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
