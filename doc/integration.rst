.. ============================================================================
.. integration.rst
.. Notes for placing Badile-FSC in the receiver chip
.. ============================================================================

=============================
Badile-FSC Integration Notes
=============================

1 Block Structure
=================

Badile-FSC is delivered as one hard block, ``fsc_top``, of 3,440 x 1,720 um.
It contains four placements of one hardened partition, ``fsc_antenna``, as
``u_ant0`` to ``u_ant3``, and the top's own logic and seven SRAMs. The
partition is hardened once from one netlist with ``TAPS`` at its default,
and the four copies share one set of views. They are placed in R0 as strips
stacked from ``u_ant0`` in the south to ``u_ant3`` in the north, each
beside its own sample pins on the die's west edge. The Specification,
section 8, gives the floorplan.

The chip sees only the ports of ``fsc_top``, listed in the Interface
chapter, section 2. The partition's ports are internal and matter to the
chip only through the top's views.

Pin positions, port budgets and scan chains come from run 11, whose
floorplan and pin placement later runs kept. Timing, clock, power and IR
figures come from release 1.5 (commit 6cad330): run 40 built and recorded
the top, and run 41, ``make release`` from a clean clone with an empty
build (Run record, section 1), reproduced its netlist and DEF byte for
byte, with both levels passing sign-off, every own check and the release
bars. Results and the state of sign-off are kept in the Run record and in
the README, and a figure that rests on an
abstract or typical-only view is marked as an estimate.

2 Pins
======

The pin positions below were read from the top's final routed database of
run 11. Coordinates are pin centres in um from the die's southwest corner.
Every signal pin is a rectangle of 0.72 um depth and 0.20 um width at the
die edge, on Metal3 on the west and east edges and on Metal4 on the north
and south edges. The sample links and ``core_clk`` are placed by the
floorplan script at fixed positions, level with the partitions' own pins.
The other groups are placed by the pin placer inside fixed edge regions,
and the floorplan of run 12 put every signal pin at the same position as
run 11.

The pin groups are listed below. In the groups of several ports on the
north, east and south edges the bits are not in order, and the LEF view
gives each bit's place.

=====  ======  ==============================================  ====================  ========
Edge   Layer   Ports                                           Range (um)            Pitch
=====  ======  ==============================================  ====================  ========
west   Metal3  ``core_clk``                                    y = 18.90
west   Metal3  ``core_rst_n``                                  y = 23.10
west   Metal3  ``ant0_valid``, ``ant0_data[23:0]``             y = 162.12-182.28     0.84 um
west   Metal3  ``ant1_valid``, ``ant1_data[23:0]``             y = 577.92-598.08     0.84 um
west   Metal3  ``ant2_valid``, ``ant2_data[23:0]``             y = 993.72-1013.88    0.84 um
west   Metal3  ``ant3_valid``, ``ant3_data[23:0]``             y = 1409.52-1429.68   0.84 um
north  Metal4  ``host_clk``, ``host_rst_n``, ``host_t*``       x = 2289.12-2452.32   2.4 um
east   Metal3  ``sym_t*``                                      y = 1467.48-1624.98   2.1 um
south  Metal4  ``scan_en``, ``scan_mode``, ``scan_out[7:0]``   x = 2289.12-2310.72   2.4 um
south  Metal4  ``scan_in[7:0]``                                x = 2344.32-2658.72   uneven
=====  ======  ==============================================  ====================  ========

In each sample link ``antk_valid`` is the southernmost pin, followed by
``antk_data[23]`` and on up to ``antk_data[0]``. The links repeat every
415.80 um, the partition height plus one channel. On the north edge,
``host_clk`` is at x = 2349.12, ``host_rst_n`` at 2325.12, ``host_tvalid``
at 2317.92, ``host_tready`` at 2385.12 and ``host_tlast`` at 2447.52. On
the east edge, ``sym_tvalid`` is at y = 1580.88, ``sym_tready`` at 1515.78,
``sym_tdest`` at 1509.48 and ``sym_tlast`` at 1494.78. Section 6 gives the
scan pins by chain. The edges hold 102 pins on the west, 69 on the north,
76 on the east and 18 on the south. Section 8 gives the supply pins.

3 Clocks
========

``core_clk`` enters at the southwest corner, where the chip's clock pad
sits, and ``host_clk`` on the north edge. The two clocks are asynchronous,
and the block contains every synchronizer it needs.

