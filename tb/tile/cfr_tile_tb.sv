// Tile array testbench
module cfr_tile_tb;
  import cfr_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TILES = 16;
  localparam int MAX_VECTORS = 320;
  localparam int REPORT_LIMIT = 20;

  // Tile ports
  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                bc_x_valid = 1'b0;
  logic [31:0]         bc_x_data = '0;
  logic [SET_BITS-1:0] bc_x_set = '0;
  logic                bc_x_burst = 1'b0;
  logic                bc_e1_valid = 1'b0;
  logic [31:0]         bc_e1_data = '0;
  logic                bc_y1_valid = 1'b0;
  logic [31:0]         bc_y1_data = '0;
  logic                bc_e2_valid = 1'b0;
  logic [31:0]         bc_e2_data = '0;
  logic [31:0]         ga_e1_data [TILES];
  logic [31:0]         ga_y1_data [TILES];
  logic [31:0]         ga_e2_data [TILES];
  logic [31:0]         ga_corr_data [TILES];
  logic [1:0]          scan_out [TILES];
  logic                ld_valid [TILES];
  logic [6:0]          ld_addr [TILES];
  logic [19:0]         ld_data [TILES];

  // Vector records
  int          vector_count;
  int          start_cycle [MAX_VECTORS];
  int          vector_set [MAX_VECTORS];
  bit          vector_burst [MAX_VECTORS];
  bit          cancelled [MAX_VECTORS];
  logic [31:0] x_value [MAX_VECTORS][TILES];
  logic [31:0] e1_ref [MAX_VECTORS][TILES];
  logic [31:0] y1_ref [MAX_VECTORS][TILES];
  logic [31:0] e2_ref [MAX_VECTORS][TILES];
  logic [31:0] f_ref [MAX_VECTORS][TILES];
  logic [31:0] e1_gathered [MAX_VECTORS][TILES];
  logic [31:0] y1_gathered [MAX_VECTORS][TILES];
  logic [31:0] e2_gathered [MAX_VECTORS][TILES];

  // Applied coefficients as the bench sees them
  logic [19:0] weight [MATRIX_SETS][TILES][TILES];
  logic [15:0] threshold;
  logic [15:0] amplitude_bound;
  logic [15:0] filter_coef [8];
  logic [31:0] history [TILES][16];
  bit          history_burst [TILES][16];
  int          rsqrt_table [256];

  // Run state
  int          cycle;
  int          next_slot;
  int          errors;
  int          checks;
  int          clipped_beams;
  int          bounded_antennas;
  int          saturated_results;
  bit          burst_bit;
  int unsigned random_state = 32'h1234_5678;
  event        serviced;

  // Run the clock
  always #0.5 clk = ~clk;

  // Instantiate the sixteen tiles
  for (genvar t = 0; t < TILES; t++) begin : tile
    cfr_tile u_tile (
      .clk          (clk),
      .rst_n        (rst_n),
      .tile_id      (4'(t)),
      .bc_x_valid   (bc_x_valid),
      .bc_x_data    (bc_x_data),
      .bc_x_set     (bc_x_set),
      .bc_x_burst   (bc_x_burst),
      .bc_e1_valid  (bc_e1_valid),
      .bc_e1_data   (bc_e1_data),
      .bc_y1_valid  (bc_y1_valid),
      .bc_y1_data   (bc_y1_data),
      .bc_e2_valid  (bc_e2_valid),
      .bc_e2_data   (bc_e2_data),
      .ga_e1_data   (ga_e1_data[t]),
      .ga_y1_data   (ga_y1_data[t]),
      .ga_e2_data   (ga_e2_data[t]),
      .ga_corr_data (ga_corr_data[t]),
      .ld_valid     (ld_valid[t]),
      .ld_addr      (ld_addr[t]),
      .ld_data      (ld_data[t]),
      .scan_en      (1'b0),
      .test_mode    (1'b0),
      .scan_in      (2'b00),
      .scan_out     (scan_out[t])
    );
  end

  // Model the arithmetic of the specification
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic longint round_shift(longint value, int shift);
    if (value >= 0) begin
      return (value + (longint'(1) << (shift - 1))) >>> shift;
    end
    return -((-value + (longint'(1) << (shift - 1))) >>> shift);
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic longint real_part(logic [31:0] value);
    return longint'(signed'(value[15:0]));
  endfunction

  function automatic longint imag_part(logic [31:0] value);
    return longint'(signed'(value[31:16]));
  endfunction

  function automatic logic [31:0] pack(longint re, longint im);
    return {16'(im), 16'(re)};
  endfunction

  function automatic logic [31:0] subtract(logic [31:0] a, logic [31:0] b);
    return pack(sat16(real_part(a) - real_part(b)), sat16(imag_part(a) - imag_part(b)));
  endfunction

  function automatic longint integer_sqrt(longint value);
    longint root;
    root = 0;
    for (int b = 20; b >= 0; b--) begin
      if ((root | (longint'(1) << b)) * (root | (longint'(1) << b)) <= value) begin
        root = root | (longint'(1) << b);
      end
    end
    return root;
  endfunction

  function automatic logic [31:0] clip_ref(logic [31:0] z, logic [15:0] limit, bit bound_mode);
    longint power;
    longint limit_square;
    longint factor;
    longint gain;
    int     shift;
    int     index;
    power = real_part(z) * real_part(z) + imag_part(z) * imag_part(z);
    limit_square = longint'(limit) * longint'(limit);
    if (power > limit_square) begin
      shift = 0;
      while (shift < 15 && (power << (2 * (shift + 1))) < (longint'(1) << 32)) begin
        shift++;
      end
      index = int'((power << (2 * shift)) >> 24);
      gain = ((longint'(limit) * rsqrt_table[index] << shift) + (1 << 14)) >> 15;
      if (gain > 65535) begin
        gain = 65535;
      end
      factor = bound_mode ? gain : 65536 - gain;
    end else begin
      factor = bound_mode ? 65536 : 0;
    end
    return pack(sat16(round_shift(real_part(z) * factor, 16)), sat16(round_shift(imag_part(z) * factor, 16)));
  endfunction

  function automatic logic [31:0] mac_ref(int set, int tile_index, bit conjugate, logic [31:0] operand [TILES]);
    longint re;
    longint im;
    longint wi;
    longint wq;
    re = 0;
    im = 0;
    for (int a = 0; a < TILES; a++) begin
      if (conjugate) begin
        wi = longint'(signed'(weight[set][a][tile_index][9:0]));
        wq = longint'(signed'(weight[set][a][tile_index][19:10]));
        re += real_part(operand[a]) * wi + imag_part(operand[a]) * wq;
        im += imag_part(operand[a]) * wi - real_part(operand[a]) * wq;
      end else begin
        wi = longint'(signed'(weight[set][tile_index][a][9:0]));
        wq = longint'(signed'(weight[set][tile_index][a][19:10]));
        re += real_part(operand[a]) * wi - imag_part(operand[a]) * wq;
        im += real_part(operand[a]) * wq + imag_part(operand[a]) * wi;
      end
    end
    if (round_shift(re, 9) != sat16(round_shift(re, 9)) || round_shift(im, 9) != sat16(round_shift(im, 9))) begin
      saturated_results++;
    end
    return pack(sat16(round_shift(re, 9)), sat16(round_shift(im, 9)));
  endfunction

  function automatic logic [31:0] filter_ref(int tile_index);
    bit     keep [16];
    longint acc_re;
    longint acc_im;
    keep[7] = 1'b1;
    for (int k = 6; k >= 0; k--) begin
      keep[k] = keep[k + 1] && history_burst[tile_index][k] == history_burst[tile_index][k + 1];
    end
    for (int k = 8; k < 16; k++) begin
      keep[k] = keep[k - 1] && history_burst[tile_index][k] == history_burst[tile_index][k - 1];
    end
    acc_re = 0;
    acc_im = 0;
    for (int j = 0; j < 8; j++) begin
      longint coef;
      longint pair_re;
      longint pair_im;
      coef = longint'(signed'(filter_coef[j]));
      pair_re = 0;
      pair_im = 0;
      if (keep[j]) begin
        pair_re += real_part(history[tile_index][j]);
        pair_im += imag_part(history[tile_index][j]);
      end
      if (keep[15 - j]) begin
        pair_re += real_part(history[tile_index][15 - j]);
        pair_im += imag_part(history[tile_index][15 - j]);
      end
      acc_re += coef * pair_re;
      acc_im += coef * pair_im;
    end
    return pack(sat16(round_shift(acc_re, 15)), sat16(round_shift(acc_im, 15)));
  endfunction

  // Work one vector through the four phases
  function automatic void compute_reference(int v);
    logic [31:0] b1;
    logic [31:0] y1_in;
    logic [31:0] b2;
    logic [31:0] y2;
    logic [31:0] corr [TILES];
    for (int t = 0; t < TILES; t++) begin
      b1 = mac_ref(vector_set[v], t, 1'b0, x_value[v]);
      e1_ref[v][t] = clip_ref(b1, threshold, 1'b0);
      if (e1_ref[v][t] != 32'd0) begin
        clipped_beams++;
      end
    end
    for (int t = 0; t < TILES; t++) begin
      y1_in = subtract(x_value[v][t], mac_ref(vector_set[v], t, 1'b1, e1_ref[v]));
      y1_ref[v][t] = clip_ref(y1_in, amplitude_bound, 1'b1);
      if (y1_ref[v][t] != y1_in) begin
        bounded_antennas++;
      end
    end
    for (int t = 0; t < TILES; t++) begin
      b2 = mac_ref(vector_set[v], t, 1'b0, y1_ref[v]);
      e2_ref[v][t] = clip_ref(b2, threshold, 1'b0);
    end
    for (int t = 0; t < TILES; t++) begin
      y2 = clip_ref(subtract(y1_ref[v][t], mac_ref(vector_set[v], t, 1'b1, e2_ref[v])), amplitude_bound, 1'b1);
      corr[t] = subtract(x_value[v][t], y2);
    end
    for (int t = 0; t < TILES; t++) begin
      for (int k = 15; k > 0; k--) begin
        history[t][k] = history[t][k - 1];
        history_burst[t][k] = history_burst[t][k - 1];
      end
      history[t][0] = corr[t];
      history_burst[t][0] = vector_burst[v];
      f_ref[v][t] = filter_ref(t);
    end
  endfunction

  // Compare one gathered bus in every tile
  function automatic void check_bus(string name, int v, int offset, logic [31:0] seen [TILES], logic [31:0] expected [TILES]);
    for (int t = 0; t < TILES; t++) begin
      checks++;
      if (seen[t] !== expected[t]) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $display("  MISMATCH cycle %0d vector %0d %s tile %0d (hold cycle %0d): got %h expected %h",
                   cycle, v, name, t, offset, seen[t], expected[t]);
        end
      end
    end
  endfunction

  // Drive and watch every vector in flight for the current cycle
  function automatic void service_cycle();
    int phase2;
    int phase3;
    int phase4;
    int offset;
    bc_x_valid = 1'b0;
    bc_e1_valid = 1'b0;
    bc_y1_valid = 1'b0;
    bc_e2_valid = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      ld_valid[t] = 1'b0;
    end
    for (int v = 0; v < vector_count; v++) begin
      if (cancelled[v] || cycle < start_cycle[v]) begin
        continue;
      end
      phase2 = start_cycle[v] + TILE_GA_E1 + TOP_TURN;
      phase3 = phase2 + TILE_GA_Y1 + TOP_TURN;
      phase4 = phase3 + TILE_GA_E2 + TOP_TURN;
      if (cycle > phase4 + TILE_GA_CORR + 16) begin
        continue;
      end
      if (cycle == start_cycle[v]) begin
        compute_reference(v);
      end

      // Broadcast the samples
      offset = cycle - start_cycle[v];
      if (offset < 16) begin
        bc_x_valid = 1'b1;
        bc_x_data = x_value[v][offset];
        bc_x_set = SET_BITS'(vector_set[v]);
        bc_x_burst = vector_burst[v];
      end

      // Gather e1 and send it back
      offset = cycle - (start_cycle[v] + TILE_GA_E1);
      if (offset >= 0 && offset < 16) begin
        e1_gathered[v][offset] = ga_e1_data[offset];
        check_bus("e1", v, offset, ga_e1_data, e1_ref[v]);
      end
      offset = cycle - phase2;
      if (offset >= 0 && offset < 16) begin
        bc_e1_valid = 1'b1;
        bc_e1_data = e1_gathered[v][offset];
      end

      // Gather y1 and send it back
      offset = cycle - (phase2 + TILE_GA_Y1);
      if (offset >= 0 && offset < 16) begin
        y1_gathered[v][offset] = ga_y1_data[offset];
        check_bus("y1", v, offset, ga_y1_data, y1_ref[v]);
      end
      offset = cycle - phase3;
      if (offset >= 0 && offset < 16) begin
        bc_y1_valid = 1'b1;
        bc_y1_data = y1_gathered[v][offset];
      end

      // Gather e2 and send it back
      offset = cycle - (phase3 + TILE_GA_E2);
      if (offset >= 0 && offset < 16) begin
        e2_gathered[v][offset] = ga_e2_data[offset];
        check_bus("e2", v, offset, ga_e2_data, e2_ref[v]);
      end
      offset = cycle - phase4;
      if (offset >= 0 && offset < 16) begin
        bc_e2_valid = 1'b1;
        bc_e2_data = e2_gathered[v][offset];
      end

      // Watch the filtered correction
      offset = cycle - (phase4 + TILE_GA_CORR);
      if (offset >= 0 && offset < 16) begin
        check_bus("f", v, offset, ga_corr_data, f_ref[v]);
      end
    end
  endfunction

  // Service every cycle shortly after the clock edge
  always begin
    @(posedge clk);
    #0.1;
    cycle++;
    service_cycle();
    ->serviced;
  end

  task automatic tick();
    @(serviced);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      tick();
    end
  endtask

  // Queue vectors and bubbles on the slot grid
  task automatic align_slots();
    next_slot = ((cycle + 20) / 16 + 1) * 16;
  endtask

  typedef enum int {SAMPLES_ZERO, SAMPLES_SMALL, SAMPLES_MEDIUM, SAMPLES_FULL} sample_kind_t;

  task automatic queue_vector(int set, sample_kind_t kind);
    int v;
    int range;
    v = vector_count;
    if (v >= MAX_VECTORS) begin
      $fatal(1, "testbench vector table full");
    end
    vector_count++;
    start_cycle[v] = next_slot;
    vector_set[v] = set;
    vector_burst[v] = burst_bit;
    cancelled[v] = 1'b0;
    range = (kind == SAMPLES_SMALL) ? 1500 : (kind == SAMPLES_MEDIUM) ? 6000 : 32767;
    for (int a = 0; a < TILES; a++) begin
      if (kind == SAMPLES_ZERO) begin
        x_value[v][a] = '0;
      end else if (kind == SAMPLES_FULL) begin
        x_value[v][a] = pack(random_range(0, 1) != 0 ? 32767 : -32768, random_range(0, 1) != 0 ? 32767 : -32768);
      end else begin
        x_value[v][a] = pack(longint'(random_range(-range, range)), longint'(random_range(-range, range)));
      end
    end
    next_slot += 16;
  endtask

  task automatic queue_bubble();
    next_slot += 16;
  endtask

  // End a burst with seven fill vectors behind it
  task automatic end_burst(int set);
    for (int k = 0; k < 7; k++) begin
      queue_vector(set, SAMPLES_ZERO);
    end
    burst_bit = !burst_bit;
  endtask

  task automatic drain();
    int last;
    last = 0;
    for (int v = 0; v < vector_count; v++) begin
      if (!cancelled[v]) begin
        last = start_cycle[v] + TILE_GA_E1 + TILE_GA_Y1 + TILE_GA_E2 + TILE_GA_CORR + 3 * TOP_TURN + 16;
      end
    end
    while (cycle <= last || cycle < next_slot) begin
      tick();
    end
  endtask

  // Load coefficients through the ld ports of all tiles
  task automatic load_matrix(int set);
    for (int i = 0; i < 32; i++) begin
      tick();
      for (int t = 0; t < TILES; t++) begin
        ld_valid[t] = 1'b1;
        ld_addr[t] = 7'(32 * set + i);
        ld_data[t] = (i < 16) ? weight[set][t][i] : weight[set][i - 16][t];
      end
    end
  endtask

  task automatic load_word(int address, logic [15:0] value);
    tick();
    for (int t = 0; t < TILES; t++) begin
      ld_valid[t] = 1'b1;
      ld_addr[t] = 7'(address);
      ld_data[t] = {4'd0, value};
    end
  endtask

  task automatic load_limits(logic [15:0] beam_threshold, logic [15:0] bound_value);
    load_word(LD_THRESHOLD, beam_threshold);
    load_word(LD_BOUND, bound_value);
    threshold = beam_threshold;
    amplitude_bound = bound_value;
  endtask

  task automatic load_filter();
    for (int k = 0; k < 8; k++) begin
      load_word(LD_FILTER + k, filter_coef[k]);
    end
  endtask

  task automatic random_matrix(int set, int magnitude);
    for (int r = 0; r < TILES; r++) begin
      for (int c = 0; c < TILES; c++) begin
        weight[set][r][c] = {10'(random_range(-magnitude, magnitude - 1)), 10'(random_range(-magnitude, magnitude - 1))};
      end
    end
  endtask

  task automatic extreme_matrix(int set);
    for (int r = 0; r < TILES; r++) begin
      for (int c = 0; c < TILES; c++) begin
        weight[set][r][c] = {random_range(0, 1) != 0 ? 10'h1ff : 10'h200, random_range(0, 1) != 0 ? 10'h1ff : 10'h200};
      end
    end
  endtask

  task automatic clear_history();
    for (int t = 0; t < TILES; t++) begin
      for (int k = 0; k < 16; k++) begin
        history[t][k] = '0;
        history_burst[t][k] = 1'b0;
      end
    end
  endtask

  task automatic report_segment(string name, int errors_before, int checks_before);
    $display("[%0d] %s: %0d checks, %0d errors", cycle, name, checks - checks_before, errors - errors_before);
  endtask

  // Check that every gathered output is back at zero
  task automatic check_reset_outputs();
    for (int t = 0; t < TILES; t++) begin
      checks++;
      if (ga_e1_data[t] !== '0 || ga_y1_data[t] !== '0 || ga_e2_data[t] !== '0 || ga_corr_data[t] !== '0) begin
        errors++;
        $display("  MISMATCH cycle %0d tile %0d gather outputs not cleared by reset", cycle, t);
      end
    end
  endtask

  // Run the test sequence
  initial begin
    int errors_before;
    int checks_before;
    int reset_cycle;

    for (int i = 0; i < 256; i++) begin
      rsqrt_table[i] = (i < 64) ? 0 : int'((integer_sqrt((longint'(1) << 41) / longint'(2 * i + 1)) + 1) / 2);
    end
    for (int t = 0; t < TILES; t++) begin
      ld_valid[t] = 1'b0;
      ld_addr[t] = '0;
      ld_data[t] = '0;
    end
    clear_history();
    cycle = 0;
    errors = 0;
    checks = 0;
    vector_count = 0;
    burst_bit = 1'b0;

    $display("[%0d] reset and load both matrix sets", cycle);
    rst_n = 1'b0;
    wait_cycles(6);
    rst_n = 1'b1;
    wait_cycles(4);
    check_reset_outputs();
    random_matrix(0, 512);
    random_matrix(1, 512);
    load_matrix(0);
    load_matrix(1);
    for (int k = 0; k < 8; k++) begin
      filter_coef[k] = 16'(random_range(-12000, 12000));
    end
    load_filter();

    // Run with clip and bound inactive
    errors_before = errors;
    checks_before = checks;
    $display("[%0d] segment: clip and bound inactive, back to back, sets alternating", cycle);
    load_limits(16'hffff, 16'hffff);
    align_slots();
    for (int k = 0; k < 20; k++) begin
      queue_vector(k % 2, SAMPLES_MEDIUM);
    end
    drain();
    report_segment("clip and bound inactive", errors_before, checks_before);

    // Clip with bubbles and a burst end
    errors_before = errors;
    checks_before = checks;
    $display("[%0d] segment: clip active, bubbles, burst end with fill vectors", cycle);
    load_limits(16'd1200, 16'hffff);
    align_slots();
    for (int k = 0; k < 24; k++) begin
      if (k % 5 == 3) begin
        queue_bubble();
      end
      queue_vector(k % 2, SAMPLES_SMALL);
      if (k == 11) begin
        end_burst(k % 2);
        queue_bubble();
        queue_bubble();
      end
    end
    drain();
    report_segment("clip active", errors_before, checks_before);

    // Clip and bound back to back
    errors_before = errors;
    checks_before = checks;
    $display("[%0d] segment: clip and bound active, back to back, two burst ends", cycle);
    load_limits(16'd900, 16'd1100);
    align_slots();
    for (int k = 0; k < 30; k++) begin
      queue_vector(k % 2, SAMPLES_SMALL);
      if (k == 9 || k == 19) begin
        end_burst((k + 1) % 2);
      end
    end
    drain();
    report_segment("clip and bound active", errors_before, checks_before);

    // Load set 1 while set 0 streams
    errors_before = errors;
    checks_before = checks;
    $display("[%0d] segment: load set 1 during traffic on set 0", cycle);
    align_slots();
    for (int k = 0; k < 12; k++) begin
      queue_vector(0, SAMPLES_SMALL);
    end
    random_matrix(1, 300);
    load_matrix(1);
    for (int k = 0; k < 12; k++) begin
      queue_vector(k % 2, SAMPLES_SMALL);
    end
    drain();
    report_segment("load during traffic", errors_before, checks_before);

    // Saturate every stage
    errors_before = errors;
    checks_before = checks;
    $display("[%0d] segment: full-scale samples and weights, saturation", cycle);
    extreme_matrix(0);
    load_matrix(0);
    for (int k = 0; k < 8; k++) begin
      filter_coef[k] = (k % 2 == 0) ? 16'h7fff : 16'h8000;
    end
    load_filter();
    load_limits(16'd40, 16'd65535);
    align_slots();
    for (int k = 0; k < 16; k++) begin
      queue_vector(k % 2, (k % 3 == 0) ? SAMPLES_FULL : SAMPLES_MEDIUM);
    end
    drain();
    load_limits(16'd40, 16'd3000);
    align_slots();
    for (int k = 0; k < 12; k++) begin
      queue_vector(k % 2, SAMPLES_FULL);
    end
    drain();
    report_segment("saturation", errors_before, checks_before);

    // Reset in mid-traffic
    errors_before = errors;
    checks_before = checks;
    $display("[%0d] segment: reset in mid-traffic, then restart", cycle);
    for (int k = 0; k < 8; k++) begin
      filter_coef[k] = 16'(random_range(-12000, 12000));
    end
    load_filter();
    load_limits(16'd1000, 16'd1500);
    align_slots();
    for (int k = 0; k < 10; k++) begin
      queue_vector(k % 2, SAMPLES_SMALL);
    end
    reset_cycle = start_cycle[vector_count - 1] - 40;
    while (cycle < reset_cycle) begin
      tick();
    end
    rst_n = 1'b0;
    for (int v = 0; v < vector_count; v++) begin
      cancelled[v] = 1'b1;
    end
    next_slot = 0;
    wait_cycles(3);
    rst_n = 1'b1;
    tick();
    check_reset_outputs();
    clear_history();
    burst_bit = 1'b0;
    load_filter();
    load_limits(16'd1000, 16'd1500);
    align_slots();
    for (int k = 0; k < 20; k++) begin
      queue_vector(k % 2, SAMPLES_SMALL);
    end
    drain();
    report_segment("reset in mid-traffic", errors_before, checks_before);

    // Report the run
    $display("[%0d] vectors %0d, checks %0d, clipped beams %0d, bounded antennas %0d, saturated MAC results %0d",
             cycle, vector_count, checks, clipped_beams, bounded_antennas, saturated_results);
    if (clipped_beams == 0 || bounded_antennas == 0 || saturated_results == 0) begin
      $fatal(1, "FAIL: a stimulus class was not exercised");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
