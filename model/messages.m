-- ----------------------------------------------------------------------------
-- messages.m
-- Command and status numbering between engine and target
-- ----------------------------------------------------------------------------

const
  TAGS:          1;
  BUFFERS:       2;
  SN_MOD:        8;
  SN_HALF:       4;
  WINDOW_LIMIT:  1;
  TARGET_WINDOW: 2;
  DATA_PER_READ: 2;
  COMMANDS:      3;
  EXTRAS:        1;
  PDU_DEPTH:     2;
  COMMAND_DEPTH: 1;
  STAGING_DEPTH: 2;
  PAYLOAD_DEPTH: 2;
  TRANSFER_MOD:  4;
  START_CMD_SN:  6;
  START_STAT_SN: 7;

type
  sn_t:         0..SN_MOD-1;
  distance_t:   0..SN_MOD-1;
  tag_t:        0..TAGS-1;
  buffer_t:     0..BUFFERS-1;
  window_t:     0..WINDOW_LIMIT;
  unit_t:       0..DATA_PER_READ;
  transfer_t:   0..TRANSFER_MOD-1;
  pdu_index_t:  0..PDU_DEPTH-1;
  command_index_t: 0..COMMAND_DEPTH-1;
  staging_index_t: 0..STAGING_DEPTH-1;
  payload_index_t: 0..PAYLOAD_DEPTH-1;

  opcode_t: enum { DATA_IN, SCSI_RESPONSE, R2T, NOP_IN, ASYNC_MESSAGE };
  kind_t:   enum { KIND_RESPONSE, KIND_R2T, KIND_NOP, KIND_CONTROL, KIND_ERROR, KIND_REFUSED };
  code_t:   enum { NO_CODE, UNKNOWN_TASK, DATASN, OFFSET, OVERRUN, STATSN_STALE,
                   WINDOW, NO_TAG };
  payload_kind_t: enum { DATA, SENSE, CONTROL_PAYLOAD };
  host_state_t:   enum { FREE, QUEUED, ISSUED };

  -- PDU from the target
  pdu_t: record
    opcode:      opcode_t;
    unsolicited: boolean;
    tag:         tag_t;
    buffer:      buffer_t;
    status:      boolean;
    data:        boolean;
    stat_sn:     sn_t;
    exp_cmd_sn:  sn_t;
    max_cmd_sn:  sn_t;
    data_sn:     unit_t;
    offset:      unit_t;
  end;

  -- Transmit framer entry
  command_t: record
    tag:        tag_t;
    buffer:     buffer_t;
    cmd_sn:     sn_t;
    immediate:  boolean;
    read:       boolean;
    exp_stat_sn: sn_t;
  end;

  -- Sequence record of the one connection
  sequence_t: record
    cmd_sn:     sn_t;
    exp_cmd_sn: sn_t;
    window:     window_t;
    stat_sn:    sn_t;
  end;

  task_t: record
    valid:       boolean;
    read:        boolean;
    buffer:      buffer_t;
    next_datasn: unit_t;
    offset:      unit_t;
    expected:    unit_t;
  end;

  forward_t: record
    valid:  boolean;
    tag:    tag_t;
    task:   task_t;
  end;

  completion_t: record
    kind:        kind_t;
    code:        code_t;
    tag:         tag_t;
    buffer:      buffer_t;
    gap:         boolean;
    sense:       boolean;
    wait_number: transfer_t;
    passed:      boolean;
  end;

  transfer_entry_t: record
    kind:   payload_kind_t;
    buffer: buffer_t;
    offset: unit_t;
  end;

  host_buffer_t: record
    state:     host_state_t;
    read:      boolean;
    immediate: boolean;
    tag:       tag_t;
    units:     unit_t;
    sense:     boolean;
    r2t_seen:  boolean;
  end;

  target_task_t: record
    live:   boolean;
    read:   boolean;
    buffer: buffer_t;
    sent:   unit_t;
  end;

  last_response_t: record
    valid:   boolean;
    tag:     tag_t;
    buffer:  buffer_t;
    stat_sn: sn_t;
  end;

