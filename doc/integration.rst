Integration
===========

``xpic`` is delivered as one hard block in IHP SG13G2. It has two asynchronous clocks, two
active-low resets, a sample port, a configuration stream, a tap link, a 161-bit soft-decision bus
that passes through two register stages, and eight scan chains. Its signals are routed on Metal1
to Metal5, and its supply grid reaches up to TopMetal2, where its supply pins are. The ports and
their protocols are defined in the interface document (Interface).

Every figure below names the run it comes from, as the run table does. Figures of the layout are
from the final database of the third pass (eco-3), which signoff-3 judged, and from its hand-off
views (views-1). They hold for the base revision only.

Outline
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - die (the block's outline)
     - 2902.08 x 1319.22 um, origin at the south-west corner
     - views-1, abstract
   * - core inside the die
     - 30.24 um from every edge, 2841.60 x 1258.74 um
     - place-7, eco-3
   * - signal layers
     - Metal1 to Metal5
     - signoff-3, routing
   * - supply layers
     - TopMetal1 and TopMetal2 (grid), Metal5 (straps over the SRAMs)
     - power grid script
   * - obstruction in the abstract
     - Metal1 to TopMetal2 over the whole outline
     - views-1

The chip routes no wire across the block on any layer. The twelve SRAMs stand in two rows at the
north edge and two rows at the south edge, and the soft bus crosses the middle band from west to
east (Design plan, Outline and floorplan).

Pins
----

Signal pins lie in four windows. The flow's pin script places each group inside its window, and
the placer chooses the order. Positions are along the edge from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - pins
     - count
     - edge
     - window
     - placed
     - layer
   * - ``core_clk``, ``smp_clk``, ``core_rst_n``, ``smp_rst_n``, ``sample_*``, ``cfg_*``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 142
     - north
     - x 0 to 230.00 um
     - x 94.46 to 230.02 um
     - Metal2
   * - ``tap_*``
     - 67
     - south
     - x 2572.08 to 2902.08 um
     - x 2572.22 to 2635.78 um
     - Metal2
   * - ``soft_in_*``
     - 161
     - west
     - between the SRAM rows, 15 um clear of each
     - y 629.48 to 835.48 um
     - Metal3
   * - ``soft_out_*``
     - 161
     - east
     - between the SRAM rows, 15 um clear of each
     - y 630.32 to 835.48 um
     - Metal3

The placed spans are from views-1. Signal pins are 0.20 um wide and reach 0.72 um into the die.
Within the north-west window the clock pins stand at x 103.10 to 125.38 um and the reset pins at
x 169.34 to 189.70 um.

Supply
------

``VDD`` and ``VSS`` are the only supply pins, both on TopMetal2. Each net has horizontal straps of
5 um at a pitch of 75.6 um, from x 6.24 to 2895.84 um, and ``VSS`` straps lie halfway between
``VDD`` straps. The ring's TopMetal2 sides along the north and south edges are part of the pins
(8 um wide, ``VDD`` outside and ``VSS`` inside).

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - first strap, lower edge
     - ring sides
     - pin shapes
   * - ``VDD``
     - 16
     - y 79.14 um
     - y 6.24 and 1304.98 um
     - 18
   * - ``VSS``
     - 17
     - y 41.34 um
     - y 16.24 and 1294.98 um
     - 19

Below TopMetal2 the grid has TopMetal1 straps of 2.2 um at 75.6 um, the Metal1 rails of the rows
and, over each SRAM, Metal5 straps of 2 um at 20 um that join the macro's Metal4 supply pins. The
SRAMs' array supply is tied to ``VDD``.

Power is 48.2 mW on the bench workload (signoff-3). Sign-off's static drop is 0.30% (3.6 mV) on
the worst rail (signoff-3), with each net fed over all its TopMetal2 pin shapes as ideal
supplies. The figure holds for a chip that joins every pin shape of both nets. The grid was sized
to be fed at the straps' west and east ends only, where the straps add an estimated 10 mV (0.9%)
of their own for an assumed 0.2 W (power grid script).

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - source
     - period, mode func
     - period, mode shift
     - uncertainty in func, setup and hold
     - driver assumed at the port
   * - ``core_clk``
     - core PLL
     - 7.1428 ns (140 MHz)
     - 40 ns
     - 0.2143 ns, 0.05 ns
     - sg13g2_buf_8
   * - ``smp_clk``
     - front end
     - 8.3333 ns at the shortest (120 MHz)
     - 40 ns
     - 0.25 ns, 0.05 ns
     - sg13g2_buf_8

The two clocks are asynchronous. Every path between them ends in a synchronizer or in the sample
FIFO's read word, and the block's constraints bound these paths to one ``core_clk`` period with no
hold check. The chip's constraints must treat the clocks as asynchronous as well. In mode shift
both clock ports carry the tester's shift clock.

Each clock has its own tree inside the block. ``core_clk`` is carried from its port to a trunk
at the die's centre, and ``smp_clk`` has a small tree in the north-west (Design plan, Outline and
floorplan). The timing models give each tree's insertion delay as clock tree paths and the clock
pins' capacitance (views-1, rising edge):

