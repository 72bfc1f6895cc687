// Parse engine

module prs_engine
  import prs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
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

  input  logic [1:0][23:0]              context_key_bytes,
  output logic [1:0]                    length_shift,
  output logic [11:0]                   base_plus_add,
  input  logic [1:0]                    context_ready,
  input  logic [1:0][7:0]               context_base,
  input  logic [1:0][5:0]               context_key_room,
  input  logic [1:0][5:0]               context_buffer_room,
  input  logic [1:0]                    context_limit_hit,
  input  logic [1:0]                    context_l2_ok,
  input  logic [1:0]                    context_issue_request,
  input  logic [1:0][7:0]               context_alternate_address,

  output logic                          steal,
  output logic                          commit,
  output logic                          end_state,
  output logic                          error_open,
  output logic [7:0]                    issue_address,
  output logic [31:0]                   valid_set,
  output logic [1:0]                    stack_advance,
  output logic                          key_past_end,
  output logic                          error_state_limit,
  output logic                          error_key_beyond
);

  logic [7:0]                    base;
  logic [5:0]                    key_room;
  logic [5:0]                    buffer_room;
  logic [7:0]                    alternate_address;
  logic [4:0]                    key_offset;
  logic [2:0]                    key_shift;
  logic                          ready;
  logic [4:0][7:0]               candidate;
  logic [4:0]                    candidate_end;
  logic [3:0]                    mask_nonzero;
  logic [3:0][23:0]              shifted_mask;
  logic [3:0][23:0]              shifted_value;
  logic [1:0]                    row_length_shift;
  logic [11:0]                   row_base_plus_add;

  logic [23:0]                   key_bytes_q;
  logic [3:0][23:0]              key_value_q;
  logic [3:0][23:0]              key_mask_q;
  logic [3:0]                    mask_nonzero_q;
  logic [4:0][7:0]               candidate_q;
  logic [4:0]                    candidate_end_q;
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
  logic                          forced_end;
  logic                          table_take;
  logic [7:0]                    early_address;
  logic                          use_late;
  logic                          table_late;
  logic [7:0]                    table_selected;

  // L1: take the key bytes and the base of the reading context
  // Each context drives its L1 outputs only in its L1 slot and its issue outputs only in its
  // issue slot, so the two are merged by OR.
  assign base = context_base[0] | context_base[1];
  assign key_room = context_key_room[0] | context_key_room[1];
  assign buffer_room = context_buffer_room[0] | context_buffer_room[1];
  assign key_offset = table_read_data[KEY_OFFSET_LSB +: 5];
  assign key_shift = table_read_data[KEY_SHIFT_LSB +: 3];

  assign ready = |context_ready;

  // L1: line the compare values and masks up with the unshifted key bytes
  for (genvar i = 0; i < 4; i++) begin : g_align
    assign shifted_mask[i] = {table_read_data[KEY_MASK_LSB + KEY_ENTRY_PITCH * i +: 16], 8'd0} >> key_shift;
    assign shifted_value[i] = ({table_read_data[KEY_VALUE_LSB + KEY_ENTRY_PITCH * i +: 16], 8'd0} >> key_shift) & shifted_mask[i];
  end

  // L1: add the length field's constant to the base ahead of the field
  assign row_length_shift = table_read_data[LENGTH_SHIFT_LSB +: 2];
  assign row_base_plus_add = {4'd0, base} + ({6'd0, table_read_data[LENGTH_ADD_LSB +: 6]} << row_length_shift);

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
    key_bytes_q <= context_key_bytes[0] | context_key_bytes[1];
    key_value_q <= shifted_value;
    key_mask_q <= shifted_mask;
    mask_nonzero_q <= mask_nonzero;
    candidate_q <= candidate;
    candidate_end_q <= candidate_end;
    length_shift_q <= row_length_shift;
    base_plus_add_q <= row_base_plus_add;
    valid_set_q <= table_read_data[VALID_SET_LSB +: 32];
    stack_advance_q <= table_read_data[STACK_ADVANCE_LSB +: 2];
    ready_q <= ready;
    key_beyond_q <= ({1'b0, key_offset} >= buffer_room);
    key_past_end_q <= ({1'b0, key_offset} >= key_room) & ({1'b0, key_offset} < buffer_room);
    limit_hit_q <= |context_limit_hit;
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

  // L2: let the deciding context add the length field to the base
  assign length_shift = length_shift_q;
  assign base_plus_add = base_plus_add_q;

  // L2: decide the state
  // The parse ends here on END or a forced end, and in the context on a base past the buffer.
  assign commit = |context_l2_ok & ready_q;
  assign forced_end = limit_hit_q | key_beyond_q;
  assign end_state = selected_end | forced_end;
  assign error_open = ~selected_end & ~limit_hit_q;
  assign error_state_limit = commit & ~selected_end & limit_hit_q;
  assign error_key_beyond = commit & error_open & key_beyond_q;
  assign key_past_end = commit & key_past_end_q;
  assign valid_set = valid_set_q;
  assign stack_advance = stack_advance_q;

  // Give a table command the next slot, but not in a cycle whose edge the core reset acts on: the
  // reset drops the command's answer, so the command must not reach the table either
  assign table_take = tbl_req & ~table_take_q & ~rst;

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
  // Only the picks are late; everything else is settled from registers in the early address. A
  // parse that ends because the next base passes the buffer has read the selected row instead of
  // the start state, so its context starts the next packet one turn later, which keeps the base
  // adder off this path.
  assign use_late = commit & ~forced_end;
  assign table_late = use_late & ~table_take;
  assign alternate_address = context_alternate_address[0] | context_alternate_address[1];
  assign issue_address = use_late ? selected : (commit ? cfg_start_state : alternate_address);
  assign early_address = table_take ? tbl_addr : (commit ? cfg_start_state : alternate_address);

  // Fold the choice of the late address into the select, so that the picks go through one
  // AND-OR to the table pins
  always_comb begin
    table_selected = {8{~table_late}} & early_address;
    for (int i = 0; i < 5; i++) begin
      table_selected = table_selected | ({8{pick[i] & table_late}} & candidate_q[i]);
    end
  end

  assign table_address = table_selected;
  assign table_enable = table_take | (|context_issue_request);
  assign table_write = table_take & tbl_write;
  assign table_write_data = tbl_wdata;

  // Arm the checks once the reset has acted
  // This flop feeds only the assertions and starts at 0, so that nothing is checked from an
  // unknown start before the reset.
  logic checks_on;

  initial begin
    checks_on = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_on <= 1'b1;
    end
  end

  // Check the table handshake
  table_request_drops: assert property (
    @(posedge clk) disable iff (!checks_on || rst)
    table_take_q |=> !tbl_req
  ) else $error("table request still high after its done pulse");

endmodule
