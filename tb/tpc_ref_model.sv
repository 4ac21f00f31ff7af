// Reference model of span mapping

package tpc_ref_model;

  timeunit 1ns;
  timeprecision 1ps;

  import tpc_tb_pkg::*;

  typedef line_t line_list_t[$];

  // Read one superblock header from the memory image
  function automatic logic [127:0] superblock_header(descriptor_t descriptor, longint unsigned number);
    line_t header_line;
    logic [511:0] content;
    header_line = descriptor.header + line_t'(number >> 2);
    content = line_content(header_line);
    return content[128*number[1:0] +: 128];
  endfunction

  function automatic longint unsigned header_number(descriptor_t descriptor, span_t span, int index);
    return longint'(span.row >> 3) * longint'(descriptor.pitch) + longint'(span.tile) + longint'(index);
  endfunction

  // One line of a span's answer; a superblock whose header line came with
  // an error is answered as one line of zeros with the error
  typedef struct packed {
    line_t line;
    logic  header_error;
  } answer_t;

  typedef answer_t answer_list_t[$];

  // Map a span to its answer, in response order
  function automatic answer_list_t span_answer(descriptor_t descriptor, span_t span);
    answer_list_t answer;
    answer_t item;
    longint unsigned number;
    line_t header_line;
    logic [127:0] header;
    int size;
    for (int index = 0; index <= int'(span.count); index++) begin
      item.header_error = 1'b0;
      if (!descriptor.compressed) begin
        item.line = descriptor.base + line_t'(longint'(span.row >> 2) * longint'(descriptor.pitch))
                    + line_t'(span.tile) + line_t'(index);
        answer.push_back(item);
      end else begin
        number = header_number(descriptor, span, index);
        header_line = descriptor.header + line_t'(number >> 2);
        if (line_has_error(header_line)) begin
          item.line = header_line;
          item.header_error = 1'b1;
          answer.push_back(item);
        end else begin
          header = superblock_header(descriptor, number);
          size = int'(header[33:32]) + 1;
          for (int part = 0; part < size; part++) begin
            item.line = descriptor.base + line_t'(header[31:0]) + line_t'(part);
            answer.push_back(item);
          end
        end
      end
    end
    return answer;
  endfunction

  // Lines that a span reads for its answer
  function automatic line_list_t span_lines(descriptor_t descriptor, span_t span);
    answer_list_t answer;
    line_list_t lines;
    answer = span_answer(descriptor, span);
    foreach (answer[index]) begin
      if (!answer[index].header_error) begin
        lines.push_back(answer[index].line);
      end
    end
    return lines;
  endfunction

  // Header lines that a compressed span reads
  function automatic line_list_t span_header_lines(descriptor_t descriptor, span_t span);
    line_list_t lines;
    line_t line;
    longint unsigned number;
    if (descriptor.compressed) begin
      for (int index = 0; index <= int'(span.count); index++) begin
        number = header_number(descriptor, span, index);
        line = descriptor.header + line_t'(number >> 2);
        if (lines.size() == 0 || lines[lines.size() - 1] != line) begin
          lines.push_back(line);
        end
      end
    end
    return lines;
  endfunction

  function automatic logic [255:0] beat_data(line_t line, bit beat);
    logic [511:0] content;
    content = line_content(line);
    return beat ? content[511:256] : content[255:0];
  endfunction

endpackage
