Whole sign-off
==============

The current design was rebuilt on a clean clone of commit b659780, with an
empty ``HOME``, by ``make signoff SIGNOFF_OPTIONS="-j 11 --record"``. That
builds the layout to GDS, runs the reset-domain crossing check, the scan
shift and four-state simulations, and then the whole sign-off run. It took
33 minutes and ended:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 165 s
   PASS  clocks       16 of 16 items passed, 261 s
   PASS  gatesim      24 of 24 items passed, 440 s
   PASS  rtl          7 of 7 items passed, 555 s
           note: not a full proof: 606 of 10956 compare points rest on 20000 random cycles (u_seg_ram1.u_macro/A_DIN[4], ...)
   PASS  ir           2 of 2 items passed, 595 s
   PASS  mutants      2 of 2 items passed, 639 s
   PASS  lvs          10 of 10 items passed, 664 s
   PASS  drc          3 of 3 items passed, 1834 s
           note: density was not checked
   SIGNOFF PASS piave_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed too. The reset-domain crossing check passed 5 of 5,
the scan shift run 27 of 27 patterns over the nine chains, and the four-state
run 13 of 13 checks. The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - b659780 run
     - 5c10ae8 run
   * - setup slack, slow corner, ``func``
     - 1.295 ns
     - 1.141 ns
   * - hold slack, fast corner
     - 0.074 ns
     - 0.045 ns
   * - clock latency and skew (sign-off's count, registers only)
     - 1.456 ns, 0.119 ns
     - 1.363 ns, 0.109 ns
   * - port registers from the mean arrival
     - 0.059 ns
     - 0.051 ns
   * - static IR drop
     - 0.029% (0.34 mV)
     - 0.033% (0.40 mV)
   * - power at the workload
     - 11.2 mW
     - 11.2 mW
   * - lines and branches covered
     - 98.9%, 98.8%
     - 98.9%, 98.8%
   * - mutants caught
     - 28 of 30, 19 of 20 in control logic
     - 28 of 30, 19 of 20 in control logic
   * - cells synthesized, cells placed
     - 25,664, 28,771
     - 25,532, 28,718

The b659780 run holds the synchronized configuration reset, the held-back
mid-symbol sample and the common clock arrival band, whose -0.30 ns output
hold it meets. What it did not check is the same as for the 5c10ae8 run
below.

Run on commit 5c10ae8
---------------------

The design was rebuilt on a clean clone of commit 5c10ae8 with ``make all``,
then checked with ``scripts/scan_shift.sh``, ``scripts/four_state.sh`` and
the whole sign-off run ``signoff run signoff/piave_sync.toml -j 11
--record``. The run took 27.5 minutes and ended:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 141 s
   PASS  clocks       16 of 16 items passed, 226 s
   PASS  gatesim      24 of 24 items passed, 402 s
   PASS  rtl          7 of 7 items passed, 419 s
           note: not a full proof: 618 of 10947 compare points rest on 20000 random cycles (u_seg_ram1.u_macro/A_DIN[5], ...)
   PASS  ir           2 of 2 items passed, 544 s
   PASS  lvs          10 of 10 items passed, 563 s
   PASS  mutants      2 of 2 items passed, 564 s
   PASS  drc          3 of 3 items passed, 1647 s
           note: density was not checked
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS piave_sync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check (lock, design, size, structure, placement, grid, bench,
equiv, crossings, antenna, macros, parasitics, electrical, corners, coverage,
constrained, exceptions, sdc, routing, power, goals) passed too. The scan
shift run passed 27 of 27 patterns over the nine chains, and the four-state
run 13 of 13 checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, ``func``
     - 1.141 ns
   * - hold slack, fast corner
     - 0.045 ns
   * - clock latency and skew (sign-off's count, registers only)
     - 1.363 ns, 0.109 ns
   * - port registers from the mean arrival
     - 0.051 ns
   * - static IR drop
     - 0.033% (0.40 mV)
   * - power at the workload
     - 11.2 mW
   * - lines and branches covered
     - 98.9%, 98.8%
   * - mutants caught
     - 28 of 30 (93%), 19 of 20 in control logic (95%)
   * - cells placed, utilization at the end
     - 28,718, 57.9%

What was not checked: the inside of the SRAMs, which the decks treat as the
kit's black boxes; metal density, which the run leaves out for a block; and
the ``equiv`` and ``rtl`` checks of ``scan_en`` = 1, which the scan shift run
covers for the chains alone. The IR and power figures rest on the SRAM's
Liberty views for its own current.
