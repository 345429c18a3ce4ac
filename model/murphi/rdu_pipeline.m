-- rdu_part pipeline around the context and die-reservation state, one rule
-- firing per clock cycle, for one channel of the partition.

const
  DIES: 2;
  SLOTS: 2;
  TAGS: 2;
  BUFFERS: 2;
  SENSES: 3;
  LAST_STEP: 1;
  MAX_HARD: 2;
  CMD_DEPTH: 4;
  ORDER_DEPTH: 6;           -- BUFFERS * SENSES
  SEQ_DEPTH: 6;
  READS: 2;

type
  die_t: scalarset(DIES);
  tag_t: scalarset(TAGS);
  slot_t: 0..SLOTS-1;
  buf_t: 0..BUFFERS-1;
  step_t: 0..LAST_STEP;
  sense_t: 0..SENSES-1;
  hard_t: 0..MAX_HARD;
  credit_t: 0..CMD_DEPTH;

  packet_t: record
    valid: boolean;
    pass: boolean;
    die: die_t;
    tag: tag_t;
    step: step_t;
    heavy: boolean;
  end;

  -- ingress result, registered between lookup and context write
  op_kind_t: enum { OP_NEW, OP_RETRY };
  op_t: record
    valid: boolean;
    kind: op_kind_t;
    die: die_t;
    slot: slot_t;
    step: step_t;
    heavy: boolean;
    table_done: boolean;    -- last retry step at or after LAST_STEP
  end;

  status_t: enum { S_FREE, S_BUSY, S_READY, S_WAIT, S_SOFT };
  word_t: record            -- context store word
    step: step_t;
    hard: hard_t;
    soft: boolean;
  end;

  head_t: record
    valid: boolean;
    slot: slot_t;
  end;

  res_state_t: enum { R_FREE, R_HARD, R_SOFT };
  res_t: record
    state: res_state_t;
    slot: slot_t;
    accepted: boolean;
  end;

  cmd_t: record
    soft: boolean;
    die: die_t;
    tag: tag_t;
    step: step_t;
    index: sense_t;
    last: boolean;
    buf: buf_t;
  end;

  pick_t: record
    valid: boolean;
    die: die_t;
    slot: slot_t;
    buf: buf_t;
  end;

  stage_t: record
    valid: boolean;
    cmd: cmd_t;
  end;

  cont_t: record
    active: boolean;
    loaded: boolean;
    cmd: cmd_t;
  end;

  buf_state_t: enum { B_FREE, B_FILL, B_DONE };
  buffer_t: record
    state: buf_state_t;
    die: die_t;
    tag: tag_t;
    next: sense_t;
  end;

  order_t: record
    buf: buf_t;
    die: die_t;
    index: sense_t;
    last: boolean;
  end;

  seq_state_t: enum { Q_WAIT, Q_LOW1, Q_LOW2, Q_SENSED };
  seq_entry_t: record
    cmd: cmd_t;
    state: seq_state_t;
    stale: boolean;
  end;

  read_state_t: enum { D_IDLE, D_OPEN, D_HARD, D_DECODED, D_SOFT };
  read_t: record
    state: read_state_t;
    known: boolean;
    step: step_t;
    hard: hard_t;
    soft: boolean;
    index: sense_t;
  end;

var
  -- partition
  in_reg: packet_t;
  op_reg: op_t;
  status: array [die_t] of array [slot_t] of status_t;
  tags: array [die_t] of array [slot_t] of tag_t;
  store: array [die_t] of array [slot_t] of word_t;
  history: array [die_t] of step_t;
  history_valid: array [die_t] of boolean;
  hard_head: array [die_t] of head_t;
  soft_head: array [die_t] of head_t;
  res: array [die_t] of res_t;
  die_ready_reg: array [die_t] of boolean;
  idle_seen: boolean;
  sweeping: boolean;
  pick_reg: pick_t;
  store_reg: stage_t;
  cont: cont_t;
  credits: credit_t;
  cmdq: array [0..CMD_DEPTH-1] of cmd_t;
  cmdq_count: 0..CMD_DEPTH;
  buffers: array [buf_t] of buffer_t;
  order: array [0..ORDER_DEPTH-1] of order_t;
  order_count: 0..ORDER_DEPTH;

  -- sequencer and decoder
  seq: array [0..SEQ_DEPTH-1] of seq_entry_t;
  seq_count: 0..SEQ_DEPTH;
  die_ready: array [die_t] of boolean;
  reads: array [die_t] of array [tag_t] of read_t;
  ghost: array [die_t] of step_t;        -- shift history as the link order leaves it
  ghost_valid: array [die_t] of boolean;
  reads_left: 0..READS;
  resets_left: 0..1;
  next_pkt: packet_t;       -- what the spine drives on the broadcast next cycle
  chosen: boolean;

