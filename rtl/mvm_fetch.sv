module mvm_fetch
  import mvm_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [3:0]            shift_enable,
  input  logic                  src_valid,
  output logic                  src_ready,
  output logic                  src_taking,
  input  logic [127:0]          src_data,
  input  logic                  stripe_start,
  input  logic [9:0]            cfg_stripe_x0,
  input  logic [6:0]            cfg_src_words,
  input  logic [9:0]            cfg_src_rows,
  input  logic [5:0]            cfg_enable,
  input  logic [59:0]           cfg_foot,
  input  logic [59:0]           cfg_col_first,
  input  logic [59:0]           cfg_col_last,
  input  logic [59:0]           cfg_rows,
  input  logic                  pipe_hold,
  output logic [LANES-1:0]      issue_valid,
  output logic [LANES*5-1:0]    issue_key,
  output logic [LANES*13-1:0]   issue_mvx,
  output logic [LANES*13-1:0]   issue_mvy,
  output logic [LANES*7-1:0]    issue_width,
  output logic [LANES*7-1:0]    issue_height,
  output logic                  issue_end,
  output logic [BLOCK_BITS-1:0] issue_block
);

  // pipe_hold stops only the issue side; the walker stops when the issue
  // queue is short of room for what it has read
  logic stall;

  // source rows and block row choice
  logic        take;
  logic        walker_busy;
  logic [9:0]  walker_first_row;
  logic        setup_done;
  logic        pick_valid;
  logic        pick_final;
  logic [9:0]  pick_last_row;
  logic [2:0]  pick_rendition;
  logic [12:0] pick_x_first;
  logic [9:0]  pick_foot;
  logic [9:0]  pick_col_first;
  logic [9:0]  pick_col_last;
  logic        pick_single_column;
  logic [9:0]  pick_row;
  logic [9:0]  pick_first_row;
  logic [6:0]  pick_top_height;
  logic [6:0]  pick_bottom_height;
  logic        pick_single_row;
  logic        pick_empty_row;
  logic [10:0] release_row;

  mvm_fetch_rows u_rows (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .shift_enable       (shift_enable),
    .stripe_start       (stripe_start),
    .cfg_stripe_x0      (cfg_stripe_x0),
    .cfg_src_rows       (cfg_src_rows),
    .cfg_enable         (cfg_enable),
    .cfg_foot           (cfg_foot),
    .cfg_col_first      (cfg_col_first),
    .cfg_col_last       (cfg_col_last),
    .cfg_rows           (cfg_rows),
    .take               (take),
    .walker_busy        (walker_busy),
    .walker_first_row   (walker_first_row),
    .setup_done         (setup_done),
    .pick_valid         (pick_valid),
    .pick_final         (pick_final),
    .pick_last_row      (pick_last_row),
    .pick_rendition     (pick_rendition),
    .pick_x_first       (pick_x_first),
    .pick_foot          (pick_foot),
    .pick_col_first     (pick_col_first),
    .pick_col_last      (pick_col_last),
    .pick_single_column (pick_single_column),
    .pick_row           (pick_row),
    .pick_first_row     (pick_first_row),
    .pick_top_height    (pick_top_height),
    .pick_bottom_height (pick_bottom_height),
    .pick_single_row    (pick_single_row),
    .pick_empty_row     (pick_empty_row),
    .release_row        (release_row)
  );

  // stream intake
  logic [7:0]   write_allowed;
  logic [7:0]   write_enable;
  logic [7:0]   write_address [2];
  logic [123:0] write_data [2];
  logic [10:0]  rows_stored;

  mvm_fetch_intake u_intake (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .shift_enable  (shift_enable),
    .src_valid     (src_valid),
    .src_ready     (src_ready),
    .src_data      (src_data),
    .stripe_start  (stripe_start),
    .cfg_src_words (cfg_src_words),
    .cfg_src_rows  (cfg_src_rows),
    .release_row   (release_row),
    .write_allowed (write_allowed),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .rows_stored   (rows_stored),
    .taking        (src_taking)
  );

  // walker
  logic                  may_push;
  logic                  read_take;
  logic                  read_words;
  logic                  read_second;
  logic [2:0]            read_bank;
  logic [7:0]            read_address_first;
  logic [7:0]            read_address_second;
  logic [3:0]            read_mask;
  logic [27:0]           read_width;
  logic [6:0]            read_height;
  logic                  read_end;
  logic                  read_first;
  logic [BLOCK_BITS-1:0] read_block;

  mvm_fetch_walker u_walker (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .shift_enable        (shift_enable),
    .hold                (stall),
    .stripe_start        (stripe_start),
    .setup_done          (setup_done),
    .pick_valid          (pick_valid),
    .pick_final          (pick_final),
    .pick_last_row       (pick_last_row),
    .pick_rendition      (pick_rendition),
    .pick_x_first        (pick_x_first),
    .pick_foot           (pick_foot),
    .pick_col_first      (pick_col_first),
    .pick_col_last       (pick_col_last),
    .pick_single_column  (pick_single_column),
    .pick_row            (pick_row),
    .pick_first_row      (pick_first_row),
    .pick_top_height     (pick_top_height),
    .pick_bottom_height  (pick_bottom_height),
    .pick_single_row     (pick_single_row),
    .pick_empty_row      (pick_empty_row),
    .rows_stored         (rows_stored),
    .may_push            (may_push),
    .take                (take),
    .busy                (walker_busy),
    .first_row           (walker_first_row),
    .read_take           (read_take),
    .read_words          (read_words),
    .read_second         (read_second),
    .read_bank           (read_bank),
    .read_address_first  (read_address_first),
    .read_address_second (read_address_second),
    .read_mask           (read_mask),
    .read_width          (read_width),
    .read_height         (read_height),
    .read_end            (read_end),
    .read_first          (read_first),
    .read_block          (read_block)
  );

  // banks, with their own copy of the reset
  logic [123:0] bank_data [8];
  logic         bank_reset;

  logic bank_reset_clk;
  mvm_clock_gate #(.GROUP(3)) u_bank_reset_gate (
    .clk          (clk),
    .enable       (1'b1),
    .scan_en      (scan_en),
    .shift_enable (shift_enable),
    .gated_clk    (bank_reset_clk)
  );

  always_ff @(posedge bank_reset_clk) begin
    bank_reset <= reset;
  end

  for (genvar b = 0; b < 8; b++) begin : bank
    logic         first;
    logic         second;
    logic         allowed;
    logic [123:0] data;
    logic [7:0]   address;
    logic [123:0] write_word;
    assign write_allowed[b] = allowed;
    assign bank_data[b] = data;
    assign address = write_address[b % 2];
    assign write_word = write_data[b % 2];
    assign first = read_take & read_words & (read_bank == 3'(b));
    assign second = read_take & read_second & (read_bank + 3'd1 == 3'(b));

    mvm_bank_ram #(.GROUP(b % 4)) u_bank (
      .clk               (clk),
      .reset             (bank_reset),
      .scan_en           (scan_en),
      .shift_enable      (shift_enable),
      .read_next         (first | second),
      .read_address_next (first ? read_address_first : read_address_second),
      .write_enable      (write_enable[b]),
      .write_address     (address),
      .write_data        (write_word),
      .write_allowed     (allowed),
      .read_data         (data)
    );
  end

  // entry select
  logic        select_valid;
  logic        select_end;
  logic [3:0]  select_real;
  logic [61:0] select_entry [4];
  logic [27:0] select_width;
  logic [6:0]  select_height;
  logic [2:0]  a_slots;
  logic [2:0]  m_slots;
  logic [2:0]  o_slots;
  logic        a_valid;

  mvm_fetch_select u_select (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .shift_enable  (shift_enable),
    .read_take     (read_take),
    .read_words    (read_words),
    .read_second   (read_second),
    .read_bank     (read_bank),
    .read_mask     (read_mask),
    .read_width    (read_width),
    .read_height   (read_height),
    .read_end      (read_end),
    .bank_data     (bank_data),
    .select_valid  (select_valid),
    .select_end    (select_end),
    .select_real   (select_real),
    .select_entry  (select_entry),
    .select_width  (select_width),
    .select_height (select_height),
    .a_slots       (a_slots),
    .m_slots       (m_slots),
    .o_slots       (o_slots),
    .a_valid       (a_valid)
  );

  // issue queue and issue stage
  mvm_fetch_issue #(.LANES(LANES)) u_issue (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .shift_enable  (shift_enable),
    .pipe_hold     (pipe_hold),
    .select_valid  (select_valid),
    .select_end    (select_end),
    .select_real   (select_real),
    .select_entry  (select_entry),
    .select_width  (select_width),
    .select_height (select_height),
    .a_valid       (a_valid),
    .a_slots       (a_slots),
    .m_slots       (m_slots),
    .o_slots       (o_slots),
    .read_taken    (read_take),
    .push_valid    (read_take & read_first),
    .push_block    (read_block),
    .stall         (stall),
    .may_push      (may_push),
    .issue_valid   (issue_valid),
    .issue_key     (issue_key),
    .issue_mvx     (issue_mvx),
    .issue_mvy     (issue_mvy),
    .issue_width   (issue_width),
    .issue_height  (issue_height),
    .issue_end     (issue_end),
    .issue_block   (issue_block)
  );

endmodule
