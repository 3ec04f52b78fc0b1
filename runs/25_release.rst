=============================================================
Runs 25 to 28: release 1.2 and the hand-off review's findings
=============================================================

Runs 25 to 27 are ``make release`` from clean clones with an empty build
folder and an empty home folder, 12 threads, on one machine. Run 25
(commit be1d718) is release 1.2: the new checks on release 1.1's flow
(findings C-14 and C-16 to C-18 of the Design Review, section 5). Run 26
(commit 49bfc63) added the flow's fixes of C-12, C-13 and C-15 and stopped
in the top's global route. Run 27 (commit e9a5f5b) mended that stop and
reached sign-off, where the top failed. Neither is released, commits
49bfc63 and e9a5f5b are not on main, and their flow, with the fix of
run 27's failure (commit 82c81a8), was kept against main as
``27_flow.patch``, since replaced by ``29_flow.patch`` (run record
``29_release``), which release 1.3 applied (run record ``31_release``). The runs shared the
machine with each other and with stage trials, so wall times are longer
than on an idle machine.

1 Run 25: Release 1.2
=====================

Run 25 rebuilt both levels with content-only stage stamps, the overflow
check on every global route, the clock latency item of the hand-off
read-back and the release guard. Its top netlist and DEF equal run 24's
byte for byte, and every stage summary is the same. Every global route of
both levels read its overflow from the router's own table::

    [INFO FLW-0157] global route placement_trial: overflow 8 (limit 20)
    [INFO FLW-0157] global route first: overflow 0 (limit 0)
    [INFO FLW-0157] global route repaired: overflow 0 (limit 0)
    [INFO FLW-0157] global route last: overflow 0 (limit 0)
    [INFO FLW-0157] global route antennas: overflow 0 (limit 0)

Both levels gave SIGNOFF PASS, every own check passed, both release bars
passed, and the hand-off read-back passed with its two new items
(``clock_latency_slow 2.949:2.949``, ``clock_latency_fast 1.456:1.456``).
The manifest reads "tree clean", and the guard closed the run with
"still at commit be1d718..., clone clean". Its figures equal run 24's
(README, Release 1.2), the own flat check's new latency line among them::

    CHECK clock_insertion_slow                 3.155     5.100 PASS
    CHECK clock_latency_slow                   2.949     5.100 PASS

A second clone at another path, given a copy of run 27's build, reran
only the top's ECO and the stages after it, because the stamps now hash
contents alone.

2 Causes and Fixes Not Released
===============================

The fixes below were built into runs 26 and 27.

2.1 ECO Route (C-12)
--------------------

The routing stage's database reads back into the detailed router without
fault: ``detailed_route`` on run 24's ``6_2_route.odb`` with nothing
changed left 38,651 of 38,671 nets as they were. The ECO's own extraction
breaks it. ``extract_parasitics`` rewrites every wire of the session's
database and drops the router's patches, and with the untouched wires kept
the router stopped on 33 of them, the count of run 8::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3229.04, 1006.24) end=(3228.48, 1006.74), layer Metal2 on net net950

Every signal die pin lies on a track, and every partition pin has a track
through it. The SRAM pins sit at spacings (0.51, 0.85, 1.02 um) that no
0.48 um pitch matches, and the router reads that access back. The ECO now
extracts in a second session, removes only the wires of nets that its
edits touched, and routes the clock trunk's 20 non-default-rule nets whole,
because with their wires kept the router left 7 of them open without a
violation on run 24's top.

2.2 Clock Tree (C-13)
---------------------

On run 24 the 41 latest top flops sat behind twelve leaf buffers fed by
``clknet_6_20__leaf`` and ``clknet_6_21__leaf``. The tree's estimate drew
those nets straight across ``u_acc2`` and ``u_acc1`` (584 and 560 um); the
router took them round the SRAM column's west end (2,000 and 1,784 um), and
the flops moved from 2.69 to 3.04 ns. The tree stage now feeds every load
that its driver reaches only across an SRAM by a chain of ``sg13g2_buf_8``
along the routed path, from higher up the same branch (eight groups, 22
buffers in run 27)::

    [INFO FLW-0135] flat core_clk skew 0.365 ns (top 2.505 to 2.770, partitions 2.406 to 2.620), bound 0.450 ns, insertion 2.909 ns: PASS

