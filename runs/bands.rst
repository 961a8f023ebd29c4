Bank channels and the partition's Metal4 band
=============================================

Two changes to the partition came out of the runs after ``sector-r3`` and ``top-r1``.
The bank channels are opened to repair buffers once global placement is done, and the
partition leaves Metal4 to the top along its north edge, as it already left Metal5.
Together they took the top's global route to no overflow without a change to the RTL.

Bank channels
-------------

In ``sector-r3`` the channels between facing banks were closed to cells to the end, so
each bank pin drove its whole channel wire (up to 494 fF and 1.35 ns of slew) and repair
could put no buffer on it. The hook after global placement now removes both channel
blockages. The placer has by then kept the channels empty, and later repair can buffer
along them.

.. code-block:: text

   sector_global_place: 2 bank channels opened
   sector-r3 final: wns max -1.00, tns max -5.60
   sector-r4 final: wns max -0.68, tns max -6.04

The worst path of ``sector-r4`` still runs through a bank arbiter, where a
``sg13g2_buf_1`` placed before routing drives 0.32 pF after it (2.01 ns of slew). The ECO
stage now runs ``repair_design`` on the routed wires before it repairs timing.

Metal4 along the north edge
---------------------------

The top's overflow in ``top-r1`` (2,393) sat on Metal4 at the partition's north edge:
its east-west wires had Metal5 over the partition's 200 um band but no vertical layer to
step down into it, because the partition's abstract blocked Metal4 everywhere. Leaving
Metal4 free as well was tried at the top on views of the placed partition, and at the
partition on the clock-tree database of ``sector-r4``.

.. list-table::
   :header-rows: 1

   * - Run
     - Metal4 band (south, north)
     - Partition overflow
     - Top overflow
   * - ``top-r1``
     - none
     - 0
     - 2,393
   * - ``sector-r4``, ``top-g6``
     - 100 um, 100 um
     - 0
     - 178 (Metal5 110, Metal4 56, Metal3 12)
   * - ``top-g7``
     - 200 um, 200 um
     - not finished (the router dropped clock rules one net at a time)
     - 4
   * - ``sector-g5``
     - 100 um, 200 um, Metal2 at 0.5
     - 188 (Metal2 166), below the band's edge at x 700 to 1,400 um
     - not run
   * - ``sector-g6``
     - as ``sector-g5``, and Metal2 at 0.3 within 300 um of the north edge
     - 8,955
     - not run
   * - ``sector-g7``
     - 100 um, 150 um, Metal2 at 0.5
     - 22
     - not run
   * - ``sector-g8``, ``top-r2``
     - 100 um, 200 um, Metal2 at 0.4
     - 0
     - 0 (60 rounds)

A region adjustment adds to the layer's own, so ``sector-g6`` lowered Metal2 further
instead of raising it. The partition's clock nets now route without their non-default
rules, as the top's did already, and the top's router gets 60 rounds instead of 30.
The south strip showed no overflow with the 100 um band, and the partition keeps the
rest. The router itself took about a minute in ``sector-g8`` and two in ``top-r2``, on 4
threads. The stage with its repairs took 9 minutes at the top.

A first detailed route of ``top-r2`` (6 threads) went from 29,866 violations to 65 in
eight rounds (37 of them Metal2 shorts), and was stopped in its ninth to free the
machine for the run on the routed partition's views. It had put 3 um of signal on
TopMetal1, which the detailed router's own layer arguments now forbid.
