==================================================================
Runs 18 to 22: main's RTL through the flow, release 1.0, trials
==================================================================

Run 18 is ``make signoff`` from a clean clone of main at commit fb6cddc
with an empty build, 12 threads. It was ended by the end of a working
session in the top's global route. Run 19 is ``make signoff`` again in the
same clone at commit e46057a, which changes only the README, so it reused
run 18's stages up to the top's clock tree by their content hashes. Run 20
is the top's ECO of commits 5485f85 and 6ae4a08, finish and GDS on a copy
of run 19's build, followed by a ``--record`` sign-off of the top.
Run 21 is ``make release`` from a clean clone of main with an empty build.
Every stage of runs 18 to 21 ran with 12 threads. Run 22 holds two trials
of the top's placement repair on run 21's power-grid database, taken
through the tree and the global route and not landed.

1 Runs 18 and 19
================

Run 18 built the partition in 569 s, to the same netlist and layout as run
16 (15,238 synthesised cells, final +1.69 ns on the flow's extraction). The
top's synthesis of main's ``fft_engine.sv`` has 37,753 cells. Run 19 then
took the top to sign-off. The stage figures are listed below (flow
estimates at the slow corner, mode ``func``).

===========================  ==============
Stage                        fsc_top
===========================  ==============
Placement                    +0.79 ns
Clock tree                   +0.66 ns
Global route, before repair  -0.51 ns
Global route, last           +0.26 ns
Detailed route               +0.51 ns
ECO, before its edits        +0.21 ns
Finish, on its extraction    +0.30 ns
===========================  ==============

Placement ended on the Booth rows of the complex multiplier, where repair
with sizing and pin swaps alone stopped::

    final |  0 |  31 |  0 |  0 |  18 |  +0.0% |  0.781 | ... | u_engine.u_butterfly.u_multiplier.k1_high\[25\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.

The partition passed sign-off with its record of run 16. The top failed
three checks::

    FAIL  antenna      0 of 1 items passed, 59 s
            fail nets: 2 nets break an antenna rule: snap_rd_data[34] on Metal2 at hold16434/A
            (ratio 210.69, at most 200.00), snap_rd_data[35] on Metal2 at hold16367/A (ratio 216.96, at most 200.00)
    FAIL  electrical   13 of 19 items passed, 98 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clock_gated__65248__root/X 9 (at most 8)
    FAIL  record       16 of 18 items passed, 0 s
            fail excepted_endpoints: 3582, recorded as 3598 (within 0.02)
            fail setup_slack_ns: 0.30155, recorded as 0.079226 (within 0.174)

The record held run 17's top, so its failure was expected. The ECO could
have mended the other two and did not:

- Both nets run from a partition output (``u_ant1``) to a hold buffer
  100 um north, which the global-route stage's repair had added after the
  stage placed its boundary diodes. Those stand beside the nets' first
  loads, another 100 um beyond. The nearest diode that the
  router's antenna repair added stood 19 um from the buffer, and sign-off
  does not count the partition's driver, whose abstract has no antenna
  values.
- ``clock_gated__65248__root`` drove eight leaf buffers and one antenna
  diode after the detailed route. The ECO's far-sink step took the diode
  for a clock sink 150 um from its driver and gave it a buffer of its own
  (``clock_far_1016698``), a ninth real load. Sign-off counts no diode as
  fanout, but counts that buffer.

Setup, hold, IR drop, DRC, LVS and every other check passed. Every own
check passed except one stage margin::

    CHECK fsc_top_place_setup                  0.790     0.870 FAIL
    CHECK fsc_top_cts_loss                     0.358     0.440 PASS
    CHECK fsc_top_grt_setup                    0.260     0.260 PASS
    CHECK fsc_top_wns_estimate                 0.143     0.150 PASS

Commit 5485f85 puts a diode beside every gate on a partition output net
that has none within 10 um, after the ECO's edits, and skips diodes in the
far-sink step.

2 Run 20
========

Run 20 ran the ECO of commit 5485f85 on run 19's routed database. It added
91 diodes, 18 far-sink clock buffers instead of 19, and the same 7 hold
buffers and 43 resized cells::

    [INFO FLW-0172] 18 clock buffers for sinks over 150 um from their driver
    [INFO FLW-0189] 91 partition boundary diodes beside gates that the edits added
    [INFO DRT-0199]   Number of violations = 0.
    worst slack max 0.33        (6_final_summary.txt, the finish's extraction)

Its first ``--record`` sign-off passed antenna and electrical, but failed
routing on four TopMetal1 spacing markers, although the router's last
count after the ECO's antenna rounds had been 0::

    FAIL  routing      5 of 6 items passed, 280 s
            fail rules/Metal_Spacing/TopMetal1: 4 in .../routing/violations.txt: net11492 and net13201
            at 2982.250 1190.000 um, net11492 and net13201 at 2982.250 1193.290 um, net13201 and
            net13822 at 2982.250 1207.180 um and 1 more

``drt::check_drc`` over the whole ECO database found the same four markers
and no other (42 s at 4 threads). The sign-off was stopped, and commit
6ae4a08 makes the ECO run that check after its antenna rounds, remove the
wires of every net in a marker, route them again and check once more. On
run 20's database one round cleared them::

    [INFO FLW-0190] routing check 1: 4 markers on 3 nets
    [INFO FLW-0190] routing check 2: 0 markers on 0 nets

The ECO of commit 6ae4a08 then ran again on run 19's routed database, and
a ``--record`` sign-off of its top gave SIGNOFF PASS::

    SIGNOFF PASS fsc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

It wrote setup +0.332 ns at slow (func), hold +0.032 ns at fast, 160.7 mW
and 37,753 synthesised cells to the record (commit 7324049).

3 Run 21
========

Run 21 is ``make release`` in a clean clone of main at commit 6ae4a08 with
an empty build folder and an empty home folder. Commit 7324049, which only
adds the top's record of run 20, was pulled into the clone during the
top's detailed route, before the first sign-off began. The flow's inputs
are the same at both commits. The machine also ran run 20's ECO and record
sign-off and one CI run beside it, so its wall times are longer than on an
idle machine.

Every stage figure of both levels equals run 19's up to the ECO, and every
sign-off figure equals run 20's. Sign-off's verdicts inside
``make signoff``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fsc_antenna: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fsc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The release bars of both levels on the same build::

    SIGNOFF PASS fsc_antenna: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS fsc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both reports carry ``"release": true``. The partition's DRC under the
release bars notes that the kit's extra rules were not run, since the
release holds over 10,000 cells.

The top's figures: setup +0.332 ns at slow (func) and +6.690 ns (shift),
hold +0.032 ns at fast, IR drop 0.28% (3.38 mV), 39,134 placed cells,
160.7 mW (estimate, zero-delay activity). The own checks (tool lines,
abridged)::

    CHECK flat_setup_func_slow                 0.332     0.000 PASS
    CHECK flat_hold_func_fast                  0.032     0.000 PASS
    CHECK clock_skew_slow                      0.494     0.700 PASS
    CHECK clock_insertion_slow                 2.982     5.100 PASS
    CHECK reset_unknown_outputs                    0         0 PASS
    CHECK fsc_top_rc_cap_Metal5                -5.06      5.00 FAIL
    CHECK fsc_top_wns_estimate                 0.113     0.150 PASS
    CHECK fsc_top_place_setup                  0.790     0.870 FAIL
    CHECK fsc_top_cts_loss                     0.328     0.440 PASS
    CHECK fsc_top_grt_setup                    0.260     0.260 PASS
    FAILED: own-correlation-fsc_top own-margins-fsc_top

The scan flush of every chain at both levels, the partition's utilization
and every correlation and margin check of the partition passed. The top's
Metal5 capacitance had read -4.02% in run 19 and misses by 0.06% after the
new ECO's route. Its value is left as fitted for release 1.0 (Closure
Report, section 1.3), and both misses stand in the pending list.

``make handoff`` then built both levels' views from the same databases and
read each one back::

    manifest: .../build/handoff/MANIFEST.txt, 32 files, tree clean
    read-back of fsc_antenna passed
    read-back of fsc_top passed
    handoff read-back passed

All 83 read-back items passed. ``make release`` exited 1 because the own
checks failed, as its recipe intends.

4 Run 22
========

Placement repair stops at +0.79 ns with RSZ-0062 (section 1). Two trials
on run 21's power-grid database changed only the placement stage's repair
and ran the tree and the global-route stage unchanged. Placement ran with
4 threads (22a) and 3 threads (22b), the tree and the global route with
12, so the figures are indicative of a 12-thread build, not equal to it.

- 22a: a second ``repair_timing`` after the first legalization, on the
  legalized positions, followed by another legalization. Removing
  ``-skip_last_gasp`` alone left +0.79 ns.
- 22b: as 22a, with the top's Metal5 capacitance at 0.1893 fF/um, the
  mean of the fits of runs 17, 19 and 21 (Closure Report, section 1.3).

The second repair took the Booth rows over the margin::

    final |  0 |  0 |  0 |  0 |  7 |  +0.0% |  0.872 | ... | u_engine.u_butterfly.u_multiplier.k1_high\[...

The stage figures are listed below (flow estimates at the slow corner, mode
``func``).

===========================  ============  ============  ============
Stage                        Run 21        Trial 22a     Trial 22b
===========================  ============  ============  ============
Placement                    +0.79 ns      +0.89 ns      +0.89 ns
Clock tree                   +0.66 ns      +0.66 ns      +0.66 ns
Global route, before repair  -0.51 ns      -0.45 ns      -0.53 ns
Global route, last           +0.26 ns      +0.08 ns      -0.16 ns
===========================  ============  ============  ============

In both trials the global-route stage's repair found no setup path under
its 0.26 ns margin (RSZ-0098), and the stage's last global route of the
whole repaired design then read +0.08 and -0.16 ns. The placement fix
therefore moves the miss to the global route, where the route after repair
shifts the estimate by up to 0.4 ns from one layout to the next. Neither
change was landed. A fix of the top's margins needs that last route to
keep the repaired nets' estimates, for example by an incremental route of
the nets that repair touched.

5 Wall Times
============

The wall time of each step, from ``build/wall_times.txt`` and the stage
logs, is listed below (12 threads).

=================================  =========  =========
Step                               Run 16     Run 21
=================================  =========  =========
Partition flow, synthesis to       373 s      571 s
views
Top synthesis                      22 s       about 30 s
Top floorplan and power grid       6 s        8 s
Top placement                      439 s      179 s
Top clock tree                     179 s      718 s
Top global route                   159 s      247 s
Top detailed route                 750 s      947 s
Top ECO                            --         1,234 s
Top finish and GDS                 --         79 s
Top flow in all                    2,567 s    3,441 s
Partition sign-off                 455 s      388 s
Top sign-off                       stopped    1,022 s
Own checks of both levels          not run    571 s
Release bars, partition            --         175 s
Release bars, top                  --         467 s
Hand-off views and read-back       --         59 s
=================================  =========  =========

Run 16's ECO, finish and GDS took 1,011 s together. Run 21's stage times
come from the databases' write times, and its top stages shared the
machine with run 20's ECO (12 threads) and record sign-off, so its clock
tree, routes and ECO ran slower than on an idle machine. ``make signoff``
took 99.9 minutes and ``make release`` 111.6 minutes in all. Run 20's
record sign-off of the top took 1,127 s.
