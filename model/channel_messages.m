-- Channel message model

const
  ADDR_COUNT : 2;
  TAG_COUNT : 2;
  QUEUE_DEPTH : 2;
  RETRY_DEPTH : 2;
  RECORD_DEPTH : 2;
  BUFFER_DEPTH : 1;
  MC_TAG_COUNT : 2;
  OWNER_DEPTH : TAG_COUNT + QUEUE_DEPTH;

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
  FAULT : FAULT_NONE;

type
  Addr : scalarset(ADDR_COUNT);
  Value : 0..2;
  Map : 0..1;
  Entry : 0..TAG_COUNT - 1;
  McTag : 0..MC_TAG_COUNT - 1;
  Op : enum { READ, WRITE, RETRY, CONFIG };

  Command : record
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

  PhyExpect : record
    op : Op;
    addr : Addr;
  end;

  Tag : record
    valid : boolean;
    addr : Addr;
    newest : boolean;
    issued : boolean;
    arrived : boolean;
    copied : boolean;
    forwards : 0..RETRY_DEPTH;
  end;

  -- Data owed by the memory controller, value chosen at acceptance
  Owner : record
    config : boolean;
    entry : Entry;
    value : Value;
  end;

  HostWord : record
    config : boolean;
    entry : Entry;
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

  Forward : record
    valid : boolean;
    value : Value;
    mc_tag : McTag;
  end;

var
  -- Memory controller reference state
  outstanding : array [McTag] of Outstanding;
  latest : array [Addr] of Value;
  accepted_map : Map;
  phy_expect : array [0..QUEUE_DEPTH - 1] of PhyExpect;
  phy_expect_count : 0..QUEUE_DEPTH;

  -- Channel
  queue : array [0..QUEUE_DEPTH - 1] of Command;
  queue_count : 0..QUEUE_DEPTH;
  tags : array [Entry] of Tag;
  age : array [0..TAG_COUNT - 1] of Entry;
  tag_count : 0..TAG_COUNT;
  owners : array [0..OWNER_DEPTH - 1] of Owner;
  owner_count : 0..OWNER_DEPTH;
  buffer : array [0..BUFFER_DEPTH - 1] of HostWord;
  buffer_count : 0..BUFFER_DEPTH;
  sram : array [Entry] of Value;
  retries : array [0..RETRY_DEPTH - 1] of Retry;
  retry_count : 0..RETRY_DEPTH;
  reads_open : 0..RECORD_DEPTH;
  records : array [0..RECORD_DEPTH - 1] of McTag;
  record_count : 0..RECORD_DEPTH;
  forward : Forward;
  lane_map : Map;

  -- DRAM
  memory : array [Addr] of Value;
  read_data : array [0..RECORD_DEPTH - 1] of Value;
  read_data_count : 0..RECORD_DEPTH;


-- Memory controller

function free_mc_tag() : 0..MC_TAG_COUNT;
begin
  for t : McTag do
    if !outstanding[t].busy then
      return t;
    end;
  end;
  return MC_TAG_COUNT;
end;

procedure open_read(t : McTag; a : Addr);
begin
  outstanding[t].busy := true;
  outstanding[t].value := latest[a];
  outstanding[t].map := accepted_map;
  reads_open := reads_open + 1;
end;

-- Check read data as the memory controller receives it
procedure deliver(t : McTag; value : Value);
begin
  assert outstanding[t].busy "read data for a tag with no read outstanding";
  assert outstanding[t].value = value "read returned data other than the last accepted write";
  undefine outstanding[t];
  outstanding[t].busy := false;
  reads_open := reads_open - 1;
end;

procedure expect_phy(op : Op; a : Addr);
begin
  phy_expect[phy_expect_count].op := op;
  phy_expect[phy_expect_count].addr := a;
  phy_expect_count := phy_expect_count + 1;
end;

