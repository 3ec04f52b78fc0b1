.. ============================================================================
.. specification.rst
.. Design specification of the Badile-FSC block
.. ============================================================================

=========================
Badile-FSC Specification
=========================

1 Design
========

Badile-FSC is the combiner and demodulator of a ground-station arraying
receiver that serves four dishes. It takes 12-bit I/Q samples from four
down-converters, aligns them in delay and phase, adds them, and demodulates
the square-wave subcarrier and the symbols carried on the sum. The soft
symbols leave on a 64-bit AXI4-Stream link to the decoder. A shared FFT and
correlation engine compares each antenna with the sum and corrects the delay
and phase of each antenna, so the four signals stay coherent while the dishes
track.

Each antenna has its own partition, ``fsc_antenna``. It is hardened once and
placed four times as ``u_ant0`` to ``u_ant3``. A partition delays its
antenna's samples in an alignment buffer, interpolates them by a fractional
delay, rotates their phase with its own NCO and keeps a 256-sample snapshot
for the engine. The top, ``fsc_top``, contains the combiner, the subcarrier
and symbol tracking loops, the symbol link, the FFT engine and estimator, and
the host link that carries configuration as CRC-protected packets.

The data flow runs west to east across the die. Samples enter on the west
edge beside their partitions, the corrected streams leave each partition on
its east edge, and the sum is formed, tracked and sent out in the top region
on the east side. Throughput is one complex sample per antenna per core clock
cycle.

The process is IHP SG13G2 with the kit's standard cells and SRAM macros. The
flow is OpenROAD-flow-scripts through synthesis, followed by the project's own
Tcl stages to GDS. The technology set-up is generated from the installed kit
at build time and only tightens or removes, so the kit's decks still apply.

2 Clocks and Resets
===================

2.1 Clock Domains
-----------------

The design has two clock domains, which are asynchronous to each other. The
partitions contain only the core domain.

============  ========  =========  =======  ===========  ===========  ====================================
Clock         Port      Frequency  Period   Setup        Hold         Logic
                                            uncertainty  uncertainty
============  ========  =========  =======  ===========  ===========  ====================================
``core_clk``  core_clk  115 MHz    8.70 ns  0.261 ns     0.05 ns      partitions, combiner, loops, engine,
                                                                      registers, symbol link
``host_clk``  host_clk  62.5 MHz   16.0 ns  0.48 ns      0.05 ns      host link receiver, packet check,
                                                                      FIFO write side
============  ========  =========  =======  ===========  ===========  ====================================

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps.

2.2 Clock Domain Crossings
--------------------------

Exactly three structures cross between the domains. Any other path between
them is a design error, and the sign-off crossing check must find none.

===================  =============================================  ============================
Crossing             Method                                         Unit
===================  =============================================  ============================
configuration words  asynchronous FIFO, Gray pointers through       ``config_fifo``
                     ``sync_2ff``, words qualified by the
                     synchronized pointer
drop counters        request and acknowledge handshake, count held  ``host_rx``, ``config_regs``
                     stable while it crosses
resets               each domain's reset seen in the other through  ``reset_control``
                     ``sync_2ff``
===================  =============================================  ============================

The Gray write pointer that crosses moves by exactly one count per
``host_clk`` cycle. The committed pointer is kept in binary, and the Gray
pointer steps towards it one count at a time, so a core edge during a change
can never capture a pointer more than one count off.

2.3 Reset Scheme
----------------

Each domain has an active-low reset pin (``core_rst_n``, ``host_rst_n``). A
reset is asserted asynchronously and released through ``reset_sync`` in its
own domain, two edges of that domain's clock after the pin rises. In the
host domain all but ``host_tready`` are reset 2 or 3 ``host_clk`` edges
after the pin falls, by a copy asserted at an edge, since they write the
configuration FIFO's words, which the core side may still read (Host
Interface chapter, section 8.1). With
``scan_mode`` = 1 the synchronizers are bypassed and the pins reach the flops
directly.

