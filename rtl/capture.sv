// ============================================================================
// capture.sv: loopback pair capture and capture memory
// ============================================================================

module capture (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,

  // loopback and transmit samples
  input  logic [23:0] fb_data,
  input  logic        fb_valid,
  input  logic [31:0] tx_sample,

  // capture command
  input  logic        capture_enable,
  output logic        capture_done,
  output logic [9:0]  pair_count,
  output logic        capture_held_set,

  // correlator reads
  input  logic        pass_rd_req,
  input  logic [7:0]  pass_rd_addr,
  output logic [63:0] pass_rd_data,

  // AHB reads
  input  logic        cap_bus_req,
  input  logic [7:0]  cap_bus_addr,
  output logic        cap_bus_done,
  output logic [63:0] cap_bus_rdata
);

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  logic clk_pin;
  logic clk_control;
  logic clk_pair;
  logic clk_word;
  logic pair_even;
  logic pair_odd;

  clock_gate u_cg_pin (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (clk_pin)
  );

  clock_gate u_cg_control (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  clock_gate u_cg_pair (
    .clk         (clk),
    .enable      (run & pair_even),
    .test_enable (scan_en),
    .gated_clk   (clk_pair)
  );

  clock_gate u_cg_word (
    .clk         (clk),
    .enable      (run & pair_odd),
    .test_enable (scan_en),
    .gated_clk   (clk_word)
  );

  // --------------------------------------------------------------------------
  // Pin registers
  // --------------------------------------------------------------------------
  logic [23:0] fb_q;
  logic        fb_valid_q;
  logic [31:0] tx_q;

  always_ff @(posedge clk_pin) begin
    if (rst) begin
      fb_valid_q <= 1'b0;
    end else begin
      fb_valid_q <= fb_valid;
    end
    fb_q <= fb_data;
    tx_q <= tx_sample;
  end

  // --------------------------------------------------------------------------
  // Rounding to 8 bits
  // --------------------------------------------------------------------------
  // Ties round away from zero, and +128 saturates to +127.
  function automatic logic [7:0] round_fb(input logic signed [11:0] value);
    logic signed [8:0] rounded;
    rounded = 9'((13'(value) + 13'sd8 - 13'(value[11])) >>> 4);
    return (rounded == 9'sd128) ? 8'sd127 : rounded[7:0];
  endfunction

  function automatic logic [7:0] round_tx(input logic signed [15:0] value);
    logic signed [8:0] rounded;
    rounded = 9'((17'(value) + 17'sd128 - 17'(value[15])) >>> 8);
    return (rounded == 9'sd128) ? 8'sd127 : rounded[7:0];
  endfunction

  logic [31:0] pair;

  assign pair = {round_fb(fb_q[11:0]),
                 round_fb(fb_q[23:12]),
                 round_tx(tx_q[15:0]),
                 round_tx(tx_q[31:16])};

  // --------------------------------------------------------------------------
  // Pair count and memory writes
  // --------------------------------------------------------------------------
  logic [9:0]  count_q;
  logic        write_q;
  logic [7:0]  write_addr_q;
  logic        done_q;
  logic        take;
  logic [31:0] even_pair_q;
  logic [63:0] write_data_q;

  assign take      = fb_valid_q & capture_enable & ~count_q[9];
  assign pair_even = take & ~count_q[0];
  assign pair_odd  = take & count_q[0];

  always_ff @(posedge clk_control) begin
    if (rst) begin
      count_q      <= '0;
      write_q      <= 1'b0;
      write_addr_q <= '0;
      done_q       <= 1'b0;
    end else begin
      write_q <= pair_odd;
      done_q  <= write_q & (write_addr_q == 8'd255);

      if (!capture_enable) begin
        count_q <= '0;
      end else if (take) begin
        count_q <= count_q + 10'd1;
      end

      if (pair_odd) begin
        write_addr_q <= count_q[8:1];
      end
    end
  end

  always_ff @(posedge clk_pair) begin
    even_pair_q <= pair;
  end

  always_ff @(posedge clk_word) begin
    write_data_q <= {pair, even_pair_q};
  end

  assign capture_done = done_q;
  assign pair_count   = count_q;

  // --------------------------------------------------------------------------
  // Hold during a capture
  // --------------------------------------------------------------------------
  logic held_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_q <= 1'b0;
    end else begin
      held_q <= capture_enable & ~count_q[9] & ~run;
    end
  end

  assign capture_held_set = held_q;

  // --------------------------------------------------------------------------
  // Capture memory
  // --------------------------------------------------------------------------
  logic        mem_req;
  logic [7:0]  mem_addr;

  assign mem_req  = write_q | pass_rd_req;
  assign mem_addr = write_q ? write_addr_q : pass_rd_addr;

  // A pass reads every cycle, so the wrapper keeps a word that arrives at a
  // held edge until the correlator has taken the one before it.
  sram_256x64 #(
    .BACK_TO_BACK (1'b1)
  ) u_sram (
    .clk       (clk),
    .rst       (rst),
    .run       (run),
    .scan_en   (scan_en),
    .dp_req    (mem_req),
    .dp_we     (write_q),
    .dp_addr   (mem_addr),
    .dp_wdata  (write_data_q),
    .dp_rdata  (pass_rd_data),
    .bus_req   (cap_bus_req),
    .bus_we    (1'b0),
    .bus_addr  (cap_bus_addr),
    .bus_wdata ('0),
    .bus_done  (cap_bus_done),
    .bus_rdata (cap_bus_rdata)
  );

endmodule
