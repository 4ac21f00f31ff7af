// Layer port driver and monitor

module tpc_layer_agent #(
  parameter int LAYER = 0
) (
  input  logic         clk,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [11:0]  req_row,
  output logic [9:0]   req_tile,
  output logic [3:0]   req_count,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic [255:0] rsp_data,
  input  logic         rsp_last,
  input  logic         rsp_error
);

  import tpc_tb_pkg::*;

  logic [63:0] random_state;
  bit presenting;
  request_t current;
  longint unsigned presented_cycle;
  bit beat_held;
  logic [257:0] held_beat;
  bit request_pending;
  bit response_pending;
  bit taken_before;
  longint unsigned last_take_cycle;

  initial begin
    random_state = 64'h0;
    presenting = 0;
    current = '0;
    presented_cycle = 0;
    beat_held = 0;
    held_beat = '0;
    request_pending = 0;
    response_pending = 0;
    req_valid = 1'b0;
    req_row = '0;
    req_tile = '0;
    req_count = '0;
    rsp_ready = 1'b0;
  end

  // Drive and sample at the falling edge; a handshake seen here is taken
  // at the next rising edge of the core clock.
  always @(negedge clk) begin
    if (random_state == 0) begin
      random_state = stream_seed(16 + LAYER);
    end

    // a power-up takes back the span on offer
    if (!core_ports_live) begin
      presenting = 0;
    end

    // present the next span
    if (!presenting && request_queue[LAYER].size() > 0) begin
      if (request_queue[LAYER][0].start_cycle <= core_cycle) begin
        if (request_gap_percent[LAYER] == 0 || draw(random_state, 100) >= request_gap_percent[LAYER]) begin
          current = request_queue[LAYER].pop_front();
          presenting = 1;
          presented_cycle = core_cycle;
        end
      end
    end
    req_valid = presenting;
    layer_presenting[LAYER] = presenting;
    req_row = current.span.row;
    req_tile = current.span.tile;
    req_count = current.span.count;

    // choose the response ready
    rsp_ready = 1'b1;
    if (response_block[LAYER] || core_cycle < response_block_until[LAYER]) begin
      rsp_ready = 1'b0;
    end else if (response_stall_percent[LAYER] > 0) begin
      if (draw(random_state, 100) < response_stall_percent[LAYER]) begin
        rsp_ready = 1'b0;
      end
    end

    if (core_clock_running && !core_reset_window) begin
      if ($isunknown({req_ready, rsp_valid})) begin
        fail($sformatf("layer %0d: req_ready or rsp_valid unknown", LAYER));
      end
    end

    // a held beat must not change
    if (beat_held && !core_reset_window) begin
      if (rsp_valid !== 1'b1 || {rsp_data, rsp_last, rsp_error} !== held_beat) begin
        fail($sformatf("layer %0d: response beat changed or dropped before it was taken", LAYER));
      end
    end

    // handshakes that the next rising edge completes
    request_pending = core_ports_live && presenting && req_ready === 1'b1;
    if (request_pending) begin
      if (taken_before && core_cycle == last_take_cycle + 1) begin
        fail($sformatf("layer %0d took spans in two cycles in a row", LAYER));
      end
      taken_before = 1;
      last_take_cycle = core_cycle;
    end
    response_pending = core_ports_live && rsp_valid === 1'b1 && rsp_ready;
    beat_held = rsp_valid === 1'b1 && !rsp_ready;
    held_beat = {rsp_data, rsp_last, rsp_error};
  end

  // Record the handshakes at the rising edge, which a stopping core clock
  // may never give
  always @(posedge clk) begin
    if (drop_pending) begin
      request_pending = 0;
      response_pending = 0;
    end
    if (request_pending) begin
      tpc_scoreboard::accept(LAYER, current.span, presented_cycle);
      spans_taken[LAYER] = spans_taken[LAYER] + 1;
      presenting = 0;
      layer_presenting[LAYER] = 0;
      request_pending = 0;
    end
    if (response_pending) begin
      tpc_scoreboard::check(LAYER, held_beat[257:2], held_beat[1], held_beat[0]);
      beats_taken[LAYER] = beats_taken[LAYER] + 1;
      response_pending = 0;
    end
  end

endmodule
