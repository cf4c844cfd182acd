Sixth pass: the clock wire estimate and a balanced tree
=======================================================

The signed-off base (release 1.0) missed the register skew goal of 0.35 ns at the slow corner:
0.769 ns after the tree (cts-8) and 1.186 ns on the final database. This pass finds two causes
on cts-8's and route-5's databases, mends both in the flow, and rebuilds the base from
placement on. The RTL, the constraints and the floorplan are unchanged. Slack is setup at the
slow corner in mode ``func`` unless a row says otherwise.

Clock wire resistance
---------------------

Placement estimates put a net's resistance along its Steiner tree at one value per micron.
``scripts/derive_rc.py`` took that value as the cuts' and layers' resistance over the total
wire length, 1.96 ohm/um for the clock, although the via stacks at the pins are not in series
along a long net. The tree builder sized its tree on that figure, and the flow judged the tree
on it. Against route-5's extraction, every register's clock was estimated late after the tree,
by 0.17 to 0.69 ns, and the error differed by up to 0.5 ns between registers of one gate.

The script now fits the clock's wire resistance as the slope of each sink's extracted
resistance from its driver over their distance, for sinks 20 um and farther: 0.710 ohm/um and
an intercept of 93 ohm over 1,381 sinks of route-5. ``flow/rc_signoff.tcl`` is refitted to
route-5; the per-layer and per-cut values, the capacitance and the signal wire's 1.93 ohm/um
change by under 1%. Register clock latency on cts-8's database, estimated, against route-5's
extraction (``scripts/latency_correlation.py`` on files that ``scripts/clock_report.tcl``
writes with ``XPIC_LATENCY_CSV`` set):

::

    clock     corner registers  skew est  skew ext    mean      p5     p95     min     max  (extracted minus estimated, ns)
    before    slow        6193     0.769     0.715  -0.384  -0.491  -0.249  -0.685  -0.171
    after     slow        6193     0.821     0.715  -0.017  -0.078  +0.061  -0.101  +0.217

(The fast corner is left out: the routed report reads the nominal extraction there, the
estimate 0.88 of it.)

The slope fit served the signal wire too in a first version (0.79 ohm/um). Rebuilt from
placement on it, cts-10 read -0.406 ns after the tree against -0.134 ns in trial cts-9 below,
which kept the base's global placement: on the lane's ``weight_top[0][22]`` path the clock
arrivals were equal and the data took 0.31 ns more. Signal nets are mostly short, their pin
stacks are in series with every sink, and on the per-length total the 200 worst endpoints'
setup after the tree had averaged route-5's (``excerpts/slack-correlation.txt``), so the
signal keeps it.

Balance after the tree
----------------------

With the estimate mended, the tree builder's own tree still spread the registers over 0.54 ns.
Its balancing of the clock gates' subtrees is coarse: the weight RAMs' read registers came
0.3 ns after the median, some leaves of ``u_fft`` 0.25 ns before it, and level-5 buffers of
``u_fft`` drive registers next to deeper branches. ``flow/clock_balance.tcl`` runs in
``post_cts.tcl`` after the fanout splits and the SRAM taps and before the spare sinks near
``cfg_regs``, which it would otherwise fill. In timed rounds it moves a clock gate, a tree
buffer or a single register whose registers all lie within 0.12 ns of each other and over
0.06 ns from the median onto another net of its own tree, the one whose arrival brings them
nearest the median. Only a net that a ``buf_16`` drives with fewer than 8 sinks takes a new
sink, a buffer moves at most 400 um and a gate or a register 800 um, and nothing crosses a
clock gate, so every register stays behind the gate that it had. A unit above or below one that moved
waits for the next round.

Trial cts-9 ran the tree stage on the base's global placement (the one that route-5 came
from), with the first version's signal wire and the balance ahead of the SRAM taps:

.. list-table::
   :header-rows: 1

   * - figure, after the tree
     - cts-8
     - cts-9
   * - core_clk skew at the registers, slow / fast (ns)
     - 0.769 / 0.443
     - 0.295 / 0.214
   * - free registers' skew, slow (ns)
     - 0.341
     - 0.221
   * - SRAM lead, slow (ns)
     - 0.379
     - 0.358
   * - setup (ns)
     - -0.168, 2 endpoints
     - -0.134, 2 endpoints
   * - hold slow / fast (ns)
     - +0.032 / +0.064
     - +0.184 / +0.073
   * - hold buffers
     - 1,040
     - 674
   * - free sinks on ungated leaves near ``u_cfg``
     - 46
     - 44

The balance took eight rounds and 426 moves. cts-9's global route had no overflow and read
-0.718 ns on 20 endpoints after repair (route-5: -0.640 ns on 21), the same two lane endpoints
(``weight_top[0][22]`` and ``[20]``) worst in both.

