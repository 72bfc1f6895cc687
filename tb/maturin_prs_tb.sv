// Maturin-PRS top-level testbench

`timescale 1ns / 1ps

module maturin_prs_tb;

  import prs_model_pkg::*;
  import prs_tb_pkg::*;

  // Name the registers
  localparam logic [15:0] A_ID             = 16'h0000;
  localparam logic [15:0] A_CONTROL        = 16'h0004;
  localparam logic [15:0] A_STATUS         = 16'h0008;
  localparam logic [15:0] A_ERROR          = 16'h000C;
  localparam logic [15:0] A_STACK_LIMIT    = 16'h0010;
  localparam logic [15:0] A_PKT_COUNT      = 16'h0020;
  localparam logic [15:0] A_HV_COUNT       = 16'h0024;
  localparam logic [15:0] A_HV_ERROR_COUNT = 16'h0028;
  localparam logic [15:0] A_DROP_COUNT     = 16'h002C;
  localparam logic [15:0] A_TABLE_ADDR     = 16'h0040;
  localparam logic [15:0] A_TABLE_CMD      = 16'h0044;
  localparam logic [15:0] A_ROW_DATA       = 16'h0100;

  localparam logic [31:0] ID_VALUE = 32'h5052_5301;
  localparam logic [31:0] CONTROL_RESET = 32'h0010_0000;
  localparam logic [31:0] STACK_LIMIT_RESET = 32'h0000_002A;

  localparam logic [7:0] E_SOP_IN_PACKET = 8'h01;
  localparam logic [7:0] E_STRAY_BEAT    = 8'h02;
  localparam logic [7:0] E_KEY_PAST_END  = 8'h04;
  localparam logic [7:0] E_STATE_LIMIT   = 8'h08;
  localparam logic [7:0] E_BEYOND_BUFFER = 8'h10;
  localparam logic [7:0] E_STACK_OVERFLOW = 8'h80;

  localparam logic [15:0] UNMAPPED [12] = '{16'h0014, 16'h0018, 16'h001C, 16'h0030, 16'h003C, 16'h0048,
                                             16'h00FC, 16'h0140, 16'h0200, 16'h1000, 16'h8104, 16'hFFFC};

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Declare the ports
  logic         clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic         ctl_clk_en = 1'b0;
  logic         pkt_valid = 1'b0;
  logic         pkt_ready;
  logic [255:0] pkt_data = '0;
  logic         pkt_sop = 1'b0;
  logic         pkt_eop = 1'b0;
  logic [4:0]   pkt_empty = '0;
  logic         hv_valid;
  logic         hv_ready = 1'b0;
  logic [895:0] hv_data;
  logic [31:0]  hv_hdr_valid;
  logic         hv_error;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [15:0]  s_axil_awaddr = '0;
  logic [2:0]   s_axil_awprot = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [15:0]  s_axil_araddr = '0;
  logic [2:0]   s_axil_arprot = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  maturin_prs dut (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .ctl_clk_en     (ctl_clk_en),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (pkt_ready),
    .pkt_data       (pkt_data),
    .pkt_sop        (pkt_sop),
    .pkt_eop        (pkt_eop),
    .pkt_empty      (pkt_empty),
    .hv_valid       (hv_valid),
    .hv_ready       (hv_ready),
    .hv_data        (hv_data),
    .hv_hdr_valid   (hv_hdr_valid),
    .hv_error       (hv_error),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Read the run settings
  string       test_name = "workload";
  int unsigned seed = 1;
  string       revision = "a0";
  real         period_ns = 0.943;
  int          errors = 0;
  longint      cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR: cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Run the clock, its halves rounded so that the period comes out exact
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Hold the next input values
  logic         next_core_rst_n = 1'b0;
  logic         next_ctl_rst_n = 1'b0;
  logic         next_pkt_valid = 1'b0;
  logic [255:0] next_pkt_data = '0;
  logic         next_pkt_sop = 1'b0;
  logic         next_pkt_eop = 1'b0;
  logic [4:0]   next_pkt_empty = '0;
  logic         next_hv_ready = 1'b0;
  logic         next_awvalid = 1'b0;
  logic [15:0]  next_awaddr = '0;
  logic [2:0]   next_awprot = '0;
  logic         next_wvalid = 1'b0;
  logic [31:0]  next_wdata = '0;
  logic [3:0]   next_wstrb = '0;
  logic         next_bready = 1'b0;
  logic         next_arvalid = 1'b0;
  logic [15:0]  next_araddr = '0;
  logic [2:0]   next_arprot = '0;
  logic         next_rready = 1'b0;

  // Inputs change a tenth of a period after the edge, so that neither clk nor
  // the gated control clock can see them in the cycle they were computed for.
  always @(posedge clk) begin
    #(period_ns * 0.1);
    ctl_clk_en = !ctl_clk_en;
    core_rst_n = next_core_rst_n;
    ctl_rst_n = next_ctl_rst_n;
    pkt_valid = next_pkt_valid;
    pkt_data = next_pkt_data;
    pkt_sop = next_pkt_sop;
    pkt_eop = next_pkt_eop;
    pkt_empty = next_pkt_empty;
    hv_ready = next_hv_ready;
    s_axil_awvalid = next_awvalid;
    s_axil_awaddr = next_awaddr;
    s_axil_awprot = next_awprot;
    s_axil_wvalid = next_wvalid;
    s_axil_wdata = next_wdata;
    s_axil_wstrb = next_wstrb;
    s_axil_bready = next_bready;
    s_axil_arvalid = next_arvalid;
    s_axil_araddr = next_araddr;
    s_axil_arprot = next_arprot;
    s_axil_rready = next_rready;
  end

  // Mirror the reset synchronizers
  logic [2:0] core_sync = 3'b111;
  logic [2:0] ctl_sync = 3'b111;
  bit         core_acting;
  bit         core_entry;
  bit         core_was_acting = 0;
  bit         core_started = 0;
  bit         control_edge;
  bit         ctl_acting;
  bit         ctl_entry;
  bit         ctl_was_acting = 0;
  bit         ctl_started = 0;
  bit         core_closing = 0;
  longint     core_entry_cycle = -1;
  longint     core_exit_cycle = -1;

  // Keep a snapshot of the table and settings for each change
  prs_model   snapshots [$];
  int         epoch_settled = 0;
  logic [31:0] staging [16];

  function automatic prs_model current_model();
    return snapshots[snapshots.size() - 1];
  endfunction

  function automatic void push_snapshot(prs_model next_model);
    snapshots.push_back(next_model);
  endfunction

  // Track the expected state of the block
  packet_record expected [$];
  bit          dut_open = 0;
  packet_record dut_open_packet;
  longint      expect_pkt_count = 0;
  longint      expect_hv_count = 0;
  longint      expect_hv_error_count = 0;
  longint      expect_drop_count = 0;
  logic [7:0]  expect_error_bits = 0;
  bit          enable_known = 0;
  bit          enable_certain = 1;
  int          packets_made = 0;

  // Queue the packet beats
  beat_t       source_queue [$];
  bit          queue_open = 0;
  beat_t       source_beat;
  bit          source_active = 0;
  bit          source_hold = 0;

  // Pace the vector sink
  int          sink_mode = 0;
  int          sink_percent = 100;
  int          sink_stall = 0;
  bit          sink_pattern [$];
  int          sink_phase = 0;
  bit          hv_last_valid = 0;
  bit          hv_last_taken = 0;
  logic [928:0] hv_last_value;
  bit          last_core_acting = 0;
  longint      hv_rise_cycle = -1;

  // Collect the figures
  bit          measure_vectors = 0;
  longint      vector_edges [$];
  bit          measure_latency = 0;
  int          worst_over_bound = -1000;
  int          latency_packets = 0;

  // Hold the AXI4-Lite master state
  axi_request  axi_queue [$];
  axi_request  axi_current;
  bit          aw_pending;
  bit          w_pending;
  bit          ar_pending;
  bit          b_pending;
  bit          r_pending;
  int          w_wait;
  int          aw_wait;
  bit          axi_random_ready = 0;
  bit          b_last_valid = 0;
  bit          b_last_taken = 0;
  logic [1:0]  b_last_resp;
  bit          r_last_valid = 0;
  bit          r_last_taken = 0;
  logic [33:0] r_last_value;

  // Compare a vector with the model under each table it may have seen
  function automatic void check_vector();
    packet_record packet;
    result_t result;
    result_t first;
    bit matched;
    if (expected.size() == 0) begin
      fail("vector sent with no packet outstanding");
      return;
    end
    packet = expected.pop_front();
    matched = 0;
    for (int epoch = snapshots.size() - 1; epoch >= packet.low_epoch && !matched; epoch--) begin
      result = packet.cut ? snapshots[epoch].parse_cut(packet.bytes, packet.length)
                          : snapshots[epoch].parse(packet.bytes, packet.length);
      if (epoch == snapshots.size() - 1)
        first = result;
      if (result.data === hv_data && result.hdr_valid === hv_hdr_valid && result.error === hv_error)
        matched = 1;
    end
    if (!matched) begin
      string line;
      line = $sformatf("packet %0d (length %0d%0s, %0d states:", packet.id, packet.length,
                       packet.cut ? ", cut" : "", first.states);
      for (int s = 0; s < first.states; s++)
        line = {line, $sformatf(" %02h", first.path[s])};
      line = {line, $sformatf(") vector differs: hv_error %b want %b, hv_hdr_valid %h want %h",
                              hv_error, first.error, hv_hdr_valid, first.hdr_valid)};
      for (int c = 0; c < CONTAINERS; c++) begin
        logic [31:0] got;
        logic [31:0] want;
        got = 0;
        want = 0;
        for (int b = 0; b < container_width(c); b++) begin
          got[b] = hv_data[container_lsb(c) + b];
          want[b] = first.data[container_lsb(c) + b];
        end
        if (got !== want)
          line = {line, $sformatf("\n    container %0d: %h want %h", c, got, want)};
      end
      fail(line);
      result = first;
    end

    // Apply the packet's own checks
    if (packet.tag >= 0) begin
      logic [15:0] tag_value;
      tag_value = hv_data[container_lsb(16) +: 16];
      if (tag_value !== 16'(packet.tag))
        fail($sformatf("vector of packet %0d holds tag %h in container 16, want %h (order or mix)",
                       packet.id, tag_value, 16'(packet.tag)));
      tag_value = hv_data[container_lsb(24) +: 16];
      if (packet.tag_tail && tag_value !== 16'(packet.tag))
        fail($sformatf("vector of packet %0d holds tag %h in container 24, want %h (fields of two packets)",
                       packet.id, tag_value, 16'(packet.tag)));
    end
    if (packet.no_error && hv_error)
      fail($sformatf("vector of packet %0d has hv_error set", packet.id));
    if ((hv_hdr_valid & packet.forbid_valid) != 0)
      fail($sformatf("vector of packet %0d sets validity bits %h that bytes past its end cannot select",
                     packet.id, hv_hdr_valid & packet.forbid_valid));
    for (int c = 0; c < CONTAINERS; c++) begin
      logic [31:0] got;
      got = 0;
      for (int b = 0; b < container_width(c); b++)
        got[b] = hv_data[container_lsb(c) + b];
      if (packet.zero_containers[c] && got !== 0)
        fail($sformatf("vector of packet %0d holds %h in container %0d, which must be 0", packet.id, got, c));
    end
    packet.sent_edge = cycle;

    expect_hv_count++;
    if (hv_error)
      expect_hv_error_count++;
    if (result.key_past_end)
      expect_error_bits |= E_KEY_PAST_END;
    if (result.state_limit)
      expect_error_bits |= E_STATE_LIMIT;
    if (result.beyond_buffer)
      expect_error_bits |= E_BEYOND_BUFFER;
    if (result.stack_overflow && revision == "b0")
      expect_error_bits |= E_STACK_OVERFLOW;

    if (measure_vectors)
      vector_edges.push_back(cycle);
    if (measure_latency) begin
      int over;
      over = int'(cycle - packet.first_edge) - (2 * result.states + 7);
      if (over > worst_over_bound)
        worst_over_bound = over;
      latency_packets++;
    end
  endfunction

  // Account for a beat taken by the block
  function automatic void take_beat(beat_t beat);
    if (beat.sop) begin
      expect_pkt_count++;
      if (dut_open) begin
        expect_error_bits |= E_SOP_IN_PACKET;
        dut_open_packet.cut_edge = cycle;
        if (!dut_open_packet.cut)
          fail($sformatf("packet %0d cut by a pkt_sop the bench did not plan", dut_open_packet.id));
      end
      beat.packet.low_epoch = epoch_settled;
      beat.packet.first_edge = cycle;
      expected.push_back(beat.packet);
      dut_open = !beat.eop;
      dut_open_packet = beat.packet;
    end else if (!dut_open) begin
      expect_drop_count++;
      expect_error_bits |= E_STRAY_BEAT;
    end else if (beat.eop) begin
      dut_open = 0;
    end
  endfunction

  // Clear what a core reset clears
  function automatic void enter_core_reset();
    if (expected.size() > 0)
      $display("core reset drops %0d packets in flight", expected.size());
    expected.delete();
    dut_open = 0;
    expect_pkt_count = 0;
    expect_hv_count = 0;
    expect_hv_error_count = 0;
    expect_drop_count = 0;
    expect_error_bits = 0;
    enable_known = 0;
    enable_certain = 1;
    foreach (staging[w])
      staging[w] = 0;
    if (axi_current != null)
      axi_current.tolerant = 1;
  endfunction

  // Step the AXI4-Lite master at a control edge
  function automatic void axi_step();
    bit aw_taken;
    bit w_taken;
    bit ar_taken;
    bit b_taken;
    bit r_taken;

    aw_taken = s_axil_awvalid && s_axil_awready;
    w_taken = s_axil_wvalid && s_axil_wready;
    ar_taken = s_axil_arvalid && s_axil_arready;
    b_taken = s_axil_bvalid && s_axil_bready;
    r_taken = s_axil_rvalid && s_axil_rready;

    // The core closes the readies at the first control edge after its reset
    // acts, so they are checked from the control edge after that.
    if (ctl_started && core_started && (ctl_acting || (core_acting && !core_entry))
        && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail($sformatf("AXI4-Lite ready high in reset (awready %b wready %b arready %b, %s reset)",
                     s_axil_awready, s_axil_wready, s_axil_arready, ctl_acting ? "control" : "core"));

    // The readies close at the first control edge at or after the third clk
    // edge of a core reset, so they must be low at every later control edge of it.
    if (ctl_started && core_started && core_closing && (core_acting || !core_sync[1])
        && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail($sformatf("AXI4-Lite ready high after the core reset closed the port (awready %b wready %b arready %b)",
                     s_axil_awready, s_axil_wready, s_axil_arready));
    if (!core_sync[1])
      core_closing = 1;
    else if (!core_acting)
      core_closing = 0;

    // Check that responses hold until taken
    if (ctl_started && !ctl_acting) begin
      if (b_last_valid && !b_last_taken && (!s_axil_bvalid || s_axil_bresp !== b_last_resp))
        fail("bvalid or bresp changed before bready");
      if (r_last_valid && !r_last_taken && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== r_last_value))
        fail("rvalid, rdata or rresp changed before rready");
    end
    b_last_valid = s_axil_bvalid;
    b_last_taken = b_taken;
    b_last_resp = s_axil_bresp;
    r_last_valid = s_axil_rvalid;
    r_last_taken = r_taken;
    r_last_value = {s_axil_rresp, s_axil_rdata};

    if (ctl_entry) begin
      if (axi_current != null) begin
        $display("control reset abandons the AXI4-Lite access to %h", axi_current.address);
        axi_current.abandoned = 1;
        axi_current.done = 1;
        axi_current = null;
      end
    end else if (ctl_started) begin
      if (ctl_acting && (s_axil_bvalid || s_axil_rvalid))
        fail("AXI4-Lite response during the control reset");
      if (s_axil_bvalid && (axi_current == null || !b_pending || aw_pending || w_pending))
        fail("bvalid with no write outstanding");
      if (s_axil_rvalid && (axi_current == null || !r_pending || ar_pending))
        fail("rvalid with no read outstanding");
      if (axi_current != null && !ctl_acting) begin
        if (aw_taken && aw_pending) begin
          aw_pending = 0;
          axi_current.aw_edge = cycle;
        end
        if (w_taken && w_pending) begin
          w_pending = 0;
          axi_current.w_edge = cycle;
        end
        if (ar_taken && ar_pending) begin
          ar_pending = 0;
          axi_current.ar_edge = cycle;
        end
        if (b_taken && b_pending && !aw_pending && !w_pending) begin
          b_pending = 0;
          axi_current.bresp = s_axil_bresp;
        end
        if (r_taken && r_pending && !ar_pending) begin
          r_pending = 0;
          axi_current.rresp = s_axil_rresp;
          axi_current.rdata = s_axil_rdata;
        end
        if (!aw_pending && !w_pending && !ar_pending && !b_pending && !r_pending) begin
          axi_current.done = 1;
          axi_current = null;
        end
      end
    end

    // Start the next access
    if (axi_current == null && axi_queue.size() > 0) begin
      axi_current = axi_queue.pop_front();
      aw_pending = axi_current.write;
      w_pending = axi_current.write;
      b_pending = axi_current.write;
      ar_pending = axi_current.read;
      r_pending = axi_current.read;
      w_wait = axi_current.w_delay;
      aw_wait = axi_current.aw_delay;
    end else if (axi_current != null && !aw_pending && w_wait > 0) begin
      w_wait--;
    end else if (axi_current != null && aw_pending && aw_wait > 0) begin
      aw_wait--;
    end

    // Drive the channels, a late W following its AW by w_delay control cycles
    // and a late AW following the start by aw_delay
    next_awvalid = axi_current != null && aw_pending && aw_wait == 0;
    next_wvalid = axi_current != null && w_pending && w_wait == 0;
    next_arvalid = axi_current != null && ar_pending;
    next_awaddr = next_awvalid ? axi_current.address : 16'(random32());
    next_wdata = next_wvalid ? axi_current.data : random32();
    next_wstrb = next_wvalid ? axi_current.strobe : 4'(random32());
    next_araddr = next_arvalid ? axi_current.read_address : 16'(random32());
    next_awprot = 3'(random32());
    next_arprot = 3'(random32());
    if (axi_current != null && axi_current.hold_response) begin
      next_bready = 0;
      next_rready = 0;
    end else if (axi_random_ready) begin
      next_bready = chance(60);
      next_rready = chance(60);
    end else begin
      next_bready = 1;
      next_rready = 1;
    end
  endfunction

  // Sample before each edge and plan the next inputs
  always @(negedge clk) begin
    bit pkt_taken;
    bit hv_taken;
    cycle++;

    control_edge = ctl_clk_en;
    core_acting = !core_sync[2];
    core_entry = core_acting && !core_was_acting;
    ctl_acting = control_edge && !ctl_sync[2];
    ctl_entry = ctl_acting && !ctl_was_acting;
    if (core_entry) begin
      core_started = 1;
      core_entry_cycle = cycle;
    end
    if (core_was_acting && !core_acting)
      core_exit_cycle = cycle;
    if (ctl_entry)
      ctl_started = 1;

    // Check the packet input
    pkt_taken = pkt_valid && pkt_ready;
    if (core_started) begin
      if (core_acting && pkt_ready)
        fail("pkt_ready high while the core is in reset");
      if (!core_acting && enable_certain && !enable_known && pkt_ready)
        fail("pkt_ready high while CONTROL.ENABLE is 0");
      if (pkt_taken && !core_acting)
        take_beat(source_beat);
    end
    if (pkt_taken)
      source_active = 0;

    // Check the header vector output
    hv_taken = hv_valid && hv_ready;
    if (core_started) begin
      if (hv_last_valid && !hv_last_taken && !last_core_acting
          && (!hv_valid || {hv_error, hv_hdr_valid, hv_data} !== hv_last_value))
        fail("hv_valid or the vector changed before hv_ready");
      if (hv_taken && !core_entry) begin
        if (core_acting)
          fail("vector sent while the core is in reset");
        else
          check_vector();
      end else if (hv_valid && !core_entry && expected.size() == 0) begin
        fail("hv_valid high with no packet outstanding");
      end
    end
    if (hv_valid && !hv_last_valid)
      hv_rise_cycle = cycle;
    hv_last_valid = hv_valid;
    hv_last_taken = hv_taken;
    hv_last_value = {hv_error, hv_hdr_valid, hv_data};
    last_core_acting = core_acting;

    if (core_entry)
      enter_core_reset();

    // Step the AXI4-Lite master at control edges only
    if (control_edge)
      axi_step();

    // Advance the synchronizers as the edge will
    core_sync = {core_sync[1:0], core_rst_n};
    core_was_acting = core_acting;
    if (control_edge) begin
      ctl_sync = {ctl_sync[1:0], ctl_rst_n};
      ctl_was_acting = ctl_acting;
    end

    // Offer the next beat
    if (!source_active && !source_hold && source_queue.size() > 0) begin
      if (source_queue[0].gap > 0) begin
        source_queue[0].gap--;
      end else begin
        source_beat = source_queue.pop_front();
        source_active = 1;
      end
    end
    next_pkt_valid = source_active;
    if (source_active) begin
      next_pkt_data = source_beat.data;
      next_pkt_sop = source_beat.sop;
      next_pkt_eop = source_beat.eop;
      next_pkt_empty = source_beat.empty;
    end else begin
      next_pkt_data = {8{random32()}};
      next_pkt_sop = chance(50);
      next_pkt_eop = chance(50);
      next_pkt_empty = 5'(random32());
    end

    // Choose the next hv_ready
    case (sink_mode)
      0: next_hv_ready = 1;
      1: next_hv_ready = chance(sink_percent);
      3: next_hv_ready = 0;
      4: begin
        next_hv_ready = sink_pattern[sink_phase % sink_pattern.size()];
        sink_phase++;
      end
      default: begin
        if (sink_stall > 0) begin
          sink_stall--;
          next_hv_ready = 0;
        end else begin
          next_hv_ready = 1;
          if (chance(2))
            sink_stall = random_range(20, 120);
        end
      end
    endcase
  end

  // Stop a run that hangs
  initial begin
    longint limit_cycles;
    limit_cycles = 400000;
    void'($value$plusargs("watchdog=%d", limit_cycles));
    #(period_ns * limit_cycles);
    $display("ERROR: watchdog after %0d cycles", limit_cycles);
    $display("BENCH FAIL");
    $finish;
  end

  // Keep the tasks in a class, because the simulator copies a module task into
  // every call but compiles a class method once. The copies took minutes to
  // compile, each time the bench was built.
  class bench_steps;

    // Access the block

    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic axi_run(axi_request request);
      longint start;
      start = cycle;
      axi_queue.push_back(request);
      while (!request.done) begin
        @(posedge clk);
        if (cycle - start > 2000) begin
          fail($sformatf("AXI4-Lite access to %h never completed", request.address));
          return;
        end
      end
      if (request.abandoned)
        return;
      if (request.tolerant) begin
        if (request.read && request.rresp == SLVERR && request.rdata !== 0)
          fail($sformatf("SLVERR read of %h with rdata %h", request.read_address, request.rdata));
        if ((request.write && request.bresp != OKAY && request.bresp != SLVERR)
            || (request.read && request.rresp != OKAY && request.rresp != SLVERR))
          fail("bad response to an access in flight at a core reset");
      end else begin
        if (request.write && request.bresp != OKAY)
          fail($sformatf("write of %h answered %b", request.address, request.bresp));
        if (request.read && request.rresp != OKAY)
          fail($sformatf("read of %h answered %b", request.read_address, request.rresp));
      end
    endtask

    task automatic axi_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      axi_request request;
      request = new(1, 0, address, data, strobe);
      if (address == A_CONTROL)
        enable_certain = 0;
      axi_run(request);
      if (address == A_CONTROL && !request.abandoned) begin
        if (strobe[0] && request.bresp == OKAY)
          enable_known = data[0];
        wait_cycles(4);
        enable_certain = 1;
      end
      if (address >= A_ROW_DATA && address < A_ROW_DATA + 64 && request.bresp == OKAY)
        for (int lane = 0; lane < 4; lane++)
          if (strobe[lane])
            staging[(address - A_ROW_DATA) / 4][8*lane +: 8] = data[8*lane +: 8];
    endtask

    task automatic axi_read(logic [15:0] address, output logic [31:0] data);
      axi_request request;
      request = new(0, 1, address);
      axi_run(request);
      data = request.rdata;
    endtask

    task automatic read_check(logic [15:0] address, logic [31:0] want, string name);
      logic [31:0] data;
      axi_read(address, data);
      if (data !== want)
        fail($sformatf("%s (%h) reads %h, want %h", name, address, data, want));
    endtask

    // Wait for TABLE_BUSY to clear
    task automatic wait_table_idle();
      logic [31:0] status;
      for (int poll = 0; poll < 50; poll++) begin
        axi_read(A_STATUS, status);
        if (!status[0])
          return;
      end
      fail("TABLE_BUSY never cleared");
    endtask

    task automatic stage_row(row_t bits);
      for (int w = 0; w < 16; w++)
        if (staging[w] !== bits[32*w +: 32])
          axi_write(A_ROW_DATA + 16'(4 * w), bits[32*w +: 32]);
    endtask

    // Write one row, the new snapshot counting from the command on
    task automatic write_row(logic [7:0] state, row_t bits);
      prs_model next_model;
      stage_row(bits);
      axi_write(A_TABLE_ADDR, {24'h0, state});
      next_model = new current_model();
      next_model.rows[state] = bits;
      push_snapshot(next_model);
      axi_write(A_TABLE_CMD, 32'h1);
      wait_table_idle();
      epoch_settled = snapshots.size() - 1;
    endtask

    task automatic read_row(logic [7:0] state, output row_t bits);
      axi_write(A_TABLE_ADDR, {24'h0, state});
      axi_write(A_TABLE_CMD, 32'h2);
      wait_table_idle();
      for (int w = 0; w < 16; w++) begin
        logic [31:0] word;
        axi_read(A_ROW_DATA + 16'(4 * w), word);
        bits[32*w +: 32] = word;
        staging[w] = word;
      end
    endtask

    task automatic check_row(logic [7:0] state);
      row_t bits;
      read_row(state, bits);
      if (bits !== current_model().rows[state])
        fail($sformatf("row %h reads back %h\n    want %h", state, bits, current_model().rows[state]));
    endtask

    task automatic program_rows(prs_model source, logic [7:0] states [$]);
      foreach (states[s])
        write_row(states[s], source.rows[states[s]]);
    endtask

    // Apply the settings with no packet in flight
    task automatic configure(bit enable, logic [7:0] start, logic [4:0] state_limit, logic [5:0] stack_limit);
      prs_model next_model;
      next_model = new current_model();
      next_model.start_state = start;
      next_model.state_limit = state_limit;
      next_model.stack_limit = stack_limit;
      push_snapshot(next_model);
      axi_write(A_STACK_LIMIT, {26'h0, stack_limit});
      axi_write(A_CONTROL, {11'h0, state_limit, start, 7'h0, enable});
      epoch_settled = snapshots.size() - 1;
    endtask

    task automatic set_enable(bit enable);
      prs_model model;
      model = current_model();
      axi_write(A_CONTROL, {11'h0, model.state_limit, model.start_state, 7'h0, enable});
    endtask

    // Make packets
    function automatic packet_record make_packet(logic [7:0] bytes [], int length, bit cut = 0);
      packet_record packet;
      packet = new();
      packet.id = packets_made++;
      packet.bytes = bytes;
      packet.length = length;
      packet.cut = cut;
      return packet;
    endfunction

    // Queue the beats of a packet, a cut one with 32 bytes a beat and no pkt_eop
    function automatic void queue_packet(packet_record packet, int gap = 0, int inner_gap_percent = 0,
                                         int inner_gap_max = 3, int pad = -1);
      int beats;
      beats = (packet.length + 31) / 32;
      for (int b = 0; b < beats; b++) begin
        beat_t beat;
        for (int i = 0; i < 32; i++) begin
          int n;
          n = 32 * b + i;
          if (n < packet.length && n < packet.bytes.size())
            beat.data[8*i +: 8] = packet.bytes[n];
          else
            beat.data[8*i +: 8] = (pad >= 0) ? 8'(pad) : 8'(random32());
        end
        beat.sop = b == 0;
        beat.eop = !packet.cut && b == beats - 1;
        beat.empty = beat.eop ? 5'(32 * beats - packet.length) : 5'(random32());
        beat.gap = (b == 0) ? gap : (chance(inner_gap_percent) ? random_range(1, inner_gap_max) : 0);
        beat.packet = (b == 0) ? packet : null;
        source_queue.push_back(beat);
      end
      queue_open = packet.cut;
    endfunction

    // End a cut packet with the next pkt_sop
    function automatic void close_cut();
      if (queue_open)
        queue_stack(plain_stack(0, 0, 0, 1, 64));
    endfunction

    function automatic void queue_stray(int count, int gap = 0);
      close_cut();
      for (int b = 0; b < count; b++) begin
        beat_t beat;
        beat.data = {8{random32()}};
        beat.sop = 0;
        beat.eop = chance(50);
        beat.empty = 5'(random32());
        beat.gap = gap;
        beat.packet = null;
        source_queue.push_back(beat);
      end
    endfunction

    function automatic void queue_stack(stack_t spec, int gap = 0, int inner_gap_percent = 0,
                                        int inner_gap_max = 3);
      logic [7:0] bytes [];
      int length;
      build_stack_packet(spec, bytes, length);
      queue_packet(make_packet(bytes, length), gap, inner_gap_percent, inner_gap_max);
    endfunction

    // Queue a packet that the next pkt_sop cuts after the given beats
    function automatic void queue_cut(stack_t spec, int beats, int gap = 0);
      logic [7:0] bytes [];
      int length;
      spec.length = 32 * beats + random_range(1, 64);
      build_stack_packet(spec, bytes, length);
      queue_packet(make_packet(bytes, 32 * beats, 1), gap);
    endfunction

    // Queue a tagged packet that must parse without error
    function automatic packet_record queue_tagged(stack_t spec, int gap = 0);
      logic [7:0] bytes [];
      int length;
      packet_record packet;
      build_stack_packet(spec, bytes, length, packets_made & 16'hFFFF);
      packet = make_packet(bytes, length);
      packet.tag = packet.id & 16'hFFFF;
      packet.tag_tail = spec.l4 <= 1;
      packet.zero_containers[24] = spec.l4 >= 2;
      packet.no_error = 1;
      queue_packet(packet, gap);
      return packet;
    endfunction

    function automatic packet_record queue_cut_tagged(stack_t spec, int beats);
      logic [7:0] bytes [];
      int length;
      packet_record packet;
      spec.length = 32 * beats + random_range(1, 64);
      build_stack_packet(spec, bytes, length, packets_made & 16'hFFFF);
      packet = make_packet(bytes, 32 * beats, 1);
      packet.tag = packet.id & 16'hFFFF;
      packet.tag_tail = spec.l4 <= 1;
      packet.zero_containers[24] = spec.l4 >= 2;
      packet.no_error = 1;
      queue_packet(packet);
      return packet;
    endfunction

    // Queue a packet whose probe state reads near or past its end
    // Bytes inside the packet are the fill pattern or random, and the empty bytes
    // of the last beat always carry the pattern.
    function automatic packet_record queue_probe(int length, int probe, int base, bit filled);
      logic [7:0] bytes [];
      packet_record packet;
      int key_address;
      int key_last;
      bytes = new[length];
      foreach (bytes[n])
        bytes[n] = filled ? FILL_BYTE : 8'(random32());
      bytes[0] = (probe < 3) ? 8'(probe + 1) : FILL_BYTE;
      if (length < 2)
        base = 0;
      else
        bytes[1] = 8'(base);
      packet = make_packet(bytes, length);

      // Forbid the branches that past-end bytes cannot select
      key_address = base + PROBE_OFFSET[probe];
      key_last = key_address + ((PROBE_SHIFT[probe] != 0) ? 2 : 1);
      if (key_last >= length)
        packet.forbid_valid = V_STALE;
      if (key_address >= length && key_address < BUFFER_BYTES)
        packet.forbid_valid = (revision == "b0") ? (V_STALE | V_ZERO | V_PARTIAL) : (V_STALE | V_PARTIAL | V_OTHER);
      if (base + 2 >= length)
        packet.zero_containers = LEAF_CONTAINERS;
      queue_packet(packet, 0, 0, 3, FILL_BYTE);
      return packet;
    endfunction

    // Wait until every offered packet has its vector
    task automatic drain(int limit = 30000);
      longint start;
      close_cut();
      start = cycle;
      while (source_queue.size() > 0 || source_active || expected.size() > 0) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("drain timed out: %0d beats queued, %0d vectors outstanding",
                         source_queue.size() + source_active, expected.size()));
          return;
        end
      end
      wait_cycles(16);
    endtask

    // Check counters, ERROR and STATUS with the block idle
    task automatic check_counters(string where);
      read_check(A_PKT_COUNT, 32'(expect_pkt_count), {where, ": PKT_COUNT"});
      read_check(A_HV_COUNT, 32'(expect_hv_count), {where, ": HV_COUNT"});
      read_check(A_HV_ERROR_COUNT, 32'(expect_hv_error_count), {where, ": HV_ERROR_COUNT"});
      read_check(A_DROP_COUNT, 32'(expect_drop_count), {where, ": DROP_COUNT"});
      read_check(A_ERROR, {24'h0, expect_error_bits}, {where, ": ERROR"});
      read_check(A_STATUS, 32'h0, {where, ": STATUS"});
      $display("%s: %0d packets, %0d vectors, %0d with hv_error, %0d beats dropped, ERROR %h",
               where, expect_pkt_count, expect_hv_count, expect_hv_error_count, expect_drop_count,
               expect_error_bits);
    endtask

    task automatic clear_errors();
      axi_write(A_ERROR, 32'hFF);
      expect_error_bits = 0;
      read_check(A_ERROR, 32'h0, "ERROR after clearing");
    endtask

    // Reset both domains from the start of the run
    task automatic reset_block();
      next_core_rst_n = 0;
      next_ctl_rst_n = 0;
      wait_cycles(12);
      next_core_rst_n = 1;
      next_ctl_rst_n = 1;
      wait_cycles(12);
    endtask

    task automatic load_stack_table();
      prs_model table_model;
      logic [7:0] states [$];
      table_model = new();
      build_stack_table(table_model);
      foreach (STACK_STATES[s])
        states.push_back(STACK_STATES[s]);
      program_rows(table_model, states);
    endtask

    function automatic real cycles_per_vector(int first, int last);
      return real'(vector_edges[last] - vector_edges[first]) / real'(last - first);
    endfunction

    // Measure back-to-back packets at the vector output
    // A stream of packets of H states, none advancing more than a beat, must run
    // at H cycles a packet, so the bench also fails a slower stream.
    task automatic measure_stream(string figure, int count, int kind, real states);
      real measured;
      measure_vectors = 1;
      vector_edges.delete();
      for (int p = 0; p < count; p++) begin
        int shape;
        shape = (kind == 2) ? p % 2 : kind;
        if (shape == 0)
          queue_stack(plain_stack(0, 0, 0, chance(50) ? 0 : 1, 64));
        else
          queue_stack(plain_stack(2, 1, 0, 0, 128));
      end
      drain();
      measure_vectors = 0;
      if (vector_edges.size() != count) begin
        fail($sformatf("%s: %0d vectors for %0d packets", figure, vector_edges.size(), count));
      end else begin
        measured = cycles_per_vector(count / 4, count - count / 4);
        $display("FIGURE %s %0.3f", figure, measured);
        if (measured > states + 0.01)
          fail($sformatf("%s: %0.3f cycles a packet, want %0.1f", figure, measured, states));
      end
    endtask

    // Run the tests

    // Queue a packet of 64 or 128 bytes with the given number of states
    function automatic void queue_states(int states);
      case (states)
        1: begin
          packet_builder packet;
          logic [7:0] bytes [];
          packet = new();
          packet.ethernet(16'h88CC);
          packet.put_random(50);
          bytes = new[64];
          foreach (bytes[n])
            bytes[n] = packet.bytes[n];
          queue_packet(make_packet(bytes, 64));
        end
        2: queue_stack(plain_stack(0, 0, 0, 3, 64));
        3: queue_stack(plain_stack(0, 0, 0, chance(50) ? 0 : 1, 64));
        default: queue_stack(plain_stack(2, 1, 0, 0, 128));
      endcase
    endfunction

    // Measure a repeating group of packets against the line rate
    // The budget counts 20 bytes of preamble and gap a packet at 200 Gb/s, in
    // cycles of 1.06 GHz.
    task automatic measure_mix(string figure, int groups, int first, int second, int third);
      int shape [3];
      real budget;
      real measured;
      int start;
      int packets;
      shape = '{first, second, third};
      budget = 0.0;
      foreach (shape[i])
        budget += real'(((shape[i] == 6) ? 128 : 64) + 20) * 8.0 / 200.0 * 1.06;
      measure_vectors = 1;
      vector_edges.delete();
      for (int g = 0; g < groups; g++)
        foreach (shape[i])
          queue_states(shape[i]);
      drain();
      measure_vectors = 0;
      packets = 3 * groups;
      if (vector_edges.size() != packets) begin
        fail($sformatf("%s: %0d vectors for %0d packets", figure, vector_edges.size(), packets));
      end else begin
        start = 3 * (groups / 4);
        measured = cycles_per_vector(start, start + 3 * (groups / 2));
        $display("FIGURE %s %0.3f", figure, measured);
        $display("%s: %0.3f cycles a packet against a line-rate budget of %0.3f", figure, measured, budget / 3.0);
        if (measured > budget / 3.0)
          fail($sformatf("%s: %0.3f cycles a packet is below line rate", figure, measured));
      end
    endtask

    task automatic run_workload();
      $display("workload: protocol table");
      load_stack_table();
      check_row(S_ETH);
      check_row(S_IPV6_EXT);
      check_row(S_ICMP6);
      configure(1, S_ETH, 16, 6'h2A);

      $display("workload: stack mix, back to back");
      for (int p = 0; p < 900; p++)
        queue_stack(random_stack());
      drain();
      check_counters("workload mix");

      $display("workload: line-rate streams");
      measure_stream("cycles_per_packet_64b", 320, 0, 3.0);
      measure_stream("cycles_per_packet_128b", 200, 1, 6.0);
      measure_stream("cycles_per_packet_mixed", 320, 2, 4.5);
      measure_mix("cycles_per_packet_mix_6_3_2", 100, 6, 3, 2);
      measure_mix("cycles_per_packet_mix_1_1_6", 100, 1, 1, 6);
      check_counters("workload streams");
    endtask

    task automatic run_latency();
      load_stack_table();
      configure(1, S_ETH, 16, 6'h2A);
      measure_latency = 1;
      $display("latency: single packets");
      for (int p = 0; p < 80; p++) begin
        stack_t spec;
        spec = random_stack();
        if (spec.ihl > 8)
          spec.ihl = 8;
        foreach (spec.extension_length[e])
          if (spec.extension_length[e] > 3)
            spec.extension_length[e] = 3;
        if (p < 8)
          spec = plain_stack(p % 3, (p % 3 == 0) ? 0 : p % 3, p % 2, p % 3, 64 + 32 * p);
        queue_stack(spec);
        drain(2000);
      end
      measure_latency = 0;
      $display("latency: %0d packets", latency_packets);
      $display("FIGURE latency_over_bound %0d", worst_over_bound);
      if (worst_over_bound > 0)
        fail($sformatf("a vector came %0d cycles after 2H + 7", worst_over_bound));

      // Finish taken packets with ENABLE low
      $display("latency: CONTROL.ENABLE low");
      set_enable(0);
      queue_stack(plain_stack(1, 0, 0, 1, 96));
      wait_cycles(100);
      if (expected.size() != 0 || !source_active)
        fail("a packet was taken with CONTROL.ENABLE low");
      set_enable(1);
      drain();
      check_counters("latency");
    endtask

    task automatic run_registers();
      logic [31:0] data;
      row_t rows [4];
      axi_random_ready = 1;

      $display("registers: reset values");
      read_check(A_ID, ID_VALUE, "ID");
      read_check(A_CONTROL, CONTROL_RESET, "CONTROL");
      read_check(A_STATUS, 32'h0, "STATUS");
      read_check(A_ERROR, 32'h0, "ERROR");
      read_check(A_STACK_LIMIT, STACK_LIMIT_RESET, "STACK_LIMIT");
      read_check(A_PKT_COUNT, 32'h0, "PKT_COUNT");
      read_check(A_HV_COUNT, 32'h0, "HV_COUNT");
      read_check(A_HV_ERROR_COUNT, 32'h0, "HV_ERROR_COUNT");
      read_check(A_DROP_COUNT, 32'h0, "DROP_COUNT");
      read_check(A_TABLE_ADDR, 32'h0, "TABLE_ADDR");
      read_check(A_TABLE_CMD, 32'h0, "TABLE_CMD");
      for (int w = 0; w < 16; w++)
        read_check(A_ROW_DATA + 16'(4 * w), 32'h0, "ROW_DATA");

      $display("registers: fields and byte strobes");
      axi_write(A_CONTROL, 32'hFFFF_FFFE);
      read_check(A_CONTROL, 32'h001F_FF00, "CONTROL written with ones");
      axi_write(A_CONTROL, 32'h0000_0000, 4'b0100);
      read_check(A_CONTROL, 32'h0000_FF00, "CONTROL after a byte-2 write");
      axi_write(A_CONTROL, 32'h1234_5678, 4'b0010);
      read_check(A_CONTROL, 32'h0000_5600, "CONTROL after a byte-1 write");
      axi_write(A_STACK_LIMIT, 32'hFFFF_FFFF);
      read_check(A_STACK_LIMIT, 32'h0000_003F, "STACK_LIMIT written with ones");
      axi_write(A_STACK_LIMIT, 32'h0000_0015);
      read_check(A_STACK_LIMIT, 32'h0000_0015, "STACK_LIMIT");
      axi_write(A_TABLE_ADDR, 32'hFFFF_FFA5);
      read_check(A_TABLE_ADDR, 32'h0000_00A5, "TABLE_ADDR");
      axi_write(A_ID, 32'h0);
      axi_write(A_STATUS, 32'hFFFF_FFFF);
      axi_write(A_PKT_COUNT, 32'h1234);
      axi_write(A_HV_COUNT, 32'h1234);
      axi_write(A_HV_ERROR_COUNT, 32'h1234);
      axi_write(A_DROP_COUNT, 32'h1234);
      axi_write(A_ERROR, 32'hFFFF_FFFF);
      read_check(A_ID, ID_VALUE, "ID after a write");
      read_check(A_STATUS, 32'h0, "STATUS after a write");
      read_check(A_PKT_COUNT, 32'h0, "PKT_COUNT after a write");
      read_check(A_HV_COUNT, 32'h0, "HV_COUNT after a write");
      read_check(A_HV_ERROR_COUNT, 32'h0, "HV_ERROR_COUNT after a write");
      read_check(A_DROP_COUNT, 32'h0, "DROP_COUNT after a write");
      read_check(A_ERROR, 32'h0, "ERROR after a write");
      for (int w = 0; w < 16; w++)
        axi_write(A_ROW_DATA + 16'(4 * w), 32'h0101_0101 * (w + 1) ^ 32'hA5A5_0000);
      axi_write(A_ROW_DATA + 16'd8, 32'hFFFF_FFFF, 4'b1001);
      for (int w = 0; w < 16; w++)
        read_check(A_ROW_DATA + 16'(4 * w), staging[w], "ROW_DATA");

      $display("registers: unmapped addresses");
      foreach (UNMAPPED[a]) begin
        axi_write(UNMAPPED[a], 32'hDEAD_BEEF);
        read_check(UNMAPPED[a], 32'h0, "unmapped address");
      end
      read_check(A_CONTROL, 32'h0000_5600, "CONTROL after unmapped writes");
      read_check(A_STACK_LIMIT, 32'h0000_0015, "STACK_LIMIT after unmapped writes");
      read_check(A_ROW_DATA, staging[0], "ROW_DATA0 after unmapped writes");

      $display("registers: a write and a read in one control cycle");
      for (int trial = 0; trial < 6; trial++) begin
        axi_request request;
        logic [31:0] previous;
        logic [15:0] address;
        address = (trial % 3 == 0) ? A_TABLE_ADDR : (trial % 3 == 1) ? A_ROW_DATA + 16'd20 : A_STACK_LIMIT;
        axi_read(address, previous);
        request = new(1, 1, address, random32());
        axi_run(request);
        if (address == A_ROW_DATA + 16'd20)
          staging[5] = request.data;
        begin
          logic [31:0] written;
          axi_read(address, written);
          if (request.ar_edge >= request.aw_edge && request.ar_edge >= request.w_edge) begin
            if (request.rdata !== written)
              fail($sformatf("read with a write in one cycle returned %h, want the new %h",
                             request.rdata, written));
          end else if (request.rdata !== previous) begin
            fail($sformatf("read before a write returned %h, want %h", request.rdata, previous));
          end
        end
      end

      $display("registers: AW before W");
      begin
        axi_request request;
        request = new(1, 0, A_TABLE_ADDR, 32'h0000_003C);
        request.w_delay = 3;
        axi_run(request);
        read_check(A_TABLE_ADDR, 32'h0000_003C, "TABLE_ADDR after a late W");
      end

      $display("registers: table rows");
      load_stack_table();
      for (int r = 0; r < 4; r++) begin
        rows[r] = {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32(),
                   random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()};
        write_row(8'hA0 + 8'(r), rows[r]);
      end
      write_row(8'h00, {16{32'hFFFF_FFFF}});
      write_row(8'hFF, {16{32'h8000_0001}});
      for (int r = 0; r < 4; r++)
        check_row(8'hA0 + 8'(r));
      check_row(8'h00);
      check_row(8'hFF);
      check_row(S_TCP);

      // Leave row and staging alone on command 3
      for (int w = 0; w < 16; w++)
        axi_write(A_ROW_DATA + 16'(4 * w), 32'h3333_0000 + 32'(w));
      axi_write(A_TABLE_ADDR, 32'hA1);
      axi_write(A_TABLE_CMD, 32'h3);
      wait_table_idle();
      for (int w = 0; w < 16; w++)
        read_check(A_ROW_DATA + 16'(4 * w), 32'h3333_0000 + 32'(w), "ROW_DATA after TABLE_CMD 3");
      check_row(8'hA1);

      $display("registers: ERROR and counters");
      configure(1, S_ETH, 16, 6'h2A);
      queue_stray(2);
      queue_stack(plain_stack(0, 0, 0, 0, 0));
      drain();
      check_counters("registers");
      axi_write(A_ERROR, {24'h0, E_SOP_IN_PACKET});
      read_check(A_ERROR, {24'h0, E_STRAY_BEAT}, "ERROR after clearing another bit");
      axi_write(A_ERROR, {24'h0, E_STRAY_BEAT}, 4'b0010);
      read_check(A_ERROR, {24'h0, E_STRAY_BEAT}, "ERROR after a clear without its strobe");
      clear_errors();
      read_check(A_DROP_COUNT, 32'h2, "DROP_COUNT after clearing ERROR");
    endtask

    task automatic run_core_reset();
      bit access_done;
      load_stack_table();
      configure(1, S_ETH, 16, 6'h2A);
      sink_mode = 1;
      sink_percent = 70;

      for (int round = 0; round < 3; round++) begin
        longint start;
        logic [31:0] data;
        $display("core reset %0d: traffic", round);
        for (int p = 0; p < 120; p++)
          queue_stack(random_stack(), chance(30) ? random_range(1, 4) : 0, 10);
        if (round == 1) begin
          sink_mode = 3;
        end
        wait_cycles(200 + 50 * round);

        // Enter with a packet half sent and a register access in flight. The
        // access starts a little later in each round, so that one of them is
        // taken just before the readies close.
        start = cycle;
        while (!(source_active && !source_beat.sop) && cycle - start < 500)
          @(posedge clk);
        next_core_rst_n = 0;
        access_done = 0;
        fork
          begin
            axi_request request;
            wait_cycles(round);
            if (round == 1)
              request = new(1, 0, A_ROW_DATA + 16'd8, 32'hC0DE_0001);
            else
              request = new(0, 1, A_PKT_COUNT);
            axi_run(request);
            $display("core reset %0d: access in flight answered %0s", round,
                     (request.write ? request.bresp : request.rresp) == SLVERR ? "SLVERR" : "OKAY");
            access_done = 1;
          end
        join_none
        wait_cycles(2);
        $display("core reset %0d: asserted", round);
        wait_cycles(10);
        if (round == 1)
          sink_mode = 1;

        // Wait with an AXI access and a beat as the reset ends
        if (round == 2) begin
          next_core_rst_n = 1;
          wait_cycles(8);
          while (!access_done)
            @(posedge clk);
          read_check(A_CONTROL, CONTROL_RESET, "CONTROL after core reset");
          read_check(A_STACK_LIMIT, STACK_LIMIT_RESET, "STACK_LIMIT after core reset");
          read_check(A_TABLE_ADDR, 32'h0, "TABLE_ADDR after core reset");
          read_check(A_ROW_DATA + 16'd4, 32'h0, "ROW_DATA1 after core reset");
          read_check(A_PKT_COUNT, 32'h0, "PKT_COUNT after core reset");
          read_check(A_ERROR, 32'h0, "ERROR after core reset");
          wait_cycles(40);
          configure(1, S_ETH, 16, 6'h2A);
        end else begin
          fork
            configure(1, S_ETH, 16, 6'h2A);
            begin
              wait_cycles(1);
              next_core_rst_n = 1;
            end
          join
        end
        $display("core reset %0d: released", round);
        drain();
        check_counters($sformatf("after core reset %0d", round));
        clear_errors();
        // Leave values for the next reset to clear
        axi_write(A_TABLE_ADDR, 32'h77);
        axi_write(A_ROW_DATA + 16'd4, 32'h1234_5678);
      end

      // Sweep a write, then a read, across the core reset's entry, so that one
      // is taken on the last control edge before the readies close
      $display("core reset: one access swept across the reset's entry");
      sink_mode = 0;
      for (int write = 1; write >= 0; write--) begin
        for (int phase = 0; phase < 2; phase++) begin
          int last_open;
          int hits;
          int errors_seen;
          string line;
          last_open = phase ? 4 : 3;
          hits = 0;
          errors_seen = 0;
          line = "";
          for (int offset = -6; offset <= 6; offset++) begin
            int taken_edge;
            bit slverr;
            sweep_access(write[0], phase[0], offset, taken_edge, slverr);
            line = {line, $sformatf(" %0d%0s", taken_edge, slverr ? "E" : "")};
            if (taken_edge == last_open)
              hits++;
            if (slverr)
              errors_seen++;
          end
          $display("core reset: %0s, readies close after edge %0d, taken at edges%0s (E: SLVERR)",
                   write ? "write" : "read", last_open, line);
          // Seen to fail on a scratch copy of this bench that swept offsets -6 to -3 only.
          if (hits == 0)
            fail($sformatf("no swept %0s was taken on edge %0d, the last before the readies close",
                           write ? "write" : "read", last_open));
        end
      end

      $display("core reset: traffic after the sweep");
      configure(1, S_ETH, 16, 6'h2A);
      for (int p = 0; p < 40; p++)
        queue_stack(random_stack());
      drain();
      check_counters("after the reset sweep");
    endtask

    // Start one register access a given number of cycles from the fall of
    // core_rst_n, and check its response, its effect and the first access after
    // the reset. Edges are counted from the fall, the reset acting from edge 4.
    task automatic sweep_access(bit write, bit phase, int offset, output int taken_edge, output bit slverr);
      axi_request request;
      axi_request follow;
      longint fall_cycle;
      longint push_cycle;
      int exit_edge;
      int last_open;
      int first_control;
      int follow_edge;
      int first_after;
      logic [1:0] response;
      logic [31:0] value;
      logic [31:0] data;

      value = 32'h0000_0080 + 32'(offset + 16);
      axi_write(A_TABLE_ADDR, 32'h0000_005A);
      wait_cycles(4);

      // Drop core_rst_n after a control edge in one phase, after a plain edge in the other
      @(posedge clk);
      while (control_edge != phase)
        @(posedge clk);
      fork
        begin
          wait_cycles(12);
          fall_cycle = cycle;
          next_core_rst_n = 0;
          wait_cycles(12);
          next_core_rst_n = 1;
          follow = new(1, 0, A_ROW_DATA + 16'd12, 32'hF00D_0000 + 32'(offset + 16));
          axi_queue.push_back(follow);
        end
        begin
          wait_cycles(12 + offset);
          request = new(write, !write, A_TABLE_ADDR, value);
          push_cycle = cycle;
          axi_queue.push_back(request);
        end
      join

      // Wait for both responses
      while (!(request.done && follow.done) && cycle - push_cycle < 120)
        @(posedge clk);
      if (!request.done || !follow.done) begin
        fail($sformatf("no response to a %0s started %0d cycles from the core reset, or to the write after it",
                       write ? "write" : "read", offset));
        taken_edge = -100;
        slverr = 0;
        return;
      end

      // Classify the access by the edge that took it
      exit_edge = int'(core_exit_cycle - fall_cycle);
      last_open = phase ? 4 : 3;
      first_control = ((exit_edge + 1) % 2 == 0) == phase ? exit_edge + 1 : exit_edge + 2;
      if (write)
        taken_edge = int'(((request.aw_edge > request.w_edge) ? request.aw_edge : request.w_edge) - fall_cycle);
      else
        taken_edge = int'(request.ar_edge - fall_cycle);
      follow_edge = int'(((follow.aw_edge > follow.w_edge) ? follow.aw_edge : follow.w_edge) - fall_cycle);
      response = write ? request.bresp : request.rresp;
      slverr = response == SLVERR;

      // Check the edge numbering that the classification below rests on
      // Seen to fail on scratch copies of this bench that released core_rst_n one cycle early (edges 4
      // to 15) or dropped it one cycle after fall_cycle (edges 5 to 17).
      if (core_entry_cycle - fall_cycle != 4 || exit_edge != 16)
        fail($sformatf("core reset acted from edge %0d to %0d, want 4 to 16", core_entry_cycle - fall_cycle, exit_edge));

      if (taken_edge > last_open && taken_edge < exit_edge) begin
        fail($sformatf("%0s taken at edge %0d of the core reset", write ? "write" : "read", taken_edge));
      end else if (taken_edge <= last_open) begin
        if (response != OKAY && response != SLVERR)
          fail($sformatf("access taken before the core reset answered %b", response));
        if (!write && response == OKAY && request.rdata !== 32'h5A)
          fail($sformatf("read taken at edge %0d answered OKAY with %h, want the value before the reset 0000005a",
                         taken_edge, request.rdata));
        if (!write && response == SLVERR && request.rdata !== 0)
          fail($sformatf("read taken at edge %0d answered SLVERR with %h, want 0", taken_edge, request.rdata));
      end else begin
        if (response != OKAY)
          fail($sformatf("access taken at edge %0d after the core reset answered %b", taken_edge, response));
        if (!write && request.rdata !== 0)
          fail($sformatf("read after the core reset returned %h, want the reset value 0", request.rdata));
      end

      // The first access after the reset is taken in the first control cycle
      first_after = (taken_edge >= exit_edge) ? taken_edge : follow_edge;
      if (first_after > first_control)
        fail($sformatf("first access after the core reset taken at edge %0d, want %0d", first_after, first_control));
      if (follow.bresp != OKAY)
        fail($sformatf("write after the core reset answered %b", follow.bresp));
      staging[3] = follow.data;

      // Check the effect of both accesses
      axi_read(A_TABLE_ADDR, data);
      if (data !== ((write && taken_edge >= exit_edge) ? value : 32'h0))
        fail($sformatf("TABLE_ADDR reads %h after a write taken at edge %0d, want %h", data, taken_edge,
                       (write && taken_edge >= exit_edge) ? value : 32'h0));
      read_check(A_ROW_DATA + 16'd12, follow.data, "ROW_DATA3 written just after a core reset");
    endtask

    task automatic run_control_reset();
      logic [31:0] data;
      load_stack_table();
      configure(1, S_ETH, 16, 6'h2A);
      sink_mode = 1;
      sink_percent = 80;
      for (int p = 0; p < 400; p++)
        queue_stack(random_stack(), chance(20) ? random_range(1, 3) : 0);
      wait_cycles(100);
      axi_write(A_ROW_DATA + 16'd56, 32'h5555_AAAA);
      axi_write(A_ROW_DATA + 16'd60, 32'h1111_2222);

      for (int round = 0; round < 3; round++) begin
        axi_request stuck;
        axi_request waiting;
        $display("control reset %0d: access in flight", round);
        case (round)
          0: begin
            stuck = new(1, 0, A_ROW_DATA + 16'd60, 32'h6666_7777);
            stuck.w_delay = 100000;
          end
          1: begin
            stuck = new(0, 1, A_ROW_DATA + 16'd56);
            stuck.hold_response = 1;
          end
          default: begin
            stuck = new(1, 0, A_ROW_DATA + 16'd60, 32'h6666_7777);
            stuck.hold_response = 1;
          end
        endcase
        axi_queue.push_back(stuck);
        wait_cycles(16);
        next_ctl_rst_n = 0;
        wait_cycles(4);
        waiting = new(0, 1, A_CONTROL);
        axi_queue.push_back(waiting);
        wait_cycles(8);
        next_ctl_rst_n = 1;
        while (!waiting.done)
          @(posedge clk);
        if (!stuck.abandoned)
          fail("the access in flight outlived the control reset");
        if (waiting.abandoned || waiting.rresp != OKAY || waiting.rdata !== 32'h0010_0101)
          fail($sformatf("read after control reset: %h %b", waiting.rdata, waiting.rresp));
        // Accept either outcome of the abandoned write
        if (round == 2) begin
          axi_read(A_ROW_DATA + 16'd60, data);
          if (data === 32'h6666_7777)
            staging[15] = data;
        end

        // Check that a stale AW never pairs with the next W
        axi_write(A_ROW_DATA + 16'd52, 32'h0BAD_F00D + 32'(round));
        read_check(A_ROW_DATA + 16'd52, 32'h0BAD_F00D + 32'(round), "ROW_DATA13 after control reset");
        read_check(A_ROW_DATA + 16'd56, staging[14], "ROW_DATA14 after control reset");
        read_check(A_ROW_DATA + 16'd60, staging[15], "ROW_DATA15 after control reset");
        wait_cycles(100);
      end
      drain();
      check_counters("control reset");
    endtask

    task automatic run_backpressure();
      load_stack_table();
      configure(1, S_ETH, 16, 6'h2A);

      $display("backpressure: random hv_ready");
      sink_mode = 1;
      sink_percent = 35;
      for (int p = 0; p < 250; p++)
        queue_stack(random_stack(), chance(20) ? random_range(1, 6) : 0, 15);
      drain(60000);

      $display("backpressure: long stalls");
      sink_mode = 2;
      for (int p = 0; p < 250; p++)
        queue_stack(random_stack());
      wait_cycles(400);

      // Deep stacks whose beats trickle in make the parse wait for beats that
      // have not arrived, in both contexts.
      $display("backpressure: slow beats");
      sink_mode = 0;
      for (int p = 0; p < 80; p++) begin
        stack_t spec;
        spec = random_stack();
        spec.vlans = 2;
        spec.labels = random_range(0, 2);
        if (spec.ipv6)
          spec.extensions = 2;
        else
          spec.ihl = random_range(5, 15);
        queue_stack(spec, random_range(0, 2), p % 4 == 0 ? 30 : 100, p % 2 == 0 ? 4 : 12);
      end
      drain(60000);

      // With the output stalled the contexts hold their packets, and only the
      // vectors in the egress, three at most, may have freed their slots.
      $display("backpressure: STATUS with hv_ready held low");
      drain(60000);
      sink_mode = 3;
      for (int p = 0; p < 14; p++) begin
        stack_t spec;
        spec = plain_stack(p % 2, 0, p % 3 != 0, 1, 64 + 32 * (p % 3));
        if (spec.ipv6) begin
          spec.extensions = 2;
          spec.extension_length[0] = random_range(4, 10);
          spec.extension_length[1] = random_range(4, 10);
          spec.length = random_range(200, 256);
        end
        queue_stack(spec);
      end
      wait_cycles(300);
      begin
        logic [31:0] status;
        int outstanding;
        outstanding = expected.size();
        axi_read(A_STATUS, status);
        if (outstanding < 4 || status[31:7] != 0 || status[0] || status[2:1] != 2'b11
            || int'(status[6:3]) < outstanding - 3 || int'(status[6:3]) > outstanding)
          fail($sformatf("STATUS %h with %0d packets held behind hv_ready", status, outstanding));
      end
      sink_mode = 2;
      wait_cycles(400);

      $display("backpressure: CONTROL.ENABLE low in traffic");
      set_enable(0);
      wait_cycles(600);
      if (expected.size() > 1)
        fail($sformatf("%0d taken packets not sent with CONTROL.ENABLE low", expected.size()));
      set_enable(1);
      drain(60000);
      check_counters("backpressure");

      // Younger short packets finish long before the ten-state packet ahead of
      // them and must wait for it, in their context when the egress is full.
      $display("backpressure: ten-state packet ahead of three-state packets");
      sink_mode = 0;
      for (int lead = 0; lead < 3; lead++) begin
        packet_record long_packet;
        packet_record last_packet;
        for (int p = 0; p < lead; p++)
          void'(queue_tagged(plain_stack(0, 0, 0, p % 2, 64)));
        long_packet = queue_tagged(ten_state_stack());
        for (int p = 0; p < 8; p++)
          last_packet = queue_tagged(plain_stack(0, 0, 0, p % 2, 64));
        drain(400);
        if (long_packet.sent_edge < 0 || last_packet.sent_edge < 0) begin
          fail("no vector for the ten-state packet or the last short one behind it");
        end else begin
          $display("backpressure: %0d short ahead, ten-state vector after %0d cycles, last short one after %0d",
                   lead, long_packet.sent_edge - long_packet.first_edge, last_packet.sent_edge - long_packet.first_edge);
          if (last_packet.sent_edge - long_packet.first_edge > 120)
            fail($sformatf("eight short packets behind a ten-state one took %0d cycles",
                           last_packet.sent_edge - long_packet.first_edge));
        end
      end

      $display("backpressure: hv_ready low across the ten-state packet's end");
      for (int hold = 10; hold <= 46; hold += 4) begin
        sink_mode = 3;
        void'(queue_tagged(ten_state_stack()));
        for (int p = 0; p < 8; p++)
          void'(queue_tagged(plain_stack(0, 0, 0, p % 2, 64)));
        wait_cycles(hold);
        sink_mode = 0;
        drain(400);
      end

      $display("backpressure: two ten-state packets and a run of short ones");
      for (int hold = 0; hold <= 90; hold += 15) begin
        sink_mode = 3;
        void'(queue_tagged(ten_state_stack()));
        if (hold % 30 == 15)
          void'(queue_tagged(plain_stack(0, 0, 0, 1, 64)));
        void'(queue_tagged(ten_state_stack()));
        for (int p = 0; p < 10; p++)
          void'(queue_tagged(plain_stack(0, 0, 0, p % 2, 64)));
        wait_cycles(hold);
        sink_mode = 0;
        drain(600);
      end

      $display("backpressure: long and short packets with random hv_ready");
      sink_mode = 1;
      sink_percent = 40;
      for (int p = 0; p < 120; p++)
        void'(queue_tagged(chance(30) ? ten_state_stack() : plain_stack(0, 0, 0, p % 2, 64)));
      drain(3000);
      sink_mode = 0;
      check_counters("long ahead of short");

      // A finished vector waits in its context while the next packet in that
      // context starts, so the output is stalled around each vector's end.
      $display("backpressure: hv_ready held low, then released");
      for (int hold = 16; hold <= 76; hold += 12) begin
        sink_mode = 3;
        for (int p = 0; p < 16; p++)
          void'(queue_tagged(plain_stack(p % 5 == 4, 0, p % 4 == 3, p % 3, 64)));
        wait_cycles(hold);
        sink_mode = 0;
        drain(600);
      end

      $display("backpressure: hv_ready low for one to three cycles in turn");
      for (int low = 1; low <= 3; low++) begin
        for (int high = 1; high <= 4; high++) begin
          sink_pattern.delete();
          for (int i = 0; i < low; i++)
            sink_pattern.push_back(0);
          for (int i = 0; i < high; i++)
            sink_pattern.push_back(1);
          sink_phase = 0;
          sink_mode = 4;
          for (int p = 0; p < 20; p++)
            void'(queue_tagged(plain_stack(0, 0, 0, p % 3, 64)));
          drain(1000);
        end
      end
      sink_mode = 0;
      check_counters("vector completion");
    endtask

    task automatic run_stream_errors();
      load_stack_table();
      configure(1, S_ETH, 16, 6'h2A);
      sink_mode = 1;
      sink_percent = 75;

      $display("stream errors: mixed faults");
      for (int p = 0; p < 260; p++) begin
        stack_t spec;
        spec = random_stack();
        case (random_range(0, 9))
          0: queue_cut(spec, random_range(1, 9));
          1: queue_stray(random_range(1, 3), random_range(0, 2));
          2: begin
            spec.length = random_range(257, 640);
            queue_stack(spec);
          end
          3: begin
            spec.length = random_range(1, 70);
            spec.whole = 0;
            queue_stack(spec, random_range(0, 2));
          end
          default: queue_stack(spec, chance(20) ? 1 : 0, 10);
        endcase
      end
      drain();
      check_counters("stream errors");
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        logic [7:0] mask;
        mask = 8'(1 << bit_index);
        axi_write(A_ERROR, {24'h0, mask});
        expect_error_bits &= ~mask;
        read_check(A_ERROR, {24'h0, expect_error_bits}, "ERROR after a one-bit clear");
      end

      $display("stream errors: every fault back to back");
      sink_mode = 0;
      queue_cut(random_stack(), 1);
      queue_cut(random_stack(), 2);
      queue_stack(plain_stack(0, 0, 0, 0, 12));
      queue_stray(1);
      queue_stack(plain_stack(0, 0, 1, 1, 33));
      queue_stack(plain_stack(1, 1, 0, 2, 8 * 32 + 1));
      queue_stray(2);
      queue_cut(random_stack(), 8);
      queue_stack(plain_stack(2, 2, 1, 0, 20 * 32));
      queue_stack(plain_stack(0, 0, 0, 1, 1));
      drain();
      check_counters("back-to-back faults");
      clear_errors();

      // A three-state packet's vector is done long before a pkt_sop cuts it at
      // its sixteenth beat, and the cut must not change hv_error.
      $display("stream errors: pkt_sop after the vector has left");
      begin
        packet_record cut_packet;
        packet_record next_packet;
        logic [31:0] error_bits;
        cut_packet = queue_cut_tagged(plain_stack(0, 0, 0, 0, 0), 15);
        next_packet = queue_tagged(plain_stack(0, 0, 0, 1, 64));
        drain();
        $display("stream errors: vector sent %0d cycles after the first beat, pkt_sop cut after %0d",
                 cut_packet.sent_edge - cut_packet.first_edge, cut_packet.cut_edge - cut_packet.first_edge);
        if (cut_packet.cut_edge < 0 || cut_packet.sent_edge < 0 || cut_packet.sent_edge >= cut_packet.cut_edge)
          fail("the vector of the cut packet did not leave before the cut");
        if (next_packet.sent_edge < 0)
          fail("no vector for the packet that made the cut");
        axi_read(A_ERROR, error_bits);
        if (!error_bits[0])
          fail($sformatf("ERROR %h lacks SOP_IN_PACKET after a cut", error_bits));
        check_counters("cut after the vector");
        clear_errors();
      end

      $display("stream errors: pkt_sop while the vector waits for hv_ready");
      for (int ahead = 0; ahead < 2; ahead++) begin
        packet_record cut_packet;
        longint start;
        logic [31:0] error_bits;
        sink_mode = 3;
        if (ahead == 1)
          void'(queue_tagged(ten_state_stack()));
        cut_packet = queue_cut_tagged(plain_stack(0, 0, 0, 0, 0), 15);
        void'(queue_tagged(plain_stack(0, 0, 0, 1, 64)));
        start = cycle;
        while (cut_packet.cut_edge < 0 && cycle - start < 300)
          @(posedge clk);
        wait_cycles(8);
        if (cut_packet.cut_edge < 0)
          fail("the cut packet was never cut");
        else if (ahead == 0 && (!hv_valid || hv_rise_cycle >= cut_packet.cut_edge))
          fail("no vector waited at the output when the pkt_sop cut the packet");
        axi_read(A_ERROR, error_bits);
        if (!error_bits[0])
          fail($sformatf("ERROR %h lacks SOP_IN_PACKET while the vector waits", error_bits));
        $display("stream errors: %0s, hv_ready released %0d cycles after the cut",
                 ahead ? "ten-state packet ahead" : "alone", cycle - cut_packet.cut_edge);
        sink_mode = 0;
        drain();
        if (cut_packet.sent_edge <= cut_packet.cut_edge)
          fail("the cut packet's vector left before the cut although hv_ready was low");
      end
      check_counters("cut while the vector waits");
    endtask

    task automatic run_limits();
      stack_t spec;
      axi_random_ready = 1;
      load_stack_table();

      $display("limits: stack overflow at the default limits");
      configure(1, S_ETH, 16, 6'h2A);
      for (int p = 0; p < 30; p++) begin
        spec = random_stack();
        spec.vlans = 3;
        spec.labels = (p % 3 == 0) ? 3 : random_range(0, 2);
        if (p % 4 == 0) begin
          spec.ipv6 = 1;
          spec.labels = 0;
          spec.extensions = 3;
        end
        queue_stack(spec);
      end
      drain();
      check_counters("stack limit 2");
      clear_errors();

      $display("limits: stacks of three and none");
      configure(1, S_ETH, 16, 6'h3F);
      for (int p = 0; p < 30; p++) begin
        spec = random_stack();
        spec.vlans = random_range(1, 3);
        spec.labels = random_range(0, 3);
        spec.ipv6 = chance(50);
        spec.extensions = spec.ipv6 ? random_range(2, 3) : 0;
        queue_stack(spec);
      end
      drain();
      configure(1, S_ETH, 16, 6'h00);
      for (int p = 0; p < 20; p++)
        queue_stack(random_stack());
      drain();
      configure(1, S_ETH, 16, 6'h24);
      for (int p = 0; p < 20; p++)
        queue_stack(random_stack());
      drain();
      check_counters("stack limits");
      clear_errors();

      $display("limits: state limit");
      for (int limit = 0; limit < 7; limit++) begin
        configure(1, S_ETH, 5'(limit == 6 ? 31 : limit), 6'h2A);
        for (int p = 0; p < 8; p++)
          queue_stack(random_stack());
        drain();
      end
      check_counters("state limit");
      clear_errors();

      $display("limits: long headers and the end of the buffer");
      configure(1, S_ETH, 31, 6'h3F);
      for (int p = 0; p < 60; p++) begin
        spec = random_stack();
        case (p % 4)
          0: begin
            spec.ipv6 = 0;
            spec.ihl = 15;
          end
          1: begin
            spec.ipv6 = 1;
            spec.extensions = random_range(1, 3);
            foreach (spec.extension_length[e])
              spec.extension_length[e] = random_range(4, 24);
          end
          2: begin
            spec.ipv6 = 1;
            spec.vlans = 2;
            spec.labels = 2;
            spec.extensions = 2;
            spec.extension_length[0] = random_range(14, 20);
            spec.extension_length[1] = random_range(0, 6);
          end
          default: begin
            spec.ipv6 = 0;
            spec.vlans = 2;
            spec.labels = 3;
            spec.ihl = random_range(9, 15);
          end
        endcase
        spec.length = random_range(200, 420);
        spec.whole = 0;
        queue_stack(spec, random_range(0, 1));
      end
      drain();
      check_counters("long headers");
      clear_errors();

      // The first state sees the first beat alone, also when the block has to
      // issue it again behind a stalled output.
      $display("limits: first key across the first beat");
      sink_mode = 1;
      sink_percent = 30;
      begin
        row_builder row;
        row = new();
        row.key(31, 0);
        row.entry(0, 16'hAB00, 16'hFFFF, 8'hC1);
        row.entry(1, 16'hABCD, 16'hFFFF, 8'hC2);
        row.otherwise(8'hC3);
        row.fixed_length(14);
        row.valid(32'h0001_0000);
        write_row(8'hC0, row.bits);
        row = new();
        row.key(30, 4);
        row.entry(0, 16'h5AB0, 16'hFFFF, 8'hC1);
        row.entry(1, 16'h5ABC, 16'hFFFF, 8'hC2);
        row.otherwise(8'hC3);
        row.fixed_length(14);
        row.valid(32'h0010_0000);
        write_row(8'hC4, row.bits);
        row = new();
        row.key(31, 7);
        row.entry(0, 16'h8000, 16'hFFFF, 8'hC1);
        row.entry(1, 16'h8000, 16'h8000, 8'hC2);
        row.otherwise(8'hC3);
        row.fixed_length(14);
        row.valid(32'h0020_0000);
        write_row(8'hC5, row.bits);
        for (int leaf = 1; leaf < 4; leaf++) begin
          row = new();
          row.otherwise(END_STATE);
          row.valid(32'h1 << (16 + leaf));
          row.field(0, 28, 32, 40 + leaf);
          row.field(1, 32, 32, 43 + leaf);
          write_row(8'hC0 + 8'(leaf), row.bits);
        end
      end
      for (int start_index = 0; start_index < 3; start_index++) begin
        logic [7:0] start;
        start = (start_index == 0) ? 8'hC0 : (start_index == 1) ? 8'hC4 : 8'hC5;
        configure(1, start, 16, 6'h2A);
        for (int p = 0; p < 60; p++) begin
          logic [7:0] bytes [];
          int length;
          length = random_range(33, 300);
          bytes = new[length];
          foreach (bytes[n])
            bytes[n] = 8'(random32());
          bytes[30] = chance(80) ? 8'h35 : bytes[30];
          bytes[31] = chance(80) ? 8'hAB : bytes[31];
          bytes[32] = chance(70) ? 8'hCD : bytes[32];
          if (start == 8'hC5)
            bytes[31][0] = chance(80);
          queue_packet(make_packet(bytes, length));
        end
        drain();
      end
      sink_mode = 0;
      check_counters("first key");

      $display("limits: start state inside the stack");
      configure(1, S_IPV4, 16, 6'h2A);
      for (int p = 0; p < 16; p++) begin
        logic [7:0] bytes [];
        int length;
        packet_builder packet;
        packet = new();
        packet.ipv4(random_range(5, 8), l4_protocol(p % 3, 0));
        packet.tcp();
        packet.put_random(random_range(0, 40));
        bytes = new[packet.bytes.size()];
        foreach (bytes[n])
          bytes[n] = packet.bytes[n];
        queue_packet(make_packet(bytes, bytes.size()));
      end
      drain();
      check_counters("start state");
      clear_errors();

      // Fill every header-buffer slot and the contexts' beat registers with a
      // pattern that the probes' first entries match, then send short packets
      // whose keys, length fields and fields lie at or past their end.
      $display("limits: bytes past the end");
      begin
        prs_model table_model;
        logic [7:0] states [$];
        int lengths [] = '{1, 2, 20, 31, 32, 33, 40, 50, 63, 64, 65, 90, 96, 100, 127, 128, 160, 200, 230};
        logic [31:0] error_bits;
        int past;
        int straddling;
        table_model = new current_model();
        build_past_end_table(table_model, states);
        program_rows(table_model, states);
        configure(1, S_PAST_START, 16, 6'h2A);

        $display("limits: pattern in every slot");
        sink_mode = 3;
        for (int p = 0; p < 10; p++)
          void'(queue_probe(256, 3, FILL_BYTE, 1));
        wait_cycles(200);
        sink_mode = 0;
        drain();
        clear_errors();

        $display("limits: key at bytes 64 and 65 of a 64-byte packet");
        for (int p = 0; p < 6; p++)
          void'(queue_probe(64, 0, 62, 1));
        drain();
        axi_read(A_ERROR, error_bits);
        if (!error_bits[2])
          fail($sformatf("ERROR %h lacks KEY_PAST_END after keys at bytes 64 and 65 of 64-byte packets", error_bits));

        $display("limits: probes at and past the end");
        sink_mode = 1;
        sink_percent = 60;
        past = 0;
        straddling = 0;
        for (int p = 0; p < 160; p++) begin
          packet_record packet;
          int length;
          int probe;
          int base;
          if (p % 40 == 20) begin
            void'(queue_probe(256, 3, FILL_BYTE, 1));
            void'(queue_probe(256, 3, FILL_BYTE, 1));
          end
          length = lengths[random_range(0, lengths.size() - 1)];
          probe = random_range(0, 3);
          base = length - PROBE_OFFSET[probe] + random_range(-3, 6);
          base = (base < 0) ? 0 : (base > 250) ? 250 : base;
          packet = queue_probe(length, probe, base, chance(50));
          if (packet.forbid_valid == V_STALE)
            straddling++;
          else if (packet.forbid_valid != 0)
            past++;
        end
        drain();
        $display("limits: %0d probes with the key past the end, %0d with its last byte past the end", past, straddling);
        sink_mode = 0;
        check_counters("past the end");
      end
    endtask

    task automatic run_table_update();
      prs_model original;
      axi_random_ready = 1;
      load_stack_table();
      original = current_model();
      configure(1, S_ETH, 16, 6'h2A);
      sink_mode = 1;
      sink_percent = 85;

      $display("table update: rows rewritten in traffic");
      for (int p = 0; p < 700; p++)
        queue_stack(random_stack(), chance(10) ? 1 : 0);
      for (int change = 0; change < 8; change++) begin
        row_builder row;
        wait_cycles(150);
        row = new();
        row.bits = current_model().rows[(change % 2 == 0) ? S_UDP : S_TCP];
        row.field(0, 2, 16, C_SRC_PORT);
        row.field(1, 0, 16, C_DST_PORT);
        row.valid(32'h4000_0000 | 32'(change));
        if (change % 4 == 3)
          row.bits = (change % 2 == 0) ? original.rows[S_UDP] : original.rows[S_TCP];
        write_row((change % 2 == 0) ? S_UDP : S_TCP, row.bits);
        check_row(S_IPV4);
        check_row((change % 2 == 0) ? S_UDP : S_TCP);
      end
      drain();
      check_counters("table update");
    endtask

    task automatic run_random();
      for (int table_index = 0; table_index < 3; table_index++) begin
        prs_model table_model;
        logic [7:0] used [$];
        logic [5:0] stack_limit;
        int start;
        $display("random: table %0d", table_index);
        table_model = new();
        build_random_table(table_model, used);
        program_rows(table_model, used);
        start = random_range(0, used.size() - 1);
        stack_limit = 0;
        for (int stack = 0; stack < 3; stack++)
          stack_limit[2*stack +: 2] = chance(85) ? 2'(random_range(1, 3)) : 2'd0;
        configure(1, used[start], 5'(chance(15) ? random_range(0, 31) : random_range(4, 14)), stack_limit);
        sink_mode = 1;
        sink_percent = random_range(40, 100);
        for (int p = 0; p < 220; p++) begin
          logic [7:0] bytes [];
          int length;
          length = chance(80) ? random_range(1, 256) : random_range(257, 400);
          bytes = new[length];
          foreach (bytes[n])
            bytes[n] = 8'(random32());
          steer_packet(current_model(), bytes, length);
          case (random_range(0, 19))
            0: queue_stray(1);
            1: if (length > 32)
                 queue_packet(make_packet(bytes, 32 * ((length - 1) / 32), 1));
               else
                 queue_packet(make_packet(bytes, length));
            default: queue_packet(make_packet(bytes, length), chance(20) ? random_range(1, 4) : 0, 5);
          endcase
        end
        drain(60000);
        check_counters($sformatf("random table %0d", table_index));
        clear_errors();
      end
    endtask

    // Cross a register access with a core reset

    function automatic row_t random_row();
      row_t bits;
      for (int w = 0; w < 16; w++)
        bits[32*w +: 32] = random32();
      return bits;
    endfunction

    // Hand an access to the idle master at a control edge, which puts its first
    // handshakes four edges later, and drop core_rst_n for hold cycles after
    // fall_after edges. Edges are counted from the fall, the reset acting from edge 4.
    task automatic reset_around(axi_request request, int fall_after, int hold, output longint fall_cycle);
      @(posedge clk);
      while (!control_edge || axi_current != null || axi_queue.size() > 0)
        @(posedge clk);
      axi_queue.push_back(request);
      wait_cycles(fall_after);
      fall_cycle = cycle;
      next_core_rst_n = 0;
      wait_cycles(hold);
      next_core_rst_n = 1;
    endtask

    // Wait for the access's response and for the end of the core reset
    task automatic finish_around(axi_request request, longint fall_cycle, string name);
      longint start;
      start = cycle;
      while (!(request.done && core_exit_cycle > fall_cycle) && cycle - start < 400)
        @(posedge clk);
      if (!request.done)
        fail($sformatf("%s across a core reset never answered", name));
      else if (core_exit_cycle <= fall_cycle)
        fail("the core reset never ended");
    endtask

    function automatic string response_name(logic [1:0] response);
      case (response)
        OKAY: return "OKAY";
        SLVERR: return "SLVERR";
        default: return $sformatf("%b", response);
      endcase
    endfunction

    task automatic run_reset_split();
      localparam logic [7:0] SPLIT_ROW = 8'h9E;
      localparam logic [31:0] CONTROL_VALUE = 32'h0007_1101;

      // Take one half of a write on the edge before core_rst_n falls and the
      // other half after the reset
      for (int split = 0; split < 4; split++) begin
        axi_request request;
        longint fall_cycle;
        bit table_command;
        bit aw_first;
        string name;
        string order;
        int first_edge;
        int second_edge;
        int exit_edge;

        table_command = split < 2;
        aw_first = split % 2 == 1;
        name = table_command ? "TABLE_CMD" : "CONTROL";
        order = aw_first ? "AW first" : "W first";
        $display("reset split: write of %s split by a core reset, %s", name, order);
        if (table_command) begin
          write_row(8'h00, random_row());
          write_row(SPLIT_ROW, random_row());
          stage_row(random_row());
          axi_write(A_TABLE_ADDR, {24'h0, SPLIT_ROW});
          request = new(1, 0, A_TABLE_CMD, 32'h1);
        end else begin
          request = new(1, 0, A_CONTROL, CONTROL_VALUE);
        end
        if (aw_first)
          request.w_delay = 12;
        else
          request.aw_delay = 12;
        reset_around(request, 4, 10, fall_cycle);

        // Leave pkt_ready unchecked until CONTROL has been read
        if (!table_command)
          enable_certain = 0;
        finish_around(request, fall_cycle, {"split write of ", name});

        // Check the split, the response and that nothing was written
        first_edge = int'((aw_first ? request.aw_edge : request.w_edge) - fall_cycle);
        second_edge = int'((aw_first ? request.w_edge : request.aw_edge) - fall_cycle);
        exit_edge = int'(core_exit_cycle - fall_cycle);
        $display("reset split: %0s at edge %0d, %0s at edge %0d, reset acting from edge 4 to %0d, answered %s",
                 aw_first ? "AW" : "W", first_edge, aw_first ? "W" : "AW", second_edge, exit_edge,
                 response_name(request.bresp));
        if (first_edge != 0 || second_edge < exit_edge)
          fail($sformatf("split write of %s taken at edges %0d and %0d, want 0 and %0d or later",
                         name, first_edge, second_edge, exit_edge));
        if (request.bresp != SLVERR)
          fail($sformatf("write of %s split by a core reset answered %s, want SLVERR",
                         name, response_name(request.bresp)));
        if (table_command) begin
          check_row(8'h00);
          check_row(SPLIT_ROW);
        end else begin
          read_check(A_CONTROL, CONTROL_RESET, "CONTROL after a write split by a core reset");
          axi_write(A_CONTROL, CONTROL_RESET);
        end
      end

      // Take a read and a write together on the last edge before the readies
      // close, which is the edge the reset acts on when core_rst_n falls after a
      // control edge
      $display("reset split: a read and a write taken as the readies close");
      for (int phase = 0; phase < 2; phase++) begin
        for (int hold = 8; hold <= 11; hold++) begin
          axi_request request;
          longint fall_cycle;
          int want_edge;
          int aw_edge;
          int w_edge;
          int ar_edge;

          axi_write(A_STACK_LIMIT, 32'h0000_0015);
          request = new(1, 1, A_TABLE_ADDR, 32'h0000_0033);
          request.read_address = A_STACK_LIMIT;
          reset_around(request, phase, hold, fall_cycle);
          finish_around(request, fall_cycle, "read and write");

          want_edge = 4 - phase;
          aw_edge = int'(request.aw_edge - fall_cycle);
          w_edge = int'(request.w_edge - fall_cycle);
          ar_edge = int'(request.ar_edge - fall_cycle);
          $display("reset split: core_rst_n low %0d cycles, taken at edge %0d, read answered %s with %h, write %s",
                   hold, ar_edge, response_name(request.rresp), request.rdata, response_name(request.bresp));
          if (aw_edge != want_edge || w_edge != want_edge || ar_edge != want_edge)
            fail($sformatf("read and write taken at edges %0d (AW), %0d (W) and %0d (AR), want all at %0d",
                           aw_edge, w_edge, ar_edge, want_edge));
          if (request.rresp == OKAY && request.rdata !== 32'h0000_0015)
            fail($sformatf("read of STACK_LIMIT taken at edge %0d answered OKAY with %h, want %s",
                           ar_edge, request.rdata, "the value before the reset 00000015"));
          else if (request.rresp == SLVERR && request.rdata !== 0)
            fail($sformatf("read of STACK_LIMIT taken at edge %0d answered SLVERR with %h, want 0",
                           ar_edge, request.rdata));
          else if (request.rresp != OKAY && request.rresp != SLVERR)
            fail($sformatf("read of STACK_LIMIT taken at edge %0d answered %b", ar_edge, request.rresp));
          if (request.bresp != OKAY && request.bresp != SLVERR)
            fail($sformatf("write of TABLE_ADDR taken at edge %0d answered %b", aw_edge, request.bresp));
          read_check(A_STACK_LIMIT, STACK_LIMIT_RESET, "STACK_LIMIT after the core reset");
          read_check(A_TABLE_ADDR, 32'h0, "TABLE_ADDR after the core reset");
        end
      end
    endtask

    // Sweep the core reset across a row write, and check that the row changed
    // exactly when the write was answered OKAY
    task automatic run_reset_table();
      localparam logic [7:0] FIRST_ROW = 8'h30;
      localparam logic [7:0] SECOND_ROW = 8'h31;
      localparam logic [7:0] SWEPT_ROW = 8'h6B;
      row_builder row;

      $display("reset table: rows");
      row = new();
      row.otherwise(SECOND_ROW);
      row.fixed_length(14);
      row.valid(32'h0000_0001);
      row.field(0, 0, 16, 16);
      row.field(1, 12, 16, 17);
      write_row(FIRST_ROW, row.bits);
      row = new();
      row.otherwise(END_STATE);
      row.fixed_length(20);
      row.valid(32'h0000_0002);
      row.field(0, 0, 32, 32);
      row.field(1, 8, 8, 3);
      write_row(SECOND_ROW, row.bits);
      write_row(SWEPT_ROW, random_row());

      // The idle sweep holds core_rst_n low for an even number of cycles and the
      // traffic sweep for an odd one, so that the contexts' turns meet the
      // control edges in the other phase.
      for (int traffic = 0; traffic < 2; traffic++) begin
        string line;
        int written;
        int kept;
        line = "";
        written = 0;
        kept = 0;
        $display("reset table: TABLE_CMD with the core reset acting 0 to 9 edges after it, %s",
                 traffic ? "in traffic" : "idle");
        if (traffic)
          configure(1, FIRST_ROW, 16, 6'h2A);
        for (int offset = -4; offset <= 5; offset++) begin
          axi_request request;
          longint fall_cycle;
          row_t old_row;
          row_t new_row;
          row_t want_row;
          int changed [4];
          logic [31:0] got [4];
          int command_edge;
          int acting_edge;
          bit is_new;
          bit is_old;
          string words;
          string want_words;

          // Change one word in each quarter of the row
          old_row = current_model().rows[SWEPT_ROW];
          new_row = old_row;
          foreach (changed[q]) begin
            changed[q] = 4 * q + (offset + 4 + q) % 4;
            new_row[32*changed[q] +: 32] ^= random32() | 32'h1;
          end
          stage_row(new_row);
          if (traffic)
            for (int p = 0; p < 20; p++)
              queue_stack(plain_stack(0, 0, 0, 3, random_range(64, 96)));
          axi_write(A_TABLE_ADDR, {24'h0, SWEPT_ROW});

          request = new(1, 0, A_TABLE_CMD, 32'h1);
          reset_around(request, 4 + offset, traffic ? 11 : 10, fall_cycle);
          finish_around(request, fall_cycle, "TABLE_CMD");
          command_edge = int'(request.aw_edge - fall_cycle);
          acting_edge = 4 - command_edge;
          if (request.aw_edge != request.w_edge || command_edge != -offset)
            fail($sformatf("TABLE_CMD taken at edges %0d (AW) and %0d (W) from the fall, want %0d",
                           command_edge, int'(request.w_edge - fall_cycle), -offset));
          if (traffic) begin
            configure(1, FIRST_ROW, 16, 6'h2A);
            drain();
          end

          // Read the changed words back by a table read command
          axi_write(A_TABLE_ADDR, {24'h0, SWEPT_ROW});
          axi_write(A_TABLE_CMD, 32'h2);
          wait_table_idle();
          for (int w = 0; w < 16; w++)
            staging[w] = old_row[32*w +: 32];
          want_row = (request.bresp == OKAY) ? new_row : old_row;
          is_new = 1;
          is_old = 1;
          words = "";
          want_words = "";
          foreach (changed[q]) begin
            axi_read(A_ROW_DATA + 16'(4 * changed[q]), got[q]);
            staging[changed[q]] = got[q];
            is_new &= got[q] === new_row[32*changed[q] +: 32];
            is_old &= got[q] === old_row[32*changed[q] +: 32];
            words = {words, $sformatf(" %0d:%h", changed[q], got[q])};
            want_words = {want_words, $sformatf(" %0d:%h", changed[q], want_row[32*changed[q] +: 32])};
          end

          // Check that the answer and the row agree
          line = {line, $sformatf(" %0d%0s", acting_edge, request.bresp == SLVERR ? "E" : "")};
          if (request.bresp == OKAY) begin
            written++;
            if (!is_new)
              fail($sformatf("TABLE_CMD answered OKAY with the core reset acting %0d edges after it, %s%0s, %s%0s",
                             acting_edge, $sformatf("but row %h reads", SWEPT_ROW), words, "want the new words",
                             want_words));
          end else if (request.bresp == SLVERR) begin
            kept++;
            if (!is_old)
              fail($sformatf("TABLE_CMD answered SLVERR with the core reset acting %0d edges after it, %s%0s, %s%0s",
                             acting_edge, $sformatf("but row %h reads", SWEPT_ROW), words, "want the old words",
                             want_words));
          end else begin
            fail($sformatf("TABLE_CMD with the core reset acting %0d edges after it answered %b",
                           acting_edge, request.bresp));
          end

          // Follow what the row holds, so that the next step changes it again
          if (!is_old) begin
            prs_model next_model;
            next_model = new current_model();
            foreach (changed[q])
              next_model.rows[SWEPT_ROW][32*changed[q] +: 32] = got[q];
            push_snapshot(next_model);
            epoch_settled = snapshots.size() - 1;
          end
        end
        $display("reset table: %s, reset acting on edges%0s after the command (E: SLVERR)",
                 traffic ? "in traffic" : "idle", line);
        if (written == 0 || kept == 0)
          fail($sformatf("the sweep gave %0d OKAY and %0d SLVERR, want both", written, kept));
        check_row(SWEPT_ROW);
      end
      drain();
      check_counters("reset table");
    endtask

    // Lower CONTROL.STATE_LIMIT while a packet loops through one state
    // Container 0 holds the byte at the state's base, which is the number of
    // states before it. A lone packet takes a state every two cycles, so the
    // parse must end within a few states of the write, far below the old limit.
    task automatic run_limit_lowered();
      localparam logic [7:0] LOOP_ROW = 8'h5C;
      int delays [] = '{4, 9, 14, 20, 27, 34, 41, 48};
      row_builder row;
      logic [7:0] bytes [];
      string line;

      $display("limit lowered: one state that loops on itself");
      row = new();
      row.otherwise(LOOP_ROW);
      row.fixed_length(1);
      row.field(0, 0, 8, 0);
      write_row(LOOP_ROW, row.bits);
      bytes = new[256];
      foreach (bytes[n])
        bytes[n] = 8'(n);
      line = "";

      foreach (delays[d]) begin
        packet_record packet;
        axi_request request;
        prs_model next_model;
        longint start;
        int lowest;
        int highest;
        int write_delay;
        int states;
        bit vector_seen;
        bit vector_error;
        logic [31:0] error_bits;

        // Let the model end the parse at any state of the allowed range
        // The write is taken at the first control edge from the planned delay on.
        configure(1, LOOP_ROW, 31, 6'h2A);
        lowest = (delays[d] / 2 - 3 > 2) ? delays[d] / 2 - 3 : 2;
        highest = (delays[d] + 1) / 2 + 6;
        for (int limit = highest; limit >= lowest; limit--) begin
          next_model = new current_model();
          next_model.state_limit = 5'(limit);
          push_snapshot(next_model);
          if (limit == highest)
            epoch_settled = snapshots.size() - 1;
        end

        // Send the packet and lower the limit while it is parsed
        packet = make_packet(bytes, 256);
        packet.first_edge = -1;
        queue_packet(packet);
        start = cycle;
        while (packet.first_edge < 0 && cycle - start < 100)
          @(posedge clk);
        while ((cycle - packet.first_edge < delays[d] - 4 || !control_edge) && cycle - start < 200)
          @(posedge clk);
        request = new(1, 0, A_CONTROL, {11'h0, 5'd2, LOOP_ROW, 7'h0, 1'b1});
        axi_queue.push_back(request);

        // Take the vector and the write's response
        vector_seen = 0;
        vector_error = 0;
        states = 0;
        start = cycle;
        while (!(vector_seen && request.done) && cycle - start < 300) begin
          @(negedge clk);
          if (hv_valid && hv_ready && !vector_seen) begin
            vector_seen = 1;
            states = int'(hv_data[7:0]) + 1;
            vector_error = hv_error;
          end
        end
        drain();

        // Check the end of the parse against the write
        write_delay = int'(request.aw_edge - packet.first_edge);
        lowest = (write_delay / 2 - 3 > 2) ? write_delay / 2 - 3 : 2;
        highest = write_delay / 2 + 6;
        $display("limit lowered: CONTROL written %0d cycles after the first beat, parse ended after %0d states",
                 write_delay, states);
        line = {line, $sformatf(" %0d:%0d", write_delay, states)};
        if (!vector_seen || !request.done) begin
          fail("no vector for the packet, or no response to the write of CONTROL");
        end else begin
          if (request.bresp != OKAY || request.aw_edge != request.w_edge
              || write_delay < delays[d] || write_delay > delays[d] + 1)
            fail($sformatf("write of CONTROL taken %0d (AW) and %0d (W) cycles after the first beat, answered %s, %s",
                           write_delay, int'(request.w_edge - packet.first_edge), response_name(request.bresp),
                           $sformatf("want %0d or %0d and OKAY", delays[d], delays[d] + 1)));
          if (states < lowest || states > highest)
            fail($sformatf("CONTROL.STATE_LIMIT lowered to 2 at %0d cycles ended the parse after %0d states, %s",
                           write_delay, states, $sformatf("want %0d to %0d", lowest, highest)));
          if (!vector_error)
            fail("vector of the packet ended by the lowered limit has hv_error clear");
        end
        axi_read(A_ERROR, error_bits);
        if (!error_bits[3])
          fail($sformatf("ERROR %h lacks STATE_LIMIT after the lowered limit ended a parse", error_bits));

        next_model = new current_model();
        next_model.state_limit = 5'd2;
        push_snapshot(next_model);
        epoch_settled = snapshots.size() - 1;
        check_counters("limit lowered");
        clear_errors();
      end
      $display("limit lowered: cycles from the first beat to the write, and states parsed:%0s", line);
    endtask

  endclass

  bench_steps steps = new();

  // Start the run

  event start_test;
  event test_done;
  bit test_known;

  initial begin
    @(start_test);
    if (test_name == "workload") begin
      test_known = 1;
      steps.run_workload();
      -> test_done;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "latency") begin
      test_known = 1;
      steps.run_latency();
      -> test_done;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "registers") begin
      test_known = 1;
      steps.run_registers();
      -> test_done;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "core_reset") begin
      test_known = 1;
      steps.run_core_reset();
      steps.run_reset_split();
      steps.run_reset_table();
      -> test_done;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "control_reset") begin
      test_known = 1;
      steps.run_control_reset();
      -> test_done;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "backpressure") begin
      test_known = 1;
      steps.run_backpressure();
      -> test_done;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "stream_errors") begin
      test_known = 1;
      steps.run_stream_errors();
      -> test_done;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "limits") begin
      test_known = 1;
      steps.run_limits();
      steps.run_limit_lowered();
      -> test_done;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "table_update") begin
      test_known = 1;
      steps.run_table_update();
      -> test_done;
    end
  end

  initial begin
    @(start_test);
    if (test_name == "random") begin
      test_known = 1;
      steps.run_random();
      -> test_done;
    end
  end

  initial begin
    @(start_test);
    #0;
    if (!test_known) begin
      fail($sformatf("unknown test %s", test_name));
      -> test_done;
    end
  end

  initial begin
    prs_model empty_model;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("revision=%s", revision));
    seed_random(seed);
    $display("run %s, seed %0d, revision %s, clock %0.3f ns", test_name, seed, revision, period_ns);

    // Start the control clock in either phase, by the seed
    ctl_clk_en = seed[0];
    errors += prs_model_check_pkg::check_model();

    empty_model = new();
    empty_model.revision_b0 = revision == "b0";
    snapshots.push_back(empty_model);
    foreach (staging[w])
      staging[w] = 0;

    steps.reset_block();
    steps.read_check(A_ID, ID_VALUE, "ID");

    -> start_test;
    @(test_done);

    steps.drain();
    $display("run %s finished after %0d cycles with %0d errors", test_name, cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
