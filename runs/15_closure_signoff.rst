===============================================
Runs 15 to 17: make signoff on the closure flow
===============================================

Runs 15 and 16 are ``make signoff`` from clean clones of main with empty
build folders, run 15 at commit f51f269 with 10 threads and run 16 at
commit 6694c5e with 12 threads. Run 17 is ``make signoff`` again in run 16's
clone, started at commit 722d278, which changed the top's ECO. Commit
7a6c1bf, which only adds the partition's record, was pulled into the clone
before the first sign-off of the run began, so the sign-offs ran at 7a6c1bf.
The run reused run 16's stages up to the top's detailed route by their
content hashes, ran the top's ECO, finish and GDS anew, and ran
``signoff`` on both levels and every own check. The thread count was 12 for every stage of
runs 16 and 17.

1 Run 15
========

The partition was built in 447 s. The top's placement closed at
+0.86 ns against the 0.87 ns margin, on the output register from
``sym_tready``::

    sym_tdata[13]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.06    7.20    0.86 (MET)

The global-route stage then stopped after the top's final global route::

    [INFO FLW-0157] global route overflow 0 (6_1_grt_congestion_final.rpt)
    [ERROR EST-0104] inconsistent parasitics state

The electrical repair added after that route (commit 3ba7ebd) raised the
error after the antenna diodes had changed the routed nets. A rerun of the
stage on run 15's tree, with the estimate moved after the antenna check,
stopped the same way, so the repair was taken out again (commit 6694c5e).
``sym_tready`` now only enables the output register (commit 6f786a0).

2 Run 16
========

The stage figures of both levels are listed below (flow estimates at the
slow corner, mode ``func``).

===========================  ==============  ==============
Stage                        fsc_antenna     fsc_top
===========================  ==============  ==============
Placement                    +1.07 ns        +0.86 ns
Clock tree                   +1.66 ns        +0.70 ns
Global route, before repair  +1.67 ns        -0.97 ns
Global route, last           +1.67 ns        -0.29 ns
Detailed route               --              +0.72 ns
ECO, before its edits        --              +0.41 ns
Finish, on its extraction    +1.69 ns        -0.18 ns
===========================  ==============  ==============

The top's placement missed its margin again by 0.01 ns, now on the
engine's scaling register (``scaled_word[27]``), after the output register
had left the list. Its last global route read -0.29 ns on a Booth row path
whose last stage was a drive-1 placement buffer loaded with 0.306 pF
(1.39 ns), over the flow's own 0.2 pF limit; 103 pins stood over the flow's
slew and load limits at the end of the stage.

``signoff`` on the partition passed every check but ``record``, whose file
still held run 11's partition::

    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 1.6712, recorded as 1.3519 (within 0.174)

A second sign-off of the same partition with ``--record`` gave SIGNOFF
PASS (28 checks), and its figures were committed (commit 7a6c1bf). On that
partition the correlation and margin scripts pass every check: each layer's
R and C within 1.1% of OpenRCX, the estimate's total wire capacitance
within 0.57%, and the WNS on global-route estimates equal to the extracted
one (1.671 ns both). The top's sign-off failed setup::

    FAIL  slack        38 of 39 items passed, 85 s
            fail setup/func/slow_1p08V_125C: -0.17664 ns (at least 0), u_engine.select_fit$_DFF_P_/Q to
            u_engine.u_butterfly.data_sum[15]$_DFF_P_/D; 5 of 10470 endpoints miss, by 0.7728 ns in all

On the failing path ``select_fit`` fans out through a drive-1 buffer
(0.68 ns on 117 fF) and an inverter (0.74 ns on 70 fF). The ECO had seen
+0.41 ns before its edits and sized setup only to 0.1 ns to spare, so the
fanout was left as placed, and the ECO's route took 0.6 ns more. The run
was stopped during the top's DRC, and its own checks did not run. The ECO
now sizes every path under 0.8 ns (commit 722d278).

