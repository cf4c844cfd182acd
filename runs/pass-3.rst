Third full pass: flop names, an ECO timed as sign-off times, and a full sign-off run
==================================================================================

Every run is the full design at ``LANES`` = 1 through the flow of ``make`` on 8 threads, from a
new synthesis. The RTL is the frozen RTL (commit 12723a5 and the gate-enable flop of aa77a6a);
nothing in ``rtl/`` changed in this pass. Slack is setup at the slow corner in mode ``func``
unless a row says otherwise.

Why a new pass
--------------

signoff-1 and signoff-2 failed the check ``rtl`` on 308 of 6,788 register bits. Synthesis
merged the words of each unpacked register array into one wide word before mapping it to
flops, so ``u_acc.pair_high_carry_q``, two words of 19 bits, stood in the netlist as
``pair_high_carry_q[0][0]`` to ``[0][37]``, and the comparison paired them with the wrong RTL
bits. ``flow/synth_keep.tcl`` now runs ``memory_collect`` and ``memory_map`` in the
canonicalize hook, before synthesis's memory passes, and the flops keep ``array[word][bit]``
(``pair_high_carry_q[1][0]`` and so on). The netlist has 97,396 cells (97,211 before).

signoff-2 read setup 0.5 ns worse than the ECO that had repaired its database (-0.73 against
-0.216 ns), and 77 slew and 41 capacitance misses that the ECO had not seen. The ECO
extracted with the platform's OpenRCX rules and the platform's cut resistance of 2 ohm, and
read one nominal extraction at both corners. Sign-off extracts with the kit's pattern rules, the
technology LEF's cut resistances (20 ohm for Via1 to Via4) and scales capacitance by 1.12 at
the slow corner and 0.88 at the fast one (read from its SPEF headers). ``flow/eco_extract.tcl``
now does the same. On the eco-2 database it reads -0.732 ns and a total of -10.37 ns, 77 slew
and 42 capacitance violations, and -0.000 ns of hold at the fast corner, against sign-off's
-0.732, -10.24, 77, 41 and -0.0003 (``runs/excerpts/eco-correlation.txt``).

synth-3, place-8
----------------

Commit 56d329c. Placement passes its checks (``make place``: supplies, macros, chains of 834
to 835 flops, 0.12% spread, utilization 51.6% with macros).

cts-5
-----