The top builds a trunk of ``sg13g2_buf_16`` from the ``core_clk`` pin along
the west channel and under each partition to the partition's clock pin on
its south edge at mid-length. Each partition carries its own tree from that
pin, and its timing views include that latency. The insertion delay from the
``core_clk`` pin of ``fsc_top`` to any flop or SRAM must stay within 5.1 ns,
and the aim is 4.0 ns. The chip's own tree must treat the block's insertion
delay as its internal latency and balance its other ``core_clk`` sinks to
it. The SRAM clock pins are fed about 0.7 ns ahead of the flops on purpose,
to meet the macros' hold times, and must not be rebalanced.

The flat timing check, over both levels on run 40's sign-off netlists and
extracted parasitics, measured the figures below at the ``core_clk`` pin.
The insertion delay is the late arrival, with the SDC's derate of 1.05 and
its ``sg13g2_buf_4`` driving the pin, and it is the figure held to the
limit. The nominal latency is the arrival of the same rising edge without
derate and from an ideal edge at the pin. The latest sink is a top flop in
both (``u_engine.u_work1.a_wdata[19]`` at the slow corner,
``u_engine.acc_a_rdata[31]`` at the fast corner).

=====================================  ============  ============  ======
Figure                                 Slow corner   Fast corner   Limit
=====================================  ============  ============  ======
insertion delay to any flop or SRAM    2.966 ns      1.346 ns      5.1 ns
nominal latency to any flop or SRAM    2.768 ns      1.262 ns
skew over the flops of both levels     0.445 ns      0.203 ns      0.7 ns
=====================================  ============  ============  ======

A chip-level timing run with the top's Liberty view sees the clock tree as
the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of each clock
pin. The values below were read from the views that ``make handoff`` wrote
from release 1.5's databases of run 40 (section 9). Each cell gives the
rise and then the fall value.

============  ========================  ========================  ========================
Clock pin     Slow, min / max (ns)      Typical, min / max (ns)   Fast, min / max (ns)
============  ========================  ========================  ========================
``core_clk``  1.051, 1.094 /            0.684, 0.722 /            0.483, 0.504 /
              2.768, 2.770              1.794, 1.850              1.262, 1.306
``host_clk``  0.807, 0.792 /            0.524, 0.515 /            0.363, 0.355 /
              1.120, 1.109              0.726, 0.722              0.503, 0.498
============  ========================  ========================  ========================

