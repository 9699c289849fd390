// ============================================================================
// hold_ctrl.sv                     Transmit hold, realignment and frame phase
// ============================================================================

module hold_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       tx_hold,
  output logic [3:0] run,
  output logic [1:0] phase
);

  // Four copies of the pin register, one for each quadrant's gate enables.
  // Synthesis must keep them apart.
  (* keep *) logic [3:0] hold_q;

  logic       realign_q;
  logic [1:0] reference_q;
  logic [1:0] phase_q;
  logic       held;

  assign held = hold_q[0] | realign_q;

  // ----------------------------------------------------------------------------
  // Hold registers
  // ----------------------------------------------------------------------------
  // Cleared at the first edge of a reset, so every later edge of the reset
  // finds every gate open. A hold register set before the reset still holds
  // that first edge.
  always_ff @(posedge clk) begin
    if (rst)
      hold_q <= 4'b0000;
    else
      hold_q <= {4{tx_hold}};
  end

  // ----------------------------------------------------------------------------
  // Frame phases
  // ----------------------------------------------------------------------------
  // The reference phase counts every edge and the frame phase only unheld ones,
  // so the two are equal whenever the data path runs. Realignment keeps the
  // freeze after the hold falls until the reference has come round again.
  always_ff @(posedge clk) begin
    if (rst) begin
      reference_q <= 2'd0;
      phase_q     <= 2'd0;
      realign_q   <= 1'b0;
    end
    else begin
      reference_q <= reference_q + 2'd1;
      realign_q   <= held & (phase_q != reference_q + 2'd1);
      if (!held)
        phase_q <= phase_q + 2'd1;
    end
  end

  // ----------------------------------------------------------------------------
  // Gate enables
  // ----------------------------------------------------------------------------
  assign run   = ~(hold_q | {4{realign_q}});
  assign phase = phase_q;

endmodule
