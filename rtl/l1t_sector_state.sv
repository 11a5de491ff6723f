// Sector valid, way lock and pseudo-LRU state

module l1t_sector_state
  import l1t_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_reset_n,

  // Set whose next state T registers, or hold the request's own set during a stall
  input  logic [SET_BITS-1:0]         capture_set,
  input  logic                        hold,
  output logic [WAYS*SECTORS-1:0]     held_valid,
  output logic [WAYS-1:0]             held_lock,
  output logic [2:0]                  held_lru,

  // C updates
  input  logic                        update_valid,
  input  logic [SET_BITS-1:0]         update_set,
  input  logic [WAYS-1:0]             touch_ways,
  input  logic [WAYS-1:0]             lock_ways,
  input  logic [WAYS-1:0]             clear_ways,
  input  logic                        clear_all,

  // F2 sector fill
  input  logic                        fill_valid,
  input  logic [SET_BITS-1:0]         fill_set,
  input  logic [1:0]                  fill_way,
  input  logic [1:0]                  fill_sector,

  // Entry free
  input  logic                        free_valid,
  input  logic [SET_BITS-1:0]         free_set,
  input  logic [1:0]                  free_way
);

  typedef struct packed {
    logic [WAYS*SECTORS-1:0] valid;
    logic [WAYS-1:0]         lock;
    logic [2:0]              lru;
  } row_t;

  row_t state_q [SETS];
  row_t held_q;
  row_t request_row;

  // Apply the fill, free and invalidate-all updates of this edge to one set; an invalidate beats a fill
  function automatic row_t row_other(row_t row, logic [SET_BITS-1:0] set);
    row_t result;
    result = row;
    if (fill_valid && fill_set == set) begin
      result.valid[SECTORS*fill_way + 32'(fill_sector)] = 1'b1;
    end
    if (clear_all) begin
      result.valid = '0;
    end
    if (free_valid && free_set == set) begin
      result.lock[free_way] = 1'b0;
    end
    return result;
  endfunction

  // Apply C's updates on top, for the request's own set
  function automatic row_t row_request(row_t row);
    row_t result;
    result = row_other(row, update_set);
    for (int w = 0; w < WAYS; w++) begin
      if (clear_ways[w]) begin
        result.valid[SECTORS*w +: SECTORS] = '0;
      end
    end
    result.lock = result.lock | lock_ways;

    // Point the tree away from the way used
    if (|touch_ways) begin
      result.lru[0] = touch_ways[0] || touch_ways[1];
    end
    if (touch_ways[0] || touch_ways[1]) begin
      result.lru[1] = touch_ways[0];
    end
    if (touch_ways[2] || touch_ways[3]) begin
      result.lru[2] = touch_ways[2];
    end
    return result;
  endfunction

  // The held row always equals the array row of the request's set, so C's late updates are applied to it
  // once and the result is written back to that set. The array rows and the stall see only early selects.
  assign request_row = row_request(held_q);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      for (int s = 0; s < SETS; s++) begin
        state_q[s] <= '0;
      end
      held_q <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if (update_valid && update_set == SET_BITS'(s)) begin
          state_q[s] <= request_row;
        end else begin
          state_q[s] <= row_other(state_q[s], SET_BITS'(s));
        end
      end
      if (hold || (update_valid && capture_set == update_set)) begin
        held_q <= request_row;
      end else begin
        held_q <= row_other(state_q[capture_set], capture_set);
      end
    end
  end

  assign held_valid = held_q.valid;
  assign held_lock = held_q.lock;
  assign held_lru = held_q.lru;

  // Check that no free and lock of one way meet
  lock_and_free: assert property (@(posedge clk) disable iff (!core_reset_n)
    !(free_valid && update_set == free_set && lock_ways[free_way]));

endmodule
