-- link_tx window pipeline, one rule firing per port clock cycle.
-- The ring is cut to 2 slots with ackIDs modulo 3, the answer queue to 1 entry and the
-- partner's symbols in flight to 2. Timers
-- fire at any time and frames end at any time. Free counts, status symbols and resets
-- are left out.

const
  SLOTS: 2;
  ACKS: 3;
  QUEUE: 2;
  ANSWERS: 1;

type
  ackid_t: 0..ACKS-1;
  slot_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  event_t: enum { SYMBOL, TIMEOUT, SEND };
  symbol_t: enum { ACCEPTED, RETRY, NOT_ACCEPTED, RESPONSE };
  phase_t: enum { IDLE, REQUEST, PACKET, CONTROL };
  control_t: enum { ANSWER, LINK_REQUEST, STATUS };
  partner_t: enum { NORMAL, RETRY_STOPPED, ERROR_STOPPED };

  reply_t: record
    kind: symbol_t;
    ackid: ackid_t;
  end;

  slot_entry_t: record
    filled: boolean;
    accepted: boolean;
    seq: ackid_t;
  end;

var
  -- window registers
  base_ackid: ackid_t;
  oldest_slot: slot_t;
  oldest_count: ackid_t;
  outstanding: count_t;
  next_offset: count_t;
  waiting: boolean;
  request_due: boolean;

  -- read stage
  read_valid: boolean;
  read_event: event_t;
  read_kind: symbol_t;
  read_ackid: ackid_t;

  -- write stage
  write_valid: boolean;
  write_base_ackid: ackid_t;
  write_oldest_slot: slot_t;
  write_oldest_count: ackid_t;
  write_outstanding: count_t;
  write_next_offset: count_t;
  write_waiting: boolean;
  write_request_set: boolean;
  write_request_clear: boolean;
  write_freed: count_t;
  write_grant: boolean;
  write_reject: boolean;
  write_slot: slot_t;
  write_ackid: ackid_t;
  write_hold: boolean;

  -- send engine
  phase: phase_t;
  control: control_t;
  frame_slot: slot_t;
  frame_ackid: ackid_t;
  frame_seq: ackid_t;
  timeout_pending: boolean;

  -- answer queue from the receiver, tagged in arrival order
  answer_count: 0..ANSWERS;
  answer_tag: array [0..ANSWERS-1] of 0..1;
  answer_in: 0..1;
  answer_out: 0..1;

  -- credit handshake
  acked_pending: count_t;
  credit_hold: boolean;
  credit_busy: boolean;
  credit_held: count_t;

  -- core side of the egress ring
  slots: array [slot_t] of slot_entry_t;
  commit_count: ackid_t;
  commit_slot: slot_t;
  free_slot: slot_t;
  in_use: count_t;

  -- partner receiver and its symbols back to us
  partner_state: partner_t;
  partner_expected: ackid_t;
  partner_seq: ackid_t;
  reply_count: 0..QUEUE;
  replies: array [0..QUEUE-1] of reply_t;

function ring(slot: slot_t; offset: count_t): slot_t;
begin
  return (slot + offset) % SLOTS;
end;

function ack_add(a: ackid_t; b: 0..ACKS): ackid_t;
begin
  return (a + b) % ACKS;
end;

function ack_sub(a: ackid_t; b: ackid_t): ackid_t;
begin
  return (a + ACKS - b) % ACKS;
end;

procedure reply(kind: symbol_t; ackid: ackid_t);
begin
  -- a full channel loses the symbol, as a corrupted one would be
  if reply_count < QUEUE then
    replies[reply_count].kind := kind;
    replies[reply_count].ackid := ackid;
    reply_count := reply_count + 1;
  endif;
end;

procedure pop_reply();
begin
  for i: 0..QUEUE-2 do
    if i + 1 < reply_count then
      replies[i] := replies[i+1];
    else
      undefine replies[i];
    endif;
  endfor;
  undefine replies[QUEUE-1];
  reply_count := reply_count - 1;
end;

-- partner receives a whole packet frame
procedure partner_packet(ackid: ackid_t; seq: ackid_t; slot: slot_t; outcome: 0..2);
begin
  if partner_state = NORMAL | (partner_state = RETRY_STOPPED & ackid = partner_expected) then
    if ackid != partner_expected | outcome = 2 then
      reply(NOT_ACCEPTED, partner_expected);
      partner_state := ERROR_STOPPED;
    elsif outcome = 1 then
      reply(RETRY, ackid);
      partner_state := RETRY_STOPPED;
    else
      assert seq = partner_seq "packet accepted out of order or from the wrong slot";
      slots[slot].accepted := true;
      partner_seq := ack_add(partner_seq, 1);
      partner_expected := ack_add(partner_expected, 1);
      partner_state := NORMAL;
      reply(ACCEPTED, ackid);
    endif;
  endif;
