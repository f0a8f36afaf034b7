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
  logic                  load;           // the queue's head moves into an output register
  logic                  take;           // the beat on the port is transferred

  assign used = write_pointer - read_pointer;
  assign empty = (used == '0);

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
      if (load) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // OUTPUT PAIR
  // Two output registers take turns at the port, in the order they were filled.
  // out_ready reaches only the two valid flags, the port select and out_taken: which
  // register fills next, and whether the queue is read, follow from flops alone, so a
  // port input drives no wide enable. The register on the port is always the older
  // one, so the port shows no beat while both are empty.
  logic [WIDTH-1:0] pair_data [2];
  logic [1:0]       pair_valid;
  logic             show;            // register on the port
  logic             fill;            // register that fills next

  assign out_valid = pair_valid[show];
  assign out_data  = pair_data[show];
  assign take      = out_valid && out_ready;
  // An empty queue entry was never written, so it is not loaded.
  assign load      = !empty && !pair_valid[fill];

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= '0;
      show <= 1'b0;
      fill <= 1'b0;
      out_taken <= 1'b0;
    end else begin
      out_taken <= take;
      for (int i = 0; i < 2; i++) begin
        if (load && fill == 1'(i)) begin
          pair_valid[i] <= 1'b1;
        end else if (take && show == 1'(i)) begin
          pair_valid[i] <= 1'b0;
        end
      end
      if (take) begin
        show <= !show;
      end
      if (load) begin
        fill <= !fill;
      end
    end
  end

  // The output data is reset as well, so that last and user bits are known after reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_data[0] <= '0;
      pair_data[1] <= '0;
    end else if (load) begin
      pair_data[fill] <= storage[read_pointer[POINTER_BITS-1:0]];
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
