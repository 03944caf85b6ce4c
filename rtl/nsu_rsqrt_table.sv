module nsu_rsqrt_table (
  input  logic [6:0]  index,
  output logic [15:0] guess,
  output logic [15:0] square,
  output logic [20:0] scaled
);

  // seed, its square and the square times the index, as in model/nsu.py
  always_comb begin
    case (index)
      7'd32: begin
        guess  = 16'd65030;
        square = 16'd64528;
        scaled = 21'd2064896;
      end
      7'd33: begin
        guess  = 16'd64052;
        square = 16'd62602;
        scaled = 21'd2065866;
      end
      7'd34: begin
        guess  = 16'd63117;
        square = 16'd60787;
        scaled = 21'd2066758;
      end
      7'd35: begin
        guess  = 16'd62222;
        square = 16'd59076;
        scaled = 21'd2067660;
      end
      7'd36: begin
        guess  = 16'd61363;
        square = 16'd57456;
        scaled = 21'd2068416;
      end
      7'd37: begin
        guess  = 16'd60540;
        square = 16'd55925;
        scaled = 21'd2069225;
      end
      7'd38: begin
        guess  = 16'd59748;
        square = 16'd54471;
        scaled = 21'd2069898;
      end
      7'd39: begin
        guess  = 16'd58987;
        square = 16'd53092;
        scaled = 21'd2070588;
      end
      7'd40: begin
        guess  = 16'd58254;
        square = 16'd51781;
        scaled = 21'd2071240;
      end
      7'd41: begin
        guess  = 16'd57548;
        square = 16'd50534;
        scaled = 21'd2071894;
      end
      7'd42: begin
        guess  = 16'd56867;
        square = 16'd49345;
        scaled = 21'd2072490;
      end
      7'd43: begin
        guess  = 16'd56210;
        square = 16'd48211;
        scaled = 21'd2073073;
      end
      7'd44: begin
        guess  = 16'd55574;
        square = 16'd47126;
        scaled = 21'd2073544;
      end
      7'd45: begin
        guess  = 16'd54960;
        square = 16'd46091;
        scaled = 21'd2074095;
      end
      7'd46: begin
        guess  = 16'd54366;
        square = 16'd45100;
        scaled = 21'd2074600;
      end
      7'd47: begin
        guess  = 16'd53791;
        square = 16'd44151;
        scaled = 21'd2075097;
      end
      7'd48: begin
        guess  = 16'd53233;
        square = 16'd43240;
        scaled = 21'd2075520;
      end
      7'd49: begin
        guess  = 16'd52693;
        square = 16'd42367;
        scaled = 21'd2075983;
      end
      7'd50: begin
        guess  = 16'd52169;
        square = 16'd41528;
        scaled = 21'd2076400;
      end
      7'd51: begin
        guess  = 16'd51660;
        square = 16'd40722;
        scaled = 21'd2076822;
      end
      7'd52: begin
        guess  = 16'd51165;
        square = 16'd39945;
        scaled = 21'd2077140;
      end
      7'd53: begin
        guess  = 16'd50685;
        square = 16'd39199;
        scaled = 21'd2077547;
      end
      7'd54: begin
        guess  = 16'd50218;
        square = 16'd38480;
        scaled = 21'd2077920;
      end
      7'd55: begin
        guess  = 16'd49763;
        square = 16'd37786;
        scaled = 21'd2078230;
      end
      7'd56: begin
        guess  = 16'd49321;
        square = 16'd37118;
        scaled = 21'd2078608;
      end
      7'd57: begin
        guess  = 16'd48890;
        square = 16'd36472;
        scaled = 21'd2078904;
      end
      7'd58: begin
        guess  = 16'd48470;
        square = 16'd35848;
        scaled = 21'd2079184;
      end
      7'd59: begin
        guess  = 16'd48061;
        square = 16'd35246;
        scaled = 21'd2079514;
      end
      7'd60: begin
        guess  = 16'd47663;
        square = 16'd34664;
        scaled = 21'd2079840;
      end
      7'd61: begin
        guess  = 16'd47273;
        square = 16'd34099;
        scaled = 21'd2080039;
      end
      7'd62: begin
        guess  = 16'd46894;
        square = 16'd33555;
        scaled = 21'd2080410;
      end
      7'd63: begin
        guess  = 16'd46523;
        square = 16'd33026;
        scaled = 21'd2080638;
      end
      7'd64: begin
        guess  = 16'd46161;
        square = 16'd32514;
        scaled = 21'd2080896;
      end
      7'd65: begin
        guess  = 16'd45807;
        square = 16'd32017;
        scaled = 21'd2081105;
      end
      7'd66: begin
        guess  = 16'd45462;
        square = 16'd31537;
        scaled = 21'd2081442;
      end
      7'd67: begin
        guess  = 16'd45124;
        square = 16'd31070;
        scaled = 21'd2081690;
      end
      7'd68: begin
        guess  = 16'd44793;
        square = 16'd30615;
        scaled = 21'd2081820;
      end
      7'd69: begin
        guess  = 16'd44470;
        square = 16'd30175;
        scaled = 21'd2082075;
      end
      7'd70: begin
        guess  = 16'd44153;
        square = 16'd29747;
        scaled = 21'd2082290;
      end
      7'd71: begin
        guess  = 16'd43843;
        square = 16'd29331;
        scaled = 21'd2082501;
      end
      7'd72: begin
        guess  = 16'd43540;
        square = 16'd28927;
        scaled = 21'd2082744;
      end
      7'd73: begin
        guess  = 16'd43243;
        square = 16'd28533;
        scaled = 21'd2082909;
      end
      7'd74: begin
        guess  = 16'd42951;
        square = 16'd28149;
        scaled = 21'd2083026;
      end
      7'd75: begin
        guess  = 16'd42666;
        square = 16'd27777;
        scaled = 21'd2083275;
      end
      7'd76: begin
        guess  = 16'd42386;
        square = 16'd27414;
        scaled = 21'd2083464;
      end
      7'd77: begin
        guess  = 16'd42112;
        square = 16'd27060;
        scaled = 21'd2083620;
      end
      7'd78: begin
        guess  = 16'd41843;
        square = 16'd26716;
        scaled = 21'd2083848;
      end
      7'd79: begin
        guess  = 16'd41579;
        square = 16'd26380;
        scaled = 21'd2084020;
      end
      7'd80: begin
        guess  = 16'd41320;
        square = 16'd26052;
        scaled = 21'd2084160;
      end
      7'd81: begin
        guess  = 16'd41065;
        square = 16'd25731;
        scaled = 21'd2084211;
      end
      7'd82: begin
        guess  = 16'd40816;
        square = 16'd25420;
        scaled = 21'd2084440;
      end
      7'd83: begin
        guess  = 16'd40571;
        square = 16'd25116;
        scaled = 21'd2084628;
      end
      7'd84: begin
        guess  = 16'd40330;
        square = 16'd24819;
        scaled = 21'd2084796;
      end
      7'd85: begin
        guess  = 16'd40093;
        square = 16'd24528;
        scaled = 21'd2084880;
      end
      7'd86: begin
        guess  = 16'd39861;
        square = 16'd24245;
        scaled = 21'd2085070;
      end
      7'd87: begin
        guess  = 16'd39632;
        square = 16'd23967;
        scaled = 21'd2085129;
      end
      7'd88: begin
        guess  = 16'd39408;
        square = 16'd23697;
        scaled = 21'd2085336;
      end
      7'd89: begin
        guess  = 16'd39187;
        square = 16'd23432;
        scaled = 21'd2085448;
      end
      7'd90: begin
        guess  = 16'd38970;
        square = 16'd23173;
        scaled = 21'd2085570;
      end
      7'd91: begin
        guess  = 16'd38756;
        square = 16'd22919;
        scaled = 21'd2085629;
      end
      7'd92: begin
        guess  = 16'd38546;
        square = 16'd22671;
        scaled = 21'd2085732;
      end
      7'd93: begin
        guess  = 16'd38340;
        square = 16'd22430;
        scaled = 21'd2085990;
      end
      7'd94: begin
        guess  = 16'd38136;
        square = 16'd22192;
        scaled = 21'd2086048;
      end
      7'd95: begin
        guess  = 16'd37936;
        square = 16'd21960;
        scaled = 21'd2086200;
      end
      7'd96: begin
        guess  = 16'd37739;
        square = 16'd21732;
        scaled = 21'd2086272;
      end
      7'd97: begin
        guess  = 16'd37545;
        square = 16'd21509;
        scaled = 21'd2086373;
      end
      7'd98: begin
        guess  = 16'd37354;
        square = 16'd21291;
        scaled = 21'd2086518;
      end
      7'd99: begin
        guess  = 16'd37166;
        square = 16'd21077;
        scaled = 21'd2086623;
      end
      7'd100: begin
        guess  = 16'd36980;
        square = 16'd20867;
        scaled = 21'd2086700;
      end
      7'd101: begin
        guess  = 16'd36798;
        square = 16'd20662;
        scaled = 21'd2086862;
      end
      7'd102: begin
        guess  = 16'd36618;
        square = 16'd20460;
        scaled = 21'd2086920;
      end
      7'd103: begin
        guess  = 16'd36441;
        square = 16'd20263;
        scaled = 21'd2087089;
      end
      7'd104: begin
        guess  = 16'd36266;
        square = 16'd20069;
        scaled = 21'd2087176;
      end
      7'd105: begin
        guess  = 16'd36093;
        square = 16'd19878;
        scaled = 21'd2087190;
      end
      7'd106: begin
        guess  = 16'd35924;
        square = 16'd19692;
        scaled = 21'd2087352;
      end
      7'd107: begin
        guess  = 16'd35756;
        square = 16'd19508;
        scaled = 21'd2087356;
      end
      7'd108: begin
        guess  = 16'd35591;
        square = 16'd19329;
        scaled = 21'd2087532;
      end
      7'd109: begin
        guess  = 16'd35428;
        square = 16'd19152;
        scaled = 21'd2087568;
      end
      7'd110: begin
        guess  = 16'd35267;
        square = 16'd18978;
        scaled = 21'd2087580;
      end
      7'd111: begin
        guess  = 16'd35109;
        square = 16'd18809;
        scaled = 21'd2087799;
      end
      7'd112: begin
        guess  = 16'd34953;
        square = 16'd18642;
        scaled = 21'd2087904;
      end
      7'd113: begin
        guess  = 16'd34798;
        square = 16'd18477;
        scaled = 21'd2087901;
      end
      7'd114: begin
        guess  = 16'd34646;
        square = 16'd18316;
        scaled = 21'd2088024;
      end
      7'd115: begin
        guess  = 16'd34496;
        square = 16'd18158;
        scaled = 21'd2088170;
      end
      7'd116: begin
        guess  = 16'd34347;
        square = 16'd18001;
        scaled = 21'd2088116;
      end
      7'd117: begin
        guess  = 16'd34201;
        square = 16'd17848;
        scaled = 21'd2088216;
      end
      7'd118: begin
        guess  = 16'd34056;
        square = 16'd17697;
        scaled = 21'd2088246;
      end
      7'd119: begin
        guess  = 16'd33913;
        square = 16'd17549;
        scaled = 21'd2088331;
      end
      7'd120: begin
        guess  = 16'd33772;
        square = 16'd17403;
        scaled = 21'd2088360;
      end
      7'd121: begin
        guess  = 16'd33633;
        square = 16'd17260;
        scaled = 21'd2088460;
      end
      7'd122: begin
        guess  = 16'd33496;
        square = 16'd17120;
        scaled = 21'd2088640;
      end
      7'd123: begin
        guess  = 16'd33360;
        square = 16'd16981;
        scaled = 21'd2088663;
      end
      7'd124: begin
        guess  = 16'd33225;
        square = 16'd16844;
        scaled = 21'd2088656;
      end
      7'd125: begin
        guess  = 16'd33093;
        square = 16'd16711;
        scaled = 21'd2088875;
      end
      7'd126: begin
        guess  = 16'd32962;
        square = 16'd16579;
        scaled = 21'd2088954;
      end
      7'd127: begin
        guess  = 16'd32832;
        square = 16'd16448;
        scaled = 21'd2088896;
      end
      default: begin
        guess  = 16'd0;
        square = 16'd0;
        scaled = 21'd0;
      end
    endcase
  end

endmodule
