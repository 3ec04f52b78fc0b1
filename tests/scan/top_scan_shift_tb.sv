// ============================================================================
// top_scan_shift_tb.sv
// Scan chain flush bench for the routed top
// ============================================================================

`timescale 1ns/1ps

module top_scan_shift_tb;

  localparam int CHAINS      = 8;
  localparam int MAX_LENGTH  = 8192;
  localparam real HALF_CYCLE = 20.0;

  logic              core_clk;
  logic              host_clk;
  logic              core_rst_n;
  logic              host_rst_n;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] core_scan_in;
  logic [CHAINS-1:0] host_scan_in;
  bit   [CHAINS-1:0] host_chain;

  int                lengths [CHAINS];
  int                longest;
  int                shifts;
  int                mismatches [CHAINS];
  int                first_mismatch [CHAINS];
  int                compared [CHAINS];
  int                failures;
  bit                pattern [CHAINS][];
  logic [15:0]       lfsr [CHAINS];

  // --------------------------------------------------------------------------
  // Top under test
  // --------------------------------------------------------------------------
  // Functional inputs are held low, and only the scan ports move.
  fsc_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .host_clk    (host_clk),
    .host_rst_n  (host_rst_n),
    .ant0_valid  (1'b0),
    .ant0_data   (24'd0),
    .ant1_valid  (1'b0),
    .ant1_data   (24'd0),
    .ant2_valid  (1'b0),
    .ant2_data   (24'd0),
    .ant3_valid  (1'b0),
    .ant3_data   (24'd0),
    .host_tvalid (1'b0),
    .host_tready (),
    .host_tdata  (64'd0),
    .host_tlast  (1'b0),
    .sym_tvalid  (),
    .sym_tready  (1'b0),
    .sym_tdata   (),
    .sym_tkeep   (),
    .sym_tlast   (),
    .sym_tdest   (),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // --------------------------------------------------------------------------
  // Shift clocks
  // --------------------------------------------------------------------------
  // Both clocks shift at 25 MHz, host_clk a quarter period behind
  // core_clk. A flop of the other domain inside a chain then takes its bit
  // on the wrong edge, so the chain reads one flop short and fails.
  initial begin
    core_clk = 1'b0;
    forever #(HALF_CYCLE) core_clk = ~core_clk;
  end

  initial begin
    host_clk = 1'b0;
    #(HALF_CYCLE / 2.0);
    forever #(HALF_CYCLE) host_clk = ~host_clk;
  end

  always_comb begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = host_chain[chain] ? host_scan_in[chain] : core_scan_in[chain];
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // The bit driven ahead of edge e leaves a chain of length L after edge
  // e + L - 1, so from edge L on every output bit is compared with the input
  // L edges earlier. Each domain's chains move on their own clock, and
  // each domain first waits for its own falling edge, so that no bit is
  // driven and replaced between two rising edges.
  task automatic shift_domain(input bit host);
    if (host) begin
      @(negedge host_clk);
    end else begin
      @(negedge core_clk);
    end

    for (int edge_index = 0; edge_index < shifts; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (host_chain[chain] == host) begin
          if (host) begin
            host_scan_in[chain] = pattern[chain][edge_index];
          end else begin
            core_scan_in[chain] = pattern[chain][edge_index];
          end
        end
      end

      if (host) begin
        @(negedge host_clk);
      end else begin
        @(negedge core_clk);
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        if (host_chain[chain] != host) begin
          continue;
        end
        source = edge_index + 1 - lengths[chain];
        if (source >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][source]) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = edge_index;
            end
            mismatches[chain]++;
          end
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------
  // Each chain gets its own pseudo-random stream, longer than twice the
  // longest chain.
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      string clock;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, lengths[chain]) || lengths[chain] < 2 || lengths[chain] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: chain %0d has no usable +length%0d", chain, chain);
      end
      name = $sformatf("clock%0d=%%s", chain);
      if (!$value$plusargs(name, clock) || (clock != "core_clk" && clock != "host_clk")) begin
        $fatal(1, "SCAN FAIL: chain %0d has no usable +clock%0d", chain, chain);
      end
      host_chain[chain] = (clock == "host_clk");
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    shifts = 2 * longest + 32;

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[shifts];
      lfsr[chain] = 16'hB5C3 ^ (16'h2D41 * (chain + 1));
      for (int index = 0; index < shifts; index++) begin
        pattern[chain][index] = lfsr[chain][0];
        lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
      end
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      compared[chain] = 0;
    end

    // Both resets pulse, then shift with the reset bypass selected
    scan_en      = 1'b1;
    scan_mode    = 1'b1;
    core_scan_in = '0;
    host_scan_in = '0;
    core_rst_n   = 1'b0;
    host_rst_n   = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    @(negedge core_clk);

    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join

    // Verdict
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string first;
      first = (mismatches[chain] != 0) ? $sformatf(", first at shift %0d", first_mismatch[chain]) : "";
      $display("chain %0d: %s, %0d flops, %0d bits compared, %0d mismatches%s",
               chain, host_chain[chain] ? "host_clk" : "core_clk", lengths[chain],
               compared[chain], mismatches[chain], first);
      if (mismatches[chain] != 0 || compared[chain] < lengths[chain]) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
