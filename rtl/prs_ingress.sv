// Packet ingress

module prs_ingress
  import prs_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_early,
  input  logic                cfg_enable,

  input  logic                pkt_valid,
  output logic                pkt_ready,
  input  logic [255:0]        pkt_data,
  input  logic                pkt_sop,
  input  logic                pkt_eop,
  input  logic [4:0]          pkt_empty,

  output logic                beat_valid,
  output logic [2:0]          beat_slot,
  output logic [2:0]          beat_index,
  output logic [255:0]        beat_data,

  output logic [7:0][3:0]     slot_count,
  output logic [7:0]          slot_closed,
  output logic [7:0][8:0]     slot_length,
  output logic                update_valid,
  output logic [2:0]          update_slot,
  output logic                update_closed,
  output logic [8:0]          update_length,
  output logic                cut_valid,
  output logic [2:0]          cut_slot,

  input  logic                read_busy,
  output logic                read_request,
  output logic [2:0]          read_slot,
  output logic [2:0]          read_beat,
  input  logic                read_valid,
  input  logic [2:0]          read_slot_q,
  input  logic [2:0]          read_beat_q,
  input  logic [255:0]        read_data,

  output logic [1:0]          lead_ready,
  input  logic [1:0]          claim,
  input  logic [1:0]          consume,
  output logic [1:0][255:0]   lead_beat0,
  output logic [1:0][255:0]   lead_beat1,
  output logic [1:0]          lead_valid1,
  output logic [1:0]          lead_early1,
  output logic [1:0][2:0]     lead_slot,
  output logic [1:0][3:0]     lead_index,
  output logic [1:0][2:0]     claim_slot,
  output logic                order_push,
  input  logic [3:0]          order_tail,

  input  logic [7:0]          release_slots,

  output logic                ev_pkt_in,
  output logic                ev_sop_in_packet,
  output logic                ev_stray_beat,
  output logic                ev_drop,
  output logic [3:0]          slots_used
);

  logic         valid_q;
  logic         ready_q;
  logic         ready_at_capture_q;
  logic [255:0] data_q;
  logic         sop_q;
  logic         eop_q;
  logic [4:0]   empty_q;

  logic         open_q;
  logic [2:0]   open_slot_q;
  logic [3:0]   open_beats_q;

  logic [7:0]      live_q;
  logic [7:0][3:0] count_q;
  logic [7:0]      closed_q;
  logic [7:0][8:0] length_q;
  logic [7:0]      done_q;
  logic [7:0]      free_now;

  logic [7:0][2:0] wait_q;
  logic [2:0]      wait_read_q;
  logic [2:0]      wait_write_q;
  logic [3:0]      wait_level_q;

  logic         taken;
  logic         start;
  logic         stray;
  logic         cut;
  logic [2:0]   free_slot;
  logic [2:0]   slot;
  logic [3:0]   beats_before;
  logic [3:0]   beats_after;
  logic         write;
  logic [8:0]   length;
  logic [255:0] masked;
  logic [7:0]   live_next;
  logic [3:0]   used_next;
  logic         ready_next;
  logic         wait_empty;
  logic         push;
  logic         pop;
  logic         next_valid;
  logic [2:0]   next_slot;
  logic         next_take;

  logic [1:0]             entry_has_q;
  logic [1:0][2:0]        entry_slot_q;
  logic [1:0][3:0]        entry_index_q;
  logic [1:0][1:0][255:0] entry_beat_q;
  logic [1:0][1:0]        entry_valid_q;
  logic                   entry_older_q;
  logic [1:0]             claimed_q;
  logic [1:0]             claim_owner_q;

  logic [1:0]             taking;
  logic [1:0]             entry_live;
  logic [1:0][2:0]        entry_slot;
  logic [1:0][1:0]        fill_valid;
  logic [1:0][1:0]        early_valid;
  logic [1:0][1:0][255:0] fill_data;
  logic [1:0]             claimable;
  logic                   oldest;
  logic [1:0]             chosen;
  logic [1:0]             holds;
  logic [1:0][3:0]        held_entry_q;
  logic [1:0]             freed;
  logic [1:0][1:0]        need;

  // Register the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      ready_at_capture_q <= 1'b0;
    end else begin
      valid_q <= pkt_valid;
      ready_at_capture_q <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_q) begin
      data_q <= pkt_data;
      sop_q <= pkt_sop;
      eop_q <= pkt_eop;
      empty_q <= pkt_empty;
    end
  end

  assign pkt_ready = ready_q;

  // Classify the beat
  assign taken = valid_q & ready_at_capture_q;
  assign start = taken & sop_q;
  assign cut = start & open_q;
  assign stray = taken & ~sop_q & ~open_q;

  // Find the lowest free slot
  always_comb begin
    free_slot = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (!live_q[s]) begin
        free_slot = 3'(s);
      end
    end
  end

  assign slot = start ? free_slot : open_slot_q;
  assign beats_before = start ? 4'd0 : open_beats_q;
  assign beats_after = (beats_before == 4'd9) ? 4'd9 : beats_before + 4'd1;
  assign write = taken & (start | open_q) & (beats_before < 4'd8);

  // Count the bytes, saturating at the buffer size
  always_comb begin
    if (beats_after > 4'd8) begin
      length = 9'd256;
    end else if (eop_q) begin
      length = {beats_after, 5'd0} - {4'd0, empty_q};
    end else begin
      length = {beats_after, 5'd0};
    end
  end

  // Zero the bytes past the end
  for (genvar i = 0; i < 32; i++) begin : g_mask
    assign masked[8*i +: 8] = (eop_q && (6'(i) + {1'b0, empty_q}) >= 6'd32) ? 8'd0 : data_q[8*i +: 8];
  end

  assign beat_valid = write;
  assign beat_slot = slot;
  assign beat_index = beats_before[2:0];
  assign beat_data = masked;

  // Track the open packet
  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= 1'b0;
    end else if (taken && (start || open_q)) begin
      open_q <= ~eop_q;
    end
  end

  always_ff @(posedge clk) begin
    if (taken && (start || open_q)) begin
      open_slot_q <= slot;
      open_beats_q <= beats_after;
    end
  end

  // Keep the slot table
  // A slot is freed once its vector has left and its packet has closed, in either order. A freed
  // slot is cleared at once, so a packet that takes it never sees the old counts.
  assign free_now = (done_q | release_slots) & closed_q;

  always_comb begin
    live_next = live_q & ~free_now;
    if (start) begin
      live_next[free_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live_q <= '0;
      done_q <= '0;
    end else begin
      live_q <= live_next;
      done_q <= (done_q | release_slots) & ~free_now;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
      closed_q <= '0;
      length_q <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (free_now[s]) begin
          count_q[s] <= 4'd0;
          closed_q[s] <= 1'b0;
        end
      end
      if (cut) begin
        closed_q[open_slot_q] <= 1'b1;
      end
      if (taken && (start || open_q)) begin
        length_q[slot] <= length;
        closed_q[slot] <= eop_q;
        if (write) begin
          count_q[slot] <= beats_after;
        end
      end
    end
  end

  assign slot_count = count_q;
  assign slot_closed = closed_q;
  assign slot_length = length_q;

  // Tell the contexts what the table takes in this cycle
  assign update_valid = taken & (start | open_q);
  assign update_slot = slot;
  assign update_closed = eop_q;
  assign update_length = length;
  assign cut_valid = cut;
  assign cut_slot = open_slot_q;

  // Queue packets for the contexts
  assign wait_empty = (wait_level_q == 4'd0);
  assign next_valid = ~wait_empty | start;
  assign next_slot = wait_empty ? free_slot : wait_q[wait_read_q];
  assign pop = next_take & ~wait_empty;
  assign push = start & ~(next_take & wait_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_read_q <= 3'd0;
      wait_write_q <= 3'd0;
      wait_level_q <= 4'd0;
    end else begin
      if (pop) begin
        wait_read_q <= wait_read_q + 3'd1;
      end
      if (push) begin
        wait_write_q <= wait_write_q + 3'd1;
      end
      wait_level_q <= wait_level_q + {3'd0, push} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      wait_q[wait_write_q] <= free_slot;
    end
  end

  // Keep the lead beats of the next two packets
  // A context claims the older entry when it issues a packet's first row read and takes the beats
  // at the end of that L1, so each packet goes to the context that is free first.
  assign next_take = next_valid & ~&entry_has_q;
  assign taking[0] = next_take & ~entry_has_q[0];
  assign taking[1] = next_take & entry_has_q[0];
  assign order_push = next_take;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    assign entry_live[e] = entry_has_q[e] | taking[e];
    assign entry_slot[e] = entry_has_q[e] ? entry_slot_q[e] : next_slot;

    for (genvar b = 0; b < 2; b++) begin : g_beat
      logic read_hit;
      logic bypass_hit;
      logic zero;

      assign read_hit = read_valid & (read_slot_q == entry_slot[e]) & (read_beat_q == 3'(b));
      assign bypass_hit = write & (slot == entry_slot[e]) & (beats_before == 4'(b));
      assign zero = closed_q[entry_slot[e]] & (count_q[entry_slot[e]] <= 4'(b));
      assign fill_valid[e][b] = entry_valid_q[e][b] | (entry_live[e] & (read_hit | bypass_hit | zero));
      assign early_valid[e][b] = entry_valid_q[e][b] | (entry_has_q[e] & (read_hit | zero));

      always_comb begin
        if (entry_valid_q[e][b]) begin
          fill_data[e][b] = entry_beat_q[e][b];
        end else if (read_hit) begin
          fill_data[e][b] = read_data;
        end else if (bypass_hit) begin
          fill_data[e][b] = masked;
        end else begin
          fill_data[e][b] = '0;
        end
      end
    end

    assign freed[e] = consume[claim_owner_q[e]] & claimed_q[e];
    assign claimable[e] = entry_live[e] & ~claimed_q[e] & fill_valid[e][0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_has_q <= '0;
      entry_valid_q <= '0;
      claimed_q <= '0;
      entry_older_q <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (freed[e]) begin
          entry_has_q[e] <= 1'b0;
          entry_valid_q[e] <= '0;
          claimed_q[e] <= 1'b0;
        end else begin
          entry_has_q[e] <= entry_live[e];
          entry_valid_q[e] <= fill_valid[e] & {2{entry_live[e]}};
          if (claim[0] && chosen[0] == 1'(e) && !holds[0]) begin
            claimed_q[e] <= 1'b1;
          end
          if (claim[1] && chosen[1] == 1'(e) && !holds[1]) begin
            claimed_q[e] <= 1'b1;
          end
        end
      end
      if (taking[0]) begin
        entry_older_q <= entry_has_q[1] & ~freed[1];
      end else if (taking[1]) begin
        entry_older_q <= ~(entry_has_q[0] & ~freed[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      entry_beat_q[e] <= fill_data[e];
      if (taking[e]) begin
        entry_slot_q[e] <= next_slot;
        entry_index_q[e] <= order_tail;
      end
      if (claim[0] && chosen[0] == 1'(e) && !holds[0]) begin
        claim_owner_q[e] <= 1'b0;
      end
      if (claim[1] && chosen[1] == 1'(e) && !holds[1]) begin
        claim_owner_q[e] <= 1'b1;
      end
    end
  end

  // Offer each context the older claimable entry
  assign oldest = (entry_has_q[0] & entry_has_q[1]) ? entry_older_q : entry_has_q[1];

  for (genvar c = 0; c < 2; c++) begin : g_lead
    logic [1:0] mine;

    assign mine[0] = claimed_q[0] & (claim_owner_q[0] == 1'(c));
    assign mine[1] = claimed_q[1] & (claim_owner_q[1] == 1'(c));
    assign holds[c] = |mine;
    assign chosen[c] = claimable[oldest] ? oldest : ~oldest;
    assign claim_slot[c] = entry_slot[chosen[c]];
    assign lead_ready[c] = holds[c] | (|claimable);

    // Note the claimed entry in four copies
    // Each copy selects a quarter of the 512 lead bits, because one flop would drive them all
    // across the block.
    always_ff @(posedge clk) begin
      if (claim[c] && !holds[c]) begin
        held_entry_q[c] <= {4{chosen[c]}};
      end
    end

    for (genvar q = 0; q < 4; q++) begin : g_quarter
      assign lead_beat0[c][64*q +: 64] = entry_beat_q[held_entry_q[c][q]][0][64*q +: 64];
      assign lead_beat1[c][64*q +: 64] = fill_data[held_entry_q[c][q]][1][64*q +: 64];
    end

    assign lead_valid1[c] = fill_valid[held_entry_q[c][0]][1];
    assign lead_early1[c] = early_valid[held_entry_q[c][0]][1];
    assign lead_slot[c] = entry_slot_q[held_entry_q[c][0]];
    assign lead_index[c] = entry_index_q[held_entry_q[c][0]];
  end

  // Fetch missing lead beats of held entries when no context reads
  // The address is 0 when no read is asked for, so the top merges it with the contexts' by OR.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      for (int b = 0; b < 2; b++) begin
        need[e][b] = entry_has_q[e] & ~early_valid[e][b] & (4'(b) < count_q[entry_slot_q[e]]);
      end
    end
    read_request = 1'b0;
    read_slot = 3'd0;
    read_beat = 3'd0;
    for (int k = 3; k >= 0; k--) begin
      if (need[(k < 2) ? oldest : ~oldest][k % 2] && !read_busy) begin
        read_request = 1'b1;
        read_slot = entry_slot_q[(k < 2) ? oldest : ~oldest];
        read_beat = 3'(k % 2);
      end
    end
  end

  // Close the port a cycle ahead
  // A beat may be on the pins while this is computed, so one more slot is kept in reserve when the
  // port is open. Slots freed in this cycle count from the next one, to keep the egress off this
  // path.
  assign used_next = slots_used + {3'd0, start};

  assign ready_next = ~rst_early & cfg_enable & (used_next <= (ready_q ? 4'd6 : 4'd7));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // Report events
  assign ev_pkt_in = start;
  assign ev_sop_in_packet = cut;
  assign ev_stray_beat = stray;
  assign ev_drop = stray;

  always_comb begin
    slots_used = 4'd0;
    for (int s = 0; s < 8; s++) begin
      slots_used = slots_used + {3'd0, live_q[s]};
    end
  end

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

  // Check the slot reserve
  slot_available: assert property (
    @(posedge clk) disable iff (!checks_on || rst)
    start |-> !live_q[free_slot]
  ) else $error("packet start with no free slot");

endmodule
