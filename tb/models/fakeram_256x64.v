module fakeram_256x64 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] memory [0:255];
  integer    word;

  // Read data is defined only in the cycle after a read. A write that may hit an unknown word spoils the array.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else if (ce_in === 1'b0 || we_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end else begin
      for (word = 0; word < 256; word = word + 1)
        memory[word] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end
  end
endmodule
