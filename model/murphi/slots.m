-- slot protocol of the command sequencer

const
  COMMANDS : 3;
  QUEUE : 2;
  LANE_LIMIT : 2;
  STREAM_LIMIT : 2;
  ISSUES : 2;
  RENDERS : 1;

  -- 1 to 5 drops hazard rule H1 to H5 to show why it is needed
  OMIT : 0;

type
  slot_t : 0..1;
  entry_t : 0..1;
  address_t : 0..1;
  index_t : 0..COMMANDS-1;
  total_t : 0..COMMANDS;

  -- tile contents, 0 is a tile torn by a write in progress
  value_t : 0..4+RENDERS;

  op_t : enum { Save, Reload };

  -- save: Queued, Reading, Packed, Writing, Done
  -- reload: Queued, Started, Header, Returned, Done
  stage_t : enum { Free, Queued, Reading, Packed, Writing, Started, Header, Returned, Done };

  command_t : record
    stage : stage_t;
    op : op_t;
    slot : slot_t;
    entry : entry_t;
    address : address_t;
    expect : value_t;
    carry : value_t;
  end;

var
  command : array [index_t] of command_t;
  accepted : total_t;
  count : array [slot_t] of 0..1;
  issued : 0..ISSUES;
  rendered : 0..RENDERS;

  entry_data : array [entry_t] of value_t;
  memory : array [address_t] of value_t;

  -- contents if every command ran alone in queue order
  order_entry : array [entry_t] of value_t;
  order_memory : array [address_t] of value_t;

function active(i : index_t) : boolean;
begin
  return command[i].stage != Free & command[i].stage != Done;
end;

function in_flight(i : index_t) : boolean;
begin
  return active(i) & command[i].stage != Queued;
end;

function queued() : total_t;
var total : total_t;
begin
  total := 0;
  for i : index_t do
    if command[i].stage = Queued then
      total := total + 1;
    end;
  end;
  return total;
end;

-- saves and reloads queue apart, each in arrival order
function head(i : index_t) : boolean;
begin
  if command[i].stage != Queued then
    return false;
  end;
  for j : index_t do
    if j < i & command[j].stage = Queued & command[j].op = command[i].op then
      return false;
    end;
  end;
  return true;
end;

-- no earlier command of the other op is queued
function first(i : index_t) : boolean;
begin
  for j : index_t do
    if j < i & command[j].stage = Queued & command[j].op != command[i].op then
      return false;
    end;
  end;
  return true;
end;

-- an earlier queued command of the other op names the same slot, entry or address
function meets(i : index_t) : boolean;
begin
  for j : index_t do
    if j < i & command[j].stage = Queued & command[j].op != command[i].op then
      if command[j].slot = command[i].slot | command[j].entry = command[i].entry | command[j].address = command[i].address then
        return true;
      end;
    end;
  end;
  return false;
end;

function slot_busy(s : slot_t) : boolean;
begin
  for i : index_t do
    if active(i) then
      if command[i].slot = s then
        return true;
      end;
    end;
  end;
  return false;
end;

function entry_named(e : entry_t) : boolean;
begin
  for i : index_t do
    if active(i) then
      if command[i].entry = e then
        return true;
      end;
    end;
  end;
  return false;
end;

-- earlier command j of operation o in one of the given stages
function earlier_in(i : index_t; o : op_t; a : stage_t; b : stage_t; c : stage_t) : boolean;
begin
  for j : index_t do
    if j < i & in_flight(j) then
      if command[j].op = o & (command[j].stage = a | command[j].stage = b | command[j].stage = c) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- hazard rules H1 to H5 against the commands in flight, which are earlier
-- ones and later ones that started ahead without meeting this one

function hazard(i : index_t) : boolean;
begin
  for j : index_t do
    if j != i & in_flight(j) then
      alias c : command[j]; h : command[i] do
        if h.op = Save then
          if OMIT != 1 & c.op = Reload & c.entry = h.entry then
            return true;
          end;
          if OMIT != 2 & c.op = Reload & c.address = h.address & (c.stage = Started | c.stage = Header) then
            return true;
          end;
          if OMIT != 3 & c.op = Save & c.address = h.address then
            return true;
          end;
        else
          if OMIT != 4 & c.op = Save & c.address = h.address then
            return true;
          end;
          if OMIT != 5 & c.op = Save & c.entry = h.entry & c.stage = Reading then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- rule H6, the lane and stream-unit limits
