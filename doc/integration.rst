Integration notes
=================

``spf_top`` is the stub-pair finder of the tracker concentrator, a hard block in IHP
SG13G2 at 120 MHz. It takes stubs from the aligner on its north edge, sends pairs to the
readout on its south edge, and is configured over AXI4-Lite from its west edge. The
block holds four copies of the hardened partition ``spf_sector`` and two readout
macros, so its views are built from the partition's abstract.

The figures below come from the signed-off databases of both levels of run
``release-1.1b`` (release 1.1), with sign-off's runs on those databases. Both levels end
in ``SIGNOFF PASS``, and the top was built, repaired and signed off on the partition's
hand-off views of the same run, the views that you receive. Each table names its run,
and a figure that only an earlier run measured names that run. Figures that rest on the
partition's abstract are estimates, and the tables say so.

Placement and pins
------------------

.. list-table:: Outline and pin sides, run ``release-1.1b``
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 6,462.72 um by 1,844.64 um, aspect ratio 3.5:1
   * - Core
     - 6,379.2 um by 1,821.96 um
   * - North edge
     - faces the aligner (``stub_`` pins)
   * - South edge
     - faces the readout (``pair_`` pins)
   * - West edge
     - clocks, resets, AXI4-Lite, scan and test pins
   * - East edge
     - no pins
   * - Routing inside the block
     - Metal1 to Metal5 and TopMetal1. TopMetal2 is free for the chip.

You place the block unrotated, with its long edges against the aligner and the readout.
The pins sit on the die edge. The pin order below is that of ``release-1.1b``, as
``flow/scripts/pin_order.tcl`` generated it from the final database.

.. list-table:: Pin order, run ``release-1.1b``
   :header-rows: 1

   * - Edge
     - Pins, in order
     - Layer
     - Centres (um from the lower left corner)
   * - North, west to east
     - ``stub_window``, ``stub_valid[0]`` to ``[3]``, ``stub_data[0]`` to ``[127]``
       (133 pins)
     - Metal2
     - x 2,914.56 to 3,548.16, pitch 4.8
   * - South, west to east
     - ``pair_valid``, ``pair_ready``, ``pair_last``, ``pair_window[0]`` to ``[7]``,
       ``pair_data[0]`` to ``[63]`` (75 pins)
     - Metal2
     - x 3,142.56 to 3,320.16, pitch 2.4
   * - West, south end, south to north
     - ``scan_out[19]`` to ``[0]``, ``scan_in[19]`` to ``[0]``, ``scan_en``,
       ``test_mode`` (42 pins)
     - Metal3
     - y 106.68 to 210.00, pitch 2.52
   * - West, north end, south to north
     - ``s_axi_`` read data, read address, write response, write data and write
       address channels, each with its ready and valid last, then ``axi_rst_n``,
       ``core_rst_n``, ``axi_clk``, ``core_clk`` (106 pins)
     - Metal3 and Metal5, alternating
     - y 1,729.98 to 1,818.18, pitch 0.84

Release 1.1 keeps the stub pins' order of release 1.0 and doubles their pitch, from
2.4 um (x 3,072.96 to 3,389.76 um in ``release-1.0``) to 4.8 um, which spreads the input
stages under them. The other edges are unchanged.

The exact order, with each pin's direction, centre and layer, is generated from the
final database of each level by ``flow/scripts/pin_order.tcl``, which ``make handoff``
runs. It writes ``spf_top_pins.txt`` and ``spf_sector_pins.txt`` into the hand-off
folder. Take positions from those files rather than from this table. You will find
every port's function and timing in the interface document.

Power
-----

The block has one supply, VDD and VSS (the SRAMs' ``VDDARRAY!`` is joined to VDD inside
the block). Its supply pins are the TopMetal1 straps, which run north-south over the
whole die height. You feed them from TopMetal2 straps of your own, running east-west,
with TopVia2 arrays wherever a strap of yours crosses a block strap of the same net.

.. list-table:: Supply straps, run ``release-1.0``
   :header-rows: 1

   * - Item
     - Value
   * - Block straps, TopMetal1
     - 5 um wide, one VDD and one VSS every 75 um. VSS centres at x = 61.76 + 75k um,
       VDD centres at x = 99.26 + 75k um.
   * - Chip straps, TopMetal2, as the IR-drop run assumed
     - east-west, VDD and VSS alternating every 50 um from y = 25 um (VDD at 25 um,
       VSS at 75 um), so one strap of each net every 100 um
   * - Connection
     - TopVia2 at every crossing of a chip strap and a block strap of the same net

The static drop limit of 3% is shared between the levels, because their drops add. The
top's run takes its sources at the crossings above, so your straps must be at that
pitch or closer. The drops below are from sign-off's static IR analysis, and the total
is ``make measure-ir`` on the same run.