In cts-10 the balance also ran ahead of the SRAM taps and ended at 2.331 to 2.652 ns. The taps
then loaded tree nets, ``u_acc_p2``'s read registers reached 2.744 ns, and the skew after the
tree was 0.413 ns, so the balance now follows the taps. cts-10 was stopped in global routing.

cts-11 rebuilt the base from placement on with the signal wire as before and the balance after
the taps. Setup after the tree read -0.044 ns on one endpoint, the best of any pass (cts-8:
-0.168), hold +0.128 ns slow and +0.100 ns fast, with 619 hold buffers. The skew was 0.525 ns
at the slow corner (0.339 fast), although 98.5% of the registers lay within 0.22 ns
(``reports/clock_cts.csv`` of that build): six ``lambda_q`` registers of ``u_solver`` stood
0.4 ns after the median on a leaf whose wire reaches 700 um. The balance had predicted each
move from the arrival at the unit's parent driver, which kept that wire's delay in the unit as
if it moved along; it now counts a unit's own delay from its input pin, and a register may
move up to 800 um as a gate may. On cts-11's database three rounds of the mended balance took
the latest register from 2.947 to 2.855 ns. cts-11 was stopped in global routing and the tree
stage run again (cts-12).

cts-12, the tree stage again at bb019ec on cts-11's placement:

.. list-table::
   :header-rows: 1

   * - figure, after the tree
     - cts-8 (route-5)
     - cts-11
     - cts-12
   * - setup (ns)
     - -0.168, 2 endpoints
     - -0.044, 1 endpoint
     - +0.003
   * - hold slow / fast (ns)
     - +0.032 / +0.064
     - +0.128 / +0.100
     - +0.104 / +0.100
   * - core_clk skew at the registers, slow / fast (ns)
     - 0.769 / 0.443
     - 0.525 / 0.339
     - 0.558 / 0.376
   * - the same without the six ``lambda_q`` registers, slow (ns)
     - n/j
     - n/j
     - 0.404
   * - SRAM lead, slow (ns)
     - 0.379
     - n/j
     - 0.439
   * - hold buffers
     - 1,040
     - 619
     - 610
   * - free sinks on ungated leaves near ``u_cfg``
     - 46
     - 33
     - 40

The six ``lambda_q`` registers did not move: no net of ``u_solver``'s tree with room lies
within 800 um of them, and they stay at 2.94 to 3.00 ns against a median of 2.55 ns. Five
``acc_p2_wdata`` registers follow at 2.84 ns. A trial on cts-12's database gave registers left
that late a new ``buf_8`` leaf beside them, fed from the tree net whose arrival suited: the
feeding wires ran 500 to 1,240 um and the latest register came out at 3.067 ns, so it was not
kept. The SRAM taps ran against the registers before the balance, and four of them stayed over
50 ps off their target, which leaves the lead at 0.439 ns rather than about 0.35.

route-6, global routing of cts-12: no overflow (34.2% of the resources, route-5 33.6%), setup
-0.455 ns on 25 endpoints after repair (route-5: -0.640 ns on 21), the lane's ``result`` and
``weight_top`` registers worst, and hold +0.100 ns after 151 buffers, where route-5 had left
-0.166 ns at ``u_acc_p2``'s ``A_DIN[30]``.

Detailed routing of route-6 took 35 minutes and ended with 0 violations. The first post-route
round's timing of the router's own wires, on the kit's extraction, before any repair:

.. list-table::
   :header-rows: 1

   * - figure, routed, before post-route repair
     - route-5
     - route-6
   * - setup, slow (ns)
     - -0.054
     - -0.002
   * - hold slow / typical / fast (ns)
     - -0.097 / n/j / n/j
     - +0.137 / +0.044 / -0.038
   * - slew / capacitance misses (flow limits)
     - n/j
     - 89 / 24
   * - core_clk skew at the registers, slow / fast (ns)
     - 0.715 / 0.315
     - 0.421 / 0.275
   * - SRAM lead, slow (ns)
     - n/j
     - 0.441

On the extraction the ``lambda_q`` registers are no longer the latest; the spread runs from
``u_acc``'s ``acc_p2_wdata[0]`` at 2.308 ns to ``u_cap_h1``'s read registers at 2.729 ns.
Register clock latency, estimated after the tree against the extraction (cts-12 against
route-6):

::

    clock     corner registers  skew est  skew ext    mean      p5     p95     min     max  (extracted minus estimated, ns)
    core_clk  slow        6193     0.558     0.421  -0.071  -0.135  +0.086  -0.329  +0.181

Endpoint slack against the extraction (``scripts/slack_correlation.py``,
``excerpts/slack-correlation.txt``):

