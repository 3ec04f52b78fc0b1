=====================================================================
Runs 31 and 32: global-route repair for the estimate, release 1.3
=====================================================================

Run 31 built the flow of run 29 with one change for finding C-21 of the
Design Review, section 5: repair on global-route parasitics now aims at
0.65 ns of setup slack instead of the stage margin of 0.26 ns. It ran at
commit 1ea0231 on branch ``rel14``, 12 threads, from a copy of run 29's
build, so the stamps reused the partition and the top up to the clock
tree, and the top was built again from the global route. The top's
``signoff run --record`` passed every check. The three flow commits were
then put on main's documents as commits 889f0c1, d7c2048 and 4b929e7,
which change no file that the flow reads (``git diff --name-only 1ea0231
4b929e7`` lists the README, three run records, the run table, the design
review, the closure notes and ``29_flow.patch``), and run 31's record was
committed on them as commit 8b86cea. Run 32 is ``make release`` at
8b86cea in a clean clone with an empty build folder and an empty home
folder, 12 threads.

1 The Change (C-21)
===================

The own correlation check of run 29 failed on one figure: the post-route
WNS on global-route estimates read 0.452 ns against 0.675 ns extracted,
0.223 ns apart against the 0.15 ns of the requirements. The estimate
routes each net between the centres of GCells of 7.2 um, which the router
sizes from the track pitch, and adds a wire from each pin to its GCell's
centre, so short nets read about twice their extraction (``29_release.rst``,
section 3). The installed router offers no setting for the GCell size, the
pin wires use the layer values of the route, and those values are held
to each layer's extracted total within 5%, so the estimate of a short net
cannot be made more exact from the flow.

Run 29's databases were read before the change. On the global route's
final database and on the routed netlist, with the flow's layer values,
six of the endpoints under 1.0 ns of slack compare as follows (ns).

==============================================  ======  =======  =========
Endpoint                                        Global  Routed,  Routed,
                                                route   estimate extracted
==============================================  ======  =======  =========
``u_estimator.step_phase[12]`` (step update)    0.49    0.45     0.78
``u_estimator.step_phase[5]`` (step update)     0.50    0.46     0.79
``u_butterfly.u_multiplier.k2_high[25]``        0.27    0.57     0.74
``u_butterfly.data_sum[15]``                    0.29    0.70     0.82
``product_im[28]`` (extracted worst)            0.57    0.74     0.68
``u_butterfly.u_multiplier.k1_low[23]``         0.85    0.84     0.72
==============================================  ======  =======  =========

The estimator's step update, of short nets, reads about 0.33 ns low on
the estimate; the multiplier's paths, of long nets, read up to 0.12 ns
high. Repair on the global route stopped at the stage margin, so the step
update was never lifted, and the ECO, which sizes on extraction towards
0.8 ns, lifted the multiplier's paths. The two WNS figures then came from
different paths.

Global-route repair now aims at the ECO's setup target less the 0.15 ns
of the requirements, 0.8 - 0.15 = 0.65 ns, and never below the stage
margin (``grt_setup_target`` in ``flow/fsc_top/route_common.tcl``; the
ECO's 0.8 ns is the same file's ``eco_setup_target``). On run 29's global
route, 48 endpoints stood under 0.65 ns, and 49 under 0.7 ns, so the
target acts on the same few paths as any target near it. It gives the
paths that the estimate reads low more slack. It makes no net's estimate
more exact.

2 Run 31
========

The clock tree stage was reused from run 29 (flat skew 0.365 ns, bound
0.45 ns, insertion 2.909 ns). The global route's first repair found 49
endpoints under the target and its last 17. Neither reached the target
on every endpoint, and the stage ended at +0.58 ns on the estimate::

    [INFO RSZ-0094] Found 49 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 10 buffers.
    [INFO RSZ-0051] Resized 16 instances: 16 up, 0 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    ...
    [INFO FLW-0215] 0 data pins over their slew, load or fanout limit, 40 on clock nets, 10 over the fanout limit by diodes only (6_1_grt_check_electrical.txt)

The detailed route's flat skew, on its own slow extraction before the
ECO, was inside the limit, and the ECO routed again only the nets that
its edits touched::

    [INFO FLW-0135] flat core_clk skew 0.568 ns (top 2.406 to 2.866, partitions 2.298 to 2.528), bound 0.700 ns, insertion 3.010 ns: PASS
    [INFO FLW-0175] 74 drivers of SRAM inputs with loads over 200 um away made drive 4, 3 far load groups buffered
    [INFO FLW-0171] edits: 127 cells new, 91 resized, 0 moved
    [INFO FLW-0170] 431 of 38760 signal nets routed again
    [INFO FLW-0190] routing check 1: 0 markers on 0 nets
    [INFO FLW-0194] 37627 of 38760 signal nets keep the routing stage's wires

