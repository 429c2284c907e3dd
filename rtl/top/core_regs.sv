// Core register file

module core_regs (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             link_rst_n,
  input  logic             open,
  input  logic             clear,
  input  logic             request_toggle,
  input  logic [13:0]      request_addr,
  input  logic             request_write,
  input  logic [31:0]      request_wdata,
  output logic             ack_toggle,
  output logic [31:0]      response_rdata,
  output logic             response_error,

  output logic             clock_select,
  output logic [1:0]       decimation,
  input  logic             uso_active,
  output logic             irq,

  output logic             command_valid,
  output logic [2:0]       command,
  input  logic             command_accepted,
  input  logic             command_refused,
  input  logic             capture_done,
  input  logic             capture_abort,
  input  logic             capturing,
  input  logic             snapshot_valid,
  input  logic             replaying,
  input  logic             aborted,
  input  logic [31:0]      epoch,
  output logic             snapshot_request,
  output logic             snapshot_write,
  output logic [11:0]      snapshot_addr,
  input  logic             snapshot_done,
  input  logic             snapshot_error,
  input  logic [31:0]      snapshot_rdata,

  output logic [3:0][31:0] base_freq,
  output logic [3:0][31:0] bias_step,
  output logic [3:0][5:0]  bias_count,
  output logic [3:0][31:0] threshold,
  output logic [3:0][5:0]  prn,
  output logic [3:0][31:0] profile_start,
  output logic [3:0][4:0]  profile_shift,
  output logic [3:0]       sweep_start,
  output logic [3:0]       sweep_stop,
  output logic [3:0]       reconfig,
  input  logic [3:0]       running,
  input  logic [3:0]       detected,
  input  logic [3:0]       no_detection,
  input  logic [3:0][5:0]  index,
  input  logic [3:0][31:0] best_peak,
  input  logic [3:0][15:0] best_info,
  input  logic [3:0][31:0] model_freq,
  input  logic [3:0]       sweep_done,
  output logic             profile_request,
  output logic             profile_write,
  output logic [6:0]       profile_addr,
  input  logic             profile_done,
  input  logic [31:0]      profile_rdata,
  output logic [31:0]      window_wdata,

  output logic [3:0]       cfg_write,
  output logic [3:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0]       partition_cfg_rvalid,
  input  logic [3:0][31:0] partition_cfg_rdata,
  input  logic [3:0]       partition_busy,

  input  logic [3:0]       handoff_waiting
);

  localparam logic [31:0] ID_VALUE = 32'h5741_0100;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SNAPSHOT_WAIT,
    PROFILE_WAIT,
    GRID_WAIT,
    RESPOND
  } state_t;

  state_t           state;
  logic             request_sync;
  logic [15:0]      offset;
  logic             write;
  logic [31:0]      wdata;
  logic [1:0]       channel;
  logic [3:0]       field;
  logic             uso_sync;
  logic             refused;
  logic [7:0]       irq_status;
  logic [7:0]       irq_enable;
  logic [7:0]       irq_set;
  logic [3:0]       cfg_rvalid;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0]       busy;
  logic [5:0]       grid_timer;
  logic [31:0]      read_value;

  // bring the request across
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_uso_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (uso_active),
    .q     (uso_sync)
  );

  // capture the partition answers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid <= 4'd0;
      busy <= 4'd0;
    end else begin
      cfg_rvalid <= partition_cfg_rvalid;
      busy <= partition_busy;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= partition_cfg_rdata;
  end

  // request fields
  assign channel = offset[14] ? offset[13:12] : offset[7:6];
  assign field = offset[5:2];

  // read multiplexer
  always_comb begin
    read_value = 32'd0;
    if (offset < 16'h0020) begin
      case (offset[4:2])
        3'd0: read_value = ID_VALUE;
        3'd1: read_value = {26'd0, decimation, 3'd0, clock_select};
        3'd3: read_value = {26'd0, uso_sync, refused, aborted, replaying, snapshot_valid, capturing};
        3'd4: read_value = epoch;
        3'd5: read_value = {24'd0, irq_status};
        3'd6: read_value = {24'd0, irq_enable};
        3'd7: read_value = {28'd0, handoff_waiting};
        default: read_value = 32'd0;
      endcase
    end else if (offset < 16'h0200) begin
      case (field)
        4'd0: read_value = base_freq[channel];
        4'd1: read_value = bias_step[channel];
        4'd2: read_value = {26'd0, bias_count[channel]};
        4'd3: read_value = threshold[channel];
        4'd4: read_value = {26'd0, prn[channel]};
        4'd5: read_value = profile_start[channel];
        4'd6: read_value = {27'd0, profile_shift[channel]};
        4'd8: read_value = {18'd0, index[channel], 5'd0, no_detection[channel], detected[channel], running[channel]};
        4'd9: read_value = best_peak[channel];
        4'd10: read_value = {10'd0, best_info[channel][15:10], 3'd0, best_info[channel][9:5], 3'd0, best_info[channel][4:0]};
        4'd11: read_value = model_freq[channel];
        default: read_value = 32'd0;
      endcase
    end
  end

  // access engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      offset <= 16'd0;
      write <= 1'b0;
      clock_select <= 1'b0;
      decimation <= 2'd0;
      irq_enable <= 8'd0;
      base_freq <= '0;
      bias_step <= '0;
      bias_count <= '0;
      threshold <= '0;
      prn <= '0;
      profile_start <= '0;
      profile_shift <= '0;
      command_valid <= 1'b0;
      command <= 3'd0;
      sweep_start <= 4'd0;
      sweep_stop <= 4'd0;
      reconfig <= 4'd0;
      snapshot_request <= 1'b0;
      snapshot_write <= 1'b0;
      snapshot_addr <= 12'd0;
      profile_request <= 1'b0;
      profile_write <= 1'b0;
      profile_addr <= 7'd0;
      cfg_write <= 4'd0;
      cfg_addr <= 4'd0;
      cfg_wdata <= 32'd0;
      grid_timer <= 6'd0;
    end else begin
      command_valid <= 1'b0;
      sweep_start <= 4'd0;
      sweep_stop <= 4'd0;
      reconfig <= 4'd0;
      snapshot_request <= 1'b0;
      profile_request <= 1'b0;
      cfg_write <= 4'd0;

      case (state)
        IDLE: begin
          if (open && (request_sync != ack_toggle)) begin
            offset <= {request_addr, 2'b00};
            write <= request_write;
            state <= DECODE;
          end
        end

        DECODE: begin
          state <= RESPOND;
          if (offset >= 16'hC000) begin
            profile_request <= 1'b1;
            profile_write <= write;
            profile_addr <= offset[8:2];
            state <= PROFILE_WAIT;
          end else if (offset >= 16'h8000) begin
            snapshot_request <= 1'b1;
            snapshot_write <= write;
            snapshot_addr <= offset[13:2];
            state <= SNAPSHOT_WAIT;
          end else if (offset >= 16'h4000) begin
            if (!write && !busy[channel]) begin
              cfg_write[channel] <= 1'b1;
              cfg_addr <= 4'd7;
              cfg_wdata <= {22'd0, offset[11:2]};
              grid_timer <= 6'd0;
              state <= GRID_WAIT;
            end
          end else if (offset >= 16'h0400) begin
            if (write) begin
              cfg_write[channel] <= 1'b1;
              cfg_addr <= field;
              cfg_wdata <= wdata;
              reconfig[channel] <= (field < 4'd7);
            end
          end else if (offset >= 16'h0100) begin
            if (write) begin
              case (field)
                4'd0: base_freq[channel] <= wdata;
                4'd1: bias_step[channel] <= wdata;
                4'd2: bias_count[channel] <= wdata[5:0];
                4'd3: threshold[channel] <= wdata;
                4'd4: prn[channel] <= wdata[5:0];
                4'd5: profile_start[channel] <= wdata;
                4'd6: profile_shift[channel] <= wdata[4:0];
                4'd7: begin
                  sweep_start[channel] <= wdata[0];
                  sweep_stop[channel] <= wdata[1] & ~wdata[0];
                end
                default: begin
                end
              endcase
            end
          end else if (write) begin
            case (offset[4:2])
              3'd1: begin
                clock_select <= wdata[0];
                decimation <= wdata[5:4];
              end
              3'd2: begin
                command_valid <= 1'b1;
                command <= wdata[2:0];
              end
              3'd6: irq_enable <= {wdata[7:4], 2'd0, wdata[1:0]};
              default: begin
              end
            endcase
          end
        end

        SNAPSHOT_WAIT: begin
          if (snapshot_done) begin
            state <= RESPOND;
          end
        end

        PROFILE_WAIT: begin
          if (profile_done) begin
            state <= RESPOND;
          end
        end

        // The partition answers GRID_READ_LATENCY cycles after its input
        // register. The timer only guards against a partition that never does.
        GRID_WAIT: begin
          grid_timer <= grid_timer + 6'd1;
          if (cfg_rvalid[channel] || (grid_timer == 6'd63)) begin
            state <= RESPOND;
          end
        end

        RESPOND: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // drop an access when the AHB side resets
      if (!open) begin
        state <= IDLE;
      end
    end
  end

  // write data, held for the access
  always_ff @(posedge clk) begin
    if (state == IDLE && open && (request_sync != ack_toggle)) begin
      wdata <= request_wdata;
    end
  end

  // The response has no reset, so a core reset cannot change it while the
  // AHB side samples it.
  always_ff @(posedge clk) begin
    case (state)
      DECODE: begin
        response_rdata <= (offset >= 16'h4000) ? 32'd0 : read_value;
        response_error <= (offset >= 16'h4000) && (offset < 16'h8000) && !write && busy[channel];
      end
      SNAPSHOT_WAIT: begin
        if (snapshot_done) begin
          response_rdata <= snapshot_rdata;
          response_error <= snapshot_error;
        end
      end
      PROFILE_WAIT: begin
        if (profile_done) begin
          response_rdata <= profile_rdata;
        end
      end
      GRID_WAIT: begin
        if (cfg_rvalid[channel]) begin
          response_rdata <= cfg_rdata[channel];
          response_error <= busy[channel];
        end else if (grid_timer == 6'd63) begin
          response_error <= 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  assign window_wdata = wdata;

  // acknowledge
  always_ff @(posedge clk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (clear) begin
      ack_toggle <= 1'b0;
    end else if (state == RESPOND && open) begin
      ack_toggle <= ~ack_toggle;
    end
  end

  // status flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (command_refused) begin
      refused <= 1'b1;
    end else if (command_accepted) begin
      refused <= 1'b0;
    end
  end

  // interrupts: events win over a clear in the same cycle
  assign irq_set = {sweep_done, 2'd0, capture_abort, capture_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 8'd0;
      irq <= 1'b0;
    end else begin
      if (state == DECODE && write && offset == 16'h0014) begin
        irq_status <= (irq_status & ~wdata[7:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
