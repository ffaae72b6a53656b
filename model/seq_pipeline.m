-- Sequencer and write-side pipeline of one die, one rule firing a core cycle

-- SIZES AND SWITCHES
const
  PHASE_END: 2;           -- phases 0 and 1 run, phase numbers kept modulo 4
  RX_DEPTH: 2;            -- RX FIFO entries of a link
  LOCAL_DEPTH: 2;         -- local receive queue entries and array credits
  FAULTS: 1;              -- faulty frames from the neighbours
  FAULT_KIND: 0;          -- 0 any, else only F_PHASE, F_SHORT, F_LONG or F_CRC
  FAULT_LINKS: 2;         -- faulty frames on links 0 to FAULT_LINKS-1
  FAULT_FROM: 0;          -- faulty frames of phases FAULT_FROM to FAULT_UNTIL
  FAULT_UNTIL: 1;
  STOPS: 1;               -- RUN written as 0 while it is set
  RESTARTS: 1;            -- RUN set again after a stop or a failure
  EARLY_TIMEOUTS: 0;      -- expiries while something is still on its way
  TIMEOUT_ON: true;       -- TIMEOUT is not zero and may expire at any wait
  DESC_WRITES: true;      -- APB writes to the four descriptors
  CLEAN: false;           -- no phase may fail
  READS_DONE: 5;          -- cycles from step 1 until the last flits leave the read crossbar
  LOCAL_PHASE1: false;    -- the local port is named in phase 1 instead of phase 0

  -- rule variants, the value given is the proposed rule
  STOP_AT_BARRIER: true;  -- RUN written as 0 reads set until the barrier
  FINISH_CYCLES: 3;       -- a stream completes this many cycles after its last arrival
  LOCAL_DISCARD: true;    -- the local queue is emptied from FAILED until RUN, as the links are

  -- fault switches for model-faults
  BREAK_MERGE: false;     -- merge ORs the data without its mask
  BREAK_HALF: false;      -- phase w writes half w[0]
  BREAK_UNNAMED: false;   -- a port not in RX_MASK waits for flits as well

type
  Port: 0..2;             -- 0 xp, 1 xn, 2 local
  Link: 0..1;
  Bank: 0..1;
  Addr: 0..1;             -- words of a half
  Half: 0..1;
  Lane: 0..1;             -- mask bits of a word
  Phase: 0..3;
  Index: 0..2;            -- entry index, 2 only for the flit of a long frame
  Count: 0..2;
  Value: 0..3;            -- a bit for each of two nets
  Stamp: 0..3;            -- 0 host data, w+1 written by phase w
  Stage: 0..5;            -- 0 to 2 pop in flight, 3 edge, 4 crossbar, 5 bank write

  EntryKind: enum { E_START, E_DATA, E_END };
  Entry: record
    kind: EntryKind;
    phase: Phase;         -- START or END phase, or the flit's phase
    index: Index;         -- flit within its frame
    flagged: boolean;     -- an error bit of an end entry
  end;

  PopKind: enum { P_CHECK, P_DATA, P_END };
  Item: record
    valid: boolean;
    pop: PopKind;         -- stages 0 to 2
    cancel: boolean;      -- stages 0 to 2
    entry: Entry;         -- stages 0 to 2, the popped entry
    phase: Phase;         -- the stream's phase at the grant
    index: Index;         -- write entry granted
    mask: Count;          -- mask taken at arrival, stages 3 to 5
    flit_phase: Phase;    -- stages 3 to 5
    flit_index: Index;    -- stages 3 to 5
  end;

  SeqState: enum { Q_IDLE, Q_WAIT, Q_READS, Q_BARRIER };
  StreamState: enum { W_OFF, W_WAIT, W_HUNT, W_DATA, W_FINISH };
  Fault: enum { F_NONE, F_PHASE, F_SHORT, F_LONG, F_CRC };

  Stream: record
    state: StreamState;
    phase: Phase;
    entries: 0..2;        -- 0 none, 1 fetch in flight, 2 entry word held
    masks: 0..3;          -- 0 none, 1 fetch in flight, 2 mask word held, 3 held and used up
    free: Count;          -- masks held and not yet taken
    reserved: Count;      -- masks reserved by granted writes in flight
    popped: Count;        -- data pops of this frame
    ended: boolean;       -- end entry popped
    check: boolean;       -- a start or end entry is on its way
    arrived: Count;
    countdown: 0..3;
    reported: boolean;    -- an error reported in this phase
  end;

  Source: record          -- the neighbour behind a link
    phase: Phase;         -- phase of the frame being sent, or of the next one
    pos: 0..4;            -- 0 no frame open, then start, flits and end
    fault: Fault;
  end;

  Lanes: array [Lane] of record
    value: Value;
    stamp: Stamp;
  end;

