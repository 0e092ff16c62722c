// Sample FIFO.
// Expanded beats wait here for their PRB's weight, and section descriptors wait in a
// four-entry queue that the weight requester also reads. A descriptor goes out once
// the previous section's last beat has gone, and each beat then needs the weight at
// the head of the weight queue. Beats lost to a full FIFO, which legal traffic never
// causes, are replaced by zero beats at the end of their section, found by a section
// tag on every beat, so each section still ends with exactly six beats a PRB.
module ulc_sample_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        hdr_valid,
  input  logic [7:0]  hdr_frame,
  input  logic [3:0]  hdr_subframe,
  input  logic [5:0]  hdr_slot,
  input  logic [5:0]  hdr_symbol,
  input  logic [3:0]  hdr_filter,
  input  logic [2:0]  hdr_eaxc,
  input  logic [11:0] hdr_section_id,
  input  logic        hdr_rb,
  input  logic        hdr_sym_inc,
  input  logic [9:0]  hdr_start_prb,
  input  logic [8:0]  hdr_num_prb,
  input  logic [7:0]  hdr_comp_hdr,

  input  logic        re_valid,
  input  logic [63:0] re_data,
  input  logic        re_sec_last,

  output logic        section_valid,
  output logic [2:0]  section_eaxc,
  output logic [8:0]  section_start_prb,
  output logic        section_rb,
  output logic [8:0]  section_num_prb,
  input  logic        section_take,

  input  logic        weight_valid,
  input  logic [15:0] weight_value,
  output logic        weight_used,

  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [15:0] beat_weight,
  output logic        beat_zero,
  output logic        beat_prb_first,
  output logic        beat_prb_last,
  output logic        beat_sec_last,

  output logic        sec_valid,
  output logic [7:0]  sec_frame,
  output logic [3:0]  sec_subframe,
  output logic [5:0]  sec_slot,
  output logic [5:0]  sec_symbol,
  output logic [3:0]  sec_filter,
  output logic [2:0]  sec_eaxc,
  output logic [11:0] sec_section_id,
  output logic        sec_rb,
  output logic        sec_sym_inc,
  output logic [9:0]  sec_start_prb,
  output logic [8:0]  sec_num_prb,
  output logic [7:0]  sec_comp_hdr,

  output logic        beat_drop
);

  localparam int SECTIONS = 4;
  localparam int BEATS = 16;
  localparam int WEIGHTS = 4;

  typedef struct packed {
    logic [7:0]  frame;
    logic [3:0]  subframe;
    logic [5:0]  slot;
    logic [5:0]  symbol;
    logic [3:0]  filter;
    logic [2:0]  eaxc;
    logic [11:0] section_id;
    logic        rb;
    logic        sym_inc;
    logic [9:0]  start_prb;
    logic [8:0]  num_prb;
    logic [7:0]  comp_hdr;
  } descriptor_t;

  typedef struct packed {
    logic [2:0]  tag;
    logic [63:0] data;
  } entry_t;

  // Descriptor queue, written at the header and read by the requester and the output.
  // A header that finds the queue full loses its whole section.
  descriptor_t incoming;
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [2:0]  queue_request;
  logic        queue_full;
  logic        accept;

  assign incoming = '{hdr_frame, hdr_subframe, hdr_slot, hdr_symbol, hdr_filter, hdr_eaxc,
                      hdr_section_id, hdr_rb, hdr_sym_inc, hdr_start_prb, hdr_num_prb,
                      hdr_comp_hdr};
  assign queue_full = (queue_write - queue_read) == 3'(SECTIONS);
  assign accept = hdr_valid && !queue_full;

  always_ff @(posedge clk) begin
    if (rst)
      queue_write <= 3'd0;
    else if (accept)
      queue_write <= queue_write + 3'd1;
  end

  descriptor_t queue_entry [SECTIONS];

  for (genvar i = 0; i < SECTIONS; i++) begin : g_queue
    logic        row_clk;
    descriptor_t row;

    ulc_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && (queue_write[1:0] == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk)
      row <= incoming;

    assign queue_entry[i] = row;
  end

  // Requester view, with the header itself when the requester has caught up
  logic [1:0] request_index;
  logic       request_queued;

  assign request_index = queue_request[1:0];
  assign request_queued = queue_request != queue_write;
  assign section_valid = request_queued || accept;
  assign section_eaxc = request_queued ? queue_entry[request_index].eaxc : hdr_eaxc;
  assign section_start_prb = request_queued ? queue_entry[request_index].start_prb[8:0] : hdr_start_prb[8:0];
  assign section_rb = request_queued ? queue_entry[request_index].rb : hdr_rb;
  assign section_num_prb = request_queued ? queue_entry[request_index].num_prb : hdr_num_prb;

  always_ff @(posedge clk) begin
    if (rst)
      queue_request <= 3'd0;
    else if (section_take)
      queue_request <= queue_request + 3'd1;
  end

  // Tag of the section whose beats are arriving, and whether its last beat has passed
  logic [2:0] input_tag;
  logic       input_accepted;
  logic       input_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_accepted <= 1'b0;
      input_tag <= 3'd0;
      input_done <= 1'b1;
    end else if (hdr_valid) begin
      input_accepted <= !queue_full;
      input_tag <= queue_write;
      input_done <= 1'b0;
    end else if (re_valid && re_sec_last) begin
      input_done <= 1'b1;
    end
  end

  // Beat storage behind a head register
  logic [4:0] store_write;
  logic [4:0] store_read;
  logic [4:0] store_count;
  logic       beat_in;
  logic       head_valid;
  entry_t     head;
  logic       head_pop;
  logic       head_free;
  logic       store_take;
  logic       head_bypass;
  logic       store_put;
  logic       store_drop;
  entry_t     arriving;

  assign arriving = '{input_tag, re_data};
  assign beat_in = re_valid && input_accepted;
  assign store_count = store_write - store_read;
  assign head_free = !head_valid || head_pop;
  assign store_take = head_free && (store_count != 5'd0);
  assign head_bypass = head_free && (store_count == 5'd0) && beat_in;
  assign store_put = beat_in && !head_bypass && ((store_count != 5'(BEATS)) || store_take);
  assign store_drop = beat_in && !head_bypass && !store_put;
  assign beat_drop = store_drop || (re_valid && !input_accepted);

  always_ff @(posedge clk) begin
    if (rst) begin
      store_write <= 5'd0;
      store_read <= 5'd0;
      head_valid <= 1'b0;
    end else begin
      if (store_put)
        store_write <= store_write + 5'd1;
      if (store_take)
        store_read <= store_read + 5'd1;
      if (head_free)
        head_valid <= store_take || head_bypass;
    end
  end

  entry_t store_entry [BEATS];

  for (genvar i = 0; i < BEATS; i++) begin : g_store
    logic   row_clk;
    entry_t row;

    ulc_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_put && (store_write[3:0] == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk)
      row <= arriving;

    assign store_entry[i] = row;
  end

  logic head_clk;

  ulc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (store_take || head_bypass),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk)
    head <= store_take ? store_entry[store_read[3:0]] : arriving;

  // Weights in arrival order, head at index 0
  logic [15:0] weight_queue [WEIGHTS];
  logic [2:0]  weight_count;
  logic        weight_push;
  logic        weight_present;

  assign weight_push = weight_valid && ((weight_count != 3'(WEIGHTS)) || weight_used);
  assign weight_present = weight_count != 3'd0;

  always_ff @(posedge clk) begin
    if (rst)
      weight_count <= 3'd0;
    else if (weight_push && !weight_used)
      weight_count <= weight_count + 3'd1;
    else if (!weight_push && weight_used)
      weight_count <= weight_count - 3'd1;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WEIGHTS; i++) begin
      if (weight_push && (3'(i) == weight_count - (weight_used ? 3'd1 : 3'd0)))
        weight_queue[i] <= weight_value;
      else if (weight_used && (i < WEIGHTS - 1))
        weight_queue[i] <= weight_queue[i+1];
    end
  end

  // Output sections: a descriptor, then six beats for each of its PRBs. A zero beat
  // stands in for a lost one once a later section's beat is at the head, or once the
  // FIFO is empty and the open section's last beat has arrived.
  logic       section_open;
  logic [2:0] open_tag;
  logic [8:0] prb_left;
  logic [2:0] beat_index;
  logic       descriptor_start;
  logic       descriptor_send;
  logic       open_input_done;
  logic       pad;

  assign descriptor_start = !section_open && !descriptor_send && (queue_read != queue_write);
  assign open_input_done = (input_tag != open_tag) || input_done;
  assign pad = head_valid ? (head.tag != open_tag) : open_input_done;
  assign beat_valid = section_open && weight_present && (head_valid || open_input_done);
  assign head_pop = beat_valid && !pad;
  assign beat_data = head.data;
  assign beat_weight = weight_queue[0];
  assign beat_zero = pad;
  assign beat_prb_first = beat_index == 3'd0;
  assign beat_prb_last = beat_index == 3'd5;
  assign beat_sec_last = beat_prb_last && (prb_left == 9'd1);
  assign weight_used = beat_valid && beat_prb_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      section_open <= 1'b0;
      descriptor_send <= 1'b0;
      queue_read <= 3'd0;
    end else begin
      descriptor_send <= descriptor_start;
      if (descriptor_send)
        queue_read <= queue_read + 3'd1;
      if (descriptor_start)
        section_open <= queue_entry[queue_read[1:0]].num_prb != 9'd0;
      else if (beat_valid && beat_sec_last)
        section_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_start) begin
      open_tag <= queue_read;
      prb_left <= queue_entry[queue_read[1:0]].num_prb;
      beat_index <= 3'd0;
    end else if (beat_valid) begin
      beat_index <= beat_prb_last ? 3'd0 : beat_index + 3'd1;
      if (beat_prb_last)
        prb_left <= prb_left - 9'd1;
    end
  end

  // Descriptor, registered at the lane output one cycle after its start, so that it
  // lines up with the beats' extra pipeline stage
  descriptor_t outgoing;

  assign outgoing = queue_entry[queue_read[1:0]];
  assign sec_valid = descriptor_send;
  assign sec_frame = outgoing.frame;
  assign sec_subframe = outgoing.subframe;
  assign sec_slot = outgoing.slot;
  assign sec_symbol = outgoing.symbol;
  assign sec_filter = outgoing.filter;
  assign sec_eaxc = outgoing.eaxc;
  assign sec_section_id = outgoing.section_id;
  assign sec_rb = outgoing.rb;
  assign sec_sym_inc = outgoing.sym_inc;
  assign sec_start_prb = outgoing.start_prb;
  assign sec_num_prb = outgoing.num_prb;
  assign sec_comp_hdr = outgoing.comp_hdr;

endmodule
