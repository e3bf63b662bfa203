// Slot sequence and chip timing
module slot_engine
  import ic_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic chip_start,
  input  logic frame_start,
  input  logic [15:0] start_chip,
  input  logic [3:0] start_frame,

  input  logic [15:0] user_offset [LOCAL_USERS],

  input  logic [SLOTS-1:0] slot_enable,
  input  logic [2:0] slot_user [SLOTS],
  input  logic [7:0] slot_delay [SLOTS],

  input  logic [31:0] desc_valid,
  input  logic [31:0] desc_passed,
  input  logic [1:0] desc_sf [32],
  input  logic [7:0] desc_ovsf [32],
  input  logic [1:0] desc_process [32],
  input  logic [4:0] desc_start [32],
  input  logic [31:0] desc_first_bit,

  output logic [15:0] user_chip [LOCAL_USERS],
  output logic [3:0] user_frame [LOCAL_USERS],
  output logic chip_tick,
  output logic estimate_apply,

  output logic [SLOTS-1:0] select_c,
  output logic [2:0] user_c,
  output logic restart_c,

  output logic valid_d,
  output logic [SLOT_BITS-1:0] slot_d,
  output logic [2:0] user_d,
  output logic parity_d,
  output logic passed_d,
  output logic [1:0] process_d,
  output logic first_bit_d,

  output logic valid_e,
  output logic [SLOT_BITS-1:0] slot_e,
  output logic [SLOTS-1:0] select_e,
  output logic [2:0] user_e,
  output logic restart_e,
  output logic parity_e,
  output logic first_e,
  output logic last_e,
  output logic contribute_e,
  output logic job_valid_e,
  output logic passed_e,
  output logic [1:0] sf_e,
  output logic [7:0] ovsf_e,
  output logic [1:0] process_e,
  output logic [4:0] start_e,
  output logic [9:0] symbol_e,
  output logic [7:0] symbol_chip_e,
  output logic symbol_start_e,
  output logic symbol_more_e
);

  localparam logic [15:0] LAST_CHIP = 16'(CHIPS_PER_FRAME - 1);

  logic [15:0] chip;
  logic [15:0] chip_next;
  logic [15:0] chip_following;
  logic [3:0] frame;
  logic started;
  logic [LOCAL_USERS-1:0] boundary_ahead;
  logic [LOCAL_USERS-1:0] boundary_now;
  logic [3:0] tick_delay;

  // Count chips and frames
  // The first chip takes the start count, and frame_start always starts chip 0.
  always_comb begin
    if (!started) begin
      chip_next = start_chip;
    end else if (chip == LAST_CHIP) begin
      chip_next = '0;
    end else begin
      chip_next = chip + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip <= '0;
      frame <= '0;
      started <= 1'b0;
    end else if (chip_start) begin
      started <= 1'b1;
      if (frame_start) begin
        chip <= '0;
      end else begin
        chip <= chip_next;
      end
      if (!started) begin
        frame <= start_frame;
      end else if (frame_start) begin
        frame <= frame + 4'd1;
      end
    end
  end

  // Derive user chips and frames
  logic [16:0] user_difference [LOCAL_USERS];

  always_comb begin
    for (int u = 0; u < LOCAL_USERS; u++) begin
      user_difference[u] = {1'b0, chip} - {1'b0, user_offset[u]};
    end
  end

  // The registers follow the chip count one cycle late, so that the last
  // slot of a chip still reads the old values when SLOTS is 30.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int u = 0; u < LOCAL_USERS; u++) begin
        user_chip[u] <= '0;
        user_frame[u] <= '0;
      end
    end else begin
      for (int u = 0; u < LOCAL_USERS; u++) begin
        if (user_difference[u][16]) begin
          user_chip[u] <= user_difference[u][15:0] + 16'(CHIPS_PER_FRAME);
        end else begin
          user_chip[u] <= user_difference[u][15:0];
        end
        user_frame[u] <= frame - {3'd0, user_difference[u][16]};
      end
    end
  end

  // Find the users whose frame starts with the next chip
  // The next chip count is registered before the compare, which settles two
  // cycles after chip_start and is read at the next one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_following <= '0;
      boundary_ahead <= '0;
    end else begin
      chip_following <= chip_next;
      for (int u = 0; u < LOCAL_USERS; u++) begin
        boundary_ahead[u] <= (chip_following == user_offset[u]);
      end
    end
  end

  always_comb begin
    for (int u = 0; u < LOCAL_USERS; u++) begin
      boundary_now[u] = frame_start ? (user_offset[u] == 16'd0) : boundary_ahead[u];
    end
  end

  // Delay chip start for per-chip events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_delay <= '0;
    end else begin
      tick_delay <= {tick_delay[2:0], chip_start};
    end
  end

  // User chips are valid from the second cycle after chip_start.
  assign chip_tick = tick_delay[1];

  // Estimates are read in stage E, four cycles after stage A.
  assign estimate_apply = tick_delay[3];

  // Working copies of the slot configuration
  logic [SLOTS-1:0] work_enable;
  logic [2:0] work_user [SLOTS];
  logic [7:0] work_delay [SLOTS];
  logic [SLOTS-1:0] code_valid;
  logic valid_c;
  logic [SLOT_BITS-1:0] slot_c;

  // One gate serves every slot's working copy and opens only in the first
  // cycle of a chip, the only cycle that can load one. Each copy holds
  // through its own load.
  logic work_clk;

  clock_gate u_work_gate (
    .clk(clk),
    .enable(chip_start),
    .test_enable(test_mode),
    .gated_clk(work_clk)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_work
    logic load;
    logic changed;
    logic enable;
    logic [2:0] user;
    logic [7:0] delay;

    assign load = chip_start & boundary_now[slot_user[s]];
    assign changed = (slot_user[s] != work_user[s]) | (slot_delay[s] != work_delay[s]);

    always_ff @(posedge work_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable <= 1'b0;
        user <= '0;
        delay <= '0;
      end else if (load) begin
        enable <= slot_enable[s];
        user <= slot_user[s];
        delay <= slot_delay[s];
      end
    end

    assign work_enable[s] = enable;
    assign work_user[s] = user;
    assign work_delay[s] = delay;

    // Clear the code state flag on a change, which wins over a restart
    // of the old configuration in the same cycle.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        code_valid[s] <= 1'b0;
      end else if (load & changed) begin
        code_valid[s] <= 1'b0;
      end else if (valid_c & restart_c & (slot_c == SLOT_BITS'(s))) begin
        code_valid[s] <= 1'b1;
      end
    end
  end

  // Stage A: issue one slot a cycle
  logic valid_a;
  logic [SLOT_BITS-1:0] slot_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      slot_a <= '0;
    end else if (chip_start) begin
      valid_a <= 1'b1;
      slot_a <= '0;
    end else if (valid_a) begin
      if (slot_a == SLOT_BITS'(SLOTS - 1)) begin
        valid_a <= 1'b0;
      end else begin
        slot_a <= slot_a + 1'b1;
      end
    end
  end

  // Stage B: slot configuration
  logic valid_b;
  logic [SLOT_BITS-1:0] slot_b;
  // The user is also decoded one-hot, because it selects the wide user chip
  // in the next stage.
  logic enable_b;
  logic [2:0] user_b;
  logic [LOCAL_USERS-1:0] user_select_b;
  logic [7:0] delay_b;
  logic code_valid_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      slot_b <= '0;
      enable_b <= 1'b0;
      user_b <= '0;
      user_select_b <= '0;
      delay_b <= '0;
      code_valid_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
      slot_b <= slot_a;
      enable_b <= work_enable[slot_a];
      user_b <= work_user[slot_a];
      for (int u = 0; u < LOCAL_USERS; u++) begin
        user_select_b[u] <= (work_user[slot_a] == 3'(u));
      end
      delay_b <= work_delay[slot_a];
      code_valid_b <= code_valid[slot_a];
    end
  end

  logic [15:0] user_chip_b;
  logic [1:0] user_frame_b;

  always_comb begin
    user_chip_b = '0;
    user_frame_b = '0;
    for (int u = 0; u < LOCAL_USERS; u++) begin
      user_chip_b = user_chip_b | (user_chip[u] & {16{user_select_b[u]}});
      user_frame_b = user_frame_b | (user_frame[u][1:0] & {2{user_select_b[u]}});
    end
  end

  // Stage C: user chip less the finger delay
  // The slot is also decoded one-hot here and in stage E, because those
  // stages read the widest per-slot state.
  logic enable_c;
  logic code_valid_c;
  logic [16:0] offset_chip_c;
  logic [1:0] user_frame_c;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_c <= 1'b0;
      slot_c <= '0;
      select_c <= '0;
      enable_c <= 1'b0;
      user_c <= '0;
      code_valid_c <= 1'b0;
      offset_chip_c <= '0;
      user_frame_c <= '0;
    end else begin
      valid_c <= valid_b;
      slot_c <= slot_b;
      for (int s = 0; s < SLOTS; s++) begin
        select_c[s] <= valid_b & (slot_b == SLOT_BITS'(s));
      end
      enable_c <= enable_b;
      user_c <= user_b;
      code_valid_c <= code_valid_b;
      offset_chip_c <= {1'b0, user_chip_b} - {9'd0, delay_b};
      user_frame_c <= user_frame_b;
    end
  end

  // Select the slot chip and the job frame
  logic before_delay;
  logic [15:0] slot_chip_c;
  logic [1:0] job_index_c;

  assign before_delay = offset_chip_c[16];
  assign slot_chip_c = before_delay ? offset_chip_c[15:0] + 16'(CHIPS_PER_FRAME) : offset_chip_c[15:0];
  assign job_index_c = user_frame_c - {1'b0, before_delay};
  assign restart_c = (offset_chip_c == 17'd0);

  // Pick the user's four descriptors first
  // The job index arrives last, from the sign of the subtraction, so it
  // only drives the final 4:1 selection.
  typedef struct packed {
    logic valid;
    logic passed;
    logic [1:0] sf;
    logic [7:0] ovsf;
    logic [1:0] process;
    logic [4:0] start;
    logic first_bit;
  } descriptor_t;

  descriptor_t user_desc [4];
  descriptor_t job_desc;

  for (genvar i = 0; i < 4; i++) begin : g_user_desc
    logic [4:0] entry;

    assign entry = {user_c, 2'(i)};
    assign user_desc[i] = {desc_valid[entry], desc_passed[entry], desc_sf[entry], desc_ovsf[entry],
                           desc_process[entry], desc_start[entry], desc_first_bit[entry]};
  end

  assign job_desc = user_desc[job_index_c];

  // Stage D: job descriptor of the slot
  logic enable_d;
  logic code_valid_d;
  logic restart_d;
  logic [15:0] slot_chip_d;
  logic job_valid_d;
  logic [1:0] sf_d;
  logic [7:0] ovsf_d;
  logic [4:0] start_d;
  logic first_d;
  logic last_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_d <= 1'b0;
      slot_d <= '0;
      user_d <= '0;
      enable_d <= 1'b0;
      code_valid_d <= 1'b0;
      restart_d <= 1'b0;
      parity_d <= 1'b0;
      slot_chip_d <= '0;
      job_valid_d <= 1'b0;
      passed_d <= 1'b0;
      sf_d <= '0;
      ovsf_d <= '0;
      process_d <= '0;
      start_d <= '0;
      first_bit_d <= 1'b0;
      first_d <= 1'b0;
      last_d <= 1'b0;
    end else begin
      valid_d <= valid_c;
      slot_d <= slot_c;
      user_d <= user_c;
      enable_d <= enable_c;
      code_valid_d <= code_valid_c;
      restart_d <= restart_c;
      parity_d <= offset_chip_c[0];
      slot_chip_d <= slot_chip_c;
      job_valid_d <= job_desc.valid;
      passed_d <= job_desc.passed;
      sf_d <= job_desc.sf;
      ovsf_d <= job_desc.ovsf;
      process_d <= job_desc.process;
      start_d <= job_desc.start;
      first_bit_d <= job_desc.first_bit;
      first_d <= (slot_c == '0);
      last_d <= (slot_c == SLOT_BITS'(SLOTS - 1));
    end
  end

  // Split the slot chip into symbol and chip within the symbol
  logic [9:0] symbol_d;
  logic [7:0] symbol_chip_d;
  logic [9:0] symbol_last_d;

  always_comb begin
    case (sf_d)
      2'd0: begin
        symbol_d = slot_chip_d[15:6];
        symbol_chip_d = {2'd0, slot_chip_d[5:0]};
        symbol_last_d = 10'd599;
      end
      2'd1: begin
        symbol_d = {1'b0, slot_chip_d[15:7]};
        symbol_chip_d = {1'b0, slot_chip_d[6:0]};
        symbol_last_d = 10'd299;
      end
      default: begin
        symbol_d = {2'd0, slot_chip_d[15:8]};
        symbol_chip_d = slot_chip_d[7:0];
        symbol_last_d = 10'd149;
      end
    endcase
  end

  // Stage E: symbol position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e <= 1'b0;
      slot_e <= '0;
      select_e <= '0;
      user_e <= '0;
      restart_e <= 1'b0;
      parity_e <= 1'b0;
      first_e <= 1'b0;
      last_e <= 1'b0;
      contribute_e <= 1'b0;
      job_valid_e <= 1'b0;
      passed_e <= 1'b0;
      sf_e <= '0;
      ovsf_e <= '0;
      process_e <= '0;
      start_e <= '0;
      symbol_e <= '0;
      symbol_chip_e <= '0;
      symbol_start_e <= 1'b0;
      symbol_more_e <= 1'b0;
    end else begin
      valid_e <= valid_d;
      slot_e <= slot_d;
      for (int s = 0; s < SLOTS; s++) begin
        select_e[s] <= valid_d & (slot_d == SLOT_BITS'(s));
      end
      user_e <= user_d;
      restart_e <= restart_d;
      parity_e <= parity_d;
      first_e <= first_d;
      last_e <= last_d;
      contribute_e <= enable_d & (code_valid_d | restart_d) & job_valid_d;
      job_valid_e <= job_valid_d;
      passed_e <= passed_d;
      sf_e <= sf_d;
      ovsf_e <= ovsf_d;
      process_e <= process_d;
      start_e <= start_d;
      symbol_e <= symbol_d;
      symbol_chip_e <= symbol_chip_d;
      symbol_start_e <= (symbol_chip_d == 8'd0);
      symbol_more_e <= (symbol_d != symbol_last_d);
    end
  end

endmodule
