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

The picture is the routed top of run 11 (`runs/index.rst`): the four
partitions along the west side, the top's logic column, and the SRAM pairs
against the east edge with their channels.

## Status

Both levels are signed off. The figures below come from run 11, `make
signoff` in a clean clone at commit fe33202 (flow of commit 62dae59),
which reused run 10's stages up to the top's detailed route by their content
hashes, ran the top's ECO, finish and GDS anew, `signoff` in full on both
levels and the project's own checks; `runs/11_clock_balance.rst` has the
details. The flow on main differs from that commit's only by two
tidy-ups, each checked against run 11: commit 3712c7c moved the
partition's SDC copy into one procedure (the partition's views, clock
profile and SDC copies, written again from run 11's partition, were
identical), and commit 7ceef56 tidied the ECO's clock balance (run again on
run 11's routed top, it wrote a byte-identical database).

- `fsc_antenna`: SIGNOFF PASS (28 checks passed).
- `fsc_top`: SIGNOFF PASS on the record run: a second whole sign-off of
  run 11's layout with `--record`, which wrote its figures to
  `runs/signoff.csv`. Within `make signoff` the top passed 29 checks and
  failed `record` alone, whose file still held run 10's figures. Setup and
  hold are met in both modes at every corner (setup +0.099 ns at the slow
  corner, hold +0.028 ns at the fast one), every SRAM input is within its
  slew limit (worst 0.518 ns against 0.595 at slow), and DRC, LVS, routing,
  antennas, parasitics, the grid and IR drop, clocks, equivalence, the
  bench, gate-level simulation, coverage and mutants pass.
- Own checks: flat setup, hold, skew (0.440 ns slow, 0.245 ns fast) and
  insertion delay across both levels are met, the scan flush passes on every
  chain of both levels and fails on a cut one, the four-state reset
  simulation shows no unknown control output, the partition's utilization
  is 51.5%. The partition's RC correlation fails (row `rc_correlation`),
  so `make signoff` ends with an error from that check alone.
- Open, in `signoff/pending`: `rc_correlation` and `top_size` (35,930
  synthesised cells against about 17,000, design review DR-12). Run 12
  rebuilt both levels with the correlation check's fitted wire values in
  the partition's flow (commit f5d6034): the partition improved (setup
  +1.67 ns, hold +0.080 ns), but the top missed setup by 0.407 ns in the
  FFT engine's multiplier, and the check's WNS estimate still failed, so
  the change was reverted (`runs/12_partition_rc.rst`). Run 12 also shows
  how thin the top's setup margin is: the multiplier path that binds at
  +0.099 ns in run 11 failed on a changed partition, after its last global
  route left a drive-1 buffer on 0.254 pF (over the flow's own 0.2 pF) and
  0.53 ns of clock skew on it; not yet followed up. Figures that the
  flow makes from its own parasitics are estimates; the table gives
  sign-off's and the own checks' figures.

| Target | Specification | Measured (run 11, flow of commit 62dae59; open items marked) | Source |
|---|---|---|---|
| Setup at 115 MHz (slow) | WNS >= 0 | partition +1.35 ns; top +0.099 ns (func), +6.67 ns (shift); flat +0.099 ns (func), +6.67 ns (shift) | sign-off, own flat timing |
| Hold (slow and fast) | >= 0 | partition +0.042 ns; top +0.028 ns (fast); flat +0.028 ns (fast), +0.049 ns (slow) | sign-off, own flat timing |
| Skew over flops, both levels | 0.7 ns | 0.440 ns slow, 0.245 ns fast (flat) | own flat timing |
| Insertion delay to flops and SRAMs | 5.1 ns | 2.89 ns slow at most (flat) | own flat timing |
| Slew at SRAM inputs | 0.595 ns slow, 0.476 ns typical | 0.518 ns slow, 0.304 ns typical at worst | sign-off |
| Static IR drop | 2% top, 1% partition | top 0.22%, partition 0.057% | sign-off |
| Throughput | 100% | 100% | bench `test=workload` |
| Pin-to-sum latency | at most 14 + D cycles | 12 cycles at D = 0 | bench `test=workload` |
| Estimation iteration | at most 10,240 cycles | 8,004 cycles | bench `test=workload` |
| Partition cells (TAPS = 4) | about 15,000 | 16,093 placed, 15,238 synthesised | sign-off |
| Partition utilization | 52% | 51.5% | own utilization check |
| Top cells | about 17,000 | open: 35,930 synthesised, 37,680 placed (row `top_size`) | sign-off |
| Scan shift, every chain | flushed on final netlists | 8 top chains and 4 per partition pass; a cut link fails | own scan simulation |
| Four-state reset | no unknown control output | 0 unknown | own Icarus simulation |
| RC correlation, stage margins | within 5%, within 0.15 ns | open: the partition misses RC (row `rc_correlation`), margins hold; the top's own values within 5% but Metal5 (+12.9%) | own checks of run 11; the top's in `runs/10_top_closure.rst` |
| Coverage (CI) | 90% lines and branches | top 96.5% / 95.4%, partition 95.8% / 93.8% | sign-off of run 11; in CI since commit 8490dbe |
| Mutants caught | 85% of 30, 70% of 20 in control | top 93% and 95%; partition 93% and 90% | sign-off |
| Power (estimate) | none stated | top 161.3 mW with each partition's 27.18 mW; activity from a zero-delay run, so glitch power is left out | sign-off |

`TAPS` is 4. A first Yosys synthesis of the partition counted 8,507, 12,903
and 14,425 cells at 2, 4 and 6 taps; at 4 taps the placed partition holds
15,644 cells, and at the same ratio 2 and 6 taps would place about 10,300 and
17,500 (an estimate), so 4 comes nearest 15,000. The top is about twice its
planned size, mostly in the FFT engine.

## RTL freeze

The RTL is frozen at commit 368e193, the last change under `rtl/`; every
run since, runs 7 to 11 among them, was built from it. Later RTL changes
need a reason from a report, a review or a failing test. Runs 10 and 11
called for none: the top's setup miss of run 8, its SRAM input slews and
the flat skew were closed in the flow (the top's own wire parasitics, full
TopMetal1 capacity over the SRAMs, and the ECO).

The outline follows from the signed-off partition: 226,452 um2 of cells and
200,139 um2 of SRAMs (two macros) at 52% give 820,400 um2, which the
partition's 2,190 x 378 um outline (100 rows, 51.5%) holds. The die is the
2:1 rectangle of 3,440 x 1,720 um, long side east-west, with the four
partitions stacked along its west side.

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
