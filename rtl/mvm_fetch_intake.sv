module mvm_fetch_intake (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [3:0]   shift_enable,
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [127:0] src_data,
  input  logic         stripe_start,
  input  logic [6:0]   cfg_src_words,
  input  logic [9:0]   cfg_src_rows,
  input  logic [10:0]  release_row,
  input  logic [7:0]   write_allowed,
  output logic [7:0]   write_enable,
  output logic [7:0]   write_address [2],
  output logic [123:0] write_data [2],
  output logic [10:0]  rows_stored,
  output logic         taking
);

  localparam int BUFFER_WORDS = 4;

  logic       running;
  logic       ready;
  logic [9:0] accept_row;
  logic [5:0] accept_word;
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;

  logic [123:0] buffer_data [BUFFER_WORDS];
  logic [2:0]   buffer_bank [BUFFER_WORDS];
  logic [7:0]   buffer_address [BUFFER_WORDS];
  logic         buffer_row_end [BUFFER_WORDS];

  // reset and stripe start, registered here so that neither net spans the
  // die; src_ready alone takes the reset itself, as the port requires, and a
  // beat taken inside in the cycle before this copy rises is cleared with the
  // rest of the intake
  logic local_reset;
  logic start;

  logic reset_clk;
  mvm_clock_gate #(.GROUP(0)) u_reset_gate (
    .clk          (clk),
    .enable       (1'b1),
    .scan_en      (scan_en),
    .shift_enable (shift_enable),
    .gated_clk    (reset_clk)
  );

  always_ff @(posedge reset_clk) begin
    local_reset <= reset;
    start <= stripe_start;
  end

  // port
  logic accept;
  assign src_ready = ready & ~reset;
  assign taking = running;
  assign accept = src_valid & ready & ~local_reset;

  // stream position
  logic       last_word;
  logic       last_row;
  logic [2:0] accept_bank;
  assign last_word = accept_word == cfg_src_words[5:0] - 6'd1;
  assign last_row = accept_row == cfg_src_rows - 10'd1;
  assign accept_bank = accept_word[2:0] + {accept_row[1:0], 1'b0};

  // drain in stream order, up to two words a cycle, into banks that no read
  // holds; the banks of the two oldest words and the words that feed each
  // write port are registered one-hot, so the late write_allowed meets only
  // an AND-OR on its way back to the macros
  logic [1:0] head_second;
  logic [7:0] first_target;
  logic [7:0] second_target;
  logic [3:0] port_select [2];
  logic       drain_first;
  logic       drain_second;

  assign head_second = head + 2'd1;
  assign drain_first = |(first_target & write_allowed);
  assign drain_second = drain_first & |(second_target & write_allowed);
  assign write_enable = write_allowed & (first_target | (second_target & {8{drain_first}}));

  // even banks take port 0 and odd banks port 1
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      write_data[p] = '0;
      write_address[p] = '0;
      for (int i = 0; i < BUFFER_WORDS; i++) begin
        write_data[p] = write_data[p] | ({124{port_select[p][i]}} & buffer_data[i]);
        write_address[p] = write_address[p] | ({8{port_select[p][i]}} & buffer_address[i]);
      end
    end
  end

  // rows complete in the banks
  logic        done_first;
  logic        done_second;
  logic [10:0] rows_stored_one;
  logic [10:0] rows_stored_two;
  logic [10:0] rows_stored_next;

  assign done_first = drain_first & buffer_row_end[head];
  assign done_second = drain_second & buffer_row_end[head_second];
  assign rows_stored_one = rows_stored + 11'd1;
  assign rows_stored_two = rows_stored + 11'd2;

  // the drain decision depends on write_allowed, which comes late from the
  // banks, so every sum is formed for each drain count beforehand
  always_comb begin
    if (done_first & done_second) begin
      rows_stored_next = rows_stored_two;
    end else if (done_first | done_second) begin
      rows_stored_next = rows_stored_one;
    end else begin
      rows_stored_next = rows_stored;
    end
  end

  // flow control for the next cycle
  logic       running_next;
  logic [2:0] count_kept;
  logic [2:0] count_next;
  logic [1:0] head_next;
  logic       row_open;
  logic       next_row_open;
  logic       room_next;
  logic       ready_next;

  assign running_next = running & ~(accept & last_word & last_row);
  assign count_kept = count + {2'b00, accept};
  assign row_open = {2'b00, accept_row} < {1'b0, release_row} + 12'd32;
  assign next_row_open = {2'b00, accept_row} + 12'd1 < {1'b0, release_row} + 12'd32;

  always_comb begin
    if (drain_second) begin
      count_next = count_kept - 3'd2;
      head_next = head + 2'd2;
    end else if (drain_first) begin
      count_next = count_kept - 3'd1;
      head_next = head + 2'd1;
    end else begin
      count_next = count_kept;
      head_next = head;
    end
  end

  always_comb begin
    if (drain_second) begin
      room_next = count_kept < 3'd6;
    end else if (drain_first) begin
      room_next = count_kept < 3'd5;
    end else begin
      room_next = count_kept < 3'd4;
    end
  end

  assign ready_next = running_next
                    & room_next
                    & ((accept & last_word) ? next_row_open : row_open);

  // drain targets for the next cycle, with the word taken now in place
  logic [2:0] bank_after [BUFFER_WORDS];
  logic [1:0] head_second_next;
  logic [2:0] bank_first_next;
  logic [2:0] bank_second_next;
  logic [7:0] first_target_next;
  logic [7:0] second_target_next;
  logic [3:0] port_select_next [2];

  always_comb begin
    for (int i = 0; i < BUFFER_WORDS; i++) begin
      bank_after[i] = (accept & (tail == 2'(i))) ? accept_bank : buffer_bank[i];
    end
  end

  assign head_second_next = head_next + 2'd1;
  assign bank_first_next = bank_after[head_next];
  assign bank_second_next = bank_after[head_second_next];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      first_target_next[b] = (count_next != 3'd0) & (bank_first_next == 3'(b));
      second_target_next[b] = (count_next > 3'd1)
                            & (bank_second_next[0] != bank_first_next[0])
                            & (bank_second_next == 3'(b));
    end
    for (int i = 0; i < BUFFER_WORDS; i++) begin
      port_select_next[0][i] = bank_first_next[0] ? (head_second_next == 2'(i)) : (head_next == 2'(i));
      port_select_next[1][i] = bank_first_next[0] ? (head_next == 2'(i)) : (head_second_next == 2'(i));
    end
  end

  logic control_clk;
  mvm_clock_gate #(.GROUP(1)) u_control_gate (
    .clk          (clk),
    .enable       (1'b1),
    .scan_en      (scan_en),
    .shift_enable (shift_enable),
    .gated_clk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (local_reset | start) begin
      running <= ~local_reset;
      ready <= 1'b0;
      accept_row <= '0;
      accept_word <= '0;
      head <= '0;
      tail <= '0;
      count <= '0;
      rows_stored <= '0;
      first_target <= '0;
      second_target <= '0;
      port_select[0] <= 4'b0001;
      port_select[1] <= 4'b0010;
    end else begin
      first_target <= first_target_next;
      second_target <= second_target_next;
      port_select[0] <= port_select_next[0];
      port_select[1] <= port_select_next[1];
      running <= running_next;
      ready <= ready_next;
      if (accept) begin
        tail <= tail + 2'd1;
        if (last_word) begin
          accept_word <= '0;
          accept_row <= accept_row + 10'd1;
        end else begin
          accept_word <= accept_word + 6'd1;
        end
      end
      head <= head_next;
      count <= count_next;
      rows_stored <= rows_stored_next;
    end
  end

  // write buffer
  for (genvar i = 0; i < BUFFER_WORDS; i++) begin : word
    logic word_clk;
    mvm_clock_gate #(.GROUP(i)) u_word_gate (
      .clk          (clk),
      .enable       (accept & (tail == 2'(i))),
      .scan_en      (scan_en),
      .shift_enable (shift_enable),
      .gated_clk    (word_clk)
    );

    logic [123:0] data;
    logic [2:0]   bank;
    logic [7:0]   address;
    logic         row_end;

    always_ff @(posedge word_clk) begin
      data <= {src_data[125:64], src_data[61:0]};
      bank <= accept_bank;
      address <= {accept_row[4:0], accept_word[5:3]};
      row_end <= last_word;
    end

    assign buffer_data[i] = data;
    assign buffer_bank[i] = bank;
    assign buffer_address[i] = address;
    assign buffer_row_end[i] = row_end;
  end

endmodule
