// -----------------------------------------------------------------------------
// scan_shift_tb.sv : random pattern through every scan chain
// -----------------------------------------------------------------------------
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int  CHAINS      = 16;
  localparam int  EXTRA_BITS  = 128;
  localparam int  MAX_LENGTH  = 4096;
  localparam real SCAN_PERIOD = 10.0;

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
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

  // Chain lengths and polarity from the netlist
  int lengths [CHAINS];
  int inverts [CHAINS];
  int longest = 0;
  int shortest = MAX_LENGTH;

  logic pattern [CHAINS][MAX_LENGTH + EXTRA_BITS];
  int   mismatches [CHAINS];
  int   early [CHAINS];
  int   compared = 0;
  int   failed = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), lengths[chain]) ||
          !$value$plusargs($sformatf("invert_%0d=%%d", chain), inverts[chain]) ||
          lengths[chain] < 1 || lengths[chain] > MAX_LENGTH) begin
        $display("FAIL scan_shift: no usable length for chain %0d", chain);
        $finish;
      end
      longest  = lengths[chain] > longest ? lengths[chain] : longest;
      shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
      mismatches[chain] = 0;
      early[chain] = 0;
    end

    // Inputs change on the falling edge and outputs are read on the next one
    for (int cycle = 1; cycle <= longest + EXTRA_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][cycle] = $urandom_range(1, 0);
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        // The bit shifted in at edge k leaves after edge k + length - 1
        int source;
        source = cycle - lengths[chain] + 1;
        if (source < 1) begin
          if (!$isunknown(scan_out[chain]))
            early[chain]++;
        end else begin
          compared++;
          if (scan_out[chain] !== (pattern[chain][source] ^ inverts[chain][0])) begin
            if (mismatches[chain] == 0)
              $display("chain %0d: bit of edge %0d read %b after edge %0d", chain, source, scan_out[chain], cycle);
            mismatches[chain]++;
          end
        end
      end
    end

    begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (mismatches[chain] != 0 || early[chain] != 0) begin
          failed++;
          $display("chain %0d: %0d mismatches, %0d known outputs before its length %0d",
                   chain, mismatches[chain], early[chain], lengths[chain]);
        end
      end
      if (failed == 0 && compared > 0)
        $display("PASS scan_shift: %0d chains of %0d..%0d flops, %0d bits compared after %0d shift cycles",
                 CHAINS, shortest, longest, compared, longest + EXTRA_BITS);
      else
        $display("FAIL scan_shift: %0d of %0d chains wrong", failed, CHAINS);
    end
    $finish;
  end

endmodule
