=====================================================================
Runs 34 and 35: host reset asserted at a host_clk edge, release 1.4
=====================================================================

Run 34 built both levels from an empty build at 12 threads with the RTL
of commit d5613d3, in which the host domain's FIFO controls are cleared by
a copy of the host reset asserted at a ``host_clk`` edge. Its top failed
one own check through a weak buffer that the ECO had added; commit 92b8a19
mends the ECO, and the ECO stage was run again from run 34's routed
database. The top's ``signoff run --record`` then passed every check, and
the record is commit df185a2. Run 35 is ``make release`` at df185a2 in a
clean clone with an empty build folder and an empty home folder, 12
threads.

1 The Change
============

``host_rst_n_sync`` fell at once and cleared the FIFO's write pointer and
the receiver's flops that form its write enable (``rx_valid``,
``discarding``, ``beat_count``) through different reset buffers. A host
reset falling just before a ``host_clk`` edge that stores a beat could
present a half-cleared address with the enable still high and overwrite a
word of the packet that the core side reads on to its trailer through a
host reset. ``reset_control`` now gives ``host_rst_n_clocked``, the output
of the existing ``u_host_reset_own`` synchronizer with a scan-mode bypass to
the pin. It asserts 2 or 3 ``host_clk`` edges after the pin falls and
clears ``config_fifo``'s host side and every register of ``host_rx`` with a
reset except ``host_tready``, which still falls at once (Host Interface,
section 8.1).

The host unit bench wires the units as ``fsc_top`` does and has a case,
``host_reset_skewed``, in which the host reset reaches ``host_rx`` 600 ps
after ``config_fifo``, 300 ps before the edge that stores a beat while the
core side reads an open packet. On the RTL of commit b153c92 every run
fails::

    HOST phase0      FAIL checkpoints 208 estimator writes 865 discarded 12
      bench: 207201 FIFO word 0 of the packet that the core side is reading overwritten
      after_host_reset_skewed: register 0 is 00000000, expected 000000f7

and on commit d5613d3 all six runs pass (``HOST UNIT PASS``). The top
bench, coverage (96.6% of lines, 95.5% of branches) and mutants (93% and
95%, the same three survivors as release 1.3) pass on the new RTL. Top
synthesis counts 37,781 cells against 37,753.

2 Run 34
========

