// Clock gate edge bench
// Runs the block's bench and checks every clock gate of the kit that the design instantiates: 0.5 ns
// after each falling edge of core_clk, inside its low phase of 0.588 ns, no gate's output may be high
// unless reg_clk is high, since a gate passes only the high phase of its own clock. A gate clocked on the wrong edge
// loads its registers half a cycle early; in the reuse table nothing compares an entry in that half
// cycle, so no port shows the fault and only this check does.
module clock_gate_edge_tb;

  batch_splitter_tb bench ();

endmodule

// Check bound into each gate
module clock_gate_edge_check (
  input logic GCLK
);

  always @(negedge clock_gate_edge_tb.bench.core_clk) begin
    #0.5;
    if (GCLK === 1'b1 && clock_gate_edge_tb.bench.reg_clk !== 1'b1) begin
      $error("clock gate %m: output high at %0t while core_clk and reg_clk are low", $time);
    end
  end

endmodule

bind ICGx4_ASAP7_75t_L clock_gate_edge_check u_edge_check (.GCLK (GCLK));
