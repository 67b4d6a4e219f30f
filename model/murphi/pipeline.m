-- Agrimony-FlitRx receive pipeline, one clk cycle per firing of "cycle"

const
  SEQUENCE_COUNT: 4;
  AHEAD_LIMIT: 1;
  FLITS: 3;
  FAULTS: 2;
  STALLS: 2;
  HALF_SLOTS: 2;
  FLIT_SLOTS: 2;
  CONTENTS: 6;
  BANKS: 2;
  GUARD_SLOTS: 2;
  SLOT_CREDITS: 2;
  REGION_SLOTS: 4;
  FIFO_DEPTH: 2;
  ENTRIES: 3;
  LAST_AGE: 11;
  OLD_AGE: 12;
  DRAIN_CYCLES: 48;
  FULL_LIVENESS: false;

  -- Events are timed by a flit's age, counted from the cycle of its beat 0,
  -- so L0 is age 1 and L1 = F is age 3.
  LIVE_DECIDE_0: 3;
  LIVE_DECIDE_1: 5;
  FLIT_DECISION: 6;
  RECHECK: 7;
  READ_REWIND: 7;
  COMMIT: 8;
  STATUS: 9;
  REPLAY_DECIDE_1: 9;

  -- readings that the models document discusses
  FORWARD_AFTER_ACCEPT: true;
  WITHDRAW_RESERVED: true;
  PLACE_REPLAYED_AT_L2: false;

type
  sequence: 0..SEQUENCE_COUNT-1;
  flit_id: 0..FLITS-1;
  flit_count: 0..FLITS;
  half: 0..1;
  half_count: 0..HALF_SLOTS;
  cell_index: 0..REGION_SLOTS-1;
  cell_count: 0..REGION_SLOTS;
  age_range: 0..OLD_AGE;
  token: 0..FLITS*FLIT_SLOTS;
  content: 0..CONTENTS-1;
  tx_choice: 0..CONTENTS;
  bank_mask: array[0..BANKS-1] of boolean;

  outcome: enum {crc_pass, crc_escape, crc_fail};
  locator: enum {locator_clean, locator_correctable, locator_touch, locator_uncorrectable};
  route: enum {route_live, route_replay};
  fate: enum {fate_pending, fate_live, fate_held, fate_reissue, fate_replayed, fate_dropped, fate_lost};
  flit_class: enum {class_unknown, class_awaited, class_gap, class_dropped};
  verdict: enum {verdict_none, verdict_commit, verdict_cancel};

  -- copy_age is the age of the flit copy that released the slot
  slot: record
    token: token;
    seq: sequence;
    bad: boolean;
    committed: boolean;
    copy_age: age_range;
    first: boolean;
    half: half;
  end;

  transfer: record
    data: slot;
    wait: 0..3;
  end;

  entry: record
    flit: flit_id;
    age: age_range;
    faulty: boolean;
    crc: array[half] of outcome;
    route: array[half] of route;
    fate: array[half] of fate;
    class: flit_class;
    verdict: verdict;
    retry: boolean;
    retry_seq: sequence;
    locator: locator;
    checkpoint: cell_index;
    read_uncommitted: 0..FLIT_SLOTS;
    delivered: array[half] of boolean;
    contended: array[half] of boolean;
  end;

var
  -- transmitter
  tx_slots: array[flit_id] of array[half] of half_count;
  tx_next: flit_count;
  tx_send: flit_count;
  tx_credits: 0..SLOT_CREDITS;
  faults_left: 0..FAULTS;
  stalls_left: 0..STALLS;

  -- tracker
  entries: array[0..ENTRIES-1] of entry;
  entry_count: 0..ENTRIES;
  expected: sequence;
  discard: boolean;
  awaited_half0_committed: boolean;
  replay_countdown: 0..6;

  -- receive buffer: released and unread slots lie from read_pointer to read_limit
  cells: array[cell_index] of slot;
  write_pointer: cell_index;
  read_limit: cell_index;
  read_pointer: cell_index;

  -- channel output FIFO, place 0 being the output register
  fifo: array[0..FIFO_DEPTH-1] of transfer;
  fifo_count: 0..FIFO_DEPTH;

  -- transaction layer: accepted uncommitted transfers, next token to keep
  pending: array[0..SLOT_CREDITS-1] of slot;
  pending_count: 0..SLOT_CREDITS;
  kept: token;

  -- choices of the next cycle, a function of the state kept to speed up guards
  choices: 0..200;
  tx_options: 1..CONTENTS+1;


