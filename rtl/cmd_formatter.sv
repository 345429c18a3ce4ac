// Sense commands of both channels: queues with credits, soft continuations and the sense order.
module cmd_formatter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // pick register of the scheduler
  input  logic             pick_valid,
  input  logic             pick_channel,
  input  logic [3:0]       pick_die,       // die within the channel
  input  logic             pick_soft,
  input  logic             pick_buffer,

  // context word of the pick, one cycle later
  input  logic [15:0]      context_tag,
  input  logic [13:0]      context_block,
  input  logic [11:0]      context_page,
  input  logic [5:0]       context_step,
  input  logic [2:0]       context_senses,
  input  logic [2:0]       context_delta,

  // channel command ports
  output logic [1:0]       cmd_valid,
  input  logic [1:0]       cmd_ready,
  output logic [1:0][63:0] cmd_data,

  // queue state for the pick
  output logic [1:0]       credit_one,      // at least one credit after the last edge
  output logic [1:0]       credit_two,      // at least two
  output logic [1:0]       continuation_pending,

  // hard command taken by the sequencer
  output logic [1:0]       hard_accept,
  output logic [1:0][3:0]  hard_accept_die,

  // owner of a map buffer, at the first command of its sequence
  output logic             map_start,
  output logic             map_start_channel,
  output logic             map_start_buffer,
  output logic [15:0]      map_start_tag,
  output logic [3:0]       map_start_die,

  // sense order of each channel
  output logic [1:0]       order_valid,
  output logic [1:0]       order_buffer,
  output logic [1:0][3:0]  order_die,
  output logic [1:0]       order_first,
  output logic [1:0]       order_last,
  input  logic [1:0]       order_pop
);

  localparam logic [1:0] KIND_HARD = 2'b00;
  localparam logic [1:0] KIND_SOFT = 2'b01;

  // FIRST COMMAND STAGE
  logic       first_valid;
  logic       first_channel;
  logic [3:0] first_die;
  logic       first_soft;
  logic       first_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n)
      first_valid <= 1'b0;
    else
      first_valid <= pick_valid;
  end

  always_ff @(posedge clk) begin
    first_channel <= pick_channel;
    first_die     <= pick_die;
    first_soft    <= pick_soft;
    first_buffer  <= pick_buffer;
  end

  // Senses below three are taken as three.
  logic [2:0] first_senses;
  logic [1:0] half_senses;
  logic [4:0] half_span;
  logic [5:0] first_offset;
  logic [5:0] second_offset;
  logic [63:0] first_word;

  assign first_senses  = (context_senses < 3'd3) ? 3'd3 : context_senses;
  assign half_senses   = first_senses[2:1];
  assign half_span     = 5'(half_senses * context_delta);
  assign first_offset  = -{1'b0, half_span};
  assign second_offset = first_offset + {3'd0, context_delta};

  assign first_word = first_soft
    ? {KIND_SOFT, context_tag, first_die, context_block, context_page, context_step, first_offset, 3'd0, 1'b0}
    : {KIND_HARD, context_tag, first_die, context_block, context_page, context_step, 6'd0, 3'd0, 1'b0};

  assign map_start         = first_valid && first_soft;
  assign map_start_channel = first_channel;
  assign map_start_buffer  = first_buffer;
  assign map_start_tag     = context_tag;
  assign map_start_die     = first_die;

  // PER CHANNEL
  for (genvar c = 0; c < 2; c++) begin : g_channel

    // CONTINUATION
    logic        continuation_load;
    logic        continuation_active;
    logic        continuation_issue;
    logic        continuation_last;
    logic [2:0]  continuation_index;
    logic [2:0]  continuation_final;
    logic [5:0]  continuation_offset;
    logic [2:0]  continuation_delta;
    logic        continuation_buffer;
    logic [51:0] continuation_fields;    // tag, die, block, page, step
    logic [63:0] continuation_word;
    logic        template_clk;

    assign continuation_load  = first_valid && first_soft && (first_channel == 1'(c));
    assign continuation_issue = continuation_active && credit_one[c];
    assign continuation_last  = (continuation_index == continuation_final);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        continuation_active     <= 1'b0;
        continuation_pending[c] <= 1'b0;
      end else begin
        if (continuation_load)
          continuation_active <= 1'b1;
        else if (continuation_issue && continuation_last)
          continuation_active <= 1'b0;

        if (pick_valid && pick_soft && (pick_channel == 1'(c)))
          continuation_pending[c] <= 1'b1;
        else if (continuation_issue && continuation_last)
          continuation_pending[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (continuation_load) begin
        continuation_index  <= 3'd1;
        continuation_offset <= second_offset;
      end else if (continuation_issue) begin
        continuation_index  <= continuation_index + 3'd1;
        continuation_offset <= continuation_offset + {3'd0, continuation_delta};
      end
    end

    rdu_clock_gate u_template_gate (
      .clk         (clk),
      .enable      (continuation_load),
      .test_enable (scan_en),
      .gated_clk   (template_clk)
    );

    always_ff @(posedge template_clk) begin
      continuation_final  <= first_senses - 3'd1;
      continuation_delta  <= context_delta;
      continuation_buffer <= first_buffer;
      continuation_fields <= {context_tag, first_die, context_block, context_page, context_step};
    end

    assign continuation_word = {KIND_SOFT, continuation_fields, continuation_offset, continuation_index, continuation_last};

    // QUEUE INPUT
    // A continuation is never loaded while another one runs on the channel, and a pick is never made
    // for a channel with a continuation pending, so the two pushes cannot meet.
    logic        push;
    logic [64:0] push_entry;            // buffer, command

    assign push       = (first_valid && (first_channel == 1'(c))) || continuation_issue;
    assign push_entry = continuation_issue ? {continuation_buffer, continuation_word} : {first_buffer, first_word};

    // QUEUE
    // The output register is the fourth entry. The sequencer's ready only enables loads, so it reaches
    // the clock gate and the pointers and no data mux.
    logic        accept;
    logic        output_free;
    logic        backlog_valid;
    logic [64:0] backlog_head;
    logic        backlog_push;
    logic        backlog_pop;
    logic        output_load;
    logic        output_clk;
    logic        output_buffer;
    logic [63:0] output_command;
    logic        backlog_full;

    assign accept        = cmd_valid[c] && cmd_ready[c];
    assign output_free   = !cmd_valid[c] || cmd_ready[c];
    assign output_load   = output_free && (backlog_valid || push);
    assign backlog_pop   = output_free && backlog_valid;
    assign backlog_push  = push && (backlog_valid || !output_free);

    register_fifo #(
      .WIDTH (65),
      .DEPTH (3),
      .GATED (1'b1)
    ) u_backlog (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (backlog_push),
      .push_data (push_entry),
      .pop       (backlog_pop),
      .not_empty (backlog_valid),
      .full      (backlog_full),
      .head      (backlog_head)
    );

    always_ff @(posedge clk) begin
      if (!rst_n)
        cmd_valid[c] <= 1'b0;
      else if (output_free)
        cmd_valid[c] <= backlog_valid || push;
    end

    rdu_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (output_load),
      .test_enable (scan_en),
      .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk)
      {output_buffer, output_command} <= backlog_valid ? backlog_head : push_entry;

    assign cmd_data[c] = output_command;

    // CREDITS
    logic       take;
    logic [2:0] credits;
    logic [2:0] credits_next;

    assign take         = (pick_valid && (pick_channel == 1'(c))) || continuation_issue;
    assign credits_next = credits + 3'(accept) - 3'(take);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits       <= 3'd4;
        credit_one[c] <= 1'b1;
        credit_two[c] <= 1'b1;
      end else begin
        credits       <= credits_next;
        credit_one[c] <= (credits_next >= 3'd1);
        credit_two[c] <= (credits_next >= 3'd2);
      end
    end

    // ACCEPTED COMMANDS
    logic accepted_soft;

    assign accepted_soft = accept && (cmd_data[c][63:62] == KIND_SOFT);

    always_ff @(posedge clk) begin
      if (!rst_n)
        hard_accept[c] <= 1'b0;
      else
        hard_accept[c] <= accept && (cmd_data[c][63:62] == KIND_HARD);
    end

    always_ff @(posedge clk)
      hard_accept_die[c] <= cmd_data[c][45:42];

    // SENSE ORDER
    // Two sequences at most hold a buffer on a channel, of at most seven senses each.
    logic [6:0] order_head;
    logic       order_full;

    register_fifo #(
      .WIDTH (7),
      .DEPTH (16),
      .GATED (1'b0)
    ) u_order (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (accepted_soft),
      .push_data ({output_buffer, cmd_data[c][45:42], cmd_data[c][3:1] == 3'd0, cmd_data[c][0]}),
      .pop       (order_pop[c]),
      .not_empty (order_valid[c]),
      .full      (order_full),
      .head      (order_head)
    );

    assign order_buffer[c] = order_head[6];
    assign order_die[c]    = order_head[5:2];
    assign order_first[c]  = order_head[1];
    assign order_last[c]   = order_head[0];

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(first_valid && (first_channel == 1'(c)) && continuation_issue))
          else $error("cmd_formatter: pick and continuation pushed together");
        assert (!(continuation_load && continuation_active))
          else $error("cmd_formatter: continuation loaded while active");
        assert (!(take && credits == 3'd0 && !accept))
          else $error("cmd_formatter: credit taken with none left");
        assert (!(backlog_push && backlog_full))
          else $error("cmd_formatter: command queue overflow");
        assert (!(accepted_soft && order_full && !order_pop[c]))
          else $error("cmd_formatter: sense order overflow");
      end
    end
`endif

  end

endmodule
