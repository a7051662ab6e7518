-- ============================================================================
-- start_pipeline.m : link_tx start decision and retry path, per cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
-- One rule firing is one clk_link cycle. Priority 0 packets are three words
-- and priority 1 and 2 packets two, and each retry-store region holds two of
-- its packets, so the regions are 6, 4 and 4 words. Three priorities and a
-- window of five are the fewest at which a replay can wait for the copy of a
-- higher priority's new packet while a new packet of lower priority is free
-- to start under its reservation.

const
  PRIORITIES    : 3;
  ACKIDS        : 6;
  WINDOW        : 5;
  PACKETS       : 3;
  ENTRIES       : 2;
  LATENCY_LIMIT : 7;

type
  ackid_t        : 0..ACKIDS-1;
  prio_t         : 0..PRIORITIES-1;
  seq_t          : 0..PACKETS-1;
  count_t        : 0..PACKETS;
  entry_index_t  : 0..ENTRIES-1;
  entry_count_t  : 0..ENTRIES;
  window_index_t : 0..WINDOW-1;
  window_count_t : 0..WINDOW;
  word_t         : 0..2;
  address_t      : 0..13;
  age_t          : 0..LATENCY_LIMIT+1;

  source_t : enum { OUTBOUND, RETRY_STORE };
  stored_t : enum { WAITING, SENT, RETIRED };
  symbol_t : enum { NONE, ACCEPTED, RETRY };
  column_t : enum { IDLE, START, RESTART, RESTART_START };

  entry_t : record
    seq      : seq_t;
    state    : stored_t;
    complete : boolean;
  end;

  region_t : record
    entry : array [entry_index_t] of entry_t;
    count : entry_count_t;
    first : entry_index_t;
  end;

  outstanding_t : record
    prio  : prio_t;
    seq   : seq_t;
    begun : boolean;
    ended : boolean;
  end;

  word_ref_t : record
    valid  : boolean;
    source : source_t;
    prio   : prio_t;
    seq    : seq_t;
    word   : word_t;
  end;

  control_t : record
    kind  : column_t;
    ackid : ackid_t;
  end;

  store_word_t : record
    prio : prio_t;
    seq  : seq_t;
    word : word_t;
  end;

var
  -- tables
  outbound       : array [prio_t] of count_t;
  region         : array [prio_t] of region_t;
  window         : array [window_index_t] of outstanding_t;
  window_count   : window_count_t;
  window_base    : ackid_t;
  retry_store    : array [address_t] of store_word_t;

  -- read, access, data and align stages
  read_stage     : word_ref_t;
  access_stage   : word_ref_t;
  data_stage     : word_ref_t;
  align_stage    : word_ref_t;

  -- control columns toward the output register
  control_first  : control_t;
  control_second : control_t;

  -- partner and wire checks
  partner_stopped : boolean;
  retried_ackid   : ackid_t;
  wire_next       : ackid_t;
  last_word_of    : word_ref_t;
  wire_open       : boolean;
  resend_pending  : boolean;
  retry_age       : age_t;

-- ----------------------------------------------------------------------------
-- Packet shapes and addresses
-- ----------------------------------------------------------------------------

function last_word(p : prio_t) : word_t;
begin
  if p = 0 then return 2; else return 1; endif;
end;

function region_base(p : prio_t) : address_t;
begin
  if p = 0 then return 0; else return 2 + 4 * p; endif;
end;

function entry_of(p : prio_t; s : seq_t) : entry_index_t;
begin
  for i : entry_index_t do
    if i < region[p].count & region[p].entry[i].seq = s then
      return i;
    endif;
  endfor;
  error "packet not in its region";
end;

-- Regions are circular buffers of whole packets, reclaimed in store order.
function address(p : prio_t; s : seq_t; w : word_t) : address_t;
begin
  return region_base(p)
       + ((region[p].first + entry_of(p, s)) % ENTRIES) * (last_word(p) + 1)
       + w;
end;

function next_new(p : prio_t) : seq_t;
begin
  return PACKETS - outbound[p];
end;

function in_region(p : prio_t; s : seq_t) : boolean;
begin
  return exists i : entry_index_t do
           i < region[p].count & region[p].entry[i].seq = s
         endexists;
end;

-- Packets still to be sent but not yet in a region.
function new_waiting(p : prio_t) : boolean;
begin
  return outbound[p] > 0 & !in_region(p, next_new(p));
