Fourth full pass: estimates fitted to the sign-off extraction, and a post-route stage that ends on a timing
=========================================================================================================

The full design at ``LANES`` = 1 on the frozen RTL, through ``make`` on 8 threads, from synthesis
to GDS at commit 6ccfc19 (the post-route stage at 64e88b3). Slack is setup at the slow corner in
mode ``func`` unless a row says otherwise.

Why a new pass
--------------

cts-5 read +0.002 ns after the tree and route-3 read -1.450 ns on the sign-off extraction of the
same database. The flow estimated wires with the platform's RC (cuts at 2 ohm, Metal2 at 2.5
ohm/um, almost no Metal1 capacitance), so every repair before routing worked on wires that were
faster than the routed ones.

``scripts/derive_rc.py`` fits each layer's resistance and capacitance per micron and each cut's
resistance to the nominal extraction of route-3's database (the kit's OpenRCX rules and the
technology LEF's cut resistances, as sign-off extracts), net by net over 45,439 routed nets,
and writes ``flow/rc_signoff.tcl`` with the slow corner's capacitance at 1.12 and the fast
corner's at 0.88 of it. The fit gives 20.1 ohm a cut on Via1 to Via4, 0.44 ohm/um on Metal2
to Metal5, and 0.139, 0.184, 0.154 and 0.198 fF/um on Metal2 to Metal5 at nominal. Predicted
over extracted, the 10th, 50th and 90th percentiles are 0.79, 0.98 and 1.28 for a net's
capacitance and 1.00 for its resistance. Metal1 carries no routed wire and takes the LEF's
sheet resistance. The file is read from placement on (``LAYER_PARASITICS_FILE``).

Other changes for this pass:

- The flow SDC holds ``test_mode`` and ``scan_en`` out of timing altogether, as both sign-off
  modes do by case analysis. In pass 3 hold repair on the ports' own nets turned their fanout
  buffers into delay cells, and their long wires to the clock gates' SCE pins read 3.8 ns of
  slew in signoff-3.
- The flow SDC bounds every driver at 270 fF and the clock at 150 ps of slew (sign-off: 300 fF
  and 150 ps at typical).
- Tree repeaters stand 200 um apart (100 before), and the tree's margins are 0.1 ns for setup
  and hold (0.0 and 0.03 before).
- The post-route stage (``make postroute``, ``flow/postroute.tcl``, the former ECO stage)
  times slow, typical and fast on the sign-off extraction in every round, and a round that
  repairs is followed by one that times its wires, so the last timing is always on the final
  wires. It no longer routes every net on an SRAM or port pin again: an incremental route of
  121 nets on route-3's database, with only those wires removed, ended with 0 violations and
  no DRT-1010, the error that had made the stage route them all.
- The outline is set from the frozen figures in ``flow.mk`` rather than sized again.

Correlation
-----------

``scripts/endpoint_slacks.tcl`` writes every endpoint's slack after the tree, after global
routing and on the first post-route extraction, and ``scripts/slack_correlation.py`` compares
the 200 worst setup and the 200 worst hold endpoints of the routed extraction with the earlier
stages (``runs/excerpts/slack-correlation.txt``):

.. list-table::
   :header-rows: 1

   * - stage against routed
     - setup within 0.1 ns
     - setup mean
     - hold within 0.1 ns
     - hold mean
   * - pass 3, platform RC: after the tree / global route
     - 6% / 12%
     - +1.003 / +0.535
     - 52% / 81%
     - +0.116 / +0.048
   * - pass 3's databases, fitted RC
     - 7% / 27%
     - +0.660 / -0.229
     - 62% / 100%
     - +0.083 / +0.018
   * - pass 4, fitted RC from placement on
     - 19% / 50%
     - +0.337 / -0.030
     - 82% / 100%
     - +0.061 / +0.022

Global routing now reads hold as the extraction does and setup within 0.03 ns on average, but
only half of the setup endpoints fall within 0.1 ns (10th to 90th percentile -0.37 to +0.14
ns); the aim of 90% is missed. After the tree the estimate is still 0.34 ns optimistic on
average: the stages between change the design (global-route repair added 75 buffers and 238
hold buffers, and the antenna diodes load their nets), so that column measures more than the
wire model.

cts-6
-----

Setup +0.097 ns, hold +0.121 ns slow and +0.099 ns fast after the tree's repair, 938 hold
buffers (482 in cts-5, at a margin of 0.03 ns). The registers' mean latency is 3.197 ns at the
slow corner (3.346 in cts-5) and their skew 0.659 ns (0.683); fast 0.415 ns (0.584). The SRAMs
lead the registers by 0.346 ns slow and 0.198 ns fast; 16 free sinks remain on ungated leaves
near ``cfg_regs``. ``scripts/clock_report.tcl`` now also splits the latency by clock gate: the
spread inside u_acc's branch (2,078 registers) is 0.543 ns, inside u_fft's 0.454 ns, and the
branches' means lie between 3.12 and 3.52 ns, so the wider repeater spacing shortened the tree
without balancing it.

