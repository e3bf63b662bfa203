// Canceller top-level testbench
module ic_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real RING_PERIOD_NS = 34.722;
  localparam real RING_PHASE_NS = 11.377;
  localparam real AFTER_RING_EDGE_NS = 8.680;
  localparam int LATENCY_MIN = 20;
  localparam int LATENCY_MAX = 40;
  localparam int RING_RETURN_LIMIT = 64;
  localparam int MISMATCH_LIMIT = 5;
  localparam int FAILURE_LIMIT = 20;
  localparam int WAIT_LIMIT = 200000;
  localparam int STALL_LIMIT = 4000;
  localparam longint RUN_LIMIT = 64'd20000000;
  localparam int PROGRESS_BEATS = 1000;

  // Clocks and resets
  real core_period_ns = 8.68;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // Design ports
  logic ant_valid = 1'b0;
  logic [9:0] ant_a0_i = '0;
  logic [9:0] ant_a0_q = '0;
  logic [9:0] ant_a1_i = '0;
  logic [9:0] ant_a1_q = '0;
  wire res_valid;
  wire [9:0] res_a0_i;
  wire [9:0] res_a0_q;
  wire [9:0] res_a1_i;
  wire [9:0] res_a1_q;
  logic dec_valid = 1'b0;
  logic [63:0] dec_data = '0;
  wire dec_ready;
  logic est_valid = 1'b0;
  logic [31:0] est_data = '0;
  wire est_ready;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [2:0] scan_in = '0;
  wire [2:0] scan_out;

  ic_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .ant_valid      (ant_valid),
    .ant_a0_i       (ant_a0_i),
    .ant_a0_q       (ant_a0_q),
    .ant_a1_i       (ant_a1_i),
    .ant_a1_q       (ant_a1_q),
    .res_valid      (res_valid),
    .res_a0_i       (res_a0_i),
    .res_a0_q       (res_a0_q),
    .res_a1_i       (res_a1_i),
    .res_a1_q       (res_a1_q),
    .dec_valid      (dec_valid),
    .dec_data       (dec_data),
    .dec_ready      (dec_ready),
    .est_valid      (est_valid),
    .est_data       (est_data),
    .est_ready      (est_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Start the core clock from the period plusarg
  // Every delay is a constant, because a delay that Verilator cannot prove nonzero slows the whole
  // simulation about fourfold. Other periods are built from binary steps of 1 ps.
  initial begin
    int half_ps;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    half_ps = int'(core_period_ns * 500.0);
    if (half_ps < 1000 || half_ps > 32767) begin
      $display("core period %0.3f ns out of range", core_period_ns);
      $display("BENCH FAIL");
      $finish;
    end
    if (half_ps == 4340)
      forever begin
        #4.340;
        core_clk = ~core_clk;
      end
    forever begin
      if (half_ps[0]) #0.001;
      if (half_ps[1]) #0.002;
      if (half_ps[2]) #0.004;
      if (half_ps[3]) #0.008;
      if (half_ps[4]) #0.016;
      if (half_ps[5]) #0.032;
      if (half_ps[6]) #0.064;
      if (half_ps[7]) #0.128;
      if (half_ps[8]) #0.256;
      if (half_ps[9]) #0.512;
      if (half_ps[10]) #1.024;
      if (half_ps[11]) #2.048;
      if (half_ps[12]) #4.096;
      if (half_ps[13]) #8.192;
      if (half_ps[14]) #16.384;
      core_clk = ~core_clk;
    end
  end

  // Start the ring clock at an unrelated phase
  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Run state
  string test_name = "";
  int failures = 0;
  int mismatches = 0;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  longint link_progress = 0;
  int core_edge = 0;
  int ring_edge = 0;
  bit core_reset_acted = 1'b0;
  bit ring_reset_acted = 1'b0;
  int core_reset_left = 0;
  int ring_reset_holds = 0;

  // Summary counts
  int beats_driven = 0;
  int beats_compared = 0;
  int beats_timed = 0;
  int ignored_beats = 0;
  int dec_words = 0;
  int est_words = 0;
  int ring_packets = 0;
  int ring_abandoned = 0;
  int core_resets = 0;
  int ring_resets = 0;
  int latency = -1;

  bit finished = 1'b0;

  // Print the summary once and stop every process that gets here
  task automatic finish_run();
    if (finished)
      wait (1'b0);
    finished = 1'b1;
    $display("SUMMARY test=%s cycles=%0d beats=%0d compared=%0d timed=%0d ignored=%0d",
             test_name, core_cycle, beats_driven, beats_compared, beats_timed, ignored_beats);
    $display("SUMMARY dec_words=%0d est_words=%0d ring_packets=%0d abandoned=%0d core_resets=%0d ring_resets=%0d latency=%0d",
             dec_words, est_words, ring_packets, ring_abandoned, core_resets, ring_resets, latency);
    $display("SUMMARY failures=%0d mismatches=%0d", failures, mismatches);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  task automatic check_failed(input string message);
    failures++;
    $display("CHECK FAILED at core cycle %0d: %s", core_cycle, message);
    if (failures >= FAILURE_LIMIT) begin
      $display("stopping after %0d failed checks", failures);
      finish_run();
    end
  endtask

  task automatic case_error(input string message);
    failures++;
    $display("CASE FILE ERROR: %s", message);
    finish_run();
  endtask

  function automatic string sample_text(input logic [9:0] value);
    return $sformatf("%03h (%0d)", value, $signed(value));
  endfunction

  // Link queues
  typedef struct {
    logic [63:0] data;
    int order;
  } dec_entry_t;

  dec_entry_t dec_queue[$];
  logic [31:0] est_queue[$];
  int dec_pushed = 0;

  // Throughput burst
  int burst_first = -1;
  int burst_last = -1;
  int burst_count = 0;
  longint burst_cycle[int];

  // Expected residuals
  typedef struct {
    int index;
    longint sampled;
    logic [9:0] value[4];
    bit compare[4];
  } beat_entry_t;

  beat_entry_t beat_queue[$];
  int beat_index = 0;

  // Check one residual against its beat
  task automatic check_residual(input beat_entry_t beat);
    logic [9:0] actual[4];
    string names[4];
    bit wrong;
    int measured;
    actual[0] = res_a0_i;
    actual[1] = res_a0_q;
    actual[2] = res_a1_i;
    actual[3] = res_a1_q;
    names[0] = "a0_i";
    names[1] = "a0_q";
    names[2] = "a1_i";
    names[3] = "a1_q";
    measured = int'(core_cycle - beat.sampled);
    beats_timed++;
    if (measured < LATENCY_MIN || measured > LATENCY_MAX)
      check_failed($sformatf("beat %0d: residual %0d cycles after its beat, outside %0d to %0d",
                             beat.index, measured, LATENCY_MIN, LATENCY_MAX));
    else if (latency < 0) begin
      latency = measured;
      $display("residual latency %0d cycles", latency);
    end else if (measured != latency)
      check_failed($sformatf("beat %0d: residual latency %0d cycles, earlier %0d",
                             beat.index, measured, latency));
    wrong = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      if (beat.compare[lane] && actual[lane] !== beat.value[lane]) begin
        wrong = 1'b1;
        $display("MISMATCH beat %0d %s: expected %s, got %s", beat.index, names[lane],
                 sample_text(beat.value[lane]), sample_text(actual[lane]));
      end
    end
    if (beat.compare[0] || beat.compare[1] || beat.compare[2] || beat.compare[3])
      beats_compared++;
    if (wrong) begin
      mismatches++;
      check_failed($sformatf("residual of beat %0d differs", beat.index));
      if (mismatches >= MISMATCH_LIMIT) begin
        $display("stopping after %0d mismatching beats", mismatches);
        finish_run();
      end
    end
  endtask

  // Sample the core side at every rising edge
  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle > RUN_LIMIT) begin
      check_failed("watchdog: run limit reached");
      finish_run();
    end
    if (!core_rst_n) begin
      core_reset_acted = 1'b1;
      core_edge = 0;
      link_progress = core_cycle;
      if (res_valid !== 1'b0)
        check_failed("res_valid not low in core reset");
      if (dec_ready !== 1'b0)
        check_failed("dec_ready not low in core reset");
      if (est_ready !== 1'b0)
        check_failed("est_ready not low in core reset");
    end else begin
      if (core_edge < 1000)
        core_edge++;
      if (core_reset_acted) begin
        if ($isunknown({res_valid, dec_ready, est_ready}))
          check_failed($sformatf("unknown control output: res_valid %b dec_ready %b est_ready %b",
                                 res_valid, dec_ready, est_ready));
        if (core_edge <= 3 && dec_ready !== 1'b0)
          check_failed($sformatf("dec_ready high at edge %0d after core reset", core_edge));
        if (core_edge <= 3 && est_ready !== 1'b0)
          check_failed($sformatf("est_ready high at edge %0d after core reset", core_edge));

        // Take the decoder word transferred at this edge
        if (dec_valid && dec_ready === 1'b1) begin
          if (dec_queue.size() == 0)
            check_failed("decoder transfer with an empty queue");
          else begin
            dec_entry_t word;
            word = dec_queue.pop_front();
            dec_words++;
            link_progress = core_cycle;
            if (burst_first >= 0 && word.order >= burst_first)
              burst_cycle[word.order] = core_cycle;
          end
        end

        // Take the estimate word transferred at this edge
        if (est_valid && est_ready === 1'b1) begin
          if (est_queue.size() == 0)
            check_failed("estimate transfer with an empty queue");
          else begin
            void'(est_queue.pop_front());
            est_words++;
            link_progress = core_cycle;
          end
        end

        // Fail when queued words stop moving
        if (dec_queue.size() == 0 && est_queue.size() == 0)
          link_progress = core_cycle;
        if (core_cycle - link_progress > STALL_LIMIT) begin
          check_failed($sformatf("watchdog: no link transfer for %0d cycles (dec %0d est %0d queued)",
                                 STALL_LIMIT, dec_queue.size(), est_queue.size()));
          finish_run();
        end

        // Match residuals with beats
        if (res_valid === 1'b1) begin
          if (beat_queue.size() == 0)
            check_failed("res_valid without a beat");
          else
            check_residual(beat_queue.pop_front());
        end
        while (beat_queue.size() > 0 && core_cycle - beat_queue[0].sampled >= LATENCY_MAX) begin
          check_failed($sformatf("beat %0d: no residual within %0d cycles", beat_queue[0].index, LATENCY_MAX));
          void'(beat_queue.pop_front());
        end
      end
    end
  end

  // Ring packets
  typedef struct {
    int number;
    int hop;
    int command;
    logic [7:0] address;
    logic [31:0] data;
    int status;
    int expect_kind;
    logic [31:0] expect_first;
    logic [31:0] expect_second;
  } packet_t;

  packet_t ring_queue[$];
  packet_t ring_packet;
  int ring_packets_queued = 0;
  bit ring_busy = 1'b0;
  int ring_sent = 0;
  int ring_received = 0;
  logic [7:0] ring_bytes[6];
  logic [7:0] ring_reply[6];
  longint ring_start_edge = 0;
  longint ring_last_edge = 0;
  typedef struct {
    bit core;
    int cycles;
    int delay;
  } packet_reset_t;

  packet_reset_t packet_resets[$];

  // Assert the core reset for a number of core edges, released by advance
  task automatic core_reset_start(input int cycles);
    core_resets++;
    if (beat_index > 0)
      $display("stream ends after %0d beats", beat_index);
    $display("core reset for %0d cycles at core cycle %0d", cycles, core_cycle + 1);
    core_rst_n = 1'b0;
    core_reset_left = core_clk ? cycles + 1 : cycles;
    dec_queue.delete();
    est_queue.delete();
    beat_queue.delete();
    beat_index = 0;
  endtask

  task automatic ring_reset_pulse(input int cycles);
    $display("ring reset for %0d ring cycles at ring cycle %0d", cycles, ring_cycle);
    ring_resets++;
    ring_reset_holds++;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    repeat (cycles) #(RING_PERIOD_NS);
    @(negedge ring_clk);
    ring_reset_holds--;
    if (ring_reset_holds == 0)
      ring_rst_n = 1'b1;
  endtask

  function automatic string expect_text(input packet_t packet);
    case (packet.expect_kind)
      0: return "x";
      1: return $sformatf("%08h", packet.expect_first);
      default: return $sformatf("%08h/%08h", packet.expect_first, packet.expect_second);
    endcase
  endfunction

  // Compare a returned packet with its line
  task automatic check_packet();
    int status;
    int hop;
    int command;
    logic [31:0] data;
    bit wrong;
    string sent;
    command = int'(ring_reply[0][7:6]);
    status = int'(ring_reply[0][5:3]);
    hop = int'(ring_reply[0][2:0]);
    data = {ring_reply[2], ring_reply[3], ring_reply[4], ring_reply[5]};
    sent = $sformatf("packet %0d (hop %0d cmd %0d addr %02h data %08h)", ring_packet.number,
                     ring_packet.hop, ring_packet.command, ring_packet.address, ring_packet.data);
    wrong = 1'b0;
    if (command != ring_packet.command) begin
      wrong = 1'b1;
      $display("MISMATCH %s: command %0d came back", sent, command);
    end
    if (hop != ((ring_packet.hop + 3) % 8)) begin
      wrong = 1'b1;
      $display("MISMATCH %s: hop count %0d came back, expected %0d", sent, hop, (ring_packet.hop + 3) % 8);
    end
    if (ring_reply[1] !== ring_packet.address) begin
      wrong = 1'b1;
      $display("MISMATCH %s: address %02h came back", sent, ring_reply[1]);
    end
    if (ring_packet.status >= 0 && status != ring_packet.status) begin
      wrong = 1'b1;
      $display("MISMATCH %s: status %0d, expected %0d", sent, status, ring_packet.status);
    end
    if ((ring_packet.expect_kind == 1 && data !== ring_packet.expect_first) ||
        (ring_packet.expect_kind == 2 && data !== ring_packet.expect_first && data !== ring_packet.expect_second)) begin
      wrong = 1'b1;
      $display("MISMATCH %s: data %08h, expected %s", sent, data, expect_text(ring_packet));
    end
    ring_packets++;
    if (wrong) begin
      mismatches++;
      check_failed($sformatf("ring %s came back wrong", sent));
      if (mismatches >= MISMATCH_LIMIT) begin
        $display("stopping after %0d mismatches", mismatches);
        finish_run();
      end
    end
  endtask

  // Sample the ring side at every rising edge
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_reset_acted = 1'b1;
      ring_edge = 0;
      if (ring_out_valid !== 1'b0)
        check_failed("ring_out_valid not low in ring reset");
      if (ring_busy) begin
        $display("ring packet %0d abandoned by a ring reset", ring_packet.number);
        ring_abandoned++;
        ring_busy = 1'b0;
      end
    end else begin
      if (ring_edge < 1000)
        ring_edge++;
      if (ring_reset_acted) begin
        if ($isunknown(ring_out_valid))
          check_failed("unknown ring_out_valid");

        // Note the edge that samples byte 0 and arm a reset in the packet
        if (ring_busy && ring_in_valid && ring_sent == 1) begin
          ring_start_edge = ring_cycle;
          foreach (packet_resets[index]) begin
            automatic packet_reset_t armed = packet_resets[index];
            fork
              begin
                repeat (armed.delay) @(posedge ring_clk);
                #(AFTER_RING_EDGE_NS);
                if (armed.core)
                  core_reset_start(armed.cycles);
                else
                  ring_reset_pulse(armed.cycles);
              end
            join_none
          end
          packet_resets.delete();
        end

        // Collect returned bytes
        if (ring_out_valid === 1'b1) begin
          if (!ring_busy || ring_sent == 0)
            check_failed($sformatf("ring byte %02h with no packet in flight", ring_out_data));
          else if (ring_received > 0 && ring_last_edge != ring_cycle - 1)
            check_failed($sformatf("ring packet %0d came back with a gap", ring_packet.number));
          else begin
            ring_reply[ring_received] = ring_out_data;
            ring_received++;
            ring_last_edge = ring_cycle;
            if (ring_received == 6) begin
              if (ring_cycle - ring_start_edge > RING_RETURN_LIMIT)
                check_failed($sformatf("ring packet %0d back after %0d ring cycles", ring_packet.number,
                                       ring_cycle - ring_start_edge));
              check_packet();
              ring_busy = 1'b0;
            end
          end
        end else if (ring_busy && ring_received > 0) begin
          check_failed($sformatf("ring packet %0d came back with %0d bytes", ring_packet.number, ring_received));
          ring_busy = 1'b0;
        end

        if (ring_busy && ring_sent > 0 && ring_cycle - ring_start_edge >= RING_RETURN_LIMIT) begin
          check_failed($sformatf("ring packet %0d not back within %0d ring cycles", ring_packet.number,
                                 RING_RETURN_LIMIT));
          ring_busy = 1'b0;
        end
      end
    end
  end

  // Drive ring bytes between edges
  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_in_valid <= 1'b0;
    end else if (ring_busy && ring_sent < 6) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_bytes[ring_sent];
      ring_sent++;
    end else if (!ring_busy && ring_queue.size() > 0 && ring_reset_acted && ring_edge >= 2) begin
      ring_packet = ring_queue.pop_front();
      ring_bytes[0] = {ring_packet.command[1:0], 3'd0, ring_packet.hop[2:0]};
      ring_bytes[1] = ring_packet.address;
      ring_bytes[2] = ring_packet.data[31:24];
      ring_bytes[3] = ring_packet.data[23:16];
      ring_bytes[4] = ring_packet.data[15:8];
      ring_bytes[5] = ring_packet.data[7:0];
      ring_busy = 1'b1;
      ring_received = 0;
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_bytes[0];
      ring_sent = 1;
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  // Case file reading
  int case_file = 0;
  string pending_token = "";
  bit have_pending = 1'b0;

  function automatic bit next_token(output string token);
    string rest;
    forever begin
      if (have_pending) begin
        token = pending_token;
        have_pending = 1'b0;
        return 1'b1;
      end
      if ($fscanf(case_file, "%s", token) != 1)
        return 1'b0;
      if (token.len() > 0 && token[0] == "#")
        void'($fgets(rest, case_file));
      else
        return 1'b1;
    end
  endfunction

  function automatic bit is_decimal(input string token);
    if (token.len() == 0)
      return 1'b0;
    for (int position = 0; position < token.len(); position++)
      if (token[position] < "0" || token[position] > "9")
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [63:0] hex_value(input string token);
    logic [63:0] value;
    value = '0;
    void'($sscanf(token, "%h", value));
    return value;
  endfunction

  task automatic read_decimal(output int value);
    string token;
    if (!next_token(token) || !is_decimal(token))
      case_error($sformatf("decimal number expected, read '%s'", token));
    value = token.atoi();
  endtask

  task automatic read_hex(output logic [63:0] value);
    string token;
    if (!next_token(token))
      case_error("hex field expected at end of file");
    value = hex_value(token);
  endtask

  // Read a sample, or x where it is not compared
  task automatic read_sample(output logic [9:0] value, output bit compare);
    string token;
    if (!next_token(token))
      case_error("sample expected at end of file");
    compare = !(token == "x" || token == "X");
    value = compare ? hex_value(token) : '0;
  endtask

  // Events of the current step
  typedef enum {EVENT_DEC, EVENT_EST, EVENT_RING, EVENT_CORE_RESET, EVENT_RING_RESET, EVENT_PACKET_RESET,
                EVENT_MARK} event_kind_t;

  typedef struct {
    event_kind_t kind;
    int offset;
    logic [63:0] data;
    int cycles;
    int count;
    string name;
    packet_t packet;
  } event_t;

  event_t events[$];

  // Read the events that follow a step line
  task automatic read_events();
    string token;
    events.delete();
    while (next_token(token)) begin
      event_t item;
      item.data = '0;
      item.cycles = 0;
      item.count = -1;
      item.name = "";
      item.offset = 0;
      if (token == "DEC") begin
        item.kind = EVENT_DEC;
        read_decimal(item.offset);
        read_hex(item.data);
      end else if (token == "EST") begin
        item.kind = EVENT_EST;
        read_decimal(item.offset);
        read_hex(item.data);
      end else if (token == "RING") begin
        string field;
        logic [63:0] value;
        int slash;
        item.kind = EVENT_RING;
        read_decimal(item.packet.hop);
        read_decimal(item.packet.command);
        read_hex(value);
        item.packet.address = value[7:0];
        read_hex(value);
        item.packet.data = value[31:0];
        void'(next_token(field));
        item.packet.status = (field == "x") ? -1 : field.atoi();
        void'(next_token(field));
        item.packet.expect_first = '0;
        item.packet.expect_second = '0;
        slash = -1;
        for (int position = 0; position < field.len(); position++)
          if (field[position] == "/")
            slash = position;
        if (field == "x")
          item.packet.expect_kind = 0;
        else if (slash < 0) begin
          item.packet.expect_kind = 1;
          item.packet.expect_first = hex_value(field);
        end else begin
          item.packet.expect_kind = 2;
          item.packet.expect_first = hex_value(field.substr(0, slash - 1));
          item.packet.expect_second = hex_value(field.substr(slash + 1, field.len() - 1));
        end
      end else if (token == "RESET") begin
        string domain;
        void'(next_token(domain));
        if (domain == "CORE")
          item.kind = EVENT_CORE_RESET;
        else if (domain == "RING")
          item.kind = EVENT_RING_RESET;
        else if (domain == "PACKET") begin
          item.kind = EVENT_PACKET_RESET;
          item.name = "RING";
        end else
          case_error($sformatf("unknown reset '%s'", domain));
        read_decimal(item.cycles);
        if (item.kind == EVENT_PACKET_RESET)
          read_decimal(item.count);
        else
          read_decimal(item.offset);
      end else if (token == "RESETP") begin
        item.kind = EVENT_PACKET_RESET;
        void'(next_token(item.name));
        if (item.name != "CORE" && item.name != "RING")
          case_error($sformatf("unknown packet reset '%s'", item.name));
        read_decimal(item.cycles);
        read_decimal(item.count);
      end else if (token == "MARK") begin
        string field;
        item.kind = EVENT_MARK;
        void'(next_token(item.name));
        if (next_token(field)) begin
          if (is_decimal(field))
            item.count = field.atoi();
          else begin
            pending_token = field;
            have_pending = 1'b1;
          end
        end
      end else begin
        pending_token = token;
        have_pending = 1'b1;
        break;
      end
      events.push_back(item);
    end
  endtask

  // Apply one step's events for a cycle, resets first
  task automatic apply_events(input int offset);
    foreach (events[index]) begin
      if (events[index].offset != offset)
        continue;
      case (events[index].kind)
        EVENT_CORE_RESET:
          core_reset_start(events[index].cycles);
        EVENT_RING_RESET: begin
          automatic int cycles = events[index].cycles;
          fork
            ring_reset_pulse(cycles);
          join_none
        end
        EVENT_PACKET_RESET: begin
          packet_reset_t armed;
          armed.core = events[index].name == "CORE";
          armed.cycles = events[index].cycles;
          armed.delay = events[index].count;
          packet_resets.push_back(armed);
        end
        default: ;
      endcase
    end
    foreach (events[index]) begin
      if (events[index].offset != offset)
        continue;
      case (events[index].kind)
        EVENT_DEC: begin
          dec_entry_t word;
          word.data = events[index].data;
          word.order = dec_pushed;
          dec_pushed++;
          dec_queue.push_back(word);
        end
        EVENT_EST:
          est_queue.push_back(events[index].data[31:0]);
        EVENT_RING: begin
          packet_t packet;
          packet = events[index].packet;
          packet.number = ring_packets_queued;
          ring_packets_queued++;
          ring_queue.push_back(packet);
        end
        EVENT_MARK: begin
          $display("MARK %s at core cycle %0d", events[index].name, core_cycle + 1);
          if (events[index].name == "burst_begin") begin
            burst_first = dec_pushed + 1;
            burst_count = events[index].count;
          end else if (events[index].name == "burst_end")
            burst_last = dec_pushed - 1;
        end
        default: ;
      endcase
    end
  endtask

  // Drive the links from their queues between edges
  task automatic drive_links();
    if (dec_queue.size() > 0) begin
      dec_valid = 1'b1;
      dec_data = dec_queue[0].data;
    end else
      dec_valid = 1'b0;
    if (est_queue.size() > 0) begin
      est_valid = 1'b1;
      est_data = est_queue[0];
    end else
      est_valid = 1'b0;
  endtask

  // Finish the current cycle and move to the driving point of the next
  task automatic advance();
    drive_links();
    @(posedge core_clk);
    @(negedge core_clk);
    ant_valid = 1'b0;
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        core_rst_n = 1'b1;
        $display("core reset released, edge 1 at core cycle %0d", core_cycle + 1);
      end
    end
  endtask

  function automatic bit links_idle();
    return dec_queue.size() == 0 && est_queue.size() == 0 && ring_queue.size() == 0 && !ring_busy;
  endfunction

  // Drive one antenna beat in the current cycle
  task automatic drive_beat(input logic [9:0] sample[4], input logic [9:0] expected[4], input bit compare[4]);
    beat_entry_t beat;
    if (!core_reset_acted || !core_rst_n || core_edge < 2)
      case_error($sformatf("beat %0d placed before the core reset has ended", beat_index));
    ant_valid = 1'b1;
    ant_a0_i = sample[0];
    ant_a0_q = sample[1];
    ant_a1_i = sample[2];
    ant_a1_q = sample[3];
    if (beat_index == 0)
      $display("stream begins at core cycle %0d", core_cycle + 1);
    beat.index = beat_index;
    beat.sampled = core_cycle + 1;
    beat.value = expected;
    beat.compare = compare;
    beat_queue.push_back(beat);
    beat_index++;
    beats_driven++;
    if (beats_driven % PROGRESS_BEATS == 0)
      $display("%0d beats driven, %0d compared", beats_driven, beats_compared);
  endtask

  // Play the case file
  initial begin
    string path;
    string token;
    logic [9:0] sample[4];
    logic [9:0] expected[4];
    bit compare[4];
    bit none[4];
    bit unused;
    int length;
    int count;
    int waited;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    path = {"tests/cases/", test_name, ".txt"};
    case_file = $fopen(path, "r");
    if (case_file == 0) begin
      $display("cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s: playing %s, core period %0.3f ns, ring period %0.3f ns", test_name, path,
             core_period_ns, RING_PERIOD_NS);
    for (int lane = 0; lane < 4; lane++) begin
      sample[lane] = '0;
      none[lane] = 1'b0;
    end

    @(negedge core_clk);
    while (next_token(token)) begin
      if (token == "B") begin
        for (int lane = 0; lane < 4; lane++)
          read_sample(sample[lane], unused);
        for (int lane = 0; lane < 4; lane++)
          read_sample(expected[lane], compare[lane]);
        read_events();
        for (int offset = 0; offset < 15; offset++) begin
          apply_events(offset);
          if (offset == 0)
            drive_beat(sample, expected, compare);
          advance();
        end
      end else if (token == "R") begin
        read_decimal(count);
        read_events();
        for (int repeat_index = 0; repeat_index < count; repeat_index++) begin
          for (int offset = 0; offset < 15; offset++) begin
            if (repeat_index == count - 1)
              apply_events(offset);
            if (offset == 0)
              drive_beat(sample, expected, none);
            advance();
          end
        end
      end else if (token == "BX") begin
        for (int lane = 0; lane < 4; lane++)
          read_sample(sample[lane], unused);
        read_events();
        apply_events(0);
        if (core_rst_n && core_edge >= 2)
          case_error("ignored beat placed after the core reset has ended");
        ant_valid = 1'b1;
        ant_a0_i = sample[0];
        ant_a0_q = sample[1];
        ant_a1_i = sample[2];
        ant_a1_q = sample[3];
        ignored_beats++;
        $display("beat driven in core reset at core cycle %0d, must be ignored", core_cycle + 1);
        advance();
      end else if (token == "IDLE") begin
        read_decimal(length);
        read_events();
        for (int offset = 0; offset < length; offset++) begin
          apply_events(offset);
          advance();
        end
      end else if (token == "SYNC") begin
        read_events();
        if (events.size() > 0)
          case_error("events after SYNC");
        waited = 0;
        while (!links_idle()) begin
          advance();
          waited++;
          if (waited > WAIT_LIMIT) begin
            check_failed($sformatf("watchdog: SYNC waited %0d cycles (dec %0d est %0d ring %0d queued)",
                                   waited, dec_queue.size(), est_queue.size(), ring_queue.size()));
            finish_run();
          end
        end
        advance();
        $display("SYNC done at core cycle %0d after %0d cycles", core_cycle + 1, waited + 1);
      end else
        case_error($sformatf("unknown step '%s'", token));
    end
    $fclose(case_file);
    if (beat_index > 0)
      $display("stream ends after %0d beats", beat_index);
    $display("case file done at core cycle %0d, draining", core_cycle + 1);

    // Wait for the last residuals, words and packets
    waited = 0;
    while (!links_idle() || beat_queue.size() > 0 || core_reset_left > 0 || ring_reset_holds > 0) begin
      advance();
      waited++;
      if (waited > WAIT_LIMIT) begin
        check_failed($sformatf("watchdog: drain waited %0d cycles (dec %0d est %0d ring %0d beats %0d)",
                               waited, dec_queue.size(), est_queue.size(), ring_queue.size(), beat_queue.size()));
        finish_run();
      end
    end

    // Report the throughput burst
    if (burst_first >= 0) begin
      if (burst_last < burst_first || burst_count < 2 || !burst_cycle.exists(burst_first) ||
          !burst_cycle.exists(burst_last))
        check_failed("burst between the marks incomplete, no combine_cycles figure");
      else begin
        real figure;
        figure = real'(burst_cycle[burst_last] - burst_cycle[burst_first]) / real'(burst_count - 1);
        $display("burst of %0d payload words from core cycle %0d to %0d", burst_count,
                 burst_cycle[burst_first], burst_cycle[burst_last]);
        $display("FIGURE combine_cycles %0.3f", figure);
      end
    end
    finish_run();
  end

endmodule
