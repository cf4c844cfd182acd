Hand-off views of the third pass (views-1)
==========================================

``make views`` ran on the final database of eco-3, the database that signoff-3 judged (69,524
placed cells), from commit 73a3151 on 3 threads. The results folder was given with ``RESULTS``
and read only. The run took 3 min 39 s with one step after another: the abstract and the netlist,
the extraction (about a minute), then each timing model in a session of its own (about 40 s
each).

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - contents
   * - ``xpic.gds``
     - 90,859,102
     - copy of ``6_final.gds``, SRAM layouts merged, top cell ``xpic``
   * - ``xpic.lef``
     - 89,283
     - abstract, 2902.08 x 1319.22 um, 531 signal pins, VDD and VSS
   * - ``xpic.v``
     - 7,944,524
     - netlist without fill and decap cells, 2,115 antenna diodes kept
   * - ``xpic_slow.spef``, ``xpic_typ.spef``, ``xpic_fast.spef``
     - 71,003,263, 71,003,260, 71,003,263
     - the kit's extraction rules, capacitance x1.12 and x0.88 at the slow and fast corners
   * - ``xpic_slow.lib``, ``xpic_typ.lib``, ``xpic_fast.lib``
     - 428,282, 428,281, 428,285
     - mode ``func``, 780 arc sets each
   * - ``xpic_func.sdc``, ``xpic_shift.sdc``
     - 4,169, 2,357
     - copies of the two modes' constraints

The target's own check read the abstract into OpenROAD and each model into OpenSTA::

    xpic.lef: 2902.08 x 1319.22 um, 531 signal pins, supplies VDD VSS
    xpic_slow.lib: 780 arc sets, 0 pins without one
    xpic_typ.lib: 780 arc sets, 0 pins without one
    xpic_fast.lib: 780 arc sets, 0 pins without one

It failed, as it should, on a typical model without the arcs of ``soft_out_data[5]``, on an
empty model and on an abstract without ``VDD``. The target failed on an empty
``xpic_shift.sdc``.

Netlist and parasitics
----------------------

OpenSTA read ``xpic.v`` with each of the three SPEF files without a warning and found no partly
annotated driver. The 448 unannotated drivers have no wire: 444 dummy clock loads
(``clkload*``) and the four reserved header inputs ``cfg_in_data[27:24]``. With the final
stage's ``6_final.v``, which leaves out the antenna diodes, the same parasitics named diode
instances that the netlist lacks and left 248 drivers partly unannotated. The hand-off
netlist therefore keeps the diodes. The nominal extraction equals the final stage's
``6_final.spef`` but for its date line.

The models against flat timing
------------------------------

Each model was read into a top that drives the soft bus from its ports, with the block's clock
uncertainty, no input delay and 20 fF on ``soft_out_data[0]``, and set against a flat OpenSTA run
of the netlist and the slow SPEF with the block's func constraints less their port drivers.

.. list-table:: slow corner, ``core_clk``
   :header-rows: 1

   * - figure (ns)
     - model
     - flat, no derate
     - flat, 5% derates
   * - setup slack, ``soft_in_data[0]``
     - 8.261
     - 8.261
     - 8.032
   * - hold slack, ``soft_in_data[0]``
     - -1.524
     - -1.524
     - -1.750
   * - arrival at ``soft_out_data[0]``
     - 4.385
     - 4.388
     - 4.608

The models hold the block's delays without its derates. Clock uncertainty is the top's to add,
as above. Hold fails here because no input delay was set, while the block's registers are
clocked about 3 ns after its clock port at this corner.

.. list-table:: clock tree paths in the models, rising edge (ns)
   :header-rows: 1

   * - clock
     - slow, min and max
     - typical
     - fast
   * - ``core_clk``
     - 2.702, 3.644
     - 1.795, 2.445
     - 1.288, 1.761
   * - ``smp_clk``
     - 1.036, 1.117
     - 0.673, 0.747
     - 0.476, 0.528

Not covered
-----------

- Mode ``shift`` has no model. Its constraints are handed off as they are.
- ``write_timing_model`` gives ``VDD`` and ``VSS`` in the models as plain input pins without
  capacitance.
- The abstract obstructs Metal1 to TopMetal2 over the whole outline.
- The GDS was not compared with the abstract, and the views were read only by OpenROAD and
  OpenSTA.