procedure dram_sees(op : Op; a : Addr);
begin
  assert phy_expect_count > 0 & phy_expect[0].op = op & phy_expect[0].addr = a
    "command reached the DRAM out of acceptance order";
  for i := 0 to QUEUE_DEPTH - 2 do
    phy_expect[i] := phy_expect[i + 1];
  end;
  undefine phy_expect[QUEUE_DEPTH - 1];
  phy_expect_count := phy_expect_count - 1;
end;


-- Channel tables

procedure queue_push(op : Op; a : Addr);
begin
  queue[queue_count].op := op;
  queue[queue_count].addr := a;
  queue_count := queue_count + 1;
end;

procedure queue_pop();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    queue[i] := queue[i + 1];
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure owner_push(config : boolean; value : Value);
begin
  owners[owner_count].config := config;
  owners[owner_count].value := value;
  owner_count := owner_count + 1;
end;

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
  sram[e] := 0;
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

-- Free a tag once issued, copied and no longer forwarded
procedure release_tag(e : Entry);
begin
  if tags[e].issued & tags[e].copied & tags[e].forwards = 0 then
    free_tag(e);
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
    return tags[e].arrived;
  else
    return tags[e].copied;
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
    return !forward.valid & forward_data_ready(retries[i].entry);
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

function queue_may_issue() : boolean;
begin
  if queue_count = 0 | retry_pick() < RETRY_DEPTH then
    return false;
  end;

  -- The fault variant holds only the oldest retry outside the command queue,
  -- so a later one that waits for write data blocks the queue
  if FAULT = FAULT_RETRY_IN_QUEUE then
    for i := 1 to RETRY_DEPTH - 1 do
      if i < retry_count then
        if retries[i].hit & !forward_data_ready(retries[i].entry) then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function reads_in_flight() : boolean;
begin
  if record_count > 0 | forward.valid then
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

function buffer_find(config : boolean; e : Entry) : 0..BUFFER_DEPTH;
begin
  for i := 0 to BUFFER_DEPTH - 1 do
    if i < buffer_count then
      if buffer[i].config = config & !buffer[i].consumed then
        if config then
          return i;
        elsif buffer[i].entry = e then
          return i;
        end;
      end;
    end;
  end;
  return BUFFER_DEPTH;
end;

procedure buffer_release(i : 0..BUFFER_DEPTH - 1);
begin
  for j := 0 to BUFFER_DEPTH - 1 do
    if j >= i & j + 1 < BUFFER_DEPTH then
      buffer[j] := buffer[j + 1];
    end;
  end;
  undefine buffer[BUFFER_DEPTH - 1];
  buffer_count := buffer_count - 1;
end;

procedure dram_read(a : Addr; t : McTag);
begin
  records[record_count] := t;
  record_count := record_count + 1;
  read_data[read_data_count] := memory[a];
  read_data_count := read_data_count + 1;
end;

function quiet() : boolean;
begin
  return reads_open = 0 & queue_count = 0 & tag_count = 0 & owner_count = 0
    & retry_count = 0 & buffer_count = 0 & !forward.valid & read_data_count = 0;
end;


startstate "reset"
begin
  for t : McTag do
    undefine outstanding[t];
    outstanding[t].busy := false;
  end;
  for a : Addr do
    latest[a] := 0;
    memory[a] := 0;
  end;
  accepted_map := 0;
  undefine phy_expect;
  phy_expect_count := 0;

  undefine queue;
  queue_count := 0;
  for e : Entry do
    undefine tags[e];
    tags[e].valid := false;
    sram[e] := 0;
  end;
  undefine age;
  tag_count := 0;
  undefine owners;
  owner_count := 0;
  undefine buffer;
  buffer_count := 0;
  undefine retries;
  retry_count := 0;
  reads_open := 0;
  undefine records;
  record_count := 0;
  undefine forward;
  forward.valid := false;
  lane_map := 0;
  undefine read_data;
  read_data_count := 0;
