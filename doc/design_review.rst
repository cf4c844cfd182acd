Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan.
Each finding below is a failing case worked through the plan, the fix that the plan took, and the
test or run that shows the fix. A second reading of the plan gave the cases R2-1 to R2-4. Run
names refer to the top-level testbench (``+test=NAME``) and to the flow's stages.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A preamble arrives during every solve and convert, because the latency exceeds the block
       period. Capture would overwrite weights or taps in the capture RAMs and ask for the busy
       engine.
     - high
     - The sequencer owns the capture RAMs and the engine from the solve to the last tap transfer.
       Capture runs only in the accumulate state, and other markers are ignored without an
       overrun.
     - bench ``workload`` (preambles continue through solve and unload, taps compared bit for bit)
   * - DR-2
     - Each weight set's inverse transform scales in a different number of stages, so sets 24 dB
       apart would reach the canceller at different gains.
     - high
     - Convert shifts each set by its own exponent into one tap format, the unit of the weights.
     - bench ``crosspolar``; model test of sets 24 dB apart
   * - DR-3
     - Accumulator RAMs hold power-up, scan or earlier-run contents, which forgetting only
       attenuates.
     - high
     - The first block of every run writes without reading.
     - bench ``abort`` (rerun after aborts); gate-level runs from random and all-ones memories
   * - DR-4
     - A clock gate enabled only by busy never wakes its unit: a missed start, a repeated soft-bus
       beat, a lost overrun.
     - medium
     - Gate enables are busy or any wake input. Valids and sticky bits are never gated.
     - bench ``wake``; mutants on the enables
   * - DR-5
     - A carry-save SRT loop without final correction returns the quotient plus one whenever the
       last remainder is negative.
     - medium
     - The cycle after the loop resolves the remainder's sign and takes Q or Q - 1.
     - lane unit bench, cycle for cycle against the model, with both signs of final remainder
   * - DR-6
     - A core reset alone in mid-block clears the FIFO while the sample side keeps counting, so
       every later block is offset.
     - high
     - FIFO words carry a start-of-block bit, capture starts only on it, and a cut block is dropped
       whole. Both resets clear the sample side.
     - bench ``resets`` (each reset alone across the phases of a block)
   * - DR-7
     - Lambda of zero and X_V = (1+j) X_H give a negative determinant after truncation, and a tiny
       one gives weights that wrap.
     - high
     - A determinant at or below zero is taken as 1, and weights saturate. The model does the same.
     - bench ``singular``; lane unit bench vectors with non-positive determinants
   * - DR-8
     - With the fanout limit of 8 the tree's leaves are full, so the floor's seven flops cannot
       join existing leaves.
     - high
     - The leaves around ``cfg_regs`` keep room for eight more sinks, one on an ungated leaf.
     - clock-tree leaf report of cts-4 (``runs/excerpts/cts4-clock-report.txt``, 22 free sinks on
       ungated leaves near ``cfg_regs``) and of the final database (``runs/pass-2.rst``); cts-5
       of the third pass, 16 free sinks on ungated leaves (``runs/excerpts/cts5-clock-report.txt``)
   * - DR-9
     - A core reset holds the soft bus, and an asynchronous reset drops output valids between
       edges.
     - medium
     - The soft-bus stages have no reset. Output valids are cleared on a clock edge.
     - bench ``resets`` (soft bus during resets, unload cut by reset)
   * - DR-10
     - The plan's core was not 2.2:1, and at a true 2.2:1 outline the bands did not fit.
     - high
     - Die 2.2:1 with a 30 um margin, bands resized.
     - floorplan check script in CI (outline ratio, utilization, macro positions)
   * - DR-11
     - The south channel was too small for two lanes' multipliers and the accumulator's
       registers.
     - high
     - The south channel is widened and the middle band kept.
     - placement density map of the first placement (runs/)
   * - DR-12
     - About 310 nets leave the north channel through narrow gaps.
     - medium
     - A 200 um north-west window and wide gaps between the north macros.
     - global routes route-1 (overflow 45 at the north channel's west exit,
       ``runs/congestion-route1.png``) and route-2 (no overflow after more horizontal capacity),
       ``runs/pass-2.rst``; route-3 of the third pass, no overflow (``runs/pass-3.rst``)
   * - DR-13
     - SRAM inputs need 0.29 to 0.42 ns of hold at the fast corner, about 800 delay cells on a
       balanced clock.
     - medium
     - SRAM clock pins are tapped about 0.35 ns ahead of the registers.
     - SRAM clock lead and hold buffers of cts-4 (0.37 ns slow, 0.21 ns fast, 455 hold buffers)
       and the hold repair of the routed database, ``runs/pass-2.rst``; cts-5 of the third pass,
       0.38 ns slow, 0.22 ns fast, 482 hold buffers (``runs/pass-3.rst``)
   * - R2-1
     - A sample reset asserted near a core edge clears the FIFO's read pointer and synchronized
       write pointer at different moments while capture runs, so a stale word can complete a
       block, and capture's registers can go metastable.
     - high
     - The sample reset reaches the core domain through a plain two-flop synchronizer. While it is
       low, capture stops reading, drops its block and holds the read side cleared. The write
       pointer crosses through four flops, so its reset is seen only after reading has stopped.
     - bench ``resets`` (sample reset swept over the phases of a transfer between the clocks)
   * - R2-2
     - The plan both passed and blocked the soft bus during a core reset.
     - medium
     - The bus passes every word in every state, resets included.
     - bench ``resets`` and ``workload`` (soft bus word for word)
   * - R2-3
     - An abort during the tap unload had no defined outcome.
     - medium
     - The unload ends with its ``tap_last`` transfer, then the state goes to idle. ``BUSY`` stays
       1 and ``START`` is ignored until then.
     - bench ``abort``
   * - R2-4
     - After a core reset, the rest of a cut configuration packet would be parsed as a new packet,
       and a cut tap set would be joined to the next.
     - medium
     - A core reset restarts framing at the configuration source, the response receiver and the
       canceller, as the interface states.
     - bench ``resets`` (core reset inside a packet, source resumes with a header)