-- Flit contents: slots in half 0 and half 1

function content_slots(c: content; h: half): half_count;
begin
  switch c
    case 0: return 0;
    case 1: if h = 0 then return 1; else return 0; end;
    case 2: if h = 0 then return 2; else return 0; end;
    case 3: return 1;
    case 4: if h = 0 then return 0; else return 1; end;
  else
    if h = 0 then return 0; else return 2; end;
  end;
end;

function flit_base(f: flit_id): token;
var total: token;
begin
  total := 0;
  for k: flit_id do
    if k < f then
      total := total + tx_slots[k][0] + tx_slots[k][1];
    end;
  end;
  return total;
end;

function sent_tokens(): token;
var total: token;
begin
  total := 0;
  for k: flit_id do
    if k < tx_next then
      total := total + tx_slots[k][0] + tx_slots[k][1];
    end;
  end;
  return total;
end;


-- Small functions

function distance(origin: sequence; target: sequence): sequence;
begin
  return (target + SEQUENCE_COUNT - origin) % SEQUENCE_COUNT;
end;

function ahead_of_expected(s: sequence): boolean;
begin
  return distance(expected, s) >= 1 & distance(expected, s) <= AHEAD_LIMIT;
end;

function next_cell(p: cell_index): cell_index;
begin
  return (p + 1) % REGION_SLOTS;
end;

function cell_distance(origin: cell_index; target: cell_index): cell_count;
begin
  return (target + REGION_SLOTS - origin) % REGION_SLOTS;
end;

function last_beat(h: half): age_range;
begin
  return 1 + 2 * h;
end;

function older(a: age_range): age_range;
begin
  if a < OLD_AGE then
    return a + 1;
  end;
  return OLD_AGE;
end;

function phy_free(): boolean;
begin
  return entry_count = 0 | entries[entry_count - 1].age >= 4;
end;

function head_valid(): boolean;
begin
  return fifo_count > 0 & fifo[0].wait = 0;
end;

function entry_at(a: age_range): 0..ENTRIES;
begin
  for k := 0 to ENTRIES - 1 do
    if k < entry_count then
      if entries[k].age = a then
        return k;
      end;
    end;
  end;
  return ENTRIES;
end;

function drained(): boolean;
begin
  return entry_count = 0 & fifo_count = 0 & pending_count = 0
    & read_pointer = read_limit & tx_send = tx_next
    & kept = sent_tokens() & tx_credits = SLOT_CREDITS
    & (discard -> expected = tx_next % SEQUENCE_COUNT);
end;


-- The choices that fall due in a cycle, each one digit of the rule's index

-- transmitter: 0 idle, 1 the next replayed flit, or 1 + c a new flit of content c
function tx_choices(): 1..CONTENTS+1;
begin
  if !phy_free() then
    return 1;
  elsif tx_send < tx_next then
    return 2;
  elsif tx_next < FLITS then
    return CONTENTS + 1;
  end;
  return 1;
end;

function tx_legal(t: tx_choice): boolean;
begin
  if t = 0 | tx_send < tx_next then
    return true;
  end;
  return content_slots(t - 1, 0) + content_slots(t - 1, 1) <= tx_credits;
end;

function ready_choices(): 1..2;
begin
  if head_valid() & stalls_left > 0 then
    return 2;
  end;
  return 1;
end;

function escape_possible(k: 0..ENTRIES-1): boolean;
begin
  return replay_countdown = 0
    & entries[k].flit % SEQUENCE_COUNT = expected
    & !awaited_half0_committed
    & tx_slots[entries[k].flit][0] > 0;
end;

-- CRC outcome of the half whose second CRC stage is in this cycle
function crc_choices(): 1..3;
var k: 0..ENTRIES;
begin
  k := entry_at(LIVE_DECIDE_0);
  if k < ENTRIES then
    if faults_left = 0 then
      return 1;
    elsif escape_possible(k) then
      return 3;
    end;
    return 2;
  end;
  k := entry_at(LIVE_DECIDE_1);
  if k < ENTRIES then
    if entries[k].crc[0] = crc_escape | !entries[k].faulty & faults_left = 0 then
      return 1;
    end;
    return 2;
  end;
  return 1;
