Seventh pass: taps in the weights' unit
=======================================

The convert sent each tap in units of 2^-18 of the weight and saturated it to 16 bits, so a
tap held only an eighth of a weight, four bits less than the solver's weights. Because the taps
follow the first block's exponent, the co-polar main taps sat at the 16-bit limit at ordinary
signal levels while the weights behind them were far inside their range, and the canceller was
seeded with a wrong co-polar gain. The tap is now ``rnd(raw, 8 - e_s)``, in units of 2^-14, the
unit of W (3f1c66a): with ``e_s`` at most 8 the convert only rounds right, so it clips nothing.
The plan's Convert section, the interface's Tap link, the reference model and the committed
vectors follow. The flow, the constraints and the floorplan are those of the sixth pass; the
RTL change reaches only the convert, so every stage from synthesis on was built again.

Tap checks
----------

The bench's new run ``main_taps`` (ef79235) sends one block of the preamble alone on the
register reset values (``BLOCKS`` 1, ``FORGET`` 3, ``LAMBDA`` 0x1000), its largest component at
512, and compares every tap with the Tap link's closed form, computed in floating point from the
samples by ``tests/gen_cases.py``, within 5 units of 2^-14 (the convert's rounding, the solve's
truncations, the inverse transform's rounding and twiddles, and the forward transform's rounding
that the closed form lacks), beside the usual bit-exact comparison with the model.

::

    main taps, in-phase (units of 2^-14)   closed form   before (96ffd24)   after (LANES 1, 2, 3)
    HH tap 0                                  2427.36         32767               2427
    VV tap 0                                  2427.57         32767               2428
    other 252 components within 5                            109                 252 (largest 1.09)

