// ============================================================================
// layer_reader.sv                  Common read side of the layer buffers
// ============================================================================

module layer_reader (
  input  logic            clk,
  input  logic            rst,
  input  logic            run,
  input  logic            scan_en,
  input  logic [1:0]      phase,

  input  logic            tx_enable,
  input  logic [8:0]      start_level,
  input  logic            ta_pending,
  input  logic [7:0]      ta_step,
  output logic            ta_accept,

  input  logic [3:0][9:0] complete_count,
  input  logic [3:0][9:0] accepted_count,
  output logic [9:0]      read_pointer,
  output logic            read_req,
  output logic [7:0]      read_addr,
  output logic            read_half,
  output logic            read_zero,
  output logic            x_valid,

  output logic            running,
  output logic            underrun_set,
  output logic            ta_clamped_set
);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    FILL = 2'd1,
    RUN  = 2'd2
  } state_t;

  localparam logic [9:0] HISTORY_MAX    = 10'd64;
  localparam logic [9:0] REACH_MAX      = 10'd1023;
  localparam logic [9:0] BUFFER_SAMPLES = 10'd512;

  logic            fill_clk;
  logic            control_clk;
  logic            step_clk;

  state_t          state_q;
  logic [9:0]      pointer_q;
  logic [9:0]      reach_q;
  logic [3:0][9:0] fill_q;
  logic [3:0][6:0] room_q;
  logic [7:0]      held_word_q;
  logic            held_valid_q;
  logic            read_req_q;
  logic            read_half_q;
  logic            read_zero_q;
  logic            x_valid_q;
  logic            underrun_q;
  logic            ta_go_q;
  logic            ta_apply_q;
  logic            ta_clamped_q;
  logic [7:0]      ta_value_q;
  logic [9:0]      fill_min_q;
  logic [7:0]      room_floor_q;
  logic [7:0]      step_q;

  logic            boundary;
  logic [3:0]      level_reached;
  logic [3:0]      empty;
  logic            start;
  logic            underrun;
  logic            run_read;
  logic            read_now;
  logic            word_needed;
  logic [9:0]      fill_min_low;
  logic [9:0]      fill_min_high;
  logic [9:0]      fill_min;
  logic [3:0][9:0] unread;
  logic [3:0][6:0] room;
  logic [6:0]      room_min_low;
  logic [6:0]      room_min_high;
  logic [6:0]      room_min;
  logic [6:0]      history;
  logic [7:0]      history_floor;
  logic [9:0]      reach_next;
  logic            below_history;
  logic            below_room;
  logic            room_nearer;
  logic            beyond_fill;
  logic [7:0]      step_clamped;
  logic [10:0]     reach_sum;

  // ----------------------------------------------------------------------------
  // Clock gates
  // ----------------------------------------------------------------------------
  clock_gate u_cg_fill (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  clock_gate u_cg_control (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  clock_gate u_cg_step (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // ----------------------------------------------------------------------------
  // Fill of each buffer
  // ----------------------------------------------------------------------------
  // Counts two edges old, so a boundary sees pairs completed three unheld edges
  // before it.
  always_ff @(posedge fill_clk) begin
    if (rst || !tx_enable)
      fill_q <= '0;
    else
      for (int k = 0; k < 4; k++)
        fill_q[k] <= complete_count[k] - pointer_q;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      level_reached[k] = fill_q[k] >= {1'b0, start_level};
      empty[k]         = fill_q[k] == 10'd0;
    end
  end

  // ----------------------------------------------------------------------------
  // Room behind the read pointer
  // ----------------------------------------------------------------------------
  // Samples behind the pointer that the write side has not yet reused, at most
  // 64. The counts are one edge old at the boundary. A sample taken since then
  // was let in by the ready rule, so the words a step can reach stay intact.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      unread[k] = accepted_count[k] - pointer_q;
      room[k]   = (unread[k] > BUFFER_SAMPLES - HISTORY_MAX) ? 7'(BUFFER_SAMPLES - unread[k]) : HISTORY_MAX[6:0];
    end
  end

  always_ff @(posedge fill_clk) begin
    if (rst || !tx_enable)
      room_q <= {4{HISTORY_MAX[6:0]}};
    else
      room_q <= room;
  end

  // ----------------------------------------------------------------------------
  // Boundary decisions
  // ----------------------------------------------------------------------------
  assign boundary  = phase == 2'd3;
  assign start     = (state_q == FILL) & boundary & (&level_reached);
  assign run_read  = (state_q == RUN) & boundary & ~(|empty);
  assign underrun  = (state_q == RUN) & boundary & (|empty);
  assign read_now  = start | run_read;

  assign word_needed  = ~held_valid_q | (held_word_q != pointer_q[8:1]);

  // A step is taken at a boundary that reads, the first one included, and is
  // dropped once transmission is off
  assign ta_accept = ta_pending & (~tx_enable | read_now);

  always_ff @(posedge control_clk) begin
    if (rst || !tx_enable) begin
      state_q      <= IDLE;
      held_valid_q <= 1'b0;
      read_req_q   <= 1'b0;
      read_zero_q  <= 1'b1;
      underrun_q   <= 1'b0;
    end
    else begin
      if (state_q == IDLE)
        state_q <= FILL;
      else if (start)
        state_q <= RUN;
      else if (underrun)
        state_q <= FILL;

      if (read_now)
        held_valid_q <= 1'b1;

      read_req_q <= read_now & word_needed;
      underrun_q <= underrun;

      if (boundary)
        read_zero_q <= ~read_now;
    end
  end

  always_ff @(posedge control_clk) begin
    if (read_now) begin
      held_word_q <= pointer_q[8:1];
      read_half_q <= pointer_q[0];
    end
  end

  // Strobe for the edge that loads the precoder input, three after the boundary
  always_ff @(posedge control_clk) begin
    if (rst)
      x_valid_q <= 1'b0;
    else
      x_valid_q <= phase == 2'd1;
  end

  // ----------------------------------------------------------------------------
  // Read pointer and history
  // ----------------------------------------------------------------------------
  // The reach counts the pointer's moves since transmission was enabled and
  // saturates. The kept history is the reach, at most 64.
  always_ff @(posedge control_clk) begin
    if (rst || !tx_enable) begin
      pointer_q <= 10'd0;
      reach_q   <= 10'd0;
    end
    else if (read_now) begin
      pointer_q <= pointer_q + 10'd1;
      reach_q   <= reach_next;
    end
    else if (ta_apply_q) begin
      pointer_q <= pointer_q + {{2{step_q[7]}}, step_q};
      reach_q   <= reach_sum[10] ? REACH_MAX : reach_sum[9:0];
    end
  end

  assign reach_next = (reach_q == REACH_MAX) ? REACH_MAX : reach_q + 10'd1;
  assign reach_sum  = {1'b0, reach_q} + {{3{step_q[7]}}, step_q};
  assign history    = (reach_q >= HISTORY_MAX) ? HISTORY_MAX[6:0] : reach_q[6:0];

  // ----------------------------------------------------------------------------
  // Timing advance
  // ----------------------------------------------------------------------------
  // The step is clamped in the edge after its boundary and applied in the next,
  // both before the fill for the following boundary is taken.
  assign fill_min_low  = (fill_q[1] < fill_q[0]) ? fill_q[1] : fill_q[0];
  assign fill_min_high = (fill_q[3] < fill_q[2]) ? fill_q[3] : fill_q[2];
  assign fill_min      = (fill_min_high < fill_min_low) ? fill_min_high : fill_min_low;

  assign room_min_low  = (room_q[1] < room_q[0]) ? room_q[1] : room_q[0];
  assign room_min_high = (room_q[3] < room_q[2]) ? room_q[3] : room_q[2];
  assign room_min      = (room_min_high < room_min_low) ? room_min_high : room_min_low;

  // The two backward bounds are compared with the step side by side, to keep
  // a minimum off this path.
  assign history_floor = -{1'b0, history};
  assign below_history = $signed(ta_value_q) < $signed(history_floor);
  assign below_room    = $signed(ta_value_q) < $signed(room_floor_q);
  assign room_nearer   = $signed(room_floor_q) > $signed(history_floor);
  assign beyond_fill   = ~ta_value_q[7] & ({3'b0, ta_value_q[6:0]} >= fill_min_q);

  always_comb begin
    if (below_history || below_room)
      step_clamped = room_nearer ? room_floor_q : history_floor;
    else if (beyond_fill)
      step_clamped = fill_min_q[7:0] - 8'd1;
    else
      step_clamped = ta_value_q;
  end

  always_ff @(posedge step_clk) begin
    if (rst || !tx_enable) begin
      ta_go_q      <= 1'b0;
      ta_apply_q   <= 1'b0;
      ta_clamped_q <= 1'b0;
    end
    else begin
      ta_go_q      <= ta_accept;
      ta_apply_q   <= ta_go_q;
      ta_clamped_q <= ta_go_q & (below_history | below_room | beyond_fill);
    end
  end

  always_ff @(posedge step_clk) begin
    if (ta_accept)
      ta_value_q <= ta_step;
    if (boundary) begin
      fill_min_q   <= fill_min;
      room_floor_q <= -{1'b0, room_min};
    end
    if (ta_go_q)
      step_q <= step_clamped;
  end

  // ----------------------------------------------------------------------------
  // Outputs
  // ----------------------------------------------------------------------------
  assign read_pointer   = pointer_q;
  assign read_req       = read_req_q;
  assign read_addr      = held_word_q;
  assign read_half      = read_half_q;
  assign read_zero      = read_zero_q;
  assign x_valid        = x_valid_q;
  assign running        = state_q == RUN;
  assign underrun_set   = underrun_q;
  assign ta_clamped_set = ta_clamped_q;

endmodule
