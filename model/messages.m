const
  UNITS: 2;
  BANKS: 2;
  ENTRIES: 2;
  SECTORS: 2;
  WRITES: 3;
  RESETS: 2;
  READ_SLOTS: 2;
  PROGRAM_SLOTS: 2;
  FLASH_ERRORS: 1;
  MBIST_RUNS: 1;
  DISPATCH_DEPTH: 3;
  EVENT_DEPTH: 3;
  MAX_CREDITS: 7;

  -- what the channel does with commands sent before chk_ready fell
  CHANNEL_NONE: 0;
  CHANNEL_BEFORE_GRANT: 1;
  CHANNEL_BEFORE_READY: 2;
  CHANNEL: CHANNEL_BEFORE_READY;

  -- rules of the contract that a variant turns off
  GENERATION_ANNOUNCED: true;
  INIT_MARKED: true;
  ENTRY_IN_TAG: true;
  MARK_ONLY_INVALID: true;
  CLOSE_AT_BOUNDARY: true;
  TOGGLE_RESET_BY_RST: true;
  TOGGLE_RESET_BY_TRST: false;

type
  Unit: scalarset(UNITS);
  Bank: 0..BANKS-1;
  Entry: 0..ENTRIES-1;
  Sector: 0..SECTORS-1;
  Value: 0..WRITES;
  Write: 1..WRITES;
  MaskCode: 1..(1 << SECTORS) - 1;
  Generation: 0..1;
  Credits: 0..MAX_CREDITS;
  ReadSlot: scalarset(READ_SLOTS);
  ProgramSlot: scalarset(PROGRAM_SLOTS);
  Mask: array [Sector] of boolean;

  Tag: record
    bank: Bank;
    entry: Entry;
    generation: Generation;
  end;

  -- bad data differs from flash or fails its crc
  Cell: record
    value: Value;
    bad: boolean;
  end;
  Data: array [Sector] of Cell;

  EntryState: enum { ENTRY_FREE, ENTRY_OPEN, ENTRY_CLOSED, ENTRY_DONE };
  TableEntry: record
    state: EntryState;
    unit: Unit;
    bank: Bank;
    write: Write;
    crc_error: boolean;
  end;

  DispatchKind: enum { DISPATCH_SECTOR, DISPATCH_CLOSE };
  Dispatch: record
    kind: DispatchKind;
    bank: Bank;
    entry: Entry;
    unit: Unit;
    sector: Sector;
    write: Write;
  end;

  EventKind: enum { EVENT_FREE, EVENT_ERROR, EVENT_PROGRAM };
  Event: record
    kind: EventKind;
    bank: Bank;
    entry: Entry;
  end;

  BankState: enum { FREE, FILL, FETCH, MERGE, DRAIN };
  SliceBank: record
    state: BankState;
    entry: Entry;
    unit: Unit;
    write: Write;
    valid: Mask;
    crc_error: Mask;
    returned: Mask;
    data: Data;
  end;

  SlotState: enum { SLOT_IDLE, SLOT_HELD, SLOT_BUSY };
  ReadCommand: record
    state: SlotState;
    old: boolean;
    tag: Tag;
    unit: Unit;
    returned: Mask;
  end;
  ProgramCommand: record
    state: SlotState;
    old: boolean;
    tag: Tag;
    unit: Unit;
    write: Write;
    data: Data;
    marked: Mask;
  end;

  WriteState: enum { WRITE_NONE, WRITE_ACCEPTED, WRITE_COMPLETED, WRITE_LOST };
  MbistState: enum { MBIST_IDLE, MBIST_CLOSING, MBIST_RUNNING };

