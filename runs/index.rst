==========
Run record
==========

1 Runs
======

Each run below was made from the committed sources at the commit it names,
with the flow's thread count pinned (8 threads for the partition and for
run 8, 6 for the top's placement runs 3 and 4; runs 10 and 11 as their
records say). Timing is at the slow corner (1.08 V, 125 C) with 5% OCV, the
specification's uncertainty and scan flops in. Before the clock tree the
clocks are ideal and wires are placement estimates, so every placed figure
is an estimate. The top's figures use the partition's views written from its
placed database, which are estimates too.

The table lists every run that decided something.

=====  ===========  ===========  ===========  ========  =========  ==========  =========  ==========  ===========================
Run    Level        Stage        WNS (ns)     TNS (ns)  Hold (ns)  Overflow    DRC        Cells       Record
=====  ===========  ===========  ===========  ========  =========  ==========  =========  ==========  ===========================
1      fsc_antenna  placement    +0.77        0.00      not run    not run     not run    17,960      `01_antenna_place.rst`_
2      fsc_antenna  placement    +0.92        0.00      -0.65      not run     not run    15,644      `01_antenna_place.rst`_
3      fsc_top      placement    -0.89        -16.29    not run    2           not run    34,712      `02_top_place.rst`_
4      fsc_top      placement    +0.03        0.00      not run    3           not run    32,487      `02_top_place.rst`_
5      fsc_antenna  sign-off     +1.35        0.00      +0.04      0           0          16,093      `03_antenna_route.rst`_
6      fsc_antenna  sign-off     +1.35        0.00      +0.04      0           0          16,093      `04_antenna_signoff.rst`_
7      fsc_antenna  sign-off     +1.35        0.00      +0.04      0           0          16,093      `05_antenna_pass.rst`_
8      fsc_top      sign-off     -2.01        -30.22    -0.049     3           0          36,998      `09_top_route.rst`_
9      fsc_top      glob. route  -1.17        -56.28    -0.00      1           not run    not taken   `10_top_closure.rst`_
10     fsc_antenna  sign-off     +1.35        0.00      +0.042     0           0          16,093      `10_top_closure.rst`_
10     fsc_top      sign-off     +0.226       0.00      +0.030     0           0          37,677      `10_top_closure.rst`_
11     fsc_antenna  sign-off     +1.35        0.00      +0.042     0           0          16,093      `11_clock_balance.rst`_
11     fsc_top      sign-off     +0.099       0.00      +0.028     0           0          37,680      `11_clock_balance.rst`_
12     fsc_antenna  sign-off     +1.67        0.00      +0.080     0           0          16,056      `12_partition_rc.rst`_
12     fsc_top      sign-off     -0.407       -0.48     not kept   0           not run    not kept    `12_partition_rc.rst`_
13     fsc_top      glob. route  -0.12        -0.66     not kept   0           not run    not kept    `13_closure_trials.rst`_
14     fsc_antenna  glob. route  +1.67        0.00      not kept   0           not run    not kept    `13_closure_trials.rst`_
15     fsc_top      placement    +0.86        0.00      not run    not run     not run    not kept    `15_closure_signoff.rst`_
16     fsc_antenna  sign-off     +1.671       0.00      +0.073     0           0          16,049      `15_closure_signoff.rst`_
16     fsc_top      sign-off     -0.177       -0.77     not kept   0           not run    38,821      `15_closure_signoff.rst`_
17     fsc_antenna  sign-off     +1.671       0.00      +0.073     0           0          16,049      `15_closure_signoff.rst`_
17     fsc_top      sign-off     +0.079       0.00      +0.052     0           0          38,821      `15_closure_signoff.rst`_
18     fsc_top      clock tree   +0.66        0.00      +0.05      not run     not run    not kept    `18_release.rst`_
19     fsc_antenna  sign-off     +1.671       0.00      +0.073     0           0          16,049      `18_release.rst`_
19     fsc_top      sign-off     +0.302       0.00      +0.042     0           0          39,046      `18_release.rst`_
20     fsc_top      sign-off     +0.332       0.00      +0.032     0           0          39,134      `18_release.rst`_
21     fsc_antenna  sign-off     +1.671       0.00      +0.073     0           0          16,049      `18_release.rst`_
21     fsc_top      sign-off     +0.332       0.00      +0.032     0           0          39,134      `18_release.rst`_
22     fsc_top      glob. route  +0.08        0.00      -0.39      not run     not run    not kept    `18_release.rst`_
23     fsc_top      sign-off     +0.382       0.00      +0.050     0           0          39,188      `23_closure.rst`_
24     fsc_antenna  sign-off     +1.671       0.00      +0.073     0           0          16,049      `23_closure.rst`_
24     fsc_top      sign-off     +0.382       0.00      +0.050     0           0          39,188      `23_closure.rst`_
25     fsc_antenna  sign-off     +1.671       0.00      +0.073     0           0          16,049      `25_release.rst`_
25     fsc_top      sign-off     +0.382       0.00      +0.050     0           0          39,188      `25_release.rst`_
26     fsc_top      glob. route  +0.27        0.00      +0.08      0           not run    not kept    `25_release.rst`_
27     fsc_antenna  sign-off     +1.671       0.00      +0.073     0           0          16,049      `25_release.rst`_
27     fsc_top      sign-off     +0.675       0.00      +0.048     0           0          39,235      `25_release.rst`_
28     fsc_top      sign-off     +0.675       0.00      +0.048     0           0          39,235      `25_release.rst`_
29     fsc_top      sign-off     +0.675       0.00      +0.048     0           0          39,235      `29_release.rst`_
30     fsc_antenna  sign-off     +1.671       0.00      +0.073     0           0          16,049      `29_release.rst`_
30     fsc_top      sign-off     +0.675       0.00      +0.048     0           0          39,235      `29_release.rst`_
31     fsc_top      sign-off     +0.641       0.00      +0.050     0           0          39,207      `31_release.rst`_
32     fsc_antenna  sign-off     +1.671       0.00      +0.073     0           0          16,049      `31_release.rst`_
32     fsc_top      sign-off     +0.641       0.00      +0.050     0           0          39,207      `31_release.rst`_
33     fsc_top      sign-off     +0.641       0.00      +0.050     0           0          39,207      `31_release.rst`_
34     fsc_antenna  sign-off     +1.671       0.00      +0.073     0           0          16,049      `34_release.rst`_
34     fsc_top      sign-off     +0.704       0.00      +0.038     0           0          39,044      `34_release.rst`_
35     fsc_antenna  sign-off     +1.671       0.00      +0.073     0           0          16,049      `34_release.rst`_
35     fsc_top      sign-off     +0.704       0.00      +0.038     0           0          39,044      `34_release.rst`_
36     fsc_top      sign-off     +0.704       0.00      +0.038     0           0          39,044      `34_release.rst`_
37     fsc_top      final        +0.70        0.00      +0.04      0           0          not taken   `37_antenna.rst`_
38     fsc_top      sign-off     +0.702       0.00      +0.040     0           0          41,230      `37_antenna.rst`_
39     fsc_top      final        +0.73        0.00      +0.04      0           0          not taken   `37_antenna.rst`_
40     fsc_top      sign-off     +0.674       0.00      +0.028     0           0          41,333      `37_antenna.rst`_
41     fsc_antenna  sign-off     +1.671       0.00      +0.073     0           0          16,049      `37_antenna.rst`_
41     fsc_top      sign-off     +0.674       0.00      +0.028     0           0          41,333      `37_antenna.rst`_
42     fsc_top      sign-off     +0.674       0.00      +0.028     0           0          41,333      `37_antenna.rst`_
=====  ===========  ===========  ===========  ========  =========  ==========  =========  ==========  ===========================

