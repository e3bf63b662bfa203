// Top register file
module top_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_write,
  input  logic [7:0]       reg_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]      reg_write_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]      reg_read_data,
  input  logic [15:0]      chip_count,
  input  logic [11:0]      frame_count,
  input  logic [3:0][15:0] drop_count,
  output logic [7:0]       threshold,
  output logic [8:0]       align_delay,
  output logic [15:0]      start_chip,
  output logic [11:0]      start_frame,
  output logic [31:0][5:0] user_table,
  output logic             user_write,
  output logic [4:0]       user_index,
  output logic [3:0]       count_clear
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h01;
  localparam logic [7:0] ADDRESS_ALIGN_DELAY = 8'h02;
  localparam logic [7:0] ADDRESS_CHIP_COUNT = 8'h03;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h04;
  localparam logic [7:0] ADDRESS_START_COUNT = 8'h05;
  localparam logic [7:0] ADDRESS_COUNT = 8'h08;
  localparam logic [7:0] ADDRESS_USER = 8'h20;

  logic count_address;
  logic user_address;

  assign count_address = (reg_address[7:2] == ADDRESS_COUNT[7:2]);
  assign user_address = (reg_address[7:5] == ADDRESS_USER[7:5]);
  assign user_index = reg_address[4:0];

  // Write the control registers
  // ALIGN_DELAY ignores 0, because the memories cannot read and write one address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= 8'd0;
      align_delay <= 9'd1;
    end else if (reg_write) begin
      if (reg_address == ADDRESS_THRESHOLD) begin
        threshold <= reg_write_data[7:0];
      end
      if ((reg_address == ADDRESS_ALIGN_DELAY) && (reg_write_data[8:0] != 9'd0)) begin
        align_delay <= reg_write_data[8:0];
      end
    end
  end

  // Write the start count
  // A chip beyond the frame drops the whole write, as OFFSET does in the partitions.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_chip <= 16'd0;
      start_frame <= 12'd0;
    end else if (reg_write && (reg_address == ADDRESS_START_COUNT) && (reg_write_data[15:0] < 16'(ic_pkg::CHIPS_PER_FRAME))) begin
      start_chip <= reg_write_data[15:0];
      start_frame <= reg_write_data[27:16];
    end
  end

  // Write the user table
  assign user_write = reg_write && user_address;

  for (genvar user = 0; user < 32; user++) begin : g_user
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        user_table[user] <= 6'd0;
      end else if (user_write && (user_index == 5'(user))) begin
        user_table[user] <= reg_write_data[5:0];
      end
    end
  end

  // Clear the drop counters on a write
  assign count_clear = {4{reg_write && count_address}} & (4'd1 << reg_address[1:0]);

  // Select the read value
  always_comb begin
    reg_read_data = 32'd0;
    if (user_address) begin
      reg_read_data = {26'd0, user_table[user_index]};
    end else if (count_address) begin
      reg_read_data = {16'd0, drop_count[reg_address[1:0]]};
    end else begin
      case (reg_address)
        ADDRESS_ID: reg_read_data = ic_pkg::TOP_ID;
        ADDRESS_THRESHOLD: reg_read_data = {24'd0, threshold};
        ADDRESS_ALIGN_DELAY: reg_read_data = {23'd0, align_delay};
        ADDRESS_CHIP_COUNT: reg_read_data = {16'd0, chip_count};
        ADDRESS_FRAME_COUNT: reg_read_data = {20'd0, frame_count};
        ADDRESS_START_COUNT: reg_read_data = {4'd0, start_frame, start_chip};
        default: reg_read_data = 32'd0;
      endcase
    end
  end

endmodule
