-- soft buffer update protocol between the core, the front end and the banks

const
  WORDS: 2;
  LANES: 2;
  BEAT_LLRS: 2;
  SETS: 4;
  BAG_SLOTS: 4;
  COMMAND_SLOTS: 2;
  READ_WORD: 1;

  -- protocol rules, each switched off once by make to show that a check catches its loss
  HOLD_OPERANDS: true;
  FLUSH_CARRIED: true;
  DRAIN_BEFORE_COMMAND: true;
  PENDING_SET: true;
  ORDERED_START: true;
  CORE_HOLDS_AFTER_CUT: true;

type
  word_t: 0..WORDS-1;
  lane_t: 0..LANES-1;
  set_t: 0..SETS-1;
  row_t: 0..1;
  beat_t: 0..1;
  count_t: 0..2;
  index_t: 0..7;
  contribution_t: 0..3;
  tag_t: 0..1;
  bag_index_t: 0..BAG_SLOTS-1;
  command_index_t: 0..COMMAND_SLOTS-1;

  value_t: record
    fill: boolean;
    seen: array [contribution_t] of boolean;
  end;

  lanes_t: array [lane_t] of value_t;

  word_value_t: record
    written: boolean;
    lane: lanes_t;
  end;

  buffer_t: array [word_t] of word_value_t;

  packed_lane_t: record
    used: boolean;
    contribution: contribution_t;
  end;

  packed_word_t: record
    valid: boolean;
    word: word_t;
    lane: array [lane_t] of packed_lane_t;
  end;

  mode_t: enum { IDLE, OPEN, DROP };
  command_kind_t: enum { NO_COMMAND, START_CLEAR, START_KEEP, READ };

  bank_command_t: record
    kind: command_kind_t;
    set: set_t;
    clears: boolean;
    tag: tag_t;
    expect: lanes_t;
  end;

  result_t: record
    valid: boolean;
    tag: tag_t;
    data: lanes_t;
    expect: lanes_t;
  end;

var
  -- core
  core_command: command_kind_t;
  core_beat: boolean;
  core_beat_next: boolean;
  core_open: boolean;
  core_sent: count_t;
  core_beats: count_t;
  core_stopped: boolean;
  core_committed: boolean;
  core_tag: tag_t;

  -- specification
  spec_active: set_t;
  spec_pending: set_t;
  spec_mode: mode_t;
  spec_beat: count_t;
  spec_chain: 0..1;
  spec_tag: tag_t;
  spec_buffer: buffer_t;

  -- front end
  front_active: set_t;
  front_pending: set_t;
  front_mode: mode_t;
  front_beat: count_t;
  pipe_valid: boolean;
  pipe_beat: beat_t;
  pipe_contribution: contribution_t;
  carried: array [row_t] of packed_word_t;
  bag: array [bag_index_t] of packed_word_t;
  commands: array [command_index_t] of bank_command_t;
  command_count: 0..COMMAND_SLOTS;

  -- banks
  bank_set: set_t;
  bank_buffer: buffer_t;
  result: result_t;

-- code block settings: 0 is the reset set, 1 two rows, 2 one row with filler and repeats, 3 illegal Qm
function set_qm(s: set_t): 0..3;
begin
  if s = 1 then return 2; elsif s = 2 then return 1; elsif s = 3 then return 3; endif;
  return 0;
end;

function set_e(s: set_t): 0..4;
begin
  if s = 1 | s = 2 then return 4; elsif s = 3 then return 2; endif;
  return 0;
end;

function set_k0(s: set_t): 0..3;
begin
  return (s = 2) ? 1 : 0;
end;

function set_ncb(s: set_t): 0..4;
begin
  return (s = 0) ? 0 : 4;
end;

function set_fstart(s: set_t): 0..3;
begin
  return (s = 2) ? 2 : 0;
end;

function set_flen(s: set_t): 0..1;
begin
  return (s = 2) ? 1 : 0;
end;

