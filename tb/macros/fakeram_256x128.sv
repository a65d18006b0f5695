module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // plain write, where the kit model ORs the new data into the word
  always_ff @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
  end

  // old data on a write, output held while ce_in is low
  always_ff @(posedge clk) begin
    if (ce_in)
      rd_out <= mem[addr_in];
  end

endmodule