The view's arcs are nominal latencies from an ideal edge at the pin, so the
rise value of ``max_clock_tree_path`` equals the flat check's nominal
latency at both corners. The hand-off read-back fails when the two differ
by more than 0.02 ns. The fall values are the latencies of the falling
edge, which clocks no register in the block. The ``core_clk`` minimum
(1.051 ns at slow) lies at the nominal arrival at the partitions' clock
pins. On release 1.4's layout, whose tree stage release 1.5 keeps, it
equalled the arrival at the clock pin of ``u_ant3``, the earliest of the
four partitions, in a session of the top's netlist with the partition's
view, and lay within about 0.13 ns of the arrival at the four partitions'
clock pins (1.050 to 1.064 ns early and 1.161 to 1.175 ns late, with the
pin's driving cell and the derates), well below the top's earliest
register, an SRAM clock at 1.772 ns late. It therefore ends at the
partitions' pins rather than at the sinks inside them; these arrivals
were not measured again on release 1.5. The public OpenSTA source of the model writer takes the arrival at
each register's or macro's clock pin and leaves out a macro's own clock
tree arcs, which matches these figures; the source of the installed build
was not read. Where the chip needs the earliest sink, it is a partition SRAM
clock: the top view's minimum plus the partition view's own
``min_clock_tree_path`` rise (0.512, 0.331 and 0.231 ns) gives 1.563 ns at
slow, 1.015 ns at typical and 0.714 ns at fast. These sums are of two
views' values and were not measured flat. The maximum is not affected:
the partitions' latest sinks lie below the top's latest flop. The
flat insertion delay lies 0.198 ns above the view's rise value at the slow
corner, as listed below.

=====================================================  ===========
Step on the latest flop's arrival at the slow corner   Arrival
=====================================================  ===========
view, ``max_clock_tree_path`` rise                     2.768 ns
with ``sg13g2_buf_4`` driving the pin                  2.825 ns
with the late derate of 1.05 (flat insertion delay)    2.966 ns
=====================================================  ===========

The driving cell adds 0.057 ns: its own delay up to the trunk's first
buffer and a slower edge into the trunk than an ideal one (on run 24,
0.027 and 0.029 ns). The chip's tree must be balanced to
the rise value of ``max_clock_tree_path`` at each corner (2.768 ns at the
slow corner), which is a nominal latency. OpenSTA applies no timing derate
to these arcs. An edge at the pin as slow as that of ``sg13g2_buf_4``
lengthens the latency by about 0.03 ns.

4 Port Budgets
==============

The block is timed against the external delays below, which the chip must
meet at the pins. An input delay is the time after the clock edge by which
the chip must deliver the input at the pin. An output delay is the time
that the chip's path beyond the pin may take, so the output is valid at the
pin by the period less that delay. Every minimum delay is 0 ns, so the chip
must hold each input until the edge and may capture each output with no
further hold margin. Delays count from the clock's mean arrival at the
block's registers (Specification, section 7), and the SDC that sign-off
read names a register at that mean as each delay's reference pin. On run
11's database and extraction, sign-off's own clock-arrival procedure puts
that mean 2.479 ns behind the ``core_clk`` pin at the slow corner and
1.127 ns at the fast corner, and 1.061 and 0.463 ns behind the
``host_clk`` pin.

================  ===============================================  =====  ===========  ============  ============
Interface         Ports                                            Clock  Input delay  Output delay  Output valid
================  ===============================================  =====  ===========  ============  ============
sample links      ``ant*_valid``, ``ant*_data``                    core   3.90 ns
host stream       ``host_tvalid``, ``host_tdata``, ``host_tlast``  host   6.40 ns      6.40 ns       9.60 ns
                  in, ``host_tready`` out
symbol stream     ``sym_tready`` in, ``sym_tvalid``,               core   4.35 ns      4.35 ns       4.35 ns
                  ``sym_tdata``, ``sym_tkeep``, ``sym_tlast``,
                  ``sym_tdest`` out
scan, chains 0-6  ``scan_in[6:0]``, ``scan_out[6:0]``              core   4.35 ns      4.35 ns       4.35 ns
scan, chain 7     ``scan_in[7]``, ``scan_out[7]``                  host   4.35 ns      4.35 ns       11.65 ns
scan controls     ``scan_en``, ``scan_mode``                       both   4.35 ns
================  ===============================================  =====  ===========  ============  ============

The table holds for mode ``func``, with ``core_clk`` at 115 MHz and
``host_clk`` at 62.5 MHz (16.0 ns). The SDC rounds the ``core_clk`` period
to 8.70 ns, 4 ps longer than the 8.696 ns of 115 MHz. In mode ``func``
``scan_en`` and ``scan_mode`` are held at 0 by case analysis, and the scan
budgets apply only where a path remains. In mode ``shift`` both clocks run
at 40 ns, and every input and output delay is 16.0 ns against its own
clock, so every output is valid 24.0 ns after the edge. The reset pins are
asynchronous and carry no budget at the chip, and inside the block each
reaches its own domain's synchronizer within one ``core_clk`` period.

5 Resets
========

The two reset pins are active low and asynchronous. Each is asserted at
once and released through a synchronizer in its own domain. The chip may
assert either reset alone, or both in any order, and both clocks must run
while a reset is asserted. Every reset, core or host, alone or together,
must be held low for at least 16 ``core_clk`` cycles and at least 8
``host_clk`` cycles, 139.2 ns at the nominal clocks. The rule covers every
ratio of the host to the core period from 0.5 to 3.5 (Host Interface
chapter, section 8.2). At power-up both resets must be held for at least
that length after both clocks are stable.

``host_tready`` is low while the host reset is asserted and falls within
three ``host_clk`` cycles of a core reset. While the core reset is asserted,
``sym_tvalid`` is low and samples on the four links are not taken. A core
reset returns every register of both levels to its reset value, so the host
must write the whole configuration again after it. A host reset keeps the
registers, but packets that it interrupts, or that were not yet applied,
must be sent again.

6 Scan
======

The block has full scan with scan flops and clock gates throughout. Its scan
ports are ``scan_en``, ``scan_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]`` on the south edge. In the RTL the ports stand unconnected
and ``scan_out`` is tied to 0. The chains are inserted by the scan stage of
the flow at placement.

Shift runs at 25 MHz on both clocks with ``scan_en`` = 1 and
``scan_mode`` = 1. ``scan_mode`` bypasses the reset synchronizers, so the
reset pins act directly on every flop during test. In functional operation
both must be held at 0.

The block has eight chains, listed below from the scan chain reports of
both levels' placement in run 11. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. Each partition has four chains of its own, of 293 flops
(chain 0) and 294 flops (chains 1 to 3), and the top's chains 0 to 6 pass
through them. Pin positions are x on the south edge.

