// Carry-save reduction of ROWS rows to OUTPUTS rows with 3:2 compressors
module kvb_softmax_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int OUTPUTS = 2
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] reduced [OUTPUTS]
);

  localparam int GROUPS = ROWS / 3;
  localparam int NEXT_ROWS = 2 * GROUPS + ROWS % 3;

  if (ROWS <= OUTPUTS) begin : gen_done
    for (genvar index = 0; index < OUTPUTS; index++) begin : gen_copy
      if (index < ROWS) begin : gen_row
        assign reduced[index] = rows[index];
      end else begin : gen_pad
        assign reduced[index] = '0;
      end
    end
  end else begin : gen_level
    logic [WIDTH-1:0] next [NEXT_ROWS];

    for (genvar group = 0; group < GROUPS; group++) begin : gen_compress
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = rows[3 * group];
      assign b = rows[3 * group + 1];
      assign c = rows[3 * group + 2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign next[2 * group] = a ^ b ^ c;
      assign next[2 * group + 1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar index = 0; index < ROWS % 3; index++) begin : gen_pass
      assign next[2 * GROUPS + index] = rows[3 * GROUPS + index];
    end

    kvb_softmax_tree #(
      .ROWS    (NEXT_ROWS),
      .WIDTH   (WIDTH),
      .OUTPUTS (OUTPUTS)
    ) u_next (
      .rows    (next),
      .reduced (reduced)
    );
  end

endmodule
