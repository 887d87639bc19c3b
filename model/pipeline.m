const
  UNITS: 2;
  BANKS: 2;
  ENTRIES: 2;
  SECTORS: 2;
  WRITES: 3;
  READ_CREDITS: 1;
  PROGRAM_CREDITS: 1;
  EVENT_STAGES: 3;

  -- a close command takes a dispatch cycle and the lookup stage waits for it, else it has a lane of its own
  CLOSE_SLOT: true;

  -- else the slice ends a fill at the last sector and the table learns it from an event
  TABLE_CLOSES: true;

type
  Unit: scalarset(UNITS);
  Bank: 0..BANKS-1;
  Entry: 0..ENTRIES-1;
  Sector: 0..SECTORS-1;
  Value: 0..WRITES;
  Write: 1..WRITES;
  MaskCode: 1..(1 << SECTORS) - 1;
  Stage: 0..EVENT_STAGES-1;
  Delay: 2..EVENT_STAGES;
  Mask: array [Sector] of boolean;
  Data: array [Sector] of Value;

  Beat: record
    valid: boolean;
    unit: Unit;
    sector: Sector;
    first: boolean;
    last: boolean;
    write: Write;
  end;

  DispatchKind: enum { DISPATCH_NONE, DISPATCH_SECTOR, DISPATCH_CLOSE };
  Dispatch: record
    kind: DispatchKind;
    bank: Bank;
    entry: Entry;
    unit: Unit;
    sector: Sector;
    last: boolean;
    write: Write;
  end;

  EntryState: enum { ENTRY_FREE, ENTRY_OPEN, ENTRY_CLOSED, ENTRY_DONE };
  TableEntry: record
    state: EntryState;
    unit: Unit;
    bank: Bank;
    write: Write;
  end;

  Pulse: record
    valid: boolean;
    bank: Bank;
    entry: Entry;
  end;
  EventPipe: array [Stage] of Pulse;

  BankState: enum { FREE, FILL, FETCH, MERGE, DRAIN };
  BankStates: array [Bank] of BankState;
  BankFlags: array [Bank] of boolean;
  SliceBank: record
    state: BankState;
    entry: Entry;
    unit: Unit;
    write: Write;
    valid: Mask;
    returned: Mask;
    data: Data;
  end;

  ReadCommand: record
    valid: boolean;
    bank: Bank;
    entry: Entry;
    unit: Unit;
    returned: Mask;
  end;

  ProgramCommand: record
    valid: boolean;
    entry: Entry;
    unit: Unit;
    write: Write;
    data: Data;
    beats: 0..SECTORS;
  end;

  WriteState: enum { WRITE_NONE, WRITE_ISSUED, WRITE_COMPLETED };

var
  -- host
  host_busy: boolean;
  host_unit: Unit;
  host_mask: Mask;
  host_left: Mask;
  host_write: Write;
  writes_issued: 0..WRITES;

  -- top pipeline
  decode: Beat;
  lookup: Beat;
  close_pending: boolean;
  close_command: Dispatch;
  current_entry: Entry;
  current_bank: Bank;
  table: array [Entry] of TableEntry;
  bank_busy: array [Bank] of boolean;
  dispatch: array [3..5] of Dispatch;
  closes: array [3..5] of Dispatch;

  -- events, slice to table
  event_delay: Delay;
  free_events: EventPipe;
  program_events: EventPipe;
  fetch_events: EventPipe;

  -- slice
  banks: array [Bank] of SliceBank;
  read_credits: 0..READ_CREDITS;
  program_credits: 0..PROGRAM_CREDITS;
  drain_bank: Bank;
  drain_sector: Sector;
  draining: boolean;

  -- channel and flash
  read: ReadCommand;
  program: ProgramCommand;
  flash: array [Unit] of Data;

  -- record of each write
  write_state: array [Write] of WriteState;
  write_mask: array [Write] of Mask;
  write_programmed: array [Write] of boolean;

  -- the last passing lookup of a first sector, if it was in the previous cycle
  previous_unit: Unit;
  previous_write: Write;
  back_to_back: boolean;
  was_held: boolean;
  held_passed: boolean;

function mask_bit(code: MaskCode; sector: Sector): boolean;
begin
  return ((code >> sector) & 1) = 1;
end;

function full(mask: Mask): boolean;
begin
  return forall s: Sector do mask[s] end;
end;

function count(mask: Mask): 0..SECTORS;
var
  total: 0..SECTORS;
