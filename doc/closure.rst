.. ============================================================================
.. closure.rst
.. Wire correlation and stage margins of both levels
.. ============================================================================

=========================
Badile-FSC Closure Report
=========================

1 Wire Correlation
==================

1.1 Method
----------

Placement and global route time the design on estimated wire parasitics,
and sign-off on OpenRCX's extraction. The Specification, section 3, holds
the flow's per-layer R and C within 5% of OpenRCX on the block's total
signal-net wire of each layer, and the WNS on global-route estimates within
0.15 ns of the extracted WNS. Both are measured by the correlation script
(``scripts/rc_correlation.tcl``) on each level's routed database, at the slow
corner in mode ``func``.

The global-route estimate routes each net between GCell centres and adds a
Metal2 wire with one Via1 from every pin to its GCell's centre. Its length
per layer is therefore not the routed length, and the script compares what
the flow computes with what OpenRCX extracts: the flow's value of each layer
times the length that the estimate books on that layer, pin wires included,
against the extracted R and C of that layer's routed wire. The estimate's
own wires are read from its debug log. The placement value is compared per
um of routed wire, because the placement estimate has no pin wires.

Extraction uses the flow's nominal rules, with every capacitance scaled by
the C_UNIT of sign-off's slow-corner SPEF (1.12) and resistance unscaled,
so the values are setup-side values. Each wire shape and via is its own
segment, and its ground capacitance, coupling and resistance go to its
layer. The method's own error is the difference between these layer sums
and the merged extraction's net totals (check ``rc_attribution``, limit 1%).
The values come from the FIT lines of the same script on run 11's layouts,
with the partition's Metal4 R and Metal5 C from the partitions of runs 13
and 14 (Technology Set-up Notes, section 4).

1.2 Partition
-------------

The partition's figures below come from its layout of run 24, which is the
same layout as that of runs 16 to 21. Lengths are in um, and errors are the flow's figure
against the extracted one.

=========  ============  ============  ==========  ==========  =========  =========
Layer      Estimated     Routed        Flow C      Extracted   C error    R error
           length        length        (fF/um)     C (pF)
=========  ============  ============  ==========  ==========  =========  =========
Metal2     346,090       171,317       0.0821      28.6        -0.66%     -0.08%
Metal3     294,091       289,946       0.1866      55.1        -0.50%     -0.08%
Metal4     4,409         9,132         0.2553      1.1         -0.91%     -1.10%
Metal5     36,130        36,395        0.1461      5.3         -0.20%     -0.67%
=========  ============  ============  ==========  ==========  =========  =========

The placement value (0.1779 fF/um, 0.4540 ohm/um) lies within 0.02% of the
extraction over 506,789 um of routed wire, and the layer sums lie within
0.01% of the merged extraction. The estimate's wire capacitance over all
nets is 96.5 pF against 97.1 pF extracted (-0.57%). The WNS on global-route
estimates is 1.671 ns, equal to the extracted 1.671 ns.

1.3 Top
-------

The top's figures below come from its layout of runs 23 and 24 (the same
layout; Runs 23 and 24, section 3), checked against the extraction of run
24's sign-off.

=========  ============  ============  ==========  ==========  =========  =========
Layer      Estimated     Routed        Flow C      Extracted   C error    R error
           length        length        (fF/um)     C (pF)
=========  ============  ============  ==========  ==========  =========  =========
Metal2     1,151,659     717,907       0.1112      127.5       +0.40%     +0.30%
Metal3     838,959       839,741       0.1946      162.4       +0.58%     -0.15%
Metal4     271,770       307,245       0.2022      54.9        +0.09%     +1.10%
Metal5     267,861       269,676       0.1893      52.0        -2.46%     -0.06%
TopMetal1  76,241        73,599        0.1580      12.1        -0.64%     +0.45%
=========  ============  ============  ==========  ==========  =========  =========

Every layer lies within 2.5% of the extraction. Metal5's value is 0.1893
fF/um, the mean of the fits on runs 17, 19 and 21 (0.1834, 0.1912 and
0.1932 fF/um), in place of run 11's 0.1835, which read 5.06% low on run 21.
The fit on runs 23 and 24 is 0.1941 fF/um, so the fitted value has risen
with each layout since run 17, while the top's Metal5 grew from 227,000 um
(run 17) to 260,000 um (run 21) and 270,000 um (runs 23 and 24). Why the
capacitance per um of Metal5 rises with its length has not been traced;
at 0.1893 fF/um the fits of runs 17 to 24 all lie within 3.2%.

