// ============================================================================
// sync_2ff.sv                      Two-stage synchronizer
// ============================================================================

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta_q;
  logic sync_q;

  // No reset, so the stages never see an asynchronous edge of their own
  always_ff @(posedge clk) begin
    meta_q <= d;
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
