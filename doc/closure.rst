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

The partition's figures below come from its layout of run 21, the release
run, which is the same layout as that of runs 16 to 19. Lengths are in um, and errors are the flow's figure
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

The top's figures below come from its layout of run 21, checked against
the extraction of that run's sign-off.

=========  ============  ============  ==========  ==========  =========  =========
Layer      Estimated     Routed        Flow C      Extracted   C error    R error
           length        length        (fF/um)     C (pF)
=========  ============  ============  ==========  ==========  =========  =========
Metal2     1,155,440     720,346       0.1112      128.3       +0.11%     +0.30%
Metal3     844,725       846,830       0.1946      164.6       -0.09%     -0.30%
Metal4     262,218       299,965       0.2022      53.0        +0.01%     -0.28%
Metal5     259,311       260,333       0.1835      50.1        -5.06%     +0.22%
TopMetal1  79,870        76,580        0.1580      12.7        -0.29%     +1.19%
=========  ============  ============  ==========  ==========  =========  =========

Metal5's capacitance misses the 5% limit by 0.06%, so the top's correlation
check fails. The value was fitted on run 11 and met run 17's layout within
0.05%. On main's text of the engine (runs 19 and 21) the top carries
260,000 um of Metal5 against 227,000 um in run 17, and the fitted value
rose from 0.1834 fF/um (run 17) to 0.1912 (run 19) and 0.1932 (run 21).
Why the capacitance per um of Metal5 rose has not been traced. A value of 0.1893 fF/um, the mean of the three, would hold
each within 3.2%. It is not in release 1.0, because it changes every stage
of the top and so the layout that the record holds.

The placement value (0.1843 fF/um, 0.4331 ohm/um) lies within 0.60% of the
extraction over 2,204,054 um of routed wire, and the layer sums lie within
0.01% of the merged extraction. The estimate's wire capacitance over all
nets is 440.3 pF against 438.2 pF extracted (+0.47%). The WNS on
global-route estimates is +0.445 ns against +0.332 ns extracted, 0.113 ns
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
run 21's figures in ns.

===========  ============  =========  =========  ========  ======  ==========
Level        Stage         Stage WNS  Sign-off   Loss      Margin  Result
===========  ============  =========  =========  ========  ======  ==========
fsc_antenna  placement     +1.07      +1.671     -0.601    0.87    met
fsc_antenna  clock tree    +1.66      +1.671     -0.011    0.44    met
fsc_antenna  global route  +1.67      +1.671     -0.001    0.26    met
fsc_top      placement     +0.79      +0.332     +0.458    0.87    WNS short
fsc_top      clock tree    +0.66      +0.332     +0.328    0.44    met
fsc_top      global route  +0.26      +0.332     -0.072    0.26    met
===========  ============  =========  =========  ========  ======  ==========

At the top, placement repairs setup with sizing and pin swaps only, and it
stops at +0.79 ns on the complex multiplier's Booth rows
(``k1_high[25]``)::

    [WARNING RSZ-0062] Unable to repair all setup violations.

Repair with buffering at placement strung chains of buffers along the
paths in earlier runs, and the legalized result was worse. The clock tree
and the global route meet their margins. The global route's last estimate
still leaves pins over the flow's slew and load limits (up to 2.2 ns of
slew on the Booth rows), which the ECO repairs on the extraction. The ECO
sizes every path under 0.8 ns on its extraction, and its route of the whole
design took back 0.21 ns in run 21 (+0.544 ns after sizing by the ECO's
own report, +0.332 ns at sign-off), against 0.69 ns in run 17. The placement
miss stands in the pending list with its figure.
