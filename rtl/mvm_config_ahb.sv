module mvm_config_ahb
  import mvm_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                              clk,
  input  logic                              reset,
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
  output logic [COLUMN_BITS-1:0]            stripe_x0,
  output logic [6:0]                        src_words,
  output logic [ROW_BITS-1:0]               src_rows,
  output logic [15:0]                       var_thresh,
  output logic [RENDITIONS-1:0]             rend_enable,
  output logic [RENDITIONS*FOOT_BITS-1:0]   rend_foot,
  output logic [RENDITIONS*COLUMN_BITS-1:0] rend_col_first,
  output logic [RENDITIONS*COLUMN_BITS-1:0] rend_col_last,
  output logic [RENDITIONS*ROW_BITS-1:0]    rend_rows,
  output logic [RENDITIONS*16-1:0]          rend_scale,
  output logic                              check_start,
  input  logic                              check_finished,
  input  logic                              check_passed,
  output logic                              run_req,
  output logic                              snap_req,
  input  logic                              vclk_running,
  input  logic                              vclk_done,
  input  logic                              vclk_aborted,
  input  logic                              vclk_snap_ack,
  input  logic [31:0]                       vclk_snap_contrib,
  input  logic [31:0]                       vclk_snap_overflow,
  input  logic [31:0]                       vclk_snap_records
);

  localparam logic [31:0] ID_VALUE = 32'h4D564D00 + 32'(LANES);

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_STRIPE_X0 = 10'h005;
  localparam logic [9:0] ADDR_SRC_WORDS = 10'h006;
  localparam logic [9:0] ADDR_SRC_ROWS = 10'h007;
  localparam logic [9:0] ADDR_VAR_THRESH = 10'h008;
  localparam logic [9:0] ADDR_SNAP_CONTRIB = 10'h009;
  localparam logic [9:0] ADDR_SNAP_OVERFLOW = 10'h00A;
  localparam logic [9:0] ADDR_SNAP_RECORDS = 10'h00B;

  logic        clk_address;
  logic        clk_control;
  logic        clk_stripe;
  logic        clk_snapshot;
  logic        request_valid;
  logic        request_write;
  logic        request_word;
  logic [9:0]  request_address;
  logic        error_second;
  logic        control_wait;
  logic        held_start;
  logic        active;
  logic        first_cycle;
  logic        is_ctrl;
  logic        is_irq_status;
  logic        is_irq_enable;
  logic        is_stripe_x0;
  logic        is_src_words;
  logic        is_src_rows;
  logic        is_var_thresh;
  logic        is_rendition;
  logic [2:0]  rendition_index;
  logic [1:0]  rendition_field;
  logic        config_target;
  logic        busy;
  logic        refuse_now;
  logic        wait_now;
  logic        refuse_held;
  logic        write_now;
  logic        snap_request;
  logic        running_seen;
  logic        done_seen;
  logic        aborted_seen;
  logic        snap_ack_seen;
  logic [1:0]  settle;
  logic        settled;
  logic        busy_flag;
  logic        raise_pending;
  logic        answered;
  logic        cfg_error;
  logic        stripe_aborted;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_set;
  logic [2:0]  irq_clear;
  logic        snap_wait;
  logic        snap_ready;
  logic        snap_accept;
  logic        snap_complete;
  logic        handle_done;
  logic        raise;
  logic [31:0] snap_contrib;
  logic [31:0] snap_overflow;
  logic [31:0] snap_records;
  logic [31:0] status_word;
  logic [31:0] rendition_word;
  logic [FOOT_BITS-1:0]   read_foot;
  logic [COLUMN_BITS-1:0] read_col_first;
  logic [COLUMN_BITS-1:0] read_col_last;
  logic [ROW_BITS-1:0]    read_rows;
  logic [15:0]            read_scale;

  // address phase, no reset, held while the bus waits
  mvm_clock_gate #(.GROUP(3)) u_gate_address (
    .clk          (clk),
    .enable       (ahb_hready),
    .scan_en      (scan_en),
    .shift_enable (shift_enable),
    .gated_clk    (clk_address)
  );

  always_ff @(posedge clk_address) begin
    request_valid <= ahb_hsel & ahb_htrans[1];
    request_write <= ahb_hwrite;
    request_word <= ahb_hsize == 3'b010;
    request_address <= ahb_haddr;
  end

  // decode
  assign is_ctrl = request_address == ADDR_CTRL;
  assign is_irq_status = request_address == ADDR_IRQ_STATUS;
  assign is_irq_enable = request_address == ADDR_IRQ_ENABLE;
  assign is_stripe_x0 = request_address == ADDR_STRIPE_X0;
  assign is_src_words = request_address == ADDR_SRC_WORDS;
  assign is_src_rows = request_address == ADDR_SRC_ROWS;
  assign is_var_thresh = request_address == ADDR_VAR_THRESH;
  assign rendition_index = request_address[4:2];
  assign rendition_field = request_address[1:0];
  assign is_rendition = (request_address[9:5] == 5'b00010) & (rendition_index < 3'(RENDITIONS));
  assign config_target = is_stripe_x0 | is_src_words | is_src_rows | is_var_thresh | is_rendition;

  // data phase
  assign busy = busy_flag | (running_seen & ~answered);
  assign active = request_valid & ~reset;
  assign first_cycle = ~error_second & ~control_wait;
  assign refuse_now = active & first_cycle & (~request_word | (request_write & config_target & busy));
  assign refuse_held = active & control_wait & held_start;
  assign write_now = active & first_cycle & request_word & request_write & ~(busy & (config_target | is_ctrl));
  assign snap_request = active & first_cycle & request_word & request_write & is_ctrl & ahb_hwdata[1];
  assign check_start = write_now & is_ctrl & ahb_hwdata[0];

  // a write to CTRL while busy waits one cycle, because whether it is refused depends on its data
  assign wait_now = active & first_cycle & request_word & request_write & is_ctrl & busy;

  // hreadyout is high while hrst_n is low, and holds a transfer taken in the reset's tail
  assign ahb_hreadyout = ~hrst_n | ~((request_valid & reset) | refuse_now | wait_now | refuse_held);
  assign ahb_hresp = (refuse_now | refuse_held | error_second) & ~reset;

  // read data
  assign status_word = {28'd0, stripe_aborted, snap_ready, cfg_error, busy};

  assign read_foot = rend_foot[rendition_index*FOOT_BITS +: FOOT_BITS];
  assign read_col_first = rend_col_first[rendition_index*COLUMN_BITS +: COLUMN_BITS];
  assign read_col_last = rend_col_last[rendition_index*COLUMN_BITS +: COLUMN_BITS];
  assign read_rows = rend_rows[rendition_index*ROW_BITS +: ROW_BITS];
  assign read_scale = rend_scale[rendition_index*16 +: 16];

  always_comb begin
    case (rendition_field)
      2'd0: rendition_word = {6'd0, read_foot, 15'd0, rend_enable[rendition_index]};
      2'd1: rendition_word = {6'd0, read_col_last, 6'd0, read_col_first};
      2'd2: rendition_word = {22'd0, read_rows};
      default: rendition_word = {16'd0, read_scale};
    endcase
  end

  always_comb begin
    if (is_rendition) begin
      ahb_hrdata = rendition_word;
    end else begin
      case (request_address)
        ADDR_ID: ahb_hrdata = ID_VALUE;
        ADDR_STATUS: ahb_hrdata = status_word;
        ADDR_IRQ_STATUS: ahb_hrdata = {29'd0, irq_status};
        ADDR_IRQ_ENABLE: ahb_hrdata = {29'd0, irq_enable};
        ADDR_STRIPE_X0: ahb_hrdata = {22'd0, stripe_x0};
        ADDR_SRC_WORDS: ahb_hrdata = {25'd0, src_words};
        ADDR_SRC_ROWS: ahb_hrdata = {22'd0, src_rows};
        ADDR_VAR_THRESH: ahb_hrdata = {16'd0, var_thresh};
        ADDR_SNAP_CONTRIB: ahb_hrdata = snap_contrib;
        ADDR_SNAP_OVERFLOW: ahb_hrdata = snap_overflow;
        ADDR_SNAP_RECORDS: ahb_hrdata = snap_records;
        default: ahb_hrdata = '0;
      endcase
    end
  end

  // stripe registers
  mvm_clock_gate #(.GROUP(2)) u_gate_stripe (
    .clk          (clk),
    .enable       (reset | (write_now & (is_stripe_x0 | is_src_words | is_src_rows | is_var_thresh))),
    .scan_en      (scan_en),
    .shift_enable (shift_enable),
    .gated_clk    (clk_stripe)
  );

  always_ff @(posedge clk_stripe) begin
    if (reset) begin
      stripe_x0 <= '0;
      src_words <= '0;
      src_rows <= '0;
      var_thresh <= '0;
    end else begin
      if (is_stripe_x0) begin
        stripe_x0 <= ahb_hwdata[9:0];
      end
      if (is_src_words) begin
        src_words <= ahb_hwdata[6:0];
      end
      if (is_src_rows) begin
        src_rows <= ahb_hwdata[9:0];
      end
      if (is_var_thresh) begin
        var_thresh <= ahb_hwdata[15:0];
      end
    end
  end

  // rendition registers, one gate each
  for (genvar r = 0; r < RENDITIONS; r++) begin : rendition
    logic                   clk_ctrl;
    logic                   clk_cols;
    logic                   clk_rows;
    logic                   clk_scale;
    logic                   selected;
    logic                   enable_q;
    logic [FOOT_BITS-1:0]   foot_q;
    logic [COLUMN_BITS-1:0] col_first_q;
    logic [COLUMN_BITS-1:0] col_last_q;
    logic [ROW_BITS-1:0]    rows_q;
    logic [15:0]            scale_q;

    assign selected = write_now & is_rendition & (rendition_index == 3'(r));
    assign rend_enable[r] = enable_q;
    assign rend_foot[r*FOOT_BITS +: FOOT_BITS] = foot_q;
    assign rend_col_first[r*COLUMN_BITS +: COLUMN_BITS] = col_first_q;
    assign rend_col_last[r*COLUMN_BITS +: COLUMN_BITS] = col_last_q;
    assign rend_rows[r*ROW_BITS +: ROW_BITS] = rows_q;
    assign rend_scale[r*16 +: 16] = scale_q;

    mvm_clock_gate #(.GROUP(r % 4)) u_gate_ctrl (
      .clk          (clk),
      .enable       (reset | (selected & (rendition_field == 2'd0))),
      .scan_en      (scan_en),
      .shift_enable (shift_enable),
      .gated_clk    (clk_ctrl)
    );

    always_ff @(posedge clk_ctrl) begin
      if (reset) begin
        enable_q <= 1'b0;
        foot_q <= '0;
      end else begin
        enable_q <= ahb_hwdata[0];
        foot_q <= ahb_hwdata[25:16];
      end
    end

    mvm_clock_gate #(.GROUP(r % 4)) u_gate_cols (
      .clk          (clk),
      .enable       (reset | (selected & (rendition_field == 2'd1))),
      .scan_en      (scan_en),
      .shift_enable (shift_enable),
      .gated_clk    (clk_cols)
    );

    always_ff @(posedge clk_cols) begin
      if (reset) begin
        col_first_q <= '0;
        col_last_q <= '0;
      end else begin
        col_first_q <= ahb_hwdata[9:0];
        col_last_q <= ahb_hwdata[25:16];
      end
    end

    mvm_clock_gate #(.GROUP(r % 4)) u_gate_rows (
      .clk          (clk),
      .enable       (reset | (selected & (rendition_field == 2'd2))),
      .scan_en      (scan_en),
      .shift_enable (shift_enable),
      .gated_clk    (clk_rows)
    );

    always_ff @(posedge clk_rows) begin
      if (reset) begin
        rows_q <= '0;
      end else begin
        rows_q <= ahb_hwdata[9:0];
      end
    end

    mvm_clock_gate #(.GROUP(r % 4)) u_gate_scale (
      .clk          (clk),
      .enable       (reset | (selected & (rendition_field == 2'd3))),
      .scan_en      (scan_en),
      .shift_enable (shift_enable),
      .gated_clk    (clk_scale)
    );

    always_ff @(posedge clk_scale) begin
      if (reset) begin
        scale_q <= '0;
      end else begin
        scale_q <= ahb_hwdata[15:0];
      end
    end
  end

  // handshake signals from vclk, kept through hrst_n, so that a stripe or a
  // snapshot still open on vclk is seen from the first cycle after the reset
  mvm_sync #(.WIDTH(4), .GROUP(1)) u_sync (
    .clk          (clk),
    .reset        (1'b0),
    .scan_en      (scan_en),
    .shift_enable (shift_enable),
    .async_in     ({vclk_snap_ack, vclk_aborted, vclk_done, vclk_running}),
    .sync_out     ({snap_ack_seen, aborted_seen, done_seen, running_seen})
  );

  // run and snapshot handshakes
  assign handle_done = run_req & done_seen;
  assign raise = raise_pending & settled & ~running_seen & ~done_seen;
  assign snap_accept = snap_request & ~snap_wait;
  assign snap_complete = snap_req & snap_ack_seen;
  assign irq_set = {check_finished & ~check_passed, handle_done & aborted_seen, handle_done & ~aborted_seen};
  assign irq_clear = (write_now & is_irq_status) ? ahb_hwdata[2:0] : 3'd0;
  assign settled = settle[1];

  mvm_clock_gate #(.GROUP(3)) u_gate_control (
    .clk          (clk),
    .enable       (1'b1),
    .scan_en      (scan_en),
    .shift_enable (shift_enable),
    .gated_clk    (clk_control)
  );

  always_ff @(posedge clk_control) begin
    if (reset) begin
      error_second <= 1'b0;
      control_wait <= 1'b0;
      held_start <= 1'b0;
      settle <= '0;
      busy_flag <= 1'b0;
      raise_pending <= 1'b0;
      run_req <= 1'b0;
      answered <= 1'b0;
      cfg_error <= 1'b0;
      stripe_aborted <= 1'b0;
      irq_status <= '0;
      irq_enable <= '0;
      ahb_irq <= 1'b0;
      snap_wait <= 1'b0;
      snap_ready <= 1'b0;
      snap_req <= 1'b0;
    end else begin
      error_second <= refuse_now | refuse_held;
      control_wait <= wait_now;
      if (wait_now) begin
        held_start <= ahb_hwdata[0];
      end
      settle <= {settle[0], 1'b1};

      if (check_start) begin
        busy_flag <= 1'b1;
      end else if ((check_finished & ~check_passed) | handle_done) begin
        busy_flag <= 1'b0;
      end

      if (check_finished) begin
        cfg_error <= ~check_passed;
      end

      if (check_finished & check_passed) begin
        raise_pending <= 1'b1;
      end else if (raise) begin
        raise_pending <= 1'b0;
      end

      if (raise) begin
        run_req <= 1'b1;
      end else if (handle_done) begin
        run_req <= 1'b0;
      end

      if (handle_done) begin
        answered <= 1'b1;
        stripe_aborted <= aborted_seen;
      end else if (~running_seen) begin
        answered <= 1'b0;
      end

      // a bit that is set in the cycle of its write-one-to-clear stays set
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write_now & is_irq_enable) begin
        irq_enable <= ahb_hwdata[2:0];
      end
      ahb_irq <= |(irq_status & irq_enable);

      if (snap_accept) begin
        snap_wait <= 1'b1;
        snap_ready <= 1'b0;
      end else if (snap_complete) begin
        snap_wait <= 1'b0;
        snap_ready <= 1'b1;
      end

      if (snap_wait & ~snap_req & ~snap_ack_seen & settled) begin
        snap_req <= 1'b1;
      end else if (snap_complete) begin
        snap_req <= 1'b0;
      end
    end
  end

  // snapshot copies, taken from the held vclk copies once the acknowledge is seen
  mvm_clock_gate #(.GROUP(0)) u_gate_snapshot (
    .clk          (clk),
    .enable       (reset | snap_complete),
    .scan_en      (scan_en),
    .shift_enable (shift_enable),
    .gated_clk    (clk_snapshot)
  );

  always_ff @(posedge clk_snapshot) begin
    if (reset) begin
      snap_contrib <= '0;
      snap_overflow <= '0;
      snap_records <= '0;
    end else begin
      snap_contrib <= vclk_snap_contrib;
      snap_overflow <= vclk_snap_overflow;
      snap_records <= vclk_snap_records;
    end
  end

endmodule
