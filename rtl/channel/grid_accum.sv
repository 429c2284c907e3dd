// Grid accumulation and peak

module grid_accum #(
  parameter int NUM_DELAYS = acq_pkg::NUM_DELAYS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               grid_start,
  input  logic [1:0]         grid_block,
  input  logic               pass_done,
  input  logic signed [17:0] fft_real,
  input  logic signed [17:0] fft_imag,
  input  logic               host_read,
  input  logic [8:0]         host_word,
  output logic               grid_enable,
  output logic               grid_write,
  output logic [8:0]         grid_addr,
  output logic [63:0]        grid_wdata,
  input  logic [63:0]        grid_rdata,
  output logic [63:0]        grid_word,
  output logic [31:0]        peak_value,
  output logic [4:0]         peak_delay,
  output logic [4:0]         peak_bin
);

  logic active;
  logic [4:0] position;
  logic [4:0] delay;
  logic [1:0] block;
  logic active_now;
  logic [4:0] position_now;
  logic [4:0] delay_now;
  logic [3:0] bin_now;

  logic [3:0] pair_valid;
  logic [8:0] pair_addr [0:4];
  logic read_valid;
  logic [8:0] read_addr;
  logic write_valid;
  logic [8:0] write_addr;

  logic [17:0] abs_real;
  logic [17:0] abs_imag;
  logic [17:0] larger;
  logic [17:0] smaller;
  logic [17:0] magnitude;
  logic [17:0] magnitude_held;
  logic [63:0] sum;

  logic [31:0] best_value;
  logic [4:0] best_delay;
  logic [4:0] best_bin;
  logic [31:0] next_value;
  logic [4:0] next_delay;
  logic [4:0] next_bin;
  logic [31:0] low_entry;
  logic [31:0] high_entry;
  logic low_wins;
  logic take_high;

  // Follow the FFT output, bins k and k + 16 of a delay on adjacent cycles
  assign active_now = grid_start || active;
  assign position_now = grid_start ? 5'd0 : position;
  assign delay_now = grid_start ? 5'd0 : delay;
  assign bin_now = {position_now[1], position_now[2], position_now[3], position_now[4]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      position <= '0;
      delay <= '0;
      block <= '0;
    end else if (clear) begin
      active <= 1'b0;
    end else begin
      if (grid_start) begin
        block <= grid_block;
      end
      if (active_now) begin
        active <= !(position_now == 5'd31 && delay_now == 5'(NUM_DELAYS - 1));
        position <= position_now + 5'd1;
        delay <= (position_now == 5'd31) ? delay_now + 5'd1 : delay_now;
      end
    end
  end

  // Read two cycles after a pair's first bin and write three cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= '0;
      read_valid <= 1'b0;
      write_valid <= 1'b0;
    end else if (clear) begin
      pair_valid <= '0;
      read_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      pair_valid <= {pair_valid[2:0], active_now && !position_now[0]};
      read_valid <= pair_valid[0] && (block != 2'd0);
      write_valid <= pair_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    pair_addr[0] <= {delay_now, bin_now};
    pair_addr[1] <= pair_addr[0];
    pair_addr[2] <= pair_addr[1];
    pair_addr[3] <= pair_addr[2];
    pair_addr[4] <= pair_addr[3];
  end

  assign read_addr = pair_addr[1];
  assign write_addr = pair_addr[4];

  // Estimate the magnitude
  always_ff @(posedge clk) begin
    abs_real <= fft_real[17] ? 18'(-fft_real) : 18'(fft_real);
    abs_imag <= fft_imag[17] ? 18'(-fft_imag) : 18'(fft_imag);
    larger <= (abs_real > abs_imag) ? abs_real : abs_imag;
    smaller <= (abs_real > abs_imag) ? abs_imag : abs_real;
    magnitude <= larger + (smaller >> 1);
    magnitude_held <= magnitude;
  end

  // Add to the stored word, except in block 0
  always_ff @(posedge clk) begin
    grid_word <= grid_rdata;
  end

  always_ff @(posedge clk) begin
    if (block == 2'd0) begin
      sum[31:0] <= 32'(magnitude_held);
      sum[63:32] <= 32'(magnitude);
    end else begin
      sum[31:0] <= grid_word[31:0] + 32'(magnitude_held);
      sum[63:32] <= grid_word[63:32] + 32'(magnitude);
    end
  end

  // Drive the SRAM
  assign grid_enable = host_read || read_valid || write_valid;
  assign grid_write = write_valid && !host_read;
  assign grid_addr = host_read ? host_word : (write_valid ? write_addr : read_addr);
  assign grid_wdata = sum;

  // Track the peak of block 3 in write order, bin k before bin k + 16
  assign low_entry = sum[31:0];
  assign high_entry = sum[63:32];
  assign low_wins = low_entry > best_value;
  assign take_high = low_wins ? (high_entry > low_entry) : (high_entry > best_value);

  always_comb begin
    next_value = best_value;
    next_delay = best_delay;
    next_bin = best_bin;
    if (write_valid && block == 2'd3) begin
      if (take_high) begin
        next_value = high_entry;
        next_delay = write_addr[8:4];
        next_bin = {1'b1, write_addr[3:0]};
      end else if (low_wins) begin
        next_value = low_entry;
        next_delay = write_addr[8:4];
        next_bin = {1'b0, write_addr[3:0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_value <= '0;
      best_delay <= '0;
      best_bin <= '0;
    end else if (grid_start) begin
      best_value <= '0;
      best_delay <= '0;
      best_bin <= '0;
    end else begin
      best_value <= next_value;
      best_delay <= next_delay;
      best_bin <= next_bin;
    end
  end

  // Report the peak at the last grid write only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_value <= '0;
      peak_delay <= '0;
      peak_bin <= '0;
    end else if (pass_done) begin
      peak_value <= next_value;
      peak_delay <= next_delay;
      peak_bin <= next_bin;
    end
  end

endmodule
