-- Phase, ready, credit and end-marker protocol between two neighbouring dies

-- SIZES AND SWITCHES
const
  PHASES: 2;              -- PHASE_END, phases 0 and 1 run
  FLITS: 1;               -- WR_COUNT and flits a frame
  LINK_DEPTH: 2;          -- words in flight on one link
  TX_DEPTH: 2;            -- TX FIFO entries
  RX_DEPTH: 2;            -- RX FIFO entries
  GARBLES: 1;             -- corrupted link words
  PORT_RESETS: 1;
  RATE_CHANGES: 1;        -- CTRL.RATE writes, each toggles one die
  REPLAYS: 1;             -- RUN set again after a failure
  TIMEOUTS: 0;            -- early expiries, with words still on their way
  TIMEOUT_ON: true;       -- TIMEOUT is not zero and may expire at any wait
  RECOVER_ONLY: false;    -- only faults that must recover without an error

  -- protocol variants, true is the proposed rule
  READY_AT_BARRIER: true; -- ready phase q+1 only after phase q passes its barrier
  ALIGN_BEFORE_START: true;
  PEER_RX_CHECK: true;    -- step 1 waits for the peer's receiver at this rate
  RATE_BIT_CHECK: true;   -- an ALIGN or READY of the other rate loses alignment
  FRAMER_WAITS: false;    -- framer checks the peer's ready phase again at START
  LOSE_RATE: false;       -- in RECOVER_ONLY, a RATE word may be garbled or lost as well
  CHECK_CYCLES: false;    -- liveness, slow

  -- fault switches for model-faults
  BREAK_PHASE_CHECK: false;
  BREAK_CREDIT: false;
  BREAK_HALF: false;

type
  Die: 0..1;
  Phase: 0..PHASES;
  Index: 0..FLITS-1;
  Count: 0..FLITS+1;
  Stamp: 0..PHASES+1;     -- 0 host data, q+1 result of phase q
  Kind: enum { ALIGN, READY, START, DATA, FINISH, RATE, ABORT, GARBLED };
  EntryKind: enum { E_START, E_DATA, E_END };
  SeqState: enum { S_IDLE, S_WAIT_READY, S_READING, S_BARRIER, S_DONE, S_FAILED };
  StreamState: enum { W_WAIT, W_START, W_DATA, W_SKIP, W_DROP, W_DISCARD };

  Word: record
    kind: Kind;
    rate: boolean;        -- sent in R2
    phase: Phase;         -- ready phase, START or END phase, data ghost
    valid: boolean;       -- ready valid, RATE new rate
    rx_aligned: boolean;  -- sender's receiver state, ALIGN and READY
    rx_rate: boolean;
    index: Index;
    good: boolean;        -- data payload intact
    count: Count;
  end;

  Entry: record
    kind: EntryKind;
    phase: Phase;
    index: Index;
    good: boolean;
    broken: boolean;      -- any error bit of an end entry
  end;

  TxEntry: record
    start: boolean;       -- start entry carrying the phase number
    phase: Phase;
    index: Index;
    last: boolean;
  end;

  DieState: record
    -- sequencer
    run: boolean;
    seq: SeqState;
    cur: Phase;
    reads: 0..FLITS;
    start_sent: boolean;
    ready: Phase;
    failed: boolean;
    phase_error: array [Phase] of boolean;
    tx_cut: boolean;      -- port reset during this phase's reads
    expired: boolean;     -- timeout during this phase's reads

    -- banks, one word a flit in each half
    bank: array [0..1] of array [Index] of Stamp;
    landed: array [0..1] of array [Index] of boolean;

    -- TX side
    credits: 0..TX_DEPTH;
    credit_return: 0..TX_DEPTH;
    tx_fifo: array [0..TX_DEPTH-1] of TxEntry;
    tx_count: 0..TX_DEPTH;
    framing: boolean;
    frame_phase: Phase;
    frame_flits: Count;
    send_finish: boolean;
    send_ready: boolean;
    send_abort: boolean;
    send_lead: boolean;   -- ALIGN owed ahead of START
    tx_rate: boolean;
    rate_request: boolean;

    -- RX side
    port_reset: boolean;
    aligned: boolean;
    rx_rate: boolean;
    peer_phase: Phase;
    peer_valid: boolean;
    peer_rx_aligned: boolean;
    peer_rx_rate: boolean;
    rx_framing: boolean;
    rx_phase: Phase;
    rx_flits: Count;
    rx_good: boolean;
    rx_fifo: array [0..RX_DEPTH-1] of Entry;
    rx_count: 0..RX_DEPTH;
    tokens: 0..RX_DEPTH;

    -- write stream of the link port
    stream: StreamState;
    stream_phase: Phase;
    stream_flits: Count;
  end;

