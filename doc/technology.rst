.. ============================================================================
.. technology.rst
.. Technology set-up of the IHP SG13G2 flow
.. ============================================================================

===================================
Badile-FSC Technology Set-up Notes
===================================

1 Set-up
========

The technology set-up is the ORFS platform folder that both levels read as
``PLATFORM_DIR``. The set-up script, ``flow/platform/build_platform.sh``,
builds it into ``build/platform/ihp-sg13g2`` and is run again by the flow's
``platform`` target whenever a file in ``flow/platform`` changes.

The script copies the stock ``ihp-sg13g2`` platform of the installed ORFS
unchanged, so sign-off, which reads the same stock views, sees the layers,
vias and cells that the layout was made with. It replaces the stock
``config.mk``, ``make_tracks.tcl`` and ``fastroute.tcl`` with the project's,
removes the stock ``pdn.tcl`` and patches no view. The kit's SRAM views
(LEF, Liberty, GDS, Verilog, CDL) are added from the installed kit, and a
macro that the stock platform carries keeps its stock views, because
sign-off looks there first. ``SOURCES`` records both source folders and a
checksum of each file.

The corners that the set-up defines are listed below.

==========  =====================  =====================  ==============================
Corner      Cells                  SRAMs                  Use
==========  =====================  =====================  ==============================
slow        ``slow_1p08V_125C``    ``slow_1p08V_125C``    setup, hold, synthesis
fast        ``fast_1p32V_m40C``    ``fast_1p32V_m55C``    hold
typical     ``typ_1p20V_25C``      ``typ_1p20V_25C``      views only, not in ``CORNERS``
==========  =====================  =====================  ==============================

2 Layers and Tracks
===================

2.1 Layer Use
-------------

A hardened block routes signals on Metal2 to Metal5, with Metal1 for pin
access, and keeps TopMetal1 for its supply straps, which leaves TopMetal1
crossings to the level above it. A chip top routes signals up to TopMetal1
and keeps TopMetal2 for supply only. The set-up defines both pairs of
limits, and a block's configuration picks one. The use of each layer at the
two levels is listed below.

=========  =========  ==========================================  ==============================================
Layer      Direction  ``fsc_antenna`` (block)                     ``fsc_top`` (top)
=========  =========  ==========================================  ==============================================
Metal1     H          pin access, rails                           pin access, rails
Metal2     V          signals                                     signals
Metal3     H          signals, signal pins                        signals, east and west pins
Metal4     V          signals, clock and reset pins               signals, north and south pins
Metal5     H          signals, SRAM straps                        signals, SRAM straps
TopMetal1  V          supply pins (``SUPPLY_PIN_LAYER``)          signals, straps
TopMetal2  H          not used                                    supply pins (``SUPPLY_PIN_LAYER``)
=========  =========  ==========================================  ==============================================

The partition sets no separate clock layers, and its clock nets route on
the signal layers. At the top the clock nets between buffers, which are the
trunk and the tree's upper levels, keep to Metal4 and above, and the trunk's
nets take twice the minimum width and spacing on Metal4 and Metal5.

2.2 Routing Tracks
------------------

The cells' pins lie on a 0.48 um grid in x and on the 0.42 um grid of the
3.78 um row in y, so Metal1 to Metal5 get these two pitches in both
directions. The thick layers keep the stock tracks. The tracks are listed
below, in um.

====================  ========  =======  ========  =======
Layers                x offset  x pitch  y offset  y pitch
====================  ========  =======  ========  =======
Metal1 to Metal5      0.00      0.48     0.00      0.42
TopMetal1             1.46      2.28     1.46      2.28
TopMetal2             2.00      4.00     2.00      4.00
====================  ========  =======  ========  =======

2.3 Global-Route Capacity
-------------------------

The global-route capacity of each routing layer is cut by 30%, so that the
global route leaves the detailed router room at dense pin rows such as the
SRAM edges. The top's routing script eases the cut to 15% on Metal5, where
the placed congestion estimate overflowed at the mouths of the SRAM
channels. It removes the cut on TopMetal1, the only layer that crosses the
channels north to south, because with 15% there the global route of run 9
took the engine's nets round the SRAMs and setup after repair ended at
-0.705 ns, against -0.140 ns with no cut.

3 Cell Lists
============

3.1 Don't-Use Cells
-------------------

The cells that no repair or mapping may choose are listed below with the
reasons that the set-up gives.

=============  ===================================================  ============================================================
Kind           Cells                                                Reason
=============  ===================================================  ============================================================
bus keeper     ``sg13g2_sighold``                                   for three-state nets, which no block has
three-state    ``sg13g2_ebufn_2``, ``sg13g2_ebufn_4``,              There are no internal buses, and a floating net is
               ``sg13g2_ebufn_8``, ``sg13g2_einvn_2``,              untestable under full scan.
               ``sg13g2_einvn_4``, ``sg13g2_einvn_8``
