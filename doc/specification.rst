Jicin-SPF specification
=======================

Jicin-SPF is the tracklet stub-pair finder of the tracker concentrator. It takes
the stubs of two sensor layers, pairs every inner-layer stub (a seed) with the
outer-layer stubs that lie inside a window projected from the seed's bend, and
sends the accepted pairs of each 48-cycle event window to the readout neighbor,
sorted by bend. It is built in IHP SG13G2 at 120 MHz as the top level ``spf_top``
with four copies of the hardened partition ``spf_sector``.

The ports, registers and the outcome of every request that meets another are in
the interface document. The reference model in ``model/`` follows this document
bit for bit.

Function
--------

Windows
~~~~~~~

A window opens at a strobe on ``stub_window`` and closes at the next strobe. The
stubs of the strobe cycle belong to the new window. Windows are numbered from 0 at
the first strobe after a core reset. Stubs that arrive before that strobe are
ignored and not counted. Each window is looked up while the next one is written,
so its pairs leave the block after the strobe that closes it.

Distribution
~~~~~~~~~~~~

The distributor registers the four lanes and the strobe, and compares the phi of
each valid stub with the four sector ranges ``SECT_LO[k]`` to ``SECT_HI[k]``
(inclusive). A stub is sent to every sector whose range holds its phi, so a stub
in the overlap of two sectors is sent to both. A stub in no sector is dropped and
counted in ``UNASSIGNED``. The lanes keep their numbers, so a partition sees seeds
on lanes 0 and 1 and outer stubs on lanes 2 and 3.

Bins and banks
~~~~~~~~~~~~~~

Each partition maps every outer stub to one of 64 bins: 16 phi bins by 4 z bins.

* The phi offset is ``phi - BASE``. A negative offset is out of range.
* The phi bin is ``(offset * SCALE) >> 16``. A result above 15 is out of range.
* The z bin is ``z[9:8]``.

An outer stub whose phi bin is out of range is dropped and counted in
``BIN_RANGE``. It is never folded onto another bin. ``SCALE`` is chosen so that a
sector's range, overlap included, fills all 16 phi bins: for a range of ``W``
phi codes starting at ``BASE``, ``SCALE = floor(16 * 65536 / W)``.

Bins are interleaved over the four banks by ``bank = {zbin[0], phibin[0]}``. Each
bank is one ``RM_IHPSG13_2P_256x32_c2_bm_bist``, written on port A and read on
port B, and holds 16 bins of 8 stubs for each of two windows:

``address = {window[0], zbin[1], phibin[3:1], slot[2:0]}``

where ``window[0]`` is the parity of the window's number. Window ``N`` is written
into half ``N mod 2`` while window ``N - 1`` is looked up from the other half.

Each bin has an occupancy count for each half, cleared when the half is opened for
a new window. An outer stub reserves the next slot of its bin only when its bank's
write FIFO accepts it, so every counted slot is written. The checks of one stub,
in order:

1. Phi bin out of range: dropped, ``BIN_RANGE``.
2. Bin already holds 8 stubs of this window: dropped, ``BIN_FULL``.
3. Bank's write FIFO cannot take it: dropped, ``FIFO_FULL``.

Each bank has a four-entry write FIFO. In every cycle the FIFO first writes its
head to the macro, if it has one, and then takes the cycle's stubs for its bank,
lane 2 before lane 3, while it has room. A stub that a bank's FIFO cannot take is
dropped, and the next stub of the same cycle is still offered.

Seeds
~~~~~

Seeds wait in a flop buffer of ``SEED_DEPTH`` entries per window, in two halves
used alternately like the bin halves. Seeds are stored in arrival order, lane 0
before lane 1 in one cycle. A seed that finds its window's half full is dropped and
counted in ``SEED_FULL``.

Partner window
~~~~~~~~~~~~~~

Each seed is projected to ``pphi = phi + bend * GAIN``, with ``bend`` signed and
``GAIN`` unsigned. With ``h = floor(2 * (pphi - BASE) * SCALE / 65536)`` (the
projected position in half bins, floored, negative where ``pphi < BASE``), the
window's first phi bin is ``c - 2`` where ``c = floor((h + 1) / 2)``, and the window
holds the four phi bins ``c - 2`` to ``c + 1``. It holds two z bins: the seed's own
``zb = z[9:8]`` and its nearer neighbor, ``zb + 1`` when ``z[7]`` is 1 and
``zb - 1`` when it is 0. Bins outside 0 to 15 in phi or 0 to 3 in z are skipped.
Every bank then holds at most two of the window's bins.

Every stub stored in a window bin of the seed's window (the same window number)
is a candidate.

Check
~~~~~

A candidate outer stub ``t`` of seed ``s`` is accepted when all hold:

* ``|t.phi - (s.phi + s.bend * GAIN)| <= TOL[s.bend].phi``
* ``|t.z - s.z| <= TOL[s.bend].z``
* the overlap rule does not reject it: with ``DUP`` enabled, a pair whose
  ``s.phi`` and ``t.phi`` are both at most ``DUP.limit`` is rejected.

``TOL`` is indexed by the five bend bits read as unsigned. The four window phi bins
cover at least 1.5 bins on each side of the projection, so a phi tolerance of at
most 1.5 bin widths (``1.5 * 65536 / SCALE`` codes) is always covered by the window.
The two z bins cover at least 128 codes on each side of the seed's z, so a z
tolerance of at most 127 is always covered. A configuration with wider tolerances
is legal, but pairs outside the window are not found.
Each sector's ``DUP.limit`` is set to ``SECT_HI`` of the sector below it (sector 0
has ``DUP`` disabled). A pair that lies wholly inside an overlap is then reported
by the lower sector only, provided the tolerances of both sectors are equal and
within the window.

Pair queue
~~~~~~~~~~

Accepted pairs of a window go into a 16-entry queue that keeps them sorted by the
seed's bend (signed, ascending). Up to four pairs are inserted in a cycle. When
the queue is full, further pairs of the window are counted in ``QUEUE_FULL`` and
lost.

In the copy cycle, 56 cycles after the partition's strobe that closes the window,
the queue is moved into one of the two window slots of the partition's output
buffer, if ``in_keep`` is 1, and emptied. With ``in_keep`` 0 its pairs are counted
in ``PAIR_DROP`` and lost. A window with no pairs takes a slot too and is offered
as one empty-window marker, so that the merger sees every kept window of every
partition.

