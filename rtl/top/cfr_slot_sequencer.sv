// Slot grid and launch schedule
module cfr_slot_sequencer
  import cfr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   vector_ready,
  input  logic [SET_BITS-1:0]    ready_set,
  input  logic                   ready_burst,
  input  logic                   ready_recent,
  input  logic                   burst_ended,
  input  logic [MATRIX_SETS-1:0] pending_sets,

  output logic [3:0]             phase,
  output logic                   launch_real,
  output logic                   launch_fill,
  output logic [SET_BITS-1:0]    launch_set,
  output logic                   launch_burst,
  output logic                   store_write,

  output logic [1:0]             e1_row,
  output logic [1:0]             y1_row,
  output logic [1:0]             e2_row,
  output logic [1:0]             corr_row,

  output logic                   e1_turn_valid,
  output logic                   y1_turn_valid,
  output logic                   e2_turn_valid,
  output logic [1:0]             e1_turn_column,
  output logic [1:0]             y1_turn_column,
  output logic [1:0]             e2_turn_column,

  output logic [1:0]             corr_column,
  output logic                   read_request,
  output logic                   output_due,
  output logic                   combine_valid,
  output logic [3:0]             combine_index,

  output logic [MATRIX_SETS-1:0] set_in_flight
);

  // count offsets from the launch cycle
  // The launch cycle is slot phase 0. Element 0 of bc_x then passes the input stage register and the column foot register.
  localparam int X_AT_TILE = 2;
  localparam int GA_E1 = X_AT_TILE + TILE_GA_E1;
  localparam int GA_Y1 = GA_E1 + TOP_TURN + TILE_GA_Y1;
  localparam int GA_E2 = GA_Y1 + TOP_TURN + TILE_GA_E2;
  localparam int GA_CORR = GA_E2 + TOP_TURN + TILE_GA_CORR;

  // combine f(0) from its column foot register
  localparam int COMBINE_AT = GA_CORR + 1;

  // place the delay line read
  // The read moves one cycle earlier if its request would land on phase 1, where the launched vector is written.
  localparam int READ_AT = (((COMBINE_AT - 3) % SLOT_CYCLES) == 1) ? COMBINE_AT - 3 : COMBINE_AT - 2;

  // keep one history entry per slot
  localparam int DEPTH = (COMBINE_AT + SLOT_CYCLES - 2) / SLOT_CYCLES + 1;
  localparam int FLIGHT = (GA_CORR - 1) / SLOT_CYCLES + 1;

  logic [DEPTH-1:0]               history_launched;
  logic [DEPTH-1:0]               history_due;
  logic [DEPTH-1:0][SET_BITS-1:0] history_set;

  logic [6:0]                     real_history;
  logic [2:0]                     fills_due;
  logic [SET_BITS-1:0]            last_set;
  logic                           last_burst;
  logic                           slot_start;
  logic                           hold;
  logic                           held;
  logic                           launch;
  logic [MATRIX_SETS-1:0]         flight;

  // index elements of a window
  function automatic logic [3:0] element_index(input logic [3:0] phase_now, input logic [3:0] offset);
    return phase_now - offset;
  endfunction

  // find the launch of a window
  function automatic int history_index(input logic [3:0] phase_now, input int offset);
    return (offset - 1 + int'(element_index(phase_now, 4'(offset)))) / SLOT_CYCLES;
  endfunction

  // run the slot grid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 4'd1;
    end
  end

  assign slot_start = (phase == 4'd0);

  // decide the launch
  // Fills go out only while the last real vector still lacks seven followers and its burst has ended.
  // The first vector of a new burst waits one slot behind a fill while the old burst still lacks
  // followers, if its last beat came less than 10 cycles ago. Its next six vectors then meet their
  // slots at 61.44 Msps, so the old burst's tail never waits on a bubble.
  assign hold = slot_start && vector_ready && ready_recent && (ready_burst != last_burst) && (fills_due != 3'd0)
                && !held;
  assign launch_real = slot_start && vector_ready && !hold;
  assign launch_fill = slot_start && ((!vector_ready && (fills_due != 3'd0) && burst_ended) || hold);
  assign launch = launch_real || launch_fill;
  assign launch_set = launch_real ? ready_set : last_set;
  assign launch_burst = launch_real ? ready_burst : last_burst;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fills_due <= '0;
      held <= 1'b0;
      real_history <= '0;
      history_launched <= '0;
      history_due <= '0;
      store_write <= 1'b0;
    end else begin
      store_write <= launch_real;
      if (hold) begin
        held <= 1'b1;
      end else if (launch_real) begin
        held <= 1'b0;
      end
      if (launch_real) begin
        fills_due <= 3'd7;
      end else if (launch_fill) begin
        fills_due <= fills_due - 3'd1;
      end
      if (launch) begin
        real_history <= {real_history[5:0], launch_real};
      end
      if (slot_start) begin
        history_launched <= {history_launched[DEPTH-2:0], launch};
        history_due <= {history_due[DEPTH-2:0], launch && real_history[6]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch_real) begin
      last_set <= ready_set;
      last_burst <= ready_burst;
    end
    if (slot_start) begin
      history_set <= {history_set[DEPTH-2:0], launch_set};
    end
  end

  // schedule gathers and broadcasts
  // Tile j is sampled at its column foot in element j of a gather window, and its column is picked one cycle later.
  assign e1_row = 2'(element_index(phase, 4'(GA_E1)) >> 2);
  assign y1_row = 2'(element_index(phase, 4'(GA_Y1)) >> 2);
  assign e2_row = 2'(element_index(phase, 4'(GA_E2)) >> 2);
  assign corr_row = 2'(element_index(phase, 4'(GA_CORR)) >> 2);

  assign e1_turn_column = 2'(element_index(phase, 4'(GA_E1 + 1)));
  assign y1_turn_column = 2'(element_index(phase, 4'(GA_Y1 + 1)));
  assign e2_turn_column = 2'(element_index(phase, 4'(GA_E2 + 1)));
  assign corr_column = 2'(element_index(phase, 4'(GA_CORR + 1)));

  assign e1_turn_valid = history_launched[history_index(phase, GA_E1 + 1)];
  assign y1_turn_valid = history_launched[history_index(phase, GA_Y1 + 1)];
  assign e2_turn_valid = history_launched[history_index(phase, GA_E2 + 1)];

  // schedule the output
  assign combine_index = element_index(phase, 4'(COMBINE_AT));
  assign combine_valid = history_due[history_index(phase, COMBINE_AT)];

  // request the read a cycle ahead of the output
  // The delay line's input registers add that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      output_due <= 1'b0;
    end else begin
      read_request <= (phase == 4'(READ_AT - 2)) && history_due[(READ_AT - 3) / SLOT_CYCLES];
      output_due <= read_request;
    end
  end

  // collect sets in flight
  // A vector holds its set from its first beat until its f appears at the tile ports, which is after phase 4.
  always_comb begin
    flight = pending_sets;
    for (int r = 0; r < MATRIX_SETS; r++) begin
      if (launch && (int'(launch_set) == r)) begin
        flight[r] = 1'b1;
      end
      for (int i = 0; i < FLIGHT; i++) begin
        if (history_launched[i] && (int'(history_set[i]) == r)) begin
          flight[r] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_in_flight <= '0;
    end else begin
      set_in_flight <= flight;
    end
  end

endmodule
