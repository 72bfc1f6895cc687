// Unknown output check

module output_x_check (
  input  logic         clk,
  input  logic         ctl_clk_en,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,
  input  logic         pkt_ready,
  input  logic         hv_valid,
  input  logic         hv_ready,
  input  logic [895:0] hv_data,
  input  logic [31:0]  hv_hdr_valid,
  input  logic         hv_error,
  input  logic         s_axil_awready,
  input  logic         s_axil_wready,
  input  logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arready,
  input  logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  input  logic [31:0]  s_axil_rdata,
  input  logic [1:0]   s_axil_rresp
);

  localparam int REPORTED = 10;
  localparam int RESET_EDGES = 5;

  int     core_low_edges = 0;
  int     control_low_edges = 0;
  longint cycles = 0;
  longint vectors = 0;
  longint register_reads = 0;
  longint write_responses = 0;
  longint unknown_cycles = 0;
  longint idle_vector_unknown = 0;

  // Arm once each domain's reset has acted
  // Only the ports are used, so that a netlist can be checked too. A reset acts on the fourth edge
  // of its clock after its input falls, and the registers take it on the fifth.
  always @(posedge clk) begin
    if (core_low_edges < RESET_EDGES) begin
      core_low_edges <= core_rst_n === 1'b0 ? core_low_edges + 1 : 0;
    end
    if (control_low_edges < RESET_EDGES && ctl_clk_en === 1'b1) begin
      control_low_edges <= ctl_rst_n === 1'b0 ? control_low_edges + 1 : 0;
    end
  end

  // Check the outputs before each edge, as the bench samples them
  // The vector registers have no reset and are loaded while hv_valid is low, so the vector is
  // checked only while it is offered. Its unknown idle cycles are counted, and the run script
  // compares their number with a run on the holding macro models.
  always @(negedge clk) begin
    if (core_low_edges == RESET_EDGES && control_low_edges == RESET_EDGES) begin
      string unknown;
      unknown = "";
      if ($isunknown(pkt_ready))      unknown = {unknown, " pkt_ready"};
      if ($isunknown(hv_valid))       unknown = {unknown, " hv_valid"};
      if ($isunknown(s_axil_awready)) unknown = {unknown, " s_axil_awready"};
      if ($isunknown(s_axil_wready))  unknown = {unknown, " s_axil_wready"};
      if ($isunknown(s_axil_bvalid))  unknown = {unknown, " s_axil_bvalid"};
      if ($isunknown(s_axil_bresp))   unknown = {unknown, " s_axil_bresp"};
      if ($isunknown(s_axil_arready)) unknown = {unknown, " s_axil_arready"};
      if ($isunknown(s_axil_rvalid))  unknown = {unknown, " s_axil_rvalid"};
      if ($isunknown(s_axil_rdata))   unknown = {unknown, " s_axil_rdata"};
      if ($isunknown(s_axil_rresp))   unknown = {unknown, " s_axil_rresp"};
      if (hv_valid !== 1'b0) begin
        if ($isunknown(hv_data))      unknown = {unknown, $sformatf(" hv_data (%0d bits)", count_unknown(hv_data))};
        if ($isunknown(hv_hdr_valid)) unknown = {unknown, " hv_hdr_valid"};
        if ($isunknown(hv_error))     unknown = {unknown, " hv_error"};
      end else if ($isunknown({hv_data, hv_hdr_valid, hv_error})) begin
        idle_vector_unknown++;
      end

      if (unknown != "") begin
        if (unknown_cycles < REPORTED) begin
          $error("xmacro: cycle %0d after reset, unknown:%s", cycles, unknown);
        end
        unknown_cycles++;
      end

      // Count the transfers checked
      cycles++;
      vectors += hv_valid === 1'b1 && hv_ready === 1'b1;
      register_reads += ctl_clk_en === 1'b1 && s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1;
      write_responses += ctl_clk_en === 1'b1 && s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1;
    end
  end

  function automatic int count_unknown(logic [895:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 896; bit_index++) begin
      count += $isunknown(value[bit_index]);
    end
    return count;
  endfunction

  // Report the coverage and the verdict
  final begin
    $display("xmacro: %0d cycles checked after reset, %0d vectors, %0d register reads, %0d write responses",
             cycles, vectors, register_reads, write_responses);
    $display("xmacro: idle vector partly unknown in %0d cycles (not checked)", idle_vector_unknown);
    if (cycles == 0) begin
      $display("XMACRO FAIL: no cycle checked, a reset never acted");
    end else if (unknown_cycles != 0) begin
      $display("XMACRO FAIL: %0d cycles with an unknown output", unknown_cycles);
    end else begin
      $display("XMACRO PASS: every output known in %0d cycles", cycles);
    end
  end

endmodule

bind maturin_prs output_x_check u_output_x_check (.*);
