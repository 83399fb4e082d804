-- --------------------------------------------------------------------
-- reg_handshake.m
-- Register-port handshake across clk_cfg and clk_core
-- --------------------------------------------------------------------

const
  TAGS       : 4;
  DROPPED    : 0;

  -- The core drops requests for at least this many of its edges after a
  -- reset, and for any number more. A request level raised before the
  -- release is seen at the fourth edge after it at the latest, because
  -- the first stage may sample it one edge late and each stage adds one.
  WINDOW_MIN : 4;

type
  Tag  : 1..TAGS;
  Data : 0..TAGS;

  -- a synchronizer stage carries the level and, as ghosts, the access
  -- that the level stands for and the read data that it qualifies at the
  -- moment it was sampled
  Stage : record
    level : boolean;
    tag   : Tag;
    data  : Data;
  end;

  Requester : enum { RQ_IDLE, RQ_WAIT_ACK, RQ_WAIT_ACK_LOW };
  CfgState  : enum { CFG_WAIT_BUSY_LOW, CFG_IDLE, CFG_WAIT_DONE, CFG_WAIT_REQ_LOW };
  CoreState : enum { CORE_IDLE, CORE_SERVE, CORE_DONE };

  -- a reset is released only after its domain has been clocked in it
  Reset : enum { RUNNING, ASSERTED, APPLIED };

  -- ghost of a busy level: high without a break since an edge of the
  -- latest core reset while the clk_cfg side did not know of it
  BusyCause : enum { BUSY_OTHER, BUSY_UNKNOWN_RESET };

var
  -- requester on the cfg_ pins
  requester : Requester;
  cfg_req   : boolean;
  pin_tag   : Tag;
  next_tag  : Tag;

  -- a core reset, or the window after it, overlapped this access
  reset_overlap : boolean;

  -- clk_cfg side
  cfg_reset  : Reset;
  cfg_state  : CfgState;
  fields     : Tag;
  req_level  : boolean;
  cfg_ack    : boolean;
  cfg_rdata  : Data;
  done_sync  : array [1..2] of Stage;
  busy_sync  : array [1..2] of Stage;
  busy_sync_cause : array [1..2] of BusyCause;
  done_was_late : boolean;
  busy_was_late : boolean;

  -- ghosts: the clk_cfg side knows of the latest core reset, it knew of it
  -- when it forwarded the access in its field register, and it has
  -- acknowledged that access
  reset_known  : boolean;
  fields_known : boolean;
  fields_acked : boolean;

  -- clk_core side
  core_reset : Reset;
  core_state : CoreState;
  req_sync   : array [1..2] of Stage;
  req_was_late : boolean;
  copy       : Tag;
  rdata      : Data;
  done       : boolean;
  done_tag   : Tag;
  busy       : boolean;
  busy_cause : BusyCause;
  stale      : boolean;
  fresh      : 0..WINDOW_MIN;
  window     : boolean;
  served     : boolean;

  -- forwarded accesses that a core reset has hit
  reset_hit  : array [Tag] of boolean;

  resets_over : boolean;

-- --------------------------------------------------------------------
-- Ghosts
-- --------------------------------------------------------------------

-- busy levels are told apart only while a reset is unknown
procedure know_reset(known : boolean);
begin
  reset_known := known;
  busy_cause := BUSY_OTHER;
  for i : 1..2 do
    busy_sync_cause[i] := BUSY_OTHER;
  end;
end;

-- A reset is also taken as known once the core holds no request off and
-- no busy level that it raised is left to be seen. This keeps the flag
-- from splitting every state that follows a reset.
procedure settle_reset();
begin
  if !reset_known & core_reset = RUNNING & !window & !stale
     & busy_cause = BUSY_OTHER
     & !busy_sync[1].level & !busy_sync[2].level then
    know_reset(true);
  end;
end;

-- --------------------------------------------------------------------
-- Requester
-- --------------------------------------------------------------------

rule "requester raises cfg_req"
  requester = RQ_IDLE & !cfg_ack
==>
begin
  requester := RQ_WAIT_ACK;
  cfg_req := true;
  pin_tag := next_tag;
  next_tag := next_tag % TAGS + 1;
  reset_overlap := core_reset != RUNNING | window;
end;

rule "requester sees cfg_ack"
  requester = RQ_WAIT_ACK & cfg_ack
==>
begin
  assert fields = pin_tag "acknowledge answers the requested access";
  assert cfg_rdata = pin_tag | (cfg_rdata = DROPPED & reset_overlap)
    "read data of the requested access";
  requester := RQ_WAIT_ACK_LOW;
  cfg_req := false;
  undefine pin_tag;
end;

rule "requester sees cfg_ack fall"
  requester = RQ_WAIT_ACK_LOW & !cfg_ack
==>
begin
  requester := RQ_IDLE;
end;

-- A requester reset with the port abandons the access.
rule "requester abandons its access"
  cfg_reset != RUNNING & requester = RQ_WAIT_ACK
