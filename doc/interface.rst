Interface
=========

The block has two clocks, a sample port on ``smp_clk``, a configuration stream and a tap link on
``core_clk``, and a pass-through soft-decision bus. Every transfer on a valid/ready interface takes
place at a rising edge of its clock at which both valid and ready are high. A source that raises
valid keeps it high, with its data unchanged, until the transfer.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 140 MHz
   * - ``smp_clk``
     - in
     - 1
     -
     - sample clock, up to 120 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``smp_rst_n``
     - in
     - 1
     - async
     - sample-side reset, active low
   * - ``sample_valid``
     - in
     - 1
     - ``smp_clk``
     - a sample is present in this cycle
   * - ``sample_marker``
     - in
     - 1
     - ``smp_clk``
     - this sample is the first of a preamble block
   * - ``sample_h_i``, ``sample_h_q``, ``sample_v_i``, ``sample_v_q``
     - in
     - 12 each
     - ``smp_clk``
     - two's complement samples of the horizontal and vertical polarization
   * - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_in_last``
     - in
     - 1, 32, 1
     - ``core_clk``
     - configuration request stream
   * - ``cfg_in_ready``
     - out
     - 1
     - ``core_clk``
     - request stream ready
   * - ``cfg_out_valid``, ``cfg_out_data``, ``cfg_out_last``
     - out
     - 1, 32, 1
     - ``core_clk``
     - configuration response stream
   * - ``cfg_out_ready``
     - in
     - 1
     - ``core_clk``
     - response stream ready
   * - ``tap_valid``, ``tap_data``, ``tap_last``
     - out
     - 1, 64, 1
     - ``core_clk``
     - tap link to the tracking canceller
   * - ``tap_ready``
     - in
     - 1
     - ``core_clk``
     - tap link ready
   * - ``soft_in_valid``, ``soft_in_data``
     - in
     - 1, 160
     - ``core_clk``
     - soft-decision bus from the demodulator
   * - ``soft_out_valid``, ``soft_out_data``
     - out
     - 1, 160
     - ``core_clk``
     - soft-decision bus to the decoder
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift and capture; clock gates transparent, reset synchronizers bypassed
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - both
     - scan chains; ``scan_out`` is low in the RTL and is connected when the chains are inserted

In functional use ``test_mode`` and ``scan_en`` are held low.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in their own clock
domain. The minimum asserted length of either reset is 16 cycles of ``smp_clk`` (the slower clock),
and both clocks must run during it. Outside a reset, ``smp_clk`` may stop, and a block goes on
when it restarts. Each reset also reaches the other domain through a synchronizer there.

.. list-table::
   :header-rows: 1

   * - event
     - what is seen
   * - ``core_rst_n`` low
     - ``cfg_in_ready`` falls at once. ``tap_valid`` and ``cfg_out_valid`` fall at the next
       ``core_clk`` edge. The sequencer, configuration registers, capture, engine, accumulator,
       solver and convert return to their reset state, and an unload in progress ends without
       ``tap_last``. The sample FIFO is emptied, and the sample input drops any block in progress.
       Register values return to their reset values.
   * - ``smp_rst_n`` low
     - The sample input and the FIFO's write side return to their reset state. Capture drops the
       block that it is writing into a capture pair (an accepted block) and sets ``SAMPLE_RESET`` in
       ``STATUS``. ``SAMPLE_RESET`` is set only when a block is dropped this way. Nothing else
       changes.
   * - either reset, soft bus
     - The soft-bus stages have no reset. ``soft_out_valid`` and ``soft_out_data`` follow
       ``soft_in_valid`` and ``soft_in_data`` two ``core_clk`` cycles later in every state,
       during both resets too.

A core reset restarts framing at both neighbors. The configuration source and the response
receiver discard their partial packets, and the source resumes with a header after the reset.
The tracking canceller discards a partial tap set (one without ``tap_last``).

The first ``core_clk`` edge after the core reset's release (plus the synchronizer's two edges) can
already take a configuration word, and the first ``smp_clk`` edge after the sample reset's release
(plus two edges) can already take a sample.

Sample port
-----------

