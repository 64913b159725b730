// Closes and cuts that meet frames in flight, runs of empty-mask entries and empty entries with a copy to repair,
// table writes to entries read ahead, passed over between them or inserted into a full ring, to some copies alone, just
// ahead of a load, just after a start or a time load and behind a write that is read once more, replies that wait for a
// received frame, RX_ER before the data, core resets during slot-table writes

package edge_cases_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Filled by the monitors bound into the slot-table macros
  int monitors = 0;
  string monitor_names[$];
  int off_edge_changes = 0;
  string off_edge_reports[$];
  bit write_cycle[3] = '{default: 1'b0};
  int write_address[3] = '{default: 0};

endpackage

// Inputs of a 512x64 macro. In zero-delay simulation a flop output changes
// in the time step of its clock edge, so any other change of an input is a
// change inside the macro's setup or hold window in silicon.
module sram_input_monitor (
  input wire        A_CLK,
  input wire        A_MEN,
  input wire        A_WEN,
  input wire        A_REN,
  input wire [8:0]  A_ADDR,
  input wire [63:0] A_DIN,
  input wire        A_DLY,
  input wire [63:0] A_BM,
  input wire        A_BIST_CLK,
  input wire        A_BIST_EN,
  input wire        A_BIST_MEN,
  input wire        A_BIST_WEN,
  input wire        A_BIST_REN,
  input wire [8:0]  A_BIST_ADDR,
  input wire [63:0] A_BIST_DIN,
  input wire [63:0] A_BIST_BM
);

  timeunit 1ns;
  timeprecision 1ps;

  import edge_cases_pkg::*;

  wire [282:0] pins = {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_CLK, A_BIST_EN, A_BIST_MEN,
                       A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};

  int index = 0;
  string name = "";
  bit armed = 1'b0;
  realtime last_edge = -1.0;
  realtime pending = -1.0;
  string pending_pins = "";
  logic [282:0] previous = '0;

  initial begin
    index = monitors;
    name = $sformatf("%m");
    monitors++;
    monitor_names.push_back(name);
  end

  function automatic string changed(logic [282:0] old_pins, logic [282:0] new_pins);
    string names[15] = '{"A_BIST_BM", "A_BIST_DIN", "A_BIST_ADDR", "A_BIST_REN", "A_BIST_WEN", "A_BIST_MEN",
                         "A_BIST_EN", "A_BIST_CLK", "A_BM", "A_DLY", "A_DIN", "A_ADDR", "A_REN", "A_WEN", "A_MEN"};
    int widths[15] = '{64, 64, 9, 1, 1, 1, 1, 1, 64, 1, 64, 9, 1, 1, 1};
    string list;
    int low;
    list = "";
    low = 0;
    for (int pin = 0; pin < 15; pin++) begin
      for (int bit_index = low; bit_index < low + widths[pin]; bit_index++) begin
        if (old_pins[bit_index] !== new_pins[bit_index]) begin
          list = (list == "") ? names[pin] : {names[pin], " ", list};
          break;
        end
      end
      low += widths[pin];
    end
    return list;
  endfunction

  function automatic void report();
    off_edge_changes++;
    if (off_edge_reports.size() < 8) begin
      off_edge_reports.push_back($sformatf("%s changed at %0.3f ns, between rising edges of A_CLK (last at %0.3f ns), in %s",
                                           pending_pins, pending, last_edge, name));
    end
  endfunction

  // A change in the time step of an edge is allowed whichever comes first
  // in that step, so a change without an edge so far stays pending until
  // the step has passed.
  always @(posedge A_CLK) begin
    if (pending >= 0.0 && pending != $realtime) begin
      report();
    end
    pending = -1.0;
    last_edge = $realtime;
    armed = 1'b1;
  end

  always @(pins) begin
    if (armed && $realtime != last_edge) begin
      if (pending >= 0.0 && pending != $realtime) begin
        report();
      end
      if (pending != $realtime) begin
        pending_pins = "";
      end
      pending = $realtime;
      if (pending_pins != "") begin
        pending_pins = {pending_pins, " "};
      end
      pending_pins = {pending_pins, changed(previous, pins)};
    end
    previous = pins;
    write_cycle[index] = (A_MEN === 1'b1) && (A_WEN === 1'b1);
    write_address[index] = A_ADDR;
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_input_monitor u_input_monitor (.*);

