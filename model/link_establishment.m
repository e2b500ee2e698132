-- ============================================================================
-- link_establishment.m  SYNC~, CGS, ILAS and error reports of one link
-- ============================================================================
--
-- Left out
--   Time is counted in frames and scaled: a multiframe is 2 frames, the
--   ILAS 4 multiframes (8 frames), the counter 2 multiframes, and the
--   transmitter takes SYNC~ low for 3 frames as a resynchronization request
--   (5 frames + 9 octets in the link). Comma alignment, bit offsets, the
--   descrambler, the configuration octets and the buffer are not modelled
--   (the buffer is the other model). Lanes are one or two frames late,
--   fixed for the run. Faults hit octet 0 of a frame only, at most four in
--   a run, with one register event (a link request or a lane soft reset).
--   Five faults take about ten minutes and were run once without an error.
--   The SYNC~ path and the transmitter's sampling are exact, so a pulse
--   keeps its length. The offset rule of the deassertion is left to the
--   link reference model.
--
-- Found
--   1. A request that leaves the lanes in CS_DATA (LINK_CTRL.resync, the
--      datapath soft reset, enable, the counter re-arm) can end at the next
--      slot within a frame or two. The transmitter takes that short SYNC~
--      low as an error report and never restarts its ILAS.
--   2. A lane that stays in CS_DATA through a request keeps its ILAS state,
--      so after the deassertion it passes the new ILAS on as user data.
--   3. A not-in-table error on the first /R/ makes the lane start its ILAS
--      at the next /R/, and it is then released one multiframe off the
--      other lane with only error flags to show it.
--   4. An ILAS can reach a lane while the link still requests
--      synchronization (the transmitter started it after an earlier
--      deassertion). Taken as the ILAS start, it is a multiframe off.
--   5. With the four /R/ of a lane lost, the lane waits for /R/ forever and
--      the link stays up with SYNC~ high and no data.
--
-- Decided
--   - A rise of sync_req returns both lanes to CS_INIT (not counted as a
--     code group synchronization error), and sync_req stays high for at
--     least MINIMUM_REQUEST frames, longer than the transmitter needs to
--     recognize a request (found 1 and 2). In the link this is 12 frames
--     after the last cause, against the transmitter's 9.5.
--   - After the deassertion, the first code group in CS_DATA that is not
--     /K/ must be the /R/ of the ILAS, and anything else is an ILAS
--     sequence error (found 3 and 5). A K28.0 with a disparity error still
--     counts as /R/.
--   - An ILAS sequence error requests resynchronization (found 3 and 5).
--   - A lane takes /R/ as the ILAS start only after the deassertion
--     (found 4).
--   - In CS_CHECK a K28.5 with a disparity error returns to CS_INIT.
--   - Errors seen while sync_req is high are flagged and counted but never
--     reported later.
--   Setting one of the rules below to false gives the interface as written,
--   and the run then stops at its counterexample.

const
  FRAMES_PER_MULTIFRAME: 2;
  ILAS_FRAMES: 8;
  COUNTER_FRAMES: 4;
  SLOT_FRAME: 0;
  TX_REQUEST_FRAMES: 3;
  MINIMUM_REQUEST: 3;
  FAULT_BUDGET: 4;
  EVENT_BUDGET: 1;

  REQUEST_RESETS_LANES: true;
  HOLD_REQUEST: true;
  ILAS_ERROR_RESYNC: true;
  START_AFTER_DEASSERTION: true;
  FIRST_NON_K_IS_R: true;

type
  lane_t: 0..1;
  ilas_index_t: 0..ILAS_FRAMES - 1;
  kind_t: enum {K_FRAME, ILAS_FRAME, DATA_FRAME};
  fault_t: enum {NO_FAULT, DISPARITY, NOT_IN_TABLE, CONTROL};
  octet_t: enum {OCTET_K, OCTET_R, OCTET_Q, OCTET_A, OCTET_D, OCTET_CONTROL, OCTET_INVALID};

  frame_t: record
    kind: kind_t;
    index: ilas_index_t;
    fault: fault_t;
  end;

  cs_t: enum {CS_INIT, CS_CHECK, CS_DATA};
  stage_t: enum {WAIT_R, IN_ILAS, USER};

  lane_state_t: record
    cs: cs_t;
    k_count: 1..3;
    errors: 0..2;
    valid_run: 0..3;
    stage: stage_t;
    ilas_index: ilas_index_t;
    aligned: boolean;
  end;

  tx_state_t: enum {TX_CGS, TX_WAIT, TX_ILAS, TX_DATA};
  report_t: enum {REPORT_IDLE, REPORT_PENDING, REPORT_LOW_1, REPORT_LOW_2,
                  REPORT_HOLD_1, REPORT_HOLD_2};
  event_t: enum {NO_EVENT, LINK_REQUEST, LANE_RESET_0, LANE_RESET_1};

