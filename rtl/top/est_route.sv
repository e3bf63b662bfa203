// Channel estimate router
module est_route (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [31:0]      in_data,
  output logic             in_take,
  output logic             room,
  input  logic             chip_edge,
  output logic [3:0]       est_valid,
  output logic [3:0][31:0] est_data
);

  logic [1:0] target;
  logic [3:0] push;
  logic [3:0] release_word;
  logic [3:0] spare;

  assign target = in_data[31:30];

  for (genvar partition = 0; partition < 4; partition++) begin : g_partition
    logic [29:0] word [3];
    logic [1:0]  write_index;
    logic [1:0]  read_index;
    logic [1:0]  count;
    logic [1:0]  count_next;

    // Queue the words of this partition
    assign push[partition] = in_valid && (target == 2'(partition)) && (count != 2'd3);
    assign release_word[partition] = chip_edge && (count != 2'd0);
    assign count_next = count + 2'(push[partition]) - 2'(release_word[partition]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_index <= 2'd0;
        read_index <= 2'd0;
        count <= 2'd0;
      end else begin
        if (push[partition]) begin
          write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
        end
        if (release_word[partition]) begin
          read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
        end
        count <= count_next;
      end
    end

    for (genvar entry = 0; entry < 3; entry++) begin : g_entry
      logic entry_clk;

      clock_gate u_gate (
        .clk(clk),
        .enable(push[partition] && (write_index == 2'(entry))),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      logic [29:0] stored;

      always_ff @(posedge entry_clk) begin
        stored <= in_data[29:0];
      end

      assign word[entry] = stored;
    end

    // Keep room for the word in the receiver and the next one accepted
    assign spare[partition] = (count_next <= 2'd1);

    // Release at most one word a chip
    // The release edge is the second after the beat that starts the chip, so a
    // word accepted 15 cycles before that beat is out, and one accepted after it waits.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        est_valid[partition] <= 1'b0;
      end else begin
        est_valid[partition] <= release_word[partition];
      end
    end

    always_ff @(posedge clk) begin
      est_data[partition] <= {2'(partition), word[read_index]};
    end
  end

  assign in_take = |push;
  assign room = &spare;

endmodule
