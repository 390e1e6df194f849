// -----------------------------------------------------------------------------
// scatter.sv : reply beats to host writes through the byte rotator
// -----------------------------------------------------------------------------
module scatter
  import rndv_pkg::*;
(
  input  logic                 clk,
  input  logic                 clk_free,
  input  logic                 rst,
  input  logic                 core_open,

  input  logic                 reply_valid,
  output logic                 reply_ready,
  input  logic [TAG_W-1:0]     reply_tag,
  input  logic [11:0]          reply_offset,
  input  logic [6:0]           reply_bytes,
  input  logic                 reply_last,
  input  logic [511:0]         reply_data,

  output logic                 hostwr_valid,
  output logic [ADDR_W-1:0]    hostwr_addr,
  output logic [63:0]          hostwr_be,
  output logic [511:0]         hostwr_data,
  input  logic                 hostwr_credit,

  output logic                 lookup_valid,
  output logic [TAG_W-1:0]     lookup_tag,
  output logic                 lookup_soon,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENTRY_W-1:0]   lookup_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 lookup_free,

  output logic                 release_valid,
  input  logic                 release_ready,
  output logic [TAG_W-1:0]     release_tag,
  output logic [PEER_W-1:0]    release_peer,
  output logic [LEN_W-1:0]     release_bytes,
  output logic [SLOT_W-1:0]    release_slot,
  output logic [SECTION_W-1:0] release_section,
  output logic                 drop_pulse,

  output logic                 buffer_access_soon,
  output logic                 buffer_write,
  output logic                 buffer_read,
  output logic [5:0]           buffer_address,
  output logic [511:0]         buffer_write_data,
  output logic [TAG_W-1:0]     buffer_write_tag,
  output logic [11:0]          buffer_write_offset,
  output logic [6:0]           buffer_write_bytes,
  output logic                 buffer_write_last,
  input  logic [511:0]         buffer_read_data,
  output logic [5:0]           buffer_head_address,
  input  logic [TAG_W-1:0]     buffer_head_tag,
  input  logic [11:0]          buffer_head_offset,
  input  logic [6:0]           buffer_head_bytes,
  input  logic                 buffer_head_last,

  output logic                 busy
);

  // ---------------------------------------------------------------------------
  // Sizes and beat fields
  // ---------------------------------------------------------------------------
  localparam int CREDIT_W      = 8;
  localparam int BUFFER_DEPTH  = 64;
  localparam int BUFFER_LIMIT  = BUFFER_DEPTH - 2;
  // A last beat holds its release entry over eight edges, from its acceptance
  // to the transfer of its release. The ready flop counts a transfer at its
  // own edge as a free entry, so eight entries keep reply_ready high at one
  // last beat a cycle while releases are taken.
  localparam int RELEASE_DEPTH = 8;
  localparam int RESERVE_W     = $clog2(RELEASE_DEPTH + 1);
  localparam int RELEASE_W     = TAG_W + PEER_W + LEN_W + SLOT_W + SECTION_W;

  localparam int META_TAG_LO    = 0;
  localparam int META_OFFSET_LO = TAG_W;
  localparam int META_BYTES_LO  = TAG_W + 12;
  localparam int META_LAST      = TAG_W + 19;
  localparam int META_W         = TAG_W + 20;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic                 ready_q;
  logic                 credit_pulse_q;
  logic [CREDIT_W-1:0]  credit_q;
  logic [RESERVE_W-1:0] reserved_q;

  logic [1:0]           entry_valid;
  logic [1:0]           entry_direct;
  logic [META_W-1:0]    entry_meta [2];
  logic [511:0]         entry_data [2];
  logic                 write_entry;
  logic                 read_entry;
  logic                 head_valid;
  logic                 head_direct;
  logic [META_W-1:0]    head_meta;
  logic [511:0]         head_data;
  logic                 skid_valid;
  logic                 skid_direct;

  logic [6:0]           count_q;
  logic [5:0]           write_pointer_q;
  logic [5:0]           read_pointer_q;

  logic                 slot_valid;
  logic [5:0]           slot_pointer;
  logic [META_W-1:0]    slot_meta;

  logic                 s1_valid;
  logic                 s1_drained;
  logic [5:0]           s1_pointer;
  logic [META_W-1:0]    s1_meta;
  logic [5:0]           s1_cross_low;
  logic                 s1_cross_wrap;
  logic                 s1_cross_none;
  logic [511:0]         s1_data;

  logic                 s2_valid;
  logic                 s2_drained;
  logic [5:0]           s2_lane;
  logic [6:0]           s2_end;
  logic                 s2_crossing;
  logic [57:0]          s2_local_line;
  logic [6:0]           s2_line_add;
  logic                 s2_last;
  logic [RELEASE_W-1:0] s2_release;
  logic [511:0]         s2_data;

  logic                 s3_valid;
  logic [5:0]           s3_lane;
  logic [6:0]           s3_end;
  logic                 s3_crossing;
  logic [57:0]          s3_line;
  logic                 s3_last;
  logic [RELEASE_W-1:0] s3_release;
  logic [511:0]         s3_data;

  logic                 s4_valid;
  logic                 s4_crossing;
  logic [5:0]           s4_end;
  logic [57:0]          s4_line;
  logic [63:0]          s4_be;
  logic                 s4_last;
  logic [RELEASE_W-1:0] s4_release;
  logic [511:0]         s4_data;

  logic                 out_valid;
  logic                 out_second;
  logic [5:0]           out_end;
  logic [57:0]          out_line;
  logic [63:0]          out_be;
  logic [511:0]         out_data;
  logic                 out_last;
  logic [RELEASE_W-1:0] out_release;

  logic                 drop_q;

  logic [RESERVE_W-1:0] release_count;
  logic                 release_valid_q;
  logic [RELEASE_W-1:0] release_queue [RELEASE_DEPTH];

  // ---------------------------------------------------------------------------
  // Port acceptance and routing
  // ---------------------------------------------------------------------------
  logic              transfer;
  logic [META_W-1:0] port_meta;
  logic              credit_two;
  logic              buffer_idle;
  logic              direct_ok;
  logic              direct_take;

  assign transfer  = reply_valid & ready_q;
  assign port_meta = {reply_last, reply_bytes, reply_offset, reply_tag};

  // A beat takes the direct path only with nothing stored or on its way to
  // the buffer, so that it can never pass a buffered beat of its own tag.
  assign credit_two  = credit_q >= CREDIT_W'(2);
  assign buffer_idle = (count_q == 7'd0) & ~(head_valid & ~head_direct) & ~(skid_valid & ~skid_direct);
  assign direct_ok   = buffer_idle & credit_two;
  assign direct_take = transfer & direct_ok;

  // ---------------------------------------------------------------------------
  // Lookup slot: drained beat first, else a direct beat at the head
  // ---------------------------------------------------------------------------
  logic              head_turn;
  logic              lookup_from_head;
  logic [META_W-1:0] lookup_meta;

  // A beat bound for the buffer turns direct at the head when the buffer is
  // empty and two credits and a release entry are free. Otherwise one buffered
  // beat keeps every later beat behind it, and the path alternates a fill and
  // a drain at half a beat a cycle.
  assign head_turn        = head_valid & ~head_direct & (count_q == 7'd0) & credit_two
                          & (reserved_q != RESERVE_W'(RELEASE_DEPTH));
  assign lookup_from_head = ~slot_valid & head_valid & (head_direct | head_turn);
  assign lookup_valid     = slot_valid | lookup_from_head;
  assign lookup_meta      = slot_valid ? slot_meta : head_meta;
  assign lookup_tag       = lookup_meta[META_TAG_LO +: TAG_W];

  // ---------------------------------------------------------------------------
  // Line crossing bounds, formed before the lookup edge
  // ---------------------------------------------------------------------------
  // A beat crosses its host line exactly when the low six bits of the local
  // address fall in a cyclic range that depends only on the offset and the
  // byte count. The range is formed ahead, so that the late entry bits meet
  // two compares rather than two additions.
  logic [5:0] lookup_offset_low;
  logic [6:0] lookup_bytes;
  logic [5:0] cross_low;
  logic [5:0] cross_high;

  assign lookup_offset_low = lookup_meta[META_OFFSET_LO +: 6];
  assign lookup_bytes      = lookup_meta[META_BYTES_LO +: 7];
  assign cross_low         = 6'(7'd65 - lookup_bytes - {1'b0, lookup_offset_low});
  assign cross_high        = ~lookup_offset_low;

  // ---------------------------------------------------------------------------
  // Entry check in the cycle after the lookup edge
  // ---------------------------------------------------------------------------
  logic [63:0] entry_local;
  logic [5:0]  local_low;
  logic [6:0]  low_sum;
  logic [5:0]  lane;
  logic [6:0]  line_end;
  logic        above_low;
  logic        below_high;
  logic        crossing;
  logic        s1_drop;
  logic        s1_keep;
  logic        hold;
  logic [1:0]  spare_return;

  assign entry_local = lookup_entry[ENT_LOCAL_LO +: 64];
  assign local_low   = entry_local[5:0];
  assign low_sum     = {1'b0, local_low} + {1'b0, s1_meta[META_OFFSET_LO +: 6]};
  assign lane        = low_sum[5:0];
  assign line_end    = {1'b0, lane} + s1_meta[META_BYTES_LO +: 7];

  assign above_low   = local_low >= s1_cross_low;
  assign below_high  = local_low <= ~s1_meta[META_OFFSET_LO +: 6];
  assign crossing    = ~s1_cross_none & (s1_cross_wrap ? (above_low | below_high) : (above_low & below_high));
  assign s1_drop     = s1_valid & lookup_free;
  assign s1_keep     = s1_valid & ~lookup_free;

  // A crossing beat needs the output register for two cycles, so the beat
  // behind it stays in the lookup slot for one cycle and a bubble follows it.
  assign hold = s1_keep & crossing;

  always_comb begin
    spare_return = 2'd0;
    if (s1_drop) begin
      spare_return = 2'd2;
    end else if (s1_keep & ~crossing) begin
      spare_return = 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer schedule
  // ---------------------------------------------------------------------------
  logic       head_pop;
  logic       drain_go;
  logic       slot_next;
  logic       skid_next;
  logic [6:0] buffer_used;
  logic       buffer_room;
  logic [RESERVE_W-1:0] release_need;
  logic       release_room;
  logic       reserve;
  logic       unreserve;
  logic       release_pop;

  assign buffer_write = head_valid & ~head_direct & ~head_turn;
  assign head_pop     = buffer_write | (lookup_from_head & ~hold);

  // Drains are decided from the credit count of the previous edge. reply_ready
  // is low in every cycle the drain slot holds a beat, so that a drain never
  // meets a fill at the buffer macros.
  assign drain_go  = (count_q != 7'd0) & credit_two & (reserved_q != RESERVE_W'(RELEASE_DEPTH)) & ~(slot_valid & hold);
  assign slot_next = drain_go | (slot_valid & hold);
  assign skid_next = skid_valid ? ~head_pop : (transfer & head_valid & ~head_pop);

  assign buffer_read  = s1_valid & s1_drained;
  assign buffer_used  = count_q
                      + {6'd0, slot_valid}
                      + {6'd0, buffer_read}
                      + {6'd0, buffer_write}
                      + {6'd0, skid_valid & ~skid_direct};
  assign buffer_room  = buffer_used <= 7'(BUFFER_LIMIT);

  assign reserve      = (direct_take & reply_last)
                      | (drain_go & buffer_head_last)
                      | (head_turn & head_meta[META_LAST]);
  assign unreserve    = s1_drop & s1_meta[META_LAST];
  assign release_pop  = release_valid_q & release_ready;
  assign release_need = reserved_q
                      + RESERVE_W'(transfer & reply_last)
                      + RESERVE_W'(drain_go & buffer_head_last)
                      + RESERVE_W'(head_turn & head_meta[META_LAST]);
  // A release that transfers at this edge frees its entry at this edge. The
  // late transfer meets the count at the last gate.
  assign release_room = (release_need < RESERVE_W'(RELEASE_DEPTH))
                      | (release_pop & (release_need == RESERVE_W'(RELEASE_DEPTH)));

  // ---------------------------------------------------------------------------
  // Ungated: ready, credits, release reservations
  // ---------------------------------------------------------------------------
  logic [CREDIT_W-1:0] credit_take;

  assign credit_take = (direct_take | drain_go | head_turn) ? CREDIT_W'(2) : CREDIT_W'(0);

  always_ff @(posedge clk_free) begin
    if (rst) begin
      ready_q        <= 1'b0;
      credit_pulse_q <= 1'b0;
      credit_q       <= '0;
      reserved_q     <= '0;
    end else begin
      ready_q        <= core_open & ~skid_next & ~slot_next & buffer_room & release_room;
      credit_pulse_q <= hostwr_credit;
      credit_q       <= credit_q + CREDIT_W'(credit_pulse_q) + CREDIT_W'(spare_return) - credit_take;
      reserved_q     <= reserved_q + RESERVE_W'(reserve) - RESERVE_W'(unreserve) - RESERVE_W'(release_pop);
    end
  end

  assign reply_ready = ready_q;

  // ---------------------------------------------------------------------------
  // Ungated: input register and skid register
  // ---------------------------------------------------------------------------
  // The two registers form a queue of two entries. A free entry loads the port
  // every cycle, so the wide data never waits on the late crossing check.
  assign head_valid  = entry_valid[read_entry];
  assign head_direct = entry_direct[read_entry];
  assign head_meta   = entry_meta[read_entry];
  assign head_data   = entry_data[read_entry];
  assign skid_valid  = entry_valid[~read_entry];
  assign skid_direct = entry_direct[~read_entry];

  always_ff @(posedge clk_free) begin
    if (rst) begin
      entry_valid <= 2'b00;
      write_entry <= 1'b0;
      read_entry  <= 1'b0;
    end else begin
      if (transfer) begin
        entry_valid[write_entry] <= 1'b1;
        write_entry              <= ~write_entry;
      end
      if (head_pop) begin
        entry_valid[read_entry] <= 1'b0;
        read_entry              <= ~read_entry;
      end
    end
  end

  always_ff @(posedge clk_free) begin
    for (int i = 0; i < 2; i++) begin
      if (~entry_valid[i]) begin
        entry_direct[i] <= direct_ok;
        entry_meta[i]   <= port_meta;
        entry_data[i]   <= reply_data;
      end else if (head_turn & (read_entry == 1'(i))) begin
        entry_direct[i] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer pointers and drain slot
  // ---------------------------------------------------------------------------
  assign buffer_address      = buffer_write ? write_pointer_q : s1_pointer;
  assign buffer_head_address = read_pointer_q;
  assign buffer_write_data   = head_data;
  assign buffer_write_tag    = head_meta[META_TAG_LO +: TAG_W];
  assign buffer_write_offset = head_meta[META_OFFSET_LO +: 12];
  assign buffer_write_bytes  = head_meta[META_BYTES_LO +: 7];
  assign buffer_write_last   = head_meta[META_LAST];

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q         <= 7'd0;
      write_pointer_q <= 6'd0;
      read_pointer_q  <= 6'd0;
      slot_valid      <= 1'b0;
    end else begin
      count_q         <= count_q + {6'd0, buffer_write} - {6'd0, drain_go};
      write_pointer_q <= write_pointer_q + {5'd0, buffer_write};
      read_pointer_q  <= read_pointer_q + {5'd0, drain_go};
      slot_valid      <= slot_next;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_go) begin
      slot_pointer <= read_pointer_q;
      slot_meta    <= {buffer_head_last, buffer_head_bytes, buffer_head_offset, buffer_head_tag};
    end
  end

  // ---------------------------------------------------------------------------
  // Edge 1: lookup, beat into stage 1
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= lookup_valid & ~hold;
    end
  end

  always_ff @(posedge clk) begin
    s1_drained    <= slot_valid;
    s1_pointer    <= slot_pointer;
    s1_meta       <= lookup_meta;
    s1_cross_low  <= cross_low;
    s1_cross_wrap <= cross_low > cross_high;
    s1_cross_none <= lookup_bytes == 7'd1;
    s1_data       <= head_data;
  end

  // ---------------------------------------------------------------------------
  // Edge 2: entry registered, rotate amount and line end formed
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      drop_q   <= 1'b0;
    end else begin
      s2_valid <= s1_keep;
      drop_q   <= s1_drop;
    end
  end

  always_ff @(posedge clk) begin
    s2_drained    <= s1_drained;
    s2_lane       <= lane;
    s2_end        <= line_end;
    s2_crossing   <= crossing;
    s2_local_line <= entry_local[63:6];
    s2_line_add   <= {1'b0, s1_meta[META_OFFSET_LO + 6 +: 6]} + {6'd0, low_sum[6]};
    s2_last       <= s1_meta[META_LAST];
    s2_release    <= {s1_meta[META_TAG_LO +: TAG_W],
                      lookup_entry[ENT_PEER_LO +: PEER_W],
                      lookup_entry[ENT_LEN_LO +: LEN_W],
                      lookup_entry[ENT_SLOT_LO +: SLOT_W],
                      lookup_entry[ENT_SECTION_LO +: SECTION_W]};
    s2_data       <= s1_data;
  end

  assign drop_pulse = drop_q;

  // ---------------------------------------------------------------------------
  // Edge 3: rotate by 32, 16 and 8 bytes, host line formed
  // ---------------------------------------------------------------------------
  logic [511:0] rotate_in;
  logic [511:0] rotate_32;
  logic [511:0] rotate_16;
  logic [511:0] rotate_8;

  // Drained beats take their data straight from the buffer macros, read at
  // the edge that moved them into stage 2.
  assign rotate_in = s2_drained ? buffer_read_data : s2_data;
  assign rotate_32 = s2_lane[5] ? {rotate_in[255:0], rotate_in[511:256]} : rotate_in;
  assign rotate_16 = s2_lane[4] ? {rotate_32[383:0], rotate_32[511:384]} : rotate_32;
  assign rotate_8  = s2_lane[3] ? {rotate_16[447:0], rotate_16[511:448]} : rotate_16;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_lane     <= s2_lane;
    s3_end      <= s2_end;
    s3_crossing <= s2_crossing;
    s3_line     <= s2_local_line + {51'd0, s2_line_add};
    s3_last     <= s2_last;
    s3_release  <= s2_release;
    s3_data     <= rotate_8;
  end

  // ---------------------------------------------------------------------------
  // Edge 4: rotate by 4, 2 and 1 bytes, byte enables of the first line
  // ---------------------------------------------------------------------------
  logic [511:0] rotate_4;
  logic [511:0] rotate_2;
  logic [511:0] rotate_1;
  logic [63:0]  first_be;

  assign rotate_4 = s3_lane[2] ? {s3_data[479:0], s3_data[511:480]} : s3_data;
  assign rotate_2 = s3_lane[1] ? {rotate_4[495:0], rotate_4[511:496]} : rotate_4;
  assign rotate_1 = s3_lane[0] ? {rotate_2[503:0], rotate_2[511:504]} : rotate_2;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      first_be[k] = (7'(k) >= {1'b0, s3_lane}) & (7'(k) < s3_end);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_crossing <= s3_crossing;
    s4_end      <= s3_end[5:0];
    s4_line     <= s3_line;
    s4_be       <= first_be;
    s4_last     <= s3_last;
    s4_release  <= s3_release;
    s4_data     <= rotate_1;
  end

  // ---------------------------------------------------------------------------
  // Edge 5: host write output register
  // ---------------------------------------------------------------------------
  logic [63:0] second_be;

  always_comb begin
    for (int k = 0; k < 64; k++) begin
      second_be[k] = 6'(k) < out_end;
    end
  end

  // The second line of a crossing beat reuses the rotated data in place. The
  // bubble behind the beat leaves stage 4 empty for that edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      out_second <= 1'b0;
    end else if (out_second) begin
      out_valid  <= 1'b1;
      out_second <= 1'b0;
    end else begin
      out_valid  <= s4_valid;
      out_second <= s4_valid & s4_crossing;
    end
  end

  always_ff @(posedge clk) begin
    if (out_second) begin
      out_line <= out_line + 58'd1;
      out_be   <= second_be;
    end else begin
      out_line    <= s4_line;
      out_be      <= s4_be;
      out_end     <= s4_end;
      out_data    <= s4_data;
      out_last    <= s4_last;
      out_release <= s4_release;
    end
  end

  assign hostwr_valid = out_valid;
  assign hostwr_addr  = {out_line, 6'd0};
  assign hostwr_be    = out_be;
  assign hostwr_data  = out_data;

  // ---------------------------------------------------------------------------
  // Release queue
  // ---------------------------------------------------------------------------
  logic                 release_push;
  logic [RESERVE_W-1:0] release_count_next;
  logic [RESERVE_W-1:0] release_position;
  logic [RELEASE_W-1:0] release_above [RELEASE_DEPTH];

  // A release leaves after the cycle that carried the tag's last write.
  assign release_push       = out_valid & ~out_second & out_last;
  assign release_count_next = release_count + RESERVE_W'(release_push) - RESERVE_W'(release_pop);
  assign release_position   = release_count - RESERVE_W'(release_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      release_count   <= '0;
      release_valid_q <= 1'b0;
    end else begin
      release_count   <= release_count_next;
      release_valid_q <= release_count_next != '0;
    end
  end

  always_comb begin
    for (int i = 0; i < RELEASE_DEPTH - 1; i++) begin
      release_above[i] = release_queue[i + 1];
    end
    release_above[RELEASE_DEPTH - 1] = release_queue[RELEASE_DEPTH - 1];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RELEASE_DEPTH; i++) begin
      if (release_push & (release_position == RESERVE_W'(i))) begin
        release_queue[i] <= out_release;
      end else if (release_pop) begin
        release_queue[i] <= release_above[i];
      end
    end
  end

  assign release_valid = release_valid_q;
  assign {release_tag, release_peer, release_bytes, release_slot, release_section} = release_queue[0];

  // ---------------------------------------------------------------------------
  // Gate enables
  // ---------------------------------------------------------------------------
  assign lookup_soon = transfer | head_valid | slot_valid | (count_q != 7'd0);

  assign buffer_access_soon = (transfer & ~direct_ok)
                            | buffer_write
                            | (skid_valid & ~skid_direct)
                            | (count_q != 7'd0)
                            | slot_valid
                            | buffer_read;

  assign busy = transfer | head_valid | slot_valid | (count_q != 7'd0)
              | s1_valid | s2_valid | s3_valid | s4_valid
              | out_valid | out_second | drop_q | release_valid_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk_free) begin
    if (!rst) begin
      assert (!(transfer && skid_valid));
      assert (!(buffer_write && buffer_read));
      assert (!(out_second && s4_valid));
      assert (reserved_q <= RESERVE_W'(RELEASE_DEPTH));
      assert (!(release_push && release_count == RESERVE_W'(RELEASE_DEPTH) && !release_pop));
    end
  end

`ifndef SYNTHESIS
  // These checks relate flops across the path, so they wait for a reset that
  // has reached the gated stages. The first edge's reset may be a random start
  // value with the gate closed, so two edges in reset are counted.
  logic [1:0] reset_edges = 2'd0;

  always_ff @(posedge clk_free) begin
    if (rst) begin
      if (reset_edges != 2'd2) reset_edges <= reset_edges + 2'd1;
    end else if (reset_edges == 2'd2) begin
      // Beat order and credit takes
      assert ($onehot0({direct_take, drain_go, head_turn}));
      assert (!(head_valid && head_direct && count_q != 7'd0));
      assert (!(skid_valid && skid_direct && !head_direct));

      // Release reservations
      assert (reserved_q == RESERVE_W'({entry_valid[0] & entry_direct[0] & entry_meta[0][META_LAST]})
                          + RESERVE_W'({entry_valid[1] & entry_direct[1] & entry_meta[1][META_LAST]})
                          + RESERVE_W'(slot_valid & slot_meta[META_LAST])
                          + RESERVE_W'(s1_valid & s1_meta[META_LAST])
                          + RESERVE_W'(s2_valid & s2_last)
                          + RESERVE_W'(s3_valid & s3_last)
                          + RESERVE_W'(s4_valid & s4_last)
                          + RESERVE_W'(out_valid & out_last)
                          + release_count);
    end
  end
`endif

endmodule
