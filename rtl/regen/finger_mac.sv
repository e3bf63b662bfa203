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

  input  logic [LOCAL_USERS-1:0][7:0] user_gain,

  input  logic valid_e,
  input  logic [SLOT_BITS-1:0] slot_e,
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
  output logic [1:0][1:0][24:0] product_h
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
  logic [SLOTS-1:0][1:0][23:0] estimate;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar a = 0; a < 2; a++) begin : g_antenna
      logic estimate_clk;
      logic [23:0] value;

      clock_gate u_estimate_gate (
        .clk(clk),
        .enable(apply_valid & (apply_word[29:25] == SLOT_BITS'(s)) & (apply_word[24] == 1'(a))),
        .test_enable(test_mode),
        .gated_clk(estimate_clk)
      );

      always_ff @(posedge estimate_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= apply_word[23:0];
        end
      end

      assign estimate[s][a] = value;
    end
  end

  // Stage E: spread and scramble the symbol, read the estimates
  logic valid_f;
  logic first_f;
  logic last_f;
  logic [2:0] user_f;
  logic signed [4:0] spread_f;
  logic sigma_negative_f;
  logic [1:0][23:0] estimate_f;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_f <= 1'b0;
      first_f <= 1'b0;
      last_f <= 1'b0;
      user_f <= '0;
      spread_f <= '0;
      sigma_negative_f <= 1'b0;
      estimate_f <= '0;
    end else begin
      valid_f <= valid_e;
      first_f <= first_e;
      last_f <= last_e;
      user_f <= user_e;
      if (!contribute_e) begin
        spread_f <= '0;
      end else if (c1_negative_e ^ ovsf_negative_e) begin
        spread_f <= -amplitude_e;
      end else begin
        spread_f <= amplitude_e;
      end
      sigma_negative_f <= parity_e ^ c2_negative_e;
      estimate_f <= estimate[slot_e];
    end
  end

  // Stage F: gain and estimate pre-add
  // Because t_q is t_i or its negative, each output needs one product of
  // t_i with a sum of the estimate's parts.
  logic signed [11:0] gained;
  logic [1:0][1:0][12:0] weight;

  assign gained = 12'(spread_f * $signed({1'b0, user_gain[user_f]}));

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      if (sigma_negative_f) begin
        weight[a][0] = {estimate_f[a][23], estimate_f[a][23:12]} + {estimate_f[a][11], estimate_f[a][11:0]};
        weight[a][1] = {estimate_f[a][11], estimate_f[a][11:0]} - {estimate_f[a][23], estimate_f[a][23:12]};
      end else begin
        weight[a][0] = {estimate_f[a][23], estimate_f[a][23:12]} - {estimate_f[a][11], estimate_f[a][11:0]};
        weight[a][1] = {estimate_f[a][11], estimate_f[a][11:0]} + {estimate_f[a][23], estimate_f[a][23:12]};
      end
    end
  end

  logic valid_g;
  logic first_g;
  logic last_g;
  logic signed [11:0] gained_g;
  logic [1:0][1:0][12:0] weight_g;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_g <= 1'b0;
      first_g <= 1'b0;
      last_g <= 1'b0;
      gained_g <= '0;
      weight_g <= '0;
    end else begin
      valid_g <= valid_f;
      first_g <= first_f;
      last_g <= last_f;
      gained_g <= gained;
      weight_g <= weight;
    end
  end

  // Stage G: multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_h <= 1'b0;
      first_h <= 1'b0;
      last_h <= 1'b0;
      product_h <= '0;
    end else begin
      valid_h <= valid_g;
      first_h <= first_g;
      last_h <= last_g;
      for (int a = 0; a < 2; a++) begin
        for (int c = 0; c < 2; c++) begin
          product_h[a][c] <= 25'(gained_g * $signed(weight_g[a][c]));
        end
      end
    end
  end

endmodule
