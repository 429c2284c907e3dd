// Doppler FFT, 32 points

module fft32 (
  input  logic               clk,
  input  logic               in_first,
  input  logic signed [12:0] in_real,
  input  logic signed [12:0] in_imag,
  output logic signed [17:0] out_real,
  output logic signed [17:0] out_imag
);

  // Offset each stage by the spans and output registers before it
  function automatic logic [4:0] stage_offset(int stage);
    int offset;
    offset = 0;
    for (int m = 1; m < stage; m++) begin
      offset = offset + (32 >> m) + 1;
    end
    return 5'(offset);
  endfunction

  function automatic logic signed [11:0] twiddle_cos(logic [3:0] k);
    case (k)
      4'd0:    return 12'sd1024;
      4'd1:    return 12'sd1004;
      4'd2:    return 12'sd946;
      4'd3:    return 12'sd851;
      4'd4:    return 12'sd724;
      4'd5:    return 12'sd569;
      4'd6:    return 12'sd392;
      4'd7:    return 12'sd200;
      4'd8:    return 12'sd0;
      4'd9:    return -12'sd200;
      4'd10:   return -12'sd392;
      4'd11:   return -12'sd569;
      4'd12:   return -12'sd724;
      4'd13:   return -12'sd851;
      4'd14:   return -12'sd946;
      default: return -12'sd1004;
    endcase
  endfunction

  // Tabulate cos - sin
  function automatic logic signed [11:0] twiddle_difference(logic [3:0] k);
    case (k)
      4'd0:    return 12'sd1024;
      4'd1:    return 12'sd804;
      4'd2:    return 12'sd554;
      4'd3:    return 12'sd282;
      4'd4:    return 12'sd0;
      4'd5:    return -12'sd282;
      4'd6:    return -12'sd554;
      4'd7:    return -12'sd804;
      4'd8:    return -12'sd1024;
      4'd9:    return -12'sd1204;
      4'd10:   return -12'sd1338;
      4'd11:   return -12'sd1420;
      4'd12:   return -12'sd1448;
      4'd13:   return -12'sd1420;
      4'd14:   return -12'sd1338;
      default: return -12'sd1204;
    endcase
  endfunction

  // Tabulate cos + sin
  function automatic logic signed [11:0] twiddle_sum(logic [3:0] k);
    case (k)
      4'd0:    return 12'sd1024;
      4'd1:    return 12'sd1204;
      4'd2:    return 12'sd1338;
      4'd3:    return 12'sd1420;
      4'd4:    return 12'sd1448;
      4'd5:    return 12'sd1420;
      4'd6:    return 12'sd1338;
      4'd7:    return 12'sd1204;
      4'd8:    return 12'sd1024;
      4'd9:    return 12'sd804;
      4'd10:   return 12'sd554;
      4'd11:   return 12'sd282;
      4'd12:   return 12'sd0;
      4'd13:   return -12'sd282;
      4'd14:   return -12'sd554;
      default: return -12'sd804;
    endcase
  endfunction

  logic [4:0] phase;
  logic [4:0] phase_now;

  logic signed [17:0] link_real [0:5];
  logic signed [17:0] link_imag [0:5];

  // Count positions from the first sample
  assign phase_now = in_first ? 5'd0 : phase;

  always_ff @(posedge clk) begin
    phase <= phase_now + 5'd1;
  end

  assign link_real[0] = 18'(in_real);
  assign link_imag[0] = 18'(in_imag);

  for (genvar m = 1; m <= 5; m++) begin : g_stage
    localparam int SPAN = 32 >> m;
    localparam int COUNT_BITS = 6 - m;
    localparam int IN_WIDTH = 12 + m;
    localparam int WIDTH = 13 + m;
    localparam int ROTATE_CYCLES = (m <= 3) ? 4 : (m == 4) ? 2 : 1;
    localparam int LINE_LENGTH = SPAN - ROTATE_CYCLES;
    localparam logic [4:0] OFFSET = stage_offset(m);

    logic [4:0] local_phase;
    logic [COUNT_BITS-1:0] position;
    logic second_half;
    logic [3:0] twiddle;

    logic signed [IN_WIDTH-1:0] b_real;
    logic signed [IN_WIDTH-1:0] b_imag;
    logic signed [WIDTH-1:0] a_real;
    logic signed [WIDTH-1:0] a_imag;
    logic signed [WIDTH-1:0] path_real;
    logic signed [WIDTH-1:0] path_imag;
    logic signed [WIDTH-1:0] rotated_real;
    logic signed [WIDTH-1:0] rotated_imag;
    logic signed [WIDTH-1:0] result_real;
    logic signed [WIDTH-1:0] result_imag;

    // Locate the input sample in its group of two spans
    assign local_phase = phase_now - OFFSET;
    assign position = local_phase[COUNT_BITS-1:0];
    assign second_half = position[COUNT_BITS-1];

    // Index the twiddle of a difference
    if (m < 5) begin : g_twiddle
      assign twiddle = second_half ? 4'(position[COUNT_BITS-2:0]) << (m - 1) : 4'd0;
    end else begin : g_no_twiddle
      assign twiddle = 4'd0;
    end

    assign b_real = link_real[m-1][IN_WIDTH-1:0];
    assign b_imag = link_imag[m-1][IN_WIDTH-1:0];

    // Add and subtract
    always_comb begin
      if (second_half) begin
        path_real = a_real - WIDTH'(b_real);
        path_imag = a_imag - WIDTH'(b_imag);
      end else begin
        path_real = WIDTH'(b_real);
        path_imag = WIDTH'(b_imag);
      end
    end

    always_ff @(posedge clk) begin
      if (second_half) begin
        result_real <= a_real + WIDTH'(b_real);
        result_imag <= a_imag + WIDTH'(b_imag);
      end else begin
        result_real <= a_real;
        result_imag <= a_imag;
      end
    end

    assign link_real[m] = 18'(result_real);
    assign link_imag[m] = 18'(result_imag);

    // Rotate at the head of the delay path
    if (m <= 2) begin : g_general
      logic signed [WIDTH-1:0] r1;
      logic signed [WIDTH-1:0] j1;
      logic [3:0] k1;
      logic signed [WIDTH:0] u2;
      logic signed [WIDTH-1:0] r2;
      logic signed [WIDTH-1:0] j2;
      logic [3:0] k2;
      logic signed [WIDTH+12:0] product_u;
      logic signed [WIDTH+11:0] product_j;
      logic signed [WIDTH+11:0] product_r;
      logic signed [WIDTH+13:0] sum_real;
      logic signed [WIDTH+13:0] sum_imag;

      // Multiply three times: C(r + j) - j(C - S) and C(r + j) - r(C + S)
      assign sum_real = (WIDTH + 14)'(product_u) - (WIDTH + 14)'(product_j) + (WIDTH + 14)'(512);
      assign sum_imag = (WIDTH + 14)'(product_u) - (WIDTH + 14)'(product_r) + (WIDTH + 14)'(512);

      always_ff @(posedge clk) begin
        r1 <= path_real;
        j1 <= path_imag;
        k1 <= twiddle;
        u2 <= (WIDTH + 1)'(r1) + (WIDTH + 1)'(j1);
        r2 <= r1;
        j2 <= j1;
        k2 <= k1;
        product_u <= twiddle_cos(k2) * u2;
        product_j <= twiddle_difference(k2) * j2;
        product_r <= twiddle_sum(k2) * r2;
        rotated_real <= WIDTH'(sum_real >>> 10);
        rotated_imag <= WIDTH'(sum_imag >>> 10);
      end
    end else if (m == 3) begin : g_eighth
      logic signed [WIDTH-1:0] r1;
      logic signed [WIDTH-1:0] j1;
      logic [1:0] select1;
      logic signed [WIDTH:0] u2;
      logic signed [WIDTH:0] v2;
      logic signed [WIDTH-1:0] r2;
      logic signed [WIDTH-1:0] j2;
      logic [1:0] select2;
      logic signed [WIDTH+11:0] product_u;
      logic signed [WIDTH+11:0] product_v;
      logic signed [WIDTH-1:0] r3;
      logic signed [WIDTH-1:0] j3;
      logic [1:0] select3;
      logic signed [WIDTH+12:0] round_u;
      logic signed [WIDTH+12:0] round_v;
      logic signed [WIDTH+12:0] round_minus_u;

      // Rotate by 0, 4, 8 or 12, where C and S are 724 in magnitude at 4 and 12
      assign round_u = product_u + 512;
      assign round_v = product_v + 512;
      assign round_minus_u = 512 - product_u;

      always_ff @(posedge clk) begin
        r1 <= path_real;
        j1 <= path_imag;
        select1 <= twiddle[3:2];
        u2 <= (WIDTH + 1)'(r1) + (WIDTH + 1)'(j1);
        v2 <= (WIDTH + 1)'(j1) - (WIDTH + 1)'(r1);
        r2 <= r1;
        j2 <= j1;
        select2 <= select1;
        product_u <= 12'sd724 * u2;
        product_v <= 12'sd724 * v2;
        r3 <= r2;
        j3 <= j2;
        select3 <= select2;
        case (select3)
          2'd0: begin
            rotated_real <= r3;
            rotated_imag <= j3;
          end
          2'd1: begin
            rotated_real <= WIDTH'(round_u >>> 10);
            rotated_imag <= WIDTH'(round_v >>> 10);
          end
          2'd2: begin
            rotated_real <= j3;
            rotated_imag <= -r3;
          end
          default: begin
            rotated_real <= WIDTH'(round_v >>> 10);
            rotated_imag <= WIDTH'(round_minus_u >>> 10);
          end
        endcase
      end
    end else if (m == 4) begin : g_quarter
      logic signed [WIDTH-1:0] r1;
      logic signed [WIDTH-1:0] j1;
      logic swap1;

      // Rotate by 0 or 8, an exact quarter turn
      always_ff @(posedge clk) begin
        r1 <= path_real;
        j1 <= path_imag;
        swap1 <= twiddle[3];
        if (swap1) begin
          rotated_real <= j1;
          rotated_imag <= -r1;
        end else begin
          rotated_real <= r1;
          rotated_imag <= j1;
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        rotated_real <= path_real;
        rotated_imag <= path_imag;
      end
    end

    // Delay the rest of the span
    if (LINE_LENGTH > 0) begin : g_line
      logic signed [WIDTH-1:0] line_real [0:LINE_LENGTH-1];
      logic signed [WIDTH-1:0] line_imag [0:LINE_LENGTH-1];

      always_ff @(posedge clk) begin
        line_real[0] <= rotated_real;
        line_imag[0] <= rotated_imag;
        for (int i = 1; i < LINE_LENGTH; i++) begin
          line_real[i] <= line_real[i-1];
          line_imag[i] <= line_imag[i-1];
        end
      end

      assign a_real = line_real[LINE_LENGTH-1];
      assign a_imag = line_imag[LINE_LENGTH-1];
    end else begin : g_direct
      assign a_real = rotated_real;
      assign a_imag = rotated_imag;
    end
  end

  assign out_real = link_real[5];
  assign out_imag = link_imag[5];

endmodule
