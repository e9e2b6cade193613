// Precoder stream input stage
module cfr_input_stage
  import cfr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [63:0]            s_axis_tdata,
  input  logic                   s_axis_tvalid,
  input  logic                   s_axis_tlast,
  output logic                   s_axis_tready,

  input  logic [SET_BITS-1:0]    tag_set,
  input  logic                   stream_open,

  input  logic [3:0]             phase,
  input  logic                   launch_real,
  input  logic                   launch_fill,
  input  logic [SET_BITS-1:0]    launch_set,
  input  logic                   launch_burst,

  output logic                   vector_ready,
  output logic [SET_BITS-1:0]    ready_set,
  output logic                   ready_burst,
  output logic                   ready_recent,
  output logic                   burst_ended,
  output logic [MATRIX_SETS-1:0] pending_sets,
  output logic                   framing_event,

  output logic                   bc_x_valid,
  output logic [31:0]            bc_x_data,
  output logic [SET_BITS-1:0]    bc_x_set,
  output logic                   bc_x_burst,

  output logic [511:0]           launch_vector
);

  // hold two vectors
  logic [1:0][15:0][31:0]        buffer;
  logic [1:0]                    complete;
  logic [1:0][SET_BITS-1:0]      vector_set;
  logic [1:0]                    vector_burst;
  logic [1:0][3:0]               vector_age;

  logic                          write_buffer;
  logic                          read_buffer;
  logic                          stream_buffer;
  logic                          streaming;
  logic                          launched;
  logic [2:0]                    beat;

  logic [4:0]                    idle_count;
  logic                          last_burst;
  logic                          end_pending;

  logic                          in_stream;
  logic                          space;
  logic                          accept;
  logic                          first_beat;
  logic                          finish;
  logic                          framing_error;
  logic                          burst_end;
  logic                          element_buffer;
  logic                          element_real;
  logic [15:0][31:0]             element_vector;
  logic [1:0][7:0]               beat_write;
  logic [1:0][7:0]               beat_clk;

  // accept beats
  // A beat may land in the buffer that is still streaming once both of its elements have been read out.
  assign in_stream = streaming && (stream_buffer == write_buffer);
  assign space = !complete[write_buffer] && (!in_stream || (phase > {beat, 1'b0}));
  assign s_axis_tready = rst_n && space && ((beat != 3'd0) || stream_open);

  assign accept = s_axis_tvalid && s_axis_tready;
  assign first_beat = accept && (beat == 3'd0);
  assign framing_error = accept && (s_axis_tlast != (beat == 3'd7));
  assign finish = accept && (beat == 3'd7) && s_axis_tlast;

  // detect the burst end
  assign burst_end = !s_axis_tvalid && (idle_count == 5'd15);

  // offer the oldest vector
  // A vector whose eighth beat arrives in a launch cycle goes out at once to save a slot of latency.
  assign vector_ready = complete[read_buffer] || finish;
  assign ready_set = vector_set[read_buffer];
  assign ready_burst = vector_burst[read_buffer];
  assign ready_recent = !complete[read_buffer] || (vector_age[read_buffer] < 4'd10);

  // Take the burst end in its sixteenth idle cycle too. A last vector that launched with its last beat
  // then still gets its fill at the next slot boundary.
  assign burst_ended = end_pending || burst_end;

  // report sets held here
  always_comb begin
    for (int r = 0; r < MATRIX_SETS; r++) begin
      pending_sets[r] = first_beat && (int'(tag_set) == r);
      if ((beat != 3'd0) && (int'(vector_set[write_buffer]) == r)) begin
        pending_sets[r] = 1'b1;
      end
      for (int b = 0; b < 2; b++) begin
        if (complete[b] && (int'(vector_set[b]) == r)) begin
          pending_sets[r] = 1'b1;
        end
      end
    end
  end

  // store beats
  // Each beat position of each buffer has its own clock gate, so the data flops need no hold multiplexer.
  for (genvar b = 0; b < 2; b++) begin : gen_buffer
    for (genvar k = 0; k < 8; k++) begin : gen_beat
      logic [63:0] stored;

      assign beat_write[b][k] = accept && (write_buffer == b) && (beat == k);

      cfr_clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (beat_write[b][k]),
        .scan_en   (scan_en),
        .gated_clk (beat_clk[b][k])
      );

      always_ff @(posedge beat_clk[b][k]) begin
        stored <= s_axis_tdata;
      end

      assign buffer[b][2 * k] = stored[31:0];
      assign buffer[b][2 * k + 1] = stored[63:32];
    end
  end

  // tag the vector at its first beat
  always_ff @(posedge clk) begin
    if (first_beat) begin
      vector_set[write_buffer] <= tag_set;
      vector_burst[write_buffer] <= last_burst ^ end_pending;
    end
  end

  // track framing and bursts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      write_buffer <= 1'b0;
      idle_count <= '0;
      last_burst <= 1'b0;
      end_pending <= 1'b0;
      framing_event <= 1'b0;
    end else begin
      framing_event <= framing_error || (burst_end && (beat != 3'd0));

      if (s_axis_tvalid) begin
        idle_count <= '0;
      end else if (!idle_count[4]) begin
        idle_count <= idle_count + 5'd1;
      end

      if (framing_error || finish || burst_end) begin
        beat <= '0;
      end else if (accept) begin
        beat <= beat + 3'd1;
      end

      if (finish) begin
        write_buffer <= !write_buffer;
        last_burst <= vector_burst[write_buffer];
        end_pending <= 1'b0;
      end else if (burst_end) begin
        end_pending <= 1'b1;
      end
    end
  end

  // count cycles since each vector's last beat
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (finish && (write_buffer == b[0])) begin
        vector_age[b] <= 4'd1;
      end else if (vector_age[b] != 4'd15) begin
        vector_age[b] <= vector_age[b] + 4'd1;
      end
    end
  end

  // hand buffers over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= '0;
      read_buffer <= 1'b0;
      stream_buffer <= 1'b0;
      streaming <= 1'b0;
      launched <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (launch_real && (read_buffer == b[0])) begin
          complete[b] <= 1'b0;
        end else if (finish && (write_buffer == b[0])) begin
          complete[b] <= 1'b1;
        end
      end

      if (launch_real) begin
        read_buffer <= !read_buffer;
        stream_buffer <= read_buffer;
      end

      if (phase == 4'd0) begin
        streaming <= launch_real;
        launched <= launch_real || launch_fill;
      end else if (phase == 4'd15) begin
        streaming <= 1'b0;
      end
    end
  end

  // broadcast element a in phase a
  assign element_buffer = (phase == 4'd0) ? read_buffer : stream_buffer;
  assign element_real = (phase == 4'd0) ? launch_real : streaming;
  assign element_vector = buffer[element_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_x_valid <= 1'b0;
    end else if (phase == 4'd0) begin
      bc_x_valid <= launch_real || launch_fill;
    end else begin
      bc_x_valid <= launched;
    end
  end

  always_ff @(posedge clk) begin
    if (element_real) begin
      bc_x_data <= element_vector[phase];
    end else begin
      bc_x_data <= '0;
    end
    if (phase == 4'd0) begin
      bc_x_set <= launch_set;
      bc_x_burst <= launch_burst;
    end
  end

  // pass the vector to the delay line
  assign launch_vector = buffer[stream_buffer];

endmodule
