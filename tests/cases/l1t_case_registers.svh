// Register and counter cases

  task expect_counter(int index, longint expected, string what);
    longint value;
    read_counter(index, value);
    if (value != expected) fail($sformatf("%s: counter %0d reads %0d, expected %0d", what, index, value, expected));
  endtask

  // Unlisted or unaligned addresses answer apb_pslverr at once
  task expect_unmapped(bit [11:0] address);
    bit [31:0] data;
    bit slverr;
    bit completed;
    int waits;
    apb_transfer(1'b0, address, '0, data, slverr, completed, waits);
    if (!completed || !slverr || data != 32'h0 || waits != 0) begin
      fail($sformatf("read of unmapped %03h: completed %0d slverr %0d data %08h waits %0d", address, completed, slverr,
                     data, waits));
    end
    apb_transfer(1'b1, address, 32'h0, data, slverr, completed, waits);
    if (!completed || !slverr || waits != 0) begin
      fail($sformatf("write of unmapped %03h: completed %0d slverr %0d waits %0d", address, completed, slverr, waits));
    end
  endtask

  // Wait for the fill of one sector of an entry to be booked
  task wait_delivered(int id, int sector, int limit = 5000);
    longint start;
    start = cycle;
    while (!(l2.entries.exists(id) && l2.entries[id].delivered[sector])) begin
      @(negedge pins.clk);
      if (cycle - start > limit) begin
        fail($sformatf("fill of id %0d sector %0d never went out", id, sector));
        return;
      end
    end
  endtask

  task expect_fill_error(bit expected, string what);
    reg_expect(REG_STATUS, {31'b0, expected}, 32'h1, what);
  endtask

  task run_registers();
    line_t lines [$];
    line_t line;
    int id;
    bit [11:0] unmapped [$];
    bit [31:0] limits [$];
    timed_bounds = 1'b1;
    set_l2(60, 4);

    // Reset values
    note("registers: reset values");
    reg_expect(REG_ID, {24'h4C3154, 8'(mshr_entries)}, '1, "ID");
    reg_expect(REG_CONTROL, 32'h1, '1, "CONTROL reset");
    reg_expect(REG_MSHR_LIMIT, 32'(mshr_entries), '1, "MSHR_LIMIT reset");
    reg_expect(REG_STATUS, 32'h0, '1, "STATUS reset");
    reg_expect(REG_COUNTER_CLEAR, 32'h0, '1, "COUNTER_CLEAR reads 0");
    for (int i = 0; i < 8; i++) begin
      reg_expect(REG_COUNTER_BASE + 12'(8 * i), 32'h0, '1, "counter reset");
      reg_expect(REG_COUNTER_BASE + 12'(8 * i + 4), 32'h0, '1, "counter high reset");
    end

    // Read-only registers ignore writes without error
    note("registers: read-only and read-write fields");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, {24'h4C3154, 8'(mshr_entries)}, '1, "ID after a write");
    reg_write(REG_COUNTER_BASE + 12'h08, 32'hFFFF_FFFF);
    reg_write(REG_COUNTER_BASE + 12'h0C, 32'hFFFF_FFFF);
    reg_expect(REG_COUNTER_BASE + 12'h08, 32'h0, '1, "counter after a write");
    reg_expect(REG_COUNTER_BASE + 12'h0C, 32'h0, '1, "counter high after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFE);
    reg_expect(REG_STATUS, 32'h0, '1, "STATUS after a write of its read-only field");

    // Read-write fields read back as written
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    reg_expect(REG_CONTROL, 32'h0, '1, "CONTROL written FFFFFFFE");
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'h1, '1, "CONTROL written FFFFFFFF");
    limits = '{32'h1FF, 32'h0, 32'h30, 32'hA5, 32'(mshr_entries)};
    foreach (limits[i]) begin
      reg_write(REG_MSHR_LIMIT, limits[i]);
      reg_expect(REG_MSHR_LIMIT, limits[i] & 32'hFF, '1, "MSHR_LIMIT read back");
    end

    // Unlisted and unaligned addresses
    note("registers: unmapped addresses");
    unmapped = '{12'h014, 12'h018, 12'h0F0, 12'h0FC, 12'h140, 12'h144, 12'h200, 12'h800, 12'hFFC, 12'h001,
                 12'h002, 12'h003, 12'h005, 12'h009, 12'h00E, 12'h101, 12'h106, 12'h13F};
    foreach (unmapped[i]) expect_unmapped(unmapped[i]);
    reg_expect(REG_CONTROL, 32'h1, '1, "CONTROL after unmapped writes");
    reg_expect(REG_MSHR_LIMIT, 32'(mshr_entries), '1, "MSHR_LIMIT after unmapped writes");

    // Exact counts for spaced misses and hits
    note("registers: counters against known traffic");
    for (int i = 0; i < 4; i++) lines.push_back(make_line(28'h5000 + i, 20 + i));
    warm_lines(lines, "counted miss");
    for (int i = 0; i < 8; i++) begin
      send_load(lines[i % 4], random_sectors(), "counted hit");
      cycles(10);
    end
    wait_quiet(5000, "counted hits");
    expect_counter(EVENT_LOAD, 12, "spaced traffic");
    expect_counter(EVENT_HIT, 8, "spaced traffic");
    expect_counter(EVENT_MISS, 4, "spaced traffic");
    expect_counter(EVENT_MERGE, 0, "spaced traffic");
    expect_counter(EVENT_RETRY, 0, "spaced traffic");
    expect_counter(EVENT_REPLAY, 0, "spaced traffic");
    expect_counter(EVENT_FILL, 16, "spaced traffic");
    expect_counter(EVENT_DROPPED, 0, "spaced traffic");

    // One merge
    line = make_line(28'h5010, 30);
    send_load(line, 4'b1111, "allocates");
    send_load(line, 4'b1111, "merges");
    wait_quiet(5000, "merge");
    expect_counter(EVENT_MERGE, 1, "one merge");
    expect_counter(EVENT_MISS, 5, "one merge");
    expect_counter(EVENT_HIT, 8, "one merge");

    // Counting stops while COUNT_ENABLE is low
    note("registers: COUNT_ENABLE and COUNTER_CLEAR");
    set_count_enable(1'b0);
    for (int i = 0; i < 6; i++) send_load(lines[i % 4], 4'b1111, "not counted");
    send_load(make_line(28'h5011, 31), 4'b1111, "not counted");
    wait_quiet(5000, "counting off");
    expect_counter(EVENT_LOAD, 14, "counting off");
    expect_counter(EVENT_MISS, 5, "counting off");
    set_count_enable(1'b1);

    // Clearing
    reg_write(REG_COUNTER_CLEAR, 32'h0);
    expect_counter(EVENT_LOAD, 14, "write of 0 to COUNTER_CLEAR");
    reg_write(REG_COUNTER_CLEAR, 32'hFFFF_FFFF);
    for (int i = 0; i < 8; i++) expect_counter(i, 0, "after COUNTER_CLEAR");
    reg_expect(REG_COUNTER_CLEAR, 32'h0, '1, "COUNTER_CLEAR reads 0");
    clear_event_counts();

    // The high half belongs to the last low read of its own counter
    send_load(lines[0], 4'b1111, "snapshot");
    wait_quiet(5000, "snapshot");
    reg_expect(REG_COUNTER_BASE + 12'(8 * EVENT_LOAD), 32'h1, '1, "load counter low");
    reg_expect(REG_COUNTER_BASE + 12'(8 * EVENT_FILL + 4), 32'h0, '1, "high half of another counter");
    reg_expect(REG_COUNTER_BASE + 12'(8 * EVENT_LOAD + 4), 32'h0, '1, "high half after a low read");

    // Bad fills
    note("registers: dropped fills and FILL_ERROR");
    set_l2(400, 4);
    send_bad_fill(255, 0);
    expect_fill_error(1'b1, "fill with id 255");
    reg_write(REG_STATUS, 32'h0);
    expect_fill_error(1'b1, "FILL_ERROR after writing 0");
    reg_write(REG_STATUS, 32'h1);
    expect_fill_error(1'b0, "FILL_ERROR after writing 1");
    send_bad_fill(mshr_entries, 3);
    expect_fill_error(1'b1, "fill with an id beyond the entries");
    reg_write(REG_STATUS, 32'h1);
    send_bad_fill(7, 1);
    expect_fill_error(1'b1, "fill for an entry not in use");
    reg_write(REG_STATUS, 32'h1);

    // Sector not requested, then a sector already received
    line = make_line(28'h5020, 33);
    send_load(line, 4'b0011, "entry for bad fills");
    wait_misses(line, 1);
    id = line_last_miss_id[line];
    l2.inject_bad(id, 2, cycle + 1);
    cycles(10);
    expect_fill_error(1'b1, "fill of a sector not requested");
    reg_write(REG_STATUS, 32'h1);
    wait_delivered(id, 0);
    l2.inject_bad(id, 0, cycle + 1);
    cycles(10);
    wait_quiet(5000, "entry with bad fills");
    expect_fill_error(1'b1, "fill of a sector already received");
    reg_write(REG_STATUS, 32'h1);
    expect_fill_error(1'b0, "FILL_ERROR cleared");

    // A fill repeated in the next cycle
    set_l2(100, 1);
    line = make_line(28'h5021, 34);
    send_load(line, 4'b1111, "entry for a repeated fill");
    wait_misses(line, 1);
    l2.duplicate_next = 1'b1;
    wait_quiet(5000, "repeated fill");
    expect_fill_error(1'b1, "fill repeated in the next cycle");
    reg_write(REG_STATUS, 32'h1);
    set_l2(400, 4);

    // MSHR_IN_USE counts entries, also above a lowered limit
    note("registers: MSHR_IN_USE and MSHR_LIMIT");
    set_l2(1500, 4);
    for (int i = 0; i < 5; i++) send_load(make_line(28'h5030 + i, 40 + i), 4'b1111, "in use");
    for (int i = 0; i < 5; i++) wait_misses(make_line(28'h5030 + i, 40 + i), 1);
    reg_expect(REG_STATUS, 32'h0500, 32'hFF00, "five entries in use");
    set_mshr_limit(2);
    reg_expect(REG_STATUS, 32'h0500, 32'hFF00, "five entries in use above a limit of 2");
    for (int i = 0; i < 4; i++) send_load(make_line(28'h5040 + i, 50 + i), 4'b0001, "below the limit");
    wait_quiet(20000, "entries in use");
    reg_expect(REG_STATUS, 32'h0000, 32'hFF00, "no entry in use");
    set_l2(60, 4);
    set_mshr_limit(3);
    for (int i = 0; i < 10; i++) send_load(make_line(28'h5050 + i, 60 + i), 4'b0011, "limit 3");
    wait_quiet(20000, "limit 3");
    set_mshr_limit(mshr_entries);
    check_counters("registers");
  endtask
