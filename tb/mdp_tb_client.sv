module mdp_tb_client
  import mdp_tb_pkg::*;
#(
  parameter int PORT = 0,
  parameter int WIDTH = 16
) (
  input  logic             mclk,
  input  logic             in_reset,
  output logic             valid,
  input  logic             ready,
  output logic [31:0]      addr,
  output logic [WIDTH-1:0] value,
  input  logic             done
);

  typedef struct {
    logic [31:0] addr;
    logic [31:0] value;
  } update_t;

  int          valid_percent = 100;
  update_t     updates[$];
  int          accepted = 0;
  int          done_count = 0;

  function automatic void push(logic [31:0] line, logic [31:0] new_value);
    update_t update;
    update.addr = line;
    update.value = new_value;
    updates.push_back(update);
  endfunction

  function automatic bit idle();
    return updates.size() == 0 && !valid;
  endfunction

  function automatic void flush();
    updates.delete();
    valid <= 0;
  endfunction

  always @(posedge mclk) begin
    automatic bit taken = valid && ready;
    if (taken) begin
      if (in_reset)
        tb_fail($sformatf("%s transfer while the block is in reset", source_name(source_t'(SRC_TAG + PORT))));
      board.client_update(PORT, addr, 32'(value));
      accepted++;
      if (updates.size() != 0)
        void'(updates.pop_front());
    end
    if (armed && done) begin
      if (in_reset)
        tb_fail($sformatf("%s done pulse while the block is in reset", source_name(source_t'(SRC_TAG + PORT))));
      board.update_done(PORT);
      done_count++;
    end
    if (!(valid && !taken)) begin
      if (updates.size() != 0 && $urandom_range(99) < valid_percent) begin
        valid <= 1;
        addr <= updates[0].addr;
        value <= WIDTH'(updates[0].value);
      end else begin
        valid <= 0;
        addr <= $urandom();
        value <= WIDTH'($urandom());
      end
    end
  end

  initial begin
    valid = 0;
    addr = 0;
    value = 0;
  end

endmodule
