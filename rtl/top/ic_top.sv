// Canceller top level
module ic_top (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        ant_valid,
  input  logic [9:0]  ant_a0_i,
  input  logic [9:0]  ant_a0_q,
  input  logic [9:0]  ant_a1_i,
  input  logic [9:0]  ant_a1_q,
  output logic        res_valid,
  output logic [9:0]  res_a0_i,
  output logic [9:0]  res_a0_q,
  output logic [9:0]  res_a1_i,
  output logic [9:0]  res_a1_q,
  input  logic        dec_valid,
  input  logic [63:0] dec_data,
  output logic        dec_ready,
  input  logic        est_valid,
  input  logic [31:0] est_data,
  output logic        est_ready,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [2:0]  scan_in,
  output logic [2:0]  scan_out
);

  // The ring node also samples the core reset through its own synchronizer.
  // verilator lint_off SYNCASYNCNET
  logic             core_reset_n;
  // verilator lint_on SYNCASYNCNET
  logic             ring_reset_n;

  logic             timing_valid;
  logic             east_valid;
  logic [39:0]      east_samples;

  logic             chip_edge;
  logic             chip_begin;
  logic [15:0]      chip_count;
  logic [11:0]      frame_count;
  logic [15:0]      start_chip;
  logic [11:0]      start_frame;
  logic [3:0]       chip_start;
  logic [3:0]       frame_start;

  logic             dec_out_valid;
  logic [63:0]      dec_out_data;
  logic             dec_take;
  logic             est_out_valid;
  logic [31:0]      est_out_data;
  logic             est_take;
  logic             est_room;

  logic [3:0]       job_valid;
  logic [3:0][63:0] job_data;
  logic [3:0]       job_afull;
  logic [3:0]       part_est_valid;
  logic [3:0][31:0] part_est_data;
  logic [3:0]       strm_valid;
  logic [3:0][63:0] strm_samples;

  logic             sum_valid;
  logic [71:0]      sum_samples;
  logic [43:0]      beat_value;
  logic             filter_load;
  logic             filter_odd;
  logic             read_valid;
  logic             read_zero;
  logic [19:0]      read_a0;
  logic [19:0]      read_a1;

  logic             cross_req;
  logic             cross_write;
  logic [7:0]       cross_address;
  logic [31:0]      cross_write_data;
  logic             cross_ack;
  logic [31:0]      cross_read_data;
  logic             reg_write;
  logic [7:0]       reg_address;
  logic [31:0]      reg_write_data;
  logic [31:0]      reg_read_data;
  logic [7:0]       threshold;
  logic [8:0]       align_delay;
  logic [31:0][5:0] user_table;
  logic             user_write;
  logic [4:0]       user_index;
  logic [3:0]       count_clear;
  logic [3:0][15:0] drop_count;

  logic [4:0]       ring_valid;
  logic [4:0][7:0]  ring_data;
  logic [4:0][2:0]  scan_chain;

  // Synchronize the resets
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

  // Antenna path
  ant_pipe u_ant_pipe (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .ant_valid(ant_valid),
    .ant_a0_i(ant_a0_i),
    .ant_a0_q(ant_a0_q),
    .ant_a1_i(ant_a1_i),
    .ant_a1_q(ant_a1_q),
    .timing_valid(timing_valid),
    .east_valid(east_valid),
    .east_samples(east_samples)
  );

  chip_timer u_chip_timer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .beat(timing_valid),
    .start_chip(start_chip),
    .start_frame(start_frame),
    .chip_edge(chip_edge),
    .chip_begin(chip_begin),
    .chip_count(chip_count),
    .frame_count(frame_count),
    .chip_start(chip_start),
    .frame_start(frame_start)
  );

  align_buf u_align_buf (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .write_valid(east_valid),
    .write_samples(east_samples),
    .align_delay(align_delay),
    .filter_load(filter_load),
    .filter_odd(filter_odd),
    .read_valid(read_valid),
    .read_zero(read_zero),
    .read_a0(read_a0),
    .read_a1(read_a1)
  );

  // Decoder link and scheduler
  link_rx #(
    .WIDTH(64)
  ) u_dec_rx (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(dec_valid),
    .in_data(dec_data),
    .in_ready(dec_ready),
    .room(1'b1),
    .out_valid(dec_out_valid),
    .out_data(dec_out_data),
    .out_take(dec_take)
  );

  cancel_sched u_cancel_sched (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(dec_out_valid),
    .in_data(dec_out_data),
    .in_take(dec_take),
    .threshold(threshold),
    .user_table(user_table),
    .user_write(user_write),
    .user_index(user_index),
    .count_clear(count_clear),
    .drop_count(drop_count),
    .job_afull(job_afull),
    .job_valid(job_valid),
    .job_data(job_data)
  );

  // Estimate link and router
  link_rx #(
    .WIDTH(32)
  ) u_est_rx (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(est_valid),
    .in_data(est_data),
    .in_ready(est_ready),
    .room(est_room),
    .out_valid(est_out_valid),
    .out_data(est_out_data),
    .out_take(est_take)
  );

  est_route u_est_route (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .in_valid(est_out_valid),
    .in_data(est_out_data),
    .in_take(est_take),
    .room(est_room),
    .chip_edge(chip_edge),
    .est_valid(part_est_valid),
    .est_data(part_est_data)
  );

  // Partitions
  assign ring_valid[0] = ring_in_valid;
  assign ring_data[0] = ring_in_data;
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[4];

  ic_regen u_regen0 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .job_valid(job_valid[0]),
    .job_data(job_data[0]),
    .job_afull(job_afull[0]),
    .est_valid(part_est_valid[0]),
    .est_data(part_est_data[0]),
    .chip_start(chip_start[0]),
    .frame_start(frame_start[0]),
    .strm_valid(strm_valid[0]),
    .strm_a0_i(strm_samples[0][63:48]),
    .strm_a0_q(strm_samples[0][47:32]),
    .strm_a1_i(strm_samples[0][31:16]),
    .strm_a1_q(strm_samples[0][15:0]),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1])
  );

  ic_regen u_regen1 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .job_valid(job_valid[1]),
    .job_data(job_data[1]),
    .job_afull(job_afull[1]),
    .est_valid(part_est_valid[1]),
    .est_data(part_est_data[1]),
    .chip_start(chip_start[1]),
    .frame_start(frame_start[1]),
    .strm_valid(strm_valid[1]),
    .strm_a0_i(strm_samples[1][63:48]),
    .strm_a0_q(strm_samples[1][47:32]),
    .strm_a1_i(strm_samples[1][31:16]),
    .strm_a1_q(strm_samples[1][15:0]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2])
  );

  ic_regen u_regen2 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .job_valid(job_valid[2]),
    .job_data(job_data[2]),
    .job_afull(job_afull[2]),
    .est_valid(part_est_valid[2]),
    .est_data(part_est_data[2]),
    .chip_start(chip_start[2]),
    .frame_start(frame_start[2]),
    .strm_valid(strm_valid[2]),
    .strm_a0_i(strm_samples[2][63:48]),
    .strm_a0_q(strm_samples[2][47:32]),
    .strm_a1_i(strm_samples[2][31:16]),
    .strm_a1_q(strm_samples[2][15:0]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3])
  );

  ic_regen u_regen3 (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .job_valid(job_valid[3]),
    .job_data(job_data[3]),
    .job_afull(job_afull[3]),
    .est_valid(part_est_valid[3]),
    .est_data(part_est_data[3]),
    .chip_start(chip_start[3]),
    .frame_start(frame_start[3]),
    .strm_valid(strm_valid[3]),
    .strm_a0_i(strm_samples[3][63:48]),
    .strm_a0_q(strm_samples[3][47:32]),
    .strm_a1_i(strm_samples[3][31:16]),
    .strm_a1_q(strm_samples[3][15:0]),
    .ring_in_valid(ring_valid[4]),
    .ring_in_data(ring_data[4]),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4])
  );

  // Top datapath
  stream_sum u_stream_sum (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .strm_valid(strm_valid),
    .strm_samples(strm_samples),
    .sum_valid(sum_valid),
    .sum_samples(sum_samples)
  );

  pulse_filter u_pulse_filter (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .sum_valid(sum_valid),
    .sum_samples(sum_samples),
    .chip_begin(chip_begin),
    .select_odd(filter_odd),
    .beat_value(beat_value)
  );

  residual_sub u_residual_sub (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .filter_load(filter_load),
    .filter_value(beat_value),
    .read_valid(read_valid),
    .read_zero(read_zero),
    .read_a0(read_a0),
    .read_a1(read_a1),
    .res_valid(res_valid),
    .res_a0_i(res_a0_i),
    .res_a0_q(res_a0_q),
    .res_a1_i(res_a1_i),
    .res_a1_q(res_a1_q)
  );

  // Register ring node and registers
  ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .core_rst_n(core_reset_n),
    .in_valid(ring_valid[0]),
    .in_data(ring_data[0]),
    .out_valid(ring_valid[1]),
    .out_data(ring_data[1]),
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
    // Reads have no side effect in the top registers.
    // verilator lint_off PINCONNECTEMPTY
    .reg_read(),
    // verilator lint_on PINCONNECTEMPTY
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data)
  );

  top_regs u_top_regs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data(reg_read_data),
    .chip_count(chip_count),
    .frame_count(frame_count),
    .drop_count(drop_count),
    .threshold(threshold),
    .align_delay(align_delay),
    .start_chip(start_chip),
    .start_frame(start_frame),
    .user_table(user_table),
    .user_write(user_write),
    .user_index(user_index),
    .count_clear(count_clear)
  );

endmodule
