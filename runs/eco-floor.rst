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

Layout ECO
----------

``make eco-floor`` applies the change to the base's final database (the method is in the README,
section Determinant floor ECO). Its first full run, floor-1, had no final database of the fifth
pass to start from, so it ran on a stand-in: that pass's ``4_cts.odb``, routed in the ECO's build
folder by the base's route stage without the repair after global routing. The stand-in was
never repaired on its wires, so its own lane paths already miss setup at the slow corner, and the
figures below show what the ECO changes, not a signed-off state.

The patch pairs 6,703 registers of the patched synthesis by name and nine more by their output
nets' names (``u_acc``'s shift and term registers, which synthesis merged under other names);
seven are new. 83 register inputs differ on random patterns, and a proof finds 7 more
(``u_cfg.exponent_snap_q[6:0]``, which the floor's write path loads in a state that random
patterns hardly reach). 67 substitutions inside the old cones mend the 83, eleven of them
several registers at once (a bit of the lane's numerator serves ``chain0``, ``chain1`` and
``chain2``), and the other 7 get their inputs from copied cones.

.. code-block:: text

    build/xpic-eco/eco/patch.txt (floor-1)
    pins rewired: 86
    registers added: 7
    logic cells added: 336
    twins added: 3
    repeaters added: 23
    cells added: 369
    cells removed: 227

    build/xpic-eco/reports/eco_floor.txt (floor-1)
    cells added: 391 (antenna diodes among them: 22)
    cells removed: 227
    cells moved: 0
    cells added and moved: 391
    nets routed again: 564
    antenna repair rounds: 2
    routing violations: 0

The 23 repeaters carry the six ``FLOOR`` bits and the lane's floored event across the 2.5 mm
between ``cfg_regs`` and the lane, one every millimetre. The new flops joined free sinks: three
``FLOOR`` bits on each of two leaves of the ``cfg_regs`` clock gate (5 sinks each before), and
``FLOORED`` on an ungated leaf beside ``cfg_regs``; no clock cell was added, moved or resized.
``signoff run signoff/xpic_eco.toml --only frozen``, from the copy with the stand-in as the start,
passed with the seven flops as the only clock tree changes. It counts logic cells and leaves
antenna diodes and fill out:

.. code-block:: text

    PASS  frozen       5 of 5 items passed, 108 s
    figures: cells_added=369 cells_removed=225 cells_resized=0 cells_moved=0 nets_rerouted=1171

The ECO netlist equals the patched synthesis: the cut at the registers, 16,839 outputs, proved
equal by ABC in 6 s (``build/xpic-eco/eco/prove.txt``). The same proof on the unpatched database
fails, as it must. ``scripts/scan_shift.sh`` passed on the ECO database: 6,719 flops in chains of
839 to 844 (0.60%), five new flops in chain 2 and two in chain 1. The run took
27 minutes on 4 threads, 15 of them in detailed routing and its two antenna rounds.

Lane slack on the kit extraction (``make eco-floor-timing``), in ns, worst of each register
group:

.. list-table::
   :header-rows: 1

   * - registers
     - setup slow, before
     - setup slow, after
     - setup typ, before
     - setup typ, after
     - hold fast, before
     - hold fast, after
   * - ``det_m``
     - -1.594
     - -2.110
     - 2.017
     - 1.776
     - 0.327
     - 0.328
   * - ``shift``
     - -3.875
     - -5.266
     - 0.792
     - 0.105
     - 0.303
     - 0.494
   * - ``chain0`` to ``chain2``
     - -2.094
     - -7.253
     - 1.724
     - -1.146
     - 0.200
     - 0.204
   * - ``u_cfg`` data inputs
     - -0.458
     - -4.875
     - 1.256
     - -1.243
     - 0.084
     - 0.080
   * - ``u_cfg`` scan inputs
     - 4.050
     - 3.975
     - 5.258
     - 5.212
     - 0.075
     - 0.091

Hold is unchanged. Setup is not: the copied cones are placed between their inputs and their
registers and drive wires of up to 900 um with single-strength gates (``eco_floor_109``, a
``nand4_1``, 171 fF and 2.5 ns at the slow corner on the worst numerator path), and the new
write path of ``exponent_snap_q`` adds 2.5 ns behind ``cfg_in_valid``. Since floor-1 the stage
gives new cells on wires over 150 um the kit's next drive strength (50 cells on the stand-in),
which was not yet timed on a routed database.

floor-2 ran the same stage, with the upsizing, on the fifth pass's routed and filled database
(``5_3_fillcell.odb``, before its post-route repair), since its final database was not written
in time. The patch was the same (369 cells, proved whole before the edits were written); 33
new cells were upsized, and the stage reported:

.. code-block:: text

    cells added: 390 (antenna diodes among them: 21)
    cells removed: 239
    cells moved: 0
    cells added and moved: 390
    nets routed again: 580
    antenna repair rounds: 3
    routing violations: 0

The third antenna round inserted one diode and was the last the stage allows, so whether an
antenna violation is left after its routing was not checked. On that routed base, before the
ECO, the lane meets setup at the slow corner on the kit extraction: ``det_m`` +0.969 ns,
``shift`` +0.780 ns, the numerator registers +0.281 ns at worst, ``u_cfg`` +0.867 ns; hold at
the fast corner is +0.042 ns at worst (``u_cfg``).

floor-2's netlist proved equal to the patched synthesis (6 s), its chains flushed, and its GDS was
written. Its lane on the kit extraction, worst setup at the slow corner before and after: ``det_m``
+0.969 to +0.089 ns, ``shift`` +0.780 to -2.427, numerator registers +0.281 to -5.021, ``u_cfg``
data inputs +0.867 to -1.365; hold at the fast corner stays above +0.038 ns.

