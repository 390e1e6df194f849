// -----------------------------------------------------------------------------
// reset_outputs_tb.sv : outputs known after the shortest reset
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module reset_outputs_tb;

  // Reset length of the specification, and the time watched after it
  localparam real CORE_PERIOD = 1.0;
  localparam real REG_PERIOD  = 8.0;
  localparam real RESET_TIME  = 4 * REG_PERIOD;
  localparam real WATCH_TIME  = 600.0;
  localparam real SAMPLE_STEP = 0.125;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         reply_valid = 1'b0;
  logic         reply_ready;
  logic [8:0]   reply_tag = '0;
  logic [11:0]  reply_offset = '0;
  logic [6:0]   reply_bytes = '0;
  logic         reply_last = 1'b0;
  logic [511:0] reply_data = '0;
  logic         readreq_valid;
  logic         readreq_ready = 1'b0;
  logic [127:0] readreq_data;
  logic         hostwr_valid;
  logic [63:0]  hostwr_addr;
  logic [63:0]  hostwr_be;
  logic [511:0] hostwr_data;
  logic         hostwr_credit = 1'b0;
  logic         descreq_valid;
  logic         descreq_ready = 1'b0;
  logic [63:0]  descreq_addr;
  logic         descrsp_valid = 1'b0;
  logic [255:0] descrsp_data = '0;
  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [15:0]  csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         csr_ack;
  logic [31:0]  csr_rdata;

  rndv_engine dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  // Control outputs and the data qualified by them
  int   failures = 0;
  int   samples = 0;
  logic watching = 1'b0;

  task automatic unknown(input string name, input real time_ns);
    failures++;
    if (failures <= 20)
      $display("unknown %s at %0.3f ns", name, time_ns);
  endtask

  always #(SAMPLE_STEP) if (watching) begin
    samples++;
    if ($isunknown(reply_ready))   unknown("reply_ready", $realtime);
    if ($isunknown(readreq_valid)) unknown("readreq_valid", $realtime);
    if ($isunknown(hostwr_valid))  unknown("hostwr_valid", $realtime);
    if ($isunknown(descreq_valid)) unknown("descreq_valid", $realtime);
    if ($isunknown(csr_ack))       unknown("csr_ack", $realtime);
    if ($isunknown(scan_out))      unknown("scan_out", $realtime);
    if (readreq_valid === 1'b1 && $isunknown(readreq_data))
      unknown("readreq_data while valid", $realtime);
    if (hostwr_valid === 1'b1 && $isunknown({hostwr_addr, hostwr_be, hostwr_data}))
      unknown("hostwr_addr/be/data while valid", $realtime);
    if (descreq_valid === 1'b1 && $isunknown(descreq_addr))
      unknown("descreq_addr while valid", $realtime);
    if (csr_ack === 1'b1 && $isunknown(csr_rdata))
      unknown("csr_rdata while acknowledged", $realtime);
  end

  // Register reads through the handshake
  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    @(negedge reg_clk);
    csr_req   = 1'b1;
    csr_write = 1'b0;
    csr_addr  = address;
    do @(posedge reg_clk); while (csr_ack !== 1'b1);
    value = csr_rdata;
    @(negedge reg_clk);
    csr_req = 1'b0;
  endtask

  int   ready_rise_cycle = -1;
  int   core_cycles = 0;
  always @(posedge core_clk) if (watching) begin
    core_cycles++;
    if (ready_rise_cycle < 0 && reply_ready === 1'b1)
      ready_rise_cycle = core_cycles;
  end

  function automatic int unknown_bits(input logic [1023:0] value, input int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      if ($isunknown(value[i]))
        count++;
    return count;
  endfunction

  initial begin
    #(RESET_TIME + WATCH_TIME + 500.0);
    $display("FAIL reset_outputs: no verdict by %0.0f ns", $realtime);
    $finish;
  end

  logic [31:0] id_value;
  logic [31:0] status_value;
  logic [31:0] space_value;

  initial begin
    // Both resets together for their minimum length
    #(RESET_TIME);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    watching   = 1'b1;

    #(100.0);
    register_read(16'h0000, id_value);
    register_read(16'h0004, status_value);
    register_read(16'h0030, space_value);
    if (id_value !== 32'h524E4456) begin
      failures++;
      $display("ID read %h, expected 524e4456", id_value);
    end
    #(WATCH_TIME - ($realtime - RESET_TIME));

    $display("reads: ID %h STATUS %h CMD_SPACE %h", id_value, status_value, space_value);
    $display("reply_ready first high %0d core cycles after reset", ready_rise_cycle);
    $display("unknown data bits while idle: readreq_data %0d, hostwr_addr %0d, hostwr_be %0d, hostwr_data %0d, descreq_addr %0d, csr_rdata %0d",
             unknown_bits(readreq_data, 128), unknown_bits(hostwr_addr, 64),
             unknown_bits(hostwr_be, 64), unknown_bits(hostwr_data, 512),
             unknown_bits(descreq_addr, 64), unknown_bits(csr_rdata, 32));
    if (failures == 0 && samples > 0)
      $display("PASS reset_outputs: 0 unknown control outputs in %0d samples over %0.0f ns after a %0.0f ns reset",
               samples, WATCH_TIME, RESET_TIME);
    else
      $display("FAIL reset_outputs: %0d unknown samples of %0d over %0.0f ns after a %0.0f ns reset",
               failures, samples, WATCH_TIME, RESET_TIME);
    $finish;
  end

endmodule
