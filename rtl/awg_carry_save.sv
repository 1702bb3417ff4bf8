// Carry-save reduction of many rows to a few with levels of full adders, modulo 2^WIDTH.
module awg_carry_save #(
  parameter int WIDTH = 32,
  parameter int ROWS_IN = 3,
  parameter int ROWS_OUT = 2
) (
  input  logic [ROWS_IN-1:0][WIDTH-1:0]  rows_in,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  // Each level turns every three rows into two and passes the rest.
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS_IN;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int levels_needed();
    int count;
    int levels;
    count = ROWS_IN;
    levels = 0;
    while (count > ROWS_OUT) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_needed();
  localparam int FINAL_ROWS = rows_after(LEVELS);

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS = rows_after(level);

    logic [WIDTH-1:0] row [ROWS];

    if (level == 0) begin : g_input
      for (genvar index = 0; index < ROWS; index++) begin : g_row
        assign row[index] = rows_in[index];
      end
    end else begin : g_adders
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;

        assign first = g_level[level-1].row[3*group];
        assign second = g_level[level-1].row[3*group+1];
        assign third = g_level[level-1].row[3*group+2];
        assign row[2*group] = first ^ second ^ third;
        assign row[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar index = 3 * GROUPS; index < PREVIOUS; index++) begin : g_pass
        assign row[index-GROUPS] = g_level[level-1].row[index];
      end
    end
  end

  for (genvar index = 0; index < ROWS_OUT; index++) begin : g_output
    if (index < FINAL_ROWS) begin : g_row
      assign rows_out[index] = g_level[LEVELS].row[index];
    end else begin : g_zero
      assign rows_out[index] = '0;
    end
  end

endmodule