var
  counter: 0..COUNTER_FRAMES - 1;

  tx_state: tx_state_t;
  tx_index: ilas_index_t;
  tx_phase: 0..FRAMES_PER_MULTIFRAME - 1;
  tx_low: 0..TX_REQUEST_FRAMES;
  tx_low_requested: boolean;

  lane_delay: array [lane_t] of 1..2;
  line: array [lane_t] of array [0..1] of frame_t;

  rx: array [lane_t] of lane_state_t;
  sync_request: boolean;
  request_age: 0..MINIMUM_REQUEST;
  report: report_t;
  sync_n: boolean;
  sync_n_requested: boolean;

  faults_left: 0..FAULT_BUDGET;
  events_left: 0..EVENT_BUDGET;

-- ============================================================================
-- Receiver
-- ============================================================================

procedure lane_to_init(lane: lane_t);
begin
  rx[lane].cs := CS_INIT;
  undefine rx[lane].k_count;
  undefine rx[lane].errors;
  undefine rx[lane].valid_run;
  rx[lane].stage := WAIT_R;
  undefine rx[lane].ilas_index;
  rx[lane].aligned := false;
end;

function octet_of(frame: frame_t; position: 0..1): octet_t;
begin
  if position = 0 & frame.fault = NOT_IN_TABLE then
    return OCTET_INVALID;
  end;
  if position = 0 & frame.fault = CONTROL then
    return OCTET_CONTROL;
  end;
  switch frame.kind
  case K_FRAME:
    return OCTET_K;
  case DATA_FRAME:
    return OCTET_D;
  else
    if position = 0 then
      if frame.index % FRAMES_PER_MULTIFRAME = 0 then
        return OCTET_R;
      end;
      return OCTET_D;
    end;
    if frame.index % FRAMES_PER_MULTIFRAME = FRAMES_PER_MULTIFRAME - 1 then
      return OCTET_A;
    end;
    if frame.index = FRAMES_PER_MULTIFRAME then
      return OCTET_Q;
    end;
    return OCTET_D;
  end;
end;

function ilas_expects(index: ilas_index_t; position: 0..1): octet_t;
begin
  if position = 0 then
    if index % FRAMES_PER_MULTIFRAME = 0 then
      return OCTET_R;
    end;
    return OCTET_D;
  end;
  if index % FRAMES_PER_MULTIFRAME = FRAMES_PER_MULTIFRAME - 1 then
    return OCTET_A;
  end;
  if index = FRAMES_PER_MULTIFRAME then
    return OCTET_Q;
  end;
  return OCTET_D;
end;

procedure report_error();
begin
  if !sync_request & report = REPORT_IDLE then
    report := REPORT_PENDING;
  end;
end;

-- One octet through CGS, ILAS and user data. Returns true if the link must
-- resynchronize because of an ILAS sequence error.
function receive_octet(lane: lane_t; frame: frame_t; position: 0..1): boolean;
var
  octet: octet_t;
  invalid: boolean;
  expected: octet_t;
  sequence_error: boolean;
