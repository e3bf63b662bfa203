// Register ring core side
module ring_regs (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cross_req,
  input  logic        cross_write,
  input  logic [7:0]  cross_address,
  input  logic [31:0] cross_write_data,
  output logic        cross_ack,
  output logic [31:0] cross_read_data,
  output logic        reg_write,
  output logic        reg_read,
  output logic [7:0]  reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data
);

  logic req_synced;
  logic start;
  logic access;

  // Synchronize the request
  sync_2ff u_req_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(cross_req),
    .q(req_synced)
  );

  assign access = reg_write || reg_read;
  assign start = req_synced && !cross_ack && !access;

  // Issue one access per request
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_write <= 1'b0;
      reg_read <= 1'b0;
      cross_ack <= 1'b0;
    end else begin
      reg_write <= start && cross_write;
      reg_read <= start && !cross_write;

      if (access) begin
        cross_ack <= 1'b1;
      end else if (!req_synced) begin
        cross_ack <= 1'b0;
      end
    end
  end

  // Take the held address and data
  always_ff @(posedge core_clk) begin
    if (start) begin
      reg_address <= cross_address;
      reg_write_data <= cross_write_data;
    end
  end

  // Hold the read data for the ring side
  always_ff @(posedge core_clk) begin
    if (reg_read) begin
      cross_read_data <= reg_read_data;
    end
  end

endmodule