end;


-- Commands accepted from the memory controller

ruleset a : Addr do
  rule "accept READ"
    queue_count < QUEUE_DEPTH & reads_open < RECORD_DEPTH & free_mc_tag() < MC_TAG_COUNT
  ==>
  var t : McTag;
  begin
    t := free_mc_tag();
    open_read(t, a);
    queue_push(READ, a);
    queue[queue_count - 1].mc_tag := t;
    expect_phy(READ, a);
  end;

  ruleset v : 1..2 do
    rule "accept WRITE"
      queue_count < QUEUE_DEPTH & free_entry() < TAG_COUNT
    ==>
    var e : Entry;
    begin
      e := free_entry();
      for i := 0 to TAG_COUNT - 1 do
        if i < tag_count then
          if tags[age[i]].addr = a then
            tags[age[i]].newest := false;
          end;
        end;
      end;
      tags[e].valid := true;
      tags[e].addr := a;
      tags[e].newest := true;
      tags[e].issued := false;
      tags[e].arrived := false;
      tags[e].copied := false;
      tags[e].forwards := 0;
      age[tag_count] := e;
      tag_count := tag_count + 1;
      queue_push(WRITE, a);
      queue[queue_count - 1].entry := e;
      owner_push(false, v);
      owners[owner_count - 1].entry := e;
      latest[a] := v;
      expect_phy(WRITE, a);
    end;
  end;

  rule "accept RETRY"
    retry_count < RETRY_DEPTH & reads_open < RECORD_DEPTH & free_mc_tag() < MC_TAG_COUNT
  ==>
  var t : McTag;
  var e : 0..TAG_COUNT;
  begin
    t := free_mc_tag();
    open_read(t, a);
    e := tag_match(a);
    retries[retry_count].addr := a;
    retries[retry_count].mc_tag := t;
    retries[retry_count].config_ahead := queue_configs();
    if e < TAG_COUNT then
      retries[retry_count].hit := true;
      retries[retry_count].entry := e;
      tags[e].forwards := tags[e].forwards + 1;
    else
      retries[retry_count].hit := false;
    end;
    retry_count := retry_count + 1;
  end;
end;

ruleset m : Map do
  rule "accept CONFIG"
    queue_count < QUEUE_DEPTH
  ==>
  begin
    queue[queue_count].op := CONFIG;
    queue_count := queue_count + 1;
    owner_push(true, m);
    accepted_map := m;
  end;
end;


-- Write data in command order

rule "write data arrives"
  owner_count > 0 & buffer_count < BUFFER_DEPTH
==>
begin
  buffer[buffer_count].config := owners[0].config;
  buffer[buffer_count].value := owners[0].value;
  buffer[buffer_count].consumed := false;
  if owners[0].config then
    buffer[buffer_count].copied := true;
  else
    buffer[buffer_count].entry := owners[0].entry;
    buffer[buffer_count].copied := false;
    tags[owners[0].entry].arrived := true;
  end;
  buffer_count := buffer_count + 1;
  for i := 0 to OWNER_DEPTH - 2 do
    owners[i] := owners[i + 1];
  end;
  undefine owners[OWNER_DEPTH - 1];
  owner_count := owner_count - 1;
end;

rule "copy to pending-write SRAM"
  exists i : 0..BUFFER_DEPTH - 1 do i < buffer_count & !buffer[i].copied end
==>
var i : 0..BUFFER_DEPTH;
var e : Entry;
begin
  i := 0;
  while buffer[i].copied do
    i := i + 1;
  end;
  e := buffer[i].entry;
  sram[e] := buffer[i].value;
  buffer[i].copied := true;
  if buffer[i].consumed then
    buffer_release(i);
  end;

  -- A fault variant may have freed or reused the tag already
  if tags[e].valid then
    tags[e].copied := true;
    if tags[e].issued then
      release_tag(e);
    end;
  end;