Before the change the run fails (``ERROR ... main HH tap 0 in-phase is 32767, closed form
2427.36``) while its bit-exact comparison passes, since the old model clipped as the old RTL
did. With it, all 15 bench runs pass at ``LANES`` 1, 2 and 3 (scratch copies of the RTL with the
parameter's default changed; latency 11,273, 9,233 and 8,553 cycles).

A scratch comparison of the model (bit-exact to the RTL on every bench run) with the closed form
(numpy) over the preamble alone at peaks of 512 and 256 and over a link of three blocks (the
model does not take their spacing; co-polar gain 1 with an echo of 0.1 + 0.05j one sample later, cross-polar leakage
20 dB and 10 dB down, noise 30 dB below the peak) at 10%, 25%, 50% and 90% of full scale:

::

    case                      BLOCK_EXP  set exponents  HH tap 0 (closed form)  VV tap 0 (closed form)  worst  clipped
    preamble, peak 512            0      6 4 4 6         2427 (2427.4)           2428 (2427.6)          1.1     0
    preamble, peak 256            0      6 4 4 6         3759 (3758.8)           3758 (3757.9)          1.5     0
    link 10%, leakage -20 dB      0      7 5 5 7         5312 (5308.7)           5260 (5257.1)          3.3     0
    link 25%, leakage -20 dB      0      6 4 4 6         2566 (2564.5)           2540 (2538.7)          1.5     0
    link 50%, leakage -20 dB      0      5 3 3 5         1322 (1321.3)           1310 (1308.3)          1.7     0
    link 90%, leakage -20 dB      1      5 3 3 5         1466 (1464.7)           1451 (1450.1)          1.3     0
    link 10%, leakage -10 dB      0      7 5 5 7         5219 (5216.2)           5096 (5093.2)          3.2     0
    link 25%, leakage -10 dB      0      6 4 4 6         2554 (2551.7)           2491 (2489.7)          2.3     0
    link 50%, leakage -10 dB      1      6 4 4 6         2554 (2551.5)           2491 (2489.7)          2.5     0
    link 90%, leakage -10 dB      1      5 4 3 5         1462 (1460.5)           1425 (1424.1)          1.5     0

The old model gave 32,767 on both main taps in every case at 25% and below and on the preamble
alone, and 20,952 to 23,454 (16 times the closed form) at 50% and 90%.

From 35808a6 the ``main_taps`` run also sends a working link on the RTL itself, after the
preamble alone: three blocks with markers 3,400 core cycles apart, ``BLOCKS`` 3, ``FORGET`` 3,
``LAMBDA`` 0x1000, co-polar gain 1 with an echo of 0.1 + 0.05j one sample later, leakage 20 dB
down and noise 30 dB below the peak (``link_blocks`` in ``tests/gen_cases.py``, seed 110, scaled
after the noise so that the largest component is 10% or 90% of full scale). Each is compared
bit-exact with the model and with the closed form within 5 units:

::

    link case   BLOCK_EXP  EXPONENT   HH tap 0 (closed form)  VV tap 0 (closed form)  other 252, largest difference
    10%             0      00755700    5523 (5519.93)          5505 (5502.14)          all within 5, 2.49
    90%             1      00533501    1573 (1571.76)          1565 (1564.10)          all within 5, 1.24

With the convert before 3f1c66a in a scratch copy, both link cases fail (10%: ``main HH tap 0
in-phase is 32767, closed form 5519.93``; 90%: ``main HH tap 0 in-phase is 25164, closed form
1571.76``), as does a closed form written with ``BLOCK_EXP`` one too high (``192 of the 252
other tap components are off the closed form by over 5.0`` at 10%). The run takes 0.4 s, where
it took 0.1 s. The HH main tap at 10% is 3.07 units off, the largest use of the tolerance.

The determinant-floor patch was regenerated on the new tree and applies without fuzz or offset.
The bench allows twelve runs, and the ECO's copy now has the base's eleven and ``floor``, which
runs the former ``floor`` and ``floor_reset`` runs one after the other; ``make eco-function``
passed on the copy (bench 16 of 16, coverage, mutants).

Layout
------

The seventh pass's build ran ``make gds NUM_CORES=8`` in a clean clone of 3f1c66a with an empty build
folder. Synthesis gave a chip area of 2,089,035 um2 against 2,088,999 for the sixth pass. After
the tree setup read +0.096 ns and hold +0.179 ns slow and +0.100 ns fast (cts-12: +0.003, +0.104,
+0.100), with 574 hold buffers, a register skew of 0.434 ns slow and an SRAM lead of 0.383 ns
slow on the estimates. Global route had no overflow, and the routed database read setup
+0.055 ns and hold +0.019 ns at the fast corner on the extraction, with 62 slew and 34
capacitance misses to the loop's limits (the sixth pass: -0.002 and -0.038 ns, 89 and 24).

The post-route loop (postroute-9) then ran the five rounds that 3f1c66a allows and ended
missed:

::

    round   setup slow / hold fast at its start   slew, cap   hold buffers   clock twins   skew buffers
    1         +0.055 / +0.019                      62, 34          143            40             6
    2         -0.054 / -0.219                       6,  8          114            18             0
    3         -0.054 / -0.087                       2,  3           87             8            16
    4         -0.109 / -0.131                       0,  1           91             2            20
    5         +0.156 / -0.016                       0,  1       (last round at five rounds: missed)

Round 1's clock slew repair put 40 clock twins on the tree, and the next timing found hold misses
of 0.2 ns at every corner; each later round's repair and new wires moved setup and hold by about
0.1 ns again. With the loop at seven rounds (378e0f4), rounds 5 and 6 were run on round 4's output
with the flow's own round commands (a scratch makefile that calls ``flow.mk``'s round macro from
round 5, as make at 378e0f4 runs it after the same four rounds):

::

    5         +0.156 / -0.016                       0,  1           11             2             4
    6         +0.131 / +0.035                       0,  1            7             2             0
    7         +0.056 / -0.040                       0,  1       (last round: missed)

Round 6 repaired only the capacitance miss on ``postroute_clock_twin_39`` (two sinks), which
rounds 4 and 6 each split again, and the new twin's wires took hold at the fast corner to
-0.040 ns (TNS -0.394 ns). The clean-up does not repair timing, so from 1a61580 it repairs a hold
miss that the loop's last round left, to the loop's 0.1 ns margin, and its next round times the
new wires.

Clean-up
--------