-- HELPERS

-- The step holds at LAST_STEP once the retry table is done.
function retry_step(s: step_t): step_t;
begin
  if s >= LAST_STEP then return LAST_STEP; else return s + 1; end;
end;

procedure clear_partition();
begin
  undefine in_reg;
  in_reg.valid := false;
  undefine op_reg;
  op_reg.valid := false;
  for d: die_t do
    for k: slot_t do
      status[d][k] := S_FREE;
      undefine tags[d][k];
      undefine store[d][k];
    end;
    undefine history[d];
    history_valid[d] := false;
    undefine hard_head[d];
    hard_head[d].valid := false;
    undefine soft_head[d];
    soft_head[d].valid := false;
    undefine res[d];
    res[d].state := R_FREE;
  end;
  idle_seen := false;
  sweeping := true;
  undefine pick_reg;
  pick_reg.valid := false;
  undefine store_reg;
  store_reg.valid := false;
  undefine cont;
  cont.active := false;
  credits := CMD_DEPTH;
  undefine cmdq;
  cmdq_count := 0;
  for b: buf_t do
    undefine buffers[b];
    buffers[b].state := B_FREE;
  end;
  undefine order;
  order_count := 0;
end;

procedure start_run(resets: 0..1);
begin
  clear_partition();
  sweeping := false;
  undefine seq;
  seq_count := 0;
  for d: die_t do
    die_ready[d] := true;
    die_ready_reg[d] := true;
    undefine ghost[d];
    ghost_valid[d] := false;
    for t: tag_t do
      undefine reads[d][t];
      reads[d][t].state := D_IDLE;
    end;
  end;
  reads_left := READS;
  resets_left := resets;
  undefine next_pkt;
  next_pkt.valid := false;
  chosen := false;
end;

function soft_pending(): boolean;
begin
  for i: 0..SEQ_DEPTH-1 do
    if i < seq_count then
      if seq[i].cmd.soft then return true; end;
    end;
  end;
  return false;
end;

function unstarted_hard(): boolean;
begin
  for i: 0..SEQ_DEPTH-1 do
    if i < seq_count then
      if !seq[i].cmd.soft & seq[i].state = Q_WAIT then return true; end;
    end;
  end;
  return false;
end;

function free_buffer(): 0..BUFFERS;
begin
  for b: buf_t do
    if buffers[b].state = B_FREE then return b; end;
  end;
  return BUFFERS;
end;

function eligible(d: die_t; soft: boolean): boolean;
begin
  if sweeping | !idle_seen | res[d].state != R_FREE | !die_ready_reg[d] then return false; end;
  if credits = 0 | cont.active then return false; end;
  if soft then
    return soft_head[d].valid & free_buffer() != BUFFERS;
  else
    return hard_head[d].valid;
  end;
end;

function packet_ok(kind: 1..5; d: die_t; t: tag_t): boolean;
begin
  if sweeping then return false; end;
  switch kind
  case 1, 2: return reads_left > 0 & reads[d][t].state = D_IDLE;
  case 3, 4, 5: return reads[d][t].state = D_DECODED;
  end;
  return false;
end;

-- SEQUENCER

procedure seq_remove(i: 0..SEQ_DEPTH-1);
begin
  for j: 0..SEQ_DEPTH-2 do
    if j >= i then seq[j] := seq[j+1]; end;
  end;
  undefine seq[SEQ_DEPTH-1];
  seq_count := seq_count - 1;
end;

