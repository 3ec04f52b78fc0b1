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

The picture is the routed top of run 21 (`runs/index.rst`): the four
partitions along the west side, the top's logic column, and the SRAM pairs
against the east edge with their channels.

## Release 1.0

Release 1.0 is commit 7324049. Its figures come from run 21,
`make release` with 12 threads in a clean clone of main with an empty
build folder (`runs/18_release.rst`). The run started at commit 6ae4a08.
Commit 7324049, which only adds the top's record, was pulled into the clone
before the first sign-off began, so both sign-offs, the release bars and
the views are of commit 7324049. `make release` runs `make signoff`, then
`signoff run --release` on both levels on its build, then `make handoff`.
Main after commit 7324049 differs from the release in documents, run
records, the pending list, one comment of `flow/fsc_top/eco.tcl`, and one
procedure that places an antenna diode, which the routing stage and the
ECO now share from `flow/fsc_top/route_common.tcl` with the same commands.
These change the content hashes of the top's routing stages, so a build of
main runs them again from the global route.

The design is not signed off. Both levels give SIGNOFF PASS, but two of
the project's own checks fail at the top: placement closes at +0.79 ns
against its 0.87 ns stage margin, after three attempts, and the flow's
Metal5 capacitance reads 5.06% under the extraction, against a limit of 5%.
Every other target that sign-off and the own checks judge is met on one
layout.

- `fsc_antenna`: SIGNOFF PASS inside `make signoff` (29 checks, `record`
  included) and under `--release`.
- `fsc_top`: SIGNOFF PASS inside `make signoff` (30 checks, `record`
  included, reproducing the record of run 20) and under `--release`.
  Setup and hold are met in both modes at every corner, and DRC, LVS,
  routing, antennas, parasitics, the grid and IR drop, clocks,
  equivalence, the bench, gate-level simulation, coverage and mutants
  pass.
- Own checks of both levels: flat setup, hold, skew and insertion delay,
  the scan flush of every chain, the four-state reset simulation, the
  partition's utilization, the partition's wire correlation and stage
  margins pass. At the top, one of six margin checks (placement) and one
  of 15 correlation checks (Metal5 capacitance) fail, so `make signoff`
  and `make release` exit 1.
- Hand-off: `make handoff` built 32 files with their manifest,
  and the read-back passed all 83 items (Integration Notes,
  section 9).
- Open, in `signoff/pending`: `stage_margins`, the top's placement at
  +0.79 ns (margin 0.87 ns), and `rc_correlation`, the top's Metal5
  capacitance at -5.06% (limit 5%), whose value was fitted on run 11 and
  is left unchanged in this release because a new value changes every
  stage of the top (Closure Report, section 1.3).

| Target | Specification | Measured (run 21, commit 7324049) | Source |
|---|---|---|---|
| Setup at 115 MHz (slow) | WNS >= 0 | partition +1.671 ns; top +0.332 ns (func), +6.69 ns (shift); flat +0.332 ns | sign-off, own flat timing |
| Hold (slow and fast) | >= 0 | partition +0.073 ns; top +0.032 ns (fast); flat +0.032 ns (fast), +0.118 ns (slow) | sign-off, own flat timing |
| Skew over flops, both levels | 0.7 ns | 0.494 ns slow, 0.310 ns fast (flat) | own flat timing |
| Insertion delay to flops and SRAMs | 5.1 ns | 2.98 ns slow at most (flat) | own flat timing |
| Static IR drop | 2% top, 1% partition | top 0.28%, partition 0.050% | sign-off |
| Throughput | 100% | 100% | bench `test=workload` |
| Pin-to-sum latency | at most 14 + D cycles | 12 cycles at D = 0 | bench `test=workload` |
| Estimation iteration | at most 10,240 cycles | 8,004 cycles | bench `test=workload` |
| Placed cells | about 77,000 (15,000 a partition, top corrected to about 39,400) | 103,330: 16,049 a partition, 39,134 in the top; top synthesis 37,753 | sign-off |
| Partition utilization | 52% | 51.4% | own utilization check, sign-off |
| Die outline (goal) | top 5,916,800 um2, partition 827,820 um2 | 3,440 x 1,720 um and 2,190 x 378 um | sign-off `goals` |
| Per-layer wire R and C | within 5% of OpenRCX | partition within 1.1% on every layer; top within 1.2% on every layer but Metal5 C, -5.06% (open); estimated wire capacitance -0.57% and +0.47% | own correlation check |
| Post-route WNS from estimates | within 0.15 ns of extracted | partition 0.000 ns; top 0.113 ns | own correlation check |
| Stage margins (setup at slow) | placement 0.87, tree 0.44, global route 0.26 ns | partition +1.07, +1.66, +1.67 ns, losses inside their margins; top +0.79 (open), +0.66, +0.26 ns, losses 0.33 and -0.07 ns | own margin check |
| Coverage | 90% lines and branches | top 96.6% / 95.4% | sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | top 93% and 95%; partition 93% and 90% | sign-off |
| Power (estimate) | none stated | top 160.7 mW with each partition's 26.9 mW; activity from a zero-delay run, so glitch power is left out | sign-off |

