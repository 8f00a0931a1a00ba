const
  BANKS: 2;
  SLOTS: 2;
  CAP: 1;
  T_RCD: 2;
  T_RP: 2;
  T_RAS: 2;
  T_CCD: 2;
  T_WR: 2;
  T_RTP: 1;
  T_WTR: 2;
  T_RTW: 3;
  PRE_WAIT_RESET: 1;
  WRITE_WAIT: 3;
  REQUESTS: 3;
  IDLE_MAX: 4;
  STALLS: 1;
  BLOCKS: 1;
  MARKS: 0;
  SWAPS: 0;

type
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  row_t: scalarset(2);
  source_t: scalarset(2);
  rank_t: 0..1;
  parity_t: 0..1;
  wait_t: 0..2;
  budget_t: 0..2;
  stage_n: 1..3;
  command_t: enum { ACT, PRE, RD, WR };
  dram_t: enum { CLOSED, OPEN, UNKNOWN };
  side_t: enum { NONE, MARK, SWAP, READY, BLOCK };

  entry_t: record
    valid: boolean;
    reserved: boolean;
    row: row_t;
    source: source_t;
    write: boolean;
    mark: boolean;
    hit: boolean;
    rank: rank_t;
    older: array [slot_t] of boolean;
    sent: 0..2;
  end;

  bank_state_t: record
    open: boolean;
    unknown: boolean;
    row: row_t;
    act_wait: wait_t;
    col_wait: wait_t;
    pre_wait: wait_t;
    blocked: boolean;
    dram: dram_t;
    dram_row: row_t;
    write_wait: 0..WRITE_WAIT;
    taken: boolean;
  end;

  winner_t: record
    valid: boolean;
    slot: slot_t;
    command: command_t;
    row: row_t;
    mark: boolean;
    hit: boolean;
    rank: rank_t;
    epoch: parity_t;
    parity: parity_t;
    mark_parity: parity_t;
  end;

  stage_t: record
    valid: boolean;
    command: command_t;
    bank: bank_t;
    slot: slot_t;
    row: row_t;
  end;

  arrival_t: record
    valid: boolean;
    bank: bank_t;
    row: row_t;
    source: source_t;
    write: boolean;
  end;

var
  entry: array [bank_t] of array [slot_t] of entry_t;
  bank: array [bank_t] of bank_state_t;
  winner: array [bank_t] of winner_t;
  stage: array [stage_n] of stage_t;
  rank_of: array [source_t] of rank_t;
  parity: parity_t;
  epoch: parity_t;
  ccd_wait: wait_t;
  rd_wait: wait_t;
  wr_wait: wait_t;
  last_valid: boolean;
  last_bank: bank_t;
  cmd_ready: boolean;
  idle: 0..IDLE_MAX;
  requests_left: 0..REQUESTS;
  stalls_left: budget_t;
  blocks_left: budget_t;
  marks_left: budget_t;
  swaps_left: budget_t;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.row;
  undefine e.source;
  undefine e.write;
  undefine e.mark;
  undefine e.hit;
  undefine e.rank;
  undefine e.older;
end;

procedure clear_winner(var w: winner_t);
begin
  w.valid := false;
  undefine w.slot;
  undefine w.command;
  undefine w.row;
  undefine w.mark;
  undefine w.hit;
  undefine w.rank;
  undefine w.epoch;
  undefine w.parity;
  undefine w.mark_parity;
end;

procedure clear_stage(var t: stage_t);
begin
  t.valid := false;
  undefine t.command;
  undefine t.bank;
  undefine t.slot;
  undefine t.row;
end;

function fall(w: wait_t): wait_t;
begin
  if w > 0 then
    return w - 1;
  end;
  return 0;
end;

function larger(a: wait_t; b: wait_t): wait_t;
begin
  if a > b then
    return a;
  end;
  return b;
end;

