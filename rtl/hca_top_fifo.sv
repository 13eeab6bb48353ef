// Small register FIFO used by the top's queues.
module hca_top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int CNT_W = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= push_data;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + CNT_W'(push) - CNT_W'(pop);
    end
  end

  assign head_valid = (count != '0);
  assign head_data = entry[read_ptr];

  logic checks_on;

  hca_check_enable u_check_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on)
  );

  // Overflow and underflow are caller errors.
  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!(push && !pop && count == CNT_W'(DEPTH)));
      assert (!(pop && count == '0));
    end
  end

endmodule
