// Descriptor rings of both queues in one SRAM, with the head descriptors of each queue held in registers.
module txp_desc_queue (
  input  logic       clk,
  input  logic       rst_n,

  // Frame ends on the write stream
  input  logic       qw_valid,
  input  logic       qw_queue,
  input  logic       qw_end,
  input  logic [3:0] qw_empty,

  // Primary queue
  input  logic       primary_push,
  input  logic [7:0] primary_start,
  input  logic [6:0] primary_last,
  input  logic [1:0] primary_class,
  input  logic       primary_pop,
  output logic       primary_valid,
  output logic [6:0] primary_head_last,
  output logic [3:0] primary_head_empty,

  // Secondary queue
  input  logic       secondary_push,
  input  logic [8:0] secondary_start,
  input  logic [6:0] secondary_last,
  input  logic [1:0] secondary_class,
  input  logic       secondary_pop,
  output logic       secondary_valid,
  output logic [6:0] secondary_head_last,
  output logic [3:0] secondary_head_empty
);

  localparam int SLOTS = 3;           // head, next, and one more to cover the read loop of the SRAM
  localparam int READ_STAGES = 4;     // read request register to the cycle before the data lands

  // Descriptor word: [8:0] start address, [15:9] length in words, [19:16] empty, [21:20] class
  logic [31:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] read_word;             // start and class are not read back
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  write_addr;
  logic        read_request;
  logic [8:0]  read_addr;

  // WRITE
  // The SRAM is written at every frame end, also for a frame that is rewound or whose descriptor goes straight to
  // the registers. Its ring pointer advances only for a descriptor that has to be read back.
  logic [7:0] write_ptr [2];
  logic [7:0] read_ptr [2];
  logic [8:0] stored [2];             // descriptors in the SRAM not yet read
  logic [1:0] push;
  logic [1:0] pop;
  logic [1:0] forward;
  logic [1:0] to_memory;
  logic [1:0] request;
  logic [1:0] grant;
  logic       turn;                   // queue served first when both request

  assign push = {secondary_push, primary_push};
  assign pop = {secondary_pop, primary_pop};

  assign write_addr = {qw_queue, write_ptr[qw_queue]};
  assign write_word[8:0] = qw_queue ? secondary_start : {1'b0, primary_start};
  assign write_word[15:9] = (qw_queue ? secondary_last : primary_last) + 7'd1;
  assign write_word[19:16] = qw_empty;
  assign write_word[21:20] = qw_queue ? secondary_class : primary_class;
  assign write_word[31:22] = '0;

  txp_sram_512x32 u_sram (
    .clk    (clk),
    .wr_en  (qw_valid & qw_end),
    .wr_addr(write_addr),
    .wr_data(write_word),
    .rd_en  (read_request),
    .rd_addr(read_addr),
    .rd_data(read_word)
  );

  // READ PIPELINE
  // Each read carries the slot that it fills, counted from the head as it stands after the pops so far.
  logic [READ_STAGES-1:0] tag_valid;
  logic [READ_STAGES-1:0] tag_queue;
  logic [1:0]             tag_slot [READ_STAGES];
  logic [1:0]             land;
  logic [1:0]             land_slot [2];

  // SLOTS
  logic [1:0]       taken [2];        // slots filled or waiting for a read
  logic [SLOTS-1:0] filled [2];
  logic [1:0]       tail [2];         // slot of the next descriptor, after this cycle's pop
  logic [1:0]       room;
  logic [6:0]       slot_last [2][SLOTS];
  logic [3:0]       slot_empty [2][SLOTS];
  logic [6:0]       forward_last [2];
  logic [6:0]       read_last;
  logic [3:0]       read_empty;

  // A descriptor goes straight to its slot whenever the SRAM holds none of the queue's unread descriptors, also
  // with reads in flight. It then sits behind the slots that those reads fill, so the frames keep their order and
  // a frame forwarded from the write stage never reaches its last word without its descriptor.
  assign forward_last[0] = primary_last;
  assign forward_last[1] = secondary_last;
  assign read_last = read_word[15:9] - 7'd1;
  assign read_empty = read_word[19:16];

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      tail[q] = taken[q] - 2'(pop[q]);
      room[q] = (taken[q] != 2'(SLOTS)) | pop[q];
      forward[q] = push[q] & (stored[q] == 9'd0) & room[q];
      to_memory[q] = push[q] & ~forward[q];
      request[q] = (stored[q] != 9'd0) & room[q];
      land[q] = tag_valid[READ_STAGES-1] & (tag_queue[READ_STAGES-1] == 1'(q));
      land_slot[q] = tag_slot[READ_STAGES-1] - 2'(pop[q]);
    end
  end

  assign grant[0] = request[0] & (~request[1] | ~turn);
  assign grant[1] = request[1] & (~request[0] | turn);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 2; q++) begin
        write_ptr[q] <= 8'd0;
        read_ptr[q] <= 8'd0;
        stored[q] <= 9'd0;
      end
      turn <= 1'b0;
      read_addr <= 9'd0;
      tag_valid <= '0;
      tag_queue <= '0;
      for (int i = 0; i < READ_STAGES; i++) begin
        tag_slot[i] <= 2'd0;
      end
    end else begin
      for (int q = 0; q < 2; q++) begin
        if (to_memory[q]) begin
          write_ptr[q] <= write_ptr[q] + 8'd1;
        end
        if (grant[q]) begin
          read_ptr[q] <= read_ptr[q] + 8'd1;
        end
        stored[q] <= stored[q] + 9'(to_memory[q]) - 9'(grant[q]);
      end
      if (request == 2'b11) begin
        turn <= ~turn;
      end
      if (grant != 2'b00) begin
        read_addr <= {grant[1], grant[1] ? read_ptr[1] : read_ptr[0]};
      end
      tag_valid <= {tag_valid[READ_STAGES-2:0], grant != 2'b00};
      tag_queue <= {tag_queue[READ_STAGES-2:0], grant[1]};
      tag_slot[0] <= grant[1] ? tail[1] : tail[0];
      for (int i = 1; i < READ_STAGES; i++) begin
        tag_slot[i] <= tag_slot[i-1] - 2'(pop[tag_queue[i-1]]);
      end
    end
  end

  // The first tag stage is the read request register that the SRAM samples.
  assign read_request = tag_valid[0];

  // Each queue's slots shift toward the head. A read and a forwarded descriptor can fill two slots in one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 2; q++) begin
        taken[q] <= 2'd0;
        filled[q] <= '0;
        for (int s = 0; s < SLOTS; s++) begin
          slot_last[q][s] <= 7'd0;
          slot_empty[q][s] <= 4'd0;
        end
      end
    end else begin
      for (int q = 0; q < 2; q++) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (land[q] & (land_slot[q] == 2'(s))) begin
            slot_last[q][s] <= read_last;
            slot_empty[q][s] <= read_empty;
            filled[q][s] <= 1'b1;
          end else if (forward[q] & (tail[q] == 2'(s))) begin
            slot_last[q][s] <= forward_last[q];
            slot_empty[q][s] <= qw_empty;
            filled[q][s] <= 1'b1;
          end else if (pop[q]) begin
            if (s < SLOTS - 1) begin
              slot_last[q][s] <= slot_last[q][(s + 1) % SLOTS];
              slot_empty[q][s] <= slot_empty[q][(s + 1) % SLOTS];
              filled[q][s] <= filled[q][(s + 1) % SLOTS];
            end else begin
              filled[q][s] <= 1'b0;
            end
          end
        end
        taken[q] <= taken[q] + 2'(forward[q]) + 2'(grant[q]) - 2'(pop[q]);
      end
    end
  end

  assign primary_valid = filled[0][0];
  assign primary_head_last = slot_last[0][0];
  assign primary_head_empty = slot_empty[0][0];
  assign secondary_valid = filled[1][0];
  assign secondary_head_last = slot_last[1][0];
  assign secondary_head_empty = slot_empty[1][0];

endmodule
