-- Channel command path, cycle model at ck_half

const
  ADDR_COUNT : 2;
  TAG_COUNT : 3;
  QUEUE_DEPTH : 3;
  RETRY_DEPTH : 3;
  RECORD_DEPTH : 3;
  BUFFER_DEPTH : 4;
  OWNER_DEPTH : TAG_COUNT + QUEUE_DEPTH + 1;

  -- Set to 0 to skip the completion proof on the deeper tables
  PROVE_COMPLETION : 1;

  -- ck_half edges from a PHY read command to the first host word on mc_rd
  READ_LATENCY : 4;

  -- ck_half edges from the last forward read request to the rows in the forward buffer
  FORWARD_LATENCY : 2;

  -- Fault variants, selected by the make fragment
  FAULT_NONE : 0;
  FAULT_MATCH_AFTER_ISSUE : 1;
  FAULT_FORWARD_ON_ARRIVAL : 2;
  FAULT_RETRY_IN_QUEUE : 3;
  FAULT_NO_DATA_WAIT : 4;
  FAULT_FREE_AT_ISSUE : 5;
  FAULT_RETRY_PASSES_CONFIG : 6;
  FAULT_CONFIG_NO_DRAIN : 7;
  FAULT_RETRY_FIFO : 8;
  FAULT_FREE_BEFORE_COPY : 9;
  FAULT_NO_GAP : 10;
  FAULT_COPY_FIRST : 11;
  FAULT_READY_ONE_FREE : 12;
  FAULT : FAULT_NONE;

type
  Addr : scalarset(ADDR_COUNT);
  Value : 0..2;
  Map : 0..1;
  Entry : 0..TAG_COUNT - 1;
  McTag : 0..RECORD_DEPTH;
  Op : enum { NONE, READ, WRITE, RETRY, CONFIG };
  Row : 0..3;
  ForwardState : enum { IDLE, READING, RETURNING, FULL, SENDING };

  Command : record
    valid : boolean;
    op : Op;
    addr : Addr;
    mc_tag : McTag;
    entry : Entry;
  end;

  Outstanding : record
    busy : boolean;
    value : Value;
    map : Map;
  end;

  Owed : record
    config : boolean;
    value : Value;
    words : 0..2;
  end;

  WordIn : record
    valid : boolean;
    config : boolean;
    value : Value;
  end;

  Tag : record
    valid : boolean;
    addr : Addr;
    newest : boolean;
    issued : boolean;
    arrived : 0..2;
    copied : 0..4;
    forwards : 0..RETRY_DEPTH;
  end;

  Owner : record
    config : boolean;
    entry : Entry;
  end;

  HostWord : record
    config : boolean;
    entry : Entry;
    word : 0..1;
    value : Value;
    copied : boolean;
    consumed : boolean;
  end;

  Retry : record
    addr : Addr;
    mc_tag : McTag;
    hit : boolean;
    entry : Entry;
    config_ahead : 0..QUEUE_DEPTH;
  end;

  ReadRecord : record
    mc_tag : McTag;
    value : Value;
    age : 0..READ_LATENCY + 1;
  end;

