// ============================================================================
// reg_bridge.sv                    Register access crossing, fabric to compute
// ============================================================================

module reg_bridge (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        clk,
  input  logic        rst,

  input  logic        cross_req,
  input  logic [15:0] cross_addr,
  input  logic        cross_write,
  input  logic [31:0] cross_wdata,
  output logic        cross_done,
  output logic        cross_error,
  output logic [31:0] cross_rdata,
  output logic        compute_reset_seen,

  output logic        access_req,
  output logic [15:0] access_addr,
  output logic        access_write,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    F_IDLE   = 2'd0,
    F_LOAD   = 2'd1,
    F_REQ    = 2'd2,
    F_RETURN = 2'd3
  } fabric_state_t;

  typedef enum logic [1:0] {
    C_IDLE   = 2'd0,
    C_ACCESS = 2'd1,
    C_WAIT   = 2'd2,
    C_ACK    = 2'd3
  } compute_state_t;

  // Held data, no reset
  logic [15:0]    xfer_addr_q;
  logic [31:0]    xfer_wdata_q;
  logic           xfer_write_q;
  logic [31:0]    xfer_rdata_q;
  logic           xfer_error_q;

  fabric_state_t  fabric_state_q;
  logic           req_q;
  logic           ack_seen;

  compute_state_t compute_state_q;
  logic           ack_q;
  logic           armed_q;
  logic [1:0]     wait_q;
  logic           req_seen;
  logic           fabric_reset_seen;
  logic           report_q;
  logic           report_pending_q;
  logic           report_ack_seen;
  logic [15:0]    access_addr_q;
  logic [31:0]    access_wdata_q;
  logic           access_write_q;

  // ----------------------------------------------------------------------------
  // Synchronizers
  // ----------------------------------------------------------------------------
  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_seen)
  );

  sync_2ff u_ack_sync (
    .clk (hclk),
    .d   (ack_q),
    .q   (ack_seen)
  );

  sync_2ff u_compute_reset_sync (
    .clk (hclk),
    .d   (report_q),
    .q   (compute_reset_seen)
  );

  sync_2ff u_report_ack_sync (
    .clk (clk),
    .d   (compute_reset_seen),
    .q   (report_ack_seen)
  );

  sync_2ff u_fabric_reset_sync (
    .clk (clk),
    .d   (hrst),
    .q   (fabric_reset_seen)
  );

  // ----------------------------------------------------------------------------
  // Fabric half
  // ----------------------------------------------------------------------------
  // The request rises one cycle after the held data, so the data is stable for
  // more than two compute cycles before the synchronized request.
  always_ff @(posedge hclk) begin
    if (hrst) begin
      fabric_state_q <= F_IDLE;
      req_q          <= 1'b0;
    end
    else begin
      case (fabric_state_q)
        F_IDLE: begin
          if (cross_req && !ack_seen && !compute_reset_seen)
            fabric_state_q <= F_LOAD;
        end

        F_LOAD: begin
          if (compute_reset_seen) begin
            fabric_state_q <= F_RETURN;
          end
          else begin
            req_q          <= 1'b1;
            fabric_state_q <= F_REQ;
          end
        end

        F_REQ: begin
          if (compute_reset_seen || ack_seen) begin
            req_q          <= 1'b0;
            fabric_state_q <= F_RETURN;
          end
        end

        default: begin
          if (!ack_seen)
            fabric_state_q <= F_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_state_q == F_IDLE && cross_req && !ack_seen && !compute_reset_seen) begin
      xfer_addr_q  <= cross_addr;
      xfer_wdata_q <= cross_wdata;
      xfer_write_q <= cross_write;
    end
  end

  assign cross_done  = (fabric_state_q == F_REQ) & ack_seen & ~compute_reset_seen;
  assign cross_error = xfer_error_q;
  assign cross_rdata = xfer_rdata_q;

  // ----------------------------------------------------------------------------
  // Compute reset report
  // ----------------------------------------------------------------------------
  // A compute reset can be shorter than an hclk period, so the fabric half
  // sees a report instead of the reset itself. The report rises only with its
  // acknowledge low, and falls once the acknowledge is high and the reset has
  // ended, so the fabric half sees it across the whole reset. A reset that
  // comes while the acknowledge of the last report is still high waits as
  // pending and is reported again. The fabric reset clears the report, which
  // also gives the loop a known state after power-up, and drops a pending one
  // whose reset has ended, since the fabric half holds no access across it.
  always_ff @(posedge clk) begin
    if (rst)
      report_pending_q <= 1'b1;
    else if (fabric_reset_seen || (report_q && report_ack_seen))
      report_pending_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (fabric_reset_seen)
      report_q <= 1'b0;
    else if (report_q)
      report_q <= report_pending_q | ~report_ack_seen;
    else
      report_q <= report_pending_q & ~report_ack_seen;
  end

  // ----------------------------------------------------------------------------
  // Compute half
  // ----------------------------------------------------------------------------
  // An access starts only on a request seen low since the reset ended, so a
  // request left high across a reset is never performed twice.
  always_ff @(posedge clk) begin
    if (rst || fabric_reset_seen) begin
      compute_state_q <= C_IDLE;
      ack_q           <= 1'b0;
      armed_q         <= 1'b0;
    end
    else begin
      case (compute_state_q)
        C_IDLE: begin
          if (!req_seen)
            armed_q <= 1'b1;
          else if (armed_q) begin
            armed_q         <= 1'b0;
            compute_state_q <= C_ACCESS;
          end
        end

        C_ACCESS: begin
          if (access_done)
            compute_state_q <= C_WAIT;
        end

        C_WAIT: begin
          if (wait_q == 2'd0) begin
            ack_q           <= 1'b1;
            compute_state_q <= C_ACK;
          end
        end

        default: begin
          if (!req_seen) begin
            ack_q           <= 1'b0;
            armed_q         <= 1'b1;
            compute_state_q <= C_IDLE;
          end
        end
      endcase
    end
  end

  // The acknowledge follows the read data by four cycles, which is more than
  // one fabric cycle, so the data is stable for two fabric cycles before the
  // synchronized acknowledge.
  always_ff @(posedge clk) begin
    if (compute_state_q == C_ACCESS)
      wait_q <= 2'd3;
    else if (wait_q != 2'd0)
      wait_q <= wait_q - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (compute_state_q == C_IDLE && req_seen && armed_q) begin
      access_addr_q  <= xfer_addr_q;
      access_wdata_q <= xfer_wdata_q;
      access_write_q <= xfer_write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (compute_state_q == C_ACCESS && access_done) begin
      xfer_rdata_q <= access_rdata;
      xfer_error_q <= access_error;
    end
  end

  // ----------------------------------------------------------------------------
  // Held-data checks
  // ----------------------------------------------------------------------------
  // The crossing constraints bound the held data by one compute period. These
  // check in simulation that it stands still for two receiving cycles before
  // the synchronized handshake lets the other half take it.
  held_request : assert property (@(posedge clk) disable iff (rst || fabric_reset_seen)
    $rose(req_seen) |-> $stable(xfer_addr_q) && $past($stable(xfer_addr_q))
                     && $stable(xfer_wdata_q) && $past($stable(xfer_wdata_q))
                     && $stable(xfer_write_q) && $past($stable(xfer_write_q)));

  held_response : assert property (@(posedge hclk) disable iff (hrst || compute_reset_seen)
    $rose(ack_seen) |-> $stable(xfer_rdata_q) && $past($stable(xfer_rdata_q))
                     && $stable(xfer_error_q) && $past($stable(xfer_error_q)));

  assign access_req   = compute_state_q == C_ACCESS;
  assign access_addr  = access_addr_q;
  assign access_write = access_write_q;
  assign access_wdata = access_wdata_q;

endmodule