-- One step of every die: the oldest waiting command starts and die_ready
-- falls, stays low for two cycles, then rises.
procedure sequencer_step();
var i: 0..SEQ_DEPTH; busy: array [die_t] of boolean; c: cmd_t;
begin
  for d: die_t do busy[d] := false; end;
  i := 0;
  while i < seq_count do
    c := seq[i].cmd;
    switch seq[i].state
    case Q_WAIT:
      if !busy[c.die] & die_ready[c.die] then
        seq[i].state := Q_LOW1;
        die_ready[c.die] := false;
      end;
      busy[c.die] := true;
      i := i + 1;
    case Q_LOW1:
      seq[i].state := Q_LOW2;
      busy[c.die] := true;
      i := i + 1;
    case Q_LOW2:
      die_ready[c.die] := true;
      busy[c.die] := true;
      if c.soft then
        seq[i].state := Q_SENSED;
        i := i + 1;
      else
        if !seq[i].stale | reads[c.die][c.tag].state = D_HARD then
          reads[c.die][c.tag].state := D_DECODED;
        end;
        seq_remove(i);
      end;
    case Q_SENSED:
      i := i + 1;
    end;
  end;
end;

-- MERGE

procedure merge(c: cmd_t; stale: boolean);
var o: order_t; d: die_t; k: slot_t;
begin
  assert !stale "stale sense data merged";
  assert order_count > 0 "sense data with an empty order FIFO";
  o := order[0];
  for j: 0..ORDER_DEPTH-2 do order[j] := order[j+1]; end;
  undefine order[ORDER_DEPTH-1];
  order_count := order_count - 1;

  assert o.die = c.die & o.index = c.index & o.last = c.last
    "order FIFO out of step with sense data";
  assert buffers[o.buf].state = B_FILL & buffers[o.buf].die = c.die
    & buffers[o.buf].tag = c.tag "map merged from another sequence";
  assert buffers[o.buf].next = c.index "sense merged out of order";

  if o.last then
    buffers[o.buf].state := B_DONE;
    undefine buffers[o.buf].next;
    d := c.die;
    assert res[d].state = R_SOFT "soft release of a die not reserved";
    k := res[d].slot;
    assert status[d][k] = S_SOFT "soft release of a context not in a sequence";
    status[d][k] := S_FREE;
    undefine tags[d][k];
    undefine store[d][k];
    undefine res[d];
    res[d].state := R_FREE;
  else
    buffers[o.buf].next := buffers[o.buf].next + 1;
  end;
end;

-- START

ruleset resets: 0..1 do
  startstate "reset done"
    start_run(resets);
  end;
end;

-- CLOCK

-- kind: 0 no packet, 1 first failure, 2 first failure above SOFT_WEIGHT,
-- 3 pass, 4 failure, 5 failure above SOFT_WEIGHT
ruleset kind: 1..5; pd: die_t; pt: tag_t do
  rule "packet"
    !chosen & packet_ok(kind, pd, pt)
  ==>
  var pkt: packet_t;
  begin
    undefine pkt;
    pkt.valid := true;
    pkt.die := pd;
    pkt.tag := pt;
    pkt.pass := kind = 3;
    pkt.heavy := kind = 2 | kind = 5;
    if kind <= 2 then
      undefine pkt.step;
      reads_left := reads_left - 1;
      reads[pd][pt].state := D_OPEN;
      reads[pd][pt].known := true;
      reads[pd][pt].hard := 0;
      reads[pd][pt].soft := pkt.heavy;
      reads[pd][pt].index := 0;
      if ghost_valid[pd] then
        reads[pd][pt].step := ghost[pd];
      else
        reads[pd][pt].step := 0;
      end;
    else
      pkt.step := reads[pd][pt].step;
      if pkt.pass then
        undefine reads[pd][pt];
        reads[pd][pt].state := D_IDLE;
        ghost[pd] := pkt.step;
        ghost_valid[pd] := true;
      elsif reads[pd][pt].known then
        reads[pd][pt].state := D_OPEN;
        reads[pd][pt].step := retry_step(pkt.step);
        reads[pd][pt].hard := reads[pd][pt].hard + 1;
        reads[pd][pt].soft := pkt.heavy | reads[pd][pt].hard = MAX_HARD
                              | pkt.step >= LAST_STEP;
        reads[pd][pt].index := 0;
      else
        -- context lost at reset: the partition takes it as a first failure
        reads[pd][pt].state := D_OPEN;
        reads[pd][pt].known := true;
        reads[pd][pt].hard := 0;
        reads[pd][pt].soft := pkt.heavy;
        reads[pd][pt].index := 0;
        if ghost_valid[pd] then
          reads[pd][pt].step := ghost[pd];
        else
          reads[pd][pt].step := 0;
        end;
      end;
    end;
    next_pkt := pkt;
    chosen := true;
  end;
