// -----------------------------------------------------------------------------
// reply_loss_probe.sv : per-cycle reply path trace around the testbench
// -----------------------------------------------------------------------------
`timescale 1ns / 1ps

module reply_loss_probe;

  rndv_engine_tb bench ();

  // Trace file
  int     trace;
  string  trace_path;
  longint written;

  initial begin
    if (!$value$plusargs("trace=%s", trace_path)) trace_path = "reply_loss.trace";
    trace = $fopen(trace_path, "w");
    if (trace == 0) $fatal(1, "cannot open %s", trace_path);
    $fwrite(trace, "# cycle rv rr tag off bytes last qv qr qtag hw credit");
    $fwrite(trace, " credits reserved count head head_direct skid skid_direct slot");
    $fwrite(trace, " lookup hold s1 free drain skid_next slot_next room release_room open");
    $fwrite(trace, " rel_count rel_valid rel_ready out second s4");
    $fwrite(trace, " pending bank_lookup bank_write issue_valid issue_ready offer request_count allocated");
    $fwrite(trace, " run_valid owed eligible\n");
    written = 0;
  end

  // Transport state seen from outside
  function automatic int eligible_tags();
    int count;
    count = 0;
    foreach (bench.u_transport.active[index]) begin
      int tag;
      tag = bench.u_transport.active[index];
      if (bench.u_transport.beats[tag].size() != 0 && bench.u_transport.ready_cycle[tag] <= bench.u_transport.cycle + 1)
        count++;
    end
    return count;
  endfunction

  // Sampled at the falling edge, so that every value is the one the next
  // rising edge takes. The cycle is the bench's number for that edge.
  always @(negedge bench.core_clk) begin
    if (bench.core_rst_n) begin
      $fwrite(trace, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
              bench.cycle + 1,
              bench.reply_valid, bench.reply_ready, bench.reply_tag, bench.reply_offset,
              bench.reply_bytes, bench.reply_last,
              bench.readreq_valid, bench.readreq_ready, bench.readreq_data[85:77],
              bench.hostwr_valid, bench.hostwr_credit);
      $fwrite(trace, " %0d %0d %0d %0d %0d %0d %0d %0d",
              bench.dut.u_scatter.credit_q, bench.dut.u_scatter.reserved_q, bench.dut.u_scatter.count_q,
              bench.dut.u_scatter.head_valid, bench.dut.u_scatter.head_direct,
              bench.dut.u_scatter.skid_valid, bench.dut.u_scatter.skid_direct,
              bench.dut.u_scatter.slot_valid);
      $fwrite(trace, " %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d",
              bench.dut.u_scatter.lookup_valid, bench.dut.u_scatter.hold, bench.dut.u_scatter.s1_valid,
              bench.dut.u_scatter.lookup_free, bench.dut.u_scatter.drain_go,
              bench.dut.u_scatter.skid_next, bench.dut.u_scatter.slot_next,
              bench.dut.u_scatter.buffer_room, bench.dut.u_scatter.release_room,
              bench.dut.u_scatter.core_open);
      $fwrite(trace, " %0d %0d %0d %0d %0d %0d",
              bench.dut.u_scatter.release_count, bench.dut.u_scatter.release_valid_q,
              bench.dut.u_scatter.release_ready, bench.dut.u_scatter.out_valid,
              bench.dut.u_scatter.out_second, bench.dut.u_scatter.s4_valid);
      $fwrite(trace, " %0d %0d %0d %0d %0d %0d %0d %0d",
              bench.dut.u_tag_table.pending, bench.dut.u_tag_table.bank_lookup,
              bench.dut.u_tag_table.bank_write, bench.dut.u_tag_table.issue_valid,
              bench.dut.u_tag_table.issue_ready, bench.dut.u_tag_table.offer_valid,
              bench.dut.u_tag_table.request_count, bench.dut.u_tag_table.allocated_count);
      $fwrite(trace, " %0d %0d %0d\n",
              |bench.dut.u_request_generator.run_valid, bench.u_transport.active.size(), eligible_tags());
      written++;
    end
  end

  // Measured intervals of every message, matched to the bench's figures later
  final begin
    for (int index = 0; index < bench.post_count; index++) begin
      if (bench.msg_reads[index] != 0) begin
        $fwrite(trace, "# message %0d reads %0d first %0d last %0d\n", index, bench.msg_reads[index],
                bench.msg_first_read[index], bench.msg_last_write[index]);
      end
    end
    $fclose(trace);
  end

endmodule
