==============================================
Run 12: the partition on fitted wire values
==============================================

Run 12 is one ``make signoff`` in a second clean clone at commit f5d6034,
with 8 threads, which put the RC correlation check's fitted wire and via
values into the partition's flow (``flow/fsc_antenna/set_rc.tcl``, sourced
after the platform's ``setRC.tcl`` by every partition stage). Both levels
were rebuilt from the RTL. The run was stopped during the top's sign-off,
after its ``slack`` check had failed; the own checks did not run in it. The
change was reverted (commit 9adfcfd), so the flow on main is run 11's.

1 Partition
===========

``signoff`` on the partition (tool lines)::

    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 1.6728, recorded as 1.3519 (within 0.174)
    SIGNOFF FAIL fsc_antenna (not signed off): 27 passed; failed: record; ...

Every other check passed. Against run 11's partition: setup +1.673 ns
(+1.352), hold +0.080 ns (+0.042), 16,056 placed cells (16,093), IR drop
0.050% (0.057%). The ``record`` check failed because ``signoff.csv`` held
the figures of the partition of runs 10 and 11 (one layout). Its clock profile::

    [INFO FLW-0082] partition flops 1175: 1.285 to 1.508 ns behind core_clk, mean 1.428

2 Top
=====

The top was rebuilt on the new partition views. Its stage figures (flow
estimates, slow corner), against run 11, whose stages up to the detailed
route are run 10's:

==================================  ===========  ===========
Stage                               Run 11       Run 12
==================================  ===========  ===========
Clock tree (after repair)           +0.02 ns     +0.07 ns
Global route, before repair         -2.43 ns     -2.90 ns
Global route, last                  -0.55 ns     -2.27 ns
Detailed route                      +0.28 ns     -0.84 ns
ECO, on its extraction, before      -0.04 ns     -1.27 ns
ECO, after its sizing pass          +0.151 ns    -0.015 ns
Finish, on its extraction           +0.10 ns     -0.41 ns
==================================  ===========  ===========

Sign-off of the top (tool line)::

    FAIL  slack        38 of 39 items passed, 96 s
            fail setup/func/slow_1p08V_125C: -0.40725 ns (at least 0), u_engine.tag_twiddle[15]$_DFF_P_/Q to
            u_engine.u_butterfly.u_multiplier.weight_difference[13]$_DFF_P_/D; 2 of 10422 endpoints miss, by 0.4757 ns in all

The failing path is the one that binds in run 11 too (the FFT engine's
multiplier, +0.099 ns there). On run 12's last global route it ran through
a drive-1 buffer loaded with 0.254 pF (1.22 ns), over the flow's own 0.2 pF
limit, and its launching flop's clock arrived 0.53 ns after the capturing
one's; routed and repaired, nets of 0.24 and 0.29 pF on drive-8 buffers
remained. Neither cause has been followed further.

3 Correlation
=============

``scripts/rc_correlation.tcl`` of commit f5d6034 on run 12's partition
and its sign-off SPEF (run by hand after the run was stopped)::

    CHECK fsc_antenna_rc_cap_Metal4            -3.84      5.00 PASS
    CHECK fsc_antenna_rc_cap_Metal5             8.23      5.00 FAIL
    CHECK fsc_antenna_rc_res_Metal5            -0.03      5.00 PASS
    CHECK fsc_antenna_wns_estimate             0.557     0.150 FAIL
          WNS 1.116 ns on global-route estimates, 1.673 ns extracted (func, slow_1p08V_125C)
    INFO wire capacitance of all nets: 127.7 pF estimated from the global route, 97.3 pF extracted (+31.2%)

Every other per-layer check passed. The WNS estimate moved further off
(0.557 ns against 0.176 ns on run 11's partition), and the estimate from
the global route's guides carries 31% more wire capacitance than the
extraction, as it did with the platform's values. The per-layer values
alone do not close ``rc_correlation``; why the estimate's gap grew has not
been traced.