function set_legal(s: set_t): boolean;
var qm: 0..3;
begin
  qm := set_qm(s);
  return (qm = 1 | qm = 2) & set_e(s) != 0 & set_e(s) % qm = 0 & set_ncb(s) > 0
       & set_k0(s) < set_ncb(s) & set_fstart(s) + set_flen(s) <= set_ncb(s) & set_flen(s) < set_ncb(s);
end;

function set_beats(s: set_t): count_t;
begin
  return (set_e(s) + BEAT_LLRS - 1) / BEAT_LLRS;
end;

function position(s: set_t; n: index_t): index_t;
var qm: 0..3; per_row: 0..4; compressed: 0..4; q0: 0..4; q: 0..7;
begin
  qm := set_qm(s);
  per_row := set_e(s) / qm;
  compressed := set_ncb(s) - set_flen(s);
  if set_k0(s) < set_fstart(s) then
    q0 := set_k0(s);
  elsif set_k0(s) < set_fstart(s) + set_flen(s) then
    q0 := set_fstart(s);
  else
    q0 := set_k0(s) - set_flen(s);
  endif;
  q := (q0 + (n % qm) * per_row + n / qm) % compressed;
  return (q < set_fstart(s)) ? q : q + set_flen(s);
end;

function pattern(s: set_t; w: word_t; l: lane_t): value_t;
var v: value_t; p: index_t;
begin
  p := w * LANES + l;
  v.fill := p >= set_fstart(s) & p < set_fstart(s) + set_flen(s);
  for c: contribution_t do v.seen[c] := false; endfor;
  return v;
end;

function read_word(s: set_t; buffer: word_value_t; w: word_t): word_value_t;
var out: word_value_t;
begin
  out.written := true;
  for l: lane_t do
    if buffer.written then
      out.lane[l] := buffer.lane[l];
    else
      out.lane[l] := pattern(s, w, l);
    endif;
  endfor;
  return out;
end;

-- one LLR combined into a word, which takes the pattern first if unwritten
procedure combine(var target: word_value_t; s: set_t; w: word_t; l: lane_t; c: contribution_t);
begin
  if !target.written then
    target := read_word(s, target, w);
  endif;
  target.lane[l].seen[c] := true;
end;

function same_word(w: word_t): boolean;
var bank_word: word_value_t; spec_word: word_value_t;
begin
  bank_word := read_word(bank_set, bank_buffer[w], w);
  spec_word := read_word(spec_active, spec_buffer[w], w);
  return bank_word = spec_word;
end;

procedure clear_buffer(var buffer: buffer_t);
begin
  for w: word_t do
    buffer[w].written := false;
    undefine buffer[w].lane;
  endfor;
end;

-- bag of write words, kept sorted so that equal bags are one state
function word_key(m: packed_word_t): 0..63;
var key: 0..63;
begin
  if !m.valid then return 0; endif;
  key := 1 + m.word;
  if m.lane[0].used then key := key + 2 * (1 + m.lane[0].contribution); endif;
  if m.lane[1].used then key := key + 10 * (1 + m.lane[1].contribution); endif;
  return key;
end;

function bag_free(): 0..BAG_SLOTS;
var free: 0..BAG_SLOTS;
begin
  free := 0;
  for i: bag_index_t do
    if !bag[i].valid then free := free + 1; endif;
  endfor;
  return free;
end;

procedure bag_sort();
var swap: packed_word_t;
begin
  for pass: bag_index_t do
    for i: 0..BAG_SLOTS-2 do
      if word_key(bag[i]) < word_key(bag[i+1]) then
        swap := bag[i];
        bag[i] := bag[i+1];
        bag[i+1] := swap;
      endif;
    endfor;
  endfor;
end;

procedure bag_put(m: packed_word_t);
var placed: boolean;
begin
  placed := false;
  for i: bag_index_t do
    if !placed & !bag[i].valid then
      bag[i] := m;
      placed := true;
    endif;
  endfor;
  assert placed "write words overflow the queues";
  bag_sort();
end;

