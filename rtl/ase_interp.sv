// Parabolic refinement in azimuth and elevation and record assembly.
module ase_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,      // turns the functional assertions off

  input  logic        candidate_valid,
  input  logic [5:0]  candidate_az,
  input  logic [3:0]  candidate_el,
  input  logic [31:0] power_centre,
  input  logic [31:0] power_left,
  input  logic [31:0] power_right,
  input  logic [31:0] power_down,
  input  logic [31:0] power_up,
  input  logic [23:0] tuser,

  output logic        record_valid,
  output logic [63:0] record
);

  localparam int STEPS = 7;              // quotient bits, offsets reach 64

  // OPERAND SELECT
  // Two peaks are never found in consecutive cycles, so one datapath takes the
  // azimuth operands in the candidate cycle and the held elevation operands in
  // the next.
  logic        first;                    // elevation operands are in the holding registers
  logic        operand_valid;
  logic [31:0] held_centre;
  logic [31:0] held_down;
  logic [31:0] held_up;
  logic [31:0] centre;
  logic [31:0] low;
  logic [31:0] high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
    end else begin
      first <= candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      held_centre <= power_centre;
      held_down <= power_down;
      held_up <= power_up;
    end
  end

  assign operand_valid = candidate_valid || first;
  assign centre = first ? held_centre : power_centre;
  assign low = first ? held_down : power_left;
  assign high = first ? held_up : power_right;

  // NUMERATOR AND DENOMINATOR, LOW HALVES
  // d = 2 p0 - pl - pr and n = |pr - pl|. For any peak n <= d <= 2^32, so 33
  // bits are exact. d is formed as 2 p0 + ~pl + ~pr + 2 through one carry-save
  // row, with the two +1 placed in the free low bits of 2 p0 and the carry.
  // Every sum is split at bit 17 with the carry registered between the halves.
  logic [32:0] doubled;
  logic [32:0] low_inverted;
  logic [32:0] high_inverted;
  logic [32:0] save_sum;
  logic [32:0] save_carry;
  logic [17:0] denominator_low;
  logic [17:0] rise_low;                 // high - low
  logic [17:0] fall_low;                 // low - high

  assign doubled = {centre, 1'b1};
  assign low_inverted = ~{1'b0, low};
  assign high_inverted = ~{1'b0, high};
  assign save_sum = doubled ^ low_inverted ^ high_inverted;
  assign save_carry = {(doubled[31:0] & low_inverted[31:0]) | (doubled[31:0] & high_inverted[31:0]) | (low_inverted[31:0] & high_inverted[31:0]), 1'b1};
  assign denominator_low = {1'b0, save_sum[16:0]} + {1'b0, save_carry[16:0]};
  assign rise_low = {1'b0, high[16:0]} - {1'b0, low[16:0]};
  assign fall_low = {1'b0, low[16:0]} - {1'b0, high[16:0]};

  logic        split_valid;
  logic        split_elevation;
  logic [16:0] split_denominator;
  logic        split_denominator_carry;
  logic [15:0] split_sum;
  logic [15:0] split_carry;
  logic [16:0] split_rise;
  logic        split_rise_borrow;
  logic [16:0] split_fall;
  logic        split_fall_borrow;
  logic [14:0] split_low;
  logic [14:0] split_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    split_elevation <= first;
    split_denominator <= denominator_low[16:0];
    split_denominator_carry <= denominator_low[17];
    split_sum <= save_sum[32:17];
    split_carry <= save_carry[32:17];
    split_rise <= rise_low[16:0];
    split_rise_borrow <= rise_low[17];
    split_fall <= fall_low[16:0];
    split_fall_borrow <= fall_low[17];
    split_low <= low[31:17];
    split_high <= high[31:17];
  end

  // NUMERATOR AND DENOMINATOR, HIGH HALVES
  // Both differences are formed at once and the sign of one picks the other.
  logic [15:0] denominator_high;
  logic [15:0] rise_high;
  logic [15:0] fall_high;

  assign denominator_high = split_sum + split_carry + {15'd0, split_denominator_carry};
  assign rise_high = {1'b0, split_high} - {1'b0, split_low} - {15'd0, split_rise_borrow};
  assign fall_high = {1'b0, split_low} - {1'b0, split_high} - {15'd0, split_fall_borrow};

  logic        entry_valid;
  logic        entry_elevation;
  logic [32:0] entry_denominator;
  logic [32:0] entry_numerator;
  logic        entry_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= split_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_elevation <= split_elevation;
    entry_denominator <= {denominator_high, split_denominator};
    entry_negative <= rise_high[15];
    entry_numerator <= rise_high[15] ? {fall_high, split_fall} : {rise_high, split_rise};
  end

  // RECORD FIELDS
  // The fields follow the elevation operands, one stage behind the candidate.
  // Records of two snapshots are at least three columns apart, so one tuser
  // register serves the whole pipeline.
  logic [5:0]  field_az;
  logic [3:0]  field_el;
  logic [13:0] field_power;
  logic [5:0]  entry_az;
  logic [3:0]  entry_el;
  logic [13:0] entry_power;
  logic [23:0] record_tuser;

  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      field_az <= candidate_az;
      field_el <= candidate_el;
      field_power <= power_centre[31:18];
      record_tuser <= tuser;
    end
  end

  always_ff @(posedge clk) begin
    entry_az <= field_az;
    entry_el <= field_el;
    entry_power <= field_power;
  end

  // RESTORING DIVISION, ONE QUOTIENT BIT IN TWO STAGES
  // One divider takes the azimuth and then the elevation quotient of each
  // record. Each step subtracts the low 17 bits in its first stage and the
  // high bits, with the registered borrow, in its second.
  logic [STEPS:1]       valid;
  logic [STEPS:1]       elevation;
  logic [STEPS:1][5:0]  az;
  logic [STEPS:1][3:0]  el;
  logic [STEPS:1][13:0] power_high;
  logic [STEPS:1]       negative;
  logic [STEPS:1]       zero_denominator;
  logic [STEPS:1][32:0] remainder;
  logic [STEPS:1][32:0] denominator;
  logic [STEPS:1][6:0]  quotient;

  for (genvar step = 1; step <= STEPS; step++) begin : g_step
    logic        valid_in;
    logic        elevation_in;
    logic        negative_in;
    logic        zero_in;
    logic [32:0] denominator_in;
    logic [33:0] shifted;
    logic [6:0]  quotient_in;
    logic [5:0]  az_in;
    logic [3:0]  el_in;
    logic [13:0] power_in;

    if (step == 1) begin : g_entry
      assign valid_in = entry_valid;
      assign elevation_in = entry_elevation;
      assign negative_in = entry_negative;
      assign denominator_in = entry_denominator;
      assign zero_in = (entry_denominator == 33'd0);
      assign shifted = {1'b0, entry_numerator};
      assign quotient_in = 7'd0;
      assign az_in = entry_az;
      assign el_in = entry_el;
      assign power_in = entry_power;
    end else begin : g_chain
      assign valid_in = valid[step-1];
      assign elevation_in = elevation[step-1];
      assign negative_in = negative[step-1];
      assign denominator_in = denominator[step-1];
      assign zero_in = zero_denominator[step-1];
      assign shifted = {remainder[step-1], 1'b0};
      assign quotient_in = quotient[step-1];
      assign az_in = az[step-1];
      assign el_in = el[step-1];
      assign power_in = power_high[step-1];
    end

    // low half
    logic [17:0] low_difference;
    logic        half_valid;
    logic        half_elevation;
    logic        half_negative;
    logic        half_zero;
    logic [32:0] half_denominator;
    logic [33:0] half_shifted;
    logic [16:0] half_difference;
    logic        half_borrow;
    logic [6:0]  half_quotient;
    logic [5:0]  half_az;
    logic [3:0]  half_el;
    logic [13:0] half_power;

    assign low_difference = {1'b0, shifted[16:0]} - {1'b0, denominator_in[16:0]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        half_valid <= 1'b0;
      end else begin
        half_valid <= valid_in;
      end
    end

    always_ff @(posedge clk) begin
      half_elevation <= elevation_in;
      half_negative <= negative_in;
      half_zero <= zero_in;
      half_denominator <= denominator_in;
      half_shifted <= shifted;
      half_difference <= low_difference[16:0];
      half_borrow <= low_difference[17];
      half_quotient <= quotient_in;
      half_az <= az_in;
      half_el <= el_in;
      half_power <= power_in;
    end

    // high half, sign and restore
    logic [17:0] high_difference;

    assign high_difference = {1'b0, half_shifted[33:17]} - {2'b00, half_denominator[32:17]} - {17'd0, half_borrow};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[step] <= 1'b0;
      end else begin
        valid[step] <= half_valid;
      end
    end

    always_ff @(posedge clk) begin
      elevation[step] <= half_elevation;
      negative[step] <= half_negative;
      zero_denominator[step] <= half_zero;
      denominator[step] <= half_denominator;
      az[step] <= half_az;
      el[step] <= half_el;
      power_high[step] <= half_power;
      if (high_difference[17]) begin
        remainder[step] <= half_shifted[32:0];
        quotient[step] <= {half_quotient[5:0], 1'b0};
      end else begin
        remainder[step] <= {high_difference[15:0], half_difference};
        quotient[step] <= {half_quotient[5:0], 1'b1};
      end
    end
  end

  // RECORD
  logic [7:0] offset;
  logic [7:0] azimuth_offset;

  always_comb begin
    if (zero_denominator[STEPS]) begin
      offset = 8'd0;
    end else if (negative[STEPS]) begin
      offset = 8'd0 - {1'b0, quotient[STEPS]};
    end else begin
      offset = {1'b0, quotient[STEPS]};
    end
  end

  always_ff @(posedge clk) begin
    azimuth_offset <= offset;
  end

  assign record_valid = valid[STEPS] && elevation[STEPS];
  assign record = {power_high[STEPS], offset, azimuth_offset, el[STEPS], az[STEPS], record_tuser};

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (!(candidate_valid && first)) else $error("peak candidates in consecutive cycles");
    end
  end

endmodule
