-- ----------------------------------------------------------------------------
-- retire.m
-- Cycle model of the sequence record retire pipeline
-- ----------------------------------------------------------------------------

const
  CONNS:      2;
  VALUE_MOD:  2;
  WAIT_LIMIT: 2;
  TABLE_CONN: 1;

  -- Set to false for release 1.1, where the retire, header and command
  -- snoops see a held command write only once it reaches the bank.
  HELD_WRITE_SNOOPED: true;

type
  conn_t:  0..CONNS-1;
  value_t: 0..VALUE_MOD-1;

  -- stat_sn, exp_cmd_sn and window are written together, so one counter
  -- stands for the three
  fields_t: record
    retire_sn: value_t;
    cmd_sn:    value_t;
  end;

  beat_t: record
    valid:      boolean;
    first:      boolean;
    last:       boolean;
    header_end: boolean;
    conn:       conn_t;
  end;

  copy_t: record
    valid:  boolean;
    conn:   conn_t;
    fields: fields_t;
  end;

  write_t: record
    valid:  boolean;
    retire: boolean;
    conn:   conn_t;
    fields: fields_t;
  end;

  -- a data beat carries nothing the pipeline reads, so it is an idle cycle here
  input_t:       enum { IDLE, HEADER, LAST, HEADER_LAST, FIRST_FRAMED, FIRST_RESYNC };
  issue_state_t: enum { ISSUE_IDLE, ISSUE_READ, ISSUE_WRITE };

var
  -- bank of two records, one read and one write port
  memory:       array [conn_t] of fields_t;
  golden:       array [conn_t] of fields_t;
  retire_write: write_t;
  last_write:   write_t;

  -- receive pipeline
  stage_1:      beat_t;
  stage_2:      beat_t;
  stage_3:      beat_t;
  aligner_read: copy_t;
  burst:        copy_t;
  stage_4:      copy_t;
  stage_5:      copy_t;
  stage_6:      copy_t;

  -- command path
  command_valid:         boolean;
  command_conn:          conn_t;
  command_wait:          0..WAIT_LIMIT;
  issue_state:           issue_state_t;
  command_record:        copy_t;
  command_write_pending: boolean;
  command_write_conn:    conn_t;
  command_write_cmd_sn:  value_t;

  -- register port table write
  table_write_pending: boolean;
  table_write_second:  boolean;
  table_write_conn:    conn_t;

  -- offload engine stream
  in_burst:      boolean;
  resync:        boolean;
  pdus:          0..2;
  since_header:  0..2;

-- ----------------------------------------------------------------------------
-- Procedures
-- ----------------------------------------------------------------------------

procedure clear_beat(var beat: beat_t);
begin
  undefine beat;
  beat.valid := false;
end;

procedure clear_copy(var copy: copy_t);
begin
  undefine copy;
  copy.valid := false;
end;

procedure clear_write(var update: write_t);
begin
  undefine update;
  update.valid := false;
end;

procedure command_update(var update: write_t; conn: conn_t; cmd_sn: value_t);
begin
  undefine update;
  update.valid := true;
  update.retire := false;
  update.conn := conn;
  update.fields.cmd_sn := cmd_sn;
end;

-- every copy of the connection takes the fields the write changed
procedure snoop(var copy: copy_t; update: write_t);
begin
  if copy.valid & update.valid then
    if copy.conn = update.conn then
      if update.retire then
        copy.fields.retire_sn := update.fields.retire_sn;
      else
        copy.fields.cmd_sn := update.fields.cmd_sn;
      end;
    end;
  end;
end;

procedure apply_write(var target: fields_t; update: write_t);
begin
  if update.retire then
    target.retire_sn := update.fields.retire_sn;
  else
    target.cmd_sn := update.fields.cmd_sn;
  end;
end;

-- bank word once the writes in flight are made, against the golden record
function settled(c: conn_t): boolean;
var record_now: fields_t;
begin
  record_now := memory[c];
  if retire_write.valid & retire_write.conn = c then
    apply_write(record_now, retire_write);
  end;
  if command_write_pending & command_write_conn = c then
    record_now.cmd_sn := command_write_cmd_sn;
  end;
  return record_now = golden[c];
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

