// ============================================================================
// fakeram_256x128.v                Behavioural SRAM model for simulation
// ============================================================================

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [127:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [127:0] store [0:255];

  // Plain writes; the output is unknown after a write or an idle cycle
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      store[addr_in] <= wd_in;
      rd_out         <= {128{1'bx}};
    end
    else if (ce_in) begin
      rd_out <= store[addr_in];
    end
    else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