end;

-- core frees the oldest slots on a credit update
procedure core_free(count: count_t);
begin
  for i: 1..SLOTS do
    if i <= count then
      assert slots[free_slot].filled "slot freed twice";
      assert slots[free_slot].accepted "slot freed before its packet was accepted";
      slots[free_slot].filled := false;
      slots[free_slot].accepted := false;
      undefine slots[free_slot].seq;
      free_slot := (free_slot + 1) % SLOTS;
      in_use := in_use - 1;
    endif;
  endfor;
end;

procedure clear_write_stage();
begin
  write_valid := false;
  undefine write_base_ackid;
  undefine write_oldest_slot;
  undefine write_oldest_count;
  undefine write_outstanding;
  undefine write_next_offset;
  undefine write_waiting;
  undefine write_request_set;
  undefine write_request_clear;
  undefine write_freed;
  undefine write_grant;
  undefine write_reject;
  undefine write_slot;
  undefine write_ackid;
  undefine write_hold;
end;

-- One port clock edge. The inputs are the environment's choices for this cycle:
-- deliver is 0 (none), 1 (head symbol arrives) or 2 (head symbol lost).
ruleset deliver: 0..2; expire: boolean; answer: boolean; commit: boolean;
        credit_done: boolean; frame_end: boolean; outcome: 0..2 do
rule "clock"
  (deliver = 0 | reply_count > 0) &
  (!expire | waiting | outstanding > 0) &
  (!answer | answer_count < ANSWERS) &
  (!commit | in_use < SLOTS) &
  (!credit_done | credit_busy) &
  (!frame_end | phase = PACKET | phase = CONTROL) &
  (outcome = 0 | (frame_end & phase = PACKET))
==>
var
  symbol_valid: boolean;
  symbol_kind: symbol_t;
  symbol_ackid: ackid_t;
  view_base: ackid_t;
  view_oldest_slot: slot_t;
  view_oldest_count: ackid_t;
  view_outstanding: count_t;
  view_next: count_t;
  view_waiting: boolean;
  offset: ackid_t;
  in_window: boolean;
  freed: count_t;
  available: ackid_t;
  send_request: boolean;
  send_taken: boolean;
  choose_answer: boolean;
  choose_request: boolean;
  choose_status: boolean;
  engine_request_clear: boolean;
  push: boolean;
  n_read_valid: boolean;
  n_read_event: event_t;
  n_read_kind: symbol_t;
  n_read_ackid: ackid_t;
  n_timeout_pending: boolean;
  n_write_valid: boolean;
  n_base: ackid_t;
  n_oldest_slot: slot_t;
  n_oldest_count: ackid_t;
  n_outstanding: count_t;
  n_next: count_t;
  n_waiting: boolean;
  n_request_set: boolean;
  n_request_clear: boolean;
  n_grant: boolean;
  n_reject: boolean;
  n_slot: slot_t;
  n_ackid: ackid_t;
  n_hold: boolean;
  engine_reading: boolean;
  engine_slot: slot_t;
