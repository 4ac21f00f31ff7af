// Staging buffer

module tpc_staging (
  input  logic         clk,
  input  logic         rst_n,

  // returned beat from the R register
  input  logic         write_valid,
  input  logic         write_beat,
  input  logic [7:0]   write_index,
  input  logic [255:0] write_data,

  // replay fetch
  input  logic         fetch_start,
  input  logic [7:0]   fetch_index,
  output logic [1:0]   fetched,
  output logic [255:0] replay_data0,
  output logic [255:0] replay_data1
);

  logic [7:0]       index_q;
  logic [1:0]       needed;
  logic [1:0]       bank_write;
  logic [1:0]       bank_read;
  logic [1:0]       reading;
  logic [1:0][255:0] bank_data;

  // Bank 0 holds beat 0 and bank 1 beat 1 of every entry. A returned beat
  // always writes; a replay reads a bank in a cycle that does not write it.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = write_valid & (write_beat == 1'(b));
    assign bank_read[b] = needed[b] & ~bank_write[b];

    tpc_ram_sp #(
      .WORDS(256),
      .BITS(256)
    ) u_ram (
      .clk(clk),
      .enable(bank_write[b] | bank_read[b]),
      .write(bank_write[b]),
      .addr(bank_write[b] ? write_index : index_q),
      .wdata(write_data),
      .rdata(bank_data[b])
    );
  end

  // fetch state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      needed <= 2'b00;
      reading <= 2'b00;
      fetched <= 2'b00;
    end else begin
      reading <= bank_read;
      if (fetch_start) begin
        needed <= 2'b11;
        fetched <= 2'b00;
      end else begin
        needed <= needed & ~bank_read;
        fetched <= fetched | reading;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      index_q <= fetch_index;
    end
  end

  // Copy the read word at once. A replay can wait many cycles for an idle
  // multicast cycle, and the macro output is not relied on to hold.
  always_ff @(posedge clk) begin
    if (reading[0]) begin
      replay_data0 <= bank_data[0];
    end
    if (reading[1]) begin
      replay_data1 <= bank_data[1];
    end
  end

endmodule
