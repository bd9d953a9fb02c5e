module rmi_fe_queue (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        push_first,
  input  logic [83:0] first_word,
  input  logic        push_second,
  input  logic [83:0] second_word,

  input  logic        pop,
  output logic [2:0]  occupancy,
  output logic        head_valid,
  output logic [83:0] head
);

  localparam int DEPTH = rmi_pkg::QUEUE_DEPTH;

  logic [DEPTH-1:0][83:0] entry;
  logic [1:0]             read_index;
  logic [1:0]             write_index;
  logic [1:0]             write_next;
  logic                   room_one;
  logic                   room_two;

  function automatic logic [1:0] advance(input logic [1:0] index);
    return (index == 2'(DEPTH - 1)) ? 2'd0 : index + 2'd1;
  endfunction

  logic [2:0] occupancy_less;
  logic [2:0] occupancy_more;
  logic [2:0] occupancy_two;

  assign occupancy_less = occupancy - 3'd1;
  assign occupancy_more = occupancy + 3'd1;
  assign occupancy_two = occupancy + 3'd2;
  assign write_next = advance(write_index);
  assign room_one = occupancy < 3'(DEPTH);
  assign room_two = occupancy < 3'(DEPTH - 1);
  assign head_valid = occupancy != 3'd0;
  assign head = entry[read_index];

  // free entries are written whether or not a word is pushed, so the write
  // enables come from registers and only the choice of word waits for the deal
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (room_one && write_index == 2'(e)) begin
        entry[e] <= push_first ? first_word : second_word;
      end else if (room_two && write_next == 2'(e)) begin
        entry[e] <= second_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_index <= 2'd0;
      write_index <= 2'd0;
      occupancy <= 3'd0;
    end else begin
      if (pop) begin
        read_index <= advance(read_index);
      end
      if (push_first && push_second) begin
        write_index <= advance(write_next);
      end else if (push_first || push_second) begin
        write_index <= write_next;
      end
      case ({push_first, push_second, pop})
        3'b001:  occupancy <= occupancy_less;
        3'b010,
        3'b100:  occupancy <= occupancy_more;
        3'b110:  occupancy <= occupancy_two;
        3'b111:  occupancy <= occupancy_more;
        default: occupancy <= occupancy;
      endcase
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
      assert (!pop || head_valid)
        else $error("pop from an empty queue");
      assert (occupancy + {2'b00, push_first} + {2'b00, push_second} - {2'b00, pop} <= 3'(DEPTH))
        else $error("queue overflow");
    end
  end

endmodule
