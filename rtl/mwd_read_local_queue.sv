// Input queue for local read data. The pins are captured in an input register, which is loaded
// whenever lp_rdat_ready is high, so no pin fans out to the wide registers. A beat that does not
// leave the input register at once moves to a single spare entry, which is older, so the head is
// the spare when it is valid. lp_rdat_ready is a register and still takes a beat every cycle.
module mwd_read_local_queue
  import mwd_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    port_stop,

  input  logic                    lp_rdat_valid,
  output logic                    lp_rdat_ready,
  input  logic [BEAT_W-1:0]       lp_rdat_data,
  input  logic [READ_INDEX_W-1:0] lp_rdat_id,
  input  logic                    lp_rdat_last,

  output logic                    head_valid,
  output logic [BEAT_W-1:0]       head_data,
  output logic [READ_INDEX_W-1:0] head_id,
  output logic                    head_last,
  output logic                    first_waiting,
  input  logic                    pop
);

  typedef struct packed {
    logic [BEAT_W-1:0]       data;
    logic [READ_INDEX_W-1:0] id;
    logic                    last;
  } beat_t;

  beat_t      incoming;
  beat_t      held;
  beat_t      spare;
  beat_t      head;
  logic       held_valid;
  logic       spare_valid;
  logic       spare_stays;
  logic       move;
  logic [1:0] count;
  logic [1:0] bound;

  assign incoming = '{data: lp_rdat_data, id: lp_rdat_id, last: lp_rdat_last};

  // input register
  always_ff @(posedge clk) begin
    if (lp_rdat_ready) begin
      held <= incoming;
    end
  end

  // The held beat is popped straight when the spare is empty, and otherwise moves to the spare
  // once the spare is free. It always leaves in a cycle with lp_rdat_ready high.
  assign spare_stays = spare_valid & ~pop;
  assign move = held_valid & (spare_valid ? pop : ~pop);

  always_ff @(posedge clk) begin
    if (move) begin
      spare <= held;
    end
  end

  assign count = 2'({1'b0, held_valid}) + 2'({1'b0, spare_valid});
  assign bound = count + 2'({1'b0, lp_rdat_ready}) - 2'({1'b0, pop});

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      spare_valid <= 1'b0;
      lp_rdat_ready <= 1'b0;
    end else begin
      if (lp_rdat_ready) begin
        held_valid <= lp_rdat_valid;
      end else begin
        held_valid <= held_valid & spare_stays;
      end
      spare_valid <= spare_stays | move;
      lp_rdat_ready <= bound <= 2'd1;
    end

    // stopped an edge ahead of the reset
    if (port_stop) begin
      lp_rdat_ready <= 1'b0;
    end
  end

  assign head = spare_valid ? spare : held;
  assign head_valid = spare_valid | held_valid;
  assign head_data = head.data;
  assign head_id = head.id;
  assign head_last = head.last;
  assign first_waiting = (spare_valid & ~spare.last) | (held_valid & ~held.last);

  assert property (@(posedge clk) disable iff (rst) ~pop | head_valid);
  assert property (@(posedge clk) disable iff (rst) ~(lp_rdat_ready & held_valid) | ~spare_stays);

endmodule
