// Types and walk arithmetic shared by the lookup slice's modules.
package mcl_slice_pkg;

  // LOOKUP KEY
  typedef struct packed {
    logic        token;    // unparked token, reads no memory
    logic [7:0]  net;
    logic [31:0] addr;
    logic [15:0] handle;
  } key_t;

  // NODE FIELDS
  localparam int EXTERNAL_LSB         = 0;
  localparam int INTERNAL_LSB         = 16;
  localparam int CHILD_BASE_LSB  = 31;
  localparam int RESULT_BASE_LSB = 39;
  localparam int LEAF_BASE_LSB   = 31;

  // RECORD FIELDS
  localparam int STAMP_LSB    = 96;
  localparam int NEGATIVE_BIT = 126;
  localparam int VALID_BIT    = 127;

  // Nibble k of an address, level k's branch.
  function automatic logic [3:0] nibble(input logic [31:0] addr, input int level);
    return addr[31 - 4 * level -: 4];
  endfunction

  // POPULATION COUNTS
  // Counts below a position are built from whole-row counts, which need only
  // the memory word, and one short masked count per row, which needs the
  // nibble. This keeps the nibble-dependent part shallow.
  function automatic logic [1:0] count2(input logic [1:0] bits);
    return {1'b0, bits[0]} + {1'b0, bits[1]};
  endfunction

  function automatic logic [2:0] count4(input logic [3:0] bits);
    return {1'b0, count2(bits[1:0])} + {1'b0, count2(bits[3:2])};
  endfunction

  function automatic logic [3:0] count8(input logic [7:0] bits);
    return {1'b0, count4(bits[3:0])} + {1'b0, count4(bits[7:4])};
  endfunction

  function automatic logic [1:0] below2(input logic low, input logic position);
    return {1'b0, position & low};
  endfunction

  // The highest bit of a row is never below a position, so it is not passed.
  function automatic logic [2:0] below4(input logic [2:0] bits, input logic [1:0] position);
    logic low;
    low = position[1] ? bits[2] : bits[0];
    return (position[1] ? {1'b0, count2(bits[1:0])} : 3'd0) + {1'b0, below2(low, position[0])};
  endfunction

  function automatic logic [3:0] below8(input logic [6:0] bits, input logic [2:0] position);
    logic [2:0] half;
    half = position[2] ? bits[6:4] : bits[2:0];
    return (position[2] ? {1'b0, count4(bits[3:0])} : 4'd0) + {1'b0, below4(half, position[1:0])};
  endfunction

  function automatic logic [3:0] below16(input logic [14:0] bits, input logic [3:0] position);
    logic [6:0] half;
    half = position[3] ? bits[14:8] : bits[6:0];
    return (position[3] ? count8(bits[7:0]) : 4'd0) + below8(half, position[2:0]);
  endfunction

  // INTERNAL MATCH
  // The internal bitmap holds rows of 1, 2, 4, 8 (and 16 in a leaf) bits,
  // one row per prefix length. The longest length whose bit for the nibble
  // is set matches, and its record is the count of set bits before that bit.
  function automatic logic [4:0] node_match(input logic [14:0] bitmap, input logic [3:1] x);
    logic [3:0] offset [4];
    logic       hit [4];
    logic [4:0] result;
    offset[0] = 4'd0;
    offset[1] = {3'd0, bitmap[0]} + {2'd0, below2(bitmap[1], x[3])};
    offset[2] = {3'd0, bitmap[0]} + {2'd0, count2(bitmap[2:1])} + {1'b0, below4(bitmap[5:3], x[3:2])};
    offset[3] = {3'd0, bitmap[0]} + {2'd0, count2(bitmap[2:1])} + {1'b0, count4(bitmap[6:3])} +
                below8(bitmap[13:7], x[3:1]);
    hit[0] = bitmap[0];
    hit[1] = bitmap[1 + 32'(x[3])];
    hit[2] = bitmap[3 + 32'(x[3:2])];
    hit[3] = bitmap[7 + 32'(x[3:1])];
    result = '0;
    for (int l = 0; l < 4; l++)
      if (hit[l])
        result = {1'b1, offset[l]};
    return result;
  endfunction

  function automatic logic [5:0] leaf_match(input logic [30:0] bitmap, input logic [3:0] x);
    logic [4:0] upper;
    logic [4:0] offset;
    logic [3:0] row4;
    logic [4:0] inner;
    upper = {4'd0, bitmap[0]} + {3'd0, count2(bitmap[2:1])} + {2'd0, count4(bitmap[6:3])} +
            {1'b0, count8(bitmap[14:7])};
    row4  = below16(bitmap[29:15], x);
    offset = upper + {1'b0, row4};
    if (bitmap[15 + 32'(x)])
      return {1'b1, offset};
    inner = node_match(bitmap[14:0], x[3:1]);
    return {inner[4], 1'b0, inner[3:0]};
  endfunction

endpackage