Merge and readout
~~~~~~~~~~~~~~~~~

The top decides each window's copy once for all four partitions: ``in_keep`` is 1
only when all four partitions have a free output slot. The top registers
``out_free`` and the decision on their way, so a slot freed in the last 3 cycles
before the copy cycle may not yet count. Such a window may then be discarded, but
always whole and in all four partitions alike. A window discarded this way
is counted once in ``WIN_DROP``. The partitions therefore keep the same windows,
and the merger only ever combines pairs of one window.

The merger takes the four partitions' streams of one window and sends its pairs
to the readout buffer in non-decreasing bend, one a cycle, the lowest partition
first on equal bends. It tags them with the window's number.

The readout buffer is one 1024-entry FIFO on two ``RM_IHPSG13_1P_512x64_c2_bm_bist``
macros, even entries in one and odd in the other. A 16-entry FIFO beside it holds
each window's number and pair count, which give ``pair_window`` and ``pair_last``.
When the buffer or the count FIFO is full, the merger stalls.

Lookup schedule
~~~~~~~~~~~~~~~

Cycles below count from the partition's strobe that closes window ``N`` (cycle 0,
``in_window`` high at the partition's pins).

.. list-table::
   :header-rows: 1

   * - Cycles
     - Step
   * - 0 to 7
     - Last outer stubs of ``N`` are binned and written. Engines take their first
       seeds of ``N``.
   * - 8 to 47
     - Bank reads of window ``N`` (port B of the half ``N mod 2``).
   * - 48
     - Lookup deadline, or the next strobe if it comes earlier. Every seed of ``N``
       not finished, including those inside the engines, is dropped and counted in
       ``DEADLINE``. A seed without candidates counts as finished when it is active
       in an engine at the deadline, and is dropped when it is in a waiting slot or
       a projector stage. Reads granted before the deadline are still checked and
       inserted, those of dropped seeds included. No read of the half follows.
   * - up to 55
     - Last reads return, are checked and inserted.
   * - 56
     - Copy cycle.

Four window engines take seeds in order. An engine presents a read request to
every bank in which its seed still has candidates, and each bank's arbiter grants
one engine a cycle, round-robin. The grant and the address reach the macro pins in
the same cycle. One check unit per bank checks the candidate read from that bank
against the seed of the engine that was granted.

Seed take and handoff
^^^^^^^^^^^^^^^^^^^^^

A seed passes three projector stages before it reaches an engine: the take stage,
which reads it from the seed buffer, the projection stage and the window stage,
which finds its window bins and their counts. Each stage holds one seed and passes
it on when the next stage is empty or passes its own seed on in the same cycle. The
take stage holds its seed for one more cycle when a register read of ``TOL`` takes
the tolerance table (see the interface document, Requests that meet).

Each engine has an active seed, whose reads it presents, and a waiting slot for one
more seed. The window stage hands its seed on in any cycle in which some engine's
waiting slot is empty. It picks an idle engine (no active and no waiting seed) if
there is one, and otherwise any engine with an empty waiting slot. Among those it
takes the first after the engine last handed a seed, in the order 0, 1, 2, 3, 0.
The seed becomes active in the next cycle if the engine's active seed leaves in the
handoff cycle or the engine has none, and otherwise waits. An active seed leaves in
the cycle in which its last read is granted, and the waiting seed becomes active in
the next cycle, so an engine loses no cycle between two seeds. A seed without
candidates is active for one cycle.

Each bank arbiter grants in the same round-robin order, starting after the engine
last granted at that bank. The handoff pointer and the four arbiter pointers are
set to engine 0 by a core reset, so engine 1 goes first, and they carry over from
one window to the next.

An engine counts the expected read cycles of its active seed. The count is loaded
with the seed's largest number of candidates in one bank (both window bins of that
bank together) when the seed becomes active. It goes down by 1 in every cycle in
which reads are open (cycles 8 to 47), whether or not the seed's reads are granted,
and stops at 0. An engine is ready when its waiting slot is empty and it has no
active seed or the count of its active seed is at most 4.

The take stage takes the window's next seed in cycles 3 to 47 when it is empty or
passes its seed on in the same cycle, and when fewer seeds are in the three stages
than engines are ready. A seed that meets no wait becomes active four cycles after
it is taken, so a seed taken when an engine's count reaches 4 can follow that
engine's active seed without a gap. The first seeds of a window are taken in cycles
3 to 6, one for each idle engine.

The lookup figure of every window (``LOOKUP_MAX``) and its ``DEADLINE`` count follow
from these rules, the seeds in buffer order and each seed's candidates per bank.
The reference model steps through them cycle by cycle and gives both exactly, for
windows with and without deadline drops, as long as no register read of ``TOL`` has
held the take stage since the last core reset. After such a cycle the figures of
that window and, through the pointers, of later windows can differ from the
model's.

Latency
~~~~~~~

Seed latency is counted from seed issue to the cycle in which an accepted pair of
the seed is written into the queue. Seed issue is the cycle four cycles before the
seed's first cycle as the active seed of a window engine, the first cycle in which it
can present its reads. A seed that meets no wait is taken from the seed buffer in
exactly that cycle. A seed that waits for a free engine, in the projector or in an
engine's waiting slot, does not count that wait, and neither does the cycle its
projection waits when a register read of ``TOL`` takes the tolerance table. Seed
latency counts only pairs whose read did not wait. A read waits when it is presented
to its bank and not granted in that cycle, or when it is held behind the same seed's
earlier read of that bank. A seed with at most one candidate in each bank, whose reads
meet no other engine's, has all its reads granted in one cycle. The bound is 10
cycles. ``SEED_LAT_MAX`` holds the longest seed latency.

A counted pair is written 7 cycles after seed issue. The first seeds of a window
become active in cycle 7 of the Lookup schedule and present their reads when reads
open in cycle 8, so their pairs are written 8 cycles after seed issue, the longest
seed latency.

The lookup phase of window ``N`` lasts from cycle 0 to the cycle after its last
bank read was granted. A window without reads counts 0, and a window cut by the
deadline counts 49. ``LOOKUP_MAX`` holds the longest. The design workload must
finish every window's lookups inside the next window, so ``LOOKUP_MAX`` stays at
48 or below with no stub dropped.

