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

The picture is the routed top of release 1.5 (run 41, `runs/index.rst`):
the four partitions along the west side, the top's logic column, and the
SRAM pairs against the east edge with their channels.

## Release 1.5: signed off

Release 1.5 is commit 6cad330. Its figures come from run 41, one `make
release` with 12 threads at that commit, in a clean clone with an empty
build folder and an empty home folder, which nothing changed while it ran
(`runs/37_antenna.rst`). It exited 0: SIGNOFF PASS at both levels, the
record included, every own check of both levels passing, among them the
new antenna check on the merged GDS, the release bars of both levels, and
`make handoff` with every read-back item passing and a manifest that
reads "tree clean". Run 41's top netlist, DEF and ECO database equal
those of run 40, which built and recorded the release.

Release 1.5 meets the kit's antenna rule on the merged layout (Design
Review, finding C-22). Counted with the SRAMs' inner metal and gates, and
with a driver or diode counted only from the metal layer that joins it to
the gate, release 1.4's top broke the cumulative limit of 200 on five
gates, at most 262 on Metal4, while sign-off's antenna check passed. The
global-route stage now gives every SRAM or partition input on a shared
tie net a tie cell of its own at its pin (1,548), and places a diode at
every other block input, at every gate that a block output drives and at
every other gate on a block input's data net (750 and 909). The ECO
buffers the 16 SRAM outputs with a load over 150 um from the pin, makes
weak drivers of SRAM inputs with a load over 150 um away drive 4, and
adds diodes where its edits left a pin without one. The own antenna check
(`scripts/antenna_strict.sh`) runs the kit's deck with that counting on
the top's GDS: 44 markers on release 1.4's layout, none on release 1.5.
The RTL, the partition and the top's stages up to the tree are those of
release 1.4.

The fixes of the hand-off review's findings (Design Review, section 5)
hold on release 1.5:

- C-12: the ECO routed 442 of 39,908 signal nets again, 38,426 kept the
  routing stage's wires, and no routing marker remained.
- C-13: the flat skew at the slow corner is 0.264 ns after the tree
  (bound 0.45 ns), 0.356 ns after the detailed route and 0.445 ns at
  sign-off. The ECO changes clock nets only by 11 buffers for far sinks.
- C-15: no data pin is over the flow's slew or load limit after the global
  route, and the ECO works at the flow's own limits, with 131 cells new
  and 100 resized.
- C-20: Yosys reads the netlist, and sign-off passes with its names.
- C-21: the post-route WNS on global-route estimates is 0.544 ns against
  0.674 ns extracted, 0.130 ns apart. The global-route stage repairs
  setup to 0.65 ns (the ECO's 0.8 ns less this target's 0.15 ns), so the
  paths that the estimate reads low carry more slack. Single paths still
  read up to 0.49 ns low on the estimate (Weaknesses below).

Release 1.2's fixes of C-14 and C-16 to C-19 stay as they were: every
global route stops on a missing or non-zero overflow figure, the hand-off
read-back holds the top's Liberty view to the flat check's nominal latency
within 0.02 ns, stage stamps hash contents only, `make release` fails on a
clone that changes, and the Metal5 fit follows the crowding of the SRAM
channels. Main after commit 6cad330 differs from the release in documents
and in one ECO commit that shares the SRAM steps' lookups; run 42 reran
the ECO with it and gave the release's ECO database, netlist and DEF byte
for byte (`runs/37_antenna.rst`, section 8).

| Target | Specification | Measured (run 41, commit 6cad330) | Source |
|---|---|---|---|
| Setup at 115 MHz (slow) | WNS >= 0 | partition +1.671 ns; top +0.674 ns (func), +6.598 ns (shift); flat +0.674 ns | sign-off, own flat timing |
| Hold (slow and fast) | >= 0 | partition +0.073 ns; top +0.028 ns (fast); flat +0.029 ns (fast), +0.080 ns (slow) | sign-off, own flat timing |
| Skew over flops, both levels | 0.7 ns | 0.445 ns slow, 0.203 ns fast (flat) | own flat timing |
| Insertion delay to flops and SRAMs | 5.1 ns | 2.966 ns slow at most (flat); nominal latency 2.768 ns | own flat timing |
| Static IR drop | 2% top, 1% partition | top 0.24%, partition 0.050% | sign-off |
| Antenna ratio on the merged GDS | the kit's limits (200 metal, 20 vias) | no marker (release 1.4: five gates, at most 262) | own antenna check |
| Throughput | 100% | 100% | bench `test=workload` |
| Pin-to-sum latency | at most 14 + D cycles | 12 cycles at D = 0 | bench `test=workload` |
| Estimation iteration | at most 10,240 cycles | 8,004 cycles | bench `test=workload` |
| Placed cells | about 77,000 (15,000 a partition, top corrected to about 39,400) | 105,529: 16,049 a partition, 41,333 in the top, of which 1,548 block tie cells and 1,723 block diodes; top synthesis 37,781 | sign-off, `6_final_cells.txt` |
| Partition utilization | 52% | 51.4% | own utilization check, sign-off |
| Die outline (goal) | top 5,916,800 um2, partition 827,820 um2 | 3,440 x 1,720 um and 2,190 x 378 um | sign-off `goals` |
| Per-layer wire R and C | within 5% of OpenRCX | partition within 1.1% on every layer; top within 1.2% on every layer; estimated wire capacitance -0.57% and +1.16% | own correlation check |
| Post-route WNS from estimates | within 0.15 ns of extracted | partition 0.000 ns; top 0.130 ns | own correlation check |
| Stage margins (setup at slow) | placement 0.87, tree 0.44, global route 0.26 ns | partition +1.07, +1.66, +1.67 ns; top +0.91, +0.78, +0.65 ns; every loss inside its margin (top 0.236, 0.106, -0.024 ns) | own margin check |
| Coverage | 90% lines and branches | top 96.6% / 95.5% | sign-off |
| Mutants caught | 85% of 30, 70% of 20 in control | top 93% and 95%; partition 93% and 90% | sign-off |
| Power (estimate) | none stated | top 161.3 mW with each partition's 26.9 mW; activity from a zero-delay run, so glitch power is left out | sign-off |

