-- --------------------------------------------------------------------
-- stateful_pipeline.m
-- Stateful ALU pipeline, bypass and register insertion
-- --------------------------------------------------------------------

-- One ALU with one block per bank. A lookup, an operation of the other
-- ALU and an idle cycle are the same to this ALU (a beat without its
-- operation), so they share one west choice.

const
  BANKS   : 2;
  ROWS    : 1;
  LANES   : 2;
  VALUES  : 2;
  HISTORY : 2;

  -- The expected-failure run sets this: an operation at least every
  -- third beat, which starves a stateful register access.
  STARVE_STREAM : false;

type
  Bank  : 0..BANKS-1;
  Row   : 0..ROWS-1;
  Lane  : 0..LANES-1;
  Value : 0..VALUES-1;
  Word  : array [Lane] of Value;

  Kind : enum { IDLE, OP, DROPPED, REG_READ, REG_WRITE };

  Slot : record
    kind  : Kind;
    bank  : Bank;
    row   : Row;
    lane  : Lane;
    value : Value;
    word  : Word;
  end;

  Entry : record
    valid : boolean;
    bank  : Bank;
    row   : Row;
    word  : Word;
  end;

  Access : enum { NONE, PENDING, IN_FLIGHT };

var
  mem    : array [Bank] of array [Row] of Word;
  shadow : array [Bank] of array [Row] of Word;

  -- beat b is in p[k] after edge b+k, p4 carries the M4 read word
  p1 : Slot;
  p2 : Slot;
  p3 : Slot;
  p4 : Slot;
  p5 : Slot;
  p6 : Slot;
  p7 : Slot;
  p8 : Entry;

  hist : array [0..HISTORY-1] of Entry;

  access : Access;
  held   : Slot;
  quiet  : 0..3;

-- --------------------------------------------------------------------
-- Slot tests
-- --------------------------------------------------------------------

function alu_slot(s : Slot) : boolean;
begin
  return s.kind = OP | s.kind = REG_READ | s.kind = REG_WRITE;
end;

function register_slot(s : Slot) : boolean;
begin
  return s.kind = REG_READ | s.kind = REG_WRITE;
end;

function op_request(s : Slot) : boolean;
begin
  return s.kind = OP | s.kind = DROPPED;
end;

procedure clear_slot(var s : Slot);
begin
  undefine s;
  s.kind := IDLE;
end;

procedure clear_entry(var e : Entry);
begin
  undefine e;
  e.valid := false;
end;

-- Insertion at P3 sees the beat ahead in p3, the beat entering P3 in
-- p2 and the beat behind in p1.
function inserts_now() : boolean;
begin
  return access = PENDING & p2.kind = IDLE & !op_request(p3)
         & !op_request(p1);
end;

-- --------------------------------------------------------------------
-- One clk_core edge
-- --------------------------------------------------------------------

procedure edge(west : Slot);
var
  reads     : array [Bank] of 0..3;
  writes    : array [Bank] of 0..3;
  alu_bus   : 0..2;
  defer     : boolean;
  rd_word   : Word;
  next6     : Slot;
  inserted  : boolean;
  was_ready : boolean;
begin
  was_ready := access = PENDING & quiet = 3;
  inserted := inserts_now();

  -- requests at this edge
  for b : Bank do
    reads[b] := 0;
    writes[b] := 0;
  end;
  alu_bus := 0;

  if alu_slot(p3) then
    reads[p3.bank] := reads[p3.bank] + 1;
  end;

  defer := alu_slot(p7) & alu_slot(p3) & p3.bank = p7.bank;
  if alu_slot(p7) & !defer then
    writes[p7.bank] := writes[p7.bank] + 1;
    alu_bus := alu_bus + 1;
  end;

  if p8.valid then
    writes[p8.bank] := writes[p8.bank] + 1;
    alu_bus := alu_bus + 1;
  end;

  for b : Bank do
    assert reads[b] + writes[b] <= 1 "one macro request per edge";
  end;
  assert alu_bus <= 1 "one ALU write per edge";

  -- M4 read, then W8 from p7 and W9 from p8
  if alu_slot(p3) then
    rd_word := mem[p3.bank][p3.row];
  end;

  if p8.valid then
    mem[p8.bank][p8.row] := p8.word;
  end;
  if alu_slot(p7) & !defer then
    mem[p7.bank][p7.row] := p7.word;
  end;

  if defer then
    p8.valid := true;
    p8.bank := p7.bank;
    p8.row := p7.row;
    p8.word := p7.word;
  else
    clear_entry(p8);
  end;

  -- P6 read word, newest history entry on bank and row else macro
  next6 := p5;
  if alu_slot(p5) then
    for h := HISTORY-1 to 0 by -1 do
      if hist[h].valid & hist[h].bank = p5.bank & hist[h].row = p5.row then
        next6.word := hist[h].word;
      end;
    end;
  end;

  -- P7 result and write word, checked against beat order
  p7 := p6;
  if alu_slot(p7) then
    assert p7.word = shadow[p7.bank][p7.row] "read word equals beat order";

    switch p7.kind
    case OP:
      p7.word[p7.lane] := (p7.word[p7.lane] + 1) % VALUES;
    case REG_WRITE:
      p7.word[p7.lane] := p7.value;
    case REG_READ:
    end;
    shadow[p7.bank][p7.row] := p7.word;

    for h := HISTORY-1 to 1 by -1 do
      hist[h] := hist[h-1];
    end;
    hist[0].valid := true;
    hist[0].bank := p7.bank;
    hist[0].row := p7.row;
    hist[0].word := p7.word;

    if register_slot(p7) then
      assert access = IN_FLIGHT "register access in flight";
      access := NONE;
    end;
  end;

  p6 := next6;

  p5 := p4;
  if p5.kind = DROPPED then
    clear_slot(p5);
  end;

  p4 := p3;
  if alu_slot(p4) then
    p4.word := rd_word;
  end;

  -- P3 spacing check and insertion, p4 now holds the beat ahead
  p3 := p2;
  if p3.kind = OP & alu_slot(p4) then
    assert p4.kind = OP "operation dropped behind a register access";
    p3.kind := DROPPED;
    undefine p3.bank;
    undefine p3.row;
    undefine p3.lane;
  end;
  if inserted then
    assert register_slot(held) "register fields chosen";
    p3 := held;
    access := IN_FLIGHT;
  end;
  assert !was_ready | inserted "register access inserted at the first gap";

  p2 := p1;
  p1 := west;

  -- beats without an operation since the access was accepted
  if access = PENDING & west.kind = IDLE then
    if quiet < 3 then
      quiet := quiet + 1;
    end;
  else
    quiet := 0;
  end;

  clear_slot(held);
