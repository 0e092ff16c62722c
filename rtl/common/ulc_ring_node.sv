// Configuration ring node.
// Ring symbols pass through one register stage, where a packet addressed to this
// node (done clear, hop count zero) writes or reads one register and gets its done
// bit. Configuration registers live on ring_clk and reach core_clk as one block
// through a toggle handshake after every write and after each core reset. Status
// bytes come the other way as repeated snapshots, and a read of a counter's low
// byte keeps its high byte from the same snapshot for the following read.
module ulc_ring_node #(
  parameter int CFG_BYTES  = 16,
  parameter int STAT_BYTES = 16,
  parameter logic [8*CFG_BYTES-1:0] CFG_RESET = '0
) (
  input  logic                    ring_clk,
  input  logic                    ring_rst,
  input  logic                    core_rst_ring,
  input  logic                    core_clk,
  input  logic                    core_rst,
  input  logic                    ring_rst_core,
  input  logic [7:0]              ring_in_data,
  input  logic                    ring_in_frame,
  output logic [7:0]              ring_out_data,
  output logic                    ring_out_frame,
  output logic [8*CFG_BYTES-1:0]  cfg_core,
  input  logic [8*STAT_BYTES-1:0] stat_core
);

  localparam int PAIRS = STAT_BYTES / 2;
  localparam int HOLD_SLOTS = (PAIRS > 0) ? PAIRS : 1;

  typedef enum logic [1:0] {
    SYMBOL_HEADER,
    SYMBOL_ADDRESS,
    SYMBOL_DATA
  } symbol_t;

  // Handshake resets, each side held while either domain is in reset
  logic ring_handshake_rst;
  logic core_handshake_rst;

  assign ring_handshake_rst = ring_rst | core_rst_ring;
  assign core_handshake_rst = core_rst | ring_rst_core;

  // Ring side state
  symbol_t                   expected;
  logic                      for_node;
  logic                      write_access;
  logic [7:0]                address;
  logic [8*CFG_BYTES-1:0]    cfg_ring;
  logic [8*STAT_BYTES-1:0]   stat_ring;
  logic [8*HOLD_SLOTS-1:0]   high_hold;
  logic [HOLD_SLOTS-1:0]     high_hold_valid;

  // Header symbol decode
  logic [2:0] hop_count;
  logic       done;
  logic       addressed;

  assign hop_count = ring_in_data[7:5];
  assign done = ring_in_data[3];
  assign addressed = !done && (hop_count == 3'd0);

  // Register access in the data symbol
  logic data_symbol;
  logic node_write;
  logic node_read;
  logic cfg_written;

  assign data_symbol = !ring_in_frame && (expected == SYMBOL_DATA);
  assign node_write = data_symbol && for_node && write_access;
  assign node_read = data_symbol && for_node && !write_access;

  always_comb begin
    cfg_written = 1'b0;
    for (int i = 0; i < CFG_BYTES; i++) begin
      if (node_write && (address == 8'(i)))
        cfg_written = 1'b1;
    end
  end

  // Status bytes as read, with kept high bytes in place
  logic [8*STAT_BYTES-1:0] stat_view;

  for (genvar i = 0; i < STAT_BYTES; i++) begin : g_stat_view
    if ((i % 2 == 1) && (i / 2 < PAIRS)) begin : g_high
      assign stat_view[8*i +: 8] = high_hold_valid[i/2] ? high_hold[8*(i/2) +: 8] : stat_ring[8*i +: 8];
    end else begin : g_plain
      assign stat_view[8*i +: 8] = stat_ring[8*i +: 8];
    end
  end

  // Read multiplexer
  logic [7:0] read_value;

  always_comb begin
    read_value = 8'h00;
    for (int i = 0; i < CFG_BYTES; i++) begin
      if (address == 8'(i))
        read_value = cfg_ring[8*i +: 8];
    end
    for (int i = 0; i < STAT_BYTES; i++) begin
      if (address == 8'(128 + i))
        read_value = stat_view[8*i +: 8];
    end
  end

  // Symbol stage
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_data <= 8'h00;
      ring_out_frame <= 1'b0;
      expected <= SYMBOL_HEADER;
      for_node <= 1'b0;
      write_access <= 1'b0;
    end else begin
      ring_out_frame <= ring_in_frame;
      if (ring_in_frame) begin
        expected <= SYMBOL_ADDRESS;
        for_node <= addressed;
        write_access <= ring_in_data[4];
        if (!done && (hop_count != 3'd0))
          ring_out_data <= {hop_count - 3'd1, ring_in_data[4:0]};
        else if (addressed)
          ring_out_data <= ring_in_data | 8'h08;
        else
          ring_out_data <= ring_in_data;
      end else begin
        if (expected == SYMBOL_ADDRESS)
          expected <= SYMBOL_DATA;
        else
          expected <= SYMBOL_HEADER;
        if (node_read)
          ring_out_data <= read_value;
        else
          ring_out_data <= ring_in_data;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_in_frame && (expected == SYMBOL_ADDRESS))
      address <= ring_in_data;
  end

  // Configuration registers
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cfg_ring <= CFG_RESET;
    end else begin
      for (int i = 0; i < CFG_BYTES; i++) begin
        if (node_write && (address == 8'(i)))
          cfg_ring[8*i +: 8] <= ring_in_data;
      end
    end
  end

  // Counter high bytes kept by a low-byte read
  if (PAIRS > 0) begin : g_hold
    always_ff @(posedge ring_clk) begin
      if (ring_rst) begin
        high_hold_valid <= '0;
      end else if (node_write) begin
        high_hold_valid <= '0;
      end else if (node_read) begin
        for (int k = 0; k < PAIRS; k++) begin
          if (address == 8'(128 + 2*k))
            high_hold_valid[k] <= 1'b1;
          if (address == 8'(128 + 2*k + 1))
            high_hold_valid[k] <= 1'b0;
        end
      end
    end

    always_ff @(posedge ring_clk) begin
      if (node_read) begin
        for (int k = 0; k < PAIRS; k++) begin
          if (address == 8'(128 + 2*k))
            high_hold[8*k +: 8] <= stat_ring[8*(2*k+1) +: 8];
        end
      end
    end
  end else begin : g_no_hold
    assign high_hold_valid = '0;
    assign high_hold = '0;
  end

  // Configuration transfer, ring side
  // A core reset leaves the copy at its reset values, so it is marked pending and
  // sent again once both sides are out of reset. A ring reset alone clears the
  // pending mark, because the core copy must keep its values.
  logic                   cfg_pending;
  logic                   cfg_request;
  logic                   cfg_acknowledge;
  logic                   cfg_acknowledge_ring;
  logic                   cfg_start;
  logic [8*CFG_BYTES-1:0] cfg_send;

  assign cfg_start = cfg_pending && !ring_handshake_rst && (cfg_request == cfg_acknowledge_ring);

  always_ff @(posedge ring_clk) begin
    if (core_rst_ring)
      cfg_pending <= 1'b1;
    else if (ring_rst)
      cfg_pending <= 1'b0;
    else if (cfg_written)
      cfg_pending <= 1'b1;
    else if (cfg_start)
      cfg_pending <= 1'b0;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_handshake_rst)
      cfg_request <= 1'b0;
    else if (cfg_start)
      cfg_request <= !cfg_request;
  end

  always_ff @(posedge ring_clk) begin
    if (cfg_start)
      cfg_send <= cfg_ring;
  end

  ulc_sync u_cfg_acknowledge_sync (
    .clk (ring_clk),
    .rst (ring_handshake_rst),
    .d   (cfg_acknowledge),
    .q   (cfg_acknowledge_ring)
  );

  // Configuration transfer, core side
  logic cfg_request_core;
  logic cfg_load;

  ulc_sync u_cfg_request_sync (
    .clk (core_clk),
    .rst (core_handshake_rst),
    .d   (cfg_request),
    .q   (cfg_request_core)
  );

  assign cfg_load = !core_handshake_rst && (cfg_request_core != cfg_acknowledge);

  always_ff @(posedge core_clk) begin
    if (core_handshake_rst)
      cfg_acknowledge <= 1'b0;
    else if (cfg_load)
      cfg_acknowledge <= cfg_request_core;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      cfg_core <= CFG_RESET;
    else if (cfg_load)
      cfg_core <= cfg_send;
  end

  // Status snapshot, ring side
  // The ring copies the held snapshot and asks for the next one in the same
  // cycle, so the core side never changes it while it is being copied.
  logic                    status_request;
  logic                    status_acknowledge;
  logic                    status_acknowledge_ring;
  logic                    status_outstanding;
  logic                    status_idle;
  logic [8*STAT_BYTES-1:0] stat_hold;

  assign status_idle = !ring_handshake_rst && (status_request == status_acknowledge_ring);

  always_ff @(posedge ring_clk) begin
    if (ring_handshake_rst) begin
      status_request <= 1'b0;
      status_outstanding <= 1'b0;
    end else if (status_idle) begin
      status_request <= !status_request;
      status_outstanding <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_handshake_rst)
      stat_ring <= '0;
    else if (status_idle && status_outstanding)
      stat_ring <= stat_hold;
  end

  ulc_sync u_status_acknowledge_sync (
    .clk (ring_clk),
    .rst (ring_handshake_rst),
    .d   (status_acknowledge),
    .q   (status_acknowledge_ring)
  );

  // Status snapshot, core side
  logic status_request_core;
  logic status_load;

  ulc_sync u_status_request_sync (
    .clk (core_clk),
    .rst (core_handshake_rst),
    .d   (status_request),
    .q   (status_request_core)
  );

  assign status_load = !core_handshake_rst && (status_request_core != status_acknowledge);

  always_ff @(posedge core_clk) begin
    if (core_handshake_rst)
      status_acknowledge <= 1'b0;
    else if (status_load)
      status_acknowledge <= status_request_core;
  end

  always_ff @(posedge core_clk) begin
    if (status_load)
      stat_hold <= stat_core;
  end

endmodule
