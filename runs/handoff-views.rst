Hand-off views and their Liberty check
======================================

``make handoff`` built the views of both levels from the final databases of runs
``sector-eco2`` and ``top-t1`` and from sign-off's runs on them (``build/signoff/``). It
confirmed that sign-off had read both databases and GDS as they are, and that the top's
sign-off had read the partition views that are handed over. It took 3 seconds, four
threads for the pin order.

.. code-block:: text

   pin_order: wrote build/handoff/spf_sector/spf_sector_pins.txt, 293 pins
   handoff_sdc: wrote build/handoff/spf_sector/spf_sector_func.sdc, 106 loads in pF
   pin_order: wrote build/handoff/spf_top/spf_top_pins.txt, 356 pins
   handoff_sdc: wrote build/handoff/spf_top/spf_top_func.sdc, 135 loads in pF
   handoff: every view of both levels is in build/handoff

Sign-off writes its effective constraints with fF as the command unit, without a
``set_units`` line, while the kit's Liberty counts in pF. Read as they were, the 10 fF
loads became 10 pF, and a clock-to-output arc of 6.5 ns read 52.6 ns. The hand-off
constraints are therefore converted to pF. Read with ``spf_top.v`` and the slow SPEF,
they gave sign-off's slack on ``pair_data[0]`` (3.563 ns) and ``stub_data[0]``
(2.554 ns) exactly. The slow and fast SPEF carry ``C_UNIT 1.12 PF`` and
``C_UNIT 0.88 PF``, since the kit's extraction rules are nominal and sign-off scales
the capacitance. The target checks that header for each corner.

Liberty against sign-off
------------------------

``make liberty-check`` (``scripts/liberty_check.tcl``) wraps each Liberty view in a
netlist of its own, constrains it with sign-off's effective ``func`` constraints of the
corner, and compares every port's worst setup and hold slack with sign-off's on the
same database. Sign-off's port delays count from a register inside the block, whose
arrival it derates late for maximum delays and early for minimum ones (6.49 and 5.87 ns
at the slow corner, for a mean of 6.18 ns), so the wrapper adds that derated arrival.
The tolerance is 0.05 ns. The two reset ports are left out, because sign-off bounds
them by ``set_max_delay`` alone.

No view passes. Differences, model minus sign-off, over all ports:

.. code-block:: text

   level       corner  input setup     input hold      output setup    output hold
   spf_top     slow    +0.135..+0.676  +0.171..+0.529  +0.087..+0.410  -0.351..-0.078
   spf_top     typ     +0.108..+0.317  +0.107..+0.308  +0.015..+0.022  -0.020..-0.014
   spf_top     fast    +0.052..+0.226  +0.055..+0.392  -0.159..-0.008  +0.007..+0.134
   spf_sector  slow    +0.049..+0.308  +0.150..+0.280  +0.125..+0.197  -0.172..-0.112
   spf_sector  typ     +0.082..+0.147  +0.089..+0.135  +0.006..+0.018  -0.016..-0.006
   spf_sector  fast    +0.045..+0.122  +0.022..+0.121  -0.066..-0.040  +0.036..+0.057

   liberty_check: FAIL core_clk clock tree 4.951 to 3.585 ns, sign-off mean arrival 6.182 ns
   liberty_check: FAIL axi_clk clock tree 5.925 to 5.935 ns, sign-off mean arrival 6.039 ns
   liberty_check: core_clk clock tree 1.979 to 3.005 ns, sign-off mean arrival 2.836 ns   (spf_sector)

Two causes account for the port differences.

The abstract scripts extract the routed wires themselves, once, with the kit's nominal
rules and its default via resistances, and use that one extraction at every corner.
Sign-off sets its own via resistances and scales the capacitance by 1.12 at the slow
corner and 0.88 at the fast one. The outputs agree at the typical corner and split in
opposite directions at the other two, which fits. A trial view of the top at the slow
corner, written in the same way from the same database but with sign-off's slow SPEF
read in place of the extraction (``build/h2``, not part of the flow), brought every
output within the tolerance:

