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

Routed top and sign-off
-----------------------

Run ``top-a1`` was routed to GDS on 6 threads: 0 violations after the first 9 rounds
(47 at round 8), then three antenna rounds (169, 31 and 0 violations; 289 and 64
diodes), about 70 minutes in all. Sign-off, all checks but DRC, bench, coverage and
mutants (``--out build/so_a1``, 8 threads), read:

.. code-block:: text

   OPEN  electrical   13 of 19 items passed
     fail slew/func/slow_1p08V_125C: 7 pins over; worst u_readout.g_bank[1].u_ram.u_macro/A_ADDR[1] 0.7576 ns (at most 0.5952)
     fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_readout.g_bank[0].u_ram.u_macro/A_DOUT[57] 78.6 fF (at most 64),
          u_distributor.branch_data[54]$_DFF_P_/Q 312.3 fF (at most 300)
   OPEN  slack        34 of 42 items passed
     fail setup/func/slow_1p08V_125C: -1.452 ns, u_distributor.input_data[84]$_DFF_P_/Q to u_distributor.decode_unassigned[2]$_DFF_PN0_/D;
          113 of 9661 endpoints miss, by 24.97 ns in all
     fail hold/func/fast_1p32V_m40C: -0.16012 ns, scan_in[19] to u_axi_reset.stage1$_DFF_PN0_/SCD; 2 of 9659 endpoints miss
     fail removal/shift/slow_1p08V_125C: -0.43132 ns, axi_rst_n to u_axi_reset.stage2$_DFF_PN0_/RESET_B; 4 of 1080 endpoints miss
     fail hold/shift/fast_1p32V_m40C: -0.16359 ns, axi_rst_n to u_axi.access_request$_SDFFE_PP0P_/D; 5 of 9659 endpoints miss

(condensed). Every other check that ran passes, among them LVS, antennas, routing,
clocks, crossings, equivalence, IR (0.062%) and the bench on the routed netlist
(``gatesim``). DRC ran on its own (``--out build/so_a1_drc``, 2 threads, 111 minutes)
and passes, with the partitions and the readout macros as black boxes; density was not
checked by it.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - ``top-t1``
     - ``top-a1``
   * - Setup, func, slow
     - -11.573 ns, 333 endpoints, 117 ns
     - -1.452 ns, 113 endpoints, 24.97 ns
   * - Setup, func, typical
     - -2.959 ns
     - +1.371 ns
   * - Hold, func, fast
     - -0.062 ns
     - -0.160 ns (``scan_in[19]``)
   * - Removal, shift
     - -0.214 ns (``core_rst_n``)
     - -0.431 ns (``axi_rst_n``)
   * - Pins over slew and capacitance, slow
     - 58 and 17
     - 7 and 7
   * - Fanout over 8
     - 1
     - 0
   * - Cell area
     - 541,673 um2
     - 547,165 um2

The setup misses now sit in the sector decode, from the distributor's input registers
through the range compares, where the north strip is busiest; the bridge's access paths
no longer appear. The reset ports' removal and hold in shift mode are not timed by the
flow, whose constraints keep the reset ports without a hold relation as in func mode.

Own measures on ``top-a1`` with the partition of ``sector-eco2``:

.. list-table::
   :header-rows: 1

   * - Measure
     - Result
   * - ``make measure-channels``
     - pass: the outer channels are empty, and the central one holds its 3 clock buffers
       and fill
   * - ``make measure-utilization``
     - pass, 52.04% from synthesis
   * - ``make measure-level-skew``
     - pass: 0.386 ns (slow), 0.290 ns (fast)
   * - ``make measure-bridge-skew``
     - fails at the slow corner: the means agree within 0.009 ns at both corners, but 50
       of 2,717 register pairs are 0.100 to 0.120 ns apart, between ``u_axi`` registers and
       the bridge's ``cfg_`` bus registers at the far end of the west tap
   * - ``make measure-flat-timing``
     - fails: func setup -1.452 ns (slow), hold -0.079 ns (fast); shift hold -0.436 ns
       (slow) and -0.335 ns (fast) at the reset synchronizers

