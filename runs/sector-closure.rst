Partition closure: crossbar placement, bank pins and hold
=========================================================

Runs ``sector-c1`` to ``sector-c5`` started again from the synthesized netlist of
``sector-eco2`` (the RTL did not change), each in a work folder of its own on 4
threads. They take up the open items of record ``sector-final``: setup on the request
and grant loop, slew and capacitance at the bank pins, the repair after global
routing that had been skipped, and hold. ``sector-c3`` was taken to GDS with its ECO
(``sector-c3e``). It is not adopted, and the partition's result stays ``sector-eco2``
(see Decision).

Crossbar placement by regions
-----------------------------

In ``sector-r6`` the placer had spread each window engine over about 770 x 970 um and
each bank arbiter over 1,000 um of height, as much north of the bank column as beside
it. The loop from ``reads_window`` through an engine's requests, an arbiter's grant
and back into the engine lost 3.4 ns between the tree (+0.039 ns) and global routing
(-3.133 ns), on weak gates that drive long wires.

Three runs tried to hold the crossbar beside the channel mouths with placement
regions, each found from the banks' placement and the instance names.

.. list-table::
   :header-rows: 1

   * - Run
     - Regions
     - Placement
     - Result
   * - ``sector-c1``
     - both channels, each pair's arbiters at its mouth (fill 0.55), the four engines
       east of both mouths
     - wire length only, because timing-driven placement stopped (RSZ-2008)
     - placement: setup -5.90 ns; tree: setup -2.172 ns, TNS -55.4 ns; global route
       (route only, north Metal4 band at 100 um): 36,822 overflow, 74% of the resources
       in use
   * - ``sector-c4``
     - as ``sector-c1``, applied after timing-driven placement by moving each group
       into its region and placing again incrementally
     - timing-driven, then incremental
     - the incremental placement left the other cells in the regions, and
       legalization raised the wire length by 36%; setup -11.72 ns at placement
   * - ``sector-c5``
     - both channels, one region for arbiters and engines beside the banks
     - timing-driven
     - wire length 65% over ``sector-c3`` at detailed placement; tree: setup -0.081
       ns; global route 20,615 overflow, 66% in use

The placer's own region support set the first limits. With the channel blockages in
place, every region counted both blockages into its fixed area, reached a negative
utilization and diverged (GPL-0305), so the channels became regions of their own.
With the arbiters in regions of their own, timing-driven placement stopped in its
virtual rebuffering:

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin g_bank\[3\].u_arbiter/_0698_/Y: wire step options empty

Where the regions held, the arbiters and engines landed where they were sent, and no
request or grant path was among the worst after the tree. The rest of the partition
paid for it. The seed buffer (0.18 mm2 of flip-flops) was pushed under the north
bands (``sector-c1``, more than half of the overflow in the north 200 um) or round
the south and west of the bank column (``sector-c5``, most of it at x below 800 um).
A region sized at 0.55 of its cells' area takes 0.24 mm2 out of the middle of the
partition's free area, and the partition is at 65% before repair. No run with regions
was taken further. ``sector-c3`` keeps the timing-driven placement of ``sector-r6``.

Bank pins (``sector-c2``, ``sector-c3``)
----------------------------------------

The hook after global placement now puts a ``sg13g2_buf_2`` beside the pins of each
bank net, found from the pins' own positions in the first channel row beside the pin
edge: the input nets (``A_DIN``, ``A_ADDR``, ``B_ADDR``, the enables) and each
``B_DOUT``, whose buffer drives the channel wire to its bank output register. The
flow's repair then buffers the wire between. The buffers are not ``dont_touch``,
because ``repair_design`` then stopped on the net ahead of them:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '.../g_bank3_u_ram_u_macro_B_ADDR7_buffer12201/A' is dont_touch.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net lookup_parity

``sector-c2`` moved the bank output registers beside their ``B_DOUT`` pins instead of
buffering them. The chains are stitched by location before that move, so each moved
register brought its scan and clock wires into the channel, and global routing kept
522 overflow in and around the channels after 30 extra rounds. ``sector-c3`` buffers
the pins and leaves the registers where the placer put them.

