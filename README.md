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

The picture is the routed top of runs 23 and 24 (`runs/index.rst`): the
four partitions along the west side, the top's logic column, and the SRAM
pairs against the east edge with their channels.

## Release 1.1: signed off

Release 1.1 is commit 9f92af8. Its figures come from run 24, `make
release` with 12 threads in a clean clone of main with an empty build
folder and an empty home folder (`runs/23_closure.rst`). The run started
at commit 62adbbb. Commit 4eb49b9 (the ECO's buffer for far loads of scan
flops that drive SRAM inputs) was pulled into the clone during the top's
detailed route, before the ECO began, and commit 9f92af8, which only adds
the top's record of run 23, about a minute after the top's sign-off had
started; that sign-off compared against it and passed. Main after commit
9f92af8 differs from the release in documents, run records, the layout
picture, the pending list, and one tidy-up of the top's repair and ECO
scripts (the setup-and-hold repair in one procedure, one pass over an SRAM
driver's loads). The tidy-up changes the content hashes of the top's
stages from the clock tree on, so a build of main runs them again; run
on run 24's databases with 12 threads, it gave the same tree and
global-route databases, byte for byte, and an ECO database whose
netlist and DEF equal run 24's (`runs/23_closure.rst`, section 5).

The design is signed off: in run 24 one `make signoff` gave SIGNOFF PASS
at both levels, `record` included, and every own check of both levels
passed, so it exited 0.

- `fsc_antenna`: SIGNOFF PASS (29 checks, `record` included).
- `fsc_top`: SIGNOFF PASS (30 checks, `record` included, reproducing the
  record of run 23 exactly). Setup and hold are met in both modes at
  every corner, and DRC, LVS, routing, antennas, parasitics, the grid and
  IR drop, clocks, equivalence, the bench, gate-level simulation,
  coverage and mutants pass.
- Own checks of both levels, all passing: flat setup, hold, skew and
  insertion delay, the scan flush of every chain, the four-state reset
  simulation, the partition's utilization, the wire correlation of every
  layer and the six stage margins with their losses.
- The parent `make release` of run 24 was ended during the top's
  placement by a `pkill -f` aimed at run 23's partition sign-off, whose
  pattern also matched the shell of the `release` recipe; its `make
  signoff` ran on to the end. The release
  bars of both levels and `make handoff` then ran on the same build by
  hand, with the commands of the `release` target: SIGNOFF PASS at both
  levels under `--release`, and `make handoff` wrote 32 files with their
  manifest, whose read-back passed all 83 items (Integration Notes,
  section 9).
- `signoff/pending` is empty.

| Target | Specification | Measured (run 24, commit 9f92af8) | Source |
|---|---|---|---|
| Setup at 115 MHz (slow) | WNS >= 0 | partition +1.671 ns; top +0.382 ns (func), +6.662 ns (shift); flat +0.382 ns | sign-off, own flat timing |
| Hold (slow and fast) | >= 0 | partition +0.073 ns; top +0.050 ns (fast); flat +0.050 ns (fast), +0.118 ns (slow) | sign-off, own flat timing |
| Skew over flops, both levels | 0.7 ns | 0.627 ns slow, 0.401 ns fast (flat) | own flat timing |
| Insertion delay to flops and SRAMs | 5.1 ns | 3.155 ns slow at most (flat) | own flat timing |
| Static IR drop | 2% top, 1% partition | top 0.27%, partition 0.050% | sign-off |
| Throughput | 100% | 100% | bench `test=workload` |
| Pin-to-sum latency | at most 14 + D cycles | 12 cycles at D = 0 | bench `test=workload` |
| Estimation iteration | at most 10,240 cycles | 8,004 cycles | bench `test=workload` |
| Placed cells | about 77,000 (15,000 a partition, top corrected to about 39,400) | 103,384: 16,049 a partition, 39,188 in the top; top synthesis 37,753 | sign-off |
| Partition utilization | 52% | 51.4% | own utilization check, sign-off |
| Die outline (goal) | top 5,916,800 um2, partition 827,820 um2 | 3,440 x 1,720 um and 2,190 x 378 um | sign-off `goals` |
| Per-layer wire R and C | within 5% of OpenRCX | partition within 1.1% on every layer; top within 2.5% on every layer; estimated wire capacitance -0.57% and +1.11% | own correlation check |
| Post-route WNS from estimates | within 0.15 ns of extracted | partition 0.000 ns; top 0.073 ns | own correlation check |
| Stage margins (setup at slow) | placement 0.87, tree 0.44, global route 0.26 ns | partition +1.07, +1.66, +1.67 ns; top +0.89, +0.66, +0.32 ns; every loss inside its margin (top 0.508, 0.278, -0.062 ns) | own margin check |
| Coverage | 90% lines and branches | top 96.6% / 95.4% | sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | top 93% and 95%; partition 93% and 90% | sign-off |
| Power (estimate) | none stated | top 160.7 mW with each partition's 26.9 mW; activity from a zero-delay run, so glitch power is left out | sign-off |

Closed in this release: the top's placement margin (+0.89 ns against
0.87 ns, by a second repair on the legalized placement), the top's Metal5
capacitance (-2.46% against 5%, by the mean of three fits), hold at the
top's last global route (+0.08 ns, was -0.39 ns; design review, finding
C-11), and an SRAM input whose scan-flop driver had no drive-4 cell
(`runs/23_closure.rst`, section 1.3).

