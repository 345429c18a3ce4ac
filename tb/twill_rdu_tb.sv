module twill_rdu_tb;
  import rdu_model_pkg::*;

  localparam int GRACE = 16;              // cycles for the synchronized reset to reach every output
  localparam longint REJECT_LIMIT = 4000;
  localparam longint DRAIN_LIMIT = 40000;

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.111;
  int contexts = 128;
  longint cycle_limit = 200000;
  int egress_maps = 128;
  int backpressure_maps = 8;              // maps checked under each egr_ready pattern

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic rpt_valid = 1'b0;
  wire rpt_ready;
  logic [127:0] rpt_data = '0;
  wire rpt_reject_valid;
  wire [27:0] rpt_reject_data;
  wire egr_valid;
  logic egr_ready = 1'b0;
  wire [127:0] egr_data;
  wire egr_first;
  wire egr_last;
  wire [15:0] egr_tag;
  wire [3:0] egr_channel;
  wire [3:0] egr_die;
  wire [CHANNELS-1:0] cmd_valid;
  logic [CHANNELS-1:0] cmd_ready = '0;
  wire [63:0] cmd_data [CHANNELS];
  logic [CHANNELS-1:0] sense_valid = '0;
  logic [31:0] sense_data [CHANNELS];
  logic [15:0] die_ready [CHANNELS];
  logic [CHANNELS-1:0] sense_idle = '1;

  twill_rdu dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .rpt_valid        (rpt_valid),
    .rpt_ready        (rpt_ready),
    .rpt_data         (rpt_data),
    .rpt_reject_valid (rpt_reject_valid),
    .rpt_reject_data  (rpt_reject_data),
    .egr_valid        (egr_valid),
    .egr_ready        (egr_ready),
    .egr_data         (egr_data),
    .egr_first        (egr_first),
    .egr_last         (egr_last),
    .egr_tag          (egr_tag),
    .egr_channel      (egr_channel),
    .egr_die          (egr_die),
    .ch0_cmd_valid    (cmd_valid[0]),
    .ch0_cmd_ready    (cmd_ready[0]),
    .ch0_cmd_data     (cmd_data[0]),
    .ch0_sense_valid  (sense_valid[0]),
    .ch0_sense_data   (sense_data[0]),
    .ch0_die_ready    (die_ready[0]),
    .ch0_sense_idle   (sense_idle[0]),
    .ch1_cmd_valid    (cmd_valid[1]),
    .ch1_cmd_ready    (cmd_ready[1]),
    .ch1_cmd_data     (cmd_data[1]),
    .ch1_sense_valid  (sense_valid[1]),
    .ch1_sense_data   (sense_data[1]),
    .ch1_die_ready    (die_ready[1]),
    .ch1_sense_idle   (sense_idle[1]),
    .ch2_cmd_valid    (cmd_valid[2]),
    .ch2_cmd_ready    (cmd_ready[2]),
    .ch2_cmd_data     (cmd_data[2]),
    .ch2_sense_valid  (sense_valid[2]),
    .ch2_sense_data   (sense_data[2]),
    .ch2_die_ready    (die_ready[2]),
    .ch2_sense_idle   (sense_idle[2]),
    .ch3_cmd_valid    (cmd_valid[3]),
    .ch3_cmd_ready    (cmd_ready[3]),
    .ch3_cmd_data     (cmd_data[3]),
    .ch3_sense_valid  (sense_valid[3]),
    .ch3_sense_data   (sense_data[3]),
    .ch3_die_ready    (die_ready[3]),
    .ch3_sense_idle   (sense_idle[3]),
    .ch4_cmd_valid    (cmd_valid[4]),
    .ch4_cmd_ready    (cmd_ready[4]),
    .ch4_cmd_data     (cmd_data[4]),
    .ch4_sense_valid  (sense_valid[4]),
    .ch4_sense_data   (sense_data[4]),
    .ch4_die_ready    (die_ready[4]),
    .ch4_sense_idle   (sense_idle[4]),
    .ch5_cmd_valid    (cmd_valid[5]),
    .ch5_cmd_ready    (cmd_ready[5]),
    .ch5_cmd_data     (cmd_data[5]),
    .ch5_sense_valid  (sense_valid[5]),
    .ch5_sense_data   (sense_data[5]),
    .ch5_die_ready    (die_ready[5]),
    .ch5_sense_idle   (sense_idle[5]),
    .ch6_cmd_valid    (cmd_valid[6]),
    .ch6_cmd_ready    (cmd_ready[6]),
    .ch6_cmd_data     (cmd_data[6]),
    .ch6_sense_valid  (sense_valid[6]),
    .ch6_sense_data   (sense_data[6]),
    .ch6_die_ready    (die_ready[6]),
    .ch6_sense_idle   (sense_idle[6]),
    .ch7_cmd_valid    (cmd_valid[7]),
    .ch7_cmd_ready    (cmd_ready[7]),
    .ch7_cmd_data     (cmd_data[7]),
    .ch7_sense_valid  (sense_valid[7]),
    .ch7_sense_data   (sense_data[7]),
    .ch7_die_ready    (die_ready[7]),
    .ch7_sense_idle   (sense_idle[7]),
    .ch8_cmd_valid    (cmd_valid[8]),
    .ch8_cmd_ready    (cmd_ready[8]),
    .ch8_cmd_data     (cmd_data[8]),
    .ch8_sense_valid  (sense_valid[8]),
    .ch8_sense_data   (sense_data[8]),
    .ch8_die_ready    (die_ready[8]),
    .ch8_sense_idle   (sense_idle[8]),
    .ch9_cmd_valid    (cmd_valid[9]),
    .ch9_cmd_ready    (cmd_ready[9]),
    .ch9_cmd_data     (cmd_data[9]),
    .ch9_sense_valid  (sense_valid[9]),
    .ch9_sense_data   (sense_data[9]),
    .ch9_die_ready    (die_ready[9]),
    .ch9_sense_idle   (sense_idle[9]),
    .ch10_cmd_valid   (cmd_valid[10]),
    .ch10_cmd_ready   (cmd_ready[10]),
    .ch10_cmd_data    (cmd_data[10]),
    .ch10_sense_valid (sense_valid[10]),
    .ch10_sense_data  (sense_data[10]),
    .ch10_die_ready   (die_ready[10]),
    .ch10_sense_idle  (sense_idle[10]),
    .ch11_cmd_valid   (cmd_valid[11]),
    .ch11_cmd_ready   (cmd_ready[11]),
    .ch11_cmd_data    (cmd_data[11]),
    .ch11_sense_valid (sense_valid[11]),
    .ch11_sense_data  (sense_data[11]),
    .ch11_die_ready   (die_ready[11]),
    .ch11_sense_idle  (sense_idle[11]),
    .ch12_cmd_valid   (cmd_valid[12]),
    .ch12_cmd_ready   (cmd_ready[12]),
    .ch12_cmd_data    (cmd_data[12]),
    .ch12_sense_valid (sense_valid[12]),
    .ch12_sense_data  (sense_data[12]),
    .ch12_die_ready   (die_ready[12]),
    .ch12_sense_idle  (sense_idle[12]),
    .ch13_cmd_valid   (cmd_valid[13]),
    .ch13_cmd_ready   (cmd_ready[13]),
    .ch13_cmd_data    (cmd_data[13]),
    .ch13_sense_valid (sense_valid[13]),
    .ch13_sense_data  (sense_data[13]),
    .ch13_die_ready   (die_ready[13]),
    .ch13_sense_idle  (sense_idle[13]),
    .ch14_cmd_valid   (cmd_valid[14]),
    .ch14_cmd_ready   (cmd_ready[14]),
    .ch14_cmd_data    (cmd_data[14]),
    .ch14_sense_valid (sense_valid[14]),
    .ch14_sense_data  (sense_data[14]),
    .ch14_die_ready   (die_ready[14]),
    .ch14_sense_idle  (sense_idle[14]),
    .ch15_cmd_valid   (cmd_valid[15]),
    .ch15_cmd_ready   (cmd_ready[15]),
    .ch15_cmd_data    (cmd_data[15]),
    .ch15_sense_valid (sense_valid[15]),
    .ch15_sense_data  (sense_data[15]),
    .ch15_die_ready   (die_ready[15]),
    .ch15_sense_idle  (sense_idle[15])
  );

  // BENCH STATE
  rdu_model model;
  longint cycle = 0;
  bit failed = 1'b0;
  string stage = "reset";
  int unsigned random_state = 32'h1234_5678;

  bit in_reset = 1'b0;
  bit reset_pending = 1'b0;
  bit powered = 1'b0;
  bit judge = 1'b0;
  bit quiet = 1'b0;
  longint reset_edge = 0;
  int reset_edges = 0;
  longint first_ready_cycle = -1;
  longint first_accept_cycle = -1;
  logic [127:0] lost_passes [$];

  // upstream link
  logic [127:0] link_packets [$];
  longint link_due [$];
  bit link_paused = 1'b0;
  bit presenting = 1'b0;
  logic [127:0] presented_packet = '0;
  longint accepted_count = 0;
  int planned [CHANNELS][DIES];
  int unsigned next_tag = 16'h0100;

  // hard decoder
  int pass_percent = 50;
  int soft_fail_percent = 5;
  int decoder_delay = 40;
  int fail_limit = 99;                    // most hard retries a context may fail
  logic [11:0] failure_weights = 12'h800;
  bit hold_die [CHANNELS][DIES];
  int held_channel [$];
  logic [63:0] held_command [$];

  // channel sequencers
  bit gate_die [CHANNELS][DIES];          // die_ready held low, as for work of another host
  int fall_delay [CHANNELS][DIES];        // exact fall of die_ready after a hard command, 0 for random
  bit refuse_soft [CHANNELS];             // soft commands left waiting at the head of the queue
  longint sense_hold_until [CHANNELS];
  longint ready_low_cycle [CHANNELS];
  logic [63:0] presented [CHANNELS];
  bit presenting_command [CHANNELS];
  int cmd_ready_percent [CHANNELS];
  longint cmd_ready_low_until [CHANNELS];
  int sense_percent [CHANNELS];
  int fall_window = 16;
  int busy_range = 24;
  longint die_low_from [CHANNELS][DIES];
  longint die_low_until [CHANNELS][DIES];
  longint die_busy_extra [CHANNELS][DIES];
  logic [63:0] sense_queue [CHANNELS][$];
  longint sense_start [CHANNELS][$];
  int sense_beat [CHANNELS];
  bit sense_last_presented [CHANNELS];
  bit sense_idle_seen [CHANNELS];

  // egress sink
  int egr_ready_percent = 80;
  int egr_ready_mode = 0;                 // 0 random, 1 held high, 2 held low, 3 stretches
  int egr_low_shortest = 1;               // stretch lengths in cycles
  int egr_low_longest = 1;
  int egr_high_shortest = 1;
  int egr_high_longest = 1;
  bit egr_stretch_high = 1'b1;
  longint egr_stretch_end = 0;
  bit map_open = 1'b0;
  rdu_context map_context;
  int map_beat = 0;
  logic [15:0] map_tag;
  logic [3:0] map_channel;
  logic [3:0] map_die;
  longint map_starts [$];
  longint map_ends_channel [CHANNELS];

  // traffic generator
  bit traffic_on = 1'b0;
  logic [CHANNELS-1:0] hard_channels = '1;
  logic [CHANNELS-1:0] soft_channels = '0;
  int hard_permille = 100;
  int soft_target = 1;
  bit excluded [CHANNELS][DIES];
  longint last_soft_send [CHANNELS];

  // measurements
  longint watch_accept [int];
  longint watch_command [int];
  longint last_hard_command [CHANNELS][DIES];
  longint last_soft_command_cycle [CHANNELS];
  logic [15:0] last_soft_command_tag [CHANNELS];
  int rejects_seen = 0;
  longint ready_low_cycles = 0;
  logic [63:0] command_log [int][$];      // every command of a logged tag, in order

  // egress order and wait
  bit egress_watch = 1'b0;
  bit egress_trace = 1'b0;
  int egress_checked = 0;
  int egress_most_ahead = 0;
  longint egress_longest_wait = 0;
  string egress_worst = "none";
  string egress_pattern = "egr_ready high";
  longint pattern_start = 0;
  int pattern_checked = 0;
  int pattern_most_ahead = 0;
  longint pattern_longest_wait = 0;

  // reports returned for a disabled channel
  logic [127:0] disabled_reports [logic [27:0]];  // by the reject word that returns them
  logic [127:0] returned_reports [$];
  bit returned_tags [int];
  int resent_count = 0;

  // writes that meet open contexts
  localparam int ROWS = 7;
  localparam int PARK_DIE = 13;
  localparam int ENABLE_CHANNEL = 9;
  localparam int RETRY_CHANNEL = 3;       // its hard retries meet a CHANNEL_ENABLE write
  localparam logic [11:0] LIGHT = 12'h010;
  localparam logic [11:0] HEAVY = 12'hfff;
  string row_names [ROWS] = '{"DEFAULT_STEP", "LAST_STEP", "MAX_HARD", "SOFT_WEIGHT", "SENSES, DELTA", "AGING_SHIFT",
                              "CHANNEL_ENABLE"};
  bit meeting = 1'b0;
  longint config_accepted = 0;
  int row_writes [ROWS];
  int met [ROWS][5];                      // ready hard, ready soft, sensing, map, waiting

  class case_record;
    logic [15:0] tag;
    int channel;
    int die;
    string what;
    bit rejected;                         // the model must return the report
    bit accepted;
    outcome_e outcome;
    int mark;                             // commands of the tag logged before the report
    logic [63:0] expected [$];
  endclass

  case_record cases [$];
  case_record case_open [int];            // by tag, until the report is taken

  // RANDOM
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_next() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // FAILURE
  task automatic fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
      $finish;
    end
  endtask

  // UPSTREAM LINK
  task automatic link_push(logic [127:0] packet, longint due);
    int position;
    position = link_due.size();
    while (position > 0 && link_due[position - 1] > due)
      position--;
    link_packets.insert(position, packet);
    link_due.insert(position, due);
  endtask

  function automatic logic [15:0] new_tag();
    next_tag = (next_tag + 1) & 32'hffff;
    return 16'(next_tag);
  endfunction

  task automatic first_failure(int channel, int die, bit is_soft, output logic [15:0] tag);
    logic [11:0] weight;
    tag = new_tag();
    weight = is_soft ? 12'hfff : 12'(random_below(12'h400));
    planned[channel][die]++;
    link_push(report_packet(KIND_FAILURE, tag, 4'(channel), 4'(die), 14'(random_below(1 << 14)),
                            12'(random_below(1 << 12)), weight, 6'(random_below(64))), cycle);
  endtask

  task automatic first_failure_at(int channel, int die, logic [13:0] block, logic [15:0] tag);
    planned[channel][die]++;
    link_push(report_packet(KIND_FAILURE, tag, 4'(channel), 4'(die), block, 12'(random_below(1 << 12)),
                            12'h010, 6'd0), cycle);
  endtask

  // HARD DECODER
  task automatic schedule_report(int channel, logic [63:0] word, longint due);
    bit pass;
    logic [11:0] weight;
    rdu_context entry;
    entry = model.find(4'(channel), word[45:42], word[61:46]);
    pass = chance(pass_percent) || (entry != null && entry.hard_count >= fail_limit);
    if (pass)
      weight = 12'(random_below(12'h200));
    else if (chance(soft_fail_percent))
      weight = 12'hfff;
    else
      weight = 12'(random_below(int'(failure_weights)));
    link_push(report_packet(pass ? KIND_PASS : KIND_FAILURE, word[61:46], 4'(channel), word[45:42],
                            word[41:28], word[27:16], weight, word[15:10]), due);
  endtask

  task automatic release_holds(int channel, int die);
    for (int index = held_command.size() - 1; index >= 0; index--) begin
      if (held_channel[index] == channel && held_command[index][45:42] == die) begin
        schedule_report(channel, held_command[index], cycle);
        held_channel.delete(index);
        held_command.delete(index);
      end
    end
    hold_die[channel][die] = 1'b0;
  endtask

  task automatic drop_holds(int channel, int die);
    for (int index = held_command.size() - 1; index >= 0; index--) begin
      if (held_channel[index] == channel && held_command[index][45:42] == die) begin
        held_channel.delete(index);
        held_command.delete(index);
      end
    end
    hold_die[channel][die] = 1'b0;
  endtask

  // BLOCK RESET
  // Contexts that had a hard command out are lost at the reset, so the decoder answers each with a pass.
  task automatic block_reset();
    rdu_context entry;
    lost_passes.delete();
    // Every other lost read fails again in the decoder, and must then start from the shift history.
    foreach (model.contexts[key]) begin
      entry = model.contexts[key];
      if (entry.state == STATE_WAITING)
        lost_passes.push_back(report_packet(lost_passes.size() % 2 ? KIND_FAILURE : KIND_PASS, entry.tag,
                                            entry.channel, entry.die, entry.block, entry.page, 12'h001,
                                            lost_passes.size() % 2 ? entry.step : 6'(17 + random_below(20))));
    end
    model.reset();
    disabled_reports.delete();
    returned_reports.delete();
    link_packets.delete();
    link_due.delete();
    held_channel.delete();
    held_command.delete();
    map_open = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      sense_idle_seen[channel] = 1'b0;
      for (int die = 0; die < DIES; die++) begin
        planned[channel][die] = 0;
        hold_die[channel][die] = 1'b0;
      end
    end
    foreach (lost_passes[index]) begin
      if (lost_passes[index][127:126] == KIND_FAILURE)
        planned[lost_passes[index][109:106]][lost_passes[index][105:102]]++;
      link_push(lost_passes[index], cycle);
    end
  endtask

  // RESET AND OUTPUT CHECKS
  task automatic watch_reset();
    if (rst_n === 1'b0 && !in_reset) begin
      in_reset = 1'b1;
      reset_pending = 1'b1;
      reset_edge = cycle;
      reset_edges = 0;
      first_ready_cycle = -1;
      first_accept_cycle = -1;
    end
    if (in_reset && reset_edges < 1000)
      reset_edges++;

    // outputs established by the fifth edge after rst_n falls, and until rpt_ready rises, for every reset
    // after the first, whose start is unknown at power-up
    if (powered && in_reset && reset_edges >= 6) begin
      if (cmd_valid !== '0)
        fail($sformatf("chN_cmd_valid %h high at edge %0d after rst_n fell, low from the fifth expected", cmd_valid,
                       reset_edges - 1));
      if (egr_valid !== 1'b0)
        fail($sformatf("egr_valid high at edge %0d after rst_n fell", reset_edges - 1));
      if (rpt_reject_valid !== 1'b0)
        fail($sformatf("rpt_reject_valid high at edge %0d after rst_n fell", reset_edges - 1));
      if (rst_n === 1'b0 && rpt_ready !== 1'b0)
        fail($sformatf("rpt_ready high at edge %0d after rst_n fell", reset_edges - 1));
    end
    if (reset_pending && cycle >= reset_edge + GRACE) begin
      block_reset();
      reset_pending = 1'b0;
      quiet = 1'b1;
    end
    if (quiet) begin
      if (cmd_valid !== '0)
        fail($sformatf("chN_cmd_valid not low in reset (%h)", cmd_valid));
      if (egr_valid !== 1'b0)
        fail("egr_valid not low in reset");
      if (rpt_reject_valid !== 1'b0)
        fail("rpt_reject_valid not low in reset");
      if (rst_n === 1'b0 && rpt_ready !== 1'b0)
        fail("rpt_ready not low in reset");
      if (rst_n === 1'b1 && rpt_ready === 1'b1) begin
        quiet = 1'b0;
        in_reset = 1'b0;
        powered = 1'b1;
        first_ready_cycle = cycle;
      end
    end
    if (!in_reset) begin
      if ($isunknown({cmd_valid, egr_valid, rpt_reject_valid, rpt_ready}))
        fail("unknown value on a control output after reset");
      for (int channel = 0; channel < CHANNELS; channel++)
        if (sense_idle[channel] && !sense_idle_seen[channel]) begin
          sense_idle_seen[channel] = 1'b1;
          model.idle_seen[channel] = 1'b1;
        end
    end
  endtask

  // HELD OUTPUTS
  bit [CHANNELS-1:0] cmd_stalled = '0;
  logic [63:0] cmd_stalled_data [CHANNELS];
  bit egr_stalled = 1'b0;
  logic [152:0] egr_stalled_word;
  int egr_idle_run = 0;

  task automatic watch_holds();
    logic [152:0] egr_word;
    egr_word = {egr_data, egr_first, egr_last, egr_tag, egr_channel, egr_die};
    if (in_reset) begin
      cmd_stalled = '0;
      egr_stalled = 1'b0;
      egr_idle_run = 0;
      return;
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (cmd_stalled[channel] && (cmd_valid[channel] !== 1'b1 || cmd_data[channel] !== cmd_stalled_data[channel]))
        fail($sformatf("ch%0d_cmd_valid or data changed before the transfer: %s, then valid %b %s", channel,
                       describe_command(cmd_stalled_data[channel]), cmd_valid[channel],
                       describe_command(cmd_data[channel])));
      cmd_stalled[channel] = cmd_valid[channel] === 1'b1 && cmd_ready[channel] !== 1'b1;
      cmd_stalled_data[channel] = cmd_data[channel];
    end
    if (egr_stalled && (egr_valid !== 1'b1 || egr_word !== egr_stalled_word))
      fail("egr_valid or a field of egr_* changed before the transfer");
    egr_stalled = egr_valid === 1'b1 && egr_ready !== 1'b1;
    egr_stalled_word = egr_word;

    // A finished map must be moving, within the few cycles it takes to reach egr_*.
    if (judge && egr_valid !== 1'b1 && (map_open || model.map_waiting(cycle, 64)))
      egr_idle_run++;
    else
      egr_idle_run = 0;
    if (egr_idle_run > 16)
      fail("egress idle while a finished map waits");
  endtask

  // COMMAND MONITOR
  task automatic watch_commands();
    string error;
    logic [63:0] word;
    int die;
    rdu_context entry;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      model.die_ready_sample(channel, die_ready[channel], cycle);
      if (cmd_ready[channel] !== 1'b1
          && !(refuse_soft[channel] && cmd_valid[channel] === 1'b1 && cmd_data[channel][63:62] == COMMAND_SOFT))
        ready_low_cycle[channel] = cycle;
      model.cross_check[channel] = cycle - ready_low_cycle[channel] > 24;

      // a soft command left waiting is judged when it is first presented
      if (cmd_valid[channel] === 1'b1 && (!presenting_command[channel] || presented[channel] !== cmd_data[channel])
          && cmd_data[channel][63:62] == COMMAND_SOFT && cmd_data[channel][3:1] == 3'd0) begin
        entry = model.find(4'(channel), cmd_data[channel][45:42], cmd_data[channel][61:46]);
        if (entry != null && entry.state == STATE_READY) begin
          error = model.pick_order(channel, entry, cycle);
          if (error != "")
            fail(error);
        end
      end
      presenting_command[channel] = cmd_valid[channel] === 1'b1;
      presented[channel] = cmd_data[channel];
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (cmd_valid[channel] !== 1'b1 || cmd_ready[channel] !== 1'b1)
        continue;
      word = cmd_data[channel];
      error = model.command(channel, word, cycle);
      if (error != "")
        fail(error);
      if (command_log.exists(int'(word[61:46])))
        command_log[int'(word[61:46])].push_back(word);
      if (watch_accept.exists(int'(word[61:46])) && !watch_command.exists(int'(word[61:46])))
        watch_command[int'(word[61:46])] = cycle;
      die = int'(word[45:42]);
      if (word[63:62] == COMMAND_SOFT) begin
        sense_queue[channel].push_back(word);
        sense_start[channel].push_back((sense_hold_until[channel] > cycle ? sense_hold_until[channel] : cycle)
                                       + 4 + random_below(24));
        if (word[3:1] == 3'd0) begin
          last_soft_command_cycle[channel] = cycle;
          last_soft_command_tag[channel] = word[61:46];
        end
      end else begin
        last_hard_command[channel][die] = cycle;
        die_low_from[channel][die] = cycle + (fall_delay[channel][die] > 0 ? fall_delay[channel][die]
                                                                             : 1 + random_below(fall_window));
        die_low_until[channel][die] = die_low_from[channel][die] + 2 + random_below(busy_range)
                                      + die_busy_extra[channel][die];
        die_busy_extra[channel][die] = 0;
        if (hold_die[channel][die]) begin
          held_channel.push_back(channel);
          held_command.push_back(word);
        end else begin
          schedule_report(channel, word, die_low_until[channel][die] + 2 + random_below(decoder_delay));
        end
      end
    end
  endtask

  // SENSE DATA
  task automatic drive_senses();
    string error;
    logic [63:0] word;
    bit beat_valid;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (sense_last_presented[channel]) begin
        word = sense_queue[channel].pop_front();
        void'(sense_start[channel].pop_front());
        error = model.sense_done(channel, word[45:42], word[61:46], int'(word[3:1]), cycle);
        if (error != "")
          fail(error);
        sense_beat[channel] = 0;
        sense_last_presented[channel] = 1'b0;
      end
      beat_valid = 1'b0;
      if (sense_queue[channel].size() > 0 && sense_start[channel][0] <= cycle && chance(sense_percent[channel])) begin
        word = sense_queue[channel][0];
        sense_data[channel] <= sense_word(word[61:46], word[41:28], word[27:16], word[9:4], sense_beat[channel]);
        beat_valid = 1'b1;
        if (sense_beat[channel] == BEATS_PER_SENSE - 1)
          sense_last_presented[channel] = 1'b1;
        else
          sense_beat[channel]++;
      end else begin
        sense_data[channel] <= random_next();
      end
      sense_valid[channel] <= beat_valid;
      sense_idle[channel] <= (sense_queue[channel].size() == 0);
    end
  endtask

  // CHANNEL INPUTS
  task automatic drive_channels();
    logic [15:0] ready;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      cmd_ready[channel] <= (cycle >= cmd_ready_low_until[channel]) && chance(cmd_ready_percent[channel]);
      for (int die = 0; die < DIES; die++)
        ready[die] = !gate_die[channel][die]
                     && !(cycle + 1 >= die_low_from[channel][die] && cycle + 1 < die_low_until[channel][die]);
      die_ready[channel] <= ready;
    end
  endtask

  // REJECTS
  task automatic watch_rejects();
    string error;
    if (rpt_reject_valid === 1'b1) begin
      error = model.reject(rpt_reject_data);
      if (error != "")
        fail(error);
      rejects_seen++;
      if (rpt_reject_data[27:26] == REASON_DISABLED && disabled_reports.exists(rpt_reject_data)) begin
        returned_reports.push_back(disabled_reports[rpt_reject_data]);
        returned_tags[int'(rpt_reject_data[23:8])] = 1'b1;
        disabled_reports.delete(rpt_reject_data);
      end
    end
    error = model.overdue_reject(cycle, REJECT_LIMIT);
    if (error != "")
      fail(error);
  endtask

  // RETURNED REPORTS
  // A report returned for a disabled channel is sent again once the model has the channel enabled. A
  // returned first failure is planned again, as it opens a context.
  task automatic send_returned();
    logic [127:0] kept [$];
    logic [127:0] packet;
    int channel;
    int die;
    foreach (returned_reports[index]) begin
      packet = returned_reports[index];
      channel = int'(packet[109:106]);
      die = int'(packet[105:102]);
      if (!model.channel_enable[channel]) begin
        kept.push_back(packet);
        continue;
      end
      if (packet[127:126] == KIND_FAILURE && model.find(4'(channel), 4'(die), packet[125:110]) == null)
        planned[channel][die]++;
      link_push(packet, cycle);
      resent_count++;
    end
    returned_reports = kept;
  endtask

  // EGRESS ORDER AND WAIT
  // Maps that start on egr_* in the cycle of the finish count as started ahead of the finished map.
  task automatic check_egress(rdu_context entry);
    string error;
    longint waited;
    waited = cycle - entry.sense_end_cycle;
    if (egress_trace)
      $display("egress map of %s finished at cycle %0d, first beat at %0d, %0d maps ahead", entry.name(),
               entry.sense_end_cycle, cycle, entry.maps_ahead);
    error = model.channel_order(entry);
    if (error == "")
      error = model.map_bound(entry, cycle);
    if (error != "")
      fail($sformatf("%s under %s", error, egress_pattern));

    if (entry.maps_ahead > egress_most_ahead) begin
      egress_most_ahead = entry.maps_ahead;
      egress_worst = $sformatf("%s, finished at cycle %0d, first beat at %0d under %s", entry.name(),
                               entry.sense_end_cycle, cycle, egress_pattern);
    end
    if (waited > egress_longest_wait)
      egress_longest_wait = waited;
    if (entry.maps_ahead > pattern_most_ahead)
      pattern_most_ahead = entry.maps_ahead;
    if (waited > pattern_longest_wait)
      pattern_longest_wait = waited;
    egress_checked++;
    pattern_checked++;
  endtask

  // EGRESS SINK
  task automatic watch_egress();
    string error;
    logic [127:0] expected;
    if (judge && egr_valid === 1'b1 && egr_ready === 1'b1) begin
      if (!map_open) begin
        if (egr_first !== 1'b1)
          fail("egress beat outside a map");
        error = model.map_begin(int'(egr_channel), int'(egr_die), egr_tag, cycle, map_context);
        if (error != "")
          fail(error);
        if (egress_watch)
          check_egress(map_context);
        map_open = 1'b1;
        map_beat = 0;
        map_tag = egr_tag;
        map_channel = egr_channel;
        map_die = egr_die;
        map_starts.push_back(cycle);
      end else if (egr_first !== 1'b0) begin
        fail($sformatf("egr_first on beat %0d of the map of %s", map_beat, map_context.name()));
      end
      if (egr_tag !== map_tag || egr_channel !== map_channel || egr_die !== map_die)
        fail($sformatf("map of %s interleaved with ch%0d die %0d tag %h at beat %0d", map_context.name(),
                       egr_channel, egr_die, egr_tag, map_beat));
      expected = map_context.map_word(map_beat);
      if (egr_data !== expected)
        fail($sformatf("map of %s beat %0d: seen %h, expected %h", map_context.name(), map_beat, egr_data, expected));
      if (egr_last !== (map_beat == BEATS_PER_MAP - 1))
        fail($sformatf("egr_last is %b on beat %0d of the map of %s", egr_last, map_beat, map_context.name()));
      map_beat++;
      if (map_beat == BEATS_PER_MAP) begin
        model.map_end(map_context, cycle);
        planned[map_context.channel][map_context.die]--;
        map_ends_channel[map_context.channel] = cycle;
        map_open = 1'b0;
      end
    end
    case (egr_ready_mode)
      1: egr_ready <= 1'b1;
      2: egr_ready <= 1'b0;
      3: begin
        if (cycle >= egr_stretch_end) begin
          egr_stretch_high = !egr_stretch_high;
          if (egr_stretch_high)
            egr_stretch_end = cycle + egr_high_shortest + random_below(egr_high_longest - egr_high_shortest + 1);
          else
            egr_stretch_end = cycle + egr_low_shortest + random_below(egr_low_longest - egr_low_shortest + 1);
        end
        egr_ready <= egr_stretch_high;
      end
      default: egr_ready <= chance(egr_ready_percent);
    endcase
  endtask

  // LINK DRIVER
  task automatic drive_link();
    outcome_e outcome;
    rdu_context touched;
    int channel;
    int die;
    if (judge && rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      if (meeting && presented_packet[127:126] == KIND_CONFIG)
        tally_write(presented_packet);
      outcome = model.accept(presented_packet, cycle, touched);
      channel = int'(presented_packet[109:106]);
      die = int'(presented_packet[105:102]);
      if (presented_packet[127:126] == KIND_CONFIG)
        config_accepted++;
      if (outcome == OUTCOME_REJECTED && presented_packet[127] == 1'b0 && !model.channel_enable[channel]
          && touched == null)
        disabled_reports[reject_word(REASON_DISABLED, presented_packet)] = presented_packet;
      if (presented_packet[127] == 1'b0 && case_open.exists(int'(presented_packet[125:110])))
        note_case(int'(presented_packet[125:110]), outcome, touched);
      if (outcome == OUTCOME_FREED)
        planned[channel][die]--;
      if (outcome == OUTCOME_REJECTED && presented_packet[127:126] == KIND_FAILURE && touched == null)
        planned[channel][die]--;
      if (presented_packet[127] == 1'b0 && watch_accept.exists(int'(presented_packet[125:110]))
          && watch_accept[int'(presented_packet[125:110])] < 0)
        watch_accept[int'(presented_packet[125:110])] = cycle;
      if (first_accept_cycle < 0)
        first_accept_cycle = cycle;
      accepted_count++;
      presenting = 1'b0;
    end
    if (rpt_ready === 1'b0 && !in_reset)
      ready_low_cycles++;
    if (!presenting && !link_paused && link_due.size() > 0 && link_due[0] <= cycle) begin
      presented_packet = link_packets.pop_front();
      void'(link_due.pop_front());
      presenting = 1'b1;
    end
    rpt_valid <= presenting;
    rpt_data <= presenting ? presented_packet : {random_next(), random_next(), random_next(), random_next()};
  endtask

  // CYCLE MONITOR
  always @(posedge clk) begin
    cycle++;
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run still going after %0d cycles at %s: %s", cycle_limit, stage, leftover()));
    watch_reset();

    // Outputs are judged from the end of the first reset on, and through the few cycles that a
    // later reset takes to reach them.
    judge = !in_reset || (powered && reset_pending);
    if (judge) begin
      watch_commands();
      watch_rejects();
      send_returned();
    end
    watch_holds();
    drive_senses();
    watch_egress();
    drive_link();
    drive_channels();
  end

  // The sequencer may leave a soft command waiting, so a probe of the pick order owes no sense data.
  always @(negedge clk)
    for (int channel = 0; channel < CHANNELS; channel++)
      if (refuse_soft[channel] && cmd_valid[channel] === 1'b1 && cmd_data[channel][63:62] == COMMAND_SOFT)
        cmd_ready[channel] = 1'b0;

  // TEST HELPERS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit link_idle();
    return link_due.size() == 0 && !presenting;
  endfunction

  function automatic bit settled();
    if (!link_idle() || held_command.size() > 0 || map_open || returned_reports.size() > 0)
      return 1'b0;
    if (model.live_total() != 0 || model.expected_rejects.size() != 0 || model.any_reserved())
      return 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (sense_queue[channel].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string leftover();
    string text;
    text = $sformatf("%0d contexts live, %0d packets queued, %0d rejects owed, %0d reports held, %0d returned",
                     model.live_total(), link_due.size(), model.expected_rejects.size(), held_command.size(),
                     returned_reports.size());
    foreach (model.contexts[key]) begin
      text = {text, $sformatf(", first %s in state %s", model.contexts[key].name(), model.contexts[key].state.name())};
      break;
    end
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int die = 0; die < DIES; die++)
        if (model.owner[channel][die] != null) begin
          text = {text, $sformatf(", ch%0d die %0d still reserved", channel, die)};
          return text;
        end
    return text;
  endfunction

  task automatic wait_settled(string what, longint limit);
    longint start;
    start = cycle;
    while (!settled()) begin
      if (cycle - start > limit)
        fail($sformatf("%s: not drained after %0d cycles: %s", what, limit, leftover()));
      @(negedge clk);
    end
  endtask

  task automatic wait_ready(longint limit);
    longint start;
    start = cycle;
    while (in_reset || reset_pending) begin
      if (cycle - start > limit)
        fail($sformatf("rpt_ready still low %0d cycles after reset", limit));
      @(negedge clk);
    end
  endtask

  task automatic wait_command(int tag, longint limit, string what);
    longint start;
    start = cycle;
    while (!watch_command.exists(tag)) begin
      if (cycle - start > limit)
        fail($sformatf("%s: no command for tag %h within %0d cycles", what, tag, limit));
      @(negedge clk);
    end
  endtask

  task automatic watch_tag(logic [15:0] tag);
    watch_accept[int'(tag)] = -1;
    watch_command.delete(int'(tag));
  endtask

  function automatic int count_state(context_state_e state);
    int count;
    count = 0;
    foreach (model.contexts[key])
      if (model.contexts[key].state == state)
        count++;
    return count;
  endfunction

  function automatic int count_waiting(int channel, int die);
    int count;
    count = 0;
    foreach (model.contexts[key])
      if (model.contexts[key].channel == channel && model.contexts[key].die == die
          && model.contexts[key].state == STATE_WAITING)
        count++;
    return count;
  endfunction

  function automatic int channel_load(int channel);
    int load;
    load = 0;
    for (int die = 0; die < DIES; die++)
      load += model.live[channel][die] + planned[channel][die];
    return load;
  endfunction

  task automatic all_channels(int cmd_percent, int sense_rate);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      cmd_ready_percent[channel] = cmd_percent;
      sense_percent[channel] = sense_rate;
    end
  endtask

  // CONFIGURATION WRITES
  // A write is held back while a context that it would change is in flight, so that the earlier phases of a
  // run see each setting on its own. The last phase of the config run makes such writes on purpose.
  function automatic bit config_safe(logic [7:0] address, logic [31:0] data);
    rdu_context entry;
    if (presenting)
      return 1'b0;
    foreach (model.contexts[key]) begin
      entry = model.contexts[key];
      if (address == ADDRESS_SOFT && entry.is_soft && entry.state == STATE_READY
          && (data[18:16] != model.senses_field || data[22:20] != model.delta))
        return 1'b0;
      if (address == ADDRESS_SOFT && !entry.is_soft && entry.hard_count >= int'(data[3:0]))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic write_config(logic [7:0] address, logic [31:0] data);
    longint start;
    start = cycle;
    stage = $sformatf("write of register %h", address);
    while (!config_safe(address, data)) begin
      if (cycle - start > 20000)
        fail($sformatf("no quiet moment for the write of register %h", address));
      @(negedge clk);
    end
    link_push(config_packet(address, data), 0);
  endtask

  // TRAFFIC GENERATOR
  int pressure_die [CHANNELS] = '{default: -1};  // die kept busy with hard first failures

  always @(negedge clk) begin
    int channel;
    int die;
    logic [15:0] tag;
    if (traffic_on && !in_reset) begin
      if (random_below(1000) < hard_permille) begin
        channel = random_below(CHANNELS);
        die = random_below(DIES);
        if (hard_channels[channel] && !excluded[channel][die] && planned[channel][die] < model.contexts_per_die
            && model.channel_enable[channel])
          first_failure(channel, die, 1'b0, tag);
      end
      for (channel = 0; channel < CHANNELS; channel++) begin
        if (!soft_channels[channel] || !model.channel_enable[channel] || cycle - last_soft_send[channel] < 64)
          continue;
        if (model.soft_live[channel] >= soft_target)
          continue;
        die = random_below(DIES);
        if (excluded[channel][die] || planned[channel][die] >= model.contexts_per_die)
          continue;
        first_failure(channel, die, 1'b1, tag);
        last_soft_send[channel] = cycle;
      end
    end
    for (channel = 0; channel < CHANNELS; channel++)
      if (pressure_die[channel] >= 0 && planned[channel][pressure_die[channel]] < model.contexts_per_die)
        first_failure(channel, pressure_die[channel], 1'b0, tag);
  end

  // DRAIN
  task automatic drain();
    stage = "drain";
    traffic_on = 1'b0;
    pass_percent = 100;
    egr_ready_mode = 1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      pressure_die[channel] = -1;
      for (int die = 0; die < DIES; die++)
        if (hold_die[channel][die])
          release_holds(channel, die);
    end
    wait_settled("drain", DRAIN_LIMIT);
  endtask

  // PROBE OF EVERY DIE
  // Every die then takes CONTEXTS/32 new hard contexts, which needs every slot free and every die released.
  // The decoder keeps its reports, and the run ends once every command is out.
  task automatic probe_every_die();
    logic [15:0] tag;
    longint start;
    stage = "probe";
    egr_ready_mode = 1;
    all_channels(100, 100);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int die = 0; die < DIES; die++)
        hold_die[channel][die] = 1'b1;
    for (int round = 0; round < model.contexts_per_die; round++)
      for (int die = 0; die < DIES; die++)
        for (int channel = 0; channel < CHANNELS; channel++)
          if (model.channel_enable[channel])
            first_failure(channel, die, 1'b0, tag);
    start = cycle;
    while (!link_idle() || count_state(STATE_WAITING) != model.live_total()) begin
      if (cycle - start > DRAIN_LIMIT)
        fail($sformatf("probe of every die: %0d of %0d contexts have their command", count_state(STATE_WAITING),
                       model.live_total()));
      wait_cycles(1);
    end
    if (model.expected_rejects.size() != 0)
      fail($sformatf("probe of every die: %s owed", describe_reject(model.expected_rejects[0])));
  endtask

  // FILL EVERY CONTEXT
  // Every slot of every die is taken, and one first failure more per die is rejected. The decoder then
  // answers every command in a shuffled order, first with a failure and then with a pass, so that each
  // report has to find its context by tag among full dies while other slots of the same number change.
  task automatic answer_held(logic [1:0] kind);
    int order [$];
    int pick;
    int index;
    logic [63:0] word;
    foreach (held_command[position])
      order.push_back(position);
    for (int position = order.size() - 1; position > 0; position--) begin
      pick = random_below(position + 1);
      index = order[position];
      order[position] = order[pick];
      order[pick] = index;
    end
    foreach (order[position]) begin
      word = held_command[order[position]];
      link_push(report_packet(kind, word[61:46], 4'(held_channel[order[position]]), word[45:42], word[41:28],
                              word[27:16], 12'h010, word[15:10]), cycle);
    end
    held_command.delete();
    held_channel.delete();
  endtask

  task automatic wait_all_out(string what);
    longint start;
    start = cycle;
    while (!link_idle() || held_command.size() != model.live_total()) begin
      if (cycle - start > DRAIN_LIMIT)
        fail($sformatf("%s: %0d of %0d contexts have their command", what, held_command.size(),
                       model.live_total()));
      wait_cycles(1);
    end
  endtask

  task automatic fill_every_context();
    logic [15:0] tag;
    stage = "fill";
    egr_ready_mode = 1;
    all_channels(100, 100);

    // MAX_HARD is 2, so that a retry count one too high turns the retry soft
    write_config(ADDRESS_SOFT, {9'h0, 3'd2, 1'b0, 3'd3, 12'hfff, 4'd2});
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int die = 0; die < DIES; die++)
        hold_die[channel][die] = 1'b1;
    for (int round = 0; round <= model.contexts_per_die; round++)
      for (int die = 0; die < DIES; die++)
        for (int channel = 0; channel < CHANNELS; channel++)
          first_failure(channel, die, 1'b0, tag);
    wait_all_out("fill");
    if (model.live_total() != CHANNELS * DIES * model.contexts_per_die)
      fail($sformatf("fill: %0d contexts live", model.live_total()));

    answer_held(KIND_FAILURE);
    wait_all_out("fill, retries");
    answer_held(KIND_PASS);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int die = 0; die < DIES; die++)
        hold_die[channel][die] = 1'b0;
    wait_settled("fill, passes", DRAIN_LIMIT);
  endtask

  // WORKLOAD
  task automatic run_workload();
    int first;
    int hard_before;
    real figure;
    soft_channels = '1;
    soft_target = 2;
    hard_permille = 150;
    soft_fail_percent = 0;
    traffic_on = 1'b1;

    // warm up until a backlog of finished maps waits for egress
    while (count_state(STATE_MAP) < 12) begin
      if (cycle > 20000)
        fail("workload: egress never saturated");
      wait_cycles(16);
    end

    // The maps in the buffers at this point keep egress busy for the whole window.
    soft_target = 0;
    egr_ready_mode = 1;
    first = map_starts.size() + 1;
    hard_before = model.commands_hard;
    while (map_starts.size() < first + 17) begin
      if (count_state(STATE_MAP) == 0 && !map_open)
        fail("workload: egress ran dry inside the measurement window");
      wait_cycles(1);
    end
    figure = real'(map_starts[first + 16] - map_starts[first]) / 16.0;
    if (!failed)
      $display("FIGURE egress_cycles_per_codeword %0.2f", figure);
    if (model.commands_hard - hard_before < 32)
      fail($sformatf("workload: only %0d hard retries during saturated egress", model.commands_hard - hard_before));
    $display("workload: %0d hard commands during the window, %0d maps in all", model.commands_hard - hard_before,
             model.maps_done);
    traffic_on = 1'b0;
    egr_ready_mode = 0;
  endtask

  // IDLE DISPATCH LATENCY
  task automatic run_latency();
    logic [15:0] tag;
    longint latency;
    longint worst;
    all_channels(100, 100);
    pass_percent = 100;
    decoder_delay = 8;
    worst = 0;
    for (int round = 0; round < 2; round++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        wait_settled("latency probe", 2000);
        wait_cycles(8);
        first_failure(channel, round == 0 ? 2 : 13, 1'b0, tag);
        watch_tag(tag);
        wait_command(int'(tag), 200, "latency");

        // the command sampled at edge c was launched at edge c - 1
        latency = watch_command[int'(tag)] - 1 - watch_accept[int'(tag)];
        if (latency > worst)
          worst = latency;
      end
    end
    if (!failed)
      $display("FIGURE idle_dispatch_latency_cycles %0d", worst);
    if (worst > 14)
      fail($sformatf("idle dispatch latency %0d cycles, above 14", worst));
  endtask

  // BURST AND REPORTS TO ONE DIE
  task automatic run_burst();
    logic [15:0] tags [32];
    logic [15:0] die_tags [6];
    longint first;
    longint last;
    real interval;
    rdu_context entry;
    logic [13:0] block;

    all_channels(100, 100);
    pass_percent = 100;
    decoder_delay = 16;
    wait_settled("burst setup", 2000);
    for (int index = 0; index < 32; index++) begin
      first_failure(4 + index / 16, index % 16, 1'b0, tags[index]);
      watch_tag(tags[index]);
    end
    for (int index = 0; index < 32; index++)
      wait_command(int'(tags[index]), 1000, "burst");
    first = watch_command[int'(tags[0])];
    last = first;
    for (int index = 0; index < 32; index++) begin
      if (watch_command[int'(tags[index])] < first)
        first = watch_command[int'(tags[index])];
      if (watch_command[int'(tags[index])] > last)
        last = watch_command[int'(tags[index])];
    end
    interval = real'(last - first) / 31.0;
    if (!failed)
      $display("FIGURE burst_dispatch_interval_cycles %0.2f", interval);
    if (interval > 1.0)
      fail($sformatf("32 ready dies of one partition took %0d cycles to dispatch", last - first + 1));
    wait_settled("burst", 4000);

    // fill die 7 of channel 4 in consecutive cycles, plus one too many
    hold_die[4][7] = 1'b1;
    block = {3'd5, 11'(random_below(1 << 11))};
    for (int index = 0; index < 4; index++) begin
      die_tags[index] = new_tag();
      watch_tag(die_tags[index]);
      first_failure_at(4, 7, block, die_tags[index]);
    end
    first_failure_at(4, 7, block, new_tag());
    for (int index = 0; index < model.contexts_per_die; index++)
      wait_command(int'(die_tags[index]), 2000, "consecutive first failures");
    wait_cycles(40);
    drop_holds(4, 7);

    // A pass frees a slot and writes the history that a first failure reads in the next cycle.
    die_tags[4] = new_tag();
    die_tags[5] = new_tag();
    link_push(report_packet(KIND_PASS, die_tags[0], 4'd4, 4'd7, block, 12'h011, 12'h001, 6'd33), cycle);
    first_failure_at(4, 7, block, die_tags[4]);
    entry = model.find(4'd4, 4'd7, die_tags[1]);
    link_push(report_packet(KIND_FAILURE, die_tags[1], 4'd4, 4'd7, entry.block, entry.page, 12'h020,
                            entry.step), cycle);
    link_push(report_packet(KIND_PASS, die_tags[2], 4'd4, 4'd7, block, 12'h012, 12'h001, 6'd20), cycle);
    entry = model.find(4'd4, 4'd7, die_tags[3]);
    link_push(report_packet(KIND_FAILURE, die_tags[3], 4'd4, 4'd7, entry.block, entry.page, 12'h020,
                            entry.step), cycle);
    first_failure_at(4, 7, block, die_tags[5]);
    wait_settled("reports to one die", 6000);
    if (rejects_seen != 1)
      fail($sformatf("%0d rejects where one was expected", rejects_seen));

    for (int round = 0; round < 4 * DIES; round++)
      pick_round(round);
    reset_after_sense();
  endtask

  // PICK ORDER ROUNDS
  // One die of every channel is held off by die_ready while a soft context and hard ones turn ready in
  // consecutive cycles, and every die of every channel takes one round at each aging class. The soft command
  // is left waiting at the head of the queue, so that no sense data are owed when a reset ends the round.
  // Over its four rounds every die has its soft head picked from each of the four slots. In slot 0 the soft
  // head is followed by up to two more soft contexts and then a hard one, and in slot 1, 2 or 3 it follows
  // as many hard ones. Over the eight channels of one parity, each die number takes every soft slot twice at
  // every class.
  task automatic block_reset_pulse();
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_ready(2000);
  endtask

  task automatic pick_round(int round);
    logic [15:0] tag;
    logic [15:0] soft_tags [CHANNELS];
    int target [CHANNELS];
    int stalled [CHANNELS];
    bit probed [CHANNELS];
    int level;
    int soft_slot;
    int older_count;
    bit older_hard;
    bit waiting_ready;
    int done;
    longint start;
    longint window;
    rdu_context entry;

    stage = $sformatf("pick round %0d", round);
    all_channels(100, 100);
    pass_percent = 50;
    decoder_delay = 8;
    level = round / DIES;

    // Aging stops except in a window of 16 cycles per class, which holds exactly one tick per 16 cycles
    // because both writes take the same path. Every context turns ready before the window opens.
    link_push(config_packet(ADDRESS_AGING, 32'd15), cycle);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      target[channel] = (round + channel) % DIES;
      stalled[channel] = 0;
      probed[channel] = 1'b0;
      gate_die[channel][target[channel]] = 1'b1;
      fall_delay[channel][target[channel]] = 16;
      refuse_soft[channel] = 1'b1;

      // one to three contexts of the older kind, then the younger head
      soft_slot = (channel / 2 + target[channel] + level) % 4;
      older_hard = (soft_slot > 0);
      older_count = older_hard ? soft_slot : 1 + (channel / 2 + target[channel]) % 3;
      for (int index = 0; index < older_count; index++) begin
        first_failure(channel, target[channel], !older_hard, tag);
        if (index == 0 && !older_hard)
          soft_tags[channel] = tag;
      end
      first_failure(channel, target[channel], older_hard, tag);
      if (older_hard)
        soft_tags[channel] = tag;
    end
    if (level > 0) begin
      window = cycle + link_due.size() + 16;
      link_push(config_packet(ADDRESS_AGING, 32'd0), window);
      link_push(config_packet(ADDRESS_AGING, 32'd15), window + 16 * level);
    end
    while (!link_idle())
      wait_cycles(1);
    wait_cycles(12);

    for (int channel = 0; channel < CHANNELS; channel++)
      gate_die[channel][target[channel]] = 1'b0;
    start = cycle;
    done = 0;
    while (done < CHANNELS) begin
      if (cycle - start > 3000)
        fail($sformatf("pick round %0d: soft commands missing on %0d channels", round, CHANNELS - done));
      wait_cycles(1);
      done = 0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (presenting_command[channel] && presented[channel][63:62] == COMMAND_SOFT
            && presented[channel][61:46] == soft_tags[channel]) begin
          done++;

          // The picked soft context keeps its slot, so a report for it now is returned.
          if (!probed[channel]) begin
            entry = model.find(4'(channel), 4'(target[channel]), soft_tags[channel]);
            link_push(report_packet(KIND_PASS, entry.tag, entry.channel, entry.die, entry.block, entry.page,
                                    12'h001, entry.step), cycle);
            probed[channel] = 1'b1;
          end
          continue;
        end

        // the die must be picked soon after it is free and its die_ready is high
        waiting_ready = 1'b0;
        for (int index = 0; index < model.die_contexts[channel][target[channel]].size(); index++)
          if (model.die_contexts[channel][target[channel]][index].state == STATE_READY)
            waiting_ready = 1'b1;
        if (waiting_ready && model.owner[channel][target[channel]] == null && !presenting_command[channel]
            && die_ready[channel][target[channel]] === 1'b1)
          stalled[channel]++;
        else
          stalled[channel] = 0;
        if (stalled[channel] > 16)
          fail($sformatf("pick round %0d: ch%0d die %0d free with a ready context at class %0d but not picked",
                         round, channel, target[channel], level));
      end
    end

    start = cycle;
    while (!link_idle() || held_command.size() > 0 || model.expected_rejects.size() > 0) begin
      if (cycle - start > 2000)
        fail($sformatf("pick round %0d: %s", round, model.expected_rejects.size() > 0
                       ? {describe_reject(model.expected_rejects[0]), " owed"} : "decoder reports not taken"));
      wait_cycles(1);
    end
    wait_cycles(8);
    block_reset_pulse();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      refuse_soft[channel] = 1'b0;
      fall_delay[channel][target[channel]] = 0;
    end
  endtask

  // A soft command is accepted and reset comes before its sense starts. The data of that sense still
  // arrive after the reset, and the hard command that follows must wait until they are all delivered.
  task automatic reset_after_sense();
    logic [15:0] soft_tag;
    logic [15:0] hard_tag;
    rdu_context entry;
    longint start;
    stage = "reset after an accepted soft command";
    all_channels(100, 100);
    sense_hold_until[0] = cycle + 100000;
    first_failure(0, 0, 1'b1, soft_tag);
    start = cycle;
    do begin
      if (cycle - start > 500)
        fail("reset after sense: the soft command was not accepted");
      wait_cycles(1);
      entry = model.find(4'd0, 4'd0, soft_tag);
    end while (entry == null || entry.state != STATE_SENSING);
    refuse_soft[0] = 1'b1;
    wait_cycles(4);
    block_reset_pulse();
    refuse_soft[0] = 1'b0;
    sense_hold_until[0] = 0;
    for (int index = 0; index < sense_start[0].size(); index++)
      sense_start[0][index] = cycle + 200;
    if (sense_idle_seen[0])
      fail("reset after sense: ch0_sense_idle high while its sense is owed");
    first_failure(0, 0, 1'b0, hard_tag);
    watch_tag(hard_tag);
    wait_command(int'(hard_tag), 2000, "reset after sense");
    if (!sense_idle_seen[0])
      fail("reset after sense: hard command before ch0_sense_idle was high");
  endtask

  // RESET IN MID-TRAFFIC
  task automatic run_reset();
    int owed;
    logic [15:0] tag;
    logic [127:0] pass;
    all_channels(90, 60);
    soft_channels = '1;
    soft_target = 1;
    soft_fail_percent = 0;
    hard_permille = 150;
    traffic_on = 1'b1;
    wait_cycles(700);

    traffic_on = 1'b0;
    link_paused = 1'b1;
    while (presenting)
      wait_cycles(1);
    wait_cycles(40);
    owed = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (sense_queue[channel].size() > 0)
        owed++;
    if (owed < 8)
      fail($sformatf("reset: only %0d channels owe sense data before the reset", owed));

    rst_n = 1'b0;
    wait_cycles(GRACE + 2);
    link_paused = 1'b0;
    if (lost_passes.size() == 0)
      fail("reset: no hard context was lost at the reset");
    $display("reset: %0d channels owe sense data, %0d contexts lost with a command out", owed, lost_passes.size());
    wait_cycles(24);
    rst_n = 1'b1;
    wait_cycles(1);
    owed = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (sense_queue[channel].size() > 0)
        owed++;
    if (owed == 0)
      fail("reset: no sense data still arriving after the reset");
    all_channels(90, 95);
    egr_ready_percent = 95;
    wait_ready(2000);
    wait_cycles(1);
    if (first_accept_cycle != first_ready_cycle)
      fail($sformatf("reset: the waiting report was taken at cycle %0d, rpt_ready first rose at %0d",
                     first_accept_cycle, first_ready_cycle));

    // a first failure behind each lost read starts from the shift history
    for (int index = 0; index < lost_passes.size() && index < 32; index++) begin
      pass = lost_passes[index];
      first_failure_at(int'(pass[109:106]), int'(pass[105:102]), pass[101:88], new_tag());
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      first_failure(channel, 1, 1'b0, tag);
      first_failure(channel, 2, 1'b1, tag);
    end
    wait_cycles(200);
    hard_permille = 60;
    soft_target = 0;
    traffic_on = 1'b1;
    wait_cycles(600);
  endtask

  // CONFIGURATION WRITES IN TRAFFIC
  task automatic run_config();
    rdu_context entry;
    logic [15:0] tag;
    logic [15:0] end_tag;
    logic [15:0] enabled_tag;
    logic [15:0] count_tag;
    int rejected;
    longint start;
    soft_channels = 16'h000f;
    soft_target = 1;
    hard_permille = 60;
    pass_percent = 80;
    soft_fail_percent = 0;
    excluded[14][15] = 1'b1;
    excluded[13][14] = 1'b1;

    // SENSES below three counts as three
    write_config(ADDRESS_SOFT, {9'h0, 3'd7, 1'b0, 3'd1, 12'hfff, 4'd8});
    traffic_on = 1'b1;
    wait_cycles(800);

    write_config(ADDRESS_RETRY, {18'h0, 6'd43, 2'b0, 6'd40});
    wait_cycles(2);

    // a fresh die and zone starts at DEFAULT_STEP, and a failure at LAST_STEP goes soft at LAST_STEP
    hold_die[14][15] = 1'b1;
    end_tag = new_tag();
    watch_tag(end_tag);
    first_failure_at(14, 15, 14'h3abc, end_tag);
    wait_command(int'(end_tag), 2000, "config: DEFAULT_STEP");
    drop_holds(14, 15);
    entry = model.find(4'd14, 4'd15, end_tag);
    link_push(report_packet(KIND_FAILURE, end_tag, 4'd14, 4'd15, entry.block, entry.page, 12'h010, 6'd43), cycle);
    wait_cycles(600);

    // five senses at a wider spacing, and soft after two hard retries
    soft_channels = '0;
    failure_weights = 12'h400;
    fail_limit = 1;
    write_config(ADDRESS_SOFT, {9'h0, 3'd3, 1'b0, 3'd5, 12'h600, 4'd2});
    while (!link_idle())
      wait_cycles(1);
    fail_limit = 2;
    soft_channels = 16'h0f00;

    // a context of die 14 of ch13 fails twice
    count_tag = new_tag();
    hold_die[13][14] = 1'b1;
    first_failure_at(13, 14, 14'h1b2c, count_tag);
    for (int failures = 0; failures < 2; failures++) begin
      start = cycle;
      do begin
        if (cycle - start > 2000)
          fail($sformatf("config: no hard command after %0d failures of tag %h", failures, count_tag));
        wait_cycles(1);
        entry = model.find(4'd13, 4'd14, count_tag);
      end while (entry == null || entry.state != STATE_WAITING);
      drop_holds(13, 14);
      hold_die[13][14] = 1'b1;
      link_push(report_packet(KIND_FAILURE, count_tag, 4'd13, 4'd14, entry.block, entry.page, 12'h010, entry.step),
                cycle);
      while (!link_idle())
        wait_cycles(1);
    end
    start = cycle;
    while (entry.state != STATE_SENSING) begin
      if (cycle - start > 2000)
        fail($sformatf("config: no soft sequence after two failures of tag %h", count_tag));
      wait_cycles(1);
    end
    hold_die[13][14] = 1'b0;
    wait_cycles(200);

    // no new soft context until the last write
    soft_channels = '0;
    fail_limit = 1;
    wait_cycles(200);

    write_config(ADDRESS_AGING, 32'h0);
    write_config(8'h03, 32'hffff_ffff);
    write_config(8'h81, 32'h0);

    // disable channels 5 and 12 once they are empty
    hard_channels = 16'hffff & ~16'h1020;
    soft_channels = '0;
    stage = "emptying channels 5 and 12";
    while (channel_load(5) + channel_load(12) != 0)
      wait_cycles(1);
    write_config(ADDRESS_CHANNEL_ENABLE, 32'h0000_efdf);
    wait_cycles(2);
    rejected = rejects_seen;
    for (int index = 0; index < 3; index++) begin
      first_failure(5, index, 1'b0, tag);
      first_failure(12, index, 1'b1, tag);
    end
    link_push(report_packet(KIND_PASS, new_tag(), 4'd12, 4'd3, 14'h0, 12'h0, 12'h0, 6'd5), cycle);
    wait_cycles(300);
    if (rejects_seen - rejected != 7)
      fail($sformatf("config: %0d rejects for a disabled channel, 7 expected", rejects_seen - rejected));
    write_config(ADDRESS_CHANNEL_ENABLE, 32'h0000_ffff);
    wait_cycles(2);
    first_failure(5, 3, 1'b0, enabled_tag);
    watch_tag(enabled_tag);
    hard_channels = '1;
    wait_command(int'(enabled_tag), 2000, "config: channel 5 enabled again");

    write_config(ADDRESS_SOFT, {9'h0, 3'd3, 1'b0, 3'd4, 12'h700, 4'd4});
    failure_weights = 12'h800;
    fail_limit = 99;
    wait_cycles(600);

    writes_in_traffic();
  endtask

  // WRITES THAT MEET OPEN CONTEXTS
  // Every register field is written in traffic with no wait for a quiet moment. Each write is counted against
  // the state of every context it meets, from the model in the cycle the write is taken on rpt_*, and every
  // pair of register and state in the interface's table must be met at least once. Directed contexts on dies
  // 8 to 11 of channels 0 to 5, dies 5 and 6 of channel 3 and dies 1 to 8 of channel 9 take the sharp cases,
  // with their reports sent by the phase. Each case compares the commands that follow its report with those the model gave at the report.
  function automatic int state_column(rdu_context entry);
    case (entry.state)
      STATE_READY: return entry.is_soft ? 1 : 0;
      STATE_SENSING: return 2;
      STATE_MAP: return 3;
      default: return 4;
    endcase
  endfunction

  function automatic void tally_write(logic [127:0] packet);
    logic [31:0] data;
    logic [15:0] channels;
    bit rows [ROWS];
    int column;
    data = packet[31:0];
    channels = '1;
    foreach (rows[row])
      rows[row] = 1'b0;
    case (packet[119:112])
      ADDRESS_RETRY: begin
        rows[0] = data[5:0] != model.default_step;
        rows[1] = data[13:8] != model.last_step;
      end
      ADDRESS_SOFT: begin
        rows[2] = data[3:0] != model.max_hard;
        rows[3] = data[15:4] != model.soft_weight;
        rows[4] = data[18:16] != model.senses_field || data[22:20] != model.delta;
      end
      ADDRESS_AGING: rows[5] = data[3:0] != model.aging_shift;
      ADDRESS_CHANNEL_ENABLE: begin
        channels = data[15:0] ^ model.channel_enable;
        rows[6] = channels != '0;
      end
      default: ;
    endcase
    foreach (rows[row]) begin
      if (!rows[row])
        continue;
      row_writes[row]++;
      foreach (model.contexts[key])
        if (channels[model.contexts[key].channel]) begin
          column = state_column(model.contexts[key]);
          met[row][column]++;
        end
    end
  endfunction

  task automatic report_meetings();
    for (int row = 0; row < ROWS; row++)
      $display("config writes %s: %0d writes met %0d ready hard, %0d ready soft, %0d sensing, %0d maps, %0d waiting",
               row_names[row], row_writes[row], met[row][0], met[row][1], met[row][2], met[row][3], met[row][4]);
    for (int row = 0; row < ROWS; row++) begin
      if (met[row][0] + met[row][1] == 0)
        fail($sformatf("config: %s was never written while a context was ready", row_names[row]));
      if (met[row][2] + met[row][3] == 0)
        fail($sformatf("config: %s was never written while a soft sequence ran", row_names[row]));
      if (met[row][4] == 0)
        fail($sformatf("config: %s was never written while a context waited for its report", row_names[row]));
    end
  endtask

  // directed cases
  function automatic void note_case(int tag, outcome_e outcome, rdu_context touched);
    case_record record;
    record = case_open[tag];
    case_open.delete(tag);
    record.accepted = 1'b1;
    record.outcome = outcome;
    record.mark = command_log[tag].size();
    if (touched != null && touched.state == STATE_READY && outcome != OUTCOME_REJECTED)
      for (int index = 0; index < (touched.is_soft ? touched.senses : 1); index++)
        record.expected.push_back(touched.command_word(index));
  endfunction

  task automatic expect_case(logic [15:0] tag, int channel, int die, bit rejected, string what);
    case_record record;
    record = new();
    record.tag = tag;
    record.channel = channel;
    record.die = die;
    record.rejected = rejected;
    record.what = what;
    cases.push_back(record);
    case_open[int'(tag)] = record;
    if (!command_log.exists(int'(tag)))
      command_log[int'(tag)] = {};
  endtask

  task automatic send_case(logic [1:0] kind, logic [15:0] tag, int channel, int die, logic [13:0] block,
                           logic [11:0] page, logic [11:0] weight, logic [5:0] step, bit rejected, string what);
    expect_case(tag, channel, die, rejected, what);
    link_push(report_packet(kind, tag, 4'(channel), 4'(die), block, page, weight, step), cycle);
  endtask

  task automatic open_case(int channel, int die, logic [2:0] zone, logic [11:0] weight, bit rejected, string what,
                           output logic [15:0] tag);
    tag = new_tag();
    planned[channel][die]++;
    send_case(KIND_FAILURE, tag, channel, die, {zone, 11'(random_below(2048))}, 12'(random_below(1 << 12)), weight,
              6'(random_below(64)), rejected, what);
  endtask

  function automatic bit is_held(int channel, logic [15:0] tag);
    foreach (held_command[index])
      if (held_channel[index] == channel && held_command[index][61:46] == tag)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_held(int channel, logic [15:0] tag, string what);
    longint start;
    start = cycle;
    while (!is_held(channel, tag)) begin
      if (cycle - start > 8000)
        fail($sformatf("config: %s: no hard command for ch%0d tag %h", what, channel, tag));
      wait_cycles(1);
    end
  endtask

  // The decoder answers a held command with the report that the case needs, at the step of the command.
  task automatic answer_case(logic [1:0] kind, int channel, logic [15:0] tag, logic [11:0] weight, bit rejected,
                             string what);
    logic [63:0] word;
    for (int index = 0; index < held_command.size(); index++)
      if (held_channel[index] == channel && held_command[index][61:46] == tag) begin
        word = held_command[index];
        held_channel.delete(index);
        held_command.delete(index);
        send_case(kind, tag, channel, int'(word[45:42]), word[41:28], word[27:16], weight, word[15:10], rejected,
                  what);
        return;
      end
    fail($sformatf("config: %s: no held command for ch%0d tag %h", what, channel, tag));
  endtask

  task automatic wait_context(int channel, int die, logic [15:0] tag, context_state_e state, string what);
    rdu_context entry;
    longint start;
    start = cycle;
    forever begin
      entry = model.find(4'(channel), 4'(die), tag);
      if (entry != null && entry.state == state)
        break;
      if (cycle - start > 12000)
        fail($sformatf("config: %s: ch%0d die %0d tag %h never %s", what, channel, die, tag, state.name()));
      wait_cycles(1);
    end
  endtask

  task automatic wait_open(int channel, int die, logic [15:0] tag, string what);
    longint start;
    start = cycle;
    while (model.find(4'(channel), 4'(die), tag) == null) begin
      if (cycle - start > 2000)
        fail($sformatf("config: %s: ch%0d die %0d tag %h never opened", what, channel, die, tag));
      wait_cycles(1);
    end
  endtask

  task automatic wait_closed(int channel, int die, logic [15:0] tag, string what);
    longint start;
    start = cycle;
    while (model.find(4'(channel), 4'(die), tag) != null) begin
      if (cycle - start > 12000)
        fail($sformatf("config: %s: ch%0d die %0d tag %h still open", what, channel, die, tag));
      wait_cycles(1);
    end
  endtask

  task automatic require(bit condition, string what);
    if (!condition)
      fail($sformatf("config: case not met: %s", what));
  endtask

  function automatic string case_commands(logic [63:0] words [$]);
    string text;
    if (words.size() == 0)
      return "no command";
    text = $sformatf("%s step %0d", words[0][63:62] == COMMAND_SOFT ? "soft" : "hard", words[0][15:10]);
    if (words[0][63:62] == COMMAND_SOFT) begin
      text = {text, " offsets"};
      foreach (words[index])
        text = {text, $sformatf(" %0d", $signed(words[index][9:4]))};
    end
    return text;
  endfunction

  task automatic confirm_cases();
    case_record record;
    longint start;
    int tag;
    foreach (cases[index]) begin
      record = cases[index];
      tag = int'(record.tag);
      stage = $sformatf("case %s", record.what);
      start = cycle;
      while (!record.accepted) begin
        if (cycle - start > DRAIN_LIMIT)
          fail($sformatf("config: %s: the report of ch%0d tag %h was never taken", record.what, record.channel, tag));
        wait_cycles(1);
      end
      if (record.rejected != (record.outcome == OUTCOME_REJECTED))
        fail($sformatf("config: %s did not happen: the model gave %s for ch%0d die %0d tag %h", record.what,
                       record.outcome.name(), record.channel, record.die, tag));
      while (command_log[tag].size() < record.mark + record.expected.size()) begin
        if (cycle - start > DRAIN_LIMIT)
          fail($sformatf("config: %s: ch%0d tag %h has %0d of its %0d commands", record.what, record.channel, tag,
                         command_log[tag].size() - record.mark, record.expected.size()));
        wait_cycles(1);
      end
      foreach (record.expected[position])
        if (command_log[tag][record.mark + position] !== record.expected[position])
          fail($sformatf("config: %s: ch%0d command %s, the model gave %s at the report", record.what, record.channel,
                         describe_command(command_log[tag][record.mark + position]),
                         describe_command(record.expected[position])));
      $display("config case %s: ch%0d die %0d tag %h %s, %s", record.what, record.channel, record.die, record.tag,
               record.outcome.name(), case_commands(record.expected));
    end
  endtask

  task automatic write_now(logic [7:0] address, logic [31:0] data, logic [127:0] follow = '0);
    longint start;
    longint taken;
    stage = $sformatf("write of register %h in traffic", address);
    start = cycle;
    while (count_ready(1'b0) == 0 || count_ready(1'b1) == 0 || count_state(STATE_SENSING) == 0
           || count_state(STATE_WAITING) == 0) begin
      if (cycle - start > 4000)
        fail($sformatf("config: no moment with contexts in every state for the write of register %h", address));
      wait_cycles(1);
    end
    taken = config_accepted;
    link_push(config_packet(address, data), cycle);
    if (follow != '0)
      link_push(follow, cycle);
    while (config_accepted == taken) begin
      if (cycle - start > 8000)
        fail($sformatf("config: write of register %h never taken", address));
      wait_cycles(1);
    end
  endtask

  function automatic int count_ready(bit is_soft);
    int count;
    count = 0;
    foreach (model.contexts[key])
      if (model.contexts[key].state == STATE_READY && model.contexts[key].is_soft == is_soft)
        count++;
    return count;
  endfunction

  function automatic logic [31:0] retry_value(logic [5:0] default_step, logic [5:0] last_step);
    return {18'h0, last_step, 2'b0, default_step};
  endfunction

  function automatic logic [31:0] soft_value(logic [3:0] max_hard, logic [11:0] weight, logic [2:0] senses,
                                             logic [2:0] delta);
    return {9'h0, delta, 1'b0, senses, weight, max_hard};
  endfunction

  task automatic store_history(int channel, int die, logic [2:0] zone, logic [5:0] step);
    link_push(report_packet(KIND_PASS, new_tag(), 4'(channel), 4'(die), {zone, 11'(random_below(2048))}, 12'h0,
                            12'h001, step), cycle);
  endtask

  function automatic logic [2:0] fresh_zone(int channel, int die);
    for (int zone = 0; zone < ZONES; zone++)
      if (!model.history_valid[channel][die][zone])
        return 3'(zone);
    return 3'd7;
  endfunction

  function automatic bit channel_busy(int channel, int first_die, int last_die);
    for (int die = first_die; die <= last_die; die++)
      if (planned[channel][die] != 0 || model.live[channel][die] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic writes_in_traffic();
    rdu_context entry;
    logic [15:0] above_last;
    logic [15:0] at_last;
    logic [15:0] pass_above;
    logic [15:0] pass_again;
    logic [15:0] ready_hard;
    logic [15:0] ready_soft;
    logic [15:0] count_two;
    logic [15:0] count_one;
    logic [15:0] count_zero;
    logic [15:0] zero_waiting;
    logic [15:0] zero_light;
    logic [15:0] zero_heavy;
    logic [15:0] weight_waiting;
    logic [15:0] default_waiting;
    logic [15:0] default_fresh;
    logic [15:0] map_leaving;
    logic [15:0] sensing;
    logic [15:0] kept_failure;
    logic [15:0] kept_pass;
    logic [15:0] kept_retry;
    logic [15:0] retry_waiting;
    logic [15:0] retry_ready;
    logic [15:0] retry_disabled;
    logic [15:0] fill_tag;
    logic [15:0] filler;
    logic [15:0] first_disabled;
    logic [15:0] pass_disabled;
    logic [15:0] full_tag;
    logic [15:0] parked_hard [2];
    logic [15:0] parked_soft [2];
    logic [15:0] returned [$];
    int returned_channels [$];
    int returned_dies [$];
    logic [2:0] zone;
    longint start;
    longint phase_start;
    longint writes_done;

    stage = "writes that meet open contexts";
    phase_start = cycle;
    meeting = 1'b1;
    soft_channels = 16'hfc00;
    hard_channels = '1;
    soft_target = 1;
    hard_permille = 80;
    pass_percent = 75;
    soft_fail_percent = 0;
    failure_weights = 12'h0c0;
    fail_limit = 99;
    all_channels(90, 100);
    for (int channel = 0; channel < 6; channel++)
      for (int die = 8; die < 12; die++)
        excluded[channel][die] = 1'b1;
    for (int die = 1; die < 9; die++)
      excluded[ENABLE_CHANNEL][die] = 1'b1;
    excluded[RETRY_CHANNEL][5] = 1'b1;
    excluded[RETRY_CHANNEL][6] = 1'b1;

    // READY OVER EVERY WRITE
    // A hard and a soft context wait on die 13 of ch6 and ch7, held off by die_ready until the last write.
    // These channels take no soft traffic, so the soft ones find a free buffer and form no aged hold.
    for (int channel = 6; channel < 8; channel++) begin
      excluded[channel][PARK_DIE] = 1'b1;
      gate_die[channel][PARK_DIE] = 1'b1;
    end
    wait_cycles(4);
    for (int channel = 6; channel < 8; channel++) begin
      open_case(channel, PARK_DIE, 3'd4, LIGHT, 1'b0, "ready hard over every write", parked_hard[channel - 6]);
      open_case(channel, PARK_DIE, 3'd4, HEAVY, 1'b0, "ready soft over every write", parked_soft[channel - 6]);
    end
    for (int channel = 6; channel < 8; channel++) begin
      wait_context(channel, PARK_DIE, parked_hard[channel - 6], STATE_READY, "parked hard");
      wait_context(channel, PARK_DIE, parked_soft[channel - 6], STATE_READY, "parked soft");
    end

    // BASELINE
    write_now(ADDRESS_RETRY, retry_value(6'd12, 6'd50));
    write_now(ADDRESS_SOFT, soft_value(4'd8, 12'h800, 3'd3, 3'd2));

    // CH9 CONTEXTS
    // The soft sequence of die 4 starts here, so that it senses while the other writes are made.
    stage = "dies 1 to 8 of ch9 emptied";
    start = cycle;
    while (channel_busy(ENABLE_CHANNEL, 1, 8)) begin
      if (cycle - start > 12000)
        fail("config: dies 1 to 8 of ch9 still busy");
      wait_cycles(1);
    end
    for (int die = 1; die < 4; die++)
      hold_die[ENABLE_CHANNEL][die] = 1'b1;
    open_case(9, 4, 3'd0, HEAVY, 1'b0, "soft sequence whose map leaves while ch9 is disabled", map_leaving);
    open_case(9, 1, 3'd0, LIGHT, 1'b0, "first failure waiting when ch9 is disabled", kept_failure);
    open_case(9, 2, 3'd0, LIGHT, 1'b0, "first failure waiting when ch9 is disabled", kept_pass);
    for (int slot = 1; slot < model.contexts_per_die; slot++)
      open_case(9, 2, 3'd0, LIGHT, 1'b0, "first failure filling die 2 of ch9", filler);
    wait_open(9, 4, map_leaving, "first soft sequence of ch9");

    // DIRECTED CONTEXTS
    store_history(0, 8, 3'd1, 6'd30);
    store_history(1, 8, 3'd1, 6'd20);
    store_history(2, 8, 3'd1, 6'd35);
    store_history(3, 8, 3'd1, 6'd40);
    store_history(3, 9, 3'd1, 6'd40);
    for (int channel = 0; channel < 3; channel++)
      store_history(channel, 9, 3'd2, 6'd5);
    store_history(5, 10, 3'd2, 6'd5);
    store_history(3, 10, 3'd2, 6'd5);
    for (int channel = 0; channel < 6; channel++)
      for (int die = 8; die < 12; die++)
        hold_die[channel][die] = 1'b1;
    gate_die[3][8] = 1'b1;
    gate_die[3][9] = 1'b1;
    wait_cycles(4);
    open_case(0, 8, 3'd1, LIGHT, 1'b0, "first failure from an entry of 30", above_last);
    open_case(1, 8, 3'd1, LIGHT, 1'b0, "first failure from an entry of 20", at_last);
    open_case(2, 8, 3'd1, LIGHT, 1'b0, "first failure from an entry of 35", pass_above);
    open_case(3, 8, 3'd1, LIGHT, 1'b0, "ready hard at 40 over a LAST_STEP write of 20", ready_hard);
    open_case(3, 9, 3'd1, HEAVY, 1'b0, "ready soft at 40 over RETRY and SOFT writes", ready_soft);
    open_case(0, 9, 3'd2, LIGHT, 1'b0, "first failure from an entry of 5", count_two);
    open_case(1, 9, 3'd2, LIGHT, 1'b0, "first failure from an entry of 5", count_one);
    open_case(2, 9, 3'd2, LIGHT, 1'b0, "first failure from an entry of 5", count_zero);
    open_case(3, 10, 3'd2, LIGHT, 1'b0, "first failure from an entry of 5", zero_waiting);
    open_case(5, 10, 3'd2, LIGHT, 1'b0, "first failure from an entry of 5", weight_waiting);
    zone = fresh_zone(1, 11);
    require(!model.history_valid[1][11][zone], "a zone of ch1 die 11 with no shift-history entry");
    open_case(1, 11, zone, LIGHT, 1'b0, "first failure at DEFAULT_STEP 12", default_waiting);
    for (int failures = 0; failures < 2; failures++) begin
      wait_held(0, count_two, "retry count 2");
      answer_case(KIND_FAILURE, 0, count_two, LIGHT, 1'b0, "hard retry before MAX_HARD is lowered");
    end
    wait_held(1, count_one, "retry count 1");
    answer_case(KIND_FAILURE, 1, count_one, LIGHT, 1'b0, "hard retry before MAX_HARD is lowered");
    wait_held(0, above_last, "waiting at 30");
    wait_held(1, at_last, "waiting at 20");
    wait_held(2, pass_above, "waiting at 35");
    wait_held(0, count_two, "waiting with count 2");
    wait_held(1, count_one, "waiting with count 1");
    wait_held(2, count_zero, "waiting with count 0");
    wait_held(3, zero_waiting, "waiting with count 0");
    wait_held(5, weight_waiting, "waiting with count 0");
    wait_held(1, default_waiting, "waiting at DEFAULT_STEP");
    wait_context(3, 8, ready_hard, STATE_READY, "ready hard");
    wait_context(3, 9, ready_soft, STATE_READY, "ready soft");

    // LAST_STEP LOWERED TO 20, DEFAULT_STEP RAISED TO 33
    write_now(ADDRESS_RETRY, retry_value(6'd33, 6'd20));
    entry = model.find(4'd0, 4'd8, above_last);
    require(entry.state == STATE_WAITING && entry.step > model.last_step, "ch0 waiting above LAST_STEP");
    answer_case(KIND_FAILURE, 0, above_last, LIGHT, 1'b0, "failure at a step above a lowered LAST_STEP");
    entry = model.find(4'd1, 4'd8, at_last);
    require(entry.state == STATE_WAITING && entry.step == model.last_step, "ch1 waiting at LAST_STEP");
    answer_case(KIND_FAILURE, 1, at_last, LIGHT, 1'b0, "failure at a step equal to a lowered LAST_STEP");
    entry = model.find(4'd2, 4'd8, pass_above);
    require(entry.state == STATE_WAITING && entry.step > model.last_step, "ch2 waiting above LAST_STEP");
    answer_case(KIND_PASS, 2, pass_above, LIGHT, 1'b0, "pass at a step above a lowered LAST_STEP");
    entry = model.find(4'd3, 4'd8, ready_hard);
    require(entry.state == STATE_READY && entry.step > model.last_step, "ch3 ready above LAST_STEP");
    gate_die[3][8] = 1'b0;
    answer_case(KIND_FAILURE, 1, default_waiting, LIGHT, 1'b0, "failure of a context opened before DEFAULT_STEP 33");
    zone = fresh_zone(0, 11);
    require(!model.history_valid[0][11][zone], "a zone of ch0 die 11 with no shift-history entry");
    open_case(0, 11, zone, LIGHT, 1'b0, "first failure after DEFAULT_STEP 33, above LAST_STEP", default_fresh);
    wait_closed(2, 8, pass_above, "pass above LAST_STEP");
    require(model.history_valid[2][8][1] && model.history_step[2][8][1] > model.last_step,
            "ch2 die 8 entry above LAST_STEP");
    open_case(2, 8, 3'd1, LIGHT, 1'b0, "first failure from that pass, above LAST_STEP", pass_again);
    wait_held(2, pass_again, "first failure above LAST_STEP");
    answer_case(KIND_FAILURE, 2, pass_again, LIGHT, 1'b0, "failure of a first failure above LAST_STEP");

    // Traffic that meets LAST_STEP 20 turns soft, which fills the map buffers, so the table is restored soon.
    write_now(ADDRESS_RETRY, retry_value(6'd12, 6'd50));

    // MAX_HARD LOWERED TO 2, FOUR SENSES AT A SPACING OF 3
    write_now(ADDRESS_SOFT, soft_value(4'd2, 12'h800, 3'd4, 3'd3));
    entry = model.find(4'd0, 4'd9, count_two);
    require(entry.state == STATE_WAITING && entry.hard_count >= int'(model.max_hard) && entry.step < model.last_step,
            "ch0 waiting with a count at MAX_HARD");
    entry = model.find(4'd1, 4'd9, count_one);
    require(entry.state == STATE_WAITING && entry.hard_count + 1 == int'(model.max_hard)
            && entry.step < model.last_step, "ch1 waiting with a count one below MAX_HARD");
    entry = model.find(4'd2, 4'd9, count_zero);
    require(entry.state == STATE_WAITING && entry.hard_count + 1 < int'(model.max_hard), "ch2 waiting below MAX_HARD");

    // The soft context of die 9 of ch0 stays ready over the next SENSES and DELTA write.
    gate_die[0][9] = 1'b1;
    wait_cycles(4);
    answer_case(KIND_FAILURE, 0, count_two, LIGHT, 1'b0, "count above a lowered MAX_HARD, ready over a SENSES write");
    answer_case(KIND_FAILURE, 1, count_one, LIGHT, 1'b0, "count reaching a lowered MAX_HARD");
    answer_case(KIND_FAILURE, 2, count_zero, LIGHT, 1'b0, "count below a lowered MAX_HARD");
    wait_context(0, 9, count_two, STATE_READY, "soft after MAX_HARD 2");
    wait_held(2, count_zero, "hard after MAX_HARD 2");

    // MAX_HARD 0, THREE SENSES AT A SPACING OF 1
    write_now(ADDRESS_SOFT, soft_value(4'd0, 12'h800, 3'd3, 3'd1));
    answer_case(KIND_FAILURE, 3, zero_waiting, LIGHT, 1'b0, "first retry under MAX_HARD 0");
    answer_case(KIND_FAILURE, 2, count_zero, LIGHT, 1'b0, "second retry under MAX_HARD 0");
    open_case(0, 10, 3'd3, LIGHT, 1'b0, "light first failure under MAX_HARD 0", zero_light);
    open_case(4, 10, 3'd3, HEAVY, 1'b0, "heavy first failure under MAX_HARD 0", zero_heavy);
    gate_die[0][9] = 1'b0;
    gate_die[3][9] = 1'b0;

    // SOFT_WEIGHT LOWERED TO 0x100
    write_now(ADDRESS_SOFT, soft_value(4'd8, 12'h100, 3'd3, 3'd2));
    entry = model.find(4'd5, 4'd10, weight_waiting);
    require(entry.state == STATE_WAITING && entry.hard_count + 1 < int'(model.max_hard) && entry.step < model.last_step
            && model.soft_weight <= 12'h200, "ch5 waiting over a SOFT_WEIGHT write");
    answer_case(KIND_FAILURE, 5, weight_waiting, 12'h200, 1'b0, "weight between the old and a lowered SOFT_WEIGHT");

    // AGING_SHIFT, AND THE BASELINE AGAIN
    write_now(ADDRESS_AGING, 32'h1);
    write_now(ADDRESS_AGING, 32'h4);
    write_now(ADDRESS_SOFT, soft_value(4'd8, 12'h800, 3'd3, 3'd2));

    // READY HARD RETRY OF CH9
    open_case(9, 3, 3'd0, LIGHT, 1'b0, "first failure of a hard retry of ch9", kept_retry);
    wait_held(9, kept_retry, "hard retry of ch9");
    gate_die[ENABLE_CHANNEL][3] = 1'b1;
    wait_cycles(4);
    answer_case(KIND_FAILURE, 9, kept_retry, LIGHT, 1'b0, "ready hard retry when ch9 is disabled");
    hold_die[ENABLE_CHANNEL][3] = 1'b0;
    wait_held(9, kept_failure, "waiting on ch9");
    wait_held(9, kept_pass, "waiting on ch9");
    wait_context(9, 3, kept_retry, STATE_READY, "ready hard retry of ch9");

    // HARD RETRIES OF CH3
    // Die 5 waits for the report of its first retry, and a retry of die 6 is ready, held off by die_ready.
    start = cycle;
    while (channel_busy(RETRY_CHANNEL, 5, 6)) begin
      if (cycle - start > 12000)
        fail("config: dies 5 and 6 of ch3 still busy");
      wait_cycles(1);
    end
    hold_die[RETRY_CHANNEL][5] = 1'b1;
    hold_die[RETRY_CHANNEL][6] = 1'b1;
    open_case(3, 5, 3'd0, LIGHT, 1'b0, "first failure of a hard retry of ch3", retry_waiting);
    open_case(3, 6, 3'd0, LIGHT, 1'b0, "first failure of a hard retry of ch3", retry_ready);
    wait_held(3, retry_waiting, "first command of ch3 die 5");
    answer_case(KIND_FAILURE, 3, retry_waiting, LIGHT, 1'b0, "hard retry of ch3 die 5");
    wait_held(3, retry_ready, "first command of ch3 die 6");
    gate_die[RETRY_CHANNEL][6] = 1'b1;
    wait_cycles(4);
    answer_case(KIND_FAILURE, 3, retry_ready, LIGHT, 1'b0, "ready hard retry when ch3 is disabled");
    wait_held(3, retry_waiting, "hard retry of ch3 die 5");
    wait_context(3, 6, retry_ready, STATE_READY, "ready hard retry of ch3");

    // The second sequence starts while the first one senses its last page, so that it is still sensing when
    // the bit is cleared. Egress stops once the first map is complete, which keeps that map in its buffer.
    // Where the first sequence has already finished, another one is opened on the same die.
    stage = "last sense of the first ch9 sequence";
    start = cycle;
    forever begin
      entry = model.find(4'd9, 4'd4, map_leaving);
      if (entry == null || entry.state == STATE_MAP) begin
        open_case(9, 4, 3'd0, HEAVY, 1'b0, "soft sequence whose map leaves while ch9 is disabled", map_leaving);
        wait_open(9, 4, map_leaving, "first soft sequence of ch9");
        continue;
      end
      if (entry.state == STATE_SENSING && entry.senses_done == entry.senses - 1)
        break;
      if (cycle - start > 16000)
        fail("config: the first soft sequence of ch9 never reached its last sense");
      wait_cycles(1);
    end
    open_case(9, 5, 3'd0, HEAVY, 1'b0, "soft sequence sensing when ch9 is disabled", sensing);
    wait_context(9, 4, map_leaving, STATE_MAP, "map of ch9");
    egr_ready_mode = 2;

    // CHANNEL_ENABLE CLEARED FOR CH3 AND CH9
    // Reports that match an open context are handled as usual, and the others are returned with reason 10.
    write_now(ADDRESS_CHANNEL_ENABLE, 32'h0000_fdf7);
    egr_ready_mode = 0;
    entry = model.find(4'd9, 4'd4, map_leaving);
    require(entry != null && entry.state == STATE_MAP, "a map of ch9 in its buffer at the write");
    answer_case(KIND_FAILURE, 9, kept_failure, LIGHT, 1'b0, "failure of a waiting context while ch9 is disabled");
    answer_case(KIND_PASS, 9, kept_pass, LIGHT, 1'b0, "pass of a waiting context while ch9 is disabled");
    open_case(9, 7, 3'd0, LIGHT, 1'b1, "first failure while ch9 is disabled", first_disabled);
    pass_disabled = new_tag();
    send_case(KIND_PASS, pass_disabled, 9, 8, 14'h0, 12'h0, 12'h001, 6'd9, 1'b1,
              "pass with no context while ch9 is disabled");
    answer_case(KIND_PASS, 3, retry_waiting, LIGHT, 1'b0, "pass of a waiting hard retry while ch3 is disabled");
    open_case(3, 5, 3'd0, LIGHT, 1'b1, "first failure of a new tag while ch3 is disabled", retry_disabled);
    gate_die[ENABLE_CHANNEL][3] = 1'b0;
    gate_die[RETRY_CHANNEL][6] = 1'b0;
    wait_held(3, retry_ready, "hard retry of ch3 picked after the write");
    require(!model.channel_enable[RETRY_CHANNEL], "ch3 still disabled at the pick of its ready retry");
    answer_case(KIND_PASS, 3, retry_ready, LIGHT, 1'b0, "pass of a hard retry picked while ch3 is disabled");

    // Only the reports that match no context come back, and the soft sequences run on.
    stage = "ch3 and ch9 disabled";
    returned = '{first_disabled, pass_disabled, retry_disabled};
    returned_channels = '{ENABLE_CHANNEL, ENABLE_CHANNEL, RETRY_CHANNEL};
    returned_dies = '{7, 8, 5};
    start = cycle;
    foreach (returned[index])
      while (!returned_tags.exists(int'(returned[index]))) begin
        if (cycle - start > 12000)
          fail($sformatf("config: the report of ch%0d tag %h was never returned", returned_channels[index],
                         returned[index]));
        wait_cycles(1);
      end
    wait_closed(9, 4, map_leaving, "map leaving while ch9 is disabled");
    wait_closed(9, 2, kept_pass, "pass of ch9 die 2 while disabled");
    wait_closed(3, 5, retry_waiting, "pass of ch3 die 5 while disabled");
    wait_closed(3, 6, retry_ready, "pass of ch3 die 6 while disabled");
    entry = model.find(4'd9, 4'd1, kept_failure);
    require(entry != null && entry.hard_count == 1, "ch9 failure context retried");
    require(model.live[ENABLE_CHANNEL][2] == model.contexts_per_die - 1, "a slot of die 2 of ch9 freed by its pass");
    require(model.live[RETRY_CHANNEL][5] == 0, "the slot of ch3 die 5 freed by its pass");

    // CHANNEL_ENABLE SET AGAIN
    // The slot freed on die 2 of ch9 takes one first failure more, and the next one is rejected.
    foreach (returned[index])
      expect_case(returned[index], returned_channels[index], returned_dies[index], 1'b0, "report sent again");
    fill_tag = new_tag();
    full_tag = new_tag();
    planned[ENABLE_CHANNEL][2] += 2;
    expect_case(fill_tag, ENABLE_CHANNEL, 2, 1'b0, "first failure to the slot of die 2 of ch9 freed while disabled");
    expect_case(full_tag, ENABLE_CHANNEL, 2, 1'b1, "first failure to die 2 of ch9, full again");
    write_now(ADDRESS_CHANNEL_ENABLE, 32'h0000_ffff,
              report_packet(KIND_FAILURE, fill_tag, 4'(ENABLE_CHANNEL), 4'd2, 14'h0123, 12'h045, LIGHT, 6'd0));
    link_push(report_packet(KIND_FAILURE, full_tag, 4'(ENABLE_CHANNEL), 4'd2, 14'h0124, 12'h046, LIGHT, 6'd0), cycle);

    writes_done = cycle;
    for (int channel = 6; channel < 8; channel++)
      gate_die[channel][PARK_DIE] = 1'b0;
    confirm_cases();
    report_meetings();
    $display("config writes: from cycle %0d, last write at %0d, cases confirmed at %0d, %0d reports returned for a disabled channel and sent again",
             phase_start, writes_done, cycle, resent_count);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int die = 0; die < DIES; die++)
        gate_die[channel][die] = 1'b0;
    meeting = 1'b0;
  endtask

  // COMMAND BACK-PRESSURE
  task automatic run_backpressure();
    int hard_before;
    longint start;
    logic [15:0] tags [8];

    // eight hard contexts become ready on one channel while its cmd_ready is low
    all_channels(100, 100);
    cmd_ready_low_until[9] = cycle + 300;
    for (int die = 0; die < 8; die++) begin
      first_failure(9, 2 * die, 1'b0, tags[die]);
      watch_tag(tags[die]);
    end
    wait_cycles(200);
    if (cmd_valid[9] !== 1'b1)
      fail("backpressure: no command waiting on ch9 while cmd_ready is low");
    for (int die = 0; die < 8; die++)
      wait_command(int'(tags[die]), 600, "backpressure: commands after cmd_ready rose");

    all_channels(50, 95);
    soft_channels = 16'h5a5a;
    soft_target = 1;
    hard_permille = 120;
    traffic_on = 1'b1;
    hard_before = model.commands_hard;
    start = cycle;
    repeat (3000) begin
      if (cycle - start > 1500)
        soft_channels = '0;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (cycle >= cmd_ready_low_until[channel] && random_below(300) == 0)
          cmd_ready_low_until[channel] = cycle + 30 + random_below(220);
      wait_cycles(1);
    end
    if (model.commands_hard - hard_before < 100)
      fail($sformatf("backpressure: only %0d hard commands in 3000 cycles", model.commands_hard - hard_before));
    traffic_on = 1'b0;
    all_channels(90, 95);
  endtask

  // INTERLEAVED SOFT SEQUENCES
  // Two soft sequences on every channel fill both map buffers while egress is held. Soft contexts of every
  // other die must then wait, and as the maps drain each freed buffer goes to one of them. Channel 6 has a
  // hard and a soft first failure for one die in consecutive cycles.
  task automatic run_interleave();
    logic [15:0] tag;
    int dies [CHANNELS][2];
    longint start;
    all_channels(100, 100);
    soft_fail_percent = 0;
    pass_percent = 100;
    egr_ready_mode = 2;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      dies[channel][0] = (3 * channel) % DIES;
      dies[channel][1] = (3 * channel + 7) % DIES;
      if (channel == 6)
        first_failure(channel, dies[channel][0], 1'b0, tag);
      first_failure(channel, dies[channel][0], 1'b1, tag);
      first_failure(channel, dies[channel][1], 1'b1, tag);
    end
    start = cycle;
    while (model.finished.size() < 2 * CHANNELS) begin
      if (cycle - start > 12000)
        fail($sformatf("interleave: %0d maps finished of %0d", model.finished.size(), 2 * CHANNELS));
      wait_cycles(16);
    end

    write_config(ADDRESS_AGING, 32'd0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      refuse_soft[channel] = 1'b1;
      for (int die = 0; die < DIES; die++)
        if (die != dies[channel][0] && die != dies[channel][1])
          first_failure(channel, die, 1'b1, tag);
    end
    wait_cycles(300);

    egr_ready_mode = 1;
    start = cycle;
    while (model.maps_done < 2 * CHANNELS) begin
      if (cycle - start > 10000)
        fail($sformatf("interleave: %0d maps left of %0d", model.maps_done, 2 * CHANNELS));
      wait_cycles(16);
    end
    egr_ready_mode = 0;
    block_reset_pulse();
    for (int channel = 0; channel < CHANNELS; channel++)
      refuse_soft[channel] = 1'b0;
    second_buffer_first();
  endtask

  // SECOND BUFFER FIRST
  // On both channels of every odd partition the first map leaves while the second sequence is still being
  // sensed, so the second buffer finishes alone. A third sequence then refills the first buffer while egress
  // is held, and both maps must leave once each when egress runs again. Eight maps drain in fewer cycles
  // than one sequence takes to sense, so the second sequences need no hold.
  task automatic second_buffer_first();
    logic [15:0] first_tags [CHANNELS];
    logic [15:0] second_tags [CHANNELS];
    logic [15:0] tag;
    rdu_context entry;
    int ready;
    longint start;
    stage = "second buffer first";
    egr_ready_mode = 1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (channel % 4 < 2)
        continue;
      first_failure(channel, (channel + 1) % DIES, 1'b1, first_tags[channel]);
      first_failure(channel, (channel + 6) % DIES, 1'b1, second_tags[channel]);
    end

    // every first map gone while every second sequence still senses
    start = cycle;
    do begin
      if (cycle - start > 12000)
        fail("second buffer first: first maps not drained");
      wait_cycles(1);
      ready = 0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (channel % 4 < 2)
          continue;
        entry = model.find(4'(channel), 4'((channel + 6) % DIES), second_tags[channel]);
        if (entry != null && entry.state == STATE_MAP)
          fail($sformatf("second buffer first: %s finished before the first map of ch%0d left", entry.name(),
                         channel));
        if (model.find(4'(channel), 4'((channel + 1) % DIES), first_tags[channel]) == null
            && entry != null && entry.next_index == entry.senses)
          ready++;
      end
    end while (ready < CHANNELS / 2);

    egr_ready_mode = 2;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channel % 4 >= 2)
        first_failure(channel, (channel + 11) % DIES, 1'b1, tag);
    start = cycle;
    while (model.finished.size() < CHANNELS) begin
      if (cycle - start > 12000)
        fail($sformatf("second buffer first: %0d maps finished of %0d", model.finished.size(), CHANNELS));
      wait_cycles(16);
    end
    egr_ready_mode = 1;
  endtask

  // REJECTS
  task automatic run_reject();
    logic [15:0] tag;
    logic [15:0] soft_tag;
    int hard_before;
    int channels [8] = '{0, 2, 4, 6, 9, 11, 13, 15};
    rdu_context entry;
    longint start;
    longint window_start;
    longint window_accepted;
    real drain;

    hard_channels = '1;
    hard_permille = 80;
    excluded[6][9] = 1'b1;
    excluded[10][4] = 1'b1;
    excluded[12][2] = 1'b1;
    foreach (channels[index])
      excluded[channels[index]][13] = 1'b1;
    traffic_on = 1'b1;

    // a full die rejects one more first failure while other traffic goes on
    hold_die[6][9] = 1'b1;
    for (int index = 0; index < model.contexts_per_die; index++)
      first_failure(6, 9, 1'b0, tag);
    start = cycle;
    while (count_waiting(6, 9) < model.contexts_per_die) begin
      if (cycle - start > 3000)
        fail("reject: die 9 of channel 6 never had all its contexts out");
      wait_cycles(1);
    end
    first_failure(6, 9, 1'b0, tag);
    hard_before = model.commands_hard;
    wait_cycles(300);
    if (model.commands_hard - hard_before < 10)
      fail("reject: other traffic stopped behind the full die");
    release_holds(6, 9);

    // reports that their context does not expect
    hold_die[10][4] = 1'b1;
    die_busy_extra[10][4] = 400;
    first_failure(10, 4, 1'b0, tag);
    watch_tag(tag);
    wait_command(int'(tag), 2000, "reject: unexpected reports");
    wait_cycles(30);
    drop_holds(10, 4);
    entry = model.find(4'd10, 4'd4, tag);
    link_push(report_packet(KIND_FAILURE, tag, 4'd10, 4'd4, entry.block, entry.page, 12'h010, entry.step),
              cycle);
    wait_cycles(40);
    link_push(report_packet(KIND_FAILURE, tag, 4'd10, 4'd4, entry.block, entry.page, 12'h010, entry.step),
              cycle);
    link_push(report_packet(KIND_PASS, tag, 4'd10, 4'd4, entry.block, entry.page, 12'h010, entry.step),
              cycle);

    sense_percent[12] = 30;
    first_failure(12, 2, 1'b1, soft_tag);
    watch_tag(soft_tag);
    wait_command(int'(soft_tag), 2000, "reject: soft sequence");
    wait_cycles(50);
    entry = model.find(4'd12, 4'd2, soft_tag);
    link_push(report_packet(KIND_FAILURE, soft_tag, 4'd12, 4'd2, entry.block, entry.page, 12'h010, 6'd3),
              cycle);
    link_push(report_packet(KIND_PASS, soft_tag, 4'd12, 4'd2, entry.block, entry.page, 12'h010, 6'd3), cycle);
    link_push({KIND_RESERVED, 16'hbeef, 4'd7, 4'd2, 102'h0}, cycle);
    wait_cycles(200);
    sense_percent[12] = 100;
    if (model.expected_rejects.size() != 0)
      fail($sformatf("reject: %s still owed", describe_reject(model.expected_rejects[0])));

    // fill die 13 on one channel of every partition, then a long burst of reports
    foreach (channels[index]) begin
      hold_die[channels[index]][13] = 1'b1;
      for (int round = 0; round < model.contexts_per_die; round++)
        first_failure(channels[index], 13, 1'b0, tag);
    end
    start = cycle;
    foreach (channels[index])
      while (count_waiting(channels[index], 13) < model.contexts_per_die) begin
        if (cycle - start > 4000)
          fail("reject: the dies for the burst never filled");
        wait_cycles(1);
      end
    traffic_on = 1'b0;
    wait_cycles(200);
    // Rejects of the far rows are followed by those of nearer rows and of the spine, which take fewer
    // cycles to return, so rejects of two bursts meet at the stations.
    for (int round = 0; round < 8; round++) begin
      for (int row = 0; row < 4; row++)
        for (int index = 0; index < 8; index++)
          first_failure(channels[row + 4 * (index % 2)], 13, 1'b0, tag);
      for (int index = 0; index < 8; index++)
        link_push({KIND_RESERVED, new_tag(), 4'(random_below(CHANNELS)), 4'(random_below(DIES)), 102'h0}, cycle);
    end
    for (int index = 0; index < 700; index++)
      link_push(report_packet(KIND_PASS, new_tag(), 4'(random_below(CHANNELS)), 4'(random_below(12)),
                              14'(random_below(1 << 14)), 12'h0, 12'h0, 6'(random_below(64))), cycle);

    // the queue fills, after which rpt_* takes reports only as fast as the queue drains
    window_start = -1;
    window_accepted = 0;
    while (!link_idle()) begin
      wait_cycles(1);
      if (window_start < 0 && rpt_ready === 1'b0)
        window_start = cycle;
      if (window_start >= 0 && rpt_valid === 1'b1 && rpt_ready === 1'b1)
        window_accepted++;
    end
    if (window_start < 0 || window_accepted < 100)
      fail("reject: the reject burst never made the report queue fill");
    drain = real'(cycle - window_start) / real'(window_accepted);
    if (!failed)
      $display("FIGURE report_queue_drain_cycles_per_report %0.2f", drain);
    foreach (channels[index])
      release_holds(channels[index], 13);
  endtask

  // RETRY TABLE
  // LAST_STEP is written as 10 once the shift-history entries are stored. Each channel takes one of four
  // first failures, so that each kind is seen in four partitions: a walk from an entry of 8 to the end of
  // the table, a light and a heavy failure that start from an entry of 20, and one that starts from
  // DEFAULT_STEP, which is 30. The decoder fails every hard read with a light weight, so each hard context
  // must go soft at LAST_STEP on its first failure at or after it, with no wrap to step 0.
  function automatic string command_steps(logic [63:0] words [$]);
    string text;
    text = "";
    foreach (words[index])
      text = {text, index > 0 ? ", " : "", $sformatf("%s %0d", words[index][63:62] == COMMAND_SOFT ? "soft" : "hard",
                                                     words[index][15:10])};
    return text;
  endfunction

  function automatic string soft_steps(int step);
    string text;
    text = $sformatf("soft %0d", step);
    for (int index = 1; index < model.soft_senses(); index++)
      text = {text, $sformatf(", soft %0d", step)};
    return text;
  endfunction

  task automatic run_retry_table();
    logic [15:0] tags [CHANNELS];
    string expected [CHANNELS];
    string seen;
    int die;
    logic [2:0] zone;
    logic [11:0] weight;
    all_channels(100, 100);
    egr_ready_mode = 1;
    pass_percent = 0;
    soft_fail_percent = 0;
    failure_weights = 12'h100;
    write_config(ADDRESS_SOFT, {9'h0, 3'd2, 1'b0, 3'd3, 12'h400, 4'd8});

    // shift history, stored while LAST_STEP is 63
    for (int channel = 0; channel < CHANNELS; channel++)
      link_push(report_packet(KIND_PASS, new_tag(), 4'(channel), 4'd5, {3'd2, 11'h155}, 12'h0, 12'h001,
                              channel % 4 == 0 ? 6'd8 : 6'd20), cycle);
    while (!link_idle())
      wait_cycles(1);
    write_config(ADDRESS_RETRY, {18'h0, 6'd10, 2'b0, 6'd30});
    while (!link_idle())
      wait_cycles(1);

    // first failures
    stage = "retry table";
    for (int channel = 0; channel < CHANNELS; channel++) begin
      die = 5;
      zone = 3'd2;
      weight = 12'h010;
      case (channel % 4)
        0: expected[channel] = {"hard 8, hard 9, hard 10, ", soft_steps(10)};
        1: expected[channel] = {"hard 20, ", soft_steps(10)};
        2: begin
          weight = 12'hfff;
          expected[channel] = soft_steps(20);
        end
        default: begin
          zone = 3'd6;
          expected[channel] = {"hard 30, ", soft_steps(10)};
        end
      endcase
      tags[channel] = new_tag();
      command_log[int'(tags[channel])] = {};
      planned[channel][die]++;
      link_push(report_packet(KIND_FAILURE, tags[channel], 4'(channel), 4'(die), {zone, 11'(random_below(2048))},
                              12'(random_below(1 << 12)), weight, 6'(random_below(64))), cycle);
    end
    wait_settled("retry table", DRAIN_LIMIT);

    for (int channel = 0; channel < CHANNELS; channel++) begin
      seen = command_steps(command_log[int'(tags[channel])]);
      if (seen != expected[channel])
        fail($sformatf("retry table: ch%0d tag %h took commands %s, expected %s", channel, tags[channel], seen,
                       expected[channel]));
    end
    if (!failed)
      $display("retry table: %0d contexts reached LAST_STEP 10 with no wrap", CHANNELS);
  endtask

  // SATURATED EGRESS
  // Every channel keeps soft sequences going while egr_ready stays high, so the south port is the
  // bottleneck. Every map must leave after the maps of its channel that finished before it, and behind
  // at most the model's limit of other maps started from its finish on.
  task automatic run_egress_order();
    real per_map;
    all_channels(100, 100);
    egr_ready_mode = 1;
    hard_permille = 0;
    soft_channels = '1;
    soft_target = 4;
    egress_watch = 1'b1;
    traffic_on = 1'b1;
    stage = "saturated egress";
    while (egress_checked + model.live_total() < egress_maps)
      wait_cycles(16);
    traffic_on = 1'b0;
    wait_settled("egress order", DRAIN_LIMIT);
    egress_watch = 1'b0;

    $display("egress maps checked %0d", egress_checked);
    $display("egress max maps ahead %0d", egress_most_ahead);
    $display("egress max wait cycles %0d", egress_longest_wait);
    $display("egress most maps ahead for %s", egress_worst);

    // port use once every channel has its sequences going
    if (map_starts.size() > 64) begin
      per_map = real'(map_starts[map_starts.size() - 1] - map_starts[32]) / real'(map_starts.size() - 33);
      $display("egress cycles per map %0.1f after the first 32", per_map);
    end
  endtask

  // EGRESS BACK-PRESSURE
  // Every channel keeps two soft sequences going while egr_ready follows one pattern after another, so maps
  // finish into buffers that drain and refill while older maps of the channel still wait. Traffic stops once
  // the last pattern has its maps, and the maps left drain under that pattern.
  task automatic egress_phase(string name, int maps);
    egress_pattern = name;
    stage = name;
    pattern_start = cycle;
    pattern_checked = 0;
    pattern_most_ahead = 0;
    pattern_longest_wait = 0;
    egr_stretch_end = cycle;
    while (pattern_checked < maps) begin
      if (cycle - pattern_start > 4000 * maps)
        fail($sformatf("%s: %0d maps of %0d in %0d cycles", name, pattern_checked, maps, cycle - pattern_start));
      wait_cycles(1);
    end
  endtask

  task automatic egress_phase_report();
    $display("egress %s: %0d maps checked in %0d cycles, max maps ahead %0d, max wait cycles %0d", egress_pattern,
             pattern_checked, cycle - pattern_start, pattern_most_ahead, pattern_longest_wait);
  endtask

  task automatic egress_stretches(int low_shortest, int low_longest, int high_shortest, int high_longest);
    egr_ready_mode = 3;
    egr_low_shortest = low_shortest;
    egr_low_longest = low_longest;
    egr_high_shortest = high_shortest;
    egr_high_longest = high_longest;
  endtask

  task automatic run_egress_backpressure();
    int duty [3] = '{25, 50, 75};
    all_channels(100, 100);
    hard_permille = 0;
    soft_channels = '1;
    soft_target = 2;
    egress_watch = 1'b1;
    traffic_on = 1'b1;

    // random egr_ready
    egr_ready_mode = 0;
    foreach (duty[index]) begin
      egr_ready_percent = duty[index];
      egress_phase($sformatf("egr_ready random %0d%%", duty[index]), backpressure_maps);
      egress_phase_report();
    end

    // long low stretches
    egress_stretches(200, 2000, 100, 600);
    egress_phase("egr_ready low for 200 to 2000 cycles", backpressure_maps);
    egress_phase_report();

    // single-cycle gaps, then the maps left
    egress_stretches(1, 1, 1, 12);
    egress_phase("egr_ready high with one-cycle gaps", backpressure_maps);
    traffic_on = 1'b0;
    wait_settled("egress back-pressure", DRAIN_LIMIT);
    egress_phase_report();
    egress_watch = 1'b0;

    $display("egress maps checked %0d", egress_checked);
    $display("egress max maps ahead %0d", egress_most_ahead);
    $display("egress max wait cycles %0d", egress_longest_wait);
    $display("egress most maps ahead for %s", egress_worst);
  endtask

  // AGED SOFT CONTEXT
  // On every channel two sequences hold both map buffers while a soft context of another die ages to class 3
  // behind a stream of hard retries of its own die, and a young soft context of a third die follows. The aged
  // context must take the first buffer that frees, and its die takes no hard pick until then. Its command is
  // left waiting, and a reset ends the phase. The first phase gives each channel its own aged die, and the
  // second takes die 4 on every channel, with the aged context behind zero to three older hard ones so that
  // it stands in each slot. The third phase is the hold that forms in the cycle of a hard pick of its die
  // (run_aged_hold).
  task automatic run_aging();
    int aged_die [CHANNELS];
    int older_hard [CHANNELS];
    for (int channel = 0; channel < CHANNELS; channel++) begin
      aged_die[channel] = (channel + 11) % DIES;
      older_hard[channel] = 0;
    end
    aged_phase(aged_die, older_hard);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      aged_die[channel] = 4;
      older_hard[channel] = (channel / 2) % 4;
    end
    aged_phase(aged_die, older_hard);
    run_aged_hold();
    run_busy_hold();
  endtask

  task automatic aged_phase(int aged_die [CHANNELS], int older_hard [CHANNELS]);
    logic [15:0] tag;
    logic [15:0] holder_tags [CHANNELS][2];
    logic [15:0] aged_tags [CHANNELS];
    logic [15:0] young_tags [CHANNELS];
    bit picked [CHANNELS];
    bit young_sent;
    int done;
    longint class_three;
    longint start;
    rdu_context entry;
    stage = "aged soft context";
    all_channels(100, 100);
    egr_ready_mode = 1;
    pass_percent = 50;
    decoder_delay = 10;
    soft_fail_percent = 0;
    write_config(ADDRESS_SOFT, {9'h0, 3'd2, 1'b0, 3'd3, 12'hfff, 4'd15});
    write_config(ADDRESS_AGING, 32'd2);

    // two sequences hold both buffers of every channel
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        first_failure(channel, (aged_die[channel] + 5 + 4 * buffer) % DIES, 1'b1, holder_tags[channel][buffer]);
        watch_tag(holder_tags[channel][buffer]);
      end
      for (int channel = 0; channel < CHANNELS; channel++)
        wait_command(int'(holder_tags[channel][buffer]), 4000, "aging: sequences that hold the buffers");
    end
    start = cycle;
    for (int channel = 0; channel < CHANNELS; channel++)
      do begin
        if (cycle - start > 200)
          fail($sformatf("aging: ch%0d soft commands not taken", channel));
        entry = model.find(4'(channel), 4'((aged_die[channel] + 9) % DIES), holder_tags[channel][1]);
        wait_cycles(1);
      end while (entry.next_index < entry.senses);

    // the aged soft contexts, with hard retries of their dies behind them
    for (int channel = 0; channel < CHANNELS; channel++) begin
      picked[channel] = 1'b0;
      refuse_soft[channel] = 1'b1;
      for (int index = 0; index < older_hard[channel]; index++)
        first_failure(channel, aged_die[channel], 1'b0, tag);
      first_failure(channel, aged_die[channel], 1'b1, aged_tags[channel]);
      watch_tag(aged_tags[channel]);
      pressure_die[channel] = aged_die[channel];
    end
    while (watch_accept[int'(aged_tags[CHANNELS - 1])] < 0)
      wait_cycles(1);
    class_three = watch_accept[int'(aged_tags[CHANNELS - 1])] + 3 * model.aging_period() + 64;
    young_sent = 1'b0;
    done = 0;
    while (done < CHANNELS) begin
      if (!young_sent && cycle >= class_three) begin
        for (int channel = 0; channel < CHANNELS; channel++) begin
          first_failure(channel, (aged_die[channel] + 13) % DIES, 1'b1, young_tags[channel]);
          watch_tag(young_tags[channel]);
        end
        young_sent = 1'b1;
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (picked[channel])
          continue;
        if (presenting_command[channel] && presented[channel][61:46] == aged_tags[channel]) begin
          picked[channel] = 1'b1;
          pressure_die[channel] = -1;
          done++;
          continue;
        end
        if (last_hard_command[channel][aged_die[channel]] > class_three + 32)
          fail($sformatf("aging: ch%0d die %0d took a hard pick while its aged soft context waited for a buffer",
                         channel, aged_die[channel]));
        if (last_soft_command_cycle[channel] > class_three && last_soft_command_tag[channel] != aged_tags[channel])
          fail($sformatf("aging: ch%0d tag %h took the buffer held for the aged soft context", channel,
                         last_soft_command_tag[channel]));
        if (presenting_command[channel] && presented[channel][63:62] == COMMAND_SOFT)
          fail($sformatf("aging: ch%0d soft command for tag %h while the aged soft context waits", channel,
                         presented[channel][61:46]));
      end
      if (cycle > class_three + 12000)
        fail($sformatf("aging: the aged soft context of ch%0d die %0d starved", first_waiting(picked),
                       aged_die[first_waiting(picked)]));
      wait_cycles(1);
    end
    $display("aging: every aged soft context picked by cycle %0d, class 3 from cycle %0d", cycle, class_three);

    for (int channel = 0; channel < CHANNELS; channel++)
      pressure_die[channel] = -1;
    block_reset_pulse();
    for (int channel = 0; channel < CHANNELS; channel++)
      refuse_soft[channel] = 1'b0;
  endtask

  function automatic int first_waiting(bit picked [CHANNELS]);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (!picked[channel])
        return channel;
    return 0;
  endfunction

  // HOLD FORMED IN THE CYCLE OF A HARD PICK
  // Die 3 has an aged soft context and a hard one while both map buffers are taken, and die 10 has a soft
  // context of about the same age. Where the hard pick of die 3 falls in the cycle its hold forms, the hold
  // stays where the model puts it, and the first free buffer goes to that die.
  // That cycle cannot be seen at the ports, so a binary search over trials finds on every channel the last
  // release of die_ready that still lets the hard pick out. Each trial starts from a reset, which restarts
  // the aging counter, and the two channels of a partition use separate windows so that their picks never meet.
  // The search holds only while the trials are alike. The answers to the hard retries of die 3 are held until
  // the window ends, because on the shared link they would delay the reports of the channels whose windows
  // come later, by as many cycles as other channels' offsets let answers out first. Every trial checks that
  // its reports were taken in the same cycles as in the first.
  localparam int HOLD_AGED = 3;
  localparam int HOLD_LATER = 10;
  localparam int HOLD_WINDOW = 32;        // cycles searched for the hold
  localparam int HOLD_LEAD = 28;          // from the report of the aged context to the first cycle searched
  longint hold_taken [CHANNELS][2];       // reports taken, from the trial's start
  int hold_expected [CHANNELS];

  function automatic longint hold_report_cycle(int channel);
    return 200 + 3 * (channel / 2) + (HOLD_WINDOW + 40) * (channel % 2);
  endfunction

  task automatic failure_due(int channel, int die, bit is_soft, longint due, output logic [15:0] tag);
    tag = new_tag();
    planned[channel][die]++;
    link_push(report_packet(KIND_FAILURE, tag, 4'(channel), 4'(die), 14'(random_below(1 << 14)),
                            12'(random_below(1 << 12)), is_soft ? 12'hfff : 12'h010, 6'(random_below(64))), due);
  endtask

  // Senses still queued in the sequencer are dropped with the reset, so that every trial starts alike. The
  // reads lost at a reset are answered after it, so a reset that left any is followed by another once they
  // have drained.
  task automatic hold_reset();
    do begin
      rst_n = 1'b0;
      wait_cycles(8);
      rst_n = 1'b1;
      wait_ready(2000);
      for (int channel = 0; channel < CHANNELS; channel++) begin
        sense_queue[channel].delete();
        sense_start[channel].delete();
        sense_beat[channel] = 0;
        sense_last_presented[channel] = 1'b0;
        refuse_soft[channel] = 1'b0;
      end
      if (settled())
        break;
      wait_settled("aged hold: reports left from before the reset", DRAIN_LIMIT);
    end while (1);
  endtask

  task automatic hold_trial(int offset [CHANNELS], bit judge_order, output bit through [CHANNELS]);
    logic [15:0] tag;
    logic [15:0] holder_tags [CHANNELS][2];
    logic [15:0] aged_tags [CHANNELS];
    logic [15:0] later_tags [CHANNELS];
    logic [15:0] hard_tags [CHANNELS];
    logic [15:0] first_soft [CHANNELS];
    bit aged [DIES];
    int expected_die;
    int seen_die;
    bit seen [CHANNELS];
    longint origin;
    longint release_at [CHANNELS];
    longint last_release;
    longint start;
    int done;
    rdu_context entry;

    hold_reset();
    origin = cycle;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      gate_die[channel][HOLD_AGED] = 1'b1;
      hold_die[channel][HOLD_AGED] = 1'b1;
      seen[channel] = 1'b0;
    end
    write_config(ADDRESS_SOFT, {9'h0, 3'd2, 1'b0, 3'd3, 12'hfff, 4'd15});
    write_config(ADDRESS_AGING, 32'd0);

    // two sequences hold both buffers of every channel
    for (int buffer = 0; buffer < 2; buffer++)
      for (int channel = 0; channel < CHANNELS; channel++) begin
        failure_due(channel, 12 + 2 * buffer, 1'b1, origin + 4, holder_tags[channel][buffer]);
        watch_tag(holder_tags[channel][buffer]);
      end

    // aged soft contexts of both dies and a hard one of die 3
    for (int channel = 0; channel < CHANNELS; channel++) begin
      failure_due(channel, HOLD_AGED, 1'b1, origin + hold_report_cycle(channel), aged_tags[channel]);
      failure_due(channel, HOLD_LATER, 1'b1, origin + hold_report_cycle(channel) + 1, later_tags[channel]);
      failure_due(channel, HOLD_AGED, 1'b0, origin + hold_report_cycle(channel) + 2, hard_tags[channel]);
      watch_tag(aged_tags[channel]);
      watch_tag(later_tags[channel]);
      release_at[channel] = origin + hold_report_cycle(channel) + HOLD_LEAD + offset[channel];
    end
    last_release = origin + hold_report_cycle(CHANNELS - 1) + HOLD_LEAD + HOLD_WINDOW;

    // holders take every soft command before the aged contexts are reported
    while (cycle < origin + hold_report_cycle(0)) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        entry = model.find(4'(channel), 4'd14, holder_tags[channel][1]);
        if (!seen[channel] && entry != null && entry.state == STATE_SENSING && entry.next_index == entry.senses)
          seen[channel] = 1'b1;
      end
      wait_cycles(1);
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (!seen[channel])
        fail($sformatf("aged hold: ch%0d sequences that hold the buffers not sent in time", channel));
      if (judge_order)
        refuse_soft[channel] = 1'b1;
    end

    while (cycle <= last_release + 16) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        if (cycle == release_at[channel])
          gate_die[channel][HOLD_AGED] = 1'b0;
      wait_cycles(1);
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      through[channel] = last_hard_command[channel][HOLD_AGED] > origin;
      for (int index = 0; index < 2; index++) begin
        longint taken;
        taken = watch_accept[int'(index == 0 ? aged_tags[channel] : later_tags[channel])];
        taken = (taken < 0) ? -1 : taken - origin;
        if (hold_taken[channel][index] == 0)
          hold_taken[channel][index] = taken;
        else if (taken != hold_taken[channel][index])
          fail($sformatf("aged hold: trials not alike, ch%0d report of die %0d taken at +%0d, in the first trial at +%0d",
                         channel, index == 0 ? HOLD_AGED : HOLD_LATER, taken, hold_taken[channel][index]));
      end
    end

    // the first buffer to free goes to die 3
    if (judge_order) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        seen[channel] = 1'b0;
      start = cycle;
      done = 0;
      while (done < CHANNELS) begin
        if (cycle - start > 12000)
          fail($sformatf("aged hold: no soft command on ch%0d after a buffer freed", first_waiting(seen)));
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (seen[channel] || !presenting_command[channel] || presented[channel][63:62] != COMMAND_SOFT)
            continue;
          first_soft[channel] = presented[channel][61:46];
          entry = model.find(4'(channel), 4'(HOLD_AGED), hard_tags[channel]);
          if (entry == null)
            fail($sformatf("aged hold: ch%0d hard context of die %0d not found", channel, HOLD_AGED));
          for (int die = 0; die < DIES; die++)
            aged[die] = (die == HOLD_AGED || die == HOLD_LATER);
          expected_die = model.hold_die(through[channel] ? entry.previous_pick : model.last_pick[channel], aged);
          seen_die = int'(presented[channel][45:42]);
          hold_expected[channel] = expected_die;
          if (seen_die != expected_die)
            fail($sformatf("aged hold: ch%0d die %0d tag %h took the buffer held for die %0d (last pick before the hold die %0d, hard pick of die %0d %s)",
                           channel, seen_die, first_soft[channel], expected_die,
                           through[channel] ? entry.previous_pick : model.last_pick[channel], HOLD_AGED,
                           through[channel] ? "as the hold formed" : "held back"));
          seen[channel] = 1'b1;
          done++;
        end
        wait_cycles(1);
      end
    end

    // the hard retries are answered before the next reset, so that none is lost
    for (int channel = 0; channel < CHANNELS; channel++)
      release_holds(channel, HOLD_AGED);
    start = cycle;
    while (count_state(STATE_WAITING) > 0 || !link_idle()) begin
      if (cycle - start > 2000)
        fail("aged hold: hard retries of die 3 not answered");
      wait_cycles(1);
    end
  endtask

  task automatic run_aged_hold();
    int low [CHANNELS];
    int high [CHANNELS];
    int offset [CHANNELS];
    bit through [CHANNELS];
    bit searching;
    stage = "aged hold";
    all_channels(100, 100);
    egr_ready_mode = 1;
    pass_percent = 100;
    decoder_delay = 10;
    soft_fail_percent = 0;

    // last offset with the hard pick out, and first without
    for (int channel = 0; channel < CHANNELS; channel++) begin
      hold_taken[channel][0] = 0;
      hold_taken[channel][1] = 0;
      low[channel] = -1;
      high[channel] = HOLD_WINDOW;
    end
    do begin
      searching = 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        offset[channel] = (low[channel] + high[channel]) / 2;
        if (high[channel] - low[channel] > 1)
          searching = 1'b1;
      end
      if (!searching)
        break;
      hold_trial(offset, 1'b0, through);
      for (int channel = 0; channel < CHANNELS; channel++)
        if (high[channel] - low[channel] > 1) begin
          if (through[channel])
            low[channel] = offset[channel];
          else
            high[channel] = offset[channel];
        end
    end while (1);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (low[channel] < 0 || high[channel] >= HOLD_WINDOW)
        fail($sformatf("aged hold: ch%0d hold not found within %0d cycles (offsets %0d to %0d)", channel,
                       HOLD_WINDOW, low[channel], high[channel]));

    for (int channel = 0; channel < CHANNELS; channel++)
      offset[channel] = low[channel];
    hold_trial(offset, 1'b1, through);
    for (int channel = 0; channel < CHANNELS; channel++)
      $display("aged hold: ch%0d reports taken at +%0d and +%0d, hard pick of die %0d at offset %0d %s, die %0d first",
               channel, hold_taken[channel][0], hold_taken[channel][1], HOLD_AGED, low[channel],
               through[channel] ? "as the hold formed" : "held back", hold_expected[channel]);
    hold_reset();
    for (int channel = 0; channel < CHANNELS; channel++)
      gate_die[channel][HOLD_AGED] = 1'b0;
  endtask

  // HOLD OF A BUSY DIE
  // Both map buffers of a channel hold finished maps while egr_ready is low. Die 3, kept low on die_ready by
  // work of another host, has an aged soft context behind an older hard one, so its hold forms, and a soft
  // context of die 7 follows. The model gives whether the hold keeps die 7 off when the first buffer frees.
  // Then die 3 returns and must take the next free buffer with its soft context, ahead of its hard one. A
  // reset ends the phase, which drops the senses of both sequences. One channel of each partition is used.
  localparam int BUSY_HELD = 3;
  localparam int BUSY_OTHER = 7;
  localparam int BUSY_PICK_LIMIT = 48;    // cycles from a free buffer to the first command of the pick

  task automatic run_busy_hold();
    int channel;
    logic [15:0] holder_tags [CHANNELS][2];
    logic [15:0] hard_tags [CHANNELS];
    logic [15:0] held_tags [CHANNELS];
    logic [15:0] other_tags [CHANNELS];
    longint freed [CHANNELS];
    bit must_pick [CHANNELS];
    bit done [CHANNELS];
    int remaining;
    longint phase_start;
    longint start;
    rdu_context entry;
    stage = "busy hold";
    phase_start = cycle;
    all_channels(100, 100);
    egr_ready_mode = 2;
    pass_percent = 100;
    decoder_delay = 10;
    soft_fail_percent = 0;
    write_config(ADDRESS_AGING, 32'd0);
    write_config(ADDRESS_SOFT, soft_value(4'd8, 12'h800, 3'd3, 3'd2));

    // finished maps in both buffers
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      channel = 2 * partition + partition % 2;
      first_failure(channel, 14, 1'b1, holder_tags[channel][0]);
      first_failure(channel, 15, 1'b1, holder_tags[channel][1]);
    end
    start = cycle;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      channel = 2 * partition + partition % 2;
      for (int buffer = 0; buffer < 2; buffer++)
        do begin
          if (cycle - start > 8000)
            fail($sformatf("busy hold: ch%0d map of die %0d not finished", channel, 14 + buffer));
          entry = model.find(4'(channel), 4'(14 + buffer), holder_tags[channel][buffer]);
          wait_cycles(1);
        end while (entry == null || entry.state != STATE_MAP);
    end

    // die 3 busy, with a hard and an aged soft context
    for (int partition = 0; partition < PARTITIONS; partition++)
      gate_die[2 * partition + partition % 2][BUSY_HELD] = 1'b1;
    wait_cycles(4);
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      channel = 2 * partition + partition % 2;
      first_failure(channel, BUSY_HELD, 1'b0, hard_tags[channel]);
      first_failure(channel, BUSY_HELD, 1'b1, held_tags[channel]);
      watch_tag(held_tags[channel]);
    end
    while (watch_accept[int'(held_tags[CHANNELS - 1])] < 0)
      wait_cycles(1);
    wait_cycles(100);
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      channel = 2 * partition + partition % 2;
      first_failure(channel, BUSY_OTHER, 1'b1, other_tags[channel]);
      watch_tag(other_tags[channel]);
    end
    while (watch_accept[int'(other_tags[CHANNELS - 1])] < 0)
      wait_cycles(1);
    wait_cycles(16);

    // the first buffer frees while die 3 is busy
    egr_ready_mode = 1;
    start = cycle;
    remaining = PARTITIONS;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      channel = 2 * partition + partition % 2;
      freed[channel] = -1;
      done[channel] = 1'b0;
    end
    while (remaining > 0) begin
      if (cycle - start > 12000)
        fail("busy hold: maps of the buffers never left");
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        channel = 2 * partition + partition % 2;
        if (done[channel])
          continue;
        if (freed[channel] < 0 && map_ends_channel[channel] > start) begin
          freed[channel] = cycle;
          must_pick[channel] = !model.hold_masks(channel, BUSY_HELD, cycle);
        end
        if (watch_command.exists(int'(other_tags[channel]))) begin
          if (freed[channel] >= 0 && !must_pick[channel])
            fail($sformatf("busy hold: ch%0d die %0d took a buffer while the hold of die %0d could take it",
                           channel, BUSY_OTHER, BUSY_HELD));
          done[channel] = 1'b1;
          remaining--;
        end else if (freed[channel] >= 0 && must_pick[channel] && cycle - freed[channel] > BUSY_PICK_LIMIT) begin
          fail($sformatf("busy hold: ch%0d die %0d tag %h not picked %0d cycles after a map buffer freed, while held die %0d is busy",
                         channel, BUSY_OTHER, other_tags[channel], BUSY_PICK_LIMIT, BUSY_HELD));
        end
      end
      wait_cycles(1);
    end

    // die 3 back, to the next free buffer ahead of its hard context
    for (int partition = 0; partition < PARTITIONS; partition++)
      gate_die[2 * partition + partition % 2][BUSY_HELD] = 1'b0;
    start = cycle;
    remaining = PARTITIONS;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      channel = 2 * partition + partition % 2;
      done[channel] = 1'b0;
      freed[channel] = -1;
    end
    while (remaining > 0) begin
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        channel = 2 * partition + partition % 2;
        if (done[channel])
          continue;
        if (last_hard_command[channel][BUSY_HELD] > phase_start)
          fail($sformatf("busy hold: ch%0d die %0d took a hard pick ahead of its held soft context", channel,
                         BUSY_HELD));
        if (freed[channel] < 0 && model.find(4'(channel), 4'd14, holder_tags[channel][0]) == null
            && model.find(4'(channel), 4'd15, holder_tags[channel][1]) == null)
          freed[channel] = cycle > start ? cycle : start;
        if (watch_command.exists(int'(held_tags[channel]))) begin
          done[channel] = 1'b1;
          remaining--;
        end else if (freed[channel] >= 0 && cycle - freed[channel] > BUSY_PICK_LIMIT) begin
          fail($sformatf("busy hold: ch%0d die %0d tag %h not picked %0d cycles after die_ready rose with a buffer free",
                         channel, BUSY_HELD, held_tags[channel], BUSY_PICK_LIMIT));
        end
      end
      if (cycle - start > 12000)
        fail("busy hold: die 3 never took a buffer");
      wait_cycles(1);
    end
    $display("busy hold: die %0d picked while die %0d was busy, then die %0d took the next buffer, by cycle %0d",
             BUSY_OTHER, BUSY_HELD, BUSY_HELD, cycle);
    hold_reset();
  endtask

  // MAIN
  // The design's own assertions stay off until the reset has reached every unit, since a random start state
  // can look like traffic for the first few cycles.
  initial begin
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("contexts=%d", contexts));
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("egress_maps=%d", egress_maps));
    void'($value$plusargs("backpressure_maps=%d", backpressure_maps));
    egress_trace = $test$plusargs("egress_trace");
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;
    model = new(contexts);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      cmd_ready_percent[channel] = 90;
      cmd_ready_low_until[channel] = 0;
      sense_percent[channel] = 95;
      sense_data[channel] = '0;
      die_ready[channel] = '1;
      sense_beat[channel] = 0;
      sense_last_presented[channel] = 1'b0;
      sense_idle_seen[channel] = 1'b0;
      map_ends_channel[channel] = 0;
      refuse_soft[channel] = 1'b0;
      sense_hold_until[channel] = 0;
      ready_low_cycle[channel] = 0;
      presenting_command[channel] = 1'b0;
      last_soft_send[channel] = 0;
      last_soft_command_cycle[channel] = 0;
      last_soft_command_tag[channel] = '0;
      for (int die = 0; die < DIES; die++) begin
        planned[channel][die] = 0;
        hold_die[channel][die] = 1'b0;
        excluded[channel][die] = 1'b0;
        die_low_from[channel][die] = 0;
        die_low_until[channel][die] = 0;
        die_busy_extra[channel][die] = 0;
        gate_die[channel][die] = 1'b0;
        fall_delay[channel][die] = 0;
        last_hard_command[channel][die] = 0;
      end
    end
    fork
      forever #(period_ns * 0.5ns) clk = ~clk;
    join_none

    wait_cycles(GRACE + 8);
    $asserton;
    rst_n = 1'b1;
    wait_ready(2000);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "burst": run_burst();
      "reset": run_reset();
      "config": run_config();
      "backpressure": run_backpressure();
      "interleave": run_interleave();
      "reject": run_reject();
      "aging": run_aging();
      "retry_table": run_retry_table();
      "egress_order": run_egress_order();
      "egress_backpressure": run_egress_backpressure();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    drain();
    if (test_name == "reject")
      fill_every_context();
    else
      probe_every_die();
    $display("%s: %0d cycles, %0d reports, %0d hard and %0d soft sequences, %0d maps, %0d rejects", test_name,
             cycle, accepted_count, model.commands_hard, model.commands_soft, model.maps_done, rejects_seen);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
