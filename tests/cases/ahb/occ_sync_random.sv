// Synchronizer model in which a change close to an edge may be taken a cycle late.
`timescale 1ns / 1fs

module occ_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  localparam real WINDOW = 0.2;   // ns before an edge in which the old value may win

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] current;
  logic [WIDTH-1:0] previous;
  real              changed[WIDTH];

  initial begin
    for (int i = 0; i < WIDTH; i++) begin
      changed[i] = -1.0e9;
    end
  end

  always @(async_in) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (async_in[i] !== current[i]) begin
        previous[i] = current[i];
        current[i] = async_in[i];
        changed[i] = $realtime;
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      meta <= '0;
      sync_out <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        if ($realtime - changed[i] < WINDOW && $urandom_range(0, 1) == 1) begin
          meta[i] <= previous[i];
        end else begin
          meta[i] <= async_in[i];
        end
      end
      sync_out <= meta;
    end
  end

endmodule
