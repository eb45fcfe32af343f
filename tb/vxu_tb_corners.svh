// ============================================================================
// vxu_tb_corners.svh : directed corner vectors on every lane
// ============================================================================

  // --------------------------------------------------------------------------
  // Multiply-add operand triples
  // --------------------------------------------------------------------------
  logic [31:0] corner_triples [$];

  // Exact FP32 value of a product of two normal BF16 values
  function automatic logic [31:0] bf16_product(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] significand;
    int          exponent;
    significand = {1'b1, a[6:0]} * {1'b1, b[6:0]};
    exponent    = int'(a[14:7]) + int'(b[14:7]) - 127;
    if (significand[15])
      return {a[15] ^ b[15], 8'(exponent + 1), significand[14:0], 8'd0};
    return {a[15] ^ b[15], 8'(exponent), significand[13:0], 9'd0};
  endfunction

  function automatic void add_triple(input logic [31:0] x, input logic [31:0] y,
                                     input logic [31:0] c);
    corner_triples.push_back(x);
    corner_triples.push_back(y);
    corner_triples.push_back(c);
  endfunction

  // Addends a few units from the negated product give every leading-zero
  // count on both near-path counters. Addends one binade above a product
  // close to four take the near path with the widest backward shift.
  function automatic void build_corner_triples();
    logic [15:0] factors [8];
    int          offsets [$];
    logic [31:0] specials [$];
    logic [31:0] product;
    logic [22:0] above [4];

    factors = '{16'h3f80, 16'h3f80, 16'h3fff, 16'h3fff, 16'h3f81, 16'h3fc0, 16'hc0a5, 16'h3e93};
    offsets = '{0, 1, -1, 3, -3, 4, -4, 7, -7};
    for (int i = 3; i < 23; i++) begin
      offsets.push_back(1 << i);
      offsets.push_back(-(1 << i));
    end
    above = '{23'h00_0000, 23'h00_0001, 23'h00_8000, 23'h7f_ffff};

    corner_triples.delete();
    for (int f = 0; f < 4; f++) begin
      product = bf16_product(factors[2 * f], factors[2 * f + 1]);
      foreach (offsets[o])
        add_triple({factors[2 * f], 16'h0000}, {factors[2 * f + 1], 16'h0000},
                   {~product[31], 31'(int'(product[30:0]) + offsets[o])});
      foreach (above[d])
        add_triple({factors[2 * f], 16'h0000}, {factors[2 * f + 1], 16'h0000},
                   {~product[31], product[30:23] + 8'd1, above[d]});
    end

    specials = '{
      // x            y            c
      32'h7f80_0000, 32'h0d80_0000, 32'h3f80_0000,
      32'hff80_0000, 32'h0d80_0000, 32'h0000_0000,
      32'h0d80_0000, 32'h7f80_0000, 32'hc0a0_0000,
      32'h0d80_0000, 32'hff80_0000, 32'h7f7f_ffff,
      32'h7f80_0000, 32'h0d80_0000, 32'hff80_0000,
      32'h0d80_0000, 32'h0d80_0000, 32'h7f80_0000,
      32'h3f80_0000, 32'h3f80_0000, 32'hff80_0000,
      32'h7f80_0000, 32'h0000_0000, 32'h3f80_0000,
      32'h7f80_0000, 32'h3f80_0000, 32'h7f80_0000,
      32'h7f7f_0000, 32'h4000_0000, 32'h0000_0000,
      32'hff7f_0000, 32'h4000_0000, 32'h3f80_0000,
      32'h7f00_0000, 32'h4040_0000, 32'h0000_0000,
      32'h7f7f_0000, 32'h3fff_0000, 32'hff00_0000,
      32'h7f7f_0000, 32'h3fc0_0000, 32'h7f00_0000,
      32'h7f7f_0000, 32'h7f7f_0000, 32'h0000_0000,
      32'h7300_0000, 32'h3f80_0000, 32'h7f7f_ffff,
      32'h7f7f_0000, 32'h3f80_0000, 32'h0000_0000,
      32'h7f7f_0000, 32'h3f80_0000, 32'h7f7f_ffff,
      32'h0080_0000, 32'h3f00_0000, 32'h0000_0000,
      32'h2000_0000, 32'h1f80_0000, 32'h8080_0000,
      32'h7fc0_0000, 32'h3f80_0000, 32'h3f80_0000,
      32'h3f80_0000, 32'hffc0_0000, 32'h0000_0000,
      32'h3f80_0000, 32'h3f80_0000, 32'h7f80_0001,
      32'h8000_0000, 32'h3f80_0000, 32'h0000_0000,
      32'h8000_0000, 32'h3f80_0000, 32'h8000_0000,
      32'h0040_0000, 32'h3f80_0000, 32'h8000_0001,
      32'h0d80_0000, 32'h0d80_0000, 32'h0000_0000,
      32'h0d80_0000, 32'h8d80_0000, 32'h0000_0001,
      32'h1f00_0000, 32'h1f00_0000, 32'h8000_0000,
      32'h1f80_0000, 32'h1f00_0000, 32'h0000_0000
    };
    foreach (specials[i])
      corner_triples.push_back(specials[i]);
  endfunction

  // --------------------------------------------------------------------------
  // Triples through either ALU
  // --------------------------------------------------------------------------
  // Every lane takes every triple. ALU 1 gets its operands unchanged when
  // ALU 0 passes x.
  task automatic alu_corners(input logic [3:0] first, input logic [3:0] second);
    logic [63:0]       word;
    logic [15:0][31:0] x;
    logic [15:0][31:0] y;
    logic [15:0][31:0] c;
    int                count;
    int                p;
    count = corner_triples.size() / 3;
    for (int k = 0; k < count; k++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        p       = (k + 5 * lane) % count;
        x[lane] = corner_triples[3 * p];
        y[lane] = corner_triples[3 * p + 1];
        c[lane] = corner_triples[3 * p + 2];
      end
      word      = raw_instr(first, 0, F_FP32);
      word[7:4] = second;
      vector(word, x, y, c);
    end
  endtask

  // --------------------------------------------------------------------------
  // Triples through the activation
  // --------------------------------------------------------------------------
  // Breakpoint exponent that leaves the slope of a triple near one
  function automatic int point_exponent(input logic [31:0] x, input logic [31:0] y);
    logic [15:0] a;
    logic [15:0] b;
    int          exponent;
    a = bf16_round(x);
    b = bf16_round(y);
    if (a[14:7] == 8'd0 || a[14:7] == 8'hff || b[14:7] == 8'd0 || b[14:7] == 8'hff)
      return 127;
    exponent = int'(a[14:7]) + int'(b[14:7]) - 127;
    return (exponent < 1) ? 1 : ((exponent > 238) ? 238 : exponent);
  endfunction

  // Breakpoint and slope that give the product of a triple. The breakpoint
  // keeps the significand of one factor and the slope takes the rest.
  function automatic logic [31:0] scaled_factors(input logic [31:0] x, input logic [31:0] y,
                                                 input int point_exp);
    logic [15:0] a;
    logic [15:0] b;
    logic [15:0] swap;
    logic [15:0] point;
    logic [15:0] slope;
    logic        sign;
    bit          a_normal;
    bit          b_normal;
    int          exponent;

    a        = bf16_round(x);
    b        = bf16_round(y);
    sign     = a[15] ^ b[15];
    a_normal = (a[14:7] != 8'd0) && (a[14:7] != 8'hff);
    b_normal = (b[14:7] != 8'd0) && (b[14:7] != 8'hff);
    if (!a_normal && b_normal) begin
      swap     = a;
      a        = b;
      b        = swap;
      a_normal = 1;
      b_normal = 0;
    end
    point = {1'b0, 8'(point_exp), a_normal ? a[6:0] : 7'd0};

    if (a_normal && b_normal) begin
      exponent = int'(a[14:7]) + int'(b[14:7]) - point_exp;
      exponent = (exponent < 1) ? 1 : ((exponent > 254) ? 254 : exponent);
      slope    = {sign, 8'(exponent), b[6:0]};
    end else if (a_normal) begin
      slope = {sign, b[14:0]};
    end else if (bf16_is_nan(a) || bf16_is_nan(b) || (a[14:7] != b[14:7])) begin
      slope = QNAN16;
    end else begin
      slope = {sign, b[14:0]};
    end
    return {point, slope};
  endfunction

  task automatic activation_corners();
    logic [15:0][63:0] entries;
    logic [15:0][15:0] points;
    logic [15:0][31:0] x;
    logic [15:0][31:0] y;
    logic [15:0][31:0] c;
    logic [31:0]       factors;
    int                order [16];
    int                wanted [16];
    int                exponent;
    int                count;
    int                p;
    count = corner_triples.size() / 3;
    for (int base = 0; base < count; base += 16) begin
      // Segments in order of the exponent that each triple wants, with
      // breakpoint exponents strictly rising so the table stays in order
      for (int s = 0; s < 16; s++) begin
        order[s]  = (base + s) % count;
        wanted[s] = point_exponent(corner_triples[3 * order[s]], corner_triples[3 * order[s] + 1]);
        for (int r = s; r > 0 && wanted[r - 1] > wanted[r]; r--) begin
          {order[r - 1], order[r]}   = {order[r], order[r - 1]};
          {wanted[r - 1], wanted[r]} = {wanted[r], wanted[r - 1]};
        end
      end
      exponent = 0;
      for (int s = 0; s < 16; s++) begin
        p          = order[s];
        exponent   = (wanted[s] > exponent) ? wanted[s] : exponent + 1;
        factors    = scaled_factors(corner_triples[3 * p], corner_triples[3 * p + 1], exponent);
        points[s]  = factors[31:16];
        entries[s] = {corner_triples[3 * p + 2], factors[15:0], factors[31:16]};
      end
      write_table(entries);
      load_and_wait(8'hff);
      for (int k = 0; k < 16; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          x[lane] = {points[(lane + k) % 16], 16'h0000};
          y[lane] = rand64();
          c[lane] = rand64();
        end
        vector(raw_instr(OP_PASS, 1, F_FP32), x, y, c);
      end
      cycles(RESULT_EDGE);
    end
  endtask

  // --------------------------------------------------------------------------
  // Segment search at the breakpoints
  // --------------------------------------------------------------------------
  // Ascending breakpoints, negative ones first, with the last bit of entry
  // i equal to (i + parity) % 2. Steps of three or more keep the order.
  function automatic logic [15:0][63:0] edge_table(input int parity);
    logic [15:0][63:0] entries;
    int                negatives;
    int                key;
    int                magnitude;
    negatives = between(2, 13);
    key       = -between(16800, 16900);
    for (int i = 0; i < 16; i++) begin
      if (i == negatives + 1)
        key = between(15800, 15900);
      else if (i > 0)
        key = key + between(3, 50);
      magnitude  = (key < 0) ? -key : key;
      magnitude  = (magnitude & ~1) | ((i + parity) % 2);
      entries[i] = {moderate_fp32(5), moderate_bf16(3),
                    key_bf16((key < 0) ? -magnitude : magnitude)};
    end
    return entries;
  endfunction

  // Each lane's x at every breakpoint of its tile and one step either side
  task automatic breakpoint_edges();
    logic [15:0][63:0] entries;
    logic [15:0][31:0] x;
    logic [15:0][31:0] y;
    logic [15:0][31:0] c;
    int                s;
    int                key;
    for (int step = -1; step <= 1; step++) begin
      for (int k = 0; k < 16; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          entries = tile_table(lane / 2);
          s       = (lane + k) % 16;
          if (s == 0)
            key = bf16_key(entries[1][15:0]) - 1;
          else
            key = bf16_key(entries[s][15:0]) + step;
          x[lane] = {key_bf16(key), 1'b0, 15'(rand64())};
          y[lane] = rand64();
          c[lane] = rand64();
        end
        vector(raw_instr(OP_PASS, 1, F_FP32), x, y, c);
      end
    end
    cycles(RESULT_EDGE);
  endtask

  // A zero or subnormal breakpoint moved through entries 1 to 15 under
  // signed zero and subnormal inputs. Only two words change per step.
  task automatic zero_breakpoints();
    logic [15:0][63:0] entries;
    logic [31:0]       zeros [4];
    logic [15:0][31:0] x;
    logic [15:0][31:0] y;
    logic [15:0][31:0] c;
    zeros = '{32'h8000_0000, 32'h0000_0000, 32'h8000_0001, 32'h807f_ffff};
    for (int i = 0; i < 16; i++)
      entries[i] = {moderate_fp32(5), moderate_bf16(3), key_bf16(16000 + 37 * i)};
    entries[0][15:0] = key_bf16(-17000);

    for (int z = 1; z < 16; z++) begin
      entries[z][15:0] = (z % 2 == 1) ? 16'h0000 : 16'(z);
      if (z == 1) begin
        write_table(entries);
      end else begin
        entries[z - 1][15:0] = key_bf16(-(16000 + 37 * (17 - z)));
        axi_write(ADDR_COEF + 12'(8 * (z - 1)), entries[z - 1][31:0]);
        axi_write(ADDR_COEF + 12'(8 * z), entries[z][31:0]);
      end
      load_and_wait(8'hff);
      for (int k = 0; k < 4; k++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          x[lane] = zeros[(lane + k) % 4];
          y[lane] = rand64();
          c[lane] = rand64();
        end
        vector(raw_instr(OP_PASS, 1, F_FP32), x, y, c);
      end
      cycles(RESULT_EDGE);
    end
  endtask

  // --------------------------------------------------------------------------
  // Corners in sequence
  // --------------------------------------------------------------------------
  task automatic run_corners();
    build_corner_triples();
    alu_corners(OP_FMA, OP_PASS);
    alu_corners(OP_PASS, OP_FMA);
    activation_corners();
    zero_breakpoints();

    // A table of its own in each tile. Loads of the other tiles put new
    // words on the shared bus, which no tile outside the mask may take.
    for (int t = 0; t < TILES; t++) begin
      write_table(edge_table(t % 2));
      load_and_wait(8'(1 << t));
    end
    breakpoint_edges();
    for (int parity = 0; parity < 2; parity++) begin
      write_table(edge_table(parity));
      load_and_wait(8'hff);
      breakpoint_edges();
    end
  endtask

  // --------------------------------------------------------------------------
  // Byte strobes on the master table
  // --------------------------------------------------------------------------
  // Two complementary halves per word, so that every byte sees one write
  // with its strobe low
  task automatic strobe_sweep();
    for (int w = 0; w < 32; w++) begin
      axi_write(ADDR_COEF + 12'(4 * w), 32'(rand64()), 4'b0101);
      axi_write(ADDR_COEF + 12'(4 * w), 32'(rand64()), 4'b1010);
    end
    for (int w = 0; w < 32; w++)
      axi_read(ADDR_COEF + 12'(4 * w));
  endtask
