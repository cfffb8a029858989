// Two-beat input queue for local read data, so that lp_rdat_ready can be a register and still
// take a beat every cycle
module mwd_read_local_queue
  import mwd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    lp_rdat_valid,
  output logic                    lp_rdat_ready,
  input  logic [BEAT_W-1:0]       lp_rdat_data,
  input  logic [READ_INDEX_W-1:0] lp_rdat_id,
  input  logic                    lp_rdat_last,

  output logic                    head_valid,
  output logic [BEAT_W-1:0]       head_data,
  output logic [READ_INDEX_W-1:0] head_id,
  output logic                    head_last,
  input  logic                    pop
);

  typedef struct packed {
    logic [BEAT_W-1:0]       data;
    logic [READ_INDEX_W-1:0] id;
    logic                    last;
  } beat_t;

  beat_t      incoming;
  beat_t      head;
  beat_t      second;
  logic [1:0] count;
  logic       push;
  logic [1:0] bound;

  assign incoming = '{data: lp_rdat_data, id: lp_rdat_id, last: lp_rdat_last};
  assign push = lp_rdat_valid & lp_rdat_ready;

  // A push only happens with at most one beat held, because ready assumes every offer is taken.
  always_ff @(posedge clk) begin
    if (count == 2'd2) begin
      if (pop) begin
        head <= second;
      end
    end else if (push & ((count == 2'd0) | pop)) begin
      head <= incoming;
    end
    if (push & (count == 2'd1) & ~pop) begin
      second <= incoming;
    end
  end

  assign bound = count + {1'b0, lp_rdat_ready} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      lp_rdat_ready <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      lp_rdat_ready <= bound <= 2'd1;
    end
  end

  assign head_valid = count != 2'd0;
  assign head_data = head.data;
  assign head_id = head.id;
  assign head_last = head.last;

  assert property (@(posedge clk) disable iff (rst) ~push | (count != 2'd2));
  assert property (@(posedge clk) disable iff (rst) ~pop | head_valid);

endmodule
