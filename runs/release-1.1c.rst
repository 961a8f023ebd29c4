Release 1.1 rebuilt, run ``release-1.1c``
=========================================

Run ``release-1.1c`` is ``make signoff NUM_CORES=14`` in one clean clone with an empty
build folder and the locked limits beside the checkout, on a replaced machine whose
build cache was empty. It started at 19:08:54 UTC at ``436f0a4``. At 21:25:30, during
the partition's second ECO round, the clone was moved to ``a6e9461``, so that both
levels' sign-off reads the testbench with the overlapping resets and the first reset at
the minimum lengths. The commits between them change the testbench, the documents, the
README, the floorplan check and its bad input, and the Makefile's floorplan check
command, none of which is an input of a layout stage (every stage key hashes the same
content at both commits). The run is not one uninterrupted ``make signoff`` at a single
commit, and the top's sign-off had not ended when this record was written, so its verdict, the top's ``--release`` run, the own measures
that follow the top's sign-off and the strict antenna check are not part of this
record. **Release 1.1 stays signed off at** ``0cc7824`` **by run** ``release-1.1b``.

Partition
---------

``signoff run signoff/spf_sector.toml`` (``make signoff``'s step ``spf_sector``,
21:52 to 22:52 beside the top's build) ended in ``SIGNOFF PASS`` with 30 checks, and
``signoff run --release`` (by hand in the same clone, ``--out
build/release/spf_sector``, two jobs, 23:05 to 00:20) in ``SIGNOFF PASS``. The figures
equal ``release-1.1b``'s: setup +0.201 ns (slow), hold +0.047 / +0.046 ns (func and
shift, fast), 52,283 placed cells, 1,202,532 um2 of cells, 3,522,348 um of wire, 43.80
mW, IR drop 0.072%, lines 99.7%, branches 99.6%, no router or DRC violation.

.. code-block:: text

   PASS  gatesim      20 of 20 items passed, 774 s
   PASS  mutants      2 of 2 items passed, 844 s
   PASS  drc          3 of 3 items passed, 3626 s
   SIGNOFF PASS spf_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults

The partition's bench is the top-level testbench with the partition's netlist in place
of its RTL, so ``gatesim`` ran all ten runs, ``reset_both`` with the new cases among
them, on the partition's synthesized and routed netlists, from three random starts and
from all ones: every one of the 80 passed. The log of ``reset_both`` on the routed
netlist from the first random start prints the 28 overlap sweep steps and
``initial reset: core reset first, AXI reset 4 cycles later, each for 8 core cycles``.

Mutants caught 29 of 30 and 20 of 20 in control logic (``release-1.1b``: 30 of 30).
The survivor, number 16, inverts bit 0 of ``seed_zbin + 1`` in ``near_zbin`` of
``rtl/spf_seed_projector.sv``. Only bit 1 of ``near_zbin`` and its range 0 to 3 are read,
and the inversion maps the values 1, 2, 3 and 4 to 0, 3, 2 and 5, which keeps both, so
by this reasoning the mutant changes no output and no test can catch it. Sign-off's
proof did not decide it within its time on this loaded machine, as it did not in the CI
trial at ``3ea271b``; it was not looked into further.

Top
---

The top's build repeated ``release-1.1b``'s step by step: the clock tree step's
``axi_clk`` corrections of +0.385, -0.313 and -0.007 ns, detailed routing in 2,832 s
before the antenna rounds, and ECO rounds that routed 104 and 6 nets again. Sign-off
started at 00:25:35. Its timing reports of the final database give setup +0.118 ns
(func, slow) and hold +0.051 ns (func and shift, fast), the same as ``release-1.1b``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 86 s
   PASS  bench        14 of 14 items passed, 368 s
   PASS  gatesim      20 of 20 items passed, 532 s
   PASS  coverage     3 of 3 items passed, 548 s
   PASS  mutants      2 of 2 items passed, 784 s

``gatesim`` ran the ten runs on the top's synthesized netlist and on its final database's
netlist (variant ``eco``), from three random starts and from all ones: 80 runs, every one
``BENCH PASS``. Each of the eight ``reset_both`` logs prints the 28 overlap sweep steps,
and the first reset follows the run's name (for example ``core reset first, AXI reset 4
cycles later`` in ``reset_both``, ``AXI reset first, core reset 1 cycles later`` in
``latency``). The mutants were caught 50 of 50 (30 drawn over all modules and 20 in
control logic). The checks listed above, with lock, design, size, structure, grid,
electrical, slack, corners, constrained, exceptions, clocks, sdc and macros, had passed
when this record was written; the routing, DRC, LVS, antenna, power and IR checks were
still running.

Not done
--------

* The top's sign-off verdict, its ``--release`` run, the top's views, IR sum, flat
  timing, level and bridge skew, the Liberty check, and the layout measures beside the
  top's sign-off (utilization, channels, scan shift, strict antenna check) of this run.
  The layout equals ``release-1.1b``'s in every figure read here, and those steps passed
  there.
* ``runs/signoff.csv`` is not renewed from this run.
