// -----------------------------------------------------------------------------
// rndv_engine.sv : rendezvous datatype engine top level
// -----------------------------------------------------------------------------
module rndv_engine
  import rndv_pkg::*;
#(
  parameter int NUM_ITERATORS = 2
) (
  // Clocks, resets and scan
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  // Scan chains are stitched after placement, so scan_in has no load here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // Reply in
  input  logic         reply_valid,
  output logic         reply_ready,
  input  logic [8:0]   reply_tag,
  input  logic [11:0]  reply_offset,
  input  logic [6:0]   reply_bytes,
  input  logic         reply_last,
  input  logic [511:0] reply_data,

  // Read request out
  output logic         readreq_valid,
  input  logic         readreq_ready,
  output logic [127:0] readreq_data,

  // Host write out
  output logic         hostwr_valid,
  output logic [63:0]  hostwr_addr,
  output logic [63:0]  hostwr_be,
  output logic [511:0] hostwr_data,
  input  logic         hostwr_credit,

  // Descriptor fetch
  output logic         descreq_valid,
  input  logic         descreq_ready,
  output logic [63:0]  descreq_addr,
  input  logic         descrsp_valid,
  input  logic [255:0] descrsp_data,

  // Register port
  input  logic         csr_req,
  input  logic         csr_write,
  // Registers are word aligned, so the two byte address bits are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  csr_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata
);

  localparam int N = NUM_ITERATORS;

  // ===========================================================================
  // Clock roots
  // ===========================================================================
  logic core_root;
  logic reg_root;

  clock_mux u_core_clock_mux (
    .clk_main (core_clk),
    .clk_alt  (scan_clk),
    .select   (scan_mode),
    .clk_out  (core_root)
  );

  clock_mux u_reg_clock_mux (
    .clk_main (reg_clk),
    .clk_alt  (scan_clk),
    .select   (scan_mode),
    .clk_out  (reg_root)
  );

  // ===========================================================================
  // Reset synchronizers
  // ===========================================================================
  logic core_reset;
  logic reg_reset;
  logic core_reset_in_reg;
  logic reg_reset_in_core;

  reset_sync u_core_reset_sync (
    .clk   (core_root),
    .rst_n (core_rst_n),
    .rst   (core_reset)
  );

  reset_sync u_reg_reset_sync (
    .clk   (reg_root),
    .rst_n (reg_rst_n),
    .rst   (reg_reset)
  );

  reset_sync u_core_reset_to_reg (
    .clk   (reg_root),
    .rst_n (core_rst_n),
    .rst   (core_reset_in_reg)
  );

  reset_sync u_reg_reset_to_core (
    .clk   (core_root),
    .rst_n (reg_rst_n),
    .rst   (reg_reset_in_core)
  );

  // Registered reset fan-out
  logic rst_iterator_q;
  logic rst_tables_q;
  logic rst_scatter_q;
  logic rst_dispatch_q;
  logic rst_core_cross_q;
  logic rst_reg_q;
  logic rst_reg_cross_q;

  always_ff @(posedge core_root) begin
    rst_iterator_q   <= core_reset;
    rst_tables_q     <= core_reset;
    rst_scatter_q    <= core_reset;
    rst_dispatch_q   <= core_reset;
    rst_core_cross_q <= core_reset | reg_reset_in_core;
  end

  always_ff @(posedge reg_root) begin
    rst_reg_q       <= reg_reset;
    rst_reg_cross_q <= reg_reset | core_reset_in_reg;
  end

  // ===========================================================================
  // Port handshakes in reset
  // ===========================================================================
  // The synchronizer outputs rise with the reset pins, one edge ahead of the
  // registered fan-out, so they close the ports combinationally. The release
  // is synchronous, so a handshake output never rises between edges. A valid
  // and ready pair transfers only with both high at the port, so gating the
  // engine's side is enough there.
  logic reply_ready_q;
  logic readreq_valid_q;
  logic descreq_valid_q;
  logic hostwr_valid_q;
  logic csr_ack_q;
  logic descrsp_valid_qualified;
  logic hostwr_credit_qualified;
  logic csr_req_qualified;

  assign reply_ready   = reply_ready_q && !core_reset;
  assign readreq_valid = readreq_valid_q && !core_reset;
  assign descreq_valid = descreq_valid_q && !core_reset;
  assign hostwr_valid  = hostwr_valid_q && !core_reset;
  assign csr_ack       = csr_ack_q && !reg_reset;

  assign descrsp_valid_qualified = descrsp_valid && !core_reset;
  assign hostwr_credit_qualified = hostwr_credit && !core_reset;
  assign csr_req_qualified       = csr_req && !reg_reset;

  // ===========================================================================
  // Regional clock gates
  // ===========================================================================
  logic clk_iterator;
  logic clk_tables;
  logic clk_scatter;
  logic clk_buffer;
  logic busy_iterator_region;
  logic busy_tables_region;
  logic busy_scatter_region;
  logic busy_buffer_region;
  logic enable_iterator_q;
  logic enable_tables_q;
  logic enable_scatter_q;
  logic enable_buffer_q;

  // Gates are held open for the whole core reset so that gated flops see it
  always_ff @(posedge core_root) begin
    enable_iterator_q <= busy_iterator_region | core_reset;
    enable_tables_q   <= busy_tables_region | core_reset;
    enable_scatter_q  <= busy_scatter_region | core_reset;
    enable_buffer_q   <= busy_buffer_region | core_reset;
  end

  clock_gate u_iterator_gate (
    .clk         (core_root),
    .enable      (enable_iterator_q),
    .test_enable (scan_en),
    .clk_gated   (clk_iterator)
  );

  clock_gate u_tables_gate (
    .clk         (core_root),
    .enable      (enable_tables_q),
    .test_enable (scan_en),
    .clk_gated   (clk_tables)
  );

  clock_gate u_scatter_gate (
    .clk         (core_root),
    .enable      (enable_scatter_q),
    .test_enable (scan_en),
    .clk_gated   (clk_scatter)
  );

  clock_gate u_buffer_gate (
    .clk         (core_root),
    .enable      (enable_buffer_q),
    .test_enable (scan_en),
    .clk_gated   (clk_buffer)
  );

  assign scan_out = '0;

  // ===========================================================================
  // Interconnect
  // ===========================================================================
  logic core_open;

  // Commands and completions
  logic         command_valid;
  logic         command_ready;
  // Command bits 31:26 are reserved and never decoded
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COMMAND_W-1:0] command_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         completion_valid;
  logic         completion_ready;
  logic [5:0]   completion_slot;
  logic         drop_pulse;
  logic [31:0]  default_window;

  // Dispatch targets
  logic         load_cmd_valid;
  logic         load_cmd_ready;
  logic [7:0]   load_cmd_store;
  logic [7:0]   load_cmd_entries;
  logic [63:0]  load_cmd_address;
  logic         load_busy;
  logic         post_valid;
  logic         post_ready;
  logic [5:0]   post_slot;
  logic [7:0]   post_peer;
  logic [7:0]   post_type;
  logic [11:0]  post_count;
  logic [31:0]  post_element_bytes;
  logic [63:0]  post_local;
  logic [63:0]  post_remote;
  logic         window_cmd_valid;
  logic         window_cmd_ready;
  logic [7:0]   window_cmd_peer;
  logic [31:0]  window_cmd_bytes;

  // Tag lookup and release
  logic         lookup_valid;
  logic [8:0]   lookup_tag;
  logic [127:0] lookup_entry;
  logic         lookup_free;
  logic         release_valid;
  logic         release_ready;
  logic [8:0]   release_tag;
  logic [7:0]   release_peer;
  logic [12:0]  release_bytes;
  logic [5:0]   release_slot;
  // No unit reads the section of a release
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]   release_section;
  /* verilator lint_on UNUSEDSIGNAL */

  // Allocation and issue
  logic         alloc_valid;
  logic [8:0]   alloc_tag;
  logic         issue_valid;
  logic         issue_ready;
  logic [127:0] issue_entry;
  logic [127:0] issue_request;

  // Section grants
  logic [N-1:0] grant_valid;
  logic [N-1:0] grant_soon;
  logic [N-1:0] iterator_idle;
  logic [7:0]   grant_section_id;
  logic [7:0]   grant_peer;
  logic [1:0]   grant_copy;
  logic [7:0]   grant_type;
  logic [63:0]  grant_local;
  logic [63:0]  grant_remote;
  logic [127:0] grant_checkpoint;

  // Runs
  logic [N-1:0]     run_valid;
  logic [N-1:0]     run_ready;
  logic [N*64-1:0]  run_local;
  logic [N*64-1:0]  run_remote;
  logic [N*29-1:0]  run_bytes;
  logic [N-1:0]     run_last;
  logic [N*128-1:0] run_checkpoint;
  logic [N*8-1:0]   run_section_id;
  logic [N*8-1:0]   run_peer;
  logic [N*2-1:0]   run_copy;
  logic [N-1:0]     flush;

  // Issue counts and parking
  logic         issue_count_valid;
  logic [5:0]   issue_count_slot;
  logic         park_valid;
  logic         park_ready;
  logic [7:0]   park_section_id;
  logic [127:0] park_checkpoint;
  logic [1:0]   park_kind;
  logic [1:0]   park_copy;
  logic [7:0]   park_peer;
  logic         sections_waiting;

  // Flow control
  logic [N*32-1:0] copy_window;
  logic            take_valid;
  logic [1:0]      take_copy;
  logic [12:0]     take_bytes;
  logic            acquire_valid;
  logic [7:0]      acquire_peer;
  logic            acquire_done;
  logic [1:0]      acquire_copy;
  logic            drop_valid;
  logic [1:0]      drop_copy;
  logic            wake_valid;
  logic [7:0]      wake_peer;

  // Descriptor store reads
  logic [N-1:0]   store_read_req;
  logic [N*8-1:0] store_read_addr;
  logic [N-1:0]   store_read_grant;
  logic [127:0]   store_read_data;
  logic [N-1:0]   store_read_valid;

  // Unit busy flags
  logic         busy_scatter;
  logic         busy_reply_buffer;
  logic         busy_tag_table;
  logic         busy_flow_control;
  logic         busy_message_control;
  logic         busy_request_generator;
  logic [N-1:0] busy_iterator;
  logic         busy_descriptor_fetch;

  assign busy_iterator_region = busy_message_control | busy_request_generator | busy_descriptor_fetch;
  assign busy_tables_region   = busy_tag_table | busy_flow_control;
  assign busy_scatter_region  = busy_scatter;
  assign busy_buffer_region   = busy_reply_buffer;

  // ===========================================================================
  // Command dispatch
  // ===========================================================================
  logic [3:0] opcode;
  logic       is_load;
  logic       is_post;
  logic       is_window;
  logic       load_hold_q;
  logic       dispatch_open;

  assign opcode    = command_data[CMD_OPCODE_LO +: 4];
  assign is_load   = (opcode == OP_LOAD);
  assign is_post   = (opcode == OP_POST);
  assign is_window = (opcode == OP_WINDOW);

  // Commands wait for the window walk after a core reset, and later commands
  // wait for a LOAD to finish. The hold covers the cycle after the LOAD is
  // taken, before load_busy is seen.
  always_ff @(posedge core_root) begin
    if (rst_dispatch_q)
      load_hold_q <= 1'b0;
    else
      load_hold_q <= load_cmd_valid && load_cmd_ready && enable_iterator_q;
  end

  assign dispatch_open    = core_open && !load_busy && !load_hold_q;
  assign load_cmd_valid   = command_valid && dispatch_open && is_load;
  assign post_valid       = command_valid && dispatch_open && is_post;
  assign window_cmd_valid = command_valid && dispatch_open && is_window;

  // A target behind a regional gate takes a command only at an edge where its
  // clock runs, and that is known here from the gate's enable flop. The valid
  // alone raises the target's busy, so the clock follows one cycle later.
  always_comb begin
    command_ready = dispatch_open;
    if (is_load)
      command_ready = dispatch_open && load_cmd_ready && enable_iterator_q;
    else if (is_post)
      command_ready = dispatch_open && post_ready && enable_iterator_q;
    else if (is_window)
      command_ready = dispatch_open && window_cmd_ready && enable_tables_q;
  end

  // Command fields
  assign load_cmd_store     = command_data[CMD_STORE_LO +: 8];
  assign load_cmd_entries   = command_data[CMD_COUNT_LO +: 8];
  assign load_cmd_address   = command_data[CMD_LOCAL_LO +: 64];
  assign post_slot          = command_data[CMD_SLOT_LO +: 6];
  assign post_peer          = command_data[CMD_PEER_LO +: 8];
  assign post_type          = command_data[CMD_STORE_LO +: 8];
  assign post_count         = command_data[CMD_COUNT_LO +: 12];
  assign post_element_bytes = command_data[CMD_ELEMENT_LO +: 32];
  assign post_local         = command_data[CMD_LOCAL_LO +: 64];
  assign post_remote        = command_data[CMD_REMOTE_LO +: 64];
  assign window_cmd_peer    = command_data[CMD_PEER_LO +: 8];
  assign window_cmd_bytes   = command_data[CMD_WINDOW_LO +: 32];

  // ===========================================================================
  // Register block
  // ===========================================================================
  // The core side of the register block runs on the ungated clock. A completion
  // or drop from a gated unit counts only at an edge where that unit is clocked,
  // so a valid or pulse held while its gate is closed is taken exactly once.
  csr_block u_csr_block (
    .reg_clk          (reg_root),
    .reg_rst          (rst_reg_q),
    .reg_cross_rst    (rst_reg_cross_q),
    .csr_req          (csr_req_qualified),
    .csr_write        (csr_write),
    .csr_word         (csr_addr[15:2]),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack_q),
    .csr_rdata        (csr_rdata),
    .default_window   (default_window),
    .core_clk         (core_root),
    .core_cross_rst   (rst_core_cross_q),
    .command_valid    (command_valid),
    .command_ready    (command_ready),
    .command_data     (command_data),
    .completion_valid (completion_valid && enable_iterator_q),
    .completion_ready (completion_ready),
    .completion_slot  (completion_slot),
    .drop_pulse       (drop_pulse && enable_scatter_q)
  );

  // ===========================================================================
  // Units
  // ===========================================================================
  // ---------------------------------------------------------------------------
  // Reply path
  // ---------------------------------------------------------------------------
  logic         lookup_soon;
  logic         buffer_access_soon;
  logic         buffer_write;
  logic         buffer_read;
  logic [5:0]   buffer_address;
  logic [511:0] buffer_write_data;
  logic [8:0]   buffer_write_tag;
  logic [11:0]  buffer_write_offset;
  logic [6:0]   buffer_write_bytes;
  logic         buffer_write_last;
  logic [511:0] buffer_read_data;
  logic [5:0]   buffer_head_address;
  logic [8:0]   buffer_head_tag;
  logic [11:0]  buffer_head_offset;
  logic [6:0]   buffer_head_bytes;
  logic         buffer_head_last;

  scatter u_scatter (
    .clk                 (clk_scatter),
    .clk_free            (core_root),
    .rst                 (rst_scatter_q),
    .core_open           (core_open),
    .reply_valid         (reply_valid),
    .reply_ready         (reply_ready_q),
    .reply_tag           (reply_tag),
    .reply_offset        (reply_offset),
    .reply_bytes         (reply_bytes),
    .reply_last          (reply_last),
    .reply_data          (reply_data),
    .hostwr_valid        (hostwr_valid_q),
    .hostwr_addr         (hostwr_addr),
    .hostwr_be           (hostwr_be),
    .hostwr_data         (hostwr_data),
    .hostwr_credit       (hostwr_credit_qualified),
    .lookup_valid        (lookup_valid),
    .lookup_tag          (lookup_tag),
    .lookup_soon         (lookup_soon),
    .lookup_entry        (lookup_entry),
    .lookup_free         (lookup_free),
    .release_valid       (release_valid),
    .release_ready       (release_ready),
    .release_tag         (release_tag),
    .release_peer        (release_peer),
    .release_bytes       (release_bytes),
    .release_slot        (release_slot),
    .release_section     (release_section),
    .drop_pulse          (drop_pulse),
    .buffer_access_soon  (buffer_access_soon),
    .buffer_write        (buffer_write),
    .buffer_read         (buffer_read),
    .buffer_address      (buffer_address),
    .buffer_write_data   (buffer_write_data),
    .buffer_write_tag    (buffer_write_tag),
    .buffer_write_offset (buffer_write_offset),
    .buffer_write_bytes  (buffer_write_bytes),
    .buffer_write_last   (buffer_write_last),
    .buffer_read_data    (buffer_read_data),
    .buffer_head_address (buffer_head_address),
    .buffer_head_tag     (buffer_head_tag),
    .buffer_head_offset  (buffer_head_offset),
    .buffer_head_bytes   (buffer_head_bytes),
    .buffer_head_last    (buffer_head_last),
    .busy                (busy_scatter)
  );

  reply_buffer u_reply_buffer (
    .clk          (clk_buffer),
    .access_soon  (buffer_access_soon),
    .write        (buffer_write),
    .read         (buffer_read),
    .address      (buffer_address),
    .write_data   (buffer_write_data),
    .write_tag    (buffer_write_tag),
    .write_offset (buffer_write_offset),
    .write_bytes  (buffer_write_bytes),
    .write_last   (buffer_write_last),
    .read_data    (buffer_read_data),
    .head_address (buffer_head_address),
    .head_tag     (buffer_head_tag),
    .head_offset  (buffer_head_offset),
    .head_bytes   (buffer_head_bytes),
    .head_last    (buffer_head_last),
    .busy         (busy_reply_buffer)
  );

  // ---------------------------------------------------------------------------
  // Tables
  // ---------------------------------------------------------------------------
  tag_table u_tag_table (
    .clk           (clk_tables),
    .rst           (rst_tables_q),
    .test_enable   (scan_en),
    .core_open     (core_open),
    .lookup_valid  (lookup_valid),
    .lookup_tag    (lookup_tag),
    .lookup_soon   (lookup_soon),
    .lookup_entry  (lookup_entry),
    .lookup_free   (lookup_free),
    .alloc_valid   (alloc_valid),
    .alloc_tag     (alloc_tag),
    .issue_valid   (issue_valid),
    .issue_entry   (issue_entry),
    .issue_request (issue_request),
    .issue_ready   (issue_ready),
    .readreq_valid (readreq_valid_q),
    .readreq_ready (readreq_ready),
    .readreq_data  (readreq_data),
    .release_valid (release_valid),
    .release_ready (release_ready),
    .release_tag   (release_tag),
    .busy          (busy_tag_table)
  );

  // The window walk copies DEFAULT_WINDOW, so a register reset holds it at peer
  // 0 through the core crossing reset. That flop alone samples the asynchronous
  // assertion, so the walk's own flops all see the hold at the same edge.
  flow_control #(
    .NUM_ITERATORS (N)
  ) u_flow_control (
    .clk              (clk_tables),
    .rst              (rst_tables_q),
    .test_enable      (scan_en),
    .copy_window      (copy_window),
    .take_valid       (take_valid),
    .take_copy        (take_copy),
    .take_bytes       (take_bytes),
    .acquire_valid    (acquire_valid),
    .acquire_peer     (acquire_peer),
    .acquire_done     (acquire_done),
    .acquire_copy     (acquire_copy),
    .drop_valid       (drop_valid),
    .drop_copy        (drop_copy),
    .release_valid    (release_valid),
    .release_ready    (release_ready),
    .release_peer     (release_peer),
    .release_bytes    (release_bytes),
    .window_cmd_valid (window_cmd_valid),
    .window_cmd_ready (window_cmd_ready),
    .window_cmd_peer  (window_cmd_peer),
    .window_cmd_bytes (window_cmd_bytes),
    .wake_valid       (wake_valid),
    .wake_peer        (wake_peer),
    .default_window   (default_window),
    .walk_hold        (rst_core_cross_q),
    .core_open        (core_open),
    .busy             (busy_flow_control)
  );

  // ---------------------------------------------------------------------------
  // Issue path
  // ---------------------------------------------------------------------------
  message_control #(
    .NUM_ITERATORS (N)
  ) u_message_control (
    .clk                (clk_iterator),
    .rst                (rst_iterator_q),
    .test_enable        (scan_en),
    .post_valid         (post_valid),
    .post_ready         (post_ready),
    .post_slot          (post_slot),
    .post_peer          (post_peer),
    .post_type          (post_type),
    .post_count         (post_count),
    .post_element_bytes (post_element_bytes),
    .post_local         (post_local),
    .post_remote        (post_remote),
    .iterator_idle      (iterator_idle),
    .grant_valid        (grant_valid),
    .grant_soon         (grant_soon),
    .grant_section_id   (grant_section_id),
    .grant_peer         (grant_peer),
    .grant_copy         (grant_copy),
    .grant_type         (grant_type),
    .grant_local        (grant_local),
    .grant_remote       (grant_remote),
    .grant_checkpoint   (grant_checkpoint),
    .issue_count_valid  (issue_count_valid),
    .issue_count_slot   (issue_count_slot),
    .park_valid         (park_valid),
    .park_section_id    (park_section_id),
    .park_checkpoint    (park_checkpoint),
    .park_kind          (park_kind),
    .park_copy          (park_copy),
    .park_peer          (park_peer),
    .park_ready         (park_ready),
    .sections_waiting   (sections_waiting),
    .release_valid      (release_valid),
    .release_ready      (release_ready),
    .release_slot       (release_slot),
    .acquire_valid      (acquire_valid),
    .acquire_peer       (acquire_peer),
    .acquire_done       (acquire_done),
    .acquire_copy       (acquire_copy),
    .drop_valid         (drop_valid),
    .drop_copy          (drop_copy),
    .wake_valid         (wake_valid),
    .wake_peer          (wake_peer),
    .copy_window        (copy_window),
    .completion_valid   (completion_valid),
    .completion_ready   (completion_ready),
    .completion_slot    (completion_slot),
    .busy               (busy_message_control)
  );

  request_generator #(
    .NUM_ITERATORS (N)
  ) u_request_generator (
    .clk               (clk_iterator),
    .rst               (rst_iterator_q),
    .test_enable       (scan_en),
    .run_valid         (run_valid),
    .run_ready         (run_ready),
    .run_local         (run_local),
    .run_remote        (run_remote),
    .run_bytes         (run_bytes),
    .run_last          (run_last),
    .run_checkpoint    (run_checkpoint),
    .run_section_id    (run_section_id),
    .run_peer          (run_peer),
    .run_copy          (run_copy),
    .flush             (flush),
    .alloc_valid       (alloc_valid),
    .alloc_tag         (alloc_tag),
    .issue_valid       (issue_valid),
    .issue_entry       (issue_entry),
    .issue_request     (issue_request),
    .issue_ready       (issue_ready),
    .copy_window       (copy_window),
    .take_valid        (take_valid),
    .take_copy         (take_copy),
    .take_bytes        (take_bytes),
    .issue_count_valid (issue_count_valid),
    .issue_count_slot  (issue_count_slot),
    .park_valid        (park_valid),
    .park_section_id   (park_section_id),
    .park_checkpoint   (park_checkpoint),
    .park_kind         (park_kind),
    .park_copy         (park_copy),
    .park_peer         (park_peer),
    .park_ready        (park_ready),
    .sections_waiting  (sections_waiting),
    .busy              (busy_request_generator)
  );

  // ---------------------------------------------------------------------------
  // Walk
  // ---------------------------------------------------------------------------
  // Each iterator has a regional gate of its own. Its enable also takes the
  // grant that message_control is about to send and the iterator's own store
  // request, because a grant pulse and a store answer reach an iterator that
  // may already be idle.
  for (genvar i = 0; i < N; i++) begin : gen_iterator
    logic busy_walk;
    logic enable_q;
    logic clk_walk;

    assign busy_walk = busy_iterator[i] | grant_soon[i] | store_read_req[i];

    always_ff @(posedge core_root) begin
      enable_q <= busy_walk | core_reset;
    end

    clock_gate u_iterator_gate (
      .clk         (core_root),
      .enable      (enable_q),
      .test_enable (scan_en),
      .clk_gated   (clk_walk)
    );

    layout_iterator u_layout_iterator (
      .clk              (clk_walk),
      .rst              (rst_iterator_q),
      .test_enable      (scan_en),
      .grant_valid      (grant_valid[i]),
      .grant_section_id (grant_section_id),
      .grant_peer       (grant_peer),
      .grant_copy       (grant_copy),
      .grant_type       (grant_type),
      .grant_local      (grant_local),
      .grant_remote     (grant_remote),
      .grant_checkpoint (grant_checkpoint),
      .iterator_idle    (iterator_idle[i]),
      .run_valid        (run_valid[i]),
      .run_ready        (run_ready[i]),
      .run_local        (run_local[64*i +: 64]),
      .run_remote       (run_remote[64*i +: 64]),
      .run_bytes        (run_bytes[29*i +: 29]),
      .run_last         (run_last[i]),
      .run_checkpoint   (run_checkpoint[128*i +: 128]),
      .run_section_id   (run_section_id[8*i +: 8]),
      .run_peer         (run_peer[8*i +: 8]),
      .run_copy         (run_copy[2*i +: 2]),
      .flush            (flush[i]),
      .store_read_req   (store_read_req[i]),
      .store_read_addr  (store_read_addr[8*i +: 8]),
      .store_read_grant (store_read_grant[i]),
      .store_read_data  (store_read_data),
      .store_read_valid (store_read_valid[i]),
      .busy             (busy_iterator[i])
    );

