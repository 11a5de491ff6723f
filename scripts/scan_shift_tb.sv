// Scan shift bench

`timescale 1ns/1ps

module l1t_scan_tb;

  // Chains and flop monitors of the netlist under test
  // The include is written from the chain file. It sets the chain constants and the count clocked,
  // which every rising edge at a scan flop's clock pin raises by one.
  `include "scan_chains.svh"

  localparam real HALF_NS = 1.25;
  localparam int SHIFTS = 2 * MAX_LENGTH + 8;
  localparam real SHARE_LIMIT = 30.0;

  logic shift_clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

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

  // Drive both clock pins from one source, as the test clock controller does
  tanglang_l1t dut (
    .clk          (shift_clk),
    .rst_n        (rst_n),
    .pclk         (shift_clk),
    .presetn      (rst_n),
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
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(HALF_NS) shift_clk = ~shift_clk;

  bit chain_bits [CHAINS][SHIFTS];
  int shifts [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int share_misses = 0;
  real share_max = 0.0;
  real share_min = 100.0;

  // Give the next group's chains their next bit
  task automatic load_group(int group);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_GROUP[chain] == group && shifts[chain] < SHIFTS) begin
        chain_bits[chain][shifts[chain]] = 1'($urandom);
        scan_in[chain] = chain_bits[chain][shifts[chain]];
      end
    end
  endtask

  // Compare the chain outputs of the group that has just shifted
  // After shift s the last flop holds the bit given at shift s - length + 1, inverted for a chain of
  // odd length.
  task automatic check_group(int group);
    int first;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_GROUP[chain] != group || shifts[chain] >= SHIFTS) begin
        continue;
      end
      first = shifts[chain] - CHAIN_LENGTH[chain] + 1;
      if (first >= 0) begin
        expected = chain_bits[chain][first] ^ CHAIN_INVERTED[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 3) begin
            $display("scan shift: chain %0d shift %0d gave %b, expected %b", chain, shifts[chain],
                     scan_out[chain], expected);
          end
          errors[chain]++;
        end
      end
      shifts[chain]++;
    end
  endtask

  // Count the scan flops that the edge clocked
  task automatic count_edge(int edge_index);
    int group;
    int count;
    real share;
    group = edge_index % 4;
    count = clocked;
    clocked = 0;
    share = 100.0 * count / SCAN_FLOPS;
    if (share > share_max) begin
      share_max = share;
    end
    if (share < share_min) begin
      share_min = share;
    end
    if (count != GROUP_FLOPS[group]) begin
      if (share_misses < 3) begin
        $display("scan shift: edge %0d clocked %0d scan flops, group %0d has %0d", edge_index, count,
                 group, GROUP_FLOPS[group]);
      end
      share_misses++;
    end
  endtask

  initial begin
    int failed;
    $timeformat(-9, 1, " ns", 1);
    $display("scan shift: %0d chains, %0d scan flops, %0d shifts a chain", CHAINS, SCAN_FLOPS, SHIFTS);

    // Settle the test clock unit with scan_en low
    repeat (4) @(posedge shift_clk);
    rst_n = 1'b1;
    repeat (4) @(posedge shift_clk);
    @(negedge shift_clk);
    scan_en = 1'b1;
    clocked = 0;
    load_group(0);

    // Shift every chain twice its length and more
    for (int edge_index = 0; edge_index < 4 * SHIFTS; edge_index++) begin
      @(posedge shift_clk);
      @(negedge shift_clk);
      count_edge(edge_index);
      check_group(edge_index % 4);
      load_group((edge_index + 1) % 4);
      if (edge_index % 1024 == 1023) begin
        $display("scan shift: edge %0d at %t", edge_index + 1, $realtime);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %2d group %0d length %0d inverted %0d checked %0d errors %0d", chain,
               CHAIN_GROUP[chain], CHAIN_LENGTH[chain], CHAIN_INVERTED[chain], checked[chain],
               errors[chain]);
      if (errors[chain] > 0 || checked[chain] < CHAIN_LENGTH[chain]) begin
        failed++;
      end
    end
    $display("scan shift: per-edge share of scan flops %0.2f%% to %0.2f%% (limit %0.0f%%), %0d edges off their group",
             share_min, share_max, SHARE_LIMIT, share_misses);
    if (failed == 0 && share_misses == 0 && share_max <= SHARE_LIMIT) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("scan shift: %0d chains failed, %0d edges off their group, largest share %0.2f%%", failed,
             share_misses, share_max);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