.. list-table:: Static IR drop, run ``release-1.1b``
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
   * - ``spf_sector``, from its Metal5 pins
     - 1.5%
     - 0.049%
     - 0.072%
   * - ``spf_top``, from the TopMetal2 crossings to the partition pins and its own
       cells
     - 1.5%
     - 0.055%
     - 0.051%
   * - Both levels together
     - 3%
     - 0.104%
     - 0.123%

Clocks
------

``core_clk`` and ``axi_clk`` enter at the north end of the west edge. ``axi_clk`` is
``core_clk`` divided by two outside the block, and its rising edges must come with every
other rising edge of ``core_clk``. The block times the two as one synchronous system, so
you must deliver the aligned edges at the two ports within 0.2 ns of each other.

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
   * - ``core_clk``
     - 8.333 ns
     - 50 ns
   * - ``axi_clk``
     - 16.666 ns
     - 50 ns

The insertion delay is the mean clock arrival at the level's own registers, counted
from its clock pin, with an ``sg13g2_buf_4`` driving the pin. Every port budget counts
from that mean, so you balance your clock to it. The skew column is the farthest port
register from the mean. The figures are sign-off's in ``func`` mode.

.. list-table:: Insertion delay, run ``release-1.1b``
   :header-rows: 1

   * - Corner
     - ``core_clk`` insertion delay
     - ``axi_clk`` insertion delay
     - Port registers from the mean, ``core_clk``
     - Partition ``core_clk`` insertion delay
   * - slow, 1.08 V, 125 C
     - 6.030 ns
     - 6.061 ns
     - 0.173 ns
     - 2.853 ns
   * - typical, 1.2 V, 25 C
     - 3.740 ns
     - 3.780 ns
     - 0.114 ns
     - 1.815 ns
   * - fast, 1.32 V, -40 C
     - 2.478 ns
     - 2.547 ns
     - 0.124 ns
     - 1.245 ns

The Liberty views' clock-tree arcs give the earliest and latest sink, the partitions'
own trees included: 4.961 ns and 6.925 ns on ``core_clk`` at the slow corner, around the
mean of 6.030 ns (``make liberty-check`` on the views of ``release-1.1b``). The port
budgets count from the mean in the table above, not from either arc.

Port budgets
------------

Each interface has these delays outside the block, counted from the insertion delay
above. Every input is timed as driven by ``sg13g2_buf_4`` and every output as loaded
with 10 fF. In ``func`` the worst slack is each port's worst over all its paths, timed
on sign-off's netlist, parasitics and constraints by ``make liberty-check``; in
``shift`` it is sign-off's over the paths that it lists for each port.

.. list-table:: Port budgets, run ``release-1.1b``
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside (``func``)
     - Worst setup / hold slack, slow
     - Worst setup / hold slack, fast
   * - ``stub_*``
     - ``core_clk``
     - 3.3 ns, input
     - 1.670 / 0.574 ns
     - 3.604 / 0.151 ns
   * - ``pair_ready``
     - ``core_clk``
     - 3.75 ns, input
     - 0.384 / 0.501 ns
     - 2.761 / 0.160 ns
   * - ``pair_valid``, ``pair_last``, ``pair_window``, ``pair_data``
     - ``core_clk``
     - 3.75 ns, output
     - 2.366 / 0.618 ns
     - 3.651 / 0.191 ns
   * - ``s_axi_*`` inputs
     - ``axi_clk``
     - 9.0 ns
     - 3.652 / 0.459 ns
     - 5.945 / 0.157 ns
   * - ``s_axi_*`` outputs
     - ``axi_clk``
     - 9.0 ns
     - 6.685 / 0.453 ns
     - 7.131 / 0.152 ns
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 4.5 ns, input
     - 0.345 / 0.738 ns
     - 2.144 / 0.278 ns
   * - ``scan_out``
     - ``core_clk``
     - 4.5 ns, output
     - 0.248 / 0.632 ns
     - 2.064 / 0.185 ns
   * - every port in ``shift``
     - its clock at 50 ns
     - 20 ns
     - 24.424 / 0.459 ns
     - 27.485 / 0.151 ns

The ``scan_out`` paths of chains 0 to 15 start inside the partitions, so their figures
rest on the partition's Liberty view and are estimates. In ``func`` the paths from
``scan_in`` into the partitions are false for setup, because the first flop of each
partition chain takes its scan input only while ``scan_en`` is 1, so the setup figure
of the scan inputs covers chains 16 to 19. ``core_rst_n`` and ``axi_rst_n`` are
asynchronous inputs bounded to one period of their own clock.

