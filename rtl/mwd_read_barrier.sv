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
  output logic [2:0]         attach_id,
  output logic [7:0]         live
);

  localparam int DEPTH = 4;
  localparam logic [COUNT_W-1:0] COUNT_HALF = COUNT_W'(1) << (COUNT_W - 1);

  logic [DEPTH-1:0][COUNT_W-1:0] threshold;
  logic [DEPTH-1:0]              passed;
  logic [2:0]                    head;
  logic [2:0]                    tail;
  logic [2:0]                    used;
  logic [2:0]                    newest;
  logic                          newest_same;
  logic                          full;
  logic                          fresh;
  logic                          pop;
  logic                          push;
  logic                          raise;

  assign used = tail - head;
  assign newest = tail - 3'd1;
  assign full = used == 3'(DEPTH);
  assign newest_same = (used != 3'd0) & (threshold[newest[1:0]] == accept_count);

  // The id does not depend on attach, which comes late from the read scoreboard.
  assign fresh = ~newest_same & ~full;
  assign attach_id = fresh ? tail : newest;
  assign push = attach & fresh;
  assign raise = attach & full & ~newest_same;

  // The pass compare is registered, so a barrier leaves a cycle after the path count passed it.
  // A threshold written at an edge starts again as not passed.
  assign pop = (used != 3'd0) & passed[head[1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 3'd0;
      tail <= 3'd0;
      live <= '0;
    end else begin
      if (pop) begin
        head <= head + 3'd1;
      end
      if (push) begin
        tail <= tail + 3'd1;
      end
      for (int id = 0; id < 8; id++) begin
        if (push & (tail == 3'(id))) begin
          live[id] <= 1'b1;
        end else if (pop & (head == 3'(id))) begin
          live[id] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < DEPTH; j++) begin
      if ((push & (tail[1:0] == 2'(j))) | (raise & (newest[1:0] == 2'(j)))) begin
        threshold[j] <= accept_count;
        passed[j] <= 1'b0;
      end else begin
        passed[j] <= COUNT_W'(path_count - threshold[j]) < COUNT_HALF;
      end
    end
  end

endmodule
