// ============================================================================
// config_fifo.sv
// Packet FIFO and drop counter transfer between domains
// ============================================================================

// host_rst_n is the host reset asserted at a host_clk edge
// (reset_control's host_rst_n_clocked): the FIFO words and the held counts
// have no reset, and their write enable and address must not change between
// edges while the core side may still read them.
module config_fifo (
  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        core_reset_in_host,
  input  logic        host_reset_late,
  input  logic        write_enable,
  input  logic [64:0] write_word,
  input  logic        commit,
  input  logic        rewind,
  output logic [3:0]  write_used,
  input  logic [15:0] host_drop_header,
  input  logic [15:0] host_drop_payload,
  input  logic [15:0] host_drop_length,
  input  logic [15:0] host_drop_reset,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        host_reset_in_core,
  input  logic        core_reset_late,
  output logic        word_valid,
  output logic [63:0] word_data,
  output logic        word_last,
  output logic [15:0] drop_header,
  output logic [15:0] drop_payload,
  output logic [15:0] drop_length,
  output logic [15:0] drop_reset
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] binary_to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int index = 2; index >= 0; index--) begin
      result[index] = result[index + 1] ^ value[index];
    end
    return result;
  endfunction

  // ==========================================================================
  // Host side: storage and write pointers
  // ==========================================================================

  logic [64:0] memory [DEPTH];
  logic        host_clear;
  logic        host_active;
  logic [3:0]  write_pointer;
  logic [3:0]  commit_pointer;
  logic [3:0]  publish_gray;
  logic [3:0]  publish_pointer;
  logic        publish_step;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_host;
  logic [3:0]  read_pointer_host;

  assign host_clear = core_reset_in_host | host_reset_late;

  always_ff @(posedge host_clk) begin
    if (write_enable) begin
      memory[write_pointer[2:0]] <= write_word;
    end
  end

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_active    <= 1'b0;
      write_pointer  <= 4'd0;
      commit_pointer <= 4'd0;
    end else begin
      host_active <= !host_clear;
      if (host_clear) begin
        write_pointer  <= 4'd0;
        commit_pointer <= 4'd0;
      end else if (rewind) begin
        write_pointer <= commit_pointer;
      end else if (write_enable) begin
        write_pointer <= write_pointer + 4'd1;
        if (commit) begin
          commit_pointer <= write_pointer + 4'd1;
        end
      end
    end
  end

  // Published pointer: one Gray count per host_clk cycle up to the committed one
  assign publish_pointer = gray_to_binary(publish_gray);
  assign publish_step    = host_active && publish_pointer != commit_pointer;

  // Crossing register without asynchronous reset. A host reset stops the
  // stepping through host_active; the late reset then clears it while the
  // core side ignores it.
  always_ff @(posedge host_clk) begin
    if (host_clear) begin
      publish_gray <= 4'd0;
    end else if (publish_step) begin
      publish_gray <= binary_to_gray(publish_pointer + 4'd1);
    end
  end

  sync_2ff #(.WIDTH(4)) u_read_to_host (
    .clk (host_clk),
    .d   (read_gray),
    .q   (read_gray_host)
  );

  assign read_pointer_host = gray_to_binary(read_gray_host);
  assign write_used        = write_pointer - read_pointer_host;

  // ==========================================================================
  // Host side: drop counter transfer
  // ==========================================================================

  logic        request;
  logic        request_pending;
  logic [63:0] held_counts;
  logic        acknowledge;
  logic        acknowledge_host;
  logic        load_counts;

  sync_2ff #(.WIDTH(1)) u_acknowledge_to_host (
    .clk (host_clk),
    .d   (acknowledge),
    .q   (acknowledge_host)
  );

  // The counts are loaded one cycle before the request toggles, so the held
  // value is stable in every cycle in which the core side may sample it.
  assign load_counts = host_active && !host_clear && !request_pending && request == acknowledge_host;

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      request_pending <= 1'b0;
    end else begin
      request_pending <= load_counts;
    end
  end

  always_ff @(posedge host_clk) begin
    if (load_counts) begin
      held_counts <= {host_drop_reset, host_drop_length, host_drop_payload, host_drop_header};
    end
  end

  always_ff @(posedge host_clk) begin
    if (host_clear) begin
      request <= 1'b0;
    end else if (request_pending) begin
      request <= !request;
    end
  end

  // ==========================================================================
  // Core side: read pointer and packet release
  // ==========================================================================

  logic             core_clear;
  logic             core_active;
  logic [3:0]       publish_gray_core;
  logic [3:0]       write_pointer_core;
  logic [3:0]       read_pointer;
  logic [3:0]       words_visible;
  logic [DEPTH-1:0] visible;
  logic [DEPTH-1:0] last_flags;
  logic             packet_ready;
  logic             packet_waiting;
  logic             in_packet;
  logic             start;
  logic             pop;
  logic [64:0]      read_word;

  assign core_clear = core_reset_late | host_reset_in_core;

  sync_2ff #(.WIDTH(4)) u_publish_to_core (
    .clk (core_clk),
    .d   (publish_gray),
    .q   (publish_gray_core)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_active        <= 1'b0;
      write_pointer_core <= 4'd0;
    end else begin
      core_active <= !core_clear;
      if (core_clear) begin
        write_pointer_core <= 4'd0;
      end else begin
        write_pointer_core <= gray_to_binary(publish_gray_core);
      end
    end
  end

  assign words_visible = write_pointer_core - read_pointer;

  // A packet is released only when its trailer is visible, so a host reset
  // can never cut a packet whose register writes have begun.
  for (genvar index = 0; index < DEPTH; index++) begin : g_visible
    logic [2:0] offset;
    assign offset            = 3'(index) - read_pointer[2:0];
    assign visible[index]    = {1'b0, offset} < words_visible;
    assign last_flags[index] = memory[index][64];
  end

  // The release test is registered to keep it off the pop fan-out. It is
  // stale in the cycle after a pop, so a packet never starts right then.
  assign packet_ready = |(visible & last_flags);
  assign start        = core_active && !host_reset_in_core && !in_packet && !word_valid && packet_waiting;
  assign pop          = in_packet || start;
  assign read_word    = memory[read_pointer[2:0]];

  // Crossing register without asynchronous reset, with a binary twin that
  // keeps the Gray decode off the release path. A packet already started is
  // read to its trailer before a host reset clears the pointer, which the
  // minimum host reset length allows for.
  always_ff @(posedge core_clk) begin
    if (core_reset_late || (host_reset_in_core && !in_packet)) begin
      read_gray    <= 4'd0;
      read_pointer <= 4'd0;
    end else if (pop) begin
      read_gray    <= binary_to_gray(read_pointer + 4'd1);
      read_pointer <= read_pointer + 4'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_packet      <= 1'b0;
      word_valid     <= 1'b0;
      packet_waiting <= 1'b0;
    end else begin
      word_valid     <= pop;
      packet_waiting <= packet_ready;
      if (pop) begin
        in_packet <= !read_word[64];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      word_last <= read_word[64];
      word_data <= read_word[63:0];
    end
  end

  // ==========================================================================
  // Core side: drop counter capture
  // ==========================================================================

  logic request_core;
  logic capture;

  sync_2ff #(.WIDTH(1)) u_request_to_core (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  assign capture = core_active && !host_reset_in_core && request_core != acknowledge;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      acknowledge <= 1'b0;
    end else if (capture) begin
      acknowledge <= !acknowledge;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_header  <= 16'd0;
      drop_payload <= 16'd0;
      drop_length  <= 16'd0;
      drop_reset   <= 16'd0;
    end else if (capture) begin
      drop_header  <= held_counts[15:0];
      drop_payload <= held_counts[31:16];
      drop_length  <= held_counts[47:32];
      drop_reset   <= held_counts[63:48];
    end
  end

endmodule
