Piave-SYNC specification
========================

Piave-SYNC is the 8-VSB synchronization front end of the ATSC demodulator. It
takes 10-bit I/Q samples from the IF down-converter at up to 53 Msps, removes
the carrier offset, resamples to two samples per symbol, finds segment and
field sync, optionally applies the NTSC-rejection comb and delays the stream by
one segment, so that the field mark lands on the field-sync segment itself. The
equalizer receives a valid-qualified 12-bit I/Q stream with segment and field
marks.

The block is one hardened level, ``piave_sync``, on IHP SG13G2 with four
``RM_IHPSG13_1P_1024x32_c2_bm_bist`` single-port SRAMs. This document is the
specification that the RTL, the reference model and the testbench are written
from. It describes release 5.1 with the four SRAMs of releases 1.0 to 4.0,
whose place the two SRAMs of section `Two-SRAM derivative`_ take in releases
5.0 and 5.1. The release notes list where earlier releases differ. Ports, registers and the reset and
collision rules seen from outside are in :doc:`interface`. The physical plan is
in :doc:`floorplan`.

Conventions
-----------

All words are two's complement unless called unsigned. Cycle ``t`` is the
``clk`` cycle that ends with rising edge ``E(t)``. A register "loaded in cycle
``t``" takes its new value at ``E(t)`` and shows it from cycle ``t+1``. A
"pulse" is a one-cycle flag of an unconditioned register.

Rounding and saturation follow one rule wherever an arithmetic result
narrows, and a bit field taken from a phase accumulator is truncated:

- ``rshift(x, k)`` is ``(x + 2^(k-1)) >>> k`` for ``k > 0`` and ``x`` for
  ``k = 0``. The shift is arithmetic, so the discarded bits are truncated
  toward minus infinity.
- ``satN(x)`` clamps ``x`` to ``[-2^(N-1), 2^(N-1)-1]``.
- 32-bit accumulators that are called saturating use ``sat32`` on the exact
  sum. Phase accumulators wrap.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Use
   * - ``clk``
     - 106 MHz (9.434 ns), 25 MHz in ``shift``
     - every unit but the port side of the register interface
   * - ``cfg_clk``
     - 25 MHz (40 ns), asynchronous to ``clk``
     - register port
   * - ``rst_n``
     - active low, asynchronous assertion
     - core reset, released through ``reset_sync`` in ``clk``
   * - ``cfg_rst_n``
     - active low, synchronized in both directions
     - configuration reset, through ``sync_2ff`` into ``cfg_clk`` for the
       port and through a second ``sync_2ff`` into ``clk`` for the core side
       of the register handshake
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - functional mode
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - scan shift, both clocks at 25 MHz

The core reset uses ``reset_sync``, two flip-flops with asynchronous clear.
Its output ``core_rst_n`` goes low as soon as ``rst_n`` goes low, and high at
the second rising edge of ``clk`` after ``rst_n`` rises. In ``test_mode`` the
output is the reset pin itself, so the tester controls the asynchronous reset.

The configuration reset has no asynchronous path. ``cfg_rst_n`` is sampled by
two ``sync_2ff`` synchronizers, one in each clock, whose outputs are
``cfg_rst_n_cfg`` and ``cfg_rst_n_core``. The flip-flops that the
configuration reset controls are cleared synchronously in every cycle of
their clock in which that output is low. The output follows ``cfg_rst_n``
at the second rising edge of its clock, so the registers are first cleared
at the third rising edge after ``cfg_rst_n`` falls and last cleared at the
second after it rises. ``cfg_clk`` and ``clk`` must run during the reset. This keeps the
register port from clearing a request or acknowledge between clock edges.
Such a clear could move the write enable of a core register, or the clock
gate of the held transfer, inside its setup window while that register is
not in reset, and load a value that nobody wrote.

Every flip-flop in ``clk`` except the core side of the register handshake is
cleared by the synchronized core reset ``core_rst_n``. The held address, data
and write flag of the register port have no reset. The synchronizers of the
register handshake, of the status mirrors and of ``cfg_rst_n`` have no reset
and follow their inputs. All other flip-flops are cleared by one of the two
resets, so a gate-level run from a random state matches the model once both
resets have acted with the clocks running. SRAM contents are never cleared
(see `First pass`_).