fix-10 (the clean-up at 1a61580 on the loop's output) made 53 changes in its first round: 30 of
them dead buffers and stale diodes, three clock drivers moved to their sinks, a wire repeater for
the capacitance miss, three buffers moved beside ``u_acc_p0``'s outputs and one SRAM output
buffer, and one SRAM clock tap fed again. Its hold repair did not run, since the round's timing
after those edits read no hold miss. The next timing read:

::

    fix-10 round 2   setup slow -0.202 ns, hold slow -0.717, typ -0.341, fast -0.239 ns; 4 slew, 2 cap

    Startpoint: u_fft.va_addr[2]$_DFFE_PP_                 (hold, slow corner)
    Endpoint: u_cap_v1.u_macro
         4    0.358    0.521    0.341    2.810 ^ sram_clock_tap_9/X (sg13g2_buf_4)
                       0.695    0.025    2.835 ^ u_cap_v1.u_macro/A_CLK
                                1.404    4.131   library hold time
                                        -0.717   slack (VIOLATED)

The clean-up had fed ``u_acc_p1``'s tap, clocked 0.619 ns after ``u_cap_v1``'s with a hold miss
of 0.040 ns, from the output of ``sram_clock_tap_9``: the long wire to it put 0.358 pF on that
buf_4, the slew at ``u_cap_v1``'s clock pin rose to 0.70 ns and the SRAM's hold time with it to
1.40 ns, while ``u_acc_p1``'s clock now came 0.80 ns later behind the new feed (setup -0.202 ns).
fix-10 was stopped in its second round. From 8c26a4b a tap is fed again only when its SRAM
misses setup, which hold buffers cannot mend; a hold miss alone goes to the hold repair.

fix-11, the clean-up at 8c26a4b on the same loop output, in three rounds:

::

    round   setup slow / hold fast at its start   slew, cap   changes
    1         +0.056 / -0.040                       0, 1        46: 34 dead buffers (30 that drove nothing, 4 behind
                                                                them), 5 stale diodes, 2 clock drivers moved to their
                                                                sinks, 3 buffers moved beside u_acc_p0's outputs,
                                                                1 SRAM output buffer; no hold miss left after the edits
    2         +0.161 / -0.051                       0, 2        77: 74 hold buffers (hold -0.051 ns), an SRAM output
                                                                buffer beside u_acc_p0/A_DOUT[5], 2 more
    3         +0.164 / +0.022                       0, 0        clean

The hold repair of round 1 saw no miss, because its timing after the edits no longer held the
extraction of the nets that they changed; round 2 repaired on a fresh extraction, and round 3
timed the final wires clean. The final database holds 1,358 hold buffers (signoff-21: 901).
On the final database the register skew is 1.122 ns slow and 0.639 ns fast (fix-9: 0.804,
0.490), with ``u_solver``'s gate spreading over 1.093 ns, and the SRAM lead is 0.302 ns slow,
0.131 ns fast on average (fix-9: 0.436, 0.193), ``u_acc_p1`` clocked 0.25 ns after the
registers' mean behind the loop's clock repeaters.

signoff-22's first sign-off run failed crossings: the entry for the FIFO pointers listed
``u_smp_fifo.rd_bin[3]`` and ``wr_bin[3]``, and this synthesis keeps the pointers' top bits as
``rd_gray[3]`` and ``wr_gray[3]`` (38d34e0 lists the Gray pointers alone, in the base's
configuration and in the ECO's). It was stopped, and ``make signoff NUM_CORES=8`` ran again in
the clone at 38d34e0, where no base stage had new inputs.

signoff-22: the base misses port skew by 29 ps
----------------------------------------------

.. code-block:: text

    signoff-22 (base)  SIGNOFF FAIL xpic: 28 passed; failed: clocks
    clocks  port_skew/func/slow_1p08V_125C/core_clk: 0.52862 ns (at most 0.5),
            u_cfg.parse_q[0]$_DFFE_PN0P_/CLK at 3.257, mean 2.729; 1 of 514 port registers over
    setup  +0.164 ns slow (u_fft.vr_q[13] to u_fft.ti_part_q[17]), +1.715 typ, +2.294 fast
    hold   +0.196 ns slow, +0.092 typ, +0.022 fast (u_acc.acc_p1_wdata[22] to u_acc_p1.u_macro/A_DIN[22])
    electrical 0 misses; clock pins at most 135.69 ps at typical; IR 0.20% (VDD); 48.45 mW
    cells 73,794 placed, 1.1179 mm2, utilization 59.1%; wire 5.797 m; DRC 0, LVS pass; own checks: failed: none

Every check but clocks passed; the own checks passed on the same database. The one port
register over the limit is ``u_cfg.parse_q[0]``, clocked 0.529 ns after the port registers' mean
at the slow corner: the loop's useful-skew step had put ten ``u_cfg`` registers on nine leaves
behind buffers of their own in rounds 3 and 4, and ``u_cfg.parse_q[0]`` sits behind two of them
(``postroute_skew_buf_8`` in round 3, then ``postroute_skew_buf_34`` in round 4). The step did
not know the port registers. From 2c0193e the step leaves out every register that launches
to or captures from the ``sample``, ``cfg``, ``tap`` and ``soft`` ports (551 on this database),
and the loop was run again from its first round in the same build (postroute-10). The ECO part
of signoff-22 had laid the ECO's patch out on this base (the patch applied to the new
synthesis, whose equal-register groups differ from the sixth pass's) and was stopped by hand
in its first stage, since the base was to change.

postroute-10, fix-12 and signoff-23: the port registers off the useful skew
---------------------------------------------------------------------------

``make gds NUM_CORES=8`` in the same clone at 2c0193e ran the loop again from its first round on
route-8's database, then the clean-up and the final stage:

::

    round   setup slow / hold fast at its start   slew, cap   hold buffers   clock twins   skew buffers
    1         +0.055 / +0.019                      62, 34          143            40             6
    2         -0.054 / -0.219                       6,  8          114            18             0
    3         -0.054 / -0.087                       2,  3           88             8             4
    4         -0.109 / -0.131                       0,  1           90             3            10
    5         +0.156 / -0.041                       0,  1            6             3             4
    6         +0.131 / +0.014                       0,  1            6             2             0
    7         +0.056 / -0.040                       0,  1       (last round: missed)
    fix 1     46 changes, as fix-11's first round
    fix 2     +0.162 / -0.039                       0,  2       76 changes: 72 hold buffers, an SRAM output buffer,
                                                                a clock driver moved 846 um to its 2 sinks
    fix 3     +0.164 / +0.028                       0,  0       clean

Rounds 1 and 2 are postroute-9's; from round 3 on no port register is delayed (551 kept on the
tree's clock), and the rounds put in 14 skew buffers where postroute-9 put in 36. The last round
again ended on the capacitance miss of ``postroute_clock_twin_39`` and the hold that the sixth
round's twin moved, and the clean-up's hold repair mended it. The final database holds 1,350 hold
buffers; its register skew is 1.107 ns slow and 0.628 ns fast, and the SRAM lead 0.309 ns slow
and 0.136 ns fast on average, ``u_acc_p1`` still clocked after the registers' mean.

.. code-block:: text

    signoff-23 (base)  SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    setup  +0.165 ns slow (u_fft.vr_q[13] to u_fft.ti_part_q[17]), +1.717 typ, +2.296 fast
    hold   +0.202 ns slow, +0.098 typ, +0.028 fast (u_acc.acc_p1_wdata[22] to u_acc_p1.u_macro/A_DIN[22])
    clocks port skew 0.336 ns slow (u_cfg.count_q[5]; signoff-22: 0.529 at u_cfg.parse_q[0]);
           clock pins at most 145.24 ps at typical
    electrical 0 misses; IR 0.20% (VDD); 48.39 mW on the bench workload
    cells 73,771 placed, 1.1177 mm2, utilization 59.1%; wire 5.796 m; DRC 0, LVS pass

signoff-23 ran ``signoff run signoff/xpic.toml --record -j 8`` in the clone at 2c0193e on that
build, with the lock laid beside the clone, and ``make own-checks`` after it (own checks below).
Against signoff-21 (the sixth pass, release 1.3): setup +0.165 against +0.187 ns, hold at the
fast corner +0.028 against +0.014 ns, 261 more cells and 0.3% more cell area, 1.14 mW more, with
449 more hold buffers. The clean clone's first stages ran at 3f1c66a and the loop, clean-up and
final stage at 2c0193e, whose stage inputs are those of every later commit; no ``make signoff``
has run from an empty build folder at one commit of this pass, and the ECO revision has not been
laid out on this base.

views-7
-------

``make views NUM_CORES=4`` on signoff-23's database (fix-12) wrote every hand-off view: the
abstract of 2902.08 x 1319.22 um with 531 signal pins and VDD and VSS, and 780 arc sets in each of
the slow, typical and fast models, each written in a session of its own, with no pin left
without an arc. Each model's session found 603 drivers without parasitics and none partly
annotated, 25 more than views-6's 578 (574 dummy clock loads and four reserved inputs). The ECO
revision's views were not made for this pass.

The 603 were listed afterwards in a session of their own (``report_parasitic_annotation
-report_unannotated`` on fix-12's database, the flow's slow libraries, the views' slow SPEF and
model SDC): 599 are outputs of the clock tree's dummy loads (``clkload*``, 359 inverters and 240
buffers, whose outputs drive no net), and four are the inputs ``cfg_in_data[27:24]``, which no
command or register reads, so that no wire joins them. Fix-12's netlist holds 599 dummy loads
where the sixth pass's final netlist holds 574, so the 25 more are the seventh pass's tree's own
dummy loads; no signal net lacks parasitics.

signoff-24
----------

``make signoff NUM_CORES=8`` ran in a clean clone of 787a641 with an empty build folder and
the lock laid beside the clone and beside the patched copy. The clone was brought to 2a1c7cf
and then to 0d06d7d while placement and the clock tree ran. Those commits change no stage input
of the base (the bench's link cases, the floor patch's hunk positions, the ECO's placement reach
and repair rounds, records), so the ECO part ran on 0d06d7d's scripts and every later commit
keeps its stage inputs. It took 13,247 s (``excerpts/signoff24-clone.txt``):

::

    base: SIGNOFF PASS xpic, 29 passed, lock compared; own checks: failed: none
    ECO:  SIGNOFF PASS xpic-eco, 30 passed, lock compared; own checks: failed: none
    make signoff: failed: none

Every figure of ``runs/signoff.csv`` equals signoff-23's and floor-18's. The base's
``6_final.odb`` is byte for byte signoff-23's, and so is the ECO's ``6_final.odb`` floor-18's; the
base's ``6_final.gds`` differs from signoff-23's only in the date fields of its library and cell
records (2,424 bytes). The loop's seven rounds read the same slacks as postroute-10, and the
ECO's stage and rounds the same as floor-18's. This is the first ``make signoff`` of the
seventh pass from an empty build folder, and both revisions of release 1.4 come out of it as
they were signed off.

Antenna probe
-------------

The stricter copy of the kit's antenna deck from the sign-off tool's notes (a diode that only a
higher metal joins does not count) was run from a scratch folder on signoff-23's GDS
(``klayout -b -r``, 1,222 s). It found 8 markers of rule Ant.b, on Metal4, Metal5, TopMetal1 and
TopMetal2, at two gate shapes of one cell, the lane's ``_158001_`` (``sg13g2_mux2_1``; which of
its inputs was not traced), with a cumulative ratio of 200.45 against 200 (Metal3 133.96, Metal4
63.40) and no diode. The tool's notes let a ratio up to 220 stand. The
third pass's probe had found 24 markers at six gates. Sign-off's own antenna check passes on
this GDS (signoff-23).