Flat timing now reads the partition's parasitics: ``scripts/flat_design.tcl`` read the
partition's SPEF with its ``|`` divider, which left 183,972 partition drivers without
parasitics. Read with ``/`` it leaves 3,500, and each of them drives no net: 2,984
clock-tree dummy loads (``clkload*``) of the top and the partitions, the 512 data
outputs of the bank macros' write ports (``A_DOUT``), which the partition leaves open,
and the four unread AXI address bits (listed by ``report_parasitic_annotation
-report_unannotated`` on ``top-a1``, fast corner). The fast hold inside
partition 3 that the earlier flat run showed (-0.212 ns) came from those missing
parasitics (record ``sector-closure``).

ECO on the routed top
---------------------

.. list-table::
   :header-rows: 1

   * - Run
     - ECO
     - Setup, slow
     - Hold and removal
     - Slew / capacitance pins
   * - ``top-a1``
     - none
     - -1.452 ns, 113 endpoints
     - -0.160 / -0.431 ns
     - 7 / 7
   * - ``top-a1f``
     - full repair (slew, capacitance, setup, hold) and hold of shift mode, 552 nets
       routed again
     - -3.351 ns, 328 endpoints
     - -0.157 ns / met
     - 15 / 13
   * - ``top-a1h``
     - hold only (``TOP_ECO_REPAIR = hold``), 0.2 ns more margin from the test and
       reset ports, 455 nets routed again
     - -3.246 ns, 332 endpoints
     - -0.011 ns / met
     - 15 / 15

Both rounds mended removal, and the hold round nearly closed hold, but each moved cells
next to the repairs, and the incremental routes of the moved nets went through the
busy north strip: ``u_distributor.input_data[118]`` came to drive 456 fF. The ECO is
therefore not part of the top's result; ``make top-eco`` keeps the stage for a later
round that holds its untouched neighbours in place.

Fitted parasitics and the bridge's bus registers
------------------------------------------------

The setup miss of ``top-a1`` came from the flow's wire values, not from the routes: the
repair after global routing read -0.036 ns where sign-off read -1.452 ns, with the
decode's long nets at half their extracted load (record ``parasitics``). Both levels now
read layer values fitted to sign-off's extraction.

Run ``top-r1`` took the top from global placement to global routing with the fitted
values, and its repair after global routing also mends hold at the test and reset ports
and in shift mode. Timed afresh at global routing in func mode, it missed setup by
1.360 ns, on paths that ``top-a1`` had hidden:

.. code-block:: text

   u_axi.access_addr[8]$_DFFE_PP_ (axi_clk, x 131 um)
     -> _25123_ (x 4,937 um) -> _25124_ (x 541 um) -> _27855_/D (core_clk, x 4,912 um)
   slack -1.360 ns; 112 endpoints, the bridge's shadow registers down to -0.69 ns

``_27855_`` and 35 more registers drive ``bus_wdata`` and ``bus_addr``, the
configuration bus. Synthesis leaves them unnamed, so the placement regions labelled them
by their loads, the four partitions' port registers, and they sat over partition 3.
Their ``axi_clk`` paths crossed the block and came back, and at the bridge skew
measure they were the registers 0.12 ns from ``axi_clk`` (run ``top-a1``). The regions
now give the bridge every cell that drives the bus and the logic in front of their
data pins, back to the first register (``flow/scripts/top_regions.tcl``, 123 cells).
The clock trunk gives the 229 ``core_clk`` registers with a path to or from ``axi_clk``
a tap of their own at the west end (``clock_tap_bridge``), which the balancing hook
matches to ``axi_clk``. With the first placement of ``top-r2`` the timing-driven
placer stopped on RSZ-2008 at an overflow of 0.30, with the hold of changes kept and
without, so its reweighting now runs at 0.35 and 0.15 (``top-r2a``).

.. list-table:: Func mode, slow corner
   :header-rows: 1

   * - Run
     - At global routing, fitted values
     - Sign-off
   * - ``top-a1``
     - -1.117 ns
     - -1.452 ns, 113 endpoints
   * - ``top-r1``
     - -1.360 ns (bus registers over partition 3)
     - not routed
   * - ``top-r2a``
     - -0.187 ns, at ``u_sector3/scan_in[3]`` and ``[2]`` only
     - +0.083 ns

