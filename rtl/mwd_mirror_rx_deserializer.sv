// Capture and framing of one mirror receive group in its forwarded clock domain. The first unit
// interval of a cycle is taken on the rising edge and the second on the falling edge, and on the
// next rising edge the pair is handed on as one segment of a frame. A start flag on command lane 7
// outside a frame begins a frame of four segments, and start flags inside a frame are ignored.
module mwd_mirror_rx_deserializer
  import mwd_pkg::*;
(
  input  logic                  rx_clk,
  input  logic                  rx_rst_n,
  input  logic [DATA_LANES-1:0] data,
  input  logic [CMD_LANES-1:0]  cmd,
  output logic                  segment_valid,
  output logic [1:0]            segment,
  output logic [86:0]           segment_data
);

  logic [DATA_LANES-1:0] first_data;
  logic [CMD_LANES-1:0]  first_cmd;
  logic [DATA_LANES-1:0] second_data;
  logic [CMD_LANES-1:0]  second_cmd;
  logic                  in_frame;
  logic [1:0]            frame_cycle;

  // capture flops at the pins
  always_ff @(posedge rx_clk) begin
    first_data <= data;
    first_cmd <= cmd;
  end

  always_ff @(negedge rx_clk) begin
    second_data <= data;
    second_cmd <= cmd;
  end

  // framing
  assign segment_valid = in_frame | first_cmd[7];
  assign segment = in_frame ? frame_cycle : 2'd0;

  always_ff @(posedge rx_clk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      in_frame <= 1'b0;
      frame_cycle <= 2'd0;
    end else if (segment_valid) begin
      in_frame <= (segment != 2'd3);
      frame_cycle <= segment + 2'd1;
    end
  end

  // The start flag itself is not stored.
  assign segment_data = {second_cmd, second_data, first_cmd[6:0], first_data};

endmodule