=====  ===========  ============  =========  ======  =========  ===================================
Chain  ``scan_in``  ``scan_out``  Clock      Length  Top flops  Partition chains included
=====  ===========  ============  =========  ======  =========  ===================================
0      2603.52      2303.52       core_clk   1,260   379        ``u_ant0`` 0, 1, 2
1      2495.52      2298.72       core_clk   1,261   380        ``u_ant0`` 3, ``u_ant1`` 0, 1
2      2538.72      2296.32       core_clk   1,261   673        ``u_ant1`` 2, 3
3      2435.52      2305.92       core_clk   1,261   674        ``u_ant2`` 0, 1
4      2658.72      2291.52       core_clk   1,261   673        ``u_ant2`` 2, 3
5      2430.72      2310.72       core_clk   1,261   674        ``u_ant3`` 0, 1
6      2344.32      2293.92       core_clk   1,261   673        ``u_ant3`` 2, 3
7      2387.52      2308.32       host_clk   668     668        none
=====  ===========  ============  =========  ======  =========  ===================================

The chains hold 9,494 flops in all, of which 4,700 are in the partitions.
The longest chain takes 1,261 shift cycles, 50.4 us at 25 MHz. In run 11
every chain of both levels passed the scan flush simulation on the final
netlists, and a chain with one link cut failed it.

7 SRAM Test Pins
================

Each of the 15 SRAMs is a kit macro behind a wrapper, and the wrappers tie
the macros' test and option pins as below. The two-port macros have each
pin on ports A and B, and the single-port macros on port A only.

================================  ========  ================================
Pin                               Tied to   Effect
================================  ========  ================================
``*_DLY``                         1         delay option (Specification, section 6)
``*_BM[31:0]``                    all ones  every bit of a word is written
``*_BIST_EN``                     0         BIST port never selected
``*_BIST_CLK``, ``*_BIST_MEN``,   0         BIST port idle
``*_BIST_WEN``, ``*_BIST_REN``,
``*_BIST_ADDR``, ``*_BIST_DIN``,
``*_BIST_BM``
================================  ========  ================================

The read enable ``*_REN`` is not tied but driven as the inverse of the write
enable. The chip has no access to the macros' BIST ports, and scan covers
the wrappers' registers around the macros but not the arrays.

8 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its
supply straps are on TopMetal2 across the whole die, and they must be fed at
their ends on the west and east edges. The top routes signals up to
TopMetal1 and uses TopMetal2 for power only, so the chip's grid can join the
block only on TopMetal2.

Each net has 21 straps of 10 um width. The ``VDD`` straps are centred at
y = 11.40 um and every 83.16 um up to 1674.60 um, and each ``VSS`` strap
lies 15.00 um north of its ``VDD`` strap, from 26.40 to 1689.60 um. The
top's feed-point report of run 11 places the feed points of every strap at
x = 1.00 and x = 3439.00 um, 84 in all, and sign-off's IR analysis fed the
grid at the same points.

Inside the block, TopMetal2 connects down to the TopMetal1 straps of the top
region and of every partition. The partitions route signals on Metal1 to
Metal5, and their supply pins are TopMetal1 straps. The SRAMs' supply pins
on Metal4 are joined by Metal5 straps. The block's static IR drop from its
TopMetal2 feed points to any cell is held to 36 mV, of which 24 mV fall in
the top's grid and 12 mV inside the partitions (Specification, section 10).
Drop in the chip's own grid up to those feed points comes on top. Sign-off
of release 1.5 measured a worst drop of 2.94 mV in the top (0.24% of 1.2 V)
and 0.60 mV in the partition (0.050%).

The power figures below are sign-off's of release 1.5, for mode ``func`` at
the typical corner (1.20 V, 25 C) with extracted parasitics. Switching activity
comes from the bench's workload test in a zero-delay simulation, so glitch
power is left out and every figure is an estimate. Sign-off reports no power
for mode ``shift``.

=====================================  ==========  ==========  ==========  ==========
Level                                  Internal    Switching   Leakage     Total
=====================================  ==========  ==========  ==========  ==========
``fsc_antenna``, each placement        21.63 mW    5.31 mW     0.003 mW    26.94 mW
``fsc_top`` own logic and SRAMs        40.09 mW    13.40 mW    0.011 mW    53.50 mW
``fsc_top`` with its four partitions   126.61 mW   34.62 mW    0.024 mW    161.27 mW
=====================================  ==========  ==========  ==========  ==========

Of the top's own 53.50 mW, 18.61 mW are in its clock network; on release
1.4, 9.75 mW were in its seven SRAMs.

9 Hand-off Views
================

The views handed to chip integration are built by ``make handoff`` from the
final routed database of each level, sign-off's extraction and the SDC that
sign-off read. They are listed below.

