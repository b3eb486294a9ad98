// March C- memory BIST on the nine SRAMs through their BIST ports.
module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_start,
  input  logic        scheduler_idle,
  output logic        bist_active,
  output logic        bist_hold,                   // functional enables off in every wrapper
  output logic        bist_done,
  output logic        bist_pass,
  output logic [8:0]  bist_fail,
  output logic        bist_en,
  output logic [8:0]  bist_men,
  output logic [8:0]  bist_wen,
  output logic [8:0]  bist_addr,
  output logic [63:0] bist_din,
  output logic [63:0] bist_bm,
  input  logic [63:0] bist_rd_data [0:8],
  output logic        bist_fft0_b_men,
  output logic        bist_fft0_b_wen,
  output logic        bist_fft1_b_men,
  output logic        bist_fft1_b_wen,
  input  logic [31:0] bist_fft0_b_rd_data,
  input  logic [31:0] bist_fft1_b_rd_data
);

  // Memory order: hist_mem, fft_buf0, fft_buf1, ana_phase_mem, syn_phase_mem, table_mem0, table_mem1, ola_mem0, ola_mem1
  localparam logic [8:0] DEEP = 9'b111100001;      // 512 words, the others have 256
  localparam logic [8:0] WIDE = 9'b111111001;      // 64-bit words, the fft buffers have 32

  // CONTROL
  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_WAIT,
    BIST_HOLD,
    BIST_ENTER,
    BIST_MARCH,
    BIST_DRAIN,
    BIST_LEAVE
  } bist_state_t;

  bist_state_t state;
  logic        bist_active_reg;          // BIST select, held at 1 in the bist mode
  logic        bist_en_reg;
  logic [2:0]  guard;
  logic [8:0]  fail_run;
  logic        march_end;

  // Each change of bist_en is kept two cycles clear of every enable, functional ones included through bist_hold.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BIST_IDLE;
      guard <= '0;
      bist_active_reg <= 1'b0;
      bist_hold <= 1'b0;
      bist_en_reg <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_fail <= '0;
    end else begin
      guard <= guard + 3'd1;
      case (state)
        BIST_IDLE: begin
          if (bist_start) begin
            bist_active_reg <= 1'b1;
            bist_done <= 1'b0;
            state <= BIST_WAIT;
          end
        end
        BIST_WAIT: begin
          if (scheduler_idle) begin
            bist_hold <= 1'b1;
            guard <= '0;
            state <= BIST_HOLD;
          end
        end
        BIST_HOLD: begin
          if (guard == 3'd1) begin
            bist_en_reg <= 1'b1;
            guard <= '0;
            state <= BIST_ENTER;
          end
        end
        BIST_ENTER: begin
          if (guard == 3'd1) begin
            state <= BIST_MARCH;
          end
        end
        BIST_MARCH: begin
          guard <= '0;
          if (march_end) begin
            state <= BIST_DRAIN;
          end
        end
        BIST_DRAIN: begin
          if (guard == 3'd5) begin
            bist_en_reg <= 1'b0;
            guard <= '0;
            state <= BIST_LEAVE;
          end
        end
        BIST_LEAVE: begin
          if (guard == 3'd1) begin
            bist_hold <= 1'b0;
            bist_active_reg <= 1'b0;
            bist_done <= 1'b1;
            bist_pass <= ~|fail_run;
            bist_fail <= fail_run;
            state <= BIST_IDLE;
          end
        end
        default: begin
          state <= BIST_IDLE;
        end
      endcase
    end
  end

  assign bist_active = bist_active_reg;
  assign bist_en = bist_en_reg;

  // MARCH SEQUENCE
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic [2:0] element;
  logic       second_op;
  logic [8:0] address;
  logic       two_ops;
  logic       descending;
  logic       next_descending;
  logic       op_write;
  logic       write_value;
  logic       read_value;
  logic       last_op;
  logic       last_address;
  logic       issue;

  assign issue = (state == BIST_MARCH);
  assign two_ops = (element != 3'd0) & (element != 3'd5);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign op_write = (element == 3'd0) | second_op;
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign last_op = ~two_ops | second_op;
  assign last_address = descending ? (address == 9'd0) : (address == 9'd511);
  assign march_end = issue & last_op & last_address & (element == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
    end else if (!issue) begin
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
    end else if (!last_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      if (last_address) begin
        element <= element + 3'd1;
        address <= next_descending ? 9'd511 : 9'd0;
      end else if (descending) begin
        address <= address - 9'd1;
      end else begin
        address <= address + 9'd1;
      end
    end
  end

  // BIST PORT REGISTERS
  logic       data_value;
  logic       expect_value;
  logic [8:0] read_check;
  logic [1:0] port_b_read;

  // The 256-word memories take only the lower half of each pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= '0;
      bist_wen <= '0;
      bist_addr <= '0;
      data_value <= 1'b0;
      expect_value <= 1'b0;
      read_check <= '0;
      port_b_read <= '0;
    end else begin
      for (int i = 0; i < 9; i++) begin
        bist_men[i] <= issue & (DEEP[i] | ~address[8]);
        bist_wen[i] <= issue & op_write;
        read_check[i] <= issue & ~op_write & (DEEP[i] | ~address[8]);
      end
      bist_addr <= address;
      data_value <= write_value;
      expect_value <= read_value;
      port_b_read[0] <= issue & (element == 3'd5) & ~address[8];
      port_b_read[1] <= issue & (element == 3'd5) & ~address[8];
    end
  end

  assign bist_din = {64{data_value}};
  assign bist_bm = '1;
  assign bist_fft0_b_men = port_b_read[0];
  assign bist_fft1_b_men = port_b_read[1];
  assign bist_fft0_b_wen = 1'b0;
  assign bist_fft1_b_wen = 1'b0;

  // COMPARE
  // Read data returns two cycles after the enable. Each word is reduced to byte flags in that cycle and the flags are ORed in the next.
  logic [8:0]       check_delay1;
  logic [8:0]       check_delay2;
  logic [8:0]       check_delay3;
  logic [1:0]       port_b_delay1;
  logic [1:0]       port_b_delay2;
  logic [1:0]       port_b_delay3;
  logic [1:0]       expect_delay;
  logic [7:0]       byte_error [0:8];
  logic [3:0]       port_b_error [0:1];
  logic [31:0]      port_b_data [0:1];

  assign port_b_data[0] = bist_fft0_b_rd_data;
  assign port_b_data[1] = bist_fft1_b_rd_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_delay1 <= '0;
      check_delay2 <= '0;
      check_delay3 <= '0;
      port_b_delay1 <= '0;
      port_b_delay2 <= '0;
      port_b_delay3 <= '0;
      expect_delay <= '0;
    end else begin
      check_delay1 <= read_check;
      check_delay2 <= check_delay1;
      check_delay3 <= check_delay2;
      port_b_delay1 <= port_b_read;
      port_b_delay2 <= port_b_delay1;
      port_b_delay3 <= port_b_delay2;
      expect_delay <= {expect_delay[0], expect_value};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 9; i++) begin
        byte_error[i] <= '0;
      end
      for (int j = 0; j < 2; j++) begin
        port_b_error[j] <= '0;
      end
    end else begin
      for (int i = 0; i < 9; i++) begin
        for (int k = 0; k < 8; k++) begin
          byte_error[i][k] <= (WIDE[i] || k < 4) && (bist_rd_data[i][8*k +: 8] != {8{expect_delay[1]}});
        end
      end
      for (int j = 0; j < 2; j++) begin
        for (int k = 0; k < 4; k++) begin
          port_b_error[j][k] <= (port_b_data[j][8*k +: 8] != {8{expect_delay[1]}});
        end
      end
    end
  end

  // A run's failures collect here and reach bist_fail only when the run ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_run <= '0;
    end else if (state == BIST_IDLE) begin
      fail_run <= '0;
    end else begin
      for (int i = 0; i < 9; i++) begin
        if (check_delay3[i] && |byte_error[i]) begin
          fail_run[i] <= 1'b1;
        end
      end
      if (port_b_delay3[0] && |port_b_error[0]) begin
        fail_run[1] <= 1'b1;
      end
      if (port_b_delay3[1] && |port_b_error[1]) begin
        fail_run[2] <= 1'b1;
      end
    end
  end

endmodule