var
  -- sequencer and registers
  run: boolean;           -- RUN as the registers read it
  seq: SeqState;
  cur: Phase;             -- PHASE_CUR, also the ready phase
  stop_request: boolean;
  phase_error: boolean;
  reads: 0..7;            -- cycles since step 1 passed
  done: boolean;
  failed: boolean;

  -- write side
  stream: array [Port] of Stream;
  pipe: array [Port] of array [Stage] of Item;
  fifo: array [Link] of array [0..RX_DEPTH-1] of Entry;
  fifo_count: array [Link] of 0..RX_DEPTH;
  queue: array [0..LOCAL_DEPTH-1] of Entry;
  queue_count: 0..LOCAL_DEPTH;
  pointer: array [Bank] of Link;
  entry_turn: Port;
  mask_turn: Port;
  bank: array [Bank] of array [Half] of array [Addr] of Lanes;

  -- ghosts
  landed: array [Port] of array [Index] of boolean;
  last_landed: array [Port] of 0..3;     -- 0 none yet, i+1 entry i

  -- inputs
  source: array [Link] of Source;
  array_phase: Phase;     -- local flits, phase and index of the next one
  array_index: Index;
  faults: 0..FAULTS;
  stops: 0..STOPS;
  restarts: 0..RESTARTS;
  early_timeouts: 0..EARLY_TIMEOUTS;
  finished: boolean;
  tick: boolean;

-- DESCRIPTORS AND TABLES
-- Descriptor k = q mod 4 serves phase q. Descriptors 2 and 3 hold no phase of the run.
function named(k: Phase; p: Port): boolean;
begin
  switch k
  case 0: return p != 2 | !LOCAL_PHASE1;
  case 1: return p != 2 | LOCAL_PHASE1;
  else return false;
  end;
end;

function wr_count(k: Phase; p: Port): Count;
begin
  if !named(k, p) then return 0; end;
  switch k
  case 0: return (p = 2) ? 1 : 2;
  else return 1;
  end;
end;

-- Write entries. Phase 0: xp and xn merge their first entries into bank 0 word 0 and the
-- local port joins with a duplicate of xp's net; their second entries meet on bank 1 with
-- different words. Phase 1: xp and xn merge into bank 0 word 1, and the local port, if
-- named, joins as in phase 0.
function entry_bank(k: Phase; p: Port; i: Index): Bank;
begin
  return (k = 0 & i = 1) ? 1 : 0;
end;

function entry_addr(k: Phase; p: Port; i: Index): Addr;
begin
  if k = 0 then
    return (i = 1 & p = 1) ? 1 : 0;
  end;
  return 1;
end;

function entry_masked(k: Phase; p: Port; i: Index): boolean;
begin
  return i = 0;
end;

function masks_of(k: Phase; p: Port): Count;
begin
  return named(k, p) ? 1 : 0;
end;

-- Mask m of port p enables one lane: xp and the local port lane 0, xn lane 1.
function mask_lane(k: Phase; p: Port; m: Count; l: Lane): boolean;
begin
  return (p = 1) = (l = 1);
end;

-- Flit data. Net A is value 1, net B value 2, and 3 stands for bits outside the mask.
function flit_data(w: Phase; p: Port; i: Index; l: Lane): Value;
begin
  if i = 0 then
    return ((p = 1) = (l = 1)) ? ((p = 1) ? 2 : 1) : 3;
  end;
  return (p = 1) ? 2 - l : 1 + l;
end;

-- Bitwise OR of two lane values.
function merge(a: Value; b: Value): Value;
begin
  return ((a % 2 = 1 | b % 2 = 1) ? 1 : 0) + ((a >= 2 | b >= 2) ? 2 : 0);
end;

