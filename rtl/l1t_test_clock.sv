// Shift group clocks

module l1t_test_clock (
  input  logic       clk,
  input  logic       pclk,
  input  logic       scan_en,
  output logic [3:0] clk_group,
  output logic       pclk_group3
);

  logic       functional;
  logic [1:0] phase_q;
  logic [1:0] phase_next;
  logic [3:0] group_enable_q;
  logic       pclk_enable_q;

  assign functional = ~scan_en;

  // Count shift edges
  assign phase_next = scan_en ? phase_q + 2'd1 : 2'd0;

  always_ff @(posedge clk) begin
    phase_q <= phase_next;
  end

  // Enable the group of the next edge
  // In func the enables rest at group 0, so the first shift edge goes to group 0 alone.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      group_enable_q[g] <= (phase_next == g[1:0]);
    end
  end

  // Follow group 3 on pclk
  // In shift both clocks come from the test clock controller in phase, so the clk phase is sampled
  // here as an ordinary one-period path. The term is forced to 0 without scan_en, and the gate is
  // held open through its test pin, so in func the pclk gate never depends on clk-domain state.
  always_ff @(posedge pclk) begin
    pclk_enable_q <= scan_en & (phase_q == 2'd2);
  end

  // Gate each group
  for (genvar g = 0; g < 4; g++) begin : g_group
    l1t_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable_q[g]),
      .test_enable (functional),
      .gated_clk   (clk_group[g])
    );
  end

  l1t_clock_gate u_pclk_gate (
    .clk         (pclk),
    .enable      (pclk_enable_q),
    .test_enable (functional),
    .gated_clk   (pclk_group3)
  );

  // Check one group per shift edge
  always_ff @(posedge clk) begin
    if (scan_en) begin
      assert ((group_enable_q & (group_enable_q - 4'd1)) == 4'd0);
    end
  end

endmodule
