// Maturin-PRS datapath package

package prs_pkg;

  // Header vector
  localparam int CONTAINERS = 48;
  localparam int VECTOR_BITS = 896;
  localparam int VALID_BITS = 32;

  // Parse table row
  localparam int DESCRIPTOR_BITS = 23;
  localparam int DESCRIPTOR_LSB = 236;
  localparam logic [7:0] END_STATE = 8'hFF;

  localparam int KEY_OFFSET_LSB = 0;
  localparam int KEY_SHIFT_LSB = 6;
  localparam int KEY_VALUE_LSB = 9;
  localparam int KEY_MASK_LSB = 25;
  localparam int KEY_NEXT_LSB = 41;
  localparam int KEY_ENTRY_PITCH = 40;
  localparam int DEFAULT_NEXT_LSB = 169;
  localparam int LENGTH_OFFSET_LSB = 177;
  localparam int LENGTH_MASK_LSB = 183;
  localparam int LENGTH_ADD_LSB = 191;
  localparam int LENGTH_SHIFT_LSB = 197;
  localparam int VALID_SET_LSB = 199;
  localparam int STACK_ADVANCE_LSB = 231;

  // Descriptor as stored in the row
  typedef struct packed {
    logic [1:0] stack_index;
    logic       constant;
    logic [5:0] dest;
    logic [2:0] shift;
    logic [4:0] width_m1;
    logic [5:0] offset;
  } descriptor_t;

  // Field select of a descriptor resolved in L1
  typedef struct packed {
    logic       constant;
    logic [5:0] constant_value;
    logic       outside;
    logic [9:0] right_shift;
    logic [4:0] width_m1;
  } select_t;

  // Descriptor resolved in L1 with the state's base and stack counts
  typedef struct packed {
    logic       write;
    logic [5:0] container;
    select_t    select;
    logic       overflow;
    logic       beyond;
  } field_t;

  // Container placement in the vector
  function automatic int container_lsb(int c);
    if (c < 16) begin
      return 8 * c;
    end
    if (c < 32) begin
      return 128 + 16 * (c - 16);
    end
    return 384 + 32 * (c - 32);
  endfunction

  function automatic int container_width(int c);
    if (c < 16) begin
      return 8;
    end
    if (c < 32) begin
      return 16;
    end
    return 32;
  endfunction

endpackage