-- within a bank: mark, hit, rank, exact age
function entry_before(b: bank_t; i: slot_t; j: slot_t; closed: boolean): boolean;
begin
  if entry[b][i].mark != entry[b][j].mark then
    return entry[b][i].mark;
  end;
  if !closed & entry[b][i].hit != entry[b][j].hit then
    return entry[b][i].hit;
  end;
  if entry[b][i].rank != entry[b][j].rank then
    return entry[b][i].rank < entry[b][j].rank;
  end;
  return entry[b][i].older[j];
end;

-- across banks: mark, hit, rank, lower bank index
function winner_before(a: bank_t; b: bank_t): boolean;
begin
  if winner[a].mark != winner[b].mark then
    return winner[a].mark;
  end;
  if winner[a].hit != winner[b].hit then
    return winner[a].hit;
  end;
  if winner[a].rank != winner[b].rank then
    return winner[a].rank < winner[b].rank;
  end;
  return a < b;
end;

function timers_clear(b: bank_t): boolean;
begin
  switch winner[b].command
  case ACT: return bank[b].act_wait = 0;
  case PRE: return bank[b].pre_wait = 0;
  case RD: return bank[b].col_wait = 0 & ccd_wait = 0 & rd_wait = 0;
  case WR: return bank[b].col_wait = 0 & ccd_wait = 0 & wr_wait = 0;
  end;
  return false;
end;

-- winner b could fire this cycle if timers allowed
function bank_ready(b: bank_t): boolean;
begin
  return winner[b].valid & !bank[b].blocked & !(last_valid & last_bank = b);
end;

-- marked WR eligible but for tRTW, or marked RD but for tWTR
function holds(b: bank_t): boolean;
begin
  if !bank_ready(b) then
    return false;
  end;
  if !winner[b].mark | bank[b].col_wait != 0 then
    return false;
  end;
  if winner[b].command = WR then
    return wr_wait != 0;
  end;
  if winner[b].command = RD then
    return rd_wait != 0;
  end;
  return false;
end;

function eligible(b: bank_t): boolean;
begin
  if !bank_ready(b) then
    return false;
  end;
  if !timers_clear(b) then
    return false;
  end;
  if winner[b].command = RD | winner[b].command = WR then
    for a: bank_t do
      if a != b then
        if holds(a) & winner_before(a, b) then
          if winner[a].command = WR & winner[b].command = RD then
            return false;
          end;
          if winner[a].command = RD & winner[b].command = WR then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

function in_output(b: bank_t; i: slot_t): 0..3;
var count: 0..3;
begin
  count := 0;
  for n: stage_n do
    if stage[n].valid then
      if stage[n].command = RD | stage[n].command = WR then
        if stage[n].bank = b & stage[n].slot = i then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

procedure clock(arrival: arrival_t; side: side_t; side_bank: bank_t);
var
  stalled: boolean;
  fired: boolean;
  pick: bank_t;
  new_entry: array [bank_t] of array [slot_t] of entry_t;
  new_bank: array [bank_t] of bank_state_t;
  new_winner: array [bank_t] of winner_t;
  new_stage: array [stage_n] of stage_t;
  new_rank: array [source_t] of rank_t;
  best: slot_t;
  found: boolean;
  ahead: 0..SLOTS;
  slot: slot_t;
  free: boolean;
  w: winner_t;
  t: stage_t;
  taken: boolean;
  waiting: boolean;
  closed: boolean;
  keep_last: boolean;
  field_epoch: parity_t;
  field_parity: parity_t;
  source: source_t;
