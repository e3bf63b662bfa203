// Finger spreading and weighting
module finger_mac
  import ic_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic est_valid,
  input  logic [31:0] est_data,
  input  logic estimate_apply,
  output logic bad_slot,

  input  logic [7:0] user_gain [LOCAL_USERS],

  input  logic valid_e,
  input  logic [SLOTS-1:0] select_e,
  input  logic [2:0] user_e,
  input  logic first_e,
  input  logic last_e,
  input  logic contribute_e,
  input  logic parity_e,
  input  logic signed [4:0] amplitude_e,
  input  logic c1_negative_e,
  input  logic c2_negative_e,
  input  logic ovsf_negative_e,

  output logic valid_h,
  output logic first_h,
  output logic last_h,
  output logic [18:0] low_h [4],
  output logic [17:0] high_h [4]
);

  // Take estimate words
  logic word_ok;
  logic pending_valid;
  logic [29:0] pending_word;
  logic apply_valid;
  logic [29:0] apply_word;

  assign word_ok = est_valid & (est_data[29:25] < 5'(SLOTS));
  assign bad_slot = est_valid & ~word_ok;

  // Apply at most one word a chip, the waiting one first
  always_comb begin
    apply_valid = 1'b0;
    apply_word = pending_word;
    if (estimate_apply) begin
      if (pending_valid) begin
        apply_valid = 1'b1;
      end else if (word_ok) begin
        apply_valid = 1'b1;
        apply_word = est_data[29:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_word <= '0;
    end else if (word_ok & ~(estimate_apply & ~pending_valid)) begin
      pending_valid <= 1'b1;
      pending_word <= est_data[29:0];
    end else if (estimate_apply) begin
      pending_valid <= 1'b0;
    end
  end

  // Estimate of every slot and antenna
  // One gate serves the whole table and opens only in a cycle that applies a
  // word. Each entry holds through its own enable.
  logic [47:0] estimate [SLOTS];
  logic estimate_clk;

  clock_gate u_estimate_gate (
    .clk(clk),
    .enable(apply_valid),
    .test_enable(test_mode),
    .gated_clk(estimate_clk)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [1:0] apply_here;
    logic [23:0] antenna0;
    logic [23:0] antenna1;

    assign apply_here[0] = apply_valid & (apply_word[29:25] == SLOT_BITS'(s)) & ~apply_word[24];
    assign apply_here[1] = apply_valid & (apply_word[29:25] == SLOT_BITS'(s)) & apply_word[24];

    always_ff @(posedge estimate_clk or negedge rst_n) begin
      if (!rst_n) begin
        antenna0 <= '0;
      end else if (apply_here[0]) begin
        antenna0 <= apply_word[23:0];
      end
    end

    always_ff @(posedge estimate_clk or negedge rst_n) begin
      if (!rst_n) begin
        antenna1 <= '0;
      end else if (apply_here[1]) begin
        antenna1 <= apply_word[23:0];
      end
    end

    assign estimate[s] = {antenna1, antenna0};
  end

  // Stage E: spread and scramble the symbol, read the estimates and gain
  logic [47:0] estimate_read;

  always_comb begin
    estimate_read = '0;
    for (int s = 0; s < SLOTS; s++) begin
      estimate_read = estimate_read | (estimate[s] & {48{select_e[s]}});
    end
  end

  logic valid_f;
  logic first_f;
  logic last_f;
  logic [7:0] gain_f;
  logic signed [4:0] spread_f;
  logic sigma_negative_f;
  logic [47:0] estimate_f;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_f <= 1'b0;
      first_f <= 1'b0;
      last_f <= 1'b0;
      gain_f <= '0;
      spread_f <= '0;
      sigma_negative_f <= 1'b0;
      estimate_f <= '0;
    end else begin
      valid_f <= valid_e;
      first_f <= first_e;
      last_f <= last_e;
      gain_f <= user_gain[user_e];
      if (!contribute_e) begin
        spread_f <= '0;
      end else if (c1_negative_e ^ ovsf_negative_e) begin
        spread_f <= -amplitude_e;
      end else begin
        spread_f <= amplitude_e;
      end
      sigma_negative_f <= parity_e ^ c2_negative_e;
      estimate_f <= estimate_read;
    end
  end

  // Stage F: gain and estimate pre-add
  // Because t_q is t_i or its negative, each output needs one product of
  // t_i with a sum of the estimate's parts.
  logic signed [11:0] gained;
  logic [12:0] weight [4];
  logic [12:0] h_i [2];
  logic [12:0] h_q [2];

  assign gained = 12'(spread_f * $signed({1'b0, gain_f}));

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      h_i[a] = {estimate_f[24 * a + 23], estimate_f[24 * a + 12 +: 12]};
      h_q[a] = {estimate_f[24 * a + 11], estimate_f[24 * a +: 12]};
      if (sigma_negative_f) begin
        weight[2 * a] = h_i[a] + h_q[a];
        weight[2 * a + 1] = h_q[a] - h_i[a];
      end else begin
        weight[2 * a] = h_i[a] - h_q[a];
        weight[2 * a + 1] = h_q[a] + h_i[a];
      end
    end
  end

  logic valid_g;
  logic first_g;
  logic last_g;
  logic signed [11:0] gained_g;
  logic [12:0] weight_g [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_g <= 1'b0;
      first_g <= 1'b0;
      last_g <= 1'b0;
      gained_g <= '0;
      for (int n = 0; n < 4; n++) begin
        weight_g[n] <= '0;
      end
    end else begin
      valid_g <= valid_f;
      first_g <= first_f;
      last_g <= last_f;
      gained_g <= gained;
      for (int n = 0; n < 4; n++) begin
        weight_g[n] <= weight[n];
      end
    end
  end

  // Stage G: multiply
  // Each product leaves as two partial products, on the low seven and the
  // high six bits of the weight, and the chip sum adds both. This splits the
  // multiply over two stages without a cycle of latency.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_h <= 1'b0;
      first_h <= 1'b0;
      last_h <= 1'b0;
      for (int n = 0; n < 4; n++) begin
        low_h[n] <= '0;
        high_h[n] <= '0;
      end
    end else begin
      valid_h <= valid_g;
      first_h <= first_g;
      last_h <= last_g;
      for (int n = 0; n < 4; n++) begin
        low_h[n] <= 19'(gained_g * $signed({1'b0, weight_g[n][6:0]}));
        high_h[n] <= 18'(gained_g * $signed(weight_g[n][12:7]));
      end
    end
  end

endmodule
