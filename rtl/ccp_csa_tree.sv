// Carry-save reduction of many addends to a sum and a carry vector.
module ccp_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Every level adds the rows in threes; one or two left-over rows pass on.
  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [COUNT-1:0][WIDTH-1:0] value;

    if (level == 0) begin : g_source
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        assign value[row] = rows[row];
      end
    end else begin : g_reduce
      localparam int IN = rows_after(level - 1);

      for (genvar group = 0; group < IN / 3; group++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[level - 1].value[3 * group];
        assign b = g_level[level - 1].value[3 * group + 1];
        assign c = g_level[level - 1].value[3 * group + 2];
        assign value[2 * group] = a ^ b ^ c;
        assign value[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar rest = 0; rest < IN % 3; rest++) begin : g_pass
        assign value[2 * (IN / 3) + rest] = g_level[level - 1].value[3 * (IN / 3) + rest];
      end
    end
  end

  assign sum = g_level[LEVELS].value[0];

  if (ROWS > 1) begin : g_carry
    assign carry = g_level[LEVELS].value[1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
