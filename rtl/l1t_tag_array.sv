// Tag macros, compare and pending tag writes

module l1t_tag_array
  import l1t_pkg::*;
(
  input  logic                clk,
  input  logic                core_reset_n,
  input  logic                scan_en,
  input  logic                read_enable,
  input  logic [SET_BITS-1:0] read_set,
  input  logic [SET_BITS-1:0] request_set,
  input  logic [TAG_BITS-1:0] request_tag,
  output logic [WAYS-1:0]     way_match,
  input  logic                create_valid,
  input  logic [1:0]          create_way,
  input  logic [ID_BITS-1:0]  create_id,
  output logic                written_valid,
  output logic [ID_BITS-1:0]  written_id,
  output logic                nearly_full
);

  typedef struct packed {
    logic [SET_BITS-1:0] set;
    logic [1:0]          way;
    logic [ID_BITS-1:0]  id;
    logic [TAG_BITS-1:0] high;
    logic [TAG_BITS-1:0] low;
  } pending_t;

  pending_t            pending_q [TAG_WRITE_DEPTH];
  pending_t            pending_next [TAG_WRITE_DEPTH];
  pending_t            created;
  logic [2:0]          count_q;
  logic [2:0]          count_next;
  logic [2:0]          create_index;
  logic                fresh_q;
  logic [TAG_BITS-1:0] held_q [WAYS];
  logic [TAG_BITS-1:0] row [WAYS];
  logic [TAG_BITS-1:0] merged [WAYS];
  logic [63:0]         read_data [2];
  logic                write_now;
  logic [TAG_BITS-1:0] write_tag;

  // Write the oldest pending row whenever T does not read
  assign write_now = count_q != 3'd0 && !read_enable;
  assign write_tag = pending_q[0].way[0] ? pending_q[0].high : pending_q[0].low;
  assign written_valid = write_now;
  assign written_id = pending_q[0].id;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic chip_enable;
    logic write_enable;

    assign write_enable = write_now && pending_q[0].way[1] == p[0];
    assign chip_enable = read_enable || write_enable;

    l1t_sram_tag u_sram (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (write_enable ? pending_q[0].set : read_set),
      .write_data   ({4'd0, pending_q[0].high, 4'd0, pending_q[0].low}),
      .read_data    (read_data[p])
    );
  end

  // Select the fresh read or the held row, and fold in this cycle's write
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      row[w] = fresh_q ? read_data[w/2][32*(w%2) +: TAG_BITS] : held_q[w];
      way_match[w] = row[w] == request_tag;
      merged[w] = row[w];
      if (write_now && pending_q[0].set == request_set && pending_q[0].way == 2'(w)) begin
        merged[w] = write_tag;
      end
    end
  end

  // Hold the row while the request waits in C
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fresh_q <= 1'b0;
    end else begin
      fresh_q <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    held_q <= merged;
  end

  // Build a new pending row from the merged copy
  always_comb begin
    created.set = request_set;
    created.way = create_way;
    created.id = create_id;
    created.high = create_way[1] ? merged[3] : merged[1];
    created.low = create_way[1] ? merged[2] : merged[0];
    if (create_way[0]) begin
      created.high = request_tag;
    end else begin
      created.low = request_tag;
    end
  end

  // Pop the written row, pass its tag to every other pending copy of the row, and append
  assign create_index = count_q - {2'd0, write_now};
  assign count_next = create_index + {2'd0, create_valid};
  assign nearly_full = count_next >= 3'(TAG_WRITE_DEPTH - 1);

  always_comb begin
    for (int i = 0; i < TAG_WRITE_DEPTH; i++) begin
      pending_next[i] = pending_q[i];
      if (write_now) begin
        pending_next[i] = (i < TAG_WRITE_DEPTH - 1) ? pending_q[i+1] : pending_q[i];
      end
      if (write_now && pending_next[i].set == pending_q[0].set && pending_next[i].way[1] == pending_q[0].way[1]) begin
        if (pending_q[0].way[0]) begin
          pending_next[i].high = pending_q[0].high;
        end else begin
          pending_next[i].low = pending_q[0].low;
        end
      end
      if (create_valid && create_index == 3'(i)) begin
        pending_next[i] = created;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      count_q <= 3'd0;
    end else begin
      count_q <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    pending_q <= pending_next;
  end

  // Check that the withheld cycles keep the queue from overflowing
  pending_overflow: assert property (@(posedge clk) disable iff (!core_reset_n)
    create_valid |-> count_q < 3'(TAG_WRITE_DEPTH) || write_now);

endmodule
