// Shared constants
package acq_pkg;

  // sizing
  localparam int NUM_DELAYS = 32;

  // channel pass timing, from replay_start at the partition input register
  localparam int CHANNEL_TAIL_CYCLES = 1100;
  localparam int GRID_READ_LATENCY = 3;

  // hypothesis period seen by the replay sequencer
  localparam int PASS_PERIOD = 32772 + CHANNEL_TAIL_CYCLES;

endpackage
