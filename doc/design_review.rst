.. ============================================================================
.. design_review.rst
.. Findings of the architecture reviews and their cover
.. ============================================================================

=========================
Badile-FSC Design Review
=========================

1 Findings
==========

The findings below are faults of the architecture that a concrete failing
case shows, found before design work. Every finding has been fixed in this
specification, and each one names the testbench run or flow run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A 5-beat packet moves the configuration FIFO's Gray write pointer from
       0 (0000) to 5 (0111) in one ``host_clk`` edge. A core edge during the
       change can capture 0100, which decodes to 7, so two unchecked words
       are read as register writes.
     - high
     - The committed pointer is kept in binary, and the Gray pointer steps
       one count per ``host_clk`` cycle towards it. Drop counters cross by
       request and acknowledge.
     - phases, packets, ``signoff`` crossings
   * - DR-2
     - A 9-beat packet fills the 8-word FIFO with unpublished words, the
       trailer never arrives, and the link hangs with nothing counted. A
       verdict two cycles after ``host_tlast`` lets beats of the next packet
       in before the rewind.
     - high
     - Packets have at most 8 beats. The ninth beat rewinds the FIFO, the
       rest is discarded with ``host_tready`` high and one length drop is
       counted. The verdict falls in the trailer's own cycle.
     - packets
   * - DR-3
     - ``core_rst_n`` falls after beat 1 of a six-beat packet. The host side
       keeps accepting, ``host_rx`` completes the CRC, and beats 4 to 6 are
       published with beat 4 decoded as a header. A host reset leaves the
       core's parser in mid-packet.
     - high
     - Either reset is a packet boundary on both sides. After a core reset
       the packet is counted in drop_reset and discarded up to
       ``host_tlast``. After a host reset the core side applies only a
       packet it has started to read. The header is checked in packets of
       every length.
     - reset_core, reset_host, reset_both
   * - DR-4
     - D = 400 is written 30 cycles after reset. For about 370 cycles the
       alignment buffer reads words not written since reset, about half of
       which carry a set valid flag at power-up. After a core reset alone
       they replay samples from before the reset.
     - high
     - A fill counter, cleared by reset and saturating at 511, marks a read
       valid only for a word written since reset.
     - align, four-state reset simulation
   * - DR-5
     - A host write of D = 300 during an iteration begun at D = 120 is undone
       by the estimator or gets a stale correction. A step from 100 + 63/64
       to 101 written as two registers runs one sample at 101 + 63/64. A step
       of -1 from D = 0 wraps to 511 and puts both SRAM ports on one address.
     - medium
     - Base values and corrections are separate registers summed in the
       partition, and a base write clears the correction. Delay and fraction
       form one 15-bit register applied in step with the sample, saturated
       at 0 and 509 + 63/64.
     - align, loop
   * - DR-6
     - A shift common to all antennas is invisible against the sum. With the
       capture windows 2 samples apart and a gain of 1/4, every D moves
       0.5 sample per iteration and reaches 0 from 200 after 400 iterations,
       moving the pin-to-sum latency by 200 cycles.
     - high
     - The mean over the enabled antennas is removed before the corrections
       are written (see R2-2), and the offset between the capture windows is
       specified exactly.
     - loop
   * - DR-7
     - The accumulators add one cross-spectrum per iteration, so the loop
       integrates twice. One antenna 1 sample off at gain 1 swings to -0.67
       and +0.50 and is still at -0.16 after 60 iterations. A 16-bit word
       wraps after 16 iterations.
     - medium
     - The first accumulation after an update writes without reading. The
       scaling and saturation of every spectrum word are specified.
     - loop
   * - DR-8
     - Registering the sample link in the top puts 13 cycles on the
       pin-to-sum path at ``TAPS`` = 4 and 15 at ``TAPS`` = 6, over the limit
       of 14 for an accepted tap count.
     - medium
     - The sample link passes the top's west channel unregistered, which
       gives 12 cycles at ``TAPS`` = 4 and 13 at ``TAPS`` = 6.
     - workload (``latency_cycles``)
   * - DR-9
     - A clock pin at mid-height of the west edge (y = 189 um) lies in the
       512x32 SRAM's span of y = 158 to 378 um, which blocks Metal1 to Metal4.
     - low
     - Sample pins lie below y = 150 um. Clock and reset pins are on the
       south edge at mid-length.
     - partition placement, CI floorplan check
   * - DR-10
     - The far corner lies 5 mm from the clock pin. At 200 um a stage,
       25 stages of ``sg13g2_buf_8`` take 4.0 ns, and the leaf levels and a
       clock gate add 1.1 ns, which reaches the 5.1 ns limit. A partition
       tree started at its west end adds 3 ns.
     - high
     - A scripted trunk of ``sg13g2_buf_16`` every 600 to 700 um, the tree
       builder only below its taps, and the partition's clock pin at
       mid-length with a spine.
     - first clock trees
   * - DR-11
     - SRAM input hold is 0.85 to 1.0 ns at the slow corner against a flop's
       0.3 to 0.4 ns clock-to-output. About 750 SRAM input pins miss hold by
       0.6 to 0.7 ns (0.2 ns at the fast corner).
     - medium
     - Every SRAM clock pin is fed 0.7 ns early. Skew is counted over flops,
       insertion delay over flops and SRAMs.
     - first clock trees, ``signoff`` hold
   * - DR-12
     - The top's budget held no tie, hold, tree or repair cells. One tie
       cell for each of 1,430 tied SRAM pins, about 420 hold cells and 7% for
       tree and repair bring the top to about 20,000 cells against 17,000.
     - medium
     - SRAM tie-offs share tie cells up to a fanout of 8, and both cell
       budgets carry a line for these cells.
     - partition placement, top placement
   * - DR-13
     - The ``u_work0`` and ``u_work1`` pair faces 744 signal pins into one
       70 x 703 um channel. Its registers, tie and hold cells need
       14,100 um\ :sup:`2` in the 30 um of rows left after halos, a density
       of 67%.
     - medium
     - The channels that face SRAM pins are 120 um wide.
     - top placement

