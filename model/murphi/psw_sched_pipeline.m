-- =============================================================================
-- psw_sched_pipeline.m
-- Scheduler pipeline and credit counters, cycle by cycle
-- =============================================================================
--
-- Four sources on the slot counter, destination port 0 and one egress class.
-- Each source queue holds one TLP of one or two lines with 0 or 1 data
-- credit.  The egress FIFO is cut to 3 lines and the link partner's limits
-- to 2 header credits and 1 data credit.  top_sched keeps the available
-- credits and the egress room of port 0, takes them in the edge that
-- registers the grant, and adds the increments that the partition sends:
-- credit returns after a snapshot delay of any length, the initial load
-- after the port comes up, and drained lines one per cycle.  Port 0 goes
-- down and up once in a run.  The link partner counts a TLP when its first
-- line enters the egress FIFO, which is earlier than on the link.
-- Each TLP also has an egress VC at port 0, VC1 where it carries data, so
-- that one source's TLPs change VC without another choice in the offer.
-- top_sched keeps the VC of each source's take from the cycle after the
-- grant, and the first merge labels every line with it, which must be the
-- VC that the credits were taken on.
-- Source 0 sends one-line configuration requests to the bridges, a CfgWr
-- from a VC0 queue and a CfgRd from a VC1 queue, and their completions go
-- to port 0, its own egress.  A CFG grant takes the completion's credits
-- and room and owns port 0 up to the source's held slot, which grants
-- nothing.  top_sched loads cfg_vc a cycle after the grant, top_cfg
-- registers it with the request at the L2 output, where it must be the VC
-- of the request's queue, and the completion enters L2 in the held slot.
-- Left out: UR, CFG from sources 1 to 3, the bridges' registers and the
-- register port, broadcast, the counters of the second VC, more than one
-- class (so the initial load is one increment), round-robin over queues,
-- resets of the sources (a request of source 0 waits while port 0 is
-- down), arrivals in other cycles than the one before the source's
-- evaluation, and sources 0 and 3 busy at once.

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------
const
  PORTS      : 4;
  ROOM       : 3;
  HDR_LIMIT  : 2;
  DATA_LIMIT : 1;
  MAX_LINES  : 2;
  MAX_DATA   : 1;
  LINE_STAGES: 7;
  RESETS     : 1;

  -- Planted fault, for showing that the checks fail: 0 none, 1 data
  -- credits taken one cycle after the grant, 2 every credit return added
  -- twice, 3 threshold bits registered from the registered counters, 4 the
  -- line's VC read in the bus_in_ stage rather than at the first merge, 5
  -- cfg_vc read as the completion leaves L2 rather than with the request.
  FAULT      : 0;

type
  port_t   : 0..PORTS-1;
  lines_t  : 1..MAX_LINES;
  data_t   : 0..MAX_DATA;
  stage_t  : 1..LINE_STAGES;
  -- The counters have room below 0 and above the limits, so a planted
  -- fault ends at the link partner or the FIFO rather than in a range error.
  hdr_t    : -HDR_LIMIT..4*HDR_LIMIT;
  credit_t : -DATA_LIMIT..4*DATA_LIMIT;
  count_t  : -ROOM..2*ROOM;
  room_t   : 0..ROOM;
  offer_t  : 0..5;
  phase_t  : enum { RUNNING, CLEARING, ACKED };

  head_t : record
    valid : boolean;
    lines : lines_t;
    data  : data_t;
    vc    : boolean;
    cfg   : boolean;
    taken : boolean;
  end;

  -- grant_ register and every line register after it
  line_t : record
    valid      : boolean;
    first      : boolean;
    last       : boolean;
    drop       : boolean;
    data       : data_t;
    vc         : boolean;
    cfg        : boolean;
    completion : boolean;
  end;

  progress_t : record
    active : boolean;
    hold   : boolean;
    left   : 0..MAX_LINES-1;
    vc     : boolean;
  end;

  -- top_cfg from the request to the completion
  answer_t : record
    valid : boolean;
    wait  : 0..2;
    data  : data_t;
    vc    : boolean;
  end;

  reservation_t : record
    valid : boolean;
    src   : port_t;
  end;

  increment_t : record
    valid : boolean;
    hdr   : hdr_t;
    data  : credit_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------
