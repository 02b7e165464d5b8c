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
    endfunction

    // Where two orders are legal, the bench tries one and can go back.
    function void save();
      saved_dir = dir;
      saved_victims = victims;
    endfunction

    function void restore();
      dir = saved_dir;
      victims = saved_victims;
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

    function void tag_write(logic [33:0] line, logic [15:0] value, logic [3:0] gmask);
      logic [15:0] t;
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

    // Ways that an allocation may take, given the ways it must avoid.
    function bit [7:0] choices(int b, int s, bit [7:0] avoid);
      bit [7:0] result;
      result = '0;
      for (int w = 0; w < 8; w++)
        if (!avoid[w] && !dir[index(b, s, w)].valid) begin
          result[w] = 1;
          return result;
        end
      for (int w = 0; w < 8; w++)
        if (!avoid[w])
          result[w] = 1;
      return result;
    endfunction

    // The bank chose the way when the allocation issued, which lies between
    // its acceptance and its response. A completion or a change of validity
    // answered in that span may or may not have been seen, so either is allowed.
    // A way reserved for the allocation that owns its victim clean is open to
    // that allocation only, which names it with owner_way.
    function bit [7:0] allowed_ways(int b, int s, longint accept_cycle, int owner_way = -1);
      bit [7:0] result;
      result = '0;
      for (int pass = 0; pass < 2; pass++) begin
        bit [7:0] avoid;
        bit [7:0] certain_invalid;
        bit [7:0] uncertain;
        bit [7:0] valid;
        for (int w = 0; w < 8; w++) begin
          entry_t e;
          e = dir[index(b, s, w)];
          avoid[w] = (e.reserved && w != owner_way) || (e.clean_pending && (e.clean_done < 0 || (pass == 1 && e.clean_done >= accept_cycle)));
          uncertain[w] = e.changed >= accept_cycle;
          valid[w] = e.valid;
          certain_invalid[w] = !e.valid && !uncertain[w] && !avoid[w];
        end
        for (int w = 0; w < 8; w++) begin
          bit lower_invalid;
          if (avoid[w])
            continue;
          lower_invalid = |(certain_invalid & ((8'd1 << w) - 8'd1));
          if ((certain_invalid[w] || uncertain[w]) && !lower_invalid)
            result[w] = 1;
          if ((valid[w] || uncertain[w]) && certain_invalid == '0)
            result[w] = 1;
        end
      end
      return result;
    endfunction

    // CLEAN CHANNEL EVENTS
    function void victim_command(clean_t c, ref string msg);
      victim_t v;
      v.bank = bank_of(c.line);
      v.set = set_of(c.line);
      v.way = int'(c.way);
      v.line = c.line;
      v.cmd_cycle = c.cycle;
      v.completed = 0;
      v.cpl_cycle = -1;
      v.removed = 0;
      if (c.op != CLN_CLEAN_INV)
        msg = $sformatf("victim clean of line %h way %0d has op %0d, expected clean-and-invalidate", c.line, c.way, c.op);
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
      logic [33:0] line;
      int b;
      int s;
      int w;
      int v;
      bit evicted;
      string msg;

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
            bit [7:0] allowed;
            int gw;
            int owner_way;
            gw = int'(got.way);
            owner_way = owns_victim(b, s, gw) ? gw : -1;
            allowed = allowed_ways(b, s, r.accept_cycle, owner_way);
            exp.way = got.way;
            exp.state = new_state;
            if (!allowed[gw] && !got.hit) begin
              msg = $sformatf("allocation of line %h took way %0d, allowed ways %b (set %0d bank %0d):%s", line, gw, allowed, s, b,
                              dump_set(b, s));
              return {compare(r, exp, got), msg};
            end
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
      return compare(r, exp, got);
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
