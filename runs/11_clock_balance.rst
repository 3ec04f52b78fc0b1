====================================================
Run 11: clock balance and SRAM drivers in the ECO
====================================================

Run 11 is one ``make signoff`` in the clean clone of run 10, at commit
fe33202 (flow of commit 62dae59), with 12 threads. Every stage up to the top's detailed
route was up to date by its content hash and reused from run 10; the
partition's clock profile, the top's ECO, finish and GDS ran anew, then
``signoff`` in full on both levels and the project's own checks. The top's
sign-off was then run once more on the same layout with ``--record``
(``--out build/signoff/fsc_top-record``) to write its figures into
``signoff.csv``. Figures marked as estimates come from the flow's own
parasitics.

1 What run 10 left open
=======================

* Flat skew over flops, 0.854 ns at the slow corner against 0.7
  (Requirements, Targets). Read from the flat check's table of clock
  sinks (mid arrival, slow): the nine earliest flops were partition flops
  (``u_buffer.fill_count``) at 2.136 ns, 0.31 ns ahead of the partition's
  mean; the rest of the partitions' flops lay between 2.29 and 2.52 ns. The
  top's flops lay between 2.317 and 2.84 ns, and two of them at 2.990 ns.
  Those two sat on ``clkbuf_leaf_253``, a leaf buffer 180 um south of its
  parent ``clkbuf_6_61__f`` and its siblings; the wire to it and the
  buffer took 0.377 ns, against 0.212 ns for its sibling
  ``clkbuf_leaf_265`` (report_checks on run 10's routed top, flow
  extraction). The pending row of run 10 blamed the ECO's far-sink
  buffers; that was wrong, the flops behind those buffers reached
  2.88 ns at the latest (late arrival).
* Interface timing had room to move the partitions' clock later (run 10's
  routed top, flow extraction, view-based): setup from the partitions'
  outputs 1.94 ns and into their inputs 2.94 ns at slow, hold into their
  inputs 0.297 ns and from their outputs 0.162 ns at fast.
* 13 SRAM inputs over their 0.595 ns slew limit. The ECO's driver rule of
  commit dd211d7 left one in a trial: ``u_acc2`` ``B_DIN[15]`` at
  0.654 ns, driven by a drive-1 buffer 13 um from the pin that also drove a
  buffer and two diodes 330 um away.

2 Changes (commit 62dae59)
==========================

* ``flow/fsc_antenna/clock_profile.tcl`` writes, from the routed partition
  and its SPEF at the slow corner, the spread of its flops' arrivals behind
  ``core_clk`` (pin driven at 0.1 ns slew, no driving cell). Run 11's
  tool line::

    [INFO FLW-0082] partition flops 1175: 1.136 to 1.517 ns behind core_clk, mean 1.422

  In run 10's flat check the same flops lay 1.125 to about 1.52 ns behind
  the pin.
* The ECO, on its extraction and before repair: a top flop later than the
  top's earliest by more than 0.55 ns moves to an earlier leaf of the same
  clock within 150 um; where none has room, its leaf buffer takes its input
  from the latest net of the same clock, within 150 um, that switches early
  enough. Then the partition branch gets a trunk buffer at its head, one at
  a time, until the partitions' earliest flops reach the top's earliest::

    [INFO FLW-0188] clkbuf_leaf_253_clock_top_6_clock_regs input moved from clknet_6_61__leaf_clock_top_6_clock_regs
                    to clknet_6_51__leaf_clock_top_6_clock_regs (134 um away): input at 2.740 ns, new driver at 2.357 ns
    [INFO FLW-0183] partition balance 1: top flops 2.312 to 2.792, partition flops 2.147 to 2.543, skew 0.645 ns
    [INFO FLW-0183] partition balance 2: top flops 2.312 to 2.792, partition flops 2.238 to 2.634, skew 0.554 ns
    [INFO FLW-0183] partition balance 3: top flops 2.312 to 2.792, partition flops 2.331 to 2.728, skew 0.480 ns

  A first version chose the nearest early net, which switched 0.71 ns
  ahead and took the two flops to 2.17 ns, ahead of every other top flop; it
  now takes the latest net that is early enough.
* The SRAM driver rule looks at every load of the net: a drive-1 or drive-2
  driver of an SRAM input whose net reaches any load more than 200 um away
  becomes drive 4 (89 in run 11).
