// Shared constants
package acq_pkg;

  // sizing: the delay count whose first synthesis came nearest 16,000 cells
  localparam int NUM_DELAYS = 20;

  // channel pass timing, from replay_start at the partition input register
  // (dump 3, buffer writes 16, transform stream, pipeline 42)
  localparam int CHANNEL_TAIL_CYCLES = 3 + 16 + 32 * NUM_DELAYS + 42;
  localparam int GRID_READ_LATENCY = 4;

  // hypothesis period seen by the replay sequencer
  localparam int PASS_PERIOD = 32772 + CHANNEL_TAIL_CYCLES;

endpackage
