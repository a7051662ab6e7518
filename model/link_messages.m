-- ============================================================================
-- link_messages.m : link protocol messages between both ends
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
-- The link has 32 ackIDs and a window of 31. The model keeps the same
-- relation (window one less than the ackID count) at 4 and 3, so an
-- acknowledgement outside the window is still possible.

const
  ACKIDS        : 4;
  WINDOW        : 3;
  REQUESTS      : 3;
  RESPONSES     : 1;
  REGION        : 3;
  INBOUND       : 2;
  CHANNEL_DEPTH : 8;
  BUSY_RETRIES  : 1;
  FAULTS        : 1;
  RESETS        : 1;

type
  ackid_t         : 0..ACKIDS-1;
  prio_t          : 0..1;
  seq_t           : 0..REQUESTS-1;
  seq_count_t     : 0..REQUESTS;
  window_index_t  : 0..WINDOW-1;
  window_count_t  : 0..WINDOW;
  channel_index_t : 0..CHANNEL_DEPTH-1;
  channel_count_t : 0..CHANNEL_DEPTH;
  inbound_count_t : 0..INBOUND;

  kind_t : enum { HEAD, TAIL, RESTART, LINK_REQUEST, LINK_RESPONSE,
                  ACCEPTED, RETRY, NOT_ACCEPTED, INBOUND_PACKET };

  message_t : record
    kind  : kind_t;
    ackid : ackid_t;
    prio  : prio_t;
    seq   : seq_t;
    good  : boolean;
  end;

  channel_t : record
    slot  : array [channel_index_t] of message_t;
    count : channel_count_t;
  end;

  queue_t : record
    slot  : array [seq_t] of seq_t;
    count : seq_count_t;
  end;

  tx_mode_t : enum { TX_INIT, TX_LINK_REQUEST, TX_NORMAL };
  rx_mode_t : enum { RX_NORMAL, RX_RETRY_STOPPED, RX_ERROR_STOPPED };
  fate_t    : enum { PENDING, RETIRED, DROPPED };

  packet_ref_t : record
    active : boolean;
    ackid  : ackid_t;
    prio   : prio_t;
    seq    : seq_t;
    replay : boolean;
  end;

var
  -- channels
  forward          : channel_t;
  backward         : channel_t;

  -- our transmitter (link_tx)
  tx_mode          : tx_mode_t;
  committed        : array [prio_t] of seq_count_t;
  outbound         : array [prio_t] of queue_t;
  region           : array [prio_t] of queue_t;
  region_sent      : array [prio_t] of seq_count_t;
  window_prio      : array [window_index_t] of prio_t;
  window_count     : window_count_t;
  window_base      : ackid_t;
  current          : packet_ref_t;

  -- our receiver (link_rx)
  rx_expected      : ackid_t;
  rx_delivered     : inbound_count_t;

  -- partner receiver
  partner_mode     : rx_mode_t;
  partner_expected : ackid_t;
  partner_open     : packet_ref_t;
  partner_waiting  : boolean;
  partner_busy     : 0..BUSY_RETRIES;
  delivered        : array [prio_t] of seq_count_t;

  -- partner transmitter
  partner_tx_mode  : tx_mode_t;
  partner_sent     : inbound_count_t;
  partner_acked    : inbound_count_t;
  partner_base     : ackid_t;

  -- bookkeeping
  fate             : array [prio_t] of array [seq_t] of fate_t;
  faults_left      : 0..FAULTS;
  resets_left      : 0..RESETS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function packets(p : prio_t) : seq_count_t;
begin
  if p = 0 then return REQUESTS; else return RESPONSES; endif;
end;

function distance(origin : ackid_t; target : ackid_t) : ackid_t;
begin
  return (target + ACKIDS - origin) % ACKIDS;
end;

function quiet() : boolean;
begin
  return forward.count = 0 & backward.count = 0;
end;

procedure send(var channel : channel_t; message : message_t);
begin
  assert channel.count < CHANNEL_DEPTH "channel overflow";
  channel.slot[channel.count] := message;
  channel.count := channel.count + 1;
end;

