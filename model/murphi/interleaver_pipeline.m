-- Interleaver writer and reader pipelines

const
  ROWS: 4;
  MARKER_PERIOD: 8;
  PERMUTE: 3;
  WRITE_STAGES: 3;
  READ_STAGES: 3;
  FRAME_TAGS: 4;

type
  row_t: 0..ROWS-1;
  block_t: 0..1;
  frame_t: 0..FRAME_TAGS-1;
  lane_t: enum { marker_slot, idle_slot, row_slot };

  write_t: record
    valid: boolean;
    block: block_t;
    row: row_t;
    frame: frame_t;
  end;

  read_t: record
    kind: lane_t;
    block: block_t;
    row: row_t;
    frame: frame_t;
  end;

var
  -- sequencer
  position: row_t;
  block_count: 0..MARKER_PERIOD-1;
  write_block: block_t;
  first_frame: boolean;
  frame: frame_t;

  -- pipelines, stage 1 nearest the sequencer
  write_pipe: array [1..WRITE_STAGES] of write_t;
  read_pipe: array [1..READ_STAGES] of read_t;

  -- SRAM contents, the frame of an unread row and undefined once read
  row_frame: array [block_t] of array [row_t] of frame_t;
  written: array [block_t] of 0..ROWS;
  read: array [block_t] of 0..ROWS;

  -- progress
  first_block_written: boolean;
  writing_started: boolean;
  reading_started: boolean;
  write_gap: 0..2;
  read_gap: 0..2;

startstate "reset"
begin
  position := 0;
  block_count := 0;
  write_block := 0;
  first_frame := true;
  frame := 0;
  for i: 1..WRITE_STAGES do
    write_pipe[i].valid := false;
    undefine write_pipe[i].block;
    undefine write_pipe[i].row;
    undefine write_pipe[i].frame;
  end;
  for i: 1..READ_STAGES do
    read_pipe[i].kind := idle_slot;
    undefine read_pipe[i].block;
    undefine read_pipe[i].row;
    undefine read_pipe[i].frame;
  end;
  undefine row_frame;
  for b: block_t do
    written[b] := 0;
    read[b] := 0;
  end;
  first_block_written := false;
  writing_started := false;
  reading_started := false;
  write_gap := 0;
  read_gap := 0;
end;

rule "cycle"
var
  port_a: write_t;
  port_b: read_t;
  step_write: write_t;
  step_read: read_t;
begin
  -- Sample the last pipeline stages, which address the SRAM ports in this cycle
  port_a := write_pipe[WRITE_STAGES];
  port_b := read_pipe[READ_STAGES];

  -- Check both ports against the SRAM contents at the start of the cycle
  if port_a.valid & port_b.kind = row_slot then
    if port_a.block = port_b.block & port_a.row = port_b.row then
      error "ports A and B address one row in a cycle";
    end;
    if port_a.block = port_b.block then
      error "ports A and B address one block in a cycle";
    end;
  end;
  if port_b.kind = row_slot then
    if !first_block_written then
      error "lane read before the first block was complete";
    end;
    if port_b.row = 0 & isundefined(row_frame[port_b.block][0]) then
      error "header row read before it was written";
    end;
    if written[port_b.block] < ROWS then
      error "block read before it was written in full";
    end;
    if isundefined(row_frame[port_b.block][port_b.row]) then
      error "row read twice in one frame";
    end;
    if row_frame[port_b.block][port_b.row] != port_b.frame then
      error "row holds another frame";
    end;
    if !reading_started & port_b.row != 0 then
      error "first row read is not the header";
    end;
  elsif reading_started then
    if port_b.kind = idle_slot then
      error "lane idle after the first frame";
    end;
    if read_gap = 1 then
      error "port B idle for two cycles";
    end;
  end;
  if port_a.valid then
    if read[port_a.block] > 0 then
      error "block written before it was read in full";
    end;
    if written[port_a.block] = ROWS then
      error "block overwritten before it was read";
    end;
    if !isundefined(row_frame[port_a.block][port_a.row]) then
      error "row written twice in one frame";
    end;
  elsif writing_started then
    if write_gap = 1 then
      error "port A idle for two cycles";
    end;
  end;

  -- Read on port B
  if port_b.kind = row_slot then
    undefine row_frame[port_b.block][port_b.row];
    read[port_b.block] := read[port_b.block] + 1;
    if read[port_b.block] = ROWS then
      written[port_b.block] := 0;
      read[port_b.block] := 0;
    end;
    reading_started := true;
    read_gap := 0;
  elsif reading_started then
    read_gap := read_gap + 1;
  end;

  -- Write on port A
  if port_a.valid then
    row_frame[port_a.block][port_a.row] := port_a.frame;
    written[port_a.block] := written[port_a.block] + 1;
    if written[port_a.block] = ROWS then
      first_block_written := true;
    end;
    writing_started := true;
    write_gap := 0;
  elsif writing_started then
    write_gap := write_gap + 1;
  end;

  -- Form the sequencer step. A marker holds the position and sends a bubble down both pipelines.
  if block_count = 0 then
    step_write.valid := false;
    undefine step_write.block;
    undefine step_write.row;
    undefine step_write.frame;
    step_read.kind := marker_slot;
    undefine step_read.block;
    undefine step_read.row;
    undefine step_read.frame;
  else
    step_write.valid := true;
    step_write.block := write_block;
    step_write.row := (position + 1) % ROWS;
    step_write.frame := frame;
    if first_frame then
      step_read.kind := idle_slot;
      undefine step_read.block;
      undefine step_read.row;
      undefine step_read.frame;
    else
      step_read.kind := row_slot;
      step_read.block := 1 - write_block;
      step_read.row := (PERMUTE * position) % ROWS;
      step_read.frame := (frame + FRAME_TAGS - 1) % FRAME_TAGS;
    end;
    if position = ROWS - 1 then
      position := 0;
      write_block := 1 - write_block;
      first_frame := false;
      frame := (frame + 1) % FRAME_TAGS;
    else
      position := position + 1;
    end;
  end;
  block_count := (block_count + 1) % MARKER_PERIOD;

  -- Advance both pipelines
  for k: 1..WRITE_STAGES do
    if k < WRITE_STAGES then
      write_pipe[WRITE_STAGES + 1 - k] := write_pipe[WRITE_STAGES - k];
    end;
  end;
  write_pipe[1] := step_write;
  for k: 1..READ_STAGES do
    if k < READ_STAGES then
      read_pipe[READ_STAGES + 1 - k] := read_pipe[READ_STAGES - k];
    end;
  end;
  read_pipe[1] := step_read;
end;

liveness "rows are written"
  writing_started;

liveness "lanes leave idle"
  reading_started;

cover "marker between a header write and its read"
  block_count = 0 & position = 0 & !first_frame;

cover "marker before the last frame position"
  block_count = 0 & position = ROWS - 1;
