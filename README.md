# Badile-FSC

Badile-FSC is the combiner and demodulator of a four-dish ground-station
arraying receiver, built on IHP SG13G2. Each antenna's 12-bit I/Q stream
passes through its own hardened partition (`fsc_antenna`, placed four times),
which aligns it in a 512x32 SRAM delay line, interpolates it by a fractional
delay and rotates its phase. The top (`fsc_top`) sums the four streams, tracks
the square-wave subcarrier and the symbols, and sends 8-bit soft symbols on a
64-bit AXI4-Stream link. A shared FFT and correlation engine compares every
antenna with the sum and writes delay and phase corrections back. The core
clock is 115 MHz; configuration arrives as CRC-checked packets on a 62.5 MHz
host link.

![Routed top level](runs/fsc_top_final.png)

The picture is the routed top of run 8 (`runs/index.rst`): the four
partitions along the west side, the top's logic column, and the SRAM pairs
against the east edge with their channels.

## Status

The design is not signed off. The partition `fsc_antenna` is signed off: its
whole `signoff` run gave SIGNOFF PASS (run 7 of `runs/index.rst`, sources of
commit a7e6577, layout of run 5). The top `fsc_top` was taken to GDS for the
first time in run 8 (flow of commit 906e27f, GDS merge of commit 6977776,
sign-off configuration of commit 4079089), and its whole `signoff` run ended
in SIGNOFF FAIL with 23 checks passed. Its layout passes routing, DRC, LVS,
antennas, the grid and IR drop, and its bench, gate-level simulation,
coverage and mutants pass. Setup misses by 2.01 ns at the slow corner on the
FFT engine's long nets, and slew, capacitance, clock slew at two pins and
hold (0.049 ns) miss too. The structure and crossings failures of that run
were missing entries of the configuration (the constant `sym_tkeep` and the
configuration FIFO's crossings); with them both checks pass (`--only
crossings,structure`, same layout). Equivalence fails where the top's scan
stitching rewires the partitions' `scan_in` pins, which the configuration
cannot list (a 'tool:' row). The ECO stage
that should repair them on the routed database is written but does not
route yet. What is open stands in `signoff/pending`. Figures from the flow's
own extraction (typical rules) are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Setup at 115 MHz (slow) | WNS >= 0 | partition +1.35 ns; top -2.01 ns (func), flat -2.01 ns (func), -0.73 ns (shift) | runs 7, 8 |
| Hold (slow and fast) | >= 0 | partition +0.04 ns; top -0.049 ns at fast (6 endpoints) | runs 7, 8 |
| Skew over flops, both levels | 0.7 ns | 0.517 ns slow, 0.280 ns fast (flat) | run 8 |
| Insertion delay to flops and SRAMs | 5.1 ns | 3.06 ns slow at most (flat) | run 8 |
| Static IR drop | 2% top, 1% partition | top 0.21% (VDD), 0.20% (VSS); partition 0.057% | runs 8, 7 |
| Throughput | 100% | 100% | bench `test=workload`, run 8 |
| Pin-to-sum latency | at most 14 + D cycles | 12 cycles at D = 0 | bench `test=workload` |
| Estimation iteration | at most 10,240 cycles | 8,004 cycles | bench `test=workload` |
| Partition cells (TAPS = 4) | about 15,000 | 16,093 at sign-off | run 7 |
| Partition utilization | 52% | 51.5% | run 7 |
| Top cells | about 17,000 | 37,062 synthesised, 36,998 routed (944 diodes, 1,561 ties) | run 8 |
| Scan shift, every chain | flushed on final netlists | 8 top chains and 4 per partition pass; a cut link fails | run 8 |
| RC correlation, stage margins | within 5%, within 0.15 ns | partition misses RC; margins hold | `runs/08_correlation.rst` |
| Coverage (CI) | 90% lines and branches | top 96.5% / 95.5%, partition 93.9% / 90.6% | CI since commit 8490dbe, passing at 06da274 |
| Mutants caught | 85% of 30, 70% of 20 in control | top 93% and 95%; partition 93% and 90% | commit 85b66a8, passing in CI at 06da274 and in run 8 |

`TAPS` is 4. A first Yosys synthesis of the partition counted 8,507, 12,903
and 14,425 cells at 2, 4 and 6 taps; at 4 taps the placed partition holds
15,644 cells, and at the same ratio 2 and 6 taps would place about 10,300 and
17,500 (an estimate), so 4 comes nearest 15,000. The top is about twice its
planned size, mostly in the FFT engine (about 20,000 cells).

## RTL freeze

The RTL is not frozen yet. The top's setup miss of run 8 lies in the FFT
engine's butterfly and multiplier, whose nets span the top's logic column;
the ECO stage or an RTL change there comes first. The outline that a freeze
would fix follows from the signed-off partition: 226,452 um2 of cells and
200,139 um2 of SRAMs (two macros) at 52% give 820,400 um2, which the
partition's 2,190 x 378 um outline (100 rows, 51.5%) holds, and the die
stays the 2:1 rectangle of 3,440 x 1,720 um, long side east-west.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-true Python models of each unit, and table generators |
| `tb/` | the self-checking top-level testbench |
| `tests/` | unit benches, the latency check, test inputs in `tests/cases/` |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | technology set-up, synthesis and the project's Tcl stages |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | the specification, interface, design review and integration notes |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys
with its built-in SystemVerilog front end, Verilator 5, Icarus Verilog, KLayout
with its Python module (`$PYTHON_EXE`), Python 3 with NumPy, the IHP SG13G2 kit
in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

## Test command

    make ci

It runs the unit benches and own checks, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the partition's flow through
placement with its gate, the top's synthesis, `signoff run --early` at both
levels and the floorplan check. `.ci/run` installs what it needs and calls
it. `make signoff` rebuilds both levels and runs the full sign-off; it takes
hours and runs outside CI.
