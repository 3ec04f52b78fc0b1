==========================================
Runs 9 and 10: top wire RC, routes and ECO
==========================================

Run 9 is the top's flow of commit 1d4ea3a taken to global routing on the
partition of run 7, with trials on its databases. Run 10 is one ``make
signoff`` in a clean clone, which rebuilt both levels from the RTL to GDS,
ran ``signoff`` in full on both and then the project's own checks. Figures
marked as estimates come from the flow's own parasitics.

1 Wire RC of the top
====================

``scripts/rc_correlation.tcl level=fsc_top`` on the routed top of run 8 and
sign-off's slow-corner SPEF of it (capacitance scaled by 1.12) read the
platform's values far off at the top::

    CHECK fsc_top_rc_cap_Metal5     -58.72   5.00 FAIL   flow 0.0857 fF/um, extracted 0.2077 fF/um, 357938 um
    CHECK fsc_top_rc_cap_TopMetal1 -100.00   5.00 FAIL   flow 0.0000 fF/um, extracted 0.1588 fF/um, 40076 um
    CHECK fsc_top_rc_res_Metal2     457.18   5.00 FAIL   flow 2.5352 ohm/um, extracted 0.4550 ohm/um
    CHECK fsc_top_wns_estimate        0.824  0.150 FAIL  WNS -1.187 ns on global-route estimates, -2.011 ns extracted

TopMetal1 had no resistance or capacitance at all, Metal5's capacitance was
59% low, and every layer's resistance 1.4 to 5.6 times high, with vias at 2
ohm against 20. The long nets of the FFT engine run on Metal5 and
TopMetal1, so repair after global routing saw them at well under half their
load. ``flow/fsc_top/set_rc.tcl`` now holds the fitted values (the script's
FIT lines, its clock wire line and the extracted via resistances), sourced
after the platform's.

2 Synthesis
===========

The top now synthesises with ABC's area script, as the partition does:
35,930 cells besides the 11 macros, 7,923 of them buffers that the
floorplan step removes (run 8: 37,062 and 9,766 with the speed script).

3 Global route round the SRAMs
==============================

With the new values the global-route estimate of run 9 (flow of commit
1d4ea3a) read
-5.53 ns before repair, and repair ended at -0.705 ns with 8 endpoints
short; the last global route read -1.17 ns. The nets over 500 um on the
worst paths were routed about 3.7 times their half-perimeter on average, the worst six
times (read from the guides by a throw-away script, not in the
repository), for example a
two-pin net of the multiplier, 188 um apart across ``u_work1``, routed
round the SRAM through the logic column::

    net12453 guides: Metal4 at (2,993, 1,347) -> Metal5 west to x = 2,728
        -> Metal2/Metal3 down the logic column to y = 1,072
        -> Metal3 east to x = 2,995 -> Metal2 up to (2,995, 1,166)

Metal4 is blocked over the SRAMs (run 8) and Metal5 runs east-west, so
TopMetal1 is the only layer that crosses them north-south, and its 15%
capacity adjustment left it at 2.3% use. Without the adjustment, on the
same clock-tree database (the first global route's TopMetal1 use, the
rest after repair):

==============================  ==================  ==================
Figure (estimate)               TopMetal1 at 15%    TopMetal1 at 0%
==============================  ==================  ==================
TopMetal1 use                   2.34%               7.96%
WNS before repair (ns)          -5.53               -2.43
WNS after setup repair (ns)     -0.705              -0.140
WNS on the last global route    -1.17               -0.55
Overflow, last global route     1                   0
==============================  ==================  ==================

The same trial showed hold repair putting a 1.13 ns delay cell on a net
that also fed a clock gate's enable, which then read -1.23 ns: repair does
not time enables as setup endpoints. ``repair.tcl`` now moves such an
enable back onto the delay cell's input net (one in run 10).

4 ECO on the routed top
=======================

``flow/fsc_top/eco.tcl`` now stands in the chain between the detailed route
and ``finish.tcl``. It reads the routed database, extracts it at both of the
flow's corners as sign-off does (``extract.tcl``: the platform's rules, with
capacitance scaled by 1.12 for the slow corner and 0.88 for the fast one,
the ``C_UNIT`` of sign-off's SPEF files), repairs, and routes again. On the
routed top of run 8 that extraction read -2.01 ns setup and -0.04 ns hold,
against sign-off's -2.011 and -0.049 ns; the nominal extraction alone had
read -1.27 ns.

