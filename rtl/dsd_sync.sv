module dsd_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic sync_meta;
  logic sync_out;

  always_ff @(posedge clk) begin
    sync_meta <= d;
    sync_out <= sync_meta;
  end

  assign q = sync_out;

endmodule
