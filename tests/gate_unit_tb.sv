// ==============================================================================
// gate_unit_tb.sv: SRAM wrapper clock gates against enables and data
// ==============================================================================

module gate_unit_case #(
  parameter int WIDTH        = 64,
  parameter bit BACK_TO_BACK = 1'b1,
  parameter int INDEX        = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        filling,
  input  logic        mixing,
  input  logic        report,
  input  int unsigned seed,
  output int unsigned errors,
  output int unsigned holes
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int REPORTED_ERRORS = 8;
  localparam int BUS_WAIT_LIMIT  = 64;

  logic             run;
  logic             dp_req;
  logic             dp_we;
  logic [7:0]       dp_addr;
  logic [WIDTH-1:0] dp_wdata;
  logic [WIDTH-1:0] dp_rdata;
  logic             bus_req;
  logic             bus_we;
  logic [7:0]       bus_addr;
  logic [WIDTH-1:0] bus_wdata;
  logic             bus_done;
  logic [WIDTH-1:0] bus_rdata;
  wire              macro_clk;
  wire              macro_ce;

  // ----------------------------------------------------------------------------
  // Wrapper under test
  // ----------------------------------------------------------------------------
  if (WIDTH == 32) begin : g_wrapper
    sram_256x32 #(
      .BACK_TO_BACK (BACK_TO_BACK)
    ) u_wrapper (
      .clk       (clk),
      .rst       (rst),
      .run       (run),
      .scan_en   (scan_en),
      .dp_req    (dp_req),
      .dp_we     (dp_we),
      .dp_addr   (dp_addr),
      .dp_wdata  (dp_wdata),
      .dp_rdata  (dp_rdata),
      .bus_req   (bus_req),
      .bus_we    (bus_we),
      .bus_addr  (bus_addr),
      .bus_wdata (bus_wdata),
      .bus_done  (bus_done),
      .bus_rdata (bus_rdata)
    );
    assign macro_clk = u_wrapper.u_macro.clk;
    assign macro_ce  = u_wrapper.u_macro.ce_in;
  end
  else if (WIDTH == 64) begin : g_wrapper
    sram_256x64 #(
      .BACK_TO_BACK (BACK_TO_BACK)
    ) u_wrapper (
      .clk       (clk),
      .rst       (rst),
      .run       (run),
      .scan_en   (scan_en),
      .dp_req    (dp_req),
      .dp_we     (dp_we),
      .dp_addr   (dp_addr),
      .dp_wdata  (dp_wdata),
      .dp_rdata  (dp_rdata),
      .bus_req   (bus_req),
      .bus_we    (bus_we),
      .bus_addr  (bus_addr),
      .bus_wdata (bus_wdata),
      .bus_done  (bus_done),
      .bus_rdata (bus_rdata)
    );
    assign macro_clk = u_wrapper.u_macro.clk;
    assign macro_ce  = u_wrapper.u_macro.ce_in;
  end
  else begin : g_wrapper
    sram_256x128 #(
      .BACK_TO_BACK (BACK_TO_BACK)
    ) u_wrapper (
      .clk       (clk),
      .rst       (rst),
      .run       (run),
      .scan_en   (scan_en),
      .dp_req    (dp_req),
      .dp_we     (dp_we),
      .dp_addr   (dp_addr),
      .dp_wdata  (dp_wdata),
      .dp_rdata  (dp_rdata),
      .bus_req   (bus_req),
      .bus_we    (bus_we),
      .bus_addr  (bus_addr),
      .bus_wdata (bus_wdata),
      .bus_done  (bus_done),
      .bus_rdata (bus_rdata)
    );
    assign macro_clk = u_wrapper.u_macro.clk;
    assign macro_ce  = u_wrapper.u_macro.ce_in;
  end

  string name;

  initial begin
    name   = $sformatf("sram_256x%0d BACK_TO_BACK=%0d", WIDTH, BACK_TO_BACK);
    errors = 0;
    holes  = 0;
  end

  function void fail(string message);
    errors++;
    if (errors <= REPORTED_ERRORS)
      $error("%s: %s at %0t", name, message, $time);
  endfunction

  // ----------------------------------------------------------------------------
  // Random source
  // ----------------------------------------------------------------------------
  logic [31:0] random_state;

  // Seeded during reset, after the bench has read its plusargs
  function void plant_seed();
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0001_0003) ^ (INDEX * 32'h0100_0193) ^ 32'h1;
  endfunction

  function logic [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function bit chance(int percent);
    return (draw() % 100) < percent;
  endfunction

  function logic [WIDTH-1:0] draw_data();
    logic [127:0] wide;
    wide = {draw(), draw(), draw(), draw()};
    return wide[WIDTH-1:0];
  endfunction

  // Three draws in four fall on 16 words, so reads often meet recent writes
  function logic [7:0] draw_address();
    logic [31:0] word;
    word = draw();
    return word[31:30] == 2'b00 ? word[7:0] : {4'h0, word[3:0]};
  endfunction

  // ----------------------------------------------------------------------------
  // Reference model and counts
  // ----------------------------------------------------------------------------
  logic [WIDTH-1:0] memory [0:255];

  logic             fresh_valid   = 1'b0;
  logic [WIDTH-1:0] fresh_data;
  logic             stash_valid   = 1'b0;
  logic [WIDTH-1:0] stash_data;
  logic             dp_loaded     = 1'b0;
  logic [WIDTH-1:0] expect_dp_rdata;
  logic             bus_read_open = 1'b0;
  logic [WIDTH-1:0] bus_read_data;
  logic             bus_loaded    = 1'b0;
  logic [WIDTH-1:0] expect_bus_rdata;
  int unsigned      bus_stage     = 0;
  logic             expect_done   = 1'b0;

  int unsigned dp_reads;
  int unsigned dp_writes;
  int unsigned bus_reads;
  int unsigned bus_writes;
  int unsigned held_requests;
  int unsigned stashed_reads;
  int unsigned bus_waits;
  int unsigned held_while_issued;
  int unsigned held_through_done;
  int unsigned missed;
  int unsigned extra;
  int unsigned data_errors;
  int unsigned done_errors;

  // ----------------------------------------------------------------------------
  // Stimulus state
  // ----------------------------------------------------------------------------
  int unsigned fill_address  = 0;
  int unsigned hold_left     = 0;
  int unsigned bus_gap       = 0;
  int unsigned bus_wait      = 0;
  int unsigned bus_requests  = 0;
  int unsigned bus_answers   = 0;

  initial begin
    run       = 1'b1;
    dp_req    = 1'b0;
    dp_we     = 1'b0;
    dp_addr   = '0;
    dp_wdata  = '0;
    bus_req   = 1'b0;
    bus_we    = 1'b0;
    bus_addr  = '0;
    bus_wdata = '0;
  end

  // ----------------------------------------------------------------------------
  // Each edge: reference first, from the values before the edge, then stimulus
  // ----------------------------------------------------------------------------
  always @(posedge clk) begin
    logic dp_go;
    logic bus_go;

    dp_go  = dp_req & run;
    bus_go = bus_req & ~dp_go & (bus_stage == 0);

    if (rst) begin
      plant_seed();
      fresh_valid   = 1'b0;
      stash_valid   = 1'b0;
      bus_read_open = 1'b0;
      bus_stage     = 0;
      expect_done   = 1'b0;
    end
    else begin

      // Coverage of the enable's terms
      if (dp_req && !run)
        held_requests++;
      if (dp_go && bus_req && bus_stage == 0)
        bus_waits++;
      if (bus_req && bus_stage == 1)
        held_while_issued++;
      if (bus_req && bus_stage == 2)
        held_through_done++;

      // Data-path read register
      if (fresh_valid) begin
        if (run || !BACK_TO_BACK) begin
          expect_dp_rdata = fresh_data;
          dp_loaded       = 1'b1;
        end
        else begin
          stash_data  = fresh_data;
          stash_valid = 1'b1;
          stashed_reads++;
        end
      end
      else if (stash_valid && run) begin
        expect_dp_rdata = stash_data;
        dp_loaded       = 1'b1;
        stash_valid     = 1'b0;
      end

      // Bus read register and done pulse
      if (bus_read_open) begin
        expect_bus_rdata = bus_read_data;
        bus_loaded       = 1'b1;
        bus_read_open    = 1'b0;
      end
      bus_stage   = bus_stage == 1 ? 2 : 0;
      expect_done = bus_stage == 2;

      // Accesses
      fresh_valid = dp_go & ~dp_we;
      if (dp_go && dp_we) begin
        memory[dp_addr] = dp_wdata;
        dp_writes++;
      end
      else if (dp_go) begin
        fresh_data = memory[dp_addr];
        dp_reads++;
      end
      if (bus_go && bus_we) begin
        memory[bus_addr] = bus_wdata;
        bus_writes++;
      end
      else if (bus_go) begin
        bus_read_data = memory[bus_addr];
        bus_read_open = 1'b1;
        bus_reads++;
      end
      if (bus_go) begin
        bus_stage   = 1;
        expect_done = 1'b0;
      end
    end

    // Data path: a full fill, then a random mix under random holds
    if (filling) begin
      run      <= 1'b1;
      dp_req   <= 1'b1;
      dp_we    <= 1'b1;
      dp_addr  <= fill_address[7:0];
      dp_wdata <= draw_data();
      fill_address++;
    end
    else if (mixing) begin
      if (hold_left > 0)
        hold_left--;
      else if (chance(12))
        hold_left = 1 + draw() % 8;
      run      <= hold_left == 0;
      dp_req   <= chance(55);
      dp_we    <= chance(45);
      dp_addr  <= draw_address();
      dp_wdata <= draw_data();
    end
    else begin
      run    <= 1'b1;
      dp_req <= 1'b0;
    end

    // Bus: a request is held until its done pulse and dropped at the next edge
    if (bus_req) begin
      if (bus_done === 1'b1) begin
        bus_answers++;
        bus_req  <= 1'b0;
        bus_gap   = 1 + draw() % 4;
        bus_wait  = 0;
      end
      else if (++bus_wait > BUS_WAIT_LIMIT) begin
        done_errors++;
        fail("bus request not answered");
      end
    end
    else if (bus_gap > 0)
      bus_gap--;
    else if (mixing && chance(40)) begin
      bus_req   <= 1'b1;
      bus_we    <= chance(40);
      bus_addr  <= draw_address();
      bus_wdata <= draw_data();
      bus_requests++;
    end
  end

  // ----------------------------------------------------------------------------
  // Checks at the falling edge
  // ----------------------------------------------------------------------------
  // ce_in and scan_en are sampled at the falling edge before the rising edge
  // that they enable, and the macro clock's rising edges up to the next
  // falling edge are judged against them.
  int unsigned window_edges = 0;
  int unsigned cycles       = 0;
  int unsigned enabled      = 0;
  int unsigned edges        = 0;
  int unsigned scan_cycles  = 0;
  bit          counting     = 1'b0;
  logic        ce_sampled   = 1'b0;
  logic        scan_sampled = 1'b0;

  always @(posedge macro_clk) begin
    window_edges++;
    if (counting)
      edges++;
  end

  always @(negedge clk) begin
    if (counting) begin
      cycles++;
      if ($isunknown(ce_sampled) || $isunknown(scan_sampled)) begin
        missed++;
        fail("unknown ce_in or scan_en");
      end
      else if (ce_sampled || scan_sampled) begin
        enabled     += ce_sampled;
        scan_cycles += scan_sampled & ~ce_sampled;
        missed      += window_edges == 0;
        extra       += window_edges > 1 ? window_edges - 1 : 0;
        if (window_edges != 1)
          fail($sformatf("%0d macro clock edges in a cycle with ce_in %b and scan_en %b",
                         window_edges, ce_sampled, scan_sampled));
      end
      else if (window_edges != 0) begin
        extra += window_edges;
        fail($sformatf("%0d macro clock edges in a cycle with ce_in low", window_edges));
      end
    end
    if (!rst)
      counting = 1'b1;
    window_edges = 0;
    ce_sampled   = macro_ce;
    scan_sampled = scan_en;

    if (!rst) begin
      if (bus_done !== expect_done) begin
        done_errors++;
        fail($sformatf("bus_done %b, expected %b", bus_done, expect_done));
      end
      if (dp_loaded && dp_rdata !== expect_dp_rdata) begin
        data_errors++;
        fail($sformatf("dp_rdata %h, expected %h", dp_rdata, expect_dp_rdata));
      end
      if (bus_loaded && bus_rdata !== expect_bus_rdata) begin
        data_errors++;
        fail($sformatf("bus_rdata %h, expected %h", bus_rdata, expect_bus_rdata));
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Report
  // ----------------------------------------------------------------------------
  // Every term of the gate enable must have been exercised, or the run proves
  // nothing about it: a hole is reported like an error.
  always @(posedge report) begin
    if (bus_requests != bus_answers || bus_req) begin
      done_errors++;
      fail($sformatf("%0d bus requests and %0d done pulses", bus_requests, bus_answers));
    end
    if (enabled == 0 || dp_reads == 0 || dp_writes == 0 || bus_reads == 0 || bus_writes == 0)
      holes++;
    if (held_requests == 0 || bus_waits == 0 || held_while_issued == 0 || held_through_done == 0)
      holes++;
    if (scan_cycles == 0 || (BACK_TO_BACK && stashed_reads == 0))
      holes++;
    $display("GATE UNIT CASE %s cycles %0d enabled %0d edges %0d scan_only %0d dp_reads %0d dp_writes %0d bus_reads %0d bus_writes %0d held_requests %0d bus_waits %0d held_while_issued %0d held_through_done %0d stashed_reads %0d missed %0d extra %0d data_errors %0d done_errors %0d holes %0d errors %0d",
             name, cycles, enabled, edges, scan_cycles, dp_reads, dp_writes, bus_reads, bus_writes,
             held_requests, bus_waits, held_while_issued, held_through_done, stashed_reads,
             missed, extra, data_errors, done_errors, holes, errors);
  end

endmodule

// ------------------------------------------------------------------------------
// Bench
// ------------------------------------------------------------------------------
module gate_unit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CASES        = 6;
  localparam int RESET_CYCLES = 4;
  localparam int FILL_CYCLES  = 256;
  localparam int DRAIN_CYCLES = 16;
  localparam int SCAN_CYCLES  = 200;

  logic        clk     = 1'b0;
  logic        rst     = 1'b1;
  logic        scan_en = 1'b0;
  logic        filling = 1'b0;
  logic        mixing  = 1'b0;
  logic        report  = 1'b0;
  int unsigned seed    = 1;
  int unsigned cycles  = 4000;

  int unsigned errors [CASES];
  int unsigned holes  [CASES];

  always #0.5 clk = ~clk;

  // ----------------------------------------------------------------------------
  // Cases: every wrapper with each read register
  // ----------------------------------------------------------------------------
  gate_unit_case #(.WIDTH(64),  .BACK_TO_BACK(1'b0), .INDEX(0)) u_case_64_direct (
    .clk(clk), .rst(rst), .scan_en(scan_en), .filling(filling), .mixing(mixing), .report(report),
    .seed(seed), .errors(errors[0]), .holes(holes[0]));
  gate_unit_case #(.WIDTH(64),  .BACK_TO_BACK(1'b1), .INDEX(1)) u_case_64_stash (
    .clk(clk), .rst(rst), .scan_en(scan_en), .filling(filling), .mixing(mixing), .report(report),
    .seed(seed), .errors(errors[1]), .holes(holes[1]));
  gate_unit_case #(.WIDTH(32),  .BACK_TO_BACK(1'b0), .INDEX(2)) u_case_32_direct (
    .clk(clk), .rst(rst), .scan_en(scan_en), .filling(filling), .mixing(mixing), .report(report),
    .seed(seed), .errors(errors[2]), .holes(holes[2]));
  gate_unit_case #(.WIDTH(32),  .BACK_TO_BACK(1'b1), .INDEX(3)) u_case_32_stash (
    .clk(clk), .rst(rst), .scan_en(scan_en), .filling(filling), .mixing(mixing), .report(report),
    .seed(seed), .errors(errors[3]), .holes(holes[3]));
  gate_unit_case #(.WIDTH(128), .BACK_TO_BACK(1'b0), .INDEX(4)) u_case_128_direct (
    .clk(clk), .rst(rst), .scan_en(scan_en), .filling(filling), .mixing(mixing), .report(report),
    .seed(seed), .errors(errors[4]), .holes(holes[4]));
  gate_unit_case #(.WIDTH(128), .BACK_TO_BACK(1'b1), .INDEX(5)) u_case_128_stash (
    .clk(clk), .rst(rst), .scan_en(scan_en), .filling(filling), .mixing(mixing), .report(report),
    .seed(seed), .errors(errors[5]), .holes(holes[5]));

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------
  initial begin
    int unsigned total_errors;
    int unsigned total_holes;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));

    repeat (RESET_CYCLES) @(posedge clk);
    rst <= 1'b0;

    filling <= 1'b1;
    repeat (FILL_CYCLES) @(posedge clk);
    filling <= 1'b0;

    // scan_en rises in the middle of the mix, so traffic before and after
    // the stretch is checked against the same reference
    mixing <= 1'b1;
    repeat (cycles / 2) @(posedge clk);
    scan_en <= 1'b1;
    repeat (SCAN_CYCLES) @(posedge clk);
    scan_en <= 1'b0;
    repeat (cycles - cycles / 2) @(posedge clk);
    mixing <= 1'b0;

    repeat (DRAIN_CYCLES) @(posedge clk);
    @(negedge clk);
    report = 1'b1;
    #0.1;

    total_errors = 0;
    total_holes  = 0;
    for (int i = 0; i < CASES; i++) begin
      total_errors += errors[i];
      total_holes  += holes[i];
    end
    if (total_errors == 0 && total_holes == 0)
      $display("GATE UNIT PASS %0d cases, seed %0d, %0d mixed cycles", CASES, seed, cycles + SCAN_CYCLES);
    else begin
      $error("GATE UNIT FAIL %0d errors, %0d coverage holes, seed %0d", total_errors, total_holes, seed);
      $display("GATE UNIT FAIL %0d errors, %0d coverage holes, seed %0d", total_errors, total_holes, seed);
    end
    $finish;
  end

endmodule