var
  die: array [Die] of DieState;
  link: array [Die] of record     -- link d runs from die d to die 1-d
    word: array [0..LINK_DEPTH-1] of Word;
    count: 0..LINK_DEPTH;
  end;
  garbles: 0..GARBLES;
  port_resets: 0..PORT_RESETS;
  rate_changes: 0..RATE_CHANGES;
  replays: 0..REPLAYS;
  timeouts: 0..TIMEOUTS;

-- QUEUE HELPERS
procedure send(d: Die; w: Word);
begin
  assert link[d].count < LINK_DEPTH "link overrun";
  link[d].word[link[d].count] := w;
  link[d].count := link[d].count + 1;
end;

procedure link_pop(d: Die);
begin
  for i: 0..LINK_DEPTH-2 do
    link[d].word[i] := link[d].word[i+1];
  end;
  undefine link[d].word[LINK_DEPTH-1];
  link[d].count := link[d].count - 1;
end;

procedure tx_push(d: Die; e: TxEntry);
begin
  assert die[d].tx_count < TX_DEPTH "TX FIFO written while full";
  die[d].tx_fifo[die[d].tx_count] := e;
  die[d].tx_count := die[d].tx_count + 1;
end;

procedure tx_pop(d: Die);
begin
  for i: 0..TX_DEPTH-2 do
    die[d].tx_fifo[i] := die[d].tx_fifo[i+1];
  end;
  undefine die[d].tx_fifo[TX_DEPTH-1];
  die[d].tx_count := die[d].tx_count - 1;
  die[d].credit_return := die[d].credit_return + 1;
end;

function stream_may_start(d: Die): boolean;
begin
  return die[d].run & die[d].stream_phase < PHASES
       & die[d].stream_phase <= die[d].ready
       & die[d].stream_phase <= die[d].cur + 1;
end;

-- A stream that cannot start pops nothing, so its RX FIFO can overflow. Elsewhere the
-- model holds the link while the FIFO is full, which stands for the conflict bound.
function stopped(d: Die): boolean;
begin
  return die[d].stream = W_WAIT & !stream_may_start(d);
end;

procedure rx_push(d: Die; e: Entry);
begin
  if die[d].rx_count = RX_DEPTH then
    assert stopped(d) "RX FIFO overflow while the stream pops";
    if die[d].cur < PHASES then
      die[d].phase_error[die[d].cur] := true;
    end;
    die[d].rx_framing := false;
  else
    die[d].rx_fifo[die[d].rx_count] := e;
    die[d].rx_count := die[d].rx_count + 1;
    die[d].tokens := die[d].tokens + 1;
  end;
end;

procedure rx_pop(d: Die);
begin
  for i: 0..RX_DEPTH-2 do
    die[d].rx_fifo[i] := die[d].rx_fifo[i+1];
  end;
  undefine die[d].rx_fifo[RX_DEPTH-1];
  die[d].rx_count := die[d].rx_count - 1;
end;

function control(k: Kind; r: boolean; p: Phase; v: boolean): Word;
var w: Word;
begin
  undefine w;
  w.kind := k;
  w.rate := r;
  w.phase := p;
  w.valid := v;
  return w;
end;

