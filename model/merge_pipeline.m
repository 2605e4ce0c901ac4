const
  SEQ_SIZE: 4;           -- T-Seq modulus
  HALF: 2;
  WINDOW: 2;             -- sender's replay window, packets
  LENGTH: 3;             -- flits a packet (head, body, tail)
  LINE_PERIOD: 3;        -- cycles between line blocks (2.88 in the design)
  DELAY: 3;              -- line blocks between path B and path A
  SPARE: 2;              -- decoder output blocks held while path A is stalled
  BUF_FLITS: 3;          -- bypass buffer, flits
  CREDITS: 4;            -- crossbar grant, LENGTH + 1

  -- DESIGN RULES
  RULE_SEQ_IN_MERGE: true;       -- T-Seq compared in link_merge's own cycle
  RULE_HEAD_CREDITS: true;       -- a head waits for LENGTH + 1 credits
  RULE_LOST_ON_ALIGN: true;      -- alignment loss puts a lost block on both paths
  RULE_A_DISCARD_AHEAD: true;    -- path A drops a packet ahead of R_Exp unless path B has R_Exp
  RULE_A_WAITS_FOR_B: true;      -- path A waits at head R_Exp while path B has R_Exp
  RULE_STORE_WHOLE: true;        -- path B stores a packet only with room for all of it
  RULE_A_FIRST: true;            -- a waiting path A head keeps R_Exp from later path B copies
  RULE_A_GIVES_UP: true;         -- a path A head waiting with the decoder output full is dropped

type
  seq_t: 0..SEQ_SIZE-1;
  off_t: 0..WINDOW;
  kind_t: enum {NOFLIT, IDLE, HEAD, BODY, TAIL, LOST, SILENT};
  owner_t: enum {NONE, B_CUT, B_BUF, A_FWD};
  amode_t: enum {A_IDLE, A_TAKE, A_DROP};
  bmode_t: enum {B_IDLE, B_TAKE, B_STORE, B_DROP};
  class_t: enum {EQ, AHEAD, STALE};

  flit_t: record
    kind: kind_t;
    seq: seq_t;                  -- HEAD
    ok: boolean;                 -- HEAD: CRC-H, TAIL: CRC-P
    class: class_t;              -- HEAD: T-Seq against R_Exp in link_check
    early: boolean;              -- on path A's side since before the last replay (checking only)
  end;

var
  -- SENDER AND LINE
  phase: 0..LINE_PERIOD-1;
  aligned: boolean;
  snd_base: seq_t;
  snd_next: off_t;               -- next packet to send, from snd_base
  snd_new: off_t;                -- packets given numbers, from snd_base
  snd_flit: 0..LENGTH-1;         -- next flit of the current packet, 0 between packets
  snd_seq: seq_t;
  snd_resend: boolean;           -- the current packet is a replayed copy
  line: array [0..DELAY-1] of flit_t;    -- blocks on path A's side, oldest last
  dec_q: array [0..SPARE-1] of flit_t;   -- decoder output held by a stall
  dec_count: 0..SPARE;

  -- LINK_CHECK
  chk_a: flit_t;
  chk_b: flit_t;
  lost_a: boolean;               -- this path lost a flit of its current packet
  lost_b: boolean;

  -- LINK_MERGE
  r_exp: seq_t;
  owner: owner_t;
  a_mode: amode_t;
  b_mode: bmode_t;
  buf: array [0..BUF_FLITS-1] of flit_t;
  buf_count: 0..BUF_FLITS;
  read_wait: boolean;            -- bypass buffer read last cycle
  a_first: boolean;              -- path A's head R_Exp waits for credits, ahead of later path B copies
  credits: 0..CREDITS;

  -- CROSSBAR RECEIVER (checking only)
  xb_open: boolean;
  xb_seq: seq_t;
  xb_flits: 0..LENGTH;
  xb_good: boolean;
  xb_expect: seq_t;

-- FUNCTIONS

function classify(t: seq_t): class_t;
var d: seq_t;
begin
  d := (t + SEQ_SIZE - r_exp) % SEQ_SIZE;
  if d = 0 then return EQ;
  elsif d < HALF then return AHEAD;
  else return STALE;
  endif;
end;

function class_of(f: flit_t): class_t;
begin
  if RULE_SEQ_IN_MERGE then return classify(f.seq); else return f.class; endif;
