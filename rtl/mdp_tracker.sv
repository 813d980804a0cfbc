// Request tracker: tracked-line table, one-cycle hazard check, slots and ordering.
module mdp_tracker #(
  parameter int TRACKED_LINES = 48
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // HOST READ SOURCE
  input  logic                     hr_valid,
  output logic                     hr_ready,
  input  logic [31:0]              hr_addr,

  // HOST WRITE SOURCE
  output logic                     hw_slot_valid,
  output logic [5:0]               hw_slot,       // reserved free entry
  input  logic                     hw_take,
  input  logic                     hw_valid,
  output logic                     hw_ready,
  input  logic [31:0]              hw_addr,
  input  logic [5:0]               hw_held_slot,
  input  logic                     hw_full,

  // FIELD MERGE SOURCE
  input  logic                     mg_valid,
  output logic                     mg_ready,
  input  logic [31:0]              mg_addr,
  input  logic [1:0]               mg_field,

  // SWEEP STEP SOURCE AND WINDOW
  input  logic                     sw_valid,
  output logic                     sw_ready,
  input  logic                     window_active,
  input  logic [7:0]               window_region,
  input  logic [24:0]              window_pointer,
  input  logic [2:0]               window_new_desc,

  // REGION TABLE LOOKUP
  output logic                     lookup_valid,
  output logic [7:0]               lookup_region,
  input  logic                     lookup_grant,
  input  logic [2:0]               lookup_desc,

  // DESCRIPTOR PROPERTIES
  input  logic [7:0][2:0]          desc_fields,   // field width nonzero: dir, key, tag

  // ALLOCATION
  input  logic                     alloc_ready,
  output logic                     alloc_valid,
  output logic [1:0]               alloc_source,
  output logic [5:0]               alloc_slot,
  output logic [2:0]               alloc_desc,
  output logic                     fold_valid,
  output logic [5:0]               fold_slot,
  output logic                     field_drop,

  // SCHEDULER REQUESTS
  output logic                     issue_valid,
  input  logic                     issue_ready,
  output logic                     issue_write,
  output logic [31:0]              issue_addr,
  output logic [5:0]               issue_slot,
  input  logic                     read_hold,

  // DATA PATH EVENTS
  input  logic [TRACKED_LINES-1:0] write_ready,
  input  logic [TRACKED_LINES-1:0] retry,
  input  logic [TRACKED_LINES-1:0] drain_start,
  input  logic [TRACKED_LINES-1:0] retire,

  // SLOT LOOKUP
  input  logic [5:0]               cmd_slot,
  output logic [2:0]               cmd_desc,
  output logic [1:0]               cmd_source,

  output logic [7:0]               desc_in_use
);

  // Placeholder until the tracker is written: accepts nothing
  assign hr_ready = 1'b0;
  assign hw_slot_valid = 1'b0;
  assign hw_slot = '0;
  assign hw_ready = 1'b0;
  assign mg_ready = 1'b0;
  assign sw_ready = 1'b0;
  assign lookup_valid = 1'b0;
  assign lookup_region = '0;
  assign alloc_valid = 1'b0;
  assign alloc_source = '0;
  assign alloc_slot = '0;
  assign alloc_desc = '0;
  assign fold_valid = 1'b0;
  assign fold_slot = '0;
  assign field_drop = 1'b0;
  assign issue_valid = 1'b0;
  assign issue_write = 1'b0;
  assign issue_addr = '0;
  assign issue_slot = '0;
  assign cmd_desc = '0;
  assign cmd_source = '0;
  assign desc_in_use = '0;

endmodule