function lane_enabled(k: Phase; p: Port; i: Index; m: Count; l: Lane): boolean;
begin
  return !entry_masked(k, p, i) | mask_lane(k, p, m, l);
end;

-- Read slots, one a phase. Phase 0 reads bank 0 words 0 and 1, phase 1 bank 0 word 0 and
-- bank 1 words 0 and 1, so each slot takes two cycles. The bank read of a slot word is at
-- edge 3, two cycles after its schedule access.
function read_bank(q: Phase; r: 0..7; b: Bank; a: Addr): boolean;
begin
  if q % 4 = 0 then
    return b = 0 & ((r = 2 & a = 0) | (r = 3 & a = 1));
  end;
  return (r = 2 & ((b = 0 & a = 0) | (b = 1 & a = 0))) | (r = 3 & b = 1 & a = 1);
end;

-- QUEUE HELPERS
function tokens(p: Port): 0..2;
begin
  if p = 2 then return queue_count; end;
  return fifo_count[p];
end;

function head(p: Port): Entry;
begin
  if p = 2 then return queue[0]; end;
  return fifo[p][0];
end;

procedure pop_head(p: Port);
begin
  if p = 2 then
    for i: 0..LOCAL_DEPTH-2 do queue[i] := queue[i+1]; end;
    undefine queue[LOCAL_DEPTH-1];
    queue_count := queue_count - 1;
  else
    for i: 0..RX_DEPTH-2 do fifo[p][i] := fifo[p][i+1]; end;
    undefine fifo[p][RX_DEPTH-1];
    fifo_count[p] := fifo_count[p] - 1;
  end;
end;

function pipe_empty(p: Port): boolean;
begin
  return forall s: Stage do !pipe[p][s].valid end;
end;

function all_empty(): boolean;
begin
  return forall p: Port do pipe_empty(p) end;
end;

procedure clear_item(p: Port; s: Stage);
begin
  undefine pipe[p][s];
  pipe[p][s].valid := false;
end;

procedure stream_off(p: Port);
begin
  undefine stream[p];
  stream[p].state := W_OFF;
end;

procedure stream_begin(p: Port);
var k: Phase;
begin
  k := stream[p].phase;
  stream[p].state := (p = 2) ? W_DATA : W_HUNT;
  stream[p].entries := 0;
  stream[p].masks := (masks_of(k, p) = 0) ? 3 : 0;
  stream[p].free := 0;
  stream[p].reserved := 0;
  stream[p].popped := 0;
  stream[p].ended := false;
  stream[p].check := false;
  stream[p].arrived := 0;
  undefine stream[p].countdown;
  stream[p].reported := false;
  for i: Index do landed[p][i] := false; end;
  last_landed[p] := 0;
end;

-- A stream moves to the next phase and waits until that phase is the ready phase.
procedure stream_next(p: Port);
var w: Phase;
begin
  w := stream[p].phase;
  undefine stream[p];
  stream[p].state := W_WAIT;
  stream[p].phase := (w + 1) % 4;
end;

-- Errors are collected for the sequencer's phase.
procedure stream_error(p: Port);
begin
  stream[p].reported := true;
  if stream[p].phase = cur & seq != Q_IDLE then
    phase_error := true;
  end;
end;

-- Pops still on their way belong to the frame that has just ended, and whatever they
-- find is discarded.
procedure cancel_flight(p: Port);
begin
  for s: 0..2 do
    if pipe[p][s].valid then
      pipe[p][s].cancel := true;
    end;
  end;
end;

procedure lose_frame(p: Port);
begin
  stream_error(p);
  cancel_flight(p);
  stream[p].reserved := 0;
  stream[p].state := W_HUNT;
  stream[p].popped := 0;
  stream[p].ended := false;
  stream[p].check := false;
end;

-- RUN clears: every stream returns to PHASE_CUR and stops.
procedure streams_stop();
begin
  for p: Port do
    stream_off(p);
    stream[p].phase := cur;
    cancel_flight(p);
  end;
end;

-- From FAILED until RUN every port is popped, one entry a cycle, and its entries are
-- dropped with no report. A local entry dropped returns its credit.
procedure discard();
begin
  for p: Port do
    if tokens(p) > 0 & (p != 2 | LOCAL_DISCARD) then
      pop_head(p);
    end;
  end;
end;

