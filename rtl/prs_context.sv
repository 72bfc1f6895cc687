// Packet context

module prs_context
  import prs_pkg::*;
#(
  parameter int EXTRACTORS = 6
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      context_id,
  input  logic [7:0]                cfg_start_state,
  input  logic [4:0]                cfg_state_limit,
  input  logic [5:0]                cfg_stack_limit,

  input  logic                      lead_ready,
  output logic                      claim,
  output logic                      consume,
  input  logic [255:0]              lead_beat0,
  input  logic [255:0]              lead_beat1,
  input  logic                      lead_valid1,
  input  logic                      lead_early1,
  input  logic [2:0]                lead_slot,
  input  logic [3:0]                lead_index,

  input  logic [7:0][3:0]           slot_count,
  input  logic [7:0]                slot_closed,
  input  logic [7:0][8:0]           slot_length,
  input  logic                      update_valid,
  input  logic [2:0]                update_slot,
  input  logic                      update_closed,
  input  logic [8:0]                update_length,
  input  logic                      cut_valid,
  input  logic [2:0]                cut_slot,
  input  logic [2:0]                claim_slot,

  input  logic                      beat_valid,
  input  logic [2:0]                beat_slot,
  input  logic [2:0]                beat_index,
  input  logic [255:0]              beat_data,

  output logic                      read_request,
  output logic [2:0]                read_slot,
  output logic [2:0]                read_beat,
  input  logic                      read_valid,
  input  logic [2:0]                read_slot_q,
  input  logic [2:0]                read_beat_q,
  input  logic [255:0]              read_data,

  input  logic [4:0]                key_offset,
  output logic [23:0]               key_bytes,
  input  logic [4:0]                length_offset,
  input  logic [7:0]                length_mask,
  input  logic [1:0]                length_shift,
  input  logic [11:0]               base_plus_add,
  output logic                      ready,
  output logic [7:0]                base,
  output logic [5:0]                key_room,
  output logic [5:0]                buffer_room,
  output logic                      limit_hit,
  input  logic [2*EXTRACTORS*DESCRIPTOR_BITS-1:0] descriptors,

  output logic                      l2_ok,
  output logic                      issue_request,
  output logic [7:0]                alternate_address,
  input  logic                      steal,
  input  logic                      commit,
  input  logic                      end_state,
  input  logic                      error_open,
  input  logic [7:0]                issue_address,
  input  logic [31:0]               valid_set,
  input  logic [1:0]                stack_advance,
  input  logic                      key_past_end,
  input  logic                      error_state_limit,
  input  logic                      error_key_beyond,

  output logic                      vector_offer,
  output logic [3:0]                vector_index,
  output logic [2:0]                vector_slot,
  output logic [VECTOR_BITS-1:0]    vector_data,
  output logic [VALID_BITS-1:0]     vector_valid,
  output logic                      vector_error,
  input  logic                      vector_taken,
  input  logic [3:0]                head_index,

  output logic                      ev_key_past_end,
  output logic                      ev_state_limit,
  output logic                      ev_beyond_buffer,
  output logic                      ev_stack_overflow,
  output logic                      busy
);

  localparam int FIELDS = 2 * EXTRACTORS;

  // Beat registers that fill from the buffer: window 1 and staged
  localparam int WINDOW1 = 0;
  localparam int STAGED = 1;

  logic                       l1_slot_q;
  logic                       l1_slot;
  logic                       issue_slot;
  logic [511:0]               key_source;
  logic [5:0]                 key_start;
  logic [23:0]                key_window;
  logic [2:0]                 key_byte_kept;
  logic [5:0]                 length_start;
  logic [7:0]                 length_window;
  logic [7:0]                 length_byte_q;
  logic [11:0]                base_sum;
  logic [7:0]                 base_next;
  logic                       base_beyond;
  logic                       ending;
  logic                       restart;
  logic                       error_beyond;
  logic                       window_ready;
  logic [5:0]                 room_to_end;
  logic [5:0]                 room_to_buffer_end;
  logic [7:0]                 alternate;

  logic                       claim_q;
  logic [2:0]                 current_slot_q;
  logic [3:0]                 current_index_q;

  logic [255:0]               window0_q;
  logic                       window0_valid_q;
  logic [1:0][255:0]          beat_q;
  logic [1:0]                 beat_valid_q;
  logic [3:0]                 window_beat_q;
  logic [7:0]                 base_q;
  logic [7:0]                 state_base;
  logic [3:1][1:0]            state_count;
  logic [4:0]                 state_number;
  logic [7:0]                 window_offset_q;
  logic [3:1][1:0]            count_q;
  logic [3:0][1:0]            counts;
  logic [3:0][1:0]            stack_limits;
  logic [4:0]                 states_q;

  logic                       busy_q;
  logic                       l1_q;
  logic                       first_q;
  logic                       l2_q;
  logic                       fresh_q;
  logic                       resume_q;
  logic                       resume_first_q;
  logic [7:0]                 resume_address_q;
  logic [7:0]                 current_address_q;
  logic                       second_q;
  logic                       ending_q;

  field_t [FIELDS-1:0]        fields_q;
  field_t [FIELDS-1:0]        resolved;

  logic                       stage_valid_q;
  logic                       stage_fresh_q;
  logic                       stage_last_q;
  logic [VALID_BITS-1:0]      stage_valid_set_q;
  logic                       stage_error_q;

  logic [VECTOR_BITS-1:0]     containers_q;
  logic [VALID_BITS-1:0]      valid_bits_q;
  logic                       error_q;
  logic                       vector_written_q;
  logic [2:0]                 vector_slot_q;
  logic [3:0]                 vector_index_q;

  logic [1:0][3:0]            want_beat;
  logic [1:0]                 fill_valid;
  logic [1:0]                 early_valid;
  logic [1:0][255:0]          fill_data;
  logic                       switch_now;
  logic                       shift_now;
  logic                       shift_early;
  logic                       my_commit;
  logic                       would_issue;
  logic                       would_first;

  logic [2:0]                 next_window1_slot;
  logic [3:0]                 next_window1_beat;
  logic                       next_window1_valid;
  logic [2:0]                 next_staged_slot;
  logic [3:0]                 next_staged_beat;
  logic                       next_staged_valid;
  logic                       next_window_live;
  logic [1:0]                 need_read;
  logic [1:0][2:0]            need_slot;
  logic [1:0][3:0]            need_beat;

  logic [511:0]               state_window;
  logic [4:0]                 limit;
  logic [2:0]                 packet_slot_q;
  logic                       packet_closed_q;
  logic [8:0]                 packet_length_q;
  logic [8:0]                 packet_room;
  logic [8:0]                 end_room;
  logic                       vector_pending;
  logic [3:0]                 vector_distance;
  logic                       vector_clear;
  logic                       vector_clear_q;

  logic                       select;
  logic [CONTAINERS-1:0]      write_enable;
  logic [VECTOR_BITS-1:0]     write_data;
  logic                       select_overflow;
  logic                       select_beyond;

  // Alternate the slots, context 0 reading first after reset
  // Each context keeps its own copy of the slot so that no one flop fans out to both.
  always_ff @(posedge clk) begin
    if (rst) begin
      l1_slot_q <= ~context_id;
    end else begin
      l1_slot_q <= ~l1_slot_q;
    end
  end

  assign l1_slot = l1_slot_q;
  assign issue_slot = ~l1_slot_q;
  assign my_commit = commit & issue_slot;

  // Name the beat each register waits for
  assign want_beat[WINDOW1] = window_beat_q + 4'd1;
  assign want_beat[STAGED] = window_beat_q + 4'd2;

  // Fill from the buffer, the input register or zeros past the end
  for (genvar r = 0; r < 2; r++) begin : g_fill
    logic read_hit;
    logic bypass_hit;
    logic zero;

    assign read_hit = read_valid & (read_slot_q == current_slot_q) & ({1'b0, read_beat_q} == want_beat[r]);
    assign bypass_hit = beat_valid & (beat_slot == current_slot_q) & ({1'b0, beat_index} == want_beat[r]);
    assign zero = want_beat[r][3] | (slot_closed[current_slot_q] & (want_beat[r] >= slot_count[current_slot_q]));
    assign fill_valid[r] = beat_valid_q[r] | (busy_q & (read_hit | bypass_hit | zero));
    assign early_valid[r] = beat_valid_q[r] | (busy_q & (read_hit | zero));

    always_comb begin
      if (beat_valid_q[r]) begin
        fill_data[r] = beat_q[r];
      end else if (read_hit) begin
        fill_data[r] = read_data;
      end else if (bypass_hit) begin
        fill_data[r] = beat_data;
      end else begin
        fill_data[r] = '0;
      end
    end
  end

  // Start a packet at the end of its first L1, or move the window one beat
  assign switch_now = l1_slot & l1_q & first_q;
  assign shift_now = l1_slot & ~switch_now & busy_q & (window_offset_q >= 8'd32) & fill_valid[WINDOW1] & fill_valid[STAGED];

  always_ff @(posedge clk) begin
    if (switch_now) begin
      window0_q <= lead_beat0;
    end else if (shift_now) begin
      window0_q <= fill_data[WINDOW1];
    end
  end

  always_ff @(posedge clk) begin
    if (switch_now) begin
      beat_q[WINDOW1] <= lead_beat1;
    end else if (shift_now) begin
      beat_q[WINDOW1] <= fill_data[STAGED];
    end else begin
      beat_q[WINDOW1] <= fill_data[WINDOW1];
    end
    beat_q[STAGED] <= fill_data[STAGED];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window0_valid_q <= 1'b0;
      beat_valid_q <= '0;
    end else if (switch_now) begin
      window0_valid_q <= 1'b1;
      beat_valid_q[WINDOW1] <= lead_valid1;
      beat_valid_q[STAGED] <= 1'b0;
    end else if (shift_now) begin
      window0_valid_q <= 1'b1;
      beat_valid_q[WINDOW1] <= 1'b1;
      beat_valid_q[STAGED] <= 1'b0;
    end else begin
      beat_valid_q <= fill_valid;
    end
  end

  // Claim the next packet's lead beats when its first row read is issued
  assign claim = issue_slot & would_issue & would_first & ~claim_q;
  assign consume = switch_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      claim_q <= 1'b0;
    end else if (switch_now) begin
      claim_q <= 1'b0;
    end else if (claim) begin
      claim_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (switch_now) begin
      current_slot_q <= lead_slot;
      current_index_q <= lead_index;
    end
  end

  // Track the window, the header base and the stack and state counts
  // A commit updates them whether or not the parse ends, and a packet's switch clears them, so
  // the end decision stays off these flops. The first L1 reads them as zeros (first_q).
  always_ff @(posedge clk) begin
    if (rst) begin
      window_beat_q <= 4'd0;
      window_offset_q <= 8'd0;
      base_q <= 8'd0;
      count_q <= '0;
      states_q <= 5'd0;
    end else if (switch_now) begin
      window_beat_q <= 4'd0;
      window_offset_q <= 8'd0;
      base_q <= 8'd0;
      count_q <= '0;
      states_q <= 5'd0;
    end else if (shift_now) begin
      window_beat_q <= window_beat_q + 4'd1;
      window_offset_q <= window_offset_q - 8'd32;
    end else if (my_commit) begin
      window_offset_q <= base_next - {window_beat_q[2:0], 5'd0};
      base_q <= base_next;
      states_q <= states_q + 5'd1;
      for (int k = 1; k < 4; k++) begin
        if (stack_advance == 2'(k) && count_q[k] != 2'd3) begin
          count_q[k] <= count_q[k] + 2'd1;
        end
      end
    end
  end

  assign state_base = {8{~first_q}} & base_q;
  assign state_count = {6{~first_q}} & count_q;
  assign state_number = {5{~first_q}} & states_q;

  // Issue the next row read in this context's slot
  always_comb begin
    if (l2_q) begin
      would_issue = ~my_commit | ~ending | (lead_ready & restart);
      would_first = my_commit & ending;
    end else begin
      would_issue = resume_q | (~busy_q & lead_ready);
      would_first = ~resume_q | resume_first_q;
    end
  end

  // Read the start state in every idle turn, which keeps the lead pool off the table enable
  assign issue_request = issue_slot & (l2_q | resume_q | ~busy_q);

  always_comb begin
    if (l2_q) begin
      alternate = current_address_q;
    end else if (resume_q) begin
      alternate = resume_address_q;
    end else begin
      alternate = cfg_start_state;
    end
  end

  assign alternate_address = {8{issue_slot}} & alternate;

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_q <= 1'b0;
      first_q <= 1'b0;
      l2_q <= 1'b0;
      resume_q <= 1'b0;
      busy_q <= 1'b0;
      fresh_q <= 1'b0;
      second_q <= 1'b0;
    end else begin
      l2_q <= l1_q & l1_slot;
      second_q <= my_commit;
      if (issue_slot) begin
        l1_q <= would_issue & ~steal;
        first_q <= would_issue & would_first & ~steal;
        resume_q <= would_issue & steal;
      end else begin
        l1_q <= 1'b0;
        first_q <= 1'b0;
      end
      if (switch_now) begin
        busy_q <= 1'b1;
        fresh_q <= 1'b1;
      end else if (my_commit) begin
        fresh_q <= 1'b0;
        if (ending) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_slot && would_issue) begin
      if (steal) begin
        resume_address_q <= issue_address;
        resume_first_q <= would_first;
      end else begin
        current_address_q <= issue_address;
      end
    end
    if (my_commit) begin
      ending_q <= ending;
    end
  end

  // Choose the one buffer read of this slot
  // The read returns in the next cycle, so it names what the registers wait for after this
  // cycle's switch or shift. It leaves out the beat in the input register, which is never
  // readable yet, to keep the input register off the read address path.
  assign shift_early = l1_slot & ~switch_now & busy_q & (window_offset_q >= 8'd32) & early_valid[WINDOW1] & early_valid[STAGED];

  always_comb begin
    if (switch_now) begin
      next_window1_slot = lead_slot;
      next_window1_beat = 4'd1;
      next_window1_valid = lead_early1;
      next_staged_slot = lead_slot;
      next_staged_beat = 4'd2;
      next_staged_valid = 1'b0;
    end else if (shift_early) begin
      next_window1_slot = current_slot_q;
      next_window1_beat = window_beat_q + 4'd2;
      next_window1_valid = 1'b1;
      next_staged_slot = current_slot_q;
      next_staged_beat = window_beat_q + 4'd3;
      next_staged_valid = 1'b0;
    end else begin
      next_window1_slot = current_slot_q;
      next_window1_beat = want_beat[WINDOW1];
      next_window1_valid = early_valid[WINDOW1];
      next_staged_slot = current_slot_q;
      next_staged_beat = want_beat[STAGED];
      next_staged_valid = early_valid[STAGED];
    end
  end

  assign next_window_live = busy_q | switch_now;

  always_comb begin
    need_slot[0] = next_window1_slot;
    need_beat[0] = next_window1_beat;
    need_read[0] = next_window_live & ~next_window1_valid;
    need_slot[1] = next_staged_slot;
    need_beat[1] = next_staged_beat;
    need_read[1] = next_window_live & ~next_staged_valid;
    for (int r = 0; r < 2; r++) begin
      need_read[r] = need_read[r] & ~need_beat[r][3] & (need_beat[r] < slot_count[need_slot[r]]);
    end
  end

  always_comb begin
    read_request = 1'b0;
    read_slot = 3'd0;
    read_beat = 3'd0;
    for (int r = 1; r >= 0; r--) begin
      if (need_read[r]) begin
        read_request = l1_slot;
        read_slot = {3{l1_slot}} & need_slot[r];
        read_beat = {3{l1_slot}} & need_beat[r][2:0];
      end
    end
  end

  // Select the key from the state's window
  // The window moves at the end of L1, so a base in its second beat reads the second beat and the
  // staged beat, and needs the staged beat to be in. The byte index adds the base's place in its
  // beat to the row's key offset, so that one 64-to-1 select follows the row.
  assign state_window = window_offset_q[5] ? {beat_q[STAGED], beat_q[WINDOW1]} : {beat_q[WINDOW1], window0_q};

  always_comb begin
    if (first_q) begin
      key_source = {256'd0, lead_beat0};
      key_start = {1'b0, key_offset};
      length_start = {1'b0, length_offset};
      window_ready = 1'b1;
    end else begin
      key_source = state_window;
      key_start = {1'b0, window_offset_q[4:0]} + {1'b0, key_offset};
      length_start = {1'b0, window_offset_q[4:0]} + {1'b0, length_offset};
      window_ready = window0_valid_q & beat_valid_q[WINDOW1] & (window_offset_q < 8'd64) & (~window_offset_q[5] | beat_valid_q[STAGED]);
    end
  end

  assign key_window = 24'(key_source >> {key_start, 3'd0});

  // Clear the first state's key bytes past byte 31
  // A first state issued again after its L1 finds the moved window with both lead beats in it, so
  // the bytes past the first beat are cleared while the packet has no state behind it.
  for (genvar i = 0; i < 3; i++) begin : g_key_byte
    assign key_byte_kept[i] = (state_number != 5'd0) | ({1'b0, key_start} + 7'(i) < 7'd32);
  end

  // Drive the engine's L1 inputs in this context's L1 slot only
  assign key_bytes = {24{l1_slot}} & {{8{key_byte_kept[0]}} & key_window[7:0], {8{key_byte_kept[1]}} & key_window[15:8], {8{key_byte_kept[2]}} & key_window[23:16]};
  assign ready = l1_slot & window_ready;
  assign base = {8{l1_slot}} & state_base;
  assign key_room = {6{l1_slot}} & room_to_end;
  assign buffer_room = {6{l1_slot}} & room_to_buffer_end;
  assign limit_hit = l1_slot & ({1'b0, state_number} + 6'd1 >= {1'b0, limit});

  // Select the length byte in L1 and add it to the base in L2
  assign length_window = 8'(key_source >> {length_start, 3'd0});

  always_ff @(posedge clk) begin
    if (l1_slot) begin
      length_byte_q <= length_window & length_mask;
    end
  end

  assign base_sum = base_plus_add + ({4'd0, length_byte_q} << length_shift);
  assign base_next = base_sum[7:0];
  assign base_beyond = |base_sum[11:8];

  // Decide the end of the parse here, so that no path runs through the other context
  assign ending = commit & (end_state | base_beyond);
  assign restart = end_state | ~base_beyond;
  assign error_beyond = error_key_beyond | (commit & error_open & base_beyond);

  // Count the key offsets left before the packet's end and the buffer's end
  // Offsets of 32 and up cannot be named, so both counts stop at 32.
  // Keep the length of the packet whose rows this context reads
  // The copy is taken from the slot table when the packet is claimed and follows the same updates
  // as the table, so it is never a cycle behind.
  always_ff @(posedge clk) begin
    if (claim) begin
      packet_slot_q <= claim_slot;
      if (update_valid && update_slot == claim_slot) begin
        packet_closed_q <= update_closed;
        packet_length_q <= update_length;
      end else begin
        packet_closed_q <= slot_closed[claim_slot] | (cut_valid && cut_slot == claim_slot);
        packet_length_q <= slot_length[claim_slot];
      end
    end else begin
      if (update_valid && update_slot == packet_slot_q) begin
        packet_closed_q <= update_closed;
        packet_length_q <= update_length;
      end
      if (cut_valid && cut_slot == packet_slot_q) begin
        packet_closed_q <= 1'b1;
      end
    end
  end

  assign packet_room = packet_length_q - {1'b0, state_base};
  assign end_room = 9'd256 - {1'b0, state_base};

  always_comb begin
    if (!packet_closed_q) begin
      room_to_end = 6'd32;
    end else if (packet_length_q <= {1'b0, state_base}) begin
      room_to_end = 6'd0;
    end else if (packet_room >= 9'd32) begin
      room_to_end = 6'd32;
    end else begin
      room_to_end = packet_room[5:0];
    end
    room_to_buffer_end = (end_room >= 9'd32) ? 6'd32 : end_room[5:0];
  end
  assign limit = (cfg_state_limit == 5'd0) ? 5'd1 : cfg_state_limit;

  // Resolve the descriptors with this state's base and stack counts
  // Stack 0 stands for no stack, with a count of 0 that never overflows.
  assign counts = {state_count, 2'd0};
  assign stack_limits = {cfg_stack_limit, 2'd0};

  for (genvar j = 0; j < FIELDS; j++) begin : g_resolve
    descriptor_t descriptor;
    logic        enabled;
    logic [1:0]  count;
    logic [1:0]  stack_limit;
    logic        beyond;
    logic [6:0]  container;
    logic [6:0]  window_byte;
    logic [9:0]  last_bit;

    assign descriptor = descriptor_t'(descriptors[DESCRIPTOR_BITS * j +: DESCRIPTOR_BITS]);
    assign enabled = (descriptor.dest < 6'd48);
    assign count = counts[descriptor.stack_index];
    assign stack_limit = stack_limits[descriptor.stack_index];
    assign beyond = ({1'b0, state_base} + {3'd0, descriptor.offset}) >= 9'd256;
    assign container = {1'b0, descriptor.dest} + {5'd0, count};
    assign window_byte = {2'd0, state_base[4:0]} + {1'b0, descriptor.offset};
    assign last_bit = {window_byte[5:0], descriptor.shift} + {5'd0, descriptor.width_m1};

    assign resolved[j].overflow = enabled & (descriptor.stack_index != 2'd0) & (count >= stack_limit);
    assign resolved[j].beyond = enabled & ~descriptor.constant & beyond;
    assign resolved[j].write = enabled & ~resolved[j].overflow & ~resolved[j].beyond & (container < 7'd48);
    assign resolved[j].container = container[5:0];
    assign resolved[j].select.constant = descriptor.constant;
    assign resolved[j].select.constant_value = descriptor.offset;
    assign resolved[j].select.outside = window_byte[6];
    assign resolved[j].select.right_shift = 10'd543 - last_bit;
    assign resolved[j].select.width_m1 = descriptor.width_m1;
  end

  // Register the descriptors in L1 and bring up the second half after L2
  always_ff @(posedge clk) begin
    if (l1_slot && l1_q) begin
      fields_q <= resolved;
    end else if (my_commit) begin
      fields_q[EXTRACTORS-1:0] <= fields_q[FIELDS-1:EXTRACTORS];
    end
  end

  // Extract
  assign select = my_commit | second_q;

  prs_crossbar #(
    .EXTRACTORS (EXTRACTORS)
  ) u_crossbar (
    .clk          (clk),
    .rst          (rst),
    .window       ({beat_q[WINDOW1], window0_q}),
    .fields       (fields_q[EXTRACTORS-1:0]),
    .select       (select),
    .write_enable (write_enable),
    .write_data   (write_data)
  );

  always_comb begin
    select_overflow = 1'b0;
    select_beyond = 1'b0;
    for (int j = 0; j < EXTRACTORS; j++) begin
      select_overflow = select_overflow | fields_q[j].overflow;
      select_beyond = select_beyond | fields_q[j].beyond;
    end
  end

  // Stage the state's validity bits and errors with its fields
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= 1'b0;
      stage_fresh_q <= 1'b0;
      stage_last_q <= 1'b0;
    end else begin
      stage_valid_q <= select;
      stage_fresh_q <= my_commit & fresh_q;
      stage_last_q <= second_q & ending_q;
    end
  end

  always_ff @(posedge clk) begin
    stage_valid_set_q <= my_commit ? valid_set : '0;
    stage_error_q <= (my_commit & (error_state_limit | error_beyond)) | (select & (select_overflow | select_beyond));
  end

  // Write the vector
  for (genvar c = 0; c < CONTAINERS; c++) begin : g_container
    localparam int LSB = container_lsb(c);
    localparam int WIDTH = container_width(c);

    always_ff @(posedge clk) begin
      if (write_enable[c]) begin
        containers_q[LSB +: WIDTH] <= write_data[LSB +: WIDTH];
      end else if (stage_fresh_q) begin
        containers_q[LSB +: WIDTH] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q) begin
      valid_bits_q <= (stage_fresh_q ? '0 : valid_bits_q) | stage_valid_set_q;
      error_q <= (stage_fresh_q ? 1'b0 : error_q) | stage_error_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vector_written_q <= 1'b0;
    end else begin
      if (stage_valid_q && stage_last_q) begin
        vector_written_q <= 1'b1;
      end else if (vector_taken || (stage_valid_q && stage_fresh_q)) begin
        vector_written_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid_q && stage_fresh_q) begin
      vector_slot_q <= current_slot_q;
      vector_index_q <= current_index_q;
    end
  end

  // Offer the vector
  assign vector_offer = vector_written_q;
  assign vector_index = vector_index_q;
  assign vector_slot = vector_slot_q;
  assign vector_data = containers_q;
  assign vector_valid = valid_bits_q;
  assign vector_error = error_q;

  // Let a new packet write only when the old vector surely leaves by then
  // Egress holds the three oldest vectors, so a vector within three of the head is taken by the
  // cycle after it is complete. The check is made in L1, since a position only falls, and
  // registered for L2 to keep it off the table address.
  // A packet whose first fields are written in this cycle owns the vector from the next one.
  assign vector_pending = vector_written_q | (stage_valid_q & (stage_last_q | stage_fresh_q)) | (second_q & ending_q);
  assign vector_distance = ((stage_valid_q & stage_fresh_q) ? current_index_q : vector_index_q) - head_index;
  assign vector_clear = ~vector_pending | (vector_distance <= 4'd2);

  always_ff @(posedge clk) begin
    if (l1_slot) begin
      vector_clear_q <= vector_clear;
    end
  end

  assign l2_ok = issue_slot & l2_q & window0_valid_q & beat_valid_q[WINDOW1] & (~fresh_q | vector_clear_q);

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

  // Check that no vector is written over before it leaves
  vector_kept: assert property (
    @(posedge clk) disable iff (!checks_on || rst)
    (stage_valid_q && stage_fresh_q && vector_written_q && !vector_taken) |=> vector_taken
  ) else $error("vector written over before it left");

  // Report events
  assign ev_key_past_end = key_past_end & issue_slot;
  assign ev_state_limit = error_state_limit & issue_slot;
  assign ev_beyond_buffer = (error_beyond & issue_slot) | (select & select_beyond);
  assign ev_stack_overflow = select & select_overflow;

  assign busy = busy_q | claim_q | vector_written_q | l1_q | l2_q | resume_q;

endmodule