==>
begin
  requester := RQ_IDLE;
  cfg_req := false;
  undefine pin_tag;
end;

-- --------------------------------------------------------------------
-- clk_cfg edge
-- --------------------------------------------------------------------

-- A first stage that samples a changing level may resolve to the old
-- value, so each synchronizer can be a cycle later than the other, but
-- never two cycles in a row.
ruleset done_late : boolean; busy_late : boolean do
  rule "clk_cfg edge"
    (!done_late | (done_sync[1].level != done & !done_was_late))
    & (!busy_late | (busy_sync[1].level != busy & !busy_was_late))
  ==>
  var
    was_ack : boolean;
  begin
    was_ack := cfg_ack;

    if cfg_reset != RUNNING then
      cfg_reset := APPLIED;
      cfg_state := CFG_WAIT_BUSY_LOW;
      req_level := false;
      cfg_ack := false;
      undefine fields_known;
    else
      -- busy rises in idle only from a core reset that is not yet known
      if cfg_state = CFG_IDLE then
        assert !busy_sync[2].level | !reset_known "busy while no access is forwarded";
      end;
      if busy_sync[2].level & busy_sync_cause[2] = BUSY_UNKNOWN_RESET then
        know_reset(true);
      end;

      switch cfg_state
      case CFG_WAIT_BUSY_LOW:
        if !busy_sync[2].level then
          cfg_state := CFG_IDLE;
        end;

      case CFG_IDLE:
        assert !done_sync[2].level "done while no access is forwarded";
        if busy_sync[2].level then
          cfg_state := CFG_WAIT_BUSY_LOW;
        elsif cfg_req then
          fields := pin_tag;
          reset_hit[pin_tag] := core_reset != RUNNING;
          fields_known := reset_known;
          fields_acked := false;
          req_level := true;
          cfg_state := CFG_WAIT_DONE;
        end;

      case CFG_WAIT_DONE:
        if done_sync[2].level then
          assert done_sync[2].tag = fields "done answers the forwarded access";
          assert done_sync[2].data = rdata "read data stable while sampled";
          -- a dropped access returns 0, so its own data shows the service
          if fields_known & !reset_hit[fields] then
            assert rdata = fields "access forwarded once the core reset is known is served";
          end;
          undefine fields_known;
          fields_acked := true;
          cfg_rdata := rdata;
          cfg_ack := true;
          req_level := false;
          cfg_state := CFG_WAIT_REQ_LOW;
        end;

      case CFG_WAIT_REQ_LOW:
        if !cfg_req then
          cfg_ack := false;
          cfg_state := CFG_WAIT_BUSY_LOW;
        end;
      end;
    end;

    if cfg_ack & !was_ack then
      assert requester = RQ_WAIT_ACK "acknowledge without a waiting request";
    end;

    -- synchronizers into clk_cfg
    done_sync[2] := done_sync[1];
    if !done_late then
      done_sync[1].level := done;
      if done then
        done_sync[1].tag := done_tag;
        done_sync[1].data := rdata;
      else
        undefine done_sync[1].tag;
        undefine done_sync[1].data;
      end;
    end;
    busy_sync[2] := busy_sync[1];
    busy_sync_cause[2] := busy_sync_cause[1];
    if !busy_late then
      busy_sync[1].level := busy;
      busy_sync_cause[1] := busy_cause;
    end;
    done_was_late := done_late;
    busy_was_late := busy_late;

    if cfg_reset != RUNNING then
      for i : 1..2 do
        done_sync[i].level := false;
        undefine done_sync[i].tag;
        undefine done_sync[i].data;
        busy_sync[i].level := true;
        busy_sync_cause[i] := BUSY_OTHER;
      end;
    end;

    settle_reset();
  end;
end;

-- --------------------------------------------------------------------
-- clk_core edge
-- --------------------------------------------------------------------