The partition was built alone first (``antenna-final antenna-views``, 12
threads). Its RTL is unchanged, and its sign-off passed against its
record, which is unchanged. ``make signoff`` then built the top. Its
stages read as follows (slow corner, each stage's own summary).

=====================================  ==========================================
Stage                                  Run 34
=====================================  ==========================================
placement setup                        +0.91 ns
tree setup, hold                       +0.78, +0.05 ns
tree flat skew, insertion              0.264, 2.904 ns (bound 0.45 ns)
global route repairs                   44 endpoints under 0.65 ns, then 4
global route setup, hold               +0.67, +0.08 ns
global route data pins over limits     0
detailed route setup, hold             +0.80, +0.00 ns
detailed route flat skew, insertion    0.360, 2.884 ns (bound 0.7 ns)
ECO setup, hold before its edits       +0.51, -0.03 ns
=====================================  ==========================================

The first ECO (run 34a) ended at +0.370 ns at sign-off, 0.30 ns below the
global route, and the own margin check failed::

    CHECK fsc_top_grt_loss                     0.300     0.260 FAIL

Sign-off itself passed but for the record. The worst path ended on
``u_butterfly.data_re_digits[26]`` through ``wire16673``, a
``sg13g2_buf_1`` that the ECO's ``repair_design`` had added 72 um from its
driver (it is not in ``6_2_route.odb``); routed, its net carried 170 fF at
1.07 ns of slew, which took 0.83 ns and raised the flop's setup time to
0.58 ns. The next path stood at +0.70 ns. The nets that ``repair_design``
makes in the ECO have no parasitics (EST-0027: the session's extraction
covers the routed nets only), so it sizes each new buffer for its pins
alone. A don't-use setting on drive 1 and 2 around ``repair_design`` was
tried first and changed nothing (``wire16673`` was again ``sg13g2_buf_1``
and the finish stage read +0.37 ns), since the resizer keeps the buffer
list of its first command. Commit 92b8a19 makes each new drive-1 or
drive-2 buffer of ``repair_design`` drive 4 before the ECO's setup and
hold repair. The ECO stage and everything after it were run again from
run 34's routed database::

    [INFO FLW-0223] 17 new buffers of repair_design made drive 4
    [INFO FLW-0175] 65 drivers of SRAM inputs with loads over 200 um away made drive 4, 3 far load groups buffered
    [INFO FLW-0171] edits: 121 cells new, 92 resized, 0 moved
    [INFO FLW-0170] 403 of 38633 signal nets routed again
    [INFO FLW-0190] routing check 1: 0 markers on 0 nets
    [INFO FLW-0194] 37689 of 38633 signal nets keep the routing stage's wires

The top's record sign-off passed::

    SIGNOFF PASS fsc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The own checks were first run beside that sign-off, which empties its
folder when it starts, so the flat timing and correlation checks read a
mix of run 34a's and run 34's sign-off files, and the margin check stopped
on the missing report (``cannot run``). Those results were discarded, and
the flat, correlation and margin checks were run again on their own once
the sign-off had ended; every own check of both levels then passed::

    CHECK flat_setup_func_slow                 0.704     0.000 PASS
    CHECK flat_hold_func_fast                  0.038     0.000 PASS
    CHECK clock_skew_slow                      0.419     0.700 PASS
    CHECK fsc_top_wns_estimate                 0.038     0.150 PASS
          WNS 0.666 ns on global-route estimates, 0.704 ns extracted (func, slow_1p08V_125C)
    CHECK fsc_top_grt_loss                    -0.034     0.260 PASS

3 Run 35
========

Run 35 rebuilt both levels from an empty build and reproduced run 34: the
top's ``6_3_eco.odb``, ``6_final.v`` and ``6_final.def``, and the
partition's ``6_final.def``, equal run 34's byte for byte. The top's
``4_place.odb`` did not: its last detailed placement mirrored 15,053
cells against run 34's 15,054 (``DPL-0020``), with 1.3 um less wire. The
tree stage places the cells again, and from ``5_cts.odb`` on the two runs'
databases are equal. Both levels gave SIGNOFF PASS, the record included,
every own check of both levels passed, both release bars passed, and the
hand-off read-back passed all 85 items::

    SIGNOFF PASS fsc_antenna: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS fsc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    all own checks passed
    READ fsc_top clock_latency_slow 2.742:2.742 PASS
    READ fsc_top clock_latency_fast 1.278:1.278 PASS
    handoff read-back passed
    release: still at commit df185a2c88d4c1e124e5387de4b3116fb101f80f, clone clean

The manifest reads "tree clean". Its views of both levels (LEF, Liberty,
netlist) have the same MD5 sums as those that ``make handoff`` wrote on
run 34's build. ``make release`` exited 0.

4 Figures Before and After
==========================

The table compares release 1.3 (run 32) and release 1.4 (runs 34 and 35)
at the slow corner. Setup and hold are each stage's own summary. Flat skew
and insertion delay are over every ``core_clk`` flop of both levels: after
the tree on placement estimates, after the detailed route on its slow
extraction before the ECO, and at sign-off by the own flat check.

================================  =================  =================
Figure                            Release 1.3        Release 1.4
================================  =================  =================
top synthesis cells               37,753             37,781
placement setup                   +0.89 ns           +0.91 ns
tree setup, hold                  +0.71, +0.04 ns    +0.78, +0.05 ns
tree flat skew, insertion         0.365, 2.909 ns    0.264, 2.904 ns
global route setup, hold          +0.58, +0.08 ns    +0.67, +0.08 ns
global route data pins over       0                  0
the flow's limits
detailed route setup, hold        +0.69, +0.03 ns    +0.80, +0.00 ns
detailed route flat skew,         0.568, 3.010 ns    0.360, 2.884 ns
insertion
ECO setup before its edits        +0.41 ns           +0.51 ns
ECO nets routed again             431 of 38,760      403 of 38,633
ECO nets keeping their wires      37,627             37,689
ECO cells new, resized            127 new, 91        121 new, 92
                                  resized            resized
ECO SRAM drivers made drive 4     74                 65
sign-off setup (func, slow)       +0.641 ns          +0.704 ns
sign-off hold (fast)              +0.050 ns          +0.038 ns
flat skew at sign-off, slow       0.574 ns           0.419 ns
flat skew at sign-off, fast       0.254 ns           0.215 ns
flat insertion, slow              2.992 ns           2.938 ns
nominal latency, slow and fast    2.793, 1.271 ns    2.742, 1.278 ns
placed cells (top)                39,207             39,044
power (estimate)                  161.0 mW           161.3 mW
IR drop (top)                     0.26%              0.24%
post-route WNS, estimate against  0.070 ns           0.038 ns
extraction
top layer fits, largest error     -2.40% (Metal4     +0.95% (Metal4
                                  resistance)        resistance)
stage losses (placement, tree,    0.249, 0.069,      0.206, 0.076,
global route)                     -0.061 ns          -0.034 ns
================================  =================  =================

Placed cells are the top's standard cells without fillers, SRAMs and
partitions, from ``6_final_cells.txt``. Hold at sign-off is 0.012 ns below
release 1.3's and above the 0 ns target; the ECO's hold repair aims at
0.05 ns on its own extraction.

5 Wall Times
============

The wall time of each step is listed below, from ``build/wall_times.txt``.
Run 34's top ran beside the top bench's mutants (3 threads) and its
sign-off and own checks beside each other, and run 35's own checks beside
a CI run (``.ci/run``, 609 s), so the times are upper bounds.

=================================  =========  =========
Step                               Run 34     Run 35
=================================  =========  =========
Partition flow, synthesis to       built      530 s
views                              alone
Top flow, synthesis to GDS         3,591 s    3,123 s
ECO and finish run again           697 s      not run
Partition sign-off                 418 s      477 s
Top sign-off                       1,373 s    1,309 s
Own checks                         832 s      795 s
Release bars, both levels          not run    846 s
Hand-off                           71 s       92 s
=================================  =========  =========

Run 35 took 120 minutes in all.

6 Not Run or Open
=================

- ``rx_valid`` loads ``host_tvalid & host_tready``, and ``host_tready``
  still falls at once, so a host reset that falls near an edge can leave
  ``rx_valid`` metastable. It has a ``host_clk`` period to settle before
  the FIFO writes its beat, to a free word for which room was kept. No
  simulation shows metastability, and no check covers it.
- For the 2 or 3 ``host_clk`` edges after the pin falls, the host side can
  still store a beat, commit a packet, count a drop and step the published
  pointer and the count request. The core side's host reset, which arrives
  first, blocks release and capture; this rests on the edge counts of Host
  Interface section 8.1 and on the unit bench's cases, and no bench case
  aims at it.
- The ECO's ``repair_design`` still works without parasitics on the nets
  that it makes; the drive-4 floor keeps its buffers from the failure of
  run 34a, and setup repair then sizes them on the same parasitics.
- The ECO writes out the two steps of ``repair_stage`` (``repair.tcl``)
  to put its drive-4 step between them, so their settings stand in two
  files. Folding the step into ``repair.tcl`` changes the stamps of the
  top from the tree on, so it is left for a later release.
- The open items of release 1.3 stay as they were (README, Weaknesses).

7 Run 36: New Buffers Told Apart by the State Before the Edits
==============================================================

A reading of commit 92b8a19 after release 1.4 found that the ECO built a
second list of the cells before ``repair_design`` although the stage
already holds one from before its edits (``before_insts``). The only
cells added between the two are the far clock sinks' buffers, of
``CLOCK_SINK_BUFFER`` (``sg13g2_buf_8``), which the drive-1 and drive-2
test never takes. The commit after d948c89 drops the second list, and the
stage now stops (FLW-0224) if ``CLOCK_SINK_BUFFER`` is drive 1 or 2, as a
run with ``CLOCK_SINK_BUFFER=sg13g2_buf_2`` showed::

    [ERROR FLW-0224] CLOCK_SINK_BUFFER sg13g2_buf_2 would be taken for a buffer of repair_design

Run 36 ran ``top-final`` with it at 12 threads on run 34's build, which
reran the ECO and the stages after it from run 34's routed database in
631 s (``FLW-0223``: 17 buffers, as before). ``6_3_eco.odb``,
``6_final.v`` and ``6_final.def`` equal run 35's byte for byte. Sign-off
and the own checks were not run again, since their inputs are the same
files.
