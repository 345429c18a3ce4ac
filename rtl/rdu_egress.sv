// South egress: map arbiter over the eight partitions, skid FIFO and port register.
module rdu_egress #(
  parameter int CHAIN_DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              port_enable,         // low while any part of the block is in reset

  input  logic [3:0]        part_egr_valid,      // parts 0, 1, 4 and 5
  output logic [3:0]        part_egr_ready,
  input  logic [3:0][127:0] part_egr_data,
  input  logic [3:0]        part_egr_first,
  input  logic [3:0]        part_egr_last,
  input  logic [3:0][15:0]  part_egr_tag,
  input  logic [3:0][3:0]   part_egr_die,
  input  logic [3:0]        part_egr_channel,

  input  logic              chain_valid,
  input  logic [153:0]      chain_word,
  output logic              chain_credit,
  input  logic [3:0]        upstream_request,    // parts 2, 3, 6 and 7

  output logic              egr_valid,
  input  logic              egr_ready,
  output logic [127:0]      egr_data,
  output logic              egr_first,
  output logic              egr_last,
  output logic [15:0]       egr_tag,
  output logic [3:0]        egr_channel,
  output logic [3:0]        egr_die
);

  localparam int BUFFER_WIDTH = 151;
  localparam int WORD_WIDTH = 154;
  localparam int CHAIN_COUNT_WIDTH = $clog2(CHAIN_DEPTH + 1);

  logic [3:0]                   push;
  logic [3:0]                   pop;
  logic [3:0]                   head_valid;
  logic [3:0][BUFFER_WIDTH-1:0] head_word;
  logic [3:0][1:0]              buffer_count;
  logic [3:0][BUFFER_WIDTH-1:0] beat;
  logic                         chain_pop;
  logic                         chain_head_valid;
  logic [WORD_WIDTH-1:0]        chain_head;
  logic [CHAIN_COUNT_WIDTH-1:0] chain_count;
  logic [2:0]                   chain_part;
  logic [3:0]                   request;
  logic [7:0]                   candidate;
  logic [7:0]                   position_valid;
  logic [7:0]                   position_first;
  logic [7:0]                   position_last;
  logic [2:0]                   select;
  logic [2:0]                   data_select;
  logic [1:0]                   select_source;
  logic                         take_beat;
  logic [2:0]                   owner;
  logic                         owner_valid;
  logic                         in_map;
  logic                         owner_is_chain;
  logic                         room;
  logic [WORD_WIDTH-1:0]        local_word;
  logic [WORD_WIDTH-1:0]        selected;
  logic                         out_head_valid;
  logic [WORD_WIDTH-1:0]        out_head;
  logic [1:0]                   out_count;
  logic                         accept;
  logic                         load_port;
  logic                         port_valid;
  logic [WORD_WIDTH-1:0]        port_word;

  // RECEIVE BUFFERS OF PARTS 0, 1, 4 AND 5
  for (genvar k = 0; k < 4; k++) begin : source
    assign push[k] = part_egr_valid[k] && part_egr_ready[k];
    assign beat[k] = {part_egr_data[k], part_egr_first[k], part_egr_last[k],
                      part_egr_tag[k], part_egr_channel[k], part_egr_die[k]};
    assign pop[k] = take_beat && select == {1'(k / 2), 1'b0, 1'(k % 2)};

    rdu_fifo #(.WIDTH(BUFFER_WIDTH), .DEPTH(2)) u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (push[k]),
      .push_data  (beat[k]),
      .pop        (pop[k]),
      .head_valid (head_valid[k]),
      .head_data  (head_word[k]),
      .count      (buffer_count[k])
    );

    always_ff @(posedge clk) begin
      if (!rst_n)
        part_egr_ready[k] <= 1'b0;
      else
        part_egr_ready[k] <= buffer_count[k] + 2'(push[k]) - 2'(pop[k]) < 2'd2;
    end
  end

  // CHAIN FROM THE MIDDLE STATION
  assign chain_pop = take_beat && select[1];

  rdu_fifo #(.WIDTH(WORD_WIDTH), .DEPTH(CHAIN_DEPTH)) u_chain (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (chain_valid),
    .push_data  (chain_word),
    .pop        (chain_pop),
    .head_valid (chain_head_valid),
    .head_data  (chain_head),
    .count      (chain_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_credit <= 1'b0;
      request <= '0;
      chain_part <= '0;
    end else begin
      chain_credit <= chain_pop;
      request <= upstream_request;
      if (chain_pop && chain_head[25])
        chain_part <= chain_head[7:5];
    end
  end

`ifndef SYNTHESIS
  // Checked only after a reset, since the state is random at power-up.
  logic checked;

  initial checked = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      checked <= 1'b1;
    else if (checked && chain_valid && !chain_pop && chain_count == CHAIN_COUNT_WIDTH'(CHAIN_DEPTH))
      $error("rdu_egress: chain FIFO overflow");
  end
`endif

  // POSITIONS
  // Parts 2, 3, 6 and 7 reach the south end through the middle station on one
  // 128-bit chain instead of four buses up the spine. Position p stands for
  // part p, and the chain (bit 1 set) takes the turn of every upstream part
  // that has a map waiting, so each part gets one map per round whichever row
  // it is in. The station sends its next map right behind the last, so a chain
  // map can follow another with no idle cycle.
  // While the chain streams a map, the turn of another waiting upstream part
  // books the chain's next map. A map at the chain head can always take the
  // turn of its own part, so a lagging request bit never strands it.
  assign owner_is_chain = owner_valid && owner[1];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      if (p[1]) begin
        position_valid[p] = chain_head_valid;
        position_first[p] = chain_head[25];
        position_last[p] = chain_head[24];
        if (owner_is_chain && in_map)
          candidate[p] = request[{p[2], p[0]}] && chain_part != 3'(p);
        else if (owner_is_chain)
          candidate[p] = 1'b0;
        else
          candidate[p] = chain_head_valid && chain_head[25] && (request[{p[2], p[0]}] || chain_head[7:5] == 3'(p));
      end else begin
        position_valid[p] = head_valid[{p[2], p[0]}];
        position_first[p] = head_word[{p[2], p[0]}][22];
        position_last[p] = head_word[{p[2], p[0]}][21];
        candidate[p] = head_valid[{p[2], p[0]}] && head_word[{p[2], p[0]}][22] && !(owner_valid && owner == 3'(p));
      end
    end
  end

  // MAP ARBITER
  assign room = out_count < 2'd2;

  rdu_map_arbiter #(.POSITIONS(8)) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .candidate   (candidate),
    .head_valid  (position_valid),
    .head_first  (position_first),
    .head_last   (position_last),
    .room        (room),
    .select      (select),
    .data_select (data_select),
    .pop         (take_beat),
    .owner       (owner),
    .owner_valid (owner_valid),
    .in_map      (in_map)
  );

  assign select_source = {data_select[2], data_select[0]};
  assign local_word = {head_word[select_source][150:5], data_select, head_word[select_source][4:0]};
  assign selected = data_select[1] ? chain_head : local_word;

  // SKID FIFO
  rdu_fifo #(.WIDTH(WORD_WIDTH), .DEPTH(2)) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (take_beat),
    .push_data  (selected),
    .pop        (load_port),
    .head_valid (out_head_valid),
    .head_data  (out_head),
    .count      (out_count)
  );

  // PORT REGISTER
  // egr_ready arrives late, so it reaches only the load of this register and
  // the pointers of the skid FIFO. The enable is plain, not a clock gate: where
  // a simulator lets an input change at the clock edge, a gated register would
  // miss a beat that the other registers count as taken.
  assign egr_valid = port_valid && port_enable;
  assign accept = egr_valid && egr_ready;
  assign load_port = out_head_valid && (!port_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else if (load_port)
      port_valid <= 1'b1;
    else if (accept)
      port_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load_port)
      port_word <= out_head;
  end

  assign egr_data = port_word[153:26];
  assign egr_first = egr_valid && port_word[25];
  assign egr_last = egr_valid && port_word[24];
  assign egr_tag = port_word[23:8];
  assign egr_channel = port_word[7:4];
  assign egr_die = port_word[3:0];

endmodule
