// Spine configuration registers and the partition decode of each packet.
module rdu_config (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           packet_valid,
  input  logic [127:102] packet_header,
  input  logic [15:0]    packet_value,
  output logic [7:0]     part_valid,
  output logic           part_disabled,
  output logic           reject_valid,
  output logic [27:0]    reject_data
);

  localparam logic [1:0] KIND_FAILURE = 2'b00;
  localparam logic [1:0] KIND_PASS = 2'b01;
  localparam logic [1:0] KIND_CONFIG = 2'b10;
  localparam logic [1:0] KIND_RESERVED = 2'b11;
  localparam logic [1:0] REASON_RESERVED = 2'b11;
  localparam logic [7:0] ADDRESS_CHANNEL_ENABLE = 8'h80;

  logic [1:0]  kind;
  logic [15:0] tag;
  logic [3:0]  channel;
  logic [3:0]  die;
  logic [7:0]  address;
  logic        is_report;
  logic        is_config;
  logic        channel_on;
  logic [15:0] channel_enable;
  logic [7:0]  part_valid_next;
  logic        disabled;
  logic        reserved;

  // PACKET FIELDS
  assign kind = packet_header[127:126];
  assign tag = packet_header[125:110];
  assign channel = packet_header[109:106];
  assign die = packet_header[105:102];
  assign address = packet_header[119:112];

  assign is_report = kind == KIND_FAILURE || kind == KIND_PASS;
  assign is_config = kind == KIND_CONFIG;
  assign channel_on = channel_enable[channel];
  assign disabled = is_report && !channel_on;
  assign reserved = packet_valid && kind == KIND_RESERVED;

  // PARTITION DECODE
  // A report goes to the partition of its channel whatever CHANNEL_ENABLE holds. For a disabled channel it
  // carries the flag in bit 57 of the broadcast, and the partition returns it with reason 10 unless it
  // matches an open context.
  always_comb begin
    part_valid_next = '0;
    if (packet_valid && is_config && !address[7])
      part_valid_next = '1;
    else if (packet_valid && is_report)
      part_valid_next[channel[3:1]] = 1'b1;
  end

  // REGISTERS AND REJECTS (EDGE 1)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= '0;
      reject_valid <= 1'b0;
      channel_enable <= 16'hFFFF;
    end else begin
      part_valid <= part_valid_next;
      reject_valid <= reserved;
      if (packet_valid && is_config && address == ADDRESS_CHANNEL_ENABLE)
        channel_enable <= packet_value;
    end
  end

  // The spine returns only packets of the reserved kind.
  assign reject_data[27:26] = REASON_RESERVED;

  always_ff @(posedge clk) begin
    part_disabled      <= disabled;
    reject_data[25:0] <= {kind, tag, channel, die};
  end

endmodule
