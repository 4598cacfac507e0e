-- Readout credit loop

const
  RX_DEPTH: 4;
  CREDIT_INIT: 4;
  PREFETCH_DEPTH: 4;
  READ_STAGES: 3;
  WORD_STAGES: 1;
  CREDIT_STAGES: 2;
  SEQ_COUNT: 6;
  FILL_CYCLES: 6;
  LOOP_CYCLES: 4;

type
  seq_t: 0..SEQ_COUNT-1;
  word_t: record
    valid: boolean;
    seq: seq_t;
  end;

var
  -- partition
  read_seq: seq_t;
  read_pipe: array [1..READ_STAGES] of word_t;
  prefetch: array [0..PREFETCH_DEPTH-1] of seq_t;
  prefetch_count: 0..PREFETCH_DEPTH;
  credits: 0..CREDIT_INIT;

  -- boundary registers
  word_pipe: array [1..WORD_STAGES] of word_t;
  credit_pipe: array [1..CREDIT_STAGES] of boolean;

  -- top
  rx_fifo: array [0..RX_DEPTH-1] of seq_t;
  rx_count: 0..RX_DEPTH;
  take_seq: seq_t;

  -- progress counters
  backlog: 0..FILL_CYCLES;
  waiting: 0..LOOP_CYCLES;

function next_seq(s: seq_t): seq_t;
begin
  return (s + 1) % SEQ_COUNT;
end;