begin
  octet := octet_of(frame, position);
  invalid := position = 0 & (frame.fault = DISPARITY | frame.fault = NOT_IN_TABLE);

  -- Code group synchronization
  if rx[lane].cs = CS_INIT then
    if octet = OCTET_K then
      rx[lane].cs := CS_CHECK;
      rx[lane].k_count := 1;
    end;
    return false;
  end;

  if invalid then
    report_error();
  end;

  if rx[lane].cs = CS_CHECK then
    if octet = OCTET_K & !invalid then
      if rx[lane].k_count = 3 then
        rx[lane].cs := CS_DATA;
        undefine rx[lane].k_count;
        rx[lane].errors := 0;
        rx[lane].valid_run := 0;
        rx[lane].stage := WAIT_R;
      else
        rx[lane].k_count := rx[lane].k_count + 1;
      end;
    else
      lane_to_init(lane);
    end;
    return false;
  end;

  if invalid then
    if rx[lane].errors = 2 then
      lane_to_init(lane);
      return false;
    end;
    rx[lane].errors := rx[lane].errors + 1;
    rx[lane].valid_run := 0;
  elsif rx[lane].valid_run = 3 then
    rx[lane].valid_run := 0;
    if rx[lane].errors > 0 then
      rx[lane].errors := rx[lane].errors - 1;
    end;
  else
    rx[lane].valid_run := rx[lane].valid_run + 1;
  end;

  -- Frame and ILAS
  switch rx[lane].stage
  case WAIT_R:
    if position = 0 & octet = OCTET_R & (!sync_request | !START_AFTER_DEASSERTION) then
      rx[lane].stage := IN_ILAS;
      rx[lane].ilas_index := 0;
      rx[lane].aligned := false;
      if frame.kind = ILAS_FRAME then
        rx[lane].aligned := frame.index = 0;
      end;
    elsif !sync_request & octet != OCTET_K & FIRST_NON_K_IS_R then
      report_error();
      return ILAS_ERROR_RESYNC;
    elsif frame.kind = DATA_FRAME & !sync_request then
      error "user data reached a lane waiting for /R/ after the deassertion";
    end;
    return false;

  case IN_ILAS:
    if frame.kind != ILAS_FRAME then
      rx[lane].aligned := false;
    elsif frame.index != rx[lane].ilas_index then
      rx[lane].aligned := false;
    end;
    expected := ilas_expects(rx[lane].ilas_index, position);
    sequence_error := octet != expected & !(octet = OCTET_INVALID & expected = OCTET_D);
    if sequence_error then
      report_error();
    end;
    if position = 1 then
      if rx[lane].ilas_index = ILAS_FRAMES - 1 then
        rx[lane].stage := USER;
        undefine rx[lane].ilas_index;
      else
        rx[lane].ilas_index := rx[lane].ilas_index + 1;
      end;
    end;
    return sequence_error & ILAS_ERROR_RESYNC;

  else
    if octet = OCTET_K | octet = OCTET_R | octet = OCTET_Q | octet = OCTET_A | octet = OCTET_CONTROL then
      report_error();
    end;
    return false;
  end;
end;

-- ============================================================================
-- Transmitter
-- ============================================================================

procedure transmitter_sample();
begin
  if tx_state = TX_WAIT & tx_phase = 0 then
    tx_state := TX_ILAS;
    tx_index := 0;
  end;

  if sync_n then
    if tx_low > 0 & tx_low < TX_REQUEST_FRAMES & tx_state != TX_CGS then
      assert !tx_low_requested "a synchronization request reached the transmitter as an error report";
    end;
    tx_low := 0;
    tx_low_requested := false;
    if tx_state = TX_CGS then
      tx_state := TX_WAIT;
    end;
  else
    if sync_n_requested then
      tx_low_requested := true;
    end;
    if tx_low < TX_REQUEST_FRAMES then
      tx_low := tx_low + 1;
    end;
    if tx_low = TX_REQUEST_FRAMES & tx_state != TX_CGS then
      assert tx_low_requested "an error report reached the transmitter as a resynchronization request";
      tx_state := TX_CGS;
      undefine tx_index;
    end;
  end;
end;

function transmitter_frame(): frame_t;
var
  frame: frame_t;
begin
  undefine frame;
  frame.fault := NO_FAULT;
  switch tx_state
  case TX_CGS, TX_WAIT:
    frame.kind := K_FRAME;
  case TX_ILAS:
    frame.kind := ILAS_FRAME;
    frame.index := tx_index;
    if tx_index = ILAS_FRAMES - 1 then
      tx_state := TX_DATA;
      undefine tx_index;
    else
      tx_index := tx_index + 1;
    end;
  else
    frame.kind := DATA_FRAME;
  end;
  tx_phase := (tx_phase + 1) % FRAMES_PER_MULTIFRAME;
  return frame;
end;

-- ============================================================================
-- One frame
-- ============================================================================

procedure frame_step(fault_0: fault_t; fault_1: fault_t; event: event_t);
var
  sent: frame_t;
  arrived: array [lane_t] of frame_t;
  user: array [lane_t] of boolean;
  ilas_error: boolean;
  rise: boolean;
