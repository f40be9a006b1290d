// lane alone at its own ports: macro words written through one port and read
// through the other on an address-parity background, a wrong expectation on
// each port, and a window write right after an asynchronous reset in bist
// with core_clk stopped (Specification, Lane interface)
module vsc_lane_ports_tb;

  localparam int Latency = 16;
  localparam int Guard = 4;

  logic         core_clk;
  logic         core_rst_n;
  logic         win_valid;
  logic [1:0]   win_bank;
  logic [9:0]   win_addr;
  logic [31:0]  win_data;
  logic         bist_en;
  logic         bist_a_men;
  logic         bist_a_wen;
  logic         bist_a_ren;
  logic [9:0]   bist_a_addr;
  logic         bist_b_men;
  logic         bist_b_wen;
  logic         bist_b_ren;
  logic [9:0]   bist_b_addr;
  logic         bist_data;
  logic         bist_expect;
  logic         bist_clear;
  logic [7:0]   bist_fail;
  logic [2:0]   scan_out;
  logic         ctl_release_valid;
  logic [3:0]   ctl_release_mask;
  logic         ctl_busy;
  logic         lvox_valid;
  logic [7:0]   lvox_data;
  logic         lvox_keep;
  logic         lvox_last;
  logic [31:0]  lvox_addr;

  vsc_lane dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (3'b000),
    .scan_out          (scan_out),
    .win_valid         (win_valid),
    .win_bank          (win_bank),
    .win_addr          (win_addr),
    .win_data          (win_data),
    .cfg_x0            (24'd0),
    .cfg_y0            (24'd0),
    .cfg_z0            (24'd0),
    .cfg_pitch         (16'd0),
    .cfg_size          (27'd0),
    .cfg_ka            (20'd0),
    .cfg_ke            (20'd0),
    .cfg_qa            (24'd0),
    .cfg_qe            (24'd0),
    .cfg_r0            (22'd0),
    .cfg_base          (32'd0),
    .ctl_start         (1'b0),
    .ctl_own_lo        (10'd0),
    .ctl_own_hi        (10'd0),
    .ctl_win_base      (7'd0),
    .ctl_fill_valid    (1'b0),
    .ctl_fill_slot     (2'd0),
    .ctl_fill_slice    (5'd0),
    .ctl_release_valid (ctl_release_valid),
    .ctl_release_mask  (ctl_release_mask),
    .ctl_busy          (ctl_busy),
    .lvox_valid        (lvox_valid),
    .lvox_data         (lvox_data),
    .lvox_keep         (lvox_keep),
    .lvox_last         (lvox_last),
    .lvox_addr         (lvox_addr),
    .lvox_credit       (1'b0),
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
    .bist_fail         (bist_fail)
  );

  int error_count;
  real period_ns;
  bit clock_stopped;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  // clock
  initial begin
    core_clk = 1'b0;
    clock_stopped = 1'b0;
    period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = clock_stopped ? 1'b0 : ~core_clk;
    end
  end

  // watchdog
  initial begin
    #(2000000.0);
    fail("watchdog expired after 2 ms");
    $display("BENCH FAIL");
    $finish;
  end

  function automatic logic parity(input logic [9:0] address);
    return ^address;
  endfunction

  task automatic step(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic idle_ops();
    bist_a_men = 1'b0;
    bist_a_wen = 1'b0;
    bist_a_ren = 1'b0;
    bist_a_addr = '0;
    bist_b_men = 1'b0;
    bist_b_wen = 1'b0;
    bist_b_ren = 1'b0;
    bist_b_addr = '0;
    bist_data = 1'b0;
    bist_expect = 1'b0;
    bist_clear = 1'b0;
  endtask

  // one operation a cycle on one port of all four banks
  task automatic op(input bit port_b, input bit write, input logic [9:0] address, input logic value);
    step(1);
    idle_ops();
    if (port_b) begin
      bist_b_men = 1'b1;
      bist_b_wen = write;
      bist_b_ren = !write;
      bist_b_addr = address;
    end else begin
      bist_a_men = 1'b1;
      bist_a_wen = write;
      bist_a_ren = !write;
      bist_a_addr = address;
    end
    bist_data = write ? value : 1'b0;
    bist_expect = write ? 1'b0 : value;
  endtask

  task automatic ops_done();
    step(1);
    idle_ops();
    step(Latency);
  endtask

  task automatic enter_bist();
    step(1);
    idle_ops();
    bist_en = 1'b1;
    bist_clear = 1'b1;
    step(1);
    bist_clear = 1'b0;
    step(2 * Guard);
  endtask

  task automatic leave_bist();
    step(1);
    idle_ops();
    bist_en = 1'b0;
    step(2 * Guard);
  endtask

  task automatic expect_fail(input logic [7:0] expected, input string what);
    if (bist_fail !== expected)
      fail($sformatf("bist_fail 0x%02h after %s, expected 0x%02h", bist_fail, what, expected));
  endtask

  task automatic clear_fail();
    step(1);
    bist_clear = 1'b1;
    step(1);
    bist_clear = 1'b0;
    step(2);
    expect_fail(8'h00, "bist_clear");
  endtask

  // any one address bit inverted, stuck or swapped on either port reads a
  // word of the other parity
  task automatic cross_pass(input bit write_b, input bit invert);
    for (int address = 0; address < 1024; address++)
      op(write_b, 1'b1, 10'(address), parity(10'(address)) ^ invert);
    ops_done();
    for (int address = 0; address < 1024; address++)
      op(!write_b, 1'b0, 10'(address), parity(10'(address)) ^ invert);
    ops_done();
    expect_fail(8'h00, $sformatf("writes through port %s and reads through port %s",
                                 write_b ? "B" : "A", write_b ? "A" : "B"));
    for (int address = 0; address < 1024; address++)
      op(write_b, 1'b0, 10'(address), parity(10'(address)) ^ invert);
    ops_done();
    expect_fail(8'h00, $sformatf("writes and reads through port %s", write_b ? "B" : "A"));
  endtask

  initial begin
    logic [9:0] probe;
    error_count = 0;
    core_rst_n = 1'b1;
    bist_en = 1'b0;
    idle_ops();
    win_valid = 1'b0;
    win_bank = '0;
    win_addr = '0;
    win_data = '0;
    #(0.5);
    core_rst_n = 1'b0;
    step(4);
    core_rst_n = 1'b1;
    step(4);
    expect_fail(8'h00, "reset");

    // address-parity backgrounds across the two ports
    enter_bist();
    expect_fail(8'h00, "BIST entry");
    cross_pass(1'b0, 1'b0);
    cross_pass(1'b1, 1'b1);

    // a wrong expectation on each port sets that port's flag in every bank
    probe = 10'd37;
    op(1'b1, 1'b0, probe, parity(probe));
    ops_done();
    expect_fail(8'hAA, "a read through port B expecting the inverse");
    clear_fail();
    op(1'b0, 1'b0, probe, parity(probe));
    ops_done();
    expect_fail(8'h55, "a read through port A expecting the inverse");
    clear_fail();

    // reset in bist with core_clk stopped, then a window write in the first
    // cycle; word 1 of every bank holds zeros from the last pass
    probe = 10'd1;
    step(1);
    @(posedge core_clk);
    #(1.0);
    clock_stopped = 1'b1;
    #(period_ns);
    core_rst_n = 1'b0;
    bist_en = 1'b0;
    #(period_ns);
    core_rst_n = 1'b1;
    win_valid = 1'b1;
    win_bank = 2'd0;
    win_addr = probe;
    win_data = 32'hFFFF_FFFF;
    #(period_ns * 1.5);
    clock_stopped = 1'b0;
    @(posedge core_clk);
    #(1.0);
    win_valid = 1'b0;
    win_data = '0;
    step(4);
    expect_fail(8'h00, "a reset with core_clk stopped");
    enter_bist();
    op(1'b1, 1'b0, probe, 1'b1);
    ops_done();
    // banks 1 to 3 were not written and flag port B
    expect_fail(8'hA8, "reading word 1, written to bank 0 alone in the first cycle after a reset with core_clk stopped");
    leave_bist();

    if (ctl_busy !== 1'b0 || lvox_valid !== 1'b0 || ctl_release_valid !== 1'b0)
      fail($sformatf("ctl_busy %b, lvox_valid %b, ctl_release_valid %b with no conversion started",
                     ctl_busy, lvox_valid, ctl_release_valid));

    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