end;

function need(): 0..CREDITS;
begin
  if RULE_HEAD_CREDITS then return CREDITS; else return 1; endif;
end;

function b_claims(): boolean;
begin
  return owner = B_CUT | owner = B_BUF
         | (!a_first & buf_count > 0 & buf[0].kind = HEAD & buf[0].seq = r_exp);
end;

procedure blank(var f: flit_t);
begin
  undefine f;
  f.kind := NOFLIT;
end;

procedure buf_pop();
begin
  for i: 0..BUF_FLITS-1 do
    if i + 1 < buf_count then buf[i] := buf[i + 1]; endif;
  endfor;
  buf_count := buf_count - 1;
  undefine buf[buf_count];
end;

procedure buf_push(f: flit_t);
begin
  assert buf_count < BUF_FLITS "bypass buffer overflows";
  buf[buf_count] := f;
  undefine buf[buf_count].class;
  undefine buf[buf_count].early;
  buf_count := buf_count + 1;
end;

procedure buf_flush();
begin
  buf_count := 0;
  undefine buf;
  if b_mode = B_STORE then b_mode := B_DROP; endif;
end;

-- Crossbar side: every flit uses a credit; a tail without the error flag
-- delivers the packet and must be the next one, whole and undamaged.
procedure to_crossbar(kind: kind_t; seq: seq_t; good: boolean; error_flag: boolean);
begin
  assert credits > 0 "flit sent without a credit";
  credits := credits - 1;

  if kind = HEAD then
    assert !xb_open "head inside an open packet";
    xb_open := true;
    xb_seq := seq;
    xb_flits := 1;
    xb_good := true;
  else
    assert xb_open "flit outside a packet";
    xb_flits := xb_flits + 1;
    xb_good := xb_good & good & kind != LOST;
    if kind = TAIL | kind = LOST then
      if !error_flag then
        assert xb_good & xb_flits = LENGTH & kind = TAIL "damaged packet delivered without the error flag";
        assert xb_seq = xb_expect "packet delivered twice, out of order or after a loss";
        xb_expect := (xb_expect + 1) % SEQ_SIZE;
      endif;
      xb_open := false;
      undefine xb_seq;
      xb_flits := 0;
      undefine xb_good;
    endif;
  endif;
end;

-- A block leaves the line into a path. Corruption is chosen here.
procedure corrupt(var f: flit_t; bad: boolean);
begin
  if f.kind = HEAD | f.kind = TAIL then f.ok := true; endif;
  if bad then
    if f.kind = HEAD then f.ok := false;
    elsif f.kind = BODY then undefine f.seq; undefine f.ok; f.kind := LOST;
    elsif f.kind = TAIL then f.ok := false;
    endif;
  endif;
end;

-- link_check: CRC-P fails when the path lost a flit of the packet
procedure check_in(var f: flit_t; var lost: boolean; a_side: boolean);
begin
  if f.kind = HEAD then
    if RULE_SEQ_IN_MERGE then undefine f.class; else f.class := classify(f.seq); endif;
    lost := false;
  elsif f.kind = BODY then
    undefine f.ok;
  elsif f.kind = TAIL then
    f.ok := f.ok & !lost;
    lost := false;
  elsif f.kind = LOST then
    lost := true;
  elsif f.kind = SILENT then
    lost := true;
    blank(f);
  else
    blank(f);
  endif;
  if !a_side & f.kind != NOFLIT then undefine f.early; endif;
end;

-- The replay timer restarts at the end of a replay and is far longer than
-- path A's lag, so a replay starts only when no replayed copy, and nothing sent
-- before the previous replay, is still on path A's side.
function replay_allowed(): boolean;
begin
  return !(exists i: 0..DELAY-1 do line[i].kind != NOFLIT & line[i].kind != IDLE & line[i].early endexists)
         & !(exists i: 0..SPARE-1 do i < dec_count & dec_q[i].kind != IDLE & dec_q[i].early endexists)
         & !(chk_a.kind != NOFLIT & chk_a.early);
end;

procedure mark_early();
begin
  for i: 0..DELAY-1 do
    if line[i].kind != NOFLIT & line[i].kind != IDLE then line[i].early := true; endif;
  endfor;
  for i: 0..SPARE-1 do
    if i < dec_count & dec_q[i].kind != IDLE then dec_q[i].early := true; endif;
  endfor;
  if chk_a.kind != NOFLIT then chk_a.early := true; endif;