begin
  -- Transmitter
  transmitter_sample();
  sent := transmitter_frame();

  -- Lanes
  for lane: lane_t do
    sent.fault := (lane = 0 ? fault_0 : fault_1);
    if lane_delay[lane] = 1 then
      arrived[lane] := line[lane][0];
    else
      arrived[lane] := line[lane][1];
      line[lane][1] := line[lane][0];
    end;
    line[lane][0] := sent;
  end;

  -- Receiver lanes
  ilas_error := false;
  for lane: lane_t do
    user[lane] := rx[lane].stage = USER;
    for position := 0 to 1 do
      if receive_octet(lane, arrived[lane], position) then
        ilas_error := true;
      end;
    end;
    user[lane] := user[lane] & rx[lane].stage = USER;
  end;

  -- Release: both lanes must carry user data of an aligned ILAS
  if !sync_request & user[0] & user[1] then
    assert arrived[0].kind = DATA_FRAME & arrived[1].kind = DATA_FRAME "a frame was released before the ILAS of both lanes";
    assert rx[0].aligned & rx[1].aligned "a lane was released a multiframe off";
  end;

  -- Register events
  switch event
  case LANE_RESET_0:
    lane_to_init(0);
  case LANE_RESET_1:
    lane_to_init(1);
  else
  end;

  -- SYNC~ request and deassertion at the slot
  rise := false;
  if rx[0].cs != CS_DATA | rx[1].cs != CS_DATA | event = LINK_REQUEST | ilas_error then
    rise := !sync_request;
    sync_request := true;
  elsif sync_request & counter = SLOT_FRAME & (request_age = MINIMUM_REQUEST | !HOLD_REQUEST) then
    sync_request := false;
  end;
  if rise then
    request_age := 0;
    if REQUEST_RESETS_LANES then
      lane_to_init(0);
      lane_to_init(1);
    end;
  elsif sync_request & request_age < MINIMUM_REQUEST then
    request_age := request_age + 1;
  end;

  -- Error report
  switch report
  case REPORT_PENDING:
    if sync_request then
      report := REPORT_IDLE;
    else
      report := REPORT_LOW_1;
    end;
  case REPORT_LOW_1:
    report := REPORT_LOW_2;
  case REPORT_LOW_2:
    report := REPORT_HOLD_1;
  case REPORT_HOLD_1:
    report := REPORT_HOLD_2;
  case REPORT_HOLD_2:
    report := REPORT_IDLE;
  else
  end;

  sync_n := !sync_request & report != REPORT_LOW_1 & report != REPORT_LOW_2;
  sync_n_requested := sync_request;
  counter := (counter + 1) % COUNTER_FRAMES;
end;

-- ============================================================================
-- Start and rules
-- ============================================================================

ruleset delay_0: 1..2; delay_1: 1..2; phase: 0..FRAMES_PER_MULTIFRAME - 1 do
  startstate "transmitter sending /K/, link requesting synchronization"
  begin
    undefine line;
    undefine rx;
    counter := 0;
    tx_state := TX_CGS;
    undefine tx_index;
    tx_phase := phase;
    tx_low := 0;
    tx_low_requested := false;
    lane_delay[0] := delay_0;
    lane_delay[1] := delay_1;
    for lane: lane_t do
      for slot := 0 to lane_delay[lane] - 1 do
        line[lane][slot].kind := K_FRAME;
        line[lane][slot].fault := NO_FAULT;
      end;
      lane_to_init(lane);
    end;
    sync_request := true;
    request_age := MINIMUM_REQUEST;
    report := REPORT_IDLE;
    sync_n := false;
    sync_n_requested := true;
    faults_left := FAULT_BUDGET;
    events_left := EVENT_BUDGET;
  end;
end;

ruleset fault_0: fault_t; fault_1: fault_t; event: event_t do
  rule "frame"
    (fault_0 = NO_FAULT | faults_left > 0)
    & (fault_1 = NO_FAULT | faults_left > (fault_0 = NO_FAULT ? 0 : 1))
    & (event = NO_EVENT | events_left > 0)
  ==>
  begin
    if fault_0 != NO_FAULT then
      faults_left := faults_left - 1;
    end;
    if fault_1 != NO_FAULT then
      faults_left := faults_left - 1;
    end;
    if event != NO_EVENT then
      events_left := events_left - 1;
    end;
    frame_step(fault_0, fault_1, event);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

liveness "the link comes up once the faults stop"
  !sync_request & rx[0].stage = USER & rx[1].stage = USER & tx_state = TX_DATA;