The top's record sign-off and every own check of both levels passed::

    SIGNOFF PASS fsc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    CHECK fsc_top_wns_estimate                 0.070     0.150 PASS
          WNS 0.571 ns on global-route estimates, 0.641 ns extracted (func, slow_1p08V_125C)
    CHECK fsc_top_grt_setup                    0.580     0.260 PASS
    CHECK fsc_top_grt_loss                    -0.061     0.260 PASS

The same endpoints on run 31's routed netlist (ns):

==============================================  ========  =========
Endpoint                                        Estimate  Extracted
==============================================  ========  =========
``u_butterfly.data_sum[15]`` (estimate worst)   0.57      0.71
``u_estimator.step_phase[12]`` (step update)    0.73      1.07
``u_butterfly.u_multiplier.k2_high[25]``        0.71      0.74
``scaled_word[19]`` (extracted worst)           0.87      0.64
``product_im[28]``                              0.92      0.91
==============================================  ========  =========

The check passes, but the estimate of single paths still errs both ways:
0.34 ns low on the step update, and 0.23 ns high on the extracted worst
path (``product_re[27]`` to ``scaled_word[19]``), where the data path
reads 0.18 ns faster on the estimate than extracted, and the clock paths
and their reconvergence credit give the other 0.05 ns.

3 Run 32
========

Run 32 rebuilt both levels from an empty build and reproduced run 31: the
top's netlist and DEF equal run 31's byte for byte, and the partition's
netlist and DEF equal release 1.2's (run 25). Both levels gave SIGNOFF
PASS, the record included, every own check of both levels passed, both
release bars passed, and the hand-off read-back passed all 85 items::

    SIGNOFF PASS fsc_antenna: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS fsc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    all own checks passed
    READ fsc_top clock_latency_slow 2.793:2.793 PASS
    READ fsc_top clock_latency_fast 1.271:1.271 PASS
    handoff read-back passed
    release: still at commit 8b86cea6662d49128103cd048b3f83a44514f474, clone clean

The manifest reads "tree clean". Its LEF, Liberty, netlist and SDC views
have the same MD5 sums as those that ``make handoff`` wrote on run 31's
build at the same commit; the GDS and SPEF files differ, and the top's
slow SPEF differs only in its ``*DATE`` line. ``make release`` exited 0.

4 Figures Before and After
==========================

The table compares release 1.2 (run 25), run 29 and release 1.3 (runs 31
and 32) at the slow corner. Setup and hold are each stage's own summary.
Flat skew and insertion delay are over every ``core_clk`` flop of both
levels: after the tree on placement estimates, after the detailed route
on its slow extraction before the ECO, and at sign-off by the own flat
check.

================================  =================  =================  =================
Figure                            Release 1.2        Run 29             Release 1.3
================================  =================  =================  =================
placement setup                   +0.89 ns           +0.89 ns           +0.89 ns
tree setup, hold                  +0.66, +0.05 ns    +0.71, +0.04 ns    +0.71, +0.04 ns
tree flat skew, insertion         0.289, 2.829 ns    0.365, 2.909 ns    0.365, 2.909 ns
global route setup, hold          +0.32, +0.08 ns    +0.27, +0.08 ns    +0.58, +0.08 ns
global route data pins over       45 slew, 29 load   0                  0
the flow's limits
longest scan hop at an SRAM       349 um             79 um              79 um
input driver
detailed route setup, hold        +0.73, +0.06 ns    +0.51, +0.02 ns    +0.69, +0.03 ns
detailed route flat skew,         0.741, 3.191 ns    0.546, 2.979 ns    0.568, 3.010 ns
insertion
ECO setup before its edits        not kept           +0.22 ns           +0.41 ns
ECO nets routed again             38,081 of 38,717   511 of 38,796      431 of 38,760
ECO nets keeping their wires      21,452             37,616             37,627
ECO cells new, resized            252 new, resized   123 new, 121       127 new, 91
                                  or moved           resized            resized
ECO limits                        1.5 ns, 0.3 pF,    the flow's own     the flow's own
                                  fanout 1000
sign-off setup (func, slow)       +0.382 ns          +0.675 ns          +0.641 ns
sign-off hold (fast)              +0.050 ns          +0.048 ns          +0.050 ns
flat skew at sign-off, slow       0.627 ns           0.577 ns           0.574 ns
flat skew at sign-off, fast       0.401 ns           0.253 ns           0.254 ns
flat insertion, slow              3.155 ns           3.001 ns           2.992 ns
nominal latency, slow and fast    2.949, 1.456 ns    2.801, 1.274 ns    2.793, 1.271 ns
placed cells (top)                39,188             39,235             39,207
power (estimate)                  160.7 mW           161.0 mW           161.0 mW
IR drop (top)                     0.27%              0.26%              0.26%
post-route WNS, estimate against  0.073 ns           0.223 ns (fails)   0.070 ns
extraction
top layer fits, largest error     -2.46% (Metal5)    +3.19% (TopMetal1  -2.40% (Metal4
                                                     resistance)        resistance)