Readout latency is counted from the strobe at ``stub_window`` that closes a window
to the cycle in which the window's last pair is taken at the output
(``pair_valid``, ``pair_ready`` and ``pair_last`` high). The bound is 200 cycles
with ``pair_ready`` high and no backlog.

Backpressure
~~~~~~~~~~~~

The input side is never stalled. When ``pair_ready`` stays low, the readout buffer
or its count FIFO fills, the merger stalls, the partitions' output slots fill, and
whole windows are then discarded at the copy cycle, counted in ``WIN_DROP`` at the
top and their pairs in each partition's ``PAIR_DROP``. At most 33 windows are held
inside the block, so a stretch of ``pair_ready`` low that spans more windows than
that discards the excess. They are counted as follows, for windows of one pair:

.. list-table::
   :header-rows: 1

   * - Place
     - Windows
   * - Window count FIFO (pairs in the readout buffer)
     - 16
   * - Pairs read ahead of the output register, and the output register
     - 4
   * - Buffer between the merger and the readout buffer
     - 2
   * - The merger's current window and its four input buffers of two items
     - 3
   * - Partition output slots and output register
     - 3
   * - Register stage at each partition's output pins, two items
     - 2
   * - Windows being written, looked up or waiting in the pair queue for the copy
       cycle
     - 3

Configuration
~~~~~~~~~~~~~

The WL registers (sector ranges, ``BASE``, ``SCALE``, ``GAIN`` and ``DUP``) are
written to shadow copies. The sector ranges have two equal shadow copies: the bridge
keeps one for reads, and the sector decode keeps the one that it loads. A range write
updates the bridge's copy and is sent on over the ``cfg_`` bus in the next cycle, with
a range-write strobe in place of a partition request, to the decode's copy. Writing 1 to ``CTRL.commit`` loads them at the next
strobe: the distributor loads its ranges at that strobe and passes the load with
the strobe down its pipeline, so each partition loads at its own strobe of the same
window. A partition uses one working copy for binning and seeds of a window and
keeps that copy for the window's lookups, so a window never mixes two settings.
``TOL`` is written in place. A seed takes its tolerances when it is projected, so a
write during traffic is accepted and changes only the seeds projected after it.

Resets
~~~~~~

Both resets are asserted asynchronously and released through a two-stage
synchronizer of their own clock. The partitions receive a synchronous reset from a
register of the top's core reset tree and register it again at their boundary.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
     - What the other domain sees
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - The whole data path, the bin counts, seeds, queues, output buffers, the
       readout buffer's pointers, every core register (tolerances, ranges, shadows,
       counters, monitors) and the core side of the register handshake. Macro
       contents are not cleared and are never read before they are written again.
     - The AXI slave holds its ready outputs low until the core side is out of
       reset, and answers an access in flight with SLVERR.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - The AXI slave and the AXI side of the register handshake. An access in
       flight is abandoned.
     - The core side drops its half of the handshake within 4 ``core_clk`` cycles.
       Traffic and core registers are unaffected.

The handshake registers of both sides are cleared synchronously, in their own
clock, by either reset, so a reset of one domain alone leaves no request or
acknowledge behind.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 8.333 ns, ``axi_clk`` 16.666 ns
   * - ``shift``
     - 1
     - 1
     - both 50 ns

In ``shift`` mode the clock gates are forced open and the reset synchronizers are
bypassed, so the reset ports control every flop of the top directly. The
partitions' ``rst_n`` follows ``core_rst_n`` through the top's reset register and
the partition's boundary register, which is safe because the partitions use it
synchronously.

Workloads
---------

Both workloads run at full input rate: all four lanes valid in every cycle, with
strobes exactly 48 cycles apart, so each window holds 96 seeds and 96 outer stubs.
Their sector layout, written and committed after reset with the tolerances, is:

.. list-table::
   :header-rows: 1

   * - Sector
     - ``SECT_LO`` and ``BASE``
     - ``SECT_HI``
     - ``SCALE``
     - ``DUP``
   * - 0
     - 0
     - 4607
     - 227
     - disabled
   * - 1
     - 3584
     - 8703
     - 204
     - enabled, limit 4607
   * - 2
     - 7680
     - 12799
     - 204
     - enabled, limit 8703
   * - 3
     - 11776
     - 16383
     - 227
     - enabled, limit 12799

The design workload holds 12 windows. In cycle ``c`` (0 to 47) of window ``n`` (0
to 11), lane ``l`` carries the stub below. The phi stride ``P``, z stride ``S`` and z
offset ``Q`` of lanes 0 to 3 are (7, 11, 13, 17), (13, 43, 5, 43) and (30, 46, 36, 20).

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - Step ``i``
     - ``(P[l] * c + 5 * n) mod 48``
   * - Phi
     - ``floor(16384 * i / 48) + 85 * l + (37 * n mod 85)``
   * - Z
     - ``floor(1024 * ((S[l] * i + Q[l] + n) mod 48) / 48) + 5``
   * - Bend
     - ``((c + 8 * l + 3 * n) mod 32) - 16``
   * - Tag
     - ``(c + l) mod 8``

A strobe after window 11 closes it. The four cycles before the first strobe carry
copies of the first window's outer stubs, with tag bit 2 inverted, on lanes 2 and 3,
which the block must ignore. Every partition has ``GAIN`` 24, and ``TOL[b]`` holds a
phi tolerance of 200 + 6 * abs(bend) and a z tolerance of 48 + 2 * abs(bend), where
bend is ``b`` read as a signed 5-bit number. A middle sector then receives 30 seeds
and 30 outer stubs a window, about half an outer stub for each of its 64 bins. In the
reference model the busiest bank of any partition needs 29 reads in a window, and 45
of the 48 sector windows have a bin with two outer stubs.

The 48-cycle lookup budget (Latency) is shown for this stimulus, by the reference
model and by the ``workload`` run. It is not a property of every evenly stepped
stimulus. Seeds that arrive in phi order meet on the same two banks while the other
two stay idle, and bins filled twice add reads, so other strides and offsets can
exceed the budget and drop seeds at the deadline. The reference model shows such
drops also for stimuli with at most one outer stub in every bin, when the seeds' z
and bends are drawn at random.

