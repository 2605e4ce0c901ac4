const
  SEQ_SIZE: 8;           -- T-Seq modulus
  HALF: 4;               -- ahead if 1 to HALF-1 past R_Exp, stale otherwise
  WINDOW: 2;             -- replay buffer, packets
  ID_SIZE: 16;           -- packet identity modulus (checking only)
  FWD_SLOTS: 3;          -- packets on the wire and in the receive pipelines, X to Y
  REV_SLOTS: 2;          -- the same, Y to X
  BYPASS_SLOTS: 1;       -- bypass buffer, packets
  MAX_RESETS: 1;         -- resets of either end in one run

  -- DESIGN RULES
  -- Each is true in the specification. make model also runs the model with
  -- each one false and expects the failure that the rule was made for.
  RULE_INIT_RUN_FLAG: true;      -- INIT tells whether its sender runs; such an INIT is never answered
  RULE_RESET_HOLD: true;         -- after reset, ignore everything received for a round trip
  RULE_INIT_INTERVAL: true;      -- INIT repeats only after a round trip
  RULE_INIT_PATH_A: true;        -- INIT is taken from path A only
  RULE_ACK_REPEAT: true;         -- ACK after a stale discard and repeated while idle
  RULE_ACCEPT_RUNNING: true;     -- numbered packets are accepted only while running
  RULE_A_DISCARD_AHEAD: true;    -- path A drops a packet ahead of R_Exp unless path B has R_Exp
  RULE_A_WAITS_FOR_B: true;      -- path A waits at head R_Exp while path B has R_Exp
  RULE_CREDITS_TO_TAIL: true;    -- on expiry, crossbar credits run to the tail of the open packet

type
  seq_t: 0..SEQ_SIZE-1;
  id_t: 0..ID_SIZE-1;
  epoch_t: 0..MAX_RESETS;
  count_t: 0..WINDOW;
  side_t: 0..1;                  -- 0 is X (sends data), 1 is Y (receives data)
  kind_t: enum {DATA, ACK, INIT_WAIT, INIT_SEEN, INIT_RUN};
  link_t: enum {HOLD, WAIT, SEEN, RUN};
  fwd_t: enum {IDLE, CUT, FROM_BUF};
  head_t: enum {HEAD_GOOD, HEAD_BAD};
  tail_t: enum {TAIL_GOOD, TAIL_BAD};

  message_t: record
    kind: kind_t;
    seq: seq_t;                  -- T-Seq of DATA, R_Seq of ACK
    id: id_t;                    -- DATA: identity; ACK: identity of the packet at R_Seq
    epoch: epoch_t;              -- sender's reset count when the crossbar gave the packet
    none: boolean;               -- ACK: nothing accepted since the receiver's R_Exp reset
    reply: boolean;              -- INIT sent in answer to one from the peer
    old_src: boolean;            -- sent before its sender's last reset
    old_dst: boolean;            -- may reach its receiver within a round trip of the receiver's reset
  end;

  channel_t: record
    count: 0..FWD_SLOTS;
    b_done: 0..FWD_SLOTS;        -- oldest entries whose path B copy has arrived
    slot: array [0..FWD_SLOTS-1] of message_t;
  end;

  stored_t: record
    seq: seq_t;
    id: id_t;
    epoch: epoch_t;
    tail_good: boolean;
  end;

var
  state: array [side_t] of link_t;
  chan: array [side_t] of channel_t;   -- chan[s] carries messages sent by side s
  resets: 0..MAX_RESETS;

  -- X TRANSMITTER (gbn_tx)
  x_base: seq_t;                 -- T-Seq of the oldest unacknowledged packet
  x_count: count_t;              -- packets in the replay buffer, the open one included
  x_sent: count_t;               -- packets from x_base sent in the current pass
  x_base_id: id_t;
  x_epoch: epoch_t;
  x_open: boolean;               -- crossbar packet written up to its head
  x_stop: boolean;               -- credits stopped, replay pending or running
  x_replay_wait: boolean;        -- expiry seen, replay starts at the open packet's tail
  x_timer: boolean;

  -- Y RECEIVER (link_merge)
  y_rexp: seq_t;
  y_fwd_b: fwd_t;                -- path B copy being forwarded
  y_fwd_a: boolean;              -- path A copy being forwarded
  y_buf_count: 0..BYPASS_SLOTS;
  y_buf: array [0..BYPASS_SLOTS-1] of stored_t;
  y_ack_pending: boolean;

  -- DELIVERY RECORD (checking only)
  y_last_id: id_t;
  y_last_epoch: epoch_t;
  y_dup_ok: boolean;             -- receiver reset since the last delivery
  y_acc_none: boolean;           -- nothing accepted since R_Exp was reset