begin
  -- side inputs of this cycle
  if side = READY then
    cmd_ready := !cmd_ready;
  end;
  if side = BLOCK then
    if bank[side_bank].blocked then
      bank[side_bank].blocked := false;
      bank[side_bank].dram := CLOSED;
      undefine bank[side_bank].dram_row;
    else
      bank[side_bank].blocked := true;
    end;
  end;
  new_rank := rank_of;
  if side = SWAP then
    for src: source_t do
      new_rank[src] := 1 - rank_of[src];
    end;
  end;

  stalled := stage[3].valid & !cmd_ready;

  -- channel pick among the registered winners
  fired := false;
  if !stalled then
    for b: bank_t do
      if eligible(b) then
        if !fired then
          fired := true;
          pick := b;
        elsif winner_before(b, pick) then
          pick := b;
        end;
      end;
    end;
  end;

  -- bank winners for the next cycle, from this cycle's state; a bank whose
  -- block arrives counts as closed with its hits cleared
  for b: bank_t do
    closed := bank[b].blocked;
    found := false;
    for i: slot_t do
      if entry[b][i].valid then
        if !found then
          found := true;
          best := i;
        elsif entry_before(b, i, best, closed) then
          best := i;
        end;
      end;
    end;
    if found then
      w.valid := true;
      w.slot := best;
      w.mark := entry[b][best].mark;
      w.hit := entry[b][best].hit & !closed;
      w.rank := entry[b][best].rank;
      w.epoch := epoch;
      w.parity := parity;
      if w.mark then
        w.mark_parity := parity;
      else
        undefine w.mark_parity;
      end;
      if w.hit then
        if entry[b][best].write then
          w.command := WR;
        else
          w.command := RD;
        end;
        undefine w.row;
      elsif !closed & (bank[b].open | bank[b].unknown) then
        w.command := PRE;
        undefine w.row;
      else
        w.command := ACT;
        w.row := entry[b][best].row;
      end;
      new_winner[b] := w;
    else
      clear_winner(new_winner[b]);
    end;
  end;

  new_entry := entry;
  new_bank := bank;

  -- counters fall except in stalled cycles
  if !stalled then
    for b: bank_t do
      new_bank[b].act_wait := fall(bank[b].act_wait);
      new_bank[b].col_wait := fall(bank[b].col_wait);
      new_bank[b].pre_wait := fall(bank[b].pre_wait);
    end;
    ccd_wait := fall(ccd_wait);
    rd_wait := fall(rd_wait);
    wr_wait := fall(wr_wait);
  end;

  -- marked write wait, cleared when the write issues, something ahead of it
  -- issues, or it is no longer a ready marked WR winner
  for b: bank_t do
    waiting := !stalled & bank_ready(b);
    if waiting then
      waiting := winner[b].mark & winner[b].command = WR & bank[b].col_wait = 0;
    end;
    if waiting & fired then
      waiting := pick != b;
    end;
    if waiting then
      if fired then
        if winner_before(pick, b) then
          new_bank[b].write_wait := 0;
        else
          assert bank[b].write_wait < WRITE_WAIT "marked write overtaken by later reads";
          new_bank[b].write_wait := bank[b].write_wait + 1;
        end;
      else
        assert bank[b].write_wait < WRITE_WAIT "marked write waits too long";
        new_bank[b].write_wait := bank[b].write_wait + 1;
      end;
    elsif !stalled then
      new_bank[b].write_wait := 0;
    end;
  end;

  -- updates of the firing cycle
  if fired then
    w := winner[pick];

    -- priority fields come from the winner's cycle, so rank and epoch, mark
    -- and parity agree
    field_epoch := w.epoch;
    field_parity := w.parity;
    if entry[pick][w.slot].valid then
      source := entry[pick][w.slot].source;
      if field_epoch = epoch then
        assert w.rank = rank_of[source] "priority fields: rank not of the epoch's order";
      else
        assert w.rank != rank_of[source] "priority fields: rank not of the epoch's order";
      end;
    end;
    if w.mark then
      assert field_parity = w.mark_parity "priority fields: marked bit not of the batch's parity";
    end;
    switch w.command
    case RD, WR:
      slot := w.slot;
      assert entry[pick][slot].valid "column command for an empty slot";
      assert bank[pick].open & !bank[pick].unknown & bank[pick].row = entry[pick][slot].row
        "column command to a row that is not open";
      for i: slot_t do
        if i != slot & entry[pick][i].valid then
          if entry[pick][i].older[slot] & entry[pick][i].source = entry[pick][slot].source
             & entry[pick][i].row = entry[pick][slot].row then
            error "request overtakes an older one of its source to the same address";
          end;
        end;
      end;
      clear_entry(new_entry[pick][slot]);
      new_entry[pick][slot].reserved := true;
      new_entry[pick][slot].sent := entry[pick][slot].sent + 1;
      for i: slot_t do
        if new_entry[pick][i].valid then
          undefine new_entry[pick][i].older[slot];
        end;
      end;
      ccd_wait := T_CCD - 1;
      if w.command = RD then
        wr_wait := T_RTW - 1;
        new_bank[pick].pre_wait := larger(new_bank[pick].pre_wait, T_RTP - 1);
      else
        rd_wait := T_WTR - 1;
        new_bank[pick].pre_wait := larger(new_bank[pick].pre_wait, T_WR - 1);
      end;
    case ACT:
      assert !bank[pick].open & !bank[pick].unknown "ACT to an open bank";
      new_bank[pick].open := true;
      new_bank[pick].row := w.row;
      new_bank[pick].col_wait := T_RCD - 1;
      new_bank[pick].pre_wait := T_RAS - 1;
      for i: slot_t do
        if entry[pick][i].valid then
          new_entry[pick][i].hit := entry[pick][i].row = w.row;
        end;
      end;
    case PRE:
      assert bank[pick].open | bank[pick].unknown "PRE to a closed bank";
      new_bank[pick].open := false;
      new_bank[pick].unknown := false;
      undefine new_bank[pick].row;
      new_bank[pick].act_wait := T_RP - 1;
      for i: slot_t do
        if entry[pick][i].valid then
          new_entry[pick][i].hit := false;
        end;
      end;
    end;
  end;

  -- blocked banks are closed and known
  for b: bank_t do
    if bank[b].blocked then
      new_bank[b].open := false;
      new_bank[b].unknown := false;
      undefine new_bank[b].row;
      for i: slot_t do
        if new_entry[b][i].valid then
          new_entry[b][i].hit := false;
        end;
      end;
    end;
  end;

  -- marks, oldest CAP of each source and bank; issued entry counts as older
  if side = MARK then
    parity := 1 - parity;
    for b: bank_t do
      for i: slot_t do
        if new_entry[b][i].valid then
          ahead := 0;
          for j: slot_t do
            if j != i & entry[b][j].valid then
              if entry[b][j].older[i] & entry[b][j].source = entry[b][i].source then
                ahead := ahead + 1;
              end;
            end;
          end;
          new_entry[b][i].mark := ahead < CAP;
        end;
      end;
    end;
  end;

  -- rank order
  if side = SWAP then
    epoch := 1 - epoch;
    for b: bank_t do
      for i: slot_t do
        if new_entry[b][i].valid then
          new_entry[b][i].rank := new_rank[new_entry[b][i].source];
        end;
      end;
    end;
  end;

  -- command output: port, SRAM read, stages
  taken := stage[3].valid & cmd_ready;
  for b: bank_t do
    new_bank[b].taken := false;
  end;
  if taken then
    t := stage[3];
    assert !bank[t.bank].taken "two commands to one bank taken in consecutive cycles";
    new_bank[t.bank].taken := true;
    switch t.command
    case ACT:
      assert bank[t.bank].dram = CLOSED "ACT at the port to an open bank";
      new_bank[t.bank].dram := OPEN;
      new_bank[t.bank].dram_row := t.row;
    case PRE:
      assert bank[t.bank].dram != CLOSED "PRE at the port to a closed bank";
      new_bank[t.bank].dram := CLOSED;
      undefine new_bank[t.bank].dram_row;
    case RD, WR:
      assert bank[t.bank].dram = OPEN & bank[t.bank].dram_row = t.row
        "column command at the port to a row that is not open";
      assert entry[t.bank][t.slot].sent > 0 "command taken twice at the port";
      new_entry[t.bank][t.slot].sent := new_entry[t.bank][t.slot].sent - 1;
    end;
  end;
  if !stalled then
    if stage[1].valid & (stage[1].command = RD | stage[1].command = WR) then
      new_entry[stage[1].bank][stage[1].slot].reserved := false;
    end;
    new_stage[3] := stage[2];
    new_stage[2] := stage[1];
    if fired then
      new_stage[1].valid := true;
      new_stage[1].command := winner[pick].command;
      new_stage[1].bank := pick;
      if winner[pick].command = RD | winner[pick].command = WR then
        new_stage[1].slot := winner[pick].slot;
      else
        undefine new_stage[1].slot;
      end;
      if winner[pick].command = ACT then
        new_stage[1].row := winner[pick].row;
      elsif winner[pick].command = PRE then
        undefine new_stage[1].row;
      else
        new_stage[1].row := entry[pick][winner[pick].slot].row;
      end;
    else
      clear_stage(new_stage[1]);
    end;
  else
    new_stage := stage;
  end;

  -- intake into the lowest free slot; hit from the bank state after updates
  if arrival.valid then
    free := false;
    for i: slot_t do
      if !free & !entry[arrival.bank][i].valid & !entry[arrival.bank][i].reserved then
        free := true;
        slot := i;
      end;
    end;
    assert free "arrival without a free slot";
    if stage[1].valid then
      if stage[1].command = RD | stage[1].command = WR then
        if stage[1].bank = arrival.bank & stage[1].slot = slot then
          error "slot written before its SRAM word is read";
        end;
      end;
    end;
    new_entry[arrival.bank][slot].valid := true;
    new_entry[arrival.bank][slot].row := arrival.row;
    new_entry[arrival.bank][slot].source := arrival.source;
    new_entry[arrival.bank][slot].write := arrival.write;
    new_entry[arrival.bank][slot].mark := false;
    new_entry[arrival.bank][slot].rank := new_rank[arrival.source];
    new_entry[arrival.bank][slot].hit :=
      new_bank[arrival.bank].open & !new_bank[arrival.bank].unknown
      & new_bank[arrival.bank].row = arrival.row;
    for i: slot_t do
      if i != slot then
        if new_entry[arrival.bank][i].valid then
          new_entry[arrival.bank][slot].older[i] := false;
          new_entry[arrival.bank][i].older[slot] := true;
        else
          undefine new_entry[arrival.bank][slot].older[i];
        end;
      end;
    end;
  end;

  -- queued work with no pick, outside stalls and blocks
  if !stalled & !fired
     & (exists b: bank_t do exists i: slot_t do entry[b][i].valid end end)
     & forall b: bank_t do !bank[b].blocked end then
    assert idle < IDLE_MAX "queued requests and no pick";
    idle := idle + 1;
  else
    idle := 0;
  end;

  entry := new_entry;
  bank := new_bank;
  winner := new_winner;
  stage := new_stage;
  rank_of := new_rank;
  -- a stalled cycle keeps the bank of the last issue
  keep_last := stalled;
  if !keep_last then
    last_valid := fired;
    if fired then
      last_bank := pick;
    else
      undefine last_bank;
    end;
  end;