-- The host replays a failed phase once no frame of it is on its way, which gives the
-- discard time to empty the ports.
function settled(): boolean;
begin
  return forall l: Link do source[l].pos = 0 & fifo_count[l] = 0 end
       & (queue_count = 0 | !LOCAL_DISCARD);
end;

-- DESCRIPTOR USE
-- Descriptor k is in use while the sequencer runs its phase or a stream or a write in
-- flight was taken from it.
function in_use(k: Phase): boolean;
begin
  return (seq != Q_IDLE & cur % 4 = k)
       | (exists p: Port do
            (stream[p].state != W_OFF & stream[p].state != W_WAIT & stream[p].phase % 4 = k)
            | (exists s: Stage do pipe[p][s].valid & pipe[p][s].phase % 4 = k end)
          end);
end;

function locked(k: Phase): boolean;
begin
  return run & (k = cur % 4 | k = (cur + 1) % 4);
end;

-- INPUTS
function source_ready(l: Link): boolean;
begin
  return source[l].pos > 0
       | (run & source[l].phase = cur & cur < PHASE_END & named(source[l].phase % 4, l));
end;

function source_entry(l: Link): Entry;
var e: Entry;
var n: 0..3;
var f: Fault;
begin
  undefine e;
  f := source[l].fault;
  n := wr_count(source[l].phase % 4, l);
  if f = F_SHORT then n := n - 1; end;
  if f = F_LONG then n := n + 1; end;
  if source[l].pos = 0 then
    e.kind := E_START;
    e.phase := (f = F_PHASE) ? (source[l].phase + 2) % 4 : source[l].phase;
  elsif source[l].pos <= n then
    e.kind := E_DATA;
    e.phase := source[l].phase;
    e.index := source[l].pos - 1;
  else
    e.kind := E_END;
    e.phase := source[l].phase;
    e.flagged := f = F_CRC | f = F_SHORT;
  end;
  return e;
end;

procedure source_push(l: Link);
var e: Entry;
begin
  e := source_entry(l);
  fifo[l][fifo_count[l]] := e;
  fifo_count[l] := fifo_count[l] + 1;
  if e.kind = E_END then
    source[l].pos := 0;
    source[l].phase := source[l].phase + 1;
    source[l].fault := F_NONE;
  else
    source[l].pos := source[l].pos + 1;
  end;
end;

-- The array sends its flits from the first phase at or after q that names the local port.
procedure array_from(q: Phase);
begin
  array_phase := q;
  array_index := 0;
  while array_phase < PHASE_END & !named(array_phase % 4, 2) do
    array_phase := array_phase + 1;
  end;
end;

function array_ready(): boolean;
begin
  return array_phase < PHASE_END & queue_count < LOCAL_DEPTH;
end;

procedure array_push();
begin
  undefine queue[queue_count];
  queue[queue_count].kind := E_DATA;
  queue[queue_count].phase := array_phase;
  queue[queue_count].index := array_index;
  queue_count := queue_count + 1;
  if array_index + 1 < wr_count(array_phase % 4, 2) then
    array_index := array_index + 1;
  else
    array_index := 0;
    array_phase := array_phase + 1;
    while array_phase < PHASE_END & !named(array_phase % 4, 2) do
      array_phase := array_phase + 1;
    end;
  end;
end;

-- Nothing more happens without a timeout.
function quiet(): boolean;
begin
  return seq != Q_READS & all_empty()
       & (forall l: Link do !source_ready(l) | fifo_count[l] = RX_DEPTH end)
       & (forall p: Port do
            stream[p].state = W_OFF | stream[p].state = W_WAIT
            | (stream[p].state != W_FINISH & tokens(p) = 0 & !stream[p].check
               & stream[p].entries != 1 & stream[p].masks != 1)
          end);
end;

-- ARBITER
function wants_data(p: Port): boolean;
var s: Stream;
var k: Phase;
begin
  s := stream[p];
  k := s.phase % 4;
  return s.state = W_DATA & !s.check & s.popped < wr_count(k, p) & tokens(p) > 0
       & s.entries = 2
       & (!entry_masked(k, p, s.popped)
          | (s.masks >= 2 & s.free > s.reserved));
end;

