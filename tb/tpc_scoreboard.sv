// Response scoreboard

package tpc_scoreboard;

  timeunit 1ns;
  timeprecision 1ps;

  import tpc_tb_pkg::*;
  import tpc_ref_model::*;

  typedef struct packed {
    logic [255:0] data;
    line_t        line;
    logic         beat;
    logic         last;
    logic         error;
    logic         header_error;
    logic [63:0]  presented;
  } beat_t;

  beat_t expected[LAYERS][$];
  beat_t candidate[LAYERS][$];
  bit candidate_open[LAYERS];

  // Header lines as they were before a rewrite. A layer with either_headers
  // set may answer its next span from these or from memory as it is now,
  // which is what a replay of a header line from staging allows.
  logic [511:0] earlier_headers[line_t];
  bit either_headers[LAYERS];
  bit candidate_earlier[LAYERS];
  bit answered_from_earlier[LAYERS];

  // expected rsp_error of a line at one layer, where a test knows which read
  // serves it; the key is {layer, line}
  bit error_override[logic [36:0]];

  // layers that took a beat with rsp_error since the last clear
  bit [LAYERS-1:0] error_layers = '0;
  longint unsigned beats_checked = 0;
  longint unsigned error_beats_checked = 0;

  typedef beat_t beat_list_t[$];

  // Expand a span into its expected beats
  function automatic beat_list_t span_beats(int layer, descriptor_t descriptor, span_t span,
                                            longint unsigned presented);
    answer_list_t answer;
    beat_list_t beats;
    beat_t item;
    answer = span_answer(descriptor, span);
    for (int index = 0; index < answer.size(); index++) begin
      for (int beat = 0; beat < 2; beat++) begin
        item.line = answer[index].line;
        item.beat = beat[0];
        item.header_error = answer[index].header_error;
        if (answer[index].header_error) begin
          item.data = '0;
          item.error = 1'b1;
        end else begin
          item.data = beat_data(answer[index].line, beat[0]);
          item.error = line_has_error(answer[index].line);
          if (error_override.exists({3'(layer), answer[index].line})) begin
            item.error = error_override[{3'(layer), answer[index].line}];
          end
        end
        item.last = (index == answer.size() - 1) && (beat == 1);
        item.presented = presented;
        beats.push_back(item);
      end
    end
    return beats;
  endfunction

  // Expand a span with the earlier header lines in the memory image
  function automatic beat_list_t earlier_span_beats(int layer, descriptor_t descriptor, span_t span,
                                                    longint unsigned presented);
    logic [511:0] current[line_t];
    beat_list_t beats;
    foreach (earlier_headers[line]) begin
      if (line_image.exists(line)) begin
        current[line] = line_image[line];
      end
      line_image[line] = earlier_headers[line];
    end
    beats = span_beats(layer, descriptor, span, presented);
    foreach (earlier_headers[line]) begin
      if (current.exists(line)) begin
        line_image[line] = current[line];
      end else begin
        line_image.delete(line);
      end
    end
    return beats;
  endfunction

  // Record a span taken at a layer port
  function automatic void accept(int layer, span_t span, longint unsigned presented);
    beat_list_t beats;
    if (!layer_descriptor[layer].enable) begin
      fail($sformatf("layer %0d took a span while its descriptor is disabled", layer));
    end
    if (either_headers[layer]) begin
      if (expected[layer].size() != 0 || candidate_open[layer] || layer_has_candidate[layer]) begin
        fail($sformatf("bench: layer %0d took a span open to either headers behind another", layer));
      end
      candidate[layer] = earlier_span_beats(layer, layer_descriptor[layer], span, presented);
      candidate_open[layer] = 1;
      candidate_earlier[layer] = 1;
      either_headers[layer] = 0;
    end
    if (layer_has_candidate[layer]) begin
      if (expected[layer].size() != 0 || candidate_open[layer]) begin
        fail($sformatf("bench: layer %0d took a second span while its descriptor is open", layer));
      end
      candidate[layer] = span_beats(layer, layer_candidate[layer], span, presented);
      candidate_open[layer] = 1;
    end
    beats = span_beats(layer, layer_descriptor[layer], span, presented);
    foreach (beats[index]) begin
      expected[layer].push_back(beats[index]);
    end
  endfunction

  function automatic bit beat_matches(beat_t item, logic [255:0] data, logic last, logic error);
    if (error !== item.error || last !== item.last) begin
      return 0;
    end
    // the data of a line that came with an error is not specified, but a
    // superblock whose header line erred is a line of zeros
    if ((!item.error || item.header_error) && data !== item.data) begin
      return 0;
    end
    return 1;
  endfunction

  // Close an open descriptor on the first beat, keeping the candidate it matches
  function automatic void resolve_candidate(int layer, logic [255:0] data, logic last, logic error);
    bit first_matches;
    bit second_matches;
    first_matches = beat_matches(expected[layer][0], data, last, error);
    second_matches = beat_matches(candidate[layer][0], data, last, error);
    if (candidate_earlier[layer]) begin
      answered_from_earlier[layer] = !first_matches && second_matches;
      if (answered_from_earlier[layer]) begin
        expected[layer] = candidate[layer];
      end
      note($sformatf("layer %0d: span answered from the %s headers", layer,
                     answered_from_earlier[layer] ? "earlier" : "current"));
      candidate[layer].delete();
      candidate_open[layer] = 0;
      candidate_earlier[layer] = 0;
      return;
    end
    if (!first_matches && second_matches) begin
      expected[layer] = candidate[layer];
      layer_descriptor[layer] = layer_candidate[layer];
      note($sformatf("layer %0d: the core holds the new descriptor", layer));
    end else if (first_matches) begin
      note($sformatf("layer %0d: the core holds the old descriptor", layer));
    end
    candidate[layer].delete();
    candidate_open[layer] = 0;
    layer_has_candidate[layer] = 0;
  endfunction

  // Name the line near the expected one whose data a wrong beat carries
  function automatic string describe_data(line_t expected_line, logic [255:0] data);
    line_t line;
    logic [511:0] content;
    if (error_count > 12) begin
      return "";
    end
    for (int distance = 0; distance < 8192; distance++) begin
      for (int sign = 0; sign < 2; sign++) begin
        line = sign ? expected_line - line_t'(distance) : expected_line + line_t'(distance);
        content = line_content(line);
        if (content[255:0] === data) begin
          return $sformatf(" (beat 0 of line %09h)", line);
        end
        if (content[511:256] === data) begin
          return $sformatf(" (beat 1 of line %09h)", line);
        end
      end
    end
    foreach (reads_of_line[read_line]) begin
      content = line_content(read_line);
      if (content[255:0] === data) begin
        return $sformatf(" (beat 0 of line %09h)", read_line);
      end
      if (content[511:256] === data) begin
        return $sformatf(" (beat 1 of line %09h)", read_line);
      end
    end
    return " (no line read so far carries it)";
  endfunction

  // Check one response beat taken at a layer port in a core cycle
  function automatic void check(int layer, logic [255:0] data, logic last, logic error,
                                longint unsigned cycle);
    beat_t item;
    longint unsigned wait_cycles;
    beats_checked = beats_checked + 1;
    if ($isunknown({last, error})) begin
      fail($sformatf("layer %0d: rsp_last or rsp_error unknown", layer));
    end
    if (expected[layer].size() == 0) begin
      fail($sformatf("layer %0d: beat with no span outstanding (last %0b error %0b)", layer, last, error));
      return;
    end
    if (candidate_open[layer]) begin
      resolve_candidate(layer, data, last, error);
    end
    item = expected[layer].pop_front();
    if (error) begin
      error_layers[layer] = 1'b1;
      error_beats_checked = error_beats_checked + 1;
    end
    if (error !== item.error) begin
      fail($sformatf("layer %0d line %09h beat %0d: rsp_error %0b, expected %0b",
                     layer, item.line, item.beat, error, item.error));
    end
    if (last !== item.last) begin
      fail($sformatf("layer %0d line %09h beat %0d: rsp_last %0b, expected %0b",
                     layer, item.line, item.beat, last, item.last));
    end
    if ((!item.error || item.header_error) && data !== item.data) begin
      fail($sformatf("layer %0d line %09h beat %0d: data %064h, expected %064h%s",
                     layer, item.line, item.beat, data, item.data, describe_data(item.line, data)));
    end
    if (item.last) begin
      wait_cycles = cycle - item.presented;
      if (wait_cycles > longest_wait[layer]) begin
        longest_wait[layer] = wait_cycles;
      end
    end
  endfunction

  // Drop every expectation, as a core reset drops every span taken
  function automatic void flush();
    for (int layer = 0; layer < LAYERS; layer++) begin
      expected[layer].delete();
      candidate[layer].delete();
      candidate_open[layer] = 0;
      candidate_earlier[layer] = 0;
      either_headers[layer] = 0;
    end
  endfunction

  // Drop one layer's expectations, after a test has failed its answer
  function automatic void drop_layer(int layer);
    expected[layer].delete();
    candidate[layer].delete();
    candidate_open[layer] = 0;
    candidate_earlier[layer] = 0;
  endfunction

  function automatic int pending_beats();
    int total;
    total = 0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      total = total + expected[layer].size();
    end
    return total;
  endfunction

  function automatic int layer_pending_beats(int layer);
    return expected[layer].size();
  endfunction

endpackage
