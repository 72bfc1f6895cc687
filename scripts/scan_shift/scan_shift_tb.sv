// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam realtime PERIOD = 10ns;

  logic              clk = 1'b0;

  // Start scan_in unknown, because the first clock edge comes before the first pattern bit
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  int   length [CHAINS];
  bit   inverted [CHAINS];
  bit   sent [CHAINS][2*MAX_LENGTH];
  int   measured [CHAINS];
  int   checked [CHAINS];
  int   errors = 0;
  int   cycles;
  int   chain_count;
  int   longest = 0;
  logic [31:0] lfsr [CHAINS];

  maturin_prs dut (
    .clk            (clk),
    .core_rst_n     (1'b0),
    .ctl_rst_n      (1'b0),
    .ctl_clk_en     (1'b0),
    .pkt_valid      (1'b0),
    .pkt_ready      (),
    .pkt_data       ('0),
    .pkt_sop        (1'b0),
    .pkt_eop        (1'b0),
    .pkt_empty      ('0),
    .hv_valid       (),
    .hv_ready       (1'b0),
    .hv_data        (),
    .hv_hdr_valid   (),
    .hv_error       (),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_awaddr  ('0),
    .s_axil_awprot  ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_bresp   (),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_araddr  ('0),
    .s_axil_arprot  ('0),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Advance a chain's pattern generator
  function automatic bit next_bit(int chain);
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  initial begin
    // Read the traced chains
    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
      $error("scan_shift: expected +chains=%0d", CHAINS);
      $display("SCAN FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), flag)) begin
        $error("scan_shift: chain %0d has no traced length", chain);
        $display("SCAN FAIL");
        $finish;
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $error("scan_shift: chain %0d has length %0d", chain, length[chain]);
        $display("SCAN FAIL");
        $finish;
      end
      inverted[chain] = flag != 0;
      measured[chain] = -1;
      checked[chain] = 0;
      lfsr[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // Shift twice the longest chain
    cycles = 2 * longest;
    $display("scan_shift: shifting %0d cycles of %0.0f ns", cycles, PERIOD / 1ns);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      @(posedge clk);
      #(PERIOD / 4);

      // Check each output after this cycle's edge
      // The flops start unknown, so an output turns known once the first bit has passed every flop of
      // its chain, which measures the chain's length independently of the netlist trace.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first = cycle + 1 - length[chain];
        if (measured[chain] < 0 && !$isunknown(scan_out[chain])) begin
          measured[chain] = cycle + 1;
        end
        if (first < 0) begin
          continue;
        end
        if ($isunknown(scan_out[chain]) || scan_out[chain] !== (sent[chain][first] ^ inverted[chain])) begin
          if (errors < 20) begin
            $error("scan_shift: chain %0d after %0d cycles: scan_out %b, expected %b", chain, cycle + 1,
                   scan_out[chain], sent[chain][first] ^ inverted[chain]);
          end
          errors++;
        end
        checked[chain]++;
      end
      if ((cycle + 1) % 200 == 0) begin
        $display("scan_shift: %0d of %0d cycles, %0d mismatches", cycle + 1, cycles, errors);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %2d length %0d (first known output after %0d cycles), %0d bits checked, %s",
               chain, length[chain], measured[chain], checked[chain], inverted[chain] ? "inverted" : "true");
      if (measured[chain] != length[chain]) begin
        $error("scan_shift: chain %0d shifts through %0d flops, the netlist has %0d", chain, measured[chain],
               length[chain]);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
