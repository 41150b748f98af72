module return_spacing #(
  parameter int MINIMUM = 16
) (
  input logic       clk,
  input logic       reset,
  input logic       return_valid,
  input logic [1:0] return_tile,
  input logic [3:0] return_row
);

  // Last return of each row
  longint cycle = 0;
  longint returns = 0;
  longint unknown = 0;
  bit     seen [64];
  bit     paired [64];
  longint last_cycle [64];
  longint last_return [64];

  // Closest pair
  longint closest = -1;
  longint closest_returns = -1;
  longint closest_cycle = 0;
  int     closest_address = 0;
  longint below = 0;

  // Spacing of each return
  always @(posedge clk) begin
    int     address;
    longint spacing;
    longint spacing_returns;
    if (reset !== 1'b0) begin
      foreach (seen[row]) seen[row] = 1'b0;
    end else if (return_valid === 1'b1) begin
      if ($isunknown({return_tile, return_row})) begin
        unknown++;
      end else begin
        address = int'({return_tile, return_row});
        if (seen[address]) begin
          spacing = cycle - last_cycle[address];
          spacing_returns = returns - last_return[address];
          paired[address] = 1'b1;
          if (spacing < MINIMUM || spacing_returns < MINIMUM) below++;
          if (closest < 0 || spacing < closest) begin
            closest = spacing;
            closest_cycle = cycle;
            closest_address = address;
          end
          if (closest_returns < 0 || spacing_returns < closest_returns) closest_returns = spacing_returns;
        end
        seen[address] = 1'b1;
        last_cycle[address] = cycle;
        last_return[address] = returns;
      end
      returns++;
    end
    cycle++;
  end

  // Report
  function automatic string figure(input longint value);
    return value < 0 ? "none" : $sformatf("%0d", value);
  endfunction

  final begin
    int rows;
    rows = 0;
    foreach (paired[row]) if (paired[row]) rows++;
    $display("return_spacing: returns %0d rows_with_two_or_more %0d closest %s closest_returns %s minimum %0d below %0d unknown %0d",
             returns, rows, figure(closest), figure(closest_returns), MINIMUM, below, unknown);
    if (closest >= 0) begin
      $display("return_spacing: closest pair ends at cycle %0d, tile %0d row %0d", closest_cycle, closest_address / 16,
               closest_address % 16);
    end
  end

endmodule

// Rule of the interface
`ifndef RETURN_SPACING_MINIMUM
`define RETURN_SPACING_MINIMUM 16
`endif

bind kvb_softmax return_spacing #(
  .MINIMUM (`RETURN_SPACING_MINIMUM)
) u_return_spacing (
  .clk          (clk),
  .reset        (reset),
  .return_valid (return_valid),
  .return_tile  (return_tile),
  .return_row   (return_row)
);
