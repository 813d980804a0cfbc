// Sweeper: re-encodes one region under a new descriptor behind the pointer P.
module mdp_sweeper (
  input  logic        clk,
  input  logic        rst_n,

  // CONTROL
  input  logic        start,
  input  logic [7:0]  start_region,
  input  logic [2:0]  start_desc,
  input  logic [24:0] start_offset,
  output logic        busy,
  output logic        close,            // window closed, one cycle

  // STEP SOURCE
  output logic        sw_valid,
  input  logic        sw_ready,

  // WINDOW
  output logic        window_active,
  output logic [7:0]  window_region,
  output logic [24:0] window_pointer,
  output logic [2:0]  window_old_desc,
  output logic [2:0]  window_new_desc,

  // REGION TABLE PORT
  output logic        table_valid,
  output logic        table_write,
  output logic [7:0]  table_region,
  output logic [2:0]  table_wdesc,
  input  logic        table_grant,
  input  logic [2:0]  table_rdesc,

  output logic [7:0]  desc_in_use
);

  // Placeholder until the sweeper is written: never busy
  assign busy = 1'b0;
  assign close = 1'b0;
  assign sw_valid = 1'b0;
  assign window_active = 1'b0;
  assign window_region = '0;
  assign window_pointer = '0;
  assign window_old_desc = '0;
  assign window_new_desc = '0;
  assign table_valid = 1'b0;
  assign table_write = 1'b0;
  assign table_region = '0;
  assign table_wdesc = '0;
  assign desc_in_use = '0;

endmodule