end;

function outstanding() : 0..PRIORITIES*ENTRIES;
var held : 0..PRIORITIES*ENTRIES;
begin
  held := 0;
  for p : prio_t do
    held := held + region[p].count;
  endfor;
  return held;
end;

function waiting_entry(p : prio_t) : entry_count_t;
begin
  for i : entry_index_t do
    if i < region[p].count & region[p].entry[i].state = WAITING then
      return i;
    endif;
  endfor;
  return ENTRIES;
end;

-- ----------------------------------------------------------------------------
-- Candidates
-- ----------------------------------------------------------------------------

function port_free() : boolean;
begin
  return !read_stage.valid & !access_stage.valid;
end;

-- A replay read must not meet the last retry-store write of a new packet
-- still in the pipeline, so a replay waits one more cycle after a new packet.
function writes_pending() : boolean;
begin
  return (data_stage.valid & data_stage.source = OUTBOUND)
       | (access_stage.valid & access_stage.source = OUTBOUND);
end;

function may_replay(p : prio_t) : boolean;
begin
  return waiting_entry(p) < ENTRIES & !writes_pending();
end;

-- A replay held for that write holds back every lower priority as well, so
-- that no lower priority starts in its place.
function replay_held(p : prio_t) : boolean;
begin
  return writes_pending()
       & exists q : prio_t do q >= p & waiting_entry(q) < ENTRIES endexists;
end;

function may_start_new(p : prio_t) : boolean;
begin
  return waiting_entry(p) = ENTRIES
       & new_waiting(p)
       & region[p].count < ENTRIES
       & outstanding() < WINDOW - PRIORITIES + 1 + p;
end;

-- Each start condition ends in a hook cell whose enable the base ties high
-- and the ECO revision drives from its count.
function hook_enable(p : prio_t) : boolean;
begin
  return true;
end;

function may_start(p : prio_t) : boolean;
begin
  return window_count < WINDOW & (may_replay(p) | may_start_new(p)) & !replay_held(p)
       & hook_enable(p);
end;

function any_may_start() : boolean;
begin
  return exists p : prio_t do may_start(p) endexists;
end;

-- ----------------------------------------------------------------------------
-- Acknowledgements
-- ----------------------------------------------------------------------------

procedure retire_oldest();
var p : prio_t;
    i : entry_index_t;
begin
  p := window[0].prio;
  i := entry_of(p, window[0].seq);
  assert region[p].entry[i].complete "retired packet has no whole copy";
  region[p].entry[i].state := RETIRED;

  while region[p].count > 0 & region[p].entry[0].state = RETIRED do
    for j : entry_index_t do
      if j < region[p].count - 1 then
        region[p].entry[j] := region[p].entry[j + 1];
      endif;
    endfor;
    region[p].count := region[p].count - 1;
    undefine region[p].entry[region[p].count];
    region[p].first := (region[p].first + 1) % ENTRIES;
  endwhile;

  for j : window_index_t do
    if j < window_count - 1 then
      window[j] := window[j + 1];
    endif;
  endfor;
  window_count := window_count - 1;
  undefine window[window_count];
  window_base := (window_base + 1) % ACKIDS;
end;

-- A new packet whose retry-store copy is not whole is withdrawn with its
-- region space and stays in the outbound store. Every other packet in the
-- window waits to be replayed.
procedure restart_from_retry();
begin
  for p : prio_t do
    for i : entry_index_t do
      if i < region[p].count & region[p].entry[i].state = SENT then
        region[p].entry[i].state := WAITING;
      endif;
    endfor;
    if region[p].count > 0 & !region[p].entry[region[p].count - 1].complete then
      region[p].count := region[p].count - 1;
      undefine region[p].entry[region[p].count];
    endif;
  endfor;

  undefine window;
  window_count := 0;

  undefine read_stage;
  read_stage.valid := false;
  undefine access_stage;
  access_stage.valid := false;
  undefine data_stage;
  data_stage.valid := false;
  undefine control_first;
  control_first.kind := IDLE;
  undefine control_second;
  control_second.kind := IDLE;
end;

procedure apply(symbol : symbol_t; var retried : boolean);
begin
  switch symbol
  case ACCEPTED:
    retire_oldest();
  case RETRY:
    retried_ackid := window_base;
    partner_stopped := true;
    restart_from_retry();
    retried := true;
  else
  endswitch;
