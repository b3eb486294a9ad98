// Target accumulator of the remap unit: a one-cycle read-add-write loop over 64 bins in even and odd banks.
module remap_accumulator (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,           // start of a stream frame

  input  logic        add_valid,
  input  logic [5:0]  add_bin,         // b0, b1 is the bin above
  input  logic [15:0] add_lower,       // u0
  input  logic [15:0] add_upper,       // u1
  input  logic [9:0]  add_fraction,    // fr of tgt

  input  logic        read_first,      // point the read at bin 0
  input  logic        read_next,       // step the read to the next bin
  output logic [19:0] read_sum,        // M
  output logic [9:0]  read_fraction,   // TF & 1023
  output logic        read_upper,      // TF >> 10 is one below the bin
  output logic        read_valid,      // V
  output logic        read_locked      // L
);

  localparam int PAIRS = 32;
  localparam logic [19:0] SUM_MAX = 20'hFFFFF;

  // SELECT AND ADDENDS
  // Bins b0 and b1 always fall in different banks, so each bank reads and writes one bin per
  // cycle and its addend is sorted into place before the register. The selects are one-hot.
  // A b1 of 64 shifts out of the even select and is dropped.
  logic [PAIRS-1:0] even_select_reg;
  logic [PAIRS-1:0] odd_select_reg;
  logic             lower_odd_reg;     // b0 is odd, so the even bank holds b1
  logic             reading_reg;
  logic [15:0]      even_addend_reg;
  logic [15:0]      odd_addend_reg;
  logic [9:0]       fraction_reg;

  logic [PAIRS-1:0] pair_select;
  logic [PAIRS-1:0] even_select_next;
  logic [PAIRS-1:0] odd_select_next;

  assign pair_select = PAIRS'(1) << add_bin[5:1];

  always_comb begin
    if (add_valid) begin
      even_select_next = add_bin[0] ? pair_select << 1 : pair_select;
      odd_select_next = pair_select;
    end else if (read_first) begin
      even_select_next = PAIRS'(1);
      odd_select_next = '0;
    end else if (read_next) begin
      even_select_next = odd_select_reg << 1;
      odd_select_next = even_select_reg;
    end else begin
      even_select_next = '0;
      odd_select_next = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_select_reg <= '0;
      odd_select_reg <= '0;
      lower_odd_reg <= 1'b0;
      reading_reg <= 1'b0;
      even_addend_reg <= '0;
      odd_addend_reg <= '0;
    end else begin
      even_select_reg <= even_select_next;
      odd_select_reg <= odd_select_next;
      lower_odd_reg <= add_bin[0];
      reading_reg <= ~add_valid & (read_first | read_next);
      if (add_valid) begin
        even_addend_reg <= add_bin[0] ? add_upper : add_lower;
        odd_addend_reg <= add_bin[0] ? add_lower : add_upper;
      end else begin
        even_addend_reg <= '0;
        odd_addend_reg <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    fraction_reg <= add_fraction;
  end

  // STATE
  // The fraction banks are packed so that Yosys reads them as registers, not as a memory. Synthesis widens
  // such a memory to two rows of 160 bits, and the flop names then point at other bins than in the RTL.
  logic [19:0]      even_sum_reg      [0:PAIRS-1];   // M of bin 2j
  logic [19:0]      odd_sum_reg       [0:PAIRS-1];   // M of bin 2j + 1
  logic [PAIRS-1:0][9:0] even_fraction_reg;
  logic [PAIRS-1:0][9:0] odd_fraction_reg;
  logic [PAIRS-1:0] even_upper_reg;
  logic [PAIRS-1:0] odd_upper_reg;
  logic [PAIRS-1:0] even_valid_reg;
  logic [PAIRS-1:0] odd_valid_reg;
  logic [PAIRS-1:0] even_locked_reg;
  logic [PAIRS-1:0] odd_locked_reg;

  // READ
  logic [19:0] even_old;
  logic [19:0] odd_old;

  always_comb begin
    even_old = '0;
    odd_old = '0;
    for (int j = 0; j < PAIRS; j++) begin
      even_old = even_old | (even_sum_reg[j] & {20{even_select_reg[j]}});
      odd_old = odd_old | (odd_sum_reg[j] & {20{odd_select_reg[j]}});
    end
  end

  // ADD AND COMPARE
  // The synthesis pass writes 0 behind its read, which leaves M clear for the next stream frame.
  logic [20:0] even_total;
  logic [20:0] odd_total;
  logic [19:0] even_new;
  logic [19:0] odd_new;
  logic        even_wins;
  logic        odd_wins;

  assign even_total = {1'b0, even_old} + 21'(even_addend_reg);
  assign odd_total = {1'b0, odd_old} + 21'(odd_addend_reg);

  always_comb begin
    if (reading_reg) begin
      even_new = '0;
      odd_new = '0;
    end else begin
      even_new = even_total[20] ? SUM_MAX : even_total[19:0];
      odd_new = odd_total[20] ? SUM_MAX : odd_total[19:0];
    end
  end

  assign even_wins = 20'(even_addend_reg) > even_old;
  assign odd_wins = 20'(odd_addend_reg) > odd_old;

  // WRITE BACK
  // The upper bin of a pair is locked when the lower bin won too.
  logic [PAIRS-1:0] even_retune;
  logic [PAIRS-1:0] odd_retune;
  logic             even_locks;
  logic             odd_locks;

  assign even_retune = even_select_reg & {PAIRS{even_wins}};
  assign odd_retune = odd_select_reg & {PAIRS{odd_wins}};
  assign even_locks = lower_odd_reg & odd_wins;
  assign odd_locks = ~lower_odd_reg & even_wins;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < PAIRS; j++) begin
        even_sum_reg[j] <= '0;
        odd_sum_reg[j] <= '0;
      end
    end else begin
      for (int j = 0; j < PAIRS; j++) begin
        if (even_select_reg[j]) begin
          even_sum_reg[j] <= even_new;
        end
        if (odd_select_reg[j]) begin
          odd_sum_reg[j] <= odd_new;
        end
      end
    end
  end

  // TF and L are only read where V is set, so only V is cleared.
  always_ff @(posedge clk) begin
    for (int j = 0; j < PAIRS; j++) begin
      if (even_retune[j]) begin
        even_fraction_reg[j] <= fraction_reg;
        even_upper_reg[j] <= lower_odd_reg;
        even_locked_reg[j] <= even_locks;
      end
      if (odd_retune[j]) begin
        odd_fraction_reg[j] <= fraction_reg;
        odd_upper_reg[j] <= ~lower_odd_reg;
        odd_locked_reg[j] <= odd_locks;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_valid_reg <= '0;
      odd_valid_reg <= '0;
    end else if (clear) begin
      even_valid_reg <= '0;
      odd_valid_reg <= '0;
    end else begin
      even_valid_reg <= even_valid_reg | even_retune;
      odd_valid_reg <= odd_valid_reg | odd_retune;
    end
  end

  // SYNTHESIS READ
  // Only one bank is selected while reading, so the two banks are simply ORed.
  logic [9:0] fraction;

  always_comb begin
    fraction = '0;
    for (int j = 0; j < PAIRS; j++) begin
      fraction = fraction | (even_fraction_reg[j] & {10{even_select_reg[j]}});
      fraction = fraction | (odd_fraction_reg[j] & {10{odd_select_reg[j]}});
    end
  end

  assign read_sum = even_old | odd_old;
  assign read_fraction = fraction;
  assign read_upper = |(even_upper_reg & even_select_reg) | |(odd_upper_reg & odd_select_reg);
  assign read_valid = |(even_valid_reg & even_select_reg) | |(odd_valid_reg & odd_select_reg);
  assign read_locked = |(even_locked_reg & even_valid_reg & even_select_reg)
                     | |(odd_locked_reg & odd_valid_reg & odd_select_reg);

endmodule
