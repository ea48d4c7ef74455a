// 3x3 window of one plane, rows n-2, n-1 and n, with edge replication
module zfe_slice_window (
  input  logic             clk,
  input  logic             shift,
  input  logic             flush,
  input  logic             east_first,
  input  logic [15:0]      new_top,
  input  logic [15:0]      new_middle,
  input  logic [15:0]      new_bottom,
  output logic [2:0][15:0] west,
  output logic [2:0][15:0] centre,
  output logic [2:0][15:0] east
);

  // Rows are indexed 0 top, 1 middle, 2 bottom
  always_ff @(posedge clk) begin
    if (shift) begin
      east <= {new_bottom, new_middle, new_top};
    end
  end

  // Column 0 is its own west neighbour, and a flush keeps the east column in place
  always_ff @(posedge clk) begin
    if (shift || flush) begin
      centre <= east;
      if (east_first) begin
        west <= east;
      end else begin
        west <= centre;
      end
    end
  end

endmodule