procedure bag_take(i: bag_index_t);
begin
  bag[i].valid := false;
  undefine bag[i].word;
  undefine bag[i].lane;
  bag_sort();
end;

procedure emit(r: row_t);
begin
  bag_put(carried[r]);
  carried[r].valid := false;
  undefine carried[r].word;
  undefine carried[r].lane;
end;

procedure command_put(m: bank_command_t);
begin
  assert command_count < COMMAND_SLOTS "command queue overflow";
  commands[command_count] := m;
  command_count := command_count + 1;
end;

procedure command_take();
begin
  for i: 0..COMMAND_SLOTS-2 do
    commands[i] := commands[i+1];
  endfor;
  undefine commands[COMMAND_SLOTS-1];
  command_count := command_count - 1;
end;

-- the core marks each beat with its block and number, so a READ shows which beats it holds
function contribution(): contribution_t;
begin
  return spec_chain * 2 + core_sent;
end;

-- ready registers
function operand_ready(): boolean;
begin
  if pipe_valid then return false; endif;
  if !HOLD_OPERANDS & front_mode = IDLE then return true; endif;
  return front_mode != IDLE & front_beat < set_beats(front_active);
end;

function carried_any(): boolean;
begin
  return carried[0].valid | carried[1].valid;
end;

function command_ready(): boolean;
begin
  if command_count = COMMAND_SLOTS then return false; endif;
  if !DRAIN_BEFORE_COMMAND then return true; endif;
  return !pipe_valid & !carried_any() & bag_free() = BAG_SLOTS;
end;

procedure take_command();
var m: bank_command_t; with_clear: boolean; legal: boolean; w: word_value_t;
begin
  if core_command = READ then
    cover "a READ inside a block" spec_mode != IDLE;
    w := read_word(spec_active, spec_buffer[READ_WORD], READ_WORD);
    m.kind := READ;
    m.tag := spec_tag;
    m.expect := w.lane;
    undefine m.set;
    undefine m.clears;
    command_put(m);
    spec_tag := (spec_tag + 1) % 2;
  else
    with_clear := core_command = START_CLEAR;
    cover "a START after a block cut short" core_open & core_sent < core_beats;
    cover "a START taken while its first beat waits" core_beat & core_beat_next;

    -- specification
    spec_active := spec_pending;
    legal := set_legal(spec_active);
    spec_beat := 0;
    if legal then
      spec_mode := OPEN;
      if with_clear then
        clear_buffer(spec_buffer);
        spec_chain := 0;
      endif;
    elsif set_beats(spec_active) > 0 then
      spec_mode := DROP;
    else
      spec_mode := IDLE;
    endif;
    if !with_clear then spec_chain := 1; endif;

    -- front end
    front_active := front_pending;
    front_beat := 0;
    if set_legal(front_active) then
      front_mode := OPEN;
    elsif set_beats(front_active) > 0 then
      front_mode := DROP;
    else
      front_mode := IDLE;
    endif;
    m.kind := core_command;
    m.set := front_active;
    m.clears := with_clear & set_legal(front_active);
    undefine m.tag;
    undefine m.expect;
    if ORDERED_START then
      command_put(m);
    else
      bank_set := m.set;
      if m.clears then clear_buffer(bank_buffer); endif;
    endif;

    -- core
    core_open := true;
    core_sent := 0;
    core_beats := set_beats(spec_active);
    core_stopped := false;
    core_committed := false;
    core_beat_next := false;
  endif;
  core_command := NO_COMMAND;
end;

