// FFT unit testbench

module fft32_tb;

  localparam int MAX_SAMPLES = 4096;

  logic clk = 1'b0;
  logic in_first;
  logic signed [12:0] in_real;
  logic signed [12:0] in_imag;
  logic signed [17:0] out_real;
  logic signed [17:0] out_imag;

  logic [31:0] stimulus [0:MAX_SAMPLES-1];
  logic [35:0] expected [0:MAX_SAMPLES-1];

  string directory;
  int sequences;
  int errors;

  fft32 dut (
    .clk      (clk),
    .in_first (in_first),
    .in_real  (in_real),
    .in_imag  (in_imag),
    .out_real (out_real),
    .out_imag (out_imag)
  );

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "FAIL: no +vectors=DIR");
    end
    if (!$value$plusargs("sequences=%d", sequences)) begin
      sequences = 32;
    end
    $readmemh({directory, "/fft_in.hex"}, stimulus);
    $readmemh({directory, "/fft_out.hex"}, expected);
    $display("fft32: %0d sequences of 32 points", sequences);

    errors = 0;
    in_first = 1'b0;
    in_real = '0;
    in_imag = '0;

    // idle cycles with junk in the pipeline
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      in_real <= 13'(i * 97);
      in_imag <= 13'(-i * 51);
    end

    // stream every sequence back to back, then compare the output stream
    fork
      begin
        for (int n = 0; n < 32 * sequences; n++) begin
          @(negedge clk);
          in_first <= (n == 0);
          in_real <= stimulus[n][12:0];
          in_imag <= stimulus[n][28:16];
        end
        @(negedge clk);
        in_first <= 1'b0;
        in_real <= 13'sd1234;
        in_imag <= -13'sd777;
      end
      begin
        @(negedge clk);
        repeat (35) @(negedge clk);
        for (int n = 0; n < 32 * sequences; n++) begin
          @(negedge clk);
          if ({out_imag, out_real} !== expected[n]) begin
            if (errors < 10) begin
              $display("mismatch at output %0d: got (%0d, %0d), expected (%0d, %0d)", n,
                       out_real, out_imag, $signed(expected[n][17:0]), $signed(expected[n][35:18]));
            end
            errors++;
          end
        end
      end
    join

    if (errors == 0) begin
      $display("fft32: %0d outputs match", 32 * sequences);
      $display("PASS");
    end else begin
      $display("fft32: %0d mismatches", errors);
      $display("FAIL");
    end
    $finish;
  end

endmodule
