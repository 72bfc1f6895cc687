// Parse engine

module prs_engine
  import prs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  output logic                          phase,
  input  logic [7:0]                    cfg_start_state,

  input  logic                          tbl_req,
  input  logic                          tbl_write,
  input  logic [7:0]                    tbl_addr,
  input  logic [511:0]                  tbl_wdata,
  output logic                          tbl_done,
  output logic [511:0]                  tbl_rdata,

  output logic                          table_enable,
  output logic                          table_write,
  output logic [7:0]                    table_address,
  output logic [511:0]                  table_write_data,
  input  logic [511:0]                  table_read_data,

  input  logic [1:0][ALIGN_BYTES*8-1:0] ctx_aligned,
  input  logic [1:0]                    ctx_ready,
  input  logic [1:0][7:0]               ctx_base,
  input  logic [1:0][5:0]               ctx_key_room,
  input  logic [1:0][5:0]               ctx_buffer_room,
  input  logic [1:0]                    ctx_limit_hit,
  input  logic [1:0]                    ctx_l2_ok,
  input  logic [1:0]                    ctx_issue_request,
  input  logic [1:0][7:0]               ctx_alternate_address,

  output logic                          steal,
  output logic                          commit,
  output logic                          ending,
  output logic [7:0]                    issue_address,
  output logic [7:0]                    base_next,
  output logic [31:0]                   valid_set,
  output logic [1:0]                    stack_advance,
  output logic                          key_past_end,
  output logic                          error_state_limit,
  output logic                          error_beyond
);

  logic                          owner;
  logic [ALIGN_BYTES*8-1:0]      aligned;
  logic [23:0]                   key_window;
  logic [7:0]                    length_window;
  logic [4:0]                    key_offset;
  logic [2:0]                    key_shift;
  logic [4:0]                    length_offset;
  logic                          ready;
  logic [4:0][7:0]               candidate;
  logic [4:0]                    candidate_end;
  logic [3:0]                    mask_nonzero;
  logic [3:0][23:0]              shifted_mask;
  logic [3:0][23:0]              shifted_value;
  logic [1:0]                    length_shift;
  logic [11:0]                   base_plus_add;

  logic [23:0]                   key_bytes_q;
  logic [3:0][23:0]              key_value_q;
  logic [3:0][23:0]              key_mask_q;
  logic [3:0]                    mask_nonzero_q;
  logic [4:0][7:0]               candidate_q;
  logic [4:0]                    candidate_end_q;
  logic [7:0]                    length_byte_q;
  logic [1:0]                    length_shift_q;
  logic [11:0]                   base_plus_add_q;
  logic [31:0]                   valid_set_q;
  logic [1:0]                    stack_advance_q;
  logic                          ready_q;
  logic                          key_beyond_q;
  logic                          key_past_end_q;
  logic                          limit_hit_q;
  logic                          table_take_q;

  (* keep *) logic [3:0]         key_hit;
  (* keep *) logic               take_default;
  logic [4:0]                    pick;
  logic [7:0]                    selected;
  logic                          selected_end;
  logic [11:0]                   base_sum;
  logic                          base_beyond;
  logic                          forced_end;
  logic                          table_take;
  logic [7:0]                    early_address;
  logic [7:0]                    late_address;
  logic                          use_late;

  // Alternate the contexts
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign owner = ~phase;

  // L1: select key and length from the aligned header of the reading context
  assign aligned = ctx_aligned[phase];
  assign key_offset = table_read_data[KEY_OFFSET_LSB +: 5];
  assign key_shift = table_read_data[KEY_SHIFT_LSB +: 3];
  assign length_offset = table_read_data[LEN_OFFSET_LSB +: 5];
  assign key_window = 24'(aligned >> {key_offset, 3'd0});
  assign length_window = 8'(aligned >> {length_offset, 3'd0});

  assign ready = ctx_ready[phase];

  // L1: line the compare values and masks up with the unshifted key bytes
  for (genvar i = 0; i < 4; i++) begin : g_align
    assign shifted_mask[i] = {table_read_data[KEY_MASK_LSB + KEY_ENTRY_PITCH * i +: 16], 8'd0} >> key_shift;
    assign shifted_value[i] = ({table_read_data[KEY_VALUE_LSB + KEY_ENTRY_PITCH * i +: 16], 8'd0} >> key_shift) & shifted_mask[i];
  end

  // L1: add the length field's constant to the base ahead of the field
  assign length_shift = table_read_data[LEN_SHIFT_LSB +: 2];
  assign base_plus_add = {4'd0, ctx_base[phase]} + ({6'd0, table_read_data[LEN_ADD_LSB +: 6]} << length_shift);

  // L1: turn END into the start of the next packet
  for (genvar i = 0; i < 5; i++) begin : g_candidate
    localparam int LSB = (i < 4) ? KEY_NEXT_LSB + KEY_ENTRY_PITCH * i : DEFAULT_NEXT_LSB;

    assign candidate_end[i] = (table_read_data[LSB +: 8] == END_STATE);
    assign candidate[i] = candidate_end[i] ? cfg_start_state : table_read_data[LSB +: 8];
  end

  for (genvar i = 0; i < 4; i++) begin : g_mask
    assign mask_nonzero[i] = |table_read_data[KEY_MASK_LSB + KEY_ENTRY_PITCH * i +: 16];
  end

  // L1 to L2 register
  always_ff @(posedge clk) begin
    key_bytes_q <= {key_window[7:0], key_window[15:8], key_window[23:16]};
    key_value_q <= shifted_value;
    key_mask_q <= shifted_mask;
    mask_nonzero_q <= mask_nonzero;
    candidate_q <= candidate;
    candidate_end_q <= candidate_end;
    length_byte_q <= length_window & table_read_data[LEN_MASK_LSB +: 8];
    length_shift_q <= length_shift;
    base_plus_add_q <= base_plus_add;
    valid_set_q <= table_read_data[VALID_SET_LSB +: 32];
    stack_advance_q <= table_read_data[STACK_ADVANCE_LSB +: 2];
    ready_q <= ready;
    key_beyond_q <= ({1'b0, key_offset} >= ctx_buffer_room[phase]);
    key_past_end_q <= ({1'b0, key_offset} >= ctx_key_room[phase]) & ({1'b0, key_offset} < ctx_buffer_room[phase]);
    limit_hit_q <= ctx_limit_hit[phase];
  end

  // L2: compare the four entries
  for (genvar i = 0; i < 4; i++) begin : g_compare
    assign key_hit[i] = mask_nonzero_q[i] & ~|((key_bytes_q & key_mask_q[i]) ^ key_value_q[i]);
  end

  assign take_default = ~|key_hit;

  // L2: take the lowest entry that matches
  assign pick[0] = key_hit[0];
  assign pick[1] = key_hit[1] & ~key_hit[0];
  assign pick[2] = key_hit[2] & ~|key_hit[1:0];
  assign pick[3] = key_hit[3] & ~|key_hit[2:0];
  assign pick[4] = take_default;

  always_comb begin
    selected = 8'd0;
    selected_end = 1'b0;
    for (int i = 0; i < 5; i++) begin
      selected = selected | ({8{pick[i]}} & candidate_q[i]);
      selected_end = selected_end | (pick[i] & candidate_end_q[i]);
    end
  end

  // L2: advance the base
  assign base_sum = base_plus_add_q + ({4'd0, length_byte_q} << length_shift_q);
  assign base_beyond = |base_sum[11:8];
  assign base_next = base_sum[7:0];

  // L2: decide the state
  assign commit = ctx_l2_ok[owner] & ready_q;
  assign forced_end = limit_hit_q | key_beyond_q;
  assign ending = commit & (selected_end | forced_end | base_beyond);
  assign error_state_limit = commit & ~selected_end & limit_hit_q;
  assign error_beyond = commit & ~selected_end & ~limit_hit_q & (base_beyond | key_beyond_q);
  assign key_past_end = commit & key_past_end_q;
  assign valid_set = valid_set_q;
  assign stack_advance = stack_advance_q;

  // Give a table command the next slot
  assign table_take = tbl_req & ~table_take_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_take_q <= 1'b0;
    end else begin
      table_take_q <= table_take;
    end
  end

  assign steal = table_take;
  assign tbl_done = table_take_q;
  assign tbl_rdata = table_read_data;

  // Address the table
  // The late next-state select goes through one mux only; everything else is settled from
  // registers in the early address.
  assign late_address = base_beyond ? cfg_start_state : selected;
  assign use_late = commit & ~forced_end;
  assign issue_address = use_late ? late_address : (commit ? cfg_start_state : ctx_alternate_address[owner]);
  assign early_address = table_take ? tbl_addr : (commit ? cfg_start_state : ctx_alternate_address[owner]);
  assign table_address = (use_late & ~table_take) ? late_address : early_address;
  assign table_enable = table_take | ctx_issue_request[owner];
  assign table_write = table_take & tbl_write;
  assign table_write_data = tbl_wdata;

  // Check the table handshake
  table_request_drops: assert property (
    @(posedge clk) disable iff (rst)
    table_take_q |=> !tbl_req
  ) else $error("table request still high after its done pulse");

endmodule
