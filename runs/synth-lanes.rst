Trial synthesis and the lane count
==================================

The first synthesis of the full RTL was run with ``LANES`` at 1, 2 and 3 (the flow's ``synth``
target, Yosys with the area-oriented ABC script at 7.142 ns, IHP slow corner). Logic cells are
all mapped cells less buffers, tie cells and the twelve macros. The ABC buffers (``sg13g2_buf_1``)
are removed by the flow before placement.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - all cells
     - buffers and ties
     - logic cells
     - logic area (um2)
     - flops
   * - 1
     - 94,683
     - 48,870
     - 45,813
     - 647,488
     - 5,482
   * - 2
     - 126,059
     - 65,220
     - 60,839
     - not kept
     - 6,810
   * - 3
     - 155,825
     - 80,741
     - 75,084
     - 1,033,147
     - 8,137

One solver lane costs about 14,500 logic cells, of which its three 25-bit Booth multipliers
take about 10,000. ``LANES`` = 1 comes nearest the planned 32,000 instances and is the setting
of ``xpic``. Its solve takes 4,096 cycles, so the latency bound becomes 17,548 cycles and the
estimated latency 11,380.

The design misses the planned size by 43% even at one lane. The plan's size is therefore
corrected to the measured count, about 46,000 logic cells, and the outline is sized from the
measured area. The logic area of 0.65 mm2 equals the plan's estimate, because the plan's cell
count assumed larger cells than the netlist uses.
