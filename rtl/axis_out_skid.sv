// Edge output queue that drives a stream from flops and takes its input on credit.
module axis_out_skid #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,         // a power of two
  parameter int READY_STAGES = 0   // registers in_ready passes on its way to the source
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,       // registered credit, see below
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready,
  output logic             out_taken       // a beat was transferred in the previous cycle
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]      storage [DEPTH];
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;
  logic [POINTER_BITS:0] used;
  logic                  empty;
  logic                  advance;

  assign used = write_pointer - read_pointer;
  assign empty = (used == '0);

  // out_ready is used only as the enable of the output register and the read pointer,
  // so that it meets nothing but flops at the edge.
  assign advance = out_ready || !out_valid;

  // LANDING REGISTER
  // The beat comes over a long wire, so it is registered once before the write select
  // spreads it over the queue.
  logic             land_valid;
  logic [WIDTH-1:0] land_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      land_valid <= 1'b0;
    end else begin
      land_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    land_data <= in_data;
  end

  // QUEUE
  always_ff @(posedge clk) begin
    if (land_valid) begin
      storage[write_pointer[POINTER_BITS-1:0]] <= land_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + (POINTER_BITS+1)'(land_valid);
      if (advance && !empty) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  // The output data is reset as well, so that last and user bits are known after reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_taken <= 1'b0;
    end else begin
      out_taken <= out_valid && out_ready;
      if (advance) begin
        out_valid <= !empty;
      end
      // An empty queue entry was never written, so it is not loaded.
      if (advance && !empty) begin
        out_data <= storage[read_pointer[POINTER_BITS-1:0]];
      end
    end
  end

  // CREDIT
  // The source registers its beat before the long wire to the edge, so beyond the beats
  // on in_valid and in the landing register, one can be sent in each of the next two
  // cycles. Each register on the way back to the source lets one more beat arrive.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= 32'(used) + 32'(land_valid) + 32'(in_valid) <= DEPTH - 2 - READY_STAGES;
    end
  end

endmodule
