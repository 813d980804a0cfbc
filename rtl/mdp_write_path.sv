// Write pipeline: write buffer read, message assembly and DFI write data, W1 to W6.
module mdp_write_path
  import mdp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // W1 COMMAND
  input  logic         command,              // the registered sch_cmd is a write
  input  logic [5:0]   command_slot,
  input  logic [2:0]   command_desc,         // the entry's descriptor, used by full host writes
  input  desc_t [7:0]  descriptors,

  // WRITE BUFFER, read in W1 by the top
  input  logic [255:0] wbuf_half0_rdata,
  input  logic [255:0] wbuf_half1_rdata,
  input  wbuf_meta_t   wbuf_meta_rdata,

  // CODEC
  output logic         wr_msg_valid,
  output logic [1:0]   wr_msg_r,
  output logic [639:0] wr_msg,
  input  logic         wr_burst_valid,
  input  logic [639:0] wr_burst,

  // DFI
  output logic [319:0] dfi_wrdata,
  output logic         dfi_wrdata_en,

  // W2 RESULT
  output logic         sent,                 // the line has been read for its write
  output logic [5:0]   sent_slot,
  output logic         sent_host,            // a host write, which owes a response
  output logic [7:0]   sent_id,
  output logic         field_drop
);

  // W1
  logic        w2_valid;
  logic [5:0]  w2_slot;
  desc_t       w2_entry_desc;

  always_ff @(posedge clk) begin
    if (!rst_n)
      w2_valid <= 1'b0;
    else
      w2_valid <= command;
  end

  always_ff @(posedge clk) begin
    if (command) begin
      w2_slot <= command_slot;
      w2_entry_desc <= descriptors[command_desc];
    end
  end

  // W2 FIELD PACK
  // A full host write still holds the host's field values and is packed here under the
  // entry's descriptor; every other line arrives with its final metadata word.
  logic [63:0] host_word;
  logic [63:0] meta_word;
  logic [1:0]  line_rcode;
  logic        host_write;

  mdp_fields u_pack (
    .desc       (w2_entry_desc.layout),
    .word_in    ('0),
    .tag_out    (),
    .key_out    (),
    .dir_out    (),
    .tag_in     (wbuf_meta_rdata.word[15:0]),
    .key_in     (wbuf_meta_rdata.word[31:16]),
    .dir_in     (wbuf_meta_rdata.word[63:32]),
    .word_out   (host_word),
    .field_mask ()
  );

  assign meta_word = wbuf_meta_rdata.packed_word ? wbuf_meta_rdata.word : host_word;
  assign line_rcode = wbuf_meta_rdata.packed_word ? descriptors[wbuf_meta_rdata.wdesc].rcode : w2_entry_desc.rcode;
  assign host_write = wbuf_meta_rdata.source == SOURCE_HOST_WRITE;

  assign field_drop = w2_valid && !wbuf_meta_rdata.packed_word
                   && ((w2_entry_desc.layout.tag_width == '0 && wbuf_meta_rdata.word[15:0] != '0)
                    || (w2_entry_desc.layout.key_width == '0 && wbuf_meta_rdata.word[31:16] != '0)
                    || (w2_entry_desc.layout.dir_width == '0 && wbuf_meta_rdata.word[63:32] != '0));

  assign sent = w2_valid;
  assign sent_slot = w2_slot;
  assign sent_host = host_write;
  assign sent_id = wbuf_meta_rdata.host_id;

  // W2 MESSAGE REGISTER
  // Line bytes and metadata bytes take their symbol places; device 9 and the check
  // places of device 8 stay zero.
  logic [639:0] message;
  logic         message_clk;
  logic         w3_poison;
  logic [1:0]   w3_rcode;

  always_comb begin
    message = '0;
    for (int d = 0; d < 9; d++) begin
      for (int p = 0; p < 8; p++) begin
        for (int i = 0; i < 8; i++) begin
          if (d < 4)
            message[symbol_bit(d, p, i)] = wbuf_half0_rdata[8*(8*d + p) + i];
          else if (d < 8)
            message[symbol_bit(d, p, i)] = wbuf_half1_rdata[8*(8*(d-4) + p) + i];
          else
            message[symbol_bit(d, p, i)] = meta_word[8*p + i];
        end
      end
    end
  end

  mdp_clock_gate u_message_gate (
    .clk         (clk),
    .enable      (w2_valid),
    .test_enable (scan_en),
    .gclk        (message_clk)
  );

  always_ff @(posedge message_clk) begin
    wr_msg <= message;
    w3_poison <= wbuf_meta_rdata.poison;
    w3_rcode <= line_rcode;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_msg_valid <= 1'b0;
    else
      wr_msg_valid <= w2_valid;
  end

  assign wr_msg_r = w3_rcode;

  // W4 AND W5 OUTPUT REGISTER
  // The codec holds its W3 register until the next write's W3, which is no earlier than
  // this write's W5, so the second half is still on wr_burst in W5.
  logic         w4_poison;
  logic [1:0]   w4_rcode;
  logic         w5_valid;
  logic         output_clk;
  logic [639:0] burst;

  always_ff @(posedge clk) begin
    if (wr_msg_valid) begin
      w4_poison <= w3_poison;
      w4_rcode <= w3_rcode;
    end
  end

  always_comb begin
    burst = wr_burst;
    if (w4_poison) begin
      case (w4_rcode)
        RCODE_R8: burst = POISON_R8;
        RCODE_R6: burst = POISON_R6;
        default:  burst = POISON_R4;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w5_valid <= 1'b0;
      dfi_wrdata_en <= 1'b0;
    end else begin
      w5_valid <= wr_burst_valid;
      dfi_wrdata_en <= wr_burst_valid || w5_valid;
    end
  end

  mdp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (wr_burst_valid || w5_valid),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    dfi_wrdata <= w5_valid ? burst[639:320] : burst[319:0];
  end

endmodule