-- CHANNELS

function capacity(s: side_t): 0..FWD_SLOTS;
begin
  if s = 0 then return FWD_SLOTS; else return REV_SLOTS; endif;
end;

function has_space(s: side_t): boolean;
begin
  return chan[s].count < capacity(s);
end;

function old_of(s: side_t): boolean;
begin
  return exists i: 0..FWD_SLOTS-1 do i < chan[s].count & chan[s].slot[i].old_src endexists;
end;

procedure push(s: side_t; var m: message_t);
begin
  if chan[s].count < capacity(s) then
    m.old_src := false;
    m.old_dst := old_of(1 - s);
    chan[s].slot[chan[s].count] := m;
    chan[s].count := chan[s].count + 1;
  endif;
end;

procedure pop(s: side_t);
begin
  for i: 0..FWD_SLOTS-1 do
    if i + 1 < chan[s].count then
      chan[s].slot[i] := chan[s].slot[i + 1];
    endif;
  endfor;
  chan[s].count := chan[s].count - 1;
  undefine chan[s].slot[chan[s].count];
  chan[s].b_done := chan[s].b_done - 1;
end;

function kind_in_flight(s: side_t; k: kind_t): boolean;
begin
  return exists i: 0..FWD_SLOTS-1 do i < chan[s].count & chan[s].slot[i].kind = k endexists;
end;

function init_in_flight(s: side_t): boolean;
begin
  return kind_in_flight(s, INIT_WAIT) | kind_in_flight(s, INIT_SEEN) | kind_in_flight(s, INIT_RUN);
end;

procedure send_init(s: side_t; k: kind_t; reply: boolean);
var m: message_t;
begin
  undefine m;
  m.kind := k;
  m.reply := reply;
  push(s, m);
end;

-- The INIT interval is longer than a round trip, so an end repeats its INIT
-- only when neither it nor the answer to it is still on the way.
function init_due(s: side_t): boolean;
begin
  return !init_in_flight(s)
         & !(RULE_INIT_INTERVAL
             & exists i: 0..FWD_SLOTS-1 do
                 i < chan[1 - s].count & chan[1 - s].slot[i].kind != DATA & chan[1 - s].slot[i].kind != ACK
                 & chan[1 - s].slot[i].reply
               endexists);
end;

function init_kind(s: side_t): kind_t;
begin
  if state[s] = RUN then return INIT_RUN;
  elsif state[s] = SEEN then return INIT_SEEN;
  else return INIT_WAIT;
  endif;
end;

-- RECEIVER

function diff(t: seq_t): seq_t;
begin
  return (t + SEQ_SIZE - y_rexp) % SEQ_SIZE;
end;

function accepting(): boolean;
begin
  if RULE_ACCEPT_RUNNING then return state[1] = RUN;
  else return state[1] != HOLD;
  endif;
end;

function b_claims(): boolean;
begin
  return y_fwd_b != IDLE | (y_buf_count > 0 & y_buf[0].seq = y_rexp);
end;

function a_must_wait(t: seq_t): boolean;
begin
  if diff(t) = 0 then
    return RULE_A_WAITS_FOR_B & b_claims();
  elsif diff(t) < HALF then
    if RULE_A_DISCARD_AHEAD then return b_claims(); else return true; endif;
  else
    return false;
  endif;
end;

procedure buf_shift();
begin
  for i: 0..BYPASS_SLOTS-1 do
    if i + 1 < y_buf_count then
      y_buf[i] := y_buf[i + 1];
    endif;
  endfor;
  y_buf_count := y_buf_count - 1;
  undefine y_buf[y_buf_count];
end;

-- The read side drops a stale packet as soon as R_Exp passes it, long before
-- R_Exp could wrap round to it again.
procedure drop_stale();
begin
  while y_buf_count > 0 & diff(y_buf[0].seq) >= HALF do
    y_ack_pending := RULE_ACK_REPEAT | y_ack_pending;
    buf_shift();
  endwhile;
end;

procedure buf_flush();
begin
  y_buf_count := 0;
  undefine y_buf;
end;

