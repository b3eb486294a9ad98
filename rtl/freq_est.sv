// Frequency estimate and table index of each bin from its phase advance since the stream's last frame.
module freq_est (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stream_start,
  input  logic [3:0]  stream_id,

  input  logic        vec_out_valid,
  input  logic [5:0]  vec_out_tag,
  input  logic [15:0] vec_out_mag,
  input  logic [15:0] vec_out_phase,

  output logic        est_valid,
  output logic [5:0]  est_index,
  output logic [15:0] est_mag,
  output logic [7:0]  est_idx,
  output logic [7:0]  est_res,

  output logic        ana_phase_mem_men,
  output logic        ana_phase_mem_wen,
  output logic [7:0]  ana_phase_mem_addr,
  output logic [63:0] ana_phase_mem_din,
  output logic [63:0] ana_phase_mem_bm,
  input  logic [63:0] ana_phase_mem_rd_data,

  input  logic        mem_clear,
  output logic        clear_done
);

  localparam int DELAY = 3;

  // STREAM
  logic [3:0] stream_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_reg <= '0;
    end else if (stream_start) begin
      stream_reg <= stream_id;
    end
  end

  // MEMORY CLEAR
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

  // PHASE MEMORY ACCESS
  // The word of a group is read when its first bin arrives and written when its last one does.
  // A bin arrives at most once per cycle, so the two never fall in the same cycle.
  logic        group_first;
  logic        group_last;
  logic        mem_men_reg;
  logic        mem_wen_reg;
  logic [7:0]  mem_addr_reg;
  logic [63:0] new_word_reg;   // phases of the current group, written back

  assign group_first = vec_out_valid & (vec_out_tag[1:0] == 2'd0);
  assign group_last = vec_out_valid & (vec_out_tag[1:0] == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men_reg <= 1'b0;
      mem_wen_reg <= 1'b0;
      mem_addr_reg <= '0;
    end else begin
      mem_men_reg <= clearing | group_first | group_last;
      mem_wen_reg <= clearing | group_last;
      mem_addr_reg <= clearing ? clear_addr_reg : {stream_reg, vec_out_tag[5:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (mem_clear) begin
      new_word_reg <= '0;
    end else if (vec_out_valid) begin
      // Yosys drops a write through a part-select whose offset is computed, so each lane is written by its own compare.
      for (int lane = 0; lane < 4; lane++) begin
        if (vec_out_tag[1:0] == lane[1:0]) begin
          new_word_reg[16*lane +: 16] <= vec_out_phase;
        end
      end
    end
  end

  assign ana_phase_mem_men = mem_men_reg;
  assign ana_phase_mem_wen = mem_wen_reg;
  assign ana_phase_mem_addr = mem_addr_reg;
  assign ana_phase_mem_din = new_word_reg;
  assign ana_phase_mem_bm = '1;

  // WAIT FOR THE STORED PHASES
  logic        wait_valid_reg [0:DELAY-1];
  logic [5:0]  wait_bin_reg   [0:DELAY-1];
  logic [15:0] wait_phase_reg [0:DELAY-1];
  logic [15:0] wait_mag_reg   [0:DELAY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < DELAY; s++) begin
        wait_valid_reg[s] <= 1'b0;
      end
    end else begin
      wait_valid_reg[0] <= vec_out_valid;
      for (int s = 1; s < DELAY; s++) begin
        wait_valid_reg[s] <= wait_valid_reg[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    wait_bin_reg[0] <= vec_out_tag;
    wait_phase_reg[0] <= vec_out_phase;
    wait_mag_reg[0] <= vec_out_mag;
    for (int s = 1; s < DELAY; s++) begin
      wait_bin_reg[s] <= wait_bin_reg[s-1];
      wait_phase_reg[s] <= wait_phase_reg[s-1];
      wait_mag_reg[s] <= wait_mag_reg[s-1];
    end
  end

  // PREVIOUS PHASE
  // The word arrives with the group's first bin and is kept for the other three.
  logic [5:0]  bin;
  logic        fresh_word;
  logic [63:0] old_word;
  logic [63:0] old_word_reg;
  logic [15:0] old_phase;

  assign bin = wait_bin_reg[DELAY-1];
  assign fresh_word = wait_valid_reg[DELAY-1] & (bin[1:0] == 2'd0);
  assign old_word = fresh_word ? ana_phase_mem_rd_data : old_word_reg;
  assign old_phase = old_word[16*bin[1:0] +: 16];

  always_ff @(posedge clk) begin
    if (fresh_word) begin
      old_word_reg <= ana_phase_mem_rd_data;
    end
  end

  // FREQUENCY AND INDEX
  logic signed [15:0] advance;     // wrap16(P - Q - 4096 k)
  logic signed [17:0] frequency;   // 1/1024 bin
  logic [7:0]         index;
  logic [7:0]         residual;

  assign advance = signed'(wait_phase_reg[DELAY-1] - old_phase - {bin[3:0], 12'd0});
  assign frequency = signed'({2'b00, bin, 10'd0}) + 18'(advance >>> 2);

  always_comb begin
    if (bin == 6'd0 || frequency < 0) begin
      index = 8'd0;
      residual = 8'd0;
    end else if (frequency >= 18'sd65280) begin
      index = 8'd255;
      residual = 8'd0;
    end else begin
      index = frequency[15:8];
      residual = frequency[7:0];
    end
  end

  // OUTPUT
  logic        est_valid_reg;
  logic [5:0]  est_index_reg;
  logic [15:0] est_mag_reg;
  logic [7:0]  est_idx_reg;
  logic [7:0]  est_res_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_valid_reg <= 1'b0;
    end else begin
      est_valid_reg <= wait_valid_reg[DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    est_index_reg <= bin;
    est_mag_reg <= wait_mag_reg[DELAY-1];
    est_idx_reg <= index;
    est_res_reg <= residual;
  end

  assign est_valid = est_valid_reg;
  assign est_index = est_index_reg;
  assign est_mag = est_mag_reg;
  assign est_idx = est_idx_reg;
  assign est_res = est_res_reg;

endmodule
