// Sizes, fields and helper types of the chroma cross-component prediction block.
package ccp_pkg;

  // SIZING
  parameter int STAT_MACS = 6;                                  // 6, 7, 9 or 11
  localparam int STAT_CYCLES = (33 + STAT_MACS - 1) / STAT_MACS;  // cycles per reference sample

  // MEMORIES
  localparam int BANKS = 22;
  localparam int LUMA_BANKS = 16;
  localparam int CB_BANK = 16;                                  // first Cb bank
  localparam int CR_BANK = 19;                                  // first Cr bank
  localparam int FE_LANES = 12;                                 // six rows of two word columns
  localparam int STATS_LANES = 2;                               // Cb and Cr word
  localparam int UNIT_LANES = 3;                                // three words of one row
  localparam int ACCESS_LATENCY = 3;                            // grant cycle to operand register

  // ARITHMETIC
  localparam int SAMPLE_BITS = 10;
  localparam int TERM_BITS = 14;
  localparam int ACC_BITS = 36;
  localparam int COEF_BITS = 20;                                // apply coefficients, Q12

  // DESCRIPTOR
  typedef struct packed {
    logic       last;
    logic       below_left;
    logic       above_right;
    logic       left;
    logic       above;
    logic [1:0] filter;
    logic       groups;
    logic [1:0] model;
    logic [1:0] log2h;
    logic [1:0] log2w;
    logic [2:0] y0;
    logic [2:0] x0;
  } descriptor_t;                                               // desc_data[19:0]

  localparam logic [1:0] MODEL_LINEAR = 2'd0;
  localparam logic [1:0] MODEL_NEIGHBOURS = 2'd1;
  localparam logic [1:0] MODEL_GRADIENTS = 2'd2;

  // PASSES
  typedef enum logic [1:0] {
    PASS_CLASSIFY = 2'd0,
    PASS_STATS = 2'd1,
    PASS_APPLY = 2'd2
  } pass_t;

  // RING BASES OF A UNIT
  typedef struct packed {
    logic [5:0] luma_column;                                    // 22 * u mod 51
    logic [2:0] luma_skew;                                      // 22 * u mod 8
    logic [5:0] chroma_unit;                                    // 32 * u mod 42
    logic [6:0] chroma_above;                                   // 32 * u mod 72
  } unit_base_t;

endpackage