2 Second Review
===============

The corrected architecture was checked again against concrete cases, and
the three cases below were found and fixed.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - ``core_rst_n`` falls while the host side samples the core's Gray read
       pointer. The pointer clears asynchronously at an arbitrary point of a
       ``host_clk`` period, so a running host flop can capture a value more
       than one count off, and the FIFO shows free words that it does not
       have.
     - high
     - Each domain sees the other's reset only through ``sync_2ff``, with
       both edges synchronized, as a synchronous clear. Registers that cross
       are cleared synchronously, and only after the other side has stopped
       using them.
     - reset_core, reset_host, reset_both, ``signoff`` crossings
   * - R2-2
     - Antenna 0 holds a correction of +2 samples and the others -2/3 each.
       A host write of antenna 0's base clears its correction, and the
       remaining mean of -0.5 sample is never removed, because only the new
       estimates are centred. The sum keeps a common delay for good.
     - high
     - At each update the mean of the enabled antennas' resulting
       corrections (stored plus new) is removed. An antenna whose new
       estimate is discarded takes part with its stored correction.
     - loop
   * - R2-3
     - The decoder holds ``sym_tready`` low for longer than eight beats. The
       output FIFO fills, and nothing states whether the datapath stalls,
       which it cannot at one sample a cycle, or the estimator waits for a
       report slot.
     - medium
     - A data beat that finds the FIFO full is dropped whole and counted in
       lost_beats. A lost-beats report is sent before data resumes. Report
       requests merge, and the estimator never waits.
     - backpressure

3 Results of the First Full Pass
================================

