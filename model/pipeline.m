-- sizes
-- one frame, so every miss evicts, and one write-back slot
const
  PAGE_COUNT : 2;
  FRAME_COUNT : 1;
  LINE_COUNT : 2;
  BYTE_COUNT : 2;
  WCB_COUNT : 2;
  FIFO_DEPTH : 3;

-- fixes, each false reproduces the plan without it
  FIX_WB_DIRTY : true;
  FIX_WCB_OVERLAY : true;
  FIX_CREDIT : true;
  FIX_FLUSH_HOLD : true;
  FIX_CARRY_BYTES : true;
  FIX_REWRITE : true;
  FIX_VICTIM_PENDING : true;

type
  Lpn : scalarset(PAGE_COUNT);
  Frame : scalarset(FRAME_COUNT);
  Line : 0..LINE_COUNT-1;
  Byte : 0..BYTE_COUNT-1;
  Entry : 0..WCB_COUNT-1;
  FifoIndex : 0..FIFO_DEPTH-1;

  -- a byte is true when it holds the one marked write
  LineData : array [Byte] of boolean;
  ByteMask : array [Byte] of boolean;
  LineSet : array [Line] of boolean;
  PageData : array [Line] of LineData;
  EntrySet : array [Entry] of boolean;

  Request : record
    write : boolean;
    lpn : Lpn;
    line : Line;
    mask : ByteMask;
    data : LineData;
  end;

  Capture : enum { CAPTURE_NONE, CAPTURE_FILL, CAPTURE_FLUSH };
  WcbEntry : record
    valid : boolean;
    lpn : Lpn;
    line : Line;
    mask : ByteMask;
    data : LineData;
    capture : Capture;
    rewritten : boolean;
  end;

  FrameState : enum { FRAME_FREE, FRAME_FILL, FRAME_VALID, FRAME_PINNED };
  FrameEntry : record
    state : FrameState;
    lpn : Lpn;
    landed : LineSet;
    dirty : LineSet;
    data : PageData;
  end;

  BankOp : enum { OP_NONE, OP_READ, OP_FILL_WRITE, OP_FLUSH_WRITE, OP_WB_READ };
  FillState : enum { FILL_IDLE, FILL_VICTIM, FILL_WAIT, FILL_LINES };
  WbState : enum { WB_IDLE, WB_READ, WB_STATUS };
  Mark : enum { MARK_UNUSED, MARK_QUEUED, MARK_LATEST, MARK_OVERWRITTEN };

var
  -- host side of the request fifo
  host_credits : 0..WCB_COUNT;
  host_reading : boolean;
  host_read_lpn : Lpn;
  host_read_line : Line;
  pushed : boolean;
  fifo : array [FifoIndex] of Request;
  fifo_count : 0..FIFO_DEPTH;

  -- tables
  frames : array [Frame] of FrameEntry;
  wcb : array [Entry] of WcbEntry;
  credits_out : 0..WCB_COUNT;

  -- bank address register
  bank : record op : BankOp; frame : Frame; line : Line; end;

  -- read from bank address register to word select
  read_stage : 0..3;
  read_frame : Frame;
  read_line : Line;
  read_mask : ByteMask;
  read_carry : LineData;
  read_capture : LineData;
  read_expected : LineData;
  read_lpn : Lpn;

  -- fill engine and its line register
  fill : record state : FillState; lpn : Lpn; frame : Frame; next_line : Line; end;
  fill_reg : record valid : boolean; line : Line; data : LineData; entries : EntrySet; end;

  -- flush line register
  flush_reg : record
    valid : boolean;
    entry : Entry;
    lpn : Lpn;
    frame : Frame;
    line : Line;
    mask : ByteMask;
    data : LineData;
  end;

  -- write-back slot and its line register
  wb : record state : WbState; lpn : Lpn; frame : Frame; line : Line; all_read : boolean; end;
  wb_reg : record valid : boolean; line : Line; data : LineData; end;
  wb_buffer : PageData;

  -- checker state
  nand_data : array [Lpn] of PageData;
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

