// Parse state table

module prs_state_table (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

  // Four banks of 128 row bits
  prs_sram_256x128 u_bank [3:0] (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
