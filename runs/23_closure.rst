==============================================================
Runs 23 and 24: the top's stage margins and Metal5 value closed
==============================================================

Run 23 is ``make signoff`` from a clean clone of main with an empty build
folder and an empty home folder, started at commit 3faadfb, 12 threads.
Its top was built three times, each time from the stage that the next
commit changed, and its layout was recorded by a ``--record`` sign-off
(commit 9f92af8). Run 24 is ``make release`` from another clean clone with
an empty build, which reproduced that record. Every stage of both runs ran
with 12 threads, on one machine, side by side in part, so their wall times
are longer than on an idle machine.

The flow changes against release 1.0 are:

- Placement repairs setup twice, each time on legalized positions (trial
  22a in the Run Record of runs 18 to 22, section 4).
- The top's Metal5 capacitance is 0.1893 fF/um, the mean of the fits of
  runs 17, 19 and 21 (Closure Report, section 1.3).
- The global-route stage repairs once more on its last route, by sizing,
  pin swaps and delay cells, and routes only the nets that this repair and
  the legalization touched. Its antenna repair places diodes only (design
  review, finding C-11).
- The ECO buffers the far loads of a weak SRAM input driver that has no
  drive-4 cell.

1 Run 23
========

1.1 First and second attempts: repair's routes kept
---------------------------------------------------

Commit 3faadfb replaced the global-route stage's two full routes of the
repaired design by incremental routes: repair reroutes the nets that it
changes, the legalization's nets followed by ``global_route
-end_incremental``, and the antenna repair rerouted its own. On the tree
databases of run 21 and trials 22a and 22b, run with 4 threads from a
scratch copy, the stage then ended at +0.26 ns setup and +0.08 ns hold in
each case, with no pin over the flow's slew limit (40 to 42 pins over its
load or fanout limits, all on clock nets but one or two).

Run 23's placement, tree and global route gave +0.89, +0.66 and +0.26 ns.
The detailed route then stalled. Iterations are counted from 0 as the
router counts them. From the fourth to the tenth the count stayed between
460 and 600 (run 21: 2 after the fourth), iterations 9 to 12 took 5 to 11
minutes each, and at the tenth 351 of 464 markers were TopMetal1 shorts
and spacing faults at the SRAM column (x from 2,800 to 3,100 um)::

    [INFO DRT-0199]   Number of violations = 523.      (9th iteration)
    [INFO DRT-0199]   Number of violations = 464.      (10th)
    [INFO DRT-0199]   Number of violations = 222.      (12th, about an hour into the step)

The global-route database had TopMetal1 guides on 374 nets, against 252
in run 21's. The antenna repair had put 135 jumpers on 105 nets, which
lift a Metal5 wire to TopMetal1, the only layer that crosses the SRAM
column north-south. The run was stopped, and commit 79a2f5b made the
antenna repair place diodes only (252 diodes and 5 more). The second
attempt still had 350 nets with TopMetal1 guides and stood at 607 markers
after its sixth iteration, 456 of 626 on TopMetal1 at the fifth, so it
was stopped too. The crowding therefore most likely came from the nets
that repair had routed one at a time, which the router's negotiation had
never spread; the third attempt supports this (section 1.2).

1.2 Third attempt: a full route, then a small repair
----------------------------------------------------

Commit 62adbbb routes the repaired design in full again, as in run 21,
and then repairs setup by sizing and pin swaps and hold by delay cells on
that route, routing only the nets that these edits and the legalization
touched. The global-route figures were::

    6_1_grt_before_repair   worst slack max -0.53   worst slack min -0.63
    6_1_grt_rerouted        worst slack max -0.60   worst slack min  0.03
    6_1_grt                 worst slack max  0.32   worst slack min  0.08

The full route left 20 endpoints under the margin, and four cells sized
up took the worst from -0.604 to +0.319 ns (on ``acc_b_wdata[23]`` before,
``step_phase[4]`` after). Seven delay cells mended hold. TopMetal1 guides
were back to 259 nets, and the detailed route stood at 162 markers after
its third iteration (run 21: 138) and ended at 0, as did its antenna
round.

