Placed timing and the RTL fixes
===============================

Both runs are the full design (``LANES`` = 1, twelve SRAMs, scan flops stitched into 8 chains)
through global placement, timed at the slow corner in mode ``func`` with the specification's
uncertainty, 5% derates, ideal clocks and placement parasitics, after the placer's
``repair_design``. The bar for this stage is a worst setup slack of -0.36 ns (5% of the period).

First placement
---------------

The first placement of the complete RTL failed the bar by far: 482 failing endpoints, worst
-1.73 ns (``runs/excerpts/place1-worst-endpoints.txt``). Grouped by start and end unit:

.. list-table::
   :header-rows: 1

   * - endpoints
     - from, to
     - cause
   * - 230
     - configuration parser to every unit
     - START and ABORT were decoded combinationally from the parser's length compare and passed on
       combinationally by the sequencer as one abort net to all units (5.98 ns before the first
       unit's logic, ``runs/excerpts/place1-command-path.txt``)
   * - 167
     - accumulator to accumulator
     - the forgetting sum ``A - rsh(A, k) + n`` with saturation in one 8 ns stage, and one stage
       flag driving hundreds of loads through a 2.8 ns buffer chain
   * - 17
     - SRAM to its read register
     - 0.18 ns short with ideal clocks; the early SRAM clock of the tree adds 0.35 ns
   * - 20
     - transform engine
     - the butterfly's Booth rows and carry-save tree in one stage, spread across the 900 um
       between the capture RAMs
   * - 55
     - solver lane
     - the weight sum, add and saturation in one stage

Fixes
-----

All fixes are in the RTL. The commands are registers and each unit has its own abort flop; the
accumulator adds in registered 13-bit halves, with saturation in a stage of its own and per-lane
copies of its control (524 cycles a block instead of 521); the butterfly pipeline is 7 deep
instead of 5 (2,098 cycles a pair instead of 2,082); the lane registers its weight sum inside its
fixed output edges. The testbench's ten runs and the lane unit bench pass on the new RTL.

Second placement
----------------

.. list-table::
   :header-rows: 1

   * - run
     - failing endpoints
     - worst setup slack (ns)
     - total negative slack (ns)
   * - first placement
     - 482
     - -1.73
     - -258
   * - place-2, after the RTL fixes
     - 16
     - -0.34
     - -2.17
   * - place-3, chains restitched, OVERRUN fix
     - 29
     - -0.37
     - -4.33
   * - place-4, gate wake-up flops (second pass)
     - 52
     - -1.11
     - -18.6
   * - place-5, three more pipeline stages
     - 2
     - -0.29
     - -0.30

The remaining paths are the butterfly's carry-propagate stage (-0.34 ns), one lane product sum
(-0.28 ns), the reset's recovery at the lane's weight registers (-0.10 ns, a fan-out that the
clock tree step's repair buffers) and lambda into the lane's first adder (-0.08 ns)
(``runs/excerpts/place2-worst-endpoints.txt``). The bar is met in place-2. Place-3, the database that went on to the clock tree, has the same RTL
but one gate more and restitched chains, and misses the bar by 7 ps: its worst paths start at the
transform engine's scale-bit register ``g_v_q``, which drives the rounding select of all 36 output
bits (``runs/excerpts/place3-worst-endpoints.txt``). Hold was not judged at this stage, since the
clocks are ideal.

Place-4 carries only the small reset change of the second pass, yet the same scale-bit paths
read -1.11 ns, and convert's path from the capture RAM read register into its tap shifter -1.02 ns
(``runs/excerpts/place4-worst-endpoints.txt``). These stages depend on where the placer puts a
single select register among the 36 bits that it drives, between RAMs 900 um apart, so the bar
is not held by the current RTL. The fix is in the RTL: a registered copy of the scale bit next to
each half of the output word, or the two rounded candidates computed ahead and selected in the
next stage, and a register ahead of convert's shifter.

Place-5
-------

Three register stages, each in a stage that had no logic of its own or a cycle to spare, and one
local copy:

- the transform's upper butterfly output is rounded one stage later, in the stage that only
  delayed it, from a copy of the scale bit kept for it alone (``g_u_q``); the write to the RAM
  keeps its cycle;
- the twiddle table's value is registered a cycle before its Booth digits, in the cycle between
  the table position and the digits that had no register;
- convert registers the landed capture words beside its tap shifter, so the read and tag pipeline
  is a cycle longer (the tap link's order and its restart after a refused transfer are unchanged);
- the solver takes its own copy of lambda at the solve's start, beside the lanes' first adders.

The testbench's ten runs and the lane unit bench pass on this RTL; the workload's latency is
11,273 cycles (one more, from convert). The die, sized again from the new netlist, is
2902.08 x 1319.22 um with 6,603 scan flops. Place-5 meets the bar: two endpoints fail, worst
-0.29 ns, both in the rounding of the upper butterfly output (a 17-bit increment that synthesis
builds as a ripple chain, then a long wire to the register) and the reciprocal's remainder
(-0.01 ns) (``runs/excerpts/place5-worst-endpoints.txt``).