Not done: timing repair of the ECO's paths; ``FLOOR`` bits are placed beside ``cfg_regs``, so
their paths to the lane cross the die. The full ``signoff run signoff/xpic_eco.toml`` has not run.

floor-3 ran ``make eco-floor`` on the fifth pass's final database (signoff-5's), on 3 threads:

.. code-block:: text

    cells added: 396 (antenna diodes among them: 27)
    cells removed: 242
    cells moved: 0
    cells added and moved: 396
    antenna repair rounds: 2
    Networks are equivalent.  Time =     5.29 sec

Detailed routing ended with 0 violations after each of the two antenna rounds, and the GDS was
written. ``make eco-floor-timing`` then timed the lane and the configuration registers on the
kit extraction, worst slack of each group before and after the ECO:

.. list-table::
   :header-rows: 1

   * - group
     - setup slow, base
     - setup slow, ECO
     - hold fast, base
     - hold fast, ECO
   * - ``det_m``
     - +1.042
     - +0.200
     - +0.307
     - +0.307
   * - ``shift``
     - +0.229
     - -2.485
     - +0.311
     - +0.327
   * - numerator registers (worst of three)
     - +0.368
     - -4.750
     - +0.217
     - +0.217
   * - ``u_cfg`` data inputs
     - +0.292
     - -2.119
     - +0.214
     - +0.117

The compare and substitution cost the determinant path 0.84 ns of its 1.04 ns, within the 0.7 ns
kept for them only in part, and the copied cones of the numerators and the shift miss by up to
4.75 ns with no timing repair. Its scan flush and the full sign-off of the ECO revision have not
run.

floor-4: timing repair inside the ECO
-------------------------------------

floor-3's worst paths had three causes. A copied cone ran from the middle of the lane's shifter
to the numerator registers, four to five gates more than the base after the shifter's late
nets. Legalization had split cones between the two sides of ``u_acc_p2``'s SRAM, so that a
200 um hop between two new gates routed at 700 um (``eco_floor_112``, 155 fF, 1.9 ns). New
gates of a single drive strength then drove these wires. The stage now works on each cause.

The patch makes a substitution by one gate after the old net wherever the change to that net
depends on ten registers or fewer, once a mask is allowed for. The mask is an input of the old
net's driver that is true wherever the change is, such as a chain register's load enable. The
change is then the mask and a function of the shift and the sign bit, which ABC maps for all
such nets together. An early mask is preferred, since a gate on a late one adds a stage. The
38 numerator substitutions became 17 ``or`` and 21 ``and`` gates after the old nets and 71
shared gates. Substitutions that would read the new ``FLOOR`` registers are still copied,
because the floor compare is copied once and shared. A reused net or register copy at the
fanout limit hands later loads to another copy or to a new buffer (the seven new flops had
taken one reset buffer to 13 loads).

The layout keeps a new cell off a macro, on the side from which its pins are reached soonest,
and weighs the pins of unmoving cells (base cells and new flops) four times, so that a new
gate stays by its base driver or its register. After legalization, a new single-drive gate
on a wire over 150 um gets a buffer. The changed nets are then routed globally, and setup
repair sizes the new cells alone on those routes, with every base cell dont_touch. Placement
estimates had missed the detours round the SRAMs. Last, nets of new cells over the slew or
capacitance limit on the global routes get their driver's strongest size or a buffer beside
the driver.

``make eco-floor`` ran on the fifth pass's final database (signoff-5's), on 4 threads, in
31.6 minutes (``make eco-floor-timing`` adds two minutes for each revision):

.. code-block:: text

    build/xpic-eco/eco/patch.txt (floor-4)
    logic cells added: 316
    repeaters added: 23
    cells added: 349
    cells removed: 82

    6_0_eco_floor.log (floor-4)
    eco: 46 new cells on wires over 150 um upsized, 25 buffered
    eco: 9 new cells sized for setup
    eco: 18 buffers for slew and capacitance
    cells added: 412 (antenna diodes among them: 20)
    cells moved: 0
    antenna repair rounds: 2
    routing violations: 0

    build/xpic-eco/eco/prove.txt (floor-4)
    Networks are equivalent.  Time =     9.29 sec

``signoff run signoff/xpic_eco.toml --only frozen`` from the copy passed (5 of 5 items, the
seven new flops as the only clock tree changes) with ``cells_added=392 cells_removed=81
cells_resized=0 cells_moved=0 nets_rerouted=1063``, so 392 of the 400 allowed.
``scripts/scan_shift.sh`` passed on the ECO database: 6,719 flops in chains of 839 to 844
(0.60%).

Lane slack on the kit extraction, in ns, worst of each group, before the ECO (base), after
floor-3 and after floor-4:

.. list-table::
   :header-rows: 1

   * - group
     - setup slow, base / floor-3 / floor-4
     - setup typ, base / floor-3 / floor-4
     - hold fast, base / floor-3 / floor-4
   * - ``det_m``
     - +1.042 / +0.200 / +0.899
     - +3.362 / +2.992 / +3.304
     - +0.307 / +0.307 / +0.307
   * - ``shift``
     - +0.229 / -2.485 / -0.551
     - +2.831 / +1.446 / +2.348
     - +0.311 / +0.327 / +0.379
   * - ``chain0``
     - +0.407 / -4.115 / +0.155
     - +2.965 / +0.408 / +2.887
     - +0.227 / +0.227 / +0.227
   * - ``chain1``
     - +0.402 / -4.750 / +0.080
     - +2.968 / +0.047 / +2.814
     - +0.217 / +0.217 / +0.217
   * - ``chain2``
     - +0.368 / -4.143 / -0.070
     - +2.973 / +0.393 / +2.769
     - +0.245 / +0.247 / +0.247
   * - ``u_cfg`` data inputs
     - +0.292 / -2.119 / -0.955
     - +1.622 / +0.254 / +0.946
     - +0.214 / +0.117 / +0.172
   * - ``u_cfg`` scan inputs
     - +3.860 / +3.850 / +3.849
     - +5.109 / +5.104 / +5.103
     - +0.201 / +0.200 / +0.201

