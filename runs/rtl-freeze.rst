RTL freeze
==========

The RTL of both levels is frozen as it stands after the seed-latency change (the last
change to ``rtl/``). The runs that followed needed no RTL change: the top's congestion
at the north strip, which the record ``top-route`` had expected to cure in the
distributor and the register return, was cured in the layout by leaving the partition's
Metal4 to the top along its north edge (record ``bands``). Later RTL changes need a
reason from a report, a review or a failing test, and each one is recorded here.

The outline that 52% utilization gives was derived from the synthesis of this RTL
(record ``outline``, ``make sector-outline``), and it is fixed.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Partition standard cells with scan flip-flops
     - 952,292 um2 (796,936 um2 synthesized, 10,703 flip-flops)
   * - Top standard cells outside the partitions, with scan flip-flops
     - 396,396 um2 (332,718 um2 synthesized, 4,387 flip-flops)
   * - Standard cells of all levels
     - 4,205,566 um2 (4 x 952,292 + 396,396)
   * - Macros (16 banks of 96,266.63 um2, 2 readout macros of 150,102.40 um2)
     - 1,840,471 um2
   * - Core at 52%
     - 6,379.20 x 1,821.96 um (3.5:1, 11.62 mm2)
   * - Die
     - 6,462.72 x 1,844.64 um
   * - Partition
     - 1,570 x 1,400 um, in channels of 29.76 um

The synthesized areas are the flow's (``1_synth`` of runs ``sector-r3`` and
``top-p3``). The scan flip-flops' extra area comes from the Liberty areas of the scan and
plain flip-flops.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
     - Checks run again
   * - The register bridge moves to the west end beside the AXI slave. The sector
       decode keeps its own shadow copy of the sector ranges, written over the ``cfg_``
       bus by a range-write strobe one cycle after the bridge's copy, which serves
       reads. The partitions' answers return on one bus chained from port to port
       (``spf_cfg_bridge``, ``spf_distributor``, ``spf_sector_port``, ``spf_top``).
     - The routed top of run ``top-t1`` (record ``top-final``): with the bridge at the
       centre, about 490 nets crossed the north strip at x = 2,400 um against the 227
       planned, the access paths from the AXI slave at the west end missed setup by
       11.6 ns on detoured wires, and 58 slew and 17 capacitance violations sat on the
       same nets. The partition and its pins do not change.
     - bench, coverage and mutants of the top (sign-off's own checks). The top's
       synthesis gives 8,895,505 um2 for the block with the partitions as views, 1,782
       um2 more than before, and 4,362 flip-flops outside the partitions, 25 fewer.
   * - A commit written in the cycle in which the pending commit completes joins it:
       the completion now clears ``commit_pending`` first (``spf_cfg_bridge``).
     - Design review R13: written in that cycle, the second commit kept the flag set,
       the sector decode's load stayed taken, and no commit completed again until a
       core reset. A directed simulation showed it on the RTL before and after the
       bridge's move.
     - bench, with the ``config`` test's sweep of a second commit around a commit's
       completion, which fails on the RTL before the fix.
