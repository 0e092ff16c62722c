// Noise estimates of one lane, their first-order update and the weights read from them.
// Even PRBs live in bank 0 and odd PRBs in bank 1, one word per PRB with eAxC k in
// bits [16k+15:16k]. One word register takes the word of an update read, gets the new
// entry merged in and then serves as the write-back buffer, so a read of that word takes
// the register's copy. After core reset both banks are filled with the initial estimate
// while requests are answered with its weight.
module ulc_tracker (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic [2:0]  alpha,
  input  logic        wreq_valid,
  input  logic [2:0]  wreq_eaxc,
  input  logic [8:0]  wreq_prb,
  input  logic        meas_valid,
  input  logic [2:0]  meas_eaxc,
  input  logic [8:0]  meas_prb,
  input  logic [15:0] meas_power,
  output logic        wrsp_valid,
  output logic [15:0] wrsp_weight
);

  localparam logic [15:0] INITIAL_ESTIMATE = 16'd4096;
  localparam logic [7:0]  LAST_WORD = 8'd136;

  // Initial fill
  logic       init_active;
  logic [7:0] init_address;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      init_active <= 1'b1;
      init_address <= 8'd0;
    end else if (init_active) begin
      init_address <= init_address + 8'd1;
      if (init_address == LAST_WORD)
        init_active <= 1'b0;
    end
  end

  // Weight request waiting for its bank
  logic       pending_valid;
  logic [2:0] pending_eaxc;
  logic [8:0] pending_prb;
  logic       candidate_valid;
  logic [2:0] candidate_eaxc;
  logic [8:0] candidate_prb;

  assign candidate_valid = pending_valid | wreq_valid;
  assign candidate_eaxc = pending_valid ? pending_eaxc : wreq_eaxc;
  assign candidate_prb = pending_valid ? pending_prb : wreq_prb;

  // Bank arbitration: initial fill, update read, write-back, weight read
  logic       update_issue;
  logic [1:0] update_here;
  logic       word_dirty;
  logic       word_bank;
  logic [1:0] writeback_here;
  logic [1:0] weight_here;
  logic       weight_issue;

  assign update_issue = meas_valid && !init_active;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      update_here[b] = update_issue && (meas_prb[0] == 1'(b));
      writeback_here[b] = word_dirty && (word_bank == 1'(b)) && !update_here[b];
      weight_here[b] = candidate_valid && !init_active && (candidate_prb[0] == 1'(b))
                       && !update_here[b] && !writeback_here[b];
    end
  end

  // Requests that arrive during the fill are answered without a read.
  assign weight_issue = candidate_valid && (init_active || (weight_here != 2'b00));

  always_ff @(posedge core_clk) begin
    if (core_rst)
      pending_valid <= 1'b0;
    else
      pending_valid <= candidate_valid && !weight_issue;
  end

  always_ff @(posedge core_clk) begin
    if (!weight_issue) begin
      pending_eaxc <= candidate_eaxc;
      pending_prb <= candidate_prb;
    end
  end

  // SRAM address stage
  logic [1:0] bank_enable;
  logic [1:0] bank_write;
  logic [7:0] bank_address [2];
  logic [7:0] word_address;

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (core_rst) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end else begin
        bank_enable[b] <= init_active || update_here[b] || writeback_here[b] || weight_here[b];
        bank_write[b] <= init_active || writeback_here[b];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (init_active)
        bank_address[b] <= init_address;
      else if (update_here[b])
        bank_address[b] <= meas_prb[8:1];
      else if (writeback_here[b])
        bank_address[b] <= word_address;
      else if (weight_here[b])
        bank_address[b] <= candidate_prb[8:1];
    end
  end

  // Estimate SRAMs
  // Write data comes straight from the word register, which holds the initial
  // estimate during the fill and the merged word at a write-back.
  logic [127:0] word;
  logic [127:0] read_data [2];

  ulc_sram_256x128 u_bank0 (
    .clk        (core_clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (word),
    .read_data  (read_data[0])
  );

  ulc_sram_256x128 u_bank1 (
    .clk        (core_clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (word),
    .read_data  (read_data[1])
  );

  // Update pipeline
  logic        update_address_valid;
  logic        update_read_valid;
  logic        update_data_valid;
  logic        update_merge_valid;
  logic        update_bank;
  logic [2:0]  update_eaxc;
  logic [15:0] update_power;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      update_address_valid <= 1'b0;
      update_read_valid <= 1'b0;
      update_data_valid <= 1'b0;
      update_merge_valid <= 1'b0;
    end else begin
      update_address_valid <= update_issue;
      update_read_valid <= update_address_valid;
      update_data_valid <= update_read_valid;
      update_merge_valid <= update_data_valid;
    end
  end

  // One measurement is in flight at a time, so its fields are held once, and one
  // word register serves both banks.
  always_ff @(posedge core_clk) begin
    if (update_issue) begin
      update_bank <= meas_prb[0];
      update_eaxc <= meas_eaxc;
      update_power <= meas_power;
    end
  end

  // Weight pipeline
  logic       weight_address_valid;
  logic       weight_address_fill;
  logic       weight_address_bank;
  logic [2:0] weight_address_eaxc;
  logic       weight_read_valid;
  logic       weight_read_fill;
  logic       weight_read_bank;
  logic [2:0] weight_read_eaxc;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      weight_address_valid <= 1'b0;
      weight_read_valid <= 1'b0;
    end else begin
      weight_address_valid <= weight_issue;
      weight_read_valid <= weight_address_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    weight_address_fill <= init_active;
    weight_address_bank <= candidate_prb[0];
    weight_address_eaxc <= candidate_eaxc;
    weight_read_fill <= weight_address_fill;
    weight_read_bank <= weight_address_bank;
    weight_read_eaxc <= weight_address_eaxc;
  end

  // SRAM read stage
  // A read whose word sits in the word register takes the register's copy, which
  // may hold an update not yet written back.
  logic [7:0] read_address [2];
  logic       word_valid;
  logic [1:0] word_match;

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 2; b++)
      read_address[b] <= bank_address[b];
  end

  always_comb begin
    for (int b = 0; b < 2; b++)
      word_match[b] = word_valid && (word_bank == 1'(b)) && (word_address == read_address[b]);
  end

  // Entries read, one select per bank and one on the word register
  // An update and a weight read in the same cycle are on different banks, and at most
  // one of them can find its word in the register.
  logic [1:0]  update_on_bank;
  logic [2:0]  entry_select [2];
  logic [15:0] bank_entry [2];
  logic [2:0]  word_select;
  logic [15:0] word_entry;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      update_on_bank[b] = update_read_valid && (update_bank == 1'(b));
      entry_select[b] = update_on_bank[b] ? update_eaxc : weight_read_eaxc;
      bank_entry[b] = read_data[b][16*entry_select[b] +: 16];
    end
  end

  assign word_select = update_on_bank[word_bank] ? update_eaxc : weight_read_eaxc;
  assign word_entry = word[16*word_select +: 16];

  // Entry of the update, beside its whole word
  logic [15:0] update_estimate;

  always_ff @(posedge core_clk) begin
    if (update_read_valid)
      update_estimate <= word_match[update_bank] ? word_entry : bank_entry[update_bank];
  end

  // Recursion, first stage: scaled difference to the held estimate
  // The arithmetic shift rounds towards minus infinity.
  logic [2:0]         shift;
  logic signed [16:0] difference;
  logic [15:0]        step;

  assign difference = $signed({1'b0, update_power}) - $signed({1'b0, update_estimate});

  always_ff @(posedge core_clk) begin
    shift <= (alpha == 3'd0) ? 3'd1 : alpha;
    step <= 16'(difference >>> shift);
  end

  // Recursion, second stage: step added and merged into the word
  // The result lies between the old estimate and the measurement, so the sum is
  // taken modulo 2^16.
  logic [15:0] updated_estimate;
  logic [15:0] merge_value;

  assign updated_estimate = update_estimate + step;
  assign merge_value = init_active ? INITIAL_ESTIMATE : updated_estimate;

  // Word register, clock-gated per entry
  logic word_load;

  assign word_load = update_read_valid && !word_match[update_bank];

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [15:0] entry;

    assign entry_enable = init_active || word_load || (update_merge_valid && (update_eaxc == 3'(i)));

    ulc_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= word_load ? read_data[update_bank][16*i +: 16] : merge_value;
    end

    assign word[16*i +: 16] = entry;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      word_valid <= 1'b0;
      word_dirty <= 1'b0;
    end else begin
      if (word_load)
        word_valid <= 1'b1;
      if (update_merge_valid)
        word_dirty <= 1'b1;
      else if (writeback_here != 2'b00)
        word_dirty <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (word_load) begin
      word_bank <= update_bank;
      word_address <= read_address[update_bank];
    end
  end

  // Estimate of the weight read
  logic        weight_data_valid;
  logic [15:0] weight_estimate;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      weight_data_valid <= 1'b0;
    else
      weight_data_valid <= weight_read_valid;
  end

  always_ff @(posedge core_clk) begin
    if (weight_read_fill)
      weight_estimate <= INITIAL_ESTIMATE;
    else if (word_match[weight_read_bank])
      weight_estimate <= word_entry;
    else
      weight_estimate <= bank_entry[weight_read_bank];
  end

  // Reciprocal, whose last register drives the lane's wrsp port
  ulc_reciprocal u_reciprocal (
    .core_clk  (core_clk),
    .core_rst  (core_rst),
    .in_valid  (weight_data_valid),
    .estimate  (weight_estimate),
    .out_valid (wrsp_valid),
    .weight    (wrsp_weight)
  );

  // Lane pacing that the word register and the held measurement rely on:
  // at most one weight request waits, and measurements are at least four cycles apart.
  a_request_pacing : assert property (@(posedge core_clk) disable iff (core_rst)
    !(pending_valid && wreq_valid));
  a_measurement_pacing : assert property (@(posedge core_clk) disable iff (core_rst)
    !(meas_valid && (update_address_valid || update_read_valid || update_data_valid)));

endmodule
