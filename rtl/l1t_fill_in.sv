// Fill register and checks

module l1t_fill_in
  import l1t_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset_n,
  input  logic                 fill_valid,
  input  logic [ID_BITS-1:0]   fill_id,
  input  logic [1:0]           fill_sector,
  input  logic [255:0]         fill_data,

  // Entry fields read by the F0 id
  output logic [ID_BITS-1:0]   read_id,
  output logic [1:0]           read_sector,
  input  logic                 entry_unsent,
  input  logic                 entry_valid,
  input  logic [SET_BITS-1:0]  entry_set,
  input  logic [1:0]           entry_way,
  input  logic [SECTORS-1:0]   entry_requested,
  input  logic [SECTORS-1:0]   entry_received,
  input  logic                 entry_dropped,
  input  logic [SLOT_BITS-1:0] entry_head,
  input  logic [SLOT_BITS-1:0] entry_tail,

  // C update at the F1 edge
  input  logic                 merge_valid,
  input  logic                 drop_line,
  input  logic                 drop_all,
  input  logic [ID_BITS-1:0]   update_id,
  input  logic [SECTORS-1:0]   merge_add,
  input  logic [SLOT_BITS-1:0] merge_slot,

  // F1 completion forecast
  output logic                 complete_predicted,

  // F2
  output logic [ID_BITS-1:0]   f2_id,
  output logic                 accept,
  output logic                 drop,
  output logic                 complete,
  output logic                 set_valid,
  output logic [1:0]           f2_sector,
  output logic [SET_BITS-1:0]  f2_set,
  output logic [1:0]           f2_way,
  output logic [SLOT_BITS-1:0] f2_head,
  output logic [SLOT_BITS-1:0] f2_tail,
  output logic [255:0]         f2_data
);

  logic                 f0_valid_q;
  logic [ID_BITS-1:0]   f0_id_q;
  logic [1:0]           f0_sector_q;
  logic [255:0]         f0_data_q;

  logic                 f1_valid_q;
  logic [ID_BITS-1:0]   f1_id_q;
  logic [1:0]           f1_sector_q;
  logic [255:0]         f1_data_q;
  logic                 f1_entry_valid_q;
  logic [SET_BITS-1:0]  f1_set_q;
  logic [1:0]           f1_way_q;
  logic [SECTORS-1:0]   f1_requested_q;
  logic [SECTORS-1:0]   f1_received_q;
  logic                 f1_dropped_q;
  logic [SLOT_BITS-1:0] f1_head_q;
  logic [SLOT_BITS-1:0] f1_tail_q;
  logic                 f1_merged_q;
  logic [SECTORS-1:0]   f1_merge_add_q;
  logic [SLOT_BITS-1:0] f1_merge_slot_q;
  logic                 f1_drop_q;
  logic                 f1_unsent_q;
  logic [SECTORS-1:0]   f1_previous_q;

  logic                 same_update;
  logic [SECTORS-1:0]   f0_bit;
  logic [SECTORS-1:0]   f1_bit;
  logic [SECTORS-1:0]   previous_bit;
  logic [SECTORS-1:0]   requested;
  logic [SECTORS-1:0]   received;
  logic                 dropped;

  // F0: register the fill, ignored in reset
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      f0_valid_q <= 1'b0;
    end else begin
      f0_valid_q <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    f0_id_q     <= fill_id;
    f0_sector_q <= fill_sector;
    f0_data_q   <= fill_data;
  end

  assign read_id = f0_id_q;
  assign read_sector = f0_sector_q;
  assign f0_bit = SECTORS'(1) << f0_sector_q;
  assign f1_bit = SECTORS'(1) << f1_sector_q;
  assign same_update = update_id == f0_id_q;
  assign previous_bit = (accept && f1_id_q == f0_id_q) ? f1_bit : '0;

  // Forecast completion for the first waiter's D slot; a merge at this edge is ignored, which only withholds more
  assign complete_predicted = f0_valid_q & entry_valid & ~entry_unsent & ((entry_received | previous_bit | f0_bit) == entry_requested);

  // F1: register the entry fields with the C and F2 updates of this edge, combined in F2
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      f1_valid_q <= 1'b0;
    end else begin
      f1_valid_q <= f0_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    f1_id_q          <= f0_id_q;
    f1_sector_q      <= f0_sector_q;
    f1_data_q        <= f0_data_q;
    f1_entry_valid_q <= entry_valid;
    f1_set_q         <= entry_set;
    f1_way_q         <= entry_way;
    f1_requested_q   <= entry_requested;
    f1_received_q    <= entry_received;
    f1_dropped_q     <= entry_dropped;
    f1_head_q        <= entry_head;
    f1_tail_q        <= entry_tail;
    f1_merged_q      <= merge_valid & same_update;
    f1_merge_add_q   <= merge_add;
    f1_merge_slot_q  <= merge_slot;
    f1_drop_q        <= (drop_line & same_update) | drop_all;
    f1_previous_q    <= previous_bit;
    f1_unsent_q      <= entry_unsent;
  end

  // F2: combine, check and complete
  assign requested = f1_requested_q | (f1_merged_q ? f1_merge_add_q : '0);
  assign received = f1_received_q | f1_previous_q;
  assign dropped = f1_dropped_q | f1_drop_q;

  assign f2_id = f1_id_q;
  // Accept only a sector whose miss was sent before the fill came. A sector that a merge adds at the F1 edge,
  // or whose miss still waits in the miss queue, has not been sent, so its fill is dropped.
  assign accept = f1_valid_q & f1_entry_valid_q & ~f1_unsent_q & |(f1_bit & f1_requested_q & ~received);
  assign drop = f1_valid_q & ~accept;
  assign complete = accept & ((received | f1_bit) == requested);
  assign set_valid = accept & ~dropped;
  assign f2_sector = f1_sector_q;
  assign f2_set = f1_set_q;
  assign f2_way = f1_way_q;
  assign f2_head = f1_head_q;
  assign f2_tail = f1_merged_q ? f1_merge_slot_q : f1_tail_q;
  assign f2_data = f1_data_q;

endmodule