3 Run 17
========

The ECO sized 38 cells to bring every path over 0.8 ns on its extraction
(from +0.414 to +0.770 ns), and its route of the whole design took most of
it back::

    [INFO RSZ-0051] Resized 38 instances: 38 up, 0 up match, 0 down, 0 VT
    worst slack max 0.08        (6_final_summary.txt, the finish's extraction)

Sign-off's verdicts inside ``make signoff`` (tool lines)::

    SIGNOFF PASS fsc_antenna: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    FAIL  record       15 of 18 items passed, 0 s
            fail excepted_endpoints: 3598, recorded as 3596 (within 0.02)
            fail synth_cells: 37660, recorded as 35930 (within 719)
            fail wire_length_um: 2.354e+06, recorded as 2.3017e+06 (within 4.6e+04)
    SIGNOFF FAIL fsc_top (not signed off): 29 passed; failed: record; ...

The partition's ``record`` passed on the figures that the separate record
run of run 16 had written. The top's failed only on its record, which
held run 11's top. Top figures: setup +0.079 ns at slow (func) and
+6.693 ns (shift), hold +0.052 ns at fast, IR drop 0.24%, 38,821 placed
cells, 161.0 mW (estimate, zero-delay activity). A second whole sign-off of
the same top with ``--record``, from a second clone at the same commit
that reads the same build, wrote the top's figures and ended::

    SIGNOFF PASS fsc_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The own checks (tool lines, abridged)::

    CHECK clock_skew_slow                      0.468     0.700 PASS
    CHECK clock_insertion_slow                 2.904     5.100 PASS
    CHECK flat_setup_func_slow                 0.079     0.000 PASS
    CHECK flat_hold_func_fast                  0.052     0.000 PASS
    CHECK fsc_top_wns_estimate                 0.070     0.150 PASS
    CHECK fsc_top_place_setup                  0.860     0.870 FAIL
    CHECK fsc_top_cts_loss                     0.621     0.440 FAIL
    CHECK fsc_top_grt_setup                   -0.290     0.260 FAIL
    CHECK reset_unknown_outputs                  n/a         0 FAIL
          cannot run: iverilog build failed

Every correlation check of both levels passed, and so did the scan flush,
the utilization and the partition's margins (Closure Report, sections 1
and 2). The reset check could not run because Icarus cannot elaborate two
lines of ``fft_engine.sv`` as committed since 8e9995f: a loop over the banks
that part-selects ``work_a_rdata[w]`` and a part-select of
``bank_sum_re[tag_bank[2]]``. CI runs the same check, so every commit from
8e9995f up to f8bf621, which writes them as a generate loop and a named
select, would have failed it. The check then passes (0 unknown outputs). The
synthesis of the rewritten text has 37,753 cells against run 17's 37,660,
although the logic is the same by construction and the engine and top
benches pass on it, so main's top differs from run 17's layout and has not
been through the flow.

4 Wall Times
============

The wall time of each step, from ``build/wall_times.txt`` and the stage
logs, is listed below (12 threads).

===============================  =========  =========
Step                             Run 16     Run 17
===============================  =========  =========
Partition flow, synthesis to     373 s      reused
views
Top synthesis                    22 s       reused
Top floorplan and power grid     6 s        reused
Top placement                    439 s      reused
Top clock tree                   179 s      reused
Top global route                 159 s      reused
Top detailed route               750 s      reused
Top ECO, finish and GDS          1,011 s    1,079 s
Top flow in all                  2,567 s    1,079 s
Partition sign-off               455 s      442 s
Top sign-off                     stopped    1,125 s
Own checks of both levels        not run    718 s
Top record sign-off              --         1,316 s
===============================  =========  =========

A ``make signoff`` from an empty build therefore takes about 90 minutes at
12 threads, and the record sign-off of the top another 22 minutes, shared here with the
own checks.