var
  -- engine
  sequence:        sequence_t;
  true_window:     0..SN_HALF;
  task:            array [tag_t] of task_t;
  forward:         forward_t;
  staging:         array [staging_index_t] of completion_t;
  staging_count:   0..STAGING_DEPTH;
  payload:         array [payload_index_t] of transfer_entry_t;
  payload_count:   0..PAYLOAD_DEPTH;
  issued:          transfer_t;
  done:            transfer_t;

  -- host
  host:             array [buffer_t] of host_buffer_t;
  command_valid:    boolean;
  command_buffer:   buffer_t;
  commands_left:    0..COMMANDS;
  control_pending:  0..EXTRAS;
  stale_expected:   0..EXTRAS;

  -- links
  to_target:       array [command_index_t] of command_t;
  to_target_count: 0..COMMAND_DEPTH;
  to_engine:       array [pdu_index_t] of pdu_t;
  to_engine_count: 0..PDU_DEPTH;

  -- target
  target_exp:      sn_t;
  target_max:      sn_t;
  target_stat:     sn_t;
  target_task:     array [tag_t] of target_task_t;
  extras_left:     0..EXTRAS;
  last_response:   last_response_t;

-- ----------------------------------------------------------------------------
-- Serial number arithmetic
-- ----------------------------------------------------------------------------

function distance(origin: sn_t; target: sn_t): distance_t;
begin
  return (target + SN_MOD - origin) % SN_MOD;
end;

function serial_less(a: sn_t; b: sn_t): boolean;
var d: distance_t;
begin
  d := distance(a, b);
  return d != 0 & d < SN_HALF;
end;

function serial_greater(a: sn_t; b: sn_t): boolean;
begin
  return serial_less(b, a);
end;

function next_sn(a: sn_t): sn_t;
begin
  return (a + 1) % SN_MOD;
end;

-- ----------------------------------------------------------------------------
-- Queues
-- ----------------------------------------------------------------------------

procedure push_pdu(pdu: pdu_t);
begin
  assert to_engine_count < PDU_DEPTH "PDU link overflow";
  to_engine[to_engine_count] := pdu;
  to_engine_count := to_engine_count + 1;
end;

procedure pop_pdu();
begin
  for i: pdu_index_t do
    if i + 1 < to_engine_count then
      to_engine[i] := to_engine[i + 1];
    end;
  end;
  to_engine_count := to_engine_count - 1;
  undefine to_engine[to_engine_count];
end;

procedure pop_command();
begin
  for i: command_index_t do
    if i + 1 < to_target_count then
      to_target[i] := to_target[i + 1];
    end;
  end;
  to_target_count := to_target_count - 1;
  undefine to_target[to_target_count];
end;

procedure pop_staging();
begin
  for i: staging_index_t do
    if i + 1 < staging_count then
      staging[i] := staging[i + 1];
    end;
  end;
  staging_count := staging_count - 1;
  undefine staging[staging_count];
end;

procedure pop_payload();
begin
  for i: payload_index_t do
    if i + 1 < payload_count then
      payload[i] := payload[i + 1];
    end;
  end;
  payload_count := payload_count - 1;
  undefine payload[payload_count];
end;

-- Completion entries record the last transfer issued before them. The flag is
-- set by the matching transfer_done number, never by comparing wrapped counts.
procedure push_completion(kind: kind_t; code: code_t; tag: tag_t; buffer: buffer_t;
                          gap: boolean; sense: boolean);
var entry: completion_t;
begin
  assert staging_count < STAGING_DEPTH "completion staging overflow";
  entry.kind := kind;
  entry.code := code;
  entry.tag := tag;
  entry.buffer := buffer;
  entry.gap := gap;
  entry.sense := sense;
  entry.wait_number := issued;
  entry.passed := issued = done;
  staging[staging_count] := entry;
  staging_count := staging_count + 1;
end;

