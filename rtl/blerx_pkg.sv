// Shared types and constants of the core
package blerx_pkg;

  // Lane event codes
  localparam logic [2:0] EVENT_OPEN  = 3'd0;
  localparam logic [2:0] EVENT_BYTE  = 3'd1;
  localparam logic [2:0] EVENT_IQ    = 3'd2;
  localparam logic [2:0] EVENT_CLOSE = 3'd3;
  localparam logic [2:0] EVENT_ABORT = 3'd4;

  // Channel plan
  localparam int CHANNELS = 40;
  localparam int BINS = 48;
  localparam int LANES = 3;
  localparam int SLOTS = 14;

  // Stamp of a match: tag of the completing bin set plus this many cycles
  localparam int STAMP_LATENCY = 108;

  // BIST bus from mbist to every collar
  typedef struct packed {
    logic       enable;
    logic       access;
    logic       write;
    logic [7:0] address;
    logic       background;
    logic       invert;
    logic       compare;
  } bist_bus_t;

endpackage