-- Start and end entries need no bank and go whenever a token is there.
function wants_plain(p: Port): boolean;
var s: Stream;
begin
  s := stream[p];
  return p != 2 & (s.state = W_HUNT | s.state = W_DATA) & tokens(p) > 0 & !s.check
       & (s.state = W_HUNT | (s.popped = wr_count(s.phase % 4, p) & !s.ended));
end;

function request_bank(p: Port): Bank;
begin
  return entry_bank(stream[p].phase % 4, p, stream[p].popped);
end;

function request_addr(p: Port): Addr;
begin
  return entry_addr(stream[p].phase % 4, p, stream[p].popped);
end;

procedure pop_into(p: Port; k: PopKind);
var it: Item;
begin
  undefine it;
  it.valid := true;
  it.pop := k;
  it.cancel := false;
  it.entry := head(p);
  it.phase := stream[p].phase;
  if k = P_DATA then
    it.index := stream[p].popped;
    stream[p].popped := stream[p].popped + 1;
    if entry_masked(stream[p].phase % 4, p, it.index) then
      stream[p].reserved := stream[p].reserved + 1;
    end;
  elsif k = P_END then
    stream[p].ended := true;
    stream[p].check := true;
  else
    stream[p].check := true;
  end;
  pop_head(p);
  pipe[p][0] := it;
end;

-- One grant cycle: for each bank the links rank first, rotating past the winner, then the
-- local port. Every request for the winner's word is granted with it.
procedure arbitrate();
var winner: 0..3;
var word: Addr;
var grant: array [Port] of boolean;
begin
  for p: Port do
    grant[p] := false;
    if wants_plain(p) then
      if stream[p].state = W_HUNT then
        pop_into(p, P_CHECK);
      else
        pop_into(p, P_END);
      end;
    end;
  end;
  for b: Bank do
    winner := 3;
    for j: Link do
      if winner = 3 & wants_data((pointer[b] + j) % 2) & request_bank((pointer[b] + j) % 2) = b then
        winner := (pointer[b] + j) % 2;
      end;
    end;
    if winner = 3 & wants_data(2) & request_bank(2) = b then
      winner := 2;
    end;
    if winner != 3 then
      word := request_addr(winner);
      for p: Port do
        if wants_data(p) & request_bank(p) = b & request_addr(p) = word then
          grant[p] := true;
        end;
      end;
      if winner != 2 then
        pointer[b] := (winner + 1) % 2;
      end;
    end;
  end;
  for p: Port do
    if grant[p] then
      pop_into(p, P_DATA);
    end;
  end;
end;

-- MACRO WRITE AND MERGE
procedure bank_write();
var any: boolean;
var half: Half;
var word: Addr;
var phase: Phase;
var value: Value;
var enabled: boolean;
var k: Phase;
var it: Item;
begin
  for b: Bank do
    any := false;
    for p: Port do
      it := pipe[p][5];
      if it.valid & entry_bank(it.phase % 4, p, it.index) = b then
        half := BREAK_HALF ? it.phase % 2 : (it.phase + 1) % 2;
        if any then
          assert word = entry_addr(it.phase % 4, p, it.index) & phase = it.phase
            "arbiter: two words of one bank written in one cycle";
        end;
        any := true;
        word := entry_addr(it.phase % 4, p, it.index);
        phase := it.phase;
        assert !(seq = Q_READS & half = cur % 2)
          "ownership: write into the half that the current phase reads";
        assert it.flit_phase = it.phase "order: flit of another phase written";
        assert it.flit_index = it.index "data: flit written with another entry";
        -- a frame taken again after an error rewrites its entries
        if !stream[p].reported then
          assert !landed[p][it.index] "data: write landed twice";
          assert last_landed[p] <= it.index "order: writes of a stream out of grant order";
        end;
        landed[p][it.index] := true;
        last_landed[p] := it.index + 1;
      end;
    end;
    if any then
      for l: Lane do
        value := 0;
        enabled := false;
        for p: Port do
          it := pipe[p][5];
          if it.valid & entry_bank(it.phase % 4, p, it.index) = b then
            k := it.phase % 4;
            if lane_enabled(k, p, it.index, it.mask, l) then
              enabled := true;
            end;
            if lane_enabled(k, p, it.index, it.mask, l) | BREAK_MERGE then
              value := merge(value, flit_data(it.flit_phase, p, it.flit_index, l));
            end;
          end;
        end;
        if enabled then
          bank[b][half][word][l].value := value;
          bank[b][half][word][l].stamp := phase + 1;
        end;
      end;
    end;
  end;