The tree's bound is 0.45 ns, which leaves 0.25 ns for what the estimate
misses away from the column (Specification, section 9). The detailed route
checks 0.7 ns on its extraction. The ECO no longer rebalances the clock;
its only clock change is a buffer for sinks over 150 um from their driver,
which repairs clock slew (15 in run 27).

2.3 Electrical Repair (C-15)
----------------------------

Run 24's full route after repair took drive-1 placement buffers through
guides four to six times their pins' span, and nothing repaired slew or
load after it. The global-route stage now repairs slew and load on that
route and on each incremental route until no data pin is over the flow's
limits. In run 26 the antenna diodes then took one repair buffer's net to
0.22 pF, and the stage stopped on its new check::

    [ERROR FLW-0216] 1 data pins over their slew, load or fanout limit after global route

Repair in the same session after the antenna repair stopped with EST-0104
(inconsistent parasitics state), three ways tried. The stage therefore
writes its database after the diodes and ends in a session of its own,
which repaired that net and read 0 data pins over the limits in run 27.

Scan stitching seats each SRAM input driver within 100 um of both chain
neighbours; on run 24's placement 23 of 162 such drivers had a neighbour
over 50 um away, up to 349 um. Run 27::

    [INFO FLW-0231] 164 SRAM input drivers, longest scan hop 79.0 um (u_engine.u_acc0.b_en$_DFF_PN0_ to u_engine.acc_a_rdata\[47\]$_DFF_P_), limit 100.0 um

The ECO repairs at the flow's own limits (1.0 ns, 0.2 pF, fanout 8) with
the antenna diodes taken off their nets for the repair.

2.4 Sign-off of Run 27 (C-20)
-----------------------------

Run 27's partition passed sign-off. Its top failed::

    SIGNOFF FAIL fsc_top (not signed off): 21 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, parasitics, record

