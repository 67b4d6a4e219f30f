-- Agrimony-FlitRx link protocol, message by message

const
  SEQUENCE_COUNT: 4;
  AHEAD_LIMIT: 1;
  CHANNEL_COUNT: 2;
  HALF_SLOTS: 2;
  GUARD_SLOTS: 2;
  CACHE_SLOT_CREDITS: 2;
  CACHE_FLIT_CREDITS: 2;
  MEM_SLOT_CREDITS: 1;
  MEM_FLIT_CREDITS: 1;
  REGION_SLOTS: CACHE_SLOT_CREDITS + GUARD_SLOTS;
  WINDOW: 2;
  LINK_DEPTH: 2;
  RETRY_DEPTH: 1;
  OUTPUT_DEPTH: 1;
  LAYER_DEPTH: 3;
  TOKEN_COUNT: 4;

  -- inputs and readings that the models document discusses
  LOSE_FLITS: true;
  LOSE_IN_DISCARD: false;
  RETRY_AHEAD_IN_DISCARD: false;
  ROW_FOUR_FIRST: false;

  DRAIN_STEPS: 40;
  FULL_LIVENESS: false;

type
  sequence: 0..SEQUENCE_COUNT-1;
  window_count: 0..WINDOW;
  channel: 0..CHANNEL_COUNT-1;
  half: 0..1;
  token: 0..TOKEN_COUNT-1;
  half_count: 0..HALF_SLOTS;
  flit_count: 0..2*HALF_SLOTS;
  cell_count: 0..REGION_SLOTS;

  flit: record
    seq: sequence;
    slots: array[half] of array[channel] of half_count;
    base: array[channel] of token;
  end;

  slot: record
    seq: sequence;
    token: token;
    bad: boolean;
    committed: boolean;
  end;

  descriptor: record
    seq: sequence;
    slots: flit_count;
    read: flit_count;
    complete: boolean;
    committed: boolean;
  end;

  outcome: enum {crc_pass, crc_escape, crc_fail};
  fate: enum {fate_released, fate_dropped, fate_held};
  position: enum {at_expected, ahead, behind};
  flit_class: enum {class_unknown, class_awaited, class_gap};

var
  -- transmitter: tx_next flits are held for replay, numbered from zero
  tx_next: window_count;
  tx_send: window_count;
  tx_buffer: array[0..WINDOW-1] of flit;
  tx_token: array[channel] of token;
  tx_slot_credits: array[channel] of 0..CACHE_SLOT_CREDITS;
  tx_flit_credits: array[channel] of 0..CACHE_FLIT_CREDITS;

  -- link and retry requests on the way
  link: array[0..LINK_DEPTH-1] of flit;
  link_count: 0..LINK_DEPTH;
  retry: array[0..RETRY_DEPTH-1] of sequence;
  retry_count: 0..RETRY_DEPTH;

  -- tracker
  expected: sequence;
  discard: boolean;
  awaited_half0_committed: boolean;
  phase: 0..2;
  result: array[half] of outcome;
  fates: array[half] of fate;
  class: flit_class;

  -- receive buffer from the read pointer on, descriptors, channel outputs
  buffer: array[channel] of array[0..REGION_SLOTS-1] of slot;
  unread: array[channel] of cell_count;
  read_uncommitted: array[channel] of flit_count;
  descriptors: array[channel] of array[0..CACHE_FLIT_CREDITS-1] of descriptor;
  descriptor_count: array[channel] of 0..CACHE_FLIT_CREDITS;
  output: array[channel] of array[0..OUTPUT_DEPTH-1] of slot;
  output_count: array[channel] of 0..OUTPUT_DEPTH;

  -- transaction layer: accepted transfers, the committed field meaning kept
  layer: array[channel] of array[0..LAYER_DEPTH-1] of slot;
  layer_count: array[channel] of 0..LAYER_DEPTH;


-- Sequence arithmetic

function distance(origin: sequence; target: sequence): sequence;
begin
  return (target + SEQUENCE_COUNT - origin) % SEQUENCE_COUNT;
end;

function locate(s: sequence): position;
var d: sequence;
begin
  d := distance(expected, s);
  if d = 0 then
    return at_expected;
  elsif d <= AHEAD_LIMIT then
    return ahead;
  else
    return behind;
  end;
end;

