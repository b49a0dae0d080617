// Two-entry register slice

module ogm_slice #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             load_out;
  logic             skid_next;

  assign accept    = in_valid && in_ready;
  assign load_out  = !out_valid || out_ready;
  assign skid_next = !load_out && (skid_valid || accept);

  // Move control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready   <= 1'b0;
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      in_ready   <= !skid_next;
      skid_valid <= skid_next;
      if (load_out) begin
        out_valid <= skid_valid || accept;
      end
    end
  end

  // Move data, from the skid entry first
  always_ff @(posedge clk) begin
    if (load_out && skid_valid) begin
      out_data <= skid_data;
    end else if (load_out && accept) begin
      out_data <= in_data;
    end
    if (!load_out && accept) begin
      skid_data <= in_data;
    end
  end

endmodule