end;

function crc_choice(i: 0..2): outcome;
var k: 0..ENTRIES;
begin
  k := entry_at(LIVE_DECIDE_1);
  if k < ENTRIES then
    if entries[k].crc[0] = crc_escape then
      return crc_fail;
    end;
  end;
  switch i
    case 0: return crc_pass;
    case 1: return crc_fail;
  else
    return crc_escape;
  end;
end;

-- locator at F+3 of a flit that met an error
function locator_choices(): 1..3;
var k: 0..ENTRIES;
begin
  k := entry_at(FLIT_DECISION);
  if k < ENTRIES then
    if entries[k].class != class_dropped & entries[k].faulty & entries[k].crc[0] != crc_escape then
      if entries[k].fate[0] = fate_live then
        return 3;
      end;
      return 2;
    end;
  end;
  return 1;
end;

function locator_choice(i: 0..2): locator;
var k: 0..ENTRIES;
begin
  k := entry_at(FLIT_DECISION);
  if k = ENTRIES then
    return locator_clean;
  elsif entries[k].class = class_dropped | !entries[k].faulty then
    return locator_clean;
  elsif entries[k].crc[0] = crc_escape then
    return locator_touch;
  end;
  switch i
    case 0: return locator_correctable;
    case 1: return locator_uncorrectable;
  else
    return locator_touch;
  end;
end;

-- corrected-half checks at F+4, one per corrected half
function recheck_needed(k: 0..ENTRIES-1; h: half): boolean;
begin
  return entries[k].verdict != verdict_none & !entries[k].retry
    & (entries[k].locator = locator_correctable | entries[k].locator = locator_touch)
    & (entries[k].crc[h] = crc_fail | (h = 0 & entries[k].locator = locator_touch));
end;

function recheck_choices(): 1..4;
var k: 0..ENTRIES;
    n: 1..4;
begin
  n := 1;
  k := entry_at(RECHECK);
  if k < ENTRIES then
    for h: half do
      if recheck_needed(k, h) then
        n := n * 2;
      end;
    end;
  end;
  return n;
end;

function recheck_choice(i: 0..3; h: half): boolean;
var k: 0..ENTRIES;
    digit: 0..3;
begin
  k := entry_at(RECHECK);
  if k = ENTRIES then
    return true;
  elsif !recheck_needed(k, h) then
    return true;
  end;
  digit := i;
  if h = 1 & recheck_needed(k, 0) then
    digit := digit / 2;
  end;
  return digit % 2 = 0;
end;

function choice_count(): 0..200;
begin
  return tx_choices() * ready_choices() * crc_choices() * locator_choices() * recheck_choices();
end;

function choice_legal(i: 0..199): boolean;
begin
  return i < choices & tx_legal(i % tx_options);
end;


-- Receive buffer

procedure check_guard();
begin
  assert cell_distance(read_pointer, read_limit) + GUARD_SLOTS <= REGION_SLOTS
    "write cycle A reaches an unread slot";
end;

-- write cycle A at the write pointer, noting the banks it takes
procedure write_a(n: half_count; var banks: bank_mask);
var p: cell_index;
begin
  check_guard();
  p := write_pointer;
  for j := 0 to HALF_SLOTS - 1 do
    if j < n then
      banks[p % BANKS] := true;
      p := next_cell(p);
    end;
  end;
end;

procedure return_credits(n: 0..FLIT_SLOTS);
begin
  assert tx_credits + n <= SLOT_CREDITS "slot credit returned twice";
  tx_credits := tx_credits + n;
end;

procedure note_read(s: slot);
var k: 0..ENTRIES;
begin
  if s.committed then
    return_credits(1);
  else
    k := entry_at(s.copy_age);
    assert k < ENTRIES "uncommitted slot of a retired flit";
    entries[k].read_uncommitted := entries[k].read_uncommitted + 1;
  end;
end;

procedure release(k: 0..ENTRIES-1; h: half; committed: boolean; output_free: boolean);
var n: half_count;
    s: slot;
    p: cell_index;
