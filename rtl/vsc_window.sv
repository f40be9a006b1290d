module vsc_window (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic [3:0]       read_enable,
  input  logic [3:0][9:0]  read_addr,
  output logic [3:0][31:0] read_data,
  input  logic             write_valid,
  input  logic [1:0]       write_bank,
  input  logic [9:0]       write_addr,
  input  logic [31:0]      write_data,
  output logic             memory_block,
  input  logic             bist_en,
  input  logic             bist_a_men,
  input  logic             bist_a_wen,
  input  logic             bist_a_ren,
  input  logic [9:0]       bist_a_addr,
  input  logic             bist_b_men,
  input  logic             bist_b_wen,
  input  logic             bist_b_ren,
  input  logic [9:0]       bist_b_addr,
  input  logic             bist_data,
  input  logic             bist_expect,
  input  logic             bist_clear,
  output logic [7:0]       bist_fail
);

  // bist controls, two stages to the macro pins
  // The functional enables must be low for a cycle on both sides of a bist
  // enable change at the pins. Two stages let the registered read enables
  // see the change before it reaches the macros.
  logic       bist_en_1;
  logic       bist_a_men_1;
  logic       bist_a_wen_1;
  logic       bist_a_ren_1;
  logic [9:0] bist_a_addr_1;
  logic       bist_b_men_1;
  logic       bist_b_wen_1;
  logic       bist_b_ren_1;
  logic [9:0] bist_b_addr_1;
  logic       bist_data_1;
  logic       bist_expect_1;

  logic       bist_en_pin;
  logic       bist_a_men_pin;
  logic       bist_a_wen_pin;
  logic       bist_a_ren_pin;
  logic [9:0] bist_a_addr_pin;
  logic       bist_b_men_pin;
  logic       bist_b_wen_pin;
  logic       bist_b_ren_pin;
  logic [9:0] bist_b_addr_pin;
  logic       bist_data_pin;
  logic       bist_expect_pin;
  logic       bist_en_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_1 <= 1'b0;
      bist_en_pin <= 1'b0;
      bist_en_after <= 1'b0;
    end else begin
      bist_en_1 <= bist_en;
      bist_en_pin <= bist_en_1;
      bist_en_after <= bist_en_pin;
    end
  end

  logic bist_clk;

  vsc_clock_gate u_gate_bist (
    .clk         (clk),
    .enable      (memory_block),
    .test_enable (test_enable),
    .gated_clk   (bist_clk)
  );

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_a_men_1 <= 1'b0;
      bist_a_wen_1 <= 1'b0;
      bist_a_ren_1 <= 1'b0;
      bist_a_addr_1 <= '0;
      bist_b_men_1 <= 1'b0;
      bist_b_wen_1 <= 1'b0;
      bist_b_ren_1 <= 1'b0;
      bist_b_addr_1 <= '0;
      bist_data_1 <= 1'b0;
      bist_expect_1 <= 1'b0;
      bist_a_men_pin <= 1'b0;
      bist_a_wen_pin <= 1'b0;
      bist_a_ren_pin <= 1'b0;
      bist_a_addr_pin <= '0;
      bist_b_men_pin <= 1'b0;
      bist_b_wen_pin <= 1'b0;
      bist_b_ren_pin <= 1'b0;
      bist_b_addr_pin <= '0;
      bist_data_pin <= 1'b0;
      bist_expect_pin <= 1'b0;
    end else begin
      bist_a_men_1 <= bist_a_men;
      bist_a_wen_1 <= bist_a_wen;
      bist_a_ren_1 <= bist_a_ren;
      bist_a_addr_1 <= bist_a_addr;
      bist_b_men_1 <= bist_b_men;
      bist_b_wen_1 <= bist_b_wen;
      bist_b_ren_1 <= bist_b_ren;
      bist_b_addr_1 <= bist_b_addr;
      bist_data_1 <= bist_data;
      bist_expect_1 <= bist_expect;
      bist_a_men_pin <= bist_a_men_1;
      bist_a_wen_pin <= bist_a_wen_1;
      bist_a_ren_pin <= bist_a_ren_1;
      bist_a_addr_pin <= bist_a_addr_1;
      bist_b_men_pin <= bist_b_men_1;
      bist_b_wen_pin <= bist_b_wen_1;
      bist_b_ren_pin <= bist_b_ren_1;
      bist_b_addr_pin <= bist_b_addr_1;
      bist_data_pin <= bist_data_1;
      bist_expect_pin <= bist_expect_1;
    end
  end

  assign memory_block = bist_en | bist_en_1 | bist_en_pin | bist_en_after;

  // write enables from the registered window inputs
  logic [3:0] write_enable;

  for (genvar bank = 0; bank < 4; bank++) begin : g_write
    assign write_enable[bank] = write_valid & (write_bank == 2'(bank)) & ~memory_block;
  end

  // macros
  logic [3:0][31:0] port_a_dout;
  logic [3:0][31:0] port_b_dout;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    vsc_sram_2p u_sram (
      .clk          (clk),
      .read_enable  (read_enable[bank]),
      .read_addr    (read_addr[bank]),
      .read_data    (port_a_dout[bank]),
      .write_enable (write_enable[bank]),
      .write_addr   (write_addr),
      .write_data   (write_data),
      .bist_enable  (bist_en_pin),
      .bist_a_men   (bist_a_men_pin),
      .bist_a_wen   (bist_a_wen_pin),
      .bist_a_ren   (bist_a_ren_pin),
      .bist_a_addr  (bist_a_addr_pin),
      .bist_a_din   ({32{bist_data_pin}}),
      .bist_a_dout  (),
      .bist_b_men   (bist_b_men_pin),
      .bist_b_wen   (bist_b_wen_pin),
      .bist_b_ren   (bist_b_ren_pin),
      .bist_b_addr  (bist_b_addr_pin),
      .bist_b_din   ({32{bist_data_pin}}),
      .bist_b_dout  (port_b_dout[bank])
    );
  end

  // reads sampled by the macros
  logic functional_sampled;
  logic bist_sampled_a;
  logic bist_sampled_b;
  logic expect_sampled;
  logic check_a;
  logic check_b;
  logic expect_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      functional_sampled <= 1'b0;
      bist_sampled_a <= 1'b0;
      bist_sampled_b <= 1'b0;
      expect_sampled <= 1'b0;
      check_a <= 1'b0;
      check_b <= 1'b0;
      expect_data <= 1'b0;
    end else begin
      functional_sampled <= |read_enable;
      bist_sampled_a <= bist_en_pin & bist_a_men_pin & bist_a_ren_pin;
      bist_sampled_b <= bist_en_pin & bist_b_men_pin & bist_b_ren_pin;
      expect_sampled <= bist_expect_pin;
      check_a <= bist_sampled_a;
      check_b <= bist_sampled_b;
      expect_data <= expect_sampled;
    end
  end

  // read data registers at the macro outputs
  logic             read_a_clk;
  logic             read_b_clk;
  logic [3:0][31:0] bist_b_data;

  vsc_clock_gate u_gate_read_a (
    .clk         (clk),
    .enable      (functional_sampled | bist_sampled_a),
    .test_enable (test_enable),
    .gated_clk   (read_a_clk)
  );

  vsc_clock_gate u_gate_read_b (
    .clk         (clk),
    .enable      (bist_sampled_b),
    .test_enable (test_enable),
    .gated_clk   (read_b_clk)
  );

  always_ff @(posedge read_a_clk) begin
    read_data <= port_a_dout;
  end

  always_ff @(posedge read_b_clk) begin
    bist_b_data <= port_b_dout;
  end

  // bist compare, one cycle after the data registers
  logic [3:0] mismatch_a;
  logic [3:0] mismatch_b;
  logic [7:0] mismatch;

  // each word is reduced on its own and the expected value only picks the
  // result, so the one expect register does not fan out to every data bit
  for (genvar bank = 0; bank < 4; bank++) begin : g_compare
    logic any_one_a;
    logic all_one_a;
    logic any_one_b;
    logic all_one_b;

    assign any_one_a = |read_data[bank];
    assign all_one_a = &read_data[bank];
    assign any_one_b = |bist_b_data[bank];
    assign all_one_b = &bist_b_data[bank];

    assign mismatch_a[bank] = check_a & (expect_data ? ~all_one_a : any_one_a);
    assign mismatch_b[bank] = check_b & (expect_data ? ~all_one_b : any_one_b);
    assign mismatch[2*bank] = mismatch_a[bank];
    assign mismatch[2*bank+1] = mismatch_b[bank];
  end

  // a miscompare in the cycle of a clear is kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= (bist_fail & ~{8{bist_clear}}) | mismatch;
    end
  end

endmodule
