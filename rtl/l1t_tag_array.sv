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
  pending_t            kept [TAG_WRITE_DEPTH];
  pending_t            popped [TAG_WRITE_DEPTH];
  logic [2:0]          count_q;
  logic [2:0]          count_next;
  logic                fresh_q;
  logic [TAG_BITS-1:0] held_q [WAYS];
  logic [TAG_BITS-1:0] row [WAYS];
  logic [TAG_BITS-1:0] row_written [WAYS];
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
      row_written[w] = row[w];
      if (pending_q[0].set == request_set && pending_q[0].way == 2'(w)) begin
        row_written[w] = write_tag;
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
    held_q <= write_now ? row_written : row;
  end

  // Build a new pending row from the request's copy of the row
  function automatic pending_t created(logic [TAG_BITS-1:0] copy [WAYS]);
    pending_t result;
    result.set = request_set;
    result.way = create_way;
    result.id = create_id;
    result.high = create_way[0] ? request_tag : copy[{create_way[1], 1'b1}];
    result.low = create_way[0] ? copy[{create_way[1], 1'b0}] : request_tag;
    return result;
  endfunction

  // Work out the queue with and without this cycle's write and select late, because the write waits on the
  // stall. The write passes its tag to every other pending copy of its row. The new row is written in every
  // cycle, and only the count waits for C.
  assign count_next = count_q - {2'd0, write_now} + {2'd0, create_valid};
  assign nearly_full = count_next >= 3'(TAG_WRITE_DEPTH - 1);

  always_comb begin
    for (int i = 0; i < TAG_WRITE_DEPTH; i++) begin
      kept[i] = pending_q[i];
      if (count_q == 3'(i)) begin
        kept[i] = created(row);
      end
      popped[i] = (i < TAG_WRITE_DEPTH - 1) ? pending_q[i+1] : pending_q[i];
      if (popped[i].set == pending_q[0].set && popped[i].way[1] == pending_q[0].way[1]) begin
        if (pending_q[0].way[0]) begin
          popped[i].high = pending_q[0].high;
        end else begin
          popped[i].low = pending_q[0].low;
        end
      end
      if (count_q == 3'(i + 1)) begin
        popped[i] = created(row_written);
      end
      pending_next[i] = write_now ? popped[i] : kept[i];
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