================================  =================  =================  =================

Metal5 (C-19) on release 1.3 carries 254,845 um of routed signal wire at
0.1885 fF/um, 71% of it between the SRAMs at 0.2026 fF/um, and the flow's
0.1893 fF/um reads 0.23% low.

Setup at sign-off is 0.034 ns below run 29's. Both sit far above the
target, and the stage margins hold: the top's losses from placement, tree
and global route to sign-off are 0.249, 0.069 and -0.061 ns against 0.87,
0.44 and 0.26 ns.

5 Wall Times
============

The wall time of each step is listed below, from ``build/wall_times.txt``
and the stage logs' times. Run 31 ran beside short diagnosis sessions of
3 threads; run 32 ran alone but for the documents being written, and took
99 minutes in all.

=================================  =========  ============  =========
Step                               Run 30     Run 31        Run 32
=================================  =========  ============  =========
Partition flow, synthesis to       404 s      reused        435 s
views
Top flow, synthesis to GDS         3,192 s    1,666 s       2,758 s
of which placement                 609 s      reused        628 s
of which clock tree                309 s      reused        320 s
of which global route              242 s      about 240 s   267 s
of which detailed route            1,501 s    about 910 s   1,031 s
of which ECO                       421 s      about 455 s   398 s
Partition sign-off                 361 s      not run       388 s
Top sign-off                       961 s      about 1,230 s 974 s
Own checks                         546 s      about 660 s   623 s
Release bars, both levels          563 s      not run       678 s
Hand-off                           54 s       not run       63 s
=================================  =========  ============  =========

Run 31's stage times are read from its databases' and logs' file times,
to about 10 s.

6 Not Run or Open
=================

- C-21 is met on the WNS, as the requirements state it. The estimate of a
  single path still errs by up to 0.34 ns low and 0.23 ns high, and the
  check would fail again on a layout whose worst paths on the two
  parasitics lie further apart. The flow cannot make the estimate of short
  nets more exact with the installed router.
- The endpoint comparisons of sections 1 and 2 were made with the
  correlation check's own settings on run 29's and run 31's databases.
  They are not part of any check.
- The global-route repair did not reach 0.65 ns on every endpoint
  (RSZ-0062); the stage ended at +0.58 ns.
- The ECO still strengthens SRAM input drivers that have a load over
  200 um away (74 made drive 4 and 3 load groups buffered), a repair that
  belongs to the global-route stage (``29_release.rst``, section 6).
- The second session of the global-route stage still works round EST-0104
  (section 7), and the stage's two electrical repair loops stay apart.

7 EST-0104 Traced
=================

After release 1.3 the stop that sends the global-route stage's last
repair to a session of its own was reproduced and traced. A copy of
``flow/fsc_top/route.tcl`` with trial lines after the antenna check, not
committed, ran the global-route stage on run 32's tree database at 12
threads::

    [ERROR EST-0104] inconsistent parasitics state
    EXP repair_design right after the antenna repair: rc 1: EST-0104
    EXP repair_design after estimate_parasitics -global_routing: rc 1: EST-0104
    EXP repair_design inside an incremental route: rc 1: EST-0104

and in a second trial::

    EXP repair_design after estimates by placement, then global route: rc 0:

The antenna repair connects its diodes outside the estimator's incremental
session, so the nets it touched stay on the estimator's list of invalid
parasitics. Each repair command opens a guard that stops on a non-empty
list (``IncrementalParasiticsGuard`` in OpenROAD's public source). The
global-route estimate does not empty the list in the installed build; the
placement estimate does, and the global-route estimate after it gives the
repair the parasitics it should use. A fresh session starts with an empty
list, which is why the flow's second session works. Replacing that session
by the two estimates changes the stage's steps, so it is left for a later
release, which must sign off again.

8 Run 33: One Procedure for Both Removals
=========================================

A reading of the flow after release 1.3 found ``remove_sram_branch`` in
``flow/fsc_top/clock_trunk.tcl`` to be a copy of ``remove_chain`` with
the prefix ``sram_clock_<label>``. Commit 1dc8324 removes the copy and
calls ``remove_chain``. Run 33 ran ``top-final`` at that commit, 12
threads, on a copy of run 32's build; the stamps reused the partition and
the top to placement, and the top was built again from the tree in about
26 minutes. ``5_cts.odb``, ``6_1_grt.odb``, ``6_final.v`` and
``6_final.def`` equal run 32's byte for byte, and so does the tree's flat
clock report. Sign-off and the own checks were not run again, since their
inputs are the same files.
