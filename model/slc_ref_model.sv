package slc_ref_pkg;
  import slc_pkg::*;

  // TRANSACTION RECORDS
  typedef struct {
    int          port;
    logic [7:0]  id;
    logic [2:0]  op;
    logic [39:0] addr;
    logic [15:0] tags;
    logic [3:0]  gmask;
    logic [15:0] expected_tags;   // tags as of acceptance, in request order
    longint      accept_cycle;
    int          gap;             // idle cycles the driver leaves before it
  } request_t;

  typedef struct {
    logic [7:0]  id;
    logic        hit;
    logic [2:0]  way;
    logic [1:0]  state;
    logic        dirty;
    logic [15:0] tags;
    logic        err;
  } response_t;

  typedef struct {
    logic [33:0] line;
    logic [2:0]  way;
    logic [1:0]  op;
    logic [3:0]  id;
    longint      cycle;
  } clean_t;

  typedef struct {
    logic        valid;
    logic [23:0] atag;
    logic [1:0]  state;
    logic        dirty;
    logic        clean_pending;
    longint      clean_done;      // completion cycle, -1 while pending
    logic        reserved;        // chosen by an allocation whose response is still held
    longint      changed;         // response cycle of the last change of validity
  } entry_t;

  // PLRU node values, with the nodes whose value the bench cannot know.
  typedef struct packed {
    logic [6:0]  bits;
    logic [6:0]  unknown;
  } plru_t;

  // One PLRU touch. The bank made it at some edge in [earliest, latest].
  typedef struct {
    int          way;
    int          port;
    longint      earliest;
    longint      latest;
    bit          early;           // made on an allocation's first pass, ahead of its response
  } touch_t;

  typedef struct {
    int          bank;
    int          set;
    int          way;
    logic [33:0] line;
    longint      cmd_cycle;
    logic        completed;
    longint      cpl_cycle;
    logic        removed;
  } victim_t;

  // ADDRESS FIELDS
  function automatic int bank_of(logic [33:0] line);
    return int'(line[1:0]);
  endfunction

  function automatic int set_of(logic [33:0] line);
    logic [39:0] a;
    a = {line, 6'd0};
    return int'(a[15:8] ^ a[23:16]);
  endfunction

  function automatic logic [23:0] atag_of(logic [33:0] line);
    return line[33:10];
  endfunction

  function automatic logic [33:0] line_from(int bank, int set, logic [23:0] atag);
    logic [39:0] a;
    a[39:16] = atag;
    a[15:8]  = 8'(set) ^ atag[7:0];
    a[7:6]   = 2'(bank);
    a[5:0]   = '0;
    return a[39:6];
  endfunction

  function automatic logic [26:0] tline_of(logic [33:0] line);
    return line[33:7];
  endfunction

  // Word address (16 B units) of the tag word that holds a line's field.
  function automatic logic [35:0] tag_word_of(logic [39:0] tag_base, logic [33:0] line);
    logic [39:0] a;
    a = tag_base + ({8'd0, line[33:7], line[1:0]} << 6) + (40'(line[6:5]) << 4);
    return a[39:4];
  endfunction

  function automatic int tset_of(logic [33:0] line);
    return int'(line[11:7] ^ line[16:12]);
  endfunction

  function automatic int field_of(logic [33:0] line);
    return int'(line[4:2]);
  endfunction

  // INITIAL DRAM CONTENT
  function automatic logic [31:0] mix32(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [127:0] initial_word(logic [35:0] word_addr, logic [31:0] seed);
    logic [127:0] w;
    for (int i = 0; i < 4; i++)
      w[32*i +: 32] = mix32(word_addr[31:0] ^ {word_addr[35:32], 28'd0} ^ (seed * 32'h9e3779b9) ^ 32'(i * 32'h51ed270b));
    return w;
  endfunction

  class slc_ref_model;

    // CONFIGURATION
    logic [39:0] tag_base;       // clk-side copy
    logic [26:0] slice_mask;
    logic [26:0] slice_match;
    logic [31:0] seed;

    // DIRECTORY AND TAGS
    entry_t      dir [NUM_BANKS*256*8];
    logic [15:0] line_tags [logic [33:0]];
    victim_t     victims [$];

    entry_t      saved_dir [NUM_BANKS*256*8];
    victim_t     saved_victims [$];

    // REPLACEMENT STATE
    // Touches whose order the bench cannot know stay in a log, and the nodes
    // they may leave either way are unknown. Older touches fold into the base.
    plru_t       plru_base [NUM_BANKS*256];
    touch_t      plru_log [NUM_BANKS*256][$];
    plru_t       saved_plru_base [NUM_BANKS*256];
    touch_t      saved_plru_log [NUM_BANKS*256][$];
    longint      horizon;         // no touch still to come was made before this cycle
    request_t    open_requests [int];   // by port * 256 + ID, until the response is checked
    request_t    saved_open_requests [int];

    // SETS WITH A PARITY ERROR
    // Every bank reads a bad entry in this data-line set and tag-line set
    // until the directories are cleared (-1: none).
    int          bad_set;
    int          bad_tset;

    // WALK BOOKKEEPING
    clean_t      walk_expected [$];
    bit          history_on;
    logic [15:0] walk_history [logic [33:0]][$];   // tags of a line from the walk's start on

    function new(logic [31:0] seed_value);
      seed = seed_value;
      tag_base = '0;
      slice_mask = '0;
      slice_match = '0;
      clear_directory();
    endfunction

    function automatic int index(int bank, int set, int way);
      return (bank * 256 + set) * 8 + way;
    endfunction

    function void clear_directory();
      foreach (dir[i]) begin
        dir[i].valid = 0;
        dir[i].atag = '0;
        dir[i].state = ST_INVALID;
        dir[i].dirty = 0;
        dir[i].clean_pending = 0;
        dir[i].clean_done = -1;
        dir[i].reserved = 0;
        dir[i].changed = -1;
      end
      victims.delete();
      walk_expected.delete();
      history_on = 0;
      walk_history.delete();
      foreach (plru_base[i]) begin
        plru_base[i] = '{bits: '0, unknown: '0};
        plru_log[i].delete();
      end
      horizon = 0;
      open_requests.delete();
      bad_set = -1;
      bad_tset = -1;
    endfunction

    // Where two orders are legal, the bench tries one and can go back.
    function void save();
      saved_dir = dir;
      saved_victims = victims;
      saved_plru_base = plru_base;
      saved_plru_log = plru_log;
      saved_open_requests = open_requests;
    endfunction

    function void restore();
      dir = saved_dir;
      victims = saved_victims;
      plru_base = saved_plru_base;
      plru_log = saved_plru_log;
      open_requests = saved_open_requests;
    endfunction

    function void accept(request_t r);
      open_requests[r.port * 256 + int'(r.id)] = r;
    endfunction

    // TAGS
    function logic [15:0] dram_tags(logic [33:0] line);
      logic [127:0] w;
      w = initial_word(tag_word_of(tag_base, line), seed);
      return w[16*field_of(line) +: 16];
    endfunction

    function logic [15:0] tags(logic [33:0] line);
      if (line_tags.exists(line))
        return line_tags[line];
      return dram_tags(line);
    endfunction

    // A write that meets a bad tag-line set is lost.
    function void tag_write(logic [33:0] line, logic [15:0] value, logic [3:0] gmask);
      logic [15:0] t;
      if (tset_of(line) == bad_tset)
        return;
      t = tags(line);
      for (int g = 0; g < 4; g++)
        if (gmask[g])
          t[4*g +: 4] = value[4*g +: 4];
      note_history(line, t);
      line_tags[line] = t;
    endfunction

    // Tag writes that meet a walk may or may not reach its write-backs, so a
    // line keeps every value it has taken since the walk started.
    function void note_history(logic [33:0] line, logic [15:0] value);
      if (!history_on)
        return;
      if (!walk_history.exists(line))
        walk_history[line].push_back(tags(line));
      walk_history[line].push_back(value);
    endfunction

    function bit tags_since_walk(logic [33:0] line, logic [15:0] value);
      if (value === tags(line))
        return 1;
      if (walk_history.exists(line))
        foreach (walk_history[line][i])
          if (walk_history[line][i] === value)
            return 1;
      return 0;
    endfunction

    // Tags that the memory really holds become the expectation, as after a reset
    // in which the tag cache and merge buffer are lost.
    function void set_tags(logic [33:0] line, logic [15:0] value);
      note_history(line, value);
      line_tags[line] = value;
    endfunction

    // DIRECTORY SEARCH
    function int find_way(logic [33:0] line);
      int b;
      int s;
      b = bank_of(line);
      s = set_of(line);
      for (int w = 0; w < 8; w++)
        if (dir[index(b, s, w)].valid && dir[index(b, s, w)].atag == atag_of(line))
          return w;
      return -1;
    endfunction

    function int find_victim(logic [33:0] line);
      foreach (victims[i])
        if (victims[i].line == line && !victims[i].removed)
          return i;
      return -1;
    endfunction

    // TREE PLRU
    // Level 0 is node 0, level 1 node 1 or 2, level 2 nodes 3 to 6. A touch
    // points every node on its way's path away from that way.
    function automatic int path_node(int way, int level);
      case (level)
        0:       return 0;
        1:       return (way >= 4) ? 2 : 1;
        default: return 3 + way / 2;
      endcase
    endfunction

    function automatic logic path_value(int way, int level);
      return !logic'((way >> (2 - level)) & 1);
    endfunction

    // Whether a, logged ahead of b, was certainly made first.
    function automatic bit touch_before(touch_t a, touch_t b);
      // Responses of one port from one bank leave in the order of the decisions that made them.
      if (!a.early && !b.early && a.port == b.port)
        return 1;
      return a.latest < b.earliest;
    endfunction

    // Node values as the touch t found them. Touches in the log that came
    // after t are left out. Those that may have come after t, or in either
    // order with another, leave unknown nodes where they differ. So do open
    // requests whose responses may still be on the way (own is the key of an
    // open request to leave out).
    function automatic plru_t plru_state(int b, int s, touch_t t, int own = -1);
      plru_t  state;
      int     idx;
      touch_t seen [$];
      idx = b * 256 + s;
      state = plru_base[idx];
      foreach (plru_log[idx][i])
        if (t.latest >= plru_log[idx][i].earliest || (!t.early && !plru_log[idx][i].early && t.port == plru_log[idx][i].port))
          seen.push_back(plru_log[idx][i]);
      foreach (seen[i]) begin
        bit maybe_after;
        maybe_after = !touch_before(seen[i], t);
        for (int level = 0; level < 3; level++) begin
          int   node;
          logic value;
          bit   either;
          node = path_node(seen[i].way, level);
          value = path_value(seen[i].way, level);
          either = maybe_after;
          for (int j = 0; j < i; j++)
            if (!touch_before(seen[j], seen[i]) && path_node(seen[j].way, level) == node &&
                path_value(seen[j].way, level) != value)
              either = 1;
          if (!either) begin
            state.bits[node] = value;
            state.unknown[node] = 0;
          end else if (state.unknown[node] || state.bits[node] != value) begin
            state.unknown[node] = 1;
          end
        end
      end

      // Responses of t's own port that are still open come from later
      // decisions, except for an allocation that took a dirty victim on its
      // first pass and waits for the clean.
      foreach (open_requests[key]) begin
        request_t q;
        int       w;
        q = open_requests[key];
        if (key == own || bank_of(q.addr[39:6]) != b || set_of(q.addr[39:6]) != s || q.accept_cycle > t.latest ||
            q.op == OP_TAG_WRITE || q.op == OP_RESERVED)
          continue;
        w = find_way(q.addr[39:6]);
        if (!t.early && q.port == t.port) begin
          if (w < 0 && (q.op == OP_ALLOC_SHARED || q.op == OP_ALLOC_UNIQUE) && dirty_in_set(b, s))
            state.unknown = '1;
        end else if (w >= 0) begin
          for (int level = 0; level < 3; level++)
            if (state.bits[path_node(w, level)] != path_value(w, level))
              state.unknown[path_node(w, level)] = 1;
        end else if (q.op == OP_ALLOC_SHARED || q.op == OP_ALLOC_UNIQUE) begin
          state.unknown = '1;
        end
      end
      return state;
    endfunction

    function automatic bit dirty_in_set(int b, int s);
      for (int w = 0; w < 8; w++)
        if (dir[index(b, s, w)].valid && dir[index(b, s, w)].dirty)
          return 1;
      foreach (victims[i])
        if (victims[i].bank == b && victims[i].set == s)
          return 1;
      return 0;
    endfunction

    function automatic plru_t plru_unknown();
      return '{bits: '0, unknown: '1};
    endfunction

    function automatic void plru_touch(int b, int s, touch_t t);
      int idx;
      idx = b * 256 + s;
      plru_log[idx].push_back(t);
      while (plru_log[idx].size() > 0 && plru_log[idx][0].latest < horizon) begin
        bit settled;
        settled = 1;
        for (int j = 1; j < plru_log[idx].size(); j++)
          if (!touch_before(plru_log[idx][0], plru_log[idx][j]))
            settled = 0;
        if (!settled)
          break;
        for (int level = 0; level < 3; level++) begin
          plru_base[idx].bits[path_node(plru_log[idx][0].way, level)] = path_value(plru_log[idx][0].way, level);
          plru_base[idx].unknown[path_node(plru_log[idx][0].way, level)] = 0;
        end
        void'(plru_log[idx].pop_front());
      end
    endfunction

    // Ways that the tree can point to, given the ways that can be chosen. A
    // node that points to a subtree without such a way is taken the other way.
    // Unknown nodes are followed both ways.
    function automatic bit [7:0] plru_choices(plru_t state, bit [7:0] avail);
      bit [7:0] result;
      result = '0;
      if (avail == '0)
        return result;
      for (int a = 0; a < 2; a++) begin
        bit       upper;
        bit [3:0] quad;
        if (!state.unknown[0] && a != 0)
          continue;
        upper = (state.unknown[0] ? a[0] : state.bits[0]) ? (|avail[7:4]) : !(|avail[3:0]);
        quad = upper ? avail[7:4] : avail[3:0];
        for (int m = 0; m < 2; m++) begin
          int       node;
          bit       middle;
          bit [1:0] pair;
          node = upper ? 2 : 1;
          if (!state.unknown[node] && m != 0)
            continue;
          middle = (state.unknown[node] ? m[0] : state.bits[node]) ? (|quad[3:2]) : !(|quad[1:0]);
          pair = middle ? quad[3:2] : quad[1:0];
          for (int l = 0; l < 2; l++) begin
            bit lower;
            node = 3 + 2 * int'(upper) + int'(middle);
            if (!state.unknown[node] && l != 0)
              continue;
            lower = (state.unknown[node] ? l[0] : state.bits[node]) ? pair[1] : !pair[0];
            result[{upper, middle, lower}] = 1;
          end
        end
      end
      return result;
    endfunction

    function string plru_text(plru_t state);
      string text;
      text = "";
      for (int n = 0; n < 7; n++)
        text = {text, state.unknown[n] ? "x" : (state.bits[n] ? "1" : "0")};
      return text;
    endfunction

    // The bank chose the way when the allocation issued, which lies between
    // its acceptance and its response. A completion or a change of validity
    // answered in that span may or may not have been seen, so either is allowed.
    // A way reserved for the allocation that owns its victim clean is open to
    // that allocation only, which names it with owner_way. Up to taken of the
    // lowest invalid ways may already belong to allocations whose responses
    // are still on the way, and the ways in freed may have been invalidated.
    function bit [7:0] allowed_ways(int b, int s, longint accept_cycle, plru_t plru, int owner_way = -1,
                                    int taken = 0, bit [7:0] freed = '0);
      bit [7:0] result;
      result = '0;
      for (int pass = 0; pass < 2; pass++) begin
        bit [7:0] avoid;
        bit [7:0] certain_invalid;
        bit [7:0] uncertain;
        for (int w = 0; w < 8; w++) begin
          entry_t e;
          e = dir[index(b, s, w)];
          avoid[w] = (e.reserved && w != owner_way) || (e.clean_pending && (e.clean_done < 0 || (pass == 1 && e.clean_done >= accept_cycle)));
          uncertain[w] = e.changed >= accept_cycle || freed[w];
          certain_invalid[w] = !e.valid && !uncertain[w] && !avoid[w];
        end
        for (int w = 0; w < 8; w++) begin
          int lower_invalid;
          if (avoid[w])
            continue;
          lower_invalid = $countones(certain_invalid & ((8'd1 << w) - 8'd1));
          if ((certain_invalid[w] || uncertain[w]) && lower_invalid <= taken)
            result[w] = 1;
        end
        if ($countones(certain_invalid) <= taken)
          result |= plru_choices(plru, ~avoid);
      end
      return result;
    endfunction

    // OPEN REQUESTS AHEAD OF AN ALLOCATION
    // Their responses can wait in a response FIFO while later decisions of the
    // bank are seen. Every open allocation that misses may have taken an
    // invalid way, unless it has a victim clean outstanding (known when both
    // ports are counted), and every open INVALIDATE that hits may have freed
    // its way. Open requests of skip_port and the one keyed own are left out.
    function automatic int open_taken(int b, int s, int skip_port, int own);
      int count;
      count = 0;
      foreach (open_requests[key]) begin
        request_t q;
        q = open_requests[key];
        if (key == own || q.port == skip_port || bank_of(q.addr[39:6]) != b || set_of(q.addr[39:6]) != s)
          continue;
        if ((q.op == OP_ALLOC_SHARED || q.op == OP_ALLOC_UNIQUE) && find_way(q.addr[39:6]) < 0)
          count++;
      end
      if (skip_port < 0)
        foreach (victims[i])
          if (victims[i].bank == b && victims[i].set == s)
            count--;
      return (count > 0) ? count : 0;
    endfunction

    function automatic bit [7:0] open_freed(int b, int s, int skip_port, int own);
      bit [7:0] result;
      result = '0;
      foreach (open_requests[key]) begin
        request_t q;
        int       w;
        q = open_requests[key];
        if (key == own || q.port == skip_port || bank_of(q.addr[39:6]) != b || set_of(q.addr[39:6]) != s ||
            q.op != OP_INVALIDATE)
          continue;
        w = find_way(q.addr[39:6]);
        if (w >= 0)
          result[w] = 1;
      end
      return result;
    endfunction

    // CLEAN CHANNEL EVENTS
    // The allocation chose and touched its dirty victim's way on its first
    // pass, which lies between its acceptance and the command. It is taken
    // to be the oldest open allocation that misses in the victim's set.
    function void victim_command(clean_t c, ref string msg);
      victim_t    v;
      touch_t     t;
      plru_t      plru;
      bit [7:0]   allowed;
      int         b;
      int         s;
      int         own;
      longint     earliest;
      b = bank_of(c.line);
      s = set_of(c.line);
      own = -1;
      earliest = c.cycle;
      foreach (open_requests[key])
        if ((open_requests[key].op == OP_ALLOC_SHARED || open_requests[key].op == OP_ALLOC_UNIQUE) &&
            bank_of(open_requests[key].addr[39:6]) == b && set_of(open_requests[key].addr[39:6]) == s &&
            find_way(open_requests[key].addr[39:6]) < 0 && open_requests[key].accept_cycle < earliest) begin
          own = key;
          earliest = open_requests[key].accept_cycle;
        end
      t = '{way: int'(c.way), port: -1, earliest: earliest, latest: c.cycle, early: 1};
      plru = plru_state(b, s, t, own);
      allowed = allowed_ways(b, s, earliest, plru, -1, open_taken(b, s, -1, own), open_freed(b, s, -1, own));
      if (!allowed[c.way])
        msg = $sformatf("dirty victim %h taken from way %0d, allowed ways %b, PLRU %s (set %0d bank %0d):%s", c.line, c.way,
                        allowed, plru_text(plru), s, b, dump_set(b, s));
      plru_touch(b, s, t);
      v.bank = bank_of(c.line);
      v.set = set_of(c.line);
      v.way = int'(c.way);
      v.line = c.line;
      v.cmd_cycle = c.cycle;
      v.completed = 0;
      v.cpl_cycle = -1;
      v.removed = 0;
      if (c.op != CLN_CLEAN_INV)
        msg = $sformatf("%svictim clean of line %h way %0d has op %0d, expected clean-and-invalidate", msg, c.line, c.way, c.op);
      victims.push_back(v);
    endfunction

    function void clean_completed(clean_t c, longint cycle);
      int b;
      int s;
      b = bank_of(c.line);
      s = set_of(c.line);
      foreach (victims[i])
        if (victims[i].line == c.line && victims[i].way == int'(c.way) && !victims[i].completed) begin
          victims[i].completed = 1;
          victims[i].cpl_cycle = cycle;
          return;
        end
      if (dir[index(b, s, c.way)].clean_pending && dir[index(b, s, c.way)].clean_done < 0)
        dir[index(b, s, c.way)].clean_done = cycle;
    endfunction

    // Drop settled clean-pending marks, so that later allocations see plain ways.
    function void retire_cleans(longint before_cycle);
      foreach (dir[i])
        if (dir[i].clean_pending && dir[i].clean_done >= 0 && dir[i].clean_done < before_cycle)
          dir[i].clean_pending = 0;
    endfunction

    // PORT OPERATION
    // Evaluates one response in the order in which the bank answered it and
    // updates the directory. Returns an empty string when the response is right.
    function string check_response(request_t r, response_t got, longint now, bit fill_error);
      response_t exp;
      int touched;                    // way whose PLRU path this operation touches
      logic [33:0] line;
      int b;
      int s;
      int w;
      int v;
      bit evicted;
      string msg;

      open_requests.delete(r.port * 256 + int'(r.id));
      line = r.addr[39:6];
      b = bank_of(line);
      s = set_of(line);
      exp = '{id: r.id, hit: 0, way: 0, state: 0, dirty: 0, tags: r.expected_tags, err: 0};
      if (fill_error) begin
        exp.tags = '0;
        exp.err = 1;
      end

      if (r.op == OP_RESERVED) begin
        exp = '{id: r.id, hit: 0, way: 0, state: 0, dirty: 0, tags: 0, err: 1};
        return compare(r, exp, got);
      end
      if (r.op == OP_TAG_WRITE) begin
        exp = '{id: r.id, hit: 0, way: 0, state: 0, dirty: 0, tags: 0, err: 0};
        return compare(r, exp, got);
      end
      if (s == bad_set || tset_of(line) == bad_tset) begin
        exp = '{id: r.id, hit: 0, way: 0, state: 0, dirty: 0, tags: 0, err: 1};
        return compare(r, exp, got);
      end

      // A line whose victim clean was seen may be answered as before or after its eviction.
      v = find_victim(line);
      evicted = 0;
      if (v >= 0) begin
        if (r.accept_cycle > victims[v].cmd_cycle || !got.hit)
          evicted = 1;
      end
      if (evicted) begin
        int vw;
        vw = victims[v].way;
        if (dir[index(b, s, vw)].valid && dir[index(b, s, vw)].atag == atag_of(line)) begin
          dir[index(b, s, vw)].changed = now;
          dir[index(b, s, vw)].valid = 0;
          dir[index(b, s, vw)].state = ST_INVALID;
          dir[index(b, s, vw)].dirty = 0;
        end
        dir[index(b, s, vw)].reserved = 1;
        victims[v].removed = 1;
      end

      w = find_way(line);
      touched = -1;
      case (r.op)
        OP_LOOKUP: begin
          if (w >= 0) begin
            exp.hit = 1;
            exp.way = 3'(w);
            exp.state = dir[index(b, s, w)].state;
            exp.dirty = dir[index(b, s, w)].dirty;
          end
        end

        OP_ALLOC_SHARED, OP_ALLOC_UNIQUE: begin
          logic [1:0] new_state;
          new_state = (r.op == OP_ALLOC_SHARED) ? ST_SHARED : ST_UNIQUE;
          if (w >= 0) begin
            dir[index(b, s, w)].state = new_state;
            exp.hit = 1;
            exp.way = 3'(w);
            exp.state = new_state;
            exp.dirty = dir[index(b, s, w)].dirty;
          end else begin
            bit [7:0]   allowed;
            int         gw;
            int         owner_way;
            bit         first_pass;
            plru_t      plru;
            gw = int'(got.way);
            owner_way = owns_victim(b, s, gw) ? gw : -1;
            // After a dirty victim the way was chosen, and checked, at the command.
            first_pass = has_victim(b, s, gw);
            plru = first_pass ? plru_unknown() : plru_state(b, s, '{way: gw, port: r.port, earliest: r.accept_cycle, latest: now, early: 0});
            allowed = allowed_ways(b, s, r.accept_cycle, plru, owner_way, open_taken(b, s, r.port, -1),
                                   open_freed(b, s, r.port, -1));
            exp.way = got.way;
            exp.state = new_state;
            if (!allowed[gw] && !got.hit) begin
              msg = $sformatf("allocation of line %h took way %0d, allowed ways %b, PLRU %s (set %0d bank %0d):%s", line, gw, allowed,
                              plru_text(plru), s, b, dump_set(b, s));
              return {compare(r, exp, got), msg};
            end
            if (!first_pass)
              touched = gw;
            msg = settle_victim(b, s, gw, now);
            if (!dir[index(b, s, gw)].valid)
              dir[index(b, s, gw)].changed = now;
            dir[index(b, s, gw)].valid = 1;
            dir[index(b, s, gw)].atag = atag_of(line);
            dir[index(b, s, gw)].state = new_state;
            dir[index(b, s, gw)].dirty = 0;
            dir[index(b, s, gw)].reserved = 0;
            dir[index(b, s, gw)].clean_pending = 0;
            if (msg != "")
              return {compare(r, exp, got), msg};
          end
        end

        OP_SET_DIRTY: begin
          if (w >= 0) begin
            dir[index(b, s, w)].dirty = 1;
            exp.hit = 1;
            exp.way = 3'(w);
            exp.state = dir[index(b, s, w)].state;
            exp.dirty = 1;
          end
        end

        OP_SET_SHARED: begin
          if (w >= 0) begin
            dir[index(b, s, w)].state = ST_SHARED;
            exp.hit = 1;
            exp.way = 3'(w);
            exp.state = ST_SHARED;
            exp.dirty = dir[index(b, s, w)].dirty;
          end
        end

        OP_INVALIDATE: begin
          if (w >= 0) begin
            exp.hit = 1;
            exp.way = 3'(w);
            exp.state = dir[index(b, s, w)].state;
            exp.dirty = dir[index(b, s, w)].dirty;
            dir[index(b, s, w)].changed = now;
            dir[index(b, s, w)].valid = 0;
            dir[index(b, s, w)].state = ST_INVALID;
            dir[index(b, s, w)].dirty = 0;
          end
        end

        default: ;
      endcase
      if (exp.hit)
        touched = w;
      if (touched >= 0)
        plru_touch(b, s, '{way: touched, port: r.port, earliest: r.accept_cycle, latest: now, early: 0});
      return compare(r, exp, got);
    endfunction

    function bit has_victim(int b, int s, int w);
      foreach (victims[i])
        if (victims[i].bank == b && victims[i].set == s && victims[i].way == w)
          return 1;
      return 0;
    endfunction

    // A lookup of a victim answered after its completion marks the way
    // reserved before the allocation that evicted it has responded.
    function bit owns_victim(int b, int s, int w);
      foreach (victims[i])
        if (victims[i].bank == b && victims[i].set == s && victims[i].way == w && victims[i].removed)
          return 1;
      return 0;
    endfunction

    // The way an allocation took held either nothing, a clean line, or a dirty
    // line whose clean-and-invalidate must have completed before the response.
    function string settle_victim(int b, int s, int w, longint now);
      entry_t e;
      e = dir[index(b, s, w)];
      foreach (victims[i])
        if (victims[i].bank == b && victims[i].set == s && victims[i].way == w) begin
          victim_t v;
          v = victims[i];
          victims.delete(i);
          if (!v.completed)
            return $sformatf("allocation answered before the clean of its victim %h (way %0d) completed", v.line, w);
          if (!v.removed && !(e.valid && e.atag == atag_of(v.line)))
            return $sformatf("victim clean of line %h way %0d, but the way held another line", v.line, w);
          if (!v.removed && !e.dirty)
            return $sformatf("victim clean for clean line %h way %0d", v.line, w);
          return "";
        end
      if (e.valid && e.dirty)
        return $sformatf("dirty line %h in way %0d replaced without a clean command",
                         line_from(b, s, e.atag), w);
      return "";
    endfunction

    function string dump_set(int b, int s);
      string text;
      text = "";
      for (int w = 0; w < 8; w++) begin
        entry_t e;
        e = dir[index(b, s, w)];
        text = {text, $sformatf(" [%0d %s%h st%0d d%0d cp%0d/%0d r%0d]", w, e.valid ? "" : "-", line_from(b, s, e.atag),
                                e.state, e.dirty, e.clean_pending, e.clean_done, e.reserved)};
      end
      return text;
    endfunction

    function string compare(request_t r, response_t exp, response_t got);
      if (got.id !== exp.id || got.hit !== exp.hit || got.way !== exp.way || got.state !== exp.state ||
          got.dirty !== exp.dirty || got.tags !== exp.tags || got.err !== exp.err)
        return $sformatf("port %0d id %0d op %0d addr %h accepted at %0d: expected hit %0d way %0d state %0d dirty %0d tags %h err %0d, got hit %0d way %0d state %0d dirty %0d tags %h err %0d",
                         r.port, r.id, r.op, r.addr, r.accept_cycle,
                         exp.hit, exp.way, exp.state, exp.dirty, exp.tags, exp.err,
                         got.hit, got.way, got.state, got.dirty, got.tags, got.err);
      return "";
    endfunction

    // WALKER
    function bit in_slice(logic [33:0] line);
      return ((line[33:7] & slice_mask) == slice_match);
    endfunction

    // Applies a walk to the directory at its start and lists the clean commands
    // that it must send. Port traffic to the walked lines is held off meanwhile.
    function void start_walk(logic [33:0] first, logic [33:0] last_excl, logic [1:0] command);
      walk_expected.delete();
      walk_history.delete();
      history_on = 1;
      for (int b = 0; b < NUM_BANKS; b++)
        for (int s = 0; s < 256; s++)
          for (int w = 0; w < 8; w++) begin
            int i;
            logic [33:0] line;
            i = index(b, s, w);
            if (!dir[i].valid)
              continue;
            line = line_from(b, s, dir[i].atag);
            if (line < first || line >= last_excl || !in_slice(line))
              continue;
            if (dir[i].dirty && command != WALK_INV) begin
              clean_t c;
              c.line = line;
              c.way = 3'(w);
              c.op = (command == WALK_CLEAN) ? CLN_CLEAN : CLN_CLEAN_INV;
              c.id = '0;
              c.cycle = 0;
              walk_expected.push_back(c);
              dir[i].clean_pending = 1;
              dir[i].clean_done = -1;
            end
            if (command == WALK_CLEAN)
              dir[i].dirty = 0;
            else begin
              dir[i].valid = 0;
              dir[i].state = ST_INVALID;
              dir[i].dirty = 0;
            end
          end
    endfunction

    function string walk_command(clean_t c);
      foreach (walk_expected[i])
        if (walk_expected[i].line == c.line && walk_expected[i].way == c.way && walk_expected[i].op == c.op) begin
          walk_expected.delete(i);
          return "";
        end
      return $sformatf("unexpected walker clean command line %h way %0d op %0d", c.line, c.way, c.op);
    endfunction

  endclass

endpackage