procedure take_beat();
var n: index_t; p: index_t;
begin
  assert !core_beat_next "a beat of the next block was accepted before its START";
  assert spec_mode != IDLE & spec_beat < set_beats(spec_active) "a beat was accepted outside a block";

  cover "a beat dropped after a rejected START" spec_mode = DROP;

  -- specification
  if spec_mode = OPEN then
    for k: 0..BEAT_LLRS-1 do
      n := spec_beat * BEAT_LLRS + k;
      if n < set_e(spec_active) then
        p := position(spec_active, n);
        combine(spec_buffer[p / LANES], spec_active, p / LANES, p % LANES, contribution());
      endif;
    endfor;
  endif;
  spec_beat := spec_beat + 1;
  if spec_beat = set_beats(spec_active) then spec_mode := IDLE; endif;

  -- front end
  if front_mode = OPEN then
    pipe_valid := true;
    pipe_beat := front_beat;
    pipe_contribution := contribution();
  endif;
  if front_mode != IDLE then
    front_beat := front_beat + 1;
    if front_beat = set_beats(front_active) then front_mode := IDLE; endif;
  endif;

  -- core
  core_sent := core_sent + 1;
  core_beat := false;
end;

startstate
begin
  core_command := NO_COMMAND;
  core_beat := false;
  core_beat_next := false;
  core_open := false;
  core_sent := 0;
  core_beats := 0;
  core_stopped := false;
  core_committed := false;
  core_tag := 0;

  spec_active := 0;
  spec_pending := 0;
  spec_mode := IDLE;
  spec_beat := 0;
  spec_chain := 0;
  spec_tag := 0;
  clear_buffer(spec_buffer);

  front_active := 0;
  front_pending := 0;
  front_mode := IDLE;
  front_beat := 0;
  pipe_valid := false;
  undefine pipe_beat;
  undefine pipe_contribution;
  for r: row_t do
    carried[r].valid := false;
    undefine carried[r].word;
    undefine carried[r].lane;
  endfor;
  for i: bag_index_t do
    bag[i].valid := false;
    undefine bag[i].word;
    undefine bag[i].lane;
  endfor;
  undefine commands;
  command_count := 0;

  bank_set := 0;
  clear_buffer(bank_buffer);
  result.valid := false;
  undefine result.tag;
  undefine result.data;
  undefine result.expect;
end;

-- core: configuration, commands and beats
ruleset s: 1..SETS-1 do
  rule "commit"
    !core_committed & core_command != START_CLEAR & core_command != START_KEEP
  ==>
  begin
    spec_pending := s;
    if PENDING_SET then
      front_pending := s;
    else
      front_pending := s;
      front_active := s;
      bank_set := s;
    endif;
    core_committed := true;
  end;
endruleset;

rule "offer START with clear"
  core_command = NO_COMMAND & !core_beat
==>
begin
  core_command := START_CLEAR;
end;

rule "offer START without clear"
  core_command = NO_COMMAND & !core_beat & spec_chain = 0 & core_open
==>
begin
  core_command := START_KEEP;
end;

-- one word is read; the invariant below compares every word whenever the writes have drained
rule "offer READ"
  core_command = NO_COMMAND & !core_beat
==>
begin
  core_command := READ;
end;

rule "offer beat"
  !core_beat & core_open & !core_stopped & core_sent < core_beats
  & (core_command = NO_COMMAND | core_command = READ)
==>
begin
  core_beat := true;
  core_beat_next := false;
end;

-- after a block cut short the core holds the next block's beats until its START is accepted
rule "offer first beat with START"
  !core_beat & (core_command = START_CLEAR | core_command = START_KEEP)
  & (!core_open | (core_sent = core_beats & !core_stopped) | !CORE_HOLDS_AFTER_CUT)
  & set_beats(spec_pending) > 0
==>
begin
  core_beat := true;
  core_beat_next := true;
end;

rule "cut block short"
  core_open & !core_stopped & core_sent < core_beats & !core_beat
==>
begin
  core_stopped := true;
end;

rule "take result"
  result.valid
==>
begin
  assert result.tag = core_tag "results out of order";
  assert result.data = result.expect "READ data differs from the beats accepted before it";
  core_tag := (core_tag + 1) % 2;
  result.valid := false;
  undefine result.tag;
  undefine result.data;
  undefine result.expect;
end;

-- front end: port handshakes
rule "accept command"
  core_command != NO_COMMAND & command_ready()
==>
begin
  take_command();
end;

rule "accept beat"
  core_beat & operand_ready()
==>
begin
  take_beat();