begin
  total := 0;
  for s: Sector do
    if mask[s] then
      total := total + 1;
    end;
  end;
  return total;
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

procedure clear_beat(var beat: Beat);
begin
  undefine beat;
  beat.valid := false;
end;

procedure clear_dispatch(var command: Dispatch);
begin
  undefine command;
  command.kind := DISPATCH_NONE;
end;

procedure clear_pipe(var pipe: EventPipe);
begin
  for k: Stage do
    undefine pipe[k];
    pipe[k].valid := false;
  end;
end;

procedure shift_pipe(var pipe: EventPipe; pulse: Pulse);
begin
  for k := EVENT_STAGES - 1 to 1 by -1 do
    if k < event_delay then
      pipe[k] := pipe[k - 1];
    end;
  end;
  pipe[0] := pulse;
end;

procedure clear_bank(b: Bank);
begin
  undefine banks[b];
  banks[b].state := FREE;
end;

procedure slice_takes(command: Dispatch; start: BankStates; written: BankFlags; var fetch_out: Pulse);
begin
  if command.kind = DISPATCH_SECTOR then
    alias bank: banks[command.bank] do
      assert start[command.bank] = FREE | start[command.bank] = FILL "host sector for a bank that is not filling";
      assert !written[command.bank] "fill and merge meet in one bank";
      if start[command.bank] = FREE then
        bank.state := FILL;
        bank.entry := command.entry;
        bank.unit := command.unit;
        bank.write := command.write;
        for t: Sector do
          bank.valid[t] := false;
          bank.returned[t] := false;
        end;
      end;
      assert bank.entry = command.entry & bank.unit = command.unit "host sector for a bank of another entry";
      assert !bank.valid[command.sector] "host sector written twice";
      bank.valid[command.sector] := true;
      bank.data[command.sector] := command.write;
      if !TABLE_CLOSES & command.last then
        bank.state := FETCH;
        fetch_out.valid := true;
        fetch_out.entry := command.entry;
      end;
    end;
  elsif command.kind = DISPATCH_CLOSE then
    alias bank: banks[command.bank] do
      assert start[command.bank] = FILL & bank.entry = command.entry "close for a bank that is not filling";
      assert bank.valid = write_mask[bank.write] "sector lost before close";
      if full(bank.valid) then
        bank.state := DRAIN;
      else
        bank.state := FETCH;
      end;
    end;
  end;
end;

-- the event delay is fixed in silicon, so each run keeps one
ruleset delay: Delay do
startstate "reset"
begin
  event_delay := delay;
  host_busy := false;
  writes_issued := 0;

  clear_beat(decode);
  clear_beat(lookup);
  close_pending := false;
  for e: Entry do
    undefine table[e];
    table[e].state := ENTRY_FREE;
  end;
  for b: Bank do
    bank_busy[b] := false;
    clear_bank(b);
  end;
  for k: 3..5 do
    clear_dispatch(dispatch[k]);
    clear_dispatch(closes[k]);
  end;

  clear_pipe(free_events);
  clear_pipe(program_events);
  clear_pipe(fetch_events);

  read_credits := READ_CREDITS;
  program_credits := PROGRAM_CREDITS;
  draining := false;

  read.valid := false;
  program.valid := false;
  for u: Unit do
    for s: Sector do
      flash[u][s] := 0;
    end;
  end;

  for w: Write do
    write_state[w] := WRITE_NONE;
    write_programmed[w] := false;
  end;
  back_to_back := false;
  was_held := false;
  held_passed := false;
end;
end;

ruleset unit: Unit; code: MaskCode do
  rule "host chooses a write"
    !host_busy & writes_issued < WRITES
  ==>
  begin
    writes_issued := writes_issued + 1;
    host_busy := true;
    host_unit := unit;
    host_write := writes_issued;
    for s: Sector do
      host_mask[s] := mask_bit(code, s);
    end;
    host_left := host_mask;
    write_state[host_write] := WRITE_ISSUED;
    write_mask[host_write] := host_mask;
  end;
end;