end;

function drained(): boolean;
begin
  return (forall i: 0..DELAY-1 do line[i].kind = NOFLIT endforall)
         & dec_count = 0 & chk_a.kind = NOFLIT & chk_b.kind = NOFLIT;
end;

startstate
begin
  phase := 0;
  aligned := true;
  snd_base := 0;
  snd_next := 0;
  snd_new := 0;
  snd_flit := 0;
  undefine snd_seq;
  undefine snd_resend;
  for i: 0..DELAY-1 do blank(line[i]); endfor;
  undefine dec_q;
  dec_count := 0;
  blank(chk_a);
  blank(chk_b);
  lost_a := false;
  lost_b := false;
  r_exp := 0;
  owner := NONE;
  a_mode := A_IDLE;
  b_mode := B_IDLE;
  undefine buf;
  buf_count := 0;
  read_wait := false;
  a_first := false;
  credits := CREDITS;
  xb_open := false;
  undefine xb_seq;
  xb_flits := 0;
  undefine xb_good;
  xb_expect := 0;
end;

-- ONE CORE CYCLE
-- send: 0 idle, 1 next packet, 2 go back to the oldest unacknowledged packet
-- bad_b, bad_a: the block reaching each path this cycle is damaged
-- ack: the sender learns R_Seq and frees one packet
-- hold: the crossbar keeps its credits this cycle, which it may do only while
--   a packet is open at its input
-- align: 0 nothing, 1 lanes lose alignment, 2 lanes realign

ruleset send: 0..2; bad_b: boolean; bad_a: boolean; ack: boolean; align: 0..2; hold: boolean do
rule "cycle"
  (send = 0 | (phase = 0 & snd_flit = 0))
  & (!bad_b | phase = 0) & (!bad_a | phase = 0)
  & (align = 0 | (phase = 0 & (align = 1) = aligned))
  & (send != 1 | snd_next < snd_new | snd_new < WINDOW)
  & (send != 2 | replay_allowed())
  & (!hold | xb_open)
  & (!ack | phase = 0)
  & (!ack | ((r_exp + SEQ_SIZE - snd_base) % SEQ_SIZE >= 1 & (r_exp + SEQ_SIZE - snd_base) % SEQ_SIZE <= snd_new))