The last two misses at global routing were the paths from ``scan_in[15]`` on the west
edge to partition 3's scan inputs, 5 mm away, timed in func mode through the
partition's view, which has no condition on ``scan_en``. Inside the partition each scan
input reaches only the scan input of its chains' first flops, whose SCE follows
``scan_en``, held at 0 in func. The func constraints now make these paths false for
setup, and the chain trace of the scan shift simulation proves the structure on the
routed netlists: it fails when a scan input reaches any other pin (checked on a partition
with one flop's data input moved onto ``scan_in[0]``, in ``make scan-shift-selftest``).
On ``top-r2a`` with ``sector-eco2`` every scan input reaches only scan inputs of the
47,210 flops whose SCE follows ``scan_en``, and all 20 chains shift (``make
scan-shift-top``, 821 s).

Sign-off of ``top-r2a`` (``build/so_r2a``, every check but DRC, bench, coverage and
mutants, which do not depend on the layout):

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-a1``
     - ``top-r2a``
   * - Setup, func, slow
     - -1.452 ns, 113 endpoints
     - +0.083 ns
   * - Hold, fast
     - -0.160 ns at ``scan_in[19]``
     - -0.017 ns at ``stub_data[12]`` to ``u_distributor.input_data[12]``, 8 endpoints
   * - Removal, shift
     - -0.431 ns at ``u_axi_reset.stage2``
     - met
   * - Slew, slow
     - 7 pins
     - none
   * - Capacitance, slow
     - 7 pins
     - 8 pins, readout macro ``A_DOUT``, up to 74.3 fF (limit 64 fF)
   * - Clocks, LVS, IR, routing, gatesim, equivalence
     - pass
     - pass
   * - Cell area, power
     - 547,165 um2, 222.1 mW
     - 554,490 um2, 223.1 mW

The router left one Metal5 short over the edge of readout macro 0 after its last round
(``net8761`` and ``net12254``), which sign-off's routing check, DRC and LVS do not find.
The ECO stage now strips the wires of the nets in the router's last report and routes
them again with its repairs.

The own measures on ``top-r2a`` with the partition's ``sector-eco2`` outputs:

.. list-table::
   :header-rows: 1

   * - Measure
     - ``top-a1``
     - ``top-r2a``
   * - ``make measure-bridge-skew``
     - fail: 50 of 2,717 pairs 0.100 to 0.120 ns apart (slow)
     - pass: worst pair 0.068 ns (slow), 0.025 ns (fast); the 229 ``core_clk``
       registers arrive within 14 ps of each other (slow)
   * - ``make measure-level-skew``
     - 0.386 ns (slow), 0.290 ns (fast)
     - 0.394 ns (slow), 0.376 ns (fast), pass
   * - ``make measure-flat-timing``
     - func setup -1.452 ns, hold -0.079 ns; shift hold -0.436 ns
     - func setup -0.607 ns and hold -0.056 ns, shift hold -0.056 ns, all inside the
       partitions (as in ``sector-eco2``'s own run)
   * - ``make measure-channels``, ``make measure-utilization``
     - pass, 52.04%
     - pass, 52.04%
   * - DRC (sign-off, ``build/so_r2a_drc``)
     - pass
     - pass, 3,562 s

ECO rounds on ``top-r2a``
-------------------------

The ECO stage now holds every cell that its repair leaves as it was while the new and
resized cells are legalized (27,955 held), strips the wires of the nets in the
router's last report, and buffers each readout macro output whose farthest load lies
more than 100 um away at its pin (24 outputs). The buffers are added after the
repairs, because ``repair_design`` stopped on the database edits with ``[ERROR EST-0104]
inconsistent parasitics state``, and ``insert_buffer`` with the incremental routes open
ended in signal 8. Three rounds started from ``top-r2a``: hold only (76 hold cells, 154
nets routed again), the full repair (177 nets) and the full repair with the pin
buffers (225 nets). Each read +0.04 to +0.11 ns of setup and +0.05 ns of hold on its
global routes, but the detailed router's antenna rounds took about 4 minutes an
iteration with 20 to several hundred violations left, and after two and a half hours
none had finished. They are not the result, and the top's hold and capacitance misses stay open.

Readout pin buffers and input hold margin (runs ``top-t2``, ``top-t2e``, ``top-t2f``)
---------------------------------------------------------------------------------------

Run ``top-t2`` took the top from global placement of ``top-r2a``'s synthesis and
floorplan to GDS on 7 threads, with two changes against ``top-r2a``'s misses:

* Each readout macro data output whose farthest load lies more than 100 um away gets a
  buffer at its pin at placement, before the repair (``flow/scripts/top_repair.tcl``
  with ``flow/scripts/macro_pin_buffers.tcl``): 28 buffers, kept from the repairs'
  buffer removal. The ECO stage uses the same procedure.
* The repair after global routing gives the aligner and readout inputs 0.1 ns of hold
  margin more (``TOP_INPUT_HOLD_MARGIN``): the input registers' clock arrives 0.37 ns
  after the mean arrival that the input delays refer to (``stub_data[12]``, sign-off of
  ``top-r2a``). 77 hold buffers in func mode and 5 in shift mode.

Global routing ended with 0 overflow. Detailed routing reached 0 violations in 23 rounds
(1 h 14 min); its antenna repair then placed 228 diodes for 144 violations, and the
router's next pass held 40 violations for three rounds of 13 to 17 minutes each, on one
thread, before clearing them: 2 h 37 min in all, against 66 minutes for ``top-r2a``.
The router's last report is empty.

The floorplan came from ``top-r2a``, so the routed top holds the partition's abstract of
``sector-eco2``, while the flow timed it with ``sector-rc``'s Liberty views. A timing
preview against the partition's result (``sector-pb-eco3``'s views; ``build/so_top_t2_pre``,
``--only slack,electrical,levels,clocks,grid``) and a whole sign-off that was stopped
after 30 minutes, before DRC (``build/so_top_t2``), read:

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-r2a``
     - ``top-t2``
   * - Readout macro data outputs over 64 fF
     - 8, up to 74.3 fF
     - none; no slew, capacitance or fanout pin over
   * - Hold at the stub inputs, fast
     - -0.017 ns, 8 endpoints
     - met
   * - Setup, slow
     - +0.083 ns
     - -0.036 ns, 1 endpoint (``u_readout.u_input.skid_valid`` to a merger buffer's
       ``out_data[36]``)
   * - Hold, fast, both modes
     - -0.017 ns
     - -0.057 ns, 4 endpoints, ``u_bridge.access_rdata`` to ``u_axi.s_axi_rdata``: the
       ``axi_clk`` register's clock arrives 0.255 ns after the ``core_clk`` register's,
       on top of 0.25 ns of inter-clock uncertainty
   * - Clocks, grid
     - pass
     - pass (the readout pin buffers' supplies connected by
       ``flow/scripts/connect_supplies.tcl`` on the written database)
   * - LVS, macros
     - pass
     - fail: 26 top wires touch the partition's inner Metal4 at its edge, and the
       partition's LEF differs from the one the layout was made with on Metal4 and
       Metal5

The last row is the finding that decides the next step. The partition's abstract gives
its routed Metal4 and Metal5 shapes as obstructions, and the top routes over the
partitions on those layers where the abstract leaves room. A partition that is routed
again changes those shapes, so the top must be built from its floorplan on the
partition's final views; routing the top on one partition and signing it off with
another is not valid. The flow's keys already rebuild the top from its floorplan when
the views change.

Two ECO rounds ran on ``top-t2`` with the partition's result views, setup and hold
only (``TOP_ECO_REPAIR = timing``):

* ``top-t2e`` timed on the global routes' estimate: it saw no hold miss (worst hold
  +0.050 ns), resized one cell, buffered two readout outputs and routed 7 nets again in
  minutes. It left the misses that sign-off reads.
