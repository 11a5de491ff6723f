// APB register slave

module l1t_apb_regs #(
  parameter int MSHR_ENTRIES = 82
) (
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        control_count_enable,
  output logic [7:0]  control_mshr_limit,
  output logic        control_write,
  output logic        access_request,
  output logic        access_write,
  output logic [3:0]  access_select,
  output logic        access_write_bit,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [47:0] access_read_data
);

  localparam logic [11:0] ADDRESS_ID            = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL       = 12'h004;
  localparam logic [11:0] ADDRESS_MSHR_LIMIT    = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS        = 12'h00C;
  localparam logic [11:0] ADDRESS_COUNTER_CLEAR = 12'h010;
  localparam logic [11:0] ADDRESS_COUNTER_BASE  = 12'h100;

  localparam logic [3:0] SELECT_STATUS        = 4'd8;
  localparam logic [3:0] SELECT_COUNTER_CLEAR = 4'd9;

  localparam logic [7:0]  MSHR_ENTRIES_VALUE = 8'(MSHR_ENTRIES);
  localparam logic [31:0] ID_VALUE           = {24'h4C3154, MSHR_ENTRIES_VALUE};

  logic        transfer_start;
  logic        transfer_done;
  logic        counter_range;
  logic        core_side;
  logic        apb_side;
  logic [3:0]  core_select;
  logic [31:0] apb_read_value;

  logic        ready_q;
  logic        error_q;
  logic [31:0] read_data_q;
  logic        waiting_q;
  logic        write_q;
  logic        counter_read_q;
  logic [2:0]  counter_index_q;
  logic        count_enable_q;
  logic [7:0]  mshr_limit_q;
  logic [15:0] counter_high_q [8];

  // Start on the first cycle of psel
  // An access phase without a setup phase starts a transfer as well, because a transfer begun
  // in the last cycles of a reset must still complete.
  assign transfer_start = apb_psel & ~ready_q & ~waiting_q;
  assign transfer_done  = apb_psel & apb_penable & ready_q;

  // Decode the address
  assign counter_range = (apb_paddr[11:6] == ADDRESS_COUNTER_BASE[11:6]) & (apb_paddr[1:0] == 2'b00);

  always_comb begin
    core_side      = 1'b0;
    apb_side       = 1'b0;
    core_select    = SELECT_STATUS;
    apb_read_value = 32'd0;
    if (counter_range & ~apb_paddr[2]) begin
      core_side   = 1'b1;
      core_select = {1'b0, apb_paddr[5:3]};
    end else if (counter_range) begin
      apb_side       = 1'b1;
      apb_read_value = {16'd0, counter_high_q[apb_paddr[5:3]]};
    end else begin
      case (apb_paddr)
        ADDRESS_ID: begin
          apb_side       = 1'b1;
          apb_read_value = ID_VALUE;
        end
        ADDRESS_CONTROL: begin
          apb_side       = 1'b1;
          apb_read_value = {31'd0, count_enable_q};
        end
        ADDRESS_MSHR_LIMIT: begin
          apb_side       = 1'b1;
          apb_read_value = {24'd0, mshr_limit_q};
        end
        ADDRESS_STATUS: begin
          core_side   = 1'b1;
          core_select = SELECT_STATUS;
        end
        ADDRESS_COUNTER_CLEAR: begin
          core_side   = 1'b1;
          core_select = SELECT_COUNTER_CLEAR;
        end
        default: begin
        end
      endcase
    end
  end

  // Send core-side accesses to the crossing
  assign access_request   = transfer_start & core_side;
  assign access_write     = apb_pwrite;
  assign access_select    = core_select;
  assign access_write_bit = apb_pwdata[0];

  // Answer at once, or when the core side answers
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      error_q         <= 1'b0;
      read_data_q     <= 32'd0;
      waiting_q       <= 1'b0;
      write_q         <= 1'b0;
      counter_read_q  <= 1'b0;
      counter_index_q <= 3'd0;
    end else if (transfer_done) begin
      error_q     <= 1'b0;
      read_data_q <= 32'd0;
    end else if (waiting_q) begin
      if (access_done) begin
        error_q     <= access_error;
        waiting_q   <= 1'b0;
        read_data_q <= (write_q | access_error) ? 32'd0 : access_read_data[31:0];
      end
    end else if (access_request) begin
      waiting_q       <= 1'b1;
      write_q         <= apb_pwrite;
      counter_read_q  <= ~apb_pwrite & ~core_select[3];
      counter_index_q <= core_select[2:0];
    end else if (transfer_start) begin
      error_q     <= ~apb_side;
      read_data_q <= (apb_pwrite | ~apb_side) ? 32'd0 : apb_read_value;
    end
  end

  // Clear pready as soon as the reset asserts, so no access completes at the next edge and is then lost
  always_ff @(posedge pclk or negedge apb_reset_n) begin
    if (!apb_reset_n) begin
      ready_q <= 1'b0;
    end else if (transfer_done) begin
      ready_q <= 1'b0;
    end else if (waiting_q) begin
      if (access_done) begin
        ready_q <= 1'b1;
      end
    end else if (transfer_start & ~core_side) begin
      ready_q <= 1'b1;
    end
  end

  assign apb_prdata  = read_data_q;
  assign apb_pready  = ready_q;
  assign apb_pslverr = error_q;

  // Write the configuration registers
  // The write is taken in the first cycle of the transfer, so the crossing can start at the edge
  // that completes it.
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      count_enable_q <= 1'b1;
      mshr_limit_q   <= MSHR_ENTRIES_VALUE;
      control_write  <= 1'b0;
    end else begin
      control_write <= 1'b0;
      if (transfer_start & apb_pwrite & (apb_paddr == ADDRESS_CONTROL)) begin
        count_enable_q <= apb_pwdata[0];
        control_write  <= 1'b1;
      end
      if (transfer_start & apb_pwrite & (apb_paddr == ADDRESS_MSHR_LIMIT)) begin
        mshr_limit_q  <= apb_pwdata[7:0];
        control_write <= 1'b1;
      end
    end
  end

  assign control_count_enable = count_enable_q;
  assign control_mshr_limit   = mshr_limit_q;

  // Keep the high half of each counter snapshot
  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      for (int i = 0; i < 8; i++) begin
        counter_high_q[i] <= 16'd0;
      end
    end else if (waiting_q & access_done & counter_read_q & ~access_error) begin
      counter_high_q[counter_index_q] <= access_read_data[47:32];
    end
  end

endmodule
