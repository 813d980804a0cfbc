// Register file on mclk: configuration, status, interrupts, counters and read-out.
module mdp_regs
  import mdp_pkg::*;
#(
  parameter int TRACKED_LINES = 48
) (
  input  logic            clk,
  input  logic            rst_n,

  // ACCESS FROM THE BRIDGE
  input  logic            access_valid,
  input  logic            access_write,
  input  logic [11:0]     access_addr,
  input  logic [29:0]     access_wdata,   // bits 31:30 of every register are reserved
  output logic            access_done,
  output logic [31:0]     access_rdata,
  output logic            access_err,

  input  logic            init_done,

  // LAYOUTS AND MARK
  output desc_t [7:0]     descriptors,
  output logic            mark_valid,
  output logic [3:0]      mark_device,
  input  logic [7:0]      tracker_in_use,
  input  logic [7:0]      sweeper_in_use,

  // REGION TABLE
  output logic            table_valid,
  output logic [7:0]      table_region,
  input  logic            table_grant,
  input  logic [2:0]      table_rdesc,
  input  logic            region_switch,      // a sweep moved one region between descriptors
  input  logic [2:0]      region_old,
  input  logic [2:0]      region_new,

  // SWEEP
  output logic            sweep_start,
  output logic            sweep_resume,
  output logic [7:0]      sweep_region,
  output logic [2:0]      sweep_desc,
  output logic [24:0]     sweep_offset,
  input  logic            sweep_busy,
  input  logic            sweep_done,
  input  logic            sweep_finish,
  input  logic [24:0]     sweep_pointer,
  input  logic            sweep_poisoned,
  input  logic            record_interrupted,
  input  logic [7:0]      record_region,
  input  logic [2:0]      record_old_desc,
  input  logic [2:0]      record_new_desc,
  input  logic [24:0]     record_low,
  input  logic [63:0]     record_retired,
  input  logic            record_poisoned,

  // CAPTURE LOG
  output logic            capture_enable,
  output logic            capture_freeze_on_error,
  output logic            capture_freeze,
  output logic            capture_unfreeze,
  input  logic            capture_frozen,
  input  logic [7:0]      capture_next,
  input  logic            capture_wrapped,
  input  logic            capture_froze,
  output logic            capture_read,
  output logic [7:0]      capture_entry,
  input  logic [127:0]    capture_data,       // the cycle after capture_read

  // EVENTS
  input  logic            event_corrected,
  input  logic            event_uncorrectable,
  input  logic [2:0]      event_field_drop,   // one bit per source
  input  logic            event_dfi_drop,
  input  logic            event_merge_drop,

  output logic            irq
);

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    TABLE_READ,
    TABLE_DATA,
    CAPTURE_DATA,
    ANSWER
  } state_t;

  state_t      state;
  logic        write;
  logic [9:0]  word;                   // byte address bits 11:2
  logic [29:0] wdata;
  logic        misaligned;
  logic [31:0] rdata;
  logic        err;

  logic [6:0]  irq_status;
  logic [6:0]  irq_enable;
  logic [1:0]  stage_rcode;
  layout_t     stage;
  logic [2:0]  desc_result;
  logic [7:0]  region_select;
  logic        sweep_poison;
  logic [1:0]  capture_control;
  logic [9:0]  capture_index;
  logic [15:0] count_corrected;
  logic [15:0] count_uncorrectable;
  logic [15:0] count_field_drop;
  logic [15:0] count_dfi_drop;
  logic [15:0] count_merge_drop;
  logic [8:0]  region_count [8];

  // ADDRESS DECODE
  logic sel_id;
  logic sel_params;
  logic sel_status;
  logic sel_irq_status;
  logic sel_irq_enable;
  logic sel_mark;
  logic sel_stage0;
  logic sel_stage1;
  logic sel_commit;
  logic sel_result;
  logic sel_region_sel;
  logic sel_region_desc;
  logic sel_sweep_region;
  logic sel_sweep_desc;
  logic sel_sweep_start;
  logic sel_sweep_cmd;
  logic sel_sweep_status;
  logic sel_sweep_pointer;
  logic sel_sweep_record;
  logic sel_sweep_low;
  logic sel_sweep_retired;
  logic sel_cap_ctrl;
  logic sel_cap_cmd;
  logic sel_cap_status;
  logic sel_cap_index;
  logic sel_cap_data;
  logic sel_counter;
  logic sel_descriptor;
  logic read_only;
  logic mapped;

  assign sel_id            = word == 10'h000;
  assign sel_params        = word == 10'h001;
  assign sel_status        = word == 10'h002;
  assign sel_irq_status    = word == 10'h003;
  assign sel_irq_enable    = word == 10'h004;
  assign sel_mark          = word == 10'h005;
  assign sel_stage0        = word == 10'h008;
  assign sel_stage1        = word == 10'h009;
  assign sel_commit        = word == 10'h00A;
  assign sel_result        = word == 10'h00B;
  assign sel_region_sel    = word == 10'h010;
  assign sel_region_desc   = word == 10'h011;
  assign sel_sweep_region  = word == 10'h014;
  assign sel_sweep_desc    = word == 10'h015;
  assign sel_sweep_start   = word == 10'h016;
  assign sel_sweep_cmd     = word == 10'h017;
  assign sel_sweep_status  = word == 10'h018;
  assign sel_sweep_pointer = word == 10'h019;
  assign sel_sweep_record  = word == 10'h01A;
  assign sel_sweep_low     = word == 10'h01B;
  assign sel_sweep_retired = word >= 10'h01C && word <= 10'h01F;
  assign sel_cap_ctrl      = word == 10'h020;
  assign sel_cap_cmd       = word == 10'h021;
  assign sel_cap_status    = word == 10'h022;
  assign sel_cap_index     = word == 10'h023;
  assign sel_cap_data      = word == 10'h024;
  assign sel_counter       = word >= 10'h028 && word <= 10'h02C;
  assign sel_descriptor    = word >= 10'h040 && word <= 10'h04F;

  assign read_only = sel_id || sel_params || sel_status || sel_result || sel_region_desc
                  || sel_sweep_status || sel_sweep_pointer || sel_sweep_record || sel_sweep_low
                  || sel_sweep_retired || sel_cap_status || sel_cap_data || sel_descriptor;
  assign mapped = read_only || sel_irq_status || sel_irq_enable || sel_mark || sel_stage0
               || sel_stage1 || sel_commit || sel_region_sel || sel_sweep_region
               || sel_sweep_desc || sel_sweep_start || sel_sweep_cmd || sel_cap_ctrl
               || sel_cap_cmd || sel_cap_index || sel_counter;

  // DESCRIPTOR CHECKS
  logic [6:0] tag_end;
  logic [6:0] key_end;
  logic [6:0] dir_end;
  logic [6:0] meta_bits;
  logic       tag_used;
  logic       key_used;
  logic       dir_used;
  logic       overlap;
  logic       oversize;
  logic       in_use;
  logic [2:0] commit_index;

  assign tag_end = 7'(stage.tag_offset) + 7'(stage.tag_width);
  assign key_end = 7'(stage.key_offset) + 7'(stage.key_width);
  assign dir_end = 7'(stage.dir_offset) + 7'(stage.dir_width);
  assign tag_used = stage.tag_width != '0;
  assign key_used = stage.key_width != '0;
  assign dir_used = stage.dir_width != '0;
  assign meta_bits = stage_rcode == RCODE_R4 ? 7'd64 : stage_rcode == RCODE_R6 ? 7'd32 : 7'd0;

  assign overlap = (tag_used && key_used && 7'(stage.tag_offset) < key_end && 7'(stage.key_offset) < tag_end)
                || (tag_used && dir_used && 7'(stage.tag_offset) < dir_end && 7'(stage.dir_offset) < tag_end)
                || (key_used && dir_used && 7'(stage.key_offset) < dir_end && 7'(stage.dir_offset) < key_end);
  assign oversize = stage_rcode == 2'd3
                 || stage.tag_width > 5'd16
                 || stage.key_width > 5'd16
                 || stage.dir_width > 6'd32
                 || (tag_used && tag_end > meta_bits)
                 || (key_used && key_end > meta_bits)
                 || (dir_used && dir_end > meta_bits);
  assign commit_index = wdata[2:0];
  assign in_use = region_count[commit_index] != '0 || tracker_in_use[commit_index]
               || sweeper_in_use[commit_index];

  // READ DATA
  logic [31:0] read_value;
  logic [15:0] counter_value;
  desc_t       read_desc;

  always_comb begin
    case (word[2:0])
      3'd0:    counter_value = count_corrected;
      3'd1:    counter_value = count_uncorrectable;
      3'd2:    counter_value = count_field_drop;
      3'd3:    counter_value = count_dfi_drop;
      default: counter_value = count_merge_drop;
    endcase
  end

  assign read_desc = descriptors[word[3:1]];

  always_comb begin
    read_value = '0;
    if (sel_id)
      read_value = 32'h4D44_5031;
    if (sel_params)
      read_value = 32'(TRACKED_LINES);
    if (sel_status)
      read_value = {29'd0, capture_frozen, sweep_busy, init_done};
    if (sel_irq_status)
      read_value = {25'd0, irq_status};
    if (sel_irq_enable)
      read_value = {25'd0, irq_enable};
    if (sel_mark)
      read_value = {27'd0, mark_valid, mark_device};
    if (sel_stage0)
      read_value = {11'd0, stage.tag_width, 2'd0, stage.tag_offset, 6'd0, stage_rcode};
    if (sel_stage1)
      read_value = {2'd0, stage.dir_width, 2'd0, stage.dir_offset, 3'd0, stage.key_width, 2'd0, stage.key_offset};
    if (sel_result)
      read_value = {29'd0, desc_result};
    if (sel_region_sel)
      read_value = {24'd0, region_select};
    if (sel_sweep_region)
      read_value = {24'd0, sweep_region};
    if (sel_sweep_desc)
      read_value = {29'd0, sweep_desc};
    if (sel_sweep_start)
      read_value = {7'd0, sweep_offset};
    if (sel_sweep_status)
      read_value = {29'd0, sweep_poison, sweep_done, sweep_busy};
    if (sel_sweep_pointer)
      read_value = {7'd0, sweep_pointer};
    if (sel_sweep_record)
      read_value = {14'd0, record_poisoned, record_interrupted, 1'b0, record_new_desc, 1'b0, record_old_desc,
                    record_region};
    if (sel_sweep_low)
      read_value = {7'd0, record_low};
    if (sel_sweep_retired)
      read_value = {16'd0, record_retired[16*word[1:0] +: 16]};
    if (sel_cap_ctrl)
      read_value = {30'd0, capture_control};
    if (sel_cap_status)
      read_value = {15'd0, capture_wrapped, capture_next, 7'd0, capture_frozen};
    if (sel_cap_index)
      read_value = {22'd0, capture_index};
    if (sel_counter)
      read_value = {16'd0, counter_value};
    if (sel_descriptor && !word[0])
      read_value = {11'd0, read_desc.layout.tag_width, 2'd0, read_desc.layout.tag_offset, 6'd0, read_desc.rcode};
    if (sel_descriptor && word[0])
      read_value = {2'd0, read_desc.layout.dir_width, 2'd0, read_desc.layout.dir_offset, 3'd0,
                    read_desc.layout.key_width, 2'd0, read_desc.layout.key_offset};
  end

  // ACCESS SEQUENCE
  logic waits_for_init;
  logic fire;
  logic refused;
  logic commit_refused;
  logic execute_write;
  logic commit_now;

  assign waits_for_init = sel_region_desc || sel_commit || sel_sweep_cmd;
  assign fire = state == EXECUTE && !(waits_for_init && !init_done);
  assign commit_refused = overlap || oversize || in_use;
  assign refused = misaligned
                || !mapped
                || (write && read_only)
                || (write && sel_mark && wdata[4] && wdata[3:0] > 4'd9)
                || (write && sel_commit && commit_refused)
                || (write && sel_sweep_cmd && wdata[1] && (sweep_busy || !record_interrupted))
                || (write && sel_sweep_cmd && wdata[0] && !wdata[1]
                    && (sweep_busy || sweep_offset > 25'h100_0000
                        || (record_interrupted && sweep_offset != 25'h100_0000)))
                || (!write && sel_cap_data && !capture_frozen);
  assign execute_write = fire && write && !refused;
  assign commit_now = fire && write && sel_commit && !misaligned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      access_done <= 1'b0;
    end else begin
      access_done <= 1'b0;
      case (state)
        IDLE: begin
          if (access_valid)
            state <= EXECUTE;
        end
        EXECUTE: begin
          if (!fire)
            state <= EXECUTE;
          else if (!refused && !write && sel_region_desc)
            state <= TABLE_READ;
          else if (!refused && !write && sel_cap_data)
            state <= CAPTURE_DATA;
          else begin
            state <= ANSWER;
            access_done <= 1'b1;
          end
        end
        TABLE_READ: begin
          if (table_grant)
            state <= TABLE_DATA;
        end
        TABLE_DATA: begin
          state <= ANSWER;
          access_done <= 1'b1;
        end
        CAPTURE_DATA: begin
          state <= ANSWER;
          access_done <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && access_valid) begin
      write <= access_write;
      word <= access_addr[11:2];
      wdata <= access_wdata;
      misaligned <= access_addr[1:0] != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      rdata <= write ? '0 : read_value;
      err <= refused;
    end
    if (state == TABLE_DATA)
      rdata <= {29'd0, table_rdesc};
    if (state == CAPTURE_DATA)
      rdata <= capture_data[32*capture_index[9:8] +: 32];
  end

  assign access_rdata = rdata;
  assign access_err = err;

  assign table_valid = state == TABLE_READ;
  assign table_region = region_select;
  assign capture_read = fire && !refused && !write && sel_cap_data;
  assign capture_entry = capture_index[7:0];

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
      mark_valid <= 1'b0;
      mark_device <= '0;
      stage_rcode <= '0;
      stage <= '0;
      region_select <= '0;
      sweep_region <= '0;
      sweep_desc <= '0;
      sweep_offset <= '0;
      capture_control <= 2'b11;
      capture_index <= '0;
      for (int n = 0; n < 8; n++)
        descriptors[n] <= '0;
    end else if (execute_write) begin
      if (sel_irq_enable)
        irq_enable <= wdata[6:0];
      if (sel_mark) begin
        mark_valid <= wdata[4];
        mark_device <= wdata[3:0];
      end
      if (sel_stage0) begin
        stage_rcode <= wdata[1:0];
        stage.tag_offset <= wdata[13:8];
        stage.tag_width <= wdata[20:16];
      end
      if (sel_stage1) begin
        stage.key_offset <= wdata[5:0];
        stage.key_width <= wdata[12:8];
        stage.dir_offset <= wdata[21:16];
        stage.dir_width <= wdata[29:24];
      end
      if (sel_commit)
        descriptors[commit_index] <= '{rcode: stage_rcode, layout: stage};
      if (sel_region_sel)
        region_select <= wdata[7:0];
      if (sel_sweep_region)
        sweep_region <= wdata[7:0];
      if (sel_sweep_desc)
        sweep_desc <= wdata[2:0];
      if (sel_sweep_start)
        sweep_offset <= wdata[24:0];
      if (sel_cap_ctrl)
        capture_control <= wdata[1:0];
      if (sel_cap_index)
        capture_index <= wdata[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      desc_result <= '0;
    else if (commit_now)
      desc_result <= {in_use, oversize, overlap};
  end

  // COMMANDS
  assign sweep_start = execute_write && sel_sweep_cmd && wdata[0] && !wdata[1];
  assign sweep_resume = execute_write && sel_sweep_cmd && wdata[1];
  assign capture_freeze = execute_write && sel_cap_cmd && wdata[0] && !wdata[1];
  assign capture_unfreeze = execute_write && sel_cap_cmd && wdata[1];
  assign capture_enable = capture_control[0];
  assign capture_freeze_on_error = capture_control[1];

  // SWEEP STATUS
  // A resumed sweep carries on the poison flag of the steps before the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_poison <= 1'b0;
    end else begin
      if (sweep_start)
        sweep_poison <= 1'b0;
      if (sweep_resume)
        sweep_poison <= record_poisoned;
      if (sweep_poisoned)
        sweep_poison <= 1'b1;
    end
  end

  // REGION COUNTS
  // After reset every region refers to descriptor 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_count[0] <= 9'd256;
      for (int n = 1; n < 8; n++)
        region_count[n] <= '0;
    end else if (region_switch && region_old != region_new) begin
      region_count[region_old] <= region_count[region_old] - 9'd1;
      region_count[region_new] <= region_count[region_new] + 9'd1;
    end
  end

  // INTERRUPTS
  logic [6:0] irq_events;
  logic [6:0] irq_clear;

  assign irq_events = {commit_now && commit_refused,
                       event_merge_drop,
                       event_dfi_drop,
                       |event_field_drop,
                       sweep_finish,
                       capture_froze,
                       event_uncorrectable};
  assign irq_clear = execute_write && sel_irq_status ? wdata[6:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      irq_status <= '0;
    else
      irq_status <= (irq_status & ~irq_clear) | irq_events;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      irq <= 1'b0;
    else
      irq <= |(irq_status & irq_enable);
  end

  // COUNTERS
  // The sums are formed from the counts alone and the events only select among them,
  // because the drain's events settle late in the cycle. The incremented values of the two
  // counters that follow host_rrsp_ready are kept wires, since synthesis otherwise folds
  // the event back into the carry chain.
  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [1:0] step);
    logic [16:0] sum;
    sum = 17'(count) + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic [15:0] counted(input logic [15:0] count, input logic [1:0] step);
    case (step)
      2'd0:    return count;
      2'd1:    return saturate(count, 2'd1);
      2'd2:    return saturate(count, 2'd2);
      default: return saturate(count, 2'd3);
    endcase
  endfunction

  logic counter_clear;
  logic [1:0] field_drop_step;
  (* keep *) logic [15:0] corrected_next;
  (* keep *) logic [15:0] uncorrectable_next;

  assign corrected_next = saturate(count_corrected, 2'd1);
  assign uncorrectable_next = saturate(count_uncorrectable, 2'd1);

  assign counter_clear = execute_write && sel_counter;
  assign field_drop_step = 2'(event_field_drop[0]) + 2'(event_field_drop[1]) + 2'(event_field_drop[2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_corrected <= '0;
      count_uncorrectable <= '0;
      count_field_drop <= '0;
      count_dfi_drop <= '0;
      count_merge_drop <= '0;
    end else begin
      if (counter_clear && word[2:0] == 3'd0)
        count_corrected <= '0;
      else if (event_corrected)
        count_corrected <= corrected_next;
      if (counter_clear && word[2:0] == 3'd1)
        count_uncorrectable <= '0;
      else if (event_uncorrectable)
        count_uncorrectable <= uncorrectable_next;
      count_field_drop <= counter_clear && word[2:0] == 3'd2 ? '0 : counted(count_field_drop, field_drop_step);
      count_dfi_drop <= counter_clear && word[2:0] == 3'd3 ? '0 : counted(count_dfi_drop, {1'b0, event_dfi_drop});
      count_merge_drop <= counter_clear && word[2:0] == 3'd4 ? '0 : counted(count_merge_drop, {1'b0, event_merge_drop});
    end
  end

endmodule
