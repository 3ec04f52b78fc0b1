// ============================================================================
// fft_engine.sv
// FFT and correlation engine with its seven SRAMs
// ============================================================================

module fft_engine (
  input  logic             core_clk,
  input  logic             rst_n,

  input  logic             estimator_enable,
  input  logic [3:0]       delay_gain_shift,
  input  logic [3:0]       phase_gain_shift,
  input  logic [1:0]       accumulations_log2,
  input  logic [3:0]       antenna_enable,

  input  logic             sum_valid,
  input  logic [15:0]      sum_i,
  input  logic [15:0]      sum_q,

  input  logic [3:0]       base_write,

  output logic [3:0]       snap_start,
  input  logic [3:0]       snap_done,
  output logic [3:0]       snap_rd_en,
  output logic [3:0][7:0]  snap_rd_addr,
  input  logic [3:0][31:0] snap_rd_data,

  output logic             est_wr_valid,
  output logic [1:0]       est_wr_antenna,
  output logic [5:0]       est_wr_addr,
  output logic [31:0]      est_wr_data,
  input  logic             est_wr_ready,

  output logic             iteration_done,
  output logic [23:0]      iteration_count,
  output logic [3:0][15:0] delay_corr,
  output logic [3:0][15:0] phase_corr
);

  localparam logic [1:0] KIND_FFT   = 2'd0;
  localparam logic [1:0] KIND_REF   = 2'd1;
  localparam logic [1:0] KIND_CROSS = 2'd2;
  localparam logic [1:0] KIND_FIT   = 2'd3;

  // Operation tags follow the read by these many cycles
  localparam int DEPTH = 7;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic       snapshots_ready;
  logic       load_done;
  logic       estimator_busy;
  logic       update_done;
  logic       start_capture;
  logic       capture_write;
  logic [7:0] capture_address;
  logic       issue_valid;
  logic [1:0] issue_kind;
  logic       issue_bank;
  logic       issue_pair;
  logic [7:0] issue_first;
  logic [7:0] issue_second;
  logic [6:0] issue_twiddle;
  logic [2:0] stage;
  logic       load_start;
  logic [1:0] load_antenna;
  logic       load_bank;
  logic [1:0] antenna;
  logic       first_pass;
  logic       fft_begin;
  logic       accumulate_begin;
  logic [3:0] antenna_mask;
  logic [1:0] passes_log2;
  logic       iteration_start;
  logic       fit_start;
  logic       fit_end;
  logic       update_start;

  engine_sequencer u_sequencer (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .estimator_enable   (estimator_enable),
    .antenna_enable     (antenna_enable),
    .accumulations_log2 (accumulations_log2),
    .snapshots_ready    (snapshots_ready),
    .load_done          (load_done),
    .estimator_busy     (estimator_busy),
    .update_done        (update_done),
    .snap_start         (start_capture),
    .capture_write      (capture_write),
    .capture_address    (capture_address),
    .issue_valid        (issue_valid),
    .issue_kind         (issue_kind),
    .issue_bank         (issue_bank),
    .issue_pair         (issue_pair),
    .issue_first        (issue_first),
    .issue_second       (issue_second),
    .issue_twiddle      (issue_twiddle),
    .stage              (stage),
    .load_start         (load_start),
    .load_antenna       (load_antenna),
    .load_bank          (load_bank),
    .antenna            (antenna),
    .first_pass         (first_pass),
    .fft_begin          (fft_begin),
    .accumulate_begin   (accumulate_begin),
    .antenna_mask       (antenna_mask),
    .passes_log2        (passes_log2),
    .iteration_start    (iteration_start),
    .fit_start          (fit_start),
    .fit_end            (fit_end),
    .update_start       (update_start)
  );

  // --------------------------------------------------------------------------
  // Partition snapshot control
  // --------------------------------------------------------------------------

  logic [3:0] snap_done_input;
  logic [3:0] snap_done_seen;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_start      <= 4'b0000;
      snap_done_input <= 4'b0000;
      snap_done_seen  <= 4'b0000;
    end else begin
      snap_start      <= {4{start_capture}};
      snap_done_input <= snap_done;
      if (start_capture) begin
        snap_done_seen <= 4'b0000;
      end else begin
        snap_done_seen <= snap_done_seen | snap_done_input;
      end
    end
  end

  assign snapshots_ready = &snap_done_seen;

  logic        load_write;
  logic [7:0]  load_address;
  logic [31:0] load_word;

  snapshot_loader u_loader (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .start         (load_start),
    .antenna       (load_antenna),
    .snap_rd_data  (snap_rd_data),
    .snap_rd_en    (snap_rd_en),
    .snap_rd_addr  (snap_rd_addr),
    .write_valid   (load_write),
    .write_address (load_address),
    .write_word    (load_word),
    .done          (load_done)
  );

  logic load_target;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_target <= 1'b0;
    end else if (load_start) begin
      load_target <= load_bank;
    end
  end

  // --------------------------------------------------------------------------
  // Operation tags
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0]      tag_valid;
  logic [DEPTH-1:0][1:0] tag_kind;
  logic [DEPTH-1:0]      tag_bank;
  logic [DEPTH-1:0]      tag_pair;
  logic [DEPTH-1:0][7:0] tag_second;
  logic [1:0][6:0]       tag_twiddle;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[DEPTH-2:0], issue_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    tag_kind    <= {tag_kind[DEPTH-2:0], issue_kind};
    tag_bank    <= {tag_bank[DEPTH-2:0], issue_bank};
    tag_pair    <= {tag_pair[DEPTH-2:0], issue_pair};
    tag_second  <= {tag_second[DEPTH-2:0], issue_second};
    tag_twiddle <= {tag_twiddle[0], issue_twiddle};
  end

  // The stage only advances after its last write, so the upper address of
  // a result can be taken from the lower one.
  logic [7:0] done_first;

  assign done_first = tag_second[5] & ~(8'h80 >> stage);

  logic read_fft;
  logic read_cross;
  logic read_fit;
  logic done_fft;
  logic done_ref;
  logic done_cross;
  logic fetch_cross;
  logic scaled_cross;

  assign read_fft     = issue_valid && (issue_kind == KIND_FFT || issue_kind == KIND_REF);
  assign read_cross   = issue_valid && issue_kind == KIND_CROSS;
  assign read_fit     = issue_valid && issue_kind == KIND_FIT;
  assign fetch_cross  = tag_valid[2] && tag_kind[2] == KIND_CROSS && !first_pass;
  assign done_fft     = tag_valid[5] && tag_kind[5] == KIND_FFT;
  assign done_ref     = tag_valid[5] && tag_kind[5] == KIND_REF;
  assign done_cross   = tag_valid[5] && tag_kind[5] == KIND_CROSS;
  assign scaled_cross = tag_valid[6] && tag_kind[6] == KIND_CROSS;

  // --------------------------------------------------------------------------
  // Working banks
  // --------------------------------------------------------------------------

  logic [1:0]       work_a_en;
  logic [1:0]       work_a_we;
  logic [1:0][7:0]  work_a_addr;
  logic [1:0][31:0] work_a_wdata;
  logic [1:0][31:0] work_a_rdata;
  logic [1:0]       work_b_en;
  logic [1:0]       work_b_we;
  logic [1:0][7:0]  work_b_addr;
  logic [1:0][31:0] work_b_wdata;
  logic [1:0][31:0] work_b_rdata;

  logic [31:0] half_sum;
  logic [33:0] product_re;
  logic [33:0] product_im;
  logic [31:0] product_word;

  assign product_word = {product_re[30:15], product_im[30:15]};

  // Port A: capture, snapshot load, butterfly read and upper write.
  // Port B: butterfly read and lower write. The schedule keeps them apart.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_a_en <= 2'b00;
      work_a_we <= 2'b00;
      work_b_en <= 2'b00;
      work_b_we <= 2'b00;
    end else begin
      for (int w = 0; w < 2; w++) begin
        work_a_en[w] <= (capture_write && w == 0)
                     || (load_write && load_target == 1'(w))
                     || ((read_fft || read_cross) && issue_bank == 1'(w))
                     || (done_fft && tag_bank[5] != 1'(w));
        work_a_we[w] <= (capture_write && w == 0)
                     || (load_write && load_target == 1'(w))
                     || (done_fft && tag_bank[5] != 1'(w));
        work_b_en[w] <= (read_fft && issue_bank == 1'(w))
                     || (done_fft && tag_bank[5] != 1'(w));
        work_b_we[w] <= done_fft && tag_bank[5] != 1'(w);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int w = 0; w < 2; w++) begin
      if (capture_write && w == 0) begin
        work_a_addr[w]  <= capture_address;
        work_a_wdata[w] <= {sum_i[14:0], 1'b0, sum_q[14:0], 1'b0};
      end else if (load_write && load_target == 1'(w)) begin
        work_a_addr[w]  <= load_address;
        work_a_wdata[w] <= load_word;
      end else if (done_fft && tag_bank[5] != 1'(w)) begin
        work_a_addr[w]  <= done_first;
        work_a_wdata[w] <= half_sum;
      end else begin
        work_a_addr[w]  <= issue_first;
      end
      if (done_fft && tag_bank[5] != 1'(w)) begin
        work_b_addr[w]  <= tag_second[5];
        work_b_wdata[w] <= product_word;
      end else begin
        work_b_addr[w]  <= issue_second;
      end
    end
  end

  sram_2p_256x32 u_work0 (
    .clk     (core_clk),
    .a_en    (work_a_en[0]),
    .a_we    (work_a_we[0]),
    .a_addr  (work_a_addr[0]),
    .a_wdata (work_a_wdata[0]),
    .a_rdata (work_a_rdata[0]),
    .b_en    (work_b_en[0]),
    .b_we    (work_b_we[0]),
    .b_addr  (work_b_addr[0]),
    .b_wdata (work_b_wdata[0]),
    .b_rdata (work_b_rdata[0])
  );

  sram_2p_256x32 u_work1 (
    .clk     (core_clk),
    .a_en    (work_a_en[1]),
    .a_we    (work_a_we[1]),
    .a_addr  (work_a_addr[1]),
    .a_wdata (work_a_wdata[1]),
    .a_rdata (work_a_rdata[1]),
    .b_en    (work_b_en[1]),
    .b_we    (work_b_we[1]),
    .b_addr  (work_b_addr[1]),
    .b_wdata (work_b_wdata[1]),
    .b_rdata (work_b_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Reference spectrum
  // --------------------------------------------------------------------------

  logic        ref_en;
  logic        ref_we;
  logic [7:0]  ref_addr;
  logic [31:0] ref_wdata;
  logic [31:0] ref_rdata;

  function automatic logic [7:0] reverse(input logic [7:0] value);
    for (int i = 0; i < 8; i++) begin
      reverse[i] = value[7 - i];
    end
  endfunction

  // The last stage of the sum reads every butterfly twice. The first pass
  // writes the upper result and the repeat, which gives the same product one
  // cycle later, writes the lower one.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_en <= 1'b0;
      ref_we <= 1'b0;
    end else begin
      ref_en <= read_cross || done_ref;
      ref_we <= done_ref;
    end
  end

  always_ff @(posedge core_clk) begin
    if (done_ref && tag_pair[5]) begin
      ref_addr  <= reverse(tag_second[5]);
      ref_wdata <= product_word;
    end else if (done_ref) begin
      ref_addr  <= reverse(done_first);
      ref_wdata <= half_sum;
    end else begin
      ref_addr  <= issue_second;
    end
  end

  sram_1p_256x32 u_ref (
    .clk   (core_clk),
    .en    (ref_en),
    .we    (ref_we),
    .addr  (ref_addr),
    .wdata (ref_wdata),
    .rdata (ref_rdata)
  );

  // --------------------------------------------------------------------------
  // Accumulator read selection
  // --------------------------------------------------------------------------

  // The four accumulators sit apart on the die, so the word of the current
  // antenna is selected into a register before any arithmetic uses it. The
  // one-hot select lags the antenna by a cycle, long before the first read.
  logic [3:0]       acc_select;
  logic [3:0][31:0] acc_a_rdata;
  logic [31:0]      cross_word;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_select <= 4'b0000;
    end else begin
      acc_select <= 4'b0001 << antenna;
    end
  end

  always_ff @(posedge core_clk) begin
    cross_word <= ({32{acc_select[0]}} & acc_a_rdata[0])
                | ({32{acc_select[1]}} & acc_a_rdata[1])
                | ({32{acc_select[2]}} & acc_a_rdata[2])
                | ({32{acc_select[3]}} & acc_a_rdata[3]);
  end

  // --------------------------------------------------------------------------
  // Butterfly
  // --------------------------------------------------------------------------

  logic [31:0]      upper_word;
  logic [31:0]      lower_word;
  logic             product_mode;

  logic             select_cross;
  logic             select_fit;
  logic             fit_word_valid;
  logic [31:0]      fit_word;

  // Operand selects are decoded a cycle ahead to keep them off the
  // read-data path. Fit operands come through the accumulator select
  // register and reach the butterfly a cycle later than bank words.
  always_ff @(posedge core_clk) begin
    select_cross <= tag_kind[1] == KIND_CROSS;
    select_fit   <= tag_kind[2] == KIND_FIT;
  end

  assign product_mode = select_cross || select_fit;

  // The butterfly's halved sums and differences are formed in both banks
  // and then selected, so that the bank select, which fans out to every
  // operand bit, stays off the adders' inputs. The halved sum is only
  // written back by FFT and reference operations, whose operands are always
  // bank words.
  logic [1:0][16:0] bank_sum_re;
  logic [1:0][16:0] bank_sum_im;
  logic [1:0][16:0] bank_difference_re;
  logic [1:0][16:0] bank_difference_im;
  logic [31:0]      bank_half;
  logic [33:0]      bank_difference;

  for (genvar w = 0; w < 2; w++) begin : bank
    assign bank_sum_re[w]        = 17'($signed(work_a_rdata[w][31:16])) + 17'($signed(work_b_rdata[w][31:16])) + 17'd1;
    assign bank_sum_im[w]        = 17'($signed(work_a_rdata[w][15:0])) + 17'($signed(work_b_rdata[w][15:0])) + 17'd1;
    assign bank_difference_re[w] = 17'($signed(work_a_rdata[w][31:16])) - 17'($signed(work_b_rdata[w][31:16]));
    assign bank_difference_im[w] = 17'($signed(work_a_rdata[w][15:0])) - 17'($signed(work_b_rdata[w][15:0]));
  end

  logic [16:0] selected_sum_re;
  logic [16:0] selected_sum_im;

  assign selected_sum_re = bank_sum_re[tag_bank[2]];
  assign selected_sum_im = bank_sum_im[tag_bank[2]];
  assign bank_half       = {selected_sum_re[16:1], selected_sum_im[16:1]};
  assign bank_difference = {bank_difference_re[tag_bank[2]], bank_difference_im[tag_bank[2]]};

  always_comb begin
    upper_word = work_a_rdata[tag_bank[2]];
    lower_word = work_b_rdata[tag_bank[2]];
    if (select_cross) begin
      lower_word = ref_rdata;
    end
    if (select_fit) begin
      upper_word = cross_word;
      lower_word = fit_word;
    end
  end

  // The fit pairs each word with the one read a cycle before. The first
  // read of a fit finds a stale word, and its product is not summed.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_word_valid <= 1'b0;
    end else begin
      fit_word_valid <= tag_valid[3] && select_fit;
    end
  end

  always_ff @(posedge core_clk) begin
    fit_word <= cross_word;
  end

  fft_butterfly u_butterfly (
    .core_clk      (core_clk),
    .product_mode  (product_mode),
    .upper         (upper_word),
    .lower         (lower_word),
    .difference    (bank_difference),
    .half          (bank_half),
    .twiddle_early (tag_twiddle[1]),
    .half_sum      (half_sum),
    .product_re    (product_re),
    .product_im    (product_im)
  );

  // --------------------------------------------------------------------------
  // Block exponents
  // --------------------------------------------------------------------------

  function automatic logic [14:0] magnitude_bits(input logic [15:0] value);
    magnitude_bits = value[14:0] ^ {15{value[15]}};
  endfunction

  function automatic logic [4:0] bit_length(input logic [14:0] value);
    bit_length = 5'd0;
    for (int i = 0; i < 15; i++) begin
      if (value[i]) begin
        bit_length = 5'(i + 1);
      end
    end
  endfunction

  logic [14:0] result_bits;
  logic [14:0] spectrum_bits;
  logic [14:0] reference_bits;

  assign result_bits = magnitude_bits(half_sum[31:16]) | magnitude_bits(half_sum[15:0])
                     | magnitude_bits(product_word[31:16]) | magnitude_bits(product_word[15:0]);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_bits  <= 15'd0;
      reference_bits <= 15'd0;
    end else begin
      if (fft_begin) begin
        spectrum_bits <= 15'd0;
      end else if (done_fft && stage == 3'd7) begin
        spectrum_bits <= spectrum_bits | result_bits;
      end
      if (start_capture) begin
        reference_bits <= 15'd0;
      end else if (done_ref) begin
        reference_bits <= reference_bits | result_bits;
      end
    end
  end

  // Product scaling is fixed on the first pass after an update and kept for
  // the rest of the accumulation, so every pass adds on one scale.
  logic [3:0][4:0] cross_shift;
  logic [4:0]      active_shift;
  logic [5:0]      shift_total;
  logic [4:0]      shift_new;

  assign shift_total = 6'(bit_length(spectrum_bits)) + 6'(bit_length(reference_bits))
                     + 6'd1 + 6'(passes_log2);

  assign shift_new = shift_total > 6'd15 ? 5'(shift_total - 6'd15) : 5'd0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_shift  <= '0;
      active_shift <= 5'd0;
    end else if (accumulate_begin) begin
      if (first_pass) begin
        cross_shift[antenna] <= shift_new;
        active_shift         <= shift_new;
      end else begin
        active_shift         <= cross_shift[antenna];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cross-spectrum scaling and accumulation
  // --------------------------------------------------------------------------

  // Saturation is decided on the shifted value, in parallel with the
  // rounding increment, to keep the stage short.
  function automatic logic signed [15:0] scale_part(input logic signed [33:0] value,
                                                    input logic [4:0] shift);
    logic signed [34:0] shifted;
    logic [16:0]        rounded;
    shifted = $signed({value, 1'b0}) >>> shift;
    rounded = shifted[16:0] + 17'd1;
    if (shifted > 35'sd65534) begin
      scale_part = 16'sd32767;
    end else if (shifted < -35'sd65535) begin
      scale_part = -16'sd32767;
    end else begin
      scale_part = rounded[16:1];
    end
  endfunction

  function automatic logic [15:0] add_part(input logic signed [15:0] left,
                                           input logic signed [15:0] right);
    logic signed [16:0] total;
    total = 17'(left) + 17'(right);
    if (total > 17'sd32767) begin
      add_part = 16'sd32767;
    end else if (total < -17'sd32767) begin
      add_part = -16'sd32767;
    end else begin
      add_part = total[15:0];
    end
  endfunction

  logic [31:0] scaled_word;

  always_ff @(posedge core_clk) begin
    if (done_cross) begin
      scaled_word <= {scale_part(product_re, active_shift),
                      scale_part(product_im, active_shift)};
    end
  end

  logic [3:0]  acc_a_en;
  logic [7:0]  acc_a_addr;
  logic [3:0]  acc_b_en;
  logic [7:0]  acc_b_addr;
  logic [31:0] acc_b_wdata;
  logic [3:0][31:0] acc_b_rdata;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_a_en <= 4'b0000;
      acc_b_en <= 4'b0000;
    end else begin
      for (int k = 0; k < 4; k++) begin
        acc_a_en[k] <= acc_select[k] && (fetch_cross || read_fit);
        acc_b_en[k] <= acc_select[k] && scaled_cross;
      end
    end
  end

  // The first pass after an update writes the product without reading.
  always_ff @(posedge core_clk) begin
    acc_a_addr <= read_fit ? issue_first : tag_second[2];
    acc_b_addr <= tag_second[6];
    if (first_pass) begin
      acc_b_wdata <= scaled_word;
    end else begin
      acc_b_wdata <= {add_part(scaled_word[31:16], cross_word[31:16]),
                      add_part(scaled_word[15:0], cross_word[15:0])};
    end
  end

  sram_2p_256x32 u_acc0 (
    .clk     (core_clk),
    .a_en    (acc_a_en[0]),
    .a_we    (1'b0),
    .a_addr  (acc_a_addr),
    .a_wdata (32'd0),
    .a_rdata (acc_a_rdata[0]),
    .b_en    (acc_b_en[0]),
    .b_we    (1'b1),
    .b_addr  (acc_b_addr),
    .b_wdata (acc_b_wdata),
    .b_rdata (acc_b_rdata[0])
  );

  sram_2p_256x32 u_acc1 (
    .clk     (core_clk),
    .a_en    (acc_a_en[1]),
    .a_we    (1'b0),
    .a_addr  (acc_a_addr),
    .a_wdata (32'd0),
    .a_rdata (acc_a_rdata[1]),
    .b_en    (acc_b_en[1]),
    .b_we    (1'b1),
    .b_addr  (acc_b_addr),
    .b_wdata (acc_b_wdata),
    .b_rdata (acc_b_rdata[1])
  );

  sram_2p_256x32 u_acc2 (
    .clk     (core_clk),
    .a_en    (acc_a_en[2]),
    .a_we    (1'b0),
    .a_addr  (acc_a_addr),
    .a_wdata (32'd0),
    .a_rdata (acc_a_rdata[2]),
    .b_en    (acc_b_en[2]),
    .b_we    (1'b1),
    .b_addr  (acc_b_addr),
    .b_wdata (acc_b_wdata),
    .b_rdata (acc_b_rdata[2])
  );

  sram_2p_256x32 u_acc3 (
    .clk     (core_clk),
    .a_en    (acc_a_en[3]),
    .a_we    (1'b0),
    .a_addr  (acc_a_addr),
    .a_wdata (32'd0),
    .a_rdata (acc_a_rdata[3]),
    .b_en    (acc_b_en[3]),
    .b_we    (1'b1),
    .b_addr  (acc_b_addr),
    .b_wdata (acc_b_wdata),
    .b_rdata (acc_b_rdata[3])
  );

  // --------------------------------------------------------------------------
  // Estimator
  // --------------------------------------------------------------------------

  // The last fit product reaches the estimator in the cycle of fit_end.
  estimator u_estimator (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .iteration_start   (iteration_start),
    .antenna_mask      (antenna_mask),
    .fit_start         (fit_start),
    .fit_antenna       (antenna),
    .fit_word_valid    (fit_word_valid),
    .fit_word          (fit_word),
    .fit_product_valid (tag_valid[6] && tag_kind[6] == KIND_FIT && tag_pair[6]),
    .fit_product_re    (product_re),
    .fit_product_im    (product_im),
    .fit_end           (fit_end),
    .busy              (estimator_busy),
    .update_start      (update_start),
    .update_done       (update_done),
    .delay_gain_shift  (delay_gain_shift),
    .phase_gain_shift  (phase_gain_shift),
    .base_write        (base_write),
    .est_wr_valid      (est_wr_valid),
    .est_wr_antenna    (est_wr_antenna),
    .est_wr_addr       (est_wr_addr),
    .est_wr_data       (est_wr_data),
    .est_wr_ready      (est_wr_ready),
    .iteration_done    (iteration_done),
    .iteration_count   (iteration_count),
    .delay_corr        (delay_corr),
    .phase_corr        (phase_corr)
  );

endmodule