function slot_token(f: flit; h: half; c: channel; j: half_count): token;
var offset: flit_count;
begin
  offset := j;
  if h = 1 then
    offset := offset + f.slots[0][c];
  end;
  return (f.base[c] + offset) % TOKEN_COUNT;
end;

function slot_credit_limit(c: channel): 0..CACHE_SLOT_CREDITS;
begin
  if c = 0 then
    return CACHE_SLOT_CREDITS;
  end;
  return MEM_SLOT_CREDITS;
end;

function flit_credit_limit(c: channel): 0..CACHE_FLIT_CREDITS;
begin
  if c = 0 then
    return CACHE_FLIT_CREDITS;
  end;
  return MEM_FLIT_CREDITS;
end;

function earlier(s: sequence): sequence;
begin
  return (s + SEQUENCE_COUNT - 1) % SEQUENCE_COUNT;
end;

function earlier_token(t: token): token;
begin
  return (t + TOKEN_COUNT - 1) % TOKEN_COUNT;
end;


-- Rotations that keep the stored state canonical
--
-- Numbers are stored relative to the transmitter's oldest held flit and
-- tokens relative to the next token the transaction layer must keep, so two
-- states that differ only by a rotation are stored once.

procedure free_oldest();
begin
  for k := 0 to WINDOW - 1 do
    if k + 1 < tx_next then
      tx_buffer[k] := tx_buffer[k+1];
      tx_buffer[k].seq := k;
    end;
  end;
  undefine tx_buffer[tx_next - 1];
  tx_next := tx_next - 1;
  tx_send := tx_send - 1;
  expected := earlier(expected);
  for k := 0 to LINK_DEPTH - 1 do
    if k < link_count then
      link[k].seq := earlier(link[k].seq);
    end;
  end;
  for k := 0 to RETRY_DEPTH - 1 do
    if k < retry_count then
      retry[k] := earlier(retry[k]);
    end;
  end;
  for c: channel do
    for k := 0 to REGION_SLOTS - 1 do
      if k < unread[c] then
        buffer[c][k].seq := earlier(buffer[c][k].seq);
      end;
    end;
    for k := 0 to CACHE_FLIT_CREDITS - 1 do
      if k < descriptor_count[c] then
        descriptors[c][k].seq := earlier(descriptors[c][k].seq);
      end;
    end;
    for k := 0 to OUTPUT_DEPTH - 1 do
      if k < output_count[c] then
        output[c][k].seq := earlier(output[c][k].seq);
      end;
    end;
    for k := 0 to LAYER_DEPTH - 1 do
      if k < layer_count[c] then
        layer[c][k].seq := earlier(layer[c][k].seq);
      end;
    end;
  end;
end;

procedure shift_tokens(c: channel);
begin
  tx_token[c] := earlier_token(tx_token[c]);
  for k := 0 to WINDOW - 1 do
    if k < tx_next then
      if !isundefined(tx_buffer[k].base[c]) then
        tx_buffer[k].base[c] := earlier_token(tx_buffer[k].base[c]);
      end;
    end;
  end;
  for k := 0 to LINK_DEPTH - 1 do
    if k < link_count then
      if !isundefined(link[k].base[c]) then
        link[k].base[c] := earlier_token(link[k].base[c]);
      end;
    end;
  end;
  for k := 0 to REGION_SLOTS - 1 do
    if k < unread[c] then
      buffer[c][k].token := earlier_token(buffer[c][k].token);
    end;
  end;
  for k := 0 to OUTPUT_DEPTH - 1 do
    if k < output_count[c] then
      output[c][k].token := earlier_token(output[c][k].token);
    end;
  end;
  for k := 0 to LAYER_DEPTH - 1 do
    if k < layer_count[c] then
      layer[c][k].token := earlier_token(layer[c][k].token);
    end;
  end;
end;

-- The acknowledgement is outside the block: the transmitter frees its oldest
-- flit as soon as the expected number has passed it and no retry is due.
procedure acknowledge();
begin
  while tx_next > 0 & retry_count = 0 & tx_send > 0 & expected != 0 do
    free_oldest();
  end;
end;


-- Credits go straight back to the transmitter

procedure return_slots(c: channel; n: flit_count);
begin
  assert tx_slot_credits[c] + n <= slot_credit_limit(c) "slot credit returned twice";
  tx_slot_credits[c] := tx_slot_credits[c] + n;
end;

