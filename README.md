# Jicin-SPF

Jicin-SPF is the tracklet stub-pair finder of a tracker concentrator ASIC, built in
IHP SG13G2 at 120 MHz. It takes four 32-bit stub streams of two sensor layers,
pairs every inner-layer stub with the outer-layer stubs inside a window projected
from its bend, and sends the accepted pairs of each 48-cycle event window to the
readout neighbor, sorted by bend. The top level `spf_top` holds four copies of the
hardened partition `spf_sector` (four two-port 256x32 bin banks each) and a
readout buffer on two single-port 512x64 macros, 18 SRAM macros in all.

![Routed spf_top, run release-1.1b](runs/release-1.1b_top.png)

Release 1.1 is signed off at `0cc7824`. One uninterrupted `make signoff` on 14 threads
from an empty build folder (run `release-1.1b`, record `release-1.1b`) took
5 h 11 min and gave `SIGNOFF PASS` for the partition `spf_sector` (30 checks) and the
top `spf_top` (31 checks, the locked limits compared in both); both passed
`signoff run --release`, and every own measure passed. The top is built, repaired and
signed off on the partition's hand-off views, the views that chip integration receives.
The first run of release 1.1 (`release-1.1` at `f31ec0b`, record `release-1.1`) missed
the bridge skew; the clock tree step was fixed before this run. Release 1.0
(`7d557ea`, record `release-1.0`) was built and signed off on the partition's build
views. Run `release-1.1c` (record `release-1.1c`) rebuilt release 1.1 from an empty
build folder with the testbench of `a6e9461`: the partition passed sign-off and
`--release` again, both levels' synthesized and routed netlists passed every bench run,
the new overlapping resets included, and the top's build repeated `release-1.1b`'s
figures; the top's sign-off verdict of that run was not reached when it was recorded.
The open items are listed below.

| Figure | Limit | `release-1.0` | `release-1.1b` |
|---|---|---|---|
| Partition views of the top's build and sign-off | hand-off views | build views | hand-off views |
| Both levels' sign-off and `--release` | `SIGNOFF PASS` | pass | pass |
| Top setup, func, slow / hold, fast | 0 | +0.093 / +0.050 ns | +0.118 / +0.051 ns |
| Insertion delay across the levels, slow / fast | 0.5 ns | 0.475 / 0.327 ns | 0.349 / 0.264 ns |
| Flat timing, setup slow / hold fast | 0 | +0.093 / +0.015 ns | +0.118 / +0.050 ns |
| `axi_clk` against `core_clk` at the bridge, slow / fast | 0.1 ns | 0.067 / 0.030 ns | 0.045 / 0.019 ns |
| IR drop of both levels, VDD / VSS | 3% | 0.103 / 0.131% | 0.104 / 0.123% |
| Mutants caught, top and partition | 26 of 30, 14 of 20 | 29 and 28 of 30 | 30 and 30 of 30 |
| Liberty views against sign-off | 0.05 ns | listed ports only | every port check within, largest 0.043 ns |
| Strict antenna check of the merged top layout | kit ratio 200, up to 220 may stand | not run | 7 gates at 200.4 to 203.8 |
| Scan shift, 20 chains | every bit | pass | pass |
| Whole `make signoff`, 14 threads | about 6 h | 5 h 39 min | 5 h 11 min |

The strict antenna check came after `0cc7824`; it ran on run `release-1.1b`'s layout by
hand, with its recipe at `13a4c16` (record `release-1.1b`), and `make signoff` runs it
from then on.

## Targets and results

