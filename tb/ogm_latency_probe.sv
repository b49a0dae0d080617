// Field latency and line close probe

`timescale 1ns/1ps

module ogm_latency_probe;

  localparam int FIELD_BOUND = 7;
  localparam int CLOSE_BOUND = 4;
  localparam int LINES = 12;

  longint cycle = 0;
  longint last_contention = -1;
  longint last_fabric_busy = -1;
  longint last_drain = -1;

  // Records from acceptance to the combiner
  longint accepted [$];
  bit departed = 1'b0;
  longint departed_accept = -1;
  bit departed_element = 1'b0;
  longint combiner [$];

  // Lines from close to the AXI output register
  longint close_cycle [LINES];
  longint drained [$];
  longint taken [$];
  bit drained_queued [$];
  bit taken_queued [$];

  // Results
  longint field_count = 0;
  longint field_contended = 0;
  longint field_max = -1;
  longint field_max_contended = -1;
  longint element_count = 0;
  longint element_max = -1;
  longint close_count = 0;
  longint close_contended = 0;
  longint bank_max = -1;
  longint offer_max = -1;
  longint offer_queued_max = -1;
  longint bank_busy_max = -1;
  string error = "";

  logic [LINES-1:0] line_write;

  for (genvar r = 0; r < LINES; r++) begin : g_line
    assign line_write[r] = |ogm_tb.dut.u_combine.g_line[r].lane_here;
  end

  function automatic void probe_fail(string reason);
    if (error == "") begin
      error = reason;
      $display("LATENCY FAIL %s (core cycle %0d)", reason, cycle);
    end
  endfunction

  function automatic longint pop(ref longint queue [$], input string what);
    if (queue.size() == 0) begin
      probe_fail($sformatf("%s with nothing to match it", what));
      return -1;
    end
    return queue.pop_front();
  endfunction

  always @(posedge ogm_tb.core_clk) begin
    longint accept;
    longint closed;
    longint latency;
    logic [LINES-1:0] closing;
    bit queued;
    int item;
    cycle++;

    // Clear everything that a core reset drops
    if (ogm_tb.dut.rst_n !== 1'b1) begin
      accepted.delete();
      combiner.delete();
      drained.delete();
      taken.delete();
      drained_queued.delete();
      taken_queued.delete();
      departed = 1'b0;
      departed_element = 1'b0;
      last_contention = cycle;
      last_fabric_busy = cycle;
    end else begin

      // Note every cycle with a hold, a table write or a combiner stall
      if (ogm_tb.dut.advance !== 1'b1 || ogm_tb.dut.u_lookup.in_ready !== 1'b1 ||
          ogm_tb.dut.u_combine.stall === 1'b1 || ogm_tb.dut.u_combine.skid_count != 2'd0) begin
        last_contention = cycle;
      end
      if (ogm_tb.dut.u_axi_wr.aw_left === 1'b1 || ogm_tb.dut.u_axi_wr.w_left === 1'b1 ||
          ogm_tb.dut.u_axi_wr.skid_valid === 1'b1 || ogm_tb.dut.u_combine.stage_empty !== 1'b1) begin
        last_fabric_busy = cycle;
      end

      // Match the merge of this edge to its record
      if (ogm_tb.dut.u_combine.merge_valid === 1'b1) begin
        accept = pop(combiner, "merge");
        if (accept >= 0 && line_write != '0) begin
          latency = cycle - accept;
          field_count++;
          if (last_contention >= accept) begin
            field_contended++;
            if (latency > field_max_contended) begin
              field_max_contended = latency;
            end
          end else begin
            if (latency > field_max) begin
              field_max = latency;
            end
            if (latency > FIELD_BOUND) begin
              probe_fail($sformatf("record accepted at cycle %0d reached the line store after %0d cycles",
                                   accept, latency));
            end
          end
        end
      end

      // Take the element write of the record that left stage 3 at the last edge
      if (departed_element) begin
        if (ogm_tb.dut.u_pending.value_write_q !== 1'b1) begin
          probe_fail("repeated element without its gather write");
        end else if (last_contention < departed_accept) begin
          latency = cycle - departed_accept;
          element_count++;
          if (latency > element_max) begin
            element_max = latency;
          end
          if (latency > FIELD_BOUND) begin
            probe_fail($sformatf("element accepted at cycle %0d reached the gather buffer after %0d cycles",
                                 departed_accept, latency));
          end
        end
      end

      // Queue each lane request behind the ones ahead of it
      if (ogm_tb.dut.u_combine.front_present === 1'b1) begin
        combiner.push_back(departed ? departed_accept : -1);
      end

      // Follow records through stage 3
      departed = 1'b0;
      departed_element = 1'b0;
      if (ogm_tb.dut.advance === 1'b1 && ogm_tb.dut.s3_valid === 1'b1) begin
        departed = 1'b1;
        departed_accept = pop(accepted, "stage 3 record");
        departed_element = ogm_tb.dut.u_pending.go && ogm_tb.dut.u_pending.element;
      end
      if (ogm_tb.fld_valid === 1'b1 && ogm_tb.fld_ready === 1'b1) begin
        accepted.push_back(cycle);
      end

      // Drain a closed line to the banks or straight to the AXI slice
      // Lines leave one a cycle, so a line that closed behind others is timed
      // from the drain of the item ahead of it.
      if (ogm_tb.dut.u_combine.drain_go === 1'b1) begin
        if (ogm_tb.dut.u_combine.item_marker !== 1'b1) begin
          item = int'(ogm_tb.dut.u_combine.item_reg);
          drained.push_back(close_cycle[item]);
          drained_queued.push_back(last_drain >= close_cycle[item]);
          latency = cycle - ((last_drain > close_cycle[item]) ? last_drain : close_cycle[item]);
          if (last_fabric_busy >= close_cycle[item]) begin
            if (latency > bank_busy_max) begin
              bank_busy_max = latency;
            end
          end else begin
            if (latency > bank_max) begin
              bank_max = latency;
            end
            if (latency > CLOSE_BOUND) begin
              probe_fail($sformatf("line closed at cycle %0d left the line store after %0d cycles",
                                   close_cycle[item], latency));
            end
          end
        end
        last_drain = cycle;
      end

      // Hand a line to the AXI output register
      if (ogm_tb.dut.u_axi_wr.write_take === 1'b1) begin
        taken.push_back(pop(drained, "AXI line take"));
        taken_queued.push_back((drained_queued.size() > 0) ? drained_queued.pop_front() : 1'b1);
      end
      if (ogm_tb.dut.u_axi_wr.out_load === 1'b1) begin
        closed = pop(taken, "AXI output load");
        queued = (taken_queued.size() > 0) ? taken_queued.pop_front() : 1'b1;
        if (closed >= 0) begin
          latency = cycle - closed;
          close_count++;
          if (last_fabric_busy >= closed) begin
            close_contended++;
          end else begin
            if (latency > offer_queued_max) begin
              offer_queued_max = latency;
            end
            if (!queued && latency > offer_max) begin
              offer_max = latency;
            end
            if (!queued && latency > CLOSE_BOUND) begin
              probe_fail($sformatf("line closed at cycle %0d offered on AXI after %0d cycles", closed, latency));
            end
          end
        end
      end

      // Stamp the lines that close at this edge
      if (ogm_tb.dut.u_combine.proceed === 1'b1) begin
        closing = ogm_tb.dut.u_combine.place.flush ?
                  (ogm_tb.dut.u_combine.open_mask | ogm_tb.dut.u_combine.pick_mask) :
                  ogm_tb.dut.u_combine.close_mask;
        for (int r = 0; r < LINES; r++) begin
          if (closing[r]) begin
            close_cycle[r] = cycle;
          end
        end
      end
    end
  end

  // Report when the bench finishes
  final begin
    $display("FIGURE field_latency_cycles %0d", field_max);
    $display("FIGURE element_latency_cycles %0d", element_max);
    $display("FIGURE flush_to_bank_cycles %0d", bank_max);
    $display("FIGURE close_to_offer_cycles %0d", offer_max);
    $display("FIGURE close_to_offer_queued_cycles %0d", offer_queued_max);
    $display("FIGURE flush_to_bank_busy_cycles %0d", bank_busy_max);
    $display("LATENCY records %0d (%0d under contention, at most %0d cycles), elements %0d, lines %0d (%0d under back-pressure)",
             field_count, field_contended, field_max_contended, element_count, close_count, close_contended);
    if (error == "" && (field_max < 0 || offer_max < 0)) begin
      error = "nothing measured";
      $display("LATENCY FAIL nothing measured");
    end
    if (error == "") begin
      $display("LATENCY PASS");
    end
  end

endmodule
