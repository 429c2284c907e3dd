// Correlator bank

module correlator_bank #(
  parameter int NUM_DELAYS = acq_pkg::NUM_DELAYS
) (
  input  logic                    clk,
  input  logic                    segment_start,
  input  logic                    segment_end,
  input  logic signed [4:0]       wipe_i,
  input  logic signed [4:0]       wipe_q,
  input  logic [2*NUM_DELAYS-1:0] taps,
  output logic signed [12:0]      dump_i0,
  output logic signed [12:0]      dump_q0,
  output logic signed [12:0]      dump_i1,
  output logic signed [12:0]      dump_q1
);

  localparam int SLOTS = 2 * ((NUM_DELAYS + 1) / 2);

  logic signed [4:0] negated_i;
  logic signed [4:0] negated_q;

  logic signed [12:0] accumulator_i [0:NUM_DELAYS-1];
  logic signed [12:0] accumulator_q [0:NUM_DELAYS-1];
  logic signed [12:0] sum_i [0:NUM_DELAYS-1];
  logic signed [12:0] sum_q [0:NUM_DELAYS-1];
  logic signed [12:0] dump_i [0:SLOTS-1];
  logic signed [12:0] dump_q [0:SLOTS-1];

  assign negated_i = -wipe_i;
  assign negated_q = -wipe_q;

  // Multiply by the tap symbol and accumulate
  for (genvar d = 0; d < NUM_DELAYS; d++) begin : g_delay
    logic signed [4:0] term_i;
    logic signed [4:0] term_q;
    logic signed [12:0] base_i;
    logic signed [12:0] base_q;

    always_comb begin
      if (!taps[2*d+1]) begin
        term_i = '0;
        term_q = '0;
      end else if (taps[2*d]) begin
        term_i = negated_i;
        term_q = negated_q;
      end else begin
        term_i = wipe_i;
        term_q = wipe_q;
      end
    end

    assign base_i = segment_start ? 13'sd0 : accumulator_i[d];
    assign base_q = segment_start ? 13'sd0 : accumulator_q[d];
    assign sum_i[d] = base_i + 13'(term_i);
    assign sum_q[d] = base_q + 13'(term_q);

    always_ff @(posedge clk) begin
      accumulator_i[d] <= sum_i[d];
      accumulator_q[d] <= sum_q[d];
    end
  end

  // Dump at the segment end, then shift out two delays a cycle
  for (genvar d = 0; d < SLOTS; d++) begin : g_slot
    logic signed [12:0] load_i;
    logic signed [12:0] load_q;
    logic signed [12:0] next_i;
    logic signed [12:0] next_q;

    if (d < NUM_DELAYS) begin : g_sum
      assign load_i = sum_i[d];
      assign load_q = sum_q[d];
    end else begin : g_pad
      assign load_i = 13'sd0;
      assign load_q = 13'sd0;
    end

    if (d + 2 < SLOTS) begin : g_shift
      assign next_i = dump_i[d+2];
      assign next_q = dump_q[d+2];
    end else begin : g_end
      assign next_i = 13'sd0;
      assign next_q = 13'sd0;
    end

    always_ff @(posedge clk) begin
      dump_i[d] <= segment_end ? load_i : next_i;
      dump_q[d] <= segment_end ? load_q : next_q;
    end
  end

  assign dump_i0 = dump_i[0];
  assign dump_q0 = dump_q[0];
  assign dump_i1 = dump_i[1];
  assign dump_q1 = dump_q[1];

endmodule
