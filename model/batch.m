const
  SLOTS: 3;
  TIMEOUT_FIRST: 0;
  TIMEOUT_LAST: 8;
  ROUND_TRIP: 7;
  -- every count from COUNT_MAX up acts alike, since both the round trip and
  -- every timeout of the run have passed
  COUNT_MAX: 8;
  COUNT_RESET: 7;
  PENDING_MAX: 9;
  SORT_STAGES: 4;
  TURNOVER: 16;
  PRE_RESET: 3;

type
  channel_t: scalarset(2);
  bank_t: scalarset(1);
  source_t: scalarset(2);
  slot_t: 0..SLOTS-1;
  fill_t: 0..SLOTS;
  cap_t: 1..2;
  parity_t: 0..1;
  timeout_t: 0..TIMEOUT_LAST;
  count_t: 1..COUNT_MAX;

  -- ghost: batches started since the one described (2 means two or more),
  -- or PRE_RESET for content older than the last reset of the controller
  age_t: 0..PRE_RESET;

  entry_t: record
    valid: boolean;
    source: source_t;
    marked: boolean;
  end;

  pulse_t: record
    valid: boolean;
    parity: parity_t;
    age: age_t;
  end;

  flag_t: record
    drained: boolean;
    parity: parity_t;
    age: age_t;
  end;

  partition_t: record
    queue: array [bank_t] of array [slot_t] of entry_t;
    parity: parity_t;
    mark_in: pulse_t;
    rank_in: pulse_t;
    report: pulse_t;
    drained: flag_t;
    mark_age: age_t;
    rank_age: age_t;
    pending: 0..PENDING_MAX;
  end;

  system_t: record
    reset: array [1..4] of boolean;
    part: array [channel_t] of partition_t;
    column_mark: pulse_t;
    column_drained: flag_t;
    column_report: pulse_t;
    column_rank: pulse_t;
    middle_drained: flag_t;
    sorter: array [1..SORT_STAGES] of pulse_t;
    parity: parity_t;
    mark: pulse_t;
    count: count_t;
  end;

  kind_t: enum { idle, arrive, issue };

  event_t: record
    kind: kind_t;
    channel: channel_t;
    bank: bank_t;
    source: source_t;
    slot: slot_t;
  end;

var
  s: system_t;
  reset_in: boolean;
  cap: cap_t;
  timeout: timeout_t;
  turn_active: boolean;
  turn: 0..TURNOVER;
  turn_age: age_t;

procedure clear_pulse(var p: pulse_t);
begin
  p.valid := false;
  undefine p.parity;
  undefine p.age;
end;

procedure clear_flag(var f: flag_t);
begin
  f.drained := false;
  undefine f.parity;
  undefine f.age;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.source;
  undefine e.marked;
end;

procedure reset_partition(var p: partition_t);
begin
  for b: bank_t do
    for i: slot_t do
      clear_entry(p.queue[b][i]);
    end;
  end;
  p.parity := 0;
  clear_pulse(p.mark_in);
  clear_pulse(p.rank_in);
  clear_pulse(p.report);
  p.drained.drained := true;
  p.drained.parity := 0;
  p.drained.age := 0;
  p.mark_age := 0;
  p.rank_age := 0;
  p.pending := 0;
end;

function any_marked(p: partition_t): boolean;
begin
  return exists b: bank_t do exists i: slot_t do
    p.queue[b][i].valid & p.queue[b][i].marked
  end end;
end;

