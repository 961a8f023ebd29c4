Top closure by class
====================

The routed top of run ``top-t1`` (record ``top-final``) missed setup by 11.573 ns, with
58 slew and 17 capacitance violations on the same nets, a tree buffer over the fanout
limit, repair and antenna cells in the channels, and ``axi_clk`` 0.148 ns early at the
bridge. This record takes those misses by class. Each class names the cause found, the
fix, and the figures before and after. Runs ``top-a1`` and ``top-a2`` are built on the
partition views of run ``sector-eco2``, like ``top-t1``.

Wires across the north strip
----------------------------

The bridge sat at the centre, just west of the sector decode. Its AXI side's 80 access
wires ran from the AXI slave at the west end, and the bridge's own logic sat in the
busiest stretch of the strip. In the congestion rounds the router sent the access wires
round the crowd: ``_08687_`` got 7,344 um of guides for a half perimeter of 57 um, and
``u_axi.access_addr[4]`` to ``u_bridge.access_rdata[4]`` missed setup by 11.573 ns.

The register bridge now sits beside the AXI slave, so no ``axi_clk`` path leaves the
west end. Only the ``cfg_`` bus runs east from it. The sector decode keeps its own copy
of the ranges, written over that bus by a range-write strobe, instead of 112 shadow
range wires, and the partitions' answers come back on one chained bus (record
``rtl-freeze``). The change was reviewed like the plan (design review R13 to R16). R13,
a commit that could hang when written in the cycle in which the pending one completes,
was older than the change and is fixed with it. The bench, coverage and mutants pass on
the changed RTL.

``scripts/strip_cut.tcl`` counts the nets that cross the north strip at cuts every 50 um,
by their guides. At placement it also counts the nets whose pins lie on both sides of a
cut.

.. list-table::
   :header-rows: 1

   * - Measure
     - ``top-t1``
     - ``top-a1``
   * - Global-route overflow (router's final report)
     - 2, with ``-allow_congestion``
     - 0, without it
   * - Routed wire length (global route)
     - 4,857,501 um
     - 4,349,145 um
   * - Usage of Metal3 and Metal5
     - 31.47% and 17.45%
     - 30.01% and 15.49%
   * - Densest cut of the strip, by guides
     - 561 nets at x = 3,142 um
     - 548 nets at x = 3,392 um
   * - Nets across x = 2,392 um, by guides
     - 451
     - 365
   * - Nets across x = 1,692 um, by guides
     - 449
     - 402
   * - Worst guide length against half perimeter, nets of 20 um and more
     - 127.9 (``_08687_``, 7,344 um for 57 um)
     - 7.7 (``net10581``, 173 um for 23 um)

At both densest cuts most of the nets are the distributor's own wiring between its input
registers, its decode and its second stages (239 of 561 in ``top-t1``). The register
bridge's own logic no longer crosses the strip's centre.

The congestion maps (``scripts/congestion_map.tcl`` and ``scripts/congestion_map.py``,
from the global-route guides) show the demand over the capacity of each 7.2 um cell.
Their capacity model is the free track length in each cell, which is more generous
than the router's inside the partitions' bands, so the two gcells that the router counted
as overflowed in ``top-t1`` read 94% there. In ``top-a1`` no gcell is over 100% and 79 are
over 90%, all in the north strip over the distributor.

.. image:: spf_top_congestion_t1.png
   :width: 100%

.. image:: spf_top_congestion_a1.png
   :width: 100%

Run ``top-a2`` spread the cells once the regions were released (``TOP_SPREAD = 1``). It
also routed with no overflow, with 4.00 mm of wire against 4.35 mm, but the repair on its
routes stopped in the router (see below), so the spread stays off.

Repair after global routing
---------------------------

The global-routing stage had skipped the flow's repair since run ``top-r5``, because
the incremental routes after it could not end with the overflow it carried. With no
overflow left, the repair was turned on. Three arrangements were tried:

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Result
   * - Repair and incremental routes in the routing session (``top-a1``, ``top-a2``)
     - Signal 11 in ``grt::GlobalRouter::addDirtyNet`` during ``global_route
       -end_incremental``. The router holds no net that was special during its second
       route, and the trunk's nets were, so an update of a trunk net's pin access
       crashed. Locking the cells on the trunk's nets did not avoid it.
   * - Repair in a session of its own, with the routes read from the guides
     - ``[ERROR GRT-0183] Net _13497_: heap underflow during 3D maze routing`` in the
       incremental route after the repair (``top-a1``), and in the repair's own
       incremental update on ``top-a2`` (``net16589``), with and without
       ``-allow_congestion``. The installed OpenROAD aborts there; later releases
       restore the affected edges and continue.
   * - Repair in a session of its own without the incremental route, then the whole
       two-pass route again on the repaired database
     - ``top-a1``: completed with no overflow.

The third is the stage now (``flow/scripts/top_global_route_repair.tcl`` between two
passes of ``flow/scripts/top_global_route_stage.tcl``). The routing session's own timing
report cannot be trusted for the trunk, whose nets it routed while the others were
special, so the figures below come from a session that reads the database and its
guides afresh, with the test ports held at their functional values.

.. list-table::
   :header-rows: 1

   * - ``top-a1`` at global route
     - Setup WNS, slow
     - Hold WNS, fast
   * - Before the repair
     - -0.833 ns
     - -0.129 ns
   * - After the repair and the second route
     - -0.036 ns
     - +0.000 ns

Legalization during repair
--------------------------

With no row of a strip reaching into the channels (see Channels), a repair buffer that
``repair_design`` put on a net over partition 1, 680 um inside its outline, could not be
legalized within the placer's reach (``[ERROR DPL-0036]`` on ``wire16211``, first trials of
``top-a1``). Before every legalization in the top's hooks, cells over a partition, a
readout macro or an outer channel are now moved straight out to the nearer strip
(``flow/scripts/top_channels.tcl``).

