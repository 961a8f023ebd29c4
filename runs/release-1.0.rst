Release 1.0
===========

Run ``release-1.0`` is ``make signoff NUM_CORES=14`` in a clean clone of commit
``80d978d``, started at 04:33 UTC on a machine whose build folder was empty, so every
stage of both levels ran from the committed files. It rebuilt the partition, signed it
off beside the top's build, and then built the top. The run had not ended when this
record was written, so release 1.0 is not signed off. The partition's figures below
are final, and the top's are those of the stages that had ended.

Partition
---------

The partition's stages took 72 minutes to its views (04:33 to 05:45), and its sign-off
(``signoff run signoff/spf_sector.toml -j 14``, beside the top's build) took 26 more.
The ECO's two rounds read the same figures as run ``sector-make`` at four threads
(-1.533 ns setup and -0.382 ns hold before the first round, 2,009 and 86 nets routed
again), and sign-off read the same slack, so the partition's flow repeated exactly
across the two thread counts.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1575 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS spf_sector: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``signoff run signoff/spf_sector.toml --release`` on the same database (its own
``--out``, two jobs) also ended in ``SIGNOFF PASS`` with 29 checks, the release bars
applied and nothing open. Its DRC notes that the kit's extra rules are not run on a
release of over 10,000 cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.0``
   * - Setup, func, slow / typical / fast
     - +0.201 / +1.608 / +2.337 ns
   * - Hold, func and shift, fast
     - +0.047 / +0.046 ns
   * - Mean clock arrival, slow / typical / fast
     - 2.853 / 1.815 / 1.245 ns
   * - Clock slew
     - 75.5 ps
   * - Placed cells, cell area, utilization
     - 52,283, 1,202,532 um2, 74.4%
   * - Wire length, vias
     - 3,522,348 um, 416,287
   * - Power, IR drop
     - 43.80 mW, 0.072% (0.86 mV)
   * - Bench: lookups, dropped stubs, seed latency, readout latency
     - 41 cycles, 0, 8 cycles, 104 cycles
   * - Lines, branches, mutants, control mutants
     - 99.7%, 99.6%, 93.3%, 100%

The bench figures come from the sign-off's ``bench`` and ``gatesim`` runs, the latter
on the routed partition's netlist.

The hand-off views of the partition were written by ``make sector-handoff-views`` in
the same clone, once it had been moved forward to ``f4bb16a`` (record
``handoff-views``).

Top
---

The top's stages ran from the partition's build views: synthesis and floorplan by
05:45, global placement by 05:54, repair and detailed placement by 05:55 (setup
-0.305 ns before the repair and +0.052 ns after), the clock tree by 05:57 and global
routing by 06:00, with no overflow and without ``-allow_congestion``. Detailed
routing's first pass reached 0 violations at about 06:37, against 1 h 24 min on 8
threads for ``top-t3``; the antenna check then found 144 violations and placed 233
diodes, and the next pass was running.

Changes during the run
----------------------

At 06:36 the clone was moved forward from ``80d978d`` to ``f4bb16a``, which changed
only the hand-off views (``mk/handoff.mk``, ``mk/top_views.mk``, ``mk/signoff.mk``, the
new ``mk/signoff_views.mk`` and the view scripts). None of these enters the key of a
stage that had run or was running. The make that was running keeps the rules it read
at its start, and the later steps read the new ones.

Not done
--------

The top's ECO rounds, its sign-off, the own measures after it (utilization, channels,
IR, flat timing, level skew, bridge skew, Liberty check, scan shift) and the top's
``--release`` run had not run when this record was written.
