// -----------------------------------------------------------------------------
// message_control.sv : message slots, section scheduling and completion
// -----------------------------------------------------------------------------
module message_control
  import rndv_pkg::*;
#(
  parameter int NUM_ITERATORS = 2
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_enable,

  input  logic                              post_valid,
  output logic                              post_ready,
  input  logic [SLOT_W-1:0]                 post_slot,
  input  logic [PEER_W-1:0]                 post_peer,
  input  logic [STORE_W-1:0]                post_type,
  input  logic [COUNT_W-1:0]                post_count,
  input  logic [31:0]                       post_element_bytes,
  input  logic [ADDR_W-1:0]                 post_local,
  input  logic [ADDR_W-1:0]                 post_remote,

  input  logic [NUM_ITERATORS-1:0]          iterator_idle,
  output logic [NUM_ITERATORS-1:0]          grant_valid,
  output logic [NUM_ITERATORS-1:0]          grant_soon,
  output logic [SECTION_ID_W-1:0]           grant_section_id,
  output logic [PEER_W-1:0]                 grant_peer,
  output logic [COPY_W-1:0]                 grant_copy,
  output logic [STORE_W-1:0]                grant_type,
  output logic [ADDR_W-1:0]                 grant_local,
  output logic [ADDR_W-1:0]                 grant_remote,
  output logic [CHECKPOINT_W-1:0]           grant_checkpoint,

  input  logic                              issue_count_valid,
  input  logic [SLOT_W-1:0]                 issue_count_slot,
  input  logic                              park_valid,
  input  logic [SECTION_ID_W-1:0]           park_section_id,
  input  logic [CHECKPOINT_W-1:0]           park_checkpoint,
  input  logic [1:0]                        park_kind,
  input  logic [COPY_W-1:0]                 park_copy,
  input  logic [PEER_W-1:0]                 park_peer,
  output logic                              park_ready,
  output logic                              sections_waiting,

  input  logic                              release_valid,
  input  logic                              release_ready,
  input  logic [SLOT_W-1:0]                 release_slot,

  output logic                              acquire_valid,
  output logic [PEER_W-1:0]                 acquire_peer,
  input  logic                              acquire_done,
  input  logic [COPY_W-1:0]                 acquire_copy,
  output logic                              drop_valid,
  output logic [COPY_W-1:0]                 drop_copy,
  input  logic                              wake_valid,
  input  logic [PEER_W-1:0]                 wake_peer,
  input  logic [NUM_ITERATORS*WINDOW_W-1:0] copy_window,

  output logic                              completion_valid,
  input  logic                              completion_ready,
  output logic [SLOT_W-1:0]                 completion_slot,

  output logic                              busy
);

  localparam int N             = NUM_ITERATORS;
  localparam int SLOTS         = 1 << SLOT_W;
  localparam int SECTIONS      = SLOTS * N;
  localparam int INDEX_W       = $clog2(N);
  localparam int OUTSTANDING_W = 10;
  localparam int REMAINDER_W   = 3;
  localparam int PRODUCT_W     = CKPT_PACKED_W;
  localparam int HALF_W        = PRODUCT_W / 2;
  localparam int GROUP_SLOTS   = 8;
  localparam int GROUPS        = SLOTS / GROUP_SLOTS;
  localparam int GROUP_W       = SLOT_W - $clog2(GROUP_SLOTS);

  // With three sections or fewer, checkpoint word 3 of each slot is free and
  // holds the message's base addresses (local low, remote high).
  localparam bit               BASES_IN_STORE = (N <= 3);
  localparam logic [SECTION_W-1:0] BASE_WORD  = 2'd3;

  // ===========================================================================
  // Slot and section state
  // ===========================================================================
  logic [SLOTS-1:0]          slot_active;
  logic [SLOTS-1:0][PEER_W-1:0]        slot_peer;
  logic [SLOTS-1:0][STORE_W-1:0]       slot_type;
  logic [SLOTS-1:0][OUTSTANDING_W-1:0] outstanding;
  logic [SECTIONS-1:0]       section_ready;
  logic [SECTIONS-1:0]       section_parked;
  logic [SECTIONS-1:0]       section_done;
  logic [SLOTS-1:0]          slot_waiting;
  logic [GROUPS-1:0]         clk_fields;
  logic [GROUPS-1:0]         clk_count;
  logic [GROUPS-1:0]         clk_section;

  // ===========================================================================
  // Checkpoint store
  // ===========================================================================
  logic                      store_ce;
  logic                      store_we;
  logic [7:0]                store_address;
  logic [CHECKPOINT_W-1:0]   store_wdata;
  logic [CHECKPOINT_W-1:0]   store_rdata;

  sram_256x64 u_ckpt_lo (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (store_ce),
    .we          (store_we),
    .addr        (store_address),
    .wdata       (store_wdata[63:0]),
    .rdata       (store_rdata[63:0])
  );

  sram_256x64 u_ckpt_hi (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (store_ce),
    .we          (store_we),
    .addr        (store_address),
    .wdata       (store_wdata[127:64]),
    .rdata       (store_rdata[127:64])
  );

  // ===========================================================================
  // State machines
  // ===========================================================================
  typedef enum logic [3:0] {
    POST_IDLE,
    POST_CHECK,
    POST_DIVIDE,
    POST_MULTIPLY,
    POST_BASE,
    POST_STEP,
    POST_CARRY,
    POST_SETTLE,
    POST_WRITE
  } post_state_t;

  typedef enum logic [2:0] {
    GRANT_IDLE,
    GRANT_SECTION,
    GRANT_READ_CHECKPOINT,
    GRANT_CAPTURE_CHECKPOINT,
    GRANT_READ_BASE,
    GRANT_CAPTURE_BASE,
    GRANT_ACQUIRE,
    GRANT_SEND
  } grant_state_t;

  post_state_t  post_state;
  grant_state_t grant_state;

  // ===========================================================================
  // Park input register
  // ===========================================================================
  logic                      parked_valid;
  logic [SECTION_ID_W-1:0]   parked_section_id;
  logic [CHECKPOINT_W-1:0]   parked_checkpoint;
  logic [1:0]                parked_kind;
  logic [COPY_W-1:0]         parked_copy;
  logic [PEER_W-1:0]         parked_peer;

  always_ff @(posedge clk) begin
    if (rst)
      parked_valid <= 1'b0;
    else
      parked_valid <= park_valid;
    parked_section_id <= park_section_id;
    parked_checkpoint <= park_checkpoint;
    parked_kind       <= park_kind;
    parked_copy       <= park_copy;
    parked_peer       <= park_peer;
  end

  // ===========================================================================
  // Store port: park writes, then grant reads, then post writes
  // ===========================================================================
  logic park_write;
  logic grant_wants;
  logic grant_go;
  logic post_wants;
  logic post_go;

  logic [SLOT_W-1:0]         post_slot_q;
  logic                      post_active;
  logic [PEER_W-1:0]         post_peer_q;
  logic [STORE_W-1:0]        post_type_q;
  logic [SECTION_W-1:0]      post_section;
  logic [COUNT_W-1:0]        post_start;
  logic [COUNT_W-1:0]        post_end;
  logic [PRODUCT_W-1:0]      post_packed;
  logic [2*ADDR_W-1:0]       post_bases;
  logic [SLOT_W-1:0]         grant_slot;
  logic [SECTION_W-1:0]      grant_section;

  assign park_write  = parked_valid && parked_kind != PARK_DONE;
  assign grant_wants = (grant_state == GRANT_READ_CHECKPOINT) || (grant_state == GRANT_READ_BASE);
  assign grant_go    = grant_wants && !park_write;
  assign post_wants  = (post_state == POST_BASE) || (post_state == POST_WRITE);
  assign post_go     = post_wants && !park_write && !grant_wants;

  always_comb begin
    store_ce      = park_write || grant_go || post_go;
    store_we      = park_write || post_go;
    store_address = {grant_slot, grant_section};
    store_wdata   = parked_checkpoint;
    if (park_write) begin
      store_address = parked_section_id;
    end else if (grant_go) begin
      if (grant_state == GRANT_READ_BASE)
        store_address = {grant_slot, BASE_WORD};
    end else if (post_state == POST_BASE) begin
      store_address = {post_slot_q, BASE_WORD};
      store_wdata   = post_bases;
    end else begin
      store_address = {post_slot_q, post_section};
      store_wdata   = '0;
      store_wdata[CKPT_IDX0_LO +: COUNT_W]         = post_start;
      store_wdata[CKPT_END0_LO +: COUNT_W]         = post_end;
      store_wdata[CKPT_PACKED_LO +: CKPT_PACKED_W] = post_packed;
    end
  end

  // ===========================================================================
  // Post: section split and start checkpoints
  // ===========================================================================
  // Section s covers outer elements [floor(s*C/N), floor((s+1)*C/N)). With
  // C = q*N + r, each step adds q, plus one when the running sum of r reaches
  // N, and the packed offset follows by q*E plus E on that carry.
  logic                      post_accept;
  logic                      post_begin;
  logic [4:0]                post_step;
  logic [COUNT_W-1:0]        post_dividend;
  logic [COUNT_W-1:0]        post_quotient;
  logic [REMAINDER_W-1:0]    post_remainder;
  logic [REMAINDER_W-1:0]    post_partial;
  logic [REMAINDER_W-1:0]    post_running;
  logic [REMAINDER_W-1:0]    post_running_sum;
  logic [31:0]               post_element;
  logic [PRODUCT_W-1:0]      post_product;
  logic [HALF_W:0]           post_product_low;
  logic [PRODUCT_W-1:0]      post_addend;
  logic [HALF_W:0]           post_sum_low;
  logic [PRODUCT_W-HALF_W-1:0] post_sum_high;
  logic [HALF_W:0]           post_carry_low;
  logic [PRODUCT_W-HALF_W-1:0] post_carry_high;
  logic [PRODUCT_W-1:0]      post_sum;
  logic [PRODUCT_W-1:0]      post_carry_sum;
  logic                      post_carry_q;
  logic [REMAINDER_W:0]      post_trial;
  logic                      post_carry;
  logic                      post_last_section;

  assign post_ready        = !rst && post_state == POST_IDLE;
  assign post_accept       = post_valid && post_ready;
  assign post_begin        = post_state == POST_CHECK && !post_active;
  assign post_trial        = {post_partial, post_dividend[COUNT_W-1]};
  assign post_carry        = post_running_sum >= REMAINDER_W'(N);
  assign post_last_section = (post_section == SECTION_W'(N - 1));

  // The 44-bit sums are split into halves with the carry registered between
  // them, so each adds 22 bits a cycle. The section sums run freely and are
  // complete three cycles after their operands settle, which the step, carry
  // and settle cycles cover before the write.
  assign post_addend = post_quotient[COUNT_W-1] ? PRODUCT_W'(post_element) : '0;

  always_ff @(posedge clk) begin
    post_sum_low     <= {1'b0, post_packed[HALF_W-1:0]} + {1'b0, post_product[HALF_W-1:0]};
    post_sum_high    <= post_packed[PRODUCT_W-1:HALF_W] + post_product[PRODUCT_W-1:HALF_W] +
                        (PRODUCT_W - HALF_W)'(post_sum_low[HALF_W]);
    post_carry_low   <= {1'b0, post_sum_low[HALF_W-1:0]} + {1'b0, post_element[HALF_W-1:0]};
    post_carry_high  <= post_sum_high + (PRODUCT_W - HALF_W)'(post_element[31:HALF_W]) +
                        (PRODUCT_W - HALF_W)'(post_carry_low[HALF_W]);
    post_running_sum <= post_running + post_remainder;
  end

  assign post_sum       = {post_sum_high, post_sum_low[HALF_W-1:0]};
  assign post_carry_sum = {post_carry_high, post_carry_low[HALF_W-1:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      post_state <= POST_IDLE;
    end else begin
      case (post_state)
        POST_IDLE: begin
          if (post_accept)
            post_state <= POST_CHECK;
        end
        POST_CHECK: begin
          post_state <= post_begin ? POST_DIVIDE : POST_IDLE;
        end
        POST_DIVIDE: begin
          if (post_step == 5'd11)
            post_state <= POST_MULTIPLY;
        end
        POST_MULTIPLY: begin
          if (post_step == 5'd23)
            post_state <= BASES_IN_STORE ? POST_BASE : POST_STEP;
        end
        POST_BASE: begin
          if (post_go)
            post_state <= POST_STEP;
        end
        POST_STEP:   post_state <= POST_CARRY;
        POST_CARRY:  post_state <= POST_SETTLE;
        POST_SETTLE: post_state <= POST_WRITE;
        POST_WRITE: begin
          if (post_go)
            post_state <= post_last_section ? POST_IDLE : POST_STEP;
        end
        default: post_state <= POST_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (post_state)
      POST_IDLE: begin
        post_slot_q    <= post_slot;
        post_active    <= slot_active[post_slot];
        post_peer_q    <= post_peer;
        post_type_q    <= post_type;
        post_dividend  <= post_count;
        post_element   <= post_element_bytes;
        post_bases     <= {post_remote, post_local};
        post_step      <= '0;
        post_partial   <= '0;
        post_product   <= '0;
        post_section   <= '0;
        post_start     <= '0;
        post_packed    <= '0;
        post_running   <= '0;
      end

      // Restoring division by N, one quotient bit a cycle
      POST_DIVIDE: begin
        post_step     <= post_step + 5'd1;
        post_dividend <= post_dividend << 1;
        if (post_trial >= (REMAINDER_W + 1)'(N))
          post_partial <= REMAINDER_W'(post_trial - (REMAINDER_W + 1)'(N));
        else
          post_partial <= REMAINDER_W'(post_trial);
        if (post_step == 5'd11)
          post_step <= '0;
      end

      // Shift and add, quotient bits from the top, low half then high half;
      // twelve rotations restore the quotient
      POST_MULTIPLY: begin
        post_step <= post_step + 5'd1;
        if (post_step[0]) begin
          post_product <= {post_product[PRODUCT_W-2:HALF_W-1] + post_addend[PRODUCT_W-1:HALF_W] +
                           (PRODUCT_W - HALF_W)'(post_product_low[HALF_W]),
                           post_product_low[HALF_W-1:0]};
        end
      end

      POST_CARRY: begin
        post_running <= post_carry ? post_running_sum - REMAINDER_W'(N) : post_running_sum;
      end

      POST_WRITE: begin
        if (post_go) begin
          post_section <= post_section + 1'b1;
          post_start   <= post_end;
          post_packed  <= post_carry_q ? post_carry_sum : post_sum;
        end
      end

      default: ;
    endcase
  end

  // Quotient, product and section end registers
  logic post_arithmetic;
  logic clk_post;

  assign post_arithmetic = post_state == POST_DIVIDE || post_state == POST_MULTIPLY ||
                           post_state == POST_CARRY;

  clock_gate u_post_gate (
    .clk         (clk),
    .enable      (post_arithmetic),
    .test_enable (test_enable),
    .clk_gated   (clk_post)
  );

  always_ff @(posedge clk_post) begin
    case (post_state)
      POST_DIVIDE: begin
        if (post_trial >= (REMAINDER_W + 1)'(N))
          post_quotient <= {post_quotient[COUNT_W-2:0], 1'b1};
        else
          post_quotient <= {post_quotient[COUNT_W-2:0], 1'b0};
      end

      POST_MULTIPLY: begin
        if (!post_step[0])
          post_product_low <= {1'b0, post_product[HALF_W-2:0], 1'b0} + {1'b0, post_addend[HALF_W-1:0]};
        else
          post_quotient <= {post_quotient[COUNT_W-2:0], post_quotient[COUNT_W-1]};
        if (post_step == 5'd23)
          post_remainder <= post_partial;
      end

      POST_CARRY: begin
        post_end     <= post_start + post_quotient + COUNT_W'(post_carry);
        post_carry_q <= post_carry;
      end

      default: ;
    endcase
  end

  // ===========================================================================
  // Grant: pick a ready section, load its checkpoint, acquire a copy
  // ===========================================================================
  logic [SLOT_W-1:0]         slot_pick_index;
  logic [SLOT_W-1:0]         last_slot;
  logic [INDEX_W-1:0]        iterator_pick_index;
  logic [INDEX_W-1:0]        grant_iterator;
  logic [N-1:0]              grant_ready_bits;
  logic                      grant_found;
  logic [SECTION_W-1:0]      grant_first;
  logic                      grant_take;
  logic [N-1:0]              grant_valid_q;
  logic                      acquire_valid_q;
  logic [PEER_W-1:0]         grant_peer_q;
  logic [STORE_W-1:0]        grant_type_q;
  logic [COPY_W-1:0]         grant_copy_q;
  logic [ADDR_W-1:0]         grant_local_q;
  logic [ADDR_W-1:0]         grant_remote_q;
  logic [CHECKPOINT_W-1:0]   grant_checkpoint_q;
  logic [2*ADDR_W-1:0]       flop_bases;

  // Round-robin over slots from the one after the last grant
  logic [SLOTS-1:0]          slots_above;

  always_ff @(posedge clk) begin
    slots_above <= ~((SLOTS'(2) << last_slot) - SLOTS'(1));
  end

  always_comb begin
    logic [SLOTS-1:0] masked;
    masked = slot_waiting & slots_above;
    slot_pick_index = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (slot_waiting[s])
        slot_pick_index = SLOT_W'(s);
    if (|masked) begin
      for (int s = SLOTS - 1; s >= 0; s--)
        if (masked[s])
          slot_pick_index = SLOT_W'(s);
    end
  end

  always_comb begin
    iterator_pick_index = '0;
    for (int i = N - 1; i >= 0; i--)
      if (iterator_idle[i])
        iterator_pick_index = INDEX_W'(i);
  end

  always_comb begin
    grant_ready_bits = section_ready[grant_slot*N +: N];
    grant_found      = |grant_ready_bits;
    grant_first      = '0;
    for (int s = N - 1; s >= 0; s--)
      if (grant_ready_bits[s])
        grant_first = SECTION_W'(s);
  end

  assign grant_take = (grant_state == GRANT_SECTION) && grant_found;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_state     <= GRANT_IDLE;
      grant_valid_q   <= '0;
      acquire_valid_q <= 1'b0;
      last_slot       <= '0;
    end else begin
      grant_valid_q <= '0;
      case (grant_state)
        GRANT_IDLE: begin
          if ((|slot_waiting) && (|iterator_idle))
            grant_state <= GRANT_SECTION;
        end
        GRANT_SECTION: begin
          if (grant_found) begin
            grant_state <= GRANT_READ_CHECKPOINT;
            last_slot   <= grant_slot;
          end else begin
            grant_state <= GRANT_IDLE;
          end
        end
        GRANT_READ_CHECKPOINT: begin
          if (grant_go)
            grant_state <= GRANT_CAPTURE_CHECKPOINT;
        end
        GRANT_CAPTURE_CHECKPOINT: begin
          if (BASES_IN_STORE) begin
            grant_state <= GRANT_READ_BASE;
          end else begin
            grant_state     <= GRANT_ACQUIRE;
            acquire_valid_q <= 1'b1;
          end
        end
        GRANT_READ_BASE: begin
          if (grant_go)
            grant_state <= GRANT_CAPTURE_BASE;
        end
        GRANT_CAPTURE_BASE: begin
          grant_state     <= GRANT_ACQUIRE;
          acquire_valid_q <= 1'b1;
        end
        GRANT_ACQUIRE: begin
          if (acquire_done) begin
            grant_state     <= GRANT_SEND;
            acquire_valid_q <= 1'b0;
            grant_valid_q[grant_iterator] <= 1'b1;
          end
        end
        GRANT_SEND: begin
          grant_state <= GRANT_IDLE;
        end
        default: grant_state <= GRANT_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (grant_state == GRANT_IDLE) begin
      grant_slot     <= slot_pick_index;
      grant_iterator <= iterator_pick_index;
    end
    if (grant_take) begin
      grant_section <= grant_first;
      grant_peer_q  <= slot_peer[grant_slot];
      grant_type_q  <= slot_type[grant_slot];
    end
    if (grant_state == GRANT_ACQUIRE && acquire_done)
      grant_copy_q <= acquire_copy;
  end

  // Granted checkpoint and bases
  logic checkpoint_load;
  logic base_load;
  logic clk_checkpoint;
  logic clk_base;

  assign checkpoint_load = grant_state == GRANT_CAPTURE_CHECKPOINT;
  assign base_load       = BASES_IN_STORE ? grant_state == GRANT_CAPTURE_BASE : grant_take;

  clock_gate u_checkpoint_gate (
    .clk         (clk),
    .enable      (checkpoint_load),
    .test_enable (test_enable),
    .clk_gated   (clk_checkpoint)
  );

  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_load),
    .test_enable (test_enable),
    .clk_gated   (clk_base)
  );

  always_ff @(posedge clk_checkpoint) begin
    grant_checkpoint_q <= store_rdata;
  end

  always_ff @(posedge clk_base) begin
    if (BASES_IN_STORE) begin
      grant_local_q  <= store_rdata[ADDR_W-1:0];
      grant_remote_q <= store_rdata[2*ADDR_W-1:ADDR_W];
    end else begin
      grant_local_q  <= flop_bases[ADDR_W-1:0];
      grant_remote_q <= flop_bases[2*ADDR_W-1:ADDR_W];
    end
  end

  // The chosen iterator's gate opens on this a cycle ahead, so that it is
  // clocked at the edge that takes the grant pulse and at the one after
  always_comb begin
    grant_soon = '0;
    if (grant_state == GRANT_ACQUIRE || grant_state == GRANT_SEND)
      grant_soon[grant_iterator] = 1'b1;
  end

  // Four sections fill the store, so the bases stay in flops
  if (!BASES_IN_STORE) begin : gen_base_flops
    logic [ADDR_W-1:0] slot_local  [SLOTS];
    logic [ADDR_W-1:0] slot_remote [SLOTS];

    always_ff @(posedge clk) begin
      if (post_begin) begin
        slot_local[post_slot_q]  <= post_bases[ADDR_W-1:0];
        slot_remote[post_slot_q] <= post_bases[2*ADDR_W-1:ADDR_W];
      end
    end

    assign flop_bases = {slot_remote[grant_slot], slot_local[grant_slot]};
  end else begin : gen_base_store
    assign flop_bases = '0;
  end

  assign grant_valid      = grant_valid_q;
  assign grant_section_id = {grant_slot, grant_section};
  assign grant_peer       = grant_peer_q;
  assign grant_copy       = grant_copy_q;
  assign grant_type       = grant_type_q;
  assign grant_local      = grant_local_q;
  assign grant_remote     = grant_remote_q;
  assign grant_checkpoint = grant_checkpoint_q;
  assign acquire_valid    = acquire_valid_q;
  assign acquire_peer     = grant_peer_q;

  // ===========================================================================
  // Park and wake
  // ===========================================================================
  // Wakes reach the sections two cycles after they arrive. A section that
  // parks on an empty window goes straight back to ready when its copy has
  // window again or a wake for its peer arrived in one of the three cycles
  // before, because such a wake could not find it parked.
  logic                      wake_q;
  logic [PEER_W-1:0]         wake_peer_q;
  logic [1:0]                wake_seen;
  logic [PEER_W-1:0]         wake_seen_peer [2];
  logic [WINDOW_W-1:0]       park_window_value;
  logic                      park_wake;
  logic                      park_reopen;
  logic [SLOTS-1:0]          wake_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      wake_q    <= 1'b0;
      wake_seen <= '0;
    end else begin
      wake_q    <= wake_valid;
      wake_seen <= {wake_seen[0], wake_q};
    end
    wake_peer_q       <= wake_peer;
    wake_seen_peer[0] <= wake_peer_q;
    wake_seen_peer[1] <= wake_seen_peer[0];
  end

  always_comb begin
    park_window_value = '0;
    for (int copy = 0; copy < NUM_ITERATORS; copy++) begin
      if (parked_copy == copy[COPY_W-1:0]) begin
        park_window_value = copy_window[copy*WINDOW_W +: WINDOW_W];
      end
    end
  end
  assign park_wake   = (wake_q && wake_peer_q == parked_peer) ||
                       (wake_seen[0] && wake_seen_peer[0] == parked_peer) ||
                       (wake_seen[1] && wake_seen_peer[1] == parked_peer);
  assign park_reopen = (parked_kind == PARK_YIELD) ||
                       (parked_kind == PARK_WINDOW && (park_window_value != '0 || park_wake));
  assign park_ready  = !rst;

  // Slots of the woken peer, registered before they reach the sections
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++)
      wake_slot[s] <= !rst && wake_q && slot_active[s] && slot_peer[s] == wake_peer_q;
  end

  // ===========================================================================
  // Section state
  // ===========================================================================
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    for (genvar k = 0; k < N; k++) begin : gen_section
      localparam int INDEX = s * N + k;
      logic park_here;
      logic post_here;
      logic granted_here;

      assign park_here  = parked_valid && parked_section_id == {SLOT_W'(s), SECTION_W'(k)};
      assign post_here    = post_state == POST_WRITE && post_go &&
                            post_slot_q == SLOT_W'(s) && post_section == SECTION_W'(k);
      assign granted_here = grant_take && grant_slot == SLOT_W'(s) && grant_first == SECTION_W'(k);

      always_ff @(posedge clk_section[s / GROUP_SLOTS]) begin
        if (rst || (post_begin && post_slot_q == SLOT_W'(s))) begin
          section_ready[INDEX]  <= 1'b0;
          section_parked[INDEX] <= 1'b0;
          section_done[INDEX]   <= 1'b0;
        end else if (park_here) begin
          section_ready[INDEX]  <= park_reopen;
          section_parked[INDEX] <= parked_kind == PARK_WINDOW && !park_reopen;
          section_done[INDEX]   <= parked_kind == PARK_DONE;
        end else if (post_here) begin
          section_ready[INDEX]  <= post_start != post_end;
          section_done[INDEX]   <= post_start == post_end;
        end else if (wake_slot[s] && section_parked[INDEX]) begin
          section_ready[INDEX]  <= 1'b1;
          section_parked[INDEX] <= 1'b0;
        end else if (granted_here) begin
          section_ready[INDEX]  <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++)
      slot_waiting[s] <= !rst && (|section_ready[s*N +: N]);
  end

  logic sections_waiting_q;

  always_ff @(posedge clk) begin
    if (rst)
      sections_waiting_q <= 1'b0;
    else
      sections_waiting_q <= (|slot_waiting) && !(|iterator_idle);
  end

  assign sections_waiting = sections_waiting_q;

  // ===========================================================================
  // Slot fields and outstanding reads
  // ===========================================================================
  // Events are decoded into flops first. A done park reaches the section
  // state one cycle after the issue count of its last read, so both land at
  // the same edge and completion never sees the read missing.
  logic [SLOTS-1:0]          count_up;
  logic [SLOTS-1:0]          count_down;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        count_up[s]   <= 1'b0;
        count_down[s] <= 1'b0;
      end else begin
        count_up[s]   <= issue_count_valid && issue_count_slot == SLOT_W'(s);
        count_down[s] <= release_valid && release_ready && release_slot == SLOT_W'(s);
      end
    end
  end

  // ===========================================================================
  // Slot group gates
  // ===========================================================================
  // Each group of eight slots has one gate for its peer and type fields, one
  // for its outstanding counts and one for its section state. A group whose
  // slots are all free stays closed apart from a POST into it and reset. The
  // section gate opens for any grant search in its group, because the found
  // section comes through the wide ready select too late for the gate.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_slot_group
    localparam int FIRST = g * GROUP_SLOTS;
    logic in_post;
    logic fields_load;
    logic count_change;
    logic section_change;

    assign in_post        = post_slot_q[SLOT_W-1 -: GROUP_W] == GROUP_W'(g);
    assign fields_load    = post_begin && in_post;
    assign count_change   = rst || (|(count_up[FIRST +: GROUP_SLOTS] ^ count_down[FIRST +: GROUP_SLOTS]));
    assign section_change = rst
                         || (post_begin && in_post)
                         || (post_state == POST_WRITE && post_go && in_post)
                         || (parked_valid && parked_section_id[SECTION_ID_W-1 -: GROUP_W] == GROUP_W'(g))
                         || (grant_state == GRANT_SECTION && grant_slot[SLOT_W-1 -: GROUP_W] == GROUP_W'(g))
                         || (|wake_slot[FIRST +: GROUP_SLOTS]);

    clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (fields_load),
      .test_enable (test_enable),
      .clk_gated   (clk_fields[g])
    );

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_change),
      .test_enable (test_enable),
      .clk_gated   (clk_count[g])
    );

    clock_gate u_section_gate (
      .clk         (clk),
      .enable      (section_change),
      .test_enable (test_enable),
      .clk_gated   (clk_section[g])
    );

    for (genvar j = 0; j < GROUP_SLOTS; j++) begin : gen_member
      localparam int SLOT = FIRST + j;

      always_ff @(posedge clk_fields[g]) begin
        if (post_slot_q == SLOT_W'(SLOT)) begin
          slot_peer[SLOT] <= post_peer_q;
          slot_type[SLOT] <= post_type_q;
        end
      end

      always_ff @(posedge clk_count[g]) begin
        if (rst)
          outstanding[SLOT] <= '0;
        else if (count_up[SLOT] && !count_down[SLOT])
          outstanding[SLOT] <= outstanding[SLOT] + 1'b1;
        else if (count_down[SLOT] && !count_up[SLOT])
          outstanding[SLOT] <= outstanding[SLOT] - 1'b1;
      end
    end
  end

  // ===========================================================================
  // Completion
  // ===========================================================================
  logic [SLOTS-1:0]          finished;
  logic [SLOTS-1:0]          finished_q;
  logic [SLOTS-1:0]          complete_candidates;
  logic [SLOT_W-1:0]         complete_index;
  logic                      completion_valid_q;
  logic [SLOT_W-1:0]         completion_slot_q;
  logic                      complete_pick;

  always_comb begin
    for (int s = 0; s < SLOTS; s++)
      finished[s] = slot_active[s] && (&section_done[s*N +: N]) && outstanding[s] == '0;
    complete_candidates = finished_q & slot_active;
    complete_index      = '0;
    for (int s = SLOTS - 1; s >= 0; s--)
      if (complete_candidates[s])
        complete_index = SLOT_W'(s);
  end

  assign complete_pick = !completion_valid_q && (|complete_candidates);

  always_ff @(posedge clk) begin
    finished_q <= finished;
    if (rst) begin
      completion_valid_q <= 1'b0;
    end else if (complete_pick) begin
      completion_valid_q <= 1'b1;
      completion_slot_q  <= complete_index;
    end else if (completion_ready) begin
      completion_valid_q <= 1'b0;
    end
  end

  logic active_change;
  logic clk_active;

  // Any finished slot opens the gate, which keeps the wide completion pick
  // off the enable
  assign active_change = rst || post_begin || (|finished_q);

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_change),
    .test_enable (test_enable),
    .clk_gated   (clk_active)
  );

  always_ff @(posedge clk_active) begin
    if (rst)
      slot_active <= '0;
    else begin
      if (post_begin)
        slot_active[post_slot_q] <= 1'b1;
      // The slot stays active while its completion waits for the queue,
      // and is cleared as the queue accepts it. The clear needs the gate
      // open at the accept, which the offered slot's finished_q holds.
      if (completion_valid_q && completion_ready)
        slot_active[completion_slot_q] <= 1'b0;
    end
  end

  assign completion_valid = completion_valid_q;
  assign completion_slot  = completion_slot_q;

  // ===========================================================================
  // Copy drop and busy
  // ===========================================================================
  logic drop_valid_q;

  always_ff @(posedge clk) begin
    if (rst)
      drop_valid_q <= 1'b0;
    else
      drop_valid_q <= parked_valid;
    drop_copy <= parked_copy;
  end

  assign drop_valid = drop_valid_q;

  assign busy = (|slot_active) || post_state != POST_IDLE || grant_state != GRANT_IDLE ||
                wake_valid || wake_q || (|wake_seen) || (|wake_slot) ||
                post_valid || park_valid || parked_valid || issue_count_valid || (|count_up) || (|count_down) ||
                drop_valid_q || completion_valid_q;

endmodule