Clock trees
-----------

The tree builder gave the root of the ``axi_clk`` tree 16 buffers (limit 8). The tree's
hook now splits any tree buffer over the kit's fanout limit into copies, each driving at
most 8 loads taken west to east, so every load keeps the same number of stages
(``top_cts: clkbuf_0_clock_tap_axi_clk drove 16 loads, now 2 copies of it``, ``top-a1``).

``axi_clk`` had a tap buffer at its port, and delay cells brought it to the core-side
handshake registers at the slow corner. The core side hangs from the trunk's root buffer,
400 um of trunk and the west point's buffer, whose wire delay scales less across corners
than the delay cells do. The ``axi_clk`` tap now hangs from the same two stages: a root
buffer at its port and a buffer beside the trunk's west point.

.. list-table::
   :header-rows: 1

   * - Bridge skew, ``axi_clk`` registers against the core-side handshake registers
     - Slow
     - Fast
   * - ``top-t1``, tree report at placement estimates
     - -0.013 ns
     - -0.148 ns
   * - ``top-t1``, routed, ``make measure-bridge-skew`` (means)
     - -0.262 ns
     - -0.054 ns
   * - ``top-a1``, tree report at placement estimates
     - +0.022 ns
     - -0.026 ns

The routed figures of ``top-a1`` come from the sign-off run below.

Channels
--------

In ``top-t1`` a repair buffer and three antenna diodes stood in the outer channel between
``u_sector0`` and ``u_sector1``, in a row segment of the north strip that reached into the
channel's height. Such segments are now removed in every channel. The central channel
is the only way between the two strips, and 30 net segments cross it after the tree of
``top-a2`` (the reset tree of the south strip among them). A 1.4 mm crossing unbuffered
would load its driver beyond the 300 fF limit, so the central channel keeps its rows for
the clock branch and those repeaters. A first trial with a hard blockage over the
central channel stopped legalization on the repeaters that repair put there. The
specification now states what a plain channel may hold (fill, spacer and tap cells in
any channel, and buffers, inverters and antenna diodes in the central one), and the
channel check follows it. On the routed ``top-t1`` it fails on the outer channel's
buffer and diodes.

Not done
--------

Detailed routing, sign-off and the ECO of ``top-a1`` follow in this record once they have
run.