var
  slot          : port_t;

  -- source partitions
  queue         : array [port_t] of head_t;
  head_reg      : array [port_t] of head_t;

  -- top_sched
  progress      : array [port_t] of progress_t;
  owner         : reservation_t;
  room_res      : reservation_t;
  cred_res      : reservation_t;
  up            : boolean;
  avail_hdr     : hdr_t;
  avail_data    : credit_t;
  room          : count_t;
  hdr_ok        : boolean;
  data_ok       : boolean;
  room_ok       : array [lines_t] of boolean;
  late_data     : data_t;
  line_vc       : array [port_t] of boolean;
  cfg_vc        : array [port_t] of boolean;

  -- top_cfg
  answer        : answer_t;

  -- line path: grant_, north edge, SRAM address, bus_out_, L1, L2, bus_in_
  pipe          : array [stage_t] of line_t;

  -- destination partition and its link partner
  phase         : phase_t;
  resets_left   : 0..RESETS;
  stat_up       : boolean;
  initial_load  : boolean;
  credit_inc    : increment_t;
  drain_inc     : boolean;
  drained       : room_t;
  fifo_lines    : room_t;
  arrival_open  : boolean;
  arrival_src   : port_t;
  partner_hdr   : 0..HDR_LIMIT;
  partner_data  : 0..DATA_LIMIT;
  returned_hdr  : 0..HDR_LIMIT;
  returned_data : 0..DATA_LIMIT;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------
procedure clear_head(var h: head_t);
begin
  h.valid := false;
  undefine h.lines;
  undefine h.data;
  undefine h.vc;
  undefine h.cfg;
  undefine h.taken;
end;

procedure clear_line(var l: line_t);
begin
  l.valid := false;
  undefine l.first;
  undefine l.last;
  undefine l.drop;
  undefine l.data;
  undefine l.vc;
  undefine l.cfg;
  undefine l.completion;
end;

procedure clear_progress(var p: progress_t);
begin
  p.active := false;
  undefine p.hold;
  undefine p.left;
  undefine p.vc;
end;

procedure clear_answer(var a: answer_t);
begin
  a.valid := false;
  undefine a.wait;
  undefine a.data;
  undefine a.vc;
end;

-- top_cfg's read leaves cfg_vc unused until the source's next CFG grant.
procedure read_cfg_vc(s: port_t; vc: boolean);
begin
  if isundefined(cfg_vc[s]) then error "top_cfg finds no cfg_vc for a request"; end;
  if cfg_vc[s] != vc then error "top_cfg registers another VC than the request's queue"; end;
  undefine cfg_vc[s];
end;

procedure clear_reservation(var r: reservation_t);
begin
  r.valid := false;
  undefine r.src;
end;

procedure clear_increment(var i: increment_t);
begin
  i.valid := false;
  undefine i.hdr;
  undefine i.data;
end;

-- Source of the line in a stage: the line entered grant_ at the evaluation
-- of the slot owner k cycles ago.
function stage_src(k: stage_t): port_t;
begin
  return (slot + PORTS * LINE_STAGES - k) % PORTS;
end;

function credits_cover(s: port_t): boolean;
begin
  return hdr_ok & (head_reg[s].data = 0 | data_ok);
end;

function room_covers(s: port_t): boolean;
begin
  return room_ok[head_reg[s].lines];
end;

function reserved_by_other(r: reservation_t; s: port_t): boolean;
begin
  if !r.valid then return false; end;
  return r.src != s;
end;

