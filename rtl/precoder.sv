// ============================================================================
// precoder.sv: four-layer to four-antenna complex weight matrix
// ============================================================================

module precoder (
  input  logic              clk,
  input  logic              rst,
  input  logic              run,
  input  logic              scan_en,

  // layer samples
  input  logic [3:0][31:0]  x,
  input  logic              x_valid,

  // antenna samples
  output logic [3:0][31:0]  y,
  output logic              y_valid,
  output logic [3:0]        clip,

  // matrix switch
  input  logic              switch_req,
  input  logic [5:0]        switch_sel,
  output logic              switch_accept,
  output logic [5:0]        active_matrix,

  // matrix table bus port
  input  logic              mtx_bus_req,
  input  logic              mtx_bus_we,
  input  logic [7:0]        mtx_bus_addr,
  input  logic [127:0]      mtx_bus_wdata,
  output logic              mtx_bus_done,
  output logic [127:0]      mtx_bus_rdata
);

  // --------------------------------------------------------------------------
  // Frame strobes
  // --------------------------------------------------------------------------
  // stage_q[k] is high k unheld cycles after the input register loads. Layer
  // l is multiplied in cycle l.
  logic       clk_control;
  logic [8:0] stage_q;

  clock_gate u_cg_control (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  always_ff @(posedge clk_control) begin
    if (rst) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[7:0], x_valid};
    end
  end

  assign y_valid = stage_q[8];

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  // All four layers load together and then shift down toward the head. The
  // head (layer 0) is held once per antenna, in g_antenna.
  logic [3:1][31:0] layer_q;

  for (genvar layer = 1; layer < 4; layer++) begin : g_input
    logic        clk_input;
    logic [31:0] shift_in;
    logic [31:0] sample_q;

    clock_gate u_cg_input (
      .clk         (clk),
      .enable      (run),
      .test_enable (scan_en),
      .gated_clk   (clk_input)
    );

    if (layer == 3) begin : g_last
      assign shift_in = x[3];
    end else begin : g_next
      assign shift_in = layer_q[layer + 1];
    end

    always_ff @(posedge clk_input) begin
      if (x_valid) begin
        sample_q <= x[layer];
      end else begin
        sample_q <= shift_in;
      end
    end

    assign layer_q[layer] = sample_q;
  end

  // --------------------------------------------------------------------------
  // Matrix switch
  // --------------------------------------------------------------------------
  // Four table reads, spaced two cycles apart so that each word is taken
  // from the wrapper before the next read replaces it, even across a hold.
  // Read l is made when count_q is 2l and its word is taken when count_q is
  // 2l + 2. The active matrix changes at the edge that starts layer 3, after
  // which the current weight register reads only new words.
  logic       loading_q;
  logic [3:0] count_q;
  logic [5:0] select_q;
  logic [5:0] active_q;
  logic       table_req;
  logic [7:0] table_addr;
  logic       loaded;
  logic       swap;
  logic [3:0] take;

  assign table_req  = loading_q & ~count_q[0] & ~count_q[3];
  assign table_addr = {select_q, count_q[2:1]};
  assign loaded     = loading_q & (count_q == 4'd9);
  assign swap       = loaded & stage_q[2];

  assign switch_accept = switch_req & ~loading_q & run;
  assign active_matrix = active_q;

  always_comb begin
    for (int layer = 0; layer < 4; layer++) begin
      take[layer] = loading_q & (count_q == 4'(2 * layer + 2));
    end
  end

  always_ff @(posedge clk_control) begin
    if (rst) begin
      loading_q <= 1'b0;
      count_q   <= '0;
      select_q  <= '0;
      active_q  <= '0;
    end else begin
      if (!loading_q) begin
        if (switch_req) begin
          loading_q <= 1'b1;
          count_q   <= '0;
          select_q  <= switch_sel;
        end
      end else if (!loaded) begin
        count_q <= count_q + 4'd1;
      end else if (swap) begin
        loading_q <= 1'b0;
        active_q  <= select_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Matrix table
  // --------------------------------------------------------------------------
  // Bits 127 to 80 of a table word are not used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] table_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  sram_256x128 #(
    .BACK_TO_BACK (1'b0)
  ) u_matrix (
    .clk       (clk),
    .rst       (rst),
    .run       (run),
    .scan_en   (scan_en),
    .dp_req    (table_req),
    .dp_we     (1'b0),
    .dp_addr   (table_addr),
    .dp_wdata  ('0),
    .dp_rdata  (table_rdata),
    .bus_req   (mtx_bus_req),
    .bus_we    (mtx_bus_we),
    .bus_addr  (mtx_bus_addr),
    .bus_wdata (mtx_bus_wdata),
    .bus_done  (mtx_bus_done),
    .bus_rdata (mtx_bus_rdata)
  );

  // --------------------------------------------------------------------------
  // Shadow and active weights
  // --------------------------------------------------------------------------
  // Word l holds the weights of layer l, antenna a in bits 20a+19 to 20a.
  logic [3:0][79:0] active_weights;

  for (genvar layer = 0; layer < 4; layer++) begin : g_weights
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic clk_shadow;
      logic clk_active;

      clock_gate u_cg_shadow (
        .clk         (clk),
        .enable      (run & take[layer]),
        .test_enable (scan_en),
        .gated_clk   (clk_shadow)
      );

      clock_gate u_cg_active (
        .clk         (clk),
        .enable      (run & (swap | rst)),
        .test_enable (scan_en),
        .gated_clk   (clk_active)
      );

      logic [39:0] shadow_part_q;
      logic [39:0] active_part_q;

      always_ff @(posedge clk_shadow) begin
        shadow_part_q <= table_rdata[40 * half +: 40];
      end

      always_ff @(posedge clk_active) begin
        if (rst) begin
          active_part_q <= '0;
        end else begin
          active_part_q <= shadow_part_q;
        end
      end

      assign active_weights[layer][40 * half +: 40] = active_part_q;
    end
  end

  // --------------------------------------------------------------------------
  // Current layer weights
  // --------------------------------------------------------------------------
  logic [79:0] weights;
  logic        weights_load;

  assign weights_load = x_valid | stage_q[0] | stage_q[1] | stage_q[2];

  for (genvar half = 0; half < 2; half++) begin : g_current
    logic clk_current;

    clock_gate u_cg_current (
      .clk         (clk),
      .enable      (run & weights_load),
      .test_enable (scan_en),
      .gated_clk   (clk_current)
    );

    logic [39:0] current_q;

    always_ff @(posedge clk_current) begin
      if (x_valid) begin
        current_q <= active_weights[0][40 * half +: 40];
      end else if (stage_q[0]) begin
        current_q <= active_weights[1][40 * half +: 40];
      end else if (stage_q[1]) begin
        current_q <= active_weights[2][40 * half +: 40];
      end else begin
        current_q <= active_weights[3][40 * half +: 40];
      end
    end

    assign weights[40 * half +: 40] = current_q;
  end

  // --------------------------------------------------------------------------
  // Antenna multiply-accumulate
  // --------------------------------------------------------------------------
  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
    logic clk_sample;
    logic clk_product_ii;
    logic clk_product_qq;
    logic clk_product_iq;
    logic clk_product_qi;
    logic clk_complex;
    logic clk_carry_re;
    logic clk_carry_im;
    logic clk_resolve;
    logic clk_output;

    clock_gate u_cg_sample (
      .clk         (clk),
      .enable      (run),
      .test_enable (scan_en),
      .gated_clk   (clk_sample)
    );

    clock_gate u_cg_product_ii (
      .clk         (clk),
      .enable      (run),
      .test_enable (scan_en),
      .gated_clk   (clk_product_ii)
    );

    clock_gate u_cg_product_qq (
      .clk         (clk),
      .enable      (run),
      .test_enable (scan_en),
      .gated_clk   (clk_product_qq)
    );

    clock_gate u_cg_product_iq (
      .clk         (clk),
      .enable      (run),
      .test_enable (scan_en),
      .gated_clk   (clk_product_iq)
    );

    clock_gate u_cg_product_qi (
      .clk         (clk),
      .enable      (run),
      .test_enable (scan_en),
      .gated_clk   (clk_product_qi)
    );

    clock_gate u_cg_complex (
      .clk         (clk),
      .enable      (run),
      .test_enable (scan_en),
      .gated_clk   (clk_complex)
    );

    clock_gate u_cg_carry_re (
      .clk         (clk),
      .enable      (run),
      .test_enable (scan_en),
      .gated_clk   (clk_carry_re)
    );

    clock_gate u_cg_carry_im (
      .clk         (clk),
      .enable      (run),
      .test_enable (scan_en),
      .gated_clk   (clk_carry_im)
    );

    clock_gate u_cg_resolve (
      .clk         (clk),
      .enable      (run & stage_q[6]),
      .test_enable (scan_en),
      .gated_clk   (clk_resolve)
    );

    clock_gate u_cg_output (
      .clk         (clk),
      .enable      (run & stage_q[7]),
      .test_enable (scan_en),
      .gated_clk   (clk_output)
    );

    // Each antenna has its own copy of the layer register head, placed beside
    // its multipliers. The four copies are equal, so synthesis must keep them.
    (* keep *) logic [31:0] sample_q;

    always_ff @(posedge clk_sample) begin
      if (x_valid) begin
        sample_q <= x[0];
      end else begin
        sample_q <= layer_q[1];
      end
    end

    // Partial products
    // Each product is split at bit 8 of the layer sample, so that a multiply
    // fits one stage. The complex add joins the two halves.
    logic signed [9:0]  weight_i;
    logic signed [9:0]  weight_q;
    logic signed [8:0]  layer_i_low;
    logic signed [7:0]  layer_i_high;
    logic signed [8:0]  layer_q_low;
    logic signed [7:0]  layer_q_high;
    logic signed [17:0] product_ii_low_q;
    logic signed [17:0] product_ii_high_q;
    logic signed [17:0] product_qq_low_q;
    logic signed [17:0] product_qq_high_q;
    logic signed [17:0] product_iq_low_q;
    logic signed [17:0] product_iq_high_q;
    logic signed [17:0] product_qi_low_q;
    logic signed [17:0] product_qi_high_q;

    assign weight_i     = weights[20 * antenna +: 10];
    assign weight_q     = weights[20 * antenna + 10 +: 10];
    assign layer_i_low  = {1'b0, sample_q[7:0]};
    assign layer_i_high = sample_q[15:8];
    assign layer_q_low  = {1'b0, sample_q[23:16]};
    assign layer_q_high = sample_q[31:24];

    always_ff @(posedge clk_product_ii) begin
      product_ii_low_q  <= weight_i * layer_i_low;
      product_ii_high_q <= weight_i * layer_i_high;
    end

    always_ff @(posedge clk_product_qq) begin
      product_qq_low_q  <= weight_q * layer_q_low;
      product_qq_high_q <= weight_q * layer_q_high;
    end

    always_ff @(posedge clk_product_iq) begin
      product_iq_low_q  <= weight_i * layer_q_low;
      product_iq_high_q <= weight_i * layer_q_high;
    end

    always_ff @(posedge clk_product_qi) begin
      product_qi_low_q  <= weight_q * layer_i_low;
      product_qi_high_q <= weight_q * layer_i_high;
    end

    // Complex product
    logic signed [26:0] complex_re_q;
    logic signed [26:0] complex_im_q;

    always_ff @(posedge clk_complex) begin
      complex_re_q <= 27'(product_ii_low_q) + (27'(product_ii_high_q) <<< 8)
                    - 27'(product_qq_low_q) - (27'(product_qq_high_q) <<< 8);
      complex_im_q <= 27'(product_iq_low_q) + (27'(product_iq_high_q) <<< 8)
                    + 27'(product_qi_low_q) + (27'(product_qi_high_q) <<< 8);
    end

    // Carry-save accumulation over the four layers
    logic [28:0] sum_re_q;
    logic [28:0] carry_re_q;
    logic [28:0] sum_im_q;
    logic [28:0] carry_im_q;
    logic [28:0] addend_re;
    logic [28:0] addend_im;

    assign addend_re = 29'(complex_re_q);
    assign addend_im = 29'(complex_im_q);

    always_ff @(posedge clk_carry_re) begin
      if (stage_q[2]) begin
        sum_re_q   <= addend_re;
        carry_re_q <= '0;
      end else begin
        sum_re_q   <= sum_re_q ^ carry_re_q ^ addend_re;
        carry_re_q <= ((sum_re_q & carry_re_q) | (sum_re_q & addend_re) | (carry_re_q & addend_re)) << 1;
      end
    end

    always_ff @(posedge clk_carry_im) begin
      if (stage_q[2]) begin
        sum_im_q   <= addend_im;
        carry_im_q <= '0;
      end else begin
        sum_im_q   <= sum_im_q ^ carry_im_q ^ addend_im;
        carry_im_q <= ((sum_im_q & carry_im_q) | (sum_im_q & addend_im) | (carry_im_q & addend_im)) << 1;
      end
    end

    // Resolve
    logic signed [28:0] total_re_q;
    logic signed [28:0] total_im_q;

    always_ff @(posedge clk_resolve) begin
      total_re_q <= sum_re_q + carry_re_q;
      total_im_q <= sum_im_q + carry_im_q;
    end

    // Round and saturate
    logic [31:0] output_q;

    always_ff @(posedge clk_output) begin
      output_q <= {round_saturate(total_im_q), round_saturate(total_re_q)};
    end

    assign y[antenna] = output_q;

    // Clip flag, registered with the result
    logic clip_q;

    always_ff @(posedge clk_output) begin
      clip_q <= saturates(total_re_q) | saturates(total_im_q);
    end

    assign clip[antenna] = y_valid & clip_q;
  end

  // Ties round away from zero.
  function automatic logic [15:0] round_saturate(input logic signed [28:0] value);
    logic signed [19:0] rounded;
    rounded = 20'((value + 29'sd256 - 29'(value[28])) >>> 9);
    if (rounded > 20'sd32767) begin
      return 16'h7FFF;
    end else if (rounded < -20'sd32768) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  function automatic logic saturates(input logic signed [28:0] value);
    logic signed [19:0] rounded;
    rounded = 20'((value + 29'sd256 - 29'(value[28])) >>> 9);
    return rounded > 20'sd32767 || rounded < -20'sd32768;
  endfunction

endmodule