.. list-table::
   :header-rows: 1

   * - ``spf_top``, slow
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - Abstract's view
     - +0.135 to +0.676 ns
     - +0.171 to +0.529 ns
     - +0.087 to +0.410 ns, 133 over
     - -0.351 to -0.078 ns, 133 over
   * - Trial view on sign-off's SPEF
     - +0.173 to +0.496 ns
     - +0.163 to +0.462 ns
     - +0.028 to +0.041 ns, none over
     - -0.037 to -0.025 ns, none over

The inputs stay optimistic by 5% of the capture register's clock latency and of the
input's own path to it (``stub_data[0]``: +0.373 ns for setup and +0.370 ns for hold,
with about 6.3 ns of latency and 1.1 ns of path). ``write_timing_model`` sets the
derates aside while it writes a model, so its setup and hold arcs hold nominal delays,
while sign-off derates both. No setting of the tool carries the derate into the arcs.

The clock-tree arcs of the top do not describe the tree. At the slow corner the earliest
sink of ``core_clk`` is given as 4.951 ns and the latest as 3.585 ns, and neither is near
the registers' mean of 6.182 ns. Why the tool writes these values was not traced. The
partition's arcs bracket its mean at every corner.

What follows:

* The integration notes give the insertion delay from sign-off's figures, not from the
  Liberty views, and the differences above as the margin to add when the block is timed
  by its views.
* The abstract scripts (``flow/scripts/top_abstract.tcl``,
  ``flow/scripts/sector_abstract.tcl``) should read sign-off's SPEF of each corner in
  place of their own extraction. For the partition this would also make the top's
  sign-off on boundary paths match the partition's own.
* The input margin needs either a margin written into the views' check arcs or a
  statement in the chip's constraints. Neither is done.

The check on a bad input
------------------------

``make liberty-check-selftest`` derives a slow view of the top whose ``pair_valid``
leaves 5 ns late (``tests/cases/handoff/late_output.py``) and requires the check to fail
with that port listed over the tolerance, then requires it to fail on a missing view.

.. code-block:: text

   late_output: pair_valid 5.0 ns late in 2 tables, written to build/h2/liberty_check/selftest/spf_top_slow.lib
   liberty_check: FAIL pair_valid       hold     1 ports, model minus sign-off +4.453 to +4.453 ns, 1 over 0.05 ns
   liberty_check: FAIL pair_valid       setup    1 ports, model minus sign-off -4.909 to -4.909 ns, 1 over 0.05 ns
   liberty-check-selftest: failed as expected on pair_valid 5 ns late
   liberty-check-selftest: failed as expected on a missing view

Not checked
-----------

* ``shift`` mode. The views are written in ``func`` mode only.
* An input's slack is compared with the worst of the paths that sign-off lists under it
  as a startpoint. Sign-off lists each endpoint once, so 39 input checks of the top
  have no listed path and are not compared: most ``s_axi_`` address bits in one of the
  two checks, ``s_axi_awvalid`` and ``s_axi_rready`` in both, three single checks of
  ``s_axi_arvalid``, ``s_axi_wvalid`` and ``s_axi_bready``, and ``scan_en`` and
  ``test_mode``, which are held constant in ``func``. For an input, only a model slack
  above sign-off's fails, because a path that sign-off lists under another startpoint
  can lower the model's.
* The GDS and LEF were taken as the flow wrote them. No DRC or LVS of the hand-off
  copies was run, and no reader of the chip's tools was tried on any view.
* The trial view on sign-off's SPEF was written at the slow corner only.

Top views on sign-off's parasitics and derates
----------------------------------------------

The top's Liberty views of run ``top-t3h``, written from
``build/spf_top/results/ihp-sg13g2/spf_top/eco/6_final.odb``, failed the check at every
corner, by up to +0.520 ns on an input's hold check at the slow corner. Three causes were
found. Each was shown on a slow view written from the same database with one change at a
time.

The wires came first. The abstract extracted the routed wires itself with the kit's
nominal rules. With sign-off's slow SPEF read instead, every output came within the
tolerance (setup +0.028 to +0.030 ns, hold -0.027 to -0.025 ns). The inputs stayed
+0.339 to +0.447 ns above sign-off for setup and +0.200 to +0.405 ns for hold.

