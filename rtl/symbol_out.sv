// ============================================================================
// symbol_out.sv
// Symbol link packing, output FIFO and status reports
// ============================================================================

module symbol_out (
  input  logic             core_clk,
  input  logic             rst_n,

  input  logic             output_select,
  input  logic             report_enable,
  input  logic             report_request,

  input  logic             sum_valid,
  input  logic [15:0]      sum_i,
  input  logic [15:0]      sum_q,
  input  logic             soft_valid,
  input  logic [7:0]       soft_symbol,

  input  logic             iteration_done,
  input  logic [23:0]      iteration_count,
  input  logic [3:0][15:0] delay_corr,
  input  logic [3:0][15:0] phase_corr,
  input  logic [15:0]      drop_header,
  input  logic [15:0]      drop_payload,
  input  logic [15:0]      drop_length,
  input  logic [15:0]      drop_reset,

  output logic             sym_tvalid,
  input  logic             sym_tready,
  output logic [63:0]      sym_tdata,
  output logic [7:0]       sym_tkeep,
  output logic             sym_tlast,
  output logic             sym_tdest
);

  localparam logic [7:0] TYPE_REQUESTED = 8'h01;
  localparam logic [7:0] TYPE_ITERATION = 8'h02;
  localparam logic [7:0] TYPE_LOST      = 8'h03;
  localparam logic [3:0] DEPTH          = 4'd8;
  localparam logic [3:0] RESERVE        = 4'd4;

  assign sym_tkeep = 8'hFF;

  // --------------------------------------------------------------------------
  // Beat packing
  // --------------------------------------------------------------------------

  // Each sample or symbol is written straight into its place in the packing
  // register, and the beat enters the FIFO on the next edge. The packing
  // register thus stands in for an input register, so the combined-sample
  // latency stays at three edges.
  logic        select;
  logic        mode_change;
  logic        pack_input;
  logic        pack_last;
  logic [2:0]  pack_count;
  logic [31:0] sample;
  logic [63:0] pack_data;
  logic        beat_complete;

  assign sample      = {sum_i, sum_q};

  assign mode_change = output_select ^ select;
  assign pack_input  = ~mode_change & (output_select ? sum_valid : soft_valid);
  assign pack_last   = output_select ? pack_count[0] : &pack_count;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      select        <= 1'b0;
      pack_count    <= '0;
      beat_complete <= 1'b0;
    end else begin
      select        <= output_select;
      beat_complete <= pack_input & pack_last;
      if (mode_change) begin
        pack_count <= '0;
      end else if (pack_input & output_select) begin
        pack_count <= {2'b00, ~pack_count[0]};
      end else if (pack_input) begin
        pack_count <= pack_count + 3'd1;
      end
    end
  end

  // Byte k holds soft symbol k, or byte k mod 4 of the first (k < 4) or
  // second combined sample.
  for (genvar index = 0; index < 8; index++) begin : g_pack_byte
    localparam logic [2:0] POSITION = 3'(index);
    localparam int         FIRST    = 8 * (index % 4);

    always_ff @(posedge core_clk) begin
      if (pack_input & output_select & (pack_count[0] == POSITION[2])) begin
        pack_data[8*index +: 8] <= sample[FIRST +: 8];
      end else if (pack_input & ~output_select & (pack_count == POSITION)) begin
        pack_data[8*index +: 8] <= soft_symbol;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output FIFO
  // --------------------------------------------------------------------------

  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  occupancy;
  logic [2:0]  head;
  logic [2:0]  tail;
  logic        fifo_empty;
  logic        fifo_full;
  logic        write_accept;
  logic        beat_lost;
  logic        loss_pending;
  logic        loss_hold;
  logic [15:0] lost_beats;
  logic [63:0] fifo_data [8];
  logic [7:0]  fifo_marker;

  assign head         = read_pointer;
  assign tail         = write_pointer;
  assign fifo_empty   = (occupancy == '0);
  assign fifo_full    = (occupancy == DEPTH);

  // The full test uses the occupancy before this edge's read, so that
  // sym_tready stays out of the write path.
  // After a loss, beats are dropped until the FIFO has room for a report.
  // Without this hold, the report in front of each marked beat lets a full
  // FIFO lose again, and the gaps never stop while sym_tready is high.
  assign loss_hold    = loss_pending & (occupancy > RESERVE);
  assign write_accept = beat_complete & ~fifo_full & ~loss_hold;
  assign beat_lost    = beat_complete & ~write_accept;

  always_ff @(posedge core_clk) begin
    if (write_accept) begin
      fifo_data[tail] <= pack_data;
    end
  end

  // --------------------------------------------------------------------------
  // Next beat on the link
  // --------------------------------------------------------------------------

  logic       load;
  logic       report_active;
  logic [1:0] report_beat;
  logic [7:0] report_type;
  logic       request_pending;
  logic       iteration_pending;
  logic       room;
  logic       choose_lost;
  logic       choose_iteration;
  logic       choose_requested;
  logic       choose_data;
  logic       start_report;
  logic       send_report;
  logic       send_data;
  logic [7:0] start_type;

  // A report may start with four free entries, enough for the data beats
  // that arrive during its four beats at full rate. A full FIFO loses beats
  // anyway, so reports do not wait on it.
  assign room = (occupancy <= RESERVE) | fifo_full;

  always_comb begin
    choose_lost      = 1'b0;
    choose_iteration = 1'b0;
    choose_requested = 1'b0;
    choose_data      = 1'b0;
    if (!report_active) begin
      if (~fifo_empty & fifo_marker[head]) begin
        choose_lost = 1'b1;
      end else if (iteration_pending & room) begin
        choose_iteration = 1'b1;
      end else if (request_pending & room) begin
        choose_requested = 1'b1;
      end else if (~fifo_empty) begin
        choose_data = 1'b1;
      end
    end
  end

  always_comb begin
    start_type = TYPE_REQUESTED;
    if (choose_lost) begin
      start_type = TYPE_LOST;
    end else if (choose_iteration) begin
      start_type = TYPE_ITERATION;
    end
  end

  assign load         = ~sym_tvalid | sym_tready;
  assign start_report = load & (choose_lost | choose_iteration | choose_requested);
  assign send_report  = load & report_active;
  assign send_data    = load & choose_data;

  // --------------------------------------------------------------------------
  // Report words
  // --------------------------------------------------------------------------

  logic [1:0]  word_index;
  logic [7:0]  word_type;
  logic [63:0] report_word;

  assign word_index = report_active ? report_beat : 2'd0;
  assign word_type  = report_active ? report_type : start_type;

  always_comb begin
    case (word_index)
      2'd0:    report_word = {word_type, iteration_count, 16'h0000, lost_beats};
      2'd1:    report_word = {drop_reset, drop_length, drop_payload, drop_header};
      2'd2:    report_word = delay_corr;
      default: report_word = phase_corr;
    endcase
  end

  // --------------------------------------------------------------------------
  // Report and FIFO control
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer     <= '0;
      read_pointer      <= '0;
      occupancy         <= '0;
      fifo_marker       <= '0;
      loss_pending      <= 1'b0;
      lost_beats        <= '0;
      request_pending   <= 1'b0;
      iteration_pending <= 1'b0;
      report_active     <= 1'b0;
      report_beat       <= '0;
      report_type       <= '0;
    end else begin
      if (write_accept) begin
        write_pointer     <= write_pointer + 3'd1;
        fifo_marker[tail] <= loss_pending;
        loss_pending      <= 1'b0;
      end
      if (beat_lost) begin
        loss_pending <= 1'b1;
      end
      if (beat_lost & ~&lost_beats) begin
        lost_beats <= lost_beats + 16'd1;
      end

      if (send_data) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (write_accept & ~send_data) begin
        occupancy <= occupancy + 4'd1;
      end else if (send_data & ~write_accept) begin
        occupancy <= occupancy - 4'd1;
      end
      if (load & choose_lost) begin
        fifo_marker[head] <= 1'b0;
      end

      if (iteration_done & report_enable) begin
        iteration_pending <= 1'b1;
      end else if (load & choose_iteration) begin
        iteration_pending <= 1'b0;
      end
      if (report_request) begin
        request_pending <= 1'b1;
      end else if (load & choose_requested) begin
        request_pending <= 1'b0;
      end

      if (start_report) begin
        report_active <= 1'b1;
        report_beat   <= 2'd1;
        report_type   <= start_type;
      end else if (send_report) begin
        report_active <= (report_beat != 2'd3);
        report_beat   <= report_beat + 2'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stream output register
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_tvalid <= 1'b0;
      sym_tlast  <= 1'b0;
      sym_tdest  <= 1'b0;
    end else if (start_report | send_report) begin
      sym_tvalid <= 1'b1;
      sym_tlast  <= report_active & (report_beat == 2'd3);
      sym_tdest  <= 1'b1;
    end else if (send_data) begin
      sym_tvalid <= 1'b1;
      sym_tlast  <= 1'b1;
      sym_tdest  <= 1'b0;
    end else if (load) begin
      sym_tvalid <= 1'b0;
      sym_tlast  <= 1'b0;
      sym_tdest  <= 1'b0;
    end
  end

  // The next word is chosen without sym_tready, which only enables the
  // register: its input delay is half the period.
  logic        beat_ready;
  logic [63:0] next_beat;

  assign beat_ready = report_active | choose_lost | choose_iteration | choose_requested | choose_data;
  assign next_beat  = (report_active | choose_lost | choose_iteration | choose_requested) ? report_word
                                                                                          : fifo_data[head];

  always_ff @(posedge core_clk) begin
    if (load & beat_ready) begin
      sym_tdata <= next_beat;
    end
  end

endmodule