end;

startstate "reset"
var r: rank_t;
begin
  for b: bank_t do
    for i: slot_t do
      clear_entry(entry[b][i]);
      entry[b][i].reserved := false;
      entry[b][i].sent := 0;
    end;
    bank[b].open := true;
    bank[b].unknown := true;
    undefine bank[b].row;
    bank[b].act_wait := 0;
    bank[b].col_wait := 0;
    bank[b].pre_wait := PRE_WAIT_RESET;
    bank[b].blocked := false;
    bank[b].dram := UNKNOWN;
    undefine bank[b].dram_row;
    bank[b].write_wait := 0;
    bank[b].taken := false;
    clear_winner(winner[b]);
  end;
  for n: stage_n do
    clear_stage(stage[n]);
  end;
  r := 0;
  for src: source_t do
    rank_of[src] := r;
    if r = 0 then
      r := 1;
    end;
  end;
  parity := 0;
  epoch := 0;
  ccd_wait := 0;
  rd_wait := 0;
  wr_wait := 0;
  last_valid := false;
  undefine last_bank;
  cmd_ready := true;
  idle := 0;
  requests_left := REQUESTS;
  stalls_left := STALLS;
  blocks_left := BLOCKS;
  marks_left := MARKS;
  swaps_left := SWAPS;
