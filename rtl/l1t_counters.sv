// Event counters and status

module l1t_counters (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        cfg_counter_enable,
  input  logic [7:0]  event_pulse,
  input  logic        fill_error_pulse,
  input  logic [7:0]  mshr_in_use,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [3:0]  access_select,
  input  logic        access_write_bit,
  output logic [47:0] read_data
);

  localparam logic [3:0] SELECT_STATUS        = 4'd8;
  localparam logic [3:0] SELECT_COUNTER_CLEAR = 4'd9;

  logic        clear_counters;
  logic        clear_counters_q;
  logic        clear_fill_error;
  logic [7:0]  event_q;
  logic        fill_error_pulse_q;
  logic [7:0]  mshr_in_use_q;
  logic        fill_error_q;
  logic [23:0] low_q [8];
  logic [23:0] high_q [8];
  logic [23:0] high_plus_q [8];

  // Register the core's pulses
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      event_q            <= 8'd0;
      fill_error_pulse_q <= 1'b0;
      mshr_in_use_q      <= 8'd0;
    end else begin
      event_q            <= event_pulse;
      fill_error_pulse_q <= fill_error_pulse;
      mshr_in_use_q      <= mshr_in_use;
    end
  end

  // Decode register writes
  assign clear_counters   = access_start & access_write & access_write_bit & (access_select == SELECT_COUNTER_CLEAR);
  assign clear_fill_error = access_start & access_write & access_write_bit & (access_select == SELECT_STATUS);

  // Register the clear to keep it off the increment path
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      clear_counters_q <= 1'b0;
    end else begin
      clear_counters_q <= clear_counters;
    end
  end

  // Count enabled events in two halves. The upper half takes its increment from a register that is
  // recomputed every cycle; it is stale only in the cycle after the upper half changes, when the lower
  // half has just wrapped and cannot wrap again.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!core_reset_n || clear_counters_q) begin
        low_q[i] <= 24'd0;
        high_q[i] <= 24'd0;
      end else if (cfg_counter_enable & event_q[i]) begin
        low_q[i] <= low_q[i] + 24'd1;
        if (&low_q[i]) begin
          high_q[i] <= high_plus_q[i];
        end
      end
      high_plus_q[i] <= high_q[i] + 24'd1;
    end
  end

  // Hold the fill error until cleared
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fill_error_q <= 1'b0;
    end else if (fill_error_pulse_q) begin
      fill_error_q <= 1'b1;
    end else if (clear_fill_error) begin
      fill_error_q <= 1'b0;
    end
  end

  // Select the read data
  always_comb begin
    if (access_select[3] == 1'b0) begin
      read_data = {high_q[access_select[2:0]], low_q[access_select[2:0]]};
    end else if (access_select == SELECT_STATUS) begin
      read_data = {32'd0, mshr_in_use_q, 7'd0, fill_error_q};
    end else begin
      read_data = 48'd0;
    end
  end

endmodule