var
  -- host
  host_busy: boolean;
  host_unit: Unit;
  host_left: Mask;
  host_write: Write;
  host_accepted: boolean;
  writes_issued: 0..WRITES;

  -- top
  table: array [Entry] of TableEntry;
  bank_busy: array [Bank] of boolean;
  current_entry: Entry;
  dispatch: array [0..DISPATCH_DEPTH-1] of Dispatch;
  dispatch_count: 0..DISPATCH_DEPTH;
  events: array [0..EVENT_DEPTH-1] of Event;
  event_count: 0..EVENT_DEPTH;
  mbist: MbistState;

  -- mbist start crossing
  tap_toggle: Generation;
  sync_toggle: Generation;
  seen_toggle: Generation;
  mbist_requested: boolean;
  mbist_requests_left: 0..MBIST_RUNS;

  -- slice
  ready: boolean;
  in_reset: boolean;
  resets_left: 0..RESETS;
  generation: Generation;
  read_credits: Credits;
  program_credits: Credits;
  banks: array [Bank] of SliceBank;
  bank_entry: array [Bank] of Entry;

  -- channel and flash
  reads: array [ReadSlot] of ReadCommand;
  programs: array [ProgramSlot] of ProgramCommand;
  flash: array [Unit] of Data;
  flash_errors_left: 0..FLASH_ERRORS;

  -- record of each write
  write_state: array [Write] of WriteState;
  write_mask: array [Write] of Mask;
  write_programmed: array [Write] of boolean;
  write_marked: array [Write] of boolean;

function mask_bit(code: MaskCode; sector: Sector): boolean;
begin
  return ((code >> sector) & 1) = 1;
end;

function empty(mask: Mask): boolean;
begin
  return forall s: Sector do !mask[s] end;
end;

function full(mask: Mask): boolean;
begin
  return forall s: Sector do mask[s] end;
end;

function any(mask: Mask): boolean;
begin
  return exists s: Sector do mask[s] end;
end;

function lowest(mask: Mask): Sector;
begin
  for s: Sector do
    if mask[s] then
      return s;
    end;
  end;
  error "lowest of an empty mask";
end;

function lookup_passes(unit: Unit): boolean;
begin
  return ready & mbist = MBIST_IDLE
       & (forall e: Entry do table[e].state = ENTRY_FREE | table[e].unit != unit end)
       & (exists e: Entry do table[e].state = ENTRY_FREE end)
       & (exists b: Bank do !bank_busy[b] end);
end;

function lowest_free_entry(): Entry;
begin
  for e: Entry do
    if table[e].state = ENTRY_FREE then
      return e;
    end;
  end;
  error "no free entry";
end;

function lowest_free_bank(): Bank;
begin
  for b: Bank do
    if !bank_busy[b] then
      return b;
    end;
  end;
  error "no free bank";
end;

function old_command_exists(): boolean;
begin
  return (exists r: ReadSlot do reads[r].state = SLOT_BUSY & reads[r].old end)
       | (exists p: ProgramSlot do programs[p].state = SLOT_BUSY & programs[p].old end);
end;

function may_deliver(old: boolean): boolean;
begin
  return !old | CHANNEL != CHANNEL_BEFORE_READY;
end;

function may_grant(): boolean;
begin
  return ready & (CHANNEL = CHANNEL_NONE | !old_command_exists());
end;

-- the generation that the channel puts on a credit
function grant_generation(): Generation;
begin
  if GENERATION_ANNOUNCED then
    return generation;
  else
    return 0;
  end;
end;

function held_reads(): Credits;
var
  count: Credits;
begin
  count := 0;
  for r: ReadSlot do
    if reads[r].state = SLOT_HELD then
      count := count + 1;
    end;
  end;
  return count;
end;

function held_programs(): Credits;
var
  count: Credits;
begin
  count := 0;
  for p: ProgramSlot do
    if programs[p].state = SLOT_HELD then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure push_dispatch(kind: DispatchKind; bank: Bank; entry: Entry; unit: Unit; sector: Sector; write: Write);
