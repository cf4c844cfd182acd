Mutant survivors
================

The sign-off's mutant check draws 30 mutants over all modules of ``xpic`` and 20 more in its
control logic, and runs every bench run against each of them (``make function``). The draw
follows the text of each expression, so on the frozen RTL it gives the same numbers in every run.
Five mutants survive. None of them can be seen at a port of the block, for the reasons below, and
each was also run against the runs from a random start.

Runs from a random start
------------------------

The ``power_up`` runs give Verilator ``+verilator+rand+reset+2`` with a seed of their own, so
every register and memory of the design starts at a random value. Random stimulus then runs
before both resets are asserted at the minimum length, the reset values are read back, the block
idles for 1,200 cycles with sample noise and the tap link ready, and a run on the reset values of
``RUN_CONFIG`` and ``LAMBDA`` must return its taps bit for bit. The ``reset_core`` and
``reset_smp`` tests, which reset each domain across the phases of a run, also run once each from
a random start (seeds 13 and 14). These four runs stand in the sign-off configuration as an extra
bench, so that gatesim keeps its own random and all-ones starts of the bench runs. The sign-off's
coverage and mutant checks run them, but its bench check does not, and at a release they count
for neither. ``make bench`` runs all four.

The runs catch a register that keeps its power-up value through a reset, which a run from a zero
start misses whenever the register's reset value is zero. Two hand-made copies of the RTL, kept
out of the repository, were tried. With the reset of the sequencer's ``state_q`` removed,
``STATUS`` reads 0x103 and 0x101 after the reset (seeds 11 and 12). With the reset of convert's
``copy_wait_q`` removed, the taps differ from the model in both runs. Both copies pass the same
runs from a zero start.

Each reset is asserted with a falling edge, as in every other run. When the core reset is held
low from time zero instead, an asynchronous reset never acts on a register whose gated clock
stays idle, which is a property of event-driven simulation and not of the silicon. Such runs were
tried and are not part of the bench. Two of 30 seeds failed on the unchanged RTL. In seed 20,
convert's ``copy_wait_q`` kept a start value of 1, so the first copy took a stale weight word
into its stage-0 scale flag, and the taps came out up to 2 LSB off with the right exponents. Seed
37 gave a wrong block exponent (``EXPONENT`` 0x00334303 against 0x00634501) and was not traced.
The sequencer, accumulator and configuration registers open their gates in reset for this
reason, while convert, the solver and the transform engine do not. A gate-level simulation that
starts with the reset low needs a falling edge on it for the same reason.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - mutant
     - change
     - why no port shows it
   * - 9 (all)
     - ``rtl/capture.sv:76``, ``u_capture.cap_we`` is never reset
     - The flop is on the free-running core clock and loads ``start | next``, both of which are
       low while the reset holds the FIFO read flag ``word_valid`` at zero. The first
       ``core_clk`` edge of a core reset therefore clears it, and a reset lasts at least 16
       ``smp_clk`` cycles with both clocks running (Interface, Resets). Until that edge it can
       repeat one write into a capture RAM of the block that the reset drops. Every block and
       every copy writes all 256 addresses of its RAMs before they are read, so that word is
       never used. The mutant passes the runs from a random start.
   * - 17 (all)
     - ``rtl/clock_gate.sv:8``, ``u_wt_0.read_q`` stuck at 1 at the read gate of the weight RAM
     - The read register loads in every cycle instead of the cycle after a read. The macro's
       output changes only on a read, because the wrapper drives ``A_REN`` with ``en & ~we``
       and a write without ``A_REN`` leaves ``A_DOUT`` as it was. The register therefore takes
       the word that it already holds, and only power changes. The equivalence proof cannot show
       this, because it cuts the macro out.
   * - 94 (control)
     - ``rtl/sequencer.sv:154``, ``u_seq.copy_start_q`` is never reset
     - The sequencer's gate is open through a reset and the cycle after it (``reset_wake_q``),
       and the flop's next value is low while ``state_q`` is held at idle, so the first
       ``core_clk`` edge of a reset clears it. Convert is in reset in that cycle and ignores the
       pulse. The mutant passes the runs from a random start.
   * - 97 (control)
     - ``rtl/solver.sv:111``, the condition of ``lambda_q <= lambda`` inverted, so the copy loads
       in every solve cycle but the first
     - The solver's ``lambda`` input is the sequencer's run copy ``run_lambda_q``, which loads
       only at a ``START`` from idle or done and holds one value for the whole solve. The
       mutant takes that value one edge after the solve's start, three edges before the lane
       takes its first operands. A ``LAMBDA`` write during a run changes the register and not
       the run copy, as the interface requires (Interface, Registers). The ``config`` run writes
       ``LAMBDA`` in accumulate and again in solve and compares the taps with the model at the
       old value. The mutant passes it, so no write of the configuration can show it.
   * - 101 (control)
     - ``rtl/accumulator.sv:63``, ``u_acc.busy_q`` stuck at 1 in the gate enable, so the gate is
       always open
     - After a finished block the gated registers stand still (capture address 255, empty
       stage pipeline), so an open gate changes nothing. After a reset or an abort the read
       address and the pipeline go on for about 520 cycles, with reads and writes of the
       accumulator RAMs and at most one ``done`` pulse. The capture RAMs are not owned by the accumulator
       then, and the sequencer takes ``done`` only during a block's accumulation. The next
       accumulation follows a block capture and a forward transform, over 2,300 cycles after
       the next ``START``, and the first block of a run writes every bin without reading, so
       the words written meanwhile are never read. The change is RAM traffic while idle, and
       power.
