// Reset cases

  bit traffic_on;

  // Keep random loads and invalidates offered until stopped
  task background_traffic(line_t pool [$], int invalidate_percent);
    while (traffic_on) begin
      while (traffic_on && request_queue.size() < 2) begin
        if ($urandom_range(99) < invalidate_percent) begin
          send_invalidate(pool[$urandom_range(pool.size() - 1)]);
        end else begin
          send(pool_load(pool, random_sectors(), "traffic"));
        end
      end
      @(negedge pins.clk);
    end
  endtask

  // Lines of a few sets, at most four to a set
  function void make_pool(ref line_t pool [$], input int first_set, input int sets, input int per_set,
                                    input int base_tag);
    pool.delete();
    for (int i = 0; i < sets * per_set; i++) begin
      pool.push_back(make_line(base_tag + i / sets, first_set + i % sets));
    end
  endfunction

  // Move off the clock edges by a random fraction of a period
  task random_phase();
    @(negedge pins.clk);
    #(clk_period_ns * (0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0));
  endtask

  // Core-side access that must end in apb_pslverr with no wait states
  task expect_core_side_refused(bit [11:0] address, bit write, string when);
    bit [31:0] data;
    bit slverr;
    bit completed;
    int waits;
    apb_transfer(write, address, 32'h1, data, slverr, completed, waits);
    if (!completed) fail($sformatf("%s: access of %03h did not complete", when, address));
    else if (!slverr) fail($sformatf("%s: access of %03h during a core reset ended without apb_pslverr", when, address));
    else if (data != 32'h0 && !write) fail($sformatf("%s: refused read of %03h returned %08h", when, address, data));
    else if (waits < 2 || waits > 4) fail($sformatf("%s: refused access of %03h took %0d wait states", when, address,
                                                  waits));
  endtask

  // Core-side read that may be refused, since it starts close to a core reset
  task core_side_read_either(bit [11:0] address, longint expected, string when, int max_waits);
    bit [31:0] data;
    bit slverr;
    bit completed;
    int waits;
    apb_transfer(1'b0, address, '0, data, slverr, completed, waits);
    if (!completed) begin
      fail($sformatf("%s: read of %03h did not complete", when, address));
    end else if (waits > max_waits) begin
      fail($sformatf("%s: read of %03h took %0d wait states", when, address, waits));
    end else if (slverr && data != 32'h0) begin
      fail($sformatf("%s: refused read of %03h returned %08h", when, address, data));
    end else if (!slverr && expected >= 0 && data != 32'(expected)) begin
      fail($sformatf("%s: read of %03h returned %08h, expected %08h", when, address, data, 32'(expected)));
    end
  endtask

  // Drop a fill that names no entry, to set FILL_ERROR
  task send_bad_fill(int id, int sector);
    l2.inject_bad(id, sector, cycle + 1);
    cycles(8);
  endtask

  // Core reset alone while traffic runs
  task core_reset_in_traffic(line_t pool [$], real length_ns, bit access_inside, int limit);
    longint loads_before;
    loads_before = board.responses;
    traffic_on = 1'b1;
    fork
      background_traffic(pool, 4);
    join_none
    cycles($urandom_range(100, 300));
    if (board.responses == loads_before) fail("no responses in traffic before the core reset");
    random_phase();
    note($sformatf("resets: core reset of %0.1f ns in traffic", length_ns));
    reset_fill_noise = 1'b1;
    fork
      pulse_core_reset(length_ns);
      if (access_inside) begin
        // The APB side sees the reset within 30 ns
        #35.0;
        expect_core_side_refused(REG_COUNTER_BASE, 1'b0, "core reset");
        expect_core_side_refused(REG_COUNTER_CLEAR, 1'b1, "core reset");
      end
    join
    reset_fill_noise = 1'b0;

    // Access in the first cycle after release, then one after 4 APB periods
    fork
      core_side_read_either(REG_STATUS, -1, "first APB cycle after core reset", 8);
    join_none
    cycles(300);
    traffic_on = 1'b0;
    wait_quiet(20000, "traffic after core reset");
    reg_expect(REG_MSHR_LIMIT, 32'(limit), '1, "kept through core reset");
    reg_expect(REG_STATUS, 32'h0, '1, "after core reset");
    check_counters("after core reset");
  endtask

  task run_reset_core();
    line_t pool [$];
    int misses_before [$];
    make_pool(pool, 40, 8, 3, 28'h0500);
    set_l2(60, 2, 20, 1'b1);
    set_mshr_limit(6);
    warm_lines(pool);

    // Counters and FILL_ERROR must clear
    send_bad_fill(mshr_entries + 3, 1);
    reg_expect(REG_STATUS, 32'h1, 32'h1, "after a bad fill");

    // Tags survive a core reset, but every line must miss after it
    note("resets: idle core reset, then every resident line misses");
    warm_lines(pool);
    foreach (pool[i]) misses_before.push_back(misses_of(pool[i]));
    random_phase();
    fork
      pulse_core_reset(40.0);
      begin
        // Offer the loads while the reset is still asserted
        #5.0;
        foreach (pool[i]) send_load(pool[i], 4'b1111, "after idle reset");
      end
    join
    wait_quiet(20000, "loads after an idle core reset");
    foreach (pool[i]) expect_misses(pool[i], misses_before[i] + 1, "first load after a core reset");

    core_reset_in_traffic(pool, 40.0, 1'b0, 6);
    core_reset_in_traffic(pool, 120.0, 1'b1, 6);
    core_reset_in_traffic(pool, 41.3, 1'b0, 6);
    set_mshr_limit(0);
    core_reset_in_traffic(pool, 57.9, 1'b0, 0);
    set_mshr_limit(mshr_entries);
    functional_check("after core resets", 28'h0600);
  endtask

  // APB reset alone while traffic runs
  task run_reset_apb();
    line_t pool [$];
    bit [31:0] data;
    bit slverr;
    bit completed;
    int waits;
    longint responses_before;
    longint loads_before;
    longint value;
    make_pool(pool, 60, 8, 3, 28'h0700);
    set_l2(30, 2, 10, 1'b1);
    warm_lines(pool);

    // Configure, then reset the APB domain in traffic
    set_count_enable(1'b0);
    set_mshr_limit(5);
    send_bad_fill(mshr_entries + 1, 0);
    for (int round = 0; round < 2; round++) begin
      traffic_on = 1'b1;
      fork
        background_traffic(pool, 4);
      join_none
      cycles(200);
      note($sformatf("resets: APB reset round %0d in traffic", round));
      fork
        // Abandon a core-side access in flight
        apb_transfer(1'b0, REG_COUNTER_BASE + 12'h10, '0, data, slverr, completed, waits);
        begin
          @(negedge pins.pclk);
          #(1.0 + 7.0 * round);
          pulse_apb_reset(40.0 + 3.3 * round);
        end
      join

      // An access in the first APB cycle after release waits for the domain, then completes
      apb_transfer(1'b0, REG_CONTROL, '0, data, slverr, completed, waits);
      if (!completed || slverr || data != 32'h1 || waits > 3) begin
        fail($sformatf("first CONTROL read after APB reset: completed %0d slverr %0d data %08h waits %0d", completed,
                       slverr, data, waits));
      end
      traffic_on = 1'b0;
      wait_quiet(20000, "traffic around APB reset");
      reg_expect(REG_MSHR_LIMIT, 32'(mshr_entries), '1, "after APB reset");
      reg_expect(REG_STATUS, 32'h1, 32'h1, "FILL_ERROR kept through APB reset");

      // Put the configuration back
      set_count_enable(1'b0);
      set_mshr_limit(5);
    end

    // A long APB reset, in which the core keeps counting off and the limit at 5
    note("resets: long APB reset, the core keeps its configuration");
    read_counter(EVENT_LOAD, value);
    loads_before = accepted_loads;
    responses_before = board.responses;
    traffic_on = 1'b1;
    fork
      background_traffic(pool, 4);
    join_none
    fork
      begin
        pulse_apb_reset(400.0);
      end
      begin
        #250.0;
        traffic_on = 1'b0;
      end
    join
    if (board.responses == responses_before) fail("no responses while the APB domain was in reset");
    wait_quiet(20000, "traffic in the long APB reset");
    reg_expect(REG_COUNTER_BASE, 32'(value), '1, "load counter held through the APB reset");
    note($sformatf("resets: %0d loads while the APB domain was in reset", accepted_loads - loads_before));

    case_apb_reset_over_reads();

    // Counting follows CONTROL again
    set_count_enable(1'b1);
    reg_write(REG_COUNTER_CLEAR, 32'h1);
    clear_event_counts();
    traffic_on = 1'b1;
    fork
      background_traffic(pool, 4);
    join_none
    cycles(300);
    traffic_on = 1'b0;
    wait_quiet(20000, "traffic after APB resets");
    check_counters("after APB resets");
  endtask

  // Both resets, then sweeps of each reset over a core-side access
  task run_reset_both();
    line_t pool [$];
    real offset_ns;
    bit [31:0] data;
    bit slverr;
    bit completed;
    int waits;
    real start_ns;
    real done_ns;
    real reset_ns;
    real access_ns;
    int steps;
    longint expected;
    make_pool(pool, 80, 8, 3, 28'h0900);
    set_l2(50, 2, 10, 1'b1);
    warm_lines(pool);
    set_mshr_limit(9);

    // Both resets together at their minimum length, in traffic. Counting is off before them, and the
    // reset value must be in force from the core reset on, through the APB release.
    for (int round = 0; round < 2; round++) begin
      set_count_enable(1'b0);
      traffic_on = 1'b1;
      fork
        background_traffic(pool, 4);
      join_none
      cycles(250);
      random_phase();
      note($sformatf("resets: both resets together, round %0d", round));
      reset_fill_noise = 1'b1;
      count_enabled = 1'b1;
      fork
        pulse_core_reset(40.0);
        begin
          #(round * 1.7);
          pulse_apb_reset(40.0);
        end
      join
      reset_fill_noise = 1'b0;
      cycles(300);
      traffic_on = 1'b0;
      wait_quiet(20000, "traffic after both resets");
      reg_expect(REG_CONTROL, 32'h1, '1, "after both resets");
      reg_expect(REG_MSHR_LIMIT, 32'(mshr_entries), '1, "after both resets");
      reg_expect(REG_STATUS, 32'h0, '1, "after both resets");
      check_counters("after both resets");
    end

    // Time a plain core-side read, then sweep each reset over it in steps that drift against both clocks
    @(negedge pins.pclk);
    start_ns = $realtime;
    reg_read(REG_COUNTER_BASE, data);
    access_ns = $realtime - start_ns;
    steps = int'((access_ns + 15.0) / 1.3);
    note($sformatf("resets: core reset swept over a %0.1f ns core-side access in %0d steps", access_ns, steps));
    for (int step = 0; step < steps; step++) begin
      offset_ns = 1.3 * step - 5.0;
      for (int i = 0; i < 3; i++) send_load(pool[$urandom_range(pool.size() - 1)], 4'b1111, "before sweep");
      wait_quiet(5000, "loads before sweep");
      expected = count_loads;
      fork
        // The transfer's setup phase starts one APB period after the first falling edge
        begin
          @(negedge pins.pclk);
          start_ns = $realtime + 10.0;
          apb_transfer(1'b0, REG_COUNTER_BASE, '0, data, slverr, completed, waits);
          done_ns = $realtime;
        end
        begin
          @(negedge pins.pclk);
          #(10.0 + offset_ns + 0.37);
          reset_ns = $realtime;
          pulse_core_reset(40.0);
        end
      join
      if (!completed) begin
        fail($sformatf("core reset %0.1f ns into a core-side read: no completion", offset_ns));
      end else if (waits > 8) begin
        fail($sformatf("core reset %0.1f ns into a core-side read: %0d wait states", offset_ns, waits));
      end else if (slverr && data != 32'h0) begin
        fail($sformatf("core reset %0.1f ns into a core-side read: refused with data %08h", offset_ns, data));
      end else if (!slverr && data != 32'(expected)) begin
        fail($sformatf("core reset %0.1f ns into a core-side read: data %08h, expected %08h", offset_ns, data,
                       32'(expected)));
      end else if (!slverr && reset_ns >= start_ns && done_ns - 5.0 - reset_ns >= 30.0) begin
        fail($sformatf("core reset %0.1f ns into a core-side read: normal completion %0.1f ns after the reset",
                       offset_ns, done_ns - 5.0 - reset_ns));
      end
      cycles(120);
      reg_expect(REG_COUNTER_BASE, 32'h0, '1, "after a swept core reset");
      functional_sweep_check(pool);
    end

    note($sformatf("resets: APB reset swept over a core-side access in %0d steps", steps));
    for (int step = 0; step < steps; step++) begin
      offset_ns = 1.3 * step;
      fork
        begin
          @(negedge pins.pclk);
          apb_transfer(1'b0, REG_STATUS, '0, data, slverr, completed, waits);
        end
        begin
          @(negedge pins.pclk);
          #(10.0 + offset_ns + 0.41);
          pulse_apb_reset(40.0);
        end
      join
      cycles(60);
      reg_expect(REG_STATUS, 32'h0, '1, "after a swept APB reset");
      reg_expect(REG_CONTROL, 32'h1, '1, "after a swept APB reset");
      functional_sweep_check(pool);
    end

    // Sweep both resets together over a core-side write
    note("resets: both resets swept over a core-side write");
    for (int step = 0; step < steps / 3; step++) begin
      offset_ns = 3.9 * step;
      fork
        begin
          @(negedge pins.pclk);
          apb_transfer(1'b1, REG_COUNTER_CLEAR, 32'h1, data, slverr, completed, waits);
        end
        begin
          @(negedge pins.pclk);
          #(10.0 + offset_ns + 0.29);
          fork
            pulse_core_reset(40.0);
            pulse_apb_reset(40.0);
          join
        end
      join
      cycles(60);
      reg_expect(REG_COUNTER_BASE, 32'h0, '1, "after both resets swept");
      functional_sweep_check(pool);
    end
    check_counters("after reset sweeps");
  endtask

  // A few loads with checks between sweep steps
  task functional_sweep_check(line_t pool [$]);
    for (int i = 0; i < 4; i++) send(pool_load(pool, random_sectors(), "after sweep"));
    wait_quiet(5000, "loads after a sweep step");
  endtask
