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

  localparam int TAG = 0;
  localparam int KEY = 1;
  localparam int DIR = 2;

  // PORTS
  logic [2:0]  port_valid;
  logic [2:0]  port_ready;
  logic [2:0][31:0] port_addr;
  logic [2:0][31:0] port_value;
  logic [2:0]  accept;

  assign port_valid = {clt_dir_valid, clt_key_valid, clt_tag_valid};
  assign {clt_dir_ready, clt_key_ready, clt_tag_ready} = port_ready;
  assign port_addr[TAG] = clt_tag_addr;
  assign port_addr[KEY] = clt_key_addr;
  assign port_addr[DIR] = clt_dir_addr;
  assign port_value[TAG] = {16'd0, clt_tag_value};
  assign port_value[KEY] = {16'd0, clt_key_value};
  assign port_value[DIR] = clt_dir_value;
  assign accept = port_valid & port_ready;

  // SKID REGISTERS
  logic [2:0]  staged;
  logic [2:0][31:0] staged_addr;
  logic [2:0][31:0] staged_value;
  logic [2:0]  staged_next;
  logic [2:0]  ahead;             // tag ahead of key, tag ahead of dir, key ahead of dir
  logic [2:0]  oldest;
  logic [2:0]  write_pick;

  // Each port holds one update, and ready is only given to an empty port, so the pair
  // order bits below give the acceptance order of the staged updates exactly.
  always_comb begin
    oldest[TAG] = staged[TAG] && (!staged[KEY] || ahead[0]) && (!staged[DIR] || ahead[1]);
    oldest[KEY] = staged[KEY] && (!staged[TAG] || !ahead[0]) && (!staged[DIR] || ahead[2]);
    oldest[DIR] = staged[DIR] && (!staged[TAG] || !ahead[1]) && (!staged[KEY] || !ahead[2]);
  end

  // QUEUE POINTERS
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic       queue_full;
  logic       queue_empty;

  logic [7:0] queue_count_next;

  assign queue_full = write_pointer == {~read_pointer[7], read_pointer[6:0]};
  assign queue_empty = write_pointer == read_pointer;

  // MACRO PORT
  // Reads go first, so that updates already queued keep flowing while clients push.
  logic [1:0] out_count;
  logic       read_pending;       // read data on queue_rdata this cycle
  logic       queue_read;
  logic       queue_write;

  assign queue_read = !queue_empty && 3'(out_count) + 3'(read_pending) < 3'd2;
  assign queue_write = !queue_read && !queue_full && staged != '0;
  assign write_pick = queue_write ? oldest : '0;

  always_comb begin
    queue_wdata = '0;
    for (int c = 0; c < 3; c++) begin
      if (write_pick[c])
        queue_wdata = {staged_addr[c], staged_value[c]};
    end
    if (write_pick[KEY])
      queue_wdata[16] = 1'b1;
  end

  assign queue_count_next = write_pointer + 8'(queue_write) - read_pointer - 8'(queue_read);
  assign queue_ce = queue_read || queue_write;
  assign queue_we = queue_write;
  assign queue_addr = queue_read ? read_pointer[6:0] : write_pointer[6:0];

  // Tag and key values use 16 bits of the row, so bit 16 tells them apart. A directory
  // value uses all 32, so one flop per row marks it.
  logic [127:0] row_dir;
  logic         read_dir;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 128; r++) begin
      if (queue_write && write_pointer[6:0] == 7'(r))
        row_dir[r] <= write_pick[DIR];
    end
    if (queue_read)
      read_dir <= row_dir[read_pointer[6:0]];
  end

  // OUTPUT BUFFER
  logic [1:0][31:0] out_addr;
  logic [1:0][31:0] out_value;
  logic [1:0][1:0]  out_field;
  logic        consume;
  logic [1:0]  kept;
  logic [31:0] row_value;
  logic [1:0]  row_field;

  assign consume = mg_valid && mg_ready;
  assign kept = out_count - 2'(consume);
  assign row_field = read_dir ? 2'd2 : {1'b0, queue_rdata[16]};
  assign row_value = read_dir ? queue_rdata[31:0] : {16'd0, queue_rdata[15:0]};

  always_ff @(posedge clk) begin
    if (read_pending && kept == 2'd0) begin
      out_addr[0] <= queue_rdata[63:32];
      out_value[0] <= row_value;
      out_field[0] <= row_field;
    end else if (consume) begin
      out_addr[0] <= out_addr[1];
      out_value[0] <= out_value[1];
      out_field[0] <= out_field[1];
    end
    if (read_pending && kept == 2'd1) begin
      out_addr[1] <= queue_rdata[63:32];
      out_value[1] <= row_value;
      out_field[1] <= row_field;
    end
  end

  assign mg_valid = out_count != '0;
  assign mg_addr = out_addr[0];
  assign mg_value = out_value[0];
  assign mg_field = out_field[0];

  // CONTROL
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      staged_next[c] = accept[c] || (staged[c] && !write_pick[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= '0;
      port_ready <= '0;
      ahead <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      out_count <= '0;
      read_pending <= 1'b0;
      {clt_dir_done, clt_key_done, clt_tag_done} <= '0;
    end else begin
      staged <= staged_next;
      port_ready <= enable && queue_count_next != 8'd128 ? ~staged_next : '0;

      // Same-cycle acceptances are ordered tag, key, dir.
      if (accept[TAG])
        ahead[0] <= accept[KEY] || !staged_next[KEY];
      else if (accept[KEY])
        ahead[0] <= staged_next[TAG];
      if (accept[TAG])
        ahead[1] <= accept[DIR] || !staged_next[DIR];
      else if (accept[DIR])
        ahead[1] <= staged_next[TAG];
      if (accept[KEY])
        ahead[2] <= accept[DIR] || !staged_next[DIR];
      else if (accept[DIR])
        ahead[2] <= staged_next[KEY];

      if (queue_write)
        write_pointer <= write_pointer + 8'd1;
      if (queue_read)
        read_pointer <= read_pointer + 8'd1;
      read_pending <= queue_read;
      out_count <= kept + 2'(read_pending);

      clt_tag_done <= consume && mg_field == 2'd0;
      clt_key_done <= consume && mg_field == 2'd1;
      clt_dir_done <= consume && mg_field == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (accept[c]) begin
        staged_addr[c] <= port_addr[c];
        staged_value[c] <= port_value[c];
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((write_pick & (write_pick - 1'b1)) == '0);
      assert (!(staged != '0 && oldest == '0));
      assert (!(read_pending && out_count == 2'd2 && !consume));
    end
  end

endmodule
