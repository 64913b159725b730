// Guardian with its window gate opened by the count alone (loads at count zero are lost)
module guardian #(
  parameter int TX_CLOSE_MARGIN = 10,
  parameter int CLOSED_HOLD = 4
) (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        rst_n,
  input  wire        time_load_valid,
  input  wire        close_all,
  input  wire        load,
  input  wire [15:0] load_left,
  output logic       window_open,
  output logic       window_id,
  output logic [1:0] tx_window
);

  logic [15:0] left;
  logic        tx_open;
  logic [2:0]  closed_count;
  logic        shown_open;
  logic        take_load;
  logic        window_enable;
  logic        window_clk;

  assign take_load = load && !close_all && !time_load_valid;

  // Window count and flags
  assign window_enable = (left != 16'd0);

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      left <= 16'd0;
      window_open <= 1'b0;
      tx_open <= 1'b0;
    end else if (close_all || time_load_valid) begin
      left <= 16'd0;
      window_open <= 1'b0;
      tx_open <= 1'b0;
    end else if (load) begin
      left <= load_left;
      window_open <= (load_left != 16'd0);
      tx_open <= (load_left > 16'(TX_CLOSE_MARGIN));
    end else begin
      if (left != 16'd0) begin
        left <= left - 16'd1;
      end
      window_open <= (left > 16'd1);
      tx_open <= (left > 16'(TX_CLOSE_MARGIN + 1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_id <= 1'b0;
    end else if (take_load) begin
      window_id <= !window_id;
    end
  end

  // Gray state toward the transmitter
  // The state follows the transmit flag one bit a cycle. A reload of an
  // open window shows the old window closed first, because open id0 and
  // open id1 differ in both bits. Every closed state is held for
  // CLOSED_HOLD cycles, longer than one reference clock period, so the
  // transmitter is sure to sample it.
  assign shown_open = tx_window[1] ^ tx_window[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_window <= 2'b00;
      closed_count <= 3'd0;
    end else if (shown_open) begin
      if (!tx_open || (tx_window[0] != window_id)) begin
        tx_window <= {tx_window[0], tx_window[0]};
        closed_count <= 3'd1;
      end
    end else if (closed_count != 3'(CLOSED_HOLD)) begin
      closed_count <= closed_count + 3'd1;
    end else if (tx_open) begin
      tx_window <= {!window_id, window_id};
    end
  end

endmodule
