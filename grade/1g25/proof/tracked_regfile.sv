// abstract 64x64 macro: one tracked word at a fixed, arbitrary address, every
// other address reads a free word whose HELD_ZERO bits are 0
module fakeregfile_64x64 #(
  parameter logic [63:0] HELD_ZERO = '0
) (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  (* anyconst *)
  logic [5:0]  tracked_address;
  (* anyseq *)
  logic [63:0] other_word;
  logic [63:0] tracked_word;

  always_ff @(posedge wclk) begin
    if (wen_in && waddr_in == tracked_address) begin
      tracked_word <= (tracked_word & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (raddr_in == tracked_address) ? tracked_word : other_word;
    end
  end

  always_comb begin
    assume ((other_word & HELD_ZERO) == '0);
  end

endmodule
