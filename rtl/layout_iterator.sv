// -----------------------------------------------------------------------------
// layout_iterator.sv : walks one section of a datatype into runs
// -----------------------------------------------------------------------------
module layout_iterator
  import rndv_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_enable,

  input  logic                      grant_valid,
  input  logic [SECTION_ID_W-1:0]   grant_section_id,
  input  logic [PEER_W-1:0]         grant_peer,
  input  logic [COPY_W-1:0]         grant_copy,
  input  logic [STORE_W-1:0]        grant_type,
  input  logic [ADDR_W-1:0]         grant_local,
  input  logic [ADDR_W-1:0]         grant_remote,
  input  logic [CHECKPOINT_W-1:0]   grant_checkpoint,
  output logic                      iterator_idle,

  output logic                      run_valid,
  input  logic                      run_ready,
  output logic [ADDR_W-1:0]         run_local,
  output logic [ADDR_W-1:0]         run_remote,
  output logic [RUN_W-1:0]          run_bytes,
  output logic                      run_last,
  output logic [CHECKPOINT_W-1:0]   run_checkpoint,
  output logic [SECTION_ID_W-1:0]   run_section_id,
  output logic [PEER_W-1:0]         run_peer,
  output logic [COPY_W-1:0]         run_copy,
  input  logic                      flush,

  output logic                      store_read_req,
  output logic [STORE_W-1:0]        store_read_addr,
  input  logic                      store_read_grant,
  input  logic [127:0]              store_read_data,
  input  logic                      store_read_valid,

  output logic                      busy
);

  localparam int LEVELS     = 4;
  localparam int INDEX_W    = COUNT_W;
  localparam int FACTOR_W   = 33;
  localparam int PRODUCT_W  = FACTOR_W + INDEX_W - 1;
  localparam int BLOCK_W    = 13;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_POSITION,
    STATE_LENGTH,
    STATE_FIRST,
    STATE_READY,
    STATE_SWEEP,
    STATE_DONE
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Section registers
  // ---------------------------------------------------------------------------
  logic [SECTION_ID_W-1:0]   section_id;
  logic [PEER_W-1:0]         section_peer;
  logic [COPY_W-1:0]         section_copy;
  logic [STORE_W-1:0]        type_address;
  logic [ADDR_W-1:0]         local_base;
  logic [INDEX_W-1:0]        outer_end;
  logic [INDEX_W-1:0]        outer_final;
  logic [CKPT_DONE_W-1:0]    resume_done;
  logic [CKPT_PACKED_W-1:0]  packed_offset;
  logic [INDEX_W-1:0]        start_index [LEVELS];
  logic [1:0]                depth_minus_one;
  logic [BLOCK_W-1:0]        block_bytes;

  // ---------------------------------------------------------------------------
  // Level slots
  // ---------------------------------------------------------------------------
  // Level words are shifted in at slot 3, so the leaf always ends in slot 3
  // and the slots left of the outermost level keep one element at the local
  // base. Every carry and address chain then runs over fixed slot numbers.
  // The leaf slot caches a whole index word, because it steps on every run.
  // An outer slot keeps the displacement of its element 0, for the reset
  // after a carry, and that of its next element, which is prefetched.
  logic                      slot_indexed    [LEVELS];
  logic                      slot_contiguous [LEVELS];
  logic [STORE_W-1:0]        slot_index_base [LEVELS];
  logic [INDEX_W-1:0]        slot_final      [LEVELS];
  logic [31:0]               slot_stride     [LEVELS];
  logic [INDEX_W-1:0]        slot_index      [LEVELS];
  logic [LEVELS-1:0]                   slot_last;
  logic [LEVELS-1:0][ADDR_W-1:0]       slot_address;
  logic [127:0]              leaf_word;
  logic [INDEX_W-3:0]        leaf_word_number;
  logic                      leaf_word_valid;
  logic [31:0]               first_displacement [LEVELS-1];
  logic                      first_valid        [LEVELS-1];
  logic [31:0]               next_displacement  [LEVELS-1];
  logic [INDEX_W-1:0]        next_index         [LEVELS-1];
  logic                      next_valid         [LEVELS-1];

  // Walk position and run state
  logic [1:0]                sweep_slot;
  logic [1:0]                sweep_slot_next;
  logic [31:0]               step_stride;
  logic                      sweep_step;
  logic                      skip_first;
  logic [ADDR_W-1:0]         remote_address;
  logic [RUN_W-1:0]          run_length;
  logic [RUN_W-1:0]          next_length;
  logic [1:0]                length_phase;
  logic                      length_done;
  logic                      first_cycle;
  logic                      end_early;

  // Store reads
  logic                      level_word_valid;
  logic [LVL_BLOCK_LO+BLOCK_W-1:0] level_word;
  logic [2:0]                load_request_level;
  logic [1:0]                load_capture_level;
  logic                      request_valid;
  logic                      request_level;
  logic [1:0]                request_slot;
  logic [INDEX_W-1:0]        request_index;
  logic [STORE_W-1:0]        request_address;
  logic                      expect_valid;
  logic                      expect_level;
  logic [1:0]                expect_slot;
  logic [INDEX_W-1:0]        expect_index;

  // Serial multiplier
  logic [1:0]                multiply_phase;
  logic [2:0]                multiply_count;
  logic signed [FACTOR_W-1:0]  multiplicand;
  logic signed [FACTOR_W+1:0]  multiplicand_triple;
  logic [INDEX_W-1:0]        multiplier;
  logic signed [PRODUCT_W-1:0] product;
  logic                      product_valid;

  // Offered run
  logic [47:0]               out_index_field;
  logic [CKPT_DONE_W-1:0]    out_done;
  logic [CKPT_PACKED_W-1:0]  out_packed;

  localparam logic [1:0] MULTIPLY_IDLE   = 2'd0;
  localparam logic [1:0] MULTIPLY_TRIPLE = 2'd1;
  localparam logic [1:0] MULTIPLY_DIGITS = 2'd2;

  // ---------------------------------------------------------------------------
  // Carry slot: innermost slot not at its last element
  // ---------------------------------------------------------------------------
  function automatic logic [1:0] carry_slot(input logic [LEVELS-1:0] last);
    logic [1:0] slot;
    slot = 2'd0;
    for (int s = 0; s < LEVELS; s++) begin
      if (!last[s])
        slot = 2'(s);
    end
    return slot;
  endfunction

  // ---------------------------------------------------------------------------
  // Sweep targets and word hits
  // ---------------------------------------------------------------------------
  logic                      positioning;
  logic                      step_mode;
  logic                      walking;
  logic [LEVELS-1:0]         last_vector;
  logic                      all_last;
  logic [INDEX_W-1:0]        target      [LEVELS];
  logic [LEVELS-1:0]         word_hit;

  always_comb begin
    for (int s = 0; s < LEVELS; s++)
      last_vector[s] = slot_last[s];
    all_last    = &last_vector;
    positioning = (state == STATE_POSITION);
    step_mode   = (state == STATE_READY) || (state == STATE_SWEEP && sweep_step);
    walking     = positioning || (state == STATE_SWEEP) || (state == STATE_READY && !all_last);

    for (int s = 0; s < LEVELS; s++) begin
      if (positioning)
        target[s] = slot_index[s];
      else if (step_mode && sweep_slot == 2'(s))
        target[s] = slot_index[s] + 1'b1;
      else
        target[s] = '0;
      if (s == LEVELS - 1)
        word_hit[s] = leaf_word_valid && leaf_word_number == target[s][INDEX_W-1:2];
      else if (target[s] == '0)
        word_hit[s] = first_valid[s];
      else
        word_hit[s] = next_valid[s] && next_index[s] == target[s];
    end
  end

  // ---------------------------------------------------------------------------
  // Index word prefetch
  // ---------------------------------------------------------------------------
  // Every index word that the planned sweep needs is requested as soon as the
  // plan is known, so a ready run waiting for the request generator hides
  // the store latency of the next step.
  logic [LEVELS-1:0]         fetch_need;
  logic [LEVELS-1:0]         slot_busy;
  logic [LEVELS-2:0]         ahead_need;
  logic [INDEX_W-1:0]        ahead_index [LEVELS-1];
  logic [STORE_W-1:0]        slot_fetch_address [LEVELS];
  logic [STORE_W-1:0]        ahead_address [LEVELS-1];
  logic                      fetch_valid;
  logic [1:0]                fetch_slot;
  logic [INDEX_W-1:0]        fetch_index;
  logic [STORE_W-1:0]        fetch_address;

  always_comb begin
    for (int s = 0; s < LEVELS; s++) begin
      slot_busy[s] = (expect_valid && !expect_level && expect_slot == 2'(s))
                  || (request_valid && !request_level && request_slot == 2'(s));
      slot_fetch_address[s] = slot_index_base[s] + target[s][STORE_W+1:2];
      fetch_need[s] = walking
                   && (2'(s) >= sweep_slot)
                   && slot_indexed[s]
                   && !word_hit[s]
                   && !slot_busy[s];
    end

    // Outer slots that the sweep has passed fetch their next element
    for (int s = 0; s < LEVELS - 1; s++) begin
      ahead_index[s]   = slot_index[s] + 1'b1;
      ahead_address[s] = slot_index_base[s] + ahead_index[s][STORE_W+1:2];
      ahead_need[s]    = (state == STATE_READY || state == STATE_SWEEP)
                      && (2'(s) < sweep_slot)
                      && slot_indexed[s]
                      && slot_index[s] != slot_final[s]
                      && !(next_valid[s] && next_index[s] == ahead_index[s])
                      && !slot_busy[s];
    end

    fetch_valid   = 1'b0;
    fetch_slot    = 2'd0;
    fetch_index   = '0;
    fetch_address = '0;
    for (int s = LEVELS - 2; s >= 0; s--) begin
      if (ahead_need[s]) begin
        fetch_valid   = 1'b1;
        fetch_slot    = 2'(s);
        fetch_index   = ahead_index[s];
        fetch_address = ahead_address[s];
      end
    end
    for (int s = LEVELS - 1; s >= 0; s--) begin
      if (fetch_need[s]) begin
        fetch_valid   = 1'b1;
        fetch_slot    = 2'(s);
        fetch_index   = target[s];
        fetch_address = slot_fetch_address[s];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep operands and fire
  // ---------------------------------------------------------------------------
  logic                      emit;
  logic                      sweep_go;
  logic                      fire_ready;
  logic                      fire;
  logic                      run_taken;
  logic [ADDR_W-1:0]         parent_address;
  logic [31:0]               displacement;
  logic [ADDR_W-1:0]         operand_a;
  logic [ADDR_W-1:0]         operand_b;
  logic [ADDR_W-1:0]         sum;
  logic                      fire_last;
  logic [LEVELS-1:0]         last_after_fire;

  assign run_taken = run_valid && run_ready;
  assign emit      = (state == STATE_READY) && (skip_first || !run_valid || run_ready);
  assign sweep_go  = positioning || (state == STATE_SWEEP) || (emit && !all_last);

  always_comb begin
    if (sweep_slot == 2'd0)
      parent_address = local_base;
    else
      parent_address = slot_address[sweep_slot - 1'b1];
    case (sweep_slot)
      2'd0:    displacement = (target[0] == '0) ? first_displacement[0] : next_displacement[0];
      2'd1:    displacement = (target[1] == '0) ? first_displacement[1] : next_displacement[1];
      2'd2:    displacement = (target[2] == '0) ? first_displacement[2] : next_displacement[2];
      default: displacement = leaf_word[32*target[LEVELS-1][1:0] +: 32];
    endcase

    if (slot_indexed[sweep_slot])
      fire_ready = word_hit[sweep_slot];
    else if (positioning && slot_index[sweep_slot] != '0)
      fire_ready = product_valid;
    else
      fire_ready = 1'b1;
    fire = sweep_go && fire_ready;

    if (slot_indexed[sweep_slot]) begin
      operand_a = parent_address;
      operand_b = {{(ADDR_W-32){displacement[31]}}, displacement};
    end else if (step_mode) begin
      operand_a = slot_address[sweep_slot];
      operand_b = {{(ADDR_W-32){step_stride[31]}}, step_stride};
    end else if (positioning && slot_index[sweep_slot] != '0) begin
      operand_a = parent_address;
      operand_b = {{(ADDR_W-PRODUCT_W){product[PRODUCT_W-1]}}, product};
    end else begin
      operand_a = parent_address;
      operand_b = '0;
    end
    sum = operand_a + operand_b;

    fire_last = slot_contiguous[sweep_slot] || (target[sweep_slot] == slot_final[sweep_slot]);
    last_after_fire = last_vector;
    last_after_fire[sweep_slot] = fire_last;
  end

  // ---------------------------------------------------------------------------
  // Folded sweep
  // ---------------------------------------------------------------------------
  // A slot that is not indexed takes its parent's address at element 0, so
  // when every slot inside the fired one is such a slot, they all take the
  // fired slot's new address, element 0 and their last flag at element 0 in
  // the same cycle, and the next run is ready in the cycle after the fire.
  logic [LEVELS-1:0]         plain_inside;
  logic [LEVELS-1:0]         first_last;
  logic                      sweep_fold;
  logic                      fold;
  logic [LEVELS-1:0]         last_after_fold;

  always_comb begin
    plain_inside[LEVELS-1] = 1'b1;
    for (int s = LEVELS - 2; s >= 0; s--)
      plain_inside[s] = plain_inside[s+1] && !slot_indexed[s+1];
    for (int s = 0; s < LEVELS; s++)
      first_last[s] = slot_contiguous[s] || slot_final[s] == '0;
    sweep_fold = (state == STATE_READY || state == STATE_SWEEP)
              && sweep_slot != 2'd3 && plain_inside[sweep_slot];
    fold = fire && sweep_fold;
    for (int s = 0; s < LEVELS; s++) begin
      if (2'(s) < sweep_slot)
        last_after_fold[s] = last_vector[s];
      else if (2'(s) == sweep_slot)
        last_after_fold[s] = fire_last;
      else
        last_after_fold[s] = first_last[s];
    end
  end

  // An outer indexed slot that fires asks for the displacement of the element
  // after the one it takes, unless it holds it already, so that it is in
  // place two cycles later
  logic                      lead_fetch;
  logic [INDEX_W-1:0]        lead_index;
  logic [STORE_W-1:0]        lead_address;
  logic                      lead_held;

  always_comb begin
    lead_index   = target[sweep_slot] + 1'b1;
    lead_address = slot_index_base[sweep_slot] + lead_index[STORE_W+1:2];
    lead_held    = 1'b0;
    for (int s = 0; s < LEVELS - 1; s++) begin
      if (sweep_slot == 2'(s))
        lead_held = next_valid[s] && next_index[s] == lead_index;
    end
    lead_fetch   = fire && (state == STATE_READY || state == STATE_SWEEP)
                && sweep_slot != 2'd3 && slot_indexed[sweep_slot] && !fire_last && !lead_held;
  end

  // ---------------------------------------------------------------------------
  // Remote address and packed offset
  // ---------------------------------------------------------------------------
  logic [ADDR_W-1:0]         remote_a;
  logic [ADDR_W-1:0]         remote_b;
  logic [ADDR_W-1:0]         remote_sum;
  logic [47:0]               index_field;

  // The operand selects come straight from flops, since they fan out to
  // the whole adder.
  always_comb begin
    if (iterator_idle) begin
      remote_a = grant_remote;
      remote_b = {{(ADDR_W-CKPT_PACKED_W){1'b0}}, grant_checkpoint[CKPT_PACKED_LO +: CKPT_PACKED_W]};
    end else if (first_cycle) begin
      remote_a = remote_address;
      remote_b = {{(ADDR_W-CKPT_DONE_W){1'b0}}, resume_done};
    end else begin
      remote_a = remote_address;
      remote_b = {{(ADDR_W-RUN_W){1'b0}}, run_length};
    end
    remote_sum = remote_a + remote_b;

    // Checkpoint indices in level order
    case (depth_minus_one)
      2'd0:    index_field = {36'd0, slot_index[3]};
      2'd1:    index_field = {24'd0, slot_index[3], slot_index[2]};
      2'd2:    index_field = {12'd0, slot_index[3], slot_index[2], slot_index[1]};
      default: index_field = {slot_index[3], slot_index[2], slot_index[1], slot_index[0]};
    endcase
  end

  // ---------------------------------------------------------------------------
  // Multiplier start requests
  // ---------------------------------------------------------------------------
  logic                      multiply_start;
  logic [FACTOR_W-1:0]       multiply_factor;
  logic [INDEX_W-1:0]        multiply_count_in;
  logic                      multiply_idle;
  logic [INDEX_W-1:0]        leaf_limit;

  always_comb begin
    multiply_idle     = (multiply_phase == MULTIPLY_IDLE) && !product_valid;
    leaf_limit        = slot_final[LEVELS-1] + 1'b1;
    multiply_start    = 1'b0;
    multiply_factor   = {{(FACTOR_W-32){slot_stride[sweep_slot][31]}}, slot_stride[sweep_slot]};
    multiply_count_in = slot_index[sweep_slot];
    if (positioning) begin
      multiply_start = multiply_idle && !slot_indexed[sweep_slot] && slot_index[sweep_slot] != '0;
    end else if (state == STATE_LENGTH && slot_contiguous[LEVELS-1]) begin
      multiply_factor = {{(FACTOR_W-BLOCK_W){1'b0}}, block_bytes};
      if (length_phase == 2'd0) begin
        multiply_start    = 1'b1;
        multiply_count_in = leaf_limit - slot_index[LEVELS-1];
      end else if (length_phase == 2'd1) begin
        multiply_start    = product_valid;
        multiply_count_in = leaf_limit;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Serial multiplier, two bits a cycle
  // ---------------------------------------------------------------------------
  logic signed [PRODUCT_W-1:0] partial;

  always_comb begin
    case (multiplier[INDEX_W-1 -: 2])
      2'd0:    partial = '0;
      2'd1:    partial = PRODUCT_W'(multiplicand);
      2'd2:    partial = PRODUCT_W'(multiplicand) <<< 1;
      default: partial = PRODUCT_W'(multiplicand_triple);
    endcase
  end

  logic product_consume;

  assign product_consume = (fire && positioning && !slot_indexed[sweep_slot])
                        || (state == STATE_LENGTH && length_phase != 2'd0 && product_valid);

  always_ff @(posedge clk) begin
    if (rst || state == STATE_IDLE) begin
      multiply_phase <= MULTIPLY_IDLE;
      product_valid  <= 1'b0;
    end else begin
      if (product_consume)
        product_valid <= 1'b0;

      if (multiply_start) begin
        multiply_phase <= MULTIPLY_TRIPLE;
      end else if (multiply_phase == MULTIPLY_TRIPLE) begin
        multiply_phase <= MULTIPLY_DIGITS;
      end else if (multiply_phase == MULTIPLY_DIGITS && multiply_count == 3'd5) begin
        multiply_phase <= MULTIPLY_IDLE;
        product_valid  <= 1'b1;
      end
    end
  end

  // The gate opens for the whole of the positioning and length states, since
  // multiply_start itself fans out to every operand register and is late
  logic multiply_load;
  logic clk_multiply;

  assign multiply_load = positioning || state == STATE_LENGTH ||
                         multiply_phase == MULTIPLY_TRIPLE || multiply_phase == MULTIPLY_DIGITS;

  clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (multiply_load),
    .test_enable (test_enable),
    .clk_gated   (clk_multiply)
  );

  always_ff @(posedge clk_multiply) begin
    if (multiply_start) begin
      multiplicand   <= multiply_factor;
      multiplier     <= multiply_count_in;
      product        <= '0;
      multiply_count <= '0;
    end else if (multiply_phase == MULTIPLY_TRIPLE) begin
      multiplicand_triple <= (FACTOR_W+2)'(multiplicand) + ((FACTOR_W+2)'(multiplicand) <<< 1);
    end else if (multiply_phase == MULTIPLY_DIGITS) begin
      product        <= (product <<< 2) + partial;
      multiplier     <= multiplier << 2;
      multiply_count <= multiply_count + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Control state
  // ---------------------------------------------------------------------------
  logic level_capture;
  logic level_is_leaf;
  logic request_taken;

  assign request_taken = request_valid && store_read_grant;
  assign level_capture = level_word_valid && state == STATE_LOAD;
  assign level_is_leaf = level_word[LVL_LEAF_BIT] || load_capture_level == 2'd3;

  // Level words are registered before use, because store data arrives late
  always_ff @(posedge clk) begin
    if (rst || state != STATE_LOAD)
      level_word_valid <= 1'b0;
    else
      level_word_valid <= store_read_valid && expect_valid && expect_level;
  end

  logic clk_level_word;

  clock_gate u_level_word_gate (
    .clk         (clk),
    .enable      (store_read_valid),
    .test_enable (test_enable),
    .clk_gated   (clk_level_word)
  );

  always_ff @(posedge clk_level_word) begin
    level_word <= store_read_data[LVL_BLOCK_LO+BLOCK_W-1:0];
  end

  // A resumed run is already offered when the ready state emits it. Where it
  // is the section's last run and is taken in that same cycle, the section
  // ends there and then, so that the iterator is idle in the next cycle, as
  // after any other last run.
  assign end_early = (state == STATE_READY) && skip_first && all_last && run_ready;

  // Idle copy of the state, for the wide selects and the port
  always_ff @(posedge clk) begin
    if (rst || flush)
      iterator_idle <= 1'b1;
    else if (state == STATE_IDLE)
      iterator_idle <= !grant_valid;
    else if (state == STATE_DONE)
      iterator_idle <= !run_valid || run_ready;
    else if (end_early)
      iterator_idle <= 1'b1;
  end

  // Next walk slot, also used to select the step stride a cycle early
  always_comb begin
    sweep_slot_next = sweep_slot;
    case (state)
      STATE_LOAD: begin
        if (level_capture && level_is_leaf)
          sweep_slot_next = 2'd0;
      end
      STATE_POSITION: begin
        if (fire && sweep_slot != 2'd3)
          sweep_slot_next = sweep_slot + 1'b1;
      end
      STATE_LENGTH: begin
        if (length_done)
          sweep_slot_next = carry_slot(last_vector);
      end
      STATE_READY, STATE_SWEEP: begin
        if (!(emit && all_last) && fire) begin
          if (sweep_slot == 2'd3)
            sweep_slot_next = carry_slot(last_after_fire);
          else if (sweep_fold)
            sweep_slot_next = carry_slot(last_after_fold);
          else
            sweep_slot_next = sweep_slot + 1'b1;
        end
      end
      default: ;
    endcase
    if (rst || flush)
      sweep_slot_next = 2'd0;
  end

  always_ff @(posedge clk) begin
    sweep_slot <= sweep_slot_next;
  end

  // Strides change only while loading, so the stride of the next slot is
  // registered here and the step adds it straight from a flop.
  always_ff @(posedge clk) begin
    step_stride <= slot_stride[sweep_slot_next];
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      state      <= STATE_IDLE;
      sweep_step <= 1'b0;
      skip_first <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (grant_valid)
            state <= STATE_LOAD;
        end

        STATE_LOAD: begin
          if (level_capture && level_is_leaf)
            state <= STATE_POSITION;
        end

        STATE_POSITION: begin
          if (fire && sweep_slot == 2'd3)
            state <= STATE_LENGTH;
        end

        STATE_LENGTH: begin
          if (length_done) begin
            state      <= (resume_done != '0) ? STATE_FIRST : STATE_READY;
            sweep_step <= 1'b1;
            skip_first <= 1'b0;
          end
        end

        STATE_FIRST: begin
          state      <= STATE_READY;
          skip_first <= 1'b1;
        end

        STATE_READY, STATE_SWEEP: begin
          if (emit)
            skip_first <= 1'b0;
          if (emit && all_last) begin
            state <= end_early ? STATE_IDLE : STATE_DONE;
          end else if (fire) begin
            if (sweep_slot == 2'd3 || sweep_fold) begin
              state      <= STATE_READY;
              sweep_step <= 1'b1;
            end else begin
              state      <= STATE_SWEEP;
              sweep_step <= 1'b0;
            end
          end else if (emit) begin
            state      <= STATE_SWEEP;
            sweep_step <= 1'b1;
          end
        end

        default: begin
          if (!run_valid || run_ready)
            state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign length_done = (state == STATE_LENGTH)
                    && (!slot_contiguous[LEVELS-1] || (length_phase == 2'd2 && product_valid));

  always_ff @(posedge clk) begin
    if (rst || flush)
      first_cycle <= 1'b0;
    else
      first_cycle <= length_done && resume_done != '0;
  end

  always_ff @(posedge clk) begin
    if (rst || state == STATE_IDLE)
      length_phase <= 2'd0;
    else if (state == STATE_LENGTH && slot_contiguous[LEVELS-1]) begin
      if (length_phase == 2'd0)
        length_phase <= 2'd1;
      else if (length_phase == 2'd1 && product_valid)
        length_phase <= 2'd2;
    end
  end

  // ---------------------------------------------------------------------------
  // Section capture
  // ---------------------------------------------------------------------------
  logic section_load;
  logic clk_section;

  assign section_load = state == STATE_IDLE && grant_valid;

  clock_gate u_section_gate (
    .clk         (clk),
    .enable      (section_load),
    .test_enable (test_enable),
    .clk_gated   (clk_section)
  );

  always_ff @(posedge clk_section) begin
    section_id     <= grant_section_id;
    section_peer   <= grant_peer;
    section_copy   <= grant_copy;
    type_address   <= grant_type;
    local_base     <= grant_local;
    outer_end      <= grant_checkpoint[CKPT_END0_LO +: INDEX_W];
    outer_final    <= grant_checkpoint[CKPT_END0_LO +: INDEX_W] - 1'b1;
    resume_done    <= grant_checkpoint[CKPT_DONE_LO +: CKPT_DONE_W];
    start_index[0] <= grant_checkpoint[CKPT_IDX0_LO +: INDEX_W];
    start_index[1] <= grant_checkpoint[CKPT_IDX1_LO +: INDEX_W];
    start_index[2] <= grant_checkpoint[CKPT_IDX2_LO +: INDEX_W];
    start_index[3] <= grant_checkpoint[CKPT_IDX3_LO +: INDEX_W];
  end

  // ---------------------------------------------------------------------------
  // Level word load and slot updates
  // ---------------------------------------------------------------------------
  logic [INDEX_W-1:0] level_final;

  assign level_final = (load_capture_level == 2'd0)
                     ? outer_final
                     : level_word[LVL_COUNT_LO +: INDEX_W] - 1'b1;

  // Level registers change only at a grant and at each level word
  logic level_load;
  logic index_load;
  logic clk_level;
  logic clk_index;

  assign level_load = section_load || level_capture;
  assign index_load = section_load || level_capture || sweep_go;

  clock_gate u_level_gate (
    .clk         (clk),
    .enable      (level_load),
    .test_enable (test_enable),
    .clk_gated   (clk_level)
  );

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_load),
    .test_enable (test_enable),
    .clk_gated   (clk_index)
  );

  always_ff @(posedge clk_level) begin
    if (section_load) begin
      load_capture_level <= 2'd0;
      for (int s = 0; s < LEVELS; s++) begin
        slot_indexed[s]    <= 1'b0;
        slot_contiguous[s] <= 1'b0;
        slot_index_base[s] <= '0;
        slot_final[s]      <= '0;
        slot_stride[s]     <= '0;
      end
    end else begin
      load_capture_level <= load_capture_level + 1'b1;
      for (int s = 0; s < LEVELS - 1; s++) begin
        slot_indexed[s]    <= slot_indexed[s+1];
        slot_contiguous[s] <= slot_contiguous[s+1];
        slot_index_base[s] <= slot_index_base[s+1];
        slot_final[s]      <= slot_final[s+1];
        slot_stride[s]     <= slot_stride[s+1];
      end
      slot_indexed[LEVELS-1]    <= level_word[LVL_KIND_LO +: 2] == KIND_INDEXED;
      slot_contiguous[LEVELS-1] <= level_is_leaf
                                && level_word[LVL_KIND_LO +: 2] == KIND_CONTIGUOUS;
      slot_index_base[LEVELS-1] <= level_word[LVL_INDEX_LO +: STORE_W];
      slot_final[LEVELS-1]      <= level_final;
      slot_stride[LEVELS-1]     <= level_word[LVL_STRIDE_LO +: 32];
      block_bytes               <= level_word[LVL_BLOCK_LO +: BLOCK_W];
      depth_minus_one           <= load_capture_level;
    end
  end

  always_ff @(posedge clk_index) begin
    if (section_load) begin
      for (int s = 0; s < LEVELS; s++)
        slot_index[s] <= '0;
    end else if (level_capture) begin
      for (int s = 0; s < LEVELS - 1; s++)
        slot_index[s] <= slot_index[s+1];
      slot_index[LEVELS-1] <= start_index[load_capture_level];
    end else if (fire) begin
      slot_index[sweep_slot] <= target[sweep_slot];
      for (int s = 0; s < LEVELS; s++) begin
        if (fold && 2'(s) > sweep_slot)
          slot_index[s] <= '0;
      end
    end
  end

  // Each level's address and last flag load only when the sweep fires on it
  // or folds over it. The gates open on sweep_go, because the word hits
  // behind fire arrive too late for a gate enable.
  for (genvar s = 0; s < LEVELS; s++) begin : gen_level
    logic address_load;
    logic clk_address;

    assign address_load = sweep_go && (sweep_slot == 2'(s) || (sweep_fold && sweep_slot < 2'(s)));

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (address_load),
      .test_enable (test_enable),
      .clk_gated   (clk_address)
    );

    always_ff @(posedge clk_address) begin
      if (fire && sweep_slot == 2'(s)) begin
        slot_address[s] <= sum;
        slot_last[s]    <= fire_last;
      end else if (fold && sweep_slot < 2'(s)) begin
        slot_address[s] <= sum;
        slot_last[s]    <= first_last[s];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Index word cache
  // ---------------------------------------------------------------------------
  logic index_capture;

  // Taken from own flops alone, to keep the late store handshake off the
  // wide enables (a read is answered in exactly the cycle after its grant)
  assign index_capture = expect_valid && !expect_level;

  logic [31:0] captured_displacement;

  assign captured_displacement = store_read_data[32*expect_index[1:0] +: 32];

  always_ff @(posedge clk) begin
    if (rst || (state == STATE_IDLE && grant_valid)) begin
      leaf_word_valid <= 1'b0;
      for (int s = 0; s < LEVELS - 1; s++) begin
        first_valid[s] <= 1'b0;
        next_valid[s]  <= 1'b0;
      end
    end else if (index_capture) begin
      for (int s = 0; s < LEVELS - 1; s++) begin
        if (expect_slot == 2'(s) && expect_index == '0)
          first_valid[s] <= 1'b1;
        if (expect_slot == 2'(s) && expect_index != '0)
          next_valid[s] <= 1'b1;
      end
      if (expect_slot == 2'd3)
        leaf_word_valid <= 1'b1;
    end
  end

  logic leaf_load;
  logic displacement_load;
  logic clk_leaf;
  logic clk_displacement;

  assign leaf_load         = index_capture && expect_slot == 2'd3;
  assign displacement_load = index_capture && expect_slot != 2'd3;

  clock_gate u_leaf_gate (
    .clk         (clk),
    .enable      (leaf_load),
    .test_enable (test_enable),
    .clk_gated   (clk_leaf)
  );

  clock_gate u_displacement_gate (
    .clk         (clk),
    .enable      (displacement_load),
    .test_enable (test_enable),
    .clk_gated   (clk_displacement)
  );

  always_ff @(posedge clk_leaf) begin
    leaf_word        <= store_read_data;
    leaf_word_number <= expect_index[INDEX_W-1:2];
  end

  always_ff @(posedge clk_displacement) begin
    for (int s = 0; s < LEVELS - 1; s++) begin
      if (expect_slot == 2'(s) && expect_index == '0)
        first_displacement[s] <= captured_displacement;
      if (expect_slot == 2'(s) && expect_index != '0) begin
        next_displacement[s] <= captured_displacement;
        next_index[s]        <= expect_index;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Store read request
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || flush || state == STATE_IDLE) begin
      request_valid <= 1'b0;
      expect_valid  <= 1'b0;
    end else begin
      expect_valid <= request_taken;
      if (state == STATE_LOAD && level_capture && level_is_leaf) begin
        request_valid <= 1'b0;
      end else if (!request_valid || request_taken) begin
        if (state == STATE_LOAD)
          request_valid <= load_request_level != 3'd4;
        else
          request_valid <= fetch_valid || lead_fetch;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE)
      load_request_level <= '0;
    else if (state == STATE_LOAD && (!request_valid || request_taken) && load_request_level != 3'd4)
      load_request_level <= load_request_level + 1'b1;

    if (request_taken) begin
      expect_level  <= request_level;
      expect_slot   <= request_slot;
      expect_index  <= request_index;
    end

    if (!request_valid || request_taken) begin
      if (state == STATE_LOAD) begin
        request_level   <= 1'b1;
        request_slot    <= 2'd0;
        request_index   <= '0;
        request_address <= type_address + STORE_W'(load_request_level[1:0]);
      end else if (fetch_valid || !lead_fetch) begin
        request_level   <= 1'b0;
        request_slot    <= fetch_slot;
        request_index   <= fetch_index;
        request_address <= fetch_address;
      end else begin
        request_level   <= 1'b0;
        request_slot    <= sweep_slot;
        request_index   <= lead_index;
        request_address <= lead_address;
      end
    end
  end

  assign store_read_req  = request_valid;
  assign store_read_addr = request_address;

  // ---------------------------------------------------------------------------
  // Run lengths, remote address and packed offset
  // ---------------------------------------------------------------------------
  logic run_state_load;
  logic clk_run_state;

  assign run_state_load = section_load || (iterator_idle && grant_valid) || emit || state == STATE_LENGTH;

  clock_gate u_run_state_gate (
    .clk         (clk),
    .enable      (run_state_load),
    .test_enable (test_enable),
    .clk_gated   (clk_run_state)
  );

  always_ff @(posedge clk_run_state) begin
    if (section_load)
      packed_offset <= grant_checkpoint[CKPT_PACKED_LO +: CKPT_PACKED_W];
    else if (emit)
      packed_offset <= packed_offset + CKPT_PACKED_W'(run_length);

    if ((iterator_idle && grant_valid) || emit)
      remote_address <= remote_sum;

    if (state == STATE_LENGTH) begin
      if (!slot_contiguous[LEVELS-1]) begin
        run_length  <= RUN_W'(block_bytes);
        next_length <= RUN_W'(block_bytes);
      end else if (length_phase == 2'd1 && product_valid) begin
        run_length  <= RUN_W'(product);
      end else if (length_phase == 2'd2 && product_valid) begin
        next_length <= RUN_W'(product);
      end
    end else if (emit) begin
      run_length <= next_length;
    end
  end

  // ---------------------------------------------------------------------------
  // Offered run
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst || flush)
      run_valid <= 1'b0;
    else if (first_cycle || (emit && !skip_first))
      run_valid <= 1'b1;
    else if (run_taken)
      run_valid <= 1'b0;
  end

  logic run_load;
  logic clk_run;

  assign run_load = first_cycle || (emit && !skip_first);

  clock_gate u_run_gate (
    .clk         (clk),
    .enable      (run_load),
    .test_enable (test_enable),
    .clk_gated   (clk_run)
  );

  always_ff @(posedge clk_run) begin
    if (first_cycle) begin
      run_local       <= slot_address[LEVELS-1] + ADDR_W'(resume_done);
      run_remote      <= remote_sum;
      run_bytes       <= run_length - RUN_W'(resume_done);
      run_last        <= all_last;
      out_index_field <= index_field;
      out_done        <= resume_done;
      out_packed      <= packed_offset;
    end else begin
      run_local       <= slot_address[LEVELS-1];
      run_remote      <= remote_address;
      run_bytes       <= run_length;
      run_last        <= all_last;
      out_index_field <= index_field;
      out_done        <= '0;
      out_packed      <= packed_offset;
    end
  end

  assign run_checkpoint = {out_packed, out_done, outer_end, out_index_field};
  assign run_section_id = section_id;
  assign run_peer       = section_peer;
  assign run_copy       = section_copy;

  assign busy           = !iterator_idle;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst && step_mode)
      assert (step_stride == slot_stride[sweep_slot]);
  end

endmodule