var
  -- Memory controller and its reference state
  command_in : Command;
  outstanding : array [McTag] of Outstanding;
  mc_owed : array [0..OWNER_DEPTH - 1] of Owed;
  mc_owed_count : 0..OWNER_DEPTH;
  latest : array [Addr] of Value;
  accepted_map : Map;

  -- Port registers
  cmd_ready : boolean;
  wr_ready : boolean;
  pin : Command;
  write_pin : WordIn;

  -- Command path
  queue : array [0..QUEUE_DEPTH - 1] of Command;
  queue_count : 0..QUEUE_DEPTH;
  tags : array [Entry] of Tag;
  age : array [0..TAG_COUNT - 1] of Entry;
  tag_count : 0..TAG_COUNT;
  owners : array [0..OWNER_DEPTH - 1] of Owner;
  owner_count : 0..OWNER_DEPTH;
  owner_word : 0..1;
  buffer : array [0..BUFFER_DEPTH - 1] of HostWord;
  buffer_count : 0..BUFFER_DEPTH;
  retries : array [0..RETRY_DEPTH - 1] of Retry;
  retry_count : 0..RETRY_DEPTH;
  reads_open : 0..RECORD_DEPTH;
  records : array [0..RECORD_DEPTH - 1] of ReadRecord;
  record_count : 0..RECORD_DEPTH;
  pace : boolean;
  lane_map : Map;
  config_busy : boolean;
  config_value : Map;
  config_wait : 1..2;

  -- Forward buffer
  forward_state : ForwardState;
  forward_entry : Entry;
  forward_mc_tag : McTag;
  forward_rows : array [Row] of Value;
  forward_requested : 0..4;
  forward_countdown : 0..FORWARD_LATENCY;
  forward_since : 0..READ_LATENCY;

  -- Pending-write SRAM and DRAM
  sram : array [Entry] of array [Row] of Value;
  memory : array [Addr] of Value;


-- Memory controller

function free_mc_tag() : McTag;
begin
  for t : McTag do
    if !outstanding[t].busy then
      return t;
    end;
  end;
  error "memory controller out of read tags";
end;

procedure deliver(t : McTag; value : Value);
begin
  assert outstanding[t].busy "read data for a tag with no read outstanding";
  assert outstanding[t].value = value "read returned data other than the last accepted write";
end;

procedure close_read(t : McTag);
begin
  undefine outstanding[t];
  outstanding[t].busy := false;
  reads_open := reads_open - 1;
end;

function next_value(a : Addr) : Value;
begin
  -- Alternate the written value so that successive writes to a stripe differ
  if latest[a] = 1 then
    return 2;
  end;
  return 1;
end;


-- Command path helpers

function queue_configs() : 0..QUEUE_DEPTH;
var count : 0..QUEUE_DEPTH;
begin
  count := 0;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].op = CONFIG then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure queue_pop();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

function free_entry() : 0..TAG_COUNT;
begin
  for e : Entry do
    if !tags[e].valid then
      return e;
    end;
  end;
  return TAG_COUNT;
end;

procedure free_tag(e : Entry);
var position : 0..TAG_COUNT;
begin
  undefine tags[e];
  tags[e].valid := false;
  for r : Row do
    sram[e][r] := 0;
  end;
  position := 0;
  for i := 0 to TAG_COUNT - 1 do
    if i < tag_count then
      if age[i] != e then
        age[position] := age[i];
        position := position + 1;
      end;
    end;
  end;
  tag_count := position;
  for i := 0 to TAG_COUNT - 1 do
    if i >= tag_count then
      undefine age[i];
    end;
  end;
end;

-- Compare a retry address with every tag, oldest first, keep the newest match
function tag_match(a : Addr) : 0..TAG_COUNT;
var found : 0..TAG_COUNT;
begin
  found := TAG_COUNT;
  for i := 0 to TAG_COUNT - 1 do
    if i < tag_count then
      if tags[age[i]].addr = a then
        if FAULT = FAULT_MATCH_AFTER_ISSUE then
          found := age[i];
        elsif tags[age[i]].newest & !tags[age[i]].issued then
          found := age[i];
        end;
      end;
    end;
  end;
  return found;
end;

function forward_data_ready(e : Entry) : boolean;
begin
  -- A fault variant may have freed the tag already
  if !tags[e].valid then
    return true;
  elsif FAULT = FAULT_NO_DATA_WAIT then
    return true;
  elsif FAULT = FAULT_FORWARD_ON_ARRIVAL then
    return tags[e].arrived = 2;
  else
    return tags[e].copied = 4;
  end;
end;

function retry_can_go(i : 0..RETRY_DEPTH - 1) : boolean;
begin
  if i >= retry_count then
    return false;
  end;
  if retries[i].config_ahead > 0 & FAULT != FAULT_RETRY_PASSES_CONFIG then
    return false;
  end;
  if retries[i].hit then
    return forward_state = IDLE & forward_data_ready(retries[i].entry);
  end;
  return true;
