Fifth full pass: the RTL after freeze through layout
======================================================

The full design at ``LANES`` = 1 on 8 threads, from synthesis to GDS, on the RTL with the three
changes after freeze (registered ready inputs, sequencer copies, the response slice). Slack is
setup at the slow corner in mode ``func`` unless a row says otherwise. Every stage ran on a
new machine of the same kind: synthesis to placement took 5 minutes, the tree 3, global and
detailed routing 26.

The tree
--------

The first tree of this pass, cts-7, read -0.764 ns after its repair, with 14 endpoints short.
Two causes stood on the worst paths:

- Timing repair had strung rebuffer cells in rows on single nets, all within a few microns:
  156 rebuffer cells, 7 rows of 3 to 38. The row of 38 ``sg13g2_buf_1`` on the path into the
  lane's ``d_term[3]`` cost 4 ns by itself.
- IHP has one drive of ``xor2`` and ``xnor2``. An ``xnor2_1`` drove 102 fF of wire at a slew
  of 1.3 ns into the same register (1.0 ns of delay), and another 90 fF into the accumulator's
  ``s_q[1][31]``. Liberty allows 2.5 ns, so repair_design left both alone.

::

    1    0.102    1.315    1.045    9.783 ^ _175745_/Y (sg13g2_xnor2_1)
    1    0.003    0.242    0.396   10.179 v _175752_/Y (sg13g2_a21oi_1)
                  0.242    0.000   10.179 v u_solver.g_lane[0].u_lane.d_term[3]$_DFFE_PP_/D

The flow SDC now bounds data slew at 0.75 ns, so repair_design buffers such wires from
placement on. After the tree, timing repair runs once with its buffering moves, the rows of
three or more rebuffer cells are removed (``flow/rebuffer_chains.tcl``), and a second pass
sizes, swaps, clones and splits without buffering. Global-route repair and later stages use the
sequence without buffering (``SETUP_MOVE_SEQUENCE`` in ``flow/cts.mk``). The two halves were
tried apart first, each from the same placement:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup after the tree
     - hold slow / fast
   * - cts-7
     - (as committed before)
     - -0.764 ns, 14 endpoints
     - +0.130 / +0.070
   * - cts-7a
     - data slew 0.75 ns, no buffering in timing repair
     - -0.260 ns
     - +0.032 / +0.064
   * - cts-7b
     - data slew 0.75 ns, rebuffer rows removed after one buffering pass
     - -0.170 ns
     - +0.032 / +0.064
   * - cts-8
     - both (as committed)
     - -0.168 ns, 2 endpoints, TNS -0.253 ns
     - +0.032 / +0.064

Clock nets over the fanout limit are now split after the tree (``flow/clock_split.tcl``), so
that their twins are routed with the tree: the soft-bus stage roots had 32 sinks and the
weight RAMs' read clocks 16, and cts-8 reports no leaf over 8. cts-8 has 1,040 hold buffers,
a skew of 0.769 ns at the slow corner and an SRAM lead of 0.379 ns (``scripts/clock_report.tcl``).

The two endpoints left are ``weight_top[0][22]`` and ``[20]``, the top of the lane's 41-bit sum
of its carry-save product. On that path the capturing register's clock arrives 0.30 ns before
the launching one's. A carry select at bit 17 of that sum and at bit 24 of the 49-bit sum of
the numerators was tried in the RTL (lane bench and testbench pass): it reached -0.126 ns after
the tree, since ABC maps the select back into a chain of 37 levels. It was not kept.

Global and detailed routing
---------------------------

route-5: global routing without overflow (33.6% of the resources), detailed routing in 645
seconds with 0 violations, antenna repair clean after three rounds (310 diodes). Global-route
repair read -0.640 ns on ``weight_top[0][22]`` and -0.166 ns of hold at ``u_acc_p2``'s
``A_DIN[30]``, which it could not repair (RSZ-0064).

Correlation
-----------

Slack of the 200 worst endpoints of route-5's extraction against the earlier stages
(``scripts/slack_correlation.py``):

