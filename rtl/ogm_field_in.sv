// Field stream input slice

module ogm_field_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fld_valid,
  input  logic [159:0] fld_data,
  output logic         fld_ready,
  output logic         out_valid,
  output logic [159:0] out_data,
  input  logic         out_ready
);

  ogm_slice #(.WIDTH(160)) u_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fld_valid),
    .in_data   (fld_data),
    .in_ready  (fld_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

endmodule