The placement value (0.1843 fF/um, 0.4331 ohm/um) lies within 0.48% of the
extraction over 2,208,169 um of routed wire, and the layer sums lie within
0.01% of the merged extraction. The estimate's wire capacitance over all
nets is 443.5 pF against 438.6 pF extracted (+1.11%). The WNS on
global-route estimates is +0.308 ns against +0.382 ns extracted, 0.073 ns
apart. The estimate is taken on the final routed netlist, after the ECO,
from the guides that the ECO's route followed.

The estimate is pessimistic on short nets. It routes between the centres
of 7.2 um GCells and adds a wire from each pin to its GCell's centre. On
run 29's top, nets under 2 fF extracted read 1.5 to 2.2 times their
extraction, while the layer values, fitted to each layer's total, read
nets of 16 fF and over about 4% low. In release 1.2 the estimator's step
update, 42 cells of short nets, reads 0.446 ns on the estimate and
0.851 ns extracted. The 0.073 ns above holds only
because the multiplier's path, which agrees, is the worst on both
(Design Review, finding C-21).

1.4 Values of One Set for Both Levels
-------------------------------------

One set of layer values cannot serve both levels. The partition has more
pins per um of wire than the top, so the pin wires that the estimate adds
weigh more there: Metal2 stands at 0.0821 fF/um at the partition and
0.1112 fF/um at the top, and a set pooled over both levels missed the
partition by 11% on run 11. Each level therefore has its own file, and a
later block fits its own values on its first routed run (Technology Set-up
Notes, section 4).

2 Stage Margins
===============

Each of placement, clock tree and global route must close setup at the slow
corner in mode ``func`` with at least its margin, and the slack lost from
that stage to sign-off (stage WNS less sign-off WNS) must stay inside the
same margin. The margins are derived in the Specification, section 3.1, and
the margin script (``scripts/stage_margins.tcl``) reads each stage's
summary and the sign-off report of the same layout. The table below gives
run 24's figures in ns.

===========  ============  =========  =========  ========  ======  ==========
Level        Stage         Stage WNS  Sign-off   Loss      Margin  Result
===========  ============  =========  =========  ========  ======  ==========
fsc_antenna  placement     +1.07      +1.671     -0.601    0.87    met
fsc_antenna  clock tree    +1.66      +1.671     -0.011    0.44    met
fsc_antenna  global route  +1.67      +1.671     -0.001    0.26    met
fsc_top      placement     +0.89      +0.382     +0.508    0.87    met
fsc_top      clock tree    +0.66      +0.382     +0.278    0.44    met
fsc_top      global route  +0.32      +0.382     -0.062    0.26    met
===========  ============  =========  =========  ========  ======  ==========

At the top, placement repairs setup with sizing and pin swaps only, twice,
each time on legalized positions. One repair stopped at +0.79 ns on the
complex multiplier's Booth rows (``k1_high[25]``, RSZ-0062, run 21); the
second, after the first legalization, reached the margin::

    final |  0 |  0 |  0 |  0 |  7 |  +0.0% |  0.872 | ... | u_engine.u_butterfly.u_multiplier.k1_high\[25\]$_DFF_P_/D

Repair with buffering at placement strung chains of buffers along the
paths in earlier runs, and the legalized result was worse.

The global-route stage repairs on its first route, routes the repaired
design in full, and repairs once more on that route by sizing, pin swaps
and delay cells, routing only the nets that this last repair touched. The
full route moved setup from the margin to -0.60 ns in run 24, and four
cells sized up brought it to +0.32 ns. Before, the stage ended on its full
route (run 21: +0.26 ns; trials 22a and 22b: +0.08 and -0.16 ns). Keeping
the first repair's own routes instead crowded TopMetal1 at the SRAM column,
and the detailed route did not converge (design review, finding C-11).

The global route's last estimate still leaves pins over the flow's slew
and load limits (up to 2.26 ns of slew on the Booth rows), which the ECO
repairs on the extraction. The ECO sizes every path under 0.8 ns on its
extraction; it started at +0.43 ns in run 24, and finish read +0.38 ns on
its own extraction, against sign-off's +0.382 ns.

