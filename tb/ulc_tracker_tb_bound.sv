// Tracker bound: weight reads and updates that meet on one estimate bank at every offset
`timescale 1ns/1ps

module ulc_tracker_tb_bound;

  logic        core_clk = 1'b0;
  logic        core_rst = 1'b1;
  logic [2:0]  alpha = 3'd3;
  logic        wreq_valid = 1'b0;
  logic [2:0]  wreq_eaxc = '0;
  logic [8:0]  wreq_prb = '0;
  logic        meas_valid = 1'b0;
  logic [2:0]  meas_eaxc = '0;
  logic [8:0]  meas_prb = '0;
  logic [15:0] meas_power = '0;
  logic        wrsp_valid;
  logic [15:0] wrsp_weight;

  always #0.452112 core_clk = ~core_clk;

  ulc_tracker dut (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .scan_en     (1'b0),
    .alpha       (alpha),
    .wreq_valid  (wreq_valid),
    .wreq_eaxc   (wreq_eaxc),
    .wreq_prb    (wreq_prb),
    .meas_valid  (meas_valid),
    .meas_eaxc   (meas_eaxc),
    .meas_prb    (meas_prb),
    .meas_power  (meas_power),
    .wrsp_valid  (wrsp_valid),
    .wrsp_weight (wrsp_weight)
  );

  // Reference: the recursion and the reciprocal of the interface specification

  function automatic int weight_of(input int estimate);
    int value;
    int msb;
    int fraction;
    int table_value;
    value = estimate < 1 ? 1 : estimate;
    msb = 0;
    for (int b = 0; b < 16; b++)
      if (value >> b != 0)
        msb = b;
    fraction = (value << 7) >> msb;
    table_value = (1 << 22) / fraction;
    if (msb <= 7)
      return (table_value << (8 - msb)) > 65535 ? 65535 : table_value << (8 - msb);
    return table_value >> (msb - 8);
  endfunction

  function automatic int updated(input int estimate, input int power);
    int shift;
    int difference;
    shift = alpha == 0 ? 1 : int'(alpha);
    difference = power - estimate;
    // floor division by a power of two
    return estimate + (difference >>> shift);
  endfunction

  int estimate [8][274];
  int cycle = 0;
  int errors = 0;
  int limit = 12;
  int worst_weight = 0;
  int worst_update = 0;
  int weights_checked = 0;
  int updates_checked = 0;

  // requests in flight: the cycle each was taken and the weights it may return
  int request_cycle [$];
  int request_weight [$];
  int request_other [$];
  // updates in flight: bank, word, eAxC, new estimate and the cycle it was taken
  int update_bank [$];
  int update_word [$];
  int update_eaxc [$];
  int update_value [$];
  int update_cycle [$];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("cycle %0d ERROR %s", cycle, message);
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    if (wrsp_valid === 1'b1) begin
      if (request_cycle.size() == 0)
        fail("weight response with no request outstanding");
      else begin
        int taken;
        int wanted;
        int other;
        int latency;
        taken = request_cycle.pop_front();
        wanted = request_weight.pop_front();
        other = request_other.pop_front();
        latency = cycle - taken;
        if (latency > worst_weight)
          worst_weight = latency;
        if (int'(wrsp_weight) != wanted && int'(wrsp_weight) != other)
          fail($sformatf("weight %0d, expected %0d", wrsp_weight, wanted));
        weights_checked++;
      end
    end

    for (int bank = 0; bank < 2; bank++) begin
      logic enable;
      logic write;
      logic [7:0] address;
      logic [127:0] data;
      enable  = bank == 0 ? dut.u_bank0.enable : dut.u_bank1.enable;
      write   = bank == 0 ? dut.u_bank0.write : dut.u_bank1.write;
      address = bank == 0 ? dut.u_bank0.address : dut.u_bank1.address;
      data    = bank == 0 ? dut.u_bank0.write_data : dut.u_bank1.write_data;
      if (enable === 1'b1 && write === 1'b1 && !core_rst) begin
        // the oldest update of this word is the one written back
        for (int i = 0; i < update_bank.size(); i++) begin
          if (update_bank[i] == bank && update_word[i] == int'(address)) begin
            int latency;
            int field;
            latency = cycle - update_cycle[i];
            if (latency > worst_update)
              worst_update = latency;
            field = int'(data[16 * update_eaxc[i] +: 16]);
            if (field != update_value[i])
              fail($sformatf("bank %0d word %0d eAxC %0d written as %0d, expected %0d", bank, address,
                             update_eaxc[i], field, update_value[i]));
            updates_checked++;
            update_bank.delete(i);
            update_word.delete(i);
            update_eaxc.delete(i);
            update_value.delete(i);
            update_cycle.delete(i);
            break;
          end
        end
      end
    end
  end

  // Stimulus: the lane's limits hold, one request in six cycles with at most four
  // outstanding, and one measurement in six cycles. Inputs change on the falling edge,
  // and cycle then already numbers the rising edge that takes them.

  int last_request = -100;
  int last_measure = -100;

  task automatic request(input int eaxc, input int prb, input int other_weight = -1);
    while (cycle - last_request < 6 || request_cycle.size() >= 4)
      @(negedge core_clk);
    wreq_valid = 1'b1;
    wreq_eaxc  = 3'(eaxc);
    wreq_prb   = 9'(prb);
    request_cycle.push_back(cycle);
    request_weight.push_back(weight_of(estimate[eaxc][prb]));
    request_other.push_back(other_weight < 0 ? weight_of(estimate[eaxc][prb]) : other_weight);
    last_request = cycle;
    @(negedge core_clk);
    wreq_valid = 1'b0;
  endtask

  task automatic measure(input int eaxc, input int prb, input int power);
    while (cycle - last_measure < 6)
      @(negedge core_clk);
    meas_valid = 1'b1;
    meas_eaxc  = 3'(eaxc);
    meas_prb   = 9'(prb);
    meas_power = 16'(power);
    estimate[eaxc][prb] = updated(estimate[eaxc][prb], power);
    update_bank.push_back(prb % 2);
    update_word.push_back(prb / 2);
    update_eaxc.push_back(eaxc);
    update_value.push_back(estimate[eaxc][prb]);
    update_cycle.push_back(cycle);
    last_measure = cycle;
    @(negedge core_clk);
    meas_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  initial begin
    $value$plusargs("limit=%d", limit);
    for (int e = 0; e < 8; e++)
      for (int p = 0; p < 274; p++)
        estimate[e][p] = 4096;
    idle(5);
    core_rst = 1'b0;
    idle(160);

    // an update and a weight read on one bank, the read 0 to 11 cycles after the update,
    // in the same word (another eAxC) and in another word
    for (int offset = 0; offset < 12; offset++) begin
      for (int same_word = 0; same_word < 2; same_word++) begin
        int prb;
        prb = 2 * (offset + 12 * same_word);
        fork
          measure(0, prb, 1000 + 37 * offset);
          begin
            idle(offset);
            request(same_word ? 1 : 2, same_word ? prb : prb + 2);
          end
        join
        idle(30);
      end
    end

    // a weight read and then an update on one bank, 1 to 11 cycles apart
    for (int offset = 1; offset < 12; offset++) begin
      fork
        request(3, 100 + 2 * offset);
        begin
          idle(offset);
          measure(4, 100 + 2 * offset, 20000 - 500 * offset);
        end
      join
      idle(30);
    end

    // updates of two entries of one word, close together, then both read back
    for (int gap = 0; gap < 7; gap++) begin
      measure(5, 150 + 2 * gap, 100 * gap);
      idle(gap);
      measure(6, 150 + 2 * gap, 60000 - 100 * gap);
      idle(20);
      request(5, 150 + 2 * gap);
      request(6, 150 + 2 * gap);
      idle(30);
    end

    // sections of even PRBs only: a read and an update of bank 0 every six cycles
    for (int k = 0; k < 60; k++) begin
      fork
        request(7, 2 * k);
        begin
          idle(k % 6);
          measure(7, 2 * ((k + 30) % 60), 3000 + 97 * k);
        end
      join
    end
    idle(60);

    // the same entry requested and measured at once may be served in either order
    begin
      int earlier;
      earlier = weight_of(estimate[0][260]);
      fork
        measure(0, 260, 10);
        begin
          idle(1);
          request(0, 260, earlier);
        end
      join
    end
    idle(60);

    if (request_cycle.size() != 0)
      fail($sformatf("%0d weight requests never answered", request_cycle.size()));
    if (update_bank.size() != 0)
      fail($sformatf("%0d updates never written back", update_bank.size()));
    $display("FIGURE tracker_weight_cycles %0d", worst_weight);
    $display("FIGURE tracker_update_cycles %0d", worst_update);
    $display("%0d weights and %0d write-backs checked, limit %0d cycles", weights_checked, updates_checked, limit);
    if (worst_weight > limit || worst_update > limit)
      fail($sformatf("worst operation takes %0d cycles, over the limit of %0d",
                     worst_weight > worst_update ? worst_weight : worst_update, limit));
    if (errors == 0)
      $display("BOUND PASS");
    else
      $display("BOUND FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("BOUND FAIL: watchdog");
    $finish;
  end

endmodule