procedure push_transfer(kind: payload_kind_t; buffer: buffer_t; offset: unit_t);
begin
  assert payload_count < PAYLOAD_DEPTH "payload staging overflow";
  payload[payload_count].kind := kind;
  payload[payload_count].buffer := buffer;
  payload[payload_count].offset := offset;
  payload_count := payload_count + 1;
  issued := (issued + 1) % TRANSFER_MOD;
end;

-- ----------------------------------------------------------------------------
-- Engine task table
-- ----------------------------------------------------------------------------

function lookup(tag: tag_t): task_t;
begin
  if forward.valid & forward.tag = tag then
    return forward.task;
  end;
  return task[tag];
end;

procedure write_back(tag: tag_t; value: task_t);
begin
  task[tag] := value;
  forward.valid := true;
  forward.tag := tag;
  forward.task := value;
end;

-- Frees and new-task writes replace the forwarded copy of their index, so a
-- reused tag is never checked against its previous task.
procedure replace_task(tag: tag_t; value: task_t);
begin
  task[tag] := value;
  if forward.valid & forward.tag = tag then
    forward.valid := false;
    undefine forward.tag;
    undefine forward.task;
  end;
end;

procedure free_task(tag: tag_t);
var value: task_t;
begin
  undefine value;
  value.valid := false;
  replace_task(tag, value);
end;

-- ----------------------------------------------------------------------------
-- Engine retire rule
-- ----------------------------------------------------------------------------

procedure update_window(pdu_exp: sn_t; pdu_max: sn_t);
var current_max: sn_t;
    new_exp:     sn_t;
    new_max:     sn_t;
    true_max:    sn_t;
    new_true_max: sn_t;
    span:        distance_t;
begin
  if serial_less(pdu_max, (pdu_exp + SN_MOD - 1) % SN_MOD) then
    return;
  end;

  new_exp := sequence.exp_cmd_sn;
  if serial_greater(pdu_exp, sequence.exp_cmd_sn) & !serial_greater(pdu_exp, sequence.cmd_sn) then
    new_exp := pdu_exp;
  end;

  current_max := (sequence.exp_cmd_sn + sequence.window + SN_MOD - 1) % SN_MOD;
  new_max := current_max;
  if serial_greater(pdu_max, current_max) then
    new_max := pdu_max;
  end;

  span := (new_max + SN_MOD + 1 - new_exp) % SN_MOD;
  assert span < SN_HALF "window below zero after update";
  if span > WINDOW_LIMIT then
    sequence.window := WINDOW_LIMIT;
  else
    sequence.window := span;
  end;

  -- unsaturated shadow of the same rule
  true_max := (sequence.exp_cmd_sn + true_window + SN_MOD - 1) % SN_MOD;
  new_true_max := true_max;
  if serial_greater(pdu_max, true_max) then
    new_true_max := pdu_max;
  end;
  true_window := (new_true_max + SN_MOD + 1 - new_exp) % SN_MOD;

  sequence.exp_cmd_sn := new_exp;
end;

-- A stale duplicate is reported, and the caller drops the PDU
procedure retire_status(stat_sn: sn_t; var gap: boolean; var stale: boolean);
begin
  gap := false;
  stale := false;
  if stat_sn = sequence.stat_sn then
    sequence.stat_sn := next_sn(stat_sn);
  elsif serial_greater(stat_sn, sequence.stat_sn) then
    gap := true;
    sequence.stat_sn := next_sn(stat_sn);
  else
    stale := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Host and command issue
-- ----------------------------------------------------------------------------

ruleset read: boolean; immediate: boolean do
  rule "host queues a command"
    commands_left > 0 & !command_valid &
    exists b: buffer_t do host[b].state = FREE endexists
  ==>
  var chosen: buffer_t;
      found:  boolean;
  begin
    found := false;
    chosen := 0;
    for b: buffer_t do
      if !found & host[b].state = FREE then
        found := true;
        chosen := b;
      end;
    end;
    host[chosen].state := QUEUED;
    host[chosen].read := read;
    host[chosen].immediate := immediate;
    command_valid := true;
    command_buffer := chosen;
    commands_left := commands_left - 1;
  end;
end;

rule "engine issues or refuses the command"
  command_valid & staging_count < STAGING_DEPTH & to_target_count < COMMAND_DEPTH
