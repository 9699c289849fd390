// ==============================================================================
// carillon_tb.sv: self-checking top-level testbench of carillon
// ==============================================================================

`timescale 1ns/1ps

module carillon_tb;

  import carillon_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Sizes and register map
  // ---------------------------------------------------------------------------

  localparam int MAX_EDGES   = 1 << 17;
  localparam int MAX_FRAMES  = 1 << 15;
  localparam int MAX_SAMPLES = 1 << 15;
  localparam int MAX_TAKEN   = 1 << 15;
  localparam int MAX_EVENTS  = 96;
  localparam int MAX_ALIGN   = 24;
  localparam int FAR         = 32'h3FFF_FFFF;
  localparam int REVISION    = 3;

  localparam logic [15:0] REG_CTRL        = 16'h000;
  localparam logic [15:0] REG_START_LEVEL = 16'h004;
  localparam logic [15:0] REG_MATRIX_SEL  = 16'h008;
  localparam logic [15:0] REG_STATE_SEL   = 16'h00C;
  localparam logic [15:0] REG_TA_STEP     = 16'h010;
  localparam logic [15:0] REG_PROBE_FREQ0 = 16'h014;
  localparam logic [15:0] REG_PROBE_FREQ1 = 16'h018;
  localparam logic [15:0] REG_CAL_CHAIN   = 16'h01C;
  localparam logic [15:0] REG_CAL_SETTLE  = 16'h020;
  localparam logic [15:0] REG_PASS_CFG    = 16'h024;
  localparam logic [15:0] REG_CAL_CMD     = 16'h028;
  localparam logic [15:0] REG_STATUS      = 16'h02C;
  localparam logic [15:0] REG_INFO        = 16'h030;
  localparam logic [15:0] REG_ACTIVE      = 16'h034;
  localparam logic [15:0] REG_PRE_CLIP    = 16'h040;
  localparam logic [15:0] REG_OUT_CLIP    = 16'h050;
  localparam logic [15:0] REG_ACC         = 16'h400;
  localparam logic [15:0] REG_CAL         = 16'h800;
  localparam logic [15:0] REG_CAPTURE     = 16'h1000;
  localparam logic [15:0] REG_MATRIX      = 16'h2000;

  localparam int STATUS_UNDERRUN       = 0;
  localparam int STATUS_TA_CLAMPED     = 1;
  localparam int STATUS_CAPTURE_DONE   = 2;
  localparam int STATUS_PASS_DONE      = 3;
  localparam int STATUS_CAPTURE_HELD   = 4;
  localparam int STATUS_HOLD_SEEN      = 5;
  localparam int STATUS_CAPTURE_BUSY   = 9;
  localparam int STATUS_PASS_BUSY      = 10;
  localparam int STATUS_MATRIX_PENDING = 11;
  localparam int STATUS_STATE_PENDING  = 12;
  localparam int STATUS_TA_PENDING     = 13;
  localparam int STATUS_ACC_PENDING    = 14;
  localparam int STATUS_CMD_PENDING    = 15;

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  localparam int EVENT_MATRIX    = 0;
  localparam int EVENT_STATE     = 1;
  localparam int EVENT_PROBE_ON  = 2;
  localparam int EVENT_PROBE_OFF = 3;
  localparam int EVENT_TA        = 4;

  // ---------------------------------------------------------------------------
  // Clocks and ports
  // ---------------------------------------------------------------------------

  real clk_period   = 0.678;
  real hclk_period  = 2.5;
  real hclk_stretch = 0.0;
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // A stretch set while hclk is high lengthens the low phase that follows, once.
  initial begin
    #0.917;
    forever begin
      #(hclk_period / 2.0) hclk = ~hclk;
      if (!hclk && hclk_stretch > 0.0) begin
        #(hclk_stretch);
        hclk_stretch = 0.0;
      end
    end
  end

  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic [127:0] layer_data = '0;
  logic [3:0]   layer_valid = '0;
  wire  [3:0]   layer_ready;
  wire  [127:0] dac_data;
  wire          dac_valid;
  logic [23:0]  fb_data = '0;
  logic         fb_valid = 1'b0;
  logic         tx_hold = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = TRANS_IDLE;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  carillon dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .layer_data    (layer_data),
    .layer_valid   (layer_valid),
    .layer_ready   (layer_ready),
    .dac_data      (dac_data),
    .dac_valid     (dac_valid),
    .fb_data       (fb_data),
    .fb_valid      (fb_valid),
    .tx_hold       (tx_hold),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Failure reporting
  // ---------------------------------------------------------------------------

  int    error_count = 0;
  string test_name = "workload";

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 60) $display("MISMATCH %0.3f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Edge bookkeeping
  // ---------------------------------------------------------------------------

  int      edge_count = 0;
  int      hclk_count = 0;
  realtime clk_rise_time = 0.0;
  realtime hclk_rise_time = 0.0;
  bit      monitor_on = 0;

  always @(posedge clk) begin
    edge_count++;
    clk_rise_time = $realtime;
  end

  always @(posedge hclk) begin
    hclk_count++;
    hclk_rise_time = $realtime;
  end

  // outputs move only at edges
  always @(layer_ready or dac_valid or dac_data) begin
    if (monitor_on && $realtime != clk_rise_time)
      fail($sformatf("compute output changed %0.3f ns after the clk edge", $realtime - clk_rise_time));
  end

  always @(ahb_hreadyout or ahb_hresp or ahb_hrdata) begin
    if (monitor_on && $realtime != hclk_rise_time)
      fail("AHB output changed between hclk edges");
  end

  // ---------------------------------------------------------------------------
  // Frame tracking and output record
  // ---------------------------------------------------------------------------

  bit           held_edge      [MAX_EDGES];
  bit           hold_pin_edge  [MAX_EDGES];
  bit           valid_history  [MAX_EDGES];
  int           unheld_total   [MAX_EDGES];
  int           bound_edge     [MAX_FRAMES];
  logic [127:0] bound_data     [MAX_FRAMES];
  int           frame_total = 0;

  bit           locked = 0;
  int           lock_edge = 0;
  int           frame_phase = 0;
  int           held_count = 0;
  logic         hold_registered = 1'b0;
  logic         reset_released = 1'b0;
  logic [127:0] dac_before = '0;
  logic [3:0]   ready_before = '0;
  int           segment_first = 0;
  int           hold_first_edge [$];
  int           hold_quick      [$];
  bit           hold_masks      [16];
  bit           hold_phases     [8];

  // accepted layer samples
  logic [31:0]  accepted_sample [4][MAX_SAMPLES];
  int           accepted_edge   [4][MAX_SAMPLES];
  int           accepted_total  [4];

  // loopback samples taken
  int           taken_edge [MAX_TAKEN];
  logic [23:0]  taken_fb   [MAX_TAKEN];
  logic [127:0] taken_dac  [MAX_TAKEN];
  int           taken_total = 0;

  // analog loop model
  logic [127:0] loop_history [MAX_TAKEN];
  int           loop_count = 0;
  int           loop_chain = 0;
  int           loop_delay = 40;
  bit           loop_sweep = 0;
  localparam int FB_PHASE = 2;

  // interpolator sources
  bit           source_active [4];
  int           source_start  [4];
  int           source_lead   [4];
  int           source_jitter [4];
  int           source_next   [4];
  int           source_limit  [4];
  int           source_pause_index [4];
  int           source_pause_edges [4];
  int           source_salt = 1;
  bit           source_use_case = 0;

  // transmit hold plan
  int           plan_earliest [$];
  int           plan_phase    [$];
  int           plan_length   [$];
  int           plan_remaining = 0;
  bit           hold_manual = 0;

  // transmission: 0 off, 1 on, 2 changing
  int           transmit_known = 0;

  function automatic int available_edge(int layer, int index);
    int position;
    int jitter;
    if (index < source_lead[layer]) position = 2 * index;
    else position = 2 * source_lead[layer] + 4 * (index - source_lead[layer]);
    jitter = (source_jitter[layer] > 0) ? int'(mix(layer + 77, index) % (source_jitter[layer] + 1)) : 0;
    if (index >= source_pause_index[layer]) position += source_pause_edges[layer];
    return source_start[layer] + position + jitter;
  endfunction

  logic [127:0] case_layers [0:8191];
  int           case_frames = 0;

  // A square wave of period four in I, and a quarter period later in Q, on every layer. Pattern 2 leaves out every
  // seventh sample, so that the increments do not repeat every frame.
  int source_pattern = 0;

  function automatic logic [31:0] pattern_sample(int index);
    logic [15:0] high;
    logic [15:0] low;
    high = 16'sd30000;
    low = -16'sd30000;
    if (source_pattern == 2 && index % 7 == 6) return '0;
    return {(index % 4 == 1 || index % 4 == 2) ? low : high, (index % 4 < 2) ? high : low};
  endfunction

  function automatic logic [31:0] source_sample(int layer, int index);
    logic [31:0] h;
    int real_part;
    int imag_part;
    if (source_pattern != 0) return pattern_sample(index);
    if (source_use_case && index < case_frames) return case_layers[index][32*layer +: 32];
    h = mix(source_salt * 8 + layer, index);
    real_part = int'(h[15:0] % 60001) - 30000;
    imag_part = int'(h[31:16] % 60001) - 30000;
    return {16'(imag_part), 16'(real_part)};
  endfunction

  function automatic logic [23:0] loop_value(int index);
    logic [31:0] sample;
    logic [11:0] fb_i;
    logic [11:0] fb_q;
    if (loop_sweep) begin
      fb_i = 12'((index * 37 + 2035) % 4096);
      fb_q = 12'(4095 - (index * 53) % 4096);
      return {fb_q, fb_i};
    end
    if (index < loop_delay) return '0;
    sample = loop_history[index - loop_delay][32*loop_chain +: 32];
    fb_i = 12'($signed(sample[15:0]) >>> 4);
    fb_q = 12'($signed(sample[31:16]) >>> 4);
    return {fb_q, fb_i};
  endfunction

  always @(negedge clk) begin
    int  e;
    bit  held;
    bit  boundary;
    bit  hold_now;
    bit  released_before;
    logic [3:0] valid_now;

    e = edge_count;
    hold_now = tx_hold;
    valid_now = layer_valid;

    // held edge model
    held = hold_registered || (locked && (held_count % 4) != 0);
    if (!rst_n) held = 1'b0;
    held_edge[e] = held;
    hold_pin_edge[e] = held && hold_registered;
    unheld_total[e] = ((e > 0) ? unheld_total[e-1] : 0) + (held ? 0 : 1);
    valid_history[e] = (dac_valid === 1'b1);

    if (!rst_n) locked = 0;
    if (rst_n && !reset_released) seen_note_reset(e);
    released_before = reset_released;
    reset_released = rst_n;

    // frame boundaries and converter output
    boundary = 0;
    if (locked) begin
      if (held) held_count++;
      else frame_phase = (frame_phase + 1) % 4;
      boundary = !held && frame_phase == 0;
      if (dac_valid !== boundary)
        fail($sformatf("edge %0d: dac_valid %b, expected %b (held %b)", e, dac_valid, boundary, held));
      if (!boundary && dac_data !== dac_before)
        fail($sformatf("edge %0d: dac_data moved outside a frame boundary", e));
      if (boundary && ((e - lock_edge) % 4) != 0)
        fail($sformatf("edge %0d: frame boundary off the ungated phase", e));
    end else if (rst_n && released_before && dac_valid === 1'b1) begin
      // A short pin pulse can rise before the internal reset clears the outputs, so a boundary seen at the
      // first falling edge after the release is not taken.
      locked = 1;
      lock_edge = e;
      frame_phase = 0;
      held_count = 0;
      boundary = 1;
      segment_first = frame_total;
    end
    if (boundary && frame_total < MAX_FRAMES) begin
      bound_edge[frame_total] = e;
      bound_data[frame_total] = dac_data;
      frame_total++;
    end
    track_clips(held, boundary);

    // hold entries
    if (locked && hold_now && !hold_registered && held_count % 4 == 0) begin
      hold_first_edge.push_back(e);
      hold_quick.push_back(frame_phase == 3);
      hold_masks[layer_valid] = 1;
      hold_phases[(e - lock_edge) % 8] = 1;
    end

    // layer transfers
    for (int l = 0; l < 4; l++) begin
      if (valid_now[l] && ready_before[l] === 1'b1) begin
        if (locked && held) fail($sformatf("edge %0d: layer %0d transfer into a held edge", e, l));
        if (accepted_total[l] < MAX_SAMPLES) begin
          accepted_sample[l][accepted_total[l]] = layer_data[32*l +: 32];
          accepted_edge[l][accepted_total[l]] = e;
          accepted_total[l]++;
        end
        source_next[l]++;
      end
      if (locked && transmit_known == 0 && layer_ready[l] === 1'b1)
        fail($sformatf("edge %0d: layer_ready %0d high with transmission disabled", e, l));
    end

    // loopback and loop model
    if (locked && fb_valid) begin
      if (!held && taken_total < MAX_TAKEN) begin
        taken_edge[taken_total] = e;
        taken_fb[taken_total] = fb_data;
        taken_dac[taken_total] = dac_before;
        taken_total++;
      end
      if (loop_count < MAX_TAKEN) begin
        loop_history[loop_count] = dac_before;
        loop_count++;
      end
    end

    hold_registered = rst_n ? hold_now : 1'b0;
    dac_before = dac_data;
    ready_before = layer_ready;

    // next edge: loopback
    if (locked && ((e + 1 - lock_edge) % 4) == FB_PHASE) begin
      fb_valid <= 1'b1;
      fb_data <= loop_value(loop_count);
    end else begin
      fb_valid <= 1'b0;
    end

    // next edge: transmit hold
    if (plan_remaining > 0) begin
      plan_remaining--;
    end else if (plan_earliest.size() > 0 && locked && e + 1 >= plan_earliest[0] && !hold_now
                 && (held_count % 4) == 0
                 && (plan_phase[0] < 0 || ((e + 1 - lock_edge) % 8) == plan_phase[0])) begin
      plan_remaining = plan_length[0];
      void'(plan_earliest.pop_front());
      void'(plan_phase.pop_front());
      void'(plan_length.pop_front());
    end
    tx_hold <= hold_manual || plan_remaining > 0;

    // next edge: layers
    for (int l = 0; l < 4; l++) begin
      if (source_active[l] && source_next[l] < source_limit[l]
          && e + 1 >= available_edge(l, source_next[l])) begin
        layer_valid[l] <= 1'b1;
        layer_data[32*l +: 32] <= source_sample(l, source_next[l]);
      end else begin
        layer_valid[l] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AHB master
  // ---------------------------------------------------------------------------

  event ahb_address_phase;
  int ahb_start_edge = 0;
  int ahb_start_frame = 0;
  int ahb_end_edge = 0;
  int ahb_end_frame = 0;
  int ahb_waits = 0;
  bit ahb_cut = 0;
  int ahb_limit = 2000;
  realtime ahb_start_offset = 0.0;
  int ahb_idle_hclk = 0;
  int ahb_end_hclk = 0;

  logic [15:0] request_address;
  bit          request_write;
  logic [31:0] request_wdata;
  logic [2:0]  request_size;
  logic [1:0]  request_trans;
  logic [31:0] result_rdata;
  bit          result_error;
  bit          request_pending = 0;

  // One process drives the bus, so that the simulator builds its body once and not at every call.
  always begin
    int  cycles;
    bit  error_seen;
    bit  finished;
    wait (request_pending);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = request_trans;
    ahb_haddr = request_address;
    ahb_hwrite = request_write;
    ahb_hsize = request_size;
    @(posedge hclk);
    -> ahb_address_phase;
    ahb_start_edge = edge_count;
    ahb_start_offset = $realtime - clk_rise_time;
    ahb_idle_hclk = hclk_count - ahb_end_hclk;
    ahb_start_frame = frame_total;
    ahb_cut = !hresetn;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = request_wdata;
    cycles = 0;
    error_seen = 0;
    finished = 0;
    result_rdata = '0;
    result_error = 0;
    while (!finished && ahb_hreadyout !== 1'b1) begin
      if (ahb_hresp === 1'b1) error_seen = 1;
      else if (error_seen) fail("ERROR response lost hresp before its second cycle");
      @(negedge hclk);
      cycles++;
      if (!hresetn) begin
        ahb_cut = 1;
        finished = 1;
      end else if (cycles > ahb_limit) begin
        fail($sformatf("AHB access to 0x%04h hangs", request_address));
        ahb_cut = 1;
        finished = 1;
      end
    end
    if (!hresetn) ahb_cut = 1;
    ahb_waits = cycles;
    ahb_end_edge = edge_count;
    ahb_end_hclk = hclk_count;
    ahb_end_frame = frame_total;
    if (!ahb_cut) begin
      result_rdata = ahb_hrdata;
      result_error = (ahb_hresp === 1'b1);
      if (result_error && !error_seen) fail($sformatf("one-cycle ERROR response at 0x%04h", request_address));
      if (!result_error && error_seen) fail($sformatf("ERROR turned into OKAY at 0x%04h", request_address));
      @(posedge hclk);
    end
    request_pending = 0;
  end

  task automatic ahb_transfer(input logic [15:0] address, input bit write, input logic [31:0] wdata,
                              input logic [2:0] size, input logic [1:0] trans,
                              output logic [31:0] rdata, output bit error);
    request_address = address;
    request_write = write;
    request_wdata = wdata;
    request_size = size;
    request_trans = trans;
    request_pending = 1;
    wait (!request_pending);
    rdata = result_rdata;
    error = result_error;
    if (address == REG_STATUS && size == 3'd2 && trans == TRANS_NONSEQ && !ahb_cut && !error)
      seen_note(write, wdata, rdata);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] reply;
    bit error;
    ahb_transfer(address, 1, data, 3'd2, TRANS_NONSEQ, reply, error);
    if (error) fail($sformatf("write 0x%04h answered ERROR", address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(address, 0, '0, 3'd2, TRANS_NONSEQ, data, error);
    if (error) fail($sformatf("read 0x%04h answered ERROR", address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s: read 0x%04h gave %h, expected %h", what, address, data, expected));
  endtask

  // ERROR response expected
  task automatic expect_error(input logic [15:0] address, input bit write, input logic [2:0] size,
                              input bit crossing, input string what);
    logic [31:0] data;
    bit error;
    ahb_transfer(address, write, 32'h5A5A_5A5A, size, TRANS_NONSEQ, data, error);
    if (!error) fail($sformatf("%s: 0x%04h answered OKAY, expected ERROR", what, address));
    else if (!crossing && ahb_waits != 1)
      fail($sformatf("%s: ERROR without crossing took %0d wait cycles", what, ahb_waits));
  endtask

  // zero-wait OKAY expected
  task automatic expect_zero_wait(input bit select, input logic [1:0] trans);
    @(negedge hclk);
    ahb_hsel = select;
    ahb_htrans = trans;
    ahb_haddr = REG_CTRL;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("transfer %b with hsel %b did not get a zero-wait OKAY", trans, select));
    @(posedge hclk);
  endtask

  logic [31:0] status_value;

  task automatic read_status();
    reg_read(REG_STATUS, status_value);
  endtask

  task automatic wait_status(input int bit_index, input int limit, input string what);
    int polls;
    polls = 0;
    read_status();
    while (!status_value[bit_index] && polls < limit) begin
      repeat (8) @(negedge clk);
      read_status();
      polls++;
    end
    if (!status_value[bit_index]) fail($sformatf("%s never set", what));
  endtask

  // sequencer busy, both starts refused
  task automatic expect_sequencer_busy(input string what);
    logic [31:0] reply;
    bit error;
    read_status();
    if (!status_value[STATUS_CAPTURE_BUSY] || status_value[STATUS_CAPTURE_DONE])
      fail($sformatf("STATUS reads %h while %s", status_value, what));
    ahb_transfer(REG_CAL_CMD, 1, 32'h1, 3'd2, TRANS_NONSEQ, reply, error);
    if (!error) fail($sformatf("capture start while %s answered OKAY", what));
    ahb_transfer(REG_CAL_CMD, 1, 32'h2, 3'd2, TRANS_NONSEQ, reply, error);
    if (!error) fail($sformatf("pass start while %s answered OKAY", what));
    read_status();
    if (!status_value[STATUS_CAPTURE_BUSY] || status_value[STATUS_PASS_BUSY] || status_value[STATUS_CMD_PENDING])
      fail($sformatf("STATUS reads %h after the refused starts while %s", status_value, what));
  endtask

  // ---------------------------------------------------------------------------
  // Tables and cases
  // ---------------------------------------------------------------------------

  logic [79:0]  matrix_table [256];
  logic [31:0]  cal_table    [256];
  logic [31:0]  case_setup   [0:5];
  logic [127:0] case_matrix  [0:255];
  logic [31:0]  case_cal     [0:255];
  logic [127:0] case_expected [0:8191];
  int           case_lines = 0;
  int           lags = 32;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 6; i++) case_setup[i] = 'x;
    $readmemh({folder, "setup.hex"}, case_setup);
    $readmemh({folder, "matrix.hex"}, case_matrix);
    $readmemh({folder, "cal.hex"}, case_cal);
    if ($isunknown(case_setup[2]) || $isunknown(case_setup[4])) begin
      fail($sformatf("case %s is missing", name));
      case_frames = 0;
      case_lines = 0;
      return;
    end
    case_frames = int'(case_setup[2]);
    case_lines = int'(case_setup[4]);
    $readmemh({folder, "layers.hex"}, case_layers, 0, case_frames - 1);
    $readmemh({folder, "expected.hex"}, case_expected, 0, case_lines - 1);
  endtask

  task automatic write_matrix_entry(input int entry, input logic [79:0] weights);
    reg_write(REG_MATRIX + 16'(16 * entry), weights[31:0]);
    reg_write(REG_MATRIX + 16'(16 * entry + 4), weights[63:32]);
    reg_write(REG_MATRIX + 16'(16 * entry + 8), {16'h0, weights[79:64]});
    matrix_table[entry] = weights;
  endtask

  task automatic write_cal_entry(input int entry, input int delay, input int fraction);
    logic [31:0] value;
    value = {14'h0, 10'(fraction), 8'(delay)};
    reg_write(REG_CAL + 16'(4 * entry), value);
    cal_table[entry] = value;
  endtask

  task automatic read_lags();
    logic [31:0] info;
    reg_read(REG_INFO, info);
    lags = int'(info[7:0]);
    if (info[15:8] != 8'(REVISION) || info[31:16] != 0) fail($sformatf("INFO reads %h", info));
    if (lags < 8 || lags > 40 || lags % 2 != 0) begin
      fail($sformatf("INFO gives LAGS = %0d", lags));
      lags = 32;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Frame model: sessions, events and read side
  // ---------------------------------------------------------------------------

  int session_total = 0;
  int session_enable  [16];
  int session_disable [16];
  int session_level   [16];
  int session_base    [16][4];

  int event_total = 0;
  int event_kind   [MAX_EVENTS];
  int event_low    [MAX_EVENTS];
  int event_high   [MAX_EVENTS];
  int event_slot   [MAX_EVENTS];
  int event_frame  [MAX_EVENTS];
  int event_frame2 [MAX_EVENTS];
  bit event_done   [MAX_EVENTS];

  logic [319:0] matrix_snapshot [MAX_EVENTS];
  int           state_delay     [MAX_EVENTS][4];
  int           state_fraction  [MAX_EVENTS][4];

  int probe_total = 0;
  int probe_on    [8];
  int probe_off   [8];
  int probe_chain [8];
  int probe_freq0 [8];
  int probe_freq1 [8];

  int ta_total = 0;
  int ta_step    [32];
  int ta_write   [32];
  bit ta_active  [32];
  int ta_applied [32];
  bit ta_clamped [32];

  int mask_low  [$];
  int mask_high [$];

  int read_pointer [MAX_FRAMES];
  int read_session [MAX_FRAMES];
  int count_base   [MAX_FRAMES];
  int pointer_after[MAX_FRAMES];
  int step_taken[MAX_FRAMES];
  bit underrun_at  [MAX_FRAMES];
  int matrix_at    [MAX_FRAMES];
  int delay_at     [MAX_FRAMES][4];
  int fraction_at  [MAX_FRAMES][4];
  int align        [4];

  int status_read_frame [$];
  int status_read_value [$];
  int status_clear_frame [$];

  function automatic int clamp_low(int value);
    return (value < segment_first) ? segment_first : value;
  endfunction

  function automatic int add_event(int kind, int low, int high, int slot);
    int index;
    index = event_total;
    event_kind[index] = kind;
    event_low[index] = clamp_low(low);
    event_high[index] = (high < event_low[index]) ? event_low[index] : high;
    event_slot[index] = slot;
    event_done[index] = 0;
    event_tail[index] = 0;
    event_total++;
    return index;
  endfunction

  // read side per session
  function automatic void compute_reads();
    int pairs [4];
    int fill  [4];
    int taken [4];
    int unread;
    int state;
    int pointer;
    int boundary_edge;
    int least;
    bit ready;
    int history;
    int step;
    int pending;
    for (int k = segment_first; k < frame_total; k++) begin
      read_pointer[k] = -1;
      read_session[k] = -1;
      count_base[k] = -1;
      pointer_after[k] = 0;
      step_taken[k] = 0;
      underrun_at[k] = 0;
    end
    for (int t = 0; t < ta_total; t++) begin
      ta_applied[t] = -1;
      ta_clamped[t] = 0;
    end
    for (int s = 0; s < session_total; s++) begin
      if (session_enable[s] < segment_first) continue;
      state = 0;
      pointer = 0;
      for (int l = 0; l < 4; l++) begin
        pairs[l] = 0;
        taken[l] = 0;
      end
      for (int k = session_enable[s]; k < frame_total && k < session_disable[s]; k++) begin
        boundary_edge = bound_edge[k];
        count_base[k] = session_enable[s];
        read_session[k] = s;
        least = FAR;
        ready = 1;
        unread = 0;
        for (int l = 0; l < 4; l++) begin
          while (session_base[s][l] + 2 * pairs[l] + 1 < accepted_total[l]
                 && accepted_edge[l][session_base[s][l] + 2 * pairs[l] + 1] < boundary_edge
                 && unheld_total[boundary_edge]
                    - unheld_total[accepted_edge[l][session_base[s][l] + 2 * pairs[l] + 1]] >= 3)
            pairs[l]++;
          while (session_base[s][l] + taken[l] < accepted_total[l]
                 && accepted_edge[l][session_base[s][l] + taken[l]] < boundary_edge
                 && unheld_total[boundary_edge]
                    - unheld_total[accepted_edge[l][session_base[s][l] + taken[l]]] >= 2)
            taken[l]++;
          fill[l] = 2 * pairs[l] - pointer;
          if (fill[l] < least) least = fill[l];
          if (fill[l] < session_level[s]) ready = 0;
          if (taken[l] - pointer > unread) unread = taken[l] - pointer;
        end
        if (state == 0) begin
          if (ready) begin
            state = 1;
            read_pointer[k] = pointer;
            pointer++;
          end
        end else if (least <= 0) begin
          underrun_at[k] = 1;
          state = 0;
        end else begin
          read_pointer[k] = pointer;
          pending = -1;
          for (int t = 0; t < ta_total; t++)
            if (ta_active[t] && ta_applied[t] < 0 && ta_write[t] <= k && pending < 0) pending = t;
          if (pending >= 0) begin
            history = (pointer + 1 < 64) ? pointer + 1 : 64;
            if (512 - unread < history) history = 512 - unread;
            step = ta_step[pending];
            if (step < -history) step = -history;
            if (step > least - 1) step = least - 1;
            ta_applied[pending] = k;
            ta_clamped[pending] = (step != ta_step[pending]);
            step_taken[k] = step;
            pointer = pointer + 1 + step;
          end else begin
            pointer++;
          end
        end
        pointer_after[k] = pointer;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Frame model: data path
  // ---------------------------------------------------------------------------

  bit model_probe = 1;

  function automatic logic [31:0] layer_value(int k, int layer);
    int s;
    s = read_session[k];
    return accepted_sample[layer][session_base[s][layer] + read_pointer[k]];
  endfunction

  function automatic logic [31:0] precoded(int k, int chain);
    logic [127:0] layers;
    if (k < segment_first || k >= frame_total) return '0;
    if (model_probe)
      for (int i = 0; i < probe_total; i++)
        if (probe_chain[i] == chain && k >= probe_on[i] && k < probe_off[i])
          return probe_sample(longint'(k - probe_on[i]), longint'(probe_freq0[i]), longint'(probe_freq1[i]));
    if (read_pointer[k] < 0 || matrix_at[k] < 0) return '0;
    for (int l = 0; l < 4; l++) layers[32*l +: 32] = layer_value(k, l);
    return precode(layers, matrix_snapshot[matrix_at[k]], chain);
  endfunction

  int chain_count = 4;
  int window_size = 4;

  // Loop bounds are variables so that the simulator does not unroll the model calls.
  function automatic logic [31:0] delayed(int k, int chain);
    int delay;
    int source;
    if (k < segment_first || k >= frame_total) return '0;
    delay = delay_at[k][chain];
    if (count_base[k] < 0) source = (delay == 0) ? k : -1;
    else if (k - count_base[k] < delay) source = -1;
    else source = k - delay;
    if (source < 0) return '0;
    return precoded(source, chain);
  endfunction

  function automatic logic [31:0] model_output(int k, int chain);
    logic [31:0] window [4];
    if (k < segment_first) return '0;
    for (int i = 0; i < window_size; i++) window[i] = delayed(k + 1 - i, chain);
    return farrow(fraction_at[k][chain], window[0], window[1], window[2], window[3]);
  endfunction

  function automatic bit masked(int j);
    for (int i = 0; i < mask_low.size(); i++)
      if (j >= mask_low[i] && j <= mask_high[i]) return 1;
    return 0;
  endfunction

  // first differing output frame
  function automatic int first_mismatch(int from, int to);
    int start;
    start = (from < segment_first) ? segment_first : from;
    for (int j = start; j <= to && j < frame_total; j++) begin
      if (masked(j)) continue;
      for (int a = 0; a < chain_count; a++)
        if (bound_data[j][32*a +: 32] !== model_output(j - align[a], a)) return j;
    end
    return -1;
  endfunction

  bit event_tail [MAX_EVENTS];

  // event frames into the timeline
  function automatic void apply_event(int index, int frame, int frame2);
    int slot;
    int low;
    int high;
    int last;
    int old_matrix;
    int old_delay [4];
    int old_fraction [4];
    slot = event_slot[index];
    low = event_low[index];
    last = (frame_total + 4 < MAX_FRAMES) ? frame_total + 4 : MAX_FRAMES;
    high = event_tail[index] ? event_high[index] : last - 1;
    event_frame[index] = frame;
    event_frame2[index] = frame2;
    case (event_kind[index])
      EVENT_MATRIX: begin
        old_matrix = (low > segment_first) ? matrix_at[low - 1] : -1;
        for (int k = low; k <= high && k < last; k++) matrix_at[k] = (k >= frame) ? index : old_matrix;
      end
      EVENT_STATE: begin
        for (int a = 0; a < 4; a++) begin
          old_delay[a] = (low > segment_first) ? delay_at[low - 1][a] : 0;
          old_fraction[a] = (low > segment_first) ? fraction_at[low - 1][a] : 0;
        end
        for (int k = low; k <= high && k < last; k++)
          for (int a = 0; a < 4; a++) begin
            delay_at[k][a] = (k >= frame) ? state_delay[index][a] : old_delay[a];
            fraction_at[k][a] = (k >= frame2) ? state_fraction[index][a] : old_fraction[a];
          end
      end
      EVENT_PROBE_ON: probe_on[slot] = frame;
      EVENT_PROBE_OFF: probe_off[slot] = frame;
      EVENT_TA: begin
        ta_write[slot] = frame;
        ta_active[slot] = 1;
        compute_reads();
      end
      default: ;
    endcase
    event_tail[index] = 1;
  endfunction

  // per-chain output alignment
  function automatic bit find_alignment(int from, int to);
    bit found;
    int nonzero;
    bit ok;
    found = 1;
    for (int a = 0; a < chain_count; a++) begin
      align[a] = -1;
      for (int c = 1; c <= MAX_ALIGN && align[a] < 0; c++) begin
        ok = 1;
        nonzero = 0;
        for (int j = from; j <= to && ok; j++) begin
          if (masked(j)) continue;
          if (bound_data[j][32*a +: 32] !== model_output(j - c, a)) ok = 0;
          else if (bound_data[j][32*a +: 32] != 0) nonzero++;
        end
        if (ok && nonzero >= 16) align[a] = c;
      end
      if (align[a] < 0) begin
        fail($sformatf("chain %0d: no output alignment in frames %0d to %0d matches the model", a, from, to));
        found = 0;
        align[a] = 6;
      end
    end
    return found;
  endfunction

  int least_align;
  int latest_align;

  // Each command is tried at every frame of its window, in the order written, and the first frame that
  // explains the output up to the next command is kept.
  task automatic resolve_events(input int data_start);
    int next_low;
    int from;
    int to;
    int best_prefix;
    int best_frame;
    int best_frame2;
    int probe_result;
    int first_fail;
    int near_low;
    int near_high;
    bit aligned;
    bit found;
    aligned = 0;
    for (int a = 0; a < 4; a++) align[a] = 6;
    least_align = 6;
    latest_align = 6;
    for (int i = 0; i < event_total; i++) begin
      if (event_done[i] || event_low[i] < segment_first) continue;
      if (!aligned && event_low[i] > data_start) begin
        void'(find_alignment(data_start + 4, (event_low[i] - 1 < data_start + 400) ? event_low[i] - 1 : data_start + 400));
        aligned = 1;
        least_align = align[0];
        latest_align = align[0];
        for (int a = 1; a < 4; a++) begin
          if (align[a] < least_align) least_align = align[a];
          if (align[a] > latest_align) latest_align = align[a];
        end
      end
      next_low = frame_total - 1;
      for (int n = i + 1; n < event_total; n++)
        if (!event_done[n] && event_low[n] >= segment_first) begin
          next_low = event_low[n] + least_align - 1;
          break;
        end
      from = event_low[i] + least_align - 2;
      to = next_low;
      found = 0;
      best_prefix = -1;
      best_frame = event_low[i];
      best_frame2 = event_low[i];
      // A state change shows at once, so the first frame that the old state fails to explain bounds both
      // of its frames and the search starts there.
      near_low = event_low[i] - 1;
      near_high = event_high[i];
      if (event_kind[i] == EVENT_STATE) begin
        apply_event(i, event_high[i] + 1, event_high[i] + 1);
        first_fail = first_mismatch(from, to);
        if (first_fail >= 0) begin
          near_low = first_fail - latest_align - 8;
          near_high = first_fail - least_align + 2;
          if (near_low + least_align - 2 > from) from = near_low + least_align - 2;
        end
      end
      for (int f = event_low[i]; f <= event_high[i] && !found; f++) begin
        if (event_kind[i] == EVENT_STATE) begin
          for (int f2 = event_low[i]; f2 <= event_high[i] && !found; f2++) begin
            if (((f - 1 < f2) ? f - 1 : f2) < near_low || ((f - 1 < f2) ? f - 1 : f2) > near_high) continue;
            apply_event(i, f, f2);
            probe_result = first_mismatch(from, to);
            if (probe_result < 0) found = 1;
            else if (probe_result > best_prefix) begin
              best_prefix = probe_result;
              best_frame = f;
              best_frame2 = f2;
            end
          end
        end else begin
          apply_event(i, f, f);
          probe_result = first_mismatch(from, to);
          if (probe_result < 0) found = 1;
          else if (probe_result > best_prefix) begin
            best_prefix = probe_result;
            best_frame = f;
            best_frame2 = f;
          end
        end
      end
      if (!found) begin
        fail($sformatf("event %0d (kind %0d): no frame in %0d to %0d explains the output, best holds to frame %0d",
                       i, event_kind[i], event_low[i], event_high[i], best_prefix));
        apply_event(i, best_frame, best_frame2);
      end
      event_done[i] = 1;
    end
    if (!aligned) begin
      void'(find_alignment(data_start + 4, (frame_total - 1 < data_start + 400) ? frame_total - 1 : data_start + 400));
      least_align = align[0];
      latest_align = align[0];
      for (int a = 1; a < 4; a++) begin
        if (align[a] < least_align) least_align = align[a];
        if (align[a] > latest_align) latest_align = align[a];
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Segment check
  // ---------------------------------------------------------------------------

  int check_last_frame = 0;
  int data_first_frame = 0;

  function automatic int first_data_frame();
    for (int k = segment_first; k < frame_total; k++)
      if (read_pointer[k] >= 0) return k;
    return frame_total;
  endfunction

  task automatic check_segment_body(input string what);
    int mismatches;
    int shown;
    int j;
    logic [31:0] expected_value;
    int last;
    int occupancy;
    int seen_pointer;
    int frame;
    compute_reads();
    data_first_frame = first_data_frame();
    if (data_first_frame >= frame_total - 8) begin
      fail($sformatf("%s: no layer sample was read", what));
      return;
    end
    resolve_events(data_first_frame);
    last = frame_total - 1;
    check_last_frame = last;
    mismatches = 0;
    shown = 0;
    for (j = segment_first; j <= last; j++) begin
      if (masked(j)) continue;
      for (int a = 0; a < chain_count; a++) begin
        expected_value = model_output(j - align[a], a);
        if (bound_data[j][32*a +: 32] !== expected_value) begin
          mismatches++;
          if (shown < 8) begin
            shown++;
            fail($sformatf("%s: frame %0d chain %0d dac_data %h, expected %h", what, j, a,
                           bound_data[j][32*a +: 32], expected_value));
          end
        end
      end
    end
    if (mismatches > 0) fail($sformatf("%s: %0d chain samples differ from the model", what, mismatches));
    $display("check %s: frames %0d to %0d, alignment %0d %0d %0d %0d, %0d mismatches", what, segment_first, last,
             align[0], align[1], align[2], align[3], mismatches);
    for (int i = 0; i < event_total; i++)
      if (event_low[i] >= segment_first)
        $display("  event %0d kind %0d: window %0d to %0d, taken at %0d/%0d", i, event_kind[i], event_low[i],
                 event_high[i], event_frame[i], event_frame2[i]);
    for (int t = 0; t < ta_total; t++)
      if (ta_applied[t] >= segment_first)
        $display("  step %0d applied at frame %0d%s", ta_step[t], ta_applied[t], ta_clamped[t] ? ", clamped" : "");
    for (int k = segment_first; k < frame_total; k++)
      if (underrun_at[k]) $display("  underrun at frame %0d", k);

    // buffer occupancy
    for (int l = 0; l < 4; l++) begin
      frame = segment_first;
      for (int s = 0; s < session_total; s++) begin
        if (session_enable[s] < segment_first) continue;
        for (int i = session_base[s][l]; i < accepted_total[l]; i++) begin
          if (s + 1 < session_total && i >= session_base[s + 1][l]) break;
          if (session_disable[s] < frame_total && accepted_edge[l][i] >= bound_edge[session_disable[s]]) break;
          while (frame + 1 < frame_total && bound_edge[frame + 1] < accepted_edge[l][i]) frame++;
          // A step enters the ready count three unheld edges after its boundary.
          seen_pointer = pointer_after[frame];
          if (accepted_edge[l][i] <= bound_edge[frame] + 3) seen_pointer = seen_pointer - step_taken[frame];
          occupancy = (i - session_base[s][l] + 1) - ((read_session[frame] == s) ? seen_pointer : 0);
          if (occupancy > 444) begin
            fail($sformatf("layer %0d holds %0d samples not yet read", l, occupancy));
            break;
          end
        end
      end
    end

    // sticky flags against the model
    for (int r = 0; r < status_read_frame.size(); r++) begin
      bit expected_underrun;
      bit expected_clamp;
      bit unsure;
      int since;
      if (status_read_frame[r] < segment_first) continue;
      since = segment_first;
      for (int c = 0; c < status_clear_frame.size(); c++)
        if (status_clear_frame[c] <= status_read_frame[r] && status_clear_frame[c] > since) since = status_clear_frame[c];
      expected_underrun = 0;
      expected_clamp = 0;
      unsure = 0;
      for (int k = since; k <= status_read_frame[r] && k < frame_total; k++)
        if (underrun_at[k]) begin
          expected_underrun = 1;
          if (k > status_read_frame[r] - 4 || k < since + 4) unsure = 1;
        end
      for (int t = 0; t < ta_total; t++)
        if (ta_clamped[t] && ta_applied[t] >= since && ta_applied[t] <= status_read_frame[r]) begin
          expected_clamp = 1;
          if (ta_applied[t] > status_read_frame[r] - 4 || ta_applied[t] < since + 4) unsure = 1;
        end
      if (!unsure && status_read_value[r][STATUS_UNDERRUN] != expected_underrun)
        fail($sformatf("STATUS.UNDERRUN %b at frame %0d, model %b", status_read_value[r][STATUS_UNDERRUN],
                       status_read_frame[r], expected_underrun));
      if (!unsure && status_read_value[r][STATUS_TA_CLAMPED] != expected_clamp)
        fail($sformatf("STATUS.TA_CLAMPED %b at frame %0d, model %b", status_read_value[r][STATUS_TA_CLAMPED],
                       status_read_frame[r], expected_clamp));
    end
  endtask

  task automatic record_status();
    read_status();
    status_read_frame.push_back(ahb_end_frame);
    status_read_value.push_back(int'(status_value));
  endtask

  task automatic clear_status(input logic [31:0] bits);
    reg_write(REG_STATUS, bits);
    status_clear_frame.push_back(ahb_end_frame);
  endtask

  // ---------------------------------------------------------------------------
  // Configuration helpers
  // ---------------------------------------------------------------------------

  task automatic select_matrix(input int index, input int limit_frames);
    int start;
    int ev;
    start = frame_total;
    reg_write(REG_MATRIX_SEL, 32'(index));
    ev = add_event(EVENT_MATRIX, start - 12, ahb_end_frame + limit_frames + 6, 0);
    for (int l = 0; l < 4; l++) matrix_snapshot[ev][80*l +: 80] = matrix_table[4 * index + l];
  endtask

  task automatic select_state(input int index, input int limit_frames);
    int start;
    int ev;
    start = frame_total;
    reg_write(REG_STATE_SEL, 32'(index));
    ev = add_event(EVENT_STATE, start - 12, ahb_end_frame + limit_frames + 8, 0);
    for (int a = 0; a < 4; a++) begin
      state_delay[ev][a] = int'(cal_table[4 * index + a][7:0]);
      state_fraction[ev][a] = int'(cal_table[4 * index + a][17:8]);
    end
  endtask

  task automatic wait_active(input int matrix, input int state);
    logic [31:0] active;
    int polls;
    polls = 0;
    reg_read(REG_ACTIVE, active);
    while (active !== {18'h0, 6'(state), 2'b00, 6'(matrix)} && polls < 200) begin
      repeat (16) @(negedge clk);
      reg_read(REG_ACTIVE, active);
      polls++;
    end
    if (active !== {18'h0, 6'(state), 2'b00, 6'(matrix)})
      fail($sformatf("ACTIVE reads %h, expected matrix %0d state %0d", active, matrix, state));
  endtask

  task automatic start_sources(input int limit, input int lead, input int jitter, input bit lockstep);
    for (int l = 0; l < 4; l++) begin
      source_next[l] = 0;
      source_limit[l] = limit;
      source_lead[l] = lead;
      source_jitter[l] = lockstep ? 0 : jitter;
      source_start[l] = edge_count + 12 + (lockstep ? 0 : l);
      source_pause_index[l] = FAR;
      source_pause_edges[l] = 0;
      source_active[l] = 1;
    end
  endtask

  task automatic enable_transmit(input int level);
    int s;
    s = session_total;
    session_total++;
    for (int l = 0; l < 4; l++) source_active[l] = 0;
    @(negedge clk);
    for (int l = 0; l < 4; l++) session_base[s][l] = accepted_total[l];
    session_enable[s] = frame_total;
    session_disable[s] = FAR;
    session_level[s] = level;
    transmit_known = 2;
    reg_write(REG_CTRL, 32'h1);
    transmit_known = 1;
  endtask

  task automatic disable_transmit();
    int low;
    low = frame_total;
    transmit_known = 2;
    reg_write(REG_CTRL, 32'h0);
    for (int l = 0; l < 4; l++) source_active[l] = 0;
    session_disable[session_total - 1] = low;
    mask_low.push_back(low - 2);
    mask_high.push_back(ahb_end_frame + 40);
    repeat (24) @(negedge clk);
    transmit_known = 0;
  endtask

  task automatic wait_frames(input int count);
    int target;
    int guard;
    target = frame_total + count;
    guard = 0;
    while (frame_total < target && guard < 64 * count + 4000) begin
      @(negedge clk);
      guard++;
    end
    if (frame_total < target) fail("frames stopped");
  endtask

  task automatic plan_holds(input int first_edge, input int spacing, input int count, input int phase_step,
                            input int lengths[]);
    for (int i = 0; i < count; i++) begin
      plan_earliest.push_back(first_edge + i * spacing);
      plan_phase.push_back((phase_step < 0) ? -1 : (i * phase_step) % 8);
      plan_length.push_back(lengths[i % lengths.size()]);
    end
  endtask

  task automatic hold_for(input int edges);
    @(negedge clk);
    hold_manual = 1;
    repeat (edges) @(negedge clk);
    hold_manual = 0;
  endtask

  task automatic reset_both();
    monitor_on = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (12) @(negedge hclk);
    #0.21;
    hresetn = 1'b1;
    #0.37;
    rst_n = 1'b1;
    repeat (6) @(negedge hclk);
    monitor_on = 1;
  endtask

  // Cases that follow a run's own sequence start as the run did, with the sources stopped and both domains reset,
  // so that no traffic, hold or captured accumulator part is left over.
  task automatic reset_between();
    for (int l = 0; l < 4; l++) source_active[l] = 0;
    plan_earliest.delete();
    plan_phase.delete();
    plan_length.delete();
    hold_manual = 0;
    transmit_known = 0;
    reset_both();
  endtask

  // matrix, state and start level
  task automatic configure(input int matrix, input int state, input int level);
    reg_write(REG_START_LEVEL, 32'(level));
    select_matrix(matrix, 16);
    select_state(state, 64);
    wait_active(matrix, state);
  endtask

  task automatic load_case_tables();
    int matrix;
    int state;
    matrix = int'(case_setup[0]);
    state = int'(case_setup[1]);
    for (int l = 0; l < 4; l++) write_matrix_entry(4 * matrix + l, case_matrix[4 * matrix + l][79:0]);
    for (int a = 0; a < 4; a++)
      write_cal_entry(4 * state + a, int'(case_cal[4 * state + a][7:0]), int'(case_cal[4 * state + a][17:8]));
  endtask

  // ---------------------------------------------------------------------------
  // Capture and correlator
  // ---------------------------------------------------------------------------

  logic [31:0] capture_words [512];
  longint      correlation_real [1024];
  longint      correlation_imag [1024];
  longint      accumulator_real [64];
  longint      accumulator_imag [64];
  int          capture_offset = -1;

  task automatic read_capture();
    for (int n = 0; n < 512; n++) reg_read(REG_CAPTURE + 16'(4 * n), capture_words[n]);
  endtask

  // capture offset in taken samples
  function automatic int find_capture(int chain, int earliest);
    bit ok;
    for (int s = 0; s + 512 <= taken_total; s++) begin
      if (taken_edge[s] < earliest) continue;
      ok = 1;
      for (int n = 0; n < 512 && ok; n++)
        if (capture_pair(taken_fb[s + n], taken_dac[s + n][32*chain +: 32]) !== capture_words[n]) ok = 0;
      if (ok) return s;
    end
    return -1;
  endfunction

  function automatic void compute_correlation();
    longint sum_real;
    longint sum_imag;
    longint fb_i;
    longint fb_q;
    longint tx_i;
    longint tx_q;
    for (int lag = 0; lag < 1024; lag++) begin
      sum_real = 0;
      sum_imag = 0;
      for (int n = lag; n < 512; n++) begin
        fb_i = longint'($signed(capture_words[n][31:24]));
        fb_q = longint'($signed(capture_words[n][23:16]));
        tx_i = longint'($signed(capture_words[n - lag][15:8]));
        tx_q = longint'($signed(capture_words[n - lag][7:0]));
        sum_real += fb_i * tx_i + fb_q * tx_q;
        sum_imag += fb_q * tx_i - fb_i * tx_q;
      end
      correlation_real[lag] = sum_real;
      correlation_imag[lag] = sum_imag;
    end
  endfunction

  function automatic longint sign40(logic [39:0] value);
    return longint'($signed(value));
  endfunction

  task automatic read_accumulators();
    logic [31:0] low;
    logic [31:0] high;
    for (int j = 0; j < lags; j++) begin
      reg_read(REG_ACC + 16'(16 * j), low);
      reg_read(REG_ACC + 16'(16 * j + 4), high);
      if (high[31:8] !== {24{high[7]}}) fail($sformatf("ACC_RE_HI[%0d] reads %h, not sign-extended", j, high));
      accumulator_real[j] = sign40({high[7:0], low});
      reg_read(REG_ACC + 16'(16 * j + 8), low);
      reg_read(REG_ACC + 16'(16 * j + 12), high);
      if (high[31:8] !== {24{high[7]}}) fail($sformatf("ACC_IM_HI[%0d] reads %h, not sign-extended", j, high));
      accumulator_imag[j] = sign40({high[7:0], low});
    end
  endtask

  task automatic write_accumulator(input int j, input bit imaginary, input longint value);
    logic [39:0] bits;
    bits = 40'(value);
    reg_write(REG_ACC + 16'(16 * j + (imaginary ? 12 : 4)), {24'h0, bits[39:32]});
    reg_write(REG_ACC + 16'(16 * j + (imaginary ? 8 : 0)), bits[31:0]);
  endtask

  function automatic longint lag_value(int lag, bit imaginary);
    if (lag > 511) return 0;
    return imaginary ? correlation_imag[lag] : correlation_real[lag];
  endfunction

  // accumulators after a pass
  task automatic check_pass(input int base, input bit clear, input longint before_real[64],
                            input longint before_imag[64], input string what);
    longint expected_real;
    longint expected_imag;
    for (int j = 0; j < lags; j++) begin
      expected_real = clear ? lag_value(base + j, 0) : saturate(before_real[j] + lag_value(base + j, 0), 40);
      expected_imag = clear ? lag_value(base + j, 1) : saturate(before_imag[j] + lag_value(base + j, 1), 40);
      if (accumulator_real[j] != expected_real || accumulator_imag[j] != expected_imag)
        fail($sformatf("%s: lag unit %0d holds (%0d, %0d), expected (%0d, %0d)", what, j, accumulator_real[j],
                       accumulator_imag[j], expected_real, expected_imag));
    end
  endtask

  task automatic start_capture(input int chain, input int frequency0, input int frequency1, input int settle);
    int slot;
    int start;
    reg_write(REG_CAL_CHAIN, 32'(chain));
    reg_write(REG_PROBE_FREQ0, 32'(frequency0));
    reg_write(REG_PROBE_FREQ1, 32'(frequency1));
    reg_write(REG_CAL_SETTLE, 32'(settle));
    clear_status(32'h1C);
    slot = probe_total;
    probe_total++;
    probe_chain[slot] = chain;
    probe_freq0[slot] = frequency0;
    probe_freq1[slot] = frequency1;
    probe_on[slot] = FAR;
    probe_off[slot] = FAR;
    start = frame_total;
    reg_write(REG_CAL_CMD, 32'h1);
    void'(add_event(EVENT_PROBE_ON, start - 12, ahb_end_frame + 6, slot));
  endtask

  int capture_done_edge = 0;

  task automatic finish_capture(input int slot);
    int previous_frame;
    int polls;
    polls = 0;
    previous_frame = frame_total;
    read_status();
    while (!status_value[STATUS_CAPTURE_DONE] && polls < 3000) begin
      previous_frame = frame_total;
      repeat (8) @(negedge clk);
      read_status();
      polls++;
    end
    if (!status_value[STATUS_CAPTURE_DONE]) fail("STATUS.CAPTURE_DONE never set");
    capture_done_edge = edge_count;
    void'(add_event(EVENT_PROBE_OFF, previous_frame - 12, ahb_end_frame + 6, slot));
  endtask

  task automatic run_pass(input int base, input bit clear);
    reg_write(REG_PASS_CFG, {15'h0, clear, 7'h0, 9'(base)});
    clear_status(32'h8);
    reg_write(REG_CAL_CMD, 32'h2);
    wait_status(STATUS_PASS_DONE, 3000, "STATUS.PASS_DONE");
  endtask

  // capture against the port record
  task automatic check_capture(input int chain, input int earliest_edge, input string what);
    read_capture();
    capture_offset = find_capture(chain, earliest_edge);
    if (capture_offset < 0) fail($sformatf("%s: capture memory does not match the pairs seen at the ports", what));
    else $display("%s: pair 0 is loopback sample %0d at edge %0d, holds inside: %0d", what, capture_offset,
                  taken_edge[capture_offset], held_between(taken_edge[capture_offset], taken_edge[capture_offset + 511]));
    compute_correlation();
  endtask

  function automatic bit held_between(int from_edge, int to_edge);
    for (int e = from_edge; e <= to_edge; e++) if (held_edge[e]) return 1;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Figures
  // ---------------------------------------------------------------------------

  task automatic report_figures_body(input int from_frame, input int to_frame, input bit print);
    int interval;
    int longest;
    int latency;
    int slowest;
    int fastest;
    int leave_edge;
    int show;
    int response;
    int worst_response;
    int due;
    int units;
    int quick;
    longest = 0;
    for (int k = from_frame; k < to_frame; k++) begin
      interval = unheld_total[bound_edge[k + 1]] - unheld_total[bound_edge[k]];
      if (interval > longest) longest = interval;
    end
    slowest = -FAR;
    fastest = FAR;
    for (int a = 0; a < 4; a++) begin
      for (int k = from_frame; k < to_frame; k++) begin
        if (read_pointer[k] < 0) continue;
        show = k + delay_at[k][a] + align[a];
        if (show >= frame_total || delay_at[show - align[a]][a] != delay_at[k][a]) continue;
        leave_edge = bound_edge[k];
        units = 0;
        while (units < 3) begin
          leave_edge++;
          if (!held_edge[leave_edge]) units++;
        end
        latency = unheld_total[bound_edge[show]] - unheld_total[leave_edge] - 4 * delay_at[k][a];
        if (latency > slowest) slowest = latency;
        if (latency < fastest) fastest = latency;
      end
    end
    worst_response = 0;
    quick = 0;
    for (int i = 0; i < hold_first_edge.size(); i++) begin
      if (!hold_quick[i] || bound_edge[from_frame] > hold_first_edge[i]) continue;
      quick++;
      response = 0;
      due = hold_first_edge[i] + 1;
      while (response == 0 && due < edge_count - 1) begin
        if (!valid_history[due]) response = due - hold_first_edge[i];
        due += 4;
      end
      if (response > worst_response) worst_response = response;
    end
    if (print) begin
      $display("FIGURE sample_interval_cycles %0d", longest);
      $display("FIGURE latency_cycles %0d", slowest);
      $display("FIGURE latency_spread_cycles %0d", slowest - fastest);
      $display("FIGURE hold_response_cycles %0d", worst_response);
    end else begin
      $display("figures: interval %0d, latency %0d, spread %0d, hold response %0d", longest, slowest,
               slowest - fastest, worst_response);
    end
    if (longest > 4) fail($sformatf("sample interval %0d exceeds 4", longest));
    if (slowest > 32) fail($sformatf("latency %0d exceeds 32", slowest));
    if (slowest != fastest) fail($sformatf("chain latencies differ by %0d", slowest - fastest));
    if (quick > 0 && worst_response != 1) fail($sformatf("hold response %0d, expected 1", worst_response));
    if (print && quick == 0) fail("no hold was registered one edge before a frame boundary");
  endtask

  // ---------------------------------------------------------------------------
  // Checker process
  // ---------------------------------------------------------------------------

  int    check_request = 0;
  string check_what;
  int    check_slot;
  int    figure_from;
  int    figure_to;
  bit    figure_print;

  // One process runs the model, for the same reason as the bus process.
  always begin
    wait (check_request != 0);
    case (check_request)
      1: check_segment_body(check_what);
      2: compare_expected_body(check_what, check_slot);
      4: clip_check_body();
      default: report_figures_body(figure_from, figure_to, figure_print);
    endcase
    check_request = 0;
  end

  task automatic check_segment(input string what);
    check_what = what;
    check_request = 1;
    wait (check_request == 0);
  endtask

  task automatic compare_expected(input string what, input int probe_slot);
    check_what = what;
    check_slot = probe_slot;
    check_request = 2;
    wait (check_request == 0);
  endtask

  task automatic report_figures(input int from_frame, input int to_frame, input bit print);
    figure_from = from_frame;
    figure_to = to_frame;
    figure_print = print;
    check_request = 3;
    wait (check_request == 0);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  // common setup
  task automatic own_state(input int state, input int delay0, input int fraction0, input int delay1,
                           input int fraction1, input int delay2, input int fraction2, input int delay3,
                           input int fraction3);
    write_cal_entry(4 * state, delay0, fraction0);
    write_cal_entry(4 * state + 1, delay1, fraction1);
    write_cal_entry(4 * state + 2, delay2, fraction2);
    write_cal_entry(4 * state + 3, delay3, fraction3);
  endtask

  task automatic random_matrix(input int matrix, input int salt);
    logic [79:0] weights;
    for (int l = 0; l < 4; l++) begin
      weights = {mix(salt, 4 * l + 2)[15:0], mix(salt, 4 * l + 1), mix(salt, 4 * l)};
      for (int a = 0; a < 4; a++) begin
        if (weights[20*a +: 10] == 0) weights[20*a] = 1'b1;
      end
      write_matrix_entry(4 * matrix + l, weights);
    end
  endtask

  task automatic wait_lock();
    int guard;
    guard = 0;
    while (!locked && guard < 400) begin
      @(negedge clk);
      guard++;
    end
    if (!locked) fail("no frame boundary after reset");
  endtask

  task automatic ta_command(input int step);
    int start;
    int slot;
    start = frame_total;
    reg_write(REG_TA_STEP, 32'(step & 8'hFF));
    slot = ta_total;
    ta_total++;
    ta_step[slot] = step;
    ta_active[slot] = 0;
    ta_write[slot] = FAR;
    void'(add_event(EVENT_TA, start, ahb_end_frame + 1, slot));
  endtask

  task automatic wait_sources_done(input int limit_frames);
    int frames;
    bit done;
    frames = 0;
    done = 0;
    while (!done && frames < limit_frames) begin
      wait_frames(1);
      frames++;
      done = 1;
      for (int l = 0; l < 4; l++)
        if (source_next[l] < source_limit[l]) done = 0;
    end
    if (!done) fail("interpolators did not deliver all their samples");
  endtask

  task automatic wait_step_taken();
    int polls;
    polls = 0;
    read_status();
    while (status_value[STATUS_TA_PENDING] && polls < 40) begin
      read_status();
      polls++;
    end
    if (status_value[STATUS_TA_PENDING]) fail("TA_PENDING never cleared");
  endtask

  // case vectors
  task automatic compare_expected_body(input string what, input int probe_slot);
    int line;
    int delay;
    int mismatches;
    int compared;
    int j;
    int reach_low;
    int reach_high;
    logic [31:0] model_value;
    mismatches = 0;
    compared = 0;
    for (int i = 0; i < case_frames + 255; i++) begin
      if (data_first_frame + i >= frame_total) break;
      if (read_pointer[data_first_frame + i] != i && i < case_frames) begin
        fail($sformatf("%s: frame %0d read sample %0d, the case needs an unbroken stream", what,
                       data_first_frame + i, read_pointer[data_first_frame + i]));
        return;
      end
    end
    model_probe = 0;
    for (int a = 0; a < chain_count; a++) begin
      delay = delay_at[data_first_frame][a];
      reach_low = FAR;
      reach_high = -1;
      if (probe_slot >= 0 && probe_chain[probe_slot] == a) begin
        reach_low = probe_on[probe_slot] + delay + align[a] - 3;
        reach_high = probe_off[probe_slot] + delay + align[a] + 3;
      end
      for (line = 0; line <= case_frames + delay - 2 && line < case_lines; line++) begin
        j = data_first_frame + line + align[a];
        if (j >= frame_total) break;
        model_value = model_output(data_first_frame + line, a);
        if (model_value !== case_expected[line][32*a +: 32]) begin
          if (mismatches < 4)
            fail($sformatf("%s: bench model and reference vectors differ, line %0d chain %0d: %h against %h",
                           what, line, a, model_value, case_expected[line][32*a +: 32]));
          mismatches++;
        end
        if (masked(j) || (j >= reach_low && j <= reach_high)) continue;
        compared++;
        if (bound_data[j][32*a +: 32] !== case_expected[line][32*a +: 32]) begin
          if (mismatches < 8)
            fail($sformatf("%s: line %0d chain %0d dac_data %h, expected.hex %h", what, line, a,
                           bound_data[j][32*a +: 32], case_expected[line][32*a +: 32]));
          mismatches++;
        end
      end
    end
    model_probe = 1;
    $display("check %s: %0d chain samples against expected.hex, %0d differ", what, compared, mismatches);
  endtask

  // ---------------------------------------------------------------------------
  // Clip counters
  // ---------------------------------------------------------------------------

  localparam int CLIP_LIMIT     = 65535;
  localparam int MAX_CLIP_LOG   = 1024;
  localparam int MAX_INCREMENTS = 1 << 14;
  localparam int CLIP_READ      = 0;
  localparam int CLIP_WRITE     = 1;
  localparam int CLIP_RESET     = 2;

  // A timed access starts after the bridge has rested this many hclk cycles.
  localparam int CLIP_IDLE = 8;

  // The precoder result of a frame read at boundary B is registered eight unheld edges after it leaves its buffer,
  // which is three after B (specification, sections 4.1 and 4.9), so its count follows at the twelfth.
  localparam int PRE_CLIP_EDGES = 12;

  // access record
  int clip_kind    [MAX_CLIP_LOG];
  int clip_counter [MAX_CLIP_LOG];
  int clip_first   [MAX_CLIP_LOG];
  int clip_offset  [MAX_CLIP_LOG];
  int clip_last    [MAX_CLIP_LOG];
  int clip_value   [MAX_CLIP_LOG];
  bit clip_timed   [MAX_CLIP_LOG];
  int clip_low     [MAX_CLIP_LOG];
  int clip_high    [MAX_CLIP_LOG];
  int clip_log_total = 0;
  int clip_log_done = 0;

  // increments of the segment's model
  int clip_increment  [8][MAX_INCREMENTS];
  int clip_registered [8][MAX_INCREMENTS];
  int clip_frame      [8][MAX_INCREMENTS];
  int clip_increments [8];

  function automatic logic [15:0] clip_address(int counter);
    return (counter < 4) ? REG_PRE_CLIP + 16'(4 * counter) : REG_OUT_CLIP + 16'(4 * (counter - 4));
  endfunction

  function automatic string clip_name(int counter);
    return $sformatf("%s_CLIP[%0d]", (counter < 4) ? "PRE" : "OUT", counter % 4);
  endfunction

  task automatic clip_access(input int kind, input int counter, input logic [31:0] data, output logic [31:0] value);
    bit error;
    int index;
    ahb_transfer(clip_address(counter), kind == CLIP_WRITE, data, 3'd2, TRANS_NONSEQ, value, error);
    if (error) fail($sformatf("%s %s answered ERROR", (kind == CLIP_WRITE) ? "write" : "read", clip_name(counter)));
    if (kind == CLIP_READ && value[31:16] !== 16'h0) fail($sformatf("%s reads %h", clip_name(counter), value));
    if (error || clip_log_total >= MAX_CLIP_LOG) return;
    index = clip_log_total;
    clip_kind[index] = kind;
    clip_counter[index] = counter;
    clip_first[index] = ahb_start_edge;
    clip_offset[index] = int'(ahb_start_offset * 1000.0);
    clip_last[index] = ahb_end_edge;
    clip_value[index] = int'(value[15:0]);
    clip_timed[index] = ahb_idle_hclk >= CLIP_IDLE && clip_offset[index] >= 3
                        && clip_offset[index] <= int'(clk_period * 1000.0) - 3;
    clip_log_total++;
  endtask

  task automatic clip_read(input int counter, output logic [31:0] value);
    clip_access(CLIP_READ, counter, '0, value);
  endtask

  task automatic clip_clear(input int counter, input logic [31:0] data);
    logic [31:0] reply;
    clip_access(CLIP_WRITE, counter, data, reply);
  endtask

  logic [31:0] clip_seen [8];

  task automatic clip_read_all();
    for (int c = 0; c < 8; c++) clip_read(c, clip_seen[c]);
  endtask

  // A compute reset clears every counter from its first edge.
  function automatic void clip_note_reset();
    if (clip_log_total >= MAX_CLIP_LOG) return;
    clip_kind[clip_log_total] = CLIP_RESET;
    clip_counter[clip_log_total] = 0;
    clip_first[clip_log_total] = edge_count;
    clip_last[clip_log_total] = edge_count;
    clip_timed[clip_log_total] = 0;
    clip_log_total++;
  endfunction

  // Nothing counts at a held edge, so accesses made inside a hold see one count.
  task automatic freeze();
    @(negedge clk);
    hold_manual = 1;
    repeat (6) @(negedge clk);
  endtask

  task automatic unfreeze();
    hold_manual = 0;
    repeat (8) @(negedge clk);
  endtask

  task automatic rest_hclk(input int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // ---------------------------------------------------------------------------
  // Clip counters: model
  // ---------------------------------------------------------------------------

  function automatic bit pre_clipped(int k, int chain);
    logic [127:0] layers;
    if (k < segment_first || k >= frame_total) return 0;
    if (read_pointer[k] < 0 || matrix_at[k] < 0) return 0;
    for (int l = 0; l < 4; l++) layers[32*l +: 32] = layer_value(k, l);
    return precode_clip(layers, matrix_snapshot[matrix_at[k]], chain);
  endfunction

  // k counts model frames, like model_output
  function automatic bit out_clipped(int k, int chain);
    logic [31:0] window [4];
    if (k < segment_first) return 0;
    for (int i = 0; i < window_size; i++) window[i] = delayed(k + 1 - i, chain);
    return farrow_clip(fraction_at[k][chain], window[0], window[1], window[2], window[3]);
  endfunction

  function automatic int unheld_after(int from_edge, int count);
    int e;
    int seen;
    e = from_edge;
    seen = 0;
    while (seen < count) begin
      e++;
      if (e >= edge_count - 1 || e >= MAX_EDGES) return FAR;
      if (!held_edge[e]) seen++;
    end
    return e;
  endfunction

  function automatic void clip_add(int counter, int increment, int registered, int frame);
    int n;
    n = clip_increments[counter];
    if (increment == FAR || n >= MAX_INCREMENTS) return;
    clip_increment[counter][n] = increment;
    clip_registered[counter][n] = registered;
    clip_frame[counter][n] = frame;
    clip_increments[counter]++;
  endfunction

  // Each result counts at the first unheld edge after the edge that registers it: the precoder result twelve
  // unheld edges after its read boundary, the interpolator output at the edge after the boundary that loads it.
  function automatic void clip_build();
    for (int c = 0; c < 8; c++) clip_increments[c] = 0;
    for (int k = segment_first; k < frame_total; k++) begin
      for (int a = 0; a < chain_count; a++) begin
        if (pre_clipped(k, a))
          clip_add(a, unheld_after(bound_edge[k], PRE_CLIP_EDGES), unheld_after(bound_edge[k], PRE_CLIP_EDGES - 1), k);
        if (out_clipped(k - align[a], a)) clip_add(4 + a, unheld_after(bound_edge[k], 1), bound_edge[k], k);
      end
    end
  endfunction

  // increments at edges before the given one
  function automatic int clip_before(int counter, int limit_edge);
    int low;
    int high;
    int middle;
    low = 0;
    high = clip_increments[counter];
    while (low < high) begin
      middle = (low + high) / 2;
      if (clip_increment[counter][middle] < limit_edge) low = middle + 1;
      else high = middle;
    end
    return low;
  endfunction

  function automatic int clip_count(int counter, int from_edge, int to_edge);
    int n;
    n = clip_before(counter, to_edge) - clip_before(counter, from_edge);
    if (n < 0) return 0;
    return (n > CLIP_LIMIT) ? CLIP_LIMIT : n;
  endfunction

  function automatic bit clip_at(int counter, int e);
    int n;
    n = clip_before(counter, e);
    return n < clip_increments[counter] && clip_increment[counter][n] == e;
  endfunction

  // A read returns the increments from its counter's last clear, at or after the clear's edge, up to but not at its
  // own edge. Take edges are known within clip_low to clip_high, so each read is checked against a range, which is
  // one value wherever no increment falls in either window. Judging stops once more reads than limit are wrong.
  function automatic int clip_judge(int from, int to, bit report, int limit);
    int clear_low [8];
    int clear_high [8];
    int low;
    int high;
    int wrong;
    wrong = 0;
    for (int c = 0; c < 8; c++) begin
      clear_low[c] = 0;
      clear_high[c] = 0;
    end
    for (int i = from; i < to; i++) begin
      case (clip_kind[i])
        CLIP_RESET:
          for (int c = 0; c < 8; c++) begin
            clear_low[c] = clip_low[i];
            clear_high[c] = clip_high[i];
          end
        CLIP_WRITE: begin
          clear_low[clip_counter[i]] = clip_low[i];
          clear_high[clip_counter[i]] = clip_high[i];
        end
        default: begin
          low = clip_count(clip_counter[i], clear_high[clip_counter[i]], clip_low[i]);
          high = clip_count(clip_counter[i], clear_low[clip_counter[i]], clip_high[i]);
          if (clip_value[i] < low || clip_value[i] > high) begin
            wrong++;
            if (wrong > limit) return wrong;
            if (report)
              fail($sformatf("%s read at edges %0d to %0d gave %0d, the model %0d to %0d", clip_name(clip_counter[i]),
                             clip_first[i], clip_last[i], clip_value[i], low, high));
          end
        end
      endcase
    end
    return wrong;
  endfunction

  function automatic void clip_windows(int from, int to);
    for (int i = from; i < to; i++) begin
      clip_low[i] = (clip_kind[i] == CLIP_RESET) ? clip_first[i] : clip_first[i] + 1;
      clip_high[i] = clip_last[i];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // HOLD_SEEN: model
  // ---------------------------------------------------------------------------

  // Every held edge sets the flag and a clear keeps the held edge at its own edge, so a read taken at edge T after
  // a clear taken at edge W returns 1 exactly when a held edge lies in W to T-1. A compute reset counts as a clear
  // at the first edge that can be held again, the fifth after the pin's release is sampled: the internal reset
  // ends at the third and the hold register takes the pin at the fourth.
  localparam int MAX_SEEN_LOG = 4096;
  localparam int SEEN_READ    = 0;
  localparam int SEEN_CLEAR   = 1;
  localparam int SEEN_RESET   = 2;

  int seen_kind   [MAX_SEEN_LOG];
  int seen_first  [MAX_SEEN_LOG];
  int seen_offset [MAX_SEEN_LOG];
  int seen_last   [MAX_SEEN_LOG];
  bit seen_value  [MAX_SEEN_LOG];
  bit seen_timed  [MAX_SEEN_LOG];
  int seen_low    [MAX_SEEN_LOG];
  int seen_high   [MAX_SEEN_LOG];
  int seen_total = 0;
  int seen_fit_from = 0;

  function automatic void seen_add(int kind, int first, int offset, int last, bit value, bit timed, int low,
                                   int high);
    if (seen_total >= MAX_SEEN_LOG) return;
    seen_kind[seen_total] = kind;
    seen_first[seen_total] = first;
    seen_offset[seen_total] = offset;
    seen_last[seen_total] = last;
    seen_value[seen_total] = value;
    seen_timed[seen_total] = timed;
    seen_low[seen_total] = low;
    seen_high[seen_total] = high;
    seen_total++;
  endfunction

  // STATUS accesses answered OKAY; a write without bit 5 leaves the flag alone
  function automatic void seen_note(bit write, logic [31:0] wdata, logic [31:0] rdata);
    int offset;
    bit timed;
    if (!write && (rdata[7:6] !== 2'b00 || rdata[31:16] !== 16'h0))
      fail($sformatf("STATUS reads %h, with unused bits set", rdata));
    if (write && !wdata[STATUS_HOLD_SEEN]) return;
    offset = int'(ahb_start_offset * 1000.0);
    timed = ahb_idle_hclk >= CLIP_IDLE && offset >= 3 && offset <= int'(clk_period * 1000.0) - 3;
    seen_add(write ? SEEN_CLEAR : SEEN_READ, ahb_start_edge, offset, ahb_end_edge, rdata[STATUS_HOLD_SEEN], timed,
             ahb_start_edge + 1, ahb_end_edge);
  endfunction

  // Called at the first falling clk edge that finds rst_n high, so the pin's release was sampled at this edge's
  // rising edge or at the next.
  function automatic void seen_note_reset(int e);
    seen_add(SEEN_RESET, e, 0, e, 0, 0, e + 3, e + 5);
  endfunction

  function automatic bit held_any(int from_edge, int to_edge);
    int unheld_before;
    if (from_edge < 0) from_edge = 0;
    if (to_edge < from_edge) return 0;
    unheld_before = (from_edge > 0) ? unheld_total[from_edge - 1] : 0;
    return unheld_total[to_edge] - unheld_before < to_edge - from_edge + 1;
  endfunction

  // Each read is checked against the range that its own take edges and its clear's allow. Judging stops once
  // more reads than limit are wrong. Reads past the bench's edge records are not judged.
  function automatic int seen_judge(int from, int to, bit report, int limit);
    int clear_low;
    int clear_high;
    int wrong;
    bit low;
    bit high;
    wrong = 0;
    clear_low = 0;
    clear_high = 0;
    for (int i = 0; i < to; i++) begin
      if (seen_kind[i] != SEEN_READ) begin
        clear_low = seen_low[i];
        clear_high = seen_high[i];
        continue;
      end
      if (i < from || seen_high[i] >= MAX_EDGES) continue;
      low = held_any(clear_high, seen_low[i] - 1);
      high = held_any(clear_low, seen_high[i] - 1);
      if (seen_value[i] < low || seen_value[i] > high) begin
        wrong++;
        if (wrong > limit) return wrong;
        if (report)
          fail($sformatf("STATUS.HOLD_SEEN read at edges %0d to %0d gave %0d, the model %0d to %0d", seen_first[i],
                         seen_last[i], seen_value[i], low, high));
      end
    end
    return wrong;
  endfunction

  task automatic seen_expect(input bit expected, input string what);
    read_status();
    if (status_value[STATUS_HOLD_SEEN] !== expected)
      fail($sformatf("STATUS.HOLD_SEEN reads %b %s, expected %b", status_value[STATUS_HOLD_SEEN], what, expected));
  endtask

  // no hold planned or registered, and realignment over
  task automatic wait_released();
    int guard;
    guard = 0;
    while ((plan_earliest.size() > 0 || plan_remaining > 0 || hold_manual || tx_hold || held_count % 4 != 0)
           && guard < 40000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 40000) fail("the planned holds did not end");
    repeat (4) @(negedge clk);
  endtask

  // every read not judged by a fit of take edges
  function automatic void seen_check();
    int reads;
    int late;
    reads = 0;
    late = 0;
    void'(seen_judge(seen_fit_from, seen_total, 1, FAR));
    for (int i = seen_fit_from; i < seen_total; i++) begin
      if (seen_kind[i] != SEEN_READ) continue;
      reads++;
      if (seen_high[i] >= MAX_EDGES) late++;
    end
    $display("STATUS.HOLD_SEEN: %0d reads judged against the held edges, %0d past the edge records, %0d records",
             reads - late, late, seen_total);
  endfunction

  // ---------------------------------------------------------------------------
  // HOLD_SEEN: take edges of the fit
  // ---------------------------------------------------------------------------

  // The fit of clip_edges places timed STATUS accesses by the same K and theta as the clip counter accesses. Under
  // every kept pair, a read may be taken at the first held edge after its clear (it must read 0) or at the edge
  // after it (1), and a clear at a realignment edge (the flag stays set) or at the first unheld edge after a hold
  // (cleared).
  bit seen_at_entry    [MAX_SEEN_LOG];
  bit seen_after_entry [MAX_SEEN_LOG];
  bit seen_at_realign  [MAX_SEEN_LOG];
  bit seen_after_hold  [MAX_SEEN_LOG];
  int seen_fit_low     [MAX_SEEN_LOG];
  int seen_fit_high    [MAX_SEEN_LOG];
  int seen_entry_reads = 0;
  int seen_next_reads = 0;
  int seen_realign_clears = 0;
  int seen_release_clears = 0;

  function automatic bit seen_fitted(int i);
    return i >= seen_fit_from && seen_timed[i] && seen_kind[i] != SEEN_RESET;
  endfunction

  function automatic void seen_fit_begin();
    for (int i = seen_fit_from; i < seen_total; i++) begin
      seen_at_entry[i] = seen_kind[i] == SEEN_READ;
      seen_after_entry[i] = seen_kind[i] == SEEN_READ;
      seen_at_realign[i] = seen_kind[i] == SEEN_CLEAR;
      seen_after_hold[i] = seen_kind[i] == SEEN_CLEAR;
      seen_fit_low[i] = FAR;
      seen_fit_high[i] = -1;
    end
  endfunction

  function automatic void seen_place(int k, int threshold);
    for (int i = seen_fit_from; i < seen_total; i++)
      if (seen_fitted(i)) begin
        seen_low[i] = seen_first[i] + k + ((seen_offset[i] >= threshold) ? 1 : 0);
        seen_high[i] = seen_low[i];
      end
  endfunction

  function automatic void seen_keep();
    int clear_low;
    int clear_high;
    int t;
    int entry;
    clear_low = 0;
    clear_high = 0;
    for (int i = 0; i < seen_total; i++) begin
      if (seen_fitted(i)) begin
        t = seen_low[i];
        if (t < seen_fit_low[i]) seen_fit_low[i] = t;
        if (t > seen_fit_high[i]) seen_fit_high[i] = t;
        if (seen_kind[i] == SEEN_CLEAR) begin
          if (!held_edge[t] || hold_pin_edge[t]) seen_at_realign[i] = 0;
          if (held_edge[t] || !held_edge[t - 1]) seen_after_hold[i] = 0;
        end else begin
          entry = clear_low;
          while (entry <= t && !held_edge[entry]) entry++;
          if (entry < clear_high || t != entry) seen_at_entry[i] = 0;
          if (entry < clear_high || t != entry + 1) seen_after_entry[i] = 0;
        end
      end
      if (seen_kind[i] != SEEN_READ) begin
        clear_low = seen_low[i];
        clear_high = seen_high[i];
      end
    end
  endfunction

  function automatic void seen_fit_end(bit kept);
    for (int i = seen_fit_from; i < seen_total; i++) begin
      if (!seen_fitted(i)) continue;
      if (kept) begin
        seen_low[i] = seen_fit_low[i];
        seen_high[i] = seen_fit_high[i];
      end else begin
        seen_at_entry[i] = 0;
        seen_after_entry[i] = 0;
        seen_at_realign[i] = 0;
        seen_after_hold[i] = 0;
      end
    end
  endfunction

  function automatic void seen_fit_report();
    void'(seen_judge(seen_fit_from, seen_total, 1, FAR));
    for (int i = seen_fit_from; i < seen_total; i++) begin
      if (!seen_fitted(i)) continue;
      seen_entry_reads += seen_at_entry[i];
      seen_next_reads += seen_after_entry[i];
      seen_realign_clears += seen_at_realign[i];
      seen_release_clears += seen_after_hold[i];
    end
    $display("  STATUS.HOLD_SEEN: records %0d to %0d; reads at a first held edge %0d, at the edge after it %0d; clears at a realignment edge %0d, at the first unheld edge after a hold %0d",
             seen_fit_from, seen_total - 1, seen_entry_reads, seen_next_reads, seen_realign_clears,
             seen_release_clears);
    seen_fit_from = seen_total;
  endfunction

  // ---------------------------------------------------------------------------
  // HOLD_SEEN: timed trials
  // ---------------------------------------------------------------------------

  // The take edge of a timed access lies SEEN_TAKE or SEEN_TAKE + 1 edges after its address phase, the later one
  // from some offset of the address phase on, and a hold's first held edge lies two edges after its lead. Which
  // lead puts a hold's edge on the take edge therefore depends on the address phase's offset, and the offsets
  // that the trials meet follow the ratio of the two clocks. The lead is chosen at each address phase from what
  // the reads have shown so far. A read whose hold starts at its earlier take edge reads 0 if taken there and 1 if
  // taken at the edge after, so it tells on which side of the step its offset lies.
  localparam int SEEN_TAKE = 11;

  int seen_early_offset = -1;
  int seen_late_offset = FAR;
  int seen_aimed [4];

  // 0: earlier take edge, 1: later, -1: not known yet
  function automatic int seen_side(int offset);
    if (offset <= seen_early_offset && offset < seen_late_offset) return 0;
    if (offset >= seen_late_offset && offset > seen_early_offset) return 1;
    return -1;
  endfunction

  // A read takes the earlier take edge's lead where its side is not known. Otherwise it aims at the first held
  // edge or at the edge after it, whichever has fewer trials so far.
  function automatic int seen_read_lead(int side);
    if (side < 0) return SEEN_TAKE - 2;
    if (seen_aimed[0] <= seen_aimed[1]) begin
      seen_aimed[0]++;
      return SEEN_TAKE - 2 + side;
    end
    seen_aimed[1]++;
    return SEEN_TAKE - 3 + side;
  endfunction

  // A clear aims at a realignment edge of a one-edge hold, whose edges lie three to five after the lead, or at the
  // first unheld edge after it, six after the lead, which needs the side.
  function automatic int seen_clear_lead(int side);
    if (side >= 0 && seen_aimed[3] <= seen_aimed[2]) begin
      seen_aimed[3]++;
      return SEEN_TAKE - 6 + side;
    end
    seen_aimed[2]++;
    return SEEN_TAKE - 4;
  endfunction

  // tx_hold high for the given number of edges, from a lead after an address phase that suits its offset
  task automatic hold_after_address(input bit read, input int length, output int offset, output int lead);
    @(ahb_address_phase);
    offset = int'(($realtime - clk_rise_time) * 1000.0);
    lead = read ? seen_read_lead(seen_side(offset)) : seen_clear_lead(seen_side(offset));
    repeat (lead) @(posedge clk);
    #(clk_period * 0.25);
    hold_manual = 1;
    repeat (length) @(posedge clk);
    #(clk_period * 0.25);
    hold_manual = 0;
  endtask

  task automatic hold_seen_trials(input int count);
    logic [31:0] value;
    int offset;
    int lead;
    for (int i = 0; i < count; i++) begin
      rest_hclk(CLIP_IDLE);
      reg_write(REG_STATUS, 32'h20);
      rest_hclk(CLIP_IDLE + i % 3);
      fork
        reg_read(REG_STATUS, value);
        hold_after_address(1, 1 + i % 2, offset, lead);
      join
      if (lead == SEEN_TAKE - 2 && value[STATUS_HOLD_SEEN] === 1'b0 && offset > seen_early_offset)
        seen_early_offset = offset;
      if (lead == SEEN_TAKE - 2 && value[STATUS_HOLD_SEEN] === 1'b1 && offset < seen_late_offset)
        seen_late_offset = offset;
      rest_hclk(CLIP_IDLE + i % 4);
      fork
        reg_write(REG_STATUS, 32'h20);
        hold_after_address(0, 1, offset, lead);
      join
      rest_hclk(CLIP_IDLE);
      reg_read(REG_STATUS, value);
    end
    $display("  STATUS.HOLD_SEEN trials: earlier take edge up to offset %0d ps, later from %0d ps; aimed at %0d first held and %0d next edges, %0d realignment and %0d release edges",
             seen_early_offset, seen_late_offset, seen_aimed[0], seen_aimed[1], seen_aimed[2], seen_aimed[3]);
  endtask

  // ---------------------------------------------------------------------------
  // Clip counters: take edge of an access
  // ---------------------------------------------------------------------------

  // The interface gives no edge at which the register block takes an access. The bench takes it as a fixed number K
  // of compute edges after the address phase, plus one where the address phase lies at least theta after the
  // last compute edge, since the request crosses a fixed time later on the fabric clock. Every pair of K and theta is
  // tried against every clip counter and STATUS read of a timed access, and those that explain all reads are kept.
  bit clip_fit_on = 0;
  int clip_fit_pairs = 0;
  int clip_fit_k_low = 0;
  int clip_fit_k_high = 0;
  int clip_fit_theta_low = 0;
  int clip_fit_theta_high = 0;
  bit clip_edge_always [MAX_CLIP_LOG];
  int clip_fit_low [MAX_CLIP_LOG];
  int clip_fit_high [MAX_CLIP_LOG];

  function automatic void clip_fit(int from, int to);
    int offsets [$];
    int longest;
    int wrong;
    int best_wrong;
    int best_k;
    int best_j;
    int threshold;
    bit known;
    offsets.delete();
    longest = 1;
    for (int i = from; i < to; i++) begin
      if (!clip_timed[i] || clip_kind[i] == CLIP_RESET) continue;
      if (clip_last[i] - clip_first[i] > longest) longest = clip_last[i] - clip_first[i];
      known = 0;
      foreach (offsets[n]) if (offsets[n] == clip_offset[i]) known = 1;
      if (!known) offsets.push_back(clip_offset[i]);
      clip_edge_always[i] = 1;
      clip_fit_low[i] = FAR;
      clip_fit_high[i] = -1;
    end
    for (int i = seen_fit_from; i < seen_total; i++) begin
      if (!seen_fitted(i)) continue;
      if (seen_last[i] - seen_first[i] > longest) longest = seen_last[i] - seen_first[i];
      known = 0;
      foreach (offsets[n]) if (offsets[n] == seen_offset[i]) known = 1;
      if (!known) offsets.push_back(seen_offset[i]);
    end
    seen_fit_begin();
    offsets.sort();
    clip_fit_pairs = 0;
    clip_fit_k_low = FAR;
    clip_fit_k_high = -1;
    clip_fit_theta_low = FAR;
    clip_fit_theta_high = -1;
    best_wrong = FAR;
    best_k = 1;
    best_j = 0;
    clip_windows(from, to);
    for (int k = 1; k <= longest; k++) begin
      for (int j = 0; j <= offsets.size(); j++) begin
        threshold = (j < offsets.size()) ? offsets[j] : FAR;
        for (int i = from; i < to; i++)
          if (clip_timed[i] && clip_kind[i] != CLIP_RESET) begin
            clip_low[i] = clip_first[i] + k + ((clip_offset[i] >= threshold) ? 1 : 0);
            clip_high[i] = clip_low[i];
          end
        seen_place(k, threshold);
        wrong = clip_judge(from, to, 0, best_wrong);
        if (wrong <= best_wrong) wrong += seen_judge(seen_fit_from, seen_total, 0, best_wrong - wrong);
        if (wrong < best_wrong) begin
          best_wrong = wrong;
          best_k = k;
          best_j = j;
        end
        if (wrong != 0) continue;
        clip_fit_pairs++;
        if (k < clip_fit_k_low) clip_fit_k_low = k;
        if (k > clip_fit_k_high) clip_fit_k_high = k;
        if (threshold < clip_fit_theta_low) clip_fit_theta_low = threshold;
        if (threshold > clip_fit_theta_high) clip_fit_theta_high = threshold;
        for (int i = from; i < to; i++)
          if (clip_timed[i] && clip_kind[i] != CLIP_RESET) begin
            if (clip_low[i] < clip_fit_low[i]) clip_fit_low[i] = clip_low[i];
            if (clip_low[i] > clip_fit_high[i]) clip_fit_high[i] = clip_low[i];
            if (!clip_at(clip_counter[i], clip_low[i])) clip_edge_always[i] = 0;
          end
        seen_keep();
      end
    end

    // kept pairs, or the best one for the report
    if (clip_fit_pairs == 0) begin
      fail($sformatf("no take edge explains every clip counter and STATUS read: the best, K = %0d, leaves %0d reads unexplained",
                     best_k, best_wrong));
      threshold = (best_j < offsets.size()) ? offsets[best_j] : FAR;
      for (int i = from; i < to; i++)
        if (clip_timed[i] && clip_kind[i] != CLIP_RESET) begin
          clip_low[i] = clip_first[i] + best_k + ((clip_offset[i] >= threshold) ? 1 : 0);
          clip_high[i] = clip_low[i];
          clip_edge_always[i] = 0;
        end
      seen_place(best_k, threshold);
      seen_fit_end(0);
    end else begin
      for (int i = from; i < to; i++)
        if (clip_timed[i] && clip_kind[i] != CLIP_RESET) begin
          clip_low[i] = clip_fit_low[i];
          clip_high[i] = clip_fit_high[i];
        end
      seen_fit_end(1);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clip counters: checks
  // ---------------------------------------------------------------------------

  int clip_edge_writes [2];
  int clip_edge_reads  [2];
  int clip_held_reads  [2];
  int clip_held_writes [2];
  int clip_exact_reads = 0;
  int clip_reads = 0;

  function automatic bit clip_all_held(int from_edge, int to_edge);
    for (int e = from_edge; e <= to_edge; e++) if (e >= MAX_EDGES || !held_edge[e]) return 0;
    return 1;
  endfunction

  // An access inside a hold that falls between a result's register edge and its increment.
  function automatic bit clip_pending(int i);
    int n;
    int c;
    c = clip_counter[i];
    if (!clip_all_held(clip_low[i], clip_high[i])) return 0;
    n = clip_before(c, clip_low[i]);
    if (n >= clip_increments[c]) return 0;
    return clip_registered[c][n] < clip_low[i] && clip_increment[c][n] > clip_high[i]
           && clip_all_held(clip_registered[c][n] + 1, clip_increment[c][n] - 1);
  endfunction

  task automatic clip_check_body();
    int from;
    int to;
    int kind;
    from = clip_log_done;
    to = clip_log_total;
    clip_build();
    clip_windows(from, to);
    if (clip_fit_on) clip_fit(from, to);
    void'(clip_judge(from, to, 1, FAR));
    for (int i = from; i < to; i++) begin
      if (clip_kind[i] == CLIP_RESET) continue;
      kind = (clip_counter[i] < 4) ? 0 : 1;
      if (clip_kind[i] == CLIP_READ) begin
        clip_reads++;
        if (clip_count(clip_counter[i], 0, clip_low[i]) == clip_count(clip_counter[i], 0, clip_high[i]))
          clip_exact_reads++;
      end
      if (clip_fit_on && clip_timed[i] && clip_fit_pairs > 0 && clip_edge_always[i]) begin
        if (clip_kind[i] == CLIP_WRITE) clip_edge_writes[kind]++;
        else clip_edge_reads[kind]++;
      end
      if (clip_pending(i)) begin
        if (clip_kind[i] == CLIP_WRITE) clip_held_writes[kind]++;
        else clip_held_reads[kind]++;
      end
    end
    $display("clip counters: accesses %0d to %0d, %0d reads so far (%0d exact), increments %0d %0d %0d %0d / %0d %0d %0d %0d",
             from, to - 1, clip_reads, clip_exact_reads, clip_increments[0], clip_increments[1], clip_increments[2],
             clip_increments[3], clip_increments[4], clip_increments[5], clip_increments[6], clip_increments[7]);
    if (clip_fit_on)
      $display("  take edge: %0d pairs, K %0d to %0d, theta %0d to %0d ps; at an increment edge: %0d %0d writes, %0d %0d reads",
               clip_fit_pairs, clip_fit_k_low, clip_fit_k_high, clip_fit_theta_low, clip_fit_theta_high,
               clip_edge_writes[0], clip_edge_writes[1], clip_edge_reads[0], clip_edge_reads[1]);
    $display("  inside a hold before a pending increment: %0d %0d reads, %0d %0d writes", clip_held_reads[0],
             clip_held_reads[1], clip_held_writes[0], clip_held_writes[1]);
    if (clip_fit_on) seen_fit_report();
    clip_log_done = to;
  endtask

  task automatic clip_check();
    check_request = 4;
    wait (check_request == 0);
  endtask

  // ---------------------------------------------------------------------------
  // Clip counters: reference counts of a case
  // ---------------------------------------------------------------------------

  logic [7:0]  case_flags  [0:8191];
  logic [15:0] case_counts [0:7];
  logic [31:0] case_episodes [0:35];

  task automatic load_clips(input string name);
    string folder;
    folder = {"tests/cases/clips/", name, "/"};
    for (int c = 0; c < 8; c++) case_counts[c] = 'x;
    $readmemh({folder, "counts.hex"}, case_counts);
    if ($isunknown(case_counts[7])) fail($sformatf("clip counts of %s are missing", name));
    if (case_lines > 0) $readmemh({folder, "flags.hex"}, case_flags, 0, case_lines - 1);
  endtask

  // The bench model's flags against the reference model's on every line of the case, and the final reads against
  // the reference counts, with the bench model for what the case does not cover (frames after it, and the chain and
  // frames that the probe reaches).
  task automatic clip_case_check(input string what, input int probe_slot, input int final_read);
    int mismatches;
    int delay;
    int line;
    int reach_low;
    int reach_high;
    int reference [8];
    int rest [8];
    int c;
    bit in_case;
    mismatches = 0;
    model_probe = 0;
    for (int a = 0; a < chain_count; a++) begin
      for (int i = 0; i < case_frames && data_first_frame + i < frame_total; i++)
        if (pre_clipped(data_first_frame + i, a) !== case_flags[i][a]) begin
          if (mismatches < 4) fail($sformatf("%s: precoder flag of frame %0d chain %0d differs from flags.hex", what, i, a));
          mismatches++;
        end
      delay = delay_at[data_first_frame][a];
      for (line = 0; line <= case_frames + delay - 2 && line < case_lines; line++)
        if (out_clipped(data_first_frame + line, a) !== case_flags[line][4 + a]) begin
          if (mismatches < 4)
            fail($sformatf("%s: interpolator flag of line %0d chain %0d differs from flags.hex", what, line, a));
          mismatches++;
        end
    end
    model_probe = 1;

    // final reads
    for (c = 0; c < 8; c++) begin
      reference[c] = 0;
      rest[c] = 0;
    end
    for (int a = 0; a < chain_count; a++) begin
      delay = delay_at[data_first_frame][a];
      for (int i = 0; i < case_frames; i++) reference[a] += case_flags[i][a];
      reach_low = FAR;
      reach_high = -1;
      if (probe_slot >= 0 && probe_chain[probe_slot] == a) begin
        reach_low = probe_on[probe_slot] + delay + align[a] - 3;
        reach_high = probe_off[probe_slot] + delay + align[a] + 3;
      end
      for (line = 0; line <= case_frames + delay - 2 && line < case_lines; line++)
        if (data_first_frame + line + align[a] < reach_low || data_first_frame + line + align[a] > reach_high)
          reference[4 + a] += case_flags[line][4 + a];
      for (int n = 0; n < clip_increments[a]; n++) begin
        in_case = read_pointer[clip_frame[a][n]] >= 0 && read_pointer[clip_frame[a][n]] < case_frames;
        if (!in_case && clip_increment[a][n] < clip_low[final_read + a]) rest[a]++;
      end
      for (int n = 0; n < clip_increments[4 + a]; n++) begin
        line = clip_frame[4 + a][n] - align[a] - data_first_frame;
        in_case = line >= 0 && line <= case_frames + delay - 2
                  && (clip_frame[4 + a][n] < reach_low || clip_frame[4 + a][n] > reach_high);
        if (!in_case && clip_increment[4 + a][n] < clip_low[final_read + 4 + a]) rest[4 + a]++;
      end
    end
    for (c = 0; c < 8; c++) begin
      if (clip_kind[final_read + c] != CLIP_READ || clip_counter[final_read + c] != c) begin
        fail($sformatf("%s: the final clip reads are out of order", what));
        break;
      end
      if (clip_value[final_read + c] != reference[c] + rest[c])
        fail($sformatf("%s: %s reads %0d at the end, the reference model %0d and the bench model %0d more", what,
                       clip_name(c), clip_value[final_read + c], reference[c], rest[c]));
    end
    $display("check %s: clip flags of %0d frames against flags.hex, %0d differ; final counts %0d %0d %0d %0d / %0d %0d %0d %0d",
             what, case_frames, mismatches, clip_value[final_read], clip_value[final_read + 1], clip_value[final_read + 2],
             clip_value[final_read + 3], clip_value[final_read + 4], clip_value[final_read + 5],
             clip_value[final_read + 6], clip_value[final_read + 7]);
    $display("  of these from the reference model %0d %0d %0d %0d / %0d %0d %0d %0d", reference[0], reference[1],
             reference[2], reference[3], reference[4], reference[5], reference[6], reference[7]);
  endtask

  // ---------------------------------------------------------------------------
  // Clip counters: tracker for long runs
  // ---------------------------------------------------------------------------

  // In a stream whose every result saturates, PRE_CLIP counts at every frame boundary and OUT_CLIP at the first
  // unheld edge after it. This count needs none of the bench's bounded records.
  int           clip_track [8];
  bit           clip_track_pending = 0;
  int           clip_boundaries = 0;
  int           clip_period_from = FAR;
  logic [127:0] clip_period_ring [4];

  function automatic void track_clips(bit held, bit boundary);
    if (!held && clip_track_pending) begin
      for (int a = 0; a < 4; a++) if (clip_track[4 + a] < CLIP_LIMIT) clip_track[4 + a]++;
      clip_track_pending = 0;
    end
    if (!boundary) return;
    for (int a = 0; a < 4; a++) if (clip_track[a] < CLIP_LIMIT) clip_track[a]++;
    clip_track_pending = 1;
    if (clip_boundaries >= clip_period_from && dac_data !== clip_period_ring[clip_boundaries % 4])
      fail($sformatf("set %0d: dac_data left its period of four sets", clip_boundaries));
    clip_period_ring[clip_boundaries % 4] = dac_data;
    clip_boundaries++;
  endfunction

  task automatic wait_boundaries(input int count);
    int target;
    int guard;
    target = clip_boundaries + count;
    guard = 0;
    while (clip_boundaries < target && guard < 8 * count + 4000) begin
      @(negedge clk);
      guard++;
    end
    if (clip_boundaries < target) fail("frame boundaries stopped");
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    int level;
    int slot;
    int capture_edge;
    bit capture_held;
    longint zeros [64];
    int lengths [$];
    int final_read;
    logic [31:0] value;
    load_case("workload");
    if (case_frames == 0) return;
    load_clips("workload");
    source_use_case = 1;
    load_case_tables();
    level = int'(case_setup[3]);
    configure(int'(case_setup[0]), int'(case_setup[1]), level);
    loop_chain = 1;
    loop_delay = 13;
    enable_transmit(level);
    start_sources(8000, 0, 2, 0);

    // holds through the run
    lengths = '{1, 2, 3, 5, 6, 7, 9, 4, 13, 2, 17, 3, 8, 1, 11, 30, 5, 2, 1, 3};
    plan_holds(edge_count + 1600, 140, 160, 3, lengths);

    // calibration and pass
    wait_frames(450);
    capture_edge = edge_count;
    start_capture(1, 4578174, 13166385, 16);
    slot = probe_total - 1;
    finish_capture(slot);
    capture_held = status_value[STATUS_CAPTURE_HELD];
    run_pass(0, 1);
    check_capture(1, capture_edge, "workload capture");
    read_accumulators();
    for (int j = 0; j < 64; j++) zeros[j] = 0;
    check_pass(0, 1, zeros, zeros, "workload pass");
    if (capture_offset >= 0 && held_between(taken_edge[capture_offset], taken_edge[capture_offset + 511])
        && !capture_held)
      fail("a hold during the capture left STATUS.CAPTURE_HELD clear");
    wait_frames(20);
    plan_earliest.delete();
    plan_phase.delete();
    plan_length.delete();
    wait_frames(8);

    // clip counters at the end, and their neighbours in the map
    freeze();
    final_read = clip_log_total;
    clip_read_all();
    expect_error(16'h0038, 1, 3'd2, 1, "write to 0x038");
    expect_error(16'h003C, 1, 3'd2, 1, "write to 0x03C");
    expect_error(16'h0060, 1, 3'd2, 1, "write to 0x060");
    clip_clear(5, 32'h0000_0001);
    clip_read(5, value);
    if (value !== 32'h0) fail($sformatf("OUT_CLIP[1] reads %h after a write", value));
    unfreeze();

    check_segment("workload");
    compare_expected("workload", slot);
    clip_check();
    clip_case_check("workload", slot, final_read);
    report_figures(data_first_frame + 8, check_last_frame - 40, 1);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic start_traffic(input int salt);
    wait_lock();
    transmit_known = 0;
    configure(37, 5, 32);
    source_salt = salt;
    enable_transmit(32);
    start_sources(8000, 0, 2, 0);
  endtask

  task automatic run_reset_compute();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    bit cut_error;
    bit error;
    int entry;
    int fall;
    int tries;
    bit watch;
    load_case("workload");
    load_case_tables();
    own_state(5, 3, 100, 17, 0, 30, 1023, 1, 511);
    for (int r = 0; r < 6; r++) begin
      entry = 200 + r;
      start_traffic(r + 3);
      write_cal_entry(entry, r + 7, r * 3);
      old_value = cal_table[entry];
      new_value = (r % 2 == 0) ? {14'h0, 10'(mix(r, 9)), 8'(r + 40)} : old_value;
      wait_frames(110);
      if (r == 1) begin
        hold_manual = 1;
        repeat (8) @(negedge clk);
      end
      if (r == 0) begin
        hold_for(3);
        repeat (12) @(negedge clk);
        seen_expect(1, "before compute reset 0");
      end
      check_segment($sformatf("segment before compute reset %0d", r));

      // access cut by the reset
      fall = 0;
      watch = 0;
      fork
        begin
          ahb_transfer(REG_CAL + 16'(4 * entry), r % 2 == 0, new_value, 3'd2, TRANS_NONSEQ, data, cut_error);
          if (r % 2 == 1 && !cut_error && data !== old_value)
            fail($sformatf("reset %0d: cut read answered OKAY with %h", r, data));
          if (r == 2) begin
            repeat (4) @(negedge hclk);
            ahb_transfer(REG_INFO, 0, '0, 3'd2, TRANS_NONSEQ, data, error);
            if (!error) fail("access during the compute reset answered OKAY");
            else if (ahb_waits != 1) fail("ERROR during the compute reset took the bridge");
            if (rst_n) fail("compute reset ended before the access");
          end
        end
        begin
          @(ahb_address_phase);
          repeat (4 * r) @(posedge clk);
          #(clk_period * 0.3);
          rst_n = 1'b0;
          watch = (layer_ready != 0);

          // layer_ready and outputs; in reset 3 a hold only while the reset acts
          for (int e = 0; e < 60; e++) begin
            @(negedge clk);
            if (r == 3 && e == 6) hold_manual = 1;
            if (r == 3 && e == 40) hold_manual = 0;
            if (watch && fall == 0 && layer_ready == 0) fall = e;
            if ((fall != 0 || !watch) && layer_ready != 0)
              fail($sformatf("reset %0d: layer_ready high during the reset", r));
            if (fall != 0 && e >= fall + 1 && (dac_valid !== 1'b0 || dac_data !== '0))
              fail($sformatf("reset %0d: converter output not cleared by the reset", r));
          end
        end
      join
      if (watch && (fall == 0 || fall > 3)) fail($sformatf("reset %0d: layer_ready fell %0d edges after the reset", r, fall));
      if (r != 1 && !watch) fail($sformatf("reset %0d: layer_ready was low when the reset came", r));
      transmit_known = 0;
      for (int l = 0; l < 4; l++) source_active[l] = 0;
      #(clk_period * 0.45);
      rst_n = 1'b1;

      // first access after release
      tries = 0;
      error = 1;
      while (error && tries < 80) begin
        ahb_transfer(REG_CAL + 16'(4 * entry), 0, '0, 3'd2, TRANS_NONSEQ, data, error);
        tries++;
      end
      $display("compute reset %0d: cut %s answered %s, layer_ready fell %0d edges after rst_n, %0d tries to OKAY", r,
               (r % 2 == 0) ? "write" : "read", cut_error ? "ERROR" : "OKAY", fall, tries);
      if (error) fail($sformatf("reset %0d: accesses still answer ERROR", r));
      else if (!cut_error && data !== new_value) fail($sformatf("reset %0d: write answered OKAY but not performed", r));
      else if (data !== new_value && data !== old_value) fail($sformatf("reset %0d: cut write left %h", r, data));
      cal_table[entry] = data;

      // HOLD_SEEN cleared by the reset, and set again only by a hold that outlasts it
      if (r == 0) seen_expect(0, "after compute reset 0");
      if (r == 1) seen_expect(1, "after compute reset 1, with tx_hold high through it");
      if (r == 3) seen_expect(0, "after compute reset 3, with tx_hold high only while it acted");
      if (r == 1) begin
        repeat (30) @(negedge clk);
        hold_manual = 0;
      end
    end
    start_traffic(11);
    wait_frames(200);
    check_segment("segment after the last compute reset");
  endtask

  task automatic run_reset_fabric();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] reply;
    bit error;
    int entry;
    int slot;
    int capture_edge;
    bit performed;
    longint preset_real [64];
    longint preset_imag [64];
    load_case("workload");
    load_case_tables();
    own_state(5, 3, 100, 17, 0, 30, 1023, 1, 511);
    start_traffic(4);
    wait_frames(140);
    capture_edge = edge_count;
    start_capture(0, 1234567, 7654321, 4);
    slot = probe_total - 1;
    finish_capture(slot);
    check_capture(0, capture_edge, "capture before the fabric resets");

    for (int r = 0; r < 7; r++) begin
      entry = 210 + r;
      write_cal_entry(entry, r + 3, r * 5);
      write_cal_entry(entry + 10, r + 4, r * 6);
      old_value = cal_table[entry];
      new_value = {14'h0, 10'(mix(r, 19)), 8'(r + 90)};
      fork
        begin
          ahb_transfer(REG_CAL + 16'(4 * entry), r % 2 == 0, new_value, 3'd2, TRANS_NONSEQ, reply, error);
          if (r % 2 == 1 && !ahb_cut && !error && reply !== old_value)
            fail($sformatf("fabric reset %0d: cut read answered OKAY with %h", r, reply));
        end
        begin
          @(ahb_address_phase);
          repeat (r) @(negedge hclk);
          #(hclk_period * 0.15);
          hresetn = 1'b0;
        end
      join

      // address phase in reset
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_htrans = TRANS_NONSEQ;
      ahb_haddr = REG_CAL + 16'(4 * (entry + 10));
      ahb_hwrite = 1'b1;
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = TRANS_IDLE;
      ahb_hwrite = 1'b0;
      ahb_hwdata = 32'h0003_FFFF;
      repeat (4) @(negedge hclk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail("slave not idle during the fabric reset");
      #(hclk_period * 0.3);
      hresetn = 1'b1;

      // The fabric logic leaves reset at the second edge, the release of its two synchronizing
      // flip-flops, so the first access starts at the third.
      @(posedge hclk);
      @(posedge hclk);
      if (r % 2 == 0) begin
        ahb_transfer(REG_CAL + 16'(4 * entry), 0, '0, 3'd2, TRANS_NONSEQ, data, error);
        if (!error && data !== new_value && data !== old_value)
          fail($sformatf("fabric reset %0d: first read answered OKAY with %h, the entry holds %h or %h", r, data,
                         old_value, new_value));
        reg_read(REG_CAL + 16'(4 * entry), data);
        if (data !== new_value && data !== old_value) fail($sformatf("fabric reset %0d: cut write left %h", r, data));
        cal_table[entry] = data;
      end else begin
        ahb_transfer(REG_CAL + 16'(4 * entry), 1, 32'(r + 1000), 3'd2, TRANS_NONSEQ, reply, error);
        reg_read(REG_CAL + 16'(4 * entry), data);
        if (!error && data !== 32'(r + 1000))
          fail($sformatf("fabric reset %0d: first write answered OKAY but the entry holds %h", r, data));
        if (error && data !== old_value) fail($sformatf("fabric reset %0d: write answered ERROR but performed", r));
        cal_table[entry] = data;
      end
      expect_read(REG_CAL + 16'(4 * (entry + 10)), cal_table[entry + 10], "write during the fabric reset");
    end

    // pass start cut by reset
    for (int j = 0; j < lags; j++) begin
      preset_real[j] = 64'(j * 1000 - 7000);
      preset_imag[j] = 64'(300 - j * 77);
      write_accumulator(j, 0, preset_real[j]);
      write_accumulator(j, 1, preset_imag[j]);
    end
    reg_write(REG_PASS_CFG, 32'h0000_0004);
    fork
      ahb_transfer(REG_CAL_CMD, 1, 32'h2, 3'd2, TRANS_NONSEQ, reply, error);
      begin
        @(ahb_address_phase);
        repeat (2) @(negedge hclk);
        #(hclk_period * 0.2);
        hresetn = 1'b0;
      end
    join
    repeat (6) @(negedge hclk);
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);
    repeat (1200) @(negedge clk);
    read_status();
    if (status_value[STATUS_PASS_BUSY] || status_value[STATUS_CMD_PENDING]) fail("pass still busy after the cut");
    read_accumulators();
    performed = 0;
    for (int j = 0; j < lags; j++)
      if (accumulator_real[j] != preset_real[j] || accumulator_imag[j] != preset_imag[j]) performed = 1;
    if (performed) check_pass(4, 0, preset_real, preset_imag, "pass cut by the fabric reset");
    $display("pass cut by the fabric reset: %s", performed ? "performed once" : "not performed");

    wait_frames(40);
    check_segment("traffic through the fabric resets");
  endtask

  // ---------------------------------------------------------------------------
  // Holds
  // ---------------------------------------------------------------------------

  task automatic run_hold();
    int lengths [$];
    int masks;
    int phases;
    int slot;
    int capture_edge;
    longint preset_real [64];
    longint preset_imag [64];
    load_case("workload");
    load_case_tables();
    own_state(5, 3, 100, 17, 0, 100, 1023, 1, 511);
    seen_expect(0, "before any hold");
    wait_lock();
    configure(37, 5, 32);
    loop_chain = 2;
    loop_delay = 21;
    enable_transmit(32);
    start_sources(8000, 0, 2, 0);
    wait_frames(150);

    // every phase and length
    for (int i = 0; i < 48; i++) lengths.push_back((i / 8 == 0) ? 1 : (i / 8 == 1) ? 2 : (i / 8 == 2) ? 3 :
                                                   (i / 8 == 3) ? 5 : (i / 8 == 4) ? 4 : 8);
    plan_holds(edge_count, 48, 48, 1, lengths);
    wait_frames(700);

    // HOLD_SEEN kept after the holds, against writes of 0 and of bits 4:0
    wait_released();
    seen_expect(1, "after the holds");
    reg_write(REG_STATUS, 32'h0);
    seen_expect(1, "after a write of 0");
    clear_status(32'h1F);
    seen_expect(1, "after a write of 1 to bits 4:0");
    reg_write(REG_STATUS, 32'h20);
    seen_expect(0, "after a write of 1 with no hold");
    seen_expect(0, "in a second read after the clear");

    // holds in capture and pass
    lengths = '{1, 2, 3, 1, 3, 2, 5};
    plan_holds(edge_count, 29, 400, 1, lengths);
    capture_edge = edge_count;
    start_capture(2, 2345678, 9876543, 8);
    slot = probe_total - 1;
    finish_capture(slot);
    if (!status_value[STATUS_CAPTURE_HELD]) fail("STATUS.CAPTURE_HELD clear after holds inside the capture");
    plan_earliest.delete();
    plan_phase.delete();
    plan_length.delete();
    check_capture(2, capture_edge, "capture with holds");

    // HOLD_SEEN cleared alone, the capture flags kept
    wait_released();
    read_status();
    if (!status_value[STATUS_HOLD_SEEN] || !status_value[STATUS_CAPTURE_DONE] || !status_value[STATUS_CAPTURE_HELD])
      fail($sformatf("STATUS reads %h after a capture with holds", status_value));
    reg_write(REG_STATUS, 32'h20);
    read_status();
    if (status_value[STATUS_HOLD_SEEN] || !status_value[STATUS_CAPTURE_DONE] || !status_value[STATUS_CAPTURE_HELD])
      fail($sformatf("STATUS reads %h after a write of 1 to bit 5 alone", status_value));

    for (int j = 0; j < lags; j++) begin
      preset_real[j] = 64'(j * 12345 - 100000);
      preset_imag[j] = 64'(55555 - j * 999);
      write_accumulator(j, 0, preset_real[j]);
      write_accumulator(j, 1, preset_imag[j]);
    end
    lengths = '{1, 2, 3, 2, 1, 3};
    plan_holds(edge_count, 13, 600, 1, lengths);
    run_pass(6, 0);
    plan_earliest.delete();
    plan_phase.delete();
    plan_length.delete();
    read_accumulators();
    check_pass(6, 0, preset_real, preset_imag, "pass with holds");
    wait_frames(30);

    // HOLD_SEEN in a hold: reads return it set and leave it, and a clear there meets a held edge
    wait_released();
    reg_write(REG_STATUS, 32'h20);
    seen_expect(0, "cleared before the hold");
    freeze();
    seen_expect(1, "read in a hold");
    seen_expect(1, "read again in the hold");
    reg_write(REG_STATUS, 32'h20);
    seen_expect(1, "after a clear in the hold");
    unfreeze();
    seen_expect(1, "after the hold that took the clear");
    reg_write(REG_STATUS, 32'h20);
    seen_expect(0, "cleared after that hold");
    wait_frames(10);

    check_segment("holds");
    report_figures(data_first_frame + 8, check_last_frame - 40, 0);
    masks = 0;
    phases = 0;
    for (int m = 1; m < 15; m++) masks += hold_masks[m];
    for (int p = 0; p < 8; p++) phases += hold_phases[p];
    $display("holds entered at %0d of 8 phases, with %0d partial layer_valid subsets", phases, masks);
    if (phases < 8 || masks < 4) fail("holds did not cover every phase and several layer subsets");
  endtask

  // ---------------------------------------------------------------------------
  // AHB collisions, commands during holds and responses
  // ---------------------------------------------------------------------------

  task automatic run_ahb();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] reply;
    bit error;
    int slot;
    int capture_edge;
    int release_edge;
    int second_done;
    int settle_last;
    int capture_first;
    int capture_last;
    logic [15:0] unmapped [$];
    longint preset_real [64];
    longint preset_imag [64];
    load_case("workload");
    load_case_tables();
    random_matrix(12, 5);
    random_matrix(50, 6);
    own_state(5, 3, 100, 17, 0, 30, 1023, 1, 511);
    own_state(9, 6, 800, 2, 20, 40, 0, 11, 333);
    wait_lock();
    configure(37, 5, 32);
    loop_chain = 3;
    loop_delay = 7;
    enable_transmit(32);
    start_sources(9000, 0, 2, 0);
    wait_frames(150);

    // responses without crossing
    expect_error(REG_CTRL, 0, 3'd0, 0, "byte read");
    expect_error(REG_STATUS, 1, 3'd1, 0, "halfword write");
    expect_error(REG_INFO, 0, 3'd3, 0, "doubleword read");
    expect_error(16'h0001, 0, 3'd2, 0, "unaligned read");
    expect_error(16'h0806, 1, 3'd2, 0, "unaligned write");
    expect_error(16'h2003, 0, 3'd2, 0, "unaligned matrix read");
    expect_zero_wait(1, TRANS_IDLE);
    expect_zero_wait(1, TRANS_BUSY);
    expect_zero_wait(0, TRANS_NONSEQ);

    // responses after crossing
    unmapped = '{16'h0038, 16'h03FC, 16'(REG_ACC + 16 * lags), 16'h0C00, 16'h1800, 16'h3000, 16'hFFFC};
    foreach (unmapped[i]) begin
      expect_error(unmapped[i], 0, 3'd2, 1, "unmapped read");
      expect_error(unmapped[i], 1, 3'd2, 1, "unmapped write");
    end
    expect_error(REG_INFO, 1, 3'd2, 1, "INFO write");
    expect_error(REG_ACTIVE, 1, 3'd2, 1, "ACTIVE write");
    expect_error(REG_CAPTURE + 16'h8, 1, 3'd2, 1, "capture write");

    // register fields
    reg_write(REG_PROBE_FREQ0, 32'hFFFF_FFFF);
    expect_read(REG_PROBE_FREQ0, 32'h00FF_FFFF, "PROBE_FREQ0 width");
    reg_write(REG_PASS_CFG, 32'hFFFF_FFFF);
    expect_read(REG_PASS_CFG, 32'h0001_01FE, "PASS_CFG fields");
    reg_write(REG_CAL_SETTLE, 32'hFFFF_1234);
    expect_read(REG_CAL_SETTLE, 32'h0000_1234, "CAL_SETTLE width");
    reg_write(REG_CAL_CHAIN, 32'h7);
    expect_read(REG_CAL_CHAIN, 32'h3, "CAL_CHAIN width");
    expect_read(REG_CAL_CMD, 32'h0, "CAL_CMD reads zero");
    ahb_transfer(REG_CAL_CMD, 1, 32'h3, 3'd2, TRANS_NONSEQ, reply, error);
    if (!error) fail("CAL_CMD with both start bits answered OKAY");
    read_status();
    if (status_value[STATUS_CAPTURE_BUSY] || status_value[STATUS_PASS_BUSY] || status_value[STATUS_CMD_PENDING])
      fail("CAL_CMD with both start bits started something");
    expect_read(REG_MATRIX + 16'(16 * 200 + 12), 32'h0, "matrix word 3");
    reg_write(REG_MATRIX + 16'(16 * 200 + 12), 32'hFFFF_FFFF);
    expect_read(REG_MATRIX + 16'(16 * 200 + 12), 32'h0, "matrix word 3 after a write");
    wait_frames(160);

    // tables during switches
    select_matrix(12, 16);
    for (int l = 0; l < 4; l++) begin
      expect_read(REG_MATRIX + 16'(16 * (48 + l)), matrix_table[48 + l][31:0], "matrix read during a switch");
      expect_read(REG_MATRIX + 16'(16 * (48 + l) + 4), matrix_table[48 + l][63:32], "matrix read during a switch");
      expect_read(REG_MATRIX + 16'(16 * (48 + l) + 8), {16'h0, matrix_table[48 + l][79:64]},
                  "matrix read during a switch");
    end
    write_matrix_entry(201, {mix(1, 1)[15:0], mix(1, 2), mix(1, 3)});
    expect_read(REG_MATRIX + 16'(16 * 201 + 4), matrix_table[201][63:32], "matrix write during a switch");
    write_cal_entry(100, 77, 555);
    expect_read(REG_CAL + 16'(4 * 100), cal_table[100], "cal write during a switch");
    wait_frames(40);
    wait_active(12, 5);
    select_state(9, 64);
    for (int a = 0; a < 4; a++)
      expect_read(REG_CAL + 16'(4 * (36 + a)), cal_table[36 + a], "cal read during a state change");
    write_cal_entry(120, 200, 1);
    expect_read(REG_CAL + 16'(4 * 120), cal_table[120], "cal write during a state change");
    expect_read(REG_MATRIX + 16'(16 * 148), matrix_table[148][31:0], "matrix read during a state change");
    wait_frames(100);
    wait_active(12, 9);

    // holds inside switches
    select_matrix(50, 16);
    hold_manual = 1;
    write_cal_entry(131, 9, 10);
    expect_read(REG_CAL + 16'(4 * 131), cal_table[131], "cal access during a hold inside a switch");
    expect_read(REG_MATRIX + 16'(16 * 201 + 8), {16'h0, matrix_table[201][79:64]}, "matrix read inside a switch");
    write_matrix_entry(203, {mix(3, 1)[15:0], mix(3, 2), mix(3, 3)});
    expect_read(REG_MATRIX + 16'(16 * 203 + 4), matrix_table[203][63:32], "matrix write inside a switch");
    repeat (40) @(negedge clk);
    hold_manual = 0;
    wait_frames(40);
    wait_active(50, 9);
    select_state(5, 64);
    repeat (6) @(negedge clk);
    hold_manual = 1;
    write_cal_entry(132, 11, 12);
    expect_read(REG_CAL + 16'(4 * 132), cal_table[132], "cal access during a hold inside a state change");
    expect_read(REG_CAL + 16'(4 * 36), cal_table[36], "cal read inside a state change");
    expect_read(REG_MATRIX + 16'(16 * 203), matrix_table[203][31:0], "matrix read inside a state change");
    repeat (40) @(negedge clk);
    hold_manual = 0;
    wait_frames(90);
    wait_active(50, 5);
    select_state(9, 64);
    wait_frames(90);
    wait_active(50, 9);

    // matrix switch in a hold
    hold_manual = 1;
    repeat (8) @(negedge clk);
    select_matrix(37, 16);
    read_status();
    if (!status_value[STATUS_MATRIX_PENDING]) fail("MATRIX_PENDING clear during the hold");
    expect_read(REG_ACTIVE, 32'h0000_0932, "ACTIVE during the hold");
    write_cal_entry(130, 5, 6);
    expect_read(REG_CAL + 16'(4 * 130), cal_table[130], "cal access during a hold");
    expect_read(REG_MATRIX + 16'(16 * 149 + 8), {16'h0, matrix_table[149][79:64]}, "matrix read during a hold");
    write_matrix_entry(202, {mix(2, 1)[15:0], mix(2, 2), mix(2, 3)});
    expect_read(REG_MATRIX + 16'(16 * 202), matrix_table[202][31:0], "matrix write during a hold");
    if (!hold_manual) fail("table accesses did not complete during the hold");
    repeat (4) @(negedge clk);
    hold_manual = 0;
    wait_frames(30);
    wait_active(37, 9);
    read_status();
    if (status_value[STATUS_MATRIX_PENDING]) fail("MATRIX_PENDING still set");

    // step in a hold
    wait_frames(60);
    hold_manual = 1;
    repeat (8) @(negedge clk);
    ta_command(-3);
    read_status();
    if (!status_value[STATUS_TA_PENDING]) fail("TA_PENDING clear during the hold");
    expect_read(REG_TA_STEP, 32'h0000_00FD, "TA_STEP reads the value written");
    ahb_transfer(REG_TA_STEP, 1, 32'h9, 3'd2, TRANS_NONSEQ, reply, error);
    if (!error) fail("TA_STEP write while a step is pending answered OKAY");
    repeat (60) @(negedge clk);
    hold_manual = 0;
    wait_frames(20);
    read_status();
    if (status_value[STATUS_TA_PENDING]) fail("TA_PENDING still set");

    // state change during a hold
    wait_frames(60);
    hold_manual = 1;
    repeat (8) @(negedge clk);
    select_state(5, 64);
    read_status();
    if (!status_value[STATUS_STATE_PENDING]) fail("STATE_PENDING clear during the hold");
    expect_read(REG_ACTIVE, 32'h0000_0925, "ACTIVE during the hold");
    repeat (100) @(negedge clk);
    hold_manual = 0;
    wait_frames(90);
    wait_active(37, 5);

    // busy sequencer while settling
    capture_edge = edge_count;
    start_capture(3, 3333333, 11111111, 300);
    slot = probe_total - 1;
    expect_sequencer_busy("settling");
    settle_last = ahb_end_edge;

    // busy sequencer and capture memory while capturing
    wait_frames(340);
    capture_first = edge_count;
    expect_error(REG_CAPTURE + 16'h4, 0, 3'd2, 1, "capture read during a capture");
    expect_sequencer_busy("capturing");
    capture_last = ahb_end_edge;
    finish_capture(slot);
    if (status_value[STATUS_CAPTURE_BUSY]) fail("STATUS.CAPTURE_BUSY still set with CAPTURE_DONE");
    check_capture(3, capture_edge, "capture");
    if (capture_offset >= 0) begin
      if (settle_last >= taken_edge[capture_offset])
        fail("the checks while settling ended after the first captured pair");
      if (capture_first <= taken_edge[capture_offset] || capture_last >= taken_edge[capture_offset + 511])
        fail("the checks while capturing fell outside the captured pairs");
    end
    reg_write(REG_PASS_CFG, 32'h0001_0000);
    clear_status(32'h8);
    reg_write(REG_CAL_CMD, 32'h2);
    expect_error(REG_CAPTURE + 16'h10, 0, 3'd2, 1, "capture read during a pass");
    expect_error(REG_ACC, 1, 3'd2, 1, "accumulator write during a pass");
    wait_status(STATUS_PASS_DONE, 3000, "STATUS.PASS_DONE");
    read_accumulators();
    for (int j = 0; j < 64; j++) begin
      preset_real[j] = accumulator_real[j];
      preset_imag[j] = accumulator_imag[j];
    end
    check_pass(0, 1, preset_real, preset_imag, "pass after the busy accesses");

    // A second accumulator write waits for the first, so it completes only after the release.
    hold_manual = 1;
    repeat (8) @(negedge clk);
    reg_read(REG_ACC + 16'h20, first);
    write_accumulator(1, 0, 64'sh12_3456_789A);
    read_status();
    if (!status_value[STATUS_ACC_PENDING]) fail("ACC_PENDING clear during the hold");
    expect_read(REG_ACC + 16'h10, 32'h3456_789A, "pending accumulator write");
    expect_read(REG_ACC + 16'h14, 32'h0000_0012, "pending accumulator write, upper part");
    expect_read(REG_ACC + 16'h20, first, "accumulator 2 during the hold");
    second_done = 0;
    fork
      begin
        reg_write(REG_ACC + 16'h20, 32'hCAFE_0001);
        second_done = edge_count;
      end
      begin
        repeat (300) @(negedge clk);
        release_edge = edge_count;
        hold_manual = 0;
      end
    join
    if (second_done < release_edge) fail("second accumulator write completed during the hold");
    wait_frames(8);
    expect_read(REG_ACC + 16'h10, 32'h3456_789A, "accumulator 1 after the hold");
    expect_read(REG_ACC + 16'h20, 32'hCAFE_0001, "accumulator 2 after the hold");

    // pass start in a hold
    read_accumulators();
    for (int j = 0; j < 64; j++) begin
      preset_real[j] = accumulator_real[j];
      preset_imag[j] = accumulator_imag[j];
    end
    // The pass must take the base lag written during the hold, not the one in force before it.
    reg_write(REG_PASS_CFG, 32'h0001_000A);
    clear_status(32'h8);
    hold_manual = 1;
    repeat (8) @(negedge clk);
    reg_write(REG_PASS_CFG, 32'h0000_0002);
    reg_write(REG_CAL_CMD, 32'h2);
    read_status();
    if (!status_value[STATUS_CMD_PENDING]) fail("CMD_PENDING clear during the hold");
    repeat (200) @(negedge clk);
    read_accumulators();
    for (int j = 0; j < lags; j++)
      if (accumulator_real[j] != preset_real[j] || accumulator_imag[j] != preset_imag[j])
        fail($sformatf("accumulator %0d moved during the hold", j));
    hold_manual = 0;
    wait_status(STATUS_PASS_DONE, 3000, "STATUS.PASS_DONE");
    read_accumulators();
    check_pass(2, 0, preset_real, preset_imag, "pass started during a hold");

    // sticky bits
    read_status();
    if (!status_value[STATUS_CAPTURE_DONE] || !status_value[STATUS_PASS_DONE]) fail("done bits not sticky");
    reg_write(REG_STATUS, 32'hC);
    read_status();
    if (status_value[STATUS_CAPTURE_DONE] || status_value[STATUS_PASS_DONE]) fail("done bits did not clear");
    wait_frames(20);

    check_segment("ahb");
  endtask

  // ---------------------------------------------------------------------------
  // Underrun and timing-advance limits
  // ---------------------------------------------------------------------------

  task automatic run_limits();
    logic [79:0] weights;
    load_case("workload");
    for (int l = 0; l < 4; l++) begin
      weights = '0;
      weights[20*l +: 10] = 10'd511;
      write_matrix_entry(12 + l, weights);
    end
    own_state(4, 2, 0, 0, 300, 5, 0, 1, 1023);
    wait_lock();
    reg_write(REG_TA_STEP, 32'h05);
    repeat (80) @(negedge clk);
    read_status();
    if (status_value[STATUS_TA_PENDING]) fail("a step written while transmission is disabled is pending");
    configure(3, 4, 100);
    enable_transmit(100);
    start_sources(9000, 0, 0, 1);
    wait_frames(150);

    // backward and forward limits
    ta_command(-64);
    wait_frames(10);
    record_status();
    clear_status(32'h2);
    wait_frames(170);
    ta_command(-64);
    wait_frames(10);
    record_status();
    wait_frames(20);
    ta_command(-65);
    wait_frames(10);
    record_status();
    clear_status(32'h2);
    wait_frames(20);
    ta_command(5);
    wait_frames(10);
    record_status();
    wait_frames(20);
    for (int i = 0; i < 3; i++) begin
      ta_command(127);
      wait_frames(10);
      record_status();
      clear_status(32'h3);
      wait_frames(20);
    end
    wait_frames(150);
    record_status();
    clear_status(32'h3);

    // one layer underruns
    disable_transmit();
    reg_write(REG_START_LEVEL, 32'd16);
    enable_transmit(16);
    start_sources(9000, 0, 1, 0);
    wait_frames(90);
    record_status();
    source_pause_index[2] = source_next[2] + 2;
    source_pause_edges[2] = 160;
    wait_frames(100);
    record_status();
    clear_status(32'h1);
    wait_frames(80);
    record_status();

    // A second backward step near the ready limit may reach only the words not yet overwritten. The
    // sources stop once the buffers are full, so that no sample is taken while a step is in flight, and
    // each layer stops two samples after the one before, so that the last layer bounds the step.
    disable_transmit();
    reg_write(REG_START_LEVEL, 32'd440);
    enable_transmit(440);
    start_sources(540, 546, 0, 1);
    for (int l = 0; l < 4; l++) source_limit[l] = 540 + 2 * l;
    wait_sources_done(400);
    clear_status(32'h3);
    ta_command(-64);
    wait_step_taken();
    ta_command(-64);
    wait_frames(10);
    record_status();
    wait_frames(100);
    record_status();
    check_segment("limits");
    if (ta_applied[ta_total - 1] < 0 || !ta_clamped[ta_total - 1])
      fail("the second backward step near the ready limit was not clamped");
  endtask

  // ---------------------------------------------------------------------------
  // Delay limits, a delay change in flight and a restart
  // ---------------------------------------------------------------------------

  task automatic run_delay();
    int level;
    load_case("delay_limits");
    if (case_frames == 0) return;
    source_use_case = 1;
    load_case_tables();
    level = int'(case_setup[3]);
    own_state(7, 200, 5, 37, 1000, 254, 0, 1, 512);
    wait_lock();
    configure(int'(case_setup[0]), int'(case_setup[1]), level);
    enable_transmit(level);
    start_sources(9000, level, 1, 0);
    wait_frames(level / 2 + case_frames + 300);

    // delay change in flight
    select_state(7, 64);
    wait_frames(150);

    // restart over old words
    disable_transmit();
    reg_write(REG_START_LEVEL, 32'd16);
    source_use_case = 0;
    source_salt = 9;
    enable_transmit(16);
    start_sources(9000, 0, 2, 0);
    wait_frames(320);
    check_segment("delay");
    compare_expected("delay_limits", -1);
  endtask

  // ---------------------------------------------------------------------------
  // Saturation of every saturating result
  // ---------------------------------------------------------------------------

  task automatic run_saturation();
    int level;
    int slot;
    int capture_edge;
    int high_fb;
    int high_tx;
    longint preset_real [64];
    longint preset_imag [64];
    longint limit;
    int final_read;
    load_case("saturation");
    if (case_frames == 0) return;
    load_clips("saturation");
    source_use_case = 1;
    load_case_tables();
    level = int'(case_setup[3]);
    wait_lock();
    configure(int'(case_setup[0]), int'(case_setup[1]), level);
    enable_transmit(level);
    start_sources(9000, 16, 0, 1);
    wait_frames(case_frames + 60);

    // full-scale capture
    loop_sweep = 1;
    capture_edge = edge_count;
    start_capture(0, 262144, 262144, 4);
    slot = probe_total - 1;
    finish_capture(slot);
    if (status_value[STATUS_CAPTURE_HELD]) fail("STATUS.CAPTURE_HELD set by a capture without holds");
    check_capture(0, capture_edge, "full-scale capture");
    high_fb = 0;
    high_tx = 0;
    if (capture_offset >= 0)
      for (int n = 0; n < 512; n++) begin
        if ($signed(taken_fb[capture_offset + n][11:0]) >= 2040) high_fb++;
        if ($signed(taken_dac[capture_offset + n][15:0]) >= 32640) high_tx++;
      end
    if (high_fb == 0 || high_tx == 0) fail($sformatf("capture saw %0d and %0d values that round to +128", high_fb, high_tx));

    // accumulators near limits
    limit = (longint'(1) <<< 39) - 1;
    for (int j = 0; j < lags; j++) begin
      if (j % 2 == 0) begin
        preset_real[j] = (correlation_real[j] >= 0) ? limit - correlation_real[j] / 2 : -limit - 1 - correlation_real[j] / 2;
        preset_imag[j] = (correlation_imag[j] >= 0) ? limit - correlation_imag[j] / 2 : -limit - 1 - correlation_imag[j] / 2;
      end else begin
        preset_real[j] = (correlation_real[j] >= 0) ? limit - correlation_real[j] : -limit - 1 - correlation_real[j];
        preset_imag[j] = (correlation_imag[j] >= 0) ? -limit - 1 + 5 : limit - 5;
      end
      write_accumulator(j, 0, preset_real[j]);
      write_accumulator(j, 1, preset_imag[j]);
    end
    run_pass(0, 0);
    read_accumulators();
    check_pass(0, 0, preset_real, preset_imag, "saturating merge");
    loop_sweep = 0;
    wait_frames(20);

    // clip counters at the end
    freeze();
    final_read = clip_log_total;
    clip_read_all();
    unfreeze();

    check_segment("saturation");
    compare_expected("saturation", slot);
    clip_check();
    clip_case_check("saturation", slot, final_read);
  endtask

  // ---------------------------------------------------------------------------
  // Lag search over two passes
  // ---------------------------------------------------------------------------

  task automatic run_lag_search();
    int slot;
    int capture_edge;
    int peak;
    int top;
    real best;
    real power;
    longint zeros [64];
    longint measured_real [128];
    longint measured_imag [128];
    load_case("workload");
    load_case_tables();
    own_state(6, 10, 50, 20, 60, 0, 0, 30, 70);
    wait_lock();
    configure(37, 6, 32);
    loop_chain = 2;
    loop_delay = 40;
    enable_transmit(32);
    start_sources(9000, 0, 2, 0);
    wait_frames(200);
    capture_edge = edge_count;
    start_capture(2, 4578174, 13166385, 64);
    slot = probe_total - 1;
    finish_capture(slot);
    if (status_value[STATUS_CAPTURE_HELD]) fail("STATUS.CAPTURE_HELD set by a capture without holds");
    check_capture(2, capture_edge, "lag search capture");
    for (int j = 0; j < 64; j++) zeros[j] = 0;

    // Passes over lags 0 to 63. The next base lag is written while a pass runs, and that pass keeps its
    // own lags.
    top = 0;
    reg_write(REG_PASS_CFG, 32'h0001_0000);
    for (int base = 0; base < 64; base += lags) begin
      clear_status(32'h8);
      reg_write(REG_CAL_CMD, 32'h2);
      if (base + lags < 64) begin
        reg_write(REG_PASS_CFG, {15'h0, 1'b1, 7'h0, 9'(base + lags)});
        read_status();
        if (!status_value[STATUS_PASS_BUSY] || status_value[STATUS_PASS_DONE])
          fail($sformatf("pass at base lag %0d was not running when the next base lag was written", base));
      end
      wait_status(STATUS_PASS_DONE, 3000, "STATUS.PASS_DONE");
      read_accumulators();
      check_pass(base, 1, zeros, zeros, $sformatf("pass at base lag %0d", base));
      for (int j = 0; j < lags; j++) begin
        measured_real[base + j] = accumulator_real[j];
        measured_imag[base + j] = accumulator_imag[j];
      end
      top = base + lags;
    end
    peak = -1;
    best = -1.0;
    for (int lag = 0; lag < top && lag < 128; lag++) begin
      power = (real'(measured_real[lag]) ** 2 + real'(measured_imag[lag]) ** 2) / (real'(512 - lag) ** 2);
      if (power > best) begin
        best = power;
        peak = lag;
      end
    end
    $display("lag search: LAGS %0d, peak at lag %0d over lags 0 to %0d", lags, peak, top - 1);
    if (peak != 40) fail($sformatf("lag search found the peak at %0d, the loop delay is 40", peak));
    wait_frames(20);
    check_segment("lag search");
  endtask

  // ---------------------------------------------------------------------------
  // Clip counters from each unit
  // ---------------------------------------------------------------------------

  task automatic run_clip_sources();
    int level;
    int final_read;
    int added;
    int wanted;
    int guard;
    int frozen_from;
    int previous [8];
    int lengths [$];
    load_case("clip_sources");
    if (case_frames == 0) return;
    load_clips("clip_sources");
    $readmemh("tests/cases/clips/clip_sources/episodes.hex", case_episodes);
    source_use_case = 1;
    load_case_tables();
    level = int'(case_setup[3]);
    wait_lock();
    configure(int'(case_setup[0]), int'(case_setup[1]), level);
    enable_transmit(level);
    start_sources(case_frames, 0, 0, 1);

    // Holds at every phase while the episodes run. The interpolators catch up after each, so the buffers hold up to
    // 15 samples more than the start level when the bench reads in a gap.
    lengths = '{1, 2, 3, 5, 4, 3, 2, 5};
    plan_holds(edge_count + 200, 43, 12, 1, lengths);

    // counts added by each episode, read in the gap after it
    for (int c = 0; c < 8; c++) previous[c] = 0;
    for (int e = 0; e < 3; e++) begin
      guard = 0;
      while (source_next[0] < int'(case_episodes[9 * e]) + 35 && guard < 20000) begin
        @(negedge clk);
        guard++;
      end
      frozen_from = edge_count;
      freeze();
      clip_read_all();
      for (int c = 0; c < 8; c++) begin
        added = int'(clip_seen[c][15:0]) - previous[c];
        wanted = int'(case_episodes[9 * e + 1 + c]) - ((e > 0) ? int'(case_episodes[9 * (e - 1) + 1 + c]) : 0);
        if (added != wanted)
          fail($sformatf("episode %0d: %s rose by %0d, the reference model by %0d", e, clip_name(c), added, wanted));
        previous[c] = int'(clip_seen[c][15:0]);
      end
      $display("episode %0d: PRE_CLIP %0d %0d %0d %0d, OUT_CLIP %0d %0d %0d %0d", e, previous[0], previous[1],
               previous[2], previous[3], previous[4], previous[5], previous[6], previous[7]);
      unfreeze();

      // The interpolators wait out the freeze, so that they do not run ahead of the episodes.
      for (int l = 0; l < 4; l++) source_start[l] += edge_count - frozen_from;
    end
    plan_earliest.delete();
    plan_phase.delete();
    plan_length.delete();

    // whole case against the reference counts
    wait_sources_done(400);
    wait_frames(30);
    freeze();
    final_read = clip_log_total;
    clip_read_all();
    for (int c = 0; c < 8; c++)
      if (clip_seen[c][15:0] !== case_counts[c])
        fail($sformatf("%s reads %0d after the case, counts.hex %0d", clip_name(c), clip_seen[c][15:0], case_counts[c]));
    unfreeze();
    wait_frames(8);

    check_segment("clip sources");
    compare_expected("clip_sources", -1);
    clip_check();
    clip_case_check("clip sources", -1, final_read);
  endtask

  // ---------------------------------------------------------------------------
  // Clip counters at the edge of an increment, in holds and across a reset
  // ---------------------------------------------------------------------------

  // With pattern 1 every result saturates: the layers give a square wave of 30,000 and all sixteen weights are 511,
  // so each precoder result stands at a limit in both parts, and the four-sample steps in I and Q make every
  // interpolator window overshoot in one of them.
  task automatic start_clip_stream(input int pattern);
    logic [79:0] weights;
    weights = '0;
    for (int a = 0; a < 4; a++) weights[20*a +: 10] = 10'd511;
    for (int l = 0; l < 4; l++) write_matrix_entry(80 + l, weights);
    own_state(11, 0, 256, 1, 512, 2, 700, 5, 900);
    wait_lock();
    transmit_known = 0;
    configure(20, 11, 2);
    source_pattern = pattern;
    enable_transmit(2);
    start_sources(FAR, 0, 0, 1);
    wait_frames(40);
  endtask

  task automatic clip_clear_all();
    freeze();
    for (int c = 0; c < 8; c++) clip_clear(c, mix(c, 31));
    clip_read_all();
    for (int c = 0; c < 8; c++) begin
      if (clip_seen[c] !== 32'h0) fail($sformatf("%s reads %h after a clear in a hold", clip_name(c), clip_seen[c]));
      clip_track[c] = 0;
    end
    unfreeze();
  endtask

  // Pattern 2 repeats every 28 frames, and each chain clips at some frames of the period only. A hold finds a
  // pending increment on a chain only where the result registered just before it clipped, and the frames at which
  // the phase holds land follow the ratio of the two clocks. These holds follow each frame of one period once,
  // five frames apart, at the edge that registers the interpolator outputs and then at the edge that registers the
  // precoder results, and every counter of that kind is read and cleared inside each.
  localparam int CLIP_PATTERN_FRAMES = 28;
  localparam int CLIP_PERIOD_STEP    = 5;

  task automatic clip_period_holds();
    logic [31:0] value;
    int target;
    int last;
    int hold_edge;
    int guard;
    wait_released();
    target = frame_total + 4;
    for (int kind = 1; kind >= 0; kind--) begin
      for (int n = 0; n < CLIP_PATTERN_FRAMES; n++) begin
        wait_released();
        last = frame_total - 1;
        hold_edge = bound_edge[last] + 4 * (target - last) + (kind ? 0 : PRE_CLIP_EDGES - 1);
        if (hold_edge <= edge_count + 2)
          fail($sformatf("the hold after frame %0d could not be planned before edge %0d", target, hold_edge));
        plan_earliest.push_back(hold_edge);
        plan_phase.push_back((hold_edge - lock_edge) % 8);
        plan_length.push_back(420);
        guard = 0;
        while (tx_hold !== 1'b1 && guard < 400) begin
          @(negedge clk);
          guard++;
        end
        repeat (3) @(negedge clk);
        if (held_edge[hold_edge] || !held_edge[hold_edge + 1])
          fail($sformatf("the hold planned after edge %0d of frame %0d started elsewhere", hold_edge, target));
        for (int c = 0; c < 4; c++) begin
          clip_read(4 * kind + c, value);
          clip_clear(4 * kind + c, mix(n, 19 + c));
        end
        clip_read(4 * kind + n % 4, value);
        if (value !== 32'h0) fail($sformatf("%s reads %h after a clear in a hold", clip_name(4 * kind + n % 4), value));
        if (tx_hold !== 1'b1) fail("the accesses inside a hold outlasted it");
        target += CLIP_PERIOD_STEP;
      end
    end
    wait_released();
  endtask

  task automatic run_clip_edges();
    logic [31:0] value;
    logic [31:0] first;
    int counter;
    int other;
    int slot;
    int capture_edge;
    int tries;
    int guard;
    bit error;
    int phases [$];
    start_clip_stream(2);
    clip_clear_all();

    // Timed accesses. Their rests of 8 to 14 hclk cycles move the address phase over every offset from the compute
    // edges, so some of them are taken at the very edge of an increment.
    capture_edge = edge_count;
    for (int i = 0; i < 200; i++) begin
      if (i == 20) begin
        start_capture(2, 4578174, 13166385, 4);
        slot = probe_total - 1;
      end
      if (i == 32) finish_capture(slot);
      rest_hclk(CLIP_IDLE + int'(mix(i, 3) % 7));
      counter = int'(mix(i, 5) % 8);
      if (mix(i, 7) % 2 == 0) begin
        clip_clear(counter, mix(i, 11));
        rest_hclk(CLIP_IDLE + int'(mix(i, 13) % 5));
      end
      clip_read(counter, value);
    end
    check_capture(2, capture_edge, "capture over saturated results");

    // Holds registered at each phase of a frame pair. At phase 0 the output register has just taken a saturated
    // result, and at phase 3 the precoder's, so its increment waits for the first unheld edge after the hold.
    phases = '{0, 3, 4, 7, 1, 2, 5, 6};
    foreach (phases[p]) begin
      counter = ((phases[p] % 4 == 0) ? 4 : 0) + p % 4;
      other = ((phases[p] % 4 == 0) ? 4 : 0) + (p + 1) % 4;
      plan_earliest.push_back(edge_count + 20);
      plan_phase.push_back(phases[p]);
      plan_length.push_back(420);
      guard = 0;
      while (tx_hold !== 1'b1 && guard < 400) begin
        @(negedge clk);
        guard++;
      end
      repeat (3) @(negedge clk);
      clip_read(counter, first);
      clip_clear(other, mix(p, 17));
      clip_read(other, value);
      if (value !== 32'h0) fail($sformatf("%s reads %h after a clear in a hold", clip_name(other), value));
      clip_read(counter, value);
      if (value !== first) fail($sformatf("%s moved from %h to %h inside a hold", clip_name(counter), first, value));
      if (tx_hold !== 1'b1) fail("the accesses inside a hold outlasted it");
      guard = 0;
      while (tx_hold === 1'b1 && guard < 1000) begin
        @(negedge clk);
        guard++;
      end
      rest_hclk(CLIP_IDLE);
      clip_read(other, value);
      rest_hclk(CLIP_IDLE);
      clip_read(counter, value);
    end
    clip_period_holds();

    // HOLD_SEEN at the edges of holds, judged under the same take edges
    hold_seen_trials(36);
    wait_frames(20);

    check_segment("clip edges");
    clip_fit_on = 1;
    clip_check();
    clip_fit_on = 0;
    if (seen_entry_reads < 2 || seen_next_reads < 2 || seen_realign_clears < 2 || seen_release_clears < 2)
      fail($sformatf("STATUS.HOLD_SEEN: %0d and %0d reads at and after a first held edge, %0d and %0d clears at a realignment edge and after a hold, at least 2 each wanted",
                     seen_entry_reads, seen_next_reads, seen_realign_clears, seen_release_clears));
    for (int kind = 0; kind < 2; kind++) begin
      if (clip_edge_writes[kind] < 2 || clip_edge_reads[kind] < 2)
        fail($sformatf("%s: %0d writes and %0d reads at the edge of an increment, at least 2 each wanted",
                       kind ? "OUT_CLIP" : "PRE_CLIP", clip_edge_writes[kind], clip_edge_reads[kind]));
      if (clip_held_reads[kind] < 2 || clip_held_writes[kind] < 2)
        fail($sformatf("%s: %0d reads and %0d writes in a hold before a pending increment, at least 2 each wanted",
                       kind ? "OUT_CLIP" : "PRE_CLIP", clip_held_reads[kind], clip_held_writes[kind]));
    end

    // compute reset in mid-count
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    clip_note_reset();
    repeat (40) @(negedge clk);
    transmit_known = 0;
    for (int l = 0; l < 4; l++) source_active[l] = 0;
    #(clk_period * 0.45);
    rst_n = 1'b1;

    // first access after the reset, then every counter
    tries = 0;
    error = 1;
    while (error && tries < 80) begin
      ahb_transfer(clip_address(6), 0, '0, 3'd2, TRANS_NONSEQ, value, error);
      tries++;
    end
    $display("compute reset while counting: %0d tries to OKAY, OUT_CLIP[2] reads %h", tries, value);
    if (error) fail("clip counter accesses still answer ERROR after the reset");
    else if (value !== 32'h0) fail($sformatf("OUT_CLIP[2] reads %h in the first access after a reset", value));
    clip_read_all();
    for (int c = 0; c < 8; c++)
      if (clip_seen[c] !== 32'h0) fail($sformatf("%s reads %h after a reset", clip_name(c), clip_seen[c]));
    clip_clear(3, 32'hFFFF_FFFF);

    // counting again from zero
    start_clip_stream(2);
    freeze();
    clip_read_all();
    unfreeze();
    wait_frames(20);
    check_segment("clip edges after the reset");
    clip_check();
  endtask

  // ---------------------------------------------------------------------------
  // Clip counters at their limit
  // ---------------------------------------------------------------------------

  task automatic clip_read_tracked(input string what);
    freeze();
    clip_read_all();
    for (int c = 0; c < 8; c++)
      if (clip_seen[c] !== 32'(clip_track[c]))
        fail($sformatf("%s: %s reads %0d, %0d saturated results since its clear", what, clip_name(c), clip_seen[c],
                       clip_track[c]));
    $display("%s: PRE_CLIP %0d %0d %0d %0d, OUT_CLIP %0d %0d %0d %0d", what, clip_seen[0], clip_seen[1], clip_seen[2],
             clip_seen[3], clip_seen[4], clip_seen[5], clip_seen[6], clip_seen[7]);
    unfreeze();
  endtask

  task automatic run_clip_limit();
    logic [31:0] value;
    start_clip_stream(1);
    clip_clear_all();
    clip_period_from = clip_boundaries + 4;

    // The first stretch is also judged by the bench model, which the bounded records allow for 32,768 frames.
    for (int i = 0; i < 3; i++) begin
      wait_boundaries(3000);
      clip_read_tracked("model stretch");
    end
    wait_frames(20);
    check_segment("clip limit");
    clip_check();

    // up to the limit, over it, and a clear at the limit
    wait_boundaries(CLIP_LIMIT - 2 - clip_track[0]);
    clip_read_tracked("below the limit");
    wait_boundaries(4);
    clip_read_tracked("at the limit");
    for (int c = 0; c < 8; c++)
      if (clip_seen[c] !== 32'(CLIP_LIMIT)) fail($sformatf("%s reads %0d past the limit", clip_name(c), clip_seen[c]));
    wait_boundaries(50);
    clip_read_tracked("held at the limit");
    freeze();
    clip_clear(5, 32'h0);
    clip_clear(2, 32'hFFFF_FFFF);
    clip_track[5] = 0;
    clip_track[2] = 0;
    unfreeze();
    wait_boundaries(10);
    clip_read_tracked("cleared at the limit");
    read_status();
    if (status_value[STATUS_UNDERRUN]) fail("the saturating stream underran");
  endtask

  // ---------------------------------------------------------------------------
  // Minimum compute resets against the bridge
  // ---------------------------------------------------------------------------

  // Every access is answered within 16 hclk cycles when no reset meets it, so one still waiting after 100 has
  // stalled the bus.
  localparam int SHORT_WAIT_LIMIT = 100;
  localparam int SHORT_TRIES      = 20;

  int short_cases  = 0;
  int short_stalls = 0;

  function automatic longint picoseconds(realtime value);
    return longint'(value * 1000.0);
  endfunction

  // The address phase is hclk edge H0, and the internal reset acts 1 to 5 ps after edge H(lead), which comes
  // before H0 when lead is negative. rst_n is sampled low at low_edges clk edges.
  task automatic short_reset_case(input int lead, input int low_edges, input bit stretch, input bit write);
    string       what;
    longint      clk_ps;
    longint      hclk_ps;
    longint      now_ps;
    longint      last_edge_ps;
    longint      reset_ps;
    longint      address_ps;
    int          offset;
    int          searched;
    int          entry;
    int          waits;
    int          tries;
    bit          stalled;
    bit          cut_error;
    bit          error;
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] cut_data;
    logic [31:0] data;
    logic [31:0] info;

    short_cases++;
    entry = 100 + short_cases;
    address = write ? REG_CAL + 16'(4 * entry) : REG_INFO;
    info = {16'h0, 8'(REVISION), 8'(lags)};
    what = $sformatf("case %0d (%s at H0, internal reset of %0d clk cycles after H%0d)", short_cases,
                     write ? "CAL write" : "INFO read", low_edges, lead);

    // values that show the reset and the write
    reg_write(REG_START_LEVEL, 32'(100 + short_cases));
    if (write) write_cal_entry(entry, short_cases, 3 * short_cases);
    old_value = cal_table[entry];
    new_value = {14'h0, 10'(mix(short_cases, 5)), 8'(short_cases + 50)};
    rest_hclk(4);

    // periods
    @(posedge clk);
    now_ps = picoseconds($realtime);
    @(posedge clk);
    clk_ps = picoseconds($realtime) - now_ps;
    hclk_ps = picoseconds(hclk_period);

    // The internal reset rises at the third clk edge that samples rst_n low. Wait until hclk edge H(lead) falls
    // 1 to 5 ps before a clk edge.
    searched = 0;
    offset = 0;
    while ((offset < 1 || offset > 5) && searched < 1000) begin
      @(posedge hclk);
      now_ps = picoseconds($realtime);
      last_edge_ps = now_ps + hclk_ps * (((lead > 0) ? lead : 0) + 1);
      offset = int'(clk_ps - (last_edge_ps - picoseconds(clk_rise_time)) % clk_ps);
      searched++;
    end
    if (offset < 1 || offset > 5) begin
      fail($sformatf("reset_short %s: no hclk edge lay 1 to 5 ps before a clk edge in 1000 cycles", what));
      return;
    end
    reset_ps = last_edge_ps + offset;
    what = $sformatf("case %0d (%s at H0, internal reset of %0d clk cycles from %0d ps after H%0d%s)", short_cases,
                     write ? "CAL write" : "INFO read", low_edges, offset, lead,
                     stretch ? $sformatf(", H%0d 2.51 ns after it", lead + 1) : "");
    if (lead >= 0) address_ps = now_ps + hclk_ps;
    else address_ps = last_edge_ps - lead * hclk_ps + (stretch ? 10 : 0);

    fork
      begin
        if (lead < 0) begin
          #((last_edge_ps - now_ps) / 1000.0 + 0.1);
          repeat (-lead - 1) @(posedge hclk);
        end
        ahb_transfer(address, write, new_value, 3'd2, TRANS_NONSEQ, cut_data, cut_error);
      end
      begin
        @(ahb_address_phase);
        if (picoseconds($realtime) != address_ps)
          fail($sformatf("reset_short %s: address phase at %0d ps, planned at %0d ps", what,
                         picoseconds($realtime), address_ps));
      end

      // pin low just after edge K, internal reset from edge K+3
      begin
        #((reset_ps - now_ps - 3 * clk_ps - clk_ps / 2) / 1000.0);
        @(posedge clk);
        if (picoseconds($realtime) != reset_ps - 3 * clk_ps)
          fail($sformatf("reset_short %s: rst_n planned after the clk edge at %0d ps, not %0d ps", what,
                         reset_ps - 3 * clk_ps, picoseconds($realtime)));
        #(clk_period * 0.3);
        rst_n = 1'b0;
        repeat (low_edges) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end

      // The hclk period after the last edge before the reset is 10 ps longer, within the 20 ps setup
      // uncertainty of the clocks. A minimum pulse at 626 ps then lies between two hclk edges.
      begin
        if (stretch) begin
          #((last_edge_ps - now_ps) / 1000.0 + 0.1);
          hclk_stretch = 0.010;
        end
      end
    join
    waits = ahb_waits;
    stalled = ahb_cut;
    repeat (4) @(posedge clk);

    // The compute reset reaches the fabric through a two-stage synchronizer, and the fabric acts on it one edge
    // later. An access that started before the reset and is not answered by the third hclk edge after the reset
    // rises has therefore waited while the fabric saw it, and must end with ERROR. An access that starts later
    // may be refused or served.
    if (stalled) begin
      short_stalls++;
      fail($sformatf("reset_short %s: ahb_hreadyout still low %0d hclk cycles after the address phase", what,
                     SHORT_WAIT_LIMIT));

      // only a fabric reset frees the bus
      hresetn = 1'b0;
      repeat (6) @(negedge hclk);
      hresetn = 1'b1;
      repeat (3) @(posedge hclk);
    end else if (!cut_error && lead >= 0 && waits - lead > 3) begin
      fail($sformatf("reset_short %s: answered OKAY %0d hclk edges after the internal reset rose, expected ERROR",
                     what, waits - lead));
    end else if (!cut_error && !write && cut_data !== info) begin
      fail($sformatf("reset_short %s: INFO answered OKAY with %h, expected %h", what, cut_data, info));
    end

    // next accesses
    tries = 0;
    error = 1;
    while (error && tries < SHORT_TRIES) begin
      ahb_transfer(REG_INFO, 0, '0, 3'd2, TRANS_NONSEQ, data, error);
      tries++;
      if (error && ahb_waits != 1)
        fail($sformatf("reset_short %s: ERROR after the reset took %0d wait cycles, not one", what, ahb_waits));
    end
    if (error) fail($sformatf("reset_short %s: INFO still answered ERROR after %0d tries", what, tries));
    else if (data !== info) fail($sformatf("reset_short %s: INFO read after the reset gave %h", what, data));
    expect_read(REG_START_LEVEL, 32'd32, $sformatf("reset_short %s, START_LEVEL after the reset", what));
    reg_write(REG_START_LEVEL, 32'(200 + short_cases));
    expect_read(REG_START_LEVEL, 32'(200 + short_cases),
                $sformatf("reset_short %s, START_LEVEL written back", what));
    if (write) begin
      reg_read(address, data);
      if (!stalled && !cut_error && data !== new_value)
        fail($sformatf("reset_short %s: write answered OKAY but the entry holds %h", what, data));
      else if (data !== new_value && data !== old_value)
        fail($sformatf("reset_short %s: cut write left %h", what, data));
      cal_table[entry] = data;
    end
    $display("reset_short %s: %s after %0d hclk cycles, next access OKAY at try %0d", what,
             stalled ? "stalled" : cut_error ? "ERROR" : "OKAY", waits, tries);
  endtask

  // ---------------------------------------------------------------------------
  // Minimum compute resets close together
  // ---------------------------------------------------------------------------

  localparam int PAIR_GAPS = 32;

  // Register checks after the compute reset, once an access has been answered OKAY
  task automatic short_reset_after(input string what);
    expect_read(REG_START_LEVEL, 32'd32, $sformatf("reset_short %s, START_LEVEL after the reset", what));
    reg_write(REG_START_LEVEL, 32'(200 + short_cases));
    expect_read(REG_START_LEVEL, 32'(200 + short_cases),
                $sformatf("reset_short %s, START_LEVEL written back", what));
  endtask

  // only a fabric reset frees the bus
  task automatic short_reset_free_bus();
    hresetn = 1'b0;
    repeat (6) @(negedge hclk);
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);
  endtask

  // The first internal reset acts 1 to 5 ps after H3, with H4 10 ps late, and the second gap clk cycles after the
  // first ends. INFO is read back to back from H0, each address phase in the last cycle of the response before,
  // so the slave looks at the report at every hclk edge but the second cycle of an ERROR. K2 is the last hclk edge
  // at or before the edge at which the second internal reset rises.
  task automatic short_pair_case(input int gap, input int low_edges);
    string       what;
    longint      clk_ps;
    longint      hclk_ps;
    longint      now_ps;
    longint      last_edge_ps;
    longint      reset_ps;
    longint      second_ps;
    longint      address_ps;
    longint      edge_ps;
    longint      previous_ps;
    longint      ack_ps;
    int          offset;
    int          searched;
    int          first_edge;
    int          first_reset;
    int          second_reset;
    int          first_seen;
    int          seen_edge;
    int          start_edge;
    int          decide_edge;
    int          now_edge;
    int          transfers;
    int          tries;
    bit          second_known;
    bit          merged;
    bit          checkable;
    bit          seen_at_third;
    bit          offered;
    bit          ready_before;
    bit          active;
    bit          decided;
    bit          error;
    bit          error_second;
    bit          stopping;
    bit          finished;
    bit          stalled;
    logic [31:0] data;
    logic [31:0] info;
    string       outcome;

    short_cases++;
    info = {16'h0, 8'(REVISION), 8'(lags)};
    reg_write(REG_START_LEVEL, 32'(100 + short_cases));
    rest_hclk(4);

    // periods
    @(posedge clk);
    now_ps = picoseconds($realtime);
    @(posedge clk);
    clk_ps = picoseconds($realtime) - now_ps;
    hclk_ps = picoseconds(hclk_period);

    // H3 falls 1 to 5 ps before a clk edge
    searched = 0;
    offset = 0;
    while ((offset < 1 || offset > 5) && searched < 1000) begin
      @(posedge hclk);
      now_ps = picoseconds($realtime);
      last_edge_ps = now_ps + hclk_ps * 4;
      offset = int'(clk_ps - (last_edge_ps - picoseconds(clk_rise_time)) % clk_ps);
      searched++;
    end
    what = $sformatf("case %0d (INFO reads from H0, internal resets of %0d clk cycles, the first %0d ps after H3, ",
                     short_cases, low_edges, offset);
    what = {what, $sformatf("the second %0d clk cycles after the first ends)", gap)};
    if (offset < 1 || offset > 5) begin
      fail($sformatf("reset_short %s: no hclk edge lay 1 to 5 ps before a clk edge in 1000 cycles", what));
      return;
    end
    reset_ps = last_edge_ps + longint'(offset);
    second_ps = reset_ps + longint'(low_edges) * clk_ps + longint'(gap) * clk_ps;
    address_ps = now_ps + hclk_ps;

    first_edge = 0;
    first_reset = 0;
    second_reset = 0;
    second_known = 0;
    first_seen = -1;
    seen_edge = -1;
    seen_at_third = 0;
    merged = 0;
    checkable = 0;
    transfers = 0;
    tries = 0;
    stalled = 0;

    fork
      // back-to-back reads
      begin
        @(negedge hclk);
        first_edge = hclk_count + 1;
        first_reset = first_edge + 3;
        previous_ps = picoseconds(hclk_rise_time);
        ahb_hsel = 1'b1;
        ahb_htrans = TRANS_NONSEQ;
        ahb_haddr = REG_INFO;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
        offered = 1;
        ready_before = (ahb_hreadyout === 1'b1);
        active = 0;
        decided = 0;
        error = 0;
        error_second = 0;
        stopping = 0;
        finished = 0;
        while (!finished) begin
          @(negedge hclk);
          now_edge = hclk_count;
          edge_ps = picoseconds(hclk_rise_time);
          if (!second_known) begin
            if (edge_ps <= second_ps) second_reset = now_edge;
            else second_known = 1;
          end

          if (error_second) begin
            if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b1)
              fail($sformatf("reset_short %s: ERROR response lost hresp before its second cycle", what));
            error_second = 0;
          end

          // this edge ends the response in progress and takes the address offered
          if (ready_before) begin
            if (active) begin
              active = 0;
              if (stopping) finished = 1;
            end
            if (offered) begin
              active = 1;
              decided = 0;
              start_edge = now_edge;
              transfers++;
              if (transfers == 1 && edge_ps != address_ps)
                fail($sformatf("reset_short %s: address phase at %0d ps, planned at %0d ps", what, edge_ps,
                               address_ps));
              if (second_known && start_edge >= second_reset + 3) tries++;
            end
          end

          // response
          if (active && !decided) begin
            if (ahb_hresp === 1'b1) begin
              decided = 1;
              error = 1;
              decide_edge = now_edge;
              if (ahb_hreadyout === 1'b1)
                fail($sformatf("reset_short %s: one-cycle ERROR response", what));
              else
                error_second = 1;
            end
            else if (ahb_hreadyout === 1'b1) begin
              decided = 1;
              error = 0;
              decide_edge = now_edge;
              data = ahb_hrdata;
            end
            else if (now_edge - start_edge >= SHORT_WAIT_LIMIT) begin
              stalled = 1;
              finished = 1;
            end

            if (decided && error) begin
              if (transfers == 1) begin
                first_seen = decide_edge;
                ack_ps = reset_ps + ((previous_ps - reset_ps + clk_ps - 1) / clk_ps + 1) * clk_ps;
                merged = second_ps <= ack_ps;
              end
              if (second_known && decide_edge >= second_reset + 3 && seen_edge < 0) seen_edge = decide_edge;
              if (second_known && decide_edge == second_reset + 3) seen_at_third = 1;
              if (tries >= SHORT_TRIES) begin
                fail($sformatf("reset_short %s: INFO still answered ERROR after %0d tries", what, tries));
                stopping = 1;
              end
            end
            else if (decided) begin
              if (data !== info)
                fail($sformatf("reset_short %s: INFO answered OKAY with %h, expected %h", what, data, info));
              if (start_edge <= first_reset && decide_edge - first_reset > 3)
                fail($sformatf("reset_short %s: answered OKAY %0d hclk edges after the first reset rose, not ERROR",
                               what, decide_edge - first_reset));
              if (second_known && start_edge <= second_reset && decide_edge - second_reset > 3)
                fail($sformatf("reset_short %s: answered OKAY %0d hclk edges after the second reset rose, not ERROR",
                               what, decide_edge - second_reset));
              if (second_known && start_edge >= second_reset + 3) stopping = 1;
            end
          end

          // The slave takes no address in the second cycle of an ERROR, so K2+2 gets none, to have the slave
          // look at the report at K2+3.
          if (second_known && now_edge == second_reset + 2)
            checkable = !(ahb_hreadyout !== 1'b1 && ahb_hresp === 1'b1);
          previous_ps = edge_ps;
          ready_before = (ahb_hreadyout === 1'b1);
          offered = !finished && !stopping && !(ready_before && second_known && now_edge + 1 == second_reset + 2);
          ahb_hsel = offered;
          ahb_htrans = offered ? TRANS_NONSEQ : TRANS_IDLE;
        end
        ahb_hsel = 1'b0;
        ahb_htrans = TRANS_IDLE;
      end

      // two pulses, each pin low just after edge K and internal reset from edge K+3
      begin
        #((reset_ps - now_ps - 3 * clk_ps - clk_ps / 2) / 1000.0);
        @(posedge clk);
        if (picoseconds($realtime) != reset_ps - 3 * clk_ps)
          fail($sformatf("reset_short %s: rst_n planned after the clk edge at %0d ps, not %0d ps", what,
                         reset_ps - 3 * clk_ps, picoseconds($realtime)));
        #(clk_period * 0.3);
        rst_n = 1'b0;
        repeat (low_edges) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
        repeat (gap) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        if (picoseconds($realtime) != second_ps)
          fail($sformatf("reset_short %s: second internal reset planned at %0d ps, not %0d ps", what, second_ps,
                         picoseconds($realtime)));
        repeat (low_edges - 3) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end

      // H4 10 ps late
      begin
        #((last_edge_ps - now_ps) / 1000.0 + 0.1);
        hclk_stretch = 0.010;
      end
    join
    repeat (4) @(posedge clk);

    // The second reset is seen in the fabric domain whichever report carries it. When it rises before the
    // acknowledge of the first report can have come back (two clk edges after the hclk edge before the first
    // ERROR), that report is held across it and the slave must see it at K2+3. Otherwise a report rises after it
    // and is seen at two hclk edges in a row from K2+3 on.
    if (stalled) begin
      short_stalls++;
      fail($sformatf("reset_short %s: ahb_hreadyout still low %0d hclk cycles after an address phase", what,
                     SHORT_WAIT_LIMIT));
      short_reset_free_bus();
      tries = 0;
      error = 1;
      while (error && tries < SHORT_TRIES) begin
        ahb_transfer(REG_INFO, 0, '0, 3'd2, TRANS_NONSEQ, data, error);
        tries++;
      end
      if (error) fail($sformatf("reset_short %s: INFO still answered ERROR after %0d tries", what, tries));
    end
    else if (checkable) begin
      if (seen_edge < 0)
        fail($sformatf("reset_short %s: no ERROR from H%0d on, so the second reset was not seen", what,
                       second_reset + 3 - first_edge));
      else if (merged && !seen_at_third)
        fail($sformatf("reset_short %s: H%0d not answered ERROR, so the report fell inside the second reset", what,
                       second_reset + 3 - first_edge));
    end
    short_reset_after(what);
    if (stalled) outcome = "stalled";
    else if (!checkable) outcome = $sformatf("H%0d not looked at", second_reset + 3 - first_edge);
    else outcome = $sformatf("seen at H%0d", seen_edge - first_edge);
    if (merged) outcome = {"inside the first report, ", outcome};
    $display("reset_short %s: first ERROR at H%0d, second reset after H%0d, %s, next access OKAY at try %0d", what,
             first_seen - first_edge, second_reset - first_edge, outcome, tries);
  endtask

  // ---------------------------------------------------------------------------
  // Fabric reset against a minimum compute reset
  // ---------------------------------------------------------------------------

  // hresetn is sampled low at hclk edges F1 to F4, so the fabric domain is in reset from F3 through F6 and serves
  // the address phase sampled at F7. The internal compute reset acts 1 to 5 ps after F(lead).
  task automatic fabric_overlap_case(input int lead, input int low_edges);
    string       what;
    longint      clk_ps;
    longint      hclk_ps;
    longint      now_ps;
    longint      last_edge_ps;
    longint      reset_ps;
    longint      address_ps;
    int          offset;
    int          searched;
    int          waits;
    int          tries;
    bit          stalled;
    bit          error;
    logic [31:0] data;
    logic [31:0] info;
    string       outcome;

    short_cases++;
    info = {16'h0, 8'(REVISION), 8'(lags)};
    reg_write(REG_START_LEVEL, 32'(100 + short_cases));
    rest_hclk(4);

    // periods
    @(posedge clk);
    now_ps = picoseconds($realtime);
    @(posedge clk);
    clk_ps = picoseconds($realtime) - now_ps;
    hclk_ps = picoseconds(hclk_period);

    // F(lead) falls 1 to 5 ps before a clk edge, F0 being this edge
    searched = 0;
    offset = 0;
    while ((offset < 1 || offset > 5) && searched < 1000) begin
      @(posedge hclk);
      now_ps = picoseconds($realtime);
      last_edge_ps = now_ps + hclk_ps * lead;
      offset = int'(clk_ps - (last_edge_ps - picoseconds(clk_rise_time)) % clk_ps);
      searched++;
    end
    what = $sformatf("case %0d (hresetn low at F1 to F4, internal compute reset of %0d clk cycles from %0d ps ",
                     short_cases, low_edges, offset);
    what = {what, $sformatf("after F%0d, INFO read at F7)", lead)};
    if (offset < 1 || offset > 5) begin
      fail($sformatf("reset_short %s: no hclk edge lay 1 to 5 ps before a clk edge in 1000 cycles", what));
      return;
    end
    reset_ps = last_edge_ps + longint'(offset);
    address_ps = now_ps + 7 * hclk_ps;

    fork
      begin
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (4) @(posedge hclk);
        @(negedge hclk);
        hresetn = 1'b1;
      end

      begin
        #((reset_ps - now_ps - 3 * clk_ps - clk_ps / 2) / 1000.0);
        @(posedge clk);
        if (picoseconds($realtime) != reset_ps - 3 * clk_ps)
          fail($sformatf("reset_short %s: rst_n planned after the clk edge at %0d ps, not %0d ps", what,
                         reset_ps - 3 * clk_ps, picoseconds($realtime)));
        #(clk_period * 0.3);
        rst_n = 1'b0;
        repeat (low_edges) @(posedge clk);
        #(clk_period * 0.3);
        rst_n = 1'b1;
      end

      // first address phase served after the fabric reset
      begin
        repeat (6) @(posedge hclk);
        ahb_transfer(REG_INFO, 0, '0, 3'd2, TRANS_NONSEQ, data, error);
      end
      begin
        @(ahb_address_phase);
        if (picoseconds($realtime) != address_ps)
          fail($sformatf("reset_short %s: address phase at %0d ps, planned at %0d ps", what,
                         picoseconds($realtime), address_ps));
      end
    join
    waits = ahb_waits;
    stalled = ahb_cut;
    repeat (4) @(posedge clk);

    if (stalled) begin
      short_stalls++;
      fail($sformatf("reset_short %s: ahb_hreadyout still low %0d hclk cycles after the address phase", what,
                     SHORT_WAIT_LIMIT));
      short_reset_free_bus();
      error = 1;
    end
    else if (!error && data !== info) begin
      fail($sformatf("reset_short %s: INFO answered OKAY with %h, expected %h", what, data, info));
    end

    // retries
    tries = 1;
    while (error && tries < SHORT_TRIES) begin
      ahb_transfer(REG_INFO, 0, '0, 3'd2, TRANS_NONSEQ, data, error);
      tries++;
      if (error && ahb_waits != 1)
        fail($sformatf("reset_short %s: ERROR on retry took %0d wait cycles, not one", what, ahb_waits));
    end
    if (error) fail($sformatf("reset_short %s: INFO still answered ERROR after %0d tries", what, tries));
    else if (data !== info) fail($sformatf("reset_short %s: INFO read after the resets gave %h", what, data));
    short_reset_after(what);
    if (stalled) outcome = "stalled";
    else if (tries > 1) outcome = "ERROR";
    else outcome = "OKAY";
    $display("reset_short %s: %s after %0d hclk cycles, OKAY at try %0d", what, outcome, waits, tries);
  endtask

  task automatic short_reset_cases();
    int limit;
    int long_edges;
    limit = ahb_limit;
    ahb_limit = SHORT_WAIT_LIMIT;

    // minimum pulse on a regular hclk
    short_reset_case(3, 4, 0, 0);

    // At 678 ps a minimum pulse keeps the internal reset high for longer than an hclk period, so an hclk edge
    // always samples it. A pin that falls inside the first stage's sampling window and resolves late is sampled
    // low at one edge fewer, so every case is also run with a pulse that three edges sample low.
    for (int low_edges = 4; low_edges >= 3; low_edges--) begin
      for (int lead = 5; lead >= -1; lead--) short_reset_case(lead, low_edges, 1, 0);
      short_reset_case(3, low_edges, 1, 1);
      short_reset_case(2, low_edges, 1, 1);
    end

    // A second pulse from one clk cycle after the first ends to about eight hclk cycles later, so that it rises
    // while the first report is up, while its acknowledge is still high, and after both have fallen.
    for (int low_edges = 4; low_edges >= 3; low_edges--)
      for (int gap = 1; gap <= PAIR_GAPS; gap++) short_pair_case(gap, low_edges);

    // The compute reset acts after F1, before the fabric domain's reset acts, after F2 to F5, inside it, and after
    // F6, so that it ends after it. Two longer ones act after F1 and end just before F7 and about two hclk cycles
    // later.
    for (int low_edges = 4; low_edges >= 3; low_edges--)
      for (int lead = 1; lead <= 6; lead++) fabric_overlap_case(lead, low_edges);
    long_edges = int'($floor(6.0 * hclk_period / clk_period));
    fabric_overlap_case(1, long_edges);
    fabric_overlap_case(1, long_edges + 8);
    $display("reset_short: %0d cases, %0d stalled the bus", short_cases, short_stalls);
    ahb_limit = limit;
  endtask

  // ---------------------------------------------------------------------------
  // Accumulator high-word captures
  // ---------------------------------------------------------------------------

  // Accumulators 0 to 4 are the real and imaginary parts of lag units 0 and 1, then lag unit 2's real part.
  function automatic logic [15:0] acc_address(int index, bit high);
    return REG_ACC + 16'(16 * (index / 2) + 8 * (index % 2) + (high ? 4 : 0));
  endfunction

  function automatic string acc_name(int index, bit high);
    return $sformatf("ACC_%s_%s[%0d]", (index % 2 == 1) ? "IM" : "RE", high ? "HI" : "LO", index / 2);
  endfunction

  function automatic logic [31:0] upper_word(longint value);
    logic [39:0] bits;
    bits = 40'(value);
    return {{24{bits[39]}}, bits[39:32]};
  endfunction

  // Preset next to bit 32 on the side that the partial crosses, so that the merge changes bits 39:32.
  function automatic longint carry_preset(int upper, longint partial);
    longint magnitude;
    longint margin;
    magnitude = (partial < 0) ? -partial : partial;
    margin = (magnitude < 512) ? (magnitude + 1) / 2 : 256;
    if (margin == 0) margin = 1;
    return longint'(upper) * 64'sh1_0000_0000 + ((partial < 0) ? margin - 1 : 64'sh1_0000_0000 - margin);
  endfunction

  task automatic acc_capture_cases();
    int          slot;
    int          capture_edge;
    int          upper;
    int          between [$];
    longint      partial [5];
    longint      preset  [5];
    longint      merged  [5];
    logic [31:0] data;
    bit          error;
    int          tries;
    string       what;
    load_case("workload");
    load_case_tables();
    own_state(6, 10, 50, 20, 60, 0, 0, 30, 70);
    wait_lock();
    configure(37, 6, 32);

    // A slow tone two samples around the loop gives lag 0 a large positive real partial.
    loop_chain = 2;
    loop_delay = 2;
    enable_transmit(32);
    start_sources(9000, 0, 2, 0);
    wait_frames(100);
    capture_edge = edge_count;
    start_capture(2, 262144, 262144, 16);
    slot = probe_total - 1;
    finish_capture(slot);
    check_capture(2, capture_edge, "accumulator capture");
    for (int a = 0; a < 5; a++) partial[a] = lag_value(a / 2, a % 2 == 1);
    $display("acc_capture: partials at base lag 0: %0d %0d %0d %0d %0d", partial[0], partial[1], partial[2],
             partial[3], partial[4]);
    if (partial[0] <= 0) fail($sformatf("acc_capture: lag 0's real partial is %0d, so no merge carries into bit 32",
                                        partial[0]));

    // Low words read between ACC_RE_LO[0] and the pass: none, then each other part, then all three.
    for (int v = 0; v < 5; v++) begin
      between.delete();
      if (v == 4) for (int a = 1; a < 4; a++) between.push_back(a);
      else if (v > 0) between.push_back(v);
      what = "no other low word";
      foreach (between[i]) what = (i == 0) ? acc_name(between[i], 0) : {what, ", ", acc_name(between[i], 0)};
      what = $sformatf("acc_capture with %s read between", what);

      // presets
      for (int a = 0; a < 5; a++) begin
        upper = ((a % 2 == 1) ? -1 : 1) * (20 + 17 * a + 5 * v);
        preset[a] = carry_preset(upper, partial[a]);
        merged[a] = saturate(preset[a] + partial[a], 40);
        write_accumulator(a / 2, a % 2 == 1, preset[a]);
      end

      // captures
      expect_read(acc_address(0, 0), 32'(preset[0]), {what, ", before the pass"});
      foreach (between[i])
        expect_read(acc_address(between[i], 0), 32'(preset[between[i]]), {what, ", before the pass"});
      run_pass(0, 0);

      // high words after the merge
      reg_read(acc_address(0, 1), data);
      if (data !== upper_word(preset[0]))
        fail($sformatf("%s: ACC_RE_HI[0] after the pass gave %h, expected %h %s (bits 39:32 are now %h)", what, data,
                       upper_word(preset[0]), "captured by the ACC_RE_LO[0] read", upper_word(merged[0])));
      for (int i = between.size() - 1; i >= 0; i--) begin
        reg_read(acc_address(between[i], 1), data);
        if (data !== upper_word(preset[between[i]]))
          fail($sformatf("%s: %s after the pass gave %h, expected %h %s (bits 39:32 are now %h)", what,
                         acc_name(between[i], 1), data, upper_word(preset[between[i]]),
                         "captured by its own low-word read", upper_word(merged[between[i]])));
      end
      expect_read(acc_address(4, 1), upper_word(merged[4]),
                  {what, ", ACC_RE_HI[2] with no low-word read since the reset"});

      // whole values
      for (int a = 0; a < 4; a++) begin
        expect_read(acc_address(a, 0), 32'(merged[a]), {what, ", after the pass"});
        expect_read(acc_address(a, 1), upper_word(merged[a]), {what, ", after the pass"});
      end
    end
    wait_frames(20);
    check_segment("accumulator captures");
    disable_transmit();

    // A capture does not outlive a compute reset, after which every accumulator is zero.
    expect_read(acc_address(0, 0), 32'(merged[0]), "acc_capture, before the compute reset");
    expect_read(acc_address(3, 0), 32'(merged[3]), "acc_capture, before the compute reset");
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    tries = 0;
    error = 1;
    while (error && tries < 80) begin
      ahb_transfer(REG_INFO, 0, '0, 3'd2, TRANS_NONSEQ, data, error);
      tries++;
    end
    if (error) fail("acc_capture: accesses still answer ERROR after the compute reset");
    expect_read(acc_address(0, 1), 32'h0, "acc_capture, ACC_RE_HI[0] after the compute reset");
    expect_read(acc_address(3, 1), 32'h0, "acc_capture, ACC_IM_HI[1] after the compute reset");
    expect_read(acc_address(0, 0), 32'h0, "acc_capture, ACC_RE_LO[0] after the compute reset");
  endtask

  // ---------------------------------------------------------------------------
  // Accesses at the edge that accepts a held start
  // ---------------------------------------------------------------------------

  // A start written during a hold is accepted at the first unheld edge, which realignment keeps at the frame phase
  // of the hold's first edge. Each access is therefore issued with its address phase at one frame phase, the hold's
  // first edge is put at each of the four, and the release is stepped one clk edge at a time after the address
  // phase, so that the first unheld edge falls before, at and after the edge that takes the access.
  localparam int ACCEPT_FIRST_STEP = 7;
  localparam int ACCEPT_STEPS      = 4;
  localparam int ACCEPT_WAITS      = 16;
  localparam int ACCEPT_INDEX      = 9;
  localparam int ACCEPT_SETTLE     = 1000;
  localparam int ACCEPT_DISTANCE   = 32;

  localparam int SWEEP_WRITE   = 0;
  localparam int SWEEP_PASS    = 1;
  localparam int SWEEP_CAPTURE = 2;

  localparam int ANSWER_OKAY  = 0;
  localparam int ANSWER_WRONG = 1;
  localparam int ANSWER_ERROR = 2;
  localparam int ANSWER_MOVED = 3;

  int accept_answers  [3][4];
  int accept_late     [3];
  int accept_okay_at  [3][ACCEPT_DISTANCE];
  int accept_error_at [3][ACCEPT_DISTANCE];

  function automatic string accept_sweep_name(int sweep);
    if (sweep == SWEEP_WRITE) return $sformatf("%s write with a pass start held", acc_name(ACCEPT_INDEX, 0));
    if (sweep == SWEEP_PASS) return "CAPTURE read with a pass start held";
    return "CAPTURE read with a capture start held";
  endfunction

  // tx_hold rises so that the hold's first held edge has the given frame phase
  task automatic hold_from_phase(input int phase);
    @(posedge clk);
    #(clk_period * 0.25);
    while ((edge_count + 2 - lock_edge) % 4 != phase) begin
      @(posedge clk);
      #(clk_period * 0.25);
    end
    hold_manual = 1;
  endtask

  // The next transfer has its address phase half a clk period after an edge at the first frame phase, because the
  // hclk low phase before it is stretched. The bridge is left idle first, so that the edge that takes the access
  // stands at a fixed distance from the address phase.
  task automatic align_address_phase();
    realtime address_time;
    realtime target;
    int      ahead;
    rest_hclk(4);
    @(posedge hclk);
    #0.01;
    address_time = hclk_rise_time + hclk_period;
    ahead = 1;
    target = clk_rise_time + (real'(ahead) + 0.5) * clk_period;
    while (target < address_time || (edge_count + ahead - lock_edge) % 4 != 0) begin
      ahead++;
      target = clk_rise_time + (real'(ahead) + 0.5) * clk_period;
    end
    hclk_stretch = target - address_time;
  endtask

  task automatic release_after_address(input int step);
    @(ahb_address_phase);
    repeat (step) @(posedge clk);
    #(clk_period * 0.25);
    hold_manual = 0;
  endtask

  task automatic accept_round(input int sweep, input int phase, input int step, input int pair);
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    bit          error;
    int          waits;
    int          address_edge;
    int          unheld;
    int          distance;
    int          answer;
    longint      preset;
    longint      written;
    longint      partial;
    longint      expected;
    longint      result;
    string       what;
    what = $sformatf("%s, hold from frame phase %0d, release step %0d", accept_sweep_name(sweep), phase, step);
    if (edge_count + 4000 >= MAX_EDGES) begin
      fail($sformatf("%s: the edge records are full", what));
      return;
    end
    preset = -64'sd5_000_000 - 64'sd1_009 * longint'(4 * phase + step);
    written = 64'sh1_0000_01AC;
    partial = lag_value(ACCEPT_INDEX / 2, ACCEPT_INDEX % 2 == 1);
    if (sweep == SWEEP_WRITE) begin
      write_accumulator(ACCEPT_INDEX / 2, ACCEPT_INDEX % 2 == 1, preset);
      clear_status(32'h8);
    end
    if (sweep == SWEEP_CAPTURE) reg_write(REG_CAL_SETTLE, 32'(ACCEPT_SETTLE));

    // start pending during the hold
    hold_from_phase(phase);
    reg_write(REG_CAL_CMD, (sweep == SWEEP_CAPTURE) ? 32'h1 : 32'h2);
    read_status();
    if (!status_value[STATUS_CMD_PENDING] || status_value[STATUS_CAPTURE_BUSY] || status_value[STATUS_PASS_BUSY])
      fail($sformatf("%s: STATUS reads %h with the start held", what, status_value));
    if (sweep == SWEEP_WRITE) reg_write(acc_address(ACCEPT_INDEX, 1), 32'h1);

    // access across the release
    align_address_phase();
    fork
      if (sweep == SWEEP_WRITE)
        ahb_transfer(acc_address(ACCEPT_INDEX, 0), 1, 32'h1AC, 3'd2, TRANS_NONSEQ, data, error);
      else
        ahb_transfer(REG_CAPTURE + 16'(4 * pair), 0, '0, 3'd2, TRANS_NONSEQ, data, error);
      release_after_address(step);
    join
    waits = ahb_waits;
    address_edge = ahb_start_edge;

    // outcome
    if (sweep == SWEEP_WRITE) begin
      wait_status(STATUS_PASS_DONE, 400, {what, ", STATUS.PASS_DONE"});
      reg_read(acc_address(ACCEPT_INDEX, 0), low);
      reg_read(acc_address(ACCEPT_INDEX, 1), high);
      result = sign40({high[7:0], low});
      expected = saturate((error ? preset : written) + partial, 40);
      if (error) answer = (result == expected) ? ANSWER_ERROR : ANSWER_MOVED;
      else answer = (result == expected) ? ANSWER_OKAY : ANSWER_WRONG;
      if (answer == ANSWER_WRONG)
        fail($sformatf("%s: write answered OKAY, the pass left %0d, expected %0d (written %0d plus partial %0d)",
                       what, result, expected, written, partial));
      if (answer == ANSWER_MOVED)
        fail($sformatf("%s: write answered ERROR, the pass left %0d, expected %0d (preset %0d plus partial %0d)",
                       what, result, expected, preset, partial));
    end else begin
      if (error) answer = ANSWER_ERROR;
      else answer = (data === capture_words[pair]) ? ANSWER_OKAY : ANSWER_WRONG;
      if (answer == ANSWER_WRONG)
        fail($sformatf("%s: pair %0d read %h, expected %h", what, pair, data, capture_words[pair]));
    end
    if (waits > ACCEPT_WAITS) begin
      accept_late[sweep]++;
      if (error) fail($sformatf("%s: answered ERROR after %0d wait cycles of hclk, more than %0d", what, waits,
                                ACCEPT_WAITS));
      else fail($sformatf("%s: answered OKAY after %0d wait cycles of hclk, more than %0d", what, waits, ACCEPT_WAITS));
    end
    accept_answers[sweep][answer]++;

    // first unheld edge after the address phase
    unheld = address_edge;
    while (unheld < edge_count && held_edge[unheld]) unheld++;
    distance = unheld - address_edge;
    if (distance < 0 || distance >= ACCEPT_DISTANCE)
      fail($sformatf("%s: first unheld edge %0d edges after the address phase", what, distance));
    else if (error) accept_error_at[sweep][distance]++;
    else accept_okay_at[sweep][distance]++;

    // The capture or pass is ended by a reset, so that the next start is not refused. After a reset the correlator
    // takes a pass start only once it is idle, so the next hold waits 32 frames.
    if (sweep != SWEEP_WRITE) begin
      reset_between();
      wait_lock();
      wait_frames(32);
    end
  endtask

  task automatic accept_edge_cases();
    int    round;
    bit    edge_met;
    string counts;
    string distances;
    wait_lock();
    if (lag_value(ACCEPT_INDEX / 2, ACCEPT_INDEX % 2 == 1) == 0)
      fail($sformatf("accept: the partial of %s is zero, so a lost merge cannot show", acc_name(ACCEPT_INDEX, 0)));
    reg_write(REG_PASS_CFG, 32'h0);
    round = 0;
    for (int sweep = 0; sweep < 3; sweep++) begin
      accept_late[sweep] = 0;
      for (int a = 0; a < 4; a++) accept_answers[sweep][a] = 0;
      for (int d = 0; d < ACCEPT_DISTANCE; d++) begin
        accept_okay_at[sweep][d] = 0;
        accept_error_at[sweep][d] = 0;
      end
      for (int phase = 0; phase < 4; phase++)
        for (int step = ACCEPT_FIRST_STEP; step < ACCEPT_FIRST_STEP + ACCEPT_STEPS; step++) begin
          accept_round(sweep, phase, step, (97 * round + 13) % 512);
          round++;
        end

      // An ERROR one edge before an OKAY shows that the release crossed the edge that takes the access.
      edge_met = 0;
      distances = "";
      for (int d = 0; d < ACCEPT_DISTANCE; d++) begin
        if (d > 0 && accept_error_at[sweep][d - 1] > 0 && accept_okay_at[sweep][d] > 0) edge_met = 1;
        if (accept_okay_at[sweep][d] + accept_error_at[sweep][d] > 0)
          distances = {distances, $sformatf(" %0d:%0d/%0d", d, accept_okay_at[sweep][d], accept_error_at[sweep][d])};
      end
      if (sweep == SWEEP_WRITE)
        counts = {$sformatf("%0d OKAY and merged, %0d OKAY and not merged, ", accept_answers[sweep][ANSWER_OKAY],
                            accept_answers[sweep][ANSWER_WRONG]),
                  $sformatf("%0d ERROR with the result kept, %0d ERROR with the result changed",
                            accept_answers[sweep][ANSWER_ERROR], accept_answers[sweep][ANSWER_MOVED])};
      else
        counts = $sformatf("%0d OKAY with the word, %0d OKAY with another word, %0d ERROR",
                           accept_answers[sweep][ANSWER_OKAY], accept_answers[sweep][ANSWER_WRONG],
                           accept_answers[sweep][ANSWER_ERROR]);
      $display("accept: %s, %0d rounds: %s, %0d answered late", accept_sweep_name(sweep), 4 * ACCEPT_STEPS, counts,
               accept_late[sweep]);
      $display("accept: OKAY/ERROR rounds by first unheld edge after the address phase:%s", distances);
      if (!edge_met)
        fail($sformatf("accept: %s gave no ERROR one edge before an OKAY, so the accepting edge was not met",
                       accept_sweep_name(sweep)));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    for (int l = 0; l < 4; l++) begin
      accepted_total[l] = 0;
      source_active[l] = 0;
      source_next[l] = 0;
      source_limit[l] = 0;
      source_lead[l] = 0;
      source_jitter[l] = 0;
      source_start[l] = 0;
      source_pause_index[l] = FAR;
      source_pause_edges[l] = 0;
    end
    for (int m = 0; m < 16; m++) hold_masks[m] = 0;
    for (int p = 0; p < 8; p++) hold_phases[p] = 0;
    for (int k = 0; k < MAX_FRAMES; k++) begin
      matrix_at[k] = -1;
      for (int a = 0; a < 4; a++) begin
        delay_at[k][a] = 0;
        fraction_at[k][a] = 0;
      end
    end
    reset_both();
    read_lags();
    case (test_name)
      "workload":      run_workload();
      "reset_compute": begin
        run_reset_compute();
        reset_between();
        short_reset_cases();
      end
      "reset_fabric":  run_reset_fabric();
      "hold":          run_hold();
      "ahb":           run_ahb();
      "limits":        run_limits();
      "delay":         run_delay();
      "saturation":    run_saturation();
      "lag_search": begin
        run_lag_search();
        reset_between();
        acc_capture_cases();
        reset_between();
        accept_edge_cases();
      end
      "clip_sources":  run_clip_sources();
      "clip_edges":    run_clip_edges();
      "clip_limit":    run_clip_limit();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    seen_check();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  end

  // watchdog
  initial begin
    #400us;
    $display("BENCH FAIL: watchdog expired in test %s", test_name);
    $finish;
  end

endmodule
