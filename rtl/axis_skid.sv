// Edge input buffer whose ready leaves a flop and whose inputs meet only flops.
module axis_skid #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 3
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

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                    taken;          // beat taken in the previous cycle
  logic [WIDTH-1:0]        taken_data;
  logic [WIDTH-1:0]        storage [DEPTH];
  logic [COUNT_BITS-1:0]   count;
  logic                    pop;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      taken <= 1'b0;
    end else begin
      taken <= in_valid && in_ready;
    end
  end

  always_ff @(posedge clk) begin
    taken_data <= in_data;
  end

  // QUEUE
  // The head is always entry 0, so out_data leaves a flop and needs no read select.
  // A taken beat is written behind the last entry left after this cycle's pop.
  assign pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (taken && 32'(count) - 32'(pop) == i) begin
        storage[i] <= taken_data;
      end else if (pop && i < DEPTH - 1) begin
        storage[i] <= storage[(i < DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(taken) - COUNT_BITS'(pop);
    end
  end

  assign out_valid = (count != '0);
  assign out_data = storage[0];

  // READY
  // A beat offered in this cycle is not known until the next one, so count it as taken.
  // The pop of this cycle is left out, because the queue sits with its consumer and
  // in_ready at the edge; ready therefore recovers one cycle after a pop.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= 32'(count) + 32'(taken) + 32'(in_ready) <= DEPTH - 1;
    end
  end

endmodule
