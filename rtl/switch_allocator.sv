// Separable input-first switch allocator of the stop. Each input picks, by round-robin between its channels, one
// head that can leave (a consumed configuration packet, a discard, or a head whose egress entry is free and whose
// output's ready was high in the previous cycle), and each output then grants one of the inputs that picked it,
// again by round-robin. The allocation is worked out from registers, and the current ready then withdraws its
// output's grant, so it only meets the last AND of each grant.
module switch_allocator
  import mesh_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      stall,
  input  logic                                      local_hold,

  // Channel heads of each input, all zero for an empty channel
  input  logic [PORTS-1:0][CHANNELS-1:0][PORTS-1:0] head_output,
  input  logic [PORTS-1:0][CHANNELS-1:0]            head_consume,
  // The last input's flag orders no later input
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PORTS-1:0]                          consume_waiting,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [PORTS-1:0][CHANNELS-1:0]            head_discard,

  // Egress entries of each output, and the ready each output receives
  input  logic [PORTS-1:0][CHANNELS-1:0]            egress_free,
  input  logic [PORTS-1:0]                          out_ready,

  // Results, inputs first
  output logic [PORTS-1:0][CHANNELS-1:0]            chosen,
  output logic [PORTS-1:0][CHANNELS-1:0]            leave,
  output logic [PORTS-1:0]                          consumed,
  output logic [PORTS-1:0]                          discarded,

  // Results, outputs first. The crossbar selects by the grant before ready, since the write enables already carry it.
  output logic [PORTS-1:0][PORTS-1:0]               grant,
  output logic [PORTS-1:0][CHANNELS-1:0]            egress_write
);

  logic [PORTS-1:0] open_input;
  logic [PORTS-1:0] consume_turn;
  logic [PORTS-1:0][CHANNELS-1:0] can_leave;
  logic [PORTS-1:0] favoured;
  logic [PORTS-1:0] favoured_next;
  logic [PORTS-1:0][PORTS-1:0] request;
  logic [PORTS-1:0][PORTS-1:0][PORTS-1:0] ahead;
  logic [PORTS-1:0][PORTS-1:0] kept;
  logic [PORTS-1:0] ready_seen;

  // Inputs taking part
  for (genvar p = 0; p < PORTS; p++) begin : offer
    if (p == PORT_LOCAL) begin : held_input
      assign open_input[p] = !stall && !local_hold;
    end else begin : mesh_input
      assign open_input[p] = !stall;
    end
  end

  // One configuration packet per cycle, in port order, taken from each input's flop that says it has one waiting.
  // An earlier input that is not open can only be a stalled one, and then no input is open.
  for (genvar p = 0; p < PORTS; p++) begin : consume_order
    if (p == 0) begin : first_port
      assign consume_turn[p] = 1'b1;
    end else begin : later_port
      assign consume_turn[p] = !(|consume_waiting[p-1:0]);
    end
  end

  // Ready as each output received it a cycle ago. A partner's ready falls only in its reset, which lasts many
  // cycles, so a head for that output is passed over and the input's other channel can leave. Only in the first
  // cycle of the partner's reset can such a head still be chosen and lose its grant to the current ready.
  always_ff @(posedge clk) begin
    ready_seen <= out_ready;
  end

  // Heads that can leave
  for (genvar p = 0; p < PORTS; p++) begin : head
    for (genvar v = 0; v < CHANNELS; v++) begin : channel
      logic [PORTS-1:0] free_at_output;
      logic crossing;

      for (genvar o = 0; o < PORTS; o++) begin : egress_entry
        assign free_at_output[o] = egress_free[o][v] && ready_seen[o];
      end

      assign crossing = |(head_output[p][v] & free_at_output);
      assign can_leave[p][v] = open_input[p]
                               && (head_discard[p][v] || (head_consume[p][v] && consume_turn[p]) || crossing);
    end
  end

  // Input stage: a two-way round-robin whose pointer register names the channel that comes first. It moves past
  // the channel that leaves.
  for (genvar p = 0; p < PORTS; p++) begin : input_stage
    assign chosen[p][0] = can_leave[p][0] && !(can_leave[p][1] && favoured[p]);
    assign chosen[p][1] = can_leave[p][1] && !(can_leave[p][0] && !favoured[p]);
    assign favoured_next[p] = leave[p][0] || (favoured[p] && !leave[p][1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favoured <= '0;
    end else begin
      favoured <= favoured_next;
    end
  end

  // Requests at each output
  for (genvar o = 0; o < PORTS; o++) begin : output_request
    for (genvar p = 0; p < PORTS; p++) begin : input_port
      logic [CHANNELS-1:0] target;

      for (genvar v = 0; v < CHANNELS; v++) begin : channel
        assign target[v] = head_output[p][v][o];
      end

      assign request[o][p] = |(chosen[p] & target);
    end
  end

  // Output stage, over the four inputs other than the output's own port. A grant that ready withdraws moves no
  // pointer.
  for (genvar o = 0; o < PORTS; o++) begin : output_stage
    logic [PORTS-2:0] others_request;
    logic [PORTS-2:0] others_grant;
    logic [PORTS-2:0][PORTS-2:0] others_order;

    for (genvar k = 0; k < PORTS - 1; k++) begin : others
      localparam int P = (k < o) ? k : k + 1;

      assign others_request[k] = request[o][P];
      assign grant[o][P] = others_grant[k];

      for (genvar j = 0; j < PORTS - 1; j++) begin : rival
        localparam int Q = (j < o) ? j : j + 1;

        assign ahead[o][P][Q] = others_order[k][j];
      end
      assign ahead[o][P][o] = 1'b0;
    end
    assign grant[o][o] = 1'b0;
    assign ahead[o][o] = '0;

    round_robin #(
      .WIDTH(PORTS - 1)
    ) arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(others_request),
      .advance(out_ready[o] && |others_request),
      .grant(others_grant),
      .order(others_order)
    );

    assign kept[o] = grant[o] & {PORTS{out_ready[o]}};
  end

  // Heads that leave. An input does not wait for its output's grant to learn that it has won: a crossing head wins
  // when no rival head that comes before it at the same output was picked, which is the output stage's grant worked
  // out from the input's side. The rival masks come from head routes and output pointers, all registers, so the win
  // takes one AND-OR level after the input stage. A withdrawn grant leaves nothing.
  for (genvar p = 0; p < PORTS; p++) begin : departure
    for (genvar v = 0; v < CHANNELS; v++) begin : channel
      logic [PORTS-1:0][CHANNELS-1:0] rival;
      logic beaten;
      logic ready_there;

      for (genvar q = 0; q < PORTS; q++) begin : other_input
        logic [PORTS-1:0] ahead_at;

        for (genvar o = 0; o < PORTS; o++) begin : output_port
          assign ahead_at[o] = ahead[o][p][q];
        end

        for (genvar w = 0; w < CHANNELS; w++) begin : other_channel
          assign rival[q][w] = |(head_output[p][v] & head_output[q][w] & ahead_at);
        end
      end

      assign beaten = |(rival & chosen);
      assign ready_there = |(head_output[p][v] & out_ready);
      assign leave[p][v] = chosen[p][v] && (head_consume[p][v] || head_discard[p][v] || (ready_there && !beaten));
    end

    assign consumed[p] = |(chosen[p] & head_consume[p]);
    assign discarded[p] = |(chosen[p] & head_discard[p]);
  end

  // Egress writes
  for (genvar o = 0; o < PORTS; o++) begin : egress_entry
    for (genvar v = 0; v < CHANNELS; v++) begin : channel
      logic [PORTS-1:0] writer;

      for (genvar p = 0; p < PORTS; p++) begin : input_port
        assign writer[p] = kept[o][p] && chosen[p][v];
      end

      assign egress_write[o][v] = |writer;
    end
  end

endmodule
