# Jicin-SPF

Jicin-SPF is the tracklet stub-pair finder of a tracker concentrator ASIC, built in
IHP SG13G2 at 120 MHz. It takes four 32-bit stub streams of two sensor layers,
pairs every inner-layer stub with the outer-layer stubs inside a window projected
from its bend, and sends the accepted pairs of each 48-cycle event window to the
readout neighbor, sorted by bend. The top level `spf_top` holds four copies of the
hardened partition `spf_sector` (four two-port 256x32 bin banks each) and a
readout buffer on two single-port 512x64 macros, 18 SRAM macros in all.

![Routed spf_top, run top-t3h](runs/spf_top_routed.png)

Both levels are signed off: the partition `spf_sector` in run `sector-pb-eco3`, and the
top `spf_top`, built on that partition's views, in run `top-t3h` (`SIGNOFF PASS`, 30
checks). Those results come from the committed flow's stages, with the top's last ECO
round run by hand. Release 1.0, one `make signoff` from a clean checkout of `80d978d`
(run `release-1.0`, record `release-1.0`), signed off the partition, with the release
bars too, but its top failed sign-off's `slack` check by one hold miss of 0.011 ns at a
scan lockup latch, with its 29 other checks passing, so **release 1.0 is not signed
off**. The ECO step that removes that miss came after the run and has passed only
sign-off's timing checks in a trial. The open items are listed below.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Lookups of a window on the design workload (`lookup_cycles`) | at most 48 | 41 | bench `workload`, RTL and routed top netlist | `f9ee90c` |
| Stubs dropped on the design workload | 0 | 0 | bench `workload` | `f9ee90c` |
| Seed issue to accepted pair without conflicts | at most 10 cycles | 8 | bench `latency` | `f9ee90c` |
| Window close to its last pair | at most 200 cycles | 104 | bench `workload` | `f9ee90c` |
| Mutants caught | 26 of 30, 14 of 20 | top 29 of 30 and 20 of 20 | sign-off `mutants` | `f9ee90c` |
| Coverage of lines and branches | 90% | passes | sign-off `coverage` | `f9ee90c` |
| Outline, utilization at RTL freeze | 3.5:1, 52% | die 6,462.72 x 1,844.64 um, 52.03% | record `outline` | `a7b1361` |
| Top sign-off | `SIGNOFF PASS` | pass, 30 checks | sign-off, `top-t3h`, record `top-closure` | `aaeb7f6` |
| Plain channels between partitions | at most 30 um | 29.76 um, only the clock branch's buffers and fill in the central one | `make measure-channels`, `top-t3h` | `aaeb7f6` |
| Top global route | 0 overflow | 0, without `-allow_congestion` | `top-t3`, record `top-closure` | `4dfb259` |
| Top detailed route, DRC, LVS, antennas | clean | pass; 0 router violations, 0 DRC violations in 862 rules | sign-off, `top-t3h` | `aaeb7f6` |
| Top setup, func, slow corner | 0 | +0.122 ns | sign-off, `top-t3h` | `aaeb7f6` |
| Top hold and removal, both modes | 0 | hold +0.048 ns (fast) | sign-off, `top-t3h` | `aaeb7f6` |
| Top slew and capacitance | within limits | none over | sign-off, `top-t3h` | `aaeb7f6` |
| `axi_clk` against `core_clk` at the bridge | 0.1 ns | every one of 2,717 register pairs within 0.095 ns (slow) and 0.049 ns (fast) | `make measure-bridge-skew`, `top-t3h` | `aaeb7f6` |
| Insertion delay across the levels (pairs across the partition pins) | within 0.5 ns | 0.465 ns (slow), 0.312 ns (fast) | `make measure-level-skew`, `top-t3h` | `aaeb7f6` |
| Flat timing across the levels, func and shift | 0 | setup +0.122 ns (slow), hold +0.007 ns (fast) | `make measure-flat-timing`, `top-t3h` on `sector-pb-eco3` | `aaeb7f6` |
| IR drop, top level (share of 3%) | 1.5% | passes (sign-off `ir`) | sign-off `ir`, `top-t3h` | `aaeb7f6` |
| Partition sign-off | `SIGNOFF PASS` | pass, 29 checks | sign-off, `sector-pb-eco3`, record `sector-closure` | `68c7f05` |
| Partition setup / hold, func and shift | 0 | +0.251 / +0.029 ns | sign-off, `sector-pb-eco3` | `68c7f05` |
| Partition slew, capacitance and clock slew | within limits | none over | sign-off, `sector-pb-eco3` | `68c7f05` |
| Partition DRC, LVS, antennas, IR, clocks | clean | pass | sign-off, `sector-pb-eco3` | `68c7f05` |
| Partition from `make` in a clean checkout | `SIGNOFF PASS` | pass: setup +0.201 ns, hold +0.046 ns | sign-off, `sector-make`, record `sector-closure` | `aaeb7f6` |
| Partition in release 1.0 | `SIGNOFF PASS`, release bars | pass, 29 checks, and pass with `--release` | sign-off, `release-1.0` | `80d978d` |
| Top in release 1.0 | `SIGNOFF PASS` | **fail**: hold -0.011 ns at `scan_lockup_16_0` (fast, func and shift); 29 checks pass, DRC among them; setup +0.093 ns | sign-off, `release-1.0` | `80d978d` |
| Top in release 1.0 with the lockup step, trial | `slack` | pass: setup +0.093 ns, hold +0.051 ns (timing checks only) | `release-1.0`, third ECO round by hand | `8f28047` |
| Top's Liberty views against sign-off | within 0.05 ns | 0 port figures over at each corner | `make liberty-check`'s script, `release-1.0` before its ECO | `c6754fa` |
| Partition's Liberty views against sign-off | within 0.05 ns | 0 of 547 port figures over at each corner, worst 0.043 ns | `make liberty-check`'s script, `release-1.0` | `f4bb16a` |

