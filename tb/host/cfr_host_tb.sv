// Host unit testbench
module cfr_host_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int SETS = cfr_pkg::MATRIX_SETS;

  // map the registers
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_LOAD = 16'h0010;
  localparam logic [15:0] ADDR_ARM = 16'h0014;
  localparam logic [15:0] ADDR_APPLY = 16'h0018;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0020;
  localparam logic [15:0] ADDR_BOUND = 16'h0024;
  localparam logic [15:0] ADDR_FILTER = 16'h0040;
  localparam logic [15:0] ADDR_OVERFLOW_COUNT = 16'h0060;
  localparam logic [15:0] ADDR_FRAMING_COUNT = 16'h0064;
  localparam logic [15:0] ADDR_STORE_ADDR = 16'h0080;
  localparam logic [15:0] ADDR_STORE_WDATA0 = 16'h0084;
  localparam logic [15:0] ADDR_STORE_WDATA1 = 16'h0088;
  localparam logic [15:0] ADDR_STORE_CMD = 16'h008C;
  localparam logic [15:0] ADDR_STORE_RDATA0 = 16'h0090;
  localparam logic [15:0] ADDR_STORE_RDATA1 = 16'h0094;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // place the status fields
  localparam int ST_IGNORED = 0;
  localparam int ST_OVERFLOW = 1;
  localparam int ST_FRAMING = 2;
  localparam int ST_BUSY = 3;
  localparam int ST_OPEN = 4;
  localparam int ST_IN_RESET = 5;
  localparam int ST_ARMED = 6;
  localparam int ST_ARMED_SET = 8;
  localparam int ST_ACTIVE_SET = 12;
  localparam int ST_ACTIVE_VALID = 14;
  localparam int ST_LOADED = 16;

  // address the applied configuration
  localparam int LD_THRESHOLD = cfr_pkg::LD_THRESHOLD;
  localparam int LD_BOUND = cfr_pkg::LD_BOUND;
  localparam int LD_FILTER = cfr_pkg::LD_FILTER;

  // rise together at every even nanosecond
  logic clk;
  logic axil_clk;

  initial begin
    clk = 1'b0;
    #1000;
    forever begin
      clk = 1'b1;
      #500;
      clk = 1'b0;
      #500;
    end
  end

  initial begin
    axil_clk = 1'b0;
    #2000;
    forever begin
      axil_clk = 1'b1;
      #1000;
      axil_clk = 1'b0;
      #1000;
    end
  end

  // synchronize the resets
  logic rst_n;
  logic axil_rst_n;
  logic rst_sync_n;
  logic axil_rst_sync_n;
  logic bypass_rst_n;

  cfr_reset_sync u_compute_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (1'b0),
    .rst_sync_n  (rst_sync_n)
  );

  cfr_reset_sync u_axil_reset (
    .clk         (axil_clk),
    .rst_async_n (axil_rst_n),
    .test_mode   (1'b0),
    .rst_sync_n  (axil_rst_sync_n)
  );

  cfr_reset_sync u_bypass_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (1'b1),
    .rst_sync_n  (bypass_rst_n)
  );

  // connect the host side
  logic [15:0]          s_axil_awaddr;
  logic                 s_axil_awvalid;
  logic                 s_axil_awready;
  logic [31:0]          s_axil_wdata;
  logic [3:0]           s_axil_wstrb;
  logic                 s_axil_wvalid;
  logic                 s_axil_wready;
  logic [1:0]           s_axil_bresp;
  logic                 s_axil_bvalid;
  logic                 s_axil_bready;
  logic [15:0]          s_axil_araddr;
  logic                 s_axil_arvalid;
  logic                 s_axil_arready;
  logic [31:0]          s_axil_rdata;
  logic [1:0]           s_axil_rresp;
  logic                 s_axil_rvalid;
  logic                 s_axil_rready;
  logic                 slot_strobe;
  logic                 strobe_drive;
  logic                 strobe_on_load_start;
  logic [1:0]           tag_set;
  logic                 stream_open;
  logic [SETS-1:0]      set_in_flight;
  logic                 framing_event;
  logic                 overflow_drive;
  logic                 overflow_on_clear;
  logic                 overflow_event;
  logic [15:0]          ld_valid;
  logic [15:0][6:0]     ld_addr;
  logic [15:0][19:0]    ld_data;

  // Some cases need a strobe or an event in the very cycle in which the host side acts, so they
  // are taken from its internal handshakes.
  assign slot_strobe = strobe_drive | (strobe_on_load_start & dut.load_start);
  assign overflow_event = overflow_drive | (overflow_on_clear & dut.clear_request);

  cfr_host dut (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .axil_clk        (axil_clk),
    .axil_rst_sync_n (axil_rst_sync_n),
    .scan_en         (1'b0),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .slot_strobe     (slot_strobe),
    .tag_set         (tag_set),
    .stream_open     (stream_open),
    .set_in_flight   (set_in_flight),
    .framing_event   (framing_event),
    .overflow_event  (overflow_event),
    .ld_valid        (ld_valid),
    .ld_addr         (ld_addr),
    .ld_data         (ld_data)
  );

  // report errors
  int errors = 0;

  function automatic longint now_ns();
    return $time / 1000;
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%0d ns] ERROR: %s", now_ns(), message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic void note(string message);
    $display("[%0d ns] %s", now_ns(), message);
  endfunction

  // draw repeatable random numbers
  logic [31:0] random_state = 32'h2545F491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // The bench drives 100 ps after a clock edge and samples 100 ps before the next one.
  task automatic clk_wait(int cycles);
    repeat (cycles) @(posedge clk);
    #100;
  endtask

  task automatic axil_step();
    @(posedge axil_clk);
    #100;
  endtask

  // wait until 100 ps after a compute edge at an odd or even nanosecond
  task automatic clk_align(bit odd);
    clk_wait(1);
    while (((($time - 100) / 1000) % 2) != longint'(odd))
      clk_wait(1);
  endtask

  // model the tile register files and applied configuration
  logic [19:0] tile_entry [16][SETS*32];
  logic [15:0] tile_threshold [16];
  logic [15:0] tile_bound [16];
  logic [15:0] tile_filter [16][8];

  // log every load bus cycle
  logic [15:0][6:0]  log_addr [$];
  logic [15:0][19:0] log_data [$];
  longint            log_time [$];

  int load_writes [SETS];
  int apply_writes = 0;

  // model the store as written by the host and as seen at the SRAMs
  logic [63:0] store_model [256][5];
  logic [63:0] store_mirror [256][5];
  bit          store_written [256][5];
  int          sram_writes = 0;
  int          copy_reads = 0;
  longint      copy_read_time [$];
  longint      write_time [$];
  int          write_address [$];
  int          write_copy_reads [$];

  // record reset edges and load starts
  int     reset_cycles = 0;
  longint compute_fall_ns = 0;
  longint compute_rise_ns = 0;
  bit     load_start_seen = 1'b0;
  longint load_start_ns = 0;

  always @(negedge rst_sync_n) compute_fall_ns = now_ns();
  always @(posedge rst_sync_n) compute_rise_ns = now_ns();

  initial begin
    for (int r = 0; r < SETS; r++)
      load_writes[r] = 0;
  end

  // Watch from the second cycle in which both resets are asserted, because the flops start random.
  bit monitor_on = 1'b0;
  int power_up_cycles = 0;

  always begin
    @(posedge clk);
    #900;
    if (rst_sync_n === 1'b0 && axil_rst_sync_n === 1'b0)
      power_up_cycles++;
    if (power_up_cycles >= 2)
      monitor_on = 1'b1;
    if (monitor_on)
      monitor_cycle();
  end

  task automatic monitor_cycle();
    longint edge_ns;
    edge_ns = ($time + 100) / 1000;

    // check the handshakes in AXI4-Lite reset
    if (axil_rst_sync_n !== 1'b1) begin
      check(!s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid,
            "AXI4-Lite handshake signal high during AXI4-Lite reset");
    end
    check(s_axil_awready === s_axil_wready, "awready and wready differ");

    // Nothing leaves the loader from the second cycle of a compute reset on, as its outputs are
    // registered with a synchronous reset.
    if (rst_sync_n !== 1'b1)
      reset_cycles++;
    else
      reset_cycles = 0;
    if (reset_cycles >= 2)
      check(ld_valid == '0 && !stream_open, "load bus or stream open during compute reset");

    if (dut.load_start === 1'b1) begin
      load_start_seen = 1'b1;
      load_start_ns = edge_ns;
    end

    // follow the load buses
    if (ld_valid != '0) begin
      check(ld_valid == 16'hFFFF, $sformatf("ld_valid %h is not the same for every tile", ld_valid));
      log_addr.push_back(ld_addr);
      log_data.push_back(ld_data);
      log_time.push_back(edge_ns);
      if (int'(ld_addr[0]) < SETS * 32)
        load_writes[int'(ld_addr[0]) / 32]++;
      else
        apply_writes++;
      for (int t = 0; t < 16; t++) begin
        if (int'(ld_addr[t]) < SETS * 32) begin
          check(ld_addr[t][6:5] == ld_addr[0][6:5] && ld_addr[t][4] == ld_addr[0][4],
                "tiles load different sets or passes");
          tile_entry[t][int'(ld_addr[t])] = ld_data[t];
        end else if (int'(ld_addr[t]) == LD_THRESHOLD) begin
          tile_threshold[t] = ld_data[t][15:0];
        end else if (int'(ld_addr[t]) == LD_BOUND) begin
          tile_bound[t] = ld_data[t][15:0];
        end else if (int'(ld_addr[t]) >= LD_FILTER && int'(ld_addr[t]) < LD_FILTER + 8) begin
          tile_filter[t][int'(ld_addr[t]) - LD_FILTER] = ld_data[t][15:0];
        end else begin
          fail($sformatf("load bus address %0d on tile %0d is not used", ld_addr[t], t));
        end
        if (int'(ld_addr[t]) >= SETS * 32)
          check(ld_data[t][19:16] == 4'd0, "configuration entry with upper bits set");
      end
    end

    // follow the matrix store
    if (dut.ram_enable == 5'h1F) begin
      check(!dut.ram_write, "write during a copy read");
      copy_reads++;
      copy_read_time.push_back(edge_ns);
    end else if (dut.ram_enable != '0) begin
      check($countones(dut.ram_enable) == 1, "host access enables more than one SRAM");
      if (dut.ram_write) begin
        for (int w = 0; w < 5; w++) begin
          if (dut.ram_enable[w]) begin
            store_mirror[int'(dut.ram_address)][w] = dut.store_wdata;
            store_written[int'(dut.ram_address)][w] = 1'b1;
          end
        end
        sram_writes++;
        write_time.push_back(edge_ns);
        write_address.push_back(int'(dut.ram_address));
        write_copy_reads.push_back(copy_reads);
      end
    end
  endtask

  localparam int AXI_TIMEOUT = 4000;

  longint last_b_ns = 0;
  bit     background_done = 1'b1;
  bit     background_completed;
  logic [1:0] background_response;

  task automatic axil_idle();
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  // One write. AW and W may start late, and bready may wait. An AXI4-Lite reset drops it.
  task automatic axil_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit completed,
                            input int aw_delay = 0, input int w_delay = 0, input int b_delay = 0);
    int  cycles;
    bit  ready;
    completed = 1'b0;
    response = 2'b11;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = (aw_delay == 0);
    s_axil_wvalid = (w_delay == 0);

    // pass address and data
    cycles = 0;
    forever begin
      ready = s_axil_awready && s_axil_awvalid && s_axil_wvalid;
      if ((s_axil_awready || s_axil_wready) && !(s_axil_awvalid && s_axil_wvalid))
        fail("write ready before both AW and W are valid");
      axil_step();
      cycles++;
      if (axil_rst_sync_n !== 1'b1) begin
        axil_idle();
        return;
      end
      if (ready)
        break;
      if (cycles >= aw_delay)
        s_axil_awvalid = 1'b1;
      if (cycles >= w_delay)
        s_axil_wvalid = 1'b1;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("write to %h not accepted", address));
        axil_idle();
        return;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;

    // take the response
    cycles = 0;
    while (!s_axil_bvalid) begin
      axil_step();
      cycles++;
      if (axil_rst_sync_n !== 1'b1) begin
        axil_idle();
        return;
      end
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("no write response for %h", address));
        axil_idle();
        return;
      end
    end
    repeat (b_delay) begin
      axil_step();
      check(s_axil_bvalid === 1'b1, "bvalid dropped before bready");
    end
    response = s_axil_bresp;
    s_axil_bready = 1'b1;
    axil_step();
    last_b_ns = ($time - 100) / 1000;
    s_axil_bready = 1'b0;
    check(!s_axil_bvalid, "bvalid still high after the response was taken");
    completed = 1'b1;
  endtask

  task automatic axil_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit completed, input int r_delay = 0);
    int cycles;
    bit ready;
    completed = 1'b0;
    response = 2'b11;
    data = 'x;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    cycles = 0;
    forever begin
      ready = s_axil_arready;
      axil_step();
      cycles++;
      if (axil_rst_sync_n !== 1'b1) begin
        axil_idle();
        return;
      end
      if (ready)
        break;
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("read of %h not accepted", address));
        axil_idle();
        return;
      end
    end
    s_axil_arvalid = 1'b0;
    cycles = 0;
    while (!s_axil_rvalid) begin
      axil_step();
      cycles++;
      if (axil_rst_sync_n !== 1'b1) begin
        axil_idle();
        return;
      end
      if (cycles > AXI_TIMEOUT) begin
        fail($sformatf("no read response for %h", address));
        axil_idle();
        return;
      end
    end
    repeat (r_delay) begin
      axil_step();
      check(s_axil_rvalid === 1'b1, "rvalid dropped before rready");
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    s_axil_rready = 1'b1;
    axil_step();
    s_axil_rready = 1'b0;
    completed = 1'b1;
  endtask

  task automatic write_expect(logic [15:0] address, logic [31:0] data, logic [1:0] expected,
                              logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit         completed;
    axil_write(address, data, strobe, response, completed);
    check(completed, $sformatf("write to %h did not complete", address));
    check(response === expected, $sformatf("write to %h: response %b, expected %b", address, response, expected));
  endtask

  task automatic write_ok(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    write_expect(address, data, OKAY, strobe);
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected_data, logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    axil_read(address, data, response, completed);
    check(completed, $sformatf("read of %h did not complete", address));
    check(response === expected, $sformatf("read of %h: response %b, expected %b", address, response, expected));
    check(data === expected_data, $sformatf("read of %h: data %h, expected %h", address, data, expected_data));
  endtask

  task automatic read_value(logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         completed;
    axil_read(address, data, response, completed);
    check(completed && response === OKAY, $sformatf("read of %h failed", address));
  endtask

  // run a write while the bench works on the compute side
  task automatic start_background_write(logic [15:0] address, logic [31:0] data);
    background_done = 1'b0;
    fork
      begin
        logic [1:0] response;
        bit         completed;
        axil_write(address, data, 4'hF, response, completed);
        background_response = response;
        background_completed = completed;
        background_done = 1'b1;
      end
    join_none
    #1;
  endtask

  task automatic wait_background(int limit);
    int cycles;
    cycles = 0;
    while (!background_done && cycles < limit) begin
      clk_wait(1);
      cycles++;
    end
    check(background_done, "background write still open");
  endtask

  task automatic read_status(output logic [31:0] status);
    read_value(ADDR_STATUS, status);
  endtask

  function automatic void check_field(logic [31:0] status, int lsb, int width, int expected, string name);
    int value;
    value = int'((status >> lsb) & ((32'd1 << width) - 1));
    if (expected >= 0)
      check(value == expected, $sformatf("STATUS %s is %0d, expected %0d", name, value, expected));
  endfunction

  // check the status fields, skipping any given as -1
  task automatic check_status(int ignored, int armed, int armed_set, int active_valid, int active_set,
                              int loaded, int busy, int open_flag);
    logic [31:0] status;
    read_status(status);
    check_field(status, ST_IGNORED, 1, ignored, "strobe_ignored");
    check_field(status, ST_ARMED, 1, armed, "armed");
    check_field(status, ST_ARMED_SET, 2, armed_set, "armed set");
    check_field(status, ST_ACTIVE_VALID, 1, active_valid, "active valid");
    check_field(status, ST_ACTIVE_SET, 2, active_set, "active set");
    check_field(status, ST_LOADED, 3, loaded, "loaded flags");
    check_field(status, ST_BUSY, 1, busy, "load_busy");
    check_field(status, ST_OPEN, 1, open_flag, "stream_open");
    check_field(status, ST_IN_RESET, 1, 0, "compute_in_reset");
    check((status & 32'hFFF8_8C80) == 0, $sformatf("STATUS %h has reserved bits set", status));
  endtask

  task automatic store_write_word(int address, int word, logic [63:0] value);
    write_ok(ADDR_STORE_ADDR, 32'((word << 8) | address));
    write_ok(ADDR_STORE_WDATA0, value[31:0]);
    write_ok(ADDR_STORE_WDATA1, value[63:32]);
    write_ok(ADDR_STORE_CMD, 32'd1);
    store_model[address][word] = value;
  endtask

  task automatic store_read_word(int address, int word, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    write_ok(ADDR_STORE_ADDR, 32'((word << 8) | address));
    write_ok(ADDR_STORE_CMD, 32'd0);
    read_value(ADDR_STORE_RDATA0, low);
    read_value(ADDR_STORE_RDATA1, high);
    value = {high, low};
  endtask

  // write a random matrix into store set s in the diagonal layout
  task automatic fill_store_set(int s);
    logic [319:0] word;
    logic [19:0]  matrix [16][16];
    logic [31:0]  random_word;
    for (int row = 0; row < 16; row++)
      for (int col = 0; col < 16; col++) begin
        random_word = next_random();
        matrix[row][col] = random_word[19:0];
      end
    for (int j = 0; j < 16; j++) begin
      for (int c = 0; c < 16; c++)
        word[20*c +: 20] = matrix[(c + j) % 16][c];
      for (int w = 0; w < 5; w++)
        store_write_word(16 * s + j, w, word[64*w +: 64]);
    end
  endtask

  // compare every written SRAM word with the host's
  function automatic void check_store();
    for (int a = 0; a < 256; a++)
      for (int w = 0; w < 5; w++)
        if (store_written[a][w])
          check(store_mirror[a][w] === store_model[a][w],
                $sformatf("store address %0d word %0d holds %h, host wrote %h", a, w, store_mirror[a][w],
                          store_model[a][w]));
  endfunction

  // keep the store set as the load should see it
  logic [63:0] reference [16][5];

  function automatic void take_reference(int s);
    for (int j = 0; j < 16; j++)
      for (int w = 0; w < 5; w++)
        reference[j][w] = store_model[16 * s + j][w];
  endfunction

  function automatic logic [19:0] reference_weight(int row, int col);
    logic [319:0] word;
    int           j;
    j = (row - col + 16) % 16;
    for (int w = 0; w < 5; w++)
      word[64*w +: 64] = reference[j][w];
    return word[20*col +: 20];
  endfunction

  // The k-th load cycle carries diagonal k mod 16, as columns first and then as rotated rows.
  task automatic check_load_sequence(int first, int r, int expected_gaps, string label);
    int     k;
    longint start;
    int     gaps;
    k = 0;
    start = 0;
    for (int i = first; i < log_addr.size() && k < 32; i++) begin
      if (int'(log_addr[i][0]) >= SETS * 32)
        continue;
      if (k == 0)
        start = log_time[i];
      for (int t = 0; t < 16; t++) begin
        int          j;
        int          entry;
        int          expected_addr;
        logic [19:0] expected_data;
        j = k % 16;
        if (k < 16) begin
          entry = (t + j) % 16;
          expected_addr = 32 * r + 16 + entry;
          expected_data = reference_weight(entry, t);
        end else begin
          entry = (t - j + 16) % 16;
          expected_addr = 32 * r + entry;
          expected_data = reference_weight(t, entry);
        end
        check(int'(log_addr[i][t]) == expected_addr,
              $sformatf("%s: cycle %0d tile %0d address %0d, expected %0d", label, k, t, log_addr[i][t], expected_addr));
        check(log_data[i][t] === expected_data,
              $sformatf("%s: cycle %0d tile %0d data %h, expected %h", label, k, t, log_data[i][t], expected_data));
      end
      if (k == 31) begin
        gaps = int'(log_time[i] - start) - 31;
        check(gaps == expected_gaps, $sformatf("%s: %0d idle cycles inside the load, expected %0d", label, gaps, expected_gaps));
      end
      k++;
    end
    check(k == 32, $sformatf("%s: %0d load cycles, expected 32", label, k));
  endtask

  // check that tile t holds W[t][*] as its row and W[*][t] as its column
  function automatic void check_tiles(int r, string label);
    int bad;
    bad = 0;
    for (int t = 0; t < 16; t++) begin
      for (int i = 0; i < 16; i++) begin
        if (tile_entry[t][32 * r + i] !== reference_weight(t, i))
          bad++;
        if (tile_entry[t][32 * r + 16 + i] !== reference_weight(i, t))
          bad++;
      end
    end
    check(bad == 0, $sformatf("%s: %0d tile entries of set %0d differ from the matrix", label, bad, r));
  endfunction

  // check the ten configuration entries in order
  task automatic check_apply_sequence(int first, logic [15:0] threshold, logic [15:0] bound, logic [15:0] filter [8],
                                      string label);
    int k;
    k = 0;
    for (int i = first; i < log_addr.size() && k < 10; i++) begin
      int          expected_addr;
      logic [15:0] expected_value;
      if (int'(log_addr[i][0]) < SETS * 32)
        continue;
      if (k == 0) begin
        expected_addr = LD_THRESHOLD;
        expected_value = threshold;
      end else if (k == 1) begin
        expected_addr = LD_BOUND;
        expected_value = bound;
      end else begin
        expected_addr = LD_FILTER + k - 2;
        expected_value = filter[k - 2];
      end
      for (int t = 0; t < 16; t++) begin
        check(int'(log_addr[i][t]) == expected_addr,
              $sformatf("%s: entry %0d tile %0d address %0d, expected %0d", label, k, t, log_addr[i][t], expected_addr));
        check(log_data[i][t] === {4'd0, expected_value},
              $sformatf("%s: entry %0d tile %0d data %h, expected %h", label, k, t, log_data[i][t], expected_value));
      end
      k++;
    end
    check(k == 10, $sformatf("%s: %0d configuration entries, expected 10", label, k));
  endtask

  // wait until n more load cycles have been seen for set r
  task automatic wait_load_writes(int r, int target, int limit);
    int cycles;
    cycles = 0;
    while (load_writes[r] < target && cycles < limit) begin
      clk_wait(1);
      cycles++;
    end
    check(load_writes[r] == target, $sformatf("set %0d saw %0d load cycles, expected %0d", r, load_writes[r], target));
  endtask

  // wait until a load has made some progress
  task automatic wait_load_progress(int r, int target);
    int cycles;
    cycles = 0;
    while (load_writes[r] < target && cycles < 100) begin
      clk_wait(1);
      cycles++;
    end
    check(load_writes[r] >= target, $sformatf("set %0d load stalled at %0d cycles", r, load_writes[r]));
  endtask

  // strobe for one cycle and return the tag offered in it
  task automatic strobe_pulse(output logic [1:0] tag);
    strobe_drive = 1'b1;
    #800;
    tag = tag_set;
    #200;
    strobe_drive = 1'b0;
  endtask

  // set the AXI4-Lite request toggle with a harmless CLEAR
  task automatic set_request_toggle(bit value);
    if (dut.u_cmd_cross.request !== value)
      write_ok(ADDR_STATUS, 32'h0);
  endtask

  // The synchronizer's output falls two edges after the edge that takes rst_n low.
  task automatic compute_reset_assert(bit after_odd);
    clk_align(after_odd);
    #200;
    rst_n = 1'b0;
    wait (rst_sync_n === 1'b0);
    #100;
    check((compute_fall_ns % 2) == longint'(after_odd),
          $sformatf("compute reset asserted after %0d ns, wanted an %s edge", compute_fall_ns, after_odd ? "odd" : "even"));
  endtask

  // It rises three edges after the edge that takes rst_n high.
  task automatic compute_reset_release(bit after_odd);
    clk_align(!after_odd);
    #200;
    rst_n = 1'b1;
    wait (rst_sync_n === 1'b1);
    #100;
    check((compute_rise_ns % 2) == longint'(after_odd),
          $sformatf("compute reset released after %0d ns, wanted an %s edge", compute_rise_ns, after_odd ? "odd" : "even"));
  endtask

  // An rst_n pulse that only one edge sees still gives two cycles of reset.
  task automatic compute_reset_glitch(bit after_odd);
    clk_align(after_odd);
    #200;
    rst_n = 1'b0;
    #1000;
    rst_n = 1'b1;
    wait (rst_sync_n === 1'b0);
    wait (rst_sync_n === 1'b1);
    #100;
    check((compute_fall_ns % 2) == longint'(after_odd), "short compute reset asserted after the wrong edge");
    check(compute_rise_ns - compute_fall_ns == 2,
          $sformatf("short compute reset lasted %0d cycles, expected 2", compute_rise_ns - compute_fall_ns));
  endtask

  logic [15:0] threshold_value;
  logic [15:0] bound_value;
  logic [15:0] filter_value [8];

  // read back the registers as the host set them
  task automatic check_config_registers();
    read_expect(ADDR_THRESHOLD, {16'h0, threshold_value}, OKAY);
    read_expect(ADDR_BOUND, {16'h0, bound_value}, OKAY);
    for (int k = 0; k < 8; k++)
      read_expect(ADDR_FILTER + 16'(4 * k), {16'h0, filter_value[k]}, OKAY);
  endtask

  function automatic void check_tile_config(string label);
    int bad;
    bad = 0;
    for (int t = 0; t < 16; t++) begin
      if (tile_threshold[t] !== threshold_value || tile_bound[t] !== bound_value)
        bad++;
      for (int k = 0; k < 8; k++)
        if (tile_filter[t][k] !== filter_value[k])
          bad++;
    end
    check(bad == 0, $sformatf("%s: %0d applied configuration entries differ from the registers", label, bad));
  endfunction

  task automatic section_power_up();
    int first;
    int applies;
    note("power-up with both resets asserted");
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    axil_idle();
    strobe_drive = 1'b0;
    strobe_on_load_start = 1'b0;
    overflow_drive = 1'b0;
    overflow_on_clear = 1'b0;
    framing_event = 1'b0;
    set_in_flight = '0;
    clk_wait(12);
    check(bypass_rst_n === 1'b0, "test_mode does not pass rst_n through the synchronizer");

    // present a read during the AXI4-Lite reset
    s_axil_arvalid = 1'b1;
    s_axil_araddr = ADDR_ID;
    clk_wait(6);
    s_axil_arvalid = 1'b0;

    first = log_addr.size();
    applies = apply_writes;
    rst_n = 1'b1;
    #300;
    check(bypass_rst_n === 1'b1, "test_mode does not pass the release through the synchronizer");
    clk_wait(3);
    axil_rst_n = 1'b1;
    @(posedge axil_rst_sync_n);
    #100;
    note("both resets released, reading ID in the first cycle");
    read_expect(ADDR_ID, 32'h43465201, OKAY);
    clk_wait(20);
    check(apply_writes - applies == 10,
          $sformatf("%0d configuration entries after reset, expected 10", apply_writes - applies));
    threshold_value = 16'hFFFF;
    bound_value = 16'hFFFF;
    for (int k = 0; k < 8; k++)
      filter_value[k] = '0;
    check_apply_sequence(first, threshold_value, bound_value, filter_value, "apply after reset");
    check_tile_config("after reset");
    check_status(0, 0, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic section_registers();
    logic [15:0] unmapped [12];
    note("register reset values");
    read_expect(ADDR_ID, 32'h43465201, OKAY);
    check_config_registers();
    read_expect(ADDR_OVERFLOW_COUNT, 32'h0, OKAY);
    read_expect(ADDR_FRAMING_COUNT, 32'h0, OKAY);
    read_expect(ADDR_STORE_ADDR, 32'h0, OKAY);
    read_expect(ADDR_STORE_WDATA0, 32'h0, OKAY);
    read_expect(ADDR_STORE_WDATA1, 32'h0, OKAY);
    read_expect(ADDR_STORE_RDATA0, 32'h0, OKAY);
    read_expect(ADDR_STORE_RDATA1, 32'h0, OKAY);

    note("write and read back every RW register, with byte strobes");
    write_ok(ADDR_THRESHOLD, 32'h1234_ABCD);
    threshold_value = 16'hABCD;
    write_ok(ADDR_THRESHOLD, 32'hFFFF_FF55, 4'b0001);
    threshold_value = 16'hAB55;
    write_ok(ADDR_THRESHOLD, 32'hFFFF_77FF, 4'b0010);
    threshold_value = 16'h7755;
    write_ok(ADDR_THRESHOLD, 32'h0000_0000, 4'b1100);
    write_ok(ADDR_THRESHOLD, 32'h0000_0000, 4'b0000);
    write_ok(ADDR_BOUND, 32'hFFFF_2345);
    bound_value = 16'h2345;
    write_ok(ADDR_BOUND, 32'h0000_9900, 4'b0010);
    bound_value = 16'h9945;
    for (int k = 0; k < 8; k++) begin
      filter_value[k] = 16'(16'h0F0F * (k + 1) + 16'h0101 * k);
      write_ok(ADDR_FILTER + 16'(4 * k), {16'hDEAD, filter_value[k]});
    end
    write_ok(ADDR_FILTER + 16'd12, 32'h0000_00A5, 4'b0001);
    filter_value[3][7:0] = 8'hA5;
    check_config_registers();

    write_ok(ADDR_STORE_ADDR, 32'hFFFF_FFFF);
    read_expect(ADDR_STORE_ADDR, 32'h0000_07FF, OKAY);
    write_ok(ADDR_STORE_ADDR, 32'h0000_0012, 4'b0001);
    read_expect(ADDR_STORE_ADDR, 32'h0000_0712, OKAY);
    write_ok(ADDR_STORE_ADDR, 32'h0000_0300, 4'b0010);
    read_expect(ADDR_STORE_ADDR, 32'h0000_0312, OKAY);
    write_ok(ADDR_STORE_WDATA0, 32'h0123_4567);
    write_ok(ADDR_STORE_WDATA1, 32'h89AB_CDEF);
    write_ok(ADDR_STORE_WDATA0, 32'hAA00_BB00, 4'b1010);
    write_ok(ADDR_STORE_WDATA1, 32'h0011_0022, 4'b0101);
    read_expect(ADDR_STORE_WDATA0, 32'hAA23_BB67, OKAY);
    read_expect(ADDR_STORE_WDATA1, 32'h8911_CD22, OKAY);

    note("read-only registers ignore writes, write-only commands read as zero");
    write_ok(ADDR_ID, 32'h0);
    write_ok(ADDR_OVERFLOW_COUNT, 32'hFFFF);
    write_ok(ADDR_FRAMING_COUNT, 32'hFFFF);
    write_ok(ADDR_STORE_RDATA0, 32'hFFFF_FFFF);
    write_ok(ADDR_STORE_RDATA1, 32'hFFFF_FFFF);
    read_expect(ADDR_ID, 32'h43465201, OKAY);
    read_expect(ADDR_OVERFLOW_COUNT, 32'h0, OKAY);
    read_expect(ADDR_FRAMING_COUNT, 32'h0, OKAY);
    read_expect(ADDR_STORE_RDATA0, 32'h0, OKAY);
    read_expect(ADDR_STORE_RDATA1, 32'h0, OKAY);
    read_expect(ADDR_LOAD, 32'h0, OKAY);
    read_expect(ADDR_ARM, 32'h0, OKAY);
    read_expect(ADDR_APPLY, 32'h0, OKAY);
    read_expect(ADDR_STORE_CMD, 32'h0, OKAY);

    note("unmapped addresses give SLVERR and change nothing");
    unmapped = '{16'h0008, 16'h000C, 16'h001C, 16'h0028, 16'h003C, 16'h0068, 16'h007C, 16'h0098,
                 16'h00FC, 16'h0100, 16'h8040, 16'hFFFC};
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, SLVERR);
      write_expect(unmapped[i], 32'hFFFF_FFFF, SLVERR);
    end
    check_config_registers();
    read_expect(ADDR_STORE_ADDR, 32'h0000_0312, OKAY);
    check_status(0, 0, 0, 0, 0, 0, 0, 0);

    note("handshake orders: W after AW, AW after W, late bready and rready, read beside a write");
    begin
      logic [1:0]  response;
      bit          completed;
      logic [31:0] data;
      axil_write(ADDR_BOUND, 32'h0000_1111, 4'hF, response, completed, 0, 3, 0);
      check(completed && response == OKAY, "write with late W failed");
      axil_write(ADDR_BOUND, 32'h0000_2222, 4'hF, response, completed, 4, 0, 3);
      check(completed && response == OKAY, "write with late AW and late bready failed");
      bound_value = 16'h2222;
      axil_read(ADDR_BOUND, data, response, completed, 5);
      check(completed && response == OKAY && data == 32'h2222, "read with late rready failed");
      fork
        begin
          logic [1:0] write_response;
          bit         write_completed;
          axil_write(ADDR_THRESHOLD, 32'h0000_3333, 4'hF, write_response, write_completed);
          check(write_completed && write_response == OKAY, "write beside a read failed");
        end
        begin
          logic [31:0] read_data;
          logic [1:0]  read_response;
          bit          read_completed;
          #1;
          axil_read(ADDR_ID, read_data, read_response, read_completed);
          check(read_completed && read_response == OKAY && read_data == 32'h43465201, "read beside a write failed");
        end
      join
      threshold_value = 16'h3333;
    end
    check_config_registers();
  endtask

  task automatic section_apply();
    int first;
    note("APPLY writes the registers into every tile");
    threshold_value = 16'h4C4D;
    bound_value = 16'h7A00;
    write_ok(ADDR_THRESHOLD, {16'h0, threshold_value});
    write_ok(ADDR_BOUND, {16'h0, bound_value});
    first = log_addr.size();
    write_ok(ADDR_APPLY, 32'h0);
    clk_wait(20);
    check(log_addr.size() - first == 10, $sformatf("APPLY gave %0d load bus cycles", log_addr.size() - first));
    check(log_time[first + 9] - log_time[first] == 9, "APPLY entries are not back to back");
    check_apply_sequence(first, threshold_value, bound_value, filter_value, "APPLY");
    check_tile_config("after APPLY");
  endtask

  task automatic section_store();
    logic [63:0] value;
    int          writes;
    note("fill store sets 3 and 10 with random matrices");
    fill_store_set(3);
    fill_store_set(10);
    check_store();
    check(sram_writes == 160, $sformatf("%0d SRAM writes, expected 160", sram_writes));

    note("read store words back through STORE_RDATA");
    for (int w = 0; w < 5; w++) begin
      store_read_word(16 * 3 + 2 * w, w, value);
      check(value === store_model[16 * 3 + 2 * w][w], $sformatf("store read of word %0d gave %h", w, value));
    end
    store_read_word(16 * 10 + 15, 4, value);
    check(value === store_model[16 * 10 + 15][4], "store read of set 10 failed");
    read_expect(ADDR_STORE_RDATA0, store_model[16 * 10 + 15][4][31:0], OKAY);

    note("STORE_CMD with a word index above 4 gives SLVERR and no access");
    writes = sram_writes;
    for (int w = 5; w < 8; w++) begin
      write_ok(ADDR_STORE_ADDR, 32'((w << 8) | 16 * 3));
      write_expect(ADDR_STORE_CMD, 32'd1, SLVERR);
      write_expect(ADDR_STORE_CMD, 32'd0, SLVERR);
    end
    clk_wait(4);
    check(sram_writes == writes, "rejected STORE_CMD wrote the store");
    read_expect(ADDR_STORE_RDATA0, store_model[16 * 10 + 15][4][31:0], OKAY);
    check_store();
  endtask

  task automatic section_first_load();
    int     first;
    int     reads;
    longint release_ns;
    note("LOAD(3, 0) with set 0 in flight from the cycle after acceptance");
    take_reference(3);
    first = log_addr.size();
    reads = copy_reads;
    load_start_seen = 1'b0;
    start_background_write(ADDR_LOAD, 32'h0000_0003);

    // Raise set_in_flight one cycle after acceptance, as for a first beat taken in the accepting cycle.
    while (!load_start_seen)
      clk_wait(1);
    set_in_flight[0] = 1'b1;
    clk_wait(30);
    check(background_done && background_completed && background_response == OKAY,
          "LOAD was not answered while the copy waited");
    check(load_writes[0] == 0 && copy_reads == reads, "copy started while set 0 was in flight");
    check_status(0, 0, 0, 0, 0, 0, 1, 0);
    set_in_flight[0] = 1'b0;
    release_ns = ($time - 100) / 1000;
    wait_load_writes(0, 32, 100);
    check(copy_read_time[reads] > release_ns, "copy read before set_in_flight fell");
    check_load_sequence(first, 0, 0, "LOAD(3, 0)");
    check_tiles(0, "LOAD(3, 0)");
    check_status(0, 0, 0, 1, 0, 1, 0, 1);
    check(stream_open && tag_set == 2'd0, "first load did not open the stream on set 0");

    note("a LOAD with no set in flight starts copying two cycles after acceptance at the earliest");
    first = log_addr.size();
    reads = copy_reads;
    load_start_seen = 1'b0;
    write_ok(ADDR_LOAD, 32'h0000_0003);
    wait_load_writes(0, 64, 100);
    check(copy_read_time[reads] >= load_start_ns + 2,
          $sformatf("first copy read %0d ns after acceptance", copy_read_time[reads] - load_start_ns));
    check_load_sequence(first, 0, 0, "LOAD(3, 0) again");
    check_tiles(0, "LOAD(3, 0) again");
  endtask

  task automatic section_argument_errors();
    int writes;
    int cycles;
    note("LOAD and ARM naming a set that does not exist give SLVERR");
    writes = load_writes[0];
    cycles = log_addr.size();
    for (int r = SETS; r < 4; r++) begin
      write_expect(ADDR_LOAD, 32'((r << 8) | 3), SLVERR);
      write_expect(ADDR_ARM, 32'(r), SLVERR);
    end
    clk_wait(40);
    check(load_writes[0] == writes && log_addr.size() == cycles, "rejected LOAD moved the load bus");
    check_status(0, 0, 0, 1, 0, 1, 0, 1);
  endtask

  task automatic section_strobes();
    logic [1:0] tag;
    int         first;
    note("strobe with nothing armed");
    strobe_pulse(tag);
    check(tag == 2'd0, "tag changed on an ignored strobe");
    check_status(1, 0, 0, 1, 0, 1, 0, 1);
    write_ok(ADDR_STATUS, 32'h0000_0001);
    check_status(0, 0, 0, 1, 0, 1, 0, 1);

    note("strobe with set 1 armed but not loaded");
    write_ok(ADDR_ARM, 32'h0000_0001);
    check_status(0, 1, 1, 1, 0, 1, 0, 1);
    strobe_pulse(tag);
    check(tag == 2'd0, "strobe switched to an unloaded set");
    check_status(1, 1, 1, 1, 0, 1, 0, 1);
    write_ok(ADDR_STATUS, 32'h0000_0001);

    note("strobe during the load of the armed set");
    take_reference(10);
    first = log_addr.size();
    write_ok(ADDR_LOAD, 32'h0000_010A);
    wait_load_progress(1, 8);
    strobe_pulse(tag);
    check(tag == 2'd0, "strobe switched to a set being loaded");
    wait_load_writes(1, 32, 100);
    check_load_sequence(first, 1, 0, "LOAD(10, 1)");
    check_tiles(1, "LOAD(10, 1)");
    check_status(1, 1, 1, 1, 0, 3, 0, 1);
    write_ok(ADDR_STATUS, 32'h0000_0001);

    note("strobe with set 1 armed and loaded switches in its own cycle");
    strobe_pulse(tag);
    check(tag == 2'd1, "tag_set did not take the armed set in the strobe's cycle");
    clk_wait(1);
    check(tag_set == 2'd1 && stream_open, "set 1 not active after the strobe");
    check_status(0, 0, 0, 1, 1, 3, 0, 1);

    note("strobe in the cycle that a LOAD into the armed set is accepted");
    write_ok(ADDR_ARM, 32'h0000_0000);
    take_reference(3);
    first = log_addr.size();
    strobe_on_load_start = 1'b1;
    write_ok(ADDR_LOAD, 32'h0000_0003);
    clk_wait(1);
    strobe_on_load_start = 1'b0;
    check(tag_set == 2'd1, "strobe switched to a set whose load was accepted in the same cycle");
    wait_load_writes(0, 96, 100);
    check_load_sequence(first, 0, 0, "LOAD(3, 0) with strobe");
    check_status(1, 1, 0, 1, 1, 3, 0, 1);
    write_ok(ADDR_STATUS, 32'h0000_0001);
    strobe_pulse(tag);
    check(tag == 2'd0, "strobe did not switch back to set 0");
    check_status(0, 0, 0, 1, 0, 3, 0, 1);
  endtask

  task automatic section_store_during_load();
    int          first;
    int          writes;
    int          reads;
    logic [63:0] new_word;
    logic [63:0] value;
    note("host write into the store set being loaded is held until the last read");
    take_reference(3);
    new_word = {next_random(), next_random()};
    write_ok(ADDR_STORE_ADDR, 32'((2 << 8) | (16 * 3 + 5)));
    write_ok(ADDR_STORE_WDATA0, new_word[31:0]);
    write_ok(ADDR_STORE_WDATA1, new_word[63:32]);
    first = log_addr.size();
    writes = sram_writes;
    reads = copy_reads;
    write_ok(ADDR_LOAD, 32'h0000_0103);
    wait_load_progress(1, 33);
    start_background_write(ADDR_STORE_CMD, 32'd1);
    wait_background(200);
    check(background_completed && background_response == OKAY, "held store write failed");
    check(sram_writes == writes + 1, "held store write did not reach the SRAM");
    check(write_copy_reads[writes] - reads == 32,
          $sformatf("held write landed after %0d of 32 copy reads", write_copy_reads[writes] - reads));
    check(last_b_ns > write_time[writes], "B for the held write came before the write");
    store_model[16 * 3 + 5][2] = new_word;
    wait_load_writes(1, 64, 100);
    check_load_sequence(first, 1, 0, "LOAD(3, 1) with held write");
    check_tiles(1, "LOAD(3, 1) with held write");
    store_read_word(16 * 3 + 5, 2, value);
    check(value === new_word, "held write did not reach the store");
    check_store();

    note("host read of the loading set takes one cycle from the copy");
    take_reference(10);
    write_ok(ADDR_STORE_ADDR, 32'((1 << 8) | (16 * 10 + 2)));
    first = log_addr.size();
    write_ok(ADDR_LOAD, 32'h0000_010A);
    wait_load_progress(1, 66);
    write_ok(ADDR_STORE_CMD, 32'd0);
    read_expect(ADDR_STORE_RDATA0, store_model[16 * 10 + 2][1][31:0], OKAY);
    read_expect(ADDR_STORE_RDATA1, store_model[16 * 10 + 2][1][63:32], OKAY);
    wait_load_writes(1, 96, 100);
    check_load_sequence(first, 1, 1, "LOAD(10, 1) with host read");
    check_tiles(1, "LOAD(10, 1) with host read");

    note("host write into another store set goes ahead during a load");
    take_reference(10);
    new_word = {next_random(), next_random()};
    write_ok(ADDR_STORE_ADDR, 32'((4 << 8) | (16 * 3 + 9)));
    write_ok(ADDR_STORE_WDATA0, new_word[31:0]);
    write_ok(ADDR_STORE_WDATA1, new_word[63:32]);
    first = log_addr.size();
    writes = sram_writes;
    reads = copy_reads;
    write_ok(ADDR_LOAD, 32'h0000_010A);
    wait_load_progress(1, 98);
    write_ok(ADDR_STORE_CMD, 32'd1);
    store_model[16 * 3 + 9][4] = new_word;
    check(sram_writes == writes + 1 && write_copy_reads[writes] - reads < 32, "write to another set was held");
    wait_load_writes(1, 128, 100);
    check_load_sequence(first, 1, 1, "LOAD(10, 1) with other write");
    check_tiles(1, "LOAD(10, 1) with other write");
    check_store();
  endtask

  task automatic section_loader_queue();
    int first;
    int second;
    int applies;
    note("APPLY while a load waits, and a second LOAD held until the first ends");
    take_reference(10);
    set_in_flight[1] = 1'b1;
    first = log_addr.size();
    write_ok(ADDR_LOAD, 32'h0000_010A);
    applies = apply_writes;
    threshold_value = 16'h1357;
    write_ok(ADDR_THRESHOLD, {16'h0, threshold_value});
    write_ok(ADDR_APPLY, 32'h0);
    clk_wait(15);
    check(apply_writes == applies + 10, "APPLY did not run while the load waited");
    check_tile_config("APPLY beside a load");
    start_background_write(ADDR_LOAD, 32'h0000_0003);
    clk_wait(40);
    check(!background_done, "second LOAD answered while the loader was busy");
    check(load_writes[1] == 128, "load ran while its set was in flight");
    set_in_flight[1] = 1'b0;
    wait_load_writes(1, 160, 100);
    second = log_addr.size();
    while (!background_done)
      clk_wait(1);
    check(load_writes[1] == 160, "second LOAD answered before the first load ended");
    check(background_completed && background_response == OKAY, "second LOAD failed");
    check_load_sequence(first, 1, 0, "LOAD(10, 1) after APPLY");
    check_tiles(1, "LOAD(10, 1) after APPLY");
    take_reference(3);
    wait_load_writes(0, 128, 100);
    check_load_sequence(second, 0, 0, "queued LOAD(3, 0)");
    check_tiles(0, "queued LOAD(3, 0)");
  endtask

  task automatic section_counters();
    logic [31:0] status;
    note("overflow and framing counters, clears and saturation");
    overflow_drive = 1'b1;
    clk_wait(5);
    overflow_drive = 1'b0;
    framing_event = 1'b1;
    clk_wait(3);
    framing_event = 1'b0;
    clk_wait(2);
    read_expect(ADDR_OVERFLOW_COUNT, 32'd5, OKAY);
    read_expect(ADDR_FRAMING_COUNT, 32'd3, OKAY);
    read_status(status);
    check(status[ST_OVERFLOW] && status[ST_FRAMING], "sticky error bits not set");
    write_ok(ADDR_STATUS, 32'h0000_0002);
    read_expect(ADDR_OVERFLOW_COUNT, 32'd0, OKAY);
    read_expect(ADDR_FRAMING_COUNT, 32'd3, OKAY);
    read_status(status);
    check(!status[ST_OVERFLOW] && status[ST_FRAMING], "overflow clear touched framing");
    write_ok(ADDR_STATUS, 32'h0000_0004);
    read_expect(ADDR_FRAMING_COUNT, 32'd0, OKAY);
    read_status(status);
    check(!status[ST_FRAMING], "framing bit not cleared");

    note("an overflow in the cycle of its clear is kept");
    overflow_on_clear = 1'b1;
    write_ok(ADDR_STATUS, 32'h0000_0002);
    overflow_on_clear = 1'b0;
    read_expect(ADDR_OVERFLOW_COUNT, 32'd1, OKAY);
    read_status(status);
    check(status[ST_OVERFLOW], "overflow in the clear cycle lost");

    note("counters saturate at 65535");
    overflow_drive = 1'b1;
    framing_event = 1'b1;
    clk_wait(65540);
    overflow_drive = 1'b0;
    framing_event = 1'b0;
    clk_wait(2);
    read_expect(ADDR_OVERFLOW_COUNT, 32'd65535, OKAY);
    read_expect(ADDR_FRAMING_COUNT, 32'd65535, OKAY);
    write_ok(ADDR_STATUS, 32'h0000_0006);
    read_expect(ADDR_OVERFLOW_COUNT, 32'd0, OKAY);
    read_expect(ADDR_FRAMING_COUNT, 32'd0, OKAY);
  endtask

  // One compute reset alone, in the middle of a command. With odd_issues the AXI4-Lite request
  // toggle is high when the compute end clears, which is the case that can replay a command.
  task automatic compute_reset_case(bit assert_odd, bit release_odd, bit odd_issues, bit glitch, bit store_last);
    int          loads [SETS];
    int          writes;
    int          applies;
    int          first;
    logic [1:0]  response;
    bit          completed;
    logic [31:0] status;
    string       label;
    label = assert_odd ? "odd" : "even";
    if (glitch)
      label = {"compute reset pulse seen by one edge, asserted after an ", label, " edge"};
    else if (release_odd)
      label = {"compute reset asserted after an ", label, " edge, released after an odd edge"};
    else
      label = {"compute reset asserted after an ", label, " edge, released after an even edge"};
    if (odd_issues)
      label = {label, ", request toggle high"};
    if (store_last)
      label = {label, ", store write rejected in reset"};
    note(label);

    // park a load on set 1 and a second LOAD behind it
    set_in_flight[1] = 1'b1;
    write_ok(ADDR_LOAD, 32'h0000_010A);
    set_request_toggle(!odd_issues);
    start_background_write(ADDR_LOAD, 32'h0000_0003);
    clk_wait(12);
    check(!background_done, "second LOAD answered early");
    check(dut.u_cmd_cross.request === odd_issues, "request toggle not as planned");
    for (int r = 0; r < SETS; r++)
      loads[r] = load_writes[r];
    writes = sram_writes;

    if (glitch) begin
      compute_reset_glitch(assert_odd);
      applies = apply_writes;
      first = log_addr.size();
      wait_background(20);
      check(background_completed && background_response == SLVERR, "LOAD cut by a short reset did not give SLVERR");
    end else begin
      compute_reset_assert(assert_odd);
      wait_background(20);
      check(background_completed && background_response == SLVERR, "LOAD cut by a compute reset did not give SLVERR");

      // reject every command in reset
      read_status(status);
      check(status[ST_IN_RESET] && status[18:16] == 0 && !status[ST_ACTIVE_VALID], "STATUS in compute reset");
      write_expect(ADDR_ARM, 32'h0, SLVERR);
      write_expect(ADDR_STATUS, 32'h7, SLVERR);
      write_expect(ADDR_APPLY, 32'h0, SLVERR);
      write_expect(ADDR_LOAD, 32'h0000_0003, SLVERR);
      if (store_last) begin
        write_ok(ADDR_STORE_ADDR, 32'h0000_00FF);
        write_expect(ADDR_STORE_CMD, 32'd1, SLVERR);
      end
      clk_wait(2);
      compute_reset_release(release_odd);
      applies = apply_writes;
      first = log_addr.size();
    end

    // issue a command in the first cycle after the release
    axil_write(ADDR_STATUS, 32'h0, 4'hF, response, completed);
    check(completed && response == OKAY, "command right after the compute reset failed");
    clk_wait(40);
    check(apply_writes == applies + 10, "configuration not rewritten after the compute reset");
    check_apply_sequence(first, threshold_value, bound_value, filter_value, "apply after compute reset");
    check_tile_config("after compute reset");
    for (int r = 0; r < SETS; r++)
      check(load_writes[r] == loads[r], $sformatf("false load into set %0d after a compute reset", r));
    check(sram_writes == writes, "false store write after a compute reset");
    check_status(0, 0, 0, 0, 0, 0, 0, 0);

    // confirm that the parked load is gone
    set_in_flight[1] = 1'b0;
    clk_wait(60);
    for (int r = 0; r < SETS; r++)
      check(load_writes[r] == loads[r], $sformatf("load into set %0d survived the compute reset", r));
    check_store();
  endtask

  task automatic section_compute_reset();
    int case_index;
    case_index = 0;
    for (int assert_odd = 0; assert_odd < 2; assert_odd++)
      for (int release_odd = 0; release_odd < 2; release_odd++)
        for (int odd_issues = 0; odd_issues < 2; odd_issues++) begin
          compute_reset_case(assert_odd[0], release_odd[0], odd_issues[0], 1'b0, case_index % 3 == 1);
          case_index++;
        end
    for (int assert_odd = 0; assert_odd < 2; assert_odd++)
      for (int odd_issues = 0; odd_issues < 2; odd_issues++)
        compute_reset_case(assert_odd[0], 1'b0, odd_issues[0], 1'b1, 1'b0);
  endtask

  task automatic section_compute_reset_held_write();
    int          writes;
    int          reads;
    logic [63:0] new_word;
    note("compute reset while a store write is held by a load");
    take_reference(3);
    writes = load_writes[0];
    write_ok(ADDR_LOAD, 32'h0000_0003);
    wait_load_writes(0, writes + 32, 100);
    new_word = {next_random(), next_random()};
    write_ok(ADDR_STORE_ADDR, 32'((3 << 8) | (16 * 3 + 7)));
    write_ok(ADDR_STORE_WDATA0, new_word[31:0]);
    write_ok(ADDR_STORE_WDATA1, new_word[63:32]);
    writes = sram_writes;
    reads = load_writes[1];
    write_ok(ADDR_LOAD, 32'h0000_0103);
    wait_load_progress(1, reads + 4);
    start_background_write(ADDR_STORE_CMD, 32'd1);
    clk_wait(6);
    check(!background_done, "store write into the loading set was not held");
    compute_reset_assert(1'b0);
    wait_background(20);
    check(background_completed && background_response == SLVERR, "held write cut by a compute reset did not give SLVERR");
    clk_wait(4);
    compute_reset_release(1'b1);
    clk_wait(40);
    check(sram_writes == writes, "held write reached the SRAM after a compute reset");
    check_store();
  endtask

  // One AXI4-Lite reset alone, in the middle of a command, while the stream goes on.
  task automatic axil_reset_case(bit odd_issues, bit first_access_write, bit held_store);
    int          loads [SETS];
    int          writes;
    int          applies;
    logic [1:0]  tag;
    logic [31:0] data;
    logic [1:0]  response;
    bit          completed;
    string       label;
    label = "AXI4-Lite reset in mid-command";
    if (odd_issues)
      label = {label, ", acknowledge toggle high"};
    if (held_store)
      label = {label, ", store write held by a load"};
    if (first_access_write)
      label = {label, ", command in the first cycle after it"};
    else
      label = {label, ", read in the first cycle after it"};
    note(label);

    // load sets 0 and 1, activate set 0 and arm set 1
    for (int r = 0; r < SETS; r++)
      loads[r] = load_writes[r];
    take_reference(3);
    write_ok(ADDR_LOAD, 32'h0000_0003);
    wait_load_writes(0, loads[0] + 32, 100);
    take_reference(10);
    write_ok(ADDR_LOAD, 32'h0000_010A);
    wait_load_writes(1, loads[1] + 32, 100);
    write_ok(ADDR_ARM, 32'h0);
    strobe_pulse(tag);
    write_ok(ADDR_ARM, 32'h1);
    check_status(-1, 1, 1, 1, 0, 3, 0, 1);

    if (held_store) begin
      // hold a store write behind a copy into set 0
      write_ok(ADDR_STORE_ADDR, 32'((1 << 8) | (16 * 3 + 1)));
      write_ok(ADDR_STORE_WDATA0, next_random());
      take_reference(3);
      set_request_toggle(!odd_issues);
      for (int r = 0; r < SETS; r++)
        loads[r] = load_writes[r];
      write_ok(ADDR_LOAD, 32'h0000_0003);
      wait_load_progress(0, loads[0] + 2);
      start_background_write(ADDR_STORE_CMD, 32'd1);
      loads[0] += 32;
    end else begin
      // park a load on set 0 and a LOAD of set 1 behind it
      set_in_flight[0] = 1'b1;
      take_reference(10);
      set_request_toggle(!odd_issues);
      for (int r = 0; r < SETS; r++)
        loads[r] = load_writes[r];
      write_ok(ADDR_LOAD, 32'h0000_000A);
      start_background_write(ADDR_LOAD, 32'h0000_0103);
      loads[0] += 32;
    end
    writes = sram_writes;
    applies = apply_writes;
    clk_wait(6);
    check(!background_done, "command answered before the AXI4-Lite reset");
    check(dut.u_cmd_cross.acknowledge === odd_issues, "acknowledge toggle not as planned");

    axil_rst_n = 1'b0;
    wait (axil_rst_sync_n === 1'b0);
    wait_background(10);
    check(!background_completed, "command completed across an AXI4-Lite reset");
    clk_wait(3);

    // keep the compute side running
    strobe_pulse(tag);
    check(tag == 2'd1, "strobe during the AXI4-Lite reset did not switch to the armed set");
    clk_wait(6);
    check(stream_open, "stream closed during the AXI4-Lite reset");
    axil_rst_n = 1'b1;
    @(posedge axil_rst_sync_n);
    #100;
    if (first_access_write) begin
      axil_write(ADDR_ARM, 32'h0, 4'hF, response, completed);
      check(completed && response == OKAY, "ARM in the first cycle after the AXI4-Lite reset failed");
    end else begin
      axil_read(ADDR_THRESHOLD, data, response, completed);
      check(completed && response == OKAY && data == 32'h0000_FFFF, "THRESHOLD read after the AXI4-Lite reset");
    end
    check_tile_config("tiles across an AXI4-Lite reset");
    threshold_value = 16'hFFFF;
    bound_value = 16'hFFFF;
    for (int k = 0; k < 8; k++)
      filter_value[k] = '0;
    check_config_registers();
    read_expect(ADDR_STORE_ADDR, 32'h0, OKAY);

    // let the accepted load finish and nothing else
    set_in_flight[0] = 1'b0;
    wait_load_writes(0, loads[0], 200);
    clk_wait(60);
    for (int r = 0; r < SETS; r++)
      check(load_writes[r] == loads[r], $sformatf("set %0d saw %0d load cycles after an AXI4-Lite reset, expected %0d",
                                                  r, load_writes[r], loads[r]));
    check(sram_writes == writes, "false store write after an AXI4-Lite reset");
    check(apply_writes == applies, "configuration applied by an AXI4-Lite reset");
    check_tiles(0, "load across an AXI4-Lite reset");
    check_status(-1, first_access_write ? 1 : 0, 0, 1, 1, 3, 0, 1);
    check_store();

    // apply the reset values
    write_ok(ADDR_APPLY, 32'h0);
    clk_wait(15);
    check_tile_config("APPLY after an AXI4-Lite reset");
  endtask

  task automatic section_axil_reset();
    axil_reset_case(1'b0, 1'b0, 1'b0);
    axil_reset_case(1'b1, 1'b1, 1'b0);
    axil_reset_case(1'b0, 1'b1, 1'b1);
    axil_reset_case(1'b1, 1'b0, 1'b1);
  endtask

  // stop a run that hangs
  initial begin
    #400ms;
    fail("simulation time limit reached");
    $display("FAIL cfr_host_tb (%0d errors)", errors);
    $finish;
  end

  initial begin
    for (int a = 0; a < 256; a++)
      for (int w = 0; w < 5; w++)
        store_written[a][w] = 1'b0;
    section_power_up();
    section_registers();
    section_apply();
    section_store();
    section_first_load();
    section_argument_errors();
    section_strobes();
    section_store_during_load();
    section_loader_queue();
    section_counters();
    section_compute_reset();
    section_compute_reset_held_write();
    section_axil_reset();
    clk_wait(10);
    if (errors == 0)
      $display("PASS cfr_host_tb");
    else
      $display("FAIL cfr_host_tb (%0d errors)", errors);
    $finish;
  end

endmodule
