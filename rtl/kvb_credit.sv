// Credit counter of one outgoing stream
module kvb_credit (
  input  logic       clk,
  input  logic       reset,
  input  logic       load,
  input  logic [7:0] initial_count,
  input  logic       credit,
  input  logic       take,
  output logic       available,
  output logic       drained
);

  logic       credit_q;
  logic [7:0] count;
  logic [7:0] loaded;
  logic [7:0] kept;
  logic [7:0] taken;

  // Both outcomes are worked out from registers, so the late take only picks one.
  assign kept = count + {7'd0, credit_q};
  assign taken = kept - 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 1'b0;
      count <= '0;
      loaded <= '0;
      available <= 1'b0;
    end else begin
      credit_q <= credit;
      if (load) begin
        count <= initial_count;
        loaded <= initial_count;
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

  // Every credit is back once the count is at the loaded count again and none waits
  // in credit_q.
  assign drained = count == loaded && !credit_q;

  take_with_credit: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    take |-> available);
  load_when_drained: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    load |-> drained && !take);
  credits_bounded: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    count <= loaded);

endmodule
