// Types and constants shared by the data path units.
package mdp_pkg;

  // LAYOUT DESCRIPTOR
  typedef struct packed {
    logic [5:0] tag_offset;
    logic [4:0] tag_width;
    logic [5:0] key_offset;
    logic [4:0] key_width;
    logic [5:0] dir_offset;
    logic [5:0] dir_width;
  } layout_t;

  typedef struct packed {
    logic [1:0] rcode;            // 0 r=8, 1 r=6, 2 r=4
    layout_t    layout;
  } desc_t;

  localparam logic [1:0] RCODE_R8 = 2'd0;
  localparam logic [1:0] RCODE_R6 = 2'd1;
  localparam logic [1:0] RCODE_R4 = 2'd2;

  // READ STATUS
  localparam logic [1:0] STATUS_CLEAN         = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED     = 2'd1;
  localparam logic [1:0] STATUS_NO_CHECK      = 2'd2;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd3;

  // REQUEST SOURCES, also the capture log source code
  localparam logic [1:0] SOURCE_HOST_READ  = 2'd0;
  localparam logic [1:0] SOURCE_HOST_WRITE = 2'd1;
  localparam logic [1:0] SOURCE_MERGE      = 2'd2;
  localparam logic [1:0] SOURCE_SWEEP      = 2'd3;

  // WRITE BUFFER METADATA ROW
  typedef struct packed {
    logic [76:0]  spare;
    logic         poison;         // send the poison burst of wdesc's r
    logic         packed_word;    // word holds the final metadata word
    logic         full;
    logic [2:0]   wdesc;
    logic [2:0]   rdesc;
    logic [1:0]   source;
    logic [7:0]   host_id;
    logic [31:0]  addr;
    logic [63:0]  word;           // {dir, key, tag} as written, or the final metadata word
    logic [63:0]  mask;           // byte strobes of a host write
  } wbuf_meta_t;

  // READ/MERGE BUFFER THIRD ROW
  typedef struct packed {
    logic [58:0]  spare;
    logic [2:0]   desc;           // descriptor of the read
    logic [1:0]   rcode;          // for the correction unit
    logic [63:0]  meta_raw;       // device 8 as read, metadata byte m at 8m+7..8m
    logic [127:0] syndromes;      // {cw1 S7..S0, cw0 S7..S0}
  } rmbuf_meta_t;

  // Merge values wait in the write buffer's half 0 row of their slot until the drain.
  typedef struct packed {
    logic [188:0] spare;
    logic [2:0]   valid;          // dir, key, tag
    logic [31:0]  dir;
    logic [15:0]  key;
    logic [15:0]  tag;
  } merge_row_t;

  // POISON BURSTS
  // Position i of codeword c holds alpha^(40c+i), except the top r-1 positions, which
  // make S_0..S_(r-2) zero and S_(r-1) nonzero. The same values are in the reference model.
  localparam logic [639:0] POISON_R8 =
    640'h3cbcada027b9c2120a37f0c0c52e80db0c9a68080b56d6509b6fe1e905f55e60e217408c06ad3404812b6b28cd07fefa8c148e30798320a103587a02b695b514e6c59f9d46eac918b4c1100d8f4cdd01;
  localparam logic [639:0] POISON_R6 =
    640'h62bcada027b5c2120a37edc0c52e80e80c9a68084856d6509ba9e1e905f5a460e21740de06ad3404bc2b6b28cdfafefa8c14e230798320c703587a029695b514e6859f9d46eaf918b4c1107d8f4cdd01;
  localparam logic [639:0] POISON_R4 =
    640'h40bcada027ffc2120a37d9c0c52e809c0c9a6808f856d6509b49e1e905f5a460e21740ee06ad34048c2b6b28cd9afefa8c144230798320e703587a021695b514e6e59f9d46ea2918b4c1105d8f4cdd01;

  // BURST MAPPING
  // Burst bit of bit i (0..7) of symbol (d, p).
  function automatic int symbol_bit(input int d, input int p, input int i);
    return 40 * (2 * p + i / 4) + 4 * d + i % 4;
  endfunction

endpackage