end;

-- ARRIVAL
-- The popped entry arrives in the third cycle after its pop, meets its delayed write entry
-- and loads the edge register.
procedure arrive(p: Port);
var it: Item;
var e: Entry;
var k: Phase;
begin
  it := pipe[p][2];
  e := it.entry;
  k := it.phase % 4;
  if it.cancel | stream[p].state = W_OFF | stream[p].state = W_WAIT then
    return;
  end;
  if it.pop = P_DATA & entry_masked(k, p, it.index) then
    stream[p].reserved := stream[p].reserved - 1;
  end;

  switch it.pop
  case P_CHECK:
    stream[p].check := false;
    if e.kind = E_START then
      if e.phase = stream[p].phase then
        -- a frame after an error takes its entries and masks from the start again
        if stream[p].reported then
          stream[p].entries := 0;
          stream[p].masks := (masks_of(k, p) = 0) ? 3 : 0;
          stream[p].free := 0;
        end;
        stream[p].state := W_DATA;
        stream[p].popped := 0;
        stream[p].arrived := 0;
      else
        stream_error(p);
      end;
    end;

  case P_DATA:
    if e.kind = E_DATA then
      pipe[p][3] := it;
      undefine pipe[p][3].pop;
      undefine pipe[p][3].cancel;
      undefine pipe[p][3].entry;
      pipe[p][3].flit_phase := e.phase;
      pipe[p][3].flit_index := e.index;
      if entry_masked(k, p, it.index) then
        assert stream[p].masks >= 2 & stream[p].free > 0 "data: masked write without its mask";
        pipe[p][3].mask := masks_of(k, p) - stream[p].free;
        stream[p].free := stream[p].free - 1;
      else
        pipe[p][3].mask := 0;
      end;
      stream[p].arrived := stream[p].arrived + 1;
      if p = 2 & stream[p].arrived = wr_count(k, p) then
        stream[p].state := W_FINISH;
        stream[p].countdown := FINISH_CYCLES;
      end;
    else
      -- an end entry that comes early: count error, the granted write is cancelled
      lose_frame(p);
    end;

  case P_END:
    stream[p].check := false;
    if e.kind = E_END & !e.flagged & e.phase = stream[p].phase
       & stream[p].arrived = wr_count(k, p) then
      stream[p].state := W_FINISH;
      stream[p].countdown := FINISH_CYCLES;
    else
      -- a data entry where the end was expected, an error bit or a wrong phase
      lose_frame(p);
    end;
  end;
end;

-- FETCH OF WRITE ENTRIES AND MASKS
-- One write-schedule word and one mask word a cycle, each in turn among the streams.
procedure fetch();
var taken: boolean;
var p: Port;
begin
  for p2: Port do
    if stream[p2].state = W_HUNT | stream[p2].state = W_DATA | stream[p2].state = W_FINISH then
      if stream[p2].entries = 1 then stream[p2].entries := 2; end;
      if stream[p2].masks = 1 then
        stream[p2].masks := 2;
        stream[p2].free := masks_of(stream[p2].phase % 4, p2);
      end;
    end;
  end;
  taken := false;
  for j: Port do
    p := (entry_turn + j) % 3;
    if !taken & (stream[p].state = W_HUNT | stream[p].state = W_DATA) & stream[p].entries = 0 then
      stream[p].entries := 1;
      entry_turn := (p + 1) % 3;
      taken := true;
    end;
  end;
  taken := false;
  for j: Port do
    p := (mask_turn + j) % 3;
    if !taken & (stream[p].state = W_HUNT | stream[p].state = W_DATA) & stream[p].masks = 0 then
      stream[p].masks := 1;
      mask_turn := (p + 1) % 3;
      taken := true;
    end;
  end;
end;