end;

function side_allowed(side: side_t; b: bank_t): boolean;
begin
  if side != BLOCK then
    if b != 0 then
      return false;
    end;
    switch side
    case MARK: return marks_left > 0;
    case SWAP: return swaps_left > 0;
    case READY: return !cmd_ready | stalls_left > 0;
    end;
    return true;
  end;
  if !bank[b].blocked then
    return blocks_left > 0;
  end;
  -- the back end lowers a block once the bank's earlier commands have left
  return forall n: stage_n do !(stage[n].valid & stage[n].bank = b) end;
end;

procedure spend(side: side_t; b: bank_t);
begin
  switch side
  case MARK: marks_left := marks_left - 1;
  case SWAP: swaps_left := swaps_left - 1;
  case READY:
    if cmd_ready then
      stalls_left := stalls_left - 1;
    end;
  case BLOCK:
    if !bank[b].blocked then
      blocks_left := blocks_left - 1;
    end;
  end;
end;

ruleset side: side_t; sb: bank_t do
  rule "cycle"
    side_allowed(side, sb)
  ==>
  var a: arrival_t;
  begin
    a.valid := false;
    spend(side, sb);
    clock(a, side, sb);
  end;

  ruleset ab: bank_t; ar: row_t; asrc: source_t; aw: boolean do
    rule "cycle with an arrival"
      side_allowed(side, sb) & requests_left > 0
      & exists i: slot_t do !entry[ab][i].valid & !entry[ab][i].reserved end
    ==>
    var a: arrival_t;
    begin
      a.valid := true;
      a.bank := ab;
      a.row := ar;
      a.source := asrc;
      a.write := aw;
      requests_left := requests_left - 1;
      spend(side, sb);
      clock(a, side, sb);
    end;
  end;