1.3 Record sign-off and the ECO's SRAM drivers
----------------------------------------------

A first ``--record`` sign-off of the top (the partition's sign-off of the
same build had been stopped with ``make``) failed two checks, and was
stopped during its DRC step, before its record was written::

    FAIL  electrical   15 of 19 items passed, 72 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_engine.u_work1.u_macro/B_DIN[11]
            0.8557 ns (at most 0.5952)
    ERROR lvs          12 of 13 items passed, 382 s
            error inside/fsc_antenna: nothing shows that this macro is clean: give its SPICE as
            netlist, or give its gds and sign that off first

The LVS error follows from the missing partition sign-off. The slew miss
is the design's: ``B_DIN[11]`` was driven by a ``sg13g2_sdfrbpq_2`` 17 um
away that also drove a scan input 228 um away. The ECO's drive-4 rule
had found the net and skipped it, since the scan flop has no drive-4 cell.
Commit 4eb49b9 gives such a driver's far loads a ``sg13g2_buf_4`` beside
the driver (four nets in run 23)::

    [INFO FLW-0175] 77 drivers of SRAM inputs with loads over 200 um away made drive 4, 4 far load groups buffered

The ECO and finish ran again on run 23's detailed route (1,263 s), beside
the partition's sign-off of the same build (724 s, SIGNOFF PASS, 29
checks). The ``--record`` sign-off of the top then passed::

    SIGNOFF PASS fsc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

It wrote setup +0.382 ns at slow (func), hold +0.050 ns at fast, 160.7 mW
and 37,753 synthesised cells to the record (commit 9f92af8), in 1,015 s.

2 Run 24
========

Run 24 is ``make release`` in a clean clone of main at commit 62adbbb,
with an empty build folder and an empty home folder, started when run
23's third attempt had finished its detailed route with 0 violations.
Commit 4eb49b9 was pulled into the clone during the top's detailed route,
before the ECO began, and commit 9f92af8 (the record) about a minute
after the top's sign-off had started; the sign-off read it at its record
check. The flow's inputs up to the detailed route are the same at 62adbbb
and 4eb49b9.

Every stage figure equals run 23's, and the final netlists are the same
file (MD5 ``92a0216b2484...`` of ``6_final.v``); the GDS files differ in
their MD5 sums, as their headers hold the time of writing. Both levels
passed sign-off inside ``make signoff``::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS fsc_antenna: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fsc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

The top's figures equal run 23's record: setup +0.382 ns at slow (func)
and +6.662 ns (shift), hold +0.050 ns at fast and +0.158 ns at slow, IR
drop 0.27% (3.19 mV), 39,188 placed cells, 160.7 mW (estimate, activity
from a zero-delay run). Every own check of both levels passed, and ``make
signoff`` exited 0::

    CHECK clock_skew_slow                      0.627     0.700 PASS
    CHECK clock_insertion_slow                 3.155     5.100 PASS
    CHECK fsc_top_rc_cap_Metal5                -2.46      5.00 PASS
    CHECK fsc_top_wns_estimate                 0.073     0.150 PASS
    CHECK fsc_top_place_setup                  0.890     0.870 PASS
    CHECK fsc_top_cts_loss                     0.278     0.440 PASS
    CHECK fsc_top_grt_setup                    0.320     0.260 PASS
    all own checks passed

The parent ``make release`` was ended by a stop signal during the top's
placement (``make: *** [Makefile:78: release] Terminated`` in its log),
by a ``pkill -f`` aimed at run 23's partition sign-off: its pattern,
``signoff run -j 12 signoff/fsc_antenna.toml``, also matched the shell of
the ``release`` recipe, which holds the release bar's command line. Its
``make signoff`` ran on to the end. The release bars of both levels and
``make handoff`` then ran on the same build by hand, with the commands of
the ``release`` target, side by side:

=================================  =========  ===========================================
Step                               Wall time  Result
=================================  =========  ===========================================
``signoff run --release``,         205 s      SIGNOFF PASS fsc_antenna: 29 passed
``fsc_antenna``
``signoff run --release``,         423 s      SIGNOFF PASS fsc_top: 30 passed
``fsc_top``
``make handoff``                   75 s       32 files and their manifest; all 83
                                              read-back items passed
=================================  =========  ===========================================

The manifest reads "tree dirty, 4 paths differ": the four paths are the
run's own log files in the clone's root, which git does not track.

3 Stage Figures
===============

Flow estimates at the slow corner, mode ``func``; sign-off is the
extraction. Runs 23 and 24 gave the same figures at every stage and the
same final netlist (MD5 of ``6_final.v``).

===========================  ============  ============
Stage                        Run 21        Runs 23, 24
===========================  ============  ============
Placement                    +0.79 ns      +0.89 ns
Clock tree                   +0.66 ns      +0.66 ns
Global route, before repair  -0.51 ns      -0.53 ns
Global route, full reroute   not kept      -0.60 ns
Global route, last           +0.26 ns      +0.32 ns
Hold at the last route       -0.39 ns      +0.08 ns
Detailed route               +0.51 ns      +0.73 ns
ECO, before its edits        +0.21 ns      +0.43 ns
Finish, on its extraction    +0.30 ns      +0.38 ns
Sign-off setup (slow, func)  +0.332 ns     +0.382 ns
Sign-off hold (fast)         +0.032 ns     +0.050 ns
===========================  ============  ============

Pins over the flow's slew and load limits after the last global route
remain (128 lines in the stage's electrical report, up to 2.26 ns of slew
on the Booth rows and 1.74 ns at ``u_work1``'s ``B_DIN[11]``); the ECO
repairs them on the extraction, and sign-off's electrical checks pass
(finding C-4).

4 Wall Times
============

The wall time of each step is listed below, from ``build/wall_times.txt``
and the stage logs (12 threads). Runs 23 and 24 shared the machine, so
each step's time is longer than on an idle machine.

=================================  =========  =========
Step                               Run 21     Run 24
=================================  =========  =========
Partition flow, synthesis to       571 s      582 s
views
Top flow, synthesis to GDS         3,441 s    3,166 s
of which placement                            636 s
of which clock tree                           225 s
of which global route                         204 s
of which detailed route                       1,179 s
of which ECO                                  797 s
Partition sign-off                 388 s      346 s
Top sign-off                       1,022 s    943 s
Own checks                         571 s      535 s
``make signoff`` in all            99.9 min   92.9 min
=================================  =========  =========

In run 23, the third attempt's top flow from the global route to the GDS
took 2,003 s, the second ECO and finish 1,263 s beside the partition's
sign-off (724 s), and the ``--record`` sign-off of the top 1,015 s.

5 Tidy-up After Run 24
======================

After run 24, the top's last global-route repair and ``repair_stage`` were
given one procedure for their setup-then-hold repair
(``repair_setup_hold`` in ``flow/fsc_top/repair.tcl``), in place of the
second copy that commit 62adbbb had written into ``route.tcl``, and the
ECO's SRAM driver step collects its far loads in one pass over the net.
These change the content hashes of the top's stages from the clock tree
on. From a scratch copy of run 24's build, with 12 threads:

- the clock-tree stage on run 24's placement and the global-route stage
  after it wrote databases with the same MD5 sums as run 24's
  (``17fa052f4a5d...`` and ``4a82386a86e9...``);
- the ECO on run 24's detailed route wrote a database whose Verilog and
  DEF, written out by OpenROAD, equal those of run 24's ECO database,
  with the same counts (18 far-sink clock buffers, 77 drivers made drive
  4 and 4 far load groups buffered, 83 diodes, 252 cells touched).

The detailed route, finish and GDS were not run again: their commands did
not change, and their inputs are the databases above.