::

    check  stage    endpoints  within    mean     p10     p50     p90  (stage minus routed, ns)
    setup  cts            200     30%  -0.093  -0.360  -0.110  +0.133
    setup  grt            200      8%  -0.334  -0.457  -0.346  -0.149
           routed   worst -0.002 ns, 200th +0.725 ns
    hold   cts            200     89%  +0.042  +0.000  +0.026  +0.103
    hold   grt            200    100%  +0.014  -0.000  +0.011  +0.032
           routed   worst -0.038 ns, 200th +0.115 ns

After the tree, setup is now within 0.1 ns for 30% of the 200 worst endpoints (route-5: 18%)
and hold for 89% (78%). Global routing stays 0.33 ns pessimistic for setup, as found above.
The post-route loop then started its first repair, with its margins of pass 5 (hold 0.2 ns):
it found 4,323 endpoints under that margin. The run that made route-6 was ended during that
round; the loop, the clean-up and the final stage ran again from route-6's database in the
next run (postroute-6, below).

Long leaves, tried and not kept
-------------------------------

The tree builder gave some leaves registers far apart: one leaf of ``u_solver``'s gate at
x = 1,382 um clocks seven ``lambda_q`` registers between x = 204 and 904 um, at a clock slew of
0.68 ns (estimated, 0.48 ns in cts-8), and 79 register clock pins of cts-9 are over the flow
SDC's 0.15 ns. The post-route stage mends such pins with a repeater for the farther half of the
leaf, which adds a buffer to those registers' clock. A trial on cts-9's database before its
balance split every leaf over a limit by a twin on its parent net, then balanced: at 0.15 ns it
split 38 leaves and left 6 pins over the limit, at 0.25 ns 12 leaves and 49 pins, and the skew
came out at 0.349 and 0.348 ns against 0.263 ns without the splits, because the far twin of
the ``lambda_q`` leaf hangs on a 1.1 mm wire from its parent and no net of ``u_solver``'s tree
lies near it. The splits were not kept.

Global-route correlation
------------------------

Global routing read setup 0.30 ns worse than route-5's extraction on the 200 worst endpoints
(8% within 0.1 ns). Timing route-5's global routes again on its own database reproduces the
flow's figure (-0.648 ns against -0.621), and on ``u_fft.vi_q[15]`` the clock arrivals agree
within 0.03 ns while every cell of the data path is slower, by 0.38 ns in all. The cause is the
capacitance of short nets. Total wire capacitance per net, from the global routes against the
extraction, both at the slow corner:

::

    extracted       nets  global route over extraction, median (p10, p90)
      0-5 fF      43,205  1.89 (1.10, 4.11)
     5-10 fF       7,917  1.19 (0.92, 1.57)
    10-20 fF       7,137  1.13 (0.91, 1.40)
    20-50 fF       8,074  1.06 (0.90, 1.31)
    50-100 fF      3,896  1.03 (0.86, 1.31)
     >100 fF       2,401  0.94 (0.80, 1.17)

Global routing counts at least a gcell's length of wire and its via stacks on a net that the
detailed router keeps within a few microns, and six nets in ten are of that kind. The per-layer
values cannot mend it without making long nets optimistic, which carry the paths that the
repair must see, and the global router's commands set no smaller gcell, so global-route slack
is read with this offset: a miss of up to 0.3 ns there on long logic paths is expected to pass once routed, as
route-5's -0.640 ns became -0.054 ns.

The same netlist timed on placement estimates instead (grt-place-1): route-6's global-route database
(``5_1_grt.odb``, whose netlist detailed routing keeps) was timed in a session of its own on the
project's RC with Steiner-tree estimates (``scripts/stage_slacks.tcl``, ``XPIC_PARASITICS=placement``)
and compared with route-6's extraction (``excerpts/slack-correlation.txt``):

::

    check  stage          endpoints  within    mean     p10     p50     p90  (stage minus routed, ns)
    setup  grt                  200      8%  -0.334  -0.457  -0.346  -0.149
    setup  grt-placement        200     58%  +0.069  -0.104  +0.066  +0.203
    hold   grt                  200    100%  +0.014  -0.000  +0.011  +0.032
    hold   grt-placement        200     86%  +0.044  +0.001  +0.028  +0.113

The Steiner estimate leaves out the short nets' gcell overhead and reads setup 0.07 ns
optimistic on average, within 0.1 ns for 58% of the 200 worst endpoints against 8%, while hold
loses 14 points. The flow's repair at global route still times the global routes; repairing
there on placement estimates, with a setup margin of about 0.1 ns for the optimistic tail, has
not been built or run.

Post-route loop and clean-up (postroute-6, fix-6)
-------------------------------------------------

