module vsc_reset_ctrl (
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  input  logic test_mode,
  output logic core_shared_rst_n,
  output logic [3:0] lane_rst_n,
  output logic core_link_rst_n,
  output logic fabric_own_rst_n,
  output logic fabric_shared_rst_n,
  output logic ports_open
);

  typedef enum logic [1:0] {
    FABRIC_DOWN = 2'd0,
    FABRIC_RUN  = 2'd1,
    FABRIC_STOP = 2'd2
  } fabric_state_t;

  logic          core_own_rst_n;
  logic          core_any_rst_n;
  logic          both_pins_n;
  logic          core_free;
  logic          core_running;
  logic          core_running_sync;
  logic          converter_running;
  logic [3:0]    lane_running;
  logic          fabric_down_core;
  logic          core_free_fabric;
  logic          core_running_fabric;
  logic          fabric_down;
  logic [1:0]    stop_count;
  fabric_state_t fabric_state;
  fabric_state_t fabric_state_next;

  // core domain
  assign both_pins_n = core_rst_n & fabric_rst_n;

  vsc_reset_sync u_core_own_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_own_rst_n)
  );

  vsc_reset_sync u_core_any_sync (
    .clk       (core_clk),
    .rst_in_n  (both_pins_n),
    .test_mode (test_mode),
    .rst_out_n (core_any_rst_n)
  );

  vsc_sync u_fabric_down_sync (
    .clk      (core_clk),
    .rst_n    (core_own_rst_n),
    .async_in (fabric_down),
    .sync_out (fabric_down_core)
  );

  // after its own reset the core stays down until the fabric side has been seen in reset,
  // so that both halves of each clock-crossing FIFO are cleared together however short the pulse
  always_ff @(posedge core_clk or negedge core_own_rst_n) begin
    if (!core_own_rst_n) begin
      core_free <= 1'b0;
    end else if (fabric_down_core) begin
      core_free <= 1'b1;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk or negedge core_any_rst_n) begin
    if (!core_any_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= core_free & ~fabric_down_core;
    end
  end

  // the converter and the lanes drive the core halves of the crossings, which keep running
  // until the fabric side has closed the ports. so that those inputs change only on core_clk
  // edges, the converter leaves its running state through a synchronizer of core_running and
  // enters reset just after the third core_clk edge after a core reset falls, never between
  // edges. the converter's reset, and each lane pin's, is a copy of the synchronizer's output:
  // every lane pin gets its own copy rather than a branch of the converter's reset tree,
  // because the lane's recovery check leaves only about 4 ns of the cycle for the wire. the
  // copies are kept, or synthesis merges them into one flop.
  vsc_sync u_running_sync (
    .clk      (core_clk),
    .rst_n    (core_link_rst_n),
    .async_in (core_running),
    .sync_out (core_running_sync)
  );

  (* keep *)
  always_ff @(posedge core_clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      converter_running <= 1'b0;
    end else begin
      converter_running <= core_running_sync;
    end
  end

  assign core_shared_rst_n = test_mode ? core_rst_n : converter_running;

  // lane resets
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_reset
    (* keep *)
    always_ff @(posedge core_clk or negedge core_link_rst_n) begin
      if (!core_link_rst_n) begin
        lane_running[lane] <= 1'b0;
      end else begin
        lane_running[lane] <= core_running_sync;
      end
    end

    assign lane_rst_n[lane] = test_mode ? core_rst_n : lane_running[lane];
  end

  // fabric domain
  vsc_reset_sync u_fabric_own_sync (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_out_n (fabric_own_rst_n)
  );

  vsc_sync #(
    .WIDTH (2)
  ) u_core_state_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_own_rst_n),
    .async_in ({core_running, core_free}),
    .sync_out ({core_running_fabric, core_free_fabric})
  );

  // stop the ports, wait for the last accepted beat to be written, then reset the fabric halves
  always_comb begin
    fabric_state_next = fabric_state;
    case (fabric_state)
      FABRIC_DOWN: begin
        if (core_free_fabric) begin
          fabric_state_next = FABRIC_RUN;
        end
      end
      FABRIC_RUN: begin
        if (!core_free_fabric) begin
          fabric_state_next = FABRIC_STOP;
        end
      end
      default: begin
        if (stop_count == 2'd2) begin
          fabric_state_next = FABRIC_DOWN;
        end
      end
    endcase
  end

  always_ff @(posedge fabric_clk or negedge fabric_own_rst_n) begin
    if (!fabric_own_rst_n) begin
      fabric_state <= FABRIC_DOWN;
      stop_count <= 2'd0;
      fabric_down <= 1'b1;
    end else begin
      fabric_state <= fabric_state_next;
      stop_count <= (fabric_state == FABRIC_STOP) ? stop_count + 2'd1 : 2'd0;
      fabric_down <= fabric_state_next == FABRIC_DOWN;
    end
  end

  // decoded rather than registered, so that in_ready falls one cycle sooner after a core reset
  assign ports_open = (fabric_state == FABRIC_RUN) & core_running_fabric;

  assign fabric_shared_rst_n = test_mode ? fabric_rst_n : ~fabric_down;

  // the core halves of the crossings reset with the fabric halves, never alone, so that
  // neither half sees the other's pointer or toggle jump while it is still running
  vsc_reset_sync u_core_link_sync (
    .clk       (core_clk),
    .rst_in_n  (fabric_shared_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_link_rst_n)
  );

endmodule
