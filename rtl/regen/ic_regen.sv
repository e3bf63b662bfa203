// Regenerator partition
module ic_regen
  import ic_pkg::*;
(
  input  logic core_clk,
  input  logic ring_clk,
  input  logic core_rst_n,
  input  logic ring_rst_n,

  input  logic job_valid,
  input  logic [63:0] job_data,
  output logic job_afull,

  input  logic est_valid,
  input  logic [31:0] est_data,

  input  logic chip_start,
  input  logic frame_start,

  output logic strm_valid,
  output logic [15:0] strm_a0_i,
  output logic [15:0] strm_a0_q,
  output logic [15:0] strm_a1_i,
  output logic [15:0] strm_a1_q,

  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [2:0] scan_in,
  output logic [2:0] scan_out
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  // Chains are stitched at scan insertion.
  assign scan_out = 3'd0;

  // Resets
  logic core_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_reset_n)
  );

  // Input registers
  logic job_valid_q;
  logic [63:0] job_data_q;
  logic est_valid_q;
  logic [31:0] est_data_q;
  logic chip_start_q;
  logic frame_start_q;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      job_valid_q <= 1'b0;
      job_data_q <= '0;
      est_valid_q <= 1'b0;
      est_data_q <= '0;
      chip_start_q <= 1'b0;
      frame_start_q <= 1'b0;
    end else begin
      job_valid_q <= job_valid;
      job_data_q <= job_data;
      est_valid_q <= est_valid;
      est_data_q <= est_data;
      chip_start_q <= chip_start;
      frame_start_q <= frame_start;
    end
  end

  logic ring_in_valid_q;
  logic [7:0] ring_in_data_q;

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_in_valid_q <= 1'b0;
      ring_in_data_q <= '0;
    end else begin
      ring_in_valid_q <= ring_in_valid;
      ring_in_data_q <= ring_in_data;
    end
  end

  // Register ring
  logic cross_req;
  logic cross_write;
  logic [7:0] cross_address;
  logic [31:0] cross_write_data;
  logic cross_ack;
  logic [31:0] cross_read_data;
  logic reg_write;
  logic reg_read;
  logic [7:0] reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;

  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .core_rst_n(core_reset_n),
    .in_valid(ring_in_valid_q),
    .in_data(ring_in_data_q),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_address(cross_address),
    .cross_write_data(cross_write_data),
    .cross_ack(cross_ack),
    .cross_read_data(cross_read_data)
  );

  ring_regs u_ring_regs (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .cross_req(cross_req),
    .cross_write(cross_write),
    .cross_address(cross_address),
    .cross_write_data(cross_write_data),
    .cross_ack(cross_ack),
    .cross_read_data(cross_read_data),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data)
  );

  logic count_late;
  logic count_queue_full;
  logic count_busy;
  logic count_bad_slot;
  logic [23:0] user_code [LOCAL_USERS];
  logic [15:0] user_offset [LOCAL_USERS];
  logic [7:0] user_gain [LOCAL_USERS];
  logic [15:0] start_chip;
  logic [3:0] start_frame;
  logic [SLOTS-1:0] slot_enable;
  logic [2:0] slot_user [SLOTS];
  logic [7:0] slot_delay [SLOTS];

  regen_regs u_regs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .count_late(count_late),
    .count_queue_full(count_queue_full),
    .count_busy(count_busy),
    .count_bad_slot(count_bad_slot),
    .user_code(user_code),
    .user_offset(user_offset),
    .user_gain(user_gain),
    .start_chip(start_chip),
    .start_frame(start_frame),
    .slot_enable(slot_enable),
    .slot_user(slot_user),
    .slot_delay(slot_delay)
  );

  // Slot sequence
  logic [31:0] desc_valid;
  logic [31:0] desc_passed;
  logic [1:0] desc_sf [32];
  logic [7:0] desc_ovsf [32];
  logic [1:0] desc_process [32];
  logic [4:0] desc_start [32];
  logic [31:0] desc_first_bit;
  logic [15:0] user_chip [LOCAL_USERS];
  logic [3:0] user_frame [LOCAL_USERS];
  logic chip_tick;
  logic estimate_apply;
  logic [SLOTS-1:0] select_c;
  logic [2:0] user_c;
  logic restart_c;
  logic valid_d;
  logic [SLOT_BITS-1:0] slot_d;
  logic [2:0] user_d;
  logic parity_d;
  logic passed_d;
  logic [1:0] process_d;
  logic first_bit_d;
  logic valid_e;
  logic [SLOT_BITS-1:0] slot_e;
  logic [SLOTS-1:0] select_e;
  logic [2:0] user_e;
  logic restart_e;
  logic parity_e;
  logic first_e;
  logic last_e;
  logic contribute_e;
  logic job_valid_e;
  logic passed_e;
  logic [1:0] sf_e;
  logic [7:0] ovsf_e;
  logic [1:0] process_e;
  logic [4:0] start_e;
  logic [9:0] symbol_e;
  logic [7:0] symbol_chip_e;
  logic symbol_start_e;
  logic symbol_more_e;

  slot_engine u_slot_engine (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .chip_start(chip_start_q),
    .frame_start(frame_start_q),
    .start_chip(start_chip),
    .start_frame(start_frame),
    .user_offset(user_offset),
    .slot_enable(slot_enable),
    .slot_user(slot_user),
    .slot_delay(slot_delay),
    .desc_valid(desc_valid),
    .desc_passed(desc_passed),
    .desc_sf(desc_sf),
    .desc_ovsf(desc_ovsf),
    .desc_process(desc_process),
    .desc_start(desc_start),
    .desc_first_bit(desc_first_bit),
    .user_chip(user_chip),
    .user_frame(user_frame),
    .chip_tick(chip_tick),
    .estimate_apply(estimate_apply),
    .select_c(select_c),
    .user_c(user_c),
    .restart_c(restart_c),
    .valid_d(valid_d),
    .slot_d(slot_d),
    .user_d(user_d),
    .parity_d(parity_d),
    .passed_d(passed_d),
    .process_d(process_d),
    .first_bit_d(first_bit_d),
    .valid_e(valid_e),
    .slot_e(slot_e),
    .select_e(select_e),
    .user_e(user_e),
    .restart_e(restart_e),
    .parity_e(parity_e),
    .first_e(first_e),
    .last_e(last_e),
    .contribute_e(contribute_e),
    .job_valid_e(job_valid_e),
    .passed_e(passed_e),
    .sf_e(sf_e),
    .ovsf_e(ovsf_e),
    .process_e(process_e),
    .start_e(start_e),
    .symbol_e(symbol_e),
    .symbol_chip_e(symbol_chip_e),
    .symbol_start_e(symbol_start_e),
    .symbol_more_e(symbol_more_e)
  );

  // Jobs
  logic soft_valid;
  logic soft_ready;
  logic [63:0] soft_data;
  logic [1:0] soft_bank;
  logic [8:0] soft_row;
  logic soft_new;
  logic soft_first;
  logic [2:0] soft_user;
  logic [1:0] soft_process;
  logic [2:0] check_user;
  logic [5:0] check_free;
  logic [4:0] check_position;
  logic reserve_valid;
  logic [2:0] reserve_user;
  logic [4:0] reserve_entries;
  logic [1:0] reserve_sf;
  logic queue_valid;
  logic queue_ready;
  logic [2:0] queue_user;
  logic [4:0] queue_position;
  logic [63:0] queue_data;

  job_rx u_job_rx (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .job_valid(job_valid_q),
    .job_data(job_data_q),
    .job_afull(job_afull),
    .user_chip(user_chip),
    .user_frame(user_frame),
    .chip_tick(chip_tick),
    .desc_valid(desc_valid),
    .desc_passed(desc_passed),
    .desc_sf(desc_sf),
    .desc_ovsf(desc_ovsf),
    .desc_process(desc_process),
    .desc_start(desc_start),
    .desc_first_bit(desc_first_bit),
    .soft_valid(soft_valid),
    .soft_ready(soft_ready),
    .soft_data(soft_data),
    .soft_bank(soft_bank),
    .soft_row(soft_row),
    .soft_new(soft_new),
    .soft_first(soft_first),
    .soft_user(soft_user),
    .soft_process(soft_process),
    .check_user(check_user),
    .check_free(check_free),
    .check_position(check_position),
    .reserve_valid(reserve_valid),
    .reserve_user(reserve_user),
    .reserve_entries(reserve_entries),
    .reserve_sf(reserve_sf),
    .queue_valid(queue_valid),
    .queue_ready(queue_ready),
    .queue_user(queue_user),
    .queue_position(queue_position),
    .queue_data(queue_data),
    .count_late(count_late),
    .count_busy(count_busy),
    .count_queue_full(count_queue_full)
  );

  // Regeneration queue
  logic queue_write_enable;
  logic [7:0] queue_write_address;
  logic [31:0] queue_write_data;
  logic queue_read_enable;
  logic [7:0] queue_read_address;
  logic [31:0] queue_read_data;

  regen_queue u_regen_queue (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .user_chip(user_chip),
    .chip_tick(chip_tick),
    .check_user(check_user),
    .check_free(check_free),
    .check_position(check_position),
    .reserve_valid(reserve_valid),
    .reserve_user(reserve_user),
    .reserve_entries(reserve_entries),
    .reserve_sf(reserve_sf),
    .queue_valid(queue_valid),
    .queue_ready(queue_ready),
    .queue_user(queue_user),
    .queue_position(queue_position),
    .queue_data(queue_data),
    .write_enable(queue_write_enable),
    .write_address(queue_write_address),
    .write_data(queue_write_data)
  );

  sram_2p_256x32 u_queue (
    .clk(core_clk),
    .write_enable(queue_write_enable),
    .write_address(queue_write_address),
    .write_data(queue_write_data),
    .read_enable(queue_read_enable),
    .read_address(queue_read_address),
    .read_data(queue_read_data)
  );

  // Soft buffer
  logic combine_read_valid;
  logic [1:0] combine_read_bank;
  logic [8:0] combine_read_row;
  logic combine_write_valid;
  logic [1:0] combine_write_bank;
  logic [8:0] combine_write_row;
  logic [63:0] combine_write_data;
  logic first_write;
  logic [2:0] first_user;
  logic [1:0] first_process;
  logic [3:0] first_value;
  logic fetch_valid;
  logic [1:0] fetch_bank;
  logic [8:0] fetch_row;
  logic fetch_grant;
  logic [2:0] bank_enable;
  logic [2:0] bank_write;
  logic [8:0] bank_address [3];
  logic [63:0] bank_write_data [3];
  logic [63:0] bank_read_data [3];

  soft_combiner u_soft_combiner (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .soft_valid(soft_valid),
    .soft_ready(soft_ready),
    .soft_data(soft_data),
    .soft_bank(soft_bank),
    .soft_row(soft_row),
    .soft_new(soft_new),
    .soft_first(soft_first),
    .soft_user(soft_user),
    .soft_process(soft_process),
    .read_valid(combine_read_valid),
    .read_bank(combine_read_bank),
    .read_row(combine_read_row),
    .write_valid(combine_write_valid),
    .write_bank(combine_write_bank),
    .write_row(combine_write_row),
    .write_data(combine_write_data),
    .soft_read_data(bank_read_data),
    .first_write(first_write),
    .first_user(first_user),
    .first_process(first_process),
    .first_value(first_value)
  );

  bank_arbiter u_bank_arbiter (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .combine_read_valid(combine_read_valid),
    .combine_read_bank(combine_read_bank),
    .combine_read_row(combine_read_row),
    .combine_write_valid(combine_write_valid),
    .combine_write_bank(combine_write_bank),
    .combine_write_row(combine_write_row),
    .combine_write_data(combine_write_data),
    .fetch_valid(fetch_valid),
    .fetch_bank(fetch_bank),
    .fetch_row(fetch_row),
    .fetch_grant(fetch_grant),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data)
  );

  sram_1p_512x64 u_soft0 (
    .clk(core_clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data[0]),
    .read_data(bank_read_data[0])
  );

  sram_1p_512x64 u_soft1 (
    .clk(core_clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data[1]),
    .read_data(bank_read_data[1])
  );

  sram_1p_512x64 u_soft2 (
    .clk(core_clk),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(bank_write_data[2]),
    .read_data(bank_read_data[2])
  );

  // Symbols and codes
  logic signed [4:0] amplitude_e;
  logic c1_negative_e;
  logic c2_negative_e;
  logic ovsf_negative_e;

  symbol_fetch u_symbol_fetch (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .slot_d(slot_d),
    .user_d(user_d),
    .passed_d(passed_d),
    .process_d(process_d),
    .first_bit_d(first_bit_d),
    .valid_e(valid_e),
    .slot_e(slot_e),
    .user_e(user_e),
    .restart_e(restart_e),
    .job_valid_e(job_valid_e),
    .passed_e(passed_e),
    .process_e(process_e),
    .start_e(start_e),
    .symbol_e(symbol_e),
    .symbol_start_e(symbol_start_e),
    .symbol_more_e(symbol_more_e),
    .amplitude_e(amplitude_e),
    .first_write(first_write),
    .first_user(first_user),
    .first_process(first_process),
    .first_value(first_value),
    .fetch_valid(fetch_valid),
    .fetch_bank(fetch_bank),
    .fetch_row(fetch_row),
    .fetch_grant(fetch_grant),
    .soft_read_data(bank_read_data),
    .queue_read_enable(queue_read_enable),
    .queue_read_address(queue_read_address),
    .queue_read_data(queue_read_data)
  );

  code_gen u_code_gen (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .user_code(user_code),
    .select_c(select_c),
    .user_c(user_c),
    .restart_c(restart_c),
    .valid_d(valid_d),
    .slot_d(slot_d),
    .parity_d(parity_d),
    .sf_e(sf_e),
    .ovsf_e(ovsf_e),
    .symbol_chip_e(symbol_chip_e),
    .c1_negative_e(c1_negative_e),
    .c2_negative_e(c2_negative_e),
    .ovsf_negative_e(ovsf_negative_e)
  );

  // Weighting and chip sum
  logic valid_h;
  logic first_h;
  logic last_h;
  logic [18:0] low_h [4];
  logic [17:0] high_h [4];
  logic [15:0] strm [4];

  finger_mac u_finger_mac (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .est_valid(est_valid_q),
    .est_data(est_data_q),
    .estimate_apply(estimate_apply),
    .bad_slot(count_bad_slot),
    .user_gain(user_gain),
    .valid_e(valid_e),
    .select_e(select_e),
    .user_e(user_e),
    .first_e(first_e),
    .last_e(last_e),
    .contribute_e(contribute_e),
    .parity_e(parity_e),
    .amplitude_e(amplitude_e),
    .c1_negative_e(c1_negative_e),
    .c2_negative_e(c2_negative_e),
    .ovsf_negative_e(ovsf_negative_e),
    .valid_h(valid_h),
    .first_h(first_h),
    .last_h(last_h),
    .low_h(low_h),
    .high_h(high_h)
  );

  chip_accum u_chip_accum (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .valid_h(valid_h),
    .first_h(first_h),
    .last_h(last_h),
    .low_h(low_h),
    .high_h(high_h),
    .strm_valid(strm_valid),
    .strm(strm)
  );

  assign strm_a0_i = strm[0];
  assign strm_a0_q = strm[1];
  assign strm_a1_i = strm[2];
  assign strm_a1_q = strm[3];

endmodule
