// Write-order barriers of one path. A read that must wait for this path takes a barrier holding
// write_accept_count, and is clear to go once the barrier has left the queue, which happens when
// the path's count has passed it. Four barriers are kept. When they are all in use the newest
// one is raised to the current count, which only makes the reads on it wait a little longer.
module mwd_read_barrier
  import mwd_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic [COUNT_W-1:0] accept_count,
  input  logic [COUNT_W-1:0] path_count,
  input  logic               attach,
  output logic               clear_now,
  output logic [2:0]         attach_id,
  output logic [7:0]         live
);

  localparam int DEPTH = 4;
  localparam logic [COUNT_W-1:0] COUNT_HALF = COUNT_W'(1) << (COUNT_W - 1);

  logic [DEPTH-1:0][COUNT_W-1:0] threshold;
  logic [2:0]                    head;
  logic [2:0]                    tail;
  logic [2:0]                    used;
  logic [2:0]                    newest;
  logic                          newest_same;
  logic                          full;
  logic                          pop;
  logic                          push;

  assign used = tail - head;
  assign newest = tail - 3'd1;
  assign full = used == 3'(DEPTH);
  assign newest_same = (used != 3'd0) & (threshold[newest[1:0]] == accept_count);
  assign clear_now = COUNT_W'(path_count - accept_count) < COUNT_HALF;
  assign pop = (used != 3'd0) & (COUNT_W'(path_count - threshold[head[1:0]]) < COUNT_HALF);
  assign push = attach & ~newest_same & ~full;
  assign attach_id = push ? tail : newest;

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 3'd0;
      tail <= 3'd0;
    end else begin
      if (pop) begin
        head <= head + 3'd1;
      end
      if (push) begin
        tail <= tail + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      threshold[tail[1:0]] <= accept_count;
    end else if (attach & full) begin
      threshold[newest[1:0]] <= accept_count;
    end
  end

  // ids still waiting, head up to but not including tail
  always_comb begin
    for (int id = 0; id < 8; id++) begin
      live[id] = 3'(3'(id) - head) < used;
    end
  end

endmodule