end;


-- Issue, retries ahead of the command queue

rule "issue RETRY miss"
  retry_pick() < RETRY_DEPTH & !retries[retry_pick()].hit
==>
var i : 0..RETRY_DEPTH - 1;
begin
  i := retry_pick();
  assert lane_map = outstanding[retries[i].mc_tag].map "RETRY passed a CONFIG";
  dram_read(retries[i].addr, retries[i].mc_tag);
  retry_remove(i);
end;

rule "forward RETRY hit"
  retry_pick() < RETRY_DEPTH & retries[retry_pick()].hit
==>
var i : 0..RETRY_DEPTH - 1;
var e : Entry;
begin
  i := retry_pick();
  e := retries[i].entry;
  assert lane_map = outstanding[retries[i].mc_tag].map "RETRY passed a CONFIG";
  forward.valid := true;
  forward.value := sram[e];
  forward.mc_tag := retries[i].mc_tag;

  -- A fault variant may have freed the tag already
  if tags[e].valid then
    if tags[e].forwards > 0 then
      tags[e].forwards := tags[e].forwards - 1;
      release_tag(e);
    end;
  end;
  retry_remove(i);
end;

rule "issue READ"
  queue_may_issue() & queue[0].op = READ
==>
begin
  dram_sees(READ, queue[0].addr);
  dram_read(queue[0].addr, queue[0].mc_tag);
  queue_pop();
end;

rule "issue WRITE"
  queue_may_issue() & queue[0].op = WRITE
  & buffer_find(false, queue[0].entry) < BUFFER_DEPTH
==>
var e : Entry;
var i : 0..BUFFER_DEPTH - 1;
begin
  e := queue[0].entry;
  i := buffer_find(false, e);
  dram_sees(WRITE, queue[0].addr);
  memory[queue[0].addr] := buffer[i].value;
  buffer[i].consumed := true;
  if buffer[i].copied then
    buffer_release(i);
  end;
  tags[e].issued := true;
  if FAULT = FAULT_FREE_BEFORE_COPY then
    if tags[e].forwards = 0 then
      free_tag(e);
    end;
  elsif FAULT = FAULT_FREE_AT_ISSUE then
    if tags[e].copied then
      free_tag(e);
    end;
  else
    release_tag(e);
  end;
  queue_pop();
end;

rule "apply CONFIG"
  queue_may_issue() & queue[0].op = CONFIG
  & buffer_find(true, 0) < BUFFER_DEPTH
  & (!reads_in_flight() | FAULT = FAULT_CONFIG_NO_DRAIN)
==>
var i : 0..BUFFER_DEPTH - 1;
begin
  i := buffer_find(true, 0);
  lane_map := buffer[i].value;
  buffer_release(i);
  queue_pop();
  for j := 0 to RETRY_DEPTH - 1 do
    if j < retry_count then
      if retries[j].config_ahead > 0 then
        retries[j].config_ahead := retries[j].config_ahead - 1;
      end;
    end;
  end;
end;


-- Read data to the memory controller

rule "decode DRAM read data"
  read_data_count > 0
==>
begin
  assert record_count > 0 "DRAM read data with no read issued";
  assert lane_map = outstanding[records[0]].map
    "read decoded with a lane map other than the one in force at its acceptance";
  deliver(records[0], read_data[0]);
  for i := 0 to RECORD_DEPTH - 2 do
    if i + 1 < record_count then
      records[i] := records[i + 1];
      read_data[i] := read_data[i + 1];
    end;
  end;
  undefine records[record_count - 1];
  undefine read_data[record_count - 1];
  record_count := record_count - 1;
  read_data_count := read_data_count - 1;
end;

rule "send forwarded stripe"
  forward.valid
==>
begin
  deliver(forward.mc_tag, forward.value);
  undefine forward;
  forward.valid := false;
end;


liveness "every accepted command completes" quiet();
