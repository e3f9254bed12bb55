// Balustrade-VRF testbench stimulus
package vrf_stimulus;
  import vrf_model::*;

  class stimulus;
    longint unsigned state;

    function new(int unsigned seed);
      state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    endfunction

    // xorshift generator, so every run repeats from its seed
    function int unsigned rand32();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int urand(int n);
      if (n <= 1) return 0;
      return int'(rand32() % 32'(n));
    endfunction

    function bit chance(int percent);
      return urand(100) < percent;
    endfunction

    function bit [511:0] rand512();
      bit [511:0] value;
      for (int i = 0; i < 16; i++) value[32 * i +: 32] = rand32();
      return value;
    endfunction

    function bit [63:0] random_mask();
      bit [63:0] mask;
      case (urand(7))
        0: mask = {rand32(), rand32()};
        1: for (int q = 0; q < 4; q++) mask[16 * q +: 16] = (urand(3) == 0) ? 16'h0000 : (urand(2) == 0) ? 16'hFFFF : 16'(rand32());
        2: mask = 64'd1 << urand(64);
        3: mask = '0;
        4: mask = ~(64'd1 << urand(64));
        5: mask = (urand(2) == 0) ? {32{2'b01}} : {32{2'b10}};
        default: mask = {rand32(), rand32()} & {rand32(), rand32()};
      endcase
      return mask;
    endfunction

    function bit [63:0] partial_mask();
      bit [63:0] mask;
      mask = random_mask();
      if (mask == '1) mask[urand(64)] = 0;
      return mask;
    endfunction

    // a load mask with at least one lane in every quarter
    function bit [63:0] load_mask(int percent_partial);
      bit [63:0] mask;
      if (!chance(percent_partial)) return '1;
      mask = random_mask();
      for (int q = 0; q < 4; q++)
        if (mask[16 * q +: 16] == 16'h0000) mask[16 * q + urand(16)] = 1;
      return mask;
    endfunction

    // every field random, for cycles without an operation and for unused fields
    function operation_t junk_operation();
      operation_t op;
      op.store = rand32() % 2 == 1;
      op.nsrc = 2'(rand32());
      op.src0 = 7'(rand32());
      op.src1 = 7'(rand32());
      op.src2 = 7'(rand32());
      op.scalar = 3'(rand32());
      op.sgpr = 8'(rand32());
      op.wr = rand32() % 2 == 1;
      op.dst = 7'(rand32());
      op.mask = {rand32(), rand32()};
      op.tag = 8'(rand32());
      op.link = rand32() % 2 == 1;
      return op;
    endfunction

    function operation_t alu_op(int nsrc, bit [2:0] scalar, int sgpr, int src0, int src1, int src2,
                                int dst, bit [63:0] mask, bit wr = 1);
      operation_t op;
      op = junk_operation();
      op.store = 0;
      op.nsrc = 2'(nsrc);
      for (int k = 0; k < 3; k++)
        if (k < nsrc) op.scalar[k] = scalar[k];
      op.sgpr = 8'(sgpr);
      if (nsrc > 0) op.src0 = 7'(src0);
      if (nsrc > 1) op.src1 = 7'(src1);
      if (nsrc > 2) op.src2 = 7'(src2);
      op.wr = wr;
      op.dst = 7'(dst);
      op.mask = mask;
      return op;
    endfunction

    function operation_t store_op(int src, bit [63:0] mask, int link);
      operation_t op;
      op = junk_operation();
      op.store = 1;
      op.src0 = 7'(src);
      op.mask = mask;
      op.link = link[0];
      return op;
    endfunction

  endclass

endpackage
