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

The partition's figures below come from its layout of run 16, which run 17
signed off unchanged. Lengths are in um, and errors are the flow's figure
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

The top's figures below come from its layout of run 17, checked against
the extraction of that run's sign-off.

=========  ============  ============  ==========  ==========  =========  =========
Layer      Estimated     Routed        Flow C      Extracted   C error    R error
           length        length        (fF/um)     C (pF)
=========  ============  ============  ==========  ==========  =========  =========
Metal2     1,135,274     707,686       0.1112      125.2       +0.77%     +0.28%
Metal3     859,395       858,241       0.1946      166.8       +0.30%     +0.13%
Metal4     267,093       302,758       0.2022      53.3        +1.31%     +0.93%
Metal5     225,488       227,439       0.1835      41.3        +0.05%     -0.24%
TopMetal1  76,406        73,445        0.1580      11.8        +2.15%     +1.13%
=========  ============  ============  ==========  ==========  =========  =========

The placement value (0.1843 fF/um, 0.4331 ohm/um) lies within 0.33% of the
extraction over 2,169,569 um of routed wire, and the layer sums lie within
0.01% of the merged extraction. The estimate's wire capacitance over all
nets is 435.7 pF against 428.1 pF extracted (+1.78%). The WNS on
global-route estimates is +0.010 ns against +0.079 ns extracted, 0.070 ns
apart. The estimate is taken on the final routed netlist, after the ECO,
from the guides that the ECO's route followed.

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
run 17's figures in ns. The stages of both levels are those of run 16,
which run 17 reused, and the top's sign-off figure is that of run 17's ECO.

===========  ============  =========  =========  ========  ======  ==========
Level        Stage         Stage WNS  Sign-off   Loss      Margin  Result
===========  ============  =========  =========  ========  ======  ==========
fsc_antenna  placement     +1.07      +1.671     -0.601    0.87    met
fsc_antenna  clock tree    +1.66      +1.671     -0.011    0.44    met
fsc_antenna  global route  +1.67      +1.671     -0.001    0.26    met
fsc_top      placement     +0.86      +0.079     +0.781    0.87    WNS short
fsc_top      clock tree    +0.70      +0.079     +0.621    0.44    loss over
fsc_top      global route  -0.29      +0.079     -0.369    0.26    WNS short
===========  ============  =========  =========  ========  ======  ==========

At the top, placement and the clock tree repair setup to their margins and
the placement stage ends 0.01 ns short on the engine's scaling register.
The global route's last estimate still holds a drive-1 placement buffer on
0.306 pF of wire, and 103 pins over the flow's slew and load limits, which
the ECO repairs on the extraction. The ECO sized every path under 0.8 ns
on its extraction, and its route of the whole design then took 0.69 ns
back (+0.77 ns after sizing, +0.079 ns at sign-off), which is the clock
tree's loss. The misses stand in the pending list with these figures.
