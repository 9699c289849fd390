// ============================================================================
// cal_seq.sv                       Calibration state change and capture sequence
// ============================================================================

module cal_seq (
  input  logic             clk,
  input  logic             rst,
  input  logic             run,
  input  logic             scan_en,
  input  logic [1:0]       phase,

  input  logic             state_req,
  input  logic [5:0]       state_sel,
  output logic             state_accept,
  output logic [5:0]       active_state,
  output logic [3:0][7:0]  delay,
  output logic [3:0][13:0] p1,
  output logic [3:0][13:0] p2,
  output logic [3:0][13:0] p3,

  input  logic             capture_req,
  input  logic [1:0]       cal_chain,
  input  logic [15:0]      cal_settle,
  output logic             capture_accept,
  output logic             capture_busy,
  output logic             capture_done_set,
  output logic             probe_enable,
  output logic             probe_start,
  output logic [3:0]       probe_select,
  output logic [1:0]       capture_chain,
  output logic             capture_enable,
  input  logic             capture_done,

  input  logic             bus_req,
  input  logic             bus_we,
  input  logic [7:0]       bus_addr,
  input  logic [63:0]      bus_wdata,
  output logic             bus_done,
  output logic [63:0]      bus_rdata
);

  // Farrow powers are scaled by 1/6 in Q0.16
  localparam logic [33:0] SIXTH = 34'd10923;

  typedef enum logic [2:0] {
    S_IDLE     = 3'd0,
    S_READ     = 3'd1,
    S_WAIT     = 3'd2,
    S_LOAD     = 3'd3,
    S_MULTIPLY = 3'd4,
    S_STORE    = 3'd5,
    S_APPLY    = 3'd6
  } change_state_t;

  typedef enum logic [1:0] {
    Q_IDLE    = 2'd0,
    Q_ARM     = 2'd1,
    Q_SETTLE  = 2'd2,
    Q_CAPTURE = 2'd3
  } sequence_state_t;

  logic             boundary;
  logic             control_clk;
  logic             factor_clk;
  logic             product_clk;
  logic             sequence_clk;

  change_state_t    change_q;
  logic [5:0]       target_q;
  logic [1:0]       chain_q;
  logic [1:0]       power_q;
  logic [3:0]       step_q;
  logic [9:0]       m_q;
  logic [33:0]      factor_q;
  logic [33:0]      product_high_q;
  logic [9:0]       product_low_q;
  logic [5:0]       active_state_q;

  logic [34:0]      partial_sum;
  logic [43:0]      product;
  logic [63:0]      entry;

  sequence_state_t  sequence_q;
  logic [1:0]       capture_chain_q;
  logic [15:0]      settle_q;
  logic             probe_enable_q;
  logic             probe_start_q;
  logic             capture_enable_q;
  logic             capture_done_set_q;

  assign boundary = phase == 2'd3;

  // ----------------------------------------------------------------------------
  // Clock gates
  // ----------------------------------------------------------------------------
  clock_gate u_cg_control (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_cg_factor (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (factor_clk)
  );

  clock_gate u_cg_product (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_cg_sequence (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  // ----------------------------------------------------------------------------
  // Calibration table
  // ----------------------------------------------------------------------------
  sram_256x64 #(
    .BACK_TO_BACK (1'b0)
  ) u_cal (
    .clk       (clk),
    .rst       (rst),
    .run       (run),
    .scan_en   (scan_en),
    .dp_req    (change_q == S_READ),
    .dp_we     (1'b0),
    .dp_addr   ({target_q, chain_q}),
    .dp_wdata  (64'd0),
    .dp_rdata  (entry),
    .bus_req   (bus_req),
    .bus_we    (bus_we),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_done  (bus_done),
    .bus_rdata (bus_rdata)
  );

  // ----------------------------------------------------------------------------
  // State change
  // ----------------------------------------------------------------------------
  // Each chain's entry is read, its three powers are formed one after the other
  // by the shift-add multiplier, and all four chains switch at one boundary.
  assign state_accept = state_req & (change_q == S_IDLE);

  always_ff @(posedge control_clk) begin
    if (rst) begin
      change_q       <= S_IDLE;
      chain_q        <= 2'd0;
      power_q        <= 2'd0;
      step_q         <= 4'd0;
      active_state_q <= 6'd0;
    end
    else begin
      case (change_q)
        S_IDLE: begin
          chain_q <= 2'd0;
          if (state_req)
            change_q <= S_READ;
        end

        S_READ: change_q <= S_WAIT;

        S_WAIT: change_q <= S_LOAD;

        S_LOAD: begin
          power_q  <= 2'd1;
          step_q   <= 4'd0;
          change_q <= S_MULTIPLY;
        end

        S_MULTIPLY: begin
          step_q <= step_q + 4'd1;
          if (step_q == 4'd9)
            change_q <= S_STORE;
        end

        S_STORE: begin
          step_q <= 4'd0;
          if (power_q != 2'd3) begin
            power_q  <= power_q + 2'd1;
            change_q <= S_MULTIPLY;
          end
          else if (chain_q != 2'd3) begin
            chain_q  <= chain_q + 2'd1;
            change_q <= S_READ;
          end
          else begin
            change_q <= S_APPLY;
          end
        end

        default: begin
          if (boundary) begin
            active_state_q <= target_q;
            change_q       <= S_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge control_clk) begin
    if (state_accept)
      target_q <= state_sel;
    if (change_q == S_LOAD)
      m_q <= entry[17:8];
  end

  // ----------------------------------------------------------------------------
  // Shift-add multiplier
  // ----------------------------------------------------------------------------
  // Multiplier bits leave the low end while the partial product enters from
  // the high end. After ten steps the product is m * factor.
  assign partial_sum = {1'b0, product_high_q} + (product_low_q[0] ? {1'b0, factor_q} : 35'd0);
  assign product     = {product_high_q, product_low_q};

  always_ff @(posedge factor_clk) begin
    if (change_q == S_LOAD)
      factor_q <= SIXTH;
    else if (change_q == S_STORE)
      factor_q <= product[33:0];
  end

  always_ff @(posedge product_clk) begin
    if (change_q == S_LOAD) begin
      product_high_q <= 34'd0;
      product_low_q  <= entry[17:8];
    end
    else if (change_q == S_STORE) begin
      product_high_q <= 34'd0;
      product_low_q  <= m_q;
    end
    else if (change_q == S_MULTIPLY) begin
      product_high_q <= partial_sum[34:1];
      product_low_q  <= {partial_sum[0], product_low_q[9:1]};
    end
  end

  // ----------------------------------------------------------------------------
  // Staged and active values, one group for each chain
  // ----------------------------------------------------------------------------
  for (genvar c = 0; c < 4; c++) begin : g_chain

    logic        staged_clk;
    logic        active_clk;
    logic [7:0]  delay_staged_q;
    logic [13:0] p1_staged_q;
    logic [13:0] p2_staged_q;
    logic [13:0] p3_staged_q;
    logic [7:0]  delay_q;
    logic [13:0] p1_q;
    logic [13:0] p2_q;
    logic [13:0] p3_q;

    clock_gate u_cg_staged (
      .clk         (clk),
      .enable      (run),
      .test_enable (scan_en),
      .gated_clk   (staged_clk)
    );

    clock_gate u_cg_active (
      .clk         (clk),
      .enable      (run),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge staged_clk) begin
      if (chain_q == 2'(c)) begin
        if (change_q == S_LOAD)
          delay_staged_q <= entry[7:0];
        if (change_q == S_STORE && power_q == 2'd1)
          p1_staged_q <= product[23:10];
        if (change_q == S_STORE && power_q == 2'd2)
          p2_staged_q <= product[33:20];
        if (change_q == S_STORE && power_q == 2'd3)
          p3_staged_q <= product[43:30];
      end
    end

    always_ff @(posedge active_clk) begin
      if (rst) begin
        delay_q <= 8'd0;
        p1_q    <= 14'd0;
        p2_q    <= 14'd0;
        p3_q    <= 14'd0;
      end
      else if (change_q == S_APPLY && boundary) begin
        delay_q <= delay_staged_q;
        p1_q    <= p1_staged_q;
        p2_q    <= p2_staged_q;
        p3_q    <= p3_staged_q;
      end
    end

    assign delay[c] = delay_q;
    assign p1[c]    = p1_q;
    assign p2[c]    = p2_q;
    assign p3[c]    = p3_q;

  end

  assign active_state = active_state_q;

  // ----------------------------------------------------------------------------
  // Calibration sequence
  // ----------------------------------------------------------------------------
  // The probe starts at the first boundary after acceptance. Pairs are taken
  // from the boundary that ends the settling count until the capture is done.
  assign capture_accept = capture_req & (sequence_q == Q_IDLE);

  always_ff @(posedge sequence_clk) begin
    if (rst) begin
      sequence_q         <= Q_IDLE;
      probe_enable_q     <= 1'b0;
      probe_start_q      <= 1'b0;
      capture_enable_q   <= 1'b0;
      capture_done_set_q <= 1'b0;
    end
    else begin
      probe_start_q      <= 1'b0;
      capture_done_set_q <= 1'b0;
      case (sequence_q)
        Q_IDLE: begin
          if (capture_req)
            sequence_q <= Q_ARM;
        end

        Q_ARM: begin
          if (boundary) begin
            probe_enable_q <= 1'b1;
            probe_start_q  <= 1'b1;
            if (settle_q == 16'd0) begin
              capture_enable_q <= 1'b1;
              sequence_q       <= Q_CAPTURE;
            end
            else begin
              sequence_q <= Q_SETTLE;
            end
          end
        end

        Q_SETTLE: begin
          if (boundary && settle_q == 16'd1) begin
            capture_enable_q <= 1'b1;
            sequence_q       <= Q_CAPTURE;
          end
        end

        default: begin
          if (capture_done) begin
            probe_enable_q     <= 1'b0;
            capture_enable_q   <= 1'b0;
            capture_done_set_q <= 1'b1;
            sequence_q         <= Q_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge sequence_clk) begin
    if (rst)
      capture_chain_q <= 2'd0;
    else if (capture_accept)
      capture_chain_q <= cal_chain;
  end

  always_ff @(posedge sequence_clk) begin
    if (capture_accept)
      settle_q <= cal_settle;
    else if (sequence_q == Q_SETTLE && boundary)
      settle_q <= settle_q - 16'd1;
  end

  assign capture_busy     = sequence_q != Q_IDLE;
  assign capture_done_set = capture_done_set_q;
  assign probe_enable     = probe_enable_q;
  assign probe_start      = probe_start_q;
  assign probe_select     = probe_enable_q ? (4'b0001 << capture_chain_q) : 4'b0000;
  assign capture_chain    = capture_chain_q;
  assign capture_enable   = capture_enable_q;

endmodule
