// Simulation model of fakeram_256x64

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input       [7:0]  addr_in,
  input              we_in,
  input       [63:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [63:0] mem [0:255];

  // write replaces the row, read returns the row before the write
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

endmodule
