// Testbench settings and memory image

package tpc_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef logic [33:0] line_t;

  typedef struct packed {
    logic        enable;
    logic        compressed;
    logic [33:0] base;
    logic [19:0] pitch;
    logic [33:0] header;
  } descriptor_t;

  typedef struct packed {
    logic [11:0] row;
    logic [9:0]  tile;
    logic [3:0]  count;
  } span_t;

  // span waiting at a layer driver, presented no earlier than start_cycle
  typedef struct packed {
    span_t       span;
    logic [63:0] start_cycle;
  } request_t;

  localparam int LAYERS = 8;

  // run settings
  string test_name = "workload";
  longint unsigned seed = 1;

  // core clock cycles, counted at each rising edge of the block's
  // core_clk_out, which clocks every core-side agent of the bench
  longint unsigned core_cycle = 0;
  // time of the last rising edge of core_clk_out
  realtime core_clock_edge = 0.0;

  // What a neighbour knows of the core clock: PLL_STATUS.LOCK as the bench
  // last read it over AHB, cleared by a PLL_CTRL write that loses lock (EN
  // cleared or DIV changed) and by a power-up; the bench takes the clock as
  // running while that reads 1 or test_mode is 1 (lock taken as 1 there).
  bit pll_lock_read = 0;
  bit core_clock_running = 0;

  // failure count and log
  int error_count = 0;
  int error_print_limit = 30;

  function automatic void fail(string message);
    error_count = error_count + 1;
    if (error_count <= error_print_limit) begin
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, core_cycle, message);
    end
    if (error_count == error_print_limit + 1) begin
      $display("ERROR further errors are counted but not printed");
    end
    if (error_count >= 200) begin
      $display("%0d errors: run stopped", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // End the run at once
  function automatic void abort(string message);
    fail(message);
    $display("%0d errors", error_count);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // Mix 64 bits (splitmix64 finalizer)
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  // Step a random stream (xorshift64*); each user keeps its own state
  function automatic logic [63:0] next_random(ref logic [63:0] state);
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return state * 64'h2545F4914F6CDD1D;
  endfunction

  function automatic logic [63:0] stream_seed(int stream);
    logic [63:0] value;
    value = mix64(seed ^ (64'(stream) << 32));
    if (value == 0) begin
      value = 64'h1;
    end
    return value;
  endfunction

  // Draw below a bound from a stream
  function automatic int unsigned draw(ref logic [63:0] state, input int unsigned bound);
    logic [63:0] value;
    value = next_random(state);
    if (bound == 0) begin
      return 0;
    end
    return int'(value[47:16] % 64'(bound));
  endfunction

  // memory image: data lines are a hash of address and generation, header
  // lines hold explicit contents, and chosen lines answer with an error
  int unsigned line_generation[line_t];
  logic [511:0] line_image[line_t];
  logic [1:0] line_error_beats[line_t];
  logic [1:0] line_error_code[line_t];
  int unsigned line_beat_gap[line_t];
  int unsigned line_extra_latency[line_t];
  // reads of a line that still return its error; absent means every read
  int unsigned line_error_reads[line_t];

  function automatic logic [511:0] hashed_line(line_t line, int unsigned generation);
    logic [511:0] content;
    for (int word = 0; word < 8; word++) begin
      content[64*word +: 64] = mix64({generation[23:0], 3'(word), 3'b101, line});
    end
    return content;
  endfunction

  function automatic logic [511:0] line_content(line_t line);
    int unsigned generation;
    if (line_image.exists(line)) begin
      return line_image[line];
    end
    generation = line_generation.exists(line) ? line_generation[line] : 0;
    return hashed_line(line, generation);
  endfunction

  // Rewrite a range of data lines
  function automatic void rewrite_lines(line_t first, int unsigned count);
    line_t line;
    for (int unsigned index = 0; index < count; index++) begin
      line = first + line_t'(index);
      if (line_generation.exists(line)) begin
        line_generation[line] = line_generation[line] + 1;
      end else begin
        line_generation[line] = 1;
      end
    end
  endfunction

  // Write one 16-byte header into its header line
  function automatic void write_header(line_t header_base, longint unsigned number,
                                       logic [31:0] offset, int unsigned size);
    line_t line;
    logic [511:0] content;
    logic [127:0] header;
    line = header_base + line_t'(number >> 2);
    content = line_content(line);
    header = 128'(mix64({number[31:0], 32'h4EAD_E12}));
    header[31:0] = offset;
    header[33:32] = 2'(size - 1);
    content[128*number[1:0] +: 128] = header;
    line_image[line] = content;
  endfunction

  function automatic void set_line_error(line_t line, logic [1:0] beats, logic [1:0] code);
    line_error_beats[line] = beats;
    line_error_code[line] = code;
  endfunction

  function automatic void clear_line_error(line_t line);
    if (line_error_beats.exists(line)) begin
      line_error_beats.delete(line);
      line_error_code.delete(line);
    end
    if (line_error_reads.exists(line)) begin
      line_error_reads.delete(line);
    end
  endfunction

  function automatic bit line_has_error(line_t line);
    return line_error_beats.exists(line) && (line_error_beats[line] != 2'b00);
  endfunction

  // descriptors in force in the core, as the bench has committed them; a
  // layer may also hold a second candidate while a fabric reset has left it
  // open which one the core copied
  descriptor_t layer_descriptor[LAYERS];
  descriptor_t layer_candidate[LAYERS];
  bit layer_has_candidate[LAYERS];

  // layer drivers
  request_t request_queue[LAYERS][$];
  bit layer_presenting[LAYERS];
  int request_gap_percent[LAYERS];
  int response_stall_percent[LAYERS];
  longint unsigned response_block_until[LAYERS];
  bit response_block[LAYERS];

  // layer statistics, renewed by the tests
  longint unsigned spans_taken[LAYERS];
  longint unsigned beats_taken[LAYERS];
  longint unsigned longest_wait[LAYERS];

  // memory settings
  int memory_latency = 100;
  // each burst adds a random 0 to memory_latency_spread - 1 cycles
  int memory_latency_spread = 0;
  bit memory_out_of_order = 0;
  bit memory_interleave = 0;
  bit memory_exokay = 0;
  int ar_stall_percent = 0;
  longint unsigned ar_block_until = 0;
  int r_gap_percent = 0;
  int stray_beats_pending = 0;
  bit stray_beats_last = 0;

  // memory statistics
  int unsigned reads_of_line[line_t];
  // core cycle of the last AR of a line, and of the RLAST beat that ended it
  longint unsigned line_ar_cycle[line_t];
  longint unsigned line_end_cycle[line_t];
  longint unsigned ar_count = 0;
  longint unsigned r_beat_count = 0;
  int bursts_owed = 0;
  int bursts_owed_before_reset = 0;
  longint unsigned rready_low_cycles = 0;
  // longest wait of an R beat offered while no read was outstanding
  longint unsigned longest_idle_beat_wait = 0;

  // set from a core reset pin's fall until a few cycles after it rises, and
  // likewise for the fabric reset
  bit core_reset_window = 1;
  bit fabric_reset_window = 1;

  // set from the first rising edge of fab_clk after fab_rst_n rises until
  // the next one
  bit fabric_first_cycle = 0;

  // set by the tests from a PLL_CTRL write that loses lock, or a power-up,
  // until the core is out of reset again: the core enters reset at once and
  // its clock stops, and the agents sample on that clock, so a handshake
  // offered before the stop simply never completes
  bit lock_loss_window = 0;

  // The reset of the core-side neighbours (AXI memory and layer agents):
  // cleared while they are held in reset at a power-up, set when the core
  // reset is released. At power-up the core clock starts with the core in
  // reset, and the block's registers may hold anything until its reset has
  // acted, so the neighbours take no handshake. test_mode may change only
  // while this is 0 and core_rst_n is low.
  bit core_ports_live = 0;

  function automatic void clear_layer_statistics();
    for (int layer = 0; layer < LAYERS; layer++) begin
      spans_taken[layer] = 0;
      beats_taken[layer] = 0;
      longest_wait[layer] = 0;
    end
  endfunction

  function automatic bit requests_idle();
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (request_queue[layer].size() != 0 || layer_presenting[layer]) begin
        return 0;
      end
    end
    return 1;
  endfunction

endpackage
