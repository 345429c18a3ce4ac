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
  int egr_ready_mode = 0;                 // 0 random, 1 held high, 2 held low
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
    end
    error = model.overdue_reject(cycle, REJECT_LIMIT);
    if (error != "")
      fail(error);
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
      outcome = model.accept(presented_packet, cycle, touched);
      channel = int'(presented_packet[109:106]);
      die = int'(presented_packet[105:102]);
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
    if (!link_idle() || held_command.size() > 0 || map_open)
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
    text = $sformatf("%0d contexts live, %0d packets queued, %0d rejects owed, %0d reports held",
                     model.live_total(), link_due.size(), model.expected_rejects.size(), held_command.size());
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
  // A write is held back while a context that it would change is in flight, since it is open whether
  // SENSES and DELTA bind at the report or at the pick, and whether a count or step beyond a lowered
  // limit wraps.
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
      if (address == ADDRESS_RETRY && entry.step >= data[13:8])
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
    logic [15:0] wrap_tag;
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

    // a fresh die and zone starts at DEFAULT_STEP, and a failure at LAST_STEP wraps to step 0
    hold_die[14][15] = 1'b1;
    wrap_tag = new_tag();
    watch_tag(wrap_tag);
    first_failure_at(14, 15, 14'h3abc, wrap_tag);
    wait_command(int'(wrap_tag), 2000, "config: DEFAULT_STEP");
    drop_holds(14, 15);
    entry = model.find(4'd14, 4'd15, wrap_tag);
    link_push(report_packet(KIND_FAILURE, wrap_tag, 4'd14, 4'd15, entry.block, entry.page, 12'h010, 6'd43), cycle);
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

  // AGED SOFT CONTEXT
  // On every channel two sequences hold both map buffers while a soft context of another die ages to class 3
  // behind a stream of hard retries of its own die, and a young soft context of a third die follows. The aged
  // context must take the first buffer that frees, and its die takes no hard pick until then. Its command is
  // left waiting, and a reset ends the phase. The first phase gives each channel its own aged die, and the
  // second takes die 4 on every channel, with the aged context behind zero to three older hard ones so that
  // it stands in each slot.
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