Resets and configuration
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Minimum length
     - Behavior
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles
     - Active low, asserted asynchronously, released through a two-stage synchronizer.
       ``pair_valid`` is low and the stub inputs are ignored while it acts. The AXI
       slave accepts no access until the core side is out of reset.
   * - ``axi_rst_n``
     - 4 ``axi_clk`` cycles
     - Active low, asserted asynchronously, released through a two-stage synchronizer.
       Traffic and the core registers are unaffected.

Both clocks must run while a reset is asserted, because the lengths are counted in
their cycles. The two resets may be asserted alone or together and released in any
order. An access in flight is answered or abandoned as the interface document states.

Every register resets to 0, so after each core reset you must configure the block
before the first strobe on ``stub_window``:

1. Write ``SECT_LO[k]`` and ``SECT_HI[k]`` of the four sectors.
2. Write each partition's ``BASE``, ``SCALE``, ``GAIN``, ``DUP`` and its 32 ``TOL``
   entries.
3. Write 1 to ``CTRL.commit``. The settings are loaded at the next strobe, and the bit
   reads 0 again once every partition has loaded them.

Until that commit is loaded every stub lies in no sector and is counted in
``UNASSIGNED``. The
register map and the values of the design workload are in the interface document and
the specification.

Scan
----

In ``shift`` mode you hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at
50 ns (20 MHz). The clock gates are then open and the reset synchronizers bypassed, so
the reset ports act on every flip-flop. The lengths are from the shift simulation of
the top of ``release-1.1b`` with its partition (``make scan-shift-top``), which passed
on every chain.

.. list-table:: Scan chains, run ``release-1.1b``
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - Length
   * - 0 to 15
     - ``core_clk``
     - partition ``k`` holds chains ``4k`` to ``4k+3``
     - 2,676, or 2,675 for chains 3, 7, 11 and 15
   * - 16
     - ``core_clk``
     - top
     - 1,178
   * - 17
     - ``core_clk``
     - top
     - 887
   * - 18
     - ``core_clk``
     - top
     - 2,242
   * - 19
     - ``axi_clk``
     - top
     - 91

The longest chain takes 2,676 cycles, 133.8 us, to load.

Hand-off views
--------------

``make handoff`` puts the views of both levels into ``build/handoff/spf_top/`` and
``build/handoff/spf_sector/``. It takes them from each level's final database and from
sign-off's run on that database, and it fails, naming the view, when a view is missing,
when an abstract is older than its database, or when sign-off read another database.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Made from
   * - GDS
     - ``LEVEL.gds``
     - the final layout. The top's holds the partitions and the 18 SRAMs.
   * - LEF
     - ``LEVEL.lef``
     - the level's abstract. The top's supply pins are its TopMetal1 straps.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - the level's final database after its sign-off, one corner a session, timed on
       sign-off's parasitics of the corner. Each input has the slew that the
       specification's driver (``sg13g2_buf_4``) gives it there, with no driver delay
       in the arcs.
   * - Clock latency
     - ``spf_sector_slow_latency.txt``, ``spf_sector_typ_latency.txt``,
       ``spf_sector_fast_latency.txt``
     - the partition's mean register arrival from its clock pin at eight slews of the
       pin, timed as its Liberty views are. Written from release 1.1 on.
   * - Pin order
     - ``LEVEL_pins.txt``
     - ``flow/scripts/pin_order.tcl`` on the final database
   * - Netlist
     - ``LEVEL.v``
     - sign-off's netlist of the routed layout, with scan
   * - SPEF
     - ``LEVEL_CORNER.spef`` for the three corners
     - sign-off's extraction
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - sign-off's effective constraints of each mode, loads converted to pF by
       ``scripts/handoff_sdc.py``

Note these limits of the views:

* The top's Liberty, netlist and parasitics treat the partitions as their abstract, so
  every top figure on a path through a partition is an estimate.
* The kit's extraction rules are nominal. The slow and fast SPEF are the typical
  extraction with its capacitance scaled by 1.12 and 0.88 (``C_UNIT`` in the header),
  with resistance unscaled, as sign-off timed them.
* The SDC files count port delays from a reference register inside the block (the one
  nearest the mean arrival at the slow corner), so they need the netlist. With the
  netlist and slow SPEF of ``top-t3h`` they gave sign-off's setup and hold slack
  exactly at ``stub_data[0]``, ``pair_data[0]``, ``s_axi_wdata[0]`` and
  ``s_axi_rdata[0]``.
* The SRAM models of the fast Liberty view are the kit's ``fast_1p32V_m55C``, under
  cells at -40 C.
* The Liberty views' setup and hold arcs carry sign-off's 5% on-chip variation, and
  their clock-to-output arcs are nominal, because your timer derates those itself.