The partitions receive the top's synchronized core reset. Each one retimes it
through one flop at its boundary (asynchronous assertion, release one edge
later), so all four partitions leave reset in the same cycle.

Each domain also sees the other domain's reset, but only through a
``sync_2ff`` in which both edges are synchronized. That copy acts as a
synchronous clear of the crossing logic and is never used as an asynchronous
reset. Registers that cross a domain (Gray pointers, handshake request and
acknowledge, counter holding registers) therefore never change
asynchronously. They are cleared synchronously, and only after the other side
has stopped using them.

A reset of either domain is a packet boundary on both sides. A core reset
empties the configuration FIFO, and the packet in progress is counted as a
reset drop and discarded up to ``host_tlast``. A host reset restarts the
host side with its counters, while the core side finishes a packet that it
has started to read and discards the rest. ``host_tready`` is low while the
host domain is in reset and falls within three ``host_clk`` edges of a core
reset. ``sym_tvalid`` is low while the core domain is in reset. Both clocks
run during reset. The effects of each reset and the minimum length of each,
in cycles of both clocks, are given in the Host Interface chapter,
section 8.

2.4 Timing Modes
----------------

Two timing modes are signed off. Mode names, clock names and port prefixes
are fixed because the locked limits use them.

=========  ==================================  ===================================  ==========================
Mode       Case analysis                       Clocks                               Purpose
=========  ==================================  ===================================  ==========================
``func``   ``scan_en`` = 0, ``scan_mode`` = 0  as section 2.1                       operation and scan capture
``shift``  ``scan_en`` = 1, ``scan_mode`` = 1  both at 25 MHz (40 ns), uncertainty  scan shift
                                               1.2 ns setup, 0.05 ns hold
=========  ==================================  ===================================  ==========================

Setup is timed at slow_1p08V_125C. Hold is timed at slow_1p08V_125C and at
fast_1p32V_m40C. Both use 5% OCV on cells and nets. Power is analysed at
typ_1p20V_25C. Note that the kit's SRAM macros have their fast view at 1.32 V
and -55 C, which is used with the cells' -40 C view at the fast corner.

3 Targets
=========

The specification's limits and the design's aims are listed below. Each row
names the check or the project's own script that measures it.

====================================  ============================  ==============  =============================
Target                                Limit                         Aim or plan     Measured by
====================================  ============================  ==============  =============================
setup, modes func and shift           met at slow                   met             ``signoff`` timing
hold, modes func and shift            met at slow and fast          met             ``signoff`` timing
skew over core-domain flops           0.7 ns                        0.5 ns          flat clock script
insertion delay to any flop or SRAM   5.1 ns                        4.0 ns          flat clock script
throughput                            1 sample per antenna a cycle  100%            bench, ``throughput_pct``
antenna pin to combined sample        14 + D cycles                 12 + D cycles   bench, ``latency_cycles``
estimation iteration                  10,240 cycles                 7,964 cycles    bench, ``iteration_cycles``
static IR drop per rail, top          24 mV (2%)                    under 24 mV     ``signoff`` power grid
static IR drop per rail, partition    12 mV (1%)                    under 12 mV     ``signoff`` power grid
per-layer wire R and C                within 5% of OpenRCX          within 5%       correlation script
post-route WNS from estimates         within 0.15 ns of extracted   within 0.15 ns  correlation script
slack lost, placement to sign-off     0.87 ns stage margin          inside margin   margin script
slack lost, clock tree to sign-off    0.44 ns stage margin          inside margin   margin script
slack lost, global route to sign-off  0.26 ns stage margin          inside margin   margin script
partition utilization                 52% at RTL freeze             52%             floorplan check
placed cells                          about 77,000                  77,000          first placement of each level
====================================  ============================  ==============  =============================

D is the integer alignment delay programmed in the partition (section 11.1).
The IR-drop limit of 36 mV (3%) per rail is shared between the levels
because their drops add (section 10). The stage margins are derived in
section 3.1. The per-layer R and C are those used by placement and global
route, compared with OpenRCX on this block's total signal-net capacitance per
layer.

