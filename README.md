# Jicin-SPF

Jicin-SPF is the tracklet stub-pair finder of a tracker concentrator ASIC, built in
IHP SG13G2 at 120 MHz. It takes four 32-bit stub streams of two sensor layers,
pairs every inner-layer stub with the outer-layer stubs inside a window projected
from its bend, and sends the accepted pairs of each 48-cycle event window to the
readout neighbor, sorted by bend. The top level `spf_top` holds four copies of the
hardened partition `spf_sector` (four two-port 256x32 bin banks each) and a
readout buffer on two single-port 512x64 macros, 18 SRAM macros in all.

![Routed spf_top, run release-1.0](runs/release-1.0_top.png)

Release 1.0 is signed off. One `make signoff` on 14 threads in a clean clone (run
`release-1.0`, record `release-1.0`) gave `SIGNOFF PASS` for the partition `spf_sector`
(29 checks) and the top `spf_top` (30 checks), both passed `signoff run --release`,
and every own measure passed. The run began at `80d978d`, and after two fixes to the
top's ECO stage it was run again in its clone at `7d557ea`, which kept the stages
before that ECO by their content keys. The open items are listed below.

Release 1.1 builds, repairs and signs off the top on the partition's hand-off views,
the views that chip integration receives, and is not signed off yet. Its run
`release-1.1` (record `release-1.1`), one uninterrupted `make signoff` on 14 threads
from an empty build folder at `f31ec0b`, took 4 h 48 min. Both levels passed sign-off
(`SIGNOFF PASS`, 30 and 31 checks) and `signoff run --release`, and every own measure
passed but one: the register bridge's `axi_clk` registers were clocked 0.120 ns before
its `core_clk` side at the slow corner (worst pair 0.137 ns, limit 0.1 ns). The clock
tree step's correction had overshot and stopped untimed. The step is fixed in the
flow and was tried on its own, not yet through a whole run, so release 1.0 stays the
released design and the targets table keeps its figures.

| Figure | Limit | `release-1.0` | `release-1.1` |
|---|---|---|---|
| Partition views of the top's build and sign-off | hand-off views | build views | hand-off views |
| Both levels' sign-off and `--release` | `SIGNOFF PASS` | pass | pass |
| Top setup, func, slow / hold, fast | 0 | +0.093 / +0.050 ns | +0.134 / +0.043 ns |
| Insertion delay across the levels, slow / fast | 0.5 ns | 0.475 / 0.327 ns | 0.365 / 0.243 ns |
| Flat timing, setup slow / hold fast | 0 | +0.093 / +0.015 ns | +0.134 / +0.043 ns |
| `axi_clk` against `core_clk` at the bridge, slow / fast | 0.1 ns | 0.067 / 0.030 ns | **0.137** / 0.062 ns, fail |
| IR drop of both levels, VDD / VSS | 3% | 0.103 / 0.131% | 0.112 / 0.123% |
| Mutants caught, top and partition | 26 of 30, 14 of 20 | 29 and 28 of 30 | 30 and 30 of 30 |
| Liberty views against sign-off | 0.05 ns | listed ports only | every port check within, largest 0.043 ns |
| Scan shift, 20 chains | every bit | pass | pass |
| Whole `make signoff`, 14 threads | about 6 h | 5 h 39 min | 4 h 48 min |

## Targets and results