function fill(p: partition_t; b: bank_t): fill_t;
var n: fill_t;
begin
  n := 0;
  for i: slot_t do
    if p.queue[b][i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function older(age: age_t): age_t;
begin
  if age < 2 then
    return age + 1;
  end;
  return age;
end;

procedure age_pulse(var p: pulse_t);
begin
  if p.valid then
    p.age := older(p.age);
  end;
end;

procedure age_flag(var f: flag_t);
begin
  if f.drained then
    f.age := older(f.age);
  end;
end;

procedure tag_pulse(var p: pulse_t);
begin
  if p.valid then
    p.age := PRE_RESET;
  end;
end;

-- ages relative to the controller's batch count
procedure new_batch(var n: system_t);
begin
  for c: channel_t do
    age_pulse(n.part[c].mark_in);
    age_pulse(n.part[c].rank_in);
    age_pulse(n.part[c].report);
    age_flag(n.part[c].drained);
    n.part[c].mark_age := older(n.part[c].mark_age);
    n.part[c].rank_age := older(n.part[c].rank_age);
  end;
  age_pulse(n.column_mark);
  age_flag(n.column_drained);
  age_pulse(n.column_report);
  age_pulse(n.column_rank);
  age_flag(n.middle_drained);
  for i := 1 to SORT_STAGES do
    age_pulse(n.sorter[i]);
  end;
  if turn_active then
    turn_age := older(turn_age);
  end;
end;

-- partition, one cycle
procedure step_partition(c: channel_t; e: event_t; var n: system_t);
var
  p: partition_t;
  q: partition_t;
  ahead: 0..SLOTS;
  marked: 0..SLOTS;
begin
  p := s.part[c];
  q := p;

  if s.reset[3] then
    if s.column_mark.valid & s.column_mark.age != PRE_RESET then
      error "mark sent to a partition in reset";
    end;
    if s.column_rank.valid & s.column_rank.age != PRE_RESET then
      error "rank order sent to a partition in reset";
    end;
    reset_partition(q);
    n.part[c] := q;
    return;
  end;

  -- drained flag describes the marks of this cycle
  q.drained.drained := !any_marked(p);
  if q.drained.drained then
    q.drained.parity := p.parity;
    q.drained.age := p.mark_age;
  else
    undefine q.drained.parity;
    undefine q.drained.age;
  end;

  -- marking, oldest cap entries of each source and bank
  if p.mark_in.valid then
    if p.mark_in.age = PRE_RESET then
      error "mark from before the core reset reaches a partition";
    end;
    for b: bank_t do
      for i: slot_t do
        if p.queue[b][i].valid then
          ahead := 0;
          for j: slot_t do
            if j < i then
              if p.queue[b][j].source = p.queue[b][i].source then
                ahead := ahead + 1;
              end;
            end;
          end;
          q.queue[b][i].marked := ahead < cap;
        end;
      end;
    end;
    for b: bank_t do
      for src: source_t do
        marked := 0;
        for i: slot_t do
          if q.queue[b][i].valid then
            if q.queue[b][i].source = src & q.queue[b][i].marked then
              marked := marked + 1;
            end;
          end;
        end;
        assert marked <= cap "more marks than the cap for one source and bank";
      end;
    end;
    q.parity := p.mark_in.parity;
    q.mark_age := p.mark_in.age;
    assert p.pending < PENDING_MAX "pending reports overflow";
    q.pending := p.pending + 1;
  end;

  -- load report
  q.report := p.mark_in;

  -- rank order
  if p.rank_in.valid then
    if q.pending = 0 then
      error "rank order reaches a partition that sent no report for it";
    end;
    q.pending := q.pending - 1;
    q.rank_age := p.rank_in.age;
  end;

  -- input registers
  q.mark_in := s.column_mark;
  q.rank_in := s.column_rank;

  -- issue clears the entry, compacting the bank's queue oldest first
  if e.kind = issue then
    if e.channel = c then
      assert p.queue[e.bank][e.slot].valid "issue of an empty slot";
      for i: slot_t do
        if i >= e.slot & i < SLOTS - 1 then
          q.queue[e.bank][i] := q.queue[e.bank][i + 1];
        end;
      end;
      clear_entry(q.queue[e.bank][SLOTS - 1]);
    end;
  end;

  -- arrival, unmarked and youngest
  if e.kind = arrive then
    if e.channel = c then
      assert fill(p, e.bank) < SLOTS "arrival into a full bank";
      q.queue[e.bank][fill(p, e.bank)].valid := true;
      q.queue[e.bank][fill(p, e.bank)].source := e.source;
      q.queue[e.bank][fill(p, e.bank)].marked := false;
    end;
  end;

  n.part[c] := q;
end;

-- the batch controller, the load combines and the rank sorter enter reset
-- with the column node and leave it with the partitions
function combine_reset(): boolean;
begin
  return s.reset[1] | s.reset[2] | s.reset[3];
end;

-- column node drained flag, one cycle
procedure step_column_drained(var n: system_t);
var
  both: boolean;
  same: boolean;
begin
  -- drained when both channels are drained with equal parities
  both := forall c: channel_t do s.part[c].drained.drained end;
  if both then
    same := forall c: channel_t do forall d: channel_t do
      s.part[c].drained.parity = s.part[d].drained.parity
    end end;
  else
    same := false;
  end;
  if same then
    n.column_drained.drained := true;
    n.column_drained.age := 0;
    for c: channel_t do
      n.column_drained.parity := s.part[c].drained.parity;
      if s.part[c].drained.age > n.column_drained.age then
        n.column_drained.age := s.part[c].drained.age;
      end;
    end;
  else
    clear_flag(n.column_drained);
  end;
end;

-- column node load combine, one cycle
procedure step_column_report(var n: system_t);
var
  both: boolean;
  one: boolean;
begin
  -- load reports combine only when both arrive together
  both := forall c: channel_t do s.part[c].report.valid end;
  one := exists c: channel_t do s.part[c].report.valid end;
  if one & !both then
    error "load report from one channel only";
  end;
  if both then
    n.column_report.valid := true;
    undefine n.column_report.parity;
    n.column_report.age := 0;
    for c: channel_t do
      if s.part[c].report.age > n.column_report.age then
        n.column_report.age := s.part[c].report.age;
      end;
    end;
  else
    clear_pulse(n.column_report);
  end;
end;

-- column node, one cycle
procedure step_column(var n: system_t);
var
  report_reset: boolean;
begin
  if s.reset[1] then
    clear_pulse(n.column_mark);
    clear_flag(n.column_drained);
    clear_pulse(n.column_rank);
  else
    step_column_drained(n);
    n.column_mark := s.mark;
    n.column_rank := s.sorter[SORT_STAGES];
  end;

  -- the load combine is reset with the batch controller
  report_reset := combine_reset();
  if report_reset then
    clear_pulse(n.column_report);
  else
    step_column_report(n);
  end;
end;

-- middle combine, sorter and batch controller, one cycle
procedure step_controller(var n: system_t);
var
  match: boolean;
  expire: boolean;
begin
  if combine_reset() then
    clear_flag(n.middle_drained);
    for i := 1 to SORT_STAGES do
      clear_pulse(n.sorter[i]);
    end;
    n.parity := 0;
    clear_pulse(n.mark);
    n.count := COUNT_RESET;
    return;
  end;

  n.middle_drained := s.column_drained;
  n.sorter[1] := s.column_report;
  for i := 2 to SORT_STAGES do
    n.sorter[i] := s.sorter[i - 1];
  end;

  match := s.middle_drained.drained & s.count >= ROUND_TRIP;
  if match then
    match := s.middle_drained.parity = s.parity;
  end;
  expire := timeout != 0 & s.count >= timeout;

  if match & !expire then
    if s.middle_drained.age = PRE_RESET then
      error "drained flag from before the core reset starts a batch";
    end;
    if s.middle_drained.age != 0 then
      error "stale drained flag of an earlier batch starts a batch";
    end;
    for c: channel_t do
      assert s.part[c].mark_age = 0 & !any_marked(s.part[c])
        "batch ends while a channel holds its marks";
    end;
  end;

  if match | expire then
    new_batch(n);
    n.parity := 1 - s.parity;
    n.mark.valid := true;
    n.mark.parity := 1 - s.parity;
    n.mark.age := 0;
    n.count := 1;
  else
    clear_pulse(n.mark);
    if s.count < COUNT_MAX then
      n.count := s.count + 1;
    end;
  end;
end;

-- content in flight when the partitions enter reset; a drained flag with
-- parity 0 also describes the partitions after their reset
procedure tag_in_flight(var n: system_t);
begin
  tag_pulse(n.column_mark);
  tag_pulse(n.column_report);
  tag_pulse(n.column_rank);
  if n.column_drained.drained then
    if n.column_drained.parity = 0 then
      n.column_drained.age := 0;
    else
      n.column_drained.age := PRE_RESET;
    end;
  end;
end;

procedure clock(e: event_t);
var
  n: system_t;
  idle_all: boolean;
  done: boolean;
begin
  n := s;
  for c: channel_t do
    step_partition(c, e, n);
  end;
  step_column(n);
  step_controller(n);
  if s.reset[3] & !s.reset[4] then
    tag_in_flight(n);
  end;

  n.reset[4] := s.reset[3];
  n.reset[3] := s.reset[2];
  n.reset[2] := s.reset[1];
  n.reset[1] := reset_in;
  s := n;

  -- turnover, from the last marked issue to new marks and ranks everywhere;
  -- batch ages saturate at 2, which only holds up when batches are at least
  -- the round trip apart
  idle_all := forall i: 1..4 do !s.reset[i] end;
  if !idle_all | (timeout != 0 & timeout < ROUND_TRIP) then
    turn_active := false;
    undefine turn;
    undefine turn_age;
  elsif turn_active then
    done := forall c: channel_t do
      s.part[c].mark_age < turn_age & s.part[c].rank_age < turn_age
    end;
    -- turn counts from the cycle after the last marked issue
    if done then
      assert turn + 2 <= TURNOVER "batch turnover longer than the pipeline";
      turn_active := false;
      undefine turn;
      undefine turn_age;
    else
      assert turn + 3 <= TURNOVER "batch turnover longer than the pipeline";
      turn := turn + 1;
    end;
  else
    if forall c: channel_t do
      s.part[c].mark_age = 0 & !any_marked(s.part[c])
    end then
      turn_active := true;
      turn := 0;
      turn_age := 0;
    end;
  end;
end;

ruleset t: TIMEOUT_FIRST..TIMEOUT_LAST do
  startstate "reset"
  begin
    for c: channel_t do
      reset_partition(s.part[c]);
    end;
    for i := 1 to 4 do
      s.reset[i] := false;
    end;
    clear_pulse(s.column_mark);
    clear_flag(s.column_drained);
    clear_pulse(s.column_report);
    clear_pulse(s.column_rank);
    clear_flag(s.middle_drained);
    for i := 1 to SORT_STAGES do
      clear_pulse(s.sorter[i]);
    end;
    s.parity := 0;
    clear_pulse(s.mark);
    s.count := COUNT_RESET;
    reset_in := false;
    cap := 1;
    timeout := t;
    turn_active := false;
    undefine turn;
    undefine turn_age;
  end;
end;

rule "cycle, no request event"
  true
==>
var e: event_t;
begin
  e.kind := idle;
  clock(e);
end;

ruleset c: channel_t; b: bank_t; src: source_t do
  rule "cycle, request arrives"
    !s.reset[3] & fill(s.part[c], b) < SLOTS
  ==>
  var e: event_t;
  begin
    e.kind := arrive;
    e.channel := c;
    e.bank := b;
    e.source := src;
    clock(e);
  end;
end;

ruleset c: channel_t; b: bank_t; i: slot_t do
  rule "cycle, entry issues"
    !s.reset[3] & s.part[c].queue[b][i].valid
  ==>
  var e: event_t;
  begin
    e.kind := issue;
    e.channel := c;
    e.bank := b;
    e.slot := i;
    clock(e);
  end;
end;

rule "core reset asserted"
  !reset_in
==>
begin
  reset_in := true;
end;

rule "core reset released"
  reset_in
==>
begin
  reset_in := false;
end;

rule "cap changed"
  true
==>
begin
  cap := 3 - cap;
end;

invariant "marks are the oldest entries of each source and bank"
  forall c: channel_t do forall b: bank_t do forall i: slot_t do forall j: slot_t do
    (i < j & s.part[c].queue[b][j].valid & s.part[c].queue[b][i].valid)
    -> (s.part[c].queue[b][j].source != s.part[c].queue[b][i].source
        | !s.part[c].queue[b][j].marked
        | s.part[c].queue[b][i].marked)
  end end end end;

invariant "queues are compacted"
  forall c: channel_t do forall b: bank_t do forall i: slot_t do forall j: slot_t do
    (i < j & s.part[c].queue[b][j].valid) -> s.part[c].queue[b][i].valid
  end end end end;

cover "cap of two holds back a third entry"
  exists c: channel_t do exists b: bank_t do
    s.part[c].queue[b][2].valid
    & s.part[c].queue[b][0].source = s.part[c].queue[b][1].source
    & s.part[c].queue[b][1].source = s.part[c].queue[b][2].source
    & s.part[c].queue[b][1].marked & !s.part[c].queue[b][2].marked
  end end;

cover "cap of one holds back a second entry"
  exists c: channel_t do exists b: bank_t do
    s.part[c].queue[b][1].valid
    & s.part[c].queue[b][0].source = s.part[c].queue[b][1].source
    & s.part[c].queue[b][0].marked & !s.part[c].queue[b][1].marked
  end end;

cover "turnover reaches the pipeline length"
  TIMEOUT_FIRST != 0 & TIMEOUT_LAST < ROUND_TRIP | turn_active & turn + 2 = TURNOVER;

cover "two load reports in flight to one partition"
  exists c: channel_t do s.part[c].pending >= 2 end;

cover "batch started by timeout while marks remain"
  TIMEOUT_LAST = 0 | s.mark.valid & exists c: channel_t do any_marked(s.part[c]) end;
