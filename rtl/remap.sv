// Table remap of the source bins into target bins, and the synthesis phase of every target bin.
module remap (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stream_start,
  input  logic [3:0]  stream_id,

  input  logic        est_valid,
  input  logic [5:0]  est_index,
  input  logic [15:0] est_mag,
  input  logic [7:0]  est_idx,
  input  logic [7:0]  est_res,

  output logic        rot_valid,
  output logic [5:0]  rot_tag,
  output logic [15:0] rot_mag,
  output logic [15:0] rot_phase,

  input  logic        tbl_req,
  input  logic        tbl_write,
  input  logic [11:0] tbl_entry,
  input  logic [15:0] tbl_wdata,
  output logic        tbl_ack,
  output logic [15:0] tbl_rdata,

  output logic        table_mem0_men,
  output logic        table_mem0_wen,
  output logic [8:0]  table_mem0_addr,
  output logic [63:0] table_mem0_din,
  output logic [63:0] table_mem0_bm,
  input  logic [63:0] table_mem0_rd_data,

  output logic        table_mem1_men,
  output logic        table_mem1_wen,
  output logic [8:0]  table_mem1_addr,
  output logic [63:0] table_mem1_din,
  output logic [63:0] table_mem1_bm,
  input  logic [63:0] table_mem1_rd_data,

  output logic        syn_phase_mem_men,
  output logic        syn_phase_mem_wen,
  output logic [7:0]  syn_phase_mem_addr,
  output logic [63:0] syn_phase_mem_din,
  output logic [63:0] syn_phase_mem_bm,
  input  logic [63:0] syn_phase_mem_rd_data,

  input  logic        mem_clear,
  output logic        clear_done
);

  localparam int LOOKUP = 3;   // table address register to read data

  // STREAM
  logic [3:0] stream_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_reg <= '0;
    end else if (stream_start) begin
      stream_reg <= stream_id;
    end
  end

  // TABLE WORDS OF A BIN
  // Entries idx and idx + 1 always sit in one word of each memory. An odd group at the top of
  // the stream (idx 252 to 255) keeps table_mem0 on the stream's last word, because idx 255
  // carries no residual and the second entry is never weighted.
  logic [5:0] est_group;
  logic [4:0] even_word;
  logic [4:0] odd_word;

  assign est_group = est_idx[7:2];
  assign odd_word = est_group[5:1];

  always_comb begin
    if (!est_group[0] || est_group[5:1] == 5'd31) begin
      even_word = est_group[5:1];
    end else begin
      even_word = est_group[5:1] + 5'd1;
    end
  end

  // TABLE PORT
  // Remap reads come first. A table access is taken in a cycle without a bin and one at a time.
  logic [3:0]  access_stream;
  logic [5:0]  access_group;
  logic [1:0]  access_lane;
  logic        access_grant;
  logic        access_odd_reg;
  logic [1:0]  access_lane_reg;
  logic [2:0]  access_read_wait_reg;
  logic        tbl_ack_reg;
  logic [15:0] tbl_rdata_reg;
  logic [63:0] access_word;

  assign access_stream = tbl_entry[11:8];
  assign access_group = tbl_entry[7:2];
  assign access_lane = tbl_entry[1:0];
  assign access_grant = tbl_req & ~est_valid & ~tbl_ack_reg & ~(|access_read_wait_reg);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read_wait_reg <= '0;
      tbl_ack_reg <= 1'b0;
    end else begin
      access_read_wait_reg <= {access_read_wait_reg[1:0], access_grant & ~tbl_write};
      tbl_ack_reg <= (access_grant & tbl_write) | access_read_wait_reg[2];
    end
  end

  always_ff @(posedge clk) begin
    if (access_grant) begin
      access_odd_reg <= access_group[0];
      access_lane_reg <= access_lane;
    end
  end

  assign access_word = access_odd_reg ? table_mem1_rd_data : table_mem0_rd_data;

  always_ff @(posedge clk) begin
    if (access_read_wait_reg[2]) begin
      tbl_rdata_reg <= access_word[16*access_lane_reg +: 16];
    end
  end

  assign tbl_ack = tbl_ack_reg;
  assign tbl_rdata = tbl_rdata_reg;

  // TABLE MEMORY CONTROLS
  logic       grant_even;
  logic       grant_odd;
  logic [3:0] access_mask;

  assign grant_even = access_grant & ~access_group[0];
  assign grant_odd = access_grant & access_group[0];
  assign access_mask = 4'b0001 << access_lane;

  logic        table0_men_reg;
  logic        table0_wen_reg;
  logic [8:0]  table0_addr_reg;
  logic [15:0] table0_data_reg;
  logic [3:0]  table0_mask_reg;
  logic        table1_men_reg;
  logic        table1_wen_reg;
  logic [8:0]  table1_addr_reg;
  logic [15:0] table1_data_reg;
  logic [3:0]  table1_mask_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table0_men_reg <= 1'b0;
      table0_wen_reg <= 1'b0;
      table0_addr_reg <= '0;
      table1_men_reg <= 1'b0;
      table1_wen_reg <= 1'b0;
      table1_addr_reg <= '0;
    end else begin
      table0_men_reg <= est_valid | grant_even;
      table0_wen_reg <= grant_even & tbl_write;
      table0_addr_reg <= est_valid ? {stream_reg, even_word} : {access_stream, access_group[5:1]};
      table1_men_reg <= est_valid | grant_odd;
      table1_wen_reg <= grant_odd & tbl_write;
      table1_addr_reg <= est_valid ? {stream_reg, odd_word} : {access_stream, access_group[5:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (grant_even) begin
      table0_data_reg <= tbl_wdata;
      table0_mask_reg <= access_mask;
    end
    if (grant_odd) begin
      table1_data_reg <= tbl_wdata;
      table1_mask_reg <= access_mask;
    end
  end

  assign table_mem0_men = table0_men_reg;
  assign table_mem0_wen = table0_wen_reg;
  assign table_mem0_addr = table0_addr_reg;
  assign table_mem0_din = {4{table0_data_reg}};
  assign table_mem1_men = table1_men_reg;
  assign table_mem1_wen = table1_wen_reg;
  assign table_mem1_addr = table1_addr_reg;
  assign table_mem1_din = {4{table1_data_reg}};

  for (genvar lane = 0; lane < 4; lane++) begin : g_mask
    assign table_mem0_bm[16*lane +: 16] = {16{table0_mask_reg[lane]}};
    assign table_mem1_bm[16*lane +: 16] = {16{table1_mask_reg[lane]}};
  end

  // WAIT FOR THE TABLE
  logic        lookup_valid_reg [0:LOOKUP-1];
  logic [1:0]  lookup_lane_reg  [0:LOOKUP-1];
  logic        lookup_odd_reg   [0:LOOKUP-1];
  logic [7:0]  lookup_res_reg   [0:LOOKUP-1];
  logic [15:0] lookup_mag_reg   [0:LOOKUP-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < LOOKUP; s++) begin
        lookup_valid_reg[s] <= 1'b0;
      end
    end else begin
      lookup_valid_reg[0] <= est_valid;
      for (int s = 1; s < LOOKUP; s++) begin
        lookup_valid_reg[s] <= lookup_valid_reg[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    lookup_lane_reg[0] <= est_idx[1:0];
    lookup_odd_reg[0] <= est_idx[2];
    lookup_res_reg[0] <= est_res;
    lookup_mag_reg[0] <= est_mag;
    for (int s = 1; s < LOOKUP; s++) begin
      lookup_lane_reg[s] <= lookup_lane_reg[s-1];
      lookup_odd_reg[s] <= lookup_odd_reg[s-1];
      lookup_res_reg[s] <= lookup_res_reg[s-1];
      lookup_mag_reg[s] <= lookup_mag_reg[s-1];
    end
  end

  // PICK THE TWO ENTRIES
  logic [1:0]         pick_lane;
  logic [63:0]        own_word;
  logic [15:0]        next_first;
  logic [15:0]        low_entry;
  logic [15:0]        high_entry;
  logic               slope_valid_reg;
  logic signed [16:0] slope_reg;    // T[idx+1] - T[idx]
  logic [15:0]        slope_base_reg;
  logic [7:0]         slope_res_reg;
  logic [15:0]        slope_mag_reg;

  assign pick_lane = lookup_lane_reg[LOOKUP-1];
  assign own_word = lookup_odd_reg[LOOKUP-1] ? table_mem1_rd_data : table_mem0_rd_data;
  assign next_first = lookup_odd_reg[LOOKUP-1] ? table_mem0_rd_data[15:0] : table_mem1_rd_data[15:0];
  assign low_entry = own_word[16*pick_lane +: 16];

  always_comb begin
    case (pick_lane)
      2'd0: high_entry = own_word[31:16];
      2'd1: high_entry = own_word[47:32];
      2'd2: high_entry = own_word[63:48];
      default: high_entry = next_first;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_valid_reg <= 1'b0;
    end else begin
      slope_valid_reg <= lookup_valid_reg[LOOKUP-1];
    end
  end

  always_ff @(posedge clk) begin
    slope_reg <= signed'({1'b0, high_entry}) - signed'({1'b0, low_entry});
    slope_base_reg <= low_entry;
    slope_res_reg <= lookup_res_reg[LOOKUP-1];
    slope_mag_reg <= lookup_mag_reg[LOOKUP-1];
  end

  // INTERPOLATE
  logic               step_valid_reg;
  logic signed [24:0] step_reg;     // (T[idx+1] - T[idx]) * res + 128
  logic [15:0]        step_base_reg;
  logic [15:0]        step_mag_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid_reg <= 1'b0;
    end else begin
      step_valid_reg <= slope_valid_reg;
    end
  end

  always_ff @(posedge clk) begin
    step_reg <= slope_reg * signed'({1'b0, slope_res_reg}) + 25'sd128;
    step_base_reg <= slope_base_reg;
    step_mag_reg <= slope_mag_reg;
  end

  // TARGET
  // tgt stays between T[idx] and T[idx+1], so 16 bits hold it exactly.
  logic        target_valid_reg;
  logic [15:0] target_reg;
  logic [15:0] target_mag_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_valid_reg <= 1'b0;
    end else begin
      target_valid_reg <= step_valid_reg;
    end
  end

  always_ff @(posedge clk) begin
    target_reg <= step_base_reg + 16'(step_reg >>> 8);
    target_mag_reg <= step_mag_reg;
  end

  // SPLIT THE MAGNITUDE
  logic        split_valid_reg;
  logic [25:0] split_product_reg;   // A * fr
  logic [15:0] split_mag_reg;
  logic [5:0]  split_bin_reg;
  logic [9:0]  split_fraction_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid_reg <= 1'b0;
    end else begin
      split_valid_reg <= target_valid_reg;
    end
  end

  always_ff @(posedge clk) begin
    split_product_reg <= target_mag_reg * target_reg[9:0];
    split_mag_reg <= target_mag_reg;
    split_bin_reg <= target_reg[15:10];
    split_fraction_reg <= target_reg[9:0];
  end

  // ADDENDS
  // (A * (1024 - fr)) >> 10 equals A minus the ceiling of A * fr / 1024, so one product serves both.
  logic [15:0] lower_addend;   // u0
  logic [15:0] upper_addend;   // u1

  assign upper_addend = split_product_reg[25:10];
  assign lower_addend = split_mag_reg - upper_addend - 16'(split_product_reg[9:0] != 10'd0);

  // SYNTHESIS PASS SEQUENCE
  // Step 0 is the cycle after bin 63 arrives. Its accumulation ends in step 7, so bin b is read
  // from the accumulator in step 8 + b and its phase is advanced in step 9 + b. The phase word of
  // group g is read in step 4 g + 6 and written in step 4 g + 13, which keeps reads and writes of
  // the phase memory in different cycles.
  localparam logic [6:0] FIRST_STEP = 7'd8;
  localparam logic [6:0] LAST_STEP = FIRST_STEP + 7'd63;
  localparam logic [6:0] FIRST_READ = FIRST_STEP - 7'd3;
  localparam logic [6:0] LAST_READ = FIRST_READ + 7'd60;

  logic       pass_active_reg;
  logic [6:0] pass_step_reg;
  logic       computing;
  logic [5:0] bin;
  logic [5:0] read_ahead;
  logic       phase_read_issue;
  logic       phase_write_issue;
  logic       advancing_reg;   // a bin is in the phase advance
  logic [5:0] advance_bin_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active_reg <= 1'b0;
      pass_step_reg <= '0;
    end else if (est_valid && est_index == 6'd63) begin
      pass_active_reg <= 1'b1;
      pass_step_reg <= '0;
    end else if (pass_active_reg) begin
      pass_active_reg <= pass_step_reg != LAST_STEP;
      pass_step_reg <= pass_step_reg + 7'd1;
    end
  end

  assign computing = pass_active_reg & (pass_step_reg >= FIRST_STEP);
  assign bin = pass_step_reg[5:0] - FIRST_STEP[5:0];
  assign read_ahead = pass_step_reg[5:0] - FIRST_READ[5:0];
  assign phase_read_issue = pass_active_reg & (pass_step_reg >= FIRST_READ) & (pass_step_reg <= LAST_READ)
                          & (read_ahead[1:0] == 2'd0);
  assign phase_write_issue = advancing_reg & (advance_bin_reg[1:0] == 2'd3);

  // TARGET ACCUMULATOR
  logic [19:0] read_sum;
  logic [9:0]  read_fraction;
  logic        read_upper;
  logic        read_valid;
  logic        read_locked;

  remap_accumulator u_accumulator (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (stream_start),
    .add_valid     (split_valid_reg),
    .add_bin       (split_bin_reg),
    .add_lower     (lower_addend),
    .add_upper     (upper_addend),
    .add_fraction  (split_fraction_reg),
    .read_first    (pass_active_reg && pass_step_reg == FIRST_STEP - 7'd1),
    .read_next     (computing),
    .read_sum      (read_sum),
    .read_fraction (read_fraction),
    .read_upper    (read_upper),
    .read_valid    (read_valid),
    .read_locked   (read_locked)
  );

  // ACCUMULATOR READ REGISTER
  // The read multiplexer spans the whole accumulator, so its result is registered before the
  // phase adder and the rest of the pass follows one step later.
  logic [19:0] read_sum_reg;
  logic [9:0]  read_fraction_reg;
  logic        read_upper_reg;
  logic        read_valid_reg;
  logic        read_locked_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advancing_reg <= 1'b0;
    end else begin
      advancing_reg <= computing;
    end
  end

  always_ff @(posedge clk) begin
    advance_bin_reg <= bin;
    read_sum_reg <= read_sum;
    read_fraction_reg <= read_fraction;
    read_upper_reg <= read_upper;
    read_valid_reg <= read_valid;
    read_locked_reg <= read_locked;
  end

  // SYNTHESIS PHASE MEMORY
  logic       clearing;
  logic       clear_done_reg;
  logic [7:0] clear_addr_reg;

  assign clearing = mem_clear & ~clear_done_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_addr_reg <= '0;
      clear_done_reg <= 1'b0;
    end else if (!mem_clear) begin
      clear_addr_reg <= '0;
      clear_done_reg <= 1'b0;
    end else if (!clear_done_reg) begin
      clear_addr_reg <= clear_addr_reg + 8'd1;
      clear_done_reg <= clear_addr_reg == 8'd255;
    end
  end

  assign clear_done = clear_done_reg;

  logic        phase_men_reg;
  logic        phase_wen_reg;
  logic [7:0]  phase_addr_reg;
  logic [2:0]  phase_read_wait_reg;
  logic [63:0] old_phase_word_reg;
  logic [63:0] new_phase_word_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_men_reg <= 1'b0;
      phase_wen_reg <= 1'b0;
      phase_addr_reg <= '0;
      phase_read_wait_reg <= '0;
    end else begin
      phase_men_reg <= clearing | phase_read_issue | phase_write_issue;
      phase_wen_reg <= clearing | phase_write_issue;
      if (clearing) begin
        phase_addr_reg <= clear_addr_reg;
      end else if (phase_write_issue) begin
        phase_addr_reg <= {stream_reg, advance_bin_reg[5:2]};
      end else begin
        phase_addr_reg <= {stream_reg, read_ahead[5:2]};
      end
      phase_read_wait_reg <= {phase_read_wait_reg[1:0], phase_read_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (phase_read_wait_reg[2]) begin
      old_phase_word_reg <= syn_phase_mem_rd_data;
    end
  end

  assign syn_phase_mem_men = phase_men_reg;
  assign syn_phase_mem_wen = phase_wen_reg;
  assign syn_phase_mem_addr = phase_addr_reg;
  assign syn_phase_mem_din = new_phase_word_reg;
  assign syn_phase_mem_bm = '1;

  // PHASE ADVANCE
  // A splat's frequency is rebuilt from its fraction and the bin it was written to. The upper
  // bin of a locked pair sits half a turn from the bin below, which was computed in the cycle before.
  logic [15:0] frequency;
  logic [15:0] old_phase;
  logic [15:0] advanced_phase;
  logic [15:0] new_phase;
  logic [15:0] last_phase_reg;

  assign frequency = read_valid_reg ? {advance_bin_reg - 6'(read_upper_reg), read_fraction_reg}
                                    : {advance_bin_reg, 10'd0};
  assign old_phase = old_phase_word_reg[16*advance_bin_reg[1:0] +: 16];
  assign advanced_phase = old_phase + (frequency << 2);
  assign new_phase = read_locked_reg ? {~last_phase_reg[15], last_phase_reg[14:0]} : advanced_phase;

  always_ff @(posedge clk) begin
    if (advancing_reg) begin
      last_phase_reg <= new_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_clear) begin
      new_phase_word_reg <= '0;
    end else if (advancing_reg) begin
      // Yosys drops a write through a part-select whose offset is computed, so each lane is written by its own compare.
      for (int lane = 0; lane < 4; lane++) begin
        if (advance_bin_reg[1:0] == lane[1:0]) begin
          new_phase_word_reg[16*lane +: 16] <= new_phase;
        end
      end
    end
  end

  // ROTATION REQUEST
  logic        rot_valid_reg;
  logic [5:0]  rot_tag_reg;
  logic [15:0] rot_mag_reg;
  logic [15:0] rot_phase_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rot_valid_reg <= 1'b0;
    end else begin
      rot_valid_reg <= advancing_reg;
    end
  end

  always_ff @(posedge clk) begin
    rot_tag_reg <= advance_bin_reg;
    rot_mag_reg <= (read_sum_reg[19:16] != 4'd0) ? 16'hFFFF : read_sum_reg[15:0];
    rot_phase_reg <= new_phase;
  end

  assign rot_valid = rot_valid_reg;
  assign rot_tag = rot_tag_reg;
  assign rot_mag = rot_mag_reg;
  assign rot_phase = rot_phase_reg;

endmodule
