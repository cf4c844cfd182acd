Determinant floor patch: benches and synthesis
==============================================

``eco/floor.patch`` was applied to a copy of the base sources by ``make eco-src`` (no fuzz, no
offset on the current base) and run there. The copy's model passes its self-test, which adds three
floor tests: 2,000 random bins against the floor formula (1,055 floored), floor 0 and floor 63 on
200 bins, and a near-singular bin whose peak weight falls from 7,997 to 255 at a floor of 42.

Benches
-------

``make eco-lane-bench`` runs the patched lane against the patched model cycle by cycle. The set
``lane`` holds the base bins with the floor at 0, and ``lane_floor`` gives each bin a floor at its
determinant's leading one, one above it, well above or below it, or from 48 to 63.

.. list-table::
   :header-rows: 1

   * - vector set
     - ops
     - floored
     - cycles
     - last remainder negative / not
     - result
   * - ``lane``
     - 2,533
     - 0
     - 50,431
     - 1,928 / 604
     - pass, 0 mismatches
   * - ``lane_floor``
     - 2,533
     - 1,173
     - 49,602
     - 2,174 / 358
     - pass, 0 mismatches

``make eco-bench`` passes all twelve runs (6.4 s together). The ten base runs are unchanged and
meet the same figures (2,938 block cycles, 11,273 latency cycles). The case ``floor_xpd`` is an
antenna with cross-polar paths 1 dB below the co-polar ones, so that ``|det H|`` falls to 0.015,
four blocks at 30 dB and lambda 16. The same samples are run at three floors:

.. list-table::
   :header-rows: 1

   * - case
     - ``FLOOR``
     - bins floored
     - peak weight
     - peak tap
   * - ``floor_xpd_zero``
     - 0
     - 0
     - 22,656
     - 32,767
   * - ``floor_xpd``
     - 16
     - 14
     - 15,894
     - 32,767
   * - ``floor_xpd_max``
     - 63
     - 256
     - 1
     - 13

Run ``floor`` writes ``FLOOR`` in accumulate and in convert, sets, reads and clears ``FLOORED``,
holds a read's response from accumulate to the unload, and ends with a run at ``FLOOR`` 0. Run
``floor_reset`` applies a core reset, a sample reset and both together in the middle of a floored
solve. The benches were seen to fail on RTL with one fault put in by hand at a time. The lane
bench caught the compare taken as ``<=`` and the window without its sign fill. The testbench
caught a floor that the lanes ignore, no ``FLOORED`` event, ``FLOORED`` read live instead of
sampled, the floor's write data taken from the wrong word, the clear taken from bit 17, and a reset
value of 1 for ``FLOOR``.

``make eco-function`` (lock, design, bench, coverage, mutants) ends SIGNOFF PARTIAL with those
four checks passed and lock not applicable (no locked files beside the copy): lines 99.8%,
branches 99.5%, mutants 28 of 30 and 16 of 20 in control logic.

Synthesis
---------

``make eco-synth`` synthesizes the copy with the base flow. From ``build/xpic-eco/cell_count.txt``:

.. code-block:: text

                      base   changed   delta
    all cells        97396     97520    +124
    buffers          50797     50862     +65
    logic cells      46585     46644     +59
    gates            34761     34801     +40
    inverters         5115      5127     +12
    flops             6674      6681      +7
    flops only in the changed netlist (12): ... u_cfg.floor_cfg[0] ... u_cfg.floor_cfg[5]
        u_cfg.floored_q ...

The new flops are the six ``FLOOR`` bits and ``FLOORED``. The five other names on each side are the
same registers: synthesis keeps one of each group of equal flops, and picks another name in the
patched netlist (``u_smp_fifo.wr_bin[3]`` for ``wr_gray[3]``, ``u_acc_o.read_q`` for
``u_acc_p2.read_q``, three bits of ``u_acc``). A synthesis of ``cfg_regs`` and ``solver_lane``
alone, base and patched, gives 40 more cells for ``cfg_regs`` (7 flops) and 24 for the lane.

ABC maps the whole flat design again, so the counts of most cell types move by up to about 150
while the total moves by 59. The resynthesis is therefore the reference of the equivalence proof,
not a measure of the cells that the layout ECO adds or moves.

Not run: timing of either netlist, the layout ECO, and every check that needs a routed database.