-- ALIGN or READY word of die d.
function marker(d: Die; k: Kind): Word;
var w: Word;
begin
  w := control(k, die[d].tx_rate, die[d].ready, die[d].run);
  if PEER_RX_CHECK then
    w.rx_aligned := die[d].aligned;
    w.rx_rate := die[d].rx_rate;
  end;
  return w;
end;

function end_entry(p: Phase; bad: boolean): Entry;
var e: Entry;
begin
  undefine e;
  e.kind := E_END;
  e.phase := p;
  e.broken := bad;
  return e;
end;

-- PORT STATE
function port_ready(d: Die): boolean;
begin
  return !die[d].port_reset & !die[d].send_abort;
end;

function link_has(d: Die; k: Kind): boolean;
begin
  for i: 0..LINK_DEPTH-1 do
    if i < link[d].count then
      if link[d].word[i].kind = k then return true; end;
    end;
  end;
  return false;
end;

function frame_allowed(d: Die): boolean;
begin
  return !FRAMER_WAITS
       | (die[d].peer_valid & die[d].peer_phase >= die[d].tx_fifo[0].phase);
end;

-- Nothing is on its way between the dies.
function quiet(d: Die): boolean;
begin
  return forall x: Die do
           link[x].count = 0 & (die[x].rx_count = 0 | stopped(x))
           & die[x].tx_count = 0
           & die[x].credit_return = 0 & !die[x].send_ready & !die[x].send_abort
           & !die[x].send_lead
         end;
end;

-- The receiver that reads link d.
function peer_view_stale(d: Die): boolean;
var r: Die;
begin
  r := 1 - d;
  return !die[r].aligned
       | (RATE_BIT_CHECK & die[r].rx_rate != die[d].tx_rate)
       | die[r].peer_valid != die[d].run
       | (die[d].run & die[r].peer_phase != die[d].ready)
       | (PEER_RX_CHECK & (die[r].peer_rx_aligned != die[d].aligned
                           | die[r].peer_rx_rate != die[d].rx_rate));
end;

-- Errors land on the phase that the stream works on and, while it is current, on the
-- sequencer's phase.
procedure report(d: Die; p: Phase);
begin
  if p < PHASES then
    die[d].phase_error[p] := true;
  end;
end;

procedure break_frame(d: Die);
begin
  if die[d].rx_framing then
    rx_push(d, end_entry(die[d].rx_phase, true));
    die[d].rx_framing := false;
  end;
end;

procedure take_marker(d: Die; w: Word);
begin
  die[d].peer_phase := w.phase;
  die[d].peer_valid := w.valid;
  if PEER_RX_CHECK then
    die[d].peer_rx_aligned := w.rx_aligned;
    die[d].peer_rx_rate := w.rx_rate;
  end;
end;

-- Receiver side of die d loses alignment; an open frame is closed as broken.
procedure lose_alignment(d: Die);
begin
  die[d].aligned := false;
  break_frame(d);
end;

-- The failed phase's barrier completes. Until RUN is set again the write stream empties
-- the RX FIFO and drops what arrives, with no report.
procedure fail(d: Die);
begin
  die[d].seq := S_FAILED;
  die[d].run := false;
  die[d].failed := true;
  die[d].expired := false;
  die[d].stream := W_DISCARD;
  die[d].stream_phase := die[d].cur;
  undefine die[d].stream_flits;
end;

-- No frame for die d is on its way, and the discard has emptied its RX FIFO.
function frames_gone(d: Die): boolean;
var e: Die;
begin
  e := 1 - d;
  return !die[e].framing & die[e].tx_count = 0 & !die[e].send_lead
       & !link_has(e, START) & !link_has(e, DATA) & !link_has(e, FINISH)
       & !die[d].rx_framing & die[d].rx_count = 0;
end;

-- Reads of the current phase are done.
procedure reads_done(d: Die);
begin
  die[d].seq := S_BARRIER;
  undefine die[d].reads;
  undefine die[d].start_sent;
  if die[d].expired then
    fail(d);
  elsif !READY_AT_BARRIER & die[d].cur + 1 < PHASES then
    die[d].ready := die[d].cur + 1;
    die[d].send_ready := true;
  end;
