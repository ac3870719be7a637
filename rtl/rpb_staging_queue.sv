// Staging words of one word source, oldest at entry 0.
// Entry 0 leaves on pop, and a new word goes in behind the last one. In 8x2
// the newest entry may hold a single chunk until its second chunk arrives.
// A word names its block by the port's block count, so it can wait here
// before the block itself is known.
module rpb_staging_queue #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         clear,

  input  logic         pop,
  input  logic         push,
  input  logic         push_complete,
  input  logic         finish,
  input  logic [63:0]  lower_data,
  input  logic [63:0]  upper_data,
  input  logic [2:0]   push_index,
  input  logic [2:0]   push_word,
  input  logic [4:0]   push_serial,

  output logic [2:0]   count,
  output logic [2:0]   complete_count,
  output logic [127:0] head_data,
  output logic [1:0][2:0] entry_index,
  output logic [1:0][2:0] entry_word,
  output logic [1:0][4:0] entry_serial,
  output logic [1:0][2:0] entry_age
);

  logic [DEPTH-1:0][63:0] lower;
  logic [DEPTH-1:0][63:0] upper;
  logic [DEPTH-1:0][2:0]  index;
  logic [DEPTH-1:0][2:0]  word;
  logic [DEPTH-1:0][4:0]  serial;
  logic [DEPTH-1:0][2:0]  age;
  logic                   partial;

  logic [2:0] kept;
  logic [2:0] tail;

  assign kept = count - 3'(pop);
  assign tail = kept - 3'd1;
  assign complete_count = count - 3'(partial);
  assign head_data = {upper[0], lower[0]};

  // the entries that can be candidates for a bank
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      if (e < DEPTH) begin
        entry_index[e] = index[e];
        entry_word[e] = word[e];
        entry_serial[e] = serial[e];
        entry_age[e] = age[e];
      end else begin
        entry_index[e] = '0;
        entry_word[e] = '0;
        entry_serial[e] = '0;
        entry_age[e] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      count <= '0;
      partial <= 1'b0;
    end else begin
      count <= kept + 3'(push);
      if (push) begin
        partial <= !push_complete;
      end else if (finish) begin
        partial <= 1'b0;
      end
    end
  end

  // shift, then write the new or finished entry
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      int next;
      next = (e + 1 < DEPTH) ? e + 1 : e;
      if (push && 3'(e) == kept) begin
        lower[e] <= lower_data;
        upper[e] <= upper_data;
        index[e] <= push_index;
        word[e] <= push_word;
        serial[e] <= push_serial;
        age[e] <= '0;
      end else if (pop) begin
        lower[e] <= lower[next];
        upper[e] <= (finish && 3'(e) == tail) ? upper_data : upper[next];
        index[e] <= index[next];
        word[e] <= word[next];
        serial[e] <= serial[next];
        age[e] <= age[next] == 3'd7 ? 3'd7 : age[next] + 3'd1;
      end else begin
        if (finish && 3'(e) == tail) begin
          upper[e] <= upper_data;
        end
        age[e] <= age[e] == 3'd7 ? 3'd7 : age[e] + 3'd1;
      end
    end
  end

endmodule
