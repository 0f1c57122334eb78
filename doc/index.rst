Piave-SYNC
==========

Piave-SYNC is the 8-VSB synchronization front end of the ATSC demodulator. It
takes 10-bit I/Q samples from the IF down-converter at up to 53 Msps (60 Msps
in the fast grade of release 3.0), removes
the carrier offset, resamples to two samples per symbol, finds segment and
field sync, and hands the equalizer a valid-qualified 12-bit stream with
segment and field marks. It is hardened flat as ``piave_sync`` on IHP SG13G2
at 106 MHz, with about 25,700 standard cells from synthesis (28,800 after
layout) and four 1024 x 32 SRAMs, as a fast grade at 120 MHz, and as a
low-power build at 106 MHz.

You start with the specification for the cycle-level behaviour and with the
interface for what is seen at the ports and registers. The floorplan gives the
physical plan with its derived sizes and margins. The integration notes are
for the team that places the block in the demodulator, and the release notes
say what each release holds. Building and testing says how you build each
release and what CI and sign-off run.

.. toctree::
   :maxdepth: 1

   specification
   interface
   floorplan
   integration
   design_review
   release_notes
   building