-- BARRIER
procedure check_results(q: Phase);
var k: Phase;
var expect: Value;
var written: boolean;
begin
  k := q % 4;
  for p: Port do
    if named(k, p) then
      for i: Index do
        if i < wr_count(k, p) then
          assert landed[p][i] "data: a granted write of a good phase is missing";
        end;
      end;
    end;
  end;
  for b: Bank do
    for a: Addr do
      for l: Lane do
        expect := 0;
        written := false;
        for p: Port do
          for i: Index do
            if i < wr_count(k, p) then
              if entry_bank(k, p, i) = b & entry_addr(k, p, i) = a
                 & lane_enabled(k, p, i, 0, l) then
                written := true;
                expect := merge(expect, flit_data(q, p, i, l));
              end;
            end;
          end;
        end;
        if written then
          assert bank[b][(q + 1) % 2][a][l].stamp = q + 1
               & bank[b][(q + 1) % 2][a][l].value = expect
            "data: destination word does not hold the merged flits";
        end;
      end;
    end;
  end;
end;

procedure barrier();
var q: Phase;
begin
  q := cur;
  if !all_empty() then return; end;
  if !phase_error then
    for p: Port do
      if stream[p].phase = q | stream[p].state = W_OFF then return; end;
    end;
    check_results(q);
    for i: 0..LOCAL_DEPTH-1 do
      if i < queue_count then
        assert queue[i].phase != q "order: local flit of a completed phase left in the queue";
      end;
    end;
    cur := q + 1;
    if cur = PHASE_END then
      done := true;
      run := false;
    elsif stop_request then
      run := false;
    end;
    seq := run ? Q_WAIT : Q_IDLE;
  else
    assert !CLEAN "clean: a phase failed";
    failed := true;
    run := false;
    seq := Q_IDLE;
  end;
  stop_request := false;
  phase_error := false;
  undefine reads;
  if !run then
    streams_stop();
  end;
end;

-- START STATE
startstate
begin
  undefine bank;
  for b: Bank do
    for h: Half do
      for a: Addr do
        for l: Lane do
          bank[b][h][a][l].value := 0;
          bank[b][h][a][l].stamp := 0;
        end;
      end;
    end;
  end;
  run := true;
  seq := Q_WAIT;
  cur := 0;
  stop_request := false;
  phase_error := false;
  undefine reads;
  done := false;
  failed := false;
  for p: Port do
    undefine stream[p];
    stream[p].state := W_WAIT;
    stream[p].phase := 0;
    for s: Stage do clear_item(p, s); end;
    for i: Index do landed[p][i] := false; end;
    last_landed[p] := 0;
  end;
  undefine fifo;
  undefine queue;
  for l: Link do
    fifo_count[l] := 0;
    source[l].phase := 0;
    source[l].pos := 0;
    source[l].fault := F_NONE;
    pointer[l] := 0;
  end;
  queue_count := 0;
  entry_turn := 0;
  mask_turn := 0;
  array_from(0);
  faults := 0;
  stops := 0;
  restarts := 0;
  early_timeouts := 0;
  finished := false;
  tick := false;
end;

-- CORE CYCLE
-- Each firing is one core cycle. The parameters say which inputs arrive in it: an entry
-- into each link's RX FIFO, with its token, and a flit from the array.
ruleset in0: boolean; in1: boolean; in_local: boolean do
  rule "core cycle"
    !finished
    & (in0 -> (source_ready(0) & fifo_count[0] < RX_DEPTH))
    & (in1 -> (source_ready(1) & fifo_count[1] < RX_DEPTH))
    & (in_local -> array_ready())
  ==>
  begin
    -- barrier, on the state at the start of the cycle
    if seq = Q_BARRIER then
      barrier();
    end;

    -- macro write at the end of the cycle, then the write stages move on
    bank_write();
    for p: Port do
      pipe[p][5] := pipe[p][4];
      pipe[p][4] := pipe[p][3];
      clear_item(p, 3);

      -- a stream completes 3 cycles after its last arrival
      if stream[p].state = W_FINISH then
        if stream[p].countdown = 1 then
          assert pipe_empty(p) "data: stream completed with a write in flight";
          stream_next(p);
        else
          stream[p].countdown := stream[p].countdown - 1;
        end;
      end;

      if pipe[p][2].valid then
        arrive(p);
      end;
      pipe[p][2] := pipe[p][1];
      pipe[p][1] := pipe[p][0];
      clear_item(p, 0);
    end;

    -- grants and pops of this cycle
    if run | seq != Q_IDLE then
      arbitrate();
    elsif failed then
      discard();
    end;
    fetch();

    -- streams start when their phase is the ready phase
    for p: Port do
      if stream[p].state = W_WAIT & run & stream[p].phase = cur & cur < PHASE_END then
        if named(cur % 4, p) | BREAK_UNNAMED then
          stream_begin(p);
        else
          stream_next(p);
        end;
      end;
    end;

    -- reads
    if seq = Q_READS then
      for b: Bank do
        for a: Addr do
          if read_bank(cur, reads, b, a) then
            for l: Lane do
              assert bank[b][cur % 2][a][l].stamp = cur
                "data: source word does not hold the previous phase";
            end;
          end;
        end;
      end;
      if reads + 1 = READS_DONE then
        seq := Q_BARRIER;
        undefine reads;
      else
        reads := reads + 1;
      end;
    end;

    -- inputs
    if in0 then source_push(0); end;
    if in1 then source_push(1); end;
    if in_local then array_push(); end;
  end;