end;

-- Serve the oldest retry that can go
function retry_pick() : 0..RETRY_DEPTH;
begin
  for i := 0 to RETRY_DEPTH - 1 do
    if retry_can_go(i) then
      return i;
    end;
    if FAULT = FAULT_RETRY_FIFO then
      return RETRY_DEPTH;
    end;
  end;
  return RETRY_DEPTH;
end;

procedure retry_remove(i : 0..RETRY_DEPTH - 1);
begin
  for j := 0 to RETRY_DEPTH - 2 do
    if j >= i then
      retries[j] := retries[j + 1];
    end;
  end;
  undefine retries[RETRY_DEPTH - 1];
  retry_count := retry_count - 1;
end;

function retry_blocks_queue() : boolean;
begin
  -- The fault variant holds only the oldest retry outside the command queue,
  -- so a later one that waits for write data blocks the queue
  if FAULT = FAULT_RETRY_IN_QUEUE then
    for i := 1 to RETRY_DEPTH - 1 do
      if i < retry_count then
        if retries[i].hit & !forward_data_ready(retries[i].entry) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function reads_in_flight() : boolean;
begin
  if record_count > 0 | forward_state != IDLE then
    return true;
  end;
  for i := 0 to RETRY_DEPTH - 1 do
    if i < retry_count then
      if retries[i].config_ahead = 0 then
        return true;
      end;
    end;
  end;
  return false;
end;

function buffer_find(config : boolean; e : Entry; word : 0..1) : 0..BUFFER_DEPTH;
begin
  for i := 0 to BUFFER_DEPTH - 1 do
    if i < buffer_count then
      if buffer[i].config = config & !buffer[i].consumed then
        if config then
          return i;
        elsif buffer[i].entry = e & buffer[i].word = word then
          return i;
        end;
      end;
    end;
  end;
  return BUFFER_DEPTH;
end;

-- Drop host words that are both copied and consumed
procedure buffer_compact();
var position : 0..BUFFER_DEPTH;
begin
  position := 0;
  for i := 0 to BUFFER_DEPTH - 1 do
    if i < buffer_count then
      if !(buffer[i].copied & buffer[i].consumed) then
        buffer[position] := buffer[i];
        position := position + 1;
      end;
    end;
  end;
  buffer_count := position;
  for i := 0 to BUFFER_DEPTH - 1 do
    if i >= buffer_count then
      undefine buffer[i];
    end;
  end;
end;

function free_beyond_pin(depth : 0..8; used : 0..8; pin_takes : boolean) : boolean;
var needed : 1..2;
begin
  needed := (FAULT = FAULT_READY_ONE_FREE) ? 1 : 2;
  return used + (pin_takes ? 1 : 0) + needed <= depth;
end;

-- A DRAM stripe drives mc_rd at record ages READ_LATENCY and READ_LATENCY + 1
function read_port_free_next() : boolean;
begin
  for i := 0 to RECORD_DEPTH - 1 do
    if i < record_count then
      if records[i].age + 1 >= READ_LATENCY then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Copy the oldest uncopied host word, two rows, if both request slots are free
procedure copy_one(var slots : 0..2);
var e : Entry;
begin
  if slots < 2 then
    return;
  end;
  for j := 0 to BUFFER_DEPTH - 1 do
    if j < buffer_count & slots = 2 then
      if !buffer[j].copied then
        e := buffer[j].entry;
        sram[e][buffer[j].word * 2] := buffer[j].value;
        sram[e][buffer[j].word * 2 + 1] := buffer[j].value;
        buffer[j].copied := true;
        slots := 0;

        -- A fault variant may have freed or reused the tag already
        if tags[e].valid & tags[e].copied < 4 then
          tags[e].copied := tags[e].copied + 2;
        end;
      end;
    end;
  end;
end;