route-4
-------

Global routing: no overflow (Metal2 52.8%, Metal3 54.6%). Its repair added 75 buffers and 238
hold buffers; four endpoints still read short, worst -2.176 ns. Detailed routing took 49 min
on 8 threads.

On the sign-off extraction (first post-route round) setup reads -0.736 ns on two endpoints
only, ``u_solver.g_lane[0].u_lane.weight_top[2][8]`` and ``u_acc.product_sum_q[2][13]``; in both
the last gate, an ``xor2_1`` or ``xnor2_1``, drives 205 to 256 fF with 2.6 to 3.3 ns of slew.
Hold reads -0.034 ns at the fast corner on three weight-RAM write-data registers. 23 pins are
over the slew limit and 120 drivers over 300 fF.

postroute-4
-----------

Round 1 buffered 115 nets over a limit at their drivers, split 43 clock nets over 160 ps at the
slow corner, buffered 5 clock gates' outputs, and repaired setup by sizing (85 cells) and hold
with 340 buffers at a margin of 0.05 ns: 533 cells added, 71 resized or moved, 1,284 nets
changed, 751 wires routed again, 0 violations and 0 antenna nets after routing.

Round 2 timed round 1's wires: slew misses fell from 23 to 0 and capacitance from 120 to 37,
but setup fell to -0.892 ns on 68 endpoints (-23.4 ns in all) and hold to -0.070 ns at the fast
corner. The new misses are the port paths: ``cfg_out_ready`` into ``u_cfg.cfg_out_data`` and
``tap_ready`` into ``u_convert.tap_data``, each 0.5 to 1.5 ns worse than before the round. A
second repair and its timing would have taken another hour, so the stage ended there with round
1's database as its result and round 2's timing as its last. ``POSTROUTE_ROUNDS`` defaults to
two since; round 2 stopped on a net that ``insert_buffer`` refused (STA-0100), which a round
now skips.

The ready inputs reach 76 and 45 flops, over 10 and 8 logic levels, from ports whose budgets
leave about 4 ns. An RTL change that registers them beside their windows (``tap_ready`` loads
only the link registers and three flops, ``cfg_out_ready`` a two-entry output slice), with the
sequencer's control flops copied at each receiving unit, passes the testbench with every port
output unchanged on every cycle, coverage and mutants, but has not been through layout yet.

Skew balancing, tried and not kept
----------------------------------

A step after the tree added ``buf_16`` stages at the root of every subtree whose registers were
all early, until every register was within 0.28 ns of the latest. On pass 3's tree 28 stages
took the skew from 0.692 to 0.354 ns. In a run with the RTL change above (cts-b, stopped in
detailed routing) 14 stages gave 0.338 ns slow and 0.298 ns fast, but setup after the tree read
-0.782 ns on 14 endpoints in the solver lane and the accumulator, and -1.425 ns on 50 at global
route, with 969 and 190 hold buffers. Delaying whole early subtrees delays the launching
registers of paths that were met only through that earlier clock, so the step was left out;
the two changes ran together, so their shares of the loss are not separated.

signoff-4
---------

``signoff run signoff/xpic.toml --record -j 12`` on the final database of postroute-4, commit
ed05aed, every check with drc and lvs, both modes and three corners
(``runs/excerpts/signoff4-report.txt``, ``runs/signoff.csv``): SIGNOFF FAIL, 26 checks passed,
drc (0 markers on the main decks), lvs, rtl, equiv, gatesim, antenna, routing, coverage and
mutants among them. Power 47.4 mW, static IR drop 0.29% (3.5 mV) worst rail.

.. list-table::
   :header-rows: 1

   * - class
     - signoff-3
     - signoff-4
   * - setup, slow
     - -0.090 ns, 8 endpoints
     - -0.703 ns, 52 endpoints (ready ports)
   * - hold, fast / slow / typical
     - -0.067 / -0.097 / -0.006 ns
     - -0.070 ns (5 endpoints) / met / met
   * - slew / capacitance / fanout
     - 21 / 2 / 0
     - 0 / 2 (SRAM outputs over 64 fF) / 3 (clock twins of 16)
   * - register clock pins over 150 ps, typical
     - 1 (156.7 ps)
     - 7 (292 ps)

``slack`` fails, beyond its open rows, on two pending rows (hold at the slow and typical
corners) under which nothing fails any more; they are removed. The fanout misses come from the
post-route stage, which split each clock net of 32 sinks once; it now splits until every net
has 8 or fewer. The clock report on the final database (nominal extraction at both corners)
reads the registers' skew as 0.858 ns at the slow corner and 0.517 ns at the fast one, so the
skew goal of 0.35 ns is missed after routing as well as after the tree.

The project's own checks on the final database pass (``make own-checks``): the scan flush
through all 8 chains, the four-state reset simulation, 46,923 logic cells against the planned
46,000 with both soft-bus stages of 161 flops, and the floorplan check. The kit's extra DRC
decks were not run.
