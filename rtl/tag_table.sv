// -----------------------------------------------------------------------------
// tag_table.sv : outstanding read tags, entries and read requests
// -----------------------------------------------------------------------------
module tag_table
  import rndv_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,
  input  logic                 core_open,

  input  logic                 lookup_valid,
  input  logic [TAG_W-1:0]     lookup_tag,
  input  logic                 lookup_soon,
  output logic [ENTRY_W-1:0]   lookup_entry,
  output logic                 lookup_free,

  output logic                 alloc_valid,
  output logic [TAG_W-1:0]     alloc_tag,
  input  logic                 issue_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ENTRY_W-1:0]   issue_entry,
  input  logic [REQUEST_W-1:0] issue_request,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                 issue_ready,

  output logic                 readreq_valid,
  input  logic                 readreq_ready,
  output logic [REQUEST_W-1:0] readreq_data,

  input  logic                 release_valid,
  input  logic                 release_ready,
  input  logic [TAG_W-1:0]     release_tag,

  output logic                 busy
);

  localparam int TAGS         = 1 << TAG_W;
  localparam int BANK_TAGS    = TAGS / 2;
  localparam int ENTRY_USED   = ENT_PEER_LO + PEER_W;
  localparam int REQUEST_USED = REQ_ALIGN_LO + 6;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  /* verilator lint_off MULTIDRIVEN */
  logic [TAGS-1:0]         available;
  /* verilator lint_on MULTIDRIVEN */
  logic [TAG_W:0]          allocated_count;
  logic                    offer_valid;
  logic [TAG_W-1:0]        offer_tag;
  logic                    last_bank;

  logic [1:0]              pending;
  logic [ENTRY_USED-1:0]   pending_entry   [2];
  logic [REQUEST_USED-1:0] pending_request [2];
  logic                    write_turn;

  logic [1:0]              request_count;
  logic [REQUEST_USED-1:0] request_queue [2];
  logic                    readreq_valid_q;

  logic                    lookup_bank_q;
  logic                    lookup_free_q;
  logic                    armed;

  // ---------------------------------------------------------------------------
  // Bank access: lookups first, queued entry writes in idle cycles
  // ---------------------------------------------------------------------------
  logic [1:0]   bank_lookup;
  logic [1:0]   bank_ready;
  logic [1:0]   bank_write;
  logic         request_room;
  logic [127:0] bank_rdata [2];

  assign request_room = request_count != 2'd2;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_lookup[b] = lookup_valid & (lookup_tag[TAG_W-1] == b[0]);
      bank_ready[b]  = pending[b] & ~bank_lookup[b] & request_room;
    end
    bank_write[0] = bank_ready[0] & ~(bank_ready[1] & write_turn);
    bank_write[1] = bank_ready[1] & ~(bank_ready[0] & ~write_turn);
  end

  sram_256x128 u_tag_bank0 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (bank_lookup[0] | bank_write[0]),
    .we          (~bank_lookup[0]),
    .addr        (bank_lookup[0] ? lookup_tag[7:0] : pending_request[0][REQ_TAG_LO +: 8]),
    .wdata       ({{(ENTRY_W - ENTRY_USED){1'b0}}, pending_entry[0]}),
    .rdata       (bank_rdata[0])
  );

  sram_256x128 u_tag_bank1 (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (bank_lookup[1] | bank_write[1]),
    .we          (~bank_lookup[1]),
    .addr        (bank_lookup[1] ? lookup_tag[7:0] : pending_request[1][REQ_TAG_LO +: 8]),
    .wdata       ({{(ENTRY_W - ENTRY_USED){1'b0}}, pending_entry[1]}),
    .rdata       (bank_rdata[1])
  );

  always_ff @(posedge clk) begin
    lookup_bank_q <= lookup_tag[TAG_W-1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_free_q <= 1'b1;
    end else begin
      lookup_free_q <= ~lookup_valid | available[lookup_tag] | (offer_valid & (lookup_tag == offer_tag));
    end
  end

  assign lookup_entry = bank_rdata[lookup_bank_q];
  assign lookup_free  = lookup_free_q;

  // ---------------------------------------------------------------------------
  // Free tag search, one candidate per bank
  // ---------------------------------------------------------------------------
  // The offered tag is already taken out of the available map, so that the
  // search needs no mask in front of it.
  logic [1:0] candidate_valid;
  logic [7:0] candidate_index [2];

  // Lowest free index of a bank as a tree of pairs, eight levels deep.
  for (genvar b = 0; b < 2; b++) begin : gen_search
    logic [BANK_TAGS-1:0] level_valid [9];
    logic [7:0]           level_index [9][BANK_TAGS];

    always_comb begin
      for (int l = 0; l < 9; l++) begin
        level_valid[l] = '0;
        for (int i = 0; i < BANK_TAGS; i++) begin
          level_index[l][i] = '0;
        end
      end
      level_valid[0] = available[b * BANK_TAGS +: BANK_TAGS];
      for (int l = 0; l < 8; l++) begin
        for (int i = 0; i < (BANK_TAGS >> (l + 1)); i++) begin
          level_valid[l + 1][i] = level_valid[l][2 * i] | level_valid[l][2 * i + 1];
          if (level_valid[l][2 * i]) begin
            level_index[l + 1][i] = level_index[l][2 * i];
          end else begin
            level_index[l + 1][i] = level_index[l][2 * i + 1] | (8'd1 << l);
          end
        end
      end
    end

    assign candidate_valid[b] = level_valid[8][0];
    assign candidate_index[b] = level_index[8][0];
  end

  // ---------------------------------------------------------------------------
  // Allocation offer
  // ---------------------------------------------------------------------------
  logic       alloc_take;
  logic       offer_bank;
  logic [1:0] queue_clear;
  logic [1:0] preferred;
  logic       choose_bank;
  logic       choose_valid;

  assign offer_bank  = offer_tag[TAG_W-1];
  assign issue_ready = offer_valid & ~pending[offer_bank] & armed;
  assign alloc_take  = issue_valid & issue_ready;

  // Prefer a bank whose write queue stays empty, then alternate banks.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      queue_clear[b] = ~pending[b] & ~(alloc_take & (offer_bank == b[0]));
      preferred[b]   = candidate_valid[b] & queue_clear[b];
    end
    if (preferred[0] & preferred[1]) begin
      choose_bank = ~last_bank;
    end else if (preferred[0] | preferred[1]) begin
      choose_bank = preferred[1];
    end else if (candidate_valid[0] & candidate_valid[1]) begin
      choose_bank = ~last_bank;
    end else begin
      choose_bank = candidate_valid[1];
    end
    choose_valid = candidate_valid[0] | candidate_valid[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= 1'b0;
      last_bank   <= 1'b0;
    end else if (~offer_valid | alloc_take) begin
      offer_valid <= choose_valid;
      last_bank   <= choose_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (~offer_valid | alloc_take) begin
      offer_tag <= {choose_bank, candidate_index[choose_bank]};
    end
  end

  assign alloc_valid = offer_valid;
  assign alloc_tag   = offer_tag;

  // ---------------------------------------------------------------------------
  // Available map and allocated count
  // ---------------------------------------------------------------------------
  logic release_take;
  logic offer_load;

  assign release_take = release_valid & release_ready;
  assign offer_load   = (~offer_valid | alloc_take) & choose_valid;

  // One gate for each bank's half of the map
  for (genvar b = 0; b < 2; b++) begin : gen_map
    logic offer_here;
    logic release_here;
    logic map_load;
    logic clk_map;

    assign offer_here   = offer_load & (choose_bank == 1'(b));
    assign release_here = release_take & (release_tag[TAG_W-1] == 1'(b));
    assign map_load     = rst | offer_here | release_here;

    clock_gate u_map_gate (
      .clk         (clk),
      .enable      (map_load),
      .test_enable (test_enable),
      .clk_gated   (clk_map)
    );

    // Bit by bit, so that each half's process drives only its own bits
    always_ff @(posedge clk_map) begin
      for (int i = 0; i < BANK_TAGS; i++) begin
        if (rst) begin
          available[b * BANK_TAGS + i] <= 1'b1;
        end else if (release_here && release_tag[TAG_W-2:0] == 8'(i)) begin
          available[b * BANK_TAGS + i] <= 1'b1;
        end else if (offer_here && candidate_index[b] == 8'(i)) begin
          available[b * BANK_TAGS + i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      allocated_count <= '0;
    end else begin
      allocated_count <= allocated_count + {{TAG_W{1'b0}}, alloc_take} - {{TAG_W{1'b0}}, release_take};
    end
  end

  // ---------------------------------------------------------------------------
  // Entry write queues, one entry per bank
  // ---------------------------------------------------------------------------
  logic [REQUEST_USED-1:0] issued_request;

  // The request carries the offered tag whatever the issuer put in that field.
  assign issued_request = {issue_request[REQUEST_USED-1:REQ_TAG_LO + TAG_W],
                           offer_tag,
                           issue_request[REQ_TAG_LO-1:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      pending    <= 2'b00;
      write_turn <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (alloc_take & (offer_bank == b[0])) begin
          pending[b] <= 1'b1;
        end else if (bank_write[b]) begin
          pending[b] <= 1'b0;
        end
      end
      if (bank_write[0] | bank_write[1]) begin
        write_turn <= bank_write[0];
      end
    end
  end

  logic clk_pending;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (alloc_take),
    .test_enable (test_enable),
    .clk_gated   (clk_pending)
  );

  always_ff @(posedge clk_pending) begin
    for (int b = 0; b < 2; b++) begin
      if (offer_bank == b[0]) begin
        pending_entry[b]   <= issue_entry[ENTRY_USED-1:0];
        pending_request[b] <= issued_request;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read request queue
  // ---------------------------------------------------------------------------
  logic                    request_push;
  logic                    request_pop;
  logic [REQUEST_USED-1:0] push_request;
  logic [1:0]              request_count_next;

  assign request_push       = bank_write[0] | bank_write[1];
  assign push_request       = bank_write[1] ? pending_request[1] : pending_request[0];
  assign request_pop        = readreq_valid_q & readreq_ready;
  assign request_count_next = request_count + {1'b0, request_push} - {1'b0, request_pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      request_count   <= 2'd0;
      readreq_valid_q <= 1'b0;
    end else begin
      request_count   <= request_count_next;
      readreq_valid_q <= core_open & (request_count_next != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (request_pop) begin
      request_queue[0] <= (request_count == 2'd2) ? request_queue[1] : push_request;
      request_queue[1] <= push_request;
    end else begin
      if (request_count == 2'd0) begin
        request_queue[0] <= push_request;
      end
      if (request_count == 2'd1) begin
        request_queue[1] <= push_request;
      end
    end
  end

  assign readreq_valid = readreq_valid_q;
  assign readreq_data  = {{(REQUEST_W - REQUEST_USED){1'b0}}, request_queue[0]};

  // ---------------------------------------------------------------------------
  // Gate enable
  // ---------------------------------------------------------------------------
  assign busy = lookup_soon | (allocated_count != '0) | (|pending) | (request_count != 2'd0)
              | issue_valid | ~offer_valid | release_valid;

  // The issuer sees issue_ready only when the next edge is known to reach
  // this region, which holds when busy was high before the last edge that did.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else begin
      armed <= busy;
    end
  end

endmodule
