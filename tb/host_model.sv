// -----------------------------------------------------------------------------
// host_model.sv : host write credits and their accounting
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module host_model
  import rndv_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reply_ready,
  input  logic hostwr_valid,
  output logic hostwr_credit
);

  // -----------------------------------------------------------------------------
  // Settings, written by the test
  // -----------------------------------------------------------------------------
  int pool           = 16;
  int latency_min    = 2;
  int latency_max    = 10;
  int gap            = 0;
  int credit_percent = 100;
  bit starve         = 1'b0;
  bit reset_credits  = 1'b0;

  // -----------------------------------------------------------------------------
  // State
  // -----------------------------------------------------------------------------
  int          seed;
  logic [63:0] random_state;
  longint      cycle;
  bit          open;
  bit          in_reset;
  int          reset_edges;
  realtime     reset_fall;
  int          since_credit;
  longint      returns [$];
  longint      credits_given;
  longint      writes;
  longint      writes_total;
  int          opened;
  bit          wrote;
  bit          offered;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = random_seed("host", seed);
    cycle = 0;
    open = 1'b0;
    in_reset = 1'b1;
    reset_edges = 0;
    reset_fall = 0.0;
    since_credit = 0;
    returns.delete();
    credits_given = 0;
    writes = 0;
    writes_total = 0;
    opened = 0;
    offered = 1'b0;
    hostwr_credit = 1'b0;
  end

  function automatic int between(input int low, input int high);
    random_state = random_step(random_state);
    return (high <= low) ? low : low + int'(random_state[47:16] % (high - low + 1));
  endfunction

  function automatic void schedule(input longint due);
    if (returns.size() != 0 && returns[$] > due) due = returns[$];
    returns.push_back(due);
  endfunction

  // Credits the engine holds now
  function automatic longint held();
    return credits_given - writes;
  endfunction

  // Credits not yet returned to the engine
  function automatic int owed();
    return returns.size();
  endfunction

  // -----------------------------------------------------------------------------
  // Writes and credits
  // -----------------------------------------------------------------------------
  always @(negedge rst_n) reset_fall = $realtime;

  // A credit offered as the pin falls covers the first edge of a reset
  task automatic offer_credit();
    hostwr_credit <= 1'b1;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      // At a core reset the host cancels every old credit and return
      reset_edges++;
      if (hostwr_valid && $realtime - reset_fall > RESET_CLOSE_NS) begin
        error("host: write while the core is in reset");
      end
      in_reset = 1'b1;
      open = 1'b0;
      returns.delete();
      credits_given = 0;
      writes = 0;
      // Pulses offered in a reset must never be counted
      hostwr_credit <= reset_credits;
      offered = reset_credits;
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        reset_edges = 0;
      end

      // Write accounting: a credit pulse seen at this edge cannot pay for this write
      wrote = 1'b0;
      if (hostwr_valid) begin
        writes_total++;
        if (!open) begin
          error("host: write before the host granted any credit");
        end else begin
          writes++;
          wrote = 1'b1;
          if (writes > credits_given) begin
            error($sformatf("host: write %0d with only %0d credits given", writes, credits_given));
          end
        end
      end
      // A pulse offered at the last edge of a reset lands after its release
      if (hostwr_credit && !offered) credits_given++;
      offered = 1'b0;
      if (wrote && held() + longint'(returns.size()) < longint'(pool)) begin
        schedule(cycle + longint'(between(latency_min, latency_max)));
      end

      // The pool is granted once reply_ready shows that the reset has ended
      if (!open && reply_ready) begin
        open = 1'b1;
        opened++;
      end
      while (open && held() + longint'(returns.size()) < longint'(pool)) schedule(cycle);

      // Next credit pulse
      since_credit++;
      if (open && !starve && returns.size() != 0 && returns[0] <= cycle && since_credit > gap
          && between(0, 99) < credit_percent) begin
        void'(returns.pop_front());
        hostwr_credit <= 1'b1;
        since_credit = 0;
      end else begin
        hostwr_credit <= 1'b0;
      end
    end
  end

endmodule