Every failure but the record's comes from one netlist fault. Two of the
global-route stage's hold delay cells took the names of nets made before
them, and Yosys stopped on the final netlist::

    ERROR: Cannot add cell `\hold_mend_016514' because a signal with the same name was already created

The extraction read the same two nets' parasitics as partial, as the
routing stage's own extraction had warned (STA-1652, pin
``hold_mend_016514:10`` not found). ``mend_hold`` gives a delay cell and
its net one stem, and ``insert_buffer`` appends a number to each, so a
cell can take an older net's name. Release 1.2 has the same code; its
names do not meet. Run 28 is a trial of the fix, a net stem of its own, on
run 27's placed top (section 5). LVS, DRC, slack, clocks, routing and
electrical passed, at setup +0.675 ns and hold +0.048 ns. The record
check failed on setup (+0.675 ns against the recorded +0.382 ns, 0.174 ns
allowed) and on 3,586 excepted endpoints against 3,594, so a release of
this flow must first record its own layout. The own flat checks could not
read the netlist either, and the run was ended after them by its process
group.

2.5 Metal5 Capacitance (C-19)
-----------------------------

The correlation check was run on the tops of runs 18, 21 and 24, and the
extraction was split over every Metal5 wire. About 85% of the layer's
signal wire runs in the channels between the SRAMs, at 0.195 to
0.198 fF/um, against about 0.169 fF/um in the logic strip. A fit over every
horizontal Metal5 wire gives 0.1017 fF/um plus 0.0878 fF/um for each
occupied neighbouring track, with the same coefficients in each run. From
run 18 to run 24 the neighbour occupancy rose from 0.836 to 0.859, which
explains about 70% of the fit's rise; the router's Metal5 beyond the
global route's booking (762 um in run 18, 1,908 um in run 24) explains
most of the rest. Metal5 over the SRAMs (2% of the layer, at
0.14 to 0.16 fF/um), TopMetal1 above (its cover fell), the partitions and
the estimate's pin wires (0.03% of the layer) were ruled out. Run 17 has
no database left, so its step was not measured.

3 Figures Before and After
==========================

The table below compares run 24 with run 27, which was not released, at
the slow corner. Setup and
hold are each stage's own summary. Flat skew and insertion delay are over
every ``core_clk`` flop of both levels: after the tree on placement
estimates, after the detailed route on its slow extraction before the ECO,
and at sign-off by the own flat check. Run 24's tree and route figures were
read from its databases by the same report.

================================  =================  =================
Figure                            Run 24             Run 27
================================  =================  =================
placement setup                   +0.89 ns           +0.89 ns
tree setup, hold                  +0.66, +0.05 ns    +0.71, +0.04 ns
tree flat skew, insertion         0.289, 2.829 ns    0.365, 2.909 ns
global route setup, hold          +0.32, +0.08 ns    +0.27, +0.08 ns
global route data pins over       45 slew, 29 load   0
the flow's limits
detailed route setup, hold        +0.73, +0.06 ns    +0.51, +0.02 ns
detailed route flat skew,         0.741, 3.191 ns    0.546, 2.979 ns
insertion
ECO nets routed again             38,081 of 38,717   511 of 38,796
ECO nets keeping their wires      21,452             37,616
ECO cells new, resized            252 new, resized   123 new, 121
                                  or moved           resized, 0 moved
ECO wall time                     797 s              385 s
sign-off setup (func, slow)       +0.382 ns          +0.675 ns
sign-off hold (fast)              +0.050 ns          +0.048 ns
sign-off top clock skew           not read           0.453 ns
flat skew at sign-off (slow)      0.627 ns           not read (C-20)
================================  =================  =================

The ECO's 123 new cells are 14 repair buffers, 10 hold buffers, 15 clock
buffers for far sinks, 3 buffers for far loads of SRAM input drivers and
81 boundary diodes. Its repair found 29 slew and 124 capacitance
violations on the extraction. Setup after the detailed route fell from
+0.73 to +0.51 ns, on the butterfly's multiplier (``cosine_magnitude[1]``
to ``weight_sum[13]``); the ECO sizes it back, and the cause was not
traced.

4 Wall Times
============

The wall time of each step is listed below, from ``build/wall_times.txt``
and the stage logs.

=================================  =========  =========  =========
Step                               Run 24     Run 25     Run 27
=================================  =========  =========  =========
Partition flow, synthesis to       582 s      510 s      409 s
views
Top flow, synthesis to GDS         3,166 s    3,205 s    3,044 s
of which placement                 636 s                 571 s
of which clock tree                225 s                 308 s
of which global route              204 s                 237 s
of which detailed route            1,179 s               1,438 s
of which ECO                       797 s                 385 s
Partition sign-off                 346 s      485 s      355 s
Top sign-off                       943 s      1,058 s    928 s
Own checks                         535 s      563 s      ended
Release bars, both levels                     607 s      not run
Hand-off                                      53 s       not run
=================================  =========  =========  =========

5 Not Run or Open
=================

- Release 1.2 does not hold the fixes of C-12, C-13 and C-15, and its
  skew is still reached in the ECO.
- Run 28 reruns run 27's top from the clock tree with the delay cells'
  net stem of their own, on a copy of run 27's build in a second clone at
  another path (10 threads), with the top's sign-off after it. It reused
  the partition and the top's placement unchanged, and reproduced run
  27's stage figures. Its top's sign-off passed 29 checks, LVS, DRC,
  gatesim, equiv, parasitics and power among them, and failed only the
  record, on the same two figures as run 27::

      SIGNOFF FAIL fsc_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

  Its figures: setup +0.675 ns, hold +0.048 ns, top clock skew 0.453 ns,
  160.99 mW (estimate). The own checks were not run on it.
- No metal-only change was tried, either on release 1.2, whose ECO routes
  every net again, or on run 27.
- After the ECO's route, some of its own new buffers stand over the flow's
  1.0 ns and 0.2 pF again (seen on a trial of the ECO on run 24's routed
  top); sign-off's limits are met.
- The tree's estimate still misses the routed arrivals by up to about
  0.2 ns away from the SRAM column, mostly in the gated branches; the
  stage margin of 0.25 ns covers it.
- Clock nets over the flow's 0.2 pF load limit after the global route (39
  in run 27) are left to the tree; sign-off's clock checks pass.
- ``27_flow.patch`` is the flow exactly as runs 27 and 28 ran it, and a
  reading of it before it is applied found three things to mend. The
  global-route stage repairs slew and load in two loops of the same shape,
  one before and one after the antenna diodes, which one procedure could
  serve. ``electrical_violators`` hands the nets over the fanout limit by
  diodes alone to the second loop through a global variable, where its
  return value could carry them. The detailed route scales its extraction
  by 1.12 for the flat skew with its own lines, where ``extract.tcl``
  already writes the slow corner's file. None was changed, so that the
  patch stays what ran.
- The second session of the global-route stage works round EST-0104
  rather than mending it. Which edit of the antenna repair leaves the
  parasitics stale was not traced: a trial on run 24's database, with
  antenna repair, an incremental route and ``global_connect`` before the
  repair, did not stop, but it inserted no diode.
