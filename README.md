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

The picture is the routed top of release 1.2 (run 25, `runs/index.rst`):
the four partitions along the west side, the top's logic column, and the
SRAM pairs against the east edge with their channels.

## Release 1.2: signed off

Release 1.2 is commit be1d718. Its figures come from run 25, one `make
release` with 12 threads at that commit, in a clean clone of main with an
empty build folder and an empty home folder, which nothing changed while
it ran (`runs/25_release.rst`). It exited 0: SIGNOFF PASS at both levels,
every own check of both levels passing, the release bars of both levels,
and `make handoff` with all 85 read-back items passing and a manifest that
reads "tree clean". The release guard closed the run with "still at
commit be1d718..., clone clean".

Release 1.2 holds the hand-off review's fixes that leave the layout alone
(Design Review, section 5), on release 1.1's flow. Its top netlist and DEF
equal release 1.1's byte for byte, so every layout figure below is release
1.1's, measured again.

- C-14: every global route of both levels reads its overflow from the
  router's own final congestion table, stops on a missing or unreadable
  figure, and allows no overflow before detailed routing.
- C-16: the flat check gives the nominal `core_clk` latency as the top's
  Liberty view does (2.949 ns at slow, 1.456 ns at fast), and the hand-off
  read-back holds the view to it within 0.02 ns. The chip's tree must be
  balanced to the view's rising-edge `max_clock_tree_path` (Integration
  Notes, section 3).
- C-17: stage stamps hash contents only. A second clone at another path,
  given a copy of run 27's build and a changed ECO script, reran only the
  top's ECO and what follows it.
- C-18: `make release` logs to `build/logs/release.log` and fails when the
  clone has changes at its start or has moved or changed at its end.
- C-19: the top's Metal5 fit rises with crowding in the channels between
  the SRAMs, where each wire's coupling to its neighbouring tracks grows
  (traced on runs 18, 21 and 24).

Main after commit be1d718 differs from the release in documents, run
records, the unapplied flow patch of run 29, and one change to the
correlation check, which now also prints each layer's capacitance per um
by region.

| Target | Specification | Measured (run 25, commit be1d718) | Source |
|---|---|---|---|
| Setup at 115 MHz (slow) | WNS >= 0 | partition +1.671 ns; top +0.382 ns (func), +6.662 ns (shift); flat +0.382 ns | sign-off, own flat timing |
| Hold (slow and fast) | >= 0 | partition +0.073 ns; top +0.050 ns (fast); flat +0.050 ns (fast), +0.118 ns (slow) | sign-off, own flat timing |
| Skew over flops, both levels | 0.7 ns | 0.627 ns slow, 0.401 ns fast (flat) | own flat timing |
| Insertion delay to flops and SRAMs | 5.1 ns | 3.155 ns slow at most (flat); nominal latency 2.949 ns | own flat timing |
| Static IR drop | 2% top, 1% partition | top 0.27%, partition 0.050% | sign-off |
| Throughput | 100% | 100% | bench `test=workload` |
| Pin-to-sum latency | at most 14 + D cycles | 12 cycles at D = 0 | bench `test=workload` |
| Estimation iteration | at most 10,240 cycles | 8,004 cycles | bench `test=workload` |
| Placed cells | about 77,000 (15,000 a partition, top corrected to about 39,400) | 103,384: 16,049 a partition, 39,188 in the top; top synthesis 37,753 | sign-off |
| Partition utilization | 52% | 51.4% | own utilization check, sign-off |
| Die outline (goal) | top 5,916,800 um2, partition 827,820 um2 | 3,440 x 1,720 um and 2,190 x 378 um | sign-off `goals` |
| Per-layer wire R and C | within 5% of OpenRCX | partition within 1.1% on every layer; top within 2.5% on every layer; estimated wire capacitance -0.57% and +1.11% | own correlation check |
| Post-route WNS from estimates | within 0.15 ns of extracted | partition 0.000 ns; top 0.073 ns (the unreleased flow of runs 29 and 30: 0.223 ns, C-21 open) | own correlation check |
| Stage margins (setup at slow) | placement 0.87, tree 0.44, global route 0.26 ns | partition +1.07, +1.66, +1.67 ns; top +0.89, +0.66, +0.32 ns; every loss inside its margin (top 0.508, 0.278, -0.062 ns) | own margin check |
| Coverage | 90% lines and branches | top 96.6% / 95.4% | sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | top 93% and 95%; partition 93% and 90% | sign-off |
| Power (estimate) | none stated | top 160.7 mW with each partition's 26.9 mW; activity from a zero-delay run, so glitch power is left out | sign-off |

Every target in the table is met by release 1.2 (run 25). What stays open is the
flow that fixes C-12, C-13, C-15 and C-20, which is not released because
its layout misses the correlation target (C-21). That flow is described
under Open below.

