package are_tb_pkg;

  localparam logic [31:0] QNAN = 32'h7fc00000;

  function automatic int leading_one(input logic [63:0] value);
    int position;
    position = -1;
    for (int i = 0; i < 64; i++) begin
      if (value[i]) begin
        position = i;
      end
    end
    return position;
  endfunction

  // binary32 sum, round to nearest even, subnormals kept, canonical nan
  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] larger;
    logic [31:0] smaller;
    logic [7:0] exp_big;
    logic [7:0] exp_small;
    logic [23:0] mant_big;
    logic [23:0] mant_small;
    logic [63:0] aligned_big;
    logic [63:0] aligned_small;
    logic [63:0] total;
    logic [63:0] mant;
    logic [63:0] rest;
    logic [63:0] half;
    logic [63:0] bits;
    int distance;
    int position;
    int biased;
    int shift;
    int exp_base;

    if ((a[30:23] == 8'hff && a[22:0] != 0) || (b[30:23] == 8'hff && b[22:0] != 0)) begin
      return QNAN;
    end
    if (a[30:23] == 8'hff && b[30:23] == 8'hff) begin
      return (a[31] == b[31]) ? a : QNAN;
    end
    if (a[30:23] == 8'hff) begin
      return a;
    end
    if (b[30:23] == 8'hff) begin
      return b;
    end
    if (a[30:0] == 0 && b[30:0] == 0) begin
      return {a[31] & b[31], 31'b0};
    end

    // larger magnitude first
    if (a[30:0] >= b[30:0]) begin
      larger = a;
      smaller = b;
    end else begin
      larger = b;
      smaller = a;
    end
    exp_big = (larger[30:23] == 0) ? 8'd1 : larger[30:23];
    exp_small = (smaller[30:23] == 0) ? 8'd1 : smaller[30:23];
    mant_big = {larger[30:23] != 0, larger[22:0]};
    mant_small = {smaller[30:23] != 0, smaller[22:0]};

    // align with 26 guard bits and a sticky bit in bit 0
    aligned_big = {14'b0, mant_big, 26'b0};
    aligned_small = {14'b0, mant_small, 26'b0};
    distance = exp_big - exp_small;
    if (distance >= 50) begin
      aligned_small = (mant_small != 0) ? 64'd1 : 64'd0;
    end else if (distance > 0) begin
      logic sticky;
      sticky = (aligned_small & ((64'd1 << distance) - 1)) != 0;
      aligned_small = (aligned_small >> distance) | {63'b0, sticky};
    end

    if (larger[31] == smaller[31]) begin
      total = aligned_big + aligned_small;
    end else begin
      total = aligned_big - aligned_small;
    end
    if (total == 0) begin
      return 32'h0;
    end

    // value is total * 2^(exp_big - 176)
    exp_base = exp_big;
    position = leading_one(total);
    biased = position + exp_base - 49;
    if (biased >= 1) begin
      shift = position - 23;
    end else begin
      shift = 27 - exp_base;
    end
    if (shift > 0) begin
      mant = total >> shift;
      rest = total & ((64'd1 << shift) - 1);
      half = 64'd1 << (shift - 1);
      if (rest > half || (rest == half && mant[0])) begin
        mant = mant + 1;
      end
    end else begin
      mant = total << (-shift);
    end

    // the hidden bit carries into the exponent field
    if (biased >= 1) begin
      bits = (64'(biased - 1) << 23) + mant;
    end else begin
      bits = mant;
    end
    if (bits >= 64'h7f800000) begin
      return {larger[31], 31'h7f800000};
    end
    return {larger[31], bits[30:0]};
  endfunction

  function automatic logic [31:0] make_header(input int kind, input int round_index, input int seq,
                                              input int line, input int src, input int dst,
                                              input int epoch, input int credits);
    logic [31:0] header;
    header = '0;
    header[2:0] = 3'(kind);
    header[5:3] = 3'(round_index);
    header[6] = 1'(seq);
    header[14:7] = 8'(line);
    header[20:15] = 6'(src);
    header[26:21] = 6'(dst);
    header[28:27] = 2'(epoch);
    header[31:29] = 3'(credits);
    return header;
  endfunction

endpackage