-- returned is the sector that the channel returns, plus one, or 0 for none
ruleset host_valid: boolean; returned: 0..SECTORS; program_done: boolean; completion_ready: boolean do
  rule "clock"
    (!host_valid | host_busy)
    & (returned = 0 | (read.valid & !read.returned[returned - 1]))
    & (!program_done | (program.valid & program.beats = SECTORS))
    & (!completion_ready | exists e: Entry do table[e].state = ENTRY_DONE end)
  ==>
  var
    start: BankStates;
    written: BankFlags;
    free_out: Pulse;
    program_out: Pulse;
    fetch_out: Pulse;
    old_table: array [Entry] of TableEntry;
    old_busy: array [Bank] of boolean;
    passes: boolean;
    looked: boolean;
    moves: boolean;
    send: Dispatch;
    close_send: Dispatch;
    e: Entry;
    s: Sector;
  begin
    for k: Bank do
      start[k] := banks[k].state;
      written[k] := false;
    end;
    free_out.valid := false;
    program_out.valid := false;
    fetch_out.valid := false;

    -- slice drain
    if draining then
      if drain_sector = SECTORS - 1 then
        clear_bank(drain_bank);
        free_out.valid := true;
        free_out.bank := drain_bank;
        draining := false;
        undefine drain_bank;
        undefine drain_sector;
      else
        drain_sector := drain_sector + 1;
      end;
      program.beats := program.beats + 1;
    else
      for k: Bank do
        if !draining & start[k] = DRAIN & program_credits > 0 then
          alias bank: banks[k] do
            for t: Sector do
              if bank.valid[t] then
                assert bank.data[t] = bank.write "host sector not drained as written";
              else
                assert bank.data[t] = flash[bank.unit][t] "merged data is not the newest programmed data";
              end;
            end;
            assert !program.valid "program command while the channel holds one";
            program.valid := true;
            program.entry := bank.entry;
            program.unit := bank.unit;
            program.write := bank.write;
            program.data := bank.data;
            program.beats := 0;
          end;
          program_credits := program_credits - 1;
          draining := true;
          drain_bank := k;
          drain_sector := 0;
        end;
      end;
    end;

    -- read command
    for k: Bank do
      if start[k] = FETCH & read_credits > 0
         & (forall lower: Bank do lower >= k | start[lower] != FETCH end) then
        assert !read.valid "read command while the channel holds one";
        banks[k].state := MERGE;
        read_credits := read_credits - 1;
      end;
    end;

    -- flash return
    if returned > 0 then
      s := returned - 1;
      alias bank: banks[read.bank] do
        assert start[read.bank] = MERGE & bank.entry = read.entry "return for a bank that is not merging";
        assert bank.unit = read.unit "return of another unit";
        bank.returned[s] := true;
        if !bank.valid[s] then
          bank.data[s] := flash[read.unit][s];
          written[read.bank] := true;
        end;
        if full(bank.returned) then
          bank.state := DRAIN;
        end;
      end;
      read.returned[s] := true;
      if full(read.returned) then
        undefine read;
        read.valid := false;
        read_credits := read_credits + 1;
      end;
    end;

    -- slice input register
    slice_takes(dispatch[5], start, written, fetch_out);
    slice_takes(closes[5], start, written, fetch_out);

    -- channel
    if program_done then
      for t: Sector do
        flash[program.unit][t] := program.data[t];
      end;
      write_programmed[program.write] := true;
      program_out.valid := true;
      program_out.entry := program.entry;
      program_credits := program_credits + 1;
      undefine program;
      program.valid := false;
    end;
    for k: Bank do
      if start[k] = FETCH & banks[k].state = MERGE then
        read.valid := true;
        read.bank := k;
        read.entry := banks[k].entry;
        read.unit := banks[k].unit;
        for t: Sector do
          read.returned[t] := false;
        end;
      end;
    end;

    -- lookup sees the table as at the start of the cycle
    old_table := table;
    old_busy := bank_busy;
    clear_dispatch(send);
    clear_dispatch(close_send);
    moves := false;
    looked := false;
    if close_pending then
      close_send := close_command;
      close_pending := false;
      undefine close_command;
    end;
    if CLOSE_SLOT & close_send.kind = DISPATCH_CLOSE then
      send := close_send;
      clear_dispatch(close_send);
    elsif lookup.valid then
      passes := true;
      looked := lookup.first;
      if lookup.first then
        passes := (exists k: Entry do old_table[k].state = ENTRY_FREE end)
                & (exists k: Bank do !old_busy[k] end);
        for k: Entry do
          if old_table[k].state != ENTRY_FREE & old_table[k].unit = lookup.unit then
            if !TABLE_CLOSES & old_table[k].state = ENTRY_OPEN then
              -- join the open fill
              current_entry := k;
              current_bank := old_table[k].bank;
            else
              passes := false;
            end;
          end;
        end;
        if passes & (TABLE_CLOSES | !(exists k: Entry do old_table[k].state = ENTRY_OPEN & old_table[k].unit = lookup.unit end)) then
          for k := ENTRIES - 1 to 0 by -1 do
            if old_table[k].state = ENTRY_FREE then
              current_entry := k;
            end;
          end;
          for k := BANKS - 1 to 0 by -1 do
            if !old_busy[k] then
              current_bank := k;
            end;
          end;
          table[current_entry].state := ENTRY_OPEN;
          table[current_entry].unit := lookup.unit;
          table[current_entry].bank := current_bank;
          table[current_entry].write := lookup.write;
          bank_busy[current_bank] := true;
        end;
      end;
      if passes then
        moves := true;
        send.kind := DISPATCH_SECTOR;
        send.bank := current_bank;
        send.entry := current_entry;
        send.unit := lookup.unit;
        send.sector := lookup.sector;
        send.last := lookup.last;
        send.write := lookup.write;
        if lookup.last & TABLE_CLOSES then
          table[current_entry].state := ENTRY_CLOSED;
          close_pending := true;
          close_command.kind := DISPATCH_CLOSE;
          close_command.bank := current_bank;
          close_command.entry := current_entry;
          close_command.unit := lookup.unit;
        end;
        if lookup.last then
          undefine current_entry;
          undefine current_bank;
        end;
      end;
    end;

    back_to_back := looked & !isundefined(previous_unit)
                    & previous_unit = lookup.unit & previous_write != lookup.write;
    held_passed := looked & passes & was_held;
    was_held := looked & !passes | was_held & !moves;
    if looked & passes then
      previous_unit := lookup.unit;
      previous_write := lookup.write;
    else
      undefine previous_unit;
      undefine previous_write;
    end;

    -- completion, lowest entry first
    if completion_ready then
      e := 0;
      for k := ENTRIES - 1 to 0 by -1 do
        if old_table[k].state = ENTRY_DONE then
          e := k;
        end;
      end;
      alias w: old_table[e].write do
        assert write_state[w] = WRITE_ISSUED "completion of a write that is not in flight";
        assert write_programmed[w] "completion before the unit was programmed";
        for t: Sector do
          if write_mask[w][t] then
            assert flash[old_table[e].unit][t] = w "host sector missing from flash at completion";
          end;
        end;
        write_state[w] := WRITE_COMPLETED;
      end;
      undefine table[e];
      table[e].state := ENTRY_FREE;
    end;

    -- events take effect for the next lookup
    alias pulse: free_events[event_delay - 1] do
      if pulse.valid then
        assert old_busy[pulse.bank] "free event for a bank that the table holds free";
        bank_busy[pulse.bank] := false;
      end;
    end;
    alias pulse: program_events[event_delay - 1] do
      if pulse.valid then
        assert old_table[pulse.entry].state = ENTRY_CLOSED "program event for an entry that is not closed";
        table[pulse.entry].state := ENTRY_DONE;
      end;
    end;
    alias pulse: fetch_events[event_delay - 1] do
      if pulse.valid then
        assert old_table[pulse.entry].state = ENTRY_OPEN "fetch event for an entry that is not open";
        table[pulse.entry].state := ENTRY_CLOSED;
      end;
    end;
    shift_pipe(free_events, free_out);
    shift_pipe(program_events, program_out);
    shift_pipe(fetch_events, fetch_out);

    -- pipeline registers
    dispatch[5] := dispatch[4];
    dispatch[4] := dispatch[3];
    dispatch[3] := send;
    closes[5] := closes[4];
    closes[4] := closes[3];
    closes[3] := close_send;
    if moves then
      clear_beat(lookup);
    end;
    if decode.valid & !lookup.valid then
      lookup := decode;
      clear_beat(decode);
    end;
    if host_valid & !decode.valid then
      s := lowest(host_left);
      decode.valid := true;
      decode.unit := host_unit;
      decode.sector := s;
      decode.first := host_left = host_mask;
      decode.last := count(host_left) = 1;
      decode.write := host_write;
      host_left[s] := false;
      if decode.last then
        host_busy := false;
        undefine host_unit;
        undefine host_mask;
        undefine host_left;
        undefine host_write;
      end;
    end;
  end;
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

liveness "writes complete"
  !host_busy & forall w: Write do write_state[w] != WRITE_ISSUED end;

-- collisions that the run must reach

cover "write held by the entry of its unit"
  lookup.valid & lookup.first
  & exists e: Entry do table[e].state != ENTRY_FREE & table[e].unit = lookup.unit end;

cover "held write passes"
  held_passed;

cover "back-to-back lookups on one unit"
  CLOSE_SLOT | back_to_back;