`ifndef SYNTHESIS
    // Inputs that are not held handshakes must meet an open gate
    always_ff @(posedge core_root) begin
      if (enable_q == 1'b0) begin
        assert (!grant_valid[i]);
        assert (!flush[i]);
        assert (!run_ready[i]);
        assert (!store_read_grant[i]);
        assert (!store_read_valid[i]);
        assert (!rst_iterator_q);
      end
    end
`endif
  end

  // The descriptor response register runs on the ungated clock
  descriptor_fetch #(
    .NUM_ITERATORS (N)
  ) u_descriptor_fetch (
    .clk              (clk_iterator),
    .clk_free         (core_root),
    .rst              (rst_iterator_q),
    .test_enable      (scan_en),
    .core_open        (core_open),
    .load_cmd_valid   (load_cmd_valid),
    .load_cmd_ready   (load_cmd_ready),
    .load_cmd_store   (load_cmd_store),
    .load_cmd_entries (load_cmd_entries),
    .load_cmd_address (load_cmd_address),
    .load_busy        (load_busy),
    .descreq_valid    (descreq_valid_q),
    .descreq_ready    (descreq_ready),
    .descreq_addr     (descreq_addr),
    .descrsp_valid    (descrsp_valid_qualified),
    .descrsp_data     (descrsp_data),
    .store_read_req   (store_read_req),
    .store_read_addr  (store_read_addr),
    .store_read_grant (store_read_grant),
    .store_read_data  (store_read_data),
    .store_read_valid (store_read_valid),
    .busy             (busy_descriptor_fetch)
  );

endmodule
