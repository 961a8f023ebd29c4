Top on the partition's hand-off views
=====================================

Release 1.0's top was built, repaired and signed off on the partition's build views,
which time the partition on the flow's own nominal extraction. Against sign-off's
extraction those views are up to 0.32 ns optimistic at the slow corner, so the top's
own sign-off on paths across the partition pins was an estimate. The flow now writes
the partition's hand-off views before any top stage and every top stage reads them.
This record covers that change, the clock balance that goes with it, the Liberty check
that now compares every port check, the pacing rule that the bench now checks, and run
``top-hv1``, which ran the new flow on the top.

Order of the build
------------------

``make signoff`` now runs, in this order:

#. The partition's stages to its final database (variant ``eco``), as before.
#. The partition's LEF and pin order (``sector-abstract``), written beside the
   hand-off views in ``build/spf_sector/handoff_views``.
#. Sign-off's extraction of the final database, ``signoff run signoff/spf_sector.toml
   --only parasitics`` in ``build/spf_sector/final_extraction`` (82 s in ``top-hv1``).
#. The partition's Liberty views from that extraction, one corner a session, and a
   table of the registers' mean clock arrival against the clock pin's slew at each
   corner (about four minutes).
#. The partition's whole sign-off beside the top's build.
#. Every top stage on those views, then the top's sign-off, and beside it the measures
   that read only the databases (utilization, channels, scan shift). After the top's
   sign-off come the top's views, the IR sum, the three flat measures side by side,
   and the hand-off with the Liberty check.

Synthesis reads the slow view, the floorplan the LEF and both timing views, and every
later stage inherits them through its key. The clock tree also reads the latency table.
The top's sign-off configuration, both ECO rounds, the top's own views and the hand-off
read the same folder. The build views of the partition are no longer written.

