// Constants shared by the key-match top and its way partitions.
package keymatch_pkg;

  // SCAN
  localparam int WAY_CHAINS = 6;

  // WAY COMMANDS ON UP_OP
  localparam logic [1:0] UP_INSERT = 2'd0;
  localparam logic [1:0] UP_DELETE = 2'd1;
  localparam logic [1:0] UP_META_WRITE = 2'd2;
  localparam logic [1:0] UP_READ_ENTRY = 2'd3;

  // METADATA FIELDS
  localparam int META_VALID = 31;
  localparam int META_VERSION_MSB = 30;
  localparam int META_VERSION_LSB = 23;
  localparam int META_LENGTH_MSB = 22;
  localparam int META_LENGTH_LSB = 16;
  localparam int META_FP_MSB = 15;
  localparam int META_FP_LSB = 0;

  // MACROS PER WAY
  localparam int WAY_MACROS = 9;

endpackage