function flush_pending(f : Frame) : boolean;
begin
  return flush_reg.valid & flush_reg.frame = f;
end;

procedure clear_entry(e : Entry);
begin
  undefine wcb[e];
  wcb[e].valid := false;
end;

procedure overlay(var data : LineData; mask : ByteMask; bytes : LineData);
begin
  for b : Byte do
    if mask[b] then
      data[b] := bytes[b];
    end;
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

-- an entry leaves the buffer at the bank write of its bytes, unless a write merged into it since
procedure release_entry(e : Entry);
begin
  if FIX_REWRITE & wcb[e].rewritten then
    wcb[e].capture := CAPTURE_NONE;
    wcb[e].rewritten := false;
  else
    clear_entry(e);
  end;
end;

procedure take_frame(f : Frame);
begin
  frames[f].state := FRAME_FILL;
  frames[f].lpn := fill.lpn;
  for n : Line do
    frames[f].landed[n] := false;
    frames[f].dirty[n] := false;
  end;
  fill.frame := f;
  fill.next_line := 0;
  fill.state := FILL_LINES;
end;

-- host pushes, at most one a cycle, since the fifo write pointer crosses from the slower hclk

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
    host_read_lpn := l;
    host_read_line := n;
    pushed := true;
  end;
end;

-- byte 0 stands for every byte, since the design treats them alike
-- a write pushed during a read is a pending chunk of another address, the host port overlays its own
ruleset l : Lpn; n : Line; low : boolean; high : boolean; marked : boolean do
  rule "host pushes write"
    !pushed & fifo_count < FIFO_DEPTH & (host_credits > 0 | !FIX_CREDIT) &
    (!host_reading | l != host_read_lpn | n != host_read_line) &
    (low | high) & BYTE_COUNT = 2 & (!marked | (mark = MARK_UNUSED & low))
  ==>
  begin
    fifo[fifo_count].write := true;
    fifo[fifo_count].lpn := l;
    fifo[fifo_count].line := n;
    fifo[fifo_count].mask[0] := low;
    fifo[fifo_count].mask[1] := high;
    for b : Byte do
      if fifo[fifo_count].mask[b] then
        fifo[fifo_count].data[b] := marked & b = 0;
      end;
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

-- nand side and flush issue, any cycle

rule "fill line lands"
  fill.state = FILL_LINES & !fill_reg.valid & !frames[fill.frame].landed[fill.next_line]
==>
begin
  fill_reg.valid := true;
  fill_reg.line := fill.next_line;
  fill_reg.data := nand_data[fill.lpn][fill.next_line];
  for e : Entry do
    fill_reg.entries[e] := false;
    if wcb[e].valid & wcb[e].capture = CAPTURE_NONE &
       wcb[e].lpn = fill.lpn & wcb[e].line = fill.next_line then
      overlay(fill_reg.data, wcb[e].mask, wcb[e].data);
      if FIX_FLUSH_HOLD then
        fill_reg.entries[e] := true;
        wcb[e].capture := CAPTURE_FILL;
        wcb[e].rewritten := false;
      else
        clear_entry(e);
      end;
    end;
  end;
  if fill.next_line < LINE_COUNT - 1 then
    fill.next_line := fill.next_line + 1;
  end;
end;

ruleset e : Entry do
  rule "flush issue"
    !flush_reg.valid & wcb[e].valid & wcb[e].capture = CAPTURE_NONE &
    line_ready(wcb[e].lpn, wcb[e].line)
  ==>
  begin
    flush_reg.valid := true;
    flush_reg.entry := e;
    flush_reg.lpn := wcb[e].lpn;
    flush_reg.frame := frame_of(wcb[e].lpn);
    flush_reg.line := wcb[e].line;
    flush_reg.mask := wcb[e].mask;
    flush_reg.data := wcb[e].data;
    if FIX_FLUSH_HOLD then
      wcb[e].capture := CAPTURE_FLUSH;
      wcb[e].rewritten := false;
    else
      clear_entry(e);
    end;
  end;
end;

