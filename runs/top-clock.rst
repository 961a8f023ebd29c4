Clock tree of the routed top
============================

``core_clk`` enters at the west edge and runs along the north strip in a trunk of
``sg13g2_buf_8`` buffers. Thirteen taps hang from the trunk: one at the west end, one at
each partition clock pin, and four each for the top's own registers in the north and
south strips. Each tap is padded with delay cells in front of its buffer so that every
branch reaches its registers at about the same time. ``axi_clk`` has one tap of its own,
padded to the core side of the register bridge.

The figures below are from the routed database of run ``top-t1``, read as sign-off wrote
it (``build/signoff/spf_top``, with the partition of run ``sector-eco2`` in
``build/signoff/spf_sector``), in ``func`` mode with one corner in each ``sta`` session
and four threads. A clock arrival is taken midway between its early and late value, as
sign-off's own helper takes it, so the 5% derate is left out of the arrival and is
given on its own at the end.

Register bridge
---------------

The specification allows 0.1 ns between ``axi_clk`` at the AXI side of the bridge and
``core_clk`` at its core side. The measure ``make measure-bridge-skew`` finds both sides
by query. The AXI side is every ``axi_clk`` register whose data reaches a ``core_clk``
register or that captures data from one, and the core side is every ``core_clk``
register at the other end of such a path. It fails when a connected pair or the means of
the two sides are more than 0.1 ns apart, and also when a clock is missing or ideal,
when a side is empty, when a clock net behind either side has no parasitics, or when an
input does not read.

.. code-block:: text

   bridge_skew: 225 core_clk registers capture from 45 axi_clk registers, 2423 pairs
   bridge_skew: 45 axi_clk registers capture from 35 core_clk registers, 79 pairs
   bridge_skew: 577 clock pins behind both sides, every driver has parasitics
   bridge_skew: slow axi_clk side, 89 registers, arrival 6.033 to 6.043 ns, mean 6.039 ns
   bridge_skew: slow core_clk side, 226 registers, arrival 6.113 to 6.478 ns, mean 6.300 ns
   bridge_skew: slow 2501 register pairs, worst -0.446 ns: u_axi.access_addr[7]$_DFFE_PP_ at 6.033 ns, u_bridge.sector_low_shadow[11]$_DFFE_PN0P_ at 6.478 ns
   bridge_skew: FAIL 2500 of 2501 pairs are more than 0.100 ns apart at the slow corner
   bridge_skew: FAIL the means of both sides are 0.262 ns apart, more than 0.100 ns, at the slow corner
   bridge_skew: fast 2501 register pairs, worst -0.197 ns: u_axi.access_addr[7]$_DFFE_PP_ at 2.566 ns, u_bridge.sector_low_shadow[11]$_DFFE_PN0P_ at 2.763 ns
   bridge_skew: FAIL 376 of 2501 pairs are more than 0.100 ns apart at the fast corner

.. list-table:: Bridge clocks, run ``top-t1`` (ns, ``axi_clk`` minus ``core_clk``)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``axi_clk`` side, 89 registers
     - 6.033 to 6.043
     - 2.566 to 2.576
   * - ``core_clk`` side, 226 registers
     - 6.113 to 6.478
     - 2.576 to 2.763
   * - Difference of the means
     - -0.262
     - -0.054
   * - Worst pair
     - -0.446
     - -0.197
   * - Pairs more than 0.1 ns apart
     - 2,500 of 2,501
     - 376 of 2,501
   * - Clock-tree stage's report, placement estimates
     - -0.013
     - -0.148

The bridge fails at both corners, and the slow corner is now the worse one. The clock-tree
hook padded ``axi_clk`` to the mean of the core side at the slow corner on placement
estimates, which its report put at -0.013 ns (slow) and -0.148 ns (fast) for the tree
that ``top-t1`` carries. On the extracted wires the core side came 0.35 ns later at the
slow corner (mean 5.953 to 6.300 ns) and ``axi_clk`` only 0.10 ns later (5.940 to 6.039
ns).

Every core-side register except one hangs from tap ``north1``, with no clock gate between
(225 registers of ``u_bridge``). The odd one is ``u_core_reset.stage2`` on the west tap
at 6.113 ns (slow), which is the only pair within 0.1 ns. Within ``north1`` the shadow
registers and ``cfg_wdata`` spread from 6.242 to 6.478 ns at the slow corner, so
balanced means would still leave pairs about 0.2 ns apart. To meet the allowance the
``axi_clk`` padding has to be set from extracted parasitics at both corners, and the
bridge's core side needs a branch with less spread than ``north1``. Neither was tried.
Sign-off's ``clocks`` check passes on this database, since it holds the port registers
near their mean arrival and does not compare the two clocks at the bridge.

