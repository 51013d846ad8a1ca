// Widths of the long-reach top that differ from those in dxb_pkg.
package dxb_lr_pkg;

  // DELAY
  localparam int LR_DELAY_BITS = 10;
  localparam int LR_ADDR_BITS = 11;
  localparam int LR_WORD_BITS = 39;
  localparam int LR_HALF_BITS = 32;

endpackage
