// ============================================================================
// host_unit_tb.sv
// Unit testbench of the host link and register path
// ============================================================================

`timescale 1ps / 1ps

module host_unit_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  int    core_half;
  int    host_half;
  int    host_phase;
  int    seed;
  int    gap_percent;
  int    estimator_percent;
  int    reset_length;
  string case_file;
  string log_file;
  int    log;
  int    errors;

  initial begin
    if (!$value$plusargs("core_half=%d", core_half)) core_half = 4350;
    if (!$value$plusargs("host_half=%d", host_half)) host_half = 8000;
    if (!$value$plusargs("host_phase=%d", host_phase)) host_phase = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_file)) case_file = "cases.txt";
    if (!$value$plusargs("log=%s", log_file)) log_file = "run.log";
    void'($urandom(seed));
    gap_percent       = 0;
    estimator_percent = 0;
    errors            = 0;
    reset_length      = 32 * core_half > 16 * host_half ? 32 * core_half : 16 * host_half;
    log               = $fopen(log_file, "w");
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;

  initial begin
    #1;
    forever #(core_half) core_clk = !core_clk;
  end

  initial begin
    #(1 + host_phase);
    forever #(host_half) host_clk = !host_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic             core_rst_n = 1'b1;
  logic             host_rst_n = 1'b1;
  logic             host_tvalid = 1'b0;
  logic             host_tready;
  logic [63:0]      host_tdata = '0;
  logic             host_tlast = 1'b0;
  logic             est_wr_valid = 1'b0;
  logic [1:0]       est_wr_antenna = '0;
  logic [5:0]       est_wr_addr = '0;
  logic [31:0]      est_wr_data = '0;
  logic             est_wr_ready;

  logic             core_rst_n_sync;
  logic             host_rst_n_sync;
  logic             host_reset_in_core;
  logic             core_reset_late;
  logic             core_reset_in_host;
  logic             host_reset_late;
  logic             fifo_write;
  logic [64:0]      fifo_word;
  logic             fifo_commit;
  logic             fifo_rewind;
  logic [3:0]       fifo_used;
  logic [15:0]      host_drop_header;
  logic [15:0]      host_drop_payload;
  logic [15:0]      host_drop_length;
  logic [15:0]      host_drop_reset;
  logic             word_valid;
  logic [63:0]      word_data;
  logic             word_last;
  logic [15:0]      drop_header;
  logic [15:0]      drop_payload;
  logic [15:0]      drop_length;
  logic [15:0]      drop_reset;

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

  // Host-side unit resets. By default they are wired as in fsc_top:
  // host_rx's rst_n on host_rst_n_sync, its rst_n_clocked and config_fifo's
  // host_rst_n on host_rst_n_clocked. HOST_RESET_SYNC_ONLY wires both units
  // to host_rst_n_sync, for RTL whose reset_control has no
  // host_rst_n_clocked. While reset_skew_on is set, every reset input of
  // host_rx follows its source reset_skew ps late, so that config_fifo sees
  // a host reset before host_rx does, as unequal reset buffer delays allow.
  logic             host_rst_n_clocked;
  logic             fifo_rst_n;
  logic             rx_rst_n;
  logic             rx_rst_n_clocked;
  logic             rx_rst_n_late;
  logic             rx_rst_n_clocked_late;
  logic             reset_skew_on = 1'b0;
  int               reset_skew = 0;

`ifdef HOST_RESET_SYNC_ONLY
  assign host_rst_n_clocked = host_rst_n_sync;
  assign fifo_rst_n         = host_rst_n_sync;