The hand-off now checks that the extraction the views time equals sign-off's own. The
two SPEF files differ only in their date line (checked by hand on the extraction of
``release-1.0``'s partition: every other byte of the three corners was equal). The
hand-off views of ``top-hv1`` are byte for byte those of ``release-1.0``, since the
partition's database and its extraction are the same.

Clock balance against the views
-------------------------------

The partition's clock arrival from its pin grows with the slew at that pin. On the
hand-off views' extraction at the slow corner it reads:

.. list-table::
   :header-rows: 1

   * - Slew at ``core_clk``
     - 0.025 ns
     - 0.1 ns
     - 0.2 ns
     - 0.33 ns
   * - Mean arrival, slow
     - 2.551 ns
     - 2.584 ns
     - 2.622 ns
     - 2.659 ns
   * - Mean arrival, fast
     - 1.168 ns
     - 1.187 ns
     - 1.206 ns
     - 1.225 ns

Sign-off's own figure for the partition (2.853 ns at the slow corner) counts from the
clock source through the constraints' ``sg13g2_buf_4``, whose 0.33 ns edge and own delay
the top does not have: its tap buffers give the partition pins about 0.1 ns. The build
views of ``release-1.0`` gave 2.492 ns. The top's tree now reads the table at each
partition pin's own slew, 2.584 ns in ``top-hv1``, so the correction against the build
views is 0.092 ns at the slow corner and 0.003 ns at the fast one, not the 0.361 ns that
sign-off's figure suggested. A trial on ``release-1.0``'s flat layout showed why the
larger figure would be wrong: moving the top's registers 0.36 ns later against the
partitions would have taken the level skew from 0.475 to 0.606 ns.

The tree step also corrects every ``core_clk`` branch once the delay cells are
legalized, as it did for ``axi_clk`` alone. Legalizing moves the stacked delay cells off
their taps, which had left padded branches up to 0.15 ns late.

.. code-block:: text

   top_cts: partition clock latency 2.5513 to 2.6769 ns over its table of slews (slow)
   top_cts: balancing every core_clk branch to 6.042 ns (slow)
   top_cts: core_clk branches within 0.193 ns of the target after legalizing, round 1 (slow)
   top_cts: core_clk branches within 0.079 ns of the target after legalizing, round 2 (slow)

The branch left at 0.079 ns is the partition ``u_sector3``, which sets the target and
has no delay cell to take out. The tree report gives the branches from 5.963 to 6.109 ns
at the slow corner (spread 0.147 ns, against 0.202 ns in ``release-1.0``) and from 2.568
to 2.678 ns at the fast one (0.110 against 0.156 ns).

Run ``top-hv1``
---------------

``top-hv1`` ran ``make signoff NUM_CORES=14`` in a clone whose scripts equal those of
``db4b28b`` (the sign-off rules, testbench and specification were those of
``ca866fe``), with the partition's build folder of ``release-1.0``. The partition's
content keys were converted to paths relative to the checkout, which is what the keys
now hold, and every key was then checked to hash the same inputs as before, so the
partition's stages up to its final database were kept. The top ran from synthesis.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
   * - Partition LEF, extraction, hand-off views
     - 20:53
     - 20:59
   * - Partition sign-off (beside the top), ``SIGNOFF PASS`` with 29 checks
     - 20:59
     - 21:28
   * - Top synthesis and floorplan
     - 20:59
     - 20:59
   * - Top global placement, repair and detailed placement
     - 20:59
     - 21:11
   * - Top clock tree
     - 21:11
     - 21:15
   * - Top global routing, no overflow
     - 21:15
     - 21:18
   * - Top detailed routing, three antenna rounds
     - 21:18
     - 23:23
   * - Top final report and GDS
     - 23:23
     - 23:26
   * - Top ECO, first round
     - 23:26
     - 00:30
   * - Top ECO, second round
     - 00:30
     - 00:34

Detailed routing took 2 h 06 min, against 1 h 38 min in ``release-1.0``, and the first
ECO round 64 minutes, against 44. Both spent most of it on a few tiles in the north
strip at x 3,000 to 3,500 um, under the stub pins, where the first pass needed 27
rounds to reach no violation (9 in ``release-1.0``), about 25 minutes of them on one
thread. That spot held both of ``release-1.0``'s two violations after its sixth round; this
time it held 177 of 177. Placement there is as dense in both runs (2,507 and 2,486
cells in the window at detailed placement, and 20 um bins with up to 114% of their
area in cells at global placement). The last
violations left were shorts between Metal2 signal wires and the 5 um via stacks that
join the Metal1 rails to the TopMetal1 straps.

Sign-off on the first database failed on three nets without wires:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 91 s
           fail slow_1p08V_125C: 3 of 27075 loaded nets have no or partial parasitics (unrouted or open?): access_addr\[3\], bus_addr\[5\], scan_in[18]
   FAIL  slack        37 of 42 items passed, 95 s
           fail hold/func/fast_1p32V_m40C: -0.16202 ns (at least 0), u_axi.access_addr[3]$_DFFE_PP_/Q to _27880_/D; 3 of 9659 endpoints miss, by 0.1894 ns in all

The first ECO round had routed these nets, and its database held every wire. The second
round changed no cell and reported no net to route (``top_eco: no net changed, the
routes are kept``), yet its database held the three nets without wires. Its hold repair
had tried those nets and kept nothing, and the nets' pins were unchanged, so the round's
comparison of pins missed them. Both levels' ECO rounds now count a net that lost its
wire as changed (``12297f0``). That sign-off run was stopped, and the second round was
run again with the fixed script on the first round's database, in a copy of the build
folder (00:41 to 00:46). It routed the three nets again and left no net without a wire,
and sign-off's timing of that database then missed hold at one register input:

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 94 s
           fail hold/func/fast_1p32V_m40C: -0.017602 ns (at least 0), u_axi.access_addr[3]$_DFFE_PP_/Q to _27880_/D; 1 of 9659 endpoints miss, by 0.0176 ns in all

A third round on that database (variant ``eco3``, 00:51 to 00:58) read the same
-0.018 ns on sign-off's extraction, and its hold repair changed no cell and counted the
input as met, as it had done with the lockup latch in ``release-1.0``: the repair's
estimate of the net replaces the extraction. It also lost the same three wires again
and routed them again. Each round now reads every register input under 0 ns on
sign-off's extraction before the repair, and puts a ``sg13g2_dlygate4sd1_1`` at each
one that the repair left with its driver, where the setup slack exceeds 0.6 ns
(``_27880_/D``: 2.409 ns). The flow's ECO now has a third round (variants ``eco1``,
``eco2`` and ``eco``), so that the routes of the second are checked on their own
extraction (``5023420``). The third round's database was signed off as the top's
result of ``top-hv1`` (its folder renamed ``eco`` in the copy).

Sign-off of the top
-------------------

``signoff run signoff/spf_top.toml -j 14`` on the third round's database (00:58 to
02:03) passed every check, with the partition's hand-off views as its
``[[macro]]`` Liberty:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 86 s
   PASS  lvs          11 of 11 items passed, 616 s
   PASS  drc          3 of 3 items passed, 3744 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS spf_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.0``
     - ``top-hv1``
   * - Partition views the top was built and signed off on
     - build views
     - hand-off views
   * - Setup, func, slow
     - +0.093 ns
     - +0.117 ns (``u_merger.g_stream[0].u_buffer.out_valid`` to ``out_data[36]``)
   * - Hold, func and shift, fast
     - +0.050 ns
     - +0.030 ns (``_27882_/Q`` to ``u_bridge.cfg_busy/SCD``)
   * - Clock latency, clock slew, port skew
     - 6.153 ns, 68.3 ps, 0.209 ns
     - 6.128 ns, 74.6 ps, 0.246 ns
   * - Placed cells, cell area
     - 28,073, 555,143 um2
     - 28,077, 555,430 um2
   * - Power, IR drop
     - 223.14 mW, 0.059%
     - 223.17 mW, 0.066%
   * - Mutants, control mutants, lines, branches
     - 96.7%, 100%, 99.5%, 99.0%
     - 100%, 100%, 99.5%, 99.0%
   * - Gate-level runs (20)
     - pass
     - pass, with the pacing checks
   * - DRC with the kit's extra rules
     - 4,054 s, clean
     - 3,744 s, clean

