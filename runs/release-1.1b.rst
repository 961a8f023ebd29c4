Release 1.1, run ``release-1.1b``
=================================

Run ``release-1.1b`` is ``make signoff NUM_CORES=14`` in one clean clone of commit
``0cc7824``, with an empty build folder and the locked limits beside the checkout. It
started at 08:18:40 UTC and ended at 13:29:27, 5 h 11 min, without a restart. It is the
second run of release 1.1: the first, ``release-1.1`` at ``f31ec0b`` (record
``release-1.1``), missed the bridge skew, and the clock tree step was fixed before this
one (``4427b8a``). Both levels passed sign-off (``SIGNOFF PASS``, 30 checks for the
partition and 31 for the top) and ``signoff run --release``, on the top built,
repaired and signed off on the partition's hand-off views, and every own step passed.
**Release 1.1 is signed off at** ``0cc7824``.

.. code-block:: text

   signoff: summary
   pass build_sector
   pass sector_views
   pass build_top
   pass spf_sector
   pass spf_top
   pass top_views
   pass ir_total
   pass bridge_skew
   pass level_skew
   pass flat_timing
   pass liberty_check
   pass utilization
   pass channel_width
   pass scan_shift
   signoff: every step passed

The strict antenna check (``make measure-antenna``) came after ``0cc7824`` and is not
one of the steps above. Its recipe, ``scripts/antenna_strict.sh`` at ``13a4c16``, ran
by hand on this run's top layout beside the top's sign-off (below).

Step times
----------

The commit differs from that of run ``release-1.1`` in the top's clock tree step and
the records. The partition's final database has the same SHA-256 in both runs'
sign-off inputs, and the top's clock tree step printed the same figures as trial
``cts-e1`` on ``release-1.1``'s placed top: ``core_clk`` branches within 0.068 ns of
the target, and ``axi_clk`` corrections of +0.385, -0.313 and -0.007 ns, the last
inside the 0.03 ns at which the loop ends. The
top's detailed routing took 60 minutes (52 in ``release-1.1``), and its sign-off
82 minutes, of which 4,902 s are DRC with the kit's extra rules, which
shared the machine with the release run of the top and the strict antenna check.
Sign-off notes that the deck's density rules were not checked. The partition's stages
to its hand-off views (1 h 40 min), the top's detailed routing (60 minutes) and the
top's sign-off (82 minutes) take most of the 5 h 11 min.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
   * - Partition synthesis, floorplan, placement, clock tree, global routing
     - 08:18
     - 08:37
   * - Partition detailed routing, final report and GDS
     - 08:37
     - 09:13
   * - Partition ECO, two rounds with sign-off's extraction between them, LEF
     - 09:13
     - 09:52
   * - Partition extraction and hand-off views
     - 09:52
     - 09:58
   * - Partition sign-off (beside the top)
     - 09:58
     - 10:34
   * - Top synthesis and floorplan
     - 09:58
     - 09:59
   * - Top global placement, repair and detailed placement
     - 09:59
     - 10:11
   * - Top clock tree, three ``axi_clk`` corrections
     - 10:11
     - 10:15
   * - Top global routing, no overflow
     - 10:15
     - 10:19
   * - Top detailed routing, three antenna rounds (199, 27 and 1 diodes)
     - 10:19
     - 11:19
   * - Top final report and GDS
     - 11:19
     - 11:22
   * - Top ECO, three rounds with sign-off's extraction before each
     - 11:22
     - 11:48
   * - Top sign-off, with utilization, channels and scan shift beside it
     - 11:48
     - 13:10
   * - Top views, IR sum, flat timing, level and bridge skew
     - 13:10
     - 13:26
   * - Hand-off and Liberty check
     - 13:26
     - 13:29

``signoff run --release`` ran by hand in the same clone, each level with its own
``--out`` (``build/release/spf_sector``, 10:35 to 11:00, four jobs, and
``build/release/spf_top``, 11:48 to 12:07, six jobs), beside the run. Both ended in
``SIGNOFF PASS``, 30 and 31 checks.

``runs/signoff.csv`` was renewed from this run's databases by ``signoff run --record``
with ``--only slack,placement,power,routing,size,exceptions`` (and ``constrained`` for
the top), each level with its own ``--out``, in a clone of ``0cc7824``: the partition's
setup slack moved from +0.251 to +0.201 ns and its hold from +0.029 to +0.046 ns, the
top's setup from +0.122 to +0.118 ns and its hold from +0.048 to +0.051 ns, and cell
area, wire length and power by under 1%.

The top's first ECO round repaired setup and hold on sign-off's extraction and routed
104 nets again. The second repaired hold and routed 6 nets again. The third found
nothing to change and kept the routes.

Partition
---------

The partition's figures equal those of ``release-1.1`` and ``release-1.0``: setup
+0.201 ns (slow), hold +0.047 / +0.046 ns (func and shift, fast), 52,283 placed cells,
1,202,532 um2 of cells, 3,522,348 um of wire, 43.80 mW, IR drop 0.072%, lines 99.7%,
branches 99.6%, mutants 100%, control mutants 100%, ``SIGNOFF PASS`` with 30 checks and
with ``--release``.

