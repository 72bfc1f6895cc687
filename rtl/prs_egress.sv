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
  output logic [2:0]                 tail_index,
  output logic [2:0]                 head_index,

  input  logic [1:0]                 offer,
  input  logic [1:0][2:0]            offer_index,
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
    SOURCE_SECOND,
    SOURCE_CONTEXT0,
    SOURCE_CONTEXT1
  } source_t;

  logic                       head_valid_q;
  logic [VECTOR_BITS-1:0]     head_data_q;
  logic [VALID_BITS-1:0]      head_hdr_valid_q;
  logic                       head_error_q;

  logic                       second_valid_q;
  logic [2:0]                 second_index_q;
  logic [VECTOR_BITS-1:0]     second_data_q;
  logic [VALID_BITS-1:0]      second_hdr_valid_q;
  logic                       second_error_q;

  logic                       ready_q;
  logic                       head_valid_last_q;
  logic                       head_error_last_q;
  source_t                    source_last_q;
  logic [2:0]                 source_slot_last_q;
  logic [3:0]                 read_q;
  logic [3:0]                 write_q;

  logic                       sent_last;
  logic                       loaded_last;
  logic [3:0]                 read_now;
  logic [2:0]                 head;
  logic [2:0]                 after_head;
  logic                       second_valid;
  logic [1:0]                 offer_now;
  source_t                    source;
  logic                       head_load;
  logic [1:0]                 second_take;
  logic                       second_load;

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
    source_slot_last_q <= (source == SOURCE_CONTEXT1) ? offer_slot[1] : offer_slot[0];
  end

  assign sent_last = ready_q & head_valid_last_q;
  assign loaded_last = (ready_q | ~head_valid_last_q) & (source_last_q != SOURCE_NONE);
  assign read_now = read_q + {3'd0, sent_last};
  assign head = read_now[2:0];
  assign after_head = head + 3'd1;
  assign second_valid = second_valid_q & ~(loaded_last & source_last_q == SOURCE_SECOND);
  assign offer_now[0] = offer[0] & ~(loaded_last & source_last_q == SOURCE_CONTEXT0);
  assign offer_now[1] = offer[1] & ~(loaded_last & source_last_q == SOURCE_CONTEXT1);

  // Find the vector that the head takes next
  always_comb begin
    source = SOURCE_NONE;
    if (head_valid_q) begin
      if (second_valid && second_index_q == after_head) begin
        source = SOURCE_SECOND;
      end
    end else if (second_valid && second_index_q == head) begin
      source = SOURCE_SECOND;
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
        SOURCE_SECOND: begin
          head_data_q <= second_data_q;
          head_hdr_valid_q <= second_hdr_valid_q;
          head_error_q <= second_error_q;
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

  // Park the vector after the head
  assign second_take[0] = ~second_valid & offer_now[0] & (offer_index[0] == after_head);
  assign second_take[1] = ~second_valid & offer_now[1] & (offer_index[1] == after_head);
  assign second_load = |second_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid_q <= 1'b0;
    end else begin
      second_valid_q <= second_valid | second_load;
    end
  end

  always_ff @(posedge clk) begin
    if (second_load) begin
      second_index_q <= second_take[1] ? offer_index[1] : offer_index[0];
      second_data_q <= second_take[1] ? offer_data[1] : offer_data[0];
      second_hdr_valid_q <= second_take[1] ? offer_valid[1] : offer_valid[0];
      second_error_q <= second_take[1] ? offer_error[1] : offer_error[0];
    end
  end

  // Acknowledge the contexts and free their slots
  assign taken[0] = second_take[0] | (loaded_last & source_last_q == SOURCE_CONTEXT0);
  assign taken[1] = second_take[1] | (loaded_last & source_last_q == SOURCE_CONTEXT1);

  always_comb begin
    release_slots = '0;
    for (int c = 0; c < 2; c++) begin
      if (second_take[c]) begin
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
      read_q <= 4'd0;
      write_q <= 4'd0;
    end else begin
      read_q <= read_now;
      write_q <= write_q + {3'd0, push};
    end
  end

  // Give the contexts the head as registered
  // It trails the head by the vector sent in the last cycle, which only makes a context's check
  // stricter, and keeps hv_ready's flip-flop off the table address.
  assign tail_index = write_q[2:0];
  assign head_index = read_q[2:0];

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
    (write_q - read_now) <= 4'd8
  ) else $error("more than eight packets in flight");

endmodule