The placed-cell figure is the requirement's. It was planned as four
partitions of 15,000 cells and a top of 17,000. The top's share has since
been corrected to its measured synthesis and an allowance for placement,
about 39,400 cells (section 5), and the top's cell limit in sign-off is
72,000 cells, twice its first synthesis. Run 11 placed 16,093 cells in each
partition and 37,680 in the top, 102,052 in all.

3.1 Per-Stage Setup Margins
---------------------------

Each of placement, clock tree and global route must close setup at the slow
corner with at least its margin, and the slack lost from that stage to
sign-off (stage WNS minus sign-off WNS, mode ``func``) must stay inside it.
The margins are allocations for what the stage cannot yet see, as listed
below. They are budgets, not measurements.

============  ====================================================  =========  =============
Stage         Not yet seen at this stage                            Allowance  Margin
============  ====================================================  =========  =============
placement     skew between a launch and capture pair                0.50 ns    0.87 ns (10%)
              OCV on the tree's own branches                        0.15 ns
              wire detours and hold cells                           0.20 ns
clock tree    routed detours and hold cells on near-critical paths  0.25 ns    0.44 ns (5%)
              5% error of the R and C estimate on the wire delay    0.15 ns
global route  extracted against estimated parasitics                0.15 ns    0.26 ns (3%)
              detailed-route detours                                0.10 ns
============  ====================================================  =========  =============

4 Partition ``fsc_antenna``
===========================

The partition is one pipeline at one complex sample per cycle. Its units are
listed below in data-flow order, with the planned cell counts at ``TAPS`` = 4.
The counts are estimates until the first synthesis replaces them. Behaviour,
pipeline and arithmetic are given in the Antenna partition chapter.

===================================  ========================================================  ======
Unit                                 Function                                                  Cells
===================================  ========================================================  ======
``sample_input``                     pin register of the 25-bit sample link                    100
``align_buffer``                     integer delay line in the 512x32 two-port SRAM            700
``interpolator``                     ``TAPS``-tap fractional-delay FIR on I and Q              7,200
``nco``, ``phase_rotator``           32-bit phase accumulator, sine and cosine table, rotator  4,500
``snapshot``                         256-sample capture into the 256x32 SRAM, read port        400
``antenna_regs``                     register bus, base values and corrections                 800
repair, clock tree, hold, tie cells                                                            1,300
total                                                                                          15,000
===================================  ========================================================  ======

``TAPS`` is the only sizing parameter. It defaults to 4, and 2 to 6 are
accepted. The interpolator dominates the partition's size, so ``TAPS`` is set
once from the first synthesis to come nearest 15,000 placed cells.

5 Top ``fsc_top``
=================

The top's own units are listed below in three groups. Their behaviour is
given in the Host Interface, Output Path and Estimation Engine chapters. The
cell counts come from the flow's synthesis (``top-synth``) of run 16, at
commit 6694c5e, 37,660 cells in all. They are synthesised cells before
placement, clock gates and ABC's buffers included. The netlist is flat, and each flip-flop is
counted in the unit that its register name gives, every other cell in the
unit of the flip-flops that it feeds. No logic stands at the top level
outside these units, because the partition interfaces are registered in
``combiner``, ``config_regs`` and the engine's snapshot loader.

===================================  =====  ==================================================  ============
Unit                                 Clock  Function                                            Cells
===================================  =====  ==================================================  ============
``reset_control``                    both   reset synchronizers of both domains                 20
``host_rx``                          host   AXI4-Stream receiver, CRC-9, CRC-20, length check,  1,604
                                            drop counters
``config_fifo``                      both   8-word by 65-bit asynchronous FIFO                  1,546
``config_regs``                      core   top registers, four register buses, arbitration     775
``combiner``                         core   boundary registers, sum of enabled antennas         709
``subcarrier_loop``                  core   square-wave subcarrier NCO, detector, loop filter   3,398
``symbol_loop``                      core   integrate and dump, transition tracking, soft bits  3,860
``symbol_out``                       core   beat packing, output FIFO, reports, stream master   2,241
``fft_engine``                       core   radix-2 butterfly, twiddle table, addressing        15,260
``estimator``                        core   cross-spectrum accumulation, fit, update, sequence  8,247
repair, clock tree, hold, tie cells  both   allowance, run 11 placed 37,680 cells against       1,750
                                            35,930 synthesised