rule "die takes write-back line"
  wb_reg.valid
==>
begin
  wb_buffer[wb_reg.line] := wb_reg.data;
  if wb_reg.line = LINE_COUNT - 1 then
    wb.state := WB_STATUS;
  end;
  undefine wb_reg;
  wb_reg.valid := false;
end;

rule "program passes"
  wb.state = WB_STATUS
==>
var f : Frame;
begin
  nand_data[wb.lpn] := wb_buffer;
  undefine wb_buffer;
  f := wb.frame;
  if frames[f].state != FRAME_PINNED | frames[f].lpn != wb.lpn then
    error "program status for a frame that is not pinned";
  end;
  cover "frame stays dirty at program pass" any_dirty(f);
  if FIX_WB_DIRTY then
    frames[f].state := FRAME_VALID;
  else
    frames[f].state := FRAME_FREE;
  end;
  undefine wb;
  wb.state := WB_IDLE;
end;

-- one clk cycle

rule "clock"
  true
==>
var data : LineData;
var hit : boolean;
var merged : boolean;
var read_next : boolean;
var f : Frame;
begin
  -- word select into the response register
  if read_stage = 3 then
    data := read_capture;
    if FIX_CARRY_BYTES then
      overlay(data, read_mask, read_carry);
    elsif FIX_WCB_OVERLAY then
      for e : Entry do
        if wcb[e].valid & wcb[e].lpn = read_lpn & wcb[e].line = read_line then
          overlay(data, wcb[e].mask, wcb[e].data);
        end;
      end;
    end;
    for b : Byte do
      if data[b] != read_expected[b] then
        error "read returned data other than the last write before it";
      end;
    end;
    read_stage := 0;
    undefine read_frame;
    undefine read_line;
    undefine read_lpn;
    undefine read_mask;
    undefine read_carry;
    undefine read_capture;
    undefine read_expected;
    host_reading := false;
    undefine host_read_lpn;
    undefine host_read_line;
  end;

  -- capture at the bank
  if read_stage = 2 then
    read_stage := 3;
  end;

  -- lookup on the fifo head
  read_next := false;
  if fifo_count > 1 & fifo[0].write then
    for i : FifoIndex do
      if i < fifo_count then
        if !fifo[i].write then
          error "read queued behind a write";
        end;
      end;
    end;
  end;
  if fifo_count > 0 then
    alias head : fifo[0] do
      if head.write then
        merged := false;
        for e : Entry do
          if !merged & wcb[e].valid & wcb[e].lpn = head.lpn & wcb[e].line = head.line then
            overlay(wcb[e].data, head.mask, head.data);
            for b : Byte do
              if head.mask[b] then
                wcb[e].mask[b] := true;
              end;
            end;
            if wcb[e].capture != CAPTURE_NONE then
              wcb[e].rewritten := true;
              cover "write merges into an entry under a line write" true;
            end;
            merged := true;
          end;
        end;
        for e : Entry do
          if !merged & !wcb[e].valid then
            wcb[e].valid := true;
            wcb[e].lpn := head.lpn;
            wcb[e].line := head.line;
            wcb[e].mask := head.mask;
            wcb[e].data := head.data;
            wcb[e].capture := CAPTURE_NONE;
            wcb[e].rewritten := false;
            merged := true;
          end;
        end;
        if !merged then
          error "write waits at the head of the request fifo";
        end;
        for b : Byte do
          if head.mask[b] & mark != MARK_UNUSED &
             head.lpn = mark_lpn & head.line = mark_line & b = 0 then
            if head.data[b] then
              mark := MARK_LATEST;
            elsif mark = MARK_LATEST then
              mark := MARK_OVERWRITTEN;
            end;
          end;
        end;
        if FIX_CREDIT then
          credits_out := credits_out - 1;
        end;
        pop_fifo();
      else
        hit := line_ready(head.lpn, head.line);
        if hit then
          read_next := true;
          read_frame := frame_of(head.lpn);
          read_line := head.line;
          read_lpn := head.lpn;
          for b : Byte do
            read_mask[b] := false;
            read_expected[b] := mark = MARK_LATEST & head.lpn = mark_lpn &
                                head.line = mark_line & b = 0;
          end;
          cover "read hit on a pinned frame" frames[read_frame].state = FRAME_PINNED;
          cover "read of an overwritten marked byte"
            mark = MARK_OVERWRITTEN & head.lpn = mark_lpn & head.line = mark_line;
          if FIX_WCB_OVERLAY & FIX_CARRY_BYTES then
            for e : Entry do
              if wcb[e].valid & wcb[e].lpn = head.lpn & wcb[e].line = head.line then
                cover "read meets a held flush" wcb[e].capture = CAPTURE_FLUSH;
                cover "read overlays a buffered write" wcb[e].capture = CAPTURE_NONE;
                overlay(read_carry, wcb[e].mask, wcb[e].data);
                for b : Byte do
                  if wcb[e].mask[b] then
                    read_mask[b] := true;
                  end;
                end;
              end;
            end;
          end;
          pop_fifo();
        elsif fill.state = FILL_IDLE & !resident(head.lpn) then
          fill.state := FILL_VICTIM;
          fill.lpn := head.lpn;
        end;
      end;
    end;
  end;

  -- bank operation at the end of the cycle
  switch bank.op
  case OP_NONE:
  case OP_READ:
    read_capture := frames[bank.frame].data[bank.line];
    read_stage := 2;
  case OP_FILL_WRITE:
    if frames[bank.frame].state != FRAME_FILL | frames[bank.frame].lpn != fill.lpn then
      error "fill line write into a frame that is not filling";
    end;
    frames[bank.frame].data[bank.line] := fill_reg.data;
    frames[bank.frame].landed[bank.line] := true;
    merged := false;
    for e : Entry do
      if fill_reg.entries[e] then
        merged := true;
        release_entry(e);
      end;
    end;
    if merged then
      frames[bank.frame].dirty[bank.line] := true;
    end;
    undefine fill_reg;
    fill_reg.valid := false;
    if forall n : Line do frames[bank.frame].landed[n] end then
      frames[bank.frame].state := FRAME_VALID;
      undefine frames[bank.frame].landed;
      undefine fill;
      fill.state := FILL_IDLE;
    end;
  case OP_FLUSH_WRITE:
    if frames[bank.frame].state = FRAME_FREE | frames[bank.frame].lpn != flush_reg.lpn then
      error "flush line write into a frame that holds another page";
    end;
    cover "write lands in a pinned frame after its line went out"
      frames[bank.frame].state = FRAME_PINNED & (wb.all_read | wb.line > bank.line);
    overlay(frames[bank.frame].data[bank.line], flush_reg.mask, flush_reg.data);
    frames[bank.frame].dirty[bank.line] := true;
    if FIX_FLUSH_HOLD then
      release_entry(flush_reg.entry);
    end;
    undefine flush_reg;
    flush_reg.valid := false;
  case OP_WB_READ:
    if frames[bank.frame].state != FRAME_PINNED | frames[bank.frame].lpn != wb.lpn then
      error "write-back read of a frame that is not pinned";
    end;
    wb_reg.valid := true;
    wb_reg.line := bank.line;
    wb_reg.data := frames[bank.frame].data[bank.line];
    if bank.line < LINE_COUNT - 1 then
      wb.line := bank.line + 1;
    else
      wb.all_read := true;
      undefine wb.line;
    end;
  end;

  -- bank port: host reads first, then fill, flush and write-back lines
  if read_next then
    cover "fill line loses the bank port to a read" fill_reg.valid;
    cover "flush loses the bank port to a read" flush_reg.valid;
    bank.op := OP_READ;
    bank.frame := read_frame;
    bank.line := read_line;
    read_stage := 1;
  elsif fill_reg.valid & bank.op != OP_FILL_WRITE then
    bank.op := OP_FILL_WRITE;
    bank.frame := fill.frame;
    bank.line := fill_reg.line;
  elsif flush_reg.valid & bank.op != OP_FLUSH_WRITE then
    bank.op := OP_FLUSH_WRITE;
    bank.frame := flush_reg.frame;
    bank.line := flush_reg.line;
  elsif wb.state = WB_READ & !wb.all_read & !wb_reg.valid & bank.op != OP_WB_READ then
    bank.op := OP_WB_READ;
    bank.frame := wb.frame;
    bank.line := wb.line;
  else
    undefine bank;
    bank.op := OP_NONE;
  end;

  -- fill victim and write-back start
  switch fill.state
  case FILL_VICTIM:
    for g : Frame do
      if fill.state = FILL_VICTIM then
        if frames[g].state = FRAME_FREE then
          take_frame(g);
        elsif frames[g].state = FRAME_VALID & flush_pending(g) then
          cover "victim waits for its flush" FIX_VICTIM_PENDING;
        end;
        if fill.state = FILL_VICTIM & frames[g].state = FRAME_VALID &
           (!flush_pending(g) | !FIX_VICTIM_PENDING) then
          if !any_dirty(g) then
            take_frame(g);
          elsif wb.state = WB_IDLE then
            frames[g].state := FRAME_PINNED;
            for n : Line do
              frames[g].dirty[n] := false;
            end;
            wb.state := WB_READ;
            wb.lpn := frames[g].lpn;
            wb.frame := g;
            wb.line := 0;
            wb.all_read := false;
            fill.frame := g;
            fill.state := FILL_WAIT;
          end;
        end;
      end;
    end;
  case FILL_WAIT:
    f := fill.frame;
    if frames[f].state = FRAME_FREE then
      take_frame(f);
    elsif frames[f].state = FRAME_VALID then
      if any_dirty(f) | (flush_pending(f) & FIX_VICTIM_PENDING) then
        fill.state := FILL_VICTIM;
        undefine fill.frame;
      else
        take_frame(f);
      end;
    end;
  end;

  -- fills for write-combining entries of missing pages
  if fill.state = FILL_IDLE then
    for e : Entry do
      if fill.state = FILL_IDLE & wcb[e].valid & !resident(wcb[e].lpn) then
        fill.state := FILL_VICTIM;
        fill.lpn := wcb[e].lpn;
      end;
    end;
  end;

  -- one credit a cycle while free entries exceed outstanding credits
  if FIX_CREDIT & free_entries() > credits_out then
    credits_out := credits_out + 1;
    host_credits := host_credits + 1;
  end;

  pushed := false;
