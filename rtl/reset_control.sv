// ============================================================================
// reset_control.sv
// Reset synchronizers and cross-domain reset indications
// ============================================================================

module reset_control (
  input  logic core_clk,
  input  logic host_clk,
  input  logic core_rst_n,
  input  logic host_rst_n,
  input  logic scan_mode,
  output logic core_rst_n_sync,
  output logic host_rst_n_sync,
  output logic host_rst_n_clocked,
  output logic host_reset_in_core,
  output logic core_reset_late,
  output logic core_reset_in_host,
  output logic host_reset_late
);

  // ==========================================================================
  // Own-domain resets
  // ==========================================================================

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  reset_sync u_host_reset_sync (
    .clk       (host_clk),
    .rst_n_in  (host_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (host_rst_n_sync)
  );

  // ==========================================================================
  // Other domain's reset, both edges synchronized
  // ==========================================================================

  logic host_rst_n_in_core;
  logic core_rst_n_in_host;

  sync_2ff #(.WIDTH(1)) u_host_reset_to_core (
    .clk (core_clk),
    .d   (host_rst_n_sync),
    .q   (host_rst_n_in_core)
  );

  sync_2ff #(.WIDTH(1)) u_core_reset_to_host (
    .clk (host_clk),
    .d   (core_rst_n_sync),
    .q   (core_rst_n_in_host)
  );

  assign host_reset_in_core = !host_rst_n_in_core;
  assign core_reset_in_host = !core_rst_n_in_host;

  // ==========================================================================
  // Late copies of each domain's own reset
  // ==========================================================================

  // The crossing registers of a domain are cleared by this late copy, which
  // follows its own reset by 8 core or 4 host edges. By then the other side
  // has seen the reset (3 edges of its own clock at most) and has stopped
  // sampling those registers, so the clear is never captured half done.

  localparam int CORE_LATE_STAGES = 6;
  localparam int HOST_LATE_STAGES = 2;

  logic                        core_rst_n_own;
  logic                        host_rst_n_own;
  logic [CORE_LATE_STAGES-1:0] core_late_chain;
  logic [HOST_LATE_STAGES-1:0] host_late_chain;

  sync_2ff #(.WIDTH(1)) u_core_reset_own (
    .clk (core_clk),
    .d   (core_rst_n_sync),
    .q   (core_rst_n_own)
  );

  sync_2ff #(.WIDTH(1)) u_host_reset_own (
    .clk (host_clk),
    .d   (host_rst_n_sync),
    .q   (host_rst_n_own)
  );

  always_ff @(posedge core_clk) begin
    core_late_chain <= {core_late_chain[CORE_LATE_STAGES-2:0], core_rst_n_own};
  end

  always_ff @(posedge host_clk) begin
    host_late_chain <= {host_late_chain[HOST_LATE_STAGES-2:0], host_rst_n_own};
  end

  assign core_reset_late = !core_late_chain[CORE_LATE_STAGES-1];
  assign host_reset_late = !host_late_chain[HOST_LATE_STAGES-1];

  // ==========================================================================
  // Host reset asserted at a host_clk edge
  // ==========================================================================

  // The FIFO words and the held drop counts have no reset, and the core side
  // may still read them after a host reset. The registers that form their
  // write enable, address and data are cleared by this copy, which asserts
  // and releases at the second host_clk edge after host_rst_n_sync does, so
  // that those controls never change between edges. Scan mode hands it to
  // the pin, as reset_sync does.
  assign host_rst_n_clocked = scan_mode ? host_rst_n : host_rst_n_own;

endmodule