procedure return_flit_credits(c: channel);
begin
  while descriptor_count[c] > 0
      & descriptors[c][0].complete
      & descriptors[c][0].committed
      & descriptors[c][0].read = descriptors[c][0].slots do
    assert tx_flit_credits[c] < flit_credit_limit(c) "flit credit returned twice";
    tx_flit_credits[c] := tx_flit_credits[c] + 1;
    for k := 0 to CACHE_FLIT_CREDITS - 1 do
      if k + 1 < descriptor_count[c] then
        descriptors[c][k] := descriptors[c][k+1];
      end;
    end;
    undefine descriptors[c][descriptor_count[c] - 1];
    descriptor_count[c] := descriptor_count[c] - 1;
  end;
end;


-- The transaction layer keeps slots in acceptance order once committed

procedure settle_layer(c: channel);
begin
  while layer_count[c] > 0 & layer[c][0].committed do
    assert !layer[c][0].bad "damaged slot kept";
    assert layer[c][0].token = 0 "kept stream differs from the transmitted stream";
    for k := 0 to LAYER_DEPTH - 1 do
      if k + 1 < layer_count[c] then
        layer[c][k] := layer[c][k+1];
      end;
    end;
    undefine layer[c][layer_count[c] - 1];
    layer_count[c] := layer_count[c] - 1;
    shift_tokens(c);
  end;
end;


-- Receive buffer

procedure check_guard();
begin
  for c: channel do
    assert unread[c] + GUARD_SLOTS <= slot_credit_limit(c) + GUARD_SLOTS "write cycle A reaches an unread slot";
  end;
end;

procedure release_half(h: half; committed: boolean);
var
  f: flit;
  n: half_count;
  d: 0..CACHE_FLIT_CREDITS;
  found: boolean;
begin
  f := link[0];
  check_guard();
  for c: channel do
    n := f.slots[h][c];
    if n > 0 then
      for j := 0 to HALF_SLOTS - 1 do
        if j < n then
          alias cell: buffer[c][unread[c]] do
            cell.seq := f.seq;
            cell.token := slot_token(f, h, c, j);
            cell.bad := h = 0 & result[0] = crc_escape & !committed;
            cell.committed := committed;
          end;
          unread[c] := unread[c] + 1;
        end;
      end;

      -- descriptor of this flit on the channel
      found := false;
      for k := 0 to CACHE_FLIT_CREDITS - 1 do
        if k < descriptor_count[c] then
          if descriptors[c][k].seq = f.seq & !descriptors[c][k].complete then
            assert !found "two open descriptors of one flit";
            found := true;
            if h = 1 & descriptors[c][k].committed & !committed then
              cover "descriptor open across a retry" true;
            end;
            descriptors[c][k].slots := descriptors[c][k].slots + n;
          end;
        end;
      end;
      if !found then
        assert descriptor_count[c] < flit_credit_limit(c) "descriptor queue overflow";
        d := descriptor_count[c];
        descriptors[c][d].seq := f.seq;
        descriptors[c][d].slots := n;
        descriptors[c][d].read := 0;
        descriptors[c][d].complete := false;
        descriptors[c][d].committed := committed;
        descriptor_count[c] := d + 1;
      end;
    end;
  end;

  -- half 1 closes every open descriptor of the number
  if h = 1 then
    for c: channel do
      for k := 0 to CACHE_FLIT_CREDITS - 1 do
        if k < descriptor_count[c] then
          if descriptors[c][k].seq = f.seq then
            descriptors[c][k].complete := true;
          end;
        end;
      end;
      return_flit_credits(c);
    end;
    expected := (expected + 1) % SEQUENCE_COUNT;
    awaited_half0_committed := false;
    discard := false;
  end;
end;

-- Half 0's slots are the last ones written on each channel, so its
-- checkpoint lies that many slots behind the write pointer.
procedure rewind(s: sequence);
var n: half_count;
begin
  if link[0].slots[0][0] > 0 & link[0].slots[0][1] > 0 then
    cover "cancel rewinds both channels" true;
  end;
  for c: channel do
    n := link[0].slots[0][c];
    if n > 0 then
      if unread[c] >= n then
        assert read_uncommitted[c] = 0 "read slot of half 0 left behind the checkpoint";
        for j := 0 to HALF_SLOTS - 1 do
          if j < n then
            undefine buffer[c][unread[c] - 1];
            unread[c] := unread[c] - 1;
          end;
        end;
      else
        cover "rewind moves the read pointer" true;
        assert read_uncommitted[c] = n - unread[c] "read slots of half 0 not counted";
        undefine buffer[c];
        unread[c] := 0;
        read_uncommitted[c] := 0;
      end;

      assert descriptor_count[c] > 0 "no descriptor to drop";
      alias last: descriptors[c][descriptor_count[c] - 1] do
        assert last.seq = s & last.slots = n & !last.complete "dropped descriptor is not half 0's";
        undefine last;
      end;
      descriptor_count[c] := descriptor_count[c] - 1;
    end;
  end;
