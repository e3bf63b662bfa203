// Register ring node
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,
  output logic        cross_req,
  output logic        cross_write,
  output logic [7:0]  cross_address,
  output logic [31:0] cross_write_data,
  input  logic        cross_ack,
  input  logic [31:0] cross_read_data
);

  typedef enum logic [1:0] {
    PASS,
    RECEIVE,
    ACCESS,
    SEND
  } state_t;

  state_t      state;
  logic [2:0]  in_index;
  logic [2:0]  send_index;
  logic [7:0]  packet [6];
  logic        core_ready;
  logic        ack_synced;
  logic [1:0]  in_command;
  logic [2:0]  in_hop;
  logic        in_target;
  logic        packet_done;
  logic        busy;
  logic [7:0]  first_byte;

  // Synchronize the core reset and the acknowledge
  sync_2ff u_core_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_rst_n),
    .q(core_ready)
  );

  sync_2ff u_ack_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(cross_ack),
    .q(ack_synced)
  );

  // Decode the incoming byte
  assign in_command = in_data[7:6];
  assign in_hop = in_data[2:0];
  assign in_target = (in_index == 3'd0)
                  && (in_hop == 3'd0)
                  && ((in_command == ic_pkg::RING_CMD_READ) || (in_command == ic_pkg::RING_CMD_WRITE));
  assign packet_done = in_valid && (in_index == 3'd5);
  assign busy = cross_req || ack_synced;

  // Count bytes within a packet
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_index <= 3'd0;
    end else if (!in_valid || (in_index == 3'd5)) begin
      in_index <= 3'd0;
    end else begin
      in_index <= in_index + 3'd1;
    end
  end

  // Step the target sequence
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state <= PASS;
      cross_req <= 1'b0;
      send_index <= 3'd0;
    end else begin
      case (state)
        PASS: begin
          if (in_valid && in_target) begin
            state <= RECEIVE;
          end
        end
        RECEIVE: begin
          if (!in_valid) begin
            state <= PASS;
          end else if (packet_done) begin
            if (!core_ready || busy) begin
              state <= SEND;
            end else begin
              state <= ACCESS;
              cross_req <= 1'b1;
            end
          end
        end
        ACCESS: begin
          if (ack_synced) begin
            state <= SEND;
            cross_req <= 1'b0;
          end
        end
        SEND: begin
          if (send_index == 3'd5) begin
            state <= PASS;
            send_index <= 3'd0;
          end else begin
            send_index <= send_index + 3'd1;
          end
        end
        default: begin
          state <= PASS;
        end
      endcase
    end
  end

  // Hold the packet at the target
  always_ff @(posedge ring_clk) begin
    if ((state == PASS) && in_valid && in_target) begin
      packet[0] <= in_data;
    end

    if ((state == RECEIVE) && in_valid) begin
      packet[in_index] <= in_data;
    end

    if ((state == RECEIVE) && packet_done) begin
      packet[0][5:3] <= (!core_ready || busy) ? ic_pkg::RING_STATUS_REFUSED : ic_pkg::RING_STATUS_DONE;
    end

    if ((state == ACCESS) && ack_synced && (packet[0][7:6] == ic_pkg::RING_CMD_READ)) begin
      packet[2] <= cross_read_data[31:24];
      packet[3] <= cross_read_data[23:16];
      packet[4] <= cross_read_data[15:8];
      packet[5] <= cross_read_data[7:0];
    end
  end

  // Load the crossing registers
  // They have no reset, so a ring reset in mid-access leaves the core side a whole request.
  always_ff @(posedge ring_clk) begin
    if ((state == RECEIVE) && packet_done && core_ready && !busy) begin
      cross_write <= (packet[0][7:6] == ic_pkg::RING_CMD_WRITE);
      cross_address <= packet[1];
      cross_write_data <= {packet[2], packet[3], packet[4], in_data};
    end
  end

  // Drive the ring output
  assign first_byte = {packet[0][7:3], packet[0][2:0] - 3'd1};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
    end else if (state == SEND) begin
      out_valid <= 1'b1;
      out_data <= (send_index == 3'd0) ? first_byte : packet[send_index];
    end else if ((state == PASS) && in_valid && !in_target) begin
      out_valid <= 1'b1;
      out_data <= (in_index == 3'd0) ? {in_data[7:3], in_hop - 3'd1} : in_data;
    end else begin
      out_valid <= 1'b0;
    end
  end

endmodule
