// Register port driver
`timescale 1ns/1ps
module register_port (
  input  logic        clk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [5:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  output int          errors,
  output int          accesses
);

  longint edges;
  int     since_release;
  logic   previous_ack;
  logic   previous_req;
  logic   reset_seen;

  // First register reset, judged from its fall, with the port rules armed once it has ended
  logic   reset_fallen;
  logic   reset_sampled;
  logic   armed;

  initial begin
    reg_req       = 1'b0;
    reg_write     = 1'b0;
    reg_addr      = '0;
    reg_wdata     = '0;
    errors        = 0;
    accesses      = 0;
    edges         = 0;
    since_release = 0;
    previous_ack  = 1'b0;
    previous_req  = 1'b0;
    reset_seen    = 1'b0;
    reset_fallen  = 1'b0;
    reset_sampled = 1'b0;
    armed         = 1'b0;
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL at %0t ps: register port: %s", $time, message);
    errors++;
  endfunction

  always @(negedge rst_n) begin
    reset_seen   = 1'b1;
    reset_fallen = 1'b1;
  end

  always @(posedge clk) begin
    // Arm the port rules at the first edge after the first reset
    if (rst_n && reset_sampled) begin
      armed = 1'b1;
    end
    if (!rst_n && reset_fallen) begin
      reset_sampled = 1'b1;
    end

    // Check the acknowledge at every edge
    if (!rst_n && reset_fallen && reg_ack) begin
      fail("reg_ack high while reg_rst_n is asserted");
    end
    if (armed) begin
      if (!reg_ack && reg_rdata != 32'h0) begin
        fail($sformatf("reg_rdata is 0x%08h without reg_ack", reg_rdata));
      end
      if (reg_ack && previous_ack) begin
        fail("reg_ack high for more than one cycle");
      end
      if (reg_ack && !previous_req) begin
        fail("reg_ack without a request");
      end
    end
    previous_ack  <= reg_ack;
    previous_req  <= reg_req;
    edges         <= edges + 1;
    since_release <= rst_n ? since_release + 1 : 0;
  end

  // Run one four-phase access, presenting it again if a reset abandons it.
  // Drive and sample at the falling edge, half a cycle away from the edges that the block samples.
  task automatic access_body(input logic write, input logic [5:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    logic   done;
    longint raise_edge;
    longint late_edges;

    rdata = '0;
    done  = 1'b0;
    while (!done) begin
      @(negedge clk);
      while (!rst_n) begin
        @(negedge clk);
      end

      // Raise the request, allowing two more edges while the synchronizer still holds the port in reset
      reset_seen = 1'b0;
      raise_edge = edges;
      late_edges = (since_release < 2) ? 2 - since_release : 0;
      reg_req    = 1'b1;
      reg_write  = write;
      reg_addr   = address;
      reg_wdata  = wdata;

      // Expect the acknowledge after the second edge that samples the request
      forever begin
        @(negedge clk);
        if (reset_seen || !rst_n) begin
          reg_req = 1'b0;
          break;
        end
        if (reg_ack) begin
          if (edges - raise_edge < 2 || edges - raise_edge > 2 + late_edges) begin
            fail($sformatf("reg_ack after %0d edges that sampled reg_req, expected 2", edges - raise_edge));
          end
          rdata     = reg_rdata;
          reg_req   = 1'b0;
          reg_write = 1'b0;
          reg_addr  = 6'(edges);
          reg_wdata = 32'(edges * 32'h9E37_79B9);
          accesses++;
          done = 1'b1;
          break;
        end
        if (edges - raise_edge > 16) begin
          fail($sformatf("no reg_ack for register %0d", address));
          reg_req = 1'b0;
          done = 1'b1;
          break;
        end
      end
    end
  endtask

  // Run the access from one process, because Verilator copies a timed body into every call site
  logic access_write;
  logic [5:0] access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  bit access_busy;
  bit access_go;

  initial begin
    access_busy = 1'b0;
    access_go   = 1'b0;
    forever begin
      wait (access_go);
      access_go = 1'b0;
      access_body(access_write, access_address, access_wdata, access_rdata);
      access_busy = 1'b0;
    end
  end

  task automatic access(input logic write, input logic [5:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    wait (!access_busy);
    access_busy = 1'b1;
    access_write = write;
    access_address = address;
    access_wdata = wdata;
    access_go = 1'b1;
    wait (!access_busy);
    rdata = access_rdata;
  endtask

endmodule