total                                                                                           about 39,400
===================================  =====  ==================================================  ============

The allowance assumes that SRAM tie-offs share tie cells up to the kit's
fanout limit of 8. Without that, the 1,430 tied SRAM pins of the top would
each take a cell of their own. Run 11's synthesis, before the timing
changes to the engine and the symbol output of runs 13 to 16, gave
35,930 cells, and the carry-save rows of the complex multiplier account for
most of the difference. A synthesis with the same script of the RTL of
run 11 with the registered twiddle lookup, which kept these units as
modules, gave 32,288 cells and served only as a check.
In it ABC inserted about 5,800 fewer buffers, because every path ended at a
unit's port, and constants and unused bits were not removed across units.

The plan of about 17,000 cells was an estimate made before the RTL, and it
was low in every group. The table corrects the plan, and no function was
removed or added to meet it. In the engine group (23,507 cells against 7,800
planned) the butterfly forms the complex product from three products of
about 17 x 17 bits, each summed from eight or nine radix-4 Booth rows over
two pipeline stages with 34-bit sums. The estimator adds a serial 24-bit
CORDIC, 40-bit slope and 24-bit offset sums with their normalizing shifters,
the mean adder tree and product and the rounding shifter, and the engine
adds and limits every accumulator word. In the synthesis that kept the units
as modules the multiplier alone took about 6,000 cells (before its
carry-save rows) and the CORDIC about 1,600. About 5,300 of ABC's buffers
fall in this group. In the output group
(10,208 cells against 4,100) each tracking loop has a 32-bit NCO, 32-bit
integrate-and-dump sums with saturation and a loop filter with a 48-bit
shifter and a 33-bit adder, and the two loops take about 1,900 buffers.
``symbol_out`` holds an output FIFO of 512 flip-flops with its 64-bit
8-to-1 read multiplexer. In the host group (3,945 cells against 3,320)
``host_rx`` computes CRC-9 and CRC-20 over a whole 64-bit beat in one cycle,
and ``config_fifo`` keeps its eight words and Gray pointers in flip-flops.
The chapters' own estimates (Host Interface, section 9.2, Output Path,
section 13, and Estimation Engine, section 14) come from runs of single
units and differ from the table at the unit boundaries.

6 Memories
==========

The design contains 15 SRAMs, each behind a wrapper module that holds the kit
macro (instance ``u_macro``) and a read register at its pins. No logic stands
between a macro's output and its read register. Every ``*_DLY`` pin is tied
to 1, every bit mask to all ones and every BIST input to 0.

=================================  =====  ===============================  ===============  ===========================  =================
Instance                           Count  Macro                            Size (um)        Role                         Read access, slow
=================================  =====  ===============================  ===============  ===========================  =================
``u_ant*/u_align``                 4      RM_IHPSG13_2P_512x32_c2_bm_bist  685.49 x 219.77  alignment buffer             6.56 ns
``u_ant*/u_snap``                  4      RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78  snapshot                     5.13 ns
``u_engine/u_work0``, ``u_work1``  2      RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97  FFT working banks            5.25 ns
``u_engine/u_ref``                 1      RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78  reference spectrum           5.13 ns
``u_engine/u_acc0`` to ``u_acc3``  4      RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97  cross-spectrum accumulators  5.25 ns
=================================  =====  ===============================  ===============  ===========================  =================

Sizes and read access times are read from the kit's LEF and slow Liberty
views. Macro area is 200,139 um\ :sup:`2` in each partition and
627,088 um\ :sup:`2` in the top, 1,427,643 um\ :sup:`2` in all.

Every wrapper has a read latency of two cycles. With enable and address
present in cycle n, read data is valid in cycle n + 2 and held until the next
read's data arrives. The two-port macros have no conflict handling, so an
access on both ports to one address in one cycle is forbidden. The wrapper
carries an assertion that the testbench checks.

