// Window, FFT, split, merge and IFFT of one stream frame on a shared butterfly pipeline.
module fft_engine
  import nfc_constants_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stream_start,
  input  logic [3:0]  stream_id,
  input  logic [6:0]  stream_frame,

  output logic        hist_rd_en,
  output logic [3:0]  hist_rd_stream,
  output logic [4:0]  hist_rd_word,
  input  logic [63:0] hist_rd_data,

  output logic        bin_valid,
  output logic [5:0]  bin_index,
  output logic [15:0] bin_re,
  output logic [15:0] bin_im,

  input  logic        syn_valid,
  input  logic [5:0]  syn_index,
  input  logic [15:0] syn_re,
  input  logic [15:0] syn_im,

  output logic        time_valid,
  output logic [5:0]  time_index,
  output logic [15:0] time_even,
  output logic [15:0] time_odd,

  output logic        fft_buf0_a_men,
  output logic        fft_buf0_a_wen,
  output logic [7:0]  fft_buf0_a_addr,
  output logic [31:0] fft_buf0_a_din,
  output logic [31:0] fft_buf0_a_bm,
  input  logic [31:0] fft_buf0_a_rd_data,
  output logic        fft_buf0_b_men,
  output logic        fft_buf0_b_wen,
  output logic [7:0]  fft_buf0_b_addr,
  output logic [31:0] fft_buf0_b_din,
  output logic [31:0] fft_buf0_b_bm,
  input  logic [31:0] fft_buf0_b_rd_data,
  output logic        fft_buf1_a_men,
  output logic        fft_buf1_a_wen,
  output logic [7:0]  fft_buf1_a_addr,
  output logic [31:0] fft_buf1_a_din,
  output logic [31:0] fft_buf1_a_bm,
  input  logic [31:0] fft_buf1_a_rd_data,
  output logic        fft_buf1_b_men,
  output logic        fft_buf1_b_wen,
  output logic [7:0]  fft_buf1_b_addr,
  output logic [31:0] fft_buf1_b_din,
  output logic [31:0] fft_buf1_b_bm,
  input  logic [31:0] fft_buf1_b_rd_data,

  output logic        busy
);

  // PASSES AND OPERATIONS

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_LOAD,
    PASS_FFT,
    PASS_SPLIT,
    PASS_COLLECT,
    PASS_MERGE,
    PASS_IFFT
  } pass_t;

  typedef enum logic [2:0] {
    OP_WINDOW,
    OP_FORWARD,
    OP_INVERSE,
    OP_SPLIT,
    OP_MERGE,
    OP_COPY
  } op_t;

  typedef enum logic [1:0] {
    PAIR_READ,
    PAIR_SELF,
    PAIR_ZERO
  } pair_t;

  // One tag per issued read, carried alongside the data to the write stage
  typedef struct packed {
    logic       valid;
    op_t        op;
    logic       source;     // buffer read by ports a and b
    pair_t      pair;       // where the b word comes from
    logic [5:0] index;      // twiddle, bin, item or window group
    logic       write_a;
    logic       write_b;
    logic       target;     // buffer written
    logic [7:0] addr_a;
    logic [7:0] addr_b;
    logic       emit_bin;
    logic       emit_time;
  } tag_t;

  localparam int DEPTH = 6;

  localparam logic [7:0] AREA_Z = 8'h00;  // transform words
  localparam logic [7:0] AREA_Y = 8'h40;  // synthesis bins

  function automatic logic [5:0] bitrev6(input logic [5:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  function automatic logic [15:0] sat16(input logic signed [17:0] value);
    if (value > 18'sd32767) return 16'h7fff;
    if (value < -18'sd32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic signed [16:0] round15(input logic signed [32:0] value);
    return 17'((value + 33'sd16384) >>> 15);
  endfunction

  // SEQUENCER

  pass_t      pass;
  logic [2:0] stage;
  logic [5:0] count;
  logic       run;
  logic       pending;
  logic       y_done;
  logic [3:0] stream;
  logic [6:0] first_position;
  logic       pipe_empty;
  logic       issue;
  logic [5:0] last_count;
  tag_t       tag [DEPTH];

  always_comb begin
    pipe_empty = 1'b1;
    for (int i = 0; i < DEPTH; i++) begin
      if (tag[i].valid) pipe_empty = 1'b0;
    end
  end

  assign issue = run | (pending & pipe_empty);

  always_comb begin
    case (pass)
      PASS_LOAD:  last_count = 6'd32;
      PASS_SPLIT: last_count = 6'd63;
      PASS_MERGE: last_count = 6'd63;
      PASS_IFFT:  last_count = (stage == 3'd5) ? 6'd63 : 6'd31;
      default:    last_count = 6'd31;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= PASS_IDLE;
      stage <= 3'd0;
      count <= 6'd0;
      run <= 1'b0;
      pending <= 1'b0;
      y_done <= 1'b0;
      stream <= 4'd0;
      first_position <= 7'd0;
    end else begin
      if (syn_valid && syn_index == 6'd63) y_done <= 1'b1;

      if (pass == PASS_IDLE) begin
        if (stream_start) begin
          pass <= PASS_LOAD;
          pending <= 1'b1;
          y_done <= 1'b0;
          stream <= stream_id;
          first_position <= stream_frame + 7'd1;
        end
      end else if (pass == PASS_COLLECT) begin
        if (y_done) begin
          pass <= PASS_MERGE;
          pending <= 1'b1;
          y_done <= 1'b0;
        end
      end else if (issue) begin
        pending <= 1'b0;
        if (count == last_count) begin
          run <= 1'b0;
          count <= 6'd0;
          case (pass)
            PASS_LOAD: begin
              pass <= PASS_FFT;
              stage <= 3'd0;
              pending <= 1'b1;
            end
            PASS_FFT: begin
              if (stage == 3'd5) begin
                pass <= PASS_SPLIT;
              end else begin
                stage <= stage + 3'd1;
              end
              pending <= 1'b1;
            end
            PASS_SPLIT: begin
              pass <= PASS_COLLECT;
            end
            PASS_MERGE: begin
              pass <= PASS_IFFT;
              stage <= 3'd0;
              pending <= 1'b1;
            end
            default: begin
              if (stage == 3'd5) begin
                pass <= PASS_IDLE;
              end else begin
                stage <= stage + 3'd1;
                pending <= 1'b1;
              end
            end
          endcase
        end else begin
          run <= 1'b1;
          count <= count + 6'd1;
        end
      end
    end
  end

  // ISSUE

  logic [5:0] fly_a;
  logic [5:0] fly_b;
  logic [5:0] fly_twiddle;
  logic [5:0] mirror;
  logic [4:0] group;
  logic [3:0] read_en;            // buf0 a, buf0 b, buf1 a, buf1 b
  logic [7:0] read_addr [4];
  logic       hist_read;
  tag_t       issue_tag;

  assign mirror = 6'd0 - count;
  assign group = count[4:0] - 5'd1;

  // Butterfly a sits at position pos of its group, with a zero bit inserted at bit stage
  always_comb begin
    case (stage)
      3'd0: begin
        fly_a = {count[4:0], 1'b0};
        fly_twiddle = 6'd0;
      end
      3'd1: begin
        fly_a = {count[4:1], 1'b0, count[0]};
        fly_twiddle = {1'b0, count[0], 4'd0};
      end
      3'd2: begin
        fly_a = {count[4:2], 1'b0, count[1:0]};
        fly_twiddle = {1'b0, count[1:0], 3'd0};
      end
      3'd3: begin
        fly_a = {count[4:3], 1'b0, count[2:0]};
        fly_twiddle = {1'b0, count[2:0], 2'd0};
      end
      3'd4: begin
        fly_a = {count[4], 1'b0, count[3:0]};
        fly_twiddle = {1'b0, count[3:0], 1'b0};
      end
      default: begin
        fly_a = {1'b0, count[4:0]};
        fly_twiddle = {1'b0, count[4:0]};
      end
    endcase
    fly_b = fly_a | (6'd1 << stage);
  end

  always_comb begin
    read_en = 4'b0000;
    for (int p = 0; p < 4; p++) read_addr[p] = 8'd0;
    hist_read = 1'b0;
    issue_tag = '0;
    if (issue) begin
      issue_tag.valid = 1'b1;
      case (pass)
        PASS_LOAD: begin
          hist_read = 1'b1;
          issue_tag.op = OP_WINDOW;
          issue_tag.index = {1'b0, group};
          issue_tag.write_a = (count != 6'd0);
          issue_tag.write_b = (count != 6'd0);
          issue_tag.target = 1'b0;
          issue_tag.addr_a = AREA_Z | {2'b00, bitrev6({group, 1'b0})};
          issue_tag.addr_b = AREA_Z | {2'b00, bitrev6({group, 1'b1})};
        end
        PASS_FFT, PASS_IFFT: begin
          if (count[5]) begin
            // Read-out of the upper half after the last IFFT stage
            read_en[0] = 1'b1;
            read_addr[0] = AREA_Z | {2'b00, count};
            issue_tag.op = OP_COPY;
            issue_tag.source = 1'b0;
            issue_tag.pair = PAIR_ZERO;
            issue_tag.index = count;
            issue_tag.emit_time = 1'b1;
          end else begin
            read_en[{stage[0], 1'b0}] = 1'b1;
            read_en[{stage[0], 1'b1}] = 1'b1;
            read_addr[{stage[0], 1'b0}] = AREA_Z | {2'b00, fly_a};
            read_addr[{stage[0], 1'b1}] = AREA_Z | {2'b00, fly_b};
            issue_tag.op = (pass == PASS_FFT) ? OP_FORWARD : OP_INVERSE;
            issue_tag.source = stage[0];
            issue_tag.pair = PAIR_READ;
            issue_tag.index = fly_twiddle;
            issue_tag.target = ~stage[0];
            issue_tag.addr_a = AREA_Z | {2'b00, fly_a};
            issue_tag.addr_b = AREA_Z | {2'b00, fly_b};
            issue_tag.write_b = 1'b1;
            // The last IFFT stage streams its a outputs instead of storing them
            if (pass == PASS_IFFT && stage == 3'd5) begin
              issue_tag.emit_time = 1'b1;
            end else begin
              issue_tag.write_a = 1'b1;
            end
          end
        end
        PASS_SPLIT: begin
          read_en[0] = 1'b1;
          read_addr[0] = AREA_Z | {2'b00, count};
          read_en[1] = (count[4:0] != 5'd0);
          read_addr[1] = AREA_Z | {2'b00, mirror};
          issue_tag.op = OP_SPLIT;
          issue_tag.source = 1'b0;
          issue_tag.pair = (count[4:0] == 5'd0) ? PAIR_SELF : PAIR_READ;
          issue_tag.index = count;
          issue_tag.emit_bin = 1'b1;
        end
        PASS_MERGE: begin
          read_en[2] = 1'b1;
          read_addr[2] = AREA_Y | {2'b00, count};
          read_en[3] = (count[4:0] != 5'd0);
          read_addr[3] = AREA_Y | {2'b00, mirror};
          issue_tag.op = OP_MERGE;
          issue_tag.source = 1'b1;
          if (count == 6'd0) begin
            issue_tag.pair = PAIR_ZERO;
          end else if (count == 6'd32) begin
            issue_tag.pair = PAIR_SELF;
          end else begin
            issue_tag.pair = PAIR_READ;
          end
          issue_tag.index = count;
          issue_tag.write_a = 1'b1;
          issue_tag.target = 1'b0;
          issue_tag.addr_a = AREA_Z | {2'b00, bitrev6(count)};
        end
        default: begin
          issue_tag.valid = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) tag[i] <= '0;
      hist_rd_en <= 1'b0;
      hist_rd_stream <= 4'd0;
      hist_rd_word <= 5'd0;
    end else begin
      tag[0] <= issue_tag;
      for (int i = 1; i < DEPTH; i++) tag[i] <= tag[i-1];
      hist_rd_en <= hist_read;
      hist_rd_stream <= stream;
      hist_rd_word <= first_position[6:2] + count[4:0];
    end
  end

  // OPERANDS

  logic [31:0]        word_a;
  logic [31:0]        word_b;
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;
  logic signed [16:0] rdiff_re;
  logic [63:0]        hist_prev;
  logic [127:0]       hist_pair;
  logic [63:0]        samples;
  logic [4:0]         window_group;
  logic signed [15:0] op_a_re;
  logic signed [15:0] op_a_im;
  logic signed [15:0] op_b_re;
  logic signed [15:0] op_b_im;
  logic signed [15:0] twiddle_cos;
  logic signed [15:0] twiddle_sin;
  logic signed [15:0] mul_data [4];
  logic signed [15:0] mul_coef [4];
  logic signed [15:0] next_data [4];
  logic signed [15:0] next_coef [4];
  logic [31:0]        delay_a [3];

  always_comb begin
    word_a = tag[2].source ? fft_buf1_a_rd_data : fft_buf0_a_rd_data;
    case (tag[2].pair)
      PAIR_SELF: word_b = word_a;
      PAIR_ZERO: word_b = 32'd0;
      default:   word_b = tag[2].source ? fft_buf1_b_rd_data : fft_buf0_b_rd_data;
    endcase
    a_re = word_a[31:16];
    a_im = word_a[15:0];
    b_re = word_b[31:16];
    b_im = word_b[15:0];
    sum_re = 17'(a_re) + 17'(b_re);
    sum_im = 17'(a_im) + 17'(b_im);
    diff_re = 17'(a_re) - 17'(b_re);
    diff_im = 17'(a_im) - 17'(b_im);
    rdiff_re = 17'(b_re) - 17'(a_re);

    op_a_re = a_re;
    op_a_im = a_im;
    op_b_re = b_re;
    op_b_im = b_im;
    case (tag[2].op)
      OP_SPLIT: begin
        op_a_re = 16'(sum_re >>> 1);
        op_a_im = 16'(diff_im >>> 1);
        op_b_re = 16'(sum_im >>> 1);
        op_b_im = 16'(rdiff_re >>> 1);
      end
      OP_MERGE: begin
        op_a_re = 16'(sum_re >>> 1);
        op_a_im = 16'(diff_im >>> 1);
        op_b_re = 16'(diff_re >>> 1);
        op_b_im = 16'(sum_im >>> 1);
      end
      OP_WINDOW: begin
        op_a_re = 16'sd0;
        op_a_im = 16'sd0;
      end
      default: begin
      end
    endcase

    if (tag[2].op == OP_SPLIT || tag[2].op == OP_MERGE) begin
      twiddle_cos = C128[tag[2].index];
      twiddle_sin = S128[tag[2].index];
    end else begin
      twiddle_cos = C64[tag[2].index[4:0]];
      twiddle_sin = S64[tag[2].index[4:0]];
    end

    // Samples n = 4g .. 4g+3 straddle two history words unless the frame starts on a word
    hist_pair = {hist_rd_data, hist_prev};
    samples = hist_pair[16 * first_position[1:0] +: 64];
    window_group = tag[2].index[4:0];

    if (tag[2].op == OP_WINDOW) begin
      next_data[0] = samples[15:0];
      next_data[1] = samples[47:32];
      next_data[2] = samples[31:16];
      next_data[3] = samples[63:48];
      next_coef[0] = WA[{window_group, 2'd0}];
      next_coef[1] = WA[{window_group, 2'd2}];
      next_coef[2] = WA[{window_group, 2'd1}];
      next_coef[3] = WA[{window_group, 2'd3}];
    end else begin
      next_data[0] = op_b_re;
      next_data[1] = op_b_im;
      next_data[2] = op_b_im;
      next_data[3] = op_b_re;
      next_coef[0] = twiddle_cos;
      next_coef[1] = twiddle_sin;
      next_coef[2] = twiddle_cos;
      next_coef[3] = twiddle_sin;
    end
  end

  always_ff @(posedge clk) begin
    if (tag[2].valid && tag[2].op == OP_WINDOW) hist_prev <= hist_rd_data;
    for (int i = 0; i < 4; i++) begin
      mul_data[i] <= next_data[i];
      mul_coef[i] <= next_coef[i];
    end
    delay_a[0] <= {op_a_re, op_a_im};
    delay_a[1] <= delay_a[0];
    delay_a[2] <= delay_a[1];
  end

  // MULTIPLY

  logic signed [31:0] product [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) product[i] <= mul_data[i] * mul_coef[i];
  end

  // ROUND

  logic               inverse_form;
  logic               window_round;
  logic signed [32:0] acc_re;
  logic signed [32:0] acc_im;
  logic signed [16:0] p_re;
  logic signed [16:0] p_im;
  logic signed [16:0] r_re;
  logic signed [16:0] r_im;
  logic signed [15:0] r_extra0;
  logic signed [15:0] r_extra1;

  always_comb begin
    inverse_form = (tag[4].op == OP_INVERSE) || (tag[4].op == OP_MERGE) || (tag[4].op == OP_COPY);
    window_round = (tag[4].op == OP_WINDOW);
    if (window_round) begin
      acc_re = 33'(product[0]);
      acc_im = 33'(product[2]);
    end else if (inverse_form) begin
      acc_re = 33'(product[0]) - 33'(product[1]);
      acc_im = 33'(product[2]) + 33'(product[3]);
    end else begin
      acc_re = 33'(product[0]) + 33'(product[1]);
      acc_im = 33'(product[2]) - 33'(product[3]);
    end
    p_re = round15(acc_re);
    p_im = round15(acc_im);
  end

  // Merge takes j times the rotated difference, so the parts swap here
  always_ff @(posedge clk) begin
    if (tag[4].op == OP_MERGE) begin
      r_re <= p_im;
      r_im <= p_re;
    end else begin
      r_re <= p_re;
      r_im <= p_im;
    end
    r_extra0 <= 16'(round15(33'(product[1])));
    r_extra1 <= 16'(round15(33'(product[3])));
  end

  // COMBINE

  logic signed [15:0] c_re;
  logic signed [15:0] c_im;
  logic signed [17:0] plus_re;
  logic signed [17:0] plus_im;
  logic signed [17:0] minus_re;
  logic signed [17:0] minus_im;
  logic               halve;
  logic [15:0]        out_a_re;
  logic [15:0]        out_a_im;
  logic [15:0]        out_b_re;
  logic [15:0]        out_b_im;

  always_comb begin
    c_re = delay_a[2][31:16];
    c_im = delay_a[2][15:0];
    plus_re = 18'(c_re) + 18'(r_re);
    plus_im = 18'(c_im) + 18'(r_im);
    minus_re = 18'(c_re) - 18'(r_re);
    minus_im = 18'(c_im) - 18'(r_im);
    halve = (tag[5].op == OP_FORWARD) || (tag[5].op == OP_SPLIT);
    if (halve) begin
      plus_re = plus_re >>> 1;
      plus_im = plus_im >>> 1;
      minus_re = minus_re >>> 1;
      minus_im = minus_im >>> 1;
    end
    out_a_re = (tag[5].op == OP_MERGE) ? sat16(minus_re) : sat16(plus_re);
    out_a_im = sat16(plus_im);
    if (tag[5].op == OP_WINDOW) begin
      out_b_re = r_extra0;
      out_b_im = r_extra1;
    end else begin
      out_b_re = sat16(minus_re);
      out_b_im = sat16(minus_im);
    end
  end

  // RESULTS AND PORTS

  logic [31:0] result_a;
  logic [31:0] result_b;
  logic [5:0]  result_index;
  logic [3:0]  port_men;
  logic [3:0]  port_wen;
  logic [7:0]  port_addr [4];
  logic [3:0]  write_req;
  logic [7:0]  write_addr [4];

  always_comb begin
    write_req = 4'b0000;
    for (int p = 0; p < 4; p++) write_addr[p] = 8'd0;
    if (tag[5].valid) begin
      write_req[{tag[5].target, 1'b0}] = tag[5].write_a;
      write_req[{tag[5].target, 1'b1}] = tag[5].write_b;
      write_addr[{tag[5].target, 1'b0}] = tag[5].addr_a;
      write_addr[{tag[5].target, 1'b1}] = tag[5].addr_b;
    end
    if (syn_valid) begin
      write_req[2] = 1'b1;
      write_addr[2] = AREA_Y | {2'b00, syn_index};
    end
  end

  // Bin 0 of a real signal is real, so its imaginary part is dropped as it is stored
  always_ff @(posedge clk) begin
    if (syn_valid) begin
      result_a <= {syn_re, (syn_index == 6'd0) ? 16'd0 : syn_im};
    end else begin
      result_a <= {out_a_re, out_a_im};
    end
    result_b <= {out_b_re, out_b_im};
    result_index <= tag[5].index;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_men <= 4'b0000;
      port_wen <= 4'b0000;
      for (int p = 0; p < 4; p++) port_addr[p] <= 8'd0;
      bin_valid <= 1'b0;
      time_valid <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        port_men[p] <= write_req[p] | read_en[p];
        port_wen[p] <= write_req[p];
        if (write_req[p]) begin
          port_addr[p] <= write_addr[p];
        end else if (read_en[p]) begin
          port_addr[p] <= read_addr[p];
        end
      end
      bin_valid <= tag[5].valid & tag[5].emit_bin;
      time_valid <= tag[5].valid & tag[5].emit_time;
    end
  end

  assign fft_buf0_a_men = port_men[0];
  assign fft_buf0_a_wen = port_wen[0];
  assign fft_buf0_a_addr = port_addr[0];
  assign fft_buf0_a_din = result_a;
  assign fft_buf0_a_bm = 32'hffff_ffff;
  assign fft_buf0_b_men = port_men[1];
  assign fft_buf0_b_wen = port_wen[1];
  assign fft_buf0_b_addr = port_addr[1];
  assign fft_buf0_b_din = result_b;
  assign fft_buf0_b_bm = 32'hffff_ffff;
  assign fft_buf1_a_men = port_men[2];
  assign fft_buf1_a_wen = port_wen[2];
  assign fft_buf1_a_addr = port_addr[2];
  assign fft_buf1_a_din = result_a;
  assign fft_buf1_a_bm = 32'hffff_ffff;
  assign fft_buf1_b_men = port_men[3];
  assign fft_buf1_b_wen = port_wen[3];
  assign fft_buf1_b_addr = port_addr[3];
  assign fft_buf1_b_din = result_b;
  assign fft_buf1_b_bm = 32'hffff_ffff;

  assign bin_index = result_index;
  assign bin_re = result_a[31:16];
  assign bin_im = result_a[15:0];
  assign time_index = result_index;
  assign time_even = result_a[31:16];
  assign time_odd = result_a[15:0];

  assign busy = (pass != PASS_IDLE) | ~pipe_empty | time_valid;

  // CHECKS

  // A port never reads and writes in one cycle
  always_ff @(posedge clk) assert ((write_req & read_en) == 4'b0000);

  // Bins from the rotation arrive only while the pipeline is idle
  always_ff @(posedge clk) assert (!(syn_valid && tag[5].valid));

  always_ff @(posedge clk) assert (!(stream_start && pass != PASS_IDLE));

endmodule