Closed in this release: the top's clock-tree and global-route margins
(missed in run 17), the reproduction of both records by a run from an
empty build, the reset check on main's RTL, three faults of the top's ECO
that run 19 showed (design review, findings C-8 to C-10), and better
tests for the partition's four surviving mutants.

`TAPS` is 4. A first Yosys synthesis of the partition counted 8,507, 12,903
and 14,425 cells at 2, 4 and 6 taps; at 4 taps the placed partition holds
about 16,000 cells, so 4 comes nearest 15,000. The top's planned 17,000
cells were an estimate; the Specification, section 5, gives its measured
synthesis per unit, and the top's sign-off ceiling is 72,000 cells.

Weaknesses known and not closed:
- The top's placement closes at +0.79 ns against its 0.87 ns margin, on
  the complex multiplier's Booth rows (`k1_high[25]`), where repair by
  sizing and pin swaps stops (RSZ-0062). Three changes (repair to the
  margin, the engine's registered twiddle lookup, carry-save rows and
  bank-side sums, and the output register's enable) moved it from
  +0.12 ns; run 17's layout of the earlier engine text closed at +0.86 ns.
  A trial with a second repair on the legalized placement reached
  +0.89 ns, but its global route then read +0.08 ns (run 22), so it was
  not landed.
- The global-route stage meets its margin (+0.26 ns), but pins over the
  flow's slew and load limits remain after its last route, up to 2.2 ns of
  slew on the Booth rows (finding C-4). A repair after that route stopped
  the stage (EST-0104) and was taken out; the ECO repairs them on
  extracted parasitics.
- The ECO routes every signal net again from its guides. On run 20 the
  router's own count was 0 after the antenna rounds while `check_drc`
  found four TopMetal1 spacing markers; the ECO now checks and routes such
  nets again (finding C-10).
- The routing stage places its partition boundary diodes before its own
  repair, and the ECO adds diodes beside the gates that repair put on
  partition outputs later (finding C-8). Placing them after the stage's
  repair would mend this where it arises; it changes the routed layout
  and has not been run.
- Stage stamps hash each input's path as well as its content, so a
  checkout at another path rebuilds every stage. Own checks or a hand-off
  run from a second clone that shares a build rebuild the partition there.
- The top's Metal5 capacitance value is 5.06% under the extraction of
  run 21 (Closure Report, section 1.3).
- Mutants that survive: three at the top and four in the partition. Two of
  the top's are caught by checks in the unit benches (the top bench may not
  reach inside the design); the third (the estimator's write data while no
  write is valid) is equivalent. The partition's four (two on the
  snapshot's reset and read request, one on the register write enable,
  one on a constant bit of the snapshot read) are caught by the partition's
  unit bench: its port rules and two cases added for them
  (`reset_at_snap_done`, `idle_register_bus`) fail on each mutated copy
  and pass on the design. Sign-off's own count still lists them, since it
  runs the top bench.

## RTL freeze

The RTL was frozen at commit 368e193 until run 12. The closure work changed
it where the top's placed and routed paths gave the reason (runs 13 to 16):
the FFT butterfly's twiddle lookup, bank-side differences and sums, the
complex multiplier's carry-save rows, and the symbol output register's
enable (commits 31c4aac, 8fdeda8, 8e9995f, 6f786a0), and commit f8bf621
rewrote two lines of the engine so that Icarus elaborates them. Each went through the
engine and output unit benches, the top bench, coverage and mutants, and no
result word changed. Latency stays at 12 cycles and the iteration at 8,004.

The outline follows from the signed-off partition: 226,452 um2 of cells and
200,139 um2 of SRAMs (two macros) at 52% give 820,400 um2, which the
partition's 2,190 x 378 um outline (100 rows, 51.4%) holds. The die is the
2:1 rectangle of 3,440 x 1,720 um, long side east-west, with the four
partitions stacked along its west side. Both outlines are goals of the
locked limits.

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
it. `make signoff` rebuilds both levels and runs the full sign-off and the
own checks of both levels, outside CI; at 12 threads it took about
100 minutes from an empty build on a shared machine (run 21), and it writes each step's
wall time to `build/wall_times.txt`. `make handoff` then builds the
hand-off views of both levels with a manifest and reads each one back
(Integration Notes, section 9). `make release` runs `make signoff`, the
release bars of both levels and `make handoff` in turn; run 21 took
112 minutes.
