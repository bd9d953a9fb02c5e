-- one bank's read-modify-write pipeline, one rule firing per clock cycle

const
  ROWS: 2;
  LANES: 2;
  LOW: -2;
  HIGH: 2;
  FILL: 2;
  MASKS: 3;

  -- edges from a write request entering the bank input to a READ or clear entering it
  DRAIN_GAP: 3;

  -- pipeline rules, each switched off once by make to show that a check catches its loss
  FIRST_FORWARD: true;
  SECOND_FORWARD: true;
  NEWEST_FIRST: true;
  CLEAR_BEFORE_LANES: true;
  WRITTEN_WITH_READ: true;
  WHOLE_WORD: true;
  WAIT_FOR_DRAIN: true;

type
  row_t: 0..ROWS-1;
  lane_t: 0..LANES-1;
  llr_t: LOW..HIGH;
  step_t: -1..1;
  word_t: array [lane_t] of llr_t;
  mask_t: array [lane_t] of boolean;
  quiet_t: 1..DRAIN_GAP;
  mask_code_t: 0..MASKS;

  op_t: enum { IDLE, WRITE, READ };

  request_t: record
    op: op_t;
    clears: boolean;
    row: row_t;
    mask: mask_t;
    data: array [lane_t] of step_t;
    written: boolean;
    expect: word_t;
  end;

  forward_t: record
    valid: boolean;
    row: row_t;
    data: word_t;
  end;

var
  sram: array [row_t] of word_t;
  written: array [row_t] of boolean;
  dout: word_t;
  input: request_t;
  request: request_t;
  stage: request_t;
  read_data: word_t;
  forward: array [1..2] of forward_t;
  quiet: quiet_t;

  -- reference: each request applied in arrival order as it passes the combine stage
  reference: array [row_t] of word_t;
  reference_written: array [row_t] of boolean;

function pattern(r: row_t): word_t;
var w: word_t;
begin
  for l: lane_t do
    w[l] := (r = ROWS - 1 & l = LANES - 1) ? FILL : 0;
  endfor;
  return w;
end;

function bit(x: mask_code_t; l: lane_t): boolean;
var v: mask_code_t;
begin
  v := x;
  for i: lane_t do
    if i < l then v := v / 2; endif;
  endfor;
  return v % 2 = 1;
end;

function saturate(x: LOW-1..HIGH+1): llr_t;
begin
  if x < LOW then return LOW; endif;
  if x > HIGH then return HIGH; endif;
  return x;
end;

function drained(): boolean;
begin
  return quiet = DRAIN_GAP | (!WAIT_FOR_DRAIN & quiet = DRAIN_GAP - 1);
end;

function reference_word(r: row_t): word_t;
begin
  return reference_written[r] ? reference[r] : pattern(r);
end;

procedure idle(var q: request_t);
begin
  q.op := IDLE;
  q.clears := false;
  undefine q.row;
  undefine q.mask;
  undefine q.data;
  undefine q.written;
  undefine q.expect;
end;

procedure idle_forward(var f: forward_t);
begin
  f.valid := false;
  undefine f.row;
  undefine f.data;
end;