end;


-- Status of a flit, on every channel at once

procedure send_status(s: sequence; cancel: boolean);
var i: 0..LAYER_DEPTH;
begin
  for c: channel do

    -- queued transfers
    i := 0;
    while i < output_count[c] do
      if output[c][i].seq = s & !output[c][i].committed then
        if cancel then
          cover "cancel withdraws a queued transfer" true;
          for k := 0 to OUTPUT_DEPTH - 1 do
            if k >= i & k + 1 < output_count[c] then
              output[c][k] := output[c][k+1];
            end;
          end;
          undefine output[c][output_count[c] - 1];
          output_count[c] := output_count[c] - 1;
        else
          output[c][i].committed := true;
          i := i + 1;
        end;
      else
        assert output[c][i].committed "uncommitted transfer of another flit at a status";
        i := i + 1;
      end;
    end;

    -- transfers the transaction layer holds
    i := 0;
    while i < layer_count[c] do
      if layer[c][i].seq = s & !layer[c][i].committed then
        if cancel then
          cover "cancel discards an accepted transfer" true;
          for k := 0 to LAYER_DEPTH - 1 do
            if k >= i & k + 1 < layer_count[c] then
              layer[c][k] := layer[c][k+1];
            end;
          end;
          undefine layer[c][layer_count[c] - 1];
          layer_count[c] := layer_count[c] - 1;
        else
          layer[c][i].committed := true;
          i := i + 1;
        end;
      else
        assert layer[c][i].committed "uncommitted accepted transfer of another flit at a status";
        i := i + 1;
      end;
    end;

    -- slots still in the buffer
    for k := 0 to REGION_SLOTS - 1 do
      if k < unread[c] then
        if !buffer[c][k].committed then
          assert buffer[c][k].seq = s "uncommitted slot of another flit at a status";
          assert !cancel "cancelled slot left in the buffer";
          buffer[c][k].committed := true;
        end;
      end;
    end;

    -- credits
    if cancel then
      assert read_uncommitted[c] = 0 "cancelled slot read and not rewound";
    else
      return_slots(c, read_uncommitted[c]);
      read_uncommitted[c] := 0;
      for k := 0 to CACHE_FLIT_CREDITS - 1 do
        if k < descriptor_count[c] then
          if descriptors[c][k].seq = s then
            descriptors[c][k].committed := true;
          end;
        end;
      end;
    end;

    settle_layer(c);
    return_flit_credits(c);
  end;
end;

procedure raise_retry();
begin
  assert retry_count < RETRY_DEPTH "retry queue overflow";
  retry[retry_count] := expected;
  retry_count := retry_count + 1;
  discard := true;
end;

procedure finish_flit();
begin
  for k := 0 to LINK_DEPTH - 1 do
    if k + 1 < link_count then
      link[k] := link[k+1];
    end;
  end;
  undefine link[link_count - 1];
  link_count := link_count - 1;
  phase := 0;
  undefine result;
  undefine fates;
  undefine class;
end;


-- The read side moves a slot to the channel output as soon as there is room
procedure read_slot(c: channel);
var found: boolean;
begin
  output[c][output_count[c]] := buffer[c][0];
  output_count[c] := output_count[c] + 1;
  for k := 0 to REGION_SLOTS - 1 do
    if k + 1 < unread[c] then
      buffer[c][k] := buffer[c][k+1];
    end;
  end;
  undefine buffer[c][unread[c] - 1];
  unread[c] := unread[c] - 1;

  found := false;
  for k := 0 to CACHE_FLIT_CREDITS - 1 do
    if k < descriptor_count[c] & !found then
      if descriptors[c][k].read < descriptors[c][k].slots then
        found := true;
        descriptors[c][k].read := descriptors[c][k].read + 1;
      end;
    end;
  end;
  assert found "slot read without a descriptor";

  if output[c][output_count[c] - 1].committed then
    return_slots(c, 1);
  else
    read_uncommitted[c] := read_uncommitted[c] + 1;
  end;
  return_flit_credits(c);