* ``top-t2f`` read sign-off's extraction of ``top-t2`` for both corners
  (``ECO_SPEF_SLOW``, ``ECO_SPEF_FAST``): it then read -0.057 ns of hold as sign-off
  does, inserted 14 hold buffers and read +0.208 ns of setup and +0.044 ns of hold
  after its repair, and routed 75 nets again: 0 violations after its antenna round
  (8 violations, whose pass again held 20 violations for several slow rounds), 0
  antenna violations, 29 minutes in all. A preview of its sign-off with the partition's
  result views (``build/so_top_t2f_pre``, ``--only
  slack,electrical,clocks,grid,antenna,routing``) read setup +0.213 ns and the
  bridge-to-AXI hold met, but hold -0.045 ns at two other endpoints
  (``u_axi.access_addr[3]`` to a register of the bridge), which the ECO had read at
  +0.044 ns or more on its own timing; clocks, grid, antennas and routing pass, with no
  electrical pin over. As in the partition, one ECO round on sign-off's extraction
  leaves a few endpoints that the next round's extraction shows.

``make top-eco`` now runs the top's ECO as the partition's: a round that repairs setup
and hold on sign-off's extraction of the routed top (variant ``eco1``), then a round
that repairs hold on sign-off's extraction of ``eco1`` (variant ``eco``), which is the
top's result (``TOP_LAYOUT``, and ``top_results`` in ``signoff/spf_top.toml``); the
abstracts, the hand-off and the own measures read it. The two rounds have not been run
through make.

