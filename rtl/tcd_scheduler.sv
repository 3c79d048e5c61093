module tcd_scheduler #(
  parameter int ENGINES = 2
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic [9:0]  cycle_count,
  input  logic [7:0]  port_enable,

  input  logic [1:0]  symbol_valid,
  input  logic [2:0]  symbol_port [2],
  input  logic [9:0]  symbol_arrival [2],

  output logic [7:0]  write_count [8],

  output logic        dispatch_valid,
  output logic [1:0]  dispatch_engine,
  output logic [2:0]  dispatch_port,
  output logic [6:0]  dispatch_start,
  output logic [5:0]  dispatch_count,
  output logic        dispatch_early,
  output logic        dispatch_parity,

  output logic [7:0]  backward_read,
  output logic [7:0]  forward_read,
  output logic [6:0]  backward_slot [8],
  output logic [6:0]  forward_slot [8]
);
  // Window events are handled in the cycle in which the bank presents the input write, four cycles
  // after the arrival edge. The deadline therefore falls in the cycle whose count is the first
  // arrival time plus 406, which handles the symbols that arrived up to 401 cycles after the first.
  localparam logic [9:0] DEADLINE = 10'd406;

  // The branch-metric unit judges a symbol by the enable of the cycle after its arrival edge. Seen
  // four cycles late, a falling enable comes after the port's last accepted write and before the
  // first write of a symbol accepted once the enable rises again.
  localparam int ENABLE_DELAY = 4;

  // A falling enable closes up to two windows while a full window can still wait, and a fabric
  // reset shortly after a re-enable closes one more. The interface's rules for software bound the
  // falls, and four entries hold the worst case that they allow.
  localparam int READY_DEPTH = 4;

  logic       write_valid [8];
  logic [9:0] write_deadline [8];

  // Open windows of each port, the older first, and windows ready for dispatch, the next first.
  // The newer open window always starts 32 symbols after the older one, so only the older start
  // is kept.
  logic       open_valid [8][2];
  logic [6:0] open_start [8];
  logic [9:0] open_deadline [8][2];
  logic       ready_valid [8][READY_DEPTH];
  logic [6:0] ready_start [8][READY_DEPTH];
  logic [5:0] ready_count [8][READY_DEPTH];
  logic       ready_early [8][READY_DEPTH];

  logic [7:0] enable_delay [ENABLE_DELAY];
  logic [7:0] port_close;

  logic [5:0] engine_busy [ENGINES][2];

  // Registered forms of the dispatch conditions, loaded with the values that the windows and
  // reservations take at the same edge, so that the dispatch choice starts from flip-flops.
  logic [7:0] port_ready;
  logic       engine_held [ENGINES];

  // bank read passes of each port
  logic       backward_active [8];
  logic [7:0] handover;
  logic [6:0] backward_tau [8];
  logic [6:0] backward_pointer [8];
  logic [5:0] backward_count [8];
  logic       forward_active [8];
  logic [5:0] forward_step [8];
  logic [6:0] forward_pointer [8];
  logic [5:0] forward_count [8];

  // write events, in the cycle in which the bank presents the input write
  logic       lane_valid [2];
  logic [2:0] lane_port [2];
  logic [9:0] lane_deadline [2];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (core_reset)
        lane_valid[lane] <= 1'b0;
      else
        lane_valid[lane] <= symbol_valid[lane];
      lane_port[lane] <= symbol_port[lane];
      lane_deadline[lane] <= symbol_arrival[lane] + DEADLINE;
    end
  end

  always_comb begin
    for (int port = 0; port < 8; port++) begin
      write_valid[port] = (lane_valid[0] && lane_port[0] == 3'(port)) || (lane_valid[1] && lane_port[1] == 3'(port));
      write_deadline[port] = (lane_valid[1] && lane_port[1] == 3'(port)) ? lane_deadline[1] : lane_deadline[0];
    end
  end

  // port enable as the bank unit saw it, delayed past its last write
  always_ff @(posedge clk) begin
    enable_delay[0] <= core_reset ? 8'b0 : port_enable;
    for (int stage = 1; stage < ENABLE_DELAY; stage++)
      enable_delay[stage] <= core_reset ? 8'b0 : enable_delay[stage-1];
  end

  logic [7:0] enable_last;
  always_ff @(posedge clk)
    enable_last <= core_reset ? 8'b0 : enable_delay[ENABLE_DELAY-1];

  assign port_close = enable_last & ~enable_delay[ENABLE_DELAY-1];

  // The scheduler keeps its own registered copy of the cycle counter, equal to it in every cycle,
  // because the counter's fanout spans the die and would otherwise start the dispatch choice late.
  logic [9:0] count;
  logic [9:0] count_next;

  assign count_next = core_reset ? 10'd0 : cycle_count + 10'd1;

  always_ff @(posedge clk)
    count <= count_next;

  // dispatch choice for this cycle, one-hot so that each port's loads are driven by a single gate
  logic       parity;
  logic       bank_phase;
  logic [7:0] candidate;
  logic [7:0] chosen;
  logic       choose_valid;
  logic [2:0] choose_port;
  logic [1:0] choose_engine;

  assign parity = count[0];
  assign bank_phase = count[1] ^ 1'b1;

  always_comb begin
    // a port's backward pass holds it for 116 cycles from its dispatch
    for (int port = 0; port < 8; port++)
      candidate[port] = port_ready[port]
                        && (!backward_active[port] || handover[port])
                        && !engine_held[port % ENGINES];

    // lowest port first
    for (int port = 0; port < 8; port++)
      chosen[port] = candidate[port] && !(|(candidate & ((8'd1 << port) - 8'd1)));
    choose_valid = |candidate;

    // every pass runs in its port's forward engine
    choose_port = 3'd0;
    choose_engine = 2'd0;
    for (int port = 0; port < 8; port++) begin
      choose_port |= {3{chosen[port]}} & 3'(port);
      choose_engine |= {2{chosen[port]}} & 2'(port % ENGINES);
    end
  end

  // windows of each port
  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      logic       valid [2];
      logic [6:0] start;
      logic [9:0] deadline [2];
      logic       queued [READY_DEPTH];
      logic [6:0] queued_start [READY_DEPTH];
      logic [5:0] queued_count [READY_DEPTH];
      logic       queued_early [READY_DEPTH];
      logic [7:0] count_after;
      logic       close [2];
      logic       full;
      logic [6:0] held;
      logic       lost;

      for (int index = 0; index < 2; index++) begin
        valid[index] = open_valid[port][index];
        deadline[index] = open_deadline[port][index];
      end
      for (int entry = 0; entry < READY_DEPTH; entry++) begin
        queued[entry] = ready_valid[port][entry];
        queued_start[entry] = ready_start[port][entry];
        queued_count[entry] = ready_count[port][entry];
        queued_early[entry] = ready_early[port][entry];
      end
      start = open_start[port];
      count_after = write_count[port] + 8'(write_valid[port]);
      held = write_count[port][6:0] - start;

      // a symbol opens a window unless the newest open window holds fewer than 32
      if (write_valid[port]) begin
        if (!valid[0]) begin
          valid[0] = 1'b1;
          start = write_count[port][6:0];
          deadline[0] = write_deadline[port];
        end else if (!valid[1] && held >= 7'd32) begin
          valid[1] = 1'b1;
          deadline[1] = write_deadline[port];
        end
      end

      // the dispatched window leaves the queue
      if (chosen[port]) begin
        for (int entry = 0; entry < READY_DEPTH - 1; entry++) begin
          queued[entry] = queued[entry+1];
          queued_start[entry] = queued_start[entry+1];
          queued_count[entry] = queued_count[entry+1];
          queued_early[entry] = queued_early[entry+1];
        end
        queued[READY_DEPTH-1] = 1'b0;
      end

      // close on the 56th symbol, the deadline or a falling enable, the older window first
      held = count_after[6:0] - start;
      full = valid[0] && held == 7'd56;
      close[0] = valid[0] && (full || deadline[0] == count || port_close[port]);
      close[1] = valid[1] && (deadline[1] == count || port_close[port]);
      lost = 1'b0;
      for (int index = 0; index < 2; index++)
        if (close[index]) begin
          logic [6:0] closed_start;
          logic [5:0] closed_count;
          logic       placed;
          closed_start = index == 0 ? start : start + 7'd32;
          closed_count = index == 0 ? 6'(held) : 6'(held - 7'd32);
          placed = 1'b0;
          for (int entry = 0; entry < READY_DEPTH; entry++)
            if (!placed && !queued[entry]) begin
              queued[entry] = 1'b1;
              queued_start[entry] = closed_start;
              queued_count[entry] = closed_count;
              queued_early[entry] = !(index == 0 && full);
              placed = 1'b1;
            end
          lost |= !placed;
        end
      if (close[1])
        valid[1] = 1'b0;
      if (close[0]) begin
        valid[0] = valid[1];
        start = start + 7'd32;
        deadline[0] = deadline[1];
        valid[1] = 1'b0;
      end

      if (core_reset) begin
        valid[0] = 1'b0;
        valid[1] = 1'b0;
        for (int entry = 0; entry < READY_DEPTH; entry++)
          queued[entry] = 1'b0;
        count_after = 8'd0;
      end

      for (int index = 0; index < 2; index++) begin
        open_valid[port][index] <= valid[index];
        open_deadline[port][index] <= deadline[index];
      end
      for (int entry = 0; entry < READY_DEPTH; entry++) begin
        ready_valid[port][entry] <= queued[entry];
        ready_start[port][entry] <= queued_start[entry];
        ready_count[port][entry] <= queued_count[entry];
        ready_early[port][entry] <= queued_early[entry];
      end
      open_start[port] <= start;
      write_count[port] <= count_after;
      port_ready[port] <= queued[0] && !queued_start[0][0] == !count_next[1];

      if (!core_reset)
        assert (!lost) else $error("tcd_scheduler: port %0d closed a window with its ready queue full", port);
    end
  end

  // dispatch, the engines derive every later step from this cycle
  logic [6:0] chosen_start;
  logic [5:0] chosen_count;
  logic       chosen_early;

  always_comb begin
    chosen_start = 7'd0;
    chosen_count = 6'd0;
    chosen_early = 1'b0;
    for (int port = 0; port < 8; port++) begin
      chosen_start |= {7{chosen[port]}} & ready_start[port][0];
      chosen_count |= {6{chosen[port]}} & ready_count[port][0];
      chosen_early |= chosen[port] && ready_early[port][0];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      dispatch_valid <= 1'b0;
    else
      dispatch_valid <= choose_valid;
    dispatch_engine <= choose_engine;
    dispatch_port <= choose_port;
    dispatch_start <= chosen_start;
    dispatch_count <= chosen_count;
    dispatch_early <= chosen_early;
    dispatch_parity <= parity;
  end

  // reservations: a lane with its forward slot for 64 cycles
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      logic [5:0] busy [2];

      for (int slot = 0; slot < 2; slot++) begin
        busy[slot] = engine_busy[engine][slot];
        if (core_reset)
          busy[slot] = 6'd0;
        else if (choose_valid && slot == 32'(parity) && engine == 32'(choose_engine))
          busy[slot] = 6'd63;
        else if (busy[slot] != 6'd0)
          busy[slot] = busy[slot] - 6'd1;
        engine_busy[engine][slot] <= busy[slot];
      end
      engine_held[engine] <= busy[count_next[0]] != 6'd0;
    end
  end

  // the registered dispatch conditions against the decoded ones
  always_ff @(posedge clk) begin
    if (!core_reset) begin
      for (int port = 0; port < 8; port++)
        assert (port_ready[port] == (ready_valid[port][0] && !ready_start[port][0][0] == bank_phase))
          else $error("tcd_scheduler: port %0d ready flag out of step with its queue", port);
      for (int engine = 0; engine < ENGINES; engine++)
        assert (engine_held[engine] == (engine_busy[engine][parity] != 6'd0))
          else $error("tcd_scheduler: engine %0d held flag out of step with its reservation", engine);
    end
  end

  // handover at tau 115, flagged a cycle ahead
  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++)
      handover[port] <= !core_reset && backward_active[port] && backward_tau[port] == 7'd114;
  end

  // Bank reads of each port: backward from the dispatch edge, forward 116 cycles later. The
  // requests are formed a cycle ahead and registered, so that they leave for the banks from
  // flip-flops. Each pass keeps the slot of its next read, which steps every two cycles.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (core_reset) begin
        backward_active[port] <= 1'b0;
        forward_active[port] <= 1'b0;
        backward_read[port] <= 1'b0;
        forward_read[port] <= 1'b0;
      end else begin
        if (backward_active[port]) begin
          backward_tau[port] <= backward_tau[port] + 7'd1;
          if (handover[port])
            backward_active[port] <= 1'b0;
        end
        if (chosen[port]) begin
          backward_active[port] <= 1'b1;
          backward_tau[port] <= 7'd0;
        end
        if (forward_active[port]) begin
          forward_step[port] <= forward_step[port] + 6'd1;
          if (forward_step[port] == 6'd62)
            forward_active[port] <= 1'b0;
        end
        if (handover[port]) begin
          forward_active[port] <= 1'b1;
          forward_step[port] <= 6'd0;
        end

        // a read in every even cycle of a pass, skipping the symbols that the window lacks
        if (chosen[port])
          backward_read[port] <= ready_count[port][0] >= 6'd56;
        else
          backward_read[port] <= backward_active[port] && backward_tau[port][0] && backward_tau[port] <= 7'd107
                                 && 6'd54 - backward_tau[port][6:1] < backward_count[port];
        if (handover[port])
          forward_read[port] <= backward_count[port] != 6'd0;
        else
          forward_read[port] <= forward_active[port] && forward_step[port][0]
                                && 6'(forward_step[port][5:1]) + 6'd1 < forward_count[port];
      end

      if (chosen[port]) begin
        backward_pointer[port] <= ready_start[port][0] + 7'd55;
        backward_count[port] <= ready_count[port][0];
      end else if (backward_active[port] && backward_tau[port][0]) begin
        backward_pointer[port] <= backward_pointer[port] - 7'd1;
      end

      // by now the backward pointer is two slots below the window's first slot
      if (handover[port]) begin
        forward_pointer[port] <= backward_pointer[port] + 7'd2;
        forward_count[port] <= backward_count[port] > 6'd32 ? 6'd32 : backward_count[port];
      end else if (forward_active[port] && forward_step[port][0]) begin
        forward_pointer[port] <= forward_pointer[port] + 7'd1;
      end
    end
  end

  assign backward_slot = backward_pointer;
  assign forward_slot = forward_pointer;
endmodule