`else
  assign fifo_rst_n         = host_rst_n_clocked;
`endif

  always @(host_rst_n_sync) begin
    rx_rst_n_late <= #(reset_skew) host_rst_n_sync;
  end

  always @(host_rst_n_clocked) begin
    rx_rst_n_clocked_late <= #(reset_skew) host_rst_n_clocked;
  end

  assign rx_rst_n         = reset_skew_on ? rx_rst_n_late : host_rst_n_sync;
  assign rx_rst_n_clocked = reset_skew_on ? rx_rst_n_clocked_late : host_rst_n_clocked;

  reset_control u_reset (
    .core_clk           (core_clk),
    .host_clk           (host_clk),
    .core_rst_n         (core_rst_n),
    .host_rst_n         (host_rst_n),
    .scan_mode          (1'b0),
    .core_rst_n_sync    (core_rst_n_sync),
    .host_rst_n_sync    (host_rst_n_sync),
`ifndef HOST_RESET_SYNC_ONLY
    .host_rst_n_clocked (host_rst_n_clocked),
`endif
    .host_reset_in_core (host_reset_in_core),
    .core_reset_late    (core_reset_late),
    .core_reset_in_host (core_reset_in_host),
    .host_reset_late    (host_reset_late)
  );

  host_rx u_host_rx (
    .host_clk           (host_clk),
    .rst_n              (rx_rst_n),
`ifndef HOST_RESET_SYNC_ONLY
    .rst_n_clocked      (rx_rst_n_clocked),
`endif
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

  config_fifo u_fifo (
    .host_clk           (host_clk),
    .host_rst_n         (fifo_rst_n),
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

  config_regs u_regs (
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
  // Monitors
  // ==========================================================================

  int core_cycle = 0;
  int host_cycle = 0;
  int host_reset_edges;
  int core_reset_edges;

  task automatic fail(input string message);
    errors++;
    $fdisplay(log, "ERROR %0d %s", core_cycle, message);
  endtask

  function automatic int bit_changes(input logic [3:0] old_value, input logic [3:0] new_value);
    logic [3:0] difference;
    difference = old_value ^ new_value;
    return int'(difference[0]) + int'(difference[1]) + int'(difference[2]) + int'(difference[3]);
  endfunction

  // Register buses, report pulses and estimator handshakes
  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    for (int antenna = 0; antenna < 4; antenna++) begin
      if (reg_wr_en[antenna]) begin
        $fdisplay(log, "BUS %0d %0d %0d %08h", core_cycle, antenna, reg_addr[antenna], reg_wdata[antenna]);
      end
    end
    if (report_request) begin
      $fdisplay(log, "REQ %0d", core_cycle);
    end
    if (est_wr_valid && est_wr_ready) begin
      $fdisplay(log, "EST %0d %0d %0d %08h %0d", core_cycle, est_wr_antenna, est_wr_addr, est_wr_data,
                base_write[est_wr_antenna]);
    end
  end

  // Estimator write source
  always @(posedge core_clk) begin
    if (!est_wr_valid || est_wr_ready) begin
      est_wr_valid   <= ($urandom % 100) < estimator_percent;
      est_wr_antenna <= 2'($urandom);
      est_wr_addr    <= ($urandom % 2) == 0 ? 6'h10 : 6'h11;
      est_wr_data    <= {8'hE5, 24'($urandom)};
    end
  end

  // The crossing pointers may change by more than one bit only while the
  // other side is in reset or clearing, and so ignores them. The other side's
  // state is taken at the edge that makes the change.
  logic [3:0] publish_before;
  logic       core_ignoring;
  logic [3:0] read_before;
  logic       host_ignoring;

  always @(posedge host_clk) begin
    host_cycle     <= host_cycle + 1;
    publish_before <= u_fifo.publish_gray;
    core_ignoring  <= !core_rst_n_sync || core_reset_late || host_reset_in_core;
    if (host_cycle > 2 && bit_changes(publish_before, u_fifo.publish_gray) > 1 && !core_ignoring) begin
      fail($sformatf("publish pointer moved %b to %b", publish_before, u_fifo.publish_gray));
    end
  end

  always @(posedge core_clk) begin
    read_before   <= u_fifo.read_gray;
    host_ignoring <= !host_rst_n_sync || host_reset_late || core_reset_in_host;
    if (core_cycle > 2 && bit_changes(read_before, u_fifo.read_gray) > 1 && !host_ignoring) begin
      fail($sformatf("read pointer moved %b to %b", read_before, u_fifo.read_gray));
    end
  end

  // A write to an antenna whose base the host writes in the same cycle is
  // discarded with ready high
  always @(posedge core_clk) begin
    if (est_wr_valid && base_write[est_wr_antenna] && !est_wr_ready) begin
      fail("estimator write held instead of discarded");
    end
  end

  // No overwrite of a word that the core side has not read
  always @(posedge host_clk) begin
    if (fifo_write && u_fifo.host_active && u_fifo.core_active
        && 4'(u_fifo.write_pointer - u_fifo.read_pointer) >= 4'd8) begin
      fail("write into an unread FIFO word");
    end
  end

  // No write into a word of the packet that the core side is reading. Such
  // a packet is read to its trailer through a host reset, so its words must
  // hold what was stored.
  function automatic logic open_packet_word(input logic [2:0] index);
    logic [2:0] word;
    if (!u_fifo.in_packet) begin
      return 1'b0;
    end
    word = u_fifo.read_pointer[2:0];
    for (int step = 0; step < 8; step++) begin
      if (word == index) begin
        return 1'b1;
      end
      if (u_fifo.memory[word][64] === 1'b1) begin
        return 1'b0;
      end
      word = word + 3'd1;
    end
    return 1'b0;
  endfunction

  always @(posedge host_clk) begin
    if (fifo_write && open_packet_word(u_fifo.write_pointer[2:0])) begin
      fail($sformatf("FIFO word %0d of the packet that the core side is reading overwritten",
                     u_fifo.write_pointer[2:0]));
    end
  end

  // Port transfers: none while host_rx is in reset, and during a core reset
  // only in the cycles before host_rx has seen it
  always @(posedge host_clk) begin
    if (!core_rst_n_sync) begin
      core_reset_edges <= core_reset_edges + 1;
    end else begin
      core_reset_edges <= 0;
    end
    if (host_tvalid && host_tready) begin
      if (!rx_rst_n || !rx_rst_n_clocked || host_reset_late) begin
        fail("beat accepted while host_rx is in reset");
      end
      if (!core_rst_n_sync && core_reset_edges > 3) begin
        fail("beat accepted long after the core reset");
      end
    end
  end

  // Every beat taken at the port reaches the receive register one edge later
  logic accepted_previous = 1'b0;

  always @(posedge host_clk) begin
    accepted_previous <= host_tvalid && host_tready;
    if (host_cycle > 4 && rx_rst_n && accepted_previous !== u_host_rx.rx_valid) begin
      fail("port beat not taken by host_rx");
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  string reset_domain = "";
  int    reset_beat = -1;
  int    reset_delay = 0;
  logic  reset_on_read = 1'b0;
  logic  host_abort = 1'b0;
  logic  reset_busy = 1'b0;
  int    skew_beat = -1;
  int    skew_lead = 0;
  logic  skew_window = 1'b0;

  task automatic pulse_reset(input string domain);
    reset_busy = 1'b1;
    #($urandom % (2 * host_half));
    if (domain == "host" || domain == "both") begin
      host_rst_n = 1'b0;
      host_abort = 1'b1;
    end
    if (domain == "core" || domain == "both") begin
      core_rst_n = 1'b0;
    end
    $fdisplay(log, "RESET %0d %s", core_cycle, domain);
    #(reset_length);
    host_rst_n = 1'b1;
    core_rst_n = 1'b1;
    reset_busy = 1'b0;
  endtask

  // Host reset whose pin falls skew_lead ps before the host_clk edge that
  // stores the beat just taken, with host_rx's reset inputs reset_skew ps
  // behind config_fifo's. The window check at that edge makes sure that the
  // beat is stored while the core side reads an open packet whose unread
  // words include FIFO word 0, the word that a write pointer cleared ahead
  // of the write enable addresses.
  task automatic pulse_skewed_reset();
    #(2 * host_half - skew_lead);
    reset_skew_on = 1'b1;
    host_rst_n    = 1'b0;
    host_abort    = 1'b1;
    skew_window   = 1'b1;
    $fdisplay(log, "RESET %0d host skewed %0d ps", core_cycle, reset_skew);
    #(reset_length);
    host_rst_n = 1'b1;
    repeat (8) @(negedge host_clk);
    reset_skew_on = 1'b0;
    reset_busy    = 1'b0;
  endtask

  always @(posedge host_clk) begin
    if (skew_window) begin
      skew_window <= 1'b0;
      if (!fifo_write || !open_packet_word(3'd0)) begin
        fail($sformatf("skewed host reset missed its window: store %b, core side in packet %b at word %0d",
                       fifo_write, u_fifo.in_packet, u_fifo.read_pointer[2:0]));
      end
    end
  end

  task automatic arm_after_beat(input int beat);
    if (beat == skew_beat) begin
      skew_beat  = -1;
      reset_busy = 1'b1;
      fork
        pulse_skewed_reset();
      join_none
    end
    if (reset_domain != "" && beat == reset_beat) begin
      string domain;
      domain       = reset_domain;
      reset_domain = "";
      reset_busy   = 1'b1;
      fork
        begin
          repeat (reset_delay) @(posedge host_clk);
          pulse_reset(domain);
        end
      join_none
    end
  endtask

  always @(posedge core_clk) begin
    if (reset_on_read && u_fifo.start) begin
      reset_on_read <= 1'b0;
      reset_busy   = 1'b1;
      fork
        pulse_reset("host");
      join_none
    end
  end

  task automatic send_packet(input logic [63:0] beats [], input int count);
    int beat;
    int stalled;
    beat    = 0;
    stalled = 0;
    while (beat < count) begin
      if (host_abort) begin
        break;
      end
      if (gap_percent > 0 && ($urandom % 100) < gap_percent) begin
        host_tvalid = 1'b0;
        @(negedge host_clk);
        continue;
      end
      host_tvalid = 1'b1;
      host_tdata  = beats[beat];
      host_tlast  = beat == count - 1;
      @(posedge host_clk);
      if (host_tready) begin
        arm_after_beat(beat);
        beat++;
        stalled = 0;
      end else if (++stalled == 4096) begin
        fail("host_tready low for 4096 cycles");
        host_abort = 1'b1;
      end
      @(negedge host_clk);
    end
    host_tvalid = 1'b0;
    host_tlast  = 1'b0;
    if (!host_abort) begin
      arm_after_beat(count);
    end
  endtask

  task automatic checkpoint(input string tag);
    repeat (96) @(posedge host_clk);
    while (reset_busy) @(posedge host_clk);
    if (skew_beat >= 0) begin
      fail("skewed host reset armed but never applied");
      skew_beat = -1;
    end
    repeat (96) @(posedge host_clk);
    if ((^{host_tready, est_wr_ready, reg_wr_en, base_write, report_request, word_valid,
                    output_select, estimator_enable, report_enable, antenna_enable,
                    drop_header, drop_payload, drop_length, drop_reset, u_fifo.publish_gray,
                    u_fifo.read_gray, u_fifo.request, u_fifo.acknowledge}) === 1'bx) begin
      fail($sformatf("control output unknown %b %b %b %b %b %b %b %b %b %b %h %h %h %h %b %b %b %b", host_tready, est_wr_ready, reg_wr_en, base_write, report_request, word_valid, output_select, estimator_enable, report_enable, antenna_enable, drop_header, drop_payload, drop_length, drop_reset, u_fifo.publish_gray, u_fifo.read_gray, u_fifo.request, u_fifo.acknowledge));
    end
    $fdisplay(log, "CHECK %s %0d %0d %0d %0d %08h %08h %08h %08h %08h %08h", tag,
              drop_header, drop_payload, drop_length, drop_reset,
              {24'd0, antenna_enable, 1'b0, report_enable, estimator_enable, output_select},
              subcarrier_freq,
              {19'd0, subcarrier_integral_shift, 3'd0, subcarrier_proportional_shift},
              symbol_freq,
              {19'd0, symbol_integral_shift, 3'd0, symbol_proportional_shift},
              {14'd0, accumulation_log2, 4'd0, phase_gain_shift, 4'd0, delay_gain_shift});
  endtask

  initial begin
    int            file;
    string         line;
    string         command;
    string         word;
    int            count;
    int            value;
    logic [63:0]   beats [];
    logic [63:0]   beat_value;

    #2;
    host_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #(reset_length);
    host_rst_n = 1'b1;
    core_rst_n = 1'b1;

    file = $fopen(case_file, "r");
    if (file == 0) begin
      $fdisplay(log, "ERROR 0 cannot open %s", case_file);
      $fclose(log);
      $finish;
    end
    @(negedge host_clk);

    while (!$feof(file)) begin
      if ($fgets(line, file) == 0) begin
        break;
      end
      if ($sscanf(line, "%s", command) != 1) begin
        continue;
      end
      if (command == "packet") begin
        void'($sscanf(line, "%s %d", command, count));
        beats = new[count];
        for (int index = 0; index < count; index++) begin
          void'($fgets(line, file));
          void'($sscanf(line, "%h", beat_value));
          beats[index] = beat_value;
        end
        while (reset_busy || !host_rst_n_sync) begin
          @(negedge host_clk);
        end
        host_abort = 1'b0;
        send_packet(beats, count);
      end else if (command == "idle") begin
        void'($sscanf(line, "%s %d", command, value));
        repeat (value) @(negedge host_clk);
      end else if (command == "gap") begin
        void'($sscanf(line, "%s %d", command, gap_percent));
      end else if (command == "estimator") begin
        void'($sscanf(line, "%s %d", command, estimator_percent));
      end else if (command == "reset") begin
        void'($sscanf(line, "%s %s %d %d", command, word, reset_beat, reset_delay));
        reset_domain = word;
      end else if (command == "reset_now") begin
        void'($sscanf(line, "%s %s", command, word));
        pulse_reset(word);
        @(negedge host_clk);
      end else if (command == "reset_on_read") begin
        reset_on_read = 1'b1;
      end else if (command == "reset_skewed") begin
        void'($sscanf(line, "%s %d %d %d", command, skew_beat, skew_lead, reset_skew));
      end else if (command == "check") begin
        void'($sscanf(line, "%s %s", command, word));
        checkpoint(word);
        @(negedge host_clk);
      end else begin
        $fdisplay(log, "ERROR 0 unknown command %s", command);
        errors++;
      end
    end
    $fclose(file);
    $fdisplay(log, "END %0d errors", errors);
    $fclose(log);
    $finish;
  end

endmodule
