// ============================================================================
// host_rx.sv
// Host link receiver, packet checks and drop counters
// ============================================================================

module host_rx (
  input  logic        host_clk,
  input  logic        rst_n,
  input  logic        rst_n_clocked,
  input  logic        core_reset_in_host,
  input  logic        host_reset_late,

  input  logic        host_tvalid,
  output logic        host_tready,
  input  logic [63:0] host_tdata,
  input  logic        host_tlast,

  output logic        fifo_write,
  output logic [64:0] fifo_word,
  output logic        fifo_commit,
  output logic        fifo_rewind,
  input  logic [3:0]  fifo_used,

  output logic [15:0] drop_header,
  output logic [15:0] drop_payload,
  output logic [15:0] drop_length,
  output logic [15:0] drop_reset
);

  // ==========================================================================
  // CRC next state
  // ==========================================================================

  localparam logic [8:0]  CRC9_POLY  = 9'h0FB;
  localparam logic [19:0] CRC20_POLY = 20'h8349F;
  localparam logic [3:0]  MAX_BEATS  = 4'd8;

  // Serial reference: 64 input bits, most significant first
  function automatic logic [19:0] crc_serial(input logic [19:0] state, input logic [63:0] word,
                                             input logic [19:0] poly, input int width);
    logic [19:0] crc;
    logic        feedback;
    crc = state;
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      feedback = crc[width - 1] ^ word[bit_index];
      crc      = (crc << 1) ^ (poly & {20{feedback}});
      crc      = crc & ((20'd1 << width) - 20'd1);
    end
    return crc;
  endfunction

  // Each next-state bit is the parity of a fixed set of word and state bits.
  // The sets are worked out at elaboration, so synthesis builds balanced XOR
  // trees instead of the 64-deep chain of the serial form.
  localparam int MASK_WIDTH = 84;

  function automatic logic [20*MASK_WIDTH-1:0] crc_masks(input logic [19:0] poly, input int width);
    logic [20*MASK_WIDTH-1:0] masks;
    logic [19:0]              column;
    masks = '0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      column = crc_serial(20'd0, 64'd1 << bit_index, poly, width);
      for (int row = 0; row < 20; row++) begin
        masks[row * MASK_WIDTH + bit_index] = column[row];
      end
    end
    for (int bit_index = 0; bit_index < 20; bit_index++) begin
      column = crc_serial(20'd1 << bit_index, 64'd0, poly, width);
      for (int row = 0; row < 20; row++) begin
        masks[row * MASK_WIDTH + 64 + bit_index] = column[row];
      end
    end
    return masks;
  endfunction

  localparam logic [20*MASK_WIDTH-1:0] CRC9_MASKS  = crc_masks({11'd0, CRC9_POLY}, 9);
  localparam logic [20*MASK_WIDTH-1:0] CRC20_MASKS = crc_masks(CRC20_POLY, 20);

  function automatic logic [8:0] crc9_step(input logic [8:0] state, input logic [63:0] word);
    logic [8:0] crc;
    for (int row = 0; row < 9; row++) begin
      crc[row] = ^({11'd0, state, word} & CRC9_MASKS[row * MASK_WIDTH +: MASK_WIDTH]);
    end
    return crc;
  endfunction

  function automatic logic [19:0] crc20_step(input logic [19:0] state, input logic [63:0] word);
    logic [19:0] crc;
    for (int row = 0; row < 20; row++) begin
      crc[row] = ^({state, word} & CRC20_MASKS[row * MASK_WIDTH +: MASK_WIDTH]);
    end
    return crc;
  endfunction

  // ==========================================================================
  // Port and receive register
  // ==========================================================================

  logic        link_clear;
  logic        accept;
  logic [3:0]  port_beats;
  logic [3:0]  port_beats_next;
  logic [4:0]  words_in_flight;
  logic        room;
  logic        rx_valid;
  logic [63:0] rx_data;
  logic        rx_last;

  assign link_clear = core_reset_in_host | host_reset_late;
  assign accept     = host_tvalid & host_tready;

  // Beats of the current packet taken at the port, held at eight
  always_comb begin
    port_beats_next = port_beats;
    if (accept && host_tlast) begin
      port_beats_next = 4'd0;
    end else if (accept && port_beats != MAX_BEATS) begin
      port_beats_next = port_beats + 4'd1;
    end
  end

  // A ninth beat is never stored, so it is taken without room in the FIFO.
  // Without this the eight unpublished words of an oversized packet would
  // hold host_tready low for good.
  assign words_in_flight = {1'b0, fifo_used} + {4'd0, rx_valid} + {4'd0, accept};
  assign room            = words_in_flight <= 5'd7;

  // host_tready falls as soon as the host reset asserts. Every other register
  // with a reset here is cleared by rst_n_clocked, at a host_clk edge, since
  // they form the FIFO's write enable and the drop counts. A beat that meets
  // the falling host_tready at an edge is taken or not as rx_valid settles,
  // which it has a host_clk period to do, and room was kept for it, so it
  // can only be written to a free FIFO word.
  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_tready <= 1'b0;
    end else begin
      host_tready <= !link_clear && (port_beats_next == MAX_BEATS || room);
    end
  end

  always_ff @(posedge host_clk or negedge rst_n_clocked) begin
    if (!rst_n_clocked) begin
      port_beats <= 4'd0;
      rx_valid   <= 1'b0;
    end else begin
      port_beats <= port_beats_next;
      rx_valid   <= accept;
    end
  end

  always_ff @(posedge host_clk) begin
    rx_data <= host_tdata;
    rx_last <= host_tlast;
  end

  // ==========================================================================
  // Packet check
  // ==========================================================================

  logic [3:0]  beat_count;
  logic        discarding;
  logic [8:0]  crc9;
  logic [8:0]  header_field;
  logic        header_fail;
  logic [19:0] crc20;
  logic        first_beat;
  logic        second_beat;
  logic [63:0] header_input;
  logic [63:0] payload_input;
  logic [8:0]  crc9_next;
  logic [19:0] crc20_next;
  logic [3:0]  body_words;
  logic        length_fail;
  logic        payload_fail;
  logic        store;
  logic        oversize;
  logic        verdict;
  logic        packet_good;
  logic        abandon;

  assign first_beat  = beat_count == 4'd0;
  assign second_beat = beat_count == 4'd1;

  // CRC input words, with the field that holds each CRC taken as zero
  assign header_input  = {rx_data[31:29], first_beat ? 9'd0 : rx_data[28:20], rx_data[19:0], rx_data[63:32]};
  assign payload_input = {rx_data[31:0], rx_last ? 20'd0 : rx_data[63:44], rx_data[43:32]};

  assign crc9_next  = crc9_step(first_beat ? 9'h1FF : crc9, header_input);
  assign crc20_next = crc20_step(second_beat ? 20'hFFFFF : crc20, payload_input);

  // Length field counts 32-bit words from beat 1 to the beat before the trailer
  assign body_words   = beat_count - 4'd1;
  assign length_fail  = beat_count < 4'd2 || rx_data[15:0] != {11'd0, body_words, 1'b0};
  assign payload_fail = crc20_next != rx_data[63:44];

  assign store       = rx_valid && !discarding && !link_clear && beat_count != MAX_BEATS;
  assign oversize    = rx_valid && !discarding && !link_clear && beat_count == MAX_BEATS;
  assign verdict     = store && rx_last;
  assign packet_good = !length_fail && !header_fail && !payload_fail;
  assign abandon     = link_clear && !discarding && (rx_valid || beat_count != 4'd0);

  assign fifo_write  = store;
  assign fifo_word   = {rx_last, rx_data};
  assign fifo_commit = verdict && packet_good;
  assign fifo_rewind = (verdict && !packet_good) || oversize;

  always_ff @(posedge host_clk or negedge rst_n_clocked) begin
    if (!rst_n_clocked) begin
      beat_count  <= 4'd0;
      discarding  <= 1'b0;
      header_fail <= 1'b0;
    end else if (link_clear) begin
      beat_count <= 4'd0;
      if (rx_valid) begin
        discarding <= !rx_last;
      end else if (beat_count != 4'd0) begin
        discarding <= 1'b1;
      end
    end else if (rx_valid) begin
      if (discarding) begin
        discarding <= !rx_last;
      end else if (beat_count == MAX_BEATS) begin
        discarding <= !rx_last;
        beat_count <= 4'd0;
      end else begin
        beat_count <= rx_last ? 4'd0 : beat_count + 4'd1;
        if (second_beat) begin
          header_fail <= crc9_next != header_field;
        end
      end
    end
  end

  always_ff @(posedge host_clk) begin
    if (store && first_beat) begin
      header_field <= rx_data[28:20];
    end
    if (store && beat_count < 4'd2) begin
      crc9 <= crc9_next;
    end
    if (store && !first_beat) begin
      crc20 <= crc20_next;
    end
  end

  // ==========================================================================
  // Drop counters
  // ==========================================================================

  logic count_length;
  logic count_header;
  logic count_payload;

  assign count_length  = (verdict && length_fail) || oversize;
  assign count_header  = verdict && !length_fail && header_fail;
  assign count_payload = verdict && !length_fail && !header_fail && payload_fail;

  always_ff @(posedge host_clk or negedge rst_n_clocked) begin
    if (!rst_n_clocked) begin
      drop_header  <= 16'd0;
      drop_payload <= 16'd0;
      drop_length  <= 16'd0;
      drop_reset   <= 16'd0;
    end else begin
      if (count_header && drop_header != 16'hFFFF) begin
        drop_header <= drop_header + 16'd1;
      end
      if (count_payload && drop_payload != 16'hFFFF) begin
        drop_payload <= drop_payload + 16'd1;
      end
      if (count_length && drop_length != 16'hFFFF) begin
        drop_length <= drop_length + 16'd1;
      end
      if (abandon && drop_reset != 16'hFFFF) begin
        drop_reset <= drop_reset + 16'd1;
      end
    end
  end

endmodule
