===================================================================
Runs 29 and 30: the layout fixes signed off, release 1.3 held back
===================================================================

Run 29 built the flow of runs 27 and 28, with their naming fix, at commit
355a0fa on branch ``rel13``, 12 threads. It started from a copy of run
25's build, so the stamps reused the partition and the top's synthesis,
floorplan and grid, and the top was built again from placement. The top's
``signoff run --record`` then passed every check, and its figures were
committed as commit f34260e. Run 30 is ``make release`` at f34260e in a
clean clone with an empty build folder and an empty home folder, 12
threads. Neither commit is on main: one own check, the correlation of the
post-route WNS from estimates, fails on this layout (finding C-21 of the
Design Review, section 5). The flow is kept against main as
``29_flow.patch``, which replaces ``27_flow.patch``. It was written by
``git diff 80b1eca e014037 -- flow scripts doc/specification.rst`` and
applied to main with ``git apply``. Release 1.3 took the same flow onto
main as commits 889f0c1 and d7c2048, with one change for C-21, and the
patch was then removed (run record ``31_release``). Commit e014037 is
355a0fa with the
tree stage's slow-arrival read and round-column path each written once.
Run 29's tree stage, rerun with it at 12 threads, gave a byte-identical
``5_cts.odb``, and the detailed route's flat skew report read the same.

1 Run 29
========

Run 29 reproduced run 27's stage figures exactly. The tree stage balanced
the tree itself and held its flat skew to its bound::

    [INFO FLW-0135] flat core_clk skew 0.365 ns (top 2.505 to 2.770, partitions 2.406 to 2.620), bound 0.450 ns, insertion 2.909 ns: PASS

The global route ended with no data pin over the flow's limits, after one
repair round before the antenna diodes and one after them::

    [INFO FLW-0215] 0 data pins over their slew, load or fanout limit, 39 on clock nets, 9 over the fanout limit by diodes only (6_1_grt_check_electrical.txt)

The detailed route's flat skew, on its own slow extraction before the ECO,
was inside the limit::

    [INFO FLW-0135] flat core_clk skew 0.546 ns (top 2.392 to 2.837, partitions 2.291 to 2.511), bound 0.700 ns, insertion 2.979 ns: PASS

The ECO routed again only the nets that its edits touched::

    [INFO FLW-0171] edits: 123 cells new, 121 resized, 0 moved
    [INFO FLW-0170] 511 of 38796 signal nets routed again
    [INFO FLW-0190] routing check 1: 0 markers on 0 nets
    [INFO FLW-0194] 37616 of 38796 signal nets keep the routing stage's wires

The top's record sign-off passed::

    SIGNOFF PASS fsc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Every own check passed but one::

    CHECK clock_skew_slow                      0.577     0.700 PASS
    CHECK clock_insertion_slow                 3.001     5.100 PASS
    CHECK clock_latency_slow                   2.801     5.100 PASS
    CHECK fsc_top_grt_loss                    -0.405     0.260 PASS
    CHECK fsc_top_wns_estimate                 0.223     0.150 FAIL
          WNS 0.452 ns on global-route estimates, 0.675 ns extracted (func, slow_1p08V_125C)

2 Run 30
========

Run 30 rebuilt both levels from an empty build and reproduced run 29: the
top's netlist and DEF equal run 29's byte for byte, and the partition's
DEF equals release 1.2's. Both levels gave SIGNOFF PASS, the record
included, both release bars passed, and the hand-off read-back passed all
85 items, its clock latency among them::

    SIGNOFF PASS fsc_antenna: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS fsc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    READ fsc_top clock_latency_slow 2.801:2.801 PASS
    READ fsc_top clock_latency_fast 1.274:1.274 PASS

The manifest reads "tree clean", and the guard closed the run with "still
at commit f34260e..., clone clean". The own checks failed on
``fsc_top_wns_estimate`` alone, with run 29's figures, so ``make release``
exited 2 and release 1.3 was not made.

3 Post-route WNS from Estimates (C-21)
======================================

The estimate's worst path is the estimator's step update
(``u_engine.u_estimator.step_shift[2]`` to ``step_phase[12]``), 42 cells
of mostly two- and three-pin nets. It reads 0.452 ns on the global-route
estimate and 0.777 ns extracted, so the estimate is 0.325 ns pessimistic
on it. The data path accounts for 0.295 ns and the launch clock's
uncommon part for the rest. The extracted worst path (``product_im[28]``,
0.675 ns) has long nets, where the estimate agrees.

The same path was pessimistic by 0.405 ns in release 1.2 (run 25: 0.446 ns
estimated, 0.851 ns extracted), but there the multiplier's path was the
worst on both (0.308 ns estimated, 0.382 ns extracted), so the check read
0.073 ns. Run 29's global-route repair and ECO lifted the multiplier's
path, and the estimator's path became the estimate's worst.

The pessimism lies in the estimate of short nets. Over every net of run
29's top, the global-route estimate of wire capacitance against sign-off's
slow extraction is listed below.

===========================  ======  ===========  ===========  ======
Extracted wire capacitance   Nets    Estimated    Extracted    Ratio
===========================  ======  ===========  ===========  ======
under 1 fF                    4,797     7,195 fF     3,270 fF    2.20
1 to 2 fF                     7,384    16,427 fF    10,967 fF    1.50
2 to 4 fF                     8,591    29,790 fF    24,539 fF    1.21
4 to 8 fF                     6,472    40,163 fF    36,758 fF    1.09
8 to 16 fF                    4,634    52,302 fF    52,743 fF    0.99
16 fF and over                6,491   294,122 fF   307,020 fF    0.96
===========================  ======  ===========  ===========  ======

