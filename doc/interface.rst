Jicin-SPF interface
===================

This document gives what is seen at the ports and registers of ``spf_top`` and of
its partition ``spf_sector``. Cycles are ``core_clk`` cycles unless a line says
otherwise. A bus is little-endian: bit 0 is the least significant.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 8.333 ns (120 MHz). Every data-path register is on it.
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, 16.666 ns, divided by two from ``core_clk`` outside the block.
       Its rising edges coincide with every other rising edge of ``core_clk``.
   * - ``core_rst_n``
     - in
     - Core reset, active low. Asserted asynchronously and released through a
       two-stage synchronizer on ``core_clk``. Minimum length 8 ``core_clk`` cycles.
   * - ``axi_rst_n``
     - in
     - AXI reset, active low. Asserted asynchronously and released through a
       two-stage synchronizer on ``axi_clk``. Minimum length 4 ``axi_clk`` cycles.

Stub input (north edge)
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``stub_valid``
     - 4
     - One valid bit per lane. Lanes 0 and 1 carry inner-layer stubs (seeds),
       lanes 2 and 3 outer-layer stubs.
   * - ``stub_data``
     - 128
     - Lane ``k`` in bits ``[32k+31:32k]``. Ignored where its valid bit is 0.
   * - ``stub_window``
     - 1
     - Window strobe. High for one cycle in the first cycle of every window. The
       stubs of that cycle belong to the new window.

The stub inputs have no ready signal and are sampled in every cycle. They are
ignored while the core side is in reset, and until the first strobe after reset.
Strobes must come at least 48 cycles apart, and the design workload uses exactly
48.

A stub is 32 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[31:18]``
     - ``phi``
     - azimuth, unsigned, 0 to 16383
   * - ``[17:8]``
     - ``z``
     - longitudinal position, unsigned, 0 to 1023
   * - ``[7:3]``
     - ``bend``
     - two's complement, -16 to +15
   * - ``[2:0]``
     - ``tag``
     - carried unchanged

Pair output (south edge)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``pair_valid``
     - 1
     - A pair is offered. Low while the core side is in reset.
   * - ``pair_ready``
     - 1
     - The readout neighbor takes the pair in a cycle where both are high.
   * - ``pair_data``
     - 64
     - Seed stub in ``[63:32]``, outer stub in ``[31:0]``, both unchanged.
   * - ``pair_last``
     - 1
     - High on the last pair of a window.
   * - ``pair_window``
     - 8
     - Number of the window that the pair belongs to.

The output follows the valid/ready rules of AXI4-Stream: once ``pair_valid`` is
high, it and the other outputs hold until the transfer. Windows leave in the order
of their numbers. Within a window the pairs leave in non-decreasing order of the
seed's bend, read as a signed number. Pairs of equal bend leave in partition order,
lowest first, and in a free order within one partition. A window with no pairs sends
nothing, and a discarded window sends nothing.

Windows are numbered at the strobe. The window opened by the first strobe after a
core reset is number 0, and each later strobe adds 1, modulo 256. At most 33
windows can be held inside the block at once (see the specification, Backpressure),
so the number is never ambiguous to the receiver. Discarded windows leave gaps in
the numbers.

AXI4-Lite slave (west edge)
---------------------------

All ``s_axi_`` ports are on ``axi_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - 1
     - in, out
   * - ``s_axi_awaddr``
     - 12
     - in
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - 1
     - in, out
   * - ``s_axi_wdata``
     - 32
     - in
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - 1
     - out, in
   * - ``s_axi_bresp``
     - 2
     - out
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - 1
     - in, out
   * - ``s_axi_araddr``
     - 12
     - in
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - 1
     - out, in
   * - ``s_axi_rdata``
     - 32
     - out
   * - ``s_axi_rresp``
     - 2
     - out

