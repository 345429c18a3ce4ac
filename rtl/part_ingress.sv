// Report lookup by die and tag, slot allocation, rejects and the partition registers.
module part_ingress #(
  parameter  int CONTEXTS = 128,
  localparam int SLOTS    = CONTEXTS / 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // broadcast and reject ports
  input  logic                     bc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]             bc_data,         // of the reserved fields only bit 57 is read
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     rej_valid,
  output logic [27:0]              rej_data,
  input  logic                     init_done,

  // slot states
  input  logic [CONTEXTS-1:0][1:0] slot_state,
  output logic [31:0]              update_die,      // one-hot
  output logic [SLOTS-1:0]         update_slot,     // one-hot
  output logic                     update_ready,
  output logic                     update_soft,
  output logic                     update_free,

  // registers used elsewhere
  output logic [3:0]               aging_shift,

  // shift history
  output logic                     history_read,
  output logic                     history_write,
  output logic [4:0]               history_die,
  output logic [2:0]               history_zone,
  output logic [5:0]               history_step,
  input  logic                     history_valid,
  input  logic [5:0]               history_entry,

  // context store write
  output logic                     context_write,
  output logic [4:0]               context_die,
  output logic [1:0]               context_index,
  output logic [15:0]              context_tag,
  output logic [13:0]              context_block,
  output logic [11:0]              context_page,
  output logic [5:0]               context_step,
  output logic [2:0]               context_senses,
  output logic [2:0]               context_delta,
  output logic [3:0]               context_count,
  output logic                     context_soft
);

  localparam logic [1:0] KIND_FAILURE = 2'b00;
  localparam logic [1:0] KIND_PASS    = 2'b01;
  localparam logic [1:0] KIND_CONFIG  = 2'b10;

  localparam logic [1:0] FREE = 2'b00;
  localparam logic [1:0] WAIT = 2'b10;

  localparam logic [1:0] REASON_NO_CONTEXT = 2'b00;
  localparam logic [1:0] REASON_UNEXPECTED = 2'b01;
  localparam logic [1:0] REASON_DISABLED   = 2'b10;

  // BROADCAST REGISTER
  logic        packet_valid;
  logic        packet_clk;
  logic [1:0]  kind;
  logic [15:0] tag;
  logic [3:0]  channel;
  logic [3:0]  channel_die;
  logic [13:0] block;
  logic [11:0] page;
  logic [11:0] weight;
  logic [5:0]  report_step;
  logic        channel_disabled;               // the spine's flag: CHANNEL_ENABLE is clear for the channel
  logic [7:0]  address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] write_data;                     // bit 19 is reserved
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    if (!rst_n)
      packet_valid <= 1'b0;
    else
      packet_valid <= bc_valid;
  end

  rdu_clock_gate u_packet_gate (
    .clk         (clk),
    .enable      (bc_valid),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always_ff @(posedge packet_clk) begin
    kind        <= bc_data[127:126];
    tag         <= bc_data[125:110];
    channel     <= bc_data[109:106];
    channel_die <= bc_data[105:102];
    block       <= bc_data[101:88];
    page        <= bc_data[87:76];
    weight      <= bc_data[75:64];
    report_step <= bc_data[63:58];
    channel_disabled <= bc_data[57];
    write_data  <= bc_data[22:0];
  end

  assign address = tag[9:2];                   // bits 119:112 of the packet

  // PARTITION REGISTERS
  logic [5:0]  default_step;
  logic [5:0]  last_step;
  logic [3:0]  max_hard;
  logic [11:0] soft_weight;
  logic [2:0]  senses;
  logic [2:0]  delta;
  logic        config_write;

  // The spine sends nothing before init_done. A packet that arrives earlier is dropped, because the
  // sweep owns the shift-history port.
  logic        accepted;

  assign accepted     = packet_valid && init_done;
  assign config_write = accepted && (kind == KIND_CONFIG) && !address[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      default_step <= 6'd0;
      last_step    <= 6'd63;
      max_hard     <= 4'd8;
      soft_weight  <= 12'hfff;
      senses       <= 3'd3;
      delta        <= 3'd2;
      aging_shift  <= 4'd4;
    end else if (config_write) begin
      case (address[6:0])
        7'h00: begin
          default_step <= write_data[5:0];
          last_step    <= write_data[13:8];
        end
        7'h01: begin
          max_hard    <= write_data[3:0];
          soft_weight <= write_data[15:4];
          senses      <= write_data[18:16];
          delta       <= write_data[22:20];
        end
        7'h02: aging_shift <= write_data[3:0];
        default: ;
      endcase
    end
  end

  // LOOKUP
  // The die of the odd channel is partition die 16 + d.
  logic [4:0]                die;
  logic [SLOTS-1:0][1:0]     die_states;
  logic [SLOTS-1:0][15:0]    die_tags;
  logic [SLOTS-1:0][3:0]     die_counts;
  logic [SLOTS-1:0]          match;
  logic [SLOTS-1:0]          free;
  logic [SLOTS-1:0]          first_free;
  logic                      matched;
  logic                      matched_waiting;
  logic [3:0]                matched_count;
  logic [31:0][SLOTS-1:0][15:0] tags;
  logic [31:0][SLOTS-1:0][3:0]  counts;

  assign die        = {channel[0], channel_die};
  assign die_states = slot_state[die*SLOTS +: SLOTS];
  assign die_tags   = tags[die];
  assign die_counts = counts[die];

  always_comb begin
    matched_waiting = 1'b0;
    matched_count   = 4'd0;
    for (int k = 0; k < SLOTS; k++) begin
      free[k]  = (die_states[k] == FREE);
      match[k] = !free[k] && (die_tags[k] == tag);
      if (match[k]) begin
        matched_waiting = matched_waiting | (die_states[k] == WAIT);
        matched_count   = matched_count | die_counts[k];
      end
    end
    matched    = |match;
    first_free = free & (~free + 1'b1);
  end

  // OUTCOME
  logic is_failure;
  logic is_pass;
  logic allocate;
  logic retry;
  logic release_context;
  logic reject_no_context;
  logic reject_unexpected;
  logic reject_disabled;
  logic opens;
  logic heavy;
  logic table_done;
  logic [3:0] count_next;
  (* keep *) logic soft_by_count;
  logic goes_soft;
  logic [1:0] update_index;

  assign is_failure        = accepted && (kind == KIND_FAILURE);
  assign is_pass           = accepted && (kind == KIND_PASS);
  // A report of a disabled channel that matches an open context of its die is handled as usual. Any other
  // report of a disabled channel is returned with reason 10 and leaves no other effect.
  assign opens             = !matched && !channel_disabled;
  assign allocate          = is_failure && opens && (|free);
  assign retry             = is_failure && matched_waiting;
  assign release_context   = is_pass && matched_waiting;
  assign reject_no_context = is_failure && opens && !(|free);
  assign reject_unexpected = (is_failure || is_pass) && matched && !matched_waiting;
  assign reject_disabled   = (is_failure || is_pass) && !matched && channel_disabled;

  assign heavy      = (weight >= soft_weight);
  assign table_done = (report_step >= last_step);
  assign count_next = !retry ? 4'd0 : (matched_count == 4'd15) ? 4'd15 : matched_count + 4'd1;
  // Release 1.1 sends a retry at the end of the table to soft sensing. It was made as an ECO on the
  // routed partition, so the rule of release 1.0 stays a net of its own, and the retry is read from the
  // count, which is non-zero exactly on a retry.
  assign soft_by_count = heavy || (retry && count_next >= max_hard);
  assign goes_soft     = soft_by_count || (table_done && count_next != 4'd0);

  for (genvar d = 0; d < 32; d++) begin : g_die_decode
    assign update_die[d] = (die == 5'(d));
  end

  assign update_slot  = allocate ? first_free : match;

  always_comb begin
    update_index = 2'd0;
    for (int k = 0; k < SLOTS; k++)
      if (update_slot[k])
        update_index = update_index | 2'(k);
  end

  assign update_ready = allocate || retry;
  assign update_soft  = goes_soft;
  assign update_free  = release_context;

  // SLOT TAGS AND RETRY COUNTS
  for (genvar d = 0; d < 32; d++) begin : g_tag_die
    for (genvar k = 0; k < SLOTS; k++) begin : g_tag_slot
      logic        slot_clk;
      logic [15:0] slot_tag;
      logic [3:0]  slot_count;

      rdu_clock_gate u_gate (
        .clk         (clk),
        .enable      (update_ready && update_die[d] && update_slot[k]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_tag   <= tag;
        slot_count <= count_next;
      end

      assign tags[d][k]   = slot_tag;
      assign counts[d][k] = slot_count;
    end
  end

  // SHIFT HISTORY ACCESS
  // Every failure reads its entry, and the first step is taken from it only for a new context.
  assign history_read  = is_failure;
  assign history_write = is_pass && (opens || matched_waiting);
  assign history_die   = die;
  assign history_zone  = block[13:11];
  assign history_step  = report_step;

  // REJECTS
  always_ff @(posedge clk) begin
    if (!rst_n)
      rej_valid <= 1'b0;
    else
      rej_valid <= reject_no_context || reject_unexpected || reject_disabled;
  end

  always_ff @(posedge clk)
    rej_data <= {reject_disabled ? REASON_DISABLED : reject_no_context ? REASON_NO_CONTEXT : REASON_UNEXPECTED,
                 kind, tag, channel, channel_die};

  // CONTEXT WORD STAGE
  logic       word_valid;
  logic       word_new;
  logic [4:0] word_die;
  logic [1:0] word_index;
  logic [5:0] word_default_step;
  logic [5:0] word_retry_step;

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= update_ready;
  end

  always_ff @(posedge clk) begin
    word_new          <= allocate;
    word_die          <= die;
    word_index        <= update_index;
    word_default_step <= default_step;
    word_retry_step   <= table_done ? last_step : report_step + 6'd1;
    context_tag       <= tag;
    context_block     <= block;
    context_page      <= page;
    context_senses    <= (senses < 3'd3) ? 3'd3 : senses;
    context_delta     <= delta;
    context_count     <= count_next;
    context_soft      <= goes_soft;
  end

  assign context_write = word_valid;
  assign context_die   = word_die;
  assign context_index = word_index;
  assign context_step  = !word_new ? word_retry_step : history_valid ? history_entry : word_default_step;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(packet_valid && !init_done)) else $error("part_ingress: packet before init_done");
      assert ($onehot0(match)) else $error("part_ingress: two live contexts with one tag");
    end
  end
`endif

endmodule