latches        ``sg13g2_dlhq_1``, ``sg13g2_dlhr_1``,                Latches have no scan twin. A latch in the RTL must stop
               ``sg13g2_dlhrq_1``, ``sg13g2_dllr_1``,               synthesis rather than be mapped.
               ``sg13g2_dllrq_1``
clock gates    ``sg13g2_lgcp_1``, ``sg13g2_slgcp_1``                placed only by the synthesis clock-gating step, not chosen
                                                                    for logic or resized by repair
flop           ``sg13g2_dfrbp_2``                                   kept out as in the stock platform. ``sg13g2_dfrbpq_2`` gives
                                                                    the same drive without the second output.
scan flop      ``sg13g2_sdfbbp_1``                                  set-and-reset scan flop, marked don't-use in the kit's Liberty
delay cells    ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,  kept for hold repair, not used for logic or setup buffering
               ``sg13g2_dlygate4sd3_1``
=============  ===================================================  ============================================================

3.2 Clock, Hold and Other Cells
-------------------------------

The cells that the set-up names for each use are listed below with the
reasons that it gives. A row without a reason has none in the set-up.

=================  ===================================================  ===========================================================================
Use                Cells or value                                       Reason
=================  ===================================================  ===========================================================================
clock gate         ``sg13g2_slgcp_1``, pins ``GATE:CLK:GCLK``,          the kit's gate with a test enable, so that scan shift can open the gates.
                   test pin ``SCE``                                     Synthesis ties ``SCE`` low and the scan step connects it.
tree buffers       ``sg13g2_buf_2``, ``sg13g2_buf_4``,                  The kit has no dedicated clock buffers. The plain buffers, drive 2 at the
                   ``sg13g2_buf_8``, ``sg13g2_buf_16``                  leaves to drive 16 on trunks, have rise and fall delays within 15% of each
                                                                        other (slow Liberty, middle of the table).
root buffer        ``sg13g2_buf_16``, repeated at 100 um
leaf cluster       8 sinks at most                                      The Liberty fanout limit binds the tree too.
hold buffers       the three delay cells of section 3.1,                The delay cells give 0.4 to 0.8 ns at the slow corner, several buffers'
                   ``sg13g2_buf_1``                                     worth in one cell. Hold repair lifts them from the don't-use list.
tie cells          ``sg13g2_tiehi`` (``L_HI``), ``sg13g2_tielo``        the kit's fanout limit, so that tied SRAM pins share tie cells instead of
                   (``L_LO``), 8 pins each at most                      taking one each
buffers            ``sg13g2_buf_1`` in synthesis, ``sg13g2_buf_4``      ``sg13g2_buf_1`` joins port-to-port wires in synthesis.
                   at ports
taps, endcaps      none, the stock tap script only cuts rows at macros  The kit's cells tie their own wells, and sign-off sets no tap distance on
                                                                        this kit. No reason is given for the endcaps.
antenna diode      ``sg13g2_antennanp``, pin ``A``
fill               ``sg13g2_fill_8``, ``sg13g2_fill_4``,                no decap cells, because ``sg13g2_decap_4`` and ``sg13g2_decap_8`` placed as
                   ``sg13g2_fill_2``, ``sg13g2_fill_1``                 fill next to other cells break M1.b in the kit's deck. Where the grid needs
                                                                        decap, ``insert_decap`` places it before detailed routing.
=================  ===================================================  ===========================================================================

4 Wire Values
=============

The stages estimate wire parasitics from per-layer R and C. The platform's
``setRC.tcl`` is the stock file, correlated on other designs. Each level
sources a file of layer and via values after it, named by
``LEVEL_RC_TCL``, wherever a stage reads a database or a netlist. The files
are ``flow/fsc_antenna/set_rc.tcl`` and ``flow/fsc_top/set_rc.tcl``.

The global-route estimate routes each net between GCell centres, which
matches the routed length, and then adds a Metal2 wire with one Via1 from
every pin to its GCell's centre, about 3.7 um a pin that the routed layout
does not have. On run 11 this put the estimate's wire capacitance 28% over
the extraction at the partition and 22% over it at the top. The layer
values are therefore the extracted R and C of each layer divided by the
length that the estimate books on it, pin wires included. They depend on
the pins per um of wire, which are more at the partition than at the top,
and one set for both levels missed by 11% at the partition. The placement
value is per um of routed wire, as the placement estimate has no pin wires.

