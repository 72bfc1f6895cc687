// Header vector egress

module prs_egress
  import prs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  output logic                       hv_valid,
  input  logic                       hv_ready,
  output logic [VECTOR_BITS-1:0]     hv_data,
  output logic [VALID_BITS-1:0]      hv_hdr_valid,
  output logic                       hv_error,

  input  logic                       push,
  output logic [3:0]                 tail_index,
  output logic [3:0]                 head_index,

  input  logic [1:0]                 offer,
  input  logic [1:0][3:0]            offer_index,
  input  logic [1:0][2:0]            offer_slot,
  input  logic [1:0][VECTOR_BITS-1:0] offer_data,
  input  logic [1:0][VALID_BITS-1:0] offer_valid,
  input  logic [1:0]                 offer_error,
  output logic [1:0]                 taken,
  output logic [7:0]                 release_slots,

  output logic                       ev_hv_out,
  output logic                       ev_hv_error
);

  typedef enum logic [1:0] {
    SOURCE_NONE,
    SOURCE_PARKED,
    SOURCE_CONTEXT0,
    SOURCE_CONTEXT1
  } source_t;

  logic                       head_valid_q;
  logic [VECTOR_BITS-1:0]     head_data_q;
  logic [VALID_BITS-1:0]      head_hdr_valid_q;
  logic                       head_error_q;

  logic [1:0]                 parked_valid_q;
  logic [1:0][3:0]            parked_index_q;
  logic [1:0][VECTOR_BITS-1:0] parked_data_q;
  logic [1:0][VALID_BITS-1:0] parked_hdr_valid_q;
  logic [1:0]                 parked_error_q;

  logic                       ready_q;
  logic                       head_valid_last_q;
  logic                       head_error_last_q;
  source_t                    source_last_q;
  logic                       parked_last_q;
  logic [2:0]                 source_slot_last_q;
  logic [4:0]                 read_q;
  logic [4:0]                 write_q;

  logic                       sent_last;
  logic                       loaded_last;
  logic [4:0]                 read_now;
  logic [3:0]                 head;
  logic [3:0]                 after_head;
  logic [1:0]                 parked_valid;
  logic [1:0]                 offer_now;
  logic [1:0]                 offer_parks;
  source_t                    source;
  logic                       parked_source;
  logic                       head_load;
  logic [1:0][1:0]            park_take;
  logic [1:0]                 park_load;

  // Settle last cycle's transfer
  // The head register loads on hv_ready itself; everything else learns of the transfer through
  // the flip-flop on hv_ready, one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      head_valid_last_q <= 1'b0;
      source_last_q <= SOURCE_NONE;
    end else begin
      ready_q <= hv_ready;
      head_valid_last_q <= head_valid_q;
      source_last_q <= source;
    end
  end

  always_ff @(posedge clk) begin
    head_error_last_q <= head_error_q;
    parked_last_q <= parked_source;
    source_slot_last_q <= (source == SOURCE_CONTEXT1) ? offer_slot[1] : offer_slot[0];
  end

  assign sent_last = ready_q & head_valid_last_q;
  assign loaded_last = (ready_q | ~head_valid_last_q) & (source_last_q != SOURCE_NONE);
  assign read_now = read_q + {4'd0, sent_last};
  assign head = read_now[3:0];
  assign after_head = head + 4'd1;
  assign parked_valid[0] = parked_valid_q[0] & ~(loaded_last & source_last_q == SOURCE_PARKED & ~parked_last_q);
  assign parked_valid[1] = parked_valid_q[1] & ~(loaded_last & source_last_q == SOURCE_PARKED & parked_last_q);
  assign offer_now[0] = offer[0] & ~(loaded_last & source_last_q == SOURCE_CONTEXT0);
  assign offer_now[1] = offer[1] & ~(loaded_last & source_last_q == SOURCE_CONTEXT1);

  // Find the vector that the head takes next
  always_comb begin
    source = SOURCE_NONE;
    parked_source = 1'b0;
    if (head_valid_q) begin
      if (parked_valid[0] && parked_index_q[0] == after_head) begin
        source = SOURCE_PARKED;
      end else if (parked_valid[1] && parked_index_q[1] == after_head) begin
        source = SOURCE_PARKED;
        parked_source = 1'b1;
      end
    end else if (parked_valid[0] && parked_index_q[0] == head) begin
      source = SOURCE_PARKED;
    end else if (parked_valid[1] && parked_index_q[1] == head) begin
      source = SOURCE_PARKED;
      parked_source = 1'b1;
    end else if (offer_now[0] && offer_index[0] == head) begin
      source = SOURCE_CONTEXT0;
    end else if (offer_now[1] && offer_index[1] == head) begin
      source = SOURCE_CONTEXT1;
    end
  end

  // Load the head
  assign head_load = hv_ready | ~head_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
    end else if (head_load) begin
      head_valid_q <= (source != SOURCE_NONE);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      case (source)
        SOURCE_PARKED: begin
          head_data_q <= parked_data_q[parked_source];
          head_hdr_valid_q <= parked_hdr_valid_q[parked_source];
          head_error_q <= parked_error_q[parked_source];
        end
        SOURCE_CONTEXT1: begin
          head_data_q <= offer_data[1];
          head_hdr_valid_q <= offer_valid[1];
          head_error_q <= offer_error[1];
        end
        default: begin
          head_data_q <= offer_data[0];
          head_hdr_valid_q <= offer_valid[0];
          head_error_q <= offer_error[0];
        end
      endcase
    end
  end

  assign hv_valid = head_valid_q;
  assign hv_data = head_data_q;
  assign hv_hdr_valid = head_hdr_valid_q;
  assign hv_error = head_error_q;

  // Park the two vectors after the head
  // Either parking register takes either context, the first free one serving context 0 first.
  assign offer_parks[0] = offer_now[0] & (offer_index[0] == after_head || offer_index[0] == after_head + 4'd1);
  assign offer_parks[1] = offer_now[1] & (offer_index[1] == after_head || offer_index[1] == after_head + 4'd1);

  always_comb begin
    park_take = '0;
    if (!parked_valid[0]) begin
      if (offer_parks[0]) begin
        park_take[0][0] = 1'b1;
      end else if (offer_parks[1]) begin
        park_take[0][1] = 1'b1;
      end
    end
    if (!parked_valid[1]) begin
      if (offer_parks[0] && !park_take[0][0]) begin
        park_take[1][0] = 1'b1;
      end else if (offer_parks[1] && !park_take[0][1]) begin
        park_take[1][1] = 1'b1;
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_parked
    assign park_load[p] = |park_take[p];

    always_ff @(posedge clk) begin
      if (rst) begin
        parked_valid_q[p] <= 1'b0;
      end else begin
        parked_valid_q[p] <= parked_valid[p] | park_load[p];
      end
    end

    always_ff @(posedge clk) begin
      if (park_load[p]) begin
        parked_index_q[p] <= park_take[p][1] ? offer_index[1] : offer_index[0];
        parked_data_q[p] <= park_take[p][1] ? offer_data[1] : offer_data[0];
        parked_hdr_valid_q[p] <= park_take[p][1] ? offer_valid[1] : offer_valid[0];
        parked_error_q[p] <= park_take[p][1] ? offer_error[1] : offer_error[0];
      end
    end
  end

  // Acknowledge the contexts and free their slots
  assign taken[0] = park_take[0][0] | park_take[1][0] | (loaded_last & source_last_q == SOURCE_CONTEXT0);
  assign taken[1] = park_take[0][1] | park_take[1][1] | (loaded_last & source_last_q == SOURCE_CONTEXT1);

  always_comb begin
    release_slots = '0;
    for (int c = 0; c < 2; c++) begin
      if (park_take[0][c] || park_take[1][c]) begin
        release_slots[offer_slot[c]] = 1'b1;
      end
    end
    if (loaded_last && (source_last_q == SOURCE_CONTEXT0 || source_last_q == SOURCE_CONTEXT1)) begin
      release_slots[source_slot_last_q] = 1'b1;
    end
  end

  // Number the packets in arrival order
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 5'd0;
      write_q <= 5'd0;
    end else begin
      read_q <= read_now;
      write_q <= write_q + {4'd0, push};
    end
  end

  // Give the contexts the head as registered
  // It trails the head by the vector sent in the last cycle, which only makes a context's check
  // stricter, and keeps hv_ready's flip-flop off the table address.
  assign tail_index = write_q[3:0];
  assign head_index = read_q[3:0];

  // Report transfers
  assign ev_hv_out = sent_last;
  assign ev_hv_error = sent_last & head_error_last_q;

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

  // Check the order queue depth
  order_queue_depth: assert property (
    @(posedge clk) disable iff (!checks_on || rst)
    (write_q - read_now) <= 5'd9
  ) else $error("more than nine packets in flight");

endmodule
