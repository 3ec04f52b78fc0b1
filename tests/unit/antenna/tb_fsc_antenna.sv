// ============================================================================
// tb_fsc_antenna.sv
// File-driven testbench of the antenna partition
// ============================================================================

`timescale 1ns / 1ps

module tb_fsc_antenna;

  parameter int TAPS = 4;

  localparam real HALF_PERIOD = 4.35;

  // A line's outputs are recorded one cycle after its pins, so snap_done
  // (258 cycles after snap_start) and read data (4 cycles after snap_rd_en)
  // land 257 and 3 lines after their requests
  localparam int DONE_LINES = 257;
  localparam int READ_LINES = 3;

  logic        core_clk;
  logic        core_rst_n;
  logic        in_valid;
  logic [23:0] in_data;
  logic        out_valid;
  logic [23:0] out_data;
  logic        snap_start;
  logic        snap_done;
  logic        snap_rd_en;
  logic [7:0]  snap_rd_addr;
  logic [31:0] snap_rd_data;
  logic        reg_wr_en;
  logic [5:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [3:0]  scan_out;

  string       stimulus_path;
  string       trace_path;
  int          stimulus_file;
  int          trace_file;
  int          fields;
  int          cycle;

  logic [31:0] value [9];

  // Pin history, bit 0 is the line driven now
  logic [DONE_LINES:0] start_history = '0;
  logic [READ_LINES:0] read_history = '0;

  fsc_antenna #(
    .TAPS (TAPS)
  ) dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .snap_start   (snap_start),
    .snap_done    (snap_done),
    .snap_rd_en   (snap_rd_en),
    .snap_rd_addr (snap_rd_addr),
    .snap_rd_data (snap_rd_data),
    .reg_wr_en    (reg_wr_en),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (4'b0),
    .scan_out     (scan_out)
  );

  initial begin
    core_clk = 1'b0;
    forever #(HALF_PERIOD) core_clk = ~core_clk;
  end

  // ---------------------------------------------------------------------------
  // Alignment SRAM in reset
  // ---------------------------------------------------------------------------

  // Reset leaves both SRAMs as they are (Antenna Partition, section 10), so
  // neither port of the alignment SRAM is enabled at an edge in reset
  always @(posedge core_clk) begin
    if (dut.rst_n === 1'b0 && (dut.align_a_en !== 1'b0 || dut.align_b_en !== 1'b0)) begin
      $fatal(1, "alignment SRAM enabled in reset in cycle %0d", cycle);
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus line to pins
  // ---------------------------------------------------------------------------

  task automatic drive_next(output bit ended);
    fields = $fscanf(stimulus_file, "%h %h %h %h %h %h %h %h %h\n",
                     value[0], value[1], value[2], value[3], value[4],
                     value[5], value[6], value[7], value[8]);
    ended = (fields != 9);
    if (!ended) begin
      core_rst_n   = value[0][0];
      in_valid     = value[1][0];
      in_data      = value[2][23:0];
      snap_start   = value[3][0];
      snap_rd_en   = value[4][0];
      snap_rd_addr = value[5][7:0];
      reg_wr_en    = value[6][0];
      reg_addr     = value[7][5:0];
      reg_wdata    = value[8];

      start_history = {start_history[DONE_LINES-1:0], snap_start};
      read_history  = {read_history[READ_LINES-1:0], snap_rd_en};
    end
  endtask

  // ---------------------------------------------------------------------------
  // Port rules
  // ---------------------------------------------------------------------------

  task automatic check_ports();
    if (core_rst_n === 1'b0
        && (out_valid !== 1'b0 || out_data !== '0 || snap_done !== 1'b0 || snap_rd_data !== '0)) begin
      $fatal(1, "outputs in reset in cycle %0d: out_valid %b out_data %h snap_done %b snap_rd_data %h",
             cycle, out_valid, out_data, snap_done, snap_rd_data);
    end
    if (snap_done !== 1'b0 && !start_history[DONE_LINES]) begin
      $fatal(1, "snap_done %b in cycle %0d without a snap_start 258 cycles before", snap_done, cycle);
    end
    if (snap_rd_data !== '0 && !read_history[READ_LINES]) begin
      $fatal(1, "snap_rd_data %h in cycle %0d without a read 4 cycles before", snap_rd_data, cycle);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Main loop: outputs are recorded after each edge, before the next drive
  // ---------------------------------------------------------------------------

  initial begin
    bit ended;
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("trace=%s", trace_path)) begin
      $fatal(1, "usage: +stimulus=FILE +trace=FILE");
    end
    stimulus_file = $fopen(stimulus_path, "r");
    trace_file    = $fopen(trace_path, "w");
    if (stimulus_file == 0 || trace_file == 0) begin
      $fatal(1, "cannot open %s or %s", stimulus_path, trace_path);
    end

    drive_next(ended);
    if (ended) begin
      $fatal(1, "empty stimulus %s", stimulus_path);
    end
    cycle = 0;
    while (!ended) begin
      @(posedge core_clk);
      #1;
      $fwrite(trace_file, "%h %h %h %h\n", out_valid, out_data, snap_done, snap_rd_data);
      if (scan_out !== 4'b0) begin
        $fatal(1, "scan_out is not tied low in cycle %0d", cycle);
      end
      check_ports();
      cycle++;
      drive_next(ended);
    end
    $fclose(trace_file);
    $display("tb_fsc_antenna: %0d cycles, TAPS %0d", cycle, TAPS);
    $finish;
  end

endmodule