.. code-block:: text

   sector_global_place: 2 bank channels opened
   sector_global_place: 320 bank pin nets buffered at the pins

Repair after global routing (``sector-c3``)
-------------------------------------------

``SKIP_INCREMENTAL_REPAIR`` is 0 again. In ``sector-r5`` the repair had found 78 slew
and 66 capacitance violations, inserted 229 buffers on 144 nets, and its incremental
routes then stopped (GRT-0232) on bin-writer nets under the north bands. With the pin
buffers it found 1 slew and 7 capacitance violations and inserted 7 buffers, its
incremental routes ended, and the stage gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``sector-r6``
     - ``sector-c3``
   * - detailed placement, setup WNS (slow, ideal clocks)
     - +0.262 ns (``sector-p3``)
     - 0.00 ns
   * - tree, after repair: setup / hold WNS (slow / fast)
     - +0.039 / +0.035 ns
     - +0.052 / +0.038 ns
   * - global route: overflow, resources in use
     - 0, 37.3%
     - 0, 37.2%
   * - repair after global routing
     - skipped
     - setup +0.007 ns on its own estimate, 29 hold buffers (RSZ-0064 left -0.181 ns)
   * - stage report after the incremental routes: setup WNS / TNS (slow)
     - -3.133 / -298.3 ns
     - -2.704 / -144.9 ns, 204 endpoints
   * - same: hold WNS (slow / fast)
     - -0.478 / -0.617 ns
     - -0.069 / -0.181 ns, 4 endpoints

The repair's own estimate and the report after the incremental routes differ by 2.7
ns on the same loop as before: ``g_engine[3].u_engine/_0688_`` (``sg13g2_nor2_1``,
1.885 ns) and two ``sg13g2_buf_1`` that the placement repair left on a long wire
(1.341 and 1.081 ns). Why that loop detours is in the next section.

North Metal4 band
-----------------

The band along the north edge is cut from 200 um to 100 um, the width of the south
one. It does not cost the partition overflow:

.. list-table::
   :header-rows: 1

   * - Run
     - North Metal4 band
     - Global-route overflow (no repair)
     - In the north 200 um
   * - ``sector-c2``
     - 200 um
     - 522
     - 3
   * - ``sector-c2``, route only
     - 100 um
     - 548
     - 0
   * - ``sector-c3``
     - 200 um
     - 0
     - 0

It costs the partition its worst path instead. Timing-driven placement puts much of
``g_engine[3]`` under the band (y 1,100 to 1,346 um), where only Metal2 runs
north-south, and in the routed ``sector-c3`` the gate ``g_engine[3].u_engine/_0688_``
at (591, 1342) drives 235 fF to its one load at (528, 1168), about 240 um away, with
2.99 ns of slew:

.. code-block:: text

   1  235.2081  2.9896  2.2221  9.6580 ^ g_engine[3].u_engine/_0688_/Y (sg13g2_nor2_1)

The repair sees these nets as routed before the incremental routes, and they take the
detour again afterwards. The top needed the 200 um band for its wires to step down
from the north strip into the Metal5 band (``top-g7``: 4 overflow with 200 um, 178
with 100 um), before the register bridge moved to the west end and took wires out of
the strip. With fewer wires there the top must show in its own route that 100 um
serves. ``sector-c3`` and its ECO were routed with the 200 um band, and no partition
run with the 100 um band went past global routing.

Hold across the levels
----------------------

The flat timing of ``top-t1`` (hold -0.212 ns, slow, from ``u_bin_writer/head[5]`` to
an ``A_DIN`` pin of partition 3, and -0.326 ns in shift mode) ran without the
partition's parasitics. Its report reads:

.. code-block:: text

   Found 183972 unannotated drivers.
   Found 24296 partially unannotated drivers.