Every figure below is from run `release-1.0` at commit `7d557ea`. The outline was
derived at RTL freeze (record `outline`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups of a window on the design workload (`lookup_cycles`) | at most 48 | 41 | bench `workload`, RTL and both levels' final netlists |
| Stubs dropped on the design workload | 0 | 0 | bench `workload` |
| Seed issue to accepted pair without conflicts | at most 10 cycles | 8 | bench `latency` |
| Window close to its last pair | at most 200 cycles | 104 | bench `workload` |
| Mutants caught | 26 of 30, 14 of 20 | top 29 of 30 and 20 of 20, partition 28 of 30 and 20 of 20 | sign-off `mutants` |
| Coverage of lines and branches | 90% | top 99.5% and 99.0%, partition 99.7% and 99.6% | sign-off `coverage` |
| Outline, utilization at RTL freeze | 3.5:1, 52% | die 6,462.72 x 1,844.64 um, 52.05% | `make measure-utilization` |
| Partition sign-off | `SIGNOFF PASS` | pass, 29 checks, and pass with `--release` | sign-off |
| Partition setup / hold, func and shift | 0 | +0.201 / +0.046 ns | sign-off |
| Partition slew, capacitance, clock slew, DRC, LVS, antennas, IR | clean | pass | sign-off |
| Top sign-off | `SIGNOFF PASS` | pass, 30 checks, and pass with `--release` | sign-off |
| Top global route | 0 overflow | 0, without `-allow_congestion` | top build |
| Top detailed route, DRC, LVS, antennas | clean | 0 router violations, 0 DRC violations | sign-off |
| Top setup, func, slow corner | 0 | +0.093 ns | sign-off |
| Top hold and removal, both modes | 0 | hold +0.050 ns (fast) | sign-off |
| Top slew and capacitance | within limits | none over | sign-off |
| Plain channels between partitions | at most 30 um | 29.76 um, only the clock branch's buffers, one diode and fill in the central one | `make measure-channels` |
| `axi_clk` against `core_clk` at the bridge | 0.1 ns | every one of 2,717 register pairs within 0.067 ns (slow) and 0.030 ns (fast) | `make measure-bridge-skew` |
| Insertion delay across the levels (pairs across the partition pins) | within 0.5 ns | 0.475 ns (slow), 0.327 ns (fast) | `make measure-level-skew` |
| Flat timing across the levels, func and shift | 0 | setup +0.093 ns (slow), hold +0.015 ns (fast) | `make measure-flat-timing` |
| IR drop of both levels | 3% | VDD 0.103%, VSS 0.131% | `make measure-ir` |
| Liberty views of both levels against sign-off | within 0.05 ns | every compared port figure within, three corners; about 25 AXI4-Lite input checks of the top had no sign-off figure to compare (record `release-1.0`). The check now compares every port check, and passes on release-1.0's views (record `top-handoff`) | `make liberty-check` |
| Scan shift | every chain | 20 chains, longest 2,676, every bit out as shifted in | `make scan-shift-top` |

The latency and workload figures are measured by the testbench at the ports: the
bench counts cycles from the stub and window inputs to the pair outputs. The lookup
phase (`lookup_cycles`) and the seed latency come from the partitions' monitor
registers `LOOKUP_MAX` and `SEED_LAT_MAX`, read over AXI4-Lite, which are counters
inside the design.

## Status

Closed: both levels (`SIGNOFF PASS` and `--release` in `release-1.0`), flat timing,
clock balance at the bridge and across the levels, the channels, IR drop, scan shift
through all chains, the specification, interface, design review (rows R13 to R16 cover
the register bridge's move), rebank record, reference model, RTL, testbench, mutants
and coverage, constraints by mode, outline, and the hand-off views with their pin order
and Liberty check (`make handoff`, `make liberty-check`). Both levels time their wires
with values fitted to sign-off's extraction (record `parasitics`).

Open:

- Release 1.1. Its run missed the bridge skew (above, record `release-1.1`). The clock
  tree step now times every `axi_clk` correction, takes up to six rounds and stops the
  build over 0.06 ns, and it puts a buffer between each tap's padding and the tap.
  Tried on run `release-1.1`'s placed top (trial `cts-e1`), the `axi_clk` side ended
  at -0.007 ns in its third round after overshooting once. The next whole run from an
  empty build folder, about 4 h 50 min, decides the release.
- The stub pins moved from a pitch of 2.4 um to 4.8 um (x 2,914.56 to 3,548.16 um),
  which cut the top's detailed routing from 2 h 06 min to 52 min. Chip integration
  receives the new positions with release 1.1. The integration notes keep release
  1.0's pin table until then.
- The Liberty check drives each view's clock pin as a lumped 0.2 pF load, which leaves a
  uniform offset of about 0.04 ns against sign-off (record `handoff-views`), 7 ps
  inside the tolerance at the partition's ports.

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
check, `signoff run --early` on both levels, and the bad inputs of the strict antenna
check (`make measures-selftest-antenna`). `.ci/run` calls it.

Runs and their records are in `runs/runs.rst`.
