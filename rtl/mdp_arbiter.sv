// Client arbiter: three field-update ports into one queue, offered to the tracker as merges.
module mdp_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  // CLIENT PORTS
  input  logic        clt_tag_valid,
  output logic        clt_tag_ready,
  input  logic [31:0] clt_tag_addr,
  input  logic [15:0] clt_tag_value,
  output logic        clt_tag_done,
  input  logic        clt_key_valid,
  output logic        clt_key_ready,
  input  logic [31:0] clt_key_addr,
  input  logic [15:0] clt_key_value,
  output logic        clt_key_done,
  input  logic        clt_dir_valid,
  output logic        clt_dir_ready,
  input  logic [31:0] clt_dir_addr,
  input  logic [31:0] clt_dir_value,
  output logic        clt_dir_done,

  // CLIENT QUEUE MACRO
  output logic        queue_ce,
  output logic        queue_we,
  output logic [6:0]  queue_addr,
  output logic [63:0] queue_wdata,
  input  logic [63:0] queue_rdata,

  // MERGE SOURCE
  output logic        mg_valid,
  input  logic        mg_ready,
  output logic [31:0] mg_addr,
  output logic [1:0]  mg_field,
  output logic [31:0] mg_value
);

  // Placeholder until the arbiter is written: takes no update
  assign clt_tag_ready = 1'b0;
  assign clt_tag_done = 1'b0;
  assign clt_key_ready = 1'b0;
  assign clt_key_done = 1'b0;
  assign clt_dir_ready = 1'b0;
  assign clt_dir_done = 1'b0;
  assign queue_ce = 1'b0;
  assign queue_we = 1'b0;
  assign queue_addr = '0;
  assign queue_wdata = '0;
  assign mg_valid = 1'b0;
  assign mg_addr = '0;
  assign mg_field = '0;
  assign mg_value = '0;

endmodule