procedure deliver(id: id_t; epoch: epoch_t);
begin
  if epoch = y_last_epoch then
    if y_dup_ok then
      assert (id + ID_SIZE - y_last_id) % ID_SIZE = 1
             | (y_last_id + ID_SIZE - id) % ID_SIZE < WINDOW
        "packet lost across a reset of the receiver";
    else
      assert id = (y_last_id + 1) % ID_SIZE "packet delivered twice, out of order or after a loss";
    endif;
  elsif epoch > y_last_epoch then
    assert id = 0 "first packet after a reset of the sender lost";
  else
    error "packet from before a reset of the sender delivered after a newer one";
  endif;
  y_last_id := id;
  y_last_epoch := epoch;
  y_dup_ok := false;
  y_acc_none := false;
  y_rexp := (y_rexp + 1) % SEQ_SIZE;
  y_ack_pending := true;
end;

-- Close whatever is open at the crossbar with an error tail and empty the
-- bypass buffer. Path B's open copy is given up, the rest of it is dropped.
procedure merge_flush();
begin
  if y_fwd_b = CUT then
    chan[0].b_done := chan[0].b_done + 1;
  endif;
  y_fwd_b := IDLE;
  if y_fwd_a then
    pop(0);
    y_fwd_a := false;
  endif;
  buf_flush();
end;

-- TRANSMITTER

procedure start_replay();
begin
  x_timer := false;
  if x_count > 0 then
    x_stop := true;
    if x_open then
      x_replay_wait := true;
    else
      x_sent := 0;
    endif;
  endif;
end;

procedure take_ack(m: message_t);
var k: seq_t;
begin
  if state[0] != RUN then return; endif;
  k := (m.seq + 1 + SEQ_SIZE - x_base) % SEQ_SIZE;
  if k = 0 | k > x_count - (x_open ? 1 : 0) then return; endif;

  assert !m.none & m.epoch = x_epoch & m.id = (x_base_id + k - 1) % ID_SIZE
    "acknowledgment frees a packet that the receiver did not accept";

  x_base := (x_base + k) % SEQ_SIZE;
  x_base_id := (x_base_id + k) % ID_SIZE;
  x_count := x_count - k;
  if x_sent > k then x_sent := x_sent - k; else x_sent := 0; endif;
  x_timer := x_count > 0;
  if x_stop & !x_replay_wait & x_sent = x_count then
    x_stop := false;
  endif;
end;

-- INIT

-- An INIT(WAIT) says the peer was reset: restart the receive sequence and
-- renumber the unacknowledged packets from 0.
procedure peer_reset(s: side_t);
begin
  if s = 1 then
    merge_flush();
    y_rexp := 0;
    y_acc_none := true;
    y_ack_pending := false;
  elsif state[0] = RUN then
    x_base := 0;
    start_replay();
  endif;
end;

procedure take_init(s: side_t; k: kind_t);
var seen: kind_t;
begin
  -- without the run flag INIT_RUN reads as INIT_SEEN
  seen := k;
  if !RULE_INIT_RUN_FLAG & k = INIT_RUN then seen := INIT_SEEN; endif;

  if state[s] = HOLD then
    return;
  elsif state[s] = WAIT then
    if seen = INIT_WAIT then
      peer_reset(s);
      state[s] := SEEN;
    elsif seen = INIT_SEEN then
      state[s] := RUN;
      send_init(s, INIT_RUN, true);
    else
      state[s] := RUN;
    endif;
  elsif state[s] = SEEN then
    if seen = INIT_WAIT then
      peer_reset(s);
    elsif seen = INIT_SEEN then
      state[s] := RUN;
      send_init(s, INIT_RUN, true);
    else
      state[s] := RUN;
    endif;
  else
    if seen = INIT_WAIT then
      peer_reset(s);
      send_init(s, INIT_RUN, true);
    elsif seen = INIT_SEEN then
      assert k != INIT_RUN "a running end answers an INIT sent by a running end";
      send_init(s, INIT_RUN, true);
    endif;
  endif;
end;

-- RESET

procedure reset_side(s: side_t);
begin
  for i: 0..FWD_SLOTS-1 do
    if i < chan[s].count then chan[s].slot[i].old_src := true; endif;
    if i < chan[1 - s].count then chan[1 - s].slot[i].old_dst := true; endif;
  endfor;

  if RULE_RESET_HOLD then state[s] := HOLD; else state[s] := WAIT; endif;

  if s = 0 then
    x_base := 0;
    x_count := 0;
    x_sent := 0;
    x_base_id := 0;
    x_epoch := x_epoch + 1;
    x_open := false;
    x_stop := false;
    x_replay_wait := false;
    x_timer := false;
  else
    merge_flush();
    y_rexp := 0;
    y_ack_pending := false;
    y_acc_none := true;
    y_dup_ok := true;
  endif;