The latency and workload figures are measured by the testbench at the ports: the
bench counts cycles from the stub and window inputs to the pair outputs. The lookup
phase (`lookup_cycles`) and the seed latency come from the partitions' monitor
registers `LOOKUP_MAX` and `SEED_LAT_MAX`, read over AXI4-Lite, which are counters
inside the design.

## Status

Closed: the partition `spf_sector` (`SIGNOFF PASS`, run `sector-pb-eco3`, and again
from `make` in a clean checkout, run `sector-make`), the top `spf_top` (`SIGNOFF PASS`,
run `top-t3h`), flat timing of both levels, clock
balance at the bridge and across the levels, the channels, the specification,
interface, design review (with the review of the register bridge's move, rows R13 to
R16), rebank record, reference model, RTL, testbench, mutants and coverage, constraints
by mode, outline, scan shift through all chains, and the hand-off target with its pin
order and Liberty check (`make handoff`, `make liberty-check`). Both levels time their
wires with values fitted to sign-off's extraction (record `parasitics`).

Open:

- Release 1.0: run `release-1.0`, one `make signoff` from a clean checkout, signed off
  the partition but not the top, whose sign-off found hold -0.011 ns at
  `scan_lockup_16_0` (flat timing reads the same). `repair_timing -hold` had counted
  that miss as repaired without changing a cell. The ECO now puts a delay cell at each
  lockup latch that misses hold (`flow/scripts/lockup_hold.tcl`); run as a third round
  on the release's top it passed sign-off's timing checks, but no whole `make signoff`
  has run with it. Its key change makes `make signoff` repeat both ECO rounds on the
  kept routed top. The whole run took about five hours on 14 threads (record
  `release-1.0`). The top's signed-off result `top-t3h` comes from hand-run stages of
  the committed flow. The level skew reads 0.475 ns against 0.5 ns in `release-1.0`.
- The top's detailed routing took 1 h 38 min on 14 threads in `release-1.0`, and about
  three hours on 8 in `top-t3`, most of it in rounds that use few threads (record
  `top-closure`).
- The Liberty views against sign-off (record `handoff-views`): the partition's hand-off
  views, and the top's on the routed top of `release-1.0` before its ECO, agree within
  0.05 ns at every port and corner; the views of `top-t3h` miss by 2 ps at one port. The
  top is built with the partition's nominal build views, up to 0.32 ns optimistic, so
  its own sign-off on paths across the partitions' pins is an estimate that flat
  timing covers.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/cases/` | self-checking top-level testbench and its generated cases |
| `model/` | reference model and case generator |
| `constraints/` | SDC of both levels, modes `func`, `shift` and the flow's |
| `flow/` | ORFS configuration and the project's Tcl hooks of both levels |
| `designs/`, `signoff/` | design descriptions, sign-off configuration, pending list |
| `scripts/` | own measures, bench runner, outline derivation, floorplan check |
| `doc/` | specification, interface, design review, rebank record, integration notes |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the `signoff` command (the project's sign-off; only `SIGNOFF PASS`
is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2 kit
in `$PDK_ROOT`.

`make signoff` rebuilds both levels from a clean checkout, runs `signoff` on each and
the own measures (utilization, channels, IR of both levels, flat timing, level skew,
bridge skew, scan shift). `make handoff` collects the views for chip integration.

## Test command

```
make -j 3 ci
```

It runs `signoff` on both levels for the lock, design, testbench, coverage and mutants,
the partition flow through global placement with its own checks, the floorplan and scan
check, and `signoff run --early` on both levels. `.ci/run` calls it.

Runs and their records are in `runs/runs.rst`.
