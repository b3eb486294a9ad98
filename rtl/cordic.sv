// Shared CORDIC pipeline for vectoring (analysis) and rotation (synthesis), one stage per iteration.
module cordic
  import nfc_constants_pkg::*;
#(
  parameter int ITERATIONS = 12
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        vec_valid,
  input  logic [5:0]  vec_tag,
  input  logic [15:0] vec_re,
  input  logic [15:0] vec_im,
  output logic        vec_out_valid,
  output logic [5:0]  vec_out_tag,
  output logic [15:0] vec_out_mag,
  output logic [15:0] vec_out_phase,

  input  logic        rot_valid,
  input  logic [5:0]  rot_tag,
  input  logic [15:0] rot_mag,
  input  logic [15:0] rot_phase,
  output logic        rot_out_valid,
  output logic [5:0]  rot_out_tag,
  output logic [15:0] rot_out_re,
  output logic [15:0] rot_out_im
);

  localparam int WIDTH = 20;
  localparam int LAST = ITERATIONS;

  // KINV SCALING
  // The constant is applied in canonical signed digits (7 terms for 39797), which needs far fewer
  // cells than a generic multiplier. The digits below SPLIT and from SPLIT up are summed in one
  // stage, and the two sums are added with the rounding constant in the next.
  localparam int SPLIT = 10;

  function automatic int kinv_digit(input int position);
    int value;
    int digit;
    value = int'(KINV);
    digit = 0;
    for (int i = 0; i <= position; i++) begin
      if (value % 2 != 0) begin
        digit = 2 - (value % 4);
        value = value - digit;
      end else begin
        digit = 0;
      end
      value = value / 2;
    end
    return digit;
  endfunction

  function automatic logic signed [35:0] kinv_part(input logic [18:0] value, input int low, input int high);
    logic signed [35:0] sum;
    sum = '0;
    for (int i = low; i <= high; i++) begin
      if (kinv_digit(i) > 0) begin
        sum = sum + (signed'(36'(value)) <<< i);
      end else if (kinv_digit(i) < 0) begin
        sum = sum - (signed'(36'(value)) <<< i);
      end
    end
    return sum;
  endfunction

  // PIPELINE REGISTERS
  // Index 0 is the entry stage and index i + 1 holds the result of iteration i.
  logic                    valid_reg  [0:LAST];
  logic                    rotate_reg [0:LAST];
  logic                    negate_reg [0:LAST];
  logic [5:0]              tag_reg    [0:LAST];
  logic signed [WIDTH-1:0] x_reg      [0:LAST];
  logic signed [WIDTH-1:0] y_reg      [0:LAST];
  logic signed [15:0]      z_reg      [0:LAST];

  // ENTRY, FIRST STAGE
  logic                    entry_valid_reg;
  logic                    entry_rotate_reg;
  logic                    entry_negate_reg;
  logic [5:0]              entry_tag_reg;
  logic signed [WIDTH-1:0] entry_x_reg;
  logic signed [WIDTH-1:0] entry_y_reg;
  logic signed [15:0]      entry_z_reg;
  logic signed [35:0]      entry_high_reg;  // m * KINV, upper digits
  logic signed [35:0]      entry_low_reg;   // m * KINV, lower digits

  logic                    vec_flip;
  logic signed [16:0]      vec_x;
  logic signed [16:0]      vec_y;
  logic                    rot_fold;

  // vectoring carries two guard bits below the input LSB
  assign vec_flip = vec_re[15];
  assign vec_x = vec_flip ? -17'(signed'(vec_re)) : 17'(signed'(vec_re));
  assign vec_y = vec_flip ? -17'(signed'(vec_im)) : 17'(signed'(vec_im));

  // phases 0x4000 to 0xBFFF are folded by half a turn
  assign rot_fold = rot_phase[15] ^ rot_phase[14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_reg <= 1'b0;
    end else begin
      entry_valid_reg <= vec_valid | rot_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_rotate_reg <= rot_valid;
    entry_high_reg <= kinv_part(19'(rot_mag), SPLIT, 16);
    entry_low_reg <= kinv_part(19'(rot_mag), 0, SPLIT - 1);
    if (rot_valid) begin
      entry_tag_reg <= rot_tag;
      entry_negate_reg <= rot_fold;
      entry_x_reg <= '0;
      entry_y_reg <= '0;
      entry_z_reg <= signed'({rot_phase[15] ^ rot_fold, rot_phase[14:0]});
    end else begin
      entry_tag_reg <= vec_tag;
      entry_negate_reg <= 1'b0;
      entry_x_reg <= {(WIDTH-2)'(vec_x), 2'b00};
      entry_y_reg <= {(WIDTH-2)'(vec_y), 2'b00};
      entry_z_reg <= vec_flip ? 16'sh8000 : 16'sh0000;
    end
  end

  // ENTRY, SECOND STAGE
  logic signed [WIDTH-1:0] entry_scaled;   // (m * KINV + 32768) >> 16

  assign entry_scaled = WIDTH'((entry_high_reg + entry_low_reg + 36'sd32768) >>> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_reg[0] <= 1'b0;
    end else begin
      valid_reg[0] <= entry_valid_reg;
    end
  end

  always_ff @(posedge clk) begin
    rotate_reg[0] <= entry_rotate_reg;
    negate_reg[0] <= entry_negate_reg;
    tag_reg[0] <= entry_tag_reg;
    x_reg[0] <= entry_rotate_reg ? entry_scaled : entry_x_reg;
    y_reg[0] <= entry_y_reg;
    z_reg[0] <= entry_z_reg;
  end

  // ITERATIONS
  for (genvar i = 0; i < ITERATIONS; i++) begin : g_iteration
    logic                    toward;
    logic signed [WIDTH-1:0] x_shift;
    logic signed [WIDTH-1:0] y_shift;
    logic signed [15:0]      angle;

    // rotation turns toward z = 0, vectoring toward y = 0
    assign toward = rotate_reg[i] ? ~z_reg[i][15] : y_reg[i][WIDTH-1];
    assign x_shift = x_reg[i] >>> i;
    assign y_shift = y_reg[i] >>> i;
    assign angle = signed'(ATAN[i]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_reg[i+1] <= 1'b0;
      end else begin
        valid_reg[i+1] <= valid_reg[i];
      end
    end

    always_ff @(posedge clk) begin
      rotate_reg[i+1] <= rotate_reg[i];
      negate_reg[i+1] <= negate_reg[i];
      tag_reg[i+1] <= tag_reg[i];
      if (toward) begin
        x_reg[i+1] <= x_reg[i] - y_shift;
        y_reg[i+1] <= y_reg[i] + x_shift;
        z_reg[i+1] <= z_reg[i] - angle;
      end else begin
        x_reg[i+1] <= x_reg[i] + y_shift;
        y_reg[i+1] <= y_reg[i] - x_shift;
        z_reg[i+1] <= z_reg[i] + angle;
      end
    end
  end

  // EXIT, FIRST STAGE
  // A negative x cannot occur in vectoring, but it would give a magnitude of 0.
  logic                    exit_valid_reg;
  logic                    exit_rotate_reg;
  logic                    exit_negative_reg;
  logic [5:0]              exit_tag_reg;
  logic [15:0]             exit_first_reg;   // real output
  logic [15:0]             exit_second_reg;  // phase, or the imaginary output
  logic signed [35:0]      exit_high_reg;    // x * KINV, upper digits
  logic signed [35:0]      exit_low_reg;     // x * KINV, lower digits

  logic signed [WIDTH:0]   final_x;
  logic signed [WIDTH:0]   final_y;
  logic signed [15:0]      real_part;
  logic signed [15:0]      imag_part;

  // negate ahead of the saturation, so -32768 is reachable
  assign final_x = negate_reg[LAST] ? -(WIDTH+1)'(x_reg[LAST]) : (WIDTH+1)'(x_reg[LAST]);
  assign final_y = negate_reg[LAST] ? -(WIDTH+1)'(y_reg[LAST]) : (WIDTH+1)'(y_reg[LAST]);

  always_comb begin
    if (final_x > 21'sd32767) begin
      real_part = 16'sh7FFF;
    end else if (final_x < -21'sd32768) begin
      real_part = 16'sh8000;
    end else begin
      real_part = final_x[15:0];
    end
    if (final_y > 21'sd32767) begin
      imag_part = 16'sh7FFF;
    end else if (final_y < -21'sd32768) begin
      imag_part = 16'sh8000;
    end else begin
      imag_part = final_y[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exit_valid_reg <= 1'b0;
    end else begin
      exit_valid_reg <= valid_reg[LAST];
    end
  end

  always_ff @(posedge clk) begin
    exit_rotate_reg <= rotate_reg[LAST];
    exit_negative_reg <= x_reg[LAST][WIDTH-1];
    exit_tag_reg <= tag_reg[LAST];
    exit_high_reg <= kinv_part(x_reg[LAST][18:0], SPLIT, 16);
    exit_low_reg <= kinv_part(x_reg[LAST][18:0], 0, SPLIT - 1);
    exit_first_reg <= real_part;
    exit_second_reg <= rotate_reg[LAST] ? imag_part : z_reg[LAST];
  end

  // EXIT, SECOND STAGE
  logic               out_vec_valid_reg;
  logic               out_rot_valid_reg;
  logic [5:0]         out_tag_reg;
  logic [15:0]        out_first_reg;
  logic [15:0]        out_second_reg;
  logic signed [35:0] rounded_mag;   // (x * KINV + 2^17) >> 18

  assign rounded_mag = (exit_high_reg + exit_low_reg + 36'sd131072) >>> 18;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_vec_valid_reg <= 1'b0;
      out_rot_valid_reg <= 1'b0;
    end else begin
      out_vec_valid_reg <= exit_valid_reg & ~exit_rotate_reg;
      out_rot_valid_reg <= exit_valid_reg & exit_rotate_reg;
    end
  end

  always_ff @(posedge clk) begin
    out_tag_reg <= exit_tag_reg;
    out_second_reg <= exit_second_reg;
    if (exit_rotate_reg) begin
      out_first_reg <= exit_first_reg;
    end else if (exit_negative_reg) begin
      out_first_reg <= '0;
    end else if (rounded_mag[35:16] != '0) begin
      out_first_reg <= 16'hFFFF;
    end else begin
      out_first_reg <= rounded_mag[15:0];
    end
  end

  // OUTPUTS
  // Both result ports are driven from one register set and told apart by their valids.
  assign vec_out_valid = out_vec_valid_reg;
  assign vec_out_tag = out_tag_reg;
  assign vec_out_mag = out_first_reg;
  assign vec_out_phase = out_second_reg;

  assign rot_out_valid = out_rot_valid_reg;
  assign rot_out_tag = out_tag_reg;
  assign rot_out_re = out_first_reg;
  assign rot_out_im = out_second_reg;

  // CHECKS
  assert property (@(posedge clk) !(vec_valid && rot_valid));

endmodule
