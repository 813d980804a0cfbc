// Clock buffer on a register-to-register path that fails setup at SS.
module clock_path (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_leaf;
  wire launch_qn;
  wire stage_0;
  wire stage_1;
  wire stage_2;
  wire stage_3;
  wire stage_4;
  wire stage_5;
  wire stage_6;
  wire stage_7;
  wire stage_8;
  wire stage_9;
  wire stage_10;
  wire stage_11;

  BUFx12f_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_L launch (.CLK(clk_leaf), .D(d), .QN(launch_qn));
  INVx1_ASAP7_75t_L chain_0 (.A(launch_qn), .Y(stage_0));
  INVx1_ASAP7_75t_L chain_1 (.A(stage_0), .Y(stage_1));
  INVx1_ASAP7_75t_L chain_2 (.A(stage_1), .Y(stage_2));
  INVx1_ASAP7_75t_L chain_3 (.A(stage_2), .Y(stage_3));
  INVx1_ASAP7_75t_L chain_4 (.A(stage_3), .Y(stage_4));
  INVx1_ASAP7_75t_L chain_5 (.A(stage_4), .Y(stage_5));
  INVx1_ASAP7_75t_L chain_6 (.A(stage_5), .Y(stage_6));
  INVx1_ASAP7_75t_L chain_7 (.A(stage_6), .Y(stage_7));
  INVx1_ASAP7_75t_L chain_8 (.A(stage_7), .Y(stage_8));
  INVx1_ASAP7_75t_L chain_9 (.A(stage_8), .Y(stage_9));
  INVx1_ASAP7_75t_L chain_10 (.A(stage_9), .Y(stage_10));
  INVx1_ASAP7_75t_L chain_11 (.A(stage_10), .Y(stage_11));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk_leaf), .D(stage_11), .QN(q));
endmodule
