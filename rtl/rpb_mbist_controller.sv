// March C- over 256 rows, driving every SRAM wrapper of a level at once.
// The six elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0)
// and up(r0), ten operations a row and 2,560 cycles in all. Every output is
// registered, and a check follows its read by one cycle. Done rises with the
// last possible update of the fail flags.
module rpb_mbist_controller (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       start,
  output logic       busy,
  output logic       done,
  output logic       bist_active,
  output logic       bist_enable,
  output logic       bist_write,
  output logic [7:0] bist_address,
  output logic       bist_value,
  output logic       bist_check,
  output logic       bist_clear
);

  logic       running;
  logic [2:0] element;
  logic       second;
  logic [7:0] row;
  logic       last_issued;
  logic       last_checked;

  logic       two_operations;
  logic       downward;
  logic       operation_write;
  logic       operation_value;
  logic       last_row;
  logic       element_end;
  logic       final_operation;
  logic       next_downward;

  // current operation
  assign two_operations = element != 3'd0 && element != 3'd5;
  assign downward = element == 3'd3 || element == 3'd4;
  assign operation_write = element == 3'd0 || second;
  assign operation_value = (element == 3'd1 || element == 3'd3) ? second
                         : (element == 3'd2 || element == 3'd4) ? !second
                         : 1'b0;
  assign last_row = downward ? row == 8'd0 : row == 8'd255;
  assign element_end = last_row && (second || !two_operations);
  assign final_operation = element == 3'd5 && element_end;
  assign next_downward = element == 3'd2 || element == 3'd3;

  // sequence state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      row <= 8'd0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      second <= 1'b0;
      row <= 8'd0;
    end else if (running) begin
      if (two_operations && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (final_operation) begin
          running <= 1'b0;
        end else if (element_end) begin
          element <= element + 3'd1;
          row <= next_downward ? 8'd255 : 8'd0;
        end else if (downward) begin
          row <= row - 8'd1;
        end else begin
          row <= row + 8'd1;
        end
      end
    end
  end

  // wrapper controls
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_enable <= 1'b0;
      bist_write <= 1'b0;
      bist_address <= 8'd0;
      bist_value <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      bist_enable <= running && !start;
      bist_write <= operation_write;
      bist_address <= row;
      bist_value <= operation_value;
      bist_check <= bist_enable && !bist_write;
    end
  end

  // The fail flags are cleared during reset and at every start, so results
  // never outlive a core reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_clear <= 1'b1;
    end else begin
      bist_clear <= start;
    end
  end

  // completion
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_issued <= 1'b0;
      last_checked <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      last_issued <= running && final_operation && !start;
      last_checked <= last_issued;
      if (start) begin
        busy <= 1'b1;
        done <= 1'b0;
      end else if (last_checked) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  assign bist_active = busy;

endmodule
