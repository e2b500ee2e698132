-- ============================================================================
-- buffer_release.m  Elastic buffer writes, pointer crossings and release
-- ============================================================================
--
-- Left out
--   The buffer has 16 entries and the counter 16 frames (two multiframes of
--   8), scaled from 256. The margin stays at 4 frames because the pointer
--   synchronizers take the same number of cycles at any depth, and the
--   ILAS is half the buffer (8 frames, as 128 of 256). One slot, offset 0
--   and a release delay of 14 are used. The lane delay d sweeps every value
--   from 8 frames early to 18 frames late in quarter frames, for both lanes,
--   which covers every occupancy from -4.75 to 22 frames. Lane clocks run at
--   the frame rate with a fixed phase, so there is no drift or slip. A
--   synchronizer flop that samples its source on the tick the source
--   changes takes the old or the new value. The request before each
--   deassertion is taken to be long enough for the synchronizers to settle
--   on the preset pointer. The SRAM read latency, the deframer and the
--   sample delay after the read are not modelled. The buffer has no stall
--   and no bypass, as specified, so none is modelled. One resynchronization
--   per run.
--
-- Found
--   1. With the checks of the interface as written (masked until the ILAS
--      start is written, then pointers compared modulo the depth), a lane
--      whose ILAS start is overwritten before its release, or released
--      before it is written, by more than the margin is never flagged. The
--      link then releases data one whole buffer off. Lane 0 at d = -8
--      (occupancy 22 of 16) is the counterexample.
--   2. An overflow check on the write side sees the read pointer 2 to 2.5
--      frames late (1.5 frames of counter distribution and two lane clock
--      flops), while the overflow end of the window keeps only 2.5 frames
--      of real margin because the read comes 1.5 frames after the release
--      edge. No threshold works: 13 flags a lane at the window edge
--      (d = RD - 12), and 14 or 15 let an overwritten lane (d = RD - 14.5)
--      through without a flag.
--   3. The window edge is uncertain by half a frame (lane clock phase and
--      the synchronizer's choice). An underflow threshold of 4 misses lanes
--      up to 1.5 frames late, and 6 flags a lane inside the window.
--
-- Decided
--   - Both checks are made in the core domain at every read, from the write
--     pointer passed through two core flops: underflow when fewer than 5
--     written frames are seen ahead of the read address, overflow when more
--     than DEPTH - 3 (253 in the link). Then no lane inside the window
--     flags, and every lane more than half a frame outside it does.
--   - The write pointer carries a lap bit and is preset to the ILAS start
--     address at the request. The read pointer's lap is counted so that the
--     release of the ILAS start is lap 0, and at that release a lane whose
--     start has not been seen flags an underflow.
--   - The mask lifts when the lane's start flag has passed its own two
--     flops. The flag and the pointer may resolve a cycle apart, and both
--     orders are explored.
--   Setting LAP_CHECK or CHECK_IN_CORE to false gives the interface as
--   written, and the run then stops at its counterexample.

const
  DEPTH: 16;
  FRAMES_PER_MULTIFRAME: 8;
  START_ADDRESS: 8;
  ILAS_FRAMES: 8;
  RELEASE_DELAY: 14;
  WINDOW_LOW: RELEASE_DELAY - DEPTH + 4;
  WINDOW_HIGH: RELEASE_DELAY - 4;
  UNDERFLOW_BELOW: 5;
  OVERFLOW_ABOVE: 13;
  EARLIEST: -8;
  LATEST: 18;
  GUARD_EARLY: 2;
  GUARD_LATE: 2;
  AGE_LIMIT: 40;
  WRONG_LIMIT: 4;
  RESYNC_BUDGET: 1;

  LAP_CHECK: true;
  CHECK_IN_CORE: true;

type
  lane_t: 0..1;
  address_t: 0..DEPTH - 1;
  pointer_t: 0..2 * DEPTH - 1;
  tag_t: 0..2 * DEPTH - 1;
  tick_t: 0..3;
  arrival_t: EARLIEST..LATEST;
  quarter_t: 4 * EARLIEST..4 * LATEST + 3;
  distance_t: -DEPTH..2 * DEPTH;
  lane_flags_t: array [lane_t] of boolean;
  lane_pointers_t: array [lane_t] of pointer_t;

  lane_state_t: record
    arrival: arrival_t;
    phase: tick_t;
    countdown: 0..FRAMES_PER_MULTIFRAME + LATEST;
    started: boolean;
    pointer: pointer_t;
    tag: tag_t;
    entry: array [address_t] of tag_t;
    pending: array [address_t] of boolean;
    write_sync_1: pointer_t;
    write_sync_2: pointer_t;
    start_sync_1: boolean;
    start_sync_2: boolean;
    read_sync_1: pointer_t;
    read_sync_2: pointer_t;
    underflow: boolean;
    overflow: boolean;
    wrong_age: 0..WRONG_LIMIT;
  end;

var
  frame: address_t;
  tick: tick_t;
  requested: boolean;
  read_pointer: pointer_t;
  released: boolean;
  read_tag: tag_t;
  frame_valid: boolean;
  age: 0..AGE_LIMIT;
  lanes: array [lane_t] of lane_state_t;
  resyncs_left: 0..RESYNC_BUDGET;

-- ============================================================================
-- Lane delay classes, in quarter frames
-- ============================================================================

function delay_quarters(lane: lane_t): quarter_t;
begin
  return 4 * lanes[lane].arrival + lanes[lane].phase;
end;

function inside(lane: lane_t): boolean;
begin
  return delay_quarters(lane) >= 4 * WINDOW_LOW & delay_quarters(lane) <= 4 * WINDOW_HIGH;
end;

function must_flag(lane: lane_t): boolean;
begin
  return delay_quarters(lane) < 4 * WINDOW_LOW - GUARD_EARLY
       | delay_quarters(lane) > 4 * WINDOW_HIGH + GUARD_LATE;
end;

function flagged(lane: lane_t): boolean;
begin
  return lanes[lane].underflow | lanes[lane].overflow;
end;

procedure raise(lane: lane_t; underflow: boolean);
begin
  assert !inside(lane) "a lane inside the window raised a flag";
  if underflow then
    lanes[lane].underflow := true;
  else
    lanes[lane].overflow := true;
  end;
  lanes[lane].wrong_age := 0;
end;

-- ============================================================================
-- Edges
-- ============================================================================

function lane_edge(lane: lane_t): boolean;
begin
  return tick = lanes[lane].phase;
end;

function core_edge(): boolean;
begin
  return tick = 0 | tick = 2;
end;

function read_edge(): boolean;
begin
  return tick = 2;
end;

-- The lane's pointer and start flag change on this tick.
function lane_writes(lane: lane_t): boolean;
begin
  return lane_edge(lane) & !requested & (lanes[lane].started | lanes[lane].countdown = 0);
end;

-- Distance of the synchronized write pointer ahead of the read address,
-- signed with the lap bit or taken mod DEPTH without it.
function ahead(pointer: pointer_t; read: pointer_t): distance_t;
var
  distance: 0..2 * DEPTH - 1;
begin
  if LAP_CHECK then
    distance := (pointer + 2 * DEPTH - read) % (2 * DEPTH);
    if distance >= DEPTH then
      return distance - 2 * DEPTH;
    end;
    return distance;
  end;
  return (pointer + 2 * DEPTH - read) % DEPTH;
end;

procedure lane_step(lane: lane_t; read_late: boolean; old_read: pointer_t);
var
  address: address_t;
begin
  -- Read pointer into the lane domain
  if !CHECK_IN_CORE & !requested then
    lanes[lane].read_sync_2 := lanes[lane].read_sync_1;
    if read_late then
      lanes[lane].read_sync_1 := old_read;
    else
      lanes[lane].read_sync_1 := read_pointer;
    end;
  end;

  if requested then
    return;
  end;
  if !lanes[lane].started then
    if lanes[lane].countdown > 0 then
      lanes[lane].countdown := lanes[lane].countdown - 1;
      return;
    end;
    lanes[lane].started := true;
    undefine lanes[lane].countdown;
  end;

  -- Write one frame
  address := lanes[lane].pointer % DEPTH;
  if lanes[lane].pending[address] & inside(lane) then
    error "a write reached unread data inside the window";
  end;
  if !CHECK_IN_CORE & !isundefined(lanes[lane].read_sync_2) then
    if (lanes[lane].pointer + 2 * DEPTH - lanes[lane].read_sync_2) % DEPTH > OVERFLOW_ABOVE then
      raise(lane, false);
    end;
  end;
  lanes[lane].entry[address] := lanes[lane].tag;
  lanes[lane].pending[address] := true;
  lanes[lane].tag := (lanes[lane].tag + 1) % (2 * DEPTH);
  lanes[lane].pointer := (lanes[lane].pointer + 1) % (2 * DEPTH);
end;

procedure core_read(written: lane_flags_t; old_pointer: lane_pointers_t);
var
  address: address_t;
  distance: distance_t;
  correct: boolean;
begin
  address := read_pointer % DEPTH;
  assert address = (frame + 2 * DEPTH - 1 - RELEASE_DELAY) % DEPTH "read address is the partition's counter less the release delay";

  if !released & address = START_ADDRESS & age >= FRAMES_PER_MULTIFRAME then
    released := true;
    read_tag := 0;
    if LAP_CHECK then
      assert read_pointer = START_ADDRESS "the release of the ILAS start is lap 0";
    end;
  end;

  for lane: lane_t do
    -- Checks from the pointers the core sees
    if lanes[lane].start_sync_2 then
      distance := ahead(lanes[lane].write_sync_2, read_pointer);
      if distance < UNDERFLOW_BELOW then
        raise(lane, true);
      elsif distance > OVERFLOW_ABOVE & CHECK_IN_CORE then
        raise(lane, false);
      end;
    elsif LAP_CHECK & released & read_tag = 0 then
      raise(lane, true);
    end;

    -- Data and ownership
    if released then
      correct := !isundefined(lanes[lane].entry[address]);
      if correct then
        correct := lanes[lane].entry[address] = read_tag;
      end;
      if written[lane] & old_pointer[lane] % DEPTH = address then
        correct := false;
      end;
      if correct then
        lanes[lane].pending[address] := false;
      elsif inside(lane) then
        error "a read reached an entry not yet written inside the window";
      elsif !flagged(lane) & lanes[lane].wrong_age = 0 then
        lanes[lane].wrong_age := 1;
      end;
    end;
  end;

  if released then
    if read_tag = ILAS_FRAMES then
      frame_valid := true;
    end;
    read_tag := (read_tag + 1) % (2 * DEPTH);
  end;
  read_pointer := (read_pointer + 1) % (2 * DEPTH);
end;

procedure core_sync(lane: lane_t; pointer_late: boolean; start_late: boolean;
                    written: boolean; old_pointer: pointer_t; old_started: boolean);
begin
  lanes[lane].write_sync_2 := lanes[lane].write_sync_1;
  lanes[lane].start_sync_2 := lanes[lane].start_sync_1;
  if written & pointer_late then
    lanes[lane].write_sync_1 := old_pointer;
  else
    lanes[lane].write_sync_1 := lanes[lane].pointer;
  end;
  if written & start_late then
    lanes[lane].start_sync_1 := old_started;
  else
    lanes[lane].start_sync_1 := lanes[lane].started;
  end;
end;

procedure new_epoch();
begin
  requested := false;
  age := 0;
  released := false;
  undefine read_tag;
  frame_valid := false;
  read_pointer := (frame + 2 * DEPTH - 1 - RELEASE_DELAY) % DEPTH + DEPTH;
  for lane: lane_t do
    lanes[lane].countdown := FRAMES_PER_MULTIFRAME + lanes[lane].arrival;
    lanes[lane].started := false;
    lanes[lane].pointer := START_ADDRESS;
    lanes[lane].tag := 0;
    undefine lanes[lane].entry;
    for address: address_t do
      lanes[lane].pending[address] := false;
    end;
    lanes[lane].write_sync_1 := START_ADDRESS;
    lanes[lane].write_sync_2 := START_ADDRESS;
    lanes[lane].start_sync_1 := false;
    lanes[lane].start_sync_2 := false;
    if CHECK_IN_CORE then
      undefine lanes[lane].read_sync_1;
      undefine lanes[lane].read_sync_2;
    else
      lanes[lane].read_sync_1 := read_pointer;
      lanes[lane].read_sync_2 := read_pointer;
    end;
    lanes[lane].underflow := false;
    lanes[lane].overflow := false;
    lanes[lane].wrong_age := 0;
  end;
end;

procedure request();
begin
  requested := true;
  age := 0;
  released := false;
  undefine read_tag;
  undefine read_pointer;
  frame_valid := false;
  for lane: lane_t do
    undefine lanes[lane].countdown;
    lanes[lane].started := false;
    lanes[lane].pointer := START_ADDRESS;
    lanes[lane].tag := 0;
    undefine lanes[lane].entry;
    undefine lanes[lane].write_sync_1;
    undefine lanes[lane].write_sync_2;
    undefine lanes[lane].start_sync_1;
    undefine lanes[lane].start_sync_2;
    undefine lanes[lane].read_sync_1;
    undefine lanes[lane].read_sync_2;
    for address: address_t do
      lanes[lane].pending[address] := false;
    end;
    lanes[lane].underflow := false;
    lanes[lane].overflow := false;
    lanes[lane].wrong_age := 0;
  end;
end;

-- ============================================================================
-- One tick, a quarter frame
-- ============================================================================

procedure step(pointer_late: lane_flags_t; start_late: lane_flags_t;
               read_late: lane_flags_t; resync: boolean);
var
  old_pointer: lane_pointers_t;
  old_started: lane_flags_t;
  written: lane_flags_t;
  old_read: pointer_t;
begin
  -- Deassertion at the slot, counter frame 0
  if requested & frame = 0 & tick = 0 then
    new_epoch();
  end;

  -- Lane edges
  old_read := 0;
  if !requested then
    old_read := read_pointer;
  end;
  for lane: lane_t do
    old_pointer[lane] := lanes[lane].pointer;
    old_started[lane] := lanes[lane].started;
    written[lane] := lane_writes(lane);
  end;
  for lane: lane_t do
    if lane_edge(lane) then
      lane_step(lane, read_late[lane] & read_edge(), old_read);
    end;
  end;

  -- Core edges: the read sees the registers as they were before this edge
  if core_edge() & !requested then
    if read_edge() then
      core_read(written, old_pointer);
    end;
    for lane: lane_t do
      core_sync(lane, pointer_late[lane], start_late[lane], written[lane],
                old_pointer[lane], old_started[lane]);
    end;
  end;

  -- Wrong data must be flagged within WRONG_LIMIT frames
  if tick = 3 then
    for lane: lane_t do
      if lanes[lane].wrong_age = WRONG_LIMIT then
        error "wrong data was released without a flag";
      elsif lanes[lane].wrong_age > 0 then
        lanes[lane].wrong_age := lanes[lane].wrong_age + 1;
      end;
    end;
    if !requested & age < AGE_LIMIT then
      age := age + 1;
    end;
    frame := (frame + 1) % DEPTH;
  end;
  tick := (tick + 1) % 4;

  if resync then
    resyncs_left := resyncs_left - 1;
    request();
  end;
end;

-- ============================================================================
-- Start and rules
-- ============================================================================

ruleset arrival_0: arrival_t; phase_0: tick_t;
        arrival_1: arrival_t; phase_1: tick_t do
  startstate "deassertion at counter frame 0"
  begin
    undefine lanes;
    frame := 0;
    tick := 0;
    lanes[0].arrival := arrival_0;
    lanes[0].phase := phase_0;
    lanes[1].arrival := arrival_1;
    lanes[1].phase := phase_1;
    resyncs_left := RESYNC_BUDGET;
    new_epoch();
  end;
end;

-- Each crossing that meets its source's change in the same tick may take the
-- old or the new value. The choices are fixed to false where nothing meets.
ruleset pointer_0: boolean; pointer_1: boolean; start_0: boolean; start_1: boolean;
        read_0: boolean; read_1: boolean; resync: boolean do
  rule "tick"
    (!pointer_0 | (core_edge() & lane_writes(0)))
    & (!pointer_1 | (core_edge() & lane_writes(1)))
    & (!start_0 | (core_edge() & lane_writes(0) & !lanes[0].started))
    & (!start_1 | (core_edge() & lane_writes(1) & !lanes[1].started))
    & (!read_0 | (!CHECK_IN_CORE & read_edge() & lane_edge(0) & !requested))
    & (!read_1 | (!CHECK_IN_CORE & read_edge() & lane_edge(1) & !requested))
    & (!resync | (resyncs_left > 0 & !requested))
  ==>
  var
    pointer_late: lane_flags_t;
    start_late: lane_flags_t;
    read_late: lane_flags_t;
  begin
    pointer_late[0] := pointer_0;
    pointer_late[1] := pointer_1;
    start_late[0] := start_0;
    start_late[1] := start_1;
    read_late[0] := read_0;
    read_late[1] := read_1;
    step(pointer_late, start_late, read_late, resync);
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a lane far outside the window is flagged"
  age = AGE_LIMIT -> forall lane: lane_t do !must_flag(lane) | flagged(lane) end;

invariant "frame_valid rises when both lanes are inside the window"
  age = AGE_LIMIT & inside(0) & inside(1) -> frame_valid;
