Piave-SYNC interface
====================

This is what the block shows at its ports and registers in release 5.1, in
enough detail to verify it from. Where releases 1.0 to 5.0 differ, the
release notes say so. The arithmetic behind each output is in
:doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 106 MHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - south
     - configuration clock, 25 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - south
     - configuration reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 bypasses the core reset synchronizer, so ``rst_n`` acts directly
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 9
     - ``clk`` (chains 0 to 7), ``cfg_clk`` (chain 8)
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - as ``scan_in``
     - south
     - scan chain outputs, tied low in the RTL and joined by scan insertion
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - sample strobe, at most every second cycle
   * - ``in_i``, ``in_q``
     - in
     - 10 each
     - ``clk``
     - west
     - signed I and Q samples
   * - ``eq_valid``
     - out
     - 1
     - ``clk``
     - east
     - output sample strobe
   * - ``eq_i``, ``eq_q``
     - out
     - 12 each
     - ``clk``
     - east
     - signed output samples, held between strobes
   * - ``eq_mid``
     - out
     - 1
     - ``clk``
     - east
     - 0 on the symbol sample, 1 on the mid-symbol sample
   * - ``eq_seg_mark``
     - out
     - 1
     - ``clk``
     - east
     - with the symbol sample of the first symbol of a segment
   * - ``eq_field_mark``
     - out
     - 1
     - ``clk``
     - east
     - with the symbol sample of the first symbol of a field-sync segment
   * - ``eq_field_odd``
     - out
     - 1
     - ``clk``
     - east
     - parity of the field that the last field mark opened
   * - ``sts_seg_lock``
     - out
     - 1
     - ``clk``
     - north
     - segment sync locked
   * - ``sts_field_lock``
     - out
     - 1
     - ``clk``
     - north
     - field sync locked
   * - ``sts_overrun``
     - out
     - 1
     - ``clk``
     - north
     - sticky input overrun
   * - ``reg_req``, ``reg_write``
     - in
     - 1 each
     - ``cfg_clk``
     - north
     - request and direction (1 = write)
   * - ``reg_addr``
     - in
     - 8
     - ``cfg_clk``
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 16
     - ``cfg_clk``
     - north
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - north
     - acknowledge
   * - ``reg_rdata``
     - out
     - 16
     - ``cfg_clk``
     - north
     - read data, valid while ``reg_ack`` is high after a read

Every output is driven straight from a register.

Sample input
------------

``in_i`` and ``in_q`` are sampled at the rising edge of ``clk`` when
``in_valid`` is high. A sample is accepted unless a sample was accepted in the
previous cycle; such a sample is dropped and sets ``sts_overrun``. Accepted
samples are counted in ``SAMPLES``. The block never back-pressures.

Output stream
-------------

The stream has two samples a symbol, the symbol sample (``eq_mid`` = 0) and
the mid-symbol sample (``eq_mid`` = 1) exactly four cycles later. Any two
``eq_valid`` pulses are at least four cycles apart, and symbols are at least
eight cycles apart. ``eq_mid`` and both marks are 0 when
``eq_valid`` is 0. The stream is one segment (832 symbols) behind the
interpolator, and no sample leaves until the first segment has passed through
the delay. The segment mark needs ``sts_seg_lock``; the field mark needs a
field sync found in the segment that it marks.

Register port
-------------

The port is a four-phase handshake on ``cfg_clk``:

1. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The block performs the access and raises ``reg_ack``; for a read,
   ``reg_rdata`` is valid from then until the next access.
3. The requester drops ``reg_req``.
4. The block drops ``reg_ack``.

The inputs are registered, so a request is seen one ``cfg_clk`` edge after it
is driven. An access below address 0x10 is answered in ``cfg_clk`` within two
cycles. Any other access crosses into ``clk`` and back through two-stage
synchronizers. At the nominal clocks ``reg_ack`` rises at the fifth ``cfg_clk``
edge after ``reg_req`` rises, and at the sixth when the ``cfg_clk`` period is
shorter than about three ``clk`` periods.
While ``rst_n`` is low, and for two ``clk`` cycles after it rises, the core
performs no access; an access waits and is performed after the core leaves
reset.

``cfg_clk`` may stop between transfers. ``CFG_STATUS`` passes through two
``cfg_clk`` flip-flops, so the first ``CFG_STATUS`` read after ``cfg_clk``
restarts can return the state from before the stop.

Registers
---------

