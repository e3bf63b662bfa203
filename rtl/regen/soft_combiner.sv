// Soft value combining
module soft_combiner (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic soft_valid,
  output logic soft_ready,
  input  logic [63:0] soft_data,
  input  logic [1:0] soft_bank,
  input  logic [8:0] soft_row,
  input  logic soft_new,
  input  logic soft_first,
  input  logic [2:0] soft_user,
  input  logic [1:0] soft_process,

  output logic read_valid,
  output logic [1:0] read_bank,
  output logic [8:0] read_row,

  output logic write_valid,
  output logic [1:0] write_bank,
  output logic [8:0] write_row,
  output logic [63:0] write_data,

  input  logic [63:0] soft_read_data [3],

  output logic first_write,
  output logic [2:0] first_user,
  output logic [1:0] first_process,
  output logic [3:0] first_value
);

  // Take a word every second cycle
  // Reads go to the banks in even cycles and writes three cycles later,
  // always odd, so the combiner never meets itself on a bank.
  logic phase;
  logic take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign soft_ready = ~phase;
  assign take = soft_valid & soft_ready;
  assign read_valid = take & ~soft_new;
  assign read_bank = soft_bank;
  assign read_row = soft_row;

  // Hold two payload words while their reads are in flight
  logic payload_select;
  logic [63:0] payload [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_select <= 1'b0;
    end else if (take) begin
      payload_select <= ~payload_select;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_payload
    logic payload_clk;
    logic [63:0] word;

    clock_gate u_payload_gate (
      .clk(clk),
      .enable(take & (payload_select == 1'(i))),
      .test_enable(test_mode),
      .gated_clk(payload_clk)
    );

    always_ff @(posedge payload_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= soft_data;
      end
    end

    assign payload[i] = word;
  end

  // Follow each word until its read data arrives
  logic [2:0] stage_valid;
  logic [2:0] stage_new;
  logic [2:0] stage_first;
  logic [2:0] stage_select;
  logic [2:0][1:0] stage_bank;
  logic [2:0][8:0] stage_row;
  logic [2:0][2:0] stage_user;
  logic [2:0][1:0] stage_process;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_new <= '0;
      stage_first <= '0;
      stage_select <= '0;
      stage_bank <= '0;
      stage_row <= '0;
      stage_user <= '0;
      stage_process <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], take};
      stage_new <= {stage_new[1:0], soft_new};
      stage_first <= {stage_first[1:0], soft_first};
      stage_select <= {stage_select[1:0], payload_select};
      stage_bank <= {stage_bank[1:0], soft_bank};
      stage_row <= {stage_row[1:0], soft_row};
      stage_user <= {stage_user[1:0], soft_user};
      stage_process <= {stage_process[1:0], soft_process};
    end
  end

  // Add and saturate each soft value
  logic [63:0] stored;
  logic [63:0] incoming;
  logic [63:0] combined;
  logic [4:0] total [16];

  assign stored = soft_read_data[stage_bank[2]];
  assign incoming = payload[stage_select[2]];

  always_comb begin
    for (int n = 0; n < 16; n++) begin
      total[n] = {stored[4 * n + 3], stored[4 * n +: 4]} + {incoming[4 * n + 3], incoming[4 * n +: 4]};
      if (stage_new[2]) begin
        combined[4 * n +: 4] = incoming[4 * n +: 4];
      end else if (total[n][4] != total[n][3]) begin
        combined[4 * n +: 4] = total[n][4] ? 4'h8 : 4'h7;
      end else begin
        combined[4 * n +: 4] = total[n][3:0];
      end
    end
  end

  assign write_valid = stage_valid[2];
  assign write_bank = stage_bank[2];
  assign write_row = stage_row[2];
  assign write_data = combined;

  // Register the first soft value for the symbol fetch's copy
  // The copy is written in the same cycle as the bank, and the register
  // keeps the combining adder off the wires to the 32 copies.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_write <= 1'b0;
      first_user <= '0;
      first_process <= '0;
      first_value <= '0;
    end else begin
      first_write <= stage_valid[2] & stage_first[2];
      first_user <= stage_user[2];
      first_process <= stage_process[2];
      first_value <= combined[3:0];
    end
  end

endmodule
