// Index port source
`timescale 1ns/1ps
module index_source (
  input  logic         clk,
  output logic         index_valid,
  input  logic         index_ready,
  output logic [255:0] index_data,
  output logic [3:0]   index_count,
  output logic         index_last,
  output logic [15:0]  index_draw_id,
  output int           beat_number,
  output int           pending,
  output int           stall_cycles
);

  logic [279:0] beats [$];
  int           numbers [$];
  int           gap_percent;
  int unsigned  random_state;

  initial begin
    index_valid   = 1'b0;
    index_data    = '0;
    index_count   = '0;
    index_last    = 1'b0;
    index_draw_id = '0;
    beat_number   = -1;
    pending       = 0;
    stall_cycles  = 0;
    gap_percent   = 0;
    random_state  = 32'h1234_5678;
  end

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic configure(input int unsigned seed, input int gaps);
    random_state = (seed == 0) ? 32'h1234_5678 : seed;
    gap_percent  = gaps;
  endtask

  task automatic push(input logic [279:0] beat, input int number);
    beats.push_back(beat);
    numbers.push_back(number);
    pending = beats.size();
  endtask

  // Drop every queued beat, only while the core reset is asserted
  task automatic flush();
    beats.delete();
    numbers.delete();
    pending = 0;
  endtask

  always @(posedge clk) begin
    logic taken;
    logic [279:0] beat;

    taken = index_valid && index_ready;

    // Retire the beat taken at this edge
    if (taken && beats.size() > 0) begin
      void'(beats.pop_front());
      void'(numbers.pop_front());
      pending = beats.size();
    end

    // Count cycles spent waiting for ready
    if (index_valid && !index_ready) begin
      stall_cycles <= stall_cycles + 1;
    end else begin
      stall_cycles <= 0;
    end

    // Hold an offered beat until it is taken, else offer the next one
    if (beats.size() > 0 && !taken && index_valid && beat_number == numbers[0]) begin
      index_valid <= 1'b1;
    end else if (beats.size() == 0 || (gap_percent > 0 && int'(next_random() % 100) < gap_percent)) begin
      index_valid   <= 1'b0;
      index_data    <= {next_random(), next_random(), next_random(), next_random(),
                        next_random(), next_random(), next_random(), next_random()};
      index_count   <= 4'(next_random());
      index_last    <= 1'(next_random());
      index_draw_id <= 16'(next_random());
      beat_number   <= -1;
    end else begin
      beat          = beats[0];
      index_valid   <= 1'b1;
      index_data    <= beat[255:0];
      index_draw_id <= beat[271:256];
      index_count   <= beat[275:272];
      index_last    <= beat[276];
      beat_number   <= numbers[0];
    end
  end

endmodule
