// Loads, clears and time loads that a clock-gate enable must not lose, seen at the pads

module clock_gating_tb;

  import reims_tts_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Clocks and pads
  real core_period_ns = 8.7;
  real ref_phase_ns = 3.3;

  logic core_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  // Resets start high, so that asserting them at time 0 is an edge that
  // every flop with an asynchronous reset sees
  logic core_rst_n = 1'b1;
  logic ref_rst_n = 1'b1;
  wire alarm;

  logic [1:0] rx_data [8];
  logic rx_valid [8];
  logic rx_error [8];
  wire [1:0] tx_data [8];
  wire tx_enable [8];

  reims_tts dut (
    .core_clk(core_clk),
    .ref_clk(ref_clk),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .core_rst_n(core_rst_n),
    .ref_rst_n(ref_rst_n),
    .alarm(alarm),
    .rmii0_rxd(rx_data[0]), .rmii0_crs_dv(rx_valid[0]), .rmii0_rx_er(rx_error[0]),
    .rmii0_txd(tx_data[0]), .rmii0_tx_en(tx_enable[0]),
    .rmii1_rxd(rx_data[1]), .rmii1_crs_dv(rx_valid[1]), .rmii1_rx_er(rx_error[1]),
    .rmii1_txd(tx_data[1]), .rmii1_tx_en(tx_enable[1]),
    .rmii2_rxd(rx_data[2]), .rmii2_crs_dv(rx_valid[2]), .rmii2_rx_er(rx_error[2]),
    .rmii2_txd(tx_data[2]), .rmii2_tx_en(tx_enable[2]),
    .rmii3_rxd(rx_data[3]), .rmii3_crs_dv(rx_valid[3]), .rmii3_rx_er(rx_error[3]),
    .rmii3_txd(tx_data[3]), .rmii3_tx_en(tx_enable[3]),
    .rmii4_rxd(rx_data[4]), .rmii4_crs_dv(rx_valid[4]), .rmii4_rx_er(rx_error[4]),
    .rmii4_txd(tx_data[4]), .rmii4_tx_en(tx_enable[4]),
    .rmii5_rxd(rx_data[5]), .rmii5_crs_dv(rx_valid[5]), .rmii5_rx_er(rx_error[5]),
    .rmii5_txd(tx_data[5]), .rmii5_tx_en(tx_enable[5]),
    .rmii6_rxd(rx_data[6]), .rmii6_crs_dv(rx_valid[6]), .rmii6_rx_er(rx_error[6]),
    .rmii6_txd(tx_data[6]), .rmii6_tx_en(tx_enable[6]),
    .rmii7_rxd(rx_data[7]), .rmii7_crs_dv(rx_valid[7]), .rmii7_rx_er(rx_error[7]),
    .rmii7_txd(tx_data[7]), .rmii7_tx_en(tx_enable[7])
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 8.7;
    end
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // ref_clk runs free of core_clk, with its own phase
  initial begin
    #(ref_phase_ns);
    forever begin
      #10.0;
      ref_clk = ~ref_clk;
    end
  end

  longint core_cycles = 0;
  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  // Error reporting
  int error_count = 0;
  string test_name = "";

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f us: %s", $realtime / 1000.0, message);
  endfunction

  function automatic void check_equal(string what, longint got, longint expected);
    if (got != expected) begin
      fail($sformatf("%s is %0d, expected %0d", what, got, expected));
    end
  endfunction

  // Forwarding constants of the interface, in core cycles
  localparam int START_LATENCY = 40;
  localparam int TX_CLOSE_MARGIN = 10;
  localparam int IFG = 111;

  function automatic int wire_cycles(int length);
    return ((length + 8) * 37 + 3) / 4;
  endfunction

  // The interface gives no time from a configuration frame's end on the
  // line to its records taking effect. We allow as much as the top-level
  // testbench does.
  localparam int APPLY_CYCLES = 800;

  // Local time
  //
  // Every test loads local time far from the wrap, so local time is
  // core_cycles + offset without a modulus. The offset is a bracket that
  // each load sets and each observed window and reply narrows.
  longint offset_low = 0;
  longint offset_high = 0;

  function automatic void time_loaded(longint load_low, longint frame_end);
    offset_high = load_low - frame_end;
    offset_low = load_low - frame_end - APPLY_CYCLES;
  endfunction

  function automatic void narrow(longint low, longint high, string what);
    if (low > offset_low) begin
      offset_low = low;
    end
    if (high < offset_high) begin
      offset_high = high;
    end
    if (offset_low > offset_high) begin
      fail($sformatf("%s does not agree with local time (offset %0d to %0d)", what, offset_low, offset_high));
    end
  endfunction

  // core cycle at which local time reaches a value, at the latest
  function automatic longint latest_cycle(longint local_time);
    return local_time - offset_low;
  endfunction

  task automatic wait_local(longint local_time);
    while (core_cycles < latest_cycle(local_time)) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_cycles(longint count);
    repeat (count) @(posedge core_clk);
  endtask

  // Receive drivers
  class line_frame;
    bytes_t data;
    longint ended = -1;
    bit done = 1'b0;
  endclass

  line_frame rx_queue[8][$];
  bit rx_busy[8] = '{default: 1'b0};

  for (genvar p = 0; p < 8; p++) begin : rx_port
    initial begin
      line_frame item;
      rx_valid[p] = 1'b0;
      rx_data[p] = 2'b00;
      rx_error[p] = 1'b0;
      forever begin
        @(posedge ref_clk);
        #6.0;
        if (rx_queue[p].size() == 0) begin
          continue;
        end
        item = rx_queue[p].pop_front();
        rx_busy[p] = 1'b1;
        rx_valid[p] = 1'b1;
        for (int index = 0; index < 32; index++) begin
          rx_data[p] = (index == 31) ? 2'b11 : 2'b01;
          @(posedge ref_clk);
          #6.0;
        end
        for (int index = 0; index < item.data.size() * 4; index++) begin
          rx_data[p] = item.data[index / 4][2 * (index % 4) +: 2];
          @(posedge ref_clk);
          #6.0;
        end
        rx_valid[p] = 1'b0;
        rx_data[p] = 2'b00;
        item.ended = core_cycles;
        item.done = 1'b1;
        // interframe gap of 12 bytes
        repeat (47) @(posedge ref_clk);
        rx_busy[p] = 1'b0;
      end
    end
  end

  function automatic line_frame queue_bytes(int port, bytes_t data);
    line_frame item;
    item = new();
    item.data = data;
    rx_queue[port].push_back(item);
    return item;
  endfunction

  task automatic wait_item(line_frame item);
    while (!item.done) begin
      @(posedge ref_clk);
    end
  endtask

  task automatic wait_port_idle(int port);
    while (rx_queue[port].size() != 0 || rx_busy[port]) begin
      @(posedge ref_clk);
    end
  endtask

  // Transmit monitors
  class burst_t;
    int port = 0;
    bytes_t data;
    bit whole = 1'b0;
    longint first = 0;
    longint last = 0;
  endclass

  burst_t bursts[8][$];
  bit outputs_valid = 1'b0;

  function automatic burst_t decode(int port, logic [1:0] dibits[$], longint first, longint last);
    burst_t burst;
    bytes_t bytes;
    int whole_bytes;
    bit preamble_good;
    burst = new();
    burst.port = port;
    burst.first = first;
    burst.last = last;
    whole_bytes = dibits.size() / 4;
    for (int index = 0; index < whole_bytes; index++) begin
      bytes.push_back({dibits[4*index + 3], dibits[4*index + 2], dibits[4*index + 1], dibits[4*index]});
    end
    preamble_good = whole_bytes >= 8;
    for (int index = 0; index < whole_bytes && index < 8; index++) begin
      if (bytes[index] != (index == 7 ? 8'hD5 : 8'h55)) begin
        preamble_good = 0;
      end
    end
    if (!preamble_good) begin
      fail($sformatf("port %0d: transmission of %0d dibits without a good preamble", port, dibits.size()));
      return burst;
    end
    burst.data = bytes[8:$];
    burst.whole = (dibits.size() % 4 == 0) && (burst.data.size() >= 64) && frame_tools::fcs_good(burst.data);
    return burst;
  endfunction

  for (genvar p = 0; p < 8; p++) begin : tx_port
    logic [1:0] dibits[$];
    bit in_burst = 0;
    longint first = 0;
    longint last = 0;
    always @(posedge ref_clk) begin
      if (outputs_valid && ($isunknown(tx_enable[p]) || (tx_enable[p] && $isunknown(tx_data[p])))) begin
        fail($sformatf("port %0d: TX_EN or TXD unknown", p));
      end
      if (outputs_valid && tx_enable[p] === 1'b1) begin
        if (!in_burst) begin
          in_burst = 1;
          first = core_cycles;
          dibits.delete();
        end
        dibits.push_back(tx_data[p]);
        last = core_cycles;
      end else if (in_burst) begin
        in_burst = 0;
        bursts[p].push_back(decode(p, dibits, first, last));
      end
    end
  end

  always @(posedge core_clk) begin
    if (outputs_valid && $isunknown(alarm)) begin
      fail("alarm unknown");
    end
  end

  function automatic bit is_prefix(bytes_t data, bytes_t whole);
    if (data.size() > whole.size()) begin
      return 0;
    end
    foreach (data[i]) begin
      if (data[i] !== whole[i]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit is_reply(bytes_t data);
    bytes_t header;
    frame_tools::push_address(header, REQUEST_SA);
    frame_tools::push_address(header, REPLY_SA);
    return data.size() == 132 && is_prefix(header, data);
  endfunction

  // Wait for a whole frame with these bytes to leave a port
  task automatic wait_sent(int port, bytes_t data, string what, int timeout_cycles, output burst_t found);
    longint limit;
    limit = core_cycles + timeout_cycles;
    found = null;
    while (found == null && core_cycles < limit) begin
      for (int index = 0; index < bursts[port].size(); index++) begin
        if (bursts[port][index].whole && bursts[port][index].data == data) begin
          found = bursts[port][index];
        end
      end
      if (found == null) begin
        @(posedge ref_clk);
      end
    end
    if (found == null) begin
      fail($sformatf("%s did not leave port %0d within %0d cycles", what, port, timeout_cycles));
    end
  endtask

  // Transmission of a burst inside a window given in local time. A burst
  // that fits narrows the offset.
  function automatic void check_window(burst_t burst, longint open, int length, string what);
    longint low;
    longint high;
    if (burst == null) begin
      return;
    end
    low = open - burst.first;
    high = open + length - 1 - burst.last;
    if ((low > offset_high) || (high < offset_low) || (low > high)) begin
      fail($sformatf("%s left port %0d at local time %0d to %0d, outside its window %0d to %0d", what, burst.port,
                     burst.first + offset_low, burst.last + offset_high, open, open + length));
      return;
    end
    narrow(low, high, what);
    $display("BENCH %s: port %0d, TX_EN high from %0d..%0d to %0d..%0d cycles after the window opened", what,
             burst.port, burst.first + offset_low - open, burst.first + offset_high - open,
             burst.last + offset_low - open, burst.last + offset_high - open);
  endfunction

  // Configuration
  function automatic void add_entry(ref bytes_t records, input int index, input int offset, input int length,
                                    input int source, input int destination, input bit last, input int id);
    frame_tools::add_record(records, KIND_ENTRY, 0, index,
                            frame_tools::slot_entry(offset, length, source, 8'(1 << destination), last, id));
  endfunction

  function automatic void add_register(ref bytes_t records, input int address, input logic [63:0] value);
    frame_tools::add_record(records, KIND_REGISTER, 0, address, value);
  endfunction

  task automatic send_config(int port, bytes_t records, bit reply, output longint frame_end);
    line_frame item;
    item = queue_bytes(port, frame_tools::config_frame(records, reply, REQUEST_SA));
    wait_item(item);
    frame_end = item.ended;
  endtask

  // A time load in the same frame as RUN, sent while stopped
  task automatic start_schedule(bytes_t records, longint cycle_length, longint load_low, longint load_high);
    longint frame_end;
    logic [31:0] low_word;
    logic [31:0] high_word;
    low_word = load_low[31:0];
    high_word = load_high[31:0];
    add_register(records, REG_CYCLE_LENGTH, cycle_length);
    add_register(records, REG_TIME_LOAD, {high_word, low_word});
    add_register(records, REG_CONTROL, 1);
    send_config(0, records, 0, frame_end);
    time_loaded(load_low, frame_end);
  endtask

  // Request a reply on port 0 and take it from the port that the reply
  // slot sends to. Local time in the reply was sampled between the
  // request's end and the reply's first dibit.
  task automatic read_status(bytes_t records, int reply_port, int timeout_cycles, output status_t status,
                             output longint request_end);
    burst_t found;
    int seen;
    longint limit;
    seen = bursts[reply_port].size();
    send_config(0, records, 1, request_end);
    limit = core_cycles + timeout_cycles;
    found = null;
    while (found == null && core_cycles < limit) begin
      for (int index = seen; index < bursts[reply_port].size(); index++) begin
        if (bursts[reply_port][index].whole && is_reply(bursts[reply_port][index].data)) begin
          found = bursts[reply_port][index];
        end
      end
      if (found == null) begin
        @(posedge ref_clk);
      end
    end
    status = new();
    if (found == null) begin
      fail($sformatf("no reply on port %0d within %0d cycles", reply_port, timeout_cycles));
      return;
    end
    status.parse(found.data);
    narrow(longint'(status.local_time) - found.first, longint'(status.local_time) - request_end, "reply local time");
    $display("BENCH reply at %0.3f us: run %0d alarm %03h time %0d length %0d repairs %0d", $realtime / 1000.0,
             status.run, status.alarm, status.local_time, status.cycle_length, status.vote_repairs);
  endtask

  task automatic check_counters(status_t status, string where, int rx_frames[8], int rx_errors[8],
                                int rx_drops[8], int tx_frames[8], int tx_aborts[8]);
    string_list_t messages;
    messages = status.compare(where, rx_frames, rx_errors, rx_drops, tx_frames, tx_aborts);
    foreach (messages[index]) begin
      fail(messages[index]);
    end
  endtask

  // Every transmission of the run against the whole frames and the
  // early ends expected on each port
  function automatic void check_totals(int whole[8], int early[8]);
    int whole_seen;
    int early_seen;
    for (int p = 0; p < 8; p++) begin
      whole_seen = 0;
      early_seen = 0;
      for (int index = 0; index < bursts[p].size(); index++) begin
        if (bursts[p][index].whole) begin
          whole_seen++;
        end else begin
          early_seen++;
        end
      end
      check_equal($sformatf("whole frames out of port %0d", p), whole_seen, whole[p]);
      check_equal($sformatf("transmissions ended early on port %0d", p), early_seen, early[p]);
    end
  endfunction

  task automatic power_up();
    core_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    repeat (20) @(posedge ref_clk);
    outputs_valid = 1;
    repeat (20) @(posedge ref_clk);
    @(negedge ref_clk);
    core_rst_n = 1'b1;
    ref_rst_n = 1'b1;
    repeat (8) @(posedge ref_clk);
  endtask

  int no_counts[8] = '{default: 0};

  // Windows that open from a zero count
  //
  // After reset every guardian count is zero, so the first window of the
  // schedule opens by a load at zero. Port 2 then gets a second window well
  // after the first has closed, and in the next schedule cycle a third,
  // again each from a count of zero.
  task automatic test_window_open();
    bytes_t records;
    bytes_t none;
    burst_t sent[3];
    bytes_t frames[3];
    status_t status;
    longint start;
    longint request_end;
    int rx_frames[8];
    int tx_frames[8];
    int whole[8];
    longint cycle = 4000;
    power_up();

    add_entry(records, 0, 0, 800, 1, 2, 0, 0);
    add_entry(records, 1, 900, 1400, 0, 1, 0, REPLY_ID);
    add_entry(records, 2, 2400, 800, 1, 2, 1, 1);
    start = 4000;
    start_schedule(records, cycle, 1000, start);

    // both frames are stored before the first cycle starts
    wait_cycles(200);
    frames[0] = frame_tools::data_frame(1, 0, 0, 64);
    frames[1] = frame_tools::data_frame(1, 1, 1, 64);
    void'(queue_bytes(1, frames[0]));
    void'(queue_bytes(1, frames[1]));

    // entry 0 opens at the cycle start itself
    wait_sent(2, frames[0], "frame of the first window", 3 * cycle, sent[0]);
    check_window(sent[0], start, 800, "frame of the first window");

    // queued in cycle 0, so that ageing keeps it for cycle 1
    frames[2] = frame_tools::data_frame(1, 0, 2, 64);
    void'(queue_bytes(1, frames[2]));
    wait_sent(2, frames[1], "frame of the window after a closed one", 2 * cycle, sent[1]);
    check_window(sent[1], start + 2400, 800, "frame of the window after a closed one");
    wait_sent(2, frames[2], "frame of the next cycle's first window", 2 * cycle, sent[2]);
    check_window(sent[2], start + cycle, 800, "frame of the next cycle's first window");

    read_status(none, 1, 3 * cycle, status, request_end);
    rx_frames = '{2, 3, 0, 0, 0, 0, 0, 0};
    tx_frames = '{0, 0, 3, 0, 0, 0, 0, 0};
    check_counters(status, "window_open", rx_frames, no_counts, no_counts, tx_frames, no_counts);
    check_equal("RUN", status.run, 1);
    check_equal("ALARM", status.alarm, 0);
    whole = '{0, 1, 3, 0, 0, 0, 0, 0};
    check_totals(whole, no_counts);
  endtask

  // COUNTER_CLEAR on idle ports
  //
  // Port 3 takes a count in each of its five counters, and VOTE_REPAIRS
  // one repair. Once every port is idle, one frame clears the counters and
  // asks for a reply, which is built after the clear, so every counter must
  // read zero. The interface leaves the order free when a clear meets an
  // increment, so a second clear that meets the error count of a frame on
  // port 5 may keep or lose that one event, and nothing more.
  task automatic test_counter_clear();
    bytes_t records;
    bytes_t none;
    bytes_t frame;
    status_t status;
    line_frame errors[$];
    line_frame item;
    longint start;
    longint request_end;
    logic [63:0] entry;
    int rx_frames[8];
    int rx_errors[8];
    int rx_drops[8];
    int tx_frames[8];
    int tx_aborts[8];
    int whole[8];
    int early[8];
    longint cycle = 4000;
    power_up();

    add_entry(records, 0, 0, 880, 2, 3, 0, 0);
    add_entry(records, 1, 900, 1400, 0, 1, 0, REPLY_ID);
    add_entry(records, 2, 1000, 880, 2, 3, 0, 1);
    add_entry(records, 3, 2000, 880, 3, 4, 0, 0);
    add_entry(records, 4, 3000, 880, 3, 4, 1, 1);
    // copy B of entry 3 disagrees, so its first load repairs it
    entry = frame_tools::slot_entry(2000, 880, 3, 8'h10, 0, 0);
    frame_tools::add_record(records, KIND_ENTRY, 3'b010, 3, ~entry);
    add_register(records, REG_PORT_TEST, 8'h04);
    start = 4000;
    start_schedule(records, cycle, 1000, start);
    wait_cycles(200);

    // port 2 to port 3: a good frame, then a bad FCS kept by the test bit
    // that the transmitter of port 3 aborts
    frame = frame_tools::data_frame(2, 0, 0, 64);
    void'(queue_bytes(2, frame));
    frame = frame_tools::data_frame(2, 1, 1, 64);
    frame[20] = frame[20] ^ 8'h5A;
    void'(queue_bytes(2, frame));

    // port 3 to port 4: a good frame, one that never fits its window and
    // one with a bad FCS
    void'(queue_bytes(3, frame_tools::data_frame(3, 0, 0, 64)));
    void'(queue_bytes(3, frame_tools::data_frame(3, 1, 1, 200)));
    frame = frame_tools::data_frame(3, 0, 2, 64);
    frame[20] = frame[20] ^ 8'h5A;
    void'(queue_bytes(3, frame));
    wait_port_idle(3);
    wait_cycles(cycle);

    read_status(none, 1, 3 * cycle, status, request_end);
    rx_frames = '{2, 0, 2, 2, 0, 0, 0, 0};
    rx_errors = '{0, 0, 1, 1, 0, 0, 0, 0};
    rx_drops = '{0, 0, 0, 1, 0, 0, 0, 0};
    tx_frames = '{0, 0, 0, 2, 1, 0, 0, 0};
    tx_aborts = '{0, 0, 0, 1, 0, 0, 0, 0};
    check_counters(status, "before the clear", rx_frames, rx_errors, rx_drops, tx_frames, tx_aborts);
    check_equal("VOTE_REPAIRS before the clear", status.vote_repairs, 1);
    check_equal("ALARM before the clear", status.alarm, 9'h100);

    // idle clear, once the reply has left and counted
    wait_cycles(200);
    records.delete();
    add_register(records, REG_COUNTER_CLEAR, 1);
    read_status(records, 1, 3 * cycle, status, request_end);
    check_counters(status, "after an idle COUNTER_CLEAR", no_counts, no_counts, no_counts, no_counts, no_counts);
    check_equal("VOTE_REPAIRS after an idle COUNTER_CLEAR", status.vote_repairs, 0);
    check_equal("ALARM after COUNTER_CLEAR", status.alarm, 9'h100);
    wait_cycles(200);

    // Bad frames on port 5, the last one on the line together with the
    // clear. Frames of equal length that start on one ref_clk edge end on
    // one edge too.
    for (int index = 0; index < 3; index++) begin
      frame = frame_tools::data_frame(5, 0, index, 64);
      frame[20] = frame[20] ^ 8'h5A;
      errors.push_back(queue_bytes(5, frame));
    end
    wait_item(errors[2]);
    wait_port_idle(5);
    frame = frame_tools::data_frame(5, 0, 3, 64);
    frame[20] = frame[20] ^ 8'h5A;
    records.delete();
    add_register(records, REG_COUNTER_CLEAR, 1);
    @(posedge ref_clk);
    item = queue_bytes(5, frame);
    read_status(records, 1, 3 * cycle, status, request_end);
    if (item.ended != request_end) begin
      fail($sformatf("error frame ended in cycle %0d, the clear in %0d", item.ended, request_end));
    end
    rx_errors = '{0, 0, 0, 0, 0, -1, 0, 0};
    check_counters(status, "after a COUNTER_CLEAR among error counts", no_counts, rx_errors, no_counts, no_counts,
                   no_counts);
    if (status.rx_errors[5] > 1) begin
      fail($sformatf("RX_ERRORS[5] is %0d after a clear that met its last count, expected 0 or 1",
                     status.rx_errors[5]));
    end
    $display("BENCH RX_ERRORS[5] after the clear that met its count: %0d", status.rx_errors[5]);
    whole = '{0, 3, 0, 1, 1, 0, 0, 0};
    early = '{0, 0, 0, 1, 0, 0, 0, 0};
    check_totals(whole, early);
  endtask

  // TIME_LOAD
  //
  // Stopped, a time load sets local time and the first cycle start at once.
  // Running, it waits for the next cycle start, where local time takes the
  // new value, every guardian closes and the next cycle starts at the new
  // start time. The last entry's window runs 700 cycles into the next
  // cycle, which the guardian allows but software would not normally do,
  // because that is the only way to have a window open when the held load
  // is applied.
  task automatic test_time_load();
    bytes_t records;
    bytes_t none;
    bytes_t frames[4];
    burst_t sent[4];
    burst_t cut;
    status_t status;
    longint first_start;
    longint second_start;
    longint load_cycle_low;
    longint load_cycle_high;
    longint request_end;
    longint frame_end;
    longint second_low;
    int seen;
    int rx_frames[8];
    int rx_drops[8];
    int tx_frames[8];
    int tx_aborts[8];
    int whole[8];
    int early[8];
    longint cycle = 5000;
    power_up();

    add_entry(records, 0, 200, 880, 4, 5, 0, 0);
    add_entry(records, 1, 1500, 1400, 0, 1, 0, REPLY_ID);
    add_entry(records, 2, 4200, 1500, 6, 7, 1, 0);
    first_start = 64'h5A5A_0000 + 3000;
    start_schedule(records, cycle, 64'h5A5A_0000, first_start);
    wait_cycles(200);

    frames[0] = frame_tools::data_frame(4, 0, 0, 64);
    frames[1] = frame_tools::data_frame(6, 0, 0, 120);
    void'(queue_bytes(4, frames[0]));
    void'(queue_bytes(6, frames[1]));
    read_status(none, 1, 3 * cycle, status, request_end);
    check_equal("RUN", status.run, 1);
    check_equal("CYCLE_LENGTH", status.cycle_length, cycle);
    wait_sent(5, frames[0], "frame after the stopped time load", 2 * cycle, sent[0]);
    check_window(sent[0], first_start + 200, 880, "frame after the stopped time load");

    // with no time load held, a window runs on across the cycle start
    wait_sent(7, frames[1], "frame across the cycle start", 2 * cycle, sent[1]);
    check_window(sent[1], first_start + 4200, 1500, "frame across the cycle start");
    if (sent[1] != null && sent[1].last < latest_cycle(first_start + cycle)) begin
      fail("frame across the cycle start ended before the cycle start");
    end

    // In cycle 1, a frame in the long window again, and a time load that
    // is held to the start of cycle 2, in mid-frame
    frames[2] = frame_tools::data_frame(6, 0, 1, 120);
    void'(queue_bytes(6, frames[2]));
    second_low = 64'h2000_0000;
    second_start = second_low + 2000;
    records.delete();
    add_register(records, REG_TIME_LOAD, {second_start[31:0], second_low[31:0]});
    send_config(0, records, 0, frame_end);
    if (frame_end + APPLY_CYCLES >= first_start + 2 * cycle - offset_high) begin
      fail("running time load sent too late for the test");
    end
    load_cycle_low = first_start + 2 * cycle - offset_high;
    load_cycle_high = first_start + 2 * cycle - offset_low;
    seen = bursts[7].size();
    while (core_cycles < load_cycle_high + 200) begin
      @(posedge core_clk);
    end

    // the guardian of port 7 closes at the load and cuts the frame
    cut = null;
    for (int index = seen; index < bursts[7].size(); index++) begin
      cut = bursts[7][index];
    end
    if (cut == null || cut.whole) begin
      fail("frame in the window open at the time load was not cut");
    end else begin
      if (!is_prefix(cut.data, frames[2])) begin
        fail("cut frame corrupted");
      end
      if (cut.last < load_cycle_low - 4 || cut.last > load_cycle_high + 30) begin
        fail($sformatf("frame cut in cycle %0d, the time load was applied between %0d and %0d", cut.last,
                       load_cycle_low, load_cycle_high));
      end
    end
    wait_cycles(50);
    if (alarm !== 1'b1) begin
      fail("alarm pad low after the guardian cut at the time load");
    end

    // local time now follows the new value, and cycle 2 starts at its
    // start time, not one cycle length after the old start
    offset_low = second_low - load_cycle_high - 4;
    offset_high = second_low - load_cycle_low;
    frames[3] = frame_tools::data_frame(4, 0, 1, 64);
    void'(queue_bytes(4, frames[3]));
    read_status(none, 1, 3 * cycle, status, request_end);
    wait_sent(5, frames[3], "frame after the running time load", 2 * cycle, sent[3]);
    check_window(sent[3], second_start + 200, 880, "frame after the running time load");
    rx_frames = '{4, 0, 0, 0, -1, 0, 2, 0};
    rx_drops = '{0, 0, 0, 0, 0, 0, -1, 0};
    tx_frames = '{0, 1, 0, 0, 0, 1, 0, -1};
    tx_aborts = '{0, 0, 0, 0, 0, 0, 0, 1};
    check_counters(status, "time_load", rx_frames, no_counts, rx_drops, tx_frames, tx_aborts);
    check_equal("frames of port 6 done or cut", status.tx_frames[7] + status.rx_drops[6], 2);
    check_equal("ALARM after the cut", status.alarm, 9'h080);
    check_equal("RUN", status.run, 1);
    whole = '{0, 2, 0, 0, 0, 2, 0, 1};
    early = '{0, 0, 0, 0, 0, 0, 0, 1};
    check_totals(whole, early);
  endtask

  // Busy counters loaded at zero
  //
  // Port 2 has two windows of source 1 back to back. The first frame's
  // transfer starts with port 2 idle, so its busy count is loaded from
  // zero. It keeps the port busy until 60 cycles into the second window,
  // which leaves 726 cycles of the second frame's estimate against 718 of
  // the window, and the frame must wait for the next cycle. Had the busy
  // count stayed at zero, the estimate would be 709 and the frame would be
  // sent, then cut by the guardian.
  task automatic test_busy_load();
    bytes_t records;
    bytes_t none;
    bytes_t frames[2];
    burst_t sent[2];
    status_t status;
    longint start;
    longint request_end;
    int rx_frames[8];
    int tx_frames[8];
    int whole[8];
    longint cycle = 4000;
    power_up();

    add_entry(records, 0, 100, 760, 1, 2, 0, 4);
    add_entry(records, 1, 860, 728, 1, 2, 0, 5);
    add_entry(records, 2, 1700, 1400, 0, 1, 1, REPLY_ID);
    start = 4000;
    start_schedule(records, cycle, 1000, start);
    wait_cycles(200);

    frames[0] = frame_tools::data_frame(1, 4, 0, 64);
    frames[1] = frame_tools::data_frame(1, 5, 1, 64);
    void'(queue_bytes(1, frames[0]));
    void'(queue_bytes(1, frames[1]));
    wait_sent(2, frames[0], "frame of the first window", 3 * cycle, sent[0]);
    check_window(sent[0], start + 100, 760, "frame of the first window");
    wait_sent(2, frames[1], "frame of the second window", 3 * cycle, sent[1]);
    check_window(sent[1], start + cycle + 860, 728, "frame of the second window");

    read_status(none, 1, 3 * cycle, status, request_end);
    rx_frames = '{2, 2, 0, 0, 0, 0, 0, 0};
    tx_frames = '{0, 0, 2, 0, 0, 0, 0, 0};
    check_counters(status, "busy_load", rx_frames, no_counts, no_counts, tx_frames, no_counts);
    check_equal("ALARM", status.alarm, 0);
    whole = '{0, 1, 2, 0, 0, 0, 0, 0};
    check_totals(whole, no_counts);
  endtask

  // Transfer cut by a reload of another destination
  //
  // Source 1 sends a 240-byte frame to ports 0 and 3 at once. A later entry
  // reloads port 3 alone while the transfer is in flight, which cuts it, and
  // port 0, whose window stays open, must drop what it has of the frame.
  // Port 0's next window then carries a whole frame of its own, and so does
  // its window after next, which has the cut window's tag again.
  task automatic test_cut_port0();
    bytes_t records;
    bytes_t none;
    bytes_t frames[3];
    burst_t sent;
    status_t status;
    longint start;
    longint request_end;
    int cut_count[8];
    int rx_frames[8];
    int rx_drops[8];
    int tx_frames[8];
    int tx_aborts[8];
    int whole[8];
    int early[8];
    longint cycle = 5000;
    power_up();

    frame_tools::add_record(records, KIND_ENTRY, 0, 0, frame_tools::slot_entry(0, 2400, 1, 8'h09, 0, 0));
    add_entry(records, 1, 1200, 760, 2, 3, 0, 1);
    add_entry(records, 2, 2500, 1400, 0, 1, 0, REPLY_ID);
    add_entry(records, 3, 4000, 800, 1, 0, 1, 2);
    start = 6000;
    start_schedule(records, cycle, 1000, start);
    wait_cycles(200);

    frames[0] = frame_tools::data_frame(1, 0, 0, 240);
    frames[1] = frame_tools::data_frame(1, 2, 1, 64);
    frames[2] = frame_tools::data_frame(1, 0, 2, 64);
    void'(queue_bytes(1, frames[0]));
    void'(queue_bytes(1, frames[1]));

    // The third frame waits for entry 0 of the next cycle. It is sent once
    // the cut has freed the first frame's descriptor.
    wait_local(start + 1400);
    void'(queue_bytes(1, frames[2]));
    wait_sent(0, frames[1], "frame of port 0's next window", 3 * cycle, sent);
    check_window(sent, start + 4000, 800, "frame of port 0's next window");

    // A drop request of the cut that nothing closed would still hold the
    // cut window's tag and discard this frame on port 0
    wait_sent(0, frames[2], "frame of port 0's window after next", 3 * cycle, sent);
    check_window(sent, start + cycle, 2400, "frame of port 0's window after next");

    // "If the cut transfer had already sent words of the frame, every
    // destination's transmitter is then told to drop what it has of the
    // frame." What left before the early end is the frame's own bytes.
    cut_count = '{default: 0};
    foreach (bursts[p]) begin
      foreach (bursts[p][index]) begin
        if (!bursts[p][index].whole) begin
          cut_count[p]++;
          if (bursts[p][index].data.size() == 0 || !is_prefix(bursts[p][index].data, frames[0])) begin
            fail($sformatf("cut frame on port %0d is not a prefix of the frame (%0d bytes)", p,
                           bursts[p][index].data.size()));
          end
        end
      end
    end

    // the reload cuts port 3 by its guardian, port 0 by the transfer alone
    read_status(none, 1, 3 * cycle, status, request_end);
    rx_frames = '{2, 3, 0, 0, 0, 0, 0, 0};
    rx_drops = '{0, 1, 0, 0, 0, 0, 0, 0};
    tx_frames = '{2, 0, 0, 1, 0, 0, 0, 0};
    tx_aborts = '{1, 0, 0, 1, 0, 0, 0, 0};
    check_counters(status, "cut_port0", rx_frames, no_counts, rx_drops, tx_frames, tx_aborts);
    check_equal("ALARM after the reload of port 3", status.alarm, 9'h008);
    whole = '{2, 1, 0, 1, 0, 0, 0, 0};
    early = '{1, 0, 0, 1, 0, 0, 0, 0};
    check_totals(whole, early);
  endtask

  // Run selection and watchdog
  initial begin
    longint watchdog_us;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    watchdog_us = 1000;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
        $display("BENCH FAIL %0d errors", error_count);
        $finish;
      end
    join_none
    $display("BENCH test %s, core_clk %0.3f ns", test_name, core_period_ns);
    case (test_name)
      "window_open": test_window_open();
      "counter_clear": test_counter_clear();
      "time_load": test_time_load();
      "busy_load": test_busy_load();
      "cut_port0": test_cut_port0();
      default: fail($sformatf("no test named '%s'", test_name));
    endcase
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
