Runs
====

Each row is one run that decided something. Timing is the slow corner's setup and the
fast corner's hold, in ns, with ideal clocks before the clock tree. Area is the placer's
design area (standard cells and macros inside the level's core).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - ``sector-p1``
     - ``spf_sector``
     - global placement (detailed placement failed)
     - not reported
     - not reported
     - not reported
     - not routed
     - not routed
     - 1,436,495 (91%)
     - ``sector-place``
   * - ``sector-p2``
     - ``spf_sector``
     - detailed placement
     - -0.429
     - -19.0
     - -0.147
     - not routed
     - not routed
     - 1,440,875 (68%)
     - ``sector-place``
   * - ``sector-t4``
     - ``spf_sector``
     - detailed placement
     - -0.010
     - -0.019
     - -0.128
     - not routed
     - not routed
     - 1,375,651 (65%)
     - ``sector-timing``
   * - ``top-p1``
     - ``spf_top``
     - detailed placement, stand-in abstract
     - -1.512
     - -98.6
     - -0.523 (slow)
     - not routed
     - not routed
     - not recorded
     - ``top-place``
   * - ``top-p2``
     - ``spf_top``
     - detailed placement
     - -0.203
     - -0.402
     - -0.220
     - not routed
     - not routed
     - 9,427,773 (82%, partitions counted whole)
     - ``top-place``
   * - ``sector-p3``
     - ``spf_sector``
     - detailed placement, clean checkout at the final RTL
     - +0.262
     - 0.000
     - -0.161
     - not routed
     - not routed
     - 1,370,237 (65%)
     - ``final-place``
   * - ``top-p3``
     - ``spf_top``
     - detailed placement on ``sector-p3``'s abstract
     - -0.138
     - -0.174
     - -0.230
     - not routed
     - not routed
     - 9,417,903 (82%, partitions counted whole)
     - ``final-place``
   * - ``sector-c1``
     - ``spf_sector``
     - clock tree; global route stopped, not converging
     - -0.073 (``test_mode`` only)
     - -0.080
     - +0.040
     - 10,057 after 25 iterations, rising
     - not routed
     - not recorded
     - ``sector-cts``
   * - ``sector-r1``
     - ``spf_sector``
     - global route; empty bank channels
     - -0.513 (global route)
     - -3.98
     - +0.021
     - 0
     - not routed
     - 1,585,308 (74%)
     - ``sector-route``
   * - ``sector-r2``
     - ``spf_sector``
     - global route; bank clocks advanced
     - -0.392 (global route)
     - -1.30
     - -0.074
     - 0
     - not routed
     - not recorded
     - ``sector-route``
   * - ``sector-r3``
     - ``spf_sector``
     - GDS and whole sign-off; Metal5 bands
     - -1.658 (sign-off, func)
     - -48.1
     - -0.133
     - 0
     - 0 (router), DRC and LVS pass
     - 1,590,327 (75%)
     - ``sector-route``, ``sector-signoff``
   * - ``top-r1``
     - ``spf_top``
     - global route failed; outline at 52%
     - -1.192 (after the tree)
     - -6.93
     - -0.215
     - 2,393
     - not routed
     - not recorded
     - ``top-route``
   * - ``sector-r4``
     - ``spf_sector``
     - GDS; bank channels opened after placement, Metal4 band of 100 um
     - -0.68 (flow's final report)
     - -6.04
     - -0.211 (global route)
     - 0
     - not checked
     - 1,601,516 (75%)
     - ``bands``
   * - ``top-g6``
     - ``spf_top``
     - global route failed, partition's Metal4 free within 100 um of both edges
     - not recorded
     - not recorded
     - not recorded
     - 178
     - not routed
     - not recorded
     - ``bands``
   * - ``top-g7``
     - ``spf_top``
     - global route failed, Metal4 free within 200 um of both edges
     - not recorded
     - not recorded
     - not recorded
     - 4
     - not routed
     - not recorded
     - ``bands``
   * - ``sector-g5`` to ``sector-g8``
     - ``spf_sector``
     - global route trials on ``sector-r4``'s tree, Metal4 band of 200 um in the north
     - not recorded
     - not recorded
     - not recorded
     - 188, 8,955, 22, 0
     - not routed
     - not recorded
     - ``bands``
   * - ``top-r2``
     - ``spf_top``
     - detailed route stopped at 59 violations; Metal4 band of 200 um in the north
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 65 after 9 rounds, stopped
     - not recorded
     - ``bands``
   * - ``sector-r5``
     - ``spf_sector``
     - global route stopped in repair (GRT-0232); gated root buffers moved to their gates
     - +0.039 (after the tree)
     - 0.0
     - +0.035 (after the tree)
     - 0 before repair
     - not routed
     - not recorded
     - ``sector-final``
   * - ``sector-r6``
     - ``spf_sector``
     - GDS; no repair after global route
     - -3.01 (flow's final report)
     - -267.1
     - -0.617 (global route)
     - 0
     - 0 (router)
     - not recorded
     - ``sector-final``
   * - ``sector-eco``
     - ``spf_sector``
     - ECO on ``sector-r6``, GDS, whole sign-off
     - -2.28 (flow's final report)
     - -27.6
     - see ``sector-final``
     - 0
     - 0 (router)
     - not recorded
     - ``sector-final``
   * - ``top-r3``
     - ``spf_top``
     - detailed route stopped at 4 violations; placed partition views
     - not recorded (flow mode only)
     - not recorded
     - +0.046 (global route, fast)
     - 0
     - 4 after about 30 rounds
     - not recorded
     - ``top-final``
   * - ``sector-eco2``
     - ``spf_sector``
     - ECO on ``sector-r6`` timed on global routes, GDS, whole sign-off
     - -0.607 (sign-off)
     - -16.0
     - -0.062 (sign-off)
     - 0
     - 0 (router), DRC clean
     - 1,219,010 (sign-off cell area)
     - ``sector-final``
   * - ``top-r4``
     - ``spf_top``
     - global route failed (1,502 overflows in the partitions' north bands)
     - -1.003 (after the tree, recovery)
     - -3.3
     - +0.050 (after the tree)
     - 1,502
     - not routed
     - not recorded
     - ``top-final``
   * - ``top-r5``
     - ``spf_top``
     - detailed route stopped (see ``top-final``); views of ``sector-eco2``
     - -12.566 (global route)
     - -117.1
     - -0.072 (global route, fast)
     - 48
     - 87 in round 9, stopped in round 10
     - not recorded
     - ``top-final``
   * - ``top-g9``
     - ``spf_top``
     - global route trial on the tree of ``top-r5`` without the partition's band landings
     - not recorded
     - not recorded
     - not recorded
     - 48
     - not routed
     - not recorded
     - ``top-final``
   * - ``top-x1``
     - ``spf_top``
     - global route trial from ``top-r5``'s resized placement, legalized without padding
     - -7.022 (global route)
     - -38.7
     - -1.437 (global route, fast)
     - 2
     - routed as ``top-d1``
     - not recorded
     - ``top-final``
   * - ``top-s1``
     - ``spf_top``
     - global route trial with the cells spread after the regions (``TOP_SPREAD``)
     - -13.492 (global route)
     - -1,189.8
     - -4.860 (global route, fast)
     - 1
     - not routed
     - not recorded
     - ``top-final``
   * - ``top-d1``
     - ``spf_top``
     - GDS on ``top-x1``'s global routes, sign-off preview without DRC
     - -12.337 (sign-off)
     - -136.1
     - -2.041 (sign-off, slow)
     - 2
     - 1 Metal5 short (router)
     - not recorded
     - ``top-final``
   * - ``top-t1``
     - ``spf_top``
     - ``top-x1``'s tree, clock trunk routed first, GDS, whole sign-off; the top's result
     - -11.573 (sign-off)
     - -117.0
     - -0.062 (sign-off)
     - 2
     - 0 (router), DRC clean
     - 541,673 (sign-off cell area)
     - ``top-final``
   * - ``top-t2``
     - ``spf_top``
     - ``top-s1``'s tree, clock trunk routed first; detailed route stopped in its third antenna round
     - -13.159 (global route)
     - -202.0
     - -0.461 (global route, fast)
     - 0
     - 0 before the antenna rounds
     - not recorded
     - ``top-final``
   * - ``top-e1``
     - ``spf_top``
     - timing ECO on ``top-t1``, sign-off stopped before DRC
     - -21.470 (sign-off)
     - -334.4
     - -0.064 (sign-off)
     - not rerun
     - 0 (router)
     - not recorded
     - ``top-final``
   * - ``sector-c1``, ``sector-c4``, ``sector-c5``
     - ``spf_sector``
     - placement regions for the crossbar at the channel mouths; stopped at placement or global route
     - -5.90, -11.72 (placement)
     - not recorded
     - not recorded
     - 36,822 and 20,615 (c1, c5)
     - not routed
     - not recorded
     - ``sector-closure``
   * - ``sector-c2``
     - ``spf_sector``
     - bank output registers beside their pins; global route
     - not recorded
     - not recorded
     - not recorded
     - 522
     - not routed
     - not recorded
     - ``sector-closure``
   * - ``sector-c3e``
     - ``spf_sector``
     - buffers at the bank pins, repair after global routing, ECO; not adopted
     - -0.709 (sign-off)
     - -32.0
     - met (sign-off)
     - 0
     - 0 (router), DRC and LVS pass
     - not recorded
     - ``sector-closure``
   * - ``top-a1``
     - ``spf_top``
     - register bridge at the west end; repair on the global routes; GDS, sign-off
     - -1.452 (sign-off)
     - -25.0
     - -0.160 (sign-off, fast); removal -0.431 (shift)
     - 0, without ``-allow_congestion``
     - 0 (router)
     - 547,165 (sign-off cell area)
     - ``top-closure``
   * - ``top-a2``
     - ``spf_top``
     - as ``top-a1`` with the cells spread; repair stopped in the router (GRT-0183)
     - not recorded
     - not recorded
     - not recorded
     - 0, without ``-allow_congestion``
     - not routed
     - not recorded
     - ``top-closure``
   * - ``top-a1f``
     - ``spf_top``
     - full-repair ECO on ``top-a1``; not adopted
     - -3.351 (sign-off)
     - -119.0
     - -0.157 (sign-off, fast); removal met
     - not rerun
     - 0 (router)
     - not recorded
     - ``top-closure``
   * - ``top-a1h``
     - ``spf_top``
     - hold-only ECO on ``top-a1``; not adopted
     - -3.246 (sign-off)
     - -113.0
     - -0.011 (sign-off, fast); removal met
     - not rerun
     - 0 (router)
     - not recorded
     - ``top-closure``
   * - ``sector-rc``
     - ``spf_sector``
     - fitted wire values from global placement; ECO holding untouched cells; GDS,
       whole sign-off; not adopted (clock check fails)
     - +0.091 (sign-off)
     - 0.0
     - -0.094 (sign-off, fast)
     - not recorded
     - 0 (router), DRC clean
     - 1,206,464 (sign-off cell area)
     - ``sector-closure``
   * - ``top-r1``
     - ``spf_top``
     - fitted wire values from global placement; global route
     - -1.360 (global route, fitted values)
     - not recorded
     - not recorded
     - 0, without ``-allow_congestion``
     - not routed
     - not recorded
     - ``top-closure``
   * - ``top-r2a``
     - ``spf_top``
     - bus registers with the bridge, bridge tap; GDS, sign-off
     - +0.083 (sign-off)
     - 0.0
     - -0.017 (sign-off, fast)
     - 0, without ``-allow_congestion``
     - 1 (router, a short over a readout macro's edge); DRC clean
     - 554,490 (sign-off cell area)
     - ``top-closure``
   * - ``sector-pb``
     - ``spf_sector``
     - bank pin buffers, leaf buffers at their registers; GDS and the first ECO round;
       sign-off stopped after its timing checks
     - +0.252 (sign-off)
     - 0.0
     - -0.061 (sign-off, fast)
     - not recorded
     - 0 (router)
     - not recorded
     - ``sector-closure``
   * - ``sector-pb-eco2``
     - ``spf_sector``
     - second ECO round, hold on sign-off's extraction; sign-off without DRC
     - met (sign-off)
     - 0.0
     - met (sign-off)
     - not recorded
     - 0 (router)
     - not recorded
     - ``sector-closure``
   * - ``sector-pb-eco3``
     - ``spf_sector``
     - third ECO round, registers off wide clock branches; whole sign-off, SIGNOFF PASS,
       the partition's result
     - +0.251 (sign-off)
     - 0.0
     - +0.029 (sign-off, fast)
     - not recorded
     - 0 (router), DRC clean
     - 1,202,880 (sign-off cell area)
     - ``sector-closure``
   * - ``top-t2``
     - ``spf_top``
     - readout pin buffers, input hold margin; GDS, timing preview on the partition's
       result views; LVS fails there (routed on ``sector-eco2``'s abstract)
     - -0.036 (sign-off preview)
     - -0.036
     - -0.057 (sign-off preview, fast)
     - 0, without ``-allow_congestion``
     - 0 (router)
     - not recorded
     - ``top-closure``
   * - ``top-t2f``
     - ``spf_top``
     - ECO on sign-off's extraction of ``top-t2``; GDS, sign-off preview on the
       partition's result views
     - +0.213 (sign-off preview)
     - 0.0
     - -0.045 (sign-off preview, fast)
     - not recorded
     - 0 (router)
     - not recorded
     - ``top-closure``
   * - ``top-t3``
     - ``spf_top``
     - database and floorplan on ``sector-pb-eco3``'s views; GDS (detailed routing
       2 h 59 min on 8 threads, three antenna rounds); sign-off preview
     - +0.122 (sign-off preview)
     - 0.0
     - -0.013 (sign-off preview, fast, 3 endpoints)
     - 0, without ``-allow_congestion``
     - 2 shorts (router), sign-off's routing check passes
     - not recorded
     - ``top-closure``
   * - ``top-t3h``
     - ``spf_top``
     - hold ECO on sign-off's extraction of ``top-t3``; whole sign-off, SIGNOFF PASS
       (30 checks); the top's result (variant ``eco``)
     - +0.122 (sign-off)
     - 0.0
     - +0.048 (sign-off, fast)
     - not recorded
     - 0 (router), DRC clean
     - 555,673 (sign-off cell area)
     - ``top-closure``
   * - ``sector-make``
     - ``spf_sector``
     - ``make sector-eco sector-abstract`` from a clean checkout, 4 threads; whole
       sign-off, SIGNOFF PASS
     - +0.201 (sign-off)
     - 0.0
     - +0.046 (sign-off, fast)
     - not recorded
     - 0 (router), DRC clean
     - 1,202,532 (sign-off cell area)
     - ``sector-closure``
   * - ``release-1.0``
     - ``spf_sector``
     - ``make signoff`` from a clean checkout, 14 threads, restarted in its clone at
       ``7d557ea``; whole sign-off, SIGNOFF PASS, and PASS with ``--release``
     - +0.201 (sign-off)
     - 0.0
     - +0.046 (sign-off, fast)
     - not recorded
     - 0 (router), DRC clean
     - 1,202,532 (sign-off cell area)
     - ``release-1.0``
   * - ``release-1.0``
     - ``spf_top``
     - same run, on its partition's build views; GDS after two ECO rounds with the
       lockup step; whole sign-off, SIGNOFF PASS (30 checks), and PASS with
       ``--release``; the first pass at ``80d978d`` had failed on one hold miss
       (-0.011 ns)
     - +0.093 (sign-off)
     - 0.0
     - +0.050 (sign-off, fast)
     - 0, without ``-allow_congestion``
     - 0 (router), DRC clean
     - 555,143 (sign-off cell area)
     - ``release-1.0``
   * - ``bench-pacing``
     - both
     - sign-off's function checks (lock, design, bench, coverage, mutants) with the
       pacing checks; mutants 30 of 30 and 20 of 20 at both levels
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - ``top-handoff``
   * - ``top-hv1``
     - ``spf_top``
     - ``make signoff`` on the partition's hand-off views, partition's stages kept from
       ``release-1.0``; second ECO round run again by hand with the lost-wire fix, a
       third round with the delayed register input; GDS after three ECO rounds; whole sign-off, SIGNOFF PASS (30 checks); ``--release`` not run
     - +0.117 (sign-off)
     - 0.0
     - +0.030 (sign-off, fast)
     - 0, without ``-allow_congestion``
     - 0 (router), DRC clean
     - 555,430 (sign-off cell area)
     - ``top-handoff``
   * - ``top-hv2``
     - ``spf_top``
     - trial of ``top-hv1`` with two-column via stacks from the rails to TopMetal1;
       stopped in the first routing pass's seventh round, 315 violations after six
     - not reported
     - not reported
     - not reported
     - 0
     - 315 (router, round 6)
     - not reported
     - ``top-handoff``
   * - ``top-hv3``
     - ``spf_top``
     - trial of ``top-hv1`` with the stub pins at a pitch of 4.8 um; stopped in the
       first routing pass, no violation in its first pass after 22 rounds (42 minutes), before the antenna rounds
     - not reported
     - not reported
     - not reported
     - 0
     - 0 (router, first pass)
     - not reported
     - ``top-handoff``
   * - ``release-1.1``
     - ``spf_sector``
     - ``make signoff`` from an empty build folder at ``f31ec0b``, 14 threads, no
       restart; whole sign-off, SIGNOFF PASS (30 checks), and PASS with ``--release``
     - +0.201 (sign-off)
     - 0.0
     - +0.046 (sign-off, fast)
     - not recorded
     - 0 (router), DRC clean
     - 1,202,532 (sign-off cell area)
     - ``release-1.1``
   * - ``release-1.1``
     - ``spf_top``
     - same run, stub pins at 4.8 um, on the partition's hand-off views; GDS after
       three ECO rounds; whole sign-off, SIGNOFF PASS (31 checks), and PASS with
       ``--release``; own bridge skew failed (0.137 ns, slow), so not released
     - +0.134 (sign-off)
     - 0.0
     - +0.043 (sign-off, fast)
     - 0, without ``-allow_congestion``
     - 0 (router), DRC clean
     - 556,868 (sign-off cell area)
     - ``release-1.1``
   * - ``cts-e1``
     - ``spf_top``
     - trial of the clock tree step and global routing on ``release-1.1``'s placed
       top, with a buffer at each padded tap and every ``axi_clk`` correction timed;
       branches within 0.068 ns, ``axi_clk`` side -0.007 ns in its third round
     - -0.341 (global route, before repair)
     - not reported
     - +0.030 (global route, before repair)
     - 0
     - not routed
     - not reported
     - ``release-1.1``
   * - ``release-1.1b``
     - ``spf_sector``
     - ``make signoff`` from an empty build folder at ``0cc7824``, 14 threads, no
       restart; whole sign-off, SIGNOFF PASS (30 checks), and PASS with ``--release``;
       final database the same as ``release-1.1``'s
     - +0.201 (sign-off)
     - 0.0
     - +0.046 (sign-off, fast)
     - not recorded
     - 0 (router), DRC clean
     - 1,202,532 (sign-off cell area)
     - ``release-1.1b``
   * - ``release-1.1b``
     - ``spf_top``
     - same run, on the partition's hand-off views, with the clock tree step that times
       every ``axi_clk`` correction; GDS after three ECO rounds; whole sign-off,
       SIGNOFF PASS (31 checks), and PASS with ``--release``; every own step passed;
       release 1.1
     - +0.118 (sign-off)
     - 0.0
     - +0.051 (sign-off, fast)
     - 0, without ``-allow_congestion``
     - 0 (router), DRC clean
     - 557,034 (sign-off cell area)
     - ``release-1.1b``
   * - ``antenna-r12``
     - ``spf_top``
     - ``scripts/antenna_strict.sh`` (the recipe of ``make measure-antenna``) at
       ``13a4c16`` on ``release-1.1b``'s top layout, two threads, 2,214 s: 7 gates over
       the kit's ratio of 200, at 200.4 to 203.8, none over the 220 that may stand
     - not timed
     - not timed
     - not timed
     - not routed again
     - 7 gates at ratios of 200.4 to 203.8, which may stand
     - not reported
     - ``release-1.1b``
   * - ``antenna-r11``
     - ``spf_top``
     - ``make measure-antenna`` at ``ea2f572`` on ``release-1.1``'s top layout (both
       levels merged), two threads, 34 minutes: 9 transistor gates over the kit's
       ratio of 200, at 200.4 to 206.9 (five inside two SRAM macros, two on a
       partition scan flip-flop's scan input, two on a top one's on
       ``cfg_wdata[26]``), none over the 220 that may stand
     - not timed
     - not timed
     - not timed
     - not routed again
     - 9 gates at ratios of 200.4 to 206.9, which may stand
     - not reported
     - ``release-1.1b``
   * - ``release-1.1c``
     - ``spf_sector``
     - ``make signoff`` from an empty build folder on a replaced machine, started at
       ``436f0a4`` and moved to ``a6e9461`` (testbench with overlapping resets,
       documents, floorplan check; no layout stage input) during the partition's ECO;
       SIGNOFF PASS (30 checks) and PASS with ``--release``; the new reset runs pass on
       the synthesized and routed netlists; mutants 29 of 30
     - +0.201 (sign-off)
     - 0.0
     - +0.046 (sign-off, fast)
     - not recorded
     - 0 (router), DRC clean
     - 1,202,532 (sign-off cell area)
     - ``release-1.1c``
   * - ``release-1.1c``
     - ``spf_top``
     - same run; build identical in its figures to ``release-1.1b``; sign-off's
       function checks passed (``gatesim`` 80 runs with the new reset cases, mutants
       50 of 50), its verdict not reached when recorded
     - +0.118 (sign-off timing report)
     - not recorded
     - +0.051 (sign-off timing report, fast)
     - 0 (global route log)
     - not recorded
     - not recorded
     - ``release-1.1c``
