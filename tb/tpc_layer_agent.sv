// Layer port driver and monitor

// The agent is a layer pipe: clocked by the block's core_clk_out, it takes
// a handshake at a rising edge from the values that the ports held just
// before that edge, as a neighbour's flops do, and drives its own outputs at
// the falling edge, half a cycle after the edge, as a neighbour's flops do
// after their clock-to-output delay. A clock that stops gives no edge, so a
// handshake offered before the stop is never taken; when the clock starts
// again, the first edge samples the block in reset.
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

  // the block's outputs as they were just before each rising edge
  clocking port @(posedge clk);
    default input #1step;
    input req_ready, rsp_valid, rsp_data, rsp_last, rsp_error;
  endclocking

  logic [63:0] random_state;
  bit presenting;
  request_t current;
  longint unsigned presented_cycle;
  bit beat_held;
  logic [257:0] held_beat;
  bit taken_before;
  longint unsigned last_take_cycle;

  // bench state as it was at the falling edge before a rising edge, so that
  // the rising edge reads it in the same way in every simulator
  longint unsigned edge_cycle;
  bit edge_window;
  bit edge_running;

  initial begin
    random_state = 64'h0;
    presenting = 0;
    current = '0;
    presented_cycle = 0;
    beat_held = 0;
    held_beat = '0;
    taken_before = 0;
    last_take_cycle = 0;
    edge_cycle = 0;
    edge_window = 1;
    edge_running = 0;
    req_valid = 1'b0;
    req_row = '0;
    req_tile = '0;
    req_count = '0;
    rsp_ready = 1'b0;
  end

  // Take the handshakes at the rising edge
  always @(port) begin
    if (edge_running && !edge_window) begin
      if ($isunknown({port.req_ready, port.rsp_valid})) begin
        fail($sformatf("layer %0d: req_ready or rsp_valid unknown", LAYER));
      end
    end

    // a held beat must not change
    if (beat_held && !edge_window) begin
      if (port.rsp_valid !== 1'b1 || {port.rsp_data, port.rsp_last, port.rsp_error} !== held_beat) begin
        fail($sformatf("layer %0d: response beat changed or dropped before it was taken", LAYER));
      end
    end

    // request
    if (core_ports_live && presenting && port.req_ready === 1'b1) begin
      if (taken_before && edge_cycle == last_take_cycle + 1) begin
        fail($sformatf("layer %0d took spans in two cycles in a row", LAYER));
      end
      taken_before = 1;
      last_take_cycle = edge_cycle;
      tpc_scoreboard::accept(LAYER, current.span, presented_cycle);
      spans_taken[LAYER] = spans_taken[LAYER] + 1;
      presenting = 0;
      layer_presenting[LAYER] = 0;
    end

    // response
    beat_held = 0;
    if (port.rsp_valid === 1'b1) begin
      if (rsp_ready) begin
        if (core_ports_live) begin
          tpc_scoreboard::check(LAYER, port.rsp_data, port.rsp_last, port.rsp_error, edge_cycle);
          beats_taken[LAYER] = beats_taken[LAYER] + 1;
        end
      end else begin
        beat_held = 1;
        held_beat = {port.rsp_data, port.rsp_last, port.rsp_error};
      end
    end
  end

  // Drive at the falling edge
  always @(negedge clk) begin
    if (random_state == 0) begin
      random_state = stream_seed(16 + LAYER);
    end
    edge_cycle = core_cycle;
    edge_window = core_reset_window;
    edge_running = core_clock_running;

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

    // choose the response ready; a pipe held in reset takes nothing
    rsp_ready = 1'b1;
    if (!core_ports_live) begin
      rsp_ready = 1'b0;
    end else if (response_block[LAYER] || core_cycle < response_block_until[LAYER]) begin
      rsp_ready = 1'b0;
    end else if (response_stall_percent[LAYER] > 0) begin
      if (draw(random_state, 100) < response_stall_percent[LAYER]) begin
        rsp_ready = 1'b0;
      end
    end
  end

endmodule