::

    check  stage    endpoints  within    mean     p10     p50     p90  (stage minus routed, ns)
    setup  cts            200     18%  -0.000  -0.300  +0.007  +0.263
    setup  grt            200      8%  -0.300  -0.478  -0.277  -0.134
           routed   worst -0.054 ns, 200th +0.691 ns
    hold   cts            200     78%  +0.063  -0.001  +0.061  +0.148
    hold   grt            200    100%  +0.022  -0.008  +0.016  +0.070
           routed   worst -0.097 ns, 200th +0.124 ns

Global routing now reads setup 0.3 ns worse than the extraction (pass 4: 0.03 ns better), so
the -0.640 ns there became -0.054 ns once routed. The RC was fitted on route-3; it has not
been fitted again.

Post-route repair
-----------------

The first post-route run, postroute-5a, started from -0.054 ns setup, -0.097 ns hold at the
slow corner, -0.027 ns at typical and -0.007 ns at fast, 13 capacitance misses and 83 data
slews over the flow's 0.75 ns, and 11 register clock pins over 150 ps at typical on 8 nets.
Its repair round estimated +0.076 ns setup and +0.101 ns hold, but the timing of its own wires
read -1.008 ns. Two of its own changes were the cause:

- repair_design, with ``buf_1`` and ``buf_2`` barred, took ``dlygate4sd3_1`` as a fanout
  buffer ten times. One drove 215 fF at a slew of 1.36 ns inside the lane's multiplier.
- Clock slew was repaired on every clock net, tree nets included, by a twin on the parent net.
  34 such splits lengthened the parents up to the ``core_clk`` port, whose net then read
  0.567 ns of slew.

::

    8    0.215    1.355    1.532    6.167 ^ fanout41617/X (sg13g2_dlygate4sd3_1)

Delay cells are now barred from all repairs but hold, and clock slew is repaired only on nets
that clock registers, which is what sign-off judges: a buffer is sized up to ``buf_16``, and
a ``buf_16`` gets a repeater for its farther sinks, so no parent net changes.

postroute-5b ran with both fixes. Its first round added 176 cells and resized or moved 67
(postroute-5a: 542 and 68), and its wires read -0.146 ns on ``weight_top[0][22]`` and
``[20]`` again, hold -0.028 ns at typical and -0.079 ns at fast, no slew miss, and 7 clock
buffers over 300 fF (up to 423 fF on a lane leaf). Sizing had brought the two endpoints to
+0.075 ns on the extraction, and the new wires took it back each time. The run was stopped
after its second repair.

Two more changes followed, both in the repair round. A register that is still short after
sizing, with 0.4 ns to spare on its outputs and 0.15 ns of hold on its inputs, is clocked
later by a ``buf_2`` at its clock pin, twice at most. On cts-8's database this moved
``weight_top[0][22]`` from -0.168 to +0.014 ns before any sizing, with five buffers. Tree nets
over the capacitance limit get a repeater for their farther sinks, as for clock slew.

postroute-5c, the stage as committed at 03094a0, then reaches for registers within 0.25 ns of
failing after sizing, repairs with margins of 0.1 ns for setup and 0.2 ns for hold, and runs up
to five rounds. Each round's timing of its own wires, on the sign-off extraction:

.. list-table::
   :header-rows: 1

   * - round
     - setup slow
     - hold slow / typ / fast
     - capacitance misses
     - repair
   * - 1
     - -0.054
     - -0.097 / -0.027 / -0.007
     - 13
     - 3,764 cells added (hold buffers for the 0.2 ns margin), 6 skew buffers
   * - 2
     - -0.282 (TNS -2.82)
     - +0.105 / +0.059 / +0.019
     - 5
     - 204 cells added, 35 skew buffers
   * - 3
     - +0.168
     - -0.145 / -0.134 / -0.130
     - 3
     - 99 cells added
   * - 4
     - +0.113
     - +0.041 / +0.006 / -0.025
     - 5
     - 70 cells added
   * - 5
     - -0.028
     - +0.073 / -0.011 / -0.063
     - 4
     - none (last round), status ``missed``

The rounds converge, but every round's new wires move the figures by 0.1 to 0.2 ns against the
estimates on which it repaired (EST-0027: the resizer has no estimate for a net it adds), so each
repair leaves a smaller miss of its own. The skew buffers moved setup misses into hold misses
once routed (round 3), and hold buffers took setup back (round 2). The capacitance misses left
are clock repeaters that still drive a long wire to their farther half. The register skew rose
to 1.184 ns at the slow corner on the final database (0.769 after the tree).

