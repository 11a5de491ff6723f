// Stall cases

  // The case must really have stalled loads
  task expect_retried(longint earlier, string what);
    longint after;
    read_counter(EVENT_RETRY, after);
    if (after <= earlier) fail($sformatf("%s: no load entered the retry queue", what));
    else note($sformatf("stalls: %0d retries in %s", after - earlier, what));
  endtask

  // New full lines among hits at a lowered MSHR limit and a 512-cycle L2
  task stall_mshr_limit_48(line_t hot [$]);
    int stream_index;
    longint retries;
    note("stalls: MSHR limit 48 with a 512-cycle L2");
    read_counter(EVENT_RETRY, retries);
    set_mshr_limit(48);
    set_l2(512, 4);
    hit_latency_max = 0;
    stream_index = 0;
    offer_stream(hot, 2500, 4, 4'b1111, stream_index, 32, 96, 28'h3000, "limit 48");
    wait_quiet(20000, "MSHR limit 48");
    expect_retried(retries, "MSHR limit 48");
    $display("FIGURE limit48_hit_latency_max %0d", hit_latency_max);
    set_mshr_limit(mshr_entries);
  endtask

  // Random loads with only one or two entries
  task stall_tiny_limits(line_t hot [$]);
    line_t pool [$];
    make_pool(pool, 32, 16, 3, 28'h3400);
    for (int limit = 1; limit <= 2; limit++) begin
      note($sformatf("stalls: MSHR limit %0d", limit));
      set_mshr_limit(limit);
      set_l2(30, 4, 20, 1'b1);
      for (int i = 0; i < 120; i++) begin
        if (i % 3 == 0) send(pool_load(hot, random_sectors(), "hit at small limit"));
        else send(pool_load(pool, random_sectors(), "small limit"));
      end
      wait_quiet(20000, "small MSHR limit");
    end
    set_mshr_limit(mshr_entries);
  endtask

  // More waiting loads than the waiter store holds
  task stall_waiter_store(line_t hot [$]);
    line_t lines [$];
    longint retries;
    note("stalls: full waiter store");
    read_counter(EVENT_RETRY, retries);
    for (int i = 0; i < 8; i++) lines.push_back(make_line(28'h3800, 64 + i));
    set_l2(1200, 4);
    for (int i = 0; i < 320; i++) begin
      if (i % 16 == 15) send(pool_load(hot, 4'b1111, "hit among waiters"));
      else send(pool_load(lines, random_sectors(), "waiter"));
    end
    wait_quiet(30000, "full waiter store");
    expect_retried(retries, "full waiter store");
    foreach (lines[i]) begin
      if (misses_of(lines[i]) > 4) fail($sformatf("line %09h took %0d misses for one entry", lines[i],
                                                  misses_of(lines[i])));
    end
  endtask

  // Long stretches of miss_ready low
  task stall_miss_backpressure(line_t hot [$]);
    line_t pool [$];
    longint stop;
    longint retries;
    note("stalls: miss backpressure");
    read_counter(EVENT_RETRY, retries);
    make_pool(pool, 80, 24, 2, 28'h3C00);
    set_l2(40, 4, 30, 1'b1);
    miss_stall_every = 700;
    miss_stall_cycles = 500;
    stop = cycle + 3000;
    while (cycle < stop) begin
      while (request_queue.size() < 2) begin
        if ($urandom_range(2) == 0) send(pool_load(pool, random_sectors(), "backpressure"));
        else send(pool_load(hot, random_sectors(), "hit under backpressure"));
      end
      @(negedge pins.clk);
    end
    miss_stall_every = 0;
    miss_stall_cycles = 0;
    wait_quiet(20000, "miss backpressure");
    expect_retried(retries, "miss backpressure");
  endtask

  // Five misses to one set of four ways
  task stall_locked_set();
    line_t lines [$];
    longint retries;
    note("stalls: five misses to one set");
    read_counter(EVENT_RETRY, retries);
    set_l2(300, 4);
    for (int round = 0; round < 3; round++) begin
      lines.delete();
      for (int i = 0; i < 5 + round; i++) lines.push_back(make_line(28'h4000 + 16 * round + i, 110 + round));
      foreach (lines[i]) send_load(lines[i], round == 2 ? random_sectors() : 4'b1111, "locked set");
      foreach (lines[i]) send_load(lines[i], 4'b0001, "locked set again");
      wait_quiet(20000, "locked set");
    end
    expect_retried(retries, "locked sets");
  endtask

  // Eight misses fill the miss queue and four more loads retry, while hits go on
  task stall_full_miss_queue(line_t hot [$]);
    longint start;
    note("stalls: full miss queue with miss_ready low");
    set_l2(40, 4);
    miss_ready_percent = 0;
    for (int i = 0; i < 12; i++) send_load(make_line(28'h4400 + i, 40 + i), 4'b0001 << (i % 4), "queued miss");
    wait_sent(2000);
    for (int i = 0; i < 24; i++) send(pool_load(hot, 4'b1111, "hit behind a full miss queue"));
    start = cycle;
    while (request_queue.size() > 0 || current_request != null || board.pending_loads() > 12) begin
      @(negedge pins.clk);
      if (cycle - start > 600) begin
        fail($sformatf("hits stopped with miss_ready low and only %0d retried loads: %0d queued, %0d in flight",
                       12 - 8, request_queue.size(), board.pending_loads()));
        break;
      end
    end
    miss_ready_percent = 100;
    wait_quiet(20000, "full miss queue");
  endtask

  // Under a hit every cycle, each drained response costs one withheld cycle, and the first waiter one more.
  // The entry's line sits in the other half from the hits, so no fill replays a read.
  task stall_drain_withheld(line_t hot [$]);
    line_t half_hot [$];
    line_t line;
    longint offered;
    longint accepted;
    int withheld;
    note("stalls: withheld cycles of a drain under hits");
    foreach (hot[i]) if (hot[i][0] == 1'b0) half_hot.push_back(hot[i]);
    set_l2(200, 4);
    for (int round = 0; round < 2; round++) begin
      line = make_line(28'h4600 + round, 41 + 2 * round);
      for (int i = 0; i < 12; i++) send_load(line, 4'b1111, "drained waiter");
      wait_sent(200);
      cycles(20);
      offered = offered_cycles;
      accepted = accepted_requests;
      offer_hits(half_hot, 400, "hit beside a drain");
      withheld = int'((offered_cycles - offered) - (accepted_requests - accepted));
      wait_quiet(5000, "drain under hits");
      note($sformatf("stalls: %0d cycles withheld while 12 waiters drained under hits", withheld));
      if (withheld > 12) fail($sformatf("%0d cycles withheld for a drain of 12 waiters, at most 12 may be", withheld));
    end
    set_l2(100, 4);
  endtask

  // Two one-sector victim misses at consecutive edges leave two tag writes pending under a hit every cycle.
  // Their fills come up to three cycles apart, in either order, and an invalidate of another line passes
  // C near the second completion, so both first waiters can be served without a stall. Each entry must free
  // once its fill and its load are done, while the hits go on, and a later load of another sector of either
  // line must send its miss rather than wait for the hits to stop.
  task stall_free_under_hits(line_t hot [$]);
    line_t lines [2];
    bit [31:0] status;
    bit hits_done;
    longint base;
    longint later;
    int round;
    string where;
    note("stalls: entries completed under hits before their tags are written");
    set_l2(20, 1);
    round = 0;
    for (int order = 0; order < 2; order++) begin
      for (int gap = 1; gap <= 3; gap++) begin
        for (int offset = -3; offset <= 5; offset++) begin
          for (int i = 0; i < 2; i++) lines[i] = make_line(28'h4A00 + round / 32, 32 + 2 * (round % 32) + i);
          round++;
          where = $sformatf("fills %0d cycles apart in order %0d, invalidate at %0d", gap, order, offset);
          l2.hold = 1'b1;
          hits_done = 1'b0;
          base = cycle + 12;
          send_timed(base, make_load(lines[0], 4'b0001, "victim under hits"));
          send_timed(base + 1, make_load(lines[1], 4'b0001, "victim under hits"));
          send_timed(base + 18 + offset, make_invalidate(make_line(28'h4AFF, 127)));
          fork
            while (!hits_done) begin
              while (request_queue.size() < 2) send(pool_load(hot, 4'b1111, "hit beside victim misses"));
              @(negedge pins.clk);
            end
            begin
              wait_misses(lines[0], 1, 100);
              wait_misses(lines[1], 1, 100);
              release_sectors(line_last_miss_id[lines[order]], 4'b0001, base + 14, 1);
              release_sectors(line_last_miss_id[lines[1 - order]], 4'b0001, base + 14 + gap, 1);

              // Read the count well after both responses
              wait_cycle(base + 60);
              reg_read(REG_STATUS, status);
              if (status[15:8] != 8'd0) begin
                fail($sformatf("%s: MSHR_IN_USE reads %0d under hits after every fill and response", where,
                               status[15:8]));
              end

              // Load the other sectors and keep the hits going
              later = cycle + 2;
              send_timed(later, make_load(lines[0], 4'b0010, "other sector under hits"));
              send_timed(later + 1, make_load(lines[1], 4'b0010, "other sector under hits"));
              wait_cycle(later + 100);
              foreach (lines[i]) begin
                if (misses_of(lines[i]) != 2) begin
                  fail($sformatf("%s: line %09h has %0d misses 100 cycles after a load of another sector, expected 2",
                                 where, lines[i], misses_of(lines[i])));
                end
              end
              hits_done = 1'b1;
            end
          join
          l2.hold = 1'b0;
          wait_quiet(2000, "entries freed under hits");
        end
      end
    end
    set_l2(100, 4);
  endtask

  // Whole-line misses take way 2 of sets whose ways 0 and 1 hold hot lines, and their fills arrive one a
  // cycle under hits to the same half, so entries free while a stall holds a hit in C. That hit must still
  // read its own way, never the way of an entry that freed meanwhile. A one-sector miss in the other half
  // takes the lowest free entry first and frees early, so an entry freed later is not the next one written
  // and keeps its way. One more entry is held at each step, so the frees move up through the MSHR file.
  task stall_free_during_replay(line_t hot [$]);
    line_t half_hot [$];
    line_t lines [$];
    line_t below;
    line_t held_line;
    longint replays;
    longint replays_after;
    longint deadline;
    int earlier_hit_max;
    int steps;
    steps = mshr_entries - 7;
    note($sformatf("stalls: entries free while replays hold a hit in C, %0d steps", steps));
    read_counter(EVENT_REPLAY, replays);

    // Keep this case out of the reported hit latency, since no bound holds at one fill a cycle
    earlier_hit_max = hit_latency_max;
    hit_latency_max = 0;

    foreach (hot[i]) if (hot[i][0] == 1'b0) half_hot.push_back(hot[i]);
    deadline = cycle + 210 * steps + 500;
    for (int step = 0; step < steps; step++) begin
      set_l2(60 + step % 12, 1);
      lines.delete();
      for (int i = 0; i < 6; i++) lines.push_back(make_line(28'h4C00 + step, 2 * ((6 * step + i) % 16)));
      below = make_line(28'h4D00 + step, 1 + 2 * (step % 16));
      send_load(below, 4'b0001, "entry below the new lines");
      foreach (lines[i]) send_load(lines[i], 4'b1111, "new line in way 2");
      wait_sent(200);
      cycles(step % 4);
      offer_hits(half_hot, 140, "hit beside a fill burst");
      wait_answered(step, "entries freed during replays");

      // Empty way 2 again for the next step
      foreach (lines[i]) send_invalidate(lines[i]);
      send_invalidate(below);
      wait_answered(step, "way 2 emptied");

      // Take one more entry until the deadline
      set_l2(int'(deadline - cycle), 1);
      held_line = make_line(28'h4E00 + step, 33 + 2 * (step % 47));
      send_load(held_line, 4'b0001, "held entry");
      wait_misses(held_line, 1, 200);
    end
    if (cycle > deadline) fail($sformatf("entries freed during replays: overran the held fills by %0d cycles",
                                         cycle - deadline));
    wait_quiet(int'(deadline - cycle) + 3000, "held entries");
    read_counter(EVENT_REPLAY, replays_after);
    note($sformatf("stalls: %0d replays while entries freed under hits, hits at most %0d cycles", replays_after - replays,
                   hit_latency_max));
    if (replays_after == replays) fail("entries freed during replays: no read replayed");
    hit_latency_max = earlier_hit_max;
    set_l2(100, 4);
  endtask

  task run_stalls();
    line_t hot [$];
    timed_bounds = 1'b1;
    set_l2(64, 1);
    make_hot_lines(hot, 64, 28'h0E00);
    warm_lines(hot);

    stall_mshr_limit_48(hot);
    stall_tiny_limits(hot);
    stall_waiter_store(hot);
    stall_miss_backpressure(hot);
    stall_locked_set();
    stall_full_miss_queue(hot);
    case_retry_queue_full(hot);
    case_drain_under_hits(hot);
    case_starved_drain(hot);
    stall_drain_withheld(hot);
    stall_free_under_hits(hot);
    stall_free_during_replay(hot);
    $display("FIGURE stalls_hit_latency_max %0d", hit_latency_max);
    check_counters("stalls");
  endtask
