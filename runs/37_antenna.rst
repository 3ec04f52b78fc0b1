======================================================================
Runs 37 to 41: antenna rule on the merged layout, release 1.5
======================================================================

Release 1.4's merged GDS breaks the kit's cumulative antenna rule on
SRAM inputs and on a buffer that shares a net with two of them, once the
metal and gates inside the SRAMs are counted and a driver or diode counts
only from the metal layer that joins it to the gate (Design Review,
finding C-22). Sign-off's antenna check and ``check_antennas`` passed,
since neither sees the SRAMs' inner wires or the layer at which a driver
joins. Runs 37 to 40 were built at 12 threads on a new machine: run 37
rebuilt main at commit 2823601 (release 1.4's flow) from an empty build,
and runs 38 to 40 took its top from the tree (``5_cts.odb``) or from a
later stage, as each fix needed. Run 41 is ``make release`` of release
1.5.

1 The Check
===========

``scripts/antenna_strict.sh`` writes a copy of the kit's antenna deck into
the build folder with four edits, each of which must apply exactly once:
the with-diode flag is never set, each layer's ratio sees the diffusion
that the layers up to it join, that layer's area counts only where none
is joined, and the rule values are read from the kit's folder. The kit's
limits stand (200 for the cumulative metal ratio, 20 for vias). KLayout
runs it on the top's merged GDS, ``scripts/antenna_strict.py`` reads every
marker with its ratio, and ``scripts/antenna_strict_pins.tcl`` names the
cell that holds each marked gate. The check fails on any marker, on a
missing tool, deck, GDS or report, on an edit that does not apply, and on
any report item it cannot read. ``make signoff`` runs it beside the two
sign-off runs (``own-antenna-run``), and ``own-antenna`` judges its result
among the own checks.

Run 37's GDS is the bad input. The check failed with 44 markers on five
gates, each marked on its first failing layer and every layer above::

    GATE 3057.595 956.987 Ant.b_Metal4 262.0 Ant.b_Metal4 262.0 u_engine.u_work0.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist (block input, pin not resolved)
    GATE 3081.565 1231.378 Ant.b_Metal5 241.7 Ant.b_Metal5 241.7 u_engine.u_work1.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist (block input, pin not resolved)
    GATE 3081.565 956.987 Ant.b_Metal4 209.0 Ant.b_Metal4 209.0 u_engine.u_work0.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist (block input, pin not resolved)
    GATE 3107.950 605.945 Ant.b_Metal2 240.8 Ant.b_Metal4 254.1 place14099 sg13g2_buf_2 A:net16129
    GATE 3245.955 990.588 Ant.b_Metal3 204.8 Ant.b_Metal4 215.1 u_engine.u_work0.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist (block input, pin not resolved)
    CHECK fsc_top_antenna_strict 44 0 FAIL

``place14099`` shares ``net16129`` with ``A_ADDR[3]`` of ``u_acc2`` and
``u_acc3``; a drive-8 buffer drives it. The partition's own GDS gave no
marker (3 minutes), and the top's check took about 15 minutes at 4
threads.

On its first run on run 38 the check stopped with "report not read":
KLayout wrote its report relative to the GDS's folder, since the path was
relative, and still exited 0. The script now makes every path absolute
and fails if the report is missing.

2 Run 38: Diodes at the Blocks' Pins
====================================

The routing stage's partition boundary diodes were placed before its
repair and covered only the partitions. Run 38 places a diode at every
input of a partition or SRAM and at every gate that a block output drives
(``place_block_diodes``), after the stage's repairs and electrical rounds
and before its antenna repair, with the placed cells locked while the
diodes are legalized::

    [INFO FLW-0151] 2330 diodes at hardened block inputs, 495 at gates that block outputs drive
    max displacement           45.9 u
    [INFO FLW-0157] global route block_diodes: overflow 0 (limit 0)

The ECO gives a diode to any block input without one within 50 um and to
any gate without one within 10 um. The top passed sign-off (setup
+0.702 ns, hold +0.040 ns), and the check fell to one gate::

    GATE 3107.065 1231.378 Ant.b_Metal2 228.6 Ant.b_Metal2 228.6 u_engine.u_work1.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist (block input, pin not resolved)
    CHECK fsc_top_antenna_strict 12 0 FAIL

A KLayout netlist of the region up to Metal2 put that gate's net on three
pins of one tie net, ``A_BIST_ADDR[3]``, ``[2]`` and ``[7]`` of
``u_work1``, joined by short top-level Metal2 jogs: 45.7 um2 of Metal2 on
a single gate of 0.20085 um2, with no diffusion. The placement stage
merges neighbouring tie cells, up to 8 pins on one net, and the three
pins' inner wires then weigh on one input gate until Metal3 joins the tie
cell or the net's five diodes.

3 Run 39: A Tie Cell for Each Block Input
=========================================

The routing stage now gives each block input on a shared tie net a tie
cell of its own at its pin, whose output diffusion stands in for the
diode, and also places diodes at the other gates on a block input's data
net (such as ``place14099``)::

    [INFO FLW-0155] 1548 block inputs on shared tie nets given tie cells of their own, 333 shared ties removed
    [INFO FLW-0151] 750 diodes at hardened block inputs, 909 at gates on block pins' nets

The check passed with no marker::

    CHECK fsc_top_antenna_strict 0 0 PASS

Sign-off failed its electrical check at the slow corner::

    fail slew/func/slow_1p08V_125C: 2 pins over; worst u_engine.u_work0.u_macro/A_DIN[2] 0.723 ns (at most 0.5952), u_engine.u_work0.u_macro/B_DIN[6] 0.6331 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_engine.u_work0.u_macro/A_DOUT[17] 64.76 fF (at most 64)

Both inputs are driven by a drive-1 scan flop 177 um away. The ECO's
step for SRAM inputs' weak drivers counted the SRAM pin's diode, about
20 um beyond the pin and so more than 200 um from the flop, as a far
load, and gave it the drive-4 buffer, which then drove the diode alone;
the SRAM pin stayed on the flop, and the ECO put a second diode beside
it. ``A_DOUT[17]`` drives one flop 190 um away and the diode beside it,
and the ECO's repair leaves nets that an SRAM drives as they are.

4 Run 40: ECO for the Diodes' Load
==================================

The ECO's driver step now leaves diodes out of the far loads, moves each
diode with the far load beside it, and takes loads over 150 um from the
driver as far (200 um before). A new step gives every SRAM output with a
load over 150 um from its pin a drive-4 buffer at the pin for all its
loads, and the block diodes then come after both. Run 40 ran the ECO and
the stages after it from run 39's routed database::

    [INFO FLW-0175] 68 drivers of SRAM inputs with loads over 150 um away made drive 4, 12 far load groups buffered
    [INFO FLW-0226] 16 SRAM outputs with loads over 150 um away buffered at the pin
    [INFO FLW-0189] 3 diodes added at hardened block inputs, 61 at gates on block pins' nets
    [INFO FLW-0171] edits: 131 cells new, 100 resized, 0 moved
    [INFO FLW-0170] 442 of 39908 signal nets routed again
    [INFO FLW-0194] 38426 of 39908 signal nets keep the routing stage's wires

The top's record sign-off passed, the antenna check gave no marker, and
every own check of both levels passed::

    SIGNOFF PASS fsc_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    CHECK fsc_top_antenna_strict 0 0 PASS
    CHECK flat_setup_func_slow                 0.674     0.000 PASS
    CHECK flat_hold_func_fast                  0.029     0.000 PASS
    CHECK clock_skew_slow                      0.445     0.700 PASS
    CHECK fsc_top_wns_estimate                 0.130     0.150 PASS
          WNS 0.544 ns on global-route estimates, 0.674 ns extracted (func, slow_1p08V_125C)
    CHECK fsc_top_grt_loss                    -0.024     0.260 PASS

The estimate's WNS now lies 0.130 ns from the extraction, against 0.038 ns
on release 1.4; the paths behind it were not taken apart. The record is
commit 6cad330.

5 Run 41
========

Run 41 is ``make release`` at 6cad330 in a clean clone with an empty
build folder and an empty home folder, 12 threads. It reproduced run 40:
the top's ``5_cts.odb``, ``6_1_grt.odb``, ``6_2_route.odb``,
``6_3_eco.odb``, ``6_final.v`` and ``6_final.def``, and the partition's
``6_final.def``, equal run 40's byte for byte, and every own check gave
the same line. Both levels gave SIGNOFF PASS, the record included, the
antenna check gave no marker, both release bars passed, and the hand-off
read-back passed::

    SIGNOFF PASS fsc_antenna: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS fsc_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    CHECK fsc_top_antenna_strict 0 0 PASS
    all own checks passed
    handoff read-back passed
    release: still at commit 6cad33097061b6b6a54be9f7424cb6e86065a672, clone clean

All 85 read-back items passed, and the manifest reads "tree clean". Its
LEF, Liberty and netlist views of both levels have the same MD5 sums as
those that ``make handoff`` wrote on run 40's build; the GDS and SPEF
files differ in their sums.

The wall time of each step is listed below, from ``build/wall_times.txt``.
The antenna check ran beside the two sign-off runs.

=================================  =========
Step                               Run 41
=================================  =========
Partition flow, synthesis to       482 s
views
Top flow, synthesis to GDS         4,025 s
Partition sign-off                 415 s
Antenna check (beside sign-off)    756 s
Top sign-off                       968 s
Own checks                         600 s
Release bars, both levels          619 s
Hand-off                           58 s
=================================  =========

Run 41 took 120 minutes in all.

6 Figures Before and After
==========================

The table compares release 1.4 (runs 34 and 35) and release 1.5 (runs 40
and 41) at the slow corner, each stage's own summary for setup and hold
and the own flat check for skew and insertion delay.

================================  =================  =================
Figure                            Release 1.4        Release 1.5
================================  =================  =================
antenna check, marked gates       5 (at most 262)    0
block tie cells, block diodes     none, partition    1,548; 750 and
                                  pins only          909, 64 by the ECO
global route setup, hold          +0.67, +0.08 ns    +0.65, +0.08 ns
detailed route setup, hold        +0.80, +0.00 ns    +0.75, +0.01 ns
detailed route flat skew,         0.360, 2.884 ns    0.356, 2.881 ns
insertion
ECO setup before its edits        +0.51 ns           +0.46 ns
ECO nets routed again             403 of 38,633      442 of 39,908
ECO cells new, resized            121 new, 92        131 new, 100
                                  resized            resized
ECO SRAM drivers made drive 4     65 (200 um)        68 (150 um)
ECO SRAM outputs buffered         none               16
sign-off setup (func, slow)       +0.704 ns          +0.674 ns
sign-off hold (fast)              +0.038 ns          +0.028 ns
flat skew at sign-off, slow       0.419 ns           0.445 ns
flat skew at sign-off, fast       0.215 ns           0.203 ns
flat insertion, slow              2.938 ns           2.966 ns
nominal latency, slow and fast    2.742, 1.278 ns    2.768, 1.262 ns
placed cells (top)                39,044             41,333
cell area (top)                   663,720 um2        679,101 um2
power (estimate)                  161.3 mW           161.3 mW
IR drop (top)                     0.24%              0.24%
post-route WNS, estimate against  0.038 ns           0.130 ns
extraction
stage losses (placement, tree,    0.206, 0.076,      0.236, 0.106,
global route)                     -0.034 ns          -0.024 ns
================================  =================  =================

The top's stages up to the tree are unchanged, so placement (+0.91 ns) and
tree (+0.78 ns, skew 0.264 ns) figures are release 1.4's. Hold at sign-off
is 0.010 ns below release 1.4's and above the 0 ns target.

7 Not Run or Open
=================

- The partition's flow has no block diodes or tie cells of its own, and
  its tie nets still join up to 8 SRAM pins. Its layout gives no marker,
  alone or inside the top's GDS; the fix waits for a release of the
  partition.
- The check names the cell that holds a marked gate, but not the SRAM
  pin, since an SRAM's input gates can lie far from its pins.
- The estimate's WNS lies 0.130 ns from the extraction, within the 0.15 ns
  limit but closer to it than on release 1.4.
- Run 37's top was not signed off; its GDS serves as the bad input of the
  antenna check.
- The open items of release 1.4 stay as they were (README, Weaknesses).

8 Run 42: The ECO's SRAM Steps Share Their Lookups
==================================================

After release 1.5 the ECO's two SRAM steps were given one list of SRAMs
and one timing-pin lookup, and ``is_diode`` now compares the master with
``DIODE_CELL``; before, it also matched the partition ``fsc_antenna``. Run
42 ran the ECO and the stages after it at 12 threads from run 40's routed
database. Its ``6_3_eco.odb``, ``6_final.v`` and ``6_final.def`` equal
run 41's byte for byte, so sign-off and the own checks were not run
again.
