// Edge output buffer that drives a stream from flops.
module axis_out_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             advance;

  assign in_ready = !spare_valid;
  assign advance = out_ready || !out_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      spare_valid <= 1'b1;
    end
  end

  // The output data is reset as well, so that last and user bits are known after reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_data <= '0;
    end else if (advance) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && in_valid && in_ready) begin
      spare_data <= in_data;
    end
  end

endmodule
