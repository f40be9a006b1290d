module vsc_bist_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        start,
  output logic        active,
  output logic        finish,
  output logic [31:0] result,
  input  logic [7:0]  bist_fail [4],
  output logic        bist_en,
  output logic        bist_a_men,
  output logic        bist_a_wen,
  output logic        bist_a_ren,
  output logic [9:0]  bist_a_addr,
  output logic        bist_b_men,
  output logic        bist_b_wen,
  output logic        bist_b_ren,
  output logic [9:0]  bist_b_addr,
  output logic        bist_data,
  output logic        bist_expect,
  output logic        bist_clear
);

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    ENTER   = 3'd1,
    SETTLE  = 3'd2,
    MARCH   = 3'd3,
    DRAIN   = 3'd4,
    LEAVE   = 3'd5
  } state_t;

  // memory enables stay low this many cycles around each change of bist_en
  localparam logic [4:0] GUARD_CYCLES = 5'd3;
  // reads still in the lanes' compare pipelines when the march ends
  localparam logic [4:0] DRAIN_CYCLES = 5'd15;

  state_t      state;
  logic [4:0]  wait_count;
  logic        port;
  logic [2:0]  element;
  logic        operation;
  logic [9:0]  address;
  logic        descending;
  logic        element_read;
  logic        element_write;
  logic        is_read;
  logic        is_write;
  logic        last_operation;
  logic        last_address;
  logic        last_element;
  logic [7:0]  fail_seen [4];

  // march C- element decode
  assign descending = element == 3'd3 || element == 3'd4;
  assign element_read = element != 3'd0;
  assign element_write = element != 3'd5;
  assign is_read = element_read && operation == 1'b0;
  assign is_write = element == 3'd0 || (element_write && operation == 1'b1);
  assign last_operation = element == 3'd0 || element == 3'd5 || operation == 1'b1;
  assign last_address = descending ? address == 10'd0 : address == 10'd1023;
  assign last_element = element == 3'd5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      port <= 1'b0;
      element <= '0;
      operation <= 1'b0;
      address <= '0;
      finish <= 1'b0;
    end else begin
      finish <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTER;
            wait_count <= '0;
          end
        end
        ENTER: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == GUARD_CYCLES) begin
            state <= SETTLE;
            wait_count <= '0;
          end
        end
        SETTLE: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == GUARD_CYCLES) begin
            state <= MARCH;
            port <= 1'b0;
            element <= '0;
            operation <= 1'b0;
            address <= '0;
          end
        end
        MARCH: begin
          if (!last_operation) begin
            operation <= 1'b1;
          end else begin
            operation <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 10'd1 : address + 10'd1;
            end else if (!last_element) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 10'd1023 : 10'd0;
            end else if (port == 1'b0) begin
              port <= 1'b1;
              element <= '0;
              address <= '0;
            end else begin
              state <= DRAIN;
              wait_count <= '0;
            end
          end
        end
        DRAIN: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == DRAIN_CYCLES) begin
            state <= LEAVE;
            wait_count <= '0;
          end
        end
        default: begin
          wait_count <= wait_count + 5'd1;
          if (wait_count == GUARD_CYCLES) begin
            state <= IDLE;
            finish <= 1'b1;
          end
        end
      endcase
    end
  end

  assign active = state != IDLE;

  // lane fail flags, sampled before bist_en falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        fail_seen[lane] <= '0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        fail_seen[lane] <= bist_fail[lane];
      end
    end
  end

  // the fabric samples the result up to three of its cycles after the finish
  // pulse, so the result resets with the crossing's core half and not with
  // the core alone.
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      result <= '0;
    end else if (state == DRAIN && wait_count == DRAIN_CYCLES) begin
      result <= {fail_seen[3], fail_seen[2], fail_seen[1], fail_seen[0]};
    end
  end

  // lane controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_a_men <= 1'b0;
      bist_a_wen <= 1'b0;
      bist_a_ren <= 1'b0;
      bist_a_addr <= '0;
      bist_b_men <= 1'b0;
      bist_b_wen <= 1'b0;
      bist_b_ren <= 1'b0;
      bist_b_addr <= '0;
      bist_data <= 1'b0;
      bist_expect <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= state == SETTLE || state == MARCH || state == DRAIN;
      bist_a_men <= state == MARCH && port == 1'b0;
      bist_a_wen <= state == MARCH && port == 1'b0 && is_write;
      bist_a_ren <= state == MARCH && port == 1'b0 && is_read;
      bist_a_addr <= (state == MARCH && port == 1'b0) ? address : 10'd0;
      bist_b_men <= state == MARCH && port == 1'b1;
      bist_b_wen <= state == MARCH && port == 1'b1 && is_write;
      bist_b_ren <= state == MARCH && port == 1'b1 && is_read;
      bist_b_addr <= (state == MARCH && port == 1'b1) ? address : 10'd0;
      bist_data <= state == MARCH && (element == 3'd1 || element == 3'd3);
      bist_expect <= state == MARCH && (element == 3'd2 || element == 3'd4);
      bist_clear <= state == ENTER && wait_count == 5'd0;
    end
  end

endmodule
