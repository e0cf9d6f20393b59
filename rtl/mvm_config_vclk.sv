module mvm_config_vclk
  import mvm_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic [3:0]                        shift_enable,
  input  logic                              run_req,
  input  logic                              snap_req,
  input  logic [COLUMN_BITS-1:0]            stripe_x0,
  input  logic [6:0]                        src_words,
  input  logic [ROW_BITS-1:0]               src_rows,
  input  logic [15:0]                       var_thresh,
  input  logic [RENDITIONS-1:0]             rend_enable,
  input  logic [RENDITIONS*FOOT_BITS-1:0]   rend_foot,
  input  logic [RENDITIONS*COLUMN_BITS-1:0] rend_col_first,
  input  logic [RENDITIONS*COLUMN_BITS-1:0] rend_col_last,
  input  logic [RENDITIONS*ROW_BITS-1:0]    rend_rows,
  input  logic [RENDITIONS*16-1:0]          rend_scale,
  input  logic [2:0]                        count_added,
  input  logic [2:0]                        count_dropped,
  input  logic                              record_sent,
  input  logic                              stripe_done,
  input  logic                              src_taking,
  output logic                              running,
  output logic                              done,
  output logic                              aborted,
  output logic                              snap_ack,
  output logic [31:0]                       snap_contrib,
  output logic [31:0]                       snap_overflow,
  output logic [31:0]                       snap_records,
  output logic                              stripe_start,
  output logic [COLUMN_BITS-1:0]            cfg_stripe_x0,
  output logic [6:0]                        cfg_src_words,
  output logic [ROW_BITS-1:0]               cfg_src_rows,
  output logic [15:0]                       cfg_var_thresh,
  output logic [RENDITIONS-1:0]             cfg_enable,
  output logic [RENDITIONS*FOOT_BITS-1:0]   cfg_foot,
  output logic [RENDITIONS*COLUMN_BITS-1:0] cfg_col_first,
  output logic [RENDITIONS*COLUMN_BITS-1:0] cfg_col_last,
  output logic [RENDITIONS*ROW_BITS-1:0]    cfg_rows,
  output logic [RENDITIONS*16-1:0]          cfg_scale
);

  logic        clk_control;
  logic        clk_stripe;
  logic        clk_contrib;
  logic        clk_overflow;
  logic        clk_records;
  logic        clk_snap_contrib;
  logic        clk_snap_overflow;
  logic        clk_snap_records;
  logic        run_req_seen;
  logic        snap_req_seen;
  logic [1:0]  settle;
  logic        settled;
  logic        armed;
  logic [2:0]  confirm;
  logic        started;
  logic        last_left;
  logic        take;
  logic        snap_take;
  logic [2:0]  added;
  logic [2:0]  dropped;
  logic        sent;
  logic [31:0] count_contrib;
  logic [31:0] count_overflow;
  logic [31:0] count_records;

  mvm_sync #(.WIDTH(2), .GROUP(3)) u_sync (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .shift_enable (shift_enable),
    .async_in     ({snap_req, run_req}),
    .sync_out     ({snap_req_seen, run_req_seen})
  );

  // stripe handshake
  assign settled = settle[1];
  assign take = settled & armed & ~running & run_req_seen;
  assign snap_take = snap_req_seen & ~snap_ack;

  mvm_clock_gate #(.GROUP(2)) u_gate_control (
    .clk          (clk),
    .enable       (1'b1),
    .scan_en      (scan_en),
    .shift_enable (shift_enable),
    .gated_clk    (clk_control)
  );

  always_ff @(posedge clk_control) begin
    if (reset) begin
      settle <= '0;
      armed <= 1'b0;
      confirm <= '0;
      started <= 1'b0;
      last_left <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      aborted <= 1'b0;
      stripe_start <= 1'b0;
      snap_ack <= 1'b0;
      added <= '0;
      dropped <= '0;
      sent <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};

      // a request still high after this domain's reset belongs to a stripe that the reset ended
      if (settled & ~armed & ~running) begin
        if (run_req_seen) begin
          running <= 1'b1;
          aborted <= 1'b1;
        end else begin
          armed <= 1'b1;
        end
      end

      // an hrst_n just after the request can clear the settings while they are taken, so the
      // request must still be seen four cycles later, or the settings are dropped
      stripe_start <= 1'b0;
      if (take) begin
        running <= 1'b1;
        confirm <= 3'd1;
      end else if (confirm != '0) begin
        if (~run_req_seen) begin
          running <= 1'b0;
          confirm <= '0;
        end else if (confirm == 3'd4) begin
          started <= 1'b1;
          stripe_start <= 1'b1;
          confirm <= '0;
        end else begin
          confirm <= confirm + 3'd1;
        end
      end

      // a stripe ends once its last record has left and its last beat has been
      // taken, in either order; src_taking still shows the previous stripe for
      // two cycles after stripe_start, long before any record of this one leaves
      if (started & stripe_done) begin
        last_left <= 1'b1;
      end

      // aborted rises a cycle ahead of done, so hclk never sees done without it
      if (running & ~done & (aborted | (started & (last_left | stripe_done) & ~src_taking))) begin
        done <= 1'b1;
      end

      if (done & ~run_req_seen) begin
        done <= 1'b0;
        running <= 1'b0;
        aborted <= 1'b0;
        started <= 1'b0;
        last_left <= 1'b0;
        armed <= 1'b1;
      end

      snap_ack <= snap_req_seen;
      added <= count_added;
      dropped <= count_dropped;
      sent <= record_sent;
    end
  end

  // the settings clear from a copy of the reset one cycle behind it, so that
  // the reset tree does not reach their two hundred registers; nothing reads
  // them before a stripe starts
  logic clk_settings_reset;
  logic settings_reset;

  mvm_clock_gate #(.GROUP(0)) u_gate_settings_reset (
    .clk          (clk),
    .enable       (1'b1),
    .scan_en      (scan_en),
    .shift_enable (shift_enable),
    .gated_clk    (clk_settings_reset)
  );

  always_ff @(posedge clk_settings_reset) begin
    settings_reset <= reset;
  end

  // settings, held on hclk while the stripe request is high
  mvm_clock_gate #(.GROUP(3)) u_gate_stripe (
    .clk          (clk),
    .enable       (settings_reset | take),
    .scan_en      (scan_en),
    .shift_enable (shift_enable),
    .gated_clk    (clk_stripe)
  );

  always_ff @(posedge clk_stripe) begin
    if (settings_reset) begin
      cfg_stripe_x0 <= '0;
      cfg_src_words <= '0;
      cfg_src_rows <= '0;
      cfg_var_thresh <= '0;
    end else begin
      cfg_stripe_x0 <= stripe_x0;
      cfg_src_words <= src_words;
      cfg_src_rows <= src_rows;
      cfg_var_thresh <= var_thresh;
    end
  end

  for (genvar r = 0; r < RENDITIONS; r++) begin : rendition
    logic                   clk_rendition;
    logic                   enable_q;
    logic [FOOT_BITS-1:0]   foot_q;
    logic [COLUMN_BITS-1:0] col_first_q;
    logic [COLUMN_BITS-1:0] col_last_q;
    logic [ROW_BITS-1:0]    rows_q;
    logic [15:0]            scale_q;

    assign cfg_enable[r] = enable_q;
    assign cfg_foot[r*FOOT_BITS +: FOOT_BITS] = foot_q;
    assign cfg_col_first[r*COLUMN_BITS +: COLUMN_BITS] = col_first_q;
    assign cfg_col_last[r*COLUMN_BITS +: COLUMN_BITS] = col_last_q;
    assign cfg_rows[r*ROW_BITS +: ROW_BITS] = rows_q;
    assign cfg_scale[r*16 +: 16] = scale_q;

    mvm_clock_gate #(.GROUP((r + 2) % 4)) u_gate (
      .clk          (clk),
      .enable       (settings_reset | take),
      .scan_en      (scan_en),
      .shift_enable (shift_enable),
      .gated_clk    (clk_rendition)
    );

    always_ff @(posedge clk_rendition) begin
      if (settings_reset) begin
        enable_q <= 1'b0;
        foot_q <= '0;
        col_first_q <= '0;
        col_last_q <= '0;
        rows_q <= '0;
        scale_q <= '0;
      end else begin
        enable_q <= rend_enable[r];
        foot_q <= rend_foot[r*FOOT_BITS +: FOOT_BITS];
        col_first_q <= rend_col_first[r*COLUMN_BITS +: COLUMN_BITS];
        col_last_q <= rend_col_last[r*COLUMN_BITS +: COLUMN_BITS];
        rows_q <= rend_rows[r*ROW_BITS +: ROW_BITS];
        scale_q <= rend_scale[r*16 +: 16];
      end
    end
  end

  // counters, cleared only by this domain's reset
  mvm_clock_gate #(.GROUP(0)) u_gate_contrib (
    .clk          (clk),
    .enable       (reset | (added != '0)),
    .scan_en      (scan_en),
    .shift_enable (shift_enable),
    .gated_clk    (clk_contrib)
  );

  always_ff @(posedge clk_contrib) begin
    if (reset) begin
      count_contrib <= '0;
    end else begin
      count_contrib <= count_contrib + 32'(added);
    end
  end

  mvm_clock_gate #(.GROUP(1)) u_gate_overflow (
    .clk          (clk),
    .enable       (reset | (dropped != '0)),
    .scan_en      (scan_en),
    .shift_enable (shift_enable),
    .gated_clk    (clk_overflow)
  );

  always_ff @(posedge clk_overflow) begin
    if (reset) begin
      count_overflow <= '0;
    end else begin
      count_overflow <= count_overflow + 32'(dropped);
    end
  end

  mvm_clock_gate #(.GROUP(2)) u_gate_records (
    .clk          (clk),
    .enable       (reset | sent),
    .scan_en      (scan_en),
    .shift_enable (shift_enable),
    .gated_clk    (clk_records)
  );

  always_ff @(posedge clk_records) begin
    if (reset) begin
      count_records <= '0;
    end else begin
      count_records <= count_records + 32'd1;
    end
  end

  // snapshot copies, held until the next request
  mvm_clock_gate #(.GROUP(3)) u_gate_snap_contrib (
    .clk          (clk),
    .enable       (snap_take),
    .scan_en      (scan_en),
    .shift_enable (shift_enable),
    .gated_clk    (clk_snap_contrib)
  );

  always_ff @(posedge clk_snap_contrib) begin
    snap_contrib <= count_contrib;
  end

  mvm_clock_gate #(.GROUP(0)) u_gate_snap_overflow (
    .clk          (clk),
    .enable       (snap_take),
    .scan_en      (scan_en),
    .shift_enable (shift_enable),
    .gated_clk    (clk_snap_overflow)
  );

  always_ff @(posedge clk_snap_overflow) begin
    snap_overflow <= count_overflow;
  end

  mvm_clock_gate #(.GROUP(1)) u_gate_snap_records (
    .clk          (clk),
    .enable       (snap_take),
    .scan_en      (scan_en),
    .shift_enable (shift_enable),
    .gated_clk    (clk_snap_records)
  );

  always_ff @(posedge clk_snap_records) begin
    snap_records <= count_records;
  end

endmodule
