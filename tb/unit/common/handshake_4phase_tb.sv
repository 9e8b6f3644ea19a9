// Random requests through handshake_4phase across two unrelated clocks with resets of each side
`timescale 1ns / 1ps
module handshake_4phase_tb;
  import tb_support_pkg::*;

  int unsigned random_seed = 1;
  int          req_half_ps = 8138;
  int          ack_half_ps = 4069;
  int          jitter_ps = 300;
  int          phases = 80;
  int          ready_chance = 30;
  int          requester_resets = 1;
  int          acknowledger_resets = 1;

  logic req_clk = 1'b0;
  logic ack_clk = 1'b0;
  logic req_reset = 1'b1;
  logic ack_reset = 1'b1;
  logic req_start = 1'b0;
  logic req_done;
  logic req_busy;
  logic ack_request;
  logic ack_ready = 1'b0;

  handshake_4phase dut (
    .req_clk(req_clk),
    .req_reset(req_reset),
    .req_start(req_start),
    .req_done(req_done),
    .req_busy(req_busy),
    .ack_clk(ack_clk),
    .ack_reset(ack_reset),
    .ack_request(ack_request),
    .ack_ready(ack_ready)
  );


  // Request edges fall on multiples of 4 ps, acknowledge edges 2 ps off them and reset
  // assertions on odd picoseconds, so no two of them race in the same time step.
  /* verilator lint_off ZERODLY */
  function automatic int jittered_half(input int half_ps);
    return (half_ps - jitter_ps / 2 + int'(below(jitter_ps + 1))) & ~3;
  endfunction

  initial forever #(real'(jittered_half(req_half_ps)) / 1000.0) req_clk = ~req_clk;

  initial begin
    #0.002;
    forever #(real'(jittered_half(ack_half_ps)) / 1000.0) ack_clk = ~ack_clk;
  end
  /* verilator lint_on ZERODLY */

  int fresh_misses = 0;

  // The requester's data is the number of its handshake, held from the start to req_done.
  // A reset starts a new handshake with a new number.
  int      request_number = 0;
  int      request_data = 0;
  bit      request_open = 1'b1;
  bit      acknowledged = 1'b0;
  bit      fresh = 1'b0;
  realtime request_opened = 0;
  int      completed = 0;
  int      transfers = 0;
  int      transfers_this_request = 0;
  bit      ack_reset_during_request = 1'b0;

  // resets
  int req_reset_cycles = 4;
  int ack_reset_cycles = 4;
  int short_req_resets = 0;
  int long_req_resets = 0;
  int busy_req_resets = 0;
  int short_ack_resets = 0;
  int long_ack_resets = 0;
  realtime last_reset = 0;
  realtime stuck_limit;
  bit      stopping = 1'b0;

  always @(posedge req_reset) begin
    if (request_open) busy_req_resets++;
    else acknowledged = 1'b0;
    request_number++;
    request_data = request_number;
    request_open = 1'b1;
    fresh = 1'b0;
    transfers_this_request = 0;
    ack_reset_during_request = 1'b0;
    request_opened = $realtime;
  end

  // Across a requester reset the acknowledge seen may still be the one for the old request.
  // The data check needs one acknowledge after the request opened, the fresh check one after
  // the latest requester reset.
  always @(posedge ack_reset) begin
    ack_reset_during_request = 1'b1;
    last_reset = $realtime;
  end

  // requesting side
  always @(posedge req_clk) begin
    if (req_reset && req_done) error("RESET_DONE", "req_done during the requester reset");

    if (!req_reset && req_done) begin
      if (!request_open) begin
        error("DONE", "req_done without an open request");
      end else begin
        if (!acknowledged)
          error("NO_ACK", $sformatf("request %0d done without an acknowledge", request_data));
        else if (!fresh) begin
          fresh_misses++;
          error("FRESH", $sformatf("request %0d after a requester reset done on the acknowledge of an earlier one",
                                   request_data));
        end
        if (dut.acknowledge) error("EARLY_DONE", "req_done while the acknowledge is still high");
        completed++;
        request_open = 1'b0;
      end
    end

    // A handshake must finish within 64 periods of both clocks after the later of its start
    // and the end of the latest reset.
    if (request_open && !req_reset && !ack_reset && $realtime - request_opened > stuck_limit
        && $realtime - last_reset > stuck_limit) begin
      error("STUCK", $sformatf("request %0d open since %0t", request_data, request_opened));
      request_opened = $realtime;
    end

    if (!req_reset && req_start && !req_busy) begin
      if (request_open) error("BUSY", "req_busy low with a request open");
      request_number++;
      request_data = request_number;
      request_open = 1'b1;
      acknowledged = 1'b0;
      fresh = 1'b0;
      transfers_this_request = 0;
      ack_reset_during_request = 1'b0;
      request_opened = $realtime;
    end

    if (req_reset && req_reset_cycles > 0) begin
      req_reset_cycles--;
      if (req_reset_cycles == 0) begin
        req_reset <= 1'b0;
        request_opened = $realtime;
      end
    end

    req_start <= !req_busy && !stopping && chance(40);
  end

  // acknowledging side: ack_ready is also driven during its reset and so in its first cycle after
  always @(posedge ack_clk) begin
    if (!ack_reset && ack_request && ack_ready) begin
      transfers++;
      if (!request_open) error("SPURIOUS", "acknowledge with no request open");
      if (transfers_this_request > 0 && !ack_reset_during_request)
        error("DUPLICATE", $sformatf("request %0d acknowledged twice", request_data));
      acknowledged = 1'b1;
      fresh = 1'b1;
      transfers_this_request++;
    end

    if (ack_reset && ack_reset_cycles > 0) begin
      ack_reset_cycles--;
      if (ack_reset_cycles == 0) begin
        ack_reset <= 1'b0;
        last_reset = $realtime;
      end
    end

    ack_ready <= ack_reset || chance(ready_chance);
  end

  // Requester resets last 1 or 2 cycles (shorter than a handshake) or 40 to 150 (longer).
  /* verilator lint_off ZERODLY */
  initial begin
    void'($value$plusargs("seed=%d", random_seed));
    void'($value$plusargs("req_half_ps=%d", req_half_ps));
    void'($value$plusargs("ack_half_ps=%d", ack_half_ps));
    void'($value$plusargs("jitter_ps=%d", jitter_ps));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("ready_chance=%d", ready_chance));
    void'($value$plusargs("requester_resets=%d", requester_resets));
    void'($value$plusargs("acknowledger_resets=%d", acknowledger_resets));
    seed(random_seed);
    stuck_limit = 64.0 * 2.0 * real'(req_half_ps + ack_half_ps) / 1000.0;

    wait (!req_reset && !ack_reset);
    for (int phase = 0; phase < phases; phase++) begin
      repeat (between(50, 400)) @(posedge req_clk);
      case (below(4))
        0, 1: if (requester_resets != 0) begin
          @(posedge req_clk);
          #(real'(2 * below(req_half_ps) + 1) / 1000.0);
          req_reset_cycles = chance(50) ? int'(between(1, 2)) : int'(between(40, 150));
          if (req_reset_cycles <= 2) short_req_resets++;
          else long_req_resets++;
          req_reset = 1'b1;
          wait (!req_reset);
        end
        2: if (acknowledger_resets != 0) begin
          @(posedge ack_clk);
          #(real'(2 * below(ack_half_ps) + 1) / 1000.0);
          ack_reset_cycles = chance(50) ? int'(between(1, 2)) : int'(between(40, 150));
          if (ack_reset_cycles <= 2) short_ack_resets++;
          else long_ack_resets++;
          ack_reset = 1'b1;
          wait (!ack_reset);
        end
        default: ;
      endcase
    end
    stopping = 1'b1;
    repeat (200) @(posedge req_clk);
    if (request_open) error("STUCK", $sformatf("request %0d still open at the end", request_data));

    if (requester_resets != 0 && (short_req_resets == 0 || long_req_resets == 0 || busy_req_resets == 0))
      error("COVERAGE", "no short or no long requester reset hit an open request");
    if (acknowledger_resets != 0 && (short_ack_resets == 0 || long_ack_resets == 0))
      error("COVERAGE", "no short or no long acknowledger reset was applied");
    if (completed < 5 * phases) error("COVERAGE", "fewer than five handshakes completed a phase");

    $display("handshake_4phase: %0d handshakes completed, %0d acknowledges, requester resets %0d short and %0d long (%0d with a request open), acknowledge resets %0d short and %0d long, %0d done without a fresh acknowledge",
             completed, transfers, short_req_resets, long_req_resets, busy_req_resets,
             short_ack_resets, long_ack_resets, fresh_misses);
    verdict();
    $finish;
  end
  /* verilator lint_on ZERODLY */

endmodule