ruleset input: input_t; conn: conn_t; arrival: boolean; arrival_conn: conn_t;
        table_request: boolean; change: boolean do
  rule "clock"
    -- offload engine stream
    (input = IDLE |
     ((input = FIRST_FRAMED | input = FIRST_RESYNC) & !in_burst) |
     ((input = HEADER | input = HEADER_LAST) & in_burst &
      ((!resync & pdus = 0) | (resync & pdus < 2 & since_header = 2))) |
     (input = LAST & in_burst & (resync | pdus = 1))) &
    (conn = 0 | input = FIRST_FRAMED | input = FIRST_RESYNC) &
    -- host command and register port
    (arrival | arrival_conn = 0) & (!arrival | !command_valid) &
    (!table_request | !table_write_pending) &
    -- retire content
    (change | stage_6.valid)
  ==>
  var issue_update:    write_t;
      held_write:      write_t;
      next_retire:     write_t;
      current:         copy_t;
      command_current: copy_t;
      next_burst:      copy_t;
      fork:            copy_t;
      command_idle:    boolean;
      command_go:      boolean;
      table_go:        boolean;
      accept:          boolean;
      read_busy:       boolean;
  begin
    command_idle := issue_state = ISSUE_IDLE;

    -- bank write port: retire, then the command write, then a table write
    clear_write(issue_update);
    command_go := command_write_pending & !retire_write.valid;
    table_go := table_write_pending & table_write_second & !retire_write.valid &
                !command_write_pending;
    if command_go then
      command_update(issue_update, command_write_conn, command_write_cmd_sn);
    elsif table_go then
      command_update(issue_update, table_write_conn, 0);
      golden[table_write_conn].cmd_sn := 0;
    end;

    -- held command write
    clear_write(held_write);
    if HELD_WRITE_SNOOPED & command_write_pending & !command_go then
      command_update(held_write, command_write_conn, command_write_cmd_sn);
    end;

    -- retire stage, or the first half of a table write
    clear_write(next_retire);
    if stage_6.valid then
      current := stage_6;
      snoop(current, retire_write);
      snoop(current, issue_update);
      snoop(current, held_write);
      assert current.fields.cmd_sn = golden[current.conn].cmd_sn "retire missed an accepted command";
      assert current.fields = golden[current.conn] "retire saw a stale record";
      if change then
        next_retire.valid := true;
        next_retire.retire := true;
        next_retire.conn := current.conn;
        next_retire.fields.retire_sn := (current.fields.retire_sn + 1) % VALUE_MOD;
      end;
    elsif table_write_pending & !table_write_second then
      next_retire.valid := true;
      next_retire.retire := true;
      next_retire.conn := table_write_conn;
      next_retire.fields.retire_sn := 0;
      table_write_second := true;
    end;

    -- command path
    accept := false;
    if issue_state = ISSUE_WRITE then
      if command_go then
        issue_state := ISSUE_IDLE;
      end;
    elsif issue_state = ISSUE_READ then
      command_current := command_record;
      snoop(command_current, last_write);
      snoop(command_current, retire_write);
      snoop(command_current, issue_update);
      snoop(command_current, held_write);
      assert command_current.fields = golden[command_current.conn] "command read saw a stale record";
      accept := true;
      clear_copy(command_record);
      issue_state := ISSUE_WRITE;
    end;

    -- aligner read data, cycle 2 of the burst
    clear_copy(next_burst);
    if aligner_read.valid then
      next_burst := aligner_read;
      snoop(next_burst, last_write);
      snoop(next_burst, retire_write);
      snoop(next_burst, issue_update);
    end;

    -- read port requests
    read_busy := false;
    if stage_1.valid & stage_1.first then
      read_busy := true;
      aligner_read.valid := true;
      aligner_read.conn := stage_1.conn;
      aligner_read.fields := memory[stage_1.conn];
    else
      clear_copy(aligner_read);
    end;

    if command_valid & command_idle then
      if read_busy then
        command_wait := command_wait + 1;
      else
        command_record.valid := true;
        command_record.conn := command_conn;
        command_record.fields := memory[command_conn];
        issue_state := ISSUE_READ;
        command_valid := false;
        undefine command_conn;
        command_wait := 0;
      end;
    end;

    -- bank write
    if retire_write.valid then
      apply_write(memory[retire_write.conn], retire_write);
    end;
    if issue_update.valid then
      apply_write(memory[issue_update.conn], issue_update);
    end;

    -- copies in flight take this cycle's updates
    snoop(burst, retire_write);
    snoop(burst, issue_update);
    snoop(stage_4, retire_write);
    snoop(stage_4, issue_update);

    -- header path
    snoop(stage_5, retire_write);
    snoop(stage_5, issue_update);
    snoop(stage_5, held_write);

    -- fork a copy for each PDU from its burst copy
    clear_copy(fork);
    if stage_3.valid then
      if stage_3.header_end then
        assert burst.valid "header before the record read";
        fork := burst;
      end;
      if stage_3.last then
        clear_copy(burst);
      end;
    end;
    if next_burst.valid then
      burst := next_burst;
    end;

    -- bank write register, merged into the next cycle's read data
    if retire_write.valid then
      last_write := retire_write;
    else
      last_write := issue_update;
    end;
    if !aligner_read.valid & issue_state != ISSUE_READ then
      clear_write(last_write);
    end;

    -- retire and issue results
    retire_write := next_retire;
    if next_retire.valid then
      apply_write(golden[next_retire.conn], next_retire);
    end;

    if command_go then
      command_write_pending := false;
      undefine command_write_conn;
      undefine command_write_cmd_sn;
    end;
    if accept then
      command_write_pending := true;
      command_write_conn := command_current.conn;
      command_write_cmd_sn := (command_current.fields.cmd_sn + 1) % VALUE_MOD;
      golden[command_write_conn].cmd_sn := command_write_cmd_sn;
    end;

    if table_go then
      table_write_pending := false;
      table_write_second := false;
      undefine table_write_conn;
    end;
    if table_request then
      table_write_pending := true;
      table_write_second := false;
      table_write_conn := TABLE_CONN;
    end;

    -- shift
    stage_6 := stage_5;
    stage_5 := stage_4;
    stage_4 := fork;
    stage_3 := stage_2;
    stage_2 := stage_1;

    -- new beat at the port register
    clear_beat(stage_1);
    if input != IDLE then
      stage_1.valid := true;
      stage_1.first := input = FIRST_FRAMED | input = FIRST_RESYNC;
      stage_1.header_end := input = HEADER | input = HEADER_LAST;
      stage_1.last := input = LAST | input = HEADER_LAST;
      if stage_1.first then
        stage_1.conn := conn;
      end;
    end;

    -- stream position, with header spacing counted in cycles
    if input = FIRST_FRAMED | input = FIRST_RESYNC then
      in_burst := true;
      resync := input = FIRST_RESYNC;
      pdus := 0;
      undefine since_header;
      if resync then
        since_header := 2;
      end;
    elsif in_burst then
      if input = HEADER | input = HEADER_LAST then
        pdus := pdus + 1;
      end;
      if resync & (input = HEADER | input = HEADER_LAST) then
        since_header := 1;
      elsif resync & since_header < 2 then
        since_header := since_header + 1;
      end;
    end;
    if stage_1.valid & stage_1.last then
      in_burst := false;
      undefine resync;
      undefine pdus;
      undefine since_header;
    end;

    -- host command arrival
    if arrival then
      command_valid := true;
      command_conn := arrival_conn;
      command_wait := 0;
    end;
    if !command_valid then
      undefine command_conn;
      command_wait := 0;
    end;
  end;
end;

invariant "no update lost"
  forall c: conn_t do settled(c) endforall;

invariant "command read not starved"
  command_wait < WAIT_LIMIT;

startstate "reset"
begin
  for c: conn_t do
    memory[c].retire_sn := 0;
    memory[c].cmd_sn := 0;
  end;
  golden := memory;
  clear_write(retire_write);
  clear_write(last_write);

  clear_beat(stage_1);
  clear_beat(stage_2);
  clear_beat(stage_3);
  clear_copy(aligner_read);
  clear_copy(burst);
  clear_copy(stage_4);
  clear_copy(stage_5);
  clear_copy(stage_6);

  command_valid := false;
  undefine command_conn;
  command_wait := 0;
  issue_state := ISSUE_IDLE;
  clear_copy(command_record);
  command_write_pending := false;
  undefine command_write_conn;
  undefine command_write_cmd_sn;

  table_write_pending := false;
  table_write_second := false;
  undefine table_write_conn;

  in_burst := false;
  undefine resync;
  undefine pdus;
  undefine since_header;
end;
