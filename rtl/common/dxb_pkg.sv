// Widths and counts shared by the slice and the top.
package dxb_pkg;

  // STREAM
  localparam int BEATS = 8;
  localparam int INDEX_BITS = 3;
  localparam int BEAT_BITS = 64;
  localparam int CONTROL_BITS = 8;
  localparam int SAMPLE_BITS = 16;

  // HIERARCHY
  localparam int SLICES = 4;
  localparam int REMOTES = 16;
  localparam int SLICE_REMOTES = 4;

  // ROUTE TABLE
  localparam int TABLE_MEMS = 3;
  localparam int TABLE_ADDR_BITS = 5;
  localparam int PAGE_ADDR_BITS = 4;
  localparam int TABLE_DATA_BITS = 46;
  localparam int ENTRY_BITS = 69;
  localparam int CARRIER_BITS = 4;
  localparam int REMOTE_BITS = 2;
  localparam int FINE_DELAY_BITS = 5;
  localparam int FINE_DELAY_MAX = 24;
  localparam int FREQ_BITS = 25;
  localparam int GAIN_BITS = 16;

  // ROUTE DATAPATH
  localparam int PHASE_BITS = 25;
  localparam int PHASOR_BITS = 16;
  localparam int MIX_BITS = 17;
  localparam int PRODUCT_BITS = 19;
  localparam int ACC_BITS = 23;
  localparam int SLOT_BITS = 5;
  localparam int BANK_DATA_BITS = 46;

  // DRAIN AND DELAY
  localparam int DRAIN_BITS = 92;
  localparam int DELAY_BITS = 8;
  localparam int DELAY_ADDR_BITS = 8;
  localparam int DELAY_DATA_BITS = 64;
  localparam int DELAY_MEMS = 8;
  localparam int WAVE_STEPS = 18;

endpackage