begin
  n := tx_slots[entries[k].flit][h];
  p := write_pointer;
  for j := 0 to HALF_SLOTS - 1 do
    if j < n then
      s.token := flit_base(entries[k].flit) + j;
      if h = 1 then
        s.token := s.token + tx_slots[entries[k].flit][0];
      end;
      s.seq := entries[k].flit % SEQUENCE_COUNT;
      s.bad := h = 0 & entries[k].crc[0] = crc_escape & !committed;
      s.committed := committed;
      s.copy_age := entries[k].age;
      s.first := j = 0;
      s.half := h;
      cells[p] := s;
      p := next_cell(p);
    end;
  end;

  -- forward path: the run's first slot goes straight to the output register
  assert write_pointer = read_limit "release between the two rewinds";
  if n > 0 & output_free & fifo_count = 0 & read_pointer = read_limit then
    cover "forward path" true;
    fifo[0].data := cells[read_pointer];
    fifo[0].wait := 0;
    fifo_count := 1;
    note_read(cells[read_pointer]);
    undefine cells[read_pointer];
    read_pointer := next_cell(read_pointer);
  end;
  write_pointer := p;
  read_limit := p;
end;


-- Transaction layer

procedure keep(s: slot);
begin
  assert !s.bad "damaged slot kept";
  assert s.token = kept "kept stream differs from the transmitted stream";
  kept := kept + 1;
end;

procedure apply_status(k: 0..ENTRIES-1);
var s: sequence;
begin
  s := entries[k].flit % SEQUENCE_COUNT;
  while pending_count > 0 do
    assert pending[0].seq = s & pending[0].copy_age = entries[k].age
      "uncommitted transfer of another flit at a status";
    if entries[k].verdict = verdict_commit then
      keep(pending[0]);
    else
      cover "cancel discards an accepted transfer" true;
    end;
    for j := 0 to SLOT_CREDITS - 1 do
      if j + 1 < pending_count then
        pending[j] := pending[j+1];
      end;
    end;
    undefine pending[pending_count - 1];
    pending_count := pending_count - 1;
  end;
end;

procedure accept(s: slot);
begin
  if s.committed then
    assert pending_count = 0 "committed transfer overtakes an uncommitted one";
    keep(s);
  else
    assert pending_count < SLOT_CREDITS "transaction layer holds too many transfers";
    pending[pending_count] := s;
    pending_count := pending_count + 1;
  end;
end;


-- Tracker decisions

procedure raise_retry(k: 0..ENTRIES-1);
begin
  entries[k].retry := true;
  entries[k].retry_seq := expected;
  discard := true;
end;

-- every half between its L and L+8 meets contention, except those of one flit
procedure mark_contention(except: 0..ENTRIES);
begin
  for j := 0 to ENTRIES - 1 do
    if j < entry_count & j != except then
      for h: half do
        if entries[j].age >= last_beat(h) & entries[j].age <= last_beat(h) + 8 then
          entries[j].contended[h] := true;
        end;
      end;
    end;
  end;
end;

procedure live_decide(k: 0..ENTRIES-1; h: half; r: outcome; var banks: bank_mask);
var s: sequence;
begin
  alias e: entries[k] do
    e.crc[h] := r;
    if r != crc_pass & !e.faulty then
      faults_left := faults_left - 1;
      e.faulty := true;
    end;
    if e.class = class_dropped then
      e.fate[h] := fate_lost;
      return;
    end;

    -- write cycle A goes ahead of the CRC unless the replay path owns the crossbar
    if replay_countdown = 0 then
      if r = crc_fail then
        write_a(GUARD_SLOTS, banks);
      else
        write_a(tx_slots[e.flit][h], banks);
      end;
    end;

    if replay_countdown > 0 | r = crc_fail | (h = 1 & e.route[0] = route_replay) then
      if r != crc_fail then
        cover "passing half sent to the replay path" true;
      end;
      e.route[h] := route_replay;
      e.fate[h] := fate_held;

      -- a live write cycle A may come only after this half's L+7
      replay_countdown := 6;
      if PLACE_REPLAYED_AT_L2 & r != crc_fail & e.class = class_unknown then
        s := e.flit % SEQUENCE_COUNT;
        if s = expected then
          e.class := class_awaited;
        elsif ahead_of_expected(s) & !discard then
          e.class := class_gap;
        else
          e.class := class_dropped;
          e.fate[0] := fate_lost;
          e.fate[h] := fate_lost;
        end;
      end;
      return;
    end;
    e.route[h] := route_live;
    if k > 0 then
      if !isundefined(entries[k-1].route[1]) then
        if entries[k-1].route[1] = route_replay then
          cover "live path resumes after the replay path" true;
        end;
      end;
    end;

    s := e.flit % SEQUENCE_COUNT;
    if h = 0 then
      if s = expected then
        e.class := class_awaited;
        discard := false;
        if awaited_half0_committed then
          cover "committed half 0 of a replayed flit dropped" true;
          e.fate[0] := fate_dropped;
        else
          e.fate[0] := fate_live;
          e.checkpoint := write_pointer;
        end;
      elsif ahead_of_expected(s) & !discard then
        e.class := class_gap;
        e.fate[0] := fate_lost;
      else
        cover "flit dropped for its number" true;
        e.class := class_dropped;
        e.fate[0] := fate_lost;
      end;
    elsif e.class = class_awaited then
      assert s = expected "halves of one flit disagree";
      e.fate[1] := fate_live;
      expected := (expected + 1) % SEQUENCE_COUNT;
      awaited_half0_committed := false;
      discard := false;
    else
      e.fate[1] := fate_lost;
    end;
  end;
