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
  localparam int MAX_FRAMES  = 1 << 14;
  localparam int MAX_SAMPLES = 1 << 14;
  localparam int MAX_TAKEN   = 1 << 14;
  localparam int MAX_EVENTS  = 96;
  localparam int MAX_ALIGN   = 24;
  localparam int FAR         = 32'h3FFF_FFFF;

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
  localparam logic [15:0] REG_ACC         = 16'h400;
  localparam logic [15:0] REG_CAL         = 16'h800;
  localparam logic [15:0] REG_CAPTURE     = 16'h1000;
  localparam logic [15:0] REG_MATRIX      = 16'h2000;

  localparam int STATUS_UNDERRUN       = 0;
  localparam int STATUS_TA_CLAMPED     = 1;
  localparam int STATUS_CAPTURE_DONE   = 2;
  localparam int STATUS_PASS_DONE      = 3;
  localparam int STATUS_CAPTURE_HELD   = 4;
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

  real clk_period  = 0.678;
  real hclk_period = 2.5;
  logic clk  = 1'b0;
  logic hclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.917;
    forever #(hclk_period / 2.0) hclk = ~hclk;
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

  function automatic logic [31:0] source_sample(int layer, int index);
    logic [31:0] h;
    int real_part;
    int imag_part;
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
    logic [3:0] valid_now;

    e = edge_count;
    hold_now = tx_hold;
    valid_now = layer_valid;

    // held edge model
    held = hold_registered || (locked && (held_count % 4) != 0);
    if (!rst_n) held = 1'b0;
    held_edge[e] = held;
    unheld_total[e] = ((e > 0) ? unheld_total[e-1] : 0) + (held ? 0 : 1);
    valid_history[e] = (dac_valid === 1'b1);

    if (!rst_n) locked = 0;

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
    end else if (rst_n && dac_valid === 1'b1) begin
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
    if (info[15:8] != 8'd1 || info[31:16] != 0) fail($sformatf("INFO reads %h", info));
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
      for (int l = 0; l < 4; l++) pairs[l] = 0;
      for (int k = session_enable[s]; k < frame_total && k < session_disable[s]; k++) begin
        boundary_edge = bound_edge[k];
        count_base[k] = session_enable[s];
        read_session[k] = s;
        least = FAR;
        ready = 1;
        for (int l = 0; l < 4; l++) begin
          while (session_base[s][l] + 2 * pairs[l] + 1 < accepted_total[l]
                 && accepted_edge[l][session_base[s][l] + 2 * pairs[l] + 1] < boundary_edge
                 && unheld_total[boundary_edge]
                    - unheld_total[accepted_edge[l][session_base[s][l] + 2 * pairs[l] + 1]] >= 3)
            pairs[l]++;
          fill[l] = 2 * pairs[l] - pointer;
          if (fill[l] < least) least = fill[l];
          if (fill[l] < session_level[s]) ready = 0;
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
            step = ta_step[pending];
            if (step < -history) step = -history;
            if (step > least - 1) step = least - 1;
            ta_applied[pending] = k;
            ta_clamped[pending] = (step != ta_step[pending]);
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
          occupancy = (i - session_base[s][l] + 1) - ((read_session[frame] == s) ? pointer_after[frame] : 0);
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
  // Sustained workload
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    int level;
    int slot;
    int capture_edge;
    bit capture_held;
    longint zeros [64];
    int lengths [$];
    load_case("workload");
    if (case_frames == 0) return;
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

    check_segment("workload");
    compare_expected("workload", slot);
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

          // layer_ready and outputs
          for (int e = 0; e < 60; e++) begin
            @(negedge clk);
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
    check_segment("limits");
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
    load_case("saturation");
    if (case_frames == 0) return;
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

    check_segment("saturation");
    compare_expected("saturation", slot);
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
      "reset_compute": run_reset_compute();
      "reset_fabric":  run_reset_fabric();
      "hold":          run_hold();
      "ahb":           run_ahb();
      "limits":        run_limits();
      "delay":         run_delay();
      "saturation":    run_saturation();
      "lag_search":    run_lag_search();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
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