``make gds NUM_CORES=8`` at 3088cdb ran the post-route loop from route-6's routed database, then
the clean-up and the final stage. Each round times its input on the kit's extraction at three
corners (``build/xpic/logs/5_4_round*.log``, ``5_5_fix*.log``; slack in ns, misses against the
flow SDC's limits):

::

    round      setup slow  hold typ  hold fast  slew/cap  hold endpoints  hold buffers  useful-skew buffers
    round 1      -0.002     +0.044    -0.038      89/24       4,323          3,960            8
    round 2      -0.129     +0.123    +0.034       89/9         125            131           15
    round 3      +0.034     +0.123    +0.009        0/5          57             58            6
    round 4      +0.155     +0.183    +0.039        2/2          13             13            3
    round 5      +0.189     +0.209    +0.074        0/3     (last round: timed, not repaired; missed)
    fix 1        +0.189     +0.209    +0.074        0/3     17 changes: 10 stale diodes, 3 clock drivers moved, 4 SRAM output buffers
    fix 2        +0.167     +0.166    +0.028        0/1     nothing to mend

The loop took 1 h 50 min, most of it in round 1, whose 3,960 hold buffers raised every endpoint
to the loop's hold margin of 0.2 ns at the fast corner. The final database holds 4,923 hold
buffers (``clock_final.txt``), 32 useful-skew buffers and 62 clock repeaters of the loop's clock
slew repair (``postroute_clock_twin_*``).

signoff-13: the sixth-pass base signed off
------------------------------------------

``make signoff NUM_CORES=8`` at 44bde4b, whose stage inputs are those of 3088cdb, found every
base stage up to date and ran the full sign-off on this database, with the lock beside the
checkout (``excerpts/signoff13-base.txt``):

.. code-block:: text

    SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    setup  +0.124 ns slow (soft_in_valid to u_soft_pipe.u_stage1_gate), +1.356 typ, +2.047 fast
    hold   +0.188 ns slow, +0.166 typ, +0.028 fast (u_convert.tap_data[47] to u_cap_v0.a_rdata[9]/SCD)
    electrical 0 misses; clock pins at most 119.02 ps at typical; IR 0.22% (VDD); 49.56 mW
    cells 77,752 placed, 1.1833 mm2; wire 6.017 m; own checks: failed: none

Against signoff-6 (the base of release 1.0): setup +0.124 against +0.229 ns, hold at the fast
corner +0.028 against +0.136 ns, 49.56 against 48.71 mW, wire 6.017 against 5.800 m. The
post-route stage's last round read setup +0.167 ns and hold +0.028 ns at the fast corner on
the same wires.

``signoff run signoff/xpic.toml --release -j 6`` at 3cc3727, which records these figures in
``runs/signoff.csv``, passed 30 checks on the same build, the lock and the record among them
(release-base-4).

Register skew on the final database
-----------------------------------

``clock_final.txt`` (make's final stage, the kit's extraction): core_clk skew 0.936 ns at the
slow corner and 0.599 ns at the fast, the same without the 25 registers behind useful-skew
buffers; signoff reports 0.995 ns. The 0.5th to 99th percentile of the 6,193 registers spans
2.356 to 2.893 ns. Against route-6's extraction before post-route repair (0.421 ns), the mean
latency moved by -0.008 ns, but 96 registers came out more than 0.2 ns later and 20 more than
0.4 ns (53 of ``u_capture``, 30 of ``u_solver``). The latest, ``u_capture``'s
``cap_h_wdata[7]`` at 3.275 ns (+0.696 ns), hangs below three ``postroute_clock_twin`` buffers
in a row under its leaf: each round's clock slew repair puts a repeater below a net that is
over the slew limit, and repeaters stack in later rounds. The skew goal of 0.35 ns is missed on
the final database; the tree after balancing (0.558 ns) and the routed tree before post-route
repair (0.421 ns) stand closer to it than the post-route stage leaves it. The SRAMs' clock pins
lead the registers' mean by 0.438 ns at the slow corner and 0.195 ns at the fast (16 pins,
spread 0.218 ns), and 40 free sinks stand on ungated leaves near ``u_cfg``.

Trial cts-13 and route-7: the post-route hold margin met before routing
-----------------------------------------------------------------------

postroute-6's first round put in 3,960 hold buffers to raise 4,323 endpoints to the loop's hold
margin of 0.2 ns at the fast corner, so post-route repair was no small clean-up. The hold
correlation above reads the tree's estimate +0.042 ns above the extraction on average (p90
+0.103 ns) and global routing's +0.014 ns (p90 +0.032 ns). Trial cts-13 ran the tree and
routing stages of 3088cdb again on cts-12's placement with ``HOLD_SLACK_MARGIN = 0.25`` (0.1 in
``flow/cts.mk``) given on make's command line, in a scratch build folder at 6 threads, and its
post-route loop at 4 threads; nothing of it is committed as a flow change.

