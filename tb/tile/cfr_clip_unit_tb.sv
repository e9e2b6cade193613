// Clip unit testbench
module cfr_clip_unit_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = cfr_pkg::CLIP_LATENCY;
  localparam int RANDOM_OPERATIONS = 250000;
  localparam int RING = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_bound = 1'b0;
  logic [1:0]  in_tag = '0;
  logic [31:0] in_data = '0;
  logic [15:0] threshold = '0;
  logic [15:0] bound = '0;
  logic        out_valid;
  logic [1:0]  out_tag;
  logic [31:0] out_data;

  cfr_clip_unit dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_bound  (in_bound),
    .in_tag    (in_tag),
    .in_data   (in_data),
    .threshold (threshold),
    .bound     (bound),
    .out_valid (out_valid),
    .out_tag   (out_tag),
    .out_data  (out_data)
  );

  always #0.5 clk = ~clk;

  // Reference arithmetic

  longint rsqrt_table [256];

  function automatic longint integer_sqrt(longint n);
    longint root;
    longint trial;
    root = 0;
    for (int b = 31; b >= 0; b--) begin
      trial = root | (64'sd1 <<< b);
      if (trial * trial <= n) begin
        root = trial;
      end
    end
    return root;
  endfunction

  function automatic longint round_shift(longint v, int s);
    longint half;
    half = 64'sd1 <<< (s - 1);
    if (v >= 0) begin
      return (v + half) >>> s;
    end
    return -((-v + half) >>> s);
  endfunction

  function automatic longint saturate16(longint v);
    if (v > 32767) begin
      return 32767;
    end
    if (v < -32768) begin
      return -32768;
    end
    return v;
  endfunction

  function automatic longint leading_zeros32(longint p);
    for (int b = 31; b >= 0; b--) begin
      if (p[b]) begin
        return 31 - longint'(b);
      end
    end
    return 32;
  endfunction

  // Shift, index, over and clamp are returned for the coverage count
  function automatic logic [31:0] clip_reference(input logic [31:0] z, input logic [15:0] limit,
                                                input bit bound_mode, output int shift,
                                                output int index, output bit over,
                                                output bit clamp);
    longint zi;
    longint zq;
    longint l;
    longint p;
    longint k;
    longint m;
    longint g;
    longint f;
    longint out_i;
    longint out_q;
    zi = longint'(signed'(z[15:0]));
    zq = longint'(signed'(z[31:16]));
    l = longint'({48'd0, limit});
    p = zi * zi + zq * zq;
    over = p > l * l;
    shift = -1;
    index = -1;
    clamp = 1'b0;
    if (!over) begin
      f = bound_mode ? 65536 : 0;
    end else begin
      k = leading_zeros32(p) / 2;
      index = int'((p << (2 * k)) >> 24);
      m = l * rsqrt_table[index];
      g = ((m << k) + (64'sd1 <<< 14)) >>> 15;
      if (g > 65535) begin
        g = 65535;
        clamp = 1'b1;
      end
      f = bound_mode ? g : 65536 - g;
      shift = int'(k);
    end
    out_i = saturate16(round_shift(zi * f, 16));
    out_q = saturate16(round_shift(zq * f, 16));
    return {out_q[15:0], out_i[15:0]};
  endfunction

  // Expected outputs, indexed by the clock edge that loads them
  bit          expect_valid [RING];
  logic [1:0]  expect_tag [RING];
  logic [31:0] expect_data [RING];
  logic [31:0] expect_input [RING];
  logic [15:0] expect_limit [RING];
  bit          expect_mode [RING];

  longint edges = 0;
  longint operations = 0;
  longint checked = 0;
  longint errors = 0;

  // Coverage counts, per mode
  longint shift_hits [2][16];
  longint index_hits [2][256];
  longint power_equal = 0;
  longint power_above = 0;
  longint clamps = 0;
  longint limit_zero = 0;
  longint limit_full = 0;
  longint zero_inputs = 0;
  longint full_scale_inputs = 0;
  longint resets_in_flight = 0;

  // Compare the outputs loaded at the last edge
  task automatic check_outputs();
    int slot;
    slot = int'(edges % longint'(RING));
    if (out_valid !== expect_valid[slot]) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR edge %0d: out_valid %b, expected %b", edges, out_valid, expect_valid[slot]);
      end
    end else if (expect_valid[slot]) begin
      checked++;
      if ((out_tag !== expect_tag[slot]) || (out_data !== expect_data[slot])) begin
        errors++;
        if (errors <= 10) begin
          $display("ERROR edge %0d: z %08h L %0d bound %0d: got tag %0d data %08h, expected tag %0d data %08h",
                   edges, expect_input[slot], expect_limit[slot], expect_mode[slot], out_tag, out_data,
                   expect_tag[slot], expect_data[slot]);
        end
      end
      if ((checked % 50000) == 0) begin
        $display("clip unit: %0d operations checked, %0d errors", checked, errors);
      end
    end
    expect_valid[slot] = 1'b0;
  endtask

  // Drive one cycle, starting just after a falling edge
  task automatic cycle(input bit valid, input bit bound_mode, input logic [1:0] tag,
                       input logic [31:0] z);
    int          slot;
    int          shift;
    int          index;
    bit          over;
    bit          clamp;
    logic [15:0] limit;
    longint      zi;
    longint      zq;
    in_valid = valid;
    in_bound = bound_mode;
    in_tag = tag;
    in_data = z;
    if (valid && rst_n) begin
      limit = bound_mode ? bound : threshold;
      slot = int'((edges + longint'(LATENCY)) % longint'(RING));
      expect_valid[slot] = 1'b1;
      expect_tag[slot] = tag;
      expect_data[slot] = clip_reference(z, limit, bound_mode, shift, index, over, clamp);
      expect_input[slot] = z;
      expect_limit[slot] = limit;
      expect_mode[slot] = bound_mode;
      operations++;
      zi = longint'(signed'(z[15:0]));
      zq = longint'(signed'(z[31:16]));
      if (over) begin
        shift_hits[bound_mode][shift]++;
        index_hits[bound_mode][index]++;
      end
      if (zi * zi + zq * zq == longint'(limit) * longint'(limit)) begin
        power_equal++;
      end
      if (zi * zi + zq * zq == longint'(limit) * longint'(limit) + 1) begin
        power_above++;
      end
      if (clamp) begin
        clamps++;
      end
      if (limit == 16'd0) begin
        limit_zero++;
      end
      if (limit == 16'hffff) begin
        limit_full++;
      end
      if (z == 32'd0) begin
        zero_inputs++;
      end
      if ((z[15:0] == 16'h8000) && (z[31:16] == 16'h8000)) begin
        full_scale_inputs++;
      end
    end
    @(posedge clk);
    edges++;
    if (!rst_n) begin
      for (int s = 0; s < RING; s++) begin
        expect_valid[s] = 1'b0;
      end
    end
    @(negedge clk);
    check_outputs();
  endtask

  task automatic idle(int count);
    for (int n = 0; n < count; n++) begin
      cycle(1'b0, 1'b0, 2'd0, 32'd0);
    end
  endtask

  // Change the limits after four empty cycles, so that no operation mixes old and new values
  task automatic set_limits(input logic [15:0] new_threshold, input logic [15:0] new_bound);
    idle(4);
    threshold = new_threshold;
    bound = new_bound;
  endtask

  function automatic logic [31:0] pack(longint zi, longint zq);
    return {zq[15:0], zi[15:0]};
  endfunction

  function automatic logic [1:0] random_tag();
    return 2'($urandom_range(3, 0));
  endfunction

  function automatic longint random_sign(longint v);
    return ($urandom_range(1, 0) == 1) ? -v : v;
  endfunction

  // Clamp a magnitude to the signed 16-bit range for the chosen sign
  function automatic longint signed_part(longint magnitude);
    longint v;
    v = random_sign(magnitude);
    if (v > 32767) begin
      v = 32767;
    end
    if (v < -32768) begin
      v = -32768;
    end
    return v;
  endfunction

  // Pick a sample whose magnitude lies close to the limit
  function automatic logic [31:0] near_limit(longint limit);
    longint a;
    longint b;
    longint reach;
    reach = (limit > 32767) ? 32767 : limit;
    a = longint'($urandom_range(32'(reach), 0));
    if (limit * limit - a * a < 0) begin
      b = 0;
    end else begin
      b = integer_sqrt(limit * limit - a * a) + longint'($urandom_range(3, 0)) - 1;
    end
    if (b < 0) begin
      b = 0;
    end
    if ($urandom_range(1, 0) == 1) begin
      return pack(signed_part(a), signed_part(b));
    end
    return pack(signed_part(b), signed_part(a));
  endfunction

  // Pick a sample by one of several distributions
  function automatic logic [31:0] random_sample(longint limit);
    int choice;
    int width;
    choice = $urandom_range(99, 0);
    if (choice < 40) begin
      return $urandom();
    end
    if (choice < 60) begin
      width = $urandom_range(16, 1);
      return {16'(signed'(17'($urandom_range((1 << width) - 1, 0)) - 17'(1 << (width - 1)))),
              16'(signed'(17'($urandom_range((1 << width) - 1, 0)) - 17'(1 << (width - 1))))};
    end
    if (choice < 90) begin
      return near_limit(limit);
    end
    case ($urandom_range(5, 0))
      0: return 32'h8000_8000;
      1: return 32'h7fff_7fff;
      2: return 32'h8000_7fff;
      3: return 32'h0000_0000;
      4: return pack(signed_part(1), signed_part(1));
      default: return pack(signed_part(32767), 0);
    endcase
  endfunction

  function automatic logic [15:0] random_limit();
    case ($urandom_range(7, 0))
      0: return 16'($urandom());
      1: return 16'($urandom_range(1023, 0));
      2: return 16'($urandom_range(46341, 0));
      3: return 16'($urandom_range(32768, 16384));
      4: return 16'd0;
      5: return 16'hffff;
      6: return 16'($urandom_range(8, 0));
      default: return 16'($urandom_range(65535, 40000));
    endcase
  endfunction

  // Issue both modes for one sample
  task automatic both_modes(input logic [31:0] z);
    cycle(1'b1, 1'b0, random_tag(), z);
    cycle(1'b1, 1'b1, random_tag(), z);
  endtask

  longint limits [$];
  logic [31:0] samples [$];
  longint a;
  longint b;
  longint target;
  longint limit_value;
  int     gap;
  int     stream;
  bit     mode;
  longint random_start;
  bit     coverage_ok;
  longint fewest_shift;
  longint fewest_index;

  initial begin
    void'($urandom(32'h5eed_c11f));

    // Build the reference table
    for (int i = 0; i < 256; i++) begin
      rsqrt_table[i] = 0;
    end
    for (int i = 64; i < 256; i++) begin
      rsqrt_table[i] = (integer_sqrt((64'sd1 <<< 41) / longint'(2 * i + 1)) + 1) / 2;
    end
    for (int i = 0; i < RING; i++) begin
      expect_valid[i] = 1'b0;
    end

    // Reset
    $display("clip unit: reset");
    rst_n = 1'b0;
    idle(3);
    rst_n = 1'b1;
    idle(2);

    // Corner samples against corner limits
    $display("clip unit: corner samples");
    limits = '{0, 1, 2, 3, 255, 256, 32767, 32768, 32769, 46340, 46341, 65534, 65535};
    samples = '{0, 32'h8000_8000, 32'h0000_8000, 32'h8000_0000, 32'h7fff_7fff, 32'h8000_7fff,
                32'h7fff_8000, 32'h0000_0001, 32'h0001_0000, 32'h0000_ffff, 32'hffff_0000,
                32'h0001_0001, 32'hffff_ffff, 32'h0000_7fff, 32'h0000_8001, 32'h7fff_0000,
                32'hdea0_3039};
    foreach (limits[n]) begin
      set_limits(16'(limits[n]), 16'(limits[n]));
      foreach (samples[s]) begin
        both_modes(samples[s]);
      end
    end

    // Squared magnitude exactly at the squared limit and one above it
    $display("clip unit: power at and just above the limit");
    for (int n = 0; n < 400; n++) begin
      limit_value = (n < 300) ? longint'($urandom_range(32767, 0)) : longint'($urandom_range(46340, 32768));
      if (n == 0) begin
        limit_value = 0;
      end
      if (n == 1) begin
        limit_value = 32767;
      end
      if (n == 2) begin
        limit_value = 32768;
      end
      set_limits(16'(limit_value), 16'(limit_value));
      if (limit_value <= 32767) begin
        both_modes(pack(limit_value, 0));
        both_modes(pack(0, -limit_value));
        both_modes(pack(-limit_value, 1));
        both_modes(pack(1, limit_value));
      end else if (limit_value == 32768) begin
        both_modes(pack(-32768, 0));
        both_modes(pack(0, -32768));
        both_modes(pack(-32768, 1));
        both_modes(pack(-1, -32768));
      end else begin
        for (longint extra = 0; extra < 2; extra++) begin
          target = limit_value * limit_value + extra;
          for (a = 32767; a * a * 2 >= target; a--) begin
            b = integer_sqrt(target - a * a);
            if (b * b == target - a * a) begin
              both_modes(pack(a, -b));
              break;
            end
          end
        end
      end
    end

    // Every normalization shift, for small and random limits
    $display("clip unit: normalization shifts");
    for (int k = 0; k < 16; k++) begin
      for (longint n = 0; n < 40; n++) begin
        target = longint'({$urandom(), $urandom()} % 64'((64'sd3 <<< (30 - 2 * k)))) + (64'sd1 <<< (30 - 2 * k));
        if (target > (64'sd1 <<< 31)) begin
          target = 64'sd1 <<< 31;
        end
        a = integer_sqrt(target / 2);
        b = integer_sqrt(target - a * a);
        limit_value = (n < 10) ? 0 : longint'($urandom_range(32'(integer_sqrt(target)), 0)) / (n % 3 + 1);
        set_limits(16'(limit_value), 16'(limit_value));
        both_modes(pack(signed_part(a), signed_part(b)));
        both_modes(pack(signed_part(b), signed_part(a)));
      end
    end

    // Every table index, at shifts 1 to 5
    $display("clip unit: table indices");
    for (int k = 1; k <= 5; k++) begin
      for (int i = 64; i < 256; i++) begin
        a = integer_sqrt(longint'(2 * i + 1) <<< (21 - 2 * (k - 1)));
        limit_value = longint'($urandom_range(32'(a), 0));
        set_limits(16'(limit_value), 16'($urandom_range(32'(a), 0)));
        both_modes(pack(random_sign(a), 0));
        both_modes(pack(0, random_sign(a)));
      end
    end

    // Zero and full limits over random samples, back to back
    $display("clip unit: zero and full limits");
    set_limits(16'd0, 16'hffff);
    for (int n = 0; n < 4000; n++) begin
      cycle(1'b1, 1'($urandom_range(1, 0)), random_tag(), random_sample(0));
    end
    set_limits(16'hffff, 16'd0);
    for (int n = 0; n < 4000; n++) begin
      cycle(1'b1, 1'($urandom_range(1, 0)), random_tag(), random_sample(46340));
    end

    // Random streams, with a reset in flight now and then
    $display("clip unit: %0d random operations", RANDOM_OPERATIONS);
    stream = 0;
    random_start = operations;
    while (operations - random_start < longint'(RANDOM_OPERATIONS)) begin
      set_limits(random_limit(), random_limit());
      stream++;
      for (int n = $urandom_range(3000, 1); n > 0; n--) begin
        gap = $urandom_range(99, 0);
        if (gap < 85) begin
          mode = 1'($urandom_range(1, 0));
          cycle(1'b1, mode, random_tag(), random_sample(longint'({48'd0, mode ? bound : threshold})));
        end else begin
          idle(1);
        end
      end
      if ((stream % 40) == 20) begin
        for (int n = 0; n < 6; n++) begin
          cycle(1'b1, 1'($urandom_range(1, 0)), random_tag(), $urandom());
        end
        rst_n = 1'b0;
        idle($urandom_range(2, 1));
        rst_n = 1'b1;
        resets_in_flight++;
        for (int n = 0; n < 4; n++) begin
          cycle(1'b1, 1'($urandom_range(1, 0)), random_tag(), $urandom());
        end
      end
    end
    idle(LATENCY + 2);

    // Check coverage
    coverage_ok = 1'b1;
    fewest_shift = shift_hits[0][0];
    fewest_index = index_hits[0][64];
    for (int mode = 0; mode < 2; mode++) begin
      for (int k = 0; k < 16; k++) begin
        if (shift_hits[mode][k] < fewest_shift) begin
          fewest_shift = shift_hits[mode][k];
        end
        if (shift_hits[mode][k] == 0) begin
          $display("ERROR coverage: mode %0d never reached shift %0d", mode, k);
          coverage_ok = 1'b0;
        end
      end
      for (int i = 64; i < 256; i++) begin
        if (index_hits[mode][i] < fewest_index) begin
          fewest_index = index_hits[mode][i];
        end
        if (index_hits[mode][i] == 0) begin
          $display("ERROR coverage: mode %0d never reached table index %0d", mode, i);
          coverage_ok = 1'b0;
        end
      end
    end
    if ((power_equal == 0) || (power_above == 0) || (clamps == 0) || (limit_zero == 0) ||
        (limit_full == 0) || (zero_inputs == 0) || (full_scale_inputs == 0) || (resets_in_flight == 0)) begin
      $display("ERROR coverage: a corner case was never reached");
      coverage_ok = 1'b0;
    end
    $display("clip unit: fewest operations at one shift %0d, at one table index %0d", fewest_shift, fewest_index);
    $display("clip unit: P = L2 %0d, P = L2 + 1 %0d, gain clamped %0d, L = 0 %0d, L = 65535 %0d",
             power_equal, power_above, clamps, limit_zero, limit_full);
    $display("clip unit: zero inputs %0d, full-scale inputs %0d, resets in flight %0d",
             zero_inputs, full_scale_inputs, resets_in_flight);
    $display("clip unit: %0d operations issued, %0d checked, %0d errors", operations, checked, errors);

    if ((errors == 0) && coverage_ok && (checked > 0)) begin
      $display("PASS cfr_clip_unit_tb");
    end else begin
      $display("FAIL cfr_clip_unit_tb");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