* ``flow/fsc_top/load.tcl`` went back to its form of run 10, so that the
  stages before the ECO kept their content hashes.

3 Results
=========

Sign-off (``signoff``, extracted parasitics, 5% OCV):

==============================  =====================  =====================
Figure                          Run 10                 Run 11
==============================  =====================  =====================
fsc_antenna verdict             PASS, 28 checks        PASS, 28 checks
fsc_top checks passed           27 (record, slack      29 (record failed on
                                failed; electrical     run 10's figures);
                                open)                  with ``--record``:
                                                       see section 4
Setup, func, slow               +0.226 ns              +0.099 ns
Setup, shift, slow              +6.68 ns               +6.667 ns
Hold, fast                      +0.030 ns              +0.028 ns
Worst SRAM input slew, slow     1.065 ns (13 over)     0.518 ns (0 over,
                                                       limit 0.595)
Worst SRAM input slew, typ      7 over 0.476 ns        0.304 ns
Clock skew (sign-off's figure)  not kept               0.440 ns
Clock slew                      91 ps                  93 ps
Placed cells (top)              37,677                 37,680
IR drop, top                    0.22%                  0.22%
Power (estimate)                161.3 mW               161.3 mW
==============================  =====================  =====================

The worst setup path is inside the FFT engine's multiplier
(``u_engine.tag_twiddle[15]`` to ``weight_sum[11]``); the worst hold
endpoint is ``u_engine.u_ref.u_macro/A_DIN[19]``.

Own checks (``make signoff``'s own-checks step, flat over both levels on
sign-off's netlists and SPEFs)::

    CHECK clock_skew_slow                      0.440     0.700 PASS
          earliest u_subcarrier_loop.frequency[14]$_DFF_PN0_/CLK 2.316, ..., latest u_engine.ref_rdata[31]$_DFF_P_/CLK 2.757
    CHECK clock_skew_fast                      0.245     0.700 PASS
    CHECK clock_insertion_slow                 2.894     5.100 PASS
    CHECK clock_insertion_fast                 1.361     5.100 PASS
    CHECK flat_setup_func_slow                 0.099     0.000 PASS
    CHECK flat_hold_func_fast                  0.028     0.000 PASS
    CHECK flat_hold_func_slow                  0.049     0.000 PASS
    CHECK flat_setup_shift_slow                6.667     0.000 PASS
    CHECK flat_hold_shift_fast                 0.028     0.000 PASS
    CHECK flat_hold_shift_slow                 0.049     0.000 PASS
    CHECK reset_unknown_outputs                    0         0 PASS
    CHECK fsc_antenna_utilization              51.54 50.00..54.00 PASS

Scan flush: every chain of the partition (4) and of the top (8) passed on
the final netlists, and a cut link failed its chain. The partition's RC
correlation failed as in run 10 (same partition layout; row
``rc_correlation``) and its stage margins passed. The make target therefore
ended with an error, from the correlation check alone.

The skew's cost: setup at the top fell from +0.226 to +0.099 ns, and the
partitions' flops now sit about 0.2 ns behind the top flops' mean at slow
(0.13 ns at fast; the finish stage's clock report).

4 Record run
============

The ``record`` check failed in ``make signoff`` because ``signoff.csv``
held run 10's figures (one item: 3,596 excepted endpoints against 3,594).
The second sign-off of the same layout, with ``--record``, wrote run 11's
figures and passed every check it judged::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fsc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Together with the partition's SIGNOFF PASS in ``make signoff``, both levels
are signed off on run 11's layouts.

Commit 7ceef56, after this run, tidied the ECO's clock balance (one load
count, one record of the buffers fed earlier, no rewiring of a clock
gate's output). ``make -f flow/Makefile top-final`` in the same clone then
ran the ECO again on run 11's routed top: the same tool lines, and a
``6_3_eco.odb`` with the same MD5 sum as run 11's, so the finish stage was
up to date by its hash.

5 Open
======

* ``rc_correlation``: unchanged partition. Commit f5d6034, after this run,
  put the check's fitted values into the partition flow; run 12 built it,
  and it was reverted (``12_partition_rc.rst``).
* ``top_size``: 35,930 synthesised cells against about 17,000.