which is nearly every driver of the four partitions. Its log warns for the partition
nets (``instance u_seed_buffer/_3454_:A not found``), though the instance is in the
netlist it linked. The partition's nets therefore had only pin loads, and its data
paths ran faster than routed. The netlist of ``sector-eco2`` timed alone in func mode
at the slow corner shows the same miss without parasitics and none with them:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Unannotated drivers
     - ``head[5]`` to ``g_bank[2]`` ``A_DIN[21]``
     - Worst at an ``A_DIN`` pin
   * - none
     - 53,266
     - -0.110 ns
     - -0.142 ns
   * - the partition's sign-off SPEF
     - 865
     - +0.628 ns
     - met

The path lies wholly inside the partition. Its launch and capture clocks share the
tree from the partition's clock pin, and the reconvergence credit removes that common
part, so neither the top's tree nor the latency that the views were written with
(each corner in a session of its own, clock latency from the partition's own
extracted tree) enters this slack. A wider hold margin at the bank pins would only
hide the fault. The flat script's reading of the partition SPEF under each instance
path must be mended before its hold figures mean anything.

Shift mode needs no repair of its own. The flow's mode leaves ``scan_en`` and
``test_mode`` free, so its hold repair covers the scan paths, and the partition's own
sign-off of ``sector-eco2`` showed the same five endpoints in both modes (-0.062 ns,
fast).

The ECO stage now ends its hold repair by putting a ``sg13g2_dlygate4sd3_1`` in front
of each endpoint that ``repair_timing -hold`` left (RSZ-0064), where that endpoint's
setup slack is at least 1 ns. The timer's paths are listed before the first edit,
since reading them after a netlist change crashed the session.

Detailed route, ECO and sign-off (``sector-c3``, ``sector-c3e``)
-----------------------------------------------------------------

``sector-c3`` routed with no violation left by the router, two antenna rounds (21,
then 1 violation) and 0 after them. Its final report read setup WNS -2.52 ns, TNS
-116.5 ns. The ECO (``sector_eco.tcl`` on ``6_final.odb``, 4 threads, 33 minutes to
GDS) found:

.. code-block:: text

   repair_design   50 buffers in 28 nets (1 slew, 2 capacitance, 25 fanout violations)
   repair_timing   setup: 252 endpoints, 7 buffers, 27 resized, 2 removed, WNS +0.107 on global routes
   repair_timing   hold: 163 endpoints, 176 buffers, WNS +0.050
   sector_eco: 0 hold endpoints mended by delay cells
   sector_eco: 1713 nets to route again
   routing         0 violations; antenna repair 16, then 0
   final report    setup WNS -0.21 / TNS -0.79 ns

Hold repair left nothing short this time, so the delay-cell step inserted none. That
step was run only on the tree's database of ``sector-c2``, with a 25 ps threshold,
where it put delay cells in front of the endpoints that it listed.

Sign-off preview, ``signoff run signoff/spf_sector.toml -D layout_results=...
--only ...`` on 4 jobs, before the ECO (``sector-c3``, checks slack and electrical)
and after it (``sector-c3e``):

.. code-block:: text

   OPEN  slack  setup/func/slow_1p08V_125C: -0.70861 ns, reads_window$_SDFF_PN0_/Q to
                g_bank[3].u_ram/u_macro/B_ADDR[4]; 150 of 21757 endpoints miss, by 31.98 ns in all
                29 of 30 items passed (hold, recovery, removal and the rest, both modes, all corners)
   OPEN  electrical  slew/func/slow_1p08V_125C: 36 pins over; worst
                g_bank[3].u_check/pair_data[7]$_DFF_P_/D 3.03 ns (at most 2.507)
                capacitance/func/slow_1p08V_125C: 12 pins over; worst
                g_bank[3].u_check/candidate[7]$_DFF_P_/Q 468.5 fF (at most 300)
   FAIL  clocks  slew/func/typ_1p20V_25C: 212.1 ps (at most 150),
                g_bank[3].u_check/candidate[16]$_DFF_P_/CLK; 1 of 10703 pins over (shift the same)
   PASS  antenna, routing, lvs (10 of 10), drc (3 of 3, 23 minutes)

