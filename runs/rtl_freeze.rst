RTL freeze
==========

The RTL is frozen at commit 5c10ae8, the commit of the whole sign-off run.
The floorplan check (``scripts/check_floorplan.tcl``, 44 of 44) measured the
outline on the placed design of that run:

.. code-block:: text

   core 1552.32 x 1164.24 um, die 1572.48 x 1179.36 um, utilization 52.87%
   PASS starting utilization 52.87% (target 53% +-1)
   PASS outline 1572.48 x 1179.36 um is 4:3

.. list-table::
   :header-rows: 1

   * - Figure
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - die
     - 1,572.48
     - 1,179.36
     - 1.855
   * - core
     - 1,552.32
     - 1,164.24
     - 1.807

Starting utilization is the synthesized netlist's cell area (394,743 um2)
plus the four SRAMs (560,731 um2) over the core area. Since the first
complete synthesis the RTL has changed twice: the segment delay now drops a
found field at every segment-start readout, a hazard that the document
review found, and ``rtl/sram_1024x32.sv`` gained the single-port assertion
that the design review names as a covering test, which adds no logic. A later RTL change needs a reason from a report, a review or a failing
test.

Changes after the freeze
------------------------

The RTL changed once after the freeze, in commit e865b86, for three cases of
a second plan review (R11 and R13 in :doc:`../doc/design_review`). The
configuration reset now acts only through two-flip-flop synchronizers and
synchronous clears, and the segment delay holds the mid-symbol sample back by
four cycles. The outline stayed as frozen. The netlist grew from 25,532 to
25,664 cells (394,743 to 395,884 um2), which moves the starting utilization
from 52.87% to 52.93%, inside the floorplan check's 53% +-1:

.. code-block:: text

   cells 395884 um2, macros 560731 um2
   core 1552.32 x 1164.24 um, die 1572.48 x 1179.36 um, utilization 52.93%
