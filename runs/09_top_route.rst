==================================
Run 8: top clock tree and routing
==================================

1 Partition pins on the abstract's edge
=======================================

The first detailed route of the top stopped at pin access::

    [ERROR DRT-0073] No access point for u_ant0/core_clk (fsc_antenna).

The partition's grid puts rails, straps and via stacks on its north and
south edges, 0.63 um beyond the die, and ``write_abstract_lef
-bloat_occupied_layers`` drew every layer's blockage to that box. The pins on
the south edge (``core_clk`` and ``core_rst_n``, Metal4) then lay inside a
blockage with no way in from outside. ``flow/fsc_antenna/views.tcl`` now cuts
each layer's blockage back to the die and blocks the 456 grid shapes outside
it one by one, on their own layers (commit b717b94). The partition's
database, netlist and GDS are unchanged, so its sign-off (run 7) stands.

2 Clock tree
============

The top's first tree met the stage's timing but was far too large. Below
the scripted trunk the tree builder gave each of the 87 core clock gates an
H-tree of its own, with leaves of four flops and a repeater every 100 um,
and did not balance those trees against the free one. A leaf balance then
lifted about 4,000 flops to the latest gate's arrival, one buffer a leaf.
The gated flops are now grouped by place, eight to a leaf buffer behind a
root buffer at the gate, the buffer distance below the tap is 250 um, and
each branch is balanced at its head: a chain ahead of each gate's clock pin
and trunk buffers at the free tree's root (commit 34b5ab3).

The table compares the clock tree stage of both versions on the same placed
database (slow corner, placement parasitics, so the figures are estimates).

=================================  =====================  =====================
Figure                             Leaf balance           Branch balance
=================================  =====================  =====================
Clock buffers                      4,229                  1,417
Insertion to top flops (ns)        2.856 / 3.587 / 3.943  2.982 / 3.248 / 3.565
Skew over top flops, slow (ns)     0.787                  0.269
Skew over top flops, fast (ns)     0.426                  0.253
Partition flops against top (ns)   +0.016 to +0.022       -0.016 to -0.024
SRAM clock lead, slow (ns)         0.89 to 0.93           0.86 to 0.94
Setup / hold after repair (ns)     -0.04 / -0.02          +0.03 / +0.04
Placed cells                       38,315                 35,580
=================================  =====================  =====================

Insertion is given as earliest, mean and latest arrival. The SRAM lead is
measured from the top flops' mean arrival to each SRAM clock pin's late
arrival. The partitions are balanced in the slow scene only; at the fast
corner their flops arrive 0.14 ns ahead of the top's.

3 Global route
==============

The first global route with the new abstract ended with 3 to 5 GCells one
track over, all on Metal5 at the west edge of the SRAM column. The stage now
goes on below 20 and stops above it, and the detailed router clears such
spots. With congestion allowed, an incremental route after repair stopped
on one GCell, and the parasitic estimate after the diodes found no routes
(EST-0005), so the design is routed in full after repair and again after
the diodes. In run 8 setup read -2.20 ns before repair (the engine's
multiplier nets of 0.25 to 0.34 pF) and -1.19 ns on the last global route,
with hold at +0.05 ns and 3 GCells over.

4 Detailed route over the SRAMs
===============================

The first detailed route stalled at about 720 faults after ten
optimization passes (5,659 in the first pass, 735 at the ninth), every one
of them over ``u_work1`` and its channel (x 2,700 to 3,100 um, y 1,000 to
1,320 um)::

    471 on Metal4, 139 on Metal5, 109 on TopMetal1, 34 on Via4
    513 shorts, 213 metal spacing, 34 cut spacing
    srcs: net:net12879 net:VSS ... inst:u_engine.u_work1.u_macro

The SRAM's Metal4 holds its upright supply pins and 113 obstruction
rectangles with gaps between them, which both routers take for free tracks.
Signals from the engine to ``u_ref`` and the north region crossed
``u_work1`` there and shorted to its supply pins. The routing stage now
blocks Metal4 over every SRAM before global routing, so that signals cross
the SRAMs on Metal5 and TopMetal1.

5 Route and sign-off
====================

The run used the flow of commit 906e27f with the GDS merge of commit 6977776,
8 threads, and the partition of run 7 through its views of commit b717b94.
The detailed route reached no fault after eight passes and two antenna
rounds. The kit's two 2P SRAM streams name the same bit-cell sub-cells
differently, so 28 cells of the partition's stream are renamed in the
merge, and the pattern of empty kit cells had lost its backslash on the way
to the GDS step; both are fixed in commit 6977776.

