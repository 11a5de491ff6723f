// Waiter macros, free map and next pointers

module l1t_waiter_store
  import l1t_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_reset_n,
  input  logic                    scan_en,

  // Slot choice for C, away from the bank that the drain reads next while another bank has a free slot
  input  logic                    drain_bank_valid,
  input  logic [1:0]              drain_bank,
  output logic                    slot_available,
  output logic [SLOT_BITS-1:0]    slot,

  // Append from C
  input  logic                    append_valid,
  input  payload_t                append_payload,
  input  logic                    link_valid,
  input  logic [SLOT_BITS-1:0]    link_tail,

  // Drain read of the first-waiter or the walk register
  input  logic                    read_valid,
  input  logic                    read_first,
  input  logic [SLOT_BITS-1:0]    first_slot,
  input  logic [SLOT_BITS-1:0]    walk_slot,

  // A waiter write in the bank of the drain's ready response, and the write held back for it
  output logic                    write_conflict,
  input  logic                    write_hold,

  // Next pointers for the drain's registers
  input  logic [SLOT_BITS-1:0]    complete_slot,
  output logic [SLOT_BITS-1:0]    complete_next,
  output logic [SLOT_BITS-1:0]    walk_next,
  input  logic [SLOT_BITS-1:0]    after_slot,
  output logic [SLOT_BITS-1:0]    after_next,
  output payload_t                read_payload
);

  logic [WAITERS-1:0]   free_q;
  logic [SLOT_BITS-1:0] next_q [WAITERS];
  logic                 write_valid_q;
  logic [SLOT_BITS-1:0] write_slot_q;
  payload_t             write_payload_q;
  logic [1:0]           read_bank_q;
  logic [3:0]           bank_free;
  logic [3:0]           bank_apart;
  logic [5:0]           bank_first [4];
  logic [255:0]         bank_data [4];
  logic [SLOT_BITS-1:0] read_slot;
  logic [WAITERS-1:0]   read_vector;

  // Find the lowest free row of each bank, and the banks other than the drain's
  for (genvar b = 0; b < 4; b++) begin : g_free
    assign bank_first[b] = 6'(encode(lowest_set(256'(free_q[64*b +: 64]))));
    assign bank_free[b] = |free_q[64*b +: 64];
    assign bank_apart[b] = bank_free[b] && !(drain_bank_valid && drain_bank == 2'(b));
  end

  // Take the lowest free slot outside the drain's bank, and the drain's bank only when no other has one.
  // Every free slot is usable: a write in the drain's bank takes that bank's edge from the drain.
  always_comb begin
    slot = '0;
    for (int b = 3; b >= 0; b--) begin
      if (bank_free[b]) begin
        slot = {2'(b), bank_first[b]};
      end
    end
    if (|bank_apart) begin
      for (int b = 3; b >= 0; b--) begin
        if (bank_apart[b]) begin
          slot = {2'(b), bank_first[b]};
        end
      end
    end
  end

  assign slot_available = |bank_free;
  // Read the next pointers from flops, and decode both slots; the drain's choice selects last
  assign complete_next = next_q[complete_slot];
  assign walk_next = next_q[walk_slot];
  assign after_next = next_q[after_slot];
  assign read_slot = read_first ? first_slot : walk_slot;

  // The drain reads its ready response's bank at the edge at which the queued write would go. It gives
  // way to the write, except for a first waiter at its deadline or a replay, which hold the write back.
  assign write_conflict = write_valid_q && write_slot_q[7:6] == read_slot[7:6];

  for (genvar i = 0; i < WAITERS; i++) begin : g_read
    assign read_vector[i] = read_first ? first_slot == SLOT_BITS'(i) : walk_slot == SLOT_BITS'(i);
  end

  // Take the slot at C, free it when the drain reads it
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      free_q <= '1;
      write_valid_q <= 1'b0;
    end else begin
      for (int i = 0; i < WAITERS; i++) begin
        if (append_valid && slot == SLOT_BITS'(i)) begin
          free_q[i] <= 1'b0;
        end else if (read_valid && read_vector[i]) begin
          free_q[i] <= 1'b1;
        end
      end
      write_valid_q <= write_hold || append_valid;
    end
  end

  // Link the new slot behind the entry's tail whenever C has an entry, because a list never reads the tail's pointer
  always_ff @(posedge clk) begin
    if (link_valid) begin
      next_q[link_tail] <= slot;
    end
  end

  // Write the payload in D, or at the first edge after that at which the drain does not read its bank
  always_ff @(posedge clk) begin
    if (!write_hold) begin
      write_slot_q    <= slot;
      write_payload_q <= append_payload;
    end
    if (read_valid) begin
      read_bank_q <= read_slot[7:6];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = write_valid_q && !write_hold && write_slot_q[7:6] == 2'(b);
    assign read_here = read_valid && read_slot[7:6] == 2'(b);

    l1t_sram_waiter u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (write_here || read_here),
      .write_enable (write_here),
      .address      (write_here ? write_slot_q[5:0] : read_slot[5:0]),
      .write_data   ({44'd0, write_payload_q}),
      .read_data    (bank_data[b])
    );

    // Check one access per macro per cycle
    one_access: assert property (@(posedge clk) disable iff (!core_reset_n) !(write_here && read_here));
  end

  assign read_payload = bank_data[read_bank_q][PAYLOAD_BITS-1:0];

  // Check that a waiter is read only after its write, and that a held write meets no new one
  read_after_write: assert property (@(posedge clk) disable iff (!core_reset_n)
    !(read_valid && write_valid_q && read_slot == write_slot_q));
  hold_alone: assert property (@(posedge clk) disable iff (!core_reset_n) !(write_hold && append_valid));

endmodule
