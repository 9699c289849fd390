// ============================================================================
// correlator.sv: loopback lag correlator over the capture memory
// ============================================================================

module correlator #(
  parameter int LAGS = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,

  // pass command
  input  logic        pass_start,
  // Bit 0 of the base lag is always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  base_lag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        clear,
  output logic        pass_busy,
  output logic        pass_done,
  output logic        pass_accept,

  // capture memory reads
  output logic        pass_rd_req,
  output logic [7:0]  pass_rd_addr,
  input  logic [63:0] pass_rd_data,

  // accumulator access
  input  logic [5:0]  acc_rd_lag,
  output logic [39:0] acc_rd_re,
  output logic [39:0] acc_rd_im,
  input  logic        acc_wr_req,
  input  logic [5:0]  acc_wr_lag,
  input  logic        acc_wr_imag,
  input  logic [39:0] acc_wr_data,
  output logic        acc_wr_accept
);

  // Four lag units hang on each level-2 register, two level-2 registers on
  // each level-1 register.
  localparam int LEVEL2_COUNT = (LAGS + 3) / 4;
  localparam int LEVEL1_COUNT = (LEVEL2_COUNT + 1) / 2;

  // The first shift reaches the root five cycles after the last read, once
  // the last product has entered its partial sum.
  localparam int SHIFT_FIRST = 5;
  localparam int SHIFT_LAST  = SHIFT_FIRST + 2 * LAGS - 1;
  localparam int FLUSH_LAST  = SHIFT_LAST + 5;
  localparam int COUNT_BITS  = $clog2(FLUSH_LAST + 1);

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  logic clk_control;
  logic clk_tx_word;
  logic clk_step;
  logic clk_root;
  logic clk_merge_acc;
  logic clk_merge_partial;
  logic clk_merge_sum;
  logic tx_word_load;
  logic step_load;
  logic merge_load;
  logic sum_load;

  clock_gate u_cg_control (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  clock_gate u_cg_tx_word (
    .clk         (clk),
    .enable      (run & tx_word_load),
    .test_enable (scan_en),
    .gated_clk   (clk_tx_word)
  );

  clock_gate u_cg_step (
    .clk         (clk),
    .enable      (run & step_load),
    .test_enable (scan_en),
    .gated_clk   (clk_step)
  );

  clock_gate u_cg_root (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (clk_root)
  );

  clock_gate u_cg_merge_acc (
    .clk         (clk),
    .enable      (run & merge_load),
    .test_enable (scan_en),
    .gated_clk   (clk_merge_acc)
  );

  clock_gate u_cg_merge_partial (
    .clk         (clk),
    .enable      (run & merge_load),
    .test_enable (scan_en),
    .gated_clk   (clk_merge_partial)
  );

  clock_gate u_cg_merge_sum (
    .clk         (clk),
    .enable      (run & sum_load),
    .test_enable (scan_en),
    .gated_clk   (clk_merge_sum)
  );

  // --------------------------------------------------------------------------
  // Pass control
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE,
    READ,
    FLUSH
  } state_t;

  state_t                state_q;
  logic                  passing_q;
  logic                  clear_q;
  logic [7:0]            half_lag_q;
  logic [7:0]            word_q;
  logic                  read_q;
  logic                  read_fb_q;
  logic [7:0]            read_addr_q;
  logic [COUNT_BITS-1:0] count_q;
  logic                  done_q;
  logic                  last_read;

  assign pass_accept = pass_start & run & (state_q == IDLE);
  assign pass_busy   = passing_q;
  assign pass_done   = done_q;

  assign pass_rd_req  = read_q;
  assign pass_rd_addr = read_addr_q;

  // Loopback word L/2 + m follows transmit word m, and the pass ends with
  // loopback word 255.
  assign last_read = read_fb_q & (read_addr_q == 8'd255);

  always_ff @(posedge clk_control) begin
    if (rst) begin
      state_q     <= FLUSH;
      passing_q   <= 1'b0;
      clear_q     <= 1'b0;
      half_lag_q  <= '0;
      word_q      <= '0;
      read_q      <= 1'b0;
      read_fb_q   <= 1'b0;
      read_addr_q <= '0;
      count_q     <= '0;
      done_q      <= 1'b0;
    end else begin
      done_q <= 1'b0;

      case (state_q)
        IDLE: begin
          if (pass_start) begin
            state_q     <= READ;
            passing_q   <= 1'b1;
            clear_q     <= clear;
            half_lag_q  <= base_lag[8:1];
            word_q      <= '0;
            read_q      <= 1'b1;
            read_fb_q   <= 1'b0;
            read_addr_q <= '0;
          end
        end

        READ: begin
          if (last_read) begin
            state_q <= FLUSH;
            read_q  <= 1'b0;
            count_q <= '0;
          end else if (read_fb_q) begin
            word_q      <= word_q + 8'd1;
            read_fb_q   <= 1'b0;
            read_addr_q <= word_q + 8'd1;
          end else begin
            read_fb_q   <= 1'b1;
            read_addr_q <= word_q + half_lag_q;
          end
        end

        default: begin
          count_q <= count_q + 1'b1;
          if (count_q == COUNT_BITS'(FLUSH_LAST)) begin
            state_q   <= IDLE;
            passing_q <= 1'b0;
            done_q    <= passing_q;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Read data alignment
  // --------------------------------------------------------------------------
  // Read data is taken at the second unheld edge after its read.
  logic        returned_q;
  logic        returned_fb_q;
  logic        arrived_q;
  logic        arrived_fb_q;
  logic        first_step_q;
  logic        second_step_q;
  logic        shift_delay1_q;
  logic        shift_delay2_q;
  logic        merge_valid_q;
  logic        sum_valid_q;
  logic [6:0]  merge_index_q;
  logic [16:0] root_q;
  logic        in_shift_window;

  assign tx_word_load = arrived_q & ~arrived_fb_q;
  assign step_load    = arrived_q & arrived_fb_q;

  assign in_shift_window = (state_q == FLUSH)
                         & (count_q >= COUNT_BITS'(SHIFT_FIRST))
                         & (count_q <= COUNT_BITS'(SHIFT_LAST));

  always_ff @(posedge clk_control) begin
    if (rst) begin
      returned_q     <= 1'b0;
      returned_fb_q  <= 1'b0;
      arrived_q      <= 1'b0;
      arrived_fb_q   <= 1'b0;
      first_step_q   <= 1'b0;
      second_step_q  <= 1'b0;
      shift_delay1_q <= 1'b0;
      shift_delay2_q <= 1'b0;
      merge_valid_q  <= 1'b0;
      sum_valid_q    <= 1'b0;
      merge_index_q  <= '0;
    end else begin
      returned_q     <= read_q;
      returned_fb_q  <= read_fb_q;
      arrived_q      <= returned_q;
      arrived_fb_q   <= returned_fb_q;
      first_step_q   <= step_load;
      second_step_q  <= first_step_q;
      shift_delay1_q <= root_q[16];
      shift_delay2_q <= shift_delay1_q;
      merge_valid_q  <= shift_delay2_q;
      sum_valid_q    <= merge_valid_q & passing_q;

      if (!shift_delay2_q) begin
        merge_index_q <= '0;
      end else begin
        merge_index_q <= merge_index_q + 7'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sample staging
  // --------------------------------------------------------------------------
  // A word holds two pairs {fbI, fbQ, txI, txQ}, the even one in bits 31:0.
  logic [31:0] tx_word_q;
  logic [15:0] step_fb0_q;
  logic [15:0] step_fb1_q;
  logic [15:0] step_tx0_q;
  logic [15:0] step_tx1_q;

  always_ff @(posedge clk_tx_word) begin
    tx_word_q <= {pass_rd_data[47:32], pass_rd_data[15:0]};
  end

  always_ff @(posedge clk_step) begin
    step_fb0_q <= pass_rd_data[31:16];
    step_fb1_q <= pass_rd_data[63:48];
    step_tx0_q <= tx_word_q[15:0];
    step_tx1_q <= tx_word_q[31:16];
  end

  // --------------------------------------------------------------------------
  // Broadcast root and transmit feed
  // --------------------------------------------------------------------------
  // Zeros flow between passes, so idle units add nothing and the transmit
  // line empties itself.
  logic [15:0] tx_feed_q;
  logic [15:0] tx_delay_q;

  always_ff @(posedge clk_root) begin
    root_q[16] <= in_shift_window;

    if (first_step_q) begin
      root_q[15:0] <= step_fb0_q;
      tx_feed_q    <= step_tx0_q;
    end else if (second_step_q) begin
      root_q[15:0] <= step_fb1_q;
      tx_feed_q    <= step_tx1_q;
    end else begin
      root_q[15:0] <= '0;
      tx_feed_q    <= '0;
    end

    tx_delay_q <= tx_feed_q;
  end

  // --------------------------------------------------------------------------
  // Broadcast tree
  // --------------------------------------------------------------------------
  // The level registers are equal copies placed apart, so synthesis must keep
  // every one of them.
  logic [16:0] level2 [LEVEL2_COUNT];

  for (genvar group = 0; group < LEVEL1_COUNT; group++) begin : g_tree
    logic clk_tree;

    (* keep *) logic [16:0] level1_q;

    clock_gate u_cg_tree (
      .clk         (clk),
      .enable      (run),
      .test_enable (scan_en),
      .gated_clk   (clk_tree)
    );

    always_ff @(posedge clk_tree) begin
      level1_q <= root_q;
    end

    for (genvar branch = 2 * group; branch < 2 * group + 2; branch++) begin : g_branch
      if (branch < LEVEL2_COUNT) begin : g_level2
        (* keep *) logic [16:0] level2_q;

        always_ff @(posedge clk_tree) begin
          level2_q <= level1_q;
        end

        assign level2[branch] = level2_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lag units
  // --------------------------------------------------------------------------
  logic [15:0] tx_chain    [LAGS + 1];
  logic [26:0] sum_chain   [LAGS + 1];
  logic [39:0] acc_re      [LAGS];
  logic [39:0] acc_im      [LAGS];
  logic [39:0] acc_wdata;
  logic [6:0]  acc_windex;
  logic        acc_wen;
  logic        write_accept;

  assign tx_chain[0]     = tx_delay_q;
  assign sum_chain[LAGS] = '0;

  for (genvar lag = 0; lag < LAGS; lag++) begin : g_lag
    lag_unit #(
      .INDEX (lag)
    ) u_lag (
      .clk        (clk),
      .run        (run),
      .scan_en    (scan_en),
      .broadcast  (level2[lag / 4]),
      .tx_in      (tx_chain[lag]),
      .tx_out     (tx_chain[lag + 1]),
      .chain_in   (sum_chain[lag + 1]),
      .chain_out  (sum_chain[lag]),
      .acc_wdata  (acc_wdata),
      .acc_windex (acc_windex),
      .acc_wen    (acc_wen),
      .acc_wall   (rst),
      .acc_re     (acc_re[lag]),
      .acc_im     (acc_im[lag])
    );
  end

  // --------------------------------------------------------------------------
  // Merge
  // --------------------------------------------------------------------------
  // One adder serves every lag. Stage one fetches the accumulator that the
  // head of the partial chain belongs to, stage two adds and saturates, and
  // the sum is written over the shared bus one cycle later.
  logic        [39:0] merge_acc_q;
  logic signed [26:0] merge_partial_q;
  logic        [6:0]  merge_slot_q;
  logic        [39:0] sum_q;
  logic        [6:0]  sum_slot_q;
  logic        [39:0] fetched;
  logic signed [40:0] wide_sum;
  logic        [39:0] merged;

  assign merge_load = shift_delay2_q;
  assign sum_load   = merge_valid_q;

  always_comb begin
    fetched = '0;
    for (int lag = 0; lag < LAGS; lag++) begin
      if (merge_index_q == 7'(2 * lag)) begin
        fetched = acc_re[lag];
      end
      if (merge_index_q == 7'(2 * lag + 1)) begin
        fetched = acc_im[lag];
      end
    end
  end

  always_ff @(posedge clk_merge_acc) begin
    merge_acc_q  <= fetched;
    merge_slot_q <= merge_index_q;
  end

  always_ff @(posedge clk_merge_partial) begin
    merge_partial_q <= sum_chain[0];
  end

  assign wide_sum = 41'(signed'(merge_acc_q)) + 41'(merge_partial_q);

  always_comb begin
    if (clear_q) begin
      merged = 40'(merge_partial_q);
    end else if (wide_sum[40] != wide_sum[39]) begin
      merged = {wide_sum[40], {39{~wide_sum[40]}}};
    end else begin
      merged = wide_sum[39:0];
    end
  end

  always_ff @(posedge clk_merge_sum) begin
    sum_q      <= merged;
    sum_slot_q <= merge_slot_q;
  end

  // --------------------------------------------------------------------------
  // Accumulator write bus
  // --------------------------------------------------------------------------
  // A firmware write is taken only outside a pass, so it never meets a merge.
  assign write_accept  = acc_wr_req & ~passing_q;
  assign acc_wr_accept = write_accept & run;

  always_comb begin
    if (rst) begin
      acc_wdata  = '0;
      acc_windex = '0;
      acc_wen    = 1'b0;
    end else if (write_accept) begin
      acc_wdata  = acc_wr_data;
      acc_windex = {acc_wr_lag, acc_wr_imag};
      acc_wen    = 1'b1;
    end else begin
      acc_wdata  = sum_q;
      acc_windex = sum_slot_q;
      acc_wen    = sum_valid_q;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator read
  // --------------------------------------------------------------------------
  always_comb begin
    acc_rd_re = '0;
    acc_rd_im = '0;
    for (int lag = 0; lag < LAGS; lag++) begin
      if (acc_rd_lag == 6'(lag)) begin
        acc_rd_re = acc_re[lag];
        acc_rd_im = acc_im[lag];
      end
    end
  end

endmodule