procedure remove(var channel : channel_t; position : channel_index_t);
begin
  for i : channel_index_t do
    if i >= position & i < channel.count - 1 then
      channel.slot[i] := channel.slot[i + 1];
    endif;
  endfor;
  channel.count := channel.count - 1;
  undefine channel.slot[channel.count];
end;

procedure send_symbol(var channel : channel_t; kind : kind_t; ackid : ackid_t);
var message : message_t;
begin
  undefine message;
  message.kind := kind;
  message.ackid := ackid;
  send(channel, message);
end;

procedure send_bare(var channel : channel_t; kind : kind_t);
var message : message_t;
begin
  undefine message;
  message.kind := kind;
  send(channel, message);
end;

procedure push(var queue : queue_t; seq : seq_t);
begin
  queue.slot[queue.count] := seq;
  queue.count := queue.count + 1;
end;

procedure pop(var queue : queue_t);
begin
  for i : seq_t do
    if i < queue.count - 1 then
      queue.slot[i] := queue.slot[i + 1];
    endif;
  endfor;
  queue.count := queue.count - 1;
  undefine queue.slot[queue.count];
end;

-- Packets lost in a reset of our side leave gaps in the sequence.
function in_order(p : prio_t; s : seq_t) : boolean;
begin
  return s >= delivered[p]
       & forall i : seq_t do
           i < delivered[p] | i >= s | fate[p][i] = DROPPED
         endforall;
end;

-- ----------------------------------------------------------------------------
-- Transmitter tables
-- ----------------------------------------------------------------------------

function stored() : 0..2*REQUESTS;
begin
  return region[0].count + region[1].count;
end;

function outstanding() : 0..2*REQUESTS;
begin
  if current.active & !current.replay then
    return stored() + 1;
  endif;
  return stored();
end;

function next_ackid() : ackid_t;
begin
  return (window_base + window_count) % ACKIDS;
end;

function region_room(p : prio_t) : boolean;
begin
  if current.active & !current.replay & current.prio = p then
    return region[p].count + 1 < REGION;
  endif;
  return region[p].count < REGION;
end;

-- A replay already holds its place in the window, so only a new packet is
-- held back by the reservation. Priority p may take a new ackID only while
-- fewer than WINDOW - 1 + p packets are held.
function may_start_new(p : prio_t) : boolean;
begin
  return outbound[p].count > 0
       & region_room(p)
       & outstanding() < WINDOW - 1 + p;
end;

function may_replay(p : prio_t) : boolean;
begin
  return region_sent[p] < region[p].count;
end;

function may_start(p : prio_t) : boolean;
begin
  return may_replay(p) | may_start_new(p);
end;

procedure retire_oldest(count : window_count_t);
var p : prio_t;
begin
  for i : window_index_t do
    if i < count then
      p := window_prio[0];
      assert region[p].count > 0 & region_sent[p] > 0 "retired packet not stored";
      assert region[p].slot[0] < delivered[p] "packet retired before the partner accepted it";
      fate[p][region[p].slot[0]] := RETIRED;
      pop(region[p]);
      region_sent[p] := region_sent[p] - 1;
      for j : window_index_t do
        if j < window_count - 1 then
          window_prio[j] := window_prio[j + 1];
        endif;
      endfor;
      window_count := window_count - 1;
      undefine window_prio[window_count];
      window_base := (window_base + 1) % ACKIDS;
    endif;
  endfor;
end;

-- A new packet cut off here has no whole copy in the retry store. It stays at
-- the head of its outbound queue and is sent again as a new packet. A replay
-- that is cut off keeps its copy and waits for the next replay.
procedure cut_off();
begin
  if current.active then
    window_count := window_count - 1;
    undefine window_prio[window_count];
    if current.replay then
      region_sent[current.prio] := region_sent[current.prio] - 1;
    endif;
    undefine current;
    current.active := false;
  endif;
end;

procedure restart_window();
begin
  cut_off();
  for p : prio_t do
    region_sent[p] := 0;
  endfor;
  window_count := 0;
  undefine window_prio;
end;

procedure start_recovery();
begin
  cut_off();
  send_bare(forward, LINK_REQUEST);
  tx_mode := TX_LINK_REQUEST;
end;

