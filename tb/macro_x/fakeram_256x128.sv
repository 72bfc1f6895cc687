// Four-state model of fakeram_256x128

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];
  longint       reads = 0;
  longint       writes = 0;
  longint       idle_cycles = 0;
  longint       unknown_controls = 0;

  // Start with unknown contents and read data
  initial begin
    foreach (memory[word]) begin
      memory[word] = 'x;
    end
    rd_out = 'x;
  end

  // Give read data only for a read, unknown after a write or an idle cycle
  // An unknown enable, write or address spoils the read data, and the addressed word (or every
  // word) when a write cannot be ruled out.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= memory[addr_in];
      reads <= reads + 1;
    end else begin
      rd_out <= 'x;
      idle_cycles <= idle_cycles + (ce_in === 1'b0);
    end

    if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      memory[addr_in] <= wd_in;
      writes <= writes + 1;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      unknown_controls <= unknown_controls + 1;
      if (!$isunknown(addr_in)) begin
        memory[addr_in] <= 'x;
      end else begin
        foreach (memory[word]) begin
          memory[word] <= 'x;
        end
      end
    end
  end

  // Report the accesses
  final begin
    $display("macro_x: %m: %0d reads, %0d writes, %0d idle cycles, %0d cycles with unknown controls",
             reads, writes, idle_cycles, unknown_controls);
  end

endmodule
