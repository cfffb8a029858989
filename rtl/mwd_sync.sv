// Bit synchronizer, plain flip-flops without reset
module mwd_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int s = 1; s < STAGES; s++) begin
      stage[s] <= stage[s-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