====================  ===================================  ===============================================  ==============================
View                  Level                                Corner or mode                                   Use
====================  ===================================  ===============================================  ==============================
GDS                   ``fsc_top`` with partitions merged,                                                   assembly, DRC and LVS
                      ``fsc_antenna`` alone
LEF abstract          ``fsc_top``, ``fsc_antenna``                                                          chip placement and routing
Liberty timing model  ``fsc_top``, ``fsc_antenna``         slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C  chip timing and power
Verilog netlist       ``fsc_top``, ``fsc_antenna``         without supply pins                              chip netlist, gate simulation
Verilog netlist       ``fsc_top``, ``fsc_antenna``         with supply pins                                 LVS, power-aware simulation
SPEF                  ``fsc_top``, ``fsc_antenna``         the three corners, from sign-off's extraction    flat timing
SDC                   ``fsc_top``, ``fsc_antenna``         ``func`` and ``shift`` at each corner, as        constraints by mode and corner
                                                           sign-off read them
MANIFEST.txt          both                                                                                  MD5 sums and the commit
====================  ===================================  ===============================================  ==============================

Each Liberty view is written in a session with only its own corner loaded.
With several corners loaded, a fast view can carry the slow clock-to-output
and hide hold misses at the level above. The kit's SRAMs have no view at
-40 C, so their fast view at -55 C is used at the fast corner.

The manifest also states whether the working tree was clean and lists every
path that differed from the commit. ``make handoff`` ends with
``make handoff-check``, which reads every view once with the tool that
consumes it and repeats no sign-off check. It checks the LEF's pins and
supply layers, the ports of each Liberty view, the linking of both
netlists, the annotation of each SPEF, each SDC's reading and the GDS's
top cell and macros. For the top it also compares the rise value of each
view's ``core_clk`` latency at the slow and fast corners with the flat
check's nominal latency (section 3).

10 Known Risks
==============

The risks below come from the specification's own known risks. Each names
where it is handled and what measures it.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Risk
     - Handling
     - Measured by
   * - The clock enters at one corner, but the far partitions and most of
       the 15 SRAMs lie across the die.
     - Scripted trunk of large buffers on wide upper metal, partition clock
       pins at mid-length, tree builder only below the taps.
     - flat insertion and skew script, first clock trees
   * - The SRAMs block Metal1 to Metal4, so insertion delay and skew compete
       for the routes around them.
     - Trunk and SRAM crossings on Metal5 and TopMetal1. SRAM pins face the
       logic channels, and no SRAM is rotated by 90 degrees.
     - flat insertion and skew script, top placement
   * - The engine reads every partition's snapshot memory and writes
       corrections back across the die, and the sum gathers four 25-bit
       streams from the spread partitions.
     - Every partition port except the sample link is registered on both
       sides, so each path across the die runs from flop to flop in a full
       period. The snapshot read has a fixed latency of four cycles.
     - flat timing script, ``signoff`` timing
   * - The chip's symbol time tags assume the 14-cycle combining latency,
       which cannot be pipelined away.
     - The pin-to-sum path takes 12 + D cycles at ``TAPS`` = 4. Any further
       stage must be saved elsewhere on the path.
     - workload run, ``latency_cycles``
   * - The estimator's loop bandwidth depends on the iteration bound of
       10,240 cycles, which cannot be pipelined away.
     - The schedule keeps a margin of 22% (Specification, section 11.2).
       The mean of the corrections is removed at every update, so the loop
       keeps the latency fixed.
     - workload run, ``iteration_cycles``

11 Open Items
=============

Release 1.5 (commit 6cad330, run 41) is signed off: both levels passed
sign-off, every own check and the release bars inside one ``make
release``, and the pending list is empty. The items below stay open for
chip integration.

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Item
     - State
     - Recorded in
   * - Flat skew
     - 0.445 ns at the slow corner against the 0.7 ns limit, balanced by
       the tree stage (0.264 ns after the tree, 0.356 ns after the
       detailed route). The latest flops, write data registers of the
       engine's work memory ``u_work1``, sit behind a clock gate and a
       buffer that the ECO gives far clock sinks.
     - README, Release 1.5
   * - Minimum clock latency in the view
     - The top view's ``min_clock_tree_path`` for ``core_clk`` (1.051 ns
       at slow) ends at the partitions' clock pins (section 3), about
       0.51 ns before the earliest sink inside them (1.563 ns, the sum of
       the two views' values). The view is written by the installed tool
       and is not edited.
     - this chapter, section 3
   * - Hand-off views
     - ``make handoff`` in run 41 wrote 32 files with their manifest,
       and every read-back passed (85 items), the clock latency at slow
       and fast among them. The manifest reads "tree clean".
     - this chapter, section 9