end;

rule "accept command and beat at one edge"
  core_command != NO_COMMAND & command_ready() & core_beat & operand_ready()
==>
begin
  cover "a command and a beat accepted at one edge" true;
  take_command();
  take_beat();
end;

-- front end: packers
rule "pack beat"
  pipe_valid & bag_free() >= 2
==>
var n: index_t; p: index_t; r: row_t; next: index_t; qm: 0..3;
begin
  qm := set_qm(front_active);
  for k: 0..BEAT_LLRS-1 do
    n := pipe_beat * BEAT_LLRS + k;
    if n < set_e(front_active) then
      p := position(front_active, n);
      r := n % qm;
      if carried[r].valid & carried[r].word != p / LANES then
        emit(r);
      endif;
      if !carried[r].valid then
        carried[r].valid := true;
        carried[r].word := p / LANES;
        for l: lane_t do
          carried[r].lane[l].used := false;
          undefine carried[r].lane[l].contribution;
        endfor;
      endif;
      carried[r].lane[p % LANES].used := true;
      carried[r].lane[p % LANES].contribution := pipe_contribution;

      -- the word stays only while the row's next position lies in it
      next := n + qm;
      if next >= set_e(front_active) then
        emit(r);
      elsif position(front_active, next) / LANES != p / LANES then
        emit(r);
      endif;
    endif;
  endfor;
  pipe_valid := false;
  undefine pipe_beat;
  undefine pipe_contribution;
end;

rule "flush carried words"
  FLUSH_CARRIED & !pipe_valid & carried_any() & bag_free() >= 2
==>
begin
  cover "a carried word flushed inside a block" front_mode = OPEN;
  for r: row_t do
    if carried[r].valid then emit(r); endif;
  endfor;
end;

-- banks; a word waits for every command accepted before its beat, because a READ reads its
-- SRAM four edges after acceptance and a beat accepted then still has the front end's pipeline
-- and five more edges from the write lanes ahead of it
ruleset i: bag_index_t do
  rule "bank writes a word"
    bag[i].valid & command_count = 0
  ==>
  var w: word_t;
  begin
    assert bank_set = front_active "a write word reached a bank set up for another block";
    w := bag[i].word;
    cover "two write words to one word in flight"
      exists j: bag_index_t do j != i & bag[j].valid & bag[j].word = w endexists;
    cover "a repeat combined into a written position"
      exists l: lane_t do bag[i].lane[l].used & bank_buffer[w].written
        & exists c: contribution_t do bank_buffer[w].lane[l].seen[c] endexists endexists;
    for l: lane_t do
      if bag[i].lane[l].used then
        combine(bank_buffer[w], bank_set, w, l, bag[i].lane[l].contribution);
      endif;
    endfor;
    bag_take(i);
  end;
endruleset;

rule "bank takes a command"
  command_count > 0 & (commands[0].kind != READ | !result.valid)
==>
var w: word_value_t;
begin
  if commands[0].kind = READ then
    cover "a START queued behind a READ" command_count = 2 & commands[1].kind != READ;
    cover "a READ of an unwritten word while another set is pending"
      !bank_buffer[READ_WORD].written & spec_pending != spec_active;
    w := read_word(bank_set, bank_buffer[READ_WORD], READ_WORD);
    result.valid := true;
    result.tag := commands[0].tag;
    result.data := w.lane;
    result.expect := commands[0].expect;
  else
    bank_set := commands[0].set;
    if commands[0].clears then clear_buffer(bank_buffer); endif;
  endif;
  command_take();
end;

invariant "the banks hold the accepted beats whenever the writes have drained"
  (!pipe_valid & !carried_any() & bag_free() = BAG_SLOTS & command_count = 0)
  -> forall w: word_t do same_word(w) endforall;

-- progress
liveness "every command is accepted" core_command = NO_COMMAND;
liveness "every write reaches its bank" !pipe_valid & !carried_any() & bag_free() = BAG_SLOTS;
liveness "every READ returns" command_count = 0 & !result.valid;
