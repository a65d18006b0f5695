module srch_result (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  rec_valid,
  input  logic [63:0] rec_data [2],
  output logic [1:0]  rec_ready,

  output logic [63:0] res_data,
  output logic        res_valid,
  input  logic        res_ready
);

  // the choice uses registered state only, so res_ready reaches nothing but the load enables
  logic load;
  logic pick_one;
  logic last_one;

  assign load = !res_valid || res_ready;
  assign pick_one = rec_valid[1] && (!rec_valid[0] || !last_one);
  assign rec_ready[0] = load && rec_valid[0] && !pick_one;
  assign rec_ready[1] = load && pick_one;

  always_ff @(posedge clk)
    if (!rst_n) begin
      res_valid <= 1'b0;
      last_one <= 1'b1;
    end else if (load) begin
      res_valid <= rec_valid != 2'b00;
      if (rec_valid != 2'b00)
        last_one <= pick_one;
    end

  always_ff @(posedge clk)
    if (load)
      res_data <= pick_one ? rec_data[1] : rec_data[0];

endmodule