.. list-table::
   :header-rows: 1

   * - Check (slow corner unless named)
     - ``sector-eco2``
     - ``sector-c3``, before ECO
     - ``sector-c3e``
   * - setup WNS, func
     - -0.607 ns
     - -3.277 ns
     - -0.709 ns
   * - failing setup endpoints, total
     - 86, 16.0 ns
     - 295, 230.8 ns
     - 150, 32.0 ns
   * - hold WNS, fast, func and shift
     - -0.062 ns (5 endpoints)
     - -0.120 ns (9 endpoints)
     - met
   * - pins over the slew limit
     - 37, worst 1.101 ns on ``A_ADDR[4]``
     - 42
     - 36, none at a bank pin
   * - pins over the capacitance limit
     - 30, 86 fF on ``B_DOUT``
     - 13
     - 12, none at a bank pin

Class B is half done. No bank pin breaks a slew or capacitance limit any more, and the
repair after global routing runs. One register clock pin of a bank output register is
over the clock slew limit at the typical corner, which ``sector-eco2`` passed. Setup is 0.10 ns worse than ``sector-eco2`` with
more endpoints, so the setup result of ``sector-eco2`` stays the better one. Class C
is met in the partition (hold in both modes at every corner).

The worst path now ends at a bank pin: the grant of ``g_bank[3].u_arbiter`` fans out
through ``sg13g2_buf_1`` cells (0.71, 0.76, 0.83, 0.53 ns), a hold delay cell of
0.63 ns for the macro's address hold, and a ``sg13g2_buf_2`` driving 360 fF of
channel wire to the pin buffer (0.81 ns). The capture clock of the bank is advanced
by 0.5 ns, which helps the read data but costs the address that much. Of the failing
endpoints, 68 are in the engines, 44 in the check units, 17 in the bin writer and 8 at
``B_ADDR`` pins.

The partition's views were written from ``sector-c3e`` (``sector_abstract.tcl``, one
session for each corner), with the north Metal4 band at 100 um. The LEF therefore
blocks Metal4 from 100 um of the north edge inward, although the routing left it free
up to 200 um, and keeps 4,702 Metal4 shapes inside the two bands as obstructions. Mean register clock arrival: 2.459 ns slow,
1.625 ns typical, 1.162 ns fast (``sector-eco2``: 2.514, 1.672, 1.203 ns).

Next
----

* Take the engines out from under the north band. The band cut to 100 um is one half
  of it. A partial placement blockage in the band was not tried.
* Size the grant fan-out and the ``B_ADDR`` channel drivers after the ECO's routes, or
  measure the bank clock advance again against the address paths.
* Regions in this version of the placer took too much of the free area in the middle
  of the partition. A smaller one, only for the arbiters beside each mouth, stopped
  timing-driven placement (RSZ-2008).

Not run or not finished
-----------------------

The ECO's sign-off preview ran only slack, electrical, antenna, routing, clocks, DRC
and LVS. The bench on the routed netlist (``gatesim``), equivalence, IR and the other
checks were not run on ``sector-c3e``. No
partition run with the north Metal4 band at 100 um went past global routing, and the
top was not routed on the new views. The flat timing was not run again on these views.
Its reading of the partition SPEF has since been mended (record ``top-closure``).

Decision
--------