procedure end_reservations_of(s: port_t);
begin
  if room_res.valid then
    if room_res.src = s then clear_reservation(room_res); end;
  end;
  if cred_res.valid then
    if cred_res.src = s then clear_reservation(cred_res); end;
  end;
end;

-- Nothing to or from port 0 in the scheduler or on the bus.
function grant_idle(): boolean;
begin
  if up | owner.valid | answer.valid then return false; end;
  for k: stage_t do
    if pipe[k].valid then
      if !pipe[k].drop then return false; end;
    end;
  end;
  return true;
end;

-- -----------------------------------------------------------------------------
-- top_sched evaluation of source s, result into grant_ and the take
-- -----------------------------------------------------------------------------
procedure evaluate(s: port_t; var grant: line_t; var take: head_t);
begin
  clear_line(grant);
  clear_head(take);

  if progress[s].active then
    -- held slot
    if progress[s].hold then
      clear_reservation(owner);
      clear_progress(progress[s]);
      return;
    end;

    grant.valid := true;
    grant.first := false;
    grant.drop  := false;
    grant.last  := progress[s].left = 1;
    grant.vc    := progress[s].vc;
    grant.cfg   := false;
    grant.completion := false;
    if progress[s].left = 1 then
      clear_reservation(owner);
      clear_progress(progress[s]);
    else
      progress[s].left := progress[s].left - 1;
    end;
    return;
  end;

  if !head_reg[s].valid then return; end;
  if head_reg[s].taken then error "a head was granted twice"; end;

  -- A posted TLP to a port that is not up is dropped in one slot.  A
  -- configuration request waits, its source port being the one not up.
  if !up then
    if head_reg[s].cfg then return; end;
    queue[s].taken := true;
    grant.valid := true;
    grant.first := true;
    grant.last  := true;
    grant.drop  := true;
    grant.cfg   := false;
    grant.completion := false;
    end_reservations_of(s);
    return;
  end;

  if !owner.valid & !reserved_by_other(room_res, s)
     & !reserved_by_other(cred_res, s) & credits_cover(s) & room_covers(s) then
    queue[s].taken := true;

    grant.valid := true;
    grant.first := true;
    grant.last  := head_reg[s].lines = 1;
    grant.drop  := false;
    grant.data  := head_reg[s].data;
    grant.vc    := head_reg[s].vc;
    grant.cfg   := head_reg[s].cfg;
    grant.completion := false;
    take.valid  := true;
    take.lines  := head_reg[s].lines;
    take.data   := head_reg[s].data;

    end_reservations_of(s);
    if head_reg[s].cfg then
      owner.valid := true;
      owner.src   := s;
      progress[s].active := true;
      progress[s].hold   := true;
    elsif head_reg[s].lines > 1 then
      owner.valid := true;
      owner.src   := s;
      progress[s].active := true;
      progress[s].hold   := false;
      progress[s].left   := head_reg[s].lines - 1;
      progress[s].vc     := head_reg[s].vc;
    end;
    return;
  end;

  -- Refused.  A candidate that another source's reservation blocks takes
  -- no reservation of its own, because a room and a credit reservation
  -- held by two sources would each block the other for ever.
  if owner.valid then return; end;
  if reserved_by_other(room_res, s) | reserved_by_other(cred_res, s) then return; end;
  if !credits_cover(s) then
    if !cred_res.valid then
      cred_res.valid := true;
      cred_res.src   := s;
    end;
    if room_res.valid then
      if room_res.src = s then clear_reservation(room_res); end;
    end;
  elsif !room_covers(s) then
    if !room_res.valid then
      room_res.valid := true;
      room_res.src   := s;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------
