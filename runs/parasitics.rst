Wire parasitics in the flow
===========================

The top of run ``top-a1`` missed setup by 1.452 ns at sign-off on the sector decode's
paths, while the repair after global routing had ended at -0.036 ns on the same
database. The sign-off path and the flow's estimate of it differ in the loads of the long
nets, not in the cells or the clock:

.. list-table:: ``u_distributor.input_data[84]`` to ``u_distributor.decode_unassigned[2]``, slow corner
   :header-rows: 1

   * - Driver
     - Load at global routing, flow's values
     - Load extracted by sign-off
     - Delay, flow / sign-off
   * - ``input_data[84]`` (``sg13g2_sdfrbpq_1``)
     - 48 fF
     - 119 fF
     - 0.518 / 0.783 ns
   * - ``fanout13563`` (``sg13g2_buf_1``)
     - 85 fF
     - 146 fF
     - 0.513 / 0.809 ns
   * - ``_16432_`` (``sg13g2_inv_1``)
     - 132 fF
     - 247 fF
     - 0.882 / 1.612 ns
   * - ``place10408`` (``sg13g2_buf_1``)
     - 76 fF
     - 166 fF
     - 0.459 / 0.850 ns

The routed lengths of these nets are close to their global routes (``_12727_``, the
inverter's net, has 859 um of wire and 1,123 um of guides), so the cause is the value per
micron. The flow read the platform's layer values, a correlation on small designs, while
sign-off extracts with the kit's OpenRCX rules and 20 ohm a via cut.
``scripts/wire_lengths.tcl`` writes each routed net's length on every layer and its via
count, and ``scripts/rc_fit.py`` fits a value per layer to sign-off's slow-corner
extraction of the same database by least squares over every net of 50 um or more:

.. list-table:: Values per micron, platform against fit
   :header-rows: 1

   * - Layer
     - Platform
     - Top (``top-a1``, 9,934 nets)
     - Partition (``sector-eco2``, 13,351 nets)
   * - Metal2
     - 0.169 fF, 2.54 ohm
     - 0.178 fF, 0.438 ohm
     - 0.181 fF, 0.439 ohm
   * - Metal3
     - 0.183 fF, 1.54 ohm
     - 0.231 fF, 0.440 ohm
     - 0.212 fF, 0.441 ohm
   * - Metal4
     - 0.166 fF, 0.63 ohm
     - 0.130 fF, 0.438 ohm
     - 0.179 fF, 0.436 ohm
   * - Metal5
     - 0.086 fF, 0.68 ohm
     - 0.247 fF, 0.440 ohm
     - 0.211 fF, 0.440 ohm
   * - Via1 to Via4
     - 2 ohm
     - 20.1 ohm
     - 20.1 ohm

The fit leaves 17.7 fF rms of a mean 80 fF at the top and 6.7 fF of 34.5 fF in the
partition, and 1.5 ohm rms of the resistance. Metal5, on which most of the top's long
wires run along the strips, was a third of its extracted value. Each level's
``layer_rc.tcl`` holds its fit, with the platform's values for the other layers, and
ORFS reads it in place of the platform's (``LAYER_PARASITICS_FILE``). The ECO stages,
the placement report and ``make top-timing`` read it too. ``make rc-fit
RC_FIT_RUN=...`` fits both files again from the last sign-off's databases and
extractions.

Timed with the fitted values, ``top-a1``'s global-routing database reads -1.117 ns in
func mode, against -0.036 ns in the flow and -1.452 ns at sign-off; the rest of the
difference lies in the detailed routes. The fitted values are from the same databases
that they are then used on, so they were not tried on a design held out from the fit.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Func setup at global routing, fitted values
   * - ``top-a1``
     - platform values
     - -1.117 ns (the flow read -0.036 ns)
   * - ``top-r1``
     - fitted values, repair at the test and reset ports
     - -1.360 ns, on the register bridge's bus (record ``top-closure``)
   * - ``top-r2a``
     - bus registers and their logic with the bridge, bridge tap
     - -0.187 ns, only at ``u_sector3/scan_in[3]`` and ``[2]``; +0.083 ns at sign-off
   * - ``sector-rc``
     - fitted values in the partition
     - +0.014 ns after the tree's repair; +0.091 ns at sign-off (record
       ``sector-closure``)

With the fitted values the partition reads -0.262 ns at placement, where it read
+0.201 ns with the platform's, and the tree's repair closes it to +0.014 ns.