signoff-25: the ring's TopMetal2 sides 5.0 um apart
----------------------------------------------------

The kit's rule TM2.bR asks for 5.0 um between TopMetal2 lines where one of them is wider than
5.0 um and they run side by side for more than 50 um. Sign-off's drc runs it only with the
kit's extra rules, which this configuration leaves out (as a release of over 10,000 cells does).
With them, on the GDS of signoff-23 and of floor-18 (release 1.4), the rule finds 2 markers in
each, at (1451.04, 15.24) and (1451.04, 1303.98): the gaps between the power ring's north sides
and between its south sides, 8 um wide on TopMetal2 and 2.0 um apart along the die.

fc543a0 sets the ring's spacing to 2.0 um on TopMetal1 and 5.0 um on TopMetal2
(``flow/pdn.tcl``). Read from the final database: the ``VDD`` sides on TopMetal2 lie at y 3.24
to 11.24 um and 1307.98 to 1315.98 um, the ``VSS`` sides at 16.24 to 24.24 um and 1294.98 to
1302.98 um as before; the TopMetal1 sides stay at x 6.24 to 14.24 and 16.24 to 24.24 um (and
mirrored in the east), and the ``VDD`` TopMetal1 sides and straps now run from y 3.24 to
1315.98 um. The TopMetal2 straps keep their place, and the supply pins keep 18 shapes for
``VDD`` and 19 for ``VSS``.