``sector-c3e`` mends hold and the bank pins but misses setup by 0.10 ns more than
``sector-eco2`` (-0.709 against -0.607 ns, 150 endpoints against 86) and fails the
clock-pin slew that ``sector-eco2`` passes. Its LEF also changes with the 100 um
band, and the top of run ``top-a1`` was routed on the views of ``sector-eco2``, so the
new views would need the top routed again. The scripts of these runs (pin buffers in
``sector_global_place.tcl``, the repair after global routing, the 100 um band and the
ECO's delay cells for hold endpoints that repair leaves) are therefore not in the
flow, and ``make`` still builds ``sector-eco2``. The setup loop and the bank pins stay
open in ``signoff/pending``.

Fitted parasitics (run ``sector-rc``)
-------------------------------------

With the platform's wire values the partition read +0.201 ns at placement and -0.607 ns
at sign-off after its ECO. With the values fitted to sign-off's extraction (record
``parasitics``) it reads -0.262 ns at placement, on the same loop from ``reads_window``
through an engine's request and a bank arbiter, now with the fanout buffers of the
grant visible at their real loads, and the tree's repair closes it to +0.014 ns. The
run went from global placement of the present synthesis and floorplan through routing
(0 violations) and the ECO stage, which now holds every cell that its repair leaves as
it was (50,984 held, 2,625 nets routed again). Whole sign-off (``build/so_sector_rc``):

.. list-table::
   :header-rows: 1

   * - Check
     - ``sector-eco2``
     - ``sector-rc``
   * - Setup, slow
     - -0.607 ns, 86 endpoints
     - +0.091 ns
   * - Hold, fast
     - -0.062 ns, 5 endpoints
     - -0.094 ns, 35 endpoints (``u_queue/front_entry[193]`` to ``u_queue/out_data[1]``);
       the ECO's hold repair had stopped at -0.017 ns on the global routes (RSZ-0064)
   * - Slew and capacitance, slow
     - 37 and 30 pins
     - 3 (bank ``A_DIN``, up to 0.668 ns) and 10 (bank ``B_DOUT``, up to 77.9 fF)
   * - Clocks
     - pass
     - fail: 15 clock pins of one bin-writer slot at 477 ps slew at the typical corner
       (limit 150 ps), behind the leaf buffer ``clkbuf_3_0_0`` of its gated clock, whose
       5 sinks span 205 by 276 um but whose routed net has 1,882 um of wire (716 um
       on Metal5), 384 fF: a detour of the router
   * - DRC, LVS, antennas, IR, bench, gatesim, coverage, mutants, equivalence
     - pass
     - pass

The partition's result stays ``sector-eco2`` for now, since ``sector-rc`` fails the clock
check outright, and the top of this session was routed on ``sector-eco2``'s views. The
gated slot clock's leaf and the hold at the queue's outputs come next, then the views
of ``sector-rc`` and the top on them.

Bank pin buffers and leaf buffers (run ``sector-pb``)
-----------------------------------------------------

The clock slew miss of ``sector-rc`` was not a detour of the router, as read above. The
tree builder lays an H-tree over each gated branch's whole sink region, and a bin-writer
slot's 38 registers span 787 by 393 um (``4_1_cts.log``, CTS-0023). Each leaf buffer
stands at a grid point of that tree: ``clkbuf_3_0_0`` of ``g_fifo[1].g_slot[2]`` stood at
y = 895 um while its five registers lie at y = 1,153 to 1,172 um, 342 um from the middle
of their box, and this was so already in ``4_1_cts.odb``. A query of ``sector-rc``'s
routed database (each clock net's driver against the middle of its loads' box) found 25
clock buffers more than 250 um from the loads that they drive.

Run ``sector-pb`` went from ``sector-rc``'s global placement, on 7 threads, with three
changes:

* The banks' read-data outputs and their write-data and address inputs get a buffer of
  their own at the pin's edge in the bank channel, before the placement's repair, where
  the pin's other end lies more than 100 um away (``flow/scripts/sector_pin_buffers.tcl``
  and ``flow/scripts/macro_pin_buffers.tcl``): 313 buffers, kept from the repairs'
  buffer removal.
* After the tree, each leaf buffer further than 60 um (``SECTOR_LEAF_DISTANCE``) from the
  middle of its registers' box moves there (``flow/scripts/sector_cts.tcl``): 491 of
  them. The register latency spread after the tree's repair stayed at 0.472 ns slow
  (0.434 ns in ``sector-rc``).