end;

rule "no packet"
  !chosen
==>
begin
  chosen := true;
end;

ruleset pick: 0..2; sd: die_t;
        cmd_ready: boolean; stall: boolean; drain: boolean do
  rule "cycle"
    chosen & (pick = 0 | eligible(sd, pick = 2))
  ==>
  var
    old_status: array [die_t] of array [slot_t] of status_t;
    old_tags: array [die_t] of array [slot_t] of tag_t;
    old_res: array [die_t] of res_t;
    old_ready: array [die_t] of boolean;
    had_sense: boolean;
    sense_cmd: cmd_t;
    sense_stale: boolean;
    c: cmd_t;
    o: order_t;
    k: 0..SLOTS;
    b: 0..BUFFERS;
    w: word_t;
    done: boolean;
    f: 0..SEQ_DEPTH;
  begin
    old_status := status;
    old_tags := tags;
    old_res := res;
    old_ready := die_ready;
    chosen := false;

    -- SENSE BEAT OF THIS CYCLE, IN COMMAND ORDER
    had_sense := false;
    undefine sense_cmd;
    sense_stale := false;
    f := SEQ_DEPTH;
    for i: 0..SEQ_DEPTH-1 do
      if f = SEQ_DEPTH & i < seq_count then
        if seq[i].cmd.soft then f := i; end;
      end;
    end;
    if f < SEQ_DEPTH & !stall then
      if seq[f].state = Q_SENSED then
        had_sense := true;
        sense_cmd := seq[f].cmd;
        sense_stale := seq[f].stale;
        seq_remove(f);
      end;
    end;

    -- MERGE, AND SOFT RELEASE AT THE LAST BEAT
    if had_sense & idle_seen & !sweeping then
      merge(sense_cmd, sense_stale);
    end;

    -- HARD RELEASE ONCE ACCEPTED AND die_ready SEEN LOW
    for d: die_t do
      if old_res[d].state = R_HARD & old_res[d].accepted & !die_ready_reg[d] then
        undefine res[d];
        res[d].state := R_FREE;
      end;
    end;

    -- COMMAND HANDSHAKE
    if cmdq_count > 0 & cmd_ready then
      c := cmdq[0];
      for i: 0..CMD_DEPTH-2 do cmdq[i] := cmdq[i+1]; end;
      undefine cmdq[CMD_DEPTH-1];
      cmdq_count := cmdq_count - 1;
      credits := credits + 1;

      for i: 0..SEQ_DEPTH-1 do
        if i < seq_count then
          if seq[i].cmd.die = c.die then
            assert !seq[i].stale "die still owned by a command from before reset";
            assert seq[i].cmd.soft & c.soft & seq[i].cmd.tag = c.tag
              "two owners of one die in the sequencer";
          end;
        end;
      end;

      assert reads[c.die][c.tag].state = (c.index = 0 ? D_OPEN : D_SOFT)
        "command for a read that expects none";
      assert reads[c.die][c.tag].soft = c.soft "wrong command kind";
      assert reads[c.die][c.tag].step = c.step "command carries a stale step";
      assert reads[c.die][c.tag].index = c.index "soft senses out of order";
      assert c.last = (c.soft & c.index = SENSES-1) "wrong last flag";

      if c.soft then
        reads[c.die][c.tag].state := D_SOFT;
        if !c.last then
          reads[c.die][c.tag].index := c.index + 1;
        end;
        o.buf := c.buf;
        o.die := c.die;
        o.index := c.index;
        o.last := c.last;
        assert order_count < ORDER_DEPTH "order FIFO overflow";
        order[order_count] := o;
        order_count := order_count + 1;
      else
        reads[c.die][c.tag].state := D_HARD;
        assert res[c.die].state = R_HARD & !res[c.die].accepted
          "hard command accepted for a die not reserved for it";
        res[c.die].accepted := true;
      end;

      assert seq_count < SEQ_DEPTH "sequencer model too small";
      seq[seq_count].cmd := c;
      seq[seq_count].state := Q_WAIT;
      seq[seq_count].stale := false;
      seq_count := seq_count + 1;
    end;

    -- COMMAND QUEUE PUSH
    if store_reg.valid then
      assert cmdq_count < CMD_DEPTH "command queue overflow";
      cmdq[cmdq_count] := store_reg.cmd;
      cmdq_count := cmdq_count + 1;
    end;

    -- CONTEXT STORE READ, OR A SOFT CONTINUATION
    undefine store_reg;
    store_reg.valid := false;
    if pick_reg.valid then
      w := store[pick_reg.die][pick_reg.slot];
      c.die := pick_reg.die;
      c.tag := tags[pick_reg.die][pick_reg.slot];
      c.step := w.step;
      c.soft := w.soft;
      c.index := 0;
      c.last := false;
      if w.soft then
        c.buf := pick_reg.buf;
        cont.loaded := true;
        cont.cmd := c;
      else
        undefine c.buf;
      end;
      store_reg.valid := true;
      store_reg.cmd := c;
    elsif cont.active & cont.loaded & credits > 0 then
      cont.cmd.index := cont.cmd.index + 1;
      cont.cmd.last := cont.cmd.index = SENSES-1;
      store_reg.valid := true;
      store_reg.cmd := cont.cmd;
      credits := credits - 1;
      if cont.cmd.last then
        undefine cont;
        cont.active := false;
      end;
    end;

    -- PICK AND RESERVE
    undefine pick_reg;
    pick_reg.valid := false;
    if pick != 0 then
      if pick = 2 then
        k := soft_head[sd].slot;
      else
        k := hard_head[sd].slot;
      end;
      assert old_status[sd][k] = S_READY "picked context is not ready";
      assert store[sd][k].soft = (pick = 2) "head of the wrong kind";
      pick_reg.valid := true;
      pick_reg.die := sd;
      pick_reg.slot := k;
      res[sd].state := (pick = 2 ? R_SOFT : R_HARD);
      res[sd].slot := k;
      res[sd].accepted := false;
      credits := credits - 1;
      if pick = 2 then
        status[sd][k] := S_SOFT;
        b := free_buffer();
        buffers[b].state := B_FILL;
        buffers[b].die := sd;
        buffers[b].tag := tags[sd][k];
        buffers[b].next := 0;
        pick_reg.buf := b;
        cont.active := true;
        cont.loaded := false;
      else
        status[sd][k] := S_WAIT;
        undefine pick_reg.buf;
      end;
    end;

    -- HEADS, ONE CYCLE BEHIND THE READY BITS
    for d: die_t do
      undefine hard_head[d];
      hard_head[d].valid := false;
      undefine soft_head[d];
      soft_head[d].valid := false;
      if !(pick != 0 & sd = d) then
        for j: slot_t do
          if old_status[d][j] = S_READY then
            if store[d][j].soft then
              if !soft_head[d].valid then
                soft_head[d].valid := true;
                soft_head[d].slot := j;
              end;
            else
              if !hard_head[d].valid then
                hard_head[d].valid := true;
                hard_head[d].slot := j;
              end;
            end;
          end;
        end;
      end;
    end;

    -- CONTEXT WRITE AND READY
    if op_reg.valid then
      w.step := op_reg.step;
      if op_reg.kind = OP_NEW then
        w.hard := 0;
        w.soft := op_reg.heavy;
      else
        w.hard := store[op_reg.die][op_reg.slot].hard + 1;
        w.soft := op_reg.heavy | w.hard = MAX_HARD | op_reg.table_done;
      end;
      store[op_reg.die][op_reg.slot] := w;
      assert status[op_reg.die][op_reg.slot] = S_BUSY "context write to a slot not allocated";
      status[op_reg.die][op_reg.slot] := S_READY;
    end;

    -- LOOKUP AND ALLOCATE, SHIFT HISTORY
    undefine op_reg;
    op_reg.valid := false;
    if in_reg.valid then
      k := SLOTS;
      for j: slot_t do
        if old_status[in_reg.die][j] != S_FREE & old_tags[in_reg.die][j] = in_reg.tag then
          k := j;
        end;
      end;
      if k = SLOTS then
        if in_reg.pass then
          history[in_reg.die] := in_reg.step;
          history_valid[in_reg.die] := true;
        else
          for j: slot_t do
            if k = SLOTS & old_status[in_reg.die][j] = S_FREE then
              k := j;
            end;
          end;
          if k = SLOTS then
            assert reads[in_reg.die][in_reg.tag].state = D_OPEN
              "no-context reject for a read that is not open";
            undefine reads[in_reg.die][in_reg.tag];
            reads[in_reg.die][in_reg.tag].state := D_IDLE;
          else
            status[in_reg.die][k] := S_BUSY;
            tags[in_reg.die][k] := in_reg.tag;
            op_reg.valid := true;
            op_reg.kind := OP_NEW;
            op_reg.die := in_reg.die;
            op_reg.slot := k;
            op_reg.heavy := in_reg.heavy;
            if history_valid[in_reg.die] then
              op_reg.step := history[in_reg.die];
            else
              op_reg.step := 0;
            end;
          end;
        end;
      elsif old_status[in_reg.die][k] = S_WAIT then
        if in_reg.pass then
          status[in_reg.die][k] := S_FREE;
          undefine tags[in_reg.die][k];
          undefine store[in_reg.die][k];
          history[in_reg.die] := in_reg.step;
          history_valid[in_reg.die] := true;
        else
          status[in_reg.die][k] := S_BUSY;
          op_reg.valid := true;
          op_reg.kind := OP_RETRY;
          op_reg.die := in_reg.die;
          op_reg.slot := k;
          op_reg.heavy := in_reg.heavy;
          op_reg.step := retry_step(in_reg.step);
          op_reg.table_done := in_reg.step >= LAST_STEP;
        end;
      else
        error "report not expected by its context";
      end;
    end;

    -- BROADCAST REGISTER
    in_reg := next_pkt;
    undefine next_pkt;
    next_pkt.valid := false;

    -- EGRESS
    if drain then
      done := false;
      for j: buf_t do
        if !done & buffers[j].state = B_DONE then
          done := true;
          assert reads[buffers[j].die][buffers[j].tag].state = D_SOFT
            "map for a read that expects none";
          undefine reads[buffers[j].die][buffers[j].tag];
          reads[buffers[j].die][buffers[j].tag].state := D_IDLE;
          undefine buffers[j];
          buffers[j].state := B_FREE;
        end;
      end;
    end;

    -- SEQUENCER ADVANCES, PORT REGISTERS
    if !stall then
      sequencer_step();
    end;
    for d: die_t do
      die_ready_reg[d] := old_ready[d];
    end;
    if !idle_seen & !soft_pending() then
      idle_seen := true;
    end;
    if sweeping & !unstarted_hard() then
      sweeping := false;
    end;
  end;
