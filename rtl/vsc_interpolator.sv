module vsc_interpolator #(
  parameter int WEIGHT_BITS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,
  input  logic                   issue_valid,
  input  logic [WEIGHT_BITS-1:0] frac_a,
  input  logic [WEIGHT_BITS-1:0] frac_e,
  input  logic [WEIGHT_BITS-1:0] frac_r,
  input  logic [1:0]             route_byte,
  input  logic                   route_azimuth_odd,
  input  logic                   route_elevation_odd,
  input  logic [3:0][31:0]       bank_data,
  output logic                   out_valid,
  output logic [7:0]             out_value
);

  localparam int W = WEIGHT_BITS;
  localparam int SUM_BITS = W + 9;
  localparam int TERMS = 8 * 8 + 1;

  function automatic int tree_levels();
    int rows;
    int levels;
    rows = TERMS;
    levels = 0;
    while (rows > 2) begin
      rows = rows - rows / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = TERMS;
    for (int step = 0; step < level; step++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  localparam int LEVELS = tree_levels();

  // valid chain and stage clocks
  logic [6:1] valid;
  logic [5:0] stage_enable;
  logic [6:1] stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:1], issue_valid};
    end
  end

  assign stage_enable = {valid[5:1], issue_valid};

  for (genvar stage = 1; stage <= 6; stage++) begin : g_gate
    vsc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage-1]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[stage])
    );
  end

  // stage 1: pairwise fraction products
  logic [2*W-1:0] product_ae_1;
  logic [2*W-1:0] product_ar_1;
  logic [2*W-1:0] product_er_1;
  logic [W-1:0]   frac_a_1;
  logic [W-1:0]   frac_e_1;
  logic [W-1:0]   frac_r_1;

  always_ff @(posedge stage_clk[1]) begin
    product_ae_1 <= frac_a * frac_e;
    product_ar_1 <= frac_a * frac_r;
    product_er_1 <= frac_e * frac_r;
    frac_a_1 <= frac_a;
    frac_e_1 <= frac_e;
    frac_r_1 <= frac_r;
  end

  // stage 2: triple product
  logic [3*W-1:0] product_aer_2;
  logic [2*W-1:0] product_ae_2;
  logic [2*W-1:0] product_ar_2;
  logic [2*W-1:0] product_er_2;
  logic [W-1:0]   frac_a_2;
  logic [W-1:0]   frac_e_2;
  logic [W-1:0]   frac_r_2;
  logic [1:0]     route_byte_2;
  logic           route_azimuth_odd_2;
  logic           route_elevation_odd_2;

  always_ff @(posedge stage_clk[2]) begin
    product_aer_2 <= product_ae_1 * frac_r_1;
    product_ae_2 <= product_ae_1;
    product_ar_2 <= product_ar_1;
    product_er_2 <= product_er_1;
    frac_a_2 <= frac_a_1;
    frac_e_2 <= frac_e_1;
    frac_r_2 <= frac_r_1;
    route_byte_2 <= route_byte;
    route_azimuth_odd_2 <= route_azimuth_odd;
    route_elevation_odd_2 <= route_elevation_odd;
  end

  // stage 3: seven corner weights
  // Every product of three one-dimensional weights is expanded into the
  // fraction products, and is below 2^3W, so arithmetic modulo 2^3W is exact.
  logic [3*W-1:0] shifted_ae;
  logic [3*W-1:0] shifted_ar;
  logic [3*W-1:0] shifted_er;
  logic [3*W-1:0] numerator [1:7];
  logic [7:1][W-1:0] weight_3;
  logic [1:0]     route_byte_3;
  logic           route_azimuth_odd_3;
  logic           route_elevation_odd_3;

  assign shifted_ae = {product_ae_2, {W{1'b0}}};
  assign shifted_ar = {product_ar_2, {W{1'b0}}};
  assign shifted_er = {product_er_2, {W{1'b0}}};

  assign numerator[1] = {frac_r_2, {2*W{1'b0}}} - shifted_ar - shifted_er + product_aer_2;
  assign numerator[2] = {frac_e_2, {2*W{1'b0}}} - shifted_ae - shifted_er + product_aer_2;
  assign numerator[3] = shifted_er - product_aer_2;
  assign numerator[4] = {frac_a_2, {2*W{1'b0}}} - shifted_ae - shifted_ar + product_aer_2;
  assign numerator[5] = shifted_ar - product_aer_2;
  assign numerator[6] = shifted_ae - product_aer_2;
  assign numerator[7] = product_aer_2;

  always_ff @(posedge stage_clk[3]) begin
    for (int corner = 1; corner < 8; corner++) begin
      weight_3[corner] <= numerator[corner][3*W-1:2*W];
    end
    route_byte_3 <= route_byte_2;
    route_azimuth_odd_3 <= route_azimuth_odd_2;
    route_elevation_odd_3 <= route_elevation_odd_2;
  end

  // stage 4: corner (0, 0, 0) takes the remainder, samples routed to corners
  logic [W:0]     weight_sum;
  logic [7:0][W:0] weight_4;
  logic [1:0]     corner_bank [8];
  logic [1:0]     corner_byte [8];
  logic [31:0]    corner_word [8];
  logic [7:0][7:0] sample_4;

  assign weight_sum = (W+1)'(weight_3[1]) + (W+1)'(weight_3[2]) + (W+1)'(weight_3[3]) + (W+1)'(weight_3[4]) + (W+1)'(weight_3[5]) + (W+1)'(weight_3[6]) + (W+1)'(weight_3[7]);

  for (genvar corner = 0; corner < 8; corner++) begin : g_route
    localparam bit AZIMUTH_STEP = ((corner >> 2) & 1) != 0;
    localparam bit ELEVATION_STEP = ((corner >> 1) & 1) != 0;
    localparam bit RANGE_STEP = (corner & 1) != 0;

    assign corner_bank[corner] = {route_elevation_odd_3 ^ ELEVATION_STEP, route_azimuth_odd_3 ^ AZIMUTH_STEP};
    assign corner_byte[corner] = route_byte_3 + 2'(RANGE_STEP);
    assign corner_word[corner] = bank_data[corner_bank[corner]];
  end

  always_ff @(posedge stage_clk[4]) begin
    weight_4[0] <= (W+1)'(1 << W) - weight_sum;
    for (int corner = 1; corner < 8; corner++) begin
      weight_4[corner] <= (W+1)'(weight_3[corner]);
    end
    for (int corner = 0; corner < 8; corner++) begin
      sample_4[corner] <= corner_word[corner][8*corner_byte[corner] +: 8];
    end
  end

  // stage 5: partial products and carry-save tree
  wire [SUM_BITS-1:0] partial [TERMS];
  logic [SUM_BITS-1:0] sum_5;
  logic [SUM_BITS-1:0] carry_5;

  for (genvar corner = 0; corner < 8; corner++) begin : g_partial
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
      assign partial[8*corner+bit_index] = SUM_BITS'(weight_4[corner] & {(W+1){sample_4[corner][bit_index]}}) << bit_index;
    end
  end

  assign partial[TERMS-1] = SUM_BITS'(1) << (W - 1);

  // one array a level, so that the simulator sees no loop through a shared array
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_at(level);
    localparam int GROUPS = IN_ROWS / 3;

    wire [SUM_BITS-1:0] rows_in [TERMS];
    wire [SUM_BITS-1:0] rows_out [TERMS];

    for (genvar row = 0; row < TERMS; row++) begin : g_input
      if (level == 0) begin : g_first
        assign rows_in[row] = partial[row];
      end else begin : g_next
        assign rows_in[row] = g_level[level-1].rows_out[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [SUM_BITS-1:0] carry;

      vsc_csa #(
        .WIDTH (SUM_BITS)
      ) u_csa (
        .in_a  (rows_in[3*group]),
        .in_b  (rows_in[3*group+1]),
        .in_c  (rows_in[3*group+2]),
        .sum   (rows_out[2*group]),
        .carry (carry)
      );

      assign rows_out[2*group+1] = {carry[SUM_BITS-2:0], 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < IN_ROWS; row++) begin : g_pass
      assign rows_out[row-GROUPS] = rows_in[row];
    end

    for (genvar row = IN_ROWS - GROUPS; row < TERMS; row++) begin : g_unused
      assign rows_out[row] = '0;
    end
  end

  always_ff @(posedge stage_clk[5]) begin
    sum_5 <= g_level[LEVELS-1].rows_out[0];
    carry_5 <= g_level[LEVELS-1].rows_out[1];
  end

  // stage 6: merge adder, rounding and saturation
  logic [SUM_BITS-1:0] total;
  logic [8:0]          rounded;

  assign total = sum_5 + carry_5;
  assign rounded = total[SUM_BITS-1:W];

  always_ff @(posedge stage_clk[6]) begin
    out_value <= rounded[7:0] | {8{rounded[8]}};
  end

  assign out_valid = valid[6];

endmodule
