// Directed hazard cases

  // Offer hits to resident lines every cycle
  task offer_hits(line_t hot [$], int count_cycles, string label);
    longint stop;
    stop = cycle + count_cycles;
    while (cycle < stop) begin
      while (request_queue.size() < 2) send(pool_load(hot, 4'b1111, label));
      @(negedge pins.clk);
    end
  endtask

  // Queue a request so that it is offered at a given edge
  task send_at(longint edge_number, l1t_request request);
    wait_cycle(edge_number - 1);
    send(request);
  endtask

  function string sectors_log(line_t line);
    string text;
    bit [3:0] log [$];
    text = "";
    if (line_miss_sectors.exists(line)) log = line_miss_sectors[line];
    foreach (log[i]) text = {text, $sformatf(" %04b", log[i])};
    return text;
  endfunction

  // Back-to-back misses to one set choose different ways
  task case_same_set_misses();
    line_t lines [$];
    note("directed: back-to-back misses to one set");
    for (int i = 0; i < 4; i++) lines.push_back(make_line(28'h0010 + i, 40));
    send_load(lines[0], 4'b1111, "same set");
    send_load(lines[1], 4'b1111, "same set");
    wait_quiet(5000, "two misses to one set");
    send_load(lines[2], 4'b1111, "same set");
    send_load(lines[3], 4'b1111, "same set");
    wait_quiet(5000, "four misses to one set");
    foreach (lines[i]) send_load(lines[i], 4'b1111, "same set again");
    wait_quiet(5000, "reload of one set");
    foreach (lines[i]) expect_misses(lines[i], 1, "four lines of one set stay resident");

    // Vary the gap so that the second miss meets the first one's tag write
    for (int gap = 0; gap <= 4; gap++) begin
      lines.delete();
      for (int i = 0; i < 2; i++) lines.push_back(make_line(28'h0018 + i, 112 + gap));
      send_load(lines[0], 4'b1111, "first of a row");
      wait_sent();
      cycles(gap);
      send_load(lines[1], 4'b1111, "second of a row");
      wait_quiet(5000, "two misses to one row");
      foreach (lines[i]) send_load(lines[i], 4'b1111, "row again");
      wait_quiet(5000, "row again");
      foreach (lines[i]) expect_misses(lines[i], 1, $sformatf("two lines of one row, %0d cycles apart", gap));
    end
  endtask

  // A load right behind an invalidate of its line misses and sees new data
  task case_invalidate_then_load(line_t hot [$]);
    line_t line;
    note("directed: load right behind an invalidate");
    line = make_line(28'h0020, 41);
    send_load(line, 4'b1111, "resident");
    wait_quiet(5000, "resident line");
    send_load(line, 4'b1111, "before invalidate");
    send_invalidate(line);
    send_load(line, 4'b1111, "behind invalidate");
    send_load(line, 4'b0100, "behind invalidate");
    wait_quiet(5000, "invalidate then load");
    expect_misses(line, 2, "load behind an invalidate");
    send_load(line, 4'b1111, "after refetch");
    wait_quiet(5000, "after refetch");
    expect_misses(line, 2, "refetched line stays resident");
  endtask

  // A sector miss on a resident line keeps the line in its way
  task case_resident_sector_miss();
    line_t lines [$];
    note("directed: sector miss on a resident line");
    for (int i = 0; i < 4; i++) lines.push_back(make_line(28'h0030 + i, 42));
    send_load(lines[0], 4'b0001, "sector 0");
    wait_quiet(5000, "sector 0");
    send_load(lines[0], 4'b0011, "sectors 0 and 1");
    wait_quiet(5000, "sectors 0 and 1");
    if (sectors_log(lines[0]) != " 0001 0010") begin
      fail($sformatf("resident line %09h missed with sectors%s, expected 0001 then 0010", lines[0],
                     sectors_log(lines[0])));
    end
    for (int i = 1; i < 4; i++) send_load(lines[i], 4'b1111, "same set");
    wait_quiet(5000, "three more lines");
    send_load(lines[0], 4'b0011, "resident again");
    for (int i = 1; i < 4; i++) send_load(lines[i], 4'b1111, "resident again");
    wait_quiet(5000, "reload");
    expect_misses(lines[0], 2, "line with a sector miss is in one way");
    for (int i = 1; i < 4; i++) expect_misses(lines[i], 1, "lines beside it stay resident");
  endtask

  // Two new lines take both ways of a tag row back to back
  task case_tag_row_pairs();
    line_t lines [$];
    line_t fresh [2];
    int pair_first [6] = '{0, 0, 0, 1, 1, 2};
    int pair_second [6] = '{1, 2, 3, 2, 3, 3};
    int set;
    note("directed: tag row written for two ways back to back");
    for (int p = 0; p < 6; p++) begin
      set = 44 + p;
      lines.delete();
      for (int i = 0; i < 4; i++) lines.push_back(make_line(28'h0040 + i, set));
      foreach (lines[i]) send_load(lines[i], 4'b1111, "fill set");
      wait_quiet(5000, "fill a set");

      // Free two ways, then allocate both back to back
      send_invalidate(lines[pair_first[p]]);
      send_invalidate(lines[pair_second[p]]);
      fresh[0] = make_line(28'h0050, set);
      fresh[1] = make_line(28'h0051, set);
      send_load(fresh[0], 4'b1111, "new in freed way");
      send_load(fresh[1], 4'b1111, "new in freed way");
      wait_quiet(5000, "two allocations in one set");

      // Lines that kept their ways still hit, the new ones too
      for (int i = 0; i < 4; i++) begin
        if (i != pair_first[p] && i != pair_second[p]) send_load(lines[i], 4'b1111, "kept way");
      end
      send_load(fresh[0], 4'b1111, "new line again");
      send_load(fresh[1], 4'b1111, "new line again");
      wait_quiet(5000, "kept ways");
      for (int i = 0; i < 4; i++) begin
        if (i != pair_first[p] && i != pair_second[p]) expect_misses(lines[i], 1, "line in a kept way");
      end
      expect_misses(fresh[0], 1, "line in a freed way");
      expect_misses(fresh[1], 1, "line in a freed way");

      // The evicted lines must miss, never hit on a tag written back
      send_load(lines[pair_first[p]], 4'b1111, "evicted line");
      send_load(lines[pair_second[p]], 4'b1111, "evicted line");
      wait_quiet(5000, "evicted lines");
      expect_misses(lines[pair_first[p]], 2, "evicted line");
      expect_misses(lines[pair_second[p]], 2, "evicted line");
    end
  endtask

  // Invalidate near the last of consecutive fills of one entry
  task case_fill_before_invalidate();
    line_t line;
    longint last_fill;
    note("directed: invalidate swept over consecutive fills of one entry");
    set_l2(100, 1);
    for (int d = -6; d <= 4; d++) begin
      line = make_line(28'h0060 + d + 8, 60 + (d + 8) % 4);
      send_load(line, 4'b1111, "filled then invalidated");
      wait_misses(line, 1);
      last_fill = line_last_miss_cycle[line] + 100 + 3;
      send_at(last_fill + d, make_invalidate(line));
      send_load(line, 4'b1111, "behind invalidate");
      wait_quiet(5000, "fill and invalidate");
      send_load(line, 4'b1111, "later");
      wait_quiet(5000, "fill and invalidate");
      expect_misses(line, 2, $sformatf("invalidate %0d cycles from the last fill", d));
    end
    set_l2(100, 4);
  endtask

  // Two entries with merged lists complete in consecutive cycles
  task case_back_to_back_fills();
    line_t first;
    line_t second;
    note("directed: back-to-back completions with merged lists");
    for (int round = 0; round < 3; round++) begin
      set_l2(120, round == 2 ? 4 : 1, 0, round == 1);
      first = make_line(28'h0070 + round, 70);
      second = make_line(28'h0070 + round, 71);
      for (int i = 0; i < 3; i++) send_load(first, 4'b1111, "first list");
      for (int i = 0; i < 3; i++) send_load(second, random_sectors() | 4'b0001, "second list");
      send_load(second, 4'b1111, "second list");
      wait_quiet(5000, "back-to-back completions");
      expect_misses(first, 1, "merged list");
    end
    set_l2(100, 4);
  endtask

  // A merge that adds a sector meets the completing fill
  task case_merge_meets_fill();
    line_t line;
    longint fill_edge;
    note("directed: merge adding a sector swept over the completing fill");
    set_l2(100, 4);
    for (int d = -4; d <= 4; d++) begin
      line = make_line(28'h0080 + d + 4, 72 + (d + 4) % 4);
      send_load(line, 4'b0001, "sector 0 first");
      wait_misses(line, 1);
      fill_edge = line_last_miss_cycle[line] + 100;
      send_at(fill_edge + d, make_load(line, 4'b0011, "adds sector 1"));
      send_load(line, 4'b0010, "sector 1 behind");
      wait_quiet(5000, "merge against fill");
    end
  endtask

  // A request behind an allocation that reuses the entry of its own line
  task case_reused_entry();
    line_t old_line;
    line_t new_line;
    note("directed: request behind an allocation that reuses its line's entry");
    set_l2(60, 4);
    for (int limit = 1; limit <= 2; limit++) begin
      set_mshr_limit(limit);
      for (int variant = 0; variant < 2; variant++) begin
        old_line = make_line(28'h0090 + 2 * variant + 4 * limit, 80);
        new_line = make_line(28'h0091 + 2 * variant + 4 * limit, 81);
        send_load(old_line, 4'b1111, "old line");
        wait_quiet(5000, "old line");
        if (variant == 1) begin
          send_invalidate(old_line);
          wait_quiet(5000, "invalidate old line");
        end
        send_load(new_line, 4'b1111, "reuses the entry");
        send_load(old_line, 4'b1111, "behind the allocation");
        send_load(old_line, 4'b0010, "behind the allocation");
        wait_quiet(5000, "reused entry");
        expect_misses(old_line, variant == 1 ? 2 : 1, "line of the reused entry");
        expect_misses(new_line, 1, "line that reused the entry");
      end
    end
    set_mshr_limit(mshr_entries);
  endtask

  // Back-to-back misses to one line, with a replay stall swept from the edge before the allocation to three
  // edges after it. The misses leave their D slots to the drain, so a list drains in the half of a pending
  // entry, and that entry's fills replay the drained reads while the misses are in C.
  task case_merge_across_replay();
    line_t drained;
    line_t pending_line;
    line_t line;
    longint base;
    longint replays;
    longint replays_after;
    note("directed: back-to-back misses to one line across a replay stall");
    read_counter(EVENT_REPLAY, replays);
    set_l2(20, 1);
    for (int d = -1; d <= 3; d++) begin
      drained = make_line(28'h00A0 + d + 8, 88);
      pending_line = make_line(28'h00A0 + d + 8, 90);
      line = make_line(28'h00B0 + d + 8, 92);
      l2.hold = 1'b1;
      for (int i = 0; i < 20; i++) send_load(drained, 4'b1111, "drains in half 0");
      send_load(pending_line, 4'b1111, "fills in half 0");
      wait_misses(drained, 1);
      wait_misses(pending_line, 1);

      // Complete the list early, so that it drains across the misses. The first miss allocates at base + 2, the
      // first fill of the pending entry waits behind a drained read, and the second makes that read replay at
      // base + 2 + d.
      base = cycle + 20;
      release_sectors(line_last_miss_id[drained], 4'b1111, base - 16, 1);
      release_sectors(line_last_miss_id[pending_line], 4'b0011, base + d - 1, 1);
      send_timed(base, make_load(line, 4'b1111, "first miss"));
      send_timed(base + 1, make_load(line, 4'b1111, "second miss"));
      wait_sent(100);
      cycles(24);
      l2.hold = 1'b0;
      wait_quiet(5000, "misses across a replay");
      expect_misses(line, 1, $sformatf("two misses to one line, stall %0d cycles from the allocation", d));
    end
    read_counter(EVENT_REPLAY, replays_after);
    note($sformatf("directed: %0d replays in the 5 rounds around an allocation", replays_after - replays));
    if (replays_after - replays < 5) fail("misses across a replay: a round had no replay stall");
    set_l2(100, 4);
  endtask

  // Hits every cycle while an entry with many waiters drains, alone or with a second entry completing
  // behind it, with the hit stream started at different phases
  task case_drain_under_hits(line_t hot [$]);
    line_t line;
    line_t other;
    bit [19:0] dests [$];
    l1t_request request;
    note("directed: steady hits while an entry with many waiters drains");
    set_l2(300, 4);
    for (int round = 0; round < 10; round++) begin
      line = make_line(28'h00C0 + round, 94);
      other = make_line(28'h00C0 + round, 95);
      dests.delete();
      for (int i = 0; i < 12; i++) begin
        request = make_load(line, 4'b1111, "waiter");
        dests.push_back(request.dest);
        send(request);
        if (round > 0) send_load(other, 4'b1111, "second entry");
      end
      wait_sent();
      track_drain(dests);
      cycles(round);
      offer_hits(hot, 700, "hit during drain");
      wait_quiet(5000, "drain under hits");
      if (drain_active) fail("not every tracked waiter was answered");
      drain_active = 1'b0;
    end
    note($sformatf("directed: largest gap between drained responses %0d", drain_gap_max));
  endtask

  // Invalidate a pending line, load it again, then hits
  task case_dropped_entry_then_hits(line_t hot [$]);
    line_t line;
    note("directed: hits behind a load that waits for a dropped entry");
    set_l2(400, 4);
    line = make_line(28'h00D0, 96);
    send_load(line, 4'b1111, "pending");
    wait_misses(line, 1);
    send_invalidate(line);
    send_load(line, 4'b1111, "behind dropped entry");
    offer_hits(hot, 700, "hit behind retry");
    wait_quiet(5000, "dropped entry");
    expect_misses(line, 2, "load behind a dropped entry");
    set_l2(100, 4);
  endtask

  // Consecutive fills into the half that hits read
  task case_fill_burst_under_hits(line_t hot [$]);
    line_t line;
    line_t half_hot [$];
    note("directed: fill bursts under hits to the same half");
    foreach (hot[i]) if (hot[i][0] == 1'b0) half_hot.push_back(hot[i]);
    for (int round = 0; round < 2; round++) begin
      set_l2(150, round == 0 ? 1 : 4);
      for (int i = 0; i < 4; i++) send_load(make_line(28'h00E0 + 4 * round + i, 98 + 2 * i), 4'b1111, "burst");
      wait_sent();
      offer_hits(half_hot, 260, "hit under fills");
      wait_quiet(5000, "fill burst");
    end
    set_l2(100, 4);
  endtask

  // Merges write waiters while another entry drains
  task case_waiter_macro_sharing();
    line_t draining;
    line_t merging;
    note("directed: waiter writes while another entry drains");
    set_l2(150, 4);
    for (int round = 0; round < 3; round++) begin
      draining = make_line(28'h00F0 + round, 106);
      merging = make_line(28'h00F0 + round, 107);
      for (int i = 0; i < 10; i++) send_load(draining, 4'b1111, "drains");
      wait_misses(draining, 1);
      wait_cycle(line_last_miss_cycle[draining] + 150 + 12 - 6 + 3 * round);
      for (int i = 0; i < 16; i++) send_load(merging, 4'b1111, "merges");
      wait_quiet(5000, "waiter sharing");
      expect_misses(merging, 1, "merged list");
    end
  endtask

  // Invalidate all, then every hot line misses again
  task case_invalidate_all(line_t hot [$]);
    note("directed: invalidate all");
    send_invalidate_all();
    foreach (hot[i]) send_load(hot[i], 4'b1111, "after invalidate all");
    wait_quiet(10000, "invalidate all");
    foreach (hot[i]) expect_misses(hot[i], 2, "line after invalidate all");
  endtask

  // Lines that lack two sectors, in every way of every set, must miss on those sectors
  task case_missing_sectors_everywhere();
    line_t lines [$];
    bit [3:0] missing;
    set_l2(20, 1);
    for (int pass = 0; pass < 2; pass++) begin
      missing = 4'b0101 << pass;
      note($sformatf("directed: every way of every set without sectors %04b", missing));
      send_invalidate_all();
      lines.delete();
      for (int i = 0; i < 4 * SETS; i++) lines.push_back(make_line(28'h0400 + 4 * pass + i / SETS, i % SETS));
      foreach (lines[i]) send_load(lines[i], ~missing, "without two sectors");
      wait_quiet(20000, "lines without two sectors");
      foreach (lines[i]) send_load(lines[i], missing, "missing sectors");
      wait_quiet(20000, "missing sectors");
      foreach (lines[i]) begin
        expect_misses(lines[i], 2, "line loaded for its missing sectors");
        if (misses_of(lines[i]) == 2 && line_miss_sectors[lines[i]][1] != missing) begin
          fail($sformatf("line %09h asked for sectors %04b, expected %04b", lines[i], line_miss_sectors[lines[i]][1],
                         missing));
        end
      end
    end
    set_l2(100, 4);
  endtask

  // A merge adds its own sectors to the entry, and later loads of them merge without a new miss
  task merges_adding_each_sector(int base_tag, int held, string label);
    line_t line;
    for (int added = 0; added < SECTORS; added++) begin
      line = make_line(base_tag + added, 32 + (base_tag + added) % 96);
      send_load(line, 4'b0001 << ((added + 1) % SECTORS), "allocating load");
      send_load(line, 4'b0001 << added, "merge with a new sector");
      send_load(line, 4'b0001 << added, "merge with a requested sector");
      wait_answered(held, label);
      expect_misses(line, 2, "entry extended by a merge");
    end
  endtask

  // Wait until only the held loads are left
  task wait_answered(int held, string label);
    longint start;
    start = cycle;
    while (request_queue.size() > 0 || current_request != null || board.pending_loads() > held) begin
      @(negedge pins.clk);
      if (cycle - start > 3000) begin
        fail($sformatf("%s: %0d loads still in flight beside %0d held ones", label, board.pending_loads() - held, held));
        return;
      end
    end
  endtask

  // Two victim misses leave two tag writes pending while hits keep the tag macros busy. The younger, one-sector
  // entry completes first, and after its tag write the older one's, so it frees late. Its line is loaded
  // at every edge meanwhile, and each load must find the entry or the written tag rather than miss again.
  task late_free_behind_older(int step, line_t hot [$]);
    line_t older;
    line_t younger;
    longint base;
    set_l2(20, 1);
    l2.hold = 1'b1;
    older = make_line(28'h0B00 + step, 32 + (step + 40) % 96);
    younger = make_line(28'h0B80 + step, 32 + (step + 41) % 96);
    base = cycle + 4;
    send_timed(base, make_load(older, 4'b1111, "older victim"));
    send_timed(base + 1, make_load(younger, 4'b0001, "younger victim"));
    for (int i = 2; i <= 14; i++) send_timed(base + i, pool_load(hot, 4'b1111, "hit over pending tag writes"));
    for (int i = 15; i <= 40; i++) send_timed(base + i, make_load(younger, 4'b0001, "load around a late free"));
    wait_misses(younger, 1, 100);
    if (!l2.release_fill(line_last_miss_id[younger], 0, base + 14)) fail("no fill of the younger victim is queued");
    wait_sent(200);
    l2.hold = 1'b0;
    wait_answered(step, "late free behind an older tag write");
    expect_misses(younger, 1, "line loaded around its late free");
    expect_misses(older, 1, "older victim");
  endtask

  // Hold the lowest entries with slow fills, one more at each step, so that merges and fast fills reach
  // every entry in turn
  task case_entry_sweep(line_t hot [$]);
    line_t held_line;
    l1t_request recent [$];
    l1t_request request;
    longint deadline;
    int steps;
    int index;
    steps = mshr_entries - 2;
    note($sformatf("directed: merges and fast fills on entries 0 to %0d", steps + 1));
    deadline = cycle + 230 * steps + 500;
    index = 0;
    for (int step = 0; step < steps; step++) begin
      set_l2(6, 1);
      merges_adding_each_sector(28'h0600 + 4 * step, step, "merge sweep");

      // Complete entries under hits before their tags are written
      set_l2(0, 1);
      recent.delete();
      for (int i = 0; i < 3; i++) begin
        request = make_load(make_line(28'h0800 + index / 96, 32 + index % 96), 4'b0001 << (index % 4), "sweep fast fill");
        recent.push_back(request);
        send(request);
        index++;
      end
      for (int i = 0; i < 16; i++) begin
        while (request_queue.size() >= 2) @(negedge pins.clk);
        if (i % 2 == 0) send(make_load(recent[(i / 2) % 3].line, recent[(i / 2) % 3].sectors, "sweep reload"));
        else send(pool_load(hot, 4'b1111, "sweep hit"));
      end
      wait_answered(step, "fast fill sweep");
      late_free_behind_older(step, hot);

      // Take one more entry until the deadline
      set_l2(int'(deadline - cycle), 1);
      held_line = make_line(28'h0A00 + step, 32 + step % 96);
      send_load(held_line, 4'b0001, "held entry");
      wait_misses(held_line, 1, 200);
    end
    if (cycle > deadline) fail($sformatf("entry sweep overran its slow fills by %0d cycles", cycle - deadline));
    wait_quiet(20000, "entry sweep");
    check_entries_free("entry sweep");
    set_l2(100, 4);
  endtask

  // Fast fills under a hit every cycle complete entries before their tags are written, and a one-sector
  // entry can finish while an older whole-line entry still holds the first pending tag write. Loads of the
  // new lines follow at once and must hit once the line's response has gone.
  task case_fast_fills_under_hits(line_t hot [$]);
    l1t_request recent [$];
    l1t_request request;
    int burst;
    int index;
    bit [3:0] lead;
    note("directed: fills a few cycles after the miss, under hits");
    index = 0;
    for (int round = 0; round < 6; round++) begin
      // Fill in miss order first, then shuffled behind a whole-line entry
      lead = (round < 3) ? 4'b0001 : 4'b1111;
      set_l2(0, 1, 0, round >= 3);
      burst = 2 + round % 3 * 2;
      for (int group = 0; group < 6; group++) begin
        recent.delete();
        for (int i = 0; i < burst; i++) begin
          while (request_queue.size() >= 2) @(negedge pins.clk);
          request = make_load(make_line(28'h0160 + index / 96, 32 + index % 96),
                              (i == 0) ? lead << (index % 4) : 4'b0001 << (index % 4), "fast fill");
          recent.push_back(request);
          send(request);
          index++;
        end
        for (int i = 0; i < 40; i++) begin
          while (request_queue.size() >= 2) @(negedge pins.clk);
          if (i % 2 == 0) begin
            request = recent[(i / 2) % burst];
            send(make_load(request.line, request.sectors, "reload of a fast fill"));
          end else begin
            send(pool_load(hot, 4'b1111, "hit among fast fills"));
          end
        end
      end
      wait_quiet(10000, "fast fills");
      check_entries_free($sformatf("fast fills in bursts of %0d", burst));
    end
    set_l2(100, 4);
  endtask

  // Invalidate every line that a set has held, so that its ways fill from way 0 again
  task empty_set(int set);
    line_t known [$];
    if (cache.set_lines.exists(set)) known = cache.set_lines[set];
    foreach (known[i]) send_invalidate(known[i]);
    wait_quiet(2000, "empty a set");
  endtask

  // A victim allocation in way 1 meets the tag write of the line that took way 0 from the same line
  task case_tag_write_beside_victim();
    line_t resident;
    line_t emptied;
    line_t newcomer;
    line_t others [2];
    longint base;
    int evictions;
    note("directed: tag write of a victim beside a second victim in the same row");
    set_l2(20, 1);
    evictions = 0;
    for (int round = 0; round < 8; round++) begin
      empty_set(120 + round % 4);
      resident = make_line(28'h6000 + round, 120 + round % 4);
      emptied = make_line(28'h6010 + round, 120 + round % 4);
      others[0] = make_line(28'h6020 + round, 120 + round % 4);
      others[1] = make_line(28'h6030 + round, 120 + round % 4);
      newcomer = make_line(28'h6040 + round, 120 + round % 4);

      // Ways 0 to 3 in order, then touch ways 1 to 3 so that way 0 is the oldest
      send_load(resident, 4'b0011, "resident in way 0");
      send_load(emptied, 4'b0001, "way 1");
      send_load(others[0], 4'b1111, "way 2");
      send_load(others[1], 4'b1111, "way 3");
      wait_quiet(2000, "four ways");
      send_load(emptied, 4'b0001, "touch way 1");
      send_load(others[0], 4'b1111, "touch way 2");
      send_load(others[1], 4'b1111, "touch way 3");
      wait_quiet(2000, "touch");
      l2.hold = 1'b1;

      // The newcomer evicts way 0, way 1 loses its sectors, and the evicted line takes way 1
      base = cycle + 6;
      send_timed(base, make_load(newcomer, 4'b0010, "evicts way 0"));
      send_timed(base + 1, make_invalidate(emptied));
      send_timed(base + 2, make_load(resident, 4'b0011, "takes way 1"));
      l2.plan_fill(0, 1, base + 3 + round / 2);
      wait_sent(100);
      cycles(12);
      if (misses_of(resident) == 2) evictions++;
      l2.hold = 1'b0;
      wait_quiet(3000, "tag write beside a victim");

      // Each line answers with its own data and stays in its way
      send_load(resident, 4'b0011, "evicted line again");
      send_load(newcomer, 4'b0010, "newcomer again");
      wait_quiet(2000, "both lines again");
      expect_misses(newcomer, 1, "line that took way 0");
    end
    note($sformatf("directed: the newcomer evicted way 0 in %0d of 8 rounds", evictions));
    set_l2(100, 4);
  endtask

  // A load that allocates on its resident way takes a free entry whose line field still names the next load's line
  task case_stale_line_field();
    line_t first;
    line_t second;
    l1t_request request;
    longint base;
    note("directed: allocation on a resident way into an entry that last held the next load's line");
    set_l2(20, 4);
    for (int round = 0; round < 6; round++) begin
      empty_set(124 + round % 2);
      first = make_line(28'h6100 + round, 124 + round % 2);
      second = make_line(28'h6110 + round, 124 + round % 2);

      // Entry 0 serves the first line, then the second, so it is free and names the second
      send_load(first, 4'b0001, "sector 0 of the first line");
      wait_quiet(2000, "first line");
      send_load(second, 4'b0001, "sector 0 of the second line");
      wait_quiet(2000, "second line");

      base = cycle + 6;
      send_timed(base, make_load(first, 4'b0011, "allocates on its way"));
      request = make_load(second, 4'b0001, "hit behind the allocation");
      request.latency_bound = 7;
      send_timed(base + 1 + round / 2, request);
      wait_quiet(2000, "stale line field");
      expect_misses(second, 1, "line of the stale field");
    end
    set_l2(100, 4);
  endtask

  // A fill arrives during a replay stall while a load of the filled line waits in C
  task case_fill_during_replay();
    line_t emptied;
    line_t allocated;
    line_t resident;
    longint base;
    note("directed: fill during a replay stall with a load of its line in C");
    for (int round = 0; round < 12; round++) begin
      set_l2(20, 1);
      empty_set(126 + round % 2);
      emptied = make_line(28'h6200 + round, 126 + round % 2);
      resident = make_line(28'h6210 + round, 126 + round % 2);
      allocated = make_line(28'h6220 + round, 126 + round % 2);
      send_load(emptied, 4'b0001, "way 0");
      send_load(resident, 4'b0001, "way 1");
      wait_quiet(2000, "two ways");
      send_invalidate(emptied);
      wait_quiet(2000, "way 0 emptied");

      // Entries 0 and 1, with fills at every edge into the half that the hit reads
      l2.hold = 1'b1;
      base = cycle + 6;
      send_timed(base, make_load(allocated, 4'b0011, "allocates way 0"));
      send_timed(base + 2, make_load(resident, 4'b0011, "misses sector 1 of way 1"));
      send_timed(base + 4, make_load(resident, 4'b0001, "late hit"));
      send_timed(base + 5 + round % 4, make_load(resident, 4'b0011, "in C during the stall"));
      l2.plan_fill(0, 1, base + 4);
      l2.plan_fill(0, 0, base + 5);
      l2.plan_fill(1, 1, base + 6 + round / 4);
      wait_sent(100);
      cycles(12);
      l2.hold = 1'b0;
      wait_quiet(3000, "fill during a replay");
      expect_misses(resident, 2, "resident line with one missing sector");
      if (line_last_miss_id[allocated] != 0 || line_last_miss_id[resident] != 1) begin
        fail($sformatf("entries %0d and %0d were allocated with every entry free, expected 0 and 1",
                       line_last_miss_id[allocated], line_last_miss_id[resident]));
      end
    end
    set_l2(100, 4);
  endtask

  // The completing fill meets a full fill buffer under hits to the same half, so the read replays just
  // before the first waiter's slot
  task case_completing_fill_replay();
    line_t emptied;
    line_t allocated;
    line_t resident;
    l1t_request request;
    l1t_request hits [$];
    longint base;
    int earlier_fill_max;
    int hit_max;
    note("directed: completing fill meets a full fill buffer under hits");
    earlier_fill_max = fill_latency_max;
    fill_latency_max = 0;
    hit_max = 0;
    set_l2(20, 4);
    for (int round = 0; round < 4; round++) begin
      empty_set(118 + round % 2);
      emptied = make_line(28'h6300 + round, 118 + round % 2);
      resident = make_line(28'h6310 + round, 118 + round % 2);
      allocated = make_line(28'h6320 + round, 118 + round % 2);
      send_load(emptied, 4'b0001, "way 0");
      send_load(resident, 4'b1111, "way 1");
      wait_quiet(2000, "two ways");
      send_invalidate(emptied);
      wait_quiet(2000, "way 0 emptied");

      l2.hold = 1'b1;
      base = cycle + 6;
      send_timed(base, make_load(allocated, 4'b0011, "allocates way 0"));
      hits.delete();
      for (int i = 3; i < 40; i++) begin
        request = make_load(resident, 4'b1111, "hit in the same half");
        request.latency_bound = 7;
        hits.push_back(request);
        send_timed(base + i, request);
      end
      l2.plan_fill(0, 1, base + 4);
      l2.plan_fill(0, 0, base + 8 + round);
      wait_sent(100);
      l2.hold = 1'b0;
      wait_quiet(3000, "completing fill replay");
      foreach (hits[i]) begin
        if (hits[i].response_cycle - 1 - hits[i].accept_cycle > hit_max) begin
          hit_max = int'(hits[i].response_cycle - 1 - hits[i].accept_cycle);
        end
      end
    end
    note($sformatf("directed: completing fill replay, first waiter at most %0d cycles after its fill, hits at most %0d",
                   fill_latency_max, hit_max));
    if (earlier_fill_max > fill_latency_max) fill_latency_max = earlier_fill_max;
    set_l2(100, 4);
  endtask

  // Two waiter lists take the waiter slots in turn. One drains, merges into a third entry take the slots
  // that it freed, and then the other drains, so every response must still carry its own payload.
  task case_interleaved_waiter_lists();
    line_t lists [2];
    line_t third;
    int ids [2];
    int first;
    int pick;
    longint start;
    note("directed: interleaved waiter lists, with freed slots taken again before the other list drains");
    set_l2(20, 4);
    l2.hold = 1'b1;
    for (int round = 0; round < 4; round++) begin
      lists[0] = make_line(28'h6400 + round, 100 + 2 * round);
      lists[1] = make_line(28'h6410 + round, 101 + 2 * round);
      third = make_line(28'h6420 + round, 110 + round);
      for (int i = 0; i < 120; i++) begin
        pick = (round < 2) ? i % 2 : $urandom_range(1);
        send_load(lists[pick], 4'b1111, "interleaved waiter");
      end
      wait_sent(1000);
      wait_misses(lists[0], 1);
      wait_misses(lists[1], 1);
      ids[0] = line_last_miss_id[lists[0]];
      ids[1] = line_last_miss_id[lists[1]];

      // Drain one list, refill its slots, then drain the other
      first = round % 2;
      release_sectors(ids[first], 4'b1111, cycle + 4, 4);
      start = cycle;
      while (board.pending_for_line(lists[first]) > 0 && cycle - start < 2000) @(negedge pins.clk);
      for (int i = 0; i < 60; i++) send_load(third, 4'b0001, "takes a freed slot");
      wait_sent(1000);
      wait_misses(third, 1);
      release_sectors(ids[1 - first], 4'b1111, cycle + 4, 4);
      start = cycle;
      while (board.pending_for_line(lists[1 - first]) > 0 && cycle - start < 2000) @(negedge pins.clk);
      release_sectors(line_last_miss_id[third], 4'b0001, cycle + 4, 4);
      wait_quiet(3000, "interleaved waiter lists");
    end
    l2.hold = 1'b0;
    set_l2(100, 4);
  endtask

  // A list of 250 waiters drains under a hit every cycle while loads merge into a second entry. The store
  // has free slots outside the drain's bank for the first 5 merges only, and the rest take freed slots of
  // that bank. Fewer than 256 loads wait, so no merge may retry or hold req_ready low.
  task case_merges_in_drained_bank(line_t hot [$]);
    line_t drained;
    line_t merged;
    bit [19:0] dests [$];
    l1t_request request;
    l1t_request merges [$];
    longint retries;
    longint retries_after;
    longint start;
    int offered;
    int waited;
    int waited_max;
    int waiting_max;
    note("directed: merges into the waiter bank that a long list drains from");
    set_l2(20, 4);
    warm_lines(hot, "resident for hits");
    read_counter(EVENT_RETRY, retries);
    l2.hold = 1'b1;
    drained = make_line(28'h6500, 64);
    merged = make_line(28'h6500, 65);

    // Queue 250 waiters on one entry, then one on a second entry
    for (int i = 0; i < 250; i++) begin
      request = make_load(drained, 4'b1111, "waiter of a long list");
      dests.push_back(request.dest);
      send(request);
    end
    send_load(merged, 4'b1111, "allocates the merged entry");
    wait_sent(1000);
    wait_misses(drained, 1);
    wait_misses(merged, 1);

    // Complete the long list and keep a hit in every cycle until 40 waiters are answered
    release_sectors(line_last_miss_id[drained], 4'b1111, cycle + 6, 4);
    track_drain(dests);
    start = cycle;
    while (board.pending_for_line(drained) > 210) begin
      while (request_queue.size() < 2) send(pool_load(hot, 4'b1111, "hit during a long drain"));
      @(negedge pins.clk);
      if (cycle - start > 2000) begin
        fail($sformatf("long list: %0d of 250 waiters answered in %0d cycles", 250 - board.pending_for_line(drained),
                       cycle - start));
        break;
      end
    end

    // Merge every third cycle with hits between, and note the edge at which each merge is first offered
    waiting_max = 0;
    offered = 0;
    start = cycle;
    while (offered < 60 || request_queue.size() > 0 || current_request != null) begin
      if (offered < 60 && request_queue.size() == 0) begin
        if (offered % 3 == 2) begin
          request = make_load(merged, random_sectors(), "merge beside the drain");
          merges.push_back(request);
          send(request);
        end else begin
          send(pool_load(hot, 4'b1111, "hit between merges"));
        end
        offered++;
      end
      @(negedge pins.clk);
      if (current_request != null && current_request.line == merged && current_request.offer_cycle < 0) begin
        current_request.offer_cycle = cycle + 1;
      end
      if (board.pending_loads() > waiting_max) waiting_max = board.pending_loads();
      if (cycle - start > 1000) begin
        fail($sformatf("merges beside the drain: %0d of 60 requests offered in %0d cycles", offered, cycle - start));
        break;
      end
    end

    // A merge may lose at most the one edge that the block withholds for the starved drained response
    waited_max = 0;
    foreach (merges[i]) begin
      waited = int'(merges[i].accept_cycle - merges[i].offer_cycle);
      if (waited > waited_max) waited_max = waited;
      if (waited > 1) fail($sformatf("%s waited %0d edges with req_ready low", merges[i].describe(), waited));
    end
    note($sformatf("directed: 20 merges with at most %0d loads waiting, each offered for at most %0d extra edges",
                   waiting_max, waited_max));

    // Let the merged entry complete and both lists drain
    cycles(8);
    release_sectors(line_last_miss_id[merged], 4'b1111, cycle + 4, 4);
    l2.hold = 1'b0;
    wait_quiet(5000, "merges beside a long drain");
    if (drain_active) fail("not every waiter of the long list was answered");
    drain_active = 1'b0;
    expect_misses(drained, 1, "line of the long list");
    expect_misses(merged, 1, "line of the merged entry");
    read_counter(EVENT_RETRY, retries_after);
    if (retries_after != retries) begin
      fail($sformatf("merges beside a long drain: %0d retries with at most %0d loads waiting",
                     retries_after - retries, waiting_max));
    end
    set_l2(100, 4);
  endtask

  // A list of 64 waiters in waiter bank 0 drains back to back. A second entry with one waiter, in bank 1,
  // completes in the middle of it while merges into a third entry reach C at every edge. At the edge at
  // which that first waiter goes, C must still keep its write out of bank 0, where the walk reads next, so
  // the walk loses only the edge that the first waiter takes.
  task case_first_waiter_beside_walk();
    line_t walked;
    line_t single;
    line_t merged;
    l1t_request walk_loads [$];
    l1t_request first;
    l1t_request request;
    longint complete;
    longint gap;
    int after;
    note("directed: first waiter served in the middle of a walk, with merges at every edge");
    set_l2(20, 4);
    for (int round = 0; round < 3; round++) begin
      walked = make_line(28'h6600 + round, 66);
      single = make_line(28'h6610 + round, 67);
      merged = make_line(28'h6620 + round, 68);
      walk_loads.delete();
      l2.hold = 1'b1;

      // Take slots 0 to 63 for the walk, 64 for the single waiter and 65 for the merged entry
      for (int i = 0; i < 64; i++) begin
        request = make_load(walked, 4'b1111, "waiter of the walk");
        walk_loads.push_back(request);
        send(request);
      end
      first = make_load(single, 4'b0001, "only waiter");
      send(first);
      send_load(merged, 4'b0001, "allocates the merged entry");
      wait_sent(1000);
      wait_misses(walked, 1);
      wait_misses(single, 1);
      wait_misses(merged, 1);

      // Complete the walk's entry, then the single waiter's about 20 waiters into the walk
      complete = cycle + 4;
      release_sectors(line_last_miss_id[walked], 4'b1111, complete, 1);
      release_sectors(line_last_miss_id[single], 4'b0001, complete + 24 + round, 1);
      for (int i = 0; i < 24; i++) send_timed(complete + 10 + i, make_load(merged, 4'b0001, "merge beside the walk"));
      wait_sent(1000);
      cycles(80);

      // Let the merged entry complete
      release_sectors(line_last_miss_id[merged], 4'b0001, cycle + 4, 1);
      l2.hold = 1'b0;
      wait_quiet(3000, "first waiter beside a walk");

      // Check that the single waiter answers between two walk responses and the walk goes on at every edge
      after = -1;
      foreach (walk_loads[i]) begin
        if (after < 0 && walk_loads[i].response_cycle > first.response_cycle) after = i;
      end
      if (after <= 0) begin
        fail($sformatf("round %0d: the single waiter answered at %0d, outside the walk", round, first.response_cycle));
        continue;
      end
      gap = walk_loads[after].response_cycle - walk_loads[after - 1].response_cycle;
      if (gap != 2) begin
        fail($sformatf("round %0d: walk responses %0d cycles apart around the first waiter, expected 2", round, gap));
      end
      for (int i = after + 1; i < walk_loads.size(); i++) begin
        gap = walk_loads[i].response_cycle - walk_loads[i - 1].response_cycle;
        if (gap != 1) begin
          fail($sformatf("round %0d: walk response %0d came %0d cycles after the one before", round, i, gap));
        end
      end
      note($sformatf("directed: round %0d, first waiter between walk responses %0d and %0d", round, after - 1, after));
    end
    set_l2(100, 4);
  endtask

  task run_directed();
    line_t hot [$];
    timed_bounds = 1'b1;
    set_l2(64, 1);
    make_hot_lines(hot, 32, 28'h0D00);
    warm_lines(hot);
    set_l2(100, 4);

    case_same_set_misses();
    case_invalidate_then_load(hot);
    case_resident_sector_miss();
    case_tag_row_pairs();
    case_fill_before_invalidate();
    case_back_to_back_fills();
    case_merge_meets_fill();
    case_reused_entry();
    case_merge_across_replay();
    case_drain_under_hits(hot);
    case_dropped_entry_then_hits(hot);
    case_fill_burst_under_hits(hot);
    case_waiter_macro_sharing();
    case_tag_write_queue();
    case_fill_before_miss();
    case_duplicate_fill_beside_hits();
    case_replay_beside_merges();
    case_tag_write_beside_victim();
    case_stale_line_field();
    case_fill_during_replay();
    case_completing_fill_replay();
    case_interleaved_waiter_lists();
    case_merges_in_drained_bank(hot);
    case_first_waiter_beside_walk();
    case_fast_fills_under_hits(hot);
    case_entry_sweep(hot);
    case_invalidate_all(hot);
    case_missing_sectors_everywhere();
    check_counters("directed");
  endtask
