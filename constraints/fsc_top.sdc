# ============================================================================
# fsc_top.sdc
# Timing constraints of the top level
# ============================================================================

# ============================================================================
# Mode
# ============================================================================
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "fsc_top.sdc: unknown mode '$mode' (func or shift)"
}

# Mode values
#                        func    shift
array set core_period    {func 8.70  shift 40.0}
array set host_period    {func 16.0  shift 40.0}
array set core_margin    {func 0.261 shift 1.2}
array set host_margin    {func 0.48  shift 1.2}
array set scan_level     {func 0     shift 1}
array set sample_budget  {func 3.90  shift 16.0}
array set host_budget    {func 6.40  shift 16.0}
array set symbol_budget  {func 4.35  shift 16.0}
array set scan_budget    {func 4.35  shift 16.0}

# ============================================================================
# Clocks
# ============================================================================
create_clock -name core_clk -period $core_period($mode) [get_ports core_clk]
set_clock_uncertainty -setup $core_margin($mode) [get_clocks core_clk]
set_clock_uncertainty -hold  0.05                [get_clocks core_clk]

create_clock -name host_clk -period $host_period($mode) [get_ports host_clk]
set_clock_uncertainty -setup $host_margin($mode) [get_clocks host_clk]
set_clock_uncertainty -hold  0.05                [get_clocks host_clk]

# ============================================================================
# Test mode
# ============================================================================
# Scan enable and test mode are static within each mode: low for functional
# operation and capture, high for shift.
set_case_analysis $scan_level($mode) [get_ports scan_en]
set_case_analysis $scan_level($mode) [get_ports scan_mode]

# ============================================================================
# Design rules and variation
# ============================================================================
set_max_fanout 8 [current_design]

# Every cell and macro has slow and fast views. The partitions' views come
# from their own sign-off runs at both corners.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Port drive and load
# ============================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ============================================================================
# Port budgets: core_clk
# ============================================================================
# Delays count from the mean clock arrival at each clock's registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set host_outside [at_mean_arrival host_clk]

# Sample links
set sample_ports [get_ports {ant*_valid ant*_data[*]}]
set_input_delay {*}$core_outside -max $sample_budget($mode) $sample_ports
set_input_delay {*}$core_outside -min 0.0                   $sample_ports

# Symbol link
set_input_delay  {*}$core_outside -max $symbol_budget($mode) [get_ports sym_tready]
set_input_delay  {*}$core_outside -min 0.0                   [get_ports sym_tready]
set symbol_outputs [get_ports {sym_tvalid sym_tdata[*] sym_tkeep[*] sym_tlast sym_tdest}]
set_output_delay {*}$core_outside -max $symbol_budget($mode) $symbol_outputs
set_output_delay {*}$core_outside -min 0.0                   $symbol_outputs

# ============================================================================
# Port budgets: host_clk
# ============================================================================
set host_inputs [get_ports {host_tvalid host_tdata[*] host_tlast}]
set_input_delay  {*}$host_outside -max $host_budget($mode) $host_inputs
set_input_delay  {*}$host_outside -min 0.0                 $host_inputs
set_output_delay {*}$host_outside -max $host_budget($mode) [get_ports host_tready]
set_output_delay {*}$host_outside -min 0.0                 [get_ports host_tready]

# ============================================================================
# Port budgets: scan
# ============================================================================
# Chains 0 to 6 shift on core_clk and chain 7 on host_clk, so each scan data
# port has a budget against its own chain's clock. Scan enable and test mode
# reach registers of both clocks and carry a budget against both.
set core_chains {0 1 2 3 4 5 6}
set host_chains {7}
set core_scan_inputs  [get_ports [lmap chain $core_chains {format "scan_in\[%d\]" $chain}]]
set core_scan_outputs [get_ports [lmap chain $core_chains {format "scan_out\[%d\]" $chain}]]
set host_scan_inputs  [get_ports [lmap chain $host_chains {format "scan_in\[%d\]" $chain}]]
set host_scan_outputs [get_ports [lmap chain $host_chains {format "scan_out\[%d\]" $chain}]]
set scan_controls     [get_ports {scan_en scan_mode}]

set_input_delay  {*}$core_outside -max $scan_budget($mode) $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0                 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget($mode) $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0                 $core_scan_outputs

set_input_delay  {*}$host_outside -max $scan_budget($mode) $host_scan_inputs
set_input_delay  {*}$host_outside -min 0.0                 $host_scan_inputs
set_output_delay {*}$host_outside -max $scan_budget($mode) $host_scan_outputs
set_output_delay {*}$host_outside -min 0.0                 $host_scan_outputs

set_input_delay  {*}$core_outside -max $scan_budget($mode) $scan_controls
set_input_delay  {*}$core_outside -min 0.0                 $scan_controls
set_input_delay  {*}$host_outside -max $scan_budget($mode) $scan_controls -add_delay
set_input_delay  {*}$host_outside -min 0.0                 $scan_controls -add_delay

# ============================================================================
# Asynchronous resets
# ============================================================================
# core_rst_n and host_rst_n are asynchronous pins. Each asserts its own
# domain's reset synchronizer at once, and its release is retimed there; the
# other domain sees the synchronized reset through a sync_2ff two or three of
# its own edges later. The pin is bounded to one core_clk period of the mode
# instead of timed to a clock. In mode shift the synchronizers are bypassed under scan_mode
# and the pins reach every flop's reset through both levels' reset trees;
# the tester holds them steady through the shift, whose period bounds them.
set_max_delay $core_period($mode) -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n}]
# The release is retimed by the synchronizers, so no removal check applies.
set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]

# ============================================================================
# Clock crossings
# ============================================================================
# core_clk and host_clk are asynchronous. The configuration FIFO's Gray
# pointers, the drop-counter handshake and each domain's copy of the other's
# reset cross through two-flop synchronizers, and the FIFO words and counter
# values they qualify are held stable meanwhile. Each crossing is bounded to
# one core_clk period, so that every bit arrives within one cycle of the
# faster clock.
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
# Same crossings, host_clk to core_clk.
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
# Synchronized crossings have no hold relation between the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]
# Synchronized crossings have no hold relation, host_clk to core_clk.
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
