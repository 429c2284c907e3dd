// Crossing reset guard

module crossing_guard (
  input  logic clk,
  input  logic rst_n,
  input  logic peer_rst_n,
  input  logic peer_closed,
  input  logic test_mode,
  output logic link_rst_n,
  output logic peer_in_reset,
  output logic clear,
  output logic open,
  output logic closed
);

  logic dirty;
  logic closing;

  // clear shared state only when both sides are in reset
  reset_sync u_link_reset (
    .clk       (clk),
    .rst_in_n  (rst_n | peer_rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n)
  );

  // watch the other side
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_peer_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~peer_rst_n),
    .q     (peer_in_reset)
  );

  // The closed flag of the other side is not reset by our own reset.
  // Otherwise our pointer would be cleared while the other side still reads it.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_peer_closed (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (peer_closed),
    .q     (clear)
  );

  // track a pointer that still needs clearing
  // The core clock stops during a pin reset, so the clear can come after
  // the release, and the closed flag is held until it has.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dirty <= 1'b1;
    end else begin
      dirty <= (dirty | peer_in_reset) & ~clear;
    end
  end

  // close at once, tell the other side two edges later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      closing <= 1'b1;
      closed <= 1'b1;
    end else begin
      open <= ~peer_in_reset & ~clear & ~dirty;
      closing <= peer_in_reset | dirty;
      closed <= closing;
    end
  end

endmodule
