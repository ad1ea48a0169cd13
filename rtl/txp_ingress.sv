// Ring-in header checks, frame verdicts and routing to bypass, queues and drop.
module txp_ingress #(
  parameter int GROUP_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rin_valid,
  input  logic         rin_start,
  input  logic         rin_end,
  input  logic [3:0]   rin_empty,
  input  logic [127:0] rin_data,

  input  logic [47:0]  station,
  input  logic         grp_wr_en,
  input  logic [5:0]   grp_wr_index,
  input  logic [47:0]  grp_wr_addr,
  input  logic         grp_wr_valid,
  input  logic [5:0]   grp_rd_index,
  output logic [47:0]  grp_rd_addr,
  output logic         grp_rd_valid,

  input  logic         admit_primary,
  input  logic         admit_secondary,
  input  logic         transit_idle,
  input  logic         add_active,
  input  logic         bypass_disable,

  output logic         qw_valid,
  output logic         qw_queue,
  output logic         qw_start,
  output logic         qw_end,
  output logic         qw_close,
  output logic [3:0]   qw_empty,
  output logic [127:0] qw_data,

  output logic         byp_valid,
  output logic         byp_start,
  output logic         byp_end,
  output logic [3:0]   byp_empty,
  output logic [127:0] byp_data,
  output logic         byp_hold,     // bypass-open bit or a bypass word in the verdict stage

  output logic         dp_valid,
  output logic         dp_start,
  output logic         dp_end,
  output logic         dp_close,
  output logic [3:0]   dp_empty,
  output logic [127:0] dp_data,

  output logic [12:0]  count_inc
);

  // HEC TABLES
  localparam logic [15:0] HEC_POLYNOMIAL = 16'h1021;

  function automatic logic [15:0] hec_step(input logic [15:0] state, input logic [127:0] data);
    logic [15:0] next;
    logic        feedback;
    next = state;
    for (int i = 127; i >= 0; i--) begin
      feedback = next[15] ^ data[i];
      next = {next[14:0], 1'b0} ^ (feedback ? HEC_POLYNOMIAL : 16'h0000);
    end
    return next;
  endfunction

  function automatic logic [16 * 128 - 1:0] hec_taps();
    logic [16 * 128 - 1:0] taps;
    logic [15:0] column;
    taps = '0;
    for (int j = 0; j < 128; j++) begin
      column = hec_step(16'h0000, 128'd1 << j);
      for (int i = 0; i < 16; i++) begin
        taps[i * 128 + j] = column[i];
      end
    end
    return taps;
  endfunction

  localparam logic [16 * 128 - 1:0] HEC_TAPS = hec_taps();
  localparam logic [15:0] HEC_INITIAL = hec_step(16'hFFFF, 128'd0);

  // STAGE 0: RING-IN REGISTER
  logic         in_valid;
  logic         in_start;
  logic         in_end;
  logic [3:0]   in_empty;
  logic [127:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
      in_end <= 1'b0;
      in_empty <= 4'd0;
    end else begin
      in_valid <= rin_valid;
      in_start <= rin_start;
      in_end <= rin_end;
      in_empty <= rin_empty;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= rin_data;
  end

  // FRAME TRACKING
  // frame_open is set while the word in stage 1 belongs to a frame that has not ended, so an idle cycle or a new
  // start in stage 0 turns that word into the filler before it moves on.
  logic       frame_open;
  logic [6:0] frame_words;
  logic       word_first;
  logic       word_next;
  logic       close_here;
  logic       close_previous;

  assign word_first = in_valid & in_start;
  assign word_next = in_valid & !in_start & frame_open;
  assign close_here = word_next & !in_end & (frame_words == 7'd100);
  assign close_previous = frame_open & (!in_valid | in_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      frame_words <= 7'd0;
    end else begin
      frame_open <= (word_first | word_next) & !in_end & !close_here;
      if (word_first) begin
        frame_words <= 7'd1;
      end else if (word_next) begin
        frame_words <= frame_words + 7'd1;
      end
    end
  end

  // STAGE 1: HEADER CHECKS
  logic         s1_valid;
  logic         s1_start;
  logic         s1_end;
  logic         s1_fill;
  logic [3:0]   s1_empty;
  logic [127:0] s1_data;
  logic         s1_parity_error;
  logic         s1_source_match;
  logic         s1_dest_match;
  logic         s1_ttl_expired;
  logic [7:0]   s1_ttl_next;
  logic [15:0]  s1_hec;
  logic [15:0]  hec_computed;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      hec_computed[i] = HEC_INITIAL[i] ^ (^(in_data & HEC_TAPS[i * 128 +: 128]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_start <= 1'b0;
      s1_end <= 1'b0;
      s1_fill <= 1'b0;
      s1_empty <= 4'd0;
      s1_parity_error <= 1'b0;
      s1_source_match <= 1'b0;
      s1_dest_match <= 1'b0;
      s1_ttl_expired <= 1'b0;
    end else begin
      s1_valid <= word_first | word_next;
      s1_start <= word_first;
      s1_end <= in_end | close_here;
      s1_fill <= close_here;
      s1_empty <= in_end ? in_empty : 4'd0;
      s1_parity_error <= ~^in_data[119:112];
      s1_source_match <= in_data[63:16] == station;
      s1_dest_match <= in_data[111:64] == station;
      s1_ttl_expired <= in_data[127:121] == 7'd0;
    end
  end

  always_ff @(posedge clk) begin
    s1_data <= in_data;
    s1_ttl_next <= in_data[127:120] - 8'd1;
    s1_hec <= hec_computed;
  end

  // GROUP MATCH
  logic group_hit;

  txp_group_table #(
    .GROUP_ENTRIES (GROUP_ENTRIES)
  ) u_group_table (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .grp_wr_en    (grp_wr_en),
    .grp_wr_index (grp_wr_index),
    .grp_wr_addr  (grp_wr_addr),
    .grp_wr_valid (grp_wr_valid),
    .grp_rd_index (grp_rd_index),
    .grp_rd_addr  (grp_rd_addr),
    .grp_rd_valid (grp_rd_valid),
    .lookup_addr  (in_data[111:64]),
    .lookup_hit   (group_hit)
  );

  // STAGE 2: HEC CHECK AND CLOSE
  logic         s2_valid;
  logic         s2_start;
  logic         s2_end;
  logic         s2_close;
  logic [3:0]   s2_empty;
  logic [127:0] s2_data;
  logic         s2_parity_error;
  logic         s2_hec_error;
  logic         s2_source_match;
  logic         s2_dest_match;
  logic         s2_ttl_expired;
  logic         s2_secondary;
  logic [7:0]   s2_ttl_next;
  logic [15:0]  s2_hec_next;
  logic         fill;
  logic [7:0]   ttl_change;
  logic [15:0]  hec_next;

  assign fill = s1_fill | close_previous;
  assign ttl_change = s1_data[127:120] ^ s1_ttl_next;

  // Only byte 0 changes, so the new HEC is the old one plus the CRC of the difference.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      hec_next[i] = s1_hec[i] ^ (^(ttl_change & HEC_TAPS[i * 128 + 120 +: 8]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_start <= 1'b0;
      s2_end <= 1'b0;
      s2_close <= 1'b0;
      s2_empty <= 4'd0;
      s2_parity_error <= 1'b0;
      s2_hec_error <= 1'b0;
      s2_source_match <= 1'b0;
      s2_dest_match <= 1'b0;
      s2_ttl_expired <= 1'b0;
      s2_secondary <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_start <= s1_start;
      s2_end <= s1_end | close_previous;
      s2_close <= fill;
      s2_empty <= s1_empty;
      s2_parity_error <= s1_parity_error;
      s2_hec_error <= s1_hec != in_data[127:112];
      s2_source_match <= s1_source_match;
      s2_dest_match <= s1_dest_match;
      s2_ttl_expired <= s1_ttl_expired;
      s2_secondary <= s1_data[115];
    end
  end

  always_ff @(posedge clk) begin
    s2_data <= fill ? 128'd0 : s1_data;
    s2_ttl_next <= s1_ttl_next;
    s2_hec_next <= hec_next;
  end

  // VERDICT
  logic head;
  logic bypass_open;
  logic header_good;
  logic verdict_source;
  logic verdict_strip;
  logic verdict_copy;
  logic verdict_forward;
  logic to_ring;
  logic admitted;
  logic go_bypass;
  logic go_queue;
  logic go_full;
  logic go_drop;

  assign head = s2_valid & s2_start;
  assign header_good = !s2_end & !s2_parity_error & !s2_hec_error;
  assign verdict_source = header_good & s2_source_match;
  assign verdict_strip = header_good & !s2_source_match & s2_dest_match;
  assign verdict_copy = header_good & !s2_source_match & !s2_dest_match & group_hit;
  assign verdict_forward = header_good & !s2_source_match & !s2_dest_match & !group_hit;
  assign to_ring = (verdict_copy | verdict_forward) & !s2_ttl_expired;
  assign admitted = s2_secondary ? admit_secondary : admit_primary;
  assign go_bypass = to_ring & bypass_open;
  assign go_queue = to_ring & !bypass_open & admitted;
  assign go_full = to_ring & !bypass_open & !admitted;
  assign go_drop = verdict_strip | verdict_copy;

  // FRAME ROUTE
  logic       frame_drop;
  logic       frame_bypass;
  logic       frame_queue;
  logic       frame_secondary;
  logic [7:0] frame_ttl;
  logic [15:0] frame_hec;
  logic       word_drop;
  logic       word_bypass;
  logic       word_queue;

  assign word_drop = head ? go_drop : s2_valid & frame_drop;
  assign word_bypass = head ? go_bypass : s2_valid & frame_bypass;
  assign word_queue = head ? go_queue : s2_valid & frame_queue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_drop <= 1'b0;
      frame_bypass <= 1'b0;
      frame_queue <= 1'b0;
      frame_secondary <= 1'b0;
    end else if (head) begin
      frame_drop <= go_drop;
      frame_bypass <= go_bypass;
      frame_queue <= go_queue;
      frame_secondary <= s2_secondary;
    end
  end

  always_ff @(posedge clk) begin
    if (head) begin
      frame_ttl <= s2_ttl_next;
      frame_hec <= s2_hec_next;
    end
  end

  // STAGE 3: VERDICT REGISTER
  logic         s3_valid;
  logic         s3_start;
  logic         s3_end;
  logic         s3_close;
  logic         s3_second;
  logic         s3_drop;
  logic         s3_bypass;
  logic         s3_queue;
  logic         s3_secondary;
  logic [3:0]   s3_empty;
  logic [127:0] s3_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_start <= 1'b0;
      s3_end <= 1'b0;
      s3_close <= 1'b0;
      s3_second <= 1'b0;
      s3_drop <= 1'b0;
      s3_bypass <= 1'b0;
      s3_queue <= 1'b0;
      s3_secondary <= 1'b0;
      s3_empty <= 4'd0;
    end else begin
      s3_valid <= s2_valid;
      s3_start <= s2_start;
      s3_end <= s2_end;
      s3_close <= s2_close;
      s3_second <= s2_valid & !s2_start & s3_valid & s3_start;
      s3_drop <= word_drop;
      s3_bypass <= word_bypass;
      s3_queue <= word_queue;
      s3_secondary <= head ? s2_secondary : frame_secondary;
      s3_empty <= s2_empty;
    end
  end

  always_ff @(posedge clk) begin
    s3_data <= s2_data;
  end

  // BYPASS-OPEN BIT
  // Words sent to a queue keep the bit closed until the queue's own transit_idle has seen them, one edge after they
  // leave qw_valid.
  logic bypass_open_next;
  logic queue_quiet;

  assign queue_quiet = transit_idle & !s3_queue & !qw_valid;
  assign bypass_open_next = !add_active & !bypass_disable & !(head & go_queue) & (bypass_open | queue_quiet);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_open <= 1'b0;
      byp_hold <= 1'b0;
    end else begin
      bypass_open <= bypass_open_next;
      byp_hold <= bypass_open_next | word_bypass;
    end
  end

  assign dp_valid = s3_drop;
  assign dp_start = s3_start;
  assign dp_end = s3_end;
  assign dp_close = s3_close;
  assign dp_empty = s3_empty;
  assign dp_data = s3_data;

  // HEADER REWRITE
  // A filler in place of word 1 stays all zero.
  logic [127:0] ring_data;

  always_comb begin
    ring_data = s3_data;
    if (s3_start) begin
      ring_data[127:120] = frame_ttl;
    end
    if (s3_second & !s3_close) begin
      ring_data[127:112] = frame_hec;
    end
  end

  // STAGE 4: QUEUE WRITE AND BYPASS TRANSPORT
  logic queue_clk;
  logic bypass_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qw_valid <= 1'b0;
      qw_queue <= 1'b0;
      qw_start <= 1'b0;
      qw_end <= 1'b0;
      qw_close <= 1'b0;
      qw_empty <= 4'd0;
      byp_valid <= 1'b0;
      byp_start <= 1'b0;
      byp_end <= 1'b0;
      byp_empty <= 4'd0;
    end else begin
      qw_valid <= s3_queue;
      qw_queue <= s3_queue & s3_secondary;
      qw_start <= s3_queue & s3_start;
      qw_end <= s3_queue & s3_end;
      qw_close <= s3_queue & s3_close;
      qw_empty <= s3_queue ? s3_empty : 4'd0;
      byp_valid <= s3_bypass;
      byp_start <= s3_bypass & s3_start;
      byp_end <= s3_bypass & s3_end;
      byp_empty <= s3_bypass ? s3_empty : 4'd0;
    end
  end

  txp_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (s3_queue),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  txp_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (s3_bypass),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge queue_clk) begin
    qw_data <= ring_data;
  end

  always_ff @(posedge bypass_clk) begin
    byp_data <= ring_data;
  end

  // COUNTER PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_inc <= '0;
    end else begin
      count_inc[0] <= head;
      count_inc[1] <= head & s2_end;
      count_inc[2] <= head & !s2_end & s2_parity_error;
      count_inc[3] <= head & !s2_end & !s2_parity_error & s2_hec_error;
      count_inc[4] <= head & verdict_source;
      count_inc[5] <= head & verdict_strip;
      count_inc[6] <= head & verdict_copy;
      count_inc[7] <= head & verdict_forward;
      count_inc[8] <= head & (verdict_copy | verdict_forward) & s2_ttl_expired;
      count_inc[9] <= head & go_full & !s2_secondary;
      count_inc[10] <= head & go_full & s2_secondary;
      count_inc[11] <= head & go_bypass;
      count_inc[12] <= s2_valid & !s2_start & s2_close & (frame_drop | frame_bypass | frame_queue);
    end
  end

endmodule
