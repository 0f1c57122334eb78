Common clock arrival target
===========================

The port budgets count from this block's own mean ``clk`` arrival, and the
requirements bound the insertion delay only from above. A down-converter or
equalizer whose tree arrives 0.7 ns later than this one at the fast corner
meets the same 2.7 ns limit, yet it takes ``eq_*`` a cycle early, because the
outputs were held only to a minimum output delay of 0. Block sign-off cannot
see that.

Fix
---

All three blocks are built with the mean ``clk`` arrival inside one band per
corner, set once in ``flow/settings.tcl``. The trials below used the first
bands (slow 1.20 to 1.50 ns, typical 0.75 to 0.95 ns, fast 0.50 to 0.64 ns),
which were later moved, as the last section states. The stream and status outputs get a
minimum output delay of -0.30 ns, the widest band. The clock tree stage
measures the mean at each corner after the root buffer is moved, adds
``sg13g2_buf_4`` trunk buffers beside the root while a corner is below its
band (six at most), and stops if a corner is above it.
``scripts/clock_arrivals.tcl`` judges the band at every corner, and
``tests/cases/clock_arrivals_late_trunk.sh`` is its bad input.

Every trial started from the databases of the 64c8d51 run: ``9_clone.odb``
for the clock tree stage and ``final.odb`` for the check. Each used 4 threads
in a scratch folder.

Placement estimate
------------------

The first run of the stage with the bands stopped at the fast corner:

.. code-block:: text

   slow mean clk arrival 1.429 ns, band 1.20 to 1.50 ns
   typ  mean clk arrival 0.940 ns, band 0.75 to 0.95 ns
   fast mean clk arrival 0.655 ns, band 0.50 to 0.64 ns
   ERROR: fast mean clk arrival 0.655 ns is above its band (0.50 to 0.64 ns)

The placement estimate reads above the extracted routed tree of the same run,
which ``scripts/clock_arrivals.tcl`` measured at 1.321, 0.850 and 0.568 ns.
The excess is 0.108, 0.090 and 0.087 ns. The stage and the check on the
placed tree now judge the estimate less 0.11, 0.09 and 0.09 ns, which the
settings hold beside the bands. These three figures come from this one
layout.

Trials
------

With the bands as set, the stage added no trunk buffer and judged 1.319,
0.850 and 0.565 ns. The check on its placed tree and on the final layout of
the 64c8d51 run gave ``13 passed, 0 failed`` each:

.. code-block:: text

   PASS slow: mean arrival 1.321 ns, extracted (band 1.20 to 1.50 ns)
   PASS typ: mean arrival 0.850 ns, extracted (band 0.75 to 0.95 ns)
   PASS fast: mean arrival 0.568 ns, extracted (band 0.50 to 0.64 ns)

With the slow band raised to 1.60 to 2.00 ns (typical and fast upper bounds
raised to 1.30 and 0.90 ns), the stage added three trunk buffers. Each raised
the judged mean by 0.12 to 0.13 ns at slow, 0.08 ns at typical and 0.05 ns at
fast:

.. list-table::
   :header-rows: 1

   * - Trunk buffers
     - Slow
     - Typical
     - Fast
   * - 0
     - 1.319 ns
     - 0.850 ns
     - 0.565 ns
   * - 1
     - 1.452 ns
     - 0.931 ns
     - 0.618 ns
   * - 2
     - 1.574 ns
     - 1.007 ns
     - 0.670 ns
   * - 3
     - 1.698 ns
     - 1.084 ns
     - 0.723 ns

With only the slow band raised (1.60 to 1.90 ns), the stage stopped after two
buffers with ``ERROR: typ mean clk arrival 1.007 ns is above its band (0.75
to 0.95 ns)``. With a slow lower bound of 3.00 ns, it stopped after six
buffers at 2.066 ns. The edited layout of the new test case moved the mean to
1.983, 1.269 and 0.846 ns, and the check failed on all three bands while the
insertion delay (2.258 ns at slow) and skew still passed.

Output hold
-----------

The stage was run twice with the bands as set, once with the old minimum
output delay of 0 and once with -0.30 ns. The stage from the commit before
this change gave the same figures as the first. The output slacks come from
a separate session on the saved database with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Outputs held
     - Hold endpoints repaired
     - Hold buffers
     - Cells resized
     - Worst hold, fast
     - Output hold for -0.30 ns, fast
     - Setup, slow
   * - from the mean
     - 137
     - 135
     - 60
     - 0.052 ns
     - -0.186 ns
     - 0.465 ns
   * - 0.30 ns after the mean
     - 167
     - 145
     - 81
     - 0.052 ns
     - 0.053 ns
     - 0.465 ns

The -0.30 ns rule cost 10 hold buffers and 21 resized cells. The trial with
three trunk buffers repaired 168 endpoints with 145 hold buffers and gave the
same output hold (0.053 ns at fast), since the budgets move with the tree.
Setup before repair was 0.542 ns at slow in every trial. The final layout
of the 64c8d51 run, read with the nominal extraction and the new
constraints, misses output hold by 0.209 ns at the fast corner and 0.137 ns
at typical.

Bands moved after the reset change
----------------------------------

The first bands (slow 1.20 to 1.50 ns, typical 0.75 to 0.95 ns, fast 0.50
to 0.64 ns) were centred on the 64c8d51 tree. The first whole layout after
the RTL change of commit e865b86 (synchronized configuration reset, held-back
mid-symbol sample) built a tree about 0.05 ns later, and the layout of commit
eb80e1f, with the bands below, built the same tree, and its placement
estimate read further above the extracted figure:

.. list-table::
   :header-rows: 1

   * - Corner
     - Placement estimate
     - Extracted, routed
     - Excess
   * - slow
     - 1.574 ns
     - 1.407 ns
     - 0.167 ns
   * - typical
     - 1.040 ns
     - 0.904 ns
     - 0.136 ns
   * - fast
     - 0.729 ns
     - 0.606 ns
     - 0.123 ns

Judged with the old excess, the placed tree sat on the typical upper bound
(0.950 ns) and 1 ps under the fast one (0.639 ns). The bands were moved up to
slow 1.25 to 1.55 ns, typical 0.80 to 1.00 ns and fast 0.53 to 0.67 ns, with
the same widths, so the -0.30 ns output rule stands. The excess is now the
figure of that layout, rounded (0.17, 0.14 and 0.12 ns). Between the two
layouts it moved by up to 0.06 ns, so a tree within about 0.05 ns of a bound
can be judged on the wrong side before routing. The routed, extracted check
decides.

Open
----

The trials above were not routed. The layout was built again after the
reset change, as the section above states. The stage log of the 64c8d51 run shows a slow setup slack of 0.911 ns
after repair. Every run of the stage here gave 0.465 ns with the constraints
as they now stand, the stage from before this change included, so the
difference does not come from this change. The sign-off timing check was not
run. Its limits bound the minimum output delay only from above at 0, which
-0.30 ns meets, and ``signoff validate`` accepted the configuration.
