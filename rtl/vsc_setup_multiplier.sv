module vsc_setup_multiplier #(
  parameter int A_WIDTH = 26,
  parameter int B_WIDTH = 18,
  parameter int EARLY_LEVELS = 0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,
  input  logic                              issue,
  input  logic signed [A_WIDTH-1:0]         operand_a,
  input  logic signed [B_WIDTH-1:0]         operand_b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int ROWS  = B_WIDTH + 1;

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // the negated sign terms of both operands become inverted bits and one constant row
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] constant;
    constant = '0;
    for (int row = 0; row < B_WIDTH - 1; row++) begin
      constant = constant - (WIDTH'(1) << (A_WIDTH - 1 + row));
    end
    for (int column = 0; column < A_WIDTH - 1; column++) begin
      constant = constant - (WIDTH'(1) << (column + B_WIDTH - 1));
    end
    return constant;
  endfunction

  localparam int LEVELS = level_count(ROWS);
  localparam int SPLIT  = (EARLY_LEVELS > 0 && EARLY_LEVELS < LEVELS) ? EARLY_LEVELS : LEVELS;
  localparam int MIDDLE = rows_after(ROWS, SPLIT);

  // partial product rows
  logic [ROWS-1:0][WIDTH-1:0] partial_rows;

  for (genvar row = 0; row < B_WIDTH - 1; row++) begin : g_partial
    logic [A_WIDTH-1:0] row_bits;

    assign row_bits = {~(operand_a[A_WIDTH-1] & operand_b[row]), operand_a[A_WIDTH-2:0] & {(A_WIDTH-1){operand_b[row]}}};
    assign partial_rows[row] = WIDTH'(row_bits) << row;
  end

  logic [A_WIDTH-1:0] last_bits;

  assign last_bits = {operand_a[A_WIDTH-1] & operand_b[B_WIDTH-1], ~(operand_a[A_WIDTH-2:0] & {(A_WIDTH-1){operand_b[B_WIDTH-1]}})};
  assign partial_rows[B_WIDTH-1] = WIDTH'(last_bits) << (B_WIDTH - 1);
  assign partial_rows[B_WIDTH] = sign_constant();

  // carry-save reduction, three rows to two at each level. the register stage
  // sits after the tree, or after its first levels where the operands arrive late
  logic [ROWS-1:0][WIDTH-1:0] middle_rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(ROWS, level);
    localparam int GROUPS  = IN_ROWS / 3;

    logic [ROWS-1:0][WIDTH-1:0] rows_in;
    logic [ROWS-1:0][WIDTH-1:0] rows_out;

    if (level == 0) begin : g_first
      assign rows_in = partial_rows;
    end else if (level == SPLIT) begin : g_middle
      assign rows_in = middle_rows;
    end else begin : g_next
      assign rows_in = g_level[level-1].rows_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign rows_out[2*group]   = rows_in[3*group] ^ rows_in[3*group+1] ^ rows_in[3*group+2];
      assign rows_out[2*group+1] = ((rows_in[3*group] & rows_in[3*group+1])
                                 | (rows_in[3*group] & rows_in[3*group+2])
                                 | (rows_in[3*group+1] & rows_in[3*group+2])) << 1;
    end

    for (genvar rest = 0; rest < IN_ROWS % 3; rest++) begin : g_rest
      assign rows_out[2*GROUPS+rest] = rows_in[3*GROUPS+rest];
    end

    for (genvar unused = 2 * GROUPS + IN_ROWS % 3; unused < ROWS; unused++) begin : g_unused
      assign rows_out[unused] = '0;
    end
  end

  // middle rows, then the rest of the tree and one carry-propagate adder
  logic middle_valid;
  logic middle_clk;
  logic product_clk;

  vsc_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_enable),
    .gated_clk   (middle_clk)
  );

  vsc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (middle_valid),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= issue;
    end
  end

  always_ff @(posedge middle_clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_rows <= '0;
    end else begin
      for (int row = 0; row < ROWS; row++) begin
        middle_rows[row] <= (row < MIDDLE) ? g_level[SPLIT-1].rows_out[row] : '0;
      end
    end
  end

  logic [1:0][WIDTH-1:0] final_rows;

  if (SPLIT == LEVELS) begin : g_late_register
    assign final_rows = {middle_rows[1], middle_rows[0]};
  end else begin : g_early_register
    assign final_rows = {g_level[LEVELS-1].rows_out[1], g_level[LEVELS-1].rows_out[0]};
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= final_rows[0] + final_rows[1];
    end
  end

endmodule
