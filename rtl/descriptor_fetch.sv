// -----------------------------------------------------------------------------
// descriptor_fetch.sv : descriptor loads and the descriptor store ports
// -----------------------------------------------------------------------------
module descriptor_fetch
  import rndv_pkg::*;
#(
  parameter int NUM_ITERATORS = 2
) (
  input  logic                              clk,
  input  logic                              clk_free,
  input  logic                              rst,
  input  logic                              test_enable,
  input  logic                              core_open,

  input  logic                              load_cmd_valid,
  output logic                              load_cmd_ready,
  input  logic [STORE_W-1:0]                load_cmd_store,
  input  logic [7:0]                        load_cmd_entries,
  // Bits 4:0 are dropped, since descriptors are 32-byte aligned
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_W-1:0]                 load_cmd_address,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                              load_busy,

  output logic                              descreq_valid,
  input  logic                              descreq_ready,
  output logic [ADDR_W-1:0]                 descreq_addr,
  input  logic                              descrsp_valid,
  input  logic [255:0]                      descrsp_data,

  input  logic [NUM_ITERATORS-1:0]          store_read_req,
  input  logic [NUM_ITERATORS*STORE_W-1:0]  store_read_addr,
  output logic [NUM_ITERATORS-1:0]          store_read_grant,
  output logic [127:0]                      store_read_data,
  output logic [NUM_ITERATORS-1:0]          store_read_valid,

  output logic                              busy
);

  localparam int FIFO_DEPTH = 4;
  localparam int POINTER_W  = $clog2(FIFO_DEPTH);
  localparam int FILL_W     = POINTER_W + 1;
  localparam int GRANT_W    = (NUM_ITERATORS > 1) ? $clog2(NUM_ITERATORS) : 1;

  // ---------------------------------------------------------------------------
  // Response register (free clock)
  // ---------------------------------------------------------------------------
  logic          response_valid;
  logic [255:0]  response_data;

  always_ff @(posedge clk_free) begin
    if (rst)
      response_valid <= 1'b0;
    else
      response_valid <= descrsp_valid;
  end

  // A response has no ready, so this gate hangs off clk_free and opens on the
  // valid itself rather than waiting for the iterator region.
  logic clk_response;

  clock_gate u_response_gate (
    .clk         (clk_free),
    .enable      (descrsp_valid),
    .test_enable (test_enable),
    .clk_gated   (clk_response)
  );

  always_ff @(posedge clk_response) begin
    response_data <= descrsp_data;
  end

  // ---------------------------------------------------------------------------
  // Load command
  // ---------------------------------------------------------------------------
  logic                 load_accept;
  logic [7:0]           entries_to_request;
  logic [7:0]           entries_to_write;
  logic [FILL_W-1:0]    outstanding;
  logic [FILL_W-1:0]    fifo_count;
  logic                 request_possible;
  logic                 request_raise;
  logic                 request_transfer;
  logic                 landing;
  logic                 drain;
  logic                 drain_pop;

  assign load_cmd_ready = !load_busy && !rst;
  assign load_accept    = load_cmd_valid && load_cmd_ready;

  // ---------------------------------------------------------------------------
  // Descriptor requests
  // ---------------------------------------------------------------------------
  // A request is raised only while a landing entry is free for its response,
  // and the entry stays reserved from the raise until it is drained.
  assign request_possible = core_open
                         && entries_to_request != '0
                         && (fifo_count + outstanding) < FILL_W'(FIFO_DEPTH);
  assign request_transfer = descreq_valid && descreq_ready;
  assign request_raise    = request_possible && (!descreq_valid || descreq_ready);
  assign landing          = response_valid && outstanding != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      descreq_valid      <= 1'b0;
      load_busy          <= 1'b0;
      entries_to_request <= '0;
      entries_to_write   <= '0;
      outstanding        <= '0;
    end else begin
      if (!descreq_valid || descreq_ready)
        descreq_valid <= request_possible;

      if (load_accept)
        entries_to_request <= load_cmd_entries;
      else if (request_raise)
        entries_to_request <= entries_to_request - 1'b1;

      if (load_accept) begin
        entries_to_write <= load_cmd_entries;
        load_busy        <= load_cmd_entries != '0;
      end else if (drain_pop) begin
        entries_to_write <= entries_to_write - 1'b1;
        load_busy        <= entries_to_write != 8'd1;
      end

      outstanding <= outstanding + FILL_W'(request_raise) - FILL_W'(landing);
    end
  end

  // Between loads the address and store pointers follow the command bus, so
  // that the accept itself only starts the counters. A load of at most 255
  // entries carries out of address bits 12:5 at most once, so the upper
  // bits take a precomputed increment and the late descreq_ready only
  // selects.
  logic [ADDR_W-14:0] upper_next;

  always_ff @(posedge clk) begin
    upper_next <= descreq_addr[ADDR_W-1:13] + 1'b1;

    if (!load_busy) begin
      descreq_addr <= {load_cmd_address[ADDR_W-1:5], 5'd0};
    end else if (request_transfer) begin
      descreq_addr[12:5] <= descreq_addr[12:5] + 1'b1;
      if (descreq_addr[12:5] == 8'hFF)
        descreq_addr[ADDR_W-1:13] <= upper_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Landing FIFO
  // ---------------------------------------------------------------------------
  logic [255:0]          fifo_entry [FIFO_DEPTH];
  logic [POINTER_W-1:0]  fifo_write;
  logic [POINTER_W-1:0]  fifo_read;
  logic                  drain_high;
  logic [STORE_W-1:0]    store_write_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
      drain_high <= 1'b0;
    end else begin
      if (landing)
        fifo_write <= fifo_write + 1'b1;
      if (drain_pop)
        fifo_read <= fifo_read + 1'b1;
      if (drain)
        drain_high <= !drain_high;
      fifo_count <= fifo_count + FILL_W'(landing) - FILL_W'(drain_pop);
    end
  end

  logic clk_landing;

  clock_gate u_landing_gate (
    .clk         (clk),
    .enable      (landing),
    .test_enable (test_enable),
    .clk_gated   (clk_landing)
  );

  always_ff @(posedge clk_landing) begin
    fifo_entry[fifo_write] <= response_data;
  end

  always_ff @(posedge clk) begin
    if (!load_busy)
      store_write_address <= load_cmd_store;
    else if (drain)
      store_write_address <= store_write_address + 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Store arbitration
  // ---------------------------------------------------------------------------
  // The drain goes first when the FIFO is full or when no response is still
  // expected. The second case keeps a load from waiting behind a stream of
  // iterator reads once its last entries have landed.
  logic                     drain_first;
  logic                     read_any;
  logic [GRANT_W-1:0]       last_grant;
  logic [GRANT_W-1:0]       grant_index;
  logic                     grant_found;
  logic [NUM_ITERATORS-1:0] grant;

  always_comb begin
    drain_first = (fifo_count == FILL_W'(FIFO_DEPTH))
               || (fifo_count != '0 && outstanding == '0);
    read_any    = |store_read_req;
    drain       = (fifo_count != '0) && (drain_first || !read_any);
    drain_pop   = drain && drain_high;

    // Round robin: the lowest requester above the last grant, else the lowest
    grant_found = 1'b0;
    grant_index = '0;
    for (int i = NUM_ITERATORS - 1; i >= 0; i--) begin
      if (store_read_req[i]) begin
        grant_found = 1'b1;
        grant_index = GRANT_W'(i);
      end
    end
    for (int i = NUM_ITERATORS - 1; i >= 0; i--) begin
      if (store_read_req[i] && GRANT_W'(i) > last_grant)
        grant_index = GRANT_W'(i);
    end

    grant = '0;
    if (grant_found && !drain_first)
      grant[grant_index] = 1'b1;
  end

  assign store_read_grant = grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant       <= '0;
      store_read_valid <= '0;
    end else begin
      store_read_valid <= grant;
      if (|grant)
        last_grant <= grant_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor store
  // ---------------------------------------------------------------------------
  logic          store_enable;
  logic [7:0]    store_address;
  logic [127:0]  store_write_data;

  always_comb begin
    store_enable     = drain || (|grant);
    store_address    = drain ? store_write_address : store_read_addr[STORE_W*grant_index +: STORE_W];
    store_write_data = drain_high ? fifo_entry[fifo_read][255:128] : fifo_entry[fifo_read][127:0];
  end

  sram_256x128 u_desc_store (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (store_enable),
    .we          (drain),
    .addr        (store_address),
    .wdata       (store_write_data),
    .rdata       (store_read_data)
  );

  assign busy = load_busy || load_cmd_valid || read_any || (|store_read_valid);

endmodule
