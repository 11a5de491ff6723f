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
  output logic                 miss_valid,
  input  logic                 miss_ready,
  output logic [LINE_BITS-1:0] miss_line,
  output logic [SECTORS-1:0]   miss_sectors,
  output logic [ID_BITS-1:0]   miss_id
);

  localparam int ENTRY_BITS = LINE_BITS + SECTORS + ID_BITS;

  logic [ENTRY_BITS-1:0] entry_q [MISS_DEPTH];
  logic [3:0]            count_q;
  logic                  valid_q;
  logic [3:0]            write_index;
  logic [3:0]            count_next;

  assign full = count_q == 4'(MISS_DEPTH);
  assign write_index = count_q - {3'd0, sent};
  assign count_next = write_index + {3'd0, push_valid};

  assign miss_valid = valid_q;
  assign sent = miss_valid && miss_ready;
  assign {miss_line, miss_sectors, miss_id} = entry_q[0];

  // Count entries and keep the head valid flag in a flop
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      count_q <= 4'd0;
      valid_q <= 1'b0;
    end else begin
      count_q <= count_next;
      valid_q <= count_next != 4'd0;
    end
  end

  // Shift toward the head on a send, write the first free entry in every cycle since only the count waits for C
  always_ff @(posedge clk) begin
    for (int i = 0; i < MISS_DEPTH; i++) begin
      if (write_index == 4'(i)) begin
        entry_q[i] <= {push_line, push_sectors, push_id};
      end else if (sent && i < MISS_DEPTH - 1) begin
        entry_q[i] <= entry_q[i+1];
      end
    end
  end

  // Check that C never pushes into a full queue
  push_when_full: assert property (@(posedge clk) disable iff (!core_reset_n) push_valid |-> !full);

endmodule