end;

invariant "hit bit equals open known row"
  forall b: bank_t do forall i: slot_t do
    entry[b][i].valid ->
      entry[b][i].hit = (bank[b].open & !bank[b].unknown & bank[b].row = entry[b][i].row)
  end end;

invariant "requests of one source to one address are marked in order"
  forall b: bank_t do forall i: slot_t do forall j: slot_t do
    (i != j & entry[b][i].valid & entry[b][j].valid) ->
      (entry[b][i].source != entry[b][j].source | entry[b][i].row != entry[b][j].row
       | !entry[b][i].older[j] | entry[b][i].mark | !entry[b][j].mark)
  end end end;

invariant "every issued request is in the command output until taken"
  forall b: bank_t do forall i: slot_t do
    entry[b][i].sent = in_output(b, i)
  end end;

cover "marked write held behind a read"
  MARKS = 0 | exists b: bank_t do bank[b].write_wait >= 2 end;

cover "slot held back until its word is read"
  exists b: bank_t do exists i: slot_t do exists j: slot_t do
    entry[b][i].reserved & entry[b][j].valid
  end end end;

cover "stalled with a full command output"
  STALLS = 0 | !cmd_ready & stage[1].valid & stage[2].valid & stage[3].valid;

cover "blocked bank with a queued request"
  BLOCKS = 0 | exists b: bank_t do bank[b].blocked & exists i: slot_t do entry[b][i].valid end end;
