// -----------------------------------------------------------------------------
// flow_control.sv : peer windows, flop copies and release queue
// -----------------------------------------------------------------------------
module flow_control
  import rndv_pkg::*;
#(
  parameter int NUM_ITERATORS = 2
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_enable,

  output logic [NUM_ITERATORS*WINDOW_W-1:0] copy_window,
  input  logic                              take_valid,
  input  logic [COPY_W-1:0]                 take_copy,
  input  logic [LEN_W-1:0]                  take_bytes,

  input  logic                              acquire_valid,
  input  logic [PEER_W-1:0]                 acquire_peer,
  output logic                              acquire_done,
  output logic [COPY_W-1:0]                 acquire_copy,
  input  logic                              drop_valid,
  input  logic [COPY_W-1:0]                 drop_copy,

  input  logic                              release_valid,
  output logic                              release_ready,
  input  logic [PEER_W-1:0]                 release_peer,
  input  logic [LEN_W-1:0]                  release_bytes,

  input  logic                              window_cmd_valid,
  output logic                              window_cmd_ready,
  input  logic [PEER_W-1:0]                 window_cmd_peer,
  input  logic [WINDOW_W-1:0]               window_cmd_bytes,

  output logic                              wake_valid,
  output logic [PEER_W-1:0]                 wake_peer,

  input  logic [WINDOW_W-1:0]               default_window,
  input  logic                              walk_hold,
  output logic                              core_open,
  output logic                              busy
);

  localparam int COPIES  = NUM_ITERATORS;
  localparam int ENTRIES = 4;
  localparam int USERS_W = 3;

  typedef enum logic [3:0] {
    SEQ_WALK,
    SEQ_IDLE,
    SEQ_WRITE_BACK,
    SEQ_COMMAND_HOLD,
    SEQ_COMMAND_APPLY,
    SEQ_LOAD_READ,
    SEQ_LOAD_DATA,
    SEQ_LOAD_SUM,
    SEQ_DRAIN_START,
    SEQ_DRAIN_READ,
    SEQ_DRAIN_DATA,
    SEQ_DRAIN_SUM
  } sequence_state_t;

  sequence_state_t state;

  // ===========================================================================
  // Registers
  // ===========================================================================
  // Flop copies
  logic [COPIES-1:0]    copy_valid;
  logic [COPIES-1:0]    copy_loading;
  logic [PEER_W-1:0]    copy_peer  [COPIES];
  logic [WINDOW_W-1:0]  copy_value [COPIES];
  logic [USERS_W-1:0]   copy_users [COPIES];

  // Merging queue
  logic [ENTRIES-1:0]   entry_valid;
  logic [PEER_W-1:0]    entry_peer   [ENTRIES];
  logic [WINDOW_W-1:0]  entry_amount [ENTRIES];

  // Release stage, routed when taken
  logic                 stage_valid;
  logic [PEER_W-1:0]    stage_peer;
  logic [LEN_W-1:0]     stage_bytes;
  logic [COPIES-1:0]    stage_copy;
  logic [ENTRIES-1:0]   stage_entry;
  logic                 stage_new;

  // Sequencer
  logic [8:0]           walk_count;
  logic [COPIES-1:0]    write_back_copy;
  logic [COPIES-1:0]    load_copy;
  logic [PEER_W-1:0]    load_peer;
  logic [ENTRIES-1:0]   load_entry;
  logic [WINDOW_W-1:0]  load_queued;
  logic [COPIES-1:0]    command_copy;
  logic [ENTRIES-1:0]   drain_entry;
  logic [PEER_W-1:0]    drain_peer;
  logic [WINDOW_W-1:0]  drain_amount;
  logic [WINDOW_W-1:0]  read_data;

  // Window table port
  logic                 window_ce;
  logic                 window_we;
  logic [7:0]           window_address;
  logic [63:0]          window_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]          window_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                 acquire_done_q;
  logic [COPY_W-1:0]    acquire_copy_q;
  logic                 wake_valid_q;
  logic [PEER_W-1:0]    wake_peer_q;
  logic                 core_open_q;

  sram_256x64 u_window (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (window_ce),
    .we          (window_we),
    .addr        (window_address),
    .wdata       (window_wdata),
    .rdata       (window_rdata)
  );

  // ===========================================================================
  // Lookups
  // ===========================================================================
  logic [COPIES-1:0]    acquire_hit;
  logic [COPIES-1:0]    copy_free;
  logic [COPIES-1:0]    copy_closing;
  logic [COPIES-1:0]    free_pick;
  logic [COPIES-1:0]    closing_pick;
  logic [COPIES-1:0]    command_hit;
  logic [ENTRIES-1:0]   drain_pick;
  logic [ENTRIES-1:0]   drain_after;
  logic [ENTRIES-1:0]   command_entry;
  logic [ENTRIES-1:0]   load_entry_hit;
  logic                 acquire_pending;

  assign acquire_pending = acquire_valid && !acquire_done_q;

  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      acquire_hit[c]  = copy_valid[c] && copy_peer[c] == acquire_peer;
      command_hit[c]  = copy_valid[c] && copy_peer[c] == window_cmd_peer;
      copy_free[c]    = !copy_valid[c];
      copy_closing[c] = copy_valid[c] && !copy_loading[c] && copy_users[c] == '0;
    end
    for (int k = 0; k < ENTRIES; k++) begin
      command_entry[k]  = entry_valid[k] && entry_peer[k] == window_cmd_peer;
      load_entry_hit[k] = entry_valid[k] && entry_peer[k] == load_peer;
    end

    free_pick    = '0;
    closing_pick = '0;
    for (int c = COPIES - 1; c >= 0; c--) begin
      if (copy_free[c]) begin
        free_pick    = '0;
        free_pick[c] = 1'b1;
      end
      if (copy_closing[c]) begin
        closing_pick    = '0;
        closing_pick[c] = 1'b1;
      end
    end

    // Drains take turns from the entry after the last one drained
    drain_pick = '0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (entry_valid[k]) begin
        drain_pick    = '0;
        drain_pick[k] = 1'b1;
      end
    end
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (entry_valid[k] && drain_after[k]) begin
        drain_pick    = '0;
        drain_pick[k] = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Sequencer decisions
  // ===========================================================================
  logic idle;
  logic share;
  logic write_back_start;
  logic command_start;
  logic load_start;
  logic drain_start;

  assign idle             = (state == SEQ_IDLE);
  assign share            = idle && acquire_pending && (|acquire_hit);
  assign write_back_start = idle && !share && (|copy_closing);
  assign command_start    = idle && !share && !(|copy_closing) && window_cmd_valid;
  assign load_start       = idle && !share && !(|copy_closing) && !window_cmd_valid &&
                            acquire_pending && (|copy_free);
  assign drain_start      = idle && !share && !(|copy_closing) && !window_cmd_valid &&
                            !load_start && (|entry_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= SEQ_WALK;
      walk_count  <= '0;
      core_open_q <= 1'b0;
    end else begin
      case (state)
        // One word a cycle; bit 8 of the count marks the end. A register
        // reset seen in the core holds the walk at peer 0 before DEFAULT_WINDOW
        // can change, so the walk restarts and writes every word again.
        SEQ_WALK: begin
          if (walk_hold) begin
            walk_count <= '0;
          end else begin
            walk_count <= walk_count + 9'd1;
            if (walk_count[8]) begin
              state       <= SEQ_IDLE;
              core_open_q <= 1'b1;
            end
          end
        end
        SEQ_IDLE: begin
          if (write_back_start)
            state <= SEQ_WRITE_BACK;
          else if (command_start)
            state <= SEQ_COMMAND_HOLD;
          else if (load_start)
            state <= SEQ_LOAD_READ;
          else if (drain_start)
            state <= SEQ_DRAIN_START;
        end
        SEQ_WRITE_BACK:    state <= SEQ_IDLE;
        SEQ_COMMAND_HOLD:  state <= SEQ_COMMAND_APPLY;
        SEQ_COMMAND_APPLY: state <= SEQ_IDLE;
        SEQ_LOAD_READ:     state <= SEQ_LOAD_DATA;
        SEQ_LOAD_DATA:     state <= SEQ_LOAD_SUM;
        SEQ_LOAD_SUM:      state <= SEQ_IDLE;
        SEQ_DRAIN_START:   state <= SEQ_DRAIN_READ;
        SEQ_DRAIN_READ:    state <= SEQ_DRAIN_DATA;
        SEQ_DRAIN_DATA:    state <= SEQ_DRAIN_SUM;
        SEQ_DRAIN_SUM:     state <= SEQ_IDLE;
        default:           state <= SEQ_IDLE;
      endcase
    end
  end

  // Operation operands
  always_ff @(posedge clk) begin
    if (write_back_start)
      write_back_copy <= closing_pick;
    if (load_start) begin
      load_copy <= free_pick;
      load_peer <= acquire_peer;
    end
    if (state == SEQ_COMMAND_HOLD)
      command_copy <= command_hit;
    if (drain_start)
      drain_entry <= drain_pick;
    if (state == SEQ_LOAD_DATA || state == SEQ_DRAIN_DATA)
      read_data <= window_rdata[WINDOW_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_after <= '0;
    end else if (drain_start) begin
      for (int k = 0; k < ENTRIES; k++) begin
        drain_after[k] <= 1'b0;
        for (int j = 0; j < k; j++)
          if (drain_pick[j])
            drain_after[k] <= 1'b1;
      end
    end
  end

  // Queued amount of the loading peer, stable from the data cycle on
  always_ff @(posedge clk) begin
    if (state == SEQ_LOAD_DATA) begin
      load_entry  <= load_entry_hit;
      load_queued <= '0;
      for (int k = 0; k < ENTRIES; k++)
        if (load_entry_hit[k])
          load_queued <= entry_amount[k];
    end
  end

  // ===========================================================================
  // Release routing
  // ===========================================================================
  // A release is routed when it is taken. Copies and entries freed in this
  // cycle are excluded, and the entry that the staged release allocates counts
  // as live, so a release is never added to a word that is leaving.
  logic [COPIES-1:0]  route_copy;
  logic [ENTRIES-1:0] route_entry;
  logic [ENTRIES-1:0] route_free;
  logic [ENTRIES-1:0] free_first;
  logic               staged_new;
  logic               release_open;
  logic               release_take;

  assign staged_new = stage_valid && stage_new;

  always_comb begin
    for (int c = 0; c < COPIES; c++)
      route_copy[c] = copy_valid[c] &&
                      !(state == SEQ_WRITE_BACK && write_back_copy[c]) &&
                      copy_peer[c] == release_peer;
    for (int k = 0; k < ENTRIES; k++) begin
      if (staged_new && stage_entry[k])
        route_entry[k] = (stage_peer == release_peer);
      else
        route_entry[k] = entry_valid[k] &&
                         !(state == SEQ_DRAIN_START && drain_entry[k]) &&
                         entry_peer[k] == release_peer;
      route_free[k] = !entry_valid[k] && !(staged_new && stage_entry[k]);
    end

    free_first = '0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (route_free[k]) begin
        free_first    = '0;
        free_first[k] = 1'b1;
      end
    end
  end

  // Closed for one cycle before a load completes and around a window command,
  // so that those cycles see no staged release
  assign release_open  = core_open_q &&
                         state != SEQ_LOAD_DATA &&
                         state != SEQ_COMMAND_HOLD &&
                         state != SEQ_COMMAND_APPLY;
  assign release_ready = release_open && ((|route_copy) || (|route_entry) || (|route_free));
  assign release_take  = release_valid && release_ready;

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= 1'b0;
    else
      stage_valid <= release_take;
  end

  always_ff @(posedge clk) begin
    if (release_take) begin
      stage_peer  <= release_peer;
      stage_bytes <= release_bytes;
      stage_copy  <= route_copy;
      stage_new   <= !(|route_copy) && !(|route_entry);
      if (|route_copy)
        stage_entry <= '0;
      else if (|route_entry)
        stage_entry <= route_entry;
      else
        stage_entry <= free_first;
    end
  end

  // ===========================================================================
  // Flop copies
  // ===========================================================================
  // Every sum that adds released bytes to a window saturates at the largest
  // window, so that a WINDOW value near 2^32 never wraps to a small one.
  function automatic logic [WINDOW_W-1:0] saturate(input logic [WINDOW_W+1:0] sum);
    return (sum[WINDOW_W+1:WINDOW_W] != 2'd0) ? '1 : sum[WINDOW_W-1:0];
  endfunction

  logic [WINDOW_W-1:0] next_value [COPIES];

  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      logic                take_hit;
      logic                load_sum;
      logic                exhausted;
      logic [WINDOW_W-1:0] release_add;
      logic [WINDOW_W-1:0] take_total;
      logic [WINDOW_W-1:0] other_total;

      take_hit    = take_valid && take_copy == COPY_W'(c);
      load_sum    = (state == SEQ_LOAD_SUM) && load_copy[c];
      exhausted   = (copy_value[c][WINDOW_W-1:LEN_W] == '0) &&
                    (copy_value[c][LEN_W-1:0] <= take_bytes);
      release_add = (stage_valid && stage_copy[c]) ? WINDOW_W'(stage_bytes) : '0;

      // Both sums are formed, and the late take selects between them. The
      // take sum is used only when the window exceeds the take, so it never
      // goes below zero.
      take_total = saturate((WINDOW_W + 2)'(copy_value[c]) + (WINDOW_W + 2)'(release_add)
                            - (WINDOW_W + 2)'(take_bytes));
      if (load_sum)
        other_total = saturate((WINDOW_W + 2)'(copy_value[c]) + (WINDOW_W + 2)'(read_data)
                               + (WINDOW_W + 2)'(load_queued));
      else
        other_total = saturate((WINDOW_W + 2)'(copy_value[c]) + (WINDOW_W + 2)'(release_add));

      if ((state == SEQ_COMMAND_APPLY) && command_copy[c])
        next_value[c] = window_cmd_bytes;
      else if (take_hit && exhausted)
        next_value[c] = release_add;
      else if (take_hit)
        next_value[c] = take_total;
      else
        next_value[c] = other_total;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      if (rst) begin
        copy_valid[c]   <= 1'b0;
        copy_loading[c] <= 1'b0;
        copy_users[c]   <= '0;
      end else if (load_start && free_pick[c]) begin
        copy_valid[c]   <= 1'b1;
        copy_loading[c] <= 1'b1;
        copy_users[c]   <= USERS_W'(1);
      end else begin
        if (state == SEQ_WRITE_BACK && write_back_copy[c])
          copy_valid[c] <= 1'b0;
        if (state == SEQ_LOAD_SUM && load_copy[c])
          copy_loading[c] <= 1'b0;
        copy_users[c] <= copy_users[c]
                         + USERS_W'(share && acquire_hit[c])
                         - USERS_W'(drop_valid && drop_copy == COPY_W'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      if (load_start && free_pick[c]) begin
        copy_peer[c]  <= acquire_peer;
        copy_value[c] <= '0;
      end else begin
        copy_value[c] <= next_value[c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < COPIES; c++)
      copy_window[c*WINDOW_W +: WINDOW_W] = copy_value[c];
  end

  // ===========================================================================
  // Merging queue
  // ===========================================================================
  logic [WINDOW_W-1:0] entry_next [ENTRIES];

  // An entry holds released bytes of a peer without a copy, at most the 2 MiB
  // that 512 tags can hold outstanding, so its sum never wraps.
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      logic [WINDOW_W-1:0] base;
      base          = (staged_new && stage_entry[k]) ? '0 : entry_amount[k];
      entry_next[k] = base + ((stage_valid && stage_entry[k]) ? WINDOW_W'(stage_bytes) : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (rst) begin
        entry_valid[k] <= 1'b0;
      end else if ((state == SEQ_DRAIN_START && drain_entry[k]) ||
                   (state == SEQ_LOAD_SUM && load_entry[k]) ||
                   (state == SEQ_COMMAND_APPLY && command_entry[k])) begin
        entry_valid[k] <= 1'b0;
      end else if (stage_valid && stage_entry[k]) begin
        entry_valid[k] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (stage_valid && stage_entry[k]) begin
        entry_amount[k] <= entry_next[k];
        if (stage_new)
          entry_peer[k] <= stage_peer;
      end
    end
  end

  // Drain snapshot includes a release merged in the same cycle
  always_ff @(posedge clk) begin
    if (state == SEQ_DRAIN_START) begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (drain_entry[k]) begin
          drain_peer   <= entry_peer[k];
          drain_amount <= entry_next[k];
        end
      end
    end
  end

  // Write-back value: no take can reach a copy without users
  logic [PEER_W-1:0]   write_back_peer;
  logic [WINDOW_W-1:0] write_back_base;
  logic [WINDOW_W-1:0] write_back_add;
  logic [WINDOW_W-1:0] write_back_value;

  always_comb begin
    write_back_peer = '0;
    write_back_base = '0;
    write_back_add  = '0;
    for (int c = 0; c < COPIES; c++) begin
      if (write_back_copy[c]) begin
        write_back_peer = copy_peer[c];
        write_back_base = copy_value[c];
        if (stage_valid && stage_copy[c])
          write_back_add = WINDOW_W'(stage_bytes);
      end
    end
    write_back_value = saturate((WINDOW_W + 2)'(write_back_base) + (WINDOW_W + 2)'(write_back_add));
  end

  // ===========================================================================
  // Window table port
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      window_ce <= 1'b0;
      window_we <= 1'b0;
    end else begin
      window_ce <= 1'b0;
      window_we <= 1'b0;
      case (state)
        SEQ_WALK: begin
          if (!walk_hold) begin
            window_ce      <= !walk_count[8];
            window_we      <= !walk_count[8];
            window_address <= walk_count[7:0];
            window_wdata   <= {32'd0, default_window};
          end
        end
        SEQ_IDLE: begin
          if (load_start) begin
            window_ce      <= 1'b1;
            window_address <= acquire_peer;
          end
        end
        SEQ_WRITE_BACK: begin
          window_ce      <= 1'b1;
          window_we      <= 1'b1;
          window_address <= write_back_peer;
          window_wdata   <= {32'd0, write_back_value};
        end
        SEQ_COMMAND_APPLY: begin
          if (!(|command_copy)) begin
            window_ce      <= 1'b1;
            window_we      <= 1'b1;
            window_address <= window_cmd_peer;
            window_wdata   <= {32'd0, window_cmd_bytes};
          end
        end
        SEQ_DRAIN_START: begin
          window_ce <= 1'b1;
          for (int k = 0; k < ENTRIES; k++)
            if (drain_entry[k])
              window_address <= entry_peer[k];
        end
        SEQ_DRAIN_SUM: begin
          window_ce      <= 1'b1;
          window_we      <= 1'b1;
          window_address <= drain_peer;
          window_wdata   <= {32'd0, saturate((WINDOW_W + 2)'(read_data) + (WINDOW_W + 2)'(drain_amount))};
        end
        default: ;
      endcase
    end
  end

  // ===========================================================================
  // Acquire, wake and status outputs
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      acquire_done_q <= 1'b0;
      wake_valid_q   <= 1'b0;
    end else begin
      acquire_done_q <= share || (state == SEQ_LOAD_SUM);
      wake_valid_q   <= stage_valid || (state == SEQ_COMMAND_APPLY);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      if (share && acquire_hit[c])
        acquire_copy_q <= COPY_W'(c);
      if (state == SEQ_LOAD_SUM && load_copy[c])
        acquire_copy_q <= COPY_W'(c);
    end
    if (state == SEQ_COMMAND_APPLY)
      wake_peer_q <= window_cmd_peer;
    else
      wake_peer_q <= stage_peer;
  end

  assign acquire_done     = acquire_done_q;
  assign acquire_copy     = acquire_copy_q;
  assign window_cmd_ready = (state == SEQ_COMMAND_APPLY);
  assign wake_valid       = wake_valid_q;
  assign wake_peer        = wake_peer_q;
  assign core_open        = core_open_q;

  assign busy = (state != SEQ_IDLE) || (|copy_valid) || (|entry_valid) || stage_valid ||
                wake_valid_q || acquire_done_q || window_ce ||
                acquire_valid || window_cmd_valid || release_valid;

endmodule
