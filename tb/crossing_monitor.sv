module vsc_crossing_monitor;

  realtime core_edge_time;
  longint checked_changes;

  initial begin
    core_edge_time = 0;
    checked_changes = 0;
  end

  always @(posedge vsc_tb.core_clk) begin
    core_edge_time = $realtime;
    vsc_tb.word_in_flight = vsc_tb.dut.u_merger.u_output_fifo.write_valid === 1'b1;
  end

  // a change off the edge is judged 1 ps later, so that one made in the time step in which
  // core_link_rst_n falls passes whichever of the two the simulator orders first
  task automatic check_change(input string crossing);
    realtime changed;
    changed = $realtime;
    if (changed != core_edge_time)
      #0.001;
    if (vsc_tb.dut.u_reset_ctrl.core_link_rst_n === 1'b1) begin
      checked_changes++;
      if (changed != core_edge_time)
        vsc_tb.fail($sformatf("%s input changed at %0.3f ns, between core_clk edges", crossing, changed));
    end
  endtask

  always @(vsc_tb.dut.u_merger.u_output_fifo.write_valid or vsc_tb.dut.u_merger.u_output_fifo.write_claim
           or vsc_tb.dut.u_merger.u_output_fifo.write_addr or vsc_tb.dut.u_merger.u_output_fifo.write_strb
           or vsc_tb.dut.u_merger.u_output_fifo.write_data)
    check_change("output FIFO write half");

  always @(vsc_tb.dut.u_input_fifo.head_pop)
    check_change("input FIFO head_pop");

  always @(vsc_tb.dut.u_regs.u_done_sync.src_pulse or vsc_tb.dut.u_regs.u_bist_done_sync.src_pulse
           or vsc_tb.dut.u_regs.u_align_sync.src_pulse)
    check_change("pulse synchronizer src_pulse");

  // the result register's enable is a decode of state and wait_count
  always @(vsc_tb.dut.u_bist_sequencer.fail_seen[0] or vsc_tb.dut.u_bist_sequencer.fail_seen[1]
           or vsc_tb.dut.u_bist_sequencer.fail_seen[2] or vsc_tb.dut.u_bist_sequencer.fail_seen[3]
           or vsc_tb.dut.u_bist_sequencer.state or vsc_tb.dut.u_bist_sequencer.wait_count)
    check_change("BIST result register");

  final
    $display("CROSSING changes checked %0d", checked_changes);

endmodule

bind vsc_tb vsc_crossing_monitor u_crossing_monitor ();
