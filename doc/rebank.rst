Bin memory rebank
=================

Each partition keeps the outer stubs of two windows in four two-port
``RM_IHPSG13_2P_256x32_c2_bm_bist`` banks, with the 64 bins interleaved four ways. Port
A writes and port B reads. This record gives the shape that was withdrawn, the one that
replaced it, and what changed with it.

Withdrawn plan
--------------

The plan held the bins in two two-port banks of 256 words of 64 bits per partition,
two stubs to a word. The memory release withdraws that shape. Its two-port macros are
64x22, 64x32, 256x8, 256x16, 256x32, 512x8, 512x16, 512x32, 1024x16 and 1024x32 (words
by bits), so no two-port macro is 64 bits wide.

The partition must still check four candidates a cycle. With 32-bit words that takes
four read ports, so the bins go into four banks of 256 words of 32 bits. Two banks of
512 x 32 would hold the same bits but read only two stubs a cycle.

.. list-table::
   :header-rows: 1

   * - 
     - Withdrawn
     - Now
   * - Banks per partition
     - 2, two-port 256 x 64
     - 4, ``RM_IHPSG13_2P_256x32_c2_bm_bist``
   * - Stubs per word
     - 2
     - 1
   * - Candidates read per cycle
     - 4 (two words of two stubs)
     - 4 (four words of one stub)
   * - Capacity per partition
     - 2 x 16,384 bits = 32,768 bits (4 KiB)
     - 4 x 8,192 bits = 32,768 bits (4 KiB)

The capacity is exactly what the bins need: 64 bins of 8 slots for two windows, at 32
bits a stub, is 32,768 bits. No word is spare.

Bank and address
----------------

A stub's bank and address follow from its bins (the specification, Bins and banks):

``bank = {zbin[0], phibin[0]}``

``address = {window[0], zbin[1], phibin[3:1], slot[2:0]}``

.. list-table::
   :header-rows: 1

   * - Address bits
     - Field
     - Meaning
   * - ``[7]``
     - ``window[0]``
     - half of the bank, by window parity
   * - ``[6]``
     - ``zbin[1]``
     - upper bit of the z bin
   * - ``[5:3]``
     - ``phibin[3:1]``
     - phi bin without its lowest bit
   * - ``[2:0]``
     - ``slot``
     - slot within the bin, 0 to 7

Each bank holds 16 bins (2 z bins by 8 phi bins) of 8 slots for each of two windows,
which is its 256 words.

A partner window is four consecutive phi bins by two adjacent z bins. Four consecutive
phi bins hold two even and two odd ones, and two adjacent z bins hold one even and one
odd one. Each pair of low bits ``{zbin[0], phibin[0]}`` therefore occurs in exactly two
of the window's eight bins, so every window needs exactly two bins of each bank. The two
bins of one bank have phi bins two apart, so they differ in ``phibin[3:1]`` and lie in
separate rows of 8 words. Bins outside the sector are skipped, which only lowers the
count.

This gives three properties the lookup relies on. An engine can present its reads to
all four banks in the same cycle, so a seed with at most one candidate in each bank has
all its reads granted at once and meets the 10-cycle bound. The reads of a window
spread evenly over the banks. No seed needs more than 16 reads from one bank.

Timing
------

.. list-table::
   :header-rows: 1

   * - Item
     - Now
   * - Read clock to output, slow corner
     - 5.3 ns, which leaves about 2.3 ns to the capture register at 8.333 ns (the
       specification, SRAM read paths)
   * - Bank grant
     - one stage. Each of the four arbiters grants one of the four engines a cycle, and
       the grant and address reach the macro pins in the same cycle.
   * - Check units
     - four, one per bank, each checking one stub a cycle against the seed of the
       engine that was granted
   * - Input hold
     - up to about 1 ns at the address and data pins at the slow corner, repaired at
       the pins

The lookup schedule is unchanged: reads in cycles 8 to 47, deadline at 48, copy at 56.

Results after the change
------------------------

The testbench measures both latency bounds and the workload result, and it fails a run
in which a bound is exceeded or a stub is dropped on the design workload. Its ten runs
passed on the RTL and on the routed netlists of both levels, each netlist run from three
random start states and from all ones, with the banks' contents random at the start.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Measured
     - Run
   * - ``lookup_cycles``, longest lookup phase on the design workload
     - 48 cycles
     - 41
     - bench ``workload``
   * - ``dropped_stubs`` on the design workload
     - 0
     - 0
     - bench ``workload``
   * - ``seed_latency``, seed issue to accepted pair without conflicts
     - 10 cycles
     - 8
     - bench ``latency``
   * - ``readout_latency``, window close to its last pair
     - 200 cycles
     - 104
     - bench ``workload``

.. list-table::
   :header-rows: 1

   * - Netlist
     - Run
     - Result
   * - RTL
     - sign-off ``bench`` of both levels
     - ten runs pass, figures above
   * - Routed partition, four copies in the top
     - sign-off ``gatesim`` of ``sector-eco2``
     - ten runs pass
   * - Routed top with the routed partitions
     - sign-off ``gatesim`` of ``top-t1``
     - ten runs pass

The netlist runs use the cells' function without delays. They show that the routed
netlists keep the cycle counts of the four-bank lookup. Whether the routed levels meet
120 MHz is the open setup timing of the README, Status.

Floorplan
---------

The macro is 702.83 um wide and 136.97 um tall. Every signal pin is on its bottom edge
in Metal2, with address and clock near the middle and data spread over the whole width.
Its supply pins run north-south on Metal4.

The four macros form one column flush with the partition's west edge, in two facing
pairs. In each pair the upper macro is unflipped and the lower one is mirrored about the
x axis, so both pin edges face a bank-crossbar channel of about 70 um between them. The
column is about 700 um tall (4 x 136.97 um and two channels). The macros are not
rotated, because the partition's horizontal Metal5 straps must cross their Metal4
supply pins.

Area
----

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - One macro, 702.83 um x 136.97 um
     - 96,266.63 um2
   * - Per partition, 4 macros
     - 385,066.5 um2
   * - Block, 16 macros
     - 1,540,266.0 um2

The partition's macro area of 385,066.5 um2 lies inside the specification's limit of
385,000 to 385,200 um2.