end;

procedure settle();
begin
  acknowledge();
  for c: channel do
    while unread[c] > 0 & output_count[c] < OUTPUT_DEPTH do
      read_slot(c);
    end;
  end;
end;


startstate
begin
  tx_next := 0;
  tx_send := 0;
  undefine tx_buffer;
  link_count := 0;
  undefine link;
  retry_count := 0;
  undefine retry;
  expected := 0;
  discard := false;
  awaited_half0_committed := false;
  phase := 0;
  undefine result;
  undefine fates;
  undefine class;
  undefine buffer;
  undefine descriptors;
  undefine output;
  undefine layer;
  for c: channel do
    tx_token[c] := 0;
    tx_slot_credits[c] := slot_credit_limit(c);
    tx_flit_credits[c] := flit_credit_limit(c);
    unread[c] := 0;
    read_uncommitted[c] := 0;
    descriptor_count[c] := 0;
    output_count[c] := 0;
    layer_count[c] := 0;
  end;
end;


-- Transmitter

procedure send_new_flit(cache0: half_count; mem0: half_count; cache1: half_count; mem1: half_count);
var f: flit;
    n: flit_count;
begin
  f.seq := tx_next;
  f.slots[0][0] := cache0;
  f.slots[0][1] := mem0;
  f.slots[1][0] := cache1;
  f.slots[1][1] := mem1;
  for c: channel do
    n := f.slots[0][c] + f.slots[1][c];
    if n > 0 then
      f.base[c] := tx_token[c];
      tx_token[c] := (tx_token[c] + n) % TOKEN_COUNT;
      tx_slot_credits[c] := tx_slot_credits[c] - n;
      tx_flit_credits[c] := tx_flit_credits[c] - 1;
    else
      undefine f.base[c];
    end;
  end;
  tx_buffer[tx_next] := f;
  link[link_count] := f;
  link_count := link_count + 1;
  tx_next := tx_next + 1;
  tx_send := tx_next;
end;

procedure replay_flit();
begin
  link[link_count] := tx_buffer[tx_send];
  link_count := link_count + 1;
  tx_send := tx_send + 1;
end;

procedure take_retry();
var n: sequence;
begin
  n := retry[0];
  assert n <= tx_next "retry for a flit that the transmitter no longer holds";
  if n < tx_send & tx_send < tx_next then
    cover "retry while a replay is under way" true;
  end;
  tx_send := n;
  for k := 0 to RETRY_DEPTH - 1 do
    if k + 1 < retry_count then
      retry[k] := retry[k+1];
    end;
  end;
  undefine retry[retry_count - 1];
  retry_count := retry_count - 1;
end;


-- Tracker: half 0, then half 1 together with the flit decision

procedure take_half0(r: outcome);
var where: position;
begin
  check_guard();
  result[0] := r;
  phase := 1;
  if r = crc_fail then
    fates[0] := fate_held;
    class := class_unknown;
  else
    where := locate(link[0].seq);
    if where = behind | (where = ahead & discard & !RETRY_AHEAD_IN_DISCARD) then
      cover "flit dropped for its number" true;
      finish_flit();
    elsif where = ahead then
      cover "flit ahead of the expected number" true;
      fates[0] := fate_held;
      class := class_gap;
    else
      class := class_awaited;
      if awaited_half0_committed then
        cover "committed half 0 of a replayed flit dropped" true;
        fates[0] := fate_dropped;
      else
        release_half(0, false);
        fates[0] := fate_released;
      end;
    end;
  end;
end;

procedure take_half1(r: outcome);
var where: position;
begin
  check_guard();
  result[1] := r;
  phase := 2;
  if r = crc_pass then
    where := locate(link[0].seq);
    if class = class_awaited then
      assert where = at_expected "halves of one flit disagree";
    elsif class = class_unknown then
      if where = behind | (where = ahead & discard & !RETRY_AHEAD_IN_DISCARD) then
        finish_flit();
      elsif where = ahead then
        class := class_gap;
      else
        class := class_awaited;
      end;
    end;
  end;
  if phase = 2 then
    if r = crc_pass & class = class_awaited & fates[0] != fate_held then
      release_half(1, false);
      fates[1] := fate_released;
    else
      fates[1] := fate_held;
    end;
  end;
