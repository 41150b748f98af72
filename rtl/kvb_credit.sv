// Credit counter of one outgoing stream
module kvb_credit (
  input  logic       clk,
  input  logic       reset,
  input  logic       enable,
  input  logic [7:0] initial_count,
  input  logic       credit,
  input  logic       take,
  output logic       available
);

  logic       credit_q;
  logic [7:0] count;
  logic [7:0] kept;
  logic [7:0] taken;

  // Both outcomes are worked out from registers, so the late take only picks one.
  assign kept = count + {7'd0, credit_q};
  assign taken = kept - 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 1'b0;
      count <= '0;
      available <= 1'b0;
    end else begin
      credit_q <= credit;
      if (!enable) begin
        count <= initial_count;
        available <= initial_count != 8'd0;
      end else if (take) begin
        count <= taken;
        available <= taken != 8'd0;
      end else begin
        count <= kept;
        available <= kept != 8'd0;
      end
    end
  end

  take_with_credit: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    take |-> available);

endmodule
