Release 1.1
===========

This is the record of the first run of release 1.1. Its second run, ``release-1.1b``
at ``0cc7824``, signed release 1.1 off (record ``release-1.1b``).

Run ``release-1.1`` is ``make signoff NUM_CORES=14`` in one clean clone of commit
``f31ec0b``, with an empty build folder and the locked limits beside the checkout. It
started at 02:45:49 UTC and ended at 07:33:35, 4 h 48 min, without a restart. Both
levels passed sign-off (``SIGNOFF PASS``, 30 checks each for the partition and 31 for
the top) and ``signoff run --release``, on the top built, repaired and signed off on
the partition's hand-off views. Every own step passed except the bridge skew: the
``axi_clk`` registers of the register bridge are clocked 0.120 ns (mean) before the
core-side handshake registers at the slow corner, over the 0.1 ns allowed. **Release 1.1
is therefore not signed off, and release 1.0 stays the released design.** The cause is
in the top's clock tree step and is fixed in the flow (``4427b8a``), which has not yet
been run through to a routed top.

.. code-block:: text

   signoff: summary
   pass build_sector
   pass sector_views
   pass build_top
   pass spf_sector
   pass spf_top
   pass top_views
   pass ir_total
   FAIL bridge_skew
   pass level_skew
   pass flat_timing
   pass liberty_check
   pass utilization
   pass channel_width
   pass scan_shift
   signoff: 1 steps failed

Step times
----------

The commit differs from the flow of record ``top-handoff`` only in the stub pins'
pitch, now 4.8 um instead of 2.4 um (x 2,914.56 to 3,548.16 um on the north edge), so
that the aligner inputs' buffers, hold delay cells and input registers spread over
634 um of edge, about the width of the distributor's shared stages. The top's detailed
routing took 52 minutes, against 2 h 06 min in run ``top-hv1`` and 1 h 38 min in
``release-1.0``, and its first ECO round 10 minutes, against 64 and 44. The first
routing pass reached no violation in its 22nd round. The top's sign-off now dominates,
83 minutes, of which 4,960 s are DRC with the kit's extra rules, which shared the
machine with the release runs and the scan shift.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
   * - Partition synthesis, floorplan, placement, clock tree, global routing
     - 02:45
     - 03:02
   * - Partition detailed routing, final report and GDS
     - 03:02
     - 03:33
   * - Partition ECO, two rounds with sign-off's extraction between them, LEF
     - 03:33
     - 04:08
   * - Partition extraction and hand-off views
     - 04:08
     - 04:14
   * - Partition sign-off (beside the top)
     - 04:14
     - 04:48
   * - Top synthesis and floorplan
     - 04:14
     - 04:15
   * - Top global placement, repair and detailed placement
     - 04:15
     - 04:27
   * - Top clock tree
     - 04:27
     - 04:32
   * - Top global routing, no overflow
     - 04:32
     - 04:35
   * - Top detailed routing, three antenna rounds (187, 19 and 1 diodes)
     - 04:35
     - 05:27
   * - Top final report and GDS
     - 05:27
     - 05:30
   * - Top ECO, three rounds with sign-off's extraction before each
     - 05:30
     - 05:52
   * - Top sign-off, with utilization, channels and scan shift beside it
     - 05:52
     - 07:15
   * - Top views, IR sum, flat timing, level and bridge skew
     - 07:15
     - 07:30
   * - Hand-off and Liberty check
     - 07:30
     - 07:34

``signoff run --release`` ran by hand in the same clone, each level with its own
``--out`` (``build/release/spf_sector``, 05:01 to 05:24, four jobs, and
``build/release/spf_top``, 05:54 to 06:11, six jobs), beside the run.

The top's first ECO round found the scan lockup latch at -0.0176 ns on sign-off's
extraction and delayed it, repaired setup and hold, and routed 117 nets again. The
second and third rounds each found four endpoints under the repair's hold margin and
routed 2 nets again, and no round found a register input under 0 ns on sign-off's
extraction before its repair.

Partition
---------