Every figure below is from run `release-1.1b` at commit `0cc7824` but the strict
antenna check's (the same layout, by hand, at `13a4c16`). The outline was derived at
RTL freeze (record `outline`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups of a window on the design workload (`lookup_cycles`) | at most 48 | 41 | bench `workload`, RTL and both levels' final netlists |
| Stubs dropped on the design workload | 0 | 0 | bench `workload` |
| Seed issue to accepted pair without conflicts | at most 10 cycles | 8 | bench `latency` |
| Window close to its last pair | at most 200 cycles | 104 | bench `workload` |
| Mutants caught | 26 of 30, 14 of 20 | top 30 of 30 and 20 of 20, partition 30 of 30 and 20 of 20 | sign-off `mutants` |
| Coverage of lines and branches | 90% | top 99.5% and 99.0%, partition 99.7% and 99.6% | sign-off `coverage` |
| Outline, utilization at RTL freeze | 3.5:1, 52% | die 6,462.72 x 1,844.64 um, 52.05% | `make measure-utilization` |
| Partition sign-off | `SIGNOFF PASS` | pass, 30 checks, and pass with `--release` | sign-off |
| Partition setup / hold, func and shift | 0 | +0.201 / +0.046 ns | sign-off |
| Partition slew, capacitance, clock slew, DRC, LVS, antennas, IR | clean | pass | sign-off |
| Top sign-off, on the partition's hand-off views | `SIGNOFF PASS` | pass, 31 checks, and pass with `--release` | sign-off |
| Top global route | 0 overflow | 0, without `-allow_congestion` | top build |
| Top detailed route, DRC, LVS, antennas | clean | 0 router violations, 0 DRC violations | sign-off |
| Antennas of the merged top layout, every gate of both levels | kit's ratio of 200; up to 220 may stand | 7 gates over 200, at 200.4 to 203.8 | `make measure-antenna` |
| Top setup, func, slow corner | 0 | +0.118 ns | sign-off |
| Top hold and removal, both modes | 0 | hold +0.051 ns (fast) | sign-off |
| Top slew and capacitance | within limits | none over | sign-off |
| Plain channels between partitions | at most 30 um | 29.76 um, only the clock branch's buffers and fill in the central one | `make measure-channels` |
| `axi_clk` against `core_clk` at the bridge | 0.1 ns | every one of 2,717 register pairs within 0.045 ns (slow) and 0.019 ns (fast) | `make measure-bridge-skew` |
| Insertion delay across the levels (pairs across the partition pins) | within 0.5 ns | 0.349 ns (slow), 0.264 ns (fast) | `make measure-level-skew` |
| Flat timing across the levels, func and shift | 0 | setup +0.118 ns (slow), hold +0.050 ns (fast) | `make measure-flat-timing` |
| IR drop of both levels | 3% | VDD 0.104%, VSS 0.123% | `make measure-ir` |
| Liberty views of both levels against sign-off | within 0.05 ns | every port check of both views (672 of the top, 548 of the partition) within, three corners; largest 0.043 ns | `make liberty-check` |
| Scan shift | every chain | 20 chains, longest 2,676, every bit out as shifted in | `make scan-shift-top` |

The latency and workload figures are measured by the testbench at the ports: the
bench counts cycles from the stub and window inputs to the pair outputs. The lookup
phase (`lookup_cycles`) and the seed latency come from the partitions' monitor
registers `LOOKUP_MAX` and `SEED_LAT_MAX`, read over AXI4-Lite, which are counters
inside the design.

## Status

Closed: both levels (`SIGNOFF PASS` and `--release` in `release-1.1b`), the top built,
repaired and signed off on the partition's hand-off views, flat timing, clock balance at
the bridge and across the levels, the channels, IR drop, scan shift through all chains,
the specification, interface, design review (rows R13 to R16 cover the register
bridge's move), rebank record, reference model, RTL, testbench, mutants and coverage,
constraints by mode, outline, and the hand-off views with their pin order and Liberty
check (`make handoff`, `make liberty-check`). Both levels time their wires with values
fitted to sign-off's extraction (record `parasitics`). The stub pins moved from a pitch
of 2.4 um to 4.8 um with release 1.1 (x 2,914.56 to 3,548.16 um); the integration
notes give the new table.

Open:

- Sign-off's antenna check reads each partition by its abstract, which has no antenna
  areas, so the strict antenna check (`make measure-antenna`, the kit's deck with
  every layer counted on its own) stands in for the nets across the partition's edge.
  It passes, but 7 gates of run `release-1.1b`'s layout read ratios of 200.4 to 203.8
  against the kit's 200, inside the 220 that the sign-off command's help allows for
  this deck. It came after `0cc7824` and ran on that run's layout by hand.
- The clock tree step's `axi_clk` correction still overshoots once (+0.385, then
  -0.313 ns) and converges by repetition, not by a model of the padding; it stops the
  build over 0.06 ns.
- The reset runs leave gaps: an SLVERR answer taken before a later AXI reset occurs only
  with the core reset 7 cycles ahead, each overlapping reset in mid-traffic cuts one
  offset of its access rather than every cycle, the first reset from the random start
  checks no output before the later release, and the AXI response held with
  `s_axi_bready` low is never reached (a branch of the AXI slave left uncovered).
- Partition mutant 16 (bit 0 of `seed_zbin + 1` in the seed projector's `near_zbin`
  inverted) survived in run `release-1.1c` and in CI, 29 of 30 against the bar of 26.
  By reasoning it changes no output, since only bit 1 and the range of `near_zbin` are
  read, so no test can catch it; sign-off's proof did not decide it in its time there.
- The 48-cycle lookup budget is shown for the design workload's stimulus only. The
  reference model drops seeds at the deadline for other evenly stepped stimuli, and for
  some with at most one outer stub in every bin (specification, Workloads).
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
bridge skew, scan shift, the strict antenna check). `make handoff` collects the views
for chip integration.

## Test command

```
make -j 3 ci
```

It runs `signoff` on both levels for the lock, design, testbench, coverage and mutants,
the partition flow through global placement with its own checks, the floorplan and scan
check with its bad inputs (a flipped bank, a partition without chains), `signoff run
--early` on both levels, and the bad inputs of the strict antenna
check (`make measures-selftest-antenna`). `.ci/run` calls it.

Runs and their records are in `runs/runs.rst`.