``make signoff NUM_CORES=8`` then ran in a clean clone of fc543a0 with an empty build folder and
the lock laid beside the clone and beside the patched copy (the ECO's synthesis was started by
hand in the same clone, ``make eco-synth NUM_CORES=8``, while the base's post-route loop ran).
The post-route loop's seven rounds read postroute-10's slacks at their starts (round 1 +0.055 /
+0.019 ns, 143 hold buffers, to round 6 +0.131 / +0.014 ns, 6 hold buffers), and the base's
sign-off ended:

::

    SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    setup +0.16453 ns slow, hold +0.02794 ns fast, 48.387 mW, cell area 1.1177e+06 um2
    IR drop 0.1995% (2.39 mV) on VDD, 0.14017% on VSS, over 18 and 19 TopMetal2 pin shapes
    drc: 590 KLayout rules, 0 markers (the extra rules not run)

Every ``xpic`` row of ``runs/signoff.csv`` equals signoff-23's, and ``make picture`` on the new
final database draws ``runs/layout.png`` byte for byte (it leaves wires out). The check lines
are in ``excerpts/signoff25-clone.txt``.

A scratch probe, not a sign-off check, put the rule's two operations (the TopMetal2 shapes wider
than 5.0 um, and their separation from all TopMetal2 under 5.0 um over a projection of more
than 50 um) into KLayout's tiled mode with tiles of 1,000 um: 0 markers on the new final GDS,
and 4 on a GDS holding only the two old north sides (8 um wide, 2.0 um apart, 2,889.6 um long).
The same two operations in KLayout's deep and flat modes find nothing on that bad input either,
and so does the kit's own TopMetal2 table run by its ``run_drc.py`` (deep mode, recommended rules
on); the kit's deck stops with an error in its tiling mode. That table's run on the new final GDS
(119 s, no marker) therefore says nothing about TM2.bR.