end;

-- F+3: commit, cancel or retry; a cancel rewinds the write side at the end
procedure flit_decide(k: 0..ENTRIES-1; l: locator; var rewind: boolean);
var s: sequence;
begin
  alias e: entries[k] do
    e.locator := l;
    if e.class = class_dropped then
      return;
    end;

    -- a flit on the replay path is placed by its number now
    if e.class = class_unknown then
      if e.crc[0] != crc_fail | e.crc[1] != crc_fail | l != locator_uncorrectable then
        s := e.flit % SEQUENCE_COUNT;
        if s = expected then
          e.class := class_awaited;
          discard := false;
        elsif ahead_of_expected(s) & !discard then
          e.class := class_gap;
        else
          cover "replayed flit dropped for its number" true;
          e.class := class_dropped;
          e.fate[0] := fate_lost;
          e.fate[1] := fate_lost;
          return;
        end;
      end;
    end;

    e.verdict := verdict_commit;
    if e.class = class_gap | l = locator_uncorrectable then
      assert e.faulty "retry raised for a flit that met no error";
      if discard then
        cover "second retry of the same number" true;
      end;
      if e.class = class_awaited & (e.fate[0] = fate_live | e.fate[0] = fate_dropped) then
        awaited_half0_committed := true;
      end;
      for h: half do
        if e.fate[h] = fate_held then
          e.fate[h] := fate_lost;
        end;
      end;
      raise_retry(k);
    elsif l = locator_touch then
      cover "cancel" true;
      e.verdict := verdict_cancel;
      e.fate[0] := fate_reissue;
      rewind := true;
    end;
  end;
end;

-- F+4: corrected-half checks, then half 0's replay slot (write cycle A)
procedure recheck_and_replay0(k: 0..ENTRIES-1; ok0: boolean; ok1: boolean; var banks: bank_mask);
begin
  alias e: entries[k] do
    if e.verdict = verdict_none | e.retry then
      return;
    end;
    if e.fate[0] = fate_held | e.fate[0] = fate_reissue then
      if (e.crc[0] = crc_fail | e.fate[0] = fate_reissue) & !ok0 then
        if e.fate[0] = fate_reissue then
          cover "cancel followed by a failing corrected-half check" true;
          awaited_half0_committed := false;
        end;
        e.fate[0] := fate_lost;
        if e.fate[1] = fate_held then
          e.fate[1] := fate_lost;
        end;
        raise_retry(k);
        return;
      end;
      write_a(tx_slots[e.flit][0], banks);
      if e.fate[0] = fate_held & awaited_half0_committed then
        cover "committed corrected half 0 dropped" true;
        e.fate[0] := fate_dropped;
      end;
    end;
    if e.fate[1] = fate_held & e.crc[1] = crc_fail & !ok1 then
      e.fate[1] := fate_lost;
      awaited_half0_committed := true;
      raise_retry(k);
    end;
  end;
end;

-- F+6: half 1's replay slot; half 1 decided, so the expected number moves on
procedure replay1(k: 0..ENTRIES-1; var banks: bank_mask);
begin
  alias e: entries[k] do
    if e.fate[1] = fate_held then
      assert e.class = class_awaited "held half of an unplaced flit";
      write_a(tx_slots[e.flit][1], banks);
      expected := (expected + 1) % SEQUENCE_COUNT;
      awaited_half0_committed := false;
      discard := false;
    end;
  end;
