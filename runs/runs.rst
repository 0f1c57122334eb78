Runs
====

The layout flow reads the synthesized netlist from
``build/synth/piave_sync.v``, with ``FIELD_PHASES`` = 2. The first four runs
below used the netlist of the first complete RTL (25,656 cells and 3,433
registers), the next two the netlist of the revised RTL (25,532 cells and
3,422 registers), and the last four the netlist of commit e865b86 with the
synchronized configuration reset (25,664 cells and 3,425 registers), which
later commits left unchanged. Slacks are in ns, at the slow corner for setup and at the
fast corner for hold, from the flow's own timing. "Not reached" means that
the run stopped before the figure existed. The area is the design area with
the four SRAMs, in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - :doc:`clock_tree_depth`
     - first
     - clock tree, not repaired
     - -0.400
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - :doc:`clock_tree_skew`
     - first
     - clock tree, repaired
     - 1.148
     - 0.000
     - 0.053
     - not reached
     - not reached
     - 1,043,022
   * - :doc:`sram_hold`
     - first
     - final views
     - 1.254
     - 0.000
     - 0.054
     - 0
     - 0
     - 1,045,887
   * - :doc:`routed_layout`
     - first
     - GDS
     - 1.192
     - 0.000
     - 0.047
     - 0
     - 0
     - 1,046,322
   * - :doc:`platform_lef`
     - revised
     - GDS
     - 0.960
     - 0.000
     - 0.046
     - 0
     - 0
     - 1,045,970
   * - :doc:`signoff`
     - revised
     - whole sign-off
     - 1.141
     - 0.000
     - 0.045
     - 0
     - 0
     - 1,045,970
   * - :doc:`clock_arrival_target`, :doc:`reset_crossings`
     - synchronized reset
     - GDS
     - 1.168
     - 0.000
     - 0.051
     - 0
     - 0
     - 1,045,785
   * - :doc:`signoff`, b659780 run
     - synchronized reset
     - whole sign-off
     - 1.295
     - 0.000
     - 0.074
     - 0
     - 0
     - 1,045,785
   * - :doc:`signoff`, add3f6a run
     - synchronized reset
     - whole sign-off, frozen outline and locked goal
     - 1.295
     - 0.000
     - 0.074
     - 0
     - 0
     - 1,045,785
   * - :doc:`release`, release 1.0 run on 1dec824
     - synchronized reset
     - whole sign-off and release bars
     - 1.295
     - 0.000
     - 0.074
     - 0
     - 0
     - 1,045,785
   * - :doc:`eco_field_timeout`, a423d34 run
     - release 1.1, patched copy (25,794 cells, 3,434 registers)
     - functional ECO on the 1.0 layout to GDS, whole sign-off
     - 1.295
     - 0.000
     - 0.075
     - 0
     - 0
     - 1,047,641
   * - :doc:`release`, release 1.1 run on dc21c3a
     - synchronized reset and release 1.1
     - whole sign-off of both and release bars
     - 1.295
     - 0.000
     - 0.075
     - 0
     - 0
     - 1,047,641
   * - :doc:`spare_cells`, first layout of the set
     - release 1.1, patched copy
     - 18 spare clusters on the 1.1 layout to GDS, whole sign-off; 135 wires
       of 1.1 moved
     - 1.295
     - 0.000
     - 0.075
     - 0
     - 0
     - 1,055,447
   * - :doc:`spare_cells`, 5d9c9fd run
     - release 1.1, patched copy
     - 24 spare clusters on the 1.1 layout with its wiring held, to GDS,
       whole sign-off
     - 1.295
     - 0.000
     - 0.075
     - 0
     - 0
     - 1,058,049
   * - :doc:`release`, release 1.2 run on 392c619
     - synchronized reset and releases 1.1 and 1.2
     - whole sign-off of all three and release bars
     - 1.295
     - 0.000
     - 0.075
     - 0
     - 0
     - 1,058,049

   * - :doc:`timeout_status`, 27213dd run
     - release 1.3, patched copy (25,790 cells, 3,435 registers)
     - status bit from 7 spares on the 1.2 layout, metal and vias alone,
       with its wiring held, to GDS, whole sign-off
     - 1.295
     - 0.000
     - 0.075
     - 0
     - 0
     - 1,058,049
   * - :doc:`release`, release 1.3 run on 15e27a2
     - synchronized reset and releases 1.1 to 1.3
     - whole sign-off of all four and release bars
     - 1.295
     - 0.000
     - 0.075
     - 0
     - 0
     - 1,058,049
   * - :doc:`compact`, first unit assignment
     - release 1.3 netlist (25,794 cells, 3,435 registers)
     - compact outline, segment sync in the channel, to global routing
     - not reached
     - not reached
     - not reached
     - 1 track
     - not reached
     - not reached
   * - :doc:`compact`, 07e6970 run
     - release 1.3 netlist
     - compact outline with the spare set designed in, to GDS, whole
       sign-off
     - 1.152
     - 0.000
     - 0.075
     - 1 track
     - 0
     - 1,059,377
   * - :doc:`fast`, first layouts
     - fast grade netlist (26,262 cells, 3,435 registers)
     - 1.3 outline at 8.333 ns, SRAM clocks hung on the tree above their
       read registers' leaf, then on ungated tree nets in reach; clock tree,
       stopped
     - 0.111
     - 0.000
     - not reached
     - not reached
     - not reached
     - not reached
   * - :doc:`fast`, third layout
     - fast grade netlist
     - SRAM clocks through their own buffers, chosen by the advance, to GDS,
       whole sign-off
     - 0.189
     - 0.000
     - 0.058
     - 0
     - 0
     - 1,061,690
   * - :doc:`fast`, no-advance layout
     - fast grade netlist
     - SRAM clocks left to the tree builder, to the final views, sign-off
       ``--only slack``
     - 0.235
     - 0.000
     - 0.051
     - 0
     - 0
     - 1,063,550
   * - :doc:`fast`, b529f43 run
     - fast grade netlist
     - SRAM clocks chosen by the read slack, to GDS, whole sign-off
     - 0.281
     - 0.000
     - 0.055
     - 0
     - 0
     - 1,061,779
   * - :doc:`low_power`, first layout of the 1.3 netlist
     - 1.3 netlist (25,790 cells, 3,435 registers)
     - 1.3 outline and pins, spares designed in; spare stage, stopped at
       23 clusters
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - :doc:`low_power`, first settings
     - 1.3 netlist
     - 24 spare clusters, the 1.0 tree cells, to GDS, power run
     - 1.066
     - 0.000
     - 0.050
     - 0
     - 0
     - 1,060,553
   * - :doc:`low_power`, tree without ``sg13g2_buf_16``
     - 1.3 netlist
     - ``sg13g2_buf_4`` at the leaves, to GDS, power run
     - 0.692
     - 0.000
     - 0.042
     - 0
     - 0
     - 1,057,546
   * - :doc:`low_power`, first full layout
     - changed netlist, registers without ``Q_N`` (26,948 cells, 3,436
       registers)
     - the build's tree, downsizing on, to GDS, whole sign-off
     - 0.777
     - 0.000
     - 0.085
     - 0
     - 0
     - 1,043,258
   * - :doc:`low_power`, build's run
     - changed netlist
     - downsizing off, to GDS, whole sign-off
     - 1.096
     - 0.000
     - 0.085
     - 0
     - 0
     - 1,042,913
   * - :doc:`two_sram`, delay SRAM on the north edge
     - two-SRAM netlist (26,897 cells, 3,436 registers)
     - the two macros swapped, to detailed placement
     - 1.148
     - 0.000
     - not reached
     - not reached
     - not reached
     - 984,912
   * - :doc:`two_sram`, first layout with 24 spare clusters
     - two-SRAM netlist
     - spare stage, stopped on a logic cell 369.1 um from the nearest
       cluster
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - :doc:`two_sram`, development run
     - two-SRAM netlist
     - 26 spare clusters, to GDS, whole sign-off
     - 1.258
     - 0.000
     - 0.073
     - 0
     - 0
     - 1,013,551
   * - :doc:`release`, release 5.0 run on 51bfd6b
     - two-SRAM netlist, and those of releases 1.0 to 4.0
     - whole sign-off of all eight and release bars; the 5.0 layout equals
       the development run's
     - 1.258
     - 0.000
     - 0.073
     - 0
     - 0
     - 1,013,551

   * - :doc:`corrections`, first layout of release 5.1
     - 5.1 netlist (26,906 cells, 3,436 registers)
     - 5.0 settings with the south pins placed again, to GDS, whole sign-off
       without a recorded row; 24 pins off the 5.0 abstract
     - 1.308
     - 0.000
     - 0.089
     - 0
     - 0
     - about 1,012,770
   * - :doc:`corrections`, development run
     - 5.1 netlist
     - every pin from the 5.0 list, to GDS, whole sign-off
     - 1.279
     - 0.000
     - 0.073
     - 0
     - 0
     - 1,013,687
   * - :doc:`release`, release 5.1 run on c9a2038
     - 5.1 netlist, and those of releases 1.0 to 5.0
     - whole sign-off of all nine and release bars; the 5.1 layout equals
       the development run's
     - 1.279
     - 0.000
     - 0.073
     - 0
     - 0
     - 1,013,687

