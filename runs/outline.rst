Outline at 52% utilization
==========================

The outline was derived again from the synthesis of the current RTL of both levels
(``make sector-outline``, run ``sector-r3`` for the partition and the top's synthesis of
run ``top-p3``), as the specification's Utilization section defines it.

.. code-block:: text

   partition: 1,182,003 um2 synthesized, less 4 banks of 96,266.63 um2, gives 796,936 um2 of cells
   partition: 10703 flops to scan add 155,356 um2, 952,292 um2 with scan
   top: 6,125,865 um2 synthesized, less 4 partitions (5,492,942 um2) and 2 readout macros of 150,102.40 um2, gives 332,718 um2 of cells
   top: 4387 flops to scan add 63,678 um2, 396,396 um2 with scan
   core: (4,205,566 cells + 1,840,471 macros) / 52% = 11.63 mm2, 6,379 x 1,823 um at 3.5:1
   partition: (6,379 - 3 x 30) / 4 = 1,572.3 um wide, 1,443 - 2 x 20 = 1,402.6 um tall
   outline: SECTOR_WIDTH = 1570, SECTOR_HEIGHT = 1400

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Standard cells of all levels, with scan flip-flops
     - 4,205,566 um2 (4 x 952,292 + 396,396)
   * - Macros (16 banks and 2 readout macros)
     - 1,840,471 um2
   * - Core at 52%
     - 6,379.20 x 1,821.96 um on the site grid (11.62 mm2)
   * - Die
     - 6,462.72 x 1,844.64 um (3.50:1)
   * - Partition
     - 1,570 x 1,400 um, with channels of 29.76 um
   * - Utilization on the previous core of 6,333 x 1,811 um
     - 52.73%, which the own check (``make measure-utilization``) fails against 52 +- 0.5%

This outline is in both flows from runs ``sector-r1`` and ``top-r1`` on. The RTL was
frozen on the same synthesis (record ``rtl-freeze``), since the north strip's congestion
was cured in the layout rather than in the RTL, so the outline is fixed.