`TAPS` is 4. A first Yosys synthesis of the partition counted 8,507, 12,903
and 14,425 cells at 2, 4 and 6 taps; at 4 taps the placed partition holds
about 16,000 cells, so 4 comes nearest 15,000. The top's planned 17,000
cells were an estimate; the Specification, section 5, gives its measured
synthesis per unit, and the top's sign-off ceiling is 72,000 cells.

Weaknesses known and not closed:
- The flat skew is 0.627 ns at the slow corner against its 0.7 ns limit
  (run 21: 0.494 ns). The ECO could not move 36 top flops behind the
  engine's accumulator and cross-word leaves, at up to 3.04 ns, to an
  earlier leaf within its reach.
- The top's Metal5 fit keeps rising with the layer's length (0.1834 to
  0.1941 fF/um from run 17 to run 24) for a cause not traced; the mean
  value holds every fit so far within 3.2%.
- Pins over the flow's slew and load limits remain after the global
  route's last repair, up to 2.26 ns of slew on the Booth rows (finding
  C-4); the ECO repairs them on extracted parasitics.
- The global-route stage's overflow check reads the router's congestion
  report and counts a missing report as no overflow. In runs 23 and 24
  the router wrote a report only for the placement's trial route, which
  ended with overflow. The stage's first route also logs a total of 0 in
  its final table, but its route after repair and its incremental route
  log no figure of their own, so crowding there shows only in the
  detailed route (run 23's first attempts).
- The ECO routes every signal net again from its guides, and checks the
  result with `check_drc` (finding C-10).
- The ECO buffers the far loads of scan flops that drive SRAM inputs
  (four in run 24), after the scan chains have been stitched and routed.
  The chain's hop from a flop beside `u_work1` to one 228 um away is
  where the slew arose; stitching that keeps SRAM input drivers' chain
  neighbours near them would mend it at its cause, and has not been
  tried.
- The routing stage places its partition boundary diodes before its own
  repair, and the ECO adds diodes beside the gates that repair put on
  partition outputs later (finding C-8).
- Stage stamps hash each input's path as well as its content, so a
  checkout at another path rebuilds every stage. Own checks or a hand-off
  run from a second clone that shares a build rebuild the partition there.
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

Release 1.0 (commit 7324049, run 21) is described in `runs/18_release.rst`.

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
93 minutes from an empty build on a shared machine (run 24), and it writes each step's
wall time to `build/wall_times.txt`. `make handoff` then builds the
hand-off views of both levels with a manifest and reads each one back
(Integration Notes, section 9). `make release` runs `make signoff`, the
release bars of both levels and `make handoff` in turn; run 21 took
112 minutes.
