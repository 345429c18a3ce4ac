-- Context and die-reservation protocol of one rdu_part channel, at the
-- level of messages: reports, picks, commands, die_ready, senses, release.

const
  DIES: 2;
  SLOTS: 2;                 -- contexts per die
  TAGS: 3;                  -- command tags per die, one more than SLOTS
  BUFFERS: 2;               -- map buffers of the channel
  SENSES: 3;
  LAST_STEP: 1;
  MAX_HARD: 2;
  LINK_DEPTH: 2;            -- reports accepted and not yet seen by the partition
  CMD_DEPTH: 4;             -- command queue entries
  ORDER_DEPTH: 6;           -- BUFFERS * SENSES
  SEQ_DEPTH: 6;             -- commands held by the sequencer
  READS: 3;                 -- first failures the decoder sends in one run

type
  die_t: scalarset(DIES);
  slot_t: 0..SLOTS-1;
  tag_t: scalarset(TAGS);
  buf_t: 0..BUFFERS-1;
  step_t: 0..LAST_STEP;
  sense_t: 0..SENSES-1;
  hard_t: 0..MAX_HARD;

  report_t: record
    pass: boolean;
    die: die_t;
    tag: tag_t;
    step: step_t;           -- last retry step
    heavy: boolean;         -- weight at or above SOFT_WEIGHT
  end;

  ctx_state_t: enum { C_FREE, C_READY, C_WAIT, C_SOFT };
  ctx_t: record
    state: ctx_state_t;
    tag: tag_t;
    step: step_t;
    hard: hard_t;
    soft: boolean;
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
    buf: buf_t;             -- internal, for the order FIFO push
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

  seq_state_t: enum { Q_WAIT, Q_SENSING, Q_SENSED };
  seq_entry_t: record
    cmd: cmd_t;
    state: seq_state_t;
    stale: boolean;         -- accepted before the last reset
  end;

  cont_t: record
    active: boolean;
    die: die_t;
    slot: slot_t;
    index: sense_t;
  end;

  read_state_t: enum { D_IDLE, D_OPEN, D_HARD, D_DECODED, D_SOFT };
  read_t: record
    state: read_state_t;
    known: boolean;         -- the partition holds this read's context
    step: step_t;           -- step of the next command, when known
    hard: hard_t;
    soft: boolean;          -- next command is soft
    index: sense_t;         -- next soft sense expected
  end;

var
  link: array [0..LINK_DEPTH-1] of report_t;
  link_count: 0..LINK_DEPTH;

  ctx: array [die_t] of array [slot_t] of ctx_t;
  res: array [die_t] of res_t;
  history: array [die_t] of step_t;
  history_valid: array [die_t] of boolean;
  cmdq: array [0..CMD_DEPTH-1] of cmd_t;
  cmdq_count: 0..CMD_DEPTH;
  cont: cont_t;
  buffers: array [buf_t] of buffer_t;
  hold_active: boolean;
  hold_die: die_t;
  order: array [0..ORDER_DEPTH-1] of order_t;
  order_count: 0..ORDER_DEPTH;
  idle_seen: boolean;
  sweeping: boolean;

  seq: array [0..SEQ_DEPTH-1] of seq_entry_t;
  seq_count: 0..SEQ_DEPTH;
  die_ready: array [die_t] of boolean;

  reads: array [die_t] of array [tag_t] of read_t;
  reads_left: 0..READS;
  resets_left: 0..1;

-- HELPERS

procedure clear_partition();
begin
  for d: die_t do
    for k: slot_t do
      undefine ctx[d][k];
      ctx[d][k].state := C_FREE;
    end;
    undefine res[d];
    res[d].state := R_FREE;
    undefine history[d];
    history_valid[d] := false;
  end;
  undefine cmdq;
  cmdq_count := 0;
  undefine cont;
  cont.active := false;
  for b: buf_t do
    undefine buffers[b];
    buffers[b].state := B_FREE;
  end;
  hold_active := false;
  undefine hold_die;
  undefine order;
  order_count := 0;
  idle_seen := false;
  sweeping := true;
end;

procedure link_pop();
begin
  for i: 0..LINK_DEPTH-2 do
    link[i] := link[i+1];
  end;
  undefine link[LINK_DEPTH-1];
  link_count := link_count - 1;
