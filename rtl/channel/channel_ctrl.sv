// Channel control

module channel_ctrl #(
  parameter int NUM_DELAYS = acq_pkg::NUM_DELAYS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        replay_start,
  input  logic        replay_valid,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        bias_load,
  input  logic [63:0] grid_word,
  output logic [1:0]  code_mode,
  output logic [31:0] code_rate,
  output logic [14:0] start_chip,
  output logic [26:0] start_state_a,
  output logic [13:0] start_state_b,
  output logic [26:0] zero_state_a,
  output logic [13:0] zero_state_b,
  output logic        pass_first,
  output logic        replaying,
  output logic        delay_clear,
  output logic        segment_start,
  output logic        segment_end,
  output logic [6:0]  segment,
  output logic        fft_start,
  output logic        fft_buffer,
  output logic        grid_start,
  output logic [1:0]  grid_block,
  output logic        pass_done,
  output logic        clear,
  output logic        host_read,
  output logic [8:0]  host_word,
  output logic        correlator_enable,
  output logic        fft_enable,
  output logic        grid_enable,
  output logic        channel_busy,
  output logic        peak_valid,
  output logic [31:0] cfg_rdata,
  output logic        cfg_rvalid
);

  // Event counts are cycles after the edge that captures replay_start. Each
  // block's FFT starts late enough for the last grid write to land exactly
  // CHANNEL_TAIL_CYCLES after the last sample, whatever NUM_DELAYS is.
  localparam int TAIL = acq_pkg::CHANNEL_TAIL_CYCLES;
  localparam int FFT_OFFSET = TAIL - 42 - 32 * NUM_DELAYS;
  localparam logic [15:0] FFT_BASE = 16'(8189 + FFT_OFFSET);
  localparam logic [15:0] GRID_BASE = 16'(8228 + FFT_OFFSET);
  localparam logic [15:0] DONE_COUNT = 16'(32765 + TAIL);

  localparam logic [3:0] ADDR_CODE_MODE = 4'd0;
  localparam logic [3:0] ADDR_CODE_RATE = 4'd1;
  localparam logic [3:0] ADDR_START_CHIP = 4'd2;
  localparam logic [3:0] ADDR_START_STATE_A = 4'd3;
  localparam logic [3:0] ADDR_START_STATE_B = 4'd4;
  localparam logic [3:0] ADDR_ZERO_STATE_A = 4'd5;
  localparam logic [3:0] ADDR_ZERO_STATE_B = 4'd6;
  localparam logic [3:0] ADDR_GRID_READ = 4'd7;

  logic armed;
  logic running;
  logic [15:0] count;
  logic done_pending;

  logic busy;
  logic abort_write;
  logic abort;
  logic continuing;
  logic armed_next;
  logic running_next;
  logic busy_next;
  logic clear_next;
  logic read_request;
  logic read_now;

  logic [15:0] since_fft;
  logic [15:0] since_grid;

  logic [2:0] read_pipe;
  logic [2:0] read_half;
  logic [2:0] read_zero;
  logic [31:0] read_data;

  // Write the configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_mode <= '0;
      code_rate <= '0;
      start_chip <= '0;
      start_state_a <= '0;
      start_state_b <= '0;
      zero_state_a <= '0;
      zero_state_b <= '0;
    end else if (cfg_write) begin
      case (cfg_addr)
        ADDR_CODE_MODE:     code_mode <= cfg_wdata[1:0];
        ADDR_CODE_RATE:     code_rate <= cfg_wdata;
        ADDR_START_CHIP:    start_chip <= cfg_wdata[14:0];
        ADDR_START_STATE_A: start_state_a <= cfg_wdata[26:0];
        ADDR_START_STATE_B: start_state_b <= cfg_wdata[13:0];
        ADDR_ZERO_STATE_A:  zero_state_a <= cfg_wdata[26:0];
        ADDR_ZERO_STATE_B:  zero_state_b <= cfg_wdata[13:0];
        default: ;
      endcase
    end
  end

  // Arm, start and abort. A bias_load in the same cycle as an aborting
  // configuration write still arms the channel.
  assign busy = armed || running;
  assign abort_write = cfg_write && (cfg_addr < ADDR_GRID_READ) && busy;
  assign abort = running && (bias_load || abort_write);
  assign continuing = running && !bias_load && !abort_write;
  assign pass_first = replay_start && replay_valid && armed && !bias_load && !abort_write;
  assign pass_done = done_pending && continuing;

  always_comb begin
    armed_next = armed;
    if (bias_load) begin
      armed_next = 1'b1;
    end else if (abort_write || pass_first) begin
      armed_next = 1'b0;
    end
  end

  always_comb begin
    running_next = running;
    if (bias_load || abort_write || pass_done) begin
      running_next = 1'b0;
    end else if (pass_first) begin
      running_next = 1'b1;
    end
  end

  assign busy_next = armed_next || running_next;
  assign clear_next = abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      running <= 1'b0;
      count <= '0;
      channel_busy <= 1'b0;
      clear <= 1'b0;
      peak_valid <= 1'b0;
    end else begin
      armed <= armed_next;
      running <= running_next;
      channel_busy <= busy_next;
      clear <= clear_next;
      peak_valid <= pass_done;
      if (pass_first) begin
        count <= 16'd1;
      end else if (running) begin
        count <= count + 16'd1;
      end
    end
  end

  assign replaying = running && !count[15];

  // Register each pass event one cycle ahead of its use
  assign since_fft = count - FFT_BASE;
  assign since_grid = count - GRID_BASE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_clear <= 1'b0;
      segment_start <= 1'b0;
      segment_end <= 1'b0;
      segment <= '0;
      fft_start <= 1'b0;
      fft_buffer <= 1'b0;
      grid_start <= 1'b0;
      grid_block <= '0;
      done_pending <= 1'b0;
    end else begin
      delay_clear <= pass_first;
      segment_start <= continuing && (count[7:0] == 8'd1) && !count[15];
      segment_end <= continuing && (count[7:0] == 8'd0) && (!count[15] || count == 16'd32768);
      segment <= 7'(count[15:8] - 8'd1);
      fft_start <= continuing && (since_fft[12:0] == 13'd0) && (since_fft[15:13] < 3'd4);
      fft_buffer <= since_fft[13];
      if (continuing && (since_grid[12:0] == 13'd0) && (since_grid[15:13] < 3'd4)) begin
        grid_start <= 1'b1;
        grid_block <= since_grid[14:13];
      end else begin
        grid_start <= 1'b0;
      end
      done_pending <= continuing && (count == DONE_COUNT);
    end
  end

  // Read a grid entry, 0 while the channel is busy
  assign read_request = cfg_write && (cfg_addr == ADDR_GRID_READ);
  assign read_now = read_request && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_read <= 1'b0;
      host_word <= '0;
      read_pipe <= '0;
      read_half <= '0;
      read_zero <= '0;
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      host_read <= read_now;
      if (read_request) begin
        host_word <= {cfg_wdata[9:5], cfg_wdata[3:0]};
      end
      read_pipe <= {read_pipe[1:0], read_request};
      read_half <= {read_half[1:0], cfg_wdata[4]};
      read_zero <= {read_zero[1:0], busy};
      cfg_rvalid <= read_pipe[2];
      if (read_pipe[2]) begin
        cfg_rdata <= read_data;
      end
    end
  end

  assign read_data = read_zero[2] ? 32'd0 : (read_half[2] ? grid_word[63:32] : grid_word[31:0]);

  // Register the clock gate enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correlator_enable <= 1'b0;
      fft_enable <= 1'b0;
      grid_enable <= 1'b0;
    end else begin
      correlator_enable <= busy_next;
      fft_enable <= busy_next || clear_next;
      grid_enable <= busy_next || clear_next || read_now || host_read;
    end
  end

endmodule