6.1 Early SRAM Clock
--------------------

The macros' address and data hold times are 0.85 to 1.0 ns at the slow
corner and about 0.4 ns at the fast corner. A scan flop's clock-to-output is
only 0.3 to 0.4 ns, so with equal clock arrival every registered SRAM input
would miss hold by 0.6 to 0.7 ns. That would take one or two delay cells on
each of about 750 pins.

Every SRAM clock pin is therefore fed about 0.7 ns ahead of the mean arrival
at the flops. This covers the hold times and gives every read path 0.7 ns
more time. The inputs lose 0.7 ns of setup time, which they can afford
because the macros' setup times are negative. Skew is counted over flops
only, and insertion delay over flops and SRAMs.

The alignment buffer's read is the tightest SRAM path. Its access is 6.56 ns,
6.89 ns with 5% OCV, which leaves 1.55 ns of the period after setup
uncertainty for the wire to the read register and its setup, or 2.25 ns with
the early clock.

7 Port Budgets
==============

Port budgets are the share of the period spent outside the block, counted
from the mean clock arrival at the port registers. Every input is driven by
``sg13g2_buf_4``, and every output drives 20 fF. The top's budgets are the
specification's. The partition's are the project's own. The time left inside
is derived below for mode ``func``. In mode ``shift`` every die port has 40%
of the 40 ns period outside (16 ns).

============================  ==========  =======  =======  ==============  =============================
Interface                     Clock       Period   Outside  External delay  Left inside after uncertainty
============================  ==========  =======  =======  ==============  =============================
sample links at the die       core        8.70 ns  45%      3.90 ns         4.54 ns
host link                     host        16.0 ns  40%      6.40 ns         9.12 ns
symbol link                   core        8.70 ns  50%      4.35 ns         4.09 ns
scan in mode func             core, host  8.70 ns  50%      4.35 ns         4.09 ns
sample link at the partition  core        8.70 ns  51%      3.90 + 0.50 ns  4.04 ns
other partition ports         core        8.70 ns  55%      4.785 ns        3.65 ns
============================  ==========  =======  =======  ==============  =============================

The sample link passes through the top's west channel without a register, so
that the partition's ``sample_input`` register is the first after the die's
pins. Of its 4.54 ns inside the die, 0.50 ns are given to the channel. That
covers the top's port buffer and one repeater (``sg13g2_buf_4``, about
0.24 ns each at the slow corner with derate) and up to 400 um of wire. Every
other partition port is registered on both sides of the boundary, so these
paths run from flop to flop and the partition's 55% leaves the top's side
enough for the channel wire. The value for each port is given in the
Interface chapter.

8 Floorplan
===========

8.1 Partition Outline
---------------------

The partition's outline is derived from its cell and macro area at 52%
utilization. The planned 15,000 cells at about 15.5 um\ :sup:`2` each occupy
232,500 um\ :sup:`2`, and its two macros 200,139 um\ :sup:`2`. The average
cell area is an estimate until the first placement.

================================  ====================================
Quantity                          Value
================================  ====================================
standard cells                    232,500 um\ :sup:`2`
macros (512x32 two-port, 256x32)  150,650 + 49,489 um\ :sup:`2`
total placed area                 432,639 um\ :sup:`2`
outline at 52%                    832,000 um\ :sup:`2`
height, 100 rows of 3.78 um       378 um
width, 832,000 / 378              2,201 um, set to 2,190 um
outline                           2,190 x 378 um, 827,820 um\ :sup:`2`
utilization                       52.3%
================================  ====================================

The height of 100 rows follows from stacking four partitions and their
channels within the die's 1,720 um. The 512x32 SRAM stands against the north
edge at the west end, and the 256x32 SRAM against the north edge at the east
end. Both are in R0, so their pins face south into the logic band, which is
158 um (41 rows) deep under the 512x32 SRAM. The sample pins lie on the west
edge below y = 150 um, clear of that SRAM. The clock and reset pins lie on the
south edge at mid-length (x = 1,095 um). All other pins are on the east edge.
The pipeline runs from the west pins through the alignment buffer,
interpolator and rotator to the east pins.