The inputs lacked the derate. The top's constraints set 0.95 early and 1.05 late on
every cell and net delay. ``write_timing_model`` sets the derates aside while it writes a
model, and a view written with the derates in force was identical to one written
without them. The check arcs of the inputs therefore hold nominal delays, while sign-off
derates the input's path and the capture register's clock latency (``stub_data[0]``:
+0.369 ns for setup and +0.371 ns for hold). A timer derates the clock-to-output arcs of
a model, as the check's wrapper does, but never a check arc. A view with every delay
derated brought the inputs to -0.029 to +0.052 ns and moved the outputs by about 0.3 ns
the other way (setup -0.442 to -0.311 ns), so the derate belongs in the check arcs only.

The clock tree arcs left out the partitions' own trees. The tool picks the earliest and
latest sink by their whole latency, but writes only the delay to the sink's pin. The
latest ``core_clk`` sink lies behind ``u_sector1/core_clk``, which the clock reaches in
3.655 ns and behind which the partition's tree adds 3.144 ns. The arc read 3.655 ns in
place of 6.799 ns and fell below the earliest sink, an SRAM clock pin at 4.959 ns.

``flow/scripts/top_abstract.tcl`` now works as follows for a Liberty view:

* It reads sign-off's SPEF of the corner, ``CORNER.spef`` in the folder that
  ``SIGNOFF_PARASITICS`` names, and stops when the variable is not set or the file is
  missing.
* It writes the nominal model before anything else is timed. A timing report ahead of
  ``write_timing_model`` left the output load in the arrival at the outputs, so the
  clock-to-output arcs counted it twice (0.047 ns on ``pair_last`` at the slow corner).
* It writes the delays as SDF, scales each minimum by the early derate and each maximum
  by the late one as the constraints give them, reads them back as annotations and
  writes a second model. The setup and hold values of the inputs are taken from the
  second model and every other value from the first.
* It writes the clock tree arcs again with the latency that ``report_clock_latency
  -include_internal_latency`` gives without derates.

.. code-block:: text

   top_abstract: reading build/signoff/spf_top/parasitics/slow_1p08V_125C.spef
   top_abstract: core_clk latency 4.95865 to 6.79939 ns
   top_abstract: axi_clk latency 5.95945 to 5.97136 ns
   top_abstract: derated 132761 cell and net delays
   top_abstract: wrote build/h10b/views/spf_top_slow.lib, 814 derated check values, 8 clock tree values
   liberty_check: FAIL scan_in          setup    4 ports, model minus sign-off -0.004 to +0.052 ns, 1 over 0.05 ns
   liberty_check: core_clk clock tree 4.959 to 6.799 ns, sign-off mean arrival 6.065 ns
   liberty_check: FAIL spf_top slow_1p08V_125C, 1 figures differ by more than 0.05 ns
   liberty_check: pass spf_top typ_1p20V_25C, every figure within 0.05 ns
   liberty_check: pass spf_top fast_1p32V_m40C, every figure within 0.05 ns

Differences, model minus sign-off, over the 647 port checks, with the number over the
tolerance, and the ``core_clk`` clock tree arcs against sign-off's mean arrival:

.. list-table::
   :header-rows: 1

   * - Corner
     - View
     - Input setup
     - Input hold
     - Output setup
     - Output hold
     - ``core_clk`` tree
   * - slow
     - before
     - +0.177 to +0.476 ns, 182 over
     - +0.221 to +0.520 ns, 199 over
     - +0.100 to +0.401 ns, 133 over
     - -0.344 to -0.090 ns, 133 over
     - 4.780 to 3.559 ns, mean 6.065 ns
   * - slow
     - after
     - -0.009 to +0.052 ns, 1 over
     - -0.029 to +0.043 ns
     - +0.028 to +0.030 ns
     - -0.027 to -0.025 ns
     - 4.959 to 6.799 ns
   * - typical
     - before
     - +0.213 to +0.270 ns, 182 over
     - +0.130 to +0.251 ns, 199 over
     - +0.015 to +0.017 ns
     - -0.016 to -0.014 ns
     - 3.059 to 2.264 ns, mean 3.765 ns
   * - typical
     - after
     - -0.014 to +0.022 ns
     - -0.011 to +0.023 ns
     - +0.015 to +0.017 ns
     - -0.016 to -0.014 ns
     - 3.059 to 4.440 ns
   * - fast
     - before
     - +0.152 to +0.230 ns, 182 over
     - +0.050 to +0.179 ns, 198 over
     - -0.160 to -0.020 ns, 89 over
     - +0.018 to +0.140 ns, 89 over
     - 2.072 to 1.528 ns, mean 2.490 ns
   * - fast
     - after
     - -0.002 to +0.007 ns
     - -0.075 to +0.012 ns
     - +0.008 to +0.010 ns
     - -0.009 to -0.007 ns
     - 1.994 to 3.108 ns