The values were fitted on run 11's routed layouts against sign-off's
slow-corner SPEF, with capacitance scaled by that SPEF's factor of 1.12, so
they are setup-side values. The partition's Metal4 resistance and Metal5
capacitance are the means of the fits on trials 13c and 14b (Runs 13 and 14:
trials of the closure changes, section 3), and the top's Metal5 capacitance
is the mean of the fits on runs 17, 19 and 21. The values are listed below in
ohm/um and fF/um, and in ohm a cut for the vias. The files hold kohm and
pF. Where a level keeps the platform's value, the table says so.

===========================  =========  =========  =========  =========  =========  =========
Layer or wire                Platform   Platform   Partition  Partition  Top        Top
                             R          C          R          C          R          C
===========================  =========  =========  =========  =========  =========  =========
Metal1                       8.546      about 0    platform   platform   platform   platform
Metal2                       2.535      0.1691     0.2297     0.0821     0.2844     0.1112
Metal3                       1.543      0.1828     0.4432     0.1866     0.4491     0.1946
Metal4                       0.6314     0.1665     0.9200     0.2553     0.5008     0.2022
Metal5                       0.6841     0.0857     0.4411     0.1461     0.4437     0.1893
TopMetal1                    not set    not set    not set    not set    0.01076    0.1580
placement (``-signal``)      2.073      0.1731     0.4540     0.1779     0.4331     0.1843
clock (``-clock``)           2.486      0.1448     0.4461     0.1748     0.4449     0.1588
Via1 to Via4, each           2.0                   20                    20
TopVia1                      0.4                   platform              4.0
TopVia2                      0.22                  platform              platform
===========================  =========  =========  =========  =========  =========  =========

The values are refitted by the correlation check,
``scripts/rc_correlation.tcl level=fsc_antenna`` or ``level=fsc_top``, on a
level's routed database and sign-off's extraction of it. It prints one
``FIT`` line a layer and one for the placement value in the files' units,
and ``INFO`` lines with the extracted clock wire and via values. These
replace the lines of the level's file. The check's limits are those of the
Specification, section 3.

On run 24 these values held every layer of the partition within 1.1% of
the extraction, and every layer of the top within 2.5%. The top's Metal5
capacitance was fitted on run 11 (0.1835 fF/um) and read 5.06% low on run
21; the fits of runs 17, 19 and 21 give 0.1834, 0.1912 and 0.1932 fF/um,
and the top now takes their mean, 0.1893 fF/um. The fit on run 24 is
0.1941 fF/um, against which the value reads 2.46% low, so the fit has risen with each layout.
The rise follows the crowding of the channels between the SRAMs, which
carry about 85% of the layer's signal wire. A fit over every Metal5 wire
of runs 18, 21 and 24 gives 0.1017 fF/um plus 0.0878 fF/um for each
occupied neighbouring track, and the neighbours' occupancy rose from
0.836 to 0.859 over those runs (Design Review, finding C-19). The
correlation check prints each layer's capacitance per um between the
SRAMs, over them and elsewhere. A later block fits its own values on its
first routed run, as above, and refits them when its routing changes.

5 Changes Against the Stock Platform
====================================

The set-up only tightens or removes relative to the stock platform and the
kit, so the kit's decks still apply (Specification, section 1). The
differences are listed below.

===============================  ===============================================  ==========================================
Item                             Stock platform                                   Set-up
===============================  ===============================================  ==========================================
tracks, Metal1 to Metal5         same pitch in x and y on Metal1 to Metal4,       the cells' pin grid (section 2.2)
                                 Metal5 at 3.48 um in x
global-route capacity cut        5% on every layer                                30% (section 2.3)
don't-use list                   ``sg13g2_lgcp_1``, ``sg13g2_slgcp_1``,           tightened (section 3.1)
                                 ``sg13g2_sighold``, ``sg13g2_dfrbp_2``
fill cells                       ``sg13g2_fill_1``, ``sg13g2_fill_2``, decaps     decap cells removed (section 3.2)
synthesis Liberty                typical corner                                   slow corner, which sets the period
power grid                       stock ``pdn.tcl`` as the default                 removed, each level brings a grid script
design defaults                  pad ring, I/O placer layers, core margin,        not set, as the set-up holds no value of
                                 macro halo, placement density                    one design
SRAM views                       some single-port macros                          the kit's SRAM views added (section 1)
DRC deck, ``KLAYOUT_DRC_FILE``   ``sg13g2_minimal.lydrc`` as a default            ``sg13g2_minimal.lydrc``, fixed, with no
                                                                                  reason given
===============================  ===============================================  ==========================================

The top's flow also keeps data nets to 1.0 ns of slew and 0.2 pF of load
(``FLOW_MAX_TRANSITION`` and ``FLOW_MAX_CAPACITANCE``), tighter than the
library's 2.51 ns and 0.3 pF that sign-off judges. On run 8 the FFT engine's
nets of 0.25 to 0.49 pF at slews of 1.5 to 3.6 ns cost 1.3 to 2.0 ns a stage
on the failing paths. The limits belong to the flow only, and the SDC that
sign-off reads has none.

