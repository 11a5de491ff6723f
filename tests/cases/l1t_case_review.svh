// Cases of the specification review

  // Send the fills of an entry at exact edges, lowest sector first
  task release_sectors(int id, bit [3:0] sectors, longint first_edge, int spacing);
    longint edge_number;
    edge_number = first_edge;
    for (int s = 0; s < SECTORS; s++) begin
      if (sectors[s]) begin
        if (!l2.release_fill(id, s, edge_number)) fail($sformatf("no fill of id %0d sector %0d is queued", id, s));
        edge_number += spacing;
      end
    end
  endtask

  // Loads that need misses, back to back behind a full miss queue with miss_ready low. At most the eight
  // queued misses and six retried loads may get in, and every load that got in must be answered.
  task case_retry_queue_full(line_t hot [$]);
    int index;
    int held;
    longint offered;
    longint accepted;
    note("review: loads that need misses behind a full miss queue");
    set_l2(40, 4);
    index = 0;
    for (int round = 0; round < 5; round++) begin
      miss_ready_percent = 0;

      // Fill the miss queue and let it settle
      for (int i = 0; i < 8; i++) begin
        send_load(make_line(28'h4800 + index / 96, 32 + index % 96), 4'b0001 << (index % 4), "queued miss");
        index++;
      end
      wait_sent(2000);
      cycles(12);

      // Take some retry entries one at a time
      for (int i = 0; i < ((round < 4) ? round : 3); i++) begin
        send_load(make_line(28'h4800 + index / 96, 32 + index % 96), 4'b0001 << (index % 4), "retried miss");
        index++;
        cycles(3);
      end

      if (round < 4) begin
        // A burst of loads that need misses, with hits among them in one round
        for (int i = 0; i < 12; i++) begin
          if (round == 2 && i % 3 == 0) send(pool_load(hot, 4'b1111, "hit beside retries"));
          send_load(make_line(28'h4800 + index / 96, 32 + index % 96), 4'b0001 << (index % 4), "burst miss");
          index++;
        end
        cycles(200);
        held = board.pending_loads();
        if (held > 14) fail($sformatf("%0d loads that need misses got in with miss_ready low, at most 14 may", held));
        else note($sformatf("review: %0d loads wait with miss_ready low", held));
      end else begin
        // With three loads retried a stream of hits goes in at one a cycle
        cycles(30);
        offered = offered_cycles;
        accepted = accepted_requests;
        for (int i = 0; i < 24; i++) send(pool_load(hot, 4'b1111, "hit beside three retries"));
        wait_sent(200);
        if (offered_cycles - offered != accepted_requests - accepted) begin
          fail($sformatf("hits beside three retried loads: %0d accepted in %0d cycles offered",
                         accepted_requests - accepted, offered_cycles - offered));
        end

        // With six retried, nothing goes in until a miss is sent
        for (int i = 0; i < 3; i++) begin
          send_load(make_line(28'h4800 + index / 96, 32 + index % 96), 4'b0001 << (index % 4), "sixth retry");
          index++;
        end
        wait_sent(200);
        cycles(30);
        send(pool_load(hot, 4'b1111, "hit behind six retries"));
        cycles(60);
        if (current_request == null) fail("a hit went in with six loads retried and miss_ready low");
      end
      miss_ready_percent = 100;
      wait_quiet(5000, "loads behind a full miss queue");
    end
    check_entries_free("loads behind a full miss queue");
  endtask

  // Victim misses at every edge queue more tag writes than the queue holds unless the block holds
  // req_ready low in time. Every entry must free, and every line must then hit.
  task case_tag_write_queue();
    line_t lines [$];
    bit [3:0] sectors;
    note("review: victim misses at every edge");
    set_l2(150, 4);
    for (int round = 0; round < 6; round++) begin
      lines.delete();
      for (int i = 0; i < 4 + 2 * round; i++) lines.push_back(make_line(28'h4C00 + round, 32 + (16 * round + i) % 96));
      foreach (lines[i]) begin
        sectors = (round % 2 == 1) ? 4'b1111 : 4'b0001 << (i % 4);
        send_load(lines[i], sectors, "victim miss");
      end
      wait_quiet(5000, "victim misses at every edge");
      check_entries_free($sformatf("%0d victim misses at every edge", lines.size()));
      foreach (lines[i]) send_load(lines[i], 4'b0001 << (i % 4), "load after victim misses");
      wait_quiet(5000, "loads after victim misses");
      foreach (lines[i]) expect_misses(lines[i], 1, "line after a burst of victim misses");
    end
    set_l2(100, 4);
  endtask

  // A drained response starves under hits while another entry completes or a fill replays a read at any
  // cycle around its withheld slot. The gap between drained responses stays within its bound.
  task case_starved_drain(line_t hot [$]);
    line_t half_hot [$];
    line_t drained;
    line_t other;
    bit [19:0] dests [$];
    l1t_request request;
    int drained_id;
    int other_id;
    longint base;
    note("review: starved drained responses beside another completion and replays");
    foreach (hot[i]) if (hot[i][0] == 1'b0) half_hot.push_back(hot[i]);
    set_l2(3000, 4);
    l2.hold = 1'b1;
    for (int offset = 0; offset < 16; offset++) begin
      drained = make_line(28'h5000 + offset, 33 + 2 * (offset % 8));
      other = make_line(28'h5000 + offset, 34 + 2 * (offset % 8));
      dests.delete();
      for (int i = 0; i < 12; i++) begin
        request = make_load(drained, 4'b1111, "starved waiter");
        dests.push_back(request.dest);
        send(request);
      end
      send_load(other, 4'b0011, "completes during the drain");
      wait_misses(drained, 1);
      wait_misses(other, 1);
      drained_id = line_last_miss_id[drained];
      other_id = line_last_miss_id[other];

      // Complete the drained entry first, then the other one at a swept edge
      base = cycle + 6;
      release_sectors(drained_id, 4'b1111, base, 4);
      release_sectors(other_id, 4'b0011, base + 16 + offset, 4);
      track_drain(dests);
      offer_hits(half_hot, 150 + offset, "hit beside a starved drain");
      wait_quiet(5000, "starved drain");
      if (drain_active) fail("not every waiter of the drained entry was answered");
      drain_active = 1'b0;
    end
    l2.hold = 1'b0;
    note($sformatf("review: largest gap between drained responses %0d", drain_gap_max));
    set_l2(100, 4);
  endtask

  // A fill for the entry that the next load allocates, before its miss is sent or at the sending edge,
  // must be dropped
  task case_fill_before_miss();
    line_t line;
    longint accept_edge;
    longint held_edge;
    l1t_request request;
    int sector;
    note("review: fills that come before their miss is sent");
    set_l2(30, 4);
    for (int step = 0; step < 9; step++) begin
      // Every entry is free here, so the load takes entry 0
      wait_quiet(2000, "before a fill ahead of its miss");
      line = make_line(28'h5400 + step, 40 + step);
      sector = step % 4;
      if (step < 5) begin
        // Fill swept from three edges before the load to the edge after it
        accept_edge = cycle + 6;
        request = make_load(line, 4'b1111, "load behind an early fill");
        send_timed(accept_edge, request);
        l2.inject_bad_at(0, sector, accept_edge + step - 3);
      end else if (step == 8) begin
        // Fill for a sector that a merge added, while its miss waits in the miss queue
        send_load(line, 4'b0001, "allocates entry 0");
        wait_misses(line, 1);
        miss_ready_percent = 0;
        send_load(line, 4'b0010, "adds sector 1 behind a held miss");
        wait_sent(100);
        cycles(4);
        l2.inject_bad_at(0, 1, cycle + 2);
        cycles(6);
        miss_ready_percent = 100;
      end else begin
        // Fill while the miss waits in the miss queue, or at the edge that sends it
        miss_ready_percent = 0;
        send_load(line, 4'b1111, "miss held in the queue");
        wait_sent(100);
        cycles(4);
        held_edge = cycle;
        l2.inject_bad_at(0, sector, held_edge + step - 3);
        wait_cycle(held_edge + 2);
        miss_ready_percent = 100;
      end
      wait_quiet(2000, "fill ahead of its miss");
      if (step >= 5 && step < 8 && line_last_miss_cycle[line] != held_edge + 4) begin
        fail($sformatf("held miss of line %09h went at edge %0d, not at the first edge with miss_ready", line,
                       line_last_miss_cycle[line]));
      end
      if (!line_last_miss_id.exists(line) || line_last_miss_id[line] != 0) begin
        fail($sformatf("line %09h did not allocate entry 0 with every entry free", line));
      end
      expect_fill_error(1'b1, "after a fill ahead of its miss");
      reg_write(REG_STATUS, 32'h1);
    end
  endtask

  // A duplicate fill of a complete entry must not delay loads of its line that are certain to hit
  task case_duplicate_fill_beside_hits();
    line_t line;
    l1t_request request;
    int id;
    longint base;
    note("review: duplicate fills beside loads that are certain to hit");
    set_l2(3000, 4);
    l2.hold = 1'b1;
    for (int offset = 0; offset < 8; offset++) begin
      line = make_line(28'h5800 + offset, 16 + offset);
      for (int i = 0; i < 8; i++) send_load(line, 4'b1111, "waiter");
      wait_misses(line, 1);
      id = line_last_miss_id[line];

      // Complete the entry, repeat one sector a swept number of cycles later, and load the line at every edge
      base = cycle + 6;
      release_sectors(id, 4'b1111, base, 4);
      l2.inject_bad_at(id, offset % 4, base + 16 + offset);
      for (longint edge_number = base + 13; edge_number <= base + 24 + offset; edge_number++) begin
        request = make_load(line, random_sectors(), "certain hit beside a duplicate fill");
        request.latency_bound = 7;
        send_timed(edge_number, request);
      end
      wait_quiet(3000, "duplicate fill beside hits");
    end
    l2.hold = 1'b0;
    expect_fill_error(1'b1, "after duplicate fills");
    reg_write(REG_STATUS, 32'h1);
    set_l2(100, 4);
  endtask

  // A drained response replays after a fill collision while merges into another entry take waiter slots
  task case_replay_beside_merges();
    line_t drained;
    line_t buffered;
    line_t merged;
    int drained_id;
    int buffered_id;
    int merged_id;
    longint base;
    longint replays;
    longint replays_after;
    note("review: drained responses that replay while merges write waiters");
    read_counter(EVENT_REPLAY, replays);
    set_l2(3000, 4);
    l2.hold = 1'b1;
    for (int offset = 0; offset < 10; offset++) begin
      drained = make_line(28'h5C00 + offset, 36 + 2 * offset);
      buffered = make_line(28'h5C20 + offset, 56 + 2 * offset);
      merged = make_line(28'h5C40 + offset, 37 + 2 * offset);
      for (int i = 0; i < 10; i++) send_load(drained, 4'b1111, "drained waiter");
      send_load(buffered, 4'b0011, "fills the drained half");
      send_load(merged, 4'b0001, "takes merges");
      wait_misses(drained, 1);
      wait_misses(buffered, 1);
      wait_misses(merged, 1);
      drained_id = line_last_miss_id[drained];
      buffered_id = line_last_miss_id[buffered];
      merged_id = line_last_miss_id[merged];

      // Fill the other line of the half during the drain, and merge at every edge around it
      base = cycle + 6;
      release_sectors(drained_id, 4'b1111, base, 4);
      release_sectors(buffered_id, 4'b0011, base + 14 + offset, 4);
      for (longint edge_number = base + 8; edge_number < base + 44; edge_number++) begin
        send_timed(edge_number, make_load(merged, 4'b0001, "merge during a replay"));
      end
      wait_sent(200);
      cycles(8);
      release_sectors(merged_id, 4'b0001, cycle + 4, 4);
      wait_quiet(3000, "replay beside merges");
    end
    l2.hold = 1'b0;
    read_counter(EVENT_REPLAY, replays_after);
    note($sformatf("review: %0d replays beside merges", replays_after - replays));
    set_l2(100, 4);
  endtask

  // APB-side reads back to back while presetn falls at a swept phase
  task case_apb_reset_over_reads();
    bit [31:0] data;
    bit slverr;
    bit completed;
    int waits;
    note("review: APB reset over back-to-back APB-side reads");
    for (int step = 0; step < 12; step++) begin
      fork
        begin
          for (int i = 0; i < 6; i++) apb_transfer(1'b0, REG_CONTROL, '0, data, slverr, completed, waits);
        end
        begin
          @(negedge pins.pclk);
          #(20.0 + 1.7 * step + 0.13);
          pulse_apb_reset(40.0);
        end
      join
      cycles(60);
      reg_expect(REG_CONTROL, 32'h1, '1, "after an APB reset over reads");
    end
  endtask
