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

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic                    taken;          // beat taken in the previous cycle
  logic [WIDTH-1:0]        taken_data;
  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   count_next;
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
  assign pop = out_valid && out_ready;
  assign count_next = count + COUNT_BITS'(taken) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (taken) begin
      storage[write_pointer] <= taken_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      count <= count_next;
      if (taken) begin
        write_pointer <= (32'(write_pointer) == DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (32'(read_pointer) == DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  assign out_valid = (count != '0);
  assign out_data = storage[read_pointer];

  // READY
  // A beat offered in this cycle is not known until the next one, so count it as taken.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= 32'(count_next) + 32'(in_ready) <= DEPTH - 1;
    end
  end

endmodule
