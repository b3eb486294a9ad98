// Frame-event scheduler, memory clear and the core side of the TDM crossing.
module hop_sched (
  input  logic         clk,
  input  logic         rst_n,

  // TDM crossing
  input  logic         tdm_ready,
  input  logic         frame_toggle,
  input  logic         sync_error_toggle,
  input  logic         copy_toggle,
  output logic [255:0] out_samples,         // output holding register, stream s in bits 16s+15:16s
  output logic         out_toggle,
  output logic         core_ready,
  output logic         sync_error,

  // control
  input  logic [15:0]  stream_enable,
  input  logic         bist_active,
  input  logic         stats_clear,

  // frame sequence
  output logic         frame_event,
  output logic [6:0]   frame_count,
  output logic [31:0]  frame_total,
  output logic         overrun,
  output logic         ola_rc_start,
  input  logic         ola_rc_done,
  input  logic         rc_valid,
  input  logic [3:0]   rc_stream,
  input  logic [15:0]  rc_sample,
  output logic         hist_wr_start,
  input  logic         hist_wr_done,
  output logic         stream_start,
  output logic [3:0]   stream_id,
  output logic [6:0]   stream_frame,
  input  logic         stream_done,

  // memory clear
  output logic         mem_clear,
  input  logic         clear_done,

  // status
  output logic         busy,
  output logic [31:0]  frame_cycles,
  output logic [31:0]  hop_cycles,
  output logic         gate_fft,
  output logic         gate_cordic,
  output logic         gate_remap
);

  // TDM CROSSING
  logic       tdm_ready_sync;
  logic       frame_sync;
  logic       error_sync;
  logic       copy_sync;
  logic [1:0] frame_delay;
  logic [1:0] error_delay;
  logic [1:0] copy_delay;
  logic       frame_seen;
  logic       error_seen;
  logic       copy_seen;
  logic [2:0] settle_count;
  logic       settled;
  logic       partner_ready;
  logic       frame_arrived;
  logic       copy_arrived;

  sync2 #(
    .WIDTH (4)
  ) u_tdm_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({tdm_ready, frame_toggle, sync_error_toggle, copy_toggle}),
    .q     ({tdm_ready_sync, frame_sync, error_sync, copy_sync})
  );

  // The toggles pass two flops more than the ready level, so a TDM reset drops the level here before the cleared toggles arrive.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_delay <= '0;
      error_delay <= '0;
      copy_delay <= '0;
    end else begin
      frame_delay <= {frame_delay[0], frame_sync};
      error_delay <= {error_delay[0], error_sync};
      copy_delay <= {copy_delay[0], copy_sync};
    end
  end

  // Events are ignored for seven cycles after our own reset, three more than the toggle path needs to fill.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = &settle_count;
  assign partner_ready = tdm_ready_sync & settled;

  // Each seen register follows its toggle in every cycle. A change counts only while the partner is ready, which makes the copy rule.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_seen <= 1'b0;
      error_seen <= 1'b0;
      copy_seen <= 1'b0;
      sync_error <= 1'b0;
    end else begin
      frame_seen <= frame_delay[1];
      error_seen <= error_delay[1];
      copy_seen <= copy_delay[1];
      sync_error <= partner_ready & (error_delay[1] ^ error_seen);
    end
  end

  assign frame_arrived = partner_ready & (frame_delay[1] ^ frame_seen);
  assign copy_arrived = partner_ready & (copy_delay[1] ^ copy_seen);

  // EVENT SEQUENCE
  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_COPY_WAIT,
    SEQ_RC_RUN,
    SEQ_HIST_START,
    SEQ_HIST_RUN,
    SEQ_STREAM_PICK,
    SEQ_STREAM_PREP,
    SEQ_STREAM_RUN
  } seq_state_t;

  typedef enum logic [1:0] {
    CLEAR_IDLE,
    CLEAR_PREP,
    CLEAR_RUN
  } clear_state_t;

  seq_state_t   state;
  seq_state_t   state_next;
  clear_state_t clear_state;
  clear_state_t clear_next;
  logic         clear_pending;
  logic         clear_active;
  logic [1:0]   clear_guard;
  logic         cleared;
  logic         bist_active_last;
  logic         accept;
  logic         queued;
  logic         start_event;
  logic         second_stream;
  logic         stream_enabled;
  logic         copy_pending;
  logic [11:0]  copy_wait_count;
  logic         copy_given_up;
  logic         toggle_flip;

  // The cycle in which BIST ends already counts as clearing, so no frame slips in before the clear.
  assign clear_active = clear_pending | (clear_state != CLEAR_IDLE) | (bist_active_last & ~bist_active);
  assign accept = frame_arrived & core_ready & ~bist_active & ~clear_active;
  assign start_event = (state == SEQ_IDLE) & ~bist_active & (queued | accept);
  assign stream_enabled = stream_enable[{frame_count[2:0], second_stream}];
  assign toggle_flip = (state == SEQ_HIST_START);
  assign copy_given_up = &copy_wait_count;

  always_comb begin
    state_next = state;
    case (state)
      SEQ_IDLE: begin
        if (start_event) begin
          state_next = SEQ_COPY_WAIT;
        end
      end
      SEQ_COPY_WAIT: begin
        if (bist_active) begin
          state_next = SEQ_IDLE;
        end else if (!copy_pending || copy_given_up) begin
          state_next = SEQ_RC_RUN;
        end
      end
      SEQ_RC_RUN: begin
        if (ola_rc_done) begin
          state_next = SEQ_HIST_START;
        end
      end
      SEQ_HIST_START: begin
        state_next = SEQ_HIST_RUN;
      end
      SEQ_HIST_RUN: begin
        if (hist_wr_done) begin
          state_next = SEQ_STREAM_PICK;
        end
      end
      SEQ_STREAM_PICK: begin
        if (stream_enabled && !bist_active) begin
          state_next = SEQ_STREAM_PREP;
        end else if (second_stream) begin
          state_next = SEQ_IDLE;
        end
      end
      SEQ_STREAM_PREP: begin
        state_next = SEQ_STREAM_RUN;
      end
      SEQ_STREAM_RUN: begin
        if (stream_done) begin
          state_next = second_stream ? SEQ_IDLE : SEQ_STREAM_PICK;
        end
      end
      default: begin
        state_next = SEQ_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEQ_IDLE;
      second_stream <= 1'b0;
      queued <= 1'b0;
      overrun <= 1'b0;
      frame_event <= 1'b0;
      frame_count <= '0;
      frame_total <= '0;
    end else begin
      state <= state_next;

      if (state == SEQ_HIST_RUN) begin
        second_stream <= 1'b0;
      end else if (state == SEQ_STREAM_PICK && !(stream_enabled && !bist_active)) begin
        second_stream <= 1'b1;
      end else if (state == SEQ_STREAM_RUN && stream_done) begin
        second_stream <= 1'b1;
      end

      // one event waits behind a running sequence, a further one is lost
      if (bist_active) begin
        queued <= 1'b0;
      end else if (state == SEQ_IDLE) begin
        queued <= queued & accept;
      end else begin
        queued <= queued | accept;
      end
      overrun <= accept & ((state != SEQ_IDLE) | queued);

      frame_event <= start_event;
      if (start_event) begin
        frame_count <= frame_total[6:0];
        frame_total <= frame_total + 32'd1;
      end
    end
  end

  // step pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ola_rc_start <= 1'b0;
      hist_wr_start <= 1'b0;
      stream_start <= 1'b0;
      stream_id <= '0;
      stream_frame <= '0;
    end else begin
      ola_rc_start <= (state == SEQ_COPY_WAIT) & (state_next == SEQ_RC_RUN);
      hist_wr_start <= (state == SEQ_HIST_START);
      stream_start <= (state == SEQ_STREAM_PREP);
      if (state == SEQ_STREAM_PREP) begin
        stream_id <= {frame_count[2:0], second_stream};
        stream_frame <= frame_count;
      end
    end
  end

  // OUTPUT HOLDING REGISTER
  // The holding register has no reset, so a copy that tdm_tx takes across a core reset still carries the samples announced.
  // The toggle flips one cycle after the read-and-clear ends, so the last sample is in place before it.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      if (rc_valid && rc_stream == s[3:0]) begin
        out_samples[16*s +: 16] <= rc_sample;
      end
    end
  end

  // A TDM reset drops a copy still owed, because tdm_tx takes our toggle into its seen register while it resets.
  // The wait for a copy ends after 4095 cycles, longer than one frame, so a copy lost some other way cannot stall the schedule.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_toggle <= 1'b0;
      copy_pending <= 1'b0;
      copy_wait_count <= '0;
    end else begin
      if (state != SEQ_COPY_WAIT) begin
        copy_wait_count <= '0;
      end else if (!copy_given_up) begin
        copy_wait_count <= copy_wait_count + 12'd1;
      end
      out_toggle <= out_toggle ^ toggle_flip;
      if (!partner_ready) begin
        copy_pending <= 1'b0;
      end else if (toggle_flip) begin
        copy_pending <= 1'b1;
      end else if (copy_arrived) begin
        copy_pending <= 1'b0;
      end
    end
  end

  // MEMORY CLEAR
  always_comb begin
    clear_next = clear_state;
    case (clear_state)
      CLEAR_IDLE: begin
        if (clear_pending && state == SEQ_IDLE && !bist_active) begin
          clear_next = CLEAR_PREP;
        end
      end
      CLEAR_PREP: begin
        clear_next = CLEAR_RUN;
      end
      CLEAR_RUN: begin
        if (clear_done && clear_guard == 2'd3) begin
          clear_next = CLEAR_IDLE;
        end
      end
      default: begin
        clear_next = CLEAR_IDLE;
      end
    endcase
  end

  // The owners' clear_done is ignored for the first cycles of mem_clear, since it may still show the previous clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_state <= CLEAR_IDLE;
      clear_pending <= 1'b1;
      clear_guard <= '0;
      mem_clear <= 1'b0;
      cleared <= 1'b0;
      core_ready <= 1'b0;
      bist_active_last <= 1'b0;
    end else begin
      clear_state <= clear_next;
      bist_active_last <= bist_active;

      if (clear_state == CLEAR_PREP) begin
        clear_pending <= 1'b0;
      end else if (bist_active_last && !bist_active) begin
        clear_pending <= 1'b1;
      end

      if (clear_state != CLEAR_RUN) begin
        clear_guard <= '0;
      end else if (clear_guard != 2'd3) begin
        clear_guard <= clear_guard + 2'd1;
      end

      mem_clear <= (clear_next == CLEAR_RUN);

      if (clear_state == CLEAR_RUN && clear_next == CLEAR_IDLE) begin
        cleared <= 1'b1;
      end
      core_ready <= cleared & settled;
    end
  end

  assign busy = (state != SEQ_IDLE) | queued | clear_active;

  // CLOCK GATE ENABLES
  logic gate_on;

  // on from the cycle before a stream or clear starts until the cycle after it ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_on <= 1'b0;
    end else begin
      gate_on <= (state_next == SEQ_STREAM_PREP) | (state_next == SEQ_STREAM_RUN) | (state == SEQ_STREAM_RUN)
               | (clear_next == CLEAR_PREP) | (clear_next == CLEAR_RUN) | (clear_state == CLEAR_RUN);
    end
  end

  assign gate_fft = gate_on;
  assign gate_cordic = gate_on;
  assign gate_remap = gate_on;

  // STATISTICS
  logic [15:0] stream_length;
  logic [15:0] frame_max;
  logic [19:0] hop_count;
  logic [19:0] hop_max;
  logic        hop_end;
  logic        hop_done;

  assign hop_end = (state != SEQ_IDLE) & (state_next == SEQ_IDLE) & (frame_count[2:0] == 3'd7);

  // Counters saturate rather than wrap, so a stalled stream still reads as the longest.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_length <= '0;
      frame_max <= '0;
      hop_count <= '0;
      hop_max <= '0;
      hop_done <= 1'b0;
    end else begin
      if (state == SEQ_STREAM_PREP) begin
        stream_length <= '0;
      end else if (state == SEQ_STREAM_RUN && stream_length != 16'hFFFF) begin
        stream_length <= stream_length + 16'd1;
      end

      if (stats_clear) begin
        frame_max <= '0;
      end else if (state == SEQ_STREAM_RUN && stream_done && stream_length > frame_max) begin
        frame_max <= stream_length;
      end

      if (start_event && frame_total[2:0] == 3'd0) begin
        hop_count <= '0;
      end else if (state != SEQ_IDLE && hop_count != 20'hFFFFF) begin
        hop_count <= hop_count + 20'd1;
      end

      hop_done <= hop_end;
      if (stats_clear) begin
        hop_max <= '0;
      end else if (hop_done && hop_count > hop_max) begin
        hop_max <= hop_count;
      end
    end
  end

  assign frame_cycles = {16'd0, frame_max};
  assign hop_cycles = {12'd0, hop_max};

endmodule
