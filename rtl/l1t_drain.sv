// Drain engine for complete entries

module l1t_drain
  import l1t_pkg::*;
#(
  parameter int MSHR_ENTRIES = 82
) (
  input  logic                    clk,
  input  logic                    core_reset_n,

  // Completion at F2
  input  logic                    complete_valid,
  input  logic [ID_BITS-1:0]      complete_id,
  input  logic [SLOT_BITS-1:0]    complete_head,
  input  logic [SLOT_BITS-1:0]    complete_tail,
  input  logic [SET_BITS-1:0]     complete_set,
  input  logic [1:0]              complete_way,

  // Deadline forecast from F1 and the slot already free
  input  logic                    complete_predicted,
  input  logic                    slot_certain,
  input  logic                    slot_reserved,

  // Entries waiting to drain, and their fields
  input  logic [MSHR_ENTRIES-1:0] draining,
  input  logic                    unwritten_done,
  output logic [ID_BITS-1:0]      pick_id,
  input  logic [SLOT_BITS-1:0]    pick_head,
  input  logic [SLOT_BITS-1:0]    pick_tail,
  input  logic [SET_BITS-1:0]     pick_set,
  input  logic [1:0]              pick_way,

  // Response read
  output logic                    ready,
  output logic                    deadline,
  output logic [SLOT_BITS-1:0]    first_waiter,
  output logic [SLOT_BITS-1:0]    walk_waiter,
  output logic [SET_BITS-1:0]     set,
  output logic [1:0]              way,
  input  logic                    issue,
  input  logic [SLOT_BITS-1:0]    complete_next,
  input  logic [SLOT_BITS-1:0]    walk_next,
  output logic [SLOT_BITS-1:0]    after_waiter,
  input  logic [SLOT_BITS-1:0]    after_next,

  // List head and end
  output logic [SLOT_BITS-1:0]    first_next,
  output logic [ID_BITS-1:0]      first_id,
  output logic [ID_BITS-1:0]      walk_id,
  output logic                    head_valid,
  output logic                    drained_valid,
  output logic                    serve_first,
  output logic                    read_first,

  // Bank that the drain reads in the next cycle
  output logic                    next_bank_valid,
  output logic [1:0]              next_bank,

  // Withheld cycles
  output logic                    withhold_first,
  output logic                    withhold_tag,
  output logic                    withhold_starved
);

  logic                 first_valid_q;
  logic [2:0]           first_copy_q;
  logic [ID_BITS-1:0]   first_id_q;
  logic [SLOT_BITS-1:0] first_waiter_q;
  logic [SLOT_BITS-1:0] first_tail_q;
  logic [SET_BITS-1:0]  first_set_q;
  logic [1:0]           first_way_q;
  logic [1:0]           first_age_q;
  logic                 first_last_q;
  logic [SLOT_BITS-1:0] first_next_q;

  logic                 walk_valid_q;
  logic [ID_BITS-1:0]   walk_id_q;
  logic [SLOT_BITS-1:0] walk_waiter_q;
  logic                 walk_last_q;
  logic [SLOT_BITS-1:0] walk_next_q;
  logic [SLOT_BITS-1:0] walk_tail_q;
  logic [SET_BITS-1:0]  walk_set_q;
  logic [1:0]           walk_way_q;
  logic [2:0]           wait_count_q;

  logic                 use_first;
  logic                 last;
  logic                 first_issue;
  logic                 walk_issue;
  logic                 first_load;
  logic                 pick_found;
  logic [MSHR_ENTRIES-1:0] candidates;
  logic                 walk_settled_q;
  logic                 handoff;
  logic                 walk_waiting;
  logic                 walk_next_valid;
  logic [SLOT_BITS-1:0] walk_next_waiter;
  logic                 walk_next_last;

  // Serve a first waiter ahead of the list in progress
  assign use_first = first_valid_q;
  assign first_waiter = first_waiter_q;
  assign walk_waiter = walk_waiter_q;
  assign set = first_copy_q[2] ? first_set_q : walk_set_q;
  assign way = first_copy_q[2] ? first_way_q : walk_way_q;
  assign last = use_first ? first_last_q : walk_last_q;

  // A walk entry reads from its second cycle on, so the bank that C avoids never waits on the pick
  assign ready = first_valid_q || (walk_valid_q && walk_settled_q);
  assign deadline = first_valid_q && first_age_q == 2'd2;
  assign first_issue = issue && use_first;
  assign walk_issue = issue && !use_first;

  // A completion takes the first-waiter register when it is free, else waits for the walk
  assign first_load = complete_valid && (!first_valid_q || first_issue);

  // Keep copies of the valid flag for the MSHR and waiter selects, which load it with about 400 pins, and
  // for the data macro address
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      first_valid_q <= 1'b0;
      first_copy_q <= '0;
    end else begin
      first_valid_q <= first_load || (first_valid_q && !first_issue);
      first_copy_q <= {3{first_load || (first_valid_q && !first_issue)}};
    end
  end

  always_ff @(posedge clk) begin
    if (first_load) begin
      first_id_q     <= complete_id;
      first_waiter_q <= complete_head;
      first_tail_q   <= complete_tail;
      first_set_q    <= complete_set;
      first_way_q    <= complete_way;
      first_age_q    <= 2'd0;
      first_last_q   <= complete_head == complete_tail;
      first_next_q   <= complete_next;
    end else if (first_age_q != 2'd2) begin
      first_age_q <= first_age_q + 2'd1;
    end
  end

  // Pick the lowest entry that waits to drain and is held by neither register, one cycle ahead of the walk
  for (genvar i = 0; i < MSHR_ENTRIES; i++) begin : g_candidate
    assign candidates[i] = draining[i] && !(first_valid_q && first_id_q == ID_BITS'(i))
                           && !(walk_valid_q && walk_id_q == ID_BITS'(i));
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      pick_found <= 1'b0;
    end else begin
      pick_found <= |candidates;
    end
  end

  always_ff @(posedge clk) begin
    pick_id <= encode(lowest_set(256'(candidates)));
  end

  // Hold the walk's next pointer, and the one after it for a step. A newly loaded walk never reads in its
  // first cycle, which leaves that cycle to fetch its next pointer.
  assign after_waiter = walk_next_q;

  // An idle walk takes the rest of a first waiter's list straight from the first-waiter register
  assign handoff = first_issue && !last;

  // Compare each next waiter with its tail beside the select, so the walk's last flag comes from a flop
  always_comb begin
    walk_next_valid = walk_valid_q;
    walk_next_waiter = walk_waiter_q;
    walk_next_last = walk_last_q;
    if (walk_issue) begin
      walk_next_valid = !last;
      walk_next_waiter = walk_next_q;
      walk_next_last = walk_next_q == walk_tail_q;
    end else if (!walk_valid_q && handoff) begin
      walk_next_valid = 1'b1;
      walk_next_waiter = first_next_q;
      walk_next_last = first_next_q == first_tail_q;
    end else if (!walk_valid_q) begin
      walk_next_valid = pick_found;
      walk_next_waiter = pick_head;
      walk_next_last = pick_head == pick_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      walk_valid_q <= 1'b0;
      walk_settled_q <= 1'b0;
    end else begin
      walk_valid_q <= walk_next_valid;
      walk_settled_q <= walk_valid_q && walk_next_valid;
    end
  end

  always_ff @(posedge clk) begin
    walk_waiter_q <= walk_next_waiter;
    walk_last_q <= walk_next_last;
    walk_next_q <= walk_issue ? after_next : walk_next;
    if (!walk_valid_q && handoff) begin
      walk_id_q   <= first_id_q;
      walk_tail_q <= first_tail_q;
      walk_set_q  <= first_set_q;
      walk_way_q  <= first_way_q;
    end else if (!walk_valid_q) begin
      walk_id_q   <= pick_id;
      walk_tail_q <= pick_tail;
      walk_set_q  <= pick_set;
      walk_way_q  <= pick_way;
    end
  end

  // Leave the rest of a first waiter's list to the walk
  assign head_valid = first_issue && !last;

  // Report the end of a list, so the entry can free
  assign drained_valid = issue && last;
  assign serve_first = first_copy_q[0];
  assign read_first = first_copy_q[1];
  assign first_id = first_id_q;
  assign first_next = first_next_q;
  assign walk_id = walk_id_q;

  // Bank that the drain reads in the next cycle
  assign next_bank_valid = first_load || (first_valid_q && !first_issue) || (walk_valid_q && walk_next_valid);
  assign next_bank = first_load ? complete_head[7:6]
                   : ((first_valid_q && !first_issue) ? first_waiter_q[7:6] : walk_next_waiter[7:6]);

  // Count the D edges at which the walk had a response waiting and sent none, up to 7
  assign walk_waiting = (walk_valid_q || pick_found) && !walk_issue;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      wait_count_q <= 3'd0;
    end else if (!walk_waiting) begin
      wait_count_q <= 3'd0;
    end else if (wait_count_q != 3'd7) begin
      wait_count_q <= wait_count_q + 3'd1;
    end
  end

  // Withhold from the eighth missed slot on, again whenever the empty slot made for the walk was lost to a
  // stall or taken by a first waiter, and never while one is still on its way
  assign withhold_starved = walk_waiting && wait_count_q == 3'd7 && !slot_reserved;
  assign withhold_first = complete_predicted && !slot_certain;
  assign withhold_tag = unwritten_done;

endmodule
