// ============================================================================
// probe.sv: two-tone calibration probe
// ============================================================================

module probe (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        scan_en,

  input  logic        enable,
  input  logic        start,
  input  logic [23:0] freq0,
  input  logic [23:0] freq1,
  input  logic        frame_valid,

  output logic [31:0] sample
);

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------
  logic clk_phase;
  logic clk_tone0;
  logic clk_tone1;
  logic clk_sample;
  logic tone_q;

  clock_gate u_cg_phase (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (clk_phase)
  );

  clock_gate u_cg_tone0 (
    .clk         (clk),
    .enable      (run & (start | ~tone_q)),
    .test_enable (scan_en),
    .gated_clk   (clk_tone0)
  );

  clock_gate u_cg_tone1 (
    .clk         (clk),
    .enable      (run & (start | tone_q)),
    .test_enable (scan_en),
    .gated_clk   (clk_tone1)
  );

  clock_gate u_cg_sample (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (clk_sample)
  );

  // --------------------------------------------------------------------------
  // Phase accumulators
  // --------------------------------------------------------------------------
  logic [23:0] phase0_q;
  logic [23:0] phase1_q;
  logic [23:0] phase0_next;
  logic [23:0] phase1_next;

  always_comb begin
    if (rst || start) begin
      phase0_next = '0;
      phase1_next = '0;
    end else if (enable && frame_valid) begin
      phase0_next = phase0_q + freq0;
      phase1_next = phase1_q + freq1;
    end else begin
      phase0_next = phase0_q;
      phase1_next = phase1_q;
    end
  end

  // --------------------------------------------------------------------------
  // Table lookup
  // --------------------------------------------------------------------------
  // The two tones take the table in alternate cycles, so a new phase reaches
  // the sample register within three cycles. The index register is loaded
  // with the phase of the tone whose turn comes next, so that the table is
  // driven from a register.
  logic [9:0]  lookup_q;
  logic [14:0] direct;
  logic [14:0] mirror;

  always_ff @(posedge clk_phase) begin
    phase0_q <= phase0_next;
    phase1_q <= phase1_next;

    if (tone_q) begin
      lookup_q <= phase0_next[23:14];
    end else begin
      lookup_q <= phase1_next[23:14];
    end
  end

  sine_table u_direct (
    .index (lookup_q[7:0]),
    .value (direct)
  );

  sine_table u_mirror (
    .index (~lookup_q[7:0]),
    .value (mirror)
  );

  // --------------------------------------------------------------------------
  // Tone registers
  // --------------------------------------------------------------------------
  // Each holds T[k], T[255-k] and the quadrant of its phase. A start loads
  // phase zero into both tones at once and presents its sample at the next
  // edge. Phase zero reads T[0] and T[255], which are given here as constants
  // to keep the start off the table path.
  localparam logic [14:0] START_DIRECT = 15'd101;
  localparam logic [14:0] START_MIRROR = 15'd32767;

  logic [14:0] direct0_q;
  logic [14:0] mirror0_q;
  logic [1:0]  quadrant0_q;
  logic [14:0] direct1_q;
  logic [14:0] mirror1_q;
  logic [1:0]  quadrant1_q;

  always_ff @(posedge clk_tone0) begin
    if (start) begin
      direct0_q   <= START_DIRECT;
      mirror0_q   <= START_MIRROR;
      quadrant0_q <= 2'd0;
    end else begin
      direct0_q   <= direct;
      mirror0_q   <= mirror;
      quadrant0_q <= lookup_q[9:8];
    end
  end

  always_ff @(posedge clk_tone1) begin
    if (start) begin
      direct1_q   <= START_DIRECT;
      mirror1_q   <= START_MIRROR;
      quadrant1_q <= 2'd0;
    end else begin
      direct1_q   <= direct;
      mirror1_q   <= mirror;
      quadrant1_q <= lookup_q[9:8];
    end
  end

  // --------------------------------------------------------------------------
  // Tone sum
  // --------------------------------------------------------------------------
  function automatic logic signed [16:0] tone_sine(input logic [14:0] direct_value,
                                                   input logic [14:0] mirror_value,
                                                   input logic [1:0]  quadrant);
    logic signed [16:0] magnitude;
    magnitude = quadrant[0] ? 17'(mirror_value) : 17'(direct_value);
    return quadrant[1] ? -magnitude : magnitude;
  endfunction

  function automatic logic signed [16:0] tone_cosine(input logic [14:0] direct_value,
                                                     input logic [14:0] mirror_value,
                                                     input logic [1:0]  quadrant);
    logic signed [16:0] magnitude;
    magnitude = quadrant[0] ? 17'(direct_value) : 17'(mirror_value);
    return (quadrant[1] ^ quadrant[0]) ? -magnitude : magnitude;
  endfunction

  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;

  assign sum_i = tone_cosine(direct0_q, mirror0_q, quadrant0_q)
               + tone_cosine(direct1_q, mirror1_q, quadrant1_q);
  assign sum_q = tone_sine(direct0_q, mirror0_q, quadrant0_q)
               + tone_sine(direct1_q, mirror1_q, quadrant1_q);

  // --------------------------------------------------------------------------
  // Sample register
  // --------------------------------------------------------------------------
  logic [31:0] sample_q;

  always_ff @(posedge clk_sample) begin
    if (rst) begin
      tone_q <= 1'b0;
    end else begin
      tone_q <= ~tone_q;
    end

    if (start) begin
      sample_q <= {1'b0, START_DIRECT, 1'b0, START_MIRROR};
    end else begin
      sample_q <= {16'(sum_q >>> 1), 16'(sum_i >>> 1)};
    end
  end

  assign sample = sample_q;

endmodule