Setup at the typical corner and hold at the fast corner are met everywhere. The lane timing
also counts slew and capacitance misses at the post-route stage's limits (0.75 ns, 300 fF):
35 in all and 25 on nets that join an ECO cell, against 338 and 331 on floor-3 and 4 and 0 on
the base. The check was seen to fail on floor-3's database.

Intermediate runs on the same base separate the steps. Macro-aware placement with sizing on
placement estimates alone left the numerator registers at -6.08 ns. The corrections brought
them to -0.04 ns, with ``shift`` at -3.77 ns and ``u_cfg`` at -2.12 ns. Sizing on the global
routes and the buffers on single-drive gates brought ``shift`` to -1.76 ns and ``u_cfg`` to
-1.58 ns.

Not met at the slow corner: ``shift`` by 0.551 ns, ``chain2`` by 0.070 ns and the ``u_cfg``
data inputs by 0.955 ns. ``shift[0]`` still reads the last stage of the leading-one search
(``o21ai_1``) through a buffer, a new ``a22oi_1`` and a second buffer, with two wires of about
140 fF, because the new gate sits away from both its driver and its register. The worst
``u_cfg`` path is the new write path of ``exponent_snap_q``, which enters the copied cone four
gates before the register behind ``cfg_in_valid`` (7.83 ns there). A correction cannot be
found for these registers, because random patterns never reach the write state that
changes them (the proof found those targets). The 25 slew misses on ECO nets (worst 0.901
ns at 0.75) are left open. The full ``signoff run signoff/xpic_eco.toml`` has not run, and the
stage was not rerun on a changed base.

floor-5: the ECO on the signed-off base
---------------------------------------

floor-5 ran the stage of floor-4 on the signed-off final database (fix-2, signoff-6). Its
first antenna repair after detailed routing ended in a segmentation fault inside
``repair_antennas`` (``grt::RepairAntennas::setDiodeLoc``, in ``dbInst::getBBox``), on 8 and on
4 threads alike, with 14 antenna violations reported. The crash was reproduced in a session of
its own on a database written just before the repair. The stage now places an
``sg13g2_antennanp`` beside each gate pin that ``check_antennas`` reports and legalizes it with
every other cell locked (``flow/antenna_diodes.tcl``); with it the stage ran through:

.. code-block:: text

    antenna diodes: 14 diodes for 14 violations
    cells added: 406 (antenna diodes among them: 14)

Its database timed on the kit's extraction at three corners (the post-route stage's timing)
reads setup -0.980 ns at the slow corner (TNS -4.591 ns), +0.929 ns at typical and +1.953 ns at
fast, hold +0.399 / +0.291 / +0.136 ns (the base's figures), 26 slew and 2 capacitance misses at
the stage's limits. The slow-corner misses are the same classes as floor-4's.

A clean-up round after the stage was tried on this database and not kept. It lined up each run
of new cells on a failing path between the base pins it joins and sized new cells only, in
rounds of the post-route kind. Lining up the chains lengthened the wires of their other
inputs, so each round read worse on its own wires:

.. list-table::
   :header-rows: 1

   * - round
     - setup slow (TNS)
     - slew / capacitance misses
     - changes
   * - floor-5 as routed
     - -0.980 (-4.591)
     - 26 / 2
     - 25 new cells moved, 2 sized
   * - after round 1
     - -1.340 (-16.353)
     - 46 / 2
     - 69 new cells moved or resized
   * - after round 2
     - -1.400 (-22.416)
     - 63 / 3
     - none (last round)

The proof of that trial's database against the patched synthesis was EQUIVALENT (8.75 s); the
trial moved and resized cells only. floor-5's own database was not proved, scanned or signed
off, and the ECO revision has no full sign-off run and no views.


floor-6: write multiplexers and repair rounds, a trial
------------------------------------------------------

The worst ``u_cfg`` path of floor-4 and floor-5 was the new write of ``exponent_snap_q``: a
write of ``RUN_CONFIG`` or ``CLEAR_STATUS`` now loads its low bits, random patterns never
reach that write, and the copied cone entered the write path four gates before the register
behind ``cfg_in_valid``. The patch now reads ``eco/loads.txt``, which names each such register
with a base register loaded in the same write (``run_config_shadow_q[0]``,
``clear_shadow_q[0]``) and the value written. The register takes a ``mux2`` after its old
input; its select is found among the nets of the base register's input logic and each
candidate is proved equal to the patched synthesis by ABC before use. The first version put the
old input on the wrong side of the multiplexer; the whole-patch proof then failed with the
seven registers unlike on random patterns, as it must, and the patch was not written.

After detailed routing the stage now runs post-route repair rounds of the base's kind on the
ECO's own cells (``flow/eco_repair.tcl``): extraction with the kit's rules, timing at three
corners, sizing and buffering of the ECO's cells with every base cell dont_touch, routing of
the changes, and timing again in the next round.

The base's final database was not yet rebuilt on this machine, so floor-6 ran on the base's
routed and filled database before its post-route repair (``5_3_fillcell.odb``), as floor-2
did. The patch proved whole (7.9 s) with all seven selects proved:

.. code-block:: text

    load hint u_cfg.exponent_snap_q[0]: ... the select of u_cfg.run_config_shadow_q[0], proved
    load hint u_cfg.exponent_snap_q[6]: ... the select of u_cfg.clear_shadow_q[0], proved
    logic cells added: 293
    repeaters added: 23
    cells added: 326
    Networks are equivalent.  Time =     7.94 sec

    6_0_eco_floor.log (floor-6)
    eco: 37 new cells on wires over 150 um upsized, 23 buffered
    eco: 12 new cells sized for setup
    eco: 19 buffers for slew and capacitance
    antenna diodes: 21 diodes for 21 violations
    cells added: 389 (antenna diodes among them: 21)
    cells moved: 0
    routing violations: 0

Timed on the kit's extraction at the slow corner, one endpoint is short, by 0.056 ns, on a
path of the base (``weight_top[0][22]``, no ECO cell on it); no path through an ECO cell is
short. That database's own misses (hold -0.096 ns slow, 121 slew and 14 capacitance misses,
mostly on base nets before the base's repair) remain, since the rounds change only the ECO's
cells. One repair round ran through on it: 3 buffers and one size-up on ECO nets, a hold repair
that stopped on a base register (RSZ-3009, now caught and reported), 10 nets routed again,
one antenna diode, 0 routing violations, in 26 minutes on 4 threads with the machine shared.
These figures are of a trial base; the ECO on the signed-off base is recorded below.

signoff-8 and floor-7: the ECO on a rebuilt signed-off base
-----------------------------------------------------------

A clean clone of ab83677 built the base to GDS with ``make gds`` on 8 threads, was moved to
9c822d4 (which changes no input of a base stage, so make redid none) and ran ``make signoff``.
The base's sign-off gave SIGNOFF PASS with 28 checks and the figures of signoff-6 (setup
+0.229 ns slow, hold +0.136 ns fast, 48.706 mW), and the own checks passed
(``runs/excerpts/signoff8-base.txt``); lock was not applicable there, since the clone has no
lock beside it. The same build's ECO (floor-7), with the write multiplexers and the repair
rounds, read on the kit's extraction:

