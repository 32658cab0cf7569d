// Ingress bank of one input port. Its entries are shared by both channels, and each channel keeps its arrival
// order as a linked list with one-hot head and tail pointers. The route of each channel head is kept in a register,
// computed as a flit is written and again for stored data flits after a configuration write, so the allocator
// starts from flops. Only the head routes take the allocator's late leave signal directly; the pointers, valid bits
// and counts keep both outcomes or the registered leave, and settle at the start of the next cycle.
module ingress_bank
  import mesh_pkg::*;
#(
  parameter int INPUT_PORT = PORT_NORTH
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Inbound link
  input  logic                                in_valid,
  input  logic                                in_vc,
  input  logic [FLIT_BITS-1:0]                in_flit,
  output logic [CHANNELS-1:0]                 in_credit,
  output logic                                in_ready,
  input  logic                                partner_ready,

  // Configuration
  input  logic [COORD_BITS-1:0]               coord_x,
  input  logic [COORD_BITS-1:0]               coord_y,
  input  logic                                configured,
  input  logic                                reroute,

  // Channel heads, all zero while a channel is empty
  output logic [CHANNELS-1:0][PORTS-1:0]      head_output,
  output logic [CHANNELS-1:0]                 head_consume,
  output logic                                consume_waiting,
  output logic [CHANNELS-1:0]                 head_discard,
  output logic [FLIT_BITS-1:0]                head_flit,

  // Allocation
  input  logic [CHANNELS-1:0]                 chosen,
  input  logic [CHANNELS-1:0]                 leave
);

  localparam int ENTRIES = INGRESS_ENTRIES;
  localparam int COUNT_BITS = $clog2(ENTRIES);
  localparam int ROUTE_BITS = PORTS + 2;
  localparam int CONSUME_BIT = PORTS;
  localparam int DISCARD_BIT = PORTS + 1;

  logic [ENTRIES-1:0] occupied;
  logic [ENTRIES-1:0] entry_next [ENTRIES];
  logic [FLIT_BITS-1:0] entry_flit [ENTRIES];
  logic [ROUTE_BITS-1:0] entry_route [ENTRIES];
  logic [ENTRIES-1:0] head_kept [CHANNELS];
  logic [ENTRIES-1:0] head_moved [CHANNELS];
  logic [ENTRIES-1:0] tail [CHANNELS];
  logic [ROUTE_BITS-1:0] head_route [CHANNELS];
  logic [COUNT_BITS-1:0] arrived [CHANNELS];
  logic [COUNT_BITS-1:0] owed_before [CHANNELS];
  logic [CHANNELS-1:0] left;
  logic partner_seen;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] departed;
  logic [ENTRIES-1:0] head [CHANNELS];
  logic [ENTRIES-1:0] free_entry;
  logic taking;
  logic [ENTRIES-1:0] write_entry;
  logic [CHANNELS-1:0] push;
  logic [FLIT_BITS-1:0] stored_flit;
  logic [ROUTE_BITS-1:0] in_route;
  logic [ROUTE_BITS-1:0] rerouted [ENTRIES];
  logic [ROUTE_BITS-1:0] current_route [ENTRIES];
  logic [ENTRIES-1:0] reroute_entry;
  logic [ENTRIES-1:0] route_load;
  logic [ENTRIES-1:0] link_write;
  logic [ENTRIES-1:0] successor [CHANNELS];
  logic [ROUTE_BITS-1:0] successor_route [CHANNELS];
  logic [ROUTE_BITS-1:0] present_route [CHANNELS];
  logic [ROUTE_BITS-1:0] arriving_route [CHANNELS];
  logic [ENTRIES-1:0] head_staying [CHANNELS];
  logic [ENTRIES-1:0] head_leaving [CHANNELS];
  logic [ROUTE_BITS-1:0] route_staying [CHANNELS];
  logic [ROUTE_BITS-1:0] route_leaving [CHANNELS];
  logic consume_next;
  logic [COUNT_BITS-1:0] held [CHANNELS];
  logic [COUNT_BITS-1:0] owed [CHANNELS];
  logic [CHANNELS-1:0] credit_next;
  logic [ENTRIES-1:0] read_select;

  // Heads and valid entries take a departure one cycle late, as the counts below do. Both possible next heads are
  // kept, and the registered leave picks one at the start of the next cycle. The head a channel kept is the entry
  // that left, if it left.
  always_comb begin
    departed = '0;
    for (int v = 0; v < CHANNELS; v++) begin
      head[v] = left[v] ? head_moved[v] : head_kept[v];
      departed = departed | (head_kept[v] & {ENTRIES{left[v]}});
    end
  end

  assign entry_valid = occupied & ~departed;

  // Write into the lowest free entry. Nothing is taken in reset, because the entries, pointers and head routes
  // that a write loads have no reset of their own, while the counts that say what they hold are held at zero.
  assign taking = in_valid && rst_n;
  assign free_entry = ~entry_valid & (entry_valid + 1'b1);
  assign write_entry = free_entry & {ENTRIES{taking}};

  always_comb begin
    for (int v = 0; v < CHANNELS; v++) begin
      push[v] = taking && in_vc == 1'(v);
    end
  end

  // A forwarded configuration packet is stored with one hop less
  always_comb begin
    stored_flit = in_flit;
    if (in_flit[KIND_BIT] && in_flit[HOPS_MSB:HOPS_LSB] != '0) begin
      stored_flit[HOPS_MSB:HOPS_LSB] = in_flit[HOPS_MSB:HOPS_LSB] - 1'b1;
    end
  end

  // Route at the write
  route_compute #(
    .INPUT_PORT(INPUT_PORT)
  ) write_route (
    .header(in_flit[FLIT_BITS-1:PAYLOAD_BITS]),
    .coord_x(coord_x),
    .coord_y(coord_y),
    .configured(configured),
    .output_port(in_route[PORTS-1:0]),
    .consume(in_route[CONSUME_BIT]),
    .discard(in_route[DISCARD_BIT])
  );

  // Entries
  for (genvar e = 0; e < ENTRIES; e++) begin : entry
    logic [FLIT_BITS-1:PAYLOAD_BITS] data_header;
    logic flit_clk;
    logic route_clk;
    logic [FLIT_BITS-1:0] flit;
    logic [ROUTE_BITS-1:0] route;

    // Stored configuration packets keep their route, so only data is routed again
    always_comb begin
      data_header = entry_flit[e][FLIT_BITS-1:PAYLOAD_BITS];
      data_header[KIND_BIT] = 1'b0;
    end

    route_compute #(
      .INPUT_PORT(INPUT_PORT)
    ) stored_route (
      .header(data_header),
      .coord_x(coord_x),
      .coord_y(coord_y),
      .configured(configured),
      .output_port(rerouted[e][PORTS-1:0]),
      .consume(rerouted[e][CONSUME_BIT]),
      .discard(rerouted[e][DISCARD_BIT])
    );

    assign reroute_entry[e] = reroute && entry_valid[e] && !entry_flit[e][KIND_BIT];
    assign route_load[e] = write_entry[e] || reroute_entry[e];
    assign current_route[e] = reroute_entry[e] ? rerouted[e] : entry_route[e];

    clock_gate flit_gate (
      .clk(clk),
      .enable(write_entry[e]),
      .test_enable(scan_en),
      .gated_clk(flit_clk)
    );

    clock_gate route_gate (
      .clk(clk),
      .enable(route_load[e]),
      .test_enable(scan_en),
      .gated_clk(route_clk)
    );

    always_ff @(posedge flit_clk) begin
      flit <= stored_flit;
    end

    always_ff @(posedge route_clk) begin
      route <= write_entry[e] ? in_route : rerouted[e];
    end

    assign entry_flit[e] = flit;
    assign entry_route[e] = route;
  end

  // Channel lists
  always_comb begin
    for (int v = 0; v < CHANNELS; v++) begin
      successor[v] = '0;
      successor_route[v] = '0;
      present_route[v] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        successor[v] = successor[v] | (entry_next[e] & {ENTRIES{head[v][e]}});
        present_route[v] = present_route[v] | (current_route[e] & {ROUTE_BITS{head[v][e]}});
      end
      for (int e = 0; e < ENTRIES; e++) begin
        successor_route[v] = successor_route[v] | (entry_route[e] & {ROUTE_BITS{successor[v][e]}});
      end
    end
  end

  always_comb begin
    link_write = '0;
    for (int v = 0; v < CHANNELS; v++) begin
      link_write = link_write | (tail[v] & {ENTRIES{push[v] && held[v] != '0}});
    end
  end

  // Next head and head route, for a head that stays and for one that leaves. The allocator's leave signal arrives
  // late, so it only picks the head route. Head, tail and link pointers are read only while their channel holds a
  // flit, so they need no reset, and the head route is cleared when its channel empties, which spares the allocator
  // a valid bit. An empty channel takes the arriving route whatever leave says, because in reset the allocator
  // still sees the stale head routes.
  always_comb begin
    for (int v = 0; v < CHANNELS; v++) begin
      arriving_route[v] = in_route & {ROUTE_BITS{push[v]}};
      if (held[v] == '0) begin
        head_staying[v] = free_entry;
        route_staying[v] = arriving_route[v];
      end else begin
        head_staying[v] = head[v];
        route_staying[v] = present_route[v];
      end
      if (held[v] <= COUNT_BITS'(1)) begin
        head_leaving[v] = free_entry;
        route_leaving[v] = arriving_route[v];
      end else begin
        head_leaving[v] = successor[v];
        route_leaving[v] = successor_route[v];
      end
    end
  end

  // A copy of whether either head is a configuration packet to consume, so the allocator's port order for
  // consuming starts from one flop per input. At most one channel leaves, so its three cases are formed ahead.
  always_comb begin
    if (leave[0]) begin
      consume_next = route_leaving[0][CONSUME_BIT] || route_staying[1][CONSUME_BIT];
    end else if (leave[1]) begin
      consume_next = route_staying[0][CONSUME_BIT] || route_leaving[1][CONSUME_BIT];
    end else begin
      consume_next = route_staying[0][CONSUME_BIT] || route_staying[1][CONSUME_BIT];
    end
  end

  always_ff @(posedge clk) begin
    consume_waiting <= consume_next;
    for (int v = 0; v < CHANNELS; v++) begin
      head_kept[v] <= head_staying[v];
      head_moved[v] <= head_leaving[v];
      head_route[v] <= leave[v] ? route_leaving[v] : route_staying[v];
      if (push[v]) begin
        tail[v] <= free_entry;
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      if (link_write[e]) begin
        entry_next[e] <= free_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= write_entry | entry_valid;
    end
  end

  // Heads for the allocator
  always_comb begin
    for (int v = 0; v < CHANNELS; v++) begin
      head_output[v] = head_route[v][PORTS-1:0];
      head_consume[v] = head_route[v][CONSUME_BIT];
      head_discard[v] = head_route[v][DISCARD_BIT];
    end
  end

  // Chosen head to the crossbar
  always_comb begin
    read_select = '0;
    for (int v = 0; v < CHANNELS; v++) begin
      read_select = read_select | (head[v] & {ENTRIES{chosen[v]}});
    end
    head_flit = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_flit = head_flit | (entry_flit[e] & {FLIT_BITS{read_select[e]}});
    end
  end

  // Held and owed counts. A departure reaches them one cycle late, through the registered leave, which keeps the
  // allocator's leave signal off their adders. Each count register takes the count before this cycle's departure,
  // and the current counts are worked out from the registers at the start of the next cycle.
  always_comb begin
    for (int v = 0; v < CHANNELS; v++) begin
      held[v] = arrived[v] - COUNT_BITS'(left[v]);
    end
  end

  // Owed credits. While the partner's ready is low, whatever the bank does not hold is owed. A leaving flit adds
  // one and a returned credit takes one away, so leaving keeps the count.
  always_comb begin
    for (int v = 0; v < CHANNELS; v++) begin
      if (!partner_seen) begin
        owed[v] = COUNT_BITS'(ENTRIES - 1) - held[v];
      end else if (left[v] || owed_before[v] == '0) begin
        owed[v] = owed_before[v];
      end else begin
        owed[v] = owed_before[v] - 1'b1;
      end
      credit_next[v] = partner_ready && (owed[v] != '0 || leave[v]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int v = 0; v < CHANNELS; v++) begin
        arrived[v] <= '0;
        owed_before[v] <= COUNT_BITS'(ENTRIES - 1);
      end
      left <= '0;
      partner_seen <= 1'b0;
      in_credit <= '0;
    end else begin
      for (int v = 0; v < CHANNELS; v++) begin
        arrived[v] <= held[v] + COUNT_BITS'(push[v]);
        owed_before[v] <= owed[v];
      end
      left <= leave;
      partner_seen <= partner_ready;
      in_credit <= credit_next;
    end
  end

  // Ready says only that this side is out of reset. Keep is set because synthesis would otherwise merge the
  // five banks' identical flops into one, and each must sit by its own port.
  (* keep *)
  always_ff @(posedge clk) begin
    in_ready <= rst_n;
  end

endmodule