Clock gating uses ``clock_gate``, a wrapper of the kit's ``sg13g2_slgcp_1``
with its test enable on ``scan_en``. Enables travel with the data, and each
stage has its own gate. The SRAM clocks are not gated.

Data path
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Loaded in cycle
     - Work
   * - S0
     - ``k`` (``in_valid`` high)
     - ``in_i``, ``in_q`` and the sine-table output
   * - S1
     - ``k+1`` (sample accepted)
     - derotated sample (newest window tap), carrier phase, timing NCO
   * - S2
     - ``k+2`` (strobe)
     - Farrow coefficients, pilot-loop filter
   * - S3
     - ``k+3``
     - ``v = c3 mu + c2``
   * - S4
     - ``k+4``
     - ``v = v mu + c1``
   * - S5
     - ``k+5``
     - ``y = v mu + c0``, rounded and saturated

A sample present on the input port in cycle ``k`` produces its interpolator
output, when the strobe fires for it, in the register loaded in cycle ``k+5``.
That is six register stages from the input port against the limit of 14.

Input stage
~~~~~~~~~~~

In every cycle ``valid0`` is loaded with ``in_valid``. ``in_i`` and ``in_q``
(10-bit signed) are loaded into ``i0`` and ``q0`` in each cycle in which
``in_valid`` is high. In cycle ``k+1`` the sample is accepted when

    ``accept = valid0 & ~accepted_last``

where ``accepted_last`` is ``accept`` of the previous cycle (a register
cleared by reset). A sample with ``valid0`` high that is not accepted is
dropped, and ``overrun`` is set. ``overrun`` is sticky and is cleared by
writing 1 to bit 3 of ``CONTROL``. The write loads a clear pulse, which
clears ``overrun`` at the end of the cycle after the one in which the core
performs the write. When the clear and a new overrun fall in one cycle, the
overrun wins.

``sample_count`` (32 bits, wraps) counts accepted samples: it increments in
every cycle in which ``accept`` is high.

Carrier NCO and sine table
~~~~~~~~~~~~~~~~~~~~~~~~~~

The carrier phase ``P`` is a 32-bit wrapping accumulator, one turn per 2^32.
In every cycle with ``accept`` high it is loaded with
``P + carrier_nominal + F``, where ``F`` is the pilot-loop output as it stands
in that cycle.

The sine table is loaded in every cycle in which ``in_valid`` is high, from
``P`` as it stands in that cycle, so the table output that meets a sample in
S1 was computed from the phase after all earlier accepted samples. With
``a = P[31:22]``, quadrant ``q = a[9:8]`` and index ``n = a[7:0]``:

    ``T[n] = floor(2047 * sin(2 pi (n + 0.5) / 1024) + 0.5)`` for n = 0 .. 255

.. list-table::
   :header-rows: 1

   * - ``q``
     - ``sin``
     - ``cos``
   * - 0
     - ``T[n]``
     - ``T[255-n]``
   * - 1
     - ``T[255-n]``
     - ``-T[n]``
   * - 2
     - ``-T[n]``
     - ``-T[255-n]``
   * - 3
     - ``-T[255-n]``
     - ``T[n]``

``cos`` and ``sin`` are 12-bit signed. The table contents are generated by
``rtl/gen_sine_table.tcl``, which writes ``rtl/sine_table.sv``.

Derotator
~~~~~~~~~

In the cycle after S0, when ``accept`` is high, the derotated sample is
loaded into S1:

    ``di = sat12(rshift(i0 * cos + q0 * sin, 9))``

    ``dq = sat12(rshift(q0 * cos - i0 * sin, 9))``

This is ``(i0 + j q0)`` times ``(cos - j sin)`` with a gain of 2047/512.
``valid1`` is a pulse loaded with ``accept``.

Pilot loop
~~~~~~~~~~

The pilot appears as a constant on the derotated I, so the derotated Q is the
phase error ``e = dq``. In each cycle with ``valid1`` high, and with
``CONTROL.carrier_loop`` set:

    ``integ = sat32(integ + (e <<< ki))``

    ``F = sat32(integ_new + (e <<< kp))``

where ``integ_new`` is the new integrator value and ``kp`` and ``ki`` are the
4-bit fields of ``CARRIER_GAIN``. With ``CONTROL.carrier_loop`` clear, both
``integ`` and ``F`` are loaded with zero in every cycle. ``F`` is read as
``CARRIER_CORR``.