function quiet() : boolean;
begin
  return !pin.valid & !write_pin.valid & mc_owed_count = 0 & reads_open = 0
    & queue_count = 0 & tag_count = 0 & retry_count = 0 & buffer_count = 0
    & forward_state = IDLE & !config_busy;
end;


-- One ck_half edge

procedure clock(send_data : boolean);
var next_cmd_ready : boolean;
var next_wr_ready : boolean;
var pick : 0..RETRY_DEPTH;
var queue_go : boolean;
var slot : boolean;
var read_port_busy : boolean;
var match : 0..TAG_COUNT;
var alloc : 0..TAG_COUNT;
var e : Entry;
var i : 0..BUFFER_DEPTH;
var slots : 0..2;
begin
  -- Decide from the registers as they stand before the edge
  next_cmd_ready :=
    free_beyond_pin(QUEUE_DEPTH, queue_count, pin.valid & pin.op != RETRY)
    & free_beyond_pin(TAG_COUNT, tag_count, pin.valid & pin.op = WRITE)
    & free_beyond_pin(RETRY_DEPTH, retry_count, pin.valid & pin.op = RETRY)
    & free_beyond_pin(RECORD_DEPTH, reads_open, pin.valid & (pin.op = READ | pin.op = RETRY));
  next_wr_ready := free_beyond_pin(BUFFER_DEPTH, buffer_count, write_pin.valid);
  match := TAG_COUNT;
  alloc := TAG_COUNT;
  if pin.valid & pin.op = RETRY then
    match := tag_match(pin.addr);
  end;
  if pin.valid & pin.op = WRITE then
    alloc := free_entry();
  end;
  pick := RETRY_DEPTH;
  if !pace then
    pick := retry_pick();
  end;
  queue_go := queue_count > 0 & !config_busy & !retry_blocks_queue();
  if retry_pick() < RETRY_DEPTH then
    queue_go := queue_go & FAULT = FAULT_NO_GAP & pick < RETRY_DEPTH;
    if queue_go then
      queue_go := retries[pick].hit;
    end;
  end;
  if queue_go then
    switch queue[0].op
    case READ:
      queue_go := !pace;
    case WRITE:
      queue_go := !pace & tags[queue[0].entry].arrived = 2;
    case CONFIG:
      queue_go := buffer_find(true, 0, 0) < BUFFER_DEPTH
        & (!reads_in_flight() | FAULT = FAULT_CONFIG_NO_DRAIN);
    end;
  end;

  -- Drive mc_rd from the DRAM read stream
  read_port_busy := false;
  for j := 0 to RECORD_DEPTH - 1 do
    if j < record_count then
      records[j].age := records[j].age + 1;
    end;
  end;
  if record_count > 0 then
    if records[0].age >= READ_LATENCY then
      read_port_busy := true;
      assert lane_map = outstanding[records[0].mc_tag].map
        "read decoded with a lane map other than the one in force at its acceptance";
      deliver(records[0].mc_tag, records[0].value);
      if records[0].age = READ_LATENCY + 1 then
        close_read(records[0].mc_tag);
        for j := 0 to RECORD_DEPTH - 2 do
          records[j] := records[j + 1];
        end;
        undefine records[RECORD_DEPTH - 1];
        record_count := record_count - 1;
      end;
    end;
  end;

  -- Drive mc_rd from the forward buffer, second host word
  if forward_state = SENDING then
    assert !read_port_busy "forwarded stripe collides with DRAM read data on mc_rd";
    deliver(forward_mc_tag, forward_rows[2]);
    deliver(forward_mc_tag, forward_rows[3]);
    close_read(forward_mc_tag);
    forward_state := IDLE;
    undefine forward_entry;
    undefine forward_mc_tag;
    undefine forward_rows;
    undefine forward_since;
  end;

  -- Drive mc_rd from the forward buffer, first host word, once two cycles are free
  if forward_state != IDLE & forward_state != SENDING then
    forward_since := forward_since + 1;
  end;
  if forward_state = FULL & !read_port_busy & read_port_free_next() then
    deliver(forward_mc_tag, forward_rows[0]);
    deliver(forward_mc_tag, forward_rows[1]);
    forward_state := SENDING;
  elsif forward_state != IDLE & forward_state != SENDING then
    assert forward_since < READ_LATENCY "forwarded stripe missed the mc_rd gap of its issue slot";
  end;

  -- Return forward read rows
  if forward_state = RETURNING then
    forward_countdown := forward_countdown - 1;
    if forward_countdown = 0 then
      forward_state := FULL;
      undefine forward_countdown;
    end;
  end;

  -- Apply a CONFIG in the top two edges after it is sent
  if config_busy then
    if config_wait = 1 then
      lane_map := config_value;
      undefine config_value;
      undefine config_wait;
      config_busy := false;
      for j := 0 to RETRY_DEPTH - 1 do
        if j < retry_count then
          if retries[j].config_ahead > 0 then
            retries[j].config_ahead := retries[j].config_ahead - 1;
          end;
        end;
      end;
    else
      config_wait := config_wait - 1;
    end;
  end;

  -- Issue one stripe per two cycles, retries first
  slot := false;
  if pick < RETRY_DEPTH then
    assert lane_map = outstanding[retries[pick].mc_tag].map "RETRY passed a CONFIG";
    if retries[pick].hit then
      forward_state := READING;
      forward_entry := retries[pick].entry;
      forward_mc_tag := retries[pick].mc_tag;
      forward_requested := 0;
      forward_since := 0;
      slot := FAULT != FAULT_NO_GAP;
    else
      records[record_count].mc_tag := retries[pick].mc_tag;
      records[record_count].value := memory[retries[pick].addr];
      records[record_count].age := 0;
      record_count := record_count + 1;
      slot := true;
    end;
    retry_remove(pick);
  end;
  if queue_go then
    switch queue[0].op
    case READ:
      records[record_count].mc_tag := queue[0].mc_tag;
      records[record_count].value := memory[queue[0].addr];
      records[record_count].age := 0;
      record_count := record_count + 1;
      slot := true;
    case WRITE:
      e := queue[0].entry;
      i := buffer_find(false, e, 0);
      assert i < BUFFER_DEPTH "WRITE issued without its first host word";
      buffer[i].consumed := true;
      memory[queue[0].addr] := buffer[i].value;
      i := buffer_find(false, e, 1);
      assert i < BUFFER_DEPTH "WRITE issued without its second host word";
      assert buffer[i].value = memory[queue[0].addr] "host words of a stripe differ";
      buffer[i].consumed := true;
      tags[e].issued := true;
      slot := true;
    case CONFIG:
      i := buffer_find(true, 0, 0);
      buffer[i].consumed := true;
      config_busy := true;
      config_value := buffer[i].value;
      config_wait := 2;
    end;
    queue_pop();
  end;

  -- Serve the pending-write SRAM, two rows per ck_half cycle in request order
  slots := 2;
  if FAULT = FAULT_COPY_FIRST then
    copy_one(slots);
  end;
  if forward_state = READING & slots = 2 then
    forward_rows[forward_requested] := sram[forward_entry][forward_requested];
    forward_rows[forward_requested + 1] := sram[forward_entry][forward_requested + 1];
    forward_requested := forward_requested + 2;
    slots := 0;
    if forward_requested = 4 then
      forward_state := RETURNING;
      forward_countdown := FORWARD_LATENCY;
      undefine forward_requested;

      -- Let the tag go once its last row is requested, because the SRAM
      -- serves requests in order
      e := forward_entry;
      if tags[e].valid then
        if tags[e].forwards > 0 then
          tags[e].forwards := tags[e].forwards - 1;
        end;
      end;
    end;
  end;
  copy_one(slots);
  buffer_compact();

  -- Move the pin register into the command path
  if pin.valid then
    switch pin.op
    case READ:
      assert queue_count < QUEUE_DEPTH "command queue overflow";
      assert reads_open < RECORD_DEPTH "read record overflow";
      queue[queue_count] := pin;
      queue_count := queue_count + 1;
      reads_open := reads_open + 1;
    case WRITE:
      assert queue_count < QUEUE_DEPTH "command queue overflow";
      assert alloc < TAG_COUNT "tag table overflow";
      for j := 0 to TAG_COUNT - 1 do
        if j < tag_count then
          if tags[age[j]].addr = pin.addr then
            tags[age[j]].newest := false;
          end;
        end;
      end;
      tags[alloc].valid := true;
      tags[alloc].addr := pin.addr;
      tags[alloc].newest := true;
      tags[alloc].issued := false;
      tags[alloc].arrived := 0;
      tags[alloc].copied := 0;
      tags[alloc].forwards := 0;
      age[tag_count] := alloc;
      tag_count := tag_count + 1;
      pin.entry := alloc;
      queue[queue_count] := pin;
      queue_count := queue_count + 1;
      owners[owner_count].config := false;
      owners[owner_count].entry := alloc;
      owner_count := owner_count + 1;
    case CONFIG:
      assert queue_count < QUEUE_DEPTH "command queue overflow";
      queue[queue_count] := pin;
      queue_count := queue_count + 1;
      owners[owner_count].config := true;
      owner_count := owner_count + 1;
    case RETRY:
      assert retry_count < RETRY_DEPTH "retry queue overflow";
      assert reads_open < RECORD_DEPTH "read record overflow";
      retries[retry_count].addr := pin.addr;
      retries[retry_count].mc_tag := pin.mc_tag;
      retries[retry_count].config_ahead := queue_configs() + (config_busy ? 1 : 0);
      if match < TAG_COUNT then
        retries[retry_count].hit := true;
        retries[retry_count].entry := match;
        tags[match].forwards := tags[match].forwards + 1;
      else
        retries[retry_count].hit := false;
      end;
      retry_count := retry_count + 1;
      reads_open := reads_open + 1;
    end;
  end;

  -- Move the write pin register into the host word buffer
  if write_pin.valid then
    assert owner_count > 0 "write data with no WRITE or CONFIG accepted";
    assert buffer_count < BUFFER_DEPTH "host word buffer overflow";
    assert owners[0].config = write_pin.config "write data out of command order";
    buffer[buffer_count].config := owners[0].config;
    buffer[buffer_count].value := write_pin.value;
    buffer[buffer_count].consumed := false;
    if owners[0].config then
      buffer[buffer_count].word := 0;
      buffer[buffer_count].copied := true;
    else
      e := owners[0].entry;
      buffer[buffer_count].entry := e;
      buffer[buffer_count].word := owner_word;
      buffer[buffer_count].copied := false;
      tags[e].arrived := tags[e].arrived + 1;
    end;
    buffer_count := buffer_count + 1;
    if owners[0].config | owner_word = 1 then
      for j := 0 to OWNER_DEPTH - 2 do
        owners[j] := owners[j + 1];
      end;
      undefine owners[OWNER_DEPTH - 1];
      owner_count := owner_count - 1;
      owner_word := 0;
    else
      owner_word := 1;
    end;
    undefine write_pin;
    write_pin.valid := false;
  end;

  -- Free tags that are issued, copied and not forwarded
  for f : Entry do
    if tags[f].valid then
      if FAULT = FAULT_FREE_BEFORE_COPY then
        if tags[f].issued & tags[f].forwards = 0 then
          free_tag(f);
        end;
      elsif FAULT = FAULT_FREE_AT_ISSUE then
        if tags[f].issued & tags[f].copied = 4 then
          free_tag(f);
        end;
      elsif tags[f].issued & tags[f].copied = 4 & tags[f].forwards = 0 then
        free_tag(f);
      end;
    end;
  end;

  -- Take this cycle's command and write data from the memory controller
  if command_in.op != NONE then
    assert cmd_ready "command sent without mc_cmd_ready";
    pin := command_in;
    pin.valid := true;
  else
    undefine pin;
    pin.valid := false;
  end;
  undefine command_in;
  if send_data then
    assert wr_ready & mc_owed_count > 0 "write data sent without mc_wr_ready";
    write_pin.valid := true;
    write_pin.config := mc_owed[0].config;
    write_pin.value := mc_owed[0].value;
    if mc_owed[0].words = 1 then
      for j := 0 to OWNER_DEPTH - 2 do
        mc_owed[j] := mc_owed[j + 1];
      end;
      undefine mc_owed[OWNER_DEPTH - 1];
      mc_owed_count := mc_owed_count - 1;
    else
      mc_owed[0].words := mc_owed[0].words - 1;
    end;
  end;

  cmd_ready := next_cmd_ready;
  wr_ready := next_wr_ready;
  pace := slot;