end;

-- INVARIANT FUNCTIONS

function a_head_waiting(): boolean;
begin
  return chan[0].b_done > 0 & !y_fwd_a & chan[0].slot[0].kind = DATA & accepting()
         & a_must_wait(chan[0].slot[0].seq);
end;

startstate
begin
  undefine chan;
  for s: side_t do
    state[s] := WAIT;
    chan[s].count := 0;
    chan[s].b_done := 0;
  endfor;
  resets := 0;

  x_base := 0;
  x_count := 0;
  x_sent := 0;
  x_base_id := 0;
  x_epoch := 0;
  x_open := false;
  x_stop := false;
  x_replay_wait := false;
  x_timer := false;

  y_rexp := 0;
  y_fwd_b := IDLE;
  y_fwd_a := false;
  y_buf_count := 0;
  undefine y_buf;
  y_ack_pending := false;

  y_last_id := ID_SIZE - 1;
  y_last_epoch := 0;
  y_dup_ok := false;
  y_acc_none := true;
end;

-- CROSSBAR INTO X

rule "crossbar head"
  state[0] = RUN & !x_open & !x_stop & x_count < WINDOW
==>
begin
  x_open := true;
  x_count := x_count + 1;
end;

rule "crossbar tail"
  x_open & (RULE_CREDITS_TO_TAIL | !x_stop)
==>
begin
  x_open := false;
  if x_replay_wait then
    x_replay_wait := false;
    x_sent := 0;
  endif;
end;

-- X OUTPUT STAGE

rule "X sends a packet"
  state[0] = RUN & !x_replay_wait & x_sent < x_count - (x_open ? 1 : 0) & has_space(0)
==>
var m: message_t;
begin
  undefine m;
  m.kind := DATA;
  m.seq := (x_base + x_sent) % SEQ_SIZE;
  m.id := (x_base_id + x_sent) % ID_SIZE;
  m.epoch := x_epoch;
  push(0, m);
  x_sent := x_sent + 1;
  if x_sent = x_count - (x_open ? 1 : 0) then
    x_timer := true;
    x_stop := false;
  endif;
end;

rule "replay timer expires"
  state[0] = RUN & x_timer
==>
begin
  start_replay();
end;

-- PERIODIC INIT AND ACK

ruleset s: side_t do
  rule "periodic INIT"
    state[s] != RUN & init_due(s) & has_space(s)
  ==>
  begin
    send_init(s, init_kind(s), false);
  end;

  rule "reset"
    resets < MAX_RESETS
  ==>
  begin
    resets := resets + 1;
    reset_side(s);
  end;

  rule "round trip after reset ends"
    state[s] = HOLD
    & !(exists i: 0..FWD_SLOTS-1 do i < chan[s].count & chan[s].slot[i].old_src endexists)
    & !(exists i: 0..FWD_SLOTS-1 do i < chan[1 - s].count & chan[1 - s].slot[i].old_dst endexists)
  ==>
  begin
    state[s] := WAIT;
  end;
endruleset;

rule "Y sends ACK"
  state[1] = RUN & (y_ack_pending | RULE_ACK_REPEAT & !kind_in_flight(1, ACK)) & has_space(1)
==>
var m: message_t;
begin
  undefine m;
  m.kind := ACK;
  m.seq := (y_rexp + SEQ_SIZE - 1) % SEQ_SIZE;
  m.none := y_acc_none;
  if !y_acc_none then
    m.id := y_last_id;
    m.epoch := y_last_epoch;
  endif;
  push(1, m);
  y_ack_pending := false;
end;

-- PATH B ARRIVALS

