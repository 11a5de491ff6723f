// Miss status holding registers

module l1t_mshr
  import l1t_pkg::*;
#(
  parameter int MSHR_ENTRIES = 82
) (
  input  logic                    clk,
  input  logic                    core_reset_n,
  input  logic [7:0]              limit,

  // Search in T
  input  logic                    search_load,
  input  logic [LINE_BITS-1:0]    search_line,
  input  logic                    match_load,
  input  logic                    bypass_same_line,

  // Entry for the request in C
  output logic                    found,
  output logic [ID_BITS-1:0]      found_id,
  output logic [1:0]              found_way,
  output logic [SECTORS-1:0]      found_requested,
  output logic [SECTORS-1:0]      found_received,
  output logic                    found_dropped,
  output logic                    found_draining,
  output logic [SLOT_BITS-1:0]    found_tail,
  output logic                    entry_free,
  output logic [ID_BITS-1:0]      alloc_id,

  // Updates from C
  input  logic                    alloc_valid,
  input  logic [LINE_BITS-1:0]    alloc_line,
  input  logic [1:0]              alloc_way,
  input  logic [SECTORS-1:0]      alloc_requested,
  input  logic [SECTORS-1:0]      alloc_received,
  input  logic                    alloc_tag_written,
  input  logic [SLOT_BITS-1:0]    alloc_slot,
  input  logic                    merge_valid,
  input  logic [SECTORS-1:0]      merge_add,
  input  logic [SLOT_BITS-1:0]    merge_slot,
  input  logic                    drop_line,
  input  logic                    drop_all,

  // Fill read in F1 and update in F2
  input  logic [ID_BITS-1:0]      fill_read_id,
  output logic                    fill_valid,
  output logic [SET_BITS-1:0]     fill_set,
  output logic [1:0]              fill_way,
  output logic [SECTORS-1:0]      fill_requested,
  output logic [SECTORS-1:0]      fill_received,
  output logic                    fill_dropped,
  output logic [SLOT_BITS-1:0]    fill_head,
  output logic [SLOT_BITS-1:0]    fill_tail,
  input  logic                    fill_accept,
  input  logic [ID_BITS-1:0]      fill_id,
  input  logic [1:0]              fill_sector,
  input  logic                    fill_complete,

  // Tag write done
  input  logic                    written_valid,
  input  logic [ID_BITS-1:0]      written_id,

  // Drain
  output logic [MSHR_ENTRIES-1:0] draining,
  output logic                    unwritten_done,
  input  logic [ID_BITS-1:0]      pick_id,
  output logic [SLOT_BITS-1:0]    pick_head,
  output logic [SLOT_BITS-1:0]    pick_tail,
  output logic [SET_BITS-1:0]     pick_set,
  output logic [1:0]              pick_way,
  input  logic [ID_BITS-1:0]      first_id,
  input  logic [ID_BITS-1:0]      walk_id,
  input  logic                    head_valid,
  input  logic [SLOT_BITS-1:0]    head_value,
  input  logic                    drained_valid,
  input  logic                    drained_first,
  output logic                    free_valid,
  output logic [SET_BITS-1:0]     free_set,
  output logic [1:0]              free_way,

  output logic [7:0]              in_use
);

  localparam int INDEX_BITS = $clog2(MSHR_ENTRIES);
  localparam int SEARCH_COPIES = 4;
  localparam int SEARCH_GROUP = (MSHR_ENTRIES + SEARCH_COPIES - 1) / SEARCH_COPIES;

  typedef struct packed {
    logic [LINE_BITS-1:0] line;
    logic [1:0]           way;
    logic [SECTORS-1:0]   requested;
    logic [SECTORS-1:0]   received;
    logic [SLOT_BITS-1:0] head;
    logic [SLOT_BITS-1:0] tail;
    logic                 dropped;
    logic                 draining;
    logic                 done;
    logic                 tag_written;
  } entry_t;

  entry_t [MSHR_ENTRIES-1:0] entry_q;
  logic [MSHR_ENTRIES-1:0] valid_q;
  logic [MSHR_ENTRIES-1:0] match_q;
  logic [MSHR_ENTRIES-1:0] found_vector;
  logic [MSHR_ENTRIES-1:0] alloc_vector_q;
  logic [MSHR_ENTRIES-1:0] done_unwritten;
  logic [MSHR_ENTRIES-1:0] limit_vector_q;
  logic [MSHR_ENTRIES-1:0] next_candidates;
  logic [MSHR_ENTRIES-1:0] taken_candidates;
  logic [MSHR_ENTRIES-1:0] kept_pick;
  logic [MSHR_ENTRIES-1:0] taken_pick;
  logic [MSHR_ENTRIES-1:0] kept_open;
  logic [MSHR_ENTRIES-1:0] taken_open;
  logic [MSHR_ENTRIES-1:0] freed_vector;
  logic                    first_before_taken;
  logic                    first_before_kept;
  logic                    walk_before_taken;
  logic                    walk_before_kept;
  logic                    late_before_taken;
  logic                    late_before_kept;
  logic                    freed_first_taken;
  logic                    freed_first_kept;
  logic [MSHR_ENTRIES-1:0] next_pick;
  logic                    entry_free_q;
  logic                    freed_allowed;
  logic [LINE_BITS-1:0]    search_line_q [SEARCH_COPIES];
  logic [MSHR_ENTRIES-1:0] freeing;
  logic [7:0]              in_use_q;
  entry_t                  found_entry;
  entry_t                  fill_entry;
  entry_t                  pick_entry;
  entry_t                  first_entry;
  entry_t                  walk_entry;
  logic [MSHR_ENTRIES-1:0] first_vector;
  logic [MSHR_ENTRIES-1:0] walk_vector;
  logic [MSHR_ENTRIES-1:0] drained_vector;
  logic [MSHR_ENTRIES-1:0] late_vector;
  logic [MSHR_ENTRIES-1:0] late_candidates;
  logic [MSHR_ENTRIES-1:0] late_pick;
  logic                    late_valid_q;
  logic [MSHR_ENTRIES-1:0] late_vector_q;
  logic [SET_BITS-1:0]     late_set;
  logic [1:0]              late_way;
  logic [SET_BITS-1:0]     late_set_q;
  logic [1:0]              late_way_q;
  logic                    direct_free;
  logic                    late_free;

  // Drive the comparators from four copies of Q's line, each for a quarter of the entries, to split the
  // 4,480-load fan-out
  always_ff @(posedge clk) begin
    if (search_load) begin
      for (int c = 0; c < SEARCH_COPIES; c++) begin
        search_line_q[c] <= search_line;
      end
    end
  end

  // Register the match vector; an entry allocated at this edge matches only through the bypass. An entry
  // that frees leaves the vector at once, which is C's check of the current valid flag, moved before the
  // register so that C starts from a flop.
  for (genvar i = 0; i < MSHR_ENTRIES; i++) begin : g_freeing
    assign freeing[i] = (direct_free && drained_vector[i]) || (late_free && late_vector_q[i]);
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      match_q <= '0;
    end else begin
      for (int i = 0; i < MSHR_ENTRIES; i++) begin
        if (match_load) begin
          match_q[i] <= (valid_q[i] && !freeing[i] && entry_q[i].line == search_line_q[i / SEARCH_GROUP])
                        || (alloc_valid && bypass_same_line && alloc_vector_q[i]);
        end else if (freeing[i]) begin
          match_q[i] <= 1'b0;
        end
      end
    end
  end

  // Select the entry
  assign found_vector = match_q;
  assign found = |found_vector;

  assign found_id = encode(256'(found_vector));

  for (genvar b = 0; b < $bits(entry_t); b++) begin : g_found_bit
    logic [MSHR_ENTRIES-1:0] column;
    for (genvar i = 0; i < MSHR_ENTRIES; i++) begin : g_row
      assign column[i] = entry_q[i][b];
    end
    assign found_entry[b] = |(column & found_vector);
  end

  assign found_way = found_entry.way;
  assign found_requested = found_entry.requested;
  assign found_received = found_entry.received;
  assign found_dropped = found_entry.dropped;
  assign found_draining = found_entry.draining;
  assign found_tail = found_entry.tail;

  // Allocate the lowest free entry below the limit. The one-hot pick and whether an entry is free are both
  // registered from the next state, so C's decision and the entry writes start from flops. The limit is
  // registered as a mask, so a new limit applies from the second edge after it arrives.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      limit_vector_q <= '0;
    end else begin
      for (int i = 0; i < MSHR_ENTRIES; i++) begin
        limit_vector_q[i] <= 8'(i) < limit;
      end
    end
  end

  assign next_candidates = ~valid_q & limit_vector_q;
  assign taken_candidates = next_candidates & ~alloc_vector_q;

  // Pick ahead for both outcomes of C, and find ahead whether each possible freed entry comes first
  assign kept_pick = MSHR_ENTRIES'(lowest_set(256'(next_candidates)));
  assign taken_pick = MSHR_ENTRIES'(lowest_set(256'(taken_candidates)));
  assign kept_open = ~MSHR_ENTRIES'(prefix_or(256'(next_candidates))) & limit_vector_q;
  assign taken_open = ~MSHR_ENTRIES'(prefix_or(256'(taken_candidates))) & limit_vector_q;
  assign first_before_taken = |(first_vector & taken_open);
  assign first_before_kept = |(first_vector & kept_open);
  assign walk_before_taken = |(walk_vector & taken_open);
  assign walk_before_kept = |(walk_vector & kept_open);
  assign late_before_taken = |(late_vector_q & taken_open);
  assign late_before_kept = |(late_vector_q & kept_open);

  // Let an entry freed at this edge win when it comes first; C's decision selects last
  assign freed_first_taken = direct_free ? (drained_first ? first_before_taken : walk_before_taken)
                                         : (late_valid_q && late_before_taken);
  assign freed_first_kept = direct_free ? (drained_first ? first_before_kept : walk_before_kept)
                                        : (late_valid_q && late_before_kept);
  assign freed_vector = freeing & limit_vector_q;
  assign next_pick = alloc_valid ? (freed_first_taken ? freed_vector : taken_pick)
                                 : (freed_first_kept ? freed_vector : kept_pick);

  assign alloc_id = encode(256'(alloc_vector_q));
  assign entry_free = entry_free_q;
  assign freed_allowed = direct_free ? |(drained_vector & limit_vector_q) : (late_valid_q && |(late_vector_q & limit_vector_q));

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      alloc_vector_q <= '0;
      entry_free_q <= 1'b0;
    end else begin
      alloc_vector_q <= next_pick;
      entry_free_q <= (alloc_valid ? |taken_pick : |kept_pick) || freed_allowed;
    end
  end

  // Read ports for F1, the drain and the free
  assign fill_entry = entry_q[INDEX_BITS'(fill_read_id)];
  assign fill_valid = valid_q[INDEX_BITS'(fill_read_id)] && fill_read_id < ID_BITS'(MSHR_ENTRIES);
  assign pick_entry = entry_q[INDEX_BITS'(pick_id)];
  assign first_entry = entry_q[INDEX_BITS'(first_id)];
  assign walk_entry = entry_q[INDEX_BITS'(walk_id)];

  assign fill_set = fill_entry.line[SET_BITS-1:0];
  assign fill_way = fill_entry.way;
  assign fill_requested = fill_entry.requested;
  assign fill_received = fill_entry.received;
  assign fill_dropped = fill_entry.dropped;
  assign fill_head = fill_entry.head;
  assign fill_tail = fill_entry.tail;
  assign pick_head = pick_entry.head;
  assign pick_tail = pick_entry.tail;
  assign pick_set = pick_entry.line[SET_BITS-1:0];
  assign pick_way = pick_entry.way;

  for (genvar i = 0; i < MSHR_ENTRIES; i++) begin : g_entry
    assign draining[i] = valid_q[i] && entry_q[i].draining && !entry_q[i].done;
    assign late_vector[i] = valid_q[i] && entry_q[i].done && entry_q[i].tag_written;
    assign done_unwritten[i] = valid_q[i] && entry_q[i].done && !entry_q[i].tag_written;
  end

  assign unwritten_done = |done_unwritten;

  // Decode both drain registers from their flops, so the drain's late choice only selects
  for (genvar i = 0; i < MSHR_ENTRIES; i++) begin : g_drained
    assign first_vector[i] = first_id == ID_BITS'(i);
    assign walk_vector[i] = walk_id == ID_BITS'(i);
    assign drained_vector[i] = drained_first ? first_vector[i] : walk_vector[i];
  end

  // Free at the last waiter's D edge, or later once the tag is written
  assign direct_free = drained_valid && (drained_first ? first_entry.tag_written : walk_entry.tag_written);

  // Register the pick of a done entry for a later free. The pick never takes the entry that it holds, which
  // may free at this edge; one left out this way is picked again in the cycle after.
  assign late_candidates = late_vector & ~late_vector_q;
  assign late_pick = MSHR_ENTRIES'(lowest_set(256'(late_candidates)));

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      late_valid_q <= 1'b0;
      late_vector_q <= '0;
    end else begin
      late_valid_q <= |late_candidates;
      late_vector_q <= late_pick;
    end
  end

  // Select the pick's set and way by its one-hot form
  always_comb begin
    late_set = '0;
    late_way = '0;
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      late_set = late_set | ({SET_BITS{late_pick[i]}} & entry_q[i].line[SET_BITS-1:0]);
      late_way = late_way | ({2{late_pick[i]}} & entry_q[i].way);
    end
  end

  always_ff @(posedge clk) begin
    late_set_q <= late_set;
    late_way_q <= late_way;
  end

  assign late_free = late_valid_q && !direct_free;
  assign free_valid = direct_free || late_valid_q;
  assign free_set = direct_free ? (drained_first ? first_entry.line[SET_BITS-1:0] : walk_entry.line[SET_BITS-1:0])
                                : late_set_q;
  assign free_way = direct_free ? (drained_first ? first_entry.way : walk_entry.way) : late_way_q;

  // Update the entries
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      valid_q <= '0;
    end else begin
      for (int i = 0; i < MSHR_ENTRIES; i++) begin
        if (alloc_valid && alloc_vector_q[i]) begin
          valid_q[i] <= 1'b1;
        end else if (freeing[i]) begin
          valid_q[i] <= 1'b0;
        end
      end
    end
  end

  // Write the next free entry in every cycle, since only its valid flag depends on the late decision in C
  always_ff @(posedge clk) begin
    for (int i = 0; i < MSHR_ENTRIES; i++) begin
      if (alloc_vector_q[i]) begin
        entry_q[i].line        <= alloc_line;
        entry_q[i].way         <= alloc_way;
        entry_q[i].requested   <= alloc_requested;
        entry_q[i].received    <= alloc_received;
        entry_q[i].head        <= alloc_slot;
        entry_q[i].tail        <= alloc_slot;
        entry_q[i].dropped     <= 1'b0;
        entry_q[i].draining    <= 1'b0;
        entry_q[i].done        <= 1'b0;
        entry_q[i].tag_written <= alloc_tag_written;
      end else begin
        if (merge_valid && found_vector[i]) begin
          entry_q[i].requested <= entry_q[i].requested | merge_add;
          entry_q[i].tail      <= merge_slot;
        end
        if (fill_accept && fill_id == ID_BITS'(i)) begin
          entry_q[i].received[fill_sector] <= 1'b1;
          entry_q[i].draining <= fill_complete;
        end
        if ((drop_line && found_vector[i]) || drop_all) begin
          entry_q[i].dropped <= 1'b1;
        end
        if (head_valid && first_vector[i]) begin
          entry_q[i].head <= head_value;
        end
        if (drained_valid && drained_vector[i]) begin
          entry_q[i].done <= 1'b1;
        end
        if (written_valid && written_id == ID_BITS'(i)) begin
          entry_q[i].tag_written <= 1'b1;
        end
      end
    end
  end

  // Count entries in use
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      in_use_q <= 8'd0;
    end else begin
      in_use_q <= in_use_q + {7'd0, alloc_valid} - {7'd0, free_valid};
    end
  end

  assign in_use = in_use_q;

  // Check that an allocation always finds its entry
  alloc_has_entry: assert property (@(posedge clk) disable iff (!core_reset_n) alloc_valid |-> |alloc_vector_q);

  // Check that at most one entry holds the line
  one_entry_per_line: assert property (@(posedge clk) disable iff (!core_reset_n) $onehot0(found_vector));

endmodule