Clean-up after the loop
-----------------------

Every miss that postroute-5c left sat at one SRAM, ``u_wt_0``, or at a cell that the loop's own
rounds had left out of place. Read on signoff-5's extraction:

- ``u_wt_0``'s clock pin arrived at 3.391 ns at the slow corner, 1.133 ns after that of its
  neighbour ``u_wt_1`` (2.258 ns), where post_cts.tcl had set both taps on the same tree net.
  The loop's clock repairs had put four repeaters in front of its tap
  (``postroute_clock_twin_17``, ``27``, ``34`` and ``39``, the last 500 um from the one before).
  A late SRAM clock costs setup on the read data and hold on the address and write data: all
  3 setup and all 16 hold misses of signoff-5 were on its pins.
- The one clock pin over 150 ps, ``u_capture.word_q[23]``, was driven by a repeater 600 um away,
  whose net also ran another 600 um to an antenna diode left there by an earlier round
  (275 fF for one register).
- The buffer on ``u_cap_h1``'s ``B_DOUT[12]`` stood 194 um from the pin, not beside it.

::

    1    8.4232    0.0244    0.2851    1.5543 ^ postroute_clock_twin_39/X (sg13g2_buf_16)
    1    5.8922    0.0166    0.0594    1.6136 ^ sram_clock_tap_10/X (sg13g2_buf_4)

The repairs that made them are those of every round: clock nets split by repeaters towards
their farther sinks, diodes counted as sinks in the split (``clock_split.tcl``), and legalization
of new buffers. A further loop round would repeat the cause, so a clean-up stage now follows
the loop (``make fix``, ``flow/postroute_fix.tcl``) in rounds of the same kind, on the
sign-off extraction. It adds no logic. An SRAM tap that the loop moved off the tree and whose
SRAM misses timing more than 0.2 ns after the nearest tap still on the tree is fed from that
tap's output. Clock buffers left with nothing but diodes are removed with their diodes, as
are diodes on a clock net more than 30 um from every other pin of it. A repeater more than
100 um from the registers whose clock pins it drives over 160 ps at the slow corner is moved to
their centre. A buffer on an SRAM output over 62 fF (the Liberty limit is 64 fF, and sign-off
read 64.43 fF where this extraction read 64.40) is moved beside the pin, and a register on such
a net gets a ``buf_4`` of its own there.

fix-1, the stage without the SRAM outputs, ran on postroute-5c's database. Its first round
re-fed ``sram_clock_tap_10`` from ``sram_clock_tap_11``, removed four repeaters and three
diodes and moved one repeater 610 um, and routed 6 nets again. Its second round timed clean.
A sign-off run of slack, clocks and electrical on the result (``--only``) passed slack and
clocks, and left the 64.43 fF output open. fix-2, the stage as committed, added the SRAM
outputs: of seven outputs over 62 fF, two buffers were moved beside their pins and five
registers got a buffer there (10 cells added with their diodes, 20 nets routed again, 0
routing violations after its antenna rounds).

