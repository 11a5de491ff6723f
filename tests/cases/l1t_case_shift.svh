// Shift workload

  // Short traffic with data checks, used after shift and after resets
  task functional_check(string label, int base_tag);
    line_t lines [$];
    for (int i = 0; i < 8; i++) lines.push_back(make_line(base_tag, 8 * i + 3));
    set_l2(40, 4);
    warm_lines(lines, {label, " miss"});
    for (int i = 0; i < 24; i++) send(pool_load(lines, random_sectors(), {label, " hit"}));
    send_invalidate(lines[0]);
    send_load(lines[0], 4'b1111, {label, " reload"});
    wait_quiet(5000, label);
    expect_misses(lines[0], 2, label);
  endtask

  task run_shift_workload();
    int shift_cycles;
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) shift_cycles = 400;

    // Leave some state behind before shift
    functional_check("before shift", 28'h0200);

    // Move both pins to the shift clock while all clocks are low
    note($sformatf("shift: %0d cycles of random chain data", shift_cycles));
    checks_on = 1'b0;
    @(negedge pins.clk_func);
    wait (pins.clk_shift === 1'b0 && pins.clk_func === 1'b0);
    slow.shift_clocks = 1'b1;
    push_pins();
    @(negedge pins.clk_shift);
    slow.scan_en = 1'b1;
    slow.scan_in = 24'($urandom);
    push_pins();
    repeat (8) begin
      @(negedge pins.clk_shift);
      slow.scan_in = 24'($urandom);
      push_pins();
    end
    $display("FIGURE shift_power_from_ns %0d", $time);
    repeat (shift_cycles) begin
      @(negedge pins.clk_shift);
      slow.scan_in = 24'($urandom);
      push_pins();
    end
    $display("FIGURE shift_power_to_ns %0d", $time);
    repeat (8) begin
      @(negedge pins.clk_shift);
      slow.scan_in = 24'($urandom);
      push_pins();
    end

    // Return to functional clocks and reset both domains
    slow.scan_en = 1'b0;
    slow.scan_in = '0;
    push_pins();
    @(negedge pins.clk_shift);
    slow.rst_n = 1'b0;
    slow.presetn = 1'b0;
    push_pins();
    board.reset();
    l2.reset();
    cache.reset();
    clear_event_counts();
    wait (pins.clk_shift === 1'b0 && pins.clk_func === 1'b0);
    slow.shift_clocks = 1'b0;
    push_pins();
    cycles(4);
    checks_on = 1'b1;
    #50.0;
    set_presetn(1'b1);
    #7.3;
    set_rst_n(1'b1);
    #50.0;
    note("shift: functional check after reset");
    reg_expect(REG_CONTROL, 32'h1, '1, "after shift");
    reg_expect(REG_MSHR_LIMIT, 32'(mshr_entries), '1, "after shift");
    reg_expect(REG_STATUS, 32'h0, '1, "after shift");
    functional_check("after shift", 28'h0300);
    check_counters("after shift");
  endtask
