// Drain engine for complete entries

module l1t_drain
  import l1t_pkg::*;
#(
  parameter int MSHR_ENTRIES = 128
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

  // Entries waiting to drain, and their fields
  input  logic [MSHR_ENTRIES-1:0] draining,
  input  logic [MSHR_ENTRIES-1:0] tag_written,
  output logic [ID_BITS-1:0]      pick_id,
  input  logic [SLOT_BITS-1:0]    pick_head,
  input  logic [SLOT_BITS-1:0]    pick_tail,
  input  logic [SET_BITS-1:0]     pick_set,
  input  logic [1:0]              pick_way,

  // Response read
  output logic                    ready,
  output logic                    deadline,
  output logic [SLOT_BITS-1:0]    waiter,
  output logic [SET_BITS-1:0]     set,
  output logic [1:0]              way,
  input  logic                    issue,
  input  logic [SLOT_BITS-1:0]    next_waiter,

  // List head and free
  output logic                    head_valid,
  output logic [ID_BITS-1:0]      head_id,
  output logic                    free_valid,
  output logic [ID_BITS-1:0]      free_id,
  output logic [SET_BITS-1:0]     free_set,
  output logic [1:0]              free_way,

  // Bank that the drain reads in the next cycle
  output logic                    next_bank_valid,
  output logic [1:0]              next_bank,

  // Withheld cycles
  output logic                    withhold_first,
  output logic                    withhold_tag,
  output logic                    withhold_starved
);

  localparam int INDEX_BITS = $clog2(MSHR_ENTRIES);

  logic                 current_valid_q;
  logic [ID_BITS-1:0]   current_id_q;
  logic [SLOT_BITS-1:0] current_waiter_q;
  logic [SLOT_BITS-1:0] current_tail_q;
  logic [SET_BITS-1:0]  current_set_q;
  logic [1:0]           current_way_q;
  logic                 first_q;
  logic [1:0]           first_age_q;
  logic [2:0]           wait_count_q;

  logic                 release_valid_q;
  logic [ID_BITS-1:0]   release_id_q;
  logic [SET_BITS-1:0]  release_set_q;
  logic [1:0]           release_way_q;

  logic                 last;
  logic                 release_free;
  logic                 direct_free;
  logic                 pick_found;
  logic                 next_valid;
  logic [SLOT_BITS-1:0] next_slot;

  assign last = current_waiter_q == current_tail_q;
  assign release_free = release_valid_q && tag_written[INDEX_BITS'(release_id_q)];
  assign ready = current_valid_q && !(last && release_valid_q && !release_free);
  assign deadline = first_q && first_age_q == 2'd2;
  assign waiter = current_waiter_q;
  assign set = current_set_q;
  assign way = current_way_q;

  // Pick the lowest entry that waits to drain and has not sent its last waiter
  always_comb begin
    pick_found = 1'b0;
    pick_id = '0;
    for (int i = MSHR_ENTRIES - 1; i >= 0; i--) begin
      if (draining[i] && !(release_valid_q && release_id_q == ID_BITS'(i))) begin
        pick_found = 1'b1;
        pick_id = ID_BITS'(i);
      end
    end
  end

  // Free at the last waiter's D edge, or hold the entry until its tag is written
  assign direct_free = issue && last && tag_written[INDEX_BITS'(current_id_q)] && !release_valid_q;
  assign free_valid = release_free || direct_free;
  assign free_id = release_free ? release_id_q : current_id_q;
  assign free_set = release_free ? release_set_q : current_set_q;
  assign free_way = release_free ? release_way_q : current_way_q;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      release_valid_q <= 1'b0;
    end else if (issue && last && !direct_free) begin
      release_valid_q <= 1'b1;
    end else if (release_free) begin
      release_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && last && !direct_free) begin
      release_id_q  <= current_id_q;
      release_set_q <= current_set_q;
      release_way_q <= current_way_q;
    end
  end

  // Advance the list head in the entry
  assign head_valid = issue && !last;
  assign head_id = current_id_q;

  // Take a new completion at once, so its first waiter goes ahead of the list in progress
  always_comb begin
    next_valid = current_valid_q;
    next_slot = current_waiter_q;
    if (complete_valid) begin
      next_valid = 1'b1;
      next_slot = complete_head;
    end else if (issue && !last) begin
      next_slot = next_waiter;
    end else if (issue) begin
      next_valid = 1'b0;
    end else if (!current_valid_q) begin
      next_valid = pick_found;
      next_slot = pick_head;
    end
  end

  assign next_bank_valid = next_valid;
  assign next_bank = next_slot[7:6];

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      current_valid_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      current_valid_q <= next_valid;
      first_q <= complete_valid || (first_q && !issue);
    end
  end

  always_ff @(posedge clk) begin
    current_waiter_q <= next_slot;
    if (complete_valid) begin
      current_id_q   <= complete_id;
      current_tail_q <= complete_tail;
      current_set_q  <= complete_set;
      current_way_q  <= complete_way;
      first_age_q    <= 2'd0;
    end else if (!current_valid_q) begin
      current_id_q   <= pick_id;
      current_tail_q <= pick_tail;
      current_set_q  <= pick_set;
      current_way_q  <= pick_way;
    end else if (first_q && first_age_q != 2'd2) begin
      first_age_q <= first_age_q + 2'd1;
    end
  end

  // Count the D edges at which a later waiter was ready and got no slot
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      wait_count_q <= 3'd0;
    end else if (issue || complete_valid || first_q) begin
      wait_count_q <= 3'd0;
    end else if (ready) begin
      wait_count_q <= wait_count_q + 3'd1;
    end
  end

  assign withhold_starved = ready && !issue && !first_q && wait_count_q == 3'd7;
  assign withhold_first = complete_predicted && !slot_certain;
  assign withhold_tag = release_valid_q && !tag_written[INDEX_BITS'(release_id_q)];

endmodule
