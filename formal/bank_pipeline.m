-- PLANTED FAULTS
const
  PLANT_R1_NO_WAIT        : false;  -- a read one cycle behind a write to its word does not wait
  PLANT_NO_TAG_FORWARD    : false;  -- no mux from the write register
  PLANT_NO_DIR_FORWARD    : false;  -- no forwarding of a directory write to the op behind it
  PLANT_R9_NO_RESERVE     : false;  -- the bank takes an op without reserving for the ops in flight
  PLANT_R9_FILL_AT_PARK   : false;  -- a miss sends its fill only when it parks
  PLANT_FREE_AT_REISSUE   : false;  -- a replay entry is freed when its op reissues

-- SIZES
const
  NUM_WORDS      : 2;   -- one word of each of two tag lines, in one tag-store SRAM; the
                        -- directory entry is that of the line in word 0
  NUM_CELLS      : 2;   -- fields under the granule mask
  MAX_VERSION    : 2;
  REPLAY_ENTRIES : 2;
  FILL_SLOTS     : 1;
  CLEAN_ENTRIES  : 1;   -- the bank's clean FIFO
  NUM_OPS        : 4;   -- ops the router offers in one run
  LAST_STAGE     : 5;   -- 0 input register, 1 directory read, 2 tag-store read, 3 read data, 4 write register, 5 write

type
  Word      : 0..NUM_WORDS-1;
  Cell      : 0..NUM_CELLS-1;
  Version   : 0..MAX_VERSION;
  Cells     : array[Cell] of Version;
  Mask      : 1..3;                 -- bit c selects cell c
  Stage     : 0..LAST_STAGE;
  ReplayIdx : 0..REPLAY_ENTRIES-1;
  ReplayCnt : 0..REPLAY_ENTRIES;
  Seq       : 0..NUM_OPS;

  Op : enum { LOOKUP, TAG_WRITE, SET_DIRTY, WALK_CLEAN, TLINE_CLEAN };

  Request : record
    op   : Op;
    word : Word;      -- the tag line and its word
    mask : Mask;      -- tag write
    seq  : Seq;       -- order of arrival at the bank
  end;

  Slot : record
    valid   : boolean;
    req     : Request;
    dirty   : boolean;   -- directory entry as read or forwarded
    data    : Cells;     -- tag-store word as read, then as registered
    expect  : Cells;     -- reference word when the op performed
    parked  : boolean;   -- missed its tag line at stage 2
  end;

var
  cycle_even  : boolean;
  pipe        : array[Stage] of Slot;
  input       : Request;                     -- offered by the router
  input_valid : boolean;
  offered     : Seq;

  dir_dirty   : boolean;                     -- the one directory entry
  sram        : array[Word] of Cells;
  word_dirty  : array[Word] of boolean;
  resident    : array[Word] of boolean;
  write_reg   : Cells;
  write_word  : Word;
  write_valid : boolean;

  replay      : array[ReplayIdx] of Request;
  replaying   : array[ReplayIdx] of boolean;  -- reissued, not yet past its tag-line check
  parked      : ReplayCnt;
  fill_busy   : boolean;
  fill_word   : Word;
  fill_back   : boolean;                     -- fill data returned
  cleans      : 0..CLEAN_ENTRIES;

  dram        : array[Word] of Cells;
  ref_tags    : array[Word] of Cells;        -- reference: every performed write
  ref_dirty   : boolean;
  written     : array[Word] of array[Cell] of Version;  -- writes offered a cell
  last_seq    : array[Word] of Seq;          -- performed order a tag line

-- OP CLASSES
function ReadsTags(op : Op) : boolean;
begin
  return op != WALK_CLEAN;
end;

function WritesDir(op : Op) : boolean;
begin
  return op = SET_DIRTY | op = WALK_CLEAN;
end;

function InMask(m : Mask; c : Cell) : boolean;
begin
  return (c = 0 & (m = 1 | m = 3)) | (c = 1 & (m = 2 | m = 3));
end;

-- ISSUE RULES
-- The directory writes in the slot after the tag-store read, so the op that would read it
-- then issues one cycle late. A tag-store read may not fall on the slot of a landing write,
-- and a read one cycle behind a write to its word waits one cycle.
function MayIssue(r : Request) : boolean;
begin
  if pipe[1].valid & WritesDir(pipe[1].req.op) then
    return false;
  end;
  if ReadsTags(r.op) then
    if pipe[2].valid & pipe[2].req.op = TAG_WRITE then
      return false;
    end;
    if !PLANT_R1_NO_WAIT & pipe[0].valid & pipe[0].req.op = TAG_WRITE & pipe[0].req.word = r.word then
      return false;
    end;
  end;
  if r.op = TAG_WRITE & !cycle_even then
    return false;
  end;
  return true;
end;

