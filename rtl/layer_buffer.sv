// ============================================================================
// layer_buffer.sv                  Input FIFO of one layer
// ============================================================================

module layer_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,
  input  logic        sync_n,
  input  logic        tx_enable,

  input  logic [31:0] layer_data,
  input  logic        layer_valid,
  output logic        layer_ready,

  input  logic [9:0]  read_pointer,
  input  logic        read_req,
  input  logic [7:0]  read_addr,
  input  logic        read_half,
  input  logic        read_zero,
  output logic [9:0]  complete_count,
  output logic [9:0]  accepted_count,
  output logic [31:0] sample
);

  // Room for 444 unread samples leaves the 64 most recently read ones intact
  localparam logic [9:0] READY_LIMIT = 10'd444;

  logic        pin_clk;
  logic        pair_clk;
  logic        pend_low_clk;
  logic        pend_high_clk;

  logic [31:0] data_pin_q;
  logic        valid_pin_q;
  logic        taken_q;
  logic [9:0]  accepted_q;
  logic [31:0] even_q;
  logic        pend_q;
  logic [7:0]  pend_addr_q;
  logic [31:0] pend_even_q;
  logic [31:0] pend_odd_q;
  logic        ready_port_q;

  logic        transfer;
  logic        pair_write;
  logic        write_req;
  logic [7:0]  write_addr;
  logic [63:0] write_data;
  logic [9:0]  unread_bound;
  logic [63:0] read_data;

  // ----------------------------------------------------------------------------
  // Clock gates
  // ----------------------------------------------------------------------------
  clock_gate u_cg_pin (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  clock_gate u_cg_pair (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  clock_gate u_cg_pend_low (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (pend_low_clk)
  );

  clock_gate u_cg_pend_high (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (pend_high_clk)
  );

  // ----------------------------------------------------------------------------
  // Pin registers
  // ----------------------------------------------------------------------------
  // taken_q records that layer_ready was high in the cycle before the edge.
  always_ff @(posedge pin_clk) begin
    if (rst) begin
      valid_pin_q <= 1'b0;
      taken_q     <= 1'b0;
    end
    else begin
      valid_pin_q <= layer_valid;
      taken_q     <= ready_port_q;
    end
  end

  always_ff @(posedge pin_clk) begin
    data_pin_q <= layer_data;
  end

  assign transfer = valid_pin_q & taken_q & tx_enable;

  // ----------------------------------------------------------------------------
  // Pair packing
  // ----------------------------------------------------------------------------
  always_ff @(posedge pair_clk) begin
    if (rst || !tx_enable)
      accepted_q <= 10'd0;
    else if (transfer)
      accepted_q <= accepted_q + 10'd1;
  end

  always_ff @(posedge pair_clk) begin
    if (transfer && !accepted_q[0])
      even_q <= data_pin_q;
  end

  assign pair_write     = transfer & accepted_q[0];
  assign complete_count = {accepted_q[9:1], 1'b0};
  assign accepted_count = accepted_q + {9'd0, transfer};

  // ----------------------------------------------------------------------------
  // Deferred pair
  // ----------------------------------------------------------------------------
  // A pair that meets a read waits one cycle. Pairs complete at most every
  // second edge and reads are four edges apart, so one entry is enough.
  always_ff @(posedge pend_low_clk) begin
    if (rst || !tx_enable)
      pend_q <= 1'b0;
    else
      pend_q <= pair_write & read_req;
  end

  always_ff @(posedge pend_low_clk) begin
    if (pair_write && read_req) begin
      pend_addr_q <= accepted_q[8:1];
      pend_even_q <= even_q;
    end
  end

  always_ff @(posedge pend_high_clk) begin
    if (pair_write && read_req)
      pend_odd_q <= data_pin_q;
  end

  // ----------------------------------------------------------------------------
  // Memory
  // ----------------------------------------------------------------------------
  assign write_req  = pend_q | pair_write;
  assign write_addr = pend_q ? pend_addr_q : accepted_q[8:1];
  assign write_data = pend_q ? {pend_odd_q, pend_even_q} : {data_pin_q, even_q};

  sram_256x64 #(
    .BACK_TO_BACK (1'b0)
  ) u_sram (
    .clk       (clk),
    .rst       (rst),
    .run       (run),
    .scan_en   (scan_en),
    .dp_req    (read_req | write_req),
    .dp_we     (~read_req),
    .dp_addr   (read_req ? read_addr : write_addr),
    .dp_wdata  (write_data),
    .dp_rdata  (read_data),
    .bus_req   (1'b0),
    .bus_we    (1'b0),
    .bus_addr  (8'd0),
    .bus_wdata (64'd0),
    .bus_done  (),
    .bus_rdata ()
  );

  // ----------------------------------------------------------------------------
  // Read half select
  // ----------------------------------------------------------------------------
  assign sample = read_zero ? 32'd0 : (read_half ? read_data[63:32] : read_data[31:0]);

  // ----------------------------------------------------------------------------
  // Ready port register
  // ----------------------------------------------------------------------------
  // The bound counts the sample in the pin register and one more that may be
  // taken at this edge, so the unread count never passes the limit.
  assign unread_bound = accepted_q + {9'd0, transfer} + {9'd0, layer_ready} - read_pointer;

  always_ff @(posedge clk) begin
    ready_port_q <= sync_n & tx_enable & (unread_bound < READY_LIMIT);
  end

  // The only gate in front of a port
  assign layer_ready = ready_port_q & run;

endmodule
