// Partition registers
module regen_regs
  import ic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic reg_write,
  input  logic reg_read,
  input  logic [7:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,

  input  logic count_late,
  input  logic count_queue_full,
  input  logic count_busy,
  input  logic count_bad_slot,

  output logic [23:0] user_code [LOCAL_USERS],
  output logic [15:0] user_offset [LOCAL_USERS],
  output logic [7:0] user_gain [LOCAL_USERS],

  output logic [15:0] start_chip,
  output logic [3:0] start_frame,

  output logic [SLOTS-1:0] slot_enable,
  output logic [2:0] slot_user [SLOTS],
  output logic [7:0] slot_delay [SLOTS]
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SLOT_COUNT = 8'h01;
  localparam logic [7:0] ADDRESS_START_COUNT = 8'h02;
  localparam logic [7:0] ADDRESS_CNT_LATE = 8'h08;
  localparam logic [7:0] ADDRESS_CODE = 8'h10;
  localparam logic [7:0] ADDRESS_OFFSET = 8'h18;
  localparam logic [7:0] ADDRESS_GAIN = 8'h20;
  localparam logic [7:0] ADDRESS_SLOT = 8'h40;

  // Event counters, in address order from CNT_LATE
  logic [3:0] count_event;
  logic [15:0] counter [4];

  assign count_event = {count_bad_slot, count_busy, count_queue_full, count_late};

  // A clearing write wins over an event in the same cycle.
  for (genvar n = 0; n < 4; n++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[n] <= '0;
      end else if (reg_write & (reg_address == ADDRESS_CNT_LATE + 8'(n))) begin
        counter[n] <= '0;
      end else if (count_event[n] & (counter[n] != 16'hFFFF)) begin
        counter[n] <= counter[n] + 16'd1;
      end
    end
  end

  // Configuration registers
  // One gate serves every configuration register and opens only in a cycle
  // that writes a register. Each register holds through its own enable.
  logic config_clk;

  clock_gate u_config_gate (
    .clk(clk),
    .enable(reg_write),
    .test_enable(test_mode),
    .gated_clk(config_clk)
  );

  // Start count
  // A chip beyond the frame drops the whole write. Only the low four bits of
  // the frame are kept, because the partition counts frames modulo 16.
  logic start_write;

  assign start_write = reg_write & (reg_address == ADDRESS_START_COUNT) & (reg_write_data[15:0] < 16'(CHIPS_PER_FRAME));

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_chip <= '0;
      start_frame <= '0;
    end else if (start_write) begin
      start_chip <= reg_write_data[15:0];
      start_frame <= reg_write_data[19:16];
    end
  end

  // User configuration
  for (genvar u = 0; u < LOCAL_USERS; u++) begin : g_user
    logic code_write;
    logic offset_write;
    logic gain_write;
    logic [23:0] code;
    logic [15:0] offset;
    logic [7:0] gain;

    assign code_write = reg_write & (reg_address == ADDRESS_CODE + 8'(u));
    assign offset_write = reg_write & (reg_address == ADDRESS_OFFSET + 8'(u)) & (reg_write_data[15:0] < 16'(CHIPS_PER_FRAME));
    assign gain_write = reg_write & (reg_address == ADDRESS_GAIN + 8'(u));

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        code <= '0;
      end else if (code_write) begin
        code <= reg_write_data[23:0];
      end
    end

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        offset <= '0;
      end else if (offset_write) begin
        offset <= reg_write_data[15:0];
      end
    end

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        gain <= '0;
      end else if (gain_write) begin
        gain <= reg_write_data[7:0];
      end
    end

    assign user_code[u] = code;
    assign user_offset[u] = offset;
    assign user_gain[u] = gain;
  end

  // Written slot configuration
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic slot_write;
    logic enable;
    logic [2:0] user;
    logic [7:0] delay;

    assign slot_write = reg_write & (reg_address == ADDRESS_SLOT + 8'(s));

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        user <= '0;
        delay <= '0;
      end else if (slot_write) begin
        enable <= reg_write_data[16];
        user <= reg_write_data[10:8];
        delay <= reg_write_data[7:0];
      end
    end

    assign slot_enable[s] = enable;
    assign slot_user[s] = user;
    assign slot_delay[s] = delay;
  end

  // Read back
  // The ring side samples the data in the reg_read cycle, so gate the
  // mux with it to keep the bus quiet between accesses. The address ranges
  // are disjoint, so the fields are merged by a flat OR rather than a
  // priority chain.
  logic [2:0] user_index;
  logic [$clog2(SLOTS)-1:0] slot_index;
  logic read_id;
  logic read_slot_count;
  logic read_start;
  logic read_counter;
  logic read_code;
  logic read_offset;
  logic read_gain;
  logic read_slot;

  assign user_index = reg_address[2:0];
  assign slot_index = reg_address[$clog2(SLOTS)-1:0];

  assign read_id = reg_read & (reg_address == ADDRESS_ID);
  assign read_slot_count = reg_read & (reg_address == ADDRESS_SLOT_COUNT);
  assign read_start = reg_read & (reg_address == ADDRESS_START_COUNT);
  assign read_counter = reg_read & (reg_address[7:2] == ADDRESS_CNT_LATE[7:2]);
  assign read_code = reg_read & (reg_address[7:3] == ADDRESS_CODE[7:3]);
  assign read_offset = reg_read & (reg_address[7:3] == ADDRESS_OFFSET[7:3]);
  assign read_gain = reg_read & (reg_address[7:3] == ADDRESS_GAIN[7:3]);
  assign read_slot = reg_read & (reg_address[7:6] == ADDRESS_SLOT[7:6]) & (reg_address[5:0] < 6'(SLOTS));

  assign reg_read_data = ({32{read_id}} & REGEN_ID)
                       | ({32{read_slot_count}} & 32'(SLOTS))
                       | ({32{read_start}} & {12'd0, start_frame, start_chip})
                       | ({32{read_counter}} & {16'd0, counter[reg_address[1:0]]})
                       | ({32{read_code}} & {8'd0, user_code[user_index]})
                       | ({32{read_offset}} & {16'd0, user_offset[user_index]})
                       | ({32{read_gain}} & {24'd0, user_gain[user_index]})
                       | ({32{read_slot}} & {15'd0, slot_enable[slot_index], 5'd0, slot_user[slot_index], slot_delay[slot_index]});

endmodule
