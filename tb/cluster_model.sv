// Geometry cluster model
`timescale 1ns/1ps
module cluster_model #(
  parameter int NUMBER = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vertex_valid,
  output logic        vertex_ready,
  input  logic [63:0] vertex_data,
  input  logic        vertex_last,
  input  logic        topology_valid,
  output logic        topology_ready,
  input  logic [63:0] topology_data,
  input  logic        topology_last,
  output logic        credit,

  // Behaviour, set by the test
  input  int          vertex_stall_percent,
  input  int          topology_stall_percent,
  input  logic        vertex_hold,
  input  logic        topology_hold,
  input  int          credit_delay_min,
  input  int          credit_delay_max,
  input  logic        credit_hold,
  input  logic        credit_every_cycle,
  input  logic        early_credits,
  input  logic        reset_with_core,
  input  int unsigned seed,
  input  int          spurious_total,
  output int          credits_pending,
  output int          errors
);

  int unsigned random_state;
  int unsigned seed_in_use;
  int          spurious_done;

  // Batches taken and credits owed
  longint      now;
  longint      credit_due [$];
  int          vertex_batches;
  int          topology_batches;
  int          credited;
  logic        topology_in_batch;
  int          quiet_cycles;

  // First core reset, judged from its fall, with the port rules armed once it has ended
  logic        reset_fallen;
  logic        reset_sampled;
  logic        armed;

  // Port state at the previous edge
  logic        previous_reset_n;
  logic        previous_vertex_valid;
  logic        previous_vertex_ready;
  logic [63:0] previous_vertex_data;
  logic        previous_vertex_last;
  logic        previous_topology_valid;
  logic        previous_topology_ready;
  logic [63:0] previous_topology_data;
  logic        previous_topology_last;

  initial begin
    vertex_ready            = 1'b0;
    topology_ready          = 1'b0;
    credit                  = 1'b0;
    credits_pending         = 0;
    errors                  = 0;
    random_state            = 32'h9E37_79B9 + NUMBER;
    seed_in_use             = 0;
    spurious_done           = 0;
    now                     = 0;
    vertex_batches          = 0;
    topology_batches        = 0;
    credited                = 0;
    topology_in_batch       = 1'b0;
    quiet_cycles            = 0;
    reset_fallen            = 1'b0;
    reset_sampled           = 1'b0;
    armed                   = 1'b0;
    previous_reset_n        = 1'b0;
    previous_vertex_valid   = 1'b0;
    previous_vertex_ready   = 1'b0;
    previous_vertex_data    = '0;
    previous_vertex_last    = 1'b0;
    previous_topology_valid = 1'b0;
    previous_topology_ready = 1'b0;
    previous_topology_data  = '0;
    previous_topology_last  = 1'b0;
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL at %0t ps: cluster %0d: %s", $time, NUMBER, message);
    errors++;
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic longint credit_delay();
    int span;
    span = (credit_delay_max > credit_delay_min) ? credit_delay_max - credit_delay_min + 1 : 1;
    return longint'(credit_delay_min + int'(next_random() % span));
  endfunction

  always @(negedge rst_n) begin
    reset_fallen = 1'b1;
  end

  always @(posedge clk) begin
    logic vertex_taken;
    logic topology_taken;
    int   whole;
    int   due;

    // Take a new seed and owe credits for batches that were never sent
    if (seed != seed_in_use) begin
      seed_in_use  = seed;
      random_state = seed ^ (32'h9E37_79B9 * (NUMBER + 1));
      if (random_state == 0) begin
        random_state = 1;
      end
    end
    while (spurious_done < spurious_total) begin
      credit_due.push_back(now);
      spurious_done++;
    end

    vertex_taken   = vertex_valid && vertex_ready;
    topology_taken = topology_valid && topology_ready;

    // Arm the port rules at the first edge after the first reset
    if (rst_n && reset_sampled) begin
      armed = 1'b1;
    end
    if (!rst_n && reset_fallen) begin
      reset_sampled = 1'b1;
    end

    // No valid while the core is in reset
    if (!rst_n && reset_fallen && (vertex_valid || topology_valid)) begin
      fail("valid high while core_rst_n is asserted");
    end

    // Valid and data held until ready
    if (armed && rst_n && previous_reset_n && previous_vertex_valid && !previous_vertex_ready) begin
      if (!vertex_valid) begin
        fail("vertex valid fell before the word was taken");
      end else if (vertex_data != previous_vertex_data || vertex_last != previous_vertex_last) begin
        fail("vertex word changed before it was taken");
      end
    end
    if (armed && rst_n && previous_reset_n && previous_topology_valid && !previous_topology_ready) begin
      if (!topology_valid) begin
        fail("topology valid fell before the word was taken");
      end else if (topology_data != previous_topology_data || topology_last != previous_topology_last) begin
        fail("topology word changed before it was taken");
      end
    end

    // Count batches taken whole, crediting a header at once in early mode
    if (rst_n && vertex_taken && vertex_last) begin
      vertex_batches++;
    end
    if (rst_n && topology_taken) begin
      if (!topology_in_batch && early_credits) begin
        credit_due.push_back(now + credit_delay());
        credited++;
      end
      topology_in_batch = !topology_last;
      if (topology_last) begin
        topology_batches++;
      end
    end
    whole = (vertex_batches < topology_batches) ? vertex_batches : topology_batches;
    while (credited < whole) begin
      credit_due.push_back(now + credit_delay());
      credited++;
    end

    // Forget partial batches at a core reset, and owed credits too unless told not to
    if (!rst_n) begin
      if (reset_with_core) begin
        credit_due.delete();
      end
      vertex_batches    = 0;
      topology_batches  = 0;
      credited          = 0;
      topology_in_batch = 1'b0;
    end

    // Owe nothing while the credit pin is held high
    if (credit_every_cycle) begin
      credit_due.delete();
    end

    // Return at most one credit a cycle, none close to a core reset
    quiet_cycles = rst_n ? quiet_cycles + 1 : 0;
    due = -1;
    for (int index = 0; index < credit_due.size(); index++) begin
      if (credit_due[index] <= now) begin
        due = index;
        break;
      end
    end
    if (credit_every_cycle && quiet_cycles > 10) begin
      credit <= 1'b1;
    end else if (due >= 0 && !credit_hold && quiet_cycles > 10) begin
      credit_due.delete(due);
      credit <= 1'b1;
    end else begin
      credit <= 1'b0;
    end
    credits_pending = credit_due.size();

    // Ready does not look at valid
    vertex_ready   <= !vertex_hold && int'(next_random() % 100) >= vertex_stall_percent;
    topology_ready <= !topology_hold && int'(next_random() % 100) >= topology_stall_percent;

    previous_reset_n        <= rst_n;
    previous_vertex_valid   <= vertex_valid;
    previous_vertex_ready   <= vertex_ready;
    previous_vertex_data    <= vertex_data;
    previous_vertex_last    <= vertex_last;
    previous_topology_valid <= topology_valid;
    previous_topology_ready <= topology_ready;
    previous_topology_data  <= topology_data;
    previous_topology_last  <= topology_last;
    now <= now + 1;
  end

endmodule
