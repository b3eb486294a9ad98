// TDM receiver with frame sync check and sample holding register.
module tdm_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tdm_fsync,
  input  logic [3:0]   tdm_din,
  output logic [255:0] samples,
  output logic         frame_toggle,
  output logic         sync_error_toggle,
  output logic [6:0]   bit_count,      // frame bit sampled at the last rising edge
  output logic         locked,
  output logic         tdm_ready
);

  // FRAME POSITION
  logic [6:0] position;
  logic       early_sync;
  logic       missing_sync;
  logic       frame_done;
  logic       sample_bit;

  assign position = tdm_fsync ? 7'd0 : bit_count + 7'd1;
  assign early_sync = tdm_fsync && locked && (bit_count != 7'd127);
  assign missing_sync = !tdm_fsync && locked && (bit_count == 7'd127);
  assign frame_done = !tdm_fsync && locked && (bit_count == 7'd126);
  assign sample_bit = (tdm_fsync || locked) && !position[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= 7'd0;
      locked <= 1'b0;
      sync_error_toggle <= 1'b0;
    end else begin
      if (early_sync || missing_sync) begin
        sync_error_toggle <= ~sync_error_toggle;
      end
      if (tdm_fsync) begin
        locked <= 1'b1;
        bit_count <= 7'd0;
      end else if (missing_sync) begin
        locked <= 1'b0;
      end else if (locked) begin
        bit_count <= position;
      end
    end
  end

  // LANE SHIFT REGISTERS
  // Only the upper 16 bits of each slot are shifted, so after a frame a lane
  // holds its four samples with slot 0 at the top.
  logic [63:0] lane_shift [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_shift[lane] <= 64'd0;
      end
    end else if (sample_bit) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_shift[lane] <= {lane_shift[lane][62:0], tdm_din[lane]};
      end
    end
  end

  // HOLDING REGISTER
  // The last data bit is sampled at bit 111, so the shift registers are
  // complete at the edge that samples bit 127.
  // The samples have no reset, so a TDM reset between a frame event and the
  // history write cannot turn a taken frame into zeros. The toggle qualifies them.
  always_ff @(posedge clk) begin
    if (frame_done) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int slot = 0; slot < 4; slot++) begin
          samples[16 * (4 * lane + slot) +: 16] <= lane_shift[lane][48 - 16 * slot +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_toggle <= 1'b0;
    end else if (frame_done) begin
      frame_toggle <= ~frame_toggle;
    end
  end

  // READY
  // Ready rises seven edges after reset, which also covers the settling of
  // the synchronizers in tdm_tx.
  logic [2:0] settle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 3'd0;
      tdm_ready <= 1'b0;
    end else begin
      if (settle_count != 3'd7) begin
        settle_count <= settle_count + 3'd1;
      end
      tdm_ready <= (settle_count == 3'd7);
    end
  end

endmodule
