// ----------------------------------------------------------------------
// anemone_pmi_sinr_log2.sv -- per-layer capacity term from log2 table
// ----------------------------------------------------------------------

module anemone_pmi_sinr_log2 (
  input  logic [24:0] value,
  input  logic [24:0] floor_value,
  output logic [9:0]  term
);

  // Table of 256 log2(1 + f) at bin centres
  function automatic logic [7:0] table_value(input logic [6:0] index);
    logic [7:0] value;
    case (index)
      7'd0   : value = 8'd1;
      7'd1   : value = 8'd4;
      7'd2   : value = 8'd7;
      7'd3   : value = 8'd10;
      7'd4   : value = 8'd13;
      7'd5   : value = 8'd16;
      7'd6   : value = 8'd18;
      7'd7   : value = 8'd21;
      7'd8   : value = 8'd24;
      7'd9   : value = 8'd26;
      7'd10  : value = 8'd29;
      7'd11  : value = 8'd32;
      7'd12  : value = 8'd34;
      7'd13  : value = 8'd37;
      7'd14  : value = 8'd40;
      7'd15  : value = 8'd42;
      7'd16  : value = 8'd45;
      7'd17  : value = 8'd47;
      7'd18  : value = 8'd50;
      7'd19  : value = 8'd52;
      7'd20  : value = 8'd55;
      7'd21  : value = 8'd57;
      7'd22  : value = 8'd60;
      7'd23  : value = 8'd62;
      7'd24  : value = 8'd65;
      7'd25  : value = 8'd67;
      7'd26  : value = 8'd69;
      7'd27  : value = 8'd72;
      7'd28  : value = 8'd74;
      7'd29  : value = 8'd77;
      7'd30  : value = 8'd79;
      7'd31  : value = 8'd81;
      7'd32  : value = 8'd84;
      7'd33  : value = 8'd86;
      7'd34  : value = 8'd88;
      7'd35  : value = 8'd90;
      7'd36  : value = 8'd93;
      7'd37  : value = 8'd95;
      7'd38  : value = 8'd97;
      7'd39  : value = 8'd99;
      7'd40  : value = 8'd102;
      7'd41  : value = 8'd104;
      7'd42  : value = 8'd106;
      7'd43  : value = 8'd108;
      7'd44  : value = 8'd110;
      7'd45  : value = 8'd112;
      7'd46  : value = 8'd114;
      7'd47  : value = 8'd117;
      7'd48  : value = 8'd119;
      7'd49  : value = 8'd121;
      7'd50  : value = 8'd123;
      7'd51  : value = 8'd125;
      7'd52  : value = 8'd127;
      7'd53  : value = 8'd129;
      7'd54  : value = 8'd131;
      7'd55  : value = 8'd133;
      7'd56  : value = 8'd135;
      7'd57  : value = 8'd137;
      7'd58  : value = 8'd139;
      7'd59  : value = 8'd141;
      7'd60  : value = 8'd143;
      7'd61  : value = 8'd145;
      7'd62  : value = 8'd147;
      7'd63  : value = 8'd149;
      7'd64  : value = 8'd151;
      7'd65  : value = 8'd153;
      7'd66  : value = 8'd155;
      7'd67  : value = 8'd156;
      7'd68  : value = 8'd158;
      7'd69  : value = 8'd160;
      7'd70  : value = 8'd162;
      7'd71  : value = 8'd164;
      7'd72  : value = 8'd166;
      7'd73  : value = 8'd168;
      7'd74  : value = 8'd169;
      7'd75  : value = 8'd171;
      7'd76  : value = 8'd173;
      7'd77  : value = 8'd175;
      7'd78  : value = 8'd177;
      7'd79  : value = 8'd178;
      7'd80  : value = 8'd180;
      7'd81  : value = 8'd182;
      7'd82  : value = 8'd184;
      7'd83  : value = 8'd185;
      7'd84  : value = 8'd187;
      7'd85  : value = 8'd189;
      7'd86  : value = 8'd191;
      7'd87  : value = 8'd192;
      7'd88  : value = 8'd194;
      7'd89  : value = 8'd196;
      7'd90  : value = 8'd198;
      7'd91  : value = 8'd199;
      7'd92  : value = 8'd201;
      7'd93  : value = 8'd203;
      7'd94  : value = 8'd204;
      7'd95  : value = 8'd206;
      7'd96  : value = 8'd208;
      7'd97  : value = 8'd209;
      7'd98  : value = 8'd211;
      7'd99  : value = 8'd212;
      7'd100 : value = 8'd214;
      7'd101 : value = 8'd216;
      7'd102 : value = 8'd217;
      7'd103 : value = 8'd219;
      7'd104 : value = 8'd220;
      7'd105 : value = 8'd222;
      7'd106 : value = 8'd224;
      7'd107 : value = 8'd225;
      7'd108 : value = 8'd227;
      7'd109 : value = 8'd228;
      7'd110 : value = 8'd230;
      7'd111 : value = 8'd231;
      7'd112 : value = 8'd233;
      7'd113 : value = 8'd234;
      7'd114 : value = 8'd236;
      7'd115 : value = 8'd238;
      7'd116 : value = 8'd239;
      7'd117 : value = 8'd241;
      7'd118 : value = 8'd242;
      7'd119 : value = 8'd244;
      7'd120 : value = 8'd245;
      7'd121 : value = 8'd247;
      7'd122 : value = 8'd248;
      7'd123 : value = 8'd249;
      7'd124 : value = 8'd251;
      7'd125 : value = 8'd252;
      7'd126 : value = 8'd254;
      7'd127 : value = 8'd255;
      default : value = 8'd0;
    endcase
    return value;
  endfunction

  // G(x) = 256 e + table is a concatenation. The sum 4 - G(value) - G(floor)
  // is formed as ~G(value) + ~G(floor) + 6.
  logic [2:0][17:0] rows;
  logic [17:0]      row_sum;
  logic [17:0]      row_carry;
  logic [17:0]      difference;
  logic signed [17:0] sum;

  always_comb begin
    rows[0] = ~18'(signed'({value[23:16], table_value(value[14:8])}));
    rows[1] = ~18'(signed'({floor_value[23:16], table_value(floor_value[14:8])}));
    rows[2] = 18'd6;
  end

  anemone_pmi_sinr_compressor #(
    .ROWS (3),
    .WIDTH(18)
  ) u_rows (
    .rows (rows),
    .sum  (row_sum),
    .carry(row_carry)
  );

  anemone_pmi_sinr_adder #(
    .WIDTH(18)
  ) u_sum (
    .a       (row_sum),
    .b       (row_carry),
    .carry_in(1'b0),
    .sum     (difference)
  );

  always_comb begin
    sum = signed'(difference) >>> 3;
    if (value[24] || value[15:0] == 16'd0) begin
      term = 10'd1023;
    end else if (sum < 18'sd0) begin
      term = 10'd0;
    end else if (sum > 18'sd1023) begin
      term = 10'd1023;
    end else begin
      term = sum[9:0];
    end
  end

endmodule
