// Symbol prefetch for the slots
module symbol_fetch
  import ic_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic [SLOT_BITS-1:0] slot_d,
  input  logic [2:0] user_d,
  input  logic passed_d,
  input  logic [1:0] process_d,
  input  logic first_bit_d,

  input  logic valid_e,
  input  logic [SLOT_BITS-1:0] slot_e,
  input  logic [2:0] user_e,
  input  logic restart_e,
  input  logic job_valid_e,
  input  logic passed_e,
  input  logic [1:0] process_e,
  input  logic [4:0] start_e,
  input  logic [9:0] symbol_e,
  input  logic symbol_start_e,
  input  logic symbol_more_e,
  output logic signed [4:0] amplitude_e,

  input  logic first_write,
  input  logic [2:0] first_user,
  input  logic [1:0] first_process,
  input  logic [3:0] first_value,

  output logic fetch_valid,
  output logic [1:0] fetch_bank,
  output logic [8:0] fetch_row,
  input  logic fetch_grant,
  input  logic [63:0] soft_read_data [3],

  output logic queue_read_enable,
  output logic [7:0] queue_read_address,
  input  logic [31:0] queue_read_data
);

  localparam int FIFO_DEPTH = 4;

  logic [4:0] current_symbol [SLOTS];
  logic [4:0] next_symbol [SLOTS];
  logic [SLOTS-1:0] next_valid;
  logic [SLOTS-1:0] next_pending;
  logic [SLOTS-1:0] next_stale;

  logic push;
  logic [SLOT_BITS-1:0] slot_f;
  logic return_valid;
  logic [SLOT_BITS-1:0] return_slot;
  logic [4:0] return_value;

  // First soft value of every process
  // A copy of nibble 0 of word 0 is kept here because a finger needs
  // symbol 0 in its restart chip, too soon after a slot change to fetch it.
  logic [3:0] first_soft [LOCAL_USERS * PROCESSES];
  logic first_clk;

  clock_gate u_first_gate (
    .clk(clk),
    .enable(first_write),
    .test_enable(test_mode),
    .gated_clk(first_clk)
  );

  for (genvar u = 0; u < LOCAL_USERS; u++) begin : g_user
    for (genvar p = 0; p < PROCESSES; p++) begin : g_process
      always_ff @(posedge first_clk or negedge rst_n) begin
        if (!rst_n) begin
          first_soft[u * PROCESSES + p] <= '0;
        end else if ((first_user == 3'(u)) & (first_process == 2'(p))) begin
          first_soft[u * PROCESSES + p] <= first_value;
        end
      end
    end
  end

  // Stage D: read the slot's symbols
  logic [4:0] current_e;
  logic [4:0] next_e;
  logic next_valid_e;
  logic pending_e;
  logic [4:0] first_amplitude_e;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_e <= '0;
      next_e <= '0;
      next_valid_e <= 1'b0;
      pending_e <= 1'b0;
      first_amplitude_e <= '0;
    end else begin
      current_e <= current_symbol[slot_d];
      next_e <= next_symbol[slot_d];
      next_valid_e <= next_valid[slot_d];
      pending_e <= next_pending[slot_d];
      if (passed_d) begin
        first_amplitude_e <= first_bit_d ? 5'b11000 : 5'b01000;
      end else begin
        first_amplitude_e <= {first_soft[{user_d, process_d}][3], first_soft[{user_d, process_d}]};
      end
    end
  end

  // Stage E: symbol of this chip
  always_comb begin
    if (restart_e) begin
      amplitude_e = first_amplitude_e;
    end else if (symbol_start_e) begin
      amplitude_e = next_e;
    end else begin
      amplitude_e = current_e;
    end
  end

  logic request_e;

  assign request_e = valid_e & job_valid_e & symbol_more_e & ~pending_e & (symbol_start_e | ~next_valid_e);

  // Per-slot symbol registers
  // One gate serves the current symbols of every slot and one the next
  // symbols, because each register is only 5 bits wide.
  logic visit_any;
  logic current_clk;
  logic next_clk;

  assign visit_any = valid_e & symbol_start_e;

  clock_gate u_current_gate (
    .clk(clk),
    .enable(visit_any),
    .test_enable(test_mode),
    .gated_clk(current_clk)
  );

  clock_gate u_next_gate (
    .clk(clk),
    .enable(return_valid),
    .test_enable(test_mode),
    .gated_clk(next_clk)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic visit_start;
    logic requested;
    logic returned;

    assign visit_start = visit_any & (slot_e == SLOT_BITS'(s));
    assign requested = push & (slot_f == SLOT_BITS'(s));
    assign returned = return_valid & (return_slot == SLOT_BITS'(s));

    always_ff @(posedge current_clk or negedge rst_n) begin
      if (!rst_n) begin
        current_symbol[s] <= '0;
      end else if (slot_e == SLOT_BITS'(s)) begin
        current_symbol[s] <= amplitude_e;
      end
    end

    always_ff @(posedge next_clk or negedge rst_n) begin
      if (!rst_n) begin
        next_symbol[s] <= '0;
      end else if (return_slot == SLOT_BITS'(s)) begin
        next_symbol[s] <= return_value;
      end
    end

    // A fetch still in flight when the symbol starts is marked stale and
    // its data dropped, so that a restart never takes an old symbol.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        next_valid[s] <= 1'b0;
        next_pending[s] <= 1'b0;
        next_stale[s] <= 1'b0;
      end else begin
        if (returned) begin
          next_valid[s] <= ~next_stale[s];
        end else if (visit_start) begin
          next_valid[s] <= 1'b0;
        end

        if (requested) begin
          next_pending[s] <= 1'b1;
        end else if (returned) begin
          next_pending[s] <= 1'b0;
        end

        if (returned) begin
          next_stale[s] <= 1'b0;
        end else if (visit_start & next_pending[s]) begin
          next_stale[s] <= 1'b1;
        end
      end
    end
  end

  // Stage F: address of the next symbol
  logic request_f;
  logic [2:0] user_f;
  logic passed_f;
  logic [1:0] process_f;
  logic [4:0] start_f;
  logic [9:0] target_f;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_f <= 1'b0;
      slot_f <= '0;
      user_f <= '0;
      passed_f <= 1'b0;
      process_f <= '0;
      start_f <= '0;
      target_f <= '0;
    end else begin
      request_f <= request_e;
      slot_f <= slot_e;
      user_f <= user_e;
      passed_f <= passed_e;
      process_f <= process_e;
      start_f <= start_e;
      target_f <= symbol_e + 10'd1;
    end
  end

  // Split the soft word index over the three banks
  logic [5:0] word_f;
  logic [3:0] word_row;
  logic [1:0] word_bank;
  logic [4:0] entry_f;

  assign word_f = target_f[9:4];
  assign word_row = 4'(word_f / 6'd3);
  assign word_bank = 2'(word_f % 6'd3);
  assign entry_f = start_f + target_f[9:5];

  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic from_queue;
    logic [1:0] bank;
    logic [8:0] address;
    logic [4:0] select;
  } fetch_request_t;

  fetch_request_t request_word;

  always_comb begin
    request_word.slot = slot_f;
    request_word.from_queue = passed_f;
    if (passed_f) begin
      request_word.bank = '0;
      request_word.address = {1'b0, user_f, entry_f};
      request_word.select = target_f[4:0];
    end else begin
      request_word.bank = word_bank;
      request_word.address = {user_f, process_f, word_row};
      request_word.select = {1'b0, target_f[3:0]};
    end
  end

  // Request queue
  // When it is full the request is dropped, and the slot asks again on
  // its next visit because its pending flag stays low.
  fetch_request_t fifo [FIFO_DEPTH];
  logic [1:0] fifo_write;
  logic [1:0] fifo_read;
  logic [2:0] fifo_count;
  logic pop;
  fetch_request_t head;

  assign push = request_f & (fifo_count != 3'(FIFO_DEPTH));
  assign head = fifo[fifo_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        fifo[i] <= '0;
      end
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        fifo[fifo_write] <= request_word;
        fifo_write <= fifo_write + 2'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, push} - {2'd0, pop};
    end
  end

  // Issue to the queue port or the bank arbiter
  logic head_valid;
  logic queue_issue;

  assign head_valid = (fifo_count != '0);
  assign queue_issue = head_valid & head.from_queue;
  assign fetch_valid = head_valid & ~head.from_queue;
  assign fetch_bank = head.bank;
  assign fetch_row = head.address;
  assign pop = queue_issue | fetch_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read_enable <= 1'b0;
      queue_read_address <= '0;
    end else begin
      queue_read_enable <= queue_issue;
      if (queue_issue) begin
        queue_read_address <= head.address[7:0];
      end
    end
  end

  // Follow each read until its data arrives
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic from_queue;
    logic [1:0] bank;
    logic [4:0] select;
  } read_request_t;

  logic [2:0] read_valid;
  read_request_t read_request [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      for (int i = 0; i < 3; i++) begin
        read_request[i] <= '0;
      end
    end else begin
      read_valid <= {read_valid[1:0], pop};
      read_request[0] <= {head.slot, head.from_queue, head.bank, head.select};
      read_request[1] <= read_request[0];
      read_request[2] <= read_request[1];
    end
  end

  // Pick the symbol from the read word
  read_request_t arrived;
  logic [63:0] bank_word;
  logic [3:0] soft_value;
  logic queue_bit;

  assign arrived = read_request[2];
  assign bank_word = soft_read_data[arrived.bank];
  assign soft_value = bank_word[4 * arrived.select[3:0] +: 4];
  assign queue_bit = queue_read_data[arrived.select];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_slot <= '0;
      return_value <= '0;
    end else begin
      return_valid <= read_valid[2];
      return_slot <= arrived.slot;
      if (arrived.from_queue) begin
        return_value <= queue_bit ? 5'b11000 : 5'b01000;
      end else begin
        return_value <= {soft_value[3], soft_value};
      end
    end
  end

endmodule
