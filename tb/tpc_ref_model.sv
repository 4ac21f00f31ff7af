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

  // Map a span to its lines, in response order
  function automatic line_list_t span_lines(descriptor_t descriptor, span_t span);
    line_list_t lines;
    line_t line;
    longint unsigned number;
    logic [127:0] header;
    int size;
    for (int index = 0; index <= int'(span.count); index++) begin
      if (!descriptor.compressed) begin
        line = descriptor.base + line_t'(longint'(span.row >> 2) * longint'(descriptor.pitch))
               + line_t'(span.tile) + line_t'(index);
        lines.push_back(line);
      end else begin
        number = header_number(descriptor, span, index);
        header = superblock_header(descriptor, number);
        size = int'(header[33:32]) + 1;
        for (int part = 0; part < size; part++) begin
          line = descriptor.base + line_t'(header[31:0]) + line_t'(part);
          lines.push_back(line);
        end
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