end;

-- Which combinations of half 1's CRC and the locator the fault model allows
function possible(r: outcome; uncorrectable: boolean; touch: boolean;
                  recheck0: boolean; recheck1: boolean): boolean;
var where: position;
    kind: flit_class;
    failed: boolean;
    canonical: boolean;
begin
  canonical := !uncorrectable & !touch & recheck0 & recheck1;
  if r = crc_escape | (result[0] = crc_escape & r != crc_fail) then
    return false;
  end;
  kind := class;
  if r = crc_pass & kind = class_unknown then
    where := locate(link[0].seq);
    if where = behind | (where = ahead & discard & !RETRY_AHEAD_IN_DISCARD) then
      return canonical;
    elsif where = ahead then
      kind := class_gap;
    else
      kind := class_awaited;
    end;
  end;
  failed := result[0] = crc_fail | r = crc_fail;
  if kind = class_gap then
    return canonical;
  elsif !failed then
    return (uncorrectable -> ROW_FOUR_FIRST) & !touch & recheck0 & recheck1;
  elsif uncorrectable then
    return !touch & recheck0 & recheck1 & result[0] != crc_escape;
  end;
  return (touch -> fates[0] = fate_released)
    & (result[0] = crc_escape -> touch)
    & (!(result[0] = crc_fail | touch) -> recheck0)
    & (r != crc_fail -> recheck1);
end;

procedure decide(uncorrectable: boolean; touch: boolean; recheck0: boolean; recheck1: boolean);
var s: sequence;
    where: position;
    failed: boolean;
begin
  failed := result[0] = crc_fail | result[1] = crc_fail;
  s := link[0].seq;

  -- a flit whose halves both failed is known by its corrected number
  if class = class_unknown & !uncorrectable then
    where := locate(s);
    if where = behind | (where = ahead & discard & !RETRY_AHEAD_IN_DISCARD) then
      finish_flit();
      return;
    elsif where = ahead then
      class := class_gap;
    else
      class := class_awaited;
    end;
  end;
  if class = class_unknown then
    s := expected;
  end;
  if class = class_awaited then
    discard := false;
  end;

  if class = class_gap | uncorrectable then
    -- row 4: commit what was released, retry, discard
    if discard then
      cover "second retry of the same number" true;
    end;
    send_status(s, false);
    raise_retry();
    if class = class_awaited & fates[0] != fate_held then
      awaited_half0_committed := true;
    end;

  elsif !failed then
    -- row 1
    send_status(s, false);

  elsif touch then
    -- row 3: cancel, rewind, reissue the corrected halves
    rewind(s);
    send_status(s, true);
    if recheck0 then
      cover "corrected half 0 reissued after a cancel" true;
      release_half(0, true);
      if recheck1 then
        release_half(1, true);
      else
        raise_retry();
        awaited_half0_committed := true;
      end;
    else
      cover "cancel followed by a failing corrected-half check" true;
      raise_retry();
      awaited_half0_committed := false;
    end;

  else
    -- row 2: commit, held halves corrected and released in order
    send_status(s, false);
    if fates[0] = fate_held & !recheck0 then
      raise_retry();
    else
      if fates[0] = fate_held then
        if awaited_half0_committed then
          cover "committed corrected half 0 dropped" true;
          fates[0] := fate_dropped;
        else
          release_half(0, true);
          fates[0] := fate_released;
        end;
      end;
      if fates[1] = fate_held then
        if result[1] = crc_fail & !recheck1 then
          raise_retry();
          awaited_half0_committed := true;
        else
          release_half(1, true);
        end;
      end;
    end;
  end;
  finish_flit();
end;


-- Transaction layer

procedure accept_transfer(c: channel);
begin
  assert layer_count[c] < LAYER_DEPTH "transaction layer holds too many transfers";
  layer[c][layer_count[c]] := output[c][0];
  layer_count[c] := layer_count[c] + 1;
  for k := 0 to OUTPUT_DEPTH - 1 do
    if k + 1 < output_count[c] then
      output[c][k] := output[c][k+1];
    end;
  end;
  undefine output[c][output_count[c] - 1];
  output_count[c] := output_count[c] - 1;
  settle_layer(c);
end;

