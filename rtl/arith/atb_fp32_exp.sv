module atb_fp32_exp (
  input  logic        clk,
  input  logic        enable,
  input  logic [31:0] z,
  output logic [31:0] y
);

  localparam logic [31:0] LOG2E = 32'hb8aa3b29;

  // 2^(i/256) as 1 + base * 2^-27, and the step to the next entry
  function automatic logic [46:0] exp2_entry(input logic [7:0] index);
    logic [46:0] entry;
    case (index)
      8'd0: entry = {27'h0000000, 20'h58d7d};
      8'd1: entry = {27'h0058d7d, 20'h59158};
      8'd2: entry = {27'h00b1ed5, 20'h59535};
      8'd3: entry = {27'h010b40a, 20'h59915};
      8'd4: entry = {27'h0164d1f, 20'h59cf8};
      8'd5: entry = {27'h01bea17, 20'h5a0dd};
      8'd6: entry = {27'h0218af4, 20'h5a4c5};
      8'd7: entry = {27'h0272fb9, 20'h5a8b1};
      8'd8: entry = {27'h02cd86a, 20'h5ac9d};
      8'd9: entry = {27'h0328507, 20'h5b08e};
      8'd10: entry = {27'h0383595, 20'h5b481};
      8'd11: entry = {27'h03dea16, 20'h5b876};
      8'd12: entry = {27'h043a28c, 20'h5bc6f};
      8'd13: entry = {27'h0495efb, 20'h5c06a};
      8'd14: entry = {27'h04f1f65, 20'h5c469};
      8'd15: entry = {27'h054e3ce, 20'h5c868};
      8'd16: entry = {27'h05aac36, 20'h5cc6d};
      8'd17: entry = {27'h06078a3, 20'h5d073};
      8'd18: entry = {27'h0664916, 20'h5d47c};
      8'd19: entry = {27'h06c1d92, 20'h5d887};
      8'd20: entry = {27'h071f619, 20'h5dc97};
      8'd21: entry = {27'h077d2b0, 20'h5e0a8};
      8'd22: entry = {27'h07db358, 20'h5e4bc};
      8'd23: entry = {27'h0839814, 20'h5e8d4};
      8'd24: entry = {27'h08980e8, 20'h5ecee};
      8'd25: entry = {27'h08f6dd6, 20'h5f10a};
      8'd26: entry = {27'h0955ee0, 20'h5f52a};
      8'd27: entry = {27'h09b540a, 20'h5f94d};
      8'd28: entry = {27'h0a14d57, 20'h5fd73};
      8'd29: entry = {27'h0a74aca, 20'h6019a};
      8'd30: entry = {27'h0ad4c64, 20'h605c6};
      8'd31: entry = {27'h0b3522a, 20'h609f4};
      8'd32: entry = {27'h0b95c1e, 20'h60e25};
      8'd33: entry = {27'h0bf6a43, 20'h61259};
      8'd34: entry = {27'h0c57c9c, 20'h61690};
      8'd35: entry = {27'h0cb932c, 20'h61aca};
      8'd36: entry = {27'h0d1adf6, 20'h61f06};
      8'd37: entry = {27'h0d7ccfc, 20'h62346};
      8'd38: entry = {27'h0ddf042, 20'h62789};
      8'd39: entry = {27'h0e417cb, 20'h62bce};
      8'd40: entry = {27'h0ea4399, 20'h63016};
      8'd41: entry = {27'h0f073af, 20'h63462};
      8'd42: entry = {27'h0f6a811, 20'h638b1};
      8'd43: entry = {27'h0fce0c2, 20'h63d02};
      8'd44: entry = {27'h1031dc4, 20'h64157};
      8'd45: entry = {27'h1095f1b, 20'h645ae};
      8'd46: entry = {27'h10fa4c9, 20'h64a08};
      8'd47: entry = {27'h115eed1, 20'h64e66};
      8'd48: entry = {27'h11c3d37, 20'h652c7};
      8'd49: entry = {27'h1228ffe, 20'h6572a};
      8'd50: entry = {27'h128e728, 20'h65b91};
      8'd51: entry = {27'h12f42b9, 20'h65ffa};
      8'd52: entry = {27'h135a2b3, 20'h66467};
      8'd53: entry = {27'h13c071a, 20'h668d7};
      8'd54: entry = {27'h1426ff1, 20'h66d4a};
      8'd55: entry = {27'h148dd3b, 20'h671c0};
      8'd56: entry = {27'h14f4efb, 20'h67638};
      8'd57: entry = {27'h155c533, 20'h67ab5};
      8'd58: entry = {27'h15c3fe8, 20'h67f35};
      8'd59: entry = {27'h162bf1d, 20'h683b6};
      8'd60: entry = {27'h16942d3, 20'h6883d};
      8'd61: entry = {27'h16fcb10, 20'h68cc5};
      8'd62: entry = {27'h17657d5, 20'h69150};
      8'd63: entry = {27'h17ce925, 20'h695e0};
      8'd64: entry = {27'h1837f05, 20'h69a72};
      8'd65: entry = {27'h18a1977, 20'h69f07};
      8'd66: entry = {27'h190b87e, 20'h6a3a0};
      8'd67: entry = {27'h1975c1e, 20'h6a83b};
      8'd68: entry = {27'h19e0459, 20'h6acda};
      8'd69: entry = {27'h1a4b133, 20'h6b17d};
      8'd70: entry = {27'h1ab62b0, 20'h6b621};
      8'd71: entry = {27'h1b218d1, 20'h6bacb};
      8'd72: entry = {27'h1b8d39c, 20'h6bf76};
      8'd73: entry = {27'h1bf9312, 20'h6c425};
      8'd74: entry = {27'h1c65737, 20'h6c8d7};
      8'd75: entry = {27'h1cd200e, 20'h6cd8c};
      8'd76: entry = {27'h1d3ed9a, 20'h6d246};
      8'd77: entry = {27'h1dabfe0, 20'h6d702};
      8'd78: entry = {27'h1e196e2, 20'h6dbc0};
      8'd79: entry = {27'h1e872a2, 20'h6e084};
      8'd80: entry = {27'h1ef5326, 20'h6e54a};
      8'd81: entry = {27'h1f63870, 20'h6ea12};
      8'd82: entry = {27'h1fd2282, 20'h6eee0};
      8'd83: entry = {27'h2041162, 20'h6f3af};
      8'd84: entry = {27'h20b0511, 20'h6f883};
      8'd85: entry = {27'h211fd94, 20'h6fd59};
      8'd86: entry = {27'h218faed, 20'h70233};
      8'd87: entry = {27'h21ffd20, 20'h70710};
      8'd88: entry = {27'h2270430, 20'h70bf1};
      8'd89: entry = {27'h22e1021, 20'h710d6};
      8'd90: entry = {27'h23520f7, 20'h715bc};
      8'd91: entry = {27'h23c36b3, 20'h71aa8};
      8'd92: entry = {27'h243515b, 20'h71f96};
      8'd93: entry = {27'h24a70f1, 20'h72487};
      8'd94: entry = {27'h2519578, 20'h7297d};
      8'd95: entry = {27'h258bef5, 20'h72e76};
      8'd96: entry = {27'h25fed6b, 20'h73371};
      8'd97: entry = {27'h26720dc, 20'h73871};
      8'd98: entry = {27'h26e594d, 20'h73d74};
      8'd99: entry = {27'h27596c1, 20'h7427a};
      8'd100: entry = {27'h27cd93b, 20'h74785};
      8'd101: entry = {27'h28420c0, 20'h74c91};
      8'd102: entry = {27'h28b6d51, 20'h751a3};
      8'd103: entry = {27'h292bef4, 20'h756b7};
      8'd104: entry = {27'h29a15ab, 20'h75bcf};
      8'd105: entry = {27'h2a1717a, 20'h760eb};
      8'd106: entry = {27'h2a8d265, 20'h7660a};
      8'd107: entry = {27'h2b0386f, 20'h76b2c};
      8'd108: entry = {27'h2b7a39b, 20'h77053};
      8'd109: entry = {27'h2bf13ee, 20'h7757c};
      8'd110: entry = {27'h2c6896a, 20'h77aaa};
      8'd111: entry = {27'h2ce0414, 20'h77fdb};
      8'd112: entry = {27'h2d583ef, 20'h7850f};
      8'd113: entry = {27'h2dd08fe, 20'h78a47};
      8'd114: entry = {27'h2e49345, 20'h78f83};
      8'd115: entry = {27'h2ec22c8, 20'h794c3};
      8'd116: entry = {27'h2f3b78b, 20'h79a05};
      8'd117: entry = {27'h2fb5190, 20'h79f4d};
      8'd118: entry = {27'h302f0dd, 20'h7a496};
      8'd119: entry = {27'h30a9573, 20'h7a9e5};
      8'd120: entry = {27'h3123f58, 20'h7af37};
      8'd121: entry = {27'h319ee8f, 20'h7b48b};
      8'd122: entry = {27'h321a31a, 20'h7b9e5};
      8'd123: entry = {27'h3295cff, 20'h7bf42};
      8'd124: entry = {27'h3311c41, 20'h7c4a3};
      8'd125: entry = {27'h338e0e4, 20'h7ca06};
      8'd126: entry = {27'h340aaea, 20'h7cf6f};
      8'd127: entry = {27'h3487a59, 20'h7d4da};
      8'd128: entry = {27'h3504f33, 20'h7da4a};
      8'd129: entry = {27'h358297d, 20'h7dfbe};
      8'd130: entry = {27'h360093b, 20'h7e534};
      8'd131: entry = {27'h367ee6f, 20'h7eaaf};
      8'd132: entry = {27'h36fd91e, 20'h7f02e};
      8'd133: entry = {27'h377c94c, 20'h7f5b1};
      8'd134: entry = {27'h37fbefd, 20'h7fb36};
      8'd135: entry = {27'h387ba33, 20'h800c1};
      8'd136: entry = {27'h38fbaf4, 20'h8064f};
      8'd137: entry = {27'h397c143, 20'h80be1};
      8'd138: entry = {27'h39fcd24, 20'h81177};
      8'd139: entry = {27'h3a7de9b, 20'h81710};
      8'd140: entry = {27'h3aff5ab, 20'h81cae};
      8'd141: entry = {27'h3b81259, 20'h8224f};
      8'd142: entry = {27'h3c034a8, 20'h827f4};
      8'd143: entry = {27'h3c85c9c, 20'h82d9e};
      8'd144: entry = {27'h3d08a3a, 20'h8334b};
      8'd145: entry = {27'h3d8bd85, 20'h838fc};
      8'd146: entry = {27'h3e0f681, 20'h83eb0};
      8'd147: entry = {27'h3e93531, 20'h8446a};
      8'd148: entry = {27'h3f1799b, 20'h84a27};
      8'd149: entry = {27'h3f9c3c2, 20'h84fe8};
      8'd150: entry = {27'h40213aa, 20'h855ad};
      8'd151: entry = {27'h40a6957, 20'h85b76};
      8'd152: entry = {27'h412c4cd, 20'h86142};
      8'd153: entry = {27'h41b260f, 20'h86714};
      8'd154: entry = {27'h4238d23, 20'h86ce9};
      8'd155: entry = {27'h42bfa0c, 20'h872c2};
      8'd156: entry = {27'h4346cce, 20'h8789f};
      8'd157: entry = {27'h43ce56d, 20'h87e80};
      8'd158: entry = {27'h44563ed, 20'h88465};
      8'd159: entry = {27'h44de852, 20'h88a4f};
      8'd160: entry = {27'h45672a1, 20'h8903c};
      8'd161: entry = {27'h45f02dd, 20'h8962e};
      8'd162: entry = {27'h467990b, 20'h89c24};
      8'd163: entry = {27'h470352f, 20'h8a21e};
      8'd164: entry = {27'h478d74d, 20'h8a81b};
      8'd165: entry = {27'h4817f68, 20'h8ae1e};
      8'd166: entry = {27'h48a2d86, 20'h8b424};
      8'd167: entry = {27'h492e1aa, 20'h8ba2e};
      8'd168: entry = {27'h49b9bd8, 20'h8c03e};
      8'd169: entry = {27'h4a45c16, 20'h8c650};
      8'd170: entry = {27'h4ad2266, 20'h8cc67};
      8'd171: entry = {27'h4b5eecd, 20'h8d283};
      8'd172: entry = {27'h4bec150, 20'h8d8a2};
      8'd173: entry = {27'h4c799f2, 20'h8dec6};
      8'd174: entry = {27'h4d078b8, 20'h8e4ef};
      8'd175: entry = {27'h4d95da7, 20'h8eb1a};
      8'd176: entry = {27'h4e248c1, 20'h8f14c};
      8'd177: entry = {27'h4eb3a0d, 20'h8f780};
      8'd178: entry = {27'h4f4318d, 20'h8fdba};
      8'd179: entry = {27'h4fd2f47, 20'h903f7};
      8'd180: entry = {27'h506333e, 20'h90a39};
      8'd181: entry = {27'h50f3d77, 20'h9107f};
      8'd182: entry = {27'h5184df6, 20'h916ca};
      8'd183: entry = {27'h52164c0, 20'h91d19};
      8'd184: entry = {27'h52a81d9, 20'h9236c};
      8'd185: entry = {27'h533a545, 20'h929c5};
      8'd186: entry = {27'h53ccf0a, 20'h93020};
      8'd187: entry = {27'h545ff2a, 20'h93681};
      8'd188: entry = {27'h54f35ab, 20'h93ce6};
      8'd189: entry = {27'h5587291, 20'h9434f};
      8'd190: entry = {27'h561b5e0, 20'h949bd};
      8'd191: entry = {27'h56aff9d, 20'h95030};
      8'd192: entry = {27'h5744fcd, 20'h956a6};
      8'd193: entry = {27'h57da673, 20'h95d22};
      8'd194: entry = {27'h5870395, 20'h963a1};
      8'd195: entry = {27'h5906736, 20'h96a26};
      8'd196: entry = {27'h599d15c, 20'h970af};
      8'd197: entry = {27'h5a3420b, 20'h9773c};
      8'd198: entry = {27'h5acb947, 20'h97dce};
      8'd199: entry = {27'h5b63715, 20'h98464};
      8'd200: entry = {27'h5bfbb79, 20'h98b00};
      8'd201: entry = {27'h5c94679, 20'h9919f};
      8'd202: entry = {27'h5d2d818, 20'h99844};
      8'd203: entry = {27'h5dc705c, 20'h99eec};
      8'd204: entry = {27'h5e60f48, 20'h9a59a};
      8'd205: entry = {27'h5efb4e2, 20'h9ac4c};
      8'd206: entry = {27'h5f9612e, 20'h9b303};
      8'd207: entry = {27'h6031431, 20'h9b9be};
      8'd208: entry = {27'h60ccdef, 20'h9c07e};
      8'd209: entry = {27'h6168e6d, 20'h9c743};
      8'd210: entry = {27'h62055b0, 20'h9ce0c};
      8'd211: entry = {27'h62a23bc, 20'h9d4db};
      8'd212: entry = {27'h633f897, 20'h9dbae};
      8'd213: entry = {27'h63dd445, 20'h9e285};
      8'd214: entry = {27'h647b6ca, 20'h9e962};
      8'd215: entry = {27'h651a02c, 20'h9f042};
      8'd216: entry = {27'h65b906e, 20'h9f729};
      8'd217: entry = {27'h6658797, 20'h9fe14};
      8'd218: entry = {27'h66f85ab, 20'ha0503};
      8'd219: entry = {27'h6798aae, 20'ha0bf7};
      8'd220: entry = {27'h68396a5, 20'ha12f1};
      8'd221: entry = {27'h68da996, 20'ha19ee};
      8'd222: entry = {27'h697c384, 20'ha20f1};
      8'd223: entry = {27'h6a1e475, 20'ha27f9};
      8'd224: entry = {27'h6ac0c6e, 20'ha2f06};
      8'd225: entry = {27'h6b63b74, 20'ha3617};
      8'd226: entry = {27'h6c0718b, 20'ha3d2e};
      8'd227: entry = {27'h6caaeb9, 20'ha4449};
      8'd228: entry = {27'h6d4f302, 20'ha4b69};
      8'd229: entry = {27'h6df3e6b, 20'ha528f};
      8'd230: entry = {27'h6e990fa, 20'ha59b8};
      8'd231: entry = {27'h6f3eab2, 20'ha60e8};
      8'd232: entry = {27'h6fe4b9a, 20'ha681c};
      8'd233: entry = {27'h708b3b6, 20'ha6f54};
      8'd234: entry = {27'h713230a, 20'ha7694};
      8'd235: entry = {27'h71d999e, 20'ha7dd6};
      8'd236: entry = {27'h7281774, 20'ha851e};
      8'd237: entry = {27'h7329c92, 20'ha8c6c};
      8'd238: entry = {27'h73d28fe, 20'ha93be};
      8'd239: entry = {27'h747bcbc, 20'ha9b15};
      8'd240: entry = {27'h75257d1, 20'haa272};
      8'd241: entry = {27'h75cfa43, 20'haa9d4};
      8'd242: entry = {27'h767a417, 20'hab13a};
      8'd243: entry = {27'h7725551, 20'hab8a6};
      8'd244: entry = {27'h77d0df7, 20'hac017};
      8'd245: entry = {27'h787ce0e, 20'hac78e};
      8'd246: entry = {27'h792959c, 20'hacf08};
      8'd247: entry = {27'h79d64a4, 20'had68a};
      8'd248: entry = {27'h7a83b2e, 20'hade0f};
      8'd249: entry = {27'h7b3193d, 20'hae59a};
      8'd250: entry = {27'h7bdfed7, 20'haed2a};
      8'd251: entry = {27'h7c8ec01, 20'haf4c0};
      8'd252: entry = {27'h7d3e0c1, 20'hafc5a};
      8'd253: entry = {27'h7dedd1b, 20'hb03fb};
      8'd254: entry = {27'h7e9e116, 20'hb0ba0};
      8'd255: entry = {27'h7f4ecb6, 20'hb134a};
    endcase
    return entry;
  endfunction

  // stage 1: classify, multiply by log2(e) in two halves

  logic        z_zero;
  logic        z_large;

  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;
  logic        s1_negative;
  logic [5:0]  s1_distance;
  logic [39:0] s1_high;
  logic [39:0] s1_low;

  always_comb begin
    z_zero = z[30:23] == '0;
    z_large = z[30:23] >= 8'd134;
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      s1_nan <= z[30:23] == 8'hff && z[22:0] != '0;
      s1_inf <= z_large && !z[31];
      s1_zero <= z_large && z[31];
      s1_negative <= z[31] && !z_zero;
      s1_distance <= z[30:23] >= 8'd101 ? 6'(8'd133 - z[30:23]) : 6'd32;
      s1_high <= {!z_zero, z[22:0]} * LOG2E[31:16];
      s1_low <= {!z_zero, z[22:0]} * LOG2E[15:0];
    end
  end

  // stage 2: full product, less one for a negative z so that w rounds down

  logic [55:0] product;

  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;
  logic        s2_negative;
  logic [5:0]  s2_distance;
  logic [31:0] s2_product;

  always_comb begin
    product = {s1_high, 16'd0} + {16'd0, s1_low} - {55'd0, s1_negative};
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      s2_nan <= s1_nan;
      s2_inf <= s1_inf;
      s2_zero <= s1_zero;
      s2_negative <= s1_negative;
      s2_distance <= s1_distance;
      s2_product <= product[55:24];
    end
  end

  // stage 3: w = z * log2(e) in units of 2^-24, table lookup

  logic [31:0] whole;
  logic [32:0] w;
  logic [46:0] entry;

  logic        s3_nan;
  logic        s3_inf;
  logic        s3_zero;
  logic [8:0]  s3_integer;
  logic [26:0] s3_base;
  logic [19:0] s3_slope;
  logic [15:0] s3_offset;

  always_comb begin
    whole = s2_product >> s2_distance;
    w = s2_negative ? ~{1'b0, whole} : {1'b0, whole};
    entry = exp2_entry(w[23:16]);
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      s3_nan <= s2_nan;
      s3_inf <= s2_inf;
      s3_zero <= s2_zero;
      s3_integer <= w[32:24];
      s3_base <= entry[46:20];
      s3_slope <= entry[19:0];
      s3_offset <= w[15:0];
    end
  end

  // stage 4: slope times offset in two halves

  logic        s4_nan;
  logic        s4_inf;
  logic        s4_zero;
  logic [8:0]  s4_integer;
  logic [26:0] s4_base;
  logic [27:0] s4_high;
  logic [27:0] s4_low;

  always_ff @(posedge clk) begin
    if (enable) begin
      s4_nan <= s3_nan;
      s4_inf <= s3_inf;
      s4_zero <= s3_zero;
      s4_integer <= s3_integer;
      s4_base <= s3_base;
      s4_high <= s3_slope * s3_offset[15:8];
      s4_low <= s3_slope * s3_offset[7:0];
    end
  end

  // stage 5: interpolate

  logic [43:0] interpolated;

  logic        s5_nan;
  logic        s5_inf;
  logic        s5_zero;
  logic [8:0]  s5_integer;
  logic [27:0] s5_value;

  always_comb begin
    interpolated = {1'b1, s4_base, 16'd0} + {8'd0, s4_high, 8'd0} + {16'd0, s4_low};
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      s5_nan <= s4_nan;
      s5_inf <= s4_inf;
      s5_zero <= s4_zero;
      s5_integer <= s4_integer;
      s5_value <= interpolated[43:16];
    end
  end

  // stage 6: round, pack

  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent;

  always_comb begin
    round_up = s5_value[3] && (s5_value[2:0] != '0 || s5_value[4]);
    rounded = {1'b0, s5_value[27:4]} + 25'(round_up);
    exponent = {s5_integer[8], s5_integer} + 10'd127 + {9'd0, rounded[24]};
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (s5_nan) begin
        y <= 32'h7fc00000;
      end else if (s5_inf) begin
        y <= 32'h7f800000;
      end else if (s5_zero || $signed(exponent) <= 0) begin
        y <= '0;
      end else if ($signed(exponent) >= 255) begin
        y <= 32'h7f800000;
      end else begin
        y <= {1'b0, exponent[7:0], rounded[22:0]};
      end
    end
  end

endmodule