Cells are placed standard cells without the SRAMs and, at the top, without
the partitions. Run 8's overflow is that of the top's first global route,
which the detailed route cleared. Run 9's figures are the flow's estimate
on its last global route (commit 1d4ea3a); with TopMetal1 at full capacity
the same stage read -0.55 ns (commit 3fab707, as in run 10). Run 10's
figures are sign-off's, and so are run 11's (run 10's partition and routed
top, with the ECO of commit 62dae59). Run 12 (commit f5d6034, since
reverted) rebuilt both levels with fitted wire values in the partition's
flow; its top figures are sign-off's setup check, stopped before the other
checks had run. Runs 13 and 14 are trials to the global route, and their rows give the
last trial of each level (13c and 14b in their record). Run 15 stopped in
the top's global route. Run 16's top figures are sign-off's setup check;
the run was stopped in the top's DRC. Run 17 reused run 16's stages up to
the top's detailed route and ran a new ECO (commit 722d278). Run 18 was
ended with its session in the top's global route, and its row gives the
tree's figures. Run 19 reused run 18's stages up to the tree, and its top
failed sign-off on two antenna nets and one fanout (findings C-8 and C-9).
Run 20 is the ECO of commit 6ae4a08 on run 19's routed top. Run 21 is
``make release`` from an empty build (release 1.0), and it reproduced run
20's figures at both levels. Run 22 is a trial of placement repair taken to
the global route (22a in its record), not landed. Run 23 is ``make
signoff`` from an empty build whose top was built three times, each time
from the stage that the next commit changed, and recorded by a
``--record`` sign-off (commit 9f92af8). Run 24 is ``make release`` from
an empty build; its ``make signoff`` passed every check of both levels
and exited 0, reproducing run 23's record. Run 25 is ``make release`` of
release 1.2 from an empty build (commit be1d718), whose layout equals run
24's. Run 26 added the flow's fixes of findings C-12, C-13 and C-15 and
stopped in the top's global route on its electrical check, whose row gives
that stage's figures. Run 27 mended it and failed the top's sign-off on a
netlist naming fault (finding C-20) and the record; its top's figures are
sign-off's. Run 28 is a trial of the naming fix from run 27's placed top.
Run 29 built the same flow with the naming fix at commit 355a0fa, from run
25's partition and top floorplan, and recorded its top's sign-off; one own
check failed on it (finding C-21). Run 30 is ``make release``
of that flow from an empty build (commit f34260e), which reproduced run
29 and failed on the same own check. Run 31 added global-route repair to
0.65 ns (finding C-21) and built the top again from the global route of
run 29's copy, at commit 1ea0231, and recorded its top's sign-off. Run 32
is ``make release`` of release 1.3 from an empty build (commit 8b86cea),
which reproduced run 31. Run 33 built the top again from the tree at
commit 1dc8324 on a copy of run 32's build, and its tree and global-route
databases, netlist and DEF equal run 32's byte for byte, so its row
repeats run 32's sign-off figures; sign-off was not run on it again.
Run 34 built both levels from an empty build with the host reset fix
(commit d5613d3); its first ECO (run 34a) left the top at +0.370 ns and
failed the own margin check, and its row gives the ECO of commit 92b8a19
run again from the same routed database, recorded as commit df185a2.
Run 35 is ``make release`` of release 1.4 from an empty build (commit
df185a2). Run 36 reran the top's ECO with a simpler test for its new
buffers on run 34's build; its ECO database, netlist and DEF equal run
35's byte for byte, so its row repeats run 35's sign-off figures; sign-off
was not run on it again.
Runs 37 to 40 were built on a new machine (run record ``37_antenna``).
Run 37 rebuilt both levels at commit 2823601 from an empty build; its top
figures are the flow's own final summary, and sign-off was not run on its
top, but the own antenna check failed on its GDS (finding C-22). Its
partition, unchanged, passed sign-off in run 38 and served runs 38 to 40. Run 38 built
the top from run 37's tree with block diodes; its sign-off passed but the
antenna check did not. Run 39 added block tie cells from the same tree,
passed the antenna check and failed sign-off's electrical check, and its
row gives the flow's final summary. Run 40 ran the new ECO on run 39's
routed database and is recorded as commit 6cad330. Run 41 is ``make
release`` of release 1.5 from an empty build (commit 6cad330).
Run 42 reran the top's ECO with shared SRAM lookups on run 40's build;
its ECO database, netlist and DEF equal run 41's byte for byte, so its
row repeats run 41's sign-off figures; sign-off was not run on it again.
Hold at the partition is before the clock tree, where every
SRAM input misses by design until the SRAM clocks are set early. Overflow is
the global router's total overflow on a trial global route of the placed
database.