The bad inputs of ``make measures-selftest-bridge`` are written by
``tests/cases/bridge_skew/bridge_case.py`` as a small top with a four-register handshake
and four one-register partitions. Each makes the measure fail with its own message.

.. list-table:: Bad inputs of the bridge measure
   :header-rows: 1

   * - Case
     - Message
   * - ``axi_clk`` behind two delay cells, fast corner
     - ``FAIL 2 of 2 pairs are more than 0.100 ns apart``
   * - ``axi_clk`` source latency of 0.3 ns in the SDC
     - ``FAIL the means of both sides are 0.210 ns apart``
   * - SDC without ``axi_clk``
     - ``FAIL no clock axi_clk``
   * - No path from ``core_clk`` to ``axi_clk``
     - ``FAIL no timed path joins axi_clk and core_clk registers in one direction``
   * - SPEF net name that the netlist lacks
     - ``FAIL 1 drivers on the bridge clock nets have no parasitics: axi_tap/X``
   * - Netlist cut off mid-module
     - ``FAIL Error: 171 ... final.v line 13, syntax error``
   * - Missing output folder
     - ``FAIL flat_design: .../final.v is missing``

The balanced case passes at both corners (-0.019 ns slow, -0.008 ns fast).

Insertion delay
---------------

.. list-table:: Insertion delay from the clock ports, run ``top-t1`` (ns, min / mean / max)
   :header-rows: 1

   * - Sinks
     - Slow
     - Fast
   * - ``core_clk``, 4,297 top registers
     - 5.832 / 6.182 / 6.478
     - 2.402 / 2.527 / 2.763
   * - ``axi_clk``, 91 top registers
     - 6.033 / 6.039 / 6.043
     - 2.566 / 2.572 / 2.576
   * - ``core_clk``, tap buffers at the four partition clock pins
     - 3.469 / 3.562 / 3.748
     - 1.360 / 1.424 / 1.461
   * - ``core_clk``, first buffer inside each partition
     - 3.648 / 3.740 / 3.926
     - 1.492 / 1.555 / 1.592
   * - ``core_clk``, readout macros (``A_CLK``)
     - 5.178 and 5.197
     - 2.071 and 2.077
   * - ``core_clk``, 42,844 partition registers
     - 5.684 / 6.293 / 7.025
     - 2.389 / 2.689 / 3.052

.. list-table:: ``core_clk`` at the top's registers by tap, run ``top-t1`` (ns)
   :header-rows: 1

   * - Tap
     - Registers
     - Slow
     - Fast
   * - ``west``
     - 3
     - 6.113 to 6.114
     - 2.585 to 2.586
   * - ``north0``
     - 258
     - 5.914 to 6.195
     - 2.499 to 2.623
   * - ``north1``
     - 825
     - 5.832 to 6.478
     - 2.421 to 2.763
   * - ``north2``
     - 709
     - 5.979 to 6.384
     - 2.433 to 2.619
   * - ``north3``
     - 261
     - 6.062 to 6.384
     - 2.456 to 2.592
   * - ``south0``
     - 219
     - 5.989 to 6.016
     - 2.402 to 2.420
   * - ``south1``
     - 968
     - 6.136 to 6.195
     - 2.485 to 2.516
   * - ``south2``
     - 831
     - 6.149 to 6.285
     - 2.482 to 2.568
   * - ``south3``
     - 223
     - 5.996 to 6.030
     - 2.412 to 2.434

The readout macros see the clock 0.8 to 1.0 ns before the south strip's registers at the
slow corner (0.35 to 0.45 ns at the fast corner), close to the 1 ns of useful skew that
the specification allows for their read path. The partition registers, per partition, have means of 6.214,
6.276, 6.479 and 6.201 ns (slow) and 2.715, 2.689, 2.726 and 2.626 ns (fast).

The partition's parasitics in flat sessions
-------------------------------------------

The partition figures above need the partition's SPEF read with the ``/`` divider.
``flat_design.tcl`` reads it with the divider that the file declares (``|``), and the
partition netlist's names hold a literal ``/`` (``u_bin_writer/_13079_``), so most of its
nets are left without parasitics. ``report_parasitic_annotation`` gives 183,972
unannotated drivers in the four partitions as ``flat_design.tcl`` reads them and 3,500
after ``read_spef -path u_sectorN`` is run again with the default divider. The 3,500 were
not traced. Each read gives one warning per missing name (about 4.2 million a session).

