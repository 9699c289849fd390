// ============================================================================
// farrow.sv: cubic Lagrange fractional delay for one chain
// ============================================================================

module farrow (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,

  input  logic [31:0] din,
  input  logic        din_valid,
  input  logic [13:0] p1,
  input  logic [13:0] p2,
  input  logic [13:0] p3,

  output logic [31:0] dout,
  output logic        load,
  output logic        clip
);

  // --------------------------------------------------------------------------
  // Strobes
  // --------------------------------------------------------------------------
  // The output register loads five unheld edges after the window, which puts
  // it on a frame boundary.
  logic [4:0] stage_q;
  logic       clk_control;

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
      stage_q <= {stage_q[3:0], din_valid};
    end
  end

  assign load = stage_q[4] & run;

  // Marks the cycles from an output load to the next unheld edge
  logic loaded_q;

  always_ff @(posedge clk_control) begin
    if (rst) begin
      loaded_q <= 1'b0;
    end else begin
      loaded_q <= stage_q[4];
    end
  end

  // --------------------------------------------------------------------------
  // Both parts
  // --------------------------------------------------------------------------
  logic [15:0] result [2];
  logic [1:0]  clipped;

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic clk_window;
    logic clk_filter;
    logic clk_power;
    logic clk_product1;
    logic clk_product2;
    logic clk_product3;
    logic clk_partial0;
    logic clk_partial1;
    logic clk_sum;

    clock_gate u_cg_window (
      .clk         (clk),
      .enable      (run & (din_valid | rst)),
      .test_enable (scan_en),
      .gated_clk   (clk_window)
    );

    clock_gate u_cg_filter (
      .clk         (clk),
      .enable      (run & din_valid),
      .test_enable (scan_en),
      .gated_clk   (clk_filter)
    );

    clock_gate u_cg_power (
      .clk         (clk),
      .enable      (run),
      .test_enable (scan_en),
      .gated_clk   (clk_power)
    );

    clock_gate u_cg_product1 (
      .clk         (clk),
      .enable      (run & stage_q[0]),
      .test_enable (scan_en),
      .gated_clk   (clk_product1)
    );

    clock_gate u_cg_product2 (
      .clk         (clk),
      .enable      (run & stage_q[0]),
      .test_enable (scan_en),
      .gated_clk   (clk_product2)
    );

    clock_gate u_cg_product3 (
      .clk         (clk),
      .enable      (run & stage_q[0]),
      .test_enable (scan_en),
      .gated_clk   (clk_product3)
    );

    clock_gate u_cg_partial0 (
      .clk         (clk),
      .enable      (run & stage_q[1]),
      .test_enable (scan_en),
      .gated_clk   (clk_partial0)
    );

    clock_gate u_cg_partial1 (
      .clk         (clk),
      .enable      (run & stage_q[1]),
      .test_enable (scan_en),
      .gated_clk   (clk_partial1)
    );

    clock_gate u_cg_sum (
      .clk         (clk),
      .enable      (run & stage_q[2]),
      .test_enable (scan_en),
      .gated_clk   (clk_sum)
    );

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------
    logic signed [15:0] x0;
    logic signed [15:0] x1_q;
    logic signed [15:0] x2_q;
    logic signed [15:0] x3_q;

    assign x0 = din[16 * part +: 16];

    always_ff @(posedge clk_window) begin
      if (rst) begin
        x1_q <= '0;
        x2_q <= '0;
        x3_q <= '0;
      end else begin
        x1_q <= x0;
        x2_q <= x1_q;
        x3_q <= x2_q;
      end
    end

    // ------------------------------------------------------------------------
    // Sub-filters
    // ------------------------------------------------------------------------
    logic signed [19:0] c1_q;
    logic signed [19:0] c2_q;
    logic signed [18:0] c3_q;

    always_ff @(posedge clk_filter) begin
      c1_q <= -(20'(x0) <<< 1) - (20'(x1_q) <<< 1) - 20'(x1_q)
            + (20'(x2_q) <<< 2) + (20'(x2_q) <<< 1) - 20'(x3_q);
      c2_q <= (20'(x0) <<< 1) + 20'(x0) - (20'(x1_q) <<< 2) - (20'(x1_q) <<< 1)
            + (20'(x2_q) <<< 1) + 20'(x2_q);
      c3_q <= -19'(x0) + (19'(x1_q) <<< 1) + 19'(x1_q)
            - (19'(x2_q) <<< 1) - 19'(x2_q) + 19'(x3_q);
    end

    // ------------------------------------------------------------------------
    // Powers
    // ------------------------------------------------------------------------
    // Each part keeps its own copy of the powers, placed beside its
    // multipliers. The powers change only at a frame boundary, the edge at
    // which the products load, so the copy, one edge behind, always equals
    // the inputs when a product loads.
    (* keep *) logic [13:0] power1_q;
    (* keep *) logic [13:0] power2_q;
    (* keep *) logic [13:0] power3_q;

    always_ff @(posedge clk_power) begin
      if (rst) begin
        power1_q <= '0;
        power2_q <= '0;
        power3_q <= '0;
      end else begin
        power1_q <= p1;
        power2_q <= p2;
        power3_q <= p3;
      end
    end

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------
    // Each power is split into two 7-bit halves so that a product fits one
    // stage.
    logic signed [26:0] low1_q;
    logic signed [26:0] low2_q;
    logic signed [26:0] low3_q;
    logic signed [26:0] high1_q;
    logic signed [26:0] high2_q;
    logic signed [26:0] high3_q;

    always_ff @(posedge clk_product1) begin
      low1_q  <= c1_q * $signed({1'b0, power1_q[6:0]});
      high1_q <= c1_q * $signed({1'b0, power1_q[13:7]});
    end

    always_ff @(posedge clk_product2) begin
      low2_q  <= c2_q * $signed({1'b0, power2_q[6:0]});
      high2_q <= c2_q * $signed({1'b0, power2_q[13:7]});
    end

    always_ff @(posedge clk_product3) begin
      low3_q  <= c3_q * $signed({1'b0, power3_q[6:0]});
      high3_q <= c3_q * $signed({1'b0, power3_q[13:7]});
    end

    // ------------------------------------------------------------------------
    // Sum
    // ------------------------------------------------------------------------
    // The seven terms are added in two stages, in the free cycles before the
    // output register. After the window shift x2_q holds this output's x1
    // until the next window.
    logic signed [34:0] partial0_q;
    logic signed [34:0] partial1_q;
    logic signed [37:0] sum_q;

    always_ff @(posedge clk_partial0) begin
      partial0_q <= (35'(x2_q) <<< 16) + 35'(low1_q) + (35'(high1_q) <<< 7) + 35'(low2_q);
    end

    always_ff @(posedge clk_partial1) begin
      partial1_q <= (35'(high2_q) <<< 7) + 35'(low3_q) + (35'(high3_q) <<< 7);
    end

    always_ff @(posedge clk_sum) begin
      sum_q <= 38'(partial0_q) + 38'(partial1_q);
    end

    // ------------------------------------------------------------------------
    // Rounding and saturation
    // ------------------------------------------------------------------------
    logic signed [21:0] rounded;
    logic        [15:0] saturated;

    assign rounded = 22'((sum_q + 38'sd32768 - 38'(sum_q[37])) >>> 16);

    always_comb begin
      if (rounded > 22'sd32767) begin
        saturated = 16'h7FFF;
      end else if (rounded < -22'sd32768) begin
        saturated = 16'h8000;
      end else begin
        saturated = rounded[15:0];
      end
    end

    assign result[part]  = saturated;
    assign clipped[part] = rounded > 22'sd32767 || rounded < -22'sd32768;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  logic        clk_output;
  logic [31:0] dout_q;

  clock_gate u_cg_output (
    .clk         (clk),
    .enable      (run & (stage_q[4] | rst)),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  always_ff @(posedge clk_output) begin
    if (rst) begin
      dout_q <= '0;
    end else begin
      dout_q <= {result[1], result[0]};
    end
  end

  assign dout = dout_q;

  // Clip flag, registered with the output
  logic clip_q;

  always_ff @(posedge clk_output) begin
    if (rst) begin
      clip_q <= 1'b0;
    end else begin
      clip_q <= |clipped;
    end
  end

  assign clip = loaded_q & clip_q;

endmodule
