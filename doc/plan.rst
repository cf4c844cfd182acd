Design plan
===========

The XPIC initializer estimates the 2x2 cross-polarization canceller of a 2+0 link from known QPSK
preambles. It captures blocks of 256 complex samples of both polarizations, transforms them,
accumulates per bin the received correlation matrix R and its cross-correlation P with the known
preambles, solves W = (R + lambda I)^-1 P in every bin, and returns the four weight sets to the
time domain. The 32 center taps of each set go to the tracking canceller on a 64-bit link. A
160-bit soft-decision bus from the demodulator to the LDPC decoder crosses the block through two
register stages.

The block is one flat level, ``xpic``, in IHP SG13G2 at 140 MHz, with twelve SRAM macros. Its
ports, registers and link formats are in the interface document (Interface). The reference model
``model/xpic_model.py`` implements every numeric rule below bit for bit, and the solver lanes
cycle for cycle.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - registers
   * - ``core_clk``
     - core PLL
     - 7.1428 ns
     - all but the sample input side
   * - ``smp_clk``
     - front end, asynchronous
     - 8.3333 ns at the shortest
     - sample input register, block counter, FIFO write side

In mode ``func`` both clocks run at these periods. In mode ``shift`` both run at 40 ns,
``test_mode`` and ``scan_en`` are 1, every clock gate is transparent and every reset synchronizer
passes its raw reset. SDC clock names equal the port names in both modes.