begin
  assert dispatch_count < DISPATCH_DEPTH "dispatch overflow";
  dispatch[dispatch_count].kind := kind;
  dispatch[dispatch_count].bank := bank;
  dispatch[dispatch_count].entry := entry;
  dispatch[dispatch_count].unit := unit;
  if kind = DISPATCH_SECTOR then
    dispatch[dispatch_count].sector := sector;
    dispatch[dispatch_count].write := write;
  end;
  dispatch_count := dispatch_count + 1;
end;

procedure push_event(kind: EventKind; bank: Bank; entry: Entry);
begin
  assert event_count < EVENT_DEPTH "event overflow";
  events[event_count].kind := kind;
  if kind = EVENT_FREE then
    events[event_count].bank := bank;
  else
    events[event_count].entry := entry;
  end;
  event_count := event_count + 1;
end;

procedure clear_entry(e: Entry);
begin
  undefine table[e];
  table[e].state := ENTRY_FREE;
end;

procedure clear_bank(b: Bank);
begin
  undefine banks[b];
  banks[b].state := FREE;
end;

procedure clear_read(r: ReadSlot);
begin
  undefine reads[r];
  reads[r].state := SLOT_IDLE;
  reads[r].old := false;
end;

procedure clear_program(p: ProgramSlot);
begin
  undefine programs[p];
  programs[p].state := SLOT_IDLE;
  programs[p].old := false;
end;

procedure host_done();
begin
  host_busy := false;
  undefine host_unit;
  undefine host_left;
  undefine host_write;
  undefine host_accepted;
  undefine current_entry;
end;

procedure add_credit(var counter: Credits);
begin
  assert counter < MAX_CREDITS "credit counter overflow";
  counter := counter + 1;
end;

procedure program_finished(tag: Tag);
var
  entry: Entry;
begin
  add_credit(program_credits);
  if ENTRY_IN_TAG then
    entry := tag.entry;
  else
    entry := bank_entry[tag.bank];
  end;
  push_event(EVENT_PROGRAM, 0, entry);
end;

procedure program_flash(p: ProgramSlot);
begin
  alias command: programs[p] do
    for s: Sector do
      if command.marked[s] then
        flash[command.unit][s].value := 0;
        flash[command.unit][s].bad := true;
      else
        flash[command.unit][s] := command.data[s];
      end;
    end;
  end;
end;

-- one host sector through lookup and dispatch
procedure host_sector();
var
  sector: Sector;
  e: Entry;
begin
  if !host_accepted then
    e := lowest_free_entry();
    table[e].state := ENTRY_OPEN;
    table[e].unit := host_unit;
    table[e].bank := lowest_free_bank();
    table[e].write := host_write;
    table[e].crc_error := false;
    bank_busy[table[e].bank] := true;
    current_entry := e;
    host_accepted := true;
    write_state[host_write] := WRITE_ACCEPTED;
  end;

  e := current_entry;
  sector := lowest(host_left);
  host_left[sector] := false;
  push_dispatch(DISPATCH_SECTOR, table[e].bank, e, host_unit, sector, host_write);

  if empty(host_left) then
    table[e].state := ENTRY_CLOSED;
    push_dispatch(DISPATCH_CLOSE, table[e].bank, e, host_unit, 0, 1);
    host_done();
  end;
end;

startstate "reset"
begin
  host_busy := false;
  writes_issued := 0;

  for e: Entry do
    clear_entry(e);
  end;
  for b: Bank do
    bank_busy[b] := false;
    clear_bank(b);
  end;
  dispatch_count := 0;
  event_count := 0;
  mbist := MBIST_IDLE;

  tap_toggle := 0;
  sync_toggle := 0;
  seen_toggle := 0;
  mbist_requested := false;
  mbist_requests_left := MBIST_RUNS;

  ready := true;
  in_reset := false;
  resets_left := RESETS;
  generation := 0;
  read_credits := 0;
  program_credits := 0;

  for r: ReadSlot do
    clear_read(r);
  end;
  for p: ProgramSlot do
    clear_program(p);
  end;
  for u: Unit do
    for s: Sector do
      flash[u][s].value := 0;
      flash[u][s].bad := false;
    end;
  end;
  flash_errors_left := FLASH_ERRORS;

  for w: Write do
    write_state[w] := WRITE_NONE;
    write_programmed[w] := false;
    write_marked[w] := false;
  end;
