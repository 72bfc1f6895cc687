// Extraction crossbar of one context

module prs_crossbar
  import prs_pkg::*;
#(
  parameter int EXTRACTORS = 6
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [511:0]               window,
  input  field_t [EXTRACTORS-1:0]    fields,
  input  logic                       select,
  output logic [CONTAINERS-1:0]      write_enable,
  output logic [VECTOR_BITS-1:0]     write_data
);

  logic [EXTRACTORS-1:0][31:0] value;
  logic [EXTRACTORS-1:0][31:0] value_q;
  logic [EXTRACTORS-1:0][5:0]  container_q;
  logic [EXTRACTORS-1:0]       write_q;

  // Select the fields
  for (genvar j = 0; j < EXTRACTORS; j++) begin : u_extractor
    prs_extractor u_field (
      .window (window),
      .field  (fields[j].select),
      .value  (value[j])
    );
  end

  // Register the selections
  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= '0;
    end else begin
      for (int j = 0; j < EXTRACTORS; j++) begin
        write_q[j] <= select & fields[j].write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select) begin
      value_q <= value;
      for (int j = 0; j < EXTRACTORS; j++) begin
        container_q[j] <= fields[j].container;
      end
    end
  end

  // Route each selection to its container, the higher extractor winning
  for (genvar c = 0; c < CONTAINERS; c++) begin : g_container
    localparam int LSB = container_lsb(c);
    localparam int WIDTH = container_width(c);

    logic             hit;
    logic [WIDTH-1:0] data;

    always_comb begin
      hit = 1'b0;
      data = '0;
      for (int j = 0; j < EXTRACTORS; j++) begin
        if (write_q[j] && container_q[j] == 6'(c)) begin
          hit = 1'b1;
          data = value_q[j][WIDTH-1:0];
        end
      end
    end

    assign write_enable[c] = hit;
    assign write_data[LSB +: WIDTH] = data;
  end

endmodule
