Release 1.0
===========

Run ``release-1.0`` is ``make signoff NUM_CORES=14`` in one clean clone. Its first pass,
at commit ``80d978d``, started at 04:33 UTC on a machine whose build folder was empty,
so every stage of both levels ran from the committed files, and it ended at 09:51. The
partition passed sign-off, with the release bars too. The top failed sign-off's
``slack`` check by one hold miss of 0.011 ns at a scan lockup latch.

The lockup step that removes that miss was added to the top's ECO, and the same
command was run again in the same clone at ``7d557ea`` (11:23 to 13:59, 2 h 36 min).
The stages' content keys kept every stage up to the routed top, since no input of
theirs had changed, and the run repeated both ECO rounds of the top, both sign-offs,
the hand-off views and every measure. Both levels now pass sign-off, the top with the release bars
too, and every own step passes, so **release 1.0 is signed off at ``7d557ea``**.

A clean checkout of ``7d557ea`` would run the kept stages from the same inputs. That it
would also give the same databases rests on the flow repeating exactly at a fixed thread
count, which the partition's figures against run ``sector-make`` support (below). No
second whole run from an empty build folder was made.

.. code-block:: text

   signoff: summary
   pass build_sector
   pass build_top
   pass spf_sector
   pass sector_views
   pass spf_top
   pass top_views
   pass utilization
   pass channel_width
   pass ir_total
   pass flat_timing
   pass level_skew
   pass bridge_skew
   pass liberty_check
   pass scan_shift

Partition
---------

