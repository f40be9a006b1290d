module vsc_output_queue #(
  parameter int DEPTH = 12,
  parameter int ISSUE_SLACK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  output logic        step_ready,
  input  logic        issue_valid,
  input  logic [31:0] issue_addr,
  input  logic        issue_keep,
  input  logic        issue_last,
  input  logic        value_valid,
  input  logic [7:0]  value,
  output logic        busy,
  output logic        lvox_valid,
  output logic [7:0]  lvox_data,
  output logic        lvox_keep,
  output logic        lvox_last,
  output logic [31:0] lvox_addr,
  input  logic        credit_return
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDITS = 8;

  // pointers and counts
  logic [INDEX_BITS-1:0] issue_pointer;
  logic [INDEX_BITS-1:0] value_pointer;
  logic [INDEX_BITS-1:0] send_pointer;
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] filled;
  logic [3:0]            credits;
  logic                  send;

  assign send = (filled != '0) & (credits != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_pointer <= '0;
      value_pointer <= '0;
      send_pointer <= '0;
      reserved <= '0;
      filled <= '0;
      credits <= 4'(CREDITS);
    end else begin
      if (issue_valid) begin
        issue_pointer <= (issue_pointer == INDEX_BITS'(DEPTH - 1)) ? '0 : issue_pointer + 1'b1;
      end
      if (value_valid) begin
        value_pointer <= (value_pointer == INDEX_BITS'(DEPTH - 1)) ? '0 : value_pointer + 1'b1;
      end
      if (send) begin
        send_pointer <= (send_pointer == INDEX_BITS'(DEPTH - 1)) ? '0 : send_pointer + 1'b1;
      end
      reserved <= reserved + COUNT_BITS'(issue_valid) - COUNT_BITS'(send);
      filled <= filled + COUNT_BITS'(value_valid) - COUNT_BITS'(send);
      credits <= credits + 4'(credit_return) - 4'(send);
    end
  end

  // ISSUE_SLACK holds back one place for each cycle that the stepper takes
  // from sampling step_ready to raising step_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_ready <= 1'b0;
    end else begin
      step_ready <= (reserved + COUNT_BITS'(issue_valid) - COUNT_BITS'(send)) < COUNT_BITS'(DEPTH - ISSUE_SLACK);
    end
  end

  assign busy = reserved != '0;

  // entries
  logic [31:0] entry_addr [DEPTH];
  logic        entry_keep [DEPTH];
  logic        entry_last [DEPTH];
  logic [7:0]  entry_value [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        issue_clk;
    logic        value_clk;
    logic [31:0] addr;
    logic        keep;
    logic        last;
    logic [7:0]  stored;

    vsc_clock_gate u_gate_issue (
      .clk         (clk),
      .enable      (issue_valid & (issue_pointer == INDEX_BITS'(entry))),
      .test_enable (test_enable),
      .gated_clk   (issue_clk)
    );

    vsc_clock_gate u_gate_value (
      .clk         (clk),
      .enable      (value_valid & (value_pointer == INDEX_BITS'(entry))),
      .test_enable (test_enable),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge issue_clk) begin
      addr <= issue_addr;
      keep <= issue_keep;
      last <= issue_last;
    end

    always_ff @(posedge value_clk) begin
      stored <= value;
    end

    assign entry_addr[entry] = addr;
    assign entry_keep[entry] = keep;
    assign entry_last[entry] = last;
    assign entry_value[entry] = stored;
  end

  // output registers
  logic send_clk;

  vsc_clock_gate u_gate_send (
    .clk         (clk),
    .enable      (send),
    .test_enable (test_enable),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lvox_valid <= 1'b0;
    end else begin
      lvox_valid <= send;
    end
  end

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      lvox_data <= '0;
      lvox_keep <= 1'b0;
      lvox_last <= 1'b0;
      lvox_addr <= '0;
    end else begin
      lvox_data <= entry_keep[send_pointer] ? entry_value[send_pointer] : 8'd0;
      lvox_keep <= entry_keep[send_pointer];
      lvox_last <= entry_last[send_pointer];
      lvox_addr <= entry_addr[send_pointer];
    end
  end

  // credit and place accounting
  // the checks wait for a reset seen at a clock edge, because in simulation
  // a reset that starts low gives no falling edge to the flops behind it
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      credit_limit : assert (!(credit_return && !send && credits == 4'(CREDITS)));
      place_limit : assert (reserved <= COUNT_BITS'(DEPTH));
    end
  end

endmodule