The top on the signed-off partition (run ``top-t3``)
----------------------------------------------------

Run ``top-t3`` started from ``top-r2a``'s synthesis netlist, with the database built
again on ``sector-pb-eco3``'s views (``do-1_synth``, then the floorplan: the partition's
master now carries 8,831 Metal4 obstruction shapes, against 9,760 from ``sector-eco2``),
on 8 threads, with this session's flow. Placement put 28 buffers at the readout
outputs and its repair took setup from -0.357 to +0.054 ns. Global routing ended with
0 overflow (14.35% of the resources), and its repair inserted 90 hold buffers in func
mode and 5 in shift mode; the routed stage's report read setup -0.202 ns at the slow
corner with the test ports free. Detailed routing's first pass ran its 32 rounds in 1 h 21 min on
8 threads and ended with 1 violation; the antenna check then found 142 violations and
placed 257 diodes. The first attempt was stopped in the router's pass after them at the
end of a session.

The second attempt routed again from the same global route (``5_1_grt.odb``), on 8
threads: the router's first pass repeated the first attempt's rounds exactly (22,348
violations in the first round, 1 after the last, 1 h 24 min), then three antenna rounds
placed 257, 51 and 3 diodes (142, 24 and 2 violations) and their passes took 1 h 10 min,
about 20 minutes and a few minutes: 2 h 59 min in all. The last antenna check found no
violation. The router's last report holds two shorts, one on Metal4 at (3,160.7,
1,767.7) um between a stub input's buffer output and a hold buffer on another stub input
(``net3846``, ``net12762``), one on Metal5 at (3,683.6, 198.1) um between two repeaters'
outputs over the readout; sign-off's routing check passes. The first is in the densest
spot of the top: 89 cells within 15 um of it, the aligner inputs' buffers, their hold
delay cells from the input margin and the distributor's input registers, under the
stub pins at a pitch of 2.4 um. The router's slow single-thread rounds (``top-t2``'s
antenna pass, the ECO rounds below) most likely work there, but the router does not
report where its rounds spend their time, so that is not shown.

A sign-off preview of ``top-t3`` (``build/t3_pre``, ``--only
parasitics,slack,electrical,clocks,grid,routing,antenna``, 7 threads) read:

.. list-table::
   :header-rows: 1

   * - Check
     - ``top-t3``
   * - Setup, func, slow
     - +0.122 ns
   * - Hold, fast, both modes
     - -0.013 ns, 3 endpoints (0.028 ns in all), ``u_axi.access_addr[4]`` to a register
       of the bridge, as in ``top-t2f``
   * - Slew, capacitance and fanout
     - none over (the pending row for the readout outputs' capacitance fails as stale)
   * - Clocks, grid, routing, antennas
     - pass

Two ECO rounds then ran side by side on sign-off's extraction of ``top-t3``
(``build/t3_pre/parasitics``), on 8 threads each:

* ``top-t3e1``, as ``make top-eco``'s first round (``TOP_ECO_REPAIR = timing``, the nets
  of the router's last report stripped): 5 hold buffers (4 in func mode, 1 in shift
  mode) and 88 nets routed again. Its router's second round ran 52 minutes on one
  thread (64 to 53 violations), and it reached 0 violations after 1 h 27 min; it was
  stopped in its antenna check, since ``top-t3h`` had passed its preview by then.
* ``top-t3h``, hold only (``TOP_ECO_REPAIR = hold``), without stripping the router's
  two shorts: the same 5 hold buffers and one readout output buffer
  (``readout_eco_buffer``), 84 nets routed again, 0 violations, two antenna rounds (5
  and 1 diodes) and 0 antenna violations, 45 minutes to GDS. The ECO read +0.122 ns of
  setup and +0.050 ns of hold after its repair; the kept readout pin buffers were freed
  during the repair and kept again after it (``flow/scripts/kept_buffers.tcl``).