The random workload draws phi, z and bend uniformly and independently. The reference
model's generator writes the exact stimulus, ``GAIN`` and ``TOL`` of both workloads
into ``tests/cases/`` (``python3 model/gen_cases.py``).

Clocking
--------

``core_clk`` runs the data path, the partitions and the core side of the register
bridge. ``axi_clk`` runs only the AXI4-Lite slave and the AXI side of the bridge. The
chip divides ``axi_clk`` by two from ``core_clk`` and delivers both on their own ports
with their rising edges aligned, so the two form one synchronous clock system. The SDC
creates each clock on its port with its first rising edge at time 0, and static timing
analysis times every path between them like any other path. No synchronizer, clock
group or false path stands between the two clocks.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Registers
   * - ``core_clk``
     - 8.333 ns
     - 50 ns
     - data path, partitions, core side of the bridge, chains 0 to 18
   * - ``axi_clk``
     - 16.666 ns, rising on every other rising edge of ``core_clk``
     - 50 ns
     - AXI slave, AXI side of the bridge, chain 19

The chip must keep the aligned edges of the two clock ports within 0.2 ns of each
other. This is a planned figure, stated for the chip in the integration notes. The SDC
adds these 0.2 ns to the setup and hold uncertainty of the paths between the two
clocks, so the block is timed for it.

Register handshake
~~~~~~~~~~~~~~~~~~

An access passes between the clocks by the four-phase handshake of the Resets section.
The AXI side registers the address, the write data and the request together and holds
them until the acknowledge returns. The core side samples them at its next edge, runs
the access on the ``cfg_`` bus, and registers the read data and the response together
with its acknowledge, which it holds until the request falls. Every crossing path is
thus a single-cycle path. The timer captures it at the next edge of the receiving
clock, which is never less than 8.333 ns after the launching edge, and no multicycle
exception is used.

A reset of one side reaches the other side through two flip-flops of the other side's
clock, because its assertion is asynchronous. The handshake registers of both sides
are cleared synchronously, so none of them changes between clock edges.

Scan shift
~~~~~~~~~~

In ``shift`` both clocks run at 50 ns (20 MHz) from their own ports, in phase. Every
chain stays within one clock (see Scan), so the two clocks only meet on the functional
paths of the bridge, which are timed at 50 ns like the rest.

Clock gates
~~~~~~~~~~~

Clock gates are the kit's ``sg13g2_slgcp_1`` behind ``spf_clock_gate``. They sit on
wide register groups that load in few cycles: the seed buffer (one gate for each group
of entries), the window slots of the partition output buffer, the pair queue, the
tolerance table and the configuration registers. A gate drives at least 16
flip-flops, so that it saves more than it costs. Its test enable is ``test_mode``, so
every gate is open in shift and capture. The gating check at the gate's clock pin sees
the clock earlier than the flip-flops below it, so a gate's enable must come from a
register with little logic after it.

Floorplan
---------

The block is a strip of aspect ratio 3.5:1 whose long edges face its two neighbors: the
aligner on the north edge (``stub_`` pins) and the readout on the south edge (``pair_``
pins). The west short edge holds the AXI, clock, reset and scan pins. You will find the
pin order in the integration notes.

The partitions block Metal1 to Metal3 everywhere, and TopMetal1 carries the grid. A
partition routes no signal on Metal5 within 200 um of its north and south edges, where
only its Metal5 supply straps lie, and none on Metal4 within 200 um of its north edge
and 100 um of its south edge, where only its Metal4 straps lie. The top's east-west
wires therefore run in the strips and, on Metal5, over those bands, and step down into
the bands on Metal4. The top is three bands, each sized from the wires it must carry.
The strips alone were too narrow: the first global route of the top overflowed around
the centre, where the lane bus, its two branches, the shadow ranges and the ``cfg_`` bus
all pass (run record ``sector-route``), and with Metal5 alone over the bands it still
overflowed on Metal4 at the partitions' north edge (run record ``bands``).

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Contents
   * - North strip
     - about 100 um
     - ``stub_`` input registers in the middle of the north edge, sector decode, the
       shared lane bus, a register stage over each partition's input pins, the
       ``cfg_`` bus. At the west end, the AXI slave, the register bridge and the reset
       synchronizers.
   * - Middle band
     - 1,443 um
     - ``u_sector0`` (west) to ``u_sector3`` (east) side by side, with channels of at
       most 30 um between them
   * - South strip
     - about 280 um
     - the two readout macros against the south edge, the ``pair_`` pins and output
       registers in the central gap between them, the merger north of them at the
       center, the register stages at the partitions' output pins and the copy decision

North strip
~~~~~~~~~~~

The busiest stretch of the north strip carries these wires (design review, R5):

.. list-table::
   :header-rows: 1

   * - Group
     - Wires
   * - Lane bus: four lanes of 32 data bits and a 4-bit sector mask each
     - 144
   * - Strobe and commit
     - 2
   * - ``cfg_`` requests (one per partition), write, address, write data, busy, range
       write
     - 47
   * - ``cfg_`` return: acknowledge, error and read data
     - 34
   * - Partition reset
     - 1
   * - Status to the bridge: commit done, unassigned count, window drop
     - 5
   * - Total
     - 233

The return is one bus for all four partitions, chained from east to west. The bridge
addresses one partition at a time, and the register stage at each partition's pins
passes its partition's answer only with its acknowledge. Each stage ORs that answer into
the answer registered by the stage to its east and registers the result, and the bridge
takes the answer of the westmost stage. A partition's answer therefore reaches the
bridge one cycle later for each partition west of it, 1 to 4 cycles after it leaves the
partition. The bridge waits for the acknowledge, so the extra cycles only lengthen an
access.

The placed netlist carries more than this count. The lane bus splits into a west and an
east branch of 128 bits at the centre. With the bridge at the centre, its AXI side's 80
access wires ran the strip from the west end, its own logic sat in the busiest stretch,
about 490 nets crossed the strip at x = 2,400 um, and the access paths missed setup by
11.6 ns on wires that the router sent round the congestion (run record ``top-final``).
The bridge therefore sits at the west end beside the AXI slave, so no ``axi_clk`` path
leaves the west end. Only the ``cfg_`` bus runs east from it, and the sector decode
keeps its own copy of the ranges, written over that bus, instead of 112 shadow range
wires from the bridge.