* The ECO reads the flow's extraction again before its hold repair, so that hold is
  repaired on the routed clock wires rather than on the global routes' estimate, and
  puts delay cells in front of data pins that the repair leaves short, where their setup
  slack allows (``eco_hold_cells`` in ``flow/scripts/eco_place.tcl``).

.. code-block:: text

   3_4_place_resized.log  macro_pin_buffers: 313 buffers at RM_IHPSG13_2P_* pins B_DOUT* A_DIN* A_ADDR* B_ADDR* with a pin beyond 100 um
   4_1_cts.log            sector_cts: moved 147 gated root buffers beside their gates
   4_1_cts.log            sector_cts: moved 491 leaf buffers to their registers
   5_1_grt_sector.rpt     slow: setup WNS -1.854 TNS -281.879 ns, hold WNS -0.345 TNS -1.259 ns
                          (sector-rc: setup WNS -3.068 TNS -552.546 ns, hold WNS -0.301 TNS -4.294 ns)
   6_0_eco.log            eco_place: 4 delay cells of sg13g2_dlygate4sd1_1 at data pins under 0.05 ns of hold, 0 pins left for want of setup slack
   6_0_eco.log            sector_eco: 2026 nets to route again

Detailed routing took 44 minutes to 0 violations, with one antenna round; the ECO's
routing converged to 0 violations and 0 antenna violations.

Sign-off of ``sector-pb``'s ECO showed the bank pins closed (no slew or capacitance
pin over its limit) and setup met (+0.252 ns), with two flaws of this session's own
making and one hold miss:

* 626 supply pins on no net, in sign-off's grid check: the pin buffers' VDD and VSS.
  ``global_connect`` skips a cell marked do-not-touch (ODB-0383 in
  ``3_4_place_resized.log``), and the buffers had been marked before it ran.
  ``flow/scripts/connect_supplies.tcl`` now releases kept cells for the connection; the
  placement hooks and both ECO stages use it.