8.2 Die and Top Region
----------------------

The die is a 2:1 rectangle of 3,440 x 1,720 um, long side east-west, with
the origin at the southwest corner. The core stands one row and ten sites
inside the die edge. Every origin lies on the row grid (3.78 um) and the
site grid (0.48 um), so the channels are ten rows (37.80 um) wide, inside
the specification's 40 um. The die's width is the sum of the columns below.

======================================================  ===========
Column, west to east                                    Width
======================================================  ===========
west channel (clock trunk, sample links)                39.84 um
partitions                                              2,190.00 um
channel between partitions and top region               37.80 um
top logic column                                        464.52 um
top SRAM column (702.83 um macros and the core margin)  707.84 um
die                                                     3,440.00 um
======================================================  ===========

The four partitions are strips stacked from ``u_ant0`` in the south to
``u_ant3`` in the north, all in R0, at y = 37.80 + 415.80 k um. They take
4 x 378 + 3 x 37.80 = 1,625.4 um of the height. The channel under
``u_ant0`` (37.80 um) carries the start of the clock trunk, and 56.8 um are
left at the north edge.

The figure below shows the floorplan in um.

.. code-block:: text

   y=1720 +------------------------------------------+---------------------------+
          | u_ant3                 2190 x 378        | north region              |  host pins
          |-------------- 37.8 um channel -----------| host_rx, config_fifo,     |  (north)
          | u_ant2                                   | config_regs, loops,       |  symbol pins
          |------------------------------------------| symbol_out                |  (east)
          | u_ant1                                   +----------+----------------+  y=1404
          |------------------------------------------| logic    | u_ref      MX  |
          | u_ant0                                   | column   | u_work1/0      |
          |                                          | 464 um   | u_acc3/2       |
          |                                          |          | u_acc1/0       |
   y=0    +------------------------------------------+----------+----------------+
         x=0 core_clk at the southwest corner   x=2230 x=2268   x=2732     x=3440

The six two-port SRAMs of the top stand in three pairs in the SRAM column
against the east edge of the core. In each pair the lower macro is in MX and
the upper in R0, so both face a 120 um logic channel between them that holds
the pair's read and write registers and the tie and hold cells for their
pins. The pairs stand 20 um apart, with ``u_acc0`` and ``u_acc1`` lowest,
then ``u_acc2`` and ``u_acc3``, then ``u_work0`` and ``u_work1``. ``u_ref``
stands above them in MX, so its pins face the north region. The column runs
from y = 37.80 to 1,404 um. A 10 um halo surrounds every macro. The logic
column holds the combiner, the engine's datapath and the partition
interfaces. The north region holds ``host_rx``, ``config_fifo``,
``config_regs``, the tracking loops and ``symbol_out``. No SRAM is rotated by
90 degrees.

The top region is 1,172 x 1,720 um (2,015,840 um\ :sup:`2`). In run 11,
placement put 37,680 cells of 576,677 um\ :sup:`2` in it, which is the placed
design area of 4,515,045 um\ :sup:`2` less the four partitions of
827,820 um\ :sup:`2` each and the top's macros of 627,088 um\ :sup:`2`. The
average cell is 15.3 um\ :sup:`2`. With its macros the region's utilization
is 60%. The whole die holds 2,848,000 um\ :sup:`2` of cells and macros in
run 11, with 210,978 um\ :sup:`2` of placed cells in each partition, which
is 48% of the die.

8.3 Routing Layers
------------------

The partitions route signals on Metal1 to Metal5. Their signal pins are on
Metal3, and their clock and reset pins on Metal4. The top routes signals on
Metal1 to TopMetal1 and uses TopMetal2 for power only. The SRAMs block
Metal1 to Metal4, so nets cross them on Metal5 and TopMetal1.

9 Clock Tree
============