Metal3 and Metal5 run east-west on a 0.48 um track pitch, so a 100 um strip has 416
tracks. At the routable share of the review's count (168 of 250 tracks, 67%) about 280
remain. The 233 wires leave about 47 tracks for the distributor's own wiring. An 80 um
strip would give about 220 tracks, which is too few.

Middle band and partition
~~~~~~~~~~~~~~~~~~~~~~~~~

Four partitions of 1,570 um and three channels of 29.76 um take 6,369 um of the 6,379 um
core width. The channels hold no logic. The outer channels have no rows, so no cell
stands in them, and no row of the strips reaches into any channel. The central channel,
between ``u_sector1`` and ``u_sector2``, is the only way between the two strips. It
keeps its rows for the clock branch to the south strip and for the repeaters of the
nets between the strips (30 net segments after the tree of run ``top-a2``, among them
the reset tree of the south strip), which a 1.4 mm crossing would otherwise load beyond
the 300 fF limit. Its cells may therefore be buffers, inverters, the antenna diodes at
their inputs, and fill. A soft blockage keeps the placer's logic out of it, and the
channel check in ``make signoff`` fails on any other cell in any channel.

A partition is 1,570 um wide and 1,400 um tall, which is what the bands leave with 20
um kept free along each strip.
Its four SRAMs form one column flush with its west edge, about 700 um tall and centered
on its height. They are placed as two facing pairs. In each pair the upper macro is
unflipped, so its pin edge faces south, and the lower one is mirrored about the x axis,
so its pin edge faces north. The two pin edges of a pair face a bank-crossbar channel of
about 70 um. The backs of the two pairs meet in the middle of the column. The SRAMs are
not rotated, because their Metal4 supply pins must run north-south to be crossed by the
partition's horizontal Metal5 straps.

The channels hold no logic of their own. A hard placement blockage keeps the placer's
cells out of them, because a cell in one channel whose net also reaches the other pair's
channel has no way across the back-to-back banks, which block Metal1 to Metal4 (run
record ``sector-cts``: 1,873 cells in the channels, and global routing overflowed). The
blockage is removed once global placement is done, so that repair can buffer the bank
pins' wires along the channels (run record ``bands``). The write data, address and bank
output registers and the return crossbar sit at the channels' east mouths. Each bank is also moved by up to 3.6 um so that its pin edge lies 0.3 um
inside a 7.2 um global-routing cell on the channel side. A pin edge on a cell boundary
puts the pins in a cell that lies wholly inside the macro, which has no routing
capacity.

A channel serves two macros of 32 data inputs, 32 data outputs, 8 address bits and
their controls, about 150 east-west wires towards the logic. A 70 um channel has 292
tracks on Metal3 and Metal5, about 195 at the 67% share.

East of the column lie the seed buffer near the input pins, the window engines and
check units beside the crossbar channels, and the pair queue and output buffer near the
output pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Partition pins
   * - North
     - ``core_clk``, ``rst_n``, ``in_window``, ``in_commit``, ``in_valid``,
       ``in_data``, every ``cfg_`` pin
   * - South
     - ``out_valid``, ``out_ready``, ``out_data``, ``out_last``, ``out_empty``,
       ``out_free``, ``in_keep``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

``in_keep`` and ``out_free`` are on the south edge because the copy decision sits
beside the merger. The scan pins are on the south edge because the scan ports are at
the south end of the west edge.

South strip
~~~~~~~~~~~

The readout macros (784.48 um by 191.34 um) sit against the south edge, mirrored about
the x axis so that their pins face north, on either side of a central gap of about
200 um. The gap holds the 75 ``pair_`` pins, the output registers and the even and odd
read select. The merger sits north of the gap, and the capture registers of the read
data abut the macros' pin edges.

The strip is the macro height (191.34 um), a 5 um halo and a band of about 85 um. Next
to the merger the band carries the streams of two partitions (2 x 70 wires) and the
write data, address and read data that spread along the macros' pin edges (about 140
wires). The band has about 237 tracks at the 67% share, and Metal5 over the macros,
which carry no signal obstruction above Metal4, adds about 230 more. This answers R11,
whose failing case had about 200 wires in one gap of 38.7 um.

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area of all levels (synthesized, with scan flops)
plus the area of all 18 macros, over the top's core area. It is not the figure that the
top's placement reports, which counts each partition's whole outline as a macro.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan (mm2, estimate)
     - Synthesis, outline run (mm2)
   * - Partition standard cells with scan flip-flops
     - 4 x 0.63 = 2.52
     - 4 x 0.952 = 3.81
   * - Top standard cells with scan flip-flops
     - 0.35
     - 0.40
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``, 16 x 96,266.63 um2
     - 1.54
     - 1.54
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``, 2 x 150,102.40 um2
     - 0.30
     - 0.30
   * - Total
     - 4.71
     - 6.05

The plan's estimate gave a core of 9.06 mm2, 5.63 mm by 1.61 mm. The synthesis of the
current RTL (run record ``outline``; ``make sector-outline`` prints the derivation from
the synthesis reports) gives 11.63 mm2 at 52%, a core of 6,379 um by 1,823 um at 3.5:1.
The middle band is then 1,823 - 100 - 280 = 1,443 um tall, and a partition
(6,379 - 3 x 30) / 4 = 1,572 um wide and 1,443 - 2 x 20 = 1,403 um tall, which is
rounded down to 1,570 um by 1,400 um. The partition on the plan's outline of 1,380 x
1,190 um reached 91% of its free area and did not place (run record ``sector-place``).
This outline is fixed. A later RTL change that moves the figure by more than half a
point needs the outline derived again.

Power grid
----------

The partition's grid ends on Metal5, and the top adds TopMetal1. TopMetal2 is left to
the chip. The figures below are planned and are confirmed by the IR-drop run of each
level.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Use
   * - Partition
     - Metal1
     - east-west
     - cell rails
   * - Partition
     - Metal4
     - north-south
     - straps over the standard-cell area, VDD and VSS 2 um wide, one pair every 40.32 um
   * - Partition
     - Metal5
     - east-west
     - straps over the whole partition, VDD and VSS 4 um wide, one pair every 40 um.
       They are the partition's supply pins and cross the SRAMs' Metal4 supply pins
       (``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS).
   * - Top
     - TopMetal1
     - north-south
     - straps over the whole block, VDD and VSS 5 um wide, one pair every 75 um
   * - Top
     - TopVia1
     - 
     - macro grid from TopMetal1 to the partitions' Metal5 pins at every crossing
   * - Top
     - Metal5
     - east-west
     - straps across the two readout macros, crossing their Metal4 supply pins
   * - Top
     - Metal1
     - east-west
     - cell rails in the strips and channels, joined to TopMetal1 by via stacks

