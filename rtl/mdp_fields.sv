// Field crossbar: extracts and packs tag, key-ID and directory under one descriptor.
module mdp_fields
  import mdp_pkg::*;
(
  input  layout_t     desc,

  // EXTRACT
  input  logic [63:0] word_in,
  output logic [15:0] tag_out,
  output logic [15:0] key_out,
  output logic [31:0] dir_out,

  // PACK
  input  logic [15:0] tag_in,
  input  logic [15:0] key_in,
  input  logic [31:0] dir_in,
  output logic [63:0] word_out,       // fields in place, other bits zero
  output logic [63:0] field_mask      // bits held by the three fields
);

  logic [15:0] tag_keep;
  logic [15:0] key_keep;
  logic [31:0] dir_keep;

  // WIDTH MASKS
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      tag_keep[i] = i < int'(desc.tag_width);
      key_keep[i] = i < int'(desc.key_width);
    end
    for (int i = 0; i < 32; i++)
      dir_keep[i] = i < int'(desc.dir_width);
  end

  // EXTRACT
  assign tag_out = 16'(word_in >> desc.tag_offset) & tag_keep;
  assign key_out = 16'(word_in >> desc.key_offset) & key_keep;
  assign dir_out = 32'(word_in >> desc.dir_offset) & dir_keep;

  // PACK
  assign word_out = ({48'd0, tag_in & tag_keep} << desc.tag_offset)
                  | ({48'd0, key_in & key_keep} << desc.key_offset)
                  | ({32'd0, dir_in & dir_keep} << desc.dir_offset);
  assign field_mask = ({48'd0, tag_keep} << desc.tag_offset)
                    | ({48'd0, key_keep} << desc.key_offset)
                    | ({32'd0, dir_keep} << desc.dir_offset);

endmodule
