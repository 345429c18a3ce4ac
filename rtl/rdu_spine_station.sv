// Middle spine station: one stage of the broadcast, the egress chain and the reject path.
module rdu_spine_station #(
  parameter int CHAIN_DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 part_reset_n,
  output logic                 part_rst_n,

  input  logic [127:0]         bc_data_in,
  input  logic [7:0]           bc_valid_in,
  output logic [127:0]         bc_data,
  output logic [7:0]           bc_valid,

  input  logic [3:0]           part_egr_valid,      // parts 2, 3, 6 and 7
  output logic [3:0]           part_egr_ready,
  input  logic [3:0][127:0]    part_egr_data,
  input  logic [3:0]           part_egr_first,
  input  logic [3:0]           part_egr_last,
  input  logic [3:0][15:0]     part_egr_tag,
  input  logic [3:0][3:0]      part_egr_die,
  input  logic [3:0]           part_egr_channel,

  output logic                 chain_valid,
  output logic [153:0]         chain_word,
  input  logic                 chain_credit,
  output logic [3:0]           upstream_request,

  input  logic [3:0]           rej_valid_in,        // parts 0, 1, 4 and 5
  input  logic [3:0][27:0]     rej_data_in,
  output logic [3:0]           rej_valid_out,
  output logic [3:0][27:0]     rej_data_out,

  input  logic [7:0]           init_done_in,
  output logic                 init_done
);

  localparam int BUFFER_WIDTH = 151;
  localparam int CREDIT_WIDTH = $clog2(CHAIN_DEPTH + 1);
  localparam logic [3:0][2:0] PART_OF_SOURCE = {3'd7, 3'd6, 3'd3, 3'd2};

  logic                         bc_clk;
  logic [3:0]                   push;
  logic [3:0]                   pop;
  logic [3:0]                   head_valid;
  logic [3:0][BUFFER_WIDTH-1:0] head_word;
  logic [3:0][1:0]              buffer_count;
  logic [3:0][BUFFER_WIDTH-1:0] beat;
  logic [3:0]                   head_first;
  logic [3:0]                   head_last;
  logic [3:0]                   candidate;
  logic [1:0]                   select;
  logic [1:0]                   data_select;
  logic                         send;
  logic [1:0]                   owner;
  logic                         owner_valid;
  logic                         in_map;
  logic [CREDIT_WIDTH-1:0]      credits;
  logic [BUFFER_WIDTH-1:0]      selected;
  logic                         chain_clk;

  // RESET TO THE PARTITIONS
  always_ff @(posedge clk) begin
    part_rst_n <= part_reset_n;
  end

  // BROADCAST STAGE (EDGE 2)
  rdu_clock_gate u_bc_gate (
    .clk         (clk),
    .enable      (bc_valid_in != '0),
    .test_enable (scan_en),
    .gated_clk   (bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    bc_data <= bc_data_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      bc_valid <= '0;
    else
      bc_valid <= bc_valid_in;
  end

  // RECEIVE BUFFERS
  // Two entries each, because the ready to the partition is registered: the
  // second entry takes the beat that is already on its way when ready falls.
  for (genvar k = 0; k < 4; k++) begin : source
    assign push[k] = part_egr_valid[k] && part_egr_ready[k];
    assign beat[k] = {part_egr_data[k], part_egr_first[k], part_egr_last[k],
                      part_egr_tag[k], part_egr_channel[k], part_egr_die[k]};
    assign pop[k] = send && select == 2'(k);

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

    assign head_first[k] = head_word[k][22];
    assign head_last[k] = head_word[k][21];
    assign candidate[k] = head_valid[k] && head_first[k] && !(owner_valid && owner == 2'(k));
  end

  // MAP ARBITER
  rdu_map_arbiter #(.POSITIONS(4)) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .candidate   (candidate),
    .head_valid  (head_valid),
    .head_first  (head_first),
    .head_last   (head_last),
    .room        (credits != '0),
    .select      (select),
    .data_select (data_select),
    .pop         (send),
    .owner       (owner),
    .owner_valid (owner_valid),
    .in_map      (in_map)
  );

  // CHAIN STAGE
  // Credits count the free entries of the chain FIFO at the south end. A part
  // counts as waiting toward the south while its buffer holds a beat or its map
  // is being forwarded.
  assign selected = head_word[data_select];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_WIDTH'(CHAIN_DEPTH);
      chain_valid <= 1'b0;
      upstream_request <= '0;
    end else begin
      credits <= credits - CREDIT_WIDTH'(send) + CREDIT_WIDTH'(chain_credit);
      chain_valid <= send;
      for (int k = 0; k < 4; k++)
        upstream_request[k] <= head_valid[k] || (in_map && owner == 2'(k));
    end
  end

  rdu_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain_word <= {selected[150:5], PART_OF_SOURCE[data_select], selected[4:0]};
  end

  // REJECTS OF ROWS 0 AND 1
  always_ff @(posedge clk) begin
    if (!rst_n)
      rej_valid_out <= '0;
    else
      rej_valid_out <= rej_valid_in;
  end

  always_ff @(posedge clk) begin
    rej_data_out <= rej_data_in;
  end

  // INITIALIZATION DONE
  always_ff @(posedge clk) begin
    if (!rst_n)
      init_done <= 1'b0;
    else
      init_done <= &init_done_in;
  end

endmodule
