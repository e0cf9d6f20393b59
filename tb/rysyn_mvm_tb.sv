`timescale 1ns/1ps

module rysyn_mvm_tb;

  import mvm_model_pkg::*;
  import mvm_stimulus_pkg::*;

  // registers
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h00c;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam bit [11:0] REG_STRIPE_X0 = 12'h014;
  localparam bit [11:0] REG_SRC_WORDS = 12'h018;
  localparam bit [11:0] REG_SRC_ROWS = 12'h01c;
  localparam bit [11:0] REG_VAR_THRESH = 12'h020;
  localparam bit [11:0] REG_SNAP_CONTRIB = 12'h024;
  localparam bit [11:0] REG_SNAP_OVERFLOW = 12'h028;
  localparam bit [11:0] REG_SNAP_RECORDS = 12'h02c;

  localparam bit [31:0] CTRL_START = 32'h1;
  localparam bit [31:0] CTRL_SNAP = 32'h2;
  localparam bit [31:0] STATUS_BUSY = 32'h1;
  localparam bit [31:0] STATUS_CFG_ERROR = 32'h2;
  localparam bit [31:0] STATUS_SNAP_READY = 32'h4;
  localparam bit [31:0] STATUS_ABORTED = 32'h8;
  localparam bit [31:0] IRQ_DONE = 32'h1;
  localparam bit [31:0] IRQ_ABORT = 32'h2;
  localparam bit [31:0] IRQ_REFUSED = 32'h4;

  localparam real HCLK_PERIOD = 2.5;

  // hclk edges from the end of a START write to the end of its check, when the stripe passes to vclk
  localparam int START_CHECK_CYCLES = 21;

  // resets change this long after a clock edge, so the edge's own monitors never see half of the change
  localparam real EDGE_SKEW = 0.05;

  function automatic bit [11:0] rend_register(int r, int index);
    return 12'h100 + 12'(16 * r + 4 * index);
  endfunction

  // ports
  logic         vclk = 1'b0;
  logic         hclk = 1'b0;
  logic         vrst_n = 1'b0;
  logic         hrst_n = 1'b0;
  logic         src_valid = 1'b0;
  logic         src_ready;
  logic [127:0] src_data = '0;
  logic         hint_valid;
  logic         hint_ready = 1'b0;
  logic [127:0] hint_data;
  logic         hint_last;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [3:0]   scan_phase;

  // a test changes scan_en and asserts the resets through these module processes: Verilator does not re-evaluate
  // the design's continuous assignments after a write from a class method, and scan_phase is one
  event scan_en_change;
  event vreset_assert;
  event hreset_assert;
  bit scan_en_request = 1'b0;

  always @(scan_en_change)
    scan_en = scan_en_request;

  always @(vreset_assert)
    vrst_n = 1'b0;

  always @(hreset_assert)
    hrst_n = 1'b0;

  // ready of another slave on the bus, low only in its own wait states
  logic         foreign_ready = 1'b1;

  assign ahb_hready = ahb_hreadyout & foreign_ready;

  rysyn_mvm dut (
    .vclk          (vclk),
    .vrst_n        (vrst_n),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .src_valid     (src_valid),
    .src_ready     (src_ready),
    .src_data      (src_data),
    .hint_valid    (hint_valid),
    .hint_ready    (hint_ready),
    .hint_data     (hint_data),
    .hint_last     (hint_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_phase    (scan_phase)
  );

  // run state
  string test_name = "workload";
  int unsigned seed = 1;
  int unsigned failures = 0;
  real watchdog_ns = 200000.0;
  string figures[$];
  random_source driver_rng;
  random_source test_rng;
  mvm_model model = new();

  function automatic void fail(string text);
    failures++;
    if (failures <= 40)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
    else if (failures == 41)
      $display("ERROR: further errors not shown");
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  task automatic finish_run();
    foreach (figures[n])
      $display("%s", figures[n]);
    $display("%s: %0d failures, %0d records checked", test_name, failures, records_seen);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // clocks: vclk from +period_ns, hclk at 400 MHz with an unrelated phase
  real vclk_period = 1.1223;

  initial begin
    longint unsigned half = 0;
    void'($value$plusargs("period_ns=%f", vclk_period));
    forever begin
      half++;
      #(half * vclk_period / 2.0 - $realtime) vclk = ~vclk;
    end
  end

  initial begin
    #0.7371;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: %s did not finish in %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // resets are asserted by the test and released here after a number of edges of their own clock
  int vreset_hold = 8;
  int hreset_hold = 8;
  longint unsigned vclk_cycle = 0;
  longint unsigned hclk_cycle = 0;
  longint unsigned vrelease_cycle = 0;
  real vrelease_time = 0.0;
  longint unsigned hrelease_cycle = 0;

  // source stream
  bit [127:0] source_beats[$];
  int source_next = 0;
  bit source_armed = 1'b0;
  int source_gap_percent = 0;
  int source_stall_left = 0;
  int junk_valid_percent = 30;
  longint unsigned beats_taken = 0;
  bit first_beat_pending = 1'b0;
  bit src_ready_seen = 1'b0;
  longint unsigned first_beat_cycle = 0;

  // hint stream
  record_t expected_records[$];
  int expected_next = 0;
  int hint_ready_percent = 100;
  bit shifting = 1'b0;
  int hint_stall_left = 0;
  bit [127:0] hint_low = '0;
  bit hint_low_valid = 1'b0;
  bit hint_hold_pending = 1'b0;
  bit [127:0] hint_held_data = '0;
  bit hint_held_last = 1'b0;
  longint unsigned records_seen = 0;
  longint unsigned last_hint_cycle = 0;
  bit record_times_enabled = 1'b0;
  longint unsigned record_cycles[$];

  // in shift the hclk domain runs on vclk, so its outputs move only at a rising edge of vclk
  real vclk_rise_time = -1.0;

  always @(posedge vclk)
    vclk_rise_time = $realtime;

  always @(ahb_hrdata or ahb_hreadyout or ahb_hresp or ahb_irq)
    if (shifting && scan_en && $realtime != vclk_rise_time)
      fail("an hclk-domain output moved between rising edges of vclk in shift");

  // scan_en pulses within one vclk cycle, raised while both clocks are high and lowered while both are low, which
  // no register may see, because every gate latch is closed while its clock is high and the clock mux then
  // switches between equal clocks
  bit scan_pulses_on = 1'b0;
  int scan_pulses = 0;
  real hclk_rise_time = -10.0;

  always @(posedge hclk)
    hclk_rise_time = $realtime;

  always @(posedge vclk) begin
    real rise;
    real hclk_fall;
    real vclk_fall;
    rise = $realtime;
    hclk_fall = hclk_rise_time + HCLK_PERIOD / 2.0;
    vclk_fall = rise + vclk_period / 2.0;
    if (scan_pulses_on && hclk && hclk_fall > rise + 2.0 * EDGE_SKEW &&
        hclk_fall < rise + vclk_period - 2.0 * EDGE_SKEW) begin
      #(EDGE_SKEW);
      scan_en = 1'b1;
      scan_pulses++;
      #(((hclk_fall > vclk_fall) ? hclk_fall : vclk_fall) + EDGE_SKEW - $realtime);
      scan_en = 1'b0;
    end
  end

  // model counts of the current stripe
  longint unsigned stripe_contrib = 0;
  longint unsigned stripe_overflow = 0;

  // counters as the design should hold them since the last vrst_n
  longint unsigned count_contrib = 0;
  longint unsigned count_overflow = 0;
  longint unsigned count_records = 0;

  function automatic void receive_record(record_t record);
    if (expected_next >= expected_records.size()) begin
      fail($sformatf("record with none expected: %s", describe_record(record)));
    end else begin
      if (record != expected_records[expected_next])
        fail($sformatf("record %0d of the stripe differs (expected/got):%s\n  expected %s\n  got      %s", expected_next,
                       compare_records(expected_records[expected_next], record),
                       describe_record(expected_records[expected_next]), describe_record(record)));
      expected_next++;
    end
    records_seen++;
    count_records++;
    last_hint_cycle = vclk_cycle;
    if (record_times_enabled)
      record_cycles.push_back(vclk_cycle);
  endfunction

  // vclk side: reset release, source driver, hint monitor
  always @(posedge vclk) begin
    bit due;
    vclk_cycle++;

    if (!vrst_n) begin
      if (vreset_hold > 0)
        vreset_hold--;
      if (vreset_hold == 0) begin
        vrst_n <= #(EDGE_SKEW) 1'b1;
        vrelease_cycle = vclk_cycle;
        vrelease_time = $realtime + EDGE_SKEW;
      end
    end
    if ((!vrst_n || vclk_cycle <= vrelease_cycle + 2) && vclk_cycle > 3) begin
      if (src_ready)
        fail("src_ready high while the vclk domain is in reset");
      if (hint_valid)
        fail("hint_valid high while the vclk domain is in reset");
    end

    if (vclk_cycle > 3 && !shifting && (scan_out != '0 || scan_phase != '0))
      fail($sformatf("scan_out 0x%04h, scan_phase 0x%0h with scan_en low", scan_out, scan_phase));

    if (src_ready)
      src_ready_seen = 1'b1;

    // source transfer
    due = source_armed && source_next < source_beats.size();
    if (src_ready && !due && vclk_cycle > 3 && !shifting) begin
      fail($sformatf("src_ready high with no beat due (%0d of %0d taken, stripe %s)", source_next,
                     source_beats.size(), source_armed ? "started" : "not started"));
    end else if (src_valid && src_ready) begin
      source_next++;
      beats_taken++;
      if (first_beat_pending) begin
        first_beat_cycle = vclk_cycle;
        first_beat_pending = 1'b0;
      end
    end

    if (source_stall_left > 0)
      source_stall_left--;
    if (source_next < source_beats.size() && source_stall_left == 0 && !driver_rng.chance(source_gap_percent)) begin
      src_valid <= 1'b1;
      src_data <= source_beats[source_next];
    end else begin
      src_valid <= (source_next >= source_beats.size()) && driver_rng.chance(junk_valid_percent);
      src_data <= {driver_rng.next(), driver_rng.next()};
    end

    // hint beats
    if (hint_valid && hint_ready) begin
      if (!hint_low_valid) begin
        if (hint_last)
          fail("hint_last high on the first beat of a record");
        hint_low = hint_data;
        hint_low_valid = 1'b1;
      end else begin
        if (!hint_last)
          fail("second beat of a record without hint_last");
        receive_record({hint_data, hint_low});
        hint_low_valid = 1'b0;
      end
    end
    if (hint_hold_pending && vrst_n && (!hint_valid || hint_data != hint_held_data || hint_last != hint_held_last))
      fail("hint beat changed or withdrawn before hint_ready took it");
    hint_hold_pending = hint_valid && !hint_ready && vrst_n && !shifting;
    hint_held_data = hint_data;
    hint_held_last = hint_last;

    if (hint_stall_left > 0) begin
      hint_stall_left--;
      hint_ready <= 1'b0;
    end else begin
      hint_ready <= driver_rng.chance(hint_ready_percent);
    end
  end

  // AHB-Lite master
  typedef struct {
    int        id;
    bit        write;
    bit        foreign;
    bit        sequential;
    bit [11:0] address;
    bit [2:0]  size;
    bit [31:0] wdata;
    int        foreign_waits;
  } ahb_request_t;

  typedef struct {
    bit [31:0] rdata;
    bit        error;
    int        waits;
    int        plain_waits;
    bit        lost;
    real       end_time;
  } ahb_result_t;

  ahb_request_t ahb_requests[$];
  ahb_result_t ahb_results[int];

  // register contents as the slave's OKAY word writes left them; an address not held reads as its reset value, 0
  bit [31:0] register_values[bit [11:0]];
  int ahb_next_id = 0;
  bit ahb_pipelined = 1'b0;
  int idle_select_percent = 30;

  bit ahb_address_busy = 1'b0;
  ahb_request_t ahb_address_request;
  bit ahb_data_busy = 1'b0;
  ahb_request_t ahb_data_request;
  int ahb_data_waits = 0;
  int ahb_plain_waits = 0;
  bit ahb_error_first = 1'b0;
  int foreign_left = 0;

  function automatic void ahb_complete(int id, bit [31:0] rdata, bit error, int waits, int plain_waits, bit lost);
    ahb_result_t result;
    result.rdata = rdata;
    result.error = error;
    result.waits = waits;
    result.plain_waits = plain_waits;
    result.lost = lost;
    result.end_time = $realtime;
    ahb_results[id] = result;
  endfunction

  always @(posedge hclk) begin
    bit held_in_reset;
    hclk_cycle++;
    held_in_reset = 1'b0;

    if (!hrst_n) begin
      register_values.delete();
      if (hclk_cycle > 3 && !ahb_hreadyout)
        fail("ahb_hreadyout low while hrst_n is low");
      if (ahb_data_busy && !ahb_data_request.foreign)
        ahb_complete(ahb_data_request.id, '0, 1'b1, 0, 0, 1'b1);
      if (ahb_address_busy && !ahb_address_request.foreign)
        ahb_complete(ahb_address_request.id, '0, 1'b1, 0, 0, 1'b1);
      ahb_data_busy = 1'b0;
      ahb_address_busy = 1'b0;
      if (hreset_hold > 0)
        hreset_hold--;
      if (hreset_hold == 0) begin
        hrst_n <= #(EDGE_SKEW) 1'b1;
        hrelease_cycle = hclk_cycle;
      end else begin
        held_in_reset = 1'b1;
      end
    end else begin
      // data phase
      if (ahb_data_busy) begin
        if (ahb_hready) begin
          if (!ahb_data_request.foreign) begin
            if (ahb_hresp && !ahb_error_first)
              fail($sformatf("ERROR response to 0x%03h without its first cycle", ahb_data_request.address));
            ahb_complete(ahb_data_request.id, ahb_hrdata, ahb_hresp, ahb_data_waits, ahb_plain_waits, 1'b0);
            if (ahb_data_request.write && ahb_data_request.size == 3'd2 && !ahb_hresp)
              register_values[ahb_data_request.address] = ahb_data_request.wdata;
          end
          ahb_data_busy = 1'b0;
        end else begin
          ahb_data_waits++;
          if (ahb_data_request.foreign) begin
            if (!ahb_hreadyout)
              fail("ahb_hreadyout low during a transfer to another slave");
          end else if (ahb_hresp) begin
            if (ahb_error_first)
              fail("ERROR response first cycle repeated");
            ahb_error_first = 1'b1;
          end else if (ahb_error_first) begin
            fail("ERROR response first cycle not followed by its second");
          end else begin
            ahb_plain_waits++;
          end
        end
      end else if (!shifting && hclk_cycle > hrelease_cycle + 3 && (!ahb_hreadyout || ahb_hresp)) begin
        // in shift the slave's output registers hold chain data, so they are judged only outside it
        fail($sformatf("slave shows hreadyout %0d hresp %0d with no transfer", ahb_hreadyout, ahb_hresp));
      end

      // address phase
      if (ahb_address_busy && ahb_hready) begin
        ahb_data_busy = 1'b1;
        ahb_data_request = ahb_address_request;
        ahb_data_waits = 0;
        ahb_plain_waits = 0;
        ahb_error_first = 1'b0;
        ahb_address_busy = 1'b0;
        foreign_left = ahb_data_request.foreign ? ahb_data_request.foreign_waits : 0;
        ahb_hwdata <= ahb_data_request.write ? ahb_data_request.wdata : driver_rng.next();
      end else if (!ahb_data_busy) begin
        ahb_hwdata <= driver_rng.next();
      end
    end

    if (ahb_data_busy && ahb_data_request.foreign && foreign_left > 0) begin
      foreign_ready <= 1'b0;
      foreign_left--;
    end else begin
      foreign_ready <= 1'b1;
    end

    if (!held_in_reset && !ahb_address_busy && ahb_requests.size() > 0 && (ahb_pipelined || !ahb_data_busy)) begin
      ahb_address_request = ahb_requests.pop_front();
      ahb_address_busy = 1'b1;
      ahb_hsel <= !ahb_address_request.foreign;
      ahb_htrans <= ahb_address_request.sequential ? 2'b11 : 2'b10;
      ahb_hburst <= ahb_address_request.sequential ? 3'd1 : 3'd0;
      ahb_haddr <= ahb_address_request.address;
      ahb_hwrite <= ahb_address_request.write;
      ahb_hsize <= ahb_address_request.size;
    end else if (!ahb_address_busy) begin
      ahb_hsel <= !held_in_reset && driver_rng.chance(idle_select_percent);
      ahb_htrans <= 2'b00;
      // the first twelve registers in shift, so that the read data moves when the address registers shift
      ahb_haddr <= shifting ? 12'(4 * driver_rng.range(0, 11)) : 12'(driver_rng.next());
      ahb_hwrite <= driver_rng.chance(50);
      ahb_hsize <= 3'd2;
    end
  end

  // test sequences; a class keeps Verilator from inlining every task call into one process
  class test_sequences;

    task automatic ahb_post(bit write, bit [11:0] address, bit [31:0] wdata, bit [2:0] size, bit foreign,
                            int foreign_waits, output int id);
      ahb_request_t request;
      id = ahb_next_id++;
      request.id = id;
      request.write = write;
      request.foreign = foreign;
      request.sequential = 1'b0;
      request.address = address;
      request.size = size;
      request.wdata = wdata;
      request.foreign_waits = foreign_waits;
      ahb_requests.push_back(request);
    endtask

    // an INCR burst over consecutive words, pipelined
    task automatic ahb_burst(bit write, bit [11:0] address, bit [31:0] wdata[], output ahb_result_t results[]);
      int ids[];
      bit pipelined = ahb_pipelined;
      ids = new[wdata.size()];
      results = new[wdata.size()];
      ahb_pipelined = 1'b1;
      foreach (wdata[n]) begin
        ahb_post(write, address + 12'(4 * n), wdata[n], 3'd2, 1'b0, 0, ids[n]);
        ahb_requests[ahb_requests.size() - 1].sequential = (n > 0);
      end
      foreach (ids[n])
        ahb_collect(ids[n], results[n]);
      ahb_pipelined = pipelined;
    endtask

    task automatic ahb_collect(int id, output ahb_result_t result);
      while (!ahb_results.exists(id))
        @(posedge hclk);
      result = ahb_results[id];
      ahb_results.delete(id);
    endtask

    task automatic ahb_access(bit write, bit [11:0] address, bit [31:0] wdata, bit [2:0] size,
                              output ahb_result_t result);
      int id;
      ahb_post(write, address, wdata, size, 1'b0, 0, id);
      ahb_collect(id, result);
    endtask

    // a CTRL write takes one wait state while BUSY is high, which the bench
    // cannot know to the cycle, so it allows one there
    task automatic reg_write(bit [11:0] address, bit [31:0] value, bit expect_error = 1'b0);
      ahb_result_t result;
      ahb_access(1'b1, address, value, 3'd2, result);
      if (result.lost)
        fail($sformatf("write 0x%03h lost", address));
      else if (result.error != expect_error)
        fail($sformatf("write 0x%03h = 0x%08h: %s response, expected %s", address, value, result.error ? "ERROR" : "OKAY",
                       expect_error ? "ERROR" : "OKAY"));
      else if (!result.error && result.waits > ((address == 12'h004) ? 1 : 0))
        fail($sformatf("write 0x%03h took %0d wait states", address, result.waits));
      else if (result.error && result.plain_waits != ((address == REG_CTRL) ? 1 : 0))
        fail($sformatf("write 0x%03h = 0x%08h: ERROR after %0d plain wait states", address, value, result.plain_waits));
    endtask

    task automatic reg_read(bit [11:0] address, output bit [31:0] value, input bit expect_error = 1'b0);
      ahb_result_t result;
      ahb_access(1'b0, address, '0, 3'd2, result);
      value = result.rdata;
      if (result.lost)
        fail($sformatf("read 0x%03h lost", address));
      else if (result.error != expect_error)
        fail($sformatf("read 0x%03h: %s response", address, result.error ? "ERROR" : "OKAY"));
      else if (!result.error && result.waits != 0)
        fail($sformatf("read 0x%03h took %0d wait states", address, result.waits));
    endtask

    task automatic reg_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = '1, string what = "");
      bit [31:0] value;
      reg_read(address, value);
      if ((value & mask) != (expected & mask))
        fail($sformatf("register 0x%03h%s reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, what, value, expected,
                       mask));
    endtask

    task automatic read_only_write(bit [11:0] address, bit [31:0] value);
      ahb_result_t result;
      ahb_access(1'b1, address, value, 3'd2, result);
      if (result.lost || result.error || result.waits != 0)
        fail($sformatf("write to read-only 0x%03h: lost %0d error %0d after %0d wait states", address, result.lost,
                       result.error, result.waits));
    endtask

    // polls until (value & mask) == wanted; returns the last value
    task automatic poll(bit [11:0] address, bit [31:0] mask, bit [31:0] wanted, int tries, output bit [31:0] value,
                        input string what);
      for (int n = 0; n < tries; n++) begin
        reg_read(address, value);
        if ((value & mask) == wanted)
          return;
      end
      fail($sformatf("%s: register 0x%03h still 0x%08h after %0d reads", what, address, value, tries));
    endtask

    task automatic wait_busy_low(int tries, output bit [31:0] status);
      poll(REG_STATUS, STATUS_BUSY, 32'h0, tries, status, "BUSY does not fall");
    endtask

    // STATUS, IRQ_STATUS and STATUS back to back until one of the bits is set; BUSY falls in the cycle that sets it,
    // so BUSY is never low ahead of the bit nor high after it
    task automatic wait_end(bit [31:0] bits, int tries, output bit [31:0] status, output bit [31:0] irq,
                            input string what);
      bit pipelined = ahb_pipelined;
      ahb_pipelined = 1'b1;
      for (int n = 0; n < tries; n++) begin
        int ids[3];
        ahb_result_t results[3];
        ahb_post(1'b0, REG_STATUS, '0, 3'd2, 1'b0, 0, ids[0]);
        ahb_post(1'b0, REG_IRQ_STATUS, '0, 3'd2, 1'b0, 0, ids[1]);
        ahb_post(1'b0, REG_STATUS, '0, 3'd2, 1'b0, 0, ids[2]);
        foreach (ids[k])
          ahb_collect(ids[k], results[k]);
        foreach (results[k])
          if (results[k].error || results[k].waits != 0)
            fail($sformatf("%s: status read %0d error %0d after %0d wait states", what, k, results[k].error,
                           results[k].waits));
        irq = results[1].rdata;
        status = results[2].rdata;
        if (!(results[0].rdata & STATUS_BUSY) && !(irq & bits))
          fail($sformatf("%s: BUSY low a cycle before IRQ_STATUS 0x%0h", what, irq));
        if ((irq & bits) && (status & STATUS_BUSY))
          fail($sformatf("%s: BUSY high a cycle after IRQ_STATUS 0x%0h", what, irq));
        if (irq & bits) begin
          ahb_pipelined = pipelined;
          return;
        end
      end
      ahb_pipelined = pipelined;
      fail($sformatf("%s: IRQ_STATUS 0x%0h, STATUS 0x%0h after %0d reads", what, irq, status, 3 * tries));
    endtask

    task automatic check_irq_line(bit expected, string what);
      @(posedge hclk);
      @(posedge hclk);
      if (ahb_irq !== expected)
        fail($sformatf("ahb_irq %0d, expected %0d %s", ahb_irq, expected, what));
    endtask

    // resets, counted in edges of their own clock from the next edge
    task automatic assert_vreset(int edges, bit rerun_possible);
      #(EDGE_SKEW);
      -> vreset_assert;
      vreset_hold = edges;
      hint_low_valid = 1'b0;
      hint_hold_pending = 1'b0;
      count_contrib = 0;
      count_overflow = 0;
      count_records = 0;
      if (rerun_possible) begin
        source_next = 0;
        expected_next = 0;
      end else begin
        source_beats.delete();
        source_next = 0;
        expected_records.delete();
        expected_next = 0;
        source_armed = 1'b0;
      end
    endtask

    task automatic assert_hreset(int edges);
      #(EDGE_SKEW);
      -> hreset_assert;
      hreset_hold = edges;
    endtask

    task automatic wait_vreset_released();
      while (!vrst_n)
        @(posedge vclk);
    endtask

    task automatic wait_hreset_released();
      while (!hrst_n)
        @(posedge hclk);
    endtask

    // stripes
    function automatic void config_registers(stripe_config config_, output bit [11:0] addresses[$],
                                             output bit [31:0] values[$]);
      addresses = '{REG_STRIPE_X0, REG_SRC_WORDS, REG_SRC_ROWS, REG_VAR_THRESH};
      values = '{{22'd0, config_.stripe_x0}, {25'd0, config_.src_words}, {22'd0, config_.src_rows},
                 {16'd0, config_.var_thresh}};
      for (int r = 0; r < RENDITIONS; r++) begin
        addresses.push_back(rend_register(r, 0));
        values.push_back(config_.rend_ctrl(r));
        addresses.push_back(rend_register(r, 1));
        values.push_back(config_.rend_cols(r));
        addresses.push_back(rend_register(r, 2));
        values.push_back(config_.rend_rows(r));
        addresses.push_back(rend_register(r, 3));
        values.push_back(config_.rend_scale(r));
      end
    endfunction

    // the settings that differ from the registers go as one pipelined sequence, each transfer checked as a single
    // one; the model reads every setting, so a register left wrong shows as a record that differs
    task automatic write_config(stripe_config config_);
      bit [11:0] addresses[$];
      bit [31:0] values[$];
      bit [11:0] written[$];
      bit [31:0] wdata[$];
      int ids[$];
      bit pipelined = ahb_pipelined;
      config_registers(config_, addresses, values);
      ahb_pipelined = 1'b1;
      foreach (addresses[n]) begin
        int id;
        if ((register_values.exists(addresses[n]) ? register_values[addresses[n]] : 32'h0) == values[n])
          continue;
        ahb_post(1'b1, addresses[n], values[n], 3'd2, 1'b0, 0, id);
        ids.push_back(id);
        written.push_back(addresses[n]);
        wdata.push_back(values[n]);
      end
      foreach (ids[n]) begin
        ahb_result_t result;
        ahb_collect(ids[n], result);
        if (result.lost || result.error || result.waits != 0)
          fail($sformatf("write 0x%03h = 0x%08h: lost %0d error %0d after %0d wait states", written[n], wdata[n],
                         result.lost, result.error, result.waits));
      end
      ahb_pipelined = pipelined;
    endtask

    // reads back to back, each checked as a single one
    task automatic read_registers(bit [11:0] addresses[$], output bit [31:0] values[$]);
      int ids[$];
      bit pipelined = ahb_pipelined;
      ahb_pipelined = 1'b1;
      foreach (addresses[n]) begin
        int id;
        ahb_post(1'b0, addresses[n], '0, 3'd2, 1'b0, 0, id);
        ids.push_back(id);
      end
      values.delete();
      foreach (ids[n]) begin
        ahb_result_t result;
        ahb_collect(ids[n], result);
        values.push_back(result.rdata);
        if (result.lost || result.error || result.waits != 0)
          fail($sformatf("read 0x%03h: lost %0d error %0d after %0d wait states", addresses[n], result.lost,
                         result.error, result.waits));
      end
      ahb_pipelined = pipelined;
    endtask

    task automatic check_config(stripe_config config_, string what);
      bit [11:0] addresses[$];
      bit [31:0] expected[$];
      bit [31:0] values[$];
      config_registers(config_, addresses, expected);
      read_registers(addresses, values);
      foreach (addresses[n])
        if (values[n] != expected[n])
          fail($sformatf("register 0x%03h%s reads 0x%08h, expected 0x%08h", addresses[n], what, values[n], expected[n]));
    endtask

    task automatic check_config_cleared(string what);
      stripe_config blank = new();
      check_config(blank, what);
    endtask

    // model and queues for the next stripe; its beats are offered from now on
    task automatic load_stripe(stripe_config config_, motion_field field);
      string refused = config_.refusal();
      if (refused != "")
        $fatal(1, "bench: stripe configuration refused by the model: %s", refused);
      if (expected_next < expected_records.size() || source_next < source_beats.size())
        fail($sformatf("previous stripe unfinished: %0d of %0d records, %0d of %0d beats", expected_next,
                       expected_records.size(), source_next, source_beats.size()));
      model.clear();
      model.map_stripe(config_, field);
      stripe_contrib = model.contributions;
      stripe_overflow = model.overflows;
      expected_records = model.records;
      expected_next = 0;
      source_beats.delete();
      for (int n = 0; n < field.beats(); n++)
        source_beats.push_back(field.beat(n));
      source_next = 0;
      source_armed = 1'b0;
    endtask

    task automatic start_stripe(stripe_config config_, motion_field field);
      load_stripe(config_, field);
      reg_write(REG_CTRL, CTRL_START);
      source_armed = 1'b1;
    endtask

    // waits for every beat and record, with a limit on cycles without progress
    task automatic wait_stripe_traffic(int idle_limit, output bit complete);
      longint unsigned progress = beats_taken + records_seen;
      int idle = 0;
      complete = 1'b1;
      while (expected_next < expected_records.size() || source_next < source_beats.size()) begin
        @(posedge vclk);
        if (beats_taken + records_seen != progress) begin
          progress = beats_taken + records_seen;
          idle = 0;
        end else if (++idle > idle_limit) begin
          fail($sformatf("stripe stalled: %0d of %0d beats taken, %0d of %0d records", source_next, source_beats.size(),
                         expected_next, expected_records.size()));
          complete = 1'b0;
          return;
        end
      end
    endtask

    // the end of a stripe started by this domain: DONE, then BUSY low
    task automatic finish_stripe(int idle_limit = 20000);
      bit complete;
      bit [31:0] value;
      bit [31:0] status;
      wait_stripe_traffic(idle_limit, complete);
      source_armed = 1'b0;
      if (!complete)
        return;
      count_contrib += stripe_contrib;
      count_overflow += stripe_overflow;
      wait_end(IRQ_DONE, 100, status, value, "DONE at the stripe's end");
      if (value & (IRQ_ABORT | IRQ_REFUSED))
        fail($sformatf("IRQ_STATUS 0x%0h at a normal stripe end", value));
      if (status & (STATUS_CFG_ERROR | STATUS_ABORTED))
        fail($sformatf("STATUS 0x%0h after a normal stripe", status));
      reg_write(REG_IRQ_STATUS, IRQ_DONE);
    endtask

    task automatic run_stripe(stripe_config config_, motion_field field, int idle_limit = 20000);
      write_config(config_);
      start_stripe(config_, field);
      finish_stripe(idle_limit);
    endtask

    task automatic snapshot(output bit [31:0] contrib, output bit [31:0] overflow, output bit [31:0] records);
      bit [31:0] value;
      bit [31:0] counts[$];
      reg_write(REG_CTRL, CTRL_SNAP);
      poll(REG_STATUS, STATUS_SNAP_READY, STATUS_SNAP_READY, 100, value, "SNAP_READY does not rise");
      read_registers('{REG_SNAP_CONTRIB, REG_SNAP_OVERFLOW, REG_SNAP_RECORDS}, counts);
      contrib = counts[0];
      overflow = counts[1];
      records = counts[2];
    endtask

    // counters at rest against the model's totals since the last vrst_n
    task automatic check_counters(string what);
      bit [31:0] contrib;
      bit [31:0] overflow;
      bit [31:0] records;
      snapshot(contrib, overflow, records);
      if (contrib != 32'(count_contrib) || overflow != 32'(count_overflow) || records != 32'(count_records))
        fail($sformatf("%s: snapshot contributions %0d overflow %0d records %0d, expected %0d %0d %0d", what, contrib,
                       overflow, records, count_contrib, count_overflow, count_records));
    endtask

    function automatic motion_field random_field(stripe_config config_, field_shape_t shape);
      motion_field field = new(config_.src_words, config_.src_rows);
      fill_field(field, test_rng, shape);
      return field;
    endfunction

    // a short stripe for checks between resets
    function automatic stripe_config small_config();
      stripe_config config_ = new();
      config_.stripe_x0 = 10'(test_rng.range(0, 40));
      config_.src_words = 4;
      config_.src_rows = 4;
      config_.var_thresh = 16'(test_rng.range(0, 3000));
      set_full_width(config_, test_rng.range(0, 5), 128 + 64 * test_rng.range(0, 2));
      return config_;
    endfunction

    task automatic run_small_stripe(string what);
      stripe_config config_ = small_config();
      motion_field field = random_field(config_, default_shape());
      run_stripe(config_, field);
      check_counters(what);
    endtask

    // workload: peak window at 2:1, then the six-rendition ladder over two stripes
    task automatic test_workload();
      stripe_config config_ = new();
      motion_field field;
      bit [31:0] contrib[2];
      bit [31:0] overflow;
      bit [31:0] records;
      real window_time[2];
      longint unsigned window_cycle[2];
      longint unsigned window_beats[2];
      real contrib_rate;
      real beat_rate;
      longint unsigned ladder_contrib = 0;
      longint unsigned ladder_cycles;
      longint unsigned per_kcycle;
      bit [31:0] value;

      reg_write(REG_IRQ_ENABLE, IRQ_DONE);
      source_gap_percent = 0;
      hint_ready_percent = 100;

      config_.stripe_x0 = 0;
      config_.src_words = 64;
      config_.src_rows = 48;
      config_.var_thresh = 1100;
      config_.set_rendition(0, 256, 0, 31, 12);
      field = new(64, 48);
      fill_ladder_field(field, test_rng);
      write_config(config_);
      start_stripe(config_, field);

      while (source_next < 512)
        @(posedge vclk);
      for (int n = 0; n < 2; n++) begin
        if (n == 1)
          while (vclk_cycle < window_cycle[0] + 2000)
            @(posedge vclk);
        reg_write(REG_CTRL, CTRL_SNAP);
        window_time[n] = $realtime;
        window_cycle[n] = vclk_cycle;
        window_beats[n] = beats_taken;
        poll(REG_STATUS, STATUS_SNAP_READY, STATUS_SNAP_READY, 100, value, "SNAP_READY does not rise");
        reg_read(REG_SNAP_CONTRIB, contrib[n]);
      end
      if (source_next >= source_beats.size())
        fail("peak window reached the end of the source stripe");
      contrib_rate = real'(contrib[1] - contrib[0]) / real'(window_cycle[1] - window_cycle[0]);
      beat_rate = real'(window_beats[1] - window_beats[0]) / real'(window_cycle[1] - window_cycle[0]);
      note($sformatf("peak window %0.1f to %0.1f ns, %0d cycles: %0.3f contributions a cycle, source beat in %0.1f%% of cycles",
                     window_time[0], window_time[1], window_cycle[1] - window_cycle[0], contrib_rate, 100.0 * beat_rate));
      if (contrib_rate < 3.8)
        fail($sformatf("peak window holds %0.3f contributions a cycle, below 3.8", contrib_rate));
      if (beat_rate < 0.9)
        fail($sformatf("peak window has a source beat in %0.1f%% of cycles, below 90%%", 100.0 * beat_rate));
      figures.push_back($sformatf("FIGURE peak_start_ns %0.3f", window_time[0]));
      figures.push_back($sformatf("FIGURE peak_end_ns %0.3f", window_time[1]));
      finish_stripe();
      check_counters("after the peak part");

      // ladder part, the second stripe started from the first one's interrupt
      config_ = new();
      config_.src_words = 60;
      config_.src_rows = 48;
      config_.var_thresh = 1100;
      for (int s = 0; s < 2; s++) begin
        bit complete;
        config_.stripe_x0 = 10'(120 * s);
        for (int r = 0; r < RENDITIONS; r++)
          set_ladder_rendition(config_, r, 120 * s, 48);
        field = new(60, 48);
        fill_ladder_field(field, test_rng);
        if (s == 0) begin
          write_config(config_);
        end else begin
          wait_busy_low(200, value);
          reg_write(REG_STRIPE_X0, {22'd0, config_.stripe_x0});
          for (int r = 0; r < RENDITIONS; r++)
            reg_write(rend_register(r, 1), config_.rend_cols(r));
        end
        load_stripe(config_, field);
        if (s == 0)
          first_beat_pending = 1'b1;
        reg_write(REG_CTRL, CTRL_START);
        source_armed = 1'b1;
        ladder_contrib += stripe_contrib;
        while (!ahb_irq)
          @(posedge hclk);
        if (expected_next < expected_records.size())
          fail($sformatf("DONE raised with %0d of %0d records sent", expected_next, expected_records.size()));
        wait_stripe_traffic(2000, complete);
        count_contrib += stripe_contrib;
        count_overflow += stripe_overflow;
        reg_write(REG_IRQ_STATUS, IRQ_DONE);
      end
      source_armed = 1'b0;
      ladder_cycles = last_hint_cycle - first_beat_cycle + 1;
      per_kcycle = ladder_contrib * 1000 / ladder_cycles;
      note($sformatf("ladder: %0d contributions in %0d cycles", ladder_contrib, ladder_cycles));
      figures.push_back($sformatf("FIGURE contrib_per_kcycle %0d", per_kcycle));
      if (per_kcycle < 3352)
        fail($sformatf("ladder throughput %0d contributions per 1000 cycles, below 3352", per_kcycle));
      wait_busy_low(200, value);
      check_counters("after the ladder");
    endtask

    // random stripes of several renditions
    task automatic test_random();
      source_gap_percent = 10;
      hint_ready_percent = 85;
      reg_write(REG_IRQ_ENABLE, IRQ_DONE);
      for (int n = 0; n < 4; n++) begin
        stripe_config config_ = random_config(test_rng, 40, 24, 10);
        field_shape_t shape = default_shape();
        motion_field field;
        shape.ref_count = test_rng.range(1, 6);
        shape.noise = test_rng.range(0, 200);
        field = random_field(config_, shape);
        note($sformatf("stripe %0d: %s", n, config_.describe()));
        run_stripe(config_, field);
      end
      check_counters("after the random stripes");
    endtask

    // eight keys in blocks of two and three cycles, then more than eight
    task automatic test_short_blocks();
      stripe_config config_;
      motion_field field;
      int refs[16];

      hint_ready_percent = 100;
      source_gap_percent = 0;

      // scale 1, bipredicted: four entries, four indices on each list
      config_ = new();
      config_.src_words = 16;
      config_.src_rows = 8;
      config_.var_thresh = 0;
      config_.set_rendition(0, 128, 0, 15, 4);
      field = new(16, 8);
      for (int b = 0; b < 4; b++)
        for (int c = 0; c < 16; c++) begin
          for (int l = 0; l < 2; l++) begin
            for (int k = 0; k < 16; k++)
              refs[k] = k;
            for (int k = 0; k < 4; k++) begin
              int pick = test_rng.range(k, 15);
              int keep = refs[k];
              refs[k] = refs[pick];
              refs[pick] = keep;
            end
            for (int k = 0; k < 4; k++) begin
              entry_t value = field.get(2 * c + k % 2, 2 * b + k / 2);
              if (l == 0)
                value[5:2] = refs[k][3:0];
              else
                value[9:6] = refs[k][3:0];
              field.set(2 * c + k % 2, 2 * b + k / 2, value);
            end
          end
          for (int k = 0; k < 4; k++) begin
            entry_t value = field.get(2 * c + k % 2, 2 * b + k / 2);
            value = make_entry(3, value[5:2], value[9:6], test_rng.range(-4096, 4095), test_rng.range(-4096, 4095),
                               test_rng.range(-300, 300), test_rng.range(-300, 300));
            field.set(2 * c + k % 2, 2 * b + k / 2, value);
          end
        end
      run_stripe(config_, field);

      // 3/2, uni-predicted: nine entries, eight keys, one of them twice
      config_ = new();
      config_.src_words = 24;
      config_.src_rows = 12;
      config_.var_thresh = 16'(test_rng.range(0, 50));
      config_.set_rendition(1, 192, 0, 15, 4);
      field = new(24, 12);
      for (int b = 0; b < 4; b++)
        for (int c = 0; c < 16; c++) begin
          int twice = test_rng.range(1, 8);
          int keys[32];
          for (int k = 0; k < 32; k++)
            keys[k] = k;
          for (int k = 0; k < 8; k++) begin
            int pick = test_rng.range(k, 31);
            int keep = keys[k];
            keys[k] = keys[pick];
            keys[pick] = keep;
          end
          for (int k = 0; k < 9; k++) begin
            int key = (k == twice) ? keys[test_rng.range(0, k - 1)] : keys[(k > twice) ? k - 1 : k];
            int mx = test_rng.range(-100, 100);
            int my = test_rng.range(-100, 100);
            field.set(3 * c + k % 3, 3 * b + k / 3,
                      make_entry(key >= 16 ? 2 : 1, key % 16, key % 16, mx, my, -mx, my, 2'(k)));
          end
        end
      run_stripe(config_, field);

      // 2:1 bipredicted with up to sixteen keys: overflow in most blocks of the first row
      config_ = new();
      config_.src_words = 16;
      config_.src_rows = 8;
      config_.var_thresh = 2000;
      config_.set_rendition(2, 256, 0, 7, 2);
      field = new(16, 8);
      for (int j = 0; j < 8; j++)
        for (int i = 0; i < 32; i++) begin
          int spread = (j < 4) ? 7 : 3;
          field.set(i, j, make_entry(test_rng.chance(90) ? 3 : test_rng.range(1, 2), test_rng.range(0, spread),
                                     test_rng.range(0, spread), test_rng.range(-50, 50), test_rng.range(-50, 50),
                                     test_rng.range(-50, 50), test_rng.range(-50, 50)));
        end
      run_stripe(config_, field);
      if (count_overflow == 0)
        fail("overflow stripe produced no dropped contribution in the model");
      check_counters("after the short blocks");
    endtask

    // a configuration that must be refused
    task automatic expect_refused(stripe_config config_, string what);
      bit [31:0] value;
      bit [31:0] irq;
      if (config_.refusal() == "")
        $fatal(1, "bench: refusal case '%s' passes the model's checks", what);
      write_config(config_);
      source_beats.delete();
      source_next = 0;
      reg_write(REG_CTRL, CTRL_START);
      wait_end(IRQ_REFUSED, 20, value, irq, what);
      if (!(value & STATUS_CFG_ERROR))
        fail($sformatf("%s: STATUS 0x%0h without CFG_ERROR", what, value));
      reg_expect(REG_IRQ_STATUS, IRQ_REFUSED, '1, {" after refusing ", what});
      check_irq_line(1'b1, {"after refusing ", what});
      repeat (40)
        @(posedge vclk);
      reg_write(REG_IRQ_STATUS, IRQ_REFUSED);
      check_irq_line(1'b0, "after clearing REFUSED");
    endtask

    // a random configuration with every field at or one step beyond a limit
    function automatic stripe_config limit_config();
      stripe_config config_ = new();
      config_.stripe_x0 = 10'(test_rng.range(0, 1023));
      config_.src_words = 7'(test_rng.chance(8) ? test_rng.range(0, 65) : test_rng.range(6, 16));
      config_.src_rows = 10'(test_rng.chance(5) ? 0 : test_rng.range(1, 12));
      config_.var_thresh = 16'(test_rng.range(0, 65535));
      for (int r = 0; r < RENDITIONS; r++) begin
        int foot = test_rng.chance(8) ? test_rng.range(120, 800) : test_rng.range(128, 768);
        int first = (64 * int'(config_.stripe_x0) + foot - 1) / foot;
        int last = 64 * (int'(config_.stripe_x0) + 2 * int'(config_.src_words)) / foot - 1;
        int block_rows = (64 * int'(config_.src_rows) + foot - 1) / foot;
        bit fits = (last >= first);
        if (last > first + 2)
          first = first + test_rng.range(0, 1) * (last - first - 2);
        if (last > first + 2)
          last = first + 2;
        if (test_rng.chance(12))
          first = first + test_rng.range(-1, 1);
        if (test_rng.chance(12))
          last = last + test_rng.range(-1, 1);
        if (test_rng.chance(12))
          block_rows = block_rows + test_rng.range(-1, 1);
        if (first < 0)
          first = 0;
        if (last < 0)
          last = 0;
        if (block_rows < 0)
          block_rows = 0;
        config_.set_rendition(r, foot, first, last, block_rows);
        config_.enable[r] = test_rng.chance(fits ? 40 : 5);
      end
      return config_;
    endfunction

    task automatic limit_sweep(int count);
      stripe_config config_;
      int accepted = 0;
      for (int n = 0; n < count; n++) begin
        config_ = limit_config();
        if (config_.refusal() != "") begin
          expect_refused(config_, config_.refusal());
        end else begin
          run_stripe(config_, random_field(config_, default_shape()));
          accepted++;
        end
      end
      note($sformatf("%0d of %0d configurations at the limits accepted", accepted, count));
    endtask

    // first and last block columns, a partial bottom row, refused configurations
    task automatic test_edges();
      stripe_config config_;
      stripe_config base;
      motion_field field;
      field_shape_t shape = default_shape();
      int odd_foot[RENDITIONS] = '{200, 333, 640, 129, 767, 448};
      bit [31:0] value;

      hint_ready_percent = 90;
      source_gap_percent = 5;
      reg_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_REFUSED);

      // the ladder from the stripe's first column to the last stored one
      config_ = new();
      config_.stripe_x0 = 120;
      config_.src_words = 64;
      config_.src_rows = 12;
      config_.var_thresh = 800;
      for (int r = 0; r < RENDITIONS; r++)
        set_full_width(config_, r, LADDER_FOOT[r]);
      note(config_.describe());
      run_stripe(config_, random_field(config_, shape));

      // footprints that cut entries, at an odd stripe origin
      config_ = new();
      config_.stripe_x0 = 37;
      config_.src_words = 50;
      config_.src_rows = 12;
      config_.var_thresh = 300;
      for (int r = 0; r < RENDITIONS; r++)
        set_full_width(config_, r, odd_foot[r]);
      note(config_.describe());
      run_stripe(config_, random_field(config_, shape));

      // the right end of the frame, beyond 16-bit coordinates
      config_ = new();
      config_.stripe_x0 = 1023;
      config_.src_words = 64;
      config_.src_rows = 12;
      config_.var_thresh = 65535;
      set_full_width(config_, 0, 768);
      set_full_width(config_, 3, 128);
      note(config_.describe());
      run_stripe(config_, random_field(config_, shape));

      // 2160 lines on a narrow stripe: the 68th row at 4:1 from rows 536 to 539
      config_ = new();
      config_.stripe_x0 = 0;
      config_.src_words = 4;
      config_.src_rows = 540;
      config_.var_thresh = 600;
      config_.set_rendition(0, 512, 0, 0, 68);
      field = random_field(config_, shape);
      write_config(config_);
      start_stripe(config_, field);
      begin
        bit found = 1'b0;
        foreach (expected_records[n])
          if (field_rendition(expected_records[n]) == 0 && field_row(expected_records[n]) == 67)
            found = 1'b1;
        if (!found)
          fail("model: no record for rendition 0 row 67");
      end
      finish_stripe();
      check_counters("after the edge stripes");

      // refusals, one for each check
      base = new();
      base.stripe_x0 = 30;
      base.src_words = 8;
      base.src_rows = 8;
      base.var_thresh = 100;
      base.set_rendition(4, 256, 8, 10, 2);
      config_ = base.copy(); config_.foot[4] = 127;                   expect_refused(config_, "FOOT 127");
      config_ = base.copy(); config_.foot[4] = 769;                   expect_refused(config_, "FOOT 769");
      config_ = base.copy(); config_.col_first[4] = 10; config_.col_last[4] = 9;
      expect_refused(config_, "COL_FIRST above COL_LAST");
      config_ = base.copy(); config_.col_first[4] = 7;                expect_refused(config_, "first block left of X0");
      config_ = base.copy(); config_.col_last[4] = 11;                expect_refused(config_, "last block right of the store");
      config_ = base.copy(); config_.col_last[4] = 1023; config_.foot[4] = 768; config_.col_first[4] = 3;
      expect_refused(config_, "last block far right, wide product");
      config_ = base.copy(); config_.rows[4] = 0;                     expect_refused(config_, "ROWS 0");
      config_ = base.copy(); config_.rows[4] = 3;                     expect_refused(config_, "row starting at the source's end");
      config_ = base.copy(); config_.enable[4] = 0;                   expect_refused(config_, "no rendition enabled");
      config_ = base.copy(); config_.src_words = 0;                   expect_refused(config_, "SRC_WORDS 0");
      config_ = base.copy(); config_.src_words = 65;                  expect_refused(config_, "SRC_WORDS 65");
      config_ = base.copy(); config_.src_rows = 0;                    expect_refused(config_, "SRC_ROWS 0");
      config_ = base.copy(); config_.set_rendition(0, 128, 15, 22, 4); config_.set_rendition(5, 128, 15, 23, 4);
      expect_refused(config_, "last rendition out of the store");

      // limits that pass, a disabled rendition that would fail, and CFG_ERROR cleared by the next start
      config_ = base.copy();
      set_full_width(config_, 1, 128);
      set_full_width(config_, 2, 448);
      config_.enable[3] = 1'b0;
      config_.foot[3] = 10'd5;
      config_.col_first[3] = 10'd9;
      note(config_.describe());
      run_stripe(config_, random_field(config_, shape));
      reg_expect(REG_STATUS, 32'h0, STATUS_CFG_ERROR | STATUS_BUSY | STATUS_ABORTED, " after an accepted start");
      limit_sweep(30);
      check_counters("after the configurations at the limits");

      // block row above the last source rows
      next_stripe_on_done();
    endtask

    // ROWS 1 maps entry rows 0 and 1 of 30, so the last record leaves long before the last beat. The stripe ends
    // only when both are done, and a stripe started on its DONE gets its beats behind any that are still owed.
    task automatic next_stripe_on_done();
      stripe_config first = new();
      stripe_config second;
      motion_field first_field;
      motion_field second_field;
      bit [31:0] status;
      bit [31:0] irq;
      bit complete;
      int cycles = 0;
      int done_beats;
      int start_beats;

      reg_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ABORT | IRQ_REFUSED);
      hint_ready_percent = 100;
      source_gap_percent = 92;

      first.stripe_x0 = 0;
      first.src_words = 8;
      first.src_rows = 30;
      first.var_thresh = 16'hffff;
      first.set_rendition(0, 128, 0, 7, 1);
      first_field = random_field(first, default_shape());
      write_config(first);
      start_stripe(first, first_field);

      // slow source until the block row has left
      while (expected_next < expected_records.size() && cycles < 3000) begin
        @(posedge vclk);
        cycles++;
      end
      source_gap_percent = 0;
      wait_end(IRQ_DONE, 200, status, irq, "DONE of a stripe with unmapped rows");
      if (source_next != first_field.beats())
        fail($sformatf("stripe with unmapped rows ended with %0d of %0d beats taken", source_next,
                       first_field.beats()));
      if (expected_next != expected_records.size())
        fail($sformatf("stripe with unmapped rows ended with %0d of %0d records sent", expected_next,
                       expected_records.size()));
      count_contrib += stripe_contrib;
      count_overflow += stripe_overflow;

      // next stripe started on DONE
      second = first.copy();
      second.src_words = 4;
      second.src_rows = 6;
      second.set_rendition(0, 128, 0, 3, 3);
      second_field = random_field(second, default_shape());
      done_beats = source_next;
      reg_write(REG_IRQ_STATUS, IRQ_DONE);
      write_config(second);
      reg_write(REG_CTRL, CTRL_START);
      start_beats = source_next;
      if (start_beats != done_beats)
        fail($sformatf("%0d beats taken between DONE and the next START", start_beats - done_beats));

      // its beats queued behind those still owed
      model.clear();
      model.map_stripe(second, second_field);
      stripe_contrib = model.contributions;
      stripe_overflow = model.overflows;
      expected_records = model.records;
      expected_next = 0;
      for (int n = 0; n < second_field.beats(); n++)
        source_beats.push_back(second_field.beat(n));

      wait_end(IRQ_DONE, 200, status, irq, "DONE of the stripe started on DONE");
      if (source_next - start_beats != second_field.beats())
        fail($sformatf("stripe started on DONE took %0d beats up to its DONE, expected %0d", source_next - start_beats,
                       second_field.beats()));
      if (expected_next != expected_records.size())
        fail($sformatf("stripe started on DONE ended with %0d of %0d records sent", expected_next,
                       expected_records.size()));
      if (irq & (IRQ_ABORT | IRQ_REFUSED))
        fail($sformatf("IRQ_STATUS 0x%0h at the end of the stripe started on DONE", irq));
      if (status & (STATUS_CFG_ERROR | STATUS_ABORTED))
        fail($sformatf("STATUS 0x%0h at the end of the stripe started on DONE", status));

      // nothing left over
      wait_stripe_traffic(2000, complete);
      if (source_next < source_beats.size())
        fail($sformatf("%0d source beats never taken", source_beats.size() - source_next));
      source_armed = 1'b0;
      source_beats.delete();
      source_next = 0;
      count_contrib += stripe_contrib;
      count_overflow += stripe_overflow;
      reg_write(REG_IRQ_STATUS, IRQ_DONE);
      check_counters("after the stripe started on DONE");
    endtask

    // 2:1 uni-predicted: the stream holds the rate to a block every eight cycles
    task automatic test_uni_rate();
      stripe_config config_ = new();
      motion_field field;
      field_shape_t shape = default_shape();
      real per_block;

      hint_ready_percent = 100;
      source_gap_percent = 0;
      config_.src_words = 64;
      config_.src_rows = 32;
      config_.var_thresh = 400;
      config_.set_rendition(0, 256, 0, 31, 8);
      shape.intra_percent = 0;
      shape.list0_percent = 60;
      shape.list1_percent = 40;
      shape.ref_count = 2;
      field = random_field(config_, shape);
      record_cycles.delete();
      record_times_enabled = 1'b1;
      run_stripe(config_, field);
      record_times_enabled = 1'b0;
      if (record_cycles.size() != 256) begin
        fail($sformatf("%0d records timed, expected 256", record_cycles.size()));
      end else begin
        per_block = real'(record_cycles[224] - record_cycles[32]) / 192.0;
        note($sformatf("uni-predicted 2:1: %0.2f cycles a block over block rows 1 to 6", per_block));
        if (per_block > 8.5)
          fail($sformatf("uni-predicted 2:1 rate %0.2f cycles a block, above 8.5 (8 plus 6%%)", per_block));
      end
      check_counters("after the rate stripe");
    endtask

    // one key, half the entries at a - d and half at a + d in x
    function automatic void paint_two_levels(motion_field field, int column, int row, int size, int key, int a, int d,
                                             int y, int y_odd_entries);
      int n = 0;
      for (int j = 0; j < size; j++)
        for (int i = 0; i < size; i++) begin
          int x = (n % 2 == 0) ? a - d : a + d;
          int yy = (n < y_odd_entries) ? y + 1 : y;
          if (key >= 16)
            field.set(column * size + i, row * size + j, make_entry(2, 0, key % 16, 0, 0, x, yy));
          else
            field.set(column * size + i, row * size + j, make_entry(1, key, 0, x, yy, 0, 0));
          n++;
        end
    endfunction

    task automatic expect_block(int index, int used, int dropped, int count, string what);
      record_t record = expected_records[index];
      if (field_used(record) != used || field_dropped(record) != dropped || field_count(record) != count)
        fail($sformatf("model: %s gives used %0d dropped %0d count %0d, expected %0d %0d %0d", what, field_used(record),
                       field_dropped(record), field_count(record), used, dropped, count));
    endtask

    // sums over n full entries whose mean lies on a rounding boundary: the lowest fraction above it, or the highest
    // below it, so that an error in any low bit moves the rounded mean
    int boundary_sums[int][$];

    function automatic int boundary_sum(int n, bit upper);
      int slot = 2 * n + upper;
      if (!boundary_sums.exists(slot)) begin
        wide_t area = 4096 * n;
        int e = 0;
        wide_t reciprocal;
        wide_t best_fraction;
        for (int b = 0; b < 20; b++)
          if (area[b])
            e = b;
        reciprocal = (wide_t'(1) << 20) / ((area << (19 - e)) >> 10);
        best_fraction = upper ? -1 : (wide_t'(1) << (e + 11));
        for (int sum = -4000 * n; sum <= 4000 * n; sum++) begin
          wide_t fraction = (wide_t'(sum) * 4096 * reciprocal + (wide_t'(1) << (e + 10))) & ((wide_t'(1) << (e + 11)) - 1);
          if (upper ? fraction > best_fraction : fraction < best_fraction) begin
            best_fraction = fraction;
            boundary_sums[slot].delete();
          end
          if (fraction == best_fraction)
            boundary_sums[slot].push_back(sum);
        end
      end
      return boundary_sums[slot][test_rng.range(0, boundary_sums[slot].size() - 1)];
    endfunction

    // four keys of 2, 3, 5 and 6 entries in every 2:1 block, each mean on a rounding boundary
    function automatic motion_field boundary_field(int columns, int block_rows);
      motion_field field = new(2 * columns, 4 * block_rows);
      int counts[4] = '{2, 3, 5, 6};
      for (int b = 0; b < block_rows; b++)
        for (int c = 0; c < columns; c++) begin
          int owner[16];
          int filled = 0;
          for (int k = 0; k < 4; k++)
            for (int m = 0; m < counts[k]; m++)
              owner[filled++] = k;
          for (int m = 15; m > 0; m--) begin
            int pick = test_rng.range(0, m);
            int keep = owner[m];
            owner[m] = owner[pick];
            owner[pick] = keep;
          end
          for (int k = 0; k < 4; k++) begin
            int sums[2];
            int low[2];
            int extra[2];
            int seen = 0;
            sums[0] = boundary_sum(counts[k], test_rng.chance(50));
            sums[1] = boundary_sum(counts[k], test_rng.chance(50));
            for (int v = 0; v < 2; v++) begin
              low[v] = sums[v] / counts[k];
              if (sums[v] % counts[k] != 0 && sums[v] < 0)
                low[v]--;
              extra[v] = sums[v] - low[v] * counts[k];
            end
            for (int m = 0; m < 16; m++)
              if (owner[m] == k) begin
                int x = low[0] + ((seen < extra[0]) ? 1 : 0);
                int y = low[1] + ((seen < extra[1]) ? 1 : 0);
                field.set(4 * c + m % 4, 4 * b + m / 4, make_entry(1 + k % 2, k, k, x, y, x, y));
                seen++;
              end
          end
        end
      return field;
    endfunction

    // a component for a slot of one contribution of area a whose mean lies just above a rounding boundary, so that
    // the low bits of a partial area take part; returns the start value when none is in range
    function automatic int sliver_component(int a, int start);
      wide_t area = a;
      int e = 0;
      wide_t reciprocal;
      for (int b = 0; b < 20; b++)
        if (area[b])
          e = b;
      reciprocal = (wide_t'(1) << 20) / ((area << (19 - e)) >> 10);
      for (int n = 0; n < 8192; n++) begin
        int value = -4096 + (start + 4096 + n) % 8192;
        wide_t fraction = (wide_t'(value) * area * reciprocal + (wide_t'(1) << (e + 10))) & ((wide_t'(1) << (e + 11)) - 1);
        if (fraction > 0 && fraction < 128)
          return value;
      end
      return start;
    endfunction

    // FOOT 129 from X0 0: the right column of block c is a sliver (c + 1) mod 64 sixteenths wide. Only every third
    // entry column carries motion, one key for each row in three, so a block holds at most three slots and every
    // sliver slot reaches a hint
    function automatic motion_field sliver_field(int words, int rows);
      motion_field field = new(words, rows);
      for (int j = 0; j < rows; j++)
        for (int i = 0; i < 2 * words; i++)
          field.set(i, j, make_entry((i % 3 == 2) ? 1 + j % 2 : 0, j % 3, j % 3, test_rng.range(-4096, 4095),
                                     test_rng.range(-4096, 4095), test_rng.range(-4096, 4095), test_rng.range(-4096, 4095)));
      for (int b = 0; b < (64 * rows + 128) / 129; b++)
        for (int c = 0; c < 128 * words / 129; c++) begin
          int right = ((c + 1) * 129 - 1) / 64;
          int w = (c + 1) * 129 - 64 * right;
          if (right % 3 != 2)
            continue;
          for (int j = b * 129 / 64; j <= ((b + 1) * 129 - 1) / 64 && j < rows; j++) begin
            int h = (((b + 1) * 129 < 64 * (j + 1)) ? (b + 1) * 129 : 64 * (j + 1)) - ((b * 129 > 64 * j) ? b * 129 : 64 * j);
            if (w * h < 1024) begin
              int x = sliver_component(w * h, test_rng.range(-4096, 4095));
              int y = sliver_component(w * h, test_rng.range(-4096, 4095));
              field.set(right, j, make_entry(1 + j % 2, j % 3, j % 3, x, y, x, y));
            end
          end
        end
      return field;
    endfunction

    // slots around the variance threshold
    task automatic test_variance();
      stripe_config config_;
      motion_field field;
      int thresholds[4] = '{399, 400, 3, 4};
      int scale_probe[10] = '{2047, 2048, 2049, 4095, -2048, -2049, -4096, 1, -1, 0};
      int sliver_foot[RENDITIONS] = '{129, 193, 257, 385, 513, 767};

      hint_ready_percent = 100;
      source_gap_percent = 0;
      field = new(16, 4);
      paint_two_levels(field, 0, 0, 4, 0, 1020, 20, 0, 0);
      paint_two_levels(field, 1, 0, 4, 0, 1020, 20, 0, 8);
      paint_two_levels(field, 2, 0, 4, 3, 3000, 2, -3000, 0);
      paint_two_levels(field, 3, 0, 4, 17, 3000, 2, -3000, 1);
      paint_two_levels(field, 4, 0, 4, 5, -4056, 20, 4095, 0);
      paint_two_levels(field, 5, 0, 4, 0, 1020, 20, 0, 0);
      for (int n = 0; n < 6; n++)
        field.set(20 + n % 4, n / 4, make_entry(2, 0, 1, 0, 0, 2500, 2500));
      for (int j = 0; j < 4; j++)
        for (int i = 0; i < 4; i++) begin
          int n = 4 * j + i;
          field.set(24 + i, j, make_entry(1, n % 4, 0, (n % 4 == 1) ? ((n < 8) ? -20 : 20) : 4000 + (n % 4) * ((n < 8) ? 0 : 1),
                                          -10, 0, 0));
        end
      for (int j = 0; j < 4; j++)
        for (int i = 0; i < 4; i++)
          field.set(28 + i, j, make_entry(3, 2, 2, (i % 2) ? 1000 : 1040, 7, (j % 2) ? -2998 : -3002, -3000));

      foreach (thresholds[t]) begin
        config_ = new();
        config_.src_words = 16;
        config_.src_rows = 4;
        config_.var_thresh = 16'(thresholds[t]);
        config_.set_rendition(0, 256, 0, 7, 1);
        write_config(config_);
        start_stripe(config_, field);
        case (thresholds[t])
          399: begin
            expect_block(0, 1, 1, 0, "variance 400 at 399");
            expect_block(2, 1, 0, 1, "variance 4 at 399");
          end
          400: begin
            expect_block(0, 1, 0, 1, "variance 400 at 400");
            expect_block(1, 1, 1, 0, "variance 400.25 at 400");
            expect_block(4, 1, 0, 1, "variance 400 near -4056 at 400");
          end
          3: expect_block(2, 1, 1, 0, "variance 4 near 3000 at 3");
          4: begin
            expect_block(2, 1, 0, 1, "variance 4 near 3000 at 4");
            expect_block(3, 1, 1, 0, "variance 4.06 near 3000 at 4");
          end
        endcase
        finish_stripe();
      end

      // 6:1 at the ends of the vector range
      field = new(18, 12);
      for (int j = 0; j < 12; j++)
        for (int i = 0; i < 12; i++) begin
          field.set(i, j, make_entry(1, 9, 0, 4095, -4096, 0, 0));
          field.set(12 + i, j, make_entry(1, 9, 0, ((i + j) % 2) ? 4093 : 4095, -4096, 0, 0));
          field.set(24 + i, j, make_entry(1, 9, 0, ((i + j) % 2) ? 4095 : -4096, ((i + j) % 2) ? -4096 : 4095, 0, 0));
        end
      for (int t = 0; t < 2; t++) begin
        config_ = new();
        config_.src_words = 18;
        config_.src_rows = 12;
        config_.var_thresh = 16'(t);
        config_.set_rendition(5, 768, 0, 2, 1);
        write_config(config_);
        start_stripe(config_, field);
        expect_block(0, 1, 0, 1, "constant extreme vector");
        expect_block(1, 1, t ? 0 : 1, t, "variance 1 at 4094");
        expect_block(2, 1, 1, 0, "full-range spread");
        finish_stripe();
      end
      // scaled vectors at the limits of the 13-bit range, four keys a block so both slots of a pair see them
      field = new(10, 2);
      for (int c = 0; c < 10; c++) begin
        int x = scale_probe[c];
        for (int k = 0; k < 4; k++)
          field.set(2 * c + k % 2, k / 2, make_entry(3, k / 2, k % 2, x, -1 - x, -1 - x, x));
      end
      config_ = new();
      config_.src_words = 10;
      config_.src_rows = 2;
      config_.set_rendition(0, 128, 0, 9, 1);
      config_.set_rendition(3, 128, 0, 9, 1);
      config_.scale[0] = 16'hffff;
      config_.scale[3] = 16'd40000;
      run_stripe(config_, field);

      // footprints that leave thin slivers of entries, so slot areas go down to a few sixteenths squared
      config_ = new();
      config_.stripe_x0 = 3;
      config_.src_words = 24;
      config_.src_rows = 16;
      config_.var_thresh = 16'hffff;
      for (int r = 0; r < RENDITIONS; r++)
        set_full_width(config_, r, sliver_foot[r]);
      field = new(24, 16);
      for (int j = 0; j < 16; j++)
        for (int i = 0; i < 48; i++) begin
          int key = test_rng.range(0, 7);
          int mx = test_rng.range(-4096, 4095);
          int my = test_rng.range(-4096, 4095);
          field.set(i, j, make_entry(key < 4 ? 1 : 2, key % 4, key % 4, mx, my, mx, my));
        end
      run_stripe(config_, field);

      // means on rounding boundaries
      config_ = new();
      config_.src_words = 16;
      config_.src_rows = 16;
      config_.var_thresh = 16'hffff;
      config_.set_rendition(2, 256, 0, 7, 4);
      field = boundary_field(8, 4);
      run_stripe(config_, field);

      // the same on slivers, where the sums carry low bits
      config_ = new();
      config_.src_words = 32;
      config_.src_rows = 16;
      config_.var_thresh = 16'hffff;
      config_.set_rendition(1, 129, 0, 30, 8);
      field = sliver_field(32, 16);
      run_stripe(config_, field);
      check_counters("after the variance stripes");
    endtask

    // random back-pressure with long stalls that fill the queue
    task automatic test_backpressure();
      stripe_config config_;
      motion_field field;
      bit complete;
      bit [31:0] value;

      reg_write(REG_IRQ_ENABLE, IRQ_DONE);
      for (int s = 0; s < 2; s++) begin
        config_ = new();
        config_.stripe_x0 = 10'(test_rng.range(0, 200));
        config_.src_words = 32;
        config_.src_rows = 32;
        config_.var_thresh = 16'(test_rng.range(0, 2000));
        set_full_width(config_, 0, 128);
        set_full_width(config_, 2, 256);
        if (s == 1)
          set_full_width(config_, 4, 512);
        field = random_field(config_, default_shape());
        write_config(config_);
        source_gap_percent = 30;
        hint_ready_percent = 50;
        // the first stall holds the pipeline from about 700 cycles in, and the store has taken every beat by 1700
        hint_stall_left = (s == 0) ? 2000 : 0;
        start_stripe(config_, field);
        while (source_next < source_beats.size() || expected_next < expected_records.size()) begin
          int pick = test_rng.range(0, 99);
          repeat (test_rng.range(50, 400))
            @(posedge vclk);
          if (pick < 10) begin
            hint_stall_left = test_rng.range(250, 1500);
          end else if (pick < 20) begin
            source_stall_left = test_rng.range(50, 800);
          end else begin
            hint_ready_percent = test_rng.range(5, 100);
            source_gap_percent = test_rng.range(0, 90);
          end
          if (vclk_cycle > 400000)
            break;
        end
        hint_ready_percent = 100;
        source_gap_percent = 0;
        finish_stripe();
      end
      check_counters("after back-pressure");
    endtask

    // vrst_n alone: once while idle, then twice in mid-traffic
    task automatic test_vreset();
      stripe_config config_;
      motion_field field;
      bit [31:0] value;

      reg_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ABORT | IRQ_REFUSED);
      @(posedge vclk);
      #(0.37 * vclk_period);
      assert_vreset(5, 1'b0);
      wait_vreset_released();
      repeat (40)
        @(posedge hclk);
      reg_expect(REG_IRQ_STATUS, 32'h0, '1, " after vrst_n while idle");
      reg_expect(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_ABORTED | STATUS_CFG_ERROR, " after vrst_n while idle");

      config_ = new();
      config_.stripe_x0 = 64;
      config_.src_words = 24;
      config_.src_rows = 24;
      config_.var_thresh = 700;
      set_full_width(config_, 0, 128);
      set_full_width(config_, 1, 192);
      set_full_width(config_, 3, 384);
      write_config(config_);
      for (int pass = 0; pass < 2; pass++) begin
        bit [31:0] status;
        field = random_field(config_, default_shape());
        source_gap_percent = 10;
        hint_ready_percent = 80;
        start_stripe(config_, field);
        while (expected_next < expected_records.size() / 3)
          @(posedge vclk);
        if (pass == 0) begin
          hint_stall_left = 60;
          repeat (30)
            @(posedge vclk);
        end
        if (!hint_valid && pass == 0)
          fail("no record waiting on the hint stream before the reset");
        #(test_rng.range(1, 99) * vclk_period / 100.0);
        note($sformatf("vrst_n asserted with %0d of %0d beats taken, %0d of %0d records", source_next,
                       source_beats.size(), expected_next, expected_records.size()));
        assert_vreset(6, 1'b0);
        #0.01;
        field = random_field(config_, default_shape());
        load_stripe(config_, field);
        wait_vreset_released();

        // the stripe ends as aborted and the settings stay
        wait_end(IRQ_ABORT, 150, status, value, "ABORT after vrst_n in a stripe");
        if ((status & (STATUS_ABORTED | STATUS_CFG_ERROR)) != STATUS_ABORTED)
          fail($sformatf("STATUS 0x%0h after vrst_n in a stripe, expected ABORTED", status));
        reg_write(REG_CTRL, CTRL_START);
        source_armed = 1'b1;
        reg_expect(REG_IRQ_STATUS, IRQ_ABORT, '1, " after vrst_n in a stripe");
        check_irq_line(1'b1, "after ABORT");
        reg_write(REG_IRQ_STATUS, IRQ_ABORT);
        check_irq_line(1'b0, "after clearing ABORT");
        check_config(config_, " after vrst_n");
        source_gap_percent = 0;
        hint_ready_percent = 100;
        finish_stripe();
        reg_expect(REG_STATUS, 32'h0, STATUS_ABORTED, " after the stripe that followed an abort");
        check_counters("stripe after vrst_n");
      end
    endtask

    // hrst_n alone in mid-traffic: the stripe finishes on its own settings
    task automatic test_hreset();
      stripe_config config_;
      motion_field field;
      ahb_result_t result;
      int id;
      bit complete;
      bit [31:0] value;
      bit [31:0] contrib;
      bit [31:0] overflow;
      bit [31:0] records;

      // a refused start leaves its interrupt pending for the reset to clear
      reg_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ABORT | IRQ_REFUSED);
      reg_write(REG_CTRL, CTRL_START);
      wait_busy_low(100, value);
      check_irq_line(1'b1, "with REFUSED pending");

      config_ = new();
      config_.stripe_x0 = 300;
      config_.src_words = 32;
      config_.src_rows = 24;
      config_.var_thresh = 900;
      set_full_width(config_, 1, 192);
      set_full_width(config_, 2, 256);
      set_full_width(config_, 5, 768);
      field = random_field(config_, default_shape());
      write_config(config_);
      source_gap_percent = 10;
      hint_ready_percent = 80;
      start_stripe(config_, field);
      while (expected_next < expected_records.size() / 4)
        @(posedge vclk);

      // the write queued now is placed in the first hclk cycle after release
      #(test_rng.range(1, 99) * HCLK_PERIOD / 100.0);
      note($sformatf("hrst_n asserted with %0d of %0d records", expected_next, expected_records.size()));
      assert_hreset(5);
      ahb_post(1'b1, REG_IRQ_ENABLE, IRQ_DONE, 3'd2, 1'b0, 0, id);
      ahb_collect(id, result);
      if (result.lost || result.error || result.waits != 1)
        fail($sformatf("write in the first cycle after hrst_n: lost %0d error %0d after %0d wait states", result.lost,
                       result.error, result.waits));
      check_irq_line(1'b0, "after hrst_n cleared REFUSED");
      reg_expect(REG_IRQ_ENABLE, IRQ_DONE, '1, " written in the first cycle after hrst_n");
      reg_expect(REG_STATUS, STATUS_BUSY, '1, " while the stripe continues");
      reg_expect(REG_IRQ_STATUS, 32'h0, '1, " after hrst_n");
      check_config_cleared(" after hrst_n");
      reg_write(REG_VAR_THRESH, 32'h5, 1'b1);
      reg_write(REG_CTRL, CTRL_START, 1'b1);

      wait_stripe_traffic(20000, complete);
      source_armed = 1'b0;
      count_contrib += stripe_contrib;
      count_overflow += stripe_overflow;
      wait_busy_low(200, value);
      repeat (20)
        @(posedge hclk);
      reg_expect(REG_IRQ_STATUS, 32'h0, '1, " after a stripe that outlived hrst_n");
      check_irq_line(1'b0, "after a stripe that outlived hrst_n");
      check_counters("after the stripe that outlived hrst_n");

      // idle reset, then a read in its first cycle
      @(posedge hclk);
      #(0.61 * HCLK_PERIOD);
      assert_hreset(4);
      ahb_post(1'b0, REG_ID, '0, 3'd2, 1'b0, 0, id);
      ahb_collect(id, result);
      if (result.lost || result.error || result.waits != 1 || result.rdata[31:8] != 24'h4d564d)
        fail($sformatf("ID read in the first cycle after hrst_n: 0x%08h lost %0d error %0d after %0d wait states",
                       result.rdata, result.lost, result.error, result.waits));
      reg_expect(REG_IRQ_ENABLE, 32'h0, '1, " after hrst_n");
      reg_expect(REG_STATUS, 32'h0, '1, " after hrst_n cleared SNAP_READY");
      reg_expect(REG_SNAP_CONTRIB, 32'h0, '1, " after hrst_n");
      reg_expect(REG_SNAP_OVERFLOW, 32'h0, '1, " after hrst_n");
      reg_expect(REG_SNAP_RECORDS, 32'h0, '1, " after hrst_n");

      // a halfword write held in the reset's tail, then refused
      @(posedge hclk);
      #(0.45 * HCLK_PERIOD);
      assert_hreset(4);
      ahb_post(1'b1, REG_VAR_THRESH, 32'h3c, 3'd1, 1'b0, 0, id);
      ahb_collect(id, result);
      if (result.lost || !result.error || result.plain_waits != 1)
        fail($sformatf("halfword write in the first cycle after hrst_n: lost %0d error %0d after %0d plain wait states",
                       result.lost, result.error, result.plain_waits));
      reg_expect(REG_VAR_THRESH, 32'h0, '1, " after a halfword write in the reset's tail");

      // both resets, and a write in the first hclk cycle after hrst_n
      reg_write(REG_VAR_THRESH, 32'h77);
      @(posedge hclk);
      #(0.3 * HCLK_PERIOD);
      assert_vreset(7, 1'b0);
      assert_hreset(4);
      ahb_post(1'b1, REG_SRC_ROWS, 32'h2b, 3'd2, 1'b0, 0, id);
      ahb_collect(id, result);
      if (result.lost || result.error || result.waits != 1)
        fail($sformatf("write in the first cycle after both resets: lost %0d error %0d after %0d wait states",
                       result.lost, result.error, result.waits));
      wait_vreset_released();
      reg_expect(REG_SRC_ROWS, 32'h2b, '1, " written in the first cycle after both resets");
      reg_expect(REG_VAR_THRESH, 32'h0, '1, " after both resets");
      repeat (20)
        @(posedge hclk);
      reg_expect(REG_STATUS, 32'h0, '1, " after both resets");
      reg_expect(REG_IRQ_STATUS, 32'h0, '1, " after both resets");

      reg_write(REG_IRQ_ENABLE, IRQ_DONE);
      config_ = small_config();
      field = random_field(config_, default_shape());
      write_config(config_);
      start_stripe(config_, field);
      wait_stripe_traffic(20000, complete);
      while (!ahb_irq)
        @(posedge hclk);
      finish_stripe();
      check_counters("after hrst_n, counters kept");

      // first access after hrst_n in a stripe
      first_access_after_hreset();
    endtask

    // hrst_n at its minimum length three times in one stripe, each time with an access in the first cycle after it
    task automatic first_access_after_hreset();
      stripe_config config_ = new();
      motion_field field;
      ahb_result_t result;
      int ids[2];
      bit complete;
      bit [31:0] value;

      config_.src_words = 16;
      config_.src_rows = 16;
      config_.var_thresh = 900;
      set_full_width(config_, 0, 128);
      field = random_field(config_, default_shape());
      reg_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ABORT | IRQ_REFUSED);
      write_config(config_);
      source_gap_percent = 60;
      hint_ready_percent = 100;
      start_stripe(config_, field);
      while (source_next < 40)
        @(posedge vclk);

      // STATUS in the first two cycles
      @(posedge hclk);
      assert_hreset(4);
      ahb_pipelined = 1'b1;
      foreach (ids[n])
        ahb_post(1'b0, REG_STATUS, '0, 3'd2, 1'b0, 0, ids[n]);
      foreach (ids[n]) begin
        ahb_collect(ids[n], result);
        if (result.lost || result.error || result.waits != 1 - n || result.rdata != STATUS_BUSY)
          fail($sformatf("STATUS read in cycle %0d after hrst_n: 0x%08h lost %0d error %0d after %0d wait states", n + 1,
                         result.rdata, result.lost, result.error, result.waits));
      end
      ahb_pipelined = 1'b0;

      // START in the first cycle
      @(posedge hclk);
      assert_hreset(4);
      ahb_post(1'b1, REG_CTRL, CTRL_START, 3'd2, 1'b0, 0, ids[0]);
      ahb_collect(ids[0], result);
      if (result.lost || !result.error || result.plain_waits != 2)
        fail($sformatf("START in the first cycle after hrst_n: lost %0d error %0d after %0d plain wait states",
                       result.lost, result.error, result.plain_waits));

      // a START that was taken would have been checked and refused by now
      repeat (START_CHECK_CYCLES + 10)
        @(posedge hclk);
      reg_expect(REG_IRQ_STATUS, 32'h0, '1, " after START in the first cycle after hrst_n");
      reg_expect(REG_STATUS, STATUS_BUSY, '1, " after START in the first cycle after hrst_n");

      // settings write in the first cycle
      @(posedge hclk);
      assert_hreset(4);
      ahb_post(1'b1, REG_SRC_WORDS, 32'h5, 3'd2, 1'b0, 0, ids[0]);
      ahb_collect(ids[0], result);
      if (result.lost || !result.error || result.plain_waits != 1)
        fail($sformatf("SRC_WORDS write in the first cycle after hrst_n: lost %0d error %0d after %0d plain wait states",
                       result.lost, result.error, result.plain_waits));
      reg_expect(REG_SRC_WORDS, 32'h0, '1, " after a write in the first cycle after hrst_n");
      if (source_next >= source_beats.size())
        fail("stripe took its last beat before the accesses after hrst_n were done");

      // the stripe ends on its own settings
      wait_stripe_traffic(20000, complete);
      source_armed = 1'b0;
      count_contrib += stripe_contrib;
      count_overflow += stripe_overflow;
      wait_busy_low(200, value);
      repeat (20)
        @(posedge hclk);
      reg_expect(REG_IRQ_STATUS, 32'h0, '1, " after a stripe that outlived three hrst_n pulses");
      reg_expect(REG_STATUS, 32'h0, '1, " after a stripe that outlived three hrst_n pulses");
      check_counters("after the stripe that outlived three hrst_n pulses");
    endtask

    // a stripe whose fate depends on where a reset met its handshake: all of it or none
    task automatic settle_probe(bit vclk_reset, bit hclk_reset, string what, output bit ran);
      bit complete;
      bit [31:0] status;
      bit [31:0] irq;

      // after hrst_n, BUSY shows a stripe only once the running flag has crossed again; after vrst_n alone BUSY
      // stays high until the stripe ends or aborts
      if (hclk_reset)
        repeat (16)
          @(posedge hclk);
      wait_busy_low(3000, status);
      ran = (source_next > 0 || expected_next > 0);
      if (ran) begin
        wait_stripe_traffic(4000, complete);
        if (!complete)
          fail($sformatf("%s: stripe stopped part way", what));
        wait_busy_low(3000, status);
        count_contrib += stripe_contrib;
        count_overflow += stripe_overflow;
      end

      // 20 cycles hold two round trips of a four-phase handshake through the two-flop synchronizers, so a late
      // DONE or ABORT from a handshake that the reset left behind is set by then
      repeat (20)
        @(posedge hclk);
      reg_read(REG_IRQ_STATUS, irq);
      if (hclk_reset) begin
        if (irq != 0)
          fail($sformatf("%s: IRQ_STATUS 0x%0h after hrst_n", what, irq));
      end else if (vclk_reset) begin
        if (ran && irq != IRQ_DONE)
          fail($sformatf("%s: stripe ran after vrst_n but IRQ_STATUS is 0x%0h", what, irq));
        if (!ran && irq != IRQ_ABORT && irq != IRQ_DONE)
          fail($sformatf("%s: IRQ_STATUS 0x%0h, expected DONE or ABORT", what, irq));
        if (((status & STATUS_ABORTED) != 0) != (irq == IRQ_ABORT))
          fail($sformatf("%s: STATUS 0x%0h disagrees with IRQ_STATUS 0x%0h", what, status, irq));
      end
      if (vclk_reset && hclk_reset && (status & (STATUS_BUSY | STATUS_ABORTED | STATUS_CFG_ERROR)) != 0)
        fail($sformatf("%s: STATUS 0x%0h after both resets", what, status));
      if (vclk_reset && hclk_reset && ran)
        fail($sformatf("%s: a stripe ran after both resets", what));
      reg_write(REG_IRQ_STATUS, 32'h7);
      source_beats.delete();
      source_next = 0;
      expected_records.delete();
      expected_next = 0;
      source_armed = 1'b0;
    endtask

    // the first stripe after a reset, then the counters; a stripe that ran in full after vrst_n alone has already
    // been that stripe, since the hclk domain kept its state
    task automatic recover(bit vclk_reset, bit hclk_reset, bit ran, string what);
      if (vclk_reset && !hclk_reset && ran)
        check_counters(what);
      else
        run_small_stripe(what);
    endtask

    // the minimum reset of one or both domains, asserted just after an edge of its own clock
    task automatic minimum_reset(bit vclk_reset, bit hclk_reset, bit rerun_possible);
      if (hclk_reset) begin
        @(posedge hclk);
        assert_hreset(4);
      end
      if (vclk_reset) begin
        @(posedge vclk);
        assert_vreset(4, rerun_possible);
      end
    endtask

    // one reset alone, offset_ns from the edge that ends the START check; the stripe then runs in full or not at all
    task automatic commit_probe(bit vclk_reset, real offset_ns);
      stripe_config config_ = small_config();
      motion_field field = random_field(config_, default_shape());
      ahb_result_t result;
      real check_end;
      real asserted;
      bit ready_before;
      bit complete;
      bit ran;
      bit [31:0] status;
      bit [31:0] irq;
      string what;

      write_config(config_);
      load_stripe(config_, field);
      src_ready_seen = 1'b0;
      ahb_access(1'b1, REG_CTRL, CTRL_START, 3'd2, result);
      source_armed = 1'b1;
      if (result.error || result.waits != 0)
        fail($sformatf("START before a reset: error %0d after %0d wait states", result.error, result.waits));
      check_end = result.end_time + START_CHECK_CYCLES * HCLK_PERIOD;
      #(check_end + offset_ns - $realtime);
      ready_before = src_ready_seen;
      asserted = $realtime;
      // five edges, so the reset stays low for at least four periods from any phase
      if (vclk_reset)
        assert_vreset(5, 1'b1);
      else
        assert_hreset(5);
      wait_vreset_released();
      wait_hreset_released();
      what = $sformatf("%s %0.1f ns from the end of the START check", vclk_reset ? "vrst_n" : "hrst_n", offset_ns);

      if (vclk_reset) begin
        wait_end(IRQ_DONE | IRQ_ABORT, 200, status, irq, what);
      end else begin
        repeat (16)
          @(posedge hclk);
        wait_busy_low(3000, status);
      end
      ran = (source_next > 0 || expected_next > 0);
      if (ran) begin
        wait_stripe_traffic(4000, complete);
        if (!complete)
          fail($sformatf("%s: stripe stopped part way", what));
        wait_busy_low(3000, status);
        count_contrib += stripe_contrib;
        count_overflow += stripe_overflow;
      end
      repeat (20)
        @(posedge hclk);
      reg_read(REG_IRQ_STATUS, irq);
      reg_read(REG_STATUS, status);
      note($sformatf("%s: stripe %s, IRQ_STATUS 0x%0h", what, ran ? "ran" : "did not run", irq));

      if (vclk_reset) begin
        if (asserted > check_end && irq != IRQ_ABORT)
          fail($sformatf("%s: vrst_n after the check, IRQ_STATUS 0x%0h, expected ABORT", what, irq));
        if (vrelease_time + 3.0 * vclk_period < check_end && !(ran && irq == IRQ_DONE))
          fail($sformatf("%s: vrst_n released before the check ended, IRQ_STATUS 0x%0h, expected the stripe and DONE",
                         what, irq));
        if (ran != (irq == IRQ_DONE) || (irq != IRQ_DONE && irq != IRQ_ABORT))
          fail($sformatf("%s: stripe %s with IRQ_STATUS 0x%0h", what, ran ? "ran" : "did not run", irq));
        if (((status & STATUS_ABORTED) != 0) != (irq == IRQ_ABORT))
          fail($sformatf("%s: STATUS 0x%0h disagrees with IRQ_STATUS 0x%0h", what, status, irq));
      end else begin
        if (asserted < check_end && ran)
          fail($sformatf("%s: hrst_n before the check ended, but the stripe ran", what));
        if (ready_before && !ran)
          fail($sformatf("%s: src_ready had risen, but the stripe did not run", what));
        if (irq != 0)
          fail($sformatf("%s: IRQ_STATUS 0x%0h after hrst_n", what, irq));
      end
      if (status & STATUS_BUSY)
        fail($sformatf("%s: STATUS 0x%0h after the stripe", what, status));
      reg_write(REG_IRQ_STATUS, 32'h7);
      source_beats.delete();
      source_next = 0;
      expected_records.delete();
      expected_next = 0;
      source_armed = 1'b0;
    endtask

    task automatic wait_cycles(bit on_vclk, int cycles);
      repeat (cycles)
        if (on_vclk)
          @(posedge vclk);
        else
          @(posedge hclk);
    endtask

    task automatic probe_start(stripe_config config_);
      motion_field field = random_field(config_, default_shape());
      write_config(config_);
      start_stripe(config_, field);
    endtask

    task automatic test_min_reset();
      string kinds[3] = '{"vrst_n", "hrst_n", "both"};
      stripe_config config_;
      int offsets[3] = '{24, 10, 10};
      bit [31:0] contrib;
      bit [31:0] overflow;
      bit [31:0] records;
      bit ran;

      // from random traffic, each kind twice
      for (int n = 0; n < 6; n++) begin
        int kind = n % 3;
        bit v = (kind != 1);
        bit h = (kind != 0);
        config_ = small_config();
        config_.src_rows = 24;
        config_.src_words = 16;
        set_full_width(config_, 0, 128);
        set_full_width(config_, 2, 256);
        source_gap_percent = test_rng.range(0, 50);
        hint_ready_percent = test_rng.range(20, 100);
        probe_start(config_);
        wait_cycles(1'b1, test_rng.range(10, 1500));
        note($sformatf("%s at minimum length from random traffic", kinds[kind]));
        minimum_reset(v, h, 1'b1);
        wait_vreset_released();
        wait_hreset_released();
        source_gap_percent = 0;
        hint_ready_percent = 100;
        settle_probe(v, h, $sformatf("%s from random traffic", kinds[kind]), ran);
        recover(v, h, ran, $sformatf("after %s from random traffic", kinds[kind]));
      end

      // over the start handshake
      note("sweep over the START handshake");
      for (int kind = 0; kind < 3; kind++)
        for (int k = 0; k < offsets[kind]; k++) begin
          bit v = (kind != 1);
          bit h = (kind != 0);
          config_ = small_config();
          probe_start(config_);
          wait_cycles(v && !h, k);
          minimum_reset(v, h, 1'b1);
          wait_vreset_released();
          wait_hreset_released();
          settle_probe(v, h, $sformatf("%s %0d cycles after START", kinds[kind], k), ran);
          recover(v, h, ran, $sformatf("after %s %0d cycles after START", kinds[kind], k));
        end

      // over the snapshot handshake, in mid-traffic
      note("sweep over the SNAP handshake");
      for (int kind = 0; kind < 3; kind++)
        for (int k = 0; k < offsets[kind]; k++) begin
          bit v = (kind != 1);
          bit h = (kind != 0);
          config_ = small_config();
          config_.src_words = 8;
          config_.src_rows = 24;
          set_full_width(config_, 5, 128);
          probe_start(config_);
          while (expected_next < expected_records.size() / 4)
            @(posedge vclk);
          reg_write(REG_CTRL, CTRL_SNAP);
          wait_cycles(v && !h, k);
          minimum_reset(v, h, 1'b0);
          wait_vreset_released();
          wait_hreset_released();
          settle_probe(v, h, $sformatf("%s %0d cycles after SNAP", kinds[kind], k), ran);
          if (!h)
            reg_expect(REG_STATUS, STATUS_SNAP_READY, STATUS_SNAP_READY, " after a reset met a snapshot");
          else
            reg_expect(REG_STATUS, 32'h0, STATUS_SNAP_READY, " after hrst_n met a snapshot");
          recover(v, h, ran, $sformatf("after %s %0d cycles after SNAP", kinds[kind], k));
        end

      // over the hand-over of a stripe to vclk
      note("sweep over the end of the START check");
      for (int kind = 0; kind < 2; kind++)
        for (int m = 0; m < 12; m++)
          commit_probe(kind == 0, (kind == 0) ? -17.0 + 2.0 * m : -5.0 + 2.0 * m);
      run_small_stripe("after the sweep over the end of the START check");

      // over the end of a stripe, from its last hint beat
      note("sweep over the end of a stripe");
      for (int kind = 0; kind < 3; kind++)
        for (int k = 0; k < offsets[kind]; k++) begin
          bit v = (kind != 1);
          bit h = (kind != 0);
          config_ = small_config();
          probe_start(config_);
          while (expected_next < expected_records.size() - 1)
            @(posedge vclk);
          while (expected_next < expected_records.size())
            @(posedge vclk);
          wait_cycles(v && !h, k);
          count_contrib += stripe_contrib;
          count_overflow += stripe_overflow;
          source_beats.delete();
          source_next = 0;
          expected_records.delete();
          expected_next = 0;
          source_armed = 1'b0;
          minimum_reset(v, h, 1'b0);
          wait_vreset_released();
          wait_hreset_released();
          settle_probe(v, h, $sformatf("%s %0d cycles after the last record", kinds[kind], k), ran);
          recover(v, h, ran, $sformatf("after %s %0d cycles after the last record", kinds[kind], k));
        end
    endtask

    // a second SNAP while the first is in progress is ignored, and the copy then holds while traffic runs
    task automatic check_snapshot_held();
      int first;
      int second;
      bit [31:0] held[3];
      bit [31:0] again[3];
      bit [31:0] value;
      ahb_result_t result;
      ahb_pipelined = 1'b1;
      ahb_post(1'b1, REG_CTRL, CTRL_SNAP, 3'd2, 1'b0, 0, first);
      ahb_post(1'b1, REG_CTRL, CTRL_SNAP, 3'd2, 1'b0, 0, second);
      ahb_collect(first, result);
      ahb_collect(second, result);
      ahb_pipelined = 1'b0;
      if (result.error)
        fail("SNAP while a snapshot is in progress: ERROR response");

      // STATUS and SNAP_CONTRIB read in back-to-back pairs: the count read next to the first SNAP_READY is final
      ahb_pipelined = 1'b1;
      for (int n = 0; n < 100; n++) begin
        int status_id;
        int count_id;
        ahb_post(1'b0, REG_STATUS, '0, 3'd2, 1'b0, 0, status_id);
        ahb_post(1'b0, REG_SNAP_CONTRIB, '0, 3'd2, 1'b0, 0, count_id);
        ahb_collect(status_id, result);
        value = result.rdata;
        ahb_collect(count_id, result);
        if (value & STATUS_SNAP_READY) begin
          held[0] = result.rdata;
          break;
        end
      end
      ahb_pipelined = 1'b0;
      if (!(value & STATUS_SNAP_READY))
        fail("SNAP_READY does not rise after two SNAP writes");
      reg_read(REG_SNAP_CONTRIB, again[0]);
      if (again[0] != held[0])
        fail($sformatf("SNAP_CONTRIB %0d next to the first SNAP_READY, then %0d", held[0], again[0]));
      reg_read(REG_SNAP_CONTRIB, held[0]);
      reg_read(REG_SNAP_OVERFLOW, held[1]);
      reg_read(REG_SNAP_RECORDS, held[2]);
      repeat (300)
        @(posedge vclk);
      reg_expect(REG_STATUS, STATUS_SNAP_READY, STATUS_SNAP_READY, " 300 cycles after a snapshot");
      reg_read(REG_SNAP_CONTRIB, again[0]);
      reg_read(REG_SNAP_OVERFLOW, again[1]);
      reg_read(REG_SNAP_RECORDS, again[2]);
      if (held != again)
        fail($sformatf("snapshot changed without SNAP: %0d %0d %0d, then %0d %0d %0d", held[0], held[1], held[2],
                       again[0], again[1], again[2]));
    endtask

    // shift phase at the boundary: scan_en rises with both clocks low, the
    // ring must show groups 0 to 3 in turn, and both domains are then reset,
    // because shift leaves every register scrambled
    task automatic check_shift_phase();
      bit [3:0] expected;
      hint_ready_percent = 0;
      repeat (4)
        @(posedge vclk);
      shifting = 1'b1;
      @(negedge vclk);
      scan_en_request = 1'b1;
      -> scan_en_change;
      expected = 4'b0001;
      for (int step = 0; step < 200; step++) begin
        #(EDGE_SKEW);
        if (scan_phase !== expected)
          fail($sformatf("scan_phase 0x%0h in shift step %0d, expected 0x%0h", scan_phase, step, expected));
        @(negedge vclk);
        expected = {expected[2:0], expected[3]};
      end
      scan_en_request = 1'b0;
      -> scan_en_change;
      #(EDGE_SKEW);
      if (scan_phase !== 4'b0000)
        fail($sformatf("scan_phase 0x%0h after scan_en fell", scan_phase));
      assert_hreset(4);
      assert_vreset(4, 1'b0);
      wait_vreset_released();
      wait_hreset_released();
      repeat (4)
        @(posedge vclk);
      shifting = 1'b0;
      hint_ready_percent = 100;
      reg_expect(REG_ID, 32'h4D564D04, '1, " after shift and reset");
    endtask

    // registers, responses and counters
    task automatic test_registers();
      bit [11:0] real_registers[$];
      bit [31:0] masks[$];
      bit [31:0] written[$];
      bit [31:0] value;
      bit [31:0] id_value;
      ahb_result_t result;
      stripe_config config_;
      motion_field field;
      bit [31:0] snap_contrib;
      bit [31:0] snap_overflow;
      bit [31:0] snap_records;
      bit [31:0] last_contrib = 0;
      bit [31:0] last_overflow = 0;
      bit [31:0] last_records = 0;
      bit held_checked = 1'b0;
      int ids[$];
      bit [11:0] read_only[5] = '{REG_ID, REG_STATUS, REG_SNAP_CONTRIB, REG_SNAP_OVERFLOW, REG_SNAP_RECORDS};
      field_shape_t shape = default_shape();

      // identity and reset values
      reg_read(REG_ID, id_value);
      if (id_value[31:8] != 24'h4d564d || id_value[7:0] < 4 || id_value[7:0] > 6)
        fail($sformatf("ID 0x%08h", id_value));
      reg_expect(REG_CTRL, 32'h0);
      reg_expect(REG_STATUS, 32'h0, '1, " at reset");
      reg_expect(REG_IRQ_STATUS, 32'h0);
      reg_expect(REG_IRQ_ENABLE, 32'h0);
      reg_expect(REG_SNAP_CONTRIB, 32'h0, '1, " at reset");
      reg_expect(REG_SNAP_OVERFLOW, 32'h0, '1, " at reset");
      reg_expect(REG_SNAP_RECORDS, 32'h0, '1, " at reset");
      check_config_cleared(" at reset");
      if (ahb_irq !== 1'b0)
        fail("ahb_irq high at reset");

      // read-write fields and their unused bits
      real_registers = '{REG_IRQ_ENABLE, REG_STRIPE_X0, REG_SRC_WORDS, REG_SRC_ROWS, REG_VAR_THRESH};
      masks = '{32'h7, 32'h3ff, 32'h7f, 32'h3ff, 32'hffff};
      for (int r = 0; r < RENDITIONS; r++) begin
        real_registers.push_back(rend_register(r, 0));
        masks.push_back(32'h03ff_0001);
        real_registers.push_back(rend_register(r, 1));
        masks.push_back(32'h03ff_03ff);
        real_registers.push_back(rend_register(r, 2));
        masks.push_back(32'h3ff);
        real_registers.push_back(rend_register(r, 3));
        masks.push_back(32'hffff);
      end
      foreach (real_registers[n]) begin
        reg_write(real_registers[n], '1);
        reg_expect(real_registers[n], masks[n], '1, " written with ones");
        reg_write(real_registers[n], 32'h0);
        reg_expect(real_registers[n], 32'h0, '1, " written with zero");
      end
      reg_write(REG_IRQ_ENABLE, 32'h0);

      // pipelined writes of distinct values, each read back in the next transfer
      ahb_pipelined = 1'b1;
      foreach (real_registers[n]) begin
        int id;
        written.push_back(test_rng.next() & masks[n]);
        ahb_post(1'b1, real_registers[n], written[n] | ~masks[n], 3'd2, 1'b0, 0, id);
        ids.push_back(id);
        ahb_post(1'b0, real_registers[n], '0, 3'd2, 1'b0, 0, id);
        ids.push_back(id);
      end
      foreach (ids[n]) begin
        ahb_collect(ids[n], result);
        if (result.error || result.waits != 0 || (n % 2 == 1 && result.rdata != written[n / 2]))
          fail($sformatf("pipelined %s of 0x%03h: data 0x%08h error %0d waits %0d", (n % 2) ? "read" : "write",
                         real_registers[n / 2], result.rdata, result.error, result.waits));
      end
      ids.delete();
      ahb_pipelined = 1'b0;

      // unlisted addresses next to every register, each written with ones and read in the next transfer, and
      // transfers to another slave
      ahb_pipelined = 1'b1;
      foreach (real_registers[n]) begin
        bit [11:0] aliases[$];
        for (int b = 2; b < 12; b++) begin
          bit [11:0] alias_address = real_registers[n] ^ (12'd1 << b);
          bit listed = (alias_address <= REG_SNAP_RECORDS) ||
                       (alias_address >= 12'h100 && alias_address < 12'h160);
          int id;
          if (listed)
            continue;
          aliases.push_back(alias_address);
          ahb_post(1'b1, alias_address, 32'hffff_ffff, 3'd2, 1'b0, 0, id);
          ids.push_back(id);
          ahb_post(1'b0, alias_address, '0, 3'd2, 1'b0, 0, id);
          ids.push_back(id);
        end
        foreach (ids[m]) begin
          ahb_collect(ids[m], result);
          if (result.lost || result.error || result.waits != 0 || (m % 2 == 1 && result.rdata != 0))
            fail($sformatf("unlisted 0x%03h, %s: data 0x%08h lost %0d error %0d waits %0d", aliases[m / 2],
                           (m % 2) ? "read" : "write", result.rdata, result.lost, result.error, result.waits));
        end
        ids.delete();
      end
      ahb_pipelined = 1'b0;
      foreach (real_registers[n]) begin
        int id;
        ahb_post(1'b1, real_registers[n], ~written[n], 3'd2, 1'b1, n % 3, id);
      end
      foreach (real_registers[n])
        reg_expect(real_registers[n], written[n], '1, " after unlisted and unselected writes");

      // a burst is served as single transfers
      begin
        bit [31:0] words[] = new[4];
        ahb_result_t results[];
        foreach (words[n])
          words[n] = test_rng.next() & masks[1 + n];
        ahb_burst(1'b1, REG_STRIPE_X0, words, results);
        ahb_burst(1'b0, REG_STRIPE_X0, words, results);
        foreach (results[n])
          if (results[n].error || results[n].waits != 0 || results[n].rdata != words[n])
            fail($sformatf("burst beat %0d reads 0x%08h, expected 0x%08h (error %0d waits %0d)", n, results[n].rdata,
                           words[n], results[n].error, results[n].waits));
        foreach (words[n])
          reg_write(REG_STRIPE_X0 + 12'(4 * n), written[1 + n]);
      end

      // an address phase held by another slave's wait states
      begin
        int id;
        ahb_pipelined = 1'b1;
        ahb_post(1'b0, REG_ID, '0, 3'd2, 1'b1, 3, id);
        ahb_post(1'b1, REG_VAR_THRESH, 32'h1234, 3'd2, 1'b0, 0, id);
        ahb_post(1'b0, REG_VAR_THRESH, '0, 3'd2, 1'b0, 0, id);
        ahb_collect(id, result);
        ahb_pipelined = 1'b0;
        if (result.rdata != 32'h1234)
          fail($sformatf("write behind another slave's wait states read back 0x%08h", result.rdata));
      end

      // sizes other than a word: ERROR and no effect
      for (int size = 0; size < 4; size++) begin
        if (size == 2)
          continue;
        ahb_access(1'b1, REG_VAR_THRESH, 32'h00ff, 3'(size), result);
        if (!result.error || result.plain_waits != 0)
          fail($sformatf("write of size %0d: error %0d after %0d plain wait states", size, result.error,
                         result.plain_waits));
        ahb_access(1'b0, REG_ID, '0, 3'(size), result);
        if (!result.error || result.plain_waits != 0)
          fail($sformatf("read of size %0d: error %0d after %0d plain wait states", size, result.error,
                         result.plain_waits));
      end
      reg_expect(REG_VAR_THRESH, 32'h1234, '1, " after writes of other sizes");

      // read-only registers: OKAY, no wait state, no effect
      foreach (read_only[n])
        read_only_write(read_only[n], 32'hffff_ffff);
      reg_expect(REG_ID, id_value);
      reg_expect(REG_STATUS, 32'h0, '1, " after writing it");
      reg_expect(REG_CTRL, 32'h0);
      reg_expect(REG_SNAP_CONTRIB, 32'h0, '1, " after writing it");
      reg_expect(REG_SNAP_OVERFLOW, 32'h0, '1, " after writing it");
      reg_expect(REG_SNAP_RECORDS, 32'h0, '1, " after writing it");

      // REFUSED behind its own enable
      config_ = new();
      config_.src_words = 8;
      config_.src_rows = 8;
      config_.set_rendition(0, 128, 0, 7, 0);
      write_config(config_);
      reg_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ABORT);
      reg_write(REG_CTRL, CTRL_START);
      wait_busy_low(100, value);
      reg_expect(REG_IRQ_STATUS, IRQ_REFUSED);
      check_irq_line(1'b0, "with REFUSED masked");
      reg_write(REG_IRQ_STATUS, IRQ_DONE | IRQ_ABORT);
      reg_expect(REG_IRQ_STATUS, IRQ_REFUSED, '1, " after clearing other bits");
      reg_write(REG_IRQ_ENABLE, IRQ_REFUSED);
      check_irq_line(1'b1, "with REFUSED enabled");
      reg_write(REG_IRQ_STATUS, IRQ_REFUSED);
      check_irq_line(1'b0, "after clearing REFUSED");
      reg_expect(REG_IRQ_STATUS, 32'h0);

      // SNAP with START in one write while idle: both are taken
      config_ = new();
      config_.stripe_x0 = 5;
      config_.src_words = 40;
      config_.src_rows = 40;
      config_.var_thresh = 500;
      set_full_width(config_, 0, 256);
      set_full_width(config_, 1, 128);
      shape.ref_count = 12;
      shape.ref_zero_percent = 0;
      field = random_field(config_, shape);
      write_config(config_);
      load_stripe(config_, field);
      reg_write(REG_IRQ_ENABLE, IRQ_ABORT);
      source_gap_percent = 20;
      hint_ready_percent = 70;
      ahb_access(1'b1, REG_CTRL, CTRL_START | CTRL_SNAP, 3'd2, result);
      source_armed = 1'b1;
      if (result.error || result.waits != 0)
        fail($sformatf("START with SNAP while idle: error %0d after %0d wait states", result.error, result.waits));
      poll(REG_STATUS, STATUS_SNAP_READY, STATUS_SNAP_READY, 100, value, "snapshot with START");

      // while BUSY: settings and START refused, other registers free
      reg_expect(REG_STATUS, STATUS_BUSY, STATUS_BUSY, " during the stripe");
      reg_write(REG_STRIPE_X0, 32'h1, 1'b1);
      reg_write(REG_SRC_WORDS, 32'h1, 1'b1);
      reg_write(REG_SRC_ROWS, 32'h1, 1'b1);
      reg_write(REG_VAR_THRESH, 32'h1, 1'b1);
      for (int r = 0; r < RENDITIONS; r++)
        for (int index = 0; index < 4; index++)
          reg_write(rend_register(r, index), 32'h0, 1'b1);
      reg_write(REG_CTRL, CTRL_START, 1'b1);
      check_config(config_, " after writes while BUSY");
      reg_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ABORT);
      reg_expect(REG_IRQ_ENABLE, IRQ_DONE | IRQ_ABORT);
      poll(REG_STATUS, STATUS_SNAP_READY, STATUS_SNAP_READY, 100, value, "snapshot while BUSY");
      reg_read(REG_SNAP_CONTRIB, snap_contrib);
      reg_read(REG_SNAP_OVERFLOW, snap_overflow);
      reg_read(REG_SNAP_RECORDS, snap_records);
      foreach (read_only[n])
        read_only_write(read_only[n], 32'h0);
      reg_expect(REG_ID, id_value, '1, " after writing it while BUSY");
      reg_expect(REG_STATUS, STATUS_BUSY | STATUS_SNAP_READY, '1, " after writing it while BUSY");
      reg_expect(REG_SNAP_CONTRIB, snap_contrib, '1, " after writing it while BUSY");
      reg_expect(REG_SNAP_OVERFLOW, snap_overflow, '1, " after writing it while BUSY");
      reg_expect(REG_SNAP_RECORDS, snap_records, '1, " after writing it while BUSY");
      ahb_access(1'b1, REG_CTRL, CTRL_SNAP, 3'd2, result);
      if (result.error || result.waits != 1)
        fail($sformatf("SNAP while BUSY: error %0d after %0d wait states, expected OKAY after one", result.error,
                       result.waits));

      // repeated snapshots never decrease; START with SNAP while BUSY still takes the snapshot
      for (int n = 0; n < 10 && expected_next < expected_records.size(); n++) begin
        if (n == 2) begin
          int write_id;
          int read_id;
          reg_read(REG_STATUS, value);

          // STATUS read right behind the write, because the new snapshot can complete within a few cycles
          ahb_pipelined = 1'b1;
          ahb_post(1'b1, REG_CTRL, CTRL_START | CTRL_SNAP, 3'd2, 1'b0, 0, write_id);
          ahb_post(1'b0, REG_STATUS, '0, 3'd2, 1'b0, 0, read_id);
          ahb_collect(write_id, result);
          if (result.lost || !result.error || result.plain_waits != 1)
            fail($sformatf("START with SNAP while BUSY: lost %0d error %0d after %0d plain wait states", result.lost,
                           result.error, result.plain_waits));
          ahb_collect(read_id, result);
          ahb_pipelined = 1'b0;
          value = result.rdata;
          if (result.error || result.waits != 0)
            fail($sformatf("STATUS read behind START with SNAP: error %0d after %0d wait states", result.error,
                           result.waits));
          if (value & STATUS_SNAP_READY)
            fail("SNAP_READY still set after SNAP with START while BUSY");
          poll(REG_STATUS, STATUS_SNAP_READY, STATUS_SNAP_READY, 100, value, "snapshot with START while BUSY");
          reg_read(REG_SNAP_CONTRIB, snap_contrib);
          reg_read(REG_SNAP_OVERFLOW, snap_overflow);
          reg_read(REG_SNAP_RECORDS, snap_records);
        end else begin
          snapshot(snap_contrib, snap_overflow, snap_records);
        end
        if (snap_contrib < last_contrib || snap_overflow < last_overflow || snap_records < last_records)
          fail($sformatf("snapshot decreased: %0d %0d %0d after %0d %0d %0d", snap_contrib, snap_overflow, snap_records,
                         last_contrib, last_overflow, last_records));
        if (n == 2 && snap_contrib == last_contrib && snap_records == last_records)
          fail("SNAP with START while BUSY did not take a new snapshot");
        if (snap_records > records_seen)
          fail($sformatf("snapshot counts %0d records, %0d have left", snap_records, records_seen));
        last_contrib = snap_contrib;
        last_overflow = snap_overflow;
        last_records = snap_records;
        if (n == 2 && expected_next >= expected_records.size())
          fail("counter stripe ended before the checks while BUSY");
        if (n == 4) begin
          check_snapshot_held();
          held_checked = 1'b1;
        end
        repeat (test_rng.range(100, 400))
          @(posedge vclk);
      end
      if (!held_checked)
        fail("counter stripe ended before the held snapshot was checked");
      finish_stripe();
      if (stripe_overflow == 0)
        fail("model: the counter stripe has no overflow");
      check_counters("at the end of the counter stripe");
      if (ahb_irq !== 1'b0)
        fail("ahb_irq high after DONE was cleared");
      snapshot_bursts();
      scan_enable_pulses();
      check_shift_phase();
    endtask

    // a stripe with a scan_en pulse in about every second vclk cycle
    task automatic scan_enable_pulses();
      stripe_config config_ = new();
      config_.stripe_x0 = 16;
      config_.src_words = 16;
      config_.src_rows = 16;
      config_.var_thresh = 1500;
      set_full_width(config_, 0, 128);
      set_full_width(config_, 2, 256);
      source_gap_percent = 0;
      hint_ready_percent = 100;
      reg_write(REG_IRQ_ENABLE, IRQ_DONE);
      scan_pulses = 0;
      scan_pulses_on = 1'b1;
      run_stripe(config_, random_field(config_, default_shape()));
      scan_pulses_on = 1'b0;
      note($sformatf("%0d scan_en pulses in the stripe", scan_pulses));
      if (scan_pulses < 200)
        fail($sformatf("%0d scan_en pulses in the stripe, expected at least 200", scan_pulses));
      check_counters("after the stripe with scan_en pulses");
    endtask

    // back-to-back SNAP writes while idle: those that meet a snapshot in progress are ignored, and every one taken
    // completes, so SNAP_READY rises after each burst with the counters at rest
    task automatic snapshot_bursts();
      ahb_result_t result;
      bit [31:0] value;
      bit [31:0] counts[3];
      for (int length = 4; length < 16; length++) begin
        int ids[$];
        ahb_pipelined = 1'b1;
        repeat (length) begin
          int id;
          ahb_post(1'b1, REG_CTRL, CTRL_SNAP, 3'd2, 1'b0, 0, id);
          ids.push_back(id);
        end
        foreach (ids[n]) begin
          ahb_collect(ids[n], result);
          if (result.error || result.waits != 0)
            fail($sformatf("SNAP %0d of a burst of %0d: error %0d after %0d wait states", n, length, result.error,
                           result.waits));
        end
        ahb_pipelined = 1'b0;
        poll(REG_STATUS, STATUS_SNAP_READY, STATUS_SNAP_READY, 40, value,
             $sformatf("SNAP_READY after a burst of %0d SNAP writes", length));
        reg_read(REG_SNAP_CONTRIB, counts[0]);
        reg_read(REG_SNAP_OVERFLOW, counts[1]);
        reg_read(REG_SNAP_RECORDS, counts[2]);
        if (counts[0] != 32'(count_contrib) || counts[1] != 32'(count_overflow) || counts[2] != 32'(count_records))
          fail($sformatf("snapshot after a burst of %0d: %0d %0d %0d, expected %0d %0d %0d", length, counts[0], counts[1],
                         counts[2], count_contrib, count_overflow, count_records));
      end
    endtask

  endclass

  // the test's run
  initial begin
    test_sequences tests = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    case (test_name)
      "workload": watchdog_ns = 150000.0;
      "min_reset": watchdog_ns = 900000.0;
      default: watchdog_ns = 300000.0;
    endcase
    driver_rng = new(64'(seed) * 64'd7919 + 64'd17);
    test_rng = new(64'(seed) * 64'd104729 + 64'd3);
    note($sformatf("test %s, seed %0d, vclk period %0.4f ns", test_name, seed, vclk_period));

    while (!vrst_n || !hrst_n)
      @(posedge hclk);
    repeat (4)
      @(posedge hclk);

    case (test_name)
      "workload": tests.test_workload();
      "random": tests.test_random();
      "short_blocks": tests.test_short_blocks();
      "edges": tests.test_edges();
      "uni_rate": tests.test_uni_rate();
      "variance": tests.test_variance();
      "backpressure": tests.test_backpressure();
      "vreset": tests.test_vreset();
      "hreset": tests.test_hreset();
      "min_reset": tests.test_min_reset();
      "registers": tests.test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (20)
      @(posedge vclk);
    if (expected_next < expected_records.size())
      fail($sformatf("%0d records never arrived", expected_records.size() - expected_next));
    finish_run();
  end

endmodule
