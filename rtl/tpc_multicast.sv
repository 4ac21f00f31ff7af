// Multicast and replay

module tpc_multicast (
  input  logic         clk,
  input  logic         rst_n,

  // beat in the R register
  input  logic         beat_valid,
  input  logic         beat_known,
  input  logic [7:0]   beat_index,
  input  logic         beat_number,
  input  logic [3:0]   beat_mask,
  input  logic         beat_error,
  input  logic [255:0] beat_data,

  // next replay from the in-flight table
  input  logic         pick_valid,
  input  logic [7:0]   pick_index,
  input  logic [3:0]   pick_mask,
  input  logic         pick_error,
  output logic         pick_take,
  output logic         replay_busy,
  output logic [7:0]   replay_index,

  // staging fetch
  output logic         fetch_start,
  output logic [7:0]   fetch_index,
  input  logic [1:0]   fetched,
  input  logic [255:0] replay_data0,
  input  logic [255:0] replay_data1,

  output logic         replay_hold,

  // repeater above slices 0 and 1
  output logic         ret_west_valid,
  output logic [3:0]   ret_west_mask,
  output logic [7:0]   ret_west_index,
  output logic         ret_west_beat,
  output logic         ret_west_error,
  output logic [255:0] ret_west_data,

  // repeater above slices 2 and 3
  output logic         ret_east_valid,
  output logic [3:0]   ret_east_mask,
  output logic [7:0]   ret_east_index,
  output logic         ret_east_beat,
  output logic         ret_east_error,
  output logic [255:0] ret_east_data,

  output logic         busy,
  output logic [3:0]   slice_waiting
);

  logic         replay_active;
  logic         sent0;
  logic [5:0]   wait_count;
  logic [3:0]   replay_mask;
  logic         replay_error;
  logic         idle_slot;
  logic         send0;
  logic         send1;

  logic         center_valid;
  logic [3:0]   center_mask;
  logic [7:0]   center_index;
  logic         center_beat;
  logic         center_error;
  logic [255:0] center_data;

  logic         west_load;
  logic         east_load;
  logic         west_valid_q;
  logic         east_valid_q;

  // replay engine
  assign pick_take = pick_valid & ~replay_active;
  assign fetch_start = pick_take;
  assign fetch_index = pick_index;

  assign idle_slot = ~beat_valid;
  assign send0 = replay_active & ~sent0 & fetched[0] & idle_slot;
  assign send1 = replay_active & sent0 & fetched[1] & idle_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_active <= 1'b0;
      sent0 <= 1'b0;
      wait_count <= 6'd0;
    end else if (pick_take) begin
      replay_active <= 1'b1;
      sent0 <= 1'b0;
      wait_count <= 6'd0;
    end else if (replay_active) begin
      if (send0) begin
        sent0 <= 1'b1;
      end
      if (send1) begin
        replay_active <= 1'b0;
      end
      wait_count <= wait_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_take) begin
      replay_index <= pick_index;
      replay_mask <= pick_mask;
      replay_error <= pick_error;
    end
  end

  assign replay_busy = replay_active;

  // Every 64 cycles that a replay is still waiting, RREADY falls for two
  // cycles, which leaves the multicast register free for both beats.
  assign replay_hold = replay_active & ~send1 & (wait_count == 6'd63);

  // multicast register at the top centre, returned beats first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      center_valid <= 1'b0;
    end else if (beat_valid) begin
      center_valid <= beat_known;
    end else begin
      center_valid <= send0 | send1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      center_mask <= beat_mask;
      center_index <= beat_index;
      center_beat <= beat_number;
      center_error <= beat_error;
      center_data <= beat_data;
    end else if (send0 || send1) begin
      center_mask <= replay_mask;
      center_index <= replay_index;
      center_beat <= send1;
      center_error <= replay_error;
      center_data <= send1 ? replay_data1 : replay_data0;
    end
  end

  // repeaters, loaded only for a beat that one of their slices takes
  assign west_load = center_valid & (|center_mask[1:0]);
  assign east_load = center_valid & (|center_mask[3:2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid_q <= 1'b0;
      east_valid_q <= 1'b0;
    end else begin
      west_valid_q <= west_load;
      east_valid_q <= east_load;
    end
  end

  always_ff @(posedge clk) begin
    if (west_load) begin
      ret_west_mask <= center_mask;
      ret_west_index <= center_index;
      ret_west_beat <= center_beat;
      ret_west_error <= center_error;
      ret_west_data <= center_data;
    end
    if (east_load) begin
      ret_east_mask <= center_mask;
      ret_east_index <= center_index;
      ret_east_beat <= center_beat;
      ret_east_error <= center_error;
      ret_east_data <= center_data;
    end
  end

  assign ret_west_valid = west_valid_q & rst_n;
  assign ret_east_valid = east_valid_q & rst_n;

  assign busy = replay_active | center_valid | west_valid_q | east_valid_q;

  // slices owed a beat by the replay engine or a register on the way
  assign slice_waiting = ({4{replay_active}} & replay_mask)
                       | ({4{center_valid}} & center_mask)
                       | {2'b00, {2{west_valid_q}} & ret_west_mask[1:0]}
                       | {{2{east_valid_q}} & ret_east_mask[3:2], 2'b00};

endmodule