Top
---

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.0``
     - ``release-1.1``
     - ``release-1.1b``
   * - Partition views of every stage from synthesis and of sign-off
     - build views
     - hand-off views
     - hand-off views
   * - Setup, func, slow / typical / fast
     - +0.093 / +1.432 / +2.037 ns
     - +0.134 / +1.341 / +2.034 ns
     - +0.118 / +1.386 / +2.064 ns
   * - Hold, func and shift, fast
     - +0.050 / +0.050 ns
     - +0.043 / +0.043 ns
     - +0.051 / +0.051 ns
   * - Placed cells, cell area, utilization
     - 28,073, 555,143 um2, 83.0%
     - 28,127, 556,868 um2, 83.0%
     - 28,166, 557,034 um2, 83.0%
   * - Wire length, vias
     - 3,809,864 um, 227,707
     - 3,787,801 um, 226,411
     - 3,789,074 um, 227,470
   * - Power, IR drop
     - 223.14 mW, 0.059%
     - 223.37 mW, 0.063%
     - 223.39 mW, 0.055%
   * - Clock latency, slew, port skew
     - 6.153 ns, 68.3 ps, 0.209 ns
     - 6.034 ns, 70.9 ps, 0.257 ns
     - 6.061 ns, 70.7 ps, 0.224 ns
   * - Bench: lookups, dropped stubs, seed latency, readout latency
     - 41 cycles, 0, 8 cycles, 104 cycles
     - the same
     - the same
   * - Lines, branches, mutants, control mutants
     - 99.5%, 99.0%, 96.7%, 100%
     - 99.5%, 99.0%, 100%, 100%
     - 99.5%, 99.0%, 100%, 100%
   * - Sign-off
     - ``SIGNOFF PASS``, 30 checks, and ``--release``
     - ``SIGNOFF PASS``, 31 checks (the lock compared), and ``--release``
     - ``SIGNOFF PASS``, 31 checks (the lock compared), and ``--release``
   * - Detailed routing, ECO
     - 1 h 38 min, first round 44 min
     - 52 min, first round 10 min
     - 60 min, three rounds 26 min

.. image:: release-1.1b_top.png
   :alt: Routed spf_top of run release-1.1b after its three ECO rounds

The picture is the final database (variant ``eco``), written by
``flow/scripts/save_image.tcl`` with ``ODB`` set to it, as ``make top-image`` runs it.

Worst paths
-----------

From sign-off's timing of each level in ``func`` mode (``timing/func/*/sta.tsv``) and
from ``make measure-flat-timing``:

.. list-table::
   :header-rows: 1

   * - Level, check
     - Slack
     - From
     - To
   * - ``spf_top``, setup, slow
     - +0.118 ns
     - ``u_keep.kept_valid``
     - ``u_merger.g_stream[1].u_buffer.out_data[38]``
   * - ``spf_top``, hold, fast
     - +0.051 ns
     - ``u_distributor.g_sector[2].g_lane[3].lane_data[25]``
     - ``u_sector2/in_data[121]`` (the partition's input, timed on its Liberty view)
   * - ``spf_sector``, setup, slow
     - +0.201 ns
     - ``reads_window``
     - ``g_bank[1].u_check/read_seed_q[25]``
   * - ``spf_sector``, hold, fast
     - +0.047 ns
     - ``u_seed_buffer/odd_data[31]``
     - ``u_seed_buffer/g_half[1].g_odd[4].g_entry.value[31]``
   * - flat, setup, slow
     - +0.118 ns
     - ``u_keep.kept_valid``
     - ``u_merger.g_stream[1].u_buffer.out_data[38]``
   * - flat, hold, fast
     - +0.050 ns
     - ``u_sector3/u_seed_buffer/g_half[0].g_even[14].value[17]``
     - ``u_sector3/u_seed_buffer/g_half[0].g_odd[15].g_entry.value[17]``

The top's tightest setup path and flat timing's are one path. Flat timing's tightest
hold path lies inside a partition copy, 3 ps above the partition's own sign-off figure
(+0.047 ns at the fast corner).

Own measures
------------

.. list-table::
   :header-rows: 1

   * - Measure
     - Limit
     - ``release-1.0``
     - ``release-1.1``
     - ``release-1.1b``
   * - Insertion delay across the levels, slow / fast
     - 0.5 ns
     - 0.475 / 0.327 ns
     - 0.365 / 0.243 ns
     - 0.349 / 0.264 ns
   * - Flat timing, setup slow / hold fast
     - 0
     - +0.093 / +0.015 ns
     - +0.134 / +0.043 ns
     - +0.118 / +0.050 ns
   * - ``axi_clk`` against ``core_clk`` at the bridge, worst pair slow / fast
     - 0.1 ns
     - 0.067 / 0.030 ns
     - **0.137** / 0.062 ns, fail
     - 0.045 / 0.019 ns
   * - IR drop of both levels, VDD / VSS
     - 3%
     - 0.103 / 0.131%
     - 0.112 / 0.123%
     - 0.104 / 0.123%
   * - Liberty views against sign-off, every port check, three corners
     - 0.05 ns
     - listed ports only
     - 548 and 672 checks a corner, largest 0.043 ns
     - 548 and 672 checks a corner, largest 0.043 ns (``out_valid`` setup, partition, slow)
   * - Utilization at RTL freeze, channels
     - 52% +- 0.5, 30 um
     - 52.05%, 29.76 um
     - 52.05%, 29.76 um
     - 52.05%, 29.76 um
   * - Scan shift, 20 chains
     - every bit
     - pass
     - pass
     - pass
   * - Strict antenna check of the merged top layout
     - ratio 220 (kit: 200)
     - not run
     - 9 gates at up to 206.9 (trial ``antenna-r11``)
     - 7 gates at up to 203.8

The level skew's worst pair at the slow corner is a distributor lane register of
partition 1 (``g_sector[1].g_lane[3].lane_data[6]``, 5.815 ns) against
``u_sector1/data_q[102]`` (6.164 ns), 0.349 ns apart; at the fast corner it is the port
stage's ``g_port[0].u_port.u_stream.skid_valid`` (2.393 ns) against
``u_sector0/u_queue/out_data[1]`` (2.657 ns), 0.264 ns apart. Against ``release-1.0``
(0.475 and 0.327 ns) the top's tree, balanced to the hand-off views' latency table,
buys 0.126 ns (slow) and 0.063 ns (fast) of the 0.5 ns, and flat timing's worst hold
rose from +0.015 to +0.050 ns.

Bridge skew
-----------

.. code-block:: text

   bridge_skew: slow axi_clk side, 89 registers, arrival 6.051 to 6.066 ns, mean 6.061 ns
   bridge_skew: slow core_clk side, 229 registers, arrival 6.021 to 6.038 ns, mean 6.030 ns
   bridge_skew: slow axi_clk side +0.031 ns from the core_clk side (means)
   bridge_skew: slow 2717 register pairs, worst +0.045 ns: u_axi.access_wdata[2]$_DFFE_PP_ at 6.066 ns, u_bridge.sector_high_shadow[16]$_DFFE_PN0P_ at 6.021 ns
   bridge_skew: fast axi_clk side -0.007 ns from the core_clk side (means)
   bridge_skew: fast 2717 register pairs, worst -0.019 ns: u_axi.access_addr[9]$_DFFE_PP_ at 2.541 ns, u_bridge.sector_high_shadow[51]$_DFFE_PN0P_ at 2.559 ns

The clock tree step's estimate left the ``axi_clk`` side at -0.007 ns at the slow
corner. Routing, repair and sign-off's extraction moved it to +0.031 ns (means), inside
the 0.06 ns at which the step stops a build and the 0.1 ns of the target. Run
``release-1.1`` read -0.120 ns at the same place.

Strict antenna check
--------------------

Sign-off's antenna check reads each partition by its abstract, which carries no antenna
areas, and the kit's deck counts a net as protected once any diffusion joins it, even
through a metal above the layer it judges. ``scripts/antenna_strict.sh`` runs the kit's
deck on the merged top layout with both counted layer by layer, and fails on any metal
ratio over 220 against the kit's 200 (the margin that the sign-off command's help gives
for this deck) or on any other item. On this run's layout it took 2,214 s on two
threads and passed:

.. code-block:: text

   Ant.b_Metal3: 4 items, limit 200.0, worst ratio 203.8
   Ant.b_Metal4: 7 items, limit 200.0, worst ratio 203.8
   Ant.b_Metal5: 7 items, limit 200.0, worst ratio 203.8
   Ant.b_TopMetal1: 7 items, limit 200.0, worst ratio 203.8
   Ant.b_TopMetal2: 7 items, limit 200.0, worst ratio 203.8
   antenna_report: 32 items over the kit's antenna limits, at 7 gates, each a metal ratio of at most 220, which may stand

The seven transistor gates are two of the scan input of
``u_queue/g_entry[3].value[17]`` in partition ``u_sector0`` (203.8), three inside the
bin bank macro ``g_bank[1]`` of the same partition (200.4), and two of the scan input
of ``g_port[3].u_port.cfg_wdata[20]`` at the top, on net ``cfg_wdata[114]`` (200.8).
Only ``u_sector0``'s copies of the partition's two sites are listed, though the four
copies share one layout; why the others read under 200 was not looked into. On run
``release-1.1``'s layout the same check found nine gates, at up to 206.9 (trial
``antenna-r11``).

Not done and open
-----------------

* The ``axi_clk`` correction still overshoots on its first step (+0.385, then -0.313
  ns), so it converges by repetition, not by a model of the padding.
* The strict antenna check is not part of the run's commit; it ran on this run's
  layout by hand, at a later commit whose flow is otherwise the same.
* The partition's Liberty views keep their uniform offset of about 0.04 ns against
  sign-off (a lumped clock-pin load in the check), inside the 0.05 ns tolerance.
