// Random traffic and one-sector misses

  // Loads, invalidates and idle cycles at one fill a cycle
  task run_random();
    line_t safe_pool [$];
    line_t crowded_pool [$];
    line_t pool [$];
    int traffic_cycles;
    longint stop;
    int pick;
    if (!$value$plusargs("traffic=%d", traffic_cycles)) traffic_cycles = 8000;

    // Sets with at most four lines keep every hit known, crowded sets evict
    make_pool(safe_pool, 0, 24, 4, 28'h0A00);
    make_pool(crowded_pool, 100, 6, 7, 28'h0B00);
    pool = {safe_pool, crowded_pool};
    set_l2(80, 1, 120, 1'b1);
    miss_ready_percent = 85;
    junk_inputs = 1'b1;
    offer_percent = 85;
    hit_latency_max = 0;
    fill_latency_max = 0;

    note($sformatf("random: %0d cycles over %0d lines", traffic_cycles, pool.size()));
    stop = cycle + traffic_cycles;
    while (cycle < stop) begin
      while (request_queue.size() < 2) begin
        pick = $urandom_range(999);
        if (pick < 30) begin
          send_invalidate(pool[$urandom_range(pool.size() - 1)]);
        end else if (pick < 32) begin
          send_invalidate_all();
        end else if (pick < 600) begin
          send(pool_load(safe_pool, random_sectors(), "random"));
        end else begin
          send(pool_load(crowded_pool, random_sectors(), "random"));
        end
      end
      @(negedge pins.clk);
      // Vary the offered rate and the L2 pace now and then
      if (cycle % 1000 == 0) begin
        offer_percent = $urandom_range(60, 100);
        l2.latency = $urandom_range(10, 200);
      end
    end
    wait_quiet(40000, "random traffic");
    note($sformatf("random: %0d certain hits of %0d loads", certain_hits, accepted_loads));
    $display("FIGURE random_hit_latency_max %0d", hit_latency_max);
    $display("FIGURE random_fill_latency_max %0d", fill_latency_max);
    $display("FIGURE random_latency_max %0d", board.latency_max);
    junk_inputs = 1'b0;
    offer_percent = 100;
    miss_ready_percent = 100;
    check_counters("random");
  endtask

  // One-sector misses to new lines among hits, at one fill in four cycles
  task run_narrow();
    line_t hot [$];
    int stream_index;
    longint window_start;
    longint accepted_start;
    int window_cycles;
    real rate;
    if (!$value$plusargs("window=%d", window_cycles)) window_cycles = 3000;

    set_l2(64, 1);
    make_hot_lines(hot, 64, 28'h0C00);
    warm_lines(hot);

    note($sformatf("narrow: one-sector misses to new lines, window of %0d cycles", window_cycles));
    set_l2(512, 4);
    stream_index = 0;
    hit_latency_bound = 7;
    fill_latency_bound = 6;
    hit_latency_max = 0;
    fill_latency_max = 0;
    fork
      offer_narrow(hot, 1024 + window_cycles, stream_index);
      begin
        cycles(1024);
        window_start = cycle;
        accepted_start = accepted_requests;
        cycles(window_cycles);
        rate = real'(accepted_requests - accepted_start) / real'(cycle - window_start);
      end
    join
    wait_quiet(20000, "narrow stream");
    $display("FIGURE narrow_rpc %0.3f", rate);
    $display("FIGURE narrow_hit_latency_max %0d", hit_latency_max);
    $display("FIGURE narrow_fill_latency_max %0d", fill_latency_max);
    hit_latency_bound = 0;
    fill_latency_bound = 0;
    check_counters("narrow");
  endtask

  // Every third load needs one sector of a new line
  task offer_narrow(line_t hot [$], int total_cycles, ref int stream_index);
    longint stop;
    int count;
    stop = cycle + total_cycles;
    count = 0;
    while (cycle < stop) begin
      while (request_queue.size() < 2) begin
        if (count % 3 == 0) begin
          send_load(stream_line(stream_index, 32, 96, 28'h2000), 4'b0001 << (stream_index % 4), "narrow new");
          stream_index++;
        end else begin
          send(pool_load(hot, 4'b0001 << $urandom_range(3), "narrow hit"));
        end
        count++;
      end
      @(negedge pins.clk);
    end
  endtask
