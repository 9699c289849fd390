// ============================================================================
// reset_outputs_good.sv            Every control output reset in its domain
// ============================================================================

module carillon (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic [127:0] layer_data,
  input  logic [3:0]   layer_valid,
  output logic [3:0]   layer_ready,
  output logic [127:0] dac_data,
  output logic         dac_valid,
  input  logic [23:0]  fb_data,
  input  logic         fb_valid,
  input  logic         tx_hold,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic [1:0] clk_sync_q;
  logic [1:0] hclk_sync_q;
  logic       ready_q;
  logic       valid_q;
  logic       hready_q;
  logic       hresp_q;

  // Reset synchronizers
  always_ff @(posedge clk) clk_sync_q <= {clk_sync_q[0], rst_n};
  always_ff @(posedge hclk) hclk_sync_q <= {hclk_sync_q[0], hresetn};

  // Compute outputs
  always_ff @(posedge clk) begin
    if (!clk_sync_q[1]) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      valid_q <= ~valid_q;
    end
  end

  // Fabric outputs
  always_ff @(posedge hclk) begin
    if (!hclk_sync_q[1]) begin
      hready_q <= 1'b1;
      hresp_q  <= 1'b0;
    end else begin
      hready_q <= ~ahb_hsel;
      hresp_q  <= ahb_hsel & ahb_hwrite;
    end
  end

  assign layer_ready   = {4{ready_q & ~tx_hold}};
  assign dac_valid     = valid_q;
  assign dac_data      = '0;
  assign ahb_hreadyout = hready_q;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = '0;
  assign scan_out      = '0;

endmodule
