// Sector valid, way lock and pseudo-LRU state

module l1t_sector_state
  import l1t_pkg::*;
(
  input  logic                        clk,
  input  logic                        core_reset_n,

  // Set whose next state T registers, or hold the request's own set during a stall
  input  logic [SET_BITS-1:0]         capture_set,
  input  logic [SETS-1:0]             capture_vector,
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

  row_t [SETS-1:0] state_q;
  row_t held_q;
  row_t request_row;
  row_t captured_row;
  row_t array_row;

  // Updates of the last edge, which the array takes one cycle late
  logic                delayed_update_valid_q;
  logic [SET_BITS-1:0] delayed_update_set_q;
  row_t                delayed_row_q;
  logic                delayed_fill_valid_q;
  logic [SET_BITS-1:0] delayed_fill_set_q;
  logic [1:0]          delayed_fill_way_q;
  logic [1:0]          delayed_fill_sector_q;
  logic                delayed_clear_all_q;
  logic                delayed_free_valid_q;
  logic [SET_BITS-1:0] delayed_free_set_q;
  logic [1:0]          delayed_free_way_q;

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

  // Apply the registered updates of the last edge to one array row
  function automatic row_t row_delayed(row_t row, logic [SET_BITS-1:0] set);
    row_t result;
    result = row;
    if (delayed_update_valid_q && delayed_update_set_q == set) begin
      result = delayed_row_q;
    end else begin
      if (delayed_fill_valid_q && delayed_fill_set_q == set) begin
        result.valid[SECTORS*delayed_fill_way_q + 32'(delayed_fill_sector_q)] = 1'b1;
      end
      if (delayed_clear_all_q) begin
        result.valid = '0;
      end
      if (delayed_free_valid_q && delayed_free_set_q == set) begin
        result.lock[delayed_free_way_q] = 1'b0;
      end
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

  // The held row always equals the state of the request's set, so C's late updates are applied to it once.
  // The array rows lag one edge behind and take every update from registers, which keeps C's decision and
  // the free off their 2,944 enables; a read of the array applies the registered updates first.
  assign request_row = row_request(held_q);
  always_comb begin
    captured_row = '0;
    for (int s = 0; s < SETS; s++) begin
      captured_row = captured_row | ({$bits(row_t){capture_vector[s]}} & state_q[s]);
    end
  end

  assign array_row = row_delayed(captured_row, capture_set);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      for (int s = 0; s < SETS; s++) begin
        state_q[s] <= '0;
      end
      held_q <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        state_q[s] <= row_delayed(state_q[s], SET_BITS'(s));
      end
      if (hold || (update_valid && capture_set == update_set)) begin
        held_q <= request_row;
      end else begin
        held_q <= row_other(array_row, capture_set);
      end
    end
  end

  // Register this edge's updates for the array
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      delayed_update_valid_q <= 1'b0;
      delayed_fill_valid_q <= 1'b0;
      delayed_clear_all_q <= 1'b0;
      delayed_free_valid_q <= 1'b0;
    end else begin
      delayed_update_valid_q <= update_valid;
      delayed_fill_valid_q <= fill_valid;
      delayed_clear_all_q <= clear_all;
      delayed_free_valid_q <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    delayed_update_set_q <= update_set;
    delayed_row_q <= request_row;
    delayed_fill_set_q <= fill_set;
    delayed_fill_way_q <= fill_way;
    delayed_fill_sector_q <= fill_sector;
    delayed_free_set_q <= free_set;
    delayed_free_way_q <= free_way;
  end

  assign held_valid = held_q.valid;
  assign held_lock = held_q.lock;
  assign held_lru = held_q.lru;

  // Check that no free and lock of one way meet
  lock_and_free: assert property (@(posedge clk) disable iff (!core_reset_n)
    !(free_valid && update_set == free_set && lock_ways[free_way]));

endmodule
