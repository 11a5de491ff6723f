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
  input  logic [SET_BITS-1:0]         update_set,
  input  logic                        touch_valid,
  input  logic [1:0]                  touch_way,
  input  logic                        lock_valid,
  input  logic [1:0]                  lock_way,
  input  logic                        clear_valid,
  input  logic [1:0]                  clear_way,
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

  // The held row always equals the array row of the request's set, so a stall updates it in place and keeps
  // the late stall signal off the array read.

  // Apply every update of this edge to one set; an invalidate beats a fill of the same way
  function automatic row_t row_next(row_t row, logic [SET_BITS-1:0] set);
    row_t result;
    result = row;
    if (fill_valid && fill_set == set) begin
      result.valid[SECTORS*fill_way + 32'(fill_sector)] = 1'b1;
    end
    if (clear_valid && update_set == set) begin
      result.valid[SECTORS*clear_way +: SECTORS] = '0;
    end
    if (clear_all) begin
      result.valid = '0;
    end
    if (free_valid && free_set == set) begin
      result.lock[free_way] = 1'b0;
    end
    if (lock_valid && update_set == set) begin
      result.lock[lock_way] = 1'b1;
    end
    if (touch_valid && update_set == set) begin
      result.lru[0] = ~touch_way[1];
      result.lru[1 + 32'(touch_way[1])] = ~touch_way[0];
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      for (int s = 0; s < SETS; s++) begin
        state_q[s] <= '0;
      end
      held_q <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        state_q[s] <= row_next(state_q[s], SET_BITS'(s));
      end
      held_q <= hold ? row_next(held_q, update_set) : row_next(state_q[capture_set], capture_set);
    end
  end

  assign held_valid = held_q.valid;
  assign held_lock = held_q.lock;
  assign held_lru = held_q.lru;

  // Check that no free and lock of one way meet
  lock_and_free: assert property (@(posedge clk) disable iff (!core_reset_n)
    !(lock_valid && free_valid && update_set == free_set && lock_way == free_way));

endmodule
