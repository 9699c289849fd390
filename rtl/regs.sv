// ============================================================================
// regs.sv                          Register block and pending commands
// ============================================================================

module regs #(
  parameter int LAGS = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         run,

  input  logic         access_req,
  input  logic [15:0]  access_addr,
  input  logic         access_write,
  input  logic [31:0]  access_wdata,
  output logic         access_done,
  output logic         access_error,
  output logic [31:0]  access_rdata,

  output logic         tx_enable,
  output logic [8:0]   start_level,
  output logic [23:0]  probe_freq0,
  output logic [23:0]  probe_freq1,
  output logic [1:0]   cal_chain,
  output logic [15:0]  cal_settle,

  output logic         switch_req,
  output logic [5:0]   switch_sel,
  input  logic         switch_accept,
  input  logic [5:0]   active_matrix,

  output logic         state_req,
  output logic [5:0]   state_sel,
  input  logic         state_accept,
  input  logic [5:0]   active_state,

  output logic         ta_pending,
  output logic [7:0]   ta_step,
  input  logic         ta_accept,

  output logic         capture_req,
  input  logic         capture_accept,
  input  logic         capture_busy,
  input  logic         capture_done_set,
  input  logic         capture_held_set,

  output logic         pass_start,
  output logic [8:0]   base_lag,
  output logic         pass_clear,
  input  logic         pass_accept,
  input  logic         pass_busy,
  input  logic         pass_done,

  output logic [5:0]   acc_rd_lag,
  input  logic [39:0]  acc_rd_re,
  input  logic [39:0]  acc_rd_im,
  output logic         acc_wr_req,
  output logic [5:0]   acc_wr_lag,
  output logic         acc_wr_imag,
  output logic [39:0]  acc_wr_data,
  input  logic         acc_wr_accept,

  input  logic         running,
  input  logic         underrun_set,
  input  logic         ta_clamped_set,
  input  logic [3:0]   precoder_clip,
  input  logic [3:0]   chain_clip,

  output logic         mtx_bus_req,
  output logic         mtx_bus_we,
  output logic [7:0]   mtx_bus_addr,
  output logic [127:0] mtx_bus_wdata,
  input  logic         mtx_bus_done,
  input  logic [127:0] mtx_bus_rdata,

  output logic         cal_bus_req,
  output logic         cal_bus_we,
  output logic [7:0]   cal_bus_addr,
  output logic [63:0]  cal_bus_wdata,
  input  logic         cal_bus_done,
  input  logic [63:0]  cal_bus_rdata,

  output logic         cap_bus_req,
  output logic [7:0]   cap_bus_addr,
  input  logic         cap_bus_done,
  input  logic [63:0]  cap_bus_rdata
);

  // ----------------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------------
  localparam logic [15:0] ADDR_CTRL        = 16'h0000;
  localparam logic [15:0] ADDR_START_LEVEL = 16'h0004;
  localparam logic [15:0] ADDR_MATRIX_SEL  = 16'h0008;
  localparam logic [15:0] ADDR_STATE_SEL   = 16'h000C;
  localparam logic [15:0] ADDR_TA_STEP     = 16'h0010;
  localparam logic [15:0] ADDR_PROBE_FREQ0 = 16'h0014;
  localparam logic [15:0] ADDR_PROBE_FREQ1 = 16'h0018;
  localparam logic [15:0] ADDR_CAL_CHAIN   = 16'h001C;
  localparam logic [15:0] ADDR_CAL_SETTLE  = 16'h0020;
  localparam logic [15:0] ADDR_PASS_CFG    = 16'h0024;
  localparam logic [15:0] ADDR_CAL_CMD     = 16'h0028;
  localparam logic [15:0] ADDR_STATUS      = 16'h002C;
  localparam logic [15:0] ADDR_INFO        = 16'h0030;
  localparam logic [15:0] ADDR_ACTIVE      = 16'h0034;
  localparam logic [15:0] ADDR_PRE_CLIP    = 16'h0040;
  localparam logic [15:0] ADDR_OUT_CLIP    = 16'h0050;

  localparam logic [7:0]  REVISION         = 8'd3;
  localparam logic [8:0]  START_LEVEL_INIT = 9'd32;

  typedef enum logic [2:0] {
    R_IDLE     = 3'd0,
    R_ACC_READ = 3'd1,
    R_ACC_DONE = 3'd2,
    R_MATRIX   = 3'd3,
    R_CAL      = 3'd4,
    R_CAPTURE  = 3'd5
  } state_t;

  state_t       state_q;
  logic         done_q;
  logic         error_q;
  logic [31:0]  rdata_q;

  logic         tx_enable_q;
  logic [8:0]   start_level_q;
  logic [5:0]   matrix_sel_q;
  logic         matrix_pending_q;
  logic [5:0]   state_sel_q;
  logic         state_pending_q;
  logic [7:0]   ta_step_q;
  logic         ta_pending_q;
  logic [23:0]  probe_freq0_q;
  logic [23:0]  probe_freq1_q;
  logic [1:0]   cal_chain_q;
  logic [15:0]  cal_settle_q;
  logic [7:0]   lag_half_q;
  logic         pass_clear_q;
  logic         capture_pending_q;
  logic         pass_pending_q;
  logic [4:0]   sticky_q;
  logic         hold_seen_q;

  logic [7:0]   acc_staged_q;
  logic [39:0]  acc_value_q;
  logic [7:0]   acc_upper_q [2*LAGS];
  logic [2*LAGS-1:0] acc_upper_valid_q;
  logic [7:0]   acc_upper;
  logic         acc_upper_valid;
  logic         acc_capture;
  logic         acc_pending_q;
  logic [5:0]   acc_wr_lag_q;
  logic         acc_wr_imag_q;
  logic [39:0]  acc_wr_data_q;

  logic [31:0]  matrix_word0_q;
  logic [31:0]  matrix_word1_q;

  logic [15:0]  clip_count [8];

  // ----------------------------------------------------------------------------
  // Address decode
  // ----------------------------------------------------------------------------
  logic         start;
  logic         in_regs;
  logic         in_base;
  logic         in_clip;
  logic         in_acc;
  logic         in_cal;
  logic         in_capture;
  logic         in_matrix;
  logic [5:0]   acc_lag;
  logic         acc_imag;
  logic         acc_high;
  logic [6:0]   acc_tag;
  logic [1:0]   matrix_word;
  logic         sequencer_busy;
  logic         pass_running;
  logic         capture_running;
  logic         capture_locked;
  logic         acc_write_low;
  logic         acc_write_waits;
  logic         write_strobe;
  logic         clip_write;
  logic [31:0]  status_word;
  logic [31:0]  register_rdata;
  logic         register_error;
  logic [4:0]   sticky_set;
  logic [4:0]   sticky_clear;
  logic         hold_seen_clear;

  assign start = access_req & ~done_q & (state_q == R_IDLE);

  assign in_clip    = access_addr[15:5] == ADDR_PRE_CLIP[15:5];
  assign in_base    = access_addr[15:6] == 10'd0 && access_addr[5:2] <= ADDR_ACTIVE[5:2];
  assign in_regs    = in_base | in_clip;
  assign in_acc     = access_addr[15:10] == 6'b000001 && {1'b0, access_addr[9:4]} < 7'(LAGS);
  assign in_cal     = access_addr[15:10] == 6'b000010;
  assign in_capture = access_addr[15:11] == 5'b00010;
  assign in_matrix  = access_addr[15:12] == 4'b0010;

  assign acc_lag     = access_addr[9:4];
  assign acc_imag    = access_addr[3];
  assign acc_high    = access_addr[2];
  assign acc_tag     = {acc_lag, acc_imag};
  assign matrix_word = access_addr[3:2];

  // A capture or a pass runs from the edge that accepts its start, one edge
  // before its busy flag, so an access taken at that edge is judged as running.
  assign pass_running    = pass_busy | (pass_accept & run);
  assign capture_running = capture_busy | (capture_accept & run);

  assign sequencer_busy  = capture_busy | pass_busy | capture_pending_q | pass_pending_q;
  assign capture_locked  = capture_running | pass_running;
  assign acc_write_low   = in_acc & access_write & ~acc_high;
  assign acc_write_waits = acc_write_low & acc_pending_q & ~pass_running;
  assign write_strobe    = start & in_base & access_write & ~register_error;
  assign clip_write      = start & in_clip & access_write;

  // ----------------------------------------------------------------------------
  // Register reads and refusals
  // ----------------------------------------------------------------------------
  assign status_word = {16'd0,
                        capture_pending_q | pass_pending_q,
                        acc_pending_q,
                        ta_pending_q,
                        state_pending_q,
                        matrix_pending_q,
                        pass_busy,
                        capture_busy,
                        running,
                        2'd0,
                        hold_seen_q,
                        sticky_q};

  always_comb begin
    register_rdata = 32'd0;
    register_error = 1'b0;
    case ({access_addr[5:2], 2'b00})
      ADDR_CTRL[5:0]:        register_rdata = {31'd0, tx_enable_q};
      ADDR_START_LEVEL[5:0]: register_rdata = {23'd0, start_level_q};
      ADDR_MATRIX_SEL[5:0]:  register_rdata = {26'd0, matrix_sel_q};
      ADDR_STATE_SEL[5:0]:   register_rdata = {26'd0, state_sel_q};
      ADDR_TA_STEP[5:0]: begin
        register_rdata = {24'd0, ta_step_q};
        register_error = access_write & ta_pending_q;
      end
      ADDR_PROBE_FREQ0[5:0]: register_rdata = {8'd0, probe_freq0_q};
      ADDR_PROBE_FREQ1[5:0]: register_rdata = {8'd0, probe_freq1_q};
      ADDR_CAL_CHAIN[5:0]:   register_rdata = {30'd0, cal_chain_q};
      ADDR_CAL_SETTLE[5:0]:  register_rdata = {16'd0, cal_settle_q};
      ADDR_PASS_CFG[5:0]:    register_rdata = {15'd0, pass_clear_q, 7'd0, lag_half_q, 1'b0};
      ADDR_CAL_CMD[5:0]:     register_error = access_write & (sequencer_busy | (&access_wdata[1:0]));
      ADDR_STATUS[5:0]:      register_rdata = status_word;
      ADDR_INFO[5:0]: begin
        register_rdata = {16'd0, REVISION, 8'(LAGS)};
        register_error = access_write;
      end
      ADDR_ACTIVE[5:0]: begin
        register_rdata = {18'd0, active_state, 2'd0, active_matrix};
        register_error = access_write;
      end
      default: register_rdata = 32'd0;
    endcase
  end

  // ----------------------------------------------------------------------------
  // Access sequence
  // ----------------------------------------------------------------------------
  // Table accesses hold their bus request until the wrapper's done pulse. A
  // request dropped by the bridge ends the access without a response.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= R_IDLE;
      done_q  <= 1'b0;
      error_q <= 1'b0;
    end
    else begin
      done_q <= 1'b0;
      case (state_q)
        R_IDLE: begin
          if (start) begin
            if (in_regs) begin
              done_q  <= 1'b1;
              error_q <= register_error & in_base;
            end
            else if (in_acc && !access_write) begin
              state_q <= R_ACC_READ;
            end
            else if (in_acc) begin
              if (!acc_write_waits) begin
                done_q  <= 1'b1;
                error_q <= acc_write_low & pass_running;
              end
            end
            else if (in_cal) begin
              state_q <= R_CAL;
            end
            else if (in_capture && !access_write && !capture_locked) begin
              state_q <= R_CAPTURE;
            end
            else if (in_matrix && !(access_write && matrix_word != 2'd2) && matrix_word != 2'd3) begin
              state_q <= R_MATRIX;
            end
            else begin
              done_q  <= 1'b1;
              error_q <= ~in_matrix;
            end
          end
        end

        R_ACC_READ: begin
          state_q <= R_ACC_DONE;
        end

        R_ACC_DONE: begin
          state_q <= R_IDLE;
          done_q  <= 1'b1;
          error_q <= 1'b0;
        end

        default: begin
          if (!access_req) begin
            state_q <= R_IDLE;
          end
          else if ((state_q == R_MATRIX && mtx_bus_done) ||
                   (state_q == R_CAL && cal_bus_done) ||
                   (state_q == R_CAPTURE && cap_bus_done)) begin
            state_q <= R_IDLE;
            done_q  <= 1'b1;
            error_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------------
  // The counters join the read data at the register, after the read data of
  // revision 1. No net here is kept through synthesis: kept nets changed how
  // synthesis builds the precoder's products, whose weights the matrix
  // read-back returns, away from the build of revision 1 that a layout of it
  // carries.
  logic [31:0] rdata_base;

  always_comb begin
    rdata_base = rdata_q;
    case (state_q)
      R_IDLE:
        if (start)
          rdata_base = in_base ? register_rdata : 32'd0;
      R_ACC_DONE:
        if (acc_high && acc_upper_valid)
          rdata_base = {{24{acc_upper[7]}}, acc_upper};
        else if (acc_high)
          rdata_base = {{24{acc_value_q[39]}}, acc_value_q[39:32]};
        else
          rdata_base = acc_value_q[31:0];
      R_MATRIX:
        if (matrix_word == 2'd0)
          rdata_base = mtx_bus_rdata[31:0];
        else if (matrix_word == 2'd1)
          rdata_base = mtx_bus_rdata[63:32];
        else
          rdata_base = {16'd0, mtx_bus_rdata[79:64]};
      R_CAL:
        rdata_base = {14'd0, cal_bus_rdata[17:0]};
      R_CAPTURE:
        rdata_base = access_addr[2] ? cap_bus_rdata[63:32] : cap_bus_rdata[31:0];
      default: ;
    endcase
  end

  // The counter word is formed ahead of the late base, so that only one gate
  // follows the base into the register.
  logic        clip_read;
  logic [15:0] clip_word;

  assign clip_read = start & in_clip;
  assign clip_word = clip_read ? clip_count[access_addr[4:2]] : 16'd0;

  always_ff @(posedge clk) begin
    rdata_q <= {rdata_base[31:16] & {16{~clip_read}}, (rdata_base[15:0] & {16{~clip_read}}) | clip_word};
  end

  // ----------------------------------------------------------------------------
  // Accumulator window
  // ----------------------------------------------------------------------------
  // A read of an accumulator whose write is still pending returns the value
  // written. Each accumulator keeps the upper bits of its own last low-word
  // read for its high word, so a pass between the two reads does not split
  // the value.
  assign acc_rd_lag = acc_lag;

  always_ff @(posedge clk) begin
    if (state_q == R_ACC_READ) begin
      if (acc_pending_q && {acc_wr_lag_q, acc_wr_imag_q} == acc_tag)
        acc_value_q <= acc_wr_data_q;
      else if (acc_imag)
        acc_value_q <= acc_rd_im;
      else
        acc_value_q <= acc_rd_re;
    end
  end

  assign acc_capture = state_q == R_ACC_DONE && !acc_high;

  for (genvar a = 0; a < 2 * LAGS; a++) begin : g_acc_upper
    always_ff @(posedge clk) begin
      if (rst)
        acc_upper_valid_q[a] <= 1'b0;
      else if (acc_capture && acc_tag == 7'(a))
        acc_upper_valid_q[a] <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (acc_capture && acc_tag == 7'(a))
        acc_upper_q[a] <= acc_value_q[39:32];
    end
  end

  always_comb begin
    acc_upper       = 8'd0;
    acc_upper_valid = 1'b0;
    for (int a = 0; a < 2 * LAGS; a++) begin
      if (acc_tag == 7'(a)) begin
        acc_upper       = acc_upper_q[a];
        acc_upper_valid = acc_upper_valid_q[a];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      acc_staged_q <= 8'd0;
    else if (start && in_acc && access_write && acc_high)
      acc_staged_q <= access_wdata[7:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      acc_pending_q <= 1'b0;
    else if (start && acc_write_low && !acc_pending_q && !pass_running)
      acc_pending_q <= 1'b1;
    else if (acc_wr_accept && run)
      acc_pending_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start && acc_write_low && !acc_pending_q && !pass_running) begin
      acc_wr_lag_q  <= acc_lag;
      acc_wr_imag_q <= acc_imag;
      acc_wr_data_q <= {acc_staged_q, access_wdata};
    end
  end

  // ----------------------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_enable_q   <= 1'b0;
      start_level_q <= START_LEVEL_INIT;
      matrix_sel_q  <= 6'd0;
      state_sel_q   <= 6'd0;
      ta_step_q     <= 8'd0;
      probe_freq0_q <= 24'd0;
      probe_freq1_q <= 24'd0;
      cal_chain_q   <= 2'd0;
      cal_settle_q  <= 16'd0;
      lag_half_q    <= 8'd0;
      pass_clear_q  <= 1'b0;
    end
    else if (write_strobe) begin
      case ({access_addr[5:2], 2'b00})
        ADDR_CTRL[5:0]:        tx_enable_q   <= access_wdata[0];
        ADDR_START_LEVEL[5:0]: start_level_q <= access_wdata[8:0];
        ADDR_MATRIX_SEL[5:0]:  matrix_sel_q  <= access_wdata[5:0];
        ADDR_STATE_SEL[5:0]:   state_sel_q   <= access_wdata[5:0];
        ADDR_TA_STEP[5:0]:     ta_step_q     <= access_wdata[7:0];
        ADDR_PROBE_FREQ0[5:0]: probe_freq0_q <= access_wdata[23:0];
        ADDR_PROBE_FREQ1[5:0]: probe_freq1_q <= access_wdata[23:0];
        ADDR_CAL_CHAIN[5:0]:   cal_chain_q   <= access_wdata[1:0];
        ADDR_CAL_SETTLE[5:0]:  cal_settle_q  <= access_wdata[15:0];
        ADDR_PASS_CFG[5:0]: begin
          lag_half_q   <= access_wdata[8:1];
          pass_clear_q <= access_wdata[16];
        end
        default: ;
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Pending commands
  // ----------------------------------------------------------------------------
  // A command is cleared at the unheld edge at which its unit takes it. A new
  // write at that same edge makes it pending again.
  always_ff @(posedge clk) begin
    if (rst) begin
      matrix_pending_q  <= 1'b0;
      state_pending_q   <= 1'b0;
      ta_pending_q      <= 1'b0;
      capture_pending_q <= 1'b0;
      pass_pending_q    <= 1'b0;
    end
    else begin
      if (write_strobe && access_addr[5:2] == ADDR_MATRIX_SEL[5:2])
        matrix_pending_q <= 1'b1;
      else if (switch_accept && run)
        matrix_pending_q <= 1'b0;

      if (write_strobe && access_addr[5:2] == ADDR_STATE_SEL[5:2])
        state_pending_q <= 1'b1;
      else if (state_accept && run)
        state_pending_q <= 1'b0;

      // A step written while transmission is off is dropped
      if (write_strobe && access_addr[5:2] == ADDR_TA_STEP[5:2])
        ta_pending_q <= tx_enable_q;
      else if (ta_accept && run)
        ta_pending_q <= 1'b0;

      if (write_strobe && access_addr[5:2] == ADDR_CAL_CMD[5:2] && access_wdata[0])
        capture_pending_q <= 1'b1;
      else if (capture_accept && run)
        capture_pending_q <= 1'b0;

      if (write_strobe && access_addr[5:2] == ADDR_CAL_CMD[5:2] && access_wdata[1])
        pass_pending_q <= 1'b1;
      else if (pass_accept && run)
        pass_pending_q <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------------
  // Status flags
  // ----------------------------------------------------------------------------
  // A flag set in the same cycle as its clear stays set.
  assign sticky_set   = {capture_held_set, pass_done, capture_done_set, ta_clamped_set, underrun_set};
  assign sticky_clear = (write_strobe && access_addr[5:2] == ADDR_STATUS[5:2]) ? access_wdata[4:0] : 5'd0;

  always_ff @(posedge clk) begin
    if (rst)
      sticky_q <= 5'd0;
    else
      sticky_q <= (sticky_q & ~sticky_clear) | sticky_set;
  end

  // Every held edge sets HOLD_SEEN, the first edge of a hold and the
  // realignment edges after it alike.
  assign hold_seen_clear = write_strobe && access_addr[5:2] == ADDR_STATUS[5:2] && access_wdata[5];

  always_ff @(posedge clk) begin
    if (rst)
      hold_seen_q <= 1'b0;
    else
      hold_seen_q <= (hold_seen_q & ~hold_seen_clear) | ~run;
  end

  // ----------------------------------------------------------------------------
  // Clip counters
  // ----------------------------------------------------------------------------
  // An increment at the edge of a clearing write is kept, so the count is 1.
  logic [7:0] clip_event;
  logic [7:0] clip_clear;

  assign clip_event = {chain_clip, precoder_clip} & {8{run}};

  for (genvar k = 0; k < 8; k++) begin : g_clip
    logic [15:0] count_q;

    assign clip_clear[k] = clip_write && access_addr[4:2] == 3'(k);

    // The increment looks ahead by groups of four bits: a bit toggles when
    // every bit below it is one, so the carry is written as no ripple through
    // all sixteen bits.
    logic [3:0] group_full;
    logic [3:0] group_carry;
    logic [15:0] incremented;

    for (genvar g = 0; g < 4; g++) begin : g_group
      assign group_full[g] = &count_q[4*g +: 4];
      for (genvar j = 0; j < 4; j++) begin : g_bit
        if (j == 0) begin : g_low
          assign incremented[4*g] = count_q[4*g] ^ group_carry[g];
        end else begin : g_high
          assign incremented[4*g+j] = count_q[4*g+j] ^ (group_carry[g] & (&count_q[4*g +: j]));
        end
      end
    end

    assign group_carry = {&group_full[2:0], &group_full[1:0], group_full[0], 1'b1};

    // The event, which comes late with the hold, selects between next values
    // that are ready before it.
    logic [15:0] count_up;
    logic [15:0] count_kept;

    assign count_up   = clip_clear[k] ? 16'd1 : (&group_full ? count_q : incremented);
    assign count_kept = clip_clear[k] ? 16'd0 : count_q;

    always_ff @(posedge clk) begin
      if (rst)
        count_q <= 16'd0;
      else
        count_q <= clip_event[k] ? count_up : count_kept;
    end

    assign clip_count[k] = count_q;
  end

  // ----------------------------------------------------------------------------
  // Matrix staging and table buses
  // ----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      matrix_word0_q <= 32'd0;
      matrix_word1_q <= 32'd0;
    end
    else if (start && in_matrix && access_write) begin
      if (matrix_word == 2'd0)
        matrix_word0_q <= access_wdata;
      if (matrix_word == 2'd1)
        matrix_word1_q <= access_wdata;
    end
  end

  assign mtx_bus_req   = state_q == R_MATRIX;
  assign mtx_bus_we    = access_write;
  assign mtx_bus_addr  = access_addr[11:4];
  assign mtx_bus_wdata = {48'd0, access_wdata[15:0], matrix_word1_q, matrix_word0_q};

  assign cal_bus_req   = state_q == R_CAL;
  assign cal_bus_we    = access_write;
  assign cal_bus_addr  = access_addr[9:2];
  assign cal_bus_wdata = {46'd0, access_wdata[17:0]};

  assign cap_bus_req   = state_q == R_CAPTURE;
  assign cap_bus_addr  = access_addr[10:3];

  // ----------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------
  assign access_done  = done_q;
  assign access_error = error_q;
  assign access_rdata = rdata_q;

  assign tx_enable   = tx_enable_q;
  assign start_level = start_level_q;
  assign probe_freq0 = probe_freq0_q;
  assign probe_freq1 = probe_freq1_q;
  assign cal_chain   = cal_chain_q;
  assign cal_settle  = cal_settle_q;

  assign switch_req = matrix_pending_q;
  assign switch_sel = matrix_sel_q;
  assign state_req  = state_pending_q;
  assign state_sel  = state_sel_q;
  assign ta_pending = ta_pending_q;
  assign ta_step    = ta_step_q;

  assign capture_req = capture_pending_q;
  assign pass_start  = pass_pending_q;
  assign base_lag    = {lag_half_q, 1'b0};
  assign pass_clear  = pass_clear_q;

  assign acc_wr_req  = acc_pending_q;
  assign acc_wr_lag  = acc_wr_lag_q;
  assign acc_wr_imag = acc_wr_imag_q;
  assign acc_wr_data = acc_wr_data_q;

endmodule
