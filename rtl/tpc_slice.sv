// Slice partition: two layers

module tpc_slice #(
  parameter int TRACKER_ENTRIES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // line requests and grants
  output logic         req_valid,
  input  logic         req_ready,
  output logic [33:0]  req_line,
  output logic         req_kind,
  input  logic         gnt_valid,
  input  logic [7:0]   gnt_index,
  input  logic         gnt_retry,
  input  logic         gnt_shared,

  // multicast returns
  input  logic         ret_valid,
  input  logic         ret_mask,
  input  logic [7:0]   ret_index,
  input  logic         ret_beat,
  input  logic         ret_error,
  input  logic [255:0] ret_data,

  // configuration, errors and sleep
  input  logic         cfg_valid,
  input  logic         cfg_layer,
  input  logic [2:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  output logic [1:0]   err,
  input  logic         sleep_req,
  output logic         sleep_ack,

  // layer 0
  input  logic         layer0_req_valid,
  output logic         layer0_req_ready,
  input  logic [11:0]  layer0_req_row,
  input  logic [9:0]   layer0_req_tile,
  input  logic [3:0]   layer0_req_count,
  output logic         layer0_rsp_valid,
  input  logic         layer0_rsp_ready,
  output logic [255:0] layer0_rsp_data,
  output logic         layer0_rsp_last,
  output logic         layer0_rsp_error,

  // layer 1
  input  logic         layer1_req_valid,
  output logic         layer1_req_ready,
  input  logic [11:0]  layer1_req_row,
  input  logic [9:0]   layer1_req_tile,
  input  logic [3:0]   layer1_req_count,
  output logic         layer1_rsp_valid,
  input  logic         layer1_rsp_ready,
  output logic [255:0] layer1_rsp_data,
  output logic         layer1_rsp_last,
  output logic         layer1_rsp_error
);

  logic              reset_n;
  logic [1:0]        desc_load;
  logic [1:0]        span_valid;
  logic [1:0]        span_accept;
  logic [1:0][9:0]   span_tile_row;
  logic [1:0][9:0]   span_tile;
  logic [1:0][3:0]   span_count;
  logic [1:0]        span_compressed;
  logic [1:0][33:0]  span_base;
  logic [1:0][19:0]  span_pitch;
  logic [1:0][33:0]  span_header_base;
  logic [1:0]        lookup_valid;
  logic [1:0][35:0]  lookup_number;
  logic [1:0]        lookup_grant;
  logic [1:0]        result_valid;
  logic              result_hit;
  logic [33:0]       result_header;
  logic              fill_done;
  logic [33:0]       fill_line;
  logic              fill_error;
  logic              fill_forward;
  logic [3:0][33:0]  fill_headers;
  logic [1:0]        item_valid;
  logic [1:0][1:0]   item_kind;
  logic [1:0][33:0]  item_line;
  logic [1:0]        item_last;
  logic [1:0]        item_accept;
  logic [1:0]        walker_idle;
  logic              alloc_valid;
  logic              alloc_buffer;
  logic [33:0]       alloc_line;
  logic              alloc_stale;
  logic              header_valid;
  logic [1:0]        header_buffers;
  logic              header_beat;
  logic [67:0]       header_data;
  logic              header_error;
  logic [1:0]        header_shared;
  logic [1:0]        buffer_busy;
  logic [1:0]        buffer_stale;
  logic              buffer_release;
  logic              slot_available;
  logic [5:0]        slot_free;
  logic [1:0][1:0]   slot_released;
  logic [1:0]        queue_pop;
  logic              push_valid;
  logic              push_layer;
  logic [5:0]        push_slot;
  logic              push_last;
  logic              push_error_only;
  logic              push_new;
  logic              push_merge;
  logic              write_valid;
  logic [5:0]        write_slot;
  logic              write_beat;
  logic              write_error;
  logic              write_final;
  logic [255:0]      write_data;
  logic [1:0]        rsp_valid;
  logic [1:0]        rsp_ready;
  logic [1:0][255:0] rsp_data;
  logic [1:0]        rsp_last;
  logic [1:0]        rsp_error;
  logic [1:0]        port_req_ready;
  logic              cache_idle;
  logic              tracker_idle;
  logic              reorder_idle;

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // control, descriptors and span input registers
  tpc_slice_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .reset_n(reset_n),
    .cfg_valid(cfg_valid),
    .cfg_layer(cfg_layer),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .port_req_valid({layer1_req_valid, layer0_req_valid}),
    .port_req_ready(port_req_ready),
    .port_req_row({layer1_req_row, layer0_req_row}),
    .port_req_tile({layer1_req_tile, layer0_req_tile}),
    .port_req_count({layer1_req_count, layer0_req_count}),
    .span_valid(span_valid),
    .span_accept(span_accept),
    .span_tile_row(span_tile_row),
    .span_tile(span_tile),
    .span_count(span_count),
    .span_compressed(span_compressed),
    .span_base(span_base),
    .span_pitch(span_pitch),
    .span_header_base(span_header_base),
    .desc_load(desc_load),
    .sleep_req(sleep_req),
    .sleep_ack(sleep_ack),
    .units_idle(&walker_idle && cache_idle && tracker_idle && reorder_idle)
  );

  assign layer0_req_ready = port_req_ready[0];
  assign layer1_req_ready = port_req_ready[1];

  // one walker a layer
  for (genvar layer = 0; layer < 2; layer++) begin : g_walker
    tpc_walker u_walker (
      .clk(clk),
      .rst_n(reset_n),
      .pin_rst_n(rst_n),
      .span_valid(span_valid[layer]),
      .span_accept(span_accept[layer]),
      .span_tile_row(span_tile_row[layer]),
      .span_tile(span_tile[layer]),
      .span_count(span_count[layer]),
      .span_compressed(span_compressed[layer]),
      .span_base(span_base[layer]),
      .span_pitch(span_pitch[layer]),
      .span_header_base(span_header_base[layer]),
      .lookup_valid(lookup_valid[layer]),
      .lookup_number(lookup_number[layer]),
      .lookup_grant(lookup_grant[layer]),
      .result_valid(result_valid[layer]),
      .result_hit(result_hit),
      .result_header(result_header),
      .fill_done(fill_done),
      .fill_line(fill_line),
      .fill_error(fill_error),
      .fill_forward(fill_forward),
      .fill_headers(fill_headers),
      .item_valid(item_valid[layer]),
      .item_kind(item_kind[layer]),
      .item_line(item_line[layer]),
      .item_last(item_last[layer]),
      .item_accept(item_accept[layer]),
      .idle(walker_idle[layer])
    );
  end

  // header cache shared by both walkers
  tpc_header_cache u_header_cache (
    .clk(clk),
    .rst_n(reset_n),
    .pin_rst_n(rst_n),
    .lookup_valid(lookup_valid),
    .lookup_number(lookup_number),
    .lookup_grant(lookup_grant),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_header(result_header),
    .invalidate(|desc_load),
    .alloc_valid(alloc_valid),
    .alloc_buffer(alloc_buffer),
    .alloc_line(alloc_line),
    .alloc_stale(alloc_stale),
    .beat_valid(header_valid),
    .beat_buffers(header_buffers),
    .beat_index(header_beat),
    .beat_headers(header_data),
    .beat_error(header_error),
    .beat_shared(header_shared),
    .buffer_busy(buffer_busy),
    .buffer_stale(buffer_stale),
    .buffer_release(buffer_release),
    .fill_done(fill_done),
    .fill_line(fill_line),
    .fill_error(fill_error),
    .fill_forward(fill_forward),
    .fill_headers(fill_headers),
    .idle(cache_idle)
  );

  // line tracker, north port registers and return match
  tpc_tracker #(.TRACKER_ENTRIES(TRACKER_ENTRIES)) u_tracker (
    .clk(clk),
    .rst_n(reset_n),
    .port_rst_n(rst_n),
    .item_valid(item_valid),
    .item_kind(item_kind),
    .item_line(item_line),
    .item_last(item_last),
    .item_accept(item_accept),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_line(req_line),
    .req_kind(req_kind),
    .gnt_valid(gnt_valid),
    .gnt_index(gnt_index),
    .gnt_retry(gnt_retry),
    .gnt_shared(gnt_shared),
    .ret_valid(ret_valid),
    .ret_mask(ret_mask),
    .ret_index(ret_index),
    .ret_beat(ret_beat),
    .ret_error(ret_error),
    .ret_data(ret_data),
    .invalidate(|desc_load),
    .buffer_busy(buffer_busy),
    .buffer_stale(buffer_stale),
    .buffer_release(buffer_release),
    .alloc_valid(alloc_valid),
    .alloc_buffer(alloc_buffer),
    .alloc_line(alloc_line),
    .alloc_stale(alloc_stale),
    .header_valid(header_valid),
    .header_buffers(header_buffers),
    .header_beat(header_beat),
    .header_data(header_data),
    .header_error(header_error),
    .header_shared(header_shared),
    .slot_available(slot_available),
    .slot_free(slot_free),
    .slot_released(slot_released),
    .queue_pop(queue_pop),
    .push_valid(push_valid),
    .push_layer(push_layer),
    .push_slot(push_slot),
    .push_last(push_last),
    .push_error_only(push_error_only),
    .push_new(push_new),
    .push_merge(push_merge),
    .write_valid(write_valid),
    .write_slot(write_slot),
    .write_beat(write_beat),
    .write_error(write_error),
    .write_final(write_final),
    .write_data(write_data),
    .idle(tracker_idle)
  );

  // reorder SRAMs and layer response ports
  tpc_reorder u_reorder (
    .clk(clk),
    .rst_n(reset_n),
    .port_rst_n(rst_n),
    .push_valid(push_valid),
    .push_layer(push_layer),
    .push_slot(push_slot),
    .push_last(push_last),
    .push_error_only(push_error_only),
    .push_new(push_new),
    .push_merge(push_merge),
    .slot_available(slot_available),
    .slot_free(slot_free),
    .slot_released(slot_released),
    .queue_pop(queue_pop),
    .write_valid(write_valid),
    .write_slot(write_slot),
    .write_beat(write_beat),
    .write_error(write_error),
    .write_final(write_final),
    .write_data(write_data),
    .error_clear(desc_load),
    .error(err),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .rsp_last(rsp_last),
    .rsp_error(rsp_error),
    .idle(reorder_idle)
  );

  assign rsp_ready = {layer1_rsp_ready, layer0_rsp_ready};
  assign layer0_rsp_valid = rsp_valid[0];
  assign layer0_rsp_data = rsp_data[0];
  assign layer0_rsp_last = rsp_last[0];
  assign layer0_rsp_error = rsp_error[0];
  assign layer1_rsp_valid = rsp_valid[1];
  assign layer1_rsp_data = rsp_data[1];
  assign layer1_rsp_last = rsp_last[1];
  assign layer1_rsp_error = rsp_error[1];

endmodule