A sample is taken at each ``smp_clk`` edge with ``sample_valid`` high. A sample with
``sample_marker`` high starts a preamble block, and the block is that sample and the next 255
valid samples. A marker inside a block starts a new block, and the cut block is dropped. Samples
outside a block are ignored. There is no back-pressure: the FIFO is drained at the core clock rate
at all times.

Blocks are used only while the sequencer is in the accumulate state and fewer than ``BLOCKS``
blocks of the run have been accepted. A block is accepted when its marker sample reaches capture
while a pair of capture RAMs is free, and it counts once its 256th sample is written. If no pair
is free at its marker, the block is dropped and ``OVERRUN`` is set. Markers in any other state are
ignored and do not set ``OVERRUN``. A block cut short by a reset, an abort or a new marker is
dropped whole.

Configuration stream
--------------------

Requests are packets on ``cfg_in``, with ``cfg_in_last`` on the last word. Each request gets one
response packet on ``cfg_out``, in request order, with ``cfg_out_last`` on its last word.

.. list-table:: Request header
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:28
     - ``OP``
     - 1 write, 2 read
   * - 27:24
     - reserved
     - 0
   * - 23:16
     - ``COUNT``
     - number of consecutive registers, 1 to 8
   * - 15:8
     - reserved
     - 0
   * - 7:0
     - ``ADDR``
     - first register address

A write request is the header and ``COUNT`` data words. A read request is the header alone.
Reserved header bits are ignored.

.. list-table:: Response header
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:28
     - ``OP``
     - the request's ``OP``
   * - 27:24
     - ``RESULT``
     - 0 done, 1 unknown ``OP``, 2 wrong length, 3 bad address
   * - 23:16
     - ``COUNT``
     - the request's ``COUNT``
   * - 15:8
     - reserved
     - 0
   * - 7:0
     - ``ADDR``
     - the request's ``ADDR``

A read that is done is answered by the header and ``COUNT`` data words. Every other response is the
header alone. The checks are made in this order, and the first that fails gives ``RESULT``:

1. ``OP`` is 1 or 2, else 1.
2. ``COUNT`` is 1 to 8, and ``cfg_in_last`` comes exactly on the last word (the header for a read,
   data word ``COUNT`` for a write), else 2. A request that is too long is read up to its
   ``cfg_in_last`` and discarded.
3. Every register from ``ADDR`` to ``ADDR + COUNT - 1`` exists and, for a write, is writable, else 3.