Addresses are 8-bit word addresses with 16-bit data. Reads of unlisted
addresses return 0; writes to them and to read-only registers are
acknowledged and have no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - R
     - 0x5053
     - block identity (``cfg_clk``)
   * - 0x01
     - ``CFG_STATUS``
     - R
     - 0
     - bit 0 core in reset, bit 1 overrun, both synchronized into ``cfg_clk``
   * - 0x10
     - ``CONTROL``
     - RW
     - 0x0003
     - bit 0 carrier loop on, bit 1 timing loop on, bit 2 comb on. Writing 1
       to bit 3 clears ``overrun`` and writing 1 to bit 4 clears
       ``lock_timed_out``. Bits 3 and 4 read 0.
   * - 0x11
     - ``CARRIER_GAIN``
     - RW
     - 0x006E
     - bits 3:0 ``kp``, bits 7:4 ``ki`` (left shifts)
   * - 0x12
     - ``TIMING_GAIN``
     - RW
     - 0x0082
     - bits 3:0 ``tkp``, bits 7:4 ``tki`` (rounded right shifts)
   * - 0x13
     - ``LOCK_CFG``
     - RW
     - 0x0004
     - bits 3:0 segment lock threshold
   * - 0x14
     - ``FIELD_THR``
     - RW
     - 0x01C0
     - bits 8:0 field-sync match threshold (448)
   * - 0x15
     - ``FIELD_TIMEOUT``
     - RW
     - 0x013A
     - bits 8:0 position wraps after the last field sync at which field lock
       falls (314), 0 for no timeout
   * - 0x18, 0x19
     - ``CARRIER_NOMINAL``
     - RW
     - 0
     - carrier NCO nominal step, low and high halves
   * - 0x1A, 0x1B
     - ``TIMING_NOMINAL``
     - RW
     - 0x2765A284
     - unsigned timing NCO nominal step, Q4.28 (2.4623 input samples)
   * - 0x20
     - ``STATUS``
     - R
     - 0x0030
     - bit 0 segment lock, bit 1 field lock, bit 2 overrun, bit 3 field
       parity (``eq_field_odd``), bit 4 segment-sync first pass, bit 5
       segment-delay first pass, bit 6 ``lock_timed_out`` (field lock ended
       by the timeout, sticky)
   * - 0x21
     - ``SEG_PEAK``
     - R
     - 0
     - bits 9:0 stored peak position ``p``
   * - 0x22
     - ``SEG_CONF``
     - R
     - 0
     - bits 3:0 lock confidence
   * - 0x24, 0x25
     - ``SAMPLES``
     - R
     - 0
     - accepted samples, low and high halves
   * - 0x26, 0x27
     - ``CARRIER_CORR``
     - R
     - 0
     - pilot-loop output ``F``
   * - 0x28, 0x29
     - ``TIMING_CORR``
     - R
     - 0
     - timing-loop output ``T``

Unused bits read 0.

``FIELD_TIMEOUT`` is compared with the wrap count, the number of position
wraps since the last field sync found, which saturates at 511. A write also
acts on a lock already held, and a value at or below the wrap count ends field
lock at the next wrap. The full rule is in :doc:`specification`, section
Field sync. Release 1.0 had no register at 0x15, and reads of it returned 0.
Its timeout was fixed at 314 wraps, the reset value of ``FIELD_TIMEOUT``, so at
that value field lock behaves as in release 1.0.

Field-lock timeout flag
~~~~~~~~~~~~~~~~~~~~~~~

``lock_timed_out`` (``STATUS`` bit 6) tells you that the timeout has ended
field lock since you last cleared the flag. ``sts_field_lock`` and ``STATUS``
bit 1 fall in the same way whatever ends field lock, and the flag is the only
way to tell a timeout from a loss of segment lock. It has no port. The flag
is set at the ``clk`` edge at which field lock falls by the timeout rule, that
is, at a position wrap at which field lock and segment lock are both held, no
field sync is found, and the wrap count reaches ``FIELD_TIMEOUT`` (see
:doc:`specification`, section Field sync). It then stays set until a write to
``CONTROL`` with bit 4 set clears it. New field locks and later losses of lock
leave it as it is.

.. list-table::
   :header-rows: 1

   * - Event
     - ``lock_timed_out``
   * - field lock ends by the timeout rule
     - set at the edge at which ``sts_field_lock`` falls, and read as 1 from
       the next cycle
   * - field lock ends because ``seg_lock`` is clear
     - unchanged
   * - the wrap count reaches ``FIELD_TIMEOUT`` while field lock is clear
     - unchanged
   * - the core performs a write to ``CONTROL`` with bit 4 set
     - cleared at the edge at which the ``CONTROL`` bits are written
   * - a read, a write to ``CONTROL`` with bit 4 clear, or a write to any
       other address
     - unchanged
   * - ``rst_n`` low
     - cleared at once, and held clear until the core leaves reset
   * - ``cfg_rst_n`` low
     - unchanged, and set by a timeout during the reset as without it

A write to ``CONTROL`` also loads bits 2:0, so write them with their current
values. With the reset configuration, 0x0013 clears the flag alone and 0x001B
clears it and ``overrun``. A read returns the flag as it stands in the cycle
in which the core performs the read. The reset value of ``STATUS`` stays
0x0030, with bit 6 clear. Release 1.2 and earlier have no flag. They read
``STATUS`` bit 6 as 0 and ignore ``CONTROL`` bit 4.

32-bit values
~~~~~~~~~~~~~

