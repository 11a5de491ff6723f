// Cache reference model

package l1t_ref_pkg;

  localparam int SETS    = 128;
  localparam int WAYS    = 4;
  localparam int SECTORS = 4;
  localparam int THREADS = 32;

  localparam bit [1:0] KIND_LOAD_LSU    = 2'd0;
  localparam bit [1:0] KIND_LOAD_TEX    = 2'd1;
  localparam bit [1:0] KIND_INVAL_LINE  = 2'd2;
  localparam bit [1:0] KIND_INVAL_ALL   = 2'd3;

  // Register addresses
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_CONTROL       = 12'h004;
  localparam bit [11:0] REG_MSHR_LIMIT    = 12'h008;
  localparam bit [11:0] REG_STATUS        = 12'h00C;
  localparam bit [11:0] REG_COUNTER_CLEAR = 12'h010;
  localparam bit [11:0] REG_COUNTER_BASE  = 12'h100;

  // Event numbers of the counters
  localparam int EVENT_LOAD    = 0;
  localparam int EVENT_HIT     = 1;
  localparam int EVENT_MISS    = 2;
  localparam int EVENT_MERGE   = 3;
  localparam int EVENT_RETRY   = 4;
  localparam int EVENT_REPLAY  = 5;
  localparam int EVENT_FILL    = 6;
  localparam int EVENT_DROPPED = 7;

  typedef bit [34:0]   line_t;
  typedef bit [255:0]  sector_t;
  typedef bit [1023:0] line_data_t;
  typedef bit [36:0]   sector_key_t;

  // Build a line address from set and tag
  function automatic line_t make_line(int unsigned tag, int unsigned set);
    line_t line;
    line[6:0]  = set[6:0];
    line[34:7] = tag[27:0];
    return line;
  endfunction

  // Sectors named by the active threads
  function automatic bit [3:0] needed_sectors(bit [31:0] mask, bit [159:0] offset);
    bit [3:0] sectors;
    sectors = '0;
    for (int t = 0; t < THREADS; t++) begin
      if (mask[t]) begin
        sectors[offset[5*t+3 +: 2]] = 1'b1;
      end
    end
    return sectors;
  endfunction

  function automatic int count_ones4(bit [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  // Request as the bench offers it
  class l1t_request;
    bit [1:0]    kind;
    line_t       line;
    bit [31:0]   mask;
    bit [159:0]  offset;
    bit [19:0]   dest;
    bit [3:0]    sectors;
    longint      accept_cycle;
    longint      response_cycle;
    int unsigned min_version;
    bit          expect_hit;
    bit          timed;
    longint      offer_cycle;
    int          latency_bound;
    string       label;

    function new(bit [1:0] kind, line_t line, bit [31:0] mask, bit [159:0] offset);
      this.kind = kind;
      this.line = line;
      this.mask = mask;
      this.offset = offset;
      this.sectors = needed_sectors(mask, offset);
      this.accept_cycle = -1;
      this.response_cycle = -1;
      this.expect_hit = 1'b0;
      this.timed = 1'b0;
      this.offer_cycle = -1;
      this.latency_bound = 0;
      this.label = "";
    endfunction

    // Random thread offsets covering a chosen sector set
    function void spread_offsets(bit [3:0] wanted);
      int choices [$];
      int pick;
      int t;
      offset = '0;
      for (int s = 0; s < SECTORS; s++) begin
        if (wanted[s]) begin
          choices.push_back(s);
        end
      end
      if (choices.size() > 0) begin
        t = 0;
        // Give each chosen sector one active thread first
        foreach (choices[i]) begin
          while (t < THREADS && !mask[t]) t++;
          if (t < THREADS) begin
            offset[5*t +: 5] = {choices[i][1:0], 3'($urandom_range(7))};
            t++;
          end
        end
        // Spread the rest over the chosen sectors
        for (int u = 0; u < THREADS; u++) begin
          if (!mask[u]) begin
            offset[5*u +: 5] = 5'($urandom);
          end else if (u >= t) begin
            pick = choices[$urandom_range(choices.size() - 1)];
            offset[5*u +: 5] = {pick[1:0], 3'($urandom_range(7))};
          end
        end
      end
      sectors = needed_sectors(mask, offset);
    endfunction

    function bit is_load();
      return kind == KIND_LOAD_LSU || kind == KIND_LOAD_TEX;
    endfunction

    function string describe();
      return $sformatf("%s dest=%05h kind=%0d line=%09h set=%0d sectors=%04b mask=%08h%s",
                       label, dest, kind, line, line[6:0], sectors, mask,
                       accept_cycle >= 0 ? $sformatf(" accepted@%0d", accept_cycle) : "");
    endfunction
  endclass

  // Versioned memory image behind L2
  class l1t_memory_image;
    bit [31:0]   salt;
    int unsigned stamp;
    int unsigned all_version;
    int unsigned line_version [line_t];
    int unsigned sent [sector_key_t][$];

    function new(bit [31:0] salt);
      this.salt = salt;
      this.stamp = 0;
      this.all_version = 0;
    endfunction

    function int unsigned version(line_t line);
      int unsigned own;
      own = line_version.exists(line) ? line_version[line] : 0;
      return own > all_version ? own : all_version;
    endfunction

    // Model a store reaching L2 ahead of the invalidate
    function void invalidate_line(line_t line);
      stamp++;
      line_version[line] = stamp;
    endfunction

    function void invalidate_all();
      stamp++;
      all_version = stamp;
    endfunction

    function bit [31:0] word(line_t line, int unsigned version, int w);
      bit [63:0] x;
      x = {29'b0, line};
      x = x ^ ({32'b0, version} << 35) ^ (64'(w) << 58) ^ {salt, 32'h5bd1e995};
      x = x * 64'h9E3779B97F4A7C15;
      x = x ^ (x >> 29);
      x = x * 64'hBF58476D1CE4E5B9;
      x = x ^ (x >> 32);
      return x[31:0];
    endfunction

    function sector_t sector_data(line_t line, int unsigned version, int s);
      sector_t data;
      for (int w = 0; w < 8; w++) begin
        data[32*w +: 32] = word(line, version, 8*s + w);
      end
      return data;
    endfunction

    // Note the version that a fill carried
    function void record_fill(line_t line, int s, int unsigned version);
      sector_key_t key;
      key = {line, 2'(s)};
      if (!sent.exists(key) || sent[key][$] != version) begin
        sent[key].push_back(version);
      end
    endfunction

    // Find a sent version no older than the load allows
    function bit sector_matches(line_t line, int s, sector_t data, int unsigned min_version,
                                output int unsigned found, output bit stale);
      sector_key_t key;
      key = {line, 2'(s)};
      found = 0;
      stale = 1'b0;
      if (!sent.exists(key)) begin
        return 1'b0;
      end
      for (int i = sent[key].size() - 1; i >= 0; i--) begin
        if (sector_data(line, sent[key][i], s) == data) begin
          found = sent[key][i];
          if (sent[key][i] >= min_version) begin
            return 1'b1;
          end
          stale = 1'b1;
          return 1'b0;
        end
      end
      return 1'b0;
    endfunction
  endclass

  // One entry as L2 sees it
  class l1t_l2_entry;
    line_t     line;
    bit [3:0]  requested;
    bit [3:0]  delivered;
    longint    first_miss_cycle;
    longint    complete_cycle;
    bit        first_served;
    bit        active;
    longint    response_cycle;
    int        latency;
    int        bound;
    string     what;
  endclass

  // Fill waiting in L2
  class l1t_fill;
    int        id;
    int        sector;
    line_t     line;
    longint    ready_cycle;
    bit        bad;
    bit        suspect;
    bit        exact;
    longint    miss_cycle;
    int unsigned version;
  endclass

  // L2 contract and fill scheduling
  class l1t_l2_model;
    l1t_memory_image memory;
    l1t_l2_entry     entries [int];
    l1t_fill         pending [$];
    int              latency;
    int              fill_interval;
    bit              duplicate_next;
    int              jitter;
    bit              shuffle;
    bit              hold;
    longint          planned [int];
    l1t_l2_entry     unsettled [$];
    longint          last_fill_cycle;
    int              mshr_entries;
    int              mshr_limit;
    int              misses;
    int              allocations;
    int              fills_sent;
    int              bad_fills_sent;
    int              errors;
    string           messages [$];

    function new(l1t_memory_image memory);
      this.memory = memory;
      latency = 512;
      fill_interval = 4;
      jitter = 0;
      shuffle = 1'b0;
      hold = 1'b0;
      duplicate_next = 1'b0;
      last_fill_cycle = -1000;
      mshr_entries = 128;
      mshr_limit = 128;
      misses = 0;
      allocations = 0;
      fills_sent = 0;
      bad_fills_sent = 0;
      errors = 0;
    endfunction

    function void fail(string text);
      errors++;
      messages.push_back(text);
    endfunction

    // Drop everything at a core reset
    function void reset();
      entries.delete();
      pending.delete();
      planned.delete();
      unsettled.delete();
    endfunction

    function int outstanding_entries();
      int count;
      count = 0;
      foreach (entries[i]) begin
        if (entries[i].active && entries[i].requested != entries[i].delivered) begin
          count++;
        end
      end
      return count;
    endfunction

    function int queued_fills();
      return pending.size();
    endfunction

    // Check a miss request and queue its fills
    function void accept_miss(longint cycle, line_t line, bit [3:0] sectors, int id, bit suspect);
      l1t_l2_entry entry;
      l1t_fill fill;
      bit fresh;
      misses++;
      if (id >= mshr_entries) begin
        fail($sformatf("miss id %0d is beyond the %0d entries", id, mshr_entries));
      end
      if (sectors == 4'b0000) begin
        fail($sformatf("miss id %0d line %09h names no sector", id, line));
      end
      // A disjoint miss of the same line may extend the entry or start a new one, so only
      // sectors still waiting for a fill are held against it
      fresh = 1'b1;
      if (entries.exists(id) && entries[id].active) begin
        entry = entries[id];
        if ((entry.requested & ~entry.delivered) != 4'b0000) begin
          if (entry.line != line) begin
            fail($sformatf("miss id %0d line %09h sectors %04b while the entry still waits for line %09h sectors %04b",
                           id, line, sectors, entry.line, entry.requested & ~entry.delivered));
          end else if ((sectors & entry.requested & ~entry.delivered) != 4'b0000) begin
            fail($sformatf("miss id %0d line %09h requests sectors %04b again, the entry still waits for %04b", id,
                           line, sectors, entry.requested & ~entry.delivered));
          end
        end
        if (entry.line == line && (entry.requested & sectors) == 4'b0000) begin
          fresh = 1'b0;
        end
      end
      if (fresh) begin
        if (id >= mshr_limit) begin
          fail($sformatf("first miss of line %09h uses id %0d with the MSHR limit at %0d", line, id, mshr_limit));
        end
        entry = new();
        entry.line = line;
        entry.requested = '0;
        entry.delivered = '0;
        entry.first_miss_cycle = cycle;
        entry.complete_cycle = -1;
        entry.first_served = 1'b0;
        entry.active = 1'b1;
        entries[id] = entry;
        allocations++;
      end
      // A merge's miss sent after a late hit shows that the entry was not complete then
      entry.requested |= sectors;
      entry.complete_cycle = -1;
      entry.first_served = 1'b0;
      foreach (unsettled[i]) begin
        if (unsettled[i] == entry) begin
          unsettled.delete(i);
          break;
        end
      end
      for (int s = 0; s < SECTORS; s++) begin
        if (sectors[s]) begin
          fill = new();
          fill.id = id;
          fill.sector = s;
          fill.line = line;
          fill.ready_cycle = cycle + latency + (jitter > 0 ? $urandom_range(jitter) : 0);
          fill.bad = 1'b0;
          fill.exact = 1'b0;
          if (planned.exists(SECTORS * id + s)) begin
            fill.exact = 1'b1;
            fill.ready_cycle = planned[SECTORS * id + s];
            planned.delete(SECTORS * id + s);
          end
          fill.suspect = suspect;
          fill.miss_cycle = cycle;
          // L2 reads the line when the miss arrives
          fill.version = memory.version(line);
          pending.push_back(fill);
        end
      end
    endfunction

    function int pending_for_line(line_t line);
      int count;
      count = 0;
      foreach (pending[i]) begin
        if (!pending[i].bad && pending[i].line == line) count++;
      end
      return count;
    endfunction

    // Queue a fill that the cache must drop
    function void inject_bad(int id, int sector, longint cycle);
      l1t_fill fill;
      fill = new();
      fill.id = id;
      fill.sector = sector;
      fill.line = '0;
      fill.ready_cycle = cycle;
      fill.bad = 1'b1;
      fill.exact = 1'b0;
      fill.suspect = 1'b0;
      fill.miss_cycle = cycle;
      fill.version = 0;
      pending.push_front(fill);
    endfunction

    // Queue a bad fill for one exact edge
    function void inject_bad_at(int id, int sector, longint cycle);
      inject_bad(id, sector, cycle);
      pending[0].exact = 1'b1;
    endfunction

    // Send the fill of a miss that is still to come at an exact edge, or at once if the miss is later
    function void plan_fill(int id, int sector, longint cycle);
      planned[SECTORS * id + sector] = cycle;
    endfunction

    // Send a queued fill at an exact edge instead of by the schedule
    function bit release_fill(int id, int sector, longint cycle);
      foreach (pending[i]) begin
        if (!pending[i].bad && pending[i].id == id && pending[i].sector == sector) begin
          pending[i].exact = 1'b1;
          pending[i].ready_cycle = cycle;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Choose the fill for the next edge
    function l1t_fill next_fill(longint cycle);
      int ready [$];
      int pick;
      l1t_fill fill;

      // Timed fills go at their own edge, ahead of the schedule
      foreach (pending[i]) begin
        if (pending[i].exact && pending[i].ready_cycle <= cycle) begin
          fill = pending[i];
          pending.delete(i);
          last_fill_cycle = cycle;
          return fill;
        end
      end
      if (hold || cycle - last_fill_cycle < fill_interval) begin
        return null;
      end
      foreach (pending[i]) begin
        if (!pending[i].exact && pending[i].ready_cycle <= cycle) begin
          ready.push_back(i);
          if (!shuffle) break;
        end
      end
      if (ready.size() == 0) begin
        return null;
      end
      pick = shuffle ? ready[$urandom_range(ready.size() - 1)] : ready[0];
      fill = pending[pick];
      pending.delete(pick);
      last_fill_cycle = cycle;
      // Repeat a good fill right behind it, which the cache must drop
      if (duplicate_next && !fill.bad) begin
        inject_bad(fill.id, fill.sector, cycle + 1);
        duplicate_next = 1'b0;
      end
      return fill;
    endfunction

    // Note the cycles from the completing fill to the first response of the line after it. The figure stays
    // unsettled until every load accepted before that response has its own, because a merge's miss that the
    // block still holds can extend the entry.
    function void note_first_response(line_t line, longint cycle, int bound, string what);
      foreach (entries[i]) begin
        if (entries[i].active && entries[i].line == line && entries[i].complete_cycle >= 0 &&
            !entries[i].first_served && entries[i].complete_cycle < cycle) begin
          entries[i].first_served = 1'b1;
          entries[i].response_cycle = cycle;
          entries[i].latency = int'(cycle - 1 - entries[i].complete_cycle);
          entries[i].bound = bound;
          entries[i].what = what;
          unsettled.push_back(entries[i]);
          return;
        end
      end
    endfunction

    // Book a fill at the edge that samples it, true when it completes its entry
    function bit deliver(l1t_fill fill, longint cycle);
      l1t_l2_entry entry;
      fills_sent++;
      if (fill.bad) begin
        bad_fills_sent++;
        return 1'b0;
      end
      memory.record_fill(fill.line, fill.sector, fill.version);
      entry = entries[fill.id];
      entry.delivered[fill.sector] = 1'b1;
      if (entry.delivered == entry.requested) begin
        entry.complete_cycle = cycle;
        return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

  // Residency as the ports reveal it
  class l1t_cache_model;
    longint valid_cycle [sector_key_t];
    longint line_invalidate_cycle [line_t];
    longint all_invalidate_cycle;
    line_t  set_lines [int][$];

    function new();
      reset();
    endfunction

    function void reset();
      valid_cycle.delete();
      line_invalidate_cycle.delete();
      set_lines.delete();
      all_invalidate_cycle = -1;
    endfunction

    function longint last_invalidate(line_t line);
      longint own;
      own = line_invalidate_cycle.exists(line) ? line_invalidate_cycle[line] : -1;
      return own > all_invalidate_cycle ? own : all_invalidate_cycle;
    endfunction

    function void invalidate_line(line_t line, longint cycle);
      line_invalidate_cycle[line] = cycle;
      for (int s = 0; s < SECTORS; s++) begin
        if (valid_cycle.exists({line, 2'(s)})) valid_cycle.delete({line, 2'(s)});
      end
    endfunction

    function void invalidate_all(longint cycle);
      all_invalidate_cycle = cycle;
      valid_cycle.delete();
    endfunction

    // Count the lines that have used each set
    function void note_line(line_t line);
      int set;
      line_t known [$];
      set = int'(line[6:0]);
      if (set_lines.exists(set)) known = set_lines[set];
      foreach (known[i]) begin
        if (known[i] == line) return;
      end
      known.push_back(line);
      set_lines[set] = known;
    endfunction

    // With at most four lines in a set no line of it is ever evicted
    function bit set_safe(line_t line);
      int set;
      set = int'(line[6:0]);
      return !set_lines.exists(set) || set_lines[set].size() <= WAYS;
    endfunction

    function int lines_in_set(int set);
      return set_lines.exists(set) ? set_lines[set].size() : 0;
    endfunction

    // A fill makes its sector valid when its miss followed the last invalidate
    function void fill(line_t line, int s, longint cycle, longint miss_cycle, bit suspect);
      if (!suspect && miss_cycle > last_invalidate(line)) begin
        valid_cycle[{line, 2'(s)}] = cycle;
      end
    endfunction

    function bit sectors_valid(line_t line, bit [3:0] sectors, longint cycle);
      for (int s = 0; s < SECTORS; s++) begin
        if (sectors[s]) begin
          if (!valid_cycle.exists({line, 2'(s)})) return 1'b0;
          if (valid_cycle[{line, 2'(s)}] >= cycle) return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function bit certain_hit(line_t line, bit [3:0] sectors, longint cycle);
      return set_safe(line) && sectors_valid(line, sectors, cycle);
    endfunction
  endclass

  // Load bookkeeping and response checks
  class l1t_scoreboard;
    l1t_memory_image memory;
    l1t_request      outstanding [bit [19:0]];
    bit              invalidate_dest [bit [19:0]];
    int              errors;
    string           messages [$];
    int              loads;
    int              invalidates;
    int              responses;
    int              hit_latency_max;
    int              latency_max;
    longint          latency_sum;
    longint          last_response_cycle;

    function new(l1t_memory_image memory);
      this.memory = memory;
      errors = 0;
      clear_statistics();
      last_response_cycle = 0;
    endfunction

    function void clear_statistics();
      loads = 0;
      invalidates = 0;
      responses = 0;
      hit_latency_max = 0;
      latency_max = 0;
      latency_sum = 0;
    endfunction

    function void fail(string text);
      errors++;
      messages.push_back(text);
    endfunction

    // Loads in flight are lost at a core reset
    function void reset();
      outstanding.delete();
    endfunction

    function void accept(l1t_request request, longint cycle);
      request.accept_cycle = cycle;
      if (request.is_load()) begin
        if (outstanding.exists(request.dest)) begin
          fail($sformatf("bench reused destination %05h", request.dest));
        end
        request.min_version = memory.version(request.line);
        outstanding[request.dest] = request;
        loads++;
      end else begin
        invalidate_dest[request.dest] = 1'b1;
        invalidates++;
        if (request.kind == KIND_INVAL_LINE) begin
          memory.invalidate_line(request.line);
        end else begin
          memory.invalidate_all();
        end
      end
    endfunction

    function int pending_loads();
      return outstanding.size();
    endfunction

    function int pending_for_line(line_t line);
      int count;
      count = 0;
      foreach (outstanding[d]) begin
        if (outstanding[d].line == line) count++;
      end
      return count;
    endfunction

    // Loads of a line in flight that the bench cannot call hits
    function int uncertain_for_line(line_t line);
      int count;
      count = 0;
      foreach (outstanding[d]) begin
        if (outstanding[d].line == line && !outstanding[d].expect_hit) count++;
      end
      return count;
    endfunction

    function bit accepted_before_any(longint cycle);
      foreach (outstanding[d]) begin
        if (outstanding[d].accept_cycle < cycle) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit accepted_before(line_t line, longint cycle);
      foreach (outstanding[d]) begin
        if (outstanding[d].line == line && outstanding[d].accept_cycle < cycle) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Loads that want a sector, all of them certain hits
    function bit only_hits_want(line_t line, int s);
      bit any;
      any = 1'b0;
      foreach (outstanding[d]) begin
        if (outstanding[d].line == line && outstanding[d].sectors[s]) begin
          if (!outstanding[d].expect_hit) return 1'b0;
          any = 1'b1;
        end
      end
      return any;
    endfunction

    // Sectors that loads in flight need on a line
    function bit [3:0] sectors_wanted(line_t line);
      bit [3:0] sectors;
      sectors = '0;
      foreach (outstanding[d]) begin
        if (outstanding[d].line == line) sectors |= outstanding[d].sectors;
      end
      return sectors;
    endfunction

    // Check one response, returning its load or null
    function l1t_request respond(longint cycle, line_data_t data, bit [31:0] mask, bit [159:0] offset,
                                 bit [19:0] dest);
      l1t_request request;
      int latency;
      int unsigned found;
      bit stale;
      responses++;
      last_response_cycle = cycle;
      if (!outstanding.exists(dest)) begin
        if (invalidate_dest.exists(dest)) begin
          fail($sformatf("response at cycle %0d for invalidate dest %05h", cycle, dest));
        end else begin
          fail($sformatf("response at cycle %0d for dest %05h with no load in flight", cycle, dest));
        end
        return null;
      end
      request = outstanding[dest];
      request.response_cycle = cycle;
      outstanding.delete(dest);
      latency = int'(cycle - 1 - request.accept_cycle);
      if (latency > latency_max) latency_max = latency;
      if (latency < 4) begin
        fail($sformatf("cycle %0d %s: answered after %0d cycles, faster than a hit", cycle, request.describe(),
                       latency));
      end
      latency_sum += latency;
      if (request.expect_hit && latency > hit_latency_max) hit_latency_max = latency;
      if (mask != request.mask) begin
        fail($sformatf("cycle %0d %s: rsp_mask %08h", cycle, request.describe(), mask));
      end
      if (offset != request.offset) begin
        fail($sformatf("cycle %0d %s: rsp_offset %040h, offered %040h", cycle, request.describe(), offset,
                       request.offset));
      end
      for (int s = 0; s < SECTORS; s++) begin
        if (request.sectors[s]) begin
          if (!memory.sector_matches(request.line, s, data[256*s +: 256], request.min_version, found, stale)) begin
            if (stale) begin
              fail($sformatf("cycle %0d %s: sector %0d holds version %0d, older than %0d", cycle,
                             request.describe(), s, found, request.min_version));
            end else begin
              fail($sformatf("cycle %0d %s: sector %0d data %064h matches no fill of the line", cycle,
                             request.describe(), s, data[256*s +: 256]));
            end
          end
        end
      end
      return request;
    endfunction
  endclass

endpackage
