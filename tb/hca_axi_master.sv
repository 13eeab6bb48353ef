module hca_axi_master (
  input  logic        clk,
  input  logic        rise_next,
  input  logic        rose,
  input  logic        aresetn,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  int errors = 0;
  int transfers = 0;
  bit hold_data = 0;
  bit start_now = 0;

  initial begin
    awvalid = 0;
    awaddr = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    bready = 0;
    arvalid = 0;
    araddr = 0;
    rready = 0;
  end

  // The master launches just after its clk_axi edge and looks at the
  // slave just before the next one.
  task automatic to_launch();
    do
      @(negedge clk);
    while (!rose);
  endtask

  task automatic to_sample();
    do
      @(negedge clk);
    while (!rise_next);
  endtask

  // WRITE
  // resp is 2'b11 with aborted set when an AXI reset ends the transfer.
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, output logic [1:0] resp, output bit aborted);
    bit aw_done;
    bit w_done;
    bit aw_now;
    bit w_now;
    bit b_now;
    int waited;
    if (!start_now)
      to_launch();
    awvalid = 1;
    awaddr = addr;
    wvalid = !hold_data;
    wdata = data;
    wstrb = strb;
    bready = 1;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    resp = 2'b11;
    aborted = 0;
    forever begin
      to_sample();
      if (!aresetn) begin
        aborted = 1;
        break;
      end
      aw_now = awvalid && awready;
      w_now = wvalid && wready;
      b_now = bvalid && bready;
      if (b_now) begin
        if (!(aw_done && w_done)) begin
          $display("ERROR axi at %0t: ", $time, "write response before address and data were accepted");
          errors++;
        end
        resp = bresp;
      end
      to_launch();
      if (aw_now) begin
        awvalid = 0;
        aw_done = 1;
      end
      if (w_now) begin
        wvalid = 0;
        w_done = 1;
      end
      if (b_now)
        break;
      if (!w_done && !hold_data)
        wvalid = 1;
      waited++;
      if (waited > 16 + (hold_data ? 1000 : 0)) begin
        $display("ERROR axi at %0t: ", $time, "write to %h not answered in 16 clk_axi cycles", addr);
        errors++;
        break;
      end
    end
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    transfers++;
  endtask

  // READ
  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit aborted);
    bit ar_done;
    bit ar_now;
    bit r_now;
    int waited;
    if (!start_now)
      to_launch();
    arvalid = 1;
    araddr = addr;
    rready = 1;
    ar_done = 0;
    waited = 0;
    data = 0;
    resp = 2'b11;
    aborted = 0;
    forever begin
      to_sample();
      if (!aresetn) begin
        aborted = 1;
        break;
      end
      ar_now = arvalid && arready;
      r_now = rvalid && rready;
      if (r_now) begin
        if (!ar_done) begin
          $display("ERROR axi at %0t: ", $time, "read data before the address was accepted");
          errors++;
        end
        data = rdata;
        resp = rresp;
      end
      to_launch();
      if (ar_now) begin
        arvalid = 0;
        ar_done = 1;
      end
      if (r_now)
        break;
      waited++;
      if (waited > 16) begin
        $display("ERROR axi at %0t: ", $time, "read of %h not answered in 16 clk_axi cycles", addr);
        errors++;
        break;
      end
    end
    arvalid = 0;
    rready = 0;
    transfers++;
  endtask

endmodule
