// Heads, aging, the one-cycle pick and reserve over the 32 dies, and die release.
module scheduler #(
  parameter  int CONTEXTS = 128,
  localparam int SLOTS    = CONTEXTS / 32
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // channel die status ports
  input  logic [1:0][15:0]          die_ready,

  // report handling
  input  logic [31:0]               update_die,       // one-hot
  input  logic [SLOTS-1:0]          update_slot,      // one-hot
  input  logic                      update_ready,
  input  logic                      update_soft,
  input  logic                      update_free,
  output logic [CONTEXTS-1:0][1:0]  slot_state,
  input  logic [3:0]                aging_shift,

  // command queues
  input  logic [1:0]                credit_one,
  input  logic [1:0]                credit_two,
  input  logic [1:0]                continuation_pending,
  input  logic [1:0]                hard_accept,
  input  logic [1:0][3:0]           hard_accept_die,

  // merges and egress
  input  logic [1:0]                idle_seen,
  input  logic [1:0]                sequence_done,
  input  logic [1:0][3:0]           sequence_done_die,
  input  logic                      map_free,
  input  logic                      map_free_channel,
  input  logic                      map_free_buffer,

  // pick register
  output logic                      pick_valid,
  output logic                      pick_channel,
  output logic [3:0]                pick_die,
  output logic                      pick_soft,
  output logic                      pick_buffer,
  output logic [1:0]                pick_index
);

  // DIE STATUS REGISTER
  logic [31:0] die_ready_q;

  always_ff @(posedge clk)
    die_ready_q <= die_ready;

  // AGING TICK
  // One tick every 2^(AGING_SHIFT+4) cycles raises every ready context by one class.
  logic [18:0] aging_count;
  logic [18:0] aging_mask;
  logic        tick;

  assign aging_mask = 19'((20'd1 << (aging_shift + 5'd4)) - 20'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aging_count <= 19'd0;
      tick        <= 1'b0;
    end else begin
      aging_count <= aging_count + 19'd1;
      tick        <= ((aging_count & aging_mask) == aging_mask);
    end
  end

  // PICK REGISTER
  logic                   pick_q;
  logic [31:0]            grant_q;
  logic [31:0][SLOTS-1:0] slot_q;
  logic [1:0]             pick_on_q;          // channel of the pick
  logic [1:0]             soft_on_q;          // channel of a soft pick

  // CHANNEL TERMS
  // The pick register is one cycle ahead of the credit counter and the continuation flag, so the pick of
  // the previous cycle is counted here. A soft pick stops its channel until the continuation flag is set.
  // Hard picks also wait for chN_sense_idle after reset, so that no hard command reaches a die whose soft
  // senses from before the reset are still queued in the sequencer.
  logic [1:0][1:0] busy;                      // map buffers taken
  logic [1:0]      buffer_ok;
  logic [1:0]      credit_ok;
  logic [1:0]      channel_ok;

  for (genvar c = 0; c < 2; c++) begin : g_channel_terms
    assign buffer_ok[c]  = !(&busy[c]);
    assign credit_ok[c]  = credit_two[c] || (credit_one[c] && !pick_on_q[c]);
    assign channel_ok[c] = credit_ok[c] && !continuation_pending[c] && !soft_on_q[c] && idle_seen[c];
  end

  // DIES
  logic [31:0]            reserved;
  logic [31:0]            accepted;
  logic [31:0]            hard_release;
  logic [31:0]            soft_release;
  logic [31:0]            grant;
  logic [31:0]            choose_hard;
  logic [31:0]            choose_soft;
  logic [3:0][31:0]       request;
  logic [31:0]            hard_valid;
  logic [31:0]            soft_valid;
  logic [31:0][SLOTS-1:0] hard_slot;
  logic [31:0][SLOTS-1:0] soft_slot;
  logic [31:0][3:0]       hard_class;
  logic [31:0][3:0]       soft_class;
  logic [31:0]            hard_first;
  logic [1:0][15:0]       hold;               // die given the next free buffer, one-hot
  logic [1:0]             hold_valid;
  logic [1:0]             hold_masks;         // the hold keeps the other dies' soft heads off

  for (genvar d = 0; d < 32; d++) begin : g_die
    localparam int CHANNEL = d / 16;

    logic base;
    logic hard_ok;
    logic soft_ok;
    logic accept_event;

    die_slots #(
      .SLOTS (SLOTS)
    ) u_slots (
      .clk           (clk),
      .rst_n         (rst_n),
      .ready_set     ((update_ready && update_die[d]) ? update_slot : '0),
      .ready_soft    (update_soft),
      .free_set      ((update_free && update_die[d]) ? update_slot : '0),
      .grant         (grant[d]),
      .grant_soft    (choose_soft[d]),
      .sequence_done (soft_release[d]),
      .tick          (tick),
      .state         (slot_state[d*SLOTS +: SLOTS]),
      .hard_valid    (hard_valid[d]),
      .hard_slot     (hard_slot[d]),
      .hard_class    (hard_class[d]),
      .soft_valid    (soft_valid[d]),
      .soft_slot     (soft_slot[d]),
      .soft_class    (soft_class[d]),
      .hard_first    (hard_first[d])
    );

    // ELIGIBILITY
    assign base        = !reserved[d] && die_ready_q[d] && channel_ok[CHANNEL];
    assign hard_ok     = base && hard_valid[d] && !hold[CHANNEL][d % 16];
    assign soft_ok     = base && soft_valid[d] && buffer_ok[CHANNEL] && !(hold_masks[CHANNEL] && !hold[CHANNEL][d % 16]);
    assign choose_hard[d] = hard_ok && (!soft_ok || hard_first[d]);
    assign choose_soft[d] = soft_ok && !choose_hard[d];

    for (genvar q = 0; q < 4; q++) begin : g_class
      assign request[q][d] = (choose_hard[d] && hard_class[d][q]) || (choose_soft[d] && soft_class[d][q]);
    end

    // RESERVATION
    // A hard retry holds its die until die_ready is seen low after the command was accepted.
    assign accept_event     = hard_accept[CHANNEL] && (hard_accept_die[CHANNEL] == 4'(d % 16));
    assign hard_release[d]  = accepted[d] && !die_ready_q[d];
    assign soft_release[d]  = sequence_done[CHANNEL] && (sequence_done_die[CHANNEL] == 4'(d % 16));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reserved[d] <= 1'b0;
        accepted[d] <= 1'b0;
      end else begin
        if (grant[d])
          reserved[d] <= 1'b1;
        else if (hard_release[d] || soft_release[d])
          reserved[d] <= 1'b0;

        if (hard_release[d])
          accepted[d] <= 1'b0;
        else if (accept_event)
          accepted[d] <= 1'b1;
      end
    end
  end

  // PICK
  // Highest aging class first, then round robin from the die after the last pick.
  logic [31:0]      after_last;
  logic [3:0][31:0] masked;
  logic [3:0]       any;
  logic [3:0]       any_masked;
  logic [31:0]      candidates;
  logic             pick;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      masked[q]     = request[q] & after_last;
      any[q]        = |request[q];
      any_masked[q] = |masked[q];
    end

    candidates = 32'd0;
    for (int q = 0; q < 4; q++) begin
      if (any_masked[q])
        candidates = masked[q];
      else if (any[q])
        candidates = request[q];
    end
  end

  assign pick  = |candidates;
  assign grant = candidates & (~candidates + 32'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_q     <= 1'b0;
      pick_on_q  <= 2'b00;
      soft_on_q  <= 2'b00;
      after_last <= 32'd0;
    end else begin
      pick_q       <= pick;
      pick_on_q[0] <= |grant[15:0];
      pick_on_q[1] <= |grant[31:16];
      soft_on_q[0] <= |(grant[15:0] & choose_soft[15:0]);
      soft_on_q[1] <= |(grant[31:16] & choose_soft[31:16]);
      if (pick)
        after_last <= ~(grant | (grant - 32'd1));
    end
  end

  always_ff @(posedge clk) begin
    grant_q <= grant;
    for (int d = 0; d < 32; d++)
      slot_q[d] <= choose_hard[d] ? hard_slot[d] : soft_slot[d];
  end

  // PICK OUTPUTS
  logic [4:0]       pick_die_index;
  logic [SLOTS-1:0] pick_slot;

  always_comb begin
    pick_die_index = 5'd0;
    pick_slot      = '0;
    for (int d = 0; d < 32; d++) begin
      if (grant_q[d]) begin
        pick_die_index = pick_die_index | 5'(d);
        pick_slot      = pick_slot | slot_q[d];
      end
    end

    pick_index = 2'd0;
    for (int k = 0; k < SLOTS; k++)
      if (pick_slot[k])
        pick_index = pick_index | 2'(k);
  end

  assign pick_valid   = pick_q;
  assign pick_channel = pick_die_index[4];
  assign pick_die     = pick_die_index[3:0];
  assign pick_soft    = |soft_on_q;
  assign pick_buffer  = busy[pick_channel][0];

  // MAP BUFFERS
  for (genvar c = 0; c < 2; c++) begin : g_buffers
    for (genvar b = 0; b < 2; b++) begin : g_buffer
      always_ff @(posedge clk) begin
        if (!rst_n)
          busy[c][b] <= 1'b0;
        else if (pick_q && pick_soft && pick_channel == 1'(c) && pick_buffer == 1'(b))
          busy[c][b] <= 1'b1;
        else if (map_free && map_free_channel == 1'(c) && map_free_buffer == 1'(b))
          busy[c][b] <= 1'b0;
      end
    end
  end

  // AGED SOFT HOLD
  // A class 3 soft head that finds no free buffer keeps the next free one of its channel. Until that
  // head is picked its die takes no hard pick, and the other dies of the channel take no soft pick while
  // the held die can take the buffer: its registered die_ready is high, or the block holds the die with a
  // command of its own. While the die is busy with other work (die_ready low and no reservation), the other
  // dies' soft heads may take free buffers, and the hold stays for the next one.
  for (genvar c = 0; c < 2; c++) begin : g_hold
    logic [15:0] aged;
    logic [15:0] aged_after;
    logic [15:0] aged_first;
    logic [15:0] hold_next;
    logic        hold_clear;

    for (genvar i = 0; i < 16; i++) begin : g_aged
      assign aged[i] = soft_valid[16*c + i] && soft_class[16*c + i][3];
    end

    assign aged_after = aged & after_last[16*c +: 16];
    assign aged_first = (|aged_after) ? aged_after : aged;
    assign hold_next  = aged_first & (~aged_first + 16'd1);
    assign hold_clear = pick_q && pick_soft && pick_channel == 1'(c) && (|(hold[c] & grant_q[16*c +: 16]));
    assign hold_masks[c] = hold_valid[c] && (|(hold[c] & (die_ready_q[16*c +: 16] | reserved[16*c +: 16])));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid[c] <= 1'b0;
        hold[c]       <= 16'd0;
      end else if (hold_clear) begin
        hold_valid[c] <= 1'b0;
        hold[c]       <= 16'd0;
      end else if (!hold_valid[c] && !buffer_ok[c] && (|aged)) begin
        hold_valid[c] <= 1'b1;
        hold[c]       <= hold_next;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(grant)) else $error("scheduler: grant not one-hot");
      assert (!(|(grant & reserved))) else $error("scheduler: pick of a reserved die");
      for (int c = 0; c < 2; c++)
        assert (!(pick_q && pick_soft && pick_channel == 1'(c) && !buffer_ok[c]))
          else $error("scheduler: soft pick with no free map buffer");
    end
  end
`endif

endmodule
