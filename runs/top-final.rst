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