* The Liberty views are characterized at the specification's input drive. A driver
  with a slower edge on a clock port lengthens the level's clock tree beyond the
  views' clock arcs.

``make liberty-check`` times each Liberty view in a wrapper under sign-off's own
constraints and compares every port's slack with the port's worst path on sign-off's
own netlist, Liberty files, parasitics and constraints, which a timing session of its
own reads first. The tolerance is 0.05 ns. The reset ports of the top are left out,
because sign-off bounds them by ``set_max_delay`` alone. The differences below, model
minus sign-off, are from the hand-off views of both levels of ``release-1.1b`` (672 port
checks of the top and 548 of the partition at each corner, every port check of both
views).

.. list-table:: Liberty views against sign-off, run ``release-1.1b``
   :header-rows: 1

   * - Level
     - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - ``spf_top``
     - slow
     - -0.009 to +0.001 ns
     - -0.001 to +0.041 ns
     - -0.001 to +0.002 ns
     - -0.002 to +0.001 ns
   * - ``spf_top``
     - typical
     - -0.013 to 0.000 ns
     - -0.001 to +0.022 ns
     - -0.001 to +0.002 ns
     - -0.002 to +0.001 ns
   * - ``spf_top``
     - fast
     - -0.006 to +0.003 ns
     - 0.000 to +0.019 ns
     - 0.000 to +0.002 ns
     - -0.002 to 0.000 ns
   * - ``spf_sector``
     - slow
     - +0.036 to +0.039 ns
     - -0.043 to -0.027 ns
     - -0.043 to -0.041 ns
     - +0.037 to +0.039 ns
   * - ``spf_sector``
     - typical
     - +0.033 to +0.035 ns
     - -0.039 to -0.031 ns
     - -0.039 to -0.037 ns
     - +0.033 to +0.036 ns
   * - ``spf_sector``
     - fast
     - +0.024 to +0.031 ns
     - -0.034 to -0.027 ns
     - -0.034 to -0.027 ns
     - +0.024 to +0.031 ns

The views of both levels agree with sign-off within the tolerance at every port check
and corner. The largest difference is 0.043 ns, at the partition's ``out_valid`` setup
at the slow corner. Release 1.0's views were checked when the check compared each port
with the one path that sign-off lists for each endpoint, which is not always the
port's worst (record ``release-1.0``).

Partition abstract
------------------

``spf_sector`` is hardened once and placed four times (``u_sector0`` to
``u_sector3``). Its LEF and Liberty views in ``build/handoff/spf_sector/`` are the
ones the top was built, repaired and signed off with: the views are written from
sign-off's extraction of the partition's final database, as described above, before any
top stage that reads the partition's timing. Its outline is 1,570 um by 1,400 um, with 213 pins on the north
edge and 80 on the south edge, all on Metal2, and supply pins on Metal5.

The LEF obstructs Metal1 to Metal3 over the whole partition. Its Metal5 obstruction
stops 200 um short of the north and south edges, and its Metal4 obstruction 200 um
short of the north edge and 100 um short of the south edge. Inside those bands it lists
only the partition's supply straps and each signal segment or via landing that the
router left there, grown by 0.6 um, so the top can route over them.

Release 1.0's top was built with the partition's build views, written right after
the partition's ECO from its own nominal extraction, without the derate and with ideal
input edges. Against sign-off of ``release-1.0`` those build views were optimistic by up
to 0.319 ns at the slow corner (510 of 547 figures over the tolerance), and their mean
arrivals (2.492, 1.652 and 1.185 ns) lay under sign-off's (2.853, 1.815 and 1.245 ns),
so release 1.0's own top sign-off on paths into and out of the partitions was an
estimate. In both releases the flat timing across both levels
(``make measure-flat-timing``) covers those paths with each level's netlist and
parasitics.

From release 1.1 on, ``make signoff`` writes the hand-off views before any top stage,
and the top is built, repaired and signed off on them. Its tree balances each partition
pin to the partition's mean register arrival read at the pin's own slew, which the
hand-off views give as a table beside the Liberty files
(``spf_sector_CORNER_latency.txt``). At the 0.1 ns that the top's taps give, the slow
corner reads 2.584 ns. Sign-off's figure in the table above counts from an
``sg13g2_buf_4`` at the pin, whose 0.33 ns edge lengthens the tree, so you balance
your clock to the first figure when your buffer gives a faster edge. Run ``top-hv1``
built the top that way (record ``top-handoff``) and read the level skew at 0.420 ns
(slow) and 0.255 ns (fast), against 0.475 and 0.327 ns for ``release-1.0``; run
``release-1.1`` read 0.365 and 0.243 ns (record ``release-1.1``), and run
``release-1.1b`` read 0.349 and 0.264 ns (record ``release-1.1b``).
