// Unit testbench of the client arbiter and its queue macro.
module arbiter_tb;

  // CLOCK
  logic clk = 1'b0;
  longint cycle = 0;

  always #1 clk = ~clk;

  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return int'(next_random() % 32'd100) < percent;
  endfunction

  // DEVICE UNDER TEST
  logic        rst_n = 1'b0;
  logic        enable = 1'b0;
  logic [2:0]  port_valid = '0;
  logic [2:0]  port_ready;
  logic [31:0] port_addr [3];
  logic [31:0] port_value [3];
  logic [2:0]  port_done;
  logic        queue_ce;
  logic        queue_we;
  logic [6:0]  queue_addr;
  logic [63:0] queue_wdata;
  logic [63:0] queue_rdata;
  logic        mg_valid;
  logic        mg_ready = 1'b0;
  logic [31:0] mg_addr;
  logic [1:0]  mg_field;
  logic [31:0] mg_value;

  mdp_arbiter dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (enable),
    .clt_tag_valid (port_valid[0]),
    .clt_tag_ready (port_ready[0]),
    .clt_tag_addr  (port_addr[0]),
    .clt_tag_value (port_value[0][15:0]),
    .clt_tag_done  (port_done[0]),
    .clt_key_valid (port_valid[1]),
    .clt_key_ready (port_ready[1]),
    .clt_key_addr  (port_addr[1]),
    .clt_key_value (port_value[1][15:0]),
    .clt_key_done  (port_done[1]),
    .clt_dir_valid (port_valid[2]),
    .clt_dir_ready (port_ready[2]),
    .clt_dir_addr  (port_addr[2]),
    .clt_dir_value (port_value[2]),
    .clt_dir_done  (port_done[2]),
    .queue_ce      (queue_ce),
    .queue_we      (queue_we),
    .queue_addr    (queue_addr),
    .queue_wdata   (queue_wdata),
    .queue_rdata   (queue_rdata),
    .mg_valid      (mg_valid),
    .mg_ready      (mg_ready),
    .mg_addr       (mg_addr),
    .mg_field      (mg_field),
    .mg_value      (mg_value)
  );

  mdp_sram_128x64 u_clientq (
    .clk   (clk),
    .ce    (queue_ce),
    .we    (queue_we),
    .addr  (queue_addr),
    .wdata (queue_wdata),
    .rdata (queue_rdata)
  );

  // SCOREBOARD
  typedef struct {
    int          field;
    logic [31:0] addr;
    logic [31:0] value;
  } update_t;

  update_t expected [$];
  int      done_due [3];
  int      offer_percent = 50;
  int      take_percent = 50;
  int      enable_percent = 100;
  int      errors = 0;
  string   first_error = "";
  longint  accepted = 0;
  longint  delivered = 0;
  bit      was_waiting = 1'b0;
  logic [31:0] waiting_addr;
  logic [31:0] waiting_value;
  logic [1:0]  waiting_field;
  logic    was_enabled = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 5)
      $display("  cycle %0d: %s", cycle, message);
    if (first_error == "")
      first_error = message;
  endtask

  always @(posedge clk) begin
    update_t update;
    cycle <= cycle + 1;
    if (rst_n) begin
      // done pulses follow the deliveries of the cycle before
      for (int c = 0; c < 3; c++) begin
        if (port_done[c] != (done_due[c] > 0))
          fail($sformatf("done of port %0d is %0d, expected %0d", c, port_done[c], done_due[c] > 0));
        done_due[c] = 0;
      end
      if (!was_enabled && port_ready != '0)
        fail("ready while enable was low");
      if (8'(dut.write_pointer - dut.read_pointer) == 8'd128 && port_ready != '0)
        fail("ready while the queue is full");

      // acceptances in the order tag, key, dir
      for (int c = 0; c < 3; c++) begin
        if (port_valid[c] && port_ready[c]) begin
          update.field = c;
          update.addr = port_addr[c];
          update.value = c == 2 ? port_value[c] : {16'd0, port_value[c][15:0]};
          expected.push_back(update);
          accepted++;
        end
      end

      // the offered update stays steady until it is taken
      if (was_waiting && (!mg_valid || mg_addr != waiting_addr || mg_value != waiting_value || mg_field != waiting_field))
        fail("merge source changed before ready");
      if (mg_valid && mg_ready) begin
        delivered++;
        if (expected.size() == 0) begin
          fail("update delivered that was never accepted");
        end else begin
          update = expected.pop_front();
          if (int'(mg_field) != update.field || mg_addr != update.addr || mg_value != update.value)
            fail($sformatf("delivered field %0d %h %h, expected field %0d %h %h", mg_field, mg_addr, mg_value,
                           update.field, update.addr, update.value));
          done_due[update.field]++;
        end
      end
      was_waiting = mg_valid && !mg_ready;
      waiting_addr = mg_addr;
      waiting_value = mg_value;
      waiting_field = mg_field;

      // next offers
      for (int c = 0; c < 3; c++) begin
        if (!port_valid[c] || port_ready[c]) begin
          port_valid[c] <= chance(offer_percent);
          port_addr[c] <= next_random();
          port_value[c] <= next_random();
        end
      end
      mg_ready <= chance(take_percent);
      enable <= chance(enable_percent);
    end
    was_enabled = enable;
  end

  // TESTS
  int passed = 0;
  int failed = 0;

  task automatic start_test();
    rst_n <= 1'b0;
    enable <= 1'b0;
    port_valid <= '0;
    mg_ready <= 1'b0;
    repeat (3) @(posedge clk);
    expected.delete();
    done_due = '{0, 0, 0};
    errors = 0;
    first_error = "";
    accepted = 0;
    delivered = 0;
    was_waiting = 1'b0;
    rst_n <= 1'b1;
    enable <= 1'b1;
  endtask

  task automatic finish_test(input string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s (%0d accepted, %0d delivered)", name, accepted, delivered);
    end else begin
      failed++;
      $display("FAIL %s: %0d errors, first: %s", name, errors, first_error);
    end
  endtask

  task automatic drain_queue();
    offer_percent = 0;
    take_percent = 100;
    enable_percent = 100;
    repeat (400) @(posedge clk);
    if (expected.size() != 0)
      fail($sformatf("%0d accepted updates never delivered", expected.size()));
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_F491 ^ 32'(seed);

    // random traffic
    start_test();
    offer_percent = 50;
    take_percent = 40;
    enable_percent = 98;
    repeat (20000) @(posedge clk);
    drain_queue();
    finish_test("arbiter random");

    // every port at once, tracker fast
    start_test();
    offer_percent = 100;
    take_percent = 100;
    enable_percent = 100;
    repeat (5000) @(posedge clk);
    drain_queue();
    finish_test("arbiter full rate");

    // queue full: the tracker takes nothing until the ports stop
    start_test();
    offer_percent = 100;
    take_percent = 0;
    enable_percent = 100;
    repeat (600) @(posedge clk);
    if (accepted > 128 + 3 + 2)
      fail($sformatf("%0d updates accepted with nothing taken", accepted));
    if (accepted < 128)
      fail($sformatf("only %0d updates accepted before the queue filled", accepted));
    if (port_ready != '0)
      fail("ready with the queue full");
    drain_queue();
    finish_test("arbiter queue full");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
