// ============================================================================
// lag_unit.sv: one correlator lag with partial sums and accumulators
// ============================================================================

module lag_unit #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        run,
  input  logic        scan_en,

  // broadcast {shift, fbI, fbQ} from a level-2 register
  input  logic [16:0] broadcast,

  // transmit delay line
  input  logic [15:0] tx_in,
  output logic [15:0] tx_out,

  // partial sum chain
  input  logic [26:0] chain_in,
  output logic [26:0] chain_out,

  // accumulator write bus
  input  logic [39:0] acc_wdata,
  input  logic [6:0]  acc_windex,
  input  logic        acc_wen,
  input  logic        acc_wall,
  output logic [39:0] acc_re,
  output logic [39:0] acc_im
);

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  logic clk_tx;
  logic clk_product;
  logic clk_partial;
  logic clk_acc_re;
  logic clk_acc_im;
  logic write_re;
  logic write_im;

  assign write_re = acc_wall | (acc_wen & (acc_windex == 7'(2 * INDEX)));
  assign write_im = acc_wall | (acc_wen & (acc_windex == 7'(2 * INDEX + 1)));

  clock_gate u_cg_tx (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (clk_tx)
  );

  clock_gate u_cg_product (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (clk_product)
  );

  clock_gate u_cg_partial (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (clk_partial)
  );

  clock_gate u_cg_acc_re (
    .clk         (clk),
    .enable      (run & write_re),
    .test_enable (scan_en),
    .gated_clk   (clk_acc_re)
  );

  clock_gate u_cg_acc_im (
    .clk         (clk),
    .enable      (run & write_im),
    .test_enable (scan_en),
    .gated_clk   (clk_acc_im)
  );

  // --------------------------------------------------------------------------
  // Transmit delay line
  // --------------------------------------------------------------------------
  logic [15:0] tx_sample_q;

  always_ff @(posedge clk_tx) begin
    tx_sample_q <= tx_in;
  end

  assign tx_out = tx_sample_q;

  // --------------------------------------------------------------------------
  // Products
  // --------------------------------------------------------------------------
  logic               shift;
  logic signed [7:0]  fb_i;
  logic signed [7:0]  fb_q;
  logic signed [7:0]  tx_i;
  logic signed [7:0]  tx_q;
  logic signed [15:0] product_ii_q;
  logic signed [15:0] product_qq_q;
  logic signed [15:0] product_qi_q;
  logic signed [15:0] product_iq_q;

  assign shift = broadcast[16];
  assign fb_i  = broadcast[15:8];
  assign fb_q  = broadcast[7:0];
  assign tx_i  = tx_sample_q[15:8];
  assign tx_q  = tx_sample_q[7:0];

  always_ff @(posedge clk_product) begin
    product_ii_q <= fb_i * tx_i;
    product_qq_q <= fb_q * tx_q;
    product_qi_q <= fb_q * tx_i;
    product_iq_q <= fb_i * tx_q;
  end

  // --------------------------------------------------------------------------
  // Partial sums
  // --------------------------------------------------------------------------
  // During a merge the sums shift out through chain_out toward the shared
  // adder, real before imaginary, and zeros shift in from the far end.
  logic signed [26:0] partial_re_q;
  logic signed [26:0] partial_im_q;

  always_ff @(posedge clk_partial) begin
    if (shift) begin
      partial_re_q <= partial_im_q;
      partial_im_q <= chain_in;
    end else begin
      partial_re_q <= partial_re_q + 27'(product_ii_q) + 27'(product_qq_q);
      partial_im_q <= partial_im_q + 27'(product_qi_q) - 27'(product_iq_q);
    end
  end

  assign chain_out = partial_re_q;

  // --------------------------------------------------------------------------
  // Accumulators
  // --------------------------------------------------------------------------
  // The write bus carries zero during reset, with acc_wall set.
  logic [39:0] acc_re_q;
  logic [39:0] acc_im_q;

  always_ff @(posedge clk_acc_re) begin
    acc_re_q <= acc_wdata;
  end

  always_ff @(posedge clk_acc_im) begin
    acc_im_q <= acc_wdata;
  end

  assign acc_re = acc_re_q;
  assign acc_im = acc_im_q;

endmodule
