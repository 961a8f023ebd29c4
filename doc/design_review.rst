Design review
=============

The plan of Jicin-SPF was reviewed before design work. Each finding below was shown
with a concrete failing case, and the plan was changed as its fix says. The fixes stand
in the specification and the interface document. The last column names the testbench
run (``+test=``) or the flow run that shows the fix holds.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one request per engine and cycle, four engines reach about 2.7 banks a
       cycle. A window of about 110 reads then needs 40 to 45 cycles, and 44% to 71% of
       windows miss the 41 cycles available and drop seeds.
     - high
     - Each engine requests every bank in which its seed has candidates, each bank
       grants one engine a cycle, there is one check unit per bank, and the first seeds
       are projected while the last stubs are written.
     - ``workload`` (``lookup_cycles``, ``dropped_stubs``)
   * - R2
     - An isolated seed with one candidate in each bank, read one bank a cycle, inserts
       its fourth pair 11 cycles after issue with no conflict.
     - high
     - Such a seed has all four reads granted in one cycle. The bound of 10 cycles
       counts only pairs whose read did not wait.
     - ``latency``
   * - R3
     - With a toggle handshake, a core reset after an odd number of accesses performs
       the last write again on release. A core reset during a write loses it while AXI
       answers OKAY. An AXI reset clears the request between core edges.
     - high
     - Four-phase handshake, idle 0 on both sides, cleared synchronously by either
       reset. An access cut by a core reset answers SLVERR with no effect, and one cut
       by an AXI reset is abandoned and never performed twice.
     - ``reset_core``, ``reset_axi``, ``reset_both``
   * - R4
     - With full bins the engines read until about cycle 76, while window N+2 writes
       the same half from cycle 56. Reads return its stubs as false pairs, and a read
       and write of one address in one cycle is undefined in the macro.
     - high
     - At the deadline every unfinished seed, those inside the engines included, is
       dropped and counted in ``DEADLINE``, and no read of the half follows.
     - ``overflow``
   * - R5
     - Beside the input registers the north strip carried the lanes of two partitions
       (266 wires) and 45 ``cfg_`` wires, against about 168 routable tracks in 60 um.
     - high
     - One shared lane bus with a sector mask on each lane, taken by a register stage
       at each partition's pins, and a north strip of about 100 um sized from its
       tracks. The register bridge sits at the west end, with the sector decode's
       ranges written over the ``cfg_`` bus and the answers chained, so only the
       ``cfg_`` bus crosses the strip from the bridge, driven by registers placed
       with the bridge.
     - top-level global route, no overflow without ``-allow_congestion`` (runs
       ``top-r2a``, ``top-t3`` and ``release-1.0``), and the top's whole sign-off
       passing on the routed strip (runs ``top-t3h`` and ``release-1.0``, records
       ``top-closure`` and ``release-1.0``)
   * - R6
     - Both outer lanes sending to one bank for five cycles fill its four-entry write
       FIFO. The fifth stub is dropped after its slot was reserved, and the lookup reads
       an old or random word as a candidate.
     - medium
     - A slot is reserved only when the FIFO accepts the stub, both lanes of one cycle
       included.
     - ``overflow`` (one-bank burst), gate-level runs from random starts
   * - R7
     - A window of 64 pairs keeps the merger busy until about cycle 128, after the next
       window's copy at about cycle 112, so that window is discarded with
       ``pair_ready`` high.
     - medium
     - Each partition output buffer holds two windows.
     - ``burst``
   * - R8
     - Moving a sector base during traffic bins a window's outer stubs with the old
       base and projects its seeds with the new one. True pairs are lost and no counter
       moves.
     - medium
     - Sector ranges, ``BASE``, ``SCALE``, ``GAIN`` and ``DUP`` are written to shadows
       and loaded at one strobe at every level after ``CTRL.commit``, and travel with
       the window. ``TOL`` is written in place and changes only the windows being
       checked.
     - ``config``
   * - R9
     - On a random workload a sector receives Binomial(96, 0.31) seeds. A seed buffer
       of 32 overflows in 29% of sector windows, and one of 38 in 3.3%.
     - medium
     - The design workload spreads stubs evenly (30 seeds a sector), the depth is
       still set from the cell count, and the random workload's drop rate is reported
       at that depth.
     - ``workload`` (``dropped_stubs``), ``random``
   * - R10
     - With a bin shift of 8, sixteen bins cover 4,096 codes of a sector of about
       5,120, and phi 8,400 in a sector based at 3,584 gives bin 18, aliased to bin 2.
       A shift of 9 uses only 10 bins and raises reads to about 142 a window.
     - medium
     - A sector's range, overlap included, must lie inside its 16 bins. A stub outside
       them is dropped and counted in ``BIN_RANGE``, never aliased.
     - ``config`` (stubs on every sector bound and one bin beyond)
   * - R11
     - A south strip of 230 um leaves 38.7 um beside the readout macros, where about
       200 east-west wires need 48 um of tracks before any cell.
     - medium
     - The macros sit against the south edge with their pins facing north, the
       ``pair_`` pins and output registers in a central gap between them, the merger
       north of them, in a strip of about 280 um.
     - top-level global route, no overflow without ``-allow_congestion`` (runs
       ``top-r2a``, ``top-t3`` and ``release-1.0``), and the top's whole sign-off
       passing (runs ``top-t3h`` and ``release-1.0``, records ``top-closure`` and
       ``release-1.0``)
   * - R12
     - Windows of one pair each fill the window count FIFO long before the 1024-entry
       buffer, and no stall was planned for it.
     - medium
     - A full count FIFO stalls the merger like a full buffer.
     - ``backpressure``

