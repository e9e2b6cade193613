// Correction filter testbench
module cfr_filter_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = cfr_pkg::FILTER_LATENCY;
  localparam int RANDOM_LAUNCHES = 20000;
  localparam int RING = 64;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [7:0][15:0] coef = '0;
  logic             in_valid = 1'b0;
  logic [31:0]      in_corr = '0;
  logic             in_burst = 1'b0;
  logic             out_valid;
  logic [31:0]      out_data;

  cfr_filter dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .coef      (coef),
    .in_valid  (in_valid),
    .in_corr   (in_corr),
    .in_burst  (in_burst),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  always #0.5 clk = ~clk;

  // Reference arithmetic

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

  // Reference history, entry 0 newest
  longint history_i [16];
  longint history_q [16];
  bit     history_burst [16];

  task automatic clear_history();
    for (int k = 0; k < 16; k++) begin
      history_i[k] = 0;
      history_q[k] = 0;
      history_burst[k] = 1'b0;
    end
  endtask

  // Filter the history, reporting the window shape and saturation for coverage
  function automatic logic [31:0] filter_reference(output bit cut_left, output bit cut_right,
                                                  output int runs, output bit saturated);
    bit     use_entry [16];
    longint h;
    longint acc_i;
    longint acc_q;
    longint f_i;
    longint f_q;
    use_entry[7] = 1'b1;
    for (int k = 6; k >= 0; k--) begin
      use_entry[k] = use_entry[k+1] && (history_burst[k] == history_burst[k+1]);
    end
    for (int k = 8; k < 16; k++) begin
      use_entry[k] = use_entry[k-1] && (history_burst[k] == history_burst[k-1]);
    end
    acc_i = 0;
    acc_q = 0;
    for (int j = 0; j < 8; j++) begin
      h = longint'(signed'(coef[j]));
      acc_i += h * ((use_entry[j] ? history_i[j] : 0) + (use_entry[15-j] ? history_i[15-j] : 0));
      acc_q += h * ((use_entry[j] ? history_q[j] : 0) + (use_entry[15-j] ? history_q[15-j] : 0));
    end
    f_i = round_shift(acc_i, 15);
    f_q = round_shift(acc_q, 15);
    saturated = (f_i != saturate16(f_i)) || (f_q != saturate16(f_q));
    f_i = saturate16(f_i);
    f_q = saturate16(f_q);
    cut_left = !use_entry[0];
    cut_right = !use_entry[15];
    runs = 1;
    for (int k = 1; k < 16; k++) begin
      if (history_burst[k] != history_burst[k-1]) begin
        runs++;
      end
    end
    return {f_q[15:0], f_i[15:0]};
  endfunction

  // Expected outputs, indexed by the clock edge that loads them
  bit          expect_valid [RING];
  logic [31:0] expect_data [RING];
  logic [31:0] held;

  longint edges = 0;
  longint launches = 0;
  longint checked = 0;
  longint errors = 0;
  int     quiet = 100;

  // Coverage counts
  longint all_equal = 0;
  longint cut_both = 0;
  longint cut_one = 0;
  longint three_runs = 0;
  longint saturated_high = 0;
  longint saturated_low = 0;
  longint resets_in_flight = 0;
  longint launch_after_reset = 0;
  longint close_launches = 0;

  // Compare the outputs loaded at the last edge
  task automatic check_outputs();
    int slot;
    slot = int'(edges % longint'(RING));
    if (out_valid !== expect_valid[slot]) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR edge %0d: out_valid %b, expected %b", edges, out_valid, expect_valid[slot]);
      end
    end
    if (expect_valid[slot]) begin
      held = expect_data[slot];
      checked++;
      if ((checked % 5000) == 0) begin
        $display("filter: %0d results checked, %0d errors", checked, errors);
      end
    end
    if (out_data !== held) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR edge %0d: out_data %08h, expected %08h", edges, out_data, held);
      end
    end
    expect_valid[slot] = 1'b0;
  endtask

  // Drive one cycle, starting just after a falling edge
  task automatic cycle(input bit valid, input logic [31:0] corr, input bit burst);
    int  slot;
    bit  cut_left;
    bit  cut_right;
    int  runs;
    bit  saturated;
    in_valid = valid;
    in_corr = corr;
    in_burst = burst;
    if (valid && rst_n) begin
      if (quiet < 7) begin
        $display("ERROR stimulus: launch %0d cycles after the previous one", quiet + 1);
        errors++;
      end
      if (quiet < 15) begin
        close_launches++;
      end
      for (int k = 15; k > 0; k--) begin
        history_i[k] = history_i[k-1];
        history_q[k] = history_q[k-1];
        history_burst[k] = history_burst[k-1];
      end
      history_i[0] = longint'(signed'(corr[15:0]));
      history_q[0] = longint'(signed'(corr[31:16]));
      history_burst[0] = burst;
      slot = int'((edges + longint'(LATENCY)) % longint'(RING));
      expect_valid[slot] = 1'b1;
      expect_data[slot] = filter_reference(cut_left, cut_right, runs, saturated);
      launches++;
      quiet = 0;
      if (runs == 1) begin
        all_equal++;
      end
      if (cut_left && cut_right) begin
        cut_both++;
      end
      if (cut_left != cut_right) begin
        cut_one++;
      end
      if (runs >= 3) begin
        three_runs++;
      end
      if (saturated && !expect_data[slot][15]) begin
        saturated_high++;
      end
      if (saturated && expect_data[slot][15]) begin
        saturated_low++;
      end
    end else begin
      quiet++;
    end
    @(posedge clk);
    edges++;
    if (!rst_n) begin
      clear_history();
      for (int s = 0; s < RING; s++) begin
        expect_valid[s] = 1'b0;
      end
      held = '0;
      quiet = 100;
    end
    @(negedge clk);
    check_outputs();
  endtask

  task automatic idle(int count);
    for (int n = 0; n < count; n++) begin
      cycle(1'b0, 32'd0, 1'b0);
    end
  endtask

  // Launch one correction and wait out the slot
  task automatic launch(input logic [31:0] corr, input bit burst, input int spacing);
    cycle(1'b1, corr, burst);
    idle(spacing - 1);
  endtask

  // Change the coefficients only while no launch is being filtered
  task automatic set_coefficients(input logic [7:0][15:0] values);
    while (quiet < 8) begin
      idle(1);
    end
    coef = values;
    idle(1);
  endtask

  function automatic logic [15:0] random_part();
    case ($urandom_range(5, 0))
      0: return 16'h7fff;
      1: return 16'h8000;
      2: return 16'($urandom_range(511, 0) - 256);
      default: return 16'($urandom());
    endcase
  endfunction

  function automatic logic [7:0][15:0] random_coefficients();
    logic [7:0][15:0] values;
    int               style;
    style = $urandom_range(3, 0);
    for (int j = 0; j < 8; j++) begin
      case (style)
        0: values[j] = 16'($urandom());
        1: values[j] = 16'($urandom_range(8191, 0) - 4096);
        2: values[j] = ($urandom_range(1, 0) == 1) ? 16'h7fff : 16'h8000;
        default: values[j] = 16'($urandom_range(2047, 0));
      endcase
    end
    return values;
  endfunction

  function automatic int random_spacing();
    int choice;
    choice = $urandom_range(99, 0);
    if (choice < 70) begin
      return 16;
    end
    if (choice < 90) begin
      return $urandom_range(40, 17);
    end
    return $urandom_range(15, 8);
  endfunction

  logic [7:0][15:0] values;
  bit               burst_bit;
  bit               ok;

  initial begin
    void'($urandom(32'hf117_e4a5));
    clear_history();
    held = '0;
    for (int s = 0; s < RING; s++) begin
      expect_valid[s] = 1'b0;
    end

    // Reset
    $display("filter: reset");
    rst_n = 1'b0;
    idle(3);
    rst_n = 1'b1;
    idle(2);

    // Equal burst bits from an empty history
    $display("filter: equal burst bits");
    set_coefficients(random_coefficients());
    for (int n = 0; n < 40; n++) begin
      launch({random_part(), random_part()}, 1'b0, 16);
    end

    // Three bursts inside one window, then changes on both sides of position 7
    $display("filter: short bursts");
    burst_bit = 1'b0;
    for (int r = 0; r < 4; r++) begin
      for (int length = 1; length <= 9; length++) begin
        burst_bit = !burst_bit;
        for (int n = 0; n < length; n++) begin
          launch({random_part(), random_part()}, burst_bit, 16);
        end
      end
      set_coefficients(random_coefficients());
    end

    // Saturate both ways with full-scale corrections and coefficients
    $display("filter: saturation");
    for (int pattern = 0; pattern < 4; pattern++) begin
      for (int j = 0; j < 8; j++) begin
        values[j] = pattern[0] ? 16'h8000 : 16'h7fff;
      end
      set_coefficients(values);
      for (int n = 0; n < 20; n++) begin
        launch(pattern[1] ? 32'h8000_8000 : 32'h7fff_7fff, 1'b1, 16);
      end
    end
    for (int n = 0; n < 20; n++) begin
      launch(32'h7fff_8000, 1'b1, 16);
    end

    // Reset during filtering, and a launch right after a one-cycle reset
    $display("filter: reset while filtering");
    for (int r = 0; r < 12; r++) begin
      for (int n = 0; n < 18; n++) begin
        launch({random_part(), random_part()}, 1'($urandom_range(1, 0)), 16);
      end
      cycle(1'b1, {random_part(), random_part()}, 1'b1);
      idle(r);
      rst_n = 1'b0;
      idle((r % 2) + 1);
      rst_n = 1'b1;
      resets_in_flight++;
      if ((r % 2) == 0) begin
        launch_after_reset++;
      end else begin
        idle(3);
      end
      launch({random_part(), random_part()}, 1'b1, 16);
      launch({random_part(), random_part()}, 1'b0, 16);
    end

    // Random corrections, bursts, spacing and coefficients
    $display("filter: %0d random launches", RANDOM_LAUNCHES);
    burst_bit = 1'b0;
    for (int n = 0; n < RANDOM_LAUNCHES; n++) begin
      if (($urandom_range(199, 0) == 0) || (n == 0)) begin
        set_coefficients(random_coefficients());
      end
      if ($urandom_range(99, 0) < 12) begin
        burst_bit = !burst_bit;
      end
      launch({random_part(), random_part()}, burst_bit, random_spacing());
    end
    idle(LATENCY + 2);

    // Check coverage
    $display("filter: all equal %0d, cut on both sides %0d, cut on one side %0d, three or more bursts %0d",
             all_equal, cut_both, cut_one, three_runs);
    $display("filter: saturated high %0d, low %0d, resets in flight %0d, launches after a reset %0d, closer than 16 cycles %0d",
             saturated_high, saturated_low, resets_in_flight, launch_after_reset, close_launches);
    ok = (all_equal > 0) && (cut_both > 0) && (cut_one > 0) && (three_runs > 0) &&
         (saturated_high > 0) && (saturated_low > 0) && (resets_in_flight > 0) && (launch_after_reset > 0);
    if (!ok) begin
      $display("ERROR coverage: a case was never reached");
    end
    $display("filter: %0d launches, %0d results checked, %0d errors", launches, checked, errors);

    if ((errors == 0) && ok && (checked > 0)) begin
      $display("PASS cfr_filter_tb");
    end else begin
      $display("FAIL cfr_filter_tb");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