The carrier loop round trip is phase register, sine table register, S1,
``F``, phase register: four cycles against the limit of eight. Because ``P``
is loaded on ``accept`` (cycle ``k+1`` for the sample loaded into S0 in cycle
``k``) and ``F`` in the cycle after, the phase of sample ``n`` is
``P[n] = P[n-1] + carrier_nominal + F(n-2)`` whatever the spacing of the input
samples, where ``F(m)`` is the value loaded from sample ``m``.

Timing NCO
~~~~~~~~~~

``D`` is the 32-bit unsigned distance to the next output instant, in input
samples, with 28 fraction bits (Q4.28). It counts from the window's base tap
(see `Interpolator`_). In each cycle with ``accept`` high:

    ``D1 = D - 2^28``

    if ``D1 < 2^28``: ``strobe1 = 1``, ``mu1 = D1[27:16]``, ``D = D1 + step``

    else: ``strobe1 = 0``, ``D = D1``

``strobe1`` and ``mu1`` are loaded in the same cycle as S1. ``D`` resets to
``2^29`` (2.0). ``step`` is the register of the timing loop, kept within
``[2^29, 2^31 - 1]``, so at most one output is produced for every two
accepted samples and the interpolator produces at most one result every four
cycles.

Interpolator
~~~~~~~~~~~~

``farrow_interp`` runs once for I and once for Q. The window holds the last
four derotated samples. ``w0`` is the S1 register itself; ``w1``, ``w2`` and
``w3`` shift from it in each cycle with ``accept`` high, so after S1 is
loaded with sample ``n`` the window is ``w0 = x(n)``, ``w1 = x(n-1)``,
``w2 = x(n-2)``, ``w3 = x(n-3)``. The output instant lies between ``w2``
(position 0) and ``w1`` (position 1) at ``mu / 4096``. With
``a = w3``, ``b = w2``, ``c = w1``, ``d = w0``:

    ``s1 = -2a - 3b + 6c - d``

    ``s2 = a - 2b + c``

    ``s3 = -a + 3b - 3c + d``

S2 is loaded in the cycle after S1 when ``valid1`` and ``strobe1`` are both
high (``strobe2``), with

    ``c0 = b << 4``

    ``c1 = rshift(s1 * 2731, 10)``

    ``c2 = s2 << 3``

    ``c3 = rshift(s3 * 2731, 10)``

2731/16384 stands in for 1/6; the products are built as shift-adds. The
coefficients carry four fraction bits: ``c0`` 16 bits, ``c1`` 18 bits, ``c2``
and ``c3`` 17 bits.

The Horner stages use ``mu`` as an unsigned 12-bit fraction. Each stage adds
its rounding constant inside the same multiply-add:

    S3: ``v3 = (c3 * mu + (c2 << 12) + 2^11) >>> 12`` (18 bits)

    S4: ``v4 = (v3 * mu + (c1 << 12) + 2^11) >>> 12`` (19 bits)

    S5: ``y = sat12((v4 * mu + (c0 << 12) + 2^15) >>> 16)``

Each stage is loaded when its own strobe copy is high: ``strobe3``,
``strobe4`` and ``strobe5`` are pulses loaded from the previous copy, and
``mu2``, ``mu3``, ``mu4`` are loaded with the previous copy when that stage
loads. Every ``farrow_interp`` keeps its own copies. The interpolator output
``y`` (I and Q) and the pulse ``y_valid`` (``strobe5``) leave in the cycle
after S5 is loaded.

Timing loop
~~~~~~~~~~~

On each ``te_valid`` pulse from segment sync, with ``CONTROL.timing_loop``
set:

    ``tinteg = sat32(tinteg + rshift(te, tki))``

    ``T = sat32(tinteg_new + rshift(te, tkp))``

where ``tkp`` and ``tki`` are the fields of ``TIMING_GAIN`` (right shifts).
With ``CONTROL.timing_loop`` clear both are loaded with zero in every cycle.
In every cycle ``step`` is loaded with the unsigned ``timing_nominal`` - ``T`` clamped to
``[2^29, 2^31 - 1]``. ``T`` is read as ``TIMING_CORR``.