==>
var b:           buffer_t;
    outstanding: distance_t;
    window_open: boolean;
    true_open:   boolean;
    tag_free:    boolean;
    tag:         tag_t;
    value:       task_t;
    entry:       command_t;
begin
  b := command_buffer;
  outstanding := distance(sequence.exp_cmd_sn, sequence.cmd_sn);
  window_open := host[b].immediate | outstanding < sequence.window;
  true_open := host[b].immediate | outstanding < true_window;

  tag_free := false;
  tag := 0;
  for t: tag_t do
    if !tag_free & !task[t].valid then
      tag_free := true;
      tag := t;
    end;
  end;

  if tag_free then
    assert window_open = true_open "window saturation changed an issue decision";
  end;

  command_valid := false;
  undefine command_buffer;

  if !window_open then
    push_completion(KIND_REFUSED, WINDOW, 0, b, false, false);
  elsif !tag_free then
    push_completion(KIND_REFUSED, NO_TAG, 0, b, false, false);
  else
    value.valid := true;
    value.read := host[b].read;
    value.buffer := b;
    value.next_datasn := 0;
    value.offset := 0;
    if host[b].read then
      value.expected := DATA_PER_READ;
    else
      value.expected := 1;
    end;
    replace_task(tag, value);

    entry.tag := tag;
    entry.buffer := b;
    entry.cmd_sn := sequence.cmd_sn;
    entry.immediate := host[b].immediate;
    entry.read := host[b].read;
    entry.exp_stat_sn := sequence.stat_sn;
    to_target[to_target_count] := entry;
    to_target_count := to_target_count + 1;

    if !host[b].immediate then
      sequence.cmd_sn := next_sn(sequence.cmd_sn);
    end;

    host[b].state := ISSUED;
    host[b].tag := tag;
    host[b].units := 0;
    host[b].sense := false;
    host[b].r2t_seen := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Target
-- ----------------------------------------------------------------------------

function target_pdu(opcode: opcode_t): pdu_t;
var pdu: pdu_t;
begin
  undefine pdu;
  pdu.opcode := opcode;
  pdu.unsolicited := false;
  pdu.status := false;
  pdu.data := false;
  pdu.exp_cmd_sn := target_exp;
  pdu.max_cmd_sn := target_max;
  return pdu;
end;

rule "target receives a command"
  to_target_count > 0
==>
var entry: command_t;
begin
  entry := to_target[0];
  pop_command();

  assert !target_task[entry.tag].live "ITT of a live task reused";
  assert entry.cmd_sn = target_exp "CmdSN out of order";
  assert !serial_greater(entry.exp_stat_sn, target_stat) "ExpStatSN ahead of StatSN";
  if !entry.immediate then
    assert !serial_less(target_max, target_exp) "command outside the window";
    target_exp := next_sn(target_exp);
  end;

  target_task[entry.tag].live := true;
  target_task[entry.tag].read := entry.read;
  target_task[entry.tag].buffer := entry.buffer;
  target_task[entry.tag].sent := 0;
end;

rule "target opens the window"
  distance(target_exp, next_sn(target_max)) < TARGET_WINDOW
==>
begin
  target_max := next_sn(target_max);
end;

ruleset t: tag_t; status: boolean do
  rule "target sends Data-In"
    target_task[t].live & target_task[t].read &
    target_task[t].sent < DATA_PER_READ & to_engine_count < PDU_DEPTH &
    (!status | target_task[t].sent = DATA_PER_READ - 1)
  ==>
  var pdu: pdu_t;
  begin
    pdu := target_pdu(DATA_IN);
    pdu.tag := t;
    pdu.buffer := target_task[t].buffer;
    pdu.data := true;
    pdu.data_sn := target_task[t].sent;
    pdu.offset := target_task[t].sent;
    pdu.status := status;
    if status then
      pdu.stat_sn := target_stat;
      target_stat := next_sn(target_stat);
      last_response.valid := false;
      undefine last_response.tag;
      undefine last_response.buffer;
      undefine last_response.stat_sn;
      target_task[t].live := false;
      undefine target_task[t].read;
      undefine target_task[t].buffer;
      undefine target_task[t].sent;
    else
      target_task[t].sent := target_task[t].sent + 1;
    end;
    push_pdu(pdu);
  end;