.. list-table::
   :header-rows: 1

   * - clock
     - slow, min and max (ns)
     - typical (ns)
     - fast (ns)
     - pin capacitance, slow, typical, fast (pF)
   * - ``core_clk``
     - 2.702, 3.644
     - 1.795, 2.445
     - 1.288, 1.761
     - 0.438, 0.397, 0.356
   * - ``smp_clk``
     - 1.036, 1.117
     - 0.673, 0.747
     - 0.476, 0.528
     - 0.236, 0.217, 0.198

The chip's tree allows for these delays when it balances the block against its own registers.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - active
     - assertion
     - release
     - minimum asserted length
   * - ``core_rst_n``
     - low
     - asynchronous
     - through a reset synchronizer in ``core_clk`` and in ``smp_clk``
     - 16 ``smp_clk`` cycles
   * - ``smp_rst_n``
     - low
     - asynchronous
     - through a reset synchronizer in ``smp_clk`` and a two-flop synchronizer in ``core_clk``
     - 16 ``smp_clk`` cycles

Both clocks must run during reset. The minimum length covers the synchronizers on both sides,
the FIFO pointers and the FIFO's eight words (Design plan, Resets). The first ``core_clk`` edge
after the core reset's release and the synchronizer's two edges can take a configuration word,
and the same holds for samples on ``smp_clk`` (Interface, Resets). The reset ports have no setup
budget. Their paths inside the block are bounded to one ``core_clk`` period, and they have no
hold requirement. In mode shift the tester holds both resets high.

Port budgets
------------

Input and output delays count from the clock edge as it arrives, on average, at the block's
registers, not from the edge at the clock port. An input budget of 0 to 3.3 ns means that the
block meets setup and hold for every input that changes between 0 and 3.3 ns after that arrival.
An output budget of 0 to 3.2 ns means that the output is valid 3.2 ns before the next edge at
that reference and does not change before the edge itself. The budgets are the specification's
limits (``signoff/xpic.limits.toml``) and are written into the block's constraints.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - clock
     - input (ns)
     - output (ns)
     - driver assumed
     - output load
   * - ``sample_*``
     - func
     - ``smp_clk``
     - 0 to 3.3
     -
     - sg13g2_buf_4
     -
   * - ``cfg_*``
     - func
     - ``core_clk``
     - 0 to 3.2
     - 0 to 3.2
     - sg13g2_buf_4
     - 20 fF
   * - ``tap_*``
     - func
     - ``core_clk``
     - 0 to 2.9
     - 0 to 2.9
     - sg13g2_buf_4
     - 20 fF
   * - ``soft_*``
     - func
     - ``core_clk``
     - 0 to 3.6
     - 0 to 3.6
     - sg13g2_buf_4
     - 20 fF
   * - ``scan_in``, ``scan_out``
     - func, shift
     - ``core_clk``
     - 0 to 30% of the period
     - 0 to 30% of the period
     - sg13g2_buf_4
     - 20 fF
   * - every other port
     - shift
     - its domain's clock
     - 0 to 30% of 40 ns
     - 0 to 30% of 40 ns
     - sg13g2_buf_4
     - 20 fF
   * - ``core_rst_n``, ``smp_rst_n``, ``test_mode``, ``scan_en``
     - func, shift
     -
     -
     -
     - sg13g2_buf_4
     -

``test_mode`` and ``scan_en`` are constant in both modes and are timed in neither.

Soft-decision bus
-----------------

``soft_out_valid`` and ``soft_out_data`` repeat ``soft_in_valid`` and ``soft_in_data`` exactly two
``core_clk`` cycles later, in every state of the block and during both resets. The bus has no
handshake and no reset. A stage loads its data only with a valid word, so ``soft_out_data`` keeps
the last valid word while ``soft_out_valid`` is low (Interface, Soft-decision bus).

The two stages of 161 flops are held in placement regions at one third and two thirds of the core
width, so that the three wire segments are about equal (eco-3):

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
   * - ``soft_stage1``
     - 917.76 to 1037.28
     - 627.48 to 839.16
   * - ``soft_stage2``
     - 1864.80 to 1984.32
     - 627.48 to 839.16

Each segment spans about 930 um. The middle one has a full cycle, and each port segment has the
cycle less the port budget and the uncertainty, 3.33 ns (Design plan, Pass-through). The budget
of 3.6 ns outside the block is met most easily with the demodulator west of the block and the
decoder east of it.

Test
----