end;

-- host and table

ruleset unit: Unit; code: MaskCode do
  rule "host offers a write"
    !host_busy & writes_issued < WRITES & ready & dispatch_count + 2 <= DISPATCH_DEPTH
  ==>
  begin
    writes_issued := writes_issued + 1;
    host_busy := true;
    host_unit := unit;
    host_write := writes_issued;
    host_accepted := false;
    for s: Sector do
      host_left[s] := mask_bit(code, s);
    end;
    write_mask[host_write] := host_left;
    if lookup_passes(unit) then
      host_sector();
    end;
  end;
end;

rule "host sector"
  host_busy & ready & dispatch_count + 2 <= DISPATCH_DEPTH
  & (host_accepted | lookup_passes(host_unit))
  & (CLOSE_AT_BOUNDARY | mbist = MBIST_IDLE)
==>
begin
  host_sector();
end;

ruleset e: Entry do
  rule "completion"
    table[e].state = ENTRY_DONE
    & forall lower: Entry do lower >= e | table[lower].state != ENTRY_DONE end
  ==>
  begin
    alias entry: table[e]; w: table[e].write do
      assert write_state[w] = WRITE_ACCEPTED "completion of a write that is not in flight";
      assert write_programmed[w] "completion before the unit was programmed";
      assert entry.crc_error = write_marked[w] "completion status differs from the programmed unit";
      for s: Sector do
        if write_mask[w][s] then
          assert flash[entry.unit][s].value = w & !flash[entry.unit][s].bad "host sector missing from flash at completion";
        end;
      end;
      write_state[w] := WRITE_COMPLETED;
    end;
    clear_entry(e);
  end;
end;

rule "table takes an event"
  event_count > 0
==>
begin
  alias event: events[0] do
    switch event.kind
    case EVENT_FREE:
      assert bank_busy[event.bank] "free event for a bank that the table holds free";
      bank_busy[event.bank] := false;
    case EVENT_ERROR:
      assert table[event.entry].state = ENTRY_CLOSED "error event for an entry that is not closed";
      table[event.entry].crc_error := true;
    case EVENT_PROGRAM:
      assert table[event.entry].state = ENTRY_CLOSED "program event for an entry that is not closed";
      table[event.entry].state := ENTRY_DONE;
    end;
  end;
  for i: 0..EVENT_DEPTH-2 do
    events[i] := events[i + 1];
  end;
  undefine events[EVENT_DEPTH - 1];
  event_count := event_count - 1;
end;

-- mbist

rule "tap requests mbist"
  !in_reset & mbist_requests_left > 0 & mbist = MBIST_IDLE & !mbist_requested
  & tap_toggle = sync_toggle & sync_toggle = seen_toggle
==>
begin
  mbist_requests_left := mbist_requests_left - 1;
  tap_toggle := 1 - tap_toggle;
  mbist_requested := true;
end;

rule "start toggle synchronized"
  !in_reset & sync_toggle != tap_toggle
==>
begin
  sync_toggle := tap_toggle;
end;

rule "mbist start seen"
  !in_reset & seen_toggle != sync_toggle
==>
begin
  seen_toggle := sync_toggle;
  assert mbist_requested "mbist start without a request";
  assert mbist = MBIST_IDLE "mbist start while a run is pending";
  mbist_requested := false;
  mbist := MBIST_CLOSING;
end;

rule "mbist run starts"
  mbist = MBIST_CLOSING
  & (forall e: Entry do table[e].state = ENTRY_FREE end)
  & (forall b: Bank do !bank_busy[b] end)
==>
begin
  assert dispatch_count = 0 "mbist starts with dispatch in flight";
  for b: Bank do
    assert banks[b].state = FREE "mbist starts on a bank in use";
  end;
  mbist := MBIST_RUNNING;
