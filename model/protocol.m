-- sizes
-- three pages in two frames, two lines or two bytes each run past five minutes
const
  PAGE_COUNT : 2;
  FRAME_COUNT : 1;
  LINE_COUNT : 1;
  BYTE_COUNT : 1;
  WCB_COUNT : 1;
  SLOT_COUNT : 1;
  REAL_PAGES : 3;
  LIST_DEPTH : 2;
  FIFO_DEPTH : 2;
  RESET_LIMIT : 1;

-- fixes, each false reproduces the plan without it
  FIX_WB_DIRTY : true;
  FIX_WCB_OVERLAY : true;
  FIX_CREDIT : true;
  FIX_MAP_SWEEP : true;
  FIX_RESERVED_PAGE : true;
  FIX_RING_AFTER_SWEEP : true;
  FIX_MAP_BEFORE_RELEASE : true;
  FIX_OVERLAY_AT_REQUEST : true;

type
  Lpn : scalarset(PAGE_COUNT);
  Frame : scalarset(FRAME_COUNT);
  Page : scalarset(REAL_PAGES);
  Line : 0..LINE_COUNT-1;
  Byte : 0..BYTE_COUNT-1;
  Entry : 0..WCB_COUNT-1;
  Slot : 0..SLOT_COUNT-1;
  ListIndex : 0..LIST_DEPTH-1;
  FifoIndex : 0..FIFO_DEPTH-1;

  -- a byte is true while it holds the last accepted write to its address
  LineData : array [Byte] of boolean;
  ByteMask : array [Byte] of boolean;
  LineSet : array [Line] of boolean;
  PageData : array [Line] of LineData;

  -- mapped = false is the code 16'hFFFF
  PageCode : record
    mapped : boolean;
    page : Page;
  end;

  -- reserved = true is page 16'hFFFF pushed by the driver
  ListEntry : record
    reserved : boolean;
    page : Page;
  end;

  Chunk : record
    valid : boolean;
    lpn : Lpn;
    line : Line;
    mask : ByteMask;
    data : LineData;
  end;

  Request : record
    write : boolean;
    lpn : Lpn;
    line : Line;
    mask : ByteMask;
    data : LineData;
  end;

  FrameState : enum { FRAME_FREE, FRAME_FILL, FRAME_VALID, FRAME_PINNED };
  FrameEntry : record
    state : FrameState;
    lpn : Lpn;
    landed : LineSet;
    dirty : LineSet;
    data : PageData;
  end;

  FillState : enum { FILL_IDLE, FILL_VICTIM, FILL_WAIT, FILL_NAND, FILL_LINES };
  FillEngine : record
    state : FillState;
    lpn : Lpn;
    frame : Frame;
    page : Page;
    from_nand : boolean;
    line : Line;
  end;

  SlotState : enum { SLOT_IDLE, SLOT_POP, SLOT_NAND, SLOT_LINES, SLOT_STATUS,
                     SLOT_MAP, SLOT_RELEASE, SLOT_RETIRE_OLD, SLOT_RETIRE_BAD };
  SlotEntry : record
    state : SlotState;
    lpn : Lpn;
    frame : Frame;
    reserved : boolean;
    page : Page;
    old : PageCode;
    line : Line;
    released : boolean;
  end;

  CoreState : enum { CORE_SWEEP, CORE_RESTORE, CORE_READY };
  NandUser : enum { USER_NONE, USER_FILL, USER_SLOT, USER_RING };
  NandState : enum { NAND_IDLE, NAND_READ, NAND_PROGRAM, NAND_ARRAY, NAND_ERASE };
  NandMessage : enum { MSG_NONE, MSG_LINE, MSG_PASS, MSG_FAIL, MSG_ERASED };
  PageState : enum { PAGE_ERASED, PAGE_DATA, PAGE_GARBAGE };
  RingOp : enum { RING_NONE, RING_MAP_WRITE, RING_RESTORED, RING_ERASE };
  RingState : enum { RING_IDLE, RING_ERASING };
  DriverPhase : enum { DRIVER_RESTORE, DRIVER_RUN };
  Owner : enum { OWN_ERASED, OWN_STALE, OWN_ERASING, OWN_FREE, OWN_SLOT,
                 OWN_MAPPED, OWN_OLD, OWN_RETIRED, OWN_REJECTED };

