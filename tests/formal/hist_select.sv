// Miter of the history writer against its mux-select version, with the state held equal for induction.
module hist_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hist_wr_start,
  input  logic [6:0]   frame_count,
  input  logic [255:0] samples,
  input  logic         rd_en,
  input  logic [3:0]   rd_stream,
  input  logic [4:0]   rd_word,
  input  logic         mem_clear,
  input  logic [63:0]  hist_mem_rd_data
);

  // OUTPUTS OF BOTH VERSIONS

  logic        new_wr_done, old_wr_done;
  logic [63:0] new_rd_data, old_rd_data;
  logic        new_clear_done, old_clear_done;
  logic        new_men, old_men;
  logic        new_wen, old_wen;
  logic [8:0]  new_addr, old_addr;
  logic [63:0] new_din, old_din;
  logic [63:0] new_bm, old_bm;

  hist_ctrl u_new (
    .clk              (clk),
    .rst_n            (rst_n),
    .hist_wr_start    (hist_wr_start),
    .frame_count      (frame_count),
    .samples          (samples),
    .hist_wr_done     (new_wr_done),
    .rd_en            (rd_en),
    .rd_stream        (rd_stream),
    .rd_word          (rd_word),
    .rd_data          (new_rd_data),
    .mem_clear        (mem_clear),
    .clear_done       (new_clear_done),
    .hist_mem_men     (new_men),
    .hist_mem_wen     (new_wen),
    .hist_mem_addr    (new_addr),
    .hist_mem_din     (new_din),
    .hist_mem_bm      (new_bm),
    .hist_mem_rd_data (hist_mem_rd_data)
  );

  hist_ctrl_before u_old (
    .clk              (clk),
    .rst_n            (rst_n),
    .hist_wr_start    (hist_wr_start),
    .frame_count      (frame_count),
    .samples          (samples),
    .hist_wr_done     (old_wr_done),
    .rd_en            (rd_en),
    .rd_stream        (rd_stream),
    .rd_word          (rd_word),
    .rd_data          (old_rd_data),
    .mem_clear        (mem_clear),
    .clear_done       (old_clear_done),
    .hist_mem_men     (old_men),
    .hist_mem_wen     (old_wen),
    .hist_mem_addr    (old_addr),
    .hist_mem_din     (old_din),
    .hist_mem_bm      (old_bm),
    .hist_mem_rd_data (hist_mem_rd_data)
  );

  // RESET IN THE FIRST CYCLE

  logic first = 1'b1;

  always_ff @(posedge clk) first <= 1'b0;
  always_comb if (first) assume (!rst_n);

  // EQUAL OUTPUTS

  always_ff @(posedge clk) begin
    assert (new_wr_done == old_wr_done);
    assert (new_rd_data == old_rd_data);
    assert (new_clear_done == old_clear_done);
    assert (new_men == old_men);
    assert (new_wen == old_wen);
    assert (new_addr == old_addr);
    assert (new_din == old_din);
    assert (new_bm == old_bm);
  end

  // INDUCTION INVARIANTS

  // Registers that reach an output only when rd_en is low must be held equal, or induction finds states that differ
  // behind a long read. The one-hot select is the invariant that the new version itself asserts while writing.
  always_ff @(posedge clk) begin
    assert (u_new.writing == u_old.writing);
    assert (u_new.write_stream == u_old.write_stream);
    assert (u_new.write_position == u_old.write_position);
    assert (u_new.clearing == u_old.clearing);
    assert (u_new.clear_addr == u_old.clear_addr);
    assert (u_new.reg_men == u_old.reg_men);
    assert (u_new.reg_wen == u_old.reg_wen);
    assert (u_new.reg_addr == u_old.reg_addr);
    assert (u_new.reg_sample == u_old.reg_sample);
    assert (u_new.reg_lane == u_old.reg_lane);
    assert (!u_new.writing || u_new.write_select == 16'd1 << u_new.write_stream);
  end

endmodule