.. list-table::
   :header-rows: 1

   * - database
     - setup slow
     - hold slow / typ / fast
     - capacitance
     - clock pins over 150 ps (typ)
   * - postroute-5c (signoff-5)
     - -0.028
     - +0.073 / -0.011 / -0.063
     - 1 (64.43 fF)
     - 1 (152.4 ps)
   * - fix-2, second round
     - +0.229
     - +0.399 / +0.291 / +0.136
     - 0
     - 0 (stage's count at 160 ps slow)

The register skew is not changed by the stage: 1.186 ns at the slow corner on the final
database (``clock_final.txt``), against 1.184 before.

Sign-off
--------

signoff-5 ran every check, drc and lvs included, on the final database (``make signoff``,
``runs/excerpts/signoff5-report.txt``):

::

    FAIL  crossings    4 of 5 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_smp_fifo.wr_bin[3] (smp_clk) to u_smp_fifo.u_wr_ptr_sync.stage_q[7] (core_clk)
    OPEN  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_cap_h1.u_macro/B_DOUT[12] 64.43 fF (at most 64)
    FAIL  slack        31 of 36 items passed
            fail hold/func/typ_1p20V_25C: -0.011376 ns (at least 0), u_solver.wt0_wdata[60]$_DFF_P_/Q to u_wt_0.u_macro/A_DIN[60]; 2 of 14294 endpoints miss
            fail setup/func/slow_1p08V_125C: -0.028173 ns (at least 0), u_wt_0.u_macro/A_DOUT[52] to u_wt_0.rdata[52]$_DFF_P_/D; 3 of 14309 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.063081 ns (at least 0), u_solver.wt_addr[6]$_DFF_P_/Q to u_wt_0.u_macro/A_ADDR[6]; 14 of 14294 endpoints miss
    OPEN  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 152.4 ps (at most 150), u_capture.word_q[23]$_DFF_P_/CLK; 1 of 6714 pins over

Synthesis on this machine merged the write pointer's Gray top bit into ``wr_bin[3]``, as it had
merged the read pointer's before; the crossing is listed with the others in
``signoff/xpic.toml``, and ``signoff run --only crossings`` on the same database passes (5 of 5).
Hold at typical had passed in signoff-4 and has a pending row again. Every other check passed,
drc and lvs among them (25 in all): power 48.9 mW on the bench workload, static IR drop 0.26%
(3.1 mV) on VSS and 0.18% on VDD, line and branch coverage 99.8% and 99.5%, mutants 93.3%. The project's own checks then passed on the final database: the scan flush
through all 8 chains of 839 flops, the four-state reset, 46,996 logic cells (1.022 of the planned
46,000) and the floorplan.

signoff-6 ran every check again on the final database after the clean-up (``make signoff``,
flow at e3770a7, ``runs/excerpts/signoff6-report.txt``) with ``signoff/pending`` removed:

::

    PASS  slack        36 of 36 items passed, 155 s
    PASS  electrical   19 of 19 items passed, 152 s
    PASS  clocks       16 of 16 items passed, 305 s
    SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack is +0.229 ns at the slow corner and hold +0.136 ns at the fast one, the slowest
register clock pin 121.96 ps at typical, drc 0 markers on the main decks, lvs, equiv, gatesim
and rtl pass, power 48.71 mW, static IR drop 0.26% on VSS and 0.18% on VDD, lines 100% and
branches 99.7% covered, mutants 93.3%. The own checks passed on the same database: the scan
flush through 8 chains of 839, the four-state reset, 46,996 logic cells and the floorplan.
The core clock's port registers read 0.494 ns of skew against the bar of 0.5 ns, the figure
with the least room.

signoff-7 repeated the whole build from a clean clone of commit 9d85d5a, with an empty build
folder, on 8 threads: ``make signoff`` from synthesis to GDS, the full sign-off run and the own
checks (``runs/excerpts/signoff7-release-base.txt``). Every stage's database up to the final one
was byte-identical to the one built step by step above (``4_cts.odb``, ``5_3_fillcell.odb``, each
post-route round, ``5_5_fix1.odb`` and ``6_final.odb`` compared), and sign-off gave the same
figures: SIGNOFF PASS with 29 checks, and the own checks passed. ``signoff run --release`` on
the same build (release-base) then passed 30 checks, the recorded figures among them:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release the kit's extra DRC rules are left out for a design of over 10,000 cells, and
density is not checked; the notes of the run are in the excerpt.

Hand-off views
--------------

``make views`` (views-2) wrote every view of the fifth pass's final database in 2 min 37 s: the
GDS, the LEF abstract (2902.08 x 1319.22 um, 531 signal pins, VDD and VSS), the netlist, SPEF
and a timing model at each corner, each model in a session of its own, and both modes' SDC.
Each model has 780 arc sets and no pin without one. The clock-to-output of ``tap_valid`` at
its smallest load reads 4.49 ns in the slow view, 2.82 ns in the typical and 1.90 ns in the
fast, so the fast view carries the fast corner's delays.

views-3 wrote the same views of the final database after the clean-up, with the same 780 arc
sets in each model and ``tap_valid`` at 4.49, 2.82 and 1.90 ns.