begin
  -- symbol from the partner this cycle
  symbol_valid := (deliver = 1);
  if symbol_valid then
    symbol_kind := replies[0].kind;
    symbol_ackid := replies[0].ackid;
  endif;

  -- frame choice
  choose_answer := answer_count > 0;
  choose_request := !choose_answer & request_due & !(write_valid & write_request_clear);
  choose_status := false;
  available := ack_sub(commit_count, oldest_count);
  send_request := phase = IDLE & !choose_answer & !choose_request & !choose_status &
                  !waiting & next_offset < available;
  send_taken := send_request & !symbol_valid & !timeout_pending;
  engine_request_clear := phase = IDLE & choose_request;

  -- read stage: decode against the bypassed window
  n_write_valid := read_valid;
  if read_valid then
    if write_valid then
      view_base := write_base_ackid;
      view_oldest_slot := write_oldest_slot;
      view_oldest_count := write_oldest_count;
      view_outstanding := write_outstanding;
      view_next := write_next_offset;
      view_waiting := write_waiting;
    else
      view_base := base_ackid;
      view_oldest_slot := oldest_slot;
      view_oldest_count := oldest_count;
      view_outstanding := outstanding;
      view_next := next_offset;
      view_waiting := waiting;
    endif;

    freed := 0;
    n_request_set := false;
    n_request_clear := false;
    n_grant := false;
    n_reject := false;
    if read_event = SYMBOL then
      offset := ack_sub(read_ackid, view_base);
      in_window := offset < view_outstanding;
      if read_kind = ACCEPTED & in_window then
        freed := offset + 1;
      elsif read_kind = RETRY & in_window then
        freed := offset;
      elsif read_kind = RESPONSE & view_waiting & offset <= view_outstanding then
        freed := offset;
      endif;
    endif;

    n_base := ack_add(view_base, freed);
    n_oldest_slot := ring(view_oldest_slot, freed);
    n_oldest_count := ack_add(view_oldest_count, freed);
    n_outstanding := view_outstanding - freed;
    if view_next > freed then
      n_next := view_next - freed;
    else
      n_next := 0;
    endif;
    n_waiting := view_waiting;

    -- slot that the engine is reading
    engine_reading := phase = PACKET | (write_valid & write_grant);
    if write_valid & write_grant then
      engine_slot := write_slot;
    elsif phase = PACKET then
      engine_slot := frame_slot;
    endif;
    n_hold := engine_reading & freed > (engine_slot + SLOTS - view_oldest_slot) % SLOTS;

    if read_event = SYMBOL then
      if read_kind = RETRY & in_window then
        n_next := 0;
      endif;
      if read_kind = NOT_ACCEPTED & !view_waiting then
        n_waiting := true;
        n_request_set := true;
      endif;
      if read_kind = RESPONSE & view_waiting then
        n_base := read_ackid;
        n_next := 0;
        n_waiting := false;
        n_request_clear := true;
      endif;
    elsif read_event = TIMEOUT then
      if view_waiting | view_outstanding != 0 then
        n_waiting := true;
        n_request_set := true;
      endif;
    else
      n_slot := ring(view_oldest_slot, view_next);
      n_ackid := ack_add(view_base, view_next);
      if !view_waiting & view_next < ack_sub(commit_count, view_oldest_count) then
        n_grant := true;
        n_next := view_next + 1;
        if view_next = view_outstanding then
          n_outstanding := view_outstanding + 1;
        endif;
      else
        n_reject := true;
      endif;
    endif;
  endif;

  -- event arbitration into the read stage
  n_read_valid := symbol_valid | timeout_pending | send_request;
  if symbol_valid then
    n_read_event := SYMBOL;
    n_read_kind := symbol_kind;
    n_read_ackid := symbol_ackid;
  elsif timeout_pending then
    n_read_event := TIMEOUT;
  elsif send_request then
    n_read_event := SEND;
  endif;

  if expire then
    n_timeout_pending := true;
  elsif !symbol_valid then
    n_timeout_pending := false;
  else
    n_timeout_pending := timeout_pending;
  endif;

  -- write back and its side effects
  if write_valid then
    base_ackid := write_base_ackid;
    oldest_slot := write_oldest_slot;
    oldest_count := write_oldest_count;
    outstanding := write_outstanding;
    next_offset := write_next_offset;
    waiting := write_waiting;
  endif;
  if write_valid & write_request_set then
    request_due := true;
  elsif (write_valid & write_request_clear) | engine_request_clear then
    request_due := false;
  endif;

  -- credit handshake: a push takes everything accumulated so far
  push := !credit_busy & !credit_hold & acked_pending != 0;
  if credit_done then
    core_free(credit_held);
    credit_busy := false;
    undefine credit_held;
  endif;
  if push then
    credit_busy := true;
    credit_held := acked_pending;
    acked_pending := 0;
  endif;
  if write_valid then
    acked_pending := acked_pending + write_freed;
  endif;
  if write_valid & write_hold then
    credit_hold := true;
  elsif phase != PACKET then
    credit_hold := false;
  endif;

  -- send engine
  switch phase
  case IDLE:
    if choose_answer | choose_request | choose_status then
      phase := CONTROL;
      if choose_answer then
        control := ANSWER;
      elsif choose_request then
        control := LINK_REQUEST;
      else
        control := STATUS;
      endif;
    elsif send_taken then
      phase := REQUEST;
    endif;
  case REQUEST:
    if write_valid & write_grant then
      assert slots[write_slot].filled "packet read from a free slot";
      phase := PACKET;
      frame_slot := write_slot;
      frame_ackid := write_ackid;
      frame_seq := slots[write_slot].seq;
      assert frame_seq = ack_add(oldest_count, ack_sub(write_ackid, base_ackid)) "ackID does not match the slot";
    elsif write_valid & write_reject then
      phase := IDLE;
    endif;
  case PACKET:
    if frame_end then
      assert slots[frame_slot].filled & slots[frame_slot].seq = frame_seq "slot freed while it was sent";
      partner_packet(frame_ackid, frame_seq, frame_slot, outcome);
      phase := IDLE;
      undefine frame_slot;
      undefine frame_ackid;
      undefine frame_seq;
    endif;
  case CONTROL:
    if frame_end then
      if control = ANSWER then
        assert answer_tag[0] = answer_out "answers sent out of order";
        answer_out := 1 - answer_out;
        for i: 0..ANSWERS-1 do
          if i + 1 < answer_count then
            answer_tag[i] := answer_tag[i+1];
          else
            undefine answer_tag[i];
          endif;
        endfor;
        answer_count := answer_count - 1;
      elsif control = LINK_REQUEST then
        partner_state := NORMAL;
        reply(RESPONSE, partner_expected);
      endif;
      phase := IDLE;
      undefine control;
    endif;
  endswitch;

  -- receiver answers queue up behind whatever is being sent
  if answer then
    answer_tag[answer_count] := answer_in;
    answer_in := 1 - answer_in;
    answer_count := answer_count + 1;
  endif;

  -- core commits the next packet
  if commit then
    slots[commit_slot].filled := true;
    slots[commit_slot].accepted := false;
    slots[commit_slot].seq := commit_count;
    commit_count := ack_add(commit_count, 1);
    commit_slot := (commit_slot + 1) % SLOTS;
    in_use := in_use + 1;
  endif;

  -- symbols consumed or lost on the way
  if deliver != 0 then
    pop_reply();
  endif;

  -- pipeline registers
  read_valid := n_read_valid;
  if n_read_valid then
    read_event := n_read_event;
    if n_read_event = SYMBOL then
      read_kind := n_read_kind;
      read_ackid := n_read_ackid;
    else
      undefine read_kind;
      undefine read_ackid;
    endif;
  else
    undefine read_event;
    undefine read_kind;
    undefine read_ackid;
  endif;
  timeout_pending := n_timeout_pending;

  if n_write_valid then
    write_valid := true;
    write_base_ackid := n_base;
    write_oldest_slot := n_oldest_slot;
    write_oldest_count := n_oldest_count;
    write_outstanding := n_outstanding;
    write_next_offset := n_next;
    write_waiting := n_waiting;
    write_request_set := n_request_set;
    write_request_clear := n_request_clear;
    write_freed := freed;
    write_grant := n_grant;
    write_reject := n_reject;
    write_hold := n_hold;
    if n_grant | n_reject then
      write_slot := n_slot;
      write_ackid := n_ackid;
    else
      undefine write_slot;
      undefine write_ackid;
    endif;
  else
    clear_write_stage();
  endif;
