// Shared sizes and codes of the mirrored write duplicator
// verilator lint_off UNUSEDPARAM
package mwd_pkg;

  // data and identifiers
  localparam int BEAT_W = 288;
  localparam int LINE_W = 576;
  localparam int ADDR_W = 46;
  localparam int TAG_W = 10;
  localparam int ENTRY_W = 8;
  localparam int ENTRIES = 256;
  localparam int RING_ENTRIES = 252;
  localparam int RETRY_SLOTS = 4;
  localparam int LP_ID_W = 19;
  localparam int LINK_ID_W = 23;
  localparam int EPOCH_W = 4;
  localparam int READ_INDEX_W = 6;
  localparam int READS = 64;
  localparam int RETURN_SLOTS = 4;
  localparam int DATA_LANES = 36;
  localparam int CMD_LANES = 8;
  localparam int ACKS_PER_CYCLE = 7;
  localparam int COUNT_W = 10;

  // write completion status
  localparam logic [1:0] WRITE_STATUS_MIRRORED = 2'd0;
  localparam logic [1:0] WRITE_STATUS_LOCAL_ONLY = 2'd1;
  localparam logic [1:0] WRITE_STATUS_POISONED = 2'd2;

  // read response status
  localparam logic [1:0] READ_STATUS_GOOD = 2'd0;
  localparam logic [1:0] READ_STATUS_RECOVERED = 2'd1;
  localparam logic [1:0] READ_STATUS_POISONED = 2'd2;

  // mirror frame types
  localparam logic [2:0] FRAME_WRITE = 3'd1;
  localparam logic [2:0] FRAME_READ = 3'd2;
  localparam logic [2:0] FRAME_TRAINING = 3'd3;
  localparam logic [2:0] FRAME_READ_DATA = 3'd4;
  localparam logic [2:0] FRAME_ACK = 3'd5;

  // read policy
  localparam logic [1:0] POLICY_LOCAL = 2'd0;
  localparam logic [1:0] POLICY_MIRROR = 2'd1;
  localparam logic [1:0] POLICY_ALTERNATE = 2'd2;
  localparam logic [1:0] POLICY_ADDRESS = 2'd3;

  // (72,64) code: data bits feeding each check bit, index 7 first
  localparam logic [7:0][63:0] SECDED_MASK = {
    64'h00FFFFF800000000,
    64'hC0FC0007FFF00000,
    64'h3E83E007C00FFC00,
    64'hBD421E043C0F03F0,
    64'h7B2111C22388E38E,
    64'hF710893112649A6D,
    64'hEF0844A88952555B,
    64'hDF04225844B12CB7
  };

endpackage
// verilator lint_on UNUSEDPARAM
