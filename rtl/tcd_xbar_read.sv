module tcd_xbar_read #(
  parameter int ENGINES = 2
) (
  input  logic        clk,
  input  logic        core_reset,

  input  logic [63:0] bank_data [16],
  input  logic [15:0] bank_backward,
  input  logic [15:0] bank_forward,
  input  logic [15:0] bank_arrival,
  input  logic [15:0] bank_decision,

  input  logic [1:0][2:0]  backward_select [ENGINES],
  input  logic [2:0]  forward_select [ENGINES],
  output logic [1:0][37:0] backward_entry [ENGINES],
  output logic [63:0] forward_entry [ENGINES],

  output logic [7:0]  equalizer_arrival_valid,
  output logic [9:0]  equalizer_arrival [8],
  output logic [11:0] equalizer_decision [16]
);
  import tcd_pkg::*;

  // a backward unit needs only the relative metrics and the best subset
  localparam int BACKWARD_WIDTH = ENTRY_BEST_LSB + ENTRY_BEST_WIDTH;

  logic [37:0] port_backward [8];
  logic [63:0] port_forward [8];
  logic [7:0]  forward_loaded;

  // stage beside the banks, one backward and one forward entry per port
  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      forward_loaded[port] <= !core_reset && (bank_forward[2*port] || bank_forward[2*port+1]);
      if (bank_backward[2*port] || bank_backward[2*port+1])
        port_backward[port] <= bank_backward[2*port+1] ? bank_data[2*port+1][BACKWARD_WIDTH-1:0]
                                                       : bank_data[2*port][BACKWARD_WIDTH-1:0];
      if (bank_forward[2*port] || bank_forward[2*port+1])
        port_forward[port] <= bank_forward[2*port+1] ? bank_data[2*port+1] : bank_data[2*port];
    end
  end

  // A port has one arrival fetch in flight, so its arrival times share one register. A decision is
  // held in its bank's register, which the bank's next decision read reloads only after it is due.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (core_reset)
        equalizer_arrival_valid[port] <= 1'b0;
      else
        equalizer_arrival_valid[port] <= bank_arrival[2*port] || bank_arrival[2*port+1];
      if (bank_arrival[2*port] || bank_arrival[2*port+1])
        equalizer_arrival[port] <= bank_arrival[2*port+1] ? bank_data[2*port+1][ENTRY_TIME_LSB +: ENTRY_TIME_WIDTH]
                                                          : bank_data[2*port][ENTRY_TIME_LSB +: ENTRY_TIME_WIDTH];
    end
    for (int bank = 0; bank < 16; bank++)
      if (bank_decision[bank])
        equalizer_decision[bank] <= bank_data[bank][ENTRY_DECISION_LSB +: ENTRY_DECISION_WIDTH];
  end

  // stage beside each engine
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      for (int unit = 0; unit < 2; unit++) begin
        logic [37:0] selected;
        selected = '0;
        for (int port = 0; port < 8; port++)
          selected |= {38{backward_select[engine][unit] == 3'(port)}} & port_backward[port];
        backward_entry[engine][unit] <= selected;
      end
    end
  end

  // A forward unit serves only the ports whose number is its engine modulo ENGINES. Its two
  // passes read on opposite cycles, so at most one of its ports holds a fresh forward entry,
  // and that entry is taken without decoding the engine's port number.
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      logic [63:0] selected;
      selected = '0;
      for (int port = 0; port < 8; port++)
        if (port % ENGINES == engine)
          selected |= {64{forward_loaded[port]}} & port_forward[port];
      forward_entry[engine] <= selected;
    end
  end

  // a fresh forward entry belongs to the engine's current token
  always_ff @(posedge clk) begin
    if (!core_reset)
      for (int port = 0; port < 8; port++)
        assert (!forward_loaded[port] || forward_select[port % ENGINES] == 3'(port))
          else $error("tcd_xbar_read: forward entry of port %0d outside its engine's token", port);
  end
endmodule