end;

startstate "reset"
begin
  host_credits := 0;
  host_reading := false;
  undefine host_read_lpn;
  undefine host_read_line;
  pushed := false;
  undefine fifo;
  fifo_count := 0;
  for f : Frame do
    undefine frames[f];
    frames[f].state := FRAME_FREE;
    for n : Line do
      for b : Byte do
        frames[f].data[n][b] := false;
      end;
    end;
  end;
  for e : Entry do
    clear_entry(e);
  end;
  credits_out := 0;
  undefine bank;
  bank.op := OP_NONE;
  read_stage := 0;
  undefine read_frame;
  undefine read_line;
  undefine read_lpn;
  undefine read_mask;
  undefine read_carry;
  undefine read_capture;
  undefine read_expected;
  undefine fill;
  fill.state := FILL_IDLE;
  undefine fill_reg;
  fill_reg.valid := false;
  undefine flush_reg;
  flush_reg.valid := false;
  undefine wb;
  wb.state := WB_IDLE;
  undefine wb_reg;
  wb_reg.valid := false;
  undefine wb_buffer;
  for l : Lpn do
    for n : Line do
      for b : Byte do
        nand_data[l][n][b] := false;
      end;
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

invariant "credits cover the write-combining entries"
  FIX_CREDIT ->
  (credits_out <= free_entries() & credits_out = host_credits + fifo_writes());

liveness "every request completes"
  fifo_count = 0 & !host_reading & free_entries() = WCB_COUNT &
  !fill_reg.valid & !flush_reg.valid & fill.state = FILL_IDLE & wb.state = WB_IDLE;