-- ----------------------------------------------------------------------------
-- Mesh side
-- ----------------------------------------------------------------------------

ruleset p : prio_t do
  rule "commit packet"
    committed[p] < packets(p)
  ==>
  begin
    push(outbound[p], committed[p]);
    committed[p] := committed[p] + 1;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Transmitter
-- ----------------------------------------------------------------------------

rule "send link-request after reset"
  tx_mode = TX_INIT & quiet()
==>
begin
  send_bare(forward, LINK_REQUEST);
  tx_mode := TX_LINK_REQUEST;
end;

rule "start packet"
  tx_mode = TX_NORMAL
  & !current.active
  & forward.count <= CHANNEL_DEPTH - 4
  & (may_start(0) | may_start(1))
==>
var p : prio_t;
    message : message_t;
begin
  if may_start(1) then p := 1; else p := 0; endif;

  current.active := true;
  current.prio := p;
  current.ackid := next_ackid();
  if may_replay(p) then
    current.replay := true;
    current.seq := region[p].slot[region_sent[p]];
    region_sent[p] := region_sent[p] + 1;
  else
    current.replay := false;
    current.seq := outbound[p].slot[0];
  endif;

  window_prio[window_count] := p;
  window_count := window_count + 1;

  undefine message;
  message.kind := HEAD;
  message.ackid := current.ackid;
  message.prio := p;
  message.seq := current.seq;
  send(forward, message);
end;

rule "end packet"
  tx_mode = TX_NORMAL & current.active
==>
var message : message_t;
    p : prio_t;
begin
  p := current.prio;
  if !current.replay then
    assert outbound[p].slot[0] = current.seq "outbound head is not the packet sent";
    pop(outbound[p]);
    push(region[p], current.seq);
    region_sent[p] := region_sent[p] + 1;
  endif;

  undefine message;
  message.kind := TAIL;
  message.good := true;
  send(forward, message);

  undefine current;
  current.active := false;
end;

rule "acknowledgement timeout"
  quiet()
  & !current.active
  & ((tx_mode = TX_NORMAL & window_count > 0) | tx_mode = TX_LINK_REQUEST)
==>
begin
  start_recovery();
end;

rule "our side takes a symbol"
  backward.count > 0
==>
var message : message_t;
    k : ackid_t;
begin
  message := backward.slot[0];
  remove(backward, 0);

  switch message.kind

  -- acknowledgements of our packets
  case ACCEPTED:
    if tx_mode = TX_NORMAL then
      k := distance(window_base, message.ackid);
      if k < window_count then
        assert !(current.active & message.ackid = current.ackid) "packet accepted before its end";
        retire_oldest(k + 1);
      else
        start_recovery();
      endif;
    endif;

  case RETRY:
    if tx_mode = TX_NORMAL then
      k := distance(window_base, message.ackid);
      if k < window_count then
        retire_oldest(k);
        restart_window();
        send_bare(forward, RESTART);
      else
        start_recovery();
      endif;
    endif;

  case NOT_ACCEPTED:
    if tx_mode = TX_NORMAL then
      start_recovery();
    endif;

  case LINK_RESPONSE:
    if tx_mode = TX_LINK_REQUEST then
      if isundefined(window_base) then
        window_base := message.ackid;
      else
        k := distance(window_base, message.ackid);
        assert k <= window_count "link-response outside the window";
        retire_oldest(k);
        restart_window();
      endif;
      tx_mode := TX_NORMAL;
    elsif tx_mode = TX_NORMAL then
      error "link-response without link-request";
    endif;

  -- partner's packets and requests
  case INBOUND_PACKET:
    assert message.ackid = rx_expected "inbound packet with unexpected ackID";
    assert message.seq = rx_delivered "inbound packet out of order";
    rx_delivered := rx_delivered + 1;
    rx_expected := (rx_expected + 1) % ACKIDS;
    send_symbol(forward, ACCEPTED, message.ackid);

  case LINK_REQUEST:
    send_symbol(forward, LINK_RESPONSE, rx_expected);

  else
    error "unexpected symbol at our receiver";
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Partner receiver
-- ----------------------------------------------------------------------------