.. _01_antenna_place.rst: 01_antenna_place.rst
.. _02_top_place.rst: 02_top_place.rst
.. _03_antenna_route.rst: 03_antenna_route.rst
.. _04_antenna_signoff.rst: 04_antenna_signoff.rst
.. _05_antenna_pass.rst: 05_antenna_pass.rst
.. _09_top_route.rst: 09_top_route.rst
.. _10_top_closure.rst: 10_top_closure.rst
.. _11_clock_balance.rst: 11_clock_balance.rst
.. _12_partition_rc.rst: 12_partition_rc.rst
.. _13_closure_trials.rst: 13_closure_trials.rst
.. _15_closure_signoff.rst: 15_closure_signoff.rst
.. _18_release.rst: 18_release.rst
.. _23_closure.rst: 23_closure.rst
.. _25_release.rst: 25_release.rst
.. _29_release.rst: 29_release.rst
.. _31_release.rst: 31_release.rst
.. _34_release.rst: 34_release.rst
.. _37_antenna.rst: 37_antenna.rst

The RC correlation and stage-margin figures of the signed-off partition are
in `08_correlation.rst`_.

.. _08_correlation.rst: 08_correlation.rst

2 Pictures
==========

The placed partition (SRAMs along the north edge, pins on the west, east and
south edges) is ``fsc_antenna_place.png``, and the placed top (four partitions
along the west side, SRAM pairs against the east edge) is
``fsc_top_place.png``; the routed partition of run 5 is
``fsc_antenna_final.png``, and the routed top of run 41 (release 1.5) is
``fsc_top_final.png``. They are drawn from the databases of runs 2, 4, 5 and 40
(whose netlist and DEF equal run 41's)
by ``scripts/layout_picture.tcl`` and ``scripts/layout_picture.py``.
