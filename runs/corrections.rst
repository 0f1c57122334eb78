Release 5.1, the corrections on the 5.0 build
=============================================

Release 5.1 is release 5.0 with three faults at its ports mended. The
field-sync correlator matched sequences that started 13 and 12 symbols
before ATSC A/53's PN511 and PN63, the timing loop did not settle at its
reset gains, and a read that a configuration reset met was acknowledged
with zero read data. The locked model and bench patches of
``eco/corrections`` carry the model and bench side of the three mends, and
``eco/corrections/rtl.patch`` the RTL side. The release is laid out again by
the 5.0 stages with the 5.0 settings, as ``flow/corrections.mk`` describes.

Tests before and after the mends
--------------------------------

Each mend has a test that fails on the 5.0 RTL and passes on 5.1. The 5.0
RTL is run with the corrected model and bench, that is, with every patch of
``eco/corrections`` except the RTL patch
(``build/corrections/before/src``). The figures are those of the
development run below.

.. list-table::
   :header-rows: 1

   * - Test
     - 5.0 RTL
     - 5.1
   * - locked testbench, 12 runs (``make corrections_bench_before``,
       ``make corrections_bench``)
     - 2 passed, 10 failed
     - 12 passed
   * - ``test=timing_quarter``, ``test=timing_rate``
       (``make corrections_bench_timing_before``,
       ``make corrections_bench_timing``)
     - both fail on the phase check, 76 and 70 of 80 segments out of bounds
     - both pass, worst segment mean 0.049 and 0.033 symbol
   * - ``test=cfg_reset_read`` (``make corrections_bench_read_before``,
       ``make corrections_bench_read``)
     - fails, 44 of 200 acknowledges with wrong read data
     - passes with two seeds, 0 of 200 wrong in each

On the 5.0 RTL the locked testbench passes ``test=reset_access`` and
``test=overrun_comb`` and fails the other ten runs, with ``sts_field_lock``
rising early against the model, ``reg_rdata`` 0x0063 where the model reads
0x0082, or output samples that differ from the model's. The read run prints
the failing reads:

.. code-block:: text

   ERROR cfg_reset_read: reg_rdata 0000 with reg_ack, the core read 00c5 from FIELD_TIMEOUT
   [27289] 44 reads across configuration resets, 200 acknowledges checked, 44 with reg_rdata not the value read
   bench: PASS, the read-data check fired 44 times on the 5.0 RTL

The timing loop runs and the figures behind the specification's Timing loop
section are in :doc:`corrections_timing`.

Layout
------

The first layout of 5.1 used the 5.0 settings unchanged. It placed the 24
south pins again below the centroid of the clock sinks, which moved with
the new netlist, so the abstract differed from 5.0's in those 24 pins:

.. code-block:: text

   FAIL per-pin shapes: 24 of 120 signal pins differ: cfg_clk, cfg_rst_n, clk, rst_n, scan_en, scan_in[0], ...

Release 5.1 takes the place of 5.0, so its pins must not move.
``flow/settings_corrections.tcl`` now reads every pin from
``flow/pins_release_5_0.tsv``, which ``scripts/pin_list.py`` wrote from the
5.0 final DEF (``make corrections_pin_list``), and names the release's own
open items. With it ``clk`` stays 3.00 um from the sink centroid, and
``make corrections_abstract_compare`` finds the abstracts equal:

.. code-block:: text

   PASS outline: CLASS BLOCK, FOREIGN piave_sync 0 0 N, ORIGIN 0 0, SIZE 1542.24 BY 1156.68
   PASS pin set: the same 122 pin names
   PASS per-pin shapes: 120 signal pins with 120 shapes have the same DIRECTION, USE, layers and shapes
   PASS supply straps: VDD, VSS have the same 80 straps

The feed points that ``scripts/power_sources.py`` takes from the 5.1 final
DEF are those of ``signoff/power_sources_two_sram.toml``, so the
configuration keeps them. Synthesis gave 26,906 cells against 26,897 in
5.0, and 391,874 um\ :sup:`2` of cells, inside the outline's window of
386,918 to 399,116 um\ :sup:`2`. Global routing ended with a final
congestion table of 0 overflow, and detailed routing with no violation.

Development run
---------------

``make corrections_signoff SIGNOFF_OPTIONS="-j 5 --record"`` on the working
tree at commit 9a03699 with the pin list of a6119a3 rebuilt the layout and
ran every step of the 5.0 sign-off on it, the tests above and the timing
loop's figure runs, in 29 minutes. Every step passed, and the sign-off
command ended ``SIGNOFF PASS piave_sync_corrections: 29 passed`` and wrote
the release's row of ``runs/signoff.csv``. The final DEF has the MD5
``1db213bc``. The run before it, on the first layout and without
``--record``, had ended with 29 checks passing and the record check failing
for want of a row.

.. list-table:: Release 5.1 against release 5.0
   :header-rows: 1

   * - Figure
     - 5.0
     - 5.1
   * - power, typical corner, workload
     - 9.514 mW
     - 9.501 mW
   * - SRAMs
     - 1.010 mW
     - 1.010 mW
   * - setup slack, slow corner
     - 1.258 ns
     - 1.279 ns
   * - hold slack, fast corner
     - 0.073 ns
     - 0.073 ns
   * - IR drop
     - 0.029%
     - 0.022%
   * - insertion delay, slow
     - 1.651 ns
     - 1.620 ns
   * - skew, slow
     - 0.245 ns
     - 0.276 ns
   * - mean arrival, slow
     - 1.497 ns
     - 1.471 ns
   * - port registers from the mean, slow
     - 0.036 ns
     - 0.052 ns
   * - stage balance
     - 0.112 ns
     - 0.116 ns
   * - cells, synthesized and placed
     - 26,897 and 31,133
     - 26,906 and 31,104
   * - mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20 (survivors 5, 29 and 91)
   * - spare tie nets off Metal1 and Metal2
     - 3 of 328
     - 7 of 311

The power by group comes from ``make corrections_power_table``: registers
3.793 mW, logic 2.571, clock tree 1.872, SRAMs 1.010, clock gates 0.158,
hold buffers 0.054 and spare cells 0.042.

What failed or was not checked
------------------------------

- 7 of the 311 spare tie nets carry a Metal3 jog, against 3 of 328 in 5.0,
  and the item stays open in ``tb/pending``. The fixes tried in 2.0 and 3.0
  were not tried again.
- No test covers ``rst_n`` falling inside the setup window of the edge at
  which the core performs a read. The interface allows the outcome, and
  zero-delay simulation cannot show it.
- The timing loop was run at 53 Msps on the RTL alone.
