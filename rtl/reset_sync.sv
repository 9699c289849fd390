// ============================================================================
// reset_sync.sv                    Reset synchronizer of one clock domain
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_q,
  output logic sync_n
);

  // Assertion and release both pass the two stages
  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (sync_n)
  );

  // Internal reset, one stage behind the synchronizer output
  always_ff @(posedge clk) begin
    rst_q <= ~sync_n;
  end

endmodule