The ECO, spare and status-bit rows give the changed layout's figures; the
release 1.1 to 1.3 runs' figures for the earlier layouts equal those of the
earlier release runs. The release 5.0 row gives the derivative's figures;
its final DEFs of 1.0 to 4.0 equal those of their releases. The release 5.1
row gives the figures of 5.1, and its final DEFs of 1.0 to 5.0 equal those of
their releases.
The DRC column counts the router's checker, and the sign-off row the kit's
deck as well. :doc:`synthesis` records the first synthesis, :doc:`placement` the placed timing of each pipeline stage and SRAM read, :doc:`mutants`
the mutant check, and :doc:`rtl_freeze` the frozen outline. :doc:`register_cloning` records
why the clone stage makes no copy. :doc:`reset_crossings` records the
reset-domain crossings before and after the synchronized configuration
reset, and :doc:`clock_arrival_target` the trials of the common clock
arrival band. :doc:`release` records the release runs and their release
bars, :doc:`eco_field_timeout` the functional ECO of release 1.1, and
:doc:`spare_cells` the spare cells of release 1.2, :doc:`timeout_status`
the metal-only change of release 1.3, and :doc:`compact` the compact
derivative of release 2.0, :doc:`fast` the fast grade of release 3.0, and
:doc:`low_power` the low-power build of release 4.0. Its first two rows and
the tree row give the flow's own slack, and its last two sign-off's.
:doc:`two_sram` records the two-SRAM derivative of release 5.0, whose area
counts its two 1024 x 64 SRAMs. Its placement row gives the flow's own slack,
and its development run sign-off's setup slack at the slow corner and hold
slack at the fast corner. :doc:`corrections` records release 5.1, whose rows
give sign-off's slacks, and :doc:`corrections_timing` its timing loop runs.
:doc:`field_parity` records the field parity run at its threshold.
The overflow column gives what the final congestion table of global routing
reports. Only the compact derivative's runs end global routing with overflow,
which detailed routing cleared. The rows of the grade and the low-power build
first gave the router's last progress line (1 to 3 tracks), though an extra
round had cleared that overflow in each of those runs. The WNS of the grade's rows is sign-off's
setup slack, from the whole sign-off runs of the third layout and the
b529f43 run and from a run of ``--only slack`` on the final DEF of the
no-advance layout. The first layouts' WNS and the no-advance layout's hold
are the flow's own figures.
