// Two-entry register slice between a valid/ready port and the core.
module occ_port_slice #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst,

  // PORT
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // CORE
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]            load;        // entry that takes the port at this edge
  logic [1:0]            captured;    // port valid at the entry's last load
  logic [1:0]            cleared;     // taken or reset since that load
  logic [1:0][WIDTH-1:0] data;
  logic                  newest;      // entry of the last load
  logic [1:0]            held;
  logic                  head;
  logic                  take;
  logic [1:0]            taken;
  logic [1:0]            free;

  // PORT CAPTURE
  // The port's valid and data pass one multiplexer, selected by a flop, on
  // their way to a flop. The reset acts on the cleared flags instead of the
  // captured valid, and so also drops a beat taken at its own first edge.
  always_ff @(posedge clk) begin
    if (load[0]) begin
      captured[0] <= in_valid;
      data[0]     <= in_data;
    end
    if (load[1]) begin
      captured[1] <= in_valid;
      data[1]     <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cleared <= 2'b11;
    end else begin
      cleared <= (cleared | taken) & ~load;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      newest <= load[1];
    end
  end

  // OLDEST BEAT
  assign held      = captured & ~cleared;
  assign head      = (held == 2'b11) ? ~newest : held[1];
  assign out_valid = held != 2'b00;
  assign out_data  = data[head];
  assign take      = out_valid & out_ready;
  assign taken     = {take & head, take & ~head};

  // NEXT LOAD
  // Ready for the next edge is decided without the port's valid at this one,
  // so an entry being loaded counts as full. When the port then leaves it
  // empty while the other entry waits for the core, ready falls for a cycle.
  assign free = ~load & (~held | taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      load     <= 2'b00;
      in_ready <= 1'b0;
    end else begin
      load[1]  <= free[1];
      load[0]  <= free[0] & ~free[1];
      in_ready <= free != 2'b00;
    end
  end

endmodule