The edits: a buffer for every group of clock sinks more than 150 um from
their driver (run 8's clock slew miss sat on two flops 350 um from a
level-6 buffer), then the repair of the routing stage (slew, load, setup,
hold, the hold cells' delay cells and the gate-enable bypass) and a
sizing-only setup pass to 0.1 ns. Unchanged cells are locked through
legalization.

The route: the detailed router cannot read back its own off-grid access to
macro and die pins (DRT-1010 on run 8), so every signal wire is removed and
the whole design is routed again. Three versions were tried on routed
databases:

=======================================  ==========================================
Version                                  Result
=======================================  ==========================================
Changed nets only, old wires kept        DRT-1010 on 33 nets; with the 2,171 macro
(run 8)                                  and die-pin nets' wires removed too, 426,707
                                         faults
Fresh global route of every net          0 faults; sign-off (first invocation of
(commit 82356f7)                         run 10, stopped before DRC): setup met, hold
                                         -0.0004 ns, 18 SRAM inputs over their slew
                                         limit, one net without full parasitics
Routing stage's guides kept, touched     0 faults; setup -0.01 ns, hold +0.04 ns on
nets' guides renewed (commit 11b4b25)    a fresh extraction of the same database
=======================================  ==========================================

Two traps showed on the way. ``adjust_rc`` leaves its factors in the
session, so a second extraction in the ECO's session read setup -0.74 ns on
a database that a fresh session read at -0.01 ns; ``extract.tcl`` now
refuses a second call. And repair counts the antenna diodes as loads (52
nets over the fanout limit of 8, up to 16 pins) where sign-off does not
(worst fanout 7): the limit is lifted for the ECO's edits, whose buffer
chains had put 1.07 ns on one path. The flow's own limits of 1.0 ns and
0.2 pF are eased there to 1.5 ns and sign-off's 0.3 pF, since the buffers
that the tighter ones called for drove SRAM inputs at up to 1.07 ns after
routing (limit 0.595 ns).

5 Run 10: make signoff in a clean clone
=======================================

The clone was made at commit 1d4ea3a with an empty build folder, and
``make signoff`` started with 6 threads. Before the stages that they change
were reached, the clone was fast-forwarded to commit 3fab707 (before the
top's clock tree) and to 82356f7 (before the ECO), so each stage ran from
the sources of the commit it was stamped with. That first invocation built
the partition, its views and the top to GDS, and was stopped in the top's
DRC once the ECO trial of section 4 had shown the version of 11b4b25. It
had run with HOME unset, which made Magic crash in both levels' LVS
(``magic exited with -11``); its figures are not used.

The second invocation, with 12 threads, HOME set and the clone at 11b4b25
(pending list of 7f9425e), found every stage up to the detailed route up
to date by its content hash, ran the ECO, fill, the final database and the
GDS again, then ``signoff run`` in full on both levels and the own checks.
The ECO changed 55 cells (12 clock buffers for far sinks, 18 repair
buffers, 19 hold buffers, the rest resized), set one gate enable off a hold
cell, and routed to 0 faults. The flow's own extraction of the result, the
same scaling as sign-off's, read +0.23 ns setup and +0.04 ns hold.

Sign-off of the partition::

    SIGNOFF PASS fsc_antenna: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

Sign-off of the top::

    OPEN  electrical   15 of 19 items passed, 75 s
          fail slew/func/slow_1p08V_125C: 13 pins over; worst u_engine.u_work0.u_macro/A_DIN[21] 1.065 ns (at most 0.5952)
          fail slew/func/typ_1p20V_25C: 7 pins over; worst u_engine.u_work0.u_macro/A_DIN[21] 0.6217 ns (at most 0.476)
    FAIL  slack        39 of 40 items passed, 77 s
          fail pending/*: nothing fails under the pending row fsc_top:slack: remove the row
    PASS  lvs          12 of 12 items passed, 474 s
    PASS  rtl          7 of 7 items passed, 572 s
    PASS  drc          3 of 3 items passed, 1196 s
    FAIL  record       12 of 18 items passed, 0 s
          fail setup_slack_ns: 0.22625, recorded as -2.0106 (within 0.174)
          fail synth_cells: 35930, recorded as 37062 (within 741)
    SIGNOFF FAIL fsc_top (not signed off): 27 passed; failed: slack, record; open: electrical

Setup is +0.226 ns at the slow corner in mode func and +6.68 ns in mode
shift; hold is +0.030 ns at the fast corner. The slack check failed only on
the stale pending row, which commit 0c7e6d9 removes, and the record check on
the figures of run 8 in ``runs/signoff.csv``. Other figures: 35,930
synthesised and 37,677 placed cells at the top (86,021 over all levels),
161.3 mW with each partition's 27.18 mW (activity from a run without cell
delays, so glitch power is left out), IR drop 0.22%, clock slew 91 ps at
most, 0 DRC violations.

The 13 SRAM inputs over their slew limit are new with the ECO: the routing
stage had left 3 at up to 0.68 ns. The four worst are driven by drive-1
repeaters that the ECO's ``repair_design`` placed 415 to 457 um from the
pin (``wire18012`` to ``wire18018``), which the reroute then reached at
0.87 to 1.07 ns. They are pending as ``fsc_top:electrical``.

With ``[[inserted]]`` holding the partitions' ``scan_in`` pins low, equiv
and rtl pass at the top, the registers' next states included, so their
three 'tool:' rows are gone. The clock slew check passes with the ECO's
far-sink buffers.

6 Own checks of run 10
======================

::

    CHECK flat_setup_func_slow        0.226   0.000 PASS
    CHECK flat_hold_func_slow         0.044   0.000 PASS
    CHECK clock_skew_slow             0.854   0.700 FAIL
    CHECK clock_insertion_slow        3.139   5.100 PASS
    CHECK flat_hold_func_fast         0.030   0.000 PASS
    CHECK clock_skew_fast             0.479   0.700 PASS
    CHECK clock_insertion_fast        1.519   5.100 PASS
    CHECK flat_setup_shift_slow       6.678   0.000 PASS
    CHECK flat_hold_shift_slow        0.044   0.000 PASS
    CHECK flat_hold_shift_fast        0.030   0.000 PASS
    CHECK fsc_antenna_utilization     51.54  50.00..54.00 PASS
    CHECK reset_unknown_outputs           0       0 PASS

The scan flush passed on the partition's 4 chains and the top's 8 (4,794
top flops and 4 x 1,175 partition flops), and each bench failed with one
scan input tied low, as it must. The shift-mode reset path of run 8 is met:
the SDC now bounds the reset pins by the mode's core period (40 ns in
shift), where the synchronizers are bypassed.

The skew over flops misses at the slow corner. The earliest flops are the
partitions' (``u_ant1`` at 2.136 ns) and the latest two top flops behind the
ECO's far-sink buffers (2.990 ns); the next latest is at 2.816 ns. The
clock tree stage had balanced the partitions' flops to +0.026 ns of the
top flops' mean on placement parasitics; with the partitions' flops now
earliest, that balance did not hold on the extracted layout, which has not
been traced further. Balancing the partition branch on extracted delays in
the ECO, and keeping the far-sink buffers' delay off the latest flops, are
the next steps; neither is made yet (row ``flat_timing``).

``make signoff`` also ran the partition's RC correlation and stage
margins (``own-correlation``, ``own-margins``): the correlation fails as in
``08_correlation.rst`` (row ``rc_correlation``), and the margins pass. The
same script on the top of run 10, given the top's own values
(``scripts/rc_correlation.tcl level=fsc_top wire_rc=flow/fsc_top/set_rc.tcl``,
run by hand), put every layer's capacitance and resistance within 5% of the
extraction except Metal5's capacitance (+12.9%; TopMetal1 now carries the
crossings that Metal5 carried in run 8), and the global-route WNS estimate
0.90 ns below the extracted one (-0.676 against +0.226 ns) on the routed
database, whose guides predate the ECO. With the platform's values the
same estimate is 0.76 ns off and 12 of the 14 checks fail.

7 Second sign-off of the same layout
====================================

With the pending list of commit 0c7e6d9, the top's layout of run 10 was
signed off once more, in full and with ``--record``, which wrote its
figures to ``runs/signoff.csv`` (``signoff run signoff/fsc_top.toml -j 8
--record --out build/signoff/fsc_top-record``)::

    OPEN  electrical   15 of 19 items passed
    PASS  lvs          12 of 12 items passed, 480 s
    PASS  rtl          7 of 7 items passed, 738 s
    PASS  drc          3 of 3 items passed, 1246 s
    SIGNOFF OPEN fsc_top (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, rebuilt, faults, record

Every check that applies passes but electrical: the SRAM input slews are
the one item between the top and SIGNOFF PASS.

8 Open
======

- ``fsc_top:electrical``: the 13 SRAM inputs. Since run 10, the ECO
  (``strengthen_sram_drivers`` in ``eco.tcl``) also makes every drive-1
  or drive-2 driver more than 200 um from the SRAM input that it feeds the
  drive-4 cell of its family (88 on run 10). A trial of that ECO on run
  10's routed database, with 4 threads, routed to 0 faults, and a fresh
  extraction read setup +0.08 ns, hold +0.04 ns and one SRAM input over
  its limit (``u_acc2`` ``B_DIN[15]``, 0.65 ns) where run 10 has 13. It
  has not been through ``make signoff`` or sign-off yet.
- ``flat_timing``: the flat skew of 0.854 ns at the slow corner.
- ``top_size`` and ``rc_correlation``, as before.