end;

-- STARTSTATE
startstate
begin
  undefine die;
  undefine link;
  for d: Die do
    die[d].run := true;
    die[d].seq := S_WAIT_READY;
    die[d].cur := 0;
    die[d].reads := 0;
    die[d].start_sent := false;
    die[d].ready := 0;
    die[d].failed := false;
    for p: Phase do die[d].phase_error[p] := false; end;
    die[d].tx_cut := false;
    die[d].expired := false;
    for h: 0..1 do
      for i: Index do die[d].bank[h][i] := 0; end;
    end;
    for h: 0..1 do
      for i: Index do die[d].landed[h][i] := false; end;
    end;
    die[d].credits := TX_DEPTH;
    die[d].credit_return := 0;
    die[d].tx_count := 0;
    die[d].framing := false;
    die[d].send_finish := false;
    die[d].send_ready := false;
    die[d].send_abort := false;
    die[d].send_lead := false;
    die[d].tx_rate := false;
    die[d].rate_request := false;
    die[d].port_reset := false;
    die[d].aligned := false;
    die[d].rx_rate := false;
    die[d].peer_phase := 0;
    die[d].peer_valid := false;
    die[d].peer_rx_aligned := false;
    die[d].peer_rx_rate := false;
    die[d].rx_framing := false;
    die[d].rx_count := 0;
    die[d].tokens := 0;
    die[d].stream := W_WAIT;
    die[d].stream_phase := 0;
    link[d].count := 0;
  end;
  garbles := 0;
  port_resets := 0;
  rate_changes := 0;
  replays := 0;
  timeouts := 0;
end;

