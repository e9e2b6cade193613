// Weight lane rotator
module cfr_rotator (
  input  logic [15:0][19:0] lanes,
  input  logic [3:0]        amount,
  output logic [15:0][19:0] rotated
);

  logic [4:0][15:0][19:0] stage;

  assign stage[0] = lanes;

  // move lane t - 2^s to lane t where amount bit s is set
  for (genvar s = 0; s < 4; s++) begin : gen_stage
    for (genvar t = 0; t < 16; t++) begin : gen_lane
      assign stage[s+1][t] = amount[s] ? stage[s][(t + 16 - (1 << s)) % 16] : stage[s][t];
    end
  end

  assign rotated = stage[4];

endmodule