``test_mode`` is held at 1 in scan shift and capture and at 0 in functional use. It makes every
clock gate transparent and lets every reset synchronizer pass its raw reset. ``scan_en`` selects
the scan data at every flop. In functional use both are held low.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - chains
     - 8, from ``scan_in[k]`` to ``scan_out[k]``
     - place-8
   * - flops
     - 6,674, 834 or 835 a chain
     - place-8, signoff-3
   * - ``smp_clk`` segment
     - 520 flops in the middle of chain 6, behind a lockup latch (sg13g2_dllrq_1) at each end
     - place-8
   * - chain ends
     - a ``core_clk`` flop with a reset in every chain, so ``scan_out`` is known right after reset
     - place-8

Every scan port is timed on ``core_clk``, and the two clock ports carry the same shift clock in
mode shift. The tester holds both resets high while it shifts, else the chains clear. A flush of
a random and a walking pattern through all eight chains of the final netlist passed in phase and
with ``smp_clk`` 10 ns late and early (``scripts/scan_shift.sh``, signoff-3). No test patterns
are delivered with the views.

Views
-----

``make views`` writes the hand-off views of a final database. For the base revision it reads
``build/xpic/results`` and writes ``build/xpic/views``. ``RESULTS`` and ``VIEWS`` point it at any
other results folder, which it only reads. The target fails when a view is missing or empty, or
when the abstract or a timing model does not read back with every signal pin timed. It took
3 min 39 s on 3 threads (views-1).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``xpic.gds``
     - the final layout with the SRAM layouts merged, top cell ``xpic``
   * - ``xpic.lef``
     - abstract with the signal and supply pins and the obstruction
   * - ``xpic.v``
     - netlist without fill and decap cells
   * - ``xpic_slow.spef``, ``xpic_typ.spef``, ``xpic_fast.spef``
     - parasitics at each corner
   * - ``xpic_slow.lib``, ``xpic_typ.lib``, ``xpic_fast.lib``
     - timing models of mode func
   * - ``xpic_func.sdc``, ``xpic_shift.sdc``
     - the block's constraints of both modes

.. list-table:: corners
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
     - parasitics
   * - slow
     - slow_1p08V_125C
     - slow_1p08V_125C
     - nominal capacitance x1.12
   * - typ
     - typ_1p20V_25C
     - typ_1p20V_25C
     - nominal
   * - fast
     - fast_1p32V_m40C
     - fast_1p32V_m55C
     - nominal capacitance x0.88

The parasitics are extracted with the kit's OpenRCX pattern rules and the technology LEF's cut
resistances, as in the ECO and in sign-off.

Each timing model is written in an OpenROAD session of its own with only its corner's libraries,
because with several corners loaded the fast model takes the slow corner's clock-to-output times.
The models are written from the func constraints without ``set_driving_cell``, since the chip
drives the ports itself. Input arcs are single setup and hold values, and clock-to-output arcs are
tables over the output load. The models hold the block's delays without its 5% derates and
without clock uncertainty. At the slow corner the model read into a chip matched flat timing of
the netlist and SPEF without derates, and flat timing with the derates read 0.23 ns less margin
on the soft-bus bits that were compared (views-1). Flat timing with the block's own netlist and parasitics is therefore the
reference for the chip's sign-off. Mode shift has no model. The models list ``VDD`` and ``VSS`` as
plain input pins without capacitance.

The netlist keeps the 2,115 antenna diodes although they are physical cells, because the
parasitics name their pins. OpenSTA reads the netlist with each SPEF without a warning.

The two constraint files are the block's sign-off constraints. They source the sign-off's
``sdc.tcl`` for ``at_mean_arrival``, which sets the port budgets' reference register once
``::clock_tree_built`` is 1, so a tool that reads them needs that file.

Base and ECO revisions
----------------------

The ECO revision adds a determinant floor to the solver. Its floor field is ``RUN_CONFIG`` bits
21:16 and its sticky status bit is ``STATUS`` bit 18, both reserved and read as zero in the base
revision (Interface, Registers). The base revision keeps room for it: the plan asks for 0.7 ns of
setup slack on the path into each lane's determinant registers, and the tree's leaves near
``cfg_regs`` keep at least eight free sinks (16 in cts-5).

The ECO revision is built in ``build/xpic-eco`` by ``make eco-floor`` from the base's final
database, and ``make views BUILD_DIR=build/xpic-eco`` writes its views. Its clock tree, pins and
outline are the base's. Synthesis clocks the six ``FLOOR`` flops from the ``cfg_regs`` clock
gate, so they take free sinks on that gate's leaves, and ``FLOORED`` takes one of the free
ungated sinks. Its figures, its insertion delays and its port timing come from its own
sign-off and views. None of the figures in this manual apply to it.

Open items
----------

The block is not signed off. Its open items and their figures are listed in the README (Open
items) and in ``signoff/pending``. Two of them concern the chip directly: setup misses on paths
from the ``tap_ready`` and ``cfg_out_ready`` inputs, and slew misses on the clock gates' scan
enables, whose ``test_mode`` net comes from its port. The views' own limits are listed in the
record of views-1.
