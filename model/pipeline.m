-- sizes
-- one frame, so every miss evicts, and one write-back slot
-- one tracked byte per line, and a write whose mask is false writes only other bytes of the line
const
  PAGE_COUNT : 2;
  FRAME_COUNT : 1;
  LINE_COUNT : 2;
  WCB_COUNT : 2;
  FIFO_DEPTH : 3;

-- read-hit budget in clk edges from the head becoming visible to the response register
  HIT_EDGES : 9;
  PIPE_EDGES : 5;
  AGE_LIMIT : 5;

-- fixes, each false reproduces the plan without it
  FIX_WB_DIRTY : true;
  FIX_WCB_OVERLAY : true;
  FIX_CREDIT : true;
  FIX_FLUSH_HOLD : true;
  FIX_CARRY_BYTES : true;
  FIX_LINE_WAIT : true;
  FIX_VICTIM_PENDING : true;
  FIX_COMMIT_WAIT : true;
  FIX_COMMIT_CHECK : true;
  FIX_BUSY_NEXT : true;
  FIX_OVERLAY_DELAY : true;
  FIX_DRAIN_DELAY : true;
  FIX_HEAD_REFILL : true;

type
  Lpn : scalarset(PAGE_COUNT);
  Frame : scalarset(FRAME_COUNT);
  Line : 0..LINE_COUNT-1;
  LineCount : 0..LINE_COUNT;
  Entry : 0..WCB_COUNT-1;
  FifoIndex : 0..FIFO_DEPTH-1;

  -- the tracked byte is true when it holds the one marked write
  LineSet : array [Line] of boolean;
  EntrySet : array [Entry] of boolean;

  Request : record
    write : boolean;
    lpn : Lpn;
    line : Line;
    mask : boolean;
    data : boolean;
  end;

  FrameState : enum { FRAME_FREE, FRAME_FILL, FRAME_VALID, FRAME_PINNED };
  FrameEntry : record
    state : FrameState;
    lpn : Lpn;
    dirty : LineSet;
    data : LineSet;
  end;

  WcbEntry : record
    valid : boolean;
    ready : boolean;
    need_fill : boolean;
    lpn : Lpn;
    line : Line;
    frame : Frame;
    mask : boolean;
    data : boolean;
  end;

  Buffer : array [Entry] of WcbEntry;

  -- port is the bank operation register, bank the registers at the eight banks
  BankOp : enum { OP_NONE, OP_READ, OP_FILL_WRITE, OP_FLUSH_WRITE, OP_WB_READ };
  PortStage : record
    op : BankOp;
    frame : Frame;
    lpn : Lpn;
    line : Line;
    select : EntrySet;
    drain_valid : boolean;
    drain_entry : Entry;
    fill_data : boolean;
    mask : boolean;
    data : boolean;
  end;
  BankStage : record
    op : BankOp;
    frame : Frame;
    lpn : Lpn;
    line : Line;
    mask : boolean;
    data : boolean;
  end;

  Writer : record
    busy : boolean;
    fill : boolean;
    entry : Entry;
    frame : Frame;
    lpn : Lpn;
    line : Line;
  end;

  FillState : enum { FILL_IDLE, FILL_VICTIM, FILL_COMMIT, FILL_STREAM };
  Fill : record
    state : FillState;
    lpn : Lpn;
    frame : Frame;
    landed : LineCount;
    full : boolean;
    data : boolean;
  end;

  WbState : enum { WB_IDLE, WB_READ, WB_PROGRAM };
  Mark : enum { MARK_UNUSED, MARK_QUEUED, MARK_LATEST, MARK_OVERWRITTEN };
  Candidate : record valid : boolean; frame : Frame; end;