-- one clock edge with the bank input taking the next request
procedure clock(next: request_t);
var old: word_t; result: word_t; new_dout: word_t; sampled: boolean; f1: forward_t; f2: forward_t;
begin
  f1 := forward[1];
  f2 := forward[2];

  -- combine stage drives the SRAM write port
  if stage.op = WRITE then
    if FIRST_FORWARD & f1.valid & f1.row = stage.row
       & (NEWEST_FIRST | !(SECOND_FORWARD & f2.valid & f2.row = stage.row)) then
      cover "a combine takes the first forward register" true;
      old := f1.data;
    elsif SECOND_FORWARD & f2.valid & f2.row = stage.row then
      cover "a combine takes the second forward register" true;
      old := f2.data;
    elsif stage.written then
      old := read_data;
    else
      cover "a combine takes the clear pattern" true;
      old := pattern(stage.row);
    endif;
    assert old = reference_word(stage.row) "a read-modify-write missed an earlier one to its row";
    for l: lane_t do
      if stage.mask[l] then
        cover "a combine saturates high" old[l] + stage.data[l] > HIGH;
        cover "a combine saturates low" old[l] + stage.data[l] < LOW;
        result[l] := saturate(old[l] + stage.data[l]);
      else
        result[l] := old[l];
      endif;
    endfor;
    reference[stage.row] := result;
    reference_written[stage.row] := true;
  endif;

  -- result port, with the written bit taken at the SRAM read
  if stage.op = READ then
    if !WRITTEN_WITH_READ then
      stage.written := written[stage.row];
    endif;
    assert (stage.written ? read_data : pattern(stage.row)) = stage.expect
      "a READ after the drain differs from the final value";
  endif;

  -- SRAM read port samples the bank input, old data on a same-row write
  if input.op != IDLE then
    for l: lane_t do
      if isundefined(sram[input.row][l]) then
        undefine new_dout[l];
      else
        new_dout[l] := sram[input.row][l];
      endif;
    endfor;
  endif;

  -- written bits, cleared ahead of the lanes that come with the clear
  if input.clears then
    for r: row_t do
      written[r] := false;
      reference_written[r] := false;
      undefine reference[r];
    endfor;
  endif;
  if input.op != IDLE then
    sampled := written[input.row];
    if input.clears & !CLEAR_BEFORE_LANES then
      sampled := true;
    endif;
  endif;

  -- SRAM write port: the whole word when the row was unwritten
  if stage.op = WRITE then
    for l: lane_t do
      if stage.mask[l] | (!stage.written & WHOLE_WORD) then
        sram[stage.row][l] := result[l];
      endif;
    endfor;
    written[stage.row] := true;
    forward[1].valid := true;
    forward[1].row := stage.row;
    forward[1].data := result;
  else
    idle_forward(forward[1]);
  endif;
  forward[2] := f1;

  -- pipeline registers
  if request.op = IDLE then
    undefine read_data;
  else
    read_data := dout;
  endif;
  stage := request;
  request := input;
  if input.op != IDLE then
    request.written := sampled;
  endif;
  request.clears := false;
  if input.op = IDLE then
    undefine dout;
  else
    dout := new_dout;
  endif;
  input := next;
  if next.op = WRITE then
    quiet := 1;
  elsif quiet < DRAIN_GAP then
    quiet := quiet + 1;
  endif;
end;

startstate
begin
  undefine sram;
  for r: row_t do
    written[r] := false;
    reference_written[r] := false;
  endfor;
  undefine reference;
  undefine dout;
  idle(input);
  idle(request);
  idle(stage);
  undefine read_data;
  idle_forward(forward[1]);
  idle_forward(forward[2]);
  quiet := DRAIN_GAP;
end;

rule "idle cycle"
  true
==>
var next: request_t;
begin
  idle(next);
  clock(next);
end;

-- lane l takes part when bit l of mask is set; lane 0 only counts up and lane 1 only down,
-- which reaches both saturation ends at a small part of the states of free signs
ruleset r: row_t; mask: 1..MASKS; with_clear: boolean do
  rule "write request"
    !with_clear | drained()
  ==>
  var next: request_t;
  begin
    cover "a clear with a write in one cycle" with_clear;
    cover "a write one cycle after one to its row" input.op = WRITE & input.row = r;
    cover "a write two cycles after one to its row" request.op = WRITE & request.row = r;
    cover "writes to one row in three cycles running"
      input.op = WRITE & input.row = r & request.op = WRITE & request.row = r;
    cover "a write to the other row between two to one row"
      input.op = WRITE & input.row != r & request.op = WRITE & request.row = r;

    next.op := WRITE;
    next.clears := with_clear;
    next.row := r;
    for l: lane_t do
      next.mask[l] := bit(mask, l);
      if bit(mask, l) then
        next.data[l] := (l = 0) ? 1 : -1;
      else
        undefine next.data[l];
      endif;
    endfor;
    undefine next.written;
    undefine next.expect;
    clock(next);
  end;
endruleset;

ruleset r: row_t do
  rule "READ request"
    drained()
  ==>
  var next: request_t;
  begin
    cover "a READ of a written row" written[r];
    next.op := READ;
    next.clears := false;
    next.row := r;
    undefine next.mask;
    undefine next.data;
    undefine next.written;
    undefine next.expect;
    clock(next);

    -- taken after the edge, so that a clear leaving the input at this edge counts
    input.expect := reference_word(r);
  end;
endruleset;

rule "clear"
  drained()
==>
var next: request_t;
begin
  idle(next);
  next.clears := true;
  clock(next);
end;