function InFlight() : 0..LAST_STAGE+1;
var n : 0..LAST_STAGE+1;
begin
  n := 0;
  for s : Stage do
    if s <= 2 & pipe[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function CleansInFlight() : 0..LAST_STAGE+1;
var n : 0..LAST_STAGE+1;
begin
  n := 0;
  for s : Stage do
    if s <= 3 & pipe[s].valid & pipe[s].req.op = WALK_CLEAN then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Reservation: a replay entry for every op that has not passed its tag-line check and a clean
-- entry for every walker op that has not pushed its command.
function Reserved(r : Request) : boolean;
begin
  if PLANT_R9_NO_RESERVE then
    return true;
  end;
  return parked + InFlight() < REPLAY_ENTRIES
       & (r.op != WALK_CLEAN | cleans + CleansInFlight() < CLEAN_ENTRIES);
end;

-- An entry holds its tag line busy until its op passes the tag-line check again, so a younger
-- op that issued just before the replay still parks behind it.
function ParkedOn(r : Request) : boolean;
begin
  return exists i : ReplayIdx do i < parked & replay[i].word = r.word & replay[i].seq < r.seq end;
end;

function NextReplay() : ReplayCnt;
begin
  for i : ReplayIdx do
    if i < parked & !replaying[i] then
      return i;
    end;
  end;
  return REPLAY_ENTRIES;
end;

function ReplayReady() : boolean;
begin
  return NextReplay() < REPLAY_ENTRIES
       & (!ReadsTags(replay[NextReplay()].op) | resident[replay[NextReplay()].word])
       & (NextReplay() = 0 | !PLANT_FREE_AT_REISSUE);
end;

procedure Release(i : ReplayIdx);
begin
  for k : ReplayIdx do
    if k >= i & k + 1 < parked then
      replay[k] := replay[k + 1];
      replaying[k] := replaying[k + 1];
    end;
  end;
  parked := parked - 1;
  undefine replay[parked];
  replaying[parked] := false;
end;

procedure Perform(r : Request);
begin
  assert isundefined(last_seq[r.word]) | r.seq > last_seq[r.word]
    "ops of one tag line performed out of order";
  last_seq[r.word] := r.seq;
end;

startstate
begin
  cycle_even := true;
  undefine pipe;
  for s : Stage do
    pipe[s].valid := false;
  end;
  undefine input;
  input_valid := false;
  offered := 0;
  dir_dirty := false;
  ref_dirty := false;
  for w : Word do
    word_dirty[w] := false;
    resident[w] := false;
    for c : Cell do
      sram[w][c] := 0;
      dram[w][c] := 0;
      ref_tags[w][c] := 0;
      written[w][c] := 0;
    end;
  end;
  undefine sram;
  undefine write_reg;
  undefine write_word;
  write_valid := false;
  undefine replay;
  for i : ReplayIdx do
    replaying[i] := false;
  end;
  parked := 0;
  fill_busy := false;
  undefine fill_word;
  fill_back := false;
  cleans := 0;
  undefine last_seq;
end;

-- ROUTER
ruleset op : Op; w : Word; m : Mask do
  rule "router offers op"
    !input_valid & offered < NUM_OPS
    & (op = TAG_WRITE | m = 1)
    & (op != TAG_WRITE | forall c : Cell do !InMask(m, c) | written[w][c] < MAX_VERSION end)
    & (!WritesDir(op) | w = 0)
  ==>
  begin
    input_valid := true;
    input.op := op;
    input.word := w;
    input.seq := offered;
    if op = TAG_WRITE then
      input.mask := m;
      for c : Cell do
        if InMask(m, c) then
          written[w][c] := written[w][c] + 1;
        end;
      end;
    else
      undefine input.mask;
    end;
    offered := offered + 1;
  end;
end;

-- FILL RETURN AND CLEAN QUEUE
rule "fill data return"
  fill_busy & !fill_back
==>
begin
  fill_back := true;
end;

rule "clean queue takes command"
  cleans > 0
==>
begin
  cleans := cleans - 1;
end;

-- ONE CLOCK EDGE
rule "clock"
  true
==>
var next : array[Stage] of Slot;
    old_write_reg : Cells; old_write_valid : boolean; old_write_word : Word;
    r : Request; issue : boolean; from_replay : boolean; fill_write : boolean;
begin
  undefine next;
  for s : Stage do
    next[s].valid := false;
  end;
  undefine old_write_reg;
  undefine old_write_word;
  old_write_valid := write_valid;
  if write_valid then
    old_write_reg := write_reg;
    old_write_word := write_word;
  end;

  -- stage 5: the write lands
  alias p : pipe[5] do
    if p.valid then
      sram[p.req.word] := p.data;
      word_dirty[p.req.word] := true;
    end;
  end;

  -- stage 4: merged word into the write register
  alias p : pipe[4] do
    if p.valid then
      write_reg := p.data;
      write_word := p.req.word;
      write_valid := true;
      next[5] := p;
    end;
  end;

  -- stage 3: read data registered through the forwarding mux, then merge, answer or write back
  alias p : pipe[3] do
    if p.valid then
      if ReadsTags(p.req.op) & !p.parked then
        if !PLANT_NO_TAG_FORWARD & old_write_valid & old_write_word = p.req.word then
          p.data := old_write_reg;
        end;
        switch p.req.op
          case TAG_WRITE:
            for c : Cell do
              if InMask(p.req.mask, c) then
                p.data[c] := p.data[c] + 1;
              end;
            end;
            assert p.data = p.expect "merged word lost an earlier tag write";
            next[4] := p;
          case LOOKUP, SET_DIRTY:
            assert p.data = p.expect "lookup returned stale tags";
          case TLINE_CLEAN:
            assert p.data = p.expect "tag-line clean wrote back stale tags";
            dram[p.req.word] := p.data;
        end;
      end;
      if p.req.op = WALK_CLEAN & p.dirty then
        if cleans >= CLEAN_ENTRIES then
          error "clean command lost: clean FIFO full";
        end;
        cleans := cleans + 1;
      end;
      if WritesDir(p.req.op) then
        if pipe[1].valid then
          error "directory read and write in one slot";
        end;
        dir_dirty := (p.req.op = SET_DIRTY);
      end;
    end;
  end;

  -- stage 2: tag-line check and tag-store read; directory compare with forwarding
  alias p : pipe[2] do
    if p.valid then
      if !PLANT_NO_DIR_FORWARD & pipe[3].valid & WritesDir(pipe[3].req.op) then
        p.dirty := (pipe[3].req.op = SET_DIRTY);
      end;
      for i : ReplayIdx do
        if i < parked & replaying[i] & replay[i].seq = p.req.seq then
          Release(i);
        end;
      end;
      if ParkedOn(p.req) | (ReadsTags(p.req.op) & p.req.op != TLINE_CLEAN & !resident[p.req.word]) then
        if parked >= REPLAY_ENTRIES then
          error "op lost: replay queue full";
        end;
        replay[parked] := p.req;
        replaying[parked] := false;
        parked := parked + 1;
        p.parked := true;
        if !fill_busy & !resident[p.req.word] then
          fill_busy := true;
          fill_word := p.req.word;
        end;
      else
        Perform(p.req);
        if p.req.op = TLINE_CLEAN & !resident[p.req.word] then
          p.parked := true;
        elsif ReadsTags(p.req.op) then
          if pipe[5].valid then
            error "tag-store read and write in one slot";
          end;
          p.data := sram[p.req.word];
          if p.req.op = TAG_WRITE then
            for c : Cell do
              if InMask(p.req.mask, c) then
                ref_tags[p.req.word][c] := ref_tags[p.req.word][c] + 1;
              end;
            end;
          end;
          p.expect := ref_tags[p.req.word];
          if p.req.op = TLINE_CLEAN then
            word_dirty[p.req.word] := false;
          end;
        end;
        switch p.req.op
          case LOOKUP:
            assert p.req.word != 0 | p.dirty = ref_dirty "lookup returned a stale directory entry";
          case SET_DIRTY:
            ref_dirty := true;
          case WALK_CLEAN:
            assert p.dirty = ref_dirty "walker clean read a stale directory entry";
            ref_dirty := false;
        end;
      end;
      if !p.parked then
        next[3] := p;
      end;
    end;
  end;

  -- stage 1: directory read
  alias p : pipe[1] do
    if p.valid then
      p.dirty := dir_dirty;
      next[2] := p;
    end;
  end;
  next[1] := pipe[0];

  -- stage 0: issue from the replay queue first, else from the router
  issue := false;
  from_replay := false;
  if ReplayReady() & MayIssue(replay[NextReplay()]) then
    r := replay[NextReplay()];
    issue := true;
    from_replay := true;
  elsif input_valid & MayIssue(input) & Reserved(input) then
    r := input;
    issue := true;
  end;
  if issue then
    next[0].valid := true;
    next[0].req := r;
    next[0].parked := false;
    if from_replay & PLANT_FREE_AT_REISSUE then
      Release(0);
    elsif from_replay then
      replaying[NextReplay()] := true;
    else
      input_valid := false;
      undefine input;
    end;
  end;

  -- fill written in a free tag-store slot
  fill_write := fill_back & !pipe[2].valid & !pipe[5].valid;
  if fill_write then
    resident[fill_word] := true;
    sram[fill_word] := dram[fill_word];
    word_dirty[fill_word] := false;
    fill_busy := false;
    fill_back := false;
    undefine fill_word;
  end;

  -- a parked miss sends its fill when the slot frees
  if !PLANT_R9_FILL_AT_PARK & !fill_busy then
    for i : ReplayIdx do
      if !fill_busy & i < parked & !resident[replay[i].word] then
        fill_busy := true;
        fill_word := replay[i].word;
      end;
    end;
  end;

  pipe := next;
  cycle_even := !cycle_even;
end;

-- CHECKS
invariant "a clean word holds what DRAM holds"
  forall w : Word do
    (resident[w] & !word_dirty[w] & !(exists s : Stage do pipe[s].valid & pipe[s].req.word = w end))
      -> sram[w] = dram[w]
  end;

liveness "every op offered is performed"
  offered = NUM_OPS & !input_valid & parked = 0 & (forall s : Stage do !pipe[s].valid end);