The tightest hold path runs through ``bus_addr[5]``, one of the three nets that the
second round routed again. ``signoff run --release`` was not run on this database.


.. image:: top-hv1_top.png
   :alt: Routed spf_top of run top-hv1 after its third ECO round

The picture is the third round's database, written by ``flow/scripts/save_image.tcl``
as ``make top-image`` runs it.

Own measures
------------

The measures ran by hand in the copy on the signed-off databases, with the commands
of ``make signoff`` (02:03 to 02:18), and the scan shift beside the sign-off.

.. list-table::
   :header-rows: 1

   * - Measure
     - ``release-1.0``
     - ``top-hv1``
   * - Utilization at the outline, final layouts
     - 52.05%, 62.00%
     - 52.05%, 62.00%
   * - Plain channels
     - 29.76 um
     - 29.76 um, only the central channel's clock buffers, diodes and fill
   * - IR drop of both levels, VDD / VSS
     - 0.103%, 0.131%
     - 0.108%, 0.138%
   * - Flat timing, func
     - setup +0.093 ns (slow), hold +0.015 ns (fast)
     - setup +0.117 ns (slow), hold +0.030 ns (fast)
   * - Level skew, pairs across the partition pins
     - 0.475 ns (slow), 0.327 ns (fast)
     - 0.420 ns (slow), 0.255 ns (fast)
   * - ``axi_clk`` against ``core_clk`` at the bridge, 2,717 pairs
     - 0.067 ns (slow), 0.030 ns (fast)
     - 0.042 ns (slow), 0.022 ns (fast)
   * - Liberty views against sign-off
     - listed port figures within 0.05 ns
     - every port check of both levels within 0.05 ns at three corners (548 of the partition and 672 of the top a corner), largest +0.042 ns at ``s_axi_araddr[7]`` hold (slow)
   * - Scan shift
     - 20 chains, 840 s
     - 20 chains, longest 2,676, every bit out as shifted in, 883 s

The level skew's worst pair at both corners is the distributor's lane register
``u_distributor.g_sector[2].g_lane[2].lane_data[4]`` (5.932 ns slow, 2.422 ns fast)
and the partition's input register ``u_sector2/data_q[68]`` (6.351 and 2.677 ns). The
registers' means at the slow corner are 6.127 ns at the top and 6.041 to 6.220 ns in
the four partitions, so the branches themselves now meet within 0.09 ns, and what is
left of the 0.420 ns is the spread inside each tree: the top's lane registers sit 0.2
ns before its mean, and the partition's input registers 0.13 ns after its own. The
change bought 0.055 ns of margin at the slow corner and 0.072 ns at the fast one.

Flat timing's tightest hold path is now inside the top, ``_27882_`` to
``u_bridge.cfg_busy`` at +0.030 ns (fast), the same path and figure as the top's own
sign-off. ``release-1.0``'s tightest, from ``g_port[0].u_port.cfg_write`` into
``u_sector0/u_regs/request_write`` at +0.015 ns, crosses into the partition, which the
top's tree now clocks 0.09 ns earlier against its own registers than it did.


Liberty check
-------------

The check now times each level at each corner on sign-off's own netlist, Liberty files
(read from sign-off's session script, each project file held to the hash that sign-off
recorded), parasitics and effective constraints, and takes each port's worst setup and
hold over all its paths. Where sign-off's listing has a figure for a port check, that
session must agree with it: exactly for an output, and no higher for an input. Every
port check that either the view or the layout times is then compared, in both
directions, within 0.05 ns. Run by hand with ``make liberty-check`` on the views and
sign-off runs of ``release-1.0``:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Compared
     - Agree with sign-off's listing
     - No listed figure
     - Largest difference
     - Session
   * - ``spf_sector``, slow
     - 548
     - 547 of 547
     - 1
     - -0.043 ns, ``out_valid`` setup
     - 35 s
   * - ``spf_sector``, typical
     - 548
     - 547 of 547
     - 1
     - -0.039 ns, ``cfg_rdata[11]`` setup
     - 36 s
   * - ``spf_sector``, fast
     - 548
     - 547 of 547
     - 1
     - -0.034 ns, ``in_data[15]`` hold
     - 37 s
   * - ``spf_top``, slow
     - 672
     - 649 of 649
     - 25
     - +0.046 ns, ``s_axi_araddr[7]`` hold
     - 16 s
   * - ``spf_top``, typical
     - 672
     - 649 of 649
     - 25
     - +0.031 ns, ``scan_in[10]`` hold
     - 18 s
   * - ``spf_top``, fast
     - 672
     - 648 of 648
     - 26
     - +0.023 ns, ``scan_in[10]`` hold
     - 18 s

