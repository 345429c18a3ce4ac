// Command fields of every retry context, one 64-bit word per slot.
module ctx_store #(
  parameter int CONTEXTS = 128
) (
  input  logic        clk,

  input  logic        write,
  input  logic [4:0]  write_die,
  input  logic [1:0]  write_index,
  input  logic [15:0] write_tag,
  input  logic [13:0] write_block,
  input  logic [11:0] write_page,
  input  logic [5:0]  write_step,
  input  logic [2:0]  write_senses,
  input  logic [2:0]  write_delta,
  input  logic [3:0]  write_count,
  input  logic        write_soft,

  input  logic        read,
  input  logic [4:0]  read_die,
  input  logic [1:0]  read_index,
  output logic [15:0] read_tag,
  output logic [13:0] read_block,
  output logic [11:0] read_page,
  output logic [5:0]  read_step,
  output logic [2:0]  read_senses,
  output logic [2:0]  read_delta
);

  localparam int SLOTS_PER_DIE = CONTEXTS / 32;

  logic [6:0]  write_address;
  logic [6:0]  read_address;
  logic [63:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;                 // count and kind are read from the slot flops and the pick instead
  /* verilator lint_on UNUSEDSIGNAL */

  // SLOT ADDRESS
  assign write_address = 7'(write_die * SLOTS_PER_DIE) + 7'(write_index);
  assign read_address  = 7'(read_die * SLOTS_PER_DIE) + 7'(read_index);

  // WORD LAYOUT
  assign write_word = {write_tag, write_block, write_page, write_step, write_senses, write_delta, write_count, write_soft, 5'd0};

  assign read_tag    = read_word[63:48];
  assign read_block  = read_word[47:34];
  assign read_page   = read_word[33:22];
  assign read_step   = read_word[21:16];
  assign read_senses = read_word[15:13];
  assign read_delta  = read_word[12:10];

  rdu_regfile_128x64 u_memory (
    .clk           (clk),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_word),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_word)
  );

endmodule
