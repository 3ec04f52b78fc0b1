# ============================================================================
# fsc_top.toml
# Sign-off configuration of the top level
# ============================================================================
include  = "signoff/fsc_top.limits.toml"
design   = "designs/fsc_top.json"
patience = 4

# The build folder can be set on the command line (-D top=FOLDER), so that
# a copy of one run is judged while the flow goes on.
[vars]
top = "build/fsc_top"

[files]
synth = "$top/1_synth.v"
odb   = "$top/6_final.odb"
gds   = "$top/6_final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/fsc_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fsc_top.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "fsc_antenna"
lef  = "build/fsc_antenna/views/fsc_antenna.lef"
gds  = "build/fsc_antenna/6_final.gds"
lib  = { slow = "build/fsc_antenna/views/fsc_antenna_slow.lib", fast = "build/fsc_antenna/views/fsc_antenna_fast.lib", typical = "build/fsc_antenna/views/fsc_antenna_typ.lib" }

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "host_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins; each enters reset_sync in its own domain and sync_2ff in the other"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "host_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so in shift each reset pin reaches its domain's registers directly"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_fifo.acknowledge", "u_config_fifo.publish_gray", "u_config_fifo.read_gray", "u_config_fifo.request"]
modes  = ["func"]
reason = "the configuration FIFO's Gray pointers and its drop-count request and acknowledge, each into a sync_2ff"

[[crossing]]
scheme = "reset"
from   = ["u_reset.u_core_reset_sync.synchronized", "u_reset.u_host_reset_sync.synchronized"]
modes  = ["func"]
reason = "each domain's synchronized reset reaches the other domain only through a sync_2ff, as a synchronous clear"

[[crossing]]
scheme = "qualified"
from   = ["u_config_fifo.memory", "u_config_fifo.last_flags"]
modes  = ["func"]
reason = "FIFO words and their last flags are read only once the synchronized publish pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_config_fifo.held_counts"]
modes  = ["func"]
reason = "drop counts are held on the host side until the core, after the synchronized request, has taken them"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "u_ant*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after synthesis; the RTL declares the ports only and ties the partitions' scan_in pins low, which the top's chains drive in the layout and which act only with scan_en high"

# Grid feed points: both ends of every TopMetal2 strap on the die's west and
# east edges, as pdn.tcl lists them in reports/feed_points.txt
[power]
sources.VDD = [
    ["TopMetal2", 1.00, 1674.60],
    ["TopMetal2", 3439.00, 1674.60],
    ["TopMetal2", 1.00, 1591.44],
    ["TopMetal2", 3439.00, 1591.44],
    ["TopMetal2", 1.00, 1508.28],
    ["TopMetal2", 3439.00, 1508.28],
    ["TopMetal2", 1.00, 1425.12],
    ["TopMetal2", 3439.00, 1425.12],
    ["TopMetal2", 1.00, 1341.96],
    ["TopMetal2", 3439.00, 1341.96],
    ["TopMetal2", 1.00, 1258.80],
    ["TopMetal2", 3439.00, 1258.80],
    ["TopMetal2", 1.00, 1175.64],
    ["TopMetal2", 3439.00, 1175.64],
    ["TopMetal2", 1.00, 1092.48],
    ["TopMetal2", 3439.00, 1092.48],
    ["TopMetal2", 1.00, 1009.32],
    ["TopMetal2", 3439.00, 1009.32],
    ["TopMetal2", 1.00, 926.16],
    ["TopMetal2", 3439.00, 926.16],
    ["TopMetal2", 1.00, 843.00],
    ["TopMetal2", 3439.00, 843.00],
    ["TopMetal2", 1.00, 759.84],
    ["TopMetal2", 3439.00, 759.84],
    ["TopMetal2", 1.00, 676.68],
    ["TopMetal2", 3439.00, 676.68],
    ["TopMetal2", 1.00, 593.52],
    ["TopMetal2", 3439.00, 593.52],
    ["TopMetal2", 1.00, 510.36],
    ["TopMetal2", 3439.00, 510.36],
    ["TopMetal2", 1.00, 427.20],
    ["TopMetal2", 3439.00, 427.20],
    ["TopMetal2", 1.00, 344.04],
    ["TopMetal2", 3439.00, 344.04],
    ["TopMetal2", 1.00, 260.88],
    ["TopMetal2", 3439.00, 260.88],
    ["TopMetal2", 1.00, 177.72],
    ["TopMetal2", 3439.00, 177.72],
    ["TopMetal2", 1.00, 94.56],
    ["TopMetal2", 3439.00, 94.56],
    ["TopMetal2", 1.00, 11.40],
    ["TopMetal2", 3439.00, 11.40],
]
sources.VSS = [
    ["TopMetal2", 1.00, 1689.60],
    ["TopMetal2", 3439.00, 1689.60],
    ["TopMetal2", 1.00, 1606.44],
    ["TopMetal2", 3439.00, 1606.44],
    ["TopMetal2", 1.00, 1523.28],
    ["TopMetal2", 3439.00, 1523.28],
    ["TopMetal2", 1.00, 1440.12],
    ["TopMetal2", 3439.00, 1440.12],
    ["TopMetal2", 1.00, 1356.96],
    ["TopMetal2", 3439.00, 1356.96],
    ["TopMetal2", 1.00, 1273.80],
    ["TopMetal2", 3439.00, 1273.80],
    ["TopMetal2", 1.00, 1190.64],
    ["TopMetal2", 3439.00, 1190.64],
    ["TopMetal2", 1.00, 1107.48],
    ["TopMetal2", 3439.00, 1107.48],
    ["TopMetal2", 1.00, 1024.32],
    ["TopMetal2", 3439.00, 1024.32],
    ["TopMetal2", 1.00, 941.16],
    ["TopMetal2", 3439.00, 941.16],
    ["TopMetal2", 1.00, 858.00],
    ["TopMetal2", 3439.00, 858.00],
    ["TopMetal2", 1.00, 774.84],
    ["TopMetal2", 3439.00, 774.84],
    ["TopMetal2", 1.00, 691.68],
    ["TopMetal2", 3439.00, 691.68],
    ["TopMetal2", 1.00, 608.52],
    ["TopMetal2", 3439.00, 608.52],
    ["TopMetal2", 1.00, 525.36],
    ["TopMetal2", 3439.00, 525.36],
    ["TopMetal2", 1.00, 442.20],
    ["TopMetal2", 3439.00, 442.20],
    ["TopMetal2", 1.00, 359.04],
    ["TopMetal2", 3439.00, 359.04],
    ["TopMetal2", 1.00, 275.88],
    ["TopMetal2", 3439.00, 275.88],
    ["TopMetal2", 1.00, 192.72],
    ["TopMetal2", 3439.00, 192.72],
    ["TopMetal2", 1.00, 109.56],
    ["TopMetal2", 3439.00, 109.56],
    ["TopMetal2", 1.00, 26.40],
    ["TopMetal2", 3439.00, 26.40],
]

[[allow]]
what   = "constant_output"
names  = ["sym_tkeep*"]
reason = "every symbol beat carries all eight bytes, so sym_tkeep is held high as the output chapter states"