var
  -- host side of the request fifo
  host_credits : 0..WCB_COUNT;
  host_reading : boolean;
  pushed : boolean;
  fifo : array [FifoIndex] of Request;
  fifo_count : 0..FIFO_DEPTH;
  head_valid : boolean;
  read_age : 0..AGE_LIMIT;

  -- directory, registered victim candidates and the delayed dirty update
  frames : array [Frame] of FrameEntry;
  victim : Candidate;
  evict : Candidate;
  dirty_set : record valid : boolean; frame : Frame; line : Line; end;
  dirty_clear : array [Frame] of boolean;

  -- write-combining entries, their delayed byte store and the busy flags
  wcb : Buffer;
  store : record valid : boolean; entry : Entry; alloc : boolean; mask : boolean; data : boolean; end;
  frame_busy : array [Frame] of boolean;
  credits_out : 0..WCB_COUNT;

  -- line writer
  writer : Writer;

  -- fill and its line register
  fill : Fill;

  -- bank pipeline, then capture and word select of a read
  port : PortStage;
  bank : BankStage;
  response : record stage : 0..2; data : boolean; end;
  read : record lpn : Lpn; line : Line; expected : boolean; end;

  -- write-back slot
  wb : record
    state : WbState;
    frame : Frame;
    lpn : Lpn;
    line : LineCount;
    want : boolean;
    busy : boolean;
  end;
  wb_buffer : LineSet;

  -- checker state
  nand_data : array [Lpn] of LineSet;
  mark : Mark;
  mark_lpn : Lpn;
  mark_line : Line;

-- functions

function resident(l : Lpn) : boolean;
begin
  return exists f : Frame do frames[f].state != FRAME_FREE & frames[f].lpn = l end;
end;

function frame_of(l : Lpn) : Frame;
begin
  for f : Frame do
    if frames[f].state != FRAME_FREE then
      if frames[f].lpn = l then
        return f;
      end;
    end;
  end;
  error "frame_of on a page that is not resident";
end;

function dirty_any(f : Frame) : boolean;
begin
  return exists n : Line do frames[f].dirty[n] end;
end;

function movable(f : Frame) : boolean;
begin
  if frames[f].state != FRAME_VALID then
    return false;
  end;
  return !(FIX_VICTIM_PENDING & frame_busy[f]);
end;

function clean(f : Frame) : boolean;
begin
  if !movable(f) then
    return false;
  end;
  return !dirty_any(f);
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

function entry_holds(e : Entry; l : Lpn; n : Line) : boolean;
begin
  if !wcb[e].valid then
    return false;
  end;
  return wcb[e].lpn = l & wcb[e].line = n;
end;

function read_in_fifo() : boolean;
begin
  return exists i : FifoIndex do i < fifo_count & !fifo[i].write end;
end;

procedure clear_entry(e : Entry);
begin
  undefine wcb[e];
  wcb[e].valid := false;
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

-- host pushes, at most one a cycle, and none while a read is outstanding

ruleset l : Lpn; n : Line do
  rule "host pushes read"
    !pushed & !host_reading & fifo_count < FIFO_DEPTH
  ==>
  begin
    fifo[fifo_count].write := false;
    fifo[fifo_count].lpn := l;
    fifo[fifo_count].line := n;
    fifo_count := fifo_count + 1;
    host_reading := true;
    read_age := 0;
    pushed := true;
  end;
end;

ruleset l : Lpn; n : Line; tracked : boolean; marked : boolean do
  rule "host pushes write"
    !pushed & !host_reading & fifo_count < FIFO_DEPTH & (host_credits > 0 | !FIX_CREDIT) &
    (!marked | (mark = MARK_UNUSED & tracked))
  ==>
  begin
    fifo[fifo_count].write := true;
    fifo[fifo_count].lpn := l;
    fifo[fifo_count].line := n;
    fifo[fifo_count].mask := tracked;
    if tracked then
      fifo[fifo_count].data := marked;
    end;
    if marked then
      mark := MARK_QUEUED;
      mark_lpn := l;
      mark_line := n;
    end;
    fifo_count := fifo_count + 1;
    if FIX_CREDIT then
      host_credits := host_credits - 1;
    end;
    pushed := true;
  end;
end;

-- nand and write-back progress, any cycle

-- the next line is collected only after the line writer has taken the last one
rule "fill line full"
  fill.state = FILL_STREAM & !fill.full & fill.landed < LINE_COUNT
==>
begin
  fill.full := true;
  fill.data := nand_data[fill.lpn][fill.landed];
end;

rule "write-back line register free"
  wb.state = WB_READ & wb.line < LINE_COUNT & !wb.want & !wb.busy
==>
begin
  wb.want := true;
end;

-- map update and slot end are taken with the program status
rule "program passes"
  wb.state = WB_PROGRAM
==>
var f : Frame;
begin
  nand_data[wb.lpn] := wb_buffer;
  undefine wb_buffer;
  f := wb.frame;
  if frames[f].state != FRAME_PINNED | frames[f].lpn != wb.lpn then
    error "program status for a frame that is not pinned";
  end;
  cover "frame stays dirty at program pass" dirty_any(f);
  if FIX_WB_DIRTY then
    frames[f].state := FRAME_VALID;
  else
    undefine frames[f];
    frames[f].state := FRAME_FREE;
  end;
  undefine wb;
  wb.state := WB_IDLE;
