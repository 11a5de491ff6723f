// APB and core clock crossings

module l1t_cdc #(
  parameter int MSHR_ENTRIES = 82
) (
  input  logic        pclk,
  input  logic        apb_reset_n,
  input  logic        control_count_enable,
  input  logic [7:0]  control_mshr_limit,
  input  logic        control_write,
  input  logic        access_request,
  input  logic        access_write,
  input  logic [3:0]  access_select,
  input  logic        access_write_bit,
  output logic        access_done,
  output logic        access_error,
  output logic [47:0] access_read_data,
  input  logic        clk,
  input  logic        core_reset_n,
  output logic        cfg_counter_enable,
  output logic [7:0]  cfg_mshr_limit,
  output logic        core_access_start,
  output logic        core_access_write,
  output logic [3:0]  core_access_select,
  output logic        core_access_write_bit,
  input  logic [47:0] core_read_data
);

  localparam logic [7:0] MSHR_ENTRIES_VALUE = 8'(MSHR_ENTRIES);

  // APB side
  logic        core_alive;
  logic        access_acknowledge;
  logic [7:0]  limit_clamped;
  logic        config_send;
  logic        config_pending_q;
  logic        config_toggle_q;
  logic        config_count_enable_q;
  logic [7:0]  config_mshr_limit_q;
  logic        access_request_q;
  logic        access_armed_q;
  logic        access_error_q;
  logic        access_write_q;
  logic [3:0]  access_select_q;
  logic        access_write_bit_q;

  // Core side
  logic        apb_alive;
  logic        config_toggle;
  logic        access_request_seen;
  logic        config_capture;
  logic        access_capture;
  logic        config_seen_q;
  logic        cfg_count_enable_q;
  logic [7:0]  cfg_mshr_limit_q;
  logic        access_taken_q;
  logic        access_acknowledge_q;
  logic        core_access_start_q;
  logic        core_access_write_q;
  logic [3:0]  core_access_select_q;
  logic        core_access_write_bit_q;
  logic [47:0] snapshot_q;

  // Synchronize into pclk
  l1t_sync u_core_reset_view (
    .clk (pclk),
    .d   (core_reset_n),
    .q   (core_alive)
  );

  l1t_sync u_access_acknowledge_sync (
    .clk (pclk),
    .d   (access_acknowledge_q),
    .q   (access_acknowledge)
  );

  // Clamp the MSHR limit
  always_comb begin
    if (control_mshr_limit == 8'd0) begin
      limit_clamped = 8'd1;
    end else if (control_mshr_limit > MSHR_ENTRIES_VALUE) begin
      limit_clamped = MSHR_ENTRIES_VALUE;
    end else begin
      limit_clamped = control_mshr_limit;
    end
  end

  // Send the configuration with a toggle
  // No acknowledge is awaited, so every write reaches the core within a few clk cycles. The held
  // value changes at most once per APB transfer (two pclk cycles), long after the core has taken it.
  assign config_send = control_write | config_pending_q;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      config_pending_q <= 1'b1;
      config_toggle_q  <= 1'b0;
    end else begin
      config_pending_q <= 1'b0;
      if (config_send) begin
        config_toggle_q <= ~config_toggle_q;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (config_send) begin
      config_count_enable_q <= control_count_enable;
      config_mshr_limit_q   <= limit_clamped;
    end
  end

  // Hold the access request
  always_ff @(posedge pclk) begin
    if (access_request) begin
      access_write_q     <= access_write;
      access_select_q    <= access_select;
      access_write_bit_q <= access_write_bit;
    end
  end

  // Run the access handshake, abandoning it while the core is in reset
  // A new request may rise before the last acknowledge has fallen, because the request stays low
  // for at least two pclk cycles. The armed flag ignores that stale acknowledge.
  assign access_done      = access_error_q | (access_request_q & access_acknowledge & access_armed_q & core_alive);
  assign access_error     = access_error_q;
  assign access_read_data = snapshot_q;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n) begin
      access_request_q <= 1'b0;
      access_armed_q   <= 1'b0;
      access_error_q   <= 1'b0;
    end else begin
      access_error_q <= access_request_q & ~core_alive;
      if (access_request) begin
        access_request_q <= 1'b1;
      end else if (access_done | ~core_alive) begin
        access_request_q <= 1'b0;
      end
      if (access_done) begin
        access_armed_q <= 1'b0;
      end else if (~access_acknowledge) begin
        access_armed_q <= 1'b1;
      end
    end
  end

  // Synchronize into clk
  l1t_sync u_apb_reset_view (
    .clk (clk),
    .d   (apb_reset_n),
    .q   (apb_alive)
  );

  l1t_sync u_config_toggle_sync (
    .clk (clk),
    .d   (config_toggle_q),
    .q   (config_toggle)
  );

  l1t_sync u_access_request_sync (
    .clk (clk),
    .d   (access_request_q),
    .q   (access_request_seen)
  );

  // Capture the configuration
  // A core reset alone keeps the configuration, so only a reset of both sides restores the
  // reset values, which are also the APB registers' own.
  assign config_capture = apb_alive & (config_toggle ^ config_seen_q);

  always_ff @(posedge clk) begin
    config_seen_q <= config_toggle;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n & !apb_alive) begin
      cfg_count_enable_q <= 1'b1;
      cfg_mshr_limit_q   <= MSHR_ENTRIES_VALUE;
    end else if (config_capture) begin
      cfg_count_enable_q <= config_count_enable_q;
      cfg_mshr_limit_q   <= config_mshr_limit_q;
    end
  end

  assign cfg_counter_enable = cfg_count_enable_q;
  assign cfg_mshr_limit     = cfg_mshr_limit_q;

  // Capture the access and answer it
  assign access_capture = access_request_seen & apb_alive & ~access_taken_q;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      access_taken_q       <= 1'b0;
      access_acknowledge_q <= 1'b0;
      core_access_start_q  <= 1'b0;
    end else begin
      access_taken_q       <= access_request_seen & apb_alive;
      access_acknowledge_q <= (core_access_start_q | access_acknowledge_q) & access_taken_q;
      core_access_start_q  <= access_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (access_capture) begin
      core_access_write_q     <= access_write_q;
      core_access_select_q    <= access_select_q;
      core_access_write_bit_q <= access_write_bit_q;
    end
  end

  // Hold the snapshot until the next access
  always_ff @(posedge clk) begin
    if (core_access_start_q) begin
      snapshot_q <= core_read_data;
    end
  end

  assign core_access_start     = core_access_start_q;
  assign core_access_write     = core_access_write_q;
  assign core_access_select    = core_access_select_q;
  assign core_access_write_bit = core_access_write_bit_q;

  // Check the limit range
  always_ff @(posedge clk) begin
    if (core_reset_n) begin
      assert ((cfg_mshr_limit_q >= 8'd1) && (cfg_mshr_limit_q <= MSHR_ENTRIES_VALUE));
    end
  end

endmodule
