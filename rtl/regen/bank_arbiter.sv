// Soft bank access
module bank_arbiter (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic combine_read_valid,
  input  logic [1:0] combine_read_bank,
  input  logic [8:0] combine_read_row,

  input  logic combine_write_valid,
  input  logic [1:0] combine_write_bank,
  input  logic [8:0] combine_write_row,
  input  logic [63:0] combine_write_data,

  input  logic fetch_valid,
  input  logic [1:0] fetch_bank,
  input  logic [8:0] fetch_row,
  output logic fetch_grant,

  output logic [2:0] bank_enable,
  output logic [2:0] bank_write,
  output logic [8:0] bank_address [3],
  output logic [63:0] bank_write_data [3]
);

  // Give the fetch any bank that the combiner leaves free
  logic fetch_blocked;

  assign fetch_blocked = (combine_read_valid & (combine_read_bank == fetch_bank))
                       | (combine_write_valid & (combine_write_bank == fetch_bank));
  assign fetch_grant = fetch_valid & ~fetch_blocked;

  // Register the macro pins
  for (genvar b = 0; b < 3; b++) begin : g_bank
    logic read_here;
    logic write_here;
    logic fetch_here;
    logic data_clk;
    logic [63:0] data;

    assign read_here = combine_read_valid & (combine_read_bank == 2'(b));
    assign write_here = combine_write_valid & (combine_write_bank == 2'(b));
    assign fetch_here = fetch_grant & (fetch_bank == 2'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
        bank_address[b] <= '0;
      end else begin
        bank_enable[b] <= read_here | write_here | fetch_here;
        bank_write[b] <= write_here;
        if (write_here) begin
          bank_address[b] <= combine_write_row;
        end else if (read_here) begin
          bank_address[b] <= combine_read_row;
        end else if (fetch_here) begin
          bank_address[b] <= fetch_row;
        end
      end
    end

    clock_gate u_data_gate (
      .clk(clk),
      .enable(write_here),
      .test_enable(test_mode),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= combine_write_data;
      end
    end

    assign bank_write_data[b] = data;
  end

endmodule
