// ============================================================================
// ahb_slave.sv                     AHB-Lite slave of the register interface
// ============================================================================

module ahb_slave (
  input  logic        hclk,
  input  logic        hrst,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        cross_req,
  output logic [15:0] cross_addr,
  output logic        cross_write,
  input  logic        cross_done,
  input  logic        cross_error,
  input  logic [31:0] cross_rdata,
  input  logic        compute_reset_seen
);

  typedef enum logic [1:0] {
    READY = 2'd0,
    CROSS = 2'd1,
    ERROR = 2'd2
  } state_t;

  localparam logic [2:0] SIZE_WORD = 3'd2;

  state_t      state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [15:0] addr_q;
  logic        write_q;
  logic [31:0] hrdata_q;

  logic        transfer;
  logic        refused;

  // NONSEQ and SEQ start an access, IDLE and BUSY do not
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign refused  = (ahb_hsize != SIZE_WORD) | (ahb_haddr[1:0] != 2'b00) | compute_reset_seen;

  // ----------------------------------------------------------------------------
  // Response
  // ----------------------------------------------------------------------------
  // Every access starts its data phase with a wait state. ERROR takes the two
  // cycles of AHB-Lite, the first with hreadyout low.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      state_q     <= READY;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
    end
    else begin
      case (state_q)
        READY: begin
          if (transfer) begin
            hreadyout_q <= 1'b0;
            hresp_q     <= refused;
            state_q     <= refused ? ERROR : CROSS;
          end
          else begin
            hreadyout_q <= 1'b1;
            hresp_q     <= 1'b0;
          end
        end

        CROSS: begin
          if (compute_reset_seen || (cross_done && cross_error)) begin
            hresp_q <= 1'b1;
            state_q <= ERROR;
          end
          else if (cross_done) begin
            hreadyout_q <= 1'b1;
            state_q     <= READY;
          end
        end

        default: begin
          hreadyout_q <= 1'b1;
          state_q     <= READY;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Address phase and read data
  // ----------------------------------------------------------------------------
  always_ff @(posedge hclk) begin
    if (state_q == READY && transfer) begin
      addr_q  <= ahb_haddr;
      write_q <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst)
      hrdata_q <= 32'd0;
    else if (state_q == CROSS && cross_done)
      hrdata_q <= cross_rdata;
  end

  assign ahb_hrdata    = hrdata_q;
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;

  assign cross_req   = state_q == CROSS;
  assign cross_addr  = addr_q;
  assign cross_write = write_q;

endmodule