end;

-- --------------------------------------------------------------------
-- West stream
-- --------------------------------------------------------------------

-- Once operations have begun, the starving stream never gives three
-- beats in a row without one.
function west_allowed(is_op : boolean) : boolean;
begin
  if !STARVE_STREAM | is_op then
    return true;
  end;
  return !(op_request(p3) & !op_request(p2) & !op_request(p1));
end;

-- An edge that inserts the access waits until its fields are chosen.
function edge_ready() : boolean;
begin
  return register_slot(held) | !inserts_now();
end;

ruleset b : Bank; r : Row; l : Lane do
  rule "west operation"
    west_allowed(true) & edge_ready()
  ==>
  var
    west : Slot;
  begin
    undefine west;
    west.kind := OP;
    west.bank := b;
    west.row := r;
    west.lane := l;
    edge(west);
  end;
end;

rule "west beat without operation"
  west_allowed(false) & edge_ready()
==>
var
  west : Slot;
begin
  clear_slot(west);
  edge(west);
end;

-- --------------------------------------------------------------------
-- Register port
-- --------------------------------------------------------------------

rule "register access accepted"
  access = NONE
==>
begin
  access := PENDING;
  quiet := 0;
end;

-- The core holds the fields from acceptance on, so choosing them just
-- before insertion covers every access without keeping them in state.
ruleset b : Bank; r : Row; l : Lane do
  rule "register read fields"
    inserts_now() & held.kind = IDLE
  ==>
  begin
    held.kind := REG_READ;
    held.bank := b;
    held.row := r;
    held.lane := l;
  end;

  ruleset v : Value do
    rule "register lane write fields"
      inserts_now() & held.kind = IDLE
    ==>
    begin
      held.kind := REG_WRITE;
      held.bank := b;
      held.row := r;
      held.lane := l;
      held.value := v;
    end;
  end;
end;

-- --------------------------------------------------------------------
-- Reset state
-- --------------------------------------------------------------------

startstate
begin
  for b : Bank do
    for r : Row do
      for l : Lane do
        mem[b][r][l] := 0;
        shadow[b][r][l] := 0;
      end;
    end;
  end;

  clear_slot(p1);
  clear_slot(p2);
  clear_slot(p3);
  clear_slot(p4);
  clear_slot(p5);
  clear_slot(p6);
  clear_slot(p7);
  clear_entry(p8);
  for h : 0..HISTORY-1 do
    clear_entry(hist[h]);
  end;

  access := NONE;
  clear_slot(held);
  quiet := 0;
end;

-- --------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------

invariant "macro equals beat order where no write is pending"
  forall b : Bank do
    forall r : Row do
      (alu_slot(p7) & p7.bank = b & p7.row = r)
      | (p8.valid & p8.bank = b & p8.row = r)
      | mem[b][r] = shadow[b][r]
    end
  end;

invariant "executed slots two beats apart"
  !(alu_slot(p3) & alu_slot(p4)) & !(alu_slot(p4) & alu_slot(p5))
  & !(alu_slot(p5) & alu_slot(p6)) & !(alu_slot(p6) & alu_slot(p7));

liveness "register access finishes"
  access = NONE;

cover "deferred write"
  p8.valid;

cover "spacing drop"
  p3.kind = DROPPED;

cover "bypass from the older entry"
  alu_slot(p5) & hist[1].valid & hist[1].bank = p5.bank & hist[1].row = p5.row
  & !(hist[0].valid & hist[0].bank = p5.bank & hist[0].row = p5.row);

cover "register write followed by an operation on its word"
  register_slot(p7) & p7.kind = REG_WRITE & p5.kind = OP
  & p5.bank = p7.bank & p5.row = p7.row;
