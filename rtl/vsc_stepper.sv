module vsc_stepper #(
  parameter int FRACTION_BITS = 30
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [9:0]                 own_hi,
  input  logic                       desc_valid,
  output logic                       desc_ready,
  input  logic                       desc_band_end,
  input  logic [3:0]                 desc_release_mask,
  input  logic [9:0]                 desc_count,
  input  logic [23:0]                desc_a,
  input  logic [23:0]                desc_step_a,
  input  logic [20:0]                desc_e,
  input  logic [31:0]                desc_addr,
  input  logic [FRACTION_BITS+13:0]  desc_rho,
  input  logic [FRACTION_BITS+7:0]   desc_rho_step1,
  input  logic [FRACTION_BITS+7:0]   desc_rho_step2,
  input  logic [FRACTION_BITS+7:0]   desc_rho_step3,
  input  logic                       desc_last,
  input  logic                       upstream_busy,
  input  logic                       step_ready,
  output logic                       step_valid,
  output logic [21:0]                step_a,
  output logic [20:0]                step_e,
  output logic [23:0]                step_rho,
  output logic                       step_keep,
  output logic [31:0]                step_addr,
  output logic                       step_last,
  output logic                       step_release,
  output logic [3:0]                 step_release_mask,
  output logic                       walker_busy
);

  localparam int RHO_WIDTH     = FRACTION_BITS + 14;
  localparam int STEP_WIDTH    = FRACTION_BITS + 8;
  localparam int INTEGER_WIDTH = RHO_WIDTH - FRACTION_BITS;

  localparam logic signed [RHO_WIDTH-1:0]  RANGE_LIMIT   = {INTEGER_WIDTH'(191), {FRACTION_BITS{1'b0}}};
  localparam logic [INTEGER_WIDTH-1:0]     INTEGER_LIMIT = INTEGER_WIDTH'(191);

  logic                         test_enable;
  logic                         descending;
  logic                         active;
  logic                         release_pending;
  logic                         issue;
  logic                         row_done;
  logic                         free;
  logic                         load;
  logic                         load_row;
  logic                         advance;
  logic                         row_clk;
  logic                         marker_clk;
  logic signed [RHO_WIDTH-1:0]  rho;
  logic signed [STEP_WIDTH-1:0] rho_step1;
  logic signed [STEP_WIDTH-1:0] rho_step2;
  logic signed [STEP_WIDTH-1:0] rho_step3;
  logic [23:0]                  a;
  logic [23:0]                  step_a_value;
  logic [20:0]                  e;
  logic [31:0]                  addr;
  logic [9:0]                   remaining;
  logic                         last;
  logic [3:0]                   release_mask;
  logic signed [RHO_WIDTH-1:0]  rho_next;
  logic signed [STEP_WIDTH-1:0] step1_next;
  logic signed [STEP_WIDTH-1:0] step2_next;
  logic signed [RHO_WIDTH-1:0]  rho_after_next;
  logic                         beyond_after_next;
  logic                         last_next;
  logic [INTEGER_WIDTH-1:0]     rho_integer;

  assign test_enable = scan_en | test_mode;

  // direction of the lane's segments, registered because it steers 56 bits of
  // the step below. own_hi is held from the start of a conversion, long before
  // the first row is loaded, and the check below holds the register to that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      descending <= 1'b0;
    end else begin
      descending <= own_hi <= 10'd376;
    end
  end

  // the check waits for a reset seen at a clock edge, because in simulation
  // a reset that starts low gives no falling edge to the flops behind it
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen && load_row) begin
      assert (descending == (own_hi <= 10'd376))
        else $error("segment direction changed within a cycle of a row load");
    end
  end

  // both directions are formed side by side and picked with an and-or, which
  // synthesis cannot fold back into one adder behind the select
  logic [23:0] a_up;
  logic [23:0] a_down;
  logic [31:0] addr_up;
  logic [31:0] addr_down;

  assign a_up      = a + step_a_value;
  assign a_down    = a - step_a_value;
  assign addr_up   = addr + 32'd1;
  assign addr_down = addr - 32'd1;

  // issue and load control
  assign issue      = active & step_ready;
  assign row_done   = issue & last;
  assign free       = (~active & ~release_pending) | row_done | release_pending;
  assign load       = desc_valid & free & ~desc_ready;
  assign load_row   = load & ~desc_band_end;
  assign advance    = issue & ~last;

  // the setup sees the take a cycle later and still offers the descriptor in that cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active          <= 1'b0;
      release_pending <= 1'b0;
      desc_ready      <= 1'b0;
    end else begin
      active          <= load_row | (active & ~row_done);
      release_pending <= load & desc_band_end;
      desc_ready      <= load;
    end
  end

  // next voxel and its stop test, one voxel ahead
  assign rho_next          = rho + RHO_WIDTH'(rho_step1);
  assign step1_next        = rho_step1 + rho_step2;
  assign step2_next        = rho_step2 + rho_step3;
  assign rho_after_next    = rho + RHO_WIDTH'(rho_step1) + RHO_WIDTH'(rho_step1) + RHO_WIDTH'(rho_step2);
  assign beyond_after_next = (rho_after_next >= RANGE_LIMIT) & ~step1_next[STEP_WIDTH-1];
  assign last_next         = (remaining == 10'd2) | beyond_after_next;

  vsc_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (load_row | advance),
    .test_enable (test_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      rho          <= '0;
      rho_step1    <= '0;
      rho_step2    <= '0;
      rho_step3    <= '0;
      a            <= '0;
      step_a_value <= '0;
      e            <= '0;
      addr         <= '0;
      remaining    <= '0;
      last         <= 1'b0;
    end else if (load_row) begin
      rho          <= desc_rho;
      rho_step1    <= desc_rho_step1;
      rho_step2    <= desc_rho_step2;
      rho_step3    <= desc_rho_step3;
      a            <= desc_a;
      step_a_value <= desc_step_a;
      e            <= desc_e;
      addr         <= desc_addr;
      remaining    <= desc_count;
      last         <= desc_last;
    end else begin
      rho          <= rho_next;
      rho_step1    <= step1_next;
      rho_step2    <= step2_next;
      a            <= ({24{descending}} & a_down) | ({24{~descending}} & a_up);
      addr         <= ({32{descending}} & addr_down) | ({32{~descending}} & addr_up);
      remaining    <= remaining - 10'd1;
      last         <= last_next;
    end
  end

  vsc_clock_gate u_marker_gate (
    .clk         (clk),
    .enable      (load & desc_band_end),
    .test_enable (test_enable),
    .gated_clk   (marker_clk)
  );

  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_mask <= '0;
    end else begin
      release_mask <= desc_release_mask;
    end
  end

  // voxel outputs
  assign rho_integer = rho[RHO_WIDTH-1:FRACTION_BITS];

  always_comb begin
    if (rho[RHO_WIDTH-1]) begin
      step_rho = 24'd0;
    end else if (rho_integer >= INTEGER_LIMIT) begin
      step_rho = {8'd190, 16'hFFFF};
    end else begin
      step_rho = rho[FRACTION_BITS+7:FRACTION_BITS-16];
    end
  end

  assign step_valid        = issue;
  assign step_keep         = ~rho[RHO_WIDTH-1] & (rho_integer < INTEGER_LIMIT);
  assign step_a            = a[23:2];
  assign step_e            = e;
  assign step_addr         = addr;
  assign step_last         = last;
  assign step_release      = release_pending;
  assign step_release_mask = release_mask;
  assign walker_busy       = upstream_busy | desc_valid | active | release_pending;

endmodule