.. list-table:: Effect of the partition's parasitics, run ``top-t1`` (ns)
   :header-rows: 1

   * - Figure
     - As read, slow
     - Read again, slow
     - As read, fast
     - Read again, fast
   * - Partition registers, ``u_sector0``, mean
     - 5.958
     - 6.214
     - 2.589
     - 2.715
   * - Partition registers, spread in one partition
     - 0.745
     - 1.063
     - 0.382
     - 0.562
   * - Level skew, worst pair across the boundary
     - 0.427
     - 0.517
     - 0.322
     - 0.367

Read again, the level-skew measure fails at the slow corner on 5 of 1,681 pairs (worst
``u_distributor.g_sector[2].g_lane[3].lane_data[16]`` at 5.983 ns against
``u_sector2/data_q[112]`` at 6.501 ns). That run used a copy of ``level_skew.tcl`` with
the second read added, which is not in the repository. The flat timing figures were not
run again. The top's own registers and both bridge sides are the same either way, since
their clock nets are all in the top's SPEF.

On-chip variation across the partition boundary
------------------------------------------------

Sign-off derates cells and nets by 5% early and late, with clock reconvergence
pessimism removal. On a path between a top register and a partition register, the launch
and capture clocks share the trunk only as far as a trunk buffer (``clock_trunk_sector0``
to ``clock_trunk_sector3`` or ``clock_trunk_center``), which the clock reaches 0.71 to
3.34 ns after the port at the slow corner. Beyond it each clock runs 2.7 to 5.6 ns, most
of it in the delay cells that pad its tap, and the derate of that part is the cost. The
pairs are those of the level-skew measure, one path to each endpoint, with the
partition's SPEF read again.

.. list-table:: Derate on the uncommon clock paths, run ``top-t1`` (ns)
   :header-rows: 1

   * - Figure
     - Into the partitions, slow
     - Out of the partitions, slow
     - Into the partitions, fast
     - Out of the partitions, fast
   * - Pairs
     - 1,032
     - 649
     - 1,032
     - 649
   * - Launch clock beyond the common pin, mean
     - 4.176
     - 4.493
     - 1.752
     - 1.974
   * - Capture clock beyond the common pin, mean
     - 4.315
     - 4.433
     - 1.907
     - 1.829
   * - Derate without pessimism removal, mean (max)
     - 0.615 (0.643)
     - 0.614 (0.638)
     - 0.257 (0.267)
     - 0.255 (0.263)
   * - Pessimism removed at the common pin, min to max
     - 0.071 to 0.334
     - 0.071 to 0.334
     - 0.027 to 0.131
     - 0.027 to 0.131
   * - Cost to setup, min / mean / max
     - 0.270 / 0.425 / 0.549
     - 0.282 / 0.446 / 0.545
     - 0.119 / 0.183 / 0.240
     - 0.125 / 0.190 / 0.232

The derate is symmetric, so hold pays the same amount on the same paths. At the slow
corner a boundary path gives up to 0.55 ns of its 8.333 ns period to the derate. The
worst pairs part at ``clock_trunk_sector0``, where the common part is shortest (0.71 ns),
and both of their taps carry more than 2 ns of delay cells. The timer's own report of the worst path into partition 0 gives the same
pessimism removal:

.. code-block:: text

   0.160    0.743 ^ clock_trunk_sector0/X (sg13g2_buf_8)
   0.662    1.404 ^ clock_tap_north0_delay24/X (sg13g2_dlygate4sd3_1)
   ...
   0.000   14.257 ^ u_sector0/data_q[80]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  -0.250   14.007   clock uncertainty
   0.071   14.078   clock reconvergence pessimism
  -0.547   13.531   library setup time
            5.287   slack (MET)

With the partition's SPEF as ``flat_design.tcl`` reads it, the costs differ by at most
0.005 ns.

Commands
--------

.. code-block:: text

   make measure-bridge-skew
   make measures-selftest-bridge

The insertion delays and the derate were read in the same flat session
(``scripts/flat_design.tcl`` on the outputs above, then ``read_spef -path u_sectorN``
again with the default divider), by a session script that is not in the repository. It
reads each clock pin's early and late arrival from the timer's clock paths, walks each
pair's clock paths back to the port through the wire and cell arcs to find their last
common pin, and was checked on one path against ``report_checks -format
full_clock_expanded``. Each corner took about two minutes on four threads.

Not checked
-----------

The measures ran in ``func`` mode only. The SDC adds no uncertainty between the two
clocks, although the 0.2 ns of Clocking in the specification are meant to be added there,
so the timer's paths across the bridge do not cover that skew either. The clock slew and
the fanout of the ``axi_clk`` tree (one buffer drives 16 loads) were not looked at here.
