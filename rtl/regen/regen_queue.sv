// Regeneration queue regions
module regen_queue
  import ic_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic [15:0] user_chip [LOCAL_USERS],
  input  logic chip_tick,

  input  logic [2:0] check_user,
  output logic [5:0] check_free,
  output logic [4:0] check_position,

  input  logic reserve_valid,
  input  logic [2:0] reserve_user,
  input  logic [4:0] reserve_entries,
  input  logic [1:0] reserve_sf,

  input  logic queue_valid,
  output logic queue_ready,
  input  logic [2:0] queue_user,
  input  logic [4:0] queue_position,
  input  logic [63:0] queue_data,

  output logic write_enable,
  output logic [7:0] write_address,
  output logic [31:0] write_data
);

  // Entries held by the previous, running and pending job of each user
  logic [4:0] previous_left [LOCAL_USERS];
  logic [4:0] running_left [LOCAL_USERS];
  logic [4:0] pending_left [LOCAL_USERS];
  logic [4:0] write_position [LOCAL_USERS];

  for (genvar u = 0; u < LOCAL_USERS; u++) begin : g_user
    logic boundary;
    logic previous_done;
    logic release_step;
    logic reserve_here;
    logic [15:0] chip_here;
    logic [4:0] previous;
    logic [4:0] running;
    logic [1:0] running_sf;
    logic [4:0] pending;
    logic [1:0] pending_sf;
    logic [4:0] position;

    assign chip_here = user_chip[u];
    assign boundary = chip_tick & (chip_here == 16'd0);
    assign previous_done = chip_tick & (chip_here == 16'd256);
    assign reserve_here = reserve_valid & (reserve_user == 3'(u));

    // Release one running entry every 32 symbols after user chip 256
    always_comb begin
      case (running_sf)
        2'd0: release_step = (chip_here[10:0] == 11'd256) & (chip_here[15:11] != '0);
        2'd1: release_step = (chip_here[11:0] == 12'd256) & (chip_here[15:12] != '0);
        default: release_step = (chip_here[12:0] == 13'd256) & (chip_here[15:13] != '0);
      endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        previous <= '0;
        running <= '0;
        running_sf <= '0;
        pending <= '0;
        pending_sf <= '0;
        position <= '0;
      end else begin
        if (boundary) begin
          previous <= running;
        end else if (previous_done) begin
          previous <= '0;
        end

        if (boundary) begin
          running <= pending;
          running_sf <= pending_sf;
        end else if (chip_tick & release_step & (running != '0)) begin
          running <= running - 5'd1;
        end

        // A job reserved in a boundary cycle is the next pending one.
        if (reserve_here) begin
          pending <= reserve_entries;
          pending_sf <= reserve_sf;
          position <= position + reserve_entries;
        end else if (boundary) begin
          pending <= '0;
        end
      end
    end

    assign previous_left[u] = previous;
    assign running_left[u] = running;
    assign pending_left[u] = pending;
    assign write_position[u] = position;
  end

  // Free entries of the checked user
  logic [5:0] held;

  assign held = {1'b0, previous_left[check_user]} + {1'b0, running_left[check_user]} + {1'b0, pending_left[check_user]};
  assign check_free = 6'd32 - held;
  assign check_position = write_position[check_user];

  // Write each payload word as two entries
  logic second_half;
  logic take;
  logic [31:0] upper_half;
  logic [7:0] upper_address;
  logic data_clk;
  logic upper_clk;

  assign queue_ready = ~second_half;
  assign take = queue_valid & ~second_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      write_enable <= 1'b0;
      write_address <= '0;
      upper_address <= '0;
    end else begin
      second_half <= take;
      write_enable <= take | second_half;
      if (take) begin
        write_address <= {queue_user, queue_position};
        upper_address <= {queue_user, queue_position + 5'd1};
      end else if (second_half) begin
        write_address <= upper_address;
      end
    end
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(take | second_half),
    .test_enable(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= second_half ? upper_half : queue_data[31:0];
    end
  end

  clock_gate u_upper_gate (
    .clk(clk),
    .enable(take),
    .test_enable(test_mode),
    .gated_clk(upper_clk)
  );

  always_ff @(posedge upper_clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_half <= '0;
    end else begin
      upper_half <= queue_data[63:32];
    end
  end

endmodule
