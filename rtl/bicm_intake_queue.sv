// Intake word queue

module bicm_intake_queue #(
  parameter int WIDTH = 81
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             store,
  input  logic             push,
  input  logic [WIDTH-1:0] push_word,
  input  logic             pop,

  output logic [WIDTH-1:0] head_word,
  output logic [1:0]       count
);

  logic [WIDTH-1:0] entries [3];
  logic [1:0]       write_index;
  logic [1:0]       read_index;
  logic [1:0]       count_kept;
  logic [1:0]       count_pushed;

  // Store a word
  // The slot under the write pointer is always free, so a word is written on
  // every store and kept only when push moves the pointer on.
  always_ff @(posedge clk) begin
    if (store) begin
      entries[write_index] <= push_word;
    end
  end

  // Prepare both counts
  // push comes late from the header check, so it only picks one of them.
  assign count_kept = pop ? count - 2'd1 : count;
  assign count_pushed = pop ? count : count + 2'd1;

  // Step the pointers and the count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
      end
      if (pop) begin
        read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
      end
      count <= push ? count_pushed : count_kept;
    end
  end

  // Read the head
  always_comb begin
    case (read_index)
      2'd0: head_word = entries[0];
      2'd1: head_word = entries[1];
      default: head_word = entries[2];
    endcase
  end

endmodule
