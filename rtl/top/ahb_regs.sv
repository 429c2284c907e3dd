// AHB-Lite slave

module ahb_regs (
  input  logic        hclk,
  input  logic        rst_n,

  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        link_rst_n,
  input  logic        open,
  input  logic        clear,
  input  logic        core_in_reset,
  output logic        request_toggle,
  output logic [13:0] request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] response_rdata,
  input  logic        response_error,

  input  logic        core_rst_n,
  input  logic        fe_rst_n,
  input  logic        trk_rst_n,
  output logic        core_soft_reset,
  output logic        fe_soft_reset,

  input  logic        core_irq,
  output logic        irq
);

  typedef enum logic [2:0] {
    IDLE,
    LOCAL_WRITE,
    LAUNCH,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        transfer;
  logic [15:0] offset;
  logic        in_core_map;
  logic        in_local_map;
  logic [13:0] address_hold;
  logic        write_hold;
  logic        ack_sync;
  logic [2:0]  reset_status;
  logic [3:0]  release_count;

  // address decode
  assign transfer = hsel && hready && htrans[1];
  assign offset = {haddr[15:2], 2'b00};
  assign in_local_map = (offset == 16'h0800) || (offset == 16'h0804);

  always_comb begin
    in_core_map = 1'b0;
    if (offset < 16'h0020) begin
      in_core_map = 1'b1;
    end else if ((offset >= 16'h0100) && (offset < 16'h0200) && (offset[5:0] < 6'h30)) begin
      in_core_map = 1'b1;
    end else if ((offset >= 16'h0400) && (offset < 16'h0500)) begin
      in_core_map = 1'b1;
    end else if ((offset >= 16'h4000) && (offset < 16'hC000)) begin
      in_core_map = 1'b1;
    end else if ((offset >= 16'hC000) && (offset < 16'hC200)) begin
      in_core_map = 1'b1;
    end
  end

  // watch the acknowledge
  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (hclk),
    .rst_n (link_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // transfer sequence
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= 32'd0;
      core_soft_reset <= 1'b0;
      fe_soft_reset <= 1'b0;
      release_count <= 4'd0;
    end else begin
      if (release_count != 4'd0) begin
        release_count <= release_count - 4'd1;
      end

      case (state)
        LOCAL_WRITE: begin
          if (address_hold[0] == 1'b0) begin
            core_soft_reset <= hwdata[0];
            fe_soft_reset <= hwdata[1];
            if (core_soft_reset && !hwdata[0]) begin
              release_count <= 4'd15;
            end
          end
          state <= IDLE;
        end
        // An access waits while the crossing reopens after a core reset,
        // and for 15 cycles after the soft reset bit clears, because the
        // release takes that long to be seen here.
        LAUNCH: begin
          if (core_in_reset && (release_count == 4'd0)) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (open) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (!open) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (ack_sync == request_toggle) begin
            if (response_error) begin
              state <= ERROR_FIRST;
              hresp <= 1'b1;
            end else begin
              state <= IDLE;
              hreadyout <= 1'b1;
              hrdata <= response_rdata;
            end
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end
        ERROR_SECOND: begin
          state <= IDLE;
          hresp <= 1'b0;
        end
        default: begin
        end
      endcase

      // A new address phase can arrive with the last cycle of any transfer.
      if ((state == IDLE || state == LOCAL_WRITE || state == ERROR_SECOND) && transfer) begin
        hrdata <= 32'd0;
        hresp <= 1'b0;
        if ((hsize != 3'd2) || !(in_core_map || in_local_map)) begin
          state <= ERROR_FIRST;
          hreadyout <= 1'b0;
          hresp <= 1'b1;
        end else if (in_local_map) begin
          hreadyout <= 1'b1;
          if (hwrite) begin
            state <= LOCAL_WRITE;
          end else begin
            state <= IDLE;
            if (haddr[2]) begin
              hrdata <= {29'd0, reset_status};
            end else begin
              hrdata <= {30'd0, fe_soft_reset, core_soft_reset};
            end
          end
        end else begin
          state <= LAUNCH;
          hreadyout <= 1'b0;
        end
      end
    end
  end

  // The held address and data have no reset, so a reset of this side during
  // an access cannot change what the core side is about to use.
  always_ff @(posedge hclk) begin
    if ((state == IDLE || state == LOCAL_WRITE || state == ERROR_SECOND) && transfer) begin
      address_hold <= haddr[15:2];
      write_hold <= hwrite;
    end
    if (state == LAUNCH && open) begin
      request_addr <= address_hold;
      request_write <= write_hold;
      request_wdata <= hwdata;
    end
  end

  // request toggle
  always_ff @(posedge hclk or negedge link_rst_n) begin
    if (!link_rst_n) begin
      request_toggle <= 1'b0;
    end else if (clear) begin
      request_toggle <= 1'b0;
    end else if (state == LAUNCH && open) begin
      request_toggle <= ~request_toggle;
    end
  end

  // domain reset status
  sync_2ff #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     ({~trk_rst_n, ~fe_rst_n, ~core_rst_n}),
    .q     (reset_status)
  );

  // interrupt
  sync_2ff #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk   (hclk),
    .rst_n (rst_n),
    .d     (core_irq),
    .q     (irq)
  );

endmodule
