module tcd_ahb_regs #(
  parameter int ENGINES = 2,
  parameter int LATENCY = 704
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [7:0]  port_enable,

  input  logic        clk,
  input  logic        core_reset,
  input  logic [7:0]  symbol_accepted,
  input  logic [1:0]  symbol_dropped,
  input  logic [1:0]  decision_late,
  input  logic        slack_valid,
  input  logic [9:0]  slack_cycles
);

  localparam logic [31:0] IDENTITY = 32'h5443_4401;
  localparam logic [31:0] CONFIGURATION = {6'd0, 10'(LATENCY), 8'd0, 4'd8, 4'(ENGINES)};

  // An operation names the core registers that a request acts on, one bit
  // each in the bit order of CLEAR: a single register for a read, the clear
  // mask for a write.
  localparam int OPERATION_BITS = 11;
  localparam int SLACK_BIT = 10;
  localparam int LATE_BIT = 9;
  localparam int DROPPED_BIT = 8;

  logic        core_reset_seen;
  logic [1:0]  request;
  logic [1:0]  request_seen;
  logic [1:0]  acknowledge;
  logic [1:0]  acknowledge_seen;

  logic [OPERATION_BITS-1:0] operation;
  logic                      operation_write;
  logic [31:0]               held_data;

  // address phase decode
  logic        transfer;
  logic        word_access;
  logic        in_map;
  logic [4:0]  word;
  logic [OPERATION_BITS-1:0] counter_select;
  logic        core_access;
  logic        address_error;
  logic        address_core;

  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word_access = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;
  assign in_map = ahb_haddr[11:7] == 5'd0;
  assign word = ahb_haddr[6:2];

  assign counter_select[7:0] = word[4:3] == 2'b01 ? 8'd1 << word[2:0] : 8'd0;
  assign counter_select[DROPPED_BIT] = word == 5'd16;
  assign counter_select[LATE_BIT] = word == 5'd17;
  assign counter_select[SLACK_BIT] = word == 5'd18;

  assign core_access = in_map && (ahb_hwrite ? word == 5'd4 : |counter_select);
  assign address_error = transfer && (!word_access || core_access && core_reset_seen);
  assign address_core = transfer && word_access && core_access && !core_reset_seen;

  // read data selects
  logic select_identity;
  logic select_configuration;
  logic select_enable;
  logic select_status;
  logic select_counter;
  logic write_enable;
  logic fabric_read;

  assign fabric_read = transfer && word_access && in_map && !ahb_hwrite;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      select_identity <= 1'b0;
      select_configuration <= 1'b0;
      select_enable <= 1'b0;
      select_status <= 1'b0;
      select_counter <= 1'b0;
    end else if (ahb_hready) begin
      select_identity <= fabric_read && word == 5'd0;
      select_configuration <= fabric_read && word == 5'd1;
      select_enable <= fabric_read && word == 5'd2;
      select_status <= fabric_read && word == 5'd3;
      select_counter <= fabric_read && |counter_select;
    end
  end

  // port enables
  always_ff @(posedge hclk) begin
    if (!hresetn)
      write_enable <= 1'b0;
    else
      write_enable <= transfer && word_access && in_map && ahb_hwrite && word == 5'd2;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      port_enable <= '0;
    else if (write_enable)
      port_enable <= ahb_hwdata[7:0];
  end

  // core access state
  logic core_pending;
  logic core_write;
  logic core_requested;
  logic channel;
  logic next_channel;
  logic [1:0] channel_idle;
  logic reset_held;
  logic start;
  logic answered;
  logic refused;
  logic pending_error;
  logic pending_done;
  logic [31:0] read_data;

  assign channel_idle = ~request & ~acknowledge_seen;
  assign next_channel = channel_idle[!channel] ? !channel : channel;
  assign start = hresetn && channel_idle[next_channel]
                 && (address_core && !ahb_hwrite || core_pending && !core_requested && !core_reset_seen);
  assign answered = core_pending && core_requested && acknowledge_seen[channel];

  // A requested CLEAR gets the response that the core gave with its
  // acknowledge, because only the core knows whether it applied the clear.
  // CORE_RESET reaches hclk later than the core leaves a short reset, so it
  // can rise while a clear that the core applied after the reset is pending.
  assign pending_error = core_pending && (core_write && core_requested ? answered && refused : core_reset_seen);
  assign pending_done = answered && !pending_error;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      core_pending <= 1'b0;
      core_requested <= 1'b0;
    end else if (address_core) begin
      core_pending <= 1'b1;
      core_requested <= start;
    end else if (pending_error || pending_done) begin
      core_pending <= 1'b0;
      core_requested <= 1'b0;
    end else if (start) begin
      core_requested <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (address_core)
      core_write <= ahb_hwrite;
  end

  // A write's mask is taken from the data phase until its request rises,
  // and a read's register at its address phase.
  always_ff @(posedge hclk) begin
    if (address_core && !ahb_hwrite) begin
      operation <= counter_select;
      operation_write <= 1'b0;
    end else if (core_pending && !core_requested && core_write) begin
      operation <= ahb_hwdata[OPERATION_BITS-1:0];
      operation_write <= 1'b1;
    end
  end

  // Requests take turns on two four-phase channels, so that an access
  // does not wait for the previous access's channel to return to zero.
  always_ff @(posedge hclk) begin
    if (!hresetn)
      channel <= 1'b0;
    else if (start)
      channel <= next_channel;
  end

  always_ff @(posedge hclk) begin
    reset_held <= !hresetn;
  end

  // A request stays up through the first edge of a fabric reset, by which
  // time the core has answered it. Its acknowledge then never rises after
  // the request has fallen, where it would answer the next request early.
  for (genvar index = 0; index < 2; index++) begin : request_channel
    always_ff @(posedge hclk) begin
      if (start && next_channel == index)
        request[index] <= 1'b1;
      else if (acknowledge_seen[index] || !hresetn && reset_held)
        request[index] <= 1'b0;
    end
  end

  // response
  always_ff @(posedge hclk) begin
    if (!hresetn)
      ahb_hreadyout <= 1'b1;
    else if (address_error || address_core)
      ahb_hreadyout <= 1'b0;
    else if (ahb_hresp || pending_done)
      ahb_hreadyout <= 1'b1;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn)
      ahb_hresp <= 1'b0;
    else if (address_error || pending_error)
      ahb_hresp <= 1'b1;
    else if (ahb_hreadyout)
      ahb_hresp <= 1'b0;
  end

  always_ff @(posedge hclk) begin
    if (pending_done)
      read_data <= held_data;
  end

  // read data
  always_comb begin
    ahb_hrdata = '0;
    if (select_identity)
      ahb_hrdata = IDENTITY;
    if (select_configuration)
      ahb_hrdata = CONFIGURATION;
    if (select_enable)
      ahb_hrdata[7:0] = port_enable;
    if (select_status)
      ahb_hrdata[0] = core_reset_seen;
    if (select_counter)
      ahb_hrdata = read_data;
  end

  // synchronizers into hclk
  tcd_sync core_reset_sync (
    .clk(hclk),
    .d  (core_reset),
    .q  (core_reset_seen)
  );

  for (genvar index = 0; index < 2; index++) begin : acknowledge_channel
    tcd_sync acknowledge_sync (
      .clk(hclk),
      .d  (acknowledge[index]),
      .q  (acknowledge_seen[index])
    );
  end

  // synchronizers into clk
  for (genvar index = 0; index < 2; index++) begin : request_sync_channel
    tcd_sync request_sync (
      .clk(clk),
      .d  (request[index]),
      .q  (request_seen[index])
    );
  end

  // The acknowledge follows its request in every state, the core reset
  // included, so that every handshake returns to zero on its own.
  logic answer;

  always_ff @(posedge clk) begin
    acknowledge <= request_seen;
  end

  assign answer = |(request_seen & ~acknowledge);

  // a request answered in reset is refused
  always_ff @(posedge clk) begin
    if (answer)
      refused <= core_reset;
  end

  // counters
  logic [31:0] symbols [8];
  logic [31:0] dropped;
  logic [31:0] late;
  logic [9:0]  slack_min;
  logic [OPERATION_BITS-1:0] clear;

  assign clear = answer && operation_write ? operation : '0;

  for (genvar port = 0; port < 8; port++) begin : symbol_counter
    always_ff @(posedge clk) begin
      if (core_reset || clear[port])
        symbols[port] <= '0;
      else if (symbol_accepted[port])
        symbols[port] <= symbols[port] + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || clear[DROPPED_BIT])
      dropped <= '0;
    else
      dropped <= dropped + 32'(2'(symbol_dropped[0]) + 2'(symbol_dropped[1]));
  end

  always_ff @(posedge clk) begin
    if (core_reset || clear[LATE_BIT])
      late <= '0;
    else
      late <= late + 32'(2'(decision_late[0]) + 2'(decision_late[1]));
  end

  always_ff @(posedge clk) begin
    if (core_reset || clear[SLACK_BIT])
      slack_min <= 10'd1023;
    else if (slack_valid && slack_cycles < slack_min)
      slack_min <= slack_cycles;
  end

  // held data
  logic [31:0] counter_value [OPERATION_BITS];
  logic [31:0] selected;

  for (genvar port = 0; port < 8; port++) begin : symbol_value
    assign counter_value[port] = symbols[port];
  end

  assign counter_value[DROPPED_BIT] = dropped;
  assign counter_value[LATE_BIT] = late;
  assign counter_value[SLACK_BIT] = 32'(slack_min);

  always_comb begin
    selected = '0;
    for (int index = 0; index < OPERATION_BITS; index++)
      if (operation[index])
        selected |= counter_value[index];
  end

  always_ff @(posedge clk) begin
    if (answer)
      held_data <= selected;
  end

endmodule