end;

rule "mbist run ends"
  mbist = MBIST_RUNNING
==>
begin
  mbist := MBIST_IDLE;
end;

rule "tap reset"
  TOGGLE_RESET_BY_TRST & tap_toggle = 1
==>
begin
  tap_toggle := 0;
end;

-- slice

rule "slice takes dispatch"
  dispatch_count > 0
==>
begin
  alias command: dispatch[0]; bank: banks[dispatch[0].bank] do
    if command.kind = DISPATCH_SECTOR then
      if bank.state = FREE then
        bank.state := FILL;
        bank.entry := command.entry;
        bank.unit := command.unit;
        bank.write := command.write;
        for s: Sector do
          bank.valid[s] := false;
          bank.crc_error[s] := false;
          bank.returned[s] := false;
        end;
        bank_entry[command.bank] := command.entry;
      end;
      assert bank.state = FILL & bank.entry = command.entry & bank.unit = command.unit "host sector for a bank that is not filling";
      assert !bank.valid[command.sector] "host sector written twice";
      bank.valid[command.sector] := true;
      bank.data[command.sector].value := command.write;
      bank.data[command.sector].bad := false;
    else
      assert bank.state = FILL & bank.entry = command.entry "close for a bank that is not filling";
      for s: Sector do
        assert bank.valid[s] = write_mask[bank.write][s] "sector lost before close";
      end;
      if full(bank.valid) then
        bank.state := DRAIN;
      else
        bank.state := FETCH;
      end;
    end;
  end;
  for i: 0..DISPATCH_DEPTH-2 do
    dispatch[i] := dispatch[i + 1];
  end;
  undefine dispatch[DISPATCH_DEPTH - 1];
  dispatch_count := dispatch_count - 1;
end;

ruleset b: Bank; r: ReadSlot do
  rule "slice sends a read command"
    ready & banks[b].state = FETCH & read_credits > 0
    & forall lower: Bank do lower >= b | banks[lower].state != FETCH end
    & reads[r].state = SLOT_HELD
  ==>
  begin
    reads[r].state := SLOT_BUSY;
    reads[r].tag.bank := b;
    reads[r].tag.entry := banks[b].entry;
    reads[r].tag.generation := generation;
    reads[r].unit := banks[b].unit;
    for s: Sector do
      reads[r].returned[s] := false;
    end;
    read_credits := read_credits - 1;
    banks[b].state := MERGE;
  end;
end;

ruleset b: Bank; p: ProgramSlot do
  rule "slice drains"
    ready & banks[b].state = DRAIN & program_credits > 0
    & forall lower: Bank do lower >= b | banks[lower].state != DRAIN end
    & programs[p].state = SLOT_HELD
    & event_count + 2 <= EVENT_DEPTH
  ==>
  begin
    alias bank: banks[b] do
      for s: Sector do
        if bank.valid[s] then
          assert bank.data[s].value = bank.write & !bank.data[s].bad "host sector not drained as written";
          assert !bank.crc_error[s] "host sector marked by a flash error";
        elsif !bank.crc_error[s] then
          assert !bank.data[s].bad "bad flash data drained with a good crc";
          assert !flash[bank.unit][s].bad & bank.data[s].value = flash[bank.unit][s].value "merged data is not the newest programmed data";
        end;
      end;

      programs[p].state := SLOT_BUSY;
      programs[p].tag.bank := b;
      programs[p].tag.entry := bank.entry;
      programs[p].tag.generation := generation;
      programs[p].unit := bank.unit;
      programs[p].write := bank.write;
      programs[p].data := bank.data;
      programs[p].marked := bank.crc_error;
      program_credits := program_credits - 1;

      if any(bank.crc_error) then
        push_event(EVENT_ERROR, 0, bank.entry);
      end;
      push_event(EVENT_FREE, b, 0);
    end;
    clear_bank(b);
  end;
end;

