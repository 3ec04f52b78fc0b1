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

The top's figures below come from its layout of release 1.5 (commit
6cad330; run 40 built and recorded it, run 41 is its ``make release``),
checked against the extraction of run 40's sign-off.

=========  ============  ============  ==========  ==========  =========  =========
Layer      Estimated     Routed        Flow C      Extracted   C error    R error
           length        length        (fF/um)     C (pF)
=========  ============  ============  ==========  ==========  =========  =========
Metal2     1,170,755     730,751       0.1112      129.8       +0.30%     +0.20%
Metal3     849,999       854,574       0.1946      166.2       -0.42%     -0.56%
Metal4     257,861       292,873       0.2022      52.4        -0.48%     +0.62%
Metal5     254,179       257,560       0.1893      47.7        +0.82%     -0.74%
TopMetal1  88,891        85,087        0.1580      14.2        -1.14%     +0.85%
=========  ============  ============  ==========  ==========  =========  =========

Every layer lies within 1.2% of the extraction. Metal5's value is 0.1893
fF/um, the mean of the fits on runs 17, 19 and 21 (0.1834, 0.1912 and
0.1932 fF/um), in place of run 11's 0.1835, which read 5.06% low on run 21.
The fit rises with the crowding of the channels between the SRAMs (Design
Review, finding C-19); on release 1.5 it is 0.1878 fF/um.

The placement value (0.1843 fF/um, 0.4331 ohm/um) lies within 0.3% of the
extraction over 2,220,845 um of routed wire, and the layer sums lie within
0.01% of the merged extraction. The estimate's wire capacitance over all
nets is 444.7 pF against 439.7 pF extracted (+1.16%). The WNS on
global-route estimates is +0.544 ns against +0.674 ns extracted, 0.130 ns
apart, within the 0.15 ns of the target. The estimate is taken on the final routed netlist, after the ECO,
from the guides that the ECO's route followed.

The estimate is pessimistic on short nets. It routes between the centres
of 7.2 um GCells and adds a wire from each pin to its GCell's centre. On
run 29's top, nets under 2 fF extracted read 1.5 to 2.2 times their
extraction, while the layer values, fitted to each layer's total, read
nets of 16 fF and over about 4% low. The router has no setting for the
GCell size, so the flow does not correct single nets. Instead the
global-route stage repairs setup to 0.65 ns on its estimate, the ECO's
target of 0.8 ns less the 0.15 ns of this target, so that the paths which
the estimate reads low carry the more slack (section 2). On release 1.4
the estimator's step update (``step_phase[12]``), 39 cells of short nets
between two flops, reads 0.78 ns on the estimate and 1.27 ns extracted,
and the extracted worst path (``scaled_word[9]``) reads 0.74 ns on the
estimate and 0.70 ns extracted. The estimate's worst path
(``k1_high[25]``, 0.67 ns) reads 0.87 ns extracted, so the two WNS,
0.038 ns apart, come from different paths (Design Review, finding C-21).
These endpoint figures were taken with the correlation check's settings
on run 34's final database and the check's own extraction; they are not
part of any check, and they were not taken again on release 1.5, whose
two WNS lie 0.092 ns further apart.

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
release 1.5's figures in ns (the partition's layout is release 1.1's).

===========  ============  =========  =========  ========  ======  ==========
Level        Stage         Stage WNS  Sign-off   Loss      Margin  Result
===========  ============  =========  =========  ========  ======  ==========
fsc_antenna  placement     +1.07      +1.671     -0.601    0.87    met
fsc_antenna  clock tree    +1.66      +1.671     -0.011    0.44    met
fsc_antenna  global route  +1.67      +1.671     -0.001    0.26    met
fsc_top      placement     +0.91      +0.674     +0.236    0.87    met
fsc_top      clock tree    +0.78      +0.674     +0.106    0.44    met
fsc_top      global route  +0.65      +0.674     -0.024    0.26    met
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
and delay cells, routing only the nets that this last repair touched.
Keeping the first repair's own routes instead crowded TopMetal1 at the
SRAM column, and the detailed route did not converge (design review,
finding C-11). Both repairs aim at 0.65 ns, above the stage's margin of
0.26 ns, for the correlation of the post-route WNS (section 1.3). On
release 1.5 they found 38 and 2 endpoints under that target; the first
stopped short of it at +0.561 ns (RSZ-0062), the second reached it, and
the stage ended at +0.65 ns.

The global-route stage then repairs slew and load on its last route and
again after the antenna diodes, and stops on any data pin over the flow's
limits; release 1.5 ends the stage with none. The ECO sizes every path
under 0.8 ns on its extraction; it started at +0.46 ns on release 1.5, and
sign-off reads +0.674 ns. The nets that the ECO's slew and load repair
makes have no parasitics in its session, so the ECO makes each new drive-1
or drive-2 buffer of that repair drive 4 before it repairs setup and hold
(21 on release 1.5, FLW-0223).


3 Antennas on the Merged Layout
===============================

The kit's cumulative antenna limits (200 for metal, 20 for vias) are
checked on the top's merged GDS, which holds the SRAMs' and partitions'
own metal and gates, with a driver or diode counted only from the metal
layer that joins it to the gate (``scripts/antenna_strict.sh``). Sign-off's
antenna check does not see the SRAMs' inner wires, and an SRAM input's
own wire takes up to 41% of the limit.

The global-route stage prepares every hardened block's pins after its
repairs. Each SRAM or partition input on a shared tie net gets a tie cell
of its own at its pin, because a tie net joined on Metal2 pools the inner
wires of several SRAM inputs onto one gate. Every other block input, every
gate that a block output drives and every other gate on a block input's
data net gets a diode at its pin. The ECO adds them again where its edits
left a pin without one, within 50 um of a block input or 10 um of a gate.
The diodes' load is met in the ECO: SRAM outputs with a load over 150 um
from the pin are buffered at the pin, and weak drivers of SRAM inputs with
a load over 150 um away are made drive 4 or buffered.

The table below gives the check on release 1.4's layout and on release
1.5 (run record ``37_antenna``).

=================================  ===============  ===============
Figure                             Release 1.4      Release 1.5
=================================  ===============  ===============
marked gates                       5                0
highest ratio                      262 (Metal4)     none over 200
tie cells for single block inputs  none             1,548
diodes placed by the routing       partition pins   750 at block
stage                              only             inputs, 909 at
                                                    gates
=================================  ===============  ===============