* Hold -0.061 ns at the fast corner, 2 endpoints (``g_bank[3].u_check/candidate[3]`` to
  a bin-writer slot's scan input). The ECO had repaired hold to +0.039 ns on the flow's
  own extraction, which sign-off's scaled extraction reads 0.1 ns lower there.

Two more ECO rounds ran on the routed database, each reading sign-off's extraction of
the round before for both corners (``ECO_SPEF_SLOW``, ``ECO_SPEF_FAST``) and repairing
hold only (``SECTOR_ECO_REPAIR = hold``: on a database that an ECO had already changed,
``repair_design`` stopped with RSZ-0074 on a net whose guides no longer reached all its
pins):

* ``sector-pb-eco2``: 24 hold buffers, 77 nets routed again. Sign-off then passed slack
  and the electrical checks, and failed the clock check on one pin:
  ``u_regs/answer_data[23]`` at 164 ps of clock slew at typical (limit 150 ps). The
  tree builder had hung that register on a level-7 net beside four leaf buffers, and
  once the leaf buffers stood at their registers that net spanned 400 um.
* ``sector-pb-eco3``: registers on a clock net that also drives clock buffers, whose
  pins span more than 200 um, and that stand more than 120 um from the net's driver,
  move to the nearest of those buffers with fewer than 8 loads
  (``flow/scripts/clock_sinks.tcl``, now also run after the tree): 47 registers, 4 hold
  buffers, 94 nets routed again, 0 violations and 0 antenna violations.

``sector-pb-eco3`` is the partition's result (variant ``eco``), and its views were
written one corner a session (latency 2.501 ns slow, 1.661 ns typical, 1.194 ns fast).

Whole sign-off of ``sector-pb-eco3`` (``build/signoff/spf_sector``, 5 cores, 1,767 s,
recorded with ``--record``):

.. code-block:: text

   SIGNOFF PASS spf_sector: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=1.2029e+06 wire_length_um=3.5263e+06 power_mw=43.773
            period_ns=8.333 setup_slack_ns=0.25144 hold_slack_ns=0.0286 timed_endpoints=43714

.. list-table::
   :header-rows: 1

   * - Check
     - ``sector-eco2`` (result until now)
     - ``sector-rc``
     - ``sector-pb-eco3``
   * - Setup, slow
     - -0.607 ns, 86 endpoints
     - +0.091 ns
     - +0.251 ns
   * - Hold, fast, both modes
     - -0.062 ns, 5 endpoints
     - -0.094 ns, 35 endpoints
     - +0.029 ns
   * - Slew and capacitance, slow
     - 37 and 30 pins over
     - 3 and 10 pins over
     - none over
   * - Clock slew, typical (limit 150 ps)
     - pass
     - 477 ps, 15 pins
     - pass
   * - DRC, LVS, antennas, IR, grid, bench, gatesim, coverage, mutants, equivalence
     - pass
     - pass
     - pass
   * - Cell area (sign-off)
     - 1,219,010 um2
     - 1,206,464 um2
     - 1,202,880 um2

The two mutants that survive are the ones listed before (sign-off's ``mutants`` passes
with them). The flow's ``make sector-eco`` now runs the ECO as these runs did: a first
round on the flow's extraction (variant ``eco1``), sign-off's extraction of its database
(``--only parasitics``, 135 s here), and a second round that repairs hold on it (variant
``eco``, the result). The hand-run variants differ from that in one respect: in
``sector-pb`` the registers were moved off the wide branch nets in the third ECO round,
where the flow now does it after the tree. That flow has not been run whole.

The partition from make (run ``sector-make``)
---------------------------------------------

``make sector-eco sector-abstract NUM_CORES=4`` ran in a clean checkout with an empty
build folder, from synthesis to the views. Its first attempt stopped in the first ECO
round:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'bank_pin_buffer_312/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net29284
   Error: sector_eco.tcl, 90 RSZ-3006

``repair_design`` buffered the net that drives a bank pin buffer, and the buffer is kept
(``dont_touch``) so that no repair removes it or moves it off its pin. The hand-run ECOs
of ``sector-pb`` did not meet that net. The ECOs now free the kept buffers while they
repair and keep the stub net between each buffer and its macro pin instead
(``flow/scripts/kept_buffers.tcl``; 313 buffers in the partition, 28 at the top's
readout), so that a repair may size a buffer and buffer the net on its far side but
neither split the stub nor remove the buffer; the buffers are kept again before
legalization.

The run went on from its routed database (the content keys of the earlier stages were
unchanged): the first ECO round read setup -1.533 ns and hold -0.382 ns on the flow's
extraction (test ports free), repaired slew, setup and hold and routed 2,009 nets again;
sign-off's extraction of it read +0.079 ns and -0.004 ns, and the second round repaired
hold and routed 86 nets again. The flow took 86 minutes to the routed database and 1 h 7
min for the ECO rounds and views, on 4 threads.

Its whole sign-off (``signoff run signoff/spf_sector.toml -j 3`` in that checkout, 4,000
s) gave ``SIGNOFF PASS`` with 29 checks passed, the ``record`` check among them without
``--record`` (its figures are within the recorded ones' tolerance):

.. list-table::
   :header-rows: 1

   * - Check
     - ``sector-pb-eco3`` (recorded)
     - ``sector-make``
   * - Setup, func, slow
     - +0.251 ns
     - +0.201 ns
   * - Hold, fast, both modes
     - +0.029 ns
     - +0.046 ns
   * - Cell area (sign-off)
     - 1,202,880 um2
     - 1,202,532 um2
   * - Power
     - 43.77 mW
     - 43.80 mW
   * - DRC, LVS, antennas, IR, grid, electrical, clocks, bench, gatesim, coverage, mutants
     - pass
     - pass

So the partition closes from a clean checkout through the flow's two ECO rounds, which
the hand-run ``sector-pb-eco3`` needed three for. The top of this session
(``top-t3h``) was built on ``sector-pb-eco3``'s views, not on these.
