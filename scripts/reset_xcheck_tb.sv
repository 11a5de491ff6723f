// Reset X check bench

`timescale 1ns/1ps

module l1t_reset_tb;

  localparam real CLK_HALF_NS = 0.41665;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real RESET_NS = 60.0;
  localparam int CHECK_CYCLES = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  wire          req_ready;
  wire          rsp_valid;
  wire [1023:0] rsp_data;
  wire [31:0]   rsp_mask;
  wire [159:0]  rsp_offset;
  wire [19:0]   rsp_dest;
  wire          miss_valid;
  wire [34:0]   miss_line;
  wire [3:0]    miss_sectors;
  wire [7:0]    miss_id;
  wire [31:0]   apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire [23:0]   scan_out;

  tanglang_l1t dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .req_valid    (1'b0),
    .req_ready    (req_ready),
    .req_kind     (2'd0),
    .req_line     (35'd0),
    .req_mask     (32'd0),
    .req_offset   (160'd0),
    .req_dest     (20'd0),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_mask     (rsp_mask),
    .rsp_offset   (rsp_offset),
    .rsp_dest     (rsp_dest),
    .miss_valid   (miss_valid),
    .miss_ready   (1'b1),
    .miss_line    (miss_line),
    .miss_sectors (miss_sectors),
    .miss_id      (miss_id),
    .fill_valid   (1'b0),
    .fill_id      (8'd0),
    .fill_sector  (2'd0),
    .fill_data    (256'd0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .scan_in      (24'd0),
    .scan_out     (scan_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) pclk = ~pclk;

  // Count unknown control outputs
  int unknown_core = 0;
  int unknown_apb = 0;
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking && $isunknown({req_ready, rsp_valid, miss_valid})) begin
      if (unknown_core < 5) begin
        $display("reset check: at %t req_ready %b rsp_valid %b miss_valid %b", $realtime, req_ready,
                 rsp_valid, miss_valid);
      end
      unknown_core++;
    end
  end

  always @(negedge pclk) begin
    if (checking && $isunknown({apb_pready, apb_pslverr})) begin
      if (unknown_apb < 5) begin
        $display("reset check: at %t apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
      end
      unknown_apb++;
    end
  end

  // Release the resets one after the other and watch the controls
  // The core reset is released first and off the pclk edges, so the crossings see a reset on the other
  // side as well as their own.
  initial begin
    $timeformat(-9, 1, " ns", 1);
    $display("reset check: both resets low for %0.0f ns", RESET_NS);
    #(RESET_NS);
    rst_n = 1'b1;
    #(3.3);
    presetn = 1'b1;
    $display("reset check: resets released at %t, checking %0d core cycles", $realtime, CHECK_CYCLES);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);
    if (unknown_core == 0 && unknown_apb == 0) begin
      $display("reset check: req_ready %b rsp_valid %b miss_valid %b apb_pready %b apb_pslverr %b",
               req_ready, rsp_valid, miss_valid, apb_pready, apb_pslverr);
      $display("RESET CHECK PASS");
    end else begin
      $error("reset check: %0d core and %0d APB samples with an unknown control output", unknown_core,
             unknown_apb);
      $display("RESET CHECK FAIL");
    end
    $finish;
  end

endmodule