end;

-- SEQUENCER EVENTS BETWEEN CYCLES
rule "step 1 links ready"
  seq = Q_WAIT & !finished
==>
begin
  seq := Q_READS;
  reads := 0;
end;

-- The timeout may expire at any wait once nothing else can happen, which covers every
-- TIMEOUT value; EARLY_TIMEOUTS adds expiries while something is still on its way.
rule "timeout"
  TIMEOUT_ON & !finished & !phase_error
  & (seq = Q_WAIT | seq = Q_READS | seq = Q_BARRIER)
  & (quiet() | early_timeouts < EARLY_TIMEOUTS)
==>
begin
  if !quiet() then
    early_timeouts := early_timeouts + 1;
  end;
  phase_error := true;
  if seq = Q_WAIT then
    seq := Q_BARRIER;
  end;
end;

-- HOST
rule "host writes RUN as 0"
  run & stops < STOPS & !finished
==>
begin
  stops := stops + 1;
  if STOP_AT_BARRIER then
    stop_request := true;
  else
    run := false;
    streams_stop();
  end;
end;

rule "host sets RUN"
  !run & seq = Q_IDLE & restarts < RESTARTS & cur < PHASE_END & !finished
  & (!failed | settled())
==>
begin
  restarts := restarts + 1;
  run := true;
  seq := Q_WAIT;
  for p: Port do
    stream[p].state := W_WAIT;
    stream[p].phase := cur;
  end;
  -- after a failure the neighbours and the array send the phase again
  if failed then
    for l: Link do
      source[l].phase := cur;
    end;
    array_from(cur);
  end;
  failed := false;
end;

ruleset k: Phase do
  rule "APB descriptor write"
    DESC_WRITES & !finished
  ==>
  begin
    if !locked(k) then
      assert !in_use(k) "ownership: descriptor in use overwritten";
    end;
  end;
end;

function fault_of(n: 1..4): Fault;
begin
  switch n
  case 1: return F_PHASE;
  case 2: return F_SHORT;
  case 3: return F_LONG;
  else return F_CRC;
  end;
end;

ruleset l: Link; n: 1..4 do
  rule "faulty frame"
    faults < FAULTS & l < FAULT_LINKS & (FAULT_KIND = 0 | FAULT_KIND = n)
    & source[l].pos = 0 & source[l].fault = F_NONE & source_ready(l) & !finished
    & source[l].phase >= FAULT_FROM & source[l].phase <= FAULT_UNTIL
  ==>
  begin
    faults := faults + 1;
    source[l].fault := fault_of(n);
  end;
end;

-- END OF RUN
rule "finished"
  !finished & seq = Q_IDLE & !run & (done | restarts = RESTARTS) & all_empty()
==>
begin
  finished := true;
end;

-- A finished run idles in two states, so that the deadlock check does not take it.
rule "idle after the run"
  finished
==>
begin
  tick := !tick;
end;

-- PROPERTIES
invariant "ownership: streams work only on PHASE_CUR"
  forall p: Port do
    stream[p].state = W_OFF | stream[p].state = W_WAIT | stream[p].phase = cur
  end;

invariant "credit: a mask is reserved only when held"
  forall p: Port do
    stream[p].state != W_DATA | stream[p].reserved <= stream[p].free
  end;

invariant "clean: every phase completes"
  CLEAN -> !failed;