Every check passed. The session reproduced the hand-run figures of ``release-1.0``
(``s_axi_wvalid`` and ``s_axi_arvalid`` hold 0.821 and 1.000 ns at the slow corner).
The selftest fails on a fast view whose ``s_axi_arvalid`` hold, which sign-off lists no
figure for, is made 0.2 ns short (``FAIL s_axi_arvalid hold model 0.136 ns, layout
0.334 ns``), on ``pair_valid`` 5 ns late, on a layout figure moved 0.1 ns off sign-off's
listed one, on a cut-off listing and on a missing view. The reset ports ``axi_rst_n``
and ``core_rst_n`` are still left out: sign-off bounds them by ``set_max_delay
-ignore_clock_latency``, which the view's clocked check cannot carry.

Pacing rule
-----------

The specification now states how the projector takes seeds and hands them to the
engines (Lookup schedule, Seed take and handoff), and the reference model steps
through it cycle by cycle. The bench compares ``LOOKUP_MAX`` and ``DEADLINE`` of every
partition with the model after every run but ``burst`` and ``config``, whose ``TOL``
reads hold the take stage, and the ``latency`` run adds eight pacing windows that it
reads one by one. Run ``bench-pacing`` is ``signoff run --only
lock,design,bench,coverage,mutants`` on both levels with these checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.0``
     - ``bench-pacing``
   * - Top mutants, control mutants
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Partition mutants, control mutants
     - 28 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Lines and branches, top
     - 99.49%, 98.98%
     - the same
   * - Lines and branches, partition
     - 99.68%, 99.63%
     - the same

The early-take mutant of engine 2 in ``u_sector1`` now fails ``workload``
(``LOOKUP_MAX`` of partition 1 at 44 cycles against the model's 39), ``latency``,
``random`` and the reset runs. The partition's two survivors of ``release-1.0`` are
caught as well. Sign-off's ``gatesim`` with the new checks passed 20 of 20 on the
partition's synthesized and final netlists (``release-1.0``'s partition, run in a clone
of ``db4b28b``), and 20 of 20 on the top's in the sign-off of ``top-hv1``, whose top
mutants read 100% too. The model is exact only while no ``TOL`` read has held the take stage
since the last core reset. The workload and random runs compare each partition's
maximum and total over the run, not each window.

Via stacks in the strips
------------------------

Trial ``top-hv2`` built the top again with the via stacks between the Metal1 rails and
the TopMetal1 straps limited to two columns (``add_pdn_connect -max_columns 2``),
which narrows their Metal2 to Metal4 landings from 4.80 to 0.70 um. Its first routing
pass still held 315 violations after six rounds, all but one between signal wires in
the same window, against 177 in ``top-hv1``, and it was stopped in its seventh round.
The grid stays as it was.

Trial ``top-hv3`` spread the stub pins at a pitch of 4.8 um instead of 2.4 um (x 2,913
to 3,548 um), so that the distributor's input stages have twice the edge under them.
Its first pass went 22,307, 7,598, 7,094, 486, 143, 123, 71 and 62 violations over
its first eight rounds, against 22,533, 8,094, 7,782, 842, 328, 177, 143 and 127 in
``top-hv1``, still in the same strip (x 2,900 to 3,200 um). Its first pass reached no violation in round 22, 42 minutes after global routing,
against round 27 and 82 minutes in ``top-hv1``, and the trial was stopped there,
before its antenna rounds. It changes the
block's pin order, which chip integration would have to take, and it is not in the
flow.

Not done and open
-----------------

* ``top-hv1`` is no release run. It kept the partition's stages of ``release-1.0``, and
  its second ECO round and a third were run by hand with scripts fixed during the run,
  so release 1.1 still needs one uninterrupted ``make signoff`` from an empty build
  folder at its commit. The flow's third round was not run by ``make``.
* From ``top-hv1``'s step times, such a run would take about 6 h 25 min on 14 threads,
  over the six hours it should take, because of the routing at the north strip's
  crowded window.
* The partition's views still carry its Liberty check offset of about 0.04 ns (its
  clock pin is a lumped 0.2 pF load), 7 ps inside the tolerance.