end;


startstate "reset"
begin
  undefine command_in;
  for t : McTag do
    undefine outstanding[t];
    outstanding[t].busy := false;
  end;
  undefine mc_owed;
  mc_owed_count := 0;
  for a : Addr do
    latest[a] := 0;
    memory[a] := 0;
  end;
  accepted_map := 0;

  cmd_ready := false;
  wr_ready := false;
  undefine pin;
  pin.valid := false;
  undefine write_pin;
  write_pin.valid := false;

  undefine queue;
  queue_count := 0;
  for e : Entry do
    undefine tags[e];
    tags[e].valid := false;
    for r : Row do
      sram[e][r] := 0;
    end;
  end;
  undefine age;
  tag_count := 0;
  undefine owners;
  owner_count := 0;
  owner_word := 0;
  undefine buffer;
  buffer_count := 0;
  undefine retries;
  retry_count := 0;
  reads_open := 0;
  undefine records;
  record_count := 0;
  pace := false;
  lane_map := 0;
  config_busy := false;
  undefine config_value;
  undefine config_wait;

  forward_state := IDLE;
  undefine forward_entry;
  undefine forward_mc_tag;
  undefine forward_rows;
  undefine forward_requested;
  undefine forward_countdown;
  undefine forward_since;
end;


-- Memory controller choices for one edge

