// Cache testbench

`timescale 1ns/1ps

// Bench side of every pin, with the clock sources
interface l1t_bench_if;
  logic clk_func;
  logic pclk_func;
  logic clk_shift;
  logic shift_clocks;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic scan_en;
  logic [23:0] scan_in;
  logic [23:0] scan_out;
  logic req_valid;
  logic req_ready;
  logic [1:0] req_kind;
  logic [34:0] req_line;
  logic [31:0] req_mask;
  logic [159:0] req_offset;
  logic [19:0] req_dest;
  logic rsp_valid;
  logic [1023:0] rsp_data;
  logic [31:0] rsp_mask;
  logic [159:0] rsp_offset;
  logic [19:0] rsp_dest;
  logic miss_valid;
  logic miss_ready;
  logic [34:0] miss_line;
  logic [3:0] miss_sectors;
  logic [7:0] miss_id;
  logic fill_valid;
  logic [7:0] fill_id;
  logic [1:0] fill_sector;
  logic [255:0] fill_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
endinterface

// Inputs that change at any time, handed to the module through a mailbox so that only module processes
// drive the block's pins
typedef struct packed {
  logic        rst_n;
  logic        presetn;
  logic        shift_clocks;
  logic        scan_en;
  logic [23:0] scan_in;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
} l1t_slow_pins_t;

import l1t_ref_pkg::*;

// The sequences are methods of a class so that the simulator compiles each of them once, where a task of
// the module would be copied into every caller.
class l1t_bench;

  virtual l1t_bench_if pins;
  l1t_slow_pins_t      slow;
  mailbox #(l1t_slow_pins_t) pin_box;

  real         clk_period_ns;

  function new();
    pin_box = new();
  endfunction

  function void push_pins();
    void'(pin_box.try_put(slow));
  endfunction

  // Models
  l1t_memory_image memory;
  l1t_scoreboard   board;
  l1t_l2_model     l2;

  // Bench state
  string       test_name;
  bit          trace;
  int unsigned seed;
  int          errors;
  int          max_errors;
  longint      cycle;
  longint      pcycle;
  bit          checks_on;
  bit          finished;
  bit [19:0]   next_dest;
  int          mshr_entries;

  // APB reset tracking, counted in APB edges
  int          apb_release_edges;
  bit          apb_in_reset;

  // Reset tracking, counted in core edges
  int          core_reset_edges;
  int          core_release_edges;
  bit          core_in_reset;

  // Request driver
  l1t_request  request_queue [$];
  l1t_request  timed_requests [$];
  l1t_request  current_request;
  int          offer_percent;
  bit          junk_inputs;
  longint      accepted_requests;
  longint      accepted_loads;
  longint      offered_cycles;

  // Inputs chosen at a rising edge for the next one
  logic         stage_req_valid;
  logic [1:0]   stage_req_kind;
  logic [34:0]  stage_req_line;
  logic [31:0]  stage_req_mask;
  logic [159:0] stage_req_offset;
  logic [19:0]  stage_req_dest;
  logic         stage_miss_ready;
  logic         stage_fill_valid;
  logic [7:0]   stage_fill_id;
  logic [1:0]   stage_fill_sector;
  logic [255:0] stage_fill_data;

  // L2 driver
  l1t_fill     current_fill;
  int          miss_ready_percent;
  int          miss_stall_cycles;
  int          miss_stall_every;
  bit          miss_prev_stalled;
  logic [34:0] miss_prev_line;
  logic [3:0]  miss_prev_sectors;
  logic [7:0]  miss_prev_id;
  int          line_misses [line_t];
  longint      line_last_miss_cycle [line_t];
  int          line_last_miss_id [line_t];
  bit [3:0]    line_miss_sectors [line_t][$];
  int          fills_in_reset;
  bit          reset_fill_noise;

  // Events as the counters should see them
  bit          count_enabled;
  longint      count_loads;
  longint      count_misses;
  longint      count_fills;
  longint      count_bad_fills;
  longint      count_certain_hits;

  // Residency model
  l1t_cache_model cache;
  longint      certain_hits;
  longint      miss_events;
  longint      fill_events;
  bit          ready_seen_after_reset;

  // MSHR limit in force for the L2 checks, and the time a setting takes to cross
  real         crossing_ns;
  int          limit_register;
  bit          limit_pending;
  int          limit_target;
  longint      limit_change_cycle;

  // Drain of one entry
  bit          drain_active;
  bit [19:0]   drain_waiters [$];
  longint      drain_last_cycle;
  int          drain_gap_bound;
  int          drain_gap_max;

  // Latency figures
  int          hit_latency_max;
  int          fill_latency_max;
  int          fill_latency_bound;
  int          hit_latency_bound;
  bit          timed_bounds;
  longint      last_progress_cycle;
  int          hang_cycles;

  // Report an error and stop after too many
  function void fail(string text);
    errors++;
    if (errors <= max_errors) begin
      $display("[%0t] BENCH ERROR %s", $time, text);
    end
  endfunction

  function void note(string text);
    $display("[%0t] %s", $time, text);
  endfunction

  // Collect errors that the models found
  function void drain_model_messages();
    while (board.messages.size() > 0) begin
      fail(board.messages.pop_front());
    end
    while (l2.messages.size() > 0) begin
      fail(l2.messages.pop_front());
    end
  endfunction

  // Build a load with random threads that need the given sectors
  function l1t_request make_load(line_t line, bit [3:0] sectors, string label = "");
    l1t_request request;
    bit [31:0] mask;
    mask = $urandom;
    if ($countones(mask) < 4) begin
      mask = mask | 32'h8000_0007;
    end
    request = new(($urandom_range(1) != 0) ? KIND_LOAD_TEX : KIND_LOAD_LSU, line, mask, '0);
    request.spread_offsets(sectors);
    request.dest = next_dest;
    request.label = label;
    next_dest++;
    return request;
  endfunction

  function l1t_request make_invalidate(line_t line, bit all_lines = 1'b0);
    l1t_request request;
    request = new(all_lines ? KIND_INVAL_ALL : KIND_INVAL_LINE, line, $urandom, {5{$urandom}});
    request.sectors = '0;
    request.dest = next_dest;
    request.label = all_lines ? "invalidate all" : "invalidate";
    next_dest++;
    return request;
  endfunction

  task send(l1t_request request);
    request_queue.push_back(request);
  endtask

  // Offer a request at an exact edge, after those already timed
  task send_timed(longint edge_number, l1t_request request);
    request.offer_cycle = edge_number;
    timed_requests.push_back(request);
  endtask

  task send_load(line_t line, bit [3:0] sectors, string label = "");
    send(make_load(line, sectors, label));
  endtask

  task send_invalidate(line_t line);
    send(make_invalidate(line));
  endtask

  task send_invalidate_all();
    send(make_invalidate('0, 1'b1));
  endtask

  // Monitor at every core edge
  task monitor_edge(longint now);
    string where;
    l1t_request done;
    int latency;
    bit suspect;

    // Track the core reset
    if (pins.rst_n === 1'b0) begin
      core_reset_edges++;
      core_release_edges = 0;
      core_in_reset = 1'b1;
      ready_seen_after_reset = 1'b0;
    end else if (core_in_reset) begin
      core_release_edges++;
      if (core_release_edges > 2) begin
        core_in_reset = 1'b0;
        core_reset_edges = 0;
      end
    end else begin
      core_release_edges++;
    end
    if (!checks_on) return;

    // Outputs fall with rst_n, so they must rest from the first edge after it falls
    if (core_in_reset) begin
      where = $sformatf("while the core is in reset (edge %0d after rst_n fell, %0d after it rose)", core_reset_edges,
                        core_release_edges);
      if (pins.req_ready !== 1'b0) fail({"req_ready is high ", where});
      if (pins.rsp_valid !== 1'b0) fail({"rsp_valid is high ", where});
      if (pins.miss_valid !== 1'b0) fail({"miss_valid is high ", where});
      if (pins.fill_valid === 1'b1) fills_in_reset++;
      miss_prev_stalled = 1'b0;
      return;
    end

    // Control outputs must be known
    if ($isunknown({pins.req_ready, pins.rsp_valid, pins.miss_valid})) begin
      fail($sformatf("control output unknown: req_ready=%b rsp_valid=%b miss_valid=%b", pins.req_ready, pins.rsp_valid,
                     pins.miss_valid));
    end

    // Ready must return soon after a reset
    if (pins.req_ready === 1'b1) ready_seen_after_reset = 1'b1;
    if (!ready_seen_after_reset && core_release_edges == 5) begin
      fail("req_ready still low 4 cycles after the core reset was released");
    end

    // Hold a stalled miss steady
    if (miss_prev_stalled) begin
      if (pins.miss_valid !== 1'b1) begin
        fail("miss_valid fell before miss_ready");
      end else if (pins.miss_line !== miss_prev_line || pins.miss_sectors !== miss_prev_sectors || pins.miss_id !== miss_prev_id) begin
        fail($sformatf("stalled miss changed from id %0d line %09h sectors %04b to id %0d line %09h sectors %04b",
                       miss_prev_id, miss_prev_line, miss_prev_sectors, pins.miss_id, pins.miss_line, pins.miss_sectors));
      end
    end
    miss_prev_stalled = (pins.miss_valid === 1'b1) && (pins.miss_ready !== 1'b1);
    miss_prev_line = pins.miss_line;
    miss_prev_sectors = pins.miss_sectors;
    miss_prev_id = pins.miss_id;

    // Take miss requests before requests of this edge, so that an invalidate here is later
    if (pins.miss_valid === 1'b1 && pins.miss_ready === 1'b1) begin
      if ((pins.miss_sectors & ~board.sectors_wanted(pins.miss_line)) != 4'b0000) begin
        fail($sformatf("miss id %0d line %09h sectors %04b, loads in flight want only %04b", pins.miss_id, pins.miss_line,
                       pins.miss_sectors, board.sectors_wanted(pins.miss_line)));
      end
      for (int s = 0; s < SECTORS; s++) begin
        if (pins.miss_sectors[s] && board.only_hits_want(pins.miss_line, s)) begin
          fail($sformatf("miss id %0d line %09h requests sector %0d that only certain hits want", pins.miss_id,
                         pins.miss_line, s));
        end
      end
      suspect = cache.last_invalidate(pins.miss_line) >= 0 &&
                board.accepted_before(pins.miss_line, cache.last_invalidate(pins.miss_line) + 1);
      if (trace) note($sformatf("cycle %0d miss id %0d line %09h sectors %04b", now, pins.miss_id, pins.miss_line,
                                pins.miss_sectors));
      l2.accept_miss(now, pins.miss_line, pins.miss_sectors, int'(pins.miss_id), suspect);
      line_misses[pins.miss_line] = (line_misses.exists(pins.miss_line) ? line_misses[pins.miss_line] : 0) + 1;
      line_last_miss_cycle[pins.miss_line] = now;
      line_last_miss_id[pins.miss_line] = int'(pins.miss_id);
      line_miss_sectors[pins.miss_line].push_back(pins.miss_sectors);
      miss_events++;
      if (count_enabled) count_misses++;
    end

    // Accept requests
    if (pins.req_valid === 1'b1 && pins.req_ready === 1'b1 && current_request != null) begin
      if (current_request.is_load()) begin
        current_request.expect_hit = cache.certain_hit(current_request.line, current_request.sectors, now) &&
                                     l2.pending_for_line(current_request.line) == 0 &&
                                     !(current_fill != null && current_fill.line == current_request.line) &&
                                     board.uncertain_for_line(current_request.line) == 0;
        if (current_request.expect_hit) certain_hits++;
        // Count the line in its set from acceptance, because its miss may come after later loads
        cache.note_line(current_request.line);
        accepted_loads++;
        if (count_enabled) count_loads++;
        if (count_enabled && current_request.expect_hit) count_certain_hits++;
      end else if (current_request.kind == KIND_INVAL_LINE) begin
        cache.invalidate_line(current_request.line, now);
      end else begin
        cache.invalidate_all(now);
      end
      board.accept(current_request, now);
      if (trace) note($sformatf("cycle %0d accept %s%s", now, current_request.describe(),
                                current_request.expect_hit ? " certain hit" : ""));
      accepted_requests++;
      current_request = null;
    end
    if (pins.req_valid === 1'b1) offered_cycles++;

    // Check responses
    if (pins.rsp_valid === 1'b1) begin
      done = board.respond(now, pins.rsp_data, pins.rsp_mask, pins.rsp_offset, pins.rsp_dest);
      if (trace) note($sformatf("cycle %0d response dest %05h", now, pins.rsp_dest));
      last_progress_cycle = now;
      if (done != null) begin
        latency = int'(now - 1 - done.accept_cycle);
        if (done.latency_bound > 0 && latency > done.latency_bound) begin
          fail($sformatf("%s took %0d cycles, bound %0d", done.describe(), latency, done.latency_bound));
        end
        if (done.expect_hit) begin
          if (latency > hit_latency_max) hit_latency_max = latency;
          if (hit_latency_bound > 0 && latency > hit_latency_bound) begin
            fail($sformatf("hit %s took %0d cycles, bound %0d", done.describe(), latency, hit_latency_bound));
          end
        end
        l2.note_first_response(done.line, now, fill_latency_bound, done.describe());
        check_drain(done, now);
      end
    end

    // Judge first waiters once nothing accepted before them is left
    for (int i = l2.unsettled.size() - 1; i >= 0; i--) begin
      if (!board.accepted_before(l2.unsettled[i].line, l2.unsettled[i].response_cycle)) begin
        settle_fill_latency(l2.unsettled[i]);
        l2.unsettled.delete(i);
      end
    end

    // Book the fill sampled at this edge
    if (pins.fill_valid === 1'b1 && current_fill != null) begin
      if (trace) note($sformatf("cycle %0d fill id %0d sector %0d line %09h%s", now, current_fill.id,
                                current_fill.sector, current_fill.line, current_fill.bad ? " bad" : ""));
      void'(l2.deliver(current_fill, now));
      if (!current_fill.bad) begin
        cache.fill(current_fill.line, current_fill.sector, now, current_fill.miss_cycle, current_fill.suspect);
      end
      fill_events++;
      if (count_enabled && current_fill.bad) count_bad_fills++;
      if (count_enabled && !current_fill.bad) count_fills++;
      current_fill = null;
    end

    // Apply a lowered MSHR limit once older loads are gone
    if (limit_pending && !board.accepted_before_any(limit_change_cycle)) begin
      l2.mshr_limit = limit_target;
      limit_pending = 1'b0;
    end

    // Catch a hang
    if (board.pending_loads() == 0) last_progress_cycle = now;
    if (hang_cycles > 0 && now - last_progress_cycle > hang_cycles) begin
      fail($sformatf("no response for %0d cycles with %0d loads in flight", hang_cycles, board.pending_loads()));
      print_pending();
      last_progress_cycle = now;
    end
    drain_model_messages();
  endtask

  function void settle_fill_latency(l1t_l2_entry entry);
    if (entry.latency > fill_latency_max) fill_latency_max = entry.latency;
    if (entry.bound > 0 && entry.latency > entry.bound) begin
      fail($sformatf("first waiter %s came %0d cycles after its completing fill, bound %0d", entry.what,
                     entry.latency, entry.bound));
    end
  endfunction

  // Follow the waiters of one entry as it drains
  task track_drain(bit [19:0] dests [$]);
    drain_waiters = dests;
    drain_last_cycle = -1;
    drain_active = 1'b1;
  endtask

  function void check_drain(l1t_request done, longint now);
    int index;
    if (!drain_active) return;
    index = -1;
    foreach (drain_waiters[i]) begin
      if (drain_waiters[i] == done.dest) index = i;
    end
    if (index < 0) return;
    drain_waiters.delete(index);
    if (drain_last_cycle >= 0 && drain_gap_bound > 0 && now - drain_last_cycle > drain_gap_bound) begin
      fail($sformatf("drained response %s came %0d cycles after the previous one, bound %0d", done.describe(),
                     now - drain_last_cycle, drain_gap_bound));
    end
    if (drain_last_cycle >= 0 && now - drain_last_cycle > drain_gap_max) drain_gap_max = int'(now - drain_last_cycle);
    drain_last_cycle = now;
    if (drain_waiters.size() == 0) drain_active = 1'b0;
  endfunction

  // Choose the inputs for the next edge
  task drive_edge(longint next);
    // Requests, those for an exact edge first
    if (current_request == null && timed_requests.size() > 0 && !pins.scan_en) begin
      if (timed_requests[0].offer_cycle <= next) current_request = timed_requests.pop_front();
    end
    if (current_request == null && request_queue.size() > 0 && !pins.scan_en) begin
      if (offer_percent >= 100 || $urandom_range(99) < offer_percent) begin
        current_request = request_queue.pop_front();
      end
    end
    if (current_request != null) begin
      stage_req_valid  = 1'b1;
      stage_req_kind   = current_request.kind;
      stage_req_line   = current_request.line;
      stage_req_mask   = current_request.mask;
      stage_req_offset = current_request.offset;
      stage_req_dest   = current_request.dest;
    end else begin
      stage_req_valid = 1'b0;
      if (junk_inputs) begin
        stage_req_kind   = 2'($urandom);
        stage_req_line   = {3'($urandom), $urandom};
        stage_req_mask   = $urandom;
        stage_req_offset = {5{$urandom}};
        stage_req_dest   = 20'($urandom);
      end
    end

    // Miss backpressure
    if (miss_stall_every > 0 && (next % miss_stall_every) < miss_stall_cycles) begin
      stage_miss_ready = 1'b0;
    end else if (miss_ready_percent >= 100) begin
      stage_miss_ready = 1'b1;
    end else begin
      stage_miss_ready = ($urandom_range(99) < miss_ready_percent);
    end

    // Fills, with noise while rst_n is low to show that they are ignored
    if (core_in_reset || pins.scan_en || pins.rst_n !== 1'b1) begin
      current_fill = null;
    end else begin
      current_fill = l2.next_fill(next);
    end
    if (reset_fill_noise && pins.rst_n === 1'b0) begin
      stage_fill_valid  = 1'b1;
      stage_fill_id     = 8'($urandom_range(mshr_entries - 1));
      stage_fill_sector = 2'($urandom);
      stage_fill_data   = {8{$urandom}};
    end else if (current_fill != null) begin
      stage_fill_valid  = 1'b1;
      stage_fill_id     = 8'(current_fill.id);
      stage_fill_sector = 2'(current_fill.sector);
      if (current_fill.bad) begin
        stage_fill_data = {8{$urandom}};
      end else begin
        stage_fill_data = memory.sector_data(current_fill.line, current_fill.version, current_fill.sector);
      end
    end else begin
      stage_fill_valid = 1'b0;
      if (junk_inputs) begin
        stage_fill_id     = 8'($urandom);
        stage_fill_sector = 2'($urandom);
        stage_fill_data   = {8{$urandom}};
      end
    end
  endtask

  // Monitor an edge, then choose the inputs for the next one
  task core_edge();
    cycle++;
    monitor_edge(cycle);
    drive_edge(cycle + 1);
  endtask

  // Check the APB outputs at every APB edge
  function void apb_edge();
    pcycle++;
    if (trace && pins.apb_psel === 1'b1) begin
      note($sformatf("apb edge %0d addr %03h write %0d enable %0d ready %0d error %0d rdata %08h", pcycle, pins.apb_paddr,
                     pins.apb_pwrite, pins.apb_penable, pins.apb_pready, pins.apb_pslverr, pins.apb_prdata));
    end
    check_apb_edge();
  endfunction

  function void check_apb_edge();
    if (pins.presetn === 1'b0) begin
      apb_release_edges = 0;
      apb_in_reset = 1'b1;
    end else begin
      apb_release_edges++;
      // The domain leaves reset at the second edge after release at the earliest, so the value sampled at
      // the third edge still comes from a flop in reset.
      if (apb_release_edges > 3) begin
        apb_in_reset = 1'b0;
      end
    end
    if (checks_on && !pins.scan_en) begin
      if (apb_in_reset && pins.apb_pready !== 1'b0) begin
        fail("apb_pready is high while the APB domain is in reset");
      end
      if (!apb_in_reset && pins.apb_pslverr === 1'b1 && !(pins.apb_psel === 1'b1 && pins.apb_penable === 1'b1 && pins.apb_pready === 1'b1)) begin
        fail("apb_pslverr is high outside the completing cycle of a transfer");
      end
      if (!apb_in_reset && pins.apb_psel === 1'b1 && $isunknown(pins.apb_pready)) begin
        fail("apb_pready unknown during a transfer");
      end
    end
  endfunction

  // Drive and sample APB on falling edges, where the slave's flops are steady. A transfer is abandoned when
  // presetn falls after it started.
  task apb_transfer(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata,
                    output bit slverr, output bit completed, output int waits);
    bit running;
    completed = 1'b0;
    rdata = '0;
    slverr = 1'b0;
    waits = 0;
    @(negedge pins.pclk);
    running = (pins.presetn === 1'b1);
    slow.apb_psel    = 1'b1;
    slow.apb_penable = 1'b0;
    slow.apb_pwrite  = write;
    slow.apb_paddr   = address;
    slow.apb_pwdata  = write ? wdata : $urandom;
    push_pins();
    @(negedge pins.pclk);
    slow.apb_penable = 1'b1;
    push_pins();
    forever begin
      if (pins.presetn !== 1'b1 && running) break;
      if (pins.presetn === 1'b1) running = 1'b1;
      // The value here is the one that the next rising edge samples
      if (pins.apb_pready === 1'b1) begin
        rdata = pins.apb_prdata;
        slverr = pins.apb_pslverr;
        completed = 1'b1;
        if (!write && $isunknown(pins.apb_prdata)) fail($sformatf("apb_prdata unknown at %03h", address));
        if ($isunknown(pins.apb_pslverr)) fail($sformatf("apb_pslverr unknown at %03h", address));
        @(negedge pins.pclk);
        break;
      end
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access of %03h (write %0d) got no apb_pready in 200 cycles", address, write));
        break;
      end
      @(negedge pins.pclk);
    end
    slow.apb_psel    = 1'b0;
    slow.apb_penable = 1'b0;
    slow.apb_pwrite  = 1'($urandom);
    slow.apb_paddr   = 12'($urandom);
    push_pins();
  endtask

  // Wait states that an access may take
  function bit is_core_side(bit [11:0] address);
    return address == REG_STATUS || address == REG_COUNTER_CLEAR ||
           (address >= REG_COUNTER_BASE && address < REG_COUNTER_BASE + 12'h40 && address[2] == 1'b0);
  endfunction

  function bit is_mapped(bit [11:0] address);
    return address[1:0] == 2'b00 &&
           (address <= REG_COUNTER_CLEAR || (address >= REG_COUNTER_BASE && address < REG_COUNTER_BASE + 12'h40));
  endfunction

  task check_waits(bit [11:0] address, int waits);
    if (is_core_side(address)) begin
      if (waits < 2 || waits > 8) fail($sformatf("core-side access of %03h took %0d wait states", address, waits));
    end else if (waits != 0) begin
      fail($sformatf("APB-side access of %03h took %0d wait states", address, waits));
    end
  endtask

  task apb_read(bit [11:0] address, output bit [31:0] data, output bit slverr);
    bit completed;
    int waits;
    apb_transfer(1'b0, address, '0, data, slverr, completed, waits);
    if (!completed) fail($sformatf("APB read of %03h did not complete", address));
    else check_waits(address, waits);
  endtask

  task apb_write(bit [11:0] address, bit [31:0] data, output bit slverr);
    bit completed;
    int waits;
    bit [31:0] unused;
    apb_transfer(1'b1, address, data, unused, slverr, completed, waits);
    if (!completed) fail($sformatf("APB write of %03h did not complete", address));
    else check_waits(address, waits);
  endtask

  // Read a register and expect no error
  task reg_read(bit [11:0] address, output bit [31:0] data);
    bit slverr;
    apb_read(address, data, slverr);
    if (slverr) fail($sformatf("APB read of %03h answered apb_pslverr", address));
  endtask

  task reg_write(bit [11:0] address, bit [31:0] data);
    bit slverr;
    apb_write(address, data, slverr);
    if (slverr) fail($sformatf("APB write of %03h answered apb_pslverr", address));
  endtask

  task reg_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] care = '1, string what = "");
    bit [31:0] data;
    reg_read(address, data);
    if ((data & care) !== (expected & care)) begin
      fail($sformatf("register %03h %s reads %08h, expected %08h under %08h", address, what, data, expected, care));
    end
  endtask

  // Read counter i, low half first so that the high half is its snapshot
  task read_counter(int index, output longint value);
    bit [31:0] low;
    bit [31:0] high;
    reg_read(REG_COUNTER_BASE + 12'(8 * index), low);
    reg_read(REG_COUNTER_BASE + 12'(8 * index + 4), high);
    value = {16'b0, high[15:0], low};
    if (high[31:16] != 16'h0) fail($sformatf("COUNTER%0d_HI reads %08h with bits above 15 set", index, high));
  endtask

  task set_mshr_limit(int limit);
    reg_write(REG_MSHR_LIMIT, 32'(limit));
    limit_register = limit & 255;
    follow_mshr_limit(effective_limit(limit_register));
    // Let the value cross before traffic relies on it
    #(crossing_ns);
  endtask

  function int effective_limit(int value);
    if (value < 1) return 1;
    if (value > mshr_entries) return mshr_entries;
    return value;
  endfunction

  // Loads accepted before a lowered limit arrives may still allocate above it
  function void follow_mshr_limit(int effective);
    if (effective >= l2.mshr_limit) begin
      l2.mshr_limit = effective;
      limit_pending = 1'b0;
    end else begin
      limit_pending = 1'b1;
      limit_target = effective;
      limit_change_cycle = cycle + longint'(crossing_ns / clk_period_ns) + 1;
    end
  endfunction

  task set_count_enable(bit enable);
    reg_write(REG_CONTROL, {31'b0, enable});
    #(crossing_ns);
    count_enabled = enable;
  endtask

  function void clear_event_counts();
    count_loads = 0;
    count_misses = 0;
    count_fills = 0;
    count_bad_fills = 0;
    count_certain_hits = 0;
  endfunction

  // Compare the counters with the traffic, while the block is quiet
  task check_counters(string when);
    longint value [8];
    for (int i = 0; i < 8; i++) read_counter(i, value[i]);
    note($sformatf("%s counters: loads %0d hits %0d misses %0d merges %0d retries %0d replays %0d fills %0d dropped %0d",
                   when, value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7]));
    if (value[EVENT_LOAD] != count_loads) begin
      fail($sformatf("%s: load counter %0d, bench accepted %0d loads", when, value[EVENT_LOAD], count_loads));
    end
    if (value[EVENT_MISS] != count_misses) begin
      fail($sformatf("%s: miss counter %0d, bench took %0d misses", when, value[EVENT_MISS], count_misses));
    end
    if (value[EVENT_FILL] != count_fills) begin
      fail($sformatf("%s: fill counter %0d, bench sent %0d good fills", when, value[EVENT_FILL], count_fills));
    end
    if (value[EVENT_DROPPED] != count_bad_fills) begin
      fail($sformatf("%s: dropped fill counter %0d, bench sent %0d bad fills", when, value[EVENT_DROPPED],
                     count_bad_fills));
    end
    if (value[EVENT_HIT] < count_certain_hits) begin
      fail($sformatf("%s: hit counter %0d below the %0d certain hits", when, value[EVENT_HIT], count_certain_hits));
    end
    if (value[EVENT_HIT] + value[EVENT_MERGE] > value[EVENT_LOAD]) begin
      fail($sformatf("%s: %0d hits and %0d merges exceed %0d loads", when, value[EVENT_HIT], value[EVENT_MERGE],
                     value[EVENT_LOAD]));
    end
    if (value[EVENT_HIT] + value[EVENT_MERGE] + value[EVENT_MISS] < value[EVENT_LOAD]) begin
      fail($sformatf("%s: %0d hits, %0d merges and %0d misses cannot cover %0d loads", when, value[EVENT_HIT],
                     value[EVENT_MERGE], value[EVENT_MISS], value[EVENT_LOAD]));
    end
    check_entries_free(when);
  endtask

  // Every entry frees once its fills and waiters are done
  task check_entries_free(string when);
    bit [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[15:8] != 8'd0) begin
      fail($sformatf("%s: MSHR_IN_USE reads %0d with no load or fill outstanding", when, status[15:8]));
    end
  endtask

  // Wait in core cycles
  task cycles(int count);
    repeat (count) @(negedge pins.clk);
  endtask

  // Wait until every request has its answer
  task wait_quiet(int limit = 20000, string what = "");
    longint start;
    start = cycle;
    while (request_queue.size() > 0 || timed_requests.size() > 0 || current_request != null ||
           board.pending_loads() > 0 || l2.queued_fills() > 0) begin
      @(negedge pins.clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s did not finish in %0d cycles: %0d queued, %0d loads in flight, %0d fills in L2", what,
                       limit, request_queue.size(), board.pending_loads(), l2.queued_fills()));
        print_pending();
        return;
      end
    end
    cycles(4);
  endtask

  function void print_pending();
    int shown;
    shown = 0;
    foreach (board.outstanding[d]) begin
      if (shown < 8) note($sformatf("  in flight: %s", board.outstanding[d].describe()));
      shown++;
    end
  endfunction

  // Wait for the request queue to empty
  task wait_sent(int limit = 20000);
    longint start;
    start = cycle;
    while (request_queue.size() > 0 || timed_requests.size() > 0 || current_request != null) begin
      @(negedge pins.clk);
      if (cycle - start > limit) begin
        fail($sformatf("requests not accepted in %0d cycles, %0d queued", limit, request_queue.size()));
        return;
      end
    end
  endtask

  // Assert the core reset for a time, from any phase
  task pulse_core_reset(real length_ns);
    set_rst_n(1'b0);
    board.reset();
    l2.reset();
    cache.reset();
    drain_active = 1'b0;
    current_fill = null;
    clear_event_counts();
    #(length_ns);
    set_rst_n(1'b1);
    // The core runs at the reset limit until the register value arrives again
    follow_mshr_limit(mshr_entries);
    fork
      begin
        #(crossing_ns + 10.0);
        follow_mshr_limit(effective_limit(limit_register));
      end
    join_none
  endtask

  // Clock edges lie on a 10 ps grid, so a reset pin moves 5 ps off it to avoid a tie with an edge
  task off_grid();
    longint ps;
    ps = longint'($realtime * 1000.0);
    if (ps % 10 == 0) #0.005;
  endtask

  task set_rst_n(logic level);
    off_grid();
    if (trace) note($sformatf("rst_n %0d at %0.3f ns", level, $realtime));
    slow.rst_n = level;
    push_pins();
  endtask

  task set_presetn(logic level);
    off_grid();
    slow.presetn = level;
    push_pins();
  endtask

  task pulse_apb_reset(real length_ns);
    set_presetn(1'b0);
    #(length_ns);
    set_presetn(1'b1);
    limit_register = mshr_entries;
    follow_mshr_limit(mshr_entries);
  endtask

  // Release both resets after the start
  task power_on_reset();
    set_rst_n(1'b0);
    set_presetn(1'b0);
    #50.0;
    checks_on = 1'b1;
    #10.0;
    set_presetn(1'b1);
    #3.1;
    set_rst_n(1'b1);
    // Let both domains leave reset before the first access
    #50.0;
  endtask

  // Read the identity and note the entry count
  task read_identity();
    bit [31:0] id;
    reg_read(REG_ID, id);
    if (id[31:8] !== 24'h4C3154) fail($sformatf("ID reads %08h", id));
    if (id[7:0] >= 8'd48 && id[7:0] <= 8'd160) begin
      mshr_entries = id[7:0];
    end else begin
      fail($sformatf("ID names %0d MSHR entries", id[7:0]));
    end
    l2.mshr_entries = mshr_entries;
    l2.mshr_limit = mshr_entries;
    limit_register = mshr_entries;
  endtask

  // Configure the L2 model
  task set_l2(int latency, int fill_interval, int jitter = 0, bit shuffle = 1'b0);
    l2.latency = latency;
    l2.fill_interval = fill_interval;
    l2.jitter = jitter;
    l2.shuffle = shuffle;
    // The latency bounds hold only with at most one fill in four cycles
    if (timed_bounds) begin
      hit_latency_bound = (fill_interval >= 4) ? 7 : 0;
      fill_latency_bound = (fill_interval >= 4) ? 6 : 0;
      drain_gap_bound = (fill_interval >= 4) ? 17 : 0;
    end
  endtask

  function int misses_of(line_t line);
    return line_misses.exists(line) ? line_misses[line] : 0;
  endfunction

  task expect_misses(line_t line, int expected, string what);
    if (misses_of(line) != expected) begin
      fail($sformatf("%s: line %09h had %0d miss requests, expected %0d", what, line, misses_of(line), expected));
    end
  endtask

  // Wait for a core edge number
  task wait_cycle(longint target);
    while (cycle < target) @(negedge pins.clk);
  endtask

  // Wait until a line has had a number of misses
  task wait_misses(line_t line, int count, int limit = 5000);
    longint start;
    start = cycle;
    while (misses_of(line) < count) begin
      @(negedge pins.clk);
      if (cycle - start > limit) begin
        fail($sformatf("line %09h had %0d misses after %0d cycles, expected %0d", line, misses_of(line), limit, count));
        return;
      end
    end
  endtask

  // Load lines whole and wait until they are resident
  task warm_lines(line_t lines [$], string label = "warm");
    foreach (lines[i]) send_load(lines[i], 4'b1111, label);
    wait_quiet(40000, label);
  endtask

  // Pick a line and sectors from a pool
  function l1t_request pool_load(line_t pool [$], bit [3:0] sectors, string label);
    return make_load(pool[$urandom_range(pool.size() - 1)], sectors, label);
  endfunction

  function bit [3:0] random_sectors();
    bit [3:0] sectors;
    sectors = 4'($urandom);
    if (sectors == 4'b0000) sectors = 4'b0001 << $urandom_range(3);
    return sectors;
  endfunction

  // Lines of new tags in a range of sets
  function line_t stream_line(int index, int first_set, int sets, int base_tag);
    return make_line(base_tag + index / sets, first_set + index % sets);
  endfunction

  // Test sequences
  `include "l1t_case_workload.svh"
  `include "l1t_case_shift.svh"
  `include "l1t_case_resets.svh"
  `include "l1t_case_random.svh"
  `include "l1t_case_directed.svh"
  `include "l1t_case_stalls.svh"
  `include "l1t_case_registers.svh"
  `include "l1t_case_review.svh"

  task finish_run();
    if (finished) return;
    finished = 1'b1;
    drain_model_messages();
    if (fills_in_reset > 0) note($sformatf("%0d fills were driven while the core was in reset", fills_in_reset));
    note($sformatf("run %s: %0d loads, %0d invalidates, %0d responses, %0d misses, %0d fills, %0d errors",
                   test_name, board.loads, board.invalidates, board.responses, l2.misses, l2.fills_sent, errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // Run the chosen test
  task run();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 0.8333;

    // Quiet inputs
    slow = '0;
    push_pins();
    stage_req_valid = 1'b0;
    stage_req_kind = '0;
    stage_req_line = '0;
    stage_req_mask = '0;
    stage_req_offset = '0;
    stage_req_dest = '0;
    stage_miss_ready = 1'b0;
    stage_fill_valid = 1'b0;
    stage_fill_id = '0;
    stage_fill_sector = '0;
    stage_fill_data = '0;

    // Bench state
    errors = 0;
    max_errors = 30;
    cycle = 0;
    pcycle = 0;
    checks_on = 1'b0;
    finished = 1'b0;
    next_dest = '0;
    mshr_entries = 128;
    core_reset_edges = 0;
    core_release_edges = 0;
    core_in_reset = 1'b1;
    apb_release_edges = 0;
    apb_in_reset = 1'b1;
    current_request = null;
    current_fill = null;
    offer_percent = 100;
    junk_inputs = 1'b0;
    accepted_requests = 0;
    accepted_loads = 0;
    offered_cycles = 0;
    miss_ready_percent = 100;
    miss_stall_cycles = 0;
    miss_stall_every = 0;
    miss_prev_stalled = 1'b0;
    fills_in_reset = 0;
    reset_fill_noise = 1'b0;
    hit_latency_max = 0;
    fill_latency_max = 0;
    certain_hits = 0;
    miss_events = 0;
    fill_events = 0;
    ready_seen_after_reset = 1'b0;
    crossing_ns = 90.0;
    limit_register = 128;
    limit_pending = 1'b0;
    limit_target = 128;
    limit_change_cycle = 0;
    drain_active = 1'b0;
    drain_last_cycle = -1;
    drain_gap_bound = 17;
    drain_gap_max = 0;
    count_enabled = 1'b1;
    clear_event_counts();
    fill_latency_bound = 0;
    hit_latency_bound = 0;
    timed_bounds = 1'b0;
    last_progress_cycle = 0;
    hang_cycles = 30000;

    #0.01;
    void'($urandom(seed));
    memory = new($urandom);
    board = new(memory);
    l2 = new(memory);
    cache = new();
    note($sformatf("run %s seed %0d, core period %0.4f ns", test_name, seed, clk_period_ns));

    power_on_reset();
    read_identity();

    case (test_name)
      "workload":       run_workload();
      "shift_workload": run_shift_workload();
      "reset_core":     run_reset_core();
      "reset_apb":      run_reset_apb();
      "reset_both":     run_reset_both();
      "random":         run_random();
      "narrow":         run_narrow();
      "directed":       run_directed();
      "stalls":         run_stalls();
      "registers":      run_registers();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

endclass

module l1t_tb;

  l1t_bench_if pins ();
  l1t_bench    bench;

  // Clocks and inputs of the block, driven only here
  logic          clk_func;
  logic          pclk_func;
  logic          clk_shift;
  logic          shift_clocks;
  logic          clk;
  logic          pclk;
  logic          rst_n;
  logic          presetn;
  logic          scan_en;
  logic [23:0]   scan_in;
  logic          req_valid;
  logic [1:0]    req_kind;
  logic [34:0]   req_line;
  logic [31:0]   req_mask;
  logic [159:0]  req_offset;
  logic [19:0]   req_dest;
  logic          miss_ready;
  logic          fill_valid;
  logic [7:0]    fill_id;
  logic [1:0]    fill_sector;
  logic [255:0]  fill_data;
  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;

  assign clk  = shift_clocks ? clk_shift : clk_func;
  assign pclk = shift_clocks ? clk_shift : pclk_func;

  tanglang_l1t dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .req_valid    (req_valid),
    .req_ready    (pins.req_ready),
    .req_kind     (req_kind),
    .req_line     (req_line),
    .req_mask     (req_mask),
    .req_offset   (req_offset),
    .req_dest     (req_dest),
    .rsp_valid    (pins.rsp_valid),
    .rsp_data     (pins.rsp_data),
    .rsp_mask     (pins.rsp_mask),
    .rsp_offset   (pins.rsp_offset),
    .rsp_dest     (pins.rsp_dest),
    .miss_valid   (pins.miss_valid),
    .miss_ready   (miss_ready),
    .miss_line    (pins.miss_line),
    .miss_sectors (pins.miss_sectors),
    .miss_id      (pins.miss_id),
    .fill_valid   (fill_valid),
    .fill_id      (fill_id),
    .fill_sector  (fill_sector),
    .fill_data    (fill_data),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (pins.apb_prdata),
    .apb_pready   (pins.apb_pready),
    .apb_pslverr  (pins.apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (pins.scan_out)
  );

  // Let the bench read back what it drives
  assign pins.clk_func     = clk_func;
  assign pins.pclk_func    = pclk_func;
  assign pins.clk_shift    = clk_shift;
  assign pins.shift_clocks = shift_clocks;
  assign pins.clk          = clk;
  assign pins.pclk         = pclk;
  assign pins.rst_n        = rst_n;
  assign pins.presetn      = presetn;
  assign pins.scan_en      = scan_en;
  assign pins.scan_in      = scan_in;
  assign pins.req_valid    = req_valid;
  assign pins.req_kind     = req_kind;
  assign pins.req_line     = req_line;
  assign pins.req_mask     = req_mask;
  assign pins.req_offset   = req_offset;
  assign pins.req_dest     = req_dest;
  assign pins.miss_ready   = miss_ready;
  assign pins.fill_valid   = fill_valid;
  assign pins.fill_id      = fill_id;
  assign pins.fill_sector  = fill_sector;
  assign pins.fill_data    = fill_data;
  assign pins.apb_psel     = apb_psel;
  assign pins.apb_penable  = apb_penable;
  assign pins.apb_pwrite   = apb_pwrite;
  assign pins.apb_paddr    = apb_paddr;
  assign pins.apb_pwdata   = apb_pwdata;

  // Generate the functional clocks on a 10 ps grid, APB unrelated to the core
  initial begin
    real period_ns;
    real half_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8333;
    half_ns = $floor(period_ns * 50.0 + 0.5) / 100.0;
    clk_func = 1'b0;
    #0.1;
    forever begin
      #(half_ns);
      clk_func = ~clk_func;
    end
  end

  initial begin
    pclk_func = 1'b0;
    #3.21;
    forever begin
      #5.0;
      pclk_func = ~pclk_func;
    end
  end

  // Generate the shift clock for both pins
  initial begin
    clk_shift = 1'b0;
    forever begin
      #1.25;
      clk_shift = ~clk_shift;
    end
  end

  // Hand every edge to the bench
  always @(posedge clk) begin
    if (bench != null) bench.core_edge();
  end

  always @(posedge pclk) begin
    if (bench != null) bench.apb_edge();
  end

  // Drive the core inputs that the bench chose at the last rising edge
  always @(negedge clk) begin
    if (bench != null) begin
      req_valid   = bench.stage_req_valid;
      req_kind    = bench.stage_req_kind;
      req_line    = bench.stage_req_line;
      req_mask    = bench.stage_req_mask;
      req_offset  = bench.stage_req_offset;
      req_dest    = bench.stage_req_dest;
      miss_ready  = bench.stage_miss_ready;
      fill_valid  = bench.stage_fill_valid;
      fill_id     = bench.stage_fill_id;
      fill_sector = bench.stage_fill_sector;
      fill_data   = bench.stage_fill_data;
    end
  end

  // Apply the other inputs when the bench asks for them
  initial begin
    l1t_slow_pins_t value;
    {req_valid, req_kind, req_line, req_mask, req_offset, req_dest} = '0;
    {miss_ready, fill_valid, fill_id, fill_sector, fill_data} = '0;
    {rst_n, presetn, shift_clocks, scan_en, scan_in} = '0;
    {apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata} = '0;
    bench = new();
    bench.pins = pins;
    fork
      bench.run();
    join_none
    forever begin
      bench.pin_box.get(value);
      rst_n        = value.rst_n;
      presetn      = value.presetn;
      shift_clocks = value.shift_clocks;
      scan_en      = value.scan_en;
      scan_in      = value.scan_in;
      apb_psel     = value.apb_psel;
      apb_penable  = value.apb_penable;
      apb_pwrite   = value.apb_pwrite;
      apb_paddr    = value.apb_paddr;
      apb_pwdata   = value.apb_pwdata;
    end
  end

  // Stop a run that went on too long
  initial begin
    real limit_ns;
    if (!$value$plusargs("watchdog_ns=%f", limit_ns)) limit_ns = 2_000_000.0;
    #(limit_ns);
    bench.fail($sformatf("watchdog: run %s still going at %0t", bench.test_name, $time));
    bench.finish_run();
  end

endmodule
