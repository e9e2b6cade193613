// Sticky flag and event counter
module cfr_event_count (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        event_pulse,
  input  logic        clear,
  output logic        sticky,
  output logic [15:0] count
);

  // An event in the cycle of a clear is kept, so that none is lost.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      sticky <= 1'b0;
      count <= '0;
    end else begin
      sticky <= event_pulse | (sticky & !clear);
      if (clear)
        count <= 16'(event_pulse);
      else if (event_pulse && count != 16'hFFFF)
        count <= count + 16'd1;
    end
  end

endmodule