A preview of ``top-t3h`` (``build/t3h_pre``, the same checks) read setup +0.122 ns and
hold +0.048 ns, with no electrical pin over and clocks, grid, routing and antennas
passing. Its pending rows for slack, electrical and levels were taken out and
``top-t3h`` became the top's result (variant ``eco``), with a whole sign-off
(``build/signoff/spf_top``, 11 jobs, ``--record``). After 70 minutes 28 checks had
passed, among them lock, design, bench, coverage, mutants, gatesim, equiv, slack (42
items), electrical, corners, clocks, grid, power, ir, routing, antenna, lvs (11 items)
and macros; DRC was still running, and levels, goals, faults and record come after it.
The run went on to its end (1 h 14 min in all, DRC 4,421 s: 862 KLayout rules, 0
violations, the partitions and readout macros read as black boxes, density not
checked), and levels (``sector-pb-eco3``'s sign-off says PASS) and goals passed:
**SIGNOFF PASS spf_top, 30 checks passed**, with its figures written to
``runs/signoff.csv`` (setup +0.122 ns, hold +0.048 ns, cell area 555,673 um2, wire
length 3.81 m, power 223.28 mW).

The worst paths of that run, each mode at the corner that binds:

.. list-table::
   :header-rows: 1

   * - Check, mode, corner
     - Slack
     - Path
   * - Setup, func, slow
     - +0.122 ns
     - ``u_merger.g_stream[0].u_buffer.out_valid`` to ``u_merger.merge_data[30]``
   * - Hold, func and shift, fast
     - +0.048 ns
     - ``u_axi.access_wdata[19]`` to a hold buffer's register input (``_27867_/D``)
   * - Removal, func, fast
     - +0.224 ns
     - ``u_core_reset.stage2`` to ``u_bridge.axi_up``
   * - Removal, shift, fast
     - +0.307 ns
     - ``axi_rst_n`` to ``u_axi_reset.stage1``
   * - Output hold, fast
     - +0.150 ns
     - ``u_axi.s_axi_rvalid`` to ``s_axi_rvalid``
   * - Setup, shift, slow
     - +22.273 ns
     - ``scan_lockup_16_0`` to a distributor lane register's scan input

The own measures on ``top-t3h`` with both levels' sign-off outputs (``make
measure-flat-timing measure-level-skew measure-bridge-skew measure-channels
measure-utilization``; the partition's outputs are those of ``sector-pb-eco3``):

.. list-table::
   :header-rows: 1

   * - Measure
     - Limit
     - ``top-t3h``
   * - Flat timing, func: setup slow, hold fast
     - 0
     - +0.122 ns, +0.007 ns (3,555 drivers without parasitics, as before)
   * - Flat timing, shift: setup slow, hold fast
     - 0
     - +22.273 ns, +0.007 ns
   * - Clock arrival across the levels (1,681 register pairs)
     - 0.5 ns
     - 0.465 ns slow, 0.312 ns fast
   * - ``axi_clk`` against ``core_clk`` at the bridge (2,717 pairs)
     - 0.1 ns
     - 0.095 ns slow, 0.049 ns fast
   * - Plain channels
     - 30 um, no cell out of place
     - 29.76 um, none out of place (clock buffers and fill in the central one)
   * - Utilization at synthesis
     - 52% +- 0.5
     - 52.04%; final layouts 62.01%

Flat timing passes for the first time: the engines' request loop and the bin writer's
slot registers, which missed inside ``sector-eco2``, are met in ``sector-pb-eco3``. Hold
across the levels is thin (+0.007 ns at the fast corner), and the bridge's slow-corner
balance is 5 ps inside its limit.

Not done
--------

* ``make top-eco``'s two rounds have not been run whole: the top's result ``top-t3h``
  is one hold round on sign-off's extraction, run by hand with the committed ECO
  script, and the first round of the flow's kind (``top-t3e1``) was stopped after its
  routing. The flow's rounds no longer strip the nets of the router's last report, as
  ``top-t3h`` did not, and a round that changes no net keeps the routes.
* Release 1.0, one ``make signoff`` from a clean checkout. Its top part takes about 3
  hours in detailed routing alone on 8 threads; spreading the aligner inputs' cells
  under the stub pins is the first thing to try against the router's single-thread
  rounds, once a run shows that they work there.
* The Liberty views against sign-off (record ``handoff-views``).
* One mutant survives in the seed projector's early-take rule, which the
  specification does not state as a figure; sign-off's mutants check passes with it.