-- channel

ruleset r: ReadSlot do
  rule "channel grants a read credit"
    reads[r].state = SLOT_IDLE & may_grant()
  ==>
  begin
    if grant_generation() = generation then
      add_credit(read_credits);
    end;
    reads[r].state := SLOT_HELD;
  end;

  ruleset s: Sector; good: boolean do
    rule "read return arrives"
      reads[r].state = SLOT_BUSY & !reads[r].returned[s]
      & may_deliver(reads[r].old)
      & (good | (flash_errors_left > 0 & !flash[reads[r].unit][s].bad))
    ==>
    var
      cell: Cell;
    begin
      alias command: reads[r] do
        cell := flash[command.unit][s];
        if !good then
          flash_errors_left := flash_errors_left - 1;
          cell.bad := true;
        end;

        -- the slice drops a return whose bank is not waiting for it
        if ready & command.tag.generation = generation
           & banks[command.tag.bank].state = MERGE & banks[command.tag.bank].entry = command.tag.entry then
          alias bank: banks[command.tag.bank] do
            assert bank.unit = command.unit "return of another unit";
            assert !bank.returned[s] "sector returned twice";
            bank.returned[s] := true;
            if !bank.valid[s] then
              bank.data[s] := cell;
              bank.crc_error[s] := cell.bad;
            elsif !MARK_ONLY_INVALID & cell.bad then
              bank.crc_error[s] := true;
            end;
            if full(bank.returned) then
              bank.state := DRAIN;
            end;
          end;
        end;

        command.returned[s] := true;
        if full(command.returned) then
          clear_read(r);
        end;
      end;
    end;
  end;

  rule "channel cancels an old read"
    CHANNEL != CHANNEL_NONE & reads[r].state = SLOT_BUSY & reads[r].old
  ==>
  begin
    clear_read(r);
  end;
end;

ruleset p: ProgramSlot do
  rule "channel grants a program credit"
    programs[p].state = SLOT_IDLE & may_grant() & event_count < EVENT_DEPTH
  ==>
  var
    tag: Tag;
  begin
    if grant_generation() = generation then
      if INIT_MARKED then
        add_credit(program_credits);
      else
        tag.bank := 0;
        tag.entry := 0;
        tag.generation := generation;
        program_finished(tag);
      end;
    end;
    programs[p].state := SLOT_HELD;
  end;

  rule "program finishes"
    programs[p].state = SLOT_BUSY & may_deliver(programs[p].old)
    & event_count < EVENT_DEPTH
  ==>
  begin
    alias command: programs[p] do
      program_flash(p);
      if !command.old then
        write_programmed[command.write] := true;
        write_marked[command.write] := any(command.marked);
      end;
      if ready & command.tag.generation = generation then
        program_finished(command.tag);
      end;
      if command.old then
        clear_program(p);
      else
        undefine command;
        command.state := SLOT_HELD;
        command.old := false;
      end;
    end;
  end;

  ruleset finish: boolean do
    rule "channel ends an old program"
      CHANNEL != CHANNEL_NONE & programs[p].state = SLOT_BUSY & programs[p].old
    ==>
    begin
      if finish then
        program_flash(p);
      end;
      clear_program(p);
    end;
  end;
end;

-- reset

rule "rst_n asserted"
  resets_left > 0 & !in_reset
==>
begin
  resets_left := resets_left - 1;
  in_reset := true;
  ready := false;

  if host_busy then
    host_done();
  end;
  for w: Write do
    if write_state[w] = WRITE_ACCEPTED then
      write_state[w] := WRITE_LOST;
    end;
  end;

  for e: Entry do
    clear_entry(e);
  end;
  for b: Bank do
    bank_busy[b] := false;
    clear_bank(b);
  end;
  undefine bank_entry;
  undefine dispatch;
  dispatch_count := 0;
  undefine events;
  event_count := 0;
  mbist := MBIST_IDLE;

  if TOGGLE_RESET_BY_RST then
    tap_toggle := 0;
  end;
  sync_toggle := 0;
  seen_toggle := 0;
  mbist_requested := false;

  read_credits := 0;
  program_credits := 0;

  -- the slice drops credits while in reset, so the channel grants them again
  for r: ReadSlot do
    if reads[r].state = SLOT_BUSY then
      reads[r].old := true;
    else
      clear_read(r);
    end;
  end;
  for p: ProgramSlot do
    if programs[p].state = SLOT_BUSY then
      programs[p].old := true;
    else
      clear_program(p);
    end;
  end;