.. code-block:: text

    patch: logic cells added 293, cells added 326, EQUIVALENT
    stage: 39 new cells upsized, 25 buffered, 7 sized for setup, 19 buffers for slew and capacitance
    round 1 before: slow max -0.482 ns (TNS -0.947), hold +0.399 / +0.290 / +0.136, 12 slew, 1 capacitance
    round 1 repaired: 2 buffers, 1 size-up, 9 cells sized, 42 nets routed again
    round 2 before: slow max -0.418 ns (TNS -0.816), 1 slew, 1 capacitance

Its worst paths on round 1's extraction: ``shift[0]`` -0.482 ns, where the new ``a22oi``
stood 170 um from the register and from the base gate that drives its late input (the last
stage of the leading-one search arrives at 8.95 ns beside the register, and the round trip
through a slew buffer, the gate and its output buffer took 0.71 ns); ``clear_shadow_q[0]``
-0.333 ns, whose copied cone took EXECUTE's new sample of ``FLOORED`` behind ``cfg_in_valid``
through four single-drive gates; ``chain2[23]`` -0.044 ns; and the write multiplexers of
``exponent_snap_q`` -0.041 to -0.022 ns, whose select hung on a buffer at fanout 14. Sizing
alone took 0.064 ns in the round. The run was stopped in round 2 for the changes of ba1cf51
(the last gate beside its register, a select buffer of its own, ``clear_shadow_q[0]`` as a
write multiplexer); the remaining checks' figures are not from this run.

floor-8: the last gate beside its register
------------------------------------------

floor-8 ran ``make eco-signoff`` at ba1cf51 on a copy of signoff-8's base build (the same
database, md5 0d761950dd9502efbff3bab5f67caf20), on 8 threads:

.. code-block:: text

    patch: logic cells added 285, cells added 318, EQUIVALENT (eight write multiplexers proved)
    stage: 38 new cells upsized, 24 buffered, 14 sized for setup, 21 buffers for slew and capacitance
    antenna diodes: 16 diodes for 15 violations
    cells added: 380 (antenna diodes among them: 17), cells moved: 0, routing violations: 0
    round 1 before: slow max -0.168 ns (TNS -1.028), hold +0.399 / +0.288 / +0.136, 33 slew, 3 capacitance
    round 1 repaired: 4 buffers, 2 size-ups, 31 nets routed again
    round 2 before: slow max -0.167 ns (TNS -1.056), 6 slew, 1 capacitance

``shift[0]`` and ``clear_shadow_q[0]`` are no longer short, and the write multiplexers meet.
The worst paths on round 1's extraction now end at the base's own ``run_config_shadow_q``
registers (-0.168 to -0.112 ns): the select buffer that the patch added for the write
multiplexers was placed beside the first target register, and its 390 um wire loaded the
``nand2b_1`` that drives the base's write select (0.17 ns before, 0.52 ns after). The repair
rounds cannot mend that, since the ``nand2b_1`` is a base cell and stays untouched. dae69ac
places the buffer beside that driver; that change has not run on this base. The other short
endpoint is ``chain2[23]`` (-0.135 ns), where a correction ``nand2b`` and ``and2`` follow the
base's late net from the leading-one search. When this record was written, floor-8's later
rounds, its final stage and the ECO's full sign-off had not ended; their figures are not given
here.

signoff-9 and floor-9: the ECO's first full sign-off
-----------------------------------------------------

