-- ----------------------------------------------------------------------------
-- retire.m
-- Cycle model of the sequence record retire pipeline
-- ----------------------------------------------------------------------------

const
  CONNS:      2;
  VALUE_MOD:  2;
  WAIT_LIMIT: 4;

type
  conn_t:  0..CONNS-1;
  value_t: 0..VALUE_MOD-1;

  fields_t: record
    stat_sn:    value_t;
    exp_window: value_t;
    cmd_sn:     value_t;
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

  input_t:       enum { IDLE, BEAT, HEADER, LAST, HEADER_LAST, FIRST_FRAMED, FIRST_RESYNC };
  issue_state_t: enum { ISSUE_IDLE, ISSUE_READ, ISSUE_WRITE };

var
  -- bank of two records, one read and one write port
  memory:       array [conn_t] of fields_t;
  golden:       array [conn_t] of fields_t;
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
  command_valid: boolean;
  command_conn:  conn_t;
  command_wait:  0..WAIT_LIMIT;
  issue_state:   issue_state_t;
  issue_read:    copy_t;
  issue_write:   copy_t;

  -- offload engine stream
  in_burst:      boolean;
  resync:        boolean;
  beat_index:    0..2;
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

-- every copy of the connection takes the fields the write changed
procedure snoop(var copy: copy_t; update: write_t);
begin
  if copy.valid & update.valid then
    if copy.conn = update.conn then
      if update.retire then
        copy.fields.stat_sn := update.fields.stat_sn;
        copy.fields.exp_window := update.fields.exp_window;
      else
        copy.fields.cmd_sn := update.fields.cmd_sn;
      end;
    end;
  end;
end;

procedure apply_write(var target: fields_t; update: write_t);
begin
  if update.retire then
    target.stat_sn := update.fields.stat_sn;
    target.exp_window := update.fields.exp_window;
  else
    target.cmd_sn := update.fields.cmd_sn;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

ruleset input: input_t; conn: conn_t; arrival: boolean; arrival_conn: conn_t;
        status: boolean; window_change: boolean do
  rule "clock"
    -- offload engine stream
    (input = IDLE |
     ((input = FIRST_FRAMED | input = FIRST_RESYNC) & !in_burst) |
     (input = BEAT & in_burst) |
     ((input = HEADER | input = HEADER_LAST) & in_burst & beat_index >= 1 &
      ((!resync & pdus = 0) | (resync & pdus < 2 & since_header = 2))) |
     (input = LAST & in_burst & (resync | pdus = 1))) &
    (conn = 0 | input = FIRST_FRAMED | input = FIRST_RESYNC) &
    -- host command
    (arrival | arrival_conn = 0) & (!arrival | !command_valid) &
    -- retire content
    ((status & window_change) | stage_6.valid)
  ==>
  var retire_write: write_t;
      issue_now:    write_t;
      data:         copy_t;
      fork:         copy_t;
      next_burst:   copy_t;
      expected:     fields_t;
      read_busy:    boolean;
  begin
    clear_copy(data);
    undefine retire_write;
    retire_write.valid := false;
    undefine issue_now;
    issue_now.valid := false;

    -- retire at cycle 6
    if stage_6.valid then
      assert stage_6.fields = golden[stage_6.conn] "retire saw a stale record";
      if status | window_change then
        retire_write.valid := true;
        retire_write.retire := true;
        retire_write.conn := stage_6.conn;
        retire_write.fields := stage_6.fields;
        if status then
          retire_write.fields.stat_sn := (stage_6.fields.stat_sn + 1) % VALUE_MOD;
        end;
        if window_change then
          retire_write.fields.exp_window := (stage_6.fields.exp_window + 1) % VALUE_MOD;
        end;
      end;
    end;

    -- command decision or delayed write
    if issue_state = ISSUE_WRITE then
      assert !retire_write.valid "retire and a delayed command write in one cycle";
      issue_now.valid := true;
      issue_now.retire := false;
      issue_now.conn := issue_write.conn;
      issue_now.fields := issue_write.fields;
      clear_copy(issue_write);
      issue_state := ISSUE_IDLE;
    elsif issue_state = ISSUE_READ then
      data := issue_read;
      snoop(data, last_write);
      snoop(data, retire_write);
      expected := golden[data.conn];
      if retire_write.valid & retire_write.conn = data.conn then
        apply_write(expected, retire_write);
      end;
      assert data.fields = expected "command read saw a stale record";
      data.fields.cmd_sn := (data.fields.cmd_sn + 1) % VALUE_MOD;
      -- retire owns the write port, so the command write waits a cycle
      if retire_write.valid then
        issue_write := data;
        issue_state := ISSUE_WRITE;
      else
        issue_now.valid := true;
        issue_now.retire := false;
        issue_now.conn := data.conn;
        issue_now.fields := data.fields;
        issue_state := ISSUE_IDLE;
      end;
      clear_copy(issue_read);
    end;

    -- aligner read data, cycle 2 of the burst
    clear_copy(next_burst);
    if aligner_read.valid then
      next_burst := aligner_read;
      snoop(next_burst, last_write);
      snoop(next_burst, retire_write);
      snoop(next_burst, issue_now);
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

    if command_valid & issue_state = ISSUE_IDLE & !issue_now.valid then
      if read_busy then
        command_wait := command_wait + 1;
      else
        issue_read.valid := true;
        issue_read.conn := command_conn;
        issue_read.fields := memory[command_conn];
        issue_state := ISSUE_READ;
        command_valid := false;
        undefine command_conn;
        command_wait := 0;
      end;
    elsif command_valid then
      command_wait := command_wait + 1;
    end;

    -- write port
    if retire_write.valid then
      apply_write(memory[retire_write.conn], retire_write);
      apply_write(golden[retire_write.conn], retire_write);
    end;
    if issue_now.valid then
      assert !retire_write.valid "two writes in one cycle";
      apply_write(memory[issue_now.conn], issue_now);
      apply_write(golden[issue_now.conn], issue_now);
    end;

    -- copies in flight take this cycle's updates
    snoop(burst, retire_write);
    snoop(burst, issue_now);
    snoop(stage_4, retire_write);
    snoop(stage_4, issue_now);
    snoop(stage_5, retire_write);
    snoop(stage_5, issue_now);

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
    elsif issue_now.valid then
      last_write := issue_now;
    else
      undefine last_write;
      last_write.valid := false;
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

    -- stream position
    if input = FIRST_FRAMED | input = FIRST_RESYNC then
      in_burst := true;
      resync := input = FIRST_RESYNC;
      beat_index := 1;
      pdus := 0;
      since_header := 2;
    elsif input != IDLE then
      if beat_index < 2 then
        beat_index := beat_index + 1;
      end;
      if stage_1.header_end then
        pdus := pdus + 1;
        since_header := 1;
      elsif since_header < 2 then
        since_header := since_header + 1;
      end;
    end;
    if stage_1.valid & stage_1.last then
      in_burst := false;
      undefine resync;
      undefine beat_index;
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
  forall c: conn_t do memory[c] = golden[c] endforall;

invariant "command read not starved"
  command_wait < WAIT_LIMIT;

startstate "reset"
begin
  for c: conn_t do
    memory[c].stat_sn := 0;
    memory[c].exp_window := 0;
    memory[c].cmd_sn := 0;
  end;
  golden := memory;
  undefine last_write;
  last_write.valid := false;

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
  clear_copy(issue_read);
  clear_copy(issue_write);

  in_burst := false;
  undefine resync;
  undefine beat_index;
  undefine pdus;
  undefine since_header;
end;
