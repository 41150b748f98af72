// Page list FIFO with a prefetched head descriptor.
// A descriptor taken at the port is written into the page list macro as two
// 32-bit words, low word first, and the oldest one is read back into the head
// register. The macro has one port, so every access is scheduled one cycle
// ahead into registers: writes win, and desc_ready stays low while a head
// fetch still has a read to issue, so the fetch cannot starve.
module kvb_desc_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        desc_valid,
  input  logic [63:0] desc_data,
  output logic        desc_ready_q,
  output logic        desc_ready_port,
  output logic        head_valid,
  output logic [63:0] head_descriptor,
  input  logic        pop,
  output logic [7:0]  count
);

  localparam logic [1:0] FETCH_IDLE = 2'd0;
  localparam logic [1:0] FETCH_HIGH = 2'd1;
  localparam logic [1:0] FETCH_WAIT = 2'd2;

  logic        take;
  logic        taken;
  logic [63:0] input_data;
  logic        input_valid;
  logic        input_word;

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [1:0]  fetch_state;

  logic        write_now;
  logic        read_now;
  logic        write_done;
  logic [7:0]  write_pointer_next;
  logic [7:0]  read_pointer_next;
  logic [1:0]  fetch_state_next;
  logic        head_valid_next;
  logic        read_wanted;
  logic        read_wanted_next;
  logic        room;
  logic        at_limit;
  logic        pop_taken;

  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_write_data;
  logic [31:0] ram_read_data;
  logic        read_return;
  logic        read_return_word;

  // Input register
  assign take = desc_valid & desc_ready_q;

  always_ff @(posedge clk) begin
    if (desc_ready_q) begin
      input_data <= desc_data;
    end
  end

  // Access scheduling
  assign read_wanted = ((fetch_state == FETCH_IDLE) & ~head_valid & (write_pointer != read_pointer))
                     | (fetch_state == FETCH_HIGH);
  assign write_now = input_valid;
  assign read_now = ~input_valid & read_wanted;
  assign write_done = write_now & input_word;

  always_comb begin
    write_pointer_next = write_pointer;
    if (write_done) begin
      write_pointer_next = write_pointer + 8'd1;
    end
  end

  always_comb begin
    read_pointer_next = read_pointer;
    fetch_state_next = fetch_state;
    if (read_now && fetch_state == FETCH_IDLE) begin
      fetch_state_next = FETCH_HIGH;
    end
    if (read_now && fetch_state == FETCH_HIGH) begin
      fetch_state_next = FETCH_WAIT;
      read_pointer_next = read_pointer + 8'd1;
    end
    if (read_return && read_return_word) begin
      fetch_state_next = FETCH_IDLE;
    end
  end

  always_comb begin
    head_valid_next = head_valid;
    if (read_return && read_return_word) begin
      head_valid_next = 1'b1;
    end
    if (pop_taken) begin
      head_valid_next = 1'b0;
    end
  end

  assign read_wanted_next = ((fetch_state_next == FETCH_IDLE) & ~head_valid_next
                             & (write_pointer_next != read_pointer_next))
                          | (fetch_state_next == FETCH_HIGH);

  // The count follows a transfer by one cycle to keep desc_valid off its adder.
  // A full list can still pop in this cycle.
  assign pop_taken = pop & head_valid;
  assign at_limit = count[7] | ((count == 8'd127) & taken);
  assign room = ~at_limit | pop_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_ready_q <= 1'b0;
      desc_ready_port <= 1'b0;
      input_valid <= 1'b0;
      input_word <= 1'b0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      fetch_state <= FETCH_IDLE;
      head_valid <= 1'b0;
      count <= 8'd0;
      taken <= 1'b0;
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      read_return <= 1'b0;
    end else begin
      desc_ready_q <= enable & room & ~read_wanted_next & ~take;
      // Copy for the port alone, so the edge register drives one pin
      desc_ready_port <= enable & room & ~read_wanted_next & ~take;
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      fetch_state <= fetch_state_next;
      head_valid <= head_valid_next;
      ram_enable <= write_now | read_now;
      ram_write <= write_now;
      read_return <= ram_enable & ~ram_write;

      if (take) begin
        input_valid <= 1'b1;
        input_word <= 1'b0;
      end else if (write_now) begin
        input_valid <= ~input_word;
        input_word <= ~input_word;
      end

      taken <= take;
      if (taken && !pop_taken) begin
        count <= count + 8'd1;
      end else if (pop_taken && !taken) begin
        count <= count - 8'd1;
      end
    end
  end

  // Macro address and data
  always_ff @(posedge clk) begin
    if (write_now) begin
      ram_address <= {write_pointer[6:0], input_word};
    end else begin
      ram_address <= {read_pointer[6:0], fetch_state == FETCH_HIGH};
    end
    if (input_word) begin
      ram_write_data <= input_data[63:32];
    end else begin
      ram_write_data <= input_data[31:0];
    end
    read_return_word <= ram_address[0];
  end

  kvb_page_list_ram u_page_list (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // Head register
  always_ff @(posedge clk) begin
    if (read_return && !read_return_word) begin
      head_descriptor[31:0] <= ram_read_data;
    end
    if (read_return && read_return_word) begin
      head_descriptor[63:32] <= ram_read_data;
    end
  end

endmodule
