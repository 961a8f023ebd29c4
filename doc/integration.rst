Integration notes
=================

``spf_top`` is the stub-pair finder of the tracker concentrator, a hard block in IHP
SG13G2 at 120 MHz. It sits between the aligner, which faces its north edge, and the
readout, which faces its south edge, and it is configured over AXI4-Lite from its west
edge. Its core is 6,379 um by 1,823 um and its die 6,462.72 um by 1,844.64 um (aspect
ratio 3.5:1), derived from the synthesis at 52% utilization. That outline is fixed.

Nothing below is built yet. Every view, pitch and pin position here is the plan, and
this document is updated as each is built.

Pins
----

The pin sides are fixed. The order below is planned, and the positions are confirmed
once the top-level pin placement is built.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Placement (planned)
   * - North
     - West to east: ``stub_window``, ``stub_valid[0]`` to ``[3]``, ``stub_data[0]``
       to ``[127]``
     - 133 pins on Metal2 at a 2.4 um pitch, centered on the edge (about 320 um)
   * - South
     - West to east: ``pair_valid``, ``pair_ready``, ``pair_last``,
       ``pair_window[0]`` to ``[7]``, ``pair_data[0]`` to ``[63]``
     - 75 pins on Metal2, spread over the gap between the readout macros (about
       200 um)
   * - West, north end
     - North to south: ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``, then
       the ``s_axi_`` write address, write data, write response, read address and read
       data channels, each valid and ready first
     - 106 pins on Metal3 and Metal5, within the 100 um of the north strip
   * - West, south end
     - North to south: ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[19]``,
       ``scan_out[0]`` to ``[19]``
     - 42 pins on Metal3, within the 280 um of the south strip

No pin is on the east edge. You will find every port's function and timing in the
interface document.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
     - What the chip provides
   * - ``core_clk``
     - 8.333 ns
     - 50 ns
     - the core clock
   * - ``axi_clk``
     - 16.666 ns
     - 50 ns
     - ``core_clk`` divided by two outside the block, rising with every other rising
       edge of ``core_clk``

The block times the two clocks as one synchronous system, with no synchronizer between
them. The chip must therefore deliver the aligned rising edges at the two ports within
0.2 ns of each other. This is a planned figure, and the block's SDC adds it to the
uncertainty between the two clocks.

Port timing counts from the mean clock arrival at the block's port registers. The
chip's side of each interface has these delays:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside the block
   * - ``stub_*``
     - ``core_clk``
     - 3.3 ns (input)
   * - ``pair_*``
     - ``core_clk``
     - 3.75 ns (input and output)
   * - ``s_axi_*``
     - ``axi_clk``
     - 9.0 ns (input and output)
   * - every port in ``shift``
     - its clock at 50 ns
     - 20 ns

Every input is timed as driven by ``sg13g2_buf_4``, and every output as loaded with
10 fF.

Resets and modes
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Minimum length
     - Behavior
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - Active low, asserted asynchronously, released inside through a two-stage
       synchronizer. ``pair_valid`` is low and the stub inputs are ignored while it
       acts. The AXI slave accepts no access until the core side is out of reset.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - Active low, asserted asynchronously, released inside through a two-stage
       synchronizer. Traffic and the core registers are unaffected.

The two resets may be asserted alone or together, in any order. The specification,
Resets, states what each clears and what the other side sees.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Notes
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - both clocks at 50 ns, clock gates open, reset synchronizers bypassed, so the
       reset ports act directly on the flip-flops

There are 20 scan chains. Chains 0 to 18 shift on ``core_clk`` and chain 19 on
``axi_clk``. The longest is planned at about 2,450 flip-flops.

Power grid
----------

The block uses Metal1 to Metal5 for signals and its own grid, and TopMetal1 for the
straps that the chip connects to. TopMetal2 is left entirely to the chip.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
   * - Block straps
     - TopMetal1, north-south over the whole block, VDD and VSS each 5 um wide, one
       pair every 75 um
   * - Chip straps
     - TopMetal2, east-west over the block, VDD and VSS alternating every 50 um, so one
       strap of each net every 100 um
   * - Connection
     - TopVia2 arrays wherever a chip strap crosses a block strap of the same net
   * - Supply
     - VDD and VSS only (the SRAMs' ``VDDARRAY!`` is joined to VDD inside the block)

The block is signed off with its sources at those crossings, so you must place the
chip's TopMetal2 straps at the planned pitch or closer. The static drop from the crossings to
every cell is held to 3% of the supply (1.5% in the partitions and 1.5% at the top).

The pitch follows from the north strip, the narrowest band of the top at about 100 um.
At 100 um per net every band of the block lies under at least one TopMetal2 strap of
each net, so every band is fed from above rather than along TopMetal1 from its
neighbor. The drop along TopMetal1 between two crossings is small at that pitch. A rough
estimate of 200 mW for the block gives about 20 nA per um2, and a 5 um TopMetal1 strap
(0.021 ohm a square) that serves a 75 um column and is fed every 100 um then drops a few
microvolts between sources. The pitch is to be confirmed by the top's IR-drop run.

Hand-off views
--------------

All views are planned. They are to be built by ``make handoff`` into
``build/handoff/spf_top/`` from the signed-off or best routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - full layout, the partitions and the 18 SRAMs merged in
   * - LEF
     - abstract: outline, pins with their layers, obstructions on Metal1 to Metal5, and
       the TopMetal1 straps as supply pins
   * - Liberty
     - one file per corner: slow (1.08 V, 125 C), fast (1.32 V, -55 C) and typical
       (1.2 V, 25 C)
   * - Netlist
     - Verilog of the routed block, with scan
   * - SPEF
     - one file per corner, from the routed layout
   * - SDC
     - the ``func`` and ``shift`` constraints of the block's ports

The Liberty views are written from an SDC without a driving cell on the clock ports,
because the timing model would otherwise count that cell into every arc.

Partition abstracts
-------------------

``spf_sector`` is hardened once and placed four times (``u_sector0`` to
``u_sector3``). Its abstract is a LEF (outline 1,570 um by 1,400 um, pins on the
north and south edges, supply pins on Metal5) and a Liberty timing model for each
corner, written from its routed database. The top's flow and timing read these views.
The LEF obstructs Metal1 to Metal3 over the whole partition. Its Metal5 obstruction
stops 200 um short of the north and south edges, and its Metal4 obstruction 200 um
short of the north edge and 100 um short of the south edge. Inside those bands it
lists only the partition's supply straps and each signal segment or via landing that
the router left there, grown by 0.6 um, so the top can route over them.

Beside the Liberty models the abstract writes ``spf_sector_CORNER_latency.txt``, the
mean clock arrival over the partition's registers from its clock pin, with no driving
cell on ``core_clk``. The partition's port budgets count from that mean, and the top's
tree is balanced to it.

Each timing model is written in an OpenSTA session that has only its own corner loaded.
With several corners loaded, every model would carry the slow corner's clock to output.
The models are written from the partition's SDC without a driving cell on
``core_clk``, as for the block's own views. A flat timing run across the hierarchy,
with each level's netlist and parasitics, checks the paths that cross the partition
boundary.
