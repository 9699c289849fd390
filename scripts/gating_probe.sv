// ==============================================================================
// gating_probe.sv: clock edges against enables at each SRAM macro
// ==============================================================================

module gating_probe (
  input wire macro_clk,
  input wire ce_in
);

  // The bench's free-running clock, reset and scan enable, reached upward so
  // that the probe binds to a macro model wherever it sits, in the RTL or in
  // a flat netlist.
  wire bench_clk     = carillon_tb.clk;
  wire bench_rst_n   = carillon_tb.rst_n;
  wire bench_scan_en = carillon_tb.scan_en;

  longint unsigned cycles       = 0;
  longint unsigned enabled      = 0;
  longint unsigned edges        = 0;
  longint unsigned missed       = 0;
  longint unsigned extra        = 0;
  longint unsigned unknown      = 0;
  int unsigned     window_edges = 0;
  bit              counting     = 1'b0;
  logic            ce_sampled   = 1'b0;
  logic            scan_sampled = 1'b0;

  // Rising edges at the macro's clock pin
  always @(posedge macro_clk) begin
    window_edges++;
    if (counting) edges++;
  end

  // Cycles between falling edges of the bench clock
  // ce_in and scan_en are sampled at the falling edge before the rising edge
  // that they enable, and the edges counted up to the next falling edge are
  // judged against them. A second edge in an enabled cycle counts as extra.
  // Counting starts at the first falling edge that finds rst_n high and runs
  // to the end of the run.
  always @(negedge bench_clk) begin
    if (counting) begin
      cycles++;
      if ($isunknown(ce_sampled) || $isunknown(scan_sampled))
        unknown++;
      else if (ce_sampled) begin
        enabled++;
        if (window_edges == 0) missed++;
        if (window_edges > 1) extra += window_edges - 1;
      end
      else if (!scan_sampled)
        extra += window_edges;
    end
    else if (bench_rst_n === 1'b1)
      counting = 1'b1;
    window_edges = 0;
    ce_sampled   = ce_in;
    scan_sampled = bench_scan_en;
  end

  final
    $display("GATING PROBE %m cycles %0d enabled %0d edges %0d missed %0d extra %0d unknown %0d",
             cycles, enabled, edges, missed, extra, unknown);

endmodule

// ------------------------------------------------------------------------------
// Binds
// ------------------------------------------------------------------------------
bind fakeram_256x64  gating_probe u_gating_probe (.macro_clk(clk), .ce_in(ce_in));
bind fakeram_256x128 gating_probe u_gating_probe (.macro_clk(clk), .ce_in(ce_in));
bind fakeram7_256x32 gating_probe u_gating_probe (.macro_clk(clk), .ce_in(ce_in));