end;
endruleset;

-- after reset: link-request due, nothing outstanding, and the partner expecting 2
startstate "reset"
  base_ackid := 0;
  oldest_slot := 0;
  oldest_count := 0;
  outstanding := 0;
  next_offset := 0;
  waiting := true;
  request_due := true;
  read_valid := false;
  undefine read_event;
  undefine read_kind;
  undefine read_ackid;
  clear_write_stage();
  phase := IDLE;
  undefine control;
  undefine frame_slot;
  undefine frame_ackid;
  undefine frame_seq;
  timeout_pending := false;
  answer_count := 0;
  undefine answer_tag;
  answer_in := 0;
  answer_out := 0;
  acked_pending := 0;
  credit_hold := false;
  credit_busy := false;
  undefine credit_held;
  for s: slot_t do
    slots[s].filled := false;
    slots[s].accepted := false;
    undefine slots[s].seq;
  endfor;
  commit_count := 0;
  commit_slot := 0;
  free_slot := 0;
  in_use := 0;
  partner_state := NORMAL;
  partner_expected := ACKS - 1;
  partner_seq := 0;
  reply_count := 0;
  undefine replies;
end;

invariant "window within the ring"
  outstanding <= SLOTS & next_offset <= outstanding;

invariant "link-request only while waiting"
  request_due -> waiting;

invariant "window slots are filled and in order"
  forall i: 0..SLOTS-1 do
    i < outstanding ->
      (slots[ring(oldest_slot, i)].filled &
       slots[ring(oldest_slot, i)].seq = ack_add(oldest_count, i))
  endforall;

invariant "committed packets are ahead of the window"
  ack_sub(commit_count, oldest_count) >= outstanding;
