// Maturin-PRS top

module maturin_prs
  import prs_pkg::*;
#(
  parameter int EXTRACTORS = 6
) (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,
  input  logic         ctl_clk_en,

  input  logic         pkt_valid,
  output logic         pkt_ready,
  input  logic [255:0] pkt_data,
  input  logic         pkt_sop,
  input  logic         pkt_eop,
  input  logic [4:0]   pkt_empty,

  output logic         hv_valid,
  input  logic         hv_ready,
  output logic [895:0] hv_data,
  output logic [31:0]  hv_hdr_valid,
  output logic         hv_error,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [15:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [15:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // Clocks and resets
  logic ctl_clk;
  logic ctl_tick;
  logic core_rst;
  logic core_rst_early;
  logic ctl_rst;
  logic ctl_rst_early;

  // Register requests
  logic        req_valid;
  logic        req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        resp_valid;
  logic [31:0] resp_rdata;

  // Configuration and table commands
  logic         cfg_enable;
  logic [7:0]   cfg_start_state;
  logic [4:0]   cfg_state_limit;
  logic [5:0]   cfg_stack_limit;
  logic         tbl_req;
  logic         tbl_write;
  logic [7:0]   tbl_addr;
  logic [511:0] tbl_wdata;
  logic         tbl_done;
  logic [511:0] tbl_rdata;

  // Events and status
  logic         ev_sop_in_packet;
  logic         ev_stray_beat;
  logic [1:0]   ev_key_past_end;
  logic [1:0]   ev_state_limit;
  logic [1:0]   ev_beyond_buffer;
  logic [1:0]   ev_stack_overflow;
  logic         ev_pkt_in;
  logic         ev_hv_out;
  logic         ev_hv_error;
  logic         ev_drop;
  logic [1:0]   st_ctx_busy;
  logic [3:0]   st_slots_used;

  // Ingress
  logic            beat_valid;
  logic [2:0]      beat_slot;
  logic [2:0]      beat_index;
  logic [255:0]    beat_data;
  logic [7:0][3:0] slot_count;
  logic [7:0]      slot_closed;
  logic [7:0][8:0] slot_length;
  logic            update_valid;
  logic [2:0]      update_slot;
  logic            update_closed;
  logic [8:0]      update_length;
  logic            cut_valid;
  logic [2:0]      cut_slot;
  logic [1:0][2:0] claim_slot;
  logic [7:0]      release_slots;
  logic            order_push;
  logic [1:0]      lead_ready;
  logic [1:0]      claim;
  logic [1:0]      consume;
  logic [1:0][255:0] lead_beat0;
  logic [1:0][255:0] lead_beat1;
  logic [1:0]      lead_valid1;
  logic [1:0]      lead_early1;
  logic [1:0][2:0] lead_slot;
  logic [1:0][3:0] lead_index;

  // Header buffer reads
  logic            read_enable;
  logic [2:0]      read_slot;
  logic [2:0]      read_beat;
  logic            lead_read_request;
  logic [2:0]      lead_read_slot;
  logic [2:0]      lead_read_beat;
  logic            read_valid;
  logic [2:0]      read_slot_q;
  logic [2:0]      read_beat_q;
  logic [255:0]    read_data;

  // State table
  logic         table_enable;
  logic         table_write;
  logic [7:0]   table_address;
  logic [511:0] table_write_data;
  logic [511:0] table_read_data;

  // Engine
  logic       steal;
  logic       commit;
  logic       end_state;
  logic       error_open;
  logic [7:0] issue_address;
  logic [1:0] length_shift;
  logic [11:0] base_plus_add;
  logic [31:0] valid_set;
  logic [1:0] stack_advance;
  logic       key_past_end;
  logic       error_state_limit;
  logic       error_key_beyond;

  // Contexts
  logic [1:0]                    context_read_request;
  logic [1:0][2:0]               context_read_slot;
  logic [1:0][2:0]               context_read_beat;
  logic [1:0][23:0]              context_key_bytes;
  logic [1:0]                    context_ready;
  logic [1:0][7:0]               context_base;
  logic [1:0][5:0]               context_key_room;
  logic [1:0][5:0]               context_buffer_room;
  logic [1:0]                    context_limit_hit;
  logic [1:0]                    context_l2_ok;
  logic [1:0]                    context_issue_request;
  logic [1:0][7:0]               context_alternate_address;

  // Egress
  logic [3:0]                    tail_index;
  logic [3:0]                    head_index;
  logic [1:0]                    vector_offer;
  logic [1:0][3:0]               vector_index;
  logic [1:0][2:0]               vector_slot;
  logic [1:0][VECTOR_BITS-1:0]   vector_data;
  logic [1:0][VALID_BITS-1:0]    vector_valid;
  logic [1:0]                    vector_error;
  logic [1:0]                    vector_taken;

  prs_ctl_clock u_ctl_clock (
    .clk        (clk),
    .ctl_clk_en (ctl_clk_en),
    .scan_en    (scan_en),
    .ctl_clk    (ctl_clk),
    .ctl_tick   (ctl_tick)
  );

  prs_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .rst       (core_rst),
    .rst_early (core_rst_early)
  );

  prs_reset_sync u_ctl_reset (
    .clk       (ctl_clk),
    .rst_n_in  (ctl_rst_n),
    .rst       (ctl_rst),
    .rst_early (ctl_rst_early)
  );

  prs_axil_slave u_axil_slave (
    .ctl_clk        (ctl_clk),
    .ctl_rst        (ctl_rst),
    .ctl_rst_early  (ctl_rst_early),
    .core_rst       (core_rst),
    .core_rst_early (core_rst_early),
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
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .resp_valid     (resp_valid),
    .resp_rdata     (resp_rdata)
  );

  prs_regs u_regs (
    .clk               (clk),
    .rst               (core_rst),
    .ctl_tick          (ctl_tick),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_wstrb         (req_wstrb),
    .resp_valid        (resp_valid),
    .resp_rdata        (resp_rdata),
    .cfg_enable        (cfg_enable),
    .cfg_start_state   (cfg_start_state),
    .cfg_state_limit   (cfg_state_limit),
    .cfg_stack_limit   (cfg_stack_limit),
    .tbl_req           (tbl_req),
    .tbl_write         (tbl_write),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_done          (tbl_done),
    .tbl_rdata         (tbl_rdata),
    .ev_sop_in_packet  (ev_sop_in_packet),
    .ev_stray_beat     (ev_stray_beat),
    .ev_key_past_end   (ev_key_past_end),
    .ev_state_limit    (ev_state_limit),
    .ev_beyond_buffer  (ev_beyond_buffer),
    .ev_stack_overflow (ev_stack_overflow),
    .ev_pkt_in         (ev_pkt_in),
    .ev_hv_out         (ev_hv_out),
    .ev_hv_error       (ev_hv_error),
    .ev_drop           (ev_drop),
    .st_ctx_busy       (st_ctx_busy),
    .st_slots_used     (st_slots_used)
  );

  prs_ingress u_ingress (
    .clk              (clk),
    .rst              (core_rst),
    .rst_early        (core_rst_early),
    .cfg_enable       (cfg_enable),
    .pkt_valid        (pkt_valid),
    .pkt_ready        (pkt_ready),
    .pkt_data         (pkt_data),
    .pkt_sop          (pkt_sop),
    .pkt_eop          (pkt_eop),
    .pkt_empty        (pkt_empty),
    .beat_valid       (beat_valid),
    .beat_slot        (beat_slot),
    .beat_index       (beat_index),
    .beat_data        (beat_data),
    .slot_count       (slot_count),
    .slot_closed      (slot_closed),
    .slot_length      (slot_length),
    .update_valid     (update_valid),
    .update_slot      (update_slot),
    .update_closed    (update_closed),
    .update_length    (update_length),
    .cut_valid        (cut_valid),
    .cut_slot         (cut_slot),
    .read_busy        (|context_read_request),
    .read_request     (lead_read_request),
    .read_slot        (lead_read_slot),
    .read_beat        (lead_read_beat),
    .read_valid       (read_valid),
    .read_slot_q      (read_slot_q),
    .read_beat_q      (read_beat_q),
    .read_data        (read_data),
    .lead_ready       (lead_ready),
    .claim            (claim),
    .consume          (consume),
    .lead_beat0       (lead_beat0),
    .lead_beat1       (lead_beat1),
    .lead_valid1      (lead_valid1),
    .lead_early1      (lead_early1),
    .lead_slot        (lead_slot),
    .lead_index       (lead_index),
    .claim_slot       (claim_slot),
    .order_push       (order_push),
    .order_tail       (tail_index),
    .release_slots    (release_slots),
    .ev_pkt_in        (ev_pkt_in),
    .ev_sop_in_packet (ev_sop_in_packet),
    .ev_stray_beat    (ev_stray_beat),
    .ev_drop          (ev_drop),
    .slots_used       (st_slots_used)
  );

  // Read for the context in its L1 slot, else for the lead beats
  // A context reads only in its L1 slot and drives its address only then, and the pool reads only
  // when no context does, so the three addresses are merged by OR.
  assign read_enable = |context_read_request | lead_read_request;
  assign read_slot = context_read_slot[0] | context_read_slot[1] | lead_read_slot;
  assign read_beat = context_read_beat[0] | context_read_beat[1] | lead_read_beat;

  prs_header_buffer u_header_buffer (
    .clk          (clk),
    .rst          (core_rst),
`ifdef PRS_RF_CLOCK_GATES
    .scan_en      (scan_en),
`endif
    .write_enable (beat_valid),
    .write_slot   (beat_slot),
    .write_beat   (beat_index),
    .write_data   (beat_data),
    .read_enable  (read_enable),
    .read_slot    (read_slot),
    .read_beat    (read_beat),
    .read_valid   (read_valid),
    .read_slot_q  (read_slot_q),
    .read_beat_q  (read_beat_q),
    .read_data    (read_data)
  );

  prs_state_table u_state_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_data),
    .read_data  (table_read_data)
  );

  prs_engine u_engine (
    .clk                   (clk),
    .rst                   (core_rst),
    .cfg_start_state       (cfg_start_state),
    .tbl_req               (tbl_req),
    .tbl_write             (tbl_write),
    .tbl_addr              (tbl_addr),
    .tbl_wdata             (tbl_wdata),
    .tbl_done              (tbl_done),
    .tbl_rdata             (tbl_rdata),
    .table_enable          (table_enable),
    .table_write           (table_write),
    .table_address         (table_address),
    .table_write_data      (table_write_data),
    .table_read_data       (table_read_data),
    .context_key_bytes         (context_key_bytes),
    .context_ready             (context_ready),
    .context_base              (context_base),
    .context_key_room          (context_key_room),
    .context_buffer_room       (context_buffer_room),
    .context_limit_hit         (context_limit_hit),
    .context_l2_ok             (context_l2_ok),
    .context_issue_request     (context_issue_request),
    .context_alternate_address (context_alternate_address),
    .steal                 (steal),
    .commit                (commit),
    .end_state             (end_state),
    .error_open            (error_open),
    .issue_address         (issue_address),
    .length_shift          (length_shift),
    .base_plus_add         (base_plus_add),
    .valid_set             (valid_set),
    .stack_advance         (stack_advance),
    .key_past_end          (key_past_end),
    .error_state_limit     (error_state_limit),
    .error_key_beyond      (error_key_beyond)
  );

  prs_context #(
    .EXTRACTORS (EXTRACTORS)
  ) u_context [1:0] (
    .clk               (clk),
    .rst               (core_rst),
    .context_id        (2'b10),
    .cfg_start_state   (cfg_start_state),
    .cfg_state_limit   (cfg_state_limit),
    .cfg_stack_limit   (cfg_stack_limit),
    .lead_ready        (lead_ready),
    .claim             (claim),
    .consume           (consume),
    .lead_beat0        (lead_beat0),
    .lead_beat1        (lead_beat1),
    .lead_valid1       (lead_valid1),
    .lead_early1       (lead_early1),
    .lead_slot         (lead_slot),
    .lead_index        (lead_index),
    .slot_count        (slot_count),
    .slot_closed       (slot_closed),
    .slot_length       (slot_length),
    .update_valid      (update_valid),
    .update_slot       (update_slot),
    .update_closed     (update_closed),
    .update_length     (update_length),
    .cut_valid         (cut_valid),
    .cut_slot          (cut_slot),
    .claim_slot        (claim_slot),
    .beat_valid        (beat_valid),
    .beat_slot         (beat_slot),
    .beat_index        (beat_index),
    .beat_data         (beat_data),
    .read_request      (context_read_request),
    .read_slot         (context_read_slot),
    .read_beat         (context_read_beat),
    .read_valid        (read_valid),
    .read_slot_q       (read_slot_q),
    .read_beat_q       (read_beat_q),
    .read_data         (read_data),
    .key_offset        (table_read_data[KEY_OFFSET_LSB +: 5]),
    .key_bytes         (context_key_bytes),
    .length_offset     (table_read_data[LENGTH_OFFSET_LSB +: 5]),
    .length_mask       (table_read_data[LENGTH_MASK_LSB +: 8]),
    .length_shift      (length_shift),
    .base_plus_add     (base_plus_add),
    .ready             (context_ready),
    .base              (context_base),
    .key_room          (context_key_room),
    .buffer_room       (context_buffer_room),
    .limit_hit         (context_limit_hit),
    .descriptors       (table_read_data[DESCRIPTOR_LSB +: 2*EXTRACTORS*DESCRIPTOR_BITS]),
    .l2_ok             (context_l2_ok),
    .issue_request     (context_issue_request),
    .alternate_address (context_alternate_address),
    .steal             (steal),
    .commit            (commit),
    .end_state         (end_state),
    .error_open        (error_open),
    .issue_address     (issue_address),
    .valid_set         (valid_set),
    .stack_advance     (stack_advance),
    .key_past_end      (key_past_end),
    .error_state_limit (error_state_limit),
    .error_key_beyond  (error_key_beyond),
    .vector_offer      (vector_offer),
    .vector_index      (vector_index),
    .vector_slot       (vector_slot),
    .vector_data       (vector_data),
    .vector_valid      (vector_valid),
    .vector_error      (vector_error),
    .vector_taken      (vector_taken),
    .head_index        (head_index),
    .ev_key_past_end   (ev_key_past_end),
    .ev_state_limit    (ev_state_limit),
    .ev_beyond_buffer  (ev_beyond_buffer),
    .ev_stack_overflow (ev_stack_overflow),
    .busy              (st_ctx_busy)
  );

  prs_egress u_egress (
    .clk           (clk),
    .rst           (core_rst),
    .hv_valid      (hv_valid),
    .hv_ready      (hv_ready),
    .hv_data       (hv_data),
    .hv_hdr_valid  (hv_hdr_valid),
    .hv_error      (hv_error),
    .push          (order_push),
    .tail_index    (tail_index),
    .head_index    (head_index),
    .offer         (vector_offer),
    .offer_index   (vector_index),
    .offer_slot    (vector_slot),
    .offer_data    (vector_data),
    .offer_valid   (vector_valid),
    .offer_error   (vector_error),
    .taken         (vector_taken),
    .release_slots (release_slots),
    .ev_hv_out     (ev_hv_out),
    .ev_hv_error   (ev_hv_error)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Check the parameter range
  extractors_range: assert property (
    @(posedge clk) EXTRACTORS >= 4 && EXTRACTORS <= 6
  ) else $error("EXTRACTORS must be 4 to 6");

endmodule
