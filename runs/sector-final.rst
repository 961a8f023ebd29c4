Partition with the north Metal4 band, and its ECO
=================================================

Runs ``sector-r5`` and ``sector-r6`` took the partition from the clock tree of
``sector-r4`` (bank channels opened after placement) to GDS with the Metal4 band of 200
um along its north edge (record ``bands``). The ECO stage then repaired the routed
database. All ran on 8 threads, the ECO on 4.

Clock gates
-----------

The first global route with the band showed 1.99 ns of register clock spread at the
slow corner. The tree builder had put each gated branch's root buffer at its sinks, so
the clock gate (``sg13g2_slgcp_1``, the kit's only size) drove the whole wire to it:

.. code-block:: text

   u_bin_writer/g_fifo[1].g_slot[2].u_gate/u_cell/GCLK  0.249 pF  slew 1.575  delay 1.541 ns

The clock-tree hook now moves each such root buffer beside its gate before the port
budgets are counted (147 buffers). Before repair the spread fell to 0.51 ns, and after
the tree's repair setup and hold were met on placement estimates (+0.039 ns and +0.035
ns).

Global route without repair
---------------------------

In ``sector-r5`` global routing itself ended with no overflow, but the repair after it
(274 endpoints short of setup) stopped the stage in its incremental routes (GRT-0232,
routing congestion too high) under the north band. ``sector-r6`` skips that repair
(``SKIP_INCREMENTAL_REPAIR``) and leaves it to the ECO on the extracted wires.

.. list-table::
   :header-rows: 1

   * - Stage, ``sector-r6``
     - Setup WNS / TNS (ns)
     - Hold WNS (ns)
     - Note
   * - global route, no repair
     - -3.133 / -298.3
     - -0.478 slow, -0.617 fast
     - clock spread 0.99 ns, no overflow, 161 diodes
   * - detailed route and final report
     - -3.01 / -267.1
     - not reported
     - no violations left by the router, 25 minutes
   * - ECO, final report
     - -2.28 / -27.6
     - not reported
     - 59 buffers for slew and capacitance, 418 hold buffers, 2,918 nets routed again

The worst paths run from ``reads_window`` through an engine's request logic and a bank
arbiter and back into an engine, on gates that drive a long wire
(``g_engine[3].u_engine/_0688_``, a ``sg13g2_nor2_1`` on 0.27 pF with 3.44 ns of slew).
The ECO's repair could not buffer the arbiter's grant net (RSZ-0075 on
``g_bank[3].u_arbiter/_0717_``). The ECO's own estimate on the flow's parasitics was
+0.022 ns, which the final report did not confirm.

Sign-off of ``sector-r6`` before the ECO ran for 23 minutes and was stopped before DRC
finished, to free the machine for the run on the ECO's database. Its timing: setup
-3.868 ns (func, slow), hold -0.174 ns (fast). Every other group that finished passed,
and the register-field allowances cleared the structure items.

Sign-off of the ECO's database
------------------------------

``signoff run signoff/spf_sector.toml --record`` ran whole on the ECO's database, 5 jobs.

.. code-block:: text

   func slow_1p08V_125C setup   -3.1315   slack (VIOLATED)
   func fast_1p32V_m40C hold    -0.0012   slack (VIOLATED)
   fail slew/func/slow_1p08V_125C: 128 pins over; worst g_bank[1].u_ram/u_macro/A_DIN[11] 3.558 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 83 pins over; worst g_bank[3].u_ram/u_macro/B_DOUT[10] 391.5 fF (at most 64)
   fail nets: 100 nets break an antenna rule: net26948 on Metal4 at g_bank[0].u_ram/place26952/A (ratio 462.07, at most 200.00)

Opening the channels did not cure the bank pins. Each read-data pin still drives its
channel wire straight to the logic at the mouth, and the write-data pins get theirs
from hold buffers placed away from them. Registers or buffers beside the pins, which
the architecture places in the channel, are what is missing. The antenna misses are on
the ECO's new wires, which its first version routed without an antenna repair. The
stage now repairs them after routing, and that version has not been through sign-off.
The partition's four scan chains passed the shift simulation on the ECO's netlist (106
s).