A positive ``te`` means the phase-0 samples are late, so ``T`` grows and
``step`` shrinks.

The reset value of ``TIMING_GAIN``, 0x0082 (``tkp`` = 2, ``tki`` = 8), puts
the filter's zero at 64/65 per segment, closer to 1 than the pole at 15/16 per
segment that the 1/16 leak of the segment-sync integrals puts into ``te``, so
the loop settles. Gains with ``tki - tkp`` = 3 slip symbols and those with 4
keep swinging. From 5 up the loop settles, fastest at ``tkp`` = 2. At the
reset value and the nominal rate, from a start 0.25 or 0.45 symbol off the
symbol centres, the mean offset of the phase-0 samples in each segment stays
within 0.07 symbol from segment 120 of the stream on and within 0.05 symbol
from segment 180 on. From the centres it stays within 0.05 symbol, which is
how far the data moves a settled loop. From a start 0.45 symbol off, the
samples can settle on the centres of the neighbouring symbol instead, and
segment lock can drop once and return in the first 20 segments, while the
phase lies near half a symbol. The loop follows a symbol rate up to 25 ppm
off the nominal step without a slip, with a transient of up to 0.49 symbol,
after which the segment means stay within 0.07 symbol from segment 120 on
and within 0.05 symbol from segment 240 on. It slips symbols from 30 ppm on
while segment lock holds. Each bound lies above the worst of the runs
behind it: 512 runs of 420 segments, each with its own data and its own
symbol of a segment at which the stream begins, for the figures from 0.25
and 0.45 symbol, from the centres and at 25 ppm. The slips from 30 ppm on
and the gains that settle rest on one run per offset and per gain. All runs
are on a clean signal at 53 Msps with 48 LSB per unit level (level 7 at 336
LSB) and a linear pulse between symbols (:doc:`../runs/corrections_timing`,
which gives the worst run of each figure and how many runs it rests on), and
the figures hold at that level only. Nothing normalises ``te``, which is
proportional to the signal level, so the loop gain scales with the level: a
weaker signal pulls in more slowly and follows a smaller symbol rate offset.
The pull-in time, the rate range and the gains that settle are not given for
any other level.

Output stream position
~~~~~~~~~~~~~~~~~~~~~~

Segment sync owns the stream position: ``phase`` (0 or 1) and ``position``
(0 to 831). A ``y_valid`` sample carries the position and phase as they stand
in its cycle. After a phase-1 sample the position advances by one, and 831
wraps to 0. Phase 0 is the symbol sample and phase 1 the mid-symbol sample.
The position counter carries the position and phase with each sample through
the comb into the segment delay.

Segment sync
~~~~~~~~~~~~

For each phase ``h``, the correlation at position ``j`` uses the I samples of
that phase:

    ``corr_h(j) = y(j-3) - y(j-2) - y(j-1) + y(j)`` (14 bits)

where ``y(j-1)`` to ``y(j-3)`` are the three previous I samples of the same
phase, kept in a history that resets to zero.

The integrals ``A0`` (phase 0, ``u_seg_ram0``) and ``A1`` (phase 1,
``u_seg_ram1``) are 24-bit words at address ``j``, bits 23:0 of the SRAM word.
Each sample of phase ``h`` in cycle ``t`` starts a read-modify-write:

- cycle ``t``: read of address ``j`` is issued; ``corr``, ``j`` and the
  first-pass flag are registered.
- cycle ``t+1``: the SRAM output is registered at the macro's pins.
- cycle ``t+2``: ``r`` is the registered word, or zero when the sample's
  first-pass flag is set; ``A = sat24(r + corr - rshift(r, 4))`` is written
  to address ``j``. Peak tracking, lock and timing error act on ``A`` at the
  end of this cycle.

