Second full pass: tree, routing and sign-off
============================================

Every run is the full design at ``LANES`` = 1 through the flow of ``make`` on 8 threads. Slack is
setup at the slow corner in mode ``func`` unless a row says otherwise.

cts-3: the tree with balanced levels
------------------------------------

Commit 87f268f (place-5, -0.29 ns at placement). The tree is built with ``-balance_levels`` and
no non-default rule on its root nets (``flow/cts.mk``), so that gated and free leaves get the
same number of levels (``runs/excerpts/cts3-clock-report.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - core_clk insertion at the registers, mean (ns)
     - 3.31
     - 1.77
   * - core_clk skew at the registers (ns)
     - 0.41 (0.77 in cts-1, 0.50 in cts-2)
     - 0.29
   * - smp_clk skew at the registers (ns)
     - 0.23
     - 0.15
   * - SRAM clock lead on the registers' mean (ns), DR-13
     - 0.34 (0.31 to 0.41)
     - 0.21 (0.14 to 0.30)
   * - free sinks on ungated leaves near ``cfg_regs``, DR-8
     - 18
     -
   * - hold buffers
     - 503
     -

Timed with the sign-off SDC of ``func`` after the flow's repair, five endpoints fail, worst
-0.38 ns: the rounding select of the transform's upper output, the solver lane's clock-gate
enable (an OR of 18 phase bits against the gate's early clock, -0.31 ns) and three reciprocal
remainder bits (under -0.08 ns) (``runs/excerpts/cts3-failing-endpoints.txt``).

The flow's own repair reported -2.22 ns and a total of -204 ns: its SDC leaves ``test_mode``
free, so the raw ``core_rst_n`` reached every flop through the reset synchronizers' scan bypass
and was held to one functional period. That path exists in no sign-off mode (``func`` holds
``test_mode`` at 0, ``shift`` holds both resets at 1), so the flow SDC now bounds the raw resets
at the shift period, and at the functional period only into the synchronizers.

RTL changes after cts-3: the lane's gate enable comes from one flop, ``active_q``, which the lane
unit bench compares with the OR that it replaced in every cycle (and fails on a mutant of it);
the transform computes both roundings of its upper output a stage ahead, so that the scale bit
only selects.

place-6
-------

Commit aa77a6a. At placement, 39 endpoints fail, worst -1.68 ns
(``runs/excerpts/place6-worst-endpoints.txt``). The worst is the transform's lower output, whose
34-bit carry-propagate (40 gate levels) and a 1 ns wire ended in one stage; in place-5 the same
stage was at -0.31 ns, so its margin moves with the placement. The sequencer's pair owner to the
capture RAM enables (-1.09 ns) is a net of 0.14 pF on an ``inv_1`` before repair. The RTL change
that follows ends offset 5 with the two carry-save rows and the carry into bit 15, and adds the top
19 bits in offset 6, which only shifted and saturated.

place-7 and cts-4: the tree that went on to routing
---------------------------------------------------

Commit with the transform's carry split. The die, sized from this netlist, is 2902.08 x 1319.22 um
(2.200:1) with a core of 2841.60 x 1258.74 um at 30.24 um margins; cells are 788,634 um2 with
6,674 scan flops and macros 996,527 um2, 49.9% of the core as sized and 54% after placement.

At placement 7 endpoints fail, worst -0.46 ns, all in the solver lane's sum of its three
products (two carry-save levels and a 49-bit carry-propagate into ``result``). This misses the
placement bar of -0.36 ns by 0.10 ns; place-5 met it at -0.29 ns on an earlier RTL.

After the tree and the flow's repair one endpoint fails, by 5 ps, the same lane sum, both in the
flow's own report and with the sign-off SDC of ``func`` (``runs/excerpts/place7-cts4-endpoints.txt``).
Hold after repair is +0.035 ns slow and +0.022 ns fast, with 455 hold buffers. Clock figures
(``runs/excerpts/cts4-clock-report.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - core_clk insertion at the registers, mean (ns)
     - 3.39
     - 1.80
   * - core_clk skew at the registers (ns)
     - 0.49
     - 0.41
   * - smp_clk skew at the registers (ns)
     - 0.20
     - 0.15
   * - SRAM clock lead on the registers' mean (ns), DR-13
     - 0.37 (0.31 to 0.45)
     - 0.21 (0.09 to 0.28)
   * - free sinks on ungated leaves near ``cfg_regs``, DR-8
     - 22
     -
   * - hold buffers
     - 455
     -

route-1: global routing
-----------------------

Global routing of cts-4 took 3 min 52 s (18 min 43 s on the earlier trial, which dropped the
tree's root rules one net at a time) and ended with an overflow of 45 on 42 global-routing cells:
10 on Metal3 and 35 on Metal5, all horizontal, none on Metal2 or Metal4. Usage is Metal2 49.6%,
Metal3 61.5%, Metal4 18.5%, Metal5 40.1%.

``runs/congestion-route1.png`` draws the congested cells in red over the placement
(``scripts/layout_picture.sh`` with ``CONGESTION`` set to the router's report). 29 of the 42 lie
at the west exit of the north channel, x 800 to 1000 um and y 1000 to 1200 um, where the channel
between the two rows of capture and weight RAMs meets the gap east of the west RAM pair (DR-12);
four more at the middle pair's west end (x 1100 to 1300 um), and five in the west band beside the
sample inputs (x 200 to 300 um). The south channel has none.

The incremental global route after the flow's repair, which runs without ``-allow_congestion``,
then spent 25 minutes and stopped on that overflow (GRT-0232). Metal3 and Metal5 carry the
horizontal tracks, so ``flow/pre_global_route.tcl`` now gives them more of their capacity
(adjustments 0.30 and 0.05 in place of 0.5 and 0.15; Metal2 stays at 0.65 and Metal4 at 0.15).

route-2: global routing with the new adjustments
------------------------------------------------

The same cts-4 database routed globally in 2 min 11 s with no overflow on any layer: usage
Metal2 51.6%, Metal3 53.3%, Metal4 15.1%, Metal5 27.4%. With no overflow the router writes no final congestion report,
so the north channel's exits (DR-12) and every other region route within capacity; the picture of
route-1 shows where the demand stood.

route-2 detailed routing and the first ECO
------------------------------------------

Detailed routing of route-2 took 35 min 37 s on 8 threads and ended with no violation, after
two rounds of antenna repair (68, 4, 0). Timed on a nominal extraction of its wires, setup at the
slow corner was -1.43 ns (total -23.1 ns), hold -0.18 ns at the slow corner (SRAM data inputs,
whose hold time is 0.79 ns) and -0.10 ns at the fast one.

The first ECO stage (``flow/eco.tcl``, commit 22ae037) repaired on that extraction, added 138
cells, resized or moved 56, and routed 4,531 nets again, clean in 5 iterations. Two attempts
before it failed and are the reason for its form: extraction in the ECO's own session dropped the
router's patches, so its detailed route met 611,393 violations; and the router read its stubs at
SRAM and block pins back as diagonal wires (DRT-1010), so nets on those pins are routed again.
The final report of that database read -0.78 ns setup at the slow corner, hold +0.027 ns slow and
+0.018 ns fast, with 783 hold buffers.

signoff-1
---------

The full ``signoff run`` on that database (``runs/excerpts/signoff1-report.txt``): lock, design,
size, bench, coverage, mutants, gatesim, placement, equiv, parasitics, corners, grid, macros,
exceptions, constrained, sdc, routing and lvs pass. It failed:

- structure: the reserved header bits ``cfg_in_data[27:24]`` are unread inputs (now listed);
- crossings: the FIFO words stand in the netlist as ``u_smp_fifo.g_word[*].word_q``, not under
  the name listed, and the shift-mode reset entry matched nothing, since shift holds the resets
  at 1 (both entries corrected);
- power and ir: ``[power]`` named the workload by a name that is not a run's (corrected);
- antenna: 24 nets, most on new wires from the ports to hold buffers (the ECO now repairs
  antennas after each route);
- electrical: 158 slew and 92 capacitance misses at the slow corner, and two soft-bus clock roots
  driving 16;
- clocks: 68 register clock pins over 150 ps at the typical corner, worst 319 ps;
- slack: setup -1.25 ns at the slow corner on the transform's long nets (60 endpoints), hold
  -0.004 ns at the fast corner on two soft-bus inputs;
- rtl: 308 register bits differ from the RTL. The synthesized netlist names the flops of
  unpacked register arrays by their flattened bit: ``u_acc.pair_high_carry_q`` (two words of 19
  bits) stands as ``pair_high_carry_q[0][0]`` to ``[0][37]``, so the check pairs them with the
  wrong RTL bits, and the registers they feed then differ as well. gatesim (the bench on the
  synthesized and the final netlist) and equiv (final against synthesized) pass.

The ECO now runs two rounds, splits clock buffers over the fanout or the slew limit with a twin
on the same parent net, and repairs with margins for the sign-off corners.

eco-2: two ECO rounds
---------------------

``make eco`` on route-2 with the ECO of commit c3c6288 (``runs/excerpts/eco2-summary.txt``). The
first round started from -1.43 ns setup at the slow corner (nominal extraction), split 42 clock
buffers (two soft-bus roots over the fanout limit, the rest over 0.13 ns of clock slew), added 560
cells, resized or moved 105 and routed 5,094 nets again; four antenna rounds left none. The second
round started from -0.38 ns setup and -0.20 ns hold at the slow corner, -0.12 ns hold at the fast
one, and split 29 more clock buffers. The final report then reads setup -0.216 ns at the slow
corner (total -0.70 ns), hold +0.024 ns slow and +0.002 ns fast. This database is the one under
``runs/layout-routed.png``. (The second round ran by hand from the first one's database with the
committed script, after a first attempt stopped on a twin name that the first round had taken; the
committed ``flow.mk`` runs both rounds in one stage.)

signoff-2
---------

``signoff run`` on the eco-2 database with every block check but drc (``--only``; drc alone ran
over 90 minutes in signoff-1 without finishing, and was stopped), ``runs/excerpts/signoff2-report.txt``.
The run ends in SIGNOFF FAIL with 24 checks passed and ``runs/signoff.csv`` written. Pass: lock,
design, size, bench, structure, coverage, antenna, crossings, placement, equiv, parasitics,
corners, grid, mutants, gatesim, macros, exceptions, constrained, sdc, power, lvs, goals,
routing and ir. Power on the workload run is 49.1 mW; the static drop is 0.24% on VDD (2.9 mV) and
0.22% on VSS (2.6 mV), against 3%, fed over the block's supply pins. Fail:

- electrical: 77 pins over the slew limit and 41 over 300 fF at the slow corner (18 and 11 at
  typical, 1 at fast); down from 158 and 92 in signoff-1;
- slack: setup -0.73 ns at the slow corner on 63 endpoints (sequencer state to the capture RAM
  owner, and long rerouted nets), down from -1.25 ns; hold -0.0003 ns at the fast corner on one
  SRAM data input;
- clocks: 37 register clock pins over 150 ps at typical (68 in signoff-1), worst 471 ps, on leaves
  fed by one long wire;
- rtl: the same 308 register bits as in signoff-1 (flop names of unpacked arrays).

Each stands in ``signoff/pending``. The sign-off corners scale the nominal extraction by 1.12 and
0.88, while the ECO repairs on the nominal one; the nets it routes again are not timed again
before the final report.
