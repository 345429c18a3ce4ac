// Hardened partition of Twill-RDU, serving one even and one odd channel.
module rdu_part #(
  parameter int CONTEXTS = 128
) (
  input  logic         clk,
  input  logic         rst_n,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,            // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // spine side
  input  logic         bc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] bc_data,            // of the reserved fields only bit 57 is read
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         rej_valid,
  output logic [27:0]  rej_data,
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [127:0] egr_data,
  output logic         egr_first,
  output logic         egr_last,
  output logic [15:0]  egr_tag,
  output logic [3:0]   egr_die,
  output logic         egr_channel,
  output logic         init_done,

  // even channel
  output logic         ch0_cmd_valid,
  input  logic         ch0_cmd_ready,
  output logic [63:0]  ch0_cmd_data,
  input  logic         ch0_sense_valid,
  input  logic [31:0]  ch0_sense_data,
  input  logic [15:0]  ch0_die_ready,
  input  logic         ch0_sense_idle,

  // odd channel
  output logic         ch1_cmd_valid,
  input  logic         ch1_cmd_ready,
  output logic [63:0]  ch1_cmd_data,
  input  logic         ch1_sense_valid,
  input  logic [31:0]  ch1_sense_data,
  input  logic [15:0]  ch1_die_ready,
  input  logic         ch1_sense_idle
);

  localparam int SLOTS = CONTEXTS / 32;

  if (CONTEXTS < 64 || CONTEXTS > 128 || CONTEXTS % 32 != 0) begin : g_contexts_check
    $error("rdu_part: CONTEXTS must be 64, 96 or 128");
  end

  assign scan_out = 16'd0;

  // REPORTS AND CONTEXTS
  logic [CONTEXTS-1:0][1:0] slot_state;
  logic [31:0]              update_die;
  logic [SLOTS-1:0]         update_slot;
  logic                     update_ready;
  logic                     update_soft;
  logic                     update_free;
  logic [3:0]               aging_shift;
  logic                     history_read;
  logic                     history_write;
  logic [4:0]               history_die;
  logic [2:0]               history_zone;
  logic [5:0]               history_step;
  logic                     history_valid;
  logic [5:0]               history_entry;
  logic                     context_write;
  logic [4:0]               context_die;
  logic [1:0]               context_index;
  logic [15:0]              context_tag;
  logic [13:0]              context_block;
  logic [11:0]              context_page;
  logic [5:0]               context_step;
  logic [2:0]               context_senses;
  logic [2:0]               context_delta;
  logic [3:0]               context_count;
  logic                     context_soft;

  part_ingress #(
    .CONTEXTS (CONTEXTS)
  ) u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .bc_valid       (bc_valid),
    .bc_data        (bc_data),
    .rej_valid      (rej_valid),
    .rej_data       (rej_data),
    .init_done      (init_done),
    .slot_state     (slot_state),
    .update_die     (update_die),
    .update_slot    (update_slot),
    .update_ready   (update_ready),
    .update_soft    (update_soft),
    .update_free    (update_free),
    .aging_shift    (aging_shift),
    .history_read   (history_read),
    .history_write  (history_write),
    .history_die    (history_die),
    .history_zone   (history_zone),
    .history_step   (history_step),
    .history_valid  (history_valid),
    .history_entry  (history_entry),
    .context_write  (context_write),
    .context_die    (context_die),
    .context_index  (context_index),
    .context_tag    (context_tag),
    .context_block  (context_block),
    .context_page   (context_page),
    .context_step   (context_step),
    .context_senses (context_senses),
    .context_delta  (context_delta),
    .context_count  (context_count),
    .context_soft   (context_soft)
  );

  shift_history u_shift_history (
    .clk         (clk),
    .rst_n       (rst_n),
    .read        (history_read),
    .write       (history_write),
    .die         (history_die),
    .zone        (history_zone),
    .write_step  (history_step),
    .entry_valid (history_valid),
    .entry_step  (history_entry),
    .init_done   (init_done)
  );

  // PICK
  logic             pick_valid;
  logic             pick_channel;
  logic [3:0]       pick_die;
  logic             pick_soft;
  logic             pick_buffer;
  logic [1:0]       pick_index;
  logic [1:0]       credit_one;
  logic [1:0]       credit_two;
  logic [1:0]       continuation_pending;
  logic [1:0]       hard_accept;
  logic [1:0][3:0]  hard_accept_die;
  logic [1:0]       idle_seen;
  logic [1:0]       sequence_done;
  logic [1:0][3:0]  sequence_done_die;
  logic [1:0]       sequence_done_buffer;
  logic             map_free;
  logic             map_free_channel;
  logic             map_free_buffer;

  scheduler #(
    .CONTEXTS (CONTEXTS)
  ) u_scheduler (
    .clk                  (clk),
    .rst_n                (rst_n),
    .die_ready            ({ch1_die_ready, ch0_die_ready}),
    .update_die           (update_die),
    .update_slot          (update_slot),
    .update_ready         (update_ready),
    .update_soft          (update_soft),
    .update_free          (update_free),
    .slot_state           (slot_state),
    .aging_shift          (aging_shift),
    .credit_one           (credit_one),
    .credit_two           (credit_two),
    .continuation_pending (continuation_pending),
    .hard_accept          (hard_accept),
    .hard_accept_die      (hard_accept_die),
    .idle_seen            (idle_seen),
    .sequence_done        (sequence_done),
    .sequence_done_die    (sequence_done_die),
    .map_free             (map_free),
    .map_free_channel     (map_free_channel),
    .map_free_buffer      (map_free_buffer),
    .pick_valid           (pick_valid),
    .pick_channel         (pick_channel),
    .pick_die             (pick_die),
    .pick_soft            (pick_soft),
    .pick_buffer          (pick_buffer),
    .pick_index           (pick_index)
  );

  // CONTEXT STORE
  logic [15:0] read_tag;
  logic [13:0] read_block;
  logic [11:0] read_page;
  logic [5:0]  read_step;
  logic [2:0]  read_senses;
  logic [2:0]  read_delta;

  ctx_store #(
    .CONTEXTS (CONTEXTS)
  ) u_ctx_store (
    .clk          (clk),
    .write        (context_write),
    .write_die    (context_die),
    .write_index  (context_index),
    .write_tag    (context_tag),
    .write_block  (context_block),
    .write_page   (context_page),
    .write_step   (context_step),
    .write_senses (context_senses),
    .write_delta  (context_delta),
    .write_count  (context_count),
    .write_soft   (context_soft),
    .read         (pick_valid),
    .read_die     ({pick_channel, pick_die}),
    .read_index   (pick_index),
    .read_tag     (read_tag),
    .read_block   (read_block),
    .read_page    (read_page),
    .read_step    (read_step),
    .read_senses  (read_senses),
    .read_delta   (read_delta)
  );

  // COMMANDS
  logic [1:0]       order_valid;
  logic [1:0]       order_buffer;
  logic [1:0][3:0]  order_die;
  logic [1:0]       order_first;
  logic [1:0]       order_last;
  logic [1:0]       order_pop;
  logic             map_start;
  logic             map_start_channel;
  logic             map_start_buffer;
  logic [15:0]      map_start_tag;
  logic [3:0]       map_start_die;
  logic [1:0]       cmd_valid;
  logic [1:0][63:0] cmd_data;

  cmd_formatter u_formatter (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .pick_valid           (pick_valid),
    .pick_channel         (pick_channel),
    .pick_die             (pick_die),
    .pick_soft            (pick_soft),
    .pick_buffer          (pick_buffer),
    .context_tag          (read_tag),
    .context_block        (read_block),
    .context_page         (read_page),
    .context_step         (read_step),
    .context_senses       (read_senses),
    .context_delta        (read_delta),
    .cmd_valid            (cmd_valid),
    .cmd_ready            ({ch1_cmd_ready, ch0_cmd_ready}),
    .cmd_data             (cmd_data),
    .credit_one           (credit_one),
    .credit_two           (credit_two),
    .continuation_pending (continuation_pending),
    .hard_accept          (hard_accept),
    .hard_accept_die      (hard_accept_die),
    .map_start            (map_start),
    .map_start_channel    (map_start_channel),
    .map_start_buffer     (map_start_buffer),
    .map_start_tag        (map_start_tag),
    .map_start_die        (map_start_die),
    .order_valid          (order_valid),
    .order_buffer         (order_buffer),
    .order_die            (order_die),
    .order_first          (order_first),
    .order_last           (order_last),
    .order_pop            (order_pop)
  );

  assign ch0_cmd_valid = cmd_valid[0];
  assign ch0_cmd_data  = cmd_data[0];
  assign ch1_cmd_valid = cmd_valid[1];
  assign ch1_cmd_data  = cmd_data[1];

  // SOFT MAPS
  logic [1:0]        sense_valid;
  logic [1:0][31:0]  sense_data;
  logic [1:0]        sense_idle;
  logic [1:0]        map_read;
  logic              map_read_buffer;
  logic [7:0]        map_read_address;
  logic [1:0][127:0] map_read_data;

  assign sense_valid = {ch1_sense_valid, ch0_sense_valid};
  assign sense_data  = {ch1_sense_data, ch0_sense_data};
  assign sense_idle  = {ch1_sense_idle, ch0_sense_idle};

  for (genvar c = 0; c < 2; c++) begin : g_merge
    softbit_merge u_merge (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .sense_valid  (sense_valid[c]),
      .sense_data   (sense_data[c]),
      .sense_idle   (sense_idle[c]),
      .idle_seen    (idle_seen[c]),
      .order_valid  (order_valid[c]),
      .order_buffer (order_buffer[c]),
      .order_die    (order_die[c]),
      .order_first  (order_first[c]),
      .order_last   (order_last[c]),
      .order_pop    (order_pop[c]),
      .done         (sequence_done[c]),
      .done_die     (sequence_done_die[c]),
      .done_buffer  (sequence_done_buffer[c]),
      .read         (map_read[c]),
      .read_buffer  (map_read_buffer),
      .read_address (map_read_address),
      .read_data    (map_read_data[c])
    );
  end

  part_egress u_egress (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .map_start         (map_start),
    .map_start_channel (map_start_channel),
    .map_start_buffer  (map_start_buffer),
    .map_start_tag     (map_start_tag),
    .map_start_die     (map_start_die),
    .map_done          (sequence_done),
    .map_done_buffer   (sequence_done_buffer),
    .map_free          (map_free),
    .map_free_channel  (map_free_channel),
    .map_free_buffer   (map_free_buffer),
    .read              (map_read),
    .read_buffer       (map_read_buffer),
    .read_address      (map_read_address),
    .read_data         (map_read_data),
    .egr_valid         (egr_valid),
    .egr_ready         (egr_ready),
    .egr_data          (egr_data),
    .egr_first         (egr_first),
    .egr_last          (egr_last),
    .egr_tag           (egr_tag),
    .egr_die           (egr_die),
    .egr_channel       (egr_channel)
  );

endmodule