The views before are the hand-off copies (``build/handoff/spf_top``). The views after
were written by the changed script outside make, into ``build/h10b/views``, one thread
and about 18 s a corner. The ``axi_clk`` arcs passed before and after.

One check is still over. ``scan_in[17]`` is 0.052 ns above sign-off for setup at the slow
corner, and ``stub_data[17]`` is next at +0.049 ns. The port net of ``scan_in[17]``
carries 0.117 pF. Sign-off drives it through ``sg13g2_buf_4``, whose edge reaches the
first buffer (``wire12693``) with 0.205 ns of slew, while the view is characterized with
an ideal edge at the port, which arrives there with 0.037 ns. That buffer takes 0.224 ns
in the first case and 0.141 ns in the second. A check arc of the view is a single value
and cannot follow the driving edge. For the same reason sign-off's mean arrival of
``axi_clk`` at the slow corner (6.010 ns) lies 0.039 ns above the view's latest sink
(5.971 ns), since sign-off drives the clock port too.

``make top-abstract`` passes sign-off's parasitics folder of the top
(``build/signoff/spf_top/parasitics``) and counts its three SPEF files into its key, so
the top's views now follow its sign-off, and ``make signoff`` writes them after it.

The partition's views have the first two causes and were not changed. They are written
from the partition's own nominal extraction with nominal check arcs. Checked in the same
hand-off (``build/handoff/spf_sector``), they show outputs +0.137 to +0.209 ns above
sign-off for setup and inputs up to +0.293 ns above it for hold at the slow corner.
Reading the partition's SPEF from sign-off and taking the check arcs from a derated model in ``flow/scripts/sector_abstract.tcl`` should bring them within
the tolerance in the same way, but that was not tried. The top's sign-off reads the
partition's views, so the top would have to be signed off and its views written again
after such a change.

Not checked in this run: the ``shift`` mode, the script's branch for a database without
detailed wires, and any reader of the chip's tools on the new views.

Partition views on sign-off's parasitics, run ``release-1.0``
-------------------------------------------------------------

The partition's views for chip integration are now a set of their own, written by
``make sector-handoff-views`` (``flow/scripts/sector_handoff_views.tcl``) after the
partition's sign-off, from its final database and sign-off's SPEF of each corner, one
corner a session. The build views that the top is placed, balanced and repaired with
stay as they were, since their content is part of the top's keys. The model writer of
the top's views moved into ``flow/scripts/signoff_model.tcl``, which both scripts
source. Run on the placed top of ``release-1.0``, the old and the moved top script
wrote byte-identical views at all three corners.

The first partition views read back only 15,808 of 292,078 derated delays. OpenSTA's
``write_sdf`` escapes the hierarchy dividers of a database with modules, and
``read_sdf`` then finds no instance inside a module, so most check arcs stayed nominal.
The writer now restores the names from the database and stops unless every delay is
read back (a copy without the fix stopped with ``276270 of 292078 delays not read
back``). The top has no modules, so its SDF is unchanged.

At the slow corner every port was then still off by about the same amount. The views
saw ideal input edges, while sign-off drives each input with ``sg13g2_buf_4``, whose
0.33 ns edge on the partition's clock net slows the first clock buffer. Each input now
gets the slew that the driver gives it on sign-off's wires, as ``set_input_transition``
with no driver delay in the arcs. A driving cell cannot be unset and outranks an input
transition, so the script reads the slews, clears the timer and reads the wires again.
The top's views use the same step, whose routed branch has not run yet.