The findings whose cover is the first clock trees and routing were judged
on run 8 (``runs/index.rst``), the top's first routed layout, and again on
run 10, one ``make signoff`` that rebuilt both levels, and run 11, which
took run 10's routed top through a new ECO. The table gives the result of
each one on run 10 where it ran, or on run 11 where it says so, with
sign-off's and the flat timing's figures.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Id
     - Result
     - Status
   * - DR-9
     - The partition's clock and reset pins are on its south edge at
       mid-length and its sample pins below y = 150 um (floorplan check in
       CI). At the top, those pins became reachable only once the
       partition's abstract no longer blocked the 0.63 um of grid beyond its
       edge; the top then routed to every partition pin.
     - met
   * - DR-10
     - The trunk of ``sg13g2_buf_16`` is built by script, 18 buffers and 5
       more that balance the partitions, and the tree builder works only
       below the top's tap. Flat over both levels in run 10, insertion to
       every flop and SRAM was 3.14 ns at most at the slow corner (limit
       5.1), but the skew over flops was 0.854 ns (limit 0.7): nine
       partition flops arrived at 2.136 ns, and two top flops, behind a
       leaf buffer 180 um from its parent, at 2.990 ns. The ECO now
       balances the tree on extracted parasitics (one leaf buffer fed from
       an earlier net, three trunk buffers ahead of the partition branch).
       Run 11: skew 0.440 ns at slow and 0.245 ns at fast, insertion
       2.89 ns at slow.
     - met (run 11)
   * - DR-11
     - Every SRAM clock pin is fed ahead of the top's flops, by 0.76 to
       0.90 ns at the slow corner and 0.35 to 0.41 ns at the fast corner
       (flow estimate after the tree, run 10). Hold is met at sign-off at
       both levels in run 10 (top +0.030 ns, partition +0.042 ns), the
       SRAM inputs included.
     - met
   * - DR-12
     - The top holds 37,680 placed cells in run 11 (37,677 in run 10; 35,930 synthesised
       with ABC's area script, 37,062 with its speed script in run 8)
       against about 20,000 budgeted, because the FFT engine is about twice
       its planned size. The plan was an estimate made before the RTL, and
       the Specification, section 5, now gives the measured synthesis per
       unit (finding C-6).
     - plan corrected
   * - DR-13
     - The work banks' channel is 170 um. Its first detailed route stalled
       at about 720 faults over ``u_work1``, where signals took the gaps
       between the SRAM's Metal4 supply pins for free tracks. With Metal4
       blocked over every SRAM the top routed with no fault.
     - met

4 Closure
=========

The findings below were raised on the design as it stood after run 11, when
both levels had given SIGNOFF PASS but ``make signoff`` still exited 1. Each
names its fix and the run that covers it. Run 17 is ``make signoff`` on run
16's clean build with a new ECO (run record ``15_closure_signoff``). Run 21
is ``make release`` from a clean clone with an empty build, and findings
C-8 to C-10 were raised by run 19, its forerunner on the same sources (run
record ``18_release``). Run 24 is ``make release`` from a clean clone with
an empty build, whose ``make signoff`` passed every check of both levels;
C-11 was raised by run 23, its forerunner (run record ``23_closure``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - The correlation and margin scripts ran on the partition only, so the
       top's correlation figures came from runs by hand and its stage
       margins were never checked.
     - major
     - ``make signoff`` runs both scripts on both levels, each in a target
       of its own.
     - run 21, own checks (met)
   * - C-2
     - The top closed placement at +0.12 ns and the clock tree at +0.02 ns
       against margins of 0.87 and 0.44 ns, and its last global route read
       -0.55 ns against 0.26 ns. On a changed partition (run 12) the binding
       multiplier path failed sign-off at -0.407 ns.
     - major
     - Repair aims at each stage's margin. In the FFT butterfly the twiddle
       lookup is registered a cycle early, the bank differences and halved
       sums are formed ahead of the bank select, and the multiplier sums its
       rows and halves in carry-save rows ahead of one adder.
       ``sym_tready`` only enables the output register. The ECO sizes setup
       to 0.8 ns to spare before its route. Placement repairs twice, each
       time on legalized positions, and the global-route stage repairs
       again on its last route (C-11). Run 21: placement +0.79 ns, tree
       +0.66 ns, global route +0.26 ns, sign-off +0.332 ns. Run 24:
       placement +0.89 ns, tree +0.66 ns, global route +0.32 ns, sign-off
       +0.382 ns, every loss inside its margin.
     - run 24, margin script (met)
   * - C-3
     - The global-route estimate carried 31% more wire capacitance than the
       extraction at the partition (run 12), and the top's estimate read
       0.78 ns worse than sign-off, with the cause untraced.
     - major
     - The estimate adds a Metal2 wire from every pin to its GCell's centre
       on top of a route that already matches the routed length. Each
       level's layer values are per um of the length that the estimate
       books, and the check compares the flow's value times that length
       with the extraction, and the total wire capacitance too.
     - run 24, correlation script (met: every layer of both levels within
       2.5%; the top's Metal5 capacitance, -5.06% in run 21, is the mean
       of three fits and reads -2.46%)
   * - C-4
     - In run 12 a drive-1 buffer on the binding path carried 0.254 pF after
       the last global route, over the flow's 0.2 pF limit, and its launch
       clock arrived 0.53 ns after its capture clock.
     - minor
     - A repair of slew and load after the stage's last route stopped the
       stage (EST-0104) and was taken out. In run 16 a drive-1 buffer on
       0.306 pF and 103 pins over the flow's limits remained after that
       route, and in run 21 pins on the Booth rows stood at up to 2.2 ns of
       slew after it, and in run 24 at up to 2.26 ns. The ECO repairs them
       on extracted parasitics, and sign-off's electrical checks pass. In
       run 23 one SRAM input still stood over its limit at sign-off
       (0.856 ns against 0.595 ns), driven by a scan flop without a
       drive-4 cell; the ECO now buffers such a driver's far loads.
     - run 24, global-route stage report (open), sign-off ``electrical``
       (met)
   * - C-5
     - The README said that both levels were signed off while
       ``make signoff`` exited 1.
     - minor
     - The README states sign-off only from one ``make signoff`` with
       SIGNOFF PASS at every level and every own check passing, and says
       that the design is not signed off.
     - README (met)
   * - C-6
     - The top synthesises to 35,930 cells against the 17,000 planned.
     - minor
     - The unit table of the Specification, section 5, is corrected from
       the measured synthesis per unit, with the reasons. DR-12 is closed as
       plan corrected and the pending row ``top_size`` dropped.
     - Specification, section 5 (met)
   * - C-7
     - Run records gave no wall times.
     - minor
     - ``make signoff`` writes the wall time of each step to
       ``build/wall_times.txt``, and the run records give them.
     - runs 16, 17 and 21 (met)
   * - C-8
     - In run 19 two hold buffers on partition outputs
       (``snap_rd_data[34]`` and ``[35]``) broke the Metal2 antenna ratio
       in sign-off (211 and 217, at most 200). The global-route stage's
       repair had put them there after the stage's boundary diodes, which
       stood beside the nets' first loads, 100 um away.
     - major
     - After its edits the ECO puts a diode beside every gate on a
       partition output net that has none within 10 um (91 in run 21).
     - run 21, sign-off ``antenna`` (met)
   * - C-9
     - In run 19 the ECO's far-sink step took an antenna diode on a gated
       clock tree's root net for a clock sink and gave it a buffer, a
       ninth load on that root (at most 8 in sign-off).
     - major
     - The step skips diodes.
     - run 21, sign-off ``electrical`` (met)
   * - C-10
     - In run 20 the ECO's router counted no violation after its antenna
       rounds, but ``check_drc`` and sign-off found four TopMetal1 spacing
       markers between three of the nets that it had routed again.
     - major
     - The ECO runs ``check_drc`` after its antenna rounds, routes every
       net of a marker again and stops with an error if markers remain
       after three rounds.
     - run 21, sign-off ``routing`` (met)
   * - C-11
     - The global-route stage's last full route of the repaired design
       moved setup by up to 0.4 ns from what its repair had met (trials
       22a and 22b: +0.08 and -0.16 ns against a margin of 0.26 ns) and
       left hold at -0.39 ns (run 21). Keeping repair's own routes in its
       place crowded TopMetal1 at the SRAM column (350 to 374 nets with
       TopMetal1 guides against 252), and the detailed route stood at 460
       to 630 violations from its fifth iteration on (run 23, first and
       second attempts).
     - major
     - The stage routes the repaired design in full as before, then
       repairs setup by sizing and pin swaps and hold by delay cells on
       that route, and routes only the nets that this repair and the
       legalization touched. Antenna repair at the stage places diodes
       only: its jumpers lift Metal5 wires to TopMetal1. Run 24: global
       route +0.32 ns, hold +0.08 ns, 259 nets with TopMetal1 guides.
     - run 24, margin script (met)

5 Hand-off Review
=================

The findings below were raised on release 1.1 (run 24) as a receiving
team reads a block at hand-off. Run 25 is ``make release`` of release 1.2
from a clean clone with an empty build at commit be1d718, and it holds the
fixes of C-14 and C-16 to C-18 on release 1.1's flow, whose layout it
gave byte for byte. The fixes of C-12, C-13 and C-15 change the layout.
They were built into runs 26 and 27, which did not pass (run record
``25_release``), and run 27 raised C-20. Run 29 built all four fixes at
commit 355a0fa and passed the top's sign-off, but one own check failed on
its layout (C-21; run record ``29_release``). Run 31 added the fix of
C-21, and run 32 is ``make release`` of release 1.3 at commit 8b86cea,
which holds the fixes of C-12, C-13, C-15, C-20 and C-21 (run record
``31_release``). C-22 was raised on release 1.4's merged layout, and run
41 is ``make release`` of release 1.5 at commit 6cad330, which holds its
fix (run record ``37_antenna``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-12
     - The top's ECO removed every signal wire (38,081 in run 24) and
       routed the design again, so the detailed route that the routing
       stage had checked was thrown away and no metal-only change could
       be made on the released layout. With the wires kept, the router
       stopped on DRT-1010 (non-orthogonal wire) on 33 nets at SRAM,
       partition and die pins.
     - major
     - The cause is the ECO's own extraction, which rewrites every wire of
       its session's database and drops the router's patches, not the
       track grid or the pin placement. The ECO extracts its input in a
       second session, removes only the wires of the nets that its edits
       touched and of the clock trunk's 20 non-default-rule nets, and
       logs both counts.
     - run 32, release 1.3: 431 of 38,760 nets routed again, 37,627 kept
       their wires, 0 routing markers, SIGNOFF PASS (met)
   * - C-13
     - The flat skew over ``core_clk`` flops was reached only in the ECO,
       which moved top flops to earlier leaves and delayed the partition
       branch. On run 24's routed top it read 0.741 ns before the ECO,
       with 41 flops behind the engine's accumulator leaves at up to
       3.04 ns, against 2.69 ns on the tree's estimate.
     - major
     - Two level-6 clock nets crossed ``u_acc2`` and ``u_acc1`` on the
       tree's estimate and were routed round the SRAM column's west end,
       2,000 and 1,784 um for 584 and 560 um. The tree stage feeds such
       loads by a chain along the routed path, checks the flat skew on
       its estimate against 0.45 ns (0.7 ns less a stage margin of
       0.25 ns), and the detailed route checks it on extraction against
       0.7 ns. The ECO changes clock nets only to repair clock slew.
     - run 32, release 1.3: flat skew 0.365 ns after the tree, 0.568 ns
       after the detailed route, 0.574 ns at sign-off (met)
   * - C-14
     - The global route's overflow check read the congestion report and
       counted a missing report as no overflow, and allowed 20. In runs
       23 and 24 the router wrote no report after the route that follows
       repair or after the incremental route.
     - major
     - Every global route of both levels reads its total from the
       router's final congestion table and stops on a missing table or
       an unreadable total line (FLW-0161, FLW-0162), and on any overflow
       before detailed routing (FLW-0163). The placement's trial route,
       which no detailed route reads, keeps a limit of 20.
       ``tests/flow/overflow.tcl`` shows the check failing.
     - run 25, every global route of both levels read 0 (met)
   * - C-15
     - Pins stood at up to 2.26 ns of slew after the last global route
       (C-4), an SRAM input was over its slew limit because the scan
       chain hopped 228 um from the flop that drives it, and the ECO
       eased the flow's limits to 1.5 ns, 0.3 pF and a fanout of 1000.
     - major
     - The global-route stage repairs slew and load on its last route and
       again after the antenna diodes, and stops on any data pin over the
       flow's limits. Scan stitching seats every SRAM input driver within
       100 um of both chain neighbours. The ECO repairs at the flow's own
       limits with the antenna diodes taken off their nets.
     - run 32, release 1.3: 0 data pins over the limits after the global
       route, longest hop 79 um, 127 ECO cells new and 91 resized (met)
   * - C-16
     - The top's Liberty view gave a largest ``core_clk`` latency of
       3.031 ns at slow, 0.12 ns below the flat check's 3.155 ns.
     - minor
     - The view's 3.031 ns is the falling edge, which clocks no register,
       and its arcs are nominal latencies from an ideal edge at the pin.
       The flat check's 3.155 ns carries the 5% late derate and the
       SDC's driving cell. The flat check now also gives the nominal
       latency from an ideal edge, and the hand-off read-back holds the
       view's rising-edge latency to it within 0.02 ns (Integration
       Notes, section 3).
     - run 25, hand-off read-back 2.949 ns against 2.949 ns at slow,
       1.456 against 1.456 at fast (met)
   * - C-17
     - The stage stamps hashed their inputs' paths, so a checkout at
       another path rebuilt every stage.
     - minor
     - Stamps hash contents only, in the order given, and the
       partition's views, its clock profile and the top's GDS merge
       depend on stamps instead of dates.
     - run 25 and its second clone, which reused every stage up to the
       top's ECO (met)
   * - C-18
     - The release of run 24 took in two commits while it ran, its parent
       ``make release`` was ended by a ``pkill -f`` whose pattern matched
       its own shell, and its manifest read "tree dirty" from the run's
       logs in the clone's root.
     - major
     - ``make release`` logs to ``build/logs/release.log`` and fails when
       the clone has changes at its start, or has moved or changed at its
       end. Processes are ended by their id only.
     - run 25, manifest "tree clean" (met)
   * - C-19
     - The top's Metal5 capacitance fit rose from 0.1834 to 0.1941 fF/um
       over runs 17 to 24 for a cause not traced.
     - minor
     - About 85% of the layer's signal wire runs between the SRAMs, where
       the neighbouring tracks fill as the layouts crowd. A fit over every
       Metal5 wire of runs 18, 21 and 24 gives 0.1017 fF/um plus
       0.0878 fF/um for each occupied neighbouring track, and the rise in
       occupancy (0.836 to 0.859) explains about 70% of the fit's rise
       from run 18 to run 24, the router's Metal5 beyond the global
       route's booking most of the rest. The correlation check prints
       each layer's C per um by region.
     - runs 18, 21 and 24, correlation script (cause traced; the fit stays
       within 5%)
   * - C-20
     - Two of run 27's hold delay cells took the names of nets made before
       them (``hold_mend_016514``, ``hold_mend_016515``). Yosys could not
       read the final netlist, so gatesim, equiv, rtl, structure,
       crossings, power and ir failed, and the extraction read the two
       nets' parasitics as partial.
     - major
     - ``mend_hold`` gave each delay cell and its net one stem, and
       ``insert_buffer`` appends a number to each. The net now takes a stem
       of its own (``hold_mend_net_``).
     - run 32, release 1.3: SIGNOFF PASS with the new names (met)
   * - C-21
     - With the fixes of C-12, C-13 and C-15, the post-route WNS on
       global-route estimates read 0.452 ns against 0.675 ns extracted
       (run 29), 0.223 ns apart where the target allows 0.15 ns. The
       estimate is 0.325 ns pessimistic on the estimator's step update,
       42 cells of short nets, which became the estimate's worst path
       once the multiplier's path was lifted. Release 1.2 holds the same
       path 0.405 ns pessimistic, behind a worst path that agrees.
     - major
     - The estimate routes between the centres of 7.2 um GCells and adds
       a wire from each pin to its GCell's centre, so nets under 2 fF
       extracted read 1.5 to 2.2 times their extraction. The router has
       no setting for the GCell size, and the layer values, held to each
       layer's total within 5%, cannot remove a fixed excess for each
       net. Repair on global-route parasitics therefore aims at the ECO's
       0.8 ns less the 0.15 ns of the target, 0.65 ns, so that the paths
       that the estimate reads low carry more slack. Single paths still
       read up to 0.34 ns low and 0.23 ns high.
     - run 32, release 1.3: 0.571 ns on estimates against 0.641 ns
       extracted, 0.070 ns apart (met on the WNS; single paths listed)
   * - C-22
     - On release 1.4's merged GDS, with the metal and gates inside the
       SRAMs counted and a driver or diode counted only from the metal
       layer that joins it to the gate, two SRAM address inputs of the
       work banks read 262 on Metal4 and 242 on Metal5, and a buffer on a
       net of two SRAM address inputs 254 on Metal4 (the kit's cumulative
       limit is 200). Two more SRAM inputs read 209 and 215.
       ``check_antennas`` and sign-off passed, since they see neither
       the SRAMs' inner wires nor the layer at which a driver joins.
     - major
     - The routing stage gives each SRAM or partition input on a shared
       tie net a tie cell of its own at its pin, then a diode to every
       other block input, to every gate that a block output drives and
       to every other gate on a block input's data net. The ECO adds
       them again where its edits left a pin without one. A new own check
       runs the kit's antenna rules with that strict counting on the top's
       merged GDS and fails on any marker.
     - run 41, release 1.5: own antenna check, no marker (met)
