Runs
====

Every run is the full design at ``LANES`` = 1 on 8 threads. Slack is setup at the slow corner in
mode ``func``; "n/j" means the stage did not judge the figure.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2, cells)
     - record
   * - synth-lanes
     - synthesis at 1, 2 and 3 lanes
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - 647,488 logic (1 lane)
     - ``synth-lanes.rst``
   * - place-1
     - global placement, repair_design
     - -1.73
     - -258
     - n/j
     - n/j
     - n/j
     - 0.726 mm2 cells with scan flops
     - ``place-timing.rst``
   * - place-2
     - global placement, repair_design
     - -0.34
     - -2.17
     - n/j
     - n/j
     - n/j
     - n/j
     - ``place-timing.rst``
   * - place-3
     - global placement, repair_design
     - -0.37
     - -4.33
     - n/j
     - n/j
     - n/j
     - 0.779 mm2 cells, 54% of the core
     - ``place-timing.rst``
   * - place-4
     - global placement, repair_design
     - -1.11
     - -18.6
     - n/j
     - n/j
     - n/j
     - n/j
     - ``place-timing.rst``
   * - place-5
     - global placement, repair_design
     - -0.29
     - -0.30
     - n/j
     - n/j
     - n/j
     - 1.911 mm2 with macros, 53% of the core
     - ``place-timing.rst``
   * - cts-1
     - clock tree, repair (sign-off SDC, placement parasitics)
     - -1.07
     - -2.63
     - +0.030
     - n/j
     - n/j
     - n/j
     - ``cts-1.rst``
   * - cts-2
     - clock tree of the second pass (sign-off SDC, placement parasitics)
     - -1.30
     - -33.9
     - +0.031
     - n/j
     - n/j
     - n/j
     - ``cts-1.rst``
   * - place-6
     - global placement, repair_design
     - -1.68
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - ``pass-2.rst``
   * - place-7
     - global placement, repair_design (frozen RTL)
     - -0.46
     - -2.01
     - n/j
     - n/j
     - n/j
     - 1.928 mm2 with macros, 54% of the core
     - ``pass-2.rst``
   * - cts-3
     - clock tree with balanced levels, repair (sign-off SDC, placement parasitics)
     - -0.38
     - n/j
     - +0.029
     - n/j
     - n/j
     - n/j
     - ``pass-2.rst``
   * - cts-4
     - clock tree, repair (sign-off SDC, placement parasitics)
     - -0.005
     - -0.005
     - +0.022
     - n/j
     - n/j
     - n/j
     - ``pass-2.rst``
   * - route-1
     - global route of cts-4, incremental route stopped (GRT-0232)
     - -0.38 (global route)
     - n/j
     - n/j
     - 45
     - n/j
     - n/j
     - ``pass-2.rst``
   * - route-2
     - global and detailed route of cts-4
     - -1.43 (extracted)
     - -23.1
     - -0.18
     - 0
     - 0 (router)
     - n/j
     - ``pass-2.rst``
   * - eco-1
     - one ECO round on route-2, final report
     - -0.78
     - -6.02
     - +0.018
     - 0
     - 0 (router)
     - n/j
     - ``pass-2.rst``
   * - signoff-1
     - full signoff run on eco-1
     - -1.25
     - -20.15
     - -0.004
     - 0
     - not finished
     - n/j
     - ``excerpts/signoff1-report.txt``
   * - eco-2
     - two ECO rounds on route-2, final report
     - -0.216
     - -0.70
     - +0.002
     - 0
     - 0 (router)
     - n/j
     - ``pass-2.rst``
   * - signoff-2
     - signoff run on eco-2, every check but drc
     - -0.73
     - -10.24
     - -0.0003
     - 0
     - not run
     - n/j
     - ``excerpts/signoff2-report.txt``
   * - place-8
     - global placement of the third pass (word-by-word register arrays)
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - 51.6% utilization with macros
     - ``pass-3.rst``
   * - cts-5
     - tree and its repair, placement estimates
     - +0.002
     - 0
     - +0.030
     - n/j
     - n/j
     - n/j
     - ``pass-3.rst``
   * - route-3
     - global and detailed route, timed on the sign-off extraction
     - -1.450
     - -19.7
     - -0.073 slow, -0.052 fast
     - 0
     - 0 (router)
     - n/j
     - ``pass-3.rst``
   * - eco-3
     - two ECO rounds on route-3, on the sign-off extraction
     - +0.107 before the second round's routing
     - 0
     - +0.030
     - 0
     - 0 (router)
     - n/j
     - ``excerpts/eco3-summary.txt``
   * - signoff-3
     - full signoff run on eco-3, every check
     - -0.090
     - -0.276
     - -0.097
     - 0
     - 0
     - 1,064,641 um2 cells, 69,524 placed cells
     - ``excerpts/signoff3-report.txt``
   * - views-1
     - ``make views`` on the final database of eco-3, 3 threads
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - ``views-1.rst``
   * - eco-floor
     - synthesis of the determinant floor patch, benches on the patched copy
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - 46,644 logic cells, 59 more than the base synthesis
     - ``eco-floor.rst``
   * - rc-fit
     - per-layer and per-cut RC fitted to route-3's sign-off extraction (``scripts/derive_rc.py``)
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - 45,439 nets; capacitance 0.79 / 0.98 / 1.28 of extracted (p10 / p50 / p90)
     - ``pass-4.rst``
   * - cts-6
     - tree and its repair on the fitted RC, placement estimates
     - +0.097
     - 0
     - +0.121 slow, +0.099 fast
     - n/j
     - n/j
     - 938 hold buffers; skew 0.659 ns slow
     - ``pass-4.rst``
   * - route-4
     - global and detailed route; timed on the sign-off extraction
     - -0.736 (2 endpoints)
     - -1.344
     - -0.034 fast
     - 0
     - 0 (router)
     - 23 slew, 120 capacitance misses
     - ``pass-4.rst``
   * - correlation-4
     - 200 worst setup and hold endpoints, tree and global route against route-4
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - global route: setup 50%, hold 100% within 0.1 ns
     - ``excerpts/slack-correlation.txt``
   * - postroute-4
     - post-route repair, one repairing round and its timing
     - -0.892 (68 endpoints)
     - -23.4
     - -0.070 fast
     - 0
     - 0 (router)
     - 0 slew, 37 capacitance misses; 533 cells added
     - ``pass-4.rst``
   * - cts-b
     - tree with skew balancing and the registered ready inputs, stopped in detailed routing
     - -0.782 (tree), -1.425 (global route)
     - -3.269 (tree)
     - +0.098
     - 0
     - n/j
     - skew 0.338 ns slow
     - ``pass-4.rst``
   * - signoff-4
     - full signoff run on postroute-4, every check
     - -0.703
     - -12.35
     - -0.070 fast
     - 0
     - 0
     - 1,091,920 um2 cells; 47.4 mW
     - ``excerpts/signoff4-report.txt``
   * - cts-7
     - tree of the fifth pass (RTL after freeze), twins for fanout over 8 after the tree
     - -0.764
     - n/j
     - +0.130 slow, +0.070 fast
     - n/j
     - n/j
     - 156 rebuffer cells, 7 rows up to 38; 967 hold buffers
     - ``pass-5.rst``
   * - cts-7a
     - cts-7 with data slew bound 0.75 ns and no buffering in timing repair
     - -0.260
     - -0.516
     - +0.032 slow, +0.064 fast
     - n/j
     - n/j
     - 1,040 hold buffers
     - ``pass-5.rst``
   * - cts-7b
     - cts-7 with data slew bound 0.75 ns and rebuffer rows removed
     - -0.170
     - -0.257
     - +0.032 slow, +0.064 fast
     - n/j
     - n/j
     - 90 rebuffer cells removed
     - ``pass-5.rst``
   * - cts-8
     - tree as committed (both changes)
     - -0.168
     - -0.253
     - +0.032 slow, +0.064 fast
     - n/j
     - n/j
     - skew 0.769 ns slow, SRAM lead 0.379 ns, 1,040 hold buffers
     - ``pass-5.rst``
   * - carry-select
     - cts-8 with carry selects in the lane's two wide sums (RTL trial, not kept)
     - -0.126
     - n/j
     - +0.128 slow, +0.070 fast
     - n/j
     - n/j
     - same depth after ABC
     - ``pass-5.rst``
   * - route-5
     - global and detailed routing of cts-8
     - -0.640 (global route); -0.054 extracted
     - n/j
     - -0.166 slow (global route); -0.097 extracted
     - 0
     - 0
     - DR 645 s
     - ``pass-5.rst``
   * - postroute-5a
     - post-route repair, first version, stopped in round 2
     - -1.008 (round 2)
     - -25.55
     - -0.016 fast (round 2)
     - 0
     - n/j
     - 542 cells added in round 1
     - ``pass-5.rst``
   * - postroute-5b
     - post-route repair without delay-cell buffers, clock slew by repeaters, stopped in round 2
     - -0.146 (round 2)
     - -0.226
     - -0.079 fast (round 2)
     - 0
     - n/j
     - 176 cells added in round 1
     - ``pass-5.rst``
   * - postroute-5c
     - post-route repair as committed at 03094a0, five rounds
     - -0.028 (round 5)
     - -0.061
     - -0.063 fast, -0.011 typ (round 5)
     - 0
     - 0
     - 4,137 cells added over four repairs; skew 1.184 ns slow on the final database
     - ``pass-5.rst``
   * - signoff-5
     - full signoff run on postroute-5c, every check
     - -0.028
     - -0.061
     - -0.063 fast, -0.011 typ
     - 0
     - 0
     - 1,188,600 um2 cells; 48.9 mW; IR 0.26%
     - ``pass-5.rst``
   * - fix-1
     - post-route clean-up on postroute-5c's database, without the SRAM outputs; slack,
       clocks and electrical signed off on it with ``--only``
     - +0.229
     - 0
     - +0.136 fast
     - 0
     - 0
     - 4 clock buffers and 3 diodes removed, 1 repeater moved; 64.43 fF output left open
     - ``pass-5.rst``
   * - fix-2
     - post-route clean-up as committed at e3770a7, on postroute-5c's database
     - +0.229
     - 0
     - +0.136 fast, +0.291 typ
     - 0
     - 0
     - as fix-1, and 2 buffers moved, 5 buffers and 5 diodes added at SRAM outputs
     - ``pass-5.rst``
   * - signoff-6
     - full signoff run on fix-2, every check; SIGNOFF PASS
     - +0.229
     - 0
     - +0.136 fast
     - 0
     - 0
     - 1,188,470 um2 cells; 48.71 mW; IR 0.26%
     - ``pass-5.rst``
   * - views-2
     - hand-off views of the fifth pass's final database
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - 780 arc sets in each timing model
     - ``pass-5.rst``
   * - signoff-7
     - ``make signoff`` from a clean clone of 9d85d5a, synthesis to GDS and the full sign-off;
       every database byte-identical to fix-2's build; SIGNOFF PASS
     - +0.229
     - 0
     - +0.136 fast
     - 0
     - 0
     - as signoff-6
     - ``pass-5.rst``
   * - release-base
     - ``signoff run signoff/xpic.toml --release`` on signoff-7's build; SIGNOFF PASS, 30 checks
     - +0.229
     - 0
     - +0.136 fast
     - 0
     - 0
     - figures equal to ``runs/signoff.csv``
     - ``pass-5.rst``
   * - views-3
     - hand-off views of the signed-off final database (fix-2)
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - 780 arc sets in each timing model
     - ``pass-5.rst``
   * - floor-1
     - layout ECO of the determinant floor on a stand-in for the fifth pass's final database (its
       clock tree database, routed without repair)
     - -7.253 (lane numerator registers; -2.094 before)
     - n/j
     - +0.080 fast (``u_cfg``)
     - n/j
     - 0
     - 391 cells added (22 diodes), 0 moved, 227 removed
     - ``eco-floor.rst``
   * - floor-2
     - layout ECO of the determinant floor on the fifth pass's routed database before post-route repair
     - -5.021 (lane numerator registers; +0.281 before)
     - n/j
     - +0.038 fast
     - n/j
     - 0
     - 390 cells added (21 diodes), 0 moved, 239 removed
     - ``eco-floor.rst``
   * - floor-3
     - layout ECO of the determinant floor on the fifth pass's final database
     - -4.750 (lane numerator registers; +0.368 before)
     - n/j
     - n/j
     - n/j
     - 0
     - 396 cells added (27 diodes), 0 moved, 242 removed; proved equal
     - ``eco-floor.rst``
   * - floor-4
     - layout ECO with timing repair inside the stage, on the fifth pass's final database before
       the clean-up
     - -0.955 (``u_cfg``); ``shift`` -0.551, ``chain2`` -0.070
     - n/j
     - n/j
     - n/j
     - 0
     - 392 cells added by sign-off's frozen count, 0 moved; proved equal; chains flushed
     - ``eco-floor.rst``
   * - floor-5
     - the same stage on the signed-off base, with the ECO's own antenna diodes
     - -0.980
     - -4.591
     - +0.136 fast
     - n/j
     - 0
     - 406 cells added (14 diodes); a clean-up trial read -1.400 after two rounds, not kept
     - ``eco-floor.rst``
   * - floor-6
     - the stage with the write multiplexers and one ECO repair round, on the base's routed database before its post-route repair (a trial)
     - -0.056 (a base path)
     - -0.056
     - -0.096 slow (base paths)
     - n/j
     - 0
     - 389 cells added (21 diodes), then 3 and 1 diode in the round; no ECO path short at the slow corner
     - ``eco-floor.rst``
   * - signoff-8
     - make signoff of the base from a clean clone (ab83677 built, 9c822d4 signed off)
     - +0.229
     - 0
     - +0.136 fast
     - 0
     - 0
     - SIGNOFF PASS, 28 checks (lock N/A in the clone), own checks pass; figures equal signoff-6's
     - ``excerpts/signoff8-base.txt``
   * - floor-7
     - the ECO of 9c822d4 on signoff-8's base, one repair round, then stopped
     - -0.418
     - -0.816
     - +0.136 fast
     - n/j
     - 0
     - 384 cells added by the stage (14 diodes), round 1: 2 buffers, 9 cells sized
     - ``eco-floor.rst``
   * - floor-8
     - the ECO of ba1cf51 on signoff-8's base, two repair rounds timed
     - -0.167
     - -1.056
     - +0.136 fast
     - n/j
     - 0
     - 380 cells added by the stage (17 diodes), round 1: 4 cells added; worst on the base's ``run_config_shadow_q``
     - ``eco-floor.rst``

   * - signoff-9
     - make signoff of the base at 46b3462 in signoff-8's clone, lock beside it
     - +0.229
     - 0
     - +0.136 fast
     - 0
     - 0
     - SIGNOFF PASS, 29 checks, lock compared; own checks pass
     - ``excerpts/signoff9-base.txt``
   * - release-base-2
     - ``signoff run signoff/xpic.toml --release`` on signoff-9's build
     - +0.229
     - 0
     - +0.136 fast
     - 0
     - 0
     - SIGNOFF PASS, 30 checks, record compared
     - ``excerpts/signoff9-base.txt``
   * - floor-9
     - the ECO of 46b3462 on signoff-8's base, three repair rounds, full sign-off
     - +0.076
     - 0
     - +0.136 fast
     - n/j
     - 0
     - SIGNOFF FAIL: 28 passed; electrical (21 drivers over the fanout limit) and record failed; 384 cells added, 0 moved
     - ``eco-floor.rst``, ``excerpts/floor9-eco.txt``
   * - signoff-10
     - make signoff of the base at b0e9113 in the same clone
     - +0.229
     - 0
     - +0.136 fast
     - 0
     - 0
     - SIGNOFF PASS, 29 checks, lock compared; own checks pass
     - ``eco-floor.rst``
   * - floor-10
     - the ECO of b0e9113 beside signoff-10, stopped in round 2
     - -0.026
     - -0.026
     - n/j
     - n/j
     - 0
     - 416 cells added by the stage (20 diodes); the patch's loads on the shift copies slowed chain2[23]; 3 scan-enable nets over the fanout limit
     - ``eco-floor.rst``
   * - signoff-11
     - make signoff of the base at 801aba5 in the same clone
     - +0.229
     - 0
     - +0.136 fast
     - 0
     - 0
     - SIGNOFF PASS, 29 checks, lock compared; own checks pass
     - ``eco-floor.rst``
   * - floor-11
     - the ECO of 801aba5 beside signoff-11, stopped in round 1
     - -0.353
     - -5.174
     - n/j
     - n/j
     - 0
     - 417 cells added by the stage (19 diodes); no fanout miss; the register buffers loaded shift[3]'s output
     - ``eco-floor.rst``
   * - signoff-12
     - make signoff of the base at 337c7ed in the same clone
     - +0.229
     - 0
     - +0.136 fast
     - 0
     - 0
     - SIGNOFF PASS, 29 checks, lock compared; own checks pass
     - ``excerpts/signoff12-base.txt``
   * - floor-12
     - the ECO of 337c7ed beside signoff-12: stage, four repair rounds, full sign-off
     - +0.084
     - 0
     - +0.136 fast
     - n/j
     - 0
     - SIGNOFF PASS, 29 checks; 398 cells added, 0 moved (goal 400); 1,192,801 um2 cells; 48.867 mW; own checks pass
     - ``eco-floor.rst``, ``excerpts/floor12-eco.txt``
   * - views-eco-1
     - make views of floor-12's database (``BUILD_DIR=build/xpic-eco``)
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - 780 arc sets in each timing model; own check passes
     - ``eco-floor.rst``
   * - release-base-3
     - ``signoff run signoff/xpic.toml --release`` on signoff-12's build
     - +0.229
     - 0
     - +0.136 fast
     - 0
     - 0
     - SIGNOFF PASS, 30 checks, record compared
     - ``excerpts/signoff12-base.txt``
   * - release-eco-1
     - ``signoff run signoff/xpic_eco.toml --release`` on floor-12's build, from the patched copy at d3bf3d4
     - +0.084
     - 0
     - +0.136 fast
     - n/j
     - 0
     - SIGNOFF PASS, 31 checks, lock and record compared
     - ``excerpts/floor12-eco.txt``
   * - cts-9
     - trial: the tree stage of the sixth pass's flow (first version) on route-5's global placement, then global routing
     - -0.134
     - -0.202
     - +0.184 slow, +0.073 fast
     - 0 (global route; -0.718 ns there)
     - n/j
     - skew 0.295 ns slow, 0.214 fast; 674 hold buffers
     - ``pass-6.rst``
   * - cts-10
     - the sixth pass from placement on, first version; stopped in global routing
     - -0.406
     - -1.601
     - +0.111 slow, +0.097 fast
     - n/j
     - n/j
     - skew 0.413 ns slow; 726 hold buffers
     - ``pass-6.rst``
   * - cts-11
     - the sixth pass at fd22757 from placement on (signal wire as before, balance after the SRAM taps); stopped in global routing
     - -0.044
     - -0.044
     - +0.128 slow, +0.100 fast
     - n/j
     - n/j
     - skew 0.525 ns slow, 0.339 fast (98.5% of registers within 0.22 ns); 619 hold buffers
     - ``pass-6.rst``
   * - cts-12
     - the sixth pass's tree at bb019ec, on cts-11's placement; then global and detailed routing (route-6)
     - +0.003
     - 0
     - +0.104 slow, +0.100 fast
     - see route-6
     - n/j
     - skew 0.558 ns slow, 0.376 fast; 0.404 ns without six ``lambda_q`` registers; SRAM lead 0.439 ns; 610 hold buffers
     - ``pass-6.rst``
   * - route-6
     - global and detailed routing of cts-12, timed on the first post-route round's extraction; the loop then stopped with the session
     - -0.002
     - -0.002
     - +0.137 slow, +0.044 typ, -0.038 fast
     - 0
     - 0 (detailed routing)
     - skew 0.421 ns slow, 0.275 fast on the extraction; 89 slew and 24 capacitance misses to the flow's limits
     - ``pass-6.rst``
   * - postroute-6
     - the post-route loop of 3088cdb from route-6's database, five rounds
     - +0.189
     - 0
     - +0.074 fast
     - n/j
     - 0
     - 4,162 hold buffers in four repairing rounds (3,960 in round 1); last round missed on 3 capacitance misses to the flow SDC
     - ``pass-6.rst``
   * - fix-6
     - the clean-up after postroute-6, two rounds, and the final stage
     - +0.167
     - 0
     - +0.028 fast
     - n/j
     - 0
     - 17 changes; skew 0.936 ns slow, 0.599 fast on the final database; 62 loop clock repeaters
     - ``pass-6.rst``
   * - signoff-13
     - make signoff of the sixth-pass base at 44bde4b (stage inputs of 3088cdb)
     - +0.124
     - 0
     - +0.028 fast
     - 0
     - 0
     - SIGNOFF PASS, 29 checks, lock compared; 77,752 cells, 1.1833 mm2; 49.56 mW; own checks pass
     - ``pass-6.rst``, ``excerpts/signoff13-base.txt``
   * - release-base-4
     - ``signoff run signoff/xpic.toml --release`` on signoff-13's build at 3cc3727
     - +0.124
     - 0
     - +0.028 fast
     - 0
     - 0
     - SIGNOFF PASS, 30 checks, lock and record compared
     - ``excerpts/signoff13-base.txt``
   * - floor-13
     - the ECO on signoff-13's database beside it, stopped before its sign-off
     - -0.132
     - -0.132
     - +0.028 fast
     - n/j
     - 0
     - 389 cells added (16 diodes), 0 moved; 1 driver over the fanout limit; missed
     - ``eco-floor.rst``
   * - floor-14
     - make eco-signoff at 4c533fc on signoff-13's database: stage, four repair rounds, full sign-off
     - +0.147
     - 0
     - +0.026 fast
     - n/j
     - 0
     - SIGNOFF FAIL: electrical, SRAM output ``u_acc_p2.u_macro/A_DOUT[45]`` 67.25 fF (64); 388 cells added by the stage (15 diodes), 0 moved
     - ``eco-floor.rst``, ``excerpts/floor14-eco.txt``
   * - floor-15
     - make eco-signoff on signoff-13's database with the SRAM output buffered at its pin in the repair rounds (floor-14's stage)
     - +0.125
     - 0
     - +0.026 fast
     - n/j
     - 0
     - SIGNOFF PASS xpic-eco, 30 checks, lock compared; 382 cells added or moved (goal 400); 49.704 mW
     - ``eco-floor.rst``, ``excerpts/floor15-eco.txt``
   * - release-base-5
     - ``signoff run signoff/xpic.toml --release`` on signoff-13's build at 7a21e3a
     - +0.124
     - 0
     - +0.028 fast
     - 0
     - 0
     - SIGNOFF PASS, 30 checks, lock and record compared
     - ``excerpts/signoff13-base.txt``
   * - release-eco-2
     - ``signoff run signoff/xpic_eco.toml --release`` on floor-15's build, from the patched copy of 7a21e3a
     - +0.125
     - 0
     - +0.026 fast
     - 0
     - 0
     - SIGNOFF PASS, 31 checks, lock and record compared
     - ``eco-floor.rst``, ``excerpts/floor15-eco.txt``
   * - eco-timing-15
     - ``make eco-floor-timing`` on signoff-13's and floor-15's databases
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - ``det_m`` setup +0.748 ns on the base, +0.152 ns with the ECO (slow corner)
     - ``eco-floor.rst``
   * - views-4
     - make views of signoff-13's database (fix-6)
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - 780 arc sets in each timing model; 531 signal pins; 596 drivers without parasitics (18 of them dead buffers)
     - ``pass-6.rst``
   * - views-eco-2
     - make views of floor-15's database (``BUILD_DIR=build/xpic-eco``)
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - 780 arc sets in each timing model; 531 signal pins; 596 drivers without parasitics
     - ``eco-floor.rst``
   * - signoff-15
     - make signoff in a fresh clone of 7a21e3a with signoff-13's build folder copied in; the ECO from an empty folder
     - +0.124 (ECO +0.125)
     - 0
     - +0.028 fast (ECO +0.026)
     - 0
     - 0
     - SIGNOFF PASS for both, own checks pass; ECO database byte-identical to floor-15's
     - ``pass-6.rst``, ``excerpts/signoff15-clone.txt``
   * - cts-13
     - trial: the tree stage of 3088cdb on cts-12's placement with HOLD_SLACK_MARGIN 0.25 (scratch, 6 threads)
     - -0.085
     - n/j
     - +0.236 fast
     - n/j
     - n/j
     - 6,564 hold cells in the database (cts-12: 610)
     - ``pass-6.rst``
   * - route-7
     - trial: global and detailed routing of cts-13
     - -0.018
     - n/j
     - +0.192 fast
     - 0
     - 0
     - 1 endpoint under 0.2 ns of hold (route-6: 4,284)
     - ``pass-6.rst``
   * - postroute-7
     - trial: route-7's post-route loop, five rounds (4 threads)
     - +0.253
     - 0
     - +0.135 fast
     - n/j
     - 0
     - 27, 28, 13 and 3 hold buffers (postroute-6's first round: 3,960); 2 capacitance misses to the flow SDC left
     - ``pass-6.rst``
   * - fix-7
     - trial: clean-up and final stage of postroute-7 (4 threads)
     - +0.253
     - 0
     - +0.130 fast
     - n/j
     - 0
     - 11 changes, then nothing to mend; 6,951 hold cells; skew 0.789 ns slow
     - ``pass-6.rst``
   * - signoff-14
     - trial: ``signoff run signoff/xpic.toml`` on fix-7's database (scratch, 6 threads)
     - +0.253
     - 0
     - +0.130 fast
     - 0
     - 0
     - SIGNOFF FAIL, 29 passed, failed record only (cell area 1.2148e+06 against signoff-13's 1.1833e+06); 49.963 mW
     - ``pass-6.rst``
   * - grt-place-1
     - route-6's global-route database timed on placement estimates (``scripts/stage_slacks.tcl``)
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - setup within 0.1 ns of route-6's extraction for 58% of the 200 worst endpoints (global routes: 8%), hold 86% (100%)
     - ``pass-6.rst``
   * - ecotest-1
     - one ECO repair round (d1db1f9) on floor-12's round-1 database
     - +0.070
     - 0
     - +0.136 fast
     - n/j
     - n/j
     - 1 buffer and 1 sizing (floor-12's round 2: 3 buffers); 8 slew and 2 capacitance misses to the flow SDC left
     - ``eco-floor.rst``
   * - signoff-16
     - make signoff in a clean clone of 789cbc6 from an empty build folder; stopped by hand in global routing when the clean-up changed (d5481dd)
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - synthesis netlist, floorplan, placement and tree databases byte-identical to the working build's; the global-route database has the same cells, places, nets and route guides but differs in its bytes
     - ``pass-6.rst``
   * - fix-8
     - the clean-up of d5481dd and the final stage on postroute-6's loop output (working build; a scratch trial gave the same databases)
     - +0.160
     - 0
     - +0.032 fast
     - n/j
     - 0
     - 43 changes: 23 dead buffers removed, 3 drivers over 300 fF mended; second round clean (0 slew, 0 capacitance); skew 0.937 ns slow
     - ``pass-6.rst``
   * - signoff-17
     - make signoff at d5481dd in the working checkout (base part)
     - +0.118
     - 0
     - +0.032 fast
     - 0
     - 0
     - SIGNOFF PASS, 29 passed; own checks pass; 77,725 cells, 1.1824e+06 um2; 49.30 mW
     - ``pass-6.rst``, ``excerpts/signoff17-base.txt``
   * - signoff-19
     - make signoff at 0eba8d9 in the working checkout (base part): the clean-up and final stages rebuilt for the repeater's change
     - +0.118
     - 0
     - +0.032 fast
     - 0
     - 0
     - clean-up and final databases byte-identical to fix-8's; SIGNOFF PASS, 29 passed, figures equal to signoff-17's; own checks pass
     - ``pass-6.rst``
   * - release-base-6
     - ``signoff run signoff/xpic.toml --release -j 6`` on signoff-19's build at 37b8d73
     - +0.118
     - 0
     - +0.032 fast
     - 0
     - 0
     - SIGNOFF PASS, 30 checks, lock and record compared
     - ``excerpts/signoff17-base.txt``
   * - floor-16
     - make signoff at 0eba8d9 (ECO part): the ECO laid out on signoff-19's database, repair rounds with wire repeaters
     - +0.120
     - 0
     - +0.030 fast
     - 0
     - 0
     - SIGNOFF PASS xpic-eco, 30 passed, lock compared; 380 cells added or moved; rounds clean after one repair; 49.45 mW
     - ``eco-floor.rst``, ``excerpts/floor16-eco.txt``
   * - views-5
     - make views of signoff-19's database (fix-8), 2 threads
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - 780 arc sets a corner, 531 signal pins; 578 drivers without parasitics (views-4: 596), none a dead buffer
     - ``pass-6.rst``
   * - views-eco-3
     - make views of floor-16's database (``BUILD_DIR=build/xpic-eco``), 2 threads
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - 780 arc sets a corner, 531 signal pins; 578 drivers without parasitics
     - ``pass-6.rst``
   * - eco-timing-16
     - ``make eco-floor-timing NUM_CORES=4`` on signoff-19's and floor-16's databases
     - +0.140 (det_m, ECO)
     - n/j
     - n/j
     - n/j
     - n/j
     - det_m +0.748 ns on the base, +0.140 ns with the ECO; 0 slew and capacitance misses to the flow SDC on both
     - ``eco-floor.rst``
   * - release-eco-3
     - ``signoff run signoff/xpic_eco.toml --release -j 6`` on floor-16's build, from the patched copy of 61c9895
     - +0.120
     - 0
     - +0.030 fast
     - 0
     - 0
     - SIGNOFF PASS, 31 checks, lock and record compared
     - ``excerpts/floor16-eco.txt``
   * - signoff-18
     - make signoff in a clean clone of d5481dd from an empty build folder (base part)
     - +0.118
     - 0
     - +0.032 fast
     - 0
     - 0
     - SIGNOFF PASS, 29 passed, lock compared; own checks pass; every database from synthesis to the final one byte-identical to the working build's but the global-route one; ECO part stopped by hand in its rounds (d5481dd's repeater copied three inverting drivers)
     - ``pass-6.rst``, ``excerpts/signoff18-clone.txt``
   * - signoff-20
     - make signoff in a clean clone of 8371543 from an empty build folder on a build machine laid anew (base and ECO parts)
     - +0.118
     - 0
     - +0.032 fast
     - 0
     - 0
     - SIGNOFF PASS xpic, 29 passed, and xpic-eco, 30 passed, lock compared in both; own checks pass on both; every figure signoff-17's and floor-16's but the simulator's time; 12,511 s from the empty folder
     - ``pass-6.rst``, ``excerpts/signoff20-clone.txt``
   * - postroute-8
     - the post-route loop of eeb59da (hold repaired to 0.1 ns) on signoff-20's routed database, five rounds
     - +0.149
     - 0
     - +0.019 fast
     - n/j
     - 0
     - 78, 51, 8 and 3 hold buffers (postroute-6: 3,960, 131, 58, 13); last round missed on 1 capacitance miss to the flow SDC
     - ``pass-6.rst``
   * - fix-9
     - the clean-up and final stage on postroute-8's loop output
     - +0.232
     - 0
     - +0.014 fast
     - n/j
     - 0
     - 37 changes (23 dead buffers, 5 stale diodes, 3 drivers moved, 1 wire repeater, 4 SRAM output buffers, 1 buffer moved); second round clean; 901 hold buffers; skew 0.804 ns slow
     - ``pass-6.rst``
   * - signoff-21
     - make signoff in a clean clone at 7ee5638 (the tree of eeb59da) with signoff-20's build copied after routing (base part)
     - +0.187
     - 0
     - +0.014 fast
     - 0
     - 0
     - SIGNOFF PASS, 29 passed, lock compared; own checks pass; 73,510 cells, 1.1143e+06 um2; 47.25 mW
     - ``pass-6.rst``, ``excerpts/signoff21-base.txt``
   * - floor-17
     - the ECO part of signoff-21: the ECO laid out on signoff-21's database, four repair rounds
     - +0.188
     - 0
     - +0.014 fast
     - 0
     - 0
     - SIGNOFF PASS xpic-eco, 30 passed, lock compared; own checks pass; 377 cells added or moved; 47.38 mW
     - ``eco-floor.rst``, ``excerpts/floor17-eco.txt``
   * - views-6
     - make views of signoff-21's database (fix-9), 4 threads
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - 780 arc sets a corner, each model in a session of its own; 531 signal pins; 578 drivers without parasitics (574 dummy clock loads, 4 reserved inputs)
     - ``pass-6.rst``
   * - views-eco-4
     - make views BUILD_DIR=build/xpic-eco of floor-17's database, 4 threads
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - as views-6
     - ``pass-6.rst``
   * - eco-timing-17
     - make eco-floor-timing on signoff-21's and floor-17's databases, 4 threads
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - det_m +0.729 ns in the base, +0.247 ns with the ECO; 0 slew or capacitance misses to the flow SDC on either
     - ``eco-floor.rst``
   * - release-base-7
     - ``signoff run signoff/xpic.toml --release -j 6`` at c39a1fa on signoff-21's build (in its clone)
     - +0.187
     - 0
     - +0.014 fast
     - 0
     - 0
     - SIGNOFF PASS, 30 checks, lock and record compared
     - ``excerpts/signoff21-base.txt``
   * - release-eco-4
     - ``signoff run signoff/xpic_eco.toml --release -j 6`` on floor-17's build, from the patched copy made at c39a1fa
     - +0.188
     - 0
     - +0.014 fast
     - 0
     - 0
     - SIGNOFF PASS, 31 checks, lock and record compared
     - ``excerpts/floor17-eco.txt``
   * - route-8
     - the seventh pass (3f1c66a, the convert's taps in units of 2^-14): make gds from an empty build folder in a clean clone, synthesis to the routed database
     - +0.055
     - 0
     - +0.019 fast
     - 0
     - 0
     - after the tree +0.096 ns, hold +0.100 ns fast, 574 hold buffers; routed: 62 slew and 34 capacitance misses to the loop's limits
     - ``pass-7.rst``
   * - postroute-9
     - the post-route loop on route-8, five rounds at 3f1c66a, then rounds 5 to 7 at 378e0f4 (seven rounds at most)
     - +0.056
     - 0
     - -0.040 fast
     - n/j
     - 0
     - 143, 114, 87, 91, 11 and 7 hold buffers; 40 clock twins in round 1; last round missed on hold and 1 capacitance miss
     - ``pass-7.rst``
   * - fix-10
     - the clean-up of 1a61580 (hold repair after the loop) on postroute-9's output
     - -0.202
     - n/j
     - -0.717 slow
     - n/j
     - 0
     - an SRAM clock tap fed again from its neighbour's output put 0.358 pF on that buf_4 (u_cap_v1 clock slew 0.52 ns); stopped in round 2
     - ``pass-7.rst``
   * - fix-11
     - the clean-up of 8c26a4b (a tap fed again only for a setup miss) on postroute-9's output, and the final stage
     - +0.164
     - 0
     - +0.022 fast
     - n/j
     - 0
     - 46 changes, then 74 hold buffers and 3 changes, then clean; 1,358 hold buffers; skew 1.122 ns slow
     - ``pass-7.rst``
   * - signoff-22
     - make signoff at 38d34e0 in that clone (base part; the ECO part stopped by hand)
     - +0.164
     - 0
     - +0.022 fast
     - 0
     - 0
     - SIGNOFF FAIL, 28 passed, clocks failed: port skew 0.529 ns at u_cfg.parse_q[0] (at most 0.5); own checks pass; 73,794 cells; 48.45 mW
     - ``pass-7.rst``, ``excerpts/signoff22-base.txt``
   * - postroute-10
     - the loop of 2c0193e (port registers kept off the useful skew) on route-8, seven rounds
     - +0.056
     - 0
     - -0.040 fast
     - n/j
     - 0
     - 143, 114, 88, 90, 6 and 6 hold buffers; 14 skew buffers, none on a port register; last round missed on hold and 1 capacitance miss
     - ``pass-7.rst``
   * - fix-12
     - the clean-up of 2c0193e on postroute-10's output, and the final stage
     - +0.164
     - 0
     - +0.028 fast
     - n/j
     - 0
     - 46 changes, then 72 hold buffers and 4 changes, then clean; 1,350 hold buffers; skew 1.107 ns slow, SRAM lead 0.309 ns
     - ``pass-7.rst``
   * - signoff-23
     - ``signoff run signoff/xpic.toml --record -j 8`` on fix-12's database in the clean clone at 2c0193e, then make own-checks
     - +0.165
     - 0
     - +0.028 fast
     - 0
     - 0
     - SIGNOFF PASS, 29 passed, lock compared; port skew 0.336 ns; 73,771 cells, 1.1177e+06 um2; 48.39 mW
     - ``pass-7.rst``, ``excerpts/signoff23-base.txt``
   * - views-7
     - make views of signoff-23's database (fix-12), 4 threads
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - 780 arc sets a corner, each model in a session of its own; 531 signal pins; 603 drivers without parasitics (views-6: 578): 599 dummy clock loads' outputs (574 on the sixth pass) and the four unread inputs ``cfg_in_data[27:24]``
     - ``pass-7.rst``
   * - ecotry-1
     - make eco-signoff on signoff-23's database at 5a00c1d; stopped in round 2
     - -0.117
     - n/j
     - n/j
     - 0
     - 0
     - 420 cells added before the rounds (65 slew buffers), over the goal of 400
     - ``eco-floor.rst``
   * - ecotry-2
     - as ecotry-1 with the placement reach at 1.5 mm (02cc48d); stopped after round 1
     - -0.434
     - -1.143
     - +0.003 fast
     - 0
     - 0
     - 380 cells added (15 diodes); base nand2_1 _162507_ 0.67 ns for one ECO load
     - ``eco-floor.rst``
   * - floor-18
     - make eco-signoff on signoff-23's database: ecotry-2's stage and three repair rounds at 0d06d7d
     - +0.040
     - 0
     - +0.026 fast
     - 0
     - 0
     - SIGNOFF PASS xpic-eco, 30 passed, lock compared; own checks pass; 372 cells added or moved; 48.55 mW
     - ``eco-floor.rst``, ``excerpts/floor18-eco.txt``
   * - views-eco-5
     - make views BUILD_DIR=build/xpic-eco of floor-18's database, 4 threads
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - as views-7
     - ``eco-floor.rst``
   * - eco-timing-18
     - make eco-floor-timing on signoff-23's and floor-18's databases, 4 threads
     - +0.040
     - n/j
     - +0.101 fast
     - n/j
     - n/j
     - shift +0.040, det_m +0.680 ns (base 1.506, 0.844)
     - ``eco-floor.rst``
   * - release-base-8
     - ``signoff run signoff/xpic.toml --release -j 4`` at e33691c on signoff-23's build (in its clone)
     - +0.165
     - 0
     - +0.028 fast
     - 0
     - 0
     - SIGNOFF PASS, 30 checks, lock and record compared
     - ``excerpts/signoff23-base.txt``
   * - release-eco-5
     - ``signoff run signoff/xpic_eco.toml --release -j 4`` on floor-18's build, from the patched copy made at e33691c
     - +0.040
     - 0
     - +0.026 fast
     - 0
     - 0
     - SIGNOFF PASS, 31 checks, lock and record compared
     - ``excerpts/floor18-eco.txt``
   * - signoff-24
     - make signoff NUM_CORES=8 from an empty build folder, clean clone of 787a641 brought to 0d06d7d during placement; 13,247 s
     - +0.165
     - 0
     - +0.028 fast
     - 0
     - 0
     - SIGNOFF PASS xpic (29) and xpic-eco (30), lock compared in both, own checks pass; final databases byte for byte signoff-23's and floor-18's
     - ``pass-7.rst``, ``excerpts/signoff24-clone.txt``
   * - signoff-25
     - make signoff NUM_CORES=8 from an empty build folder, clean clone of fc543a0 (ring's TopMetal2 sides 5.0 um apart); base part
     - +0.165
     - 0
     - +0.028 fast
     - 0
     - 0
     - SIGNOFF PASS xpic (29), lock compared, own checks pass; every xpic figure of runs/signoff.csv equals signoff-23's
     - ``pass-7.rst``, ``excerpts/signoff25-clone.txt``
   * - floor-19
     - the ECO part of signoff-25's make signoff, on signoff-25's database; stopped by hand in its first repair round
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - not signed off
     - ``pass-7.rst``
   * - drc-extra-1
     - make drc-extra (1713255's Makefile) in signoff-25's clone, -j 4, niced, beside the ECO part; stopped by hand after 57 minutes
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - no verdict
     - ``pass-7.rst``
   * - floorplan-check-1
     - make floorplan NUM_CORES=1 in a clean clone of de391b8, signoff-25's synthesis results, logs, stamps and flow objects copied into an empty build folder
     - n/j
     - n/j
     - n/j
     - n/j
     - n/j
     - 2_1 to 2_4 and 2_floorplan databases and SDC byte for byte signoff-25's
     - ``pass-7.rst``
   * - floor-20
     - make eco-signoff NUM_CORES=8 in signoff-25's clone (fc543a0), from floor-19's patch stage: three repair rounds, final stage, sign-off
     - +0.040
     - 0
     - +0.026 fast
     - 0
     - 0
     - SIGNOFF PASS xpic-eco, 30 passed, lock compared; own checks pass; 372 cells added or moved; 48.55 mW; every xpic-eco row of runs/signoff.csv equals floor-18's
     - ``pass-7.rst``, ``excerpts/floor20-eco.txt``
   * - release-base-9
     - ``signoff run signoff/xpic.toml --release -j 4`` at 73bc7a2 on signoff-25's build (in its clone)
     - +0.165
     - 0
     - +0.028 fast
     - 0
     - 0
     - SIGNOFF PASS, 30 checks, lock and record compared
     - ``excerpts/signoff25-clone.txt``
   * - release-eco-6
     - ``signoff run signoff/xpic_eco.toml --release -j 4`` on floor-20's build, from a patched copy made at 73bc7a2 (``make eco-src ECO_SRC=build/eco/src-rel``)
     - +0.040
     - 0
     - +0.026 fast
     - 0
     - 0
     - SIGNOFF PASS, 31 checks, lock and record compared
     - ``excerpts/floor20-eco.txt``
   * - drc-extra-2
     - make drc-extra NUM_CORES=6 in signoff-25's clone, on signoff-25's GDS, beside the release runs; 16,921 s
     - n/j
     - n/j
     - n/j
     - n/j
     - 0 (862 rules)
     - drc PASS, 3 of 3 items (SIGNOFF PARTIAL, --only)
     - ``pass-7.rst``, ``excerpts/drc-extra-2-3.txt``
   * - drc-extra-3
     - make eco-drc-extra NUM_CORES=6 in signoff-25's clone, on floor-20's GDS, beside the release runs; its latch-up deck still running when recorded
     - n/j
     - n/j
     - n/j
     - n/j
     - 0 on 8 of 9 decks (TM2.bR 0)
     - no verdict
     - ``pass-7.rst``, ``excerpts/drc-extra-2-3.txt``
