// Engine size and the context tag that travels with the data.
package cfr_pkg;

  localparam int LANES = 2;

  // Cycles from an interpolator read request to the noise bus
  localparam int FRONT_DEPTH = 25;

  // Cycles from the noise bus to the pass output write, before the alignment
  // register that keeps the write in an even cycle
  localparam int BACK_DEPTH = 16;

  // Cycles from an interpolator read request to the pass output write (L, even)
  localparam int ENGINE_DEPTH = FRONT_DEPTH + BACK_DEPTH + (FRONT_DEPTH + BACK_DEPTH) % 2;

  // Cycles from the last cycle of a pass-3 context to the publication of its
  // path's clip statistics
  localparam int CLIP_PUBLISH_DEPTH = 23;

  // Context tag: bank, path, pass 1..3, buffer set 0..2
  typedef struct packed {
    logic       bank;
    logic       path;
    logic [1:0] pass;
    logic [1:0] set;
  } cfr_tag_t;

endpackage
