// AHB-Lite master

module tpc_ahb_master (
  input  logic        clk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp,
  input  logic        power_up_request
);

  import tpc_tb_pkg::*;

  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [63:0] start;
    logic [31:0] number;
  } operation_t;

  operation_t queue[$];
  operation_t address_operation;
  operation_t data_operation;
  bit address_valid;
  bit data_valid;
  bit advance;
  bit waiting;
  int wait_states;
  logic [31:0] captured;
  int issued;
  int completed;
  logic [31:0] results[int];
  logic [31:0] pll_ctrl_written;
  longint unsigned fabric_cycle;

  initial begin
    address_operation = '0;
    data_operation = '0;
    address_valid = 0;
    data_valid = 0;
    advance = 0;
    waiting = 0;
    wait_states = 0;
    captured = '0;
    issued = 0;
    completed = 0;
    pll_ctrl_written = 32'h0000_8900;
    fabric_cycle = 0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // Queue one transfer, whose address phase starts no earlier than the
  // falling edge after fabric cycle start, and return its number
  function automatic int issue(bit write, logic [11:0] address, logic [31:0] data,
                               logic [2:0] size = 3'd2, logic [1:0] trans = 2'b10,
                               longint unsigned start = 0);
    operation_t operation;
    issued = issued + 1;
    operation.write = write;
    operation.address = address;
    operation.data = data;
    operation.size = size;
    operation.trans = trans;
    operation.start = start;
    operation.number = issued;
    queue.push_back(operation);
    return issued;
  endfunction

  task automatic wait_done(int number);
    while (completed < number) begin
      @(negedge clk);
    end
  endtask

  function automatic logic [31:0] result(int number);
    return results.exists(number) ? results[number] : 32'hDEAD_BEEF;
  endfunction

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    wait_done(issue(1, address, data));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    int number;
    number = issue(0, address, '0);
    wait_done(number);
    data = results[number];
    results.delete(number);
  endtask

  assign hready = hreadyout;

  // A power-up clears PLL_CTRL to EN = 0 and DIV = 137, so the PLL is not
  // locked after it (interface specification, power-up)
  always @(posedge power_up_request) begin
    pll_ctrl_written = 32'h0000_8900;
    pll_lock_read = 0;
  end

  always @(posedge clk) begin
    fabric_cycle = fabric_cycle + 1;
  end

  // Drive at the falling edge; an address phase and a data phase end at the
  // next rising edge when HREADYOUT is 1 now, and hold through wait states.
  always @(negedge clk) begin
    if (advance) begin
      if (data_valid) begin
        if (!data_operation.write) begin
          results[int'(data_operation.number)] = captured;
          // the bench's knowledge of the lock is the last PLL_STATUS read
          if (data_operation.address[11:2] == 10'h001 && !fabric_reset_window) begin
            pll_lock_read = (captured[0] === 1'b1);
          end
        end
        completed = int'(data_operation.number);
      end
      data_valid = address_valid;
      data_operation = address_operation;
      address_valid = 0;
    end
    if (!address_valid && queue.size() > 0) begin
      if (queue[0].start <= fabric_cycle) begin
        address_operation = queue.pop_front();
        address_valid = 1;
      end
    end

    hsel = address_valid;
    htrans = address_valid ? address_operation.trans : 2'b00;
    haddr = address_operation.address;
    hwrite = address_operation.write;
    hsize = address_operation.size;
    hwdata = data_valid ? data_operation.data : 32'h0;

    // HREADYOUT is 0 only in the data phase of a transfer whose address
    // phase ended at the first rising edge after the fabric reset, for one
    // cycle (interface specification, AHB-Lite port). Time 0 is left out,
    // because the first fall of fab_rst_n comes later in simulation.
    waiting = data_valid && data_operation.trans[1] && fabric_first_cycle;
    if (waiting) begin
      wait_states = wait_states + 1;
    end
    if ($realtime > 0.0 && hreadyout !== !waiting) begin
      fail($sformatf("HREADYOUT is %b, not %b", hreadyout, !waiting));
    end
    if (hresp !== 1'b0 && !fabric_reset_window) begin
      fail("HRESP is not OKAY");
    end
    advance = (hreadyout === 1'b1);
    captured = hrdata;
    if (advance && data_valid && !data_operation.write && $isunknown(hrdata) && !fabric_reset_window) begin
      fail($sformatf("HRDATA unknown reading %03h", data_operation.address));
    end

    // A PLL_CTRL write that the block takes and that clears EN or changes
    // DIV loses the lock (interface specification, loss of lock)
    if (advance && data_valid && data_operation.write && data_operation.address[11:2] == 10'h000
        && data_operation.size == 3'd2 && !fabric_reset_window) begin
      if (!data_operation.data[0] || data_operation.data[15:8] != pll_ctrl_written[15:8]) begin
        pll_lock_read = 0;
      end
      pll_ctrl_written = data_operation.data;
    end
  end

endmodule