`TAPS` is 4. A first Yosys synthesis of the partition counted 8,507, 12,903
and 14,425 cells at 2, 4 and 6 taps; at 4 taps the placed partition holds
about 16,000 cells, so 4 comes nearest 15,000. The top's planned 17,000
cells were an estimate; the Specification, section 5, gives its measured
synthesis per unit, and the top's sign-off ceiling is 72,000 cells.

### Open: the flow's fixes of C-12, C-13, C-15 and C-20

The fixes of the findings that change the layout are built and pass the
top's sign-off, but they are not in release 1.2 or on main, because one
own check fails on their layout (C-21). Their flow is kept against main
as `runs/29_flow.patch`, which no target applies (`runs/29_release.rst`).

Run 29 built that flow at commit 355a0fa (branch `rel13`, 12 threads)
from release 1.2's partition and top floorplan. `signoff run --record`
gave SIGNOFF PASS for the top, with setup +0.675 ns and hold +0.048 ns.

- C-12: the ECO routed 511 of 38,796 nets again, 37,616 kept the routing
  stage's wires, and no routing marker remained (release 1.2: every wire
  removed).
- C-13: the flat skew was 0.365 ns after the tree (bound 0.45 ns), 0.546 ns
  after the detailed route and 0.577 ns at sign-off (release 1.2: 0.289,
  0.741 and 0.627 ns). The ECO changed clock nets only by 15 buffers for
  far sinks.
- C-15: no data pin stood over the flow's limits after the global route
  (release 1.2: 45 over the slew limit and 29 over the load limit), the
  longest scan hop at an SRAM input driver was 79 um (was 349 um), and
  the ECO worked at the flow's own limits, with 123 cells new and 121
  resized.
- C-20: the hold delay cells' nets take a stem of their own, and Yosys
  reads the netlist.
- C-21: the post-route WNS on global-route estimates read 0.452 ns
  against 0.675 ns extracted, 0.223 ns apart against the 0.15 ns target.
  The estimate routes between the centres of 7.2 um GCells and adds a wire
  from each pin to its GCell's centre, so nets under 1 fF read 2.2
  times their extraction. The estimator's step update, 42 cells of short nets,
  is 0.325 ns pessimistic and is the estimate's worst path on this layout.
  No fix was tried.

Run 30 was `make release` at commit f34260e (the flow with run 29's
record) in a clean clone with an empty build folder and an empty home
folder, 12 threads, 101 minutes. It reproduced run 29's top netlist and
DEF byte for byte, gave SIGNOFF PASS at both levels with the record,
passed both release bars and all 85 hand-off read-back items (manifest
"tree clean"), and failed only the own check of C-21, so it exited 2 and
no release 1.3 was made. Neither commit is on main.

### Weaknesses known and not closed

- The flat skew is 0.627 ns at the slow corner against its 0.7 ns limit,
  and is reached in the ECO (C-13 above).
- The global-route estimate is pessimistic on paths of short nets: the
  estimator's step update reads 0.446 ns on it and 0.851 ns extracted in
  release 1.2. The correlation target holds because the worst path on
  both is the multiplier's, which agrees within 0.073 ns (C-21 above).
- The ECO routes every signal net again from its guides, and checks the
  result with `check_drc` (C-12 above).
- Pins over the flow's slew and load limits remain after the global
  route's last repair, up to 2.26 ns of slew on the Booth rows; the ECO
  repairs them on extracted parasitics with the limits eased to 1.5 ns,
  0.3 pF and a fanout of 1000 (C-4, C-15 above).
- The ECO buffers the far loads of scan flops that drive SRAM inputs
  (four in runs 24 and 25), after the chains have been stitched and
  routed (C-15 above).
- `mend_hold` names each hold delay cell and its net with one stem, and
  `insert_buffer` numbers both, so a cell can take the name of an older
  net (run 27). Release 1.2's names do not meet, and sign-off reads its
  netlist; the fix is in `runs/29_flow.patch`.
- The routing stage places its partition boundary diodes before its own
  repair, and the ECO adds diodes beside the gates that repair put on
  partition outputs later (finding C-8).
- The top's Metal5 fit follows the crowding of the SRAM channels (C-19).
  It reads -2.46% against the 5% limit; about 0.06 more neighbour-track
  occupancy would take it over.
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

Release 1.1 (commit 9f92af8, run 24) is described in
`runs/23_closure.rst`, and release 1.0 (commit 7324049, run 21) in
`runs/18_release.rst`.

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
97 minutes from an empty build on a shared machine (run 25), and it writes each step's
wall time to `build/wall_times.txt`. `make handoff` then builds the
hand-off views of both levels with a manifest and reads each one back
(Integration Notes, section 9). `make release` runs `make signoff`, the
release bars of both levels and `make handoff` in turn, and logs the
whole run to `build/logs/release.log`; run 25 took 108 minutes. Start it
in a clean clone with an empty build folder, and leave the clone alone
until it ends.
