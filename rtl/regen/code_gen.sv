// Long scrambling and OVSF codes
module code_gen
  import ic_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic [23:0] user_code [LOCAL_USERS],

  input  logic [SLOTS-1:0] select_c,
  input  logic [2:0] user_c,
  input  logic restart_c,

  input  logic valid_d,
  input  logic [SLOT_BITS-1:0] slot_d,
  input  logic parity_d,

  input  logic [1:0] sf_e,
  input  logic [7:0] ovsf_e,
  input  logic [7:0] symbol_chip_e,

  output logic c1_negative_e,
  output logic c2_negative_e,
  output logic ovsf_negative_e
);

  logic [24:0] x_state [SLOTS];
  logic [24:0] y_state [SLOTS];
  logic [SLOTS-1:0] c2_held;

  // Stage C: read the slot's sequences
  // A restart loads the user's initial state here, one stage ahead of the
  // step, to keep the code mux off the path into the per-slot state.
  logic [24:0] x_read;
  logic [24:0] y_read;
  logic c2_held_read;
  logic [24:0] x_d;
  logic [24:0] y_d;
  logic c2_held_d;

  always_comb begin
    x_read = '0;
    y_read = '0;
    c2_held_read = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      x_read = x_read | (x_state[s] & {25{select_c[s]}});
      y_read = y_read | (y_state[s] & {25{select_c[s]}});
      c2_held_read = c2_held_read | (c2_held[s] & select_c[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_d <= '0;
      y_d <= '0;
      c2_held_d <= 1'b0;
    end else begin
      if (restart_c) begin
        x_d <= {1'b1, user_code[user_c]};
        y_d <= '1;
      end else begin
        x_d <= x_read;
        y_d <= y_read;
      end
      c2_held_d <= c2_held_read;
    end
  end

  // Stage D: step one chip
  logic z1;
  logic z2;
  logic c2_even;
  logic [24:0] x_step;
  logic [24:0] y_step;

  assign z1 = x_d[0] ^ y_d[0];
  assign z2 = x_d[4] ^ x_d[7] ^ x_d[18] ^ y_d[4] ^ y_d[6] ^ y_d[17];
  assign c2_even = parity_d ? c2_held_d : z2;
  assign x_step = {x_d[3] ^ x_d[0], x_d[24:1]};
  assign y_step = {y_d[3] ^ y_d[2] ^ y_d[1] ^ y_d[0], y_d[24:1]};

  for (genvar s = 0; s < SLOTS; s++) begin : g_state
    logic state_clk;
    logic [24:0] x;
    logic [24:0] y;
    logic c2;

    clock_gate u_state_gate (
      .clk(clk),
      .enable(valid_d & (slot_d == SLOT_BITS'(s))),
      .test_enable(test_mode),
      .gated_clk(state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        x <= '0;
        y <= '0;
        c2 <= 1'b0;
      end else begin
        x <= x_step;
        y <= y_step;
        c2 <= c2_even;
      end
    end

    assign x_state[s] = x;
    assign y_state[s] = y;
    assign c2_held[s] = c2;
  end

  // Stage E: code chips
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_negative_e <= 1'b0;
      c2_negative_e <= 1'b0;
    end else begin
      c1_negative_e <= z1;
      c2_negative_e <= c2_even;
    end
  end

  // OVSF chip from the bit-reversed code index
  logic [7:0] ovsf_reversed;

  always_comb begin
    ovsf_reversed = '0;
    case (sf_e)
      2'd0: begin
        for (int i = 0; i < 6; i++) begin
          ovsf_reversed[i] = ovsf_e[5 - i];
        end
      end
      2'd1: begin
        for (int i = 0; i < 7; i++) begin
          ovsf_reversed[i] = ovsf_e[6 - i];
        end
      end
      default: begin
        for (int i = 0; i < 8; i++) begin
          ovsf_reversed[i] = ovsf_e[7 - i];
        end
      end
    endcase
  end

  assign ovsf_negative_e = ^(symbol_chip_e & ovsf_reversed);

endmodule
