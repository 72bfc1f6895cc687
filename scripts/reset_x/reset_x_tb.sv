// Unknown control outputs after reset

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime PERIOD = 0.943ns;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 64;

  logic         clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic         ctl_clk_en;
  int           phase = 0;
  int           errors = 0;

  wire          pkt_ready;
  wire          hv_valid;
  wire [895:0]  hv_data;
  wire [31:0]   hv_hdr_valid;
  wire          hv_error;
  wire          s_axil_awready;
  wire          s_axil_wready;
  wire          s_axil_bvalid;
  wire [1:0]    s_axil_bresp;
  wire          s_axil_arready;
  wire          s_axil_rvalid;
  wire [31:0]   s_axil_rdata;
  wire [1:0]    s_axil_rresp;
  wire [15:0]   scan_out;

  maturin_prs dut (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .ctl_clk_en     (ctl_clk_en),
    .pkt_valid      (1'b0),
    .pkt_ready      (pkt_ready),
    .pkt_data       ('0),
    .pkt_sop        (1'b0),
    .pkt_eop        (1'b0),
    .pkt_empty      ('0),
    .hv_valid       (hv_valid),
    .hv_ready       (1'b0),
    .hv_data        (hv_data),
    .hv_hdr_valid   (hv_hdr_valid),
    .hv_error       (hv_error),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  ('0),
    .s_axil_awprot  ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  ('0),
    .s_axil_arprot  ('0),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Control outputs
  // Valids and readies are acted on in every cycle by the neighbouring blocks. The AXI4-Lite response
  // codes go with bvalid and rvalid and are held to the same rule, so that no response is ever
  // sampled unknown. The vector (hv_data, hv_hdr_valid, hv_error), rdata and scan_out are qualified by
  // a valid or by scan_en.
  wire [10:0] control = {pkt_ready, hv_valid, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
                         s_axil_arready, s_axil_rvalid, s_axil_rresp};
  localparam string CONTROL_NAMES = "pkt_ready hv_valid awready wready bvalid bresp[1:0] arready rvalid rresp[1:0]";

  always #(PERIOD / 2) clk = ~clk;

  // Alternate the control clock enable after every edge
  always @(posedge clk) begin
    ctl_clk_en <= ~ctl_clk_en;
  end

  initial begin
    // Hold off the design's assertions until the reset has cleared the unknown state
    $assertoff(0, dut);
    void'($value$plusargs("phase=%d", phase));
    ctl_clk_en = phase[0];
    $display("reset_x: both resets low for %0d core cycles from an unknown start, ctl_clk_en starting at %0d",
             RESET_CYCLES, phase[0]);

    // Hold both resets for their shortest time
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    $display("reset_x: resets released at %0t", $realtime);
    $asserton(0, dut);

    // Check the control outputs in every cycle
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      if ($isunknown(control)) begin
        if (errors < 10) begin
          $error("reset_x: %0d cycles after release, unknown control output: %s = %b",
                 cycle, CONTROL_NAMES, control);
        end
        errors++;
      end
      @(negedge clk);
    end

    // Count unknown data bits for information
    $display("reset_x: unknown bits of data outputs: hv_data %0d, hv_hdr_valid %0d, hv_error %0d, rdata %0d",
             count_unknown(hv_data), count_unknown(hv_hdr_valid), count_unknown(hv_error),
             count_unknown(s_axil_rdata));
    $display("reset_x: control outputs %s = %b", CONTROL_NAMES, control);
    if (errors == 0) begin
      $display("XCHECK PASS: %0d control bits known in %0d cycles after reset", $bits(control), CHECK_CYCLES);
    end else begin
      $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    end
    $finish;
  end

  function automatic int count_unknown(logic [895:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 896; bit_index++) begin
      count += $isunknown(value[bit_index]);
    end
    return count;
  endfunction

endmodule