Held for the plan
-----------------

These cases were found while the specification was written. Their fixes are held in
the plan.

.. list-table::
   :header-rows: 1
   :widths: 40 8 37 15

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Partition 2 finds its output buffer full at the copy of window N while the
       others have room. It discards N and keeps N+1, and the merger combines its
       N+1 with the others' N, mixing two events.
     - high
     - One copy decision at the top for all four partitions (``in_keep``), counted
       once in ``WIN_DROP``.
     - ``backpressure``
   * - A seed at phi 4,000 and an outer stub at 4,100 lie in the overlap of sectors 0
       and 1 (3,584 to 4,607). Both partitions accept the pair, and it leaves the block
       twice.
     - medium
     - The ``DUP`` rule. The upper sector rejects a pair whose two phi values are both
       at most the lower sector's upper bound.
     - ``workload`` (event-level model check), ``config``
   * - Window 5 has no pairs and sends nothing, so a readout neighbor that counts
       ``pair_last`` assigns window 6's pairs to window 5. A discarded window shifts the
       count in the same way.
     - high
     - ``pair_window`` carries each pair's window number, counted at the strobe.
     - ``backpressure``, ``workload``
   * - Power-of-two phi bins cannot hold a sector of 5,120 codes in 16 bins. The next
       coarser bin uses 10 bins and raises the reads to about 142 a window, 36 a bank,
       which leaves almost none of the 40 reads a bank for uneven windows.
     - medium
     - ``SCALE``. The phi bin is the offset multiplied by ``SCALE`` and shifted right
       by 16, with ``SCALE`` chosen so that the sector fills its 16 bins.
     - ``workload`` (``lookup_cycles``), ``config`` (the R10 edge case)

Register bridge at the west end
-------------------------------

The move of the register bridge to the west end was reviewed in the same way. In that
change the sector decode keeps its own copy of the ranges, written over the ``cfg_``
bus, and the partitions' answers return on a chained bus. Range writes around a commit,
resets in a range write or in a chained answer, and the bus timing over the strip
showed no fault. R13 is older than the change: the same directed simulation shows it
on the RTL before it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - A commit loads at strobe cycle L and the bridge sees its completion in cycle
       L + 6. A second ``CTRL.commit`` write in that cycle wins over the clear, so
       ``commit_pending``, ``cfg_busy`` and the distributor's armed and taken flags stay
       set and no strobe loads again. ``CTRL.commit`` then reads 1 and every WL write
       answers SLVERR until a core reset. A directed simulation showed it both before
       and after the change.
     - high
     - The completion clears ``commit_pending`` ahead of a commit written in the same
       cycle. That commit joins the one completing, because no WL register can change
       while a commit is pending.
     - ``config``, with a second commit written in each cycle around a commit's
       completion
   * - R14
     - The specification now keeps ``axi_clk`` within 0.1 ns of ``core_clk`` at the
       bridge at every corner, but the clock-tree hook balances them at the slow corner
       only. With that hook, runs ``top-r3`` and ``top-r5`` read 0.128 and 0.169 ns at
       the fast corner (record ``top-final``). With the bridge beside the AXI slave
       the crossing paths are short, so this skew adds to their hold checks.
     - low
     - The limit stands at every corner. Both sides of the balance are built so
       that they scale alike across corners, and an own check reads the skew at the
       bridge on the routed database at the slow and fast corners.
     - ``bridge_skew`` in ``make signoff``
   * - R15
     - The north strip's count leaves out ``commit_done`` and ``unassigned_count`` (4
       wires) from the distributor to the bridge, and ``window_drop`` from the copy
       decision. These now run from the centre to the west end. The busiest stretch
       then carries about 233 wires, not 228 (227 in the text below the table), which
       leaves about 47 of the 280 routable tracks.
     - low
     - Add the status wires to the table and correct the totals. The strip's height
       stays.
     - top-level global route, no overflow, with the crossings at x = 2,400 um counted
   * - R16
     - A write to partition 3 is cut by an AXI reset just after its request leaves the
       bridge. The bridge drops its acknowledge at once but starts no access until the
       chained answer is back, 9 cycles after it sees the reset (6 before the change).
       The interface document gives 4. The ports show no difference, because a
       minimum-length AXI reset keeps the bridge's view of it low for 11 or 12 cycles.
     - low
     - The interface document gives 9 cycles and states that they end inside a
       minimum-length AXI reset.
     - ``reset_axi`` and ``reset_core``, with the sweep also run on a partition 3
       register (it now cuts only a top register and a partition 1 register)
