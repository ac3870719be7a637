// Staging slots for words that lost their bank, shared by all word sources.
// A source that asks for a slot gets the next free one, urgent sources first
// and each group in source order. The word's row and bank are copied into
// that slot at the next edge in any case, and the slot holds them only if the
// source pushes. A slot whose word wins its bank can take a new word in the
// same cycle. The bank reads the old word during the write cycle, so the new
// word's data is filled one edge later, from the beat on the bus behind the
// centre.
module rpb_staging_queue #(
  parameter int SLOTS = 4,
  parameter int SOURCES = 8
) (
  input  logic                          clk,
  input  logic                          reset_n,

  // slot release and per-slot clear
  input  logic [SLOTS-1:0]              retire,
  input  logic [SLOTS-1:0]              drop,

  // requests and pushes from the word sources
  input  logic [SOURCES-1:0]            request,
  input  logic [SOURCES-1:0]            urgent,
  input  logic [SOURCES-1:0]            push,
  input  logic [SOURCES-1:0][7:0]       push_row,
  input  logic [SOURCES-1:0][2:0]       push_bank,
  input  logic [SOURCES-1:0][127:0]     fill_data,
  output logic [SOURCES-1:0]            grant,

  // slot contents
  output logic [SLOTS-1:0]              slot_valid,
  output logic [SLOTS-1:0][2:0]         slot_source,
  output logic [SLOTS-1:0][7:0]         slot_row,
  output logic [SLOTS-1:0][2:0]         slot_bank,
  output logic [SLOTS-1:0][1:0]         slot_age,
  output logic [SLOTS-1:0][127:0]       slot_data
);

  // The n-th requesting source gets the n-th free slot.
  logic [SLOTS-1:0]                 free;
  logic [SOURCES-1:0][SLOTS-1:0]    assigned;
  logic [SOURCES-1:0][3:0]          request_rank;
  logic [SLOTS-1:0][3:0]            free_rank;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      free[i] = !slot_valid[i] || retire[i];
      free_rank[i] = '0;
      for (int j = 0; j < i; j++) begin
        free_rank[i] = free_rank[i] + 4'(free[j]);
      end
    end
    for (int k = 0; k < SOURCES; k++) begin
      request_rank[k] = '0;
      for (int j = 0; j < SOURCES; j++) begin
        if (j != k && request[j] && (urgent[j] && !urgent[k] || urgent[j] == urgent[k] && j < k)) begin
          request_rank[k] = request_rank[k] + 4'd1;
        end
      end
      for (int i = 0; i < SLOTS; i++) begin
        assigned[k][i] = request[k] && free[i] && request_rank[k] == free_rank[i];
      end
      grant[k] = |assigned[k];
    end
  end

  logic [SLOTS-1:0]       copy;
  logic [SLOTS-1:0]       load;
  logic [SLOTS-1:0][2:0]  load_source;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      copy[i] = 1'b0;
      load[i] = 1'b0;
      load_source[i] = '0;
      for (int k = 0; k < SOURCES; k++) begin
        if (assigned[k][i]) begin
          copy[i] = 1'b1;
          load[i] = push[k];
          load_source[i] = 3'(k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (load[i]) begin
          slot_valid[i] <= 1'b1;
        end else if (retire[i] || drop[i]) begin
          slot_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (copy[i]) begin
        slot_source[i] <= load_source[i];
        slot_row[i] <= push_row[load_source[i]];
        slot_bank[i] <= push_bank[load_source[i]];
        slot_age[i] <= 2'd1;
      end else if (slot_age[i] != 2'd3) begin
        slot_age[i] <= slot_age[i] + 2'd1;
      end
    end
  end

  // A slot is one cycle old exactly in the cycle after it was assigned.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_age[i] == 2'd1) begin
        slot_data[i] <= fill_data[slot_source[i]];
      end
    end
  end

endmodule