end;

-- RESET

rule "reset"
  resets_left > 0 & !chosen
==>
begin
  resets_left := 0;
  clear_partition();
  for i: 0..SEQ_DEPTH-1 do
    if i < seq_count then seq[i].stale := true; end;
  end;
  for d: die_t do
    undefine ghost[d];
    ghost_valid[d] := false;
    for t: tag_t do
      if reads[d][t].state = D_OPEN | reads[d][t].state = D_SOFT then
        undefine reads[d][t];
        reads[d][t].state := D_IDLE;
      elsif reads[d][t].state != D_IDLE then
        reads[d][t].known := false;
      end;
    end;
  end;
end;

-- END OF A RUN

rule "run complete"
  !chosen & reads_left = 0 & seq_count = 0 & !sweeping & !in_reg.valid & !op_reg.valid
  & forall d: die_t do
      res[d].state = R_FREE
      & forall t: tag_t do reads[d][t].state = D_IDLE end
      & forall k: slot_t do status[d][k] = S_FREE end
    end
  & forall b: buf_t do buffers[b].state = B_FREE end
==>
begin
  start_run(0);
end;

-- INVARIANTS

invariant "one context per die and tag"
  forall d: die_t do forall j: slot_t do forall k: slot_t do
    j = k | status[d][j] = S_FREE | status[d][k] = S_FREE
    | tags[d][j] != tags[d][k]
  end end end;

invariant "soft context owns its die and one buffer"
  forall d: die_t do forall k: slot_t do
    status[d][k] != S_SOFT
    | (res[d].state = R_SOFT & res[d].slot = k
       & exists b: buf_t do buffers[b].state = B_FILL & buffers[b].die = d end)
  end end;

invariant "one filling buffer per die"
  forall b: buf_t do forall c: buf_t do
    b = c | buffers[b].state != B_FILL | buffers[c].state != B_FILL
    | buffers[b].die != buffers[c].die
  end end;

invariant "credits match the queue and the picks in flight"
  credits + cmdq_count + (store_reg.valid ? 1 : 0) + (pick_reg.valid ? 1 : 0)
  = CMD_DEPTH;