``core_clk`` enters at the southwest corner, about 5 mm of wire from the far
corner of the top region. The stock tree builder, at a buffer spacing of
200 um or less, would spend about 4 ns on that distance alone and exceed the
5.1 ns insertion limit once the leaf levels are added. The top's trunk is
therefore built by script from ``sg13g2_buf_16`` every 600 to 700 um on wide
upper-metal wires. It runs north along the west channel, east along the
channel under each partition to its clock pin at mid-length, and east along
the south edge into the top region. The tree builder runs only below the
trunk's taps, with at most 8 sinks per leaf buffer (the kit's fanout limit).

Each partition builds its own tree from its clock pin, with a spine along its
length, so that tree spans about 1.1 mm each way. The partition's timing
views carry its latency, and the top balances its own sinks against it. The
SRAM clock pins are fed 0.7 ns early (section 6.1). ``host_clk`` enters on
the north edge and feeds only the host-domain logic of the north region.

The aims are 4.0 ns of insertion delay and 0.5 ns of skew, against the
specification's 5.1 ns and 0.7 ns. Both are measured flat across both
levels. The insertion aim is allocated as follows.

===============================  ======
Part of the path                 Budget
===============================  ======
trunk, pin to the farthest tap   2.0 ns
partition spine or top sub-tree  0.9 ns
leaf levels and clock gate       1.1 ns
total aim                        4.0 ns
===============================  ======

The SRAMs block Metal1 to Metal4, and the router takes a clock net that
must cross the SRAM column round the column's west end, while the
placement estimate draws it straight across. The tree stage therefore feeds
such loads by a chain of buffers along the routed path, from a net higher
up their own branch, so that the tree is balanced on wires that the route
keeps.

The tree stage measures the flat skew on its placement estimates and stops
above 0.45 ns, which leaves a stage margin of 0.25 ns under the 0.7 ns
limit. On run 24, away from the SRAM column, the flops' arrivals moved by
-0.21 to +0.19 ns from the tree's estimate to the routed extraction, and
their flat skew grew from 0.28 to 0.51 ns. The detailed route measures the
same figure on its slow-corner extraction and stops above 0.7 ns. The ECO
changes clock nets only to repair clock slew.

10 Power Grid
=============

Each level has its own grid. In the partition, Metal1 rails on every row
rise by via stacks to TopMetal1 straps every 75.6 um (20 rows), which are the
partition's supply pins. Over the SRAMs, Metal5 straps cross the macros'
Metal4 supply pins and rise to TopMetal1. The top region has the same
structure. TopMetal2 strap pairs run across the whole die every 83.16 um,
one fifth of the partition pitch, and connect to every TopMetal1 strap below
them, the partitions' included. The grid is fed at both ends of every
TopMetal2 strap, on the west and east edges.

A cell in a partition sees the top's drop to the partition's pins plus the
partition's own, so the 36 mV (3% of 1.2 V) limit is shared out as below.

================================================  =====  =====
Part                                              Share  Drop
================================================  =====  =====
top, feed points to every cell and partition pin  2%     24 mV
partition, supply pins to every cell              1%     12 mV
total per rail                                    3%     36 mV
================================================  =====  =====

11 Budgets
==========

11.1 Latency
------------

The pin-to-sum latency is counted in clock edges, from the edge that captures
the sample in the partition's ``sample_input`` register (edge 0) to the edge
that loads the combined sample in the combiner. The budget below is for
D = 0, fraction 0 and ``TAPS`` = 4. The pipeline itself is specified in the
Antenna partition chapter, section 3.

===========================================================  =====
Stage                                                        Edges
===========================================================  =====
``sample_input`` captures the sample from the die's pin      0
alignment buffer write, read and read register at the macro  3
interpolator group delay (``TAPS``/2 - 1 samples)            1
interpolator partial products, pair sums, sum with rounding  3
rotator partial products, sums, rounding into ``out_data``   3
combiner boundary register, sum register                     2
total                                                        12
===========================================================  =====