The slave has no ``WSTRB`` or ``PROT`` inputs. Every write is a full word, and
address bits ``[1:0]`` are ignored. The slave handles one access at a time. It
accepts a write when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high, and
raises ``s_axi_awready`` and ``s_axi_wready`` together for one cycle. The slave
chooses at an ``axi_clk`` edge at which it is idle: a write whose ``s_axi_awvalid``
and ``s_axi_wvalid`` are both high at that edge, else a read, and the chosen ready
outputs are high in the next cycle. Responses are OKAY (``2'b00``) or SLVERR
(``2'b10``).

While ``axi_rst_n`` or the core reset holds either side in reset, all three ready
outputs are low and no access is accepted. ``s_axi_bvalid`` and ``s_axi_rvalid``
are low during an AXI reset.

Each access is passed to the core side by a four-phase request and acknowledge.
After ``s_axi_bvalid`` or ``s_axi_rvalid`` is taken, a new access can be accepted
after the handshake has returned to idle, which takes at most 4 ``axi_clk`` cycles.

Accesses cut by a reset
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - Core reset asserted after an access was accepted and before its response
       was given
     - The response is SLVERR, read data 0. The access has no effect, because the
       core reset clears every register it could have written. See the timing
       below for the first cycles of the reset.
   * - AXI reset asserted after an access was accepted
     - No response is given. A write leaves its register either unchanged or
       written once. The core side never performs the access twice. It returns to
       idle within 9 ``core_clk`` cycles after the reset is seen, once the answer of a
       partition access has come back along the return chain. A minimum-length AXI
       reset lasts longer than that.
   * - Access in the first cycle after a reset ends
     - It waits until both sides are out of reset and is then performed normally.

The AXI side sees the core reset through two flops of ``axi_clk``, so it reacts
a few cycles after ``core_rst_n`` falls. Count the rising edges of ``core_clk``
after the fall, the first being edge 1.

.. list-table::
   :header-rows: 1

   * - Response raised at
     - Outcome
   * - ``core_clk`` edge 1, when it is also an ``axi_clk`` edge
     - The answer that the core side completed before the reset: OKAY (or SLVERR
       for a failed access) with the register's value from before the reset. A
       write answered here took effect and is then cleared by the reset.
   * - ``core_clk`` edge 2 or later
     - SLVERR, read data 0.

Every access in flight when ``core_rst_n`` falls is answered by the third
``axi_clk`` edge after the fall. The ready outputs can still be high at the first
three ``axi_clk`` edges after the fall. An access accepted there never reaches the
core registers and is answered SLVERR, read data 0, by the third ``axi_clk`` edge.
From the fourth ``axi_clk`` edge after the fall until the core side is out of
reset, no access is accepted.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Shift enable. 0 in ``func``.
   * - ``test_mode``
     - 1
     - Forces clock gates open and bypasses the reset synchronizers. 0 in ``func``.
   * - ``scan_in``
     - 20
     - Chain inputs. Chains 0 to 15 are the partitions' (four each, partition ``k``
       owns chains ``4k`` to ``4k+3``), 16 to 18 the top's ``core_clk`` flops, 19
       the top's ``axi_clk`` flops.
   * - ``scan_out``
     - 20
     - Chain outputs. Tied low in the RTL, driven once the chains are stitched.

Register map
------------

Addresses are byte addresses of 32-bit registers. Bits not listed read 0 and
ignore writes.

Access kinds:

* RW: read and write.
* WL: window-loaded. A write goes to a shadow copy. The shadow is loaded into the
  working copy at the first strobe after a commit (see ``CTRL``), and the working
  copy then stays with every window opened from that strobe on. A read returns the
  shadow. A write while a commit is pending completes with SLVERR and no effect.
* CNT: 16-bit saturating counter, read-only. A write of any value clears it.
* MON: monitor, read-only. A write of any value clears it.

Any access to an address not in the tables below completes with SLVERR. A read
then returns 0, and a write has no effect.

Top registers, ``0x000`` to ``0x0FF``:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Kind
     - Bits
     - Reset
     - Description
   * - ``0x004``
     - ``CTRL``
     - RW
     - ``[0]`` commit
     - 0
     - Writing 1 requests a commit: the next strobe loads every WL register of the
       top and of the four partitions. The bit reads 1 from the write until the last
       partition has loaded. Writing 1 while the bit reads 1 joins the pending commit.
       Writing 0 has no effect.
   * - ``0x010 + 8k``
     - ``SECT_LO[k]``
     - WL
     - ``[13:0]``
     - 0
     - Lowest phi of sector ``k``, inclusive.
   * - ``0x014 + 8k``
     - ``SECT_HI[k]``
     - WL
     - ``[13:0]``
     - 0
     - Highest phi of sector ``k``, inclusive.
   * - ``0x040``
     - ``UNASSIGNED``
     - CNT
     - ``[15:0]``
     - 0
     - Stubs that lie in no sector.
   * - ``0x044``
     - ``WIN_DROP``
     - CNT
     - ``[15:0]``
     - 0
     - Windows discarded at the copy decision (see the specification, Backpressure).

Partition ``k`` registers, base ``0x100 * (k + 1)``, offsets below:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Kind
     - Bits
     - Reset
     - Description
   * - ``0x00 + 4b``
     - ``TOL[b]``
     - RW
     - ``[11:0]`` phi tolerance, ``[25:16]`` z tolerance
     - 0
     - Tolerances for seeds whose bend field equals ``b`` (0 to 31, the five bend
       bits read as unsigned). Written in place.
   * - ``0x80``
     - ``BASE``
     - WL
     - ``[13:0]``
     - 0
     - Phi of the lower edge of bin 0.
   * - ``0x84``
     - ``SCALE``
     - WL
     - ``[11:0]``
     - 0
     - Bin scale: bin = ((phi - BASE) * SCALE) >> 16.
   * - ``0x88``
     - ``GAIN``
     - WL
     - ``[7:0]``
     - 0
     - Projection gain: projected phi = phi + bend * GAIN.
   * - ``0x8C``
     - ``DUP``
     - WL
     - ``[13:0]`` limit, ``[16]`` enable
     - 0
     - Overlap rule: when enabled, a pair whose seed phi and outer phi are both at
       most the limit is rejected here, because the sector below reports it.
   * - ``0xC0``
     - ``SEED_FULL``
     - CNT
     - ``[15:0]``
     - 0
     - Seeds dropped because the window's seed buffer was full.
   * - ``0xC4``
     - ``BIN_FULL``
     - CNT
     - ``[15:0]``
     - 0
     - Outer stubs dropped because their bin held 8.
   * - ``0xC8``
     - ``BIN_RANGE``
     - CNT
     - ``[15:0]``
     - 0
     - Outer stubs dropped because their phi bin is outside 0 to 15.
   * - ``0xCC``
     - ``FIFO_FULL``
     - CNT
     - ``[15:0]``
     - 0
     - Outer stubs dropped because their bank's write FIFO was full.
   * - ``0xD0``
     - ``DEADLINE``
     - CNT
     - ``[15:0]``
     - 0
     - Seeds not finished at the lookup deadline.
   * - ``0xD4``
     - ``QUEUE_FULL``
     - CNT
     - ``[15:0]``
     - 0
     - Accepted pairs lost because the window's queue held 16.
   * - ``0xD8``
     - ``PAIR_DROP``
     - CNT
     - ``[15:0]``
     - 0
     - Pairs lost with a discarded window.
   * - ``0xE0``
     - ``LOOKUP_MAX``
     - MON
     - ``[7:0]``
     - 0
     - Longest lookup phase since cleared, in cycles from the partition's strobe
       that closes the window (see the specification, Latency). A window cut by the
       deadline counts 49. A window's figure follows from its seeds and their
       candidates by the take and handoff rules of the specification (Lookup
       schedule, Seed take and handoff), and from the round-robin pointers left by
       earlier windows since the last core reset. A window's figure enters it, and its
       drops ``DEADLINE``, at the end of cycle 49 of the Lookup schedule.
   * - ``0xE4``
     - ``SEED_LAT_MAX``
     - MON
     - ``[7:0]``
     - 0
     - Longest seed latency since cleared, over accepted pairs whose read did not
       wait (see the specification, Latency).

Every register resets to 0, so the block needs a configuration after a core reset:
the sector ranges, each partition's ``BASE``, ``SCALE``, ``GAIN``, ``DUP`` and ``TOL``,
and a commit, all before the first strobe. The four partitions are identical and hold
no sector number of their own. Until the first commit every stub lies in no sector and
is counted in ``UNASSIGNED``, except stubs with phi 0.

The pace at which a partition takes its seeds shows only in ``LOOKUP_MAX`` and
``DEADLINE``, and in the pairs that a window cut by the deadline loses.
``SEED_LAT_MAX`` does not show it, because seed issue is counted back from the
seed's first cycle in an engine, and neither does the timing at the ``pair_``
ports, because a window's pairs leave after its copy cycle in bend order.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Where
     - Case
     - Outcome
   * - AXI slave
     - Read and write waiting in the same cycle
     - The write is taken first. A read waits while writes are presented back to
       back, and is taken at the first choosing edge without a complete write.
   * - ``TOL[b]`` during traffic
     - A write while windows are being checked
     - Accepted. A seed takes its tolerances when it is projected, so seeds
       projected from the cycle after the write use the new value, and only the
       windows being checked at the time can change.
   * - ``TOL[b]`` read during traffic
     - A register read and a seed projection want the table in one cycle
     - The register read goes first, and the projection waits one cycle. Only the
       lookup time changes.
   * - WL registers
     - A write while a commit is pending
     - SLVERR, no effect.
   * - Counters
     - A clear and an increment in the same cycle
     - The clear wins, and the counter reads 0.
   * - Seed handoff
     - Several window engines can take the next projected seed
     - An idle engine (no active and no waiting seed) is chosen if there is one,
       else one with a free waiting slot, round-robin: the engine after the last one
       handed a seed goes first. After a core reset engine 1 goes first.
   * - Bank arbiter
     - Several window engines request one bank in one cycle
     - One is granted, round-robin: the engine after the last one granted at that
       bank goes first. After a core reset engine 1 goes first.
   * - Bank macro
     - Write (port A) and read (port B) of one bank in one cycle
     - Always different halves, because reads of a half end at the lookup deadline
       before the next window writes it. A read and a write of one address in one
       cycle never happen.
   * - Write FIFO
     - Both outer lanes to one bank in one cycle
     - Lane 2 is taken first. The FIFO writes its head to the macro and then takes
       stubs while it has room, so a full FIFO takes one stub in a cycle in which it
       writes.
   * - Seed buffer
     - Both inner lanes in one cycle
     - Lane 0 is stored first.
   * - Pair queue
     - Up to four inserts in one cycle, with equal or unequal bends
     - All are stored while there is room. If fewer places remain than inserts, the
       ones stored are free to choose, and the rest are counted in ``QUEUE_FULL``.
       Equal bends leave in a free order.
   * - Merger
     - Heads of several partitions with the same bend
     - The lowest partition number goes first.
   * - Readout macros
     - Write and read of the same macro in one cycle
     - The read goes first and the write waits one cycle.
   * - Readout window-count FIFO
     - Full, with a window's last pair to write
     - The merger stalls like it does on a full buffer.

Partition ``spf_sector``
------------------------

The partition is hardened and placed four times. Every port is registered on the
partition's side.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``core_clk``
     - 1
     - in
     - Core clock.
   * - ``rst_n``
     - 1
     - in
     - Synchronous reset, active low, from a register of the top's reset tree.
       Registered again at the boundary.
   * - ``in_window``
     - 1
     - in
     - Strobe, as ``stub_window`` delayed by the top's pipeline.
   * - ``in_commit``
     - 1
     - in
     - High with ``in_window`` when the strobe loads the WL registers.
   * - ``in_valid``
     - 4
     - in
     - Lane valid bits, already masked for this sector.
   * - ``in_data``
     - 128
     - in
     - Lanes as at ``stub_data``.
   * - ``in_keep``
     - 1
     - in
     - Copy decision. Sampled in the copy cycle: 1 stores the window in the output
       buffer, 0 discards it and counts its pairs in ``PAIR_DROP``.
   * - ``out_free``
     - 1
     - out
     - High in every cycle in which a window slot is empty. A slot empties in the
       cycle after its window's last item enters the output register.
   * - ``out_valid``
     - 1
     - out
     - A stored window is offered: a pair, or an empty-window marker.
   * - ``out_ready``
     - 1
     - in
     - The merger takes the offered item.
   * - ``out_data``
     - 64
     - out
     - Pair, as at ``pair_data``.
   * - ``out_last``
     - 1
     - out
     - Last item of the window.
   * - ``out_empty``
     - 1
     - out
     - The window has no pairs. The item is a marker with ``out_last`` high.
   * - ``cfg_req``
     - 1
     - in
     - One-cycle register request for this partition. Requests may come in
       consecutive cycles and are performed in order.
   * - ``cfg_write``
     - 1
     - in
     - 1 for a write.
   * - ``cfg_addr``
     - 8
     - in
     - Byte offset within the partition's registers. Bits ``[1:0]`` are ignored.
   * - ``cfg_wdata``
     - 32
     - in
     - Write data.
   * - ``cfg_ack``
     - 1
     - out
     - One-cycle answer, exactly once for each request, a fixed 3 cycles after it.
   * - ``cfg_rdata``
     - 32
     - out
     - Read data, valid with ``cfg_ack``.
   * - ``cfg_err``
     - 1
     - out
     - The access failed (unmapped offset, or a WL write while ``cfg_busy``).
   * - ``cfg_busy``
     - 1
     - in
     - A commit is pending, so WL writes are refused.
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     - The partition's four chains.

The ``out_`` outputs follow the valid/ready rules of AXI4-Stream, as at ``pair_``.
The copy cycle is cycle 56 after the partition's strobe, where cycle 0 is the cycle
in which ``in_window`` is high at the partition's pins. ``in_keep`` is taken in
that cycle, in all four partitions alike.
