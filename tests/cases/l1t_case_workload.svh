// Sustained workload and power window

  // Hot lines sit two to a set in sets 0 to 31, so no allocation ever evicts them
  function void make_hot_lines(ref line_t hot [$], input int count, input int base_tag);
    hot.delete();
    for (int i = 0; i < count; i++) begin
      hot.push_back(make_line(base_tag + i / 32, i % 32));
    end
  endfunction

  // Offer loads every cycle, one new line in every period
  task offer_stream(line_t hot [$], int total_cycles, int period, bit [3:0] new_sectors,
                              ref int stream_index, input int first_set, input int sets, input int base_tag,
                              input string label);
    longint stop;
    int count;
    stop = cycle + total_cycles;
    count = 0;
    while (cycle < stop) begin
      while (request_queue.size() < 2) begin
        if (period > 0 && count % period == 0) begin
          send_load(stream_line(stream_index, first_set, sets, base_tag), new_sectors, {label, " new"});
          stream_index++;
        end else begin
          send(pool_load(hot, 4'b1111, {label, " hit"}));
        end
        count++;
      end
      @(negedge pins.clk);
    end
  endtask

  task run_workload();
    line_t hot [$];
    int stream_index;
    longint window_start;
    longint window_end;
    longint accepted_start;
    longint first_fill;
    longint fills_start;
    line_t first_line;
    int window_cycles;
    int burst_lines;
    real rate;

    if (!$value$plusargs("window=%d", window_cycles)) window_cycles = 6000;

    // Warm the hot lines at a fast fill rate
    note("workload: warming 64 hot lines");
    set_l2(64, 1);
    make_hot_lines(hot, 64, 28'h0100);
    warm_lines(hot);

    // Sustained traffic at one fill in four cycles after 512 cycles
    note($sformatf("workload: sustained window of %0d cycles", window_cycles));
    set_l2(512, 4);
    stream_index = 0;
    hit_latency_bound = 7;
    fill_latency_bound = 6;
    hit_latency_max = 0;
    fill_latency_max = 0;
    fork
      offer_stream(hot, 1024 + window_cycles, 16, 4'b1111, stream_index, 32, 96, 28'h1000, "sustained");
      begin
        cycles(1024);
        window_start = cycle;
        accepted_start = accepted_requests;
        cycles(window_cycles);
        window_end = cycle;
        rate = real'(accepted_requests - accepted_start) / real'(window_end - window_start);
      end
    join
    wait_quiet(20000, "sustained stream");
    note($sformatf("workload: %0d requests in %0d cycles, %0d certain hits so far",
                   accepted_requests - accepted_start, window_end - window_start, certain_hits));
    $display("FIGURE sustained_rpc %0.3f", rate);
    $display("FIGURE hit_latency_max %0d", hit_latency_max);
    $display("FIGURE fill_latency_max %0d", fill_latency_max);
    if (rate < 0.8) fail($sformatf("sustained rate %0.3f is below 0.8 requests a cycle", rate));
    hit_latency_bound = 0;
    fill_latency_bound = 0;

    // Queue a burst of misses whose fills then arrive every cycle
    note("workload: power window, hits every cycle and a fill every cycle");
    burst_lines = 96;
    set_l2(400, 1);
    first_line = stream_line(stream_index, 32, 96, 28'h1000);
    for (int i = 0; i < burst_lines; i++) begin
      send_load(stream_line(stream_index, 32, 96, 28'h1000), 4'b1111, "burst");
      stream_index++;
    end
    wait_misses(first_line, 1);
    first_fill = line_last_miss_cycle[first_line] + 400;
    hit_latency_max = 0;
    fork
      offer_stream(hot, int'(first_fill - cycle) + 4 * burst_lines + 40, 0, 4'b1111, stream_index, 32, 96,
                   28'h1000, "power");
      begin
        wait_cycle(first_fill + 8);
        $display("FIGURE power_from_ns %0d", $time);
        fills_start = fill_events;
        cycles(3 * burst_lines);
        $display("FIGURE power_to_ns %0d", $time);
        note($sformatf("workload: %0d fills in the %0d-cycle power window", fill_events - fills_start,
                       3 * burst_lines));
        if (fill_events - fills_start < 3 * burst_lines - 8) begin
          fail($sformatf("power window had only %0d fills in %0d cycles", fill_events - fills_start, 3 * burst_lines));
        end
      end
    join
    wait_quiet(20000, "power window");
    $display("FIGURE saturated_hit_latency_max %0d", hit_latency_max);
    check_counters("workload");
  endtask