At a 40 um pitch every SRAM (136.97 um tall) is crossed by at least three Metal5 straps
of each net. The chip feeds the block where its TopMetal2 straps cross the block's
TopMetal1 straps of the same net, and the top's IR-drop run uses those crossing points
as its sources. The partition's run feeds its Metal5 pins.

The static drop limit of 3% is shared out as 1.5% in the partition, from its Metal5
pins to its cells and SRAMs, and 1.5% at the top, from the TopMetal2 crossings to the
partitions' pins and the top's own cells. The two add up to the block's 3%.

A rough estimate of the block's power (about 200 mW at the typical corner, mostly clock
and flip-flops) gives about 20 nA per um2 of core. At that density a TopMetal1 strap fed
every 100 um and a Metal1 rail between Metal4 straps 50 um apart each drop a few
microvolts. The straps are therefore sized for the SRAMs' local current and for via
arrays of useful size rather than for the average drop.

Clock tree
----------

``core_clk`` enters on the west edge at the height of the north strip. A planned trunk
runs east along the north strip over the length of the block. The clock-tree hook
places its buffers at fixed points and taps it for these sinks:

.. list-table::
   :header-rows: 1

   * - Tap
     - Sinks
   * - West end
     - register bridge, reset synchronizers
   * - Over each partition
     - the partition's clock pin (north edge, middle), its input register stage
   * - Center
     - ``stub_`` input registers, sector decode, and the branch down the central
       channel to a south trunk
   * - South trunk
     - merger, readout macros and their capture and output registers, the register
       stages at the partitions' output pins, the copy decision

The top's sinks are balanced to the partition clock latency, the mean delay from a
partition's clock pin to its registers, which the partition's abstract writes beside
its timing views. The top
registers at a partition's pins then see the same clock as the partition registers they
talk to. The port registers of both long edges hang from the central tap, so they lie
within the sign-off skew window around their mean arrival. Every clock net drives at
most 8 pins, the kit's fanout limit.

The global router routes the trunk's nets first, on their own, and keeps their guides
while it routes the other nets around them. Routed with the rest, a trunk segment
through the congested bridge area was sent round through a channel and the south strip
(6.5 mm of guides for a 494 um segment, run ``top-x1`` in record ``top-final``), which
made its branches 1.6 ns late at the fast corner.

``axi_clk`` enters beside ``core_clk`` and has a small tree of its own at the west end.
The hook balances it against ``core_clk`` at the register bridge, so that the AXI-side
handshake registers see ``axi_clk`` within 0.1 ns of the ``core_clk`` arrival at the
core-side registers at every corner.

The readout macros' read path has about 1.1 ns of margin (see Sizes and margins), and
its capture registers must abut the data pins. If placed timing shows that the capture
paths cannot meet the period, the macros' clock pins are given about 1 ns of useful skew
by a shorter branch. The advance costs the macros' input paths 1 ns, which they have
(their setup is at most 0.85 ns in a period of 8.333 ns), and it removes most of the
1 ns hold of their data inputs at the slow corner. The partition SRAMs keep 2.3 ns and
need no skew.

Scan
----

The block has full scan and 20 chains, stitched by location after placement.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - Length (estimate)
   * - 0 to 15
     - ``core_clk``
     - partition ``k`` owns chains ``4k`` to ``4k+3``, stitched inside the partition
     - about 2,450
   * - 16 to 18
     - ``core_clk``
     - the top's ``core_clk`` flip-flops, split by location so that each chain stays in
       one strip where possible
     - about 1,100
   * - 19
     - ``axi_clk``
     - the top's ``axi_clk`` flip-flops
     - about 300

The longest chain sets the shift length, about 2,450 cycles or 123 us a pattern at
50 ns. The rules:

* No chain changes clock.
* No chain ends on the first stage of a synchronizer.
* Within one partition and within one strip the tree is balanced, so no lockup latch is
  needed there.
* Where a top chain passes between the trunk's branches (west end, north strip, south
  trunk), a lockup latch (``sg13g2_dllrq_1``, transparent while its clock is low, on
  the clock of the flip-flop before it) follows the last flip-flop before the crossing.
* The partition's ``rst_n`` is a synchronous reset, so its reset registers shift with
  the chains and need no bypass.

Sizes and margins
-----------------

Latency budget
~~~~~~~~~~~~~~

Cycles of ``core_clk`` at the top, counted from the strobe at ``stub_window`` that
closes window ``N``. The partition's cycle 0 of the Lookup schedule falls in top cycle
5.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Top cycles
   * - Input register, sector decode, two distribution stages, partition input stage
     - 5
     - 1 to 5
   * - Last outer stubs binned and written (partition cycles 0 to 7)
     - 8
     - 5 to 12
   * - Bank reads (partition cycles 8 to 47), see Lookup read budget
     - 40
     - 13 to 52
   * - Last reads checked and inserted, seed issue to pair 8 cycles (bound 10)
     - up to 8
     - up to 60
   * - Copy cycle (partition cycle 56)
     - 1
     - 61
   * - Output buffer read, partition output register, top register at the pins
     - 3
     - 62 to 64
   * - Merge, two stages, then one pair a cycle for at most 64 pairs
     - 66
     - 65 to 130
   * - Readout buffer write, macro read and capture, output register
     - 3
     - 131 to 133

The last pair of a window of 64 pairs is taken at about cycle 133 with ``pair_ready``
high and an empty buffer, which leaves about 67 cycles of margin to the bound of 200.
The bound assumes no backlog. A 64-pair window takes 64 merge cycles, more than the 48
of a window, so a run of such windows builds a backlog, which the second window slot
of each partition output buffer absorbs (R7).

Lookup read budget
~~~~~~~~~~~~~~~~~~