end;

procedure link_push(r: report_t);
begin
  link[link_count] := r;
  link_count := link_count + 1;
end;

procedure cmdq_push(c: cmd_t);
begin
  assert cmdq_count < CMD_DEPTH "command queue overflow";
  cmdq[cmdq_count] := c;
  cmdq_count := cmdq_count + 1;
end;

procedure order_push(o: order_t);
begin
  assert order_count < ORDER_DEPTH "order FIFO overflow";
  order[order_count] := o;
  order_count := order_count + 1;
end;

procedure seq_remove(i: 0..SEQ_DEPTH-1);
begin
  for j: 0..SEQ_DEPTH-2 do
    if j >= i then
      seq[j] := seq[j+1];
    end;
  end;
  undefine seq[SEQ_DEPTH-1];
  seq_count := seq_count - 1;
end;

-- The step holds at LAST_STEP once the retry table is done.
function retry_step(s: step_t): step_t;
begin
  if s >= LAST_STEP then
    return LAST_STEP;
  else
    return s + 1;
  end;
end;

function find_slot(d: die_t; t: tag_t): 0..SLOTS;
begin
  for k: slot_t do
    if ctx[d][k].state != C_FREE & ctx[d][k].tag = t then
      return k;
    end;
  end;
  return SLOTS;
end;

function free_slot(d: die_t): 0..SLOTS;
begin
  for k: slot_t do
    if ctx[d][k].state = C_FREE then
      return k;
    end;
  end;
  return SLOTS;
end;

function free_buffer(): 0..BUFFERS;
begin
  for b: buf_t do
    if buffers[b].state = B_FREE then
      return b;
    end;
  end;
  return BUFFERS;
end;

function has_ready(d: die_t; soft: boolean): boolean;
begin
  for k: slot_t do
    if ctx[d][k].state = C_READY & ctx[d][k].soft = soft then
      return true;
    end;
  end;
  return false;
end;

function soft_pending(): boolean;
begin
  for i: 0..SEQ_DEPTH-1 do
    if i < seq_count then
      if seq[i].cmd.soft then
        return true;
      end;
    end;
  end;
  return false;
end;

function unstarted_hard(): boolean;
begin
  for i: 0..SEQ_DEPTH-1 do
    if i < seq_count then
      if !seq[i].cmd.soft & seq[i].state = Q_WAIT then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Eligibility as the scheduling section states it, for a head of one kind.
function eligible(d: die_t; soft: boolean): boolean;
begin
  if sweeping | !idle_seen | res[d].state != R_FREE | !die_ready[d] then return false; end;
  if cmdq_count = CMD_DEPTH | cont.active then return false; end;
  if !has_ready(d, soft) then return false; end;
  if soft then
    if free_buffer() = BUFFERS then return false; end;
    if hold_active & hold_die != d & (die_ready[hold_die] | res[hold_die].state != R_FREE) then
      return false;
    end;
  else
    if hold_active & hold_die = d then return false; end;
  end;
  return true;
end;

procedure reject(r: report_t; reason: 0..3);
begin
  -- the decoder sees the returned report
  if reason = 0 then
    assert !r.pass "pass report rejected for lack of a context";
    assert reads[r.die][r.tag].state = D_OPEN & !reads[r.die][r.tag].known
      "no-context reject for a read with a context";
    undefine reads[r.die][r.tag];
    reads[r.die][r.tag].state := D_IDLE;
  else
    error "report not expected by its context";
  end;
end;

procedure all_idle_start(resets: 0..1);
begin
  undefine link;
  link_count := 0;
  clear_partition();
  sweeping := false;
  undefine seq;
  seq_count := 0;
  for d: die_t do
    die_ready[d] := true;
    for t: tag_t do
      undefine reads[d][t];
      reads[d][t].state := D_IDLE;
    end;
  end;
  reads_left := READS;
  resets_left := resets;
end;

-- START

ruleset resets: 0..1 do
  startstate "reset done"
    all_idle_start(resets);
  end;
end;

-- DECODER

