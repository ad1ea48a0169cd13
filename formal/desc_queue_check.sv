module txp_desc_queue_check (
  input logic       clk,
  input logic       rst_n,
  input logic       qw_valid,
  input logic       qw_queue,
  input logic       qw_end,
  input logic [1:0] push,
  input logic [1:0] pop,
  input logic [1:0] valid,
  input logic [1:0] request,
  input logic [1:0] grant,
  input logic       turn,
  input logic [1:0] forward,
  input logic [1:0] land,
  input logic [8:0] stored [2],
  input logic [1:0] taken [2],
  input logic [2:0] filled [2],
  input logic [1:0] tail [2],
  input logic [1:0] land_slot [2],
  input logic [3:0] tag_valid,
  input logic [3:0] tag_queue,
  input logic [1:0] tag_slot [4]
);

  // ENVIRONMENT
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    // Registers with a reset start in their reset state, and those of the SRAM start unknown as in silicon.
    // Reset may assert again in any later cycle.
    if (!started) begin
      assume (!rst_n);
    end

    // The inputs are constrained outside reset only, because reset clears every register they could upset.
    if (rst_n) begin
      // The egress mux selects one source per cycle, and a queue releases a descriptor only in a cycle in which
      // it is selected.
      assume (pop != 2'b11);

      // A queue releases a descriptor at the last word of its head frame, which it knows only from a valid head
      // descriptor.
      for (int q = 0; q < 2; q++) begin
        assume (!pop[q] | valid[q]);
      end

      // A queue pushes at the end of a frame written to it and not rewound, so every push comes with qw_valid,
      // qw_end and its own qw_queue, and at most one queue pushes.
      assume (!push[0] | (qw_valid & qw_end & !qw_queue));
      assume (!push[1] | (qw_valid & qw_end & qw_queue));
    end
  end

  // PROPERTIES
  logic [2:0] taken_next [2];

  always_comb begin
    // One read request per cycle
    assert (request != 2'b11);
    assert (!turn);

    for (int q = 0; q < 2; q++) begin
      // Reads only behind full slots
      assert ((stored[q] == 9'd0) | (taken[q] == 2'd3));

      // Slot count in range
      taken_next[q] = 3'(taken[q]) + 3'(forward[q]) + 3'(grant[q]) - 3'(pop[q]);
      if (rst_n) begin
        assert (taken_next[q] <= 3'd3);
      end

      // Landing slot free
      if (land[q]) begin
        assert ((tag_slot[3] != 2'd3) & !filled[q][tag_slot[3]]);
      end

      // Read and forward apart
      if (land[q] & forward[q]) begin
        assert (land_slot[q] != tail[q]);
      end
    end
  end

  // HELPER INVARIANTS
  // Each slot below taken is either filled or the target of exactly one read in flight, and no slot above it is
  // filled.
  logic [2:0] reads [2];
  logic [2:0] held [2];

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      reads[q] = 3'd0;
      for (int i = 0; i < 4; i++) begin
        if (tag_valid[i] & (tag_queue[i] == 1'(q))) begin
          reads[q] = reads[q] + 3'd1;
          assert (tag_slot[i] < taken[q]);
          assert (!filled[q][tag_slot[i]]);
          for (int j = 0; j < i; j++) begin
            assert (!tag_valid[j] | (tag_queue[j] != 1'(q)) | (tag_slot[j] != tag_slot[i]));
          end
        end
      end

      held[q] = 3'(filled[q][0]) + 3'(filled[q][1]) + 3'(filled[q][2]);
      assert (held[q] + reads[q] == 3'(taken[q]));

      for (int s = 0; s < 3; s++) begin
        assert (!filled[q][s] | (2'(s) < taken[q]));
      end
    end
  end

  // COVERS
  // A proof under contradictory assumptions passes, so the cover task must reach each of these.
  always_comb begin
    if (rst_n) begin
      cover ((stored[0] != 9'd0) & (stored[1] != 9'd0));
      cover ((stored[0] != 9'd0) & (stored[1] != 9'd0) & (grant != 2'b00));
      cover (land[1] & forward[1]);
      cover (land[0] & forward[0] & pop[0]);
      cover (grant[1] & pop[1] & push[1]);
      cover (filled[0] == 3'b100);
    end
  end

endmodule

bind txp_desc_queue txp_desc_queue_check u_check (
  .clk      (clk),
  .rst_n    (rst_n),
  .qw_valid (qw_valid),
  .qw_queue (qw_queue),
  .qw_end   (qw_end),
  .push     (push),
  .pop      (pop),
  .valid    ({secondary_valid, primary_valid}),
  .request  (request),
  .grant    (grant),
  .turn     (turn),
  .forward  (forward),
  .land     (land),
  .stored   (stored),
  .taken    (taken),
  .filled   (filled),
  .tail     (tail),
  .land_slot(land_slot),
  .tag_valid(tag_valid),
  .tag_queue(tag_queue),
  .tag_slot (tag_slot)
);