end;

ruleset t: tag_t; sense: boolean do
  rule "target sends SCSI Response"
    target_task[t].live & to_engine_count < PDU_DEPTH &
    ((target_task[t].read & target_task[t].sent = DATA_PER_READ) |
     (!target_task[t].read & target_task[t].sent = 1))
  ==>
  var pdu: pdu_t;
  begin
    pdu := target_pdu(SCSI_RESPONSE);
    pdu.tag := t;
    pdu.buffer := target_task[t].buffer;
    pdu.data := sense;
    pdu.stat_sn := target_stat;
    last_response.valid := true;
    last_response.tag := t;
    last_response.buffer := target_task[t].buffer;
    last_response.stat_sn := target_stat;
    target_stat := next_sn(target_stat);
    target_task[t].live := false;
    undefine target_task[t].read;
    undefine target_task[t].buffer;
    undefine target_task[t].sent;
    push_pdu(pdu);
  end;
end;

ruleset t: tag_t do
  rule "target sends R2T"
    target_task[t].live & !target_task[t].read & target_task[t].sent = 0 &
    to_engine_count < PDU_DEPTH
  ==>
  var pdu: pdu_t;
  begin
    pdu := target_pdu(R2T);
    pdu.tag := t;
    pdu.buffer := target_task[t].buffer;
    pdu.data_sn := 0;
    pdu.offset := 0;
    pdu.stat_sn := target_stat;
    target_task[t].sent := 1;
    push_pdu(pdu);
  end;
end;

-- Unsolicited NOP-In carries the next StatSN without consuming it. A closed
-- field pair (MaxCmdSN below ExpCmdSN - 1) must be ignored by the engine.
ruleset data: boolean; bad_window: boolean do
  rule "target sends unsolicited NOP-In"
    extras_left > 0 & to_engine_count < PDU_DEPTH
  ==>
  var pdu: pdu_t;
  begin
    pdu := target_pdu(NOP_IN);
    pdu.unsolicited := true;
    pdu.data := data;
    pdu.stat_sn := target_stat;
    if bad_window then
      pdu.max_cmd_sn := (target_exp + SN_MOD - 2) % SN_MOD;
    end;
    extras_left := extras_left - 1;
    push_pdu(pdu);
  end;
end;

rule "target sends Asynchronous Message"
  extras_left > 0 & to_engine_count < PDU_DEPTH
==>
var pdu: pdu_t;
begin
  pdu := target_pdu(ASYNC_MESSAGE);
  pdu.data := true;
  pdu.stat_sn := target_stat;
  target_stat := next_sn(target_stat);
  last_response.valid := false;
  undefine last_response.tag;
  undefine last_response.buffer;
  undefine last_response.stat_sn;
  extras_left := extras_left - 1;
  push_pdu(pdu);
end;

rule "target repeats its last SCSI Response"
  extras_left > 0 & last_response.valid & to_engine_count < PDU_DEPTH
==>
var pdu: pdu_t;
begin
  pdu := target_pdu(SCSI_RESPONSE);
  pdu.tag := last_response.tag;
  pdu.buffer := last_response.buffer;
  pdu.stat_sn := last_response.stat_sn;
  last_response.valid := false;
  undefine last_response.tag;
  undefine last_response.buffer;
  undefine last_response.stat_sn;
  extras_left := extras_left - 1;
  stale_expected := stale_expected + 1;
  push_pdu(pdu);
end;

-- ----------------------------------------------------------------------------
-- Engine receive
-- ----------------------------------------------------------------------------

rule "engine takes a PDU"
  to_engine_count > 0 & staging_count < STAGING_DEPTH & payload_count < PAYLOAD_DEPTH
==>
var pdu:    pdu_t;
    found:  task_t;
    gap:    boolean;
    stale:  boolean;
    code:   code_t;
