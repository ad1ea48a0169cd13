// Ring-domain registers, group table access and frame counters behind the APB crossing.
module txp_regs #(
  parameter int GROUP_ENTRIES = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Requests from the crossing, held until the next one
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [11:2] req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,

  // Configuration
  output logic [47:0] station,
  output logic [9:0]  thresh_low,
  output logic [9:0]  thresh_high,
  output logic [9:0]  thresh_full,
  output logic        bypass_disable,

  // Group table
  output logic        grp_wr_en,
  output logic [5:0]  grp_wr_index,
  output logic [47:0] grp_wr_addr,
  output logic        grp_wr_valid,
  output logic [5:0]  grp_rd_index,
  input  logic [47:0] grp_rd_addr,     // registered in the table, three cycles after the index
  input  logic        grp_rd_valid,

  // Status and counters
  input  logic [8:0]  occupancy_primary,
  input  logic [9:0]  occupancy_secondary,
  input  logic [18:0] count_inc
);

  localparam int COUNTERS = 19;
  localparam logic [31:0] BLOCK_ID = 32'h5458_5002;

  logic [9:0]  word;
  logic [5:0]  group_index;
  logic        group_region;
  logic        sel_id;
  logic        sel_station_lo;
  logic        sel_station_hi;
  logic        sel_control;
  logic        sel_thresh_low;
  logic        sel_thresh_high;
  logic        sel_thresh_full;
  logic        sel_occupancy;
  logic        sel_groups;
  logic        sel_group;
  logic        sel_group_lo;
  logic        sel_group_hi;
  logic        sel_count;
  logic        writable;
  logic        readable;
  logic        write_accept;
  logic        in_reset;

  logic [31:0] staging;           // low half of the next 48-bit write
  logic        staging_clk;
  logic        station_clk;
  logic        thresh_low_clk;
  logic        thresh_high_clk;
  logic        thresh_full_clk;

  logic [COUNTERS-1:0][31:0] count_value;

  logic [2:0]  response_wait;     // req_valid delayed over the table read-back
  logic        response_clk;
  logic [11:0] read_source;       // registered read decode, one bit per source
  logic [4:0]  read_count;        // registered counter index
  logic        read_error;
  logic [31:0] read_data;

  // ADDRESS DECODE
  assign word = req_addr[11:2];
  assign group_index = {req_addr[9], req_addr[7:3]};
  assign group_region = (req_addr[11:8] == 4'h1) | (req_addr[11:8] == 4'h2);

  assign sel_id = word == 10'h000;
  assign sel_station_lo = word == 10'h001;
  assign sel_station_hi = word == 10'h002;
  assign sel_control = word == 10'h003;
  assign sel_thresh_low = word == 10'h004;
  assign sel_thresh_high = word == 10'h005;
  assign sel_thresh_full = word == 10'h006;
  assign sel_occupancy = word == 10'h007;
  assign sel_groups = word == 10'h008;
  assign sel_group = group_region & (group_index < 6'(GROUP_ENTRIES));
  assign sel_group_lo = sel_group & ~req_addr[2];
  assign sel_group_hi = sel_group & req_addr[2];
  assign sel_count = (req_addr[11:8] == 4'h3) & (req_addr[7:2] < 6'(COUNTERS));

  assign writable = sel_station_lo | sel_station_hi | sel_control | sel_thresh_low | sel_thresh_high | sel_thresh_full
                  | sel_group;
  assign readable = writable | sel_id | sel_occupancy | sel_groups | sel_count;
  assign write_accept = req_valid & req_write & writable;

  // STAGING AND STATION
  // Every gate below also opens during reset. Its flops then see clock edges while rst_n is low, so that a
  // simulation that starts with the reset already low, and gives no falling edge, still clears them.
  assign in_reset = ~rst_n;

  txp_clock_gate u_staging_gate (
    .clk        (clk),
    .enable     (write_accept & (sel_station_lo | sel_group_lo) | in_reset),
    .test_enable(scan_en),
    .gated_clk  (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= '0;
    end else begin
      staging <= req_wdata;
    end
  end

  txp_clock_gate u_station_gate (
    .clk        (clk),
    .enable     (write_accept & sel_station_hi | in_reset),
    .test_enable(scan_en),
    .gated_clk  (station_clk)
  );

  always_ff @(posedge station_clk or negedge rst_n) begin
    if (!rst_n) begin
      station <= '0;
    end else begin
      station <= {req_wdata[15:0], staging};
    end
  end

  // CONTROL
  // An enable flop rather than a gated one, so that the register adds no clock gate to the frozen clock tree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_disable <= 1'b0;
    end else if (write_accept & sel_control) begin
      bypass_disable <= req_wdata[0];
    end
  end

  // THRESHOLDS
  txp_clock_gate u_thresh_low_gate (
    .clk        (clk),
    .enable     (write_accept & sel_thresh_low | in_reset),
    .test_enable(scan_en),
    .gated_clk  (thresh_low_clk)
  );

  always_ff @(posedge thresh_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh_low <= 10'd64;
    end else begin
      thresh_low <= req_wdata[9:0];
    end
  end

  txp_clock_gate u_thresh_high_gate (
    .clk        (clk),
    .enable     (write_accept & sel_thresh_high | in_reset),
    .test_enable(scan_en),
    .gated_clk  (thresh_high_clk)
  );

  always_ff @(posedge thresh_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh_high <= 10'd192;
    end else begin
      thresh_high <= req_wdata[9:0];
    end
  end

  txp_clock_gate u_thresh_full_gate (
    .clk        (clk),
    .enable     (write_accept & sel_thresh_full | in_reset),
    .test_enable(scan_en),
    .gated_clk  (thresh_full_clk)
  );

  always_ff @(posedge thresh_full_clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh_full <= 10'd304;
    end else begin
      thresh_full <= req_wdata[9:0];
    end
  end

  // GROUP TABLE PORT
  // Index, address and valid come straight from the held request and the staging register, which stay put
  // while the write pulse is out and while the read-back is registered.
  assign grp_wr_index = group_index;
  assign grp_wr_addr = {req_wdata[15:0], staging};
  assign grp_wr_valid = req_wdata[31];
  assign grp_rd_index = group_index;

  // COUNTERS
  for (genvar k = 0; k < COUNTERS; k++) begin : g_count
    logic        count_clk;
    logic [31:0] value;

    txp_clock_gate u_gate (
      .clk        (clk),
      .enable     (count_inc[k] | in_reset),
      .test_enable(scan_en),
      .gated_clk  (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count_value[k] = value;
  end

  // READ DATA
  // The read decode of the held request fans out to every source, so it is registered first. The request
  // stays put until its response, which is loaded three edges after the one that samples req_valid,
  // so by then these registers hold the decode of the current request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_source <= '0;
      read_count <= 5'd0;
      read_error <= 1'b0;
    end else begin
      read_source <= {12{~req_write}} & {sel_control, sel_count, sel_group_hi, sel_group_lo, sel_groups,
                                         sel_occupancy, sel_thresh_full, sel_thresh_high, sel_thresh_low,
                                         sel_station_hi, sel_station_lo, sel_id};
      read_count <= req_addr[6:2];
      read_error <= req_write ? ~writable : ~readable;
    end
  end

  assign read_data = ({32{read_source[0]}} & BLOCK_ID)
                   | ({32{read_source[1]}} & station[31:0])
                   | ({32{read_source[2]}} & {16'd0, station[47:32]})
                   | ({32{read_source[3]}} & {22'd0, thresh_low})
                   | ({32{read_source[4]}} & {22'd0, thresh_high})
                   | ({32{read_source[5]}} & {22'd0, thresh_full})
                   | ({32{read_source[6]}} & {6'd0, occupancy_secondary, 7'd0, occupancy_primary})
                   | ({32{read_source[7]}} & 32'(GROUP_ENTRIES))
                   | ({32{read_source[8]}} & grp_rd_addr[31:0])
                   | ({32{read_source[9]}} & {grp_rd_valid, 15'd0, grp_rd_addr[47:32]})
                   | ({32{read_source[10]}} & count_value[read_count])
                   | ({32{read_source[11]}} & {31'd0, bypass_disable});

  // RESPONSE
  // Writes take effect at the edge that samples req_valid. The response is loaded three edges later, once the
  // group table's three-stage read-back of the held index is out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_wait <= 3'd0;
      rsp_valid <= 1'b0;
      grp_wr_en <= 1'b0;
    end else begin
      response_wait <= {response_wait[1:0], req_valid};
      rsp_valid <= response_wait[2];
      grp_wr_en <= write_accept & sel_group_hi;
    end
  end

  txp_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (response_wait[2]),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  // The response register is the crossing's holding register. It has no reset and loads once per request.
  always_ff @(posedge response_clk) begin
    rsp_error <= read_error;
    rsp_rdata <= read_data;
  end

endmodule
