// Miss request queue to L2

module l1t_miss_queue
  import l1t_pkg::*;
(
  input  logic                 clk,
  input  logic                 core_reset_n,
  input  logic                 push_valid,
  input  logic [LINE_BITS-1:0] push_line,
  input  logic [SECTORS-1:0]   push_sectors,
  input  logic [ID_BITS-1:0]   push_id,
  output logic                 full,
  output logic                 sent,

  // Fill check: the id and sector are in a miss not yet sent, or sent at the fill's own edge
  input  logic [ID_BITS-1:0]   probe_id,
  input  logic [1:0]           probe_sector,
  output logic                 probe_unsent,
  output logic                 miss_valid,
  input  logic                 miss_ready,
  output logic [LINE_BITS-1:0] miss_line,
  output logic [SECTORS-1:0]   miss_sectors,
  output logic [ID_BITS-1:0]   miss_id
);

  localparam int ENTRY_BITS = LINE_BITS + SECTORS + ID_BITS;
  localparam int STORE_DEPTH = MISS_DEPTH - 1;

  logic                  head_valid_q;
  logic                  port_valid_q;
  logic [ENTRY_BITS-1:0] head_q;
  logic [ENTRY_BITS-1:0] store_q [STORE_DEPTH];
  logic [2:0]            store_count_q;
  logic [2:0]            read_pointer_q;
  logic [2:0]            write_pointer_q;
  logic                  head_free;
  logic                  store_empty;
  logic                  to_head;
  logic                  store_push;
  logic                  store_pop;
  logic                  last_sent_q;
  logic [SECTORS+ID_BITS-1:0] last_q;
  logic [STORE_DEPTH:0]  probe_hit;

  // The head register drives the port, and miss_ready only selects its load and moves the pointers
  assign miss_valid = port_valid_q;
  assign {miss_line, miss_sectors, miss_id} = head_q;
  assign sent = head_valid_q && miss_ready;
  assign full = head_valid_q && store_count_q == 3'(STORE_DEPTH);

  assign head_free = !head_valid_q || miss_ready;
  assign store_empty = store_count_q == 3'd0;
  assign to_head = head_free && store_empty;
  assign store_push = push_valid && !to_head;
  assign store_pop = head_free && !store_empty;

  function automatic logic [2:0] advance(logic [2:0] pointer);
    return (pointer == 3'(STORE_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      head_valid_q <= 1'b0;
      store_count_q <= 3'd0;
      read_pointer_q <= 3'd0;
      write_pointer_q <= 3'd0;
    end else begin
      if (head_free) begin
        head_valid_q <= !store_empty || push_valid;
      end
      store_count_q <= store_count_q + {2'd0, store_push} - {2'd0, store_pop};
      if (store_pop) begin
        read_pointer_q <= advance(read_pointer_q);
      end
      if (store_push) begin
        write_pointer_q <= advance(write_pointer_q);
      end
    end
  end

  // Copy the head's valid flag for the port, cleared as soon as the reset asserts, so L2 takes no miss at the
  // next edge. The copy drives only the pin, because the cell with an asynchronous clear has the weakest drive.
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      port_valid_q <= 1'b0;
    end else if (head_free) begin
      port_valid_q <= !store_empty || push_valid;
    end
  end

  // Write the free store entry in every cycle, since only the pointer waits for C; a full store points at
  // its oldest entry
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_q <= store_empty ? {push_line, push_sectors, push_id} : store_q[read_pointer_q];
    end
    if (store_count_q != 3'(STORE_DEPTH)) begin
      store_q[write_pointer_q] <= {push_line, push_sectors, push_id};
    end
  end

  // Keep the miss sent at the last edge, which a fill taken at that same edge cannot answer
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      last_sent_q <= 1'b0;
    end else begin
      last_sent_q <= sent;
    end
  end

  always_ff @(posedge clk) begin
    if (sent) begin
      last_q <= head_q[SECTORS+ID_BITS-1:0];
    end
  end

  // Compare the probe with the head, every occupied store entry and the last miss sent
  function automatic logic holds(logic [SECTORS+ID_BITS-1:0] entry, logic [ID_BITS-1:0] id, logic [1:0] sector);
    logic [SECTORS-1:0] sectors;
    sectors = entry[ID_BITS +: SECTORS];
    return entry[ID_BITS-1:0] == id && sectors[sector];
  endfunction

  always_comb begin
    logic [2:0] offset;
    probe_hit[STORE_DEPTH] = (head_valid_q && holds(head_q[SECTORS+ID_BITS-1:0], probe_id, probe_sector))
                             || (last_sent_q && holds(last_q, probe_id, probe_sector));
    for (int j = 0; j < STORE_DEPTH; j++) begin
      offset = (3'(j) >= read_pointer_q) ? 3'(j) - read_pointer_q : 3'(j) + 3'(STORE_DEPTH) - read_pointer_q;
      probe_hit[j] = offset < store_count_q && holds(store_q[j][SECTORS+ID_BITS-1:0], probe_id, probe_sector);
    end
  end

  assign probe_unsent = |probe_hit;

  // Check that C never pushes into a full queue
  push_when_full: assert property (@(posedge clk) disable iff (!core_reset_n) push_valid |-> !full);

endmodule