end;

function legal(symbol : symbol_t; position : window_index_t) : boolean;
begin
  switch symbol
  case NONE:
    return true;
  case ACCEPTED:
    return window_count > position & window[position].ended;
  case RETRY:
    return window_count > position & window[position].begun;
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

ruleset column0 : symbol_t; column1 : symbol_t do
  rule "cycle"
    (column0 = NONE -> column1 = NONE)
    & (column0 = RETRY -> column1 = NONE)
    & (column0 != NONE -> !partner_stopped)
    & legal(column0, 0)
    & (column0 = ACCEPTED -> legal(column1, 1))
  ==>
  var retried   : boolean;
      p         : prio_t;
      s         : seq_t;
      i         : entry_index_t;
      control   : control_t;
      write     : boolean;
      read      : boolean;
      output    : word_ref_t;
      out_ctrl  : control_t;
      early     : boolean;
  begin
    -- symbols in column order
    retried := false;
    apply(column0, retried);
    apply(column1, retried);
    if retried then
      resend_pending := true;
      retry_age := 0;
    endif;

    -- start decision
    undefine control;
    control.kind := IDLE;
    if retried then
      control.kind := RESTART;
    endif;
    if port_free() & any_may_start() then
      for q : prio_t do
        if may_start(q) then p := q; endif;
      endfor;
      assert !exists q : prio_t do q > p & waiting_entry(q) < ENTRIES endexists
        "lower priority starts while a replay waits";
      if may_replay(p) then
        i := waiting_entry(p);
        s := region[p].entry[i].seq;
        region[p].entry[i].state := SENT;
        read_stage.source := RETRY_STORE;
      else
        s := next_new(p);
        i := region[p].count;
        region[p].entry[i].seq := s;
        region[p].entry[i].state := SENT;
        region[p].entry[i].complete := false;
        region[p].count := region[p].count + 1;
        read_stage.source := OUTBOUND;
      endif;
      read_stage.valid := true;
      read_stage.prio := p;
      read_stage.seq := s;
      read_stage.word := 0;

      control.ackid := (window_base + window_count) % ACKIDS;
      if retried then control.kind := RESTART_START; else control.kind := START; endif;

      window[window_count].prio := p;
      window[window_count].seq := s;
      window[window_count].begun := false;
      window[window_count].ended := false;
      window_count := window_count + 1;
    elsif resend_pending & !any_may_start()
          & window_count = 0 & outstanding() = 0 then
      resend_pending := false;
    endif;

    -- retry store port at the next edge
    write := data_stage.valid & data_stage.source = OUTBOUND;
    read := read_stage.valid & read_stage.source = RETRY_STORE;
    assert !(write & read) "retry-store read and write in one cycle";

    if read then
      assert !isundefined(retry_store[address(read_stage.prio, read_stage.seq, read_stage.word)].seq)
        "replay reads an unwritten word";
      assert retry_store[address(read_stage.prio, read_stage.seq, read_stage.word)].prio = read_stage.prio
           & retry_store[address(read_stage.prio, read_stage.seq, read_stage.word)].seq = read_stage.seq
           & retry_store[address(read_stage.prio, read_stage.seq, read_stage.word)].word = read_stage.word
        "replay reads a word of another packet";
    endif;

    if write then
      p := data_stage.prio;
      s := data_stage.seq;
      retry_store[address(p, s, data_stage.word)].prio := p;
      retry_store[address(p, s, data_stage.word)].seq := s;
      retry_store[address(p, s, data_stage.word)].word := data_stage.word;
      if data_stage.word = last_word(p) then
        i := entry_of(p, s);
        region[p].entry[i].complete := true;
        assert next_new(p) = s "outbound store freed out of order";
        outbound[p] := outbound[p] - 1;
      endif;
    endif;

    -- output register at the next edge
    output := align_stage;
    out_ctrl := control_second;

    -- A restart-from-retry that cuts a packet open on the wire takes the
    -- first free slot after its last word, so no idle slot falls inside the
    -- packet. A start-of-packet decided with it follows in a slot of its own.
    early := wire_open & !output.valid & control_second.kind = IDLE
           & (control_first.kind = RESTART | control_first.kind = RESTART_START);
    if early then
      undefine out_ctrl;
      out_ctrl.kind := RESTART;
    endif;

    assert !(output.valid & out_ctrl.kind != IDLE) "word and control column in one output slot";
    assert !(wire_open & !output.valid & out_ctrl.kind = IDLE) "idle slot inside a packet";

    if out_ctrl.kind = RESTART | out_ctrl.kind = RESTART_START then
      wire_next := retried_ackid;
      partner_stopped := false;
      undefine last_word_of;
      last_word_of.valid := false;
    endif;

    if last_word_of.valid then
      for j : window_index_t do
        if j < window_count
           & window[j].prio = last_word_of.prio & window[j].seq = last_word_of.seq then
          window[j].ended := true;
        endif;
      endfor;
      undefine last_word_of;
      last_word_of.valid := false;
    endif;

    if out_ctrl.kind = START | out_ctrl.kind = RESTART_START then
      assert out_ctrl.ackid = wire_next "ackIDs not consecutive on the wire";
      wire_next := (wire_next + 1) % ACKIDS;
      for j : window_index_t do
        if j < window_count & (window_base + j) % ACKIDS = out_ctrl.ackid then
          window[j].begun := true;
        endif;
      endfor;
    endif;

    if output.valid then
      if resend_pending then
        assert retry_age + 1 <= LATENCY_LIMIT "retry latency above the limit";
        resend_pending := false;
      endif;
      if output.word = last_word(output.prio) then
        last_word_of := output;
      endif;
    endif;

    -- packet open on the wire
    if out_ctrl.kind = RESTART then
      wire_open := false;
    elsif out_ctrl.kind = START | out_ctrl.kind = RESTART_START then
      wire_open := true;
    elsif output.valid & output.word = last_word(output.prio) then
      wire_open := false;
    endif;

    -- pipeline shift
    align_stage := data_stage;
    data_stage := access_stage;
    if read_stage.valid then
      access_stage := read_stage;
      if read_stage.word = last_word(read_stage.prio) then
        undefine read_stage;
        read_stage.valid := false;
      else
        read_stage.word := read_stage.word + 1;
      endif;
    else
      undefine access_stage;
      access_stage.valid := false;
    endif;
    if !align_stage.valid then undefine align_stage; align_stage.valid := false; endif;
    if !data_stage.valid then undefine data_stage; data_stage.valid := false; endif;

    control_second := control_first;
    if early & control_first.kind = RESTART then
      control_second.kind := IDLE;
    elsif early then
      control_second.kind := START;
    endif;
    control_first := control;
    if control_first.kind = IDLE then undefine control_first; control_first.kind := IDLE; endif;
    if control_second.kind = IDLE then undefine control_second; control_second.kind := IDLE; endif;

    if resend_pending then
      if retry_age < LATENCY_LIMIT + 1 then retry_age := retry_age + 1; endif;
    else
      undefine retry_age;
    endif;

    -- freed region words hold stale data
    for a : address_t do
      if !isundefined(retry_store[a].seq) then
        if !in_region(retry_store[a].prio, retry_store[a].seq) then
          undefine retry_store[a];
        endif;
      endif;
    endfor;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  for p : prio_t do
    outbound[p] := PACKETS;
    undefine region[p];
    region[p].count := 0;
    region[p].first := 0;
  endfor;
  undefine window;
  window_count := 0;
  window_base := 0;
  undefine retry_store;

  undefine read_stage;
  read_stage.valid := false;
  undefine access_stage;
  access_stage.valid := false;
  undefine data_stage;
  data_stage.valid := false;
  undefine align_stage;
  align_stage.valid := false;
  undefine control_first;
  control_first.kind := IDLE;
  undefine control_second;
  control_second.kind := IDLE;

  partner_stopped := false;
  undefine retried_ackid;
  wire_next := 0;
  undefine last_word_of;
  last_word_of.valid := false;
  wire_open := false;
  resend_pending := false;
  undefine retry_age;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "window within ackIDs"
  window_count <= WINDOW & outstanding() <= WINDOW;

invariant "region holds every outstanding packet"
  forall j : window_index_t do
    j >= window_count | in_region(window[j].prio, window[j].seq)
  endforall;

liveness "every packet retired"
  forall p : prio_t do
    outbound[p] = 0 & region[p].count = 0
  endforall;