A write request that fails writes nothing. A write that is done writes all its registers in one
``core_clk`` cycle, the one after its last word is taken, so a packet is never seen half applied.
A read samples all its registers in one cycle, the one after its header is taken.
``cfg_in_ready`` is low from a request's last word until its response's last word has been
transferred, so one request is handled at a time. It is also low during a core reset.
``cfg_out_data`` and ``cfg_out_last`` are zero while ``cfg_out_valid`` is low.

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CAPABILITY``
     - read
     - see fields
     - 31:16 ``ID`` = 0x5850, 15:8 ``REVISION`` = 0x01, 3:0 ``LANES`` (the solver lane count)
   * - 0x01
     - ``CONTROL``
     - write
     - 0
     - 0 ``START``, 1 ``ABORT``; writing 1 gives a one-cycle command, and the register reads 0
   * - 0x02
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - 2:0 ``STATE``, 8 ``BUSY``, 9 ``DONE``, 16 ``OVERRUN``, 17 ``SAMPLE_RESET``,
       18 reserved, 27:24 ``BLOCKS_DONE``
   * - 0x03
     - ``RUN_CONFIG``
     - read, write
     - 0x0000_0301
     - 3:0 ``BLOCKS`` (blocks in a run, 1 to 15; 0 counts as 1), 11:8 ``FORGET`` (k, 0 to 15),
       21:16 reserved
   * - 0x04
     - ``LAMBDA``
     - read, write
     - 0x0000_1000
     - 22:0 ``LAMBDA``, the regularization added to both diagonal terms, in the scale of the run's
       first block (section Tap link)
   * - 0x05
     - ``EXPONENT``
     - read
     - 0
     - 3:0 ``BLOCK_EXP`` (exponent of the run's first block), 11:8, 15:12, 19:16 and 23:20 the
       inverse transform exponents of the HH, HV, VH and VV weight sets

``STATE`` is 0 idle, 1 accumulate, 2 solve, 3 convert (copy and inverse transforms), 4 unload,
5 done. ``BUSY`` is 1 in states 1 to 4. ``DONE`` is set when the last tap of a run is transferred
and cleared by the next ``START``. ``OVERRUN`` and ``SAMPLE_RESET`` are sticky and are cleared by
writing 1. ``BLOCKS_DONE`` counts a block when its accumulation ends, is cleared by ``START``, and
keeps its value after the run ends or is aborted.

Bits 21:16 of ``RUN_CONFIG`` and bit 18 of ``STATUS`` are kept for a later revision and must read
as zero here.

Commands and register access while a run goes on:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``START`` or ``ABORT``, in any state
     - acts in the cycle after the write, on the ``STATE`` of that cycle, so a command whose last
       word is taken at the edge of the last tap transfer finds the run done
   * - ``START`` while ``BUSY``
     - ignored
   * - ``START`` and ``ABORT`` in one write
     - ``ABORT`` alone takes effect
   * - ``ABORT`` while idle or done
     - ignored
   * - ``ABORT`` in accumulate, solve or convert
     - the state goes to idle in the second cycle after the write, every unit has stopped by the
       third, ``DONE`` stays 0, and no tap is sent
   * - ``ABORT`` during the unload
     - the unload finishes with ``tap_last``, then the state goes to idle; ``BUSY`` stays 1 and
       a ``START`` is ignored until then; ``DONE`` is not set
   * - ``RUN_CONFIG`` or ``LAMBDA`` written while ``BUSY``
     - the new value is stored and read back at once, and the running run keeps the values that it
       took at its ``START``
   * - ``STATUS`` write of 1 to a sticky bit in the cycle that sets it
     - the bit is set (the event wins)
   * - ``START`` from idle or done
     - ``STATE`` is 1 from the second cycle after the write. The run takes ``BLOCKS``, ``FORGET``
       and ``LAMBDA`` at the edge that starts that cycle, so values set by the same write are used
   * - a marker during the ``START`` write
     - the block is accepted only if its marker reaches capture after ``STATE`` is 1

Tap link
--------

After a run, 64 transfers carry 32 taps of each of the four weight sets, two taps a transfer.
Transfer ``t`` (0 to 63) carries set ``t / 16`` (0 HH, 1 HV, 2 VH, 3 VV) and taps
``n0 = -16 + 2 (t mod 16)`` and ``n0 + 1``. ``tap_last`` is high on transfer 63 alone.

.. list-table::
   :header-rows: 1

   * - bits of ``tap_data``
     - content
   * - 63:48
     - tap ``n0``, in-phase
   * - 47:32
     - tap ``n0``, quadrature
   * - 31:16
     - tap ``n0 + 1``, in-phase
   * - 15:0
     - tap ``n0 + 1``, quadrature

Taps are two's complement in units of 2^-14, the unit of the solver's weights (the tap format of
the plan's Convert section). The convert reaches this unit by right shifts alone, so it clips no
tap. The taps and ``LAMBDA`` are in the scale of the run's first block:
every block is aligned to that block's exponent ``BLOCK_EXP`` (the plan's Accumulate section), and
R carries a further 2^-10. In integer units of the samples, with R and P from the exact 256-point
DFT of the samples (with the same forgetting), and w the inverse DFT with its 1/256, the taps are,
to the rounding of the solve and the convert::

    tap = 2^14 * 2^(BLOCK_EXP + 10) * w,  w = IDFT( (R + LAMBDA * 2^(2 BLOCK_EXP + 10) * I)^-1 P )

The link carries no exponent, so software reads ``BLOCK_EXP`` from ``EXPONENT`` and gives it to
the canceller. ``tap_valid`` may stay low between transfers. ``tap_data`` and
``tap_last`` hold their value while ``tap_valid`` is high and ``tap_ready`` is low, and are zero
while ``tap_valid`` is low.

Soft-decision bus
-----------------

``soft_out_valid`` and ``soft_out_data`` equal ``soft_in_valid`` and ``soft_in_data`` two
``core_clk`` cycles earlier whenever ``soft_in_valid`` was high then. While no valid word moves
through a stage, that stage keeps its last valid data, so ``soft_out_data`` shows the last valid
word while ``soft_out_valid`` is low. There is no handshake, and the bus passes every word at full
rate in every state of the block, during resets too.
