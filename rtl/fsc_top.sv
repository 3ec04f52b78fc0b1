// ============================================================================
// fsc_top.sv
// Four-antenna combiner and demodulator, top level
// ============================================================================

module fsc_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        host_clk,
  input  logic        host_rst_n,

  input  logic        ant0_valid,
  input  logic [23:0] ant0_data,
  input  logic        ant1_valid,
  input  logic [23:0] ant1_data,
  input  logic        ant2_valid,
  input  logic [23:0] ant2_data,
  input  logic        ant3_valid,
  input  logic [23:0] ant3_data,

  input  logic        host_tvalid,
  output logic        host_tready,
  input  logic [63:0] host_tdata,
  input  logic        host_tlast,

  output logic        sym_tvalid,
  input  logic        sym_tready,
  output logic [63:0] sym_tdata,
  output logic [7:0]  sym_tkeep,
  output logic        sym_tlast,
  output logic        sym_tdest,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n_sync;
  logic host_rst_n_sync;
  logic host_rst_n_clocked;
  logic host_reset_in_core;
  logic core_reset_late;
  logic core_reset_in_host;
  logic host_reset_late;

  reset_control u_reset (
    .core_clk           (core_clk),
    .host_clk           (host_clk),
    .core_rst_n         (core_rst_n),
    .host_rst_n         (host_rst_n),
    .scan_mode          (scan_mode),
    .core_rst_n_sync    (core_rst_n_sync),
    .host_rst_n_sync    (host_rst_n_sync),
    .host_rst_n_clocked (host_rst_n_clocked),
    .host_reset_in_core (host_reset_in_core),
    .core_reset_late    (core_reset_late),
    .core_reset_in_host (core_reset_in_host),
    .host_reset_late    (host_reset_late)
  );

  // ==========================================================================
  // Host link and configuration
  // ==========================================================================

  logic        fifo_write;
  logic [64:0] fifo_word;
  logic        fifo_commit;
  logic        fifo_rewind;
  logic [3:0]  fifo_used;
  logic [15:0] host_drop_header;
  logic [15:0] host_drop_payload;
  logic [15:0] host_drop_length;
  logic [15:0] host_drop_reset;

  host_rx u_host_rx (
    .host_clk           (host_clk),
    .rst_n              (host_rst_n_sync),
    .rst_n_clocked      (host_rst_n_clocked),
    .core_reset_in_host (core_reset_in_host),
    .host_reset_late    (host_reset_late),
    .host_tvalid        (host_tvalid),
    .host_tready        (host_tready),
    .host_tdata         (host_tdata),
    .host_tlast         (host_tlast),
    .fifo_write         (fifo_write),
    .fifo_word          (fifo_word),
    .fifo_commit        (fifo_commit),
    .fifo_rewind        (fifo_rewind),
    .fifo_used          (fifo_used),
    .drop_header        (host_drop_header),
    .drop_payload       (host_drop_payload),
    .drop_length        (host_drop_length),
    .drop_reset         (host_drop_reset)
  );

  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic [15:0] drop_header;
  logic [15:0] drop_payload;
  logic [15:0] drop_length;
  logic [15:0] drop_reset;

  config_fifo u_config_fifo (
    .host_clk           (host_clk),
    .host_rst_n         (host_rst_n_clocked),
    .core_reset_in_host (core_reset_in_host),
    .host_reset_late    (host_reset_late),
    .write_enable       (fifo_write),
    .write_word         (fifo_word),
    .commit             (fifo_commit),
    .rewind             (fifo_rewind),
    .write_used         (fifo_used),
    .host_drop_header   (host_drop_header),
    .host_drop_payload  (host_drop_payload),
    .host_drop_length   (host_drop_length),
    .host_drop_reset    (host_drop_reset),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n_sync),
    .host_reset_in_core (host_reset_in_core),
    .core_reset_late    (core_reset_late),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_last          (word_last),
    .drop_header        (drop_header),
    .drop_payload       (drop_payload),
    .drop_length        (drop_length),
    .drop_reset         (drop_reset)
  );

  logic             est_wr_valid;
  logic [1:0]       est_wr_antenna;
  logic [5:0]       est_wr_addr;
  logic [31:0]      est_wr_data;
  logic             est_wr_ready;
  logic             output_select;
  logic             estimator_enable;
  logic             report_enable;
  logic [3:0]       antenna_enable;
  logic             report_request;
  logic [31:0]      subcarrier_freq;
  logic [4:0]       subcarrier_proportional_shift;
  logic [4:0]       subcarrier_integral_shift;
  logic [31:0]      symbol_freq;
  logic [4:0]       symbol_proportional_shift;
  logic [4:0]       symbol_integral_shift;
  logic [3:0]       delay_gain_shift;
  logic [3:0]       phase_gain_shift;
  logic [1:0]       accumulation_log2;
  logic [3:0]       base_write;
  logic [3:0]       reg_wr_en;
  logic [3:0][5:0]  reg_addr;
  logic [3:0][31:0] reg_wdata;

  config_regs u_config_regs (
    .core_clk                      (core_clk),
    .rst_n                         (core_rst_n_sync),
    .word_valid                    (word_valid),
    .word_data                     (word_data),
    .word_last                     (word_last),
    .est_wr_valid                  (est_wr_valid),
    .est_wr_antenna                (est_wr_antenna),
    .est_wr_addr                   (est_wr_addr),
    .est_wr_data                   (est_wr_data),
    .est_wr_ready                  (est_wr_ready),
    .output_select                 (output_select),
    .estimator_enable              (estimator_enable),
    .report_enable                 (report_enable),
    .antenna_enable                (antenna_enable),
    .report_request                (report_request),
    .subcarrier_freq               (subcarrier_freq),
    .subcarrier_proportional_shift (subcarrier_proportional_shift),
    .subcarrier_integral_shift     (subcarrier_integral_shift),
    .symbol_freq                   (symbol_freq),
    .symbol_proportional_shift     (symbol_proportional_shift),
    .symbol_integral_shift         (symbol_integral_shift),
    .delay_gain_shift              (delay_gain_shift),
    .phase_gain_shift              (phase_gain_shift),
    .accumulation_log2             (accumulation_log2),
    .base_write                    (base_write),
    .reg_wr_en                     (reg_wr_en),
    .reg_addr                      (reg_addr),
    .reg_wdata                     (reg_wdata)
  );

  // ==========================================================================
  // Antenna partitions
  // ==========================================================================

  logic [3:0]       snap_start;
  logic [3:0]       snap_done;
  logic [3:0]       snap_rd_en;
  logic [3:0][7:0]  snap_rd_addr;
  logic [3:0][31:0] snap_rd_data;
  logic [3:0]       ant_out_valid;
  logic [3:0][23:0] ant_out_data;

  // Partition scan chains are stitched after synthesis
  fsc_antenna u_ant0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_sync),
    .in_valid     (ant0_valid),
    .in_data      (ant0_data),
    .out_valid    (ant_out_valid[0]),
    .out_data     (ant_out_data[0]),
    .snap_start   (snap_start[0]),
    .snap_done    (snap_done[0]),
    .snap_rd_en   (snap_rd_en[0]),
    .snap_rd_addr (snap_rd_addr[0]),
    .snap_rd_data (snap_rd_data[0]),
    .reg_wr_en    (reg_wr_en[0]),
    .reg_addr     (reg_addr[0]),
    .reg_wdata    (reg_wdata[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (4'b0000),
    .scan_out     ()
  );

  fsc_antenna u_ant1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_sync),
    .in_valid     (ant1_valid),
    .in_data      (ant1_data),
    .out_valid    (ant_out_valid[1]),
    .out_data     (ant_out_data[1]),
    .snap_start   (snap_start[1]),
    .snap_done    (snap_done[1]),
    .snap_rd_en   (snap_rd_en[1]),
    .snap_rd_addr (snap_rd_addr[1]),
    .snap_rd_data (snap_rd_data[1]),
    .reg_wr_en    (reg_wr_en[1]),
    .reg_addr     (reg_addr[1]),
    .reg_wdata    (reg_wdata[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (4'b0000),
    .scan_out     ()
  );

  fsc_antenna u_ant2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_sync),
    .in_valid     (ant2_valid),
    .in_data      (ant2_data),
    .out_valid    (ant_out_valid[2]),
    .out_data     (ant_out_data[2]),
    .snap_start   (snap_start[2]),
    .snap_done    (snap_done[2]),
    .snap_rd_en   (snap_rd_en[2]),
    .snap_rd_addr (snap_rd_addr[2]),
    .snap_rd_data (snap_rd_data[2]),
    .reg_wr_en    (reg_wr_en[2]),
    .reg_addr     (reg_addr[2]),
    .reg_wdata    (reg_wdata[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (4'b0000),
    .scan_out     ()
  );

  fsc_antenna u_ant3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_sync),
    .in_valid     (ant3_valid),
    .in_data      (ant3_data),
    .out_valid    (ant_out_valid[3]),
    .out_data     (ant_out_data[3]),
    .snap_start   (snap_start[3]),
    .snap_done    (snap_done[3]),
    .snap_rd_en   (snap_rd_en[3]),
    .snap_rd_addr (snap_rd_addr[3]),
    .snap_rd_data (snap_rd_data[3]),
    .reg_wr_en    (reg_wr_en[3]),
    .reg_addr     (reg_addr[3]),
    .reg_wdata    (reg_wdata[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (4'b0000),
    .scan_out     ()
  );

  // ==========================================================================
  // Combining and demodulation
  // ==========================================================================

  logic        sum_valid;
  logic [15:0] sum_i;
  logic [15:0] sum_q;

  combiner u_combiner (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n_sync),
    .antenna_enable (antenna_enable),
    .ant_out_valid  (ant_out_valid),
    .ant_out_data   (ant_out_data),
    .sum_valid      (sum_valid),
    .sum_i          (sum_i),
    .sum_q          (sum_q)
  );

  logic        mixed_valid;
  logic [15:0] mixed;

  subcarrier_loop u_subcarrier_loop (
    .core_clk                      (core_clk),
    .rst_n                         (core_rst_n_sync),
    .sum_valid                     (sum_valid),
    .sum_i                         (sum_i),
    .subcarrier_freq               (subcarrier_freq),
    .subcarrier_proportional_shift (subcarrier_proportional_shift),
    .subcarrier_integral_shift     (subcarrier_integral_shift),
    .mixed_valid                   (mixed_valid),
    .mixed                         (mixed)
  );

  logic       soft_valid;
  logic [7:0] soft_symbol;

  symbol_loop u_symbol_loop (
    .core_clk                  (core_clk),
    .rst_n                     (core_rst_n_sync),
    .mixed_valid               (mixed_valid),
    .mixed                     (mixed),
    .symbol_freq               (symbol_freq),
    .symbol_proportional_shift (symbol_proportional_shift),
    .symbol_integral_shift     (symbol_integral_shift),
    .soft_valid                (soft_valid),
    .soft_symbol               (soft_symbol)
  );

  // ==========================================================================
  // FFT and correlation engine, estimation loop
  // ==========================================================================

  logic             iteration_done;
  logic [23:0]      iteration_count;
  logic [3:0][15:0] delay_corr;
  logic [3:0][15:0] phase_corr;

  fft_engine u_engine (
    .core_clk           (core_clk),
    .rst_n              (core_rst_n_sync),
    .estimator_enable   (estimator_enable),
    .delay_gain_shift   (delay_gain_shift),
    .phase_gain_shift   (phase_gain_shift),
    .accumulations_log2 (accumulation_log2),
    .antenna_enable     (antenna_enable),
    .sum_valid          (sum_valid),
    .sum_i              (sum_i),
    .sum_q              (sum_q),
    .base_write         (base_write),
    .snap_start         (snap_start),
    .snap_done          (snap_done),
    .snap_rd_en         (snap_rd_en),
    .snap_rd_addr       (snap_rd_addr),
    .snap_rd_data       (snap_rd_data),
    .est_wr_valid       (est_wr_valid),
    .est_wr_antenna     (est_wr_antenna),
    .est_wr_addr        (est_wr_addr),
    .est_wr_data        (est_wr_data),
    .est_wr_ready       (est_wr_ready),
    .iteration_done     (iteration_done),
    .iteration_count    (iteration_count),
    .delay_corr         (delay_corr),
    .phase_corr         (phase_corr)
  );

  // ==========================================================================
  // Symbol link
  // ==========================================================================

  symbol_out u_symbol_out (
    .core_clk        (core_clk),
    .rst_n           (core_rst_n_sync),
    .output_select   (output_select),
    .report_enable   (report_enable),
    .report_request  (report_request),
    .sum_valid       (sum_valid),
    .sum_i           (sum_i),
    .sum_q           (sum_q),
    .soft_valid      (soft_valid),
    .soft_symbol     (soft_symbol),
    .iteration_done  (iteration_done),
    .iteration_count (iteration_count),
    .delay_corr      (delay_corr),
    .phase_corr      (phase_corr),
    .drop_header     (drop_header),
    .drop_payload    (drop_payload),
    .drop_length     (drop_length),
    .drop_reset      (drop_reset),
    .sym_tvalid      (sym_tvalid),
    .sym_tready      (sym_tready),
    .sym_tdata       (sym_tdata),
    .sym_tkeep       (sym_tkeep),
    .sym_tlast       (sym_tlast),
    .sym_tdest       (sym_tdest)
  );

  // Chains are stitched after synthesis
  assign scan_out = 8'h00;

endmodule
