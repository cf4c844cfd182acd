First clock tree
================

The placed design of ``place-2`` with the scan chains restitched by traced clock domain went through
the clock tree step: ``clock_tree_synthesis`` with clusters of 8 and buffers every 100 um, the
SRAM clock pins taken off the tree before it and fed afterwards from taps chosen for a lead of about
0.35 ns, then setup and hold repair at both corners with the flow SDC. Timing below is from a
separate OpenSTA session with the sign-off SDC of mode ``func``, propagated clocks and placement
parasitics. The clock figures come from ``scripts/clock_report.tcl``
(``runs/excerpts/cts1-clock-report.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - core_clk insertion at the registers, mean (ns)
     - 3.34
     - 1.80
   * - core_clk skew at the registers (ns)
     - 0.77
     - 0.44
   * - SRAM clock lead on the registers' mean (ns), DR-13
     - 0.39 (0.31 to 0.53)
     - 0.21 (0.10 to 0.29)
   * - free sinks on ungated leaves near ``cfg_regs``, DR-8
     - 16
     -
   * - hold buffers
     - 562
     -

Five setup endpoints fail at the slow corner (``runs/excerpts/cts1-failing-endpoints.txt``):

.. list-table::
   :header-rows: 1

   * - slack (ns)
     - path
     - cause
   * - -1.07
     - synchronized reset to the sequencer's clock-gate enable
     - The gate enables take ``~rst_n`` so that gates open during reset. The reset's fan-out tree
       arrives about 2.6 ns after its flop, one ``nand3_1`` drives the enable over 0.19 pF with a
       2.5 ns slew, and the gate's clock pin is 1.6 ns earlier than the registers'.
   * - -0.89
     - ``core_rst_n`` to ``cfg_in_ready``
     - The raw reset is ANDed into the output. Its input delay counts from the mean clock arrival
       (3.48 ns) and the output budget is 3.2 ns, which leaves 0.46 ns for the path.
   * - -0.54
     - synchronized reset to the accumulator's clock-gate enable
     - as the first row
   * - -0.10, -0.03
     - capture RAM read register to convert's tap scaling
     - left to the repair after global routing

The RTL change that follows drives each gate's wake-up from a local flop that is set by reset and
cleared one cycle after it, and takes ``cfg_in_ready`` from the synchronized reset alone, which
asserts asynchronously as well. The skew of 0.77 ns between gated and ungated leaves is larger
than the port-register rule of the sign-off clocks check allows and is open.

Second pass
-----------

The RTL with the gate wake-up flops and ``cfg_in_ready`` from the synchronized reset went again
through synthesis, placement and the tree in a build of its own. The reset paths into the gate
enables and ``cfg_in_ready`` no longer fail. The skew at the registers fell to 0.50 ns, and the
SRAM lead is 0.36 ns at the slow corner and 0.22 ns at the fast one, with 16 free ungated sinks near
``cfg_regs`` and 570 hold buffers (``runs/excerpts/cts2-clock-report.txt``).

Its placement came out worse for the datapath: 96 setup endpoints fail at the slow corner, worst
-1.30 ns, total -33.9 ns (``runs/excerpts/cts2-failing-endpoints.txt``). They are the capture RAM
read register into convert's tap scaling (-1.30 ns), the transform engine's scale-bit registers
``g_h_q`` and ``g_v_q`` driving the rounding select of all output bits (-1.12 ns), the twiddle ROM
read (-0.90 ns), and the solver lane's products. The first pass showed the same scale-bit path at
-0.37 ns after placement, so these paths have little margin and move with the placement. The next
RTL changes are a copy of each scale bit for each half of the output word, a register between the
capture RAM read register and convert's shifter, and a registered twiddle address; the clock tree
skew of 0.5 ns between gated and ungated leaves also needs to come down.