The partition's figures equal those of ``release-1.0``. Its stages are unchanged but
for the ECO's check for nets that lost their wires.
Its mutants now read 100% with the pacing checks of the bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.0``
     - ``release-1.1``
   * - Setup, func, slow / typical / fast
     - +0.201 / +1.608 / +2.337 ns
     - the same
   * - Hold, func and shift, fast
     - +0.047 / +0.046 ns
     - the same
   * - Mean clock arrival, slow / typical / fast
     - 2.853 / 1.815 / 1.245 ns
     - the same
   * - Placed cells, cell area, utilization
     - 52,283, 1,202,532 um2, 74.4%
     - the same
   * - Wire length, vias
     - 3,522,348 um, 416,287
     - the same
   * - Power, IR drop
     - 43.80 mW, 0.072%
     - the same
   * - Lines, branches, mutants, control mutants
     - 99.7%, 99.6%, 93.3%, 100%
     - 99.7%, 99.6%, 100%, 100%
   * - Sign-off
     - ``SIGNOFF PASS``, 29 checks, and ``--release``
     - ``SIGNOFF PASS``, 30 checks (the lock compared), and ``--release``

Top
---

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.0``
     - ``release-1.1``
   * - Partition views of every stage from synthesis and of sign-off
     - build views
     - hand-off views
   * - Setup, func, slow / typical / fast
     - +0.093 / +1.432 / +2.037 ns
     - +0.134 / +1.341 / +2.034 ns
   * - Hold, func and shift, fast
     - +0.050 / +0.050 ns
     - +0.043 / +0.043 ns
   * - Placed cells, cell area, utilization
     - 28,073, 555,143 um2, 83.0%
     - 28,127, 556,868 um2, 83.0%
   * - Wire length, vias
     - 3,809,864 um, 227,707
     - 3,787,801 um, 226,411
   * - Power, IR drop
     - 223.14 mW, 0.059%
     - 223.37 mW, 0.063%
   * - Clock latency, slew, port skew
     - 6.153 ns, 68.3 ps, 0.209 ns
     - 6.034 ns, 70.9 ps, 0.257 ns
   * - Bench: lookups, dropped stubs, seed latency, readout latency
     - 41 cycles, 0, 8 cycles, 104 cycles
     - the same
   * - Lines, branches, mutants, control mutants
     - 99.5%, 99.0%, 96.7%, 100%
     - 99.5%, 99.0%, 100%, 100%
   * - Sign-off
     - ``SIGNOFF PASS``, 30 checks, and ``--release``
     - ``SIGNOFF PASS``, 31 checks (the lock compared), and ``--release``
   * - Detailed routing, first ECO round
     - 1 h 38 min, 44 min
     - 52 min, 10 min

.. image:: release-1.1_top.png
   :alt: Routed spf_top of run release-1.1 after its three ECO rounds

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
     - +0.134 ns
     - ``u_keep.kept_valid``
     - ``u_merger.g_stream[1].u_buffer.out_data[39]``
   * - ``spf_top``, hold, fast
     - +0.043 ns
     - ``u_axi.access_wdata[5]``
     - ``u_bridge.sector_low_shadow[19]``
   * - ``spf_sector``, setup, slow
     - +0.201 ns
     - ``reads_window``
     - ``g_bank[1].u_check/read_seed_q[25]``
   * - ``spf_sector``, hold, fast
     - +0.047 ns
     - ``u_seed_buffer/odd_data[31]``
     - ``u_seed_buffer/g_half[1].g_odd[4].g_entry.value[31]``
   * - flat, setup, slow
     - +0.134 ns
     - ``u_keep.kept_valid``
     - ``u_merger.g_stream[1].u_buffer.out_data[39]``
   * - flat, hold, fast
     - +0.043 ns
     - ``u_axi.access_wdata[5]``
     - ``u_bridge.sector_low_shadow[19]``

The top's tightest hold path and flat timing's are one path from an ``axi_clk``
register into the bridge, which the early ``axi_clk`` tree below makes tight.

Own measures
------------