A write to a low half (0x18, 0x1A) goes to a staging register shared by both
pairs. A write to the high half (0x19, 0x1B) loads the whole value, high half
from the write and low half from the staging register, so the value takes
effect at once. A read of any low half (0x18, 0x1A, 0x24, 0x26, 0x28) returns
the low 16 bits and captures the high 16 bits of the same value into a
capture register shared by all pairs; a read of any high half returns the
capture register. Read the low half first. Both registers belong to the core:
``rst_n`` clears them, and ``cfg_rst_n`` leaves them as they are.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - What happens
   * - ``rst_n`` low
     - Every core register returns to its reset value, configuration
       included. ``FIELD_TIMEOUT`` returns to 314, and the wrap count and
       ``lock_timed_out`` are cleared. The data path, loops, locks and
       first-pass flags restart, ``eq_valid`` and the status outputs go
       low. The register port keeps
       running: it answers ``ID`` and ``CFG_STATUS``, and a core access waits
       until the core leaves reset. An access that the core performed before
       the reset is acknowledged, and its effect is cleared by the reset.
       When ``rst_n`` falls less than one ``clk`` period before the edge at
       which the core would perform an access, the access is either
       performed, with read data that can hold in any bit the reset value or
       the value that the previous read left, or it waits until the core
       leaves reset.
   * - ``cfg_rst_n`` low
     - From the third rising edge of ``cfg_clk`` after ``cfg_rst_n`` falls
       to the second after it rises, the port is cleared at every edge. It
       ignores ``reg_req`` and holds ``reg_ack`` low. From the third rising
       edge of ``clk`` after ``cfg_rst_n`` falls, the core side of the
       handshake is cleared and performs no access. An access that the core
       performs at an earlier edge is performed once and in full, and its
       acknowledge is dropped. The core keeps the read data of its last read,
       so a read that the port finishes before it is cleared returns the value
       read. A request that is still high when the port leaves reset is taken
       as a new access, so an access that the core performed before the reset
       is performed again. A requester that is not reset with the port drops
       ``reg_req`` during the reset to avoid this. The core
       keeps running with its configuration. ``FIELD_TIMEOUT`` keeps its
       value, and the wrap count, field lock and ``lock_timed_out`` go on as
       without the reset.
       The held address, data and write flag keep their values.

A reset is held for at least four cycles of its own clock. Each reset leaves
its domain ready for an access in the first cycle after it ends; an access
that starts then is performed once, after the synchronizers release.
This holds for ``FIELD_TIMEOUT`` and ``STATUS`` as for every core register.
In the first cycle after ``rst_n`` rises, a read of ``FIELD_TIMEOUT`` returns
0x013A and a read of ``STATUS`` returns bit 6 as 0. In the first cycle after
``cfg_rst_n`` rises, both return the values held before the reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - ``overrun``
     - clear by ``CONTROL`` bit 3 and a new overrun in one cycle
     - the overrun wins
   * - ``SAMPLES`` read
     - read of the low half and an accepted sample in one cycle
     - the read returns the count before that sample
   * - ``CARRIER_CORR``, ``TIMING_CORR`` read
     - read and a loop update in one cycle
     - the read returns the value before the update
   * - staging register
     - low half of one pair written, high half of the other pair written
     - the high write takes whatever low half was staged last; use pairs in
       order
   * - capture register
     - two low-half reads before a high-half read
     - the high-half read returns the half captured by the later one
   * - configuration write
     - write and a data-path use of the register in one cycle
     - the data path sees the old value in that cycle and the new one after
   * - ``field_pending``
     - ``field_found`` and the field mark in one cycle
     - the pending flag stays set, for the new field
   * - ``FIELD_TIMEOUT``
     - write and a position wrap in one cycle
     - the wrap is judged with the old value, and the new value governs from
       the next wrap
   * - ``FIELD_TIMEOUT``
     - write and a field sync found in one cycle
     - the field sync clears the wrap count and sets field lock, and the new
       value governs from the next cycle
   * - wrap count and field lock
     - field sync found and a position wrap in one cycle
     - the field sync wins, the count is cleared and field lock is set as
       for a field sync alone, and ``lock_timed_out`` is not set
   * - field lock
     - ``seg_lock`` clear and a field sync found in one cycle
     - field lock stays clear, and the wrap count is cleared
   * - ``lock_timed_out``
     - clear by ``CONTROL`` bit 4 and field lock ended by the timeout in one
       cycle
     - the timeout wins and the flag is set
   * - ``lock_timed_out``
     - clear by ``CONTROL`` bit 4 while the flag is clear
     - the flag stays clear, and the write loads ``CONTROL`` bits 2:0 as
       usual
   * - ``lock_timed_out``
     - ``seg_lock`` clear in the cycle of the wrap at which the count
       reaches ``FIELD_TIMEOUT``
     - loss of segment lock takes precedence, as in the field-lock rule.
       Field lock is cleared and the flag is not set. Note that segment lock
       changes only at the peak evaluation a few cycles after a wrap, and
       field lock falls one cycle after it, so field lock is already clear
       at any wrap that finds segment lock clear.
   * - core access
     - request reaches the core while the core is in reset
     - performed in the first cycle after the core leaves reset

Only one register access is in flight at a time, so the port has no other
ordering freedom.