end;

-- F+5: queued transfers of the flit are committed or withdrawn
procedure settle_flit(k: 0..ENTRIES-1);
var i: 0..FIFO_DEPTH;
    s: sequence;
    p: cell_index;
begin
  alias e: entries[k] do
    s := e.flit % SEQUENCE_COUNT;
    i := 0;
    while i < fifo_count do
      if fifo[i].data.seq = s & !fifo[i].data.committed
         & (WITHDRAW_RESERVED | e.verdict = verdict_commit | fifo[i].wait = 0) then
        if e.verdict = verdict_commit then
          fifo[i].data.committed := true;
          i := i + 1;
        else
          cover "cancel withdraws a queued transfer" true;
          for j := 0 to FIFO_DEPTH - 1 do
            if j >= i & j + 1 < fifo_count then
              fifo[j] := fifo[j+1];
            end;
          end;
          undefine fifo[fifo_count - 1];
          fifo_count := fifo_count - 1;
        end;
      else
        i := i + 1;
      end;
    end;
    p := read_pointer;
    while p != read_limit do
      if cells[p].seq = s & !cells[p].committed then
        assert e.verdict = verdict_commit "cancelled slot left to be read";
        cells[p].committed := true;
      end;
      p := next_cell(p);
    end;
    if e.verdict = verdict_commit then
      return_credits(e.read_uncommitted);
    end;
    e.read_uncommitted := 0;
  end;
end;

procedure start_flit();
begin
  assert entry_count < ENTRIES "tracker window full";
  alias e: entries[entry_count] do
    e.flit := tx_send;
    e.age := 0;
    e.faulty := false;
    e.class := class_unknown;
    e.verdict := verdict_none;
    e.retry := false;
    e.read_uncommitted := 0;
    for h: half do
      e.fate[h] := fate_pending;
      e.delivered[h] := false;
      e.contended[h] := false;
    end;
  end;
  entry_count := entry_count + 1;
  tx_send := tx_send + 1;
end;


-- One clock cycle

procedure tick(t: tx_choice; ready: boolean; crc: outcome; loc: locator; ok0: boolean; ok1: boolean);
var banks: bank_mask;
    k: 0..ENTRIES;
    a: age_range;
    rewind: boolean;
    passed: cell_count;
    output_free: boolean;
