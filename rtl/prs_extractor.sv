// Field extractor

module prs_extractor
  import prs_pkg::*;
(
  input  logic [511:0] window,
  input  select_t      field,
  output logic [31:0]  value
);

  logic [543:0] wire_order;
  logic [31:0]  shifted;
  logic [31:0]  width_mask;

  // Put byte 0 first and pad past the window end
  for (genvar i = 0; i < 64; i++) begin : g_byte
    assign wire_order[543-8*i -: 8] = window[8*i +: 8];
  end

  assign wire_order[31:0] = 32'd0;

  // Right-align the field
  assign shifted = 32'(wire_order >> field.right_shift);
  assign width_mask = 32'hFFFF_FFFF >> (5'd31 - field.width_m1);

  // Select packet bits or the constant
  always_comb begin
    if (field.constant) begin
      value = {26'd0, field.constant_value};
    end else if (field.outside) begin
      value = 32'd0;
    end else begin
      value = shifted & width_mask;
    end
  end

endmodule
