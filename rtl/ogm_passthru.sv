// Pass-through pipeline stage

module ogm_passthru (
  input  logic         clk,
  input  logic [575:0] d,
  output logic [575:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
