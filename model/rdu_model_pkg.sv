package rdu_model_pkg;

  // PACKET KINDS AND REJECT REASONS
  localparam logic [1:0] KIND_FAILURE = 2'b00;
  localparam logic [1:0] KIND_PASS = 2'b01;
  localparam logic [1:0] KIND_CONFIG = 2'b10;
  localparam logic [1:0] KIND_RESERVED = 2'b11;

  localparam logic [1:0] REASON_NO_CONTEXT = 2'b00;
  localparam logic [1:0] REASON_UNEXPECTED = 2'b01;
  localparam logic [1:0] REASON_DISABLED = 2'b10;
  localparam logic [1:0] REASON_KIND = 2'b11;

  localparam logic [1:0] COMMAND_HARD = 2'b00;
  localparam logic [1:0] COMMAND_SOFT = 2'b01;

  // REGISTER ADDRESSES
  localparam logic [7:0] ADDRESS_RETRY = 8'h00;
  localparam logic [7:0] ADDRESS_SOFT = 8'h01;
  localparam logic [7:0] ADDRESS_AGING = 8'h02;
  localparam logic [7:0] ADDRESS_CHANNEL_ENABLE = 8'h80;

  localparam int CHANNELS = 16;
  localparam int DIES = 16;
  localparam int ZONES = 8;
  localparam int BEATS_PER_SENSE = 1024;
  localparam int BEATS_PER_MAP = 256;
  localparam int PARTITIONS = CHANNELS / 2;
  localparam int MAP_DONE_MARGIN = 8;     // cycles from the last sense beat until the buffer is seen full
  // Maps started on egr_* from a map's finish to its own first beat, for the partitions at the south end
  // (0, 1, 4 and 5) and for those behind the middle station (2, 3, 6 and 7).
  localparam int MAPS_AHEAD_SOUTH = 35;
  localparam int MAPS_AHEAD_STATION = 125;

  typedef enum int {
    STATE_READY,
    STATE_WAITING,
    STATE_SENSING,
    STATE_MAP
  } context_state_e;

  typedef enum int {
    OUTCOME_CONFIG,
    OUTCOME_ALLOCATED,
    OUTCOME_RETRY,
    OUTCOME_FREED,
    OUTCOME_HISTORY,
    OUTCOME_REJECTED
  } outcome_e;

  // PACKET BUILDERS
  function automatic logic [127:0] report_packet(logic [1:0] kind, logic [15:0] tag, logic [3:0] channel,
                                                 logic [3:0] die, logic [13:0] block, logic [11:0] page,
                                                 logic [11:0] weight, logic [5:0] last_step);
    logic [127:0] packet;
    packet = '0;
    packet[127:126] = kind;
    packet[125:110] = tag;
    packet[109:106] = channel;
    packet[105:102] = die;
    packet[101:88] = block;
    packet[87:76] = page;
    packet[75:64] = weight;
    packet[63:58] = last_step;
    return packet;
  endfunction

  function automatic logic [127:0] config_packet(logic [7:0] address, logic [31:0] data);
    logic [127:0] packet;
    packet = '0;
    packet[127:126] = KIND_CONFIG;
    packet[119:112] = address;
    packet[31:0] = data;
    return packet;
  endfunction

  function automatic logic [27:0] reject_word(logic [1:0] reason, logic [127:0] packet);
    return {reason, packet[127:126], packet[125:110], packet[109:106], packet[105:102]};
  endfunction

  function automatic string describe_reject(logic [27:0] word);
    return $sformatf("reason %0d kind %0d tag %h channel %0d die %0d",
                     word[27:26], word[25:24], word[23:8], word[7:4], word[3:0]);
  endfunction

  function automatic string describe_command(logic [63:0] word);
    return $sformatf("kind %0d tag %h die %0d block %h page %h step %0d offset %0d index %0d last %0d",
                     word[63:62], word[61:46], word[45:42], word[41:28], word[27:16], word[15:10],
                     $signed(word[9:4]), word[3:1], word[0]);
  endfunction

  // SENSE DATA
  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h85eb_ca6b;
    value = value ^ (value >> 13);
    value = value * 32'hc2b2_ae35;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Each bit is a cell_bits with two random thresholds, so reads rise with the offset, plus
  // sparse noise that gives the non-monotonic patterns of the soft map table.
  function automatic logic [31:0] sense_word(logic [15:0] tag, logic [13:0] block, logic [11:0] page,
                                             logic [5:0] offset, int beat);
    logic [31:0] cell_bits;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] noise;
    logic [31:0] word;
    cell_bits = mix({tag, 2'b01, block}) ^ mix({page, 10'(beat), 10'h2a5});
    low = mix(cell_bits ^ 32'h0000_0001);
    high = mix(cell_bits ^ 32'h0000_0002);
    noise = mix(cell_bits ^ {8'h5a, 18'h0, offset});
    if ($signed(offset) < 0)
      word = low & high;
    else if (offset == 0)
      word = low;
    else
      word = low | high;
    return word ^ (noise & (noise >> 5) & (noise >> 11));
  endfunction

  function automatic logic [5:0] soft_offset(int senses, logic [2:0] delta, int index);
    return 6'((index - senses / 2) * int'(delta));
  endfunction

  // CONTEXT
  class rdu_context;
    logic [3:0] channel;
    logic [3:0] die;
    logic [15:0] tag;
    logic [13:0] block;
    logic [11:0] page;
    logic [5:0] step;
    int hard_count;
    bit is_soft;
    int senses;
    logic [2:0] delta;
    context_state_e state;
    int next_index;
    int senses_done;
    longint ready_cycle;
    longint first_command_cycle;
    longint sense_end_cycle;
    int starts_at_finish;                 // maps started on egr_* before this one finished
    int maps_ahead;                       // maps started on egr_* from its finish to its own start
    int previous_pick;                    // die of the channel's pick before this context's, -1 for none

    function logic [63:0] command_word(int index);
      logic [63:0] word;
      word = '0;
      word[63:62] = is_soft ? COMMAND_SOFT : COMMAND_HARD;
      word[61:46] = tag;
      word[45:42] = die;
      word[41:28] = block;
      word[27:16] = page;
      word[15:10] = step;
      if (is_soft) begin
        word[9:4] = soft_offset(senses, delta, index);
        word[3:1] = 3'(index);
        word[0] = (index == senses - 1);
      end
      return word;
    endfunction

    function logic [127:0] map_word(int word_index);
      logic [127:0] result;
      for (int part = 0; part < 4; part++) begin
        int beat;
        logic [31:0] bits;
        beat = 4 * word_index + part;
        bits = sense_word(tag, block, page, soft_offset(senses, delta, 0), beat);
        for (int index = 1; index < senses - 1; index++)
          bits = bits & sense_word(tag, block, page, soft_offset(senses, delta, index), beat);
        bits = bits ^ sense_word(tag, block, page, soft_offset(senses, delta, senses - 1), beat);
        result[32*part +: 32] = bits;
      end
      return result;
    endfunction

    function string name();
      return $sformatf("ch%0d die %0d tag %h", channel, die, tag);
    endfunction
  endclass

  // MODEL
  class rdu_model;
    int contexts_per_die;

    // registers
    logic [5:0] default_step;
    logic [5:0] last_step;
    logic [3:0] max_hard;
    logic [11:0] soft_weight;
    logic [2:0] senses_field;
    logic [2:0] delta;
    logic [3:0] aging_shift;
    logic [15:0] channel_enable;

    logic [5:0] history_step [CHANNELS][DIES][ZONES];
    bit history_valid [CHANNELS][DIES][ZONES];

    rdu_context contexts [logic [23:0]];
    rdu_context die_contexts [CHANNELS][DIES][$];
    int live [CHANNELS][DIES];
    int soft_live [CHANNELS];
    int soft_busy [CHANNELS];             // soft sequences from first command to the start of their map
    longint full_until [CHANNELS];        // last cycle with both map buffers taken
    rdu_context finished [$];             // complete maps in the order they finished
    int partition_channel [PARTITIONS];   // channel of the last map on egr_*, -1 before the first
    longint partition_start [PARTITIONS]; // first beat of that map

    // die reservations as seen at the pins
    rdu_context owner [CHANNELS][DIES];
    bit awaiting_low [CHANNELS][DIES];
    longint high_cycle [CHANNELS][DIES];  // last sample of die_ready high
    longint released_cycle [CHANNELS][DIES];
    bit idle_seen [CHANNELS];
    bit cross_check [CHANNELS];           // the bench vouches that the channel's picks are not held up
    int last_pick [CHANNELS];             // die of the last first command, -1 since reset

    logic [27:0] expected_rejects [$];
    longint expected_reject_cycles [$];

    int commands_hard;
    int commands_soft;
    int maps_started;
    int maps_done;
    int rejects_seen;

    function new(int contexts);
      contexts_per_die = contexts / 32;
      reset();
      commands_hard = 0;
      commands_soft = 0;
      maps_started = 0;
      maps_done = 0;
      rejects_seen = 0;
    endfunction

    function void reset();
      default_step = 6'd0;
      last_step = 6'd63;
      max_hard = 4'd8;
      soft_weight = 12'hfff;
      senses_field = 3'd3;
      delta = 3'd2;
      aging_shift = 4'd4;
      channel_enable = 16'hffff;
      contexts.delete();
      finished.delete();
      expected_rejects.delete();
      expected_reject_cycles.delete();
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        partition_channel[partition] = -1;
        partition_start[partition] = -1;
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        idle_seen[channel] = 1'b0;
        last_pick[channel] = -1;
        soft_live[channel] = 0;
        soft_busy[channel] = 0;
        full_until[channel] = -1;
        for (int die = 0; die < DIES; die++) begin
          die_contexts[channel][die].delete();
          live[channel][die] = 0;
          owner[channel][die] = null;
          awaiting_low[channel][die] = 1'b0;
          released_cycle[channel][die] = -1;
          high_cycle[channel][die] = -1;
          for (int zone = 0; zone < ZONES; zone++) begin
            history_step[channel][die][zone] = 6'd0;
            history_valid[channel][die][zone] = 1'b0;
          end
        end
      end
    endfunction

    function int soft_senses();
      return (senses_field < 3) ? 3 : int'(senses_field);
    endfunction

    function int aging_period();
      return 1 << (int'(aging_shift) + 4);
    endfunction

    function rdu_context find(logic [3:0] channel, logic [3:0] die, logic [15:0] tag);
      logic [23:0] key;
      key = {channel, die, tag};
      if (contexts.exists(key))
        return contexts[key];
      return null;
    endfunction

    function void release_context(rdu_context entry);
      contexts.delete({entry.channel, entry.die, entry.tag});
      for (int index = 0; index < die_contexts[entry.channel][entry.die].size(); index++)
        if (die_contexts[entry.channel][entry.die][index] == entry) begin
          die_contexts[entry.channel][entry.die].delete(index);
          break;
        end
      live[entry.channel][entry.die]--;
      if (entry.is_soft)
        soft_live[entry.channel]--;
    endfunction

    // SCHEDULING RULES
    // A soft context that was ready while both buffers of its channel were taken may hold the next free
    // buffer, which blocks hard picks of its die and, while hold_masks gives so, soft picks of the others.
    function bit hold_possible(int channel, longint cycle, longint margin);
      longint last_full;
      last_full = (soft_busy[channel] >= 2) ? cycle : full_until[channel];
      if (last_full < 0)
        return 1'b0;
      for (int die = 0; die < DIES; die++)
        for (int index = 0; index < die_contexts[channel][die].size(); index++)
          if (die_contexts[channel][die][index].is_soft && die_contexts[channel][die][index].state == STATE_READY
              && die_contexts[channel][die][index].ready_cycle <= last_full + margin)
            return 1'b1;
      return 1'b0;
    endfunction

    // A hold keeps the other dies' soft heads off only while its die could take the buffer, that is while
    // the die is reserved or die_ready was high at the last sample. The sample is one cycle old, as the
    // scheduler's registered copy is.
    function bit hold_masks(int channel, int held_die, longint cycle);
      return owner[channel][held_die] != null || high_cycle[channel][held_die] >= cycle - 1;
    endfunction

    // The aged-soft hold goes to the first die in round-robin order after the last pick before the hold's
    // cycle, among the dies with a ready soft context at class 3. The bench names that last pick and the dies.
    function int hold_die(int last_picked, bit aged [DIES]);
      int die;
      for (int step = 1; step <= DIES; step++) begin
        die = (last_picked + step + DIES) % DIES;
        if (aged[die])
          return die;
      end
      return -1;
    endfunction

    // A pick takes the oldest ready head of its kind, and of the two heads the older one, since an older
    // context has seen at least as many aging ticks. The soft head counts only where it surely had a buffer.
    function string pick_order(int channel, rdu_context entry, longint cycle);
      rdu_context other;
      bit buffer_free;
      buffer_free = cross_check[channel] && soft_busy[channel] < 2 && cycle - full_until[channel] > 48
                    && !hold_possible(channel, cycle, 48);
      for (int index = 0; index < die_contexts[channel][entry.die].size(); index++) begin
        other = die_contexts[channel][entry.die][index];
        if (other == entry || other.state != STATE_READY || other.ready_cycle >= entry.ready_cycle)
          continue;
        if (other.is_soft == entry.is_soft)
          return $sformatf("%s picked ahead of the older ready %s context tag %h", entry.name(),
                           entry.is_soft ? "soft" : "hard", other.tag);
        if (!entry.is_soft && buffer_free)
          return $sformatf("%s (hard) picked ahead of the older soft head tag %h while a map buffer was free",
                           entry.name(), other.tag);
        if (entry.is_soft && cross_check[channel] && !hold_possible(channel, cycle, 48))
          return $sformatf("%s (soft) picked ahead of the older hard head tag %h", entry.name(), other.tag);
      end
      if (entry.is_soft && soft_busy[channel] >= 2)
        return $sformatf("%s soft sequence starts while two others of ch%0d hold both map buffers", entry.name(),
                         channel);
      return "";
    endfunction

    function void expect_reject(logic [1:0] reason, logic [127:0] packet, longint cycle);
      expected_rejects.push_back(reject_word(reason, packet));
      expected_reject_cycles.push_back(cycle);
    endfunction

    function void write_register(logic [7:0] address, logic [31:0] data);
      case (address)
        ADDRESS_RETRY: begin
          default_step = data[5:0];
          last_step = data[13:8];
        end
        ADDRESS_SOFT: begin
          max_hard = data[3:0];
          soft_weight = data[15:4];
          senses_field = data[18:16];
          delta = data[22:20];
        end
        ADDRESS_AGING: aging_shift = data[3:0];
        ADDRESS_CHANNEL_ENABLE: channel_enable = data[15:0];
        default: ;
      endcase
    endfunction

    function void make_soft(rdu_context entry);
      soft_live[entry.channel]++;
      entry.is_soft = 1'b1;
      entry.senses = soft_senses();
      entry.delta = delta;
    endfunction

    // Reports take effect in link order at the cycle they are accepted on rpt_*.
    function outcome_e accept(logic [127:0] packet, longint cycle, output rdu_context touched);
      logic [1:0] kind;
      logic [3:0] channel;
      logic [3:0] die;
      logic [15:0] tag;
      logic [2:0] zone;
      logic [11:0] weight;
      logic [5:0] report_step;
      rdu_context entry;

      touched = null;
      kind = packet[127:126];
      if (kind == KIND_CONFIG) begin
        write_register(packet[119:112], packet[31:0]);
        return OUTCOME_CONFIG;
      end

      if (kind == KIND_RESERVED) begin
        expect_reject(REASON_KIND, packet, cycle);
        return OUTCOME_REJECTED;
      end

      tag = packet[125:110];
      channel = packet[109:106];
      die = packet[105:102];
      zone = packet[101:99];
      weight = packet[75:64];
      report_step = packet[63:58];
      entry = find(channel, die, tag);
      touched = entry;
      // a disabled channel returns only the reports that match no context
      if (!channel_enable[channel] && entry == null) begin
        expect_reject(REASON_DISABLED, packet, cycle);
        return OUTCOME_REJECTED;
      end

      // failure report
      if (kind == KIND_FAILURE) begin
        if (entry == null) begin
          if (live[channel][die] >= contexts_per_die) begin
            expect_reject(REASON_NO_CONTEXT, packet, cycle);
            return OUTCOME_REJECTED;
          end
          entry = new();
          entry.channel = channel;
          entry.die = die;
          entry.tag = tag;
          entry.block = packet[101:88];
          entry.page = packet[87:76];
          entry.step = history_valid[channel][die][zone] ? history_step[channel][die][zone] : default_step;
          entry.hard_count = 0;
          entry.is_soft = 1'b0;
          if (weight >= soft_weight)
            make_soft(entry);
          entry.state = STATE_READY;
          entry.next_index = 0;
          entry.senses_done = 0;
          entry.ready_cycle = cycle;
          entry.first_command_cycle = -1;
          entry.sense_end_cycle = -1;
          entry.previous_pick = -1;
          contexts[{channel, die, tag}] = entry;
          die_contexts[channel][die].push_back(entry);
          live[channel][die]++;
          touched = entry;
          return OUTCOME_ALLOCATED;
        end
        if (entry.state != STATE_WAITING) begin
          expect_reject(REASON_UNEXPECTED, packet, cycle);
          return OUTCOME_REJECTED;
        end
        // At the end of the retry table the step stays at LAST_STEP and the context goes soft at once,
        // whatever its count and weight.
        entry.block = packet[101:88];
        entry.page = packet[87:76];
        if (entry.hard_count < 15)
          entry.hard_count++;
        if (report_step >= last_step) begin
          entry.step = last_step;
          make_soft(entry);
        end else begin
          entry.step = report_step + 6'd1;
          if (entry.hard_count >= int'(max_hard) || weight >= soft_weight)
            make_soft(entry);
        end
        entry.state = STATE_READY;
        entry.ready_cycle = cycle;
        return OUTCOME_RETRY;
      end

      // pass report
      if (entry != null && entry.state != STATE_WAITING) begin
        expect_reject(REASON_UNEXPECTED, packet, cycle);
        return OUTCOME_REJECTED;
      end
      history_step[channel][die][zone] = report_step;
      history_valid[channel][die][zone] = 1'b1;
      if (entry == null)
        return OUTCOME_HISTORY;
      release_context(entry);
      return OUTCOME_FREED;
    endfunction

    // A command transferred on channel N, checked against the context it names.
    function string command(int channel, logic [63:0] word, longint cycle);
      rdu_context entry;
      logic [63:0] expected;
      int index;

      entry = find(4'(channel), word[45:42], word[61:46]);
      if (entry == null)
        return $sformatf("ch%0d command for no live context: %s", channel, describe_command(word));

      if (entry.state == STATE_SENSING) begin
        index = entry.next_index;
        if (owner[channel][entry.die] != entry)
          return $sformatf("%s soft continuation while its die is not held by it", entry.name());
      end else begin
        if (entry.state != STATE_READY)
          return $sformatf("%s command while the context is not ready (second command for step %0d?): %s",
                           entry.name(), entry.step, describe_command(word));
        if (owner[channel][entry.die] != null)
          return $sformatf("%s command while die %0d is reserved by tag %h", entry.name(), entry.die,
                           owner[channel][entry.die].tag);
        if (released_cycle[channel][entry.die] >= cycle)
          return $sformatf("%s command in the cycle the die was released", entry.name());
        if (high_cycle[channel][entry.die] <= released_cycle[channel][entry.die]
            || (cross_check[channel] && cycle - high_cycle[channel][entry.die] > 24))
          return $sformatf("%s command while die_ready has been low since cycle %0d", entry.name(),
                           high_cycle[channel][entry.die]);
        if (!idle_seen[channel])
          return $sformatf("%s command before ch%0d_sense_idle was seen high after reset", entry.name(), channel);
        index = 0;
      end

      expected = entry.command_word(index);
      if (word !== expected)
        return $sformatf("%s command mismatch: seen %s, expected %s", entry.name(), describe_command(word),
                         describe_command(expected));
      if (index == 0) begin
        string error;
        error = pick_order(channel, entry, cycle);
        if (error != "")
          return error;
        entry.previous_pick = last_pick[channel];
        last_pick[channel] = int'(entry.die);
      end

      if (entry.is_soft) begin
        if (index == 0) begin
          owner[channel][entry.die] = entry;
          entry.state = STATE_SENSING;
          entry.first_command_cycle = cycle;
          soft_busy[channel]++;
          commands_soft++;
        end
        entry.next_index = index + 1;
      end else begin
        owner[channel][entry.die] = entry;
        awaiting_low[channel][entry.die] = 1'b1;
        entry.state = STATE_WAITING;
        entry.first_command_cycle = cycle;
        commands_hard++;
      end
      return "";
    endfunction

    // A hard retry holds its die until die_ready is seen low after the command.
    function void die_ready_sample(int channel, logic [15:0] die_ready, longint cycle);
      for (int die = 0; die < DIES; die++) begin
        if (die_ready[die] === 1'b1)
          high_cycle[channel][die] = cycle;
        if (awaiting_low[channel][die] && die_ready[die] === 1'b0) begin
          awaiting_low[channel][die] = 1'b0;
          owner[channel][die] = null;
          released_cycle[channel][die] = cycle;
        end
      end
    endfunction

    // The last beat of one sense has been presented on chN_sense_*.
    function string sense_done(int channel, logic [3:0] die, logic [15:0] tag, int index, longint cycle);
      rdu_context entry;
      entry = find(4'(channel), die, tag);
      if (entry == null || entry.state != STATE_SENSING)
        return "";
      if (index != entry.senses_done)
        return $sformatf("%s sense %0d completed out of order", entry.name(), index);
      entry.senses_done++;
      if (entry.senses_done == entry.senses) begin
        entry.state = STATE_MAP;
        entry.sense_end_cycle = cycle;
        entry.starts_at_finish = maps_started;
        finished.push_back(entry);
        if (owner[channel][die] == entry) begin
          owner[channel][die] = null;
          released_cycle[channel][die] = cycle;
        end
      end
      return "";
    endfunction

    // The interface does not say when a map buffer frees, and the spine holds a few beats on their way to
    // egr_*, so the buffer is taken as free from the first beat of its map on egr_*.
    function string map_begin(int channel, int die, logic [15:0] tag, longint cycle, output rdu_context entry);
      entry = find(4'(channel), 4'(die), tag);
      if (entry == null)
        return $sformatf("map for ch%0d die %0d tag %h, which has no live context", channel, die, tag);
      if (entry.state != STATE_MAP)
        return $sformatf("%s map leaves before all %0d senses were returned (%0d)", entry.name(),
                         entry.senses, entry.senses_done);
      if (soft_busy[channel] == 2)
        full_until[channel] = cycle;
      soft_busy[channel]--;
      entry.maps_ahead = maps_started - entry.starts_at_finish;
      maps_started++;
      return map_order(channel, entry, cycle);
    endfunction

    // Maps of one channel in the order in which they finished.
    function string channel_order(rdu_context entry);
      foreach (finished[index]) begin
        if (finished[index] == entry)
          break;
        if (finished[index].channel == entry.channel)
          return $sformatf("%s leaves ahead of the map of %s, which finished earlier (cycle %0d, %0d)",
                           entry.name(), finished[index].name(), finished[index].sense_end_cycle,
                           entry.sense_end_cycle);
      end
      return "";
    endfunction

    function int maps_ahead_limit(int channel);
      return ((channel / 2) & 2) != 0 ? MAPS_AHEAD_STATION : MAPS_AHEAD_SOUTH;
    endfunction

    function string map_bound(rdu_context entry, longint cycle);
      int limit;
      limit = maps_ahead_limit(int'(entry.channel));
      if (entry.maps_ahead > limit)
        return $sformatf("map of %s starts after %0d other maps in the %0d cycles since its finish, at most %0d allowed",
                         entry.name(), entry.maps_ahead, cycle - entry.sense_end_cycle, limit);
      return "";
    endfunction

    // A partition picks its next map as the last word of the previous one is read, well after that map's
    // first beat reached egr_*. A map of the other channel finished before that beat was waiting at the
    // pick, so the channel that sent the previous map must not send this one.
    function string map_order(int channel, rdu_context entry, longint cycle);
      int partition;
      partition = channel / 2;
      if (partition_channel[partition] == channel)
        foreach (finished[index])
          if (int'(finished[index].channel) == (channel ^ 1)
              && finished[index].sense_end_cycle + MAP_DONE_MARGIN < partition_start[partition])
            return $sformatf("%s is the second map in a row from ch%0d while the map of %s waits since cycle %0d",
                             entry.name(), channel, finished[index].name(), finished[index].sense_end_cycle);
      partition_channel[partition] = channel;
      partition_start[partition] = cycle;
      return "";
    endfunction

    function void map_end(rdu_context entry, longint cycle);
      foreach (finished[index])
        if (finished[index] == entry) begin
          finished.delete(index);
          break;
        end
      release_context(entry);
      maps_done++;
    endfunction

    function bit map_waiting(longint cycle, longint age);
      return finished.size() > 0 && cycle - finished[0].sense_end_cycle > age;
    endfunction

    function string reject(logic [27:0] word);
      foreach (expected_rejects[index]) begin
        if (expected_rejects[index] == word) begin
          expected_rejects.delete(index);
          expected_reject_cycles.delete(index);
          rejects_seen++;
          return "";
        end
      end
      return $sformatf("unexpected reject: %s", describe_reject(word));
    endfunction

    function string overdue_reject(longint cycle, longint limit);
      if (expected_rejects.size() > 0 && cycle - expected_reject_cycles[0] > limit)
        return $sformatf("reject not returned within %0d cycles: %s", limit, describe_reject(expected_rejects[0]));
      return "";
    endfunction

    function int live_total();
      return contexts.num();
    endfunction

    function bit any_reserved();
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int die = 0; die < DIES; die++)
          if (owner[channel][die] != null)
            return 1'b1;
      return 1'b0;
    endfunction
  endclass

endpackage