startstate
begin
  slot := 0;
  for s: port_t do
    clear_head(queue[s]);
    clear_head(head_reg[s]);
    clear_progress(progress[s]);
    undefine line_vc[s];
    undefine cfg_vc[s];
  end;
  clear_answer(answer);
  clear_reservation(owner);
  clear_reservation(room_res);
  clear_reservation(cred_res);
  up         := true;
  avail_hdr  := HDR_LIMIT;
  avail_data := DATA_LIMIT;
  room       := ROOM;
  hdr_ok     := true;
  data_ok    := true;
  for n: lines_t do
    room_ok[n] := true;
  end;
  late_data  := 0;
  for k: stage_t do
    clear_line(pipe[k]);
  end;
  phase         := RUNNING;
  resets_left   := RESETS;
  stat_up       := true;
  initial_load  := false;
  clear_increment(credit_inc);
  drain_inc     := false;
  drained       := 0;
  fifo_lines    := 0;
  arrival_open  := false;
  undefine arrival_src;
  partner_hdr   := 0;
  partner_data  := 0;
  returned_hdr  := 0;
  returned_data := 0;
end;

-- -----------------------------------------------------------------------------
-- Arrivals and partition events
-- -----------------------------------------------------------------------------
-- Offer k: 0 nothing, 1 one line without data, 2 one line with one data
-- credit (3 DW header and 1 DW), 3 two lines with one data credit, 4 CfgWr
-- (Cpl), 5 CfgRd (CplD with one data credit).
procedure offer(s: port_t; k: offer_t);
begin
  if k = 0 then return; end;
  queue[s].valid := true;
  queue[s].lines := 1;
  queue[s].data  := 1;
  queue[s].cfg   := k >= 4;
  queue[s].taken := false;
  if k = 1 | k = 4 then queue[s].data := 0; end;
  if k = 3 then queue[s].lines := 2; end;
  queue[s].vc := queue[s].data = 1;
end;

-- What the link partner and the partition did in the cycle before an edge.
-- An increment reaches the top one cycle after its event at the earliest,
-- and may wait any number of cycles, in any phase of the slot counter.
procedure partition_events(drain: boolean; notify: boolean; free: boolean; snapshot: boolean);
begin
  if notify then
    drained   := drained - 1;
    drain_inc := true;
  end;
  if drain then
    fifo_lines := fifo_lines - 1;
    drained    := drained + 1;
  end;

  if snapshot then
    credit_inc.valid := true;
    if initial_load then
      credit_inc.hdr  := HDR_LIMIT;
      credit_inc.data := DATA_LIMIT;
      initial_load := false;
    else
      credit_inc.hdr  := returned_hdr;
      credit_inc.data := returned_data;
      if FAULT = 2 then
        credit_inc.hdr  := 2 * returned_hdr;
        credit_inc.data := 2 * returned_data;
      end;
      returned_hdr  := 0;
      returned_data := 0;
    end;
  end;
  if free then
    if partner_hdr > 0 then
      partner_hdr  := partner_hdr - 1;
      returned_hdr := returned_hdr + 1;
    end;
    if partner_data > 0 then
      partner_data  := partner_data - 1;
      returned_data := returned_data + 1;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Clock edge
-- -----------------------------------------------------------------------------
-- A TLP that enters a queue in the cycle before the source's evaluation
-- is seen as early as one that enters right after the pop, so arrivals
-- come only in that cycle.  Source 0 sends configuration requests only.
-- It and source 3 take turns, neither getting a TLP while the other has
-- one queued or in progress, which keeps the run within five minutes.
ruleset o: offer_t; drain: boolean; notify: boolean; free: boolean; snapshot: boolean do
rule "clock"
  (o = 0 | (o < 4 & slot != PORTS - 1 & !queue[(slot + 1) % PORTS].valid
                 & (slot != PORTS - 2 | (!queue[0].valid & !progress[0].active)))
         | (o >= 4 & slot = PORTS - 1 & phase = RUNNING & !queue[0].valid
                  & !queue[PORTS - 1].valid & !progress[PORTS - 1].active))
  & (!drain | (phase = RUNNING & fifo_lines > 0))
  & (!notify | (phase = RUNNING & drained > 0))
  & (!free | (phase = RUNNING & (partner_hdr > 0 | partner_data > 0)))
  & (!snapshot | (phase = RUNNING & (initial_load | returned_hdr > 0 | returned_data > 0)))
