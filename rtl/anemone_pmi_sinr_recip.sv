// ----------------------------------------------------------------------
// anemone_pmi_sinr_recip.sv -- pivot reciprocal, table and Newton step
// ----------------------------------------------------------------------

module anemone_pmi_sinr_recip (
  input  logic        clk,
  input  logic [24:0] pivot,
  input  logic [24:0] floor_value,
  output logic [24:0] result
);

  // Seed, close to 2^32 / m, by the six bits below the leading one
  function automatic logic [16:0] seed_value(input logic [5:0] index);
    logic [16:0] value;
    case (index)
      6'd0  : value = 17'd130056;
      6'd1  : value = 17'd128070;
      6'd2  : value = 17'd126144;
      6'd3  : value = 17'd124276;
      6'd4  : value = 17'd122461;
      6'd5  : value = 17'd120699;
      6'd6  : value = 17'd118987;
      6'd7  : value = 17'd117323;
      6'd8  : value = 17'd115705;
      6'd9  : value = 17'd114131;
      6'd10 : value = 17'd112599;
      6'd11 : value = 17'd111107;
      6'd12 : value = 17'd109655;
      6'd13 : value = 17'd108240;
      6'd14 : value = 17'd106861;
      6'd15 : value = 17'd105517;
      6'd16 : value = 17'd104206;
      6'd17 : value = 17'd102928;
      6'd18 : value = 17'd101680;
      6'd19 : value = 17'd100462;
      6'd20 : value = 17'd99273;
      6'd21 : value = 17'd98112;
      6'd22 : value = 17'd96978;
      6'd23 : value = 17'd95870;
      6'd24 : value = 17'd94787;
      6'd25 : value = 17'd93727;
      6'd26 : value = 17'd92692;
      6'd27 : value = 17'd91679;
      6'd28 : value = 17'd90688;
      6'd29 : value = 17'd89718;
      6'd30 : value = 17'd88768;
      6'd31 : value = 17'd87839;
      6'd32 : value = 17'd86929;
      6'd33 : value = 17'd86037;
      6'd34 : value = 17'd85164;
      6'd35 : value = 17'd84308;
      6'd36 : value = 17'd83469;
      6'd37 : value = 17'd82646;
      6'd38 : value = 17'd81840;
      6'd39 : value = 17'd81049;
      6'd40 : value = 17'd80274;
      6'd41 : value = 17'd79513;
      6'd42 : value = 17'd78766;
      6'd43 : value = 17'd78034;
      6'd44 : value = 17'd77314;
      6'd45 : value = 17'd76608;
      6'd46 : value = 17'd75915;
      6'd47 : value = 17'd75234;
      6'd48 : value = 17'd74565;
      6'd49 : value = 17'd73908;
      6'd50 : value = 17'd73263;
      6'd51 : value = 17'd72629;
      6'd52 : value = 17'd72005;
      6'd53 : value = 17'd71392;
      6'd54 : value = 17'd70790;
      6'd55 : value = 17'd70198;
      6'd56 : value = 17'd69615;
      6'd57 : value = 17'd69042;
      6'd58 : value = 17'd68478;
      6'd59 : value = 17'd67924;
      6'd60 : value = 17'd67378;
      6'd61 : value = 17'd66841;
      6'd62 : value = 17'd66313;
      6'd63 : value = 17'd65793;
      default : value = 17'd0;
    endcase
    return value;
  endfunction

  // ------------------------------------------------------------------
  // Clamp to the floor and table
  // ------------------------------------------------------------------

  // Magnitudes compared as {exponent + 128, mantissa}, zero below all.
  // Flipping the exponent's sign bit gives the offset without an adder.
  logic [23:0] pivot_key;
  logic [23:0] floor_key;
  logic        pivot_negative;
  logic        floor_negative;
  logic        below_floor;
  logic [24:0] clamped;
  logic [16:0] seed;

  always_comb begin
    pivot_key      = (pivot[15:0] == 16'd0) ? 24'd0 : {~pivot[23], pivot[22:0]};
    floor_key      = (floor_value[15:0] == 16'd0) ? 24'd0 : {~floor_value[23], floor_value[22:0]};
    pivot_negative = pivot[24] && pivot[15:0] != 16'd0;
    floor_negative = floor_value[24] && floor_value[15:0] != 16'd0;
    case ({pivot_negative, floor_negative})
      2'b00:   below_floor = pivot_key < floor_key;
      2'b10:   below_floor = 1'b1;
      2'b01:   below_floor = 1'b0;
      default: below_floor = pivot_key > floor_key;
    endcase
    clamped = below_floor ? floor_value : pivot;
    seed    = below_floor ? seed_value(floor_value[14:9]) : seed_value(pivot[14:9]);
  end

  // Every seed lies in [2^16, 2^17), so its leading one is not stored
  logic [15:0]       mantissa_1;
  logic signed [7:0] exponent_1;
  logic [15:0]       seed_low_1;
  logic [16:0]       seed_1;

  always_ff @(posedge clk) begin
    mantissa_1 <= clamped[15:0];
    exponent_1 <= clamped[23:16];
    seed_low_1 <= seed[15:0];
  end

  assign seed_1 = {1'b1, seed_low_1};

  // ------------------------------------------------------------------
  // Residual 2^32 - m seed in carry-save form
  // ------------------------------------------------------------------

  // Only bits 25 to 12 are used, so the rows are 26 bits wide. Each row is
  // inverted, and the last row adds back the 16 ones that this takes.
  logic [16:0][25:0] residual_rows;
  logic [25:0]       residual_sum;
  logic [25:0]       residual_carry;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      residual_rows[i] = ~(26'(mantissa_1[i] ? seed_1 : 17'd0) << i);
    end
    residual_rows[16] = 26'd16;
  end

  anemone_pmi_sinr_compressor #(
    .ROWS (17),
    .WIDTH(26)
  ) u_residual (
    .rows (residual_rows),
    .sum  (residual_sum),
    .carry(residual_carry)
  );

  // Carry bits 0, 1 and 3 of this tree are always 0 and bit 6 is always 1,
  // so they are not stored. With no carry below bit 2, sum bits 1 and 0
  // cannot reach the used bits and are not stored either.
  logic [25:2]       residual_sum_2;
  logic [25:7]       residual_carry_high_2;
  logic [5:4]        residual_carry_middle_2;
  logic              residual_carry_low_2;
  logic [15:0]       seed_low_2;
  logic signed [7:0] exponent_2;

  always_ff @(posedge clk) begin
    residual_sum_2          <= residual_sum[25:2];
    residual_carry_high_2   <= residual_carry[25:7];
    residual_carry_middle_2 <= residual_carry[5:4];
    residual_carry_low_2    <= residual_carry[2];
    seed_low_2              <= seed_low_1;
    exponent_2              <= exponent_1;
  end

  // ------------------------------------------------------------------
  // Residual bits 25 to 12
  // ------------------------------------------------------------------

  logic [25:0] residual_full;

  anemone_pmi_sinr_adder #(
    .WIDTH(26)
  ) u_residual_add (
    .a       ({residual_sum_2, 2'b00}),
    .b       ({residual_carry_high_2, 1'b1, residual_carry_middle_2, 1'b0, residual_carry_low_2, 2'b00}),
    .carry_in(1'b0),
    .sum     (residual_full)
  );

  logic [13:0]       residual_3;
  logic [15:0]       seed_low_3;
  logic [16:0]       seed_3;
  logic signed [7:0] exponent_3;

  always_ff @(posedge clk) begin
    residual_3 <= residual_full[25:12];
    seed_low_3 <= seed_low_2;
    exponent_3 <= exponent_2;
  end

  assign seed_3 = {1'b1, seed_low_3};

  // ------------------------------------------------------------------
  // Correction seed + (seed >>> 4) residual >>> 16 in carry-save form
  // ------------------------------------------------------------------

  logic [14:0][34:0] correction_rows;
  logic [34:0]       correction_sum;
  logic [34:0]       correction_carry;

  // The residual is signed: its top row has weight -2^13, taken as the
  // inverted row and a carry in of the final adder
  always_comb begin
    for (int i = 0; i < 13; i++) begin
      correction_rows[i] = 35'(residual_3[i] ? seed_3[16:4] : 13'd0) << i;
    end
    correction_rows[13] = residual_3[13] ? ~(35'(seed_3[16:4]) << 13) : 35'd0;
    correction_rows[14] = 35'(seed_3) << 16;
  end

  anemone_pmi_sinr_compressor #(
    .ROWS (15),
    .WIDTH(35)
  ) u_correction (
    .rows (correction_rows),
    .sum  (correction_sum),
    .carry(correction_carry)
  );

  logic [34:0]       correction_sum_4;
  logic [34:0]       correction_carry_4;
  logic              correction_negative_4;
  logic signed [7:0] exponent_4;

  always_ff @(posedge clk) begin
    correction_sum_4      <= correction_sum;
    correction_carry_4    <= correction_carry;
    correction_negative_4 <= residual_3[13];
    exponent_4            <= exponent_3;
  end

  // ------------------------------------------------------------------
  // Newton step
  // ------------------------------------------------------------------

  logic [34:0] total;

  anemone_pmi_sinr_adder #(
    .WIDTH(35)
  ) u_total (
    .a       (correction_sum_4),
    .b       (correction_carry_4),
    .carry_in(correction_negative_4),
    .sum     (total)
  );

  // The estimate is stored halved, as total bits 34 to 17, because bit 16
  // lies below the result's last bit. The result exponent -e - 1 is the
  // complement of e.
  logic signed [17:0] estimate_5;
  logic [7:0]         exponent_5;

  always_ff @(posedge clk) begin
    estimate_5 <= total[34:17];
    exponent_5 <= ~exponent_4;
  end

  // ------------------------------------------------------------------
  // Limit, registered by the value register that takes the result
  // ------------------------------------------------------------------

  // The value registers that take a reciprocal are spread over the whole
  // value file, so the add ends in a register and this stage, with the
  // long wires to them, holds only the limit.
  logic [15:0] bounded;

  always_comb begin
    if (estimate_5 < 18'sd32768) begin
      bounded = 16'd32768;
    end else if (estimate_5 > 18'sd65535) begin
      bounded = 16'd65535;
    end else begin
      bounded = estimate_5[15:0];
    end
    result = {1'b0, exponent_5, bounded};
  end

endmodule