ruleset busy : boolean do
  rule "partner takes a message"
    forward.count > 0
    & (!busy | (forward.slot[0].kind = HEAD & partner_mode = RX_NORMAL & partner_busy > 0))
  ==>
  var message : message_t;
      k : ackid_t;
  begin
    message := forward.slot[0];
    remove(forward, 0);

    switch message.kind

    case HEAD:
      if partner_mode = RX_NORMAL then
        assert !partner_open.active "start of packet inside a packet";
        if message.ackid != partner_expected then
          send_bare(backward, NOT_ACCEPTED);
          partner_mode := RX_ERROR_STOPPED;
        elsif busy | (message.prio = 0 & partner_waiting) then
          if busy then partner_busy := partner_busy - 1; endif;
          send_symbol(backward, RETRY, message.ackid);
          partner_mode := RX_RETRY_STOPPED;
        else
          partner_open.active := true;
          partner_open.ackid := message.ackid;
          partner_open.prio := message.prio;
          partner_open.seq := message.seq;
        endif;
      endif;

    case TAIL:
      -- An end of packet without its start (a start symbol was lost) is
      -- treated like a bad CRC-16.
      if partner_mode = RX_NORMAL & !partner_open.active then
        send_bare(backward, NOT_ACCEPTED);
        partner_mode := RX_ERROR_STOPPED;
      elsif partner_mode = RX_NORMAL then
        if message.good then
          assert in_order(partner_open.prio, partner_open.seq) "packet delivered out of order or twice";
          delivered[partner_open.prio] := partner_open.seq + 1;
          if partner_open.prio = 1 then partner_waiting := false; endif;
          partner_expected := (partner_expected + 1) % ACKIDS;
          send_symbol(backward, ACCEPTED, partner_open.ackid);
        else
          send_bare(backward, NOT_ACCEPTED);
          partner_mode := RX_ERROR_STOPPED;
        endif;
        undefine partner_open;
        partner_open.active := false;
      endif;

    case RESTART:
      assert partner_mode != RX_NORMAL "restart-from-retry while not retry-stopped";
      if partner_mode = RX_RETRY_STOPPED then
        partner_mode := RX_NORMAL;
      endif;

    -- A link-request ends either stopped state. Without this, a lost
    -- packet-retry leaves the partner discarding every packet.
    case LINK_REQUEST:
      undefine partner_open;
      partner_open.active := false;
      partner_mode := RX_NORMAL;
      send_symbol(backward, LINK_RESPONSE, partner_expected);

    -- our acknowledgements of its packets
    case ACCEPTED:
      if partner_tx_mode = TX_NORMAL then
        k := distance(partner_base, message.ackid);
        assert k < partner_sent - partner_acked "acknowledgement outside the partner's window";
        partner_acked := partner_acked + k + 1;
        partner_base := (message.ackid + 1) % ACKIDS;
      endif;

    case LINK_RESPONSE:
      assert partner_tx_mode = TX_LINK_REQUEST "link-response without link-request";
      k := distance(partner_base, message.ackid);
      assert k <= partner_sent - partner_acked "link-response outside the partner's window";
      partner_acked := partner_acked + k;
      partner_sent := partner_acked;
      partner_base := message.ackid;
      partner_tx_mode := TX_NORMAL;

    else
      error "unexpected message at the partner";
    endswitch;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Partner transmitter
-- ----------------------------------------------------------------------------

rule "partner sends packet"
  partner_tx_mode = TX_NORMAL
  & partner_sent < INBOUND
  & backward.count <= CHANNEL_DEPTH - 4
==>
var message : message_t;
begin
  undefine message;
  message.kind := INBOUND_PACKET;
  message.ackid := (partner_base + partner_sent - partner_acked) % ACKIDS;
  message.seq := partner_sent;
  send(backward, message);
  partner_sent := partner_sent + 1;
end;

rule "partner acknowledgement timeout"
  quiet() & (partner_sent > partner_acked | partner_tx_mode = TX_LINK_REQUEST)
==>
begin
  send_bare(backward, LINK_REQUEST);
  partner_tx_mode := TX_LINK_REQUEST;
end;

-- ----------------------------------------------------------------------------
-- Faults
-- ----------------------------------------------------------------------------