The Liberty check (``scripts/liberty_check.tcl`` with the recipe's settings) on the
partition of ``release-1.0``, 547 port checks a corner, tolerance 0.05 ns:

.. list-table::
   :header-rows: 1

   * - Corner
     - Build views: over, worst
     - Sign-off's parasitics: over, worst
     - With the input slews: over, worst
   * - slow
     - 510, +0.319 ns (``in_data[98]`` hold)
     - 373, +0.100 ns (``cfg_ack`` setup)
     - 0, -0.043 ns (``cfg_busy`` hold)
   * - typical
     - 347, +0.154 ns (``in_data[97]`` hold)
     - 0, +0.037 ns (``cfg_ack`` setup)
     - 0, -0.039 ns (``out_valid`` setup)
   * - fast
     - 283, +0.135 ns (``in_data[97]`` hold)
     - 0, +0.006 ns (``cfg_ack`` setup)
     - 0, -0.034 ns (``out_valid`` setup)

The clock tree arcs of the slow view span 2.115 to 3.432 ns, around sign-off's mean
arrival of 2.853 ns. Every port now shows one offset of about 0.04 ns, as if the
model's clock came late, so input setup and output hold are 0.036 to 0.039 ns
optimistic at the slow corner. The check drives the model's clock pin, a lumped 0.2 pF,
with ``sg13g2_buf_4``, which gives 0.235 ns at the slow corner against 0.195 ns into the
real RC net, and the derated gap matches that offset. A timer of the chip will see the
same lumped pin. That explanation was measured in separate sessions and no fix was
tried.

A copy of the constraints whose driver names the buffer's input pin made the script
stop with ``no slew from sg13g2_buf_4 at 187 inputs``. ``make handoff`` fails when a
hand-off view is older than sign-off's SPEF, and takes the partition's Liberty from
``build/spf_sector/handoff_views``.

Not run: the top's routed branch with the input slews (no routed top of ``release-1.0``
existed yet), the ``shift`` mode, and any reader of the chip's tools on the new views.

Top views with the input slews, routed base of ``release-1.0``
---------------------------------------------------------------

The top's routed branch with the input slews first ran on the routed top of
``release-1.0`` before its ECO rounds (variant ``base``), in a clean clone at
``c6754fa``. Sign-off timed that database on its own (``--only
parasitics,slack,clocks``, 2 min 24 s; ``clocks`` is needed, since the Liberty check
reads the mean clock arrival from it). Before the ECO it read setup -0.217 ns at the
slow corner (5 endpoints) and hold -0.044 ns at the fast one (6 endpoints), which the
ECO rounds are there to repair. The script found the driver's slews at 221 inputs (0.028
to 0.263 ns rising at the slow corner) and read back all 132,627 derated delays.

.. list-table:: Top views against sign-off, base of ``release-1.0`` (model minus sign-off)
   :header-rows: 1

   * - Corner
     - Over 0.05 ns
     - Input setup
     - Input hold
     - Outputs
     - ``core_clk`` tree, sign-off's mean
   * - slow
     - 0 of 647
     - -0.016 to +0.001 ns
     - -0.286 to +0.045 ns
     - -0.001 to +0.001 ns
     - 5.014 to 6.822 ns, 6.076 ns
   * - typical
     - 0 of 647
     - -0.015 to +0.001 ns
     - -0.189 to +0.028 ns
     - -0.001 to +0.001 ns
     - 3.088 to 4.434 ns, 3.769 ns
   * - fast
     - 0 of 646
     - -0.015 to 0.000 ns
     - 0.000 to +0.020 ns
     - -0.001 to +0.001 ns
     - 2.009 to 3.101 ns, 2.490 ns

``scan_in[17]`` now reads -0.016 ns for setup at the slow corner. A slow view written on
the same database without the slews read +0.050 ns there and a 0.03 ns offset at every
output, so the slews account for both. The hold figures of ``s_axi_wvalid`` (-0.286 ns)
and ``s_axi_arvalid`` (-0.212 ns) are pessimistic: sign-off reports the endpoint that
``s_axi_wvalid`` shares with a register under that register's path, and the port's own
worst is the next one. The fast corner compares 646 checks, because sign-off's fast
report lists no hold path from ``s_axi_arvalid``.

Not run: the views of the top after its ECO rounds, the ``shift`` mode, the LEF and pin
order, and ``make top-abstract``, ``make liberty-check`` and ``make handoff`` as
targets.
