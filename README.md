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

The picture is the routed top of run 17 (`runs/index.rst`): the four
partitions along the west side, the top's logic column, and the SRAM pairs
against the east edge with their channels.

## Status

The design is not signed off: the top misses three of its stage margins.
Everything else that sign-off and the project's own checks judge passes on
one layout. The figures below come from run 17, `make signoff` with 12
threads, started at commit 722d278 and signing off at 7a6c1bf, which only
adds the partition's record (`runs/15_closure_signoff.rst`). Run 17 ran in the
clean clone of run 16 (commit 6694c5e, empty build folder) and reused run
16's stages up to the top's detailed route by their content hashes. It ran
the top's ECO of commit 722d278, finish and GDS anew, then `signoff` on both
levels and every own check of both levels. The sources on main differ from
commit 7a6c1bf in documents, run records, `runs/signoff.csv`,
`signoff/pending` and the text of `rtl/fft_engine.sv` (below).

- `fsc_antenna`: SIGNOFF PASS inside `make signoff` (29 checks, `record`
  included). Its record was written by a separate sign-off of the same
  partition (run 16), and run 17 reproduced it.
- `fsc_top`: 29 checks passed inside `make signoff`, and only `record`
  failed, because `runs/signoff.csv` held run 11's figures. A second
  whole sign-off of run 17's layout with `--record` wrote the top's figures
  and gave SIGNOFF PASS (29 checks passed, `record` not applicable).
  Setup and hold are met in both modes at every corner, and DRC, LVS, routing, antennas, parasitics, the grid and IR drop, clocks,
  equivalence, the bench, gate-level simulation, coverage and mutants pass.
- Own checks: flat setup, hold, skew and insertion delay across both levels,
  the scan flush of every chain and the partition's utilization pass. The
  wire correlation passes on both levels, and the partition meets every
  stage margin. The top's stage margins fail three of six checks (below).
  The four-state reset simulation could not run in run 17: Icarus cannot
  elaborate two lines of run 17's `fft_engine.sv` (a loop index and a
  part-select of a variable index). Commit f8bf621 rewrote them as a
  generate loop and a named select; the same check then passes (0 unknown
  outputs), but the top's synthesis of that text differs (37,753 against
  37,660 cells), so main's top has not been through the flow.
- Open, in `signoff/pending`: `stage_margins`, the top's placement at
  +0.86 ns (margin 0.87 ns), its clock tree's loss of 0.621 ns (margin
  0.44 ns) and its last global route at -0.29 ns (margin 0.26 ns), after
  three attempts. `rc_correlation` and `top_size` are closed.

| Target | Specification | Measured (run 17, commit 7a6c1bf) | Source |
|---|---|---|---|
| Setup at 115 MHz (slow) | WNS >= 0 | partition +1.671 ns; top +0.079 ns (func), +6.69 ns (shift); flat +0.079 ns | sign-off, own flat timing |
| Hold (slow and fast) | >= 0 | partition +0.073 ns; top +0.052 ns (fast); flat +0.052 ns (fast), +0.061 ns (slow) | sign-off, own flat timing |
| Skew over flops, both levels | 0.7 ns | 0.468 ns slow, 0.296 ns fast (flat) | own flat timing |
| Insertion delay to flops and SRAMs | 5.1 ns | 2.90 ns slow at most (flat) | own flat timing |
| Static IR drop | 2% top, 1% partition | top 0.24%, partition 0.050% | sign-off |
| Throughput | 100% | 100% | bench `test=workload` |
| Pin-to-sum latency | at most 14 + D cycles | 12 cycles at D = 0 | bench `test=workload` |
| Estimation iteration | at most 10,240 cycles | 8,004 cycles | bench `test=workload` |
| Placed cells | about 77,000 (15,000 a partition, top corrected to about 39,400) | 103,017: 16,049 a partition, 38,821 in the top; top synthesis 37,660 | sign-off |
| Partition utilization | 52% | 51.4% | own utilization check, sign-off |
| Die outline (goal) | top 5,916,800 um2, partition 827,820 um2 | 3,440 x 1,720 um and 2,190 x 378 um | sign-off `goals` |
| Per-layer wire R and C | within 5% of OpenRCX | partition within 1.1% and top within 2.2% on every layer; estimated wire capacitance -0.57% and +1.78% | own correlation check |
| Post-route WNS from estimates | within 0.15 ns of extracted | partition 0.000 ns; top 0.070 ns | own correlation check |
| Stage margins (setup at slow) | placement 0.87, tree 0.44, global route 0.26 ns | partition +1.07, +1.66, +1.67 ns, losses under margin; top +0.86, +0.70, -0.29 ns, tree loss 0.62 ns (open) | own margin check |
| Coverage | 90% lines and branches | top 96.6% / 95.4% | sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | top 93% and 95%; partition 93% and 90% | sign-off |
| Power (estimate) | none stated | top 161.0 mW with each partition's 26.9 mW; activity from a zero-delay run, so glitch power is left out | sign-off |

`TAPS` is 4. A first Yosys synthesis of the partition counted 8,507, 12,903
and 14,425 cells at 2, 4 and 6 taps; at 4 taps the placed partition holds
about 16,000 cells, so 4 comes nearest 15,000. The top's planned 17,000
cells were an estimate; the Specification, section 5, gives its measured
synthesis per unit, and the top's sign-off ceiling is 72,000 cells.

Weaknesses known and not closed:
- The top's placement closes at +0.86 ns, 0.01 ns under its margin, with
  repair aimed at the margin; three changes (repair to the margin, the
  engine's registered twiddle lookup, carry-save rows and bank-side sums,
  and the output register's enable) moved it from +0.12 ns, and the last
  paths are the engine's scaling register and the output register.
- The global-route stage reads -0.29 ns: a drive-1 placement buffer on
  0.306 pF and 103 pins over the flow's slew and load limits remain after
  its last route (finding C-4). A repair after that route stopped the
  stage (EST-0104) and was taken out; the ECO repairs them on extracted
  parasitics.
- The top's ECO routes the design again and lost 0.6 to 0.7 ns of setup in
  runs 16 and 17 (+0.77 ns after its sizing, +0.079 ns at sign-off).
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
90 minutes from an empty build (run 16 and 17), and it writes each step's
wall time to `build/wall_times.txt`. `make handoff` then builds the
hand-off views of both levels with a manifest and reads each one back
(Integration Notes, section 9); on run 17's build it took about two
minutes.