var
  -- host port
  host_credits : 0..WCB_COUNT;
  pending : Chunk;
  reading : Chunk;
  fifo : array [FifoIndex] of Request;
  fifo_count : 0..FIFO_DEPTH;

  -- core
  core_state : CoreState;
  swept : array [Lpn] of boolean;
  frames : array [Frame] of FrameEntry;
  wcb : array [Entry] of Chunk;
  credits_out : 0..WCB_COUNT;
  fill : FillEngine;
  slots : array [Slot] of SlotEntry;
  nand_user : NandUser;
  nand_slot : Slot;
  map : array [Lpn] of PageCode;
  free_list : array [ListIndex] of ListEntry;
  free_count : 0..LIST_DEPTH;
  retired_list : array [ListIndex] of Page;
  retired_count : 0..LIST_DEPTH;
  ring_op : RingOp;
  ring_lpn : Lpn;
  ring_code : PageCode;
  ring_state : RingState;

  -- nand dies
  nand : record
    state : NandState;
    reserved : boolean;
    page : Page;
    lpn : Lpn;
    line : Line;
    buffer : PageData;
  end;
  nand_msg : record kind : NandMessage; line : Line; data : LineData; end;
  flash : array [Page] of record state : PageState; lpn : Lpn; data : PageData; end;
  flash_reserved : PageState;

  -- driver and checker state
  driver_phase : DriverPhase;
  restore_todo : array [Lpn] of boolean;
  durable : array [Lpn] of PageCode;
  owner : array [Page] of Owner;
  reserved_owner : Owner;
  erased_current : array [Lpn] of PageData;
  resets : 0..RESET_LIMIT;

-- functions

function resident(l : Lpn) : boolean;
begin
  return exists f : Frame do frames[f].state != FRAME_FREE & frames[f].lpn = l end;
end;

function frame_of(l : Lpn) : Frame;
begin
  for f : Frame do
    if frames[f].state != FRAME_FREE & frames[f].lpn = l then
      return f;
    end;
  end;
  error "frame_of on a page that is not resident";
end;

function line_ready(l : Lpn; n : Line) : boolean;
var f : Frame;
begin
  if !resident(l) then
    return false;
  end;
  f := frame_of(l);
  if frames[f].state = FRAME_FILL then
    return frames[f].landed[n];
  end;
  return true;
end;

function any_dirty(f : Frame) : boolean;
begin
  return exists n : Line do frames[f].dirty[n] end;
end;