6 Use on Another Block
======================

A later block on this kit includes the set-up unchanged. The variables that
the set-up sets are listed below.

=================================================================  ======================================  ===============================================
Variable                                                           Value or source                         Purpose
=================================================================  ======================================  ===============================================
``PROCESS``, ``PLACE_SITE``                                        ``ihp-sg13g2``, ``CoreSite``            process and row site
``TECH_LEF``, ``SC_LEF``, ``GDS_FILES``, ``CDL_FILE``              stock views                             technology and cell views
``CORNERS``, ``*_LIB_FILES``, ``SRAM_*_CORNER``, ``LIB_FILES``     section 1                               corners and Liberty
``SET_RC_TCL``, ``RCX_RULES``                                      stock files                             platform wire values, extraction rules
``MAKE_TRACKS``, ``FASTROUTE_TCL``                                 project scripts                         tracks, global-route layers
``ROUTING_LAYER_ADJUSTMENT``                                       0.30                                    global-route capacity cut
``MIN_ROUTING_LAYER``, ``BLOCK_*``, ``TOP_*``                      section 2.1                             layer limits of the two kinds
``MAX_ROUTING_LAYER``                                              ``BLOCK_MAX_ROUTING_LAYER`` unless set  highest signal layer
``DONT_USE_CELLS``                                                 section 3.1                             cells kept out
``CLOCK_GATE_*``, ``CTS_*``, ``HOLD_BUF_CELLS``, ``TIE*``          section 3.2                             clock, hold and tie cells
``MIN_BUF_CELL_AND_PORTS``, ``PORT_BUFFER_CELL``                   section 3.2                             buffers
``TAP_CELL_NAME``, ``DIODE_*``, ``FILL_CELLS``                     section 3.2                             taps, antenna repair, fill
``LATCH_MAP_FILE``, ``CLKGATE_MAP_FILE``                           stock files                             synthesis mapping
``ABC_DRIVER_CELL``, ``ABC_LOAD_IN_FF``, ``MATCH_CELL_FOOTPRINT``  ``sg13g2_buf_4``, 6.0 fF, 1             synthesis drive, load and sizing
``PWR_NETS_VOLTAGES``, ``GND_NETS_VOLTAGES``, ``IR_DROP_LAYER``    ``VDD`` 1.2 V, ``VSS`` 0 V, Metal1      IR-drop analysis
``TAPCELL_TCL``, ``KLAYOUT_TECH_FILE``, ``KLAYOUT_DRC_FILE``       stock files                             row cuts at macros, layout views, DRC
``FILL_CONFIG``, ``REMOVE_CELLS_FOR_LEC``, ``GDS_ALLOW_EMPTY``     stock files and patterns                metal fill, equivalence check, empty SRAM cells
=================================================================  ======================================  ===============================================

The configuration of a block adds what belongs to its design. The entries
of the two levels are listed below.

==================================  ==================================  ==================================
Variable                            ``fsc_antenna``                     ``fsc_top``
==================================  ==================================  ==================================
``DESIGN_NAME``                     ``fsc_antenna``                     ``fsc_top``
``VERILOG_FILES``, ``SDC_FILE``     ``rtl/*.sv``, level SDC             ``rtl/*.sv``, level SDC
macros (``ADDITIONAL_*``)           two SRAMs                           two SRAMs, partition views
``MAX_ROUTING_LAYER``               ``BLOCK_MAX_ROUTING_LAYER``         ``TOP_MAX_ROUTING_LAYER``
``SUPPLY_PIN_LAYER``                ``BLOCK_SUPPLY_LAYER``              ``TOP_SUPPLY_LAYER``
``LEVEL_RC_TCL``                    partition's fitted values           top's fitted values
synthesis                           ``SYNTH_SCRIPT``, ABC settings      as the partition, ``SYNTH_BLACKBOXES``
clock and repair                    ``SRAM_CLOCK_ADVANCE``,             ``FLOW_MAX_*``, stage margins,
                                    ``HOLD_SLACK_MARGIN``               ``CLOCK_SINK_*``
``PLACE_DENSITY``                   not set                             0.55
floorplan, grid, stages             Tcl stages and ``pdn.tcl``          Tcl stages and ``pdn.tcl``
==================================  ==================================  ==================================

The stages source the file that ``LEVEL_RC_TCL`` names, and a new block
needs one for itself. As the pins per um of wire set the values, the file is
refitted from the lines of the correlation check (section 4) on the first
routed run of the block. The check knows only the two levels of this
design, and the new block is first added to its tables of signal layers and
SRAMs.
