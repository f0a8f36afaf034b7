// SECDED encoder against the model's code words, decoder with every single and double error.
module secded_tb;

  localparam int COUNT = 256;

  logic [38:0] words [COUNT];
  logic [31:0] data;
  logic [38:0] encoded;
  logic [38:0] received;
  logic [31:0] decoded;
  logic        corrected;
  logic        erased;
  int          errors = 0;
  int          singles = 0;
  int          doubles = 0;
  string       path;

  secded_encode u_encode (
    .data (data),
    .word (encoded)
  );

  secded_decode u_decode (
    .word      (received),
    .data      (decoded),
    .corrected (corrected),
    .erased    (erased)
  );

  task automatic expect_result(input logic [31:0] value, input logic want_corrected, input logic want_erased, input string what);
    #1ns;
    if (decoded !== value || corrected !== want_corrected || erased !== want_erased) begin
      if (errors < 10) begin
        $display("%s: word %h gave %h corrected %b erased %b", what, received, decoded, corrected, erased);
      end
      errors++;
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/top_units/secded_vectors.hex";
    end
    $readmemh(path, words);
    for (int n = 0; n < COUNT; n++) begin
      data = words[n][31:0];
      #1ns;
      if (encoded !== words[n]) begin
        $display("encode %h gave %h, model %h", data, encoded, words[n]);
        errors++;
      end

      // CLEAN
      received = encoded;
      expect_result(data, 1'b0, 1'b0, "clean");

      // SINGLE ERRORS
      for (int first = 0; first < 39; first++) begin
        received = encoded ^ (39'd1 << first);
        expect_result(data, 1'b1, 1'b0, "single");
        singles++;
      end

      // DOUBLE ERRORS
      for (int first = 0; first < 39; first += 1 + n % 3) begin
        for (int second = first + 1; second < 39; second += 1 + n % 5) begin
          received = encoded ^ (39'd1 << first) ^ (39'd1 << second);
          expect_result(32'd0, 1'b0, 1'b1, "double");
          doubles++;
        end
      end
    end
    $display("%0d single and %0d double errors checked", singles, doubles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