The partition's stages took 72 minutes to its views in the first pass (04:33 to
05:45), and its sign-off (``signoff run signoff/spf_sector.toml -j 14``, beside the
top's build) took 26 more. The ECO's two rounds read the same figures as run
``sector-make`` at four threads (-1.533 ns setup and -0.382 ns hold before the first
round, 2,009 and 86 nets routed again), and sign-off read the same slack and cell area.
Those figures, not the databases, were compared. The second pass kept the partition's
databases and ran its sign-off again (11:23 to 11:48), with the same result.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1575 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spf_sector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``signoff run signoff/spf_sector.toml --release`` on the same database (its own
``--out``, two jobs) also ended in ``SIGNOFF PASS`` with 29 checks, the release bars
applied and nothing open. Its DRC notes that the kit's extra rules are not run on a
release of over 10,000 cells; the plain sign-off above ran them.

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

.. image:: release-1.0_sector.png
   :alt: Routed spf_sector of run release-1.0 after its two ECO rounds

The picture is the partition's final database (variant ``eco``), written by
``flow/scripts/save_image.tcl`` with ``ODB`` set to it, as ``make sector-image`` runs
it on the placed database, and scaled to 1,000 pixels wide.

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
and hold -0.044 ns (fast, 6 endpoints). In the second pass the first ECO round (11:23
to 12:07) read ``scan_lockup_16_0/D`` at -0.0095 ns on sign-off's extraction before any
repair, repaired setup at 6 endpoints and hold at 36, added the delay cell
``scan_lockup_16_0_hold`` at that latch, routed 75 nets again and placed 5 diodes. The
second round (12:07 to 12:13) found every lockup latch above the 0.05 ns margin, one
hold endpoint, which its repair cleared, and routed 2 nets again. The top's sign-off
(``signoff run signoff/spf_top.toml -j 14``, 12:13 to 13:21) passed every check:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 81 s
   PASS  lvs          11 of 11 items passed, 583 s
   PASS  drc          3 of 3 items passed, 4054 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS spf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

``signoff run signoff/spf_top.toml --release -j 6 --out build/release/spf_top`` on the
same database, beside the measures, also ended in ``SIGNOFF PASS`` with 30 checks
(12:44 to 13:05). It reads the partition as passed from its own release report, and its
DRC leaves out the kit's extra rules on a release of over 10,000 cells, which the plain
sign-off ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.0``
     - first pass
     - ``top-t3h``
   * - Setup, func, slow / typical / fast
     - +0.093 / +1.432 / +2.037 ns
     - +0.093 ns (slow)
     - +0.122 ns (slow)
   * - Hold, func and shift, fast
     - +0.050 / +0.050 ns
     - -0.011 ns (one endpoint)
     - +0.048 ns
   * - Placed cells, cell area, utilization
     - 28,073, 555,143 um2, 83.0%
     - 28,072, 555,128 um2, 83.0%
     - cell area 555,673 um2
   * - Wire length, vias
     - 3,809,864 um, 227,707
     - not compared
     - not compared
   * - Power, IR drop
     - 223.14 mW, 0.059% (0.71 mV)
     - 223.14 mW, 0.059%
     - 223.28 mW
   * - Clock latency, slew, port skew
     - 6.153 ns, 68.3 ps, 0.209 ns
     - 6.153 ns, 68.3 ps, 0.209 ns
     - not compared
   * - Bench: lookups, dropped stubs, seed latency, readout latency
     - 41 cycles, 0, 8 cycles, 104 cycles
     - the same
     - the same
   * - Lines, branches, mutants, control mutants
     - 99.5%, 99.0%, 96.7%, 100%
     - the same
     - not compared

The bench's latency and workload figures hold on the top's final netlist too: sign-off's
``gatesim`` (20 of 20 runs) passes the bench, whose assertions carry the bounds, on the
synthesized and the final netlists.

.. image:: release-1.0_top.png
   :alt: Routed spf_top of run release-1.0 after its two ECO rounds

The picture is the final database (variant ``eco``), written by ``make top-image`` with
``TOP_IMAGE_ODB`` set to it.

Worst paths
-----------

From sign-off's timing of each level in ``func`` mode (``timing/func/*/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Level, check
     - Slack
     - From
     - To
   * - ``spf_top``, setup, slow
     - +0.093 ns
     - ``u_keep.kept_valid``
     - ``u_merger.g_stream[0].u_buffer.out_data[36]``
   * - ``spf_top``, hold, fast
     - +0.050 ns
     - ``u_distributor.g_sector[2].g_lane[3].lane_data[17]``
     - ``g_port[2].u_port.bus_rdata[0]`` (scan data pin)
   * - ``spf_sector``, setup, slow
     - +0.201 ns
     - ``reads_window``
     - ``g_bank[1].u_check/read_seed_q[25]``
   * - ``spf_sector``, hold, fast
     - +0.047 ns
     - ``u_seed_buffer/odd_data[31]``
     - ``u_seed_buffer/g_half[1].g_odd[4].g_entry.value[31]``
   * - flat, hold, fast
     - +0.015 ns
     - ``g_port[0].u_port.cfg_write``
     - ``u_sector0/u_regs/request_write``

The hold miss of the first pass
-------------------------------

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 73 s
           fail hold/func/fast_1p32V_m40C: -0.010576 ns (at least 0), u_bridge.cfg_req[2]$_DFF_PN0_/Q to scan_lockup_16_0/D; 1 of 9659 endpoints miss, by 0.01058 ns in all

The latch closes on the west tap's branch, 0.24 ns after the bridge's flop is clocked
at the fast corner, and the path is a wire. The ECO's own session read the same
-0.0106 ns on sign-off's extraction, and ``repair_timing -hold`` then listed the
endpoint, changed no cell on its path and reported it at +0.069 ns: a trial session
that ran only the repair on the final database showed the same, so the repair's
estimate of that net had replaced sign-off's extraction.

The ECO now reads each lockup latch's hold slack on sign-off's extraction before any
repair, and puts an ``sg13g2_dlygate4sd1_1`` at the data pin of each one under the
margin once the repairs are done (``flow/scripts/lockup_hold.tcl``). Two first forms
failed: ``insert_buffer`` stopped the ECO's session with a floating-point exception in
its legalizer, and a cell made in the database ahead of ``repair_timing`` stopped it
with ``EST-0104`` (inconsistent parasitics state).

Restarts
--------

The clone was moved forward four times, each time with ``git pull --ff-only`` and
without touching its build folder:

* At 06:36, to ``f4bb16a``, which changed only the hand-off views' rules and scripts.
  None of these enters the key of a stage that had run or was running. The partition's
  hand-off views were written by ``make sector-handoff-views`` in the clone by hand,
  since the running make had read its rules before that target existed.
* At 09:52, to ``8f28047``, with the lockup step, and ``make signoff`` started again. It
  was stopped in its first ECO round, by the end of the session that ran it.
* At 10:17, to ``0688fbb`` (records only), and ``make signoff`` started again. The first
  ECO round added the delay cell. The second stopped at once, since the step found the
  latches by name and took the delay cell for one (``STA-0363``, pin
  ``scan_lockup_16_0_hold/D`` not found), and sign-off then read the second round's
  database of the first pass, which the failed round had left in place, and failed on
  the same miss.
* At 11:23, to ``7d557ea``: the step finds the latches by their cell, names a further
  delay cell anew, and each ECO round removes its variant's results before it starts,
  so that a round that stops leaves nothing for sign-off to read. This is the run that
  passed.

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
     - setup +0.093 ns (slow); hold +0.015 ns (fast), +0.171 ns (slow)
   * - Level skew, pairs across the partition pins
     - 0.475 ns (slow), 0.327 ns (fast), limit 0.5 ns
   * - ``axi_clk`` against ``core_clk`` at the bridge
     - +0.067 ns (slow), +0.030 ns (fast) over 2,717 pairs, limit 0.1 ns
   * - Liberty views against sign-off
     - every figure within 0.05 ns, both levels, three corners, apart from the top's
       hold at ``s_axi_wvalid`` and ``s_axi_arvalid`` (below)
   * - Scan shift
     - 20 chains, longest 2,676, every bit out as shifted in (840 s), chain 16 through
       the delayed lockup latch among them

The level skew's worst pair is a distributor lane register at 5.858 ns and the
partition's input register ``u_sector1/data_q[102]`` at 6.333 ns. The top's tree is
balanced to the partition's build views, whose mean arrival (2.492 ns at the slow
corner) lies 0.361 ns under sign-off's (2.853 ns). Flat timing's tightest hold path
runs from the port register ``g_port[0].u_port.cfg_write`` into the partition's
``u_sector0/u_regs/request_write`` at +0.015 ns (fast), 0.035 ns under the top's own
sign-off, which times the partition by its views.

