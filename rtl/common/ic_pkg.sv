// Canceller package
package ic_pkg;

  // user-finger slots per partition
  localparam int SLOTS = 20;

  localparam int CHIPS_PER_FRAME = 38400;
  localparam int CYCLES_PER_CHIP = 30;
  localparam int CYCLES_PER_BEAT = 15;

  localparam int LOCAL_USERS = 8;
  localparam int GLOBAL_USERS = 32;
  localparam int PROCESSES = 4;
  localparam int MAX_DELAY = 255;

  // decoder header
  localparam logic [7:0] HEADER_CHECK = 8'hC5;

  // register ring
  localparam logic [1:0] RING_CMD_READ = 2'd1;
  localparam logic [1:0] RING_CMD_WRITE = 2'd2;
  localparam logic [2:0] RING_STATUS_DONE = 3'd1;
  localparam logic [2:0] RING_STATUS_REFUSED = 3'd2;

  localparam logic [31:0] TOP_ID = 32'h1C40_0001;
  localparam logic [31:0] REGEN_ID = 32'h1C40_0002;

endpackage
