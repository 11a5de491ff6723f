// D slot arbitration and response register

module l1t_response
  import l1t_pkg::*;
(
  input  logic                clk,
  input  logic                core_reset_n,

  // Hit or late hit leaving C
  input  logic                c_advance,
  input  logic                c_read,
  input  logic [SET_BITS-1:0] c_set,
  input  logic [1:0]          c_way,
  input  logic [SECTORS-1:0]  c_sectors,
  input  payload_t            c_payload,

  // Drained response
  input  logic                drain_ready,
  input  logic                drain_deadline,
  output logic                drain_issue,

  // Waiter write in the bank of the drain's ready response
  input  logic                write_conflict,
  output logic                write_hold,

  // Data read in D
  output logic                hit_valid,
  output logic [SET_BITS-1:0] hit_set,
  output logic [1:0]          hit_way,
  output logic [COLUMNS-1:0]  hit_columns,
  output logic                drain_read,
  input  logic                replay,
  output logic                stall,
  input  logic [1023:0]       line_data,
  input  payload_t            waiter_payload,

  output logic                rsp_valid,
  output logic [1023:0]       rsp_data,
  output logic [31:0]         rsp_mask,
  output logic [159:0]        rsp_offset,
  output logic [19:0]         rsp_dest
);

  logic                slot_valid_q;
  logic [SET_BITS-1:0] slot_set_q;
  logic [1:0]          slot_way_q;
  logic [COLUMNS-1:0]  slot_columns_q;
  payload_t            slot_payload_q;
  logic                replay_q;
  logic                replay_drain_q;
  logic                d_valid_q;
  logic                d_drain_q;
  payload_t            d_payload_q;
  logic                r_valid_q;
  payload_t            r_payload_q;
  logic                drain_first;
  logic                drain_issue_request;
  logic [COLUMNS-1:0]  c_columns;

  for (genvar s = 0; s < SECTORS; s++) begin : g_sector
    assign c_columns[2*s +: 2] = {2{c_sectors[s]}};
  end

  // Hold the hit's read while Q, T and C stall
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      slot_valid_q <= 1'b0;
    end else if (c_advance) begin
      slot_valid_q <= c_read;
    end
  end

  always_ff @(posedge clk) begin
    if (c_advance) begin
      slot_set_q     <= c_set;
      slot_way_q     <= c_way;
      slot_columns_q <= c_columns;
      slot_payload_q <= c_payload;
    end
  end

  // A replay reads again first, then a first waiter at its deadline, then a hit or a waiter write in the
  // drain's bank, then the drain
  assign drain_first = replay_q ? replay_drain_q : ((!slot_valid_q && !write_conflict) || drain_deadline);
  assign drain_issue_request = drain_ready && drain_first;

  assign hit_valid = slot_valid_q;
  assign hit_set = slot_set_q;
  assign hit_way = slot_way_q;
  assign hit_columns = slot_columns_q;
  assign drain_read = drain_issue_request;
  assign drain_issue = drain_issue_request && !replay;
  assign stall = replay || (drain_issue_request && (slot_valid_q || write_conflict));
  assign write_hold = drain_issue_request && write_conflict;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      replay_q  <= 1'b0;
      d_valid_q <= 1'b0;
    end else begin
      replay_q  <= replay;
      d_valid_q <= (slot_valid_q || drain_issue_request) && !replay;
    end
  end

  // Clear the response valid as soon as the reset asserts
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= d_valid_q;
    end
  end

  // Register D and R
  always_ff @(posedge clk) begin
    replay_drain_q <= drain_issue_request;
    d_drain_q      <= drain_issue_request;
    d_payload_q    <= slot_payload_q;
    rsp_data       <= line_data;
    r_payload_q    <= d_drain_q ? waiter_payload : d_payload_q;
  end

  assign rsp_valid = r_valid_q;
  assign rsp_mask = r_payload_q.mask;
  assign rsp_offset = r_payload_q.offset;
  assign rsp_dest = r_payload_q.dest;

endmodule
