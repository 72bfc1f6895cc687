// Four-state model of fakeregfile_64x64

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];
  longint      reads = 0;
  longint      idle_cycles = 0;
  longint      collisions = 0;
  longint      unknown_controls = 0;
  logic        write_may_hit;

  // Start with unknown contents and read data
  initial begin
    foreach (memory[word]) begin
      memory[word] = 'x;
    end
    rdata_out = 'x;
  end

  // Write the masked bits, spoiling what an unknown control may reach
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      unknown_controls <= unknown_controls + 1;
      if (!$isunknown(waddr_in)) begin
        memory[waddr_in] <= 'x;
      end else begin
        foreach (memory[word]) begin
          memory[word] <= 'x;
        end
      end
    end
  end

  // Give read data only for a read that no write of the same edge may reach
  // Both ports run on one clock in this design, so wen_in and waddr_in are sampled here too.
  assign write_may_hit = wen_in !== 1'b0 && (waddr_in == raddr_in) !== 1'b0;

  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in) && !write_may_hit) begin
      rdata_out <= memory[raddr_in];
      reads <= reads + 1;
    end else begin
      rdata_out <= 'x;
      idle_cycles <= idle_cycles + (ren_in === 1'b0);
      collisions <= collisions + (ren_in === 1'b1 && write_may_hit);
    end
  end

  // Report the accesses
  final begin
    $display("macro_x: %m: %0d reads, %0d idle cycles, %0d reads of a word being written, %0d cycles with unknown controls",
             reads, idle_cycles, collisions, unknown_controls);
  end

endmodule
