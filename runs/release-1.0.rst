Release 1.0
===========

Run ``release-1.0`` is ``make signoff NUM_CORES=14`` in a clean clone of commit
``80d978d``, started at 04:33 UTC on a machine whose build folder was empty, so every
stage of both levels ran from the committed files. It ended at 09:51, 5 h 18 min later.
The partition passed sign-off, with the release bars too. The top failed sign-off's
``slack`` check by one hold miss of 0.011 ns, which flat timing reads as well, so
release 1.0 is not signed off. Every other step passed:

.. code-block:: text

   signoff: summary
   pass build_sector
   pass build_top
   pass spf_sector
   FAIL spf_top
   pass top_views
   pass utilization
   pass channel_width
   pass ir_total
   FAIL flat_timing
   pass level_skew
   pass bridge_skew
   pass liberty_check
   pass scan_shift
   signoff: 2 steps failed

Partition
---------

The partition's stages took 72 minutes to its views (04:33 to 05:45), and its sign-off
(``signoff run signoff/spf_sector.toml -j 14``, beside the top's build) took 26 more.
The ECO's two rounds read the same figures as run ``sector-make`` at four threads
(-1.533 ns setup and -0.382 ns hold before the first round, 2,009 and 86 nets routed
again), and sign-off read the same slack and cell area. Those figures, not the
databases, were compared.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1575 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spf_sector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``signoff run signoff/spf_sector.toml --release`` on the same database (its own
``--out``, two jobs) also ended in ``SIGNOFF PASS`` with 29 checks, the release bars
applied and nothing open. Its DRC notes that the kit's extra rules are not run on a
release of over 10,000 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.0``
   * - Setup, func, slow / typical / fast
     - +0.201 / +1.608 / +2.337 ns
   * - Hold, func and shift, fast
     - +0.047 / +0.046 ns
   * - Mean clock arrival, slow / typical / fast
     - 2.853 / 1.815 / 1.245 ns
   * - Clock slew
     - 75.5 ps
   * - Placed cells, cell area, utilization
     - 52,283, 1,202,532 um2, 74.4%
   * - Wire length, vias
     - 3,522,348 um, 416,287
   * - Power, IR drop
     - 43.80 mW, 0.072% (0.86 mV)
   * - Bench: lookups, dropped stubs, seed latency, readout latency
     - 41 cycles, 0, 8 cycles, 104 cycles
   * - Lines, branches, mutants, control mutants
     - 99.7%, 99.6%, 93.3%, 100%

The bench figures come from the sign-off's ``bench`` and ``gatesim`` runs, the latter
on the routed partition's netlist.

The hand-off views of the partition were written by ``make sector-handoff-views`` in
the same clone, once it had been moved forward to ``f4bb16a`` (record
``handoff-views``).

Top
---

The top's stages ran from the partition's build views. Synthesis and floorplan ended by
05:45, global placement by 05:54, repair and detailed placement by 05:55 (setup -0.305
ns before the repair and +0.052 ns after), the clock tree by 05:57, and global routing
by 06:00, with no overflow and without ``-allow_congestion``. Detailed routing took
1 h 38 min: the first pass reached 0 violations at about 06:37, and three antenna
rounds placed 233, 19 and 1 diodes for 144, 11 and 1 violations, each pass ending at 0.
``top-t3`` had taken 2 h 59 min on 8 threads.

Sign-off timed the routed top before its ECO at setup -0.217 ns (slow, 5 endpoints)
and hold -0.044 ns (fast, 6 endpoints) (record ``handoff-views``). The first ECO round
(07:41 to 08:14) repaired setup at 6 endpoints and hold at 36 with 26 hold buffers,
routed 73 nets again and placed 5 diodes. The second (08:14 to 08:21) found one hold
miss on sign-off's extraction, ``scan_lockup_16_0/D`` at -0.011 ns, added one hold
buffer elsewhere and routed 2 nets again. The top's sign-off (``signoff run signoff/spf_top.toml -j 14``, 08:21 to 09:17) passed
29 checks, DRC among them (3,392 s, 0 violations), and failed ``slack`` alone:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3392 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL spf_top (not signed off): 29 passed; failed: slack; not applicable: lock, frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.0``
     - ``top-t3h``
   * - Setup, func, slow
     - +0.093 ns
     - +0.122 ns
   * - Hold, func and shift, fast
     - -0.011 ns (one endpoint)
     - +0.048 ns
   * - Placed cells, cell area, utilization
     - 28,072, 555,128 um2, 83.0%
     - cell area 555,673 um2
   * - Power, IR drop
     - 223.14 mW, 0.059%
     - 223.28 mW
   * - Clock latency, slew, port skew
     - 6.153 ns, 68.3 ps, 0.209 ns
     - not compared
   * - Bench: lookups, dropped stubs, seed latency, readout latency
     - 41 cycles, 0, 8 cycles, 104 cycles
     - the same
   * - Lines, branches, mutants, control mutants
     - 99.5%, 99.0%, 96.7%, 100%
     - not compared

The bench's latency and workload figures held on the top's final netlist too: sign-off's
``gatesim`` (20 of 20 runs) passes the bench, whose assertions carry the bounds, on the
synthesized and the final netlists.

.. image:: release-1.0_top.png
   :alt: Routed spf_top of run release-1.0 after its two ECO rounds

The picture is the final database (variant ``eco``), written by ``make top-image`` with
``TOP_IMAGE_ODB`` set to it.

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 73 s
           fail hold/func/fast_1p32V_m40C: -0.010576 ns (at least 0), u_bridge.cfg_req[2]$_DFF_PN0_/Q to scan_lockup_16_0/D; 1 of 9659 endpoints miss, by 0.01058 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.010545 ns (at least 0), u_bridge.cfg_req[2]$_DFF_PN0_/Q to scan_lockup_16_0/D; 1 of 9659 endpoints miss, by 0.01055 ns in all

The latch closes on the west tap's branch, 0.24 ns after the bridge's flop is
clocked at the fast corner, and the path is a wire. The ECO's own session read the
same -0.0106 ns on sign-off's extraction, and ``repair_timing -hold`` then listed the
endpoint, changed no cell on its path and reported it at +0.069 ns: a trial session
that ran only the repair on the final database showed the same, so the repair's
estimate of that net had replaced sign-off's extraction. A third round would have done
the same.

The ECO now reads each lockup latch's hold slack on sign-off's extraction before any
repair, and puts an ``sg13g2_dlygate4sd1_1`` at the data pin of each one under the
margin once the repairs are done (``flow/scripts/lockup_hold.tcl``). Two first forms
failed: ``insert_buffer`` stopped the ECO's session with a floating-point exception in
its legalizer, and a cell made in the database ahead of ``repair_timing`` stopped it
with ``EST-0104`` (inconsistent parasitics state). The step was tried as a third round
on the release's final top, in a clone of its own (``make -f $FLOW_HOME/Makefile
FLOW_VARIANT=eco3 run`` with the round's settings, then the final report and GDS): it
added the one cell, routed 2 nets with 0 violations and 0 antenna violations, and
sign-off's timing checks on the result passed.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 58 s
   PASS  slack        42 of 42 items passed, 59 s
   PASS  clocks       16 of 16 items passed, 139 s

   setup +0.093 ns (func, slow), hold +0.0505 ns (func and shift, fast)

That trial was timing only, without DRC, LVS or the other checks. The change alters the
ECO stage's key, so ``make signoff`` runs both ECO rounds again on the kept routed top.

Own measures
------------

.. list-table::
   :header-rows: 1

   * - Measure
     - ``release-1.0``
   * - Utilization at the outline
     - 52.05% (target 52% within 0.5), 62.00% in the final layouts
   * - Plain channels
     - 29.76 um each, only the central channel's clock buffers, one diode and fill
   * - IR drop of both levels
     - VDD 0.103%, VSS 0.131% (limit 3%)
   * - Flat timing, func and shift
     - setup +0.093 ns (slow); hold -0.011 ns (fast), the same lockup latch
   * - Level skew, pairs across the partition pins
     - 0.475 ns (slow), 0.327 ns (fast), limit 0.5 ns
   * - ``axi_clk`` against ``core_clk`` at the bridge
     - +0.067 ns (slow), +0.030 ns (fast) over 2,717 pairs, limit 0.1 ns
   * - Liberty views against sign-off
     - every figure within 0.05 ns, both levels, three corners
   * - Scan shift
     - 20 chains, longest 2,676, every bit out as shifted in (747 s)

The level skew's worst pair is a distributor lane register at 5.858 ns and the
partition's input register ``u_sector1/data_q[102]`` at 6.333 ns. The top's tree is
balanced to the partition's build views, whose mean arrival (2.492 ns at the slow
corner) lies 0.361 ns under sign-off's (2.853 ns).

Changes during the run
----------------------

At 06:36 the clone was moved forward from ``80d978d`` to ``f4bb16a``, which changed
only the hand-off views (``mk/handoff.mk``, ``mk/top_views.mk``, ``mk/signoff.mk``, the
new ``mk/signoff_views.mk`` and the view scripts). None of these enters the key of a
stage that had run or was running. The make that was running keeps the rules it read
at its start, and the later steps read the new ones, so the hand-off views and the
Liberty check are the new scripts'. The partition's hand-off views were written by
``make sector-handoff-views`` in the clone by hand, since the running make had read
its rules before that target existed.

At 09:52 the clone was moved forward to ``8f28047``, with the lockup step, and
``make signoff NUM_CORES=14`` started again there. Its keys keep every stage up to the
top's routed database, and it runs both ECO rounds, both sign-offs and the measures
again. It had not ended when this record was written.

Not done
--------

The top's ``--release`` run, since the top did not pass. A whole sign-off of the top
with the lockup step.
