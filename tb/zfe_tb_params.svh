// Cycle figures from the specification

// Core flops are in reset from the 5th clk edge that samples rst_n low through the 4th edge
// that samples it high again (the first edge that sees a level is edge 1).
localparam int CORE_RESET_DEPTH = 4;

// APB flops are in reset from the 3rd apb_clk edge after apb_rst_n falls through the 2nd after
// it rises; pready is high from the 3rd edge after the rise.
localparam int APB_RESET_DEPTH = 2;
localparam int CORE_RESET_MIN = 4;

// a line boundary this soon after the core reset still sees the reset configuration
localparam int CONFIG_CAPTURE_MIN = 4;
localparam int APB_RESET_MIN = 4;

// Fused pixel of column c: 9 cycles after column c+1 is in the input register, and the right
// edge column 10 cycles after its own.
localparam int FUSE_LATENCY = 9;

// last pixel of a line in the input register to sp_valid, the same for every window
localparam int SETPOINT_LATENCY = 52;
localparam int SETPOINT_LATENCY_MAX = 64;

localparam int MIN_BLANK = 8;
localparam int BEAT_WAIT = 128;

// An APB write is in the core within 4 apb_clk cycles and at the slices 3 clk later; a core
// value is readable over APB within 7 apb_clk cycles. The bench waits twice that long.
localparam real CONFIG_SETTLE_NS = 200.0;
localparam real STATUS_SETTLE_NS = 200.0;

// a LOAD_CMD is in the core by then, whatever the refresh was doing
localparam real LOAD_CAPTURE_NS = 400.0;

localparam int ARCHIVE_LATENCY = NUM_SLICES + 2;