signoff-9 is ``make signoff`` at 46b3462 in the clone of signoff-8 (its base stages built at
ab83677; no base stage had new inputs), with the locked limits beside the clone this time. The
base ended SIGNOFF PASS with 29 checks, lock compared, and the figures of signoff-6 (setup +0.229
ns slow, hold +0.136 ns fast, 48.706 mW); its own checks passed. ``signoff run
signoff/xpic.toml --release`` on the same build then passed 30 checks, record included
(release-base-2). Both are in ``runs/excerpts/signoff9-base.txt``.

floor-9 is the ECO that the same ``make signoff`` built beside it, with dae69ac (the write
select's buffer beside its driver), cd3646c (a correction whose mask is the late input of the
old net's driver becomes a mux2 on that mask; 14 such corrections) and 46b3462 (a base net over
the slew limit has the ECO's loads on its driver's inputs buffered):

.. code-block:: text

    patch: logic cells added 306, cells added 339, removed 83, EQUIVALENT
    stage: 39 new cells upsized, 22 buffered, 11 sized for setup, 20 buffers for slew and capacitance
    antenna diodes: 18 diodes for 17 violations, then 1
    cells added: 400 (antenna diodes among them: 19), cells moved: 0, routing violations: 0
    round 1 before: slow max +0.079 ns, hold +0.399 / +0.290 / +0.136, 14 slew, 1 capacitance
    round 1 repaired: 1 size-up, 2 buffers (one for _078775_, the input of the status read's and2)
    round 2 before: slow max +0.076 ns, 4 slew, 1 capacitance; 1 buffer
    round 3 before: slow max +0.076 ns, 2 slew, 1 capacitance; nothing left that the round may change

The two misses that round 3 left are by the flow SDC's own limits (0.75 ns, 0.27 pF) on a base
register's output and on a clock net; sign-off's Liberty limits pass both. The ECO's sign-off
(``runs/excerpts/floor9-eco.txt``) passed 28 checks: setup +0.076 ns at the slow corner, hold
+0.136 ns at the fast, typical setup +1.521 ns, ``frozen`` with 384 cells added and none moved
(``eco_cells_added_moved`` 384 of 400), equiv, drc, lvs, the benches and mutants, 48.857 mW.
The scan chains flushed (839 to 844 flops, 0.60%). It failed two checks:

- electrical: 21 drivers over Liberty's fanout limit of 8, at every corner and in both modes.
  Three are the ECO's own nets (the correction logic's ``and3``, 14 loads, and a slew buffer
  that took all 16 loads of another), and the others are the lane's ``shift`` and ``phase``
  registers and their base buffers, which the correction logic read through one copy each.
  The ECO's flow counted slew and capacitance but not fanout (the timer's fanout count crashes
  on this database). A count of loads on floor-8's final database gives 18 drivers over the
  limit, so that revision had the miss too.
- record: ``runs/signoff.csv`` had no row for ``xpic-eco``; the ECO's run did not record.

eb6b33b keeps every net of the patch within the limit (41 loads moved to copies with room, 12
buffers, cells added 351 by the patch), b0f2572 makes the repair rounds count and buffer fanout,
and b0e9113 records the ECO's figures. The lane's slack before and after, on the kit's extraction
(``make eco-floor-timing``; ns, worst of each group):

.. list-table::
   :header-rows: 1

   * - group
     - base slow setup
     - floor-9 slow setup
     - base fast hold
     - floor-9 fast hold
   * - ``det_m``
     - 1.029
     - 0.827
     - 0.307
     - 0.307
   * - ``shift``
     - 0.229
     - 0.161
     - 0.311
     - 0.312
   * - ``chain0``
     - 0.393
     - 0.291
     - 0.227
     - 0.231
   * - ``chain1``
     - 0.388
     - 0.161
     - 0.217
     - 0.217
   * - ``chain2``
     - 0.354
     - 0.076
     - 0.245
     - 0.247
   * - ``cfg_d``
     - 0.292
     - 0.100
     - 0.214
     - 0.166
   * - ``cfg_scan``
     - 3.860
     - 3.835
     - 0.201
     - 0.199

The determinant register ``det_m`` keeps 0.827 ns of setup slack after the compare and the
substitution, above the 0.7 ns reserved for them. The chain registers lose up to 0.278 ns,
since the sign fill of the numerators' shift (``spread >>> shift`` in the patched lane) enters
after the barrel shift's last stage.

signoff-10 and floor-10: the fanout limit in the patch
------------------------------------------------------

``make signoff`` at b0e9113 in the same clone (signoff-10) gave the base SIGNOFF PASS again
with 29 checks, lock compared, the same figures, and its own checks passed. The ECO beside it
(floor-10) ran eb6b33b (the patch keeps its nets within the fanout limit), b0f2572 (the repair
rounds count and buffer fanout) and b0e9113 (the ECO records its figures):

.. code-block:: text

    patch: logic cells added 318, cells added 351, removed 83, EQUIVALENT
    patch fanout: 41 loads moved to copies with room, 12 buffers
    stage: 41 new cells upsized, 22 buffered, 6 sized for setup, 23 buffers for slew and capacitance
    cells added: 416 (antenna diodes among them: 20), cells moved: 0, routing violations: 0
    round 1 before: slow max -0.028 ns (chain2[23]), 21 slew, 1 capacitance, 3 drivers over the fanout limit
    round 1 repaired: 1 size-up, 3 buffers; 0 buffers for fanout
    round 2 before: slow max -0.026 ns, 6 slew, 1 capacitance, 3 drivers over the fanout limit

It was stopped in round 2, before its sign-off; its remaining figures are not given. Two causes
were read from it:

- The 41 loads that the patch moved to copies with room went to copies of the lane's ``shift``
  register, which carry the base's barrel shift: ``place34276``, a copy of ``shift[3]``, went
  from 3 loads to 8, and the base's path to ``chain2[23]`` arrived 0.12 ns later at the mux
  than in floor-9 (the worst paths of round 1's extraction, read with a scratch script that is
  not kept). 67ef6b4 leaves a register's copies their base loads and hangs the patch's loads
  on buffers of their own from the register (19 buffers, cells added 358 by the patch).
- The three drivers left over the fanout limit are nets of the scan enable, where the new FLOOR
  flops took the SCE net of the flop that each follows in its chain (9 and 10 loads). The round
  buffers only drivers of the ECO. 801aba5 takes another net of the ``scan_en`` tree with room.

The stage's count was 396 cells without diodes before any round, against the goal of 400 added
or moved; the patch's 358 leaves the same margin only if the stage adds no more than before.

signoff-11 and floor-11: the register's own buffers
---------------------------------------------------

``make signoff`` at 801aba5 in the same clone (signoff-11) gave the base SIGNOFF PASS with 29
checks, lock compared, and its own checks passed. The ECO beside it (floor-11) ran 67ef6b4
(the patch's loads on a register's copies hang on buffers of their own) and 801aba5 (the new
flops' scan enable from a net with room):

.. code-block:: text

    patch: logic cells added 325, cells added 358, removed 83, EQUIVALENT
    patch fanout: 10 registers' loads behind 12 buffers of their own, 7 loads moved, 19 buffers in all
    stage: 31 new cells upsized, 17 buffered, 3 sized for setup, 23 buffers for slew and capacitance
    cells added: 417 (antenna diodes among them: 19), cells moved: 0, routing violations: 0
    round 1 before: slow max -0.353 ns (TNS -5.174), 14 slew, 2 capacitance, 0 drivers over the fanout limit

No driver was over the fanout limit, but setup at the slow corner was short on 40 or more of
the lane's chain registers, from ``chain2[23]`` at -0.353 ns down. The worst paths (round 1's
extraction, read with a scratch script that is not kept) start at ``shift[3]``, whose
clock-to-output rose from 3.260 ns to 3.499 ns: the patch placed the register's new buffers at
the centre of their loads, so that the register itself drove the wires to them. The run was
stopped in round 1; its stage count (398 cells without diodes before any round) also left
almost none of the 400 allowed. The patch now pins those buffers beside the register
(64917e6); that change has not been laid out.

signoff-12 and floor-12: both revisions signed off
--------------------------------------------------

``make signoff NUM_CORES=8`` at 337c7ed, in the same clone with the lock beside it and no base
stage with new inputs, signed off both revisions. The ECO ran 64917e6 (a register's own buffers
for the patch's loads stand beside it), b015e82 and 337c7ed (the stage buffers a long wire of a
cell with no stronger size only where the wire exceeds 300 um or, on the global routes, the
slack at the cell's output is under 1.5 ns; a round-2 buffer that is still over a limit is sized
up rather than doubled). The base (signoff-12): SIGNOFF PASS, 29 checks, lock compared, the
figures of signoff-6, own checks passed. The ECO (floor-12), from its logs under
``build/xpic-eco/logs`` and ``runs/excerpts/floor12-eco.txt``:

.. code-block:: text

    patch: logic cells added 325, twins 3, repeaters 23, registers 7: cells added 358, removed 83, EQUIVALENT
    stage: 45 new cells upsized; 6 long-wire buffers, 17 left out (wire under 300 um, slack over 1.5 ns);
           10 sized for setup; 26 buffers for slew and capacitance
    stage: cells added 404 (antenna diodes among them: 14), moved 0, routing violations 0
    round 1: slow max +0.082 ns, fast min +0.136 ns, 14 slew, 4 capacitance; 3 cells added
    round 2: slow max +0.070 ns, fast min +0.136 ns, 8 slew, 2 capacitance; 3 cells added
    round 3: slow max +0.070 ns, fast min +0.136 ns, 6 slew, 1 capacitance; 2 cells added
    round 4: slow max +0.070 ns, 6 slew, 1 capacitance (the flow SDC's limits); missed, last round
    prove: EQUIVALENT on 16,839 outputs against the patched synthesis
    signoff: SIGNOFF PASS xpic-eco, 29 checks; setup +0.084 ns slow, hold +0.136 ns fast;
             cells added 398, moved 0, resized 0, removed 82 (goal: at most 400); 48.867 mW
    own checks: scan chains 839 to 844 flops (0.60%), flushed; failed: none

The goal is met with two cells to spare. Six of the 398 are the repair rounds' buffers on the
same two base nets: the base net ``_078778_`` reads 0.823 ns of slew against the flow SDC's
0.75 ns (sign-off's limit is Liberty's 2.5 ns), and each round puts the ECO's loads on the
two nets into its driver (``_078775_``, ``net31084``) behind one more buffer, without curing it.
That repetition is a weakness of ``flow/eco_repair.tcl``, listed in the README; it has not been
changed, since the signed-off revision was built with it.

The lane's timing before and after, from ``make eco-floor-timing`` on the same databases (the
kit's extraction, one session for each revision; worst slack in ns):

.. code-block:: text

    group    corner   base setup  ECO setup   base hold  ECO hold
    det_m    slow        1.029      0.804       0.836     0.834
    shift    slow        0.229      0.180       0.855     0.994
    chain0   slow        0.393      0.283       0.642     0.646
    chain1   slow        0.388      0.164       0.616     0.616
    chain2   slow        0.354      0.088       0.669     0.675
    cfg_d    slow        0.292      0.070       0.625     0.625
    cfg_d    fast        2.364      2.311       0.214     0.169
    slew and capacitance misses (flow SDC): base 0, ECO 7, on nets of the ECO's cells 0

``det_m`` keeps 0.804 ns of its 1.029 ns, above the 0.7 ns reserved for the compare and
substitution. The chain registers lose up to 0.266 ns (``chain2``), through the corrections'
mux2 stages, and ``cfg_d`` 0.222 ns, through the FLOOR field's read-back.

``make views BUILD_DIR=build/xpic-eco NUM_CORES=4`` then built every hand-off view of floor-12's
database, and its own check passed: an abstract of 2902.08 x 1319.22 um with 531 signal pins and
the supplies VDD and VSS, and 780 arc sets in each of the slow, typical and fast models, each
written in a session of its own with that corner's libraries alone. The models' sessions found
588 drivers without parasitics: the 584 dummy clock loads (``clkload*``, as many as in the
base's final netlist) and the reserved inputs ``cfg_in_data[27:24]``, none partly annotated.

Release 1.0
-----------

In the same clone, ``signoff run signoff/xpic.toml --release -j 6`` at 337c7ed passed 30 checks
on the base (release-base-3). After the ECO's rows of ``runs/signoff.csv`` were committed
(d3bf3d4) and the patched copy made again, ``signoff run signoff/xpic_eco.toml --release -j 8``
from the copy, with the lock laid beside it, passed 31 checks on floor-12's build, the lock and
the record among them (release-eco-1, ``runs/excerpts/floor12-eco.txt``). The tag v1.0 marks
the commit that records both; from 337c7ed to it only records and documents change.

ecotest-1: a round that does not buffer its own buffers
-------------------------------------------------------

From d1db1f9, ``flow/eco_repair.tcl`` does not count a buffer that an earlier round put in for
slew or capacitance (``eco_repair_buffer_*``) as a load of the ECO to move behind another
buffer. One round with it, on floor-12's round-1 database (the input of floor-12's round 2),
in a scratch work folder with 4 threads:

.. code-block:: text

    before: slow max +0.070 ns, fast min +0.136 ns, 8 slew, 2 capacitance, 0 drivers over the fanout limit
    eco_repair: _078778_ over a limit, driven by base cell _166413_ without loads of the ECO, left
    eco_repair: eco_floor_net_284 over a limit, buffered beside eco_floor_285 by eco_repair_buffer_0
    eco_repair: eco_floor_repeater_net_19 over a limit, eco_floor_repeater_19 sized up to sg13g2_buf_16
    eco_repair: 1 drivers sized up and 1 buffers for slew and capacitance
    repaired: slow max +0.070 ns, fast min +0.136 ns, 8 slew, 2 capacitance

floor-12's round 2 added three buffers on the same database, two of them for ``_078775_`` and
``net31084``. The base net ``_078778_`` stays at its slew against the flow SDC's 0.75 ns, as it
did in floor-12 (Liberty's limit, which sign-off judges, is 2.5 ns). Release 1.0's ECO revision
was built before this change.

floor-13: the ECO on the sixth-pass base, stopped before sign-off
-----------------------------------------------------------------

``make signoff NUM_CORES=8`` at 44bde4b laid the ECO out on the sixth-pass base's final
database beside signoff-13 (``build/xpic-eco/logs``):

.. code-block:: text

    patch: logic cells added 298, twins 3, repeaters 24, registers 7: cells added 332, removed 74
    stage: 51 new cells upsized; 19 long-wire buffers, 5 left out; 15 sized for setup; 22 buffers for slew and capacitance
    stage: cells added 389 (antenna diodes among them: 16), moved 0, routing violations 0
    round 1: slow max -0.451 ns (TNS -0.619), fast min +0.028 ns, 0 slew, 1 capacitance, 1 driver over the fanout limit
    round 1 repair: 5 cells sized up, 3 pin swaps: slow max -0.121 ns
    round 2: slow max -0.132 ns (1 endpoint), 1 driver over the fanout limit; the repair changed no cell: missed

The run was stopped in the ECO's final stage, before its ``signoff run``, since both misses
were known. On round 2's extraction (read with a scratch script that is not kept) the one
setup miss is the FLOORED event, from the lane's ``shift[3]`` to ``u_cfg.floored_q``: after the
register come the base's hold delay cell ``hold45037`` (0.814 ns, one of the post-route loop's
3,960), a buffer and an inverter, and then four ``buf_1`` in a row (``place32570`` to
``place32567``, 1.95 ns), each with 8 loads, before the patch's first gate; the patch's own
part, to the other edge of the die, takes 2.67 ns. The patch chose the fourth buffer because
it was the only copy of ``~shift[3]`` with room for a load, nearest first, with no regard to
its depth. The driver over the fanout limit is ``place31816`` (net ``net31815``): 8 select pins
of the lane's base multiplexers and one load of the patch, which the patch's fanout pass
left over the limit, since a buffer for that one load would have made the ninth load itself.

4c533fc changes ``scripts/eco_patch.py`` for both: a base copy more than two buffer stages
behind the cell that computes it (a hold delay cell counts three) is not reused where one new
gate computes the value, a register's output is not taken behind a hold delay cell, and a
patch load that is left over the limit moves to a buffer that the fanout pass added on
another net of the same buffer tree. Run on the same base database in a scratch folder, the
patch takes ``~shift[3]`` from ``net32565``, two stages behind the inverter, for the FLOORED
path's first gate, builds one value anew (``_073986_``, whose copies with room were three
stages deep), moves the patch's load on ``net31815`` to the buffer it added on ``_071702_``,
adds 333 cells and proves EQUIVALENT on 16,839 outputs.

