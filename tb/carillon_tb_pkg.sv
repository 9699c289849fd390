// ==============================================================================
// carillon_tb_pkg.sv: bit-exact data-path functions for the testbench
// ==============================================================================

`timescale 1ns/1ps

package carillon_tb_pkg;

  // Rounding and saturation

  function automatic longint round_shift(longint value, int shift);
    longint half;
    half = longint'(1) <<< (shift - 1);
    return (value + half - ((value < 0) ? 1 : 0)) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint signed_part(logic [31:0] sample, int upper);
    if (upper != 0) return longint'($signed(sample[31:16]));
    return longint'($signed(sample[15:0]));
  endfunction

  function automatic logic [31:0] pack_sample(longint real_part, longint imag_part);
    logic [15:0] low;
    logic [15:0] high;
    low = 16'(real_part);
    high = 16'(imag_part);
    return {high, low};
  endfunction

  // Precoder

  // matrix holds the four table entries of one matrix, layer l in bits 80l+79:80l
  function automatic logic [31:0] precode(logic [127:0] layers, logic [319:0] matrix, int antenna);
    longint sum_real;
    longint sum_imag;
    longint x_real;
    longint x_imag;
    longint w_real;
    longint w_imag;
    sum_real = 0;
    sum_imag = 0;
    for (int l = 0; l < 4; l++) begin
      x_real = longint'($signed(layers[32*l +: 16]));
      x_imag = longint'($signed(layers[32*l+16 +: 16]));
      w_real = longint'($signed(matrix[80*l + 20*antenna +: 10]));
      w_imag = longint'($signed(matrix[80*l + 20*antenna + 10 +: 10]));
      sum_real += w_real * x_real - w_imag * x_imag;
      sum_imag += w_real * x_imag + w_imag * x_real;
    end
    return pack_sample(saturate(round_shift(sum_real, 9), 16), saturate(round_shift(sum_imag, 9), 16));
  endfunction

  // A result saturates when its rounded value lies outside 16 bits, in either part.
  function automatic bit outside16(longint value);
    return value > 32767 || value < -32768;
  endfunction

  function automatic bit precode_clip(logic [127:0] layers, logic [319:0] matrix, int antenna);
    longint sum_real;
    longint sum_imag;
    longint x_real;
    longint x_imag;
    longint w_real;
    longint w_imag;
    sum_real = 0;
    sum_imag = 0;
    for (int l = 0; l < 4; l++) begin
      x_real = longint'($signed(layers[32*l +: 16]));
      x_imag = longint'($signed(layers[32*l+16 +: 16]));
      w_real = longint'($signed(matrix[80*l + 20*antenna +: 10]));
      w_imag = longint'($signed(matrix[80*l + 20*antenna + 10 +: 10]));
      sum_real += w_real * x_real - w_imag * x_imag;
      sum_imag += w_real * x_imag + w_imag * x_real;
    end
    return outside16(round_shift(sum_real, 9)) || outside16(round_shift(sum_imag, 9));
  endfunction

  // Farrow interpolator

  function automatic longint farrow_part(int fraction, longint x0, longint x1, longint x2, longint x3);
    longint k;
    longint m;
    longint p1;
    longint p2;
    longint p3;
    longint c1;
    longint c2;
    longint c3;
    k = 10923;
    m = longint'(fraction);
    p1 = (m * k) >> 10;
    p2 = (m * m * k) >> 20;
    p3 = (m * m * m * k) >> 30;
    c1 = -2 * x0 - 3 * x1 + 6 * x2 - x3;
    c2 = 3 * x0 - 6 * x1 + 3 * x2;
    c3 = -x0 + 3 * x1 - 3 * x2 + x3;
    return saturate(round_shift((x1 <<< 16) + p1 * c1 + p2 * c2 + p3 * c3, 16), 16);
  endfunction

  // x0 is the newest delay-line output
  function automatic logic [31:0] farrow(int fraction, logic [31:0] x0, logic [31:0] x1, logic [31:0] x2,
                                         logic [31:0] x3);
    longint out_real;
    longint out_imag;
    out_real = farrow_part(fraction, signed_part(x0, 0), signed_part(x1, 0), signed_part(x2, 0),
                           signed_part(x3, 0));
    out_imag = farrow_part(fraction, signed_part(x0, 1), signed_part(x1, 1), signed_part(x2, 1),
                           signed_part(x3, 1));
    return pack_sample(out_real, out_imag);
  endfunction

  function automatic longint farrow_sum(int fraction, longint x0, longint x1, longint x2, longint x3);
    longint k;
    longint m;
    k = 10923;
    m = longint'(fraction);
    return (x1 <<< 16) + ((m * k) >> 10) * (-2 * x0 - 3 * x1 + 6 * x2 - x3)
           + ((m * m * k) >> 20) * (3 * x0 - 6 * x1 + 3 * x2) + ((m * m * m * k) >> 30) * (-x0 + 3 * x1 - 3 * x2 + x3);
  endfunction

  function automatic bit farrow_clip(int fraction, logic [31:0] x0, logic [31:0] x1, logic [31:0] x2,
                                     logic [31:0] x3);
    for (int part = 0; part < 2; part++)
      if (outside16(round_shift(farrow_sum(fraction, signed_part(x0, part), signed_part(x1, part),
                                           signed_part(x2, part), signed_part(x3, part)), 16)))
        return 1;
    return 0;
  endfunction

  // Probe

  function automatic longint sine_entry(int index);
    real value;
    value = 32767.0 * $sin(2.0 * 3.14159265358979323846 * real'(2 * index + 1) / 2048.0);
    return longint'($rtoi(value + 0.5));
  endfunction

  function automatic longint sine(longint phase);
    int top;
    int quadrant;
    int index;
    top = int'((phase >> 14) & 1023);
    quadrant = top >> 8;
    index = top & 255;
    case (quadrant)
      0: return sine_entry(index);
      1: return sine_entry(255 - index);
      2: return -sine_entry(index);
      default: return -sine_entry(255 - index);
    endcase
  endfunction

  function automatic logic [31:0] probe_sample(longint frame, longint frequency0, longint frequency1);
    longint phase0;
    longint phase1;
    longint sum_real;
    longint sum_imag;
    phase0 = (frame * frequency0) & 64'hFF_FFFF;
    phase1 = (frame * frequency1) & 64'hFF_FFFF;
    sum_real = sine((phase0 + (1 << 22)) & 64'hFF_FFFF) + sine((phase1 + (1 << 22)) & 64'hFF_FFFF);
    sum_imag = sine(phase0) + sine(phase1);
    return pack_sample(sum_real >>> 1, sum_imag >>> 1);
  endfunction

  // Capture pair

  // feedback holds I in 11:0 and Q in 23:12
  function automatic logic [31:0] capture_pair(logic [23:0] feedback, logic [31:0] transmit);
    longint feedback_real;
    longint feedback_imag;
    logic [7:0] fb_i;
    logic [7:0] fb_q;
    logic [7:0] tx_i;
    logic [7:0] tx_q;
    feedback_real = longint'($signed(feedback[11:0]));
    feedback_imag = longint'($signed(feedback[23:12]));
    fb_i = 8'(saturate(round_shift(feedback_real, 4), 8));
    fb_q = 8'(saturate(round_shift(feedback_imag, 4), 8));
    tx_i = 8'(saturate(round_shift(signed_part(transmit, 0), 8), 8));
    tx_q = 8'(saturate(round_shift(signed_part(transmit, 1), 8), 8));
    return {fb_i, fb_q, tx_i, tx_q};
  endfunction

  // Bench stimulus hash

  function automatic logic [31:0] mix(logic [31:0] a, logic [31:0] b);
    logic [31:0] h;
    h = a * 32'h9E37_79B1 ^ (b + 32'h7F4A_7C15);
    h = h ^ (h >> 16);
    h = h * 32'h85EB_CA6B;
    h = h ^ (h >> 13);
    h = h * 32'hC2B2_AE35;
    h = h ^ (h >> 16);
    return h;
  endfunction

endpackage
