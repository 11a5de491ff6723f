// Cache parameters and types

package l1t_pkg;

  localparam int SETS = 128;
  localparam int WAYS = 4;
  localparam int SECTORS = 4;
  localparam int COLUMNS = 8;
  localparam int THREADS = 32;
  localparam int LINE_BITS = 35;
  localparam int SET_BITS = 7;
  localparam int TAG_BITS = 28;
  localparam int ID_BITS = 8;
  localparam int WAITERS = 256;
  localparam int SLOT_BITS = 8;
  localparam int PAYLOAD_BITS = 212;
  localparam int RETRY_DEPTH = 6;
  localparam int MISS_DEPTH = 8;
  localparam int TAG_WRITE_DEPTH = 4;

  localparam logic [1:0] KIND_INVALIDATE_LINE = 2'd2;
  localparam logic [1:0] KIND_INVALIDATE_ALL = 2'd3;

  typedef struct packed {
    logic [31:0]  mask;
    logic [159:0] offset;
    logic [19:0]  dest;
  } payload_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [34:0] line;
    payload_t    payload;
  } request_t;

  // Set each bit where the vector has a set bit at or below it, by a log-depth prefix OR
  function automatic logic [255:0] prefix_or(logic [255:0] vector);
    logic [255:0] result;
    result = vector;
    for (int distance = 1; distance < 256; distance = distance * 2) begin
      result = result | (result << distance);
    end
    return result;
  endfunction

  // Keep only the lowest set bit
  function automatic logic [255:0] lowest_set(logic [255:0] vector);
    return vector & ~(prefix_or(vector) << 1);
  endfunction

  // Encode a one-hot vector as a balanced OR per index bit
  function automatic logic [7:0] encode(logic [255:0] onehot);
    logic [255:0] select;
    logic [7:0]   index;
    for (int b = 0; b < 8; b++) begin
      for (int i = 0; i < 256; i++) begin
        select[i] = i[b];
      end
      index[b] = |(onehot & select);
    end
    return index;
  endfunction

endpackage
