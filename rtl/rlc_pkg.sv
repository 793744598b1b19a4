// Sizes shared by the spine and the lanes.
package rlc_pkg;

  localparam int LANES = 4;
  localparam int LANE_JOBS = 12;      // job entries in each lane
  localparam int GRANT_QUEUE = 64;    // reservations in each lane's grant queue
  localparam int BLOCKS = 256;
  localparam int BANKS = 8;
  localparam int BEARERS = 256;
  localparam int SLOTS = 8;           // descriptor ring per bearer, 7 usable
  localparam int ABT_ENTRIES = 16;
  localparam int ABT_PARKED = 2;      // reservation counters of evicted bearers
  localparam int ABT_SHARE = 2;       // bearer table holdings guaranteed to each lane
  localparam int ABT_POOL = ABT_ENTRIES + ABT_PARKED - 1;   // bound on the lanes' summed shares
  localparam int RD_LATENCY = 3;      // bank read accepted in t, data at the lane in t + 3
  localparam int LINK_LATENCY = 2;    // link lookup accepted in t, answer in t + 2
  localparam int MAX_SDU = 9000;
  localparam int SWEEP_CYCLES = 256;

endpackage
