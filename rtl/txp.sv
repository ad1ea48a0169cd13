// Transit path of one ringlet: ingress, transit queues, add port, egress, drop port and registers.
module txp #(
  parameter int GROUP_ENTRIES = 32
) (
  input  logic         ring_clk,
  input  logic         apb_clk,
  input  logic         ring_rst_n,
  input  logic         apb_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,            // stitched by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  // Ring-in
  input  logic         rin_valid,
  input  logic         rin_start,
  input  logic         rin_end,
  input  logic [3:0]   rin_empty,
  input  logic [127:0] rin_data,

  // Ring-out
  output logic         rout_valid,
  output logic         rout_start,
  output logic         rout_end,
  output logic [3:0]   rout_empty,
  output logic [127:0] rout_data,

  // Add
  input  logic         add_valid,
  input  logic         add_start,
  input  logic         add_end,
  input  logic [3:0]   add_empty,
  input  logic [1:0]   add_class,
  input  logic [2:0]   add_grant,
  input  logic [127:0] add_data,
  output logic [1:0]   add_ready,

  // Drop
  output logic         drop_valid,
  output logic         drop_start,
  output logic         drop_end,
  output logic [3:0]   drop_empty,
  output logic         drop_fcs_err,
  output logic [127:0] drop_data,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,          // bits 1:0 are not used
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // RESETS
  logic ring_rst_sync_n;
  logic apb_rst_sync_n;

  // REGISTER ACCESS
  logic         req_valid;
  logic         req_write;
  logic [11:2]  req_addr;
  logic [31:0]  req_wdata;
  logic         rsp_valid;
  logic [31:0]  rsp_rdata;
  logic         rsp_error;

  // CONFIGURATION AND COUNTERS
  logic [47:0]  station;
  logic [9:0]   thresh_low;
  logic [9:0]   thresh_high;
  logic [9:0]   thresh_full;
  logic         grp_wr_en;
  logic [5:0]   grp_wr_index;
  logic [47:0]  grp_wr_addr;
  logic         grp_wr_valid;
  logic [5:0]   grp_rd_index;
  logic [47:0]  grp_rd_addr;
  logic         grp_rd_valid;
  logic [18:0]  count_inc;

  // QUEUE WRITE STREAM
  logic         qw_valid;
  logic         qw_queue;
  logic         qw_start;
  logic         qw_end;
  logic         qw_close;
  logic [3:0]   qw_empty;
  logic [127:0] qw_data;
  logic         admit_primary;
  logic         admit_secondary;

  // BYPASS
  logic         byp_valid;
  logic         byp_start;
  logic         byp_end;
  logic [3:0]   byp_empty;
  logic [127:0] byp_data;
  logic         byp_hold;
  logic         transit_idle;
  logic         add_active;
  logic         bypass_disable;

  // DROP STREAM
  logic         dp_valid;
  logic         dp_start;
  logic         dp_end;
  logic         dp_close;
  logic [3:0]   dp_empty;
  logic [127:0] dp_data;

  // PRIMARY QUEUE
  logic [8:0]   primary_occupancy;
  logic         primary_push;
  logic [7:0]   primary_start;
  logic [6:0]   primary_last;
  logic [1:0]   primary_class;
  logic         primary_pop;
  logic         primary_valid;
  logic [6:0]   primary_head_last;
  logic [3:0]   primary_head_empty;
  logic         select_primary;
  logic         primary_eligible;
  logic [127:0] primary_data;
  logic         primary_head_start;
  logic         primary_head_end;
  logic [3:0]   primary_empty;

  // SECONDARY QUEUE
  logic [9:0]   secondary_occupancy;
  logic         secondary_push;
  logic [8:0]   secondary_start;
  logic [6:0]   secondary_last;
  logic [1:0]   secondary_class;
  logic         secondary_pop;
  logic         secondary_valid;
  logic [6:0]   secondary_head_last;
  logic [3:0]   secondary_head_empty;
  logic         select_secondary;
  logic         secondary_eligible;
  logic [127:0] secondary_data;
  logic         secondary_head_start;
  logic         secondary_head_end;
  logic [3:0]   secondary_empty;

  // ADD GROUPS
  logic         select_add_a;
  logic         select_add_bc;
  logic         start_add_a;
  logic         start_add_bc;
  logic         add_a_eligible;
  logic         add_a_valid;
  logic         add_a_blank;
  logic [127:0] add_a_data;
  logic         add_a_start;
  logic         add_a_end;
  logic [3:0]   add_a_empty;
  logic         add_b_eligible;
  logic         add_c_eligible;
  logic         add_bc_valid;
  logic         add_bc_blank;
  logic [127:0] add_bc_data;
  logic         add_bc_start;
  logic         add_bc_end;
  logic [3:0]   add_bc_empty;

  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  txp_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(ring_rst_sync_n)
  );

  txp_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_n     (apb_rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(apb_rst_sync_n)
  );

  // INGRESS
  txp_ingress #(
    .GROUP_ENTRIES(GROUP_ENTRIES)
  ) u_ingress (
    .clk            (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .scan_en        (scan_en),
    .rin_valid      (rin_valid),
    .rin_start      (rin_start),
    .rin_end        (rin_end),
    .rin_empty      (rin_empty),
    .rin_data       (rin_data),
    .station        (station),
    .grp_wr_en      (grp_wr_en),
    .grp_wr_index   (grp_wr_index),
    .grp_wr_addr    (grp_wr_addr),
    .grp_wr_valid   (grp_wr_valid),
    .grp_rd_index   (grp_rd_index),
    .grp_rd_addr    (grp_rd_addr),
    .grp_rd_valid   (grp_rd_valid),
    .admit_primary  (admit_primary),
    .admit_secondary(admit_secondary),
    .transit_idle   (transit_idle),
    .add_active     (add_active),
    .bypass_disable (bypass_disable),
    .qw_valid       (qw_valid),
    .qw_queue       (qw_queue),
    .qw_start       (qw_start),
    .qw_end         (qw_end),
    .qw_close       (qw_close),
    .qw_empty       (qw_empty),
    .qw_data        (qw_data),
    .byp_valid      (byp_valid),
    .byp_start      (byp_start),
    .byp_end        (byp_end),
    .byp_empty      (byp_empty),
    .byp_data       (byp_data),
    .byp_hold       (byp_hold),
    .dp_valid       (dp_valid),
    .dp_start       (dp_start),
    .dp_end         (dp_end),
    .dp_close       (dp_close),
    .dp_empty       (dp_empty),
    .dp_data        (dp_data),
    .count_inc      (count_inc[12:0])
  );

  // DROP PORT
  txp_drop_port u_drop (
    .clk         (ring_clk),
    .rst_n       (ring_rst_sync_n),
    .scan_en     (scan_en),
    .dp_valid    (dp_valid),
    .dp_start    (dp_start),
    .dp_end      (dp_end),
    .dp_close    (dp_close),
    .dp_empty    (dp_empty),
    .dp_data     (dp_data),
    .drop_valid  (drop_valid),
    .drop_start  (drop_start),
    .drop_end    (drop_end),
    .drop_empty  (drop_empty),
    .drop_fcs_err(drop_fcs_err),
    .drop_data   (drop_data),
    .count_inc   (count_inc[18:17])
  );

  // TRANSIT QUEUES
  txp_queue #(
    .ADDR_BITS(8),
    .QUEUE    (1'b0)
  ) u_primary (
    .clk            (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .scan_en        (scan_en),
    .qw_valid       (qw_valid),
    .qw_queue       (qw_queue),
    .qw_start       (qw_start),
    .qw_end         (qw_end),
    .qw_close       (qw_close),
    .qw_data        (qw_data),
    .admit          (admit_primary),
    .occupancy      (primary_occupancy),
    .desc_push      (primary_push),
    .desc_start     (primary_start),
    .desc_last      (primary_last),
    .desc_class     (primary_class),
    .desc_pop       (primary_pop),
    .desc_valid     (primary_valid),
    .desc_head_last (primary_head_last),
    .desc_head_empty(primary_head_empty),
    .select         (select_primary),
    .eligible       (primary_eligible),
    .head_data      (primary_data),
    .head_start     (primary_head_start),
    .head_end       (primary_head_end),
    .head_empty     (primary_empty)
  );

  txp_queue #(
    .ADDR_BITS(9),
    .QUEUE    (1'b1)
  ) u_secondary (
    .clk            (ring_clk),
    .rst_n          (ring_rst_sync_n),
    .scan_en        (scan_en),
    .qw_valid       (qw_valid),
    .qw_queue       (qw_queue),
    .qw_start       (qw_start),
    .qw_end         (qw_end),
    .qw_close       (qw_close),
    .qw_data        (qw_data),
    .admit          (admit_secondary),
    .occupancy      (secondary_occupancy),
    .desc_push      (secondary_push),
    .desc_start     (secondary_start),
    .desc_last      (secondary_last),
    .desc_class     (secondary_class),
    .desc_pop       (secondary_pop),
    .desc_valid     (secondary_valid),
    .desc_head_last (secondary_head_last),
    .desc_head_empty(secondary_head_empty),
    .select         (select_secondary),
    .eligible       (secondary_eligible),
    .head_data      (secondary_data),
    .head_start     (secondary_head_start),
    .head_end       (secondary_head_end),
    .head_empty     (secondary_empty)
  );

  txp_desc_queue u_desc (
    .clk                 (ring_clk),
    .rst_n               (ring_rst_sync_n),
    .qw_valid            (qw_valid),
    .qw_queue            (qw_queue),
    .qw_end              (qw_end),
    .qw_empty            (qw_empty),
    .primary_push        (primary_push),
    .primary_start       (primary_start),
    .primary_last        (primary_last),
    .primary_class       (primary_class),
    .primary_pop         (primary_pop),
    .primary_valid       (primary_valid),
    .primary_head_last   (primary_head_last),
    .primary_head_empty  (primary_head_empty),
    .secondary_push      (secondary_push),
    .secondary_start     (secondary_start),
    .secondary_last      (secondary_last),
    .secondary_class     (secondary_class),
    .secondary_pop       (secondary_pop),
    .secondary_valid     (secondary_valid),
    .secondary_head_last (secondary_head_last),
    .secondary_head_empty(secondary_head_empty)
  );

  // ADD PORT
  txp_add_port u_add (
    .clk         (ring_clk),
    .rst_n       (ring_rst_sync_n),
    .scan_en     (scan_en),
    .add_valid   (add_valid),
    .add_start   (add_start),
    .add_end     (add_end),
    .add_empty   (add_empty),
    .add_class   (add_class),
    .add_grant   (add_grant),
    .add_data    (add_data),
    .add_ready   (add_ready),
    .select_a    (select_add_a),
    .select_bc   (select_add_bc),
    .start_a     (start_add_a),
    .start_bc    (start_add_bc),
    .a_eligible  (add_a_eligible),
    .a_valid     (add_a_valid),
    .a_blank     (add_a_blank),
    .a_data      (add_a_data),
    .a_start     (add_a_start),
    .a_end       (add_a_end),
    .a_empty     (add_a_empty),
    .b_eligible  (add_b_eligible),
    .c_eligible  (add_c_eligible),
    .bc_valid    (add_bc_valid),
    .bc_blank    (add_bc_blank),
    .bc_data     (add_bc_data),
    .bc_start    (add_bc_start),
    .bc_end      (add_bc_end),
    .bc_empty    (add_bc_empty),
    .count_inc   (count_inc[16])
  );

  // EGRESS
  txp_egress u_egress (
    .clk                (ring_clk),
    .rst_n              (ring_rst_sync_n),
    .scan_en            (scan_en),
    .thresh_low         (thresh_low),
    .thresh_high        (thresh_high),
    .thresh_full        (thresh_full),
    .byp_valid          (byp_valid),
    .byp_start          (byp_start),
    .byp_end            (byp_end),
    .byp_empty          (byp_empty),
    .byp_data           (byp_data),
    .byp_hold           (byp_hold),
    .qw_valid           (qw_valid),
    .transit_idle       (transit_idle),
    .add_active         (add_active),
    .primary_eligible   (primary_eligible),
    .primary_data       (primary_data),
    .primary_start      (primary_head_start),
    .primary_end        (primary_head_end),
    .primary_empty      (primary_empty),
    .primary_occupancy  (primary_occupancy),
    .select_primary     (select_primary),
    .secondary_eligible (secondary_eligible),
    .secondary_data     (secondary_data),
    .secondary_start    (secondary_head_start),
    .secondary_end      (secondary_head_end),
    .secondary_empty    (secondary_empty),
    .secondary_occupancy(secondary_occupancy),
    .select_secondary   (select_secondary),
    .add_a_eligible     (add_a_eligible),
    .add_a_valid        (add_a_valid),
    .add_a_blank        (add_a_blank),
    .add_a_data         (add_a_data),
    .add_a_start        (add_a_start),
    .add_a_end          (add_a_end),
    .add_a_empty        (add_a_empty),
    .add_b_eligible     (add_b_eligible),
    .add_c_eligible     (add_c_eligible),
    .add_bc_valid       (add_bc_valid),
    .add_bc_blank       (add_bc_blank),
    .add_bc_data        (add_bc_data),
    .add_bc_start       (add_bc_start),
    .add_bc_end         (add_bc_end),
    .add_bc_empty       (add_bc_empty),
    .select_add_a       (select_add_a),
    .select_add_bc      (select_add_bc),
    .start_add_a        (start_add_a),
    .start_add_bc       (start_add_bc),
    .rout_valid         (rout_valid),
    .rout_start         (rout_start),
    .rout_end           (rout_end),
    .rout_empty         (rout_empty),
    .rout_data          (rout_data),
    .count_inc          (count_inc[15:13])
  );

  // REGISTERS
  txp_regs #(
    .GROUP_ENTRIES(GROUP_ENTRIES)
  ) u_regs (
    .clk                (ring_clk),
    .rst_n              (ring_rst_sync_n),
    .scan_en            (scan_en),
    .req_valid          (req_valid),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .rsp_valid          (rsp_valid),
    .rsp_rdata          (rsp_rdata),
    .rsp_error          (rsp_error),
    .station            (station),
    .thresh_low         (thresh_low),
    .thresh_high        (thresh_high),
    .thresh_full        (thresh_full),
    .bypass_disable     (bypass_disable),
    .grp_wr_en          (grp_wr_en),
    .grp_wr_index       (grp_wr_index),
    .grp_wr_addr        (grp_wr_addr),
    .grp_wr_valid       (grp_wr_valid),
    .grp_rd_index       (grp_rd_index),
    .grp_rd_addr        (grp_rd_addr),
    .grp_rd_valid       (grp_rd_valid),
    .occupancy_primary  (primary_occupancy),
    .occupancy_secondary(secondary_occupancy),
    .count_inc          (count_inc)
  );

  // APB SLAVE AND CROSSING
  txp_apb u_apb (
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_sync_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_sync_n),
    .scan_en    (scan_en),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr[11:2]),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .req_valid  (req_valid),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .rsp_valid  (rsp_valid),
    .rsp_rdata  (rsp_rdata),
    .rsp_error  (rsp_error)
  );

endmodule
