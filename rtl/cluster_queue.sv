// Cluster queue
module cluster_queue
  import batch_splitter_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        open,
  output logic                        slot_free,
  input  logic                        vertex_write_valid,
  input  logic [WORD_INDEX_WIDTH-1:0] vertex_write_word,
  input  logic [63:0]                 vertex_write_data,
  input  logic                        topology_write_valid,
  input  logic [WORD_INDEX_WIDTH-1:0] topology_write_word,
  input  logic [63:0]                 topology_write_data,
  input  logic                        commit_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                 commit_header,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        vertex_valid,
  input  logic                        vertex_ready,
  output logic [63:0]                 vertex_data,
  output logic                        vertex_last,
  output logic                        topology_valid,
  input  logic                        topology_ready,
  output logic [63:0]                 topology_data,
  output logic                        topology_last
);

  localparam int VERTEX = 0;
  localparam int TOPOLOGY = 1;
  localparam int PORTS = 2;

  // Three entries let a port read every cycle while the read decision ignores ready
  localparam int BUFFER_DEPTH = 3;

  localparam int POINTER_WIDTH = SLOT_INDEX_WIDTH + 1;
  localparam int FILL_WIDTH = WORD_INDEX_WIDTH + 1;

  // Slot pointers carry a phase bit above the slot index
  typedef logic [POINTER_WIDTH-1:0] pointer_t;

  typedef struct packed {
    logic [TRIANGLE_COUNT_WIDTH-1:0] triangle_count;
    logic [COUNT_WIDTH-1:0]          vertex_count;
    logic [TAG_WIDTH-1:0]            tag;
    logic [DRAW_ID_WIDTH-1:0]        draw_id;
  } header_t;

  // Slot bookkeeping
  pointer_t open_pointer;
  pointer_t open_pointer_next;
  pointer_t commit_pointer;
  pointer_t free_pointer;
  pointer_t free_pointer_next;

  // Header FIFO, one entry a slot
  header_t [QUEUE_SLOTS-1:0] headers;
  header_t                   header_in;

  // Memory write side of each port
  logic [PORTS-1:0]                       write_valid;
  logic [PORTS-1:0][WORD_INDEX_WIDTH-1:0] write_word;
  logic [PORTS-1:0][63:0]                 write_data;
  logic [PORTS-1:0][SLOT_INDEX_WIDTH-1:0] write_slot;
  pointer_t [PORTS-1:0]                   fill_next;
  logic [PORTS-1:0][SLOT_INDEX_WIDTH-1:0] fill_slot;
  logic [PORTS-1:0][FILL_WIDTH-1:0]       fill_count;
  logic [PORTS-1:0]                       memory_enable;
  logic [PORTS-1:0][7:0]                  memory_address;
  logic [PORTS-1:0][63:0]                 read_data;
  logic [63:0]                            first_word;
  logic                                   first_word_clk;

  // Drain side of each port
  pointer_t [PORTS-1:0]                   read_pointer;
  logic [PORTS-1:0][QUEUE_SLOTS-1:0]      read_select;
  logic [PORTS-1:0][WORD_INDEX_WIDTH-1:0] read_word;
  logic                                   topology_on_header;
  header_t [PORTS-1:0]                    read_header;
  logic [PORTS-1:0][POINTER_WIDTH-1:0]    fill_distance;
  logic [PORTS-1:0]                       committed;
  int                                     level [PORTS];
  logic [PORTS-1:0]                       direct;
  logic [PORTS-1:0][WORD_INDEX_WIDTH-1:0] last_word;
  logic [PORTS-1:0]                       direct_last;
  logic [PORTS-1:0][WORD_INDEX_WIDTH-1:0] fetch_word;
  logic [PORTS-1:0]                       fetch_last;
  logic [PORTS-1:0]                       written;
  logic [PORTS-1:0]                       issue_direct;
  logic [PORTS-1:0]                       issue_read;
  logic [PORTS-1:0][63:0]                 direct_data;
  logic [PORTS-1:0]                       inflight;
  logic [PORTS-1:0]                       inflight_last;

  // Output buffers, entry 0 drives the port
  logic [PORTS-1:0][1:0]                      buffer_count;
  logic [PORTS-1:0][1:0]                      buffer_head;
  logic [PORTS-1:0][BUFFER_DEPTH-1:0]         buffer_last;
  logic [PORTS-1:0][BUFFER_DEPTH-1:0][63:0]   buffer_data;
  logic [PORTS-1:0][BUFFER_DEPTH-1:0]         buffer_load;
  logic [PORTS-1:0][BUFFER_DEPTH-1:0]         buffer_last_next;
  logic [PORTS-1:0][BUFFER_DEPTH-1:0][63:0]   buffer_data_next;
  logic [PORTS-1:0]                           buffer_valid;
  logic [PORTS-1:0][63:0]                     head_data;
  logic [PORTS-1:0]                           head_last;
  logic [PORTS-1:0]                           port_ready;
  logic [PORTS-1:0]                           pop;
  pointer_t [PORTS-1:0]                       sent_pointer;

  assign write_valid = {topology_write_valid, vertex_write_valid};
  assign write_word  = {topology_write_word, vertex_write_word};
  assign write_data  = {topology_write_data, vertex_write_data};
  assign port_ready  = {topology_ready, vertex_ready};

  // Reserve, commit and free slots in order
  always_comb begin
    open_pointer_next = open ? next_pointer(open_pointer) : open_pointer;
    free_pointer_next = free_pointer;
    if (sent_pointer[VERTEX] != free_pointer && sent_pointer[TOPOLOGY] != free_pointer) begin
      free_pointer_next = next_pointer(free_pointer);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_pointer   <= '0;
      commit_pointer <= '0;
      free_pointer   <= '0;
      slot_free      <= 1'b1;
    end else begin
      open_pointer <= open_pointer_next;
      free_pointer <= free_pointer_next;
      if (commit_valid) begin
        commit_pointer <= next_pointer(commit_pointer);
      end
      slot_free <= open_pointer_next[SLOT_INDEX_WIDTH-1:0] != free_pointer_next[SLOT_INDEX_WIDTH-1:0]
                   || open_pointer_next[SLOT_INDEX_WIDTH] == free_pointer_next[SLOT_INDEX_WIDTH];
    end
  end

  // Keep only the header fields that can be nonzero
  always_comb begin
    header_in.triangle_count = commit_header[40 +: TRIANGLE_COUNT_WIDTH];
    header_in.vertex_count   = commit_header[32 +: COUNT_WIDTH];
    header_in.tag            = commit_header[16 +: TAG_WIDTH];
    header_in.draw_id        = commit_header[DRAW_ID_WIDTH-1:0];
  end

  for (genvar slot = 0; slot < QUEUE_SLOTS; slot++) begin : g_header
    logic    entry_clk;
    header_t stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (commit_valid && commit_pointer[SLOT_INDEX_WIDTH-1:0] == SLOT_INDEX_WIDTH'(slot)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= header_in;
    end

    assign headers[slot] = stored;
  end

  // Keep vertex word 0 of the newest batch for a read-free start
  clock_gate u_first_word_gate (
    .clk         (clk),
    .enable      (vertex_write_valid && vertex_write_word == '0),
    .test_enable (test_enable),
    .gated_clk   (first_word_clk)
  );

  always_ff @(posedge first_word_clk) begin
    first_word <= vertex_write_data;
  end

  // Look up the header of each port's read slot through a one-hot copy of the slot
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      read_header[port] = '0;
      for (int slot = 0; slot < QUEUE_SLOTS; slot++) begin
        if (read_select[port][slot]) begin
          read_header[port] = read_header[port] | headers[slot];
        end
      end
      fill_distance[port] = slot_distance(fill_next[port], read_pointer[port]);
      committed[port]     = read_pointer[port] != commit_pointer;
      level[port]         = int'(buffer_count[port]) + int'(inflight[port]);
    end

    // Take vertex word 0 from its register while no newer batch has replaced it
    direct[VERTEX]        = read_word[VERTEX] == '0 && fill_distance[VERTEX] == POINTER_WIDTH'(1);
    direct[TOPOLOGY]      = topology_on_header;
    last_word[VERTEX]     = WORD_INDEX_WIDTH'((read_header[VERTEX].vertex_count - 1'b1) >> 1);
    last_word[TOPOLOGY]   = WORD_INDEX_WIDTH'((read_header[TOPOLOGY].triangle_count - 1'b1)
                                              / TRIANGLE_COUNT_WIDTH'(TRIANGLES_PER_WORD));
    direct_last[VERTEX]   = last_word[VERTEX] == '0;
    direct_last[TOPOLOGY] = 1'b0;
    direct_data[VERTEX]   = first_word;
    direct_data[TOPOLOGY] = {16'b0,
                             8'(read_header[TOPOLOGY].triangle_count),
                             8'(read_header[TOPOLOGY].vertex_count),
                             4'b0,
                             read_header[TOPOLOGY].tag,
                             read_header[TOPOLOGY].draw_id};

    // Fetch the word after a direct one in the same cycle
    fetch_word[VERTEX]   = direct[VERTEX] ? WORD_INDEX_WIDTH'(1) : read_word[VERTEX];
    fetch_word[TOPOLOGY] = read_word[TOPOLOGY];
    fetch_last[VERTEX]   = fetch_word[VERTEX] == last_word[VERTEX];
    fetch_last[TOPOLOGY] = fetch_word[TOPOLOGY] == last_word[TOPOLOGY];

    // Writes keep priority on the memory
    for (int port = 0; port < PORTS; port++) begin
      written[port]      = fill_distance[port] > POINTER_WIDTH'(1)
                           || (fill_distance[port] == POINTER_WIDTH'(1)
                               && FILL_WIDTH'(fetch_word[port]) < fill_count[port]);
      issue_direct[port] = committed[port] && direct[port] && level[port] < BUFFER_DEPTH;
      issue_read[port]   = committed[port] && written[port] && !write_valid[port];
      if (direct[port]) begin
        issue_read[port] = issue_read[port] && !direct_last[port] && level[port] + 1 < BUFFER_DEPTH;
      end else begin
        issue_read[port] = issue_read[port] && level[port] < BUFFER_DEPTH;
      end
    end
  end

  // Advance the drain position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer       <= '0;
      read_select        <= {PORTS{QUEUE_SLOTS'(1)}};
      read_word          <= '0;
      topology_on_header <= 1'b1;
      inflight           <= '0;
      inflight_last      <= '0;
    end else begin
      inflight      <= issue_read;
      inflight_last <= fetch_last;
      for (int port = 0; port < PORTS; port++) begin
        if ((issue_read[port] && fetch_last[port]) || (!issue_read[port] && issue_direct[port] && direct_last[port])) begin
          read_pointer[port] <= next_pointer(read_pointer[port]);
          read_select[port]  <= {read_select[port][QUEUE_SLOTS-2:0], read_select[port][QUEUE_SLOTS-1]};
          read_word[port]    <= '0;
        end else if (issue_read[port]) begin
          read_word[port] <= fetch_word[port] + 1'b1;
        end else if (issue_direct[port]) begin
          read_word[port] <= fetch_word[port];
        end
      end
      if (issue_read[TOPOLOGY]) begin
        topology_on_header <= fetch_last[TOPOLOGY];
      end else if (issue_direct[TOPOLOGY]) begin
        topology_on_header <= 1'b0;
      end
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [1:0] tail;
    logic [1:0] direct_entry;

    // Place word 0 of a new batch in the next reserved slot
    assign write_slot[port] = write_word[port] == '0 ? fill_next[port][SLOT_INDEX_WIDTH-1:0] : fill_slot[port];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_next[port]  <= '0;
        fill_slot[port]  <= '0;
        fill_count[port] <= '0;
      end else if (write_valid[port]) begin
        fill_slot[port]  <= write_slot[port];
        fill_count[port] <= FILL_WIDTH'(write_word[port]) + 1'b1;
        if (write_word[port] == '0) begin
          fill_next[port] <= next_pointer(fill_next[port]);
        end
      end
    end

    // Address the memory for the write or the drain read
    always_comb begin
      memory_enable[port] = write_valid[port] || issue_read[port];
      if (write_valid[port]) begin
        memory_address[port] = slot_address(write_slot[port], write_word[port]);
      end else begin
        memory_address[port] = slot_address(read_pointer[port][SLOT_INDEX_WIDTH-1:0], fetch_word[port]);
      end
    end

    sram_256x64 u_memory (
      .clk          (clk),
      .chip_enable  (memory_enable[port]),
      .write_enable (write_valid[port]),
      .address      (memory_address[port]),
      .write_data   (write_data[port]),
      .read_data    (read_data[port])
    );

    // Fill the output buffer as a ring behind its head
    // Ready moves only the head and the count, so a late ready reaches a few flops and no clock
    // gate. The tail does not depend on a pop in the same cycle.
    always_comb begin
      tail         = wrap_entry(int'(buffer_head[port]) + int'(buffer_count[port]));
      direct_entry = inflight[port] ? wrap_entry(int'(tail) + 1) : tail;
      buffer_valid[port] = buffer_count[port] != '0;
      pop[port]          = buffer_valid[port] && port_ready[port];
      for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
        if (inflight[port] && tail == 2'(entry)) begin
          buffer_load[port][entry]      = 1'b1;
          buffer_data_next[port][entry] = read_data[port];
          buffer_last_next[port][entry] = inflight_last[port];
        end else begin
          buffer_load[port][entry]      = issue_direct[port] && direct_entry == 2'(entry);
          buffer_data_next[port][entry] = direct_data[port];
          buffer_last_next[port][entry] = direct_last[port];
        end
      end
      head_data[port] = buffer_data[port][buffer_head[port]];
      head_last[port] = buffer_last[port][buffer_head[port]];
    end

    // Gate each buffer entry
    for (genvar position = 0; position < BUFFER_DEPTH; position++) begin : g_entry
      logic        entry_clk;
      logic [63:0] stored_data;
      logic        stored_last;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (buffer_load[port][position]),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_data <= buffer_data_next[port][position];
        stored_last <= buffer_last_next[port][position];
      end

      assign buffer_data[port][position] = stored_data;
      assign buffer_last[port][position] = stored_last;
    end

    // Move the head, and count the batches sent whole
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_head[port]  <= '0;
        buffer_count[port] <= '0;
        sent_pointer[port] <= '0;
      end else begin
        buffer_count[port] <= 2'(int'(buffer_count[port]) + int'(inflight[port]) + int'(issue_direct[port])
                                 - int'(pop[port]));
        if (pop[port]) begin
          buffer_head[port] <= wrap_entry(int'(buffer_head[port]) + 1);
        end
        if (pop[port] && head_last[port]) begin
          sent_pointer[port] <= next_pointer(sent_pointer[port]);
        end
      end
    end

  end

  // Qualify last with valid, because the buffer's data flops have no reset and start unknown
  assign vertex_valid   = buffer_valid[VERTEX];
  assign vertex_data    = head_data[VERTEX];
  assign vertex_last    = head_last[VERTEX] && buffer_valid[VERTEX];
  assign topology_valid = buffer_valid[TOPOLOGY];
  assign topology_data  = head_data[TOPOLOGY];
  assign topology_last  = head_last[TOPOLOGY] && buffer_valid[TOPOLOGY];

  function automatic pointer_t next_pointer(pointer_t pointer);
    if (pointer[SLOT_INDEX_WIDTH-1:0] == SLOT_INDEX_WIDTH'(QUEUE_SLOTS - 1)) begin
      return {~pointer[SLOT_INDEX_WIDTH], SLOT_INDEX_WIDTH'(0)};
    end
    return pointer + 1'b1;
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] slot_distance(pointer_t later, pointer_t earlier);
    logic [POINTER_WIDTH-1:0] later_index;
    logic [POINTER_WIDTH-1:0] earlier_index;
    later_index   = POINTER_WIDTH'(later[SLOT_INDEX_WIDTH-1:0]);
    earlier_index = POINTER_WIDTH'(earlier[SLOT_INDEX_WIDTH-1:0]);
    if (later[SLOT_INDEX_WIDTH] != earlier[SLOT_INDEX_WIDTH]) begin
      later_index = later_index + POINTER_WIDTH'(QUEUE_SLOTS);
    end
    return later_index - earlier_index;
  endfunction

  function automatic logic [1:0] wrap_entry(int entry);
    return 2'(entry >= BUFFER_DEPTH ? entry - BUFFER_DEPTH : entry);
  endfunction

  function automatic logic [7:0] slot_address(
    logic [SLOT_INDEX_WIDTH-1:0] slot,
    logic [WORD_INDEX_WIDTH-1:0] word
  );
    return 8'(int'(slot) * SLOT_WORDS + int'(word));
  endfunction

endmodule