ruleset d: Die do

  -- SEQUENCER
  rule "step 1 links ready"
    die[d].run & die[d].seq = S_WAIT_READY & port_ready(d) & die[d].aligned
    & die[d].tx_rate = die[d].rate_request
    & die[d].peer_valid & die[d].peer_phase >= die[d].cur
    & (!PEER_RX_CHECK | (die[d].peer_rx_aligned & die[d].peer_rx_rate = die[d].tx_rate))
  ==>
  begin
    die[d].seq := S_READING;
    die[d].reads := 0;
    die[d].start_sent := false;
    die[d].tx_cut := false;
    die[d].expired := false;
  end;

  -- The top writes a start entry ahead of the first flit, which gives the framer the
  -- phase number of the frame.
  rule "step 2 start entry"
    die[d].seq = S_READING & !die[d].start_sent & (die[d].credits > 0 | die[d].tx_cut)
  ==>
  var e: TxEntry;
  begin
    die[d].start_sent := true;
    if !die[d].tx_cut & port_ready(d) then
      e.start := true;
      e.phase := die[d].cur;
      undefine e.index;
      e.last := false;
      tx_push(d, e);
      die[d].credits := die[d].credits - 1;
    end;
  end;

  rule "step 2 read slot"
    die[d].seq = S_READING & die[d].start_sent & die[d].reads < FLITS
    & (die[d].credits > 0 | die[d].tx_cut | BREAK_CREDIT)
  ==>
  var e: TxEntry;
  begin
    assert die[d].bank[die[d].cur % 2][die[d].reads] = die[d].cur
      "data: source half does not hold the previous phase";
    if !die[d].tx_cut & port_ready(d) then
      e.start := false;
      e.phase := die[d].cur;
      e.index := die[d].reads;
      e.last := die[d].reads = FLITS - 1;
      tx_push(d, e);
      if die[d].credits > 0 then
        die[d].credits := die[d].credits - 1;
      end;
    end;
    die[d].reads := die[d].reads + 1;
    if die[d].reads = FLITS then
      reads_done(d);
    end;
  end;

  -- A failed phase waits for its reads only, because the writes land at the pop.
  rule "step 5 barrier"
    die[d].seq = S_BARRIER
    & (die[d].stream_phase > die[d].cur | die[d].phase_error[die[d].cur])
  ==>
  var q: Phase;
  begin
    q := die[d].cur;
    if die[d].phase_error[q] then
      fail(d);
    else
      for i: Index do
        assert die[d].bank[(q + 1) % 2][i] = q + 1 & die[d].landed[(q + 1) % 2][i]
          "data: a flit of a good phase is missing";
      end;
      die[d].cur := q + 1;
      if READY_AT_BARRIER & q + 1 < PHASES then
        die[d].ready := q + 1;
        die[d].send_ready := true;
      end;
      if q + 1 = PHASES then
        die[d].seq := S_DONE;
        die[d].run := false;
      else
        die[d].seq := S_WAIT_READY;
      end;
    end;
  end;

  -- A timeout may expire at any wait, which covers every TIMEOUT value.
  -- The timeout may expire at any wait once no input is pending, and a bounded number
  -- of times earlier, which covers every TIMEOUT value. A timeout during the reads lets
  -- them finish, because a frame that the framer has opened is closed only by its last
  -- flit.
  rule "timeout"
    TIMEOUT_ON & die[d].run & !die[d].expired & (timeouts < TIMEOUTS | quiet(d))
    & (die[d].seq = S_WAIT_READY | die[d].seq = S_READING | die[d].seq = S_BARRIER)
  ==>
  begin
    if !quiet(d) then
      timeouts := timeouts + 1;
    end;
    die[d].phase_error[die[d].cur] := true;
    if die[d].seq = S_READING then
      die[d].expired := true;
    else
      fail(d);
    end;
  end;

  -- Replay restarts the die at PHASE_CUR, and every write stream restarts with it. The
  -- host waits until no frame of the failed phase is on its way.
  rule "host replay"
    die[d].seq = S_FAILED & replays < REPLAYS & frames_gone(d)
  ==>
  begin
    replays := replays + 1;
    die[d].run := true;
    die[d].failed := false;
    die[d].seq := S_WAIT_READY;
    die[d].ready := die[d].cur;
    die[d].send_ready := true;
    for p: Phase do die[d].phase_error[p] := false; end;
    die[d].stream_phase := die[d].cur;
    die[d].stream := W_DROP;
    undefine die[d].stream_flits;
  end;

  rule "host rate change"
    rate_changes < RATE_CHANGES
  ==>
  begin
    rate_changes := rate_changes + 1;
    die[d].rate_request := !die[d].rate_request;
  end;

  rule "credit return"
    die[d].credit_return > 0
  ==>
  begin
    die[d].credit_return := die[d].credit_return - 1;
    if port_ready(d) then
      assert die[d].credits < TX_DEPTH "credit: more credits than TX FIFO entries";
      die[d].credits := die[d].credits + 1;
    end;
  end;

  -- FRAMER
  rule "framer abort"
    !die[d].port_reset & die[d].send_abort & link[d].count < LINK_DEPTH
  ==>
  begin
    send(d, control(ABORT, die[d].tx_rate, 0, false));
    die[d].send_abort := false;
    die[d].credits := TX_DEPTH;
  end;

  rule "framer rate change"
    port_ready(d) & !die[d].framing & !die[d].send_lead & die[d].tx_count = 0
    & die[d].seq != S_READING
    & die[d].tx_rate != die[d].rate_request & link[d].count < LINK_DEPTH
  ==>
  begin
    send(d, control(RATE, die[d].tx_rate, 0, die[d].rate_request));
    die[d].tx_rate := die[d].rate_request;
  end;

  rule "framer ready"
    port_ready(d) & !die[d].framing & !die[d].send_lead & die[d].send_ready
    & link[d].count < LINK_DEPTH
  ==>
  begin
    send(d, marker(d, READY));
    die[d].send_ready := false;
  end;

  -- Periodic ALIGN words are sent only where they can change the receiver's state,
  -- and otherwise stand for IDLE words, which the model leaves out.
  rule "framer align"
    port_ready(d) & !die[d].framing & !die[d].send_lead & link[d].count < LINK_DEPTH
    & !link_has(d, ALIGN) & peer_view_stale(d)
  ==>
  begin
    send(d, marker(d, ALIGN));
  end;

  rule "framer start"
    port_ready(d) & !die[d].framing & die[d].tx_count > 0 & link[d].count < LINK_DEPTH
    & frame_allowed(d)
  ==>
  var p: Phase;
  begin
    assert die[d].tx_fifo[0].start "order: data flit with no frame open";
    p := die[d].tx_fifo[0].phase;
    if ALIGN_BEFORE_START & !die[d].send_lead then
      send(d, marker(d, ALIGN));
      die[d].send_lead := true;
    else
      send(d, control(START, die[d].tx_rate, p, false));
      die[d].send_lead := false;
      die[d].framing := true;
      die[d].frame_phase := p;
      die[d].frame_flits := 0;
      tx_pop(d);
    end;
  end;

  rule "framer data"
    port_ready(d) & die[d].framing & !die[d].send_finish & die[d].tx_count > 0
    & link[d].count < LINK_DEPTH
  ==>
  var w: Word;
  begin
    assert !die[d].tx_fifo[0].start "order: start entry inside a frame";
    undefine w;
    w.kind := DATA;
    w.rate := die[d].tx_rate;
    w.phase := die[d].tx_fifo[0].phase;
    w.index := die[d].tx_fifo[0].index;
    w.good := true;
    send(d, w);
    die[d].frame_flits := die[d].frame_flits + 1;
    die[d].send_finish := die[d].tx_fifo[0].last;
    tx_pop(d);
  end;

  rule "framer end"
    port_ready(d) & die[d].framing & die[d].send_finish & link[d].count < LINK_DEPTH
  ==>
  var w: Word;
  begin
    w := control(FINISH, die[d].tx_rate, die[d].frame_phase, false);
    w.count := die[d].frame_flits;
    send(d, w);
    die[d].framing := false;
    die[d].send_finish := false;
    undefine die[d].frame_phase;
    undefine die[d].frame_flits;
  end;

  -- RECEIVER of the link from the other die
  rule "receive word"
    link[1-d].count > 0 & (die[d].rx_count < RX_DEPTH | stopped(d))
  ==>
  var w: Word;
  var e: Entry;
  begin
    w := link[1-d].word[0];
    link_pop(1-d);

    if die[d].port_reset then
      -- dropped and counted

    elsif w.kind = GARBLED then
      if die[d].aligned then
        lose_alignment(d);
      end;

    -- A word of the other rate can look well formed, sampled twice or every other one.
    -- Only the rate bit of an ALIGN or READY tells it apart, and an unaligned receiver
    -- takes no ALIGN of the other rate.
    elsif w.rate != die[d].rx_rate then
      if die[d].aligned then
        if (w.kind = ALIGN | w.kind = READY) & !RATE_BIT_CHECK then
          take_marker(d, w);
        else
          lose_alignment(d);
        end;
      end;

    elsif !die[d].aligned then
      if w.kind = ALIGN then
        die[d].aligned := true;
        take_marker(d, w);
      end;

    else
      switch w.kind
      case ALIGN, READY:
        if die[d].rx_framing then
          break_frame(d);
        end;
        take_marker(d, w);
      case START:
        if die[d].rx_framing then
          break_frame(d);
        else
          undefine e;
          e.kind := E_START;
          e.phase := w.phase;
          rx_push(d, e);
          die[d].rx_framing := true;
          die[d].rx_phase := w.phase;
          die[d].rx_flits := 0;
          die[d].rx_good := true;
        end;
      case DATA:
        if die[d].rx_framing then
          undefine e;
          e.kind := E_DATA;
          e.phase := w.phase;
          e.index := w.index;
          e.good := w.good;
          rx_push(d, e);
          if die[d].rx_flits < FLITS + 1 then
            die[d].rx_flits := die[d].rx_flits + 1;
          end;
          die[d].rx_good := die[d].rx_good & w.good;
        end;
      case FINISH:
        if die[d].rx_framing then
          rx_push(d, end_entry(w.phase,
            !die[d].rx_good | w.count != die[d].rx_flits
            | w.phase != die[d].rx_phase));
          die[d].rx_framing := false;
        end;
      case RATE:
        break_frame(d);
        die[d].rx_rate := w.valid;
        die[d].aligned := false;
      case ABORT:
        break_frame(d);
      end;
    end;

    if !die[d].rx_framing then
      undefine die[d].rx_phase;
      undefine die[d].rx_flits;
      undefine die[d].rx_good;
    end;
  end;

  -- The hunt timer runs out only when the far transmitter uses the other rate,
  -- because an ALIGN word at the right rate comes far sooner than 4096 cycles.
  rule "rate hunt"
    !die[d].port_reset & !die[d].aligned & die[d].rx_rate != die[1-d].tx_rate
    & !die[1-d].port_reset
  ==>
  begin
    die[d].rx_rate := !die[d].rx_rate;
  end;

  -- TOKENS AND WRITE STREAM
  rule "stream start"
    die[d].stream = W_WAIT & stream_may_start(d)
  ==>
  begin
    die[d].stream := W_START;
    for i: Index do die[d].landed[(die[d].stream_phase + 1) % 2][i] := false; end;
  end;

  -- A stream that restarts drops input up to the next start entry without a report.
  rule "stream pop"
    die[d].tokens > 0 & die[d].stream != W_WAIT
  ==>
  var e: Entry;
  var w: Phase;
  var half: 0..1;
  begin
    assert die[d].rx_count > 0 "credit: pop of an empty RX FIFO";
    e := die[d].rx_fifo[0];
    rx_pop(d);
    die[d].tokens := die[d].tokens - 1;
    w := die[d].stream_phase;
    if die[d].stream = W_DROP & e.kind = E_START then
      die[d].stream := W_START;
    end;

    switch die[d].stream
    case W_DROP, W_DISCARD:

    case W_START, W_SKIP:
      if e.kind = E_START & (e.phase = w | BREAK_PHASE_CHECK) then
        die[d].stream := W_DATA;
        die[d].stream_flits := 0;
        for i: Index do die[d].landed[(w + 1) % 2][i] := false; end;
      elsif die[d].stream = W_START | e.kind = E_START then
        report(d, w);
        die[d].stream := (e.kind = E_END) ? W_START : W_SKIP;
      elsif e.kind = E_END then
        die[d].stream := W_START;
      end;

    case W_DATA:
      switch e.kind
      case E_START:
        report(d, w);
        die[d].stream := W_SKIP;
      case E_DATA:
        if die[d].stream_flits < FLITS then
          half := BREAK_HALF ? w % 2 : (w + 1) % 2;
          assert !(die[d].seq = S_READING & die[d].cur % 2 = half)
            "ownership: half written while it is read";
          assert e.phase = w "order: flit of another phase written";
          assert !die[d].landed[half][e.index] "data: flit written twice";
          die[d].landed[half][e.index] := true;
          die[d].bank[half][e.index] := e.good ? w + 1 : PHASES + 1;
          die[d].stream_flits := die[d].stream_flits + 1;
        else
          report(d, w);
        end;
      case E_END:
        if e.broken | die[d].stream_flits != FLITS then
          report(d, w);
        end;
        die[d].stream := W_WAIT;
        die[d].stream_phase := w + 1;
        undefine die[d].stream_flits;
      end;
    end;

    if die[d].stream != W_DATA then
      undefine die[d].stream_flits;
    end;
  end;

  -- FAULTS
  ruleset i: 0..LINK_DEPTH-1 do
    rule "garble a word"
      garbles < GARBLES & i < link[d].count
      & (!RECOVER_ONLY | link[d].word[i].kind = READY
         | (LOSE_RATE & link[d].word[i].kind = RATE))
    ==>
    begin
      garbles := garbles + 1;
      link[d].word[i].kind := GARBLED;
      undefine link[d].word[i].phase;
      undefine link[d].word[i].valid;
      undefine link[d].word[i].index;
      undefine link[d].word[i].good;
      undefine link[d].word[i].count;
    end;

    -- An IDLE in place of a RATE word leaves the far receiver aligned at the old rate.
    rule "lose a RATE word"
      garbles < GARBLES & RECOVER_ONLY & LOSE_RATE & i < link[d].count
      & link[d].word[i].kind = RATE
    ==>
    begin
      garbles := garbles + 1;
      for j: 0..LINK_DEPTH-2 do
        if j >= i then
          link[d].word[j] := link[d].word[j+1];
        end;
      end;
      undefine link[d].word[LINK_DEPTH-1];
      link[d].count := link[d].count - 1;
    end;

    rule "corrupt a data payload"
      garbles < GARBLES & !RECOVER_ONLY & i < link[d].count
      & link[d].word[i].kind = DATA
    ==>
    begin
      garbles := garbles + 1;
      link[d].word[i].good := false;
    end;
  end;

  -- A reset of die d's port clears all its domains together; the release is a rule of
  -- its own, so words can arrive and be dropped in between.
  rule "port reset"
    !RECOVER_ONLY & port_resets < PORT_RESETS & !die[d].port_reset
  ==>
  begin
    port_resets := port_resets + 1;
    die[d].port_reset := true;
    if die[d].run then
      report(d, die[d].cur);
      report(d, die[d].stream_phase);
      if die[d].seq = S_READING then
        die[d].tx_cut := true;
      end;
    end;
    die[d].credits := 0;
    die[d].credit_return := 0;
    undefine die[d].tx_fifo;
    die[d].tx_count := 0;
    die[d].framing := false;
    undefine die[d].frame_phase;
    undefine die[d].frame_flits;
    die[d].send_finish := false;
    die[d].send_lead := false;
    die[d].send_ready := true;
    die[d].tx_rate := false;
    die[d].aligned := false;
    die[d].rx_rate := false;
    die[d].peer_valid := false;
    die[d].peer_phase := 0;
    die[d].peer_rx_aligned := false;
    die[d].peer_rx_rate := false;
    die[d].rx_framing := false;
    undefine die[d].rx_phase;
    undefine die[d].rx_flits;
    undefine die[d].rx_good;
    undefine die[d].rx_fifo;
    die[d].rx_count := 0;
    die[d].tokens := 0;
    if die[d].stream != W_WAIT & die[d].stream != W_DISCARD then
      die[d].stream := W_DROP;
    end;
  end;

  rule "port reset release"
    die[d].port_reset
  ==>
  begin
    die[d].port_reset := false;
    die[d].send_abort := true;
  end;

end;

-- END OF RUN
rule "finished"
  forall d: Die do die[d].seq = S_DONE | die[d].seq = S_FAILED end
==>
begin
end;

-- PROPERTIES
invariant "credit: top credits never exceed free TX FIFO entries"
  forall d: Die do
    die[d].port_reset | die[d].send_abort
    | die[d].credits + die[d].credit_return + die[d].tx_count <= TX_DEPTH
  end;

invariant "credit: tokens never exceed RX FIFO entries"
  forall d: Die do die[d].tokens <= die[d].rx_count end;

invariant "order: write stream works on PHASE_CUR or PHASE_CUR+1"
  forall d: Die do
    die[d].seq = S_FAILED | die[d].seq = S_DONE | die[d].stream = W_WAIT
    | die[d].stream_phase = die[d].cur | die[d].stream_phase = die[d].cur + 1
  end;

invariant "recovery: phases complete with no error"
  RECOVER_ONLY -> forall d: Die do die[d].seq != S_FAILED end;

liveness "deadlock: every die completes or fails"
  !CHECK_CYCLES | forall d: Die do die[d].seq = S_DONE | die[d].seq = S_FAILED end;
