// Reset and clock monitor of the core ports

module tpc_port_monitor (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic [17:0] handshakes
);

  import tpc_tb_pkg::*;

  int core_edges_low;
  int core_edges_high;
  int fabric_edges_high;
  realtime last_core_edge;
  realtime first_change;
  realtime last_change;
  bit changed;
  bit arvalid_before;

  initial begin
    core_edges_low = 0;
    core_edges_high = 0;
    fabric_edges_high = 0;
    last_core_edge = 0.0;
    first_change = 0.0;
    last_change = 0.0;
    changed = 0;
    arvalid_before = 0;
  end

  always @(negedge core_rst_n) begin
    core_edges_low = 0;
    core_reset_window = 1;
  end

  always @(posedge core_rst_n) begin
    core_edges_high = 0;
    core_edges_low = 0;
  end

  always @(negedge fab_rst_n) begin
    fabric_reset_window = 1;
  end

  always @(posedge fab_rst_n) begin
    fabric_edges_high = 0;
  end

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    last_core_edge = $realtime;
    core_clock_edge = $realtime;
    if (!core_rst_n) begin
      core_edges_low = core_edges_low + 1;
    end else if (core_edges_high < 1000) begin
      core_edges_high = core_edges_high + 1;
    end
    core_reset_window = !core_rst_n || core_edges_high < 8 || lock_loss_window;
  end

  always @(posedge fab_clk) begin
    if (fab_rst_n && fabric_edges_high < 1000) begin
      fabric_edges_high = fabric_edges_high + 1;
    end
    fabric_reset_window = !fab_rst_n || fabric_edges_high < 3;
  end

  // test_mode is a strap: it selects the clock of the core and of
  // core_clk_out, so it may change only while core_rst_n is low and the
  // neighbours on core_clk_out are held in reset. Time 0 sets the pins'
  // first values and is no change.
  always @(test_mode) begin
    if ($realtime > 0.0 && (core_rst_n !== 1'b0 || core_ports_live)) begin
      fail($sformatf("test_mode changed to %b while core_rst_n is %b and the core-side neighbours are %s",
                     test_mode, core_rst_n, core_ports_live ? "out of reset" : "held in reset"));
    end
  end

  // record when the block's core outputs move
  always @(handshakes) begin
    if (!changed) begin
      first_change = $realtime;
    end
    last_change = $realtime;
    changed = 1;
  end

  always @(negedge core_clk) begin
    // in core reset from the fourth edge on, no port may offer a handshake,
    // but an AR on the port when the core entered reset stays until ARREADY
    if (!core_rst_n && core_edges_low >= 4 && handshakes[16:0] !== '0) begin
      fail($sformatf("handshake output active %0d edges into core reset (ARVALID RREADY req_ready[7:0] rsp_valid[7:0] = %018b)",
                     core_edges_low, handshakes));
    end
    if (!core_rst_n && core_edges_low >= 5 && handshakes[17] !== 1'b0 && !arvalid_before) begin
      fail($sformatf("ARVALID rose %0d edges into core reset", core_edges_low));
    end
    arvalid_before = handshakes[17] === 1'b1;

    // outputs move only at the bench's core clock edges, which shows that
    // the bench samples the ports in step with the block's core clock
    if (changed && core_rst_n && !core_reset_window) begin
      if (first_change != last_core_edge || last_change != last_core_edge) begin
        fail($sformatf("core port output moved at %0.3f ns, away from the core clock edge at %0.3f ns",
                       (first_change != last_core_edge) ? first_change : last_change, last_core_edge));
      end
    end
    changed = 0;
  end

endmodule