Every unit has its own clock gate (``clock_gate``, on the kit's sg13g2_slgcp_1). Its enable is the
unit's busy signal or any input that wakes the unit. Handshake valids and sticky status bits are
never behind a gate.

Resets
------

Each domain has a ``reset_sync`` (asserted asynchronously, released on the second edge of its
clock). Each reset also reaches the other domain:

* ``core_rst_n`` goes through a ``reset_sync`` in the ``smp_clk`` domain and resets the sample
  input and the FIFO's write side.
* ``smp_rst_n`` goes through a plain two-flop ``sync_2ff`` into ``core_clk``, so that both its edges
  are synchronous there. While that signal is low, capture stops reading, drops its partial block
  and holds the FIFO's read side (read pointer and the synchronized write pointer) cleared.

The write pointer reaches ``core_clk`` through four flops, while the reset reaches it through two.
A change of the write pointer by an asynchronous sample reset is therefore seen in ``core_clk``
only after capture has stopped reading, so no stale FIFO word can be taken as a sample. The read
pointer reaches ``smp_clk`` through two flops.

The minimum reset length is 16 cycles of ``smp_clk``. It covers the two synchronizers on each
side, the four-flop pointer path (4 core cycles, under 4 sample cycles) and the FIFO's eight words,
with margin. Output valids are cleared by the synchronized reset on a ``core_clk`` edge.
``cfg_in_ready`` is the ready register ANDed with the synchronized reset, which asserts
asynchronously, so it falls at once and no request is taken during reset. The clock gates of the
sequencer, the accumulator and the configuration unit stay open through reset and for one cycle
after it, from a flop of their own unit. The gates of the transform engine, solver, solver lanes,
convert, capture and sample input follow their own busy or request terms, and the flops that
control those units reset asynchronously.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - Sample input
     - ``smp_input``, ``smp_fifo``
     - registers the sample port, frames blocks at the marker, and writes 49-bit words
       (start-of-block bit, four 12-bit samples) into an 8-word Gray-pointer FIFO
   * - Capture
     - ``capture``
     - drains the FIFO every cycle; in the accumulate state writes an accepted block into a free
       ping or pong pair of capture RAMs
   * - Transform
     - ``fft_engine``, ``fft_twiddle_rom``
     - one radix-2 butterfly a cycle, two transforms interleaved, in place, block floating point
   * - Accumulate
     - ``accumulator``, ``preamble_rom``
     - per bin, R and P of the block, exponent alignment, forgetting, read-modify-write in six RAMs
   * - Solve
     - ``solver``, ``solver_lane`` x ``LANES``, ``recip_radix8``
     - per bin, the regularized 2x2 solve, the determinant's reciprocal by digit recurrence
   * - Convert
     - ``convert``
     - copies the weights into the capture RAMs, and after their inverse transforms scales and
       unloads 128 taps
   * - Configuration
     - ``cfg_regs``
     - packet parser, registers, response stream, status
   * - Sequencer
     - ``sequencer``
     - run states, capture RAM ownership, engine requests
   * - Pass-through
     - ``soft_pipe``
     - two 161-bit register stages, no handshake, no reset
   * - Wrappers
     - ``ram_2p_256x32``, ``ram_1p_256x48``, ``ram_1p_256x64``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``
     - the only modules that instantiate kit macros and cells

``LANES`` is a parameter of ``xpic`` (1 to 3), set to 1.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - word
   * - ``u_cap_h0``, ``u_cap_v0``, ``u_cap_h1``, ``u_cap_v1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 31:16 in-phase, 15:0 quadrature, 16-bit two's complement
   * - ``u_acc_d``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 47:24 R_HH, 23:0 R_VV
   * - ``u_acc_o``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 47:24 R_HV in-phase, 23:0 quadrature
   * - ``u_acc_p0`` to ``u_acc_p3``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - P_HH, P_HV, P_VH, P_VV, 47:24 in-phase, 23:0 quadrature
   * - ``u_wt_0``, ``u_wt_1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - W_HH and W_HV, W_VH and W_VV: 63:48 and 47:32 the first weight's I and Q, 31:16 and 15:0
       the second's

The macros' clock-to-output time is 5.25 ns at the slow corner. Every read port is registered
inside its wrapper, with no logic between the macro's outputs and that register, so read data is
seen two cycles after the request. Requests come from registers through at most a four-way
multiplexer. BIST inputs are tied inactive, A_DLY and B_DLY are tied to 1, and byte masks are all
ones.

SRAM read budget at the slow corner: 7.143 ns less 5.25 ns clock-to-output, 0.214 ns uncertainty,
about 0.15 ns of wrapper-register setup and 5% derate on the macro arc (0.26 ns) leaves about
0.27 ns for the output wire, plus the 0.35 ns by which the macro clock is tapped ahead of the
registers. The read register must therefore sit beside the macro's pin edge.

Numbers
-------

Notation for integers: ``rsh(x, n)`` is the arithmetic right shift (rounding toward minus
infinity), ``rnd(x, n) = rsh(x + 2^(n-1), n)`` for n of 1 or more, and ``rnd(x, 0) = x``.
``satN(x)`` clamps x to the N-bit two's complement range. ``bitrev(a)`` reverses the eight bits
of an address. Complex values are pairs of integers, in-phase first.

Capture
~~~~~~~

Sample ``i`` of a block (0 to 255) is written at address ``i`` of the pair's H and V RAMs, each
12-bit sample sign-extended to 16 bits.

Transform
~~~~~~~~~

Twiddle factors come from a quarter-wave table ``T[m] = round(32767 sin(2 pi m / 256))``,
m = 0 to 64. For k = 0 to 127, ``S(k)`` is ``T[k]`` for k up to 64 and ``T[128 - k]`` above, and
``C(k)`` is ``T[64 - k]`` for k up to 64 and ``-T[k - 64]`` above. The forward transform uses
``W(k) = (C(k), -S(k))``, the inverse ``(C(k), S(k))``.

The transform is a 256-point radix-2 decimation in frequency, in place, in eight stages. At stage
s (0 to 7), with span ``h = 128 >> s``, each butterfly takes words ``a = x[i]`` and
``b = x[i + h]``, where i runs over the addresses whose bit ``7 - s`` is zero, and
``k = (i mod h) << s``:

* ``u = a + b``, ``v = a - b``, exactly.
* ``t = v W(k)``: ``tr = vr C - vi Wi``, ``ti = vr Wi + vi C``, exactly, with ``Wi`` the table
  value with its sign for the direction.
* ``x[i] = sat16(rnd(u, g))`` and ``x[i + h] = sat16(rnd(t, 15 + g))``, componentwise.

``g`` is the stage's scale bit. It is 1 when any component of any word of the stage's input lies
outside -8192 to 8191, else 0. The forward transform of a block takes one scale bit for its H and
V RAMs together (the OR of both), so both share one exponent. The inverse transforms take a scale
bit for each RAM. A transform's exponent ``e`` is the sum of its eight scale bits, 0 to 8. The
scale bit of stage 0 is found from the words as they are written (samples by capture, weights by
the copy). After the transform, address ``a`` holds the result for index ``bitrev(a)``.

Without scaling a stage's outputs stay within 2 x 1.414 x 8192 = 23,170 in magnitude, and with it
no output exceeds its largest input, so saturation is reached only by rounding at the edge.

Accumulate
~~~~~~~~~~

Block ``b`` of a run (0 first) has exponent ``e_b``, and ``d = e_b - e_0``. At address ``a``
(bin ``f = bitrev(a)``) its transformed words are ``XH`` and ``XV``. The preamble symbols are
``S_H(f)`` and ``S_V(f)``, each ``(sI, sQ)`` with components of +1 or -1.

Products, exactly:

* ``rhh = XHr^2 + XHi^2``, ``rvv = XVr^2 + XVi^2``
* ``rhv = XH conj(XV)``: ``(XHr XVr + XHi XVi, XHi XVr - XHr XVi)``
* ``p_ij = X_i conj(S_j)``: ``(Xr sI + Xi sQ, Xi sI - Xr sQ)`` for i, j in H, V

Alignment to the first block: an R term ``x`` becomes ``sat24(x << (2d - 10))`` when
``2d - 10`` is 0 or more, else ``sat24(rsh(x, 10 - 2d))``. A P term becomes ``sat24(x << d)``
when d is 0 or more, else ``sat24(rsh(x, -d))``.

Forgetting with ``k = FORGET``: each stored component ``A`` becomes
``sat24(A - rsh(A, k) + n)``, where n is the aligned new value. Block 0 of a run writes ``n``
without reading, so no earlier content of the RAMs is ever used.

Preamble symbols come from the PRBS ``x^9 + x^5 + 1`` with a 9-bit state that starts at all ones.
Each step outputs the state's bit 8, then shifts the state left by one and puts bit 8 XOR bit 4 of
the old state into bit 0. The first 1024 output bits, in order, give for f = 0 to 255 the signs of
``S_H`` in-phase, ``S_H`` quadrature, ``S_V`` in-phase and ``S_V`` quadrature; a bit of 1 is -1.

Solve
~~~~~

With ``lambda = LAMBDA`` (unsigned), ``A = R_HH + lambda``, ``D = R_VV + lambda`` and
``B = R_HV``:

* ``det = A D - (Br^2 + Bi^2)``, exactly.
* Normalization: if det is 0 or less, ``m = 2^15`` and ``E = -15``. Otherwise, with ``n`` the
  bit length of det, ``E = n - 16`` and ``m = rsh(det, E)`` (or ``det << -E`` when E is negative),
  so ``2^15 <= m < 2^16``.
* Reciprocal: ``q = min(floor(2^31 / m), 65535)``.
* Numerators, exactly: ``N_Hj = D P_Hj - B P_Vj`` and ``N_Vj = A P_Vj - conj(B) P_Hj`` for
  j in H, V.
* ``N' = sat25(rsh(N, E))`` componentwise, or ``sat25(N << -E)`` when E is negative.
* ``W_ij = sat16(rsh(N'_ij q, 17))`` componentwise.

W is the weight in units of 2^-14. A determinant at or below zero (a singular bin, or one made
negative by truncation) is taken as 1, and saturation keeps the weights' signs.

Lane timing
~~~~~~~~~~~

A lane takes the six accumulator words of a bin, and the lambda of the run, at the rising edge
``t0`` at which its ``op_valid`` input is high. Its outputs are registers, loaded at fixed edges:

.. list-table::
   :header-rows: 1

   * - edge
     - registers loaded
   * - ``t0 + 6``
     - ``det_m`` (16 bits), ``det_e`` (signed 7 bits); ``det_valid`` is high for the one cycle
       after this edge
   * - ``t0 + 13``
     - ``recip_q`` (16 bits); ``recip_valid`` high for one cycle
   * - ``t0 + 18``
     - ``w_addr``, ``w0_data`` (W_HH, W_HV), ``w1_data`` (W_VH, W_VV); ``w_valid`` high for one
       cycle

``det_m``, ``det_e``, ``recip_q``, ``w_addr`` and both data words hold their values between loads
and are zero after reset. A lane takes a new bin at most every 16 cycles. The reciprocal retires
three quotient bits a cycle at edges ``t0 + 7`` to ``t0 + 12`` from a carry-save remainder, and
edge ``t0 + 13`` resolves the remainder's sign and takes the quotient or the quotient less one.
The loop is not pipelined.

Convert
~~~~~~~

The copy writes weight set word ``W(a)`` of address ``a`` to capture RAM address ``bitrev(a)``:
W_HH to ``u_cap_h0``, W_HV to ``u_cap_v0``, W_VH to ``u_cap_h1``, W_VV to ``u_cap_v1``. The inverse
transforms then run on pair 0 and pair 1. Each set ``s`` has its own exponent ``e_s``. Its time
index n (taken mod 256) is at address ``bitrev(n mod 256)``, and the tap sent is
``rnd(raw, 8 - e_s)``. Taps are therefore the inverse transform with its 1/256 in units of 2^-14,
the unit of W, in the same format for every set whatever scaling each set took. Because ``e_s`` is
at most 8, no tap is shifted left, and the rounding of a 16-bit word keeps it within 16 bits, so
no tap is saturated.

Schedule
--------

.. list-table::
   :header-rows: 1

   * - step after the last preamble sample
     - cycles (``LANES`` = 1)
   * - FIFO and capture of the last sample
     - 10
   * - forward transform of H and V, interleaved, 8 stages of 262 cycles (256 and a drain)
     - 2,098
   * - accumulate, single-port read-modify-write, 2 cycles a bin and a 12-cycle pipeline
     - 524
   * - solve, 16 cycles a bin in each lane, lanes 16 / ``LANES`` cycles apart
     - 4,096 / ``LANES`` + 20
   * - copy four weight sets into the capture RAMs
     - 259
   * - two inverse transform pairs
     - 4,196
   * - unload of 64 transfers, link always ready (read, word and scale stages ahead of the link)
     - 70
   * - total
     - 11,273

The step figures are the units' own cycle counts, and the total is the latency that the
testbench's workload run measures. The latency is counted from the ``smp_clk`` edge that takes
the last sample of the last block to the ``core_clk`` edge of the last tap transfer, with
``tap_ready`` held high. Its bound moves with the solve time (4,096 / ``LANES`` cycles), so the
measured figure less that time must stay within 13,452 cycles; at one lane it is 7,177. A preamble
block needs about 2,940 cycles from its marker to the end of its accumulation, against the period
of 8,192 cycles, so one pair of capture RAMs is always free for the next block. The sequencer owns
both capture pairs and the engine from the start of the solve to the last tap transfer, so
preambles that arrive meanwhile are ignored.

Size
----

Trial synthesis gave 45,813 logic cells (buffers, tie cells and macros aside) at one lane, 60,839
at two and 75,084 at three. One lane costs about 14,500 cells, most of it in its three 25-bit
multipliers. ``LANES`` is 1, the setting nearest the planned 32,000 instances, and the planned
size is corrected to the measured 46,000 logic cells. The logic area is 0.65 mm2.

Pass-through
------------

``soft_pipe`` has two stages of 161 flops. The valid flops are never gated. Each stage's data flops
load when the valid entering that stage is high, so a stage keeps its last valid word.

Stage 1 is placed at about one third of the die width and stage 2 at about two thirds, so each of
the three segments spans about 930 um. A buffered Metal3 or Metal5 wire at the slow corner takes
about 1.1 ns a millimetre, so each port segment (7.143 - 3.6 - 0.214 = 3.33 ns of budget) and the
middle segment (a full cycle) have several nanoseconds of margin.

Outline and floorplan
---------------------

The die is a 2.2:1 rectangle, long side west to east, with a 30 um margin inside it for the power
ring. Its size follows from the first synthesis at 50% utilization of the core, macros counted.
The twelve macros take 0.997 mm2. The flow's floorplan script gives the measured figures.

.. list-table::
   :header-rows: 1

   * - band (north to south)
     - contents
   * - north macro rows
     - ``u_cap_h0``, ``u_cap_v0``, ``u_wt_0`` at the north edge (pins facing south), ``u_cap_h1``,
       ``u_cap_v1``, ``u_wt_1`` below them (pins facing north), the FFT engine and convert in the
       channel between them
   * - north-west window
     - about 200 um of the north edge without macros: sample, configuration and test pins, the
       sample input and the FIFO
   * - middle band
     - sequencer, configuration, the soft bus and its two stages
   * - south macro rows
     - accumulator RAMs in two rows around the solver channel
   * - south-east window
     - tap pins and the unload registers

The soft bus enters on the west edge and leaves on the east, samples and configuration on the
north, taps on the south. Signals are routed on Metal1 to Metal5. TopMetal1 and TopMetal2 carry
the grid, whose TopMetal2 straps are the block's supply pins, and each macro's supply pins on
Metal4 are crossed by a Metal5 macro grid.

The clock tree of ``core_clk`` starts from a trunk at the die's center. SRAM clock pins are
tapped about 0.35 ns ahead of the registers, because the macros' inputs need 0.29 to 0.42 ns of
hold at the fast corner. ``smp_clk`` has its own small tree in the north-west. The leaves around
``cfg_regs`` keep room for at least eight more sinks within the fanout limit of 8, one of them on
an ungated leaf.

The registers' skew is to stay under 0.35 ns at the slow corner, the SRAM lead and any useful
skew that the post-route stage adds on purpose aside. The tree builder balances the gates'
subtrees coarsely, so after the tree each gate, tree buffer or register whose registers all sit
on one side of the median is moved onto another net of its own tree, never across a gate.

Test
----

Full scan is inserted by the flow in 8 chains balanced within 2%. The 520 ``smp_clk`` registers
are too few for a chain of their own at that balance, so they form one segment in the middle of a
chain, behind a lockup latch at each end, and every scan port stays on ``core_clk``. Every chain
ends on a register with a real reset, so ``scan_out`` is known right after reset, and never on a
synchronizer's first stage. The scan ports are in the RTL with ``scan_out`` tied low.

Provision for the determinant floor
-----------------------------------

``RUN_CONFIG`` bits 21:16 and ``STATUS`` bit 18 are reserved for a determinant floor. The path into
each lane's determinant registers is to keep at least 0.7 ns of setup slack, because the floor
adds an exponent compare and a mantissa and exponent multiplexer ahead of them.
