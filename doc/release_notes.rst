Release notes
=============

Release 1.0
-----------

Release 1.0 of Piave-SYNC is commit 1dec824. It is the
complete block, hardened flat as ``piave_sync`` on IHP SG13G2 at 106 MHz with
four 1024 x 32 SRAMs, on the outline frozen at the RTL freeze. Later commits
that change only documents or run records keep the release's design, flow and
views.

The release run rebuilt the design on a clean clone of commit 1dec824 with an
empty ``HOME`` (:doc:`../runs/release`). ``make signoff
SIGNOFF_OPTIONS="-j 10 --record"`` built the layout and the views, ran the
project's own scripts and the whole sign-off run, and ended SIGNOFF PASS with
29 checks passed and every own script passing. On the same build,
``signoff run signoff/piave_sync.toml --release`` ended SIGNOFF PASS with 30
checks passed, the record check among them, and nothing open.

Targets
~~~~~~~

.. list-table:: Targets of the specification against the release run
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - core clock at the slow corner (1.08 V, 125 C), 5% OCV
     - 9.434 ns
     - setup slack 1.295 ns, hold slack 0.074 ns at the fast corner, in
       both modes at all three corners
   * - configuration clock, asynchronous
     - 40 ns
     - setup slack 19.771 ns, hold slack 0.103 ns
   * - core clock insertion delay and skew, every corner
     - 2.7 ns and 0.6 ns
     - 1.559 ns and 0.310 ns at the slow corner
   * - port budgets (sample input, equalizer output, status, register port)
     - 3.8, 4.7, 5.0 and 18 ns
     - met at every corner (sign-off ``slack``)
   * - carrier loop round trip, input port to interpolator output
     - 8 and 14 cycles
     - 4 and 6 cycles
   * - stage balance, S1 to S5
     - 1.5 ns
     - 0.346 ns
   * - loads on a fractional-delay or strobe register
     - 24
     - 15, so no copy was needed
   * - static IR drop per rail
     - 3%
     - 0.029%, at the assumed feed points
   * - outline, 4:3, frozen at the RTL freeze
     - 53% starting utilization, die area 1,854,000 to 1,855,000 um\ :sup:`2`
     - 52.93%, 1,572.48 x 1,179.36 um (1,854,520 um\ :sup:`2`)
   * - standard cells
     - at most 52,000
     - 25,664 synthesized, 28,771 after layout
   * - throughput
     - one sample every two cycles
     - 2.000 cycles per sample in the workload run
   * - DRC, LVS, antennas, routing
     - clean
     - clean, with no waiver
   * - coverage and mutants
     - 90% of lines and branches, 26 of 30 and 14 of 20 mutants
     - 98.9% and 98.8%, 28 of 30 and 19 of 20

Views
~~~~~

``make`` on a clean checkout of commit 1dec824 builds every view under
``build/views``, and ``make views`` builds them alone from a built layout.
:doc:`integration`, section Delivered views, describes each file and how it
was made.

- ``piave_sync.gds``, the merged layout with the SRAMs
- ``piave_sync.lef``, the abstract
- ``piave_sync.v``, the final netlist with the scan chains
- ``piave_sync_func.sdc`` and ``piave_sync_shift.sdc``, the constraints of
  each mode
- ``piave_sync_slow.spef``, ``_typ`` and ``_fast``, the parasitics of each
  corner
- ``piave_sync_func_slow.lib``, ``_typ`` and ``_fast``, and the same three for
  ``shift``, the timing views of each mode and corner

In the release run the views check passed on every view and both of its bad
cases were rejected, and the functional timing views agreed with the flat
layout within 3 ps at the worst port of every interface.

Open and unchecked items
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - mutants 4, 29 and 91 survive
     - no input can show them (:doc:`../runs/mutants`)
   * - the sign-off RTL check leaves 345 of 10,956 compare points to random
       cycles
     - synthesis builds the multipliers from radix-4 digits and the
       population counts as compressor trees, which the check cannot match
       within its limits. The equivalence check of the synthesized netlist
       against the RTL and sign-off ``equiv`` of the final netlist against it
       together prove every point (:doc:`../runs/signoff`).
   * - feed points of the supply
     - assumed at a 302.4 um pitch of the chip's TopMetal2 straps; the chip
       must confirm them (:doc:`integration`, section Supplies)
   * - the neighbours' clock trees
     - the down-converter and the equalizer must reach the same mean arrival
       bands, which this block cannot check
   * - a core access performed inside the last period before ``rst_n``
       falls
     - allowed by the interface, and never seen in simulation, which has no
       cell delays
   * - the clock arrival band before routing
     - judged on a placement estimate less an excess taken from one layout;
       the routed check decides
   * - density and metal fill, chip-level DRC, LVS and antennas
     - the chip's job (:doc:`integration`, section What was not checked)