function full(i : index_t) : boolean;
var lane_saves : total_t;
var lane_reloads : total_t;
var stream_saves : total_t;
var stream_reloads : total_t;
begin
  lane_saves := 0;
  lane_reloads := 0;
  stream_saves := 0;
  stream_reloads := 0;
  for j : index_t do
    if j != i & in_flight(j) then
      alias c : command[j] do
        if c.op = Save & c.stage = Reading then
          lane_saves := lane_saves + 1;
        end;
        if c.op = Reload then
          lane_reloads := lane_reloads + 1;
        end;
        if c.op = Save then
          stream_saves := stream_saves + 1;
        end;
        if c.op = Reload & c.stage != Returned then
          stream_reloads := stream_reloads + 1;
        end;
      end;
    end;
  end;
  if command[i].op = Save then
    return lane_saves >= LANE_LIMIT | stream_saves >= STREAM_LIMIT;
  end;
  return lane_reloads >= LANE_LIMIT | stream_reloads >= STREAM_LIMIT;
end;

function allowed(i : index_t) : boolean;
begin
  if command[i].op = Save & count[command[i].slot] != 0 then
    return false;
  end;
  return !hazard(i);
end;

-- the other queue's head is earlier and held by rule H6 alone
function other_waits(i : index_t) : boolean;
begin
  for j : index_t do
    if j < i & head(j) & command[j].op != command[i].op then
      return first(j) & allowed(j) & full(j);
    end;
  end;
  return false;
end;

function in_turn(i : index_t) : boolean;
begin
  return first(i) | (!meets(i) & other_waits(i));
end;

procedure finish(i : index_t);
begin
  undefine command[i];
  command[i].stage := Done;
end;

startstate
begin
  for i : index_t do
    undefine command[i];
    command[i].stage := Free;
  end;
  accepted := 0;
  for s : slot_t do
    count[s] := 0;
  end;
  issued := 0;
  rendered := 0;
  entry_data[0] := 1;
  entry_data[1] := 2;
  memory[0] := 3;
  memory[1] := 4;
  order_entry := entry_data;
  order_memory := memory;
end;

-- rasterizer

ruleset s : slot_t do
  rule "fragment issued"
    issued < ISSUES & count[s] = 0 & !slot_busy(s)
  ==>
  begin
    count[s] := 1;
    issued := issued + 1;
  end;

  rule "fragment retired"
    count[s] = 1
  ==>
  begin
    count[s] := 0;
  end;
endruleset;

-- rendering gives an idle entry new contents
ruleset e : entry_t do
  rule "entry rendered"
    rendered < RENDERS & !entry_named(e)
  ==>
  begin
    rendered := rendered + 1;
    entry_data[e] := 4 + rendered;
    order_entry[e] := entry_data[e];
  end;
endruleset;

-- command accepted into the queue

ruleset o : op_t; s : slot_t; e : entry_t; a : address_t do
  rule "command accepted"
    accepted < COMMANDS & queued() < QUEUE
  ==>
  begin
    alias c : command[accepted] do
      c.stage := Queued;
      c.op := o;
      c.slot := s;
      c.entry := e;
      c.address := a;
      if o = Save then
        c.expect := order_entry[e];
        order_memory[a] := order_entry[e];
      else
        c.expect := order_memory[a];
        order_entry[e] := order_memory[a];
      end;
    end;
    accepted := accepted + 1;
  end;
endruleset;