The whole ``signoff run signoff/fsc_top.toml -j 8`` (configuration of commit
4079089) ended::

    FAIL  structure    5 of 6 items passed, 44 s
    FAIL  crossings    3 of 4 items passed, 104 s
    FAIL  electrical   11 of 19 items passed, 128 s
          fail slew/func/slow_1p08V_125C: 33 pins over; worst place12768/A 3.564 ns (at most 2.507)
          fail capacitance/func/slow_1p08V_125C: 40 pins over; worst place14582/X 488.8 fF (at most 300)
    FAIL  slack        36 of 39 items passed, 138 s
          fail setup/func/slow_1p08V_125C: -2.0106 ns (at least 0), u_engine.cross_word[13]$_DFF_P_/Q
               to u_engine.u_butterfly.data_sum[16]$_DFF_P_/D; 81 of 10423 endpoints miss, by 30.22 ns in all
          fail hold/func/fast_1p32V_m40C: -0.049272 ns (at least 0); 6 of 10344 endpoints miss
    FAIL  clocks       14 of 16 items passed, 204 s
          fail slew/func/typ_1p20V_25C: 179.46 ps (at most 150), u_engine.fit_word[12]$_DFF_P_/CLK; 2 of 4794 pins over
    FAIL  equiv        5 of 6 items passed, 207 s
          fail macros: 16 of 2338 macro inputs differ from the synthesised netlist: u_ant3/scan_in[0], ...
    PASS  ir           2 of 2 items passed, 467 s
    PASS  gatesim      22 of 22 items passed, 505 s
    PASS  lvs          12 of 12 items passed, 520 s
    FAIL  rtl          4 of 6 items passed, 670 s
    PASS  drc          3 of 3 items passed, 1311 s
    SIGNOFF FAIL fsc_top (not signed off): 23 passed; failed: equiv, rtl, structure, crossings, slack, clocks, electrical

The main figures (written to ``runs/signoff.csv``) are 37,062 synthesised
cells, 164.4 mW, static IR drop 0.21% on VDD and 0.20% on VSS from the 42
TopMetal2 feed points of each rail, and a die of 5.92 mm2.

Structure failed on the eight ``sym_tkeep`` outputs, which are held high
by design, and crossings on the configuration FIFO's Gray pointers, its
request and acknowledge, its words and flags, and the synchronized resets,
none of which had an entry. Both are configuration gaps: with the entries
added, ``signoff run --only crossings,structure`` on the same layout passes
both (8 of 8 and 7 of 7 items).

The setup, slew and capacitance misses sit on the FFT engine's butterfly
and multiplier. Their nets reach 0.3 to 0.49 pF because the engine's cells
spread over the top's logic column, and repair after global routing left
buffers of drive 1 on some of them. Setup read -1.27 ns on the flow's own
extraction with typical rules and -2.01 ns at sign-off, which adds 12% of
capacitance at the slow corner. The equivalence and RTL checks fail on the
partitions' ``scan_in`` pins, which the top's scan stitching drives and the
RTL ties low; ``[[inserted]]`` accepts only top-level ports, so this stays a
'tool:' row, with the scan flush and the gate-level runs standing in.

6 Own checks
============

The table gives the project's own checks on run 8's final netlists and
sign-off parasitics of both levels.

========================================  ===============  ==========  ========
Check                                     Figure           Limit       Result
========================================  ===============  ==========  ========
Flat setup, func, slow (ns)               -2.011           0           FAIL
Flat setup, shift, slow (ns)              -0.727           0           FAIL
Flat hold, func and shift, slow (ns)      +0.064           0           PASS
Flat hold, func and shift, fast (ns)      -0.049           0           FAIL
Flat skew over flops, slow / fast (ns)    0.517 / 0.280    0.7         PASS
Flat insertion, slow / fast (ns)          3.059 / 1.452    5.1         PASS
Top scan flush, 8 chains                  0 mismatches     none        PASS
Top scan flush, chain 2 cut               detected         detected    PASS
========================================  ===============  ==========  ========

The shift-mode setup miss is flat only. In shift the raw ``core_rst_n``
reaches the partitions' flops through both levels' reset trees, 9.12 ns
against one core period, a path that neither level sees alone.

7 ECO stage
===========

``flow/fsc_top/eco.tcl`` repairs on the routed database with extracted
parasitics. On run 8 it inserted 39 buffers, resized 18 cells and added 11
hold buffers, but its detailed route did not finish. The router cannot read
back its own off-grid access to macro and die pins (DRT-1010, non-orthogonal
wire, on 33 nets), and with the wiring of all 2,171 such nets removed it
started from 426,707 faults without fresh guides. The stage is kept as a
target of its own and is not in the chain to the final database.

8 Not run
=========

The four-state reset simulation and the partition's utilization ran in CI
and in run 7 and were not repeated on run 8. The RC correlation and stage
margins were measured on the partition only. No full ``make signoff`` from
a clean checkout was run: run 8 was built by the flow's targets from the
partition of run 7.