module edge_cases_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import reims_tts_tb_pkg::*;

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

  realtime ref_edge = 0.0;
  always @(posedge ref_clk) begin
    ref_edge = $realtime;
  end

  // Error reporting
  int error_count = 0;
  string test_name = "";
  bit full_sweep = 1'b0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f us: %s", $realtime / 1000.0, message);
  endfunction

  function automatic void check_equal(string what, longint got, longint expected);
    if (got != expected) begin
      fail($sformatf("%s is %0d, expected %0d", what, got, expected));
    end
  endfunction

  function automatic int wire_cycles(int length);
    return ((length + 8) * 37 + 3) / 4;
  endfunction

  // The interface gives no time from a configuration frame's end on the
  // line to its records taking effect. We allow as much as the top-level
  // testbench does.
  localparam int APPLY_CYCLES = 800;

  localparam real REF_PERIOD_NS = 20.0;

  // Local time
  //
  // The tests that need local time to the cycle never load it. It is 0 in
  // core reset and counts from the release: with core_rst_n rising between
  // core_clk edges, the core leaves reset on the second rising edge and
  // acts first on the third, where local time becomes 1.
  longint release_edge = 0;

  // rising edges of core_clk up to and including time t (the first is at half a period)
  function automatic longint edge_index(realtime t);
    return longint'($floor(t / core_period_ns + 0.5 + 1.0e-6));
  endfunction

  // local time during the core cycle that holds t
  function automatic longint local_at(realtime t);
    return edge_index(t) - release_edge - 1;
  endfunction

  // the rising edge of core_clk at which local time becomes a value
  function automatic realtime edge_time(longint local_time);
    return (real'(local_time + release_edge + 1) - 0.5) * core_period_ns;
  endfunction

  task automatic wait_local(longint local_time);
    while ($realtime < edge_time(local_time) - 0.001) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_cycles(longint count);
    repeat (count) @(posedge core_clk);
  endtask

  // Receive drivers
  class line_frame;
    bytes_t data;
    int error_dibit = -1;
    longint ended = -1;
    bit done = 1'b0;
  endclass

  line_frame rx_queue[8][$];

  // Preamble of 31 dibits 01 and the delimiter's 11, then the frame. An
  // error dibit from 0 to 31 raises RX_ER for that one cycle.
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
        rx_valid[p] = 1'b1;
        for (int index = 0; index < 32; index++) begin
          rx_data[p] = (index == 31) ? 2'b11 : 2'b01;
          rx_error[p] = (index == item.error_dibit);
          @(posedge ref_clk);
          #6.0;
        end
        rx_error[p] = 1'b0;
        for (int index = 0; index < item.data.size() * 4; index++) begin
          rx_data[p] = item.data[index / 4][2 * (index % 4) +: 2];
          @(posedge ref_clk);
          #6.0;
        end
        rx_valid[p] = 1'b0;
        rx_data[p] = 2'b00;
        item.ended = edge_index($realtime);
        item.done = 1'b1;
        // interframe gap of 12 bytes
        repeat (47) @(posedge ref_clk);
      end
    end
  end

  function automatic line_frame queue_bytes(int port, bytes_t data, int error_dibit = -1);
    line_frame item;
    item = new();
    item.data = data;
    item.error_dibit = error_dibit;
    rx_queue[port].push_back(item);
    return item;
  endfunction

  task automatic wait_item(line_frame item);
    while (!item.done) begin
      @(posedge ref_clk);
    end
  endtask

  // Queue a frame so that its first dibit is driven after the ref_clk edge at start
  task automatic queue_at_edge(int port, line_frame item, realtime start);
    while ($realtime < start - REF_PERIOD_NS - 0.5) begin
      @(posedge ref_clk);
    end
    #7.0;
    rx_queue[port].push_back(item);
  endtask

  // Transmit monitors
  //
  // TX_EN and TXD are sampled at the falling edge of ref_clk, away from the
  // rising edge at which they change. A burst keeps the rising edges at
  // which TX_EN rose and fell.
  class burst_t;
    int port = 0;
    logic [1:0] dibits[$];
    bytes_t data;
    bit whole = 1'b0;
    realtime rise = 0.0;
    realtime fall = 0.0;
  endclass

  burst_t bursts[8][$];
  bit in_burst[8] = '{default: 1'b0};
  realtime burst_rise[8] = '{default: 0.0};
  bit outputs_valid = 1'b0;

  function automatic burst_t decode(int port, logic [1:0] dibits[$], realtime rise, realtime fall);
    burst_t burst;
    bytes_t bytes;
    bit preamble_good;
    burst = new();
    burst.port = port;
    burst.dibits = dibits;
    burst.rise = rise;
    burst.fall = fall;
    for (int index = 0; index < dibits.size() / 4; index++) begin
      bytes.push_back({dibits[4*index + 3], dibits[4*index + 2], dibits[4*index + 1], dibits[4*index]});
    end
    preamble_good = bytes.size() >= 8;
    for (int index = 0; index < bytes.size() && index < 8; index++) begin
      if (bytes[index] != (index == 7 ? 8'hD5 : 8'h55)) begin
        preamble_good = 0;
      end
    end
    if (preamble_good) begin
      burst.data = bytes[8:$];
      burst.whole = (dibits.size() % 4 == 0) && (burst.data.size() >= 64) && frame_tools::fcs_good(burst.data);
    end
    return burst;
  endfunction

  for (genvar p = 0; p < 8; p++) begin : tx_port
    logic [1:0] dibits[$];
    always @(negedge ref_clk) begin
      if (outputs_valid && ($isunknown(tx_enable[p]) || (tx_enable[p] && $isunknown(tx_data[p])))) begin
        fail($sformatf("port %0d: TX_EN or TXD unknown", p));
      end
      if (outputs_valid && tx_enable[p] === 1'b1) begin
        if (!in_burst[p]) begin
          in_burst[p] = 1'b1;
          burst_rise[p] = ref_edge;
          dibits.delete();
        end
        dibits.push_back(tx_data[p]);
      end else if (in_burst[p]) begin
        in_burst[p] = 1'b0;
        bursts[p].push_back(decode(p, dibits, burst_rise[p], ref_edge));
      end
    end
  end

  always @(posedge core_clk) begin
    if (outputs_valid && $isunknown(alarm)) begin
      fail("alarm unknown");
    end
  end

  // Dibits of a frame on the line, preamble and delimiter first
  function automatic void line_of(bytes_t data, ref logic [1:0] line[$]);
    line.delete();
    for (int index = 0; index < 32; index++) begin
      line.push_back(index == 31 ? 2'b11 : 2'b01);
    end
    foreach (data[index]) begin
      for (int part = 0; part < 4; part++) begin
        line.push_back(data[index][2*part +: 2]);
      end
    end
  endfunction

  // A transmission of this frame that ended early (shorter than the frame on the line)
  function automatic bit cut_from(burst_t burst, bytes_t data);
    logic [1:0] line[$];
    line_of(data, line);
    if (burst.dibits.size() == 0 || burst.dibits.size() >= line.size()) begin
      return 0;
    end
    foreach (burst.dibits[index]) begin
      if (burst.dibits[index] !== line[index]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit whole_of(burst_t burst, bytes_t data);
    return burst.whole && burst.data == data;
  endfunction

  function automatic bit whole_of_any(burst_t burst, bytes_t frames[$]);
    foreach (frames[index]) begin
      if (whole_of(burst, frames[index])) begin
        return 1;
      end
    end
    return 0;
  endfunction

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

  // Bursts of a port whose TX_EN rose in [from, to)
  function automatic void bursts_between(int port, realtime from, realtime to, ref burst_t found[$]);
    found.delete();
    foreach (bursts[port][index]) begin
      if (bursts[port][index].rise >= from && bursts[port][index].rise < to) begin
        found.push_back(bursts[port][index]);
      end
    end
  endfunction

  // Configuration
  function automatic void add_entry(ref bytes_t records, input int index, input int offset, input int length,
                                    input int source, input logic [7:0] destinations, input bit last, input int id);
    frame_tools::add_record(records, KIND_ENTRY, 0, index,
                            frame_tools::slot_entry(offset, length, source, destinations, last, id));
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

  // Every request is sent on port 0, and its reply leaves for port 7 in a
  // slot of source 0 with the reply identifier. Replies arrive in the order
  // of their requests.
  localparam int REPLY_PORT = 7;

  task automatic take_reply(int number, longint timeout_cycles, output status_t status, input int port = REPLY_PORT);
    longint limit;
    int seen;
    burst_t found;
    limit = edge_index($realtime) + timeout_cycles;
    found = null;
    while (found == null && edge_index($realtime) < limit) begin
      seen = 0;
      foreach (bursts[port][index]) begin
        if (found == null && bursts[port][index].whole && is_reply(bursts[port][index].data)) begin
          if (seen == number) begin
            found = bursts[port][index];
          end
          seen++;
        end
      end
      if (found == null) begin
        @(posedge ref_clk);
      end
    end
    status = new();
    if (found == null) begin
      fail($sformatf("reply %0d did not reach port %0d within %0d cycles", number, port, timeout_cycles));
      return;
    end
    status.parse(found.data);
  endtask

  // Resets
  //
  // The resets rise at a falling edge of core_clk that is clear of the
  // ref_clk edges, so that local time counts from a known core_clk edge.
  task automatic release_resets(bit core_only);
    real phase;
    do begin
      @(negedge core_clk);
      phase = $realtime - ref_phase_ns - 10.0 * $floor(($realtime - ref_phase_ns) / 10.0);
    end while (phase < 1.0 || phase > 9.0);
    core_rst_n = 1'b1;
    if (!core_only) begin
      ref_rst_n = 1'b1;
    end
    release_edge = edge_index($realtime) + 1;
    repeat (8) @(posedge ref_clk);
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    repeat (20) @(posedge ref_clk);
    outputs_valid = 1;
    repeat (20) @(posedge ref_clk);
    release_resets(0);
  endtask

  function automatic real cycles_after(realtime t, realtime reference);
    return (t - reference) / core_period_ns;
  endfunction

  function automatic string at_local(realtime t, longint start);
    return $sformatf("S+%0d", local_at(t) - start);
  endfunction

  // Frames waiting for a reload
  //
  // Entries 0 to 2 send to port 4 from ports 1, 2 and 3. Frame A of entry
  // 0 ends just before entry 1 opens, so frame B waits in the transmit FIFO
  // for the interframe gap, and entry 2 reloads port 4 at a step of 32 to
  // 59 cycles after entry 1. Each point runs in a schedule cycle of its
  // own, and the request sent after it rewrites entry 2 for the next.
  localparam int RELOAD_CYCLE = 10400;
  localparam int RELOAD_OPEN_A = 1000;
  localparam int RELOAD_OPEN_B = 5584;
  localparam int RELOAD_REPLY_OPEN = 7400;

  function automatic void reload_entry(ref bytes_t records, input int step);
    add_entry(records, 2, RELOAD_OPEN_B + step, 4724, 3, 8'h10, 0, 1);
  endfunction

  task automatic test_reload_waiting_frame();
    int steps[$];
    bytes_t records;
    bytes_t frame_a[$];
    bytes_t frame_b[$];
    bytes_t frame_c[$];
    bit alarm_seen[$];
    status_t replies[$];
    status_t status;
    burst_t found[$];
    longint frame_end;
    longint start;
    realtime reload;
    int high_at_reload;
    int whole_a;
    int whole_c;
    int aborts;
    string outcome;
    if (full_sweep) begin
      for (int step = 32; step <= 59; step++) begin
        steps.push_back(step);
      end
    end else begin
      steps = '{32, 38, 41, 43, 45, 47, 52, 59};
    end
    power_up();

    // The schedule starts at CYCLE_START = 0 without a time load, so that
    // local time stays the count from the reset release
    add_entry(records, 0, RELOAD_OPEN_A, 4584, 1, 8'h10, 0, 1);
    add_entry(records, 1, RELOAD_OPEN_B, 4658, 2, 8'h10, 0, 1);
    reload_entry(records, steps[0]);
    add_entry(records, 3, RELOAD_REPLY_OPEN, 1400, 0, 8'h80, 1, REPLY_ID);
    add_register(records, REG_CYCLE_LENGTH, RELOAD_CYCLE);
    add_register(records, REG_ALARM_ENABLE, 9'h010);
    add_register(records, REG_CONTROL, 1);
    send_config(0, records, 0, frame_end);

    // cycle n carries point n and stores the frames of point n + 1
    for (int cycle = 0; cycle <= steps.size(); cycle++) begin
      start = longint'(cycle) * RELOAD_CYCLE;
      frame_a.push_back(frame_tools::data_frame(1, 1, cycle, 481));
      frame_b.push_back(frame_tools::data_frame(2, 1, cycle, 82));
      frame_c.push_back(frame_tools::data_frame(3, 1, cycle, 66));
      if (cycle < steps.size()) begin
        wait_local(start + RELOAD_OPEN_A + 100);
        void'(queue_bytes(1, frame_a[cycle]));
      end
      wait_local(start + 5500);
      if (cycle > 0 && alarm !== 1'b0) begin
        fail($sformatf("alarm pad high before point %0d", cycle));
      end
      if (cycle < steps.size()) begin
        wait_local(start + 5700);
        void'(queue_bytes(2, frame_b[cycle]));
        void'(queue_bytes(3, frame_c[cycle]));
      end
      wait_local(start + 5900);
      records.delete();
      if (cycle < steps.size()) begin
        reload_entry(records, steps[cycle]);
      end
      add_register(records, REG_ALARM_CLEAR, 9'h1FF);
      send_config(0, records, 1, frame_end);
      alarm_seen.push_back(alarm);
    end
    for (int number = 0; number <= steps.size(); number++) begin
      take_reply(number, 3 * RELOAD_CYCLE, status);
      replies.push_back(status);
    end

    // Judged per point: no rise of TX_EN at or after the reload, one count
    // and the alarm for each transmission that was on the pad at the
    // reload, which must then end within 5 ref_clk cycles (the
    // synchronizer and the transmitter's own registers)
    for (int point = 1; point <= steps.size(); point++) begin
      start = longint'(point) * RELOAD_CYCLE;
      reload = edge_time(start + RELOAD_OPEN_B + steps[point - 1] + 1);
      bursts_between(4, edge_time(start + RELOAD_OPEN_A), edge_time(start + RELOAD_CYCLE + RELOAD_OPEN_A), found);
      high_at_reload = 0;
      whole_a = 0;
      whole_c = 0;
      outcome = "B never raised TX_EN";
      foreach (found[index]) begin
        if (whole_of(found[index], frame_a[point - 1])) begin
          whole_a++;
        end else if (whole_of(found[index], frame_c[point - 1])) begin
          whole_c++;
          if (found[index].rise < reload) begin
            fail($sformatf("point %0d: frame of entry 2 left port 4 before entry 2 was loaded", point));
          end
        end else if (found[index].rise >= reload) begin
          fail($sformatf("point %0d (entry 2 loads %0d cycles after entry 1): port 4 raised TX_EN at %s, %0.1f core cycles after the reload at %s, for %0d dibits",
                         point, steps[point - 1], at_local(found[index].rise, start),
                         cycles_after(found[index].rise, reload), at_local(reload, start),
                         found[index].dibits.size()));
          outcome = $sformatf("TX_EN rose at %s after the reload", at_local(found[index].rise, start));
        end else if (whole_of(found[index], frame_b[point - 1])) begin
          fail($sformatf("point %0d: frame B left whole although entry 2 reloaded its window", point));
        end else if (!cut_from(found[index], frame_b[point - 1])) begin
          fail($sformatf("point %0d: port 4 sent %0d dibits of no frame of the point at %s", point,
                         found[index].dibits.size(), at_local(found[index].rise, start)));
        end else if (found[index].fall <= reload) begin
          fail($sformatf("point %0d: frame B ended early at %s, before the reload at %s", point,
                         at_local(found[index].fall, start), at_local(reload, start)));
        end else begin
          high_at_reload++;
          outcome = $sformatf("B on the pad from %s, cut after %0d dibits", at_local(found[index].rise, start),
                              found[index].dibits.size());
          if (found[index].fall > reload + 5 * REF_PERIOD_NS) begin
            fail($sformatf("point %0d: TX_EN of port 4 fell at %s, more than 5 ref_clk cycles after the reload at %s",
                           point, at_local(found[index].fall, start), at_local(reload, start)));
          end
        end
      end
      aborts = replies[point].tx_aborts[4] - replies[point - 1].tx_aborts[4];
      $display("BENCH point %0d: entry 2 loads %0d cycles after entry 1, at %s; %s; TX_ABORTS[4] +%0d, alarm %0d",
               point, steps[point - 1], at_local(reload, start), outcome, aborts, alarm_seen[point]);
      check_equal($sformatf("point %0d: TX_ABORTS[4] increase (transmissions on the pad at the reload: %0d)", point,
                            high_at_reload), aborts, high_at_reload);
      check_equal($sformatf("point %0d: ALARM bit 4 at the pad (transmissions on the pad at the reload: %0d)", point,
                            high_at_reload), alarm_seen[point], high_at_reload > 0);
      check_equal($sformatf("point %0d: whole frames A out of port 4", point), whole_a, 1);
      check_equal($sformatf("point %0d: whole frames of entry 2 out of port 4", point), whole_c, 1);
    end
  endtask

  // Frames waiting for a stop
  //
  // The same two entries to port 4 as for the reload, with RUN = 0 written
  // instead of entry 2. The pads do not show when a stop takes effect, so
  // the stop frames are swept over the interframe gap after frame A, one
  // ref_clk cycle apart, and each point is judged on what the pads show:
  // TX_ABORTS counts exactly the transmissions of port 4 that ended early,
  // ALARM bit 4 is set only if there was one, and a frame whose TX_EN never
  // rose counts nothing. The sweep must reach both a frame B that never
  // started and one that was on the pad at the stop. Each point restarts
  // the schedule with a time load, so that no catch-up runs.
  localparam int STOP_CYCLE = 10400;
  localparam int STOP_FIRST_START = 5000;

  task automatic test_stop_waiting_frame();
    int shifts[$];
    bytes_t records;
    bytes_t frame_a[$];
    bytes_t frame_b[$];
    longint point_start[$];
    bit alarm_seen[$];
    status_t replies[$];
    status_t status;
    burst_t found[$];
    line_frame item;
    longint frame_end;
    realtime gap_end;
    int cut;
    int whole_a;
    int aborts;
    int never_started;
    int cut_points;
    string outcome;
    if (full_sweep) begin
      for (int shift = -34; shift <= -9; shift++) begin
        shifts.push_back(shift);
      end
    end else begin
      shifts = '{-30, -22, -20, -19, -18, -17, -15, -9};
    end
    power_up();

    add_entry(records, 0, 100, 1400, 0, 8'h80, 0, REPLY_ID);
    add_entry(records, 1, RELOAD_OPEN_A, 4584, 1, 8'h10, 0, 1);
    add_entry(records, 2, RELOAD_OPEN_B, 4658, 2, 8'h10, 1, 1);
    add_register(records, REG_CYCLE_LENGTH, STOP_CYCLE);
    add_register(records, REG_ALARM_ENABLE, 9'h010);

    for (int point = 0; point <= shifts.size(); point++) begin
      add_register(records, REG_ALARM_CLEAR, 9'h1FF);
      add_register(records, REG_TIME_LOAD, {32'(STOP_FIRST_START), 32'h0});
      add_register(records, REG_CONTROL, 1);
      send_config(0, records, 1, frame_end);
      point_start.push_back(frame_end);
      if (point == shifts.size()) begin
        break;
      end
      frame_a.push_back(frame_tools::data_frame(1, 1, point, 481));
      frame_b.push_back(frame_tools::data_frame(2, 1, point, 82));
      void'(queue_bytes(1, frame_a[point]));
      wait_cycles(APPLY_CYCLES);
      void'(queue_bytes(2, frame_b[point]));

      // A rises in its window and stays high for its 489 bytes. B may start
      // 48 ref_clk cycles after A's TX_EN fell.
      while (!(in_burst[4] && edge_index(burst_rise[4]) > frame_end)) begin
        @(posedge ref_clk);
      end
      gap_end = burst_rise[4] + (489 * 4 + 48) * REF_PERIOD_NS;
      records.delete();
      add_register(records, REG_CONTROL, 0);
      item = new();
      item.data = frame_tools::config_frame(records, 0, REQUEST_SA);
      queue_at_edge(0, item, gap_end + (shifts[point] - (item.data.size() + 8) * 4) * REF_PERIOD_NS);
      wait_item(item);
      wait_cycles(APPLY_CYCLES + 200);
      alarm_seen.push_back(alarm);
      records.delete();
    end
    for (int number = 0; number <= shifts.size(); number++) begin
      take_reply(number, 2 * STOP_CYCLE, status);
      replies.push_back(status);
    end

    never_started = 0;
    cut_points = 0;
    for (int point = 0; point < shifts.size(); point++) begin
      bursts_between(4, (point_start[point] - 0.5) * core_period_ns, (point_start[point + 1] - 0.5) * core_period_ns,
                     found);
      cut = 0;
      whole_a = 0;
      outcome = "B never raised TX_EN";
      foreach (found[index]) begin
        if (whole_of(found[index], frame_a[point])) begin
          whole_a++;
        end else if (cut_from(found[index], frame_b[point])) begin
          cut++;
          outcome = $sformatf("B cut after %0d dibits", found[index].dibits.size());
        end else begin
          fail($sformatf("stop %0d: port 4 sent %0d dibits of no frame of the point (whole %0d)", point,
                         found[index].dibits.size(), found[index].whole));
        end
      end
      never_started += (cut == 0);
      cut_points += (cut > 0);
      aborts = replies[point + 1].tx_aborts[4] - replies[point].tx_aborts[4];
      $display("BENCH stop %0d: the frame with RUN = 0 ends %0d ref_clk cycles from the end of B's gap; %s; TX_ABORTS[4] +%0d, alarm %0d",
               point, shifts[point], outcome, aborts, alarm_seen[point]);
      check_equal($sformatf("stop %0d: TX_ABORTS[4] increase (transmissions ended early at the pad: %0d)", point, cut),
                  aborts, cut);
      check_equal($sformatf("stop %0d: ALARM bit 4 at the pad (transmissions ended early at the pad: %0d)", point, cut),
                  alarm_seen[point], cut > 0);
      check_equal($sformatf("stop %0d: whole frames A out of port 4", point), whole_a, 1);
    end
    if (never_started == 0 || cut_points == 0) begin
      fail($sformatf("the stops reached %0d points where B never started and %0d where it was cut, need both",
                     never_started, cut_points));
    end
  endtask

  // Multicast transfers cut by a reload of one destination
  //
  // Source 1 sends one long frame to ports 2 and 5, and an entry of source
  // 3 reloads port 5 alone. In the sending case both ports have begun the
  // frame, in the waiting case port 2 still waits out the gap after a frame
  // of source 4. Every request after a point reads the counters, and ALARM
  // is never cleared, so bit 2 must stay clear in every reply.
  localparam int MULTICAST_CYCLE = 20000;
  localparam int MULTICAST_OPEN = 2000;
  localparam int LATER_OPEN = 16400;

  task automatic test_cut_multicast_sending();
    int lengths[$];
    int cuts[$];
    bytes_t records;
    bytes_t long_frames[$];
    bytes_t later_frames[$];
    status_t replies[$];
    status_t status;
    burst_t found[$];
    burst_t sent[2];
    longint frame_end;
    longint start;
    realtime from;
    realtime to;
    int later_whole;
    lengths = '{1116, 900, 1400, 1116};
    cuts = '{100, 2500, 6000, 9000};
    power_up();

    add_entry(records, 0, 100, 1400, 0, 8'h80, 0, REPLY_ID);
    add_entry(records, 1, MULTICAST_OPEN, 14300, 1, 8'h24, 0, 1);
    add_entry(records, 2, MULTICAST_OPEN + cuts[0], 2000, 3, 8'h20, 0, 1);
    add_entry(records, 3, LATER_OPEN, 800, 1, 8'h04, 1, 2);
    add_register(records, REG_CYCLE_LENGTH, MULTICAST_CYCLE);
    add_register(records, REG_CONTROL, 1);
    send_config(0, records, 1, frame_end);

    // cycle n carries point n; the next long frame is stored once the cut has freed this one
    for (int cycle = 0; cycle <= cuts.size(); cycle++) begin
      start = longint'(cycle) * MULTICAST_CYCLE;
      wait_local(start + MULTICAST_OPEN + (cycle == 0 ? 100 : cuts[cycle - 1] + 200));
      if (cycle < cuts.size()) begin
        long_frames.push_back(frame_tools::data_frame(1, 1, cycle, lengths[cycle]));
        later_frames.push_back(frame_tools::data_frame(1, 2, 100 + cycle, 64));
        void'(queue_bytes(1, long_frames[cycle]));
        void'(queue_bytes(1, later_frames[cycle]));
      end
      if (cycle > 0) begin
        wait_local(start + MULTICAST_OPEN + cuts[cycle - 1] + 1000);
        records.delete();
        if (cycle < cuts.size()) begin
          add_entry(records, 2, MULTICAST_OPEN + cuts[cycle], 2000, 3, 8'h20, 0, 1);
        end
        send_config(0, records, 1, frame_end);
      end
    end
    for (int number = 0; number <= cuts.size(); number++) begin
      take_reply(number, 2 * MULTICAST_CYCLE, status);
      replies.push_back(status);
    end

    for (int point = 1; point <= cuts.size(); point++) begin
      start = longint'(point) * MULTICAST_CYCLE;
      from = edge_time(start + MULTICAST_OPEN);
      to = edge_time(start + MULTICAST_CYCLE + MULTICAST_OPEN);
      foreach (sent[index]) begin
        bursts_between(index == 0 ? 2 : 5, from, to, found);
        sent[index] = null;
        foreach (found[position]) begin
          if (cut_from(found[position], long_frames[point - 1])) begin
            sent[index] = found[position];
          end else if (!whole_of_any(found[position], later_frames)) begin
            fail($sformatf("point %0d: port %0d sent %0d dibits of no frame of the point at %s", point,
                           index == 0 ? 2 : 5, found[position].dibits.size(), at_local(found[position].rise, start)));
          end
        end
        if (sent[index] == null) begin
          fail($sformatf("point %0d: port %0d has no early end of the %0d-byte frame", point, index == 0 ? 2 : 5,
                         lengths[point - 1]));
        end
      end
      if (sent[0] != null && sent[1] != null) begin
        $display("BENCH point %0d: %0d-byte frame cut %0d cycles after its window opened; TX_EN fell at %s on port 2 (%0d dibits) and %s on port 5 (%0d dibits)",
                 point, lengths[point - 1], cuts[point - 1], at_local(sent[0].fall, start), sent[0].dibits.size(),
                 at_local(sent[1].fall, start), sent[1].dibits.size());
        if (sent[0].fall > sent[1].fall + 3 * REF_PERIOD_NS) begin
          fail($sformatf("point %0d: TX_EN of port 2 fell %0d ref_clk cycles after port 5's, more than 3", point,
                         longint'((sent[0].fall - sent[1].fall) / REF_PERIOD_NS)));
        end
      end
      check_equal($sformatf("point %0d: TX_ABORTS[2] increase", point),
                  replies[point].tx_aborts[2] - replies[point - 1].tx_aborts[2], 1);
      check_equal($sformatf("point %0d: TX_ABORTS[5] increase", point),
                  replies[point].tx_aborts[5] - replies[point - 1].tx_aborts[5], 1);
      check_equal($sformatf("point %0d: RX_DROPS[1] increase (the cut frame)", point),
                  replies[point].rx_drops[1] - replies[point - 1].rx_drops[1], 1);
      check_equal($sformatf("point %0d: ALARM bit 2", point), replies[point].alarm[2], 0);
      check_equal($sformatf("point %0d: ALARM bit 5", point), replies[point].alarm[5], 1);
    end

    // the later window of port 2 carries whole frames of its own
    later_whole = 0;
    foreach (bursts[2][index]) begin
      later_whole += whole_of_any(bursts[2][index], later_frames);
    end
    check_equal("whole frames out of port 2's later window", later_whole, later_frames.size());
  endtask

  localparam int WAITING_REPLY_AT = 5000;

  task automatic test_cut_multicast_waiting();
    int lengths[$];
    int steps[$];
    int first_length;
    int second_open;
    bytes_t records;
    bytes_t first_frames[$];
    bytes_t long_frames[$];
    status_t replies[$];
    status_t status;
    burst_t found[$];
    burst_t cut;
    longint frame_end;
    longint start;
    realtime from;
    realtime to;
    realtime reload;
    int whole_first;
    lengths = '{197, 64, 263};
    steps = '{34, 32, 40};
    power_up();

    // cycle n carries point n; its request sets the entries of point n + 1
    add_entry(records, 0, 100, 1400, 0, 8'h80, 0, REPLY_ID);
    for (int cycle = 0; cycle <= steps.size(); cycle++) begin
      start = longint'(cycle) * MULTICAST_CYCLE;
      if (cycle < steps.size()) begin
        first_length = wire_cycles(lengths[cycle]) + 60;
        second_open = MULTICAST_OPEN + 4 + first_length;
        add_entry(records, 1, MULTICAST_OPEN, first_length, 4, 8'h04, 0, 1);
        add_entry(records, 2, second_open, 14300, 1, 8'h24, 0, 1);
        add_entry(records, 3, second_open + steps[cycle], 2000, 3, 8'h20, 1, 1);
      end
      if (cycle == 0) begin
        add_register(records, REG_CYCLE_LENGTH, MULTICAST_CYCLE);
        add_register(records, REG_CONTROL, 1);
      end else begin
        wait_local(start + WAITING_REPLY_AT);
      end
      send_config(0, records, 1, frame_end);
      records.delete();
      if (cycle < steps.size()) begin
        wait_local(start + WAITING_REPLY_AT + 1000);
        first_frames.push_back(frame_tools::data_frame(4, 1, cycle, lengths[cycle]));
        long_frames.push_back(frame_tools::data_frame(1, 1, cycle, 1116));
        void'(queue_bytes(4, first_frames[cycle]));
        void'(queue_bytes(1, long_frames[cycle]));
      end
    end
    for (int number = 0; number <= steps.size(); number++) begin
      take_reply(number, 2 * MULTICAST_CYCLE, status);
      replies.push_back(status);
    end

    for (int point = 1; point <= steps.size(); point++) begin
      start = longint'(point) * MULTICAST_CYCLE;
      from = edge_time(start + MULTICAST_OPEN);
      to = edge_time(start + MULTICAST_CYCLE + MULTICAST_OPEN);
      second_open = MULTICAST_OPEN + 4 + wire_cycles(lengths[point - 1]) + 60;
      reload = edge_time(start + second_open + steps[point - 1] + 1);

      // port 2: the frame of source 4 and nothing else
      bursts_between(2, from, to, found);
      whole_first = 0;
      foreach (found[index]) begin
        if (whole_of(found[index], first_frames[point - 1])) begin
          whole_first++;
        end else if (cut_from(found[index], long_frames[point - 1])) begin
          fail($sformatf("point %0d (%0d-byte frame before, entry 2 loads %0d cycles after entry 1): port 2 raised TX_EN for the cut frame at %s, %0.1f core cycles after the cut at %s, for %0d dibits",
                         point, lengths[point - 1], steps[point - 1], at_local(found[index].rise, start),
                         cycles_after(found[index].rise, reload), at_local(reload, start),
                         found[index].dibits.size()));
        end else begin
          fail($sformatf("point %0d: port 2 sent %0d dibits of no frame of the point at %s", point,
                         found[index].dibits.size(), at_local(found[index].rise, start)));
        end
      end
      check_equal($sformatf("point %0d: whole frames of source 4 out of port 2", point), whole_first, 1);

      // port 5: the long frame, cut by the reload
      bursts_between(5, from, to, found);
      cut = null;
      foreach (found[index]) begin
        if (cut_from(found[index], long_frames[point - 1])) begin
          cut = found[index];
        end else begin
          fail($sformatf("point %0d: port 5 sent %0d dibits of no frame of the point at %s", point,
                         found[index].dibits.size(), at_local(found[index].rise, start)));
        end
      end
      if (cut == null) begin
        fail($sformatf("point %0d: port 5 has no early end of the long frame", point));
      end else begin
        $display("BENCH point %0d: %0d-byte frame before, entry 2 loads %0d cycles after entry 1 at %s; port 5 sent %0d dibits of the long frame from %s",
                 point, lengths[point - 1], steps[point - 1], at_local(reload, start), cut.dibits.size(),
                 at_local(cut.rise, start));
      end
      check_equal($sformatf("point %0d: TX_ABORTS[2] increase", point),
                  replies[point].tx_aborts[2] - replies[point - 1].tx_aborts[2], 0);
      check_equal($sformatf("point %0d: TX_ABORTS[5] increase", point),
                  replies[point].tx_aborts[5] - replies[point - 1].tx_aborts[5], 1);
      check_equal($sformatf("point %0d: RX_DROPS[1] increase (the cut frame)", point),
                  replies[point].rx_drops[1] - replies[point - 1].rx_drops[1], 1);
      check_equal($sformatf("point %0d: ALARM bit 2", point), replies[point].alarm[2], 0);
      check_equal($sformatf("point %0d: ALARM bit 5", point), replies[point].alarm[5], 1);
    end
  endtask

  // RX_ER before the data
  //
  // Ports 1, 4 and 6 each receive four good frames with RX_ER high for one
  // cycle in the preamble or at the delimiter's 11, each followed by a good
  // frame of the same identifier that must be the one forwarded.
  localparam int ERROR_CYCLE = 6000;

  task automatic test_rx_er_preamble();
    int ports[3] = '{1, 4, 6};
    int destinations[3] = '{2, 5, 3};
    int positions[4] = '{0, 12, 30, 31};
    int lengths[4] = '{64, 100, 143, 77};
    bytes_t records;
    bytes_t bad_frames[3][$];
    bytes_t good_frames[3][$];
    line_frame items[$];
    status_t replies[$];
    status_t status;
    longint frame_end;
    longint start;
    int position;
    int whole;
    int leaked;
    power_up();

    add_entry(records, 0, 100, 1400, 0, 8'h80, 0, REPLY_ID);
    foreach (ports[index]) begin
      add_entry(records, 1 + index, 1600 + 100 * index, 1500, ports[index], 8'(1 << destinations[index]),
                index == 2, 1);
    end
    add_register(records, REG_CYCLE_LENGTH, ERROR_CYCLE);
    add_register(records, REG_CONTROL, 1);
    send_config(0, records, 0, frame_end);

    // Counters are zero after the reset. Each round asks for one reply, and
    // only one reply is stored in a cycle, since a second one of the same
    // source and identifier would be dropped by ageing.
    status = new();
    replies.push_back(status);
    for (int round = 0; round < 4; round++) begin
      start = longint'(round + 1) * ERROR_CYCLE;
      wait_local(start + 200);
      items.delete();
      foreach (ports[index]) begin
        position = positions[(round + index) % 4];
        bad_frames[index].push_back(frame_tools::data_frame(ports[index], 1, 2 * round, lengths[(round + index) % 4]));
        good_frames[index].push_back(frame_tools::data_frame(ports[index], 1, 2 * round + 1, 64));
        void'(queue_bytes(ports[index], bad_frames[index][round], position));
        items.push_back(queue_bytes(ports[index], good_frames[index][round]));
      end
      foreach (items[index]) begin
        wait_item(items[index]);
      end
      records.delete();
      send_config(0, records, 1, frame_end);
    end
    for (int number = 0; number < 4; number++) begin
      take_reply(number, 3 * ERROR_CYCLE, status);
      replies.push_back(status);
    end
    wait_cycles(2 * ERROR_CYCLE);

    foreach (ports[index]) begin
      for (int round = 0; round < 4; round++) begin
        position = positions[(round + index) % 4];
        $display("BENCH port %0d, %0d bytes, RX_ER at dibit %0d of 31 dibits 01 and the 11: RX_FRAMES +%0d, RX_ERRORS +%0d, RX_DROPS +%0d",
                 ports[index], lengths[(round + index) % 4], position,
                 replies[round + 1].rx_frames[ports[index]] - replies[round].rx_frames[ports[index]],
                 replies[round + 1].rx_errors[ports[index]] - replies[round].rx_errors[ports[index]],
                 replies[round + 1].rx_drops[ports[index]] - replies[round].rx_drops[ports[index]]);
        check_equal($sformatf("port %0d, RX_ER at dibit %0d: RX_ERRORS increase", ports[index], position),
                    replies[round + 1].rx_errors[ports[index]] - replies[round].rx_errors[ports[index]], 1);
        check_equal($sformatf("port %0d, RX_ER at dibit %0d: RX_FRAMES increase (one good frame after it)", ports[index],
                              position),
                    replies[round + 1].rx_frames[ports[index]] - replies[round].rx_frames[ports[index]], 1);
        check_equal($sformatf("port %0d, RX_ER at dibit %0d: RX_DROPS increase", ports[index], position),
                    replies[round + 1].rx_drops[ports[index]] - replies[round].rx_drops[ports[index]], 0);
      end

      // the good frames leave and the flagged ones never do
      whole = 0;
      leaked = 0;
      for (int port = 0; port < 8; port++) begin
        foreach (bursts[port][number]) begin
          foreach (bad_frames[index][round]) begin
            if (bursts[port][number].data.size() > 0 && is_prefix(bursts[port][number].data, bad_frames[index][round])) begin
              leaked++;
            end
            if (port == destinations[index] && whole_of(bursts[port][number], good_frames[index][round])) begin
              whole++;
            end
          end
        end
      end
      check_equal($sformatf("frames with RX_ER of port %0d forwarded", ports[index]), leaked, 0);
      check_equal($sformatf("good frames of port %0d out of port %0d", ports[index], destinations[index]), whole, 4);
    end
  endtask

  // Core reset during slot-table writes
  //
  // Each point sends six entry records for all three copies and asserts
  // core_rst_n inside a core cycle of slot-table writes (the first, second,
  // fourth or sixth of the frame), at a fraction of the core_clk period
  // after the edge that began it. The bound monitors check
  // every input of the three macros throughout. The last frame writes
  // entries 0 and 1 of a schedule before its reset, and the schedule then
  // runs from them.
  task automatic test_table_write_reset();
    int write_cycles[4] = '{1, 2, 4, 6};
    real fractions[5] = '{0.05, 0.3, 0.5, 0.75, 0.97};
    bytes_t records;
    bytes_t frame;
    burst_t sent;
    burst_t found[$];
    line_frame item;
    longint frame_end;
    int writes;
    int points;
    power_up();

    $display("BENCH slot-table macros watched: %0d", edge_cases_pkg::monitors);
    foreach (edge_cases_pkg::monitor_names[index]) begin
      $display("BENCH   %s", edge_cases_pkg::monitor_names[index]);
    end
    check_equal("slot-table macros watched", edge_cases_pkg::monitors, 3);

    // every entry that a schedule can read holds a valid value first
    for (int index = 0; index < 16; index++) begin
      add_entry(records, index, 1000 + 100 * index, 700, 1, 8'h10, index == 1, 1);
    end
    send_config(0, records, 0, frame_end);
    wait_cycles(APPLY_CYCLES);

    points = 0;
    foreach (write_cycles[hit]) begin
      foreach (fractions[position]) begin
        records.delete();
        for (int index = 0; index < 6; index++) begin
          add_entry(records, 8 + index, 2000 + 37 * points + index, 700 + index, 2, 8'h08, 0, 3);
        end
        if (hit == 3 && position == 4) begin
          records.delete();
          add_entry(records, 0, 1000, 800, 1, 8'h04, 0, 1);
          add_entry(records, 1, 2000, 800, 1, 8'h08, 1, 2);
          for (int index = 2; index < 6; index++) begin
            add_entry(records, 8 + index, 2000 + index, 700, 2, 8'h08, 0, 3);
          end
        end
        item = queue_bytes(0, frame_tools::config_frame(records, 0, REQUEST_SA));

        // count the core cycles that begin a write of any copy
        writes = 0;
        while (writes < write_cycles[hit]) begin
          @(posedge core_clk);
          #0.001;
          writes += edge_cases_pkg::write_cycle[0] || edge_cases_pkg::write_cycle[1] || edge_cases_pkg::write_cycle[2];
          if (edge_index($realtime) > item.ended + 2 * APPLY_CYCLES && item.done) begin
            fail($sformatf("the frame has fewer than %0d cycles of slot-table writes", write_cycles[hit]));
            break;
          end
        end
        #(fractions[position] * core_period_ns - 0.001);
        core_rst_n = 1'b0;
        $display("BENCH core reset %0.2f core_clk periods into write cycle %0d of the frame, at %0.3f ns",
                 fractions[position], write_cycles[hit], $realtime);
        repeat (32) @(posedge ref_clk);
        release_resets(1);
        wait_item(item);
        wait_cycles(20);
        points++;
      end
    end

    // the schedule runs from entries 0 and 1 as written before the last reset
    records.delete();
    add_register(records, REG_CYCLE_LENGTH, 4000);
    add_register(records, REG_CONTROL, 1);
    send_config(0, records, 0, frame_end);
    wait_cycles(APPLY_CYCLES);
    frame = frame_tools::data_frame(1, 1, 0, 64);
    void'(queue_bytes(1, frame));
    wait_cycles(2 * 4000);
    bursts_between(2, 0.0, $realtime, found);
    sent = null;
    foreach (found[index]) begin
      if (whole_of(found[index], frame)) begin
        sent = found[index];
      end
    end
    if (sent == null) begin
      fail("frame of entry 0 as written before the last reset did not leave port 2");
    end else if ((local_at(sent.rise) % 4000) < 1000 || (local_at(sent.fall) % 4000) >= 1800) begin
      fail($sformatf("frame of entry 0 left port 2 at local time %0d to %0d, outside its window at 1000 to 1800 of the cycle",
                     local_at(sent.rise) % 4000, local_at(sent.fall) % 4000));
    end
    bursts_between(4, 0.0, $realtime, found);
    check_equal("transmissions of port 4, which only the old entry 0 named", found.size(), 0);

    wait_cycles(4);
    $display("BENCH %0d core resets during writes, %0d input changes off the clock edges", points,
             edge_cases_pkg::off_edge_changes);
    foreach (edge_cases_pkg::off_edge_reports[index]) begin
      fail($sformatf("slot-table macro input %s", edge_cases_pkg::off_edge_reports[index]));
    end
    check_equal("slot-table macro input changes off the rising edges of A_CLK", edge_cases_pkg::off_edge_changes, 0);
  endtask

  // Runs of empty-mask entries behind a fitted frame
  //
  // Entry 0 sends an L-byte frame from port 1 to port 2 in a window that it
  // fills exactly, and entries 1 to N behind it have an empty mask, one a
  // core cycle. Entry N + 1 is the status window of port 7. A point with
  // N = 0 is the lone entry that the other points of its frame length are
  // held to. Every empty entry of the sweep is written before the start,
  // so the request after a point only rewrites entry 0 and moves the
  // status window for the next. Each point runs in a schedule cycle of its
  // own, with its frame stored in the cycle before.
  //
  // The request is sent once the status window has loaded, so its reply
  // leaves in the next cycle. An earlier request rewrites the queued status
  // entry as an empty entry whose offset has already passed. On the release
  // 2.1 RTL that fires the schedule engine's load_gate_open assertion and
  // the status window never loads, so the run could not be judged there.
  localparam int EMPTY_RUN_CYCLE = 20000;
  localparam int EMPTY_RUN_OPEN = 2000;
  localparam int EMPTY_RUN_FIRST = 2010;
  localparam int EMPTY_RUN_STORE_AT = 6000;
  localparam int EMPTY_RUN_REPLY_OPEN = 12000;
  localparam int EMPTY_RUN_REQUEST_AT = 13000;
  localparam int START_LATENCY = 40;
  localparam int TX_CLOSE_MARGIN = 10;

  // a configuration frame stores at most 512 bytes
  localparam int RECORDS_PER_FRAME = 41;

  // no room to spare for a fit check three cycles after the open
  function automatic int fitted_length(int length);
    return 3 + START_LATENCY + wire_cycles(length) + TX_CLOSE_MARGIN;
  endfunction

  function automatic void fitted_entry(ref bytes_t records, input int length);
    add_entry(records, 0, EMPTY_RUN_OPEN, fitted_length(length), 1, 8'h04, 0, 1);
  endfunction

  function automatic void empty_entry(ref bytes_t records, input int index);
    add_entry(records, index, EMPTY_RUN_FIRST + index - 1, 100, 3, 8'h00, 0, 0);
  endfunction

  function automatic void status_entry(ref bytes_t records, input int index);
    add_entry(records, index, EMPTY_RUN_REPLY_OPEN, 1400, 0, 8'h80, 1, REPLY_ID);
  endfunction

  task automatic test_empty_mask_run();
    int fill_ports[5] = '{0, 3, 4, 5, 6};
    int empty_counts[$];
    int lengths[$];
    int largest;
    int record_count;
    bytes_t records;
    bytes_t chunk;
    bytes_t frames[$];
    line_frame items[$];
    bit alarm_seen[$];
    status_t replies[$];
    status_t status;
    burst_t found[$];
    burst_t sent;
    realtime lone_rise[int];
    realtime rise;
    longint frame_end;
    longint ready;
    longint first_cycle;
    longint start;
    longint load;
    longint estimated;
    int count;
    int length;
    int whole;
    int aborts;
    string point_name;
    string outcome;
    if (full_sweep) begin
      empty_counts = '{0, 8, 12, 13, 20, 40, 80, 200, 0, 12, 80, 0, 80, 0, 12, 80};
      lengths = '{95, 95, 95, 95, 95, 95, 95, 95, 64, 64, 64, 77, 77, 123, 123, 123};
    end else begin
      empty_counts = '{0, 8, 12, 80};
      lengths = '{95, 95, 95, 95};
    end
    largest = 0;
    foreach (empty_counts[index]) begin
      largest = (empty_counts[index] > largest) ? empty_counts[index] : largest;
    end
    power_up();

    // Empty entries, in frames on several ports at once, because a port
    // holds one configuration frame at a time
    for (int index = 1; index <= largest + 1; index++) begin
      empty_entry(records, index);
    end
    record_count = records.size() / 12;
    while (records.size() > 0) begin
      chunk.delete();
      while (records.size() > 0 && chunk.size() < 12 * RECORDS_PER_FRAME) begin
        chunk.push_back(records.pop_front());
      end
      items.push_back(queue_bytes(fill_ports[items.size()], frame_tools::config_frame(chunk, 0, REQUEST_SA)));
    end
    foreach (items[index]) begin
      wait_item(items[index]);
    end
    wait_cycles(APPLY_CYCLES + 11 * record_count);

    // first point's table and the start
    fitted_entry(records, lengths[0]);
    status_entry(records, empty_counts[0] + 1);
    add_register(records, REG_CYCLE_LENGTH, EMPTY_RUN_CYCLE);
    add_register(records, REG_ALARM_ENABLE, 9'h004);
    add_register(records, REG_CONTROL, 1);
    send_config(0, records, 0, frame_end);
    wait_cycles(APPLY_CYCLES);

    // The first point's frame must be stored after entry 0 of the cycle
    // before has loaded, or that entry would claim it.
    ready = local_at($realtime);
    first_cycle = 1;
    while ((first_cycle - 1) * EMPTY_RUN_CYCLE + EMPTY_RUN_STORE_AT < ready) begin
      first_cycle++;
    end

    // cycle n carries point n, stores the frame of point n + 1 and sets its table
    for (int step = 0; step <= empty_counts.size(); step++) begin
      start = (first_cycle - 1 + step) * EMPTY_RUN_CYCLE;
      if (step < empty_counts.size()) begin
        wait_local(start + EMPTY_RUN_STORE_AT);
        frames.push_back(frame_tools::data_frame(1, 1, step, lengths[step]));
        void'(queue_bytes(1, frames[step]));
      end
      if (step > 0) begin
        wait_local(start + EMPTY_RUN_REQUEST_AT);
        alarm_seen.push_back(alarm);
        records.delete();
        if (step < empty_counts.size()) begin
          fitted_entry(records, lengths[step]);
          // the new last entry goes first, so the table keeps one
          if (empty_counts[step] != empty_counts[step - 1]) begin
            status_entry(records, empty_counts[step] + 1);
            empty_entry(records, empty_counts[step - 1] + 1);
          end
        end
        add_register(records, REG_ALARM_CLEAR, 9'h1FF);
        send_config(0, records, 1, frame_end);
      end
    end
    status = new();
    replies.push_back(status);
    for (int number = 0; number < empty_counts.size(); number++) begin
      take_reply(number, 2 * EMPTY_RUN_CYCLE, status);
      replies.push_back(status);
    end

    // Entry 0 falls due at S+2000 and loads one cycle later, at S+2001. The
    // fit check follows two cycles after the load and estimates the start
    // START_LATENCY after itself, at S+2043, so TX_EN must have risen by the
    // core_clk edge at which local time becomes S+2043.
    //
    // The pads do not show the transmit FIFO, so the first word's 10 cycles
    // are judged from TX_EN against the lone entry, counted from the load.
    // A first word still within 10 cycles of the load comes at most 10
    // cycles later than the lone entry's, and the transmitter samples it a
    // ref_clk period later at worst, so TX_EN may rise at most that much
    // later. A later rise means that the first word or the start was held
    // back. The pads cannot tell which, and an empty entry may do neither.
    for (int point = 1; point <= empty_counts.size(); point++) begin
      start = (first_cycle - 1 + point) * EMPTY_RUN_CYCLE;
      count = empty_counts[point - 1];
      length = lengths[point - 1];
      load = start + EMPTY_RUN_OPEN + 1;
      estimated = load + 2 + START_LATENCY;
      point_name = $sformatf("point %0d (%0d empty entries, %0d bytes)", point, count, length);
      bursts_between(2, edge_time(start + EMPTY_RUN_OPEN), edge_time(start + EMPTY_RUN_CYCLE), found);
      whole = 0;
      sent = null;
      foreach (found[index]) begin
        if (whole_of(found[index], frames[point - 1])) begin
          whole++;
          sent = found[index];
        end else if (cut_from(found[index], frames[point - 1])) begin
          sent = found[index];
          fail($sformatf("%s: port 2 ended the frame early after %0d of its %0d bytes, TX_EN high from %s to %s",
                         point_name, found[index].dibits.size() / 4 - 8, length, at_local(found[index].rise, start),
                         at_local(found[index].fall, start)));
        end else begin
          fail($sformatf("%s: port 2 sent %0d dibits of no frame of the point at %s", point_name,
                         found[index].dibits.size(), at_local(found[index].rise, start)));
        end
      end
      outcome = "TX_EN never rose";
      if (sent != null) begin
        rise = sent.rise - edge_time(load);
        outcome = $sformatf("TX_EN rose at %s, %0.1f core cycles after the load, for %0d dibits", at_local(sent.rise, start),
                            rise / core_period_ns, sent.dibits.size());
        if (sent.rise > edge_time(estimated)) begin
          fail($sformatf("%s: TX_EN of port 2 rose at %s, %0.1f core cycles after the estimated start at S+%0d",
                         point_name, at_local(sent.rise, start), cycles_after(sent.rise, edge_time(estimated)),
                         estimated - start));
        end
        if (count == 0) begin
          lone_rise[length] = rise;
        end else if (!lone_rise.exists(length)) begin
          fail($sformatf("%s: no rise of TX_EN for a lone entry to compare with", point_name));
        end else if (rise > lone_rise[length] + 10 * core_period_ns + REF_PERIOD_NS) begin
          fail($sformatf("%s: TX_EN of port 2 rose %0.1f core cycles after the load, %0.1f later than for the lone entry, so the first word missed its 10 cycles or the start was held back",
                         point_name, rise / core_period_ns, (rise - lone_rise[length]) / core_period_ns));
        end
      end
      aborts = replies[point].tx_aborts[2] - replies[point - 1].tx_aborts[2];
      $display("BENCH point %0d: %0d empty entries, %0d-byte frame in a window of %0d cycles; %s; TX_ABORTS[2] +%0d, alarm %0d",
               point, count, length, fitted_length(length), outcome, aborts, alarm_seen[point - 1]);
      check_equal($sformatf("%s: whole frames out of port 2", point_name), whole, 1);
      check_equal($sformatf("%s: TX_ABORTS[2] increase", point_name), aborts, 0);
      check_equal($sformatf("%s: ALARM bit 2 at the pad", point_name), alarm_seen[point - 1], 0);
    end
  endtask

  // Table writes to entries read ahead
  //
  // Entry 0 is a window of port 1 to port 2 that carries nothing, entry 1
  // sends identifier A from port 3 to port 4, entries 2 to 31 are empty and
  // entry 32 is the status window of port 7. With three entries a cycle in
  // the ring, the engine holds entry 1 of the next four cycles when cycle c
  // begins. In cycle c, after entry 0 has loaded, one request moves entry 1
  // to port 5 and gives entry 2 a window from port 6 to port 0 for
  // identifier B. Frames A and B are stored in cycle c - 1, and a second
  // pair in cycle c, so both pairs must leave by the new table in cycles c
  // and c + 1, and nothing may ever leave port 4. A request in cycle c + 1
  // takes the counts after both pairs.
  //
  // The second record is applied 11 cycles after the first, while the
  // engine, refilled from entry 1, is still passing over the empty run. No
  // queued entry covers entry 2 then, so only the addresses passed over
  // since the last queued entry show that the write must flush.
  localparam int AHEAD_CYCLE = 10000;
  localparam int AHEAD_OPEN_0 = 1000;
  localparam int AHEAD_OPEN_1 = 4000;
  localparam int AHEAD_OPEN_2 = 6000;
  localparam int AHEAD_REPLY_OPEN = 8500;
  localparam int AHEAD_LAST_EMPTY = 31;
  localparam int AHEAD_LENGTH = 1200;
  localparam int AHEAD_WRITE_AT = 1100;
  localparam int AHEAD_STORE_AT = 6200;
  localparam int AHEAD_COUNTS_AT = 6900;
  localparam int AHEAD_ID_A = 2;
  localparam int AHEAD_ID_B = 3;

  // the engine flags an entry 12 cycles before it falls due
  localparam int CLOSE_FLAG_CYCLES = 12;

  function automatic void check_frames(int step, int port, longint start, int open, bytes_t frame, string name);
    burst_t found[$];
    int whole;
    bursts_between(port, edge_time(start), edge_time(start + AHEAD_CYCLE), found);
    whole = 0;
    foreach (found[index]) begin
      if (found[index].rise >= edge_time(start + open) && whole_of(found[index], frame)) begin
        whole++;
      end else begin
        fail($sformatf("cycle c + %0d: port %0d sent %0d dibits at %s that are not frame %s in its window", step,
                       port, found[index].dibits.size(), at_local(found[index].rise, start), name));
      end
    end
    $display("BENCH cycle c + %0d: %0d bursts on port %0d, %0d whole frame %s", step, found.size(), port, whole, name);
    check_equal($sformatf("cycle c + %0d: whole frames %s out of port %0d", step, name, port), whole, 1);
  endfunction

  task automatic test_write_read_ahead();
    bytes_t records;
    bytes_t frame_a[$];
    bytes_t frame_b[$];
    status_t counts_before;
    status_t counts_after;
    int sent_0;
    int sent_4;
    int sent_5;
    int dropped_3;
    int dropped_6;
    longint frame_end;
    longint request_end;
    longint ready;
    longint first_cycle;
    longint start;
    longint cycle_start[2];
    power_up();

    // old table and the start
    add_entry(records, 0, AHEAD_OPEN_0, 800, 1, 8'h04, 0, 1);
    add_entry(records, 1, AHEAD_OPEN_1, AHEAD_LENGTH, 3, 8'h10, 0, AHEAD_ID_A);
    for (int index = 2; index <= AHEAD_LAST_EMPTY; index++) begin
      add_entry(records, index, AHEAD_OPEN_2 + index - 2, 100, 6, 8'h00, 0, 0);
    end
    add_entry(records, AHEAD_LAST_EMPTY + 1, AHEAD_REPLY_OPEN, 1400, 0, 8'h80, 1, REPLY_ID);
    add_register(records, REG_CYCLE_LENGTH, AHEAD_CYCLE);
    add_register(records, REG_CONTROL, 1);
    send_config(0, records, 0, frame_end);
    wait_cycles(APPLY_CYCLES + 11 * records.size() / 12);

    // Frame A must be stored after entry 1 of cycle c - 1 has claimed, or
    // it would leave by the old table.
    ready = local_at($realtime);
    first_cycle = 1;
    while (first_cycle * AHEAD_CYCLE + AHEAD_STORE_AT < ready) begin
      first_cycle++;
    end

    // cycles c - 1 to c + 1
    for (int step = 0; step < 3; step++) begin
      start = (first_cycle + step) * AHEAD_CYCLE;
      if (step == 1) begin
        wait_local(start + AHEAD_WRITE_AT);
        records.delete();
        add_entry(records, 1, AHEAD_OPEN_1, AHEAD_LENGTH, 3, 8'h20, 0, AHEAD_ID_A);
        add_entry(records, 2, AHEAD_OPEN_2, AHEAD_LENGTH, 6, 8'h01, 0, AHEAD_ID_B);
        send_config(0, records, 1, frame_end);
        request_end = frame_end - release_edge - 1;
        if (request_end + APPLY_CYCLES > start + AHEAD_OPEN_1 - CLOSE_FLAG_CYCLES) begin
          fail($sformatf("the request ended at S+%0d, too late to be applied before entry 1 is flagged",
                         request_end - start));
        end
      end
      if (step < 2) begin
        cycle_start[step] = start + AHEAD_CYCLE;
        wait_local(start + AHEAD_STORE_AT);
        frame_a.push_back(frame_tools::data_frame(3, AHEAD_ID_A, step, 72));
        frame_b.push_back(frame_tools::data_frame(6, AHEAD_ID_B, step, 72));
        void'(queue_bytes(3, frame_a[step]));
        void'(queue_bytes(6, frame_b[step]));
      end else begin
        wait_local(start + AHEAD_COUNTS_AT);
        records.delete();
        add_register(records, REG_ALARM_CLEAR, 9'h1FF);
        send_config(0, records, 1, frame_end);
      end
    end
    take_reply(0, AHEAD_CYCLE, counts_before);
    take_reply(1, 2 * AHEAD_CYCLE, counts_after);

    // at the pads
    for (int step = 0; step < 2; step++) begin
      check_frames(step, 5, cycle_start[step], AHEAD_OPEN_1, frame_a[step], "A");
      check_frames(step, 0, cycle_start[step], AHEAD_OPEN_2, frame_b[step], "B");
    end
    foreach (bursts[4][index]) begin
      fail($sformatf("port 4 sent %0d dibits at local time %0d", bursts[4][index].dibits.size(),
                     local_at(bursts[4][index].rise)));
    end

    // counts between the replies of cycles c and c + 1
    sent_0 = counts_after.tx_frames[0] - counts_before.tx_frames[0];
    sent_4 = counts_after.tx_frames[4] - counts_before.tx_frames[4];
    sent_5 = counts_after.tx_frames[5] - counts_before.tx_frames[5];
    dropped_3 = counts_after.rx_drops[3] - counts_before.rx_drops[3];
    dropped_6 = counts_after.rx_drops[6] - counts_before.rx_drops[6];
    $display("BENCH replies: TX_FRAMES[0] +%0d, TX_FRAMES[4] +%0d, TX_FRAMES[5] +%0d, RX_DROPS[3] +%0d, RX_DROPS[6] +%0d",
             sent_0, sent_4, sent_5, dropped_3, dropped_6);
    check_equal("TX_FRAMES[0] increase", sent_0, 2);
    check_equal("TX_FRAMES[4] increase", sent_4, 0);
    check_equal("TX_FRAMES[5] increase", sent_5, 2);
    check_equal("RX_DROPS[3] increase", dropped_3, 0);
    check_equal("RX_DROPS[6] increase", dropped_6, 0);
    foreach (counts_after.tx_aborts[port]) begin
      check_equal($sformatf("TX_ABORTS[%0d]", port), counts_after.tx_aborts[port], 0);
    end
  endtask

  // Table writes to each ring slot
  //
  // Thirteen windows a schedule cycle, one every RING_SPACING cycles, so the
  // twelve-slot ring never holds an entry twice and the slot that takes an
  // entry moves on by one each cycle. Entry 11 (X) sends identifier A from
  // port 3 and is moved between ports 4 and 5 once a cycle, while the other
  // entries are windows of port 1 to port 2 that carry nothing.
  //
  // A flush refills the ring from slot 0 with the head entry. If X sits p
  // places behind the head when it is written, the next cycle's X loads into
  // slot p + 1. The places run 11, 0, 1 and on to 11, so points 1 to 12 find
  // X in slots 0 to 11. Point 0 finds X in whichever slot the start left it.
  localparam int RING_DEPTH = 12;
  localparam int RING_ENTRIES = 13;
  localparam int RING_X = 11;
  localparam int RING_SPACING = 900;
  localparam int RING_FIRST_OPEN = 400;
  localparam int RING_CYCLE = RING_ENTRIES * RING_SPACING;
  localparam int RING_X_LENGTH = 800;
  localparam int RING_STORE_AT = 100;
  localparam int RING_ID_A = 2;

  // A request ends this many cycles after the load of the entry ahead of the
  // head it is meant for, so that the read behind that load has returned.
  localparam int RING_WRITE_AFTER = 30;

  function automatic int ring_open(int index);
    return RING_FIRST_OPEN + index * RING_SPACING;
  endfunction

  function automatic void ring_x_entry(ref bytes_t records, input int port);
    add_entry(records, RING_X, ring_open(RING_X), RING_X_LENGTH, 3, 8'(1 << port), 0, RING_ID_A);
  endfunction

  task automatic test_write_ring_slots();
    bytes_t records;
    bytes_t frames[$];
    bytes_t request;
    burst_t found[$];
    int places[$];
    int port;
    int old_port;
    int head;
    int whole;
    longint frame_end;
    longint request_end;
    longint write_at;
    longint ready;
    longint first_cycle;
    longint start;
    power_up();

    // old table and the start
    for (int index = 0; index < RING_ENTRIES; index++) begin
      if (index == RING_X) begin
        ring_x_entry(records, 4);
      end else begin
        add_entry(records, index, ring_open(index), 100, 1, 8'h04, index == RING_ENTRIES - 1, 1);
      end
    end
    add_register(records, REG_CYCLE_LENGTH, RING_CYCLE);
    add_register(records, REG_CONTROL, 1);
    send_config(0, records, 0, frame_end);
    wait_cycles(APPLY_CYCLES + 11 * records.size() / 12);

    // places of X behind the head at each write
    places.push_back(RING_DEPTH - 1);
    for (int place = 0; place < RING_DEPTH; place++) begin
      places.push_back(place);
    end

    records.delete();
    ring_x_entry(records, 5);
    request = frame_tools::config_frame(records, 0, REQUEST_SA);
    ready = local_at($realtime) + wire_cycles(request.size()) + RING_SPACING;
    first_cycle = 1;
    while (first_cycle * RING_CYCLE < ready) begin
      first_cycle++;
    end

    foreach (places[point]) begin
      start = (first_cycle + point) * RING_CYCLE;
      head = RING_X - places[point];
      old_port = (point % 2 == 0) ? 4 : 5;
      port = 9 - old_port;

      // The head's load comes a spacing before its open, in the cycle
      // before for entry 0.
      write_at = start + ring_open(head) - RING_SPACING + RING_WRITE_AFTER - wire_cycles(request.size());
      if (start + RING_STORE_AT < write_at) begin
        wait_local(start + RING_STORE_AT);
        frames.push_back(frame_tools::data_frame(3, RING_ID_A, point, 72));
        void'(queue_bytes(3, frames[point]));
      end
      wait_local(write_at);
      records.delete();
      ring_x_entry(records, port);
      send_config(0, records, 0, frame_end);
      request_end = frame_end - release_edge - 1;
      if (request_end < start + ring_open(head) - RING_SPACING + 2
          || request_end + APPLY_CYCLES > start + ring_open(head) - CLOSE_FLAG_CYCLES) begin
        fail($sformatf("point %0d: the request ended at S+%0d, outside the head time of entry %0d", point,
                       request_end - start, head));
      end
      if (frames.size() == point) begin
        wait_local(start + RING_STORE_AT);
        frames.push_back(frame_tools::data_frame(3, RING_ID_A, point, 72));
        void'(queue_bytes(3, frames[point]));
      end
    end
    wait_local((first_cycle + places.size()) * RING_CYCLE + RING_STORE_AT);

    // at the pads
    foreach (places[point]) begin
      start = (first_cycle + point) * RING_CYCLE;
      old_port = (point % 2 == 0) ? 4 : 5;
      port = 9 - old_port;
      bursts_between(port, edge_time(start), edge_time(start + RING_CYCLE), found);
      whole = 0;
      foreach (found[index]) begin
        if (found[index].rise >= edge_time(start + ring_open(RING_X)) && whole_of(found[index], frames[point])) begin
          whole++;
        end else begin
          fail($sformatf("point %0d: port %0d sent %0d dibits at %s that are not its frame A", point, port,
                         found[index].dibits.size(), at_local(found[index].rise, start)));
        end
      end
      bursts_between(old_port, edge_time(start), edge_time(start + RING_CYCLE), found);
      $display("BENCH point %0d, X %0d places behind the head: %0d whole frames on port %0d, %0d bursts on port %0d",
               point, places[point], whole, port, found.size(), old_port);
      check_equal($sformatf("point %0d: whole frames A out of port %0d", point, port), whole, 1);
      foreach (found[index]) begin
        fail($sformatf("point %0d: old port %0d sent %0d dibits at %s", point, old_port,
                       found[index].dibits.size(), at_local(found[index].rise, start)));
      end
    end
    foreach (bursts[2][index]) begin
      fail($sformatf("port 2 sent %0d dibits at local time %0d", bursts[2][index].dibits.size(),
                     local_at(bursts[2][index].rise)));
    end
  endtask

  // One of two texts. A conditional operator on string literals of
  // different lengths pads the shorter one with spaces in Verilator.
  function automatic string choice(bit condition, string when_true, string when_false);
    return condition ? when_true : when_false;
  endfunction

  // Slot-table writes at the macro pins
  //
  // Sampled at the falling edge of core_clk. A write is kept with the local
  // time of the cycle whose closing edge writes it, and the address and
  // strobe of each macro.
  class table_write_t;
    longint cycle = 0;
    int addresses[3] = '{default: 0};
    logic [2:0] macros = 3'b000;
  endclass

  table_write_t table_writes[$];
  bit record_table_writes = 1'b0;

  always @(negedge core_clk) begin
    table_write_t write;
    if (record_table_writes && (edge_cases_pkg::write_cycle[0] || edge_cases_pkg::write_cycle[1]
                                || edge_cases_pkg::write_cycle[2])) begin
      write = new();
      write.cycle = local_at($realtime);
      for (int macro = 0; macro < 3; macro++) begin
        write.macros[macro] = edge_cases_pkg::write_cycle[macro];
        write.addresses[macro] = edge_cases_pkg::write_address[macro];
      end
      table_writes.push_back(write);
    end
  end

  // Macros that hold the copies of a copy mask (bit 0 copy A), told apart
  // by the monitors' instance names. 000 where the names do not tell.
  function automatic logic [2:0] copy_macros(logic [2:0] copies);
    logic [2:0] macros;
    string name;
    string wanted;
    macros = 3'b000;
    for (int copy = 0; copy < 3; copy++) begin
      wanted = $sformatf("g_copy[%0d]", copy);
      for (int macro = 0; macro < 3 && macro < edge_cases_pkg::monitor_names.size(); macro++) begin
        name = edge_cases_pkg::monitor_names[macro];
        for (int position = 0; position + wanted.len() <= name.len(); position++) begin
          if (copies[copy] && name.substr(position, position + wanted.len() - 1) == wanted) begin
            macros[macro] = 1'b1;
          end
        end
      end
    end
    return ($countones(macros) == $countones(copies)) ? macros : 3'b000;
  endfunction

  // first cycle at or after from in which the macros of copies, and no
  // other, write address
  function automatic longint table_write_at(int address, longint from, logic [2:0] copies = 3'b111);
    logic [2:0] macros;
    bit same;
    macros = (copies == 3'b111) ? 3'b111 : copy_macros(copies);
    foreach (table_writes[index]) begin
      if (table_writes[index].cycle >= from && macros != 3'b000 && table_writes[index].macros == macros) begin
        same = 1;
        for (int macro = 0; macro < 3; macro++) begin
          if (macros[macro] && table_writes[index].addresses[macro] != address) begin
            same = 0;
          end
        end
        if (same) begin
          return table_writes[index].cycle;
        end
      end
    end
    return -1;
  endfunction

  // Records placed to the core cycle
  //
  // In zero-delay simulation a frame's last record reaches the slot table
  // in the core cycle floor(x + offset) + 11 n, where x is the time of the
  // ref_clk edge that samples the frame's CRS_DV low, in core_clk periods
  // counted like the edges, and n is the number of records ahead of it.
  // The interface gives the spread of that delay (10 to 12 cycles to the
  // store, 21 more to the first record), not where each phase falls in
  // it. So the offset is learned from writes of an entry that no schedule
  // reads, every placed write narrows it, and a run places a record by
  // its frame's first ref_clk edge and up to five PORT_TEST writes of 0
  // ahead of it. Frame ends fall about 2.3 core cycles apart, and each
  // further record moves the landing by 11, so the five reach any cycle.
  localparam int UNREAD_ENTRY = 400;
  localparam int RECORD_CYCLES = 11;
  localparam int MOST_PADDING = 5;
  localparam int CALIBRATION_FRAMES = 12;

  // the receive driver's gap after a frame, and a little more
  localparam int LINE_GAP_EDGES = 52;

  real write_offset_low = -1.0e9;
  real write_offset_high = 1.0e9;

  function automatic real frame_end_phase(realtime first_edge, int length);
    return (first_edge + (33 + 4 * length) * REF_PERIOD_NS) / core_period_ns + 0.5;
  endfunction

  function automatic bytes_t padded_frame(bytes_t record, int padding);
    bytes_t records;
    for (int index = 0; index < padding; index++) begin
      add_register(records, REG_PORT_TEST, 0);
    end
    foreach (record[index]) begin
      records.push_back(record[index]);
    end
    return frame_tools::config_frame(records, 0, REQUEST_SA);
  endfunction

  // Sends the frame from the ref_clk edge first_edge on, and returns the
  // local time of the cycle in which the macros of copies write address, or -1
  task automatic send_timed(int port, bytes_t frame, int padding, int address, realtime first_edge,
                            output longint landed, input logic [2:0] copies = 3'b111);
    line_frame item;
    longint seen_from;
    real landing;
    item = new();
    item.data = frame;
    seen_from = local_at($realtime);
    queue_at_edge(port, item, first_edge);
    wait_item(item);
    if (item.ended != edge_index(first_edge + (32 + 4 * frame.size()) * REF_PERIOD_NS + 6.0)) begin
      fail($sformatf("the frame on port %0d did not start after the ref_clk edge at %0.3f ns", port, first_edge));
    end
    landed = -1;
    for (int cycle = 0; cycle < APPLY_CYCLES && landed < 0; cycle++) begin
      @(posedge core_clk);
      landed = table_write_at(address, seen_from, copies);
    end
    if (landed < 0) begin
      fail($sformatf("no write of entry %0d reached the slot table within %0d cycles of the frame's end", address,
                     APPLY_CYCLES));
      return;
    end
    landing = real'(landed + release_edge + 1 - RECORD_CYCLES * padding) - frame_end_phase(first_edge, frame.size());
    write_offset_low = (landing > write_offset_low) ? landing : write_offset_low;
    write_offset_high = (landing + 1.0 < write_offset_high) ? landing + 1.0 : write_offset_high;
  endtask

  task automatic calibrate_writes(int port);
    bytes_t record;
    bytes_t frame;
    realtime first_edge;
    realtime best_edge;
    real wanted;
    real distance;
    real best_distance;
    longint landed;
    add_entry(record, UNREAD_ENTRY, 0, 100, 0, 8'h00, 0, 0);
    for (int trial = 0; trial < CALIBRATION_FRAMES; trial++) begin
      frame = padded_frame(record, trial % 3);
      wanted = (real'(trial) + 0.5) / real'(CALIBRATION_FRAMES);
      best_distance = 2.0;
      best_edge = 0.0;
      for (int step = 0; step < 87; step++) begin
        first_edge = ref_edge + (LINE_GAP_EDGES + step) * REF_PERIOD_NS;
        distance = frame_end_phase(first_edge, frame.size());
        distance = distance - $floor(distance) - wanted;
        distance = (distance < 0.0) ? -distance : distance;
        if (distance < best_distance) begin
          best_distance = distance;
          best_edge = first_edge;
        end
      end
      send_timed(port, frame, trial % 3, UNREAD_ENTRY, best_edge, landed);
    end
    $display("BENCH a record lands floor(x + a) + %0d n core cycles after its frame, a from %0.3f to %0.3f",
             RECORD_CYCLES, write_offset_low, write_offset_high);
    if (write_offset_low >= write_offset_high || write_offset_high - write_offset_low > 0.5) begin
      fail($sformatf("the table writes of the trial frames follow no single offset (%0.3f to %0.3f)", write_offset_low,
                     write_offset_high));
    end
  endtask

  // Sends record on port, padded so that it writes address in the core
  // cycle at which local time is target. Returns that cycle as seen at the
  // macros of copies.
  task automatic place_write(int port, bytes_t record, int address, longint target, output longint landed,
                             input logic [2:0] copies = 3'b111);
    bytes_t frame;
    realtime first_edge;
    real phase;
    longint low_cycle;
    longint high_cycle;
    int chosen_padding;
    realtime chosen_edge;
    table_writes.delete();
    chosen_padding = -1;
    chosen_edge = 0.0;
    for (int padding = 0; padding <= MOST_PADDING && chosen_padding < 0; padding++) begin
      frame = padded_frame(record, padding);
      for (int step = 0; step < 1000 && chosen_padding < 0; step++) begin
        first_edge = ref_edge + (4 + step) * REF_PERIOD_NS;
        phase = frame_end_phase(first_edge, frame.size());
        low_cycle = longint'($floor(phase + write_offset_low)) + RECORD_CYCLES * padding - release_edge - 1;
        high_cycle = longint'($floor(phase + write_offset_high - 1.0e-6)) + RECORD_CYCLES * padding - release_edge - 1;
        if (low_cycle > target) begin
          break;
        end
        if (low_cycle == target && high_cycle == target) begin
          chosen_padding = padding;
          chosen_edge = first_edge;
        end
      end
    end
    if (chosen_padding < 0) begin
      fail($sformatf("no frame on port %0d can write entry %0d at local time %0d", port, address, target));
      landed = -1;
      return;
    end
    send_timed(port, padded_frame(record, chosen_padding), chosen_padding, address, chosen_edge, landed, copies);
  endtask

  // Table writes that give a reload to a port with a frame waiting
  //
  // Entries 0 and 1 send frames A (390 bytes) and B (76 bytes) from ports
  // 1 and 2 to port 4, and A ends just before entry 1 opens, so B waits in
  // the transmit FIFO for its gap. Entry 2 (R) sends a 79-byte frame from
  // port 3 and opens 40 to 56 cycles after entry 1, with an empty mask or
  // port 5 alone. In each point one record on port 6 rewrites R with port
  // 4 alone, all three copies, a given number of core cycles before R
  // opens. Each point runs in a schedule cycle of its own, and the request
  // after it sets R back for the next. Replies leave for port 6.
  //
  // A write that reaches the table 12 or more cycles before R opens gives
  // R's load of this cycle port 4, on time. B must then never raise TX_EN
  // later than one core cycle before that load, and R's frame leaves whole
  // on port 4. A later write leaves this cycle's load as the engine read
  // it, so B leaves whole in entry 1's window, nothing of R reaches port 4,
  // nothing is cut, and R's frame leaves on port 5 only where R named port
  // 5.
  //
  // The cycle is 3 core cycles longer than a whole number of ref_clk
  // periods, so each point meets the ref_clk edges at another phase.
  localparam int ADDS_CYCLE = 10403;
  localparam int ADDS_OPEN_A = 1000;
  localparam int ADDS_STATUS_OPEN = 9000;
  localparam int ADDS_STORE_A_AT = 1100;
  localparam int ADDS_PLACE_AT = 3700;
  localparam int ADDS_STORE_B_AT = 5700;
  localparam int ADDS_REQUEST_AT = 5900;
  localparam int ADDS_LENGTH_A = 390;
  localparam int ADDS_LENGTH_B = 76;
  localparam int ADDS_LENGTH_C = 79;
  localparam int ADDS_WRITE_PORT = 6;
  localparam int ADDS_STATUS_PORT = 6;

  // Every step is run with the write 10 cycles before R opens, after the
  // engine has read R ahead and before it would have flagged port 4 for
  // it. Other leads are run at fewer steps.
  localparam int ADDS_LEAD = 10;

  // least lead at which the write still changes this cycle's load
  localparam int ADDS_FLAG_LEAD = 12;

  // a load's destinations are held from starting a frame this long after it
  localparam int LOAD_HOLD_CYCLES = 12;

  // a transmitter waits this long after TX_EN fell before it starts again
  localparam int TX_GAP_EDGES = 48;

  function automatic int adds_open_b();
    return ADDS_OPEN_A + wire_cycles(ADDS_LENGTH_A) + 60;
  endfunction

  function automatic void adds_entry_r(ref bytes_t records, input int step, input logic [7:0] destinations);
    add_entry(records, 2, adds_open_b() + step, wire_cycles(ADDS_LENGTH_A) + 200, 3, destinations, 0, 1);
  endfunction

  task automatic test_write_adds_destination();
    logic [7:0] masks[$];
    int steps[$];
    int leads[$];
    int other_steps[$];
    int other_leads[$];
    bytes_t records;
    bytes_t record;
    bytes_t frame_a[$];
    bytes_t frame_b[$];
    bytes_t frame_c[$];
    bit alarm_seen[$];
    longint landed[$];
    status_t replies[$];
    status_t status;
    burst_t found[$];
    longint frame_end;
    longint ready;
    longint first_cycle;
    longint start;
    longint open_r;
    longint write_at;
    longint seen;
    realtime reload;
    realtime open_b;
    realtime close_b;
    realtime close_r;
    realtime gap_end;
    bit waiting;
    bit in_time;
    bit only_r;
    int high_at_reload;
    int whole_a;
    int whole_b;
    int whole_c;
    int whole_on_5;
    int aborts;
    string point_name;
    string outcome;
    string frame_r_outcome;

    // both masks at the waiting lead over every step, then other leads
    if (full_sweep) begin
      other_steps = '{40, 44, 48, 52, 56};
      other_leads = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 11, 12, 13, 14};
    end else begin
      other_steps = '{48};
      other_leads = '{1, 4, 7, 12, 14};
    end
    for (int variant = 0; variant < 2; variant++) begin
      for (int step = 40; step <= 56; step++) begin
        masks.push_back(variant == 0 ? 8'h00 : 8'h20);
        steps.push_back(step);
        leads.push_back(ADDS_LEAD);
      end
    end
    for (int variant = 0; variant < 2; variant++) begin
      foreach (other_steps[step]) begin
        foreach (other_leads[lead]) begin
          masks.push_back(variant == 0 ? 8'h00 : 8'h20);
          steps.push_back(other_steps[step]);
          leads.push_back(other_leads[lead]);
        end
      end
    end
    power_up();
    record_table_writes = 1'b1;
    calibrate_writes(ADDS_WRITE_PORT);

    // table and start, with local time left as the count from the reset
    add_entry(records, 0, ADDS_OPEN_A, wire_cycles(ADDS_LENGTH_A) + 60, 1, 8'h10, 0, 1);
    add_entry(records, 1, adds_open_b(), wire_cycles(ADDS_LENGTH_A) + 134, 2, 8'h10, 0, 1);
    adds_entry_r(records, steps[0], masks[0]);
    add_entry(records, 3, ADDS_STATUS_OPEN, 1400, 0, 8'(1 << ADDS_STATUS_PORT), 1, REPLY_ID);
    add_register(records, REG_CYCLE_LENGTH, ADDS_CYCLE);
    add_register(records, REG_ALARM_ENABLE, 9'h010);
    add_register(records, REG_CONTROL, 1);
    send_config(0, records, 0, frame_end);
    wait_cycles(APPLY_CYCLES);
    ready = local_at($realtime);
    first_cycle = 1;
    while (first_cycle * ADDS_CYCLE + ADDS_STORE_A_AT < ready) begin
      first_cycle++;
    end

    // cycle first_cycle + n carries point n and stores the frames of point n + 1
    for (int cycle = 0; cycle <= steps.size(); cycle++) begin
      start = (first_cycle + cycle) * ADDS_CYCLE;
      frame_a.push_back(frame_tools::data_frame(1, 1, cycle, ADDS_LENGTH_A));
      frame_b.push_back(frame_tools::data_frame(2, 1, cycle, ADDS_LENGTH_B));
      frame_c.push_back(frame_tools::data_frame(3, 1, cycle, ADDS_LENGTH_C));
      if (cycle < steps.size()) begin
        wait_local(start + ADDS_STORE_A_AT);
        void'(queue_bytes(1, frame_a[cycle]));
      end
      if (cycle > 0) begin
        if (alarm !== 1'b0) begin
          fail($sformatf("alarm pad high before point %0d", cycle));
        end
        wait_local(start + ADDS_PLACE_AT);
        open_r = adds_open_b() + steps[cycle - 1];
        write_at = start + open_r - leads[cycle - 1];
        record.delete();
        adds_entry_r(record, steps[cycle - 1], 8'h10);
        place_write(ADDS_WRITE_PORT, record, 2, write_at, seen);
        landed.push_back(seen);
      end
      if (cycle < steps.size()) begin
        wait_local(start + ADDS_STORE_B_AT);
        void'(queue_bytes(2, frame_b[cycle]));
        void'(queue_bytes(3, frame_c[cycle]));
      end
      wait_local(start + ADDS_REQUEST_AT);
      alarm_seen.push_back(alarm);
      records.delete();
      if (cycle < steps.size()) begin
        adds_entry_r(records, steps[cycle], masks[cycle]);
      end
      add_register(records, REG_ALARM_CLEAR, 9'h1FF);
      send_config(0, records, 1, frame_end);
    end
    for (int number = 0; number <= steps.size(); number++) begin
      take_reply(number, 3 * ADDS_CYCLE, status, ADDS_STATUS_PORT);
      replies.push_back(status);
    end

    // Judged per point at ports 4 and 5, with R loaded one core cycle after
    // it opens. B can start no earlier than 48 ref_clk cycles after A's
    // TX_EN fell. A write in time gives R's load port 4: if B's gap ends
    // later than one core cycle before that load, B waits in the FIFO and
    // must never raise TX_EN. Otherwise it may start, and the load then cuts
    // it: one count and the alarm, and TX_EN low within 5 ref_clk cycles. A
    // late write leaves entry 1's window open, so B leaves whole in it and
    // nothing is cut. R's own frame cannot start before the hold of its
    // load has ended, 12 core cycles after the load. Should R load late,
    // B is held to an earlier bound than the true one, so the check fails
    // rather than passes.
    for (int point = 1; point <= steps.size(); point++) begin
      start = (first_cycle + point) * ADDS_CYCLE;
      open_r = adds_open_b() + steps[point - 1];
      reload = edge_time(start + open_r + 1);
      open_b = edge_time(start + adds_open_b() + 1);
      close_b = edge_time(start + adds_open_b() + wire_cycles(ADDS_LENGTH_A) + 134);
      close_r = edge_time(start + open_r + wire_cycles(ADDS_LENGTH_A) + 200);
      in_time = (landed[point - 1] < 0) ? leads[point - 1] >= ADDS_FLAG_LEAD
                                        : start + open_r - landed[point - 1] >= ADDS_FLAG_LEAD;
      point_name = $sformatf("point %0d (R %s, %0d cycles after entry 1, written %0d cycles before it opens)", point,
                             choice(masks[point - 1] == 8'h00, "empty", "to port 5"), steps[point - 1],
                             leads[point - 1]);
      if (landed[point - 1] != start + open_r - leads[point - 1]) begin
        fail($sformatf("%s: the write reached the slot table at S+%0d, not at S+%0d", point_name,
                       landed[point - 1] - start, open_r - leads[point - 1]));
      end
      bursts_between(4, edge_time(start + ADDS_OPEN_A), edge_time(start + ADDS_CYCLE + ADDS_OPEN_A), found);
      gap_end = 0.0;
      foreach (found[index]) begin
        if (whole_of(found[index], frame_a[point - 1])) begin
          gap_end = found[index].fall + TX_GAP_EDGES * REF_PERIOD_NS;
        end
      end
      waiting = gap_end > reload - core_period_ns;
      high_at_reload = 0;
      whole_a = 0;
      whole_b = 0;
      whole_c = 0;
      frame_r_outcome = "R's frame never left";
      if (in_time) begin
        outcome = choice(waiting, "B waited and never raised TX_EN", "B never raised TX_EN");
      end else begin
        outcome = "B never raised TX_EN";
      end
      foreach (found[index]) begin
        // a short burst can be the start of either B or R's frame, and counts as B's
        only_r = cut_from(found[index], frame_c[point - 1]) && !cut_from(found[index], frame_b[point - 1]);
        if (whole_of(found[index], frame_a[point - 1])) begin
          whole_a++;
        end else if (whole_of(found[index], frame_b[point - 1])) begin
          if (in_time) begin
            fail($sformatf("%s: B left port 4 whole from %s, although R's load at %s closed entry 1's window",
                           point_name, at_local(found[index].rise, start), at_local(reload, start)));
          end else begin
            whole_b++;
            outcome = $sformatf("B left whole from %s to %s in entry 1's window", at_local(found[index].rise, start),
                                at_local(found[index].fall, start));
            if (found[index].rise < open_b + REF_PERIOD_NS || found[index].fall > close_b) begin
              fail($sformatf("%s: B was on port 4 from %s to %s, outside entry 1's window from its load at %s to %s",
                             point_name, at_local(found[index].rise, start), at_local(found[index].fall, start),
                             at_local(open_b, start), at_local(close_b, start)));
            end
          end
        end else if (whole_of(found[index], frame_c[point - 1]) || only_r) begin
          if (!in_time) begin
            fail($sformatf("%s: %0d dibits of R's frame left port 4 at %s, although the write came too late for this cycle's load",
                           point_name, found[index].dibits.size(), at_local(found[index].rise, start)));
          end else if (!found[index].whole) begin
            fail($sformatf("%s: port 4 ended R's frame early after %0d dibits, TX_EN high from %s to %s", point_name,
                           found[index].dibits.size(), at_local(found[index].rise, start),
                           at_local(found[index].fall, start)));
          end else begin
            whole_c++;
            frame_r_outcome = $sformatf("R's frame left port 4 whole from %s, %0.1f core cycles after R's load",
                                        at_local(found[index].rise, start), cycles_after(found[index].rise, reload));
          end
          if (found[index].rise < reload + LOAD_HOLD_CYCLES * core_period_ns) begin
            fail($sformatf("%s: TX_EN of port 4 rose for R's frame at %s, before the hold of R's load at %s had ended",
                           point_name, at_local(found[index].rise, start), at_local(reload, start)));
          end
        end else if (!in_time) begin
          fail($sformatf("%s: port 4 sent %0d dibits from %s to %s that are neither frame A nor B whole, with R's load at %s",
                         point_name, found[index].dibits.size(), at_local(found[index].rise, start),
                         at_local(found[index].fall, start), at_local(reload, start)));
        end else if (found[index].rise > reload - core_period_ns) begin
          outcome = $sformatf("TX_EN rose at %s, %0.1f core cycles %s R's load at %s, for %0d dibits%s",
                              at_local(found[index].rise, start),
                              found[index].rise < reload ? cycles_after(reload, found[index].rise)
                                                         : cycles_after(found[index].rise, reload),
                              choice(found[index].rise < reload, "before", "after"), at_local(reload, start),
                              found[index].dibits.size(), choice(waiting, ", B having waited in the FIFO", ""));
          fail($sformatf("%s: port 4 %s, later than one core cycle before the load", point_name, outcome));
        end else if (!cut_from(found[index], frame_b[point - 1])) begin
          fail($sformatf("%s: port 4 sent %0d dibits of no frame of the point at %s", point_name,
                         found[index].dibits.size(), at_local(found[index].rise, start)));
        end else begin
          high_at_reload++;
          outcome = $sformatf("B on the pad from %s, %0.1f core cycles before R's load, cut after %0d dibits",
                              at_local(found[index].rise, start), cycles_after(reload, found[index].rise),
                              found[index].dibits.size());
          if (found[index].fall > reload + 5 * REF_PERIOD_NS) begin
            fail($sformatf("%s: TX_EN of port 4 fell at %s, more than 5 ref_clk cycles after R's load at %s",
                           point_name, at_local(found[index].fall, start), at_local(reload, start)));
          end
        end
      end

      // port 5 carries R's frame only where a late write left R to port 5
      bursts_between(5, edge_time(start), edge_time(start + ADDS_CYCLE), found);
      whole_on_5 = 0;
      foreach (found[index]) begin
        if (!in_time && masks[point - 1] == 8'h20 && whole_of(found[index], frame_c[point - 1])) begin
          whole_on_5++;
          frame_r_outcome = $sformatf("R's frame left port 5 whole from %s, %0.1f core cycles after R's load",
                                      at_local(found[index].rise, start), cycles_after(found[index].rise, reload));
          if (found[index].rise < reload + LOAD_HOLD_CYCLES * core_period_ns || found[index].fall > close_r) begin
            fail($sformatf("%s: R's frame was on port 5 from %s to %s, outside R's window from the end of its load's hold at %s to %s",
                           point_name, at_local(found[index].rise, start), at_local(found[index].fall, start),
                           at_local(reload + LOAD_HOLD_CYCLES * core_period_ns, start), at_local(close_r, start)));
          end
        end else begin
          fail($sformatf("%s: port 5 sent %0d dibits at %s", point_name, found[index].dibits.size(),
                         at_local(found[index].rise, start)));
        end
      end
      aborts = replies[point].tx_aborts[4] - replies[point - 1].tx_aborts[4];
      $display("BENCH point %0d: R %s opens %0d cycles after entry 1, written at S+%0d, %s, loads at %s; B's gap ends at %s; %s; %s; TX_ABORTS[4] +%0d, alarm %0d",
               point, choice(masks[point - 1] == 8'h00, "empty", "to port 5"), steps[point - 1],
               landed[point - 1] - start, choice(in_time, "in time", "late"), at_local(reload, start),
               at_local(gap_end, start), outcome, frame_r_outcome, aborts, alarm_seen[point]);
      check_equal($sformatf("%s: TX_ABORTS[4] increase (transmissions on the pad at the load: %0d)", point_name,
                            high_at_reload), aborts, high_at_reload);
      check_equal($sformatf("%s: ALARM bit 4 at the pad (transmissions on the pad at the load: %0d)", point_name,
                            high_at_reload), alarm_seen[point], high_at_reload > 0);
      check_equal($sformatf("%s: TX_ABORTS[5] increase", point_name),
                  replies[point].tx_aborts[5] - replies[point - 1].tx_aborts[5], 0);
      check_equal($sformatf("%s: whole frames A out of port 4", point_name), whole_a, 1);
      if (in_time) begin
        check_equal($sformatf("%s: whole frames of R out of port 4", point_name), whole_c, 1);
      end else begin
        check_equal($sformatf("%s: whole frames B out of port 4", point_name), whole_b, 1);
        check_equal($sformatf("%s: whole frames of R out of port 5", point_name), whole_on_5,
                    masks[point - 1] == 8'h20);
      end
    end
  endtask

  // Fitted frames behind disturbed empty entries
  //
  // The schedule of the empty-mask runs with the status window of port 7
  // at 9000: entry 0 sends an L-byte frame from port 1 to port 2 in a
  // window that it fills exactly, and entries 1 to N have an empty mask,
  // one a core cycle. Each point runs in a schedule cycle of its own, with
  // its frame stored in the cycle before, and a point whose empty entries
  // are left alone is the reference for its frame length. The pads do not
  // show the transmit FIFO, so the first word's 10 cycles are judged from
  // TX_EN against the reference, as in the empty-mask runs.
  //
  // Points alternate between frame identifiers 1 and 2. A frame that a
  // faulty point leaves behind then ages out instead of taking the next
  // point's window.
  localparam int DISTURBED_REPLY_OPEN = 9000;
  localparam int DISTURBED_REQUEST_AT = 10000;

  function automatic int point_id(int step);
    return 1 + step % 2;
  endfunction

  function automatic void fitted_entry_of(ref bytes_t records, input int length, input int step);
    add_entry(records, 0, EMPTY_RUN_OPEN, fitted_length(length), 1, 8'h04, 0, point_id(step));
  endfunction

  function automatic void status_entry_at(ref bytes_t records, input int index, input int open);
    add_entry(records, index, open, 1400, 0, 8'h80, 1, REPLY_ID);
  endfunction

  // Rise of TX_EN on port 2 after entry 0's load, -1 without one. Requires
  // one whole frame, started by its estimated start.
  function automatic real fitted_rise(string point_name, longint start, longint cycle_length, bytes_t frame,
                                      output string outcome);
    burst_t found[$];
    burst_t sent;
    longint load;
    longint estimated;
    int whole;
    load = start + EMPTY_RUN_OPEN + 1;
    estimated = load + 2 + START_LATENCY;
    bursts_between(2, edge_time(start + EMPTY_RUN_OPEN), edge_time(start + cycle_length), found);
    whole = 0;
    sent = null;
    foreach (found[index]) begin
      if (whole_of(found[index], frame)) begin
        whole++;
        sent = found[index];
      end else if (cut_from(found[index], frame)) begin
        sent = found[index];
        fail($sformatf("%s: port 2 ended the frame early after %0d of its %0d bytes, TX_EN high from %s to %s",
                       point_name, found[index].dibits.size() / 4 - 8, frame.size(), at_local(found[index].rise, start),
                       at_local(found[index].fall, start)));
      end else begin
        fail($sformatf("%s: port 2 sent %0d dibits of no frame of the point at %s", point_name,
                       found[index].dibits.size(), at_local(found[index].rise, start)));
      end
    end
    check_equal($sformatf("%s: whole frames out of port 2", point_name), whole, 1);
    if (sent == null) begin
      outcome = "TX_EN never rose";
      return -1.0;
    end
    outcome = $sformatf("TX_EN rose at %s, %0.1f core cycles after the fit check, for %0d of %0d bytes",
                        at_local(sent.rise, start), cycles_after(sent.rise, edge_time(load + 2)),
                        sent.dibits.size() / 4 - 8, frame.size());
    if (sent.rise > edge_time(estimated)) begin
      fail($sformatf("%s: TX_EN of port 2 rose at %s, %0.1f core cycles after the estimated start at S+%0d",
                     point_name, at_local(sent.rise, start), cycles_after(sent.rise, edge_time(estimated)),
                     estimated - start));
    end
    return sent.rise - edge_time(load);
  endfunction

  // A first word within 10 cycles of the load comes at most 10 cycles
  // later than the reference's, and the transmitter samples it a ref_clk
  // period later at worst
  function automatic void compare_rise(string point_name, real rise, real reference_rise);
    if (rise >= 0.0 && rise > reference_rise + 10 * core_period_ns + REF_PERIOD_NS) begin
      fail($sformatf("%s: TX_EN of port 2 rose %0.1f core cycles after the load, %0.1f later than for the reference, so the first word missed its 10 cycles or the start was held back",
                     point_name, rise / core_period_ns, (rise - reference_rise) / core_period_ns));
    end
  endfunction

  // Empty entries with a copy to repair
  //
  // Before a point's cycle, frames on ports 3 and 4 write copy B alone of
  // every empty entry with another length, so that each one loads with a
  // copy to repair while its voted mask stays empty. VOTE_REPAIRS must
  // count one repair for each of them.
  localparam int REPAIR_CYCLE = 30000;
  localparam int REPAIR_SPOIL_AT = 11000;

  task automatic test_empty_copy_repair();
    int fill_ports[5] = '{0, 3, 4, 5, 6};
    int spoil_ports[2] = '{3, 4};
    int empty_counts[$];
    int lengths[$];
    bit spoiled[$];
    int largest;
    int record_count;
    bytes_t records;
    bytes_t chunk;
    bytes_t frames[$];
    line_frame items[$];
    bit alarm_seen[$];
    status_t replies[$];
    status_t status;
    real rises[$];
    real reference_rise[int];
    longint frame_end;
    longint ready;
    longint first_cycle;
    longint start;
    int repairs;
    int aborts;
    string point_name;
    string outcome;
    if (full_sweep) begin
      empty_counts = '{16, 16, 80, 80, 16, 16, 80, 80, 80, 16, 16, 16, 80, 80, 80, 16};
      lengths = '{91, 91, 96, 96, 64, 64, 64, 77, 77, 77, 108, 108, 108, 123, 123, 123};
      spoiled = '{0, 1, 0, 1, 0, 1, 1, 0, 1, 1, 0, 1, 1, 0, 1, 1};
    end else begin
      empty_counts = '{16, 16, 80, 80};
      lengths = '{91, 91, 96, 96};
      spoiled = '{0, 1, 0, 1};
    end
    largest = 0;
    foreach (empty_counts[index]) begin
      largest = (empty_counts[index] > largest) ? empty_counts[index] : largest;
    end
    power_up();

    // empty entries on several ports at once, because a port holds one configuration frame at a time
    for (int index = 1; index <= largest + 1; index++) begin
      empty_entry(records, index);
    end
    record_count = records.size() / 12;
    while (records.size() > 0) begin
      chunk.delete();
      while (records.size() > 0 && chunk.size() < 12 * RECORDS_PER_FRAME) begin
        chunk.push_back(records.pop_front());
      end
      items.push_back(queue_bytes(fill_ports[items.size()], frame_tools::config_frame(chunk, 0, REQUEST_SA)));
    end
    foreach (items[index]) begin
      wait_item(items[index]);
    end
    wait_cycles(APPLY_CYCLES + 11 * record_count);

    // first point's table and the start
    fitted_entry_of(records, lengths[0], 0);
    status_entry_at(records, empty_counts[0] + 1, DISTURBED_REPLY_OPEN);
    add_register(records, REG_CYCLE_LENGTH, REPAIR_CYCLE);
    add_register(records, REG_ALARM_ENABLE, 9'h004);
    add_register(records, REG_CONTROL, 1);
    send_config(0, records, 0, frame_end);
    wait_cycles(APPLY_CYCLES);
    ready = local_at($realtime);
    first_cycle = 1;
    while ((first_cycle - 1) * REPAIR_CYCLE + EMPTY_RUN_STORE_AT < ready) begin
      first_cycle++;
    end

    // cycle n carries point n, stores the frame of point n + 1 and sets its table and copies
    for (int step = 0; step <= empty_counts.size(); step++) begin
      start = (first_cycle - 1 + step) * REPAIR_CYCLE;
      if (step < empty_counts.size()) begin
        wait_local(start + EMPTY_RUN_STORE_AT);
        frames.push_back(frame_tools::data_frame(1, point_id(step), step, lengths[step]));
        void'(queue_bytes(1, frames[step]));
      end
      if (step > 0) begin
        wait_local(start + DISTURBED_REQUEST_AT);
        alarm_seen.push_back(alarm);
        records.delete();
        if (step < empty_counts.size()) begin
          fitted_entry_of(records, lengths[step], step);

          // The new status entry goes in before the old one is cleared.
          // Otherwise the running schedule has no last entry for a record's
          // time and reads on into words that were never written.
          if (empty_counts[step] != empty_counts[step - 1]) begin
            status_entry_at(records, empty_counts[step] + 1, DISTURBED_REPLY_OPEN);
            empty_entry(records, empty_counts[step - 1] + 1);
          end
        end
        add_register(records, REG_ALARM_CLEAR, 9'h1FF);
        send_config(0, records, 1, frame_end);
      end
      if (step < empty_counts.size() && spoiled[step]) begin
        wait_local(start + REPAIR_SPOIL_AT);
        items.delete();
        records.delete();
        for (int index = 1; index <= empty_counts[step]; index++) begin
          frame_tools::add_record(records, KIND_ENTRY, 3'b010, index,
                                  frame_tools::slot_entry(EMPTY_RUN_FIRST + index - 1, 200, 3, 8'h00, 0, 0));
        end
        while (records.size() > 0) begin
          chunk.delete();
          while (records.size() > 0 && chunk.size() < 12 * RECORDS_PER_FRAME) begin
            chunk.push_back(records.pop_front());
          end
          items.push_back(queue_bytes(spoil_ports[items.size()], frame_tools::config_frame(chunk, 0, REQUEST_SA)));
        end
      end
    end
    status = new();
    replies.push_back(status);
    for (int number = 0; number < empty_counts.size(); number++) begin
      take_reply(number, 2 * REPAIR_CYCLE, status);
      replies.push_back(status);
    end

    // Entry 0 loads at S+2001 and its fit check at S+2003 estimates the
    // start at S+2043, whether or not the empty entries behind it have a
    // copy to repair
    for (int point = 1; point <= empty_counts.size(); point++) begin
      start = (first_cycle - 1 + point) * REPAIR_CYCLE;
      point_name = $sformatf("point %0d (%0d empty entries%s, %0d bytes)", point, empty_counts[point - 1],
                             choice(spoiled[point - 1], " with copy B to repair", ""), lengths[point - 1]);
      rises.push_back(fitted_rise(point_name, start, REPAIR_CYCLE, frames[point - 1], outcome));
      if (!spoiled[point - 1] && rises[point - 1] >= 0.0) begin
        reference_rise[lengths[point - 1]] = rises[point - 1];
      end
      repairs = replies[point].vote_repairs - replies[point - 1].vote_repairs;
      aborts = replies[point].tx_aborts[2] - replies[point - 1].tx_aborts[2];
      $display("BENCH point %0d: %0d empty entries%s, %0d-byte frame in a window of %0d cycles; %s; VOTE_REPAIRS +%0d, TX_ABORTS[2] +%0d, alarm %0d",
               point, empty_counts[point - 1], choice(spoiled[point - 1], " with copy B to repair", ""),
               lengths[point - 1],
               fitted_length(lengths[point - 1]), outcome, repairs, aborts, alarm_seen[point - 1]);
      check_equal($sformatf("%s: VOTE_REPAIRS increase", point_name), repairs,
                  spoiled[point - 1] ? empty_counts[point - 1] : 0);
      check_equal($sformatf("%s: TX_ABORTS[2] increase", point_name), aborts, 0);
      check_equal($sformatf("%s: ALARM bit 2 at the pad", point_name), alarm_seen[point - 1], 0);
    end
    for (int point = 1; point <= empty_counts.size(); point++) begin
      if (spoiled[point - 1]) begin
        point_name = $sformatf("point %0d (%0d empty entries with copy B to repair, %0d bytes)", point,
                               empty_counts[point - 1], lengths[point - 1]);
        if (!reference_rise.exists(lengths[point - 1])) begin
          fail($sformatf("%s: no reference rise of TX_EN to compare with", point_name));
        end else begin
          compare_rise(point_name, rises[point - 1], reference_rise[lengths[point - 1]]);
        end
      end
    end
  endtask

  // Table writes that leave an entry as it was
  //
  // With 80 empty entries, one record on port 6 rewrites an empty entry
  // with its own value, all three copies, in a given core cycle near entry
  // 0's load. The table's windows stay as they were, so entry 0 must load
  // on time and its frame leave as in a point without the write.
  localparam int SAME_CYCLE = 20000;
  localparam int SAME_EMPTY_COUNT = 80;
  localparam int SAME_PLACE_AT = 1000;
  localparam int SAME_WRITE_PORT = 6;

  task automatic test_write_same_value();
    int fill_ports[5] = '{0, 3, 4, 5, 6};
    int written[$];
    int write_times[$];
    int lengths[$];
    int indices[4] = '{1, 17, 40, 74};
    int times[6] = '{1995, 1999, 2000, 2001, 2003, 2008};
    int record_count;
    bytes_t records;
    bytes_t record;
    bytes_t chunk;
    bytes_t frames[$];
    line_frame items[$];
    bit alarm_seen[$];
    longint landed[$];
    status_t replies[$];
    status_t status;
    real rises[$];
    real reference_rise[int];
    longint frame_end;
    longint ready;
    longint first_cycle;
    longint start;
    longint seen;
    int repairs;
    int aborts;
    string point_name;
    string outcome;

    // references first, entry -1 meaning no write
    written = '{-1, -1};
    write_times = '{0, 0};
    lengths = '{84, 92};
    if (full_sweep) begin
      for (int time_at = 1990; time_at <= 2010; time_at++) begin
        written.push_back(17);
        write_times.push_back(time_at);
        lengths.push_back(84);
        written.push_back(74);
        write_times.push_back(time_at);
        lengths.push_back(92);
      end
      foreach (times[index]) begin
        written.push_back(indices[0]);
        write_times.push_back(times[index]);
        lengths.push_back(84);
        written.push_back(indices[2]);
        write_times.push_back(times[index]);
        lengths.push_back(92);
      end
    end else begin
      written.push_back(indices[1]);
      write_times.push_back(2001);
      lengths.push_back(84);
      written.push_back(indices[3]);
      write_times.push_back(1999);
      lengths.push_back(92);
    end
    power_up();
    record_table_writes = 1'b1;
    calibrate_writes(SAME_WRITE_PORT);

    // empty entries on several ports at once, because a port holds one configuration frame at a time
    for (int index = 1; index <= SAME_EMPTY_COUNT; index++) begin
      empty_entry(records, index);
    end
    record_count = records.size() / 12;
    while (records.size() > 0) begin
      chunk.delete();
      while (records.size() > 0 && chunk.size() < 12 * RECORDS_PER_FRAME) begin
        chunk.push_back(records.pop_front());
      end
      items.push_back(queue_bytes(fill_ports[items.size()], frame_tools::config_frame(chunk, 0, REQUEST_SA)));
    end
    foreach (items[index]) begin
      wait_item(items[index]);
    end
    wait_cycles(APPLY_CYCLES + 11 * record_count);

    // first point's table and the start
    fitted_entry_of(records, lengths[0], 0);
    status_entry_at(records, SAME_EMPTY_COUNT + 1, DISTURBED_REPLY_OPEN);
    add_register(records, REG_CYCLE_LENGTH, SAME_CYCLE);
    add_register(records, REG_ALARM_ENABLE, 9'h004);
    add_register(records, REG_CONTROL, 1);
    send_config(0, records, 0, frame_end);
    wait_cycles(APPLY_CYCLES);
    ready = local_at($realtime);
    first_cycle = 1;
    while ((first_cycle - 1) * SAME_CYCLE + EMPTY_RUN_STORE_AT < ready) begin
      first_cycle++;
    end

    // cycle n carries point n, stores the frame of point n + 1 and sets its table
    for (int step = 0; step <= written.size(); step++) begin
      start = (first_cycle - 1 + step) * SAME_CYCLE;
      if (step > 0 && written[step - 1] >= 0) begin
        wait_local(start + SAME_PLACE_AT);
        record.delete();
        empty_entry(record, written[step - 1]);
        place_write(SAME_WRITE_PORT, record, written[step - 1], start + write_times[step - 1], seen);
        landed.push_back(seen);
      end else begin
        landed.push_back(-1);
      end
      if (step < written.size()) begin
        wait_local(start + EMPTY_RUN_STORE_AT);
        frames.push_back(frame_tools::data_frame(1, point_id(step), step, lengths[step]));
        void'(queue_bytes(1, frames[step]));
      end
      if (step > 0) begin
        wait_local(start + DISTURBED_REQUEST_AT);
        alarm_seen.push_back(alarm);
        records.delete();
        if (step < written.size()) begin
          fitted_entry_of(records, lengths[step], step);
        end
        add_register(records, REG_ALARM_CLEAR, 9'h1FF);
        send_config(0, records, 1, frame_end);
      end
    end
    status = new();
    replies.push_back(status);
    for (int number = 0; number < written.size(); number++) begin
      take_reply(number, 2 * SAME_CYCLE, status);
      replies.push_back(status);
    end

    // Entry 0 loads at S+2001 and its fit check at S+2003 estimates the
    // start at S+2043, whatever was written around that load
    for (int point = 1; point <= written.size(); point++) begin
      start = (first_cycle - 1 + point) * SAME_CYCLE;
      if (written[point - 1] < 0) begin
        point_name = $sformatf("point %0d (no write, %0d bytes)", point, lengths[point - 1]);
      end else begin
        point_name = $sformatf("point %0d (entry %0d rewritten at S+%0d, %0d bytes)", point, written[point - 1],
                               write_times[point - 1], lengths[point - 1]);
        if (landed[point] != start + write_times[point - 1]) begin
          fail($sformatf("%s: the write reached the slot table at S+%0d", point_name, landed[point] - start));
        end
      end
      rises.push_back(fitted_rise(point_name, start, SAME_CYCLE, frames[point - 1], outcome));
      if (written[point - 1] < 0 && rises[point - 1] >= 0.0) begin
        reference_rise[lengths[point - 1]] = rises[point - 1];
      end
      repairs = replies[point].vote_repairs - replies[point - 1].vote_repairs;
      aborts = replies[point].tx_aborts[2] - replies[point - 1].tx_aborts[2];
      $display("BENCH %s: %s; VOTE_REPAIRS +%0d, TX_ABORTS[2] +%0d, alarm %0d", point_name, outcome, repairs, aborts,
               alarm_seen[point - 1]);
      check_equal($sformatf("%s: VOTE_REPAIRS increase", point_name), repairs, 0);
      check_equal($sformatf("%s: TX_ABORTS[2] increase", point_name), aborts, 0);
      check_equal($sformatf("%s: ALARM bit 2 at the pad", point_name), alarm_seen[point - 1], 0);
    end
    for (int point = 1; point <= written.size(); point++) begin
      if (written[point - 1] >= 0) begin
        point_name = $sformatf("point %0d (entry %0d rewritten at S+%0d, %0d bytes)", point, written[point - 1],
                               write_times[point - 1], lengths[point - 1]);
        if (!reference_rise.exists(lengths[point - 1])) begin
          fail($sformatf("%s: no reference rise of TX_EN to compare with", point_name));
        end else begin
          compare_rise(point_name, rises[point - 1], reference_rise[lengths[point - 1]]);
        end
      end
    end
  endtask

  // Replies that wait for a received frame
  //
  // Entry 0 sends identifier 1 of source 0 to port 3, and entry 1 is the
  // status window of port 7. In each point a request on port 0 asks for a
  // reply and carries N PORT_TEST writes of 0, and a data frame of
  // identifier 1 follows it on port 0 after the receive driver's gap. The
  // records end well inside the data frame, so the reply is built while
  // the bank writer takes the frame, and it must wait for the frame's end
  // without losing a word. The reply leaves port 7 whole, the data frame
  // leaves port 3 whole in entry 0's window, and the reply's local time,
  // sampled as its word is built, is later than the fall of the data
  // frame's CRS_DV. Each point runs in a schedule cycle of its own. The
  // full sweep's 22 to 40 records meet the frame from its second word to
  // about its seventh.
  localparam int BEHIND_CYCLE = 12000;
  localparam int BEHIND_SEND_AT = 200;
  localparam int BEHIND_OPEN = 7500;
  localparam int BEHIND_LENGTH = 2200;
  localparam int BEHIND_REPLY_OPEN = 9800;
  localparam int BEHIND_REPLY_LENGTH = 1400;
  localparam int BEHIND_FRAME_LENGTH = 200;
  localparam int BEHIND_PORT = 3;

  task automatic test_reply_behind_frame();
    int record_counts[$];
    bytes_t records;
    bytes_t frames[$];
    line_frame request;
    line_frame follower;
    status_t status;
    burst_t found[$];
    burst_t sent;
    longint frame_end;
    longint ready;
    longint first_cycle;
    longint start;
    longint request_fall;
    longint frame_fall;
    longint sampled;
    int errors_before;
    bit replied;
    int whole;
    string point_name;
    string outcome;
    if (full_sweep) begin
      record_counts = '{22, 25, 28, 31, 34, 37, 40};
    end else begin
      record_counts = '{30};
    end
    power_up();

    // table and start, with local time left as the count from the reset
    add_entry(records, 0, BEHIND_OPEN, BEHIND_LENGTH, 0, 8'(1 << BEHIND_PORT), 0, 1);
    add_entry(records, 1, BEHIND_REPLY_OPEN, BEHIND_REPLY_LENGTH, 0, 8'h80, 1, REPLY_ID);
    add_register(records, REG_CYCLE_LENGTH, BEHIND_CYCLE);
    add_register(records, REG_CONTROL, 1);
    send_config(0, records, 0, frame_end);
    wait_cycles(APPLY_CYCLES);
    ready = local_at($realtime);
    first_cycle = 1;
    while (first_cycle * BEHIND_CYCLE + BEHIND_SEND_AT < ready) begin
      first_cycle++;
    end

    foreach (record_counts[point]) begin
      start = (first_cycle + point) * BEHIND_CYCLE;
      point_name = $sformatf("point %0d (%0d records)", point, record_counts[point]);
      records.delete();
      for (int index = 0; index < record_counts[point]; index++) begin
        add_register(records, REG_PORT_TEST, 0);
      end
      frames.push_back(frame_tools::data_frame(0, 1, point, BEHIND_FRAME_LENGTH));
      wait_local(start + BEHIND_SEND_AT);
      request = queue_bytes(0, frame_tools::config_frame(records, 1, REQUEST_SA));
      follower = queue_bytes(0, frames[point]);
      wait_item(follower);
      request_fall = request.ended - release_edge - 1;
      frame_fall = follower.ended - release_edge - 1;

      // the reply of this point and no other is due in this cycle's status window
      wait_local(start + BEHIND_REPLY_OPEN);
      errors_before = error_count;
      take_reply(point, BEHIND_REPLY_LENGTH + 200, status);
      replied = (error_count == errors_before);
      sampled = longint'(status.local_time);

      // the data frame in entry 0's window
      bursts_between(BEHIND_PORT, edge_time(start), edge_time(start + BEHIND_CYCLE), found);
      whole = 0;
      sent = null;
      foreach (found[index]) begin
        if (whole_of(found[index], frames[point]) && found[index].rise >= edge_time(start + BEHIND_OPEN)
            && found[index].fall <= edge_time(start + BEHIND_OPEN + BEHIND_LENGTH)) begin
          whole++;
          sent = found[index];
        end else begin
          fail($sformatf("%s: port %0d sent %0d dibits from %s to %s that are not the data frame whole in entry 0's window",
                         point_name, BEHIND_PORT, found[index].dibits.size(), at_local(found[index].rise, start),
                         at_local(found[index].fall, start)));
        end
      end
      check_equal($sformatf("%s: whole data frames out of port %0d", point_name, BEHIND_PORT), whole, 1);
      outcome = "the data frame never left whole";
      if (sent != null) begin
        outcome = $sformatf("the data frame left port %0d from %s to %s", BEHIND_PORT, at_local(sent.rise, start),
                            at_local(sent.fall, start));
      end

      if (!replied) begin
        $display("BENCH point %0d: %0d records, the request's CRS_DV fell at S+%0d and the data frame's at S+%0d; no reply; %s",
                 point, record_counts[point], request_fall - start, frame_fall - start, outcome);
        continue;
      end
      $display("BENCH point %0d: %0d records, the request's CRS_DV fell at S+%0d and the data frame's at S+%0d; the reply sampled local time S+%0d; %s",
               point, record_counts[point], request_fall - start, frame_fall - start, sampled - start, outcome);
      if (sampled <= frame_fall) begin
        fail($sformatf("%s: the reply sampled local time S+%0d, not later than the fall of the data frame's CRS_DV at S+%0d, so the reply did not wait for the frame",
                       point_name, sampled - start, frame_fall - start));
      end else if (sampled >= start + BEHIND_REPLY_OPEN) begin
        fail($sformatf("%s: the reply sampled local time S+%0d, after its status window opened at S+%0d",
                       point_name, sampled - start, BEHIND_REPLY_OPEN));
      end

      // every request so far, this point's data frame and those before it
      check_equal($sformatf("%s: the reply's RX_FRAMES[0]", point_name), status.rx_frames[0], 2 * point + 3);
      check_equal($sformatf("%s: the reply's RX_DROPS[0]", point_name), status.rx_drops[0], 0);
      check_equal($sformatf("%s: the reply's TX_FRAMES[%0d]", point_name, BEHIND_PORT),
                  status.tx_frames[BEHIND_PORT], point);
    end
  endtask

  // Table writes just after a start and a time load
  //
  // Entry 0 sends identifier A from port 1 to port 2 at 6000 and entry 1
  // is the status window of port 7 at 9000, in cycles of 12000. The start
  // request goes right after the reset, so cycle 0 starts at CYCLE_START =
  // 0 as soon as RUN = 1 is applied, and the engine reads entry 0 ahead at
  // once. A write of an entry that no schedule reads follows RUN = 1 and
  // marks the start at the macro pins.
  //
  // Point 0: once the start request has been applied, one record moves
  // entry 0 to port 3, all three copies, long before it opens. Cycle 0's
  // frame must leave port 3 whole in entry 0's window, and port 2 sends
  // nothing in that cycle.
  //
  // Point 1: in cycle 0, after entry 0 has loaded, TIME_LOAD with local
  // time and cycle start 12000 is held for cycle 1's start. Once it has
  // been applied, a record writes copies A and B of entry 0 back to port 2.
  // Cycle 1's frame must leave port 2 whole in entry 0's window, port 3
  // sends nothing in that cycle, and the load repairs copy C.
  localparam int AFTER_CYCLE = 12000;
  localparam int AFTER_OPEN = 6000;
  localparam int AFTER_LENGTH = 1400;
  localparam int AFTER_REPLY_OPEN = 9000;
  localparam int AFTER_FRAME_LENGTH = 100;
  localparam int AFTER_ID = 2;
  localparam int AFTER_STORE_AT = 6100;
  localparam int AFTER_LOAD_AT = 7000;
  localparam int AFTER_WRITE_AT = 100;
  localparam int AFTER_COUNTS_AT = 7200;

  // a write in time for a load that lands this close to its open time
  // flags the destinations at once instead
  localparam int WRITE_SOON_CYCLES = 16;

  // The time load sets local time to 12000 a cycle after the start that it
  // replaces, so from cycle 1 on the chip's local time runs about two cycles
  // behind the bench's count. The interface does not give that step to the
  // cycle, so cycle 1 is judged with this margin either side.
  localparam int TIME_LOAD_SLACK = 4;

  function automatic void after_entry(ref bytes_t records, input int copies, input int port);
    frame_tools::add_record(records, KIND_ENTRY, copies, 0,
                            frame_tools::slot_entry(AFTER_OPEN, AFTER_LENGTH, 1, 8'(1 << port), 0, AFTER_ID));
  endfunction

  function automatic void after_frames(int point, longint start, int slack, int port, int idle_port, bytes_t frame);
    burst_t found[$];
    burst_t idle[$];
    int whole;
    bursts_between(port, edge_time(start), edge_time(start + AFTER_CYCLE), found);
    whole = 0;
    foreach (found[index]) begin
      if (whole_of(found[index], frame) && found[index].rise >= edge_time(start + AFTER_OPEN - slack)
          && found[index].fall <= edge_time(start + AFTER_OPEN + AFTER_LENGTH + slack)) begin
        whole++;
      end else begin
        fail($sformatf("point %0d: port %0d sent %0d dibits from %s to %s that are not the point's frame whole in entry 0's window",
                       point, port, found[index].dibits.size(), at_local(found[index].rise, start),
                       at_local(found[index].fall, start)));
      end
    end
    bursts_between(idle_port, edge_time(start), edge_time(start + AFTER_CYCLE), idle);
    $display("BENCH point %0d: %0d whole frames on port %0d, %0d bursts on port %0d", point, whole, port,
             idle.size(), idle_port);
    check_equal($sformatf("point %0d: whole frames out of port %0d", point, port), whole, 1);
    foreach (idle[index]) begin
      fail($sformatf("point %0d: port %0d sent %0d dibits at %s", point, idle_port, idle[index].dibits.size(),
                     at_local(idle[index].rise, start)));
    end
  endfunction

  task automatic test_write_after_start();
    bytes_t records;
    bytes_t frames[2];
    status_t replies[2];
    longint frame_end;
    longint marker;
    longint request_end;
    longint landed[2];
    longint open_1;
    power_up();
    record_table_writes = 1'b1;

    // table, start and the marker
    add_entry(records, 0, AFTER_OPEN, AFTER_LENGTH, 1, 8'h04, 0, AFTER_ID);
    add_entry(records, 1, AFTER_REPLY_OPEN, 1400, 0, 8'h80, 1, REPLY_ID);
    add_register(records, REG_CYCLE_LENGTH, AFTER_CYCLE);
    add_register(records, REG_CONTROL, 1);
    add_entry(records, UNREAD_ENTRY, 0, 100, 0, 8'h00, 0, 0);
    send_config(0, records, 0, frame_end);
    wait_cycles(APPLY_CYCLES);
    marker = table_write_at(UNREAD_ENTRY, 0);
    if (marker < 0) begin
      fail("the record after RUN = 1 did not reach the slot table");
    end

    // point 0, in cycle 0
    frames[0] = frame_tools::data_frame(1, AFTER_ID, 0, AFTER_FRAME_LENGTH);
    void'(queue_bytes(1, frames[0]));
    records.delete();
    after_entry(records, 0, 3);
    send_config(0, records, 0, frame_end);
    wait_cycles(APPLY_CYCLES);
    landed[0] = (marker < 0) ? -1 : table_write_at(0, marker + 1);

    // point 1: cycle 1's frame after cycle 0's claim, then the time load
    wait_local(AFTER_STORE_AT);
    frames[1] = frame_tools::data_frame(1, AFTER_ID, 1, AFTER_FRAME_LENGTH);
    void'(queue_bytes(1, frames[1]));
    wait_local(AFTER_LOAD_AT);
    records.delete();
    add_register(records, REG_TIME_LOAD, {32'(AFTER_CYCLE), 32'(AFTER_CYCLE)});
    send_config(0, records, 1, frame_end);
    request_end = frame_end - release_edge - 1;
    if (request_end + APPLY_CYCLES > AFTER_CYCLE - CLOSE_FLAG_CYCLES) begin
      fail($sformatf("the time load request ended at %0d, too late to be held for the start at %0d", request_end,
                     AFTER_CYCLE));
    end

    // copies A and B, once the time load has been applied
    wait_local(AFTER_CYCLE + AFTER_WRITE_AT);
    records.delete();
    after_entry(records, 3'b011, 2);
    send_config(0, records, 0, frame_end);
    request_end = frame_end - release_edge - 1;
    wait_cycles(APPLY_CYCLES);
    landed[1] = table_write_at(0, AFTER_CYCLE, 3'b011);

    wait_local(AFTER_CYCLE + AFTER_COUNTS_AT);
    records.delete();
    send_config(0, records, 1, frame_end);
    take_reply(0, 2 * AFTER_CYCLE, replies[0]);
    take_reply(1, 2 * AFTER_CYCLE, replies[1]);
    wait_local(2 * AFTER_CYCLE + AFTER_WRITE_AT);

    // landings at the macro pins
    open_1 = AFTER_CYCLE + AFTER_OPEN;
    $display("BENCH point 0: the start is marked at %0d, entry 0 written at %0d, %0d cycles before it opens at %0d",
             marker, landed[0], AFTER_OPEN - landed[0], AFTER_OPEN);
    $display("BENCH point 1: the write request ended at %0d, copies A and B of entry 0 written at %0d, about %0d cycles before it opens at %0d",
             request_end, landed[1], open_1 - landed[1], open_1);
    if (landed[0] < 0) begin
      fail("point 0: no write of all three copies of entry 0 reached the slot table after the start");
    end else if (AFTER_OPEN - landed[0] <= WRITE_SOON_CYCLES) begin
      fail($sformatf("point 0: the write of entry 0 reached the slot table at %0d, not more than %0d cycles before it opens at %0d",
                     landed[0], WRITE_SOON_CYCLES, AFTER_OPEN));
    end
    if (request_end <= AFTER_CYCLE + TIME_LOAD_SLACK) begin
      fail($sformatf("point 1: the write request ended at %0d, before the time load was applied at %0d", request_end,
                     AFTER_CYCLE));
    end
    if (landed[1] < 0) begin
      fail("point 1: no write of copies A and B alone of entry 0 reached the slot table after the time load");
    end else if (open_1 - TIME_LOAD_SLACK - landed[1] <= WRITE_SOON_CYCLES) begin
      fail($sformatf("point 1: the write of entry 0 reached the slot table at %0d, not more than %0d cycles before it opens at about %0d",
                     landed[1], WRITE_SOON_CYCLES, open_1));
    end

    // at the pads
    after_frames(0, 0, 0, 3, 2, frames[0]);
    after_frames(1, AFTER_CYCLE, TIME_LOAD_SLACK, 2, 3, frames[1]);

    // replies in the status windows of cycles 0 and 1
    foreach (replies[cycle]) begin
      $display("BENCH reply of cycle %0d: TX_FRAMES[2] %0d, TX_FRAMES[3] %0d, VOTE_REPAIRS %0d, alarm %03h", cycle,
               replies[cycle].tx_frames[2], replies[cycle].tx_frames[3], replies[cycle].vote_repairs,
               replies[cycle].alarm);
      check_equal($sformatf("cycle %0d: TX_FRAMES[2]", cycle), replies[cycle].tx_frames[2], cycle);
      check_equal($sformatf("cycle %0d: TX_FRAMES[3]", cycle), replies[cycle].tx_frames[3], 1);
      check_equal($sformatf("cycle %0d: VOTE_REPAIRS", cycle), replies[cycle].vote_repairs, cycle);
      for (int port = 0; port < 8; port++) begin
        check_equal($sformatf("cycle %0d: TX_ABORTS[%0d]", cycle, port), replies[cycle].tx_aborts[port], 0);
      end
    end
  endtask

  // Table writes of some copies that leave the vote as it was
  //
  // Entry 0 is a window of port 4 with source 2, which holds no frame, so
  // port 4 is open and idle when entry 2 reloads it. Entry 1 sends a
  // 104-byte frame from port 1 to port 2 at S+2000, and entry 2 an L-byte
  // frame to port 4 a cycle later, each in a window that it fills exactly.
  // Entry 3 is the status window of port 6. In each point one record on
  // port 6 writes one or two copies of entry 1 in a given core cycle up to
  // 25 cycles before it opens, with entry 1's own value, or with another
  // destination in one copy alone. The vote stays as it was, so both
  // frames must leave as in a point without the write, with the same
  // counts and ALARM bits, and one repair with ALARM bit 8 where one copy
  // was left different.
  //
  // A frame that a faulty point leaves unsent holds its descriptor until
  // ageing drops it two cycles later. Entry 2 therefore takes its frames
  // from ports 3 and 5 in turn, and frame identifiers alternate as in the
  // runs above. Each request's reply shows the ALARM bits of its point, and
  // a second request clears them afterwards.
  localparam int ONE_COPY_CYCLE = 20000;
  localparam int ONE_COPY_OPEN_0 = 1000;
  localparam int ONE_COPY_LENGTH_0 = 1500;
  localparam int ONE_COPY_OPEN_1 = 2000;
  localparam int ONE_COPY_OPEN_2 = 2001;
  localparam int ONE_COPY_STATUS_OPEN = 9000;
  localparam int ONE_COPY_PLACE_AT = 800;
  localparam int ONE_COPY_STORE_AT = 6000;
  localparam int ONE_COPY_REQUEST_AT = 10000;
  localparam int ONE_COPY_CLEAR_AT = 12000;
  localparam int ONE_COPY_FRAME_1 = 104;
  localparam int ONE_COPY_PORT = 6;

  function automatic int one_copy_source(int step);
    return (step % 2 == 0) ? 3 : 5;
  endfunction

  function automatic logic [63:0] one_copy_entry_1(int step, logic [7:0] destinations);
    return frame_tools::slot_entry(ONE_COPY_OPEN_1, fitted_length(ONE_COPY_FRAME_1), 1, destinations, 0,
                                   point_id(step));
  endfunction

  function automatic void one_copy_entries(ref bytes_t records, input int step, input int length);
    frame_tools::add_record(records, KIND_ENTRY, 0, 1, one_copy_entry_1(step, 8'h04));
    add_entry(records, 2, ONE_COPY_OPEN_2, fitted_length(length), one_copy_source(step), 8'h10, 0, point_id(step));
  endfunction

  function automatic string copy_names(logic [2:0] copies);
    string letters[3] = '{"A", "B", "C"};
    string text;
    text = choice($countones(copies) == 1, "copy", "copies");
    for (int copy = 0; copy < 3; copy++) begin
      if (copies[copy]) begin
        text = {text, choice(text.len() > 6, " and ", " "), letters[copy]};
      end
    end
    return text;
  endfunction

  // Another destination for the copies of a write that leaves them
  // different: port 7, ports 2 and 4, or none
  function automatic logic [7:0] other_destinations(logic [2:0] copies);
    return copies[0] ? 8'h80 : (copies[1] ? 8'h14 : 8'h00);
  endfunction

  // The point's one frame on port, whole in the window of the entry that
  // opens at open, from the end of its load's hold and by its estimated
  // start. Returns its rise of TX_EN after the load, or -1 without one.
  function automatic real window_rise(string point_name, longint start, int port, int open, int length,
                                      bytes_t frame, output string outcome, input int from = ONE_COPY_OPEN_0,
                                      input int to = ONE_COPY_CYCLE);
    burst_t found[$];
    burst_t sent;
    longint load;
    longint estimated;
    longint close;
    int whole;
    load = start + open + 1;
    estimated = load + 2 + START_LATENCY;
    close = start + open + length;
    bursts_between(port, edge_time(start + from), edge_time(start + to), found);
    whole = 0;
    sent = null;
    foreach (found[index]) begin
      if (whole_of(found[index], frame)) begin
        whole++;
        sent = found[index];
      end else if (cut_from(found[index], frame)) begin
        sent = found[index];
        fail($sformatf("%s: port %0d ended the frame early after %0d of its %0d bytes, TX_EN high from %s to %s",
                       point_name, port, found[index].dibits.size() / 4 - 8, frame.size(),
                       at_local(found[index].rise, start), at_local(found[index].fall, start)));
      end else begin
        fail($sformatf("%s: port %0d sent %0d dibits of no frame of the point at %s", point_name, port,
                       found[index].dibits.size(), at_local(found[index].rise, start)));
      end
    end
    if (whole != 1) begin
      fail($sformatf("%s: %0d whole frames of %0d bytes left port %0d in the window from S+%0d, expected 1",
                     point_name, whole, frame.size(), port, open));
    end
    if (sent == null) begin
      outcome = $sformatf("port %0d: TX_EN never rose", port);
      return -1.0;
    end
    outcome = $sformatf("port %0d: TX_EN from %s to %s, %0.1f core cycles after the load at %s", port,
                        at_local(sent.rise, start), at_local(sent.fall, start), cycles_after(sent.rise, edge_time(load)),
                        at_local(edge_time(load), start));
    if (sent.rise < edge_time(load + LOAD_HOLD_CYCLES)) begin
      fail($sformatf("%s: TX_EN of port %0d rose at %s, before the hold of the load at %s had ended", point_name, port,
                     at_local(sent.rise, start), at_local(edge_time(load), start)));
    end
    if (sent.rise > edge_time(estimated)) begin
      fail($sformatf("%s: TX_EN of port %0d rose at %s, %0.1f core cycles after the estimated start at S+%0d",
                     point_name, port, at_local(sent.rise, start), cycles_after(sent.rise, edge_time(estimated)),
                     estimated - start));
    end
    if (sent.fall > edge_time(close)) begin
      fail($sformatf("%s: TX_EN of port %0d fell at %s, after the window closed at S+%0d", point_name, port,
                     at_local(sent.fall, start), close - start));
    end
    return sent.rise - edge_time(load);
  endfunction

  // As in the empty-mask runs, a first word within 10 cycles of the load
  // lets TX_EN rise at most 10 core cycles and a ref_clk period later than
  // in the reference
  function automatic string against_reference(string point_name, int port, real rise, real reference_rise);
    if (rise < 0.0 || reference_rise < 0.0) begin
      return "";
    end
    if (rise > reference_rise + 10 * core_period_ns + REF_PERIOD_NS) begin
      fail($sformatf("%s: TX_EN of port %0d rose %0.1f core cycles after the load, %0.1f later than in the reference, so the load came late, the first word missed its 10 cycles or the start was held back",
                     point_name, port, rise / core_period_ns, (rise - reference_rise) / core_period_ns));
    end
    return $sformatf(", %s%0.1f against the reference", choice(rise >= reference_rise, "+", ""),
                     (rise - reference_rise) / core_period_ns);
  endfunction

  task automatic test_write_one_copy();
    int write_times[$];
    logic [2:0] masks[$];
    bit others[$];
    int lengths[$];
    int all_lengths[$];
    logic [2:0] two_copies[3] = '{3'b011, 3'b101, 3'b110};
    bytes_t records;
    bytes_t record;
    bytes_t frames_1[$];
    bytes_t frames_2[$];
    longint landed[$];
    status_t replies[$];
    status_t status;
    real reference_1[int];
    real reference_2[int];
    real rise_1;
    real rise_2;
    longint frame_end;
    longint ready;
    longint first_cycle;
    longint start;
    longint seen;
    int sent_2;
    int sent_4;
    int aborts;
    int repairs;
    int expected_repairs;
    logic [8:0] expected_alarm;
    string point_name;
    string outcome_1;
    string outcome_2;
    string compared_1;
    string compared_2;

    // references first, a time of -1 meaning no write
    if (full_sweep) begin
      all_lengths.push_back(84);
      for (int length = 86; length <= 100; length++) begin
        all_lengths.push_back(length);
      end
      foreach (all_lengths[index]) begin
        write_times.push_back(-1);
        masks.push_back(3'b000);
        others.push_back(0);
        lengths.push_back(all_lengths[index]);
      end
      for (int time_at = 1975; time_at <= 1988; time_at++) begin
        write_times.push_back(time_at);
        masks.push_back(3'b001);
        others.push_back(0);
        lengths.push_back(84);
      end
      for (int length = 86; length <= 100; length++) begin
        write_times.push_back(1988);
        masks.push_back(3'b001);
        others.push_back(0);
        lengths.push_back(length);
      end
      foreach (all_lengths[index]) begin
        if (all_lengths[index] == 90 || all_lengths[index] == 100) begin
          for (int time_at = 1986; time_at <= 1987; time_at++) begin
            write_times.push_back(time_at);
            masks.push_back(3'b001);
            others.push_back(0);
            lengths.push_back(all_lengths[index]);
          end
        end
      end
      for (int time_at = 1986; time_at <= 1988; time_at++) begin
        for (int copy = 1; copy < 3; copy++) begin
          write_times.push_back(time_at);
          masks.push_back(3'(1 << copy));
          others.push_back(0);
          lengths.push_back(84);
        end
        foreach (two_copies[index]) begin
          write_times.push_back(time_at);
          masks.push_back(two_copies[index]);
          others.push_back(0);
          lengths.push_back(84);
        end
      end
      for (int copy = 0; copy < 3; copy++) begin
        write_times.push_back(1988);
        masks.push_back(3'(1 << copy));
        others.push_back(1);
        lengths.push_back(84);
      end
      for (int time_at = 1986; time_at <= 1987; time_at++) begin
        write_times.push_back(time_at);
        masks.push_back(3'b001);
        others.push_back(1);
        lengths.push_back(92);
      end
    end else begin
      write_times = '{-1, -1, 1988, 1987, 1986, 1988};
      masks = '{3'b000, 3'b000, 3'b001, 3'b010, 3'b101, 3'b001};
      others = '{0, 0, 0, 0, 0, 1};
      lengths = '{84, 92, 84, 92, 84, 92};
    end
    power_up();
    record_table_writes = 1'b1;
    calibrate_writes(ONE_COPY_PORT);

    // first point's table and the start
    records.delete();
    add_entry(records, 0, ONE_COPY_OPEN_0, ONE_COPY_LENGTH_0, 2, 8'h10, 0, 1);
    one_copy_entries(records, 0, lengths[0]);
    add_entry(records, 3, ONE_COPY_STATUS_OPEN, 1400, 0, 8'(1 << ONE_COPY_PORT), 1, REPLY_ID);
    add_register(records, REG_CYCLE_LENGTH, ONE_COPY_CYCLE);
    add_register(records, REG_CONTROL, 1);
    send_config(0, records, 0, frame_end);
    wait_cycles(APPLY_CYCLES);
    ready = local_at($realtime);
    first_cycle = 1;
    while ((first_cycle - 1) * ONE_COPY_CYCLE + ONE_COPY_STORE_AT < ready) begin
      first_cycle++;
    end

    // cycle n carries point n, stores the frames of point n + 1 and sets its table
    for (int step = 0; step <= write_times.size(); step++) begin
      start = (first_cycle - 1 + step) * ONE_COPY_CYCLE;
      if (step > 0 && write_times[step - 1] >= 0) begin
        wait_local(start + ONE_COPY_PLACE_AT);
        record.delete();
        frame_tools::add_record(record, KIND_ENTRY, masks[step - 1], 1,
                                one_copy_entry_1(step - 1, others[step - 1] ? other_destinations(masks[step - 1])
                                                                             : 8'h04));
        place_write(ONE_COPY_PORT, record, 1, start + write_times[step - 1], seen, masks[step - 1]);
        landed.push_back(seen);
      end else begin
        landed.push_back(-1);
      end
      if (step < write_times.size()) begin
        wait_local(start + ONE_COPY_STORE_AT);
        frames_1.push_back(frame_tools::data_frame(1, point_id(step), step, ONE_COPY_FRAME_1));
        frames_2.push_back(frame_tools::data_frame(one_copy_source(step), point_id(step), step, lengths[step]));
        void'(queue_bytes(1, frames_1[step]));
        void'(queue_bytes(one_copy_source(step), frames_2[step]));
      end
      if (step > 0) begin
        wait_local(start + ONE_COPY_REQUEST_AT);
        records.delete();
        if (step < write_times.size()) begin
          one_copy_entries(records, step, lengths[step]);
        end
        send_config(0, records, 1, frame_end);
        wait_local(start + ONE_COPY_CLEAR_AT);
        records.delete();
        add_register(records, REG_ALARM_CLEAR, 9'h1FF);
        send_config(0, records, 0, frame_end);
      end
    end
    status = new();
    replies.push_back(status);
    for (int number = 0; number < write_times.size(); number++) begin
      take_reply(number, 2 * ONE_COPY_CYCLE, status, ONE_COPY_PORT);
      replies.push_back(status);
    end

    // Entry 1 loads at S+2001 and entry 2 at S+2002, whatever was written,
    // and each fit check two cycles later estimates the start at S+2043 and
    // S+2044
    for (int point = 1; point <= write_times.size(); point++) begin
      start = (first_cycle - 1 + point) * ONE_COPY_CYCLE;
      if (write_times[point - 1] < 0) begin
        point_name = $sformatf("point %0d (no write, %0d-byte frame from port %0d)", point, lengths[point - 1],
                               one_copy_source(point - 1));
      end else begin
        point_name = $sformatf("point %0d (entry 1 %s written at S+%0d with %s, %0d-byte frame from port %0d)", point,
                               copy_names(masks[point - 1]), write_times[point - 1],
                               choice(others[point - 1], "another destination", "its own value"), lengths[point - 1],
                               one_copy_source(point - 1));
        if (landed[point] >= 0 && landed[point] != start + write_times[point - 1]) begin
          fail($sformatf("%s: the write reached the slot table at S+%0d, not at S+%0d", point_name,
                         landed[point] - start, write_times[point - 1]));
        end
      end
      rise_1 = window_rise(point_name, start, 2, ONE_COPY_OPEN_1, fitted_length(ONE_COPY_FRAME_1),
                           frames_1[point - 1], outcome_1);
      rise_2 = window_rise(point_name, start, 4, ONE_COPY_OPEN_2, fitted_length(lengths[point - 1]),
                           frames_2[point - 1], outcome_2);
      compared_1 = "";
      compared_2 = "";
      if (write_times[point - 1] < 0) begin
        reference_1[lengths[point - 1]] = rise_1;
        reference_2[lengths[point - 1]] = rise_2;
      end else if (!reference_2.exists(lengths[point - 1])) begin
        fail($sformatf("%s: no reference point of its frame length to compare with", point_name));
      end else if (reference_1[lengths[point - 1]] < 0.0 || reference_2[lengths[point - 1]] < 0.0) begin
        fail($sformatf("%s: the reference point of its frame length sent no frame to compare with", point_name));
      end else begin
        compared_1 = against_reference(point_name, 2, rise_1, reference_1[lengths[point - 1]]);
        compared_2 = against_reference(point_name, 4, rise_2, reference_2[lengths[point - 1]]);
      end
      sent_2 = replies[point].tx_frames[2] - replies[point - 1].tx_frames[2];
      sent_4 = replies[point].tx_frames[4] - replies[point - 1].tx_frames[4];
      aborts = 0;
      for (int port = 0; port < 8; port++) begin
        aborts += replies[point].tx_aborts[port] - replies[point - 1].tx_aborts[port];
      end
      repairs = replies[point].vote_repairs - replies[point - 1].vote_repairs;
      expected_repairs = (write_times[point - 1] >= 0 && others[point - 1]) ? 1 : 0;
      expected_alarm = (expected_repairs > 0) ? 9'h100 : 9'h000;
      $display("BENCH %s: %s%s; %s%s; TX_FRAMES[2] +%0d, TX_FRAMES[4] +%0d, TX_ABORTS +%0d, VOTE_REPAIRS +%0d, ALARM %03h",
               point_name, outcome_1, compared_1, outcome_2, compared_2, sent_2, sent_4, aborts, repairs,
               replies[point].alarm);
      check_equal($sformatf("%s: TX_FRAMES[2] increase", point_name), sent_2, 1);
      check_equal($sformatf("%s: TX_FRAMES[4] increase", point_name), sent_4, 1);
      for (int port = 0; port < 8; port++) begin
        check_equal($sformatf("%s: TX_ABORTS[%0d] increase", point_name, port),
                    replies[point].tx_aborts[port] - replies[point - 1].tx_aborts[port], 0);
      end
      check_equal($sformatf("%s: VOTE_REPAIRS increase", point_name), repairs, expected_repairs);
      check_equal($sformatf("%s: ALARM bits in the reply", point_name), replies[point].alarm, expected_alarm);
    end
  endtask

  // Table writes that insert an entry passed over
  //
  // The timeline of the one-copy writes, so that window_rise applies.
  // Entry 0 holds ports 0 and 2 to 5 open and idle from S+1000, and entries
  // 1 to 5 open one a core cycle from S+2000, each in a window that its
  // frame fills exactly: port 1 to port 2, port 3 to port 4, port 2 to port
  // 5, port 4 to port 0 and port 5 to port 3. Entry 2 has an empty mask
  // unless the point lists port 4 for it, and entries 4 and 5 have one
  // unless the point has them. Ten windows of port 7 that carry nothing
  // follow from S+5000, and the status window of port 6 at S+9000 is the
  // last entry.
  //
  // In a point with a write, one record on port 6 writes entry 2 with port
  // 4 in some copies, in a given core cycle before entry 2 opens at S+2001.
  // A write 12 or more cycles ahead whose vote gives port 4 must insert
  // entry 2 between entries 1 and 3, so its frame leaves port 4 whole by its
  // estimated start. A write of one copy leaves the vote empty, nothing
  // leaves port 4 and the copy is repaired. A later write leaves the cycle
  // as the engine read it, and the next point, whose request leaves entry
  // 2 alone, must load the new value. Every other entry must load as in
  // the reference point of the same windows. Some points have copy B of
  // entry 3 rewritten with port 7 before their cycle, and its load must
  // repair it.
  //
  // The windows of port 7 keep the ring from holding any of the next
  // cycle's entries past its entry 0 when the write lands, so the write
  // meets entry 2 passed over exactly once. For the same reason the
  // request that sets the next point's table goes out at S+3000, because
  // the engine reads the next cycle's entry 2 when the second of those
  // windows loads. Frames are stored and identifiers alternate as in the
  // one-copy writes, except that the point after a late write keeps the
  // identifier that the write gave entry 2.
  localparam int INSERT_ENTRIES = 5;
  localparam int INSERT_IDLE_SOURCE = 7;
  localparam logic [7:0] INSERT_IDLE_PORTS = 8'h3D;
  localparam int INSERT_FILL_FIRST = 6;
  localparam int INSERT_FILL_COUNT = 10;
  localparam int INSERT_FILL_OPEN = 5000;
  localparam int INSERT_FILL_SPACING = 100;
  localparam int INSERT_FILL_LENGTH = 50;
  localparam int INSERT_STATUS = INSERT_FILL_FIRST + INSERT_FILL_COUNT;
  localparam int INSERT_REQUEST_AT = 3000;
  localparam int INSERT_CLEAR_AT = 10000;
  localparam int INSERT_LAST_IN_TIME = ONE_COPY_OPEN_2 - ADDS_FLAG_LEAD;

  // entries 1 to 5 in turn
  int insert_sources[INSERT_ENTRIES] = '{1, 3, 2, 4, 5};
  int insert_ports[INSERT_ENTRIES] = '{2, 4, 5, 0, 3};
  int insert_lengths[INSERT_ENTRIES] = '{ONE_COPY_FRAME_1, 84, 92, 72, 100};

  // Points, a time of -1 meaning no write
  int insert_times[$];
  logic [2:0] insert_masks[$];
  bit insert_listed[$];
  bit insert_carried[$];
  bit insert_spoiled[$];
  bit insert_extra[$];

  function automatic void insert_point(int time_at, logic [2:0] copies, bit listed, bit spoiled, bit extra);
    insert_times.push_back(time_at);
    insert_masks.push_back(copies);
    insert_listed.push_back(listed);
    insert_carried.push_back(0);
    insert_spoiled.push_back(spoiled);
    insert_extra.push_back(extra);
    if (time_at > INSERT_LAST_IN_TIME) begin
      insert_times.push_back(-1);
      insert_masks.push_back(3'b000);
      insert_listed.push_back(0);
      insert_carried.push_back(1);
      insert_spoiled.push_back(0);
      insert_extra.push_back(extra);
    end
  endfunction

  function automatic logic [63:0] insert_entry(int entry, int id, bit present);
    return frame_tools::slot_entry(ONE_COPY_OPEN_1 + entry - 1, fitted_length(insert_lengths[entry - 1]),
                                   insert_sources[entry - 1], present ? 8'(1 << insert_ports[entry - 1]) : 8'h00, 0,
                                   id);
  endfunction

  // whether the point's table, or the late write before it, gives the entry its port
  function automatic bit insert_present(int point, int entry);
    case (entry)
      2: return insert_listed[point] || insert_carried[point];
      4, 5: return insert_extra[point];
      default: return 1;
    endcase
  endfunction

  function automatic void insert_table(ref bytes_t records, input int point, input int id);
    for (int entry = 1; entry <= INSERT_ENTRIES; entry++) begin
      if (entry != 2 || !insert_carried[point]) begin
        frame_tools::add_record(records, KIND_ENTRY, 0, entry, insert_entry(entry, id, insert_present(point, entry)));
      end
    end
  endfunction

  // copy B of entry 3 to port 7 alone, which the vote of A and C outweighs
  function automatic void insert_spoil(ref bytes_t records, input int id);
    logic [63:0] value;
    value = insert_entry(3, id, 1);
    value[58:51] = 8'h80;
    frame_tools::add_record(records, KIND_ENTRY, 3'b010, 3, value);
  endfunction

  task automatic test_write_inserts_entry();
    logic [2:0] all_masks[7] = '{3'b111, 3'b011, 3'b101, 3'b110, 3'b001, 3'b010, 3'b100};
    logic [2:0] spoil_masks[3] = '{3'b111, 3'b011, 3'b001};
    logic [2:0] extra_masks[3] = '{3'b111, 3'b110, 3'b100};
    int spoil_times[4] = '{1976, 1984, 1985, 1989};
    int extra_times[3] = '{1976, 1985, 1989};
    int ids[$];
    bytes_t records;
    bytes_t record;
    bytes_t frames[$];
    longint landed[$];
    status_t replies[$];
    status_t status;
    real reference[int];
    real rise;
    longint frame_end;
    longint request_end;
    longint ready;
    longint first_cycle;
    longint start;
    longint seen;
    bit in_time;
    bit inserted;
    bit sent;
    int key;
    int port;
    int aborts;
    int repairs;
    int expected_repairs;
    logic [8:0] expected_alarm;
    burst_t found[$];
    string point_name;
    string outcome;
    string text;
    string compared;
    string counts;

    // references first
    insert_point(-1, 3'b000, 0, 0, 0);
    insert_point(-1, 3'b000, 1, 0, 0);
    insert_point(-1, 3'b000, 0, 0, 1);
    insert_point(-1, 3'b000, 1, 0, 1);
    if (full_sweep) begin
      insert_point(-1, 3'b000, 0, 1, 0);
      insert_point(-1, 3'b000, 0, 1, 1);
      for (int time_at = 1976; time_at <= INSERT_LAST_IN_TIME; time_at++) begin
        foreach (all_masks[index]) begin
          insert_point(time_at, all_masks[index], 0, 0, 0);
        end
      end
      for (int time_at = INSERT_LAST_IN_TIME + 1; time_at <= 1995; time_at++) begin
        insert_point(time_at, 3'b111, 0, 0, 0);
      end
      insert_point(INSERT_LAST_IN_TIME + 1, 3'b011, 0, 0, 0);
      foreach (spoil_times[time_index]) begin
        foreach (spoil_masks[index]) begin
          insert_point(spoil_times[time_index], spoil_masks[index], 0, 1, 0);
        end
      end
      foreach (extra_times[time_index]) begin
        foreach (extra_masks[index]) begin
          insert_point(extra_times[time_index], extra_masks[index], 0, 0, 1);
        end
      end
      insert_point(1976, 3'b111, 0, 1, 1);
      insert_point(1976, 3'b101, 0, 1, 1);
      insert_point(1989, 3'b111, 0, 1, 1);
      insert_point(1989, 3'b101, 0, 1, 1);
      insert_point(INSERT_LAST_IN_TIME + 1, 3'b111, 0, 0, 1);
    end else begin
      insert_point(1984, 3'b111, 0, 0, 0);
      insert_point(1989, 3'b011, 0, 0, 0);
      insert_point(1980, 3'b001, 0, 0, 0);
      insert_point(1992, 3'b111, 0, 0, 0);
      insert_point(1985, 3'b110, 0, 1, 0);
      insert_point(1977, 3'b101, 0, 1, 1);
      insert_point(1988, 3'b010, 0, 0, 1);
    end
    foreach (insert_times[point]) begin
      ids.push_back((point == 0) ? 1 : (insert_carried[point] ? ids[point - 1] : 3 - ids[point - 1]));
    end
    power_up();
    record_table_writes = 1'b1;
    calibrate_writes(ONE_COPY_PORT);

    // first point's table and the start
    records.delete();
    add_entry(records, 0, ONE_COPY_OPEN_0, ONE_COPY_LENGTH_0, INSERT_IDLE_SOURCE, INSERT_IDLE_PORTS, 0, 1);
    insert_table(records, 0, ids[0]);
    if (insert_spoiled[0]) begin
      insert_spoil(records, ids[0]);
    end
    for (int index = 0; index < INSERT_FILL_COUNT; index++) begin
      add_entry(records, INSERT_FILL_FIRST + index, INSERT_FILL_OPEN + index * INSERT_FILL_SPACING, INSERT_FILL_LENGTH,
                INSERT_IDLE_SOURCE, 8'h80, 0, 1);
    end
    add_entry(records, INSERT_STATUS, ONE_COPY_STATUS_OPEN, 1400, 0, 8'(1 << ONE_COPY_PORT), 1, REPLY_ID);
    add_register(records, REG_CYCLE_LENGTH, ONE_COPY_CYCLE);
    add_register(records, REG_CONTROL, 1);
    send_config(0, records, 0, frame_end);
    wait_cycles(APPLY_CYCLES + RECORD_CYCLES * records.size() / 12);
    ready = local_at($realtime);
    first_cycle = 1;
    while ((first_cycle - 1) * ONE_COPY_CYCLE + ONE_COPY_STORE_AT < ready) begin
      first_cycle++;
    end

    // cycle n carries point n, sets the table of point n + 1 and stores its frames
    for (int step = 0; step <= insert_times.size(); step++) begin
      start = (first_cycle - 1 + step) * ONE_COPY_CYCLE;
      if (step > 0 && insert_times[step - 1] >= 0) begin
        wait_local(start + ONE_COPY_PLACE_AT);
        record.delete();
        frame_tools::add_record(record, KIND_ENTRY, (insert_masks[step - 1] == 3'b111) ? 0 : insert_masks[step - 1], 2,
                                insert_entry(2, ids[step - 1], 1));
        place_write(ONE_COPY_PORT, record, 2, start + insert_times[step - 1], seen, insert_masks[step - 1]);
        landed.push_back(seen);
      end else begin
        landed.push_back(-1);
      end
      if (step > 0) begin
        wait_local(start + INSERT_REQUEST_AT);
        records.delete();
        if (step < insert_times.size()) begin
          insert_table(records, step, ids[step]);
        end
        send_config(0, records, 1, frame_end);
        request_end = frame_end - release_edge - 1;
        if (request_end + APPLY_CYCLES > start + INSERT_FILL_OPEN + INSERT_FILL_SPACING) begin
          fail($sformatf("the request for point %0d ended at S+%0d, too late to be applied before its cycle's entry 2 is read",
                         step + 1, request_end - start));
        end
      end
      if (step < insert_times.size()) begin
        wait_local(start + ONE_COPY_STORE_AT);
        for (int entry = 1; entry <= INSERT_ENTRIES; entry++) begin
          frames.push_back(frame_tools::data_frame(insert_sources[entry - 1], ids[step], step,
                                                   insert_lengths[entry - 1]));
          if (entry <= 3 || insert_extra[step]) begin
            void'(queue_bytes(insert_sources[entry - 1], frames[frames.size() - 1]));
          end
        end
      end
      if (step > 0) begin
        wait_local(start + INSERT_CLEAR_AT);
        records.delete();
        add_register(records, REG_ALARM_CLEAR, 9'h1FF);
        if (step < insert_times.size() && insert_spoiled[step]) begin
          insert_spoil(records, ids[step]);
        end
        send_config(0, records, 0, frame_end);
      end
    end
    // Every reply has left by now, so a missing one is not waited for long,
    // and a fault that stops the replies fails the run before the watchdog
    status = new();
    replies.push_back(status);
    for (int number = 0; number < insert_times.size(); number++) begin
      take_reply(number, (number == 0) ? 2 * ONE_COPY_CYCLE : ONE_COPY_CYCLE / 4, status, ONE_COPY_PORT);
      replies.push_back(status);
    end

    // Entry e of 1 to 5 loads at S+2000+e whether or not entry 2 was
    // inserted ahead of it, and the fit check two cycles later estimates
    // the start at S+2042+e
    for (int point = 1; point <= insert_times.size(); point++) begin
      start = (first_cycle - 1 + point) * ONE_COPY_CYCLE;
      in_time = insert_times[point - 1] >= 0 && insert_times[point - 1] <= INSERT_LAST_IN_TIME;
      inserted = insert_present(point - 1, 2) || (in_time && $countones(insert_masks[point - 1]) >= 2);
      key = (inserted ? 1 : 0) + (insert_extra[point - 1] ? 2 : 0);
      if (insert_times[point - 1] >= 0) begin
        point_name = $sformatf("point %0d (entry 2 %s written with port 4 at S+%0d, %s", point,
                               choice(insert_masks[point - 1] == 3'b111, "all three copies",
                                      copy_names(insert_masks[point - 1])),
                               insert_times[point - 1], choice(in_time, "in time", "late"));
      end else if (insert_carried[point - 1]) begin
        point_name = $sformatf("point %0d (entry 2 to port 4 from the late write", point);
      end else begin
        point_name = $sformatf("point %0d (no write, entry 2 %s", point,
                               choice(insert_listed[point - 1], "to port 4", "empty"));
      end
      point_name = {point_name, choice(insert_spoiled[point - 1], ", copy B of entry 3 different", ""),
                    choice(insert_extra[point - 1], ", entries 4 and 5", ""), ")"};
      if (insert_times[point - 1] >= 0 && landed[point] != start + insert_times[point - 1]) begin
        fail($sformatf("%s: the write reached the slot table at S+%0d, not at S+%0d", point_name,
                       landed[point] - start, insert_times[point - 1]));
      end

      // each entry's port against the reference of the same windows
      outcome = "";
      counts = "";
      for (int entry = 1; entry <= INSERT_ENTRIES; entry++) begin
        port = insert_ports[entry - 1];
        sent = (entry == 2) ? inserted : insert_present(point - 1, entry);
        if (sent) begin
          rise = window_rise(point_name, start, port, ONE_COPY_OPEN_1 + entry - 1,
                             fitted_length(insert_lengths[entry - 1]), frames[5 * (point - 1) + entry - 1], text);
          compared = "";
          if (insert_times[point - 1] < 0 && !insert_carried[point - 1] && !insert_spoiled[point - 1]) begin
            if (!reference.exists(8 * key + entry)) begin
              reference[8 * key + entry] = rise;
            end
          end else if (!reference.exists(8 * key + entry)) begin
            fail($sformatf("%s: no reference point of its windows to compare with", point_name));
          end else if (reference[8 * key + entry] < 0.0) begin
            fail($sformatf("%s: the reference point of its windows sent nothing on port %0d", point_name, port));
          end else begin
            compared = against_reference(point_name, port, rise, reference[8 * key + entry]);
          end
          text = {text, compared};
        end else begin
          bursts_between(port, edge_time(start + ONE_COPY_OPEN_0), edge_time(start + ONE_COPY_CYCLE), found);
          text = $sformatf("port %0d: %0d bursts", port, found.size());
          foreach (found[index]) begin
            fail($sformatf("%s: port %0d sent %0d dibits from %s to %s, although entry %0d has no port this cycle",
                           point_name, port, found[index].dibits.size(), at_local(found[index].rise, start),
                           at_local(found[index].fall, start), entry));
          end
        end
        outcome = {outcome, choice(entry == 1, "", "; "), text};
        counts = $sformatf("%s%sTX_FRAMES[%0d] +%0d", counts, choice(entry == 1, "", ", "), port,
                           replies[point].tx_frames[port] - replies[point - 1].tx_frames[port]);
        check_equal($sformatf("%s: TX_FRAMES[%0d] increase", point_name, port),
                    replies[point].tx_frames[port] - replies[point - 1].tx_frames[port], sent);
      end

      // Copies left different by the write are repaired in its own cycle,
      // those of a late write in the next one
      aborts = 0;
      for (int index = 0; index < 8; index++) begin
        aborts += replies[point].tx_aborts[index] - replies[point - 1].tx_aborts[index];
        check_equal($sformatf("%s: TX_ABORTS[%0d] increase", point_name, index),
                    replies[point].tx_aborts[index] - replies[point - 1].tx_aborts[index], 0);
      end
      repairs = replies[point].vote_repairs - replies[point - 1].vote_repairs;
      expected_repairs = insert_spoiled[point - 1];
      if (in_time && insert_masks[point - 1] != 3'b111) begin
        expected_repairs++;
      end
      if (insert_carried[point - 1] && insert_masks[point - 2] != 3'b111) begin
        expected_repairs++;
      end
      expected_alarm = (expected_repairs > 0) ? 9'h100 : 9'h000;
      $display("BENCH %s: %s; %s, TX_ABORTS +%0d, VOTE_REPAIRS +%0d, ALARM %03h", point_name, outcome, counts, aborts,
               repairs, replies[point].alarm);
      check_equal($sformatf("%s: VOTE_REPAIRS increase", point_name), repairs, expected_repairs);
      check_equal($sformatf("%s: ALARM bits in the reply", point_name), replies[point].alarm, expected_alarm);
    end

    // ports 1 and 7 never carry a frame
    foreach (bursts[1][index]) begin
      fail($sformatf("port 1 sent %0d dibits at local time %0d", bursts[1][index].dibits.size(),
                     local_at(bursts[1][index].rise)));
    end
    foreach (bursts[7][index]) begin
      fail($sformatf("port 7 sent %0d dibits at local time %0d", bursts[7][index].dibits.size(),
                     local_at(bursts[7][index].rise)));
    end
  endtask

  // Table writes that insert an entry at each ring position
  //
  // Twelve windows a cycle, RING_SPACING apart, and between the last two an
  // empty entry X (entry 11, port 3 to port 4) that the engine passes over.
  // Entry 10 is the status window of port 7, and the others are windows of
  // port 1 to port 2 that carry nothing. The ring holds the twelve windows
  // and nothing else, so X is passed over in the range of entry 12, and
  // entry 12 sits p places behind the head from the load of entry 10 - p
  // to the next load.
  //
  // In each point one record on port 6 gives X port 4 in some copies while
  // entry 12 sits a given number of places behind the head. With two or
  // three copies X must be inserted ahead of entry 12 and its frame leave
  // whole by its estimated start. With one copy X stays passed over and the
  // copy is repaired. A request on port 0 sets X empty again once it has
  // loaded, before the next cycle's X is read. Every load moves the head by
  // one, so a point that loads X moves the ring slot of the next insertion
  // on by one.
  //
  // X's window stays open long after its frame, and the next point's frame
  // is stored inside it, so that a second load of X sends that frame early.
  //
  // Before each cycle's reply, copy B of every window is written with
  // another mask, so each window holds a disagreeing copy in every slot as
  // the other writes land, as X moves it on and as it is read again, and
  // each load must repair it.
  localparam int RING_INSERT_WINDOWS = 12;
  localparam int RING_INSERT_X = 11;
  localparam int RING_INSERT_STATUS = 10;
  localparam int RING_INSERT_OPEN = 9850;
  localparam int RING_INSERT_LENGTH = 1800;
  localparam int RING_INSERT_FRAME = 72;
  localparam int RING_INSERT_STATUS_LENGTH = 1400;
  localparam int RING_INSERT_SPOIL_END = 5250;
  localparam int RING_INSERT_REPLY_BUILT = 5600;
  localparam int RING_INSERT_RESTORE_END = 10050;
  localparam int RING_INSERT_STORE_AT = 10150;
  localparam int RING_INSERT_SETTLE_AT = 10250;

  // A write lands this long after the load of the entry ahead of the head
  // it is meant for, and one for 11 places lands in the cycle before.
  localparam int RING_INSERT_AFTER_LOAD = 100;
  localparam int RING_INSERT_LAST_PLACE_AT = RING_CYCLE - 400;
  localparam int RING_INSERT_PLACE_LEAD = 1500;

  // Points
  int ring_insert_places[$];
  logic [2:0] ring_insert_masks[$];

  // table index of window n
  function automatic int ring_insert_index(int window);
    return (window < RING_INSERT_X) ? window : window + 1;
  endfunction

  function automatic logic [63:0] ring_insert_window(int window, bit spoiled);
    if (window == RING_INSERT_STATUS) begin
      return frame_tools::slot_entry(ring_open(window), RING_INSERT_STATUS_LENGTH, 0, spoiled ? 8'h40 : 8'h80, 0,
                                     REPLY_ID);
    end
    return frame_tools::slot_entry(ring_open(window), 100, 1, spoiled ? 8'h08 : 8'h04,
                                   window == RING_INSERT_WINDOWS - 1, 1);
  endfunction

  function automatic logic [63:0] ring_insert_x(bit present);
    return frame_tools::slot_entry(RING_INSERT_OPEN, RING_INSERT_LENGTH, 3, present ? 8'h10 : 8'h00, 0, RING_ID_A);
  endfunction

  function automatic bit ring_insert_sends(int point);
    return point >= 1 && point <= ring_insert_places.size() && $countones(ring_insert_masks[point - 1]) >= 2;
  endfunction

  // landing of point's write, from the start of its own cycle
  function automatic longint ring_insert_landing(int point);
    int place;
    place = ring_insert_places[point - 1];
    if (place == RING_DEPTH - 1) begin
      return RING_INSERT_LAST_PLACE_AT - RING_CYCLE;
    end
    return ring_open(RING_INSERT_WINDOWS - 2 - place) + RING_INSERT_AFTER_LOAD;
  endfunction

  task automatic ring_insert_queue_at(int port, bytes_t frame, longint end_at);
    fork
      automatic int to = port;
      automatic bytes_t data = frame;
      automatic longint at = end_at - wire_cycles(frame.size());
      begin
        wait_local(at);
        void'(queue_bytes(to, data));
      end
    join_none
  endtask

  task automatic ring_insert_place(int point, longint start, ref longint landed[$]);
    bytes_t record;
    longint seen;
    logic [2:0] copies;
    copies = ring_insert_masks[point - 1];
    record.delete();
    frame_tools::add_record(record, KIND_ENTRY, (copies == 3'b111) ? 0 : copies, RING_INSERT_X, ring_insert_x(1));

    // the placement looks for a frame start only so far ahead
    wait_local(start + ring_insert_landing(point) - RING_INSERT_PLACE_LEAD);
    place_write(ONE_COPY_PORT, record, RING_INSERT_X, start + ring_insert_landing(point), seen, copies);
    landed[point] = seen;
  endtask

  task automatic test_write_ring_inserts();
    logic [2:0] insert_masks[4] = '{3'b111, 3'b011, 3'b101, 3'b110};
    logic [2:0] single_masks[3] = '{3'b001, 3'b010, 3'b100};
    int short_places[2] = '{9, 3};
    bytes_t records;
    bytes_t spoil_frame;
    bytes_t restore_frame;
    bytes_t frames[int];
    longint landed[$];
    longint restored[$];
    status_t replies[$];
    status_t status;
    int expected_repairs[$];
    int loads_x;
    int slot;
    int points;
    int repairs;
    int aborts;
    int sent;
    int interval;
    longint frame_end;
    longint ready;
    longint first_cycle;
    longint start;
    longint landing;
    burst_t found[$];
    string point_name;
    string outcome;

    // points: places behind the head, and copies written
    if (full_sweep) begin
      for (int place = RING_DEPTH - 1; place >= 0; place--) begin
        for (int turn = 0; turn < RING_DEPTH; turn++) begin
          ring_insert_places.push_back(place);
          ring_insert_masks.push_back(insert_masks[(place + turn) % 4]);
        end
        ring_insert_places.push_back(place);
        ring_insert_masks.push_back(single_masks[place % 3]);
      end
    end else begin
      foreach (short_places[index]) begin
        ring_insert_places.push_back(short_places[index]);
        ring_insert_masks.push_back(insert_masks[index]);
      end
    end
    points = ring_insert_places.size();
    for (int point = 0; point <= points + 1; point++) begin
      landed.push_back(-1);
      restored.push_back(-1);
      expected_repairs.push_back(RING_INSERT_WINDOWS);
    end

    // A repair of X comes at its load, or for one copy when the write's read
    // returns, which may be before the reply of its own cycle is built.
    for (int point = 1; point <= points; point++) begin
      if (ring_insert_sends(point)) begin
        expected_repairs[point] += (ring_insert_masks[point - 1] != 3'b111);
      end else begin
        expected_repairs[point - (ring_insert_landing(point) < RING_INSERT_REPLY_BUILT)]++;
      end
    end

    power_up();
    record_table_writes = 1'b1;
    calibrate_writes(ONE_COPY_PORT);

    // table and the start
    records.delete();
    for (int window = 0; window < RING_INSERT_WINDOWS; window++) begin
      frame_tools::add_record(records, KIND_ENTRY, 0, ring_insert_index(window), ring_insert_window(window, 0));
    end
    frame_tools::add_record(records, KIND_ENTRY, 0, RING_INSERT_X, ring_insert_x(0));
    add_register(records, REG_CYCLE_LENGTH, RING_CYCLE);
    add_register(records, REG_CONTROL, 1);
    send_config(0, records, 0, frame_end);
    wait_cycles(APPLY_CYCLES + RECORD_CYCLES * records.size() / 12);

    // requests of every cycle
    records.delete();
    for (int window = 0; window < RING_INSERT_WINDOWS; window++) begin
      frame_tools::add_record(records, KIND_ENTRY, 3'b010, ring_insert_index(window), ring_insert_window(window, 1));
    end
    spoil_frame = frame_tools::config_frame(records, 1, REQUEST_SA);
    records.delete();
    frame_tools::add_record(records, KIND_ENTRY, 0, RING_INSERT_X, ring_insert_x(0));
    add_register(records, REG_ALARM_CLEAR, 9'h1FF);
    restore_frame = frame_tools::config_frame(records, 0, REQUEST_SA);

    ready = local_at($realtime) + wire_cycles(spoil_frame.size()) + RING_SPACING;
    first_cycle = 1;
    while (first_cycle * RING_CYCLE < ready) begin
      first_cycle++;
    end

    // Cycle n carries point n. Cycle 0 leads in and cycle points + 1 only
    // takes the last counts.
    for (int step = 0; step <= points + 1; step++) begin
      start = (first_cycle + step) * RING_CYCLE;
      ring_insert_queue_at(0, spoil_frame, start + RING_INSERT_SPOIL_END);
      if (step <= points) begin
        ring_insert_queue_at(0, restore_frame, start + RING_INSERT_RESTORE_END);
      end
      if (ring_insert_sends(step + 1)) begin
        frames[step + 1] = frame_tools::data_frame(3, RING_ID_A, step + 1, RING_INSERT_FRAME);
        ring_insert_queue_at(3, frames[step + 1], start + RING_INSERT_STORE_AT + wire_cycles(RING_INSERT_FRAME));
      end
      if (step >= 1 && step <= points && ring_insert_landing(step) > 0) begin
        ring_insert_place(step, start, landed);
      end

      // X set empty after its load, and the next point's write when it
      // lands in this cycle
      wait_local(start + RING_INSERT_SETTLE_AT);
      if (step <= points) begin
        restored[step] = table_write_at(RING_INSERT_X, start + RING_INSERT_OPEN + 1);
      end
      if (step + 1 <= points && ring_insert_landing(step + 1) < 0) begin
        ring_insert_place(step + 1, start + RING_CYCLE, landed);
      end
    end
    wait_local((first_cycle + points + 2) * RING_CYCLE);
    for (int number = 0; number <= points + 1; number++) begin
      take_reply(number, RING_CYCLE / 4, status);
      replies.push_back(status);
    end

    // the interval from each cycle's reply to the next
    loads_x = 0;
    for (int point = 0; point <= points; point++) begin
      start = (first_cycle + point) * RING_CYCLE;
      if (point == 0) begin
        point_name = "lead-in cycle";
      end else begin
        slot = (loads_x + RING_DEPTH - 1) % RING_DEPTH;
        point_name = $sformatf("point %0d (X written with port 4 in %s, entry 12 %0d places behind the head, ring slot %0d",
                               point, choice(ring_insert_masks[point - 1] == 3'b111, "all three copies",
                                             copy_names(ring_insert_masks[point - 1])),
                               ring_insert_places[point - 1], slot);
        landing = start + ring_insert_landing(point);
        point_name = $sformatf("%s, at S%s%0d)", point_name, choice(landing < start, "-", "+"),
                               (landing < start) ? start - landing : landing - start);
        if (landed[point] != landing) begin
          fail($sformatf("%s: the write reached the slot table at S+%0d, not at S+%0d", point_name,
                         landed[point] - start, landing - start));
        end
      end
      if (restored[point] <= start + RING_INSERT_OPEN || restored[point] > start + ring_open(RING_INSERT_WINDOWS - 1)) begin
        fail($sformatf("%s: X was set empty at S+%0d, not between its load and the read of the next cycle's X",
                       point_name, restored[point] - start));
      end

      // X on port 4
      if (ring_insert_sends(point)) begin
        void'(window_rise(point_name, start, 4, RING_INSERT_OPEN, RING_INSERT_LENGTH, frames[point], outcome));
        loads_x++;
      end else begin
        bursts_between(4, edge_time(start), edge_time(start + RING_CYCLE), found);
        outcome = $sformatf("port 4: %0d bursts", found.size());
        foreach (found[index]) begin
          fail($sformatf("%s: port 4 sent %0d dibits from %s to %s, although X has no port this cycle", point_name,
                         found[index].dibits.size(), at_local(found[index].rise, start),
                         at_local(found[index].fall, start)));
        end
      end

      // counts
      sent = replies[point + 1].tx_frames[4] - replies[point].tx_frames[4];
      repairs = replies[point + 1].vote_repairs - replies[point].vote_repairs;
      aborts = 0;
      for (int port = 0; port < 8; port++) begin
        aborts += replies[point + 1].tx_aborts[port] - replies[point].tx_aborts[port];
        check_equal($sformatf("%s: TX_ABORTS[%0d] increase", point_name, port),
                    replies[point + 1].tx_aborts[port] - replies[point].tx_aborts[port], 0);
      end
      $display("BENCH %s: %s; TX_FRAMES[4] +%0d, TX_FRAMES[7] +%0d, TX_ABORTS +%0d, VOTE_REPAIRS +%0d, ALARM %03h",
               point_name, outcome, sent, replies[point + 1].tx_frames[7] - replies[point].tx_frames[7], aborts,
               repairs, replies[point + 1].alarm);
      check_equal($sformatf("%s: TX_FRAMES[4] increase", point_name), sent, ring_insert_sends(point));
      check_equal($sformatf("%s: TX_FRAMES[7] increase", point_name),
                  replies[point + 1].tx_frames[7] - replies[point].tx_frames[7], 1);
      check_equal($sformatf("%s: VOTE_REPAIRS increase", point_name), repairs, expected_repairs[point]);
      check_equal($sformatf("%s: ALARM bits in the reply", point_name), replies[point + 1].alarm, 9'h100);
    end

    // port 2 never carries a frame
    foreach (bursts[2][index]) begin
      fail($sformatf("port 2 sent %0d dibits at local time %0d", bursts[2][index].dibits.size(),
                     local_at(bursts[2][index].rise)));
    end
  endtask

  // Insertions into a full ring
  //
  // Entries 0 to 7 open 2000 cycles apart from S+1000, each a window of
  // 1500 cycles in which entry p sends identifier 1 from port p + 3 to port
  // p + 5 (mod 8), and entry 8, the last, is the status window of port 1 at
  // S+20000. With entries 1 and 4 empty, the twelve places of the engine
  // hold entries 0, 2, 3, 5, 6, 7 and 8 of the next cycle and 0, 2, 3, 5 and
  // 6 of the cycle after once entry 8 has loaded. One frame on port 2 then
  // gives entry 1 port 6 and entry 4 port 1, all three copies, so both are
  // inserted into a full ring. Every entry of the next two cycles must load
  // on time, and the frame stored for it in the cycle before must leave
  // whole in its window by its estimated start.
  //
  // The first cycle has every entry and is the reference for the rise of
  // TX_EN after each load. After entry 4's load in that cycle, and in the
  // second cycle after each write, a request on port 0 sets entries 1 and 4
  // empty again. The engine keeps the next cycle's copies in place with an
  // empty mask, so the ring is back in the state above by the next write,
  // and each point takes three cycles.
  localparam int FULL_RING_CYCLE = 30000;
  localparam int FULL_RING_ENTRIES = 8;
  localparam int FULL_RING_FIRST_OPEN = 1000;
  localparam int FULL_RING_SPACING = 2000;
  localparam int FULL_RING_LENGTH = 1500;
  localparam int FULL_RING_STATUS_OPEN = 20000;
  localparam int FULL_RING_STATUS_PORT = 1;
  localparam int FULL_RING_STORE_AT = 21500;
  localparam int FULL_RING_RESTORE_AT = 9200;
  localparam int FULL_RING_REQUEST_AT = 17000;
  localparam int FULL_RING_WRITE_PORT = 2;
  localparam int FULL_RING_PLACE_LEAD = 1500;

  // frames by cycle * 8 + entry, and whether the entry has its port in that cycle
  bytes_t full_ring_frames[longint];
  bit full_ring_present[longint];
  real full_ring_reference[FULL_RING_ENTRIES];

  function automatic int full_ring_source(int entry);
    return (entry + 3) % 8;
  endfunction

  function automatic int full_ring_port(int entry);
    return (entry + 5) % 8;
  endfunction

  function automatic int full_ring_open(int entry);
    return FULL_RING_FIRST_OPEN + entry * FULL_RING_SPACING;
  endfunction

  function automatic logic [63:0] full_ring_entry(int entry, bit present);
    return frame_tools::slot_entry(full_ring_open(entry), FULL_RING_LENGTH, full_ring_source(entry),
                                   present ? 8'(1 << full_ring_port(entry)) : 8'h00, 0, 1);
  endfunction

  function automatic bit full_ring_has(longint cycle, int entry);
    longint key;
    key = cycle * FULL_RING_ENTRIES + entry;
    return full_ring_present.exists(key) && full_ring_present[key];
  endfunction

  // every entry with its port, the status window and the start
  function automatic void full_ring_table(ref bytes_t records);
    for (int entry = 0; entry < FULL_RING_ENTRIES; entry++) begin
      frame_tools::add_record(records, KIND_ENTRY, 0, entry, full_ring_entry(entry, 1));
    end
    add_entry(records, FULL_RING_ENTRIES, FULL_RING_STATUS_OPEN, FULL_RING_LENGTH, 0, 8'(1 << FULL_RING_STATUS_PORT),
              1, REPLY_ID);
    add_register(records, REG_CYCLE_LENGTH, FULL_RING_CYCLE);
    add_register(records, REG_CONTROL, 1);
  endfunction

  // Queues a frame on port once local time reaches at, without waiting for it
  task automatic queue_later(int port, bytes_t frame, longint at);
    fork
      automatic int to = port;
      automatic bytes_t data = frame;
      automatic longint when = at;
      begin
        wait_local(when);
        void'(queue_bytes(to, data));
      end
    join_none
  endtask

  // Frames of 64 to 123 bytes for the entries with a port in cycle, queued
  // on their source ports at local time at, except on held_port, whose
  // frame the caller queues
  task automatic full_ring_store(longint cycle, longint at, int held_port);
    longint key;
    for (int entry = 0; entry < FULL_RING_ENTRIES; entry++) begin
      key = cycle * FULL_RING_ENTRIES + entry;
      if (full_ring_has(cycle, entry)) begin
        full_ring_frames[key] = frame_tools::data_frame(full_ring_source(entry), 1, int'(key % 65536),
                                                        64 + int'((cycle * 7 + entry * 13) % 60));
        if (full_ring_source(entry) != held_port) begin
          queue_later(full_ring_source(entry), full_ring_frames[key], at);
        end
      end
    end
  endtask

  // The cycle at the pads. Each entry with its port sends its frame whole in
  // its own window, as in the one-copy writes and within 10 core cycles and
  // a ref_clk period of the reference cycle, and nothing else rises but a
  // whole reply in the status window.
  function automatic void full_ring_judge(string cycle_name, longint cycle, bit reference_cycle);
    burst_t found[$];
    longint start;
    longint key;
    real rise;
    int entry;
    int open;
    bit in_window;
    bit in_status;
    string text;
    string line;
    start = cycle * FULL_RING_CYCLE;
    line = "";
    for (entry = 0; entry < FULL_RING_ENTRIES; entry++) begin
      open = full_ring_open(entry);
      key = cycle * FULL_RING_ENTRIES + entry;
      if (full_ring_has(cycle, entry)) begin
        rise = window_rise(cycle_name, start, full_ring_port(entry), open, FULL_RING_LENGTH, full_ring_frames[key], text,
                           open, open + FULL_RING_LENGTH);
        if (reference_cycle) begin
          full_ring_reference[entry] = rise;
        end else begin
          text = {text, against_reference(cycle_name, full_ring_port(entry), rise, full_ring_reference[entry])};
        end
      end else begin
        text = $sformatf("port %0d: no window", full_ring_port(entry));
      end
      line = {line, choice(entry == 0, "", "; "), $sformatf("entry %0d ", entry), text};
    end
    $display("BENCH %s: %s", cycle_name, line);

    // bursts outside the windows of the cycle's frames
    for (int port = 0; port < 8; port++) begin
      entry = (port + 3) % 8;
      open = full_ring_open(entry);
      bursts_between(port, edge_time(start), edge_time(start + FULL_RING_CYCLE), found);
      foreach (found[index]) begin
        in_window = full_ring_has(cycle, entry) && found[index].rise >= edge_time(start + open)
                    && found[index].rise < edge_time(start + open + FULL_RING_LENGTH);
        in_status = port == FULL_RING_STATUS_PORT && found[index].whole
                    && is_reply(found[index].data) && found[index].rise >= edge_time(start + FULL_RING_STATUS_OPEN)
                    && found[index].rise < edge_time(start + FULL_RING_STATUS_OPEN + FULL_RING_LENGTH);
        if (!in_window && !in_status) begin
          fail($sformatf("%s: port %0d sent %0d dibits from %s to %s, outside the window of any frame of the cycle",
                         cycle_name, port, found[index].dibits.size(), at_local(found[index].rise, start),
                         at_local(found[index].fall, start)));
        end
      end
    end
  endfunction

  // The last reply's counts: no frame dropped or cut, and every frame of the
  // run sent
  function automatic void full_ring_counts(status_t status, longint first, longint last);
    int expected[8];
    expected = '{default: 0};
    for (longint cycle = first; cycle <= last; cycle++) begin
      for (int entry = 0; entry < FULL_RING_ENTRIES; entry++) begin
        expected[full_ring_port(entry)] += full_ring_has(cycle, entry);
      end
    end
    $display("BENCH last reply: RX_DROPS %0d %0d %0d %0d %0d %0d %0d %0d, TX_FRAMES %0d %0d %0d %0d %0d %0d %0d %0d (expected %0d %0d %0d %0d %0d %0d %0d %0d)",
             status.rx_drops[0], status.rx_drops[1], status.rx_drops[2], status.rx_drops[3], status.rx_drops[4],
             status.rx_drops[5], status.rx_drops[6], status.rx_drops[7], status.tx_frames[0], status.tx_frames[1],
             status.tx_frames[2], status.tx_frames[3], status.tx_frames[4], status.tx_frames[5], status.tx_frames[6],
             status.tx_frames[7], expected[0], expected[1], expected[2], expected[3], expected[4], expected[5],
             expected[6], expected[7]);
    for (int port = 0; port < 8; port++) begin
      check_equal($sformatf("RX_DROPS[%0d] in the last reply", port), status.rx_drops[port], 0);
      check_equal($sformatf("TX_FRAMES[%0d] in the last reply", port), status.tx_frames[port], expected[port]);
      check_equal($sformatf("TX_ABORTS[%0d] in the last reply", port), status.tx_aborts[port], 0);
    end
  endfunction

  task automatic test_write_full_ring_insert();
    int centres[4] = '{21820, 22315, 23554, 24852};
    int landings[$];
    bytes_t records;
    bytes_t write;
    bytes_t restore;
    longint first_landed[$];
    longint second_landed[$];
    status_t status;
    longint frame_end;
    longint ready;
    longint lead;
    longint last;
    longint start;
    longint seen;
    longint key;
    int point;
    int phase;
    string cycle_name;

    // landings of the first record in its cycle
    if (full_sweep) begin
      foreach (centres[index]) begin
        for (int step = -2; step <= 2; step++) begin
          landings.push_back(centres[index] + step);
        end
      end
    end else begin
      foreach (centres[index]) begin
        landings.push_back(centres[index]);
      end
    end
    frame_tools::add_record(write, KIND_ENTRY, 0, 1, full_ring_entry(1, 1));
    frame_tools::add_record(write, KIND_ENTRY, 0, 4, full_ring_entry(4, 1));
    frame_tools::add_record(restore, KIND_ENTRY, 0, 1, full_ring_entry(1, 0));
    frame_tools::add_record(restore, KIND_ENTRY, 0, 4, full_ring_entry(4, 0));
    power_up();
    record_table_writes = 1'b1;
    calibrate_writes(FULL_RING_WRITE_PORT);

    // table and the start
    records.delete();
    full_ring_table(records);
    send_config(0, records, 0, frame_end);
    wait_cycles(APPLY_CYCLES + RECORD_CYCLES * records.size() / 12);
    ready = local_at($realtime);
    lead = 1;
    while ((lead - 1) * FULL_RING_CYCLE + FULL_RING_STORE_AT < ready) begin
      lead++;
    end

    // Cycle lead is the reference. Point n writes in cycle lead + 1 + 3 n,
    // and entries 1 and 4 have their ports in the two cycles after it.
    last = lead + 1 + 3 * landings.size();
    for (longint cycle = lead; cycle <= last; cycle++) begin
      phase = int'((cycle - lead + 2) % 3);
      for (int entry = 0; entry < FULL_RING_ENTRIES; entry++) begin
        full_ring_present[cycle * FULL_RING_ENTRIES + entry] = (entry != 1 && entry != 4) || cycle == lead
                                                               || (phase != 0 && cycle != last);
      end
    end

    for (longint cycle = lead - 1; cycle <= last; cycle++) begin
      start = cycle * FULL_RING_CYCLE;
      phase = int'((cycle - lead + 2) % 3);
      point = (cycle > lead && cycle < last && phase == 0) ? int'((cycle - lead - 1) / 3) : -1;
      if (cycle == lead || (cycle > lead && phase == 2)) begin
        wait_local(start + FULL_RING_RESTORE_AT);
        send_config(0, restore, 0, frame_end);
      end
      if (cycle < last) begin
        full_ring_store(cycle + 1, start + FULL_RING_STORE_AT, (point >= 0) ? FULL_RING_WRITE_PORT : -1);
      end

      // The frame for entry 7 on the writing port follows the write
      if (point >= 0) begin
        wait_local(start + landings[point] - FULL_RING_PLACE_LEAD);
        place_write(FULL_RING_WRITE_PORT, write, 1, start + landings[point], seen);
        wait_cycles(3 * RECORD_CYCLES);
        first_landed.push_back(seen);
        second_landed.push_back((seen < 0) ? -1 : table_write_at(4, seen + 1));
        key = (cycle + 1) * FULL_RING_ENTRIES + 7;
        void'(queue_bytes(FULL_RING_WRITE_PORT, full_ring_frames[key]));
      end
      if (cycle == last) begin
        wait_local(start + FULL_RING_REQUEST_AT);
        records.delete();
        send_config(0, records, 1, frame_end);
      end
    end
    take_reply(0, FULL_RING_CYCLE, status, FULL_RING_STATUS_PORT);

    // at the pads
    for (longint cycle = lead; cycle <= last; cycle++) begin
      start = cycle * FULL_RING_CYCLE;
      phase = int'((cycle - lead + 2) % 3);
      point = int'((cycle - lead - 1) / 3);
      if (cycle == lead) begin
        cycle_name = "reference cycle";
      end else if (cycle == last) begin
        cycle_name = "last cycle";
      end else begin
        cycle_name = $sformatf("point %0d (records at S+%0d and S+%0d)", point + 1, first_landed[point] - start
                               + phase * FULL_RING_CYCLE, second_landed[point] - start + phase * FULL_RING_CYCLE);
        if (phase == 0) begin
          cycle_name = {cycle_name, ", cycle of the write"};
          if (first_landed[point] != start + landings[point]) begin
            fail($sformatf("%s: the first record reached the slot table at S+%0d, not at S+%0d", cycle_name,
                           first_landed[point] - start, landings[point]));
          end
          if (second_landed[point] != first_landed[point] + RECORD_CYCLES) begin
            fail($sformatf("%s: the second record reached the slot table %0d cycles after the first, not %0d",
                           cycle_name, second_landed[point] - first_landed[point], RECORD_CYCLES));
          end
        end else begin
          cycle_name = {cycle_name, $sformatf(", cycle %0d after the write", phase)};
        end
      end
      full_ring_judge(cycle_name, cycle, cycle == lead);
    end
    full_ring_counts(status, lead, last);
  endtask

  // Eight writes at once into a full ring
  //
  // The table of the full-ring insertions with entries 0 to 7 all empty, so
  // the engine holds entry 8 of the next twelve cycles, each with entries 0
  // to 7 passed over ahead of it. Eight configuration frames, one on each
  // port, end on one ref_clk edge or 1 or 20 periods apart in turn from a
  // given port, and the frame on port p gives entry p its port. They are
  // served one at a time, so the writes land in an order and at times that
  // vary from point to point, each marked on entries of the full ring.
  // Every entry of the next two cycles must load on time, and the frame
  // stored for it in the cycle before must leave whole in its window.
  //
  // As in the full-ring insertions, the first cycle has every entry and is
  // the reference. After entry 8's load in it, and in the second cycle
  // after each arrival, a request sets entries 0 to 7 empty again. The
  // engine keeps the copies that it has read for a cycle and a little more,
  // so each point takes four cycles: the arrival, two cycles with every
  // entry and one with none.
  //
  // The request before a point goes to the port ahead of its first port,
  // so that the round robin also begins there when the frames end together.
  // Frames 20 periods apart come slower than the engine serves them.
  localparam int EIGHT_ARRIVAL_AT = 22000;
  localparam int EIGHT_CLEAR_AT = 21600;
  localparam int EIGHT_REQUEST_AT = 1000;
  localparam int EIGHT_POINT_CYCLES = 4;

  // Points: ref_clk edges from EIGHT_ARRIVAL_AT to the start of the first
  // frame, edges between the starts of two frames, and the first port
  int eight_offsets[$];
  int eight_staggers[$];
  int eight_firsts[$];

  function automatic void eight_point(int offset, int stagger, int first);
    eight_offsets.push_back(offset);
    eight_staggers.push_back(stagger);
    eight_firsts.push_back(first);
  endfunction

  task automatic test_write_full_ring_eight();
    bytes_t records;
    bytes_t clear;
    bytes_t requests[8];
    line_frame items[8];
    longint landed[8];
    string orders[$];
    status_t status;
    realtime base;
    longint frame_end;
    longint ready;
    longint lead;
    longint last;
    longint start;
    longint from;
    int points;
    int point;
    int next;
    int phase;
    int written;
    int earliest;
    bit placed[8];
    string order;
    string cycle_name;

    if (full_sweep) begin
      for (int first = 0; first < 8; first++) begin
        eight_point(first, 0, first);
        eight_point(first, 1, first);
        eight_point(first, 20, first);
      end
    end else begin
      eight_point(0, 0, 3);
      eight_point(3, 1, 5);
      eight_point(6, 20, 2);
    end
    points = eight_offsets.size();
    for (int entry = 0; entry < FULL_RING_ENTRIES; entry++) begin
      frame_tools::add_record(clear, KIND_ENTRY, 0, entry, full_ring_entry(entry, 0));
      records.delete();
      frame_tools::add_record(records, KIND_ENTRY, 0, entry, full_ring_entry(entry, 1));
      requests[entry] = frame_tools::config_frame(records, 0, REQUEST_SA);
    end
    power_up();
    record_table_writes = 1'b1;

    // table and the start
    records.delete();
    full_ring_table(records);
    send_config(0, records, 0, frame_end);
    wait_cycles(APPLY_CYCLES + RECORD_CYCLES * records.size() / 12);
    ready = local_at($realtime);
    lead = 1;
    while ((lead - 1) * FULL_RING_CYCLE + FULL_RING_STORE_AT < ready) begin
      lead++;
    end

    // Cycle lead is the reference, point n's frames arrive in cycle lead +
    // 2 + 4 n, and the last cycle takes the counts
    last = lead + 1 + EIGHT_POINT_CYCLES * points;
    for (longint cycle = lead; cycle <= last; cycle++) begin
      phase = int'((cycle - lead + 2) % EIGHT_POINT_CYCLES);
      for (int entry = 0; entry < FULL_RING_ENTRIES; entry++) begin
        full_ring_present[cycle * FULL_RING_ENTRIES + entry] = cycle == lead || phase == 1 || phase == 2;
      end
    end

    for (longint cycle = lead - 1; cycle <= last; cycle++) begin
      start = cycle * FULL_RING_CYCLE;
      phase = int'((cycle - lead + 2) % EIGHT_POINT_CYCLES);
      point = (cycle > lead && cycle < last && phase == 0) ? int'((cycle - lead - 2) / EIGHT_POINT_CYCLES) : -1;
      if (cycle >= lead && phase == 2) begin
        next = (cycle == lead) ? 0 : int'((cycle - lead - 2) / EIGHT_POINT_CYCLES) + 1;
        wait_local(start + EIGHT_CLEAR_AT);
        send_config((next < points) ? (eight_firsts[next] + 7) % 8 : 0, clear, 0, frame_end);
      end
      if (point < 0 && cycle < last) begin
        full_ring_store(cycle + 1, start + FULL_RING_STORE_AT, -1);
      end

      // the eight frames, then the next cycle's frames once every write has landed
      if (point >= 0) begin
        wait_local(start + EIGHT_ARRIVAL_AT - 100);
        @(posedge ref_clk);
        base = ref_edge + (4 + eight_offsets[point]) * REF_PERIOD_NS;
        from = local_at($realtime);
        table_writes.delete();
        for (int turn = 0; turn < 8; turn++) begin
          items[(eight_firsts[point] + turn) % 8] = new();
          items[(eight_firsts[point] + turn) % 8].data = requests[(eight_firsts[point] + turn) % 8];
          fork
            automatic int port = (eight_firsts[point] + turn) % 8;
            automatic line_frame item = items[(eight_firsts[point] + turn) % 8];
            automatic realtime at = base + turn * eight_staggers[point] * REF_PERIOD_NS;
            queue_at_edge(port, item, at);
          join_none
        end
        for (int port = 0; port < 8; port++) begin
          wait_item(items[port]);
        end
        written = 0;
        for (int wait_cycle = 0; wait_cycle < APPLY_CYCLES && written < 8; wait_cycle++) begin
          @(posedge core_clk);
          written = 0;
          for (int entry = 0; entry < FULL_RING_ENTRIES; entry++) begin
            landed[entry] = table_write_at(entry, from);
            written += (landed[entry] >= 0);
          end
        end

        // entries in the order of their writes
        order = "";
        placed = '{default: 1'b0};
        for (int turn = 0; turn < 8; turn++) begin
          earliest = -1;
          for (int entry = 0; entry < FULL_RING_ENTRIES; entry++) begin
            if (!placed[entry] && landed[entry] >= 0 && (earliest < 0 || landed[entry] < landed[earliest])) begin
              earliest = entry;
            end
          end
          if (earliest >= 0) begin
            placed[earliest] = 1'b1;
            order = {order, choice(turn == 0, "", ", "), $sformatf("%0d at S+%0d", earliest, landed[earliest] - start)};
          end
        end
        orders.push_back(order);
        if (written < 8) begin
          fail($sformatf("point %0d: only %0d of the eight writes reached the slot table within %0d cycles", point + 1,
                         written, APPLY_CYCLES));
        end
        full_ring_store(cycle + 1, local_at($realtime), -1);
      end
      if (cycle == last) begin
        wait_local(start + EIGHT_REQUEST_AT);
        records.delete();
        send_config(0, records, 1, frame_end);
      end
    end
    take_reply(0, 2 * FULL_RING_CYCLE, status, FULL_RING_STATUS_PORT);

    // at the pads
    for (longint cycle = lead; cycle <= last; cycle++) begin
      phase = int'((cycle - lead + 2) % EIGHT_POINT_CYCLES);
      point = int'((cycle - lead - 2) / EIGHT_POINT_CYCLES);
      if (cycle == lead) begin
        cycle_name = "reference cycle";
      end else if (cycle == lead + 1 || cycle == last) begin
        cycle_name = choice(cycle == last, "last cycle", "cycle after the reference");
      end else begin
        cycle_name = $sformatf("point %0d (frames from port %0d, %0d ref_clk periods apart, entries written %s)",
                               point + 1, eight_firsts[point], eight_staggers[point], orders[point]);
        cycle_name = {cycle_name, choice(phase == 0, ", cycle of the writes",
                                         $sformatf(", cycle %0d after the writes", phase))};
      end
      full_ring_judge(cycle_name, cycle, cycle == lead);
    end
    full_ring_counts(status, lead, last);
  endtask

  // A second record behind a write marked on several entries
  //
  // Entry 1 sends a 104-byte frame from port 1 to port 2 at S+2000, and
  // entries 0 and 2 (from ports 5 and 3, at S+500 and S+2100) have an empty
  // mask. Entry 3 is the status window of port 6 at S+9000 and the last
  // entry, so the engine holds entries 1 and 3 of the next cycles, each
  // entry 1 with entry 0 passed over ahead of it. In a point one frame on
  // port 6 gives entry 0 port 7 and then entry 2 port 4, all three copies.
  // Entry 0 is read once more for the later cycles in the ring, and the
  // second record must still land 11 cycles after the first, here 15 or 12
  // cycles before entry 2 opens and so in time for this cycle's load. Port
  // 3's 90-byte frame, stored in the cycle before, must then leave port 4
  // whole by its estimated start.
  //
  // Some points put windows of port 7 between entry 2 and the status window,
  // so that fewer later cycles fit in the ring, down to none. Others leave
  // entry 1 empty too, so that the ring holds the status window of the next
  // twelve cycles, each with entry 0 passed over ahead of it. Each table
  // starts from a core reset, which keeps the slot table, and ends with a
  // reply. The first cycle of the run gives entries 0 and 2 their ports
  // and is the reference for the rise of TX_EN. After it and after each
  // point a request sets entries 0 and 2 empty again, and the engine keeps
  // up to three cycles of them in place, so points are four cycles apart.
  localparam int PACE_CYCLE = 20000;
  localparam int PACE_OPEN_0 = 500;
  localparam int PACE_LENGTH_0 = 1500;
  localparam int PACE_OPEN_1 = 2000;
  localparam int PACE_OPEN_2 = 2100;
  localparam int PACE_FRAME_1 = 104;
  localparam int PACE_FRAME_2 = 90;
  localparam int PACE_SPARE = 300;
  localparam int PACE_FILL_OPEN = 5000;
  localparam int PACE_FILL_SPACING = 100;
  localparam int PACE_FILL_LENGTH = 50;
  localparam int PACE_STATUS_OPEN = 9000;
  localparam int PACE_STATUS_LENGTH = 1400;
  localparam int PACE_PORT = 6;
  localparam int PACE_STORE_AT = 12000;
  localparam int PACE_RESTORE_AT = 12500;
  localparam int PACE_REQUEST_AT = 11000;
  localparam int PACE_PLACE_LEAD = 1500;
  localparam int PACE_POINT_CYCLES = 4;

  // frames of entries 1 and 2 by cycle
  bytes_t pace_frames_1[longint];
  bytes_t pace_frames_2[longint];

  function automatic int pace_length(int entry);
    return wire_cycles((entry == 1) ? PACE_FRAME_1 : PACE_FRAME_2) + PACE_SPARE;
  endfunction

  function automatic logic [63:0] pace_entry(int entry, bit present);
    case (entry)
      0: return frame_tools::slot_entry(PACE_OPEN_0, PACE_LENGTH_0, 5, present ? 8'h80 : 8'h00, 0, 1);
      1: return frame_tools::slot_entry(PACE_OPEN_1, pace_length(1), 1, present ? 8'h04 : 8'h00, 0, 1);
      default: return frame_tools::slot_entry(PACE_OPEN_2, pace_length(2), 3, present ? 8'h10 : 8'h00, 0, 1);
    endcase
  endfunction

  // entries 0 to 2, the windows of port 7 behind them, the status window and the start
  function automatic void pace_table(ref bytes_t records, input int fills, input bit written, input bit lone);
    frame_tools::add_record(records, KIND_ENTRY, 0, 0, pace_entry(0, written));
    frame_tools::add_record(records, KIND_ENTRY, 0, 1, pace_entry(1, !lone));
    frame_tools::add_record(records, KIND_ENTRY, 0, 2, pace_entry(2, written));
    for (int fill = 0; fill < fills; fill++) begin
      add_entry(records, 3 + fill, PACE_FILL_OPEN + fill * PACE_FILL_SPACING, PACE_FILL_LENGTH, 7, 8'h80, 0, 1);
    end
    add_entry(records, 3 + fills, PACE_STATUS_OPEN, PACE_STATUS_LENGTH, 0, 8'(1 << PACE_PORT), 1, REPLY_ID);
    add_register(records, REG_CYCLE_LENGTH, PACE_CYCLE);
    add_register(records, REG_CONTROL, 1);
  endfunction

  // Bursts of the cycles from first to last other than the frames of
  // entries 1 and 2 in their windows and whole replies in the status window
  function automatic void pace_strays(string group_name, longint first, longint last);
    burst_t found[$];
    longint start;
    bit allowed;
    int open;
    for (longint cycle = first; cycle <= last; cycle++) begin
      start = cycle * PACE_CYCLE;
      for (int port = 0; port < 8; port++) begin
        bursts_between(port, edge_time(start), edge_time(start + PACE_CYCLE), found);
        foreach (found[index]) begin
          case (port)
            2: allowed = pace_frames_1.exists(cycle) && found[index].rise >= edge_time(start + PACE_OPEN_1)
                         && found[index].rise < edge_time(start + PACE_OPEN_1 + pace_length(1));
            4: allowed = pace_frames_2.exists(cycle) && found[index].rise >= edge_time(start + PACE_OPEN_2)
                         && found[index].rise < edge_time(start + PACE_OPEN_2 + pace_length(2));
            PACE_PORT: allowed = found[index].whole && is_reply(found[index].data)
                                 && found[index].rise >= edge_time(start + PACE_STATUS_OPEN)
                                 && found[index].rise < edge_time(start + PACE_STATUS_OPEN + PACE_STATUS_LENGTH);
            default: allowed = 1'b0;
          endcase
          if (!allowed) begin
            fail($sformatf("%s: port %0d sent %0d dibits from %s to %s, outside the window of any frame", group_name,
                           port, found[index].dibits.size(), at_local(found[index].rise, start),
                           at_local(found[index].fall, start)));
          end
        end
      end
    end
  endfunction

  task automatic test_write_pace_marks();
    int fills[$];
    bit lone[$];
    int landings[$];
    int short_fills[3] = '{0, 0, 2};
    int short_landings[3] = '{2074, 2077, 2077};
    int more_fills[5] = '{1, 2, 3, 5, 11};
    bytes_t records;
    bytes_t write;
    bytes_t restore;
    longint first_landed[$];
    longint second_landed[$];
    status_t status;
    real reference_1;
    real reference_2;
    real rise;
    longint frame_end;
    longint ready;
    longint lead;
    longint begin_cycle;
    longint end_cycle;
    longint start;
    longint seen;
    int first;
    int after;
    int group;
    int point;
    int sent_1;
    int sent_2;
    string point_name;
    string table_name;
    string text_1;
    string text_2;

    // points: windows of port 7, entry 1 empty, and the first record's landing
    if (full_sweep) begin
      for (int landing = 2070; landing <= 2077; landing++) begin
        fills.push_back(0);
        lone.push_back(0);
        landings.push_back(landing);
      end
      foreach (more_fills[index]) begin
        for (int landing = 2074; landing <= 2077; landing += 3) begin
          fills.push_back(more_fills[index]);
          lone.push_back(0);
          landings.push_back(landing);
        end
      end
      for (int landing = 2074; landing <= 2077; landing += 3) begin
        fills.push_back(0);
        lone.push_back(1);
        landings.push_back(landing);
      end
    end else begin
      foreach (short_fills[index]) begin
        fills.push_back(short_fills[index]);
        lone.push_back(0);
        landings.push_back(short_landings[index]);
      end
    end
    frame_tools::add_record(write, KIND_ENTRY, 0, 0, pace_entry(0, 1));
    frame_tools::add_record(write, KIND_ENTRY, 0, 2, pace_entry(2, 1));
    frame_tools::add_record(restore, KIND_ENTRY, 0, 0, pace_entry(0, 0));
    frame_tools::add_record(restore, KIND_ENTRY, 0, 2, pace_entry(2, 0));
    reference_1 = -1.0;
    reference_2 = -1.0;
    power_up();
    record_table_writes = 1'b1;
    calibrate_writes(PACE_PORT);

    first = 0;
    group = 0;
    while (first < fills.size()) begin
      after = first;
      while (after < fills.size() && fills[after] == fills[first] && lone[after] == lone[first]) begin
        after++;
      end
      pace_frames_1.delete();
      pace_frames_2.delete();
      if (first > 0) begin
        core_rst_n = 1'b0;
        repeat (40) @(posedge ref_clk);
        release_resets(1);
      end

      // table and the start, with entries 0 and 2 given their ports for the reference
      records.delete();
      pace_table(records, fills[first], first == 0, lone[first]);
      send_config(0, records, 0, frame_end);
      wait_cycles(APPLY_CYCLES + RECORD_CYCLES * records.size() / 12);
      ready = local_at($realtime);
      lead = 1;
      while ((lead - 1) * PACE_CYCLE + PACE_STORE_AT < ready) begin
        lead++;
      end
      begin_cycle = (first == 0) ? lead + PACE_POINT_CYCLES : lead;
      end_cycle = begin_cycle + PACE_POINT_CYCLES * (after - first - 1) + 2;

      // Cycle lead - 1 stores the frames of the reference or the first point
      for (longint cycle = lead - 1; cycle <= end_cycle; cycle++) begin
        start = cycle * PACE_CYCLE;
        point = (cycle >= begin_cycle && cycle < end_cycle - 1 && (cycle - begin_cycle) % PACE_POINT_CYCLES == 0)
                ? first + int'((cycle - begin_cycle) / PACE_POINT_CYCLES) : -1;
        if (point >= 0) begin
          wait_local(start + landings[point] - PACE_PLACE_LEAD);
          place_write(PACE_PORT, write, 0, start + landings[point], seen);
          wait_cycles(3 * RECORD_CYCLES);
          first_landed.push_back(seen);
          second_landed.push_back((seen < 0) ? -1 : table_write_at(2, seen + 1));
        end
        if ((first == 0 && cycle + 1 == lead)
            || (cycle + 1 >= begin_cycle && cycle + 1 < end_cycle - 1 && (cycle + 1 - begin_cycle) % PACE_POINT_CYCLES == 0)) begin
          wait_local(start + PACE_STORE_AT);
          if (!lone[first]) begin
            pace_frames_1[cycle + 1] = frame_tools::data_frame(1, 1, int'(cycle + 1) * 2, PACE_FRAME_1);
            void'(queue_bytes(1, pace_frames_1[cycle + 1]));
          end
          pace_frames_2[cycle + 1] = frame_tools::data_frame(3, 1, int'(cycle + 1) * 2 + 1, PACE_FRAME_2);
          void'(queue_bytes(3, pace_frames_2[cycle + 1]));
        end
        if (point >= 0 || (first == 0 && cycle == lead)) begin
          wait_local(start + PACE_RESTORE_AT);
          send_config(0, restore, 0, frame_end);
        end
        if (cycle == end_cycle - 1) begin
          wait_local(start + PACE_REQUEST_AT);
          records.delete();
          send_config(0, records, 1, frame_end);
        end
      end
      take_reply(group, 2 * PACE_CYCLE, status, PACE_PORT);

      // at the pads, the reference first
      table_name = lone[first] ? "entry 1 empty" : $sformatf("%0d windows of port 7", fills[first]);
      sent_1 = 0;
      sent_2 = 0;
      for (longint cycle = lead; cycle < end_cycle - 1; cycle++) begin
        start = cycle * PACE_CYCLE;
        if (!pace_frames_2.exists(cycle)) begin
          continue;
        end
        point = first + int'((cycle - begin_cycle) / PACE_POINT_CYCLES);
        if (cycle < begin_cycle) begin
          point_name = "reference cycle";
        end else begin
          point_name = $sformatf("point %0d (%s, records at S+%0d and S+%0d)", point + 1, table_name,
                                 first_landed[point] - start, second_landed[point] - start);
          if (first_landed[point] != start + landings[point]) begin
            fail($sformatf("%s: the first record reached the slot table at S+%0d, not at S+%0d", point_name,
                           first_landed[point] - start, landings[point]));
          end
          if (second_landed[point] != first_landed[point] + RECORD_CYCLES) begin
            fail($sformatf("%s: the second record reached the slot table %0d cycles after the first, not %0d",
                           point_name, second_landed[point] - first_landed[point], RECORD_CYCLES));
          end
        end
        text_1 = "port 2: no window";
        if (pace_frames_1.exists(cycle)) begin
          rise = window_rise(point_name, start, 2, PACE_OPEN_1, pace_length(1), pace_frames_1[cycle], text_1,
                             PACE_OPEN_1, PACE_OPEN_1 + pace_length(1));
          if (cycle < begin_cycle) begin
            reference_1 = rise;
          end else begin
            text_1 = {text_1, against_reference(point_name, 2, rise, reference_1)};
          end
          sent_1++;
        end
        rise = window_rise(point_name, start, 4, PACE_OPEN_2, pace_length(2), pace_frames_2[cycle], text_2, PACE_OPEN_2,
                           PACE_OPEN_2 + pace_length(2));
        if (cycle < begin_cycle) begin
          reference_2 = rise;
        end else begin
          text_2 = {text_2, against_reference(point_name, 4, rise, reference_2)};
        end
        $display("BENCH %s: entry 1 %s; entry 2 %s", point_name, text_1, text_2);
        sent_2++;
      end
      pace_strays(table_name, lead, end_cycle);

      // counts since the start of the table
      $display("BENCH reply, %s: RX_DROPS[1] %0d, RX_DROPS[3] %0d, TX_FRAMES[2] %0d, TX_FRAMES[4] %0d, TX_ABORTS[2] %0d, TX_ABORTS[4] %0d",
               table_name, status.rx_drops[1], status.rx_drops[3], status.tx_frames[2], status.tx_frames[4],
               status.tx_aborts[2], status.tx_aborts[4]);
      for (int port = 0; port < 8; port++) begin
        check_equal($sformatf("%s: RX_DROPS[%0d] in the reply", table_name, port), status.rx_drops[port], 0);
        check_equal($sformatf("%s: TX_FRAMES[%0d] in the reply", table_name, port), status.tx_frames[port],
                    (port == 2) ? sent_1 : ((port == 4) ? sent_2 : 0));
        check_equal($sformatf("%s: TX_ABORTS[%0d] in the reply", table_name, port), status.tx_aborts[port], 0);
      end
      first = after;
      group++;
    end
  endtask

  // Run selection and watchdog
  initial begin
    longint watchdog_us;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    full_sweep = $test$plusargs("sweep=full");
    watchdog_us = (full_sweep || test_name == "write_ring_slots") ? 4000 : 1500;
    case (test_name)
      "write_adds_destination": watchdog_us = full_sweep ? 20000 : 6000;
      "empty_copy_repair": watchdog_us = full_sweep ? 8000 : 3000;
      "write_same_value": watchdog_us = full_sweep ? 14000 : 3000;
      "write_one_copy": watchdog_us = full_sweep ? 16000 : 3000;
      "write_inserts_entry": watchdog_us = full_sweep ? 32000 : 5000;
      "write_ring_inserts": watchdog_us = full_sweep ? 20000 : 1500;
      "write_full_ring_insert": watchdog_us = full_sweep ? 30000 : 8000;
      "write_full_ring_eight": watchdog_us = full_sweep ? 35000 : 6000;
      "write_pace_marks": watchdog_us = full_sweep ? 20000 : 6000;
      default: ;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
        $display("BENCH FAIL %0d errors", error_count);
        $finish;
      end
    join_none
    $display("BENCH test %s, %s, core_clk %0.3f ns", test_name, full_sweep ? "full sweep" : "short sweep",
             core_period_ns);
    case (test_name)
      "reload_waiting_frame": test_reload_waiting_frame();
      "stop_waiting_frame": test_stop_waiting_frame();
      "cut_multicast_sending": test_cut_multicast_sending();
      "cut_multicast_waiting": test_cut_multicast_waiting();
      "rx_er_preamble": test_rx_er_preamble();
      "table_write_reset": test_table_write_reset();
      "empty_mask_run": test_empty_mask_run();
      "write_read_ahead": test_write_read_ahead();
      "write_ring_slots": test_write_ring_slots();
      "write_adds_destination": test_write_adds_destination();
      "empty_copy_repair": test_empty_copy_repair();
      "write_same_value": test_write_same_value();
      "reply_behind_frame": test_reply_behind_frame();
      "write_after_start": test_write_after_start();
      "write_one_copy": test_write_one_copy();
      "write_inserts_entry": test_write_inserts_entry();
      "write_ring_inserts": test_write_ring_inserts();
      "write_full_ring_insert": test_write_full_ring_insert();
      "write_full_ring_eight": test_write_full_ring_eight();
      "write_pace_marks": test_write_pace_marks();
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
