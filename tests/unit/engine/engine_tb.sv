// ============================================================================
// engine_tb.sv
// Unit testbench of fft_engine against the reference model
// ============================================================================

`timescale 1ns / 1ps

module engine_tb;

  // --------------------------------------------------------------------------
  // Settings and vectors
  // --------------------------------------------------------------------------

  localparam int MAX_ITERATIONS = 8;
  localparam int MAX_PASSES     = 8;
  localparam int PASS_WORDS     = 256 * 5;
  localparam int SCHEDULE_LIMIT = 10240;

  string       vector_dir;
  logic [31:0] settings [0:63];
  logic [31:0] stimulus [0:MAX_ITERATIONS*MAX_PASSES*PASS_WORDS-1];
  logic [31:0] expected_reference [0:MAX_ITERATIONS*256-1];
  logic [31:0] expected_cross [0:MAX_ITERATIONS*4*256-1];
  logic [31:0] expected_writes [0:MAX_ITERATIONS*17-1];
  logic [31:0] expected_fit [0:MAX_ITERATIONS*4*6-1];

  int iterations;
  int passes;
  int ready_gap;
  int reset_delay;
  int base_write_delay;
  logic [3:0] cancel_mask;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic             core_clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             estimator_enable = 1'b0;
  logic [3:0]       delay_gain_shift;
  logic [3:0]       phase_gain_shift;
  logic [1:0]       accumulations_log2;
  logic [3:0]       antenna_enable;
  logic [15:0]      sum_i = 16'd0;
  logic [15:0]      sum_q = 16'd0;
  logic [3:0]       base_write = 4'd0;
  logic [3:0]       snap_start;
  logic [3:0]       snap_done = 4'd0;
  logic [3:0]       snap_rd_en;
  logic [3:0][7:0]  snap_rd_addr;
  logic [3:0][31:0] snap_rd_data;
  logic             est_wr_valid;
  logic [1:0]       est_wr_antenna;
  logic [5:0]       est_wr_addr;
  logic [31:0]      est_wr_data;
  logic             est_wr_ready = 1'b1;
  logic             iteration_done;
  logic [23:0]      iteration_count;
  logic [3:0][15:0] delay_corr;
  logic [3:0][15:0] phase_corr;

  always #4.35 core_clk = ~core_clk;

  fft_engine dut (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .estimator_enable   (estimator_enable),
    .delay_gain_shift   (delay_gain_shift),
    .phase_gain_shift   (phase_gain_shift),
    .accumulations_log2 (accumulations_log2),
    .antenna_enable     (antenna_enable),
    .sum_valid          (1'b1),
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

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------

  int unsigned cycle = 0;
  int          errors = 0;
  int          iteration = 0;
  int          pass = 0;
  int          write_number = 0;
  int          fit_checks = 0;
  int          capture_edge = -1;
  longint      iteration_begin = -1;
  longint      last_done = -1;
  int          longest_schedule = 0;
  int          longest_period = 0;
  logic [31:0] reference_image [0:255];
  logic [31:0] cross_image [0:3][0:255];
  logic [31:0] snapshot [0:3][0:255];
  logic [3:0]  base_mask;
  logic        base_pulsed;
  logic        reset_done = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int stimulus_base(input int number, input int pass_number);
    return (number * passes + pass_number) * PASS_WORDS;
  endfunction

  // --------------------------------------------------------------------------
  // Partitions and combiner
  // --------------------------------------------------------------------------

  // snap_start is seen at edge E (present in cycle E - 1 = c). The combiner
  // output of cycle c + 3 + i is sum word i, and snap_done is high at the
  // partition pins in cycle c + 258.
  logic [3:0][3:0]  read_pipe_valid;
  logic [3:0][3:0][7:0] read_pipe_addr;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    snap_done <= 4'd0;
    if (rst_n && snap_start != 4'd0) begin
      if (snap_start != 4'hF) begin
        fail("snap_start not common to all partitions");
      end
      capture_edge <= cycle;
      for (int k = 0; k < 4; k++) begin
        for (int n = 0; n < 256; n++) begin
          snapshot[k][n] = stimulus[stimulus_base(iteration, pass) + 256 * (k + 1) + n];
        end
      end
      if (pass == 0) begin
        iteration_begin <= cycle;
      end
    end
    if (capture_edge >= 0 && cycle >= capture_edge + 2 && cycle < capture_edge + 258) begin
      sum_i <= stimulus[stimulus_base(iteration, pass) + cycle - capture_edge - 2][31:16];
      sum_q <= stimulus[stimulus_base(iteration, pass) + cycle - capture_edge - 2][15:0];
    end else begin
      sum_i <= 16'd0;
      sum_q <= 16'd0;
    end
    if (capture_edge >= 0 && cycle == capture_edge + 257) begin
      snap_done <= 4'hF;
      pass <= (pass + 1) % passes;
    end
    for (int k = 0; k < 4; k++) begin
      read_pipe_valid[k] <= {read_pipe_valid[k][2:0], snap_rd_en[k]};
      read_pipe_addr[k]  <= {read_pipe_addr[k][2:0], snap_rd_addr[k]};
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (read_pipe_valid[k][3]) begin
        snap_rd_data[k] = {7'd0, 1'b1, snapshot[k][read_pipe_addr[k][3]][27:16],
                           snapshot[k][read_pipe_addr[k][3]][11:0]};
      end else begin
        snap_rd_data[k] = 32'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Register bus and base writes
  // --------------------------------------------------------------------------

  always @(posedge core_clk) begin
    base_write <= 4'd0;
    if (ready_gap > 0) begin
      est_wr_ready <= (cycle % (ready_gap + 1)) == 0;
    end
    if (!base_pulsed && base_mask != 4'd0 && iteration_begin >= 0
        && cycle == iteration_begin + base_write_delay) begin
      base_write  <= base_mask;
      base_pulsed <= 1'b1;
    end

    // A base write right after the first correction is accepted falls in
    // the update and cancels the antenna's writes still to come.
    if (iteration == 0 && write_number == 0 && cancel_mask != 4'd0
        && rst_n && est_wr_valid && est_wr_ready) begin
      base_write <= cancel_mask;
    end
  end

  // --------------------------------------------------------------------------
  // Memory images from the wrapper ports
  // --------------------------------------------------------------------------

  always @(posedge core_clk) begin
    if (dut.u_ref.en && dut.u_ref.we) begin
      reference_image[dut.u_ref.addr] <= dut.u_ref.wdata;
    end
    if (dut.u_acc0.b_en) begin
      cross_image[0][dut.u_acc0.b_addr] <= dut.u_acc0.b_wdata;
    end
    if (dut.u_acc1.b_en) begin
      cross_image[1][dut.u_acc1.b_addr] <= dut.u_acc1.b_wdata;
    end
    if (dut.u_acc2.b_en) begin
      cross_image[2][dut.u_acc2.b_addr] <= dut.u_acc2.b_wdata;
    end
    if (dut.u_acc3.b_en) begin
      cross_image[3][dut.u_acc3.b_addr] <= dut.u_acc3.b_wdata;
    end
    if (dut.u_work0.a_en && dut.u_work0.b_en && dut.u_work0.a_addr == dut.u_work0.b_addr) begin
      fail("u_work0 ports on one address");
    end
    if (dut.u_work1.a_en && dut.u_work1.b_en && dut.u_work1.a_addr == dut.u_work1.b_addr) begin
      fail("u_work1 ports on one address");
    end
    if (dut.u_acc0.a_en && dut.u_acc0.b_en && dut.u_acc0.a_addr == dut.u_acc0.b_addr) begin
      fail("u_acc0 ports on one address");
    end
    if (dut.u_acc1.a_en && dut.u_acc1.b_en && dut.u_acc1.a_addr == dut.u_acc1.b_addr) begin
      fail("u_acc1 ports on one address");
    end
    if (dut.u_acc2.a_en && dut.u_acc2.b_en && dut.u_acc2.a_addr == dut.u_acc2.b_addr) begin
      fail("u_acc2 ports on one address");
    end
    if (dut.u_acc3.a_en && dut.u_acc3.b_en && dut.u_acc3.a_addr == dut.u_acc3.b_addr) begin
      fail("u_acc3 ports on one address");
    end
  end

  // Accumulator reads after writes: nothing is read after a reset before it
  // is written, because the first pass writes without reading (Estimation
  // Engine, sections 8 and 13)
  logic [3:0]       acc_read;
  logic [3:0]       acc_write;
  logic [3:0][255:0] acc_written;

  assign acc_read  = {dut.u_acc3.a_en && !dut.u_acc3.a_we, dut.u_acc2.a_en && !dut.u_acc2.a_we,
                      dut.u_acc1.a_en && !dut.u_acc1.a_we, dut.u_acc0.a_en && !dut.u_acc0.a_we};
  assign acc_write = {dut.u_acc3.b_en && dut.u_acc3.b_we, dut.u_acc2.b_en && dut.u_acc2.b_we,
                      dut.u_acc1.b_en && dut.u_acc1.b_we, dut.u_acc0.b_en && dut.u_acc0.b_we};

  always @(posedge core_clk) begin
    if (!rst_n) begin
      acc_written <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (acc_read[k] && !acc_written[k][dut.acc_a_addr]) begin
          fail($sformatf("u_acc%0d read at bin %0d before a write since reset", k, dut.acc_a_addr));
        end
        if (acc_write[k]) begin
          acc_written[k][dut.acc_b_addr] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fit sums
  // --------------------------------------------------------------------------

  // The sums are complete in the cycle after fit_end, before normalization
  // shifts them.
  logic fit_complete = 1'b0;
  int   fit_base;

  always @(posedge core_clk) begin
    fit_complete <= rst_n && dut.u_estimator.fit_end;
    if (rst_n && fit_complete) begin
      fit_base = (iteration * 4 + int'(dut.u_estimator.target)) * 6;
      if (dut.u_estimator.slope_re != {expected_fit[fit_base][7:0], expected_fit[fit_base + 1]}
          || dut.u_estimator.slope_im != {expected_fit[fit_base + 2][7:0], expected_fit[fit_base + 3]}
          || dut.u_estimator.offset_re != expected_fit[fit_base + 4][23:0]
          || dut.u_estimator.offset_im != expected_fit[fit_base + 5][23:0]) begin
        fail($sformatf("iteration %0d: antenna %0d fit sums %h %h %h %h, model %h%h %h%h %h %h",
                       iteration, dut.u_estimator.target,
                       dut.u_estimator.slope_re, dut.u_estimator.slope_im,
                       dut.u_estimator.offset_re, dut.u_estimator.offset_im,
                       expected_fit[fit_base][7:0], expected_fit[fit_base + 1],
                       expected_fit[fit_base + 2][7:0], expected_fit[fit_base + 3],
                       expected_fit[fit_base + 4][23:0], expected_fit[fit_base + 5][23:0]));
      end
      fit_checks <= fit_checks + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Correction writes and iteration ends
  // --------------------------------------------------------------------------

  int write_base;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      if (est_wr_valid || iteration_done || snap_start != 4'd0 || snap_rd_en != 4'd0) begin
        fail("output active in reset");
      end
    end
    if (rst_n && est_wr_valid && est_wr_ready && !base_write[est_wr_antenna]) begin
      write_base = iteration * 17;
      if (write_number >= expected_writes[write_base]) begin
        fail($sformatf("unexpected write antenna %0d addr %02x data %08x",
                       est_wr_antenna, est_wr_addr, est_wr_data));
      end else if ({8'd0, 6'd0, est_wr_antenna, 2'd0, est_wr_addr, 8'd0}
                   != expected_writes[write_base + 1 + 2 * write_number]
                   || est_wr_data != expected_writes[write_base + 2 + 2 * write_number]) begin
        fail($sformatf("write %0d: antenna %0d addr %02x data %04x, model %08x %04x",
                       write_number, est_wr_antenna, est_wr_addr, est_wr_data[15:0],
                       expected_writes[write_base + 1 + 2 * write_number],
                       expected_writes[write_base + 2 + 2 * write_number][15:0]));
      end
      write_number <= write_number + 1;
    end
    if (rst_n && iteration_done) begin
      check_iteration();
    end
  end

  task automatic check_iteration();
    int schedule;
    if (write_number != expected_writes[iteration * 17]) begin
      fail($sformatf("iteration %0d: %0d writes, model %0d", iteration, write_number,
                     expected_writes[iteration * 17]));
    end
    for (int n = 0; n < 256; n++) begin
      if (reference_image[n] != expected_reference[iteration * 256 + n]) begin
        fail($sformatf("iteration %0d: reference bin %0d %08x, model %08x", iteration, n,
                       reference_image[n], expected_reference[iteration * 256 + n]));
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (antenna_enable[k]) begin
        for (int n = 0; n < 256; n++) begin
          if (cross_image[k][n] != expected_cross[(iteration * 4 + k) * 256 + n]) begin
            fail($sformatf("iteration %0d: antenna %0d cross bin %0d %08x, model %08x",
                           iteration, k, n, cross_image[k][n],
                           expected_cross[(iteration * 4 + k) * 256 + n]));
          end
        end
      end
    end
    if (fit_checks != $countones(antenna_enable)) begin
      fail($sformatf("iteration %0d: %0d fit sums checked, %0d antennas enabled", iteration,
                     fit_checks, $countones(antenna_enable)));
    end
    if (iteration_count != 24'(iteration + 1)) begin
      fail($sformatf("iteration_count %0d after iteration %0d", iteration_count, iteration));
    end
    schedule = int'(cycle - iteration_begin);
    if (schedule > longest_schedule) begin
      longest_schedule = schedule;
    end
    if (last_done >= 0 && int'(cycle - last_done) > longest_period) begin
      longest_period = int'(cycle - last_done);
    end
    $display("iteration %0d: %0d writes, %0d cycles from snap_start to iteration_done",
             iteration, write_number, schedule);
    last_done       <= cycle;
    write_number    <= 0;
    fit_checks      <= 0;
    base_pulsed     <= 1'b0;
    iteration       <= iteration + 1;
    base_mask       <= settings[6 + iteration + 1][3:0];
    if (iteration + 1 == iterations) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    // The bound covers one accumulation per update; each further pass adds
    // its own capture, FFTs and accumulations.
    if (longest_schedule > SCHEDULE_LIMIT * passes) begin
      fail($sformatf("schedule %0d cycles over %0d", longest_schedule, SCHEDULE_LIMIT * passes));
    end
    print_phases();
    $display("FIGURE engine_iteration_cycles %0d", longest_schedule);
    if (longest_period > 0) begin
      $display("FIGURE engine_iteration_period %0d", longest_period);
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Shadows follow the accepted writes
  // --------------------------------------------------------------------------

  logic [3:0][15:0] written_delay = '0;
  logic [3:0][15:0] written_phase = '0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      written_delay <= '0;
      written_phase <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (base_write[k]) begin
          written_delay[k] <= 16'd0;
          written_phase[k] <= 16'd0;
        end else if (est_wr_valid && est_wr_ready && est_wr_antenna == 2'(k)) begin
          if (est_wr_addr == 6'h10) begin
            written_delay[k] <= est_wr_data[15:0];
          end
          if (est_wr_addr == 6'h11) begin
            written_phase[k] <= est_wr_data[15:0];
          end
        end
      end
      if (delay_corr != written_delay || phase_corr != written_phase) begin
        fail("correction outputs differ from the accepted writes");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Schedule of the first iteration by sequencer state
  // --------------------------------------------------------------------------

  int    phase_cycles [0:15];
  string phase_names [0:11] = '{"idle", "capture", "sum FFT stages 0-6", "sum FFT stage 7",
                               "next antenna", "snapshot load wait", "antenna FFT",
                               "accumulation", "fit", "fit wait", "update", "settle"};

  always @(posedge core_clk) begin
    if (rst_n && iteration == 0 && iteration_begin >= 0) begin
      phase_cycles[int'(dut.u_sequencer.state)] <= phase_cycles[int'(dut.u_sequencer.state)] + 1;
    end
  end

  task automatic print_phases();
    for (int n = 0; n < 12; n++) begin
      $display("PHASE %-20s %0d", phase_names[n], phase_cycles[n]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $display("FAIL: no +vectors= directory");
      $finish;
    end
    $readmemh({vector_dir, "/settings.hex"}, settings);
    $readmemh({vector_dir, "/stimulus.hex"}, stimulus);
    $readmemh({vector_dir, "/reference.hex"}, expected_reference);
    $readmemh({vector_dir, "/cross.hex"}, expected_cross);
    $readmemh({vector_dir, "/writes.hex"}, expected_writes);
    $readmemh({vector_dir, "/fit.hex"}, expected_fit);
    iterations         = settings[0];
    antenna_enable     = settings[1][3:0];
    accumulations_log2 = settings[2][1:0];
    passes             = 1 << settings[2];
    delay_gain_shift   = settings[3][3:0];
    phase_gain_shift   = settings[4][3:0];
    ready_gap          = settings[5];
    reset_delay        = settings[6 + MAX_ITERATIONS];
    base_write_delay   = settings[7 + MAX_ITERATIONS];
    cancel_mask        = settings[8 + MAX_ITERATIONS][3:0];
    base_mask          = settings[6][3:0];
    base_pulsed        = 1'b0;
    if (iterations < 1 || iterations > MAX_ITERATIONS || passes > MAX_PASSES) begin
      $display("FAIL: settings out of range");
      $finish;
    end

    repeat (5) @(posedge core_clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge core_clk);
    estimator_enable <= 1'b1;

    // Core reset in mid-iteration: the engine starts over and the model's
    // results from a clean start still apply.
    if (reset_delay > 0) begin
      wait (iteration_begin >= 0);
      repeat (reset_delay) @(posedge core_clk);
      rst_n <= 1'b0;
      repeat (4) @(posedge core_clk);
      capture_edge    <= -1;
      iteration_begin <= -1;
      phase_cycles    <= '{default: 0};
      pass            <= 0;
      write_number    <= 0;
      fit_checks      <= 0;
      rst_n           <= 1'b1;
      reset_done      <= 1'b1;
      $display("core reset applied %0d cycles into iteration 0", reset_delay);
    end
  end

  initial begin
    #1;
    #(8.7 * 20000 * iterations * passes);
    $display("FAIL: time-out at iteration %0d", iteration);
    $finish;
  end

endmodule
