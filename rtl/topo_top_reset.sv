// Reset synchronizer and tree

module topo_top_reset #(
  parameter int COPIES = 4
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n,
  output logic [COPIES-1:0] copy_rst_n
);

  logic root_rst_n;

  topo_reset_sync u_sync (
    .clk(clk),
    .async_rst_n(async_rst_n),
    .sync_rst_n(sync_rst_n)
  );

  // Pass the synchronized reset down a registered tree, so that the raw
  // reset reaches nothing but the synchronizer.
  always_ff @(posedge clk) begin
    root_rst_n <= sync_rst_n;
  end

  // Copy for each group of tiles and each unit of the top
  always_ff @(posedge clk) begin
    copy_rst_n <= {COPIES{root_rst_n}};
  end

endmodule