ruleset send_data : boolean do
  rule "no command"
    !send_data | (wr_ready & mc_owed_count > 0)
  ==>
  begin
    command_in.op := NONE;
    clock(send_data);
  end;

  ruleset a : Addr do
    rule "READ"
      cmd_ready & (!send_data | (wr_ready & mc_owed_count > 0))
    ==>
    var t : McTag;
    begin
      t := free_mc_tag();
      command_in.op := READ;
      command_in.addr := a;
      command_in.mc_tag := t;
      outstanding[t].busy := true;
      outstanding[t].value := latest[a];
      outstanding[t].map := accepted_map;
      clock(send_data);
    end;

    rule "RETRY"
      cmd_ready & (!send_data | (wr_ready & mc_owed_count > 0))
    ==>
    var t : McTag;
    begin
      t := free_mc_tag();
      command_in.op := RETRY;
      command_in.addr := a;
      command_in.mc_tag := t;
      outstanding[t].busy := true;
      outstanding[t].value := latest[a];
      outstanding[t].map := accepted_map;
      clock(send_data);
    end;

    rule "WRITE"
      cmd_ready & (!send_data | wr_ready)
    ==>
    begin
      command_in.op := WRITE;
      command_in.addr := a;
      latest[a] := next_value(a);
      mc_owed[mc_owed_count].config := false;
      mc_owed[mc_owed_count].value := latest[a];
      mc_owed[mc_owed_count].words := 2;
      mc_owed_count := mc_owed_count + 1;
      clock(send_data);
    end;
  end;

  rule "CONFIG"
    cmd_ready & (!send_data | wr_ready)
  ==>
  begin
    command_in.op := CONFIG;
    accepted_map := 1 - accepted_map;
    mc_owed[mc_owed_count].config := true;
    mc_owed[mc_owed_count].value := accepted_map;
    mc_owed[mc_owed_count].words := 1;
    mc_owed_count := mc_owed_count + 1;
    clock(send_data);
  end;
end;


liveness "every accepted command completes" PROVE_COMPLETION = 0 | quiet();