begin
  for b := 0 to BANKS - 1 do
    banks[b] := false;
  end;
  rewind := false;
  output_free := FORWARD_AFTER_ACCEPT | fifo_count = 0;

  -- an older slot of the channel still queued at L
  for j := 0 to ENTRIES - 1 do
    if j < entry_count then
      for h: half do
        if entries[j].age = last_beat(h) then
          if fifo_count > 0 | read_pointer != read_limit then
            entries[j].contended[h] := true;
          end;
        end;
      end;
    end;
  end;

  -- status on all channels at F+6
  k := entry_at(STATUS);
  if k < ENTRIES then
    if entries[k].verdict != verdict_none then
      apply_status(k);
    end;
  end;

  -- a reissued half 0 that meets no contention is at the output at F+6
  k := entry_at(STATUS);
  if k < ENTRIES then
    alias e: entries[k] do
      if e.verdict = verdict_cancel & e.fate[0] = fate_replayed
         & tx_slots[e.flit][0] > 0 & !e.contended[0] then
        assert head_valid() & fifo[0].data.copy_age = e.age & fifo[0].data.half = 0 & fifo[0].data.first
          "reissued half 0 misses F+6";
        cover "reissued half 0 at the output at F+6" true;
      end;
    end;
  end;

  -- output port: committed exactly when the flit's status has gone out
  if head_valid() then
    assert fifo[0].data.committed = (fifo[0].data.copy_age >= STATUS)
      "committed flag disagrees with the status";
    k := entry_at(fifo[0].data.copy_age);
    if fifo[0].data.first & k < ENTRIES then
      alias e: entries[k] do
        if !e.delivered[fifo[0].data.half] then
          if e.age = last_beat(fifo[0].data.half) + 4 then
            cover "first slot of a half at L+4" true;
          elsif e.age = last_beat(fifo[0].data.half) + 8 & e.route[fifo[0].data.half] = route_replay then
            cover "first slot of a replayed half at L+8" true;
          end;
        end;
        e.delivered[fifo[0].data.half] := true;
      end;
    end;
    if ready then
      accept(fifo[0].data);
      for j := 0 to FIFO_DEPTH - 1 do
        if j + 1 < fifo_count then
          fifo[j] := fifo[j+1];
        end;
      end;
      undefine fifo[fifo_count - 1];
      fifo_count := fifo_count - 1;
    else
      stalls_left := stalls_left - 1;
      mark_contention(ENTRIES);
    end;
  end;

  -- decisions and write cycles A, oldest flit first
  for j := 0 to ENTRIES - 1 do
    if j < entry_count then
      a := entries[j].age;
      if a = LIVE_DECIDE_0 then
        live_decide(j, 0, crc, banks);
      elsif a = LIVE_DECIDE_1 then
        live_decide(j, 1, crc, banks);
      elsif a = FLIT_DECISION then
        flit_decide(j, loc, rewind);
      elsif a = RECHECK then
        recheck_and_replay0(j, ok0, ok1, banks);
        if entries[j].fate[0] = fate_reissue then
          mark_contention(j);
        end;
      elsif a = REPLAY_DECIDE_1 then
        replay1(j, banks);
      end;
    end;
  end;

  -- commit or withdrawal at the end of F+5, seen by the forward path below
  k := entry_at(COMMIT);
  if k < ENTRIES then
    if entries[k].verdict != verdict_none then
      settle_flit(k);
    end;
  end;

  -- read grant on the pointers of the start of the cycle
  if read_pointer != read_limit & fifo_count < FIFO_DEPTH then
    if !banks[read_pointer % BANKS] then
      fifo[fifo_count].data := cells[read_pointer];
      fifo[fifo_count].wait := 3;
      fifo_count := fifo_count + 1;
      note_read(cells[read_pointer]);
      undefine cells[read_pointer];
      read_pointer := next_cell(read_pointer);
    else
      cover "read loses its bank to a write" true;
    end;
  end;

  -- releases: live at L+3, replayed and reissued at L+7
  for j := 0 to ENTRIES - 1 do
    if j < entry_count then
      a := entries[j].age;
      if a = LIVE_DECIDE_0 + 1 & entries[j].fate[0] = fate_live then
        release(j, 0, false, output_free);
      elsif a = LIVE_DECIDE_1 + 1 & entries[j].fate[1] = fate_live then
        release(j, 1, false, output_free);
      elsif a = RECHECK + 1 & (entries[j].fate[0] = fate_held | entries[j].fate[0] = fate_reissue) then
        if entries[j].fate[0] = fate_reissue then
          cover "corrected half 0 reissued after a cancel" true;
        end;
        release(j, 0, true, output_free);
        entries[j].fate[0] := fate_replayed;
      elsif a = REPLAY_DECIDE_1 + 1 & entries[j].fate[1] = fate_held then
        release(j, 1, true, output_free);
        entries[j].fate[1] := fate_replayed;
      end;
    end;
  end;

  -- rewinds: the write side at the end of F+3, the read side at the end of F+4
  if rewind then
    k := entry_at(FLIT_DECISION);
    write_pointer := entries[k].checkpoint;
  end;
  k := entry_at(READ_REWIND);
  if k < ENTRIES then
    if entries[k].verdict = verdict_cancel then
      alias e: entries[k] do
        passed := cell_distance(e.checkpoint, read_pointer);
        if passed >= 1 & passed <= cell_distance(e.checkpoint, read_limit) then
          cover "rewind moves the read pointer" true;
          read_pointer := e.checkpoint;
        end;
        while read_limit != e.checkpoint & read_limit != read_pointer do
          read_limit := (read_limit + REGION_SLOTS - 1) % REGION_SLOTS;
          undefine cells[read_limit];
        end;
        read_limit := e.checkpoint;
        e.read_uncommitted := 0;
      end;
    end;
  end;

  -- read data moves on towards its FIFO place
  for j := 0 to FIFO_DEPTH - 1 do
    if j < fifo_count then
      if fifo[j].wait > 0 then
        fifo[j].wait := fifo[j].wait - 1;
      end;
    end;
  end;

  -- transmitter: a retry at F+6 takes effect from the next flit it starts
  if t >= 1 then
    if tx_send = tx_next then
      tx_slots[tx_next][0] := content_slots(t - 1, 0);
      tx_slots[tx_next][1] := content_slots(t - 1, 1);
      tx_credits := tx_credits - tx_slots[tx_next][0] - tx_slots[tx_next][1];
      tx_next := tx_next + 1;
    end;
    start_flit();
  end;
  k := entry_at(STATUS);
  if k < ENTRIES then
    if entries[k].retry then
      tx_send := entries[k].retry_seq;
    end;
  end;

  -- latency bound at L+8, then every age moves on
  for j := 0 to ENTRIES - 1 do
    if j < entry_count then
      for h: half do
        if entries[j].age = last_beat(h) + 8
           & (entries[j].fate[h] = fate_live | entries[j].fate[h] = fate_replayed)
           & tx_slots[entries[j].flit][h] > 0
           & !entries[j].contended[h] then
          assert entries[j].delivered[h] "half misses the L+8 bound";
          if entries[j].route[h] = route_replay then
            cover "replayed half meets the L+8 bound with no contention" true;
          end;
        end;
      end;
      entries[j].age := entries[j].age + 1;
    end;
  end;
  if entry_count > 0 then
    if entries[0].age > LAST_AGE then
      for j := 0 to ENTRIES - 1 do
        if j + 1 < entry_count then
          entries[j] := entries[j+1];
        end;
      end;
      undefine entries[entry_count - 1];
      entry_count := entry_count - 1;
    end;
  end;
  for j := 0 to FIFO_DEPTH - 1 do
    if j < fifo_count then
      fifo[j].data.copy_age := older(fifo[j].data.copy_age);
    end;
  end;
  for j := 0 to SLOT_CREDITS - 1 do
    if j < pending_count then
      pending[j].copy_age := older(pending[j].copy_age);
    end;
  end;
  for c: cell_index do
    if !isundefined(cells[c].copy_age) then
      cells[c].copy_age := older(cells[c].copy_age);
    end;
  end;
  if replay_countdown > 0 then
    replay_countdown := replay_countdown - 1;
  end;
  choices := choice_count();
  tx_options := tx_choices();
