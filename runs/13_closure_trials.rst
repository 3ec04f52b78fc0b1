==============================================
Runs 13 and 14: trials of the closure changes
==============================================

Runs 13 and 14 are trials of the changes for closure, taken as far as the
top's global route and the partition's routed layout, from working copies of
the sources that were committed afterwards in the order below. Each trial
ran in a clone of its own. The top-only trials used run 11's partition and
its views with 6 or 4 threads, and the full trials rebuilt the partition
first with 8 threads. All figures are the flow's estimates at the slow
corner, mode ``func``, except the partition's correlation figures, which
come from ``scripts/rc_correlation.tcl`` on sign-off's extraction of the
trial's routed partition. No sign-off ran on either trial.

1 Causes
========

Run 11 placed the top at +0.12 ns against the specification's 0.87 ns
margin for placement. Its placed path report listed 125 endpoints below
0.87 ns, in seven groups: the output register ``sym_tdata`` (57 endpoints,
from ``sym_tready``), the symbol loop's middle accumulator, the engine's
scaling, the estimator's rounding shifter, and four groups in the FFT
butterfly and its multiplier. The worst path ran from ``tag_twiddle``
through the quadrant compare, both table lookups and the twiddle
pre-additions::

    Startpoint: u_engine.tag_twiddle[15]$_DFF_P_
    Endpoint: u_engine.u_butterfly.u_multiplier.weight_difference[13]$_DFF_P_
                                      0.12   slack (MET)

The input path from ``sym_tready`` was ten gates deep with drive-1 buffers
and an ``o21ai_1`` at 0.67 ns of slew, because placement repair stopped at
zero slack. With repair aimed at the margin and the twiddle lookup
registered, the worst placed paths became the product sums::

    u_engine.product_im[32]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.09    7.40    0.70 (MET)

That path is 38 gates deep from ``k1_high`` to ``product_im``: the
four-operand sums of the multiplier's second stage, written as adders in a
row, mapped to four carry-propagate adders in series, and each Booth row sum
of the first stage to one adder per row.

The correlation check's own trace on run 11 found why the global-route
estimate carried 28% (partition) and 22% (top) more wire capacitance than
the extraction: ``estimate_parasitics -global_routing`` routes each net
between GCell centres, which already matches the routed length (0.96 to
1.04 of it in every class of net), and then adds a Metal2 wire and a Via1
from every pin to its GCell's centre, 3.7 um a pin on average. Local nets
thus carried 2.4 times their routed length. On the top this made the
estimate's WNS 0.78 ns worse than sign-off's.

2 Changes and trials
====================

The trials below were made in this order. Each row gives the change that the
trial added and its figures.

=====  ==========================================  ===========  ======  ======  ===============
Trial  Added                                       Level        Place   Tree    Global route
=====  ==========================================  ===========  ======  ======  ===============
13a    repair to stage margin, registered twiddle  top          +0.68   --      --
13b    carry-save second stage, new wire values    top          +0.82   +0.58   +0.23 / +0.23
13c    as 13b, partition rebuilt first             partition    +1.07   +1.66   +1.67
13c                                                top          +0.89   +0.62   +0.02 / -0.12
14a    carry-save Booth rows, bank differences,    top          +0.82   +0.66   crashed
       last electrical repair
14b    as 14a, partition Metal5 value              partition    +1.07   +1.66   +1.67
=====  ==========================================  ===========  ======  ======  ===============

The global-route column gives the estimate before repair and after the
stage's last route. In 13b the stage ended with 128 pins over the flow's
slew and load limits, among them a 3.2 ns slew and several hold buffers:
hold repair came after the last electrical repair, and each full route moved
nets. In 13c the last global route read -0.12 ns on a path whose launching
flop drove 0.238 pF at 0.77 ns of slew, with 0.42 ns between its launch and
capture clocks. Both led to one more electrical repair and route at the end
of the stage.

In 14a the worst placed path was the halved sum (``half_operand[28]``,
+0.82 ns), which ran from the bank select through the sum's adder, and the
stage crashed after hold repair::

    [INFO RSZ-0032] Inserted 1 hold buffers.
    Signal 11 received
     2# sta::Properties::getProperty(sta::PathEnd*, ...)

``mend_hold`` read the next path of a list after ``insert_buffer`` had
changed the netlist. The halved sums are now formed ahead of the bank
select, and the repair procedures collect their targets before they edit
the netlist. Neither change has had a trial of its own; run 15 is the first
run with them.

3 Partition correlation
=======================

The check's figures on the trials' routed partitions are listed below. In
13c the layer values were those fitted to run 11, in 14b Metal5's
capacitance was the mean of run 11's and 13c's fits.

===========================  ==========  ==========  ==========
Check (limit)                Run 11      13c         14b
===========================  ==========  ==========  ==========
wns_estimate (0.15 ns)       0.176       0.003       0.002
rc_cap_estimate (5%)         +27.90      -0.15       -0.46
rc_cap_Metal4 (5%)           --          -2.95       +3.78
rc_res_Metal4 (5%)           --          -1.08       +6.48
rc_cap_Metal5 (5%)           --          +8.81       +4.75
===========================  ==========  ==========  ==========

Run 11's column is the check as it stood then, on the platform's values. The
Metal4 resistance and Metal5 capacitance of the flow are now the means of
13c's and 14b's fits (commit f51f269), within 3.7% and 0.2% of each. The
other layers stayed within 1% in both trials.

4 Not checked
=============

No trial reached the detailed route, so no trial has a sign-off figure, a
stage loss or a routed correlation at the top. The top's figures of 13b and
14a rest on run 11's partition views. The placed figure 14a and the
partition's figures 13c and 14b were made with 4 to 8 threads and are not
those of a pinned run.
