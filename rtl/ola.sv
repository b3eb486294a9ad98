// Synthesis window, overlap-add into the sum memories and the output read-and-clear.
module ola
  import nfc_constants_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stream_start,
  input  logic [3:0]  stream_id,
  input  logic [6:0]  stream_frame,

  input  logic        time_valid,
  input  logic [5:0]  time_index,
  input  logic [15:0] time_even,
  input  logic [15:0] time_odd,
  output logic        stream_done,

  input  logic        ola_rc_start,
  input  logic [6:0]  frame_count,
  output logic        rc_valid,
  output logic [3:0]  rc_stream,
  output logic [15:0] rc_sample,
  output logic        ola_rc_done,

  output logic        ola_mem0_men,
  output logic        ola_mem0_wen,
  output logic [8:0]  ola_mem0_addr,
  output logic [63:0] ola_mem0_din,
  output logic [63:0] ola_mem0_bm,
  input  logic [63:0] ola_mem0_rd_data,
  output logic        ola_mem1_men,
  output logic        ola_mem1_wen,
  output logic [8:0]  ola_mem1_addr,
  output logic [63:0] ola_mem1_din,
  output logic [63:0] ola_mem1_bm,
  input  logic [63:0] ola_mem1_rd_data,

  input  logic        mem_clear,
  output logic        clear_done
);

  function automatic logic [31:0] round15(input logic signed [31:0] value);
    logic signed [31:0] shifted;
    shifted = value >>> 15;
    return shifted + {31'd0, value[14]};
  endfunction

  function automatic logic [15:0] sat16(input logic signed [31:0] value);
    if (value > 32'sd32767) return 16'h7fff;
    if (value < -32'sd32768) return 16'h8000;
    return value[15:0];
  endfunction

  // STREAM SETUP

  logic [3:0] stream;
  logic [6:0] first_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream <= 4'd0;
      first_position <= 7'd0;
    end else if (stream_start) begin
      stream <= stream_id;
      first_position <= stream_frame + 7'd1;
    end
  end

  // SAMPLE ROUTING

  // Each item holds one even and one odd position. Memory 0 takes the even one,
  // which is v[2m] when the frame starts on an even position and v[2m+1] otherwise.
  logic        odd_start;
  logic [6:0]  base;
  logic [6:0]  position [2];
  logic [15:0] value [2];
  logic [15:0] weight [2];
  logic [15:0] weight_even;
  logic [15:0] weight_odd;         // WS stays below 2^14

  assign odd_start = first_position[0];
  assign base = first_position + {time_index, 1'b0};
  assign weight_even = WS[{time_index, 1'b0}];
  assign weight_odd = WS[{time_index, 1'b1}];

  always_comb begin
    position[0] = base + {6'd0, odd_start};
    position[1] = base + {6'd0, ~odd_start};
    value[0] = odd_start ? time_odd : time_even;
    value[1] = odd_start ? time_even : time_odd;
    weight[0] = odd_start ? weight_odd : weight_even;
    weight[1] = odd_start ? weight_even : weight_odd;
  end

  // READ-AND-CLEAR AND MEMORY CLEAR SEQUENCING

  logic       rc_active;
  logic [4:0] rc_step;        // even steps read stream rc_step/2, odd steps clear it
  logic [6:0] rc_position;
  logic [2:0] rc_read_pipe;
  logic [3:0] rc_stream_pipe [3];
  logic       clearing;
  logic [8:0] clear_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rc_active <= 1'b0;
      rc_step <= 5'd0;
      rc_position <= 7'd0;
    end else if (ola_rc_start) begin
      rc_active <= 1'b1;
      rc_step <= 5'd0;
      rc_position <= frame_count;
    end else if (rc_active) begin
      rc_step <= rc_step + 5'd1;
      if (rc_step == 5'd31) rc_active <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_addr <= 9'd0;
      clear_done <= 1'b0;
    end else if (!mem_clear) begin
      clearing <= 1'b0;
      clear_addr <= 9'd0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clearing <= 1'b1;
      if (clearing) begin
        clear_addr <= clear_addr + 9'd1;
        if (clear_addr == 9'd511) begin
          clearing <= 1'b0;
          clear_done <= 1'b1;
        end
      end
    end
  end

  // OVERLAP-ADD, ONE ENGINE PER MEMORY

  // A word holds positions 4a+j and 4a+j+2, met on consecutive items. The read is
  // issued in the cycle after the first of the pair arrives and the word is written
  // three cycles after the read, so reads and writes fall on alternate cycles of a
  // contiguous item stream.
  // A frame that starts on the upper half leaves that half alone in the first word:
  // its sum is held in carry and written with the lone lower half of the last item.
  logic [63:0] rd_data [2];
  logic        port_men [2];
  logic        port_wen [2];
  logic [8:0]  port_addr [2];
  logic [63:0] port_din [2];
  logic [1:0]  port_half [2];      // bit mask per 32-bit half
  logic [3:0]  done_pipe;

  assign rd_data[0] = ola_mem0_rd_data;
  assign rd_data[1] = ola_mem1_rd_data;

  for (genvar m = 0; m < 2; m++) begin : gen_engine
    logic               upper;
    logic               first;
    logic               head;          // lone upper half of the first item
    logic               tail;          // lone lower half of the last item
    logic [8:0]         word_addr;
    logic signed [15:0] mul_value;
    logic signed [14:0] mul_weight;
    logic signed [29:0] product;
    logic signed [29:0] product_held;
    logic signed [29:0] upper_product;
    logic [2:0]         first_pipe;
    logic [2:0]         head_pipe;
    logic [2:0]         tail_pipe;
    logic [8:0]         addr_pipe [3];
    logic [31:0]        lower_sum;
    logic [31:0]        upper_sum;
    logic [31:0]        carry;
    logic               write_req;
    logic [8:0]         write_addr;
    logic [63:0]        write_data;

    assign upper = position[m][1];
    assign first = time_valid & (~upper | (time_index == 6'd0));
    assign head = upper & (time_index == 6'd0);
    assign tail = ~upper & (time_index == 6'd63);
    assign word_addr = {stream, position[m][6:2]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_pipe <= 3'd0;
        head_pipe <= 3'd0;
        tail_pipe <= 3'd0;
      end else begin
        first_pipe <= {first_pipe[1:0], first};
        head_pipe <= {head_pipe[1:0], first & head};
        tail_pipe <= {tail_pipe[1:0], first & tail};
      end
    end

    always_ff @(posedge clk) begin
      mul_value <= value[m];
      mul_weight <= 15'(weight[m]);
      product <= mul_value * mul_weight;
      product_held <= product;
      addr_pipe[0] <= word_addr;
      addr_pipe[1] <= addr_pipe[0];
      addr_pipe[2] <= addr_pipe[1];
    end

    // The first sample's product is held one cycle to meet the second one
    always_comb begin
      upper_product = head_pipe[2] ? product_held : product;
      lower_sum = rd_data[m][31:0] + round15(32'(product_held));
      upper_sum = rd_data[m][63:32] + round15(32'(upper_product));
      write_req = first_pipe[2] & ~head_pipe[2];
      write_addr = addr_pipe[2];
      write_data = {tail_pipe[2] ? carry : upper_sum, lower_sum};
    end

    always_ff @(posedge clk) begin
      if (head_pipe[2]) carry <= upper_sum;
    end

    // Port controls, registered: memory clear, then read-and-clear, then overlap-add
    logic rc_here;
    logic rc_read;

    assign rc_here = rc_active & (rc_position[0] == 1'(m));
    assign rc_read = ~rc_step[0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        port_men[m] <= 1'b0;
        port_wen[m] <= 1'b0;
        port_addr[m] <= 9'd0;
        port_din[m] <= 64'd0;
        port_half[m] <= 2'b00;
      end else begin
        port_men[m] <= 1'b0;
        port_wen[m] <= 1'b0;
        if (clearing) begin
          port_men[m] <= 1'b1;
          port_wen[m] <= 1'b1;
          port_addr[m] <= clear_addr;
          port_din[m] <= 64'd0;
          port_half[m] <= 2'b11;
        end else if (rc_here) begin
          port_men[m] <= 1'b1;
          port_wen[m] <= ~rc_read;
          port_addr[m] <= {rc_step[4:1], rc_position[6:2]};
          port_din[m] <= 64'd0;
          port_half[m] <= rc_position[1] ? 2'b10 : 2'b01;
        end else if (write_req) begin
          port_men[m] <= 1'b1;
          port_wen[m] <= 1'b1;
          port_addr[m] <= write_addr;
          port_din[m] <= write_data;
          port_half[m] <= 2'b11;
        end else if (first) begin
          port_men[m] <= 1'b1;
          port_addr[m] <= word_addr;
        end
      end
    end

    // The item stream must be contiguous for the read and write slots to alternate
    always_ff @(posedge clk) assert (!(write_req && first));
    always_ff @(posedge clk) assert (!(rc_active && (write_req || first)));
  end

  assign ola_mem0_men = port_men[0];
  assign ola_mem0_wen = port_wen[0];
  assign ola_mem0_addr = port_addr[0];
  assign ola_mem0_din = port_din[0];
  assign ola_mem0_bm = {{32{port_half[0][1]}}, {32{port_half[0][0]}}};
  assign ola_mem1_men = port_men[1];
  assign ola_mem1_wen = port_wen[1];
  assign ola_mem1_addr = port_addr[1];
  assign ola_mem1_din = port_din[1];
  assign ola_mem1_bm = {{32{port_half[1][1]}}, {32{port_half[1][0]}}};

  // STREAM DONE

  // The last item's words are written four cycles after it arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_pipe <= 4'd0;
    end else begin
      done_pipe <= {done_pipe[2:0], time_valid & (time_index == 6'd63)};
    end
  end

  assign stream_done = done_pipe[3];

  // READ-AND-CLEAR OUTPUT

  logic [63:0] rc_word;

  assign rc_word = rc_position[0] ? ola_mem1_rd_data : ola_mem0_rd_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rc_read_pipe <= 3'd0;
      for (int i = 0; i < 3; i++) rc_stream_pipe[i] <= 4'd0;
      rc_valid <= 1'b0;
      rc_stream <= 4'd0;
      rc_sample <= 16'd0;
      ola_rc_done <= 1'b0;
    end else begin
      rc_read_pipe <= {rc_read_pipe[1:0], rc_active & ~rc_step[0]};
      rc_stream_pipe[0] <= rc_step[4:1];
      rc_stream_pipe[1] <= rc_stream_pipe[0];
      rc_stream_pipe[2] <= rc_stream_pipe[1];
      rc_valid <= rc_read_pipe[2];
      rc_stream <= rc_stream_pipe[2];
      if (rc_read_pipe[2]) begin
        rc_sample <= sat16(rc_position[1] ? rc_word[63:32] : rc_word[31:0]);
      end
      ola_rc_done <= rc_read_pipe[2] & (rc_stream_pipe[2] == 4'd15);
    end
  end

endmodule