begin
  pdu := to_engine[0];
  pop_pdu();
  gap := false;
  stale := false;
  code := NO_CODE;

  -- status numbering first, a stale duplicate is dropped whole
  if (pdu.opcode = DATA_IN & pdu.status) | pdu.opcode = SCSI_RESPONSE |
     pdu.opcode = ASYNC_MESSAGE | (pdu.opcode = NOP_IN & !pdu.unsolicited) then
    retire_status(pdu.stat_sn, gap, stale);
  end;

  if stale then
    push_completion(KIND_ERROR, STATSN_STALE, 0, 0, false, false);
    return;
  end;

  update_window(pdu.exp_cmd_sn, pdu.max_cmd_sn);

  switch pdu.opcode
  case DATA_IN:
    found := lookup(pdu.tag);
    if !found.valid | found.buffer != pdu.buffer | !found.read then
      code := UNKNOWN_TASK;
    elsif pdu.data_sn != found.next_datasn then
      code := DATASN;
    elsif pdu.offset != found.offset then
      code := OFFSET;
    elsif pdu.offset + 1 > found.expected then
      code := OVERRUN;
    end;

    if code != NO_CODE then
      push_completion(KIND_ERROR, code, pdu.tag, pdu.buffer, false, false);
    else
      push_transfer(DATA, pdu.buffer, pdu.offset);
      found.next_datasn := found.next_datasn + 1;
      found.offset := found.offset + 1;
      write_back(pdu.tag, found);
      if pdu.status then
        free_task(pdu.tag);
        push_completion(KIND_RESPONSE, NO_CODE, pdu.tag, pdu.buffer, gap, false);
      end;
    end;

  case SCSI_RESPONSE:
    found := lookup(pdu.tag);
    if !found.valid | found.buffer != pdu.buffer then
      push_completion(KIND_ERROR, UNKNOWN_TASK, pdu.tag, pdu.buffer, false, false);
    else
      if pdu.data then
        push_transfer(SENSE, pdu.buffer, 0);
      end;
      free_task(pdu.tag);
      push_completion(KIND_RESPONSE, NO_CODE, pdu.tag, pdu.buffer, gap, pdu.data);
    end;

  case R2T:
    found := lookup(pdu.tag);
    if !found.valid | found.buffer != pdu.buffer | found.read then
      push_completion(KIND_ERROR, UNKNOWN_TASK, pdu.tag, pdu.buffer, false, false);
    elsif pdu.data_sn != found.next_datasn then
      push_completion(KIND_ERROR, DATASN, pdu.tag, pdu.buffer, false, false);
    else
      found.next_datasn := found.next_datasn + 1;
      write_back(pdu.tag, found);
      push_completion(KIND_R2T, NO_CODE, pdu.tag, pdu.buffer, false, false);
    end;

  case NOP_IN:
    if pdu.data then
      push_transfer(CONTROL_PAYLOAD, 0, 0);
      push_completion(KIND_CONTROL, NO_CODE, 0, 0, gap, false);
    else
      push_completion(KIND_NOP, NO_CODE, 0, 0, gap, false);
    end;

  case ASYNC_MESSAGE:
    push_transfer(CONTROL_PAYLOAD, 0, 0);
    push_completion(KIND_CONTROL, NO_CODE, 0, 0, gap, false);
  end;
end;

-- ----------------------------------------------------------------------------
-- DMA and completion ports
-- ----------------------------------------------------------------------------

rule "DMA engine accepts a transfer"
  payload_count > 0
==>
var entry: transfer_entry_t;
begin
  entry := payload[0];
  pop_payload();

  switch entry.kind
  case DATA:
    assert host[entry.buffer].state = ISSUED & host[entry.buffer].read "data for no read";
    assert entry.offset = host[entry.buffer].units "data out of offset order";
    assert host[entry.buffer].units < DATA_PER_READ "data beyond the expected length";
    host[entry.buffer].units := host[entry.buffer].units + 1;
  case SENSE:
    assert host[entry.buffer].state = ISSUED "sense for no command";
    host[entry.buffer].sense := true;
  case CONTROL_PAYLOAD:
    assert control_pending < EXTRAS "control payload not expected";
    control_pending := control_pending + 1;
  end;

  done := (done + 1) % TRANSFER_MOD;
  for i: staging_index_t do
    if i < staging_count then
      if !staging[i].passed & staging[i].wait_number = done then
        staging[i].passed := true;
      end;
    end;
  end;
