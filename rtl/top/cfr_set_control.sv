// Matrix set control
module cfr_set_control (
  input  logic                            clk,
  input  logic                            rst_sync_n,
  input  logic                            slot_strobe,
  input  logic                            arm,
  input  logic [1:0]                      arm_set,
  input  logic                            clear_ignored,
  input  logic [cfr_pkg::MATRIX_SETS-1:0] loaded,
  input  logic                            load_start,
  input  logic [1:0]                      load_start_set,
  input  logic                            load_finish,
  input  logic [1:0]                      load_set,
  output logic [1:0]                      tag_set,
  output logic                            stream_open,
  output logic                            strobe_ignored,
  output logic                            armed,
  output logic [1:0]                      armed_set,
  output logic                            active_valid,
  output logic [1:0]                      active_set
);

  logic [3:0] loaded_by_tag;
  logic       switch_now;

  assign loaded_by_tag = 4'(loaded);

  // A load accepted in the strobe's cycle already counts as running, although its loaded flag
  // clears only at the next edge.
  assign switch_now = slot_strobe & armed & loaded_by_tag[armed_set]
                    & !(load_start & (load_start_set == armed_set));

  // offer a tag to a first beat in this cycle
  assign tag_set = switch_now ? armed_set : active_set;
  assign stream_open = active_valid & loaded_by_tag[active_set];

  // arm, switch and activate the first load
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      armed <= 1'b0;
      armed_set <= '0;
      active_valid <= 1'b0;
      active_set <= '0;
      strobe_ignored <= 1'b0;
    end else begin
      if (arm) begin
        armed <= 1'b1;
        armed_set <= arm_set;
      end else if (switch_now) begin
        armed <= 1'b0;
        armed_set <= '0;
      end

      if (switch_now) begin
        active_valid <= 1'b1;
        active_set <= armed_set;
      end else if (load_finish && !active_valid) begin
        active_valid <= 1'b1;
        active_set <= load_set;
      end

      strobe_ignored <= (slot_strobe & !switch_now) | (strobe_ignored & !clear_ignored);
    end
  end

endmodule