ruleset i : index_t do

  -- save

  rule "save starts"
    head(i) & command[i].op = Save & in_turn(i) & allowed(i) & !full(i)
  ==>
  begin
    command[i].stage := Reading;
    command[i].carry := entry_data[command[i].entry];
  end;

  -- a changed entry means the lanes read a mix of two tiles
  rule "save lanes read last beat"
    command[i].stage = Reading & command[i].op = Save & !earlier_in(i, Save, Reading, Reading, Reading)
  ==>
  begin
    if entry_data[command[i].entry] != command[i].carry then
      command[i].carry := 0;
    end;
    command[i].stage := Packed;
  end;

  rule "save first write"
    command[i].stage = Packed & !earlier_in(i, Save, Reading, Packed, Packed)
  ==>
  begin
    memory[command[i].address] := 0;
    command[i].stage := Writing;
  end;

  rule "save B responses back"
    command[i].stage = Writing & !earlier_in(i, Save, Reading, Packed, Writing)
  ==>
  begin
    assert command[i].carry = command[i].expect "save wrote a tile other than its entry's";
    memory[command[i].address] := command[i].carry;
    finish(i);
  end;

  -- reload

  rule "reload starts"
    head(i) & command[i].op = Reload & in_turn(i) & allowed(i) & !full(i)
  ==>
  begin
    command[i].stage := Started;
  end;

  -- lane writes may begin once the header is back
  rule "reload header returned"
    command[i].stage = Started
  ==>
  begin
    command[i].carry := memory[command[i].address];
    entry_data[command[i].entry] := 0;
    command[i].stage := Header;
  end;

  -- a changed tile means the header and payload differ
  rule "reload payload returned"
    command[i].stage = Header & !earlier_in(i, Reload, Started, Header, Header)
  ==>
  begin
    if memory[command[i].address] != command[i].carry then
      command[i].carry := 0;
    end;
    command[i].stage := Returned;
  end;

  rule "reload landed and released"
    command[i].stage = Returned & !earlier_in(i, Reload, Started, Header, Returned)
  ==>
  begin
    assert command[i].carry = command[i].expect "reload landed a tile other than the latest save";
    entry_data[command[i].entry] := command[i].carry;
    finish(i);
  end;

endruleset;

rule "all commands ended"
  accepted = COMMANDS & forall i : index_t do command[i].stage = Done end
==>
begin
end;

-- structural checks hold only with every rule in place

invariant "save only from a drained slot"
  forall i : index_t do
    command[i].stage = Reading -> count[command[i].slot] = 0
  end;

invariant "no save over a reload not landed in its entry"
  OMIT = 0 ->
  forall i : index_t do
    forall j : index_t do
      (j < i & in_flight(i) & in_flight(j)) ->
      ((command[i].op = Save & command[i].stage = Reading & command[j].op = Reload)
       -> command[i].entry != command[j].entry)
    end
  end;

invariant "no reload over a save still reading its entry"
  OMIT = 0 ->
  forall i : index_t do
    forall j : index_t do
      (j < i & in_flight(i) & in_flight(j)) ->
      ((command[i].op = Reload & command[j].op = Save & command[j].stage = Reading)
       -> command[i].entry != command[j].entry)
    end
  end;

invariant "no reload over a save in flight to its address"
  OMIT = 0 ->
  forall i : index_t do
    forall j : index_t do
      (j < i & in_flight(i) & in_flight(j)) ->
      ((command[i].op = Reload & command[j].op = Save) -> command[i].address != command[j].address)
    end
  end;

invariant "no save over a reload still reading its address"
  OMIT = 0 ->
  forall i : index_t do
    forall j : index_t do
      (j < i & in_flight(i) & in_flight(j)) ->
      ((command[i].op = Save & command[j].op = Reload & (command[j].stage = Started | command[j].stage = Header))
       -> command[i].address != command[j].address)
    end
  end;

invariant "no command in flight ahead of an earlier one of the other op that it meets"
  forall i : index_t do
    forall j : index_t do
      (j < i & command[j].stage = Queued & in_flight(i) & command[i].op != command[j].op) ->
      (command[i].slot != command[j].slot & command[i].entry != command[j].entry & command[i].address != command[j].address)
    end
  end;

liveness "every command ends"
  forall i : index_t do command[i].stage = Free | command[i].stage = Done end;
