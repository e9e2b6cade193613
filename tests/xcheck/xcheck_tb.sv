// Four-state reset check of cfr_top
`timescale 1ns/1ps

module xcheck_tb;

  localparam int TEST_MODE_CYCLES = 8;
  localparam int RESET_CYCLES = 40;
  localparam int CHECK_FROM = 16;
  localparam int IDLE_CYCLES = 300;
  localparam int WAIT_LIMIT = 4000;

  logic        clk = 1'b0;
  logic        axil_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tready = 1'b0;
  logic        slot_strobe = 1'b0;
  logic [15:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_bready = 1'b0;
  logic [15:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b1;
  logic [16:0] scan_in = '0;

  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  wire  [16:0] scan_out;

  cfr_top dut (.*);

  // Raise axil_clk with every second rising edge of clk
  // Both edges are made in one process, so that neither domain's flops see
  // the other's update of the same time step.
  initial begin
    forever begin
      #0.5;
      clk = 1'b1;
      axil_clk = !axil_clk;
      #0.5;
      clk = 1'b0;
    end
  end

  // Count unknown bits of every output
  localparam int OUTPUTS = 13;
  string  names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "s_axil_awready",
                              "s_axil_wready", "s_axil_bresp", "s_axil_bvalid", "s_axil_arready",
                              "s_axil_rresp", "s_axil_rvalid", "scan_out", "m_axis_tdata", "s_axil_rdata"};
  bit     is_data [OUTPUTS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1};
  int     unknown [OUTPUTS];
  int     unknown_idle [OUTPUTS];
  longint first_unknown [OUTPUTS];
  int     cycle = 0;
  int     checked = 0;
  int     failures = 0;
  bit     checking = 1'b0;

  function automatic bit output_unknown(int index);
    case (index)
      0: return $isunknown(s_axis_tready);
      1: return $isunknown(m_axis_tvalid);
      2: return $isunknown(m_axis_tlast);
      3: return $isunknown(s_axil_awready);
      4: return $isunknown(s_axil_wready);
      5: return $isunknown(s_axil_bresp);
      6: return $isunknown(s_axil_bvalid);
      7: return $isunknown(s_axil_arready);
      8: return $isunknown(s_axil_rresp);
      9: return $isunknown(s_axil_rvalid);
      10: return $isunknown(scan_out);
      11: return $isunknown(m_axis_tdata);
      default: return $isunknown(s_axil_rdata);
    endcase
  endfunction

  // Data only counts while its valid is high
  function automatic bit output_valid(int index);
    case (index)
      11: return m_axis_tvalid === 1'b1;
      12: return s_axil_rvalid === 1'b1;
      default: return 1'b1;
    endcase
  endfunction

  // Sample in the middle of every clk cycle
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      checked <= checked + 1;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (output_unknown(index)) begin
          if (output_valid(index)) begin
            if (unknown[index] == 0)
              first_unknown[index] = cycle;
            unknown[index]++;
          end else begin
            unknown_idle[index]++;
          end
        end
      end
    end
  end

  task automatic fail(input string reason);
    $display("xcheck: ERROR %s at clk cycle %0d", reason, cycle);
    failures++;
  endtask

  // AXI4-Lite master
  // Inputs change 0.25 ns after an axil_clk edge, and the outputs are
  // sampled 0.25 ns before the next one, after the clk edge between them.
  task automatic axil_next();
    @(posedge axil_clk);
    #0.25;
  endtask

  task automatic axil_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_taken;
    bit data_taken;
    int waited = 0;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      #1.5;
      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
      axil_next();
      if (address_taken)
        s_axil_awvalid = 1'b0;
      if (data_taken)
        s_axil_wvalid = 1'b0;
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("write to 0x%03h not taken", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        response = 2'bxx;
        return;
      end
    end
    s_axil_bready = 1'b1;
    response = 2'bxx;
    waited = 0;
    forever begin
      #1.5;
      if (s_axil_bvalid === 1'b1) begin
        response = s_axil_bresp;
        axil_next();
        break;
      end
      axil_next();
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("no write response for 0x%03h", address));
        break;
      end
    end
    s_axil_bready = 1'b0;
    if (response !== 2'b00)
      fail($sformatf("write to 0x%03h answered %b", address, response));
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    bit taken;
    int waited = 0;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    data = 'x;
    response = 2'bxx;
    while (s_axil_arvalid) begin
      #1.5;
      taken = s_axil_arready === 1'b1;
      axil_next();
      if (taken)
        s_axil_arvalid = 1'b0;
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("read of 0x%03h not taken", address));
        s_axil_arvalid = 1'b0;
        return;
      end
    end
    s_axil_rready = 1'b1;
    waited = 0;
    forever begin
      #1.5;
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        axil_next();
        break;
      end
      axil_next();
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("no read data for 0x%03h", address));
        break;
      end
    end
    s_axil_rready = 1'b0;
  endtask

  // Stream beats change 0.25 ns after a clk edge
  task automatic clk_next();
    @(posedge clk);
    #0.25;
  endtask

  int output_beats = 0;
  bit output_last_seen = 1'b0;

  always @(posedge clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      output_beats <= output_beats + 1;
      if (m_axis_tlast === 1'b1)
        output_last_seen <= 1'b1;
    end
  end

  logic [31:0]  read_data;
  logic [1:0]   response;
  logic [319:0] diagonal;
  int           waited;
  bit           taken;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown[index] = 0;
      unknown_idle[index] = 0;
      first_unknown[index] = -1;
    end

    // Start in test mode, so that the resets act from the first edge
    // The synchronizer flops have no reset and are unknown for their first
    // edges. An if on an unknown reset takes its else branch, which can give a
    // register without a reset a known value and hide it.
    $display("xcheck: both resets low for %0d clk cycles, test_mode high for the first %0d, checking from cycle %0d",
             RESET_CYCLES, TEST_MODE_CYCLES, CHECK_FROM);
    repeat (TEST_MODE_CYCLES) @(negedge clk);
    test_mode = 1'b0;

    // Hold both resets through their synchronizers, then release them between clock edges
    repeat (CHECK_FROM - TEST_MODE_CYCLES) @(negedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - CHECK_FROM) @(negedge clk);
    #0.1;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    $display("xcheck: resets released at %0t ps", $time);

    // Idle
    repeat (IDLE_CYCLES) clk_next();
    $display("xcheck: %0d idle cycles done", IDLE_CYCLES);

    // Read ID and STATUS
    axil_next();
    axil_read(16'h000, read_data, response);
    $display("xcheck: ID reads 0x%08h, response %b", read_data, response);
    if (read_data !== 32'h43465201 || response !== 2'b00)
      fail("ID read wrong");
    axil_read(16'h004, read_data, response);
    $display("xcheck: STATUS reads 0x%08h, response %b", read_data, response);
    if (response !== 2'b00)
      fail("STATUS read answered with an error");

    // Write 0.25 I into store set 0, diagonal 0 only
    for (int lane = 0; lane < 16; lane++)
      diagonal[20*lane +: 20] = 20'h00080;
    for (int address = 0; address < 16; address++) begin
      for (int word = 0; word < 5; word++) begin
        logic [63:0] value;
        value = address == 0 ? diagonal[64*word +: 64] : 64'd0;
        axil_write(16'h080, 32'(address) | 32'(word) << 8, response);
        axil_write(16'h084, value[31:0], response);
        axil_write(16'h088, value[63:32], response);
        axil_write(16'h08C, 32'd1, response);
      end
    end
    $display("xcheck: store set 0 written");

    // Load it into tile set 0, which opens the stream
    axil_write(16'h010, 32'd0, response);
    waited = 0;
    do begin
      axil_read(16'h004, read_data, response);
      waited++;
    end while (read_data[4] !== 1'b1 && waited < 100);
    $display("xcheck: STATUS reads 0x%08h after LOAD", read_data);
    if (read_data[4] !== 1'b1)
      fail("stream did not open after LOAD");

    // Send one vector
    // The output is ready only from here. A ready that is high in reset lets
    // an unreset valid clear itself while the reset pipeline is still unknown.
    clk_next();
    m_axis_tready = 1'b1;
    for (int beat = 0; beat < 8; beat++) begin
      s_axis_tdata = {16'(-100 * beat), 16'(200 + beat), 16'(300 * beat), 16'(-400 - beat)};
      s_axis_tvalid = 1'b1;
      s_axis_tlast = beat == 7;
      waited = 0;
      do begin
        #0.5;
        taken = s_axis_tready === 1'b1;
        clk_next();
        waited++;
      end while (!taken && waited < WAIT_LIMIT);
      if (!taken)
        fail($sformatf("input beat %0d not taken", beat));
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    $display("xcheck: one vector sent");

    // Wait for its output
    waited = 0;
    while (!output_last_seen && waited < WAIT_LIMIT) begin
      clk_next();
      waited++;
    end
    $display("xcheck: %0d output beats after %0d cycles", output_beats, waited);
    if (output_beats != 8 || !output_last_seen)
      fail("the vector did not come out as 8 beats with tlast");
    repeat (100) clk_next();

    // Report every output
    $display("xcheck: %0d clk cycles checked from cycle %0d", checked, CHECK_FROM);
    for (int index = 0; index < OUTPUTS; index++) begin
      string kind;
      kind = is_data[index] ? "data, while valid" : "control";
      if (unknown[index] == 0) begin
        $display("xcheck: %-15s %-17s known in every cycle, PASS", names[index], kind);
      end else begin
        $display("xcheck: %-15s %-17s unknown in %0d cycles from cycle %0d, FAIL", names[index], kind,
                 unknown[index], first_unknown[index]);
        failures++;
      end
      if (is_data[index] && unknown_idle[index] > 0)
        $display("xcheck: %-15s unknown in %0d cycles while not valid, not counted", names[index],
                 unknown_idle[index]);
    end
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d", failures);
    $finish;
  end

endmodule