end;

-- one clk cycle, every decision taken from the state at its start

rule "clock"
  true
==>
var now_wcb : Buffer;
var now_writer : Writer;
var now_fill : Fill;
var now_victim : Candidate;
var now_evict : Candidate;
var head : Request;
var look_hit : boolean;
var look_filling : boolean;
var hit_ready : boolean;
var look_frame : Frame;
var look_match : EntrySet;
var any_match : boolean;
var free_count : 0..WCB_COUNT;
var read_go : boolean;
var read_miss : boolean;
var write_go : boolean;
var write_alloc : boolean;
var write_index : Entry;
var write_block : boolean;
var lw_grant : boolean;
var merge_hit : EntrySet;
var any_merge : boolean;
var merge_entry : Entry;
var wb_read_go : boolean;
var victim_ok : boolean;
var evict_ok : boolean;
var next_victim : Candidate;
var next_evict : Candidate;
var any_free_frame : boolean;
var release : EntrySet;
var busy_now : array [Frame] of boolean;
var next_port : PortStage;
var next_bank : BankStage;
var data : boolean;
var mask : boolean;
var credit_return : boolean;
var popped : boolean;
begin
  now_wcb := wcb;
  now_writer := writer;
  now_fill := fill;
  now_victim := victim;
  now_evict := evict;
  free_count := free_entries();

  -- lookup of the head register
  read_go := false;
  read_miss := false;
  write_go := false;
  write_block := false;
  any_match := false;
  look_hit := false;
  look_filling := false;
  hit_ready := false;
  for e : Entry do
    look_match[e] := false;
  end;
  if head_valid then
    head := fifo[0];
    look_hit := resident(head.lpn);
    if look_hit then
      look_frame := frame_of(head.lpn);
      look_filling := frames[look_frame].state = FRAME_FILL;
    end;
    if look_filling then
      hit_ready := head.line < now_fill.landed;
    else
      hit_ready := look_hit;
    end;
    for e : Entry do
      look_match[e] := entry_holds(e, head.lpn, head.line);
      if look_match[e] then
        any_match := true;
      end;
    end;
    if head.write then
      if FIX_LINE_WAIT & now_writer.busy then
        if now_writer.lpn = head.lpn & now_writer.line = head.line then
          write_block := true;
          cover "write waits for the line writer" true;
        end;
      end;
      if !any_match & free_count = 0 then
        write_block := true;
      end;
      if FIX_COMMIT_WAIT & now_fill.state = FILL_COMMIT then
        write_block := true;
        cover "write waits in the commit cycle" true;
      end;
      write_go := !write_block;
      write_alloc := !any_match;
      if any_match then
        write_index := look_match[1] ? 1 : 0;
      else
        write_index := now_wcb[0].valid ? 1 : 0;
      end;
    else
      read_go := hit_ready;
      read_miss := !look_hit;
    end;
  end;

  -- line writer grant and the waiting entries that its fill line takes
  lw_grant := now_writer.busy & !read_go;
  any_merge := false;
  for e : Entry do
    merge_hit[e] := false;
    release[e] := false;
  end;
  if now_writer.busy & now_writer.fill then
    for e : Entry do
      if entry_holds(e, now_writer.lpn, now_writer.line) then
        if !now_wcb[e].ready then
          merge_hit[e] := true;
          any_merge := true;
          merge_entry := e;
        end;
      end;
    end;
  end;
  if lw_grant then
    if now_writer.fill then
      release := merge_hit;
    elsif FIX_FLUSH_HOLD then
      release[now_writer.entry] := true;
    end;
  end;
  if now_writer.busy & read_go then
    cover "line write loses the bank port to a read" true;
  end;

  wb_read_go := false;
  if wb.state = WB_READ then
    wb_read_go := wb.want & !read_go & !now_writer.busy;
  end;

  -- victim commit with the candidates of the last cycle
  victim_ok := false;
  evict_ok := false;
  if now_fill.state = FILL_COMMIT then
    if victim.valid then
      if !FIX_COMMIT_CHECK then
        victim_ok := true;
      elsif frames[victim.frame].state = FRAME_FREE then
        victim_ok := true;
      else
        victim_ok := clean(victim.frame);
      end;
    end;
    if evict.valid & wb.state = WB_IDLE then
      if !FIX_COMMIT_CHECK then
        evict_ok := true;
      elsif movable(evict.frame) then
        evict_ok := dirty_any(evict.frame);
      end;
    end;
    if victim_ok & read_go then
      cover "read in the commit cycle hits the victim's old page" look_frame = victim.frame;
    end;
  end;

  -- candidates for the next cycle
  undefine next_victim;
  undefine next_evict;
  next_victim.valid := false;
  next_evict.valid := false;
  any_free_frame := false;
  for f : Frame do
    if frames[f].state = FRAME_FREE then
      any_free_frame := true;
      if !next_victim.valid then
        next_victim.valid := true;
        next_victim.frame := f;
      end;
    end;
  end;
  for f : Frame do
    if !next_victim.valid & clean(f) then
      next_victim.valid := true;
      next_victim.frame := f;
    end;
  end;
  if !any_free_frame & wb.state = WB_IDLE then
    for f : Frame do
      if !next_evict.valid & movable(f) then
        if dirty_any(f) then
          next_evict.valid := true;
          next_evict.frame := f;
        end;
      end;
    end;
  end;
  credit_return := FIX_CREDIT & free_count > credits_out;

  -- read-hit budget, counted from the first cycle in which the read was visible
  if read_go & !isundefined(read_age) then
    if read_age + PIPE_EDGES > HIT_EDGES then
      error "read hit answered past its budget";
    end;
    cover "read hit with nothing ahead" read_age = 1;
    cover "read hit loses a cycle behind a waiting write" read_age = 2;
  end;

  -- word select and response
  if response.stage = 2 then
    data := response.data;
    if FIX_WCB_OVERLAY & !FIX_CARRY_BYTES then
      for e : Entry do
        if entry_holds(e, read.lpn, read.line) then
          if now_wcb[e].mask then
            data := now_wcb[e].data;
          end;
        end;
      end;
    end;
    if data != read.expected then
      error "read returned data other than the last write before it";
    end;
    undefine response;
    response.stage := 0;
    undefine read;
    host_reading := false;
  elsif response.stage = 1 then
    response.stage := 2;
  end;

  -- bank access at the end of the cycle
  switch bank.op
  case OP_NONE:
  case OP_READ:
    response.stage := 1;
    if bank.mask then
      response.data := bank.data;
    else
      response.data := frames[bank.frame].data[bank.line];
    end;
  case OP_FILL_WRITE:
    if frames[bank.frame].state = FRAME_FREE | frames[bank.frame].state = FRAME_PINNED |
       frames[bank.frame].lpn != bank.lpn then
      error "fill line write into a frame that does not hold its page";
    end;
    frames[bank.frame].data[bank.line] := bank.data;
  case OP_FLUSH_WRITE:
    if frames[bank.frame].state = FRAME_FREE | frames[bank.frame].lpn != bank.lpn then
      error "flush line write into a frame that holds another page";
    end;
    if frames[bank.frame].state = FRAME_PINNED & bank.mask then
      cover "write lands in a pinned frame after its line went out"
        !isundefined(wb_buffer[bank.line]);
    end;
    if bank.mask then
      frames[bank.frame].data[bank.line] := bank.data;
    end;
  case OP_WB_READ:
    if frames[bank.frame].state != FRAME_PINNED | frames[bank.frame].lpn != wb.lpn then
      error "write-back read of a frame that is not pinned";
    end;
    wb_buffer[bank.line] := frames[bank.frame].data[bank.line];
    wb.busy := false;
    if bank.line = LINE_COUNT - 1 then
      wb.state := WB_PROGRAM;
      undefine wb.line;
      undefine wb.want;
      undefine wb.busy;
    end;
  end;

  -- bank operation register to the bank registers, with the entry bytes read a cycle after the decision
  undefine next_bank;
  next_bank.op := port.op;
  switch port.op
  case OP_NONE:
  case OP_READ:
    next_bank.frame := port.frame;
    next_bank.line := port.line;
    if FIX_OVERLAY_DELAY then
      mask := false;
      for e : Entry do
        if port.select[e] then
          if now_wcb[e].mask then
            mask := true;
            data := now_wcb[e].data;
          end;
        end;
      end;
    else
      mask := port.mask;
      if mask then
        data := port.data;
      end;
    end;
    next_bank.mask := mask & FIX_WCB_OVERLAY & FIX_CARRY_BYTES;
    if next_bank.mask then
      next_bank.data := data;
    end;
  case OP_FILL_WRITE, OP_FLUSH_WRITE:
    next_bank.frame := port.frame;
    next_bank.lpn := port.lpn;
    next_bank.line := port.line;
    if !FIX_DRAIN_DELAY then
      mask := port.mask;
      if mask then
        data := port.data;
      end;
    elsif port.drain_valid then
      mask := now_wcb[port.drain_entry].mask;
      if mask then
        data := now_wcb[port.drain_entry].data;
      end;
    else
      mask := false;
    end;
    if port.op = OP_FILL_WRITE then
      next_bank.mask := true;
      next_bank.data := mask ? data : port.fill_data;
    else
      next_bank.mask := mask;
      if mask then
        next_bank.data := data;
      end;
    end;
    -- a freed entry keeps its bytes only until this read
    if port.drain_valid then
      if !now_wcb[port.drain_entry].valid then
        undefine wcb[port.drain_entry].mask;
        undefine wcb[port.drain_entry].data;
      end;
    end;
  case OP_WB_READ:
    next_bank.frame := port.frame;
    next_bank.line := port.line;
  end;
  bank := next_bank;

  -- decision into the bank operation register: host read, line write, write-back read
  undefine next_port;
  if read_go then
    next_port.op := OP_READ;
    next_port.frame := look_frame;
    next_port.line := head.line;
    if FIX_OVERLAY_DELAY then
      next_port.select := look_match;
    else
      next_port.mask := false;
      for e : Entry do
        if look_match[e] then
          if now_wcb[e].mask then
            next_port.mask := true;
            next_port.data := now_wcb[e].data;
          end;
        end;
      end;
    end;
    read.lpn := head.lpn;
    read.line := head.line;
    read.expected := mark = MARK_LATEST & head.lpn = mark_lpn & head.line = mark_line;
    cover "read hit on a pinned frame" frames[look_frame].state = FRAME_PINNED;
    cover "read of an overwritten marked byte"
      mark = MARK_OVERWRITTEN & head.lpn = mark_lpn & head.line = mark_line;
    for e : Entry do
      if look_match[e] then
        cover "read overlays a buffered write" now_wcb[e].ready;
        cover "read meets an entry under its flush"
          now_writer.busy & !now_writer.fill & now_writer.entry = e;
        cover "read meets a write whose bytes are not stored yet" store.valid & store.entry = e;
      end;
    end;
  elsif lw_grant then
    next_port.frame := now_writer.frame;
    next_port.lpn := now_writer.lpn;
    next_port.line := now_writer.line;
    if now_writer.fill then
      next_port.op := OP_FILL_WRITE;
      next_port.fill_data := now_fill.data;
      next_port.drain_valid := any_merge;
      if any_merge then
        next_port.drain_entry := merge_entry;
        cover "fill line takes a write whose bytes are not stored yet"
          store.valid & store.entry = merge_entry;
      end;
    else
      next_port.op := OP_FLUSH_WRITE;
      next_port.drain_valid := true;
      next_port.drain_entry := now_writer.entry;
      cover "flush takes a write whose bytes are not stored yet"
        store.valid & store.entry = now_writer.entry;
    end;
    if !FIX_DRAIN_DELAY then
      next_port.mask := false;
      if next_port.drain_valid then
        next_port.mask := now_wcb[next_port.drain_entry].mask;
        if next_port.mask then
          next_port.data := now_wcb[next_port.drain_entry].data;
        end;
      end;
    end;
  elsif wb_read_go then
    next_port.op := OP_WB_READ;
    next_port.frame := wb.frame;
    next_port.line := wb.line;
  else
    next_port.op := OP_NONE;
  end;
  port := next_port;

  if wb_read_go then
    wb.want := false;
    wb.busy := true;
    wb.line := wb.line + 1;
  end;

  -- entry bytes and mask, stored a cycle after the entry state
  if store.valid then
    if now_wcb[store.entry].valid then
      if store.alloc then
        wcb[store.entry].mask := store.mask;
        if store.mask then
          wcb[store.entry].data := store.data;
        end;
      elsif store.mask then
        wcb[store.entry].mask := true;
        wcb[store.entry].data := store.data;
      end;
    end;
  end;
  undefine store;
  store.valid := write_go;
  if write_go then
    store.entry := write_index;
    store.alloc := write_alloc;
    store.mask := head.mask;
    if head.mask then
      store.data := head.data;
    end;
  end;

  -- line writer, a fill line before a flush
  if !now_writer.busy then
    if now_fill.state = FILL_STREAM & now_fill.full then
      writer.busy := true;
      writer.fill := true;
      writer.frame := now_fill.frame;
      writer.lpn := now_fill.lpn;
      writer.line := now_fill.landed;
    else
      for e : Entry do
        if !writer.busy & now_wcb[e].valid then
          if now_wcb[e].ready then
            writer.busy := true;
            writer.fill := false;
            writer.entry := e;
            writer.frame := now_wcb[e].frame;
            writer.lpn := now_wcb[e].lpn;
            writer.line := now_wcb[e].line;
            if !FIX_FLUSH_HOLD then
              release[e] := true;
            end;
          end;
        end;
      end;
    end;
  elsif lw_grant then
    undefine writer;
    writer.busy := false;
  end;

  -- entry state
  for f : Frame do
    busy_now[f] := exists e : Entry do now_wcb[e].valid & now_wcb[e].ready & now_wcb[e].frame = f end;
  end;
  for e : Entry do
    if write_go & write_alloc & write_index = e then
      wcb[e].valid := true;
      wcb[e].ready := hit_ready;
      wcb[e].need_fill := !look_hit;
      wcb[e].lpn := head.lpn;
      wcb[e].line := head.line;
      if hit_ready then
        wcb[e].frame := look_frame;
      else
        undefine wcb[e].frame;
      end;
      undefine wcb[e].mask;
      undefine wcb[e].data;
    elsif release[e] then
      mask := wcb[e].mask;
      if mask then
        data := wcb[e].data;
      end;
      clear_entry(e);
      wcb[e].mask := mask;
      if mask then
        wcb[e].data := data;
      end;
    elsif victim_ok & now_wcb[e].valid then
      if now_wcb[e].lpn = now_fill.lpn then
        wcb[e].need_fill := false;
      end;
    end;
  end;

  -- busy flags from the next entry state, so that they never lag the entries
  for f : Frame do
    if FIX_BUSY_NEXT then
      frame_busy[f] := exists e : Entry do wcb[e].valid & wcb[e].ready & wcb[e].frame = f end;
    else
      frame_busy[f] := busy_now[f];
    end;
  end;

  -- dirty bitmaps take every set and clear a cycle late, and a set wins over a clear
  for f : Frame do
    if dirty_clear[f] then
      for n : Line do
        frames[f].dirty[n] := dirty_set.valid & dirty_set.frame = f & dirty_set.line = n;
      end;
    elsif dirty_set.valid & dirty_set.frame = f then
      frames[f].dirty[dirty_set.line] := true;
    end;
  end;
  undefine dirty_set;
  dirty_set.valid := lw_grant & (!now_writer.fill | any_merge);
  if dirty_set.valid then
    dirty_set.frame := now_writer.frame;
    dirty_set.line := now_writer.line;
  end;
  for f : Frame do
    dirty_clear[f] := (victim_ok & victim.frame = f) | (evict_ok & evict.frame = f);
  end;

  -- frame state
  if victim_ok then
    frames[victim.frame].state := FRAME_FILL;
    frames[victim.frame].lpn := now_fill.lpn;
  end;
  if evict_ok then
    frames[evict.frame].state := FRAME_PINNED;
    wb.state := WB_READ;
    wb.frame := evict.frame;
    wb.lpn := frames[evict.frame].lpn;
    wb.line := 0;
    wb.want := false;
    wb.busy := false;
  end;
  if now_fill.state = FILL_STREAM & now_fill.landed = LINE_COUNT then
    frames[now_fill.frame].state := FRAME_VALID;
  end;
  victim := next_victim;
  evict := next_evict;

  -- fill engine, a read miss at the head before the entries that wait for a fill
  switch now_fill.state
  case FILL_IDLE:
    if read_miss then
      fill.state := FILL_VICTIM;
      fill.lpn := head.lpn;
    else
      for e : Entry do
        if fill.state = FILL_IDLE & now_wcb[e].valid then
          if now_wcb[e].need_fill then
            fill.state := FILL_VICTIM;
            fill.lpn := now_wcb[e].lpn;
          end;
        end;
      end;
    end;
  case FILL_VICTIM:
    if now_victim.valid | now_evict.valid then
      fill.state := FILL_COMMIT;
    end;
  case FILL_COMMIT:
    if victim_ok then
      fill.state := FILL_STREAM;
      fill.frame := now_victim.frame;
      fill.landed := 0;
      fill.full := false;
    else
      fill.state := FILL_VICTIM;
    end;
  case FILL_STREAM:
    if now_fill.landed = LINE_COUNT then
      undefine fill;
      fill.state := FILL_IDLE;
    elsif lw_grant & now_writer.fill then
      fill.landed := now_fill.landed + 1;
      fill.full := false;
      undefine fill.data;
    end;
  end;

  -- one credit a cycle while free entries outnumber the credits out
  if FIX_CREDIT & write_go then
    credits_out := credits_out - 1;
  end;
  if credit_return then
    credits_out := credits_out + 1;
    host_credits := host_credits + 1;
  end;

  -- marked byte order, as writes leave the fifo
  if write_go & head.mask & mark != MARK_UNUSED then
    if head.lpn = mark_lpn & head.line = mark_line then
      if head.data then
        mark := MARK_LATEST;
      elsif mark = MARK_LATEST then
        mark := MARK_OVERWRITTEN;
      end;
    end;
  end;

  -- a read that waits at the head is a miss and is not held to the budget
  if head_valid & !head.write then
    undefine read_age;
  end;

  -- pop, and the head register loads the next entry in the same cycle
  popped := read_go | write_go;
  if popped then
    pop_fifo();
  end;
  if read_in_fifo() & !isundefined(read_age) then
    if read_age < AGE_LIMIT then
      read_age := read_age + 1;
    end;
  end;
  if FIX_HEAD_REFILL | !popped then
    head_valid := fifo_count > 0;
  else
    head_valid := false;
  end;

  pushed := false;