end;

rule "host accepts a completion"
  staging_count > 0 & staging[0].passed
==>
var entry: completion_t;
    b:     buffer_t;
begin
  entry := staging[0];
  pop_staging();
  b := entry.buffer;

  switch entry.kind
  case KIND_RESPONSE:
    assert host[b].state = ISSUED & host[b].tag = entry.tag "response for no command";
    assert !entry.gap "StatSN gap from an in-order target";
    if host[b].read then
      assert host[b].units = DATA_PER_READ "response before its data";
    else
      assert host[b].r2t_seen "write response before its R2T";
    end;
    assert host[b].sense = entry.sense "response before its sense data";
    undefine host[b];
    host[b].state := FREE;
  case KIND_R2T:
    assert host[b].state = ISSUED & host[b].tag = entry.tag & !host[b].read "R2T for no write";
    assert !host[b].r2t_seen "second R2T";
    host[b].r2t_seen := true;
  case KIND_NOP:
    assert !entry.gap "StatSN gap from an in-order target";
  case KIND_CONTROL:
    assert !entry.gap "StatSN gap from an in-order target";
    assert control_pending > 0 "control completion before its payload";
    control_pending := control_pending - 1;
  case KIND_ERROR:
    assert entry.code = STATSN_STALE & stale_expected > 0 "error completion for a correct target";
    stale_expected := stale_expected - 1;
  case KIND_REFUSED:
    assert host[b].state = QUEUED "refusal for no command";
    undefine host[b];
    host[b].state := FREE;
  end;
end;

-- ----------------------------------------------------------------------------
-- End of a run
-- ----------------------------------------------------------------------------

-- Every activity is bounded, so a run that stops anywhere but here is a
-- deadlock and the checker reports it.
rule "all commands finished"
  commands_left = 0 & !command_valid & to_target_count = 0 & to_engine_count = 0 &
  staging_count = 0 & payload_count = 0 &
  forall b: buffer_t do host[b].state = FREE endforall
==>
begin
end;

invariant "each live task owned by one command"
  forall t: tag_t do
    task[t].valid ->
      host[task[t].buffer].state = ISSUED & host[task[t].buffer].tag = t
  endforall;

invariant "target and engine agree on each live task"
  forall t: tag_t do
    target_task[t].live ->
      task[t].valid & task[t].buffer = target_task[t].buffer
  endforall;

invariant "engine never ahead of the target"
  !serial_greater(sequence.exp_cmd_sn, target_exp) &
  !serial_greater(sequence.stat_sn, target_stat);

startstate "idle connection near the wrap"
begin
  undefine sequence;
  sequence.cmd_sn := START_CMD_SN;
  sequence.exp_cmd_sn := START_CMD_SN;
  sequence.window := 1;
  sequence.stat_sn := START_STAT_SN;
  true_window := 1;

  for t: tag_t do
    undefine task[t];
    task[t].valid := false;
    undefine target_task[t];
    target_task[t].live := false;
  end;
  undefine forward;
  forward.valid := false;

  undefine staging;
  staging_count := 0;
  undefine payload;
  payload_count := 0;
  issued := 0;
  done := 0;

  for b: buffer_t do
    undefine host[b];
    host[b].state := FREE;
  end;
  command_valid := false;
  undefine command_buffer;
  commands_left := COMMANDS;
  control_pending := 0;
  stale_expected := 0;

  undefine to_target;
  to_target_count := 0;
  undefine to_engine;
  to_engine_count := 0;

  target_exp := START_CMD_SN;
  target_max := START_CMD_SN;
  target_stat := START_STAT_SN;
  extras_left := EXTRAS;
  undefine last_response;
  last_response.valid := false;
end;