ruleset i : channel_index_t do
  rule "corrupt packet"
    faults_left > 0 & i < forward.count & forward.slot[i].kind = TAIL & forward.slot[i].good
  ==>
  begin
    forward.slot[i].good := false;
    faults_left := faults_left - 1;
  end;

  rule "lose packet"
    faults_left > 0 & i < forward.count & forward.slot[i].kind = HEAD
  ==>
  var tail : channel_count_t;
  begin
    tail := i + 1;
    while tail < forward.count
        & forward.slot[tail].kind != TAIL
        & forward.slot[tail].kind != HEAD
        & forward.slot[tail].kind != RESTART
        & forward.slot[tail].kind != LINK_REQUEST do
      tail := tail + 1;
    endwhile;
    if tail < forward.count & forward.slot[tail].kind = TAIL then
      remove(forward, tail);
    endif;
    remove(forward, i);
    faults_left := faults_left - 1;
  end;

  rule "lose forward symbol"
    faults_left > 0 & i < forward.count
    & forward.slot[i].kind != HEAD & forward.slot[i].kind != TAIL
  ==>
  begin
    remove(forward, i);
    faults_left := faults_left - 1;
  end;

  rule "lose backward symbol"
    faults_left > 0 & i < backward.count & backward.slot[i].kind != INBOUND_PACKET
  ==>
  begin
    remove(backward, i);
    faults_left := faults_left - 1;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Link reset of our side alone
-- ----------------------------------------------------------------------------
-- The stores and the transmitter are cleared and their packets are lost. The
-- expected inbound ackID is kept. A response lost here ends the partner's wait
-- through its own response timeout.

rule "link reset"
  resets_left > 0
==>
begin
  for p : prio_t do
    for s : seq_t do
      if s < committed[p] & fate[p][s] = PENDING then
        fate[p][s] := DROPPED;
      endif;
    endfor;
    undefine outbound[p];
    outbound[p].count := 0;
    undefine region[p];
    region[p].count := 0;
    region_sent[p] := 0;
  endfor;
  if fate[1][0] = DROPPED then
    partner_waiting := false;
  endif;

  undefine current;
  current.active := false;
  undefine window_prio;
  window_count := 0;
  undefine window_base;
  tx_mode := TX_INIT;
  resets_left := resets_left - 1;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

startstate
begin
  undefine forward;
  forward.count := 0;
  undefine backward;
  backward.count := 0;

  tx_mode := TX_INIT;
  for p : prio_t do
    committed[p] := 0;
    undefine outbound[p];
    outbound[p].count := 0;
    undefine region[p];
    region[p].count := 0;
    region_sent[p] := 0;
    delivered[p] := 0;
    for s : seq_t do
      fate[p][s] := PENDING;
    endfor;
  endfor;
  undefine window_prio;
  window_count := 0;
  window_base := 0;
  undefine current;
  current.active := false;

  rx_expected := 0;
  rx_delivered := 0;

  partner_mode := RX_NORMAL;
  partner_expected := 0;
  undefine partner_open;
  partner_open.active := false;
  partner_waiting := true;
  partner_busy := BUSY_RETRIES;

  partner_tx_mode := TX_NORMAL;
  partner_sent := 0;
  partner_acked := 0;
  partner_base := 0;

  faults_left := FAULTS;
  resets_left := RESETS;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "ownership"
  forall p : prio_t do
    forall s : seq_t do
      s >= committed[p]
      | (  (exists i : seq_t do i < outbound[p].count & outbound[p].slot[i] = s endexists ? 1 : 0)
         + (exists i : seq_t do i < region[p].count & region[p].slot[i] = s endexists ? 1 : 0)
         + (fate[p][s] != PENDING ? 1 : 0) = 1)
    endforall
  endforall;

invariant "window within ackIDs"
  window_count <= stored() + (current.active & !current.replay ? 1 : 0)
  & stored() <= WINDOW;

liveness "traffic completes"
  committed[0] = REQUESTS
  & committed[1] = RESPONSES
  & outbound[0].count = 0 & outbound[1].count = 0
  & region[0].count = 0 & region[1].count = 0
  & partner_acked = INBOUND;