Reads of a window take cycles 8 to 47, so each bank offers 40 reads a window and the
partition 160. A middle sector on the design workload receives 30 seeds and 30 outer
stubs, about 0.47 stubs a bin. A seed's eight window bins then hold 3.75 candidates, so
the window needs about 30 x 3.75 = 112 reads, 28 in each bank, before the bins
outside the sector are skipped. Every seed's window holds exactly two bins of each
bank, so on the design workload the reads spread evenly (at most 29 in the busiest
bank), and the lookup phase is expected near 8 + 28 cycles plus a few cycles of
conflicts, against the bound of 48. Other stimuli with the same mean occupancy can
load one bank with more than its 40 reads (see Workloads). These are estimates, and the
workload run measures the figure (``lookup_cycles``). The reference model, which
follows Seed take and handoff, gives ``LOOKUP_MAX`` of 37, 39, 41 and 35 cycles for
partitions 0 to 3 over the 12 windows of the ``workload`` run (``python3
model/gen_cases.py``), and that run reads the same four values from the RTL.

The random workload spreads seeds and stubs unevenly. A short calculation (uniform
stubs, reads counted per bank, no arbitration losses) puts about one sector window in
five above 40 reads in its busiest bank. The random run will therefore show
``DEADLINE`` drops besides ``SEED_FULL`` drops. It reports them and is not held to zero.

SRAM read paths
~~~~~~~~~~~~~~~

The read data is captured by registers that abut the data pins. At 8.333 ns with
0.25 ns of setup uncertainty and a 5% late derate on the macro:

.. list-table::
   :header-rows: 1

   * - Macro
     - Read clock to output, slow corner
     - Derated
     - Left
     - After capture setup and wire (estimate)
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 5.3 ns
     - 5.57 ns
     - 2.52 ns
     - about 2.3 ns
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 6.5 ns
     - 6.83 ns
     - 1.26 ns
     - about 1.1 ns

Address and data inputs of both macros need up to about 1 ns of hold at the slow
corner, so hold repair is planned at the macro pins.

Flip-flops and cells
~~~~~~~~~~~~~~~~~~~~

A scan flip-flop with reset (``sg13g2_sdfrbpq_1``) is 63.5 um2 on this kit, so
flip-flops are most of the area. The partition's main register groups at
``SEED_DEPTH`` 48 (estimate from their widths):

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
   * - Boundary registers (inputs, outputs, ``cfg_``)
     - about 290
   * - Bin writer: map pipeline, four write FIFOs of 4 x 40 bits, bin counts 64 x 2 x 4
     - about 1,330
   * - Seed buffer, 2 x 48 x 32
     - 3,072
   * - Window engines, arbiters, address and bank output registers
     - about 650
   * - Check units
     - about 290
   * - Pair queue, 16 x 64 and valid bits
     - about 1,040
   * - Output buffer, 2 x 16 x 66
     - about 2,120
   * - Tolerance table (32 x 22), working copies, counters, monitors
     - about 1,050
   * - Total
     - about 9,800

This is about 1,800 more than the plan's 8,000. The first syntheses confirmed it, and
the planned sizes are corrected below from their counts (run records ``sizing`` and
``sector-place``).

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Flip-flops
     - Standard-cell area without scan
   * - ``spf_sector``, ``SEED_DEPTH`` 48, first RTL
     - 18,000
     - 40,074 (generic mapping)
     - 11,249
     - not measured
   * - ``spf_sector``, ``SEED_DEPTH`` 32, restructured RTL
     - 18,000
     - 41,242 (flow synthesis, ABC buffers included), 38,545 without them
     - 10,567
     - 0.80 mm2
   * - ``spf_top`` own logic
     - 14,000
     - 13,134 (flow synthesis, with the 6 macro and partition instances)
     - 3,399
     - about 0.36 mm2

The partition's planned size is corrected to about 41,000 cells with 10,600
flip-flops, and 0.96 mm2 of standard cells once every flip-flop is a scan flip-flop.
The excess over the plan is in the flip-flops that the plan's own structure needs
(seed buffer, queue and two output slots, 5,300 between them) and in the read selects
of those arrays. No function was cut and nothing was added to reach a size.

Seed buffer depth
~~~~~~~~~~~~~~~~~

``SEED_DEPTH`` is planned at 48 and may be set from 32 to 56. It is set once, after the
first synthesis, to the depth at which the partition comes nearest 18,000 cells, and
the sizes in this document are then corrected from that count. One entry more costs 64
flip-flops (both halves) and their read select. You set it as the parameter
``SEED_DEPTH`` of ``spf_sector`` and in the reference model together.

The partition is over 18,000 cells at every depth (39,087 cells at depth 32 with the
first RTL, against 40,074 at 48), so the depth is set to 32, the nearest.

The design workload gives at most 30 seeds per sector window, so every depth in the
range serves it. On the random workload a sector receives Binomial(96, 0.3125) seeds, a
mean of 30 with a standard deviation of 4.5:

.. list-table::
   :header-rows: 1

   * - ``SEED_DEPTH``
     - Sector windows that overflow
     - Seeds dropped
   * - 32
     - 29%
     - 3.3%
   * - 40
     - 1.2%
     - 0.09%
   * - 48
     - 0.004%
     - 0.0002%
   * - 56
     - below 0.0001%
     - below 0.0001%

These figures are from the binomial distribution. The reference model, run over 50,000
windows of the random workload with the full sector layout (``python3
model/gen_cases.py``), gives at depth 32 a drop of 2.24% of all seeds, with 19.7% of
sector windows overflowing (3.27% and 28.7% in the middle sectors, which the binomial
above describes). The ``random`` run reports the drops of its own windows.

Verification plan
-----------------

The self-checking top-level testbench is written from this document and the interface
document by an engineer other than the RTL's author. It compares every window with the
reference model, tests the partitions where they stand, and fails on any pair that is
wrong, missing where the model is exact, duplicated, out of order or in the wrong
window. Its runs take under 40 seconds together.

