module mvm_config
  import mvm_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                              vclk,
  input  logic                              vreset,
  input  logic                              hclk,
  input  logic                              hreset,
  input  logic                              hrst_n,
  input  logic                              scan_en,
  input  logic [3:0]                        shift_enable,
  input  logic                              ahb_hsel,
  input  logic [11:2]                       ahb_haddr,
  input  logic [1:1]                        ahb_htrans,
  input  logic                              ahb_hwrite,
  input  logic [2:0]                        ahb_hsize,
  input  logic [25:0]                       ahb_hwdata,
  input  logic                              ahb_hready,
  output logic                              ahb_hreadyout,
  output logic                              ahb_hresp,
  output logic [31:0]                       ahb_hrdata,
  output logic                              ahb_irq,
  input  logic [2:0]                        count_added,
  input  logic [2:0]                        count_dropped,
  input  logic                              record_sent,
  input  logic                              stripe_done,
  input  logic                              src_taking,
  output logic                              stripe_start,
  output logic [COLUMN_BITS-1:0]            cfg_stripe_x0,
  output logic [6:0]                        cfg_src_words,
  output logic [ROW_BITS-1:0]               cfg_src_rows,
  output logic [RENDITIONS-1:0]             cfg_enable,
  output logic [RENDITIONS*FOOT_BITS-1:0]   cfg_foot,
  output logic [RENDITIONS*COLUMN_BITS-1:0] cfg_col_first,
  output logic [RENDITIONS*COLUMN_BITS-1:0] cfg_col_last,
  output logic [RENDITIONS*ROW_BITS-1:0]    cfg_rows,
  output logic [15:0]                       cfg_var_thresh,
  output logic [RENDITIONS*16-1:0]          cfg_scale
);

  logic [COLUMN_BITS-1:0]            stripe_x0;
  logic [6:0]                        src_words;
  logic [ROW_BITS-1:0]               src_rows;
  logic [15:0]                       var_thresh;
  logic [RENDITIONS-1:0]             rend_enable;
  logic [RENDITIONS*FOOT_BITS-1:0]   rend_foot;
  logic [RENDITIONS*COLUMN_BITS-1:0] rend_col_first;
  logic [RENDITIONS*COLUMN_BITS-1:0] rend_col_last;
  logic [RENDITIONS*ROW_BITS-1:0]    rend_rows;
  logic [RENDITIONS*16-1:0]          rend_scale;
  logic                              check_start;
  logic                              check_finished;
  logic                              check_passed;
  logic                              run_req;
  logic                              snap_req;
  logic                              running;
  logic                              done;
  logic                              aborted;
  logic                              snap_ack;
  logic [31:0]                       snap_contrib;
  logic [31:0]                       snap_overflow;
  logic [31:0]                       snap_records;

  mvm_config_ahb #(.LANES(LANES)) u_ahb (
    .clk                (hclk),
    .reset              (hreset),
    .hrst_n             (hrst_n),
    .scan_en            (scan_en),
    .shift_enable       (shift_enable),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_irq            (ahb_irq),
    .stripe_x0          (stripe_x0),
    .src_words          (src_words),
    .src_rows           (src_rows),
    .var_thresh         (var_thresh),
    .rend_enable        (rend_enable),
    .rend_foot          (rend_foot),
    .rend_col_first     (rend_col_first),
    .rend_col_last      (rend_col_last),
    .rend_rows          (rend_rows),
    .rend_scale         (rend_scale),
    .check_start        (check_start),
    .check_finished     (check_finished),
    .check_passed       (check_passed),
    .run_req            (run_req),
    .snap_req           (snap_req),
    .vclk_running       (running),
    .vclk_done          (done),
    .vclk_aborted       (aborted),
    .vclk_snap_ack      (snap_ack),
    .vclk_snap_contrib  (snap_contrib),
    .vclk_snap_overflow (snap_overflow),
    .vclk_snap_records  (snap_records)
  );

  mvm_config_check u_check (
    .clk            (hclk),
    .reset          (hreset),
    .scan_en        (scan_en),
    .shift_enable   (shift_enable),
    .start          (check_start),
    .stripe_x0      (stripe_x0),
    .src_words      (src_words),
    .src_rows       (src_rows),
    .rend_enable    (rend_enable),
    .rend_foot      (rend_foot),
    .rend_col_first (rend_col_first),
    .rend_col_last  (rend_col_last),
    .rend_rows      (rend_rows),
    .finished       (check_finished),
    .passed         (check_passed)
  );

  mvm_config_vclk u_vclk (
    .clk            (vclk),
    .reset          (vreset),
    .scan_en        (scan_en),
    .shift_enable   (shift_enable),
    .run_req        (run_req),
    .snap_req       (snap_req),
    .stripe_x0      (stripe_x0),
    .src_words      (src_words),
    .src_rows       (src_rows),
    .var_thresh     (var_thresh),
    .rend_enable    (rend_enable),
    .rend_foot      (rend_foot),
    .rend_col_first (rend_col_first),
    .rend_col_last  (rend_col_last),
    .rend_rows      (rend_rows),
    .rend_scale     (rend_scale),
    .count_added    (count_added),
    .count_dropped  (count_dropped),
    .record_sent    (record_sent),
    .stripe_done    (stripe_done),
    .src_taking     (src_taking),
    .running        (running),
    .done           (done),
    .aborted        (aborted),
    .snap_ack       (snap_ack),
    .snap_contrib   (snap_contrib),
    .snap_overflow  (snap_overflow),
    .snap_records   (snap_records),
    .stripe_start   (stripe_start),
    .cfg_stripe_x0  (cfg_stripe_x0),
    .cfg_src_words  (cfg_src_words),
    .cfg_src_rows   (cfg_src_rows),
    .cfg_var_thresh (cfg_var_thresh),
    .cfg_enable     (cfg_enable),
    .cfg_foot       (cfg_foot),
    .cfg_col_first  (cfg_col_first),
    .cfg_col_last   (cfg_col_last),
    .cfg_rows       (cfg_rows),
    .cfg_scale      (cfg_scale)
  );

endmodule