==>
var grant: line_t; take: head_t; line: line_t; src: port_t; vc_stage: stage_t;
    next_hdr: hdr_t; next_data: credit_t; next_room: count_t; sub_data: data_t;
    held_line: line_t;
begin
  offer((slot + 1) % PORTS, o);
  partition_events(drain, notify, free, snapshot);
  -- cycle 0: evaluate the slot owner from head_ and the registered counters
  evaluate(slot, grant, take);

  -- counters: take in the grant edge, add the partition's increments
  if !stat_up then
    next_hdr  := 0;
    next_data := 0;
    next_room := 0;
    late_data := 0;
  else
    if up then
      next_hdr  := avail_hdr;
      next_data := avail_data;
      next_room := room;
    else
      next_hdr  := 0;
      next_data := 0;
      next_room := ROOM;
    end;

    sub_data := 0;
    if FAULT = 1 then
      sub_data  := late_data;
      late_data := 0;
    end;
    if take.valid then
      next_hdr  := next_hdr - 1;
      next_room := next_room - take.lines;
      if FAULT = 1 then
        late_data := take.data;
      else
        sub_data := take.data;
      end;
    end;
    next_data := next_data - sub_data;

    if credit_inc.valid then
      next_hdr  := next_hdr + credit_inc.hdr;
      next_data := next_data + credit_inc.data;
    end;
    if drain_inc then
      next_room := next_room + 1;
    end;
  end;

  if FAULT = 3 then
    hdr_ok  := avail_hdr >= 1;
    data_ok := avail_data >= 1;
    for n: lines_t do
      room_ok[n] := room >= n;
    end;
  else
    hdr_ok  := next_hdr >= 1;
    data_ok := next_data >= 1;
    for n: lines_t do
      room_ok[n] := next_room >= n;
    end;
  end;
  avail_hdr  := next_hdr;
  avail_data := next_data;
  room       := next_room;
  clear_increment(credit_inc);
  drain_inc := false;

  -- A port that is not up holds no reservation.
  if !stat_up then
    clear_reservation(room_res);
    clear_reservation(cred_res);
  end;
  up := stat_up;

  -- cycle 7: bus_in_ into the egress FIFO, discarded while the port is not up
  line := pipe[LINE_STAGES];
  if line.valid then
    src := stage_src(LINE_STAGES);
    if line.first then
      if arrival_open then error "two TLPs interleave at a destination"; end;
    else
      if !arrival_open then error "line without a first line"; end;
      if arrival_src != src then error "line from another source"; end;
    end;
    if line.last then
      arrival_open := false;
      undefine arrival_src;
    else
      arrival_open := true;
      arrival_src  := src;
    end;
    if phase = RUNNING then
      if fifo_lines = ROOM then error "egress FIFO overflow"; end;
      fifo_lines := fifo_lines + 1;
      if line.first then
        if partner_hdr = HDR_LIMIT then error "header credit overflow at the link partner"; end;
        if partner_data + line.data > DATA_LIMIT then error "data credit overflow at the link partner"; end;
        partner_hdr  := partner_hdr + 1;
        partner_data := partner_data + line.data;
      end;
    end;
  end;

  -- cycles 7 to 9: the completion waits for the held slot at L2
  clear_line(held_line);
  if answer.valid then
    if answer.wait = 0 then
      held_line.valid := true;
      held_line.first := true;
      held_line.last  := true;
      held_line.drop  := false;
      held_line.data  := answer.data;
      held_line.vc    := answer.vc;
      held_line.cfg   := false;
      held_line.completion := true;
      clear_answer(answer);
    else
      answer.wait := answer.wait - 1;
    end;
  end;

  -- cycle 6: top_cfg registers the request at the L2 output with cfg_vc
  if pipe[6].valid then
    src := stage_src(6);
    if pipe[6].cfg then
      if answer.valid then error "two configuration requests in top_cfg"; end;
      answer.valid := true;
      answer.wait  := 2;
      answer.data  := pipe[6].data;
      answer.vc    := pipe[6].vc;
      if FAULT != 5 then read_cfg_vc(src, pipe[6].vc); end;
    elsif pipe[6].completion then
      if FAULT = 5 then read_cfg_vc(src, pipe[6].vc); end;
      undefine pipe[6].vc;
    end;
  end;

  -- cycle 4: the first merge labels the line with its source's take VC,
  -- which the source's last line leaves unused until the next take
  vc_stage := 4;
  if FAULT = 4 then vc_stage := 6; end;
  line := pipe[vc_stage];
  if line.valid then
    if !line.completion then
      src := stage_src(vc_stage);
      if isundefined(line_vc[src]) then error "a line reaches the bus with no take VC"; end;
      if line_vc[src] != line.vc then error "a line goes on another VC than its credits"; end;
      if line.last then undefine line_vc[src]; end;
      -- a request keeps its VC for top_cfg's check
      if !line.cfg then undefine pipe[vc_stage].vc; end;
    end;
  end;

  -- cycle 1: top_sched keeps the VC of the take, and of a CFG grant's queue
  if pipe[1].valid then
    if pipe[1].first & !pipe[1].drop then
      line_vc[stage_src(1)] := pipe[1].vc;
    end;
    if pipe[1].cfg then
      cfg_vc[stage_src(1)] := pipe[1].vc;
    end;
  end;

  -- head_ registers follow the queues one cycle late
  for s: port_t do
    head_reg[s] := queue[s];
  end;

  -- cycle 2: the source pops its queue on grant_first from the north edge
  if pipe[2].valid then
    if pipe[2].first then
      clear_head(queue[stage_src(2)]);
    end;
  end;

  -- cycles 1 to 6: line registers move on, a drop leaves after the pop
  -- and a configuration request at the centre
  for k: stage_t do
    if k > 1 then
      pipe[LINE_STAGES + 2 - k] := pipe[LINE_STAGES + 1 - k];
    end;
  end;
  if pipe[3].valid then
    if pipe[3].drop then clear_line(pipe[3]); end;
  end;
  if pipe[7].valid then
    if pipe[7].cfg then clear_line(pipe[7]); end;
  end;

  -- cycle 9: the completion takes the held slot's place at L2
  if held_line.valid then
    if pipe[6].valid then error "a completion meets a line at the centre"; end;
    pipe[6] := held_line;
  end;
  pipe[1] := grant;

  slot := (slot + 1) % PORTS;
end;
endruleset;

-- -----------------------------------------------------------------------------
-- Port 0 down and up
-- -----------------------------------------------------------------------------
-- One reset in a run.  With more, a reset would end every deadlock, since
-- heads to a port that is not up are dropped.
rule "port reset asserted"
  phase = RUNNING & resets_left > 0
==>
begin
  resets_left  := resets_left - 1;
  phase        := CLEARING;
  stat_up      := false;
  initial_load := false;
  partner_hdr   := 0;
  partner_data  := 0;
  returned_hdr  := 0;
  returned_data := 0;
end;

rule "port clear done"
  phase = CLEARING & grant_idle()
==>
begin
  if arrival_open then error "port cleared with a TLP half written"; end;
  fifo_lines := 0;
  drained    := 0;
  phase := ACKED;
end;

rule "port up"
  phase = ACKED
==>
begin
  phase        := RUNNING;
  stat_up      := true;
  initial_load := true;
end;

-- -----------------------------------------------------------------------------
-- Checks
-- -----------------------------------------------------------------------------
liveness "every queue drains"
  forall s: port_t do !queue[s].valid & !progress[s].active endforall;
