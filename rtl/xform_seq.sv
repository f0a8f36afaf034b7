// Three nested counters that step through one access stream of a pass.
module xform_seq (
  input  logic       clk,
  input  logic       rst,
  input  logic       start,
  input  logic [4:0] limit0,       // innermost count
  input  logic [2:0] limit1,
  input  logic [8:0] limit2,       // outermost count
  input  logic [4:0] gap,          // idle cycles after each innermost run
  output logic       valid,
  output logic [4:0] index0,
  output logic [2:0] index1,
  output logic [8:0] index2,
  output logic [9:0] step,
  output logic [1:0] step_bank,    // step mod 3
  output logic [7:0] step_row,     // step div 3
  output logic       last
);

  logic end0;
  logic end1;
  logic end2;
  assign end0 = (index0 == limit0 - 5'd1);
  assign end1 = (index1 == limit1 - 3'd1);
  assign end2 = (index2 == limit2 - 9'd1);
  assign last = valid & end0 & end1 & end2;

  logic [4:0] idle;
  logic       running;
  assign valid = running & (idle == 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      idle    <= '0;
      index0 <= '0;
      index1 <= '0;
      index2 <= '0;
      step   <= '0;
      step_bank <= '0;
      step_row  <= '0;
    end else if (start) begin
      running <= 1'b1;
      idle    <= '0;
      index0 <= '0;
      index1 <= '0;
      index2 <= '0;
      step   <= '0;
      step_bank <= '0;
      step_row  <= '0;
    end else if (running && idle != 5'd0) begin
      idle <= idle - 5'd1;
    end else if (running) begin
      step <= step + 10'd1;
      step_bank <= (step_bank == 2'd2) ? 2'd0 : step_bank + 2'd1;
      if (step_bank == 2'd2) begin
        step_row <= step_row + 8'd1;
      end
      if (last) begin
        running <= 1'b0;
      end
      if (end0) begin
        idle <= gap;
        index0 <= '0;
        if (end1) begin
          index1 <= '0;
          index2 <= end2 ? 9'd0 : index2 + 9'd1;
        end else begin
          index1 <= index1 + 3'd1;
        end
      end else begin
        index0 <= index0 + 5'd1;
      end
    end
  end

endmodule
