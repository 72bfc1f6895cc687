// AXI4-Lite slave

module prs_axil_slave (
  input  logic        ctl_clk,
  input  logic        ctl_rst,
  input  logic        ctl_rst_early,
  input  logic        core_rst,
  input  logic        core_rst_early,

  // AXI4-Lite
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  // Byte offsets and protection bits are ignored.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // request to the registers
  output logic        req_valid,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        resp_valid,
  input  logic [31:0] resp_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        closed_q;
  logic        aw_full_q;
  logic [15:2] aw_addr_q;
  logic        w_full_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        write_sent_q;
  logic        write_dropped_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        ar_full_q;
  logic [15:2] ar_addr_q;
  logic        read_sent_q;
  logic        read_dropped_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic        req_valid_q;
  logic        req_write_q;
  logic        response_due_q;
  logic        core_idle;
  logic        issue_write;
  logic        issue_read;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        drop_write;
  logic        drop_read;

  // Close the readies for a reset of either domain
  // The core reset stages come from clk. Both clocks share one tree, so these are
  // single-cycle paths at the core period.
  always_ff @(posedge ctl_clk) begin
    closed_q <= ctl_rst_early | core_rst_early;
  end

  assign s_axil_awready = ~closed_q & ~aw_full_q;
  assign s_axil_wready = ~closed_q & ~w_full_q;
  assign s_axil_arready = ~closed_q & ~ar_full_q;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign ar_take = s_axil_arvalid & s_axil_arready;

  // Send one request at a time, the write first
  // A request that the slave holds whole or in part, and has not sent, when the core reset acts is
  // dropped: it is never sent, and once whole it is answered with SLVERR. The control edges are
  // core edges, and a core reset lasts at least four control periods, so the slave sees every
  // core reset at a control edge.
  assign core_idle = ~req_valid_q & ~response_due_q;
  assign issue_write = core_idle & aw_full_q & w_full_q & ~write_sent_q & ~write_dropped_q;
  assign issue_read = core_idle & ar_full_q & ~read_sent_q & ~read_dropped_q & ~issue_write;
  assign drop_write = aw_full_q & w_full_q & ~write_sent_q & write_dropped_q;
  assign drop_read = ar_full_q & ~read_sent_q & read_dropped_q;

  // Write address and data
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      aw_full_q <= 1'b0;
      aw_addr_q <= '0;
      w_full_q <= 1'b0;
      w_data_q <= '0;
      w_strb_q <= '0;
      write_sent_q <= 1'b0;
      write_dropped_q <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_full_q <= 1'b1;
        aw_addr_q <= s_axil_awaddr[15:2];
      end
      if (w_take) begin
        w_full_q <= 1'b1;
        w_data_q <= s_axil_wdata;
        w_strb_q <= s_axil_wstrb;
      end
      if (core_rst && !write_sent_q && (aw_full_q || w_full_q || aw_take || w_take)) begin
        write_dropped_q <= 1'b1;
      end
      if (issue_write || drop_write) begin
        write_sent_q <= 1'b1;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        aw_full_q <= 1'b0;
        w_full_q <= 1'b0;
        write_sent_q <= 1'b0;
        write_dropped_q <= 1'b0;
      end
    end
  end

  // Read address
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      ar_full_q <= 1'b0;
      ar_addr_q <= '0;
      read_sent_q <= 1'b0;
      read_dropped_q <= 1'b0;
    end else begin
      if (ar_take) begin
        ar_full_q <= 1'b1;
        ar_addr_q <= s_axil_araddr[15:2];
      end
      if (core_rst && !read_sent_q && (ar_full_q || ar_take)) begin
        read_dropped_q <= 1'b1;
      end
      if (issue_read || drop_read) begin
        read_sent_q <= 1'b1;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        ar_full_q <= 1'b0;
        read_sent_q <= 1'b0;
        read_dropped_q <= 1'b0;
      end
    end
  end

  // Request to the registers
  // The registers answer exactly two control edges after the request is raised. A missing answer
  // means that the core was in reset and dropped the request, so the transfer ends with SLVERR.
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      req_valid_q <= 1'b0;
      req_write_q <= 1'b0;
      response_due_q <= 1'b0;
    end else begin
      req_valid_q <= issue_write | issue_read;
      response_due_q <= req_valid_q;
      if (issue_write || issue_read) begin
        req_write_q <= issue_write;
      end
    end
  end

  assign req_valid = req_valid_q;
  assign req_write = req_write_q;
  assign req_addr = req_write_q ? aw_addr_q : ar_addr_q;
  assign req_wdata = w_data_q;
  assign req_wstrb = w_strb_q;

  // Write response
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else if (response_due_q && req_write_q) begin
      bvalid_q <= 1'b1;
      bresp_q <= resp_valid ? RESP_OKAY : RESP_SLVERR;
    end else if (drop_write) begin
      bvalid_q <= 1'b1;
      bresp_q <= RESP_SLVERR;
    end else if (s_axil_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp = bresp_q;

  // Read response
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
      rdata_q <= '0;
    end else if (response_due_q && !req_write_q) begin
      rvalid_q <= 1'b1;
      rresp_q <= resp_valid ? RESP_OKAY : RESP_SLVERR;
      rdata_q <= resp_valid ? resp_rdata : 32'd0;
    end else if (drop_read) begin
      rvalid_q <= 1'b1;
      rresp_q <= RESP_SLVERR;
      rdata_q <= 32'd0;
    end else if (s_axil_rready) begin
      rvalid_q <= 1'b0;
    end
  end

  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rresp = rresp_q;
  assign s_axil_rdata = rdata_q;

endmodule
