// Core reset register aligned to the AXI clock, queue ready and AXI phase.
module sq_reset (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_clk_en,
  output logic core_rst_n,     // core domain reset, changes only at axi_clk edges
  output logic sq_ready,
  output logic axi_edge        // first core cycle of an axi_clk cycle
);

  // CORE RESET REGISTER
  // The register is clocked by axi_clk, so it loads rst_n only at clk edges
  // where axi_clk also rises, and the AXI readies that depend on it are timed
  // from axi_clk edges alone.
  always_ff @(posedge axi_clk) begin
    core_rst_n <= rst_n;
  end

  // QUEUE READY
  // The tiles register core_rst_n once more, so they leave reset one cycle
  // after the top. Ready falls at the edge that takes the reset.
  always_ff @(posedge clk) begin
    sq_ready <= (axi_clk_en ? rst_n : core_rst_n) & core_rst_n;
  end

  // AXI PHASE
  always_ff @(posedge clk) begin
    axi_edge <= axi_clk_en;
  end

endmodule
