// ============================================================================
// fakeram7_256x32.v                Behavioural SRAM model for simulation
// ============================================================================

module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [31:0] store [0:255];

  // Plain writes; the output is unknown after a write or an idle cycle
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      store[addr_in] <= wd_in;
      rd_out         <= {32{1'bx}};
    end
    else if (ce_in) begin
      rd_out <= store[addr_in];
    end
    else begin
      rd_out <= {32{1'bx}};
    end
  end

endmodule
