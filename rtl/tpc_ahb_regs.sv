// AHB-Lite register block

module tpc_ahb_regs (
  input  logic             clk,
  input  logic             arst_n,
  input  logic             rst_n,
  input  logic             power_up_n,

  // AHB-Lite
  input  logic             hsel,
  input  logic [11:0]      haddr,
  input  logic [1:0]       htrans,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic             hreadyout,
  output logic [31:0]      hrdata,
  output logic             hresp,

  // PLL
  output logic             pll_enable,
  output logic [7:0]       pll_divider,
  input  logic             pll_lock,

  // idle control
  output logic             gating_enable,
  output logic             access_toggle,

  // descriptors and commits
  output logic [7:0][89:0] descriptor,
  output logic [7:0]       commit,
  input  logic [7:0]       commit_pending,

  // status from the core
  input  logic [3:0]       status_asleep,
  input  logic             status_gated,
  input  logic             status_ready,
  input  logic [15:0]      status_dropped,
  input  logic [7:0]       error_set
);

  logic transfer;
  logic active_q;
  logic write_q;
  logic word_size_q;
  logic [9:0] addr_q;
  logic held;
  logic write;
  logic low_page;
  logic layer_page;
  logic [2:0] layer;
  logic [2:0] word;
  logic lock_synced;
  logic enable_q;
  logic [7:0] divider_q;
  logic gating_q;
  logic toggle_q;
  logic [7:0] error_q;
  logic [89:0] selected;
  logic [31:0] layer_data;
  logic [31:0] read_data;

  // take the address phase
  // The flag is cleared by the pin, not by the synchronized reset, so that a
  // transfer at the first edge after fab_rst_n rises is taken. Its release
  // is timed as recovery from the pin.
  assign transfer = hsel & htrans[1] & hready;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      active_q <= 1'b0;
    end else if (hready) begin
      active_q <= hsel & htrans[1];
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      write_q     <= hwrite;
      word_size_q <= hsize == 3'b010;
      addr_q      <= haddr[11:2];
    end
  end

  // decode the data phase
  // A transfer taken while the registers are still in reset waits in its
  // data phase until they leave it. The write is gated by the reset itself,
  // so a fabric reset that asserts during a data phase stops the write at
  // once.
  assign held       = active_q & ~rst_n;
  assign write      = active_q & write_q & word_size_q & rst_n;
  assign low_page   = addr_q[9:6] == 4'h0;
  assign layer_page = addr_q[9:6] == 4'h1;
  assign layer      = addr_q[5:3];
  assign word       = addr_q[2:0];

  // PLL control, cleared only at power-up
  // The divider's reset value 137 gives the 943.5 ps core clock.
  always_ff @(posedge clk) begin
    if (!power_up_n) begin
      enable_q  <= 1'b0;
      divider_q <= 8'd137;
    end else if (write && low_page && addr_q[5:0] == 6'h00) begin
      enable_q  <= hwdata[0];
      divider_q <= hwdata[15:8];
    end
  end

  tpc_sync u_lock_sync (
    .clk (clk),
    .d   (pll_lock),
    .q   (lock_synced)
  );

  // idle control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gating_q <= 1'b0;
    end else if (write && low_page && addr_q[5:0] == 6'h02) begin
      gating_q <= hwdata[0];
    end
  end

  // toggle on every access to wake the core, as its data phase ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_q <= 1'b0;
    end else if (active_q && hready) begin
      toggle_q <= ~toggle_q;
    end
  end

  // sticky errors, write one to clear
  // A status transfer that reports an error wins over a clear in the same
  // cycle, as the core still holds that error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q <= '0;
    end else if (write && low_page && addr_q[5:0] == 6'h04) begin
      error_q <= (error_q & ~hwdata[7:0]) | error_set;
    end else begin
      error_q <= error_q | error_set;
    end
  end

  // commits
  assign commit = (write && low_page && addr_q[5:0] == 6'h05) ? hwdata[7:0] : 8'b0;

  // layer descriptors
  for (genvar n = 0; n < 8; n++) begin : g_layer
    logic select;
    logic [1:0] ctrl;
    logic [31:0] base_lo;
    logic [1:0] base_hi;
    logic [19:0] pitch;
    logic [31:0] header_lo;
    logic [1:0] header_hi;

    assign select = write && layer_page && layer == 3'(n);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctrl      <= '0;
        base_lo   <= '0;
        base_hi   <= '0;
        pitch     <= '0;
        header_lo <= '0;
        header_hi <= '0;
      end else if (select) begin
        case (word)
          3'd0:    ctrl      <= hwdata[1:0];
          3'd1:    base_lo   <= hwdata;
          3'd2:    base_hi   <= hwdata[1:0];
          3'd3:    pitch     <= hwdata[19:0];
          3'd4:    header_lo <= hwdata;
          3'd5:    header_hi <= hwdata[1:0];
          default: ;
        endcase
      end
    end

    assign descriptor[n] = {header_hi, header_lo, pitch, base_hi, base_lo, ctrl};
  end

  // read a layer word
  assign selected = descriptor[layer];

  always_comb begin
    case (word)
      3'd0:    layer_data = {30'b0, selected[1:0]};
      3'd1:    layer_data = selected[33:2];
      3'd2:    layer_data = {30'b0, selected[35:34]};
      3'd3:    layer_data = {12'b0, selected[55:36]};
      3'd4:    layer_data = selected[87:56];
      3'd5:    layer_data = {30'b0, selected[89:88]};
      default: layer_data = 32'b0;
    endcase
  end

  // read any register
  always_comb begin
    read_data = 32'b0;
    if (layer_page) begin
      read_data = layer_data;
    end else if (low_page) begin
      case (addr_q[5:0])
        6'h00:   read_data = {16'b0, divider_q, 7'b0, enable_q};
        6'h01:   read_data = {31'b0, lock_synced};
        6'h02:   read_data = {31'b0, gating_q};
        6'h03:   read_data = {status_dropped, 7'b0, status_ready, 3'b0, status_gated, status_asleep};
        6'h04:   read_data = {24'b0, error_q};
        6'h05:   read_data = {24'b0, commit_pending};
        default: read_data = 32'b0;
      endcase
    end
  end

  // outputs
  assign hrdata        = read_data;
  assign hreadyout     = ~held;
  assign hresp         = 1'b0;
  assign pll_enable    = enable_q;
  assign pll_divider   = divider_q;
  assign gating_enable = gating_q;
  assign access_toggle = toggle_q;

endmodule
