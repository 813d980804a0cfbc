// Write encoder: message syndromes in W3, check symbols inserted in W4.
module mdp_encoder
  import mdp_gf_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         msg_valid,
  input  logic [1:0]   msg_r,        // r code
  input  logic [639:0] msg,          // check symbols zero
  output logic         burst_valid,
  output logic [639:0] burst
);

  localparam int MESSAGE_POSITIONS = 36;    // positions 36..39 are checks for every r

  // Message bits of equal exponent j*position+bit are summed before the
  // reduction to a symbol. Positions 36..39 are left out, and positions 32..35
  // must be zero in the message wherever they hold checks.
  function automatic logic [639:0] group_mask(input int codeword, input int j, input int exponent);
    logic [639:0] mask;
    int d;
    int p;
    mask = '0;
    for (int position = 0; position < MESSAGE_POSITIONS; position++) begin
      d = position / 4;
      p = 2 * (position % 4) + codeword;
      for (int i = 0; i < 8; i++) begin
        if ((j * position + i) % 255 == exponent)
          mask[40 * (2 * p + i / 4) + 4 * d + i % 4] = 1'b1;
      end
    end
    return mask;
  endfunction

  logic [127:0] msg_syn;          // {cw1 S7..S0, cw0 S7..S0}
  logic [127:0] held_syn;
  logic [575:0] held_msg;         // devices 0..8, bit 36*beat+dq
  logic [1:0]   held_r;
  logic         stage_clk;

  // W3 MESSAGE SYNDROMES
  for (genvar c = 0; c < 2; c++) begin : g_codeword
    for (genvar j = 0; j < 8; j++) begin : g_syndrome
      logic [254:0] group;

      for (genvar e = 0; e < 255; e++) begin : g_group
        localparam logic [639:0] MASK = group_mask(c, j, e);
        if (MASK != '0) begin : g_used
          assign group[e] = ^(msg & MASK);
        end else begin : g_empty
          assign group[e] = 1'b0;
        end
      end

      mdp_codec_reduce u_reduce (
        .terms (group),
        .value (msg_syn[64*c + 8*j +: 8])
      );
    end
  end

  // W3/W4 STAGE REGISTER
  mdp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (msg_valid),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    held_syn <= msg_syn;
    held_r <= msg_r;
    for (int beat = 0; beat < 16; beat++)
      held_msg[36*beat +: 36] <= msg[40*beat +: 36];
  end

  always_ff @(posedge clk) begin
    burst_valid <= msg_valid;
  end

  // W4 CHECK SYMBOLS
  logic [63:0] check8 [2];
  logic [47:0] check6 [2];
  logic [31:0] check4 [2];

  for (genvar c = 0; c < 2; c++) begin : g_check
    mdp_encoder_check #(.CHECKS(8)) u_check8 (
      .syn   (held_syn[64*c +: 64]),
      .check (check8[c])
    );

    mdp_encoder_check #(.CHECKS(6)) u_check6 (
      .syn   (held_syn[64*c +: 48]),
      .check (check6[c])
    );

    mdp_encoder_check #(.CHECKS(4)) u_check4 (
      .syn   (held_syn[64*c +: 32]),
      .check (check4[c])
    );
  end

  // BURST ASSEMBLY
  logic r8;
  logic r6;
  logic r4;

  assign r8 = held_r == 2'd0;
  assign r6 = held_r == 2'd1;
  assign r4 = held_r == 2'd2;

  for (genvar beat = 0; beat < 16; beat++) begin : g_beat
    for (genvar dq = 0; dq < 40; dq++) begin : g_dq
      localparam int D = dq / 4;
      localparam int P = beat / 2;
      localparam int I = 4 * (beat % 2) + dq % 4;
      localparam int C = P % 2;
      localparam int POSITION = 4 * D + P / 2;

      if (POSITION >= 36) begin : g_top
        assign burst[40*beat + dq] = (r8 & check8[C][8*(POSITION-32) + I])
                                   | (r6 & check6[C][8*(POSITION-34) + I])
                                   | (r4 & check4[C][8*(POSITION-36) + I]);
      end else if (POSITION >= 34) begin : g_upper
        assign burst[40*beat + dq] = (r8 & check8[C][8*(POSITION-32) + I])
                                   | (r6 & check6[C][8*(POSITION-34) + I])
                                   | (~r8 & ~r6 & held_msg[36*beat + dq]);
      end else if (POSITION >= 32) begin : g_lower
        assign burst[40*beat + dq] = (r8 & check8[C][8*(POSITION-32) + I])
                                   | (~r8 & held_msg[36*beat + dq]);
      end else begin : g_data
        assign burst[40*beat + dq] = held_msg[36*beat + dq];
      end
    end
  end

endmodule
