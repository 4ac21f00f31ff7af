// Testbench runs

module tpc_tests (
  input  logic        core_clk,
  input  logic        fab_clk,
  input  logic        ref_clk,
  output logic        core_rst_n,
  output logic        fab_rst_n,
  output logic        test_mode,
  output logic        scan_en,
  output logic [39:0] scan_in,
  input  logic [7:0]  req_ready
);

  import tpc_tb_pkg::*;
  import tpc_ref_model::*;

  localparam logic [11:0] PLL_CTRL   = 12'h000;
  localparam logic [11:0] PLL_STATUS = 12'h004;
  localparam logic [11:0] IDLE_CTRL  = 12'h008;
  localparam logic [11:0] STATUS     = 12'h00C;
  localparam logic [11:0] ERR        = 12'h010;
  localparam logic [11:0] COMMIT     = 12'h014;

  localparam logic [31:0] PLL_ON     = 32'h0000_8901;
  localparam logic [31:0] CORE_READY = 32'h0000_0100;
  localparam logic [31:0] ALL_ASLEEP = 32'h0000_001F;

  // lines of one megabyte
  localparam line_t MEGABYTE = 34'h4000;

  // extra memory latency of the first header line in the sleep sweep, and
  // the number of cycles swept
  localparam int SLEEP_SWEEP_FIRST = 122;
  localparam int SLEEP_SWEEP_STEPS = 32;

  descriptor_t staged[LAYERS];
  logic [63:0] random_state;
  int run_watchdog_us;

  // Address of a descriptor word
  function automatic logic [11:0] word_address(int layer, int word);
    return 12'h100 + 12'(32 * layer + 4 * word);
  endfunction

  // Waits

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic fabric_cycles(int count);
    repeat (count) @(negedge fab_clk);
  endtask

  // core_clk_out as a neighbour sees it

  // Wait until core_clk_out has had no rising edge for quiet ns
  task automatic wait_core_clock_stopped(realtime quiet, realtime limit, string what);
    realtime start;
    start = $realtime;
    while ($realtime - core_clock_edge < quiet) begin
      if ($realtime - start >= limit) begin
        fail($sformatf("%s: core_clk_out still toggles %0.1f ns later (last rising edge at %0.3f ns)",
                       what, $realtime - start, core_clock_edge));
        return;
      end
      #1.0;
    end
  endtask

  // Wait for a number of rising edges of core_clk_out
  task automatic wait_core_clock_running(int edges, realtime limit, string what);
    realtime start;
    longint unsigned first;
    start = $realtime;
    first = core_cycle;
    while (core_cycle < first + longint'(edges)) begin
      if ($realtime - start >= limit) begin
        abort($sformatf("%s: core_clk_out gave %0d rising edges in %0.1f ns, expected %0d",
                        what, core_cycle - first, $realtime - start, edges));
      end
      #0.1;
    end
  endtask

  // Register access

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    tpc_tb.u_ahb.write(address, data);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    tpc_tb.u_ahb.read(address, data);
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h",
                     what, address, data, value, mask));
    end
  endtask

  task automatic ahb_poll(logic [11:0] address, logic [31:0] mask, logic [31:0] value,
                          int limit, string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < limit; attempt++) begin
      ahb_read(address, data);
      if ((data & mask) === (value & mask)) begin
        return;
      end
      fabric_cycles(4);
    end
    abort($sformatf("%s: register %03h still reads %08h after %0d reads, expected %08h under mask %08h",
                    what, address, data, limit, value, mask));
  endtask

  // Bring-up

  task automatic bring_up(bit bypass, bit gating);
    realtime start;
    note(bypass ? "bring-up in test mode on test_clk" : "bring-up");
    start = $realtime;
    scan_en = 1'b0;
    scan_in = '0;

    // The block's asynchronous clears act on a level in silicon but on an
    // edge in simulation, and a change at time 0 is an edge only in some
    // builds. So at the first power-up each pin starts at 1 and falls once
    // at a later time. With the PLL unlocked, the fall of test_mode clears
    // the core's lock reset and reset stages, and the fall of both resets
    // sets the core's power-up flag, which clears the burst count. A later
    // power-up finds the resets low after a fall already.
    if (start == 0) begin
      test_mode = 1'b1;
      core_rst_n = 1'b1;
      fab_rst_n = 1'b1;
      #0.3;
    end
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;

    // the core-side neighbours are held in reset with the block, and the
    // interconnect forgets its owed bursts as the whole system starts again
    core_ports_live = 0;
    tpc_tb.u_memory.power_up();

    // test_mode, a strap, changes only now
    if (start == 0) begin
      #0.3;
      test_mode = 1'b0;
    end
    #0.3;
    test_mode = bypass;

    #(start + 40.0 - $realtime);
    fab_rst_n = 1'b1;
    fabric_cycles(4);
    ahb_expect(PLL_CTRL, 32'h0000_FF01, 32'h0000_8900, "PLL_CTRL after power-up");
    ahb_expect(IDLE_CTRL, 32'h1, 32'h0, "IDLE_CTRL after power-up");
    ahb_expect(COMMIT, 32'hFF, 32'h0, "COMMIT after power-up");
    if (!bypass) begin
      ahb_expect(PLL_STATUS, 32'h1, 32'h0, "PLL_STATUS before the PLL is enabled");
      // the core clock does not run until the PLL is enabled and locks
      if ($realtime - core_clock_edge < 20.0) begin
        fail($sformatf("core_clk_out toggles before the PLL is enabled (rising edge at %0.3f ns)", core_clock_edge));
      end
      ahb_write(PLL_CTRL, PLL_ON);
      ahb_poll(PLL_STATUS, 32'h1, 32'h1, 400, "PLL lock");
      wait_core_clock_running(8, 20.0, "core clock once the PLL reports lock");
    end else begin
      wait_core_clock_running(8, 100.0, "core clock on test_clk in test mode");
    end
    core_rst_n = 1'b1;
    core_ports_live = 1;
    ahb_poll(STATUS, CORE_READY, CORE_READY, 200, "core ready after bring-up");

    // Until the core clock has run through the core reset, the core's
    // registers hold whatever they started with, and ERR can take sticky
    // errors from them, so clear it once the core is ready.
    fabric_cycles(40);
    ahb_write(ERR, 32'hFF);
    fabric_cycles(40);
    ahb_expect(ERR, 32'hFF, 32'h0, "ERR after bring-up");
    if (gating) begin
      ahb_write(IDLE_CTRL, 32'h1);
    end
    core_cycles(4);
    note("bring-up done");
  endtask

  // Descriptors

  function automatic descriptor_t tiled_surface(line_t base, int unsigned pitch);
    descriptor_t descriptor;
    descriptor.enable = 1'b1;
    descriptor.compressed = 1'b0;
    descriptor.base = base;
    descriptor.pitch = 20'(pitch);
    descriptor.header = '0;
    return descriptor;
  endfunction

  function automatic descriptor_t compressed_surface(line_t base, int unsigned pitch, line_t header);
    descriptor_t descriptor;
    descriptor.enable = 1'b1;
    descriptor.compressed = 1'b1;
    descriptor.base = base;
    descriptor.pitch = 20'(pitch);
    descriptor.header = header;
    return descriptor;
  endfunction

  // Write headers for superblocks first .. first+count-1, spacing lines apart
  function automatic void write_headers(descriptor_t descriptor, longint unsigned first, int count,
                                        int spacing, int variant);
    longint unsigned number;
    int size;
    logic [63:0] hash;
    for (int index = 0; index < count; index++) begin
      number = first + longint'(index);
      hash = mix64(number ^ (64'(variant) << 40));
      size = 1 + int'(hash[1:0]);
      write_header(descriptor.header, number, 32'(number * longint'(spacing) + longint'(variant) * 8), size);
    end
  endfunction

  task automatic program_layer(int layer, descriptor_t descriptor);
    ahb_write(word_address(layer, 1), descriptor.base[31:0]);
    ahb_write(word_address(layer, 2), {30'h0, descriptor.base[33:32]});
    ahb_write(word_address(layer, 3), {12'h0, descriptor.pitch});
    ahb_write(word_address(layer, 4), descriptor.header[31:0]);
    ahb_write(word_address(layer, 5), {30'h0, descriptor.header[33:32]});
    ahb_write(word_address(layer, 0), {30'h0, descriptor.compressed, descriptor.enable});
    staged[layer] = descriptor;
  endtask

  // Commit layers and wait until their descriptors are in the core
  task automatic commit(logic [7:0] mask);
    ahb_write(COMMIT, {24'h0, mask});
    ahb_poll(COMMIT, 32'hFF, 32'h0, 200, "commit sent");
    fabric_cycles(32);
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (mask[layer]) begin
        layer_descriptor[layer] = staged[layer];
      end
    end
  endtask

  task automatic wait_ready(logic [7:0] mask, int limit);
    int waited;
    waited = 0;
    while ((req_ready & mask) !== mask) begin
      core_cycles(1);
      waited = waited + 1;
      if (waited >= limit) begin
        abort($sformatf("layers %08b not ready after %0d cycles", mask & ~req_ready, limit));
      end
    end
  endtask

  // Requests

  function automatic void queue_span(int layer, int row, int tile, int count, longint unsigned start = 0);
    request_t request;
    request.span.row = 12'(row);
    request.span.tile = 10'(tile);
    request.span.count = 4'(count - 1);
    request.start_cycle = start;
    request_queue[layer].push_back(request);
  endfunction

  // Queue spans k = first .. first+count-1 of a walk over a surface: sixteen
  // tiles or superblocks a span, left to right, then one tile row down
  function automatic void queue_walk(int layer, int first, int count, int tiles_per_row);
    int chunks;
    int row_step;
    int span;
    chunks = tiles_per_row / 16;
    row_step = layer_descriptor[layer].compressed ? 8 : 4;
    for (int index = 0; index < count; index++) begin
      span = first + index;
      queue_span(layer, (span / chunks) * row_step + (span % row_step), (span % chunks) * 16, 16);
    end
  endfunction

  function automatic void cancel_requests();
    for (int layer = 0; layer < LAYERS; layer++) begin
      request_queue[layer].delete();
    end
  endfunction

  function automatic bit quiet();
    return requests_idle() && tpc_scoreboard::pending_beats() == 0 && bursts_owed == 0;
  endfunction

  task automatic show_state();
    for (int layer = 0; layer < LAYERS; layer++) begin
      note($sformatf("  layer %0d: %0d spans queued, presenting %0b, req_ready %0b, %0d beats owed",
                     layer, request_queue[layer].size(), layer_presenting[layer], req_ready[layer],
                     tpc_scoreboard::layer_pending_beats(layer)));
    end
    note($sformatf("  memory: %0d bursts owed, %0d ARs, %0d R beats", bursts_owed, ar_count, r_beat_count));
  endtask

  // Wait until every queued span is answered and memory owes nothing
  task automatic wait_quiet(int limit, string what);
    int waited;
    waited = 0;
    while (!quiet()) begin
      core_cycles(1);
      waited = waited + 1;
      if (waited >= limit) begin
        show_state();
        abort($sformatf("%s: not finished after %0d cycles", what, limit));
      end
    end
  endtask

  task automatic measure(int cycles, output int per_kcycle);
    longint unsigned first;
    first = r_beat_count;
    core_cycles(cycles);
    per_kcycle = int'((r_beat_count - first) * 1000 / longint'(cycles));
  endtask

  // Check ERR against the layers that took an error beat
  task automatic check_error_register(string what);
    fabric_cycles(40);
    ahb_expect(ERR, 32'hFF, {24'h0, tpc_scoreboard::error_layers}, what);
  endtask

  // Reload every descriptor, which clears the cores' sticky errors, then clear ERR
  task automatic clear_errors();
    commit(8'hFF);
    fabric_cycles(40);
    ahb_write(ERR, 32'hFF);
    tpc_scoreboard::error_layers = '0;
    check_error_register("ERR after reload and clear");
  endtask

  function automatic line_t first_line(int layer, int row, int tile);
    span_t span;
    line_list_t lines;
    span.row = 12'(row);
    span.tile = 10'(tile);
    span.count = 4'd0;
    lines = span_lines(layer_descriptor[layer], span);
    return lines[0];
  endfunction

  // Check that every line of a tiled span was read exactly reads times
  task automatic expect_reads(int layer, int row, int tile, int count, int reads, string what);
    line_t line;
    int seen;
    for (int index = 0; index < count; index++) begin
      line = first_line(layer, row, tile + index);
      seen = reads_of_line.exists(line) ? int'(reads_of_line[line]) : 0;
      if (seen != reads) begin
        fail($sformatf("%s: line %09h read %0d times, expected %0d", what, line, seen, reads));
      end
    end
  endtask

  // Surfaces of the full-load runs: one megabyte apart on aligned bases,
  // every third layer compressed from layer 1 - shift on
  task automatic set_up_distinct_surfaces(line_t region, int shift = 0);
    descriptor_t descriptor;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if ((layer + shift) % 3 == 1) begin
        descriptor = compressed_surface(region + line_t'(layer + 1) * MEGABYTE, 64,
                                        region + line_t'(layer + 1) * MEGABYTE + 34'h3000);
        write_headers(descriptor, 0, 3072, 4, 0);
      end else begin
        descriptor = tiled_surface(region + line_t'(layer + 1) * MEGABYTE, 256);
      end
      program_layer(layer, descriptor);
    end
    commit(8'hFF);
    wait_ready(8'hFF, 2000);
  endtask

  task automatic queue_full_load(int first, int count);
    for (int layer = 0; layer < LAYERS; layer++) begin
      queue_walk(layer, first, count, layer_descriptor[layer].compressed ? 64 : 256);
    end
  endtask

  // Full load, idle and one slice alone

  task automatic run_workload();
    int rate;
    realtime load_start;
    longint unsigned start_cycle;
    bring_up(0, 1);
    set_up_distinct_surfaces('0);

    note("full load: eight layers on distinct surfaces, memory latency 100");
    queue_full_load(0, 64);
    load_start = $realtime;
    start_cycle = core_cycle;
    $display("FIGURE load_start_ns %0.1f", load_start);
    core_cycles(800);
    measure(4000, rate);
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (request_queue[layer].size() == 0) begin
        fail($sformatf("layer %0d ran out of spans inside the measured window", layer));
      end
    end
    note($sformatf("steady window of 4000 cycles: %0d read beats a kilocycle", rate));
    $display("FIGURE read_beats_per_kcycle %0d", rate);
    cancel_requests();
    wait_quiet(6000, "full load");
    $display("FIGURE load_end_ns %0.1f", $realtime);
    $display("FIGURE cycles %0d", core_cycle - start_cycle);
    note($sformatf("full load done: %0d ARs, %0d beats checked", ar_count, tpc_scoreboard::beats_checked));

    note("idle: gating enabled, waiting for every root gate to close");
    core_cycles(600);
    ahb_expect(STATUS, ALL_ASLEEP, ALL_ASLEEP, "slices asleep and top datapath gated after 600 idle cycles");
    // the register access woke the block, so it falls asleep again first
    core_cycles(600);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    core_cycles(3000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    ahb_expect(STATUS, ALL_ASLEEP, ALL_ASLEEP, "still asleep at the end of the idle window");

    note("layers 0 and 1 alone");
    queue_walk(0, 64, 96, layer_descriptor[0].compressed ? 64 : 256);
    queue_walk(1, 64, 96, layer_descriptor[1].compressed ? 64 : 256);
    core_cycles(500);
    measure(3000, rate);
    if (request_queue[0].size() == 0 || request_queue[1].size() == 0) begin
      fail("layers 0 and 1 ran out of spans inside the measured window");
    end
    note($sformatf("one slice alone: %0d read beats a kilocycle", rate));
    $display("FIGURE slice_read_beats_per_kcycle %0d", rate);
    cancel_requests();
    wait_quiet(6000, "one slice alone");
  endtask

  // Core reset alone in mid-traffic

  // An AR that was on the port at the reset may stay until ARREADY.
  task automatic expect_ports_inactive(string what);
    if ({tpc_tb.axi_arvalid & ~tpc_tb.u_memory.ar_before_reset, tpc_tb.axi_rready, tpc_tb.req_ready, tpc_tb.rsp_valid} !== '0) begin
      fail($sformatf("%s: a handshake output is active", what));
    end
  endtask

  task automatic core_reset_pulse(int low_cycles, realtime fall_phase, realtime rise_phase);
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (!layer_presenting[layer] && request_queue[layer].size() == 0) begin
        fail($sformatf("bench: layer %0d has no request at the core reset", layer));
      end
    end
    @(negedge core_clk);
    #(fall_phase);
    core_rst_n = 1'b0;
    note($sformatf("core reset falls with %0d bursts owed", bursts_owed));
    // in reset by the fourth rising edge: every span taken so far is dropped
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    tpc_scoreboard::flush();
    tpc_tb.u_memory.mark_reset();
    core_cycles(low_cycles);
    #(rise_phase);
    core_rst_n = 1'b1;
    note($sformatf("core reset rises with %0d bursts from before it owed", bursts_owed_before_reset));
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (!layer_presenting[layer]) begin
        fail($sformatf("bench: layer %0d has no request at the core reset release", layer));
      end
    end
  endtask

  // Give STATUS.DROPPED a number of beats whose IDs have no burst
  task automatic stray_beats(int count, bit last);
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    wait_quiet(2000, "before stray beats");
    ahb_read(STATUS, dropped_before);
    stray_beats_last = last;
    stray_beats_pending = count;
    core_cycles(20);
    if (stray_beats_pending != 0) begin
      fail("stray beats were not taken");
    end
    fabric_cycles(20);
    ahb_read(STATUS, dropped_after);
    if (dropped_after[31:16] != dropped_before[31:16] + 16'(count)) begin
      fail($sformatf("STATUS.DROPPED went from %0d to %0d after %0d beats with unknown IDs",
                     dropped_before[31:16], dropped_after[31:16], count));
    end
  endtask

  task automatic run_core_reset();
    bring_up(0, 0);
    set_up_distinct_surfaces(34'h1_0000_0000, 1);

    note("beats with IDs that have no burst");
    stray_beats(1, 1'b0);
    stray_beats(2, 1'b1);

    for (int iteration = 0; iteration < 3; iteration++) begin
      note($sformatf("core reset %0d in mid-traffic", iteration));
      queue_full_load(iteration * 16, 16);
      core_cycles(220 + 37 * iteration);
      if (bursts_owed < 16) begin
        fail($sformatf("bench: only %0d bursts owed at the core reset", bursts_owed));
      end
      core_reset_pulse(12 + 9 * iteration, 0.05 + 0.17 * iteration, 0.11 + 0.13 * iteration);
      for (int waited = 0; bursts_owed_before_reset != 0; waited++) begin
        if (waited == 2000) begin
          fail($sformatf("%0d bursts from before the core reset still owed 2,000 cycles after it",
                         bursts_owed_before_reset));
          break;
        end
        core_cycles(1);
      end
      cancel_requests();
      wait_quiet(20000, "spans taken after the core reset");
      ahb_expect(STATUS, CORE_READY, CORE_READY, "core ready after the core reset");
    end

    // Both resets low together clear PLL_CTRL, which stops the core clock,
    // and the count of owed bursts, so the block reads at once after the
    // bring-up; the memory forgets its owed bursts as the whole system does.
    note("power-up again in mid-traffic");
    queue_full_load(60, 16);
    core_cycles(240);
    lock_loss_window = 1;
    core_reset_window = 1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    // PLL_CTRL clears, so the PLL loses lock and the core clock stops, while
    // both resets are still low
    wait_core_clock_stopped(20.0, 250.0, "both resets low with fab_clk running");
    cancel_requests();
    tpc_scoreboard::flush();
    bring_up(0, 0);
    lock_loss_window = 0;
    set_up_distinct_surfaces(34'h1_0000_0000, 0);
    queue_full_load(80, 4);
    wait_quiet(20000, "traffic after the second power-up");
  endtask

  // Loss of lock, which resets the core at once

  task automatic run_lock_loss();
    logic [31:0] value;
    bring_up(0, 0);
    set_up_distinct_surfaces(34'h1_4000_0000, 2);

    // a new divider, the PLL disabled and enabled, and the old divider again
    for (int iteration = 0; iteration < 3; iteration++) begin
      note($sformatf("loss of lock %0d in mid-traffic", iteration));
      queue_full_load(72 + 16 * iteration, 16);
      core_cycles(230 + 29 * iteration);
      #(0.13 * iteration);
      if (iteration == 1) begin
        lose_lock(32'h0000_8300);
        fabric_cycles(20);
        ahb_write(PLL_CTRL, 32'h0000_8301);
      end else begin
        lose_lock(iteration == 0 ? 32'h0000_8301 : PLL_ON);
      end
      regain_lock();
      cancel_requests();
      wait_quiet(20000, "spans taken after the loss of lock");
    end

    note("core reset while the PLL is stopped");
    lose_lock(PLL_ON & ~32'h1);
    ahb_expect(PLL_STATUS, 32'h1, 32'h0, "PLL_STATUS with the PLL disabled");
    core_rst_n = 1'b0;
    #1;
    expect_ports_inactive("core reset with the PLL stopped");
    fabric_cycles(10);
    core_rst_n = 1'b1;
    fabric_cycles(40);
    ahb_read(STATUS, value);
    if (value[8]) begin
      fail("STATUS.CORE_READY set while the PLL is not locked");
    end
    expect_ports_inactive("core reset released before the PLL locks");
    ahb_write(PLL_CTRL, PLL_ON);
    regain_lock();
    queue_full_load(100, 4);
    wait_quiet(20000, "traffic after the PLL restart");
  endtask

  // Write PLL_CTRL so that the PLL loses lock, which resets the core at once
  // and stops its clock. The bench learns the loss as a neighbour does, by
  // reading PLL_STATUS.LOCK; from the write on, the core may enter reset at
  // any edge, so the port checks that assume a running core rest.
  task automatic lose_lock(logic [31:0] value);
    note($sformatf("PLL_CTRL %08h with %0d bursts owed", value, bursts_owed));
    lock_loss_window = 1;
    core_reset_window = 1;
    ahb_write(PLL_CTRL, value);
    ahb_poll(PLL_STATUS, 32'h1, 32'h0, 40, "PLL lock lost after a PLL_CTRL write");
    tpc_scoreboard::flush();
    tpc_tb.u_memory.mark_reset();
    expect_ports_inactive("core reset by the loss of lock");
  endtask

  // Wait for lock and for the core to come out of reset
  task automatic regain_lock();
    ahb_poll(PLL_STATUS, 32'h1, 32'h1, 400, "PLL lock again");
    wait_core_clock_running(8, 20.0, "core clock once the PLL reports lock again");
    lock_loss_window = 0;
    ahb_poll(STATUS, CORE_READY, CORE_READY, 200, "core ready after the PLL locks again");
  endtask

  // Fabric reset alone

  task automatic check_registers();
    int number;
    note("register map");
    ahb_expect(PLL_CTRL, 32'hFFFF_FFFF, PLL_ON, "PLL_CTRL");
    ahb_expect(PLL_STATUS, 32'h1, 32'h1, "PLL_STATUS");
    ahb_expect(STATUS, CORE_READY, CORE_READY, "STATUS.CORE_READY");
    ahb_write(IDLE_CTRL, 32'h1);
    ahb_expect(IDLE_CTRL, 32'h1, 32'h1, "IDLE_CTRL write");
    ahb_write(IDLE_CTRL, 32'h0);
    ahb_expect(IDLE_CTRL, 32'h1, 32'h0, "IDLE_CTRL clear");

    // writes of other sizes are ignored
    tpc_tb.u_ahb.wait_done(tpc_tb.u_ahb.issue(1, IDLE_CTRL, 32'h1, 3'd0));
    tpc_tb.u_ahb.wait_done(tpc_tb.u_ahb.issue(1, IDLE_CTRL, 32'h1, 3'd1));
    ahb_expect(IDLE_CTRL, 32'h1, 32'h0, "IDLE_CTRL after byte and halfword writes");

    // a SEQ transfer is taken as well
    tpc_tb.u_ahb.wait_done(tpc_tb.u_ahb.issue(1, word_address(7, 3), 32'h000A_5A5A, 3'd2, 2'b11));
    ahb_expect(word_address(7, 3), 32'h000F_FFFF, 32'h000A_5A5A, "descriptor word written by a SEQ transfer");

    // read-only registers ignore writes
    ahb_write(PLL_STATUS, 32'h0);
    ahb_expect(PLL_STATUS, 32'h1, 32'h1, "PLL_STATUS after a write");

    // every descriptor word of every layer holds its bits
    for (int layer = 0; layer < LAYERS; layer++) begin
      ahb_write(word_address(layer, 1), 32'hA5C3_0F00 ^ 32'(layer));
      ahb_write(word_address(layer, 2), 32'h3);
      ahb_write(word_address(layer, 3), 32'h000F_FFF0 ^ 32'(layer));
      ahb_write(word_address(layer, 4), 32'h5A3C_F0F0 ^ 32'(layer << 8));
      ahb_write(word_address(layer, 5), 32'h2);
      ahb_write(word_address(layer, 0), 32'h2);
    end
    for (int layer = 0; layer < LAYERS; layer++) begin
      ahb_expect(word_address(layer, 1), 32'hFFFF_FFFF, 32'hA5C3_0F00 ^ 32'(layer), "BASE_LO");
      ahb_expect(word_address(layer, 2), 32'h3, 32'h3, "BASE_HI");
      ahb_expect(word_address(layer, 3), 32'h000F_FFFF, 32'h000F_FFF0 ^ 32'(layer), "PITCH");
      ahb_expect(word_address(layer, 4), 32'hFFFF_FFFF, 32'h5A3C_F0F0 ^ 32'(layer << 8), "HDR_LO");
      ahb_expect(word_address(layer, 5), 32'h3, 32'h2, "HDR_HI");
      ahb_expect(word_address(layer, 0), 32'h3, 32'h2, "CTRL");
    end

    // a write followed at once by a read of the same register
    number = tpc_tb.u_ahb.issue(1, word_address(3, 4), 32'h1234_5678);
    number = tpc_tb.u_ahb.issue(0, word_address(3, 4), 32'h0);
    tpc_tb.u_ahb.wait_done(number);
    if (tpc_tb.u_ahb.result(number) !== 32'h1234_5678) begin
      fail($sformatf("read right after a write returns %08h", tpc_tb.u_ahb.result(number)));
    end

    // unmapped addresses read 0 and ignore writes
    ahb_write(12'h018, 32'hFFFF_FFFF);
    ahb_write(12'h118, 32'hFFFF_FFFF);
    ahb_write(12'h1F8, 32'hFFFF_FFFF);
    ahb_expect(12'h018, 32'hFFFF_FFFF, 32'h0, "unmapped 0x018");
    ahb_expect(12'h0FC, 32'hFFFF_FFFF, 32'h0, "unmapped 0x0FC");
    ahb_expect(12'h118, 32'hFFFF_FFFF, 32'h0, "unmapped 0x118");
    ahb_expect(12'h1F8, 32'hFFFF_FFFF, 32'h0, "unmapped 0x1F8");
    ahb_expect(12'h800, 32'hFFFF_FFFF, 32'h0, "unmapped 0x800");
    ahb_expect(12'hFFC, 32'hFFFF_FFFF, 32'h0, "unmapped 0xFFC");
  endtask

  // A disabled layer takes no request; enabling it lets the waiting one in
  task automatic check_disabled_layer(int layer, descriptor_t descriptor);
    descriptor_t disabled;
    longint unsigned taken;
    note($sformatf("layer %0d disabled, then enabled", layer));
    disabled = descriptor;
    disabled.enable = 1'b0;
    program_layer(layer, disabled);
    commit(8'(1 << layer));
    taken = spans_taken[layer];
    queue_span(layer, 8, 32, 4);
    core_cycles(400);
    if (spans_taken[layer] != taken || req_ready[layer]) begin
      fail($sformatf("disabled layer %0d takes a request", layer));
    end
    // only the enabled descriptor can take the waiting span
    layer_descriptor[layer] = descriptor;
    program_layer(layer, descriptor);
    commit(8'(1 << layer));
    wait_quiet(2000, "span on the enabled layer");
  endtask

  task automatic fabric_reset_iteration(int iteration, int layer, realtime delay);
    descriptor_t old_descriptor;
    descriptor_t new_descriptor;
    longint unsigned start;
    longint unsigned rise;
    int number;

    // other layers keep working through the fabric reset
    for (int other = 0; other < LAYERS; other++) begin
      if (other != layer) begin
        queue_walk(other, 16 + iteration, 1, 256);
      end
    end

    old_descriptor = layer_descriptor[layer];
    new_descriptor = old_descriptor;
    new_descriptor.base = old_descriptor.base + 34'h800 * line_t'(iteration + 1) + 34'h1_0000_0000;
    new_descriptor.pitch = old_descriptor.pitch + 20'(iteration);
    program_layer(layer, new_descriptor);

    // COMMIT's data phase ends at the rising edge that starts fabric cycle
    // start + 3, a half cycle after the falling edge in cycle start + 2
    @(negedge fab_clk);
    start = tpc_tb.u_ahb.fabric_cycle;
    number = tpc_tb.u_ahb.issue(1, COMMIT, 32'(1 << layer), 3'd2, 2'b10, start + 1);
    while (tpc_tb.u_ahb.fabric_cycle < start + 2) begin
      @(negedge fab_clk);
    end
    #(1.25 + delay);
    fab_rst_n = 1'b0;
    layer_candidate[layer] = new_descriptor;
    layer_has_candidate[layer] = 1;

    // nothing is taken during the reset
    fabric_cycles(1);
    number = tpc_tb.u_ahb.issue(1, IDLE_CTRL, 32'h1);
    number = tpc_tb.u_ahb.issue(1, word_address((layer + 1) % LAYERS, 3), 32'h0000_0ABC);
    tpc_tb.u_ahb.wait_done(number);
    fabric_cycles(2);
    #(0.3 + 0.4 * (iteration % 5));
    fab_rst_n = 1'b1;

    // an access in the first cycle after the reset ends: the reset
    // synchronizer lets go at the second edge, so the third takes it
    @(posedge fab_clk);
    @(negedge fab_clk);
    rise = tpc_tb.u_ahb.fabric_cycle;
    number = tpc_tb.u_ahb.issue(1, IDLE_CTRL, 32'h1, 3'd2, 2'b10, rise + 1);
    tpc_tb.u_ahb.wait_done(number);
    ahb_expect(IDLE_CTRL, 32'h1, 32'h1, "write in the first cycle after the fabric reset");
    ahb_write(IDLE_CTRL, 32'h0);

    // the fabric side is back at reset values but for PLL_CTRL
    ahb_expect(PLL_CTRL, 32'h0000_FF01, PLL_ON, "PLL_CTRL after a fabric reset");
    ahb_expect(word_address(layer, 1), 32'hFFFF_FFFF, 32'h0, "BASE_LO after a fabric reset");
    ahb_expect(word_address((layer + 1) % LAYERS, 3), 32'hFFFF_FFFF, 32'h0,
               "descriptor word written during the fabric reset");
    if (iteration < 2) begin
      ahb_expect(PLL_STATUS, 32'h1, 32'h1, "PLL_STATUS after a fabric reset");
      ahb_expect(COMMIT, 32'hFF, 32'h0, "COMMIT after a fabric reset");
      ahb_expect(ERR, 32'hFF, 32'h0, "ERR after a fabric reset");
      for (int word = 0; word < 6; word++) begin
        ahb_expect(word_address(layer, word), 32'hFFFF_FFFF, 32'h0, "descriptor word after a fabric reset");
      end
    end
    ahb_poll(STATUS, CORE_READY, CORE_READY, 40, "core ready seen again after a fabric reset");

    // one span shows which descriptor the core holds
    queue_span(layer, 4 * iteration, 16, 2);
    wait_quiet(4000, "spans around the fabric reset");
    if (layer_has_candidate[layer]) begin
      fail($sformatf("layer %0d answered nothing after the fabric reset", layer));
      layer_has_candidate[layer] = 0;
    end

  endtask

  task automatic run_fabric_reset();
    realtime delay;
    bring_up(0, 0);
    check_registers();
    for (int layer = 0; layer < LAYERS; layer++) begin
      program_layer(layer, tiled_surface(34'h2_0000_0000 + line_t'(layer) * MEGABYTE, 256));
    end
    commit(8'hFF);
    wait_ready(8'hFF, 2000);
    check_disabled_layer(7, layer_descriptor[7]);

    // Sweep the reset over the first two fabric cycles after COMMIT's write
    // in steps of a quarter of a core cycle, then take two points in each of
    // the next two cycles. The commit's request rises in the first cycle.
    for (int iteration = 0; iteration < 24; iteration++) begin
      delay = iteration < 20 ? 0.3 + 0.25 * iteration : 5.9 + 1.3 * (iteration - 20);
      note($sformatf("fabric reset %0.2f ns after the edge that takes COMMIT's write", delay));
      fabric_reset_iteration(iteration, (iteration * 3) % LAYERS, delay);
    end
  endtask

  // Read errors

  // Ask for one line from two layers, the second delay cycles after the first
  function automatic void request_pair(int first_layer, int second_layer, int row, int tile,
                                       longint unsigned start, int delay);
    queue_span(first_layer, row, tile, 1, start);
    queue_span(second_layer, row, tile, 1, start + longint'(delay));
  endfunction

  task automatic run_errors();
    int reads_before[8];
    descriptor_t shared;
    descriptor_t compressed;
    line_t header_line;
    line_t line;
    longint unsigned start;
    int tile;
    bring_up(0, 0);
    memory_exokay = 1;
    shared = tiled_surface(34'h0_0300_0000, 1024);
    for (int layer = 0; layer < LAYERS; layer++) begin
      program_layer(layer, shared);
    end
    commit(8'hFF);
    wait_ready(8'hFF, 2000);

    note("merge in a slice: layers 0 and 1 on a line with SLVERR on beat 0");
    line = first_line(0, 0, 0);
    set_line_error(line, 2'b01, 2'b10);
    request_pair(0, 1, 0, 0, core_cycle + 2, 0);
    wait_quiet(2000, "merged error line");
    expect_reads(0, 0, 0, 1, 1, "merged error line");

    note("join across slices: layers 2 and 4 on a line with DECERR on beat 1");
    line = first_line(2, 0, 1);
    set_line_error(line, 2'b10, 2'b11);
    request_pair(2, 4, 0, 1, core_cycle + 2, 0);
    wait_quiet(2000, "joined error line");
    expect_reads(2, 0, 1, 1, 1, "joined error line");

    note("layers 5 and 7 on a line with SLVERR on both beats");
    line = first_line(5, 0, 2);
    set_line_error(line, 2'b11, 2'b10);
    request_pair(5, 7, 0, 2, core_cycle + 2, 1);
    wait_quiet(2000, "error line on layers 5 and 7");

    note("layer 3: one errored line inside a span of sixteen");
    line = first_line(3, 4, 7);
    set_line_error(line, 2'b01, 2'b10);
    queue_span(3, 4, 0, 16);
    wait_quiet(2000, "span with one errored line");

    note("a header line with DECERR: each of its superblocks answers one line of zeros with rsp_error");
    compressed = compressed_surface(34'h0_0310_0000, 64, 34'h0_0318_0000);
    write_headers(compressed, 0, 1024, 4, 3);
    program_layer(1, compressed);
    program_layer(6, compressed);
    commit(8'h42);
    header_line = compressed.header + 34'd5;
    set_line_error(header_line, 2'b10, 2'b11);
    queue_span(1, 0, 16, 16);
    queue_span(6, 0, 18, 8, core_cycle + 6);
    wait_quiet(4000, "superblocks of an erred header line");
    clear_line_error(header_line);
    queue_span(6, 0, 16, 16);
    wait_quiet(4000, "superblocks after the header line reads clean");
    program_layer(1, shared);
    program_layer(6, shared);
    commit(8'h42);

    note("join or replay around beat 0, error on beat 1, beats back to back");
    start = core_cycle + 4;
    tile = 16;
    for (int delay = memory_latency - 10; delay <= memory_latency + 12; delay++) begin
      line = first_line(6, 8, tile);
      set_line_error(line, 2'b10, 2'b10);
      request_pair(6, 2 * (delay % 3) + (delay & 1), 8, tile, start, delay);
      start = start + 12;
      tile = tile + 1;
    end
    wait_quiet(6000, "error sweep around beat 0");

    note("join or replay around beat 0, SLVERR on beat 0");
    start = core_cycle + 4;
    tile = 40;
    for (int delay = memory_latency - 10; delay <= memory_latency + 12; delay++) begin
      line = first_line(6, 8, tile);
      set_line_error(line, 2'b01, 2'b10);
      request_pair(6, 2 * (delay % 3) + (delay & 1), 8, tile, start, delay);
      start = start + 12;
      tile = tile + 1;
    end
    wait_quiet(6000, "SLVERR sweep around beat 0");

    note("later requests for the errored lines read memory again");
    for (int index = 0; index < 4; index++) begin
      reads_before[index] = reads_of_line[first_line(1, 8, 16 + 5 * index)];
      reads_before[index + 4] = reads_of_line[first_line(3, 8, 40 + 5 * index)];
      queue_span(1, 8, 16 + 5 * index, 1);
      queue_span(3, 8, 40 + 5 * index, 1);
    end
    wait_quiet(3000, "errored lines read again");
    for (int index = 0; index < 4; index++) begin
      expect_reads(1, 8, 16 + 5 * index, 1, reads_before[index] + 1, "errored line read again");
      expect_reads(3, 8, 40 + 5 * index, 1, reads_before[index + 4] + 1, "errored line read again");
    end

    note("replay queued between the beats, error on beat 1 thirty cycles after beat 0");
    start = core_cycle + 4;
    tile = 64;
    for (int delay = memory_latency - 6; delay <= memory_latency + 40; delay += 2) begin
      line = first_line(0, 12, tile);
      set_line_error(line, 2'b10, 2'b10);
      line_beat_gap[line] = 30;
      request_pair(0, 4 + (delay & 3), 12, tile, start, delay);
      start = start + 16;
      tile = tile + 1;
    end
    wait_quiet(8000, "error sweep between the beats");

    note("SLVERR on beat 0 and beat 1 thirty cycles later: a request between them waits for a new read");
    start = core_cycle + 4;
    tile = 100;
    for (int index = 0; index < 3; index++) begin
      line = first_line(0, 20, tile);
      set_line_error(line, 2'b01, 2'b10);
      line_error_reads[line] = 1;
      line_beat_gap[line] = 30;
      tpc_scoreboard::error_override[{3'(4 + index), line}] = 1'b0;
      request_pair(0, 4 + index, 20, tile, start, memory_latency + 8 + 5 * index);
      start = start + 200;
      tile = tile + 1;
    end
    wait_quiet(6000, "request sent back from an errored read");
    expect_reads(0, 20, 100, 3, 2, "request sent back from an errored read");

    note("an errored line is read again by a later request");
    line = first_line(2, 16, 0);
    set_line_error(line, 2'b01, 2'b10);
    queue_span(2, 16, 0, 1);
    queue_span(3, 16, 0, 1, core_cycle + 2);
    wait_quiet(2000, "errored line");
    clear_line_error(line);
    core_cycles(50);
    queue_span(6, 16, 0, 1);
    wait_quiet(2000, "errored line read again");
    queue_span(3, 16, 0, 1);
    wait_quiet(2000, "errored line read again in the same slice");
    expect_reads(2, 16, 0, 1, 2, "errored line read again");

    check_error_register("ERR after errors on every layer");
    if (tpc_scoreboard::error_layers != 8'hFF) begin
      fail($sformatf("bench: only layers %08b took an error", tpc_scoreboard::error_layers));
    end

    note("ERR is set again while the core holds the error");
    ahb_write(ERR, 32'hFF);
    check_error_register("ERR after a clear without reload");
    clear_errors();

    note("traffic after the errors, with no error lines");
    for (int layer = 0; layer < LAYERS; layer++) begin
      queue_span(layer, 40, 16 * layer, 16);
    end
    wait_quiet(4000, "traffic after the errors");
  endtask

  // Joins, replays, merges, header misses and address corners

  task automatic run_joins();
    longint unsigned start;
    int tile;
    int row;
    descriptor_t descriptor;
    bring_up(0, 0);
    for (int layer = 0; layer < LAYERS; layer++) begin
      program_layer(layer, tiled_surface(34'h0_0100_0000, 1024));
    end
    commit(8'hFF);
    wait_ready(8'hFF, 2000);

    note("same line from slice 0 and slice 1, 2 or 3, up to four cycles apart");
    start = core_cycle + 4;
    tile = 0;
    for (int slice = 1; slice < 4; slice++) begin
      for (int delay = -4; delay <= 4; delay++) begin
        if (delay >= 0) begin
          request_pair(0, 2 * slice, 0, tile, start, delay);
        end else begin
          request_pair(2 * slice, 0, 0, tile, start, -delay);
        end
        start = start + 16;
        tile = tile + 1;
      end
    end
    wait_quiet(4000, "same line from two slices");
    expect_reads(0, 0, 0, tile, 1, "same line from two slices");

    note("the same pairs again while each line is retained in one way");
    start = core_cycle + 4;
    tile = 0;
    for (int slice = 1; slice < 4; slice++) begin
      for (int delay = -4; delay <= 4; delay++) begin
        if (delay >= 0) begin
          request_pair(1, 2 * slice + 1, 0, tile, start, delay);
        end else begin
          request_pair(2 * slice + 1, 1, 0, tile, start, -delay);
        end
        start = start + 16;
        tile = tile + 1;
      end
    end
    wait_quiet(4000, "same retained line from two slices");
    expect_reads(0, 0, 0, tile, 1, "same retained line from two slices");

    note("same line from all eight layers in one cycle");
    start = core_cycle + 4;
    for (int layer = 0; layer < LAYERS; layer++) begin
      queue_span(layer, 4, 0, 16, start);
    end
    wait_quiet(4000, "same lines from eight layers");
    expect_reads(0, 4, 0, 16, 1, "same lines from eight layers");

    note("join around beat 0: second slice from ten cycles before to fourteen after");
    start = core_cycle + 4;
    tile = 0;
    for (int slice = 1; slice < 4; slice++) begin
      for (int delay = memory_latency - 10; delay <= memory_latency + 14; delay++) begin
        request_pair(delay & 1, 2 * slice + ((delay >> 1) & 1), 8, tile, start, delay);
        start = start + 12;
        tile = tile + 1;
      end
    end
    wait_quiet(8000, "join around beat 0");
    expect_reads(0, 8, 0, tile, 1, "join around beat 0");

    note("merges in a slice: overlapping spans on layers 0 and 1, repeated spans on layer 2");
    start = core_cycle + 4;
    queue_span(0, 12, 0, 16, start);
    queue_span(1, 12, 8, 16, start);
    queue_span(1, 12, 4, 8, start + 3);
    queue_span(2, 12, 100, 16, start);
    queue_span(2, 12, 100, 16, start);
    queue_span(2, 13, 104, 4, start);
    wait_quiet(4000, "merges in a slice");
    expect_reads(0, 12, 0, 24, 1, "overlapping spans");
    expect_reads(2, 12, 100, 16, 1, "repeated spans");

    note("compressed surfaces: header misses and evictions, two layers sharing headers");
    descriptor = compressed_surface(34'h0_0200_0000, 128, 34'h0_0270_0000);
    write_headers(descriptor, 0, 128 * 8, 2, 1);
    program_layer(4, descriptor);
    program_layer(5, descriptor);
    descriptor.base = 34'h0_0280_0000;
    program_layer(6, descriptor);
    commit(8'h70);
    wait_ready(8'h70, 2000);
    start = core_cycle + 4;
    for (int step = 0; step < 12; step++) begin
      row = 8 * (step % 5);
      queue_span(4, row, 16 * (step % 3), 16, start);
      queue_span(5, row + 1, 16 * (step % 3) + 4, 8, start + 2);
      queue_span(6, row, 16 * (step % 3), 16, start + 5);
      start = start + 30;
    end
    wait_quiet(12000, "compressed surfaces");

    note("address corners: wrap at 2^34, the widest pitch and the last row");
    program_layer(0, tiled_surface(34'h3_FFFF_FFF8, 1024));
    program_layer(1, tiled_surface(34'h2_4000_0000, 20'hF_FFFF));
    descriptor = compressed_surface(34'h3_FFFF_FF00, 3, 34'h3_FFFF_FFFE);
    write_headers(descriptor, 0, 24, 1, 0);
    write_header(descriptor.header, 5, 32'hFFFF_FFFE, 4);
    program_layer(2, descriptor);
    descriptor = compressed_surface(34'h1_2345_6780, 20'hF_FFFF, 34'h1_0000_0000);
    write_headers(descriptor, longint'(511) * 20'hF_FFFF + 1008, 16, 3, 2);
    program_layer(3, descriptor);
    commit(8'h0F);
    wait_ready(8'h0F, 2000);
    queue_span(0, 0, 0, 16);
    queue_span(0, 3, 4, 16);
    queue_span(1, 4095, 1008, 16);
    queue_span(1, 2, 0, 1);
    queue_span(2, 0, 0, 3);
    queue_span(2, 8, 0, 3);
    queue_span(2, 15, 0, 3);
    queue_span(3, 4095, 1008, 16);
    wait_quiet(6000, "address corners");

    check_header_lookup_order();
  endtask

  // Header lookups of both layers of a slice in one cycle

  // When both walkers of a slice ask for a header lookup in the same cycle,
  // the layer that was not granted last goes first (specification, slice
  // units). Each round caches a header line of both layers, gives one layer
  // a lone span so that its lookup is granted last, then gives both layers a
  // span in the same cycle. The lookups hit, so the walkers hand their first
  // lines to the tracker a cycle apart, its own round robin does not decide,
  // and the layer that went first has its first body line on AR first.
  task automatic check_header_lookup_order();
    descriptor_t surface[2];
    line_t first[2];
    longint unsigned start;
    int last;
    int winner;
    for (int layer = 0; layer < 2; layer++) begin
      surface[layer] = compressed_surface(34'h0_0900_0000 + line_t'(layer) * MEGABYTE, 64,
                                          34'h0_0970_0000 + line_t'(layer) * MEGABYTE);
      write_headers(surface[layer], 0, 16, 4, 6 + layer);
      program_layer(layer, surface[layer]);
    end
    commit(8'h03);
    wait_ready(8'h03, 2000);

    for (int round = 0; round < 4; round++) begin
      last = round % 2;
      winner = 1 - last;
      note($sformatf("header lookups of layers 0 and 1 in one cycle, layer %0d granted last", last));

      // cache a header line of each surface
      queue_span(0, 0, 4 * round, 1);
      wait_quiet(2000, "header line of layer 0");
      queue_span(1, 0, 4 * round, 1);
      wait_quiet(2000, "header line of layer 1");

      // grant the last lookup to one layer
      queue_span(last, 0, 4 * round + 1, 1);
      wait_quiet(2000, "lone span");

      // ask from both layers in one cycle
      start = core_cycle + 4;
      queue_span(0, 0, 4 * round + 2, 1, start);
      queue_span(1, 0, 4 * round + 2, 1, start);
      wait_quiet(2000, "spans in one cycle");

      for (int layer = 0; layer < 2; layer++) begin
        first[layer] = first_line(layer, 0, 4 * round + 2);
      end
      if (!line_ar_cycle.exists(first[0]) || !line_ar_cycle.exists(first[1])
          || line_ar_cycle[first[0]] < start || line_ar_cycle[first[1]] < start) begin
        fail($sformatf("bench: lines %09h and %09h were not both read after cycle %0d", first[0], first[1], start));
      end else begin
        note($sformatf("  layer %0d's first line read at cycle %0d, layer %0d's at cycle %0d",
                       winner, line_ar_cycle[first[winner]], last, line_ar_cycle[first[last]]));
        if (line_ar_cycle[first[winner]] >= line_ar_cycle[first[last]]) begin
          fail($sformatf("header lookups in one cycle after layer %0d was granted last: layer %0d's first line %09h read at cycle %0d, layer %0d's %09h at cycle %0d; the layer not granted last must go first",
                         last, winner, first[winner], line_ar_cycle[first[winner]],
                         last, first[last], line_ar_cycle[first[last]]));
        end
      end
    end
  endtask

  // Full sets and surfaces one megabyte apart

  task automatic set_column(line_t base);
    for (int layer = 0; layer < LAYERS; layer++) begin
      program_layer(layer, tiled_surface(base, 129));
    end
    commit(8'hFF);
    wait_ready(8'hFF, 2000);
  endtask

  // Line of tile row index of the column
  function automatic line_t column_line(line_t base, int index);
    return base + line_t'(129 * index);
  endfunction

  // A request for Y evicts retained X while Z holds the set's other way, and
  // X is asked for again zero to three cycles after Y: X must never take Y's
  // data (the lookup model's trace without the tag replacement)
  task automatic check_replaced_tag();
    line_t base;
    longint unsigned start;
    base = line_t'(5) << 18;
    set_column(base);
    memory_latency = 100;
    note("one set: Y evicts retained X while Z is outstanding, X asked for again 0 to 3 cycles after Y");
    for (int delay = 0; delay < 4; delay++) begin
      queue_span(0, 4 * (3 * delay), 0, 1);
      wait_quiet(2000, "retained X");
      line_extra_latency[column_line(base, 3 * delay + 1)] = 400;
      queue_span(6, 4 * (3 * delay + 1), 0, 1);
      core_cycles(30);
      start = core_cycle + 2;
      queue_span(2, 4 * (3 * delay + 2), 0, 1, start);
      queue_span(4 + (delay & 1), 4 * (3 * delay), 0, 1, start + longint'(delay));
      wait_quiet(3000, "X after Y took its way");
    end
  endtask

  // X has a replay queued for one slice that returned beats of other reads
  // keep from starting, Z holds the other way, and a third slice asks for Y
  // of the same set (the lookup model's trace without the victim rule)
  task automatic check_victim_with_replay(line_t base);
    longint unsigned start;
    note($sformatf("one set: a replay held back by full load, the other way outstanding, a third slice asks for the set, memory latency %0d",
                   memory_latency));
    set_column(base);
    for (int layer = 1; layer < LAYERS; layer += 2) begin
      program_layer(layer, tiled_surface(34'h0_0B00_0000 + line_t'(layer) * MEGABYTE, 256));
    end
    commit(8'hAA);

    // X returns, Z stays outstanding in the other way
    queue_span(0, 0, 0, 1);
    wait_quiet(2000, "line X");
    line_extra_latency[column_line(base, 1)] = 600;
    queue_span(6, 4, 0, 1);

    // full load from the odd layers, then X from slice 1 and Y from slice 2
    for (int layer = 1; layer < LAYERS; layer += 2) begin
      queue_walk(layer, 0, 12, 256);
    end
    core_cycles(160);
    start = core_cycle + 2;
    queue_span(2, 0, 0, 1, start);
    queue_span(4, 8, 0, 1, start + 3);
    wait_quiet(8000, "replay against full load");
  endtask

  task automatic run_full_sets();
    int rate;
    longint unsigned start;
    bring_up(0, 0);

    note("three surfaces one megabyte apart on layers 0, 2 and 4");
    for (int layer = 0; layer < LAYERS; layer++) begin
      program_layer(layer, tiled_surface(34'h0_0400_0000 + line_t'(layer / 2) * MEGABYTE, 256));
    end
    commit(8'hFF);
    wait_ready(8'hFF, 2000);
    queue_walk(0, 0, 40, 256);
    queue_walk(2, 0, 40, 256);
    queue_walk(4, 0, 40, 256);
    core_cycles(500);
    measure(2000, rate);
    note($sformatf("three surfaces: %0d read beats a kilocycle", rate));
    $display("FIGURE three_surface_read_beats_per_kcycle %0d", rate);
    cancel_requests();
    wait_quiet(4000, "three surfaces");

    // A pitch of 129 lines puts tile 0 of tile rows 0 to 127 in one set:
    // the low seven bits and the next seven are equal, and the rest is the
    // base, a multiple of 2^18.
    for (int pass = 0; pass < 2; pass++) begin
      memory_latency = pass == 0 ? 100 : 20;
      set_column(line_t'(1 + 2 * pass) << 18);
      note($sformatf("one set: a column of 32 lines from every layer, memory latency %0d", memory_latency));
      start = core_cycle + 4;
      for (int step = 0; step < 4; step++) begin
        for (int layer = 0; layer < LAYERS; layer++) begin
          queue_span(layer, 4 * (8 * step + layer), 0, 1, start);
        end
      end
      wait_quiet(20000, "column in one set");
      expect_reads(0, 0, 0, 1, 1, "column in one set");

      set_column(line_t'(2 + 2 * pass) << 18);
      note($sformatf("one set: late duplicates and conflicting allocations, memory latency %0d", memory_latency));
      start = core_cycle + 4;
      for (int step = 0; step < 24; step++) begin
        queue_span(0, 4 * (2 * step), 0, 1, start + longint'(4 * step));
        queue_span(2, 4 * (2 * step + 1), 0, 1, start + longint'(4 * step));
        queue_span(4, 4 * (2 * step), 0, 1, start + longint'(4 * step + 40 + 7 * (step % 9)));
        queue_span(6, 4 * (2 * step + 1), 0, 1, start + longint'(4 * step + 90 + 13 * (step % 7)));
        queue_span(1 + 2 * (step % 4), 4 * (step + 48), 0, 1, start + longint'(4 * step + 20));
      end
      wait_quiet(30000, "late duplicates in one set");
    end

    check_replaced_tag();
    memory_latency = 100;
    check_victim_with_replay(line_t'(6) << 18);
    memory_latency = 20;
    check_victim_with_replay(line_t'(7) << 18);

    note("eight surfaces on one-megabyte bases, memory latency 20");
    memory_latency = 20;
    for (int layer = 0; layer < LAYERS; layer++) begin
      program_layer(layer, tiled_surface(34'h0_1000_0000 + line_t'(layer) * MEGABYTE, 256));
    end
    commit(8'hFF);
    wait_ready(8'hFF, 2000);
    queue_full_load(0, 12);
    core_cycles(300);
    measure(1000, rate);
    note($sformatf("eight surfaces at latency 20: %0d read beats a kilocycle", rate));
    wait_quiet(8000, "eight surfaces at latency 20");
    memory_latency = 100;

    check_set_ways();
  endtask

  // Rewritten memory and rewritten headers

  task automatic run_stale();
    descriptor_t descriptor;
    descriptor_t compressed;
    bring_up(0, 1);
    descriptor = tiled_surface(34'h0_0500_0000, 256);
    program_layer(0, descriptor);
    program_layer(2, descriptor);
    compressed = compressed_surface(34'h0_0600_0000, 32, 34'h0_0680_0000);
    write_headers(compressed, 0, 256, 4, 0);
    program_layer(4, compressed);
    program_layer(5, tiled_surface(34'h0_0700_0000, 256));
    commit(8'h35);
    wait_ready(8'h35, 2000);

    note("read a buffer of 256 lines");
    queue_walk(0, 0, 16, 256);
    wait_quiet(6000, "first read of the buffer");
    expect_reads(0, 0, 0, 256, 1, "first read of the buffer");

    note("rewrite it, wait 1,200 cycles, read it again from another slice");
    rewrite_lines(descriptor.base, 256);
    core_cycles(1200);
    queue_walk(2, 0, 16, 256);
    wait_quiet(6000, "read after a gap");
    expect_reads(0, 0, 0, 256, 2, "read after a gap");

    note("rewrite it, let the block sleep, read it again at once");
    rewrite_lines(descriptor.base, 256);
    core_cycles(500);
    ahb_expect(STATUS, ALL_ASLEEP, ALL_ASLEEP, "asleep before the read after sleep");
    queue_walk(0, 0, 16, 256);
    wait_quiet(6000, "read after sleep");
    expect_reads(0, 0, 0, 256, 3, "read after sleep");

    note("compressed surface: read, rewrite headers and bodies, reload, read again");
    for (int span = 0; span < 8; span++) begin
      queue_span(4, 8 * (span / 2), 16 * (span % 2), 16);
    end
    wait_quiet(6000, "first read of the compressed surface");
    write_headers(compressed, 0, 256, 3, 5);
    rewrite_lines(compressed.base, 1024);
    core_cycles(1200);
    commit(8'h10);
    for (int span = 0; span < 8; span++) begin
      queue_span(4, 8 * (span / 2), 16 * (span % 2), 16);
    end
    wait_quiet(6000, "compressed surface after the header rewrite");

    note("header rewrite with sleep in place of the gap");
    write_headers(compressed, 0, 256, 4, 9);
    core_cycles(500);
    ahb_expect(STATUS, ALL_ASLEEP, ALL_ASLEEP, "asleep before the reload");
    commit(8'h10);
    for (int span = 0; span < 8; span++) begin
      queue_span(4, 8 * (span / 2), 16 * (span % 2), 16);
    end
    wait_quiet(6000, "compressed surface after sleep");

    note("reloads of the other layer while header fills are in flight");
    for (int span = 0; span < 8; span++) begin
      queue_span(4, 8 * (span / 2) + 64, 16 * (span % 2), 16);
    end
    for (int reload = 0; reload < 4; reload++) begin
      core_cycles(40 + 23 * reload);
      commit(8'h20);
    end
    wait_quiet(6000, "header fills across reloads");

    check_commit_in_flight();
    check_held_spans();
  endtask

  // Spans taken before a commit keep the old descriptor, spans taken after
  // it use the new one
  task automatic check_commit_in_flight();
    descriptor_t descriptor;
    note("descriptors committed while the spans taken before them are still walked");
    for (int layer = 0; layer < LAYERS; layer++) begin
      descriptor = compressed_surface(34'h0_0D00_0000 + line_t'(layer) * MEGABYTE, 32,
                                      34'h0_0D00_0000 + line_t'(layer) * MEGABYTE + 34'h3000);
      write_headers(descriptor, 0, 160, 4, layer);
      program_layer(layer, descriptor);
    end
    commit(8'hFF);
    for (int layer = 0; layer < LAYERS; layer++) begin
      descriptor = compressed_surface(34'h1_0E00_0000 + line_t'(layer) * MEGABYTE, 48,
                                      34'h2_0E00_0000 + line_t'(layer) * MEGABYTE);
      write_headers(descriptor, 0, 240, 3, layer + 8);
      program_layer(layer, descriptor);
    end
    for (int span = 0; span < 3; span++) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        queue_span(layer, 8 + 8 * (span / 2) + span, 16 * (span % 2), 16);
      end
    end
    while (!requests_idle()) begin
      core_cycles(1);
    end
    if (tpc_scoreboard::pending_beats() < 600) begin
      fail("bench: the spans were walked before the commit");
    end
    commit(8'hFF);
    for (int span = 0; span < 2; span++) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        queue_span(layer, 8 + 8 * span, 16 * (span % 3), 16);
      end
    end
    wait_quiet(20000, "spans on both sides of a commit");
  endtask

  // Sleep entry with requests around it

  task automatic run_idle();
    longint unsigned settled[4];
    longint unsigned awake_wait;
    longint unsigned longest;
    longint unsigned slice_end;
    int first_slow;
    bring_up(0, 1);
    for (int layer = 0; layer < LAYERS; layer++) begin
      program_layer(layer, tiled_surface(34'h0_0800_0000 + line_t'(layer) * MEGABYTE, 1024));
    end
    commit(8'hFF);
    wait_ready(8'hFF, 2000);

    note("sleep and wake by an AHB access");
    core_cycles(600);
    ahb_expect(STATUS, ALL_ASLEEP, ALL_ASLEEP, "asleep after 600 idle cycles");
    core_cycles(100);
    ahb_expect(STATUS, ALL_ASLEEP, 32'h0, "awake 100 cycles after an AHB access");

    note("gating disabled: the block stays awake");
    ahb_write(IDLE_CTRL, 32'h0);
    core_cycles(700);
    ahb_expect(STATUS, ALL_ASLEEP, 32'h0, "awake with gating disabled");
    ahb_write(IDLE_CTRL, 32'h1);

    note("requests swept across sleep entry on every layer");
    first_slow = -1;
    awake_wait = 0;
    for (int offset = 244; offset <= 272; offset++) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        queue_span(layer, 4 * offset, 0, 1);
      end
      clear_layer_statistics();
      wait_quiet(3000, "sweep span");
      // the slice counts idle cycles from the cycle after its last beat
      for (int slice = 0; slice < 4; slice++) begin
        settled[slice] = core_cycle;
      end
      for (int layer = 0; layer < LAYERS; layer++) begin
        queue_span(layer, 4 * offset + 2048, 4, 1, settled[layer / 2] + longint'(offset + (layer % 2) * 3));
      end
      clear_layer_statistics();
      wait_quiet(3000, "request around sleep entry");
      longest = 0;
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (longest_wait[layer] > longest) begin
          longest = longest_wait[layer];
        end
      end
      if (offset == 244) begin
        awake_wait = longest;
        note($sformatf("a line takes %0d cycles with the block awake", awake_wait));
      end else if (longest > awake_wait + 40) begin
        fail($sformatf("request %0d cycles after the last beat took %0d cycles", offset, longest));
      end
      if (first_slow < 0 && longest > awake_wait + 1) begin
        first_slow = offset;
        note($sformatf("requests from %0d cycles after the last beat wait for wake-up (%0d cycles)",
                       offset, longest));
      end
    end
    if (first_slow < 0) begin
      fail("the sweep never reached sleep entry");
    end

    // a single line fits in a layer's output buffer, four lines do not
    note("beats held at every layer port for 600 cycles: no slice may sleep with beats to drain");
    for (int round = 0; round < 3; round++) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        response_block[layer] = 1;
        queue_span(layer, 4 * (400 + round), 8 * layer, round == 1 ? 4 : 1);
      end
      core_cycles(600);
      if (!requests_idle() || bursts_owed != 0) begin
        fail("bench: the held spans were not all taken and read");
      end
      if (round != 2) begin
        ahb_expect(STATUS, ALL_ASLEEP, 32'h0, "slices awake with beats held at their ports");
      end
      for (int layer = 0; layer < LAYERS; layer++) begin
        response_block[layer] = 0;
      end
      clear_layer_statistics();
      wait_quiet(400, "beats held past the idle count");
    end

    check_error_answer_at_sleep();
  endtask

  // A superblock whose header line erred is answered without a body read,
  // so its answer can be all that is left in a slice. Sweep the header
  // line's return over the slice's sleep handshake: the slice must decline
  // until both beats have left, or its port would hold a beat while the
  // clock stops and the layer would take it twice.
  task automatic check_error_answer_at_sleep();
    descriptor_t compressed;
    line_t header_line;
    note("header line errors answered around sleep entry on layer 0");
    compressed = compressed_surface(34'h0_0880_0000, 64, 34'h0_08C0_0000);
    program_layer(0, compressed);
    commit(8'h01);
    wait_ready(8'h01, 2000);
    for (int step = 0; step < SLEEP_SWEEP_STEPS; step++) begin
      header_line = compressed.header + line_t'(step);
      set_line_error(header_line, 2'(1 + step % 3), 2'b11);
      line_extra_latency[header_line] = SLEEP_SWEEP_FIRST + step;
      queue_span(0, 0, 4 * step, 1);
      wait_quiet(3000, "header line error around sleep entry");
    end
  endtask

  // Back-pressure and random traffic

  task automatic run_backpressure();
    longint unsigned beats_before[LAYERS];
    descriptor_t descriptor;
    int surface;
    int held;
    int row;
    bring_up(0, 0);
    // layers 0, 1 and 4 read one tiled surface and layers 2, 3 and 5 one
    // compressed surface, so lines meet in a slice and across slices
    for (int layer = 0; layer < LAYERS; layer++) begin
      surface = (layer < 6) ? ((layer % 4) / 2 + (layer == 5 ? 1 : 0)) : layer - 4;
      if (surface % 2 == 1) begin
        descriptor = compressed_surface(34'h0_0900_0000 + line_t'(surface) * MEGABYTE, 64,
                                        34'h0_0900_0000 + line_t'(surface) * MEGABYTE + 34'h3000);
        write_headers(descriptor, 0, 2048, 2, surface);
      end else begin
        descriptor = tiled_surface(34'h0_0900_0000 + line_t'(surface) * MEGABYTE, 256);
      end
      program_layer(layer, descriptor);
    end
    commit(8'hFF);
    wait_ready(8'hFF, 2000);

    note("layer 2 holds rsp_ready low for 3,000 cycles under full load");
    for (int layer = 0; layer < LAYERS; layer++) begin
      queue_walk(layer, 32 * (layer % 4), 12, layer_descriptor[layer].compressed ? 64 : 256);
    end
    response_block_until[2] = core_cycle + 3000;
    core_cycles(1000);
    for (int layer = 0; layer < LAYERS; layer++) begin
      beats_before[layer] = beats_taken[layer];
    end
    core_cycles(1500);
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (layer != 2 && beats_taken[layer] - beats_before[layer] < 100) begin
        fail($sformatf("layer %0d took only %0d beats while layer 2 was held",
                       layer, beats_taken[layer] - beats_before[layer]));
      end
    end
    wait_quiet(20000, "long back-pressure");

    // Both layers of slices 0 and 1 walk the same spans with their ports
    // stopped and started, so that every line merges and the reorder buffer
    // fills and wraps.
    note("identical walks on both layers of slices 0 and 1, ports stopped and started");
    for (int round = 0; round < 2; round++) begin
      for (int layer = 0; layer < 4; layer++) begin
        queue_walk(layer, 140 + 4 * round, 4, layer_descriptor[layer].compressed ? 64 : 256);
        response_block_until[layer] = core_cycle + 300 + 60 * (layer % 2);
      end
      wait_quiet(20000, "identical walks");
    end

    // One layer holds most of its slice's reorder slots with its port
    // stopped, so that the other layer's lines take the last slots, and that
    // layer asks for each span twice so every one of those slots takes a merge.
    note("merges into the last reorder slots of a slice");
    for (int round = 0; round < 4; round++) begin
      held = (round % 2 == 0) ? 0 : 1;
      response_block[held] = 1;
      queue_span(held, 4 * (200 + round), 0, 16);
      queue_span(held, 4 * (200 + round), 16, 16);
      queue_span(held, 4 * (200 + round), 32, round < 2 ? 8 : 14);
      core_cycles(300);
      queue_span(1 - held, 4 * (200 + round), 64, 16);
      queue_span(1 - held, 4 * (200 + round), 64, 16);
      queue_span(1 - held, 4 * (200 + round), 72, 8);
      core_cycles(300);
      response_block[held] = 0;
      wait_quiet(4000, "merges into the last reorder slots");
    end

    note("memory refuses ARs for 400 cycles under full load");
    for (int layer = 0; layer < LAYERS; layer++) begin
      queue_walk(layer, 160, 4, layer_descriptor[layer].compressed ? 64 : 256);
    end
    core_cycles(150);
    ar_block_until = core_cycle + 400;
    wait_quiet(20000, "ARs refused for 400 cycles");

    note("random traffic: stalls on every port, memory out of order with interleaved beats");
    memory_latency = 60;
    memory_out_of_order = 1;
    memory_interleave = 1;
    ar_stall_percent = 30;
    r_gap_percent = 20;
    for (int layer = 0; layer < LAYERS; layer++) begin
      response_stall_percent[layer] = 10 + 10 * (layer % 4);
      request_gap_percent[layer] = 5 * layer;
    end
    for (int step = 0; step < 14; step++) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        row = int'(draw(random_state, 64));
        queue_span(layer, row, int'(draw(random_state, 48)), 1 + int'(draw(random_state, 16)));
      end
    end
    wait_quiet(40000, "random traffic");

    note("memory out of order without interleaving, latency 150");
    memory_interleave = 0;
    memory_latency = 150;
    ar_stall_percent = 0;
    r_gap_percent = 0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      response_stall_percent[layer] = 0;
      request_gap_percent[layer] = 0;
    end
    for (int layer = 0; layer < LAYERS; layer++) begin
      queue_walk(layer, 24 + 6 * (layer / 4), 4, layer_descriptor[layer].compressed ? 64 : 256);
    end
    wait_quiet(20000, "out-of-order memory");
    memory_out_of_order = 0;
    memory_latency = 100;
  endtask

  // Power-up again: both resets low together with fab_clk running

  // Hold both resets low with fab_clk running: PLL_CTRL clears (EN = 0,
  // DIV = 137), so the PLL loses lock and the core clock stops while the
  // resets are still low, and it does not run again until the PLL is
  // enabled and locks (interface specification, power-up). order 0 drops
  // both resets together, 1 the core reset first, 2 the fabric reset first.
  task automatic power_up_again(int order, realtime hold);
    realtime both_low;
    realtime stopped;
    note($sformatf("power-up in mid-traffic, %s, with %0d bursts owed",
                   order == 0 ? "both resets together" : (order == 1 ? "core reset first" : "fabric reset first"),
                   bursts_owed));
    lock_loss_window = 1;
    core_reset_window = 1;
    if (order == 1) begin
      core_rst_n = 1'b0;
      fabric_cycles(7);
    end else if (order == 2) begin
      fab_rst_n = 1'b0;
      fabric_cycles(5);
    end
    // drop the last reset halfway between rising edges of fab_clk, so that
    // the first edge with both resets low is 1.25 ns later
    if (order == 0) begin
      fabric_cycles(1);
    end
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    both_low = $realtime;
    if (test_mode !== 1'b1) begin
      wait_core_clock_stopped(20.0, 250.0, "both resets low with fab_clk running");
      stopped = $realtime;
      // EN falls at the first rising edge of fab_clk with both resets low,
      // the PLL drops lock at the next one, and the core clock stops with
      // it (interface specification, power-up; doc/pll.rst): no rising edge
      // of core_clk_out comes later than one core period after that second
      // edge, 3.75 ns after both resets fell
      note($sformatf("core clock stopped: last rising edge of core_clk_out %0.3f ns after both resets fell",
                     core_clock_edge - both_low));
      if (core_clock_edge > both_low + 3.75 + 1.0) begin
        fail($sformatf("core_clk_out rose at %0.3f ns, %0.3f ns after both resets fell: the core clock must stop within two fab_clk edges and one core period (4.75 ns)",
                       core_clock_edge, core_clock_edge - both_low));
      end
      expect_ports_inactive("both resets low");
      #(both_low + hold - $realtime);
      if (core_clock_edge > stopped) begin
        fail($sformatf("core_clk_out ran again at %0.3f ns with both resets still low", core_clock_edge));
      end
    end else begin
      // test_clk clocks the core in test mode, through both resets
      wait_core_clock_running(8, 100.0, "core clock on test_clk with both resets low");
      #(both_low + hold - $realtime);
      expect_ports_inactive("both resets low in test mode");
    end
    cancel_requests();
    tpc_scoreboard::flush();
  endtask

  // The period of core_clk_out over a number of rising edges, in ns
  task automatic measure_core_clock(int edges, output realtime period);
    realtime first;
    @(posedge core_clk);
    first = $realtime;
    repeat (edges) @(posedge core_clk);
    period = ($realtime - first) / real'(edges);
  endtask

  task automatic run_power_up();
    realtime period;
    bring_up(0, 0);
    for (int iteration = 0; iteration < 3; iteration++) begin
      // a divider other than the reset value, which the power-up restores
      note("PLL_CTRL with DIV 131");
      lose_lock(32'h0000_8301);
      regain_lock();
      lock_loss_window = 0;
      measure_core_clock(64, period);
      // 943.5 ps at DIV 137 (interface specification), so 26.04 x 5 / 132
      // ns at DIV 131 (doc/pll.rst)
      if (period < 0.983 || period > 0.990) begin
        fail($sformatf("core_clk_out period %0.4f ns at DIV 131, expected 26.04 x 5 / 132 = 0.986 ns", period));
      end
      set_up_distinct_surfaces(34'h1_8000_0000 + line_t'(iteration) * 34'h0_0100_0000, iteration);
      queue_full_load(16 * iteration, 16);
      core_cycles(200 + 31 * iteration);
      if (bursts_owed < 8) begin
        fail($sformatf("bench: only %0d bursts owed at the power-up", bursts_owed));
      end
      power_up_again(iteration, 250.0);
      bring_up(0, 0);
      lock_loss_window = 0;
      measure_core_clock(64, period);
      if (period < 0.940 || period > 0.947) begin
        fail($sformatf("core_clk_out period %0.4f ns after power-up, expected 0.943 ns at DIV 137", period));
      end
      ahb_expect(PLL_CTRL, 32'h0000_FF01, PLL_ON, "PLL_CTRL after the bring-up");
      set_up_distinct_surfaces(34'h1_8000_0000 + line_t'(iteration) * 34'h0_0100_0000, iteration);
      queue_full_load(64 + 4 * iteration, 4);
      wait_quiet(20000, "traffic after the power-up");
    end

    // test_mode changes only while both resets are low
    note("power-up into test mode");
    queue_full_load(80, 8);
    core_cycles(150);
    power_up_again(0, 100.0);
    bring_up(1, 0);
    lock_loss_window = 0;
    measure_core_clock(8, period);
    if (period < 9.99 || period > 10.01) begin
      fail($sformatf("core_clk_out period %0.4f ns in test mode, expected test_clk's 10 ns", period));
    end
    set_up_distinct_surfaces(34'h1_8000_0000, 0);
    queue_full_load(90, 2);
    core_cycles(40);
    note("power-up out of test mode");
    power_up_again(0, 100.0);
    bring_up(0, 0);
    lock_loss_window = 0;
    set_up_distinct_surfaces(34'h1_8000_0000, 1);
    queue_full_load(100, 4);
    wait_quiet(20000, "traffic after leaving test mode");
  endtask

  // Both ways of every in-flight set

  // The set index of a line (specification, in-flight table)
  function automatic logic [6:0] line_set(line_t line);
    return line[6:0] ^ line[13:7] ^ line[20:14] ^ line[27:21];
  endfunction

  // Each in-flight set has two entries, and a request is sent back only
  // when both are busy (interface specification, full set). So a line whose
  // set has one entry busy with an outstanding read is read while that read
  // is outstanding, and a line whose set has both busy is not read until
  // one of them has ended. Line bits 33:28 are outside the set index, so
  // tile t of row 0 on surfaces 2^28 lines apart falls in one set, set t.
  task automatic check_set_ways();
    line_t line_x;
    line_t line_y;
    line_t line_z;
    line_t surface[3];
    int tile;
    int late_y;
    int early_z;
    for (int index = 0; index < 3; index++) begin
      surface[index] = line_t'(index + 5) << 28;
    end
    // X on layers 0 and 2, Y on layers 5 and 7, Z on layers 4 and 6
    for (int layer = 0; layer < LAYERS; layer++) begin
      program_layer(layer, tiled_surface(surface[layer < 4 ? 0 : (layer % 2 == 1 ? 1 : 2)], 1024));
    end
    commit(8'hFF);
    wait_ready(8'hFF, 2000);
    late_y = 0;
    early_z = 0;
    for (int batch = 0; batch < 4; batch++) begin
      note($sformatf("sets %0d to %0d: X outstanding for 500 cycles, then Y in the other way, then Z", 32 * batch, 32 * batch + 31));
      for (int index = 0; index < 32; index++) begin
        tile = 32 * batch + index;
        line_x = surface[0] + line_t'(tile);
        if (line_set(line_x) != 7'(tile) || line_set(surface[1] + line_t'(tile)) != 7'(tile)) begin
          abort("bench: the surfaces do not put tile t in set t");
        end
        line_extra_latency[line_x] = 400;
      end
      queue_span(0, 0, 32 * batch, 16);
      queue_span(2, 0, 32 * batch + 16, 16);
      wait_reads(surface[0] + line_t'(32 * batch), 32, 400, "X lines");
      queue_span(5, 0, 32 * batch, 16);
      queue_span(7, 0, 32 * batch + 16, 16);
      wait_reads(surface[1] + line_t'(32 * batch), 32, 200, "Y lines");
      queue_span(4, 0, 32 * batch, 16);
      queue_span(6, 0, 32 * batch + 16, 16);
      wait_quiet(8000, "three lines of each set");
      for (int index = 0; index < 32; index++) begin
        tile = 32 * batch + index;
        line_x = surface[0] + line_t'(tile);
        line_y = surface[1] + line_t'(tile);
        line_z = surface[2] + line_t'(tile);
        if (line_ar_cycle[line_y] >= line_end_cycle[line_x]) begin
          late_y = late_y + 1;
          fail($sformatf("set %0d: line %09h read at cycle %0d, after line %09h, the only other line of the set, ended at cycle %0d; the set's other entry was free",
                         tile, line_y, line_ar_cycle[line_y], line_x, line_end_cycle[line_x]));
        end
        if (line_ar_cycle[line_z] < line_end_cycle[line_x] && line_ar_cycle[line_z] < line_end_cycle[line_y]) begin
          early_z = early_z + 1;
          fail($sformatf("set %0d: line %09h read at cycle %0d while both entries of the set were outstanding",
                         tile, line_z, line_ar_cycle[line_z]));
        end
        line_extra_latency.delete(line_x);
      end
    end
    note($sformatf("%0d sets read a second line late, %0d read a third line early", late_y, early_z));
  endtask

  task automatic run_set_ways();
    bring_up(0, 0);
    check_set_ways();
  endtask

  // Wait until every one of count lines from first on has been read
  task automatic wait_reads(line_t first, int count, int limit, string what);
    int waited;
    int seen;
    waited = 0;
    forever begin
      seen = 0;
      for (int index = 0; index < count; index++) begin
        if (reads_of_line.exists(first + line_t'(index))) begin
          seen = seen + 1;
        end
      end
      if (seen == count) begin
        return;
      end
      if (waited >= limit) begin
        fail($sformatf("%s: %0d of %0d lines read after %0d cycles", what, seen, count, limit));
        return;
      end
      core_cycles(1);
      waited = waited + 1;
    end
  endtask

  // Spans held in a layer's input while its descriptor is reloaded

  // A span maps to lines with the layer's descriptor as it was when the
  // span was taken (interface specification, layer ports), and spans taken
  // before a commit keep the old descriptor (registers). Each layer's walker
  // stalls on a header line that memory holds back, so the spans taken
  // behind it wait inside the slice, the last in the layer's input
  // register, while a commit loads a descriptor whose every field differs.
  task automatic check_held_spans();
    descriptor_t old_descriptor[LAYERS];
    descriptor_t new_descriptor[LAYERS];
    line_t header_line;
    int spans;
    for (int round = 0; round < 3; round++) begin
      note($sformatf("round %0d: four spans taken behind a held-back header line on every layer, then a commit", round));
      for (int layer = 0; layer < LAYERS; layer++) begin
        old_descriptor[layer] = compressed_surface(34'h0_3400_0000 + line_t'(layer) * MEGABYTE + line_t'(round) * 34'h40,
                                                   32 + 8 * round, 34'h0_3480_0000 + line_t'(layer) * MEGABYTE + line_t'(round) * 34'h400);
        write_headers(old_descriptor[layer], 0, 1024, 4, 2 * round + layer);
        if ((layer + round) % 2 == 0) begin
          // a new header base and new headers
          new_descriptor[layer] = compressed_surface(old_descriptor[layer].base + 34'h1_0000_0000 + line_t'(round) * 34'h10,
                                                     old_descriptor[layer].pitch + 20'd8,
                                                     old_descriptor[layer].header + 34'h2_0000_1000);
          write_headers(new_descriptor[layer], 0, 1024, 3, 2 * round + layer + 100);
        end else begin
          new_descriptor[layer] = tiled_surface(old_descriptor[layer].base + 34'h2_0000_0000 + line_t'(round) * 34'h10, 128);
        end
        program_layer(layer, old_descriptor[layer]);
      end
      commit(8'hFF);
      wait_ready(8'hFF, 2000);
      for (int layer = 0; layer < LAYERS; layer++) begin
        // the first span's first header line comes 600 cycles late
        header_line = old_descriptor[layer].header + line_t'((longint'(8 + 8 * round) >> 3) * longint'(old_descriptor[layer].pitch) >> 2);
        line_extra_latency[header_line] = 600;
        program_layer(layer, new_descriptor[layer]);
        queue_span(layer, 8 + 8 * round, 0, 4);
        queue_span(layer, 8 + 8 * round, 64, 16);
        queue_span(layer, 16 + 8 * round, 4, 16);
        queue_span(layer, 24 + 8 * round, 12, 16);
      end
      // wait until every layer has taken its four spans
      for (int waited = 0; !requests_idle(); waited++) begin
        if (waited == 200) begin
          show_state();
          abort("bench: the four spans of each layer were not all taken");
        end
        core_cycles(1);
      end
      spans = tpc_scoreboard::pending_beats();
      if (bursts_owed == 0 || spans < 8 * 2 * 4) begin
        fail("bench: the spans were answered before the commit");
      end
      commit(8'hFF);
      if (tpc_scoreboard::pending_beats() < spans) begin
        fail("bench: the held spans were answered before the commit reached the core");
      end
      for (int layer = 0; layer < LAYERS; layer++) begin
        queue_span(layer, 8 + 8 * round, 16, 8);
      end
      wait_quiet(8000, "spans taken before and after a commit");
      for (int layer = 0; layer < LAYERS; layer++) begin
        header_line = old_descriptor[layer].header + line_t'((longint'(8 + 8 * round) >> 3) * longint'(old_descriptor[layer].pitch) >> 2);
        line_extra_latency.delete(header_line);
      end
    end
  endtask

  task automatic run_held_spans();
    bring_up(0, 0);
    check_held_spans();
  endtask

  // PLL bypass on test_clk

  task automatic run_bypass();
    bring_up(1, 0);
    set_up_distinct_surfaces(34'h0_0A00_0000);
    note("traffic on test_clk");
    queue_full_load(0, 4);
    wait_quiet(20000, "traffic on test_clk");
    note("core reset alone on test_clk");
    queue_full_load(4, 16);
    core_cycles(150);
    core_reset_pulse(6, 1.3, 2.1);
    cancel_requests();
    wait_quiet(20000, "traffic after a core reset on test_clk");
  endtask

  // End of every run

  // A block that has answered everything must fall asleep, so a slot,
  // entry or word that a run leaves behind shows here
  task automatic check_sleep_at_end();
    note("end of the run: every slice and the top datapath must fall asleep");
    ahb_write(IDLE_CTRL, 32'h1);
    core_cycles(600);
    ahb_expect(STATUS, ALL_ASLEEP, ALL_ASLEEP, "asleep 600 idle cycles after the last answer");
  endtask

  task automatic finish_run();
    wait_quiet(40000, "final drain");
    check_error_register("ERR at the end of the run");
    check_sleep_at_end();
    note($sformatf("%0d ARs, %0d R beats, %0d response beats checked (%0d with rsp_error), %0d core cycles",
                   ar_count, r_beat_count, tpc_scoreboard::beats_checked,
                   tpc_scoreboard::error_beats_checked, core_cycle));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stop a run that hangs
  initial begin
    run_watchdog_us = 2000;
    void'($value$plusargs("watchdog_us=%d", run_watchdog_us));
    #(1us * run_watchdog_us);
    fail($sformatf("watchdog: run still going after %0d us", run_watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    longint unsigned value;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      staged[layer] = '0;
      layer_descriptor[layer] = '0;
      layer_candidate[layer] = '0;
      layer_has_candidate[layer] = 0;
      layer_presenting[layer] = 0;
      request_gap_percent[layer] = 0;
      response_stall_percent[layer] = 0;
      response_block_until[layer] = 0;
      response_block[layer] = 0;
    end
    clear_layer_statistics();
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", value)) begin
      seed = value;
    end
    if ($value$plusargs("latency=%d", value)) begin
      memory_latency = int'(value);
    end
    random_state = stream_seed(1);
    note($sformatf("run %s, seed %0d, memory latency %0d", test_name, seed, memory_latency));
    case (test_name)
      "workload":     run_workload();
      "core_reset":   run_core_reset();
      "lock_loss":    run_lock_loss();
      "fabric_reset": run_fabric_reset();
      "errors":       run_errors();
      "joins":        run_joins();
      "full_sets":    run_full_sets();
      "stale":        run_stale();
      "idle":         run_idle();
      "backpressure": run_backpressure();
      "bypass":       run_bypass();
      "power_up":     run_power_up();
      "set_ways":     run_set_ways();
      "held_spans":   run_held_spans();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
