// Header buffer

module prs_header_buffer (
  input  logic         clk,
  input  logic         rst,
`ifdef PRS_RF_CLOCK_GATES
  input  logic         scan_en,
`endif
  input  logic         write_enable,
  input  logic [2:0]   write_slot,
  input  logic [2:0]   write_beat,
  input  logic [255:0] write_data,
  input  logic         read_enable,
  input  logic [2:0]   read_slot,
  input  logic [2:0]   read_beat,
  output logic         read_valid,
  output logic [2:0]   read_slot_q,
  output logic [2:0]   read_beat_q,
  output logic [255:0] read_data
);

  // Four banks of 64 beat bits
  prs_rf_64x64 u_bank [3:0] (
    .clk           (clk),
`ifdef PRS_RF_CLOCK_GATES
    .scan_en       (scan_en),
`endif
    .write_enable  (write_enable),
    .write_address ({write_slot, write_beat}),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  ({read_slot, read_beat}),
    .read_data     (read_data)
  );

  // Tag the read word
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_slot_q <= read_slot;
      read_beat_q <= read_beat;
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

  // Check the port rule
  same_cycle_read: assert property (
    @(posedge clk) disable iff (!checks_on || rst)
    !(read_enable && write_enable && read_slot == write_slot && read_beat == write_beat)
  ) else $error("header buffer read of the beat being written");

endmodule