ruleset d: die_t; t: tag_t; heavy: boolean do
  rule "first failure"
    reads_left > 0 & reads[d][t].state = D_IDLE & link_count < LINK_DEPTH
  ==>
  var r: report_t;
  begin
    r.pass := false;
    r.die := d;
    r.tag := t;
    undefine r.step;
    r.heavy := heavy;
    link_push(r);
    reads_left := reads_left - 1;
    reads[d][t].state := D_OPEN;
    reads[d][t].known := false;
    reads[d][t].hard := 0;
    reads[d][t].soft := heavy;
    reads[d][t].index := 0;
    undefine reads[d][t].step;
  end;
end;

ruleset d: die_t; t: tag_t; pass: boolean; heavy: boolean do
  rule "decoded report"
    reads[d][t].state = D_DECODED & link_count < LINK_DEPTH
    & (!pass | !heavy)
  ==>
  var r: report_t;
  begin
    r.pass := pass;
    r.die := d;
    r.tag := t;
    r.step := reads[d][t].step;
    r.heavy := heavy;
    link_push(r);
    if pass then
      undefine reads[d][t];
      reads[d][t].state := D_IDLE;
    else
      reads[d][t].state := D_OPEN;
      if reads[d][t].known then
        reads[d][t].hard := reads[d][t].hard + 1;
        reads[d][t].soft := heavy | reads[d][t].hard = MAX_HARD
                            | reads[d][t].step >= LAST_STEP;
        reads[d][t].step := retry_step(reads[d][t].step);
      else
        -- context lost at reset, so this is a first failure again
        undefine reads[d][t].step;
        reads[d][t].hard := 0;
        reads[d][t].soft := heavy;
      end;
      reads[d][t].index := 0;
    end;
  end;
end;

-- PARTITION: REPORTS

rule "report"
  link_count > 0 & !sweeping
==>
var r: report_t; k: 0..SLOTS; f: 0..SLOTS;
begin
  r := link[0];
  link_pop();
  k := find_slot(r.die, r.tag);
  if k = SLOTS then
    if r.pass then
      history[r.die] := r.step;
      history_valid[r.die] := true;
    else
      f := free_slot(r.die);
      if f = SLOTS then
        reject(r, 0);
      else
        ctx[r.die][f].state := C_READY;
        ctx[r.die][f].tag := r.tag;
        if history_valid[r.die] then
          ctx[r.die][f].step := history[r.die];
        else
          ctx[r.die][f].step := 0;
        end;
        ctx[r.die][f].hard := 0;
        ctx[r.die][f].soft := r.heavy;
        reads[r.die][r.tag].known := true;
        reads[r.die][r.tag].step := ctx[r.die][f].step;
      end;
    end;
  elsif ctx[r.die][k].state = C_WAIT then
    if r.pass then
      undefine ctx[r.die][k];
      ctx[r.die][k].state := C_FREE;
      history[r.die] := r.step;
      history_valid[r.die] := true;
    else
      ctx[r.die][k].state := C_READY;
      ctx[r.die][k].step := retry_step(r.step);
      ctx[r.die][k].hard := ctx[r.die][k].hard + 1;
      ctx[r.die][k].soft := r.heavy | ctx[r.die][k].hard = MAX_HARD
                            | r.step >= LAST_STEP;
    end;
  else
    reject(r, 1);
  end;
end;

-- PARTITION: SCHEDULER

ruleset d: die_t; k: slot_t do
  rule "pick"
    ctx[d][k].state = C_READY & eligible(d, ctx[d][k].soft)
  ==>
  var c: cmd_t; b: 0..BUFFERS;
  begin
    c.soft := ctx[d][k].soft;
    c.die := d;
    c.tag := ctx[d][k].tag;
    c.step := ctx[d][k].step;
    c.index := 0;
    c.last := false;
    res[d].state := (c.soft ? R_SOFT : R_HARD);
    res[d].slot := k;
    res[d].accepted := false;
    if c.soft then
      ctx[d][k].state := C_SOFT;
      b := free_buffer();
      buffers[b].state := B_FILL;
      buffers[b].die := d;
      buffers[b].tag := c.tag;
      buffers[b].next := 0;
      c.buf := b;
      cont.active := true;
      cont.die := d;
      cont.slot := k;
      cont.index := 1;
      if hold_active & hold_die = d then
        hold_active := false;
        undefine hold_die;
      end;
    else
      ctx[d][k].state := C_WAIT;
      undefine c.buf;
    end;
    cmdq_push(c);
  end;
