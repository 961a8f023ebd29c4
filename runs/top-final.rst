Top routing on the partition's placed views
===========================================

Run ``top-r3`` took the top from synthesis to detailed routing on views of the placed
partition of ``sector-r5`` (the same pins and bands as the routed one), so that it could
start before the partition was routed. Those views carry no clock latency, so the tree
was balanced to a latency given by hand (``TOP_SECTOR_LATENCY`` of 2.85 ns slow and
1.40 ns fast). Six threads.

.. code-block:: text

   top_cts: balancing every core_clk branch to 8.575 ns (slow)
   top_cts: axi_clk registers 0.203 ns from the core-side handshake registers (slow)
   top_cts: axi_clk registers -0.348 ns from the core-side handshake registers (slow)
   top_cts: axi_clk registers -0.040 ns from the core-side handshake registers (slow)
   slow: bridge core side 8.771 ns, axi_clk registers 8.832 ns, skew 0.061 ns
   fast: bridge core side 3.928 ns, axi_clk registers 3.800 ns, skew -0.128 ns

Global routing ended with no overflow after 60 rounds. The detailed router went from
26,108 violations to 4 in about 30 rounds, and then kept the same 4 through its
stubborn-tile rounds, which had slowed to about 14 minutes each. It was stopped in the
43rd, so the top has no GDS, no final netlist and no sign-off run. The 4 lie together in
the north strip near the bridge:

.. code-block:: text

   Short  _13233_ and VSS      Metal2  (3135.26, 1787.80)
   Short  _13235_ and _13242_  Metal2  (3133.34, 1789.10), twice
   Short  _13223_ and VSS      Metal4  (3137.18, 1787.80)

They look like pin access among crowded cells under a supply strap, which spacing those
cells apart or an ECO on the routed database should clear.

What is known to be off:

* The routed partition's views give 2.44 ns (slow) and 1.23 ns (fast) of latency, as the
  mean of the earliest and latest register, against the 2.85 and 1.40 ns the tree was
  balanced to. The top must be run again from the floorplan on those views.
* The routed partition keeps 117 signal shapes in its Metal5 bands, which its abstract
  lists as obstructions. The placed views had none, so the top's wires may cross them.
* ``axi_clk`` is 0.128 ns from ``core_clk`` at the bridge at the fast corner, over the
  0.1 ns that the specification allows. The balance is made at the slow corner only.
* The flow's timing report after global routing (-2.042 ns setup) is in the flow's own
  mode, where ``test_mode`` and ``scan_en`` are free and time as data. Sign-off's modes
  hold them constant.

Top on the routed partition's views
===================================

Runs ``top-r4`` and ``top-r5`` took the top from synthesis on views of the routed
partition. Both legalized with one site of padding on each side of every cell, which the
crowding of the distributor's region edges in ``top-r3`` called for (60 um windows at
90 to 100% of cell area there).

``top-r4`` used the first ECO's views, with the partition latency given by hand as the
registers' mean arrival that sign-off reported (2.781 ns slow, 1.218 ns fast). Its
global route ended with 1,502 overflows over the partitions' north bands (Metal3 217,
Metal4 629, Metal5 651) and stopped. The abstract had kept one box around all of a
net's shapes in a band, so that a net with two via landings 490 um apart blocked the
band between them, and together the boxes covered the whole Metal4 band.

``top-r5`` used the views of ``sector-eco2``, whose abstract keeps each landing and
segment, and whose partition latency is the registers' mean arrival that the abstract
writes (2.514 ns slow, 1.203 ns fast, with no driving cell on the clock pin). Eight
threads to the tree, then fourteen.

.. code-block:: text

   top_cts: partition clock latency 2.5141 ns (slow), 1.2026 ns (fast)
   top_cts: balancing every core_clk branch to 5.868 ns (slow)
   slow: bridge core side 5.963 ns, axi_clk registers 5.898 ns, skew -0.064 ns
   fast: bridge core side 2.715 ns, axi_clk registers 2.546 ns, skew -0.169 ns
   slow: setup WNS -0.672 TNS -1.756 ns, hold WNS 0.081 TNS 0.000 ns   (after the tree)
   fast: setup WNS 1.297 TNS 0.000 ns, hold WNS 0.051 TNS 0.000 ns

The balance target fell from 8.575 ns to 5.868 ns, so the taps carry less padding. The
``axi_clk`` skew at the fast corner grew to 0.169 ns, since the padding is set at the
slow corner only, and the delay cells on the ``axi_clk`` side scale from slow to fast
differently from the buffers of the ``core_clk`` trunk.

Global routing kept 48 overflows after 60 rounds (Metal3 13, Metal4 5, Metal5 30), over
the bridge and partition 1's north band (x 2,400 to 3,100 um, y 1,500 to 1,800 um).
The flow's stage stops on them twice: its repair's incremental routes ran
single-threaded for over 20 minutes without ending, and with that repair skipped, the
incremental route after power recovery stops with GRT-0116. The project's stage now
routes with ``-allow_congestion`` and leaves out both. Timing on those global routes:

.. code-block:: text

   slow: setup WNS -12.566 TNS -117.130 ns, hold WNS -0.080 TNS -0.235 ns
   fast: setup WNS -5.218 TNS -18.812 ns, hold WNS -0.072 TNS -0.415 ns

The worst paths start at the bridge's and the distributor's shadow registers. The
router sent their nets round the congestion: ``u_bridge.sector_low_shadow[40]``, five
pins within 550 by 38 um, got 11.9 mm of guides. A repair on the routed database in the
same form as the partition's ECO stopped in its first incremental route with GRT-0183
(heap underflow in 3D maze routing) on a two-pin net in the same area, so no such
stage is in the flow yet. The congestion has to go first.

Trial ``top-g9`` repeated that global route on the same tree database with the 4,345
small Metal4 and Metal5 obstructions of the partition (its band landings, under 1.5 um
on a side) deleted from the master. It ended with the same 48 overflows and the same
resource counts, so the landings are not the cause. What else changed from ``top-r3``,
which reached no overflow, is the cell padding at legalization, the partition's timing
views and latency, and so the placement and the tree. Which of these brings the
overflow was not measured.

The detailed router started on those global routes with the overflow and went from
26,683 violations in its first round to 9,009, 1,426, 473, 224, 130, 129 and 87 by the
ninth. Its rounds had slowed to about 8 minutes and then over 15, and it was stopped in
the tenth to land the session's work, so the top again has no GDS, no final netlist and
no sign-off run. The detailed router follows the global routes, so it would have
kept the detours above. The
partition's abstract now writes its registers' mean arrival, and the top's tree is
balanced to it, so a later run needs no latency given by hand.

.. image:: spf_top_grt.png
   :alt: spf_top after global routing in run top-r5