function free_entries() : 0..WCB_COUNT;
var count : 0..WCB_COUNT;
begin
  count := 0;
  for e : Entry do
    if !wcb[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function fifo_writes() : 0..FIFO_DEPTH;
var count : 0..FIFO_DEPTH;
begin
  count := 0;
  for i : FifoIndex do
    if i < fifo_count then
      if fifo[i].write then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function slot_free() : boolean;
begin
  return exists s : Slot do slots[s].state = SLOT_IDLE end;
end;

function host_ready() : boolean;
begin
  return core_state = CORE_READY;
end;

function can_push() : boolean;
begin
  return fifo_count < FIFO_DEPTH & (host_credits > 0 | !FIX_CREDIT);
end;

function nand_free() : boolean;
begin
  return nand.state = NAND_IDLE & nand_user = USER_NONE & nand_msg.kind = MSG_NONE;
end;

function same_code(a : PageCode; b : PageCode) : boolean;
begin
  if a.mapped & b.mapped then
    return a.page = b.page;
  end;
  return a.mapped = b.mapped;
end;

procedure clear_chunk(var c : Chunk);
begin
  undefine c;
  c.valid := false;
end;

procedure overlay(var data : LineData; c : Chunk);
begin
  for b : Byte do
    if c.mask[b] then
      data[b] := c.data[b];
    end;
  end;
end;

procedure clear_frame(f : Frame);
begin
  undefine frames[f];
  frames[f].state := FRAME_FREE;
end;

procedure clear_slot(s : Slot);
begin
  undefine slots[s];
  slots[s].state := SLOT_IDLE;
end;

procedure clear_fill();
begin
  undefine fill;
  fill.state := FILL_IDLE;
end;

procedure set_unmapped(var c : PageCode);
begin
  undefine c;
  c.mapped := false;
end;

procedure all_current(var d : PageData; current : boolean);
begin
  for n : Line do
    for b : Byte do
      d[n][b] := current;
    end;
  end;
end;

-- every older copy of a byte goes stale when the host port accepts a new one
procedure stale(l : Lpn; n : Line; b : Byte);
begin
  erased_current[l][n][b] := false;
  for i : FifoIndex do
    if i < fifo_count then
      if fifo[i].write & fifo[i].lpn = l & fifo[i].line = n & fifo[i].mask[b] then
        fifo[i].data[b] := false;
      end;
    end;
  end;
  for e : Entry do
    if wcb[e].valid & wcb[e].lpn = l & wcb[e].line = n & wcb[e].mask[b] then
      wcb[e].data[b] := false;
    end;
  end;
  for f : Frame do
    if frames[f].state != FRAME_FREE & frames[f].lpn = l then
      if !isundefined(frames[f].data[n][b]) then
        frames[f].data[n][b] := false;
      end;
    end;
  end;
  for p : Page do
    if flash[p].state = PAGE_DATA & flash[p].lpn = l then
      flash[p].data[n][b] := false;
    end;
  end;
  if (nand.state = NAND_PROGRAM | nand.state = NAND_ARRAY) & nand.lpn = l then
    if !isundefined(nand.buffer[n][b]) then
      nand.buffer[n][b] := false;
    end;
  end;
  if nand_msg.kind = MSG_LINE & fill.lpn = l & nand_msg.line = n then
    nand_msg.data[b] := false;
  end;
end;

procedure pop_fifo();
begin
  for i : FifoIndex do
    if i < fifo_count - 1 then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure push_pending();
begin
  assert fifo_count < FIFO_DEPTH "request fifo overflow";
  fifo[fifo_count].write := true;
  fifo[fifo_count].lpn := pending.lpn;
  fifo[fifo_count].line := pending.line;
  fifo[fifo_count].mask := pending.mask;
  fifo[fifo_count].data := pending.data;
  fifo_count := fifo_count + 1;
  if FIX_CREDIT then
    host_credits := host_credits - 1;
  end;
  clear_chunk(pending);
end;

procedure nand_idle();
begin
  undefine nand;
  nand.state := NAND_IDLE;
end;

-- fill start and line landing

procedure take_frame(f : Frame);
begin
  clear_frame(f);
  frames[f].state := FRAME_FILL;
  frames[f].lpn := fill.lpn;
  for n : Line do
    frames[f].landed[n] := false;
    frames[f].dirty[n] := false;
  end;
  fill.frame := f;
  fill.line := 0;
  if map[fill.lpn].mapped then
    fill.page := map[fill.lpn].page;
    fill.from_nand := true;
    fill.state := FILL_NAND;
  else
    fill.from_nand := false;
    fill.state := FILL_LINES;
  end;
end;

procedure land_line(data : LineData);
var line : LineData;
var merged : boolean;
var f : Frame;
begin
  f := fill.frame;
  if frames[f].state != FRAME_FILL | frames[f].lpn != fill.lpn then
    error "fill line for a frame that is not filling";
  end;
  line := data;
  merged := false;
  for e : Entry do
    if wcb[e].valid & wcb[e].lpn = fill.lpn & wcb[e].line = fill.line then
      overlay(line, wcb[e]);
      merged := true;
      clear_chunk(wcb[e]);
    end;
  end;
  frames[f].data[fill.line] := line;
  frames[f].landed[fill.line] := true;
  if merged then
    frames[f].dirty[fill.line] := true;
  end;
  if fill.line = LINE_COUNT - 1 then
    frames[f].state := FRAME_VALID;
    undefine frames[f].landed;
    if fill.from_nand then
      nand_user := USER_NONE;
    end;
    clear_fill();
  else
    fill.line := fill.line + 1;
  end;
end;

-- write-back steps

procedure start_writeback(s : Slot; f : Frame);
begin
  frames[f].state := FRAME_PINNED;
  for n : Line do
    frames[f].dirty[n] := false;
  end;
  clear_slot(s);
  slots[s].state := SLOT_POP;
  slots[s].lpn := frames[f].lpn;
  slots[s].frame := f;
  slots[s].released := false;
end;

procedure release_frame(s : Slot);
var f : Frame;
begin
  f := slots[s].frame;
  if frames[f].state != FRAME_PINNED | frames[f].lpn != slots[s].lpn then
    error "release of a frame that the slot does not hold";
  end;
  cover "frame stays resident and dirty at program pass" any_dirty(f);
  if FIX_WB_DIRTY then
    frames[f].state := FRAME_VALID;
  else
    clear_frame(f);
  end;
  slots[s].released := true;
end;

procedure update_map(s : Slot);
var l : Lpn;
begin
  l := slots[s].lpn;
  slots[s].old := map[l];
  if slots[s].reserved then
    set_unmapped(map[l]);
    reserved_owner := OWN_MAPPED;
  else
    if owner[slots[s].page] != OWN_SLOT then
      error "map update with a page the slot does not hold";
    end;
    map[l].mapped := true;
    map[l].page := slots[s].page;
    owner[slots[s].page] := OWN_MAPPED;
  end;
  durable[l] := map[l];
  if slots[s].old.mapped then
    if owner[slots[s].old.page] != OWN_MAPPED then
      error "old page of a map update was not mapped";
    end;
    owner[slots[s].old.page] := OWN_OLD;
  end;
end;

procedure after_map(s : Slot);
begin
  if !slots[s].released then
    slots[s].state := SLOT_RELEASE;
  elsif slots[s].old.mapped then
    slots[s].state := SLOT_RETIRE_OLD;
  else
    clear_slot(s);
  end;
end;

procedure retire(p : Page);
begin
  retired_list[retired_count] := p;
  retired_count := retired_count + 1;
  owner[p] := OWN_RETIRED;
end;

-- reset and power-up

procedure reset_all();
begin
  -- writes not yet programmed are lost, so the durable image becomes current
  for p : Page do
    if flash[p].state = PAGE_DATA then
      all_current(flash[p].data, false);
    end;
  end;
  for l : Lpn do
    all_current(erased_current[l], !durable[l].mapped);
    if durable[l].mapped then
      if flash[durable[l].page].state != PAGE_DATA | flash[durable[l].page].lpn != l then
        error "durable map points at a page without its data";
      end;
      all_current(flash[durable[l].page].data, true);
    end;
  end;

  if nand.state = NAND_PROGRAM | nand.state = NAND_ARRAY | nand.state = NAND_ERASE then
    if nand.reserved then
      flash_reserved := PAGE_GARBAGE;
    else
      undefine flash[nand.page];
      flash[nand.page].state := PAGE_GARBAGE;
    end;
  end;

  for p : Page do
    if exists l : Lpn do durable[l].mapped & durable[l].page = p end then
      owner[p] := OWN_MAPPED;
    else
      owner[p] := OWN_STALE;
    end;
  end;
  if flash_reserved = PAGE_ERASED then
    reserved_owner := OWN_ERASED;
  else
    reserved_owner := OWN_STALE;
  end;

  host_credits := 0;
  clear_chunk(pending);
  clear_chunk(reading);
  undefine fifo;
  fifo_count := 0;

  for f : Frame do
    clear_frame(f);
  end;
  for e : Entry do
    clear_chunk(wcb[e]);
  end;
  credits_out := 0;
  clear_fill();
  for s : Slot do
    clear_slot(s);
  end;
  nand_user := USER_NONE;
  undefine nand_slot;
  undefine free_list;
  free_count := 0;
  undefine retired_list;
  retired_count := 0;
  ring_op := RING_NONE;
  undefine ring_lpn;
  undefine ring_code;
  ring_state := RING_IDLE;
  nand_idle();
  undefine nand_msg;
  nand_msg.kind := MSG_NONE;

  -- without the sweep the map reads as page 0 after MBIST
  if FIX_MAP_SWEEP then
    undefine map;
    core_state := CORE_SWEEP;
    for l : Lpn do
      swept[l] := false;
    end;
    driver_phase := DRIVER_RESTORE;
    for l : Lpn do
      restore_todo[l] := durable[l].mapped;
    end;
  else
    for l : Lpn do
      map[l].mapped := true;
      for p : Page do
        if isundefined(map[l].page) then
          map[l].page := p;
        end;
      end;
    end;
    core_state := CORE_READY;
    undefine swept;
    driver_phase := DRIVER_RUN;
    undefine restore_todo;
  end;
end;

startstate "power-up"
begin
  for p : Page do
    undefine flash[p];
    flash[p].state := PAGE_ERASED;
  end;
  flash_reserved := PAGE_ERASED;
  for l : Lpn do
    set_unmapped(durable[l]);
  end;
  undefine map;
  resets := 0;
  nand_idle();
  reset_all();
  for p : Page do
    owner[p] := OWN_ERASED;
  end;
end;

rule "reset"
  resets < RESET_LIMIT
==>
begin
  cover "reset during a program" nand.state = NAND_PROGRAM | nand.state = NAND_ARRAY;
  cover "reset with a dirty frame" exists f : Frame do frames[f].state = FRAME_VALID & any_dirty(f) end;
  resets := resets + 1;
  reset_all();
end;

-- host port

ruleset l : Lpn; n : Line; b : Byte do
  rule "host write beat"
    host_ready() & !reading.valid &
    (!pending.valid | (pending.lpn = l & pending.line = n) | can_push())
  ==>
  begin
    if pending.valid & !(pending.lpn = l & pending.line = n) then
      push_pending();
    end;
    if !pending.valid then
      pending.valid := true;
      pending.lpn := l;
      pending.line := n;
      for c : Byte do
        pending.mask[c] := false;
      end;
    end;
    stale(l, n, b);
    pending.mask[b] := true;
    pending.data[b] := true;
  end;
end;

rule "host write burst ends"
  pending.valid & can_push()
==>
begin
  push_pending();
end;

ruleset l : Lpn; n : Line do
  rule "host read"
    host_ready() & !reading.valid & fifo_count < FIFO_DEPTH
  ==>
  begin
    reading.valid := true;
    reading.lpn := l;
    reading.line := n;
    for c : Byte do
      reading.mask[c] := false;
    end;
    if FIX_OVERLAY_AT_REQUEST & pending.valid & pending.lpn = l & pending.line = n then
      reading.mask := pending.mask;
      reading.data := pending.data;
    end;
    fifo[fifo_count].write := false;
    fifo[fifo_count].lpn := l;
    fifo[fifo_count].line := n;
    fifo_count := fifo_count + 1;
  end;
end;

-- core request handling

rule "request while not ready"
  fifo_count > 0 & core_state != CORE_READY
==>
begin
  error "host request reached the core before it was ready";
end;

rule "write at head"
  core_state = CORE_READY & fifo_count > 0 & fifo[0].write
==>
var done : boolean;
begin
  done := false;
  for e : Entry do
    if !done & wcb[e].valid & wcb[e].lpn = fifo[0].lpn & wcb[e].line = fifo[0].line then
      for b : Byte do
        if fifo[0].mask[b] then
          wcb[e].mask[b] := true;
          wcb[e].data[b] := fifo[0].data[b];
        end;
      end;
      done := true;
    end;
  end;
  for e : Entry do
    if !done & !wcb[e].valid then
      wcb[e].valid := true;
      wcb[e].lpn := fifo[0].lpn;
      wcb[e].line := fifo[0].line;
      wcb[e].mask := fifo[0].mask;
      wcb[e].data := fifo[0].data;
      done := true;
    end;
  end;
  if !done then
    error "write waits at the head of the request fifo";
  end;
  if FIX_CREDIT then
    assert credits_out > 0 "write without a credit";
    credits_out := credits_out - 1;
  end;
  pop_fifo();
end;

-- the response goes straight to the host check, since one read is open at a time
rule "read hit"
  core_state = CORE_READY & fifo_count > 0 & !fifo[0].write &
  line_ready(fifo[0].lpn, fifo[0].line)
==>
var data : LineData;
begin
  if !reading.valid | reading.lpn != fifo[0].lpn | reading.line != fifo[0].line then
    error "response the host does not expect";
  end;
  data := frames[frame_of(fifo[0].lpn)].data[fifo[0].line];
  cover "read hit on a pinned frame" frames[frame_of(fifo[0].lpn)].state = FRAME_PINNED;
  cover "pending bytes overlaid after the pending chunk was pushed"
    reading.mask[0] & !(pending.valid & pending.lpn = reading.lpn & pending.line = reading.line);
  if FIX_WCB_OVERLAY then
    for e : Entry do
      if wcb[e].valid & wcb[e].lpn = fifo[0].lpn & wcb[e].line = fifo[0].line then
        cover "read hit overlays a buffered write" true;
        overlay(data, wcb[e]);
      end;
    end;
  end;
  if FIX_OVERLAY_AT_REQUEST then
    overlay(data, reading);
  elsif pending.valid & pending.lpn = reading.lpn & pending.line = reading.line then
    overlay(data, pending);
  end;
  for b : Byte do
    if !data[b] then
      error "read returned data older than the last accepted write";
    end;
  end;
  clear_chunk(reading);
  pop_fifo();
end;

rule "read miss starts fill"
  core_state = CORE_READY & fifo_count > 0 & !fifo[0].write &
  !resident(fifo[0].lpn) & fill.state = FILL_IDLE
==>
begin
  fill.state := FILL_VICTIM;
  fill.lpn := fifo[0].lpn;
end;

rule "credit return"
  FIX_CREDIT & core_state = CORE_READY & free_entries() > credits_out
==>
begin
  credits_out := credits_out + 1;
  host_credits := host_credits + 1;
end;

-- write-combining entries

ruleset e : Entry do
  rule "flush entry"
    wcb[e].valid & line_ready(wcb[e].lpn, wcb[e].line)
  ==>
  var f : Frame;
  begin
    f := frame_of(wcb[e].lpn);
    cover "write reaches a pinned frame after its line went out"
      frames[f].state = FRAME_PINNED &
      exists s : Slot do slots[s].state = SLOT_STATUS | slots[s].state = SLOT_MAP end;
    overlay(frames[f].data[wcb[e].line], wcb[e]);
    frames[f].dirty[wcb[e].line] := true;
    clear_chunk(wcb[e]);
  end;

  rule "entry miss starts fill"
    wcb[e].valid & !resident(wcb[e].lpn) & fill.state = FILL_IDLE
  ==>
  begin
    fill.state := FILL_VICTIM;
    fill.lpn := wcb[e].lpn;
  end;
end;

-- fill engine

ruleset f : Frame do
  rule "fill takes victim"
    fill.state = FILL_VICTIM &
    (frames[f].state = FRAME_FREE |
     (frames[f].state = FRAME_VALID & (!any_dirty(f) | slot_free())))
  ==>
  begin
    if frames[f].state = FRAME_VALID & any_dirty(f) then
      for s : Slot do
        if fill.state = FILL_VICTIM & slots[s].state = SLOT_IDLE then
          start_writeback(s, f);
          fill.state := FILL_WAIT;
          fill.frame := f;
        end;
      end;
    else
      take_frame(f);
    end;
  end;
end;

rule "fill victim released"
  fill.state = FILL_WAIT & frames[fill.frame].state != FRAME_PINNED
==>
begin
  switch frames[fill.frame].state
  case FRAME_FREE:
    take_frame(fill.frame);
  case FRAME_VALID:
    cover "fill takes another victim" any_dirty(fill.frame);
    if any_dirty(fill.frame) then
      fill.state := FILL_VICTIM;
      undefine fill.frame;
    else
      take_frame(fill.frame);
    end;
  else
    error "fill waited on a frame that is being filled";
  end;
end;

rule "fill read command"
  fill.state = FILL_NAND & nand_free()
==>
begin
  if flash[fill.page].state = PAGE_GARBAGE then
    error "fill from a page with no complete program";
  end;
  nand.state := NAND_READ;
  nand.reserved := false;
  nand.page := fill.page;
  nand.line := 0;
  nand_user := USER_FILL;
  fill.state := FILL_LINES;
end;

rule "fill erased line"
  fill.state = FILL_LINES & !fill.from_nand
==>
begin
  land_line(erased_current[fill.lpn][fill.line]);
end;

-- write-back slots

ruleset s : Slot do
  rule "slot pops free page"
    slots[s].state = SLOT_POP & free_count > 0
  ==>
  var head : ListEntry;
  begin
    head := free_list[0];
    for i : ListIndex do
      if i < free_count - 1 then
        free_list[i] := free_list[i + 1];
      end;
    end;
    free_count := free_count - 1;
    undefine free_list[free_count];
    if head.reserved then
      if reserved_owner != OWN_FREE then
        error "free list held the reserved page twice";
      end;
      if FIX_RESERVED_PAGE then
        cover "page 16'hFFFF rejected at pop" true;
        reserved_owner := OWN_REJECTED;
      else
        reserved_owner := OWN_SLOT;
        slots[s].reserved := true;
        slots[s].state := SLOT_NAND;
      end;
    else
      if owner[head.page] != OWN_FREE then
        error "free list held a page it does not own";
      end;
      owner[head.page] := OWN_SLOT;
      slots[s].reserved := false;
      slots[s].page := head.page;
      slots[s].state := SLOT_NAND;
    end;
  end;

  rule "slot program command"
    slots[s].state = SLOT_NAND & nand_free()
  ==>
  begin
    if slots[s].reserved then
      if flash_reserved != PAGE_ERASED then
        error "program of a page that is not erased";
      end;
    elsif flash[slots[s].page].state != PAGE_ERASED then
      error "program of a page that is not erased";
    end;
    nand.state := NAND_PROGRAM;
    nand.lpn := slots[s].lpn;
    nand.reserved := slots[s].reserved;
    if !slots[s].reserved then
      nand.page := slots[s].page;
    end;
    nand.line := 0;
    nand_user := USER_SLOT;
    nand_slot := s;
    slots[s].line := 0;
    slots[s].state := SLOT_LINES;
  end;

  rule "slot sends line"
    slots[s].state = SLOT_LINES
  ==>
  var f : Frame;
  begin
    if nand.state != NAND_PROGRAM | nand.line != slots[s].line then
      error "write-back line the die does not expect";
    end;
    f := slots[s].frame;
    if frames[f].state != FRAME_PINNED | frames[f].lpn != slots[s].lpn then
      error "write-back from a frame that is not pinned";
    end;
    nand.buffer[nand.line] := frames[f].data[slots[s].line];
    if slots[s].line = LINE_COUNT - 1 then
      nand.state := NAND_ARRAY;
      undefine nand.line;
      slots[s].state := SLOT_STATUS;
      undefine slots[s].line;
    else
      nand.line := nand.line + 1;
      slots[s].line := slots[s].line + 1;
    end;
  end;

  rule "slot map update"
    slots[s].state = SLOT_MAP
  ==>
  begin
    update_map(s);
    after_map(s);
  end;

  rule "slot releases frame"
    slots[s].state = SLOT_RELEASE
  ==>
  begin
    release_frame(s);
    if FIX_MAP_BEFORE_RELEASE then
      after_map(s);
    else
      slots[s].state := SLOT_MAP;
    end;
  end;

  rule "slot reports old page"
    slots[s].state = SLOT_RETIRE_OLD & retired_count < LIST_DEPTH
  ==>
  begin
    if exists l : Lpn do map[l].mapped & map[l].page = slots[s].old.page end then
      error "retired page is still mapped";
    end;
    retire(slots[s].old.page);
    clear_slot(s);
  end;

  rule "slot reports failed page"
    slots[s].state = SLOT_RETIRE_BAD & retired_count < LIST_DEPTH
  ==>
  begin
    if slots[s].reserved then
      reserved_owner := OWN_REJECTED;
    else
      retire(slots[s].page);
    end;
    undefine slots[s].page;
    undefine slots[s].reserved;
    slots[s].state := SLOT_POP;
  end;
end;

-- nand dies

rule "nand fill line"
  nand.state = NAND_READ & nand_msg.kind = MSG_NONE
==>
begin
  nand_msg.kind := MSG_LINE;
  nand_msg.line := nand.line;
  if flash[nand.page].state = PAGE_DATA then
    if flash[nand.page].lpn != fill.lpn then
      error "fill read a page that holds another logical page";
    end;
    nand_msg.data := flash[nand.page].data[nand.line];
  else
    nand_msg.data := erased_current[fill.lpn][nand.line];
  end;
  if nand.line = LINE_COUNT - 1 then
    nand_idle();
  else
    nand.line := nand.line + 1;
  end;
end;

rule "nand program passes"
  nand.state = NAND_ARRAY & nand_msg.kind = MSG_NONE
==>
begin
  if nand.reserved then
    flash_reserved := PAGE_DATA;
  else
    flash[nand.page].state := PAGE_DATA;
    flash[nand.page].lpn := nand.lpn;
    flash[nand.page].data := nand.buffer;
  end;
  nand_msg.kind := MSG_PASS;
  nand_idle();
end;

rule "nand program fails"
  nand.state = NAND_ARRAY & nand_msg.kind = MSG_NONE
==>
begin
  if nand.reserved then
    flash_reserved := PAGE_GARBAGE;
  else
    undefine flash[nand.page];
    flash[nand.page].state := PAGE_GARBAGE;
  end;
  nand_msg.kind := MSG_FAIL;
  nand_idle();
end;

rule "nand erase done"
  nand.state = NAND_ERASE & nand_msg.kind = MSG_NONE
==>
begin
  undefine flash[nand.page];
  flash[nand.page].state := PAGE_ERASED;
  nand_msg.kind := MSG_ERASED;
  nand_idle();
end;

rule "core takes nand message"
  nand_msg.kind != MSG_NONE
==>
var s : Slot;
begin
  switch nand_msg.kind
  case MSG_LINE:
    if nand_user != USER_FILL | fill.state != FILL_LINES | !fill.from_nand |
       nand_msg.line != fill.line then
      error "fill line the core does not expect";
    end;
    land_line(nand_msg.data);
  case MSG_PASS, MSG_FAIL:
    if nand_user != USER_SLOT then
      error "program status the core does not expect";
    end;
    s := nand_slot;
    if slots[s].state != SLOT_STATUS then
      error "program status for a slot that is not waiting";
    end;
    nand_user := USER_NONE;
    undefine nand_slot;
    if nand_msg.kind = MSG_PASS then
      if FIX_MAP_BEFORE_RELEASE then
        slots[s].state := SLOT_MAP;
      else
        slots[s].state := SLOT_RELEASE;
      end;
    else
      cover "program fails and the slot takes another page" true;
      if !slots[s].reserved then
        owner[slots[s].page] := OWN_OLD;
      end;
      slots[s].state := SLOT_RETIRE_BAD;
    end;
  case MSG_ERASED:
    if nand_user != USER_RING | ring_state != RING_ERASING then
      error "erase status the core does not expect";
    end;
    nand_user := USER_NONE;
    owner[ring_code.page] := OWN_ERASED;
    ring_state := RING_IDLE;
    ring_op := RING_NONE;
    undefine ring_code;
  end;
  undefine nand_msg;
  nand_msg.kind := MSG_NONE;
end;

-- page map sweep and ring requests

ruleset l : Lpn do
  rule "map sweep"
    core_state = CORE_SWEEP & !swept[l]
  ==>
  begin
    set_unmapped(map[l]);
    swept[l] := true;
    if forall k : Lpn do swept[k] end then
      core_state := CORE_RESTORE;
      undefine swept;
    end;
  end;
end;

rule "core takes ring request"
  (ring_op = RING_MAP_WRITE | ring_op = RING_RESTORED) &
  (core_state != CORE_SWEEP | (!FIX_RING_AFTER_SWEEP & ring_op = RING_MAP_WRITE))
==>
begin
  switch ring_op
  case RING_MAP_WRITE:
    if core_state = CORE_READY then
      error "map write after the map was restored";
    end;
    map[ring_lpn] := ring_code;
  case RING_RESTORED:
    core_state := CORE_READY;
  end;
  ring_op := RING_NONE;
  undefine ring_lpn;
  undefine ring_code;
end;

rule "ring erase command"
  ring_op = RING_ERASE & ring_state = RING_IDLE & nand_free()
==>
begin
  if owner[ring_code.page] != OWN_ERASING then
    error "erase of a page the driver does not own";
  end;
  nand.state := NAND_ERASE;
  nand.reserved := false;
  nand.page := ring_code.page;
  nand_user := USER_RING;
  ring_state := RING_ERASING;
end;

-- driver on the ring

ruleset l : Lpn do
  rule "driver restores entry"
    driver_phase = DRIVER_RESTORE & ring_op = RING_NONE & restore_todo[l]
  ==>
  begin
    ring_op := RING_MAP_WRITE;
    ring_lpn := l;
    ring_code := durable[l];
    restore_todo[l] := false;
  end;
end;

rule "driver reports map restored"
  driver_phase = DRIVER_RESTORE & ring_op = RING_NONE &
  forall l : Lpn do !restore_todo[l] end
==>
begin
  ring_op := RING_RESTORED;
  driver_phase := DRIVER_RUN;
  undefine restore_todo;
end;

ruleset p : Page do
  rule "driver pushes free page"
    driver_phase = DRIVER_RUN & owner[p] = OWN_ERASED & free_count < LIST_DEPTH
  ==>
  begin
    free_list[free_count].reserved := false;
    free_list[free_count].page := p;
    free_count := free_count + 1;
    owner[p] := OWN_FREE;
  end;

  rule "driver erases page"
    driver_phase = DRIVER_RUN & owner[p] = OWN_STALE & ring_op = RING_NONE
  ==>
  begin
    ring_op := RING_ERASE;
    ring_code.mapped := true;
    ring_code.page := p;
    owner[p] := OWN_ERASING;
  end;
end;

rule "driver pushes page 16'hFFFF"
  driver_phase = DRIVER_RUN & reserved_owner = OWN_ERASED & free_count < LIST_DEPTH
==>
begin
  free_list[free_count].reserved := true;
  free_count := free_count + 1;
  reserved_owner := OWN_FREE;
end;

rule "driver pops retired page"
  driver_phase = DRIVER_RUN & retired_count > 0
==>
begin
  if owner[retired_list[0]] != OWN_RETIRED then
    error "retired list held a page it does not own";
  end;
  owner[retired_list[0]] := OWN_STALE;
  for i : ListIndex do
    if i < retired_count - 1 then
      retired_list[i] := retired_list[i + 1];
    end;
  end;
  retired_count := retired_count - 1;
  undefine retired_list[retired_count];
end;

-- properties

cover "map write waits for the sweep" ring_op = RING_MAP_WRITE & core_state = CORE_SWEEP;

cover "fill merges a buffered write" fill.state = FILL_LINES & exists e : Entry do wcb[e].valid & wcb[e].lpn = fill.lpn end;

invariant "one frame per page"
  forall f : Frame do forall g : Frame do
    (f != g & frames[f].state != FRAME_FREE & frames[g].state != FRAME_FREE)
    -> frames[f].lpn != frames[g].lpn
  end end;

invariant "pinned frame held by exactly one slot"
  forall f : Frame do
    frames[f].state = FRAME_PINNED ->
    exists s : Slot do
      slots[s].state != SLOT_IDLE & !slots[s].released & slots[s].frame = f &
      slots[s].lpn = frames[f].lpn
    end
  end;

invariant "slot frame stays pinned until release"
  forall s : Slot do
    (slots[s].state != SLOT_IDLE & !slots[s].released) ->
    (frames[slots[s].frame].state = FRAME_PINNED & frames[slots[s].frame].lpn = slots[s].lpn)
  end;

invariant "fill frame is filling"
  (fill.state = FILL_NAND | fill.state = FILL_LINES) ->
  (frames[fill.frame].state = FRAME_FILL & frames[fill.frame].lpn = fill.lpn);

invariant "mapped pages hold data and are owned by the map"
  (FIX_MAP_SWEEP & core_state = CORE_READY) ->
  forall l : Lpn do
    map[l].mapped ->
    (owner[map[l].page] = OWN_MAPPED & flash[map[l].page].state = PAGE_DATA &
     forall k : Lpn do k != l -> !same_code(map[k], map[l]) end)
  end;

invariant "listed pages are owned by their list"
  (forall i : ListIndex do
     (i < free_count & !free_list[i].reserved) -> owner[free_list[i].page] = OWN_FREE
   end) &
  (forall i : ListIndex do i < retired_count -> owner[retired_list[i]] = OWN_RETIRED end);

invariant "credits cover the write-combining entries"
  FIX_CREDIT ->
  (credits_out <= free_entries() & credits_out = host_credits + fifo_writes());

liveness "every request completes"
  resets = RESET_LIMIT & core_state = CORE_READY & driver_phase = DRIVER_RUN &
  !pending.valid & !reading.valid & fifo_count = 0 &
  free_entries() = WCB_COUNT & fill.state = FILL_IDLE &
  (forall s : Slot do slots[s].state = SLOT_IDLE end) &
  ring_op = RING_NONE & nand.state = NAND_IDLE & nand_msg.kind = MSG_NONE;
