// Combiner against the reference model's vectors, with gaps and back-to-back tones.
module combiner_tb;

  localparam int COUNT = 400;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         beat_valid = 1'b0;
  logic         beat_estimate = 1'b0;
  logic [127:0] beat_data = '0;
  logic [3:0]   beat_side = '0;
  logic         obs_valid;
  logic [63:0]  obs_data;
  logic [3:0]   obs_side;

  logic [319:0] vectors [COUNT];
  int           received = 0;
  int           errors = 0;
  string        path;

  always #0.339ns clk = !clk;

  combiner #(
    .SIDE (4)
  ) dut (
    .clk           (clk),
    .reset         (reset),
    .beat_valid    (beat_valid),
    .beat_estimate (beat_estimate),
    .beat_data     (beat_data),
    .beat_side     (beat_side),
    .obs_valid     (obs_valid),
    .obs_data      (obs_data),
    .obs_side      (obs_side)
  );

  // CHECK
  always @(posedge clk) begin
    if (!reset && obs_valid) begin
      if (received >= COUNT) begin
        $display("extra observation %h", obs_data);
        errors++;
      end else begin
        if (obs_data !== vectors[received][63:0] || obs_side !== 4'(received)) begin
          $display("tone %0d: got %h side %0d, expected %h", received, obs_data, obs_side, vectors[received][63:0]);
          errors++;
        end
        received++;
      end
    end
  end

  // STIMULUS
  task automatic send(input logic estimate, input logic [127:0] data, input int tone);
    beat_valid <= 1'b1;
    beat_estimate <= estimate;
    beat_data <= data;
    beat_side <= 4'(tone);
    @(posedge clk);
    beat_valid <= 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/top_units/combiner_vectors.hex";
    end
    $readmemh(path, vectors);
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    @(posedge clk);
    for (int n = 0; n < COUNT; n++) begin
      send(1'b1, vectors[n][319:192], n);
      if (n % 7 == 3) begin
        repeat (n % 3) @(posedge clk);
      end
      send(1'b0, vectors[n][191:64], n);
      if (n % 5 == 1) begin
        repeat (2) @(posedge clk);
      end
    end
    repeat (12) @(posedge clk);
    if (errors == 0 && received == COUNT) begin
      $display("BENCH PASS");
    end else begin
      $display("received %0d of %0d, %0d errors", received, COUNT, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20us;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
