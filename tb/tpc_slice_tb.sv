// Bench of the slice alone
//
// The slice is driven at its own pins, as the specification's "Slice ports"
// section states them, by a model of the top's side of the north port (line
// requests, grants and multicast returns), a configuration writer and two
// layer pipes. The layer pipes, the span mapping and the response
// scoreboard are those of the block's bench; the memory image is its
// package's. The runs:
//   slice_traffic   both layers, tiled and compressed spans, grants late,
//                   sent back and shared, beats in either order, beats for
//                   other slices, req_ready and rsp_ready stalls
//   grant_backlog   23 requests wait for their grants while the 24th is held
//                   by req_ready; it is taken in the cycle of the first grant
//   unused_words    configuration words 6 and 7 change nothing
//   short_reset     rst_n low for one cycle at each of many points of a span;
//                   the slice must then send no line request and give no
//                   beat until a new span is taken, and serve one after
//                   its descriptor is loaded again
//   sleep_owed      sleep_req while a layer is owed a line, its beats held
//                   north or at the layer port, or while a lone error beat
//                   is on its way; sleep_ack must wait until every beat is
//                   delivered and req_ready has been low for a cycle

`timescale 1ns/1ps

module tpc_slice_tb;

  import tpc_tb_pkg::*;
  import tpc_ref_model::*;

  // the slice's TRACKER_ENTRIES
  localparam int ENTRIES = 24;

  // pins
  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  wire          req_valid;
  logic         req_ready;
  wire  [33:0]  req_line;
  wire          req_kind;
  logic         gnt_valid;
  logic [7:0]   gnt_index;
  logic         gnt_retry;
  logic         gnt_shared;

  logic         ret_valid;
  logic         ret_mask;
  logic [7:0]   ret_index;
  logic         ret_beat;
  logic         ret_error;
  logic [255:0] ret_data;

  logic         cfg_valid;
  logic         cfg_layer;
  logic [2:0]   cfg_addr;
  logic [31:0]  cfg_data;
  wire  [1:0]   err;
  logic         sleep_req;
  wire          sleep_ack;

  wire  [1:0]   layer_req_valid;
  wire  [1:0]   layer_req_ready;
  wire  [11:0]  layer_req_row [2];
  wire  [9:0]   layer_req_tile [2];
  wire  [3:0]   layer_req_count [2];
  wire  [1:0]   layer_rsp_valid;
  wire  [1:0]   layer_rsp_ready;
  wire  [255:0] layer_rsp_data [2];
  wire  [1:0]   layer_rsp_last;
  wire  [1:0]   layer_rsp_error;

  // clock, at the period that the run is given
  realtime half_period;

  initial begin
    real period;
    period = 0.943;
    void'($value$plusargs("period_ns=%f", period));
    half_period = period / 2.0;
    clk = 1'b0;
    forever #(half_period) clk = ~clk;
  end

  always @(posedge clk) begin
    core_cycle = core_cycle + 1;
    core_clock_edge = $realtime;
  end

  // slice under test
  tpc_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_line         (req_line),
    .req_kind         (req_kind),
    .gnt_valid        (gnt_valid),
    .gnt_index        (gnt_index),
    .gnt_retry        (gnt_retry),
    .gnt_shared       (gnt_shared),
    .ret_valid        (ret_valid),
    .ret_mask         (ret_mask),
    .ret_index        (ret_index),
    .ret_beat         (ret_beat),
    .ret_error        (ret_error),
    .ret_data         (ret_data),
    .cfg_valid        (cfg_valid),
    .cfg_layer        (cfg_layer),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .err              (err),
    .sleep_req        (sleep_req),
    .sleep_ack        (sleep_ack),
    .layer0_req_valid (layer_req_valid[0]),
    .layer0_req_ready (layer_req_ready[0]),
    .layer0_req_row   (layer_req_row[0]),
    .layer0_req_tile  (layer_req_tile[0]),
    .layer0_req_count (layer_req_count[0]),
    .layer0_rsp_valid (layer_rsp_valid[0]),
    .layer0_rsp_ready (layer_rsp_ready[0]),
    .layer0_rsp_data  (layer_rsp_data[0]),
    .layer0_rsp_last  (layer_rsp_last[0]),
    .layer0_rsp_error (layer_rsp_error[0]),
    .layer1_req_valid (layer_req_valid[1]),
    .layer1_req_ready (layer_req_ready[1]),
    .layer1_req_row   (layer_req_row[1]),
    .layer1_req_tile  (layer_req_tile[1]),
    .layer1_req_count (layer_req_count[1]),
    .layer1_rsp_valid (layer_rsp_valid[1]),
    .layer1_rsp_ready (layer_rsp_ready[1]),
    .layer1_rsp_data  (layer_rsp_data[1]),
    .layer1_rsp_last  (layer_rsp_last[1]),
    .layer1_rsp_error (layer_rsp_error[1])
  );

  // layer pipes of the block's bench, as layers 0 and 1
  for (genvar layer = 0; layer < 2; layer++) begin : g_layer
    tpc_layer_agent #(
      .LAYER (layer)
    ) u_agent (
      .clk       (clk),
      .req_valid (layer_req_valid[layer]),
      .req_ready (layer_req_ready[layer]),
      .req_row   (layer_req_row[layer]),
      .req_tile  (layer_req_tile[layer]),
      .req_count (layer_req_count[layer]),
      .rsp_valid (layer_rsp_valid[layer]),
      .rsp_ready (layer_rsp_ready[layer]),
      .rsp_data  (layer_rsp_data[layer]),
      .rsp_last  (layer_rsp_last[layer]),
      .rsp_error (layer_rsp_error[layer])
    );
  end

  // ---------------------------------------------------------------------
  // The top's side of the north port

  typedef struct {
    line_t           line;
    bit              kind;
    longint unsigned taken;
    int              delay;
  } taken_t;

  typedef struct {
    logic [7:0]      index;
    bit              beat;
    longint unsigned due;
  } beat_plan_t;

  // the north port's pins as they were just before each rising edge
  clocking north @(posedge clk);
    default input #1step;
    input req_valid, req_line, req_kind, layer_req_ready, layer_rsp_valid;
  endclocking

  // settings, renewed by the runs
  int ready_stall_percent = 0;
  int grant_delay_max = 4;
  int retry_percent = 0;
  int shared_percent = 0;
  int beat_latency_max = 6;
  int beat_swap_percent = 0;
  int stray_beat_percent = 0;
  bit hold_grants = 0;
  bit hold_beats = 0;
  bit hold_ready = 0;
  bit ready_after = 0;
  int ready_limit = 0;

  // state
  taken_t waiting[$];
  beat_plan_t planned[$];
  line_t inflight_line[logic [7:0]];
  bit [1:0] inflight_beats[logic [7:0]];
  logic [7:0] next_index = 8'd0;
  logic [63:0] north_state = 64'h0;
  longint unsigned requests_taken = 0;
  longint unsigned grants_sent = 0;
  longint unsigned retries_sent = 0;
  longint unsigned shared_sent = 0;
  longint unsigned beats_sent = 0;
  longint unsigned stray_sent = 0;
  bit north_live = 0;
  bit no_request_expected = 0;
  bit request_held = 0;
  logic [34:0] held_request = '0;
  longint unsigned reset_low_edges = 0;
  // rising edges so far, counted by the north port's sampling
  longint unsigned north_edge = 0;

  function automatic void north_flush();
    waiting.delete();
    planned.delete();
    inflight_line.delete();
    inflight_beats.delete();
    request_held = 0;
  endfunction

  function automatic logic [7:0] fresh_index();
    while (inflight_line.exists(next_index)) begin
      next_index = next_index + 8'd1;
    end
    fresh_index = next_index;
    next_index = next_index + 8'd1;
  endfunction

  // Take requests at the rising edge
  always @(north) begin
    north_edge = north_edge + 1;
    if (rst_n && reset_low_edges >= 2) begin
      // the edge after a reset of two or more cycles
      if (north.req_valid !== 1'b0 || north.layer_req_ready !== 2'b00 || north.layer_rsp_valid !== 2'b00) begin
        fail("handshake outputs not low at the edge after a reset of two or more cycles");
      end
    end
    if (rst_n) begin
      reset_low_edges = 0;
    end
    if (!rst_n) begin
      reset_low_edges = reset_low_edges + 1;
      // the handshake outputs are forced low while rst_n is low
      if (north.req_valid !== 1'b0 || north.layer_req_ready !== 2'b00 || north.layer_rsp_valid !== 2'b00) begin
        fail($sformatf("handshake outputs not low with rst_n low (req_valid %b, req_ready %b, rsp_valid %b)",
                       north.req_valid, north.layer_req_ready, north.layer_rsp_valid));
      end
    end else if (north_live) begin
      if ($isunknown(north.req_valid)) begin
        fail("req_valid unknown");
      end
      if (north.req_valid === 1'b1) begin
        if (no_request_expected) begin
          fail($sformatf("line request %09h (kind %0b) with no span taken since the reset",
                         north.req_line, north.req_kind));
        end
        if ($isunknown({north.req_line, north.req_kind})) begin
          fail("req_line or req_kind unknown with req_valid");
        end
        if (request_held && {north.req_kind, north.req_line} !== held_request) begin
          fail($sformatf("request %09h changed to %09h before it was taken", held_request[33:0], north.req_line));
        end
        if (req_ready) begin
          taken_t item;
          item.line = north.req_line;
          item.kind = north.req_kind;
          item.taken = north_edge;
          item.delay = 1 + int'(draw(north_state, grant_delay_max));
          waiting.push_back(item);
          requests_taken = requests_taken + 1;
          request_held = 0;
        end else begin
          request_held = 1;
          held_request = {north.req_kind, north.req_line};
        end
      end else if (request_held) begin
        fail($sformatf("request %09h withdrawn before it was taken", held_request[33:0]));
        request_held = 0;
      end
    end
  end

  // Drive grants, beats and req_ready at the falling edge, for the rising
  // edge north_edge + 1; the runs change the settings only at a quarter
  // cycle after a rising edge, so this reads them as they stand
  always @(negedge clk) begin
    if (north_state == 0) begin
      north_state = stream_seed(40);
    end
    gnt_valid = 1'b0;
    gnt_retry = 1'b0;
    gnt_index = 8'(draw(north_state, 256));
    gnt_shared = draw(north_state, 2) == 1;
    ret_valid = 1'b0;
    ret_mask = 1'b0;
    ret_index = 8'(draw(north_state, 256));
    ret_beat = 1'b0;
    ret_error = 1'b0;
    ret_data = {4{next_random(north_state)}};
    req_ready = 1'b0;
    if (north_live) begin
      // req_ready
      if (hold_ready || (ready_limit > 0 && requests_taken >= longint'(ready_limit))) begin
        req_ready = 1'b0;
      end else begin
        req_ready = !(ready_stall_percent > 0 && int'(draw(north_state, 100)) < ready_stall_percent);
      end

      // one grant a cycle, in order, no earlier than the edge after the
      // request was taken
      if (!hold_grants && waiting.size() > 0
          && north_edge + 1 >= waiting[0].taken + longint'(waiting[0].delay)) begin
        taken_t item;
        item = waiting.pop_front();
        gnt_valid = 1'b1;
        grants_sent = grants_sent + 1;
        if (retry_percent > 0 && int'(draw(north_state, 100)) < retry_percent) begin
          gnt_retry = 1'b1;
          retries_sent = retries_sent + 1;
        end else begin
          beat_plan_t first;
          beat_plan_t second;
          gnt_index = fresh_index();
          // a grant may be marked as a join or replay of an earlier read
          gnt_shared = shared_percent > 0 && int'(draw(north_state, 100)) < shared_percent;
          shared_sent = shared_sent + longint'(gnt_shared);
          inflight_line[gnt_index] = item.line;
          inflight_beats[gnt_index] = 2'b00;
          first.index = gnt_index;
          second.index = gnt_index;
          first.beat = (beat_swap_percent > 0 && int'(draw(north_state, 100)) < beat_swap_percent);
          second.beat = !first.beat;
          // no earlier than the edge after the grant's
          first.due = north_edge + 2 + longint'(draw(north_state, beat_latency_max));
          second.due = first.due + 1 + longint'(draw(north_state, 3));
          planned.push_back(first);
          planned.push_back(second);
        end
      end

      // one beat a cycle: the first one due, else now and then a beat for
      // another slice
      begin
        int chosen;
        chosen = -1;
        foreach (planned[position]) begin
          if (chosen < 0 && planned[position].due <= north_edge + 1) begin
            chosen = position;
          end
        end
        if (chosen >= 0 && !hold_beats) begin
          beat_plan_t item;
          line_t line;
          item = planned[chosen];
          planned.delete(chosen);
          line = inflight_line[item.index];
          ret_valid = 1'b1;
          ret_mask = 1'b1;
          ret_index = item.index;
          ret_beat = item.beat;
          ret_data = beat_data(line, item.beat);
          ret_error = line_error_beats.exists(line) && line_error_beats[line][item.beat];
          beats_sent = beats_sent + 1;
          inflight_beats[item.index][item.beat] = 1'b1;
          if (inflight_beats[item.index] == 2'b11) begin
            inflight_line.delete(item.index);
            inflight_beats.delete(item.index);
          end
        end else if (chosen < 0 && stray_beat_percent > 0 && int'(draw(north_state, 100)) < stray_beat_percent) begin
          ret_valid = 1'b1;
          ret_mask = 1'b0;
          ret_beat = draw(north_state, 2) == 1;
          stray_sent = stray_sent + 1;
        end
      end
    end
  end

  function automatic bit north_quiet();
    return waiting.size() == 0 && planned.size() == 0;
  endfunction

  // ---------------------------------------------------------------------
  // Configuration, reset and waits

  // The runs act a quarter cycle after a rising edge, away from both edges
  task automatic step();
    @(posedge clk);
    #(half_period / 2.0);
  endtask

  task automatic cycles(int count);
    repeat (count) step();
  endtask

  task automatic write_word(int layer, int address, logic [31:0] data);
    step();
    cfg_valid = 1'b1;
    cfg_layer = 1'(layer);
    cfg_addr = 3'(address);
    cfg_data = data;
    step();
    cfg_valid = 1'b0;
    cfg_layer = 1'(draw(north_state, 2));
    cfg_addr = 3'(draw(north_state, 8));
    cfg_data = 32'(next_random(north_state));
  endtask

  // Load a layer's descriptor, words 1 to 5 and then word 0, while the
  // layer has no span on offer
  task automatic load_layer(int layer, descriptor_t descriptor);
    write_word(layer, 1, descriptor.base[31:0]);
    write_word(layer, 2, {30'h0, descriptor.base[33:32]});
    write_word(layer, 3, {12'h0, descriptor.pitch});
    write_word(layer, 4, descriptor.header[31:0]);
    write_word(layer, 5, {30'h0, descriptor.header[33:32]});
    write_word(layer, 0, {30'h0, descriptor.compressed, descriptor.enable});
    layer_descriptor[layer] = descriptor;
    cycles(4);
  endtask

  // Hold rst_n low for low_cycles rising edges. The neighbours take no
  // handshake and send no grant or beat from the first edge that samples it
  // low to the edge after the last one; what was taken before is dropped.
  task automatic slice_reset(int low_cycles);
    step();
    rst_n = 1'b0;
    north_live = 0;
    core_ports_live = 0;
    core_reset_window = 1;
    cancel_requests();
    cycles(low_cycles);
    rst_n = 1'b1;
    // the edge after the last low sample
    step();
    north_flush();
    tpc_scoreboard::flush();
    for (int layer = 0; layer < LAYERS; layer++) begin
      layer_descriptor[layer] = '0;
    end
    north_live = 1;
    core_ports_live = 1;
    step();
    core_reset_window = 0;
  endtask

  function automatic void cancel_requests();
    for (int layer = 0; layer < LAYERS; layer++) begin
      request_queue[layer].delete();
    end
  endfunction

  function automatic void queue_span(int layer, int row, int tile, int count);
    request_t request;
    request.span.row = 12'(row);
    request.span.tile = 10'(tile);
    request.span.count = 4'(count - 1);
    request.start_cycle = 0;
    request_queue[layer].push_back(request);
  endfunction

  function automatic bit quiet();
    return requests_idle() && tpc_scoreboard::pending_beats() == 0 && north_quiet();
  endfunction

  task automatic wait_quiet(int limit, string what);
    int waited;
    waited = 0;
    while (!quiet()) begin
      cycles(1);
      waited = waited + 1;
      if (waited >= limit) begin
        for (int layer = 0; layer < 2; layer++) begin
          note($sformatf("  layer %0d: %0d spans queued, presenting %0b, %0d beats owed", layer,
                         request_queue[layer].size(), layer_presenting[layer],
                         tpc_scoreboard::layer_pending_beats(layer)));
        end
        note($sformatf("  north: %0d requests waiting for a grant, %0d beats planned, %0d requests taken",
                       waiting.size(), planned.size(), requests_taken));
        abort($sformatf("%s: not finished after %0d cycles", what, limit));
      end
    end
  endtask

  // Wait until a layer has taken spans_wanted spans in all
  task automatic wait_taken(int layer, longint unsigned spans_wanted, int limit, string what);
    int waited;
    waited = 0;
    while (spans_taken[layer] < spans_wanted) begin
      cycles(1);
      waited = waited + 1;
      if (waited >= limit) begin
        abort($sformatf("%s: layer %0d took %0d spans of %0d in %0d cycles (req_ready %b)", what, layer,
                        spans_taken[layer], spans_wanted, limit, layer_req_ready));
      end
    end
  endtask

  // Surfaces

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

  // Headers of superblocks first .. first+count-1, each 1 to 4 lines long
  function automatic void write_headers(descriptor_t descriptor, longint unsigned first, int count,
                                        int spacing);
    longint unsigned number;
    logic [63:0] hash;
    for (int index = 0; index < count; index++) begin
      number = first + longint'(index);
      hash = mix64(number ^ 64'h51CE);
      write_header(descriptor.header, number, 32'(number * longint'(spacing)), 1 + int'(hash[1:0]));
    end
  endfunction

  // ---------------------------------------------------------------------
  // Runs

  localparam line_t TILED_BASE = 34'h0_0010_0000;
  localparam line_t BODY_BASE = 34'h0_0040_0000;
  localparam line_t HEADER_BASE = 34'h0_0080_0000;

  task automatic run_slice_traffic();
    descriptor_t tiled;
    descriptor_t packed_surface;
    ready_stall_percent = 20;
    grant_delay_max = 24;
    retry_percent = 8;
    shared_percent = 25;
    beat_latency_max = 20;
    beat_swap_percent = 40;
    stray_beat_percent = 15;
    response_stall_percent[0] = 20;
    response_stall_percent[1] = 30;
    request_gap_percent[0] = 30;
    request_gap_percent[1] = 10;
    for (int round = 0; round < 2; round++) begin
      tiled = tiled_surface(TILED_BASE + line_t'(round) * 34'h1_0000, 512);
      packed_surface = compressed_surface(BODY_BASE, 64, HEADER_BASE + line_t'(round) * 34'h100);
      write_headers(packed_surface, 0, 64 * 8, 5);
      // layer 0 tiled, layer 1 compressed in round 0; the other way round after
      load_layer(round, tiled);
      load_layer(1 - round, packed_surface);
      for (int span = 0; span < 24; span++) begin
        queue_span(round, 4 * int'(draw(north_state, 64)), int'(draw(north_state, 496)),
                   1 + int'(draw(north_state, 16)));
        queue_span(1 - round, 8 * int'(draw(north_state, 8)), int'(draw(north_state, 48)),
                   1 + int'(draw(north_state, 16)));
      end
      wait_quiet(40000, $sformatf("traffic round %0d", round));
    end
    note($sformatf("%0d requests, %0d grants (%0d sent back, %0d shared), %0d beats and %0d beats for other slices",
                   requests_taken, grants_sent, retries_sent, shared_sent, beats_sent, stray_sent));
  endtask

  // The grant queue holds up to TRACKER_ENTRIES requests. Hold the grants
  // until 23 requests wait for theirs, hold the 24th with req_ready, then
  // take it in the cycle in which the first grant pops the queue.
  task automatic run_grant_backlog();
    descriptor_t tiled;
    tiled = tiled_surface(TILED_BASE, 512);
    load_layer(0, tiled);
    grant_delay_max = 1;
    hold_grants = 1;
    ready_limit = ENTRIES - 1;
    queue_span(0, 0, 32, 16);
    queue_span(0, 4, 32, 16);
    begin
      int waited;
      waited = 0;
      while (!(requests_taken == longint'(ENTRIES - 1) && request_held)) begin
        cycles(1);
        waited = waited + 1;
        if (waited > 400) begin
          abort($sformatf("bench: %0d requests taken and none held after %0d cycles", requests_taken, waited));
        end
      end
    end
    cycles(5);
    note($sformatf("%0d requests wait for their grants and one more is held", waiting.size()));
    // first grant sampled at the next edge, req_ready at the one after
    step();
    hold_grants = 0;
    hold_ready = 1;
    ready_limit = 0;
    step();
    hold_ready = 0;
    step();
    if (requests_taken != longint'(ENTRIES)) begin
      fail($sformatf("bench: the held request was not taken beside the first grant (%0d taken)", requests_taken));
    end
    wait_quiet(4000, "grant backlog");
    note($sformatf("%0d requests, %0d grants", requests_taken, grants_sent));
    grant_delay_max = 4;
  endtask

  // Words 6 and 7 of either layer are not used, and writing them changes
  // nothing: both layers keep taking spans under their descriptors.
  task automatic run_unused_words();
    descriptor_t tiled;
    descriptor_t packed_surface;
    tiled = tiled_surface(TILED_BASE, 512);
    packed_surface = compressed_surface(BODY_BASE, 64, HEADER_BASE);
    write_headers(packed_surface, 0, 64 * 4, 3);
    load_layer(0, tiled);
    load_layer(1, packed_surface);
    for (int round = 0; round < 4; round++) begin
      write_word(round % 2, 6 + round / 2, 32'(next_random(north_state)));
      write_word(1 - round % 2, 7 - round / 2, 32'hFFFF_FFFF);
      cycles(3);
      if (layer_req_ready !== 2'b11) begin
        fail($sformatf("round %0d: req_ready %b after writes to words 6 and 7", round, layer_req_ready));
      end
      queue_span(0, 4 * round, 16 * round, 8);
      queue_span(1, 8 * (round % 4), 16 * round, 8);
      wait_taken(0, longint'(round + 1), 200, "after writes to words 6 and 7");
      wait_taken(1, longint'(round + 1), 200, "after writes to words 6 and 7");
      wait_quiet(4000, $sformatf("unused words round %0d", round));
    end
  endtask

  // A reset of one cycle at each of many points of a span
  task automatic run_short_reset();
    descriptor_t surface;
    int trials;
    trials = 0;
    for (int compressed = 0; compressed < 2; compressed++) begin
      if (compressed) begin
        surface = compressed_surface(BODY_BASE, 64, HEADER_BASE);
        write_headers(surface, 0, 64 * 4, 3);
      end else begin
        surface = tiled_surface(TILED_BASE, 512);
      end
      for (int offset = 0; offset < 40; offset++) begin
        slice_reset(3);
        load_layer(0, surface);
        load_layer(1, surface);
        if (compressed) begin
          // fill the header cache, so that the span below looks up by hits
          queue_span(0, 8, 16, 16);
          wait_quiet(4000, "header fill before a short reset");
        end
        queue_span(0, 8, 16, 16);
        queue_span(1, 16, 0, 16);
        wait_taken(0, spans_taken[0] + 1, 200, "span before a short reset");
        cycles(offset);
        slice_reset(1);
        // nothing may leave the slice until a new span is taken
        no_request_expected = 1;
        cycles(48);
        no_request_expected = 0;
        load_layer(0, surface);
        queue_span(0, 0, 32, 4);
        wait_quiet(4000, $sformatf("span after a short reset (%0s, offset %0d)",
                                   compressed ? "compressed" : "tiled", offset));
        trials = trials + 1;
      end
    end
    note($sformatf("%0d resets of one cycle, %0d requests in all", trials, requests_taken));
  endtask

  // ---------------------------------------------------------------------
  // Sleep handshake

  // edges in a row that sampled sleep_req high, and points in a row with
  // req_ready low on both layers
  int sleep_asked = 0;
  int ready_low = 0;
  bit ack_before = 0;
  longint unsigned sleep_acks = 0;
  longint unsigned sleep_declines = 0;

  // Check the slice's side at three quarters of each cycle. The north
  // driver has then already popped the grant and beat that it drives for
  // the next edge, so those count as owed too.
  function automatic int north_owed();
    return waiting.size() + planned.size() + int'(gnt_valid === 1'b1)
         + int'(ret_valid === 1'b1 && ret_mask === 1'b1);
  endfunction

  always begin
    @(negedge clk);
    #(half_period / 2.0);
    if (rst_n !== 1'b1 || !north_live) begin
      sleep_asked = 0;
      ready_low = 0;
      ack_before = 0;
    end else begin
      if ($isunknown(sleep_ack)) begin
        fail("sleep_ack unknown");
      end
      if (sleep_asked >= 2 && layer_req_ready !== 2'b00) begin
        fail($sformatf("req_ready %b with sleep_req high for %0d edges", layer_req_ready, sleep_asked));
      end
      if (sleep_ack === 1'b1 && sleep_asked >= 1) begin
        if (!ack_before && ready_low == 0) begin
          fail("sleep_ack raised before req_ready was low for a cycle");
        end
        if (tpc_scoreboard::pending_beats() != 0 || north_owed() != 0 || layer_rsp_valid !== 2'b00) begin
          fail($sformatf("sleep_ack with beats owed (layer 0 %0d, layer 1 %0d, north %0d, rsp_valid %b)",
                         tpc_scoreboard::layer_pending_beats(0), tpc_scoreboard::layer_pending_beats(1),
                         north_owed(), layer_rsp_valid));
        end
      end
      ack_before = sleep_ack === 1'b1;
      ready_low = (layer_req_ready === 2'b00) ? ready_low + 1 : 0;
      sleep_asked = sleep_req ? sleep_asked + 1 : 0;
    end
  end

  // Ask the slice to sleep as the top does: drop sleep_req after 8 cycles
  // without sleep_ack, or after hold_cycles with it, then see sleep_ack fall
  task automatic ask_sleep(int hold_cycles, output bit acked);
    int waited;
    sleep_req = 1'b1;
    acked = 0;
    waited = 0;
    while (!acked && waited < 8) begin
      cycles(1);
      waited = waited + 1;
      acked = sleep_ack === 1'b1;
    end
    if (acked) begin
      sleep_acks = sleep_acks + 1;
      repeat (hold_cycles) begin
        cycles(1);
        if (sleep_ack !== 1'b1) begin
          fail("sleep_ack dropped while sleep_req was high");
        end
      end
    end else begin
      sleep_declines = sleep_declines + 1;
    end
    sleep_req = 1'b0;
    cycles(3);
    if (sleep_ack !== 1'b0) begin
      fail("sleep_ack still high 3 cycles after sleep_req fell");
    end
  endtask

  task automatic expect_decline(string what);
    bit acked;
    ask_sleep(0, acked);
    if (acked) begin
      fail($sformatf("sleep_ack %s", what));
    end
  endtask

  task automatic expect_sleep(string what);
    bit acked;
    ask_sleep(6, acked);
    if (!acked) begin
      fail($sformatf("no sleep_ack %s", what));
    end
  endtask

  // Wait until a layer's line is granted and its beats are held north
  task automatic wait_granted(string what);
    int waited;
    waited = 0;
    while (!(waiting.size() == 0 && planned.size() > 0 && tpc_scoreboard::pending_beats() > 0)) begin
      cycles(1);
      waited = waited + 1;
      if (waited >= 200) begin
        abort($sformatf("%s: no line granted after 200 cycles", what));
      end
    end
  endtask

  task automatic run_sleep_owed();
    descriptor_t tiled;
    descriptor_t packed_surface;
    line_t header_line;
    bit acked;
    longint unsigned acks_before;
    longint unsigned declines_before;
    tiled = tiled_surface(TILED_BASE, 512);
    packed_surface = compressed_surface(BODY_BASE, 64, HEADER_BASE);
    write_headers(packed_surface, 0, 64 * 4, 3);
    grant_delay_max = 1;
    beat_latency_max = 1;

    // sleep with nothing taken
    load_layer(0, tiled);
    load_layer(1, tiled);
    expect_sleep("with nothing owed");

    // one line owed, its beats held north, then at the layer port
    for (int layer = 0; layer < 2; layer++) begin
      hold_beats = 1;
      queue_span(layer, 4 * layer, 8, 1);
      wait_granted($sformatf("layer %0d line", layer));
      cycles(4);
      expect_decline($sformatf("with layer %0d's beats held north", layer));
      cycles(4);
      expect_decline($sformatf("again with layer %0d's beats held north", layer));
      note($sformatf("layer %0d: sleep declined while its line's beats are held north", layer));

      response_block[layer] = 1;
      hold_beats = 0;
      while (!north_quiet() || layer_rsp_valid[layer] !== 1'b1) begin
        cycles(1);
      end
      cycles(4);
      expect_decline($sformatf("with layer %0d's beat held by rsp_ready", layer));
      note($sformatf("layer %0d: sleep declined while rsp_ready holds its beat", layer));

      response_block[layer] = 0;
      wait_quiet(400, $sformatf("layer %0d beats after the sleep handshakes", layer));
      expect_sleep($sformatf("after layer %0d's beats were delivered", layer));
      note($sformatf("layer %0d: sleep acknowledged once its beats were delivered", layer));

      // serve spans after the handshake
      queue_span(layer, 8, 32, 4);
      queue_span(1 - layer, 12, 40, 4);
      wait_quiet(2000, $sformatf("spans after layer %0d's sleep", layer));
    end

    // ask at each point of a span's life: a tiled span, and a compressed
    // one whose header line reads back with an error, so that a lone error
    // beat is owed after every line has come back
    header_line = packed_surface.header + 34'd2;
    set_line_error(header_line, 2'b01, 2'b10);
    for (int compressed = 0; compressed < 2; compressed++) begin
      acks_before = sleep_acks;
      declines_before = sleep_declines;
      load_layer(0, compressed ? packed_surface : tiled);
      for (int offset = 0; offset < 32; offset++) begin
        queue_span(0, 0, compressed ? 8 : 16, 1);
        wait_taken(0, spans_taken[0] + 1, 200, "span before sleep_req");
        cycles(offset);
        ask_sleep(2, acked);
        wait_quiet(400, $sformatf("span after sleep_req (%0s, offset %0d)",
                                  compressed ? "header error" : "tiled", offset));
        expect_sleep($sformatf("after the span at offset %0d was delivered", offset));
      end
      note($sformatf("%0s spans: sleep_req at 32 points and after each, %0d acknowledged, %0d declined",
                     compressed ? "header error" : "tiled", sleep_acks - acks_before,
                     sleep_declines - declines_before));
    end
    clear_line_error(header_line);

    // clear the sticky error of the erred header
    load_layer(0, tiled);
    queue_span(0, 0, 48, 8);
    queue_span(1, 4, 48, 8);
    wait_quiet(2000, "spans after the sleep trials");
    note($sformatf("%0d sleep acknowledgements, %0d declines", sleep_acks, sleep_declines));
  endtask

  // Stop a run that hangs
  initial begin
    #(200us);
    fail("watchdog: run still going after 200 us");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    sleep_req = 1'b0;
    cfg_valid = 1'b0;
    cfg_layer = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;
    req_ready = 1'b0;
    gnt_valid = 1'b0;
    gnt_index = '0;
    gnt_retry = 1'b0;
    gnt_shared = 1'b0;
    ret_valid = 1'b0;
    ret_mask = 1'b0;
    ret_index = '0;
    ret_beat = 1'b0;
    ret_error = 1'b0;
    ret_data = '0;
    core_clock_running = 1;
    core_ports_live = 0;
    core_reset_window = 1;
    for (int layer = 0; layer < LAYERS; layer++) begin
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
    void'($value$plusargs("test=%s", test_name));
    begin
      longint unsigned value;
      if ($value$plusargs("seed=%d", value)) begin
        seed = value;
      end
    end
    note($sformatf("slice run %s, seed %0d", test_name, seed));
    cycles(2);
    slice_reset(4);
    case (test_name)
      "slice_traffic": run_slice_traffic();
      "grant_backlog": run_grant_backlog();
      "unused_words":  run_unused_words();
      "short_reset":   run_short_reset();
      "sleep_owed":    run_sleep_owed();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    cycles(20);
    if (err !== 2'b00) begin
      fail($sformatf("err %b at the end, with no error returned", err));
    end
    note($sformatf("%0d requests, %0d response beats checked, %0d cycles", requests_taken,
                   tpc_scoreboard::beats_checked, core_cycle));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
