// ============================================================================
// delay_line.sv: integer sample delay of one chain
// ============================================================================

module delay_line (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,

  input  logic [31:0] din,
  input  logic [31:0] probe_sample,
  input  logic        probe_select,
  input  logic        din_valid,
  input  logic [7:0]  delay,
  input  logic        tx_enable,

  output logic [31:0] dout,
  output logic        dout_valid
);

  logic clk_control;

  clock_gate u_cg_control (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (clk_control)
  );

  // --------------------------------------------------------------------------
  // Write and read sequence
  // --------------------------------------------------------------------------
  // The frame's sample is written at the strobe and its delayed sample is
  // read one edge later, so a delay of zero reads the word just written.
  logic [7:0] write_addr_q;
  logic [7:0] read_addr_q;
  logic [7:0] count_q;
  logic       read_q;
  logic       returned_q;
  logic       valid_q;
  logic       empty_q;
  (* keep *) logic [1:0] empty_out_q;
  logic [7:0] frame;

  assign frame = tx_enable ? count_q : 8'd0;

  always_ff @(posedge clk_control) begin
    if (rst) begin
      write_addr_q <= '0;
      read_addr_q  <= '0;
      count_q      <= '0;
      read_q       <= 1'b0;
      returned_q   <= 1'b0;
      valid_q      <= 1'b0;
      empty_q      <= 1'b0;
      empty_out_q  <= '0;
    end else begin
      read_q     <= din_valid;
      returned_q <= read_q;
      valid_q    <= returned_q;

      if (din_valid) begin
        write_addr_q <= write_addr_q + 8'd1;
        read_addr_q  <= write_addr_q - delay;
        empty_q      <= frame < delay;

        if (!tx_enable) begin
          count_q <= '0;
        end else if (count_q != 8'd255) begin
          count_q <= count_q + 8'd1;
        end
      end

      if (returned_q) begin
        empty_out_q <= {2{empty_q}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring memory
  // --------------------------------------------------------------------------
  logic        mem_req;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;

  assign mem_req   = din_valid | read_q;
  assign mem_addr  = din_valid ? write_addr_q : read_addr_q;
  assign mem_wdata = probe_select ? probe_sample : din;

  // Reads are four cycles apart, so the wrapper needs no stash. The bus port
  // of this memory is not used.
  /* verilator lint_off PINCONNECTEMPTY */
  sram_256x32 #(
    .BACK_TO_BACK (1'b0)
  ) u_sram (
    .clk       (clk),
    .rst       (rst),
    .run       (run),
    .scan_en   (scan_en),
    .dp_req    (mem_req),
    .dp_we     (din_valid),
    .dp_addr   (mem_addr),
    .dp_wdata  (mem_wdata),
    .dp_rdata  (mem_rdata),
    .bus_req   (1'b0),
    .bus_we    (1'b0),
    .bus_addr  ('0),
    .bus_wdata ('0),
    .bus_done  (),
    .bus_rdata ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Each half of the output has its own copy of the empty flag, which
  // halves the load of each. The copies are equal and must be kept.
  assign dout[15:0]  = empty_out_q[0] ? '0 : mem_rdata[15:0];
  assign dout[31:16] = empty_out_q[1] ? '0 : mem_rdata[31:16];
  assign dout_valid  = valid_q;

endmodule
