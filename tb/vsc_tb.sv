module vsc_tb;

  localparam int VolumeBeats = 36864;
  localparam int SliceBeats = 1152;
  localparam int Slices = 32;
  localparam int Bands = 31;
  localparam int Lanes = 4;
  localparam int MaxVoxels = 1 << 20;
  localparam int MaxRows = 1 << 16;
  localparam int CaseRegisters = 13;
  localparam int RegX0 = 0;
  localparam int RegY0 = 1;
  localparam int RegZ0 = 2;
  localparam int RegPitch = 3;
  localparam int RegSize = 4;
  localparam int RegKa = 5;
  localparam int RegKe = 6;
  localparam int RegR0 = 9;
  localparam int RegBase = 10;
  localparam int RegBounds = 11;
  localparam real FabricPhaseNs = 0.7;
  localparam real BoundBeams = 1.0 / 32.0;
  localparam int RefillDrainCoreCycles = 64;
  localparam int RefillSkipBeats = 16;
  localparam int SteadyBands = 5;

  localparam logic [5:0] AddrCtrl = 6'h00;
  localparam logic [5:0] AddrStatus = 6'h01;
  localparam logic [5:0] AddrIrqEnable = 6'h02;
  localparam logic [5:0] AddrIrqStatus = 6'h03;
  localparam logic [5:0] AddrBistFail = 6'h04;
  localparam logic [5:0] AddrFirstGeometry = 6'h08;
  localparam logic [5:0] AddrBounds = 6'h13;
  localparam logic [5:0] AddrWindow = 6'h14;

  localparam int StatusBusy = 0;
  localparam int StatusDone = 1;
  localparam int StatusBistBusy = 2;
  localparam int StatusBistDone = 3;
  localparam int StatusBistPass = 4;
  localparam int StatusAlignError = 5;
  localparam int StatusStartRefused = 6;
  localparam int StatusBistRefused = 7;
  localparam int StatusCoreReset = 8;

  localparam logic [31:0] CtrlStart = 32'h1;
  localparam logic [31:0] CtrlBistRun = 32'h2;
  localparam logic [31:0] CtrlErrorClear = 32'h4;

  // dut ports
  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;
  logic         in_valid;
  logic         in_ready;
  logic         in_first;
  logic [63:0]  in_data;
  logic         reg_req;
  logic         reg_we;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_irq;
  logic         vox_valid;
  logic         vox_ready;
  logic [28:0]  vox_addr;
  logic [63:0]  vox_data;
  logic [7:0]   vox_strb;
  logic         bsum_in_valid;
  logic [255:0] bsum_in_data;
  logic         bsum_out_valid;
  logic [255:0] bsum_out_data;

  vsc dut (
    .core_clk       (core_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_first       (in_first),
    .in_data        (in_data),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_irq        (reg_irq),
    .vox_valid      (vox_valid),
    .vox_ready      (vox_ready),
    .vox_addr       (vox_addr),
    .vox_data       (vox_data),
    .vox_strb       (vox_strb),
    .bsum_in_valid  (bsum_in_valid),
    .bsum_in_data   (bsum_in_data),
    .bsum_out_valid (bsum_out_valid),
    .bsum_out_data  (bsum_out_data)
  );

  // run control
  string test_name;
  int error_count;
  // set by crossing_monitor.sv, which only make crossing-check binds in
  bit word_in_flight;
  int seed;
  longint first_release;
  real core_period_ns;
  real fabric_period_ns;
  real bist_started_ns;
  real watchdog_us;
  longint core_cycle;
  longint fabric_cycle;
  realtime fabric_edge_time;
  realtime fabric_reset_time;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    $display("checked %0d beam-sum beats, %0d register accesses", bsum_beats_checked, register_accesses);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic real cycle_ns(input longint cycle);
    return FabricPhaseNs + fabric_period_ns / 2.0 + real'(cycle) * fabric_period_ns;
  endfunction

  // clocks
  initial begin
    core_clk = 1'b0;
    fabric_clk = 1'b0;
    core_cycle = 0;
    fabric_cycle = -1;
    fabric_edge_time = 0;
    fabric_reset_time = 0;
    core_period_ns = 10.0;
    fabric_period_ns = 12.5;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("fabric_period_ns=%f", fabric_period_ns));
    fork
      forever begin
        #(core_period_ns / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(FabricPhaseNs);
        forever begin
          #(fabric_period_ns / 2.0);
          fabric_clk = ~fabric_clk;
        end
      end
    join_none
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  always @(posedge fabric_clk) begin
    fabric_cycle = fabric_cycle + 1;
    fabric_edge_time = $realtime;
  end

  always @(negedge fabric_rst_n) fabric_reset_time = $realtime;

  task automatic fabric_step(input int cycles = 1);
    repeat (cycles) @(posedge fabric_clk);
    @(negedge fabric_clk);
  endtask

  // watchdog
  initial begin
    watchdog_us = 8000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog expired after %0.0f us in test %s", watchdog_us, test_name));
    finish_bench();
  end

  // fabric outputs change only after fabric_clk edges, or when fabric_rst_n is asserted
  always @(in_ready or vox_valid or vox_addr or vox_data or vox_strb or reg_ack or reg_rdata or reg_irq) begin
    if ($realtime > 0 && $realtime != fabric_edge_time && $realtime != fabric_reset_time)
      fail("a fabric_clk port output changed between clock edges");
  end

  always @(bsum_out_valid or bsum_out_data) begin
    if ($realtime > 0 && $realtime != fabric_edge_time)
      fail("bsum_out changed between fabric_clk edges");
  end

  // beam-sum traffic and its two-cycle check
  logic [256:0] bsum_sent [2];
  int bsum_edges;
  int bsum_valid_percent;
  longint bsum_beats_checked;

  initial begin
    bsum_in_valid = 1'b0;
    bsum_in_data = '0;
    bsum_edges = 0;
    bsum_valid_percent = 75;
    bsum_beats_checked = 0;
    bsum_sent[0] = '0;
    bsum_sent[1] = '0;
  end

  always @(posedge fabric_clk) begin
    if (bsum_edges >= 2) begin
      if (bsum_out_valid !== bsum_sent[1][256])
        fail($sformatf("bsum_out_valid %b, sent two cycles earlier %b", bsum_out_valid, bsum_sent[1][256]));
      else if (bsum_out_valid && bsum_out_data !== bsum_sent[1][255:0])
        fail("bsum_out_data differs from the beat sent two cycles earlier");
      else if (bsum_out_valid)
        bsum_beats_checked++;
    end
    bsum_sent[1] = bsum_sent[0];
    bsum_sent[0] = {bsum_in_valid, bsum_in_data};
    bsum_edges++;
    @(negedge fabric_clk);
    bsum_in_valid = $urandom_range(99) < bsum_valid_percent;
    for (int word = 0; word < 8; word++)
      bsum_in_data[32 * word +: 32] = $urandom;
  end

  // output back-pressure
  int vox_ready_percent;
  int vox_stall_left;
  int vox_burst_percent;

  initial begin
    vox_ready = 1'b0;
    vox_ready_percent = 100;
    vox_burst_percent = 0;
    vox_stall_left = 0;
  end

  always @(posedge fabric_clk) begin
    @(negedge fabric_clk);
    if (vox_stall_left > 0) begin
      vox_stall_left--;
      vox_ready = 1'b0;
    end else if (vox_burst_percent > 0 && $urandom_range(999) < vox_burst_percent) begin
      vox_stall_left = $urandom_range(200, 20);
      vox_ready = 1'b0;
    end else begin
      vox_ready = $urandom_range(99) < vox_ready_percent;
    end
  end

  // register port
  bit reg_outstanding;
  longint reg_ack_cycle;
  longint register_accesses;
  int reg_ack_limit;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    reg_outstanding = 1'b0;
    reg_ack_cycle = 0;
    register_accesses = 0;
    reg_ack_limit = 64;
  end

  always @(posedge fabric_clk) begin
    if (reg_ack && !reg_outstanding)
      fail("reg_ack without an outstanding request");
    if (reg_ack && !fabric_rst_n)
      fail("reg_ack while fabric_rst_n is asserted");
  end

  // called at drive time; returns at drive time one cycle after reg_ack
  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit back_to_back = 1'b0);
    int waited;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_outstanding = 1'b1;
    waited = 0;
    forever begin
      @(posedge fabric_clk);
      if (reg_ack)
        break;
      waited++;
      if (waited > reg_ack_limit) begin
        fail($sformatf("no reg_ack within %0d cycles for %s of 0x%02h", reg_ack_limit, write ? "write" : "read", address));
        break;
      end
    end
    read_data = reg_rdata;
    reg_ack_cycle = fabric_cycle;
    register_accesses++;
    @(negedge fabric_clk);
    reg_outstanding = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    if (!back_to_back)
      fabric_step();
  endtask

  task automatic reg_write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [5:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, value, expected, mask));
  endtask

  // input stream
  logic [63:0] volume_beats [VolumeBeats];
  typedef struct {
    int first;
    int count;
  } stream_segment_t;
  stream_segment_t stream_queue [$];
  bit stream_busy;
  bit stream_flush;
  int stream_beat;
  int in_gap_percent;
  int in_gap_burst_percent;
  longint volume_beats_accepted;
  longint slice_first_cycle [Slices];
  longint slice_last_cycle [Slices];
  longint slice_timed_cycle [Slices];
  longint in_stall_run;
  longint in_long_stalls;

  initial begin
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = '0;
    stream_busy = 1'b0;
    stream_flush = 1'b0;
    stream_beat = 0;
    in_gap_percent = 0;
    in_gap_burst_percent = 0;
    volume_beats_accepted = 0;
    in_stall_run = 0;
    in_long_stalls = 0;
    for (int slice = 0; slice < Slices; slice++) begin
      slice_first_cycle[slice] = -1;
      slice_last_cycle[slice] = -1;
      slice_timed_cycle[slice] = -1;
    end
  end

  task automatic queue_beats(input int first, input int count);
    stream_segment_t segment;
    segment.first = first;
    segment.count = count;
    stream_queue.push_back(segment);
    stream_busy = 1'b1;
  endtask

  task automatic streamer();
    stream_segment_t segment;
    int beat;
    int gap;
    bit accepted;
    fabric_step();
    forever begin
      if (stream_queue.size() == 0) begin
        in_valid = 1'b0;
        in_first = 1'b0;
        stream_busy = 1'b0;
        stream_flush = 1'b0;
        fabric_step();
        continue;
      end
      stream_busy = 1'b1;
      segment = stream_queue[0];
      for (int offset = 0; offset < segment.count && !stream_flush; offset++) begin
        beat = (segment.first + offset) % VolumeBeats;
        stream_beat = beat;
        if (in_gap_burst_percent > 0 && $urandom_range(999) < in_gap_burst_percent)
          gap = $urandom_range(150, 10);
        else if (in_gap_percent > 0 && $urandom_range(99) < in_gap_percent)
          gap = $urandom_range(3, 1);
        else
          gap = 0;
        if (gap > 0) begin
          in_valid = 1'b0;
          in_first = 1'b0;
          fabric_step(gap);
        end
        in_valid = 1'b1;
        in_first = beat == 0;
        in_data = volume_beats[beat];
        accepted = 1'b0;
        while (!accepted && !stream_flush) begin
          @(posedge fabric_clk);
          accepted = in_ready;
          if (accepted) begin
            volume_beats_accepted++;
            if (beat == 0) begin
              volume_beats_accepted = 1;
              for (int slice = 0; slice < Slices; slice++) begin
                slice_first_cycle[slice] = -1;
                slice_last_cycle[slice] = -1;
                slice_timed_cycle[slice] = -1;
              end
            end
            if (slice_first_cycle[beat / SliceBeats] < 0)
              slice_first_cycle[beat / SliceBeats] = fabric_cycle;
            // the first beats of a slice can wait in the input FIFO for a slot release
            if (beat % SliceBeats == RefillSkipBeats)
              slice_timed_cycle[beat / SliceBeats] = fabric_cycle;
            slice_last_cycle[beat / SliceBeats] = fabric_cycle;
            if (in_stall_run > 200)
              in_long_stalls++;
            in_stall_run = 0;
          end else begin
            in_stall_run++;
          end
          @(negedge fabric_clk);
        end
      end
      void'(stream_queue.pop_front());
      if (stream_flush) begin
        stream_queue.delete();
        in_valid = 1'b0;
        in_first = 1'b0;
        stream_flush = 1'b0;
      end
    end
  endtask

  // only while a reset holds the input port, so that no offered beat is withdrawn
  task automatic flush_stream(output int next_beat);
    stream_flush = 1'b1;
    while (stream_flush)
      fabric_step();
    next_beat = stream_beat;
  endtask

  task automatic queue_volume();
    queue_beats(0, VolumeBeats);
  endtask

  task automatic wait_stream_idle(input longint limit_cycles);
    longint waited = 0;
    while (stream_busy || stream_queue.size() != 0) begin
      fabric_step();
      waited++;
      if (waited > limit_cycles) begin
        fail("input stream did not drain");
        return;
      end
    end
  endtask

  // no port accepts a transfer while the logic behind it is in reset
  localparam int InReadyCoreResetEdges = 4;

  int core_reset_edges;
  int fabric_reset_edges;
  int in_ready_core_reset_edges;

  initial begin
    core_reset_edges = 0;
    fabric_reset_edges = 0;
    in_ready_core_reset_edges = 0;
  end

  // case data and expected image
  string case_name;
  logic [31:0] case_regs [CaseRegisters];
  logic [31:0] volume_regs [CaseRegisters];
  logic [9:0] expect_image [MaxVoxels];
  bit got_written [MaxVoxels];
  int got_cycle [MaxVoxels];
  int box_voxels;
  int expected_writes;

  // lane, band and issue slot of every voxel, where the case has them
  logic [31:0] issue_image [MaxVoxels];
  bit issue_loaded;
  int slot_voxel [int];
  int band_slots [Bands][Lanes];

  function automatic int slot_key(input int lane, input int band, input int slot);
    return lane << 25 | band << 20 | slot;
  endfunction

  task automatic load_issue(input string path);
    issue_loaded = 1'b0;
    slot_voxel.delete();
    for (int band = 0; band < Bands; band++)
      for (int lane = 0; lane < Lanes; lane++)
        band_slots[band][lane] = 0;
    if (!file_exists(path))
      return;
    for (int index = 0; index < MaxVoxels; index++)
      issue_image[index] = 32'h7FFF_FFFF;
    $readmemh(path, issue_image);
    for (int index = 0; index < box_voxels; index++) begin
      int lane;
      int band;
      int slot;
      if (issue_image[index] == 32'h7FFF_FFFF) begin
        fail($sformatf("%s ends at line %0d of %0d", path, index, box_voxels));
        return;
      end
      if (!issue_image[index][31])
        continue;
      lane = int'(issue_image[index][30:29]);
      band = int'(issue_image[index][28:24]);
      slot = int'(issue_image[index][19:0]);
      if (band >= Bands) begin
        fail($sformatf("%s gives band %0d at line %0d", path, band, index));
        return;
      end
      slot_voxel[slot_key(lane, band, slot)] = index;
      if (slot + 1 > band_slots[band][lane])
        band_slots[band][lane] = slot + 1;
    end
    for (int band = 0; band < Bands; band++)
      for (int lane = 0; lane < Lanes; lane++)
        for (int slot = 0; slot < band_slots[band][lane]; slot++)
          if (!slot_voxel.exists(slot_key(lane, band, slot))) begin
            fail($sformatf("%s has no voxel at slot %0d of lane %0d in band %0d", path, slot, lane, band));
            return;
          end
    issue_loaded = 1'b1;
  endtask

  task automatic load_case(input string name);
    string directory;
    directory = {"tests/cases/", name};
    for (int index = 0; index < CaseRegisters; index++)
      case_regs[index] = 32'hDEAD_BEEF;
    for (int index = 0; index < MaxVoxels; index++)
      expect_image[index] = 10'h3FF;
    $readmemh({directory, "/regs.hex"}, case_regs);
    for (int index = 0; index < CaseRegisters; index++)
      if (case_regs[index] === 32'hDEAD_BEEF)
        fail($sformatf("%s/regs.hex has fewer than %0d values", directory, CaseRegisters));
    box_voxels = box_size(case_regs[RegSize]);
    if (box_voxels > MaxVoxels) begin
      fail($sformatf("case %s has %0d voxels, more than the bench holds", name, box_voxels));
      finish_bench();
    end
    $readmemh({directory, "/expect.hex"}, expect_image);
    load_volume(file_exists({directory, "/volume.hex"}) ? {directory, "/volume.hex"} : "tests/cases/volume.hex");
    expected_writes = 0;
    for (int index = 0; index < box_voxels; index++) begin
      if (expect_image[index][9]) begin
        fail($sformatf("%s/expect.hex ends at line %0d of %0d", directory, index, box_voxels));
        break;
      end
      if (expect_image[index][8])
        expected_writes++;
    end
    if (box_voxels < MaxVoxels && expect_image[box_voxels] !== 10'h3FF)
      fail($sformatf("%s/expect.hex is longer than the box of %0d voxels", directory, box_voxels));
    load_issue({directory, "/issue.hex"});
    case_name = name;
    $display("case %s: box %0d x %0d x %0d, %0d voxels, %0d in the field of view",
             name, size_x(case_regs[RegSize]), size_y(case_regs[RegSize]), size_z(case_regs[RegSize]), box_voxels, expected_writes);
  endtask

  string volume_file;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle != 0)
      $fclose(handle);
    return handle != 0;
  endfunction

  task automatic load_volume(input string path);
    if (path == volume_file)
      return;
    if (!file_exists(path)) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    volume_beats[VolumeBeats - 1] = 64'hDEAD_BEEF_0BAD_F00D;
    $readmemh(path, volume_beats);
    if (volume_beats[VolumeBeats - 1] === 64'hDEAD_BEEF_0BAD_F00D)
      fail($sformatf("%s holds fewer than %0d beats", path, VolumeBeats));
    volume_file = path;
  endtask

  function automatic int size_x(input logic [31:0] size);
    return int'(size[8:0]) + 1;
  endfunction

  function automatic int size_y(input logic [31:0] size);
    return int'(size[17:9]) + 1;
  endfunction

  function automatic int size_z(input logic [31:0] size);
    return int'(size[26:18]) + 1;
  endfunction

  function automatic int box_size(input logic [31:0] size);
    return size_x(size) * size_y(size) * size_z(size);
  endfunction

  task automatic program_case();
    for (int index = 0; index < CaseRegisters; index++)
      reg_write(AddrFirstGeometry + 6'(index), case_regs[index]);
  endtask

  // scoreboard
  bit score_armed;
  bit score_after_abort;
  int writes_seen;
  int bytes_seen;
  int writes_while_idle;
  int mismatches;
  bit vox_stalled;
  bit port_write [longint];
  logic [28:0] stalled_addr;
  logic [63:0] stalled_data;
  logic [7:0] stalled_strb;

  initial begin
    score_armed = 1'b0;
    score_after_abort = 1'b0;
    writes_seen = 0;
    bytes_seen = 0;
    writes_while_idle = 0;
    mismatches = 0;
    vox_stalled = 1'b0;
  end

  task automatic arm_volume();
    for (int index = 0; index < CaseRegisters; index++)
      volume_regs[index] = case_regs[index];
    for (int index = 0; index < box_voxels; index++) begin
      got_written[index] = 1'b0;
      got_cycle[index] = 0;
    end
    writes_seen = 0;
    bytes_seen = 0;
    mismatches = 0;
    score_after_abort = 1'b0;
    score_armed = 1'b1;
  endtask

  function automatic void record_byte(input logic [31:0] address, input logic [7:0] value, input longint cycle);
    logic [31:0] offset;
    offset = address - volume_regs[RegBase];
    if (offset >= 32'(box_voxels)) begin
      fail($sformatf("byte 0x%08h written outside the box", address));
    end else if (!expect_image[offset][8]) begin
      fail($sformatf("voxel %0d (byte 0x%08h) lies outside the field of view and was written", offset, address));
    end else if (got_written[offset]) begin
      fail($sformatf("voxel %0d (byte 0x%08h) written twice", offset, address));
    end else begin
      got_written[offset] = 1'b1;
      got_cycle[offset] = int'(cycle);
      bytes_seen++;
      if (value !== expect_image[offset][7:0]) begin
        mismatches++;
        fail($sformatf("voxel %0d (i %0d, j %0d, k %0d) is %0d, model %0d", offset,
                       offset % size_x(volume_regs[RegSize]),
                       (offset / size_x(volume_regs[RegSize])) % size_y(volume_regs[RegSize]),
                       offset / (size_x(volume_regs[RegSize]) * size_y(volume_regs[RegSize])),
                       value, expect_image[offset][7:0]));
      end
    end
  endfunction

  always @(posedge fabric_clk) begin
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    fabric_reset_edges = fabric_rst_n ? 0 : fabric_reset_edges + 1;
    if (fabric_reset_edges > 0 && in_ready)
      fail("in_ready high while fabric_rst_n is asserted");
    if (fabric_reset_edges > 0 && vox_valid)
      fail("vox_valid high while fabric_rst_n is asserted");
    if (core_reset_edges > 0 && in_ready && core_reset_edges > in_ready_core_reset_edges)
      in_ready_core_reset_edges = core_reset_edges;
    if (core_reset_edges > InReadyCoreResetEdges && in_ready)
      fail($sformatf("in_ready high %0d cycles into a core reset", core_reset_edges));
    if (core_reset_edges > InReadyCoreResetEdges + 1 && vox_valid && !vox_stalled)
      fail("vox_ write offered after in_ready fell in a core reset");

    if (vox_stalled && fabric_rst_n) begin
      if (!vox_valid)
        fail("vox_valid withdrawn before vox_ready");
      else if (vox_addr !== stalled_addr || vox_data !== stalled_data || vox_strb !== stalled_strb)
        fail("vox_ write changed while waiting for vox_ready");
    end
    vox_stalled = vox_valid && !vox_ready && fabric_rst_n;
    stalled_addr = vox_addr;
    stalled_data = vox_data;
    stalled_strb = vox_strb;
    if (vox_valid && vox_ready && fabric_rst_n) begin
      writes_seen++;
      port_write[fabric_cycle] = 1'b1;
      if (vox_strb == 8'h00)
        fail("vox_ write with no strobe");
      for (int byte_lane = 0; byte_lane < 8; byte_lane++)
        if (!vox_strb[byte_lane] && vox_data[8 * byte_lane +: 8] != 8'h00)
          fail($sformatf("vox_ write to word 0x%07h has data in byte %0d, whose strobe is low", vox_addr, byte_lane));
      if (!score_armed) begin
        writes_while_idle++;
        if (!score_after_abort)
          fail($sformatf("vox_ write to word 0x%07h while no conversion runs", vox_addr));
      end else begin
        for (int byte_lane = 0; byte_lane < 8; byte_lane++)
          if (vox_strb[byte_lane])
            record_byte({vox_addr, 3'(byte_lane)}, vox_data[8 * byte_lane +: 8], fabric_cycle);
      end
    end
  end

  task automatic check_volume();
    int missing;
    missing = 0;
    for (int index = 0; index < box_voxels; index++) begin
      if (expect_image[index][8] && !got_written[index]) begin
        missing++;
        if (missing <= 5)
          fail($sformatf("voxel %0d in the field of view was never written", index));
      end
    end
    if (missing > 0)
      fail($sformatf("%0d voxels missing", missing));
    $display("volume %s: %0d of %0d voxels written, %0d mismatches, %0d writes", case_name, bytes_seen,
             expected_writes, mismatches, writes_seen);
    score_armed = 1'b0;
  endtask

  // conversion control
  task automatic start_conversion();
    logic [31:0] status;
    reg_write(AddrCtrl, CtrlStart);
    reg_read(AddrStatus, status);
    if (status[StatusStartRefused])
      fail("START refused");
    if (!status[StatusBusy])
      fail("STATUS.BUSY low after START");
    if (status[StatusDone])
      fail("STATUS.DONE still high after START");
  endtask

  task automatic wait_status(input int position, input bit level, input longint limit_cycles, input string what);
    logic [31:0] status;
    longint started;
    started = fabric_cycle;
    forever begin
      reg_read(AddrStatus, status);
      if (status[position] == level)
        break;
      if (fabric_cycle - started > limit_cycles) begin
        fail($sformatf("timed out waiting for %s (STATUS 0x%03h)", what, status));
        break;
      end
      fabric_step(24);
    end
  endtask

  task automatic wait_done();
    logic [31:0] status;
    wait_status(StatusDone, 1'b1, 400000, "STATUS.DONE");
    reg_read(AddrStatus, status);
    if (status[StatusBusy])
      fail("STATUS.BUSY still high with DONE");
  endtask

  task automatic run_volume();
    arm_volume();
    start_conversion();
    queue_volume();
    wait_done();
    if (volume_beats_accepted != VolumeBeats || stream_busy)
      fail($sformatf("DONE after %0d of %0d beats", volume_beats_accepted, VolumeBeats));
    check_volume();
  endtask

  // geometry of the checked volume, in double precision
  real geo_x0;
  real geo_y0;
  real geo_z0;
  real geo_pitch;
  real geo_ka;
  real geo_ke;
  real geo_r0;
  real geo_bound [Lanes + 1];
  int geo_nx;
  int geo_ny;
  int geo_nz;

  function automatic real fixed_signed(input logic [31:0] raw, input int width, input int fraction);
    longint value;
    value = longint'(raw) & ((64'd1 << width) - 1);
    if (value >= (64'd1 << (width - 1)))
      value = value - (64'sd1 <<< width);
    return real'(value) / (2.0 ** fraction);
  endfunction

  function automatic real fixed_unsigned(input logic [31:0] raw, input int width, input int fraction);
    longint value;
    value = longint'(raw) & ((64'd1 << width) - 1);
    return real'(value) / (2.0 ** fraction);
  endfunction

  function automatic void load_geometry();
    geo_x0 = fixed_signed(volume_regs[RegX0], 24, 12);
    geo_y0 = fixed_signed(volume_regs[RegY0], 24, 12);
    geo_z0 = fixed_unsigned(volume_regs[RegZ0], 24, 12);
    geo_pitch = fixed_unsigned(volume_regs[RegPitch], 16, 12);
    geo_nx = size_x(volume_regs[RegSize]);
    geo_ny = size_y(volume_regs[RegSize]);
    geo_nz = size_z(volume_regs[RegSize]);
    geo_ka = fixed_unsigned(volume_regs[RegKa], 20, 12);
    geo_ke = fixed_unsigned(volume_regs[RegKe], 20, 12);
    geo_r0 = fixed_unsigned(volume_regs[RegR0], 22, 12);
    geo_bound[0] = 0.0;
    geo_bound[1] = fixed_unsigned(volume_regs[RegBounds] >> 0, 10, 4);
    geo_bound[2] = fixed_unsigned(volume_regs[RegBounds] >> 10, 10, 4);
    geo_bound[3] = fixed_unsigned(volume_regs[RegBounds] >> 20, 10, 4);
    geo_bound[4] = 47.0;
  endfunction

  function automatic real voxel_a(input int i, input int k);
    return 23.5 + geo_ka * (geo_x0 + i * geo_pitch) / (geo_z0 + k * geo_pitch);
  endfunction

  function automatic real voxel_e(input int j, input int k);
    return 15.5 + geo_ke * (geo_y0 + j * geo_pitch) / (geo_z0 + k * geo_pitch);
  endfunction

  function automatic real voxel_rho(input int i, input int j, input int k);
    real x;
    real y;
    real z;
    x = geo_x0 + i * geo_pitch;
    y = geo_y0 + j * geo_pitch;
    z = geo_z0 + k * geo_pitch;
    return $sqrt(x * x + y * y + z * z) - geo_r0;
  endfunction

  function automatic int lane_of(input real a);
    for (int lane = 0; lane < Lanes - 1; lane++)
      if (a < geo_bound[lane + 1])
        return lane;
    return Lanes - 1;
  endfunction

  function automatic bit near_lane_bound(input real a);
    for (int lane = 1; lane < Lanes; lane++)
      if (a > geo_bound[lane] - BoundBeams && a < geo_bound[lane] + BoundBeams)
        return 1'b1;
    return 1'b0;
  endfunction

  // measurements over one checked volume, from the port times of its voxels
  longint band_first [Bands];
  longint band_last [Bands];
  int band_count [Bands];
  longint lane_band_first [Bands][Lanes];
  longint lane_band_last [Bands][Lanes];
  int lane_band_count [Bands][Lanes];
  longint window_from [Bands];
  longint window_to [Bands];
  int window_voxels [Bands];

  function automatic void measure_bands();
    int band;
    int lane;
    real e;
    bit near_band;
    load_geometry();
    for (int b = 0; b < Bands; b++) begin
      band_first[b] = -1;
      band_last[b] = -1;
      band_count[b] = 0;
      window_voxels[b] = 0;
      for (int q = 0; q < Lanes; q++) begin
        lane_band_first[b][q] = -1;
        lane_band_last[b][q] = -1;
        lane_band_count[b][q] = 0;
      end
    end
    for (int k = 0; k < geo_nz; k++) begin
      for (int j = 0; j < geo_ny; j++) begin
        e = voxel_e(j, k);
        if (e < 0.0 || e >= 31.0)
          continue;
        band = int'($floor(e));
        near_band = e - $floor(e) < BoundBeams || $ceil(e) - e < BoundBeams;
        for (int i = 0; i < geo_nx; i++) begin
          int index;
          longint cycle;
          real a;
          index = i + geo_nx * (j + geo_ny * k);
          if (!got_written[index])
            continue;
          cycle = got_cycle[index];
          a = voxel_a(i, k);
          lane = lane_of(a);
          band_count[band]++;
          lane_band_count[band][lane]++;
          if (near_band || near_lane_bound(a))
            continue;
          if (band_first[band] < 0 || cycle < band_first[band])
            band_first[band] = cycle;
          if (cycle > band_last[band])
            band_last[band] = cycle;
          if (lane_band_first[band][lane] < 0 || cycle < lane_band_first[band][lane])
            lane_band_first[band][lane] = cycle;
          if (cycle > lane_band_last[band][lane])
            lane_band_last[band][lane] = cycle;
        end
      end
    end

    // all four lanes busy: from the last lane's first voxel to the first lane's last voxel of a band
    for (int b = 0; b < Bands; b++) begin
      bit busy;
      busy = 1'b1;
      window_from[b] = 0;
      window_to[b] = -1;
      for (int q = 0; q < Lanes; q++)
        if (lane_band_count[b][q] < 64)
          busy = 1'b0;
      if (!busy)
        continue;
      for (int q = 0; q < Lanes; q++) begin
        if (lane_band_first[b][q] > window_from[b])
          window_from[b] = lane_band_first[b][q];
        if (window_to[b] < 0 || lane_band_last[b][q] < window_to[b])
          window_to[b] = lane_band_last[b][q];
      end
      if (window_to[b] - window_from[b] < 32)
        window_to[b] = -1;
    end
    for (int k = 0; k < geo_nz; k++) begin
      for (int j = 0; j < geo_ny; j++) begin
        for (int i = 0; i < geo_nx; i++) begin
          int index;
          index = i + geo_nx * (j + geo_ny * k);
          if (!got_written[index])
            continue;
          for (int b = 0; b < Bands; b++)
            if (got_cycle[index] >= window_from[b] && got_cycle[index] < window_to[b])
              window_voxels[b]++;
        end
      end
    end

  endfunction

  function automatic real band_rate(input int b);
    return 1000.0 * real'(band_count[b]) / (real'(band_last[b] - band_first[b] + 1) * fabric_period_ns);
  endfunction

  function automatic void print_band_rates(input string prefix);
    for (int b = 0; b < Bands; b++)
      if (band_count[b] > 0)
        $display("FIGURE %sband%0d_mvoxel_per_s %0.1f", prefix, b, band_rate(b));
  endfunction

  // resets
  task automatic apply_resets(input bit core, input bit fabric, input int fabric_cycles, input real offset_ns);
    #(offset_ns);
    if (core)
      core_rst_n = 1'b0;
    if (fabric)
      fabric_rst_n = 1'b0;
    repeat (fabric_cycles) @(posedge fabric_clk);
    #(offset_ns);
    if (core)
      core_rst_n = 1'b1;
    if (fabric)
      fabric_rst_n = 1'b1;
  endtask

  initial begin
    // a falling edge on both resets ahead of the first clock edge, so that
    // every flop is reset before any assertion in the design is evaluated
    scan_en = 1'b0;
    test_mode = 1'b0;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    #0.5;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    scan_in = '0;
    error_count = 0;
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    volume_file = "";
    load_volume("tests/cases/volume.hex");
    repeat (8) @(posedge fabric_clk);
    #(3.1);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    first_release = fabric_cycle;
    fork
      streamer();
    join_none
    fabric_step(8);
    case (test_name)
      "workload":    test_workload();
      "short16":     test_short16();
      "back2back":   test_back2back();
      "faces":       test_faces();
      "flat255":     test_flat255();
      "moved":       test_moved();
      "stalls":      test_stalls();
      "resets":      test_resets();
      "bist":        test_bist();
      "passthrough": test_passthrough();
      "regs":        test_regs();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    fabric_step(8);
    finish_bench();
  end

  // issue rate at the ports
  localparam int MinPlaneRows = 3;
  localparam int MinSegment = 16;
  localparam int SettlingPlanes = 3;
  localparam int MinBandSlots = 256;
  localparam int ReportedLosses = 8;

  int phase_slots;
  int timed_bands;
  longint timed_slots [Lanes];
  real timed_ns [Lanes];
  int timed_windows [Lanes];
  int lossy_windows [Lanes];
  int reported_losses;

  // cycles of core_clk after which both clocks are in the same phase again (5 for 10 ns and 12.5 ns)
  function automatic int clock_phase_slots();
    for (int slots = 1; slots <= 1000; slots++) begin
      real fabric_cycles;
      fabric_cycles = real'(slots) * core_period_ns / fabric_period_ns;
      if (fabric_cycles - $floor(fabric_cycles + 0.5) < 1.0e-9 && $floor(fabric_cycles + 0.5) - fabric_cycles < 1.0e-9)
        return slots;
    end
    return 0;
  endfunction

  function automatic int slot_voxel_of(input int lane, input int band, input int slot);
    return slot_voxel[slot_key(lane, band, slot)];
  endfunction

  function automatic longint voxel_word(input int index);
    return (longint'(volume_regs[RegBase]) + longint'(index)) >> 3;
  endfunction

  // a band is steady when every lane walks planes of three rows or more, each of 16 voxels or more
  function automatic bit steady_band(input int band, input bit rows_rule);
    int nx;
    nx = size_x(volume_regs[RegSize]);
    for (int lane = 0; lane < Lanes; lane++) begin
      int planes;
      int rows;
      int length;
      int row;
      int plane;
      if (band_slots[band][lane] < MinBandSlots)
        return 1'b0;
      planes = 0;
      rows = 0;
      length = 0;
      row = -1;
      plane = -1;
      for (int slot = 0; slot <= band_slots[band][lane]; slot++) begin
        int voxel;
        int voxel_row;
        int voxel_plane;
        voxel_row = -1;
        voxel_plane = -1;
        if (slot < band_slots[band][lane]) begin
          voxel = slot_voxel_of(lane, band, slot);
          voxel_row = voxel / nx;
          voxel_plane = voxel_row / size_y(volume_regs[RegSize]);
        end
        if (voxel_row != row && row >= 0) begin
          if (rows_rule && length < MinSegment)
            return 1'b0;
          rows++;
          length = 0;
        end
        if (voxel_plane != plane && plane >= 0) begin
          if (rows_rule && rows < MinPlaneRows)
            return 1'b0;
          planes++;
          rows = 0;
        end
        row = voxel_row;
        plane = voxel_plane;
        length++;
      end
      if (planes <= SettlingPlanes)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // the port write of a full word of the lane, closed by the next voxel of the same row, with the port idle
  // in the cycle before, so that neither a partial word nor a queue in the output FIFO adds to its latency
  function automatic bit word_boundary(input int lane, input int band, input int slot);
    int voxel;
    int next;
    longint word;
    if (slot < 7 || slot + 1 >= band_slots[band][lane])
      return 1'b0;
    voxel = slot_voxel_of(lane, band, slot);
    next = slot_voxel_of(lane, band, slot + 1);
    if (!got_written[voxel] || !got_written[next])
      return 1'b0;
    if (voxel / size_x(volume_regs[RegSize]) != next / size_x(volume_regs[RegSize]))
      return 1'b0;
    word = voxel_word(voxel);
    if (voxel_word(next) == word)
      return 1'b0;
    for (int back = 1; back < 8; back++) begin
      int earlier;
      earlier = slot_voxel_of(lane, band, slot - back);
      if (!got_written[earlier] || voxel_word(earlier) != word || got_cycle[earlier] != got_cycle[voxel])
        return 1'b0;
    end
    return !port_write.exists(longint'(got_cycle[voxel]) - 1);
  endfunction

  // Between two boundaries whose slots differ by a multiple of phase_slots, the port times differ by exactly
  // the slots times the core period when the lane and the merger lose no cycle. Every boundary in between
  // must then show the same excess over the slot time as the others of its phase, so a lost cycle anywhere
  // after the first boundaries of each phase is seen.
  function automatic void time_window(input int band, input int lane);
    int nx;
    int ny;
    int first_slot;
    int planes;
    int plane;
    int start;
    int finish;
    int lost_slot;
    real lost_excess;
    real phase_excess [];
    bit phase_seen [];
    nx = size_x(volume_regs[RegSize]);
    ny = size_y(volume_regs[RegSize]);

    // skip the first planes, while the walker and the setup fill their queues after the wait for the slice
    first_slot = -1;
    planes = 0;
    plane = -1;
    for (int slot = 0; slot < band_slots[band][lane] && first_slot < 0; slot++) begin
      int voxel_plane;
      voxel_plane = slot_voxel_of(lane, band, slot) / (nx * ny);
      if (voxel_plane != plane) begin
        if (planes == SettlingPlanes)
          first_slot = slot;
        planes++;
        plane = voxel_plane;
      end
    end

    start = -1;
    for (int slot = first_slot; slot >= 0 && slot < band_slots[band][lane] && start < 0; slot++)
      if (word_boundary(lane, band, slot))
        start = slot;
    if (start < 0)
      return;

    phase_excess = new[phase_slots];
    phase_seen = new[phase_slots];
    phase_excess[0] = 0.0;
    phase_seen[0] = 1'b1;
    finish = start;
    lost_slot = -1;
    lost_excess = 0.0;
    for (int slot = start + 1; slot < band_slots[band][lane]; slot++) begin
      int phase;
      real excess;
      if (!word_boundary(lane, band, slot))
        continue;
      phase = (slot - start) % phase_slots;
      excess = real'(got_cycle[slot_voxel_of(lane, band, slot)] - got_cycle[slot_voxel_of(lane, band, start)]) *
               fabric_period_ns - real'(slot - start) * core_period_ns;
      if (!phase_seen[phase]) begin
        phase_excess[phase] = excess;
        phase_seen[phase] = 1'b1;
      end else if (lost_slot < 0 && (excess - phase_excess[phase] > 1.0e-3 || phase_excess[phase] - excess > 1.0e-3)) begin
        lost_slot = slot;
        lost_excess = excess - phase_excess[phase];
      end
      if (phase == 0)
        finish = slot;
    end
    if (finish == start)
      return;

    timed_slots[lane] += finish - start;
    timed_ns[lane] += real'(got_cycle[slot_voxel_of(lane, band, finish)] - got_cycle[slot_voxel_of(lane, band, start)]) *
                      fabric_period_ns;
    timed_windows[lane]++;
    if (lost_slot >= 0) begin
      lossy_windows[lane]++;
      reported_losses++;
      if (reported_losses <= ReportedLosses)
        $display("band %0d lane %0d: port time %0.1f ns off its phase at slot %0d of %0d to %0d", band, lane,
                 lost_excess, lost_slot, start, finish);
    end
  endfunction

  function automatic void measure_timing(input bit rows_rule);
    phase_slots = clock_phase_slots();
    if (phase_slots == 0)
      fail($sformatf("core_clk %0.3f ns and fabric_clk %0.3f ns never return to the same phase", core_period_ns,
                     fabric_period_ns));
    timed_bands = 0;
    reported_losses = 0;
    for (int lane = 0; lane < Lanes; lane++) begin
      timed_slots[lane] = 0;
      timed_ns[lane] = 0.0;
      timed_windows[lane] = 0;
      lossy_windows[lane] = 0;
    end
    if (!issue_loaded || phase_slots == 0)
      return;
    for (int band = 0; band < Bands; band++) begin
      if (!steady_band(band, rows_rule))
        continue;
      timed_bands++;
      for (int lane = 0; lane < Lanes; lane++)
        time_window(band, lane);
    end
    for (int lane = 0; lane < Lanes; lane++)
      $display("lane %0d: %0d voxels in %0.1f ns over %0d bands, %0.4f Mvoxel/s, %0d bands with a lost cycle", lane,
               timed_slots[lane], timed_ns[lane], timed_windows[lane],
               timed_ns[lane] > 0.0 ? 1000.0 * real'(timed_slots[lane]) / timed_ns[lane] : 0.0, lossy_windows[lane]);
  endfunction

  function automatic real timed_rate();
    real rate;
    rate = 0.0;
    for (int lane = 0; lane < Lanes; lane++)
      if (timed_ns[lane] > 0.0)
        rate += 1000.0 * real'(timed_slots[lane]) / timed_ns[lane];
    return rate;
  endfunction

  // a band whose windows lost cycles can be off by less than one fabric period at its last boundary
  function automatic real timed_rate_error();
    real error;
    error = 0.0;
    for (int lane = 0; lane < Lanes; lane++)
      if (timed_ns[lane] > fabric_period_ns * lossy_windows[lane])
        error += 1000.0 * real'(timed_slots[lane]) / (timed_ns[lane] - fabric_period_ns * lossy_windows[lane]) -
                 1000.0 * real'(timed_slots[lane]) / timed_ns[lane];
    return error;
  endfunction

  // tests
  task automatic test_workload();
    real input_rate;
    longint input_cycles;
    int peak_band;
    int refill_slice;
    longint peak_from;
    longint peak_to;
    longint conversion_start;
    load_case("sustained");
    program_case();
    conversion_start = core_cycle;
    run_volume();
    $display("FIGURE cycles %0d", core_cycle - conversion_start);
    measure_bands();
    for (int b = 0; b < Bands; b++)
      if (window_to[b] >= 0)
        $display("band %0d: all lanes write from %0.0f ns to %0.0f ns, %0d voxels, %0.1f Mvoxel/s", b,
                 cycle_ns(window_from[b]), cycle_ns(window_to[b]), window_voxels[b],
                 1000.0 * real'(window_voxels[b]) / (real'(window_to[b] - window_from[b]) * fabric_period_ns));
    print_band_rates("");

    measure_timing(1'b1);
    if (timed_bands < SteadyBands)
      fail($sformatf("%0d steady bands where the sustained case needs %0d", timed_bands, SteadyBands));
    $display("rate over %0d steady bands, within %0.2f Mvoxel/s", timed_bands, timed_rate_error());
    $display("FIGURE mvoxel_per_s %0.2f", timed_rate());

    input_cycles = 0;
    for (int slice = 0; slice < Slices; slice++)
      input_cycles += slice_last_cycle[slice] - slice_timed_cycle[slice];
    input_rate = 1000.0 * real'(Slices * (SliceBeats - RefillSkipBeats) * 8) / (real'(input_cycles) * fabric_period_ns);
    $display("FIGURE input_mbyte_per_s %0.1f", input_rate);
    if (input_rate < 0.95 * 3000.0 / core_period_ns)
      fail($sformatf("refills take %0.1f MB/s, below three samples a core cycle", input_rate));

    // peak power: the busiest band from its first voxel to the last beat of the refill under way then
    peak_band = -1;
    for (int b = 0; b < Bands; b++)
      if (window_to[b] >= 0 && (peak_band < 0 || window_to[b] - window_from[b] > window_to[peak_band] - window_from[peak_band]))
        peak_band = b;
    if (peak_band < 0)
      return;
    peak_from = band_first[peak_band];
    refill_slice = -1;
    for (int slice = Slices - 1; slice >= 0; slice--)
      if (slice_last_cycle[slice] >= peak_from)
        refill_slice = slice;
    if (refill_slice < 0) begin
      fail("no slice refill follows the peak band");
      return;
    end
    // the input FIFO still holds words of the slice's last beam when its last beat is accepted
    peak_to = slice_last_cycle[refill_slice] + longint'($ceil(RefillDrainCoreCycles * core_period_ns / fabric_period_ns));
    $display("peak window: band %0d and the refill of slice %0d", peak_band, refill_slice);
    $display("FIGURE peak_from_ns %0.0f", cycle_ns(peak_from));
    $display("FIGURE peak_to_ns %0.0f", cycle_ns(peak_to));
  endtask

  task automatic test_short16();
    load_case("short16");
    program_case();
    run_volume();
    measure_bands();
    print_band_rates("short16_");
    measure_timing(1'b1);
    $display("FIGURE short16_mvoxel_per_s %0.2f", timed_rate());
    if (timed_bands < SteadyBands)
      fail($sformatf("%0d steady bands where short16 needs %0d", timed_bands, SteadyBands));
    for (int lane = 0; lane < Lanes; lane++)
      if (lossy_windows[lane] > 0)
        fail($sformatf("lane %0d loses cycles in %0d of %0d steady bands", lane, lossy_windows[lane], timed_windows[lane]));
  endtask

  task automatic test_back2back();
    // slow output in the first volume, so its refills wait for the lanes' slot releases
    vox_ready_percent = 40;
    load_case("sustained");
    program_case();
    arm_volume();
    start_conversion();
    queue_volume();
    queue_volume();
    wait_done();
    check_volume();
    $display("volume 1: input held off %0d times for more than 200 cycles", in_long_stalls);
    if (in_long_stalls == 0)
      fail("the input never waited for a slot release");

    // the next volume's first beat already waits at the input when its windows are set
    vox_ready_percent = 100;
    load_case("moved");
    program_case();
    arm_volume();
    start_conversion();
    wait_done();
    check_volume();
    wait_stream_idle(100);
  endtask

  task automatic test_faces();
    int outside [6];
    int crossed [Lanes];
    int lane_written [Lanes];
    load_case("faces");
    program_case();
    run_volume();
    load_geometry();
    for (int face = 0; face < 6; face++)
      outside[face] = 0;
    for (int q = 0; q < Lanes; q++)
      crossed[q] = 0;
    for (int k = 0; k < geo_nz; k++) begin
      for (int j = 0; j < geo_ny; j++) begin
        real e;
        e = voxel_e(j, k);
        for (int i = 0; i < geo_nx; i++) begin
          real a;
          real rho;
          a = voxel_a(i, k);
          rho = voxel_rho(i, j, k);
          if (a < -BoundBeams)
            outside[0]++;
          if (a >= 47.0 + BoundBeams)
            outside[1]++;
          if (e < -BoundBeams)
            outside[2]++;
          if (e >= 31.0 + BoundBeams)
            outside[3]++;
          if (rho < -0.25)
            outside[4]++;
          if (rho >= 191.25)
            outside[5]++;
          for (int q = 1; q < Lanes; q++)
            if (got_written[i + geo_nx * (j + geo_ny * k)] && a >= geo_bound[q] - 0.5 && a < geo_bound[q] + 0.5)
              crossed[q]++;
        end
      end
    end
    $display("outside a < 0: %0d, a >= 47: %0d, e < 0: %0d, e >= 31: %0d, rho < 0: %0d, rho >= 191: %0d",
             outside[0], outside[1], outside[2], outside[3], outside[4], outside[5]);
    for (int face = 0; face < 6; face++)
      if (face != 4 && outside[face] == 0)
        fail($sformatf("case faces reaches no voxel beyond face %0d", face));
    for (int q = 1; q < Lanes; q++)
      if (crossed[q] == 0)
        fail($sformatf("no written voxel within half a beam of lane boundary %0d", q));

    // the bound guess for x = 0 lands one index high in every plane, so lanes 1 and 2 rely on the downward correction
    load_case("fine");
    program_case();
    run_volume();
    load_geometry();
    for (int q = 0; q < Lanes; q++)
      lane_written[q] = 0;
    for (int k = 0; k < geo_nz; k++)
      for (int j = 0; j < geo_ny; j++)
        for (int i = 0; i < geo_nx; i++)
          if (got_written[i + geo_nx * (j + geo_ny * k)])
            lane_written[lane_of(voxel_a(i, k))]++;
    $display("fine: %0d voxels written in lane 1 and %0d in lane 2", lane_written[1], lane_written[2]);
    if (lane_written[1] == 0 || lane_written[2] == 0)
      fail("case fine writes no voxel on one side of the boundary of lanes 1 and 2");
  endtask

  task automatic test_flat255();
    load_case("flat255");
    for (int index = 0; index < box_voxels; index++)
      if (expect_image[index][8] && expect_image[index][7:0] != 8'd255)
        fail("case flat255 expects a value other than 255");
    program_case();
    run_volume();
  endtask

  task automatic test_moved();
    load_case("moved");
    program_case();
    run_volume();
    measure_bands();
    print_band_rates("moved_");
    measure_timing(1'b0);
    $display("FIGURE moved_mvoxel_per_s %0.2f", timed_rate());
  endtask

  task automatic test_stalls();
    vox_ready_percent = 60;
    vox_burst_percent = 4;
    in_gap_percent = 30;
    in_gap_burst_percent = 3;
    load_case("short16");
    program_case();
    run_volume();
  endtask

  task automatic wait_beats(input longint count, input longint limit_cycles = 200000);
    longint started;
    started = fabric_cycle;
    while (volume_beats_accepted < count) begin
      fabric_step();
      if (fabric_cycle - started > limit_cycles) begin
        fail($sformatf("input stopped at beat %0d", volume_beats_accepted));
        return;
      end
    end
  endtask

  task automatic wait_writes(input int count, input longint limit_cycles = 200000);
    longint started;
    started = fabric_cycle;
    while (writes_seen < count) begin
      fabric_step();
      if (fabric_cycle - started > limit_cycles) begin
        fail($sformatf("output stopped after %0d writes", writes_seen));
        return;
      end
    end
  endtask

  task automatic abort_volume();
    score_armed = 1'b0;
    score_after_abort = 1'b1;
    writes_while_idle = 0;
  endtask

  // CORE_RESET must read 0 within this many fabric cycles of the last reset release
  localparam int CoreResetClearCycles = 24;

  task automatic expect_ports_open(input longint released, input string what);
    logic [31:0] status;
    while (fabric_cycle < released + CoreResetClearCycles)
      fabric_step();
    reg_read(AddrStatus, status);
    if (status[StatusCoreReset])
      fail($sformatf("CORE_RESET still set %0d cycles after %s", fabric_cycle - released, what));
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] value;
    longint released;
    int next_beat;
    vox_ready_percent = 50;
    load_case("small");
    program_case();

    // core reset alone, with voxels and beats in flight
    arm_volume();
    start_conversion();
    queue_volume();
    wait_writes(150);
    if ($test$plusargs("reset_on_write")) begin
      do begin
        @(posedge core_clk);
        #(3.3);
      end while (!word_in_flight);
    end else begin
      #(3.3);
    end
    core_rst_n = 1'b0;
    abort_volume();
    fabric_step(4);
    reg_read(AddrStatus, status);
    if (!status[StatusCoreReset] || status[StatusBusy] || status[StatusDone])
      fail($sformatf("STATUS 0x%03h during a core reset", status));
    reg_write(AddrIrqEnable, 32'h5);
    reg_expect(AddrIrqEnable, 32'h5, 32'h7, "IRQ_ENABLE written during a core reset");
    reg_write(AddrCtrl, CtrlStart);
    reg_write(AddrCtrl, CtrlBistRun);
    reg_read(AddrStatus, status);
    if (!status[StatusStartRefused] || !status[StatusBistRefused] || status[StatusBusy] || status[StatusBistBusy])
      fail($sformatf("STATUS 0x%03h after START and BIST_RUN during a core reset", status));
    reg_expect(AddrIrqStatus, 32'h0, 32'h7, "IRQ_STATUS after refusals");
    reg_write(AddrCtrl, CtrlErrorClear);
    flush_stream(next_beat);
    #(2.9);
    core_rst_n = 1'b1;
    released = fabric_cycle;
    reg_expect(AddrFirstGeometry + 6'(RegSize), case_regs[RegSize], 32'h07FF_FFFF, "SIZE in the first cycle after a core reset");
    expect_ports_open(released, "a core reset");
    $display("core reset: in_ready last high at edge %0d, %0d writes accepted after it was asserted",
             in_ready_core_reset_edges, writes_while_idle);

    // the rest of the aborted volume is dropped, and the next one converts on the registers kept
    queue_beats(next_beat, 3000);
    arm_volume();
    start_conversion();
    queue_volume();
    wait_done();
    check_volume();
    reg_read(AddrStatus, status);
    if (status[StatusAlignError])
      fail("ALIGN_ERROR after the input restarted at in_first");

    // core reset between two volumes, again with no register rewrite
    #(1.7);
    core_rst_n = 1'b0;
    fabric_step(6);
    #(5.5);
    core_rst_n = 1'b1;
    released = fabric_cycle;
    reg_expect(AddrFirstGeometry + 6'(RegX0), case_regs[RegX0], 32'h00FF_FFFF, "X0 in the first cycle after a core reset");
    expect_ports_open(released, "a core reset between volumes");
    arm_volume();
    start_conversion();
    queue_volume();

    // fabric reset alone, once much of that volume is written and checked, with a read held across its release
    wait_writes(300);
    #(4.1);
    fabric_rst_n = 1'b0;
    abort_volume();
    fabric_step(3);
    flush_stream(next_beat);
    fork
      reg_read(AddrWindow, value);
      begin
        fabric_step(8);
        #(6.2);
        fabric_rst_n = 1'b1;
        released = fabric_cycle;
      end
    join
    if (value !== 32'h0465_C5FF)
      fail($sformatf("WINDOW read across a fabric reset release returned 0x%08h", value));
    reg_expect(AddrFirstGeometry + 6'(RegSize), 32'h0, 32'hFFFF_FFFF, "SIZE after a fabric reset");
    reg_expect(AddrIrqEnable, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after a fabric reset");
    if (reg_irq)
      fail("reg_irq high after a fabric reset");
    expect_ports_open(released, "a fabric reset");
    $display("fabric reset: %0d writes accepted after it was asserted", writes_while_idle);
    queue_beats(next_beat, 3000);
    program_case();
    arm_volume();
    start_conversion();
    queue_volume();
    wait_done();
    check_volume();

    test_first_requests();
  endtask

  // requests in the first cycle in which they can be accepted after a reset
  localparam int ReleasePulseCycles = 6;
  localparam real ReleaseOffsetNs = 2.3;

  longint reg_ack_edge;
  longint in_ready_rise_edge;
  bit in_ready_before;

  initial begin
    reg_ack_edge = -1;
    in_ready_rise_edge = -1;
    in_ready_before = 1'b0;
  end

  // edge numbers as in fabric_cycle: an output that changes on edge n is seen here with fabric_cycle n
  always @(negedge fabric_clk) begin
    if (reg_ack)
      reg_ack_edge = fabric_cycle;
    if (in_ready && !in_ready_before)
      in_ready_rise_edge = fabric_cycle;
    in_ready_before = in_ready;
  end

  task automatic wait_edge(input longint edge_number);
    if (fabric_cycle > edge_number)
      fail($sformatf("edge %0d already passed at edge %0d", edge_number, fabric_cycle));
    while (fabric_cycle < edge_number)
      fabric_step();
  endtask

  // every pulse starts at the same phase of both clocks, so the design answers each in the same cycles
  task automatic pulse_reset(input bit core, input bit fabric, output longint released);
    int phase_cycles;
    phase_cycles = $rtoi(real'(clock_phase_slots()) * core_period_ns / fabric_period_ns + 0.5);
    if (phase_cycles == 0) begin
      fail("the two clocks have no common period, so a reset pulse cannot be repeated");
      phase_cycles = 1;
    end
    while (fabric_cycle % phase_cycles != 0)
      fabric_step();
    apply_resets(core, fabric, ReleasePulseCycles, ReleaseOffsetNs);
    released = fabric_cycle;
    fabric_step(0);
  endtask

  // A read returns STATUS as it stands on the edge that raises reg_ack, and START and BIST_RUN are
  // refused while CORE_RESET reads 1. One STATUS read follows each of a series of identical pulses,
  // each acknowledged one edge later than the last, and the first edge on which CORE_RESET reads 0
  // right after an edge on which it read 1 is the first edge on which a CTRL write can be accepted.
  task automatic find_open_edge(input bit core, input bit fabric, input string what, output int open_offset,
                                output int ready_offset);
    logic [31:0] status;
    longint released;
    int closed_offset;
    int ack_offset;
    closed_offset = -1;
    open_offset = -1;
    ready_offset = -1;
    for (int offset = 2; offset <= CoreResetClearCycles + 1 && open_offset < 0; offset++) begin
      pulse_reset(core, fabric, released);
      wait_edge(released + offset - 2);
      reg_read(AddrStatus, status);
      ack_offset = int'(reg_ack_edge - released);
      if (status[StatusCoreReset])
        closed_offset = ack_offset;
      else if (ack_offset == closed_offset + 1)
        open_offset = ack_offset;
      else
        fail($sformatf("%s: CORE_RESET reads 0 on edge %0d after the release, but no read ended on edge %0d",
                       what, ack_offset, ack_offset - 1));
      expect_ports_open(released, what);
      if (in_ready_rise_edge <= released)
        fail($sformatf("%s: in_ready did not rise after the release", what));
      else if (ready_offset >= 0 && in_ready_rise_edge - released != ready_offset)
        fail($sformatf("%s: in_ready rose on edge %0d after the release, earlier on edge %0d", what,
                       in_ready_rise_edge - released, ready_offset));
      ready_offset = int'(in_ready_rise_edge - released);
      if (open_offset < 0 && !status[StatusCoreReset])
        break;
    end
    if (open_offset < 0)
      fail($sformatf("%s: no first edge with CORE_RESET clear found", what));
    $display("%s: CORE_RESET first reads 0 on edge %0d after the release, in_ready rises on edge %0d",
             what, open_offset, ready_offset);
  endtask

  task automatic expect_first_edge(input longint released, input int ack_offset, input int open_offset,
                                   input int ready_offset, input string what);
    if (ack_offset != open_offset)
      fail($sformatf("%s acknowledged on edge %0d after the release, not on edge %0d", what, ack_offset, open_offset));
    while (fabric_cycle < released + ready_offset)
      fabric_step();
    if (in_ready_rise_edge - released != ready_offset)
      fail($sformatf("%s: in_ready rose on edge %0d after the release, in the probes on edge %0d", what,
                     in_ready_rise_edge - released, ready_offset));
    $display("%s acknowledged on edge %0d after the release", what, ack_offset);
  endtask

  task automatic test_first_requests();
    logic [31:0] status;
    longint released;
    int open_offset;
    int ready_offset;
    int ack_offset;

    // START after a core reset alone
    find_open_edge(1'b1, 1'b0, "core reset", open_offset, ready_offset);
    arm_volume();
    pulse_reset(1'b1, 1'b0, released);
    wait_edge(released + open_offset - 2);
    reg_write(AddrCtrl, CtrlStart);
    ack_offset = int'(reg_ack_edge - released);
    reg_read(AddrStatus, status);
    if (status[StatusStartRefused] || !status[StatusBusy])
      fail($sformatf("STATUS 0x%03h after START in the first cycle after a core reset", status));
    expect_first_edge(released, ack_offset, open_offset, ready_offset, "START after a core reset");
    queue_volume();
    wait_done();
    if (volume_beats_accepted != VolumeBeats || stream_busy)
      fail($sformatf("DONE after %0d of %0d beats", volume_beats_accepted, VolumeBeats));
    check_volume();

    // BIST_RUN after a core reset alone
    pulse_reset(1'b1, 1'b0, released);
    wait_edge(released + open_offset - 2);
    reg_write(AddrCtrl, CtrlBistRun);
    ack_offset = int'(reg_ack_edge - released);
    reg_read(AddrStatus, status);
    if (status[StatusBistRefused] || !status[StatusBistBusy])
      fail($sformatf("STATUS 0x%03h after BIST_RUN in the first cycle after a core reset", status));
    expect_first_edge(released, ack_offset, open_offset, ready_offset, "BIST_RUN after a core reset");
    wait_status(StatusBistDone, 1'b1, 400000, "BIST_DONE");
    reg_read(AddrStatus, status);
    if (!status[StatusBistPass] || status[StatusBistBusy])
      fail($sformatf("STATUS 0x%03h after BIST started in the first cycle after a core reset", status));
    reg_expect(AddrBistFail, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL");

    // BIST_RUN after a fabric reset alone
    find_open_edge(1'b0, 1'b1, "fabric reset", open_offset, ready_offset);
    pulse_reset(1'b0, 1'b1, released);
    wait_edge(released + open_offset - 2);
    reg_write(AddrCtrl, CtrlBistRun);
    ack_offset = int'(reg_ack_edge - released);
    reg_read(AddrStatus, status);
    if (status[StatusBistRefused] || !status[StatusBistBusy])
      fail($sformatf("STATUS 0x%03h after BIST_RUN in the first cycle after a fabric reset", status));
    expect_first_edge(released, ack_offset, open_offset, ready_offset, "BIST_RUN after a fabric reset");
    wait_status(StatusBistDone, 1'b1, 400000, "BIST_DONE");
    reg_read(AddrStatus, status);
    if (!status[StatusBistPass] || status[StatusBistBusy])
      fail($sformatf("STATUS 0x%03h after BIST started in the first cycle after a fabric reset", status));
    reg_expect(AddrBistFail, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL");
  endtask

  task automatic test_bist();
    logic [31:0] status;
    longint released;
    int next_beat;
    load_case("small");
    program_case();
    reg_write(AddrIrqEnable, 32'h2);

    // refused during a refill and in mid-band
    arm_volume();
    start_conversion();
    queue_volume();
    wait_beats(2000);
    reg_write(AddrCtrl, CtrlBistRun);
    reg_read(AddrStatus, status);
    if (!status[StatusBistRefused] || status[StatusBistBusy] || !status[StatusBusy])
      fail($sformatf("STATUS 0x%03h after BIST_RUN during a refill", status));
    reg_write(AddrCtrl, CtrlErrorClear);
    wait_writes(100);
    reg_write(AddrCtrl, CtrlBistRun);
    reg_read(AddrStatus, status);
    if (!status[StatusBistRefused] || status[StatusBistBusy])
      fail($sformatf("STATUS 0x%03h after BIST_RUN in mid-band", status));

    // a core reset ends that volume, whose writes so far are checked; the volume after BIST is checked whole
    #(1.1);
    core_rst_n = 1'b0;
    abort_volume();
    fabric_step(4);
    flush_stream(next_beat);
    core_rst_n = 1'b1;
    released = fabric_cycle;
    expect_ports_open(released, "a core reset in mid-band");
    $display("volume %s: %0d voxels checked before the core reset", case_name, bytes_seen);
    if (bytes_seen == 0)
      fail("no voxel written before the core reset in mid-band");
    reg_write(AddrCtrl, CtrlErrorClear);
    reg_read(AddrStatus, status);
    if (status[StatusBistRefused] || status[StatusStartRefused])
      fail($sformatf("STATUS 0x%03h after ERROR_CLEAR", status));

    // a memory test cut short by a core reset ends without BIST_DONE or its interrupt
    reg_write(AddrCtrl, CtrlBistRun);
    fabric_step(40);
    #(1.3);
    core_rst_n = 1'b0;
    fabric_step(5);
    core_rst_n = 1'b1;
    released = fabric_cycle;
    expect_ports_open(released, "a core reset during BIST");
    reg_read(AddrStatus, status);
    if (status[StatusBistBusy] || status[StatusBistDone])
      fail($sformatf("STATUS 0x%03h after a core reset during BIST", status));
    reg_expect(AddrIrqStatus, 32'h0, 32'h2, "IRQ_STATUS after a core reset during BIST");

    // the next volume's first beat waits at the input while BIST runs
    queue_volume();
    fabric_step(60);
    if (volume_beats_accepted != 9 || in_ready)
      fail($sformatf("%0d beats taken before START, in_ready %b", volume_beats_accepted, in_ready));
    reg_write(AddrCtrl, CtrlBistRun);
    bist_started_ns = $realtime;
    reg_read(AddrStatus, status);
    if (!status[StatusBistBusy] || status[StatusBistRefused])
      fail($sformatf("STATUS 0x%03h after BIST_RUN while idle", status));
    reg_write(AddrCtrl, CtrlStart);
    reg_read(AddrStatus, status);
    if (!status[StatusStartRefused] || status[StatusBusy])
      fail($sformatf("STATUS 0x%03h after START during BIST", status));
    wait_status(StatusBistDone, 1'b1, 400000, "BIST_DONE");

    // ten March C- operations on each of 1,024 words, on both ports
    if ($realtime - bist_started_ns < 20480.0 * core_period_ns)
      fail($sformatf("BIST done %.0f ns after BIST_RUN, less than 20,480 core cycles", $realtime - bist_started_ns));
    reg_read(AddrStatus, status);
    if (!status[StatusBistPass] || status[StatusBistBusy])
      fail($sformatf("STATUS 0x%03h after BIST", status));
    reg_expect(AddrBistFail, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL");
    reg_expect(AddrIrqStatus, 32'h2, 32'h2, "IRQ_STATUS after BIST");
    fabric_step(2);
    if (!reg_irq)
      fail("reg_irq low with the BIST interrupt pending and enabled");
    reg_write(AddrIrqStatus, 32'h2);
    reg_expect(AddrIrqStatus, 32'h0, 32'h2, "IRQ_STATUS after clearing the BIST interrupt");
    fabric_step(2);
    if (reg_irq)
      fail("reg_irq high after its cause was cleared");
    reg_write(AddrCtrl, CtrlErrorClear);

    // the waiting volume converts after BIST, on the registers kept
    arm_volume();
    start_conversion();
    wait_done();
    check_volume();
  endtask

  task automatic test_passthrough();
    int percents [4] = '{75, 100, 40, 5};
    for (int round = 0; round < 4; round++) begin
      bsum_valid_percent = percents[round];
      fabric_step(60);
      #(0.3 + 2.1 * round);
      core_rst_n = 1'b0;
      fabric_step(3 + 7 * round);
      #(1.9 * round);
      core_rst_n = 1'b1;
      fabric_step(60);
      #(4.4);
      fabric_rst_n = 1'b0;
      fabric_step(2 + 5 * round);
      #(3.0);
      fabric_rst_n = 1'b1;
      fabric_step(60);
      #(5.1);
      core_rst_n = 1'b0;
      #(2.0 * round + 1.0);
      fabric_rst_n = 1'b0;
      fabric_step(8);
      core_rst_n = 1'b1;
      fabric_step(1);
      fabric_rst_n = 1'b1;
    end
    fabric_step(60);
    if (bsum_beats_checked < 300)
      fail($sformatf("only %0d beam-sum beats checked", bsum_beats_checked));
  endtask

  logic [31:0] next_regs [CaseRegisters];

  task automatic test_regs();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] written [CaseRegisters];
    logic [31:0] masks [CaseRegisters] = '{32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h0000_FFFF,
                                            32'h07FF_FFFF, 32'h000F_FFFF, 32'h000F_FFFF, 32'h00FF_FFFF,
                                            32'h00FF_FFFF, 32'h003F_FFFF, 32'hFFFF_FFF8, 32'h3FFF_FFFF,
                                            32'h0FFF_FFFF};
    longint start_ack;
    longint released;
    int next_beat;

    // reset values
    expect_ports_open(first_release, "the first reset");
    reg_expect(AddrStatus, 32'h0, 32'h1FF, "STATUS reset value");
    reg_expect(AddrIrqEnable, 32'h0, 32'h7, "IRQ_ENABLE reset value");
    reg_expect(AddrIrqStatus, 32'h0, 32'h7, "IRQ_STATUS reset value");
    reg_expect(AddrBistFail, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL reset value");
    for (int index = 0; index < CaseRegisters; index++) begin
      value = 32'h0;
      if (AddrFirstGeometry + 6'(index) == AddrBounds)
        value = 32'h2345_E0BC;
      if (AddrFirstGeometry + 6'(index) == AddrWindow)
        value = 32'h0465_C5FF;
      reg_expect(AddrFirstGeometry + 6'(index), value, masks[index], "reset value");
    end
    if (reg_irq)
      fail("reg_irq high after reset");

    // a START on reset values is refused, because Z0 is below 1.0
    reg_write(AddrCtrl, CtrlStart);
    reg_read(AddrStatus, status);
    if (!status[StatusStartRefused] || status[StatusBusy])
      fail($sformatf("STATUS 0x%03h after START with Z0 = 0", status));
    reg_write(AddrCtrl, CtrlErrorClear);
    reg_expect(AddrStatus, 32'h0, 32'h1FF, "STATUS after ERROR_CLEAR");

    // read and write, twice with random values, the second time back to back
    for (int pass = 0; pass < 2; pass++) begin
      for (int index = 0; index < CaseRegisters; index++) begin
        written[index] = $urandom;
        reg_access(1'b1, AddrFirstGeometry + 6'(index), written[index], value, pass == 1);
      end
      for (int index = 0; index < CaseRegisters; index++) begin
        reg_access(1'b0, AddrFirstGeometry + 6'(index), 32'h0, value, pass == 1);
        if ((value & masks[index]) !== (written[index] & masks[index]))
          fail($sformatf("register 0x%02h reads 0x%08h after writing 0x%08h", AddrFirstGeometry + 6'(index),
                         value, written[index]));
      end
    end
    reg_write(AddrIrqEnable, 32'h7);
    reg_expect(AddrIrqEnable, 32'h7, 32'h7, "IRQ_ENABLE");
    reg_write(AddrIrqEnable, 32'h0);
    reg_write(AddrStatus, 32'hFFFF_FFFF);
    reg_write(AddrBistFail, 32'hFFFF_FFFF);
    reg_write(AddrIrqStatus, 32'hFFFF_FFFF);
    reg_expect(AddrStatus, 32'h0, 32'h1FF, "STATUS after a write");
    reg_expect(AddrBistFail, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL after a write");
    reg_expect(AddrIrqStatus, 32'h0, 32'h7, "IRQ_STATUS after a write of ones");
    for (int address = 5; address < 8; address++)
      reg_read(6'(address), value);
    for (int address = 8'h15; address < 8'h40; address += 7)
      reg_read(6'(address), value);

    // START with BIST_RUN, and a write while the START is copied to the core
    load_case("short16");
    for (int index = 0; index < CaseRegisters; index++)
      next_regs[index] = case_regs[index];
    load_case("small");
    program_case();
    arm_volume();
    reg_access(1'b1, AddrCtrl, CtrlStart | CtrlBistRun, value, 1'b1);
    start_ack = reg_ack_cycle;
    reg_write(AddrFirstGeometry, next_regs[RegX0]);
    if (reg_ack_cycle - start_ack > 8)
      fail($sformatf("write after START acknowledged %0d cycles after it", reg_ack_cycle - start_ack));
    reg_read(AddrStatus, status);
    if (!status[StatusBusy] || !status[StatusBistRefused] || status[StatusBistBusy] || status[StatusStartRefused])
      fail($sformatf("STATUS 0x%03h after START with BIST_RUN", status));
    queue_volume();
    wait_beats(3000);

    // registers written during a conversion read back at once and take effect at the next start
    for (int index = 1; index < CaseRegisters; index++)
      reg_write(AddrFirstGeometry + 6'(index), next_regs[index]);
    reg_expect(AddrFirstGeometry + 6'(RegSize), next_regs[RegSize], 32'h07FF_FFFF, "SIZE written during a conversion");

    // requests that meet a running conversion
    reg_write(AddrCtrl, CtrlStart);
    reg_read(AddrStatus, status);
    if (!status[StatusStartRefused] || !status[StatusBusy])
      fail($sformatf("STATUS 0x%03h after START during a conversion", status));
    reg_write(AddrCtrl, CtrlErrorClear | CtrlStart);
    reg_read(AddrStatus, status);
    if (!status[StatusStartRefused] || status[StatusBistRefused])
      fail($sformatf("STATUS 0x%03h after ERROR_CLEAR with START during a conversion", status));
    reg_write(AddrCtrl, CtrlBistRun);
    reg_read(AddrStatus, status);
    if (!status[StatusBistRefused] || status[StatusBistBusy])
      fail($sformatf("STATUS 0x%03h after BIST_RUN during a conversion", status));
    reg_write(AddrCtrl, CtrlErrorClear);
    wait_done();
    check_volume();

    // done interrupt, masked and then enabled, cleared by writing one; refusals raise none
    reg_expect(AddrIrqStatus, 32'h1, 32'h7, "IRQ_STATUS after a conversion");
    if (reg_irq)
      fail("reg_irq high with the done interrupt masked");
    reg_write(AddrIrqEnable, 32'h1);
    fabric_step(2);
    if (!reg_irq)
      fail("reg_irq low with the done interrupt enabled");
    reg_write(AddrIrqStatus, 32'h6);
    reg_expect(AddrIrqStatus, 32'h1, 32'h7, "IRQ_STATUS after writing zero to its done bit");
    reg_write(AddrIrqStatus, 32'h1);
    reg_expect(AddrIrqStatus, 32'h0, 32'h7, "IRQ_STATUS after clearing done");
    fabric_step(2);
    if (reg_irq)
      fail("reg_irq high after the done interrupt was cleared");

    // beats without in_first where a volume should begin
    reg_write(AddrIrqEnable, 32'h4);
    queue_beats(100, 16);
    wait_stream_idle(1000);
    fabric_step(20);
    reg_read(AddrStatus, status);
    if (!status[StatusAlignError])
      fail($sformatf("STATUS 0x%03h after beats without in_first", status));
    reg_expect(AddrIrqStatus, 32'h4, 32'h7, "IRQ_STATUS after an alignment error");
    fabric_step(2);
    if (!reg_irq)
      fail("reg_irq low with the error interrupt enabled");
    reg_write(AddrCtrl, CtrlErrorClear);
    reg_write(AddrIrqStatus, 32'h4);
    reg_expect(AddrStatus, 32'h0, 32'h1 << StatusAlignError, "ALIGN_ERROR after ERROR_CLEAR");
    fabric_step(2);
    if (reg_irq)
      fail("reg_irq high after the error interrupt was cleared");

    // in_first in the middle of a volume stops it until a reset
    load_case("short16");
    arm_volume();
    reg_access(1'b1, AddrCtrl, CtrlStart, value, 1'b1);
    start_ack = reg_ack_cycle;
    reg_read(AddrStatus, status);
    if (reg_ack_cycle - start_ack > 3)
      fail($sformatf("read after START answered %0d cycles after it", reg_ack_cycle - start_ack));
    queue_beats(0, 2000);
    queue_volume();
    wait_status(StatusAlignError, 1'b1, 20000, "ALIGN_ERROR");
    fabric_step(400);
    reg_read(AddrStatus, status);
    if (!status[StatusBusy] || status[StatusDone])
      fail($sformatf("STATUS 0x%03h after in_first in mid-volume", status));
    #(2.2);
    core_rst_n = 1'b0;
    abort_volume();
    fabric_step(6);
    flush_stream(next_beat);
    core_rst_n = 1'b1;
    released = fabric_cycle;
    expect_ports_open(released, "a core reset");
    reg_write(AddrCtrl, CtrlErrorClear);
    arm_volume();
    start_conversion();
    queue_volume();
    wait_done();
    check_volume();
  endtask

endmodule