floor-14: the changed patch on the sixth-pass base
--------------------------------------------------

``make eco-signoff NUM_CORES=8`` at 4c533fc, on signoff-13's database, with the lock beside
the patched copy (``build/xpic-eco/logs``, ``excerpts/floor14-eco.txt``):

.. code-block:: text

    patch: logic cells added 299, twins 3, repeaters 24, registers 7: cells added 333, removed 74, EQUIVALENT
    stage: 53 new cells upsized; 20 long-wire buffers, 4 left out; 13 sized for setup; 20 buffers for slew and capacitance
    stage: cells added 388 (antenna diodes among them: 15), moved 0, routing violations 0
    round 1: slow max +0.146 ns, typ min +0.163 ns, fast min +0.026 ns; 18 slew, 5 capacitance, 0 fanout; 7 buffers
    round 2: slow max +0.147 ns; 0 slew, 4 capacitance; 1 cell sized up
    round 3: slow max +0.147 ns; 0 slew, 4 capacitance; 1 buffer
    round 4: slow max +0.147 ns, fast min +0.026 ns; 0 slew, 4 capacitance (the flow SDC's limits); missed, last round
    signoff: SIGNOFF FAIL xpic-eco, 29 passed, failed electrical: capacitance u_acc_p2.u_macro/A_DOUT[45]
             67.25 fF at the slow corner (at most 64); setup +0.125 ns, hold +0.026 ns; lock compared;
             cells added or moved 381 (goal: at most 400); 49.705 mW
    own checks: scan flush passed, failed: none

The FLOORED path's setup miss of floor-13 is gone (+0.147 ns at the slow corner against
-0.132 ns) and no driver is over the fanout limit. The new miss is a base net that the patch
does not touch: ``u_acc_p2.dout[45]``, from the SRAM's output pin to its read register, whose
connections are the same in both databases. Its wire capacitance at the slow corner rose from
48.8 fF on the base's last extraction (fix-6) to 56.7 fF on the ECO's round 4; the ECO's cells
of the lane's determinant and numerator logic stand south of ``u_acc_p2``, and whether the
change is coupling to the ECO's new wires or a new route of the net itself was not read. The
repair rounds leave a base net without loads of the ECO as it is, so no round mended it; the
base's clean-up stage buffers such an SRAM output at its pin (``flow/postroute_fix.tcl``), and
the ECO's rounds do not yet. The ECO revision is not signed off on the sixth-pass base; its
rows in ``runs/signoff.csv`` stay floor-12's, from release 1.0's base.

floor-15: the SRAM output buffered at its pin
---------------------------------------------

``flow/eco_repair.tcl`` now treats an SRAM output over its limit on a net without loads of the
ECO as the base's clean-up stage does (``flow/postroute_fix.tcl``): a ``sg13g2_buf_4`` beside
the pin, outside the macro's halo, takes the loads farther than 20 um from the pin, each with
the diodes within 10 um of it, and gets an antenna diode of its own, since the macro's abstract
has no antenna values. The base cells keep their place; only their pins change nets. The
buffer is named as a repair buffer, so that no later round buffers it again. Its first try
stopped in round 1 on ODB-0370 (the read register is a base cell, dont_touch in these rounds);
the pin is now moved with dont_touch lifted for that one call.

``make eco-signoff NUM_CORES=8`` with that change, on signoff-13's database, with the lock beside
the patched copy (``build/xpic-eco/logs``, ``excerpts/floor15-eco.txt``). The patch and the stage
were floor-14's, whose inputs had not changed, so make redid the rounds, the final stage and the
sign-off:

.. code-block:: text

    round 1: slow max +0.146 ns, typ min +0.163 ns, fast min +0.026 ns; 18 slew, 5 capacitance, 0 fanout
             u_acc_p2.u_macro/A_DOUT[45]: 1 load and 1 diode behind eco_repair_buffer_sram_0 beside the pin
             8 buffers; route changes: 9 cells added, 16 nets changed
    round 2: slow max +0.145 ns; 0 slew, 3 capacitance; 1 cell sized up
    round 3: slow max +0.145 ns; 0 slew, 3 capacitance; 1 buffer
    round 4: slow max +0.145 ns, fast min +0.026 ns; 0 slew, 3 capacitance (the flow SDC's limits); missed, last round
    signoff: SIGNOFF PASS xpic-eco: 30 passed; not applicable: rebuilt, levels, faults, record
             setup +0.125 ns slow, hold +0.026 ns fast; lock compared; frozen: 0 clock tree changes;
             cells added or moved 382 (goal: at most 400); 49.704 mW; IR 0.224% on VDD;
             largest SRAM output load 62.85 fF at the slow corner (u_acc_p2's A_DOUT[44]);
             slowest register clock pin 119.04 ps at typical
    own checks: scan flush passed, failed: none

The ECO revision is signed off on the sixth-pass base. The three capacitance misses that the
rounds leave are to the flow SDC's limits, which hold margin under Liberty's: a port's net, a
post-route clock repeater's net, and the ECO's repeater net ``eco_floor_repeater_net_4``,
which rounds 2 and 3 sized and buffered again without bringing it under the flow's limit;
sign-off's electrical check passed all three at Liberty's limits. The slowest data slew at the
slow corner is the base's, ``u_cap_v0.u_macro/B_DIN[20]`` at 0.5945 ns against 0.5952, as in
signoff-13: 0.7 ps of margin on a net that neither the ECO nor its rounds touch.