Peak search runs on ``A0``. At the phase-0 write of position 0, the tracker
from the segment just ended is evaluated and the tracker restarts with
``(A, 0)``. At every other phase-0 write the tracker takes ``(A, j)`` when
``A`` is strictly greater than its value. The evaluation (skipped when the
sample's first-pass flag is set) compares the tracker's position with the
stored peak ``p``: if equal, ``conf = min(conf + 1, 15)``; otherwise
``conf = max(conf - 2, 0)`` and ``p`` takes the tracker's position.
``seg_lock`` is loaded with ``conf_new >= LOCK_CFG.threshold`` at each
evaluation. ``p`` and ``conf`` reset to zero.

The sync pattern ends at ``p``, so the segment starts at
``seg_start = (p - 3) mod 832``.

The timing error is ``te = A1[p-1] - A1[p]`` (25 bits), taken from the values
as they are written. The phase-1 write of position ``(p-1) mod 832`` and of
``p`` each capture their ``A``; ``te_valid`` pulses in the cycle after the
later of the two writes in write order (position ``p`` when ``p > 0``,
position 831 when ``p = 0``), when ``seg_lock`` is set and neither sample had
its first-pass flag set.

Field sync
~~~~~~~~~~

The correlator takes hard decisions, ``bit = ~y[11]`` (1 for a sample of zero
or above). For each searched phase (``FIELD_PHASES``, 1 for phase 0 only, 2
for both) a 511-bit shift register takes the bit of each I sample of that
phase, the newest bit in bit 0, in the sample's cycle ``t``. The match count is
the number of bit positions ``i`` where ``sr[i] = pn511[510 - i]``, so that a
register that holds the whole PN511 sequence, first symbol oldest, matches in
all 511. The count of the register as it stands after the shift at the end of
cycle ``t`` is registered through three pipeline stages and compared with
``FIELD_THR`` in cycle ``t+4``: a count at or above the threshold is a
detection, registered at the end of cycle ``t+4``.

PN511 is the sequence ``a[0..510]`` with ``a[0..8] = 0, 0, 0, 0, 0, 0, 0, 1, 0``
and ``a[n+9] = a[n+7] ^ a[n+6] ^ a[n+4] ^ a[n+3] ^ a[n+1] ^ a[n]`` (polynomial
``x^9 + x^7 + x^6 + x^4 + x^3 + x + 1``). PN63 is ``b[0..62]`` with
``b[0..5] = 1, 1, 1, 0, 0, 1`` and ``b[n+6] = b[n+1] ^ b[n]``. These are the
sequences of ATSC A/53 Part 2, section 5.3.2 (Data Field Sync), which begin
0000 0001 0111 1111 and 1110 0100 1011 0111. A 1 is sent as +5 and a 0 as -5,
first element first. The RTL computes both sequences with a
constant function.

A detection is acted on only while the detector is idle. It records the phase
that detected (phase 0 when both detect in one cycle) and starts counting
samples of that phase. At the 126th such sample after the detecting one, the
newest 63 bits of that phase's register hold the middle PN63. Its match count
against PN63 (same orientation rule) is compared with 32 in the cycle after
that sample, and at the end of that cycle:

- ``field_found`` pulses with ``field_found_odd = (count >= 32)``;
- ``field_lock`` is set if ``seg_lock`` is set;
- the wrap count restarts at zero;
- the detector returns to idle.

The middle PN63 is sent inverted in every other field; a field whose middle
PN63 is sent as generated is called odd.

Field lock ends when no field sync is found for ``FIELD_TIMEOUT`` position
wraps. Here a field sync is the cycle of the PN63 check above, at whose end
``field_found`` pulses, and a position wrap (``seg_wrap``) is the cycle of the
phase-1 ``y_valid`` sample at position 831. The wrap count
(``wraps_since_field``, 9 bits) is cleared by a field sync, also when a wrap
falls in the same cycle. Otherwise each wrap adds one, and the count saturates
at 511. In each cycle ``field_lock`` is loaded by the first of these rules that
applies:

1. cleared while ``seg_lock`` is clear;
2. set by a field sync;
3. cleared at a wrap when ``FIELD_TIMEOUT`` is not 0 and
   ``count + 1 >= FIELD_TIMEOUT``, where ``count`` is the wrap count before
   that wrap.

The sum is formed in 10 bits, so a saturated count of 511 still ends the lock
at a timeout of 511. Field lock thus falls at the wrap at which the count of
wraps since the last field sync reaches ``FIELD_TIMEOUT``, the 314th wrap at
the reset value. A value of 0 turns the timeout off, and field lock then falls
only when ``seg_lock`` is cleared or the core is reset.

The rules use the register as it stands in the cycle, as every configuration
register is used. A wrap in the cycle of a write to ``FIELD_TIMEOUT`` is judged
with the old value, and a field sync in that cycle clears the count and sets
the lock as usual. Because the count runs on past the timeout, a value written
at or below the running count ends field lock at the next wrap. A value written
while field lock is clear has no effect until a field sync sets the lock and
restarts the count.

``lock_timed_out`` records that rule 3 has ended field lock. It is a register
of ``core_regs``, read as ``STATUS`` bit 6 and cleared by ``core_rst_n``.
``cfg_rst_n`` does not reach it. Field sync flags the cycle in which rule 3
ends a lock that is held:

    ``lock_timeout = field_lock & seg_lock & ~sync & wrap & (FIELD_TIMEOUT != 0) & (count + 1 >= FIELD_TIMEOUT)``

where ``sync`` is high in the cycle of a field sync (the PN63 check),
``wrap`` in the cycle of a position wrap, and ``count`` is the wrap count
before the wrap. ``lock_timed_out`` is loaded by the first row that applies:

.. list-table::
   :header-rows: 1

   * - In cycle ``t``
     - ``lock_timed_out`` from cycle ``t+1``
   * - ``core_rst_n`` low (asynchronous)
     - 0
   * - ``lock_timeout`` high
     - 1
   * - the core performs a write to ``CONTROL`` with bit 4 set
     - 0
   * - otherwise
     - unchanged

The flag thus rises at the edge at which rule 3 clears field lock, and a
clear in that cycle is lost. The clear acts in the cycle in which the core
performs the write, at the edge that loads the ``CONTROL`` bits, and not a
cycle later as the overrun clear does. Field lock cleared by rule 1 leaves
the flag as it is, also at a wrap at which the count reaches
``FIELD_TIMEOUT``, and so does a wrap that reaches ``FIELD_TIMEOUT`` while
field lock is clear.

Release 1.0 had a fixed timeout of 314 wraps and no ``FIELD_TIMEOUT`` register,
and its count saturated at 314. At the reset value of 314, field lock behaves
as it did in release 1.0.

NTSC comb
~~~~~~~~~

For each phase the comb keeps the last 12 samples of I and of Q of that phase.
In the cycle ``t`` of each ``y_valid`` sample (so that ``c_valid`` is high in
cycle ``t+1``) the comb output is loaded with
``sat12(x - x12)`` when ``CONTROL.comb`` is set, and with ``x`` otherwise,
where ``x12`` is the sample of the same phase twelve symbols earlier. The
history shifts with every sample of its phase, whether the comb is on or off,
so switching it on mid-stream uses true history. The comb output carries the
position and phase and a ``c_valid`` pulse.

Segment delay
~~~~~~~~~~~~~

``u_delay_ram_i`` and ``u_delay_ram_q`` hold one symbol a word at address
``j``: bits 11:0 the phase-0 sample, bits 23:12 the phase-1 sample, bit 24
the segment mark, bits 31:25 zero. A phase-0 comb sample is held. For a
phase-1 comb sample in cycle ``u``:

- cycle ``u``: read of address ``j`` is issued; the first-pass flag is
  registered with it.
- cycle ``u+1``: the old word is registered at the macro's pins.
- cycle ``u+2``: the new word (held phase-0 sample, this sample and
  ``mark = seg_lock & (j == seg_start)`` as they stand in cycle ``u``) is
  written to address ``j``.

The old word leaves as two output samples, unless the registered first-pass
flag is set:

- loaded in cycle ``u+2``: ``eq_valid`` = 1, ``eq_mid`` = 0, ``eq_i`` and
  ``eq_q`` the phase-0 samples, ``eq_seg_mark`` = the word's mark,
  ``eq_field_mark`` = mark and ``field_pending``;
- loaded in cycle ``u+6``: ``eq_valid`` = 1, ``eq_mid`` = 1, the phase-1
  samples, both marks 0.

The phase-1 sample is held back by four cycles so that no two ``eq_valid``
pulses are less than four cycles apart. Phase-1 comb samples are at least
eight cycles apart (see `Timing NCO`_), so the old word and the registered
first-pass flag still stand in cycle ``u+6``, and the next symbol sample is
loaded in cycle ``u+10`` at the earliest.

In every other cycle ``eq_valid``, ``eq_mid`` and both marks are loaded with
0, and ``eq_i`` and ``eq_q`` hold. ``field_pending`` is set by ``field_found``
(which also holds ``field_found_odd`` for it). It is cleared in cycle ``u+2``
of every phase-1 comb sample whose position equalled ``seg_start`` in cycle
``u``, whether or not the old word carries a mark, so a detection that finds
no marked segment start is dropped there. ``eq_field_odd`` is loaded with the
held parity whenever ``eq_field_mark`` is loaded with 1, and holds until the
next field mark. Set and clear in one cycle leave ``field_pending`` set.

First pass
~~~~~~~~~~

Each RAM pair has a first-pass flag, set by core reset. Segment sync clears
its flag at the end of the cycle of the phase-1 sample at position 831. The
segment delay clears its own at the end of the cycle of the phase-1 comb
sample at position 831. Each read-modify-write samples its pair's flag when it
issues its read. While it is set, segment sync takes the read data as zero and
updates neither lock nor timing error, and the segment delay keeps
``eq_valid`` and the marks low. Both flags are visible in ``STATUS``.

Register bank
-------------

The register map, reset values and access rules are in :doc:`interface`.

The port side (``cfg_port``, in ``cfg_clk``) registers ``reg_req``,
``reg_write``, ``reg_addr`` and ``reg_wdata`` on every edge, and runs three
states:

- idle: with the registered request high and the synchronized core
  acknowledge low, an address below 0x10 is answered at once (``reg_rdata`` is
  loaded for a read, ``reg_ack`` rises). Any other address loads the held
  address, data and write flag and raises ``core_req``.
- waiting: when the synchronized acknowledge is high, ``reg_rdata`` is loaded
  from the core's held read data for a read, ``reg_ack`` rises and
  ``core_req`` falls.
- done: when the registered request is low, ``reg_ack`` falls.

In every ``cfg_clk`` cycle in which ``cfg_rst_n_cfg`` is low, the registered
request, write flag, address and data, ``core_req``, ``reg_ack`` and
``reg_rdata`` are loaded with zero, and no transfer starts.

The core side (``core_regs``, in ``clk``) synchronizes ``core_req`` through
``sync_2ff``. When the synchronized request is high, its acknowledge is low
and both ``core_rst_n`` and ``cfg_rst_n_core`` are high, it performs the
access in one cycle (a write updates the register; a read loads the held read
data) and raises its acknowledge. When the synchronized request is low it
drops the acknowledge. In every cycle in which ``cfg_rst_n_core`` is low the
acknowledge is loaded with zero, and the held read data keeps its value until
the next read. The acknowledge
returns to ``cfg_clk`` through ``sync_2ff``.

The core reset state (``core_rst_n`` low) and ``overrun`` reach ``cfg_clk``
through ``sync_2ff`` for ``CFG_STATUS``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
     - Accesses per symbol
   * - ``u_seg_ram0``
     - ``A0``, 832 words, 24 bits
     - one read, one write
   * - ``u_seg_ram1``
     - ``A1``, 832 words, 24 bits
     - one read, one write
   * - ``u_delay_ram_i``
     - I samples, ``{mark, s1, s0}``
     - one read, then one write to the same address
   * - ``u_delay_ram_q``
     - Q samples, same layout
     - same

Each instance is ``sram_1024x32`` around the macro, with ``A_DLY`` tied to 1,
the BIST port tied off and the bit mask all ones. ``A_MEN`` is high only in a
cycle with a read or a write. The macro's read data appears after the clock
edge that reads it (7.25 to 7.5 ns at the slow corner) and goes straight into
registers at the macro's pins; every use of it is a cycle later.

Size
----

``FIELD_PHASES`` (1 or 2, planned 2) moves the size most: each phase costs a
511-bit shift register and a 511-input pipelined count. It is set after the
first synthesis to come nearest 33,000 cells; the counts are in
``runs/synthesis.rst``.

Two-SRAM derivative
-------------------

Release 5.0 is the release 4.0 build with its four 1024 x 32 SRAMs replaced
by two ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` macros. Its RTL is the 4.0 copy
with the patches of ``eco/two_sram``. The register map, reset values, modes,
ports and latencies in cycles are those of 1.3 and 4.0, and every port is
cycle-exact and bit-exact against them. Only the contents of the macros and
the cycles on which they are accessed change.

Memories of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both instances are ``sram_1024x64`` around the macro, with ``A_DLY`` tied to
1, the BIST port tied off and the bit mask all ones. ``A_MEN`` is high only in
a cycle with a read or a write. The address is the position ``j`` (0 to 831)
for both, and addresses 832 to 1023 are never used.

.. list-table::
   :header-rows: 1

   * - Instance
     - Bits
     - Contents
   * - ``u_seg_ram``
     - 23:0
     - ``A0``, the phase-0 integral of position ``j``
   * -
     - 31:24
     - zero
   * -
     - 55:32
     - ``A1``, the phase-1 integral of position ``j``
   * -
     - 63:56
     - zero
   * - ``u_delay_ram``
     - 11:0, 23:12
     - I of the phase-0 and the phase-1 sample of symbol ``j``
   * -
     - 24
     - segment mark, stored once
   * -
     - 31:25
     - zero
   * -
     - 43:32, 55:44
     - Q of the phase-0 and the phase-1 sample of symbol ``j``
   * -
     - 63:56
     - zero

The segment-sync word of position ``j`` is accessed once per pass as a pair.
Its phase-0 sample falls in cycle ``t`` and its phase-1 sample in cycle
``t1``, at least four cycles later. The comb passes the phase-1 sample on in
cycle ``u = t1 + 1``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``u_seg_ram``
     - ``u_delay_ram``
   * - ``t``
     - read of ``j``
     -
   * - ``t+1``
     - both halves registered at the macro's pins
     -
   * - ``t+2``
     - no access; peak tracking acts on ``A0``
     -
   * - ``t1+1`` (``u``)
     -
     - read of ``j``
   * - ``t1+2``
     - write of ``j`` with ``A0`` and ``A1``; the timing error acts on ``A1``
     - old word registered at the macro's pins
   * - ``t1+3``
     -
     - write of ``j``

``A0`` and ``A1`` are formed as in `Segment sync`_, with ``r`` taken from bits
23:0 and 55:32 of the word read in cycle ``t``. The operands of ``A0`` stand
from cycle ``t`` to the next phase-0 sample, so ``A0`` written in cycle
``t1+2`` equals the value that peak tracking took in cycle ``t+2``. The
output delay keeps the schedule of 1.3 (see `Segment delay`_). Each macro
therefore sees one read and one write per position.

Three rules hold in every pass and are checked by assertions in simulation:

- No phase-0 sample falls from the read of a pair to its write, the write
  cycle included.
- A word read while the first-pass flag is clear has been written since the
  last core reset.
- Both halves of a write carry the same position and first-pass flag.

Events that reach the segment sync
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pair whose read has been issued and whose write has not is broken when
its write is lost. The word then keeps its old contents in both halves,
where 1.3 had already written ``A0`` once cycle ``t+2`` had passed. The table
lists every event that changes the phase, the position or a first-pass flag
out of turn.

.. list-table::
   :header-rows: 1

   * - Event
     - Segment sync and output delay
     - Effect on an open pair
   * - core reset (``rst_n`` low, through ``reset_sync``, or the pin itself
       while ``test_mode`` is 1)
     - ``phase`` and ``position`` go to 0 and both first-pass flags are set
       at once, with the enable chains and the comb's position cleared
     - The write is lost in both macros. The first pass restarts at position
       0, takes every prior as zero and writes all 832 words before its flag
       clears, so no stale word is used.
   * - scan shift (``scan_en`` = 1)
     - every clock gate is open and the chains load every flip-flop, so
       ``phase``, ``position`` and the flags take shifted values
     - Pairs are lost and words can be written with arbitrary data. A core
       reset must follow before functional operation, as in 1.3.
   * - phase-1 sample at position 831 (``seg_wrap``)
     - clears the segment-sync first pass, the normal end of the first pass
     - None. Both halves of the last pair have registered the set flag by
       then.
   * - phase-1 comb sample at position 831
     - clears the output delay's first pass
     - None, as above.

Nothing else reaches them. The configuration reset acts only on the register
handshake. Writes to ``CONTROL`` (loops, comb, overrun clear, timeout clear)
and to every other register change no position or flag. The comb output
carries the position and phase whether the comb is on or off. Loss and
re-acquisition of segment or field lock move only the peak, confidence and
locks. A gap or overrun in the input stream delays the phase-1 sample and
keeps the pair open with its operands held, and the clamped timing step keeps
samples at least four cycles apart.
