// SRAM schedule of the line buffers, shared by the three planes.
// Every request is registered once, so the SRAM pins are driven straight from flops. Word reads
// go to both SRAMs, writes to the one that holds line n-2. The framing guarantees that the
// three kinds of request never fall in the same cycle.
module zfe_slice_schedule (
  input  logic       clk,
  input  logic       rst,
  input  logic       read_request,
  input  logic [7:0] read_word,
  input  logic       write_request,
  input  logic       write_to_b,
  input  logic [7:0] write_word,
  input  logic       start_read,

  output logic       ram_ce_a,
  output logic       ram_we_a,
  output logic       ram_ce_b,
  output logic       ram_we_b,
  output logic [7:0] ram_addr,
  output logic       capture_load
);

  logic read_any;
  logic write_a;
  logic write_b;

  assign read_any = read_request | start_read;
  assign write_a  = write_request & ~write_to_b;
  assign write_b  = write_request & write_to_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce_a     <= 1'b0;
      ram_we_a     <= 1'b0;
      ram_ce_b     <= 1'b0;
      ram_we_b     <= 1'b0;
      capture_load <= 1'b0;
    end else begin
      ram_ce_a     <= read_any | write_a;
      ram_we_a     <= write_a;
      ram_ce_b     <= read_any | write_b;
      ram_we_b     <= write_b;
      capture_load <= ram_ce_a & ~ram_we_a;
    end
  end

  // Line start reads word 0
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_addr <= 8'd0;
    end else if (read_request) begin
      ram_addr <= read_word;
    end else if (write_request) begin
      ram_addr <= write_word;
    end else if (start_read) begin
      ram_addr <= 8'd0;
    end
  end

endmodule