The estimate routes each net between the centres of 7.2 um GCells and adds
a wire from each pin to its GCell's centre. Net ``_16866_`` of the path
joins two pins 7 um apart. Its guides span two GCells with a step into a
third, and the estimate builds 7.2 um of Metal3, 7.2 um of Metal2 and pin
wires of 5.64 and 5.43 um, 3.43 fF against 0.88 fF extracted. The layer
values are fitted to each layer's total, which long nets dominate, so the
fixed excess of short nets stays in the estimate.

The placement estimate, from each net's Steiner tree, reads 0.681 ns on
the same routed netlist, 0.006 ns from the extraction. The check holds
the global-route estimate, on which the global-route stage repairs and
its margin is judged, and it was not changed.

4 Figures Before and After
==========================

The table below compares release 1.2 (run 25, whose layout equals run
24's) with run 29 at the slow corner. Setup and hold are each stage's own
summary. Flat skew and insertion delay are over every ``core_clk`` flop of
both levels: after the tree on placement estimates, after the detailed
route on its slow extraction before the ECO, and at sign-off by the own
flat check.

================================  =================  =================
Figure                            Release 1.2        Run 29
================================  =================  =================
placement setup                   +0.89 ns           +0.89 ns
tree setup, hold                  +0.66, +0.05 ns    +0.71, +0.04 ns
tree flat skew, insertion         0.289, 2.829 ns    0.365, 2.909 ns
global route setup, hold          +0.32, +0.08 ns    +0.27, +0.08 ns
global route data pins over       45 slew, 29 load   0
the flow's limits
longest scan hop at an SRAM       349 um             79 um
input driver
detailed route setup, hold        +0.73, +0.06 ns    +0.51, +0.02 ns
detailed route flat skew,         0.741, 3.191 ns    0.546, 2.979 ns
insertion
ECO nets routed again             38,081 of 38,717   511 of 38,796
ECO nets keeping their wires      21,452             37,616
ECO cells new, resized            252 new, resized   123 new, 121
                                  or moved           resized, 0 moved
ECO limits                        1.5 ns, 0.3 pF,    the flow's own
                                  fanout 1000
sign-off setup (func, slow)       +0.382 ns          +0.675 ns
sign-off hold (fast)              +0.050 ns          +0.048 ns
flat skew at sign-off, slow       0.627 ns           0.577 ns
flat skew at sign-off, fast       0.401 ns           0.253 ns
flat insertion, slow              3.155 ns           3.001 ns
nominal latency, slow and fast    2.949, 1.456 ns    2.801, 1.274 ns
placed cells (top)                39,188             39,235
power (estimate)                  160.7 mW           161.0 mW
IR drop (top)                     0.27%              0.26%
post-route WNS, estimate against  0.073 ns           0.223 ns (fails)
extraction
top Metal5 capacitance against    -2.46%             +0.92%
the fit
================================  =================  =================

The ECO's 123 new cells are 14 repair buffers, 10 hold buffers, 15 clock
buffers for far sinks, 3 buffers for far loads of SRAM input drivers and
81 boundary diodes. The ECO changed clock nets only by the 15 buffers for
far sinks, and the flat skew rose from 0.546 ns before it to 0.577 ns at
sign-off.

Metal5 (C-19) was measured again on run 29's routes: 256,300 um routed at
0.1848 fF/um, of which 70% lies between the SRAMs at 0.1983 fF/um. The
flow's value of 0.1893 fF/um now reads 0.92% high, where run 24 read
2.46% low.

5 Wall Times
============

The wall time of each step is listed below, from ``build/wall_times.txt``
and the stage logs. Run 30 ran beside run 29's own checks and diagnosis
sessions of 2 threads, and took 101 minutes in all.

=================================  =========  =========  =========
Step                               Run 25     Run 29     Run 30
=================================  =========  =========  =========
Partition flow, synthesis to       510 s      reused     404 s
views
Top flow, synthesis to GDS         3,205 s    3,096 s    3,192 s
of which placement                            570 s      609 s
of which clock tree                           340 s      309 s
of which global route                         241 s      242 s
of which detailed route                       1,445 s    1,501 s
of which ECO                                  423 s      421 s
Partition sign-off                 485 s      not run    361 s
Top sign-off                       1,058 s    980 s      961 s
Own checks                         563 s      533 s      546 s
Release bars, both levels          607 s      not run    563 s
Hand-off                           53 s       not run    54 s
=================================  =========  =========  =========

6 Not Run or Open
=================

- C-21 is open. The fixes of C-12, C-13, C-15 and C-20 are therefore not
  released and not on main.
- The placement estimate's agreement (0.006 ns) was measured once, on run
  29's routed netlist. It was not measured on earlier runs.
- No fix of C-21 was tried. The GCell size follows the track pitch, which
  ``global_route`` does not set apart, and the layer values cannot carry a
  fixed excess for each net.
- The nets held over the fanout limit by diodes alone (9) and the clock
  nets over the flow's load limit after the global route (39) are left to
  sign-off's own limits, which pass.
- The ECO still strengthens SRAM input drivers that have a load over
  200 um away (73 made drive 4 and 3 load groups buffered in run 29), a
  repair that belongs to the global-route stage. It is kept because the
  SRAM pins' own slew limit (0.595 ns at slow) is tighter than the flow's,
  and moving it changes the layout.
- The second session of the global-route stage still works round EST-0104
  rather than mending it.
- Of the three review notes on ``27_flow.patch``, two were mended in
  commit 355a0fa. The two repair loops of the global-route stage stay
  apart, since they differ in three steps.