The verdict after 36 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2145 s
   PASS  gatesim      20 of 20 items passed, 1351 s
   FAIL  clocks       8 of 10 items passed, 977 s
   SIGNOFF FAIL spf_sector (not signed off): 25 passed; failed: antenna, clocks, record; open: slack, electrical
   figures: ... power_mw=43.646 period_ns=8.333 setup_slack_ns=-3.1315 hold_slack_ns=-0.001228

The bench passed all ten runs on the ECO's netlist, so both latency bounds and the
workload result hold there. One register clock pin has 196.73 ps of slew at the typical
corner (limit 150). The record item failed only on its pending row, which the run's
``--record`` made stale. The antenna and clock misses were not yet in
``signoff/pending`` when the run started, so they show as failures and not as open
items. Both are listed now. The figures are in ``runs/signoff.csv``.

ECO on global-route parasitics (``sector-eco2``)
-------------------------------------------------

The first ECO's log showed why its estimate was so far off: the resizer had no wires
for the nets it changed and fell back to wire-load models (EST-0027). Its buffers were
``sg13g2_buf_1`` cells in front of bank-pin wires of up to 0.35 pF. The ECO stage now
times its repair on the global routes (``estimate_parasitics -global_routing`` after
``global_route -start_incremental``). Its starting slack there, -3.133 ns, matched
sign-off's -3.131 ns on the same database. Run ``sector-eco2`` repeated the ECO on the
routed database of ``sector-r6`` on 8 threads, with margins of 0.1 ns for setup and
0.05 ns for hold (52 minutes to GDS):

.. code-block:: text

   repair_design   265 buffers in 159 nets (77 slew, 66 capacitance violations found)
   repair_timing   setup: 534 endpoints, 41 buffers, 49 resized, WNS +0.102 on global routes
   repair_timing   hold: 840 endpoints, 50 buffers, -0.231 left on a scan input (RSZ-0064)
   routing         6,819 nets routed again, 0 violations; antenna repair in two rounds
                   (73, then 3 violations), 0 violations after each
   final report    setup WNS -0.04 / TNS -0.05 ns, 30 slew and 19 capacitance violators

Its whole sign-off run (``signoff run signoff/spf_sector.toml -j 6 --record``, about 24
minutes, DRC the longest at 23):

.. code-block:: text

   OPEN  slack  setup/func/slow_1p08V_125C: -0.60713 ns, reads_window$_SDFF_PN0_/Q to
                last_read_phase[1]$_SDFFE_PP0P_/D; 86 of 21757 endpoints miss, 16.02 ns in all
                hold/func/fast_1p32V_m40C: -0.062469 ns, u_bin_writer/bin_parity$_DFF_P_/Q to
                u_bin_writer/g_fifo[1].g_slot[1].value[17]$_DFF_P_/SCD; 5 endpoints miss
   OPEN  electrical  slew/func/slow_1p08V_125C: 37 pins over; worst
                g_bank[3].u_ram/u_macro/A_ADDR[4] 1.101 ns (at most 0.5952)
                capacitance/func/slow_1p08V_125C: 30 pins over; worst
                u_bin_writer/g_fifo[0].g_slot[3].value[15]$_DFF_P_/Q 442.4 fF (at most 300)
   PASS  drc, lvs, routing, ir, power, gatesim (20 of 20), equiv, crossings, mutants
   SIGNOFF FAIL spf_sector (not signed off): 25 passed; failed: antenna, clocks;
                open: slack, electrical

Antennas and clock slew now pass. Those two fail only on their pending rows, which the
run found stale. Both rows are gone. The bench passed all ten runs on this netlist, so
both latency bounds and the workload result hold there. What stays open:

* Setup, 0.607 ns short, on the engines' request logic into a bank arbiter and back.
* Hold, 0.062 ns short, on five scan inputs of the bin writer's slots. The ECO's hold
  repair stopped there (RSZ-0064).
* Slew at the bank pins. The last buffer before each pin still sits away from it, and
  the flow's estimate after the router read less slew than sign-off (1.10 ns against
  0.99 ns on the worst ``A_ADDR``).

A second round of the same ECO on this database might clear the slew. No
such round was run, so the partition's views did not change under the top.

The partition's views were written from this database. The LEF's band obstructions are
now each landing and segment, grown by 0.6 um, not one box around all of a net's shapes
in a band. The router left 1,926 landings and segments on Metal4 in the north band,
31 um in all, on 1,319 nets. As boxes per net they had covered the whole band, and run
``top-r4`` then overflowed 1,502 times there in global routing.
