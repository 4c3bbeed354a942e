// Wallace tree of carry-save adders reducing unsigned rows to at most OUTPUTS rows.
module carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int OUTPUTS = 2
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] reduced [OUTPUTS]
);

  // Rows are truncated to WIDTH bits at every level. This is exact as long as
  // the rows are unsigned and their total fits WIDTH bits, or when the caller
  // reads the result modulo 2^WIDTH.

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int k = 0; k < level; k++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > OUTPUTS) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  function automatic int offset_of(int level);
    int offset;
    offset = 0;
    for (int k = 0; k < level; k++) begin
      offset = offset + rows_at(k);
    end
    return offset;
  endfunction

  localparam int LEVELS = level_count();
  localparam int NODES = offset_of(LEVELS + 1);
  localparam int LAST = offset_of(LEVELS);
  localparam int LEFT = rows_at(LEVELS);

  logic [WIDTH-1:0] node [NODES];

  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign node[r] = rows[r];
  end

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    localparam int IN_ROWS = rows_at(k);
    localparam int IN_BASE = offset_of(k);
    localparam int OUT_BASE = offset_of(k + 1);
    localparam int GROUPS = IN_ROWS / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = node[IN_BASE + 3 * g];
      assign b = node[IN_BASE + 3 * g + 1];
      assign c = node[IN_BASE + 3 * g + 2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                      | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign node[OUT_BASE + 2 * g] = a ^ b ^ c;
      assign node[OUT_BASE + 2 * g + 1] = {majority, 1'b0};
    end

    for (genvar j = 0; j < IN_ROWS - 3 * GROUPS; j++) begin : g_pass
      assign node[OUT_BASE + 2 * GROUPS + j] = node[IN_BASE + 3 * GROUPS + j];
    end
  end

  for (genvar r = 0; r < OUTPUTS; r++) begin : g_output
    if (r < LEFT) begin : g_row
      assign reduced[r] = node[LAST + r];
    end else begin : g_zero
      assign reduced[r] = '0;
    end
  end

endmodule