The partition loads ``out_data`` at edge 10 + D and the combiner loads the
sum at edge 12 + D, which leaves a margin of 2 against the limit of 14 + D.
The partition's latency is 8 + floor(``TAPS``/2) edges, because each extra
pair of taps adds one sample of group delay while the pair sums still fit in
their stage. The sum is therefore loaded at 11 + D, 12 + D and 13 + D for
``TAPS`` = 2, 4 and 6, and every accepted tap count keeps at least one cycle
in hand.

11.2 Estimation Iteration
-------------------------

One iteration is counted from the cycle in which ``snap_start`` is high to
the cycle in which ``iteration_done`` is high. The engine's schedule with all
four antennas enabled and one accumulation per update is summarized below
from the Estimation Engine chapter, section 3, where each step is given.

==================================================================  ======
Step                                                                Cycles
==================================================================  ======
capture of 256 samples in the partitions and of the sum             260
FFT of the sum into ``u_ref``                                       1,202
per antenna, FFT, accumulation and fit read (4 x 1,596)             6,384
load waits, fit of the last antenna, update and ``iteration_done``  118
total, typical                                                      7,964
==================================================================  ======

The fit's normalization makes the total depend on the data: 7,958 to 7,978
cycles. The limit is 10,240 cycles, a margin of at least 2,262 cycles
(22%). The figures were measured by the engine's unit testbench. The
iteration bound sets the estimator's loop bandwidth and cannot be pipelined
away.

12 Verification
===============

This specification and a bit-true reference model come before the RTL. The
self-checking top-level testbench is written from the specification, not
from the RTL. The partition is tested where it stands in the top
(``dut.u_ant0``), so one testbench serves both levels. Each level has its own
sign-off configuration, ``signoff/fsc_antenna.toml`` and
``signoff/fsc_top.toml``, which include the locked limits.

12.1 Testbench Runs
-------------------

The testbench has the runs listed below. Every run checks the outputs against
the reference model and must end with ``BENCH PASS``.

============  =========================================================================================================
Run           Content
============  =========================================================================================================
workload      four copies of one stream aligned by the base delays, combined-sample output, estimation loop running
symbols       subcarrier and symbol loops from reset, soft symbols against the model and the transmitted bits
packets       1-beat to 9-beat packets, every failing check, failing and good packets back to back, write order
backpressure  ``sym_tready`` random and held low until the FIFO is full, merged report requests
reset_core    core reset alone in mid-traffic, at each beat of a packet and after its trailer
reset_host    host reset alone in the same places
reset_both    both resets together in the same places, each time from a random start state
align         large D right after reset, steps across an integer boundary, both saturation ends, latency at fraction 63
rotator       phase offsets and wrapping corrections, NCO frequency and clear, saturation, antenna enables
loop          identical antennas, a base write during an iteration, one antenna a sample late
phases        back-to-back packets while the host period is stretched, so the clocks pass every phase relation
============  =========================================================================================================

Every reset run applies the reset at its minimum length and makes an access
in the first cycle after the reset ends.

The workload run prints the figures below, which ``signoff`` compares with
the goals of the top's limits. The latency is measured at the symbol link,
and the fixed latency of the output path (Output Path, section 10) is taken
off.

=============================  ================================================================  ==============
Line                           Meaning                                                           Goal
=============================  ================================================================  ==============
``FIGURE throughput_pct N``    100 x combined samples out per cycle, over 8,192 cycles           at least 100
``FIGURE latency_cycles N``    largest pin-to-sum latency of the run, at D = 0                   at most 14
``FIGURE iteration_cycles N``  cycles between two end-of-iteration reports, ``sym_tready`` high  at most 10,240
=============================  ================================================================  ==============

12.2 Own Scripts
----------------

The project's own scripts measure what ``signoff`` does not:

* flat timing across both levels, with the four placed partitions,
* clock skew over flops and insertion delay to flops and SRAMs, flat,
* utilization of each partition and the floorplan and scan rules in CI,
* a scan shift simulation through every chain,
* a short four-state simulation in Icarus in which no control output is
  unknown after reset,
* per-layer R and C correlation, WNS correlation and the per-stage margins.

A check that cannot run fails. A missing tool, file or report section is
never a pass.