function drained(): boolean;
begin
  return link_count = 0 & retry_count = 0 & phase = 0 & tx_send = tx_next
    & (discard -> expected = tx_next)
    & forall c: channel do
        unread[c] = 0 & output_count[c] = 0 & layer_count[c] = 0
        & descriptor_count[c] = 0 & tx_token[c] = 0
        & tx_slot_credits[c] = slot_credit_limit(c)
        & tx_flit_credits[c] = flit_credit_limit(c)
      end;
end;


-- Rules

ruleset cache0: 0..2; mem0: 0..1; cache1: 0..2; mem1: 0..1 do
  rule "transmitter sends a new flit"
    tx_send = tx_next
    & tx_next < WINDOW
    & link_count < LINK_DEPTH
    & cache0 + mem0 <= HALF_SLOTS
    & cache1 + mem1 <= HALF_SLOTS
    & cache0 + cache1 <= tx_slot_credits[0]
    & mem0 + mem1 <= tx_slot_credits[1]
    & (cache0 + cache1 > 0 -> tx_flit_credits[0] > 0)
    & (mem0 + mem1 > 0 -> tx_flit_credits[1] > 0)
  ==>
  begin
    send_new_flit(cache0, mem0, cache1, mem1);
  end;
end;

rule "transmitter replays a flit"
  tx_send != tx_next & link_count < LINK_DEPTH
==>
begin
  replay_flit();
  settle();
end;

rule "transmitter takes a retry request"
  retry_count > 0
==>
begin
  take_retry();
  settle();
end;

rule "flit lost on the link"
  LOSE_FLITS & phase = 0 & link_count >= 2 & (LOSE_IN_DISCARD | !discard)
==>
begin
  cover "flit lost" true;
  finish_flit();
end;

ruleset r: outcome do
  rule "half 0 arrives"
    phase = 0 & link_count > 0
    & (r = crc_escape ->
        locate(link[0].seq) = at_expected
        & !awaited_half0_committed
        & link[0].slots[0][0] + link[0].slots[0][1] > 0)
  ==>
  begin
    take_half0(r);
    settle();
  end;
end;

ruleset r: outcome; uncorrectable: boolean; touch: boolean; recheck0: boolean; recheck1: boolean do
  rule "half 1 arrives and the flit is decided"
    phase = 1 & retry_count < RETRY_DEPTH
    & possible(r, uncorrectable, touch, recheck0, recheck1)
  ==>
  begin
    take_half1(r);
    if phase = 2 then
      decide(uncorrectable, touch, recheck0, recheck1);
    end;
    settle();
  end;
end;

ruleset c: channel do
  rule "transaction layer accepts a transfer"
    output_count[c] > 0
  ==>
  begin
    accept_transfer(c);
    settle();
  end;
end;

-- From every reachable state the link must drain once the faults stop: no
-- new flits, every CRC passes, the transaction layer is always ready.
rule "link drains without faults"
  !drained()
==>
var steps: 0..DRAIN_STEPS;
    moved: boolean;
begin
  steps := 0;
  moved := true;
  while moved & steps < DRAIN_STEPS do
    moved := true;
    if retry_count > 0 then
      take_retry();
    elsif phase = 1 & retry_count < RETRY_DEPTH then
      if result[0] = crc_escape then
        assert possible(crc_fail, false, true, true, true) "drain leaves the fault model";
        take_half1(crc_fail);
        decide(false, true, true, true);
      else
        assert possible(crc_pass, false, false, true, true) "drain leaves the fault model";
        take_half1(crc_pass);
        if phase = 2 then
          decide(false, false, true, true);
        end;
      end;
    elsif phase = 0 & link_count > 0 then
      take_half0(crc_pass);
    elsif tx_send != tx_next & link_count < LINK_DEPTH then
      replay_flit();
    elsif exists c: channel do output_count[c] > 0 end then
      for c: channel do
        if output_count[c] > 0 then
          accept_transfer(c);
        end;
      end;
    else
      moved := false;
    end;
    settle();
    steps := steps + 1;
  end;
  assert drained() "link does not drain";
end;


-- Properties

invariant "expected number lies in the transmitter's window"
  expected <= tx_next;

invariant "slots in the buffer are charged to the transmitter"
  forall c: channel do
    unread[c] + read_uncommitted[c] + tx_slot_credits[c] <= slot_credit_limit(c)
  end;

liveness "link drains"
  !FULL_LIVENESS | drained();
