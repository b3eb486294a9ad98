// TDM transmitter launching on the falling edge of the bit clock.
module tdm_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [6:0]   bit_count,
  input  logic         locked,
  input  logic [255:0] out_samples,
  input  logic         out_toggle,
  input  logic         core_ready,
  output logic [3:0]   tdm_dout,
  output logic         copy_toggle
);

  // Every flop here, the synchronizers included, runs on the inverted bit
  // clock. The cell library has no falling-edge flop, and one inverter then
  // serves the whole unit.
  logic launch_clock;

  assign launch_clock = ~clk;

  // CORE CROSSING
  // The toggle runs two flops behind core_ready_sync, so a core reset drops
  // the ready level here before the cleared toggle arrives.
  logic       core_ready_sync;
  logic       out_toggle_sync;
  logic [1:0] out_toggle_delay;
  logic       out_toggle_late;
  logic       copy_seen;
  logic [2:0] settle_count;
  logic       settled;

  sync2 ready_sync (
    .clk   (launch_clock),
    .rst_n (rst_n),
    .d     (core_ready),
    .q     (core_ready_sync)
  );

  sync2 toggle_sync (
    .clk   (launch_clock),
    .rst_n (rst_n),
    .d     (out_toggle),
    .q     (out_toggle_sync)
  );

  assign out_toggle_late = out_toggle_delay[1];
  assign settled = &settle_count;

  // FRAME POSITION
  // bit_count is the bit the receiver sampled at the last rising edge, so this
  // edge launches bit_count + 1. A frame that the receiver starts without us
  // having launched its bit 0 follows a misplaced frame sync.
  logic [4:0] slot_bit;           // position within the slot of the bit launched now
  logic       frame_start;
  logic       started;
  logic       realigned;
  logic       active;
  logic       active_next;
  logic       take_samples;

  assign slot_bit = bit_count[4:0] + 5'd1;
  assign frame_start = locked && (bit_count == 7'd127);
  assign realigned = locked && (bit_count == 7'd0) && !started;
  assign take_samples = frame_start && settled && core_ready_sync && (out_toggle_late != copy_seen);

  always_comb begin
    if (frame_start) begin
      active_next = 1'b1;
    end else if (!locked || realigned) begin
      active_next = 1'b0;
    end else begin
      active_next = active;
    end
  end

  always_ff @(posedge launch_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_toggle_delay <= 2'b00;
      copy_seen <= 1'b0;
      copy_toggle <= 1'b0;
      settle_count <= 3'd0;
      started <= 1'b0;
      active <= 1'b0;
    end else begin
      out_toggle_delay <= {out_toggle_delay[0], out_toggle_sync};
      if (!settled) begin
        settle_count <= settle_count + 3'd1;
      end
      if (!settled || !core_ready_sync || take_samples) begin
        copy_seen <= out_toggle_late;
      end
      if (take_samples) begin
        copy_toggle <= ~copy_toggle;
      end
      started <= frame_start;
      active <= active_next;
    end
  end

  // LANE SHIFT REGISTERS
  // A frame without new samples keeps the old contents in the shift registers
  // and sends zeros through the carrying flag instead.
  logic [63:0] lane_shift [4];
  logic [63:0] lane_load [4];
  logic        carrying;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < 4; slot++) begin
        lane_load[lane][48 - 16 * slot +: 16] = out_samples[16 * (4 * lane + slot) +: 16];
      end
    end
  end

  always_ff @(posedge launch_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_shift[lane] <= 64'd0;
      end
      carrying <= 1'b0;
      tdm_dout <= 4'd0;
    end else begin
      if (frame_start) begin
        carrying <= take_samples;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (frame_start) begin
          tdm_dout[lane] <= take_samples && lane_load[lane][63];
          if (take_samples) begin
            lane_shift[lane] <= {lane_load[lane][62:0], 1'b0};
          end
        end else if (active_next && slot_bit < 5'd16) begin
          tdm_dout[lane] <= carrying && lane_shift[lane][63];
          lane_shift[lane] <= {lane_shift[lane][62:0], 1'b0};
        end else begin
          tdm_dout[lane] <= 1'b0;
        end
      end
    end
  end

endmodule
