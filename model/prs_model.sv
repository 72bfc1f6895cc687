// Maturin-PRS reference model

package prs_model_pkg;

  localparam int ROWS = 256;
  localparam int ROW_BITS = 512;
  localparam int DESCRIPTORS = 12;
  localparam int CONTAINERS = 48;
  localparam int BUFFER_BYTES = 256;
  localparam int WINDOW_BYTES = 64;
  localparam int MAX_STATES = 32;
  localparam logic [7:0] END_STATE = 8'd255;

  typedef logic [ROW_BITS-1:0] row_t;

  // Lay out a descriptor and a result
  typedef struct packed {
    logic [1:0] stack;
    logic       constant;
    logic [5:0] dest;
    logic [2:0] shift;
    logic [4:0] width_m1;
    logic [5:0] offset;
  } descriptor_t;

  typedef struct {
    logic [895:0] data;
    logic [31:0]  hdr_valid;
    logic         error;
    logic         key_past_end;
    logic         state_limit;
    logic         beyond_buffer;
    logic         stack_overflow;
    logic         sop_in_packet;
    int           states;
    logic [7:0]   path [MAX_STATES];
  } result_t;

  // Read the fields of a row
  function automatic logic [4:0] key_offset(row_t row);
    return row[4:0];
  endfunction

  function automatic logic [2:0] key_shift(row_t row);
    return row[8:6];
  endfunction

  function automatic logic [15:0] key_value(row_t row, int i);
    return row[9+40*i +: 16];
  endfunction

  function automatic logic [15:0] key_mask(row_t row, int i);
    return row[25+40*i +: 16];
  endfunction

  function automatic logic [7:0] entry_next(row_t row, int i);
    return row[41+40*i +: 8];
  endfunction

  function automatic logic [7:0] default_next(row_t row);
    return row[176:169];
  endfunction

  function automatic logic [4:0] len_offset(row_t row);
    return row[181:177];
  endfunction

  function automatic logic [7:0] len_mask(row_t row);
    return row[190:183];
  endfunction

  function automatic logic [5:0] len_add(row_t row);
    return row[196:191];
  endfunction

  function automatic logic [1:0] len_shift(row_t row);
    return row[198:197];
  endfunction

  function automatic logic [31:0] valid_set(row_t row);
    return row[230:199];
  endfunction

  function automatic logic [1:0] stack_advance(row_t row);
    return row[232:231];
  endfunction

  function automatic descriptor_t descriptor(row_t row, int j);
    return descriptor_t'(row[236+23*j +: 23]);
  endfunction

  // Place the containers in hv_data
  function automatic int container_lsb(int c);
    if (c < 16)
      return 8 * c;
    if (c < 32)
      return 128 + 16 * (c - 16);
    return 384 + 32 * (c - 32);
  endfunction

  function automatic int container_width(int c);
    if (c < 16)
      return 8;
    if (c < 32)
      return 16;
    return 32;
  endfunction

  class prs_model;
    row_t       rows [ROWS];
    logic [7:0] start_state;
    logic [4:0] state_limit;
    logic [5:0] stack_limit;
    bit         revision_b0;

    protected logic [7:0] packet [BUFFER_BYTES];
    protected int         length;

    function new();
      foreach (rows[r])
        rows[r] = '0;
      start_state = 8'd0;
      state_limit = 5'd16;
      stack_limit = 6'h2A;
      revision_b0 = 0;
    endfunction

    // Read a packet byte, 0 past the length or the buffer
    protected function logic [7:0] packet_byte(int n);
      if (n < 0 || n >= length || n >= BUFFER_BYTES)
        return 8'h00;
      return packet[n];
    endfunction

    // Read a packet byte inside the state's window
    protected function logic [7:0] window_byte(int n, int window_end);
      if (n >= window_end)
        return 8'h00;
      return packet_byte(n);
    endfunction

    protected function logic [15:0] read_key(int address, int shift, int window_end);
      logic [23:0] bits;
      bits = {window_byte(address, window_end), window_byte(address + 1, window_end),
              window_byte(address + 2, window_end)};
      return 16'(bits >> (8 - shift));
    endfunction

    protected function logic [31:0] read_field(int address, int shift, int width, int window_end);
      logic [39:0] bits;
      logic [39:0] value;
      bits = {window_byte(address, window_end), window_byte(address + 1, window_end),
              window_byte(address + 2, window_end), window_byte(address + 3, window_end),
              window_byte(address + 4, window_end)};
      value = bits >> (40 - shift - width);
      return 32'(value & ((40'd1 << width) - 40'd1));
    endfunction

    protected function int stack_limit_of(int stack);
      return int'(stack_limit[2*(stack-1) +: 2]);
    endfunction

    // Parse one packet, ignoring bytes past the buffer
    function result_t parse(logic [7:0] bytes [], int packet_length);
      result_t    result;
      int         base;
      int         state;
      int         limit;
      int         counts [4];
      row_t       row;
      logic [15:0] key;
      int         key_address;
      int         next;
      int         header_length;
      int         window_end;

      foreach (packet[n])
        packet[n] = (n < bytes.size()) ? bytes[n] : 8'h00;
      length = packet_length;

      result.data = '0;
      result.hdr_valid = '0;
      result.error = 1'b0;
      result.key_past_end = 1'b0;
      result.state_limit = 1'b0;
      result.beyond_buffer = 1'b0;
      result.stack_overflow = 1'b0;
      result.sop_in_packet = 1'b0;
      result.states = 0;
      foreach (result.path[s])
        result.path[s] = END_STATE;

      base = 0;
      state = int'(start_state);
      limit = (state_limit == 5'd0) ? 1 : int'(state_limit);
      counts = '{0, 0, 0, 0};

      forever begin
        row = rows[state];
        result.path[result.states] = 8'(state);
        result.states++;

        // Select the key and the next state, the first state seeing only the first beat
        window_end = 32 * (base / 32) + WINDOW_BYTES;
        key_address = base + int'(key_offset(row));
        key = read_key(key_address, int'(key_shift(row)), result.states == 1 ? 32 : window_end);
        if (key_address >= length && key_address < BUFFER_BYTES)
          result.key_past_end = 1'b1;
        next = int'(default_next(row));
        for (int i = 3; i >= 0; i--) begin
          if (key_mask(row, i) != 16'h0 && ((key ^ key_value(row, i)) & key_mask(row, i)) == 16'h0)
            next = int'(entry_next(row, i));
        end

        // Take the default branch on a key past the end in the B0 stepping
        if (revision_b0 && key_address >= length && key_address < BUFFER_BYTES)
          next = int'(default_next(row));

        // Compute the header length
        header_length = ((int'(window_byte(base + int'(len_offset(row)), window_end)) & int'(len_mask(row)))
                         + int'(len_add(row))) << len_shift(row);

        // Extract the fields with the counts of this state
        for (int j = 0; j < DESCRIPTORS; j++) begin
          descriptor_t field;
          int container;
          logic overflow;
          logic beyond;
          logic [31:0] value;
          field = descriptor(row, j);
          if (field.dest >= 6'(CONTAINERS))
            continue;
          container = int'(field.dest) + counts[field.stack];
          overflow = field.stack != 2'd0 && counts[field.stack] >= stack_limit_of(int'(field.stack));
          beyond = !field.constant && base + int'(field.offset) >= BUFFER_BYTES;
          if (overflow) begin
            result.stack_overflow = 1'b1;
            result.error = 1'b1;
          end
          if (beyond) begin
            result.beyond_buffer = 1'b1;
            result.error = 1'b1;
          end
          if (overflow || beyond || container >= CONTAINERS)
            continue;
          if (field.constant)
            value = 32'(field.offset);
          else
            value = read_field(base + int'(field.offset), int'(field.shift),
                               int'(field.width_m1) + 1, window_end);
          for (int b = 0; b < container_width(container); b++)
            result.data[container_lsb(container) + b] = value[b];
        end

        result.hdr_valid |= valid_set(row);
        if (stack_advance(row) != 2'd0 && counts[stack_advance(row)] < 3)
          counts[stack_advance(row)]++;

        // End the parse on the first condition that holds
        if (next == int'(END_STATE))
          break;
        if (result.states >= limit) begin
          result.state_limit = 1'b1;
          result.error = 1'b1;
          break;
        end
        if (base + header_length >= BUFFER_BYTES || key_address >= BUFFER_BYTES) begin
          result.beyond_buffer = 1'b1;
          result.error = 1'b1;
          break;
        end

        base += header_length;
        state = next;
      end
      return result;
    endfunction

    // Parse a packet cut short by a pkt_sop, which keeps hv_error as parsed
    function result_t parse_cut(logic [7:0] bytes [], int packet_length);
      result_t result;
      result = parse(bytes, packet_length);
      result.sop_in_packet = 1'b1;
      return result;
    endfunction
  endclass

endpackage