end;

startstate "reset"
begin
  host_credits := 0;
  host_reading := false;
  pushed := false;
  undefine fifo;
  fifo_count := 0;
  head_valid := false;
  undefine read_age;
  for f : Frame do
    undefine frames[f];
    frames[f].state := FRAME_FREE;
  end;
  undefine victim;
  victim.valid := false;
  undefine evict;
  evict.valid := false;
  undefine dirty_set;
  dirty_set.valid := false;
  for f : Frame do
    dirty_clear[f] := false;
    frame_busy[f] := false;
  end;
  for e : Entry do
    clear_entry(e);
  end;
  undefine store;
  store.valid := false;
  credits_out := 0;
  undefine writer;
  writer.busy := false;
  undefine fill;
  fill.state := FILL_IDLE;
  undefine port;
  port.op := OP_NONE;
  undefine bank;
  bank.op := OP_NONE;
  undefine response;
  response.stage := 0;
  undefine read;
  undefine wb;
  wb.state := WB_IDLE;
  undefine wb_buffer;
  for l : Lpn do
    for n : Line do
      nand_data[l][n] := false;
    end;
  end;
  mark := MARK_UNUSED;
  undefine mark_lpn;
  undefine mark_line;
end;

-- properties

invariant "one frame per page"
  forall f : Frame do forall g : Frame do
    (f != g & frames[f].state != FRAME_FREE & frames[g].state != FRAME_FREE)
    -> frames[f].lpn != frames[g].lpn
  end end;

invariant "pinned frame belongs to the write-back slot"
  forall f : Frame do
    frames[f].state = FRAME_PINNED ->
    (wb.state != WB_IDLE & wb.frame = f & wb.lpn = frames[f].lpn)
  end;

invariant "one entry per line"
  forall e : Entry do forall d : Entry do
    (e != d & wcb[e].valid & wcb[d].valid) ->
    !(wcb[e].lpn = wcb[d].lpn & wcb[e].line = wcb[d].line)
  end end;

invariant "ready entry's frame holds its page"
  forall e : Entry do
    (wcb[e].valid & wcb[e].ready) ->
    (frames[wcb[e].frame].state != FRAME_FREE & frames[wcb[e].frame].lpn = wcb[e].lpn)
  end;

invariant "credits cover the write-combining entries"
  FIX_CREDIT ->
  (credits_out <= free_entries() & credits_out = host_credits + fifo_writes());

liveness "every request completes"
  fifo_count = 0 & !host_reading & free_entries() = WCB_COUNT & !writer.busy &
  fill.state = FILL_IDLE & wb.state = WB_IDLE & port.op = OP_NONE & bank.op = OP_NONE;
