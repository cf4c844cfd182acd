Integration
===========

``xpic`` is delivered as one hard block in IHP SG13G2. It has two asynchronous clocks, two
active-low resets, a sample port, a configuration stream, a tap link, a 161-bit soft-decision bus
that passes through two register stages, and eight scan chains. Its signals are routed on Metal2
to Metal5, and its supply grid reaches up to TopMetal2, where its supply pins are. The ports and
their protocols are defined in the interface document (Interface).

Every figure below names the run it comes from, as the run table does. Figures of the layout are
from the final database of the fifth pass after its post-route clean-up (fix-2), which signoff-6
signed off, and from the hand-off views of that database (views-3). They hold for the base
revision only.

Outline
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - die (the block's outline)
     - 2902.08 x 1319.22 um, origin at the south-west corner
     - views-3, abstract
   * - core inside the die
     - 30.24 um from every edge, 2841.60 x 1258.74 um
     - fix-2, signoff-6 placement
   * - signal layers
     - Metal2 to Metal5, no signal wire on Metal1 or above Metal5
     - signoff-6, routing
   * - supply layers
     - TopMetal1 and TopMetal2 (grid), Metal5 (straps over the SRAMs)
     - power grid script
   * - obstruction in the abstract
     - Metal1 to TopMetal2 over the whole outline
     - views-3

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
     - y 629.48 to 835.48 um
     - Metal3

The placed spans are from views-3. Signal pins are 0.20 um wide and reach 0.72 um into the die.
Within the north-west window the clock pins stand at x 103.10 to 125.38 um and the reset pins at
x 169.34 to 189.70 um.

Supply
------

``VDD`` and ``VSS`` are the only supply pins, both on TopMetal2. Each net has horizontal straps of
5 um at a pitch of 75.6 um, from x 6.24 to 2895.84 um, and ``VSS`` straps lie halfway between
``VDD`` straps. The ring's TopMetal2 sides along the north and south edges are part of the pins
(8 um wide, ``VDD`` outside and ``VSS`` inside, 5.0 um apart). The straps and ring sides below
are read from signoff-25's final database (the straps as in the abstract of views-3), and the
pin shape counts are those over which signoff-25's drop analysis feeds each net.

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
     - y 3.24 and 1307.98 um
     - 18
   * - ``VSS``
     - 17
     - y 41.34 um
     - y 16.24 and 1294.98 um
     - 19

Below TopMetal2 the grid has TopMetal1 straps of 2.2 um at 75.6 um, the Metal1 rails of the rows
and, over each SRAM, Metal5 straps of 2 um at 20 um that join the macro's Metal4 supply pins. The
SRAMs' array supply is tied to ``VDD``.

Power is 48.71 mW on the bench workload at the typical corner (signoff-6). The activity comes
from a simulation without cell delays, so glitch power is not included. Sign-off's static drop is
0.26% (3.1 mV) on ``VSS`` and 0.18% (2.1 mV) on ``VDD`` (signoff-6), with each net fed over all
its TopMetal2 pin shapes as ideal supplies. These figures hold for a chip that joins every pin
shape of both nets. The grid was sized to be fed at the straps' west and east ends only, where
the straps add an estimated 10 mV (0.9%) of their own for an assumed 0.2 W (power grid script).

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
pins' capacitance (views-3, rising edge):

.. list-table::
   :header-rows: 1

   * - clock
     - slow, min and max (ns)
     - typical (ns)
     - fast (ns)
     - pin capacitance, slow, typical, fast (pF)
   * - ``core_clk``
     - 2.049, 3.463
     - 1.358, 2.239
     - 0.952, 1.569
     - 0.211, 0.191, 0.172
   * - ``smp_clk``
     - 0.886, 0.974
     - 0.574, 0.626
     - 0.394, 0.442
     - 0.123, 0.116, 0.109

The shortest ``core_clk`` path ends at the clock pin of the SRAM ``u_wt_1``, because the tree
clocks the SRAMs ahead of the registers. The chip's tree allows for these delays when it balances
the block against its own registers.

The clock report of fix-2 (``scripts/clock_report.tcl``) gives the latency at the register clock
pins alone, as the mean of early and late arrival, on the nominal extraction at both corners:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - register clock pins
     - min, mean, max (ns)
     - skew (ns)
   * - ``core_clk``
     - slow
     - 6,193
     - 2.328, 2.562, 3.514
     - 1.186
   * - ``core_clk``
     - fast
     - 6,193
     - 1.117, 1.237, 1.653
     - 0.536
   * - ``smp_clk``
     - slow
     - 521
     - 0.954, 1.004, 1.076
     - 0.122
   * - ``smp_clk``
     - fast
     - 521
     - 0.426, 0.452, 0.481
     - 0.056

The 16 SRAM clock pins lead the registers' mean by 0.324 ns at the slow corner and 0.165 ns at the
fast one.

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

In signoff-6 the reference register of ``core_clk`` is clocked 2.648 ns after the edge at the
port at the slow corner, 1.718 ns at typical and 1.193 ns at fast. For ``smp_clk`` the figures
are 1.027, 0.656 and 0.442 ns. The 514 port registers of ``core_clk`` are clocked within
0.494 ns of the reference at the slow corner, where sign-off allows 0.5 ns in mode func, and the
50 of ``smp_clk`` within 0.059 ns.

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
width, so that the three wire segments are about equal. Every flop of a stage lies inside its
region (fix-2):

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
     - fix-2
   * - flops
     - 6,712, 839 in every chain
     - fix-2
   * - ``smp_clk`` segment
     - 520 flops in the middle of chain 6, after 159 ``core_clk`` flops and before 160, behind a
       lockup latch (sg13g2_dllrq_1) at each end
     - fix-2
   * - chain ends
     - a ``core_clk`` flop with a reset in every chain, so ``scan_out`` is known right after reset
     - fix-2

Every scan port is timed on ``core_clk``, and the two clock ports carry the same shift clock in
mode shift. The tester holds both resets high while it shifts, else the chains clear. A flush of
a random and a walking pattern through all eight chains of the final netlist passed in phase and
with ``smp_clk`` 10 ns late and early (``scripts/scan_shift.sh`` in ``make own-checks`` on
fix-2). No test patterns are delivered with the views.

Views
-----

``make views`` writes the hand-off views of a final database. For the base revision it reads
``build/xpic/results`` and writes ``build/xpic/views``. ``RESULTS`` and ``VIEWS`` point it at any
other results folder, which it only reads. The target fails when a view is missing or empty, or
when the abstract or a timing model does not read back with every signal pin timed. The run time
of views-3 was not logged. The same target took 2 min 37 s on the database before the clean-up
(views-2).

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
without clock uncertainty.

.. list-table:: ports in the timing models (views-3)
   :header-rows: 1

   * - ports
     - input capacitance, slow (fF)
     - clock-to-output at 1 fF, slow / typical / fast (ns)
   * - ``sample_*``
     - 5.1 to 55.5
     -
   * - ``cfg_in_valid``, ``cfg_in_data``, ``cfg_in_last``, ``cfg_out_ready``
     - 5.5 to 44.4
     -
   * - ``cfg_in_ready``, ``cfg_out_valid``, ``cfg_out_data``, ``cfg_out_last``
     -
     - 3.29 to 4.53 / 2.12 to 2.87 / 1.48 to 1.95
   * - ``tap_ready``
     - 62.0
     -
   * - ``tap_valid``, ``tap_data``, ``tap_last``
     -
     - 3.37 to 4.71 / 2.16 to 2.94 / 1.49 to 1.96
   * - ``soft_in_*``
     - 4.4 to 134.4
     -
   * - ``soft_out_*``
     -
     - 3.59 to 4.53 / 2.34 to 2.86 / 1.62 to 1.90
   * - ``scan_in``
     - 8.9 to 91.9
     -
   * - ``scan_out``
     -
     - 3.48 to 4.56 / 2.25 to 2.91 / 1.54 to 1.99
   * - ``core_rst_n``, ``smp_rst_n``
     - 53.4 to 63.4
     -
   * - ``test_mode``, ``scan_en``
     - 10.0 to 12.6
     -

The models were checked against flat timing of the netlist and SPEF at the slow corner, with every
port timed from a zero delay at its clock and 20 fF on every output (views-3). Without derates,
the setup and hold slack of the 523 timed ports agreed within 7 ps, except for the hold side of
``cfg_in_ready``. That output is launched by ``u_cfg.ready_q`` and by the core reset synchronizer,
and its model keeps only the later launch, so the port can change 0.89 ns earlier at the slow
corner and 0.34 ns earlier at the fast corner than the model shows. Flat timing with the block's
derates read 0.07 to 0.27 ns less margin than without them, and 0.18 to 0.27 ns less on the soft
bus. Flat timing with the block's own netlist and parasitics is therefore the reference for the
chip's sign-off. Mode shift has no model. The models list ``VDD`` and ``VSS`` as plain input pins
without capacitance, and the reserved inputs ``cfg_in_data[27:24]``, which nothing inside the
block reads, have neither capacitance nor arcs.

The netlist keeps the 1,983 antenna diodes although they are physical cells, because the
parasitics name their pins. OpenSTA reads the netlist with each SPEF without a warning
(views-3). The 588 drivers left without parasitics have no wire. They are 584 dummy clock loads
(``clkload*``) and the four reserved inputs.

The two constraint files are the block's sign-off constraints. They source the sign-off's
``sdc.tcl`` for ``at_mean_arrival``, which sets the port budgets' reference register once
``::clock_tree_built`` is 1, so a tool that reads them needs that file.

Base and ECO revisions
----------------------

The ECO revision adds a determinant floor to the solver. Its floor field is ``RUN_CONFIG`` bits
21:16 and its sticky status bit is ``STATUS`` bit 18, both reserved and read as zero in the base
revision (Interface, Registers). The base revision keeps room for it. The path into each lane's
determinant registers is to keep 0.7 ns of setup slack (Design plan, Provision for the
determinant floor), and ``det_m`` reads +1.029 ns at the slow corner in signoff-6. The tree's
leaves near ``cfg_regs`` keep at least eight free sinks, and fix-2 has 48 on ungated leaves and
188 on the leaves of the ``cfg_regs`` clock gate.

The ECO revision is built in ``build/xpic-eco`` by ``make eco-floor`` from the base's final
database, and ``make views BUILD_DIR=build/xpic-eco`` writes its views. Its clock tree, pins and
outline are the base's. Synthesis clocks the six ``FLOOR`` flops from the ``cfg_regs`` clock
gate, so they take free sinks on that gate's leaves, and ``FLOORED`` takes one of the free
ungated sinks. The new FLOOR flops take their scan enable from nets of the ``scan_en`` tree
with room, and each joins a chain before a flop of its own clock leaf where one is free, so the
chains stay within 1%
(839 to 844 flops, floor-12).

The ECO revision is signed off (floor-12): setup +0.084 ns at the slow corner and +1.505 ns at
typical, hold +0.136 ns at the fast corner, 48.87 mW, 398 cells added and none moved, and a
``core_clk`` arrival of 2.652 ns at the slow corner in sign-off's clock figures, against
2.648 ns for the base on the same figures (release-base-3); its port registers lie within
0.493 ns of the budgets' reference (base 0.494 ns). The lane's determinant registers keep
+0.804 ns of setup at the slow corner (base +1.029 ns), its numerator registers +0.088 ns
(base +0.354 ns), and the configuration registers' data inputs +0.070 ns (base +0.292 ns), from
``make eco-floor-timing``. Its views (views-eco-1) are those listed above, built by ``make views
BUILD_DIR=build/xpic-eco`` from floor-12's database: the abstract has the base's outline and 531
signal pins, each timing model 780 arc sets, and the same 588 drivers are left without
parasitics. The ECO's timing models have not been compared with flat timing of its netlist, as
views-3 did for the base, and its port timing has not been compared with the base's models.

Open items
----------

The base revision is signed off. signoff-6 ran every check on fix-2, drc and lvs among them, in
both modes and at three corners, and ended SIGNOFF PASS with 29 checks passed and nothing
pending. The project's own checks passed on the same database. The README lists the open items
(Open items). These concern the chip:

- The registers' clock skew is 1.186 ns at the slow corner against a goal of 0.35 ns (fix-2).
  The block is signed off with it, and its port registers lie within 0.494 ns of the budgets'
  reference (Port budgets).
- The ECO revision is signed off (floor-12) with 398 of the 400 cells that its goal allows.
  Its models have not been checked against flat timing of its netlist.
- DRC ran the kit's main decks (590 rules, 0 markers). The kit's extra decks were left out, as
  sign-off does for a design of over 10,000 cells; on release 1.5's GDS they were run on their
  own (the README's open items give their state). Density was not checked, and the SRAMs were
  treated as black boxes.
- A stricter copy of the kit's antenna deck, in which a diode joined only by a higher metal does
  not count, found 24 markers of rule Ant.b at six gates on the third pass's GDS, where sign-off's
  antenna check passed. It has not been run on the GDS of fix-2, so those gates remain open.
- No comparison of the GDS with the abstract is recorded for views-3, and the views have been
  read only by OpenROAD and OpenSTA.
