module rmi_fe_deal (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_mode,

  input  logic [4:0]            qm_select,
  input  logic                  discard,
  input  logic [7:0][7:0]       row_valid,
  input  logic [7:0][7:0][83:0] row_word,

  input  logic [7:0][2:0]       occupancy,
  output logic                  enable,
  output logic                  holding,
  output logic [7:0]            push_first,
  output logic [7:0]            push_second,
  output logic [7:0][83:0]      first_word,
  output logic [7:0][83:0]      second_word
);

  localparam int DEPTH = rmi_pkg::QUEUE_DEPTH;

  // slot sources as (slot, row, word, Qm mask over 1, 2, 4, 6, 8); slots 0 to 7
  // carry the words that every beat gives, slots 8 to 11 the second words of
  // rows 2 to 5 at Qm = 6, and Qm values share sources where they can
  localparam int SOURCES = 25;
  localparam int SOURCE_SLOT [SOURCES] = '{0, 1, 1, 2, 2, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5,
                                           6, 6, 6, 7, 7, 7, 8, 9, 10, 11};
  localparam int SOURCE_ROW [SOURCES]  = '{0, 0, 1, 0, 2, 0, 3, 0, 1, 2, 4, 0, 1, 3, 5,
                                           0, 1, 6, 0, 0, 7, 2, 3, 4, 5};
  localparam int SOURCE_WORD [SOURCES] = '{0, 1, 0, 2, 0, 3, 0, 4, 2, 1, 0, 5, 3, 1, 0,
                                           6, 1, 0, 7, 1, 0, 1, 1, 1, 1};
  localparam logic [4:0] SOURCE_QM [SOURCES] = '{5'b11111, 5'b00001, 5'b11110, 5'b00011, 5'b11100,
                                                 5'b00011, 5'b11100, 5'b00001, 5'b00010, 5'b00100,
                                                 5'b11000, 5'b00001, 5'b00010, 5'b00100, 5'b11000,
                                                 5'b00001, 5'b01110, 5'b10000, 5'b00001, 5'b01110,
                                                 5'b10000, 5'b01000, 5'b01000, 5'b01000, 5'b01000};

  logic [11:0]       slot_valid;
  logic [11:0][83:0] slot;
  logic [11:0]       next_valid;
  logic [11:0][83:0] next_slot;

  always_comb begin
    next_valid = 12'd0;
    next_slot = '0;
    for (int n = 0; n < SOURCES; n++) begin
      if (|(qm_select & SOURCE_QM[n])) begin
        next_valid[SOURCE_SLOT[n]] = next_valid[SOURCE_SLOT[n]] | row_valid[SOURCE_ROW[n]][SOURCE_WORD[n]];
      end
      next_slot[SOURCE_SLOT[n]] = next_slot[SOURCE_SLOT[n]]
                                | ({84{|(qm_select & SOURCE_QM[n])}} & row_word[SOURCE_ROW[n]][SOURCE_WORD[n]]);
    end
  end

  // number of set bits among seven, as a tree of full adders
  function automatic logic [2:0] count_seven(input logic [6:0] bits);
    logic sum_low;
    logic carry_low;
    logic sum_high;
    logic carry_high;
    logic sum_last;
    logic carry_last;
    sum_low = bits[0] ^ bits[1] ^ bits[2];
    carry_low = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[1] & bits[2]);
    sum_high = bits[3] ^ bits[4] ^ bits[5];
    carry_high = (bits[3] & bits[4]) | (bits[3] & bits[5]) | (bits[4] & bits[5]);
    sum_last = sum_low ^ sum_high ^ bits[6];
    carry_last = (sum_low & sum_high) | (sum_low & bits[6]) | (sum_high & bits[6]);
    return {(carry_low & carry_high) | (carry_low & carry_last) | (carry_high & carry_last),
            carry_low ^ carry_high ^ carry_last,
            sum_last};
  endfunction

  // queue ranks, least occupied first, ties to the lower index
  logic [7:0]      room_one;
  logic [7:0]      room_two;
  logic [7:0][6:0] ahead;
  logic [7:0][2:0] rank;
  logic [3:0]      count_one;
  logic [3:0]      count_two;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      room_one[q] = occupancy[q] < 3'(DEPTH);
      room_two[q] = occupancy[q] < 3'(DEPTH - 1);
      for (int other = 0; other < 7; other++) begin
        if (other < q) begin
          ahead[q][other] = occupancy[other] <= occupancy[q];
        end else begin
          ahead[q][other] = occupancy[other + 1] < occupancy[q];
        end
      end
      rank[q] = count_seven(ahead[q]);
    end
    count_one = {1'b0, count_seven(room_one[6:0])} + {3'b000, room_one[7]};
    count_two = {1'b0, count_seven(room_two[6:0])} + {3'b000, room_two[7]};
  end

  // slot s goes to the queue of rank s, slot 8 + r as a second word to the
  // queue of rank r; the queues with room are the lowest ranks, so the counts
  // decide every slot without the rank mux
  logic [11:0] dealt;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      dealt[s] = slot_valid[s] && (count_one > 4'(s));
    end
    for (int r = 0; r < 4; r++) begin
      dealt[8 + r] = slot_valid[8 + r] && (slot_valid[r] ? (count_two > 4'(r)) : (count_one > 4'(r)));
    end
  end

  assign enable = &(~slot_valid | dealt);
  assign holding = |slot_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= 12'd0;
    end else if (enable) begin
      slot_valid <= discard ? 12'd0 : next_valid;
    end else begin
      slot_valid <= slot_valid & ~dealt;
    end
  end

  logic slot_clock;

  rmi_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    slot <= next_slot;
  end

  // per queue words
  logic [7:0] first_valid;
  logic [7:0] second_valid;
  logic [7:0] first_slots;
  logic [3:0] second_slots;

  assign first_slots = slot_valid[7:0];
  assign second_slots = slot_valid[11:8];

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      first_valid[q] = 1'b0;
      first_word[q] = '0;
      second_valid[q] = 1'b0;
      second_word[q] = '0;
      first_valid[q] = first_slots[rank[q]];
      second_valid[q] = !rank[q][2] && second_slots[rank[q][1:0]];
      for (int s = 0; s < 8; s++) begin
        first_word[q] = first_word[q] | ({84{rank[q] == 3'(s)}} & slot[s]);
      end
      for (int r = 0; r < 4; r++) begin
        second_word[q] = second_word[q] | ({84{rank[q] == 3'(r)}} & slot[8 + r]);
      end
      push_first[q] = first_valid[q] && room_one[q];
      push_second[q] = second_valid[q] && (first_valid[q] ? room_two[q] : room_one[q]);
    end
  end

  // the rank view and the count view deal the same slots
  logic [11:0] taken;

  always_comb begin
    taken = 12'd0;
    for (int q = 0; q < 8; q++) begin
      for (int s = 0; s < 8; s++) begin
        if (rank[q] == 3'(s)) begin
          taken[s] = taken[s] | push_first[q];
        end
      end
      for (int r = 0; r < 4; r++) begin
        if (rank[q] == 3'(r)) begin
          taken[8 + r] = taken[8 + r] | push_second[q];
        end
      end
    end
  end

  // assertions wait for seven reset cycles, because gate-level runs start every flop at random
  logic [2:0] checks_count = 3'd0;
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (!reset_n && !checks_armed) begin
      checks_count <= checks_count + 3'd1;
    end
  end

  assign checks_armed = &checks_count;

  always_ff @(posedge clk) begin
    if (checks_armed && reset_n) begin
      assert (taken == dealt)
        else $error("dealt slots differ between counts and ranks");
    end
  end

endmodule
