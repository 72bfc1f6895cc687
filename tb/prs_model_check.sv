// Reference model against hand-computed vectors

package prs_model_check_pkg;

  import prs_model_pkg::*;
  import prs_tb_pkg::*;

  typedef struct {
    int          container;
    logic [31:0] value;
  } expected_field_t;

  function automatic int compare(string name, result_t result, expected_field_t fields [],
                                 logic [31:0] hdr_valid, logic error, int states);
    logic [895:0] data;
    int failures;
    data = '0;
    foreach (fields[f])
      for (int b = 0; b < container_width(fields[f].container); b++)
        data[container_lsb(fields[f].container) + b] = fields[f].value[b];
    failures = 0;
    if (result.data !== data) begin
      $display("ERROR: model check %s: data\n  got  %h\n  want %h", name, result.data, data);
      failures++;
    end
    if (result.hdr_valid !== hdr_valid || result.error !== error || result.states != states) begin
      $display("ERROR: model check %s: valid %h error %b states %0d, want %h %b %0d", name,
               result.hdr_valid, result.error, result.states, hdr_valid, error, states);
      failures++;
    end
    return failures;
  endfunction

  function automatic int check_model();
    prs_model model;
    logic [7:0] frame [];
    logic [7:0] bytes [];
    result_t result;
    int failures;
    row_builder row;

    model = new();
    build_stack_table(model);
    model.start_state = S_ETH;
    failures = 0;

    // Parse Ethernet, IPv4, TCP
    frame = '{8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h88, 8'h99, 8'hAA, 8'hBB,
              8'h08, 8'h00,
              8'h45, 8'h00, 8'h00, 8'h32, 8'h12, 8'h34, 8'h40, 8'h00, 8'h40, 8'h06, 8'hAB, 8'hCD,
              8'hC0, 8'hA8, 8'h00, 8'h01, 8'h0A, 8'h00, 8'h00, 8'h02,
              8'h30, 8'h39, 8'h00, 8'h50, 8'h00, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00,
              8'h50, 8'h18, 8'hFF, 8'hFF, 8'h12, 8'h34, 8'h00, 8'h00,
              8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A};
    result = model.parse(frame, 64);
    failures += compare("ipv4 tcp", result, '{
      '{16, 32'h0011}, '{32, 32'h2233_4455}, '{17, 32'h6677}, '{33, 32'h8899_AABB}, '{18, 32'h0800},
      '{0, 32'h4}, '{1, 32'h5}, '{2, 32'h00}, '{21, 32'h0032}, '{22, 32'h1234}, '{23, 32'h4000},
      '{3, 32'h40}, '{4, 32'h06}, '{27, 32'hABCD}, '{37, 32'hC0A8_0001}, '{41, 32'h0A00_0002},
      '{24, 32'h3039}, '{25, 32'h0050}, '{42, 32'h1}, '{43, 32'h0}, '{6, 32'h5}, '{5, 32'h18},
      '{26, 32'hFFFF}, '{28, 32'h1234}, '{29, 32'h0}, '{15, 32'd6}},
      32'h8000_0421, 1'b0, 3);
    if (result.data[143:128] !== 16'h0011 || result.data[415:384] !== 32'h2233_4455
        || result.data[39:32] !== 8'h06 || result.data[127:120] !== 8'd6) begin
      $display("ERROR: model check: container placement");
      failures++;
    end

    // Cut the same frame to 20 bytes, so that the IPv4 key lies past the end
    result = model.parse(frame, 20);
    failures += compare("short", result, '{
      '{16, 32'h0011}, '{32, 32'h2233_4455}, '{17, 32'h6677}, '{33, 32'h8899_AABB}, '{18, 32'h0800},
      '{0, 32'h4}, '{1, 32'h5}, '{21, 32'h0032}, '{22, 32'h1234}},
      32'h0000_0021, 1'b0, 2);
    if (result.key_past_end !== 1'b1) begin
      $display("ERROR: model check short: key past end not seen");
      failures++;
    end

    // Overflow a stack limit of two with three VLAN tags
    frame = '{8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77, 8'h88, 8'h99, 8'hAA, 8'hBB,
              8'h81, 8'h00,
              8'hA1, 8'h23, 8'h81, 8'h00,
              8'h44, 8'h56, 8'h81, 8'h00,
              8'h27, 8'h89, 8'h08, 8'h00,
              8'h45, 8'h00, 8'h00, 8'h32, 8'h12, 8'h34, 8'h40, 8'h00, 8'h40, 8'h11, 8'hAB, 8'hCD,
              8'hC0, 8'hA8, 8'h00, 8'h01, 8'h0A, 8'h00, 8'h00, 8'h02,
              8'h30, 8'h39, 8'h00, 8'h35, 8'h00, 8'h10, 8'hBE, 8'hEF,
              8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    result = model.parse(frame, 60);
    failures += compare("three tags", result, '{
      '{16, 32'h0011}, '{32, 32'h2233_4455}, '{17, 32'h6677}, '{33, 32'h8899_AABB}, '{18, 32'h8100},
      '{19, 32'hA123}, '{9, 32'h5}, '{20, 32'h4456}, '{10, 32'h2},
      '{0, 32'h4}, '{1, 32'h5}, '{2, 32'h00}, '{21, 32'h0032}, '{22, 32'h1234}, '{23, 32'h4000},
      '{3, 32'h40}, '{4, 32'h11}, '{27, 32'hABCD}, '{37, 32'hC0A8_0001}, '{41, 32'h0A00_0002},
      '{24, 32'h3039}, '{25, 32'h0035}, '{26, 32'h0010}, '{28, 32'hBEEF}, '{15, 32'd17}},
      32'h8000_0827, 1'b1, 6);
    if (result.stack_overflow !== 1'b1) begin
      $display("ERROR: model check three tags: no stack overflow");
      failures++;
    end

    // Check the window, a constant on a stack, a narrow container and the state limit
    row = new();
    row.fixed_length(40);
    row.otherwise(8'h31);
    row.advance(1);
    model.rows[8'h30] = row.bits;
    row = new();
    row.fixed_length(8);
    row.otherwise(8'h30);
    row.field(0, 54, 24, 40, 4);
    row.constant(1, 42, 0, 1);
    row.field(2, 63, 8, 3);
    row.field(3, 0, 12, 2);
    model.rows[8'h31] = row.bits;
    model.start_state = 8'h30;
    model.state_limit = 5'd2;
    bytes = new[120];
    foreach (bytes[n])
      bytes[n] = 8'(n);
    bytes[40] = 8'h12;
    bytes[41] = 8'h34;
    bytes[94] = 8'h5A;
    bytes[95] = 8'hC3;
    bytes[96] = 8'hFF;
    result = model.parse(bytes, 120);
    failures += compare("window", result, '{
      '{40, 32'h00AC_3000}, '{1, 32'd42}, '{3, 32'h00}, '{2, 32'h23}},
      32'h0, 1'b1, 2);
    if (result.state_limit !== 1'b1) begin
      $display("ERROR: model check window: state limit not seen");
      failures++;
    end

    // Read the first key from the first beat alone
    row = new();
    row.key(31);
    row.entry(0, 16'hAB00, 16'hFFFF, 8'h33);
    row.otherwise(END_STATE);
    row.fixed_length(4);
    model.rows[8'h32] = row.bits;
    row = new();
    row.otherwise(END_STATE);
    row.valid(32'h0000_0020);
    model.rows[8'h33] = row.bits;
    model.start_state = 8'h32;
    model.state_limit = 5'd16;
    bytes[31] = 8'hAB;
    bytes[32] = 8'hCD;
    result = model.parse(bytes, 120);
    failures += compare("first key", result, '{'{0, 32'h0}}, 32'h0000_0020, 1'b0, 2);

    // Branch on a key past the end as read in A0, and by default in B0
    row = new();
    row.key(20);
    row.entry(0, 16'h0000, 16'hFFFF, 8'h35);
    row.otherwise(8'h36);
    model.rows[8'h34] = row.bits;
    for (int leaf = 0; leaf < 2; leaf++) begin
      row = new();
      row.otherwise(END_STATE);
      row.valid(32'h2 << leaf);
      model.rows[8'h35 + 8'(leaf)] = row.bits;
    end
    model.start_state = 8'h34;
    result = model.parse(bytes, 16);
    failures += compare("key past end, A0", result, '{'{0, 32'h0}}, 32'h0000_0002, 1'b0, 2);
    model.revision_b0 = 1;
    result = model.parse(bytes, 16);
    failures += compare("key past end, B0", result, '{'{0, 32'h0}}, 32'h0000_0004, 1'b0, 2);

    if (failures == 0)
      $display("model check: 7 hand-computed packets agree");
    return failures;
  endfunction

endpackage
