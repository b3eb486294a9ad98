// Sample history with the sample picked by a mux on write_stream, the reference for the one-hot select.
module hist_ctrl_before (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         hist_wr_start,
  input  logic [6:0]   frame_count,
  input  logic [255:0] samples,
  output logic         hist_wr_done,

  input  logic         rd_en,
  input  logic [3:0]   rd_stream,
  input  logic [4:0]   rd_word,
  output logic [63:0]  rd_data,

  input  logic         mem_clear,
  output logic         clear_done,

  output logic         hist_mem_men,
  output logic         hist_mem_wen,
  output logic [8:0]   hist_mem_addr,
  output logic [63:0]  hist_mem_din,
  output logic [63:0]  hist_mem_bm,
  input  logic [63:0]  hist_mem_rd_data
);

  // SAMPLE WRITES

  logic       writing;
  logic [3:0] write_stream;
  logic [6:0] write_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_stream <= 4'd0;
      write_position <= 7'd0;
      hist_wr_done <= 1'b0;
    end else begin
      hist_wr_done <= 1'b0;
      if (hist_wr_start) begin
        writing <= 1'b1;
        write_stream <= 4'd0;
        write_position <= frame_count;
      end else if (writing) begin
        write_stream <= write_stream + 4'd1;
        if (write_stream == 4'd15) begin
          writing <= 1'b0;
          hist_wr_done <= 1'b1;
        end
      end
    end
  end

  // CLEAR

  logic       clearing;
  logic [8:0] clear_addr;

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

  // MEMORY PORT

  // Write and clear controls are registered here, reads come from fft_engine registers
  logic        reg_men;
  logic        reg_wen;
  logic [8:0]  reg_addr;
  logic [15:0] reg_sample;         // written to every lane, the mask picks one
  logic [3:0]  reg_lane;           // bit mask per sample lane
  logic [15:0] sample;

  assign sample = samples[16 * write_stream +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_men <= 1'b0;
      reg_wen <= 1'b0;
      reg_addr <= 9'd0;
      reg_sample <= 16'd0;
      reg_lane <= 4'd0;
    end else begin
      reg_men <= 1'b0;
      reg_wen <= 1'b0;
      if (clearing) begin
        reg_men <= 1'b1;
        reg_wen <= 1'b1;
        reg_addr <= clear_addr;
        reg_sample <= 16'd0;
        reg_lane <= 4'b1111;
      end else if (writing) begin
        reg_men <= 1'b1;
        reg_wen <= 1'b1;
        reg_addr <= {write_stream, write_position[6:2]};
        reg_sample <= sample;
        reg_lane <= 4'b0001 << write_position[1:0];
      end
    end
  end

  assign hist_mem_men = reg_men | rd_en;
  assign hist_mem_wen = reg_wen & ~rd_en;
  assign hist_mem_addr = rd_en ? {rd_stream, rd_word} : reg_addr;
  assign hist_mem_din = {4{reg_sample}};
  assign hist_mem_bm = {{16{reg_lane[3]}}, {16{reg_lane[2]}}, {16{reg_lane[1]}}, {16{reg_lane[0]}}};
  assign rd_data = hist_mem_rd_data;

  // CHECKS

  always_ff @(posedge clk) assert (!(rd_en && reg_men));

endmodule
