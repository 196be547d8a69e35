// Sizes and the descriptor format shared by the buffer's units.
package pbuf_pkg;

  localparam int CELL_BITS   = 256;
  localparam int SLICES      = 6;
  localparam int SLICE_WORDS = 256;
  localparam int PORTS       = 2;
  localparam int QUEUES      = 16;    // per egress port
  localparam int QUEUE_CELLS = 64;
  localparam int SKID_CELLS  = 5;

  // descriptor: one cell's place in the buffer
  typedef struct packed {
    logic       eop;
    logic [2:0] slice;
    logic [7:0] addr;
  } desc_t;

endpackage