end;


startstate
begin
  undefine tx_slots;
  tx_next := 0;
  tx_send := 0;
  tx_credits := SLOT_CREDITS;
  faults_left := FAULTS;
  stalls_left := STALLS;
  undefine entries;
  entry_count := 0;
  expected := 0;
  discard := false;
  awaited_half0_committed := false;
  replay_countdown := 0;
  undefine cells;
  write_pointer := 0;
  read_limit := 0;
  read_pointer := 0;
  undefine fifo;
  fifo_count := 0;
  undefine pending;
  pending_count := 0;
  kept := 0;
  choices := choice_count();
  tx_options := tx_choices();
end;

ruleset i: 0..199 do
  rule "cycle"
    choice_legal(i)
  ==>
  var digit: 0..199;
      t: tx_choice;
      ready: boolean;
      crc: outcome;
      loc: locator;
      ok0: boolean;
      ok1: boolean;
  begin
    digit := i;
    t := digit % tx_choices();
    digit := digit / tx_choices();
    ready := digit % ready_choices() = 0;
    digit := digit / ready_choices();
    crc := crc_choice(digit % crc_choices());
    digit := digit / crc_choices();
    loc := locator_choice(digit % locator_choices());
    digit := digit / locator_choices();
    ok0 := recheck_choice(digit, 0);
    ok1 := recheck_choice(digit, 1);
    tick(t, ready, crc, loc, ok0, ok1);
  end;
end;

-- Once the faults stop (no new flits, every CRC passes, the channel always
-- ready) the pipeline must drain. Idle cycles take every state to one with
-- no flit in the tracker, so the check is made from those states only.
rule "pipeline drains without faults"
  entry_count = 0 & !drained()
==>
var crc: outcome;
    t: tx_choice;
    cycles: 0..DRAIN_CYCLES;
begin
  cycles := 0;
  while !drained() & cycles < DRAIN_CYCLES do
    t := 0;
    if phy_free() & tx_send < tx_next then
      t := 1;
    end;
    crc := crc_choice(0);
    tick(t, true, crc, locator_choice(0), true, true);
    cycles := cycles + 1;
  end;
  assert drained() "pipeline does not drain";
end;

liveness "pipeline drains"
  !FULL_LIVENESS | drained();