Commit 56d329c, the tree settings of pass 2 (``runs/excerpts/cts5-clock-report.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - setup, hold after the tree's repair (ns, flow SDC, placement estimates)
     - +0.002, +0.030
     - +1.985, +0.030
   * - core_clk skew at the registers (ns)
     - 0.683 (0.493 in cts-4)
     - 0.584
   * - smp_clk skew at the registers (ns)
     - 0.238
     - 0.188
   * - SRAM clock lead on the registers' mean (ns), DR-13
     - 0.380
     - 0.222
   * - free sinks on ungated leaves near ``cfg_regs``, DR-8
     - 16
     -
   * - hold buffers
     - 482
     -

route-3
-------

Global routing: no overflow on any layer (Metal2 51.9%, Metal3 52.9%, Metal4 15.6%, Metal5
26.6% of capacity), 6.73 m of wire, 1 min 53 s; its repair took setup from -1.20 to -0.31 ns on
global-route estimates. Detailed routing: 23 min 19 s, then the antenna pass; no violation
left. Timed on the sign-off extraction at the start of the ECO: setup -1.450 ns (TNS -19.7),
hold -0.073 ns slow and -0.052 ns fast, 64 slew and 88 capacitance violations.

The ECO's repair (eco-3)
------------------------

Found on the eco-2 database and on copies of it, before this pass's ECO ran:

- Nets over a limit were detours of the ECO's own reroute or long nets driven by a weak
  cell (an ``o21ai_1`` with 324 fF of wire; a ``buf_1`` driving 358 fF across the die).
  repair_design cannot see them: with an extraction and no estimate it takes every net as a
  wire-load net (EST-0027). The ECO now finds them on the extraction and puts an
  ``sg13g2_buf_8`` at each driver; on the eco-2 database the next round read 6 slew and 5
  capacitance violations where 77 and 42 had stood.
- For the same reason the resizer's buffering moves fail (RSZ-0075), so it repairs setup by
  sizing and pin swaps; a ``buf_1`` repeater that it had placed read 1.5 ns once routed. The
  ECO keeps ``buf_1`` and ``buf_2`` out of its repair and keeps 0.1 ns of setup margin.
  Placement or global-route estimates under the extraction would let it buffer, but with
  incremental global routing active every resizer command stopped on them (EST-0104,
  GRT-0703) or the session crashed (floating-point exception).
- A clock buffer's twin stood at the buffer's own place and took the farther half of its sinks,
  so that its net crossed the die (471 ps at ``u_convert.copy_next_q[5]`` in signoff-2). A twin
  now stands at the centre of the sinks it takes. The soft bus's two stage clocks leave their
  clock gates on one long wire; the ECO puts an ``sg13g2_buf_16`` at each gate's output.

eco-3, the two rounds on route-3 (commit 51ed9ce, ``runs/excerpts/eco3-summary.txt``), each
timed on the sign-off extraction before it repairs:

.. list-table::
   :header-rows: 1

   * - round
     - setup slow (ns, TNS)
     - hold slow, fast (ns)
     - slew, capacitance misses
     - after the repair, before routing
     - cells added
   * - 1
     - -1.450 (-19.7)
     - -0.073, -0.052
     - 64, 88
     - -0.530 setup; hold +0.051, +0.030
     - 617 (117 nets buffered at the driver, 35 clock twins, 2 clock-gate buffers)
   * - 2
     - -0.583 (-3.37)
     - +0.055, -0.026
     - 11, 9
     - +0.107 setup; hold +0.055, +0.030
     - 184

The second round's routing is timed by the final stage and by sign-off only. The final stage's
report, on the platform's extraction rules, reads setup +0.072 ns and hold -0.124 ns slow and
-0.087 ns fast.

Sign-off
--------

signoff-3: ``signoff run signoff/xpic.toml --record -j 14`` on the final database of eco-3, every
check, drc and lvs included (``runs/excerpts/signoff3-report.txt``, figures in
``runs/signoff.csv``). SIGNOFF FAIL, 24 checks passed: lock, design, bench, size, structure,
coverage (lines 99.8%, branches 99.5%), antenna, placement, equiv, parasitics, grid, corners,
mutants (93.3%, control 80%), gatesim, macros, constrained, exceptions, sdc, power (48.2 mW),
routing, ir (0.30% worst rail), lvs, drc (no marker on the kit's main decks) and goals.

- rtl: the register comparison now passes (0 of 6,674 registers differ; one register,
  ``u_capture.block_flag0``, rests on 20,000 random cycles). The check failed only on the pending
  row ``xpic:rtl:registers``, which nothing failed under any more; the row is removed.
- crossings: one unlisted crossing, ``u_smp_fifo.rd_bin[3]`` into the read pointer's
  synchronizer. The Gray code's top bit equals the binary pointer's, and this synthesis merged
  the flop ``rd_gray[3]`` into ``rd_bin[3]``. The synchroniser entry names it now; an ``--only
  crossings`` run passes (5 of 5 items).
- slack: setup -0.090 ns at the slow corner, 8 endpoints, -0.276 ns in all (the sequencer's
  ``acc_pair`` into the accumulator's operand register, ``tap_ready`` and ``cfg_out_ready`` into
  convert and cfg_regs, ``u_seq.state[1]`` into the weight RAMs' first address bit); hold
  -0.097 ns slow on one capture RAM data input, -0.067 ns fast on 7 endpoints and -0.006 ns
  typical. signoff-2 read -0.73 ns of setup on 63 endpoints.
- electrical (open): 21 slew misses at the slow corner on the clock gates' scan clock-enable
  pins (worst 3.83 ns), whose ``test_mode`` net comes from a port, and 2 capacitance misses
  (316 fF); signoff-2 had 77 and 41.
- clocks (open): one register clock pin at 156.7 ps at typical, against 37 pins and 471 ps in
  signoff-2.

Each miss stands in ``signoff/pending`` with its figure and cause. The --only run pend3
(slack, crossings, electrical, clocks) shows the rows taken as open.

Own checks on the final database (``make own-checks``): scan flush through all 8 chains PASS
(834 to 835 flops, 0 mismatches in 3,584 bits each), four-state reset PASS, 46,919 logic cells
(+2.0% on the corrected 46,000) with two soft-bus stages of 161 flops, floorplan and chains
PASS.

The stricter antenna deck
-------------------------

A probe ran a copy of the kit's antenna deck, made at run time (its script has since been removed, since the project keeps no variant of a sign-off check), in which a
diode joined only by a higher metal does not protect the lower layers. On the eco-2 GDS it
found 18 markers, all rule Ant.b, at four gates in two places ((265, 636) and (953, 923) um),
repeated on Metal3 to TopMetal2; the run took 45 minutes on one thread. On the third pass's GDS (after signoff-3) it found 24 markers, all rule Ant.b, at six gates in
three places ((494, 830), (1084, 890) and (2480, 1117) um), repeated on Metal4 to TopMetal2.
Sign-off's antenna check passes on the same GDS; these gates stay open.

DRC in signoff-1
----------------

signoff-1's drc was stopped after 55 minutes on two of the kit's extra decks. Its folder shows
that the main decks (front end, back end, wells) had ended with no marker, and that four of the
six extra decks had ended with no marker; decks extra0 and extra4 had not ended. From this
pass on the extra decks are left out as at a release (``[decks] extra_rules = false``), since
the design has over 10,000 cells.
