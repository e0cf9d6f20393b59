module rysyn_mvm
  import mvm_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         vclk,
  input  logic         vrst_n,
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [127:0] src_data,
  output logic         hint_valid,
  input  logic         hint_ready,
  output logic [127:0] hint_data,
  output logic         hint_last,
  input  logic         ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  // only word registers exist, so haddr[1:0], htrans[0], hburst, hprot and hwdata[31:26] are not read
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_irq,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // the chains are stitched after synthesis
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,
  output logic [3:0]   scan_phase
);

  logic                              hclk_muxed;
  logic                              vreset;
  logic                              hint_reset;
  logic                              hreset;
  logic [3:0]                        ring;
  logic [3:0]                        shift_enable;

  logic                              stripe_start;
  logic [COLUMN_BITS-1:0]            cfg_stripe_x0;
  logic [6:0]                        cfg_src_words;
  logic [ROW_BITS-1:0]               cfg_src_rows;
  logic [RENDITIONS-1:0]             cfg_enable;
  logic [RENDITIONS*FOOT_BITS-1:0]   cfg_foot;
  logic [RENDITIONS*COLUMN_BITS-1:0] cfg_col_first;
  logic [RENDITIONS*COLUMN_BITS-1:0] cfg_col_last;
  logic [RENDITIONS*ROW_BITS-1:0]    cfg_rows;
  logic [15:0]                       cfg_var_thresh;
  logic [RENDITIONS*16-1:0]          cfg_scale;

  logic                              pipe_hold;
  logic [LANES-1:0]                  issue_valid;
  logic [LANES*KEY_BITS-1:0]         issue_key;
  logic [LANES*MV_BITS-1:0]          issue_mvx;
  logic [LANES*MV_BITS-1:0]          issue_mvy;
  logic [LANES*EXTENT_BITS-1:0]      issue_width;
  logic [LANES*EXTENT_BITS-1:0]      issue_height;
  logic                              issue_end;
  logic [BLOCK_BITS-1:0]             issue_block;

  logic [LANES*AREA_BITS-1:0]        lane_area;
  logic [LANES*PRODUCT_BITS-1:0]     lane_sx;
  logic [LANES*PRODUCT_BITS-1:0]     lane_sy;
  logic [LANES*MOMENT_BITS-1:0]      lane_sxx;
  logic [LANES*MOMENT_BITS-1:0]      lane_syy;

  logic                              handoff_valid;
  logic [3:0]                        handoff_used;
  logic                              handoff_overflow;
  logic [BLOCK_BITS-1:0]             handoff_block;
  logic [SLOTS*KEY_BITS-1:0]         handoff_key;
  logic [SLOTS*SUM_AREA_BITS-1:0]    handoff_area;
  logic [SLOTS*SUM_VECTOR_BITS-1:0]  handoff_sx;
  logic [SLOTS*SUM_VECTOR_BITS-1:0]  handoff_sy;
  logic [SLOTS*SUM_MOMENT_BITS-1:0]  handoff_sxx;
  logic [SLOTS*SUM_MOMENT_BITS-1:0]  handoff_syy;
  logic                              handoff_release;
  logic [2:0]                        count_added;
  logic [2:0]                        count_dropped;

  logic                              queue_space;
  logic                              queue_space_next;
  logic                              queue_reserve;
  logic                              record_valid;
  logic [RECORD_BITS-1:0]            record_data;
  logic                              stripe_done;
  logic                              src_taking;
  logic                              record_sent;

  // clocks, resets and shift phases
  mvm_clock_mux u_hclk_mux (
    .clk         (hclk),
    .test_clk    (vclk),
    .test_select (scan_en),
    .clk_out     (hclk_muxed)
  );

  mvm_reset_sync u_vreset_sync (
    .clk   (vclk),
    .rst_n (vrst_n),
    .reset (vreset)
  );

  // hint_valid must fall as vrst_n is asserted, so the hint port has a
  // synchronizer of its own beside the queue, and no reset tree crosses the die
  // to reach it
  mvm_reset_sync u_hint_reset_sync (
    .clk   (vclk),
    .rst_n (vrst_n),
    .reset (hint_reset)
  );

  mvm_reset_sync u_hreset_sync (
    .clk   (hclk_muxed),
    .rst_n (hrst_n),
    .reset (hreset)
  );

  mvm_phase_ring u_phase_ring (
    .clk     (vclk),
    .scan_en (scan_en),
    .ring    (ring)
  );

  assign shift_enable = ring & {4{scan_en}};
  assign scan_phase = shift_enable;
  assign scan_out = '0;

  // data path
  mvm_fetch #(.LANES(LANES)) u_fetch (
    .clk           (vclk),
    .reset         (vreset),
    .scan_en       (scan_en),
    .shift_enable  (shift_enable),
    .src_valid     (src_valid),
    .src_ready     (src_ready),
    .src_taking    (src_taking),
    .src_data      (src_data),
    .stripe_start  (stripe_start),
    .cfg_stripe_x0 (cfg_stripe_x0),
    .cfg_src_words (cfg_src_words),
    .cfg_src_rows  (cfg_src_rows),
    .cfg_enable    (cfg_enable),
    .cfg_foot      (cfg_foot),
    .cfg_col_first (cfg_col_first),
    .cfg_col_last  (cfg_col_last),
    .cfg_rows      (cfg_rows),
    .pipe_hold     (pipe_hold),
    .issue_valid   (issue_valid),
    .issue_key     (issue_key),
    .issue_mvx     (issue_mvx),
    .issue_mvy     (issue_mvy),
    .issue_width   (issue_width),
    .issue_height  (issue_height),
    .issue_end     (issue_end),
    .issue_block   (issue_block)
  );

  for (genvar k = 0; k < LANES; k++) begin : lane
    mvm_lane #(.GROUP(k % 4)) u_lane (
      .clk          (vclk),
      .reset        (vreset),
      .scan_en      (scan_en),
      .shift_enable (shift_enable),
      .pipe_hold    (pipe_hold),
      .issue_valid  (issue_valid[k]),
      .issue_mvx    (issue_mvx[k*MV_BITS +: MV_BITS]),
      .issue_mvy    (issue_mvy[k*MV_BITS +: MV_BITS]),
      .issue_width  (issue_width[k*EXTENT_BITS +: EXTENT_BITS]),
      .issue_height (issue_height[k*EXTENT_BITS +: EXTENT_BITS]),
      .lane_area    (lane_area[k*AREA_BITS +: AREA_BITS]),
      .lane_sx      (lane_sx[k*PRODUCT_BITS +: PRODUCT_BITS]),
      .lane_sy      (lane_sy[k*PRODUCT_BITS +: PRODUCT_BITS]),
      .lane_sxx     (lane_sxx[k*MOMENT_BITS +: MOMENT_BITS]),
      .lane_syy     (lane_syy[k*MOMENT_BITS +: MOMENT_BITS])
    );
  end

  mvm_cluster #(.LANES(LANES)) u_cluster (
    .clk              (vclk),
    .reset            (vreset),
    .scan_en          (scan_en),
    .shift_enable     (shift_enable),
    .issue_valid      (issue_valid),
    .issue_key        (issue_key),
    .issue_end        (issue_end),
    .issue_block      (issue_block),
    .lane_area        (lane_area),
    .lane_sx          (lane_sx),
    .lane_sy          (lane_sy),
    .lane_sxx         (lane_sxx),
    .lane_syy         (lane_syy),
    .pipe_hold        (pipe_hold),
    .handoff_valid    (handoff_valid),
    .handoff_used     (handoff_used),
    .handoff_overflow (handoff_overflow),
    .handoff_block    (handoff_block),
    .handoff_key      (handoff_key),
    .handoff_area     (handoff_area),
    .handoff_sx       (handoff_sx),
    .handoff_sy       (handoff_sy),
    .handoff_sxx      (handoff_sxx),
    .handoff_syy      (handoff_syy),
    .handoff_release  (handoff_release),
    .queue_space_next (queue_space_next),
    .count_added      (count_added),
    .count_dropped    (count_dropped)
  );

  mvm_resolve u_resolve (
    .clk              (vclk),
    .reset            (vreset),
    .scan_en          (scan_en),
    .shift_enable     (shift_enable),
    .handoff_valid    (handoff_valid),
    .handoff_used     (handoff_used),
    .handoff_overflow (handoff_overflow),
    .handoff_block    (handoff_block),
    .handoff_key      (handoff_key),
    .handoff_area     (handoff_area),
    .handoff_sx       (handoff_sx),
    .handoff_sy       (handoff_sy),
    .handoff_sxx      (handoff_sxx),
    .handoff_syy      (handoff_syy),
    .handoff_release  (handoff_release),
    .cfg_var_thresh   (cfg_var_thresh),
    .cfg_scale        (cfg_scale),
    .queue_space      (queue_space),
    .queue_reserve    (queue_reserve),
    .record_valid     (record_valid),
    .record_data      (record_data)
  );

  mvm_queue u_queue (
    .clk              (vclk),
    .reset            (vreset),
    .port_reset       (hint_reset),
    .scan_en          (scan_en),
    .shift_enable     (shift_enable),
    .queue_space      (queue_space),
    .queue_space_next (queue_space_next),
    .queue_reserve    (queue_reserve),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .hint_valid       (hint_valid),
    .hint_ready       (hint_ready),
    .hint_data        (hint_data),
    .hint_last        (hint_last),
    .stripe_done      (stripe_done),
    .record_sent      (record_sent)
  );

  // configuration
  mvm_config #(.LANES(LANES)) u_config (
    .vclk           (vclk),
    .vreset         (vreset),
    .hclk           (hclk_muxed),
    .hreset         (hreset),
    .hrst_n         (hrst_n),
    .scan_en        (scan_en),
    .shift_enable   (shift_enable),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr[11:2]),
    .ahb_htrans     (ahb_htrans[1:1]),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata[25:0]),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_irq        (ahb_irq),
    .count_added    (count_added),
    .count_dropped  (count_dropped),
    .record_sent    (record_sent),
    .stripe_done    (stripe_done),
    .src_taking     (src_taking),
    .stripe_start   (stripe_start),
    .cfg_stripe_x0  (cfg_stripe_x0),
    .cfg_src_words  (cfg_src_words),
    .cfg_src_rows   (cfg_src_rows),
    .cfg_enable     (cfg_enable),
    .cfg_foot       (cfg_foot),
    .cfg_col_first  (cfg_col_first),
    .cfg_col_last   (cfg_col_last),
    .cfg_rows       (cfg_rows),
    .cfg_var_thresh (cfg_var_thresh),
    .cfg_scale      (cfg_scale)
  );

endmodule