.. list-table::
   :header-rows: 1

   * - Run (``+test=``)
     - Stimulus
     - What it covers
   * - ``workload``
     - design workload, ``pair_ready`` high
     - every window against the model, each true pair reported once (event-level
       check), ``LOOKUP_MAX`` of each partition equal to the model's,
       ``FIGURE lookup_cycles``, ``dropped_stubs`` and ``readout_latency``, the
       activity for power (R1, R9)
   * - ``latency``
     - isolated seeds with one to four candidates in distinct banks, then after a
       core reset probe seeds on every window edge and three first seeds sharing one
       bank, then after another core reset eight pacing windows of 10 to 18 seeds,
       most of them with 2 to 6 candidates in one bank
     - ``FIGURE seed_latency`` from ``SEED_LAT_MAX``, bound 10, read exactly after
       each lookup (8 for a window's first seeds, 7 for later ones), window bins and
       z neighbors against the model, round-robin shares of a shared bank (R2), and
       ``LOOKUP_MAX`` of each partition read and cleared after every pacing window,
       equal to the model's (Seed take and handoff)
   * - ``random``
     - random workload
     - pairs consistent with the model, ``DEADLINE`` and ``LOOKUP_MAX`` of each
       partition equal to the model's, drop counts printed (R9)
   * - ``overflow``
     - every overflow point, a one-bank burst into a write FIFO, full bins past the
       deadline
     - counters against the model, no false pair after the deadline (R4, R6)
   * - ``burst``
     - alternating 64-pair and 32-pair windows
     - no window discarded with ``pair_ready`` high (R7)
   * - ``backpressure``
     - ``pair_ready`` low for long stretches, one pair per window until the count FIFO
       fills
     - windows whole or absent, ``WIN_DROP`` and ``PAIR_DROP``, ``pair_window`` gaps,
       the output hold rules (R12)
   * - ``reset_core``
     - core reset alone at 8 cycles, in mid-traffic and in each cycle of an AXI
       transfer after an odd and an even number of accesses
     - SLVERR and no effect, outputs idle in reset, an access in the first cycle after
       (R3)
   * - ``reset_axi``
     - AXI reset alone at 4 ``axi_clk`` cycles, at the same points
     - no response, a write done at most once, traffic unaffected (R3)
   * - ``reset_both``
     - both resets together in mid-traffic and in each cycle of an AXI transfer, then
       overlapping at their minimum lengths, the second falling 1 to 7 ``core_clk``
       cycles after the first in either order, in each cycle of a write and of a read,
       and in mid-traffic together or 1 to 5 cycles apart in either order, with an
       access cut
     - the rules of Accesses cut by a reset (those of a core reset alone for an answer
       taken before a later AXI reset), no cut write performed after the release,
       accesses in the first cycle after the earlier and the later release, recovery
       of traffic against the model (R3)
   * - ``config``
     - commits during traffic, a ``TOL`` write during traffic, SLVERR cases, stubs on
       every sector bound and one bin beyond
     - every window against the setting it opened with, ``DUP`` and ``BIN_RANGE``
       (R8, R10)

Every run starts from the random start state with both resets at their minimum
lengths, the second falling 1 to 4 ``core_clk`` cycles after the first. The run's
name sets the order, so the core reset is released first in ``workload``,
``random``, ``reset_core`` and ``reset_both``, and the AXI reset in the others.

Every run except ``burst`` and ``config``, whose register reads of ``TOL`` meet
takes, reads ``LOOKUP_MAX`` and ``DEADLINE`` of each partition after its traffic
and compares them with the model. The pacing windows are chosen with the model so
that the figure of at least one window moves when one engine's ready limit of 4
becomes 0, 3, 5, 6, 12 or 20, when its waiting slot is left out of its readiness,
when the take stage allows one seed more or one fewer in flight, when the handoff
does not prefer idle engines, or when one engine starts a seed from its waiting slot
with bit 0 of the count stuck at 1 or bit 2 stuck at 0. In the last four windows
seeds wait in waiting slots behind bank conflicts.

The same runs pass on the synthesized netlist and on the routed netlist, from random
start states and from all ones, so both latency bounds and the workload result are shown
on the routed netlist. The random starts also fill the macros with random contents
(R6).

The project's own scripts cover what the sign-off command does not: a shift simulation
through every chain on the routed netlist, a short four-state simulation (Icarus) in
which no control output is unknown after reset, flat timing across the hierarchy, and a
check of the placed design against the floorplan and scan targets. The RTL wrappers of
the macros carry assertions that no read meets a write of the same bank half or of the
same readout macro in one cycle.

Timing budgets
--------------

Port delays count from the mean clock arrival at the port registers, at every corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay (min, max)
     - Output delay (min, max)
     - Left inside
   * - ``stub_valid``, ``stub_data``, ``stub_window``
     - ``func``
     - ``core_clk``
     - 0, 3.3 ns
     -
     - 4.78 ns
   * - ``pair_ready``
     - ``func``
     - ``core_clk``
     - 0, 3.75 ns
     -
     - 4.33 ns
   * - ``pair_valid``, ``pair_data``, ``pair_last``, ``pair_window``
     - ``func``
     - ``core_clk``
     -
     - 0, 3.75 ns
     - 4.33 ns
   * - ``s_axi_*``
     - ``func``
     - ``axi_clk``
     - 0, 9.0 ns
     - 0, 9.0 ns
     - 7.42 ns
   * - every port
     - ``shift``
     - its clock at 50 ns
     - 0, 20 ns
     - 0, 20 ns
     - 29.75 ns

Every port is driven by ``sg13g2_buf_4`` and loaded with 10 fF. ``scan_en`` and
``test_mode`` are held by case analysis in each sign-off mode. In ``func`` the paths
from ``scan_in`` through the partitions' scan inputs are false for setup: inside a partition
each reaches only the scan inputs of its chains' first flip-flops, whose scan enable
follows ``scan_en``, and the chain trace of the scan shift simulation checks that on
the routed netlists. ``core_rst_n`` and
``axi_rst_n`` are asserted asynchronously in ``func`` and reach only their
synchronizers, so they keep a maximum delay of one period of their own clock and no hold
check.

Every partition port is registered on the partition's side, and every top net into a
partition starts at a top register at the partition's pins. The partition SDC gives
its inputs and outputs 4.5 ns of outside delay against ``core_clk``, which leaves
3.58 ns inside the partition. The top's part of each boundary path, from its register
to the partition pin or from the pin to its register, has the other 4.5 ns. The flat
timing script checks that the two parts meet.

Setup uncertainty is 250 ps and hold uncertainty 50 ps in both modes, with the 0.2 ns
of Clocking added between the two clocks. Cells and nets are derated by 5% early and
late. Setup and hold are met at the slow corner (1.08 V, 125 C) and the fast corner in
both modes.
