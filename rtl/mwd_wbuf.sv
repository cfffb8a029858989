// Write buffer: bank 0 and bank 1 (four data macros and one check macro each) and the entry header
module mwd_wbuf
  import mwd_pkg::*;
(
  input  logic                clk,

  // dispatch reads
  input  logic                bank0_read,
  input  logic [ENTRY_W-1:0]  bank0_read_entry,
  input  logic                bank1_read,
  input  logic [ENTRY_W-1:0]  bank1_read_entry,
  input  logic                header_read,
  input  logic [ENTRY_W-1:0]  header_read_entry,

  // ingress writes, the header goes with bank 0
  input  logic                bank0_write,
  input  logic [ENTRY_W-1:0]  bank0_write_entry,
  input  logic [BEAT_W-1:0]   bank0_write_data,
  input  logic [55:0]         header_write_data,
  input  logic                bank1_write,
  input  logic [ENTRY_W-1:0]  bank1_write_entry,
  input  logic [BEAT_W-1:0]   bank1_write_data,

  // read data, valid in the cycle after the read
  output logic [BEAT_W-1:0]   bank0_data,
  output logic [BEAT_W-1:0]   bank1_data,
  output logic [55:0]         header_data
);

  logic [ENTRY_W-1:0] bank0_address;
  logic [ENTRY_W-1:0] bank1_address;
  logic [ENTRY_W-1:0] header_address;
  logic               header_write;

  assign bank0_address = bank0_read ? bank0_read_entry : bank0_write_entry;
  assign bank1_address = bank1_read ? bank1_read_entry : bank1_write_entry;
  assign header_write = bank0_write & ~header_read;
  assign header_address = header_read ? header_read_entry : bank0_write_entry;

  // data and check macros
  logic [3:0][63:0] bank0_words;
  logic [3:0][63:0] bank1_words;
  logic [31:0]      bank0_check;
  logic [31:0]      bank1_check;
  logic [31:0]      bank0_write_check;
  logic [31:0]      bank1_write_check;

  for (genvar w = 0; w < 4; w++) begin : g_word
    assign bank0_write_check[8*w +: 8] = bank0_write_data[72*w+64 +: 8];
    assign bank1_write_check[8*w +: 8] = bank1_write_data[72*w+64 +: 8];

    mwd_sram_256x64 u_bank0_data (
      .clk        (clk),
      .enable     (bank0_read | bank0_write),
      .write      (bank0_write & ~bank0_read),
      .address    (bank0_address),
      .write_data (bank0_write_data[72*w +: 64]),
      .read_data  (bank0_words[w])
    );

    mwd_sram_256x64 u_bank1_data (
      .clk        (clk),
      .enable     (bank1_read | bank1_write),
      .write      (bank1_write & ~bank1_read),
      .address    (bank1_address),
      .write_data (bank1_write_data[72*w +: 64]),
      .read_data  (bank1_words[w])
    );

    assign bank0_data[72*w +: 72] = {bank0_check[8*w +: 8], bank0_words[w]};
    assign bank1_data[72*w +: 72] = {bank1_check[8*w +: 8], bank1_words[w]};
  end

  mwd_sram_256x32 u_bank0_check (
    .clk        (clk),
    .enable     (bank0_read | bank0_write),
    .write      (bank0_write & ~bank0_read),
    .address    (bank0_address),
    .write_data (bank0_write_check),
    .read_data  (bank0_check)
  );

  mwd_sram_256x32 u_bank1_check (
    .clk        (clk),
    .enable     (bank1_read | bank1_write),
    .write      (bank1_write & ~bank1_read),
    .address    (bank1_address),
    .write_data (bank1_write_check),
    .read_data  (bank1_check)
  );

  // entry header: {spare 8, tag 10, line address 46}
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] header_word;
  /* verilator lint_on UNUSEDSIGNAL */

  mwd_sram_256x64 u_header (
    .clk        (clk),
    .enable     (header_read | header_write),
    .write      (header_write),
    .address    (header_address),
    .write_data ({8'h00, header_write_data}),
    .read_data  (header_word)
  );

  assign header_data = header_word[55:0];

  assert property (@(posedge clk) ~(bank0_read & bank0_write));
  assert property (@(posedge clk) ~(bank1_read & bank1_write));
  assert property (@(posedge clk) ~(header_read & bank0_write));

endmodule
