# Jicin-SPF

Jicin-SPF is the tracklet stub-pair finder of a tracker concentrator ASIC, built in
IHP SG13G2 at 120 MHz. It takes four 32-bit stub streams of two sensor layers,
pairs every inner-layer stub with the outer-layer stubs inside a window projected
from its bend, and sends the accepted pairs of each 48-cycle event window to the
readout neighbor, sorted by bend. The top level `spf_top` holds four copies of the
hardened partition `spf_sector` (four two-port 256x32 bin banks each) and a
readout buffer on two single-port 512x64 macros, 18 SRAM macros in all.

![Routed spf_top, run top-r2a](runs/spf_top_routed.png)

The design is **not signed off**. The partition `spf_sector` is: run `sector-pb-eco3`
gives `SIGNOFF PASS`. The top is routed to GDS and passes DRC and LVS in run `top-r2a`,
but that run holds an earlier abstract of the partition and misses hold and one
electrical limit; it must be built again on the signed-off partition. The open items
are listed below and in `signoff/pending`.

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
| Plain channels between partitions | at most 30 um | 29.76 um, only the clock branch, its antenna diodes and fill in the central one | `make measure-channels`, `top-r2a` | `58ed1f1` |
| Top global route | 0 overflow | 0, without `-allow_congestion` | `top-r2a`, record `top-closure` | `58ed1f1` |
| Top detailed route, DRC, LVS, antennas | clean | DRC, LVS and antennas pass; the router's last report holds one Metal5 short over a readout macro's edge, which sign-off's routing check, DRC and LVS do not find | sign-off, `top-r2a` | `58ed1f1` |
| Top setup, func, slow corner | 0 | +0.083 ns (-1.452 ns in `top-a1`) | sign-off, `top-r2a` | `58ed1f1` |
| Top hold and removal, both modes | 0 | hold -0.017 ns at `stub_data[12]`, 8 endpoints; removal met | sign-off, `top-r2a` | `58ed1f1` |
| Top slew and capacitance | within limits | no slew pin; 8 readout macro data outputs over 64 fF, up to 74.3 fF | sign-off, `top-r2a` | `58ed1f1` |
| `axi_clk` against `core_clk` at the bridge | 0.1 ns | every one of 2,717 register pairs within 0.068 ns (slow) and 0.025 ns (fast) | `make measure-bridge-skew`, `top-r2a` | `58ed1f1` |
| Insertion delay across the levels (pairs across the partition pins) | within 0.5 ns | 0.394 ns (slow), 0.376 ns (fast) | `make measure-level-skew`, `top-r2a` | `58ed1f1` |
| Flat timing across the levels, func | 0 | setup -0.607 ns (slow) and hold -0.056 ns (fast), both inside the partitions | `make measure-flat-timing`, `top-r2a` | `58ed1f1` |
| IR drop, top level (share of 3%) | 1.5% | 0.072% | sign-off `ir`, `top-r2a` | `58ed1f1` |
| Partition sign-off | `SIGNOFF PASS` | pass, 29 checks | sign-off, `sector-pb-eco3`, record `sector-closure` | `68c7f05` |
| Partition setup / hold, func and shift | 0 | +0.251 / +0.029 ns | sign-off, `sector-pb-eco3` | `68c7f05` |
| Partition slew, capacitance and clock slew | within limits | none over | sign-off, `sector-pb-eco3` | `68c7f05` |
| Partition DRC, LVS, antennas, IR, clocks | clean | pass | sign-off, `sector-pb-eco3` | `68c7f05` |

The latency and workload figures are measured by the testbench at the ports: the
bench counts cycles from the stub and window inputs to the pair outputs. The lookup
phase (`lookup_cycles`) and the seed latency come from the partitions' monitor
registers `LOOKUP_MAX` and `SEED_LAT_MAX`, read over AXI4-Lite, which are counters
inside the design.

## Status

Closed: the partition `spf_sector` (`SIGNOFF PASS`, run `sector-pb-eco3`),
specification, interface, design review (with the review of the register
bridge's move, rows R13 to R16), rebank record, reference model, RTL, testbench,
mutants and coverage, constraints by mode, outline, scan shift through all chains, the
top's global route without overflow, the top's setup, removal and slew, its channels,
clock balance at the bridge and across the levels, and the hand-off target with its
pin order and Liberty check (`make handoff`, `make liberty-check`). Both levels time
their wires with values fitted to sign-off's extraction (record `parasitics`).

Open, each in `signoff/pending` with its figure and cause:

- The top, built again from its floorplan on the views of `sector-pb-eco3`. A partition
  routed again changes the Metal4 and Metal5 shapes that its abstract gives as
  obstructions, and the top routes over the partitions on those layers, so a top routed
  on an earlier abstract fails LVS against the new partition (run `top-t2`, record
  `top-closure`). Run `top-t2` closed the readout macros' capacitance with a buffer at
  each far-loaded output and the stub inputs' hold with more input margin, and missed
  hold by 0.057 ns at four bridge-to-AXI endpoints and setup by 0.036 ns at one; an ECO
  on sign-off's extraction (`top-t2f`) repaired both and left hold -0.045 ns at two
  other endpoints.
- The top's result until then is `top-r2a`: hold -0.017 ns at eight stub inputs and
  eight readout macro data outputs up to 74.3 fF.
- Flat timing, which has not been run on the signed-off partition, and the Liberty
  views against sign-off (record `handoff-views`).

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