.. code-block:: text

    stage                 cts-12 / route-6 (0.1 ns)        cts-13 / route-7 (0.25 ns)
    after the tree        setup +0.003, hold fast +0.100   setup -0.085, hold fast +0.236
                          610 hold cells (587 endpoints)   6,564 hold cells (7,296 endpoints)
    global route          setup -0.455, hold fast -0.009   setup -0.461, hold fast +0.204
                          761 hold cells in all            6,880 hold cells in all; 7.32 m of wire (6.97 m)
    routed, extracted     setup -0.002, hold fast -0.038   setup -0.018, hold fast +0.192
    endpoints under 0.2 ns of hold (fast): 4,284            1
    correlation within 0.1 ns, setup cts / grt: 30% / 8%   37% / 16%
                          hold cts / grt: 89% / 100%       94% / 100%

    post-route round      route-6's loop                   route-7's loop
    round 1               3,960 hold buffers; 89/24        27 hold buffers; 96 slew / 16 capacitance
    round 2               -0.129 / +0.034; 131 buffers     +0.095 / +0.051; 28 buffers
    round 3               +0.034 / +0.009; 58 buffers      +0.156 / +0.099; 13 buffers
    (setup slow / hold fast in ns at the round's start)

With the hold margin met before routing, the first post-route round found 27 endpoints under
its margin instead of 4,323, and the rounds that follow start from setup and hold that are
met. Hold cells are counted on the databases (cells named ``hold*``): after the tree the
resizer's own line in cts-13's log reads "Inserted 529 hold buffers" while its table's area
column rose 5.2% and the database holds 6,564, so the figure of 529 given here before was the
resizer's line and not the database's.

The trial went on in the same scratch folder, at 4 threads, with the flow files of 7d6d9d9
(postroute-7, fix-7, then ``signoff run signoff/xpic.toml`` as signoff-14):

.. code-block:: text

    postroute-7 (19:26 to 22:18, 4 threads)
      round 1   setup -0.018 / hold fast +0.192; 96 slew, 16 capacitance; 156 cells added, 95 resized
      round 2   +0.095 / +0.051; 28 hold buffers; 57 cells added
      round 3   +0.156 / +0.099; 13 hold buffers; 27 cells added
      round 4   +0.192 / +0.111; 3 hold buffers; 9 cells added
      round 5   +0.253 / +0.135; 0 slew, 2 capacitance (the flow SDC's limits); missed, last round
    fix-7       round 1: 3 SRAM outputs at 62.9 to 65.0 fF buffered at the pin, 2 drivers moved
                to their sinks, 1 dead clock buffer and 5 stale diodes removed (11 changes);
                round 2: setup +0.253, hold fast +0.130, nothing to mend
    final       6,951 hold cells (postroute-6's final: 4,923), 60 post-route clock repeaters (62)
                core_clk skew at the registers 0.789 ns slow, 0.427 ns fast (fix-6: 0.936, 0.599)
                SRAM clock lead 0.428 ns slow, 0.192 ns fast (fix-6: 0.438, 0.195)
    signoff-14  SIGNOFF FAIL xpic (not signed off): 29 passed; failed: record
                fail cell_area_um2: 1.2148e+06, recorded as 1.1833e+06 (within 2.37e+04)
                setup +0.253 ns slow, hold +0.130 ns fast, 49.963 mW, IR 0.218% on VDD,
                clock pins at most 125.74 ps at typical, 0 electrical misses, drc and lvs pass

signoff-14 passed every check of the design and layout; its one failure is the record check,
which compares the figures with ``runs/signoff.csv``, where signoff-13's database stands: the
trial's cell area is 2.7% larger, mostly the 2,028 hold cells more than the sixth pass. The
trial therefore trades a post-route loop of small rounds (its largest added 156 cells, against
3,960 hold buffers in postroute-6's first) and 0.129 ns more setup and 0.102 ns more hold at
sign-off for 2.7% of cell area and 0.4 mW. The register skew stays over 0.35 ns: the loop's
first round still put in 60 clock repeaters below leaves. The margin of 0.25 ns is not in the
flow: adopting it rebuilds the base from the tree at one fixed thread count (this trial ran its
tree and routing at 6 threads and its post-route stages at 4), and the ECO revision on it, and
a margin between 0.1 and 0.25 ns was not tried.

views-4: hand-off views of the sixth pass
-----------------------------------------

``make views NUM_CORES=2`` on signoff-13's database (fix-6) wrote every view in
``build/xpic/views``: an abstract of 2902.08 x 1319.22 um with 531 signal pins and the supplies
VDD and VSS, the GDS, the netlist, both SDCs, the kit's extraction at three corners, and 780 arc
sets in each of the slow, typical and fast models, each written in a session of its own with
that corner's libraries alone. The models' sessions found 596 drivers without parasitics and
none partly annotated: 574 dummy clock loads (``clkload*``), the reserved inputs
``cfg_in_data[27:24]``, and 18 buffers that drive nothing, read from the database after the run:
15 clock buffers of the tree and 2 of its delay buffers (``clkbuf_leaf_27_core_clk_regs``,
``clkbuf_5_0_0_u_solver.gclk``, ``delaybuf_16_core_clk`` among them), whose sinks the post-route
loop's clock repeaters took over, and the long-wire buffer ``max_length39632``. The clean-up's
removal of dead clock buffers (``flow/postroute_fix.tcl``) looks only at the loop's own
``postroute_*`` repeaters, so these stay in the signed-off base; they load their input nets,
which are timed, and switch with the clock.

signoff-15: make signoff in a fresh clone
-----------------------------------------

``make signoff NUM_CORES=8`` in a fresh clone of 7a21e3a, into which the base's build folder
(signoff-13's stages, whose inputs' content is that commit's) was copied, and beside which the
lock was laid, both beside the clone and beside its patched copy
(``excerpts/signoff15-clone.txt``). No base stage was rebuilt, since every stage's inputs had
the content that built it. The ECO was built from an empty folder: synthesis of the patched
copy, the patch, its stage, four repair rounds, the final stage, the proof and its sign-off.
The run took 1 hour 38 minutes.

.. code-block:: text

    base: SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
          figures equal to signoff-13's rows of runs/signoff.csv (the clone's copy unchanged after --record)
    ECO:  patch 299 logic cells, stage 388 cells added (15 diodes), rounds: repaired, repaired, repaired, missed
          SIGNOFF PASS xpic-eco: 30 passed; eco_cells_added_moved 382, setup +0.125 ns, hold +0.026 ns
          6_final.odb byte-identical to floor-15's; 6_final.gds of the same size, differing in 2,424 bytes
          from offset 18 on (the stream's header and structure records hold their write dates; no
          layout comparison was run)
    own checks: failed: none (base and ECO)
    make signoff: failed: none

``make signoff`` at 7a21e3a therefore passes in both parts. The base's stages were not rebuilt
from an empty folder: a clean checkout with an empty build folder has not been signed off at
the sixth pass's flow.

fix-8 and signoff-17: dead buffers and drivers over 300 fF
----------------------------------------------------------

The clean-up stage (``flow/postroute_fix.tcl``) now removes every buffer or inverter whose
output net has nothing but diodes on it, with those diodes, whatever its name, and mends each
driver over the post-route stages' limit of 300 fF at the slow corner: a long wire to one load
gets a repeater of the driver's cell at the middle of the driver-to-load distance
(``flow/repeater.tcl``), and a clock net of several sinks a twin on its parent for its farther
half (``flow/clock_split.tcl``). fix-6's last timing had left ``max_length39628``, a buf_16 on
the 1,207 um clock wire to the solver's ``lambda_q`` registers, at 322 fF; a buffer at its
output would have kept that wire's load. A trial in a scratch copy of the build folder at
8 threads gave the same rounds as the working build below, whose clean-up databases are byte
for byte those of the trial.

``make signoff NUM_CORES=8`` at d5481dd in the working checkout rebuilt the clean-up (fix-8)
and the final stage from postroute-6's loop output, whose stage inputs did not change, then
signed the base off (signoff-17, ``excerpts/signoff17-base.txt``):

::

    round      setup slow  hold typ  hold fast  slew/cap  changes
    fix 1        +0.189     +0.209    +0.074      0/3     43: 23 dead buffers removed (18 of the tree and its
                                                          delay and long-wire buffers, 2 fanout buffers that
                                                          drove only diodes, 3 that drove only those), 10 stale
                                                          diodes, 3 clock drivers moved, 2 wire repeaters
                                                          (max_length39628 at 1,207 um, postroute_clock_twin_48
                                                          at 627 um), 1 clock twin (postroute_clock_twin_51),
                                                          4 SRAM output buffers
    fix 2        +0.160     +0.170    +0.032      0/0     clean (fix-6's second round: 0/1, missed)

.. code-block:: text

    SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    setup  +0.118 ns slow (soft_in_valid to u_soft_pipe.u_stage1_gate), +1.352 typ, +2.044 fast
    hold   +0.189 ns slow, +0.170 typ, +0.032 fast (u_convert.tap_data[47] to u_cap_v0.a_rdata[9]/SCD)
    electrical 0 misses; clock pins at most 118.04 ps at typical; IR 0.22% (VDD); 49.30 mW
    cells 77,725 placed, 1.1824 mm2; wire 6.014 m; own checks: failed: none

Against signoff-13: setup +0.118 against +0.124 ns, hold at the fast corner +0.032 against
+0.028 ns, 49.30 against 49.56 mW (clock power 17.32 against 17.58 mW: the 21 clock buffers,
all buf_16, that switched with the clock and drove nothing), 27 cells fewer. The post-route stage now
ends on a clean timing of its own final wires, with no driver over 300 fF on the kit's
extraction at any corner. Skew does not change: 0.937 ns slow and 0.601 ns fast on the final
database (``clock_final.txt``), SRAM lead 0.436 ns slow and 0.193 ns fast.

The ECO's first repair round on fix-8's database then put wire repeaters on four nets, three
of them driven by logic cells of the ECO at their largest size; the repeater was a copy of the
driver with every input on the driver's output net, which keeps the function only for a
buffer. That round was stopped, and from 0eba8d9 the repeater copies the driver only where it
is a buffer and is a ``sg13g2_buf_8`` otherwise. ``make signoff NUM_CORES=8`` at 0eba8d9 in the
working checkout (signoff-19) rebuilt the clean-up and final stages again, whose inputs changed,
to databases byte for byte those of fix-8 (both of fix-8's repeaters are on buffers).

signoff-16 and signoff-18: make signoff from an empty build folder
------------------------------------------------------------------

signoff-16 ran ``make signoff NUM_CORES=8`` in a clean clone of 789cbc6 with an empty build
folder and was stopped by hand in the routing stage when d5481dd changed the clean-up. Its
synthesis netlist, floorplan, placement and tree databases are byte for byte the working
build's; its global-route database holds the same cells at the same places, the same nets and
pins, and writes the same route guides, but differs in its bytes (a list of object numbers two
entries longer, read at the first differing byte; not traced further).

signoff-18 runs ``make signoff NUM_CORES=8`` in a clean clone of d5481dd with an empty build folder
and the lock laid beside the clone and beside its patched copy. Its synthesis, floorplan,
placement and tree databases and its route guides are byte for byte the working build's, its
global-route database again differs in its bytes, and its detailed-routing database
(``5_2_route.odb``) is byte for byte route-6's.

views-5 and views-eco-3
-----------------------

``make views NUM_CORES=2`` on signoff-19's database (fix-8) and ``make views
BUILD_DIR=build/xpic-eco NUM_CORES=2`` on floor-16's wrote every hand-off view of both: the
abstract of 2902.08 x 1319.22 um with 531 signal pins and VDD and VSS, and 780 arc sets in each
of the slow, typical and fast models, each written in a session of its own. Each model's session
found 578 drivers without parasitics and none partly annotated, where views-4 found 596: the 18
buffers that drove nothing are gone, and the 578 are the 574 dummy clock loads and the four
reserved inputs.

signoff-18's base part: the clone's post-route rounds, clean-up and final stage gave databases
byte for byte the working build's (``5_4_loop.odb``, ``5_route.odb``, ``6_final.odb``; the GDS
differs from byte 18 on, where the stream's header holds its write date, and no layout
comparison was run), and its full sign-off passed with the locked limits compared
(``excerpts/signoff18-clone.txt``):

.. code-block:: text

    SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    setup +0.118 ns slow, hold +0.032 ns fast, 49.30 mW: signoff-17's figures, written again to the
    clone's runs/signoff.csv by --record
    own checks: failed: none

From an empty build folder, about four hours passed from the start to the base's own checks, at
8 threads beside the working build's runs. ``make signoff`` at d5481dd thus gives SIGNOFF PASS
for ``signoff/xpic.toml`` from a clean checkout, with the own checks passing. The commits after
d5481dd change the flow only in 0eba8d9 (the repeater's cell, whose clean-up databases are the
same bytes, signoff-19) and 53dc158 (when the ECO's layout is redone). The clone's ECO part
laid the ECO out on that base database to a stage database byte for byte floor-16's, and its
first repair round then put d5481dd's wire repeaters in: copies of the drivers, among them a
``sg13g2_nor2_2``, a ``sg13g2_o21ai_1`` and a ``sg13g2_a21oi_2`` with every input on the
driver's output net, which invert, where floor-16 at 0eba8d9 has ``sg13g2_buf_8``. That ECO
part was stopped by hand in its repair rounds; it is not a result, and the ECO's ``make
signoff`` from an empty folder stands on signoff-15 (release 1.1's flow) and on floor-16's
rebuild from the patch on.

signoff-20: make signoff on a new build machine
-----------------------------------------------

signoff-20 ran ``make signoff NUM_CORES=8`` in a clean clone of 8371543 with an empty build
folder, on a build machine laid anew (Debian 13.6), with the lock laid beside the clone and its
patched copy. Every base stage input of 8371543 is that of 0eba8d9. The earlier machine's
databases were not at hand, so the figures are compared, not the bytes: the routed database
timed as route-6 (setup -0.002 ns slow, hold -0.038 ns fast, 89 slew and 24 capacitance misses
before the first round), the five loop rounds put in postroute-6's 3,960, 131, 58 and 13 hold
buffers, the clean-up ended clean at fix-8's +0.160 and +0.032 ns, and the final database reads
skew 0.937 ns slow and 0.601 ns fast and SRAM lead 0.436 and 0.193 ns, as fix-8. Its sign-off
(SIGNOFF PASS xpic, 29 passed, lock compared) gives each of signoff-17's 94 figures again but
the simulator's run time; the own checks passed. Synthesis to the end of the routing stage took
53 minutes at 8 threads, beside the CI runs of this machine.

postroute-8, fix-9 and signoff-21: the loop repairs hold to 0.1 ns
------------------------------------------------------------------

The tree and global-route stages repair hold to 0.1 ns at the fast corner (``flow/cts.mk``), and
the post-route loop repaired it to 0.2 ns, so its first round put in 3,960 hold buffers for the
4,323 endpoints between the routed database's -0.038 ns and 0.2 ns: a second hold repair, not a
clean-up of what routing moved. Trial cts-13 had raised the stages before routing to 0.25 ns at
2.7% more cell area. From eeb59da the loop repairs hold to the same 0.1 ns as the stages before
it (``flow/postroute.tcl``), and a round still counts a corner under 0.01 ns as a miss.

signoff-21 ran ``make signoff NUM_CORES=8`` in a clean clone at 7ee5638, whose tree is that of
eeb59da, with signoff-20's build folder copied in after its routing stage (whose inputs are the
same), and the lock laid beside it; make rebuilt the loop (postroute-8), the clean-up (fix-9),
the final stage and both sign-offs. In the loop, against signoff-20's rounds (postroute-6's):

::

    round   setup slow / hold fast at its start   hold buffers   cells added   0.2 ns loop (postroute-6)
    1         -0.002 / -0.038   89 slew, 24 cap        78            189         3,960 hold, 4,071 added
    2         +0.045 / -0.045    3 slew,  2 cap        51             82           131 hold,   222 added
    3         +0.147 / +0.064    0 slew,  1 cap         8             15            58 hold,    76 added
    4         +0.151 / +0.026    0 slew,  1 cap         3              7            13 hold,    24 added
    5         +0.149 / +0.019    0 slew,  1 cap      missed (last round)      missed: +0.189 / +0.074, 3 cap
    fix 1     37 changes: 23 dead buffers (20 that drove nothing, 3 behind them), 5 stale diodes, 3 clock
              drivers moved, 1 wire repeater (max_length39628, 1,207 um), 4 SRAM output buffers, 1 buffer
              moved beside an SRAM pin
    fix 2     +0.232 / +0.014    0 slew,  0 cap      clean      (fix-8: +0.160 / +0.032, clean)

The first round found 80 endpoints under the margin where postroute-6 found 4,323. Round 2's
new wires took one endpoint 0.145 ns below what round 1 had repaired, which the 0.2 ns margin
would have covered; it cost 51 buffers in the next round. The loop still ran its five rounds and
ended missed on one capacitance miss to the flow SDC's limit, which the clean-up's wire repeater
mends as in fix-8.

.. code-block:: text

    signoff-21 (base)  SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    setup  +0.187 ns slow (soft_in_valid to u_soft_pipe.u_stage1_gate), +1.401 typ, +2.075 fast
    hold   +0.187 ns slow, +0.097 typ, +0.014 fast (u_solver.g_lane[0].u_lane.w1_data[6] to u_solver.wt1_wdata[6])
    electrical 0 misses; clock pins at most 116.24 ps at typical; IR 0.22% (VDD); 47.25 mW
    cells 73,510 placed, 1.1143 mm2, utilization 59.0%; wire 5.819 m; own checks: failed: none
    clock report: 901 hold buffers (4,923); skew 0.804 ns slow, 0.490 ns fast (0.937, 0.601);
                  SRAM lead 0.436 ns slow, 0.193 ns fast (the same)

Against signoff-17 (signoff-20): 4,215 cells and 5.8% of cell area fewer, 2.05 mW less (49.30),
setup +0.187 against +0.118 ns, and hold at the fast corner +0.014 against +0.032 ns, where the
worst endpoint is now a lane output register into the solver's weight write register. The
register skew falls with the fewer buffers below the leaves but stays over 0.35 ns: the loop's
clock repairs still stack repeaters below leaves. The sign-off's ``--record`` wrote these
figures to ``runs/signoff.csv``.

views-6 and views-eco-4
-----------------------

``make views NUM_CORES=4`` on signoff-21's database (fix-9) and ``make views
BUILD_DIR=build/xpic-eco NUM_CORES=4`` on floor-17's, side by side, wrote every hand-off view of
both: the abstract of 2902.08 x 1319.22 um with 531 signal pins and VDD and VSS, and 780 arc
sets in each of the slow, typical and fast models, each written in a session of its own with
that corner's libraries alone. Each model's session found 578 drivers without parasitics (the
574 dummy clock loads and the four reserved inputs) and none partly annotated, as views-5. The
models hold their own corner's delays: the first entry of ``tap_valid``'s rising clock-to-output
table reads 4.276 ns slow, 2.712 ns typical and 1.843 ns fast in the base's models.