end;

rule "rst_n released"
  in_reset
==>
begin
  in_reset := false;
  ready := true;
  generation := 1 - generation;
end;

-- ownership

invariant "one entry per unit"
  forall e: Entry do
    forall f: Entry do
      e = f | table[e].state = ENTRY_FREE | table[f].state = ENTRY_FREE | table[e].unit != table[f].unit
    end
  end;

invariant "one bank per unit"
  forall a: Bank do
    forall b: Bank do
      a = b | banks[a].state = FREE | banks[b].state = FREE | banks[a].unit != banks[b].unit
    end
  end;

invariant "bank held by its entry"
  forall b: Bank do
    banks[b].state = FREE
    | (bank_busy[b]
       & (table[banks[b].entry].state = ENTRY_OPEN | table[banks[b].entry].state = ENTRY_CLOSED)
       & table[banks[b].entry].bank = b
       & table[banks[b].entry].unit = banks[b].unit)
  end;

invariant "one program per unit in the channel"
  forall p: ProgramSlot do
    forall q: ProgramSlot do
      p = q | programs[p].state != SLOT_BUSY | programs[q].state != SLOT_BUSY | programs[p].unit != programs[q].unit
    end
  end;

invariant "no read beside a program of its unit"
  forall r: ReadSlot do
    forall p: ProgramSlot do
      reads[r].state != SLOT_BUSY | reads[r].old | programs[p].state != SLOT_BUSY | reads[r].unit != programs[p].unit
    end
  end;

invariant "slice credits held by the channel"
  read_credits <= held_reads() & program_credits <= held_programs();

liveness "writes complete"
  !host_busy & mbist = MBIST_IDLE & !mbist_requested
  & forall w: Write do write_state[w] != WRITE_ACCEPTED end;

-- collisions that the run must reach

cover "write held by the entry of its unit"
  host_busy & !host_accepted
  & exists e: Entry do table[e].state != ENTRY_FREE & table[e].unit = host_unit end;

cover "bank reused before the program credit of its last write"
  exists p: ProgramSlot do
    programs[p].state = SLOT_BUSY & !programs[p].old
    & banks[programs[p].tag.bank].state != FREE
    & banks[programs[p].tag.bank].entry != programs[p].tag.entry
  end;

cover "two reads in the channel"
  exists r: ReadSlot do
    exists q: ReadSlot do
      r != q & reads[r].state = SLOT_BUSY & reads[q].state = SLOT_BUSY & !reads[r].old & !reads[q].old
    end
  end;

cover "two programs in the channel"
  exists p: ProgramSlot do
    exists q: ProgramSlot do
      p != q & programs[p].state = SLOT_BUSY & programs[q].state = SLOT_BUSY & !programs[p].old & !programs[q].old
    end
  end;

cover "reset with a command in the channel"
  RESETS = 0
  | (ready & exists p: ProgramSlot do programs[p].state = SLOT_BUSY & programs[p].old end)
  | (ready & exists r: ReadSlot do reads[r].state = SLOT_BUSY & reads[r].old end);

cover "flash error marked"
  FLASH_ERRORS = 0
  | exists b: Bank do banks[b].state = DRAIN & exists s: Sector do banks[b].crc_error[s] end end;

cover "mbist waits for a write in progress"
  MBIST_RUNS = 0 | (mbist = MBIST_CLOSING & host_busy & host_accepted);