The check compares each port with the slack that sign-off lists for it, and sign-off
lists one path for each endpoint. The top's views put the hold of ``s_axi_wvalid`` and
``s_axi_arvalid`` 0.286 and 0.212 ns under those figures at the slow corner (0.189 and
0.150 ns at the typical one), which the check passes for an input. A session of
OpenSTA on sign-off's database, extraction and effective constraints at the slow corner
(``report_checks -from`` each port, ``-path_delay min``) gave their worst hold paths
as 0.82 ns to ``u_axi.s_axi_awready`` and 1.00 ns to ``u_axi.state[0]``, against the
views' 0.846 and 1.009 ns. Sign-off lists those endpoints under other startpoints, so
its listed figures for the two ports (1.132 and 1.221 ns, to ``u_axi.state[3]`` and
``u_axi.state[2]``) are not their worst, and the views agree with the true worst within
0.03 ns. The typical corner was not checked that way. For the same reason the check
compares 646 port figures of the top at the fast corner, against 647 at the others:
sign-off lists no hold path from ``s_axi_arvalid`` there, so that figure is not
compared at all.

``scripts/liberty_check.tcl`` now names each check that the view times and sign-off
lists no path for. Run by hand on the views and sign-off reports of ``release-1.0``
after the run, it named 25 such checks of the top at the slow corner and 26 at the
fast one, all on the AXI4-Lite inputs (the address bits, the valid and ready inputs),
and one of the partition at the slow corner (``out_ready`` hold). Those figures are
not compared with anything; the two checked by hand above are the only ones read
another way.

Not done and open
-----------------

* A second whole run from an empty build folder at ``7d557ea``.
* The top is built with the partition's nominal build views, up to 0.32 ns optimistic,
  so the level skew reads 0.475 ns of 0.5 ns. Building the top on the hand-off views
  would need the partition's sign-off before the top's synthesis and about 5.5 hours
  for a whole run.
* One mutant of the top survives sign-off's ``mutants`` check, which passes with it:
  the seed projector's early-take limit (``engine_reads_left[e] <= 5'd4`` taken as
  ``5'd0``, engine 2 of ``u_sector1``). With it the bench's figures stay inside every
  bound of the specification. The design workload's lookups read 44 for the design's
  41, and at most 48 for 43 over the first 8,160 windows of the workload generator's
  pattern (some above the generator's own read limit), with no stub dropped and a seed
  latency of 8. The specification states no rule for when an engine's next seed is
  taken, so no test drawn from it tells the mutant from the design. Those figures come
  from a Verilator run of the bench on the design and on the mutant, outside sign-off.
