module vsc (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [63:0]  in_data,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,
  output logic         vox_valid,
  input  logic         vox_ready,
  output logic [28:0]  vox_addr,
  output logic [63:0]  vox_data,
  output logic [7:0]   vox_strb,
  input  logic         bsum_in_valid,
  input  logic [255:0] bsum_in_data,
  output logic         bsum_out_valid,
  output logic [255:0] bsum_out_data
);

  logic        test_enable;
  logic        core_shared_rst_n;
  logic [3:0]  lane_rst_n;
  logic        core_link_rst_n;
  logic        fabric_own_rst_n;
  logic        fabric_shared_rst_n;
  logic        ports_open;
  logic        head_valid;
  logic        head_first;
  logic [63:0] head_data;
  logic        head_pop;
  logic        align_error;
  logic        bist_start;
  logic        bist_active;
  logic        bist_finish;
  logic [31:0] bist_result;
  logic        merger_idle;
  logic [23:0] cfg_x0;
  logic [23:0] cfg_y0;
  logic [23:0] cfg_z0;
  logic [15:0] cfg_pitch;
  logic [26:0] cfg_size;
  logic [19:0] cfg_ka;
  logic [19:0] cfg_ke;
  logic [23:0] cfg_qa;
  logic [23:0] cfg_qe;
  logic [21:0] cfg_r0;
  logic [31:0] cfg_base;
  logic        ctl_start;
  logic [9:0]  ctl_own_lo [4];
  logic [9:0]  ctl_own_hi [4];
  logic [6:0]  ctl_win_base [4];
  logic        ctl_fill_valid;
  logic [1:0]  ctl_fill_slot;
  logic [4:0]  ctl_fill_slice;
  logic [3:0]  ctl_release_valid;
  logic [3:0]  ctl_release_mask [4];
  logic [3:0]  ctl_busy;
  logic [3:0]  win_valid;
  logic [1:0]  win_bank [4];
  logic [9:0]  win_addr [4];
  logic [31:0] win_data;
  logic [3:0]  lvox_valid;
  logic [7:0]  lvox_data [4];
  logic [3:0]  lvox_keep;
  logic [3:0]  lvox_last;
  logic [31:0] lvox_addr [4];
  logic [3:0]  lvox_credit;
  logic        bist_en;
  logic        bist_a_men;
  logic        bist_a_wen;
  logic        bist_a_ren;
  logic [9:0]  bist_a_addr;
  logic        bist_b_men;
  logic        bist_b_wen;
  logic        bist_b_ren;
  logic [9:0]  bist_b_addr;
  logic        bist_data;
  logic        bist_expect;
  logic        bist_clear;
  logic [7:0]  bist_fail [4];

  assign test_enable = scan_en | test_mode;

  // resets
  vsc_reset_ctrl u_reset_ctrl (
    .core_clk            (core_clk),
    .fabric_clk          (fabric_clk),
    .core_rst_n          (core_rst_n),
    .fabric_rst_n        (fabric_rst_n),
    .test_mode           (test_mode),
    .core_shared_rst_n   (core_shared_rst_n),
    .lane_rst_n          (lane_rst_n),
    .core_link_rst_n     (core_link_rst_n),
    .fabric_own_rst_n    (fabric_own_rst_n),
    .fabric_shared_rst_n (fabric_shared_rst_n),
    .ports_open          (ports_open)
  );

  // input stream
  vsc_input_fifo u_input_fifo (
    .test_enable         (test_enable),
    .fabric_clk          (fabric_clk),
    .fabric_own_rst_n    (fabric_own_rst_n),
    .fabric_shared_rst_n (fabric_shared_rst_n),
    .ports_open          (ports_open),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_first            (in_first),
    .in_data             (in_data),
    .core_clk            (core_clk),
    .core_link_rst_n     (core_link_rst_n),
    .head_valid          (head_valid),
    .head_first          (head_first),
    .head_data           (head_data),
    .head_pop            (head_pop)
  );

  vsc_distributor u_distributor (
    .clk               (core_clk),
    .rst_n             (core_shared_rst_n),
    .test_enable       (test_enable),
    .head_valid        (head_valid),
    .head_first        (head_first),
    .head_data         (head_data),
    .head_pop          (head_pop),
    .start             (ctl_start),
    .window_base       (ctl_win_base),
    .bist_active       (bist_active),
    .align_error       (align_error),
    .ctl_release_valid (ctl_release_valid),
    .ctl_release_mask  (ctl_release_mask),
    .win_valid         (win_valid),
    .win_bank          (win_bank),
    .win_addr          (win_addr),
    .win_data          (win_data),
    .ctl_fill_valid    (ctl_fill_valid),
    .ctl_fill_slot     (ctl_fill_slot),
    .ctl_fill_slice    (ctl_fill_slice)
  );

  // voxel output
  vsc_merger u_merger (
    .test_enable         (test_enable),
    .core_clk            (core_clk),
    .core_rst_n          (core_shared_rst_n),
    .core_link_rst_n     (core_link_rst_n),
    .lvox_valid          (lvox_valid),
    .lvox_data           (lvox_data),
    .lvox_keep           (lvox_keep),
    .lvox_last           (lvox_last),
    .lvox_addr           (lvox_addr),
    .lvox_credit         (lvox_credit),
    .idle                (merger_idle),
    .fabric_clk          (fabric_clk),
    .fabric_own_rst_n    (fabric_own_rst_n),
    .fabric_shared_rst_n (fabric_shared_rst_n),
    .ports_open          (ports_open),
    .vox_valid           (vox_valid),
    .vox_ready           (vox_ready),
    .vox_addr            (vox_addr),
    .vox_data            (vox_data),
    .vox_strb            (vox_strb)
  );

  // registers and configuration snapshot
  vsc_regs u_regs (
    .test_enable         (test_enable),
    .fabric_clk          (fabric_clk),
    .fabric_own_rst_n    (fabric_own_rst_n),
    .fabric_shared_rst_n (fabric_shared_rst_n),
    .ports_open          (ports_open),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .reg_irq             (reg_irq),
    .vox_valid           (vox_valid),
    .core_clk            (core_clk),
    .core_rst_n          (core_shared_rst_n),
    .core_link_rst_n     (core_link_rst_n),
    .ctl_busy            (ctl_busy),
    .merger_idle         (merger_idle),
    .align_error         (align_error),
    .bist_start          (bist_start),
    .bist_finish         (bist_finish),
    .bist_result         (bist_result),
    .cfg_x0              (cfg_x0),
    .cfg_y0              (cfg_y0),
    .cfg_z0              (cfg_z0),
    .cfg_pitch           (cfg_pitch),
    .cfg_size            (cfg_size),
    .cfg_ka              (cfg_ka),
    .cfg_ke              (cfg_ke),
    .cfg_qa              (cfg_qa),
    .cfg_qe              (cfg_qe),
    .cfg_r0              (cfg_r0),
    .cfg_base            (cfg_base),
    .ctl_start           (ctl_start),
    .ctl_own_lo          (ctl_own_lo),
    .ctl_own_hi          (ctl_own_hi),
    .ctl_win_base        (ctl_win_base)
  );

  // memory test
  vsc_bist_sequencer u_bist_sequencer (
    .clk         (core_clk),
    .rst_n       (core_shared_rst_n),
    .link_rst_n  (core_link_rst_n),
    .start       (bist_start),
    .active      (bist_active),
    .finish      (bist_finish),
    .result      (bist_result),
    .bist_fail   (bist_fail),
    .bist_en     (bist_en),
    .bist_a_men  (bist_a_men),
    .bist_a_wen  (bist_a_wen),
    .bist_a_ren  (bist_a_ren),
    .bist_a_addr (bist_a_addr),
    .bist_b_men  (bist_b_men),
    .bist_b_wen  (bist_b_wen),
    .bist_b_ren  (bist_b_ren),
    .bist_b_addr (bist_b_addr),
    .bist_data   (bist_data),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear)
  );

  // beam-sum bus
  vsc_passthrough u_passthrough (
    .fabric_clk     (fabric_clk),
    .test_enable    (test_enable),
    .bsum_in_valid  (bsum_in_valid),
    .bsum_in_data   (bsum_in_data),
    .bsum_out_valid (bsum_out_valid),
    .bsum_out_data  (bsum_out_data)
  );

  // lanes
  vsc_lane u_lane0 (
    .core_clk          (core_clk),
    .core_rst_n        (lane_rst_n[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[2:0]),
    .scan_out          (scan_out[2:0]),
    .win_valid         (win_valid[0]),
    .win_bank          (win_bank[0]),
    .win_addr          (win_addr[0]),
    .win_data          (win_data),
    .cfg_x0            (cfg_x0),
    .cfg_y0            (cfg_y0),
    .cfg_z0            (cfg_z0),
    .cfg_pitch         (cfg_pitch),
    .cfg_size          (cfg_size),
    .cfg_ka            (cfg_ka),
    .cfg_ke            (cfg_ke),
    .cfg_qa            (cfg_qa),
    .cfg_qe            (cfg_qe),
    .cfg_r0            (cfg_r0),
    .cfg_base          (cfg_base),
    .ctl_start         (ctl_start),
    .ctl_own_lo        (ctl_own_lo[0]),
    .ctl_own_hi        (ctl_own_hi[0]),
    .ctl_win_base      (ctl_win_base[0]),
    .ctl_fill_valid    (ctl_fill_valid),
    .ctl_fill_slot     (ctl_fill_slot),
    .ctl_fill_slice    (ctl_fill_slice),
    .ctl_release_valid (ctl_release_valid[0]),
    .ctl_release_mask  (ctl_release_mask[0]),
    .ctl_busy          (ctl_busy[0]),
    .lvox_valid        (lvox_valid[0]),
    .lvox_data         (lvox_data[0]),
    .lvox_keep         (lvox_keep[0]),
    .lvox_last         (lvox_last[0]),
    .lvox_addr         (lvox_addr[0]),
    .lvox_credit       (lvox_credit[0]),
    .bist_en           (bist_en),
    .bist_a_men        (bist_a_men),
    .bist_a_wen        (bist_a_wen),
    .bist_a_ren        (bist_a_ren),
    .bist_a_addr       (bist_a_addr),
    .bist_b_men        (bist_b_men),
    .bist_b_wen        (bist_b_wen),
    .bist_b_ren        (bist_b_ren),
    .bist_b_addr       (bist_b_addr),
    .bist_data         (bist_data),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[0])
  );

  vsc_lane u_lane1 (
    .core_clk          (core_clk),
    .core_rst_n        (lane_rst_n[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[5:3]),
    .scan_out          (scan_out[5:3]),
    .win_valid         (win_valid[1]),
    .win_bank          (win_bank[1]),
    .win_addr          (win_addr[1]),
    .win_data          (win_data),
    .cfg_x0            (cfg_x0),
    .cfg_y0            (cfg_y0),
    .cfg_z0            (cfg_z0),
    .cfg_pitch         (cfg_pitch),
    .cfg_size          (cfg_size),
    .cfg_ka            (cfg_ka),
    .cfg_ke            (cfg_ke),
    .cfg_qa            (cfg_qa),
    .cfg_qe            (cfg_qe),
    .cfg_r0            (cfg_r0),
    .cfg_base          (cfg_base),
    .ctl_start         (ctl_start),
    .ctl_own_lo        (ctl_own_lo[1]),
    .ctl_own_hi        (ctl_own_hi[1]),
    .ctl_win_base      (ctl_win_base[1]),
    .ctl_fill_valid    (ctl_fill_valid),
    .ctl_fill_slot     (ctl_fill_slot),
    .ctl_fill_slice    (ctl_fill_slice),
    .ctl_release_valid (ctl_release_valid[1]),
    .ctl_release_mask  (ctl_release_mask[1]),
    .ctl_busy          (ctl_busy[1]),
    .lvox_valid        (lvox_valid[1]),
    .lvox_data         (lvox_data[1]),
    .lvox_keep         (lvox_keep[1]),
    .lvox_last         (lvox_last[1]),
    .lvox_addr         (lvox_addr[1]),
    .lvox_credit       (lvox_credit[1]),
    .bist_en           (bist_en),
    .bist_a_men        (bist_a_men),
    .bist_a_wen        (bist_a_wen),
    .bist_a_ren        (bist_a_ren),
    .bist_a_addr       (bist_a_addr),
    .bist_b_men        (bist_b_men),
    .bist_b_wen        (bist_b_wen),
    .bist_b_ren        (bist_b_ren),
    .bist_b_addr       (bist_b_addr),
    .bist_data         (bist_data),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[1])
  );

  vsc_lane u_lane2 (
    .core_clk          (core_clk),
    .core_rst_n        (lane_rst_n[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[8:6]),
    .scan_out          (scan_out[8:6]),
    .win_valid         (win_valid[2]),
    .win_bank          (win_bank[2]),
    .win_addr          (win_addr[2]),
    .win_data          (win_data),
    .cfg_x0            (cfg_x0),
    .cfg_y0            (cfg_y0),
    .cfg_z0            (cfg_z0),
    .cfg_pitch         (cfg_pitch),
    .cfg_size          (cfg_size),
    .cfg_ka            (cfg_ka),
    .cfg_ke            (cfg_ke),
    .cfg_qa            (cfg_qa),
    .cfg_qe            (cfg_qe),
    .cfg_r0            (cfg_r0),
    .cfg_base          (cfg_base),
    .ctl_start         (ctl_start),
    .ctl_own_lo        (ctl_own_lo[2]),
    .ctl_own_hi        (ctl_own_hi[2]),
    .ctl_win_base      (ctl_win_base[2]),
    .ctl_fill_valid    (ctl_fill_valid),
    .ctl_fill_slot     (ctl_fill_slot),
    .ctl_fill_slice    (ctl_fill_slice),
    .ctl_release_valid (ctl_release_valid[2]),
    .ctl_release_mask  (ctl_release_mask[2]),
    .ctl_busy          (ctl_busy[2]),
    .lvox_valid        (lvox_valid[2]),
    .lvox_data         (lvox_data[2]),
    .lvox_keep         (lvox_keep[2]),
    .lvox_last         (lvox_last[2]),
    .lvox_addr         (lvox_addr[2]),
    .lvox_credit       (lvox_credit[2]),
    .bist_en           (bist_en),
    .bist_a_men        (bist_a_men),
    .bist_a_wen        (bist_a_wen),
    .bist_a_ren        (bist_a_ren),
    .bist_a_addr       (bist_a_addr),
    .bist_b_men        (bist_b_men),
    .bist_b_wen        (bist_b_wen),
    .bist_b_ren        (bist_b_ren),
    .bist_b_addr       (bist_b_addr),
    .bist_data         (bist_data),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[2])
  );

  vsc_lane u_lane3 (
    .core_clk          (core_clk),
    .core_rst_n        (lane_rst_n[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:9]),
    .scan_out          (scan_out[11:9]),
    .win_valid         (win_valid[3]),
    .win_bank          (win_bank[3]),
    .win_addr          (win_addr[3]),
    .win_data          (win_data),
    .cfg_x0            (cfg_x0),
    .cfg_y0            (cfg_y0),
    .cfg_z0            (cfg_z0),
    .cfg_pitch         (cfg_pitch),
    .cfg_size          (cfg_size),
    .cfg_ka            (cfg_ka),
    .cfg_ke            (cfg_ke),
    .cfg_qa            (cfg_qa),
    .cfg_qe            (cfg_qe),
    .cfg_r0            (cfg_r0),
    .cfg_base          (cfg_base),
    .ctl_start         (ctl_start),
    .ctl_own_lo        (ctl_own_lo[3]),
    .ctl_own_hi        (ctl_own_hi[3]),
    .ctl_win_base      (ctl_win_base[3]),
    .ctl_fill_valid    (ctl_fill_valid),
    .ctl_fill_slot     (ctl_fill_slot),
    .ctl_fill_slice    (ctl_fill_slice),
    .ctl_release_valid (ctl_release_valid[3]),
    .ctl_release_mask  (ctl_release_mask[3]),
    .ctl_busy          (ctl_busy[3]),
    .lvox_valid        (lvox_valid[3]),
    .lvox_data         (lvox_data[3]),
    .lvox_keep         (lvox_keep[3]),
    .lvox_last         (lvox_last[3]),
    .lvox_addr         (lvox_addr[3]),
    .lvox_credit       (lvox_credit[3]),
    .bist_en           (bist_en),
    .bist_a_men        (bist_a_men),
    .bist_a_wen        (bist_a_wen),
    .bist_a_ren        (bist_a_ren),
    .bist_a_addr       (bist_a_addr),
    .bist_b_men        (bist_b_men),
    .bist_b_wen        (bist_b_wen),
    .bist_b_ren        (bist_b_ren),
    .bist_b_addr       (bist_b_addr),
    .bist_data         (bist_data),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[3])
  );

  // the flow stitches the top's own chains here
  assign scan_out[17:12] = 6'd0;

endmodule
