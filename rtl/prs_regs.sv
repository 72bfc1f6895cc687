// Register file

module prs_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         ctl_tick,

  // request from the control domain
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [15:2]  req_addr,
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_wstrb,
  output logic         resp_valid,
  output logic [31:0]  resp_rdata,

  // configuration
  output logic         cfg_enable,
  output logic [7:0]   cfg_start_state,
  output logic [4:0]   cfg_state_limit,
  output logic [5:0]   cfg_stack_limit,

  // table commands
  output logic         tbl_req,
  output logic         tbl_write,
  output logic [7:0]   tbl_addr,
  output logic [511:0] tbl_wdata,
  input  logic         tbl_done,
  input  logic [511:0] tbl_rdata,

  // events
  input  logic         ev_sop_in_packet,
  input  logic         ev_stray_beat,
  input  logic [1:0]   ev_key_past_end,
  input  logic [1:0]   ev_state_limit,
  input  logic [1:0]   ev_beyond_buffer,
  // The stack overflow pulse has no register bit in this revision and is left unread.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   ev_stack_overflow,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ev_pkt_in,
  input  logic         ev_hv_out,
  input  logic         ev_hv_error,
  input  logic         ev_drop,

  // status
  input  logic [1:0]   st_ctx_busy,
  input  logic [3:0]   st_slots_used
);

  localparam logic [31:0] ID_VALUE = 32'h5052_5301;

  // word addresses
  localparam logic [15:2] ADDR_ID             = 14'h0000;
  localparam logic [15:2] ADDR_CONTROL        = 14'h0001;
  localparam logic [15:2] ADDR_STATUS         = 14'h0002;
  localparam logic [15:2] ADDR_ERROR          = 14'h0003;
  localparam logic [15:2] ADDR_STACK_LIMIT    = 14'h0004;
  localparam logic [15:2] ADDR_PKT_COUNT      = 14'h0008;
  localparam logic [15:2] ADDR_HV_COUNT       = 14'h0009;
  localparam logic [15:2] ADDR_HV_ERROR_COUNT = 14'h000A;
  localparam logic [15:2] ADDR_DROP_COUNT     = 14'h000B;
  localparam logic [15:2] ADDR_TABLE_ADDR     = 14'h0010;
  localparam logic [15:2] ADDR_TABLE_CMD      = 14'h0011;
  localparam logic [15:6] ADDR_ROW_DATA       = 10'h004;

  logic        take;
  logic        take_write;
  logic        take_read;
  logic [31:0] write_mask;
  logic        row_data_hit;
  logic [3:0]  row_word;

  logic        control_enable_q;
  logic [7:0]  control_start_state_q;
  logic [4:0]  control_state_limit_q;
  logic [5:0]  stack_limit_q;
  logic [4:0]  error_q;
  logic [4:0]  error_set;
  // verilator lint_off UNUSEDSIGNAL
  (* keep *) logic [7:0] error_clear;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] pkt_count_q;
  logic [31:0] hv_count_q;
  logic [31:0] hv_error_count_q;
  logic [31:0] drop_count_q;
  logic [7:0]  table_addr_q;
  logic        table_busy_q;
  logic        table_write_q;
  logic [31:0] row_data_q [16];
  logic [31:0] read_value;
  logic [31:0] read_data_q;
  logic        resp_valid_q;

  // Take a request on the control edge
  assign take = ctl_tick & req_valid;
  assign take_write = take & req_write;
  assign take_read = take & ~req_write;

  // Expand the byte strobes
  assign write_mask = {{8{req_wstrb[3]}}, {8{req_wstrb[2]}}, {8{req_wstrb[1]}}, {8{req_wstrb[0]}}};

  // Decode the staging words
  assign row_data_hit = req_addr[15:6] == ADDR_ROW_DATA;
  assign row_word = req_addr[5:2];

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      control_enable_q <= 1'b0;
      control_start_state_q <= 8'd0;
      control_state_limit_q <= 5'd16;
    end else if (take_write && req_addr == ADDR_CONTROL) begin
      if (req_wstrb[0]) begin
        control_enable_q <= req_wdata[0];
      end
      if (req_wstrb[1]) begin
        control_start_state_q <= req_wdata[15:8];
      end
      if (req_wstrb[2]) begin
        control_state_limit_q <= req_wdata[20:16];
      end
    end
  end

  assign cfg_enable = control_enable_q;
  assign cfg_start_state = control_start_state_q;
  assign cfg_state_limit = control_state_limit_q;

  // STACK_LIMIT
  always_ff @(posedge clk) begin
    if (rst) begin
      stack_limit_q <= 6'h2A;
    end else if (take_write && req_addr == ADDR_STACK_LIMIT && req_wstrb[0]) begin
      stack_limit_q <= req_wdata[5:0];
    end
  end

  assign cfg_stack_limit = stack_limit_q;

  // Collect the error events
  assign error_set = {
    |ev_beyond_buffer,
    |ev_state_limit,
    |ev_key_past_end,
    ev_stray_beat,
    ev_sop_in_packet
  };

  // Form the write-one-to-clear strobe
  // Bits 7 to 5 have no flop in this revision. The strobe is kept as one net per bit, so that a
  // metal change can clear a new bit from it.
  assign error_clear = {8{take_write && req_addr == ADDR_ERROR && req_wstrb[0]}} & req_wdata[7:0];

  // ERROR, where an event wins over its clear
  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= 5'd0;
    end else begin
      error_q <= (error_q & ~error_clear[4:0]) | error_set;
    end
  end

  // Count packets, vectors and drops
  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_count_q <= 32'd0;
      hv_count_q <= 32'd0;
      hv_error_count_q <= 32'd0;
      drop_count_q <= 32'd0;
    end else begin
      if (ev_pkt_in) begin
        pkt_count_q <= pkt_count_q + 32'd1;
      end
      if (ev_hv_out) begin
        hv_count_q <= hv_count_q + 32'd1;
      end
      if (ev_hv_out && ev_hv_error) begin
        hv_error_count_q <= hv_error_count_q + 32'd1;
      end
      if (ev_drop) begin
        drop_count_q <= drop_count_q + 32'd1;
      end
    end
  end

  // TABLE_ADDR
  always_ff @(posedge clk) begin
    if (rst) begin
      table_addr_q <= 8'd0;
    end else if (take_write && req_addr == ADDR_TABLE_ADDR && req_wstrb[0] && !table_busy_q) begin
      table_addr_q <= req_wdata[7:0];
    end
  end

  // Start and finish table commands
  always_ff @(posedge clk) begin
    if (rst) begin
      table_busy_q <= 1'b0;
      table_write_q <= 1'b0;
    end else if (table_busy_q) begin
      if (tbl_done) begin
        table_busy_q <= 1'b0;
      end
    end else if (take_write && req_addr == ADDR_TABLE_CMD && req_wstrb[0]) begin
      if (req_wdata[1:0] == 2'b01) begin
        table_busy_q <= 1'b1;
        table_write_q <= 1'b1;
      end else if (req_wdata[1:0] == 2'b10) begin
        table_busy_q <= 1'b1;
        table_write_q <= 1'b0;
      end
    end
  end

  assign tbl_req = table_busy_q;
  assign tbl_write = table_write_q;
  assign tbl_addr = table_addr_q;

  // ROW_DATA staging words
  for (genvar w = 0; w < 16; w++) begin : g_row_data
    always_ff @(posedge clk) begin
      if (rst) begin
        row_data_q[w] <= 32'd0;
      end else if (table_busy_q) begin
        if (tbl_done && !table_write_q) begin
          row_data_q[w] <= tbl_rdata[32*w +: 32];
        end
      end else if (take_write && row_data_hit && row_word == w) begin
        row_data_q[w] <= (row_data_q[w] & ~write_mask) | (req_wdata & write_mask);
      end
    end

    assign tbl_wdata[32*w +: 32] = row_data_q[w];
  end

  // Select the read value
  always_comb begin
    read_value = 32'd0;
    if (row_data_hit) begin
      read_value = row_data_q[row_word];
    end else begin
      case (req_addr)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_CONTROL: read_value = {11'd0, control_state_limit_q, control_start_state_q, 7'd0, control_enable_q};
        ADDR_STATUS: read_value = {25'd0, st_slots_used, st_ctx_busy, table_busy_q};
        ADDR_ERROR: read_value = {24'd0, 3'b000, error_q};
        ADDR_STACK_LIMIT: read_value = {26'd0, stack_limit_q};
        ADDR_PKT_COUNT: read_value = pkt_count_q;
        ADDR_HV_COUNT: read_value = hv_count_q;
        ADDR_HV_ERROR_COUNT: read_value = hv_error_count_q;
        ADDR_DROP_COUNT: read_value = drop_count_q;
        ADDR_TABLE_ADDR: read_value = {24'd0, table_addr_q};
        default: read_value = 32'd0;
      endcase
    end
  end

  // Register the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      read_data_q <= 32'd0;
    end else if (take_read) begin
      read_data_q <= read_value;
    end
  end

  assign resp_rdata = read_data_q;

  // Answer on the next control edge
  always_ff @(posedge clk) begin
    if (rst) begin
      resp_valid_q <= 1'b0;
    end else if (ctl_tick) begin
      resp_valid_q <= req_valid;
    end
  end

  assign resp_valid = resp_valid_q;

endmodule
