// ============================================================================
// sram_256x128.sv                  SRAM wrapper, 256 words of 128 bits
// ============================================================================

module sram_256x128 #(
  parameter bit BACK_TO_BACK = 1'b1
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          run,
  input  logic          scan_en,

  input  logic          dp_req,
  input  logic          dp_we,
  input  logic [7:0]    dp_addr,
  input  logic [127:0] dp_wdata,
  output logic [127:0] dp_rdata,

  input  logic          bus_req,
  input  logic          bus_we,
  input  logic [7:0]    bus_addr,
  input  logic [127:0] bus_wdata,
  output logic          bus_done,
  output logic [127:0] bus_rdata
);

  logic          dp_go;
  logic          bus_go;
  logic          macro_ce;
  logic          macro_clk;
  logic          macro_we;
  logic [7:0]    macro_addr;
  logic [127:0] macro_wdata;
  logic [127:0] macro_rdata;

  logic          dp_fresh_q;
  logic          bus_issued_q;
  logic          bus_read_q;
  logic          bus_done_q;
  logic [127:0] dp_rdata_q;
  logic [127:0] bus_rdata_q;

  // ----------------------------------------------------------------------------
  // Port arbitration
  // ----------------------------------------------------------------------------
  // A bus request held through its done pulse is not performed again.
  assign dp_go  = dp_req & run;
  assign bus_go = bus_req & ~dp_go & ~bus_issued_q & ~bus_done_q;

  assign macro_ce    = dp_go | bus_go;
  assign macro_we    = dp_go ? dp_we : bus_we;
  assign macro_addr  = dp_go ? dp_addr : bus_addr;
  assign macro_wdata = dp_go ? dp_wdata : bus_wdata;

  // ----------------------------------------------------------------------------
  // Macro clock
  // ----------------------------------------------------------------------------
  // The macro's clock pin takes most of its power on every edge, enabled or
  // not, so its clock runs only in the cycles of an access: the gate opens
  // whenever ce_in is high, for the data path and for the bus alike. In shift
  // the gate is open and the macro is clocked as before, so its content does
  // not survive a scan test.
  clock_gate u_cg_macro (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (macro_clk),
    .ce_in   (macro_ce)
  );

  // ----------------------------------------------------------------------------
  // Access flags
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      dp_fresh_q   <= 1'b0;
      bus_issued_q <= 1'b0;
      bus_read_q   <= 1'b0;
      bus_done_q   <= 1'b0;
    end
    else begin
      dp_fresh_q   <= dp_go & ~dp_we;
      bus_issued_q <= bus_go;
      bus_read_q   <= bus_go & ~bus_we;
      bus_done_q   <= bus_issued_q;
    end
  end

  // ----------------------------------------------------------------------------
  // Data-path read register
  // ----------------------------------------------------------------------------
  // The macro output is lost after the next idle cycle, so a read is captured in
  // the cycle after it even when that edge is held.
  if (BACK_TO_BACK) begin : g_stash

    // A read captured at a held edge waits in the stash until the next unheld
    // edge. Loading it straight away would overwrite data that a consumer of
    // back-to-back reads has not yet taken.
    logic          stash_valid_q;
    logic [127:0] stash_q;

    always_ff @(posedge clk) begin
      if (rst)
        stash_valid_q <= 1'b0;
      else if (dp_fresh_q)
        stash_valid_q <= ~run;
      else if (run)
        stash_valid_q <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (dp_fresh_q && !run)
        stash_q <= macro_rdata;
    end

    always_ff @(posedge clk) begin
      if (dp_fresh_q && run)
        dp_rdata_q <= macro_rdata;
      else if (stash_valid_q && run)
        dp_rdata_q <= stash_q;
    end

  end
  else begin : g_direct

    always_ff @(posedge clk) begin
      if (dp_fresh_q)
        dp_rdata_q <= macro_rdata;
    end

  end

  // ----------------------------------------------------------------------------
  // Bus read register
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (bus_read_q)
      bus_rdata_q <= macro_rdata;
  end

  assign dp_rdata  = dp_rdata_q;
  assign bus_rdata = bus_rdata_q;
  assign bus_done  = bus_done_q;

endmodule