-- The request synchronizer has no reset, so that after a core reset it
-- still shows a request that is being withdrawn. Busy is high in reset
-- and while the core holds requests off after it, so that the clk_cfg
-- side forwards nothing from the time it sees the reset until the window
-- has closed. Busy is registered from the synchronized request as it was
-- before the edge.
ruleset finish : boolean; req_late : boolean; leave : boolean do
  rule "clk_core edge"
    (!req_late | (req_sync[1].level != req_level & !req_was_late))
    & (!leave | (core_reset = RUNNING & window & fresh = 0))
  ==>
  var
    seen : boolean;
    hold : boolean;
  begin
    seen := req_sync[2].level;

    if core_reset != RUNNING then
      core_reset := APPLIED;

      -- the last stage of an access may still load the read data
      if core_state = CORE_SERVE & finish then
        assert copy != fields | !fields_acked "access served after its acknowledge";
        rdata := copy;
      end;

      stale := seen;
      served := (served | done) & seen;
      fresh := WINDOW_MIN;
      window := true;
      core_state := CORE_IDLE;
      done := false;
      undefine done_tag;
      undefine copy;
      busy := true;
    else
      -- the window may close at any edge after its first WINDOW_MIN
      if leave then
        window := false;
      end;
      hold := stale | window;

      switch core_state
      case CORE_IDLE:
        -- A request seen in reset or in the window after it is finished
        -- without being served. Its read data is 0, unless the core had
        -- finished it before the reset and the clk_cfg side may still be
        -- capturing the data of that service.
        if seen & hold then
          if !served then
            rdata := DROPPED;
          end;
          done := true;
          done_tag := req_sync[2].tag;
          core_state := CORE_DONE;
        elsif seen then
          assert req_sync[2].tag = fields "fields stable while sampled";
          copy := fields;
          core_state := CORE_SERVE;
        end;

      -- the access waits for a beat that leaves its target free
      case CORE_SERVE:
        if finish then
          assert !reset_hit[copy] "access served after a core reset during it";
          assert copy != fields | !fields_acked "access served after its acknowledge";
          rdata := copy;
          done := true;
          done_tag := copy;
          core_state := CORE_DONE;
        end;

      case CORE_DONE:
        if !seen then
          done := false;
          undefine done_tag;
          undefine copy;
          core_state := CORE_IDLE;
        end;
      end;

      busy := core_state != CORE_IDLE | seen | hold;

      stale := hold & seen;
      served := served & seen;
      if fresh > 0 then
        fresh := fresh - 1;
      end;
    end;

    if !busy then
      busy_cause := BUSY_OTHER;
    elsif core_reset != RUNNING & !reset_known then
      busy_cause := BUSY_UNKNOWN_RESET;
    end;

    -- synchronizer into clk_core
    req_sync[2] := req_sync[1];
    if !req_late then
      req_sync[1].level := req_level;
      if req_level then
        req_sync[1].tag := fields;
      else
        undefine req_sync[1].tag;
      end;
    end;
    req_was_late := req_late;

    settle_reset();
  end;
end;

-- --------------------------------------------------------------------
-- Resets
-- --------------------------------------------------------------------

rule "rst_cfg_n asserted"
  cfg_reset = RUNNING & !resets_over
==>
begin
  cfg_reset := ASSERTED;
end;

-- A cfg reset lasts at least four clk_cfg cycles, far longer than a
-- request level takes through the core's synchronizer.
rule "rst_cfg_n released"
  cfg_reset = APPLIED & !req_sync[1].level & !req_sync[2].level
==>
begin
  cfg_reset := RUNNING;
end;

rule "rst_core_n asserted"
  core_reset = RUNNING & !resets_over
==>
begin
  core_reset := ASSERTED;

  know_reset(false);

  if requester = RQ_WAIT_ACK then
    reset_overlap := true;
  end;

  if req_level then
    reset_hit[fields] := true;
  end;
  for i : 1..2 do
    if req_sync[i].level then
      reset_hit[req_sync[i].tag] := true;
    end;
  end;
  if core_state = CORE_SERVE then
    reset_hit[copy] := true;
  end;
end;

rule "rst_core_n released"
  core_reset = APPLIED
==>
begin
  core_reset := RUNNING;
end;

-- Liveness is judged after the last reset, because a reset may come
-- again before any access completes.
rule "no further resets"
  cfg_reset = RUNNING & core_reset = RUNNING & !resets_over
==>
begin
  resets_over := true;
end;

-- --------------------------------------------------------------------
-- Power-up state
-- --------------------------------------------------------------------

startstate
begin
  requester := RQ_IDLE;
  cfg_req := false;
  undefine pin_tag;
  next_tag := 1;
  reset_overlap := false;

  cfg_reset := ASSERTED;
  cfg_state := CFG_WAIT_BUSY_LOW;
  undefine fields;
  req_level := false;
  cfg_ack := false;
  undefine cfg_rdata;
  for i : 1..2 do
    done_sync[i].level := false;
    undefine done_sync[i].tag;
    undefine done_sync[i].data;
    busy_sync[i].level := true;
    undefine busy_sync[i].tag;
    undefine busy_sync[i].data;
  end;

  for i : 1..2 do
    busy_sync_cause[i] := BUSY_OTHER;
  end;
  done_was_late := false;
  busy_was_late := false;
  reset_known := false;
  undefine fields_known;
  fields_acked := false;

  core_reset := ASSERTED;
  core_state := CORE_IDLE;
  req_was_late := false;
  for i : 1..2 do
    req_sync[i].level := false;
    undefine req_sync[i].tag;
    undefine req_sync[i].data;
  end;
  undefine copy;
  undefine rdata;
  done := false;
  undefine done_tag;
  busy := false;
  busy_cause := BUSY_OTHER;
  stale := false;
  fresh := 0;
  window := false;
  served := false;
  for t : Tag do
    reset_hit[t] := false;
  end;

  resets_over := false;
end;

-- --------------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------------

liveness "every access is acknowledged after the last reset"
  !resets_over | requester != RQ_WAIT_ACK;
