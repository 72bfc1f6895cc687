// Idle activity testbench

`timescale 1ns / 1ps

module maturin_prs_idle_tb;

  // Declare the ports
  logic         clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic         ctl_clk_en = 1'b1;
  logic         pkt_ready;
  logic         hv_valid;
  logic [895:0] hv_data;
  logic [31:0]  hv_hdr_valid;
  logic         hv_error;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic [15:0]  scan_out;
  logic         s_axil_awvalid = 1'b0;
  logic [15:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bready = 1'b0;

  // Hold the packet input, reads and scan at rest, and take every vector
  maturin_prs dut (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .ctl_clk_en     (ctl_clk_en),
    .pkt_valid      (1'b0),
    .pkt_ready      (pkt_ready),
    .pkt_data       (256'b0),
    .pkt_sop        (1'b0),
    .pkt_eop        (1'b0),
    .pkt_empty      (5'b0),
    .hv_valid       (hv_valid),
    .hv_ready       (1'b1),
    .hv_data        (hv_data),
    .hv_hdr_valid   (hv_hdr_valid),
    .hv_error       (hv_error),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (3'b0),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (16'b0),
    .s_axil_arprot  (3'b0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (1'b0),
    .scan_in        (16'b0),
    .scan_out       (scan_out)
  );

  // Read the run settings
  real   period_ns = 0.943;
  int    cycles = 16258;
  int    dump_cycles = 0;
  int    enable = 1;
  string vcd_path = "idle.vcd";

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("dump_cycles=%d", dump_cycles));
    void'($value$plusargs("vcd=%s", vcd_path));
    void'($value$plusargs("enable=%d", enable));
    if (dump_cycles <= 0 || dump_cycles > cycles)
      dump_cycles = cycles;
  end

  // Run the clock, its halves rounded as in the testbench
  initial begin
    real high_ns;
    #0;
    high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Drive the enable and the resets a tenth of a period after each edge, as the testbench does
  logic next_rst_n = 1'b0;

  always @(posedge clk) begin
    #(period_ns * 0.1);
    ctl_clk_en = !ctl_clk_en;
    core_rst_n = next_rst_n;
    ctl_rst_n = next_rst_n;
  end

  // Locate CONTROL
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;
  localparam logic [31:0] CONTROL_RESET = 32'h0010_0000;

  // Write a register and wait for its response
  // The port is sampled on the control clock, so every request changes just after a control edge. A
  // control edge is a rising edge of clk that follows a falling edge with ctl_clk_en high.
  task automatic write_register(input logic [15:0] address, input logic [31:0] data, output bit answered,
                                output logic [1:0] response);
    bit address_taken;
    bit data_taken;

    do
      @(negedge clk);
    while (ctl_clk_en !== 1'b1);
    @(posedge clk);
    #(period_ns * 0.1);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;

    // Take the handshakes at each control edge
    answered = 0;
    response = 'x;
    for (int attempt = 0; attempt < 64 && !answered; attempt++) begin
      do
        @(negedge clk);
      while (ctl_clk_en !== 1'b1);
      address_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      data_taken = s_axil_wvalid && s_axil_wready === 1'b1;
      answered = s_axil_bvalid === 1'b1;
      response = s_axil_bresp;
      @(posedge clk);
      #(period_ns * 0.1);
      if (address_taken) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = '0;
      end
      if (data_taken) begin
        s_axil_wvalid = 1'b0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
      end
    end
    s_axil_bready = 1'b0;
  endtask

  // Count what the outputs do after the setup, and in the dump window
  bit  counting = 0;
  bit  dumping = 0;
  int  unknown_cycles = 0;
  int  vector_cycles = 0;
  int  response_cycles = 0;
  int  ready_cycles = 0;
  int  window_cycles = 0;
  int  window_ready_cycles = 0;

  always @(posedge clk) begin
    if (counting) begin
      if ($isunknown({pkt_ready, hv_valid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                      s_axil_arready, s_axil_rvalid})) begin
        if (unknown_cycles == 0)
          $display("idle: first unknown output at %0.3f ns (pkt_ready, hv_valid, AXI4-Lite readies and valids %b)",
                   $realtime, {pkt_ready, hv_valid, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                               s_axil_rvalid});
        unknown_cycles++;
      end
      if (hv_valid === 1'b1)
        vector_cycles++;
      if (s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1)
        response_cycles++;
      if (pkt_ready === 1'b1)
        ready_cycles++;
    end
    if (dumping) begin
      window_cycles++;
      if (pkt_ready === 1'b1)
        window_ready_cycles++;
    end
  end

  initial begin
    bit         answered;
    logic [1:0] response;

    #0;
    $display("idle: clock %0.3f ns, block %s, %0d cycles after the setup, activity of the last %0d in %s",
             period_ns, enable ? "enabled" : "disabled", cycles, dump_cycles, vcd_path);

    // Reset both domains
    repeat (12) @(posedge clk);
    next_rst_n = 1'b1;
    repeat (12) @(posedge clk);
    $display("idle: reset sequence done at %0.3f ns", $realtime);

    // Enable the block, leaving the table unwritten and the other CONTROL fields at reset
    if (enable) begin
      write_register(CONTROL_ADDRESS, CONTROL_RESET | 32'h1, answered, response);
      if (!answered || response !== 2'b00) begin
        $display("idle: the CONTROL write got %s", answered ? $sformatf("response %b", response) : "no response");
        $display("IDLE FAIL");
        $finish;
      end
      $display("idle: CONTROL written with ENABLE 1 at %0.3f ns, response OKAY", $realtime);
    end

    // Run to the dump window
    @(negedge clk);
    counting = 1;
    repeat (cycles - dump_cycles) @(negedge clk);

    // Dump a whole number of cycles
    // Nothing but the clocks changes at a falling edge, so the window starts a quarter period after one.
    #(period_ns * 0.25);
    $display("idle: dump starts at %0.3f ns", $realtime);
    $dumpfile(vcd_path);
    $dumpvars(2, dut);
    dumping = 1;
    #(period_ns * dump_cycles);
    $dumpflush;
    counting = 0;
    dumping = 0;
    $display("idle: dump ends at %0.3f ns", $realtime);

    // Judge the outputs
    $display("idle: %0d cycles with an unknown output, %0d with hv_valid, %0d with a response, %0d with pkt_ready",
             unknown_cycles, vector_cycles, response_cycles, ready_cycles);
    $display("idle: pkt_ready high in %0d of the %0d cycles of the dump window", window_ready_cycles, window_cycles);
    if (unknown_cycles == 0 && vector_cycles == 0 && response_cycles == 0 && window_cycles == dump_cycles
        && (enable ? window_ready_cycles == window_cycles : ready_cycles == 0))
      $display("IDLE PASS");
    else
      $display("IDLE FAIL");
    $finish;
  end

endmodule
