module lane_multiplier #(
  parameter int X_WIDTH = 25,
  parameter int Y_WIDTH = 25,
  parameter int P_WIDTH = 49
) (
  input  logic signed [X_WIDTH-1:0] x,
  input  logic signed [Y_WIDTH-1:0] y,
  input  logic                      negate,
  output logic        [P_WIDTH-1:0] sum,
  output logic        [P_WIDTH-1:0] carry
);

  localparam int DIGITS = (Y_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 1;
  localparam int PP_WIDTH = X_WIDTH + 1;

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count(input int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  function automatic logic [P_WIDTH-1:0] sign_constant();
    logic [P_WIDTH-1:0] value;
    value = '0;
    for (int i = 0; i < DIGITS; i++) begin
      value = value - (P_WIDTH'(1) << (PP_WIDTH - 1 + 2 * i));
    end
    return value;
  endfunction

  localparam logic [P_WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  // booth radix-4 rows, sign bits inverted, one row for the constants and the negate bits
  logic [Y_WIDTH+1:0] y_ext;
  logic [P_WIDTH-1:0] rows [LEVELS+1][ROWS];

  assign y_ext = {y[Y_WIDTH-1], y, 1'b0};

  always_comb begin
    logic [PP_WIDTH-1:0] multiple;
    logic [PP_WIDTH-1:0] partial;
    logic [P_WIDTH-1:0]  fixup;
    logic                one;
    logic                two;
    logic                minus;

    int                  count;
    int                  groups;

    fixup = SIGN_CONSTANT;
    for (int i = 0; i < DIGITS; i++) begin
      one = y_ext[2*i+1] ^ y_ext[2*i];
      two = (y_ext[2*i+2] & ~y_ext[2*i+1] & ~y_ext[2*i]) | (~y_ext[2*i+2] & y_ext[2*i+1] & y_ext[2*i]);
      minus = y_ext[2*i+2] ^ negate;
      multiple = ({PP_WIDTH{one}} & {x[X_WIDTH-1], x}) | ({PP_WIDTH{two}} & {x, 1'b0});
      partial = multiple ^ {PP_WIDTH{minus}};
      rows[0][i] = P_WIDTH'({~partial[PP_WIDTH-1], partial[PP_WIDTH-2:0]}) << (2 * i);
      fixup[2*i] = minus;
    end
    rows[0][DIGITS] = fixup;

    // carry-save reduction, three rows into two per group
    for (int level = 0; level < LEVELS; level++) begin
      count = rows_after(ROWS, level);
      groups = count / 3;
      for (int row = 0; row < ROWS; row++) begin
        rows[level+1][row] = '0;
      end
      for (int g = 0; g < groups; g++) begin
        rows[level+1][2*g] = rows[level][3*g] ^ rows[level][3*g+1] ^ rows[level][3*g+2];
        rows[level+1][2*g+1] = ((rows[level][3*g] & rows[level][3*g+1])
                                | (rows[level][3*g] & rows[level][3*g+2])
                                | (rows[level][3*g+1] & rows[level][3*g+2])) << 1;
      end
      for (int row = 3 * groups; row < count; row++) begin
        rows[level+1][row - groups] = rows[level][row];
      end
    end
  end

  assign sum = rows[LEVELS][0];
  assign carry = rows[LEVELS][1];

endmodule
