-- reload reorder buffer of the stream unit

const
  ENTRIES : 4;
  PLACES : 4;
  MAX_BEATS : 3;

  -- false drops the reservation rule to show the deadlock without it
  RESERVE : true;

type
  place_t : 0..PLACES-1;
  beats_t : 1..MAX_BEATS;
  beat_t : 0..MAX_BEATS;
  used_t : 0..PLACES*MAX_BEATS;
  stage_t : enum { Empty, HeaderRead, Waiting, Issued };

  tile_t : record
    stage : stage_t;
    beats : beats_t;
    returned : beat_t;
    left : beat_t;
    reserved : boolean;
  end;

var
  tile : array [place_t] of tile_t;
  oldest : place_t;
  tiles : 0..PLACES;

  -- beat on the R channel, held until taken
  r_valid : boolean;
  r_place : place_t;
  r_header : boolean;

  -- beat register towards the lanes
  out_full : boolean;

function next_place(p : place_t) : place_t;
begin
  if p = PLACES-1 then
    return 0;
  end;
  return p + 1;
end;

function youngest_free() : place_t;
var p : place_t;
begin
  p := oldest;
  for i : 1..PLACES do
    if i <= tiles then
      p := next_place(p);
    end;
  end;
  return p;
end;

-- entries reserved or holding a beat
function used() : used_t;
var total : used_t;
begin
  total := 0;
  for p : place_t do
    if tile[p].stage = Issued then
      if tile[p].reserved then
        total := total + tile[p].beats - tile[p].left;
      else
        total := total + tile[p].returned - tile[p].left;
      end;
    end;
  end;
  return total;
end;

function stored(p : place_t) : beat_t;
begin
  return tile[p].returned - tile[p].left;
end;

procedure clear_tile(p : place_t);
begin
  undefine tile[p];
  tile[p].stage := Empty;
end;

startstate
begin
  for p : place_t do
    clear_tile(p);
  end;
  oldest := 0;
  tiles := 0;
  r_valid := false;
  undefine r_place;
  undefine r_header;
  out_full := false;
end;

-- sequencer

rule "reload enters stream unit"
  tiles < PLACES
==>
var p : place_t;
begin
  p := youngest_free();
  assert tile[p].stage = Empty "place in use";
  tile[p].stage := HeaderRead;
  tiles := tiles + 1;
end;

-- read address channel

ruleset p : place_t do
  rule "payload reads issued"
    tile[p].stage = Waiting
    & (p = oldest | !RESERVE | ENTRIES - used() >= tile[p].beats)
  ==>
  begin
    tile[p].reserved := p != oldest & RESERVE;
    tile[p].stage := Issued;
    tile[p].returned := 0;
    tile[p].left := 0;
  end;
endruleset;

-- fabric presents the next beat of any ID

ruleset p : place_t do
  rule "fabric presents header"
    !r_valid & tile[p].stage = HeaderRead
  ==>
  begin
    r_valid := true;
    r_place := p;
    r_header := true;
  end;

  rule "fabric presents payload beat"
    !r_valid & tile[p].stage = Issued & tile[p].returned < tile[p].beats
  ==>
  begin
    r_valid := true;
    r_place := p;
    r_header := false;
  end;
endruleset;

-- read data channel

ruleset n : beats_t do
  rule "header taken into its register"
    r_valid & r_header
  ==>
  begin
    assert tile[r_place].stage = HeaderRead "header not expected";
    tile[r_place].stage := Waiting;
    tile[r_place].beats := n;
    r_valid := false;
    undefine r_place;
    undefine r_header;
  end;
endruleset;

function in_order() : boolean;
begin
  return r_place = oldest & stored(r_place) = 0 & !out_full;
end;

procedure take_beat();
begin
  assert tile[r_place].stage = Issued & tile[r_place].returned < tile[r_place].beats "beat not expected";
  tile[r_place].returned := tile[r_place].returned + 1;
  r_valid := false;
  undefine r_place;
  undefine r_header;
end;

rule "beat bypasses in order"
  r_valid & !r_header & in_order()
==>
begin
  assert tile[r_place].left = tile[r_place].returned "bypass out of order";
  tile[r_place].left := tile[r_place].left + 1;
  out_full := true;
  take_beat();
end;

rule "beat written into reserved entry"
  r_valid & !r_header & !in_order() & tile[r_place].reserved
==>
begin
  assert stored(r_place) < tile[r_place].beats - tile[r_place].left "reservation exceeded";
  take_beat();
end;

-- an in-order beat of the oldest tile waits for the beat register instead
rule "beat written into free entry"
  r_valid & !r_header & !tile[r_place].reserved & used() < ENTRIES
  & (r_place != oldest | stored(r_place) != 0)
==>
begin
  take_beat();
end;

-- towards the lanes

rule "oldest beat read from reorder buffer"
  !out_full & tile[oldest].stage = Issued & stored(oldest) > 0
==>
begin
  tile[oldest].left := tile[oldest].left + 1;
  out_full := true;
end;

rule "lane takes beat"
  out_full
==>
begin
  out_full := false;
end;

rule "oldest tile complete"
  !out_full & tile[oldest].stage = Issued & tile[oldest].left = tile[oldest].beats
==>
begin
  clear_tile(oldest);
  oldest := next_place(oldest);
  tiles := tiles - 1;
end;

invariant "no overflow"
  used() <= ENTRIES;

invariant "only the oldest tile leaves"
  forall p : place_t do
    (tile[p].stage = Issued & p != oldest) -> tile[p].left = 0
  end;

invariant "reserved tile within its entries"
  forall p : place_t do
    (tile[p].stage = Issued & tile[p].reserved) -> tile[p].returned <= tile[p].beats
  end;

liveness "stream unit drains"
  tiles = 0;