end;

rule "soft continuation"
  cont.active & cmdq_count < CMD_DEPTH
==>
var c: cmd_t; owner: 0..BUFFERS;
begin
  c.soft := true;
  c.die := cont.die;
  c.tag := ctx[cont.die][cont.slot].tag;
  c.step := ctx[cont.die][cont.slot].step;
  c.index := cont.index;
  c.last := (cont.index = SENSES-1);
  owner := BUFFERS;
  for b: buf_t do
    if buffers[b].state = B_FILL & buffers[b].die = cont.die then
      owner := b;
    end;
  end;
  c.buf := owner;
  cmdq_push(c);
  if c.last then
    undefine cont;
    cont.active := false;
  else
    cont.index := cont.index + 1;
  end;
end;

-- A class-3 soft head that finds no free buffer holds the next one.
ruleset d: die_t do
  rule "hold buffer"
    !hold_active & has_ready(d, true) & free_buffer() = BUFFERS & !sweeping
  ==>
  begin
    hold_active := true;
    hold_die := d;
  end;
end;

-- SEQUENCER

rule "command accepted"
  cmdq_count > 0 & seq_count < SEQ_DEPTH
==>
var c: cmd_t; o: order_t;
begin
  c := cmdq[0];
  for i: 0..CMD_DEPTH-2 do
    cmdq[i] := cmdq[i+1];
  end;
  undefine cmdq[CMD_DEPTH-1];
  cmdq_count := cmdq_count - 1;

  -- one owner per die inside the sequencer
  for i: 0..SEQ_DEPTH-1 do
    if i < seq_count then
      if seq[i].cmd.die = c.die then
        assert !seq[i].stale "die still owned by a command from before reset";
        assert seq[i].cmd.soft & c.soft & seq[i].cmd.tag = c.tag
          "two owners of one die in the sequencer";
      end;
    end;
  end;

  -- the command carries the read's current step and sense
  assert reads[c.die][c.tag].state = (c.index = 0 ? D_OPEN : D_SOFT)
    "command for a read that expects none";
  assert reads[c.die][c.tag].known "command for a read without a context";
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
    order_push(o);
  else
    reads[c.die][c.tag].state := D_HARD;
    assert res[c.die].state = R_HARD & !res[c.die].accepted
      "hard command accepted for a die not reserved for it";
    res[c.die].accepted := true;
  end;

  seq[seq_count].cmd := c;
  seq[seq_count].state := Q_WAIT;
  seq[seq_count].stale := false;
  seq_count := seq_count + 1;
end;

-- The die starts its oldest command; die_ready falls and is held low long
-- enough for the partition's registered copy to see it.
ruleset i: 0..SEQ_DEPTH-1 do
  rule "die_ready falls"
    i < seq_count & seq[i].state = Q_WAIT & die_ready[seq[i].cmd.die]
    & forall j: 0..SEQ_DEPTH-1 do
        j >= i | seq[j].cmd.die != seq[i].cmd.die | seq[j].state = Q_SENSED
      end
  ==>
  var d: die_t;
  begin
    d := seq[i].cmd.die;
    seq[i].state := Q_SENSING;
    die_ready[d] := false;
    if res[d].state = R_HARD & res[d].accepted then
      undefine res[d];
      res[d].state := R_FREE;
    end;
  end;

  rule "die_ready rises"
    i < seq_count & seq[i].state = Q_SENSING
  ==>
  var c: cmd_t;
  begin
    c := seq[i].cmd;
    die_ready[c.die] := true;
    if c.soft then
      seq[i].state := Q_SENSED;
    else
      if !seq[i].stale | reads[c.die][c.tag].state = D_HARD then
        reads[c.die][c.tag].state := D_DECODED;
      end;
      seq_remove(i);
    end;
  end;
end;

-- Soft data leave in the order in which the commands were accepted.
rule "sense complete"
  exists i: 0..SEQ_DEPTH-1 do
    i < seq_count & seq[i].cmd.soft & seq[i].state = Q_SENSED
    & forall j: 0..SEQ_DEPTH-1 do j >= i | !seq[j].cmd.soft end
  end
