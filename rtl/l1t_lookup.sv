// Request pipeline Q to C

module l1t_lookup
  import l1t_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset_n,

  // Request port
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [1:0]              req_kind,
  input  logic [LINE_BITS-1:0]    req_line,
  input  logic [31:0]             req_mask,
  input  logic [159:0]            req_offset,
  input  logic [19:0]             req_dest,

  // MSHR search and entry
  output logic                    search_load,
  output logic [LINE_BITS-1:0]    search_line,
  output logic                    match_load,
  output logic                    bypass_same_line,
  input  logic                    found,
  input  logic [ID_BITS-1:0]      found_id,
  input  logic [1:0]              found_way,
  input  logic [SECTORS-1:0]      found_requested,
  input  logic [SECTORS-1:0]      found_received,
  input  logic                    found_dropped,
  input  logic                    found_draining,
  input  logic [SLOT_BITS-1:0]    found_tail,
  input  logic                    entry_free,
  input  logic [ID_BITS-1:0]      alloc_id,

  // MSHR updates
  output logic                    alloc_valid,
  output logic [LINE_BITS-1:0]    alloc_line,
  output logic [1:0]              alloc_way,
  output logic [SECTORS-1:0]      alloc_requested,
  output logic [SECTORS-1:0]      alloc_received,
  output logic                    alloc_tag_written,
  output logic                    merge_valid,
  output logic [SECTORS-1:0]      merge_add,
  output logic                    drop_line,
  output logic                    drop_all,

  // Tags
  output logic                    tag_read_enable,
  output logic [SET_BITS-1:0]     tag_read_set,
  output logic                    request_valid,
  output logic [SET_BITS-1:0]     request_set,
  output logic [TAG_BITS-1:0]     request_tag,
  input  logic [WAYS-1:0]         way_match,
  output logic                    tag_create_valid,
  output logic [1:0]              tag_create_way,
  input  logic                    tag_nearly_full,

  // Set state
  output logic [SET_BITS-1:0]     capture_set,
  output logic [SETS-1:0]         capture_vector,
  input  logic [WAYS*SECTORS-1:0] held_valid,
  input  logic [WAYS-1:0]         held_lock,
  input  logic [2:0]              held_lru,
  output logic [WAYS-1:0]         touch_ways,
  output logic [WAYS-1:0]         lock_ways,
  output logic [WAYS-1:0]         clear_ways,
  output logic                    clear_all,

  // Waiters
  input  logic                    slot_available,
  output logic                    append_valid,
  output payload_t                append_payload,
  output logic                    link_valid,
  output logic [SLOT_BITS-1:0]    link_tail,

  // Miss queue
  input  logic                    miss_full,
  output logic                    miss_push,
  output logic [LINE_BITS-1:0]    miss_push_line,
  output logic [SECTORS-1:0]      miss_push_sectors,
  output logic [ID_BITS-1:0]      miss_push_id,

  // Read for D
  output logic                    c_advance,
  output logic                    c_read,
  output logic [1:0]              c_way,
  output logic [SECTORS-1:0]      c_sectors,
  output payload_t                c_payload,
  input  logic                    stall,

  // Fill accepted in F2
  input  logic                    f2_accept,
  input  logic [ID_BITS-1:0]      f2_id,

  // Withheld cycles and wake events
  input  logic                    withhold_first,
  input  logic                    withhold_tag,
  input  logic                    withhold_starved,
  output logic                    slot_certain,
  output logic                    slot_reserved,
  input  logic                    free_event,
  input  logic                    drain_event,
  input  logic                    miss_event,

  output logic                    event_accept,
  output logic                    event_hit,
  output logic                    event_merge,
  output logic                    event_retry
);

  localparam logic [1:0] CAUSE_NONE = 2'd0;
  localparam logic [1:0] CAUSE_FREE = 2'd1;
  localparam logic [1:0] CAUSE_WAITER = 2'd2;
  localparam logic [1:0] CAUSE_MISS = 2'd3;

  typedef struct packed {
    logic [LINE_BITS-1:0] line;
    payload_t             payload;
    logic [1:0]           cause;
    logic                 eligible;
  } retry_t;

  logic                 ready_q;
  logic                 bubble_q;
  logic                 starved_q;
  logic                 first_extra_q;
  logic                 q_reserved_q;
  logic                 t_reserved_q;
  logic                 d_reserved_q;
  logic                 reenter_q;
  logic                 skid_valid_q;
  request_t             skid_request_q;
  logic                 q_valid_q;
  request_t             q_request_q;
  logic [SETS-1:0]      q_set_vector_q;
  logic [SETS-1:0]      q_set_vector_next;
  logic                 t_valid_q;
  request_t             t_request_q;
  logic [SECTORS-1:0]   t_needed_q;
  retry_t               retry_q [RETRY_DEPTH];
  logic [2:0]           retry_count_q;

  logic                 accept;
  logic                 q_free;
  logic                 reenter;
  request_t             retry_request;
  request_t             q_request_next;
  logic                 q_valid_next;
  logic                 skid_valid_next;
  logic [SECTORS-1:0]   q_needed;
  logic                 fire;

  // Front end: skid register, Q and re-entry
  assign accept = req_valid && ready_q;
  // An empty Q slot made for a starved drained response stays empty through a stall, so it is not lost
  assign q_free = !stall || (!q_valid_q && !q_reserved_q);

  logic                 retry_any;
  logic [2:0]           retry_pick;

  always_comb begin
    retry_any = 1'b0;
    retry_pick = '0;
    for (int i = RETRY_DEPTH - 1; i >= 0; i--) begin
      if (3'(i) < retry_count_q && retry_q[i].eligible) begin
        retry_any = 1'b1;
        retry_pick = 3'(i);
      end
    end
  end

  assign retry_request.kind = 2'd0;
  assign retry_request.line = retry_q[retry_pick].line;
  assign retry_request.payload = retry_q[retry_pick].payload;
  assign reenter = q_free && !skid_valid_q && reenter_q && retry_any;

  // Select Q's data without req_valid, which arrives late; only the valid flags use it
  always_comb begin
    q_request_next = q_request_q;
    q_valid_next = q_valid_q;
    if (q_free) begin
      q_valid_next = skid_valid_q || accept || reenter;
      if (skid_valid_q) begin
        q_request_next = skid_request_q;
      end else if (reenter_q) begin
        q_request_next = retry_request;
      end else begin
        q_request_next = {req_kind, req_line, req_mask, req_offset, req_dest};
      end
    end
  end

  // Decode Q's set from each source beside the select, so T reads the set state by a one-hot vector
  always_comb begin
    q_set_vector_next = q_set_vector_q;
    if (q_free) begin
      if (skid_valid_q) begin
        q_set_vector_next = SETS'(1) << skid_request_q.line[SET_BITS-1:0];
      end else if (reenter_q) begin
        q_set_vector_next = SETS'(1) << retry_request.line[SET_BITS-1:0];
      end else begin
        q_set_vector_next = SETS'(1) << req_line[SET_BITS-1:0];
      end
    end
  end

  assign skid_valid_next = q_free ? (skid_valid_q && accept) : (skid_valid_q || accept);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      skid_valid_q <= 1'b0;
      q_valid_q <= 1'b0;
      t_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_next;
      q_valid_q <= q_valid_next;
      if (!stall) begin
        t_valid_q <= q_valid_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_request_q <= {req_kind, req_line, req_mask, req_offset, req_dest};
    end
    q_request_q <= q_request_next;
    q_set_vector_q <= q_set_vector_next;
  end

  // T: needed sectors, tag read, match vector and set state
  always_comb begin
    q_needed = '0;
    for (int t = 0; t < THREADS; t++) begin
      if (q_request_q.payload.mask[t]) begin
        q_needed[q_request_q.payload.offset[5*t+3 +: 2]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      t_request_q <= q_request_q;
      t_needed_q <= q_needed;
    end
  end

  assign search_load = q_free;
  assign search_line = q_request_next.line;
  assign match_load = !stall;
  assign bypass_same_line = q_request_q.line == t_request_q.line;
  assign tag_read_enable = q_valid_q && !stall;
  assign tag_read_set = q_request_q.line[SET_BITS-1:0];
  assign capture_set = q_request_q.line[SET_BITS-1:0];
  assign capture_vector = q_set_vector_q;
  assign request_valid = t_valid_q;
  assign request_set = t_request_q.line[SET_BITS-1:0];
  assign request_tag = t_request_q.line[LINE_BITS-1:SET_BITS];

  // C: classify
  logic                 is_load;
  logic [WAYS-1:0]      way_has_valid;
  logic [WAYS-1:0]      way_hit;
  logic                 way_found;
  logic [1:0]           way_index;
  logic [SECTORS-1:0]   way_sectors;
  logic [SECTORS-1:0]   missing;
  logic [SECTORS-1:0]   unreceived;
  logic                 f2_named;
  logic                 entry_retry;
  logic                 late_hit;
  logic                 merge_needed;
  logic                 merge_blocked;
  logic                 alloc_needed;
  logic                 alloc_blocked;
  logic                 retry;
  logic                 hit;
  logic                 merge;
  logic                 alloc;
  logic [1:0]           cause;
  logic [WAYS-1:0]      unlocked;
  logic [WAYS-1:0]      empty_way;
  logic                 all_locked;
  logic [1:0]           victim_way;
  logic [WAYS-1:0]      victim_ways;
  logic [WAYS-1:0]      found_ways;
  logic                 victim_pair;
  logic                 victim_within;

  assign is_load = !t_request_q.kind[1];
  assign fire = t_valid_q && !stall;

  always_comb begin
    way_sectors = '0;
    way_index = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_has_valid[w] = |held_valid[SECTORS*w +: SECTORS];
      way_hit[w] = way_match[w] && !held_lock[w] && way_has_valid[w];
      if (way_hit[w]) begin
        way_sectors = way_sectors | held_valid[SECTORS*w +: SECTORS];
        way_index = way_index | 2'(w);
      end
    end
  end

  assign way_found = |way_hit;
  assign missing = t_needed_q & ~way_sectors;
  assign unreceived = t_needed_q & ~found_received;
  // A dropped fill changes no mask, so only an accepted one makes the load retry
  assign f2_named = f2_accept && f2_id == found_id;

  assign entry_retry = found && (found_dropped || f2_named || (found_draining && |unreceived));
  assign late_hit = found && !entry_retry && !(|unreceived);
  assign merge_needed = found && !entry_retry && |unreceived;
  assign merge_add = t_needed_q & ~found_requested;
  assign merge_blocked = !slot_available || (|merge_add && miss_full);
  assign hit = !found && way_found && !(|missing);
  assign alloc_needed = !found && !hit;
  assign alloc_blocked = !entry_free || !slot_available || miss_full || (!way_found && all_locked);
  assign retry = is_load && (entry_retry || (merge_needed && merge_blocked) || (alloc_needed && alloc_blocked));
  assign merge = is_load && merge_needed && !merge_blocked;
  assign alloc = is_load && alloc_needed && !alloc_blocked;

  // Choose the lowest empty unlocked way, else the pseudo-LRU way among the unlocked ones
  assign unlocked = ~held_lock;
  assign all_locked = !(|unlocked);
  assign empty_way = unlocked & ~way_has_valid;
  assign victim_pair = (unlocked[2*held_lru[0]] || unlocked[2*held_lru[0]+1]) ? held_lru[0] : !held_lru[0];
  assign victim_within = unlocked[{victim_pair, held_lru[1+victim_pair]}] ? held_lru[1+victim_pair]
                                                                         : !held_lru[1+victim_pair];

  always_comb begin
    victim_way = {victim_pair, victim_within};
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (empty_way[w]) begin
        victim_way = 2'(w);
      end
    end
  end

  // Record the first cause that can clear
  always_comb begin
    cause = CAUSE_NONE;
    if (found ? (found_dropped || found_draining) : (!entry_free || (!way_found && all_locked))) begin
      cause = CAUSE_FREE;
    end else if (!found || !f2_named) begin
      cause = slot_available ? CAUSE_MISS : CAUSE_WAITER;
    end
  end

  // C: act
  assign alloc_valid = fire && alloc;
  assign alloc_line = t_request_q.line;
  assign alloc_way = way_found ? way_index : victim_way;
  assign alloc_requested = way_sectors | t_needed_q;
  assign alloc_received = way_sectors;
  assign alloc_tag_written = way_found;
  assign merge_valid = fire && merge;
  assign drop_line = fire && t_request_q.kind == KIND_INVALIDATE_LINE && found;
  assign drop_all = fire && t_request_q.kind == KIND_INVALIDATE_ALL;

  assign tag_create_valid = alloc_valid && !way_found;
  assign tag_create_way = victim_way;

  // Give the set state one-hot ways, since the compare already yields a one-hot hit
  assign victim_ways = WAYS'(1) << victim_way;
  assign found_ways = WAYS'(1) << found_way;
  assign lock_ways = alloc_valid ? (way_found ? way_hit : victim_ways) : '0;
  assign touch_ways = !(fire && is_load) ? '0 : (hit ? way_hit : (late_hit ? found_ways : lock_ways));
  assign clear_ways = (alloc_valid && !way_found) ? victim_ways
                    : ((fire && t_request_q.kind == KIND_INVALIDATE_LINE) ? (found ? found_ways : way_hit) : '0);
  assign clear_all = drop_all;

  assign append_valid = alloc_valid || merge_valid;
  assign append_payload = t_request_q.payload;
  assign link_valid = fire && found;
  assign link_tail = found_tail;

  assign miss_push = alloc_valid || (merge_valid && |merge_add);
  assign miss_push_line = t_request_q.line;
  assign miss_push_sectors = alloc ? missing : merge_add;
  assign miss_push_id = alloc ? alloc_id : found_id;

  assign c_advance = !stall;
  assign c_read = t_valid_q && is_load && (hit || late_hit);
  assign c_way = hit ? way_index : found_way;
  assign c_sectors = t_needed_q;
  assign c_payload = t_request_q.payload;

  // Retry queue, oldest first
  logic                 retry_push;
  logic [2:0]           retry_after_pop;
  retry_t               retry_next [RETRY_DEPTH];
  retry_t               retry_kept [RETRY_DEPTH];
  retry_t               retry_popped [RETRY_DEPTH];
  retry_t               retry_new;

  assign retry_push = fire && retry;

  always_comb begin
    retry_new.line = t_request_q.line;
    retry_new.payload = t_request_q.payload;
    retry_new.cause = cause;
    retry_new.eligible = 1'b0;
  end

  function automatic logic woken(logic [1:0] entry_cause);
    case (entry_cause)
      CAUSE_NONE:   woken = 1'b1;
      CAUSE_FREE:   woken = free_event;
      CAUSE_WAITER: woken = drain_event;
      default:      woken = miss_event;
    endcase
  endfunction

  assign retry_after_pop = retry_count_q - {2'd0, reenter};

  // Build the queue with and without a re-entry and select late, because re-entry waits on the stall. The
  // new entry is written behind the last one in every cycle, and only the count waits for C.
  always_comb begin
    for (int i = 0; i < RETRY_DEPTH; i++) begin
      retry_kept[i] = retry_q[i];
      if (retry_count_q == 3'(i)) begin
        retry_kept[i] = retry_new;
      end
      retry_popped[i] = (3'(i) >= retry_pick && i < RETRY_DEPTH - 1) ? retry_q[i+1] : retry_q[i];
      if (retry_count_q == 3'(i + 1)) begin
        retry_popped[i] = retry_new;
      end
      retry_next[i] = reenter ? retry_popped[i] : retry_kept[i];
      retry_next[i].eligible = retry_next[i].eligible || woken(retry_next[i].cause);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      retry_count_q <= 3'd0;
    end else begin
      retry_count_q <= retry_after_pop + {2'd0, retry_push};
    end
  end

  always_ff @(posedge clk) begin
    retry_q <= retry_next;
  end

  // Ready: room for every request in flight, and withheld cycles by priority
  logic [3:0]           in_flight;
  logic                 room;
  logic                 want_bubble;
  logic                 bubble_next;
  logic                 reenter_next;

  assign in_flight = {1'b0, retry_count_q} + {3'd0, skid_valid_q} + {3'd0, q_valid_q} + {3'd0, t_valid_q}
                     + {3'd0, accept};
  assign room = in_flight <= 4'(RETRY_DEPTH - 1) || (fire && !retry && in_flight <= 4'(RETRY_DEPTH));

  // A bubble for a D slot or a tag write holds until it leaves Q empty
  logic                 bubble_taken;

  assign want_bubble = withhold_first || withhold_tag || tag_nearly_full || withhold_starved || first_extra_q;
  assign bubble_taken = bubble_q && q_free && !skid_valid_q;
  assign bubble_next = want_bubble || (bubble_q && !bubble_taken);
  assign reenter_next = retry_any && !bubble_next;

  // Follow the empty slot made for a starved drained response from Q to the D slot, so no first waiter counts
  // it as its own. That slot never serves another D slot request: the walk joins only a new bubble, and a
  // first waiter that asks while it is pending gets one more bubble behind it.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      starved_q <= 1'b0;
      first_extra_q <= 1'b0;
      q_reserved_q <= 1'b0;
      t_reserved_q <= 1'b0;
      d_reserved_q <= 1'b0;
    end else begin
      starved_q <= (withhold_starved && !withhold_first && (!bubble_q || bubble_taken)) || (starved_q && !bubble_taken);
      first_extra_q <= (withhold_first && starved_q && !bubble_taken) || (first_extra_q && !bubble_taken);
      q_reserved_q <= (starved_q && bubble_taken) || (q_reserved_q && stall);
      if (!stall) begin
        t_reserved_q <= q_reserved_q;
        d_reserved_q <= t_reserved_q;
      end
    end
  end

  assign slot_reserved = starved_q || q_reserved_q || t_reserved_q || d_reserved_q;
  assign slot_certain = stall ? !t_valid_q && !t_reserved_q : !q_valid_q && !q_reserved_q;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      bubble_q <= 1'b0;
      reenter_q <= 1'b0;
    end else begin
      bubble_q <= bubble_next;
      reenter_q <= reenter_next;
    end
  end

  // Clear ready as soon as the reset asserts, so no request is taken at the next edge and then lost
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !skid_valid_next && room && !bubble_next && !reenter_next;
    end
  end

  assign req_ready = ready_q;

  assign event_accept = accept && !req_kind[1];
  assign event_hit = fire && is_load && (hit || late_hit);
  assign event_merge = merge_valid;
  assign event_retry = retry_push;

  // Check that the retry queue never overflows
  retry_overflow: assert property (@(posedge clk) disable iff (!core_reset_n)
    retry_push |-> retry_after_pop < 3'(RETRY_DEPTH));

endmodule
