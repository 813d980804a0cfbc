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

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] READ = 3'd1;       // table read of the old descriptor
  localparam logic [2:0] OPEN = 3'd2;       // old descriptor on table_rdesc
  localparam logic [2:0] STEP = 3'd3;
  localparam logic [2:0] WRITE = 3'd4;      // new descriptor into the table
  localparam logic [2:0] DRAIN = 3'd5;      // lookups before the write still in flight

  logic [2:0]  state;
  logic [24:0] start_pointer;
  logic        drain_count;
  logic        old_known;

  // The tracker compares one cycle after its lookup, so the window stays open for the
  // two cycles after the granted write. A request held longer is looked up again by the
  // tracker when it sees the window close.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      close <= 1'b0;
      window_active <= 1'b0;
      window_pointer <= '0;
      old_known <= 1'b0;
    end else begin
      close <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= READ;
            busy <= 1'b1;
            old_known <= 1'b0;
          end
        end
        READ: begin
          if (table_grant)
            state <= OPEN;
        end
        OPEN: begin
          state <= STEP;
          window_active <= 1'b1;
          window_pointer <= start_pointer;
          old_known <= 1'b1;
        end
        STEP: begin
          if (window_pointer[24])
            state <= WRITE;
          else if (sw_ready)
            window_pointer <= window_pointer + 25'd1;
        end
        WRITE: begin
          if (table_grant)
            state <= DRAIN;
        end
        default: begin
          if (drain_count) begin
            state <= IDLE;
            busy <= 1'b0;
            close <= 1'b1;
            window_active <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    drain_count <= state == DRAIN;
    if (state == IDLE && start) begin
      window_region <= start_region;
      window_new_desc <= start_desc;
      start_pointer <= start_offset;
    end
    if (state == OPEN)
      window_old_desc <= table_rdesc;
  end

  // OUTPUTS
  assign sw_valid = state == STEP && !window_pointer[24];
  assign table_valid = state == READ || state == WRITE;
  assign table_write = state == WRITE;
  assign table_region = window_region;
  assign table_wdesc = window_new_desc;

  always_comb begin
    desc_in_use = '0;
    if (busy) begin
      desc_in_use[window_new_desc] = 1'b1;
      if (old_known)
        desc_in_use[window_old_desc] = 1'b1;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (start)
        assert (!busy && start_offset <= 25'h1000000);
      if (sw_ready)
        assert (sw_valid);
    end
  end

endmodule
