// Ping-pong buffer control

module pingpong_ctrl #(
  parameter int NUM_DELAYS = acq_pkg::NUM_DELAYS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               segment_end,
  input  logic [6:0]         segment,
  input  logic signed [12:0] dump_i0,
  input  logic signed [12:0] dump_q0,
  input  logic signed [12:0] dump_i1,
  input  logic signed [12:0] dump_q1,
  input  logic               fft_start,
  input  logic               fft_buffer,
  output logic [1:0]         buffer_enable,
  output logic [1:0]         buffer_write,
  output logic [8:0]         buffer_addr0,
  output logic [8:0]         buffer_addr1,
  output logic [63:0]        buffer_wdata,
  input  logic [63:0]        buffer_rdata0,
  input  logic [63:0]        buffer_rdata1,
  output logic               fft_first,
  output logic signed [12:0] fft_real,
  output logic signed [12:0] fft_imag
);

  localparam int PAIRS = (NUM_DELAYS + 1) / 2;
  localparam int READS = 32 * NUM_DELAYS;

  logic write_active;
  logic write_buffer;
  logic [4:0] write_segment;
  logic [3:0] write_pair;
  logic [8:0] write_addr;

  logic read_active;
  logic read_buffer;
  logic [9:0] read_count;
  logic [8:0] read_addr;

  logic [1:0] first_pipe;
  logic [1:0] half_pipe;
  logic [1:0] buffer_pipe;

  logic [51:0] read_word0;
  logic [51:0] read_word1;
  logic [51:0] read_word;
  logic [25:0] read_value;

  // Write one segment's dump, two delays a word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_buffer <= 1'b0;
      write_segment <= '0;
      write_pair <= '0;
    end else if (clear) begin
      write_active <= 1'b0;
    end else if (segment_end) begin
      write_active <= 1'b1;
      write_buffer <= segment[5];
      write_segment <= segment[4:0];
      write_pair <= '0;
    end else if (write_active) begin
      write_active <= (write_pair != 4'(PAIRS - 1));
      write_pair <= write_pair + 4'd1;
    end
  end

  assign write_addr = {write_segment, write_pair};
  assign buffer_wdata = {16'(dump_q1), 16'(dump_i1), 16'(dump_q0), 16'(dump_i0)};

  // Read a block delay by delay, segments in order within a delay
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_buffer <= 1'b0;
      read_count <= '0;
    end else if (clear) begin
      read_active <= 1'b0;
    end else if (fft_start) begin
      read_active <= 1'b1;
      read_buffer <= fft_buffer;
      read_count <= '0;
    end else if (read_active) begin
      read_active <= (read_count != 10'(READS - 1));
      read_count <= read_count + 10'd1;
    end
  end

  assign read_addr = {read_count[4:0], read_count[9:6]};

  // Drive the SRAMs
  for (genvar k = 0; k < 2; k++) begin : g_buffer
    assign buffer_write[k] = write_active && (write_buffer == 1'(k));
    assign buffer_enable[k] = buffer_write[k] || (read_active && (read_buffer == 1'(k)));
  end

  assign buffer_addr0 = buffer_write[0] ? write_addr : read_addr;
  assign buffer_addr1 = buffer_write[1] ? write_addr : read_addr;

  // Register the SRAM outputs
  always_ff @(posedge clk) begin
    read_word0 <= {buffer_rdata0[60:48], buffer_rdata0[44:32], buffer_rdata0[28:16], buffer_rdata0[12:0]};
    read_word1 <= {buffer_rdata1[60:48], buffer_rdata1[44:32], buffer_rdata1[28:16], buffer_rdata1[12:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pipe <= '0;
    end else if (clear) begin
      first_pipe <= '0;
    end else begin
      first_pipe <= {first_pipe[0], read_active && (read_count == 10'd0)};
    end
  end

  always_ff @(posedge clk) begin
    half_pipe <= {half_pipe[0], read_count[5]};
    buffer_pipe <= {buffer_pipe[0], read_buffer};
  end

  // Pick the delay out of its word
  assign read_word = buffer_pipe[1] ? read_word1 : read_word0;
  assign read_value = half_pipe[1] ? read_word[51:26] : read_word[25:0];

  assign fft_first = first_pipe[1];
  assign fft_real = read_value[12:0];
  assign fft_imag = read_value[25:13];

endmodule