ruleset h: head_t; t: tail_t do
  rule "path B copy reaches link_merge"
    chan[0].b_done < chan[0].count & y_fwd_b != CUT
  ==>
  var m: message_t;
  var d: seq_t;
  begin
    m := chan[0].slot[chan[0].b_done];
    if m.kind = DATA then
      if h = HEAD_BAD | !accepting() then
        chan[0].b_done := chan[0].b_done + 1;
      else
        d := diff(m.seq);
        if d = 0 & y_fwd_b = IDLE & !y_fwd_a & y_buf_count = 0 then
          y_fwd_b := CUT;
        elsif d >= HALF then
          y_ack_pending := RULE_ACK_REPEAT | y_ack_pending;
          chan[0].b_done := chan[0].b_done + 1;
        else
          if y_buf_count < BYPASS_SLOTS then
            y_buf[y_buf_count].seq := m.seq;
            y_buf[y_buf_count].id := m.id;
            y_buf[y_buf_count].epoch := m.epoch;
            y_buf[y_buf_count].tail_good := t = TAIL_GOOD;
            y_buf_count := y_buf_count + 1;
          endif;
          chan[0].b_done := chan[0].b_done + 1;
        endif;
      endif;
    elsif m.kind = ACK then
      error "Y received an ACK";
    else
      chan[0].b_done := chan[0].b_done + 1;
      if h = HEAD_GOOD & !RULE_INIT_PATH_A then
        take_init(1, m.kind);
      endif;
    endif;
  end;

  rule "path B copy reaches X"
    chan[1].b_done < chan[1].count
  ==>
  var m: message_t;
  begin
    m := chan[1].slot[chan[1].b_done];
    chan[1].b_done := chan[1].b_done + 1;
    if m.kind = DATA then
      error "X received a numbered packet";
    elsif h = HEAD_GOOD & m.kind = ACK then
      take_ack(m);
    elsif h = HEAD_GOOD then
      if !RULE_INIT_PATH_A then take_init(0, m.kind); endif;
    endif;
  end;
endruleset;

ruleset t: tail_t do
  rule "path B tail"
    y_fwd_b = CUT
  ==>
  var m: message_t;
  begin
    m := chan[0].slot[chan[0].b_done];
    if t = TAIL_GOOD then
      deliver(m.id, m.epoch);
    endif;
    y_fwd_b := IDLE;
    chan[0].b_done := chan[0].b_done + 1;
    drop_stale();
  end;
endruleset;

-- BYPASS BUFFER READ SIDE

rule "bypass buffer starts packet R_Exp"
  y_buf_count > 0 & y_fwd_b = IDLE & !y_fwd_a & y_buf[0].seq = y_rexp
==>
begin
  y_fwd_b := FROM_BUF;
end;

rule "bypass buffer tail"
  y_fwd_b = FROM_BUF
==>
var p: stored_t;
begin
  p := y_buf[0];
  y_fwd_b := IDLE;
  buf_shift();
  if p.tail_good then
    deliver(p.id, p.epoch);
  endif;
  drop_stale();
end;

-- PATH A ARRIVALS

ruleset h: head_t do
  rule "path A copy reaches link_merge"
    chan[0].b_done > 0 & !y_fwd_a
    & !(h = HEAD_GOOD & chan[0].slot[0].kind = DATA & accepting() & a_must_wait(chan[0].slot[0].seq))
  ==>
  var m: message_t;
  var d: seq_t;
  begin
    m := chan[0].slot[0];
    if m.kind = DATA then
      if h = HEAD_BAD | !accepting() then
        pop(0);
      else
        d := diff(m.seq);
        if d = 0 then
          if b_claims() then
            error "path A dropped a good copy of packet R_Exp";
          endif;
          y_fwd_a := true;
        elsif d >= HALF then
          y_ack_pending := RULE_ACK_REPEAT | y_ack_pending;
          pop(0);
        else
          -- packet R_Exp was lost on both paths
          buf_flush();
          pop(0);
        endif;
      endif;
    elsif m.kind = ACK then
      error "Y received an ACK";
    else
      if h = HEAD_GOOD then
        take_init(1, m.kind);
      endif;
      pop(0);
    endif;
  end;

  rule "path A copy reaches X"
    chan[1].b_done > 0
  ==>
  var m: message_t;
  begin
    m := chan[1].slot[0];
    if m.kind = DATA then
      error "X received a numbered packet";
    elsif h = HEAD_GOOD & m.kind = ACK then
      take_ack(m);
    elsif h = HEAD_GOOD then
      take_init(0, m.kind);
    endif;
    pop(1);
  end;
endruleset;

ruleset t: tail_t do
  rule "path A tail"
    y_fwd_a
  ==>
  var m: message_t;
  begin
    m := chan[0].slot[0];
    if t = TAIL_GOOD then
      deliver(m.id, m.epoch);
    endif;
    y_fwd_a := false;
    pop(0);
    drop_stale();
  end;
endruleset;

-- PROPERTIES

invariant "one copy forwarded at a time"
  !(y_fwd_b != IDLE & y_fwd_a);

invariant "path A waits only while path B forwards or holds packet R_Exp"
  a_head_waiting() -> b_claims();

invariant "replay buffer within its window"
  x_sent <= x_count;

liveness "every accepted packet can be delivered and acknowledged"
  state[0] = RUN & state[1] = RUN & x_count = 0 & chan[0].count = 0 & chan[1].count = 0;