==>
var fa: flit_t;
var fb: flit_t;
var start_owner: owner_t;
var claims: boolean;
var a_used: boolean;
var b_used: boolean;
var out_used: boolean;
var advance: boolean;
var p: flit_t;
var block: flit_t;
var a_block: flit_t;
var room: boolean;
var buf_read: boolean;
var buf_had_rexp: boolean;
var returned: boolean;
begin
  fa := chk_a;
  fb := chk_b;
  returned := credits < CREDITS & !hold;
  start_owner := owner;
  claims := b_claims();
  buf_had_rexp := buf_count > 0 & buf[0].kind = HEAD & buf[0].seq = r_exp;
  a_used := false;
  b_used := false;
  out_used := false;
  advance := false;
  buf_read := false;

  -- OPEN PACKET CONTINUES
  if start_owner = B_CUT then
    if fb.kind = BODY then
      to_crossbar(BODY, 0, true, false);
      b_used := true;
    elsif fb.kind = TAIL then
      to_crossbar(TAIL, 0, fb.ok, !fb.ok);
      advance := fb.ok;
      owner := NONE;
      b_mode := B_IDLE;
      b_used := true;
    elsif fb.kind = LOST then
      to_crossbar(LOST, 0, false, true);
      owner := NONE;
      b_mode := B_DROP;
      b_used := true;
    elsif fb.kind = HEAD then
      to_crossbar(LOST, 0, false, true);
      owner := NONE;
      b_mode := B_IDLE;
    endif;
    out_used := fb.kind != NOFLIT;
  elsif start_owner = A_FWD & credits > 0 then
    if fa.kind = BODY then
      to_crossbar(BODY, 0, true, false);
      a_used := true;
    elsif fa.kind = TAIL then
      to_crossbar(TAIL, 0, fa.ok, !fa.ok);
      advance := fa.ok;
      owner := NONE;
      a_mode := A_IDLE;
      a_used := true;
    elsif fa.kind = LOST then
      to_crossbar(LOST, 0, false, true);
      owner := NONE;
      a_mode := A_DROP;
      a_used := true;
    elsif fa.kind = HEAD then
      -- close now, the head waits a cycle
      to_crossbar(LOST, 0, false, true);
      owner := NONE;
      a_mode := A_IDLE;
    endif;
    out_used := fa.kind != NOFLIT;
  elsif start_owner = B_BUF & credits > 0 then
    if !read_wait & buf_count > 0 then
      p := buf[0];
      buf_pop();
      out_used := true;
      buf_read := true;
      if p.kind = BODY then
        to_crossbar(BODY, 0, true, false);
      elsif p.kind = TAIL then
        to_crossbar(TAIL, 0, p.ok, !p.ok);
        advance := p.ok;
        owner := NONE;
      elsif p.kind = LOST then
        to_crossbar(LOST, 0, false, true);
        owner := NONE;
      else
        error "bypass buffer holds a head inside a packet";
      endif;
    endif;
  endif;

  -- NEW PACKET STARTS
  if start_owner = NONE then
    if !read_wait & !a_first & buf_count > 0 & buf[0].kind = HEAD & buf[0].seq = r_exp & credits >= need() then
      p := buf[0];
      buf_pop();
      to_crossbar(HEAD, p.seq, true, false);
      owner := B_BUF;
      out_used := true;
      buf_read := true;
    elsif fa.kind = HEAD & fa.ok & a_mode != A_TAKE & class_of(fa) = EQ
          & !(RULE_A_WAITS_FOR_B & claims) & credits >= need() then
      -- path A's copy of R_Exp came before any path B copy now arriving
      to_crossbar(HEAD, fa.seq, true, false);
      owner := A_FWD;
      a_mode := A_TAKE;
      a_used := true;
      out_used := true;
    elsif fb.kind = HEAD & fb.ok & class_of(fb) = EQ & buf_count = 0 & credits >= need() then
      to_crossbar(HEAD, fb.seq, true, false);
      owner := B_CUT;
      b_mode := B_TAKE;
      b_used := true;
      out_used := true;
    endif;
  endif;
  read_wait := buf_read;

  -- PATH B: STORE OR DROP
  if !b_used & fb.kind != NOFLIT then
    if fb.kind = HEAD then
      if b_mode = B_STORE then
        -- the stored packet lost its tail: close it, drop the new one
        if buf_count < BUF_FLITS then
          buf_push(fb);
          buf[buf_count - 1].kind := LOST;
          undefine buf[buf_count - 1].seq;
          undefine buf[buf_count - 1].ok;
        endif;
        b_mode := B_DROP;
      elsif !fb.ok | class_of(fb) = STALE then
        b_mode := B_DROP;
      else
        if RULE_STORE_WHOLE then room := buf_count + LENGTH <= BUF_FLITS;
        else room := buf_count < BUF_FLITS;
        endif;
        if room then
          buf_push(fb);
          b_mode := B_STORE;
        else
          b_mode := B_DROP;
        endif;
      endif;
    elsif b_mode = B_STORE then
      if buf_count < BUF_FLITS then
        buf_push(fb);
        if fb.kind = TAIL then b_mode := B_IDLE; elsif fb.kind = LOST then b_mode := B_DROP; endif;
      else
        b_mode := B_DROP;
      endif;
    endif;
  endif;

  -- PATH A: DROP, WAIT OR GIVE UP ON R_EXP
  if !a_used & fa.kind != NOFLIT then
    if fa.kind = HEAD & a_mode != A_TAKE then
      if !fa.ok then
        a_mode := A_DROP;
        a_used := true;
      elsif class_of(fa) = STALE then
        a_mode := A_DROP;
        a_used := true;
      elsif class_of(fa) = EQ then
        if !RULE_A_WAITS_FOR_B & claims then
          error "path A dropped a good copy of packet R_Exp";
        endif;
      elsif !(RULE_A_DISCARD_AHEAD & !claims) then
        -- wait
      else
        -- packet R_Exp was lost on both paths
        a_mode := A_DROP;
        a_used := true;
        buf_flush();
      endif;
    elsif a_mode = A_DROP | a_mode = A_IDLE then
      a_used := true;
    endif;
  endif;

  -- The decoder cannot stop the line, so a head still waiting when its
  -- output is full is dropped; the packet comes again in a replay.
  if RULE_A_GIVES_UP & !a_used & fa.kind = HEAD & a_mode != A_TAKE & dec_count = SPARE then
    a_mode := A_DROP;
    a_used := true;
  endif;

  -- A's waiting head goes ahead of path B copies that reach link_merge after it
  a_first := RULE_A_FIRST & !a_used & fa.kind = HEAD & fa.ok & a_mode != A_TAKE & class_of(fa) = EQ
             & (a_first | (owner != B_CUT & owner != B_BUF & !buf_had_rexp));

  -- BYPASS BUFFER READ SIDE DROPS A STALE PACKET
  if owner != B_BUF & buf_count > 0 & buf[0].kind = HEAD & classify(buf[0].seq) = STALE then
    buf_pop();
    while buf_count > 0 & buf[0].kind != HEAD do
      buf_pop();
    endwhile;
    if buf_count = 0 & b_mode = B_STORE then b_mode := B_DROP; endif;
  endif;

  -- CREDITS BACK FROM THE CROSSBAR
  if returned then credits := credits + 1; endif;

  -- LINE BLOCK
  blank(block);
  if phase = 0 then
    if snd_flit = 1 then
      block.kind := BODY;
      block.early := snd_resend;
      snd_flit := 2;
    elsif snd_flit = 2 then
      block.kind := TAIL;
      block.ok := true;
      block.early := snd_resend;
      snd_flit := 0;
      undefine snd_resend;
      undefine snd_seq;
    elsif send = 0 then
      block.kind := IDLE;
    else
      if send = 2 then
        snd_next := 0;
        mark_early();
      endif;
      snd_resend := snd_next < snd_new;
      if snd_next = snd_new then snd_new := snd_new + 1; endif;
      snd_seq := (snd_base + snd_next) % SEQ_SIZE;
      snd_next := snd_next + 1;
      block.kind := HEAD;
      block.seq := snd_seq;
      block.ok := true;
      block.early := snd_resend;
      snd_flit := 1;
    endif;

    if !aligned then
      blank(block);
    endif;
    if block.kind = HEAD | block.kind = TAIL then undefine block.ok; endif;
    if align = 1 then
      aligned := false;
      blank(block);
      if RULE_LOST_ON_ALIGN then block.kind := LOST; else block.kind := SILENT; endif;
      block.early := false;
    elsif align = 2 then
      aligned := true;
    endif;

    -- path A: oldest block of the line into the decoder output
    a_block := line[DELAY-1];
    for i: 0..DELAY-1 do
      if DELAY - 1 - i > 0 then line[DELAY - 1 - i] := line[DELAY - 2 - i]; endif;
    endfor;
    line[0] := block;
    undefine line[0].class;
    if a_block.kind != NOFLIT then
      corrupt(a_block, bad_a);
      assert dec_count < SPARE "decoder output overflows while path A is stalled";
      dec_q[dec_count] := a_block;
      dec_count := dec_count + 1;
    endif;

    -- path B
    corrupt(block, bad_b);
  endif;

  -- LINK_CHECK REGISTERS
  if phase = 0 then
    chk_b := block;
    check_in(chk_b, lost_b, false);
  else
    blank(chk_b);
  endif;

  if a_used | chk_a.kind = NOFLIT then
    blank(chk_a);
    if dec_count > 0 then
      chk_a := dec_q[0];
      for i: 0..SPARE-1 do
        if i + 1 < dec_count then dec_q[i] := dec_q[i + 1]; endif;
      endfor;
      dec_count := dec_count - 1;
      undefine dec_q[dec_count];
      check_in(chk_a, lost_a, true);
    endif;
  endif;

  phase := (phase + 1) % LINE_PERIOD;

  -- SENDER LEARNS R_SEQ
  if ack then
    snd_base := (snd_base + 1) % SEQ_SIZE;
    snd_new := snd_new - 1;
    if snd_next > 0 then snd_next := snd_next - 1; endif;
  endif;

  if advance then r_exp := (r_exp + 1) % SEQ_SIZE; endif;
end;
endruleset;

-- PROPERTIES

invariant "an open packet is closed once the lanes are down and both paths are empty"
  (!aligned & drained() & owner != B_BUF) -> !xb_open;

invariant "replay window"
  snd_next <= snd_new;

liveness "every packet can be delivered and acknowledged"
  snd_new = 0 & snd_flit = 0 & !xb_open & aligned;