==>
var i: 0..SEQ_DEPTH; c: cmd_t; s: boolean; o: order_t;
begin
  i := SEQ_DEPTH;
  for j: 0..SEQ_DEPTH-1 do
    if i = SEQ_DEPTH & j < seq_count then
      if seq[j].cmd.soft then
        i := j;
      end;
    end;
  end;
  c := seq[i].cmd;
  s := seq[i].stale;
  seq_remove(i);

  if idle_seen & !sweeping then
    assert !s "stale sense data merged";
    assert order_count > 0 "sense data with an empty order FIFO";
    o := order[0];
    for j: 0..ORDER_DEPTH-2 do
      order[j] := order[j+1];
    end;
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
      assert res[c.die].state = R_SOFT "soft release of a die not reserved";
      ctx[c.die][res[c.die].slot].state := C_FREE;
      undefine ctx[c.die][res[c.die].slot];
      ctx[c.die][res[c.die].slot].state := C_FREE;
      undefine res[c.die];
      res[c.die].state := R_FREE;
    else
      buffers[o.buf].next := buffers[o.buf].next + 1;
    end;
  end;
end;

rule "sense idle seen"
  !idle_seen & !soft_pending()
==>
begin
  idle_seen := true;
end;

-- EGRESS

ruleset b: buf_t do
  rule "map leaves"
    buffers[b].state = B_DONE
  ==>
  var d: die_t; t: tag_t;
  begin
    d := buffers[b].die;
    t := buffers[b].tag;
    assert reads[d][t].state = D_SOFT & reads[d][t].index = SENSES-1
      "map for a read that expects none";
    undefine reads[d][t];
    reads[d][t].state := D_IDLE;
    undefine buffers[b];
    buffers[b].state := B_FREE;
  end;
end;

-- RESET

rule "reset"
  resets_left > 0
==>
begin
  resets_left := 0;
  clear_partition();
  undefine link;
  link_count := 0;
  for i: 0..SEQ_DEPTH-1 do
    if i < seq_count then
      seq[i].stale := true;
    end;
  end;

  -- upstream closes every read that is not in the sequencer or the decoder
  for d: die_t do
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

-- The clearing sweep lasts 256 cycles, longer than the 16 cycles that a
-- hard command may wait for its die_ready to fall.
rule "sweep done"
  sweeping & !unstarted_hard()
==>
begin
  sweeping := false;
end;

-- END OF A RUN

rule "run complete"
  reads_left = 0 & link_count = 0 & seq_count = 0 & !sweeping
  & forall d: die_t do
      res[d].state = R_FREE
      & forall t: tag_t do reads[d][t].state = D_IDLE end
      & forall k: slot_t do ctx[d][k].state = C_FREE end
    end
  & forall b: buf_t do buffers[b].state = B_FREE end
==>
begin
  all_idle_start(0);
end;

-- INVARIANTS

invariant "one context per die and tag"
  forall d: die_t do forall j: slot_t do forall k: slot_t do
    j = k | ctx[d][j].state = C_FREE | ctx[d][k].state = C_FREE
    | ctx[d][j].tag != ctx[d][k].tag
  end end end;

invariant "soft context owns its die and one buffer"
  forall d: die_t do forall k: slot_t do
    ctx[d][k].state != C_SOFT
    | (res[d].state = R_SOFT & res[d].slot = k
       & exists b: buf_t do buffers[b].state = B_FILL & buffers[b].die = d end)
  end end;

invariant "a filling buffer has one owning sequence"
  forall b: buf_t do
    buffers[b].state != B_FILL
    | (res[buffers[b].die].state = R_SOFT
       & ctx[buffers[b].die][res[buffers[b].die].slot].tag = buffers[b].tag
       & forall c: buf_t do
           c = b | buffers[c].state != B_FILL | buffers[c].die != buffers[b].die
         end)
  end;

invariant "hard reservation belongs to a waiting context"
  forall d: die_t do
    res[d].state != R_HARD | ctx[d][res[d].slot].state != C_SOFT
  end;
