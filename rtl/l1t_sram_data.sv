// Data SRAM wrapper

module l1t_sram_data (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          chip_enable,
  input  logic          write_enable,
  input  logic [7:0]    address,
  input  logic [127:0]  write_data,
  output logic [127:0]  read_data
);

  // Keep the macro idle during shift
  logic macro_enable;

  assign macro_enable = chip_enable & ~scan_en;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
