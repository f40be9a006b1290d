module vsc_lane #(
  parameter int WEIGHT_BITS = 6
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out,
  input  logic        win_valid,
  input  logic [1:0]  win_bank,
  input  logic [9:0]  win_addr,
  input  logic [31:0] win_data,
  input  logic [23:0] cfg_x0,
  input  logic [23:0] cfg_y0,
  input  logic [23:0] cfg_z0,
  input  logic [15:0] cfg_pitch,
  input  logic [26:0] cfg_size,
  input  logic [19:0] cfg_ka,
  input  logic [19:0] cfg_ke,
  input  logic [23:0] cfg_qa,
  input  logic [23:0] cfg_qe,
  input  logic [21:0] cfg_r0,
  input  logic [31:0] cfg_base,
  input  logic        ctl_start,
  input  logic [9:0]  ctl_own_lo,
  input  logic [9:0]  ctl_own_hi,
  input  logic [6:0]  ctl_win_base,
  input  logic        ctl_fill_valid,
  input  logic [1:0]  ctl_fill_slot,
  input  logic [4:0]  ctl_fill_slice,
  output logic        ctl_release_valid,
  output logic [3:0]  ctl_release_mask,
  output logic        ctl_busy,
  output logic        lvox_valid,
  output logic [7:0]  lvox_data,
  output logic        lvox_keep,
  output logic        lvox_last,
  output logic [31:0] lvox_addr,
  input  logic        lvox_credit,
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [9:0]  bist_a_addr,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [9:0]  bist_b_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [7:0]  bist_fail
);

  localparam int W = WEIGHT_BITS;
  localparam int QUEUE_DEPTH = 12;

  // The stepper raises step_valid in the same cycle as it samples step_ready.
  localparam int ISSUE_SLACK = 0;

  // scan chains are stitched by the flow
  assign scan_out = 3'b000;

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // input registers
  logic        win_valid_q;
  logic [1:0]  win_bank_q;
  logic [9:0]  win_addr_q;
  logic [31:0] win_data_q;
  logic [23:0] cfg_x0_q;
  logic [23:0] cfg_y0_q;
  logic [23:0] cfg_z0_q;
  logic [15:0] cfg_pitch_q;
  logic [26:0] cfg_size_q;
  logic [19:0] cfg_ka_q;
  logic [19:0] cfg_ke_q;
  logic [23:0] cfg_qa_q;
  logic [23:0] cfg_qe_q;
  logic [21:0] cfg_r0_q;
  logic [31:0] cfg_base_q;
  logic        ctl_start_q;
  logic [9:0]  ctl_own_lo_q;
  logic [9:0]  ctl_own_hi_q;
  logic [6:0]  ctl_win_base_q;
  logic        ctl_fill_valid_q;
  logic [1:0]  ctl_fill_slot_q;
  logic [4:0]  ctl_fill_slice_q;
  logic        lvox_credit_q;
  logic        bist_en_q;
  logic        bist_a_men_q;
  logic        bist_a_wen_q;
  logic        bist_a_ren_q;
  logic [9:0]  bist_a_addr_q;
  logic        bist_b_men_q;
  logic        bist_b_wen_q;
  logic        bist_b_ren_q;
  logic [9:0]  bist_b_addr_q;
  logic        bist_data_q;
  logic        bist_expect_q;
  logic        bist_clear_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      win_valid_q <= 1'b0;
      win_bank_q <= '0;
      win_addr_q <= '0;
      win_data_q <= '0;
      cfg_x0_q <= '0;
      cfg_y0_q <= '0;
      cfg_z0_q <= '0;
      cfg_pitch_q <= '0;
      cfg_size_q <= '0;
      cfg_ka_q <= '0;
      cfg_ke_q <= '0;
      cfg_qa_q <= '0;
      cfg_qe_q <= '0;
      cfg_r0_q <= '0;
      cfg_base_q <= '0;
      ctl_start_q <= 1'b0;
      ctl_own_lo_q <= '0;
      ctl_own_hi_q <= '0;
      ctl_win_base_q <= '0;
      ctl_fill_valid_q <= 1'b0;
      ctl_fill_slot_q <= '0;
      ctl_fill_slice_q <= '0;
      lvox_credit_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_a_men_q <= 1'b0;
      bist_a_wen_q <= 1'b0;
      bist_a_ren_q <= 1'b0;
      bist_a_addr_q <= '0;
      bist_b_men_q <= 1'b0;
      bist_b_wen_q <= 1'b0;
      bist_b_ren_q <= 1'b0;
      bist_b_addr_q <= '0;
      bist_data_q <= 1'b0;
      bist_expect_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      win_valid_q <= win_valid;
      win_bank_q <= win_bank;
      win_addr_q <= win_addr;
      win_data_q <= win_data;
      cfg_x0_q <= cfg_x0;
      cfg_y0_q <= cfg_y0;
      cfg_z0_q <= cfg_z0;
      cfg_pitch_q <= cfg_pitch;
      cfg_size_q <= cfg_size;
      cfg_ka_q <= cfg_ka;
      cfg_ke_q <= cfg_ke;
      cfg_qa_q <= cfg_qa;
      cfg_qe_q <= cfg_qe;
      cfg_r0_q <= cfg_r0;
      cfg_base_q <= cfg_base;
      ctl_start_q <= ctl_start;
      ctl_own_lo_q <= ctl_own_lo;
      ctl_own_hi_q <= ctl_own_hi;
      ctl_win_base_q <= ctl_win_base;
      ctl_fill_valid_q <= ctl_fill_valid;
      ctl_fill_slot_q <= ctl_fill_slot;
      ctl_fill_slice_q <= ctl_fill_slice;
      lvox_credit_q <= lvox_credit;
      bist_en_q <= bist_en;
      bist_a_men_q <= bist_a_men;
      bist_a_wen_q <= bist_a_wen;
      bist_a_ren_q <= bist_a_ren;
      bist_a_addr_q <= bist_a_addr;
      bist_b_men_q <= bist_b_men;
      bist_b_wen_q <= bist_b_wen;
      bist_b_ren_q <= bist_b_ren;
      bist_b_addr_q <= bist_b_addr;
      bist_data_q <= bist_data;
      bist_expect_q <= bist_expect;
      bist_clear_q <= bist_clear;
    end
  end

  // row walker
  logic        row_valid;
  logic        row_ready;
  logic        row_band_end;
  logic [3:0]  row_release_mask;
  logic [46:0] row_square;
  logic [23:0] row_x_middle;
  logic [9:0]  row_tau;
  logic [9:0]  row_count;
  logic [23:0] row_a;
  logic [23:0] row_step_a;
  logic [20:0] row_e;
  logic [31:0] row_addr;
  logic        walker_busy;

  vsc_row_walker u_row_walker (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .cfg_x0           (cfg_x0_q),
    .cfg_y0           (cfg_y0_q),
    .cfg_z0           (cfg_z0_q),
    .cfg_pitch        (cfg_pitch_q),
    .cfg_size         (cfg_size_q),
    .cfg_ka           (cfg_ka_q),
    .cfg_ke           (cfg_ke_q),
    .cfg_qa           (cfg_qa_q),
    .cfg_qe           (cfg_qe_q),
    .cfg_r0           (cfg_r0_q),
    .cfg_base         (cfg_base_q),
    .start            (ctl_start_q),
    .own_lo           (ctl_own_lo_q),
    .own_hi           (ctl_own_hi_q),
    .fill_valid       (ctl_fill_valid_q),
    .fill_slot        (ctl_fill_slot_q),
    .fill_slice       (ctl_fill_slice_q),
    .row_valid        (row_valid),
    .row_ready        (row_ready),
    .row_band_end     (row_band_end),
    .row_release_mask (row_release_mask),
    .row_square       (row_square),
    .row_x_middle     (row_x_middle),
    .row_tau          (row_tau),
    .row_count        (row_count),
    .row_a            (row_a),
    .row_step_a       (row_step_a),
    .row_e            (row_e),
    .row_addr         (row_addr),
    .busy             (walker_busy)
  );

  // row setup
  logic        desc_valid;
  logic        desc_ready;
  logic        desc_band_end;
  logic [3:0]  desc_release_mask;
  logic [9:0]  desc_count;
  logic [23:0] desc_a;
  logic [23:0] desc_step_a;
  logic [20:0] desc_e;
  logic [31:0] desc_addr;
  logic [43:0] desc_rho;
  logic [37:0] desc_rho_step1;
  logic [37:0] desc_rho_step2;
  logic [37:0] desc_rho_step3;
  logic        desc_last;
  logic        setup_busy;

  vsc_row_setup u_row_setup (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .cfg_pitch         (cfg_pitch_q),
    .cfg_r0            (cfg_r0_q),
    .start             (ctl_start_q),
    .upstream_busy     (walker_busy),
    .row_valid         (row_valid),
    .row_ready         (row_ready),
    .row_band_end      (row_band_end),
    .row_release_mask  (row_release_mask),
    .row_square        (row_square),
    .row_x_middle      (row_x_middle),
    .row_tau           (row_tau),
    .row_count         (row_count),
    .row_a             (row_a),
    .row_step_a        (row_step_a),
    .row_e             (row_e),
    .row_addr          (row_addr),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_band_end     (desc_band_end),
    .desc_release_mask (desc_release_mask),
    .desc_count        (desc_count),
    .desc_a            (desc_a),
    .desc_step_a       (desc_step_a),
    .desc_e            (desc_e),
    .desc_addr         (desc_addr),
    .desc_rho          (desc_rho),
    .desc_rho_step1    (desc_rho_step1),
    .desc_rho_step2    (desc_rho_step2),
    .desc_rho_step3    (desc_rho_step3),
    .desc_last         (desc_last),
    .busy              (setup_busy)
  );

  // voxel stepper
  logic        step_ready;
  logic        step_valid;
  logic [21:0] step_a;
  logic [20:0] step_e;
  logic [23:0] step_rho;
  logic        step_keep;
  logic [31:0] step_addr;
  logic        step_last;
  logic        step_release;
  logic [3:0]  step_release_mask;
  logic        geometry_busy;

  vsc_stepper u_stepper (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .own_hi            (ctl_own_hi_q),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_band_end     (desc_band_end),
    .desc_release_mask (desc_release_mask),
    .desc_count        (desc_count),
    .desc_a            (desc_a),
    .desc_step_a       (desc_step_a),
    .desc_e            (desc_e),
    .desc_addr         (desc_addr),
    .desc_rho          (desc_rho),
    .desc_rho_step1    (desc_rho_step1),
    .desc_rho_step2    (desc_rho_step2),
    .desc_rho_step3    (desc_rho_step3),
    .desc_last         (desc_last),
    .upstream_busy     (setup_busy),
    .step_ready        (step_ready),
    .step_valid        (step_valid),
    .step_a            (step_a),
    .step_e            (step_e),
    .step_rho          (step_rho),
    .step_keep         (step_keep),
    .step_addr         (step_addr),
    .step_last         (step_last),
    .step_release      (step_release),
    .step_release_mask (step_release_mask),
    .walker_busy       (geometry_busy)
  );

  // bank mapping
  logic            memory_block;
  logic [3:0]      read_enable;
  logic [3:0][9:0] read_addr;
  logic [1:0]      route_byte;
  logic            route_azimuth_odd;
  logic            route_elevation_odd;
  logic            release_valid;
  logic [3:0]      release_mask;

  vsc_bank_map u_bank_map (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .test_enable         (test_enable),
    .window_base         (ctl_win_base_q),
    .memory_block        (memory_block),
    .step_valid          (step_valid),
    .step_a              (step_a),
    .step_e              (step_e),
    .step_rho            (step_rho),
    .step_keep           (step_keep),
    .step_release        (step_release),
    .step_release_mask   (step_release_mask),
    .read_enable         (read_enable),
    .read_addr           (read_addr),
    .route_byte          (route_byte),
    .route_azimuth_odd   (route_azimuth_odd),
    .route_elevation_odd (route_elevation_odd),
    .release_valid       (release_valid),
    .release_mask        (release_mask)
  );

  // window
  logic [3:0][31:0] read_data;

  vsc_window u_window (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .test_enable  (test_enable),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .write_valid  (win_valid_q),
    .write_bank   (win_bank_q),
    .write_addr   (win_addr_q),
    .write_data   (win_data_q),
    .memory_block (memory_block),
    .bist_en      (bist_en_q),
    .bist_a_men   (bist_a_men_q),
    .bist_a_wen   (bist_a_wen_q),
    .bist_a_ren   (bist_a_ren_q),
    .bist_a_addr  (bist_a_addr_q),
    .bist_b_men   (bist_b_men_q),
    .bist_b_wen   (bist_b_wen_q),
    .bist_b_ren   (bist_b_ren_q),
    .bist_b_addr  (bist_b_addr_q),
    .bist_data    (bist_data_q),
    .bist_expect  (bist_expect_q),
    .bist_clear   (bist_clear_q),
    .bist_fail    (bist_fail)
  );

  // interpolator
  logic       value_valid;
  logic [7:0] value;

  vsc_interpolator #(
    .WEIGHT_BITS (W)
  ) u_interpolator (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .test_enable         (test_enable),
    .issue_valid         (step_valid),
    .frac_a              (step_a[15 -: W]),
    .frac_e              (step_e[15 -: W]),
    .frac_r              (step_rho[15 -: W]),
    .route_byte          (route_byte),
    .route_azimuth_odd   (route_azimuth_odd),
    .route_elevation_odd (route_elevation_odd),
    .bank_data           (read_data),
    .out_valid           (value_valid),
    .out_value           (value)
  );

  // output queue
  logic queue_busy;

  vsc_output_queue #(
    .DEPTH       (QUEUE_DEPTH),
    .ISSUE_SLACK (ISSUE_SLACK)
  ) u_output_queue (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .test_enable   (test_enable),
    .step_ready    (step_ready),
    .issue_valid   (step_valid),
    .issue_addr    (step_addr),
    .issue_keep    (step_keep),
    .issue_last    (step_last),
    .value_valid   (value_valid),
    .value         (value),
    .busy          (queue_busy),
    .lvox_valid    (lvox_valid),
    .lvox_data     (lvox_data),
    .lvox_keep     (lvox_keep),
    .lvox_last     (lvox_last),
    .lvox_addr     (lvox_addr),
    .credit_return (lvox_credit_q)
  );

  // control outputs
  // A start counts as busy until the walker has taken it, so that ctl_busy
  // has no gap after ctl_start.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctl_release_valid <= 1'b0;
      ctl_release_mask <= '0;
      ctl_busy <= 1'b0;
    end else begin
      ctl_release_valid <= release_valid;
      ctl_release_mask <= release_valid ? release_mask : 4'd0;
      ctl_busy <= ctl_start_q | geometry_busy | queue_busy | release_valid;
    end
  end

  // slot rule: a slot filled by the distributor is never written again
  // before the band that reads it has released it
  logic [3:0] slot_held;
  logic [3:0] slot_filled;
  logic [1:0] write_slot;

  assign slot_filled = ctl_fill_valid_q ? 4'(1) << ctl_fill_slot_q : 4'd0;
  assign write_slot = {win_addr_q[9], win_bank_q[1]};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_held <= '0;
    end else if (ctl_start_q) begin
      slot_held <= '0;
    end else begin
      slot_held <= (slot_held | slot_filled) & ~(release_valid ? release_mask : 4'd0);
    end
  end

  // the check waits for a reset seen at a clock edge, because in simulation
  // a reset that starts low gives no falling edge to the flops behind it
  logic reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (core_rst_n && reset_seen && win_valid_q) begin
      assert (!slot_held[write_slot])
        else $error("window write into slot %0d before its release", write_slot);
    end
  end

endmodule