function reads_in_flight(): 0..READ_STAGES;
var n: 0..READ_STAGES;
begin
  n := 0;
  for i: 1..READ_STAGES do
    if read_pipe[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function words_in_flight(): 0..WORD_STAGES;
var n: 0..WORD_STAGES;
begin
  n := 0;
  for i: 1..WORD_STAGES do
    if word_pipe[i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function credits_in_flight(): 0..CREDIT_STAGES;
var n: 0..CREDIT_STAGES;
begin
  n := 0;
  for i: 1..CREDIT_STAGES do
    if credit_pipe[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Walk from the receive FIFO head back to the derandomizer, oldest word first
function words_contiguous(): boolean;
var s: seq_t;
begin
  s := take_seq;
  for i: 0..RX_DEPTH-1 do
    if i < rx_count then
      if rx_fifo[i] != s then
        return false;
      end;
      s := next_seq(s);
    end;
  end;
  for k: 1..WORD_STAGES do
    if word_pipe[WORD_STAGES + 1 - k].valid then
      if word_pipe[WORD_STAGES + 1 - k].seq != s then
        return false;
      end;
      s := next_seq(s);
    end;
  end;
  for i: 0..PREFETCH_DEPTH-1 do
    if i < prefetch_count then
      if prefetch[i] != s then
        return false;
      end;
      s := next_seq(s);
    end;
  end;
  for k: 1..READ_STAGES do
    if read_pipe[READ_STAGES + 1 - k].valid then
      if read_pipe[READ_STAGES + 1 - k].seq != s then
        return false;
      end;
      s := next_seq(s);
    end;
  end;
  return s = read_seq;
end;

startstate "reset"
begin
  read_seq := 0;
  for i: 1..READ_STAGES do
    read_pipe[i].valid := false;
    undefine read_pipe[i].seq;
  end;
  undefine prefetch;
  prefetch_count := 0;
  credits := CREDIT_INIT;
  for i: 1..WORD_STAGES do
    word_pipe[i].valid := false;
    undefine word_pipe[i].seq;
  end;
  for i: 1..CREDIT_STAGES do
    credit_pipe[i] := false;
  end;
  undefine rx_fifo;
  rx_count := 0;
  take_seq := 0;
  backlog := 0;
  waiting := 0;
end;

-- Run one clock cycle. The top writes a data row when take is true, and the derandomizer holds a word when stored is true.
ruleset take: boolean; stored: boolean do
  rule "cycle"
  var
    arrival: word_t;
    landing: word_t;
    credit_in: boolean;
    start_rx_count: 0..RX_DEPTH;
    start_prefetch_count: 0..PREFETCH_DEPTH;
    partition_holds_word: boolean;
    send: boolean;
    sent: word_t;
    issued: word_t;
  begin
    -- Sample the registers
    arrival := word_pipe[WORD_STAGES];
    landing := read_pipe[READ_STAGES];
    credit_in := credit_pipe[CREDIT_STAGES];
    start_rx_count := rx_count;
    start_prefetch_count := prefetch_count;
    partition_holds_word := prefetch_count > 0 | words_in_flight() > 0;
    send := prefetch_count > 0 & (credits > 0 | credit_in);

    -- Check progress
    if take & rx_count = 0 & backlog = FILL_CYCLES then
      error "receive FIFO empty in a data row although the derandomizer held words for the fill time";
    end;
    if rx_count = 0 & partition_holds_word & waiting = LOOP_CYCLES - 1 then
      error "partition holds words but none reaches the receive FIFO within the loop time";
    end;

    -- Take the head into the row and return its credit
    if take & rx_count > 0 then
      if rx_fifo[0] != take_seq then
        error "word taken out of order";
      end;
      for i: 0..RX_DEPTH-2 do
        if i + 1 < rx_count then
          rx_fifo[i] := rx_fifo[i + 1];
        end;
      end;
      rx_count := rx_count - 1;
      undefine rx_fifo[rx_count];
      take_seq := next_seq(take_seq);
    end;
    for k: 1..CREDIT_STAGES do
      if k < CREDIT_STAGES then
        credit_pipe[CREDIT_STAGES + 1 - k] := credit_pipe[CREDIT_STAGES - k];
      end;
    end;
    credit_pipe[1] := take & start_rx_count > 0;

    -- Write the arriving word into the receive FIFO
    if arrival.valid then
      if start_rx_count = RX_DEPTH then
        error "receive FIFO overflow";
      end;
      if arrival.seq != (take_seq + rx_count) % SEQ_COUNT then
        error "word lost, duplicated or out of order at the receive FIFO";
      end;
      rx_fifo[rx_count] := arrival.seq;
      rx_count := rx_count + 1;
    end;

    -- Count the returned credit
    if credit_in & credits = CREDIT_INIT then
      error "credit returned while the partition holds all its credits";
    end;
    if credit_in & !send then
      credits := credits + 1;
    elsif !credit_in & send then
      credits := credits - 1;
    end;

    -- Issue a derandomizer read while the prefetch buffer has room after this cycle
    if stored & prefetch_count + reads_in_flight() - (send ? 1 : 0) < PREFETCH_DEPTH then
      issued.valid := true;
      issued.seq := read_seq;
      read_seq := next_seq(read_seq);
    else
      issued.valid := false;
      undefine issued.seq;
    end;

    -- Send the oldest prefetched word
    if send then
      sent.valid := true;
      sent.seq := prefetch[0];
      for i: 0..PREFETCH_DEPTH-2 do
        if i + 1 < prefetch_count then
          prefetch[i] := prefetch[i + 1];
        end;
      end;
      prefetch_count := prefetch_count - 1;
      undefine prefetch[prefetch_count];
    else
      sent.valid := false;
      undefine sent.seq;
    end;
    for k: 1..WORD_STAGES do
      if k < WORD_STAGES then
        word_pipe[WORD_STAGES + 1 - k] := word_pipe[WORD_STAGES - k];
      end;
    end;
    word_pipe[1] := sent;

    -- Write the read data into the prefetch buffer
    if landing.valid then
      if start_prefetch_count = PREFETCH_DEPTH then
        error "prefetch buffer overflow";
      end;
      prefetch[prefetch_count] := landing.seq;
      prefetch_count := prefetch_count + 1;
    end;
    for k: 1..READ_STAGES do
      if k < READ_STAGES then
        read_pipe[READ_STAGES + 1 - k] := read_pipe[READ_STAGES - k];
      end;
    end;
    read_pipe[1] := issued;

    -- Update progress counters
    if !stored then
      backlog := 0;
    elsif backlog < FILL_CYCLES then
      backlog := backlog + 1;
    end;
    if start_rx_count = 0 & partition_holds_word then
      waiting := waiting + 1;
    else
      waiting := 0;
    end;
  end;
end;

invariant "credits conserved"
  credits + credits_in_flight() + words_in_flight() + rx_count = CREDIT_INIT;

invariant "words in order without loss or duplication"
  words_contiguous();

cover "receive FIFO full"
  rx_count = RX_DEPTH;

cover "word arriving while the receive FIFO holds a word"
  word_pipe[WORD_STAGES].valid & rx_count > 0;

cover "credit spent in the cycle it arrives"
  credit_pipe[CREDIT_STAGES] & credits = 0 & prefetch_count > 0;

cover "prefetch buffer and reads in flight at the depth"
  prefetch_count + reads_in_flight() = PREFETCH_DEPTH;

cover "sequence numbers wrap inside the receive FIFO"
  rx_count = RX_DEPTH & take_seq > SEQ_COUNT - RX_DEPTH;