The ECO part of the same ``make signoff`` (floor-19) laid the patch out on signoff-25's
database; it was stopped by hand in its first repair round, after the patch's layout stage, to
free the cores for CI. ``make drc-extra`` (drc-extra-1: signoff's drc alone with the kit's extra
rules, on signoff-25's GDS) ran beside it at 4 threads, niced; it was stopped by hand at the same
time, after 57 minutes, with two of its six extra decks finished and four still running, and
gave no result.

floor-20: the ECO revision on signoff-25's base
-----------------------------------------------

``make eco-signoff NUM_CORES=8`` then ran in signoff-25's clone (still at fc543a0), with the
lock laid beside the patched copy. The ECO's synthesis and the patch's layout stage were
floor-19's and were not redone (their stamps held the same inputs); the three repair rounds, the
final stage and the sign-off ran here, in 74 minutes. The rounds read floor-18's slacks: round 1
-0.434 ns setup before its repair and -0.372 ns after (four buffers for the ECO's loads on a
missing path, one driver sized up, one wire repeater), round 2 -0.010 ns before and +0.153 ns
after, round 3 +0.040 ns before, where a repair that changed no cell left it; hold +0.026 ns at
the fast corner from round 1 on. The proof of the patch on the final database found the 16,835
outputs of the cut equivalent. The sign-off ended:

::

    SIGNOFF PASS xpic-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    setup +0.040029 ns slow, hold +0.025687 ns fast, 48.545 mW, 372 cells added or moved
    IR drop 0.19975% (2.4 mV) on VDD, 0.14025% on VSS, over 18 and 19 TopMetal2 pin shapes
    drc: 590 KLayout rules, 0 markers (the extra rules not run)

and the own checks passed on its database (8 chains of 838 to 843 flops, 0.60%). Every
``xpic-eco`` row of ``runs/signoff.csv`` equals floor-18's, and ``make picture-eco`` on its final
database (run in the clone at 73bc7a2) draws ``runs/layout-eco.png`` byte for byte. The check
lines are in ``excerpts/floor20-eco.txt``.

floorplan-check-1: the floorplan stage at de391b8
-------------------------------------------------

The commits after fc543a0 change the comment in ``flow/pdn.tcl`` above the ring, so the
floorplan stamp of a build at de391b8 differs from signoff-25's and ``make`` lays the layout out
again from the floorplan on. In a clean clone of de391b8, with signoff-25's synthesis results,
logs, stamps and flow objects copied into an empty build folder, ``make floorplan NUM_CORES=1``
redid the floorplan stage alone: ``2_1_floorplan.odb``, ``2_2_floorplan_macro.odb``,
``2_3_floorplan_tapcell.odb``, ``2_4_floorplan_pdn.odb``, ``2_floorplan.odb`` and their SDC are
byte for byte signoff-25's. The later stages were not run at those inputs.

Release 1.5
-----------

In signoff-25's clone brought to 73bc7a2 (which records floor-20 and floorplan-check-1),
``signoff run signoff/xpic.toml --release -j 4`` on signoff-25's build passed 30 checks with the
lock and the record compared (release-base-9, ``SIGNOFF PASS xpic: 30 passed``). The ECO's
patched copy in ``build/eco/src`` was in use by drc-extra-3 (below), so a second copy was made at
the same commit beside it, ``make eco-src ECO_SRC=build/eco/src-rel ECO_DONE=build/eco/src-rel.done
ECO_SRC_SUM=build/eco/src-rel.sum`` (the Makefile's recipe with its three names set on the
command line; its build link reaches the same ECO build), the lock laid beside it, and from it
``signoff run signoff/xpic_eco.toml --release -j 4`` on floor-20's build passed 31 checks with
the lock and the record compared (release-eco-6, ``SIGNOFF PASS xpic-eco: 31 passed``). The check
lines are in ``excerpts/signoff25-clone.txt`` and ``excerpts/floor20-eco.txt``. A release of
over 10,000 cells leaves the kit's extra rules out.

drc-extra-2 and drc-extra-3: the extra rules on release 1.5's GDS
-----------------------------------------------------------------

``make drc-extra NUM_CORES=6`` on signoff-25's GDS (drc-extra-2, from 02:28 UTC) and ``make
eco-drc-extra NUM_CORES=6`` on floor-20's (drc-extra-3, from 03:45 UTC) ran in signoff-25's
clone beside the runs above. Each runs nine KLayout decks, each on one or two threads.

drc-extra-2 ended after 16,921 s with signoff's drc passing on signoff-25's GDS: 862 KLayout
rules, 0 markers, ``PASS drc 3 of 3 items passed`` (the verdict line reads SIGNOFF PARTIAL, as
for any ``--only`` run). Its slowest decks were the latch-up deck (``extra4``, rules LU.c and
LU.c1, flat mode, one thread, 16,448 s) and the front-end extra deck (``extra0``, flat mode,
11,654 s); the back-end deck, whose TopMetal2 table holds TM2.b and TM2.bR, took 674 s. So TM2.bR
finds no marker on the base of release 1.5.

drc-extra-3 had ended eight of its nine decks on floor-20's GDS with 0 markers in each report
(the back-end deck in 642 s, the front-end extra deck in 11,518 s) when these records were
written, and its latch-up deck, which took 16,448 s on the base, was still running; the run had
not given signoff's verdict, and it ends with the session. So TM2.bR's 0 on the ECO revision's
GDS is read from the report that the back-end deck wrote, not from a finished sign-off run.
The per-deck lines are in ``excerpts/drc-extra-2-3.txt``.