Every target in the table is met by release 1.5 (run 41). What stays open
is listed below.

`TAPS` is 4. A first Yosys synthesis of the partition counted 8,507, 12,903
and 14,425 cells at 2, 4 and 6 taps; at 4 taps the placed partition holds
about 16,000 cells, so 4 comes nearest 15,000. The top's planned 17,000
cells were an estimate; the Specification, section 5, gives its measured
synthesis per unit, and the top's sign-off ceiling is 72,000 cells.

### Weaknesses known and not closed

- `host_tready` still falls at once, so a host reset that falls near a
  `host_clk` edge can leave `rx_valid` metastable. It has a `host_clk`
  period to settle before the FIFO writes its beat, to a free word for
  which room was kept. No simulation shows metastability, and no check
  covers it.
- For the 2 or 3 `host_clk` edges after the host reset pin falls, the host
  side can still store a beat, commit a packet, count a drop and step the
  published pointer and the count request. The core side's copy of the
  reset, which arrives first, blocks release and capture; no bench case
  aims at that window.
- The ECO's `repair_design` works without parasitics on the nets that it
  makes (EST-0027). The drive-4 floor for its new buffers keeps them from
  the failure of run 34a, and its setup repair then sizes on the same
  parasitics. To put that step in, the ECO writes out the two steps of
  `repair_stage`, so their settings stand in two files; folding it into
  `repair.tcl` reruns the top from the tree and waits for a release.
- The global-route estimate reads short nets at about twice their
  extraction and long nets a few per cent low. On release 1.4 the
  estimator's step update read 0.78 ns on it against 1.27 ns extracted,
  and the estimate's worst path (`k1_high[25]`) 0.67 ns against 0.87 ns
  (Closure Notes, section 1.3). On release 1.5 the two WNS (0.544 and
  0.674 ns) lie 0.130 ns apart, against 0.038 ns on release 1.4 and a
  limit of 0.15 ns; the paths behind them were not measured again. The
  check passes because the global-route stage repairs to 0.65 ns, and a
  layout whose worst paths on the two parasitics lie further apart would
  fail it again (C-21).
- The global-route repair stops short of its 0.65 ns target on some
  endpoints in its first session (RSZ-0062); on release 1.5 the stage ends
  at +0.65 ns.
- The ECO makes SRAM input drivers with a load over 150 um away drive 4
  (68 on release 1.5), buffers 12 far load groups, and buffers the 16
  SRAM outputs with a load over 150 um from the pin. These repairs belong
  to the global-route stage, where the layout would change.
- The global-route stage ends in a second session, because repair in the
  first stops with EST-0104 (inconsistent parasitics state) after the
  antenna repair. The cause is traced (`runs/31_release.rst`, section 7):
  the diodes' nets stay on the estimator's invalid list, which a placement
  estimate empties and a global-route estimate does not. The mend changes
  the stage and is left for a later release. The stage's two electrical
  repair loops, before and after the diodes, stay apart.
- The top's Liberty view gives a `core_clk` `min_clock_tree_path` of
  1.051 ns at slow, the arrival at the partitions' clock pins; the
  earliest sink inside them is about 1.563 ns (Integration Notes,
  sections 3 and 11).
- The partition's flow has no block diodes and still merges the tie cells
  of its two SRAMs' inputs, up to 8 pins on one tie net. Its routed layout
  gives no marker in the own antenna check, inside the top's GDS or alone,
  but a new route of the partition could break the rule there as it did
  at the top (finding C-22). The fix changes the partition's layout and
  its sign-off, so it is left for a later release.
- The own antenna check cannot tell which input of an SRAM a marked gate
  belongs to, since an SRAM's input gates can lie far from its pins, so
  its report names only the SRAM.
- The top's Metal5 fit follows the crowding of the SRAM channels (C-19).
  It reads +0.82% against the 5% limit on release 1.5.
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

Release 1.3 (commit 8b86cea, run 32) is described in
`runs/31_release.rst`, release 1.2 (commit be1d718, run 25) in
`runs/25_release.rst`, the flow of runs 29 and 30 that release 1.3 built
on in `runs/29_release.rst`, release 1.1 (commit 9f92af8, run 24) in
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
Release 1.4 changes `reset_control`, `host_rx`, `config_fifo` and
`fsc_top` for the host reset (commit d5613d3); the host unit bench, the
top bench, coverage and mutants pass on it.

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
own checks of both levels, outside CI, with the own antenna check
beside the two sign-off runs; at 12 threads it took about 108 minutes
from an empty build (run 41), and it writes each step's wall time to
`build/wall_times.txt`. `make handoff` then builds the
hand-off views of both levels with a manifest and reads each one back
(Integration Notes, section 9). `make release` runs `make signoff`, the
release bars of both levels and `make handoff` in turn, and logs the
whole run to `build/logs/release.log`; run 41 took 120 minutes. Start it
in a clean clone with an empty build folder, and leave the clone alone
until it ends.
