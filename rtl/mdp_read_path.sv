// Read pipeline: DFI input, half pairing, read order, zero test, poison compare and routing.
module mdp_read_path
  import mdp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               active,          // initialized; DFI data is ignored before

  // DFI
  input  logic [319:0]       dfi_rddata,
  input  logic               dfi_rddata_valid,

  // READ COMMANDS AND REQUESTS
  input  logic               cmd_read,
  input  logic [5:0]         cmd_slot,
  input  logic [2:0]         cmd_desc,
  input  logic [1:0]         cmd_source,
  input  logic               cmd_attempt,     // 1 for a retried read
  input  logic               read_requested,  // a read request was taken by the scheduler

  // CONFIGURATION
  input  desc_t [7:0]        descriptors,
  input  logic               mark_valid,
  input  logic [3:0]         mark_device,

  // CODEC
  output logic               rd_half_valid,
  output logic               rd_half_second,
  output logic [319:0]       rd_half_data,
  input  logic               rd_syn_valid,
  input  logic [127:0]       rd_syn,

  // READ/MERGE BUFFER, fixed priority
  output logic               buffer_data_we,  // E2
  output logic               buffer_data_re,  // E3
  output logic [5:0]         buffer_data_slot,
  output logic [255:0]       buffer_half0_wdata,
  output logic [255:0]       buffer_half1_wdata,
  output logic               buffer_meta_we,  // E3
  output logic [5:0]         buffer_meta_slot,
  output rmbuf_meta_t        buffer_meta_wdata,

  // LINE INFO FROM THE WRITE BUFFER METADATA ROW
  output logic               info_request,
  output logic [5:0]         info_slot,
  input  logic               info_grant,
  input  logic [7:0]         info_id,         // the cycle after a grant
  input  logic [31:0]        info_addr,

  // E4 RESULTS
  input  logic               response_free,
  output logic               bypass_load,
  output logic [7:0]         bypass_id,
  output logic [31:0]        bypass_addr,
  output logic [15:0]        bypass_tag,
  output logic [15:0]        bypass_key,
  output logic [31:0]        bypass_dir,
  output logic [1:0]         bypass_status,
  output logic               bypass_capture,  // the bypass result is logged
  output logic [127:0]       bypass_entry,
  output logic [5:0]         e4_slot,
  output logic               buffered_valid,
  output logic [1:0]         buffered_source,
  output logic               buffered_correct,     // syndromes go to the correction unit
  output logic               buffered_failed,      // final, uncorrectable
  output logic               retry_valid,

  // RETRY DRAIN
  input  logic               late_retry,      // a correction result asks for a retry
  output logic               retry_hold,

  output logic               dfi_drop
);

  localparam int FIFO_DEPTH = 32;             // reads commanded and not returned, 56 cycles at most

  typedef struct packed {
    logic [5:0] slot;
    logic [2:0] desc;
    logic [1:0] source;
    logic       attempt;
  } read_t;

  // READ-ORDER FIFO
  read_t      fifo [FIFO_DEPTH];
  logic [4:0] fifo_head;
  logic [4:0] fifo_tail;
  logic [5:0] fifo_count;
  logic       fifo_empty;
  logic       fifo_pop;
  logic       flushing;

  assign fifo_empty = fifo_count == '0;

  always_ff @(posedge clk) begin
    if (cmd_read && active)
      fifo[fifo_tail] <= '{slot: cmd_slot, desc: cmd_desc, source: cmd_source, attempt: cmd_attempt};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
    end else begin
      if (cmd_read && active)
        fifo_tail <= fifo_tail + 5'd1;
      if (fifo_pop)
        fifo_head <= fifo_head + 5'd1;
      fifo_count <= fifo_count + 6'(cmd_read && active) - 6'(fifo_pop);
    end
  end

  // E0 HALF COUNTER
  logic pin_valid;
  logic open;
  logic first_half;
  logic missing_half;
  logic stray_half;
  logic flush_pop;

  assign pin_valid = dfi_rddata_valid && active;
  assign first_half = pin_valid && !open && !fifo_empty && !flushing;
  assign stray_half = pin_valid && !open && (fifo_empty || flushing);
  assign missing_half = !pin_valid && open;
  assign flush_pop = flushing && !fifo_empty;
  assign fifo_pop = first_half || flush_pop;

  always_ff @(posedge clk) begin
    if (!rst_n || flushing)
      open <= 1'b0;
    else
      open <= first_half;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      dfi_drop <= 1'b0;
    else
      dfi_drop <= stray_half || missing_half || flush_pop;
  end

  // DFI INPUT REGISTER
  logic         input_clk;
  logic [319:0] half;
  logic         half_valid;
  logic         half_second;

  mdp_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (pin_valid),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    half <= dfi_rddata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      half_second <= 1'b0;
    end else begin
      half_valid <= first_half || (pin_valid && open);
      half_second <= open;
    end
  end

  assign rd_half_valid = half_valid;
  assign rd_half_second = half_second;
  assign rd_half_data = half;

  // E1 TO E4 CONTROL
  // A flushed read takes the path of a burst whose second half is missing.
  logic  e1_valid;
  logic  e1_flushed;
  read_t e1_read;
  logic  e2_valid;
  logic  e2_incomplete;
  read_t e2_read;
  logic  e3_valid;
  logic  e3_incomplete;
  read_t e3_read;
  logic  e4_valid;
  logic  e4_incomplete;
  logic  e4_zero;
  read_t e4_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
    end else begin
      e1_valid <= fifo_pop;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      e1_read <= fifo[fifo_head];
      e1_flushed <= flush_pop;
    end
    e2_read <= e1_read;
    e2_incomplete <= e1_flushed || missing_half;
    e3_read <= e2_read;
    e3_incomplete <= e2_incomplete;
    e4_read <= e3_read;
    e4_incomplete <= e3_incomplete;
  end

  // FIRST HALF HOLD
  // Devices 0 to 8 of the first half stay for the buffer write in E2 and the metadata in E3.
  logic         hold_clk;
  logic [287:0] first_hold;          // beat b, DQ k at 36b+k
  logic [31:0]  second_meta;         // device 8 of the second half, beat b, bit i at 4b+i

  mdp_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (e1_valid),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int beat = 0; beat < 8; beat++)
      first_hold[36*beat +: 36] <= half[40*beat +: 36];
  end

  always_ff @(posedge clk) begin
    if (e2_valid)
      for (int beat = 0; beat < 8; beat++)
        second_meta[4*beat +: 4] <= half[40*beat + 32 +: 4];
  end

  // E2 BUFFER DATA WRITE
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      for (int i = 0; i < 8; i++) begin
        if (b % 8 < 4) begin
          if (b < 32)
            buffer_half0_wdata[8*b + i] = first_hold[36*(2*(b%8) + i/4) + 4*(b/8) + i%4];
          else
            buffer_half1_wdata[8*(b-32) + i] = first_hold[36*(2*(b%8) + i/4) + 4*(b/8) + i%4];
        end else begin
          if (b < 32)
            buffer_half0_wdata[8*b + i] = half[40*(2*(b%8-4) + i/4) + 4*(b/8) + i%4];
          else
            buffer_half1_wdata[8*(b-32) + i] = half[40*(2*(b%8-4) + i/4) + 4*(b/8) + i%4];
        end
      end
    end
  end

  assign buffer_data_we = e2_valid;
  assign buffer_data_re = e3_valid && e3_read.source == SOURCE_HOST_READ && !e3_incomplete;
  assign buffer_data_slot = e2_valid ? e2_read.slot : e3_read.slot;

  // E3 METADATA ROW
  logic [63:0] meta_raw;
  desc_t       e3_desc;

  assign e3_desc = descriptors[e3_read.desc];

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      for (int i = 0; i < 8; i++) begin
        if (m < 4)
          meta_raw[8*m + i] = first_hold[36*(2*m + i/4) + 32 + i%4];
        else
          meta_raw[8*m + i] = second_meta[4*(2*(m-4) + i/4) + i%4];
      end
    end
  end

  // An incomplete burst keeps zero syndromes, which is also what its log entry shows.
  assign buffer_meta_we = e3_valid;
  assign buffer_meta_slot = e3_read.slot;
  assign buffer_meta_wdata = '{spare: '0,
                               desc: e3_read.desc,
                               rcode: e3_desc.rcode,
                               meta_raw: meta_raw,
                               syndromes: rd_syn_valid && !e3_incomplete ? rd_syn : '0};

  // E3 ZERO TEST
  logic zero;

  always_comb begin
    zero = 1'b1;
    for (int c = 0; c < 2; c++) begin
      if (rd_syn[64*c +: 32] != '0)
        zero = 1'b0;
      if (e3_desc.rcode != RCODE_R4 && rd_syn[64*c + 32 +: 16] != '0)
        zero = 1'b0;
      if (e3_desc.rcode == RCODE_R8 && rd_syn[64*c + 48 +: 16] != '0)
        zero = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    e4_zero <= zero;
  end

  // E3 FIELD EXTRACTION
  logic [15:0] tag;
  logic [15:0] key;
  logic [31:0] dir;

  mdp_fields u_fields (
    .desc       (e3_desc.layout),
    .word_in    (meta_raw),
    .tag_out    (tag),
    .key_out    (key),
    .dir_out    (dir),
    .tag_in     ('0),
    .key_in     ('0),
    .dir_in     ('0),
    .word_out   (),
    .field_mask ()
  );

  always_ff @(posedge clk) begin
    if (e3_valid) begin
      bypass_tag <= tag;
      bypass_key <= key;
      bypass_dir <= dir;
    end
  end

  // POISON COMPARE
  // Per-symbol differences are registered for each half and counted in the next
  // cycle; the two counts meet in E4.
  logic [39:0] first_differs;        // symbol (d, p) at 4d+p
  logic [39:0] second_differs;       // symbol (d, p+4) at 4d+p
  logic [39:0] differs;
  logic [1:0]  rcode_now;
  logic [1:0]  first_count [2];
  logic [1:0]  second_count [2];
  logic        poison;

  assign rcode_now = e1_valid ? descriptors[e1_read.desc].rcode : descriptors[e2_read.desc].rcode;

  function automatic logic [319:0] poison_half(input logic [1:0] rcode, input bit second);
    logic [639:0] burst;
    case (rcode)
      RCODE_R8: burst = POISON_R8;
      RCODE_R6: burst = POISON_R6;
      default:  burst = POISON_R4;
    endcase
    return second ? burst[639:320] : burst[319:0];
  endfunction

  always_comb begin
    logic [319:0] reference;
    reference = poison_half(rcode_now, !e1_valid);
    for (int d = 0; d < 10; d++) begin
      for (int p = 0; p < 4; p++) begin
        differs[4*d + p] = 1'b0;
        for (int i = 0; i < 8; i++)
          if (half[40*(2*p + i/4) + 4*d + i%4] != reference[40*(2*p + i/4) + 4*d + i%4])
            differs[4*d + p] = 1'b1;
        if (mark_valid && mark_device == 4'(d))
          differs[4*d + p] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (e1_valid)
      first_differs <= differs;
    if (e2_valid)
      second_differs <= differs;
  end

  // Count of set flags in one codeword, saturated at 3, summed as a balanced tree.
  function automatic logic [1:0] count_codeword(input logic [39:0] flags, input int codeword);
    logic [1:0] count [20];
    logic [2:0] sum;
    int         width;
    for (int d = 0; d < 10; d++)
      for (int k = 0; k < 2; k++)
        count[2*d + k] = {1'b0, flags[4*d + codeword + 2*k]};
    width = 20;
    while (width > 1) begin
      for (int i = 0; i < width / 2; i++) begin
        sum = 3'(count[2*i]) + 3'(count[2*i + 1]);
        count[i] = sum > 3'd3 ? 2'd3 : sum[1:0];
      end
      if (width % 2 == 1)
        count[width / 2] = count[width - 1];
      width = (width + 1) / 2;
    end
    return count[0];
  endfunction

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      first_count[c] <= count_codeword(first_differs, c);
      second_count[c] <= count_codeword(second_differs, c);
    end
  end

  assign poison = 3'(first_count[0]) + 3'(second_count[0]) <= 3'd2
               && 3'(first_count[1]) + 3'(second_count[1]) <= 3'd2;

  // LINE INFO READ
  // Host reads fetch their ID and address from the write buffer in E1, or in E2 when the
  // W1 read takes the port; W1 reads are at least two cycles apart.
  logic info_pending;
  logic info_loaded;

  assign info_request = (e1_valid && e1_read.source == SOURCE_HOST_READ) || info_pending;
  assign info_slot = info_pending ? e2_read.slot : e1_read.slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_pending <= 1'b0;
      info_loaded <= 1'b0;
    end else begin
      info_pending <= e1_valid && e1_read.source == SOURCE_HOST_READ && !info_grant;
      info_loaded <= info_request && info_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (info_loaded) begin
      bypass_id <= info_id;
      bypass_addr <= info_addr;
    end
  end

  // E4 ROUTE
  logic failed;
  logic candidate;

  assign failed = e4_incomplete || poison;
  assign candidate = e4_valid && e4_read.source == SOURCE_HOST_READ && e4_zero && !failed;
  assign bypass_load = candidate && response_free;
  assign bypass_status = mark_valid && descriptors[e4_read.desc].rcode == RCODE_R4 ? STATUS_NO_CHECK : STATUS_CLEAN;
  assign e4_slot = e4_read.slot;

  assign retry_valid = e4_valid && failed && !e4_read.attempt;
  assign buffered_valid = e4_valid && !bypass_load && !retry_valid;
  assign buffered_source = e4_read.source;
  assign buffered_correct = !e4_zero && !failed;
  assign buffered_failed = failed;

  assign bypass_capture = bypass_load;
  assign bypass_entry = {64'd0,
                         6'd0,
                         e4_read.slot,
                         mark_device,
                         mark_valid,
                         e4_read.desc,
                         SOURCE_HOST_READ,
                         bypass_status,
                         bypass_id,
                         bypass_addr};

  // RETRY DRAIN
  // Reads stop, every requested read must have been commanded, no read command for 64
  // cycles and no DFI data for 2; then the FIFO is emptied as incomplete reads.
  logic [6:0] uncommanded;
  logic [6:0] quiet;
  logic [1:0] idle;
  logic       drained;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uncommanded <= '0;
      quiet <= '0;
      idle <= '0;
    end else begin
      uncommanded <= uncommanded + 7'(read_requested) - 7'(cmd_read && active);
      if (cmd_read)
        quiet <= '0;
      else if (quiet != 7'd64)
        quiet <= quiet + 7'd1;
      if (pin_valid)
        idle <= '0;
      else if (idle != 2'd2)
        idle <= idle + 2'd1;
    end
  end

  assign drained = uncommanded == '0 && quiet == 7'd64 && idle == 2'd2 && !open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_hold <= 1'b0;
      flushing <= 1'b0;
    end else begin
      if (retry_hold && drained && !flushing)
        flushing <= 1'b1;
      if (flushing && fifo_empty) begin
        flushing <= 1'b0;
        retry_hold <= 1'b0;
      end
      if (retry_valid || late_retry)
        retry_hold <= 1'b1;
    end
  end

endmodule