.. list-table::
   :header-rows: 1

   * - Measure
     - Limit
     - ``release-1.0``
     - ``release-1.1``
   * - Insertion delay across the levels, slow / fast
     - 0.5 ns
     - 0.475 / 0.327 ns
     - 0.365 / 0.243 ns
   * - Flat timing, setup slow / hold fast
     - 0
     - +0.093 / +0.015 ns
     - +0.134 / +0.043 ns
   * - ``axi_clk`` against ``core_clk`` at the bridge, slow / fast
     - 0.1 ns
     - 0.067 / 0.030 ns
     - **0.137** / 0.062 ns, fail
   * - IR drop of both levels, VDD / VSS
     - 3%
     - 0.103 / 0.131%
     - 0.112 / 0.123%
   * - Liberty views against sign-off, every port check, three corners
     - 0.05 ns
     - listed ports only
     - 548 and 672 checks a corner, largest 0.043 ns (``out_valid`` setup, partition, slow)
   * - Utilization at RTL freeze, channels
     - 52% +- 0.5, 30 um
     - 52.05%, 29.76 um
     - 52.05%, 29.76 um
   * - Scan shift, 20 chains
     - every bit
     - pass
     - pass

The level skew's worst pair is a distributor lane register of partition 0
(``g_sector[0].g_lane[1].lane_data[20]``, 6.168 ns) against ``u_sector0/data_q[52]``
(5.803 ns) at the slow corner, and the port stage's ``skid_valid`` against the
partition's ``u_queue/out_data[1]`` at the fast corner.

Bridge skew
-----------

.. code-block:: text

   bridge_skew: slow axi_clk side, 89 registers, arrival 5.945 to 5.960 ns, mean 5.954 ns
   bridge_skew: slow core_clk side, 229 registers, arrival 6.064 to 6.083 ns, mean 6.073 ns
   bridge_skew: slow axi_clk side -0.120 ns from the core_clk side (means)
   bridge_skew: FAIL 2717 of 2717 pairs are more than 0.100 ns apart at the slow corner
   bridge_skew: FAIL the means of both sides are 0.120 ns apart, more than 0.100 ns, at the slow corner

Each side's spread is under 0.02 ns, so the whole miss is the offset between the two
trees. The clock tree step pads the ``axi_clk`` tap to the core-side handshake
registers, legalizes the delay cells, and corrects the goal by what the registers see.
In this run the corrections overshot each time:

.. code-block:: text

   top_cts: axi_clk registers 0.376 ns from the core-side handshake registers (slow)
   top_cts: axi_clk registers -0.364 ns from the core-side handshake registers (slow)
   top_cts: axi_clk registers 0.134 ns from the core-side handshake registers (slow)

The loop stopped after its third correction, which it never timed. ``top-hv1`` had
ended the same way (+0.161, -0.089 and -0.089 ns, then an untimed correction) and
happened to land at 0.042 ns. The step now times every correction, takes up to six
rounds, ends within 0.03 ns and stops the build over 0.06 ns, since sign-off's
extraction has read up to 0.08 ns from this estimate (``release-1.0``: -0.009 ns at the
tree, 0.067 ns at sign-off). It also puts a buffer between each tap's padding and the
tap buffer, so that the tap always sees the same input edge. Trial ``cts-e1`` ran the
changed step on this run's placed top: the ``core_clk`` branches came within
0.068 ns of the target (0.082 ns here), and the ``axi_clk`` side went +0.385, -0.313
and -0.007 ns, so it ended inside the bound in its third round but still overshot
once. With the bound set to 0.001 ns the same step stopped with
``top_cts: axi_clk registers -0.007 ns from the core-side handshake registers after 3
rounds``. Continued through global routing, the trial had no overflow, and the
setup slack before the repair there read -0.341 ns against -0.402 ns in this run. The
changed step has not been run through detailed routing and sign-off.

Not done and open
-----------------

* Release 1.1 is not signed off, because of the bridge skew above. Its next run is a
  whole ``make signoff`` from an empty build folder at the commit with the clock tree
  fix. From this run's step times it takes about 4 h 50 min.
* The ``axi_clk`` correction still overshoots on its first step (trial ``cts-e1``), so
  it converges by repetition, not by a model of the padding. The bound stops a build
  that does not converge, at the clock tree step.
* ``runs/signoff.csv`` was not renewed, since release 1.1 is not made. Sign-off's
  ``record`` check passed on this run against the current file.
* The stub pins' new pitch changes the pin positions that chip integration receives.
  The integration notes keep release 1.0's table and give the new span.
