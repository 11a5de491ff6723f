// Data macros, fill buffer and half multiplexers

module l1t_data_array
  import l1t_pkg::*;
(
  input  logic                clk,
  input  logic                core_reset_n,
  input  logic                scan_en,
  input  logic                hit_valid,
  input  logic [SET_BITS-1:0] hit_set,
  input  logic [1:0]          hit_way,
  input  logic [COLUMNS-1:0]  hit_columns,
  input  logic                drain_read,
  input  logic [SET_BITS-1:0] drain_set,
  input  logic [1:0]          drain_way,
  input  logic                fill_valid,
  input  logic [SET_BITS-1:0] fill_set,
  input  logic [1:0]          fill_way,
  input  logic [1:0]          fill_sector,
  input  logic [255:0]        fill_data,
  output logic                replay,
  output logic [1023:0]       line_data
);

  logic                buffer_valid_q;
  logic                buffer_half_q;
  logic [7:0]          buffer_row_q;
  logic [1:0]          buffer_sector_q;
  logic [255:0]        buffer_data_q;

  logic                read_valid;
  logic                read_half;
  logic [7:0]          read_row;
  logic [COLUMNS-1:0]  read_columns;
  logic                hit_meets_buffer;
  logic                hit_same_row;
  logic                drain_meets_buffer;
  logic                drain_same_row;
  logic                fill_half;
  logic [7:0]          fill_row;
  logic                buffer_blocked;
  logic                buffer_forward;
  logic                read_go;
  logic [COLUMNS-1:0]  read_macro_columns;
  logic                buffer_write;
  logic                fill_meets_buffer;
  logic                fill_meets_read;
  logic                fill_write;
  logic                fill_to_buffer;

  logic                forward_q;
  logic [1:0]          forward_sector_q;
  logic [255:0]        forward_data_q;
  logic                line_half_q;
  logic [127:0]        macro_data [COLUMNS][2];

  // Drained responses read the whole half
  assign read_valid = drain_read || hit_valid;
  assign read_half = drain_read ? drain_set[0] : hit_set[0];
  assign read_row = drain_read ? {drain_set[6:1], drain_way} : {hit_set[6:1], hit_way};
  assign read_columns = drain_read ? '1 : hit_columns;
  assign fill_half = fill_set[0];
  assign fill_row = {fill_set[6:1], fill_way};

  // A read of the buffered line takes the buffer's columns from the buffer, so the buffer can still be
  // written. The checks are made for both readers and selected late, because the choice of reader comes
  // from the D slot arbitration.
  assign hit_meets_buffer = buffer_valid_q && hit_valid && buffer_half_q == hit_set[0]
                            && hit_columns[2*buffer_sector_q];
  assign hit_same_row = buffer_row_q == {hit_set[6:1], hit_way};
  assign drain_meets_buffer = buffer_valid_q && buffer_half_q == drain_set[0];
  assign drain_same_row = buffer_row_q == {drain_set[6:1], drain_way};
  assign buffer_forward = drain_read ? (drain_meets_buffer && drain_same_row) : (hit_meets_buffer && hit_same_row);
  assign buffer_blocked = drain_read ? (drain_meets_buffer && !drain_same_row) : (hit_meets_buffer && !hit_same_row);

  // A new fill behind a blocked buffer writes the buffer in the read's place and replays the read
  assign replay = buffer_blocked && fill_valid;
  assign read_go = read_valid && !replay;
  assign buffer_write = buffer_valid_q && (!buffer_blocked || fill_valid);
  assign read_macro_columns = read_columns & ~(buffer_forward ? (COLUMNS'(3) << (2*buffer_sector_q)) : '0);

  assign fill_meets_buffer = buffer_write && buffer_half_q == fill_half && buffer_sector_q == fill_sector;
  assign fill_meets_read = read_go && read_half == fill_half && read_macro_columns[2*fill_sector];
  assign fill_write = fill_valid && !fill_meets_buffer && !fill_meets_read;
  assign fill_to_buffer = fill_valid && !fill_write;

  // Keep one fill waiting for its columns
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      buffer_valid_q <= 1'b0;
    end else begin
      buffer_valid_q <= fill_to_buffer || (buffer_valid_q && !buffer_write);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_to_buffer) begin
      buffer_half_q   <= fill_half;
      buffer_row_q    <= fill_row;
      buffer_sector_q <= fill_sector;
      buffer_data_q   <= fill_data;
    end
  end

  // Register the half and the forwarded sector for the response
  always_ff @(posedge clk) begin
    line_half_q <= read_half;
    forward_q   <= read_go && buffer_forward;
    if (read_go && buffer_forward) begin
      forward_sector_q <= buffer_sector_q;
      forward_data_q   <= buffer_data_q;
    end
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic         read_here;
      logic         buffer_here;
      logic         fill_here;
      logic         write_enable;
      logic [7:0]   address;
      logic [127:0] write_data;

      assign read_here = read_go && read_half == h[0] && read_macro_columns[c];
      assign buffer_here = buffer_write && buffer_half_q == h[0] && buffer_sector_q == 2'(c/2);
      assign fill_here = fill_write && fill_half == h[0] && fill_sector == 2'(c/2);
      assign write_enable = buffer_here || fill_here;
      assign address = buffer_here ? buffer_row_q : (fill_here ? fill_row : read_row);
      assign write_data = buffer_here ? buffer_data_q[128*(c%2) +: 128] : fill_data[128*(c%2) +: 128];

      l1t_sram_data u_sram (
        .clk          (clk),
        .scan_en      (scan_en),
        .chip_enable  (read_here || write_enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (write_data),
        .read_data    (macro_data[c][h])
      );

      // Check one access per macro per cycle
      one_access: assert property (@(posedge clk) disable iff (!core_reset_n)
        $onehot0({read_here, buffer_here, fill_here}));
    end
  end

  // Select the half, and the forwarded columns from the buffer copy
  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      line_data[128*c +: 128] = macro_data[c][line_half_q];
      if (forward_q && forward_sector_q == 2'(c/2)) begin
        line_data[128*c +: 128] = forward_data_q[128*(c%2) +: 128];
      end
    end
  end

endmodule
